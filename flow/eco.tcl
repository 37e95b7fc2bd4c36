# Timing ECO round on the detailed route

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(FLOW_SCRIPTS)/flow_util.tcl

if {![env_var_exists_and_non_empty RCX_RULES]} {
    error "eco: the platform gives no RCX_RULES, so the routed wires cannot be extracted"
}

set block [ord::get_db_block]
set routed_db $::env(RESULTS_DIR)/5_2_route.odb

# ECO_MODE
#   vt_swap       threshold-voltage swaps for setup, slew and hold; the
#                 routes stay as they are (the default)
#   hold_buffers  delay cells at the hold endpoints that swaps left, with a
#                 detailed route of the nets they split (run after vt_swap)
#   reroute       the full repair with a detailed route
set mode [expr {[env_var_exists_and_non_empty ECO_MODE] ? $::env(ECO_MODE) : "vt_swap"}]
if {$mode ni {vt_swap hold_buffers reroute}} {
    error "eco: ECO_MODE must be vt_swap, hold_buffers or reroute, not $mode"
}
set stem [expr {$mode eq "hold_buffers" ? "pre_hold" : "pre_eco"}]
set pre_db $::env(RESULTS_DIR)/5_2_route.$stem.odb
file copy -force $routed_db $pre_db

# constraints
# The SDC is sourced once the extracted wires are read (below), since its
# input budgets count from the register whose clock arrival lies nearest the
# mean (at_mean_arrival), chosen when the SDC is read. Read before the SPEF,
# with no wires, that choice on route-clkpad fell on a register 35.7 ps later
# than the mean at FF once the wires were read, and this session read the
# scan_in paths' hold that much better than sign-off does.
set ::clock_tree_built 1

# parasitics
# Extraction rewrites the wires that it reads, so it runs in a session of its
# own on the database file. The SPEF is read once for each corner, as in the
# final report.
proc extract_corners {odb_file spef_file} {
    set ::env(ECO_EXTRACT_ODB) $odb_file
    set ::env(ECO_EXTRACT_SPEF) $spef_file
    exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
        $::env(FLOW_SCRIPTS)/eco_extract.tcl >@ stdout 2>@ stderr
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef_file
    }
}

proc timing_figures {} {
    set setup {}
    set hold {}
    foreach corner $::env(CORNERS) {
        lappend setup [worst_slack -max -scene $corner]
        lappend hold [worst_slack -min -scene $corner]
    }
    return [list [tcl::mathfunc::min {*}$setup] [total_negative_slack -max] [tcl::mathfunc::min {*}$hold]]
}

extract_corners $routed_db $::env(RESULTS_DIR)/5_2_route.$stem.spef
source $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
lassign [timing_figures] setup_wns setup_tns hold_wns
puts [format "eco: before (%s) setup WNS %.1f ps, TNS %.0f ps, hold WNS %.1f ps" $mode $setup_wns $setup_tns $hold_wns]

if {($setup_wns >= 0 || $mode eq "hold_buffers") && $hold_wns >= 0} {
    puts "eco: nothing to repair in $mode, 5_2_route.odb kept as it is"
    puts "eco: done"
    exit
}

# fillers
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        incr fillers
    }
}
if {$fillers} {
    remove_fillers
}

