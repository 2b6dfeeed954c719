source constraints/dcn_engine/func.sdc

# fault: the partial-sum output delays counted from the top's register with the latest clock
set_propagated_clock [all_clocks]
set latest ""
set latest_time ""
foreach pin [all_registers -clock_pins -rise_clock core_clk] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    if {"core_clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} continue
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time]} continue
    if {$latest eq "" || $time > $latest_time} {
        set latest $pin
        set latest_time $time
    }
}
set psum_outputs [get_ports {psum_valid psum_data[*] psum_last}]
set_output_delay -clock core_clk -reference_pin $latest -max $psum_delay $psum_outputs
set_output_delay -clock core_clk -reference_pin $latest -min 0 $psum_outputs
puts [format "reference moved to %s at %.1f ps" [get_full_name $latest] $latest_time]
