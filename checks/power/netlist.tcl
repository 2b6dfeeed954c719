# the netlist of one layout stage, for a gate-level run

read_lef $env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef $env(CELL_LEF_FILES) {
    read_lef $lef
}
if {[info exists env(MACRO_LEF)]} {
    read_lef $env(MACRO_LEF)
}
read_def $env(IN_DEF)
# cells without function stay out of the run
set empty {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} {
            lappend empty [$cell getName]
        }
    }
}
write_verilog -remove_cells $empty $env(OUT_NETLIST)
