proc model_fail {message} {
    puts "FAIL $::env(MODEL_CORNER): $message"
    exit 1
}

# inputs
set liberty_files [concat $::env(MODEL_LIBERTY) $::env(MODEL_TILE_LIBERTY)]
foreach file [list {*}$liberty_files $::env(MODEL_NETLIST) $::env(MODEL_SPEF) $::env(MODEL_SDC) $::env(MODEL_POINTS)] {
    if {![file isfile $file] || [file size $file] == 0} { model_fail "missing or empty input $file" }
}
source $::env(MODEL_POINTS)

foreach liberty $liberty_files {
    read_liberty $liberty
}
read_verilog $::env(MODEL_NETLIST)
link_design $::env(MODEL_TOP)

# The mode's constraints as the views read them, less the lines that the views leave
# out, and here also without the port delays and loads, which the characterization
# sets below. Loads go in before the parasitics, because a load set after read_spef is
# timed wrongly until the file is read again.
source flow/common/view_sdc.tcl
set dropped [lsearch -all -inline -not -exact [split $::env(MODEL_DROPPED) \n] {}]
write_view_sdc $::env(MODEL_SDC) $::env(MODEL_REPORT).view.sdc $dropped
set channel [open $::env(MODEL_REPORT).view.sdc]
set text {}
foreach line [split [read $channel] \n] {
    if {![regexp {^\s*(set_input_delay|set_output_delay|set_load)\s} $line]} { append text $line \n }
}
close $channel
set channel [open $::env(MODEL_REPORT).sdc w]
puts -nonewline $channel $text
close $channel
read_sdc $::env(MODEL_REPORT).sdc

set clock_port [get_ports $::env(MODEL_CLOCK_PORT)]
set clock [get_clocks $::env(MODEL_CLOCK)]
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ne $::env(MODEL_CLOCK_PORT)} { lappend inputs $port }
}
set outputs [all_outputs]

# characterization point, the table point that the model is read at
set_input_transition $clock_slew $clock_port
foreach port $inputs {
    set name [get_full_name $port]
    if {![dict exists $input_slews $name]} { model_fail "no slew point for $name" }
    set_input_transition [dict get $input_slews $name] $port
}
foreach port $outputs {
    set name [get_full_name $port]
    if {![dict exists $output_loads $name]} { model_fail "no load point for $name" }
    set_load -pin_load [dict get $output_loads $name] $port
}

read_spef $::env(MODEL_SPEF)
set_propagated_clock [all_clocks]

# a driver or an input port without a wire or a load keeps no parasitics; any other
# unannotated driver means that the file does not fit the netlist
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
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
        if {$net eq "" || $net eq "NULL"} continue
        if {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            && ![llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} continue
    }
    model_fail "loaded driver $name has no parasitics"
}

# every port from the ideal clock edge at the clock pin
set_input_delay 0 -clock $clock $inputs
set_output_delay 0 -clock $clock $outputs

set report [open $::env(MODEL_REPORT) w]
puts $report "mode $::env(MODEL_MODE)"
foreach liberty $liberty_files {
    puts $report "liberty $liberty"
}
puts $report "port $::env(MODEL_CLOCK_PORT) clock"
puts $report "clock [get_name $clock]"
puts $report "point clock_slew $clock_slew"
foreach port $inputs {
    set name [get_full_name $port]
    puts $report "port $name input"
    puts $report "point slew $name [dict get $input_slews $name]"
}
foreach port $outputs {
    set name [get_full_name $port]
    puts $report "port $name output"
    puts $report "point load $name [dict get $output_loads $name]"
}

# inputs that the mode holds constant
foreach port $inputs {
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} { puts $report "held [get_full_name $port] $value" }
}

proc query {report title args} {
    set command [list report_checks {*}$args -group_path_count 1 -endpoint_path_count 1 \
        -format full_clock_expanded -digits 3]
    with_output_to_variable text $command
    puts $report "query $title"
    puts $report [string trim $text]
    puts $report "end query"
}

# setup and hold of each input for a rise and a fall at the pin
foreach port $inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        query $report "setup $name $edge" -${edge}_from $port -path_delay max
        query $report "hold $name $edge" -${edge}_from $port -path_delay min
    }
}

