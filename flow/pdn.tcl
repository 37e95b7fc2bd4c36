# Power grid of papayo_bwr

source $::env(FLOW_SCRIPTS)/flow_util.tcl

set block [ord::get_db_block]

# global connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# The rails run east to west, so vertical M5 straps cross all of them and every
# macro's M4 supply pins. An M5 strap is a single wire of minimum width, because
# a wider one would need more than the track spacing to a wire on the reserved
# track beside it. Each M5 strap has an M7 strap right above it, and via stacks
# with small M6 pads join the two after pdngen. M6 carries no strap at all. M8
# carries power only, so its VDD and VSS pairs are dense, which keeps the M7
# runs short.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Stripe offsets count from the core edge to the strap center.
set strap_offset [expr {[lindex [strap_columns $block] 0] - [lindex [core_box $block] 0]}]
add_pdn_stripe -grid core -layer M5 -width 0.024 -spacing 2.664 -pitch 5.376 -offset $strap_offset
add_pdn_stripe -grid core -layer M7 -width 0.16 -spacing 2.528 -pitch 5.376 -offset $strap_offset

# The M8 pairs are centered on the core, so that the M7 straps, which pdngen
# trims at their last M8 crossing, reach within 2 um of the top and bottom rows.
set core_height [expr {[lindex [core_box $block] 3] - [lindex [core_box $block] 1]}]
set pair_span 2.1
set pairs [expr {int(($core_height - $pair_span) / 5.0) + 1}]
set m8_offset [expr {($core_height - 5.0 * ($pairs - 1) - $pair_span) / 2 + 0.4}]
add_pdn_stripe -grid core -layer M8 -width 0.8 -spacing 0.5 -pitch 5.0 -offset $m8_offset

# The M9 straps go in close VSS and VDD pairs, centered on the core like M8, so
# that both nets have a strap within 5 um of every point, the east macros
# included. With VSS and VDD spread evenly at 20 um, the last VSS strap was 17 um
# short of the east edge, and the macros there drew their current over M8.
set core_width [expr {[lindex [core_box $block] 2] - [lindex [core_box $block] 0]}]
set m9_pitch 10.0
set m9_pair_span 4.0
set m9_pairs [expr {int(($core_width - $m9_pair_span) / $m9_pitch) + 1}]
set m9_offset [expr {($core_width - $m9_pitch * ($m9_pairs - 1) - $m9_pair_span) / 2 + 0.8}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch $m9_pitch -offset $m9_offset

# connections
# The deck wants more room between V8 cuts than pdngen leaves by default.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macros
# The core M5 straps pass over each macro and drop onto its M4 supply pins.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_.*} -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}
