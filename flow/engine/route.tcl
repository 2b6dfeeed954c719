source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(ENGINE_RESULTS)/5_clock.odb

# port delays count from the registers' mean clock arrival behind the tree
set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC)
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] settings.tcl]
set_propagated_clock [all_clocks]

set reports $::env(ENGINE_REPORTS)
tee -variable routing -quiet [list global_route -congestion_iterations 50 \
  -congestion_report_file $reports/congestion_first.rpt -verbose]
set report [open $reports/route.rpt w]
puts $report $routing
close $report

# no overflow anywhere, the spine included
proc overflow_of {routing} {
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $routing -> - - overflow]} {
    error "no congestion table in the global route's output"
  }
  return $overflow
}
set overflow [overflow_of $routing]
estimate_parasitics -global_routing
tee -file $reports/route.rpt -quiet -append {report_scenes}

# repair on the global routes' wires
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ENGINE_SETUP_MARGIN)

# Hold repair pads only the ends under the margin. Padding every end that
# meets it put a hold cell on nearly every collector and port bit, some 1,900
# in the spine, where about 30 ends were under the margin.
repair_timing -hold -hold_margin $::env(ENGINE_HOLD_MARGIN) {*}[router_hold_options]
detailed_placement
check_placement -verbose
global_connect
tee -variable rerouting -quiet [list global_route -end_incremental -congestion_report_file $reports/congestion.rpt]
set overflow [expr {max($overflow, [router_incremental_overflow $rerouting])}]

# antennas on the global routes, before the wires are laid
repair_antennas -ratio_margin 10
check_placement -verbose
write_guides $::env(ENGINE_RESULTS)/6_global_route.guide

estimate_parasitics -global_routing
tee -file $reports/route.rpt -quiet -append {report_scenes}
tee -file $reports/route.rpt -quiet -append {report_design_area}

write_def $::env(ENGINE_RESULTS)/6_global_route.def
if {$overflow > $::env(ENGINE_OVERFLOW_LIMIT)} {
  error "global route overflows by $overflow tracks, see $reports/congestion.rpt"
}
puts "global route overflow: $overflow tracks"

write_db $::env(ENGINE_RESULTS)/6_global_route.odb