# Port registers: the flops at the far ends of the port paths, tiles and clock gates
# left out, and so are the paths of the test inputs that the views leave out, which
# reach every scan flop.
set left_out [lsearch -all -inline -not -exact [split $::env(MODEL_LEFT_OUT)] {}]
set register_inputs {}
foreach port $inputs {
    if {[get_full_name $port] ni $left_out} { lappend register_inputs $port }
}
foreach name $left_out {
    if {[get_ports -quiet $name] eq ""} { model_fail "no input $name to leave out of the port registers" }
    puts $report "left_out $name"
}
set flops [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    dict set flops [get_full_name $cell] $pin
}
set registers [dict create]
foreach {option side objects} [list -from endpoint $register_inputs -to startpoint $outputs] {
    foreach end [find_timing_paths $option $objects -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set cell [get_full_name [get_cells -of_objects [get_property $end $side]]]
        if {[dict exists $flops $cell]} { dict set registers $cell [dict get $flops $cell] }
    }
}
if {![dict size $registers]} { model_fail "no port registers found" }
puts $report "latency registers [dict size $registers]"

# {side edge} mean clock arrival at the port registers, each edge from its clock's own
# edge time
proc mean_arrivals {registers} {
    set sums [dict create]
    dict for {cell pin} $registers {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} { model_fail "[get_full_name $pin] has [llength $clocks] clocks" }
        lassign [lmap time [[lindex $clocks 0] waveform] { sta::time_sta_ui $time }] rise_time fall_time
        foreach edge {rise fall} edge_time [list $rise_time $fall_time] {
            foreach side {early late} property [list arrival_min_$edge arrival_max_$edge] {
                set arrival [get_property $pin $property]
                if {![string is double -strict $arrival]} { model_fail "no clock arrives at [get_full_name $pin]" }
                set sum [expr {[dict exists $sums "$side $edge"] ? [dict get $sums "$side $edge"] : 0.0}]
                dict set sums "$side $edge" [expr {$sum + $arrival - $edge_time}]
            }
        }
    }
    dict map {key sum} $sums { expr {$sum / [dict size $registers]} }
}

# the mean as sign-off takes it, midway between early and late with the derates
set derated [mean_arrivals $registers]
foreach edge {rise fall} {
    puts $report [format "latency mean %s %.3f" $edge \
        [expr {([dict get $derated "early $edge"] + [dict get $derated "late $edge"]) / 2}]]
}

# minimum period of each clock, register to register paths with the derates and the
# setup uncertainty
with_output_to_variable text {report_clock_min_period}
foreach line [split [string trim $text] \n] {
    if {![regexp {^(\S+) period_min = (\S+) fmax = \S+$} $line -> name period]} {
        model_fail "cannot read the minimum period line: $line"
    }
    puts $report "period $name $period"
}

# Clock arrival and slew at every pin that its cell gives a minimum pulse width (flops,
# clock gates and tiles), against the edges of its clock. The arrivals carry the derates
# and no common path credit, because the model's one figure at its clock pin can't hold
# that credit.
set checked 0
dict for {lib_cell lib_pins} $pulse_pins {
    foreach cell [get_cells -quiet -filter "ref_name == $lib_cell" *] {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] ni $lib_pins} continue
            set clocks [get_property $pin clocks]
            if {[llength $clocks] > 1} { model_fail "[get_full_name $pin] has [llength $clocks] clocks" }
            foreach pin_clock $clocks {
                set times [lmap time [list [$pin_clock period] {*}[$pin_clock waveform]] { format %.3f [sta::time_sta_ui $time] }]
                set line [list pulse [get_full_name $pin] $lib_cell [get_property $pin lib_pin_name] [get_name $pin_clock] {*}$times]
                foreach property {arrival_max_rise arrival_min_rise arrival_max_fall arrival_min_fall
                        slew_max_rise slew_max_fall} {
                    set value [get_property $pin $property]
                    if {![string is double -strict $value]} { model_fail "no $property at [get_full_name $pin]" }
                    lappend line [format %.3f $value]
                }
                puts $report [join $line]
                incr checked
            }
        }
    }
}
if {!$checked} { model_fail "no clock pin with a minimum pulse width found" }

# The model leaves the derates of its delay arcs to the timer of the top, so clock to
# output and the clock tree paths are timed without them.
unset_timing_derate

foreach port $outputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        query $report "late $name $edge" -${edge}_to $port -path_delay max
        query $report "early $name $edge" -${edge}_to $port -path_delay min
    }
}

dict for {key mean} [mean_arrivals $registers] {
    puts $report [format "latency %s %.3f" $key $mean]
}
puts $report "done"
close $report
puts "$::env(MODEL_CORNER): [llength $inputs] inputs, [llength $outputs] outputs, [dict size $registers] port registers"
