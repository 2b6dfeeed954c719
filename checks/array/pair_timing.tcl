proc array_fail {message} {
    puts "FAIL $::env(ARRAY_NAME): $message"
    exit 1
}

# inputs
set tech_lef $::env(ARRAY_TECH_LEF)
set engine_lef $::env(ARRAY_ENGINE_LEF)
set engine_lib $::env(ARRAY_ENGINE_LIB)
set top checks/array/engine_pair.v
foreach file [list $tech_lef $engine_lef $engine_lib $top] {
    if {![file isfile $file] || [file size $file] == 0} { array_fail "missing or empty input $file" }
}

read_lef $tech_lef
read_lef $engine_lef
read_liberty $engine_lib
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

# one line for each net and check: slack in ps, or none where no path is timed
set results [open $::env(ARRAY_RESULT) w]
set worst {}
set timed 0
foreach {net from to} $chain_nets {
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
        if {![dict exists $worst $check] || $slack < [lindex [dict get $worst $check] 0]} {
            dict set worst $check [list $slack $from $to]
        }
    }
}
close $results

# the worst path of each check in full
set paths $::env(ARRAY_PATHS)
file delete -force $paths
dict for {check path} $worst {
    lassign $path slack from to
    report_checks -through [get_pins $from] -to [get_pins $to] -path_delay [dict get {setup max hold min} $check] \
        -format full_clock_expanded -fields {capacitance slew} -digits 1 >> $paths
}
puts "$::env(ARRAY_NAME): $timed of [expr {2 * [llength $chain_nets] / 3}] setup and hold checks timed"
