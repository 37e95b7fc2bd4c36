# Clock layers and timing after global routing

source $::env(FLOW_SCRIPTS)/flow_util.tcl

set block [ord::get_db_block]


# trunk nets
# A clock net is above the final leaf buffers when one of its loads is a
# buffer or clock gate that drives a net in turn.
set trunk_nets {}
set queue {}
foreach port {ctrl_clk fab_clk} {
    lappend queue [[$block findBTerm $port] getNet]
}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set trunk 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set trunk 1
                lappend queue [$output getNet]
            }
        }
    }
    if {$trunk} {
        lappend trunk_nets $net
    }
}

# guides
# Guides below M6 are allowed only where they touch a pin of the net, which
# is the via stack down to the pin.
set off_layer {}
set guides 0
foreach net $trunk_nets {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getBBox]
    }
    foreach guide [$net getGuides] {
        incr guides
        if {[[$guide getLayer] getName] in {M6 M7}} {
            continue
        }
        set box [$guide getBox]
        set at_pin 0
        foreach pin $pins {
            if {[$box xMin] <= [$pin xMax] && [$pin xMin] <= [$box xMax]
                && [$box yMin] <= [$pin yMax] && [$pin yMin] <= [$box yMax]} {
                set at_pin 1
                break
            }
        }
        if {!$at_pin} {
            lappend off_layer "[$net getName] [[$guide getLayer] getName]"
        }
    }
}

# The rule report judges the routed wires, so a miss here is reported and the
# flow goes on to detailed routing.
if {[llength $off_layer]} {
    set nets [lsort -unique [lmap entry $off_layer {lindex $entry 0}]]
    puts "clock layers: WARNING [llength $off_layer] guides of [llength $nets] clock trunk nets lie off M6 and M7 away from pins, for example [lrange $off_layer 0 4]"
} else {
    puts "clock layers: [llength $trunk_nets] trunk nets, $guides guides, all on M6 and M7 apart from pin access"
}

# slew repair on the global routes
# Both modes hold scan_en by case analysis, and with the case held the stock
# repair_design on route-roots' global routes (5_1_grt.odb) found one net to
# repair while report_check_types counted 2,050 pins over the 320 ps limit at
# SS: the scan_en leaves, and long nets such as net22624 (a BUFx5 with 153 ps
# at its output and 408 ps at loads 160 um away). With the case lifted it
# found 27 nets (52 buffers) and left no pin over the limit. Sign-off, on the
# extracted detailed route, read slews up to 150 ps above the global route's
# on such nets (of its 275 pins over the limit, 218 read over 240 ps on the
# global routes and 14 under 200), so flow/load_slew.tcl then buffers each net
# with a load over 240 ps, with the buffer 0.35 of the way from the driver to
# its far loads. On that database, which the stock step's repair_timing had
# left at -30.9 ps, this took the pins over 240 ps from 957 on 155 nets to
# none, for 156 buffers, with setup WNS -31.8 ps and TNS -221 to -258 ps.
# That database had been through the stock step's repair_timing, so the step
# runs after it, here, as it was probed.
source $::env(FLOW_SCRIPTS)/load_slew.tcl
set res_aware {}
if {[env_var_equals ENABLE_RESISTANCE_AWARE 1]} {
    set res_aware -resistance_aware
}
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
puts [format "load_slew: with scan_en free, %d pins over their slew limit before repair_design" \
    [sta::max_slew_violation_count]]
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental {*}$res_aware
estimate_parasitics -global_routing
puts [format "load_slew: after repair_design, %d pins over their slew limit" [sta::max_slew_violation_count]]
for {set round 1} {$round <= 3} {incr round} {
    global_route -start_incremental
    lassign [repair_load_slew 240 30 BUFx4_ASAP7_75t_L $round -1e9 0.35] added pins
    detailed_placement
    global_route -end_incremental {*}$res_aware
    estimate_parasitics -global_routing
    if {$added == 0} {
        break
    }
}
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
puts [format "load_slew: done, %d pins over their slew limit with scan_en held" [sta::max_slew_violation_count]]

# timing on the global routes
puts [format "global route: setup WNS %.1f ps, TNS %.0f ps, hold WNS %.1f ps, utilization %.1f%%" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [utilization $block]]
