# usage: ECO_TEST_ODB=<routed database> [ECO_APPLY_SCRIPT=file] openroad -no_init -no_splash -exit tests/eco_apply_wires.tcl
# flow/eco_apply.tcl on a routed database: swaps in threshold voltage keep
# every wire and the database is written; a database in which one net has
# lost its wire, as an ECO session with the global routes loaded left 4,019
# of them, is refused and nothing is written. The check after the swaps is
# the same procedure, and no swap on a database alone was seen to drop a
# wire, so it has no bad case of its own.

set root [file dirname [file dirname [file normalize [info script]]]]
set apply [expr {[info exists ::env(ECO_APPLY_SCRIPT)] ? [file normalize $::env(ECO_APPLY_SCRIPT)] : "$root/flow/eco_apply.tcl"}]
set work [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] eco_apply_wires.[pid]]
file mkdir $work

read_db $::env(ECO_TEST_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Ten logic cells of the R flavor with an L twin, and one routed net of two
# or more pins on a cell that is not swapped.
set swaps {}
set victim ""
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[llength $swaps] < 10 && [regsub {_ASAP7_75t_R$} $name _ASAP7_75t_L twin] && [$db findMaster $twin] ne "NULL"} {
        lappend swaps "[$inst getName] $twin"
        continue
    }
    if {$victim eq "" && [string match *_ASAP7_75t_* $name]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}
                && [llength [$net getITerms]] >= 2 && [$net getWire] ne "NULL"} {
                set victim $net
                break
            }
        }
    }
}
if {[llength $swaps] < 10 || $victim eq ""} {
    error "eco_apply_wires: the database has no ten R cells with an L twin or no routed net"
}
set file [open $work/swaps.txt w]
puts $file [join $swaps "\n"]
close $file

proc run_apply {from to} {
    set ::env(ECO_APPLY_FROM) $from
    set ::env(ECO_APPLY_SWAPS) $::work/swaps.txt
    set ::env(ECO_APPLY_TO) $to
    set failed [catch {exec [info nameofexecutable] -no_init -no_splash -exit $::apply 2>@1} output]
    return [list $failed $output]
}

set failures 0
proc last_word {output} {
    set line [lindex [split [string trim $output] \n] end]
    foreach candidate [split $output \n] {
        if {[string match *eco_apply:* $candidate]} {
            set line [string trim $candidate]
        }
    }
    return $line
}
proc expect {what failed wanted output} {
    set output [last_word $output]
    if {$failed != $wanted} {
        puts "FAIL $what: eco_apply [expr {$failed ? "failed" : "passed"}]: $output"
        incr ::failures
    } else {
        puts "PASS $what: eco_apply [expr {$failed ? "failed" : "passed"}]: $output"
    }
}

lassign [run_apply $::env(ECO_TEST_ODB) $work/good.odb] failed output
expect "ten swaps on the routed database" $failed 0 $output
if {!$failed && ![file exists $work/good.odb]} {
    puts "FAIL ten swaps on the routed database: no database written"
    incr failures
}

# bad input: one net without its wire
puts "eco_apply_wires: wire of [$victim getName] destroyed in the copy"
odb::dbWire_destroy [$victim getWire]
write_db $work/lost_wire.odb
lassign [run_apply $work/lost_wire.odb $work/bad.odb] failed output
expect "one net without its wire" $failed 1 $output
if {[file exists $work/bad.odb]} {
    puts "FAIL one net without its wire: a database was written"
    incr failures
}

file delete -force $work
if {$failures} {
    puts "eco_apply_wires: $failures failed"
    exit 1
}
puts "eco_apply_wires: all passed"
