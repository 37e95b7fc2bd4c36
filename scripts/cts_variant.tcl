# Clock tree of a placed database with one builder setting changed, no repair
#
# usage, from the ORFS run target with the flow's configuration:
#   CTS_VARIANT=base|roots CTS_VARIANT_ODB=<out.odb> make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk \
#       RESULTS_DIR=build/flow ... run RUN_SCRIPT=scripts/cts_variant.tcl
# then scripts/clock_report.tcl on the written database.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FLOW_SCRIPTS)/cts_trunk.tcl
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# builder settings
set variant $::env(CTS_VARIANT)
set cts_args $::env(CTS_ARGS)
if {$variant eq "roots"} {
    lappend cts_args -clk_nets {ctrl_clk_root fab_clk}
} elseif {$variant ne "base"} {
    error "cts_variant: CTS_VARIANT must be base or roots, not $variant"
}
clock_tree_synthesis {*}$cts_args
estimate_parasitics -placement

# clock cells by kind
set counts [dict create gated_branch 0 tree 0 delay 0 dummy_load 0]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^clkbuf_.*(row_clk|payload_clk)} $name]} {
        dict incr counts gated_branch
    } elseif {[string match clkbuf* $name]} {
        dict incr counts tree
    } elseif {[string match delaybuf* $name]} {
        dict incr counts delay
    } elseif {[string match clkload* $name]} {
        dict incr counts dummy_load
    }
}
puts "cts_variant: $variant, builder cells $counts"

# macro pins and SLVT swap as post_cts.tcl, up to its scan_en tree
set file [open $::env(FLOW_SCRIPTS)/post_cts.tcl]
set text [read $file]
close $file
set end [string first "# scan_en tree" $text]
if {$end < 0} {
    error "cts_variant: no scan_en tree step found in post_cts.tcl"
}
eval [string range $text 0 [expr {$end - 1}]]

detailed_placement
write_db $::env(CTS_VARIANT_ODB)
puts "cts_variant: $variant written to $::env(CTS_VARIANT_ODB)"