# cells and net pins before repair
proc signal_net {net} {
    return [expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
    if {[signal_net $net]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

# global routes
# Repair on a routed database builds its buffer trees from the global routes,
# which the router keeps only within a session (RSZ-0074 without them), and a
# swap of a cell's master without them crashed in the router's callback. They
# are loaded here from the guides in the database.
if {![grt::have_routes]} {
    error "eco: the database holds no global routes"
}
global_route -start_incremental

# threshold-voltage swaps alone
# A detailed route after any other repair rerouted the whole block: the
# router's first pass on route-s3-full's ECO found 69,750 markers by 60% of
# the die, as many as on a fresh route, and would have taken as long (2 h
# 20 min). The ECO therefore swaps threshold voltages by default, which keeps
# every cell's outline and pins, so the routes stay as they are. ECO_MODE =
# reroute runs the full repair with a detailed route.
set setup_iterations [expr {[env_var_exists_and_non_empty ECO_SETUP_MAX_ITERATIONS] ? $::env(ECO_SETUP_MAX_ITERATIONS) : 400}]

proc pin_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend shapes [list [$mterm getName] [lsort $boxes]]
    }
    return [list [$master getWidth] [$master getHeight] [lsort $shapes]]
}

proc slower_master {master} {
    set name [$master getName]
    foreach {from to} {_SL _L _L _R} {
        if {[regsub "_ASAP7_75t${from}\$" $name "_ASAP7_75t${to}" slower]} {
            return [[ord::get_db] findMaster $slower]
        }
    }
    return NULL
}

proc faster_master {master} {
    set name [$master getName]
    foreach {from to} {_R _L _L _SL} {
        if {[regsub "_ASAP7_75t${from}\$" $name "_ASAP7_75t${to}" faster]} {
            return [[ord::get_db] findMaster $faster]
        }
    }
    return NULL
}

proc slew_violators {} {
    with_output_to_variable report {
        report_check_types -max_slew -violators
    }
    set pins {}
    foreach line [split $report "\n"] {
        if {[string match "*VIOLATED*" $line]} {
            lappend pins [lindex $line 0]
        }
    }
    set count [sta::max_slew_violation_count]
    if {$count > 0 && ![llength $pins]} {
        error "eco: $count slew violations counted, none read from the report"
    }
    return [lsort -unique $pins]
}

# Every cell must keep its place and, if swapped, an equal outline and equal
# pin shapes, or the routes would no longer fit.
proc check_routes_kept {block cells} {
    set swapped 0
    set misfits {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name]} {
            lappend misfits "$name added"
            continue
        }
        lassign [dict get $cells $name] master location orient
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            lappend misfits "$name moved"
        }
        set new_master [$inst getMaster]
        if {[$new_master getName] ne $master} {
            incr swapped
            if {[pin_shapes $new_master] ne [pin_shapes [[ord::get_db] findMaster $master]]} {
                lappend misfits "$name $master to [$new_master getName]"
            }
        }
        dict unset cells $name
    }
    foreach name [dict keys $cells] {
        lappend misfits "$name removed"
    }
    if {[llength $misfits]} {
        error "eco: [llength $misfits] changes do not keep the routes, for example [lrange $misfits 0 4]"
    }
    return $swapped
}

