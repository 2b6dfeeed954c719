proc read_result {file} {
    if {![file isfile $file] || [file size $file] == 0} { error "no result in $file" }
    set channel [open $file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    return $lines
}

proc lines_of {lines kind} { lsearch -all -inline -index 0 -exact $lines $kind }

# Without TILE_ASSUMED the session measures the slew that the tile's own constraints, a BUFx4
# driving each input, give at the cells behind it. With it, each input whose flat slew in the
# flat engine's session of the same mode is over that slew is timed at its flat slew instead.
set role assumed
set assumed [dict create]
set instance_slews [dict create]
set flat_slews [dict create]
if {[info exists ::env(TILE_ASSUMED)]} {
    set role rerun
    foreach line [lines_of [read_result $::env(TILE_ASSUMED)] assumed] {
        dict set assumed [lindex $line 1] [lindex $line 2]
    }
    foreach line [lines_of [read_result $::env(FLAT_PIN_SLEWS)] slew] {
        lassign $line - port instance slew
        dict lappend instance_slews $port [list $slew $instance]
    }
    if {![dict size $assumed] || ![dict size $instance_slews]} {
        error "no pin slews in $::env(TILE_ASSUMED) or $::env(FLAT_PIN_SLEWS)"
    }
    dict for {port slews} $instance_slews {
        set slews [lsort -real -decreasing -index 0 $slews]
        dict set instance_slews $port $slews
        if {[dict exists $assumed $port] && [lindex $slews 0 0] > [dict get $assumed $port]} {
            dict set flat_slews $port [lindex $slews 0 0]
        }
    }

    # A driving cell hides set_input_transition and no command takes one off a port, so the
    # constraints are read with the flat slew in place of the driving cell on each named pin.
    # The cell's own delay goes with it, a few picoseconds that the flat timing covers.
    rename set_driving_cell constraints_driving_cell
    proc set_driving_cell {args} {
        set driven {}
        foreach port [get_ports [lindex $args end]] {
            set name [get_name $port]
            if {[dict exists $::flat_slews $name]} {
                set_input_transition [dict get $::flat_slews $name] $port
            } else {
                lappend driven $port
            }
        }
        if {[llength $driven]} { constraints_driving_cell {*}[lrange $args 0 end-1] $driven }
    }
}

source [file join [file dirname [info script]] read_flat.tcl]

set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_sources [get_full_name $source] }
}

proc worst_slack {args} {
    set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1]
    expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}
}

# worst setup slack of the paths from an input; every path starts at the clock pin
proc slack_from {port} {
    if {[get_full_name $port] in $::clock_sources} { return [worst_slack] }
    worst_slack -from $port
}

proc is_constant {port} {
    with_output_to_variable text {report_constant $port}
    expr {[lindex $text 1] in {0 1}}
}

# worst slew at the cells behind an input, over both edges
proc load_slew {port} {
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    if {![llength $loads]} { flat_fail "[get_full_name $port] drives no cell" }
    tcl::mathfunc::max {*}[lmap load $loads { expr {max([get_property $load slew_max_rise], [get_property $load slew_max_fall])} }]
}

# {kind pin value limit} of each cell past a limit, on one net or anywhere
proc violators {args} {
    set found {}
    foreach kind {slew capacitance} {
        with_output_to_variable text {report_check_types -max_$kind -violators -digits 1 {*}$args}
        foreach line [split $text \n] {
            if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S+ \(VIOLATED\)$} [string trim $line] -> pin limit value]} {
                lappend found [list $kind $pin $value $limit]
            }
        }
    }
    return $found
}

# setup slack, the worst slew on the wire and the worst cell past a limit there, for an input
# at its present slew
proc input_faults {port} {
    set slack [slack_from $port]
    set faults {}
    if {[string is double -strict $slack] && $slack < 0} { lappend faults [list setup $slack] }
    set worst ""
    foreach row [violators -net [get_nets -of_objects $port]] {
        lassign $row kind pin value limit
        if {$worst eq "" || $value / $limit > [lindex $worst 2] / [lindex $worst 3]} { set worst $row }
    }
    if {$worst ne ""} { lappend faults $worst }
    list $slack [format %.1f [load_slew $port]] $faults
}

set results [open $::env(FLAT_RESULT) w]
puts $results [list session $role $::env(FLAT_MODE)]
set overall [worst_slack]
if {$overall eq "none"} { flat_fail "no path timed in the tile" }
puts $results [list overall $overall]

set named {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[is_constant $port]} {
        puts $results [list constant $name]
    } elseif {[dict exists $flat_slews $name]} {
        foreach edge {rise fall} {
            set slew [get_property $port slew_max_$edge]
            if {abs($slew - [dict get $flat_slews $name]) > 0.01} { flat_fail "$name takes $slew ps, not its flat slew" }
        }
        lappend named $port
    } elseif {$role eq "assumed"} {
        puts $results [list assumed $name [format %.1f [load_slew $port]] [slack_from $port]]
    }
}

