lassign $argv folder sessions
set classes {{top into tile} {tile into top} {tile into tile}}
set analyses {old new flat}
set keys {slack startpoint endpoint launch_clock out_arc capture_clock in_arc wire clock_part arc_part rest_part
    output_pin input_pin}
set gap_limit 5.0

proc fail {message} {
    puts stderr "FAIL edge summary: $message"
    exit 1
}

proc read_lines {file} {
    if {![file isfile $file]} { fail "missing $file" }
    set channel [open $file]
    set lines [lsearch -all -inline -not -exact [split [read $channel] \n] ""]
    close $channel
    return $lines
}

proc figure {value} { expr {$value eq "none" ? "none" : [format %.1f $value]} }

proc difference {a b} { expr {"none" in [list $a $b] ? "-" : [format %+.1f [expr {$a - $b}]]} }

# worst path rows as {analysis session class} -> row, and edge pin slacks as
# {analysis session pin} -> slack
set rows [dict create]
set pins [dict create]
foreach analysis $analyses {
    foreach session $sessions {
        lassign [split $session :] mode corner check
        set name ${mode}_$corner
        foreach line [read_lines $folder/$analysis/$name.result] {
            if {[catch {list [dict get $line class] [dict get $line check] [dict get $line session] \
                    [dict get $line slack]} fields] || [lindex $fields 0] ni $classes
                || [lrange $fields 1 2] ne [list $check $name]
                || ![string is double -strict [lindex $fields 3]] && [lindex $fields 3] ne "none"} {
                fail "unexpected line in $folder/$analysis/$name.result: $line"
            }
            set class [lindex $fields 0]
            if {[dict get $line slack] ne "none"} {
                foreach key $keys {
                    if {![dict exists $line $key]} { fail "no $key in $folder/$analysis/$name.result: $line" }
                }
            }
            dict set rows [list $analysis $session $class] $line
        }
        foreach class $classes {
            if {![dict exists $rows [list $analysis $session $class]]} {
                fail "no row for $class in $folder/$analysis/$name.result"
            }
        }
        set count 0
        foreach line [read_lines $folder/$analysis/$name.pins] {
            if {[llength $line] != 6 || [lrange $line 2 3] ne [list $check $name]
                || ![string is double -strict [lindex $line 5]] && [lindex $line 5] ne "none"} {
                fail "unexpected line in $folder/$analysis/$name.pins: $line"
            }
            dict set pins [list $analysis $session [lindex $line 0]] [lindex $line 5]
            incr count
        }
        if {!$count} { fail "no edge pins in $folder/$analysis/$name.pins" }
    }
}

proc slack_of {analysis session class} { dict get $::rows [list $analysis $session $class] slack }

puts "Worst slack of the paths that cross a tile edge, in ps"
puts ""
set format "%-15s %-6s %-6s %17s %17s %9s %15s"
puts [format $format class mode check hierarchical-old hierarchical-new flat new-minus-flat]
set gaps {}
set splits {}
foreach class $classes {
    foreach session $sessions {
        lassign [split $session :] mode corner check
        lassign [lmap analysis $analyses { slack_of $analysis $session $class }] old new flat
        puts [format $format $class $mode $check [figure $old] [figure $new] [figure $flat] [difference $new $flat]]
        if {$new eq "none" && $flat ne "none"} {
            lappend gaps "GAP $class, $mode $check: no path in hierarchical-new, flat [figure $flat] ps"
        } elseif {$new ne "none" && $flat ne "none"} {
            if {$new - $flat > $gap_limit} {
                lappend gaps [format "GAP %s, %s %s: hierarchical-new %.1f ps, flat %.1f ps, %.1f ps more optimistic" \
                    $class $mode $check $new $flat [expr {$new - $flat}]]
            }
            if {abs($new - $flat) > $gap_limit} { lappend splits [list $class $session] }
        }
    }
}

puts ""
puts "Hierarchical-new more optimistic than flat by more than $gap_limit ps"
if {![llength $gaps]} { puts "  none" }
foreach gap $gaps { puts "  $gap" }