if {$mode eq "vt_swap"} {
    if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
        set_dont_use $::env(DONT_USE_CELLS)
    }
    set eco_db $::env(RESULTS_DIR)/5_2_route.eco.odb
    set eco_spef $::env(RESULTS_DIR)/5_2_route.spef
    set swap_file $::env(RESULTS_DIR)/5_2_route.eco_swaps.txt

    # swaps onto the routed database
    # A swap in this session, with the global routes loaded, drops the wires
    # of the nets on the swapped cell (4,019 nets on route-ao221, which LVS
    # found open). The swaps so far are therefore written to a file and made
    # on the routed database in a session of its own (flow/eco_apply.tcl),
    # which writes the database only when every signal net keeps its wire.
    # That database is extracted, and its parasitics replace the session's.
    proc write_swapped {block cells swap_file eco_db eco_spef pre_db} {
        set swapped [check_routes_kept $block $cells]
        set file [open $swap_file w]
        foreach inst [$block getInsts] {
            set master_name [[$inst getMaster] getName]
            if {[lindex [dict get $cells [$inst getName]] 0] ne $master_name} {
                puts $file "[$inst getName] $master_name"
            }
        }
        close $file
        set ::env(ECO_APPLY_FROM) $pre_db
        set ::env(ECO_APPLY_SWAPS) $swap_file
        set ::env(ECO_APPLY_TO) $eco_db
        exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $::env(FLOW_SCRIPTS)/eco_apply.tcl >@ stdout 2>@ stderr
        extract_corners $eco_db $eco_spef
        return $swapped
    }

    # setup by faster threshold voltages
    # repair_timing reads the extracted wires at its start, but estimates
    # every net that it touches from the global routes, so the slack that it
    # reaches is not the extracted one. Each round therefore ends with the
    # swaps written and extracted, and the next round starts from that
    # extraction. ECO_SETUP_ROUNDS sets the count. On route-roots the first
    # two rounds took the extracted setup slack from -90.1 to -55.5 and
    # -42.0 ps; on the release run four rounds gave -60.2, -41.7, -39.4 and
    # -25.6 ps, still gaining. On release-1.2 six rounds reached -1.3 ps and
    # the seventh +0.2 ps, so the default is eight rounds; the loop ends early
    # once setup is met.
    set setup_rounds [expr {[env_var_exists_and_non_empty ECO_SETUP_ROUNDS] ? $::env(ECO_SETUP_ROUNDS) : 8}]
    for {set round 1} {$round <= $setup_rounds} {incr round} {
        repair_timing_helper -setup -sequence vt_swap -skip_last_gasp -skip_pin_swap -skip_gate_cloning \
            -skip_buffer_removal -max_iterations $setup_iterations
        set swapped [write_swapped $block $cells $swap_file $eco_db $eco_spef $pre_db]
        lassign [timing_figures] setup_wns setup_tns hold_wns
        puts [format "eco: setup round %d, extracted setup WNS %.1f ps, TNS %.0f ps, hold WNS %.1f ps, %d cells swapped so far" \
            $round $setup_wns $setup_tns $hold_wns $swapped]
        if {$setup_wns >= 0} {
            break
        }
    }

    # slew by faster threshold voltages
    # The driver of a net with a pin over its slew limit takes the next faster
    # threshold voltage (RVT to LVT, LVT to SLVT), a round at a time. Clock
    # nets are left alone, since a swap there moves the tree's arrivals. The
    # slew and hold steps read the extraction of the last setup round; a
    # swap changes only the cell, and its pins' capacitance is read anew.
    set slew_swaps 0
    set sped {}
    for {set round 1} {$round <= 4} {incr round} {
        set violators [slew_violators]
        if {![llength $violators]} {
            break
        }
        set drivers {}
        foreach pin_name $violators {
            set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
            if {$net eq ""} {
                continue
            }
            set clock_net [expr {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"}]
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                dict set drivers [get_full_name [get_cells -of_objects $driver]] $clock_net
            }
        }
        set swaps 0
        dict for {cell_name clock_net} $drivers {
            if {$clock_net} {
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells $cell_name]]
            set faster [faster_master [$inst getMaster]]
            if {$faster eq "NULL" || [pin_shapes $faster] ne [pin_shapes [$inst getMaster]]} {
                continue
            }
            $inst swapMaster $faster
            dict set sped $cell_name 1
            incr swaps
        }
        puts "eco: slew round $round, [llength $violators] pins over their limit, $swaps drivers swapped faster"
        incr slew_swaps $swaps
        if {!$swaps} {
            break
        }
    }
    puts "eco: [llength [slew_violators]] pins over their slew limit after $slew_swaps swaps"

    # hold by slower threshold voltages
    # The hold repair inserts buffers, which would need a route. Here a cell on
    # a failing hold path takes the next slower threshold voltage (SLVT to LVT,
    # LVT to RVT) when every setup path through it keeps ECO_HOLD_SETUP_GUARD
    # of slack, starting from the launch side.
    set hold_margin [expr {[env_var_exists_and_non_empty ECO_HOLD_MARGIN] ? $::env(ECO_HOLD_MARGIN) : 3}]
    set setup_guard [expr {[env_var_exists_and_non_empty ECO_HOLD_SETUP_GUARD] ? $::env(ECO_HOLD_SETUP_GUARD) : 30}]
    set hold_swaps 0
    set tried {}
    for {set round 1} {$round <= 10} {incr round} {
        set paths [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 2000 -endpoint_path_count 1]
        if {![llength $paths]} {
            break
        }
        # Paths go stale at the first swap, so their pins are read out first.
        set candidates {}
        foreach path $paths {
            set points [get_property $path points]
            set endpoint_cell [get_full_name [get_cells -of_objects [get_property [lindex $points end] pin]]]
            set outputs {}
            foreach point $points {
                set pin [get_property $point pin]
                if {[get_property $pin direction] eq "output"} {
                    set cell_name [get_full_name [get_cells -of_objects $pin]]
                    if {$cell_name ne $endpoint_cell} {
                        lappend outputs [list $cell_name [get_full_name $pin]]
                    }
                }
            }
            lappend candidates $outputs
        }

        # A cell slowed in this round waits for the next one, which sees its
        # new delay, and a cell that cannot be slowed is not tried again.
        set swaps 0
        set slowed {}
        foreach outputs $candidates {
            foreach output $outputs {
                lassign $output cell_name pin_name
                if {[dict exists $tried $cell_name] || [dict exists $slowed $cell_name] || [dict exists $sped $cell_name]} {
                    continue
                }
                set inst [sta::sta_to_db_inst [get_cells $cell_name]]
                set slower [slower_master [$inst getMaster]]
                set setup_slack [get_property [get_pins $pin_name] slack_max]
                if {$slower eq "NULL" || [pin_shapes $slower] ne [pin_shapes [$inst getMaster]]
                    || $setup_slack eq "" || $setup_slack < $setup_guard} {
                    dict set tried $cell_name 1
                    continue
                }
                $inst swapMaster $slower
                dict set slowed $cell_name 1
                incr swaps
                break
            }
        }
        puts "eco: hold round $round, [llength $paths] endpoints under $hold_margin ps, $swaps cells slowed"
        incr hold_swaps $swaps
        if {!$swaps} {
            break
        }
    }
    puts "eco: $hold_swaps cells slowed for hold"

    set swapped [write_swapped $block $cells $swap_file $eco_db $eco_spef $pre_db]
    lassign [timing_figures] setup_wns setup_tns hold_wns
    puts [format "eco: after setup WNS %.1f ps, TNS %.0f ps, hold WNS %.1f ps, %d cells swapped in threshold voltage, routes kept" \
        $setup_wns $setup_tns $hold_wns $swapped]
    file rename -force $eco_db $routed_db
    puts "eco: done"
    exit
}

