# Stitch the scan flops into sixteen ctrl_clk chains and one fab_clk chain by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set ::scan_ctrl_chains 16
set ::scan_fab_chain 16
array unset ::scan_clock_cache

proc scan_is_input {iterm} {
    set mterm [$iterm getMTerm]
    return [expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}}]
}

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc scan_signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[scan_is_input $iterm]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# A buffer or inverter has one signal input and one signal output.
proc scan_is_buffer {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            incr outputs
        }
    }
    return [expr {$outputs == 1 && [llength [scan_signal_inputs $inst]] == 1}]
}

proc scan_is_tie {inst} {
    return [expr {[llength [scan_signal_inputs $inst]] == 0 && [regexp {^TIE} [[$inst getMaster] getName]]}]
}

# The port that a clock net comes from, through buffers, inverters and clock gates
proc scan_clock_port {net} {
    upvar #0 ::scan_clock_cache cache
    set key [$net getName]
    if {[info exists cache($key)]} {
        return $cache($key)
    }
    set port ""
    set visit $net
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$visit getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set port [$bterm getName]
            }
        }
        if {$port ne ""} {
            break
        }
        set driver [scan_driver $visit]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {[regexp {^ICG} [[$inst getMaster] getName]]} {
            set visit [[$inst findITerm CLK] getNet]
        } elseif {[scan_is_buffer $inst]} {
            set visit [[lindex [scan_signal_inputs $inst] 0] getNet]
        } else {
            break
        }
        if {$visit eq "NULL"} {
            break
        }
    }
    set cache($key) $port
    return $port
}

# The flop or port that drives a data net, through buffers and inverters
proc scan_data_source {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [scan_driver $net]
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        if {[$inst findITerm SI] ne "NULL"} {
            return [list flop $inst]
        }
        if {![scan_is_buffer $inst]} {
            return {}
        }
        set net [[lindex [scan_signal_inputs $inst] 0] getNet]
        if {$net eq "NULL"} {
            return {}
        }
    }
    return {}
}

