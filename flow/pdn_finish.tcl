# M5 to M7 via stacks, grid checks and a first static drop estimate

source $::env(FLOW_SCRIPTS)/flow_util.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# macro straps
# A macro draws about 6 mW, which the single core strap of each net over it
# cannot carry within the drop limit. Extra VSS and VDD straps on M5 with M7
# above them cross every macro on free tracks of index 4n + 2, take the current
# from each M4 supply pin of the macro and pass it up to the M8 straps. The
# stacks below join their M5 and M7 like those of the core straps.
set m5 [$tech findLayer M5]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set m8_reach [um_to_dbu 0.4]
set macro_strap_step [um_to_dbu 0.768]
set m5_half_width [expr {[$m5 getWidth] / 2}]
set m7_half_width [um_to_dbu 0.08]
set strap_clearance [um_to_dbu 0.384]

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macro_boxes [$inst getBBox]
    }
}

proc over_macro {boxes x y} {
    foreach box $boxes {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            return 1
        }
    }
    return 0
}

proc via_layers {sbox} {
    set via [$sbox getTechVia]
    if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
    }
    return [list $via [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set vertical_straps {}
foreach net_name {VDD VSS} {
    set pin_vias($net_name) {}
    set m8_straps($net_name) {}
    set via78($net_name) ""
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                lassign [via_layers $sbox] via bottom top
                lassign [$sbox getViaXY] x y
                if {$bottom eq "M4" && [over_macro $macro_boxes $x $y]} {
                    lappend pin_vias($net_name) [list $via $x $y]
                } elseif {$bottom eq "M7" && $top eq "M8"} {
                    set via78($net_name) $via
                }
                continue
            }
            switch [[$sbox getTechLayer] getName] {
                M5 - M7 { lappend vertical_straps [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [$sbox yMin] [$sbox yMax]] }
                M8 { lappend m8_straps($net_name) $sbox }
            }
        }
    }
    if {$via78($net_name) eq ""} {
        error "grid: no M7 to M8 via on $net_name"
    }
}

set macro_straps 0
foreach box $macro_boxes {
    set low [expr {[$box xMin] + $strap_clearance / 2}]
    set high [expr {[$box xMax] - $strap_clearance / 2}]
    set last -1000000
    set net_index 0
    set index 0
    foreach x [track_positions $block M5] {
        if {$index % 4 != 2 || $x < $low || $x > $high || $x - $last < $macro_strap_step} {
            incr index
            continue
        }
        incr index
        set clear 1
        foreach strap $vertical_straps {
            lassign $strap center bottom top
            if {abs($x - $center) < $strap_clearance && $bottom < [$box yMax] && $top > [$box yMin]} {
                set clear 0
                break
            }
        }
        if {!$clear} {
            continue
        }
        set net_name [lindex {VSS VDD} [expr {$net_index % 2}]]
        incr net_index
        set last $x
        lappend vertical_straps [list $x [$box yMin] [$box yMax]]
        set swire [lindex [[$block findNet $net_name] getSWires] 0]
        odb::dbSBox_create $swire $m5 [expr {$x - $m5_half_width}] [$box yMin] \
            [expr {$x + $m5_half_width}] [$box yMax] STRIPE
        odb::dbSBox_create $swire $m7 [expr {$x - $m7_half_width}] [$box yMin] \
            [expr {$x + $m7_half_width}] [$box yMax] STRIPE
        # M4 pins, with the via pdngen put on the same pin
        set pin_rows {}
        foreach pin_via $pin_vias($net_name) {
            lassign $pin_via via via_x y
            if {$y > [$box yMin] && $y < [$box yMax] && $via_x > [$box xMin] && $via_x < [$box xMax] && $y ni $pin_rows} {
                odb::dbSBox_create $swire $via $x $y STRIPE
                lappend pin_rows $y
            }
        }
        # M8 straps
        # pdngen ends each M8 strap at the last core M7 strap of its net, which
        # leaves the east part of the east macros without M8. Such a strap is
        # lengthened to reach the new M7 strap.
        set m8_index 0
        foreach m8_strap $m8_straps($net_name) {
            if {[$m8_strap yMin] > [$box yMin] && [$m8_strap yMax] < [$box yMax] && $x > [$m8_strap xMin]} {
                if {$x + $m8_reach > [$m8_strap xMax]} {
                    set m8_wire [$m8_strap getSWire]
                    set m8_box [list [$m8_strap xMin] [$m8_strap yMin] [expr {$x + $m8_reach}] [$m8_strap yMax]]
                    odb::dbSBox_destroy $m8_strap
                    set m8_strap [odb::dbSBox_create $m8_wire $m8 {*}$m8_box STRIPE]
                    lset m8_straps($net_name) $m8_index $m8_strap
                }
                odb::dbSBox_create $swire $via78($net_name) $x [expr {([$m8_strap yMin] + [$m8_strap yMax]) / 2}] STRIPE
            }
            incr m8_index
        }
        incr macro_straps
    }
}
puts "grid: $macro_straps M5 and M7 straps over macros"

