# power of one level at a layout stage, on the activity of a gate-level run of the workload

read_lef $env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef $env(CELL_LEF_FILES) {
    read_lef $lef
}
if {[info exists env(MACRO_LEF)]} {
    read_lef $env(MACRO_LEF)
}
foreach liberty $env(POWER_LIBERTY_FILES) {
    read_liberty $liberty
}
if {[info exists env(MACRO_LIBERTY)]} {
    read_liberty $env(MACRO_LIBERTY)
}
read_def $env(IN_DEF)
read_sdc $env(SDC_FILE)
source $env(PLATFORM_DIR)/setRC.tcl

# wires: extracted where the stage is routed, estimated from placement before
if {[info exists env(SPEF)] && $env(SPEF) ne ""} {
    read_spef $env(SPEF)
} else {
    estimate_parasitics -placement
}

read_vcd -scope $env(VCD_SCOPE) $env(VCD)
report_power
report_power -instances [get_cells *] > $env(POWER_INSTANCES)