proc scan_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order a band of flops as a loop: east along its lower half, west along its
# upper half, so that both ends of the chain lie near the west edge.
proc scan_serpentine {flops} {
    set by_y [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
    set half [expr {[llength $by_y] / 2}]
    set out [lsort -integer -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
    set back [lsort -integer -decreasing -index 1 [lrange $by_y $half end]]
    return [concat $out $back]
}

# Order a band gate by gate. A hop between flops behind different clock gates
# sees the difference of their insertion delays, and when the chains followed
# location alone nearly every hop needed a hold buffer. So the flops of one
# gate stay together, the gates follow the loop by their centers, and a band
# has only as many such hops as it has gates. A gate's flops are also cut
# into 30 um columns, so that the ungated flops, which span the band, do not
# pull the chain across the die and back.
proc scan_order_band {flops} {
    set column [expr {30 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set groups [dict create]
    foreach entry $flops {
        dict lappend groups [list [lindex $entry 3] [expr {[lindex $entry 1] / $column}]] $entry
    }
    set centers {}
    dict for {gate members} $groups {
        set x 0
        set y 0
        foreach entry $members {
            incr x [lindex $entry 1]
            incr y [lindex $entry 2]
        }
        set count [llength $members]
        lappend centers [list $gate [expr {$x / $count}] [expr {$y / $count}]]
    }
    set order {}
    set previous_x ""
    foreach center [scan_serpentine $centers] {
        set members [dict get $groups [lindex $center 0]]
        set forward [lsort -integer -index 1 $members]
        if {$previous_x ne "" && $previous_x > [lindex $center 1]} {
            set forward [lreverse $forward]
        }
        set order [concat $order $forward]
        set previous_x [lindex $center 1]
    }
    return $order
}

# scan flops and their domains
set ctrl_flops {}
set fab_flops {}
set unplaced 0
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
        continue
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        error "scan_stitch: [$inst getName] already has SI connected; stitch a database only once"
    }
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set domain [expr {$clock_net eq "NULL" ? "" : [scan_clock_port $clock_net]}]
    lassign [scan_center $inst] x y
    set gate [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]
    set entry [list $inst $x $y $gate]
    switch -- $domain {
        ctrl_clk { lappend ctrl_flops $entry }
        fab_clk { lappend fab_flops $entry }
        default { error "scan_stitch: the clock of [$inst getName] comes from no clock port (found '$domain')" }
    }
    set domain_of([$inst getName]) $domain
}
if {$unplaced} {
    error "scan_stitch: $unplaced scan flops are not placed; source this script after global placement"
}
if {[llength $ctrl_flops] < $::scan_ctrl_chains || [llength $fab_flops] == 0} {
    error "scan_stitch: [llength $ctrl_flops] ctrl_clk and [llength $fab_flops] fab_clk scan flops are too few for the chains"
}

# synchronizer stages
# A chain must not end on a synchronizer stage, because the scan_out port would
# then load it beside the next stage. Stages are found by their RTL name (the
# bwr_sync and bwr_reset_sync instances) and by a D input that comes from the
# other clock domain or straight from a reset port.
set synchronizers {}
foreach entry [concat $ctrl_flops $fab_flops] {
    set inst [lindex $entry 0]
    set name [$inst getName]
    if {[string match "*_sync.stage*" $name]} {
        dict set synchronizers $name 1
        continue
    }
    set d_net [[$inst findITerm D] getNet]
    if {$d_net eq "NULL"} {
        continue
    }
    lassign [scan_data_source $d_net] kind source
    if {$kind eq "port" && [string match "*_rst_n" $source]} {
        dict set synchronizers $name 1
    } elseif {$kind eq "flop" && $domain_of([$source getName]) ne $domain_of($name)} {
        dict set synchronizers $name 1
    }
}

# bands
# The ctrl_clk flops are cut into sixteen horizontal bands of equal count. The
# band nearest the bottom goes to the chain whose scan_in pin is lowest.
proc scan_port_y {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: the design has no port $name"
    }
    set box [$bterm getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

set chain_by_port {}
for {set chain 0} {$chain < $::scan_ctrl_chains} {incr chain} {
    lappend chain_by_port [list $chain [scan_port_y "scan_in\[$chain\]"]]
}
set chain_by_port [lsort -integer -index 1 [lsort -integer -index 0 $chain_by_port]]

set ctrl_sorted [lsort -integer -index 2 [lsort -integer -index 1 $ctrl_flops]]
set count [llength $ctrl_sorted]
set chains [dict create]
for {set band 0} {$band < $::scan_ctrl_chains} {incr band} {
    set first [expr {$band * $count / $::scan_ctrl_chains}]
    set last [expr {($band + 1) * $count / $::scan_ctrl_chains - 1}]
    set chain [lindex $chain_by_port $band 0]
    dict set chains $chain [scan_order_band [lrange $ctrl_sorted $first $last]]
}
dict set chains $::scan_fab_chain [scan_order_band $fab_flops]

# chain ends
foreach chain [dict keys $chains] {
    set order [dict get $chains $chain]
    set position [expr {[llength $order] - 1}]
    while {$position >= 0 && [dict exists $synchronizers [[lindex $order $position 0] getName]]} {
        incr position -1
    }
    if {$position < 0} {
        error "scan_stitch: chain $chain holds only synchronizer flops"
    }
    set tail [lindex $order $position]
    dict set chains $chain [concat [lreplace $order $position $position] [list $tail]]
}

# port buffers
set buffer_name BUFx2_ASAP7_75t_R
if {[info exists ::env(MIN_BUF_CELL_AND_PORTS)]} {
    set buffer_name [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]
}
set ::scan_buffer_master [$db findMaster $buffer_name]
if {$::scan_buffer_master eq "NULL"} {
    error "scan_stitch: buffer $buffer_name is not in the loaded LEF"
}
set ::scan_core [$block getCoreArea]

proc scan_place_near {inst bterm} {
    set core $::scan_core
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc scan_new_buffer {name input output bterm} {
    set inst [odb::dbInst_create [ord::get_db_block] $::scan_buffer_master $name]
    foreach iterm [$inst getITerms] {
        if {[scan_is_input $iterm]} {
            $iterm connect $input
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
    scan_place_near $inst $bterm
    return $inst
}

# scan_out gates
# A chain can end on a flop without a reset, so scan_out would be unknown after
# reset in functional mode. Each scan_out is gated with scan_en and reads 0
# outside shift.
set ::scan_and_master [$db findMaster AND2x2_ASAP7_75t_R]
if {$::scan_and_master eq "NULL"} {
    error "scan_stitch: AND2x2_ASAP7_75t_R is not in the loaded LEF"
}
set ::scan_enable_net [[$block findBTerm scan_en] getNet]
if {$::scan_enable_net eq "NULL"} {
    error "scan_stitch: the scan_en port has no net"
}

proc scan_new_out_gate {name input output bterm} {
    set inst [odb::dbInst_create [ord::get_db_block] $::scan_and_master $name]
    [$inst findITerm A] connect $input
    [$inst findITerm B] connect $::scan_enable_net
    [$inst findITerm Y] connect $output
    scan_place_near $inst $bterm
    return $inst
}

proc scan_has_loads {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return 1
        }
    }
    return 0
}

# Remove nets that load nothing, with the tie cells and buffers that drive them
proc scan_sweep {nets} {
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[scan_has_loads $net]} {
            continue
        }
        set driver [scan_driver $net]
        if {$driver ne ""} {
            set inst [$driver getInst]
            if {[scan_is_tie $inst]} {
                odb::dbInst_destroy $inst
            } elseif {[scan_is_buffer $inst]} {
                set input [[lindex [scan_signal_inputs $inst] 0] getNet]
                odb::dbInst_destroy $inst
                if {$input ne "NULL"} {
                    lappend nets $input
                }
            } else {
                continue
            }
        }
        odb::dbNet_destroy $net
    }
}

# Take a scan port off whatever the netlist gave it, and give it a net of its own.
# Synthesis ties the scan_out ports low through one tie cell and a buffer for
# each port, and port buffering may have added more; all of it is removed.
proc scan_free_port {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        $bterm disconnect
        if {[$bterm getIoType] eq "INPUT"} {
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {![scan_is_buffer $load]} {
                    error "scan_stitch: $name already drives [$load getName]"
                }
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [scan_has_loads [$output getNet]]} {
                        error "scan_stitch: $name already drives logic through [$load getName]"
                    }
                }
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        odb::dbNet_destroy [$output getNet]
                    }
                }
                odb::dbInst_destroy $load
            }
        }
        scan_sweep [list $net]
    }
    set net_name $name
    if {[$block findNet $net_name] ne "NULL"} {
        set net_name "[string map {[ _ ] {}} $name]_port"
    }
    set net [odb::dbNet_create $block $net_name]
    $bterm connect $net
    return $net
}

