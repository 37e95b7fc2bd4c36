# Macro clocks, port budgets and timing repair after the clock tree

source $::env(FLOW_SCRIPTS)/flow_util.tcl

set block [ord::get_db_block]

# clock cells and register leaves
# The tree is walked from the port through buffers and clock gates. Leaf nets
# that no gate feeds serve the macros below.
set clock_cells {}
set leaf_drivers {}
set queue [list [list [[$block findBTerm ctrl_clk] getNet] 0]]
while {[llength $queue]} {
    lassign [lindex $queue 0] net gated
    set queue [lrange $queue 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(BUF|ICG)} $master_name kind]} {
            set output [$inst findITerm [expr {$kind eq "ICG" ? "GCLK" : "Y"}]]
            if {[$output getNet] ne "NULL"} {
                lappend clock_cells $inst
                lappend queue [list [$output getNet] [expr {$gated || $kind eq "ICG"}]]
            }
        } elseif {[string match SDF* $master_name]} {
            set leaf 1
        }
    }
    if {$leaf && !$gated} {
        lappend leaf_drivers [$net getFirstOutput]
    }
}

# macro clock pins
# Each macro clock pin joins the leaf net of the nearest such buffer, so the
# macros are clocked with the registers around them.
foreach iterm $::macro_clock_pins {
    lassign [$iterm getAvgXY] - pin_x pin_y
    set best ""
    foreach driver $leaf_drivers {
        lassign [$driver getAvgXY] - x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    $iterm connect [$best getNet]
    puts [format "post_cts: %s/%s on %s, driver %.1f um away" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [[$best getNet] getName] [dbu_to_um $best_distance]]
}
global_connect

# constraints
# Port budgets count from the mean clock arrival, which exists only now. The
# flow's own SDC between stages has lost the derates and driving cells, so
# the file is read again here and in the later stages. The input budgets
# count from the register nearest the mean clock arrival, chosen when the SDC
# is read, so the wires are estimated first: chosen without them, the register
# on route-clkpad lay 35.7 ps after the mean at FF once the wires were
# extracted, and the flow read the scan_in hold paths that much better than
# sign-off did.
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(FUNCTIONAL_SDC)

# SLVT clock cells
# The tree is built in LVT. When the latest register or macro clock pin arrives
# after 300 ps at SS, every buffer and gate of the ctrl_clk tree moves to SLVT.
# That keeps the branches balanced and takes about a third off the insertion.
proc slow_insertion {} {
    utl::redirectStringBegin
    report_clock_latency -clocks ctrl_clk -scenes slow
    set report [utl::redirectStringEnd]
    if {![regexp {\n\s*[-0-9.]+\s+([-0-9.]+)\s+latency\n} $report -> latest]} {
        error "post_cts: report_clock_latency gave no latency"
    }
    return $latest
}
set insertion [slow_insertion]
puts [format "post_cts: ctrl_clk insertion %.1f ps at SS in LVT" $insertion]
if {$insertion > 300.0} {
    set swapped 0
    foreach inst $clock_cells {
        set slvt_name [regsub {_L$} [[$inst getMaster] getName] _SL]
        set slvt_master [[ord::get_db] findMaster $slvt_name]
        if {$slvt_master ne "NULL" && $slvt_name ne [[$inst getMaster] getName]} {
            $inst swapMaster $slvt_master
            incr swapped
        }
    }
    estimate_parasitics -placement
    puts [format "post_cts: %d clock cells swapped to SLVT, ctrl_clk insertion %.1f ps at SS" \
        $swapped [slow_insertion]]
}

# scan_en tree
# It is built here, ahead of the last repair, so that repair sizes it and
# the legalization below places it.
source $::env(FLOW_SCRIPTS)/scan_enable_tree.tcl

puts "post_cts: before repair"
report_tns
report_wns
report_worst_slack -min
report_clock_skew

# output port buffers
# Global placement leaves a port buffer beside the logic that feeds it. In
# route-s3-full the one driving mesh_req_ready stood 116 um from its pin, and
# the Liberty model, whose table over load follows the driving cell alone,
# read that port 10 ps fast. Every output driven from more than 20 um away, or
# by a cell that also feeds logic in the block, gets a buffer of its own at
# the pin, and the port keeps its net.
set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
lassign [core_box $block] core_lx core_ly core_ux core_uy
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [dbu_to_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set pin_y [dbu_to_um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    lassign [$driver getAvgXY] - driver_x driver_y
    set distance [expr {abs([dbu_to_um $driver_x] - $pin_x) + abs([dbu_to_um $driver_y] - $pin_y)}]
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads == 0 && $distance <= 20.0} {
        continue
    }

    set name [string map {[ _ ] {}} [$bterm getName]]
    set inner [odb::dbNet_create $block "${name}_inner"]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    set buffer [odb::dbInst_create $block $port_buffer_master "port_buffer_$name"]
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    set x [expr {min(max($pin_x, $core_lx + 1.0), $core_ux - 2.0)}]
    set y [expr {min(max($pin_y, $core_ly + 1.0), $core_uy - 1.0)}]
    $buffer setLocation [um_to_dbu $x] [um_to_dbu $y]
    $buffer setPlacementStatus PLACED
    lappend port_buffers $buffer
    puts [format "post_cts: %s driven from %.1f um away with %d loads in the block, buffered at its pin" \
        [$bterm getName] $distance $loads]
}
puts "post_cts: [llength $port_buffers] output ports buffered at their pins"
# global_connect skips a cell marked dont_touch (ODB-0383), which on
# route-roots left the buffers' VDD and VSS on no net through sign-off, so
# the buffers are marked only once their supplies are tied.
global_connect
foreach buffer $port_buffers {
    $buffer setDoNotTouch 1
}
estimate_parasitics -placement

# repair
# Setup first, where the slow corner binds, then hold, where the fast one does.
repair_timing_helper -setup
repair_timing_helper -hold
set hold_buffers 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
    }
}
puts "post_cts: $hold_buffers hold buffers"

