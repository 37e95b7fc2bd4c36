# Router markers by the masters of the cells they lie on
#
# MARK_ODB is the routed database and MARK_RPT the router's marker report
# (detailed_route -output_drc). A marker between two cells counts for both.

read_db $::env(MARK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_name {inst} {
    set name [[$inst getMaster] getName]
    regsub {_ASAP7_75t_[LRS]+$} $name "" name
    return $name
}

# cells and their population by master
set cells {}
array set population {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        continue
    }
    lappend cells [list $inst [$inst getBBox]]
    incr population([master_name $inst])
}

# markers
set report [open $::env(MARK_RPT)]
set total 0
set rule ""
array set by_rule {}
array set by_master {}
while {[gets $report line] >= 0} {
    if {[regexp {violation type: (.*)} $line -> rule]} {
        continue
    }
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
        continue
    }
    incr total
    set x [expr {round(($x0 + $x1) / 2 * $dbu)}]
    set y [expr {round(($y0 + $y1) / 2 * $dbu)}]
    set masters {}
    foreach cell $cells {
        set box [lindex $cell 1]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            lappend masters [master_name [lindex $cell 0]]
        }
    }
    if {$masters eq ""} {
        set masters none
    }
    foreach master [lsort -unique $masters] {
        set key "$rule $layer|$master"
        incr by_rule($key)
        incr by_master($master)
    }
}
close $report
if {$total == 0} {
    error "route_marker_cells: no marker read from $::env(MARK_RPT)"
}

set rows {}
foreach key [array names by_rule] {
    lappend rows [list $key $by_rule($key)]
}
puts "markers by rule, layer and master:"
foreach row [lrange [lsort -integer -decreasing -index 1 $rows] 0 29] {
    puts [format "%6d %s" [lindex $row 1] [lindex $row 0]]
}

set rows {}
foreach master [array names by_master] {
    if {$master ne "none" && $population($master) >= 10} {
        lappend rows [list $master $population($master) $by_master($master) \
            [expr {double($by_master($master)) / $population($master)}]]
    }
}
puts "markers per cell, masters with ten cells or more:"
foreach row [lsort -real -decreasing -index 3 $rows] {
    puts [format "%-12s pop %5d markers %5d rate %.2f" {*}$row]
}
puts "route_marker_cells: $total markers"
