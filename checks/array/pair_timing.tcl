proc array_fail {message} {
    puts "FAIL $::env(ARRAY_NAME): $message"
    exit 1
}

# inputs
set tech_lef $::env(ARRAY_TECH_LEF)
set engine_lef $::env(ARRAY_ENGINE_LEF)
set engine_lib $::env(ARRAY_ENGINE_LIB)
set top checks/array/engine_pair.v
set link_lef $::env(ARRAY_LINK_LEF)
set link_liberty $::env(ARRAY_LINK_LIBERTY)
set wire_file $::env(ARRAY_WIRE_RC)
foreach file [list $tech_lef $engine_lef $engine_lib $top $link_lef $link_liberty $wire_file] {
    if {![file isfile $file] || [file size $file] == 0} { array_fail "missing or empty input $file" }
}

read_lef $tech_lef
read_lef $engine_lef
read_lef $link_lef
read_liberty $engine_lib
read_liberty $link_liberty
read_verilog $top
link_design engine_pair

# both engines R0, the east one at the west one's width, with no gap
set block [ord::get_db_block]
set master [[ord::get_db] findMaster dcn_engine]
set width [$master getWidth]
set height [$master getHeight]
$block setDieArea [odb::Rect die_area 0 0 [expr {2 * $width}] $height]
foreach {name x} [list u_west 0 u_east $width] {
    set inst [$block findInst $name]
    $inst setOrient R0
    $inst setOrigin $x 0
    $inst setPlacementStatus FIRM
}
write_def $::env(ARRAY_PAIR_DEF)

# one clock at both engines' clk pins, with the mode's case analysis
set mode $::env(ARRAY_MODE)
set period [dict get {func 1000 shift 10000} $mode]
create_clock -name core_clk -period $period [get_ports clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_case_analysis 1 [get_ports test_mode]
}

# the 73 chain nets, each from its driving pin to its load pin
set chain_nets {}
for {set bit 0} {$bit < 72} {incr bit} {
    lappend chain_nets "chain_data\[$bit\]" "u_west/chain_out_data\[$bit\]" "u_east/chain_in_data\[$bit\]"
}
lappend chain_nets chain_hold u_east/chain_hold_out u_west/chain_hold_in

# resistance and capacitance per um of a layer, as the kit's estimates give them
proc layer_rc {file layer} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set number {[0-9.]+(?:[eE][-+]?[0-9]+)?}
    if {![regexp "set_layer_rc -layer $layer -resistance ($number) -capacitance ($number)" $text -> resistance capacitance]} {
        array_fail "no resistance and capacitance of $layer in $file"
    }
    list $resistance $capacitance
}

# pin position in um
proc pin_place {instance pin} {
    set iterm [[$::block findInst $instance] findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} { array_fail "no pin $instance/$pin in the pair" }
    lassign [$iterm getAvgXY] found x y
    if {!$found} { array_fail "no shape of $instance/$pin" }
    set microns [$::block getDbUnitsPerMicron]
    list [expr {double($x) / $microns}] [expr {double($y) / $microns}]
}

proc pin_capacitance {pattern} {
    set pins [get_lib_pins $pattern]
    if {[llength $pins] != 1} { array_fail "[llength $pins] library pins $pattern" }
    get_property $pins capacitance
}

# The NPU joins each west scan_out bit to the same east scan_in bit, and the links are timed
# in shift. Their wire is assumed, because the NPU's layout is not known here. The engine's
# scan outputs are sized for 23 fF at most and its scan inputs for a slew of about 300 ps,
# which a bare link of 350 um on M4 exceeds several times over, so the NPU is assumed to
# buffer the link: a buffer at the west pin, and the Manhattan distance between the two pins
# cut into equal segments of at most ARRAY_LINK_SPACING um, each driven by its own buffer. A
# segment runs across on the first of ARRAY_WIRE_LAYERS and along on the second, with the
# kit's resistance and capacitance per um, and is given to the timer as a pi model with its
# Elmore delay.
set scan_links {}
set link_rows {}
lassign $::env(ARRAY_WIRE_LAYERS) across along
lassign [layer_rc $wire_file $across] across_resistance across_capacitance
lassign [layer_rc $wire_file $along] along_resistance along_capacitance
set cell $::env(ARRAY_LINK_CELL)
set spacing $::env(ARRAY_LINK_SPACING)
set buffer_load [pin_capacitance */$cell/A]
set assumption [format "scan links: %s at the west pin and every %s um at most along the Manhattan\
    distance between the pins, %s across (%.4f kohm/um, %.4f fF/um) and %s along (%.4f kohm/um, %.4f fF/um)\
    from %s, one pi model each segment" $cell $spacing $across $across_resistance $across_capacitance \
    $along $along_resistance $along_capacitance $wire_file]
puts "$::env(ARRAY_NAME) $assumption"

