# Probe: the platform's per-layer estimate against the flow's extraction, on the same detailed wires
#
# usage: RC_ODB=<detailed-routed database> [RC_OUT=<tsv>] openroad -no_init -no_splash -exit scripts/rc_correlation.tcl
#
# For every signal net with a detailed wire, the wire is decoded into its
# length per routing layer and its via count. The estimate is what the flow's
# parasitic estimate charges for those lengths: the platform's set_layer_rc
# values (setRC.tcl) times the length on each layer, plus the via resistance.
# The database is then extracted with the platform's extraction rules, and the
# net's total capacitance (coupling included) and resistance are read back.
# The ratio of extracted to estimated capacitance shows whether the estimates
# that placement and the global-route repair work on understate the wires by
# their unit values, apart from any detour of the detailed route against the
# global route, which this probe does not measure.
#
# RC_OUT gets one row per net of 1 um or more, with its length on each layer
# that setRC.tcl gives a value for (M1 to M7) and its via count on each cut
# layer between them, for scripts/rc_fit.py.
#
# Units: capacitance in fF and resistance in kOhm, as the platform's values;
# the extraction gives ohms, converted here. Only nets of the SIGNAL type are
# compared, so the clock nets are left out.
#
# The probe fails if no net could be compared or a layer in the wires has no
# estimate value.

