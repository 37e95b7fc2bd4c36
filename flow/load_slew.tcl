# Load-pin slew repair on the global routes
#
# repair_design judges a net by the slew at its driver, so a long wire from a
# strong buffer passes it while the wire degrades the slew at its far loads.
# On route-roots' global routes (5_1_grt.odb, SS, with the fitted wire values
# of flow/set_rc.tcl), place22625 (BUFx5) drove 14 loads with 153 ps at its
# output and 408 ps at loads 160 um away; report_check_types counted 2,050
# load pins over the 320 ps limit, and repair_design found one net to repair
# (with -slew_margin 30 too; -max_wire_length stops at the dont_touch port
# buffers, RSZ-3006). Sign-off read 275 pins over the limit on its route.
#
# Each signal net with a load over a threshold gets a buffer that drives its
# far loads (the loads over the threshold and every load at least as far from
# the driver as the nearest of them), placed on the line from the driver to
# their centroid at the fraction `position` of the way. The caller brackets the
# edits with global_route -start_incremental and -end_incremental and
# legalizes in between. Nets on a dont_touch cell (the port buffers), clock
# nets, nets with a port and nets of fewer than two loads are left alone, and
# so is a net whose driver has less setup slack than `setup_guard_ps`.
#
# Probes on route-roots' global routes, three rounds at a threshold of 240 ps
# (setup before: WNS -30.9 ps, TNS -221 ps; 1,033 pins over 240 ps on 161
# nets):
#   buffer at the centroid, no guard:        WNS -58.1, TNS -327, none left
#   buffer at the centroid, 25 ps guard:     WNS -30.9, TNS -221, 104 pins left
#   halfway, no guard:                       WNS -30.9, TNS -356, 18 pins left
#   0.35 of the way, no guard:               WNS -31.9, TNS -260, none left

# nets whose pins span at least min_span_um, with their loads over threshold_ps
# at any corner: a dict from net to a list of {iterm slew_ps}
proc load_slew_nets {threshold_ps min_span_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set min_span [expr {$min_span_um * $dbu}]
    set over {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] < 3 || [llength [$net getBTerms]]} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm $iterms {
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} {
                set box [[$iterm getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            lappend xs $x
            lappend ys $y
        }
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$span < $min_span} {
            continue
        }
        foreach iterm $iterms {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin [get_pins [$iterm getName]]
            set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
            if {$slew > $threshold_ps} {
                dict lappend over $net [list $iterm $slew]
            }
        }
    }
    return $over
}

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# One round: a buffer for each net over the threshold. Returns the count of
# buffers inserted and the count of pins found over the threshold.
proc repair_load_slew {threshold_ps min_span_um buffer_cell round {setup_guard_ps 25} {position 1.0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set nets [load_slew_nets $threshold_ps $min_span_um]
    set pins 0
    set added 0
    set skipped 0
    set critical 0
    dict for {net loads} $nets {
        incr pins [llength $loads]
        set driver NULL
        set touch 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getInst] isDoNotTouch]} {
                set touch 1
            }
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$touch || $driver eq "NULL"} {
            incr skipped
            continue
        }
        # A buffer adds its delay in front of the far loads: a net that
        # carries a path within the guard of failing setup is left alone.
        set slack [get_property [get_pins [$driver getName]] slack_max]
        if {$slack ne "" && $slack < $setup_guard_ps} {
            incr critical
            continue
        }
        lassign [iterm_xy $driver] dx dy
        set nearest Inf
        foreach load $loads {
            lassign [iterm_xy [lindex $load 0]] x y
            set d [expr {abs($x - $dx) + abs($y - $dy)}]
            if {$d < $nearest} {
                set nearest $d
            }
        }
        set far {}
        set sx 0.0
        set sy 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [iterm_xy $iterm] x y
            if {abs($x - $dx) + abs($y - $dy) >= $nearest} {
                lappend far [$iterm getName]
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
            }
        }
        set n [llength $far]
        set name load_slew_${round}_[incr ::load_slew_count]
        # insert_buffer legalizes the new cell at once, which crashed in a
        # session where neither the placer nor repair_timing had run (SIGFPE in
        # dpl::Opendp::pointOffMacro, with and without -location); the caller
        # runs detailed_placement first. The buffer is then moved to its place
        # here and legalized by the caller.
        insert_buffer -buffer_cell $buffer_cell -load_pins $far -buffer_name $name -net_name ${name}_net
        set inst NULL
        foreach iterm [[[$block findITerm [lindex $far 0]] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
            }
        }
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $buffer_cell} {
            error "load_slew: no $buffer_cell drives [lindex $far 0] after insert_buffer"
        }
        set bx [expr {$dx + $position * ($sx / $n - $dx)}]
        set by [expr {$dy + $position * ($sy / $n - $dy)}]
        $inst setLocation [expr {round($bx)}] [expr {round($by)}]
        $inst setPlacementStatus PLACED
        incr added
    }
    puts [format "load_slew: round %d, %d pins over %.0f ps on %d nets, %d buffers inserted, %d nets left on dont_touch cells, %d within %.0f ps of failing setup" \
        $round $pins $threshold_ps [dict size $nets] $added $skipped $critical $setup_guard_ps]
    return [list $added $pins]
}