# The parts add up to the slack. The tile's clock and its arcs count with the sign that
# they have in the slack, and the rest holds the top's logic and wires, uncertainty and
# pessimism removal.
proc part_line {row} {
    set text {}
    foreach key {output_pin input_pin} {
        if {[dict get $row $key] ne ""} { lappend text "via [dict get $row $key]" }
    }
    foreach {key label} {launch_clock "launch clock at tile" out_arc "clock to output"
        capture_clock "capture clock at tile" in_arc "input arc" wire wire} {
        if {[dict get $row $key] ne ""} { lappend text [format "%s %.1f" $label [dict get $row $key]] }
    }
    join $text ", "
}

puts ""
puts "Worst paths, and each slack as clock + arc + rest"
foreach class $classes {
    foreach session $sessions {
        lassign [split $session :] mode corner check
        puts ""
        puts "$class, $mode $check"
        foreach analysis $analyses {
            set row [dict get $rows [list $analysis $session $class]]
            if {[dict get $row slack] eq "none"} {
                puts [format "  %-5s none" $analysis]
                continue
            }
            puts [format "  %-5s %.1f = %.1f + %.1f + %.1f, %s -> %s" $analysis [dict get $row slack] \
                [dict get $row clock_part] [dict get $row arc_part] [dict get $row rest_part] \
                [dict get $row startpoint] [dict get $row endpoint]]
            puts "        [part_line $row]"
        }
    }
}

# In flat the timer gives a tile pin the time of the first cell inside the tile, so the
# wire from the pin to that cell counts with the clock or the top's wire there, and with
# the arc in the hierarchical view.
puts ""
puts "Differences over $gap_limit ps between hierarchical-new and flat, split"
if {![llength $splits]} { puts "  none" }
foreach split $splits {
    lassign $split class session
    lassign [split $session :] mode corner check
    set new [dict get $rows [list new $session $class]]
    set flat [dict get $rows [list flat $session $class]]
    set shares [lmap key {slack clock_part arc_part rest_part} { expr {[dict get $new $key] - [dict get $flat $key]} }]
    puts [format "  %s, %s %s: %+.1f ps = clock %+.1f, arc %+.1f, rest %+.1f" $class $mode $check {*}$shares]
    foreach key {output_pin input_pin} {
        if {[dict get $new $key] ne [dict get $flat $key]} {
            puts "    the worst paths cross different pins: [dict get $new $key] in hierarchical-new,\
                [dict get $flat $key] in flat"
        }
    }
}

# edge pins by name over all tiles
puts ""
puts "Edge pins, worst slack of each pin name over all tiles"
foreach session $sessions {
    lassign [split $session :] mode corner check
    foreach analysis {old new} {
        set unchecked {}
        set optimistic {}
        set extra {}
        dict for {key slack} $pins {
            lassign $key from at pin
            if {$from ne "flat" || $at ne $session} continue
            if {![dict exists $pins [list $analysis $session $pin]]} {
                fail "$pin is in the flat session and not in the $analysis one, $mode $check"
            }
            set other [dict get $pins [list $analysis $session $pin]]
            if {$other eq "none" && $slack ne "none"} {
                lappend unchecked $pin
            } elseif {$other ne "none" && $slack eq "none"} {
                lappend extra $pin
            } elseif {$other ne "none" && $other - $slack > $gap_limit} {
                lappend optimistic [list $pin [expr {$other - $slack}]]
            }
        }
        set optimistic [lsort -real -decreasing -index 1 $optimistic]
        set worst [lmap item [lrange $optimistic 0 4] { format "%s %+.1f" {*}$item }]
        puts [format "  %-5s %-4s %-5s: %d timed in flat only%s, %d in %s only%s, %d more optimistic by over %.0f ps%s" \
            $mode $analysis $check [llength $unchecked] [expr {[llength $unchecked] ? " ([join $unchecked {, }])" : ""}] \
            [llength $extra] $analysis [expr {[llength $extra] ? " ([join $extra {, }])" : ""}] \
            [llength $optimistic] $gap_limit [expr {[llength $worst] ? " ([join $worst {, }])" : ""}]]
    }
}

puts ""
puts "Time of each session, in s"
foreach session $sessions {
    lassign [split $session :] mode corner check
    set name ${mode}_$corner
    puts [format "  %-9s %s" $name [join [lmap analysis $analyses {
        format "%s %s" $analysis [string trim [lindex [read_lines $folder/$analysis/$name.time] 0]]
    }] ", "]]
}
