# Worst setup paths at SS, stage by stage, on the global routes against the detailed route
# usage: GRT_ODB=<5_1_grt.odb> ROUTE_ODB=<routed database> [PATHS=20] [COMPARE_OUT=<tsv>] [COMPARE_WORK=<folder>] \
#            openroad -no_init -no_splash -exit -threads 3 scripts/path_compare.tcl

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform [file join $flow_home platforms asap7]
set step [expr {[info exists ::env(PATH_COMPARE_STEP)] ? $::env(PATH_COMPARE_STEP) : "compare"}]

proc fail {message} {
    puts "path_compare: FAIL $message"
    exit 1
}

proc dbu_to_um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# slow-corner libraries, as the flow reads them with CORNER = WC
proc read_slow_libraries {platform} {
    source [file join $platform liberty_suppressions.tcl]
    foreach vt {LVT RVT SLVT} {
        foreach name [list \
            asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
            asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
            asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
            asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
            asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
            read_liberty [file join $platform lib NLDM $name]
        }
    }
    foreach macro {fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64} {
        read_liberty [file join $platform lib NLDM $macro.lib]
    }
}

proc read_constraints {root} {
    set ::clock_tree_built 1
    source [file join $root constraints papayo_bwr.func.sdc]
}

proc report_text {args} {
    sta::redirect_string_begin
    set failed [catch {report_checks -path_delay max -format full -fields {slew cap input_pins fanout} -digits 3 {*}$args} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        fail "report_checks $args: $message"
    }
    return $text
}

# Paths of a full report_checks listing. Every line must be understood, so
# that a change of the report format stops the probe rather than dropping
# figures.
proc parse_paths {text} {
    set paths {}
    set path {}
    set section none
    set number {-?[0-9]+(?:\.[0-9]+)?}
    foreach line [split $text "\n"] {
        if {[regexp {^Startpoint: (\S+)} $line -> name]} {
            if {[dict size $path]} {
                lappend paths $path
            }
            set path [dict create start $name points {} launch_clock 0.0 capture_clock 0.0]
            set section header
            continue
        }
        if {$section eq "none"} {
            if {[string trim $line] ne "" && ![string match "max_delay/setup group*" $line]} {
                fail "report line before any path: $line"
            }
            continue
        }
        if {[regexp {^Endpoint: (\S+)} $line -> name]} {
            dict set path end $name
            continue
        }
        if {[string trim $line] eq "" || [regexp {^-+$} $line] || [regexp {^\s+\(.*\)$} $line]
            || [regexp {^(Path Group|Path Type|Corner|Scene):} $line] || [regexp {^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description} $line]} {
            if {[regexp {^Fanout} $line]} {
                set section arrival
            }
            continue
        }
        if {[regexp "^((?:\\s*$number)+)\\s+(\[\\^v\])\\s+(\\S+)\\s+\\((\[^)\]*)\\)\\s*\$" $line -> values edge pin master]} {
            if {$section ne "arrival"} {
                continue
            }
            set values [regexp -all -inline {\S+} $values]
            if {[llength $values] == 5} {
                lassign $values fanout cap slew delay time
                dict lappend path points [dict create kind driver pin $pin edge $edge master $master \
                    fanout $fanout cap $cap slew $slew delay $delay time $time]
            } elseif {[llength $values] == 3} {
                lassign $values slew delay time
                dict lappend path points [dict create kind load pin $pin edge $edge master $master \
                    slew $slew delay $delay time $time]
            } else {
                fail "pin line with [llength $values] figures: $line"
            }
            continue
        }
        if {![regexp "^((?:\\s*$number)+)\\s+(?:\[\\^v\]\\s+)?(\\S.*)\$" $line -> values description]} {
            fail "report line not understood: $line"
        }
        set values [regexp -all -inline {\S+} $values]
        set description [string trim $description]
        switch -regexp -- $description {
            {^data arrival time$} {
                if {$section eq "arrival"} {
                    dict set path arrival [lindex $values end]
                    set section required
                }
            }
            {^data required time$} {
                if {$section eq "required"} {
                    dict set path required [lindex $values end]
                    set section slack
                }
            }
            {^slack } {
                dict set path slack [lindex $values 0]
            }
            {^clock network delay } {
                dict set path [expr {$section eq "arrival" ? "launch_clock" : "capture_clock"}] [lindex $values 0]
            }
            {^clock \S+ \((rise|fall) edge\)$} -
            {^clock reconvergence pessimism$} -
            {^clock uncertainty$} -
            {^library setup time$} -
            {^(input|output) external delay$} -
            {^max_delay$} -
            {^time borrowed } {
            }
            default {
                fail "report line not understood: $line"
            }
        }
    }
    if {[dict size $path]} {
        lappend paths $path
    }
    foreach path $paths {
        foreach key {end arrival required slack} {
            if {![dict exists $path $key]} {
                fail "path from [dict get $path start] has no $key in the report"
            }
        }
        if {![llength [dict get $path points]]} {
            fail "path from [dict get $path start] has no pins in the report"
        }
    }
    return $paths
}