# hold misses that no swap mends
# A hold path whose cells are all RVT already, or whose setup slack is under
# the swap step's guard, needs a delay cell. This mode runs on the database
# that the swaps wrote, and only the hold buffers and the nets they split are
# placed and routed again below.
set hold_margin [expr {[env_var_exists_and_non_empty ECO_HOLD_MARGIN] ? $::env(ECO_HOLD_MARGIN) : 3}]


# hold from input ports, as sign-off times it
# An input's budget counts from a register's clock pin (at_mean_arrival in
# the SDC): the register nearest the mean clock arrival at every corner of the
# session. This session holds the slow and the fast corner, and its register
# is a compromise between them; sign-off times one corner a session and takes
# the register nearest that corner's own mean. On route-clkpad the flow's pin
# (u_ingress.g_open_row[12].row[0]) sat later than sign-off's at FF, so this
# session read the scan_in paths' hold 21 ps better than sign-off (+3.0 ps
# against -18.4 ps). Here each corner's offset between the two pins is taken
# off the slack of every hold path from an input, and the endpoints still
# under the margin get delay cells in front of their pin.
proc reference_offsets {} {
    set offsets {}
    foreach key [array names ::clock_arrival::chosen] {
        set pin $::clock_arrival::chosen($key)
        set clock [lindex [split $key ,] 0]
        if {[dict exists $offsets $clock]} {
            error "eco: more than one reference pin chosen for $clock in this session"
        }
        lassign [::clock_arrival::measure $clock] name pins means
        if {![dict size $means]} {
            error "eco: no clock arrivals measured for $clock"
        }
        set chosen [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
        dict for {corner mean} $means {
            set best {}
            dict for {candidate corners} $pins {
                if {![dict exists $corners $corner]} {
                    continue
                }
                set off [expr {abs([dict get $corners $corner] - $mean)}]
                if {$best eq "" || $off < [lindex $best 0]} {
                    set best [list $off [dict get $corners $corner]]
                }
            }
            if {$best eq "" || ![dict exists $chosen $corner]} {
                error "eco: no register arrival for $clock at $corner"
            }
            set offset [sta::time_sta_ui [expr {[dict get $chosen $corner] - [lindex $best 1]}]]
            dict set offsets $clock $corner $offset
            puts [format "eco: %s reference %s at %s is %.1f ps off the register nearest that corner's mean" \
                $clock [sta::get_full_name $pin] $corner $offset]
        }
    }
    if {![dict size $offsets]} {
        error "eco: the SDC chose no reference pin (at_mean_arrival), so the port offsets are unknown"
    }
    return $offsets
}

# The worst hold path from an input to each endpoint, at each corner, with its
# slack moved by the offset: {endpoint {slack corner port}}.
proc port_hold_slacks {offsets limit {to {}}} {
    set found {}
    set inputs [all_inputs -no_clocks]
    foreach corner $::env(CORNERS) {
        set worst_offset 0
        dict for {clock corners} $offsets {
            if {[dict exists $corners $corner]} {
                set worst_offset [expr {max($worst_offset, [dict get $corners $corner])}]
            }
        }
        set args [list -from $inputs -path_delay min -scenes $corner -group_path_count 1000 \
            -endpoint_path_count 1 -slack_max [expr {$limit + $worst_offset}]]
        if {[llength $to]} {
            lappend args -to $to
        }
        foreach path [find_timing_paths {*}$args] {
            set clock [get_full_name [get_property $path startpoint_clock]]
            if {![dict exists $offsets $clock $corner]} {
                error "eco: no reference offset for $clock at $corner, on the path to [get_full_name [get_property $path endpoint]]"
            }
            set slack [expr {[get_property $path slack] - [dict get $offsets $clock $corner]}]
            if {$slack >= $limit} {
                continue
            }
            set endpoint [get_full_name [get_property $path endpoint]]
            if {![dict exists $found $endpoint] || $slack < [lindex [dict get $found $endpoint] 0]} {
                dict set found $endpoint [list $slack $corner [get_full_name [get_property $path startpoint]]]
            }
        }
    }
    return $found
}

proc port_hold_cells {block margin} {
    set cell [expr {[env_var_exists_and_non_empty ECO_PORT_HOLD_CELL] ? $::env(ECO_PORT_HOLD_CELL) : "HB4xp67_ASAP7_75t_R"}]
    if {[get_lib_cells -quiet */$cell] eq ""} {
        error "eco: the port hold cell $cell is in no library"
    }
    set setup_guard [expr {[env_var_exists_and_non_empty ECO_HOLD_SETUP_GUARD] ? $::env(ECO_HOLD_SETUP_GUARD) : 30}]
    set offsets [reference_offsets]
    set misses [port_hold_slacks $offsets $margin]
    puts "eco: [dict size $misses] endpoints of input ports under $margin ps of hold as sign-off times them"
    set added 0
    dict for {endpoint miss} $misses {
        lassign $miss slack corner port
        set cells 0
        while {$slack < $margin} {
            if {$cells >= 6} {
                puts [format "eco: %s still %.1f ps at %s after %d delay cells" $endpoint $slack $corner $cells]
                break
            }
            if {[get_pins -quiet $endpoint] eq ""} {
                puts [format "eco: %s is a port, left at %.1f ps of hold" $endpoint $slack]
                break
            }
            set setup_slack [get_property [get_pins $endpoint] slack_max]
            if {$setup_slack eq "" || $setup_slack < $setup_guard} {
                puts [format "eco: %s left at %.1f ps of hold: setup slack %s" $endpoint $slack $setup_slack]
                break
            }
            set iterm [sta::sta_to_db_pin [get_pins $endpoint]]
            set location [[$iterm getInst] getLocation]
            set dbu [$block getDbUnitsPerMicron]
            set name port_hold_[incr ::port_hold_count]
            insert_buffer -buffer_cell $cell -load_pins [list $endpoint] \
                -location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]] \
                -buffer_name $name -net_name ${name}_net
            incr cells
            incr added
            set now [port_hold_slacks $offsets $margin [get_pins $endpoint]]
            set slack [expr {[dict exists $now $endpoint] ? [lindex [dict get $now $endpoint] 0] : $margin}]
            if {[dict exists $now $endpoint]} {
                set corner [lindex [dict get $now $endpoint] 1]
            }
        }
        puts [format "eco: %s from %s: %d delay cells, hold %s at %s" $endpoint $port $cells \
            [expr {$slack < $margin ? [format "%.1f ps" $slack] : "over the margin"}] $corner]
    }
    set left [port_hold_slacks $offsets 0]
    puts "eco: $added delay cells at input-port hold endpoints, [dict size $left] endpoints left under 0 ps"
}

