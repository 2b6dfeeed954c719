# Parasitics of a routed level as the sign-off command extracts them, with the kit's rules
# and its via resistances, in one file for every corner. The router's own extraction reads
# the same layout with other values, so the timing views use this one.
foreach liberty $::env(LIBERTY_FILES) {
    read_liberty $liberty
}
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef [concat $::env(CELL_LEF_FILES) $::env(EXTRACT_LEF_FILES)] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
