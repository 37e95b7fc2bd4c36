# Timing ECO round on the detailed route

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(FLOW_SCRIPTS)/flow_util.tcl

if {![env_var_exists_and_non_empty RCX_RULES]} {
    error "eco: the platform gives no RCX_RULES, so the routed wires cannot be extracted"
}

set block [ord::get_db_block]
set routed_db $::env(RESULTS_DIR)/5_2_route.odb
file copy -force $routed_db $::env(RESULTS_DIR)/5_2_route.pre_eco.odb

# constraints
set ::clock_tree_built 1
source $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]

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

extract_corners $routed_db $::env(RESULTS_DIR)/5_2_route.pre_eco.spef
lassign [timing_figures] setup_wns setup_tns hold_wns
puts [format "eco: before setup WNS %.1f ps, TNS %.0f ps, hold WNS %.1f ps" $setup_wns $setup_tns $hold_wns]

if {$setup_wns >= 0 && $hold_wns >= 0} {
    puts "eco: setup and hold met at every corner, 5_2_route.odb kept as routed"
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
# which the router keeps only within a session (RSZ-0074 without them). They
# are loaded here from the guides in the database.
if {![grt::have_routes]} {
    error "eco: the database holds no global routes"
}
global_route -start_incremental

# repair
# Setup first, where the slow corner binds, then hold, where the fast one does.
# Repair starts from the extracted parasitics, but every net that it changes
# is estimated from the global routes, which are slower than the extraction.
# A move can therefore look worse to it than it is after routing.
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
# The setup repair is capped in passes, because on the global routes of
# route-s3 it moved less than a picosecond in its last 400 of 1,510 passes.
set setup_passes [expr {[env_var_exists_and_non_empty ECO_SETUP_MAX_PASSES] ? $::env(ECO_SETUP_MAX_PASSES) : 400}]
repair_timing_helper -setup -max_passes $setup_passes
repair_timing_helper -hold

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
global_connect

# router markers
if {![file exists $drc_report]} {
    error "eco: the router wrote no marker report $drc_report"
}
set report [open $drc_report]
set markers [regexp -all -line {^\s*bbox = } [read $report]]
close $report

# The database is written under a second name and takes the place of the
# routed one only at the end, so an ECO that stops leaves 5_2_route.odb as
# the detailed route wrote it.
set eco_db $::env(RESULTS_DIR)/5_2_route.eco.odb
write_db $eco_db

extract_corners $eco_db $::env(RESULTS_DIR)/5_2_route.spef
lassign [timing_figures] setup_wns setup_tns hold_wns
puts [format "eco: after setup WNS %.1f ps, TNS %.0f ps, hold WNS %.1f ps, %d cells added, %d resized, %d nets rerouted, router markers %d" \
    $setup_wns $setup_tns $hold_wns $added $resized [dict size $reroute] $markers]

file rename -force $eco_db $routed_db
puts "eco: done"
