lassign $argv folder sessions causes_file
set mode_classes {
    func {{top into tile} {tile into top} {tile into tile}}
    shift {{scan_en into tile} {scan_in into tile} {scan_out from tile} {top into tile} {tile into top} {tile into tile}}
}
set analyses {old new flat}
set keys {slack startpoint endpoint launch_clock out_arc capture_clock in_arc wire driver driver_delay clock_part
    arc_part rest_part output_pin input_pin}
set gap_limit 5.0
set cause_tolerance 0.5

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

proc session_mode {session} { lindex [split $session :] 0 }

proc classes_of {session} {
    set mode [session_mode $session]
    if {![dict exists $::mode_classes $mode]} { fail "unknown mode in session $session" }
    dict get $::mode_classes $mode
}

# recorded causes as {class mode check} -> {gap clock arc rest driver cause}
set causes [dict create]
foreach line [read_lines $causes_file] {
    if {[string index [string trim $line] 0] eq "#"} continue
    if {[catch {llength $line} count] || $count != 9} { fail "unexpected line in $causes_file: $line" }
    lassign $line class mode check gap clock arc rest driver cause
    foreach value [list $gap $clock $arc $rest] {
        if {![string is double -strict $value]} { fail "unexpected figure in $causes_file: $line" }
    }
    if {$driver ne "-" && ![string is double -strict $driver]} { fail "unexpected driver figure in $causes_file: $line" }
    if {![dict exists $mode_classes $mode] || $class ni [dict get $mode_classes $mode] || $check ni {setup hold}
        || [string trim $cause] eq ""} {
        fail "unexpected class, mode, check or cause in $causes_file: $line"
    }
    dict set causes [list $class $mode $check] [list $gap $clock $arc $rest $driver $cause]
}