# Stages of a path: a driver pin, its net, and the next pin on the path.
# Whatever comes before the first driver (clock latency, the register's
# clock pin, an input delay) is left in the launch figure. A half or full
# adder can pass from one output to the other inside the cell, and both
# delays go to the stage of the second output.
proc path_stages {path} {
    set stages {}
    set stage {}
    foreach point [dict get $path points] {
        if {[dict get $point kind] eq "driver"} {
            set cell [dict get $point delay]
            if {[dict size $stage]} {
                set instance [string range [dict get $stage pin] 0 [string last / [dict get $stage pin]]]
                if {$instance eq "" || [string first $instance [dict get $point pin]] != 0} {
                    fail "driver [dict get $point pin] follows driver [dict get $stage pin] with no load between them"
                }
                set cell [expr {[dict get $stage cell] + $cell}]
            }
            set stage $point
            dict set stage cell $cell
        } elseif {[dict size $stage]} {
            dict set stage load [dict get $point pin]
            dict set stage wire [dict get $point delay]
            dict set stage load_slew [dict get $point slew]
            lappend stages $stage
            set stage {}
        }
    }
    if {[dict size $stage]} {
        fail "path to [dict get $path end] ends on a driver"
    }
    return $stages
}

# Report names are unescaped and database names escaped, so instance pins are
# looked up through the timer.
proc pin_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
        return [$bterm getNet]
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        return NULL
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        return NULL
    }
    return [$iterm getNet]
}

proc stage_net {block stage} {
    set net [pin_net $block [dict get $stage pin]]
    if {$net eq "NULL"} {
        fail "no net found on pin [dict get $stage pin]"
    }
    return $net
}

# length per routing layer (um) and via count of a detailed wire
proc wire_lengths {wire} {
    set lengths {}
    set vias 0
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set previous {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
            set layer [[$decoder getLayer] getName]
            set previous {}
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $previous] == 2} {
                set length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
                dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0) + [dbu_to_um $length]}]
            }
            set previous $point
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
            set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            incr vias
            set bottom [[$via getBottomLayer] getName]
            set top [[$via getTopLayer] getName]
            set layer [expr {$layer eq $bottom ? $top : $bottom}]
        }
    }
    return [list $lengths $vias]
}

# the platform's estimate values (kOhm and fF per um, kOhm per via)
proc read_layer_values {platform} {
    set values {}
    set file [open [file join $platform setRC.tcl]]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer r c]} {
            dict set values $layer [list $r $c]
        } elseif {[regexp {^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via r]} {
            dict set values $via [list $r 0.0]
        }
    }
    close $file
    if {![dict size $values]} {
        fail "no set_layer_rc line read from [file join $platform setRC.tcl]"
    }
    return $values
}

# The global router's own account of a net's route, as the estimate charges
# it: length per routing layer, including the stubs from the gcell centres to
# the pins, and the vias per cut layer. Resistance (ohm) and wire capacitance
# (fF) follow from the platform's values.
proc route_lengths {net layer_values} {
    set tech_layers {}
    foreach layer [[[ord::get_db] getTech] getLayers] {
        dict set tech_layers [$layer getNumber] $layer
    }
    set lengths {}
    set vias 0
    set resistance 0.0
    set capacitance 0.0
    set layer_index 0
    foreach value [grt::route_layer_lengths $net] {
        if {$value > 0} {
            set layer [dict get $tech_layers $layer_index]
            set name [$layer getName]
            if {![dict exists $layer_values $name]} {
                fail "net [$net getName] is routed on $name, which has no estimate value"
            }
            lassign [dict get $layer_values $name] r c
            if {[$layer getType] eq "CUT"} {
                incr vias $value
                set resistance [expr {$resistance + 1000.0 * $r * $value}]
            } else {
                set length [dbu_to_um $value]
                dict set lengths $name $length
                set resistance [expr {$resistance + 1000.0 * $r * $length}]
                set capacitance [expr {$capacitance + $c * $length}]
            }
        }
        incr layer_index
    }
    return [list $lengths $vias $resistance $capacitance]
}

