source [file join [file dirname [info script]] read_flat.tcl]

proc reported_figure {command pattern} {
    with_output_to_variable text $command
    if {![regexp $pattern $text -> value]} { flat_fail "no figure in the output of $command" }
    return $value
}

# {slack startpoint endpoint} of each path, worst first
proc ranked_paths {args} {
    set ranked [lmap end [find_timing_paths {*}$args -endpoint_path_count 1 -sort_by_slack] {
        list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]]
    }]
    lsort -real -index 0 $ranked
}

# every pin on a tile's edge but its clock
set boundary {}
foreach pin [get_pins -of_objects $tiles] {
    if {![string match */clk [get_full_name $pin]]} { lappend boundary $pin }
}

file delete -force $::env(FLAT_PATHS).full
set results [open $::env(FLAT_RESULT) w]
set paths [open $::env(FLAT_PATHS) w]
set failed {}
set under {}
foreach check $::env(FLAT_CHECKS) {
    set side [dict get {setup max hold min} $check]
    set worst [reported_figure "report_worst_slack -$side -digits 3" {worst slack \S+ (\S+)}]
    set total [reported_figure "report_tns -$side -digits 3" {tns \S+ (\S+)}]

    lassign [lindex [ranked_paths -path_delay $side -group_path_count 1] 0] - worst_from worst_to

    # ten worst paths across a tile edge, one to an endpoint
    set ranked [lrange [ranked_paths -through $boundary -path_delay $side -group_path_count 10] 0 9]
    if {![llength $ranked]} { flat_fail "no $check path crosses a tile edge" }
    set boundary_worst [lindex $ranked 0 0]

    puts $paths "$check, worst path: $worst_from -> $worst_to"
    puts $paths "$check, the ten worst paths across a tile edge (ps)"
    foreach path $ranked {
        lassign $path slack from to
        puts $paths [format "%9.1f  %s -> %s" $slack $from $to]
    }
    puts $paths ""
    report_checks -path_delay $side -through $boundary -format full_clock_expanded -digits 1 >> $::env(FLAT_PATHS).full

    puts $results "$::env(FLAT_NAME) $check worst $worst tns $total boundary $boundary_worst"
    puts [format "%s %s: worst %.1f ps, TNS %.1f ps, worst across a tile edge %.1f ps" \
        $::env(FLAT_NAME) $check $worst $total $boundary_worst]
    puts "$::env(FLAT_NAME) $check worst path: $worst_from -> $worst_to"
    if {$worst < 0} { lappend failed "$check [format %.1f $worst] ps" }
    if {$check eq "setup" && $worst < $::env(FLAT_SETUP_FLOOR)} {
        lappend under "[format %.1f $worst] ps against $::env(FLAT_SETUP_FLOOR) ps"
    }
}
close $results
close $paths

if {[llength $failed]} { flat_fail "negative slack: [join $failed {, }]" }
if {[llength $under]} { flat_fail "setup under the floor: [join $under {, }]" }
puts "PASS $::env(FLAT_NAME)"
