source [file join [file dirname [info script]] read_flat.tcl]

# {kind pin limit value slack} of each row of a limit report, kinds as slew, capacitance and fanout
proc limit_rows {command} {
    with_output_to_variable text $command
    set rows {}
    set kind ""
    foreach line [split $text \n] {
        set line [string trim $line]
        if {[regexp {^max (slew|capacitance|fanout)$} $line -> kind]} continue
        if {$line eq "" || [regexp {^Pin\s+Limit\s} $line] || [regexp {^-+$} $line]} continue
        if {$kind eq "" || ![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \((MET|VIOLATED)\)$} $line -> pin limit value slack]} {
            flat_fail "unparsed line in the output of $command: $line"
        }
        lappend rows [list $kind $pin $limit $value $slack]
    }
    return $rows
}

proc kind_rows {rows kind} { lsearch -all -inline -index 0 -exact $rows $kind }

# every pin against the cells' Liberty limits and any limit of the constraints
set checks {-max_slew -max_capacitance -max_fanout}
set violators [limit_rows [list report_check_types {*}$checks -violators -digits 1]]
set worst [limit_rows [list report_check_types {*}$checks -digits 1]]
foreach kind {slew capacitance} {
    if {![llength [kind_rows $worst $kind]]} { flat_fail "no max $kind check in the limit report" }
}

# each net that crosses a tile edge, named as the top sees it, with the tile pins on it
set edge_nets [dict create]
foreach pin [get_pins -of_objects $tiles] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    dict lappend edge_nets [get_full_name $net] [get_full_name $pin]
}
if {![dict size $edge_nets]} { flat_fail "no net crosses a tile edge" }

# a net that the mode's case analysis holds at 0 or 1
proc is_constant {net} {
    set pin [lindex [get_pins -of_objects $net -filter "is_hierarchical == 0"] 0]
    if {$pin eq ""} { return 0 }
    with_output_to_variable text {report_constant $pin}
    expr {[lindex $text 1] in {0 1}}
}

# The report for one net covers the flat net through both levels, so a tile pin's wire inside
# the tile is held to its loads' limits together with the top's part. The timer checks no
# load on a constant net, so such a net is ranked by its slew alone.
set edges {}
set constant 0
dict for {net pins} $edge_nets {
    set rows [limit_rows [list report_check_types -max_slew -max_capacitance -net [get_nets $net] -digits 1]]
    set slew [lindex [kind_rows $rows slew] 0]
    set capacitance [lindex [kind_rows $rows capacitance] 0]
    if {$slew eq "" || $capacitance eq ""} {
        if {![is_constant [get_nets $net]]} { flat_fail "no slew or capacitance check on $net, which crosses a tile edge" }
        incr constant
        if {$slew eq ""} continue
        set capacitance {- - - -}
    }
    lassign $slew - - slew_limit slew_value
    lassign $capacitance - - cap_limit cap_value
    set margin [expr {1 - $slew_value / $slew_limit}]
    if {$cap_limit ne "-"} { set margin [expr {min($margin, 1 - $cap_value / $cap_limit)}] }
    lappend edges [list $margin $net $slew_value $slew_limit $cap_value $cap_limit $pins]
}
set edges [lsort -real -index 0 $edges]

# the tile pin that each violating pin's net crosses, if any
set edge_of_pin [dict create]
foreach edge $edges {
    set net [lindex $edge 1]
    foreach row [limit_rows [list report_check_types -max_slew -max_capacitance -net [get_nets $net] -violators -digits 1]] {
        dict set edge_of_pin [lindex $row 1] [lindex $edge 6]
    }
}

# A hierarchical pin sits inside its net's wire, where the timer computes no slew, so each tile
# input's flat slew is the worst, over both edges, at the cells that it drives in that instance.
set pin_slews {}
foreach pin [get_pins -of_objects $tiles -filter "direction == input"] {
    set name [get_full_name $pin]
    set inner [get_nets -quiet $name]
    if {$inner eq ""} { flat_fail "no net inside the tile behind $name" }
    set slews {}
    foreach load [get_pins -quiet -of_objects $inner -filter "direction == input && is_hierarchical == 0"] {
        lappend slews [get_property $load slew_max_rise] [get_property $load slew_max_fall]
    }
    if {![llength $slews]} { flat_fail "$name drives no cell" }
    foreach slew $slews {
        if {![string is double -strict $slew]} { flat_fail "no slew at a load of $name" }
    }
    lassign [split $name /] instance port
    lappend pin_slews [list $port $instance [tcl::mathfunc::max {*}$slews]]
}

set results [open $::env(FLAT_RESULT) w]
puts $results [list session flat $::env(FLAT_MODE)]
puts $results [list layout $top_netlist $top_spef $tile_files]
set failed {}
foreach kind {slew capacitance fanout} {
    set count [llength [kind_rows $violators $kind]]
    set row [lindex [kind_rows $worst $kind] 0]
    if {$row eq ""} {
        puts $results [list limit $kind 0 - - -]
        puts "$::env(FLAT_NAME) max $kind: no limit set"
        continue
    }
    lassign $row - pin limit value
    puts $results [list limit $kind $count $pin $value $limit]
    puts "$::env(FLAT_NAME) max $kind: $count violators, worst $value at $pin (limit $limit)"
    if {$count} { lappend failed "$count over the $kind limit" }
}
foreach row $violators {
    lassign $row kind pin limit value
    set crossing [expr {[dict exists $edge_of_pin $pin] ? [dict get $edge_of_pin $pin] : "-"}]
    puts $results [list violator $kind $pin $value $limit $crossing]
    puts "$::env(FLAT_NAME) over the $kind limit: $pin $value (limit $limit), tile pins $crossing"
}
foreach edge [lrange $edges 0 9] {
    lassign $edge - net slew slew_limit cap cap_limit pins
    puts $results [list edge $net $slew $slew_limit $cap $cap_limit $pins]
}
foreach entry $pin_slews {
    lassign $entry port instance slew
    puts $results [list slew $port $instance [format %.1f $slew]]
}
close $results

lassign [lindex $edges 0] margin net
puts [format "%s edge nets: %d, %d of them constant, least margin %.1f%% of a limit on %s" $::env(FLAT_NAME) \
    [dict size $edge_nets] $constant [expr {100 * $margin}] $net]
if {[llength $failed]} { flat_fail [join $failed {, }] }
puts "PASS $::env(FLAT_NAME)"
