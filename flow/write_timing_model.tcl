# Liberty timing model of the block at one corner

set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)

# libraries
# Each corner is written in a session of its own with only its libraries. With
# both corners loaded, the fast model took the slow clock-to-output delays.
# The flow itself runs no typical corner, so its libraries come from the
# platform's TT list.
source $::env(PLATFORM_TCL)
if {$corner eq "typical"} {
    set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
} else {
    set libraries $::env([string toupper $corner]_LIB_FILES)
}
foreach library $libraries {
    read_liberty $library
}
read_db $::env(VIEWS_ODB)

# constraints and parasitics
# The functional constraints are read from a copy without set_driving_cell,
# because write_timing_model adds the clock driver's delay to every arc.
set ::clock_tree_built 1
source $views/objects/$design.model.sdc
read_spef $views/$design.$corner.spef

set model $views/$design.$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model

# estimate mark
# The fakeregfile macros have a typical Liberty only, which every corner reads,
# so the library comment says that the model is an estimate.
set file [open $model r]
set text [read $file]
close $file
set note "Estimate: the fakeregfile macro arcs inside come from their typical-only Liberty at every corner."
if {![regsub {comment\s*:\s*"";} $text "comment : \"$note\";" text]} {
    error "no library comment attribute in $model to carry the estimate note"
}
set file [open $model w]
puts -nonewline $file $text
close $file
puts "write_timing_model: $::env(VIEWS_CORNER) done"
