# Detailed route of one window of a placed database, to judge routing changes in minutes
#
# Cells whose centre lies outside SAMPLE_BOX (x0 y0 x1 y1 in um) are removed,
# signal ports are removed, and nets left with fewer than two pins are dropped.
# The supply grid and the obstructions stay as they are. SAMPLE_VARIANT is a
# list of changes to apply before routing:
#   no_reserved    remove the reserved-track obstructions on M5 and M6
#   no_m2_rails    remove the M2 followpin wires of the supply grid
#   m2_adjust=F    global-route adjustment on M2 (default 0.30, as the flow)
#   m3_adjust=F    global-route adjustment on M3 (default 0.25)
#   upper_adjust=F global-route adjustment on M4 to M7 (default 0.10)
#   pad=N          legalize again with N sites of padding on the padded masters
#   pad_all=N      legalize again with N sites of padding on every core cell
#   iter=N         last detailed-route iteration (default 2)
#   snapshot=1     save the route after each detailed pass (flow/pre_detail_route.tcl)
#   split=A,B      split every cell of these families (flow/decompose.tcl) and legalize again

source [file dirname [info script]]/../flow/flow_util.tcl

set odb_file $::env(SAMPLE_ODB)
set out_dir $::env(SAMPLE_OUT)
set variant [expr {[info exists ::env(SAMPLE_VARIANT)] ? $::env(SAMPLE_VARIANT) : {}}]
file mkdir $out_dir

read_db $odb_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc option {name default} {
    foreach item $::variant {
        if {[regexp "^${name}=(.*)\$" $item -> value]} {
            return $value
        }
    }
    return $default
}

# window
lassign $::env(SAMPLE_BOX) x0 y0 x1 y1
set box [list [um_to_dbu $x0] [um_to_dbu $y0] [um_to_dbu $x1] [um_to_dbu $y1]]
set removed 0
foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    set cx [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set cy [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    if {$cx < [lindex $box 0] || $cx > [lindex $box 2] || $cy < [lindex $box 1] || $cy > [lindex $box 3]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}

set dropped 0
set kept 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    foreach bterm [$net getBTerms] {
        odb::dbBTerm_destroy $bterm
    }
    if {[llength [$net getITerms]] < 2} {
        odb::dbNet_destroy $net
        incr dropped
    } else {
        incr kept
    }
}
puts "sample: $removed cells removed, [llength [$block getInsts]] kept, $kept nets kept, $dropped dropped"

# variants
if {"no_reserved" in $variant} {
    set count 0
    foreach obstruction [$block getObstructions] {
        set layer [[$obstruction getBBox] getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in {M5 M6}} {
            odb::dbObstruction_destroy $obstruction
            incr count
        }
    }
    puts "sample: $count reserved-track obstructions removed"
}

if {"no_m2_rails" in $variant} {
    set count 0
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M2"} {
                    odb::dbSBox_destroy $sbox
                    incr count
                }
            }
        }
    }
    puts "sample: $count M2 rail shapes removed"
}

set split [option split {}]
if {$split ne {}} {
    set ::env(DECOMPOSE_CELLS) [split $split ,]
    set ::env(DECOMPOSE_KEEP_SLACK) none
    source [file dirname [file normalize [info script]]]/../flow/decompose.tcl
}

set pad [option pad 1]
set pad_all [option pad_all 0]
if {$pad != 1 || $pad_all != 0 || $split ne {}} {
    set padded [pad_wide_cells]
    if {$pad_all} {
        set_placement_padding -global -left $pad_all -right $pad_all
    }
    set_placement_padding -masters $padded -left $pad -right $pad
    detailed_placement
    check_placement
}

foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# global route, as the flow sets it
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 [option m2_adjust 0.30]
set_global_routing_layer_adjustment M3 [option m3_adjust 0.25]
set_global_routing_layer_adjustment M4-M7 [option upper_adjust 0.10]

set start [clock seconds]
pin_access
global_route -congestion_iterations 10 -allow_congestion -verbose \
    -congestion_report_file $out_dir/congestion.rpt
puts "sample: global route [expr {[clock seconds] - $start}] s"

# detailed route; snapshot=1 saves the route after each pass, as the flow does
if {[option snapshot 0]} {
    set ::env(DRT_SNAPSHOT_DIR) $out_dir/snapshots
    source [file dirname [file normalize [info script]]]/../flow/pre_detail_route.tcl
}
set start [clock seconds]
detailed_route -output_drc $out_dir/drc.rpt -droute_end_iter [option iter 2] -verbose 1
puts "sample: detailed route [expr {[clock seconds] - $start}] s"
write_db $out_dir/sample.odb