# worst path rows as {analysis session class} -> row, and edge pin slacks as
# {analysis session pin} -> slack
set rows [dict create]
set pins [dict create]
foreach analysis $analyses {
    foreach session $sessions {
        lassign [split $session :] mode corner check
        set name ${mode}_$corner
        set classes [classes_of $session]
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
            } elseif {[dict exists $line note] && $analysis ne "old"} {
                fail "only the old views may lack an arc, in $folder/$analysis/$name.result: $line"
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

proc row_of {analysis session class} { dict get $::rows [list $analysis $session $class] }
proc slack_of {analysis session class} { dict get [row_of $analysis $session $class] slack }

proc old_figure {session class} {
    set row [row_of old $session $class]
    expr {[dict get $row slack] eq "none" && [dict exists $row note] ? "no arc" : [figure [dict get $row slack]]}
}

# change in the delay of the top's cell that drives the tile pin, where both paths have it
proc driver_change {new flat} {
    if {[dict get $new driver] eq "" || [dict get $new driver] ne [dict get $flat driver]} { return "-" }
    format %+.1f [expr {[dict get $new driver_delay] - [dict get $flat driver_delay]}]
}

# {gap clock arc rest driver} of hierarchical-new against flat
proc split_of {session class} {
    set new [row_of new $session $class]
    set flat [row_of flat $session $class]
    set shares [lmap key {slack clock_part arc_part rest_part} { expr {[dict get $new $key] - [dict get $flat $key]} }]
    concat $shares [list [driver_change $new $flat]]
}

proc matches {recorded measured} {
    foreach a $recorded b $measured {
        if {"-" in [list $a $b]} {
            if {$a ne $b} { return 0 }
        } elseif {abs($a - $b) > $::cause_tolerance} {
            return 0
        }
    }
    return 1
}

puts "Worst slack of the paths that cross a tile edge, in ps"
puts ""
set format "%-18s %-6s %-6s %17s %17s %9s %15s"
puts [format $format class mode check hierarchical-old hierarchical-new flat new-minus-flat]
set failures {}
set outside {}
set used [dict create]
foreach session $sessions {
    lassign [split $session :] mode corner check
    foreach class [classes_of $session] {
        set new [slack_of new $session $class]
        set flat [slack_of flat $session $class]
        puts [format $format $class $mode $check [old_figure $session $class] [figure $new] [figure $flat] \
            [difference $new $flat]]
        if {$new eq "none" && $flat ne "none"} {
            lappend failures "$class, $mode $check: no path in hierarchical-new, flat [figure $flat] ps"
        } elseif {$new ne "none" && $flat eq "none"} {
            lappend failures "$class, $mode $check: no path in flat, hierarchical-new [figure $new] ps"
        } elseif {$new ne "none" && abs($new - $flat) > $gap_limit} {
            lappend outside [list $class $session]
        }
    }
}

# A class over the limit passes only with a recorded cause whose split is the one measured,
# so a cause goes stale, and fails, as soon as either analysis changes.
puts ""
puts "Hierarchical-new more than $gap_limit ps from flat"
if {![llength $outside]} { puts "  none" }
foreach item $outside {
    lassign $item class session
    lassign [split $session :] mode corner check
    set measured [split_of $session $class]
    set gap [lindex $measured 0]
    set side [expr {$gap > 0 ? "optimistic" : "pessimistic"}]
    set text [format "%s, %s %s: %+.1f ps, %s" $class $mode $check $gap $side]
    set key [list $class $mode $check]
    if {![dict exists $causes $key]} {
        puts "  $text, no recorded cause"
        lappend failures "$class, $mode $check: [format %+.1f $gap] ps from flat with no recorded cause"
        continue
    }
    dict set used $key 1
    set recorded [dict get $causes $key]
    if {![matches [lrange $recorded 0 4] $measured]} {
        puts "  $text, recorded cause of another split"
        lappend failures [format "%s, %s %s: the cause in %s is recorded for gap, clock, arc, rest and driver %s, measured %s" \
            $class $mode $check $causes_file [join [lrange $recorded 0 4] " "] \
            [join [lmap value $measured { if {$value eq "-"} { string cat - } else { format %+.1f $value } }] " "]]
        continue
    }
    puts "  $text, recorded cause:"
    puts "    [lindex $recorded 5]"
}
dict for {key recorded} $causes {
    if {![dict exists $used $key]} {
        lappend failures "[lindex $key 0], [lindex $key 1] [lindex $key 2]: a cause is recorded in $causes_file,\
            but the class is not more than $gap_limit ps from flat in this run"
    }
}

puts ""
puts "Classes left without a path because a view has no arc on their pins"
set unarced 0
foreach session $sessions {
    lassign [split $session :] mode corner check
    foreach class [classes_of $session] {
        foreach analysis {old new} {
            set row [row_of $analysis $session $class]
            if {[dict exists $row note]} {
                puts "  $analysis, $class, $mode $check: [dict get $row note]"
                incr unarced
            }
        }
    }
}
if {!$unarced} { puts "  none" }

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
    if {[dict get $row driver] ne ""} { lappend text [format "driver %s %.1f" [dict get $row driver] [dict get $row driver_delay]] }
    join $text ", "
}

puts ""
puts "Worst paths, and each slack as clock + arc + rest"
foreach session $sessions {
    lassign [split $session :] mode corner check
    foreach class [classes_of $session] {
        puts ""
        puts "$class, $mode $check"
        foreach analysis $analyses {
            set row [row_of $analysis $session $class]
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
if {![llength $outside]} { puts "  none" }
foreach item $outside {
    lassign $item class session
    lassign [split $session :] mode corner check
    lassign [split_of $session $class] gap clock arc rest driver
    set new [row_of new $session $class]
    set flat [row_of flat $session $class]
    set line [format "  %s, %s %s: %+.1f ps = clock %+.1f, arc %+.1f, rest %+.1f" $class $mode $check $gap $clock $arc $rest]
    if {$driver ne "-"} {
        append line [format ", of which the delay of %s %s (%.1f against %.1f ps)" [dict get $new driver] $driver \
            [dict get $new driver_delay] [dict get $flat driver_delay]]
    }
    puts $line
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

puts ""
if {[llength $failures]} {
    foreach failure $failures { puts "FAIL edge summary: $failure" }
    exit 1
}
puts "every class of hierarchical-new is within $gap_limit ps of flat or has its measured cause recorded"
