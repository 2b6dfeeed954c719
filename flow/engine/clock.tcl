source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(ENGINE_RESULTS)/4_place.odb
read_sdc $::env(ENGINE_SDC)
source [file join [file dirname [info script]] settings.tcl]

# a net named like an instance gets a suffix, because the SPEF name map then
# gives one name to both and the net reads as unextracted
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# trunk from the south pin up the centre channel, then both ways along the
# spine to the tile clock pins and the top's registers; each tile's own
# insertion delay comes from the max_clock_tree_path arcs of its Liberty
# model, and the builder balances the top's registers against it
set_wire_rc -clock -layer M6

# A skew bound of 50 ps leaves half of the engine's 100 ps for routing. Only
# the trunk gets the wide rule, since the builder would give every level one
# here (the tiles cover most of the core) and the spine has no tracks to spare
# for wide leaf nets.
set tree_skew 50
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -apply_ndr root_only {*}[router_tree_options $tree_skew]
detailed_placement
check_placement -verbose
global_connect

# port delays count from the registers' mean clock arrival once the tree is built
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] settings.tcl]
set_wire_rc -clock -layer M6
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_scenes

# repair in both modes at both corners; limits were repaired at placement,
# and a second pass here only cut long spine wires again
repair_timing -setup -setup_margin $::env(ENGINE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ENGINE_HOLD_MARGIN) {*}[router_hold_options]
detailed_placement
check_placement -verbose
global_connect

# insertion delay against the 595 ps budget
estimate_parasitics -placement
set reports $::env(ENGINE_REPORTS)
tee -variable latency -quiet {report_clock_latency -scenes func_ss -include_internal_latency -digits 1}
set insertion 0.0
foreach {line early late} [regexp -all -inline -line {^\s*([-\d.]+)\s+([-\d.]+)\s+latency$} $latency] {
  set insertion [expr {max($insertion, $late)}]
}
set summary [open $reports/clock.rpt w]
puts $summary $latency
puts $summary [format "insertion delay %.1f ps against a budget of 595 ps" $insertion]
close $summary
tee -file $reports/clock.rpt -quiet -append {report_clock_skew -scenes func_ss -include_internal_latency -digits 1}
tee -file $reports/clock.rpt -quiet -append {report_scenes}
tee -file $reports/clock.rpt -quiet -append {report_design_area}

write_db $::env(ENGINE_RESULTS)/5_clock.odb
write_def $::env(ENGINE_RESULTS)/5_clock.def