proc total_length {lengths} {
    set total 0.0
    dict for {layer length} $lengths {
        set total [expr {$total + $length}]
    }
    return $total
}

proc layer_text {lengths} {
    set words {}
    foreach layer [lsort -dictionary [dict keys $lengths]] {
        set length [dict get $lengths $layer]
        if {$length >= 0.05} {
            lappend words [format "%s:%.1f" $layer $length]
        }
    }
    return [expr {[llength $words] ? [join $words " "] : "-"}]
}

# extraction
# Extraction rewrites the wires that it reads, so it runs in a session of its
# own and the routed side reads its SPEF into a fresh copy of the database.
if {$step eq "extract"} {
    read_db $::env(ROUTE_ODB)
    set block [ord::get_db_block]
    set wired 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            incr wired
        }
    }
    if {$wired == 0} {
        fail "$::env(ROUTE_ODB) has no detailed wires on its signal nets"
    }
    cd $::env(COMPARE_WORK)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
    write_spef $::env(COMPARE_SPEF)
    file delete [$block getName].totCap

    # resistance (ohm) and capacitance with coupling (fF) of every wire
    set file [open $::env(COMPARE_RC) w]
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            puts $file [list [$net getName] [$net getTotalResistance] [expr {[$net getTotalCapacitance] + [$net getTotalCouplingCap]}]]
        }
    }
    close $file
    puts "path_compare: $wired signal nets with wires extracted"
    exit
}

# routed side
if {$step eq "route"} {
    read_slow_libraries $platform
    read_db $::env(ROUTE_ODB)
    set block [ord::get_db_block]
    read_constraints $root
    read_spef $::env(COMPARE_SPEF)

    # Timing is brought up to date before anything else is asked; with a SPEF
    # read, a first query of a pin's arrival crashes this OpenSTA.
    sta::redirect_string_begin
    report_worst_slack -max
    sta::redirect_string_end

    set count $::env(PATHS)
    set text [report_text -group_path_count $count -sort_by_slack]
    set file [open [file join $::env(COMPARE_WORK) route_paths.rpt] w]
    puts $file $text
    close $file
    set paths [parse_paths $text]
    if {![llength $paths]} {
        fail "the setup report of $::env(ROUTE_ODB) lists no path"
    }
    set paths [lrange $paths 0 [expr {$count - 1}]]

    set extracted {}
    set file [open $::env(COMPARE_RC)]
    while {[gets $file line] >= 0} {
        dict set extracted [lindex $line 0] [lrange $line 1 2]
    }
    close $file

    set records {}
    foreach path $paths {
        set nets {}
        foreach stage [path_stages $path] {
            set net [stage_net $block $stage]
            set wire [$net getWire]
            if {$wire eq "NULL"} {
                fail "net [$net getName] on the path to [dict get $path end] has no detailed wire in $::env(ROUTE_ODB)"
            }
            if {![dict exists $extracted [$net getName]]} {
                fail "net [$net getName] has no extracted resistance and capacitance"
            }
            dict set nets [dict get $stage pin] [list [$net getName] {*}[wire_lengths $wire] {*}[dict get $extracted [$net getName]]]
        }
        lappend records [list $path $nets]
    }
    set file [open $::env(COMPARE_DATA) w]
    puts $file $records
    close $file
    puts "path_compare: [llength $records] paths written"
    exit
}

# inputs
foreach name {GRT_ODB ROUTE_ODB} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        fail "$name must name a database"
    }
}
set ::env(PATHS) [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 20}]
if {![string is integer -strict $::env(PATHS)] || $::env(PATHS) < 1} {
    fail "PATHS must be a positive count, not $::env(PATHS)"
}
set work [file normalize [expr {[info exists ::env(COMPARE_WORK)] ? $::env(COMPARE_WORK) : [file join $root build owncheck path_compare]}]]
file mkdir $work
set ::env(COMPARE_WORK) $work
set ::env(COMPARE_SPEF) [file join $work route.spef]
set ::env(COMPARE_DATA) [file join $work route_paths.tcl]
set ::env(COMPARE_RC) [file join $work route_rc.txt]
file delete $::env(COMPARE_SPEF) $::env(COMPARE_DATA) $::env(COMPARE_RC)

