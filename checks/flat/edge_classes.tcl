source [file join [file dirname [info script]] read_flat.tcl]

set check $::env(FLAT_CHECKS)
set side [dict get {setup max hold min} $check]
set mode $::env(FLAT_MODE)
set session ${mode}_$::env(FLAT_CORNER)
set view [expr {$hierarchical ? "hierarchical" : "flat"}]

proc ps {seconds} { sta::time_sta_ui $seconds }

# In shift the scan pins carry classes of their own, and the data classes take the other pins.
set scan_classes [dict create]
if {$mode eq "shift"} {
    set scan_classes {
        scan_en {{scan_en into tile} input} scan_in {{scan_in into tile} input} scan_out {{scan_out from tile} output}
    }
}
set classes [concat [lmap {name entry} $scan_classes { lindex $entry 0 }] {{top into tile} {tile into top} {tile into tile}}]

proc base_name {local} { regsub {\[[0-9]+\]$} $local "" }

# tile edge pins by name, the clock apart
set edge_inputs {}
set edge_outputs {}
set data_inputs {}
set data_outputs {}
set class_pins [dict create]
set edge_pins [dict create]
set edge_names [dict create]
foreach pin [get_pins -of_objects $tiles] {
    set name [get_full_name $pin]
    set local [string range $name [string first / $name]+1 end]
    if {$local eq "clk"} continue
    set direction [get_property $pin direction]
    switch $direction {
        input { lappend edge_inputs $pin }
        output { lappend edge_outputs $pin }
        default { flat_fail "$name is an $direction pin" }
    }
    set base [base_name $local]
    if {[dict exists $scan_classes $base]} {
        lassign [dict get $scan_classes $base] class expected
        if {$direction ne $expected} { flat_fail "$name is an $direction pin of $class" }
        dict lappend class_pins $class $pin
    } elseif {$direction eq "input"} {
        lappend data_inputs $pin
    } else {
        lappend data_outputs $pin
    }
    dict set edge_pins $local direction $direction
    dict lappend edge_pins $local pins $pin
    dict set edge_names $name 1
}
if {![llength $edge_inputs] || ![llength $edge_outputs]} { flat_fail "no tile edge pins" }
dict for {base entry} $scan_classes {
    if {![dict exists $class_pins [lindex $entry 0]]} { flat_fail "no tile pin $base" }
}

# Pins that the tile's view is known to have no arc on, such as scan_en in a view of
# functional mode, leave their class without a path. The view must bear that out.
set unarced {}
if {[info exists ::env(FLAT_EDGE_UNARCED)]} { set unarced $::env(FLAT_EDGE_UNARCED) }
if {[llength $unarced]} {
    if {!$hierarchical} { flat_fail "pins without arcs are named for a session without a tile view" }
    set tile_cell [get_lib_cells -quiet */$::env(FLAT_TILE_MODULE)]
    if {[llength $tile_cell] != 1} { flat_fail "[llength $tile_cell] library cells $::env(FLAT_TILE_MODULE)" }
    foreach arc_set [$tile_cell timing_arc_sets] {
        foreach port [list [$arc_set from] [$arc_set to]] {
            if {[base_name [get_name $port]] in $unarced} {
                flat_fail "$tile_view has a [$arc_set role] arc on [get_name $port]"
            }
        }
    }
}

# startpoints of the top: its registers and every input port but the clocks' own
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set top_starts {}
foreach pin [all_registers -clock_pins] {
    if {[flop_level [get_full_name $pin]] eq "top"} { lappend top_starts $pin }
}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} { lappend top_starts $port }
}

# class of a path by the level of its startpoint and endpoint
proc level_class {end} {
    set from [flop_level [get_full_name [get_property $end startpoint]]]
    set to [flop_level [get_full_name [get_property $end endpoint]]]
    if {$from eq "top"} { return [expr {$to eq "top" ? "" : "top into tile"}] }
    expr {$to eq "top" ? "tile into top" : "tile into tile"}
}

# launch clock pin or input port of a path
proc launch_pin {end} {
    set start [get_full_name [get_property $end startpoint]]
    if {[string first / $start] < 0} { return [get_ports $start] }
    set chain [[$end path] pins]
    set names [lmap pin $chain { get_full_name $pin }]
    lindex $chain [lsearch -exact $names $start]+1
}