# via stacks
# pdngen wants a via's enclosure inside the crossing itself, which two
# minimum-width wires cannot give, so the stacks from each M5 strap to the M7
# strap above it are placed here. A stack sits on every twentieth M6 track
# (index 20n + 2, between reserved tracks), and over a macro, where the macro's
# whole current comes up, on every free track of index 4n + 2. Each has an M6 pad long enough for the layer's minimum area.
set via56 [$tech findVia VIA56]
set via67 [$tech findVia VIA67]
set m6 [$tech findLayer M6]
set pad_half_length [um_to_dbu 0.036]
set pad_half_width [expr {[$m6 getWidth] / 2}]
set via_reach [um_to_dbu 0.027]

set stack_rows {}
set index 0
foreach position [track_positions $block M6] {
    if {$index % 20 == 2} {
        lappend stack_rows $position 0
    } elseif {$index % 4 == 2} {
        lappend stack_rows $position 1
    }
    incr index
}

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set m5_straps {}
    set m7_straps {}
    foreach wire [$net getSWires] {
        foreach sbox [$wire getWires] {
            if {[$sbox isVia]} {
                continue
            }
            switch [[$sbox getTechLayer] getName] {
                M5 { lappend m5_straps $sbox }
                M7 { lappend m7_straps $sbox }
            }
        }
    }
    set stacks 0
    foreach m5 $m5_straps {
        set x [expr {([$m5 xMin] + [$m5 xMax]) / 2}]
        foreach m7 $m7_straps {
            if {$x <= [$m7 xMin] || $x >= [$m7 xMax]} {
                continue
            }
            set low [expr {max([$m5 yMin], [$m7 yMin]) + $via_reach}]
            set high [expr {min([$m5 yMax], [$m7 yMax]) - $via_reach}]
            foreach {y macro_only} $stack_rows {
                if {$y < $low || $y > $high || ($macro_only && ![over_macro $macro_boxes $x $y])} {
                    continue
                }
                odb::dbSBox_create $swire $via56 $x $y STRIPE
                odb::dbSBox_create $swire $via67 $x $y STRIPE
                odb::dbSBox_create $swire $m6 \
                    [expr {$x - $pad_half_length}] [expr {$y - $pad_half_width}] \
                    [expr {$x + $pad_half_length}] [expr {$y + $pad_half_width}] STRIPE
                incr stacks
            }
        }
    }
    if {$stacks == 0} {
        error "grid: no M5 to M7 stack on $net_name"
    }
    puts "grid: $stacks M5 to M7 stacks on $net_name"
}

# M4 pads of the rail stacks
# pdngen meets the M4 minimum area at each M2 to M5 stack with a 46 nm
# square. At that width the spacing table asks 72 nm of every M4 wire, so
# each pad closed four or five horizontal tracks, and the first detailed route
# left about 8,000 M4 markers against them. A minimum-width pad along the
# track, as long as the minimum area needs, closes two.
set m4 [$tech findLayer M4]
set m4_width [$m4 getWidth]
set dbu_per_um [$block getDbUnitsPerMicron]
set m4_half_length [expr {((int(ceil([$m4 getArea] * $dbu_per_um * $dbu_per_um / $m4_width)) + 3) / 4) * 2}]
set reshaped 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getTechLayer] ne $m4} {
                continue
            }
            set width [expr {[$sbox yMax] - [$sbox yMin]}]
            set length [expr {[$sbox xMax] - [$sbox xMin]}]
            if {$width <= $m4_width || $length > 2 * $m4_half_length} {
                continue
            }
            set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
            set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            set shape [$sbox getWireShapeType]
            odb::dbSBox_destroy $sbox
            odb::dbSBox_create $swire $m4 \
                [expr {$x - $m4_half_length}] [expr {$y - $m4_width / 2}] \
                [expr {$x + $m4_half_length}] [expr {$y + $m4_width / 2}] $shape
            incr reshaped
        }
    }
}
puts "grid: $reshaped M4 stack pads made minimum width"

# utilization at the start of placement
puts [format "floorplan: utilization %.1f%% with scan flops, taps and macros" [utilization $block]]

# supplies
global_connect
check_supplies $block
check_power_grid -net VDD
check_power_grid -net VSS