# Each side is a whole-block session of its own, one after the other, so
# that only one copy of the block is in memory at a time. This session loads
# the global routes only when the others have ended.
foreach child_step {extract route} {
    set log [file join $work $child_step.log]
    set ::env(PATH_COMPARE_STEP) $child_step
    set start [clock seconds]
    set failed [catch {exec openroad -no_init -no_splash -exit -threads [ord::thread_count] $script >& $log} message]
    unset ::env(PATH_COMPARE_STEP)
    set file [open $log]
    set lines [split [string trimright [read $file]] "\n"]
    close $file
    if {$failed} {
        puts [join [lrange $lines end-15 end] "\n"]
        fail "the $child_step session failed, log in $log"
    }
    puts "path_compare: $child_step session done in [expr {[clock seconds] - $start}] s, [regsub {^path_compare: } [lindex $lines end] {}]"
}
set file [open $::env(COMPARE_DATA)]
set records [read $file]
close $file

# global side
# grt::have_routes rebuilds the global routes from the guides that read_db
# brings in, so the estimate below is the flow's own after its global route,
# without routing again.
read_slow_libraries $platform
read_db $::env(GRT_ODB)
set block [ord::get_db_block]
read_constraints $root
source [file join $platform setRC.tcl]
set layer_values [read_layer_values $platform]
if {![grt::have_routes]} {
    fail "$::env(GRT_ODB) holds no global route guides for every net"
}
estimate_parasitics -global_routing
sta::redirect_string_begin
report_worst_slack -max
sta::redirect_string_end

proc timing_pin {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        fail "pin $name of the routed path is not in $::env(GRT_ODB)"
    }
    return $pin
}

proc edge_key {option edge} {
    return [expr {$edge eq "^" ? "-rise_$option" : "-fall_$option"}]
}

# the same paths, pin for pin and edge for edge
set rows {}
set path_index 0
foreach record $records {
    lassign $record route_path route_nets
    incr path_index
    set points [dict get $route_path points]
    set first [lindex $points 0]
    set last [lindex $points end]
    set through {}
    foreach point [lrange $points 1 end-1] {
        lappend through [edge_key through [dict get $point edge]] [timing_pin [dict get $point pin]]
    }
    set paths [parse_paths [report_text \
        [edge_key from [dict get $first edge]] [timing_pin [dict get $first pin]] {*}$through \
        [edge_key to [dict get $last edge]] [timing_pin [dict get $last pin]]]]
    if {[llength $paths] != 1} {
        fail "[llength $paths] paths found on the global routes for the path to [dict get $route_path end]"
    }
    set global_path [lindex $paths 0]
    set route_pins [lmap point $points {dict get $point pin}]
    set global_pins [lmap point [dict get $global_path points] {dict get $point pin}]
    if {$route_pins ne $global_pins} {
        fail "the path to [dict get $route_path end] runs through other pins on the global routes"
    }

    set route_stages [path_stages $route_path]
    set global_stages [path_stages $global_path]
    set stage_rows {}
    foreach route_stage $route_stages global_stage $global_stages {
        set pin [dict get $route_stage pin]
        lassign [dict get $route_nets $pin] net_name route_layers route_vias res_route wire_cap_route
        set net [stage_net $block $global_stage]
        if {[$net getName] ne $net_name} {
            fail "pin $pin drives [$net getName] on the global routes and $net_name on the detailed route"
        }
        if {![llength [$net getGuides]]} {
            fail "net $net_name has no global route guides in $::env(GRT_ODB)"
        }
        lassign [route_lengths $net $layer_values] global_layers global_vias res_global wire_cap_global
        lappend stage_rows [dict create path $path_index pin $pin master [dict get $route_stage master] net $net_name \
            fanout [dict get $route_stage fanout] \
            cell_global [dict get $global_stage cell] cell_route [dict get $route_stage cell] \
            wire_global [dict get $global_stage wire] wire_route [dict get $route_stage wire] \
            slew_global [dict get $global_stage slew] slew_route [dict get $route_stage slew] \
            load_slew_global [dict get $global_stage load_slew] load_slew_route [dict get $route_stage load_slew] \
            cap_global [dict get $global_stage cap] cap_route [dict get $route_stage cap] \
            res_global $res_global res_route $res_route wire_cap_global $wire_cap_global wire_cap_route $wire_cap_route \
            layers_global $global_layers layers_route $route_layers vias_global $global_vias vias_route $route_vias]
    }
    lappend rows [list $global_path $route_path $stage_rows]
}
if {![llength $rows]} {
    fail "no path compared"
}

