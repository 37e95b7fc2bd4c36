# Bad input for scripts/check_views.tcl: a copy of the abstract with one fault per item
#   mesh_req_valid moved from the north edge to the south edge
#   the first VDD strap on M8 instead of M9
#   an M6 obstruction across the die on the first reserved M6 track above the middle

set file [open $abstract r]
set lines [split [read $file] "\n"]
close $file
regexp {SIZE (\S+) BY (\S+) ;} [join [lrange $lines 0 20] "\n"] -> die_width die_height

# pin on the wrong edge
set start [lsearch -exact $lines "  PIN mesh_req_valid"]
set index [lsearch -start $start -regexp $lines {^\s+RECT }]
lassign [lindex $lines $index] - x0 y0 x1 y1
lset lines $index [format "        RECT  %s 0 %s %.3f ;" $x0 $x1 [expr {$y1 - $y0}]]

# supply strap off M9
set start [lsearch -exact $lines "  PIN VDD"]
set index [lsearch -start $start -exact $lines "      LAYER M9 ;"]
lset lines $index "      LAYER M8 ;"

# obstruction on a reserved track
set file [open $::env(MAKE_TRACKS) r]
regexp {make_tracks M6 -x_offset \S+ -x_pitch \S+ -y_offset (\S+) -y_pitch (\S+)} [read $file] -> offset pitch
close $file
set track $offset
while {$track < $die_height / 2} {
    set track [expr {$track + 4 * $pitch}]
}
set index [lsearch -exact $lines "  OBS"]
set lines [linsert $lines [expr {$index + 1}] "    LAYER M6 ;" \
    [format "     RECT  0 %.3f %s %.3f ;" [expr {$track - 0.012}] $die_width [expr {$track + 0.012}]]]

set abstract $views/objects/$design.faults.lef
set file [open $abstract w]
puts -nonewline $file [join $lines "\n"]
close $file
puts "check_views case: mesh_req_valid on the south edge, a VDD strap on M8, an M6 obstruction at [format %.3f $track] um"