# cells past a limit off the wires of the named inputs, with every named input at its slew
set named_nets [lmap port $named { get_full_name [get_nets -of_objects $port] }]
set elsewhere 0
foreach row [violators] {
    set net [get_nets -quiet -of_objects [get_pins -quiet [lindex $row 1]]]
    if {$net ne "" && [get_full_name $net] in $named_nets} continue
    puts $results [list violator {*}$row]
    incr elsewhere
}

# Slack falls and slew rises with the input slew, so an input that fails at its worst
# instance's slew is tried at each instance's own, slowest first, until one passes.
set failing 0
foreach port $named {
    set name [get_full_name $port]
    lassign [input_faults $port] slack load faults
    lassign [lindex [dict get $instance_slews $name] 0] slew instance
    puts $results [list named $name $slew $instance [dict get $assumed $name] $slack $load $faults]
    if {![llength $faults]} continue
    foreach entry [dict get $instance_slews $name] {
        lassign $entry slew instance
        if {$slew <= [dict get $assumed $name]} break
        set_input_transition $slew $port
        lassign [input_faults $port] slack load faults
        if {![llength $faults]} break
        puts $results [list failing $name $instance $slew $slack $load $faults]
        incr failing
    }
    set_input_transition [dict get $flat_slews $name] $port
}
close $results

puts "$::env(FLAT_NAME) worst setup slack $overall ps, [llength $named] inputs at their flat slew,\
    failing instances $failing, other pins over a limit $elsewhere"
puts "PASS $::env(FLAT_NAME)"
if {![info exists ::env(ELECTRICAL_SUMMARY)]} exit

# The last session writes the summary from every session's result, its own included.
set sessions [dict create]
set failed {}
foreach file $::env(ELECTRICAL_RESULTS) {
    if {[catch {read_result $file} lines] || ![llength [lines_of $lines session]]} {
        lappend failed "no result in $file"
        continue
    }
    lassign [lindex [lines_of $lines session] 0] - kind mode
    dict set sessions $kind $mode $lines
}
set modes {func shift}
foreach kind {flat assumed rerun} {
    foreach mode $modes {
        if {![dict exists $sessions $kind $mode]} {
            lappend failed "no $kind session in $mode"
            dict set sessions $kind $mode {}
        }
    }
}

proc session_lines {kind mode type} { lines_of [dict get $::sessions $kind $mode] $type }

proc tile_pins {pins} {
    expr {[llength $pins] > 1 ? "[lindex $pins 0] +[expr {[llength $pins] - 1}]" : [lindex $pins 0]}
}

proc fault_text {faults} {
    join [lmap fault $faults {
        if {[lindex $fault 0] eq "setup"} {
            format "setup slack %s ps" [lindex $fault 1]
        } else {
            lassign $fault kind pin value limit
            format "%s %s at %s (limit %s)" $kind $value $pin $limit
        }
    }] ", "
}

set text {}
lassign [lindex [session_lines flat [lindex $modes 0] layout] 0] - top_netlist top_spef tile_inputs
lappend text "Engine $top_netlist with $top_spef," "tiles [join $tile_inputs { with }], at SS." ""
lappend text \
    "A pin over a slew, capacitance or fanout limit of the cells' Liberty or of the constraints fails" \
    "the check, and so does a tile input that, in the tile alone at its flat slew, has a path with" \
    "negative setup slack or takes a cell on its wire past a limit. An input that is only slower than" \
    "the slew of the tile's own sign-off, which drives it with a BUFx4, is listed and does not fail," \
    "because that slew sets only the tile's port timing, which is run again here at the flat slew." \
    "A tile input's slew is taken at the cells behind the pin, in the flat engine and in the tile" \
    "alone alike. The tile alone applies the flat one at the pin, so the tile's own wire counts twice." \
    "Hold at FF is not checked." ""

lappend text "Limits in the flat engine (ps, fF)"
lappend text [format "%-6s %-12s %9s %8s %8s  %s" mode check violators worst limit pin]
foreach mode $modes {
    foreach line [session_lines flat $mode limit] {
        lassign $line - kind count pin value limit
        if {$pin eq "-"} {
            lappend text [format "%-6s %-12s %9s %8s %8s  %s" $mode $kind - - - "no limit set"]
            continue
        }
        lappend text [format "%-6s %-12s %9d %8.1f %8.1f  %s" $mode $kind $count $value $limit $pin]
    }
}
lappend text ""

# pins over a limit, the worst of those on each tile input's net with their count
set over {}
foreach mode $modes {
    set groups [dict create]
    foreach line [session_lines flat $mode violator] {
        lassign $line - kind pin value limit crossing
        set key [list $kind [expr {$crossing eq "-" ? $pin : $crossing}]]
        dict lappend groups $key [list [expr {$value / $limit}] $pin $value $limit $crossing]
    }
    dict for {key members} $groups {
        lassign $key kind
        lassign [lindex [lsort -real -decreasing -index 0 $members] 0] - pin value limit crossing
        set place [expr {$crossing eq "-" ? $pin : [join $crossing {, }]}]
        lappend over [format "%-6s %-12s %8.1f %8.1f %5d  %s" $mode $kind $value $limit [llength $members] \
            [expr {$crossing eq "-" ? $pin : "$pin on $place"}]]
        lappend failed "$place over the $kind limit in $mode ($value against $limit)"
    }
}
if {[llength $over]} {
    lappend text "Pins over a limit in the flat engine, the worst on each net that crosses a tile edge (ps, fF)"
    lappend text [format "%-6s %-12s %8s %8s %5s  %s" mode check value limit pins pin] {*}$over ""
}

