source [file join [file dirname [info script]] read_flat.tcl]

set check $::env(FLAT_CHECKS)
set side [dict get {setup max hold min} $check]
set mode $::env(FLAT_MODE)
set session ${mode}_$::env(FLAT_CORNER)

# parts of each level by instance name
set parts [dict get {
    dcn_engine {
        u_builder top u_control top u_clocking top u_axi_clock_gate top u_spine top u_weight_loader top
        u_collector_west top u_collector_east top u_psum_output top u_hold top
        u_registers registers
    }
    mac_tile {
        reset_n_q inputs op_valid_q inputs op_first_q inputs op_last_q inputs op_bank_q inputs
        op_neighbors_q inputs op_coefficients_q inputs
        wr_valid_q inputs wr_bank_q inputs wr_index_q inputs wr_data_q inputs
        u_weight_store inputs u_framing inputs
        u_expansion lanes u_mac_array lanes
        u_accumulator accumulator
        u_result_queue results
    }
} $::env(FLAT_TOP)]

set classes [dict get {
    dcn_engine {{tile internal} {spine broadcast} collector port {register block} {top internal} {clock gates} scan}
    mac_tile {{operand and weight inputs} {expansion-to-MAC lanes} accumulator {result queue and outputs} {clock gates} scan}
} $::env(FLAT_TOP)]

proc is_port {name} { expr {[string first / $name] < 0} }

proc tile_of {name} { expr {[regexp {^(u_tile_[0-9]+)/} $name -> tile] ? $tile : ""} }

