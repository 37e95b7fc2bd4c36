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

# timing on the global routes
puts [format "global route: setup WNS %.1f ps, TNS %.0f ps, hold WNS %.1f ps, utilization %.1f%%" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [utilization $block]]