# repair
# Setup first, where the slow corner binds, then hold, where the fast one does.
# Repair starts from the extracted parasitics, but every net that it changes
# is estimated from the global routes, which are slower than the extraction.
# A move can therefore look worse to it than it is after routing.
if {$mode eq "reroute"} {
    if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
        set_dont_use $::env(DONT_USE_CELLS)
    }
    # Slew and capacitance first: no repair had seen the nets since the tree on
    # route-s3-full, and 2,564 pins there broke the slow corner's slew limit.
    repair_design_helper
    # The setup repair is capped in iterations (the Iter column of its table),
    # because on the global routes of route-s3 it moved less than a picosecond in
    # its last 400 of 1,510 iterations, and on the extracted route-s3-full it was
    # within 2 ps of its best from iteration 400 to 620. A pass cap
    # (-max_passes) counts per endpoint and did not stop it.
    repair_timing_helper -setup -max_iterations $setup_iterations
    repair_timing_helper -hold
} else {
    # Only the endpoints under the ECO's hold margin get buffers, and setup
    # keeps its margin of 0, as repair_timing holds it.
    log_cmd repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
    port_hold_cells $block $hold_margin
}

# legalization of new and resized cells
# Every cell that repair left as it was is locked, so the legalizer moves only
# the new and resized ones and the routes of the rest stay valid.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
        && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