# tables
# Differences are the detailed route's figure less the global route's, in ps,
# fF and um.
puts ""
puts "path_compare: SS corner, global routes of [file tail $::env(GRT_ODB)] (estimate_parasitics -global_routing)"
puts "path_compare: against [file tail $::env(ROUTE_ODB)] (extracted with rcx_patterns.rules)"
set sums [dict create cell 0.0 wire 0.0 launch 0.0 launch_clock 0.0 required 0.0 capture_clock 0.0 slack 0.0]
set net_seen {}
set layer_sums [dict create global {} route {}]
set via_sums [dict create global 0 route 0]
set rc_sums [dict create global {res 0.0 cap 0.0} route {res 0.0 cap 0.0}]
set stage_changes {}
set path_index 0
foreach row $rows {
    lassign $row global_path route_path stage_rows
    incr path_index
    puts ""
    puts [format "path %d: %s -> %s, slack %.1f on global routes, %.1f extracted" $path_index \
        [dict get $route_path start] [dict get $route_path end] [dict get $global_path slack] [dict get $route_path slack]]
    puts [format "%3s %-24s %15s %15s %15s %15s %15s %3s  %-40s %-40s %7s  %s" \
        "" master "cell delay" "wire delay" "slew at load" "load (fF)" "wire R (ohm)" fo "global route (um)" "detailed route (um)" vias net]
    set path_cell 0.0
    set path_wire 0.0
    set stage_index 0
    foreach stage $stage_rows {
        incr stage_index
        dict with stage {
            puts [format "%3d %-24s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.2f %7.2f %7.0f %7.0f %3d  %-40s %-40s %3d/%-3d  %s" \
                $stage_index $master $cell_global $cell_route $wire_global $wire_route $load_slew_global $load_slew_route \
                $cap_global $cap_route $res_global $res_route $fanout [layer_text $layers_global] [layer_text $layers_route] \
                $vias_global $vias_route $net]
            set path_cell [expr {$path_cell + $cell_route - $cell_global}]
            set path_wire [expr {$path_wire + $wire_route - $wire_global}]
            lappend stage_changes [list [expr {$cell_route - $cell_global + $wire_route - $wire_global}] $path_index $stage_index $net \
                [expr {$cell_route - $cell_global}] [expr {$wire_route - $wire_global}] \
                [total_length $layers_global] [total_length $layers_route] $res_global $res_route $wire_cap_global $wire_cap_route]
            if {![dict exists $net_seen $net]} {
                dict set net_seen $net 1
                foreach side {global route} {
                    dict for {layer length} [set layers_$side] {
                        dict set layer_sums $side $layer [expr {([dict exists $layer_sums $side $layer] ? [dict get $layer_sums $side $layer] : 0.0) + $length}]
                    }
                    dict incr via_sums $side [set vias_$side]
                    dict set rc_sums $side res [expr {[dict get $rc_sums $side res] + [set res_$side]}]
                    dict set rc_sums $side cap [expr {[dict get $rc_sums $side cap] + [set wire_cap_$side]}]
                }
            }
        }
    }
    set launch [expr {([dict get $route_path arrival] - [dict get $global_path arrival]) - $path_cell - $path_wire}]
    set launch_clock [expr {[dict get $route_path launch_clock] - [dict get $global_path launch_clock]}]
    set required [expr {[dict get $route_path required] - [dict get $global_path required]}]
    set capture_clock [expr {[dict get $route_path capture_clock] - [dict get $global_path capture_clock]}]
    set slack [expr {[dict get $route_path slack] - [dict get $global_path slack]}]
    puts [format "path %d: slack %+.1f ps, delay of cells %+.1f, wires %+.1f, launch %+.1f (clock %+.1f), required time %+.1f (clock %+.1f)" \
        $path_index $slack $path_cell $path_wire $launch $launch_clock $required $capture_clock]
    dict set sums cell [expr {[dict get $sums cell] + $path_cell}]
    dict set sums wire [expr {[dict get $sums wire] + $path_wire}]
    foreach key {launch launch_clock required capture_clock} {
        dict set sums $key [expr {[dict get $sums $key] + [set $key]}]
    }
    dict set sums slack [expr {[dict get $sums slack] + $slack}]
}

# summary
set count [llength $rows]
puts ""
puts "path_compare: summary over $count paths, [dict size $net_seen] nets (detailed route less global routes)"
puts [format "path_compare: mean path delay %+.1f ps: cells %+.1f, wires %+.1f" \
    [expr {([dict get $sums cell] + [dict get $sums wire]) / $count}] [expr {[dict get $sums cell] / $count}] [expr {[dict get $sums wire] / $count}]]
