# Clock trunk of ctrl_clk ahead of the tree builder

source $::env(FLOW_SCRIPTS)/flow_util.tcl

set block [ord::get_db_block]
set db [ord::get_db]

pad_wide_cells

# clock wire estimate
# Every clock net above the leaf buffers is routed on M6 and M7, so the builder
# and the repair after it estimate clock wires on M6 instead of the platform's
# 51 ohm/um.
set_wire_rc -clock -layer M6

# macro clock pins
# The builder would give the macros a tree of their own, clocked well ahead of
# the registers. Their clock pins leave ctrl_clk here and join a register leaf
# once the tree is built (post_cts.tcl).
set clock_port [$block findBTerm ctrl_clk]
set clock_net [$clock_port getNet]
set ::macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[$iterm getInst] isBlock]} {
        lappend ::macro_clock_pins $iterm
    }
}
foreach iterm $::macro_clock_pins {
    $iterm disconnect
}
if {[llength $::macro_clock_pins] == 0} {
    error "cts_trunk: no macro clock pin found on ctrl_clk"
}

proc place_in_row {inst x y} {
    set block [ord::get_db_block]
    set x [um_to_dbu $x]
    set y [um_to_dbu $y]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} {
            continue
        }
        set site [[$row getSite] getWidth]
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}] [$box yMin]
        $inst setPlacementStatus PLACED
        return
    }
    error "cts_trunk: no row at ([dbu_to_um $x], [dbu_to_um $y]) for [$inst getName]"
}

# clock gates
# A window entry's gate clocks about 55 flops spread over most of the core
# width. Built as one branch each, the gated branches ran about a hundred long
# clock nets along the middle of the window on M6 and overflowed it many times
# over. Each gate is therefore cloned into local gates of at most 16 flops, cut
# along x, each placed on the flop nearest the middle of its group. Synthesis
# gives ICGx1 in RVT, which is too weak even for that, so every gate becomes an
# ICGx4 in LVT.
# A group also spans at most CTS_GATE_SPAN um in x (30 by default). Cut by count
# alone, a group of 14 flops on route-roots spanned 134 um, and since the tree
# builder no longer buffers the gated nets (runs/cts-roots.rst), the gate drove
# that wire alone: sign-off read 149 ps of clock slew at TT there, against 60.
set gate_master [$db findMaster ICGx4_ASAP7_75t_L]
set group_size 16
set group_span [um_to_dbu [expr {[info exists ::env(CTS_GATE_SPAN)] ? $::env(CTS_GATE_SPAN) : 30}]]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set clones 0
foreach gate $gates {
    $gate swapMaster $gate_master
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] - x y
            lappend sinks [list $iterm $x $y]
        }
    }
    set sinks [lsort -integer -index 1 $sinks]
    # runs of flops along x no wider than the span, then each run cut evenly
    # into groups of at most group_size
    set runs {}
    set run {}
    foreach sink $sinks {
        if {[llength $run] && [lindex $sink 1] - [lindex $run 0 1] > $group_span} {
            lappend runs $run
            set run {}
        }
        lappend run $sink
    }
    if {[llength $run]} {
        lappend runs $run
    }
    set member_groups {}
    foreach run $runs {
        set count [llength $run]
        set pieces [expr {($count + $group_size - 1) / $group_size}]
        for {set piece 0} {$piece < $pieces} {incr piece} {
            lappend member_groups [lrange $run [expr {$piece * $count / $pieces}] [expr {($piece + 1) * $count / $pieces - 1}]]
        }
    }
    set groups [llength $member_groups]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lindex $member_groups $group]
        set sum_x 0
        set sum_y 0
        foreach member $members {
            incr sum_x [lindex $member 1]
            incr sum_y [lindex $member 2]
        }
        set center_x [expr {$sum_x / [llength $members]}]
        set center_y [expr {$sum_y / [llength $members]}]
        set nearest ""
        foreach member $members {
            set distance [expr {abs([lindex $member 1] - $center_x) + abs([lindex $member 2] - $center_y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $member
                set nearest_distance $distance
            }
        }
        set center_x [dbu_to_um [lindex $nearest 1]]
        set center_y [dbu_to_um [lindex $nearest 2]]
        if {$group == 0} {
            place_in_row $gate $center_x $center_y
            continue
        }
        set clone [odb::dbInst_create $block $gate_master "[$gate getName]_clone$group"]
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
        }
        set clone_net [odb::dbNet_create $block "[$gated_net getName]_clone$group"]
        [$clone findITerm GCLK] connect $clone_net
        foreach member $members {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $clone_net
        }
        place_in_row $clone $center_x $center_y
        incr clones
    }
}

# root point
# The trunk ends in the middle of the window region, the standard-cell area
# between the north and south macro rows.
lassign [core_box $block] core_lx core_ly core_ux core_uy
set south_top $core_ly
set north_bottom $core_uy
foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[dbu_to_um [$box yMin]] - $core_ly < 1.0} {
        set south_top [expr {max($south_top, [dbu_to_um [$box yMax]])}]
    }
    if {$core_uy - [dbu_to_um [$box yMax]] < 1.0} {
        set north_bottom [expr {min($north_bottom, [dbu_to_um [$box yMin]])}]
    }
}
set root_x [expr {($core_lx + $core_ux) / 2}]
set root_y [expr {($south_top + $north_bottom) / 2}]

set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [expr {min(max([dbu_to_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]], $core_lx), $core_ux - 1.0)}]
set pin_y [expr {min(max([dbu_to_um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]], $core_ly), $core_uy - 1.0)}]


# trunk
# A root buffer at the pin and a buffer about every 90 um along the line to the
# root point. Each trunk net has exactly one load, so the builder skips it and
# grows a single tree below the last buffer, gated branches included.
# Buffers and nets take different names, because a Verilog netlist cannot hold
# an instance and a net of one name (Icarus refused ctrl_clk_trunk_1).
set buffer_master [$db findMaster BUFx16f_ASAP7_75t_L]
set length [expr {abs($root_x - $pin_x) + abs($root_y - $pin_y)}]
set stages [expr {max(1, int(ceil($length / 90.0)))}]

set loads {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isOutputSignal]} {
        lappend loads $iterm
    }
}

set input_net $clock_net
for {set stage 0} {$stage <= $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $buffer_master "ctrl_clk_trunk_buf_$stage"]
    set fraction [expr {double($stage) / $stages}]
    place_in_row $buffer [expr {$pin_x + $fraction * ($root_x - $pin_x)}] \
        [expr {$pin_y + $fraction * ($root_y - $pin_y)}]
    set output_net [odb::dbNet_create $block [expr {$stage == $stages ? "ctrl_clk_root" : "ctrl_clk_trunk_[expr {$stage + 1}]"}]]
    $output_net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output_net
    set input_net $output_net
}
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
}

puts "cts_trunk: [llength $gates] clock gates made [$gate_master getName], $clones clones added"
puts [format "cts_trunk: %d %s from (%.1f, %.1f) to the root point (%.1f, %.1f), %d loads on %s, %d macro clock pins held back" \
    [expr {$stages + 1}] [$buffer_master getName] $pin_x $pin_y $root_x $root_y \
    [llength $loads] [$input_net getName] [llength $::macro_clock_pins]]