# stitch
foreach chain [lsort -integer [dict keys $chains]] {
    set in_name "scan_in\[$chain\]"
    set in_net [scan_free_port $in_name]
    set previous [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    scan_new_buffer "scan_in_buffer_$chain" $in_net $previous [$block findBTerm $in_name]

    foreach entry [dict get $chains $chain] {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $qn connect $previous
        }
    }

    # The port is driven by a buffer of its own, as every other output port is.
    set out_name "scan_out\[$chain\]"
    set out_net [scan_free_port $out_name]
    set gated [odb::dbNet_create $block "scan_out_${chain}_gated"]
    scan_new_out_gate "scan_out_gate_$chain" $previous $gated [$block findBTerm $out_name]
    scan_new_buffer "scan_out_buffer_$chain" $gated $out_net [$block findBTerm $out_name]
}

# chain list
if {[info exists ::env(SCAN_CHAIN_FILE)]} {
    set list_path $::env(SCAN_CHAIN_FILE)
} elseif {[info exists ::env(RESULTS_DIR)]} {
    set list_path $::env(RESULTS_DIR)/scan_chains.tsv
} else {
    error "scan_stitch: set SCAN_CHAIN_FILE or RESULTS_DIR for the chain list"
}
set list_file [open $list_path w]
puts $list_file "# generated by flow/scan_stitch.tcl"
puts $list_file "# chain\tposition\tdomain\tinstance"
foreach chain [lsort -integer [dict keys $chains]] {
    set domain [expr {$chain == $::scan_fab_chain ? "fab_clk" : "ctrl_clk"}]
    set position 0
    foreach entry [dict get $chains $chain] {
        puts $list_file "$chain\t$position\t$domain\t[[lindex $entry 0] getName]"
        incr position
    }
}
close $list_file

# report
foreach chain [lsort -integer [dict keys $chains]] {
    set order [dict get $chains $chain]
    set length 0
    for {set i 1} {$i < [llength $order]} {incr i} {
        lassign [lindex $order [expr {$i - 1}]] - x0 y0
        lassign [lindex $order $i] - x1 y1
        incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    puts [format "scan_stitch: chain %2d  %-8s %5d flops  %7.0f um  ends on %s" $chain \
        [expr {$chain == $::scan_fab_chain ? "fab_clk" : "ctrl_clk"}] [llength $order] \
        [expr {double($length) / $dbu}] [[lindex $order end 0] getName]]
}
puts "scan_stitch: [llength $ctrl_flops] ctrl_clk and [llength $fab_flops] fab_clk flops on 17 chains, [dict size $synchronizers] synchronizer flops kept off chain ends, list in $list_path"