puts [format "path_compare: mean launch %+.1f ps (clock %+.1f), required time %+.1f ps (clock %+.1f), slack %+.1f ps" \
    {*}[lmap key {launch launch_clock required capture_clock slack} {expr {[dict get $sums $key] / $count}}]]
set global_total [total_length [dict get $layer_sums global]]
set route_total [total_length [dict get $layer_sums route]]
if {$global_total <= 0} {
    fail "the global routes of the compared nets have no length"
}
puts [format "path_compare: wire length %.1f um detailed, %.1f um global, ratio %.3f; vias %d detailed, %d global" \
    $route_total $global_total [expr {$route_total / $global_total}] [dict get $via_sums route] [dict get $via_sums global]]
puts [format "path_compare: wire resistance %.0f ohm extracted, %.0f ohm estimated, ratio %.3f" \
    [dict get $rc_sums route res] [dict get $rc_sums global res] [expr {[dict get $rc_sums route res] / [dict get $rc_sums global res]}]]
puts [format "path_compare: wire capacitance %.1f fF extracted, %.1f fF estimated, ratio %.3f" \
    [dict get $rc_sums route cap] [dict get $rc_sums global cap] [expr {[dict get $rc_sums route cap] / [dict get $rc_sums global cap]}]]
puts [format "path_compare: %-5s %10s %10s %8s %8s %6s" layer "global um" "detail um" "global %" "detail %" ratio]
set layers [lsort -dictionary -unique [concat [dict keys [dict get $layer_sums global]] [dict keys [dict get $layer_sums route]]]]
foreach layer $layers {
    set global_length [expr {[dict exists $layer_sums global $layer] ? [dict get $layer_sums global $layer] : 0.0}]
    set route_length [expr {[dict exists $layer_sums route $layer] ? [dict get $layer_sums route $layer] : 0.0}]
    puts [format "path_compare: %-5s %10.1f %10.1f %8.1f %8.1f %6s" $layer $global_length $route_length \
        [expr {100.0 * $global_length / $global_total}] [expr {100.0 * $route_length / $route_total}] \
        [expr {$global_length > 0 ? [format %.2f [expr {$route_length / $global_length}]] : "-"}]]
}
# A net shared by several paths is listed once, with the first path it is on.
set net_changes {}
foreach change $stage_changes {
    set net [lindex $change 3]
    if {[dict exists $net_changes $net]} {
        dict set net_changes $net [lreplace [dict get $net_changes $net] end end [expr {[lindex [dict get $net_changes $net] end] + 1}]]
    } else {
        dict set net_changes $net [list {*}$change 1]
    }
}
puts "path_compare: nets that lose most"
foreach change [lrange [lsort -real -decreasing -index 0 [dict values $net_changes]] 0 9] {
    lassign $change total path_index stage_index net cell wire global_length route_length res_global res_route cap_global cap_route paths
    puts [format "path_compare:   %+.1f ps (cell %+.1f, wire %+.1f) %s, path %d stage %d, on %d paths: %.1f um, %.0f ohm, %.1f fF estimated, %.1f um, %.0f ohm, %.1f fF extracted" \
        $total $cell $wire $net $path_index $stage_index $paths $global_length $res_global $cap_global $route_length $res_route $cap_route]
}

# rows
if {[info exists ::env(COMPARE_OUT)] && $::env(COMPARE_OUT) ne ""} {
    set file [open $::env(COMPARE_OUT) w]
    set columns {path pin master net fanout cell_global cell_route wire_global wire_route slew_global slew_route
        load_slew_global load_slew_route cap_global cap_route res_global res_route wire_cap_global wire_cap_route vias_global vias_route}
    puts $file [join [concat $columns length_global length_route layers_global layers_route] "\t"]
    set stage_count 0
    foreach row $rows {
        foreach stage [lindex $row 2] {
            set values [lmap column $columns {dict get $stage $column}]
            lappend values [format %.3f [total_length [dict get $stage layers_global]]] \
                [format %.3f [total_length [dict get $stage layers_route]]] \
                [layer_text [dict get $stage layers_global]] [layer_text [dict get $stage layers_route]]
            puts $file [join $values "\t"]
            incr stage_count
        }
    }
    close $file
    puts "path_compare: $stage_count stages written to $::env(COMPARE_OUT)"
}