foreach mode $modes {
    lappend text "Nets across a tile edge with the least margin to a limit, $mode (ps, fF)"
    lappend text [format "%-34s %7s %7s %7s %7s  %s" net slew limit load limit "tile pins"]
    foreach line [session_lines flat $mode edge] {
        lassign $line - net slew slew_limit cap cap_limit pins
        lappend text [format "%-34s %7s %7s %7s %7s  %s" $net $slew $slew_limit $cap $cap_limit [tile_pins $pins]]
    }
    lappend text ""
}

# each input by mode: the slew assumed, its flat slew and its slack there. Being slower than
# the assumed slew fails no input by itself, because the tile's own sign-off uses that slew
# only for its port timing, and the tile alone is timed again at the flat slew.
set rows [dict create]
set own_overall [dict create]
set flat_overall [dict create]
set failures {}
set failing_instances [dict create]
foreach mode $modes {
    foreach line [session_lines assumed $mode assumed] {
        dict set rows [lindex $line 1] assumed [lindex $line 2]
    }
    foreach line [session_lines rerun $mode named] {
        lassign $line - pin slew instance - slack
        dict set rows $pin $mode [list $slew $instance $slack]
    }
    foreach line [session_lines rerun $mode failing] {
        lassign $line - pin instance slew slack - faults
        lappend failures [format "%-14s %-6s %-10s %7.1f %9s  %s" $pin $mode $instance $slew $slack [fault_text $faults]]
        dict lappend failing_instances [list $pin $mode] "$instance ($slew ps)"
    }
    foreach line [session_lines rerun $mode violator] {
        lassign $line - kind pin value limit
        lappend failed "$pin at $value over the $kind limit $limit in the tile alone in $mode"
    }
    dict set own_overall $mode [lindex [session_lines assumed $mode overall] 0 1]
    dict set flat_overall $mode [lindex [session_lines rerun $mode overall] 0 1]
    if {![string is double -strict [dict get $flat_overall $mode]] || [dict get $flat_overall $mode] < 0} {
        lappend failed "the tile alone at the flat slews: [dict get $flat_overall $mode] ps in $mode"
    }
}
dict for {key instances} $failing_instances {
    lassign $key pin mode
    lappend failed "$pin of [join $instances {, }] fails in the tile alone in $mode"
}

set named [dict filter $rows script {pin row} { expr {[dict exists $row func] || [dict exists $row shift]} }]
set ranked [lsort -real -decreasing -index 0 [lmap {pin row} $named {
    set excess 0
    foreach mode $modes {
        if {[dict exists $row $mode]} { set excess [expr {max($excess, [lindex [dict get $row $mode] 0] - [dict get $row assumed])}] }
    }
    list $excess $pin
}]]

lappend text "Tile inputs slower than the slew that the tile's own sign-off assumes: [dict size $named] of [dict size $rows]"
lappend text "Flat slew (worst instance) and setup slack of the paths from each, in the tile alone at that slew (ps)"
lappend text [format "%-14s %8s %8s %-10s %8s %-10s %9s %9s" pin assumed func instance shift instance "func" "shift"]
foreach entry $ranked {
    set pin [lindex $entry 1]
    set row [dict get $rows $pin]
    set columns {}
    foreach mode $modes {
        lappend columns {*}[expr {[dict exists $row $mode] ? [lrange [dict get $row $mode] 0 1] : {- -}}]
    }
    foreach mode $modes {
        lappend columns [expr {[dict exists $row $mode] ? [lindex [dict get $row $mode] 2] : "-"}]
    }
    lappend text [format "%-14s %8s %8s %-10s %8s %-10s %9s %9s" $pin [dict get $row assumed] {*}$columns]
}
lappend text ""

if {[llength $failures]} {
    lappend text "Tile inputs that fail in the tile alone at an instance's flat slew (ps)"
    lappend text [format "%-14s %-6s %-10s %7s %9s  %s" pin mode instance slew slack fault] {*}$failures ""
}

lappend text "Worst setup slack of the tile alone (ps)"
lappend text [format "%-6s %9s %11s" mode own "flat slews"]
foreach mode $modes {
    lappend text [format "%-6s %9s %11s" $mode [dict get $own_overall $mode] [dict get $flat_overall $mode]]
}

if {[llength $failed]} {
    set verdict "FAIL flat electrical: [join $failed {; }]"
} else {
    set verdict "PASS flat electrical: no pin over a limit, and the tile meets its own checks at every input's flat slew"
}
set summary [open $::env(ELECTRICAL_SUMMARY) w]
puts $summary [join [list $verdict "" {*}$text] \n]
close $summary
puts $verdict
if {[llength $failed]} { exit 1 }
