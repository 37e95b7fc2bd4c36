# Clock insertion delay and skew at the registers, and the SLVT share, at the slow corner
# usage: CHECK_ODB=<database after clock tree synthesis> [CHECK_CASE=<tests/cases/*.tcl>] \
#            [CHECK_CORNER=SS|FF] openroad -no_init -exit scripts/clock_report.tcl
# The limits (350 ps of insertion and 80 ps of skew for ctrl_clk) are the
# specification's at SS. With CHECK_CORNER=FF the script reads the fast
# libraries and prints the clock figures for the chip's clock balance without
# judging them; the SLVT share is judged at either corner.

set root [file dirname [file dirname [file normalize [info script]]]]
set results {}

proc record {name ok message} {
    global results
    lappend results [list $name $ok]
    puts [format "%s %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $message]
}

proc stop {message} {
    puts "FAIL clock_report               $message"
    exit 1
}

proc is_buffer {inst} {
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
            incr outputs
        } elseif {[$mterm getIoType] eq "INPUT"} {
            incr inputs
        }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

# Clock port of a net and the buffers and inverters between them, through clock gates
proc clock_source {net} {
    upvar #0 clock_source_cache cache
    set key [$net getName]
    if {[info exists cache($key)]} {
        return $cache($key)
    }
    set result [list "" 0]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set result [list [$bterm getName] 0]
        }
    }
    if {[lindex $result 0] eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^ICG} $master]} {
                set input [[$inst findITerm CLK] getNet]
                set step 0
            } elseif {[is_buffer $inst]} {
                set step 1
                foreach input_term [$inst getITerms] {
                    if {[[$input_term getMTerm] getIoType] eq "INPUT" && [[$input_term getMTerm] getSigType] ni {POWER GROUND}} {
                        set input [$input_term getNet]
                    }
                }
            } else {
                break
            }
            if {$input ne "NULL"} {
                lassign [clock_source $input] port levels
                set result [list $port [expr {$levels + $step}]]
            }
        }
    }
    set cache($key) $result
    return $result
}

# inputs
if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
    stop "CHECK_ODB must name a database after clock tree synthesis"
}
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform [file join $flow_home platforms asap7]

# slow-corner libraries, as the flow reads them with CORNER = WC, or the
# fast ones
set corner [expr {[info exists ::env(CHECK_CORNER)] && $::env(CHECK_CORNER) ne "" ? $::env(CHECK_CORNER) : "SS"}]
if {$corner ni {SS FF}} {
    stop "CHECK_CORNER must be SS or FF, not $corner"
}
set corner_label [dict get {SS "SS 0.63 V 100 C" FF "FF 0.77 V 0 C"} $corner]
set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach name [list \
        asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
        asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
        lappend libraries [file join $platform lib NLDM $name]
    }
}
foreach macro {fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64} {
    lappend libraries [file join $platform lib NLDM $macro.lib]
}
foreach library $libraries {
    if {![file exists $library]} {
        stop "$library not found"
    }
    if {[catch {read_liberty $library} message]} {
        stop "cannot read $library: $message"
    }
}
if {[catch {read_db $::env(CHECK_ODB)} message]} {
    stop "cannot read $::env(CHECK_ODB): $message"
}
set block [ord::get_db_block]

# constraints
set ::clock_tree_built 1
if {[catch {source [file join $root constraints papayo_bwr.func.sdc]} message]} {
    stop "cannot read the functional constraints: $message"
}

# parasitics
# A routed database is extracted. Before routing the wires are estimated from
# the placement with the kit's layer resistance and capacitance.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed} {
    # The parasitics go through a SPEF file, as in the flow's final report.
    set spef [file join $root build owncheck clock_report [file rootname [file tail $::env(CHECK_ODB)]].spef]
    file mkdir [file dirname $spef]
    define_process_corner -ext_model_index 0 X
    if {[catch {
        extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
        write_spef $spef
        read_spef $spef
    } message]} {
        stop "extraction failed: $message"
    }
    set parasitics "extracted from $routed routed nets"
} else {
    source [file join $platform setRC.tcl]
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}
if {[info exists ::env(CHECK_CASE)] && [catch {source $::env(CHECK_CASE)} message]} {
    stop "$::env(CHECK_CASE) did not run: $message"
}
puts "clock_report on [file tail $::env(CHECK_ODB)], $corner_label, propagated clocks, parasitics $parasitics"

# Timing is brought up to date before any pin is queried. With parasitics read
# from a SPEF file, asking for a pin's arrival first crashes this OpenSTA.
utl::redirectStringBegin
report_worst_slack -max
utl::redirectStringEnd

