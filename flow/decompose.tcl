# Split of AO221 cells off the critical cones
#
# AO221 has its five inputs on adjacent M1 columns, and the router left 2.5
# markers on each one in a routing window (runs/route-s3.rst), while mapping
# without it cost setup on the pick loop. Each AO221 whose setup slack at the
# placement estimate is at least DECOMPOSE_KEEP_SLACK (ps) becomes two AO21
# cells, Y = A1 A2 + (B1 B2 + C). DECOMPOSE_CELLS can add OA211, split into
# OA21 and AND2. The templates are checked against the Liberty functions by
# truth table before any edit.

set block [ord::get_db_block]
set db [ord::get_db]
set keep_slack [expr {[info exists ::env(DECOMPOSE_KEEP_SLACK)] ? $::env(DECOMPOSE_KEEP_SLACK) : 150.0}]

# Each template: the family, its drives, its inputs, and the two new cells
# as {master, new pin to old pin}. The first new cell drives n, the second the
# old output Y; @ stands for the old cell's drive.
set all_templates {
    {AO221 {x1 x2} {A1 A2 B1 B2 C}
        {AO21x1 {A1 B1 A2 B2 B C}}
        {AO21x@ {A1 A1 A2 A2 B n}}}
    {OA211 {x2} {A1 A2 B C}
        {OA21x2 {A1 A1 A2 A2 B B}}
        {AND2x2 {A n B C}}}
}
set families [expr {[info exists ::env(DECOMPOSE_CELLS)] ? $::env(DECOMPOSE_CELLS) : "AO221"}]
set templates {}
foreach template $all_templates {
    if {[lindex $template 0] in $families} {
        lappend templates $template
    }
}

# Liberty function of a master's output, as a Tcl expression over its input
# pins, read from the slow-corner Liberty files that the flow loads
proc lib_function {master_name} {
    if {![info exists ::lib_text]} {
        set ::lib_text ""
        foreach file $::env(SLOW_LIB_FILES) {
            if {[regexp {asap7sc7p5t_(AO|OA|SIMPLE)_} $file]} {
                append ::lib_text [exec zcat -f $file]
            }
        }
    }
    set at [string first "cell ($master_name)" $::lib_text]
    if {$at < 0} {
        error "decompose: no Liberty cell $master_name"
    }
    if {![regexp -start $at {function : "([^"]*)"} $::lib_text -> function]} {
        error "decompose: no function for $master_name"
    }
    # Liberty: * and, + or, ! not
    set expression [string map {* && + || ! !} $function]
    regsub -all {([A-Z][A-Z0-9]*)} $expression {$v(\1)} expression
    return $expression
}

proc eval_function {expression values} {
    array set v $values
    return [expr [subst -nocommands $expression] ? 1 : 0]
}

# truth-table check of every template, for each drive and threshold voltage
foreach template $templates {
    lassign $template family drives inputs first second
    foreach drive $drives {
        foreach vt {L R SL} {
            set old_master ${family}${drive}_ASAP7_75t_$vt
            set old_function [lib_function $old_master]
            set drive_name [string range $drive 1 end]
            set first_master [string map [list @ $drive_name] [lindex $first 0]]_ASAP7_75t_$vt
            set second_master [string map [list @ $drive_name] [lindex $second 0]]_ASAP7_75t_$vt
            set first_function [lib_function $first_master]
            set second_function [lib_function $second_master]
            set count [llength $inputs]
            for {set code 0} {$code < (1 << $count)} {incr code} {
                set old_values {}
                for {set i 0} {$i < $count} {incr i} {
                    lappend old_values [lindex $inputs $i] [expr {($code >> $i) & 1}]
                }
                array unset value
                array set value $old_values
                set first_values {}
                foreach {new_pin old_pin} [lindex $first 1] {
                    lappend first_values $new_pin $value($old_pin)
                }
                set value(n) [eval_function $first_function $first_values]
                set second_values {}
                foreach {new_pin old_pin} [lindex $second 1] {
                    lappend second_values $new_pin $value($old_pin)
                }
                if {[eval_function $second_function $second_values] != [eval_function $old_function $old_values]} {
                    error "decompose: $first_master and $second_master differ from $old_master at input code $code"
                }
            }
        }
    }
}
puts "decompose: templates match the Liberty functions"

# slack at the placement estimate; "none" splits every cell without timing
set timed [expr {$keep_slack ne "none"}]
if {$timed} {
    estimate_parasitics -placement
    puts [format "decompose: before, setup WNS %.1f ps, TNS %.0f ps" [worst_slack -max] [total_negative_slack -max]]
}

# the slack of every candidate first, then the edits
set candidates {}
set kept 0
set kept_slack {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    foreach template $templates {
        lassign $template family drives
        if {![regexp "^${family}(x\[0-9\]+)_ASAP7_75t_(\[A-Z\]+)\$" $master_name -> drive vt]} {
            continue
        }
        if {[lsearch -exact $drives $drive] < 0} {
            continue
        }
        if {$timed} {
            set slack [get_property [get_pins [$inst getName]/Y] slack_max]
            if {$slack ne "INF" && $slack < $keep_slack} {
                incr kept
                lappend kept_slack $slack
                continue
            }
        }
        lappend candidates [list $inst $template $drive $vt]
    }
}

set changed 0
set net_index 0
foreach candidate $candidates {
    lassign $candidate inst template drive vt
    lassign $template family drives inputs first second
    set name [$inst getName]
    set drive_name [string range $drive 1 end]
    set nets(Y) [[$inst findITerm Y] getNet]
    foreach pin $inputs {
        set nets($pin) [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    while {[$block findNet "${name}_dn$net_index"] ne "NULL"} {
        incr net_index
    }
    set nets(n) [odb::dbNet_create $block "${name}_dn$net_index"]
    foreach {part suffix} [list $first a $second b] {
        set new_master_name [string map [list @ $drive_name] [lindex $part 0]]_ASAP7_75t_$vt
        set new_master [$db findMaster $new_master_name]
        if {$new_master eq "NULL"} {
            error "decompose: no master $new_master_name"
        }
        set new_inst [odb::dbInst_create $block $new_master "${name}_d$suffix"]
        foreach {new_pin old_pin} [lindex $part 1] {
            if {$nets($old_pin) ne "NULL"} {
                [$new_inst findITerm $new_pin] connect $nets($old_pin)
            }
        }
        set output_net [expr {$suffix eq "a" ? $nets(n) : $nets(Y)}]
        if {$output_net ne "NULL"} {
            [$new_inst findITerm Y] connect $output_net
        }
        $new_inst setOrient $orient
        $new_inst setLocation {*}$location
        if {$status ne "NONE"} {
            $new_inst setPlacementStatus PLACED
        }
    }
    odb::dbInst_destroy $inst
    incr changed
}
if {[llength $kept_slack]} {
    set kept_slack [lsort -real $kept_slack]
    puts [format "decompose: kept cells' slack from %.1f to %.1f ps" [lindex $kept_slack 0] [lindex $kept_slack end]]
}
global_connect
puts "decompose: $changed cells of $families split in two, $kept kept (slack under $keep_slack ps)"
if {$timed} {
    estimate_parasitics -placement
    puts [format "decompose: after, setup WNS %.1f ps, TNS %.0f ps" [worst_slack -max] [total_negative_slack -max]]
}
