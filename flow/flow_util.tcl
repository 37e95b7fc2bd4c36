# Procedures used by several flow hooks

proc dbu_to_um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc um_to_dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc core_box {block} {
    set core [$block getCoreArea]
    return [list [dbu_to_um [$core xMin]] [dbu_to_um [$core yMin]] \
                 [dbu_to_um [$core xMax]] [dbu_to_um [$core yMax]]]
}

# macro instances, keyed by the wrapper instance above them
proc macros_by_wrapper {block} {
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} {
            continue
        }
        if {![regexp {([^./]+)[./]u_macro$} [$inst getName] -> wrapper]} {
            error "macro [$inst getName] ([[$inst getMaster] getName]) is not inside a wrapper"
        }
        dict set macros $wrapper $inst
    }
    return $macros
}

# port names matching a pattern, buses in netlist order and bits ascending
proc ports_matching {block pattern} {
    set groups {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match $pattern $name]} {
            continue
        }
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
            dict lappend groups $base [list $bit $name]
        } else {
            dict lappend groups $name [list 0 $name]
        }
    }
    set names {}
    dict for {base bits} $groups {
        foreach bit [lsort -integer -index 0 $bits] {
            lappend names [lindex $bit 1]
        }
    }
    return $names
}

# track positions in DBU, with their index from the die origin
proc track_positions {block layer_name} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        return [$grid getGridX]
    }
    return [$grid getGridY]
}

proc reserved_tracks {block layer_name} {
    set reserved {}
    set index 0
    foreach position [track_positions $block $layer_name] {
        if {$index % 4 == 0} {
            lappend reserved $position
        }
        incr index
    }
    return $reserved
}

proc free_tracks {block layer_name} {
    set free {}
    set index 0
    foreach position [track_positions $block $layer_name] {
        if {$layer_name ni {M5 M6} || $index % 4 != 0} {
            lappend free $position
        }
        incr index
    }
    return $free
}

# Centers of the M5 straps in um, VDD and VSS in turn. The first lies on the
# first track of index 4n + 2 at least 0.2 um inside the core, midway between
# two reserved tracks, and the next follow every 56 tracks (2.688 um), so every
# strap stays on a free track. The power grid and the macro channels share them.
proc strap_columns {block} {
    set core [$block getCoreArea]
    set step [um_to_dbu 2.688]
    set index 0
    foreach position [track_positions $block M5] {
        if {$index % 4 == 2 && $position >= [$core xMin] + [um_to_dbu 0.2]} {
            break
        }
        incr index
    }
    set columns {}
    for {} {$position < [$core xMax] - [um_to_dbu 0.2]} {incr position $step} {
        lappend columns [dbu_to_um $position]
    }
    return $columns
}

proc count_between {values low high} {
    set count 0
    foreach value $values {
        if {$value >= $low && $value <= $high} {
            incr count
        }
    }
    return $count
}

# Spread pins evenly from one point of an edge to another, each on a free
# track of the edge's layer. North and south pins are on M5, west pins on M4.
proc place_edge_pins {block names side from to} {
    set length 0.2
    set layer_name [expr {$side eq "west" ? "M4" : "M5"}]
    set die [$block getDieArea]
    set low [um_to_dbu [expr {min($from, $to)}]]
    set high [um_to_dbu [expr {max($from, $to)}]]

    set tracks {}
    foreach position [free_tracks $block $layer_name] {
        if {$position >= $low && $position <= $high} {
            lappend tracks $position
        }
    }
    if {$from > $to} {
        set tracks [lreverse $tracks]
    }
    set count [llength $names]
    if {$count > [llength $tracks]} {
        error "$count pins do not fit on the $side edge between $from and $to um"
    }

    set width [dbu_to_um [[[[ord::get_db] getTech] findLayer $layer_name] getWidth]]
    set index 0
    foreach name $names {
        set track [dbu_to_um [lindex $tracks [expr {int(($index + 0.5) * [llength $tracks] / $count)}]]]
        switch $side {
            north {
                set location [list $track [expr {[dbu_to_um [$die yMax]] - $length / 2}]]
                set size [list $width $length]
            }
            south {
                set location [list $track [expr {[dbu_to_um [$die yMin]] + $length / 2}]]
                set size [list $width $length]
            }
            west {
                set location [list [expr {[dbu_to_um [$die xMin]] + $length / 2}] $track]
                set size [list $length $width]
            }
        }
        place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
        incr index
    }
}

# Cells, taps and macros over the core, in percent
proc utilization {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    return [expr {100.0 * $area / ((double([$core xMax]) - [$core xMin]) * ([$core yMax] - [$core yMin]))}]
}

