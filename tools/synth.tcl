set design $env(DESIGN)
set out $env(SYNTH_DIR)

read_liberty $env(LIBERTY_FILES)

# hardened blocks come last, since the first library sets the units
if {[info exists env(MACRO_LIBERTY_FILES)]} {
    read_liberty $env(MACRO_LIBERTY_FILES)
}

# scan flops come in with the layout's scan swap
set_dont_use [concat $env(DONT_USE) {SDFH* SDFL*}]

set_thread_count $env(THREADS)

if {[info exists env(BLACKBOXES)]} {
    foreach module $env(BLACKBOXES) {
        read_rtl -blackbox $module
    }
}
read_rtl -top $design $env(RTL_FILES)

# registers stay by name and polarity, so that the RTL check, the scan swap and the
# equivalence check find them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $env(SDC_FILE)

# the workload's activity sets sizes, structure and clock gates for power
if {[info exists env(ACTIVITY_VCD)]} {
    read_activity -scope $env(ACTIVITY_SCOPE) $env(ACTIVITY_VCD)
}
if {[info exists env(CLOCK_GATING_EXCEPT)]} {
    set_clock_gating -except $env(CLOCK_GATING_EXCEPT)
}

synthesize -seed 0 -goal power -stages $out/stages

write_netlist $out/$design.v
write_register_record $out/registers.tsv
report_design_area
report_results -power
report_wns
report_tns
report_checks -path_count 5