for {set bit 0} {$bit < 138} {incr bit} {
    set net "scan_link\[$bit\]"
    set from "u_west/scan_out\[$bit\]"
    set to "u_east/scan_in\[$bit\]"
    lassign [pin_place u_west "scan_out\[$bit\]"] from_x from_y
    lassign [pin_place u_east "scan_in\[$bit\]"] to_x to_y
    set dx [expr {abs($to_x - $from_x)}]
    set dy [expr {abs($to_y - $from_y)}]
    set count [expr {max(1, int(ceil(($dx + $dy) / $spacing)))}]
    set resistance [expr {($dx * $across_resistance + $dy * $along_resistance) / $count}]
    set capacitance [expr {($dx * $across_capacitance + $dy * $along_capacitance) / $count}]

    # the buffers in order from the west pin, each segment from a buffer's output
    disconnect_pin $net $to
    set previous $net
    set drivers {}
    for {set index 0} {$index < $count} {incr index} {
        set buffer "npu_scan_${bit}_$index"
        make_instance $buffer $cell
        connect_pin $previous $buffer/A
        set previous "npu_scan_${bit}_${index}_out"
        make_net $previous
        connect_pin $previous $buffer/Y
        lappend drivers $buffer/Y
    }
    connect_pin $previous $to

    set east_load [pin_capacitance "dcn_engine/scan_in\[$bit\]"]
    for {set index 0} {$index < $count} {incr index} {
        if {$index + 1 < $count} {
            set load_pin "npu_scan_${bit}_[expr {$index + 1}]/A"
            set load $buffer_load
        } else {
            set load_pin $to
            set load $east_load
        }
        set driver [get_pins [lindex $drivers $index]]
        set elmore [expr {$resistance * ($capacitance / 2 + $load)}]
        sta::set_pi_model $driver [expr {$capacitance / 2}] $resistance [expr {$capacitance / 2}]
        sta::set_elmore $driver [get_pins $load_pin] $elmore
    }
    lappend scan_links $net $from $to
    lappend link_rows [list $net $to [expr {$dx + $dy}] $count $resistance $capacitance $elmore]
}

# one line for each net and check: slack in ps, or none where no path is timed
set results [open $::env(ARRAY_RESULT) w]
set worst {}
set timed 0
set timed_nets $chain_nets
if {$mode eq "shift"} { lappend timed_nets {*}$scan_links }
foreach {net from to} $timed_nets {
    set group [expr {[string match scan_link* $net] ? "scan" : "chain"}]
    foreach {check side} {setup max hold min} {
        set ends [find_timing_paths -through [get_pins $from] -to [get_pins $to] -path_delay $side]
        if {![llength $ends]} {
            puts $results "$net $check none"
            continue
        }
        set end [lindex $ends 0]
        set slack [get_property $end slack]
        set start [get_full_name [get_property $end startpoint]]
        puts $results [format "%s %s %.1f %s %s %s" $net $check $slack $start $from $to]
        incr timed
        set key [list $group $check]
        if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $slack $from $to]
        }
    }
}
close $results

# each link as assumed: length, buffers, resistance, capacitance and Elmore delay of its last
# segment, and the slew at the east pin
set wires [open $::env(ARRAY_WIRES) w]
puts $wires "assumption $assumption"
foreach row $link_rows {
    lassign $row net to length count resistance capacitance elmore
    puts $wires [format "%s %.2f %d %.3f %.2f %.1f %.1f" $net $length $count $resistance $capacitance $elmore \
        [get_property [get_pins $to] slew_max]]
}

# The links and the pins where the engines abut must meet the limits of every pin on them,
# or their timing is read off the edge of the tables.
set link_pins [dict create]
foreach {net from to} $scan_links {
    dict set link_pins $from 1
    dict set link_pins $to 1
}
foreach pin [get_pins -of_objects [get_cells npu_scan_*]] { dict set link_pins [get_full_name $pin] 1 }
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators -digits 1 }
set on_links {}
set elsewhere {}
set kind ""
foreach line [split $limits \n] {
    if {[regexp {^max (slew|capacitance)$} [string trim $line] -> kind]} continue
    if {![string match "*VIOLATED*" $line]} continue
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} [string trim $line] -> pin limit value]} {
        array_fail "cannot read the limit report line '$line'"
    }
    set text "$pin max $kind $value, limit $limit"
    if {[dict exists $link_pins $pin]} { lappend on_links $text } else { lappend elsewhere $text }
}
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] != [llength $on_links] + [llength $elsewhere]} {
    array_fail "the limit report does not give every violation"
}
close $wires
foreach text $on_links { puts "$::env(ARRAY_NAME) limit on a scan link: $text" }
foreach text $elsewhere { puts "$::env(ARRAY_NAME) limit between the engines: $text" }
if {[llength $on_links] + [llength $elsewhere]} {
    array_fail "[llength $on_links] limit violations on the scan links and [llength $elsewhere] between the engines,\
        first [lindex [concat $on_links $elsewhere] 0]"
}

# the worst path of each group and check in full
set paths $::env(ARRAY_PATHS)
file delete -force $paths
dict for {key path} $worst {
    lassign $key group check
    lassign $path slack from to
    report_checks -through [get_pins $from] -to [get_pins $to] -path_delay [dict get {setup max hold min} $check] \
        -format full_clock_expanded -fields {capacitance slew} -digits 1 >> $paths
}
puts "$::env(ARRAY_NAME): $timed of [expr {2 * [llength $timed_nets] / 3}] setup and hold checks timed"
