proc flat_fail {message} {
    puts "FAIL $::env(FLAT_NAME): $message"
    exit 1
}

# inputs, with no tile netlist where a tile is timed alone, and the tile's Liberty view in
# place of its netlist and parasitics where FLAT_TILE_LIBERTY names one
set liberty_files $::env(FLAT_LIBERTY)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set tile_count $::env(FLAT_TILE_COUNT)
set tile_view ""
if {[info exists ::env(FLAT_TILE_LIBERTY)]} { set tile_view $::env(FLAT_TILE_LIBERTY) }
set hierarchical [expr {$tile_count > 0 && $tile_view ne ""}]
set tile_files {}
if {$hierarchical} {
    set tile_files [list $tile_view]
} elseif {$tile_count > 0} {
    set tile_netlist $::env(FLAT_TILE_NETLIST)
    set tile_spef $::env(FLAT_TILE_SPEF)
    set tile_files [list $tile_netlist $tile_spef]
}
set sdc $::env(FLAT_SDC)
foreach file [list {*}$liberty_files $top_netlist $top_spef {*}$tile_files $sdc] {
    if {![file isfile $file] || [file size $file] == 0} { flat_fail "missing or empty input $file" }
}

# both levels' netlists, linked flat, or the top's alone with the tiles as cells
foreach liberty $liberty_files {
    read_liberty $liberty
}
if {$hierarchical} {
    read_liberty $tile_view
} elseif {$tile_count > 0} {
    read_verilog $tile_netlist
}
read_verilog $top_netlist
link_design $::env(FLAT_TOP)

set tiles [get_cells -filter "ref_name == $::env(FLAT_TILE_MODULE)" *]
if {[llength $tiles] != $tile_count} {
    flat_fail "[llength $tiles] instances of $::env(FLAT_TILE_MODULE), expected $tile_count"
}

# parasitics of the top, then the tile's once for each copy
read_spef $top_spef
if {!$hierarchical} {
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] $tile_spef
    }
}

# A driver or an input port without a wire or a load (an unused adder carry, say) keeps no
# parasitics, and is no fault. Any other unannotated driver means that a file was not read.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach name [split $annotation \n] {
    set name [string trim $name]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    set net ""
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
        set pin [get_ports $name]
        set net [get_nets -quiet $name]
    }
    if {$pin ne ""} {
        if {$net eq ""} continue
        if {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            && ![llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} continue
    }
    lappend unannotated $name
}
if {[llength $unannotated]} {
    flat_fail "[llength $unannotated] loaded drivers have no parasitics, first [lindex $unannotated 0]"
}
if {$hierarchical} {
    puts "parasitics: $top_spef, with [llength $tiles] tile instances timed as $tile_view"
} elseif {$tile_count > 0} {
    puts "parasitics: $top_spef, and $tile_spef on [llength $tiles] tile instances"
} else {
    puts "parasitics: $top_spef"
}

# constraints on the routed tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# spare flops have their clock pin tied low, so they are counted apart from the timed flops
proc is_spare {pin} {
    regexp {(^|/)spare_[^/]+/[^/]+$} $pin
}

# early and late clock arrival at every flop, clock gates and spares left out
proc flop_arrivals {} {
    set found [dict create]
    set spares 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[is_spare [get_full_name $pin]]} {
            incr spares
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            flat_fail "no clock arrives at [get_full_name $pin]"
        }
        dict set found [get_full_name $pin] [list $early $late]
    }
    if {![dict size $found]} { flat_fail "no flops found" }
    puts "flops: [dict size $found] timed, $spares spare flops left out"
    return $found
}

# the level of a flop: its tile instance, or the top
set tile_names [lmap tile $tiles { get_full_name $tile }]
proc flop_level {pin} {
    set head [lindex [split $pin /] 0]
    expr {$head in $::tile_names ? $head : "top"}
}