# register clock pins by clock and kind
foreach {kind pattern pin_names} {
    flop  SDF*         CLK
    flop  DFF*         CLK
    flop  DHL*         CLK
    flop  DLL*         CLK
    macro fakeregfile* {rclk wclk}
} {
    set cells [get_cells -quiet -filter "ref_name =~ $pattern" *]
    if {![llength $cells]} {
        continue
    }
    foreach pin [get_pins -of_objects $cells] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[$iterm getMTerm] getName] ni $pin_names} {
            continue
        }
        if {[$iterm getNet] eq "NULL"} {
            lappend sinks(unclocked) [get_full_name $pin]
            continue
        }
        lassign [clock_source [$iterm getNet]] port levels
        lappend sinks($port,$kind) [list $pin $levels]
    }
}
if {[info exists sinks(unclocked)]} {
    record clock_pins 0 "[llength $sinks(unclocked)] register clock pins on no net, for example [lrange $sinks(unclocked) 0 3]"
}

# Latency is the rising clock's late arrival at each pin, with the 5% late
# derate of the constraints, and skew is the spread of those arrivals. The
# wider spread from an early to a late arrival is printed beside it but not
# judged, because the timing sign-off already charges it on every real path.
proc latencies {entries} {
    set values {}
    set direct 0
    foreach entry $entries {
        lassign $entry pin levels
        if {$levels == 0} {
            incr direct
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            error "no clock arrival at [get_full_name $pin]"
        }
        lappend values [list $arrival [get_full_name $pin]]
        set early [get_property $pin arrival_min_rise]
        if {![info exists earliest_early] || $early < $earliest_early} {
            set earliest_early $early
        }
    }
    set values [lsort -real -index 0 $values]
    return [list [lindex $values 0] [lindex $values end] [llength $values] $direct $earliest_early]
}

foreach {clock judged} [list ctrl_clk [expr {$corner eq "SS"}] fab_clk 0] {
    set all {}
    set built 1
    foreach kind {flop macro} {
        set label "$clock ${kind}s"
        if {![info exists sinks($clock,$kind)]} {
            if {$clock eq "ctrl_clk"} {
                record "$label" 0 "no $kind clock pin traced to $clock"
            }
            continue
        }
        set entries $sinks($clock,$kind)
        lappend all {*}$entries
        if {[catch {latencies $entries} summary]} {
            record "$label" 0 "could not run: $summary"
            continue
        }
        lassign $summary earliest latest count direct
        set insertion [lindex $latest 0]
        set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
        if {$direct} {
            set message "$direct of $count clock pins have no clock buffer above them, so no tree is built"
            if {$judged} {
                record "$label tree" 0 $message
                set built 0
            } else {
                puts [format "INFO %-26s %s (not judged)" $label $message]
            }
            continue
        }
        set detail [format "%d pins, latest %s, earliest %s" $count [lindex $latest 1] [lindex $earliest 1]]
        if {$judged} {
            record "$label insertion" [expr {$insertion <= 350.0}] [format "%.1f ps (limit 350), %s" $insertion $detail]
            record "$label skew" [expr {$skew <= 80.0}] [format "%.1f ps (limit 80), from %.1f to %.1f ps" $skew [lindex $earliest 0] $insertion]
        } else {
            puts [format "INFO %-26s insertion %.1f ps, skew %.1f ps, %s (not judged)" $label $insertion $skew $detail]
        }
    }
    if {$judged && $built && [llength $all]} {
        if {![catch {latencies $all} summary]} {
            lassign $summary earliest latest count direct earliest_early
            set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
            set spread [expr {[lindex $latest 0] - $earliest_early}]
            record "$clock register skew" [expr {$skew <= 80.0}] \
                [format "%.1f ps (limit 80) over %d flop and macro clock pins, %.1f ps from the earliest early to the latest late arrival" $skew $count $spread]
        } else {
            record "$clock register skew" 0 "could not run: $summary"
        }
    }
}
foreach key [array names sinks] {
    if {$key ne "unclocked" && ![regexp {^(ctrl_clk|fab_clk),} $key]} {
        record clock_pins 0 "[llength $sinks($key)] register clock pins traced to no clock port, for example [get_full_name [lindex $sinks($key) 0 0]]"
    }
}

# SLVT share
# Every placed standard cell counts: logic, flops, clock buffers, clock gates,
# tie cells and the flow's buffers. Macros, taps, fill and decap cells do not.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
        || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    incr cells
    if {[string match *_SL $name]} {
        incr slvt
    }
}
if {$cells == 0} {
    record slvt_share 0 "no standard cells in the database"
} else {
    set share [expr {100.0 * $slvt / $cells}]
    record slvt_share [expr {$share <= 35.0}] [format "%.1f%% (limit 35), %d SLVT of %d standard cells without taps, fill and decap" $share $slvt $cells]
}

# verdict
set failed 0
foreach result $results {
    if {![lindex $result 1]} {
        incr failed
    }
}
if {$failed || [llength $results] < ($corner eq "SS" ? 6 : 1)} {
    puts "clock_report: $failed of [llength $results] items failed"
    exit 1
}
puts "clock_report: all [llength $results] items passed"
exit 0