pad_wide_cells
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# changed cells and nets
set added 0
set resized 0
set moved 0
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
        incr added
        lappend changed_cells $inst
        continue
    }
    lassign [dict get $cells $name] master location orient
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
        lappend changed_cells $inst
    } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        incr moved
        lappend changed_cells $inst
    }
    dict unset cells $name
}
set removed [dict size $cells]
puts "eco: $removed cells removed, $moved moved by legalization"

# A removed buffer leaves its loads on the net that fed it, so nets are also
# compared pin by pin.
set reroute {}
foreach inst $changed_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[signal_net $net]} {
            dict set reroute [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {![signal_net $net]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set reroute $name $net
    }
}

# A net that lost its wire in this session (a cell swapped with the global
# routes loaded drops the wires of its nets) is routed again too.
set wireless 0
foreach net [$block getNets] {
    if {[signal_net $net] && [llength [net_pins $net]] >= 2 && [$net getWire] eq "NULL"
        && ![dict exists $reroute [$net getName]]} {
        dict set reroute [$net getName] $net
        incr wireless
    }
}
puts "eco: [dict size $reroute] nets to route again, $wireless of them only for a lost wire"

proc destroy_wire {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

dict for {name net} $reroute {
    destroy_wire $net
}

# global routes of the changed nets
set grt_args [list -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt]
append_env_var grt_args ENABLE_RESISTANCE_AWARE -resistance_aware 0
if {"-allow_congestion" in $::env(GLOBAL_ROUTE_ARGS)} {
    lappend grt_args -allow_congestion
}
global_route -end_incremental {*}$grt_args

# detailed route with the flow's arguments
set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append route_args " -verbose 1"
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
    set route_args $::env(DETAILED_ROUTE_ARGS)
} else {
    append route_args " -drc_report_iter_step 5"
}
set drc_report $::env(REPORTS_DIR)/5_eco_drc.rpt
set route_args [concat [list -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze_eco.log] $route_args]

proc route_once {route_args drc_report} {
    file delete $drc_report
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set output [utl::teeStringEnd]
    return [list $failed $message $output]
}

proc pin_net {block name} {
    set split [string last / $name]
    if {$split > 0} {
        set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
        if {$inst ne "NULL"} {
            set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
            if {$iterm ne "NULL"} {
                return [$iterm getNet]
            }
        }
    }
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
        return [$bterm getNet]
    }
    return NULL
}