# The constraints take each port budget from the register nearest the mean clock arrival.
# Read flat, that mean counts the tiles' flops too, where the engine's own sign-off sees the
# tiles as timing models and counts the top's registers alone. Every port delay that has a
# reference pin is therefore set again from the top's register nearest the top's own mean.
set own [dict create]
set every [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[is_spare $name]} continue
    set time [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    foreach clock [get_property $pin clocks] {
        dict set every [get_name $clock] $name $time
        if {[flop_level $name] eq "top"} { dict set own [get_name $clock] $name $time }
    }
}

proc mean_of {times} { expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]} }

# {line clock pin port} of each port delay with a reference pin, as written back
proc referenced_delays {file} {
    set found {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} \
            $line -> - clock pin port]} {
            lappend found [list $line $clock $pin $port]
        }
    }
    close $channel
    return $found
}

set constraints_copy [file rootname $::env(FLAT_RESULT)].sdc
write_sdc $constraints_copy
set delays [referenced_delays $constraints_copy]
if {![llength $delays]} { flat_fail "no port delay with a reference pin in $constraints_copy" }

set reference [dict create]
foreach clock [lsort -unique [lmap delay $delays { lindex $delay 1 }]] {
    if {![dict exists $own $clock]} { flat_fail "$clock reaches no register of the top" }
    set times [dict get $own $clock]
    set mean [mean_of $times]
    set ranked [lmap {name time} $times { list [expr {abs($time - $mean)}] $name $time }]
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] - name time
    dict set reference $clock $name
    set taken {}
    foreach delay $delays {
        if {[lindex $delay 1] eq $clock} { lappend taken [lindex $delay 2] }
    }
    puts [format "%s reference %s: %s at %.1f ps, nearest the mean of the top's %d registers, %.1f ps" \
        $::env(FLAT_NAME) $clock $name $time [dict size $times] $mean]
    foreach pin [lsort -unique $taken] {
        if {![dict exists $every $clock $pin]} { flat_fail "port delays count $clock from $pin, which it does not reach" }
        puts [format "%s reference %s as read: %s at %.1f ps, nearest the mean of all %d, %.1f ps" \
            $::env(FLAT_NAME) $clock $pin [dict get $every $clock $pin] [dict size [dict get $every $clock]] \
            [mean_of [dict get $every $clock]]]
        set off [expr {abs([dict get $every $clock $pin] - $mean) - abs($time - $mean)}]
        if {$hierarchical && $off > 0.1} {
            flat_fail [format "the constraints count %s from %s, %.1f ps further from the top's mean than %s" \
                $clock $pin $off $name]
        }
    }
}

# With the tiles as timing models, the constraints already take the register nearest the
# mean of the top's own, as the engine's sign-off does, so their delays are kept as read.
if {$hierarchical} return

# The first delay of a port on each side replaces what was there. A reference pin is part
# of the delay's key, so with -add_delay the old delay would stay beside the new one.
set replaced [dict create]
foreach delay $delays {
    lassign $delay line clock pin port
    regexp {^(\S+)} $line -> command
    set key [list $command $port {*}[regexp -all -inline {\s-(?:min|max|rise|fall)(?=\s)} $line]]
    set chosen [dict get $reference $clock]
    set line [string map [list "-reference_pin \[get_pins {$pin}\]" "-reference_pin \[get_pins {$chosen}\]"] $line]
    if {![dict exists $replaced $key]} { set line [string map {" -add_delay" ""} $line] }
    dict set replaced $key 1
    uplevel #0 $line
}

# every delay must now name the chosen pin, and none may have been added
write_sdc $constraints_copy
set rewritten [referenced_delays $constraints_copy]
if {[llength $rewritten] != [llength $delays]} {
    flat_fail "[llength $rewritten] port delays with a reference pin after the change, [llength $delays] before"
}
foreach delay $rewritten {
    lassign $delay line clock pin
    if {$pin ne [dict get $reference $clock]} { flat_fail "a port delay still counts from $pin: $line" }
}
