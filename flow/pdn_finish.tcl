# M5 to M7 via stacks, grid checks and a first static drop estimate

source $::env(FLOW_SCRIPTS)/flow_util.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# via stacks
# pdngen wants a via's enclosure inside the crossing itself, which two
# minimum-width wires cannot give, so the stacks from each M5 strap to the M7
# strap above it are placed here. A stack sits on every twentieth M6 track
# (index 20n + 2, between reserved tracks), and over a macro, where the macro's
# whole current comes up one or two straps, on every free track of index
# 4n + 2. Each has an M6 pad long enough for the layer's minimum area.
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
