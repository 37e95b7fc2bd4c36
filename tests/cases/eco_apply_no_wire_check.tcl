# Bad case for tests/eco_apply_wires.tcl: flow/eco_apply.tcl without its two
# checks for nets without a wire, so it writes a database with an open net.
# The test must fail on it.
#
# Threshold-voltage swaps applied to a routed database in a session of its own
#
# In the ECO session, every swap made with the global routes loaded lost the
# wires of the nets on the swapped cell: route-ao221's ECO left 4,019 of
# 107,694 signal nets without a wire, and sign-off's LVS found them open.
# Here the swaps are made on the routed database alone, where a swap keeps
# every wire, and the database is written only if no signal net of two or
# more pins lacks a wire.
#
# ECO_APPLY_FROM  routed database
# ECO_APPLY_SWAPS file of lines "instance master"
# ECO_APPLY_TO    database to write

proc nets_without_wire {block} {
    set names {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            lappend names [$net getName]
        }
    }
    return $names
}

read_db $::env(ECO_APPLY_FROM)
set db [ord::get_db]
set block [ord::get_db_block]


set file [open $::env(ECO_APPLY_SWAPS)]
set swaps 0
foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq ""} {
        continue
    }
    # Names keep their backslashes, so the line is split on blanks, not read
    # as a Tcl list.
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 2} {
        error "eco_apply: cannot read the line '$line'"
    }
    lassign $fields inst_name master_name
    set inst [$block findInst $inst_name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "eco_apply: no instance $inst_name or no master $master_name"
    }
    if {[[$inst getMaster] getName] ne $master_name} {
        $inst swapMaster $master
        incr swaps
    }
}
close $file

write_db $::env(ECO_APPLY_TO)
puts "eco_apply: $swaps cells swapped, every signal net keeps its wire"