# Macros must be fixed, inside the core, on the manufacturing grid and apart.
proc check_macros {block} {
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set core [$block getCoreArea]
    set boxes {}
    set faults {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $box
    }
    if {[llength $boxes] == 0} {
        lappend faults "no macro found"
    }
    if {[llength $faults]} {
        error "illegal macros: [join $faults {; }]"
    }
    puts "macro check: [expr {[llength $boxes] / 2}] macros legal"
}

# Every supply pin of every instance must be on a supply net of its kind.
proc check_supplies {block} {
    set faults {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "[llength $faults] supply pins unconnected, for example [lrange $faults 0 9]"
    }
    puts "supply check: every supply pin connected"
}

# check_setup must find nothing: no unclocked register, unconstrained endpoint,
# combinational loop or clock fault.
proc check_constraints {} {
    utl::teeStringBegin
    check_setup -verbose
    set report [string trim [utl::teeStringEnd]]
    if {$report ne ""} {
        error "check_setup found constraint faults"
    }
    puts "constraint check: check_setup clean"
}

# One site of padding on each side of every core master that has five or more
# signal pins. Every loaded master is counted, not only those in use, so that
# cells that repair brings in later are padded too. Padding is not kept in the
# database, so every legalizing step sets it again.
proc pad_wide_cells {} {
    set masters {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {![$master isCore]} {
                continue
            }
            set signal_pins 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    incr signal_pins
                }
            }
            dict set masters [$master getName] $signal_pins
        }
    }
    set padded {}
    dict for {name signal_pins} $masters {
        if {$signal_pins >= 5} {
            lappend padded $name
        }
    }
    if {[llength $padded]} {
        set_placement_padding -masters $padded -left 1 -right 1
    }
    puts "padding: [llength $padded] of [dict size $masters] core masters have five or more signal pins"
    return $padded
}

# densest window of the standard-cell area
# Cell area (macros and fillers left out) is binned on a grid of STEP um and
# summed over windows of W by H um, and the densest window is returned as
# {x y density}, its lower left corner in um. route-ao221's router stalled
# for six passes in one 16 x 9 um window at 80%, against 55.6% over the core.
proc density_peak {block {width 16.0} {height 9.0} {step 1.0}} {
    lassign [core_box $block] x0 y0 x1 y1
    set nx [expr {int(ceil(($x1 - $x0) / $step))}]
    set ny [expr {int(ceil(($y1 - $y0) / $step))}]
    array set bins {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || [$master isFiller]} {
            continue
        }
        set box [$inst getBBox]
        set bx0 [dbu_to_um [$box xMin]]
        set by0 [dbu_to_um [$box yMin]]
        set bx1 [dbu_to_um [$box xMax]]
        set by1 [dbu_to_um [$box yMax]]
        for {set i [expr {int(($bx0 - $x0) / $step)}]} {$i * $step + $x0 < $bx1 && $i < $nx} {incr i} {
            set lo [expr {max($bx0, $x0 + $i * $step)}]
            set hi [expr {min($bx1, $x0 + ($i + 1) * $step)}]
            for {set j [expr {int(($by0 - $y0) / $step)}]} {$j * $step + $y0 < $by1 && $j < $ny} {incr j} {
                set blo [expr {max($by0, $y0 + $j * $step)}]
                set bhi [expr {min($by1, $y0 + ($j + 1) * $step)}]
                set area [expr {($hi - $lo) * ($bhi - $blo)}]
                if {$area > 0} {
                    if {[info exists bins($i,$j)]} {
                        set bins($i,$j) [expr {$bins($i,$j) + $area}]
                    } else {
                        set bins($i,$j) $area
                    }
                }
            }
        }
    }
    set wx [expr {int(round($width / $step))}]
    set wy [expr {int(round($height / $step))}]
    set best [list 0 0 0.0]
    for {set i 0} {$i + $wx <= $nx} {incr i} {
        for {set j 0} {$j + $wy <= $ny} {incr j} {
            set sum 0.0
            for {set a $i} {$a < $i + $wx} {incr a} {
                for {set b $j} {$b < $j + $wy} {incr b} {
                    if {[info exists bins($a,$b)]} {
                        set sum [expr {$sum + $bins($a,$b)}]
                    }
                }
            }
            set density [expr {$sum / ($width * $height)}]
            if {$density > [lindex $best 2]} {
                set best [list [expr {$x0 + $i * $step}] [expr {$y0 + $j * $step}] $density]
            }
        }
    }
    return $best
}
