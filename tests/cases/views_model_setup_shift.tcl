# Bad input for scripts/port_timing.tcl on the model side: a copy of the model
# with the setup of seq_bcast_valid raised by 50 ps on both edges

set file [open $model_library r]
set lines [split [read $file] "\n"]
close $file

set start [lsearch -regexp $lines {^\s+pin\("seq_bcast_valid"\)}]
set start [lsearch -start $start -regexp $lines {timing_type : setup_rising;}]
foreach count {1 2} {
    set start [lsearch -start [expr {$start + 1}] -regexp $lines {^\s+values\("}]
    regexp {values\("([^"]+)"\)} [lindex $lines $start] -> value
    lset lines $start [format {          values("%.5f");} [expr {$value + 50}]]
}

set model_library $views/objects/$design.$corner.shifted.lib
set file [open $model_library w]
puts -nonewline $file [join $lines "\n"]
close $file
puts "port_timing case: seq_bcast_valid setup raised by 50 ps in [file tail $model_library]"