# reserved tracks
# A supply shape must keep the layer spacing to a minimum-width wire on any
# reserved track, so that the track stays routable over the block.
proc layer_rects {sbox layer_name} {
    if {![$sbox isVia]} {
        if {[[$sbox getTechLayer] getName] ne $layer_name} {
            return {}
        }
        return [list [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
    }
    set via [$sbox getTechVia]
    if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
    }
    lassign [$sbox getViaXY] origin_x origin_y
    set rects {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq $layer_name} {
            lappend rects [list [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
                                [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
        }
    }
    return $rects
}

foreach layer_name {M5 M6} {
    set layer [$tech findLayer $layer_name]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set reserved [reserved_tracks $block $layer_name]
    set half_width [expr {[$layer getWidth] / 2}]
    set faults 0
    set shapes 0
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach sbox [$swire getWires] {
                foreach rect [layer_rects $sbox $layer_name] {
                    lassign $rect x_min y_min x_max y_max
                    incr shapes
                    if {$vertical} {
                        set low $x_min
                        set high $x_max
                    } else {
                        set low $y_min
                        set high $y_max
                    }
                    set keep_out [expr {$half_width + [$layer getSpacing [expr {$high - $low}]]}]
                    foreach track $reserved {
                        if {$low < $track + $keep_out && $high > $track - $keep_out} {
                            incr faults
                            break
                        }
                    }
                }
            }
        }
    }
    if {$faults} {
        error "grid: $faults $layer_name supply shapes within spacing of a reserved track"
    }
    puts "grid: $shapes $layer_name supply shapes, none near a reserved track"
}

# drop estimate
# Standard cells are not placed yet, so their power is spread over the tap cells
# (not the end caps, which crowd the short rows beside the macros), which sit
# evenly over every row. A macro draws its Liberty power, as in sign-off, but
# never less than the 1.5 mW of the plan. The kit's fakeregfile Liberty gives
# about 6 mW at the workload's activity, four times the plan, and the macros are
# where the drop peaks. The analysis adds a power given here to the instance's
# own Liberty power, so a macro gets only the difference, if any.
# M8 and M9 get the sheet resistance of M7 (0.401 ohm per square at their
# minimum width), as in sign-off, because the platform leaves them out.
set_layer_rc -layer M8 -resistance 1.0025e-2 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 1.0025e-2 -capacitance 1e-10

# The power groups are total, sequential, combinational, clock, macro and pad,
# each as internal, switching, leakage and total.
set scene [sta::cmd_scene]
set power_groups [sta::design_power $scene]
set logic_power [expr {[lindex $power_groups 3] - [lindex $power_groups 19]}]
set macro_floor 0.0015
set macro_total 0.0
set macros {}
set taps {}
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type eq "BLOCK"} {
        set liberty_power [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
        if {$liberty_power < $macro_floor} {
            set_pdnsim_inst_power -inst [$inst getName] -power [expr {$macro_floor - $liberty_power}]
        }
        set macro_total [expr {$macro_total + max($liberty_power, $macro_floor)}]
        lappend macros [$inst getName]
    } elseif {$type eq "CORE_WELLTAP" && [string match TAP_* [$inst getName]]} {
        lappend taps [$inst getName]
    }
}
set tap_power [expr {$logic_power / [llength $taps]}]
foreach name $taps {
    set_pdnsim_inst_power -inst $name -power $tap_power
}

# The limit is a share of the typical supply, which sign-off uses too.
set supply $::env(TC_VOLTAGE)
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

set report [open $::env(REPORTS_DIR)/2_grid_drop.rpt w]
puts $report "# generated by flow/pdn_finish.tcl"
puts $report [format "logic power estimate %.2f mW on %d taps, %d macros %.2f mW together, supply %.3f V" \
    [expr {$logic_power * 1e3}] [llength $taps] [llength $macros] [expr {$macro_total * 1e3}] $supply]
set worst_percent 0.0
foreach net_name {VDD VSS} {
    utl::teeStringBegin
    analyze_power_grid -net $net_name -voltage_file $::env(REPORTS_DIR)/2_grid_drop_$net_name.csv
    set log [utl::teeStringEnd]
    if {![regexp {Worstcase IR drop:\s+([0-9.eE+-]+)\s*(\S+)} $log -> drop unit]} {
        error "grid: no drop figure from analyze_power_grid on $net_name"
    }
    set drop_volts [expr {$drop * [dict get {V 1.0 mV 1e-3 uV 1e-6} $unit]}]
    set percent [expr {100.0 * $drop_volts / $supply}]
    set worst_percent [expr {max($worst_percent, $percent)}]
    puts $report [format "%s worst drop %.2f mV (%.2f%%)" $net_name [expr {$drop_volts * 1e3}] $percent]
}
close $report

if {$worst_percent > 3.0} {
    error [format "grid: estimated drop %.2f%% is over the 3%% limit" $worst_percent]
}