# clock cell padding
# The builder grows the tree from the root point in the middle of the window
# region and piles its big buffers and the gates of the gated branches there:
# route-ao221's router stalled for six passes in the 16 x 9 um window
# around that point, 80% full against 55.6% over the core, with 48 BUFx12f and
# 20 ICGx4 in it (runs/route-ao221.rst). Two sites of padding on each side of
# every buffer and gate of the ctrl_clk tree make the legalizer below spread
# them and leave pin access beside them. The padding lives in this session
# only; later legalizing steps move no cell that is already legal.
set densest [density_peak $block]
puts [format "post_cts: densest 16 x 9 um window at (%.0f, %.0f) um, %.1f%% before padding the clock cells" \
    [lindex $densest 0] [lindex $densest 1] [expr {100.0 * [lindex $densest 2]}]]
pad_wide_cells
foreach inst $clock_cells {
    dpl::set_padding_inst $inst 2 2
}
puts "post_cts: [llength $clock_cells] clock buffers and gates padded by two sites on each side"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set densest [density_peak $block]
puts [format "post_cts: densest 16 x 9 um window at (%.0f, %.0f) um, %.1f%% after padding the clock cells" \
    [lindex $densest 0] [lindex $densest 1] [expr {100.0 * [lindex $densest 2]}]]

# report
set report_file $::env(REPORTS_DIR)/4_cts_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
    -format full_clock_expanded > $report_file
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report_file
report_clock_skew >> $report_file
report_tns >> $report_file
report_wns >> $report_file
report_worst_slack -min >> $report_file
puts [format "post_cts: setup WNS %.1f ps, TNS %.0f ps, hold WNS %.1f ps, utilization %.1f%%" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [utilization $block]]