# The timer deletes the paths of one query when it runs the next, and the points of the
# 1024th to 2047th path of a query can't be read. The worst path of each class is therefore
# found again on its own, from its launch pin to its endpoint, before it is taken apart.
# A scan class takes every path of its query, which must cross the edge its way.
proc worst_paths {scan_class args} {
    set worst [dict create]
    foreach end [find_timing_paths {*}$args -path_delay $::side -group_path_count 10000000 -endpoint_path_count 1] {
        set class [level_class $end]
        if {$class eq ""} {
            incr ::through
            continue
        }
        if {$scan_class ne ""} {
            set expected [expr {[string match "* into tile" $scan_class] ? "top into tile" : "tile into top"}]
            if {$class ne $expected} {
                flat_fail "a path of $scan_class is $class, to [get_full_name [get_property $end endpoint]]"
            }
            set class $scan_class
        }
        set slack [get_property $end slack]
        if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
            dict set worst $class [list $slack [launch_pin $end] [get_property $end endpoint]]
        }
    }
    dict map {class found} $worst {
        lassign $found slack from to
        set end [lindex [find_timing_paths -from $from -to $to -path_delay $::side -group_path_count 1] 0]
        if {$end eq "" || abs([get_property $end slack] - $slack) > 0.01} {
            flat_fail "the worst $class path to [get_full_name $to] is not found again"
        }
        describe_path $end
    }
}

# Arrival at the first pin of the tile on a clock path: the tile's clock pin in the
# hierarchical view, and in flat the first clock cell inside the tile, because the timer
# gives a pin of the hierarchy no time of its own. The wire inside the tile between the
# two therefore counts with the arc in the hierarchical view only.
proc tile_clock {pins tile side} {
    foreach pin [lreverse $pins] {
        if {[flop_level [get_full_name $pin]] eq $tile} { return [get_property $pin arrival_${side}_rise] }
    }
    flat_fail "no clock path pin inside $tile"
}

# The net inside a tile that meets a tile pin takes the pin's name, which gives the edge
# pin of a path in flat.
proc edge_pin {name} {
    if {$::hierarchical} { return $name }
    set net [get_full_name [get_nets -of_objects [get_pins $name]]]
    if {![dict exists $::edge_names $net]} { flat_fail "the net of $name meets no tile pin" }
    return $net
}

# {launch_clock out_arc capture_clock in_arc wire driver_delay} of a path in ps, and the
# three parts of its slack that these give: clock, arc, and the rest (top logic and wires,
# uncertainty and pessimism removal)
proc split_path {end} {
    set points [get_property $end points]
    set names [lmap point $points { get_full_name [get_property $point pin] }]
    set times [lmap point $points { get_property $point arrival }]
    set launch [flop_level [lindex $names 0]]
    set capture [flop_level [lindex $names end]]
    set launch_side $::side
    set capture_side [dict get {max min min max} $::side]
    set sign [expr {$::side eq "max" ? -1 : 1}]

    set launch_clock ""
    set out_arc ""
    set exit 0
    if {$launch ne "top"} {
        while {$exit + 1 < [llength $names] && [flop_level [lindex $names $exit+1]] eq $launch} { incr exit }
        set launch_clock [tile_clock [[$end path] pins] $launch $launch_side]
        set out_arc [expr {[lindex $times $exit] - $launch_clock}]
    }

    set capture_clock ""
    set in_arc ""
    set driver ""
    set driver_delay ""
    set entry [expr {[llength $names] - 1}]
    if {$capture ne "top"} {
        while {$entry > $exit + 1 && [flop_level [lindex $names $entry-1]] eq $capture} { incr entry -1 }

        # the top's cell that drives the tile pin, where the path holds both of its pins
        set output [lindex $names $entry-1]
        set input [lindex $names $entry-2]
        set cell [string range $output 0 [string last / $output]-1]
        if {$entry >= 2 && $cell ne "" && [flop_level $output] eq "top"
            && [string range $input 0 [string last / $input]-1] eq $cell} {
            set driver $cell
            set driver_delay [expr {[lindex $times $entry-1] - [lindex $times $entry-2]}]
        }

        set capture_clock [tile_clock [[$end target_clk_path] pins] $capture $capture_side]
        set inside [expr {[lindex $times end] - [lindex $times $entry]}]
        set latency [expr {[ps [$end target_clk_delay]] - $capture_clock}]
        set margin [ps [$end margin]]
        if {$::hierarchical && abs($latency) > 0.05} {
            flat_fail [format "the clock at %s/clk is %.2f ps off the path's own" $capture $latency]
        }
        # a setup or hold arc as seen from the tile pins
        if {$::side eq "max"} {
            set in_arc [expr {$inside + $margin - $latency}]
        } else {
            set in_arc [expr {$margin + $latency - $inside}]
        }
    }

    set wire [expr {[lindex $times $entry] - ($launch eq "top" ? 0 : [lindex $times $exit])}]
    set clock_part 0
    set arc_part 0
    if {$launch_clock ne ""} {
        set clock_part [expr {$clock_part + $sign * $launch_clock}]
        set arc_part [expr {$arc_part + $sign * $out_arc}]
    }
    if {$capture_clock ne ""} {
        set clock_part [expr {$clock_part - $sign * $capture_clock}]
        set arc_part [expr {$arc_part - $in_arc}]
    }
    set slack [get_property $end slack]
    list launch_clock $launch_clock out_arc $out_arc capture_clock $capture_clock in_arc $in_arc wire $wire \
        driver $driver driver_delay $driver_delay \
        clock_part $clock_part arc_part $arc_part rest_part [expr {$slack - $clock_part - $arc_part}] \
        output_pin [expr {$launch eq "top" ? "" : [edge_pin [lindex $names $exit]]}] \
        input_pin [expr {$capture eq "top" ? "" : [edge_pin [lindex $names $entry]]}]
}

