# Layer resistance for the final drop analysis

# The platform gives M8 and M9 no resistance, which stops analyze_power_grid
# (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# supplies of cells marked dont_touch
# The stage's global_connect, which follows this hook, skips a cell marked
# dont_touch (ODB-0383). The output port buffers of route-roots were marked
# before post_cts.tcl tied their supplies, so their VDD and VSS reached the
# final database on no net. Any such cell loses the mark here, so that the
# stage's global_connect ties it; a database built since post_cts.tcl marks
# the buffers after tying them has none.
set unmarked 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isDoNotTouch]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            $inst setDoNotTouch 0
            incr unmarked
            break
        }
    }
}
puts "pre_final_report: $unmarked cells marked dont_touch had a supply pin on no net and lost the mark"