set platform /opt/orfs/flow/platforms/asap7
read_db $::env(RC_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# the platform's estimate values, read from its setRC.tcl
set layer_r {}
set layer_c {}
set via_r {}
set file [open $platform/setRC.tcl]
foreach line [split [read $file] "\n"] {
    if {[regexp {^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer r c]} {
        dict set layer_r $layer $r
        dict set layer_c $layer $c
    } elseif {[regexp {^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via r]} {
        dict set via_r $via $r
    }
}
close $file
if {[dict size $layer_c] == 0} {
    error "rc_correlation: no set_layer_rc line read from $platform/setRC.tcl"
}

# columns: routing layers with a value, and the cut layers between them
set column_layers {}
set column_cuts {}
set pending_cuts {}
foreach layer [$tech getLayers] {
    set type [$layer getType]
    if {$type eq "ROUTING" && [dict exists $layer_c [$layer getName]]} {
        lappend column_layers [$layer getName]
        if {[llength $column_layers] > 1} {
            lappend column_cuts {*}$pending_cuts
        }
        set pending_cuts {}
    } elseif {$type eq "CUT"} {
        lappend pending_cuts [$layer getName]
    }
}
if {[llength $column_layers] < 2} {
    error "rc_correlation: fewer than two routing layers of the technology have an estimate value"
}

proc dbu_to_um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# length per layer (um) and vias per cut layer of one wire
proc wire_lengths {wire} {
    set lengths {}
    set vias {}
    set dec [odb::dbWireDecoder]
    $dec begin $wire
    set layer ""
    set prev {}
    while {1} {
        set op [$dec next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
            set layer [[$dec getLayer] getName]
            set prev {}
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$dec getPoint] 0 1]
            if {[llength $prev] == 2} {
                set length [expr {abs([lindex $point 0] - [lindex $prev 0]) + abs([lindex $point 1] - [lindex $prev 1])}]
                dict incr lengths $layer $length
            }
            set prev $point
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
            if {$op == $odb::dbWireDecoder_TECH_VIA} {
                set via [$dec getTechVia]
            } else {
                set via [$dec getVia]
            }
            set bottom [[$via getBottomLayer] getName]
            set top [[$via getTopLayer] getName]
            set cut ""
            foreach box [$via getBoxes] {
                set cut_layer [$box getTechLayer]
                if {$cut_layer ne "NULL" && [$cut_layer getType] eq "CUT"} {
                    set cut [$cut_layer getName]
                    break
                }
            }
            if {$cut eq ""} {
                error "rc_correlation: no cut layer in via [$via getName]"
            }
            dict incr vias $cut
            set layer [expr {$layer eq $bottom ? $top : $bottom}]
        }
    }
    return [list $lengths $vias]
}

# the estimate, before extraction changes nothing in the wires
set rows {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    lassign [wire_lengths $wire] lengths vias
    set c 0.0
    set r 0.0
    set total 0.0
    dict for {layer dbu} $lengths {
        if {![dict exists $layer_c $layer]} {
            error "rc_correlation: no estimate value for layer $layer"
        }
        set um [dbu_to_um $dbu]
        set total [expr {$total + $um}]
        set c [expr {$c + $um * [dict get $layer_c $layer]}]
        set r [expr {$r + $um * [dict get $layer_r $layer]}]
        dict incr ::layer_total $layer $dbu
    }
    dict for {cut count} $vias {
        if {[dict exists $via_r $cut]} {
            set r [expr {$r + $count * [dict get $via_r $cut]}]
        } else {
            dict incr ::vias_without_value $cut $count
        }
    }
    set layer_columns [lmap layer $column_layers {
        expr {[dict exists $lengths $layer] ? [dbu_to_um [dict get $lengths $layer]] : 0.0}
    }]
    dict for {cut count} $vias {
        if {$cut ni $column_cuts} {
            error "rc_correlation: net [$net getName] has $count vias on $cut, which is outside [lindex $column_layers 0] to [lindex $column_layers end]"
        }
    }
    set cut_columns [lmap cut $column_cuts {
        expr {[dict exists $vias $cut] ? [dict get $vias $cut] : 0}
    }]
    lappend rows [list $net [$net getName] $total $c $r $layer_columns $cut_columns]
}
if {![llength $rows]} {
    error "rc_correlation: no signal net with a wire in $::env(RC_ODB)"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

set out [expr {[info exists ::env(RC_OUT)] ? $::env(RC_OUT) : ""}]
if {$out ne ""} {
    set tsv [open $out w]
    set columns [list net length_um est_c ext_c est_r ext_r]
    lappend columns {*}[lmap layer $column_layers {string cat length_ $layer}]
    lappend columns {*}[lmap cut $column_cuts {string cat vias_ $cut}]
    puts $tsv [join $columns "\t"]
}
set sum_len 0.0
set sum_est_c 0.0
set sum_ext_c 0.0
set sum_est_r 0.0
set sum_ext_r 0.0
set compared 0
foreach row $rows {
    lassign $row net name length est_c est_r layer_columns cut_columns
    set ext_c [expr {[$net getTotalCapacitance] + [$net getTotalCouplingCap]}]
    set ext_r [expr {[$net getTotalResistance] / 1000.0}]
    if {$length < 1.0} {
        continue
    }
    incr compared
    set sum_len [expr {$sum_len + $length}]
    set sum_est_c [expr {$sum_est_c + $est_c}]
    set sum_ext_c [expr {$sum_ext_c + $ext_c}]
    set sum_est_r [expr {$sum_est_r + $est_r}]
    set sum_ext_r [expr {$sum_ext_r + $ext_r}]
    if {$out ne ""} {
        set fields [list $name [format %.3f $length] [format %.4f $est_c] [format %.4f $ext_c] [format %.4f $est_r] [format %.4f $ext_r]]
        lappend fields {*}[lmap um $layer_columns {format %.3f $um}] {*}$cut_columns
        puts $tsv [join $fields "\t"]
    }
}
if {$out ne ""} {
    close $tsv
}
if {$compared == 0} {
    error "rc_correlation: no net of 1 um or more to compare"
}
dict for {layer dbu} $::layer_total {
    puts [format "rc_correlation: layer %s %.1f um" $layer [dbu_to_um $dbu]]
}
if {[info exists ::vias_without_value]} {
    dict for {cut count} $::vias_without_value {
        puts "rc_correlation: $count vias on $cut have no estimate resistance in setRC.tcl and add none to the estimate"
    }
}
puts [format "rc_correlation: %d nets, %.1f um of wire" $compared $sum_len]
puts [format "rc_correlation: capacitance estimated %.2f fF, extracted %.2f fF, ratio %.3f" $sum_est_c $sum_ext_c [expr {$sum_ext_c / $sum_est_c}]]
puts [format "rc_correlation: resistance estimated %.2f kOhm, extracted %.2f kOhm, ratio %.3f" $sum_est_r $sum_ext_r [expr {$sum_ext_r / $sum_est_r}]]
