# Constraints, padding and clock layers ahead of global routing

source $::env(FLOW_SCRIPTS)/flow_util.tcl

# wire values
# The global routes and their repair are estimated with values fitted to this
# block's extraction instead of the platform's (flow/set_rc.tcl).
source $::env(FLOW_SCRIPTS)/set_rc.tcl

# constraints
# The SDC that the flow writes between stages has lost the derates, the
# driving cells and the case analysis, so the repair after global routing
# would otherwise run without them. The wires are estimated before it is read,
# since the register that the input budgets count from is chosen then
# (flow/post_cts.tcl, constraints).
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(FUNCTIONAL_SDC)

pad_wide_cells

# congestion left to the detailed router
# The stock step routes once more after its power recovery, without the
# -allow_congestion that GLOBAL_ROUTE_ARGS gives the first route, and stops
# there on the overflow that the first route was allowed to leave.
rename ::global_route ::stock_global_route
proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
        lappend args -allow_congestion
    }
    ::stock_global_route {*}$args
}

# clock rules
# The tree builder gives the root nets of its trees a double-spacing rule.
# The global router then books each such net at about a hundred tracks for
# every gcell it crosses, which overflowed the window by several hundred
# tracks, so the rule is taken off again. The clock nets keep the layer range
# below.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ruled
    }
}
puts "clock rules: non-default rule taken off $ruled nets"

# layers
# Signals on M2 to M5 alone left long nets on the thin layers (46 and 36 ohm/um
# on M2 and M3 against 12 on M6 and M7), which cost about 240 ps at global
# routing, and the detailed router could not clear the crowding. Signals
# therefore use M6 and M7 as well, and the clock nets above the leaf buffers
# keep the M6 to M7 range of their own. The rule report measures how much of
# them the router still takes below M6.
set_routing_layers -signal M2-M7 -clock M6-M7

# capacity
# The platform holds back a quarter of every layer. The reserved tracks of M5
# and M6 are obstructed already, so the upper layers keep a tenth. M2 keeps a
# little more than the platform's quarter for pin access. Holding back more of
# M2 and M3 (0.35 and 0.30, with 0.15 on M4) left 219 gcells of overflow on the
# horizontal layers and cost about 120 ps of setup on the global routes
# (runs/route-pads.rst).
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10

# repair on the global routes
# The stock step repairs setup and hold in one repair_timing call. On route-s3
# its setup repair reached -83.8 ps in 140 iterations and then wandered
# between -75 and -125 ps for another 1,370 (60 minutes) before it was
# stopped, so it is capped at GRT_REPAIR_MAX_ITERATIONS iterations.
if {[env_var_exists_and_non_empty GRT_REPAIR_MAX_ITERATIONS]
    && [info commands ::stock_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::stock_repair_timing_helper
    proc ::repair_timing_helper {args} {
        ::stock_repair_timing_helper -max_iterations $::env(GRT_REPAIR_MAX_ITERATIONS) {*}$args
    }
}
