proc array_fail {message} {
    puts "FAIL chain registers: $message"
    exit 1
}

# the routed engine's netlist, its tiles as boxes
set netlist $::env(ARRAY_ENGINE_NETLIST)
set lef_files $::env(ARRAY_LEF_FILES)
set liberty_files $::env(ARRAY_LIBERTY_FILES)
foreach file [list $netlist {*}$lef_files {*}$liberty_files] {
    if {![file isfile $file] || [file size $file] == 0} { array_fail "missing or empty input $file" }
}
foreach lef $lef_files {
    read_lef $lef
}
foreach liberty $liberty_files {
    read_liberty $liberty
}
read_verilog $netlist
link_design dcn_engine

# the register behind each chain output and in front of each chain input
set registers [lmap cell [all_registers -cells] { get_full_name $cell }]
set chain_ports [get_ports {chain_in_data[*] chain_out_data[*] chain_hold_in chain_hold_out}]
set found [open $::env(ARRAY_REGISTERS) w]
foreach port $chain_ports {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "output"} {
        set pins [get_fanin -to $port -flat -startpoints_only]
    } else {
        set pins [get_fanout -from $port -flat -endpoints_only]
    }
    set cells [lsort -unique [lmap pin $pins { get_full_name [get_cells -of_objects $pin] }]]
    set flops {}
    foreach cell $cells {
        if {$cell in $registers} { lappend flops $cell }
    }
    if {[llength $flops] != 1 || [llength $cells] != 1} {
        array_fail "$name meets [llength $flops] registers and [llength $cells] cells, expected one register"
    }
    puts $found "$name [lindex $flops 0]"
}
close $found
puts "chain registers: [llength $chain_ports] ports, one register each"
