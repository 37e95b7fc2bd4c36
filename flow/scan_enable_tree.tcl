# Buffer tree of scan_en

# Timing repair never sees scan_en, since both modes hold it by case analysis,
# so the port drove every scan flop, clock gate and scan_out gate on one net
# of about 16,500 pins. Such a net slows every pass of both routers, and its
# transition in shift would be far beyond the library's. We build a three-level
# tree by hand instead: one buffer for each 12 um tile of loads, one for each
# group of 4 x 3 tiles, and a root buffer at the port.

source $::env(FLOW_SCRIPTS)/flow_util.tcl

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set tile [expr {round(12.0 * [$block getDbUnitsPerMicron])}]
set group_columns 4
set group_rows 3

proc sta_pins {iterms} {
    set pins {}
    foreach iterm $iterms {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            error "scan_en tree: no timing pin $name"
        }
        lappend pins $pin
    }
    return $pins
}

proc centroid {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] - pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    set count [llength $iterms]
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {$x / $count / $micron}] [expr {$y / $count / $micron}]]
}

# insert_buffer appends a number to the names it is given, so each new
# buffer is found through the net of a load it took over.
proc buffer_input {load} {
    return [[[[$load getNet] getFirstOutput] getInst] findITerm A]
}

# loads by tile
set tiles [dict create]
foreach iterm [$scan_enable getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    lassign [$iterm getAvgXY] - x y
    dict lappend tiles [list [expr {$x / $tile}] [expr {$y / $tile}]] $iterm
}
set loads [llength [$scan_enable getITerms]]

# leaf buffers
set leaves [dict create]
set index 0
dict for {key iterms} $tiles {
    lassign $key column row
    set name scan_en_leaf_$index
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets scan_en] \
        -load_pins [sta_pins $iterms] \
        -location [centroid $iterms] -buffer_name $name -net_name $name
    dict lappend leaves [list [expr {$column / $group_columns}] [expr {$row / $group_rows}]] \
        [buffer_input [lindex $iterms 0]]
    incr index
}

# group buffers
set index 0
set group_inputs {}
dict for {key iterms} $leaves {
    set name scan_en_group_$index
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [get_nets scan_en] \
        -load_pins [sta_pins $iterms] \
        -location [centroid $iterms] -buffer_name $name -net_name $name
    lappend group_inputs [buffer_input [lindex $iterms 0]]
    incr index
}
set groups $index

# root buffer at the port
set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set micron [$block getDbUnitsPerMicron]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $micron}]
set root_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $micron}]
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets scan_en] \
    -load_pins [sta_pins $group_inputs] -location [list $root_x $root_y] \
    -buffer_name scan_en_root -net_name scan_en_root

# sizing
# Both modes hold scan_en by case analysis, so timing repair sees no
# transition on the tree, and the nets from the root to the group buffers
# reached about 1 ns in the first routed layout. The case is lifted for one
# pass of repair_design, which buffers and sizes the tree's nets against the
# library's slew limit like any other net. The caller legalizes the new cells.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

set new_cells 0
foreach inst [$block getInsts] {
    if {[string match scan_en_* [$inst getName]]} {
        incr new_cells
    }
}
puts "scan_en tree: $loads pins behind [dict size $tiles] leaf buffers, $groups group buffers and one root buffer ($new_cells cells)"