# part of the level's own logic, or a tile instance of the engine
proc part_of {name} {
    set tile [tile_of $name]
    if {$tile ne ""} { return $tile }
    if {[is_port $name] || ![regexp {^([^./\[$]+)} $name -> unit]} { return "" }
    expr {[dict exists $::parts $unit] ? [dict get $::parts $unit] : ""}
}

# Scan inputs and enables carry data only in shift, and so do the scan ports.
proc is_scan {start end} {
    expr {[regexp {/(SI|SE)$} $end] || [regexp {^(scan_in\[|scan_en$|test_mode$)} $start]
        || [regexp {^scan_out\[} $end]}
}

# enables of the clock gates that synthesis adds, which belong to no unit by name
proc is_gate_enable {end} { regexp {^clockgate\$_[0-9]+/ENA$} $end }

proc engine_class {start end start_clock end_clock} {
    if {[is_scan $start $end]} { return scan }
    if {[is_gate_enable $end]} { return "clock gates" }
    if {[is_port $start] || [is_port $end]} { return port }
    set from [part_of $start]
    set to [part_of $end]
    if {$from eq "" || $to eq ""} { return "" }
    if {"registers" in [list $from $to] || "axi_clk" in [list $start_clock $end_clock]} { return "register block" }
    set from_tile [string match u_tile_* $from]
    set to_tile [string match u_tile_* $to]
    if {$from_tile && $to_tile} { return [expr {$from eq $to ? "tile internal" : ""}] }
    if {$from_tile} { return collector }
    if {$to_tile} { return "spine broadcast" }
    return "top internal"
}

proc tile_class {start end start_clock end_clock} {
    if {[is_scan $start $end]} { return scan }
    if {[is_gate_enable $end]} { return "clock gates" }
    if {[is_port $start]} {
        if {$start eq "res_pop"} { return "result queue and outputs" }
        if {[regexp {^(op_data\[|wr_|rst_n$)} $start]} { return "operand and weight inputs" }
        return ""
    }
    if {[is_port $end]} {
        return [expr {[regexp {^(res_valid$|res_data\[|res_hold$|frame_error$)} $end] ? "result queue and outputs" : ""}]
    }
    if {[part_of $start] eq ""} { return "" }
    dict get {inputs {operand and weight inputs} lanes {expansion-to-MAC lanes} accumulator accumulator
        results {result queue and outputs} {} {}} [part_of $end]
}

set class_of [dict get {dcn_engine engine_class mac_tile tile_class} $::env(FLAT_TOP)]

proc clock_name {clock} { expr {$clock in {"" NULL} ? "" : [get_name $clock]} }

# {class slack startpoint endpoint} of each path
proc classified {args} {
    lmap end [find_timing_paths {*}$args -path_delay $::side -endpoint_path_count 1] {
        set start [get_full_name [get_property $end startpoint]]
        set finish [get_full_name [get_property $end endpoint]]
        set class [$::class_of $start $finish [clock_name [get_property $end startpoint_clock]] \
            [clock_name [get_property $end endpoint_clock]]]
        list $class [get_property $end slack] $start $finish
    }
}

# register pins by part, scan inputs and enables apart
set starts [dict create]
set ends [dict create]
set scan_ends [dict create]
foreach pin [all_registers -clock_pins] {
    if {[is_spare [get_full_name $pin]]} continue
    dict lappend starts [part_of [get_full_name $pin]] $pin
}
foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    if {[is_spare $name]} continue
    if {[regexp {/(SI|SE)$} $name]} {
        dict lappend scan_ends [part_of $name] $pin
    } else {
        dict lappend ends [part_of $name] $pin
    }
}

proc pins {groups names} {
    set found {}
    foreach name $names {
        if {[dict exists $groups $name]} { lappend found {*}[dict get $groups $name] }
    }
    return $found
}

# ports apart from the clock, scan ports apart
set inputs {}
set scan_inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[regexp {^(scan_in\[|scan_en$|test_mode$)} $name]} {
        lappend scan_inputs $port
    } elseif {$name ne "clk"} {
        lappend inputs $port
    }
}
set outputs {}
set scan_outputs {}
foreach port [all_outputs] {
    if {[regexp {^scan_out\[} [get_full_name $port]]} {
        lappend scan_outputs $port
    } else {
        lappend outputs $port
    }
}

# A query for each class keeps one class's worst paths from being hidden behind another
# class's path to the same endpoint.
set own_parts [lsort -unique [dict values $parts]]
set tile_names [lmap tile $tiles { get_full_name $tile }]
if {$mode eq "shift"} {
    set queries [list [list -to [concat {*}[dict values $scan_ends]]] [list -from $scan_inputs] [list -to $scan_outputs]]
} else {
    set queries [list [list -from $inputs] [list -to $outputs]]
    foreach part $own_parts {
        lappend queries [list -from [pins $starts $own_parts] -to [pins $ends $part]]
    }
    foreach tile $tile_names {
        lappend queries [list -from [pins $starts $tile] -to [pins $ends $tile]]
    }
    if {[llength $tiles]} {
        lappend queries [list -from [pins $starts $own_parts] -to [pins $ends $tile_names]] \
            [list -from [pins $starts $tile_names] -to [pins $ends $own_parts]] \
            [list -from [pins $starts registers]]
    }
}

# Tiles see the collector's queue heads one cycle late, so no path may leave a tile and
# enter one again.
if {[llength $tiles]} {
    set returning [find_timing_paths -path_delay $side -group_path_count 1 \
        -through [get_pins -of_objects $tiles -filter "direction == output"] \
        -to [concat [pins $ends $tile_names] [pins $scan_ends $tile_names]]]
    if {[llength $returning]} {
        set end [lindex $returning 0]
        flat_fail "a path leaves a tile and enters one again:\
            [get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
    }
}

# the worst path of every endpoint, then each query's worst, and each must fall in a class
set found [classified -group_path_count 10000000]
set counts [dict create]
foreach path $found {
    dict incr counts [lindex $path 0]
}
foreach query $queries {
    lappend found {*}[classified {*}$query -group_path_count 10]
}
set unknown [lsearch -all -inline -index 0 -exact $found ""]
if {[llength $unknown]} {
    lassign [lindex $unknown 0] - - start finish
    flat_fail "[llength $unknown] paths fit no class, first $start -> $finish"
}

# the worst path to each endpoint, by class
set worst [dict create]
foreach path $found {
    lassign $path class slack start finish
    if {![dict exists $worst $class $finish] || $slack < [lindex [dict get $worst $class $finish] 0]} {
        dict set worst $class $finish [list $slack $start $finish]
    }
}

if {$mode eq "shift"} {
    set listed {scan}
} else {
    set listed [lsearch -all -inline -not -exact $classes scan]
}
set rows [open $::env(FLAT_RESULT) w]
set failed {}
foreach class $listed {
    if {![dict exists $worst $class]} {
        lappend failed $class
        continue
    }
    set ranked [lrange [lsort -real -index 0 [dict values [dict get $worst $class]]] 0 9]
    foreach path $ranked {
        lassign $path slack start finish
        puts $rows [format "%-26s %-6s %-9s %10.1f  %s  %s" $class $check $session $slack $start $finish]
    }
    lassign [lindex $ranked 0] slack start finish
    puts [format "%s %s %s: worst %.1f ps, %s -> %s, and the worst path of %d endpoints" $::env(FLAT_NAME) \
        $check $class $slack $start $finish [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]]
}
close $rows

set others [dict filter $counts script {name count} { expr {$name ni $listed} }]
if {[dict size $others]} { puts "$::env(FLAT_NAME) endpoints of classes listed in the other mode: $others" }
if {[llength $failed]} { flat_fail "no path in [join $failed {, }]" }
puts "PASS $::env(FLAT_NAME)"
