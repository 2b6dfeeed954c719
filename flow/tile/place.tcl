source flow/common/libraries.tcl
read_db $env(IN_DB)
source flow/common/timing.tcl
set_routing_layers -signal M2-M5 -clock M2-M5

# spare groups on a 4 by 4 grid over the core, so that every register has one within 20 um
source flow/common/spares.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set group_width [expr {round(2.2 * $dbu)}]
set index 0
for {set row 0} {$row < 4} {incr row} {
    for {set column 0} {$column < 4} {incr column} {
        set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / 4 - $group_width / 2}]
        set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / 4 - round(0.4 * $dbu)}]
        add_spare_group $block $index [expr {round($x)}] [expr {round($y)}] 1 $group_width
        incr index
    }
}
hold_spares

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
fix_spares $block
check_placement -verbose
source flow/common/supply.tcl

estimate_parasitics -placement
report_design_area
source flow/common/report_cells.tcl
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 -fields {fanout cap slew}

write_db $env(OUT_DB)
write_def $env(OUT_DEF)
write_verilog -remove_cells TAPCELL_ASAP7_75t_L $env(OUT_NETLIST)