# {slack startpoint endpoint from to} and the split of a path, where from and to name the
# launch clock pin or input port and the endpoint, for its report
proc describe_path {end} {
    concat [list slack [get_property $end slack] startpoint [get_full_name [get_property $end startpoint]] \
        endpoint [get_full_name [get_property $end endpoint]] from [get_full_name [launch_pin $end]] \
        to [get_full_name [get_property $end endpoint]]] [split_path $end]
}

# the report of a path, which must give the slack found
proc report_path {path} {
    set from [dict get $path from]
    set to [dict get $path to]
    set objects [lmap name [list $from $to] {
        expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}
    }]
    with_output_to_variable text {
        report_checks -path_delay $::side -from [lindex $objects 0] -to [lindex $objects 1] \
            -format full_clock_expanded -digits 1
    }
    if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> reported]
        || abs($reported - [dict get $path slack]) > 0.1} {
        flat_fail "the report of $from -> $to does not give its slack"
    }
    return $text
}

# In the hierarchical view a tile input pin is itself the endpoint, checked against the
# tile's clock pin by the view's setup or hold arc.
set through 0
set into [expr {$hierarchical ? "-to" : "-through"}]
set worst [dict merge [worst_paths "" -from $top_starts $into $data_inputs] [worst_paths "" -through $data_outputs]]
dict for {class pins} $class_pins {
    if {[string match "* into tile" $class]} {
        set worst [dict merge $worst [worst_paths $class -from $top_starts $into $pins]]
    } else {
        set worst [dict merge $worst [worst_paths $class -through $pins]]
    }
}
if {$through} { puts "$::env(FLAT_NAME) $check: $through paths from the top pass through a tile back to the top" }

set rows [open $::env(FLAT_RESULT) w]
set reports [open $::env(FLAT_PATHS) w]
set failed {}
foreach class $classes {
    set row [list class $class check $check session $session view $view]
    if {![dict exists $worst $class]} {
        set bases [lmap {base entry} $scan_classes { expr {[lindex $entry 0] eq $class ? $base : [continue]} }]
        set known [lmap base $bases { expr {$base in $unarced ? $base : [continue]} }]
        if {[llength $bases] && [llength $known] == [llength $bases]} {
            puts $rows [concat $row slack none note [list "no arc on [join $bases {, }] in the view"]]
            puts "$::env(FLAT_NAME) $check $class: none, the view has no arc on [join $bases {, }]"
            continue
        }
        puts $rows [concat $row slack none]
        puts "$::env(FLAT_NAME) $check $class: none"
        if {$class ne "tile into tile"} { lappend failed $class }
        continue
    }
    set path [dict get $worst $class]
    puts $rows [concat $row $path]
    puts $reports "$class, $check, $session, $view"
    puts $reports [report_path $path]
    puts [format "%s %s %s: worst %.1f ps, %s -> %s, clock %.1f arc %.1f rest %.1f" $::env(FLAT_NAME) $check $class \
        [dict get $path slack] [dict get $path startpoint] [dict get $path endpoint] \
        [dict get $path clock_part] [dict get $path arc_part] [dict get $path rest_part]]
}
close $reports

# worst path through each edge pin, by name over all tiles
set pin_rows [open [file rootname $::env(FLAT_RESULT)].pins w]
dict for {local entry} $edge_pins {
    set pins [dict get $entry pins]
    set direction [dict get $entry direction]
    set query [expr {$hierarchical && $direction eq "input" ? "-to" : "-through"}]
    set ends [find_timing_paths $query $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    set slacks [lsort -real [lmap end $ends { get_property $end slack }]]
    puts $pin_rows [list $local $direction $check $session $view [expr {[llength $slacks] ? [lindex $slacks 0] : "none"}]]
}
close $pin_rows
close $rows

if {[llength $failed]} { flat_fail "no $check path in [join $failed {, }]" }
puts "PASS $::env(FLAT_NAME)"
