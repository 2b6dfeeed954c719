source flow/common/libraries.tcl
read_db $env(IN_DB)

if {[info exists env(ABSTRACT_LEF)]} {
    write_abstract_lef $env(ABSTRACT_LEF)
}

if {[info exists env(ABSTRACT_LIB)]} {
    source $env(VIEW_HOOKS)
    source flow/common/view_sdc.tcl
    source flow/common/port_latency.tcl
    write_view_sdc $env(ABSTRACT_CONSTRAINTS) $env(ABSTRACT_SDC)

    # parasitics before the constraints, because the port delays take their reference
    # register from the clock arrivals when the constraints are read
    read_spef $env(ABSTRACT_SPEF)
    set ::clock_tree_built 1
    read_sdc $env(ABSTRACT_SDC)
    set_propagated_clock [all_clocks]

    report_parasitic_annotation
    report_clock_latency -digits 1
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    write_timing_model -library_name $env(DESIGN)_$env(ABSTRACT_CORNER) $env(ABSTRACT_LIB)
    write_port_latency $env(ABSTRACT_LIB) [get_ports clk] $env(ABSTRACT_LEFT_OUT)
}