# The router can stop with DRT-1231 (a pin without access point) on a net
# that the ECO did not touch. Such nets lose their wires too, and the route
# runs once more.
lassign [route_once $route_args $drc_report] failed message output
if {$failed} {
    set blocked {}
    foreach {- pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
        set net [pin_net $block $pin]
        if {[signal_net $net]} {
            dict set blocked [$net getName] $net
        }
    }
    if {![dict size $blocked]} {
        error "eco: detailed_route failed: $message"
    }
    puts "eco: DRT-1231 on [dict size $blocked] nets, routed again without their wires: [dict keys $blocked]"
    dict for {name net} $blocked {
        destroy_wire $net
        dict set reroute $name $net
    }
    lassign [route_once $route_args $drc_report] failed message
    if {$failed} {
        error "eco: detailed_route failed again: $message"
    }
}

if {![design_is_routed]} {
    error "eco: nets are left unrouted after the ECO"
}
set unrouted {}
foreach net [$block getNets] {
    if {[signal_net $net] && [llength [net_pins $net]] >= 2 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    error "eco: [llength $unrouted] signal nets have no wire after the detailed route, for example [lrange $unrouted 0 4]"
}
global_connect

# router markers
proc read_markers {drc_report} {
    if {![file exists $drc_report]} {
        error "eco: the router wrote no marker report $drc_report"
    }
    set report [open $drc_report]
    set text [read $report]
    close $report
    set nets {}
    foreach {- names} [regexp -all -line -inline {^\s*srcs:(.*)$} $text] {
        foreach {- name} [regexp -all -inline {net:(\S+)} $names] {
            dict set nets $name 1
        }
    }
    return [list [regexp -all -line {^\s*bbox = } $text] [dict keys $nets]]
}

# On route-clkpad the router left 50 markers (shorts and end-of-line spacing
# on M6 and M7) from its sixth pass to its last, all on the two nets around
# one delay cell and their neighbours, whose wires it kept. Every signal net
# named by a marker loses its wire, and the route runs once more. Markers that
# remain withdraw the whole hold step: 5_2_route.odb stays as the swap step
# wrote it, and the hold misses go to sign-off as they are.
lassign [read_markers $drc_report] markers marker_nets
set first_markers $markers
if {$markers} {
    set ripped 0
    foreach name $marker_nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [signal_net $net] && [$net getSigType] ne "CLOCK"} {
            destroy_wire $net
            dict set reroute $name $net
            incr ripped
        }
    }
    puts "eco: $markers router markers on [llength $marker_nets] nets; $ripped signal nets routed again without their wires"
    lassign [route_once $route_args $drc_report] failed message
    if {$failed} {
        error "eco: detailed_route failed on the marker nets: $message"
    }
    if {![design_is_routed]} {
        error "eco: nets are left unrouted after the route of the marker nets"
    }
    global_connect
    lassign [read_markers $drc_report] markers marker_nets
}
if {$markers} {
    puts "eco: hold step withdrawn: $markers router markers remain (first route $first_markers), on [lrange $marker_nets 0 9]; 5_2_route.odb and 5_2_route.spef stay as the swap step wrote them"
    puts "eco: done"
    exit
}

# The database is written under a second name and takes the place of the
# routed one only at the end, so an ECO that stops leaves 5_2_route.odb as
# the detailed route wrote it.
set eco_db $::env(RESULTS_DIR)/5_2_route.eco.odb
write_db $eco_db

extract_corners $eco_db $::env(RESULTS_DIR)/5_2_route.spef
lassign [timing_figures] setup_wns setup_tns hold_wns
puts [format "eco: after setup WNS %.1f ps, TNS %.0f ps, hold WNS %.1f ps, %d cells added, %d resized, %d nets rerouted, router markers %d" \
    $setup_wns $setup_tns $hold_wns $added $resized [dict size $reroute] $markers]
puts "eco: router markers after the first route $first_markers"

file rename -force $eco_db $routed_db
puts "eco: done"
