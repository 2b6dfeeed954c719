source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(ENGINE_RESULTS)/7_route.odb
set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC)
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] settings.tcl]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $::env(ENGINE_REPORTS)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $::env(ENGINE_RESULTS)/8_eco.before.spef
read_spef $::env(ENGINE_RESULTS)/8_eco.before.spef
tee -file $reports/eco.rpt -quiet {report_scenes}

proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# repair on extracted wires, with every placed cell held so that only new and
# resized cells move in legalization
set before [cell_states $block]
global_route -start_incremental

# The tiles' result pop fans out inside each tile to the entry gates of its result queue,
# whose paths keep the least setup slack of the tile's inputs. The spine's net of each tile
# column also loads the collector, and gave the tile pins up to 168 ps of slew, at which the
# tile alone kept 19 ps, under the floor. Each column's pair of pins gets a buffer of its own.
set tile_pops {}
foreach pin [get_pins u_tile_*/res_pop] {
  dict lappend tile_pops [get_full_name [get_nets -of_objects $pin]] $pin
}
set index 0
dict for {net pins} $tile_pops {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pins -buffer_name tile_pop_buffer_$index \
    -net_name tile_pop_net_$index
  incr index
}
puts "tile result pop: $index buffers"
repair_design
repair_timing -setup -setup_margin $::env(ENGINE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ENGINE_HOLD_MARGIN)

set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# the wires of every net at a new, resized or moved cell are routed again
set after [cell_states $block]
set nets {}
dict for {name state} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
set removed 0
foreach name [dict keys $before] {
  if {![dict exists $after $name]} {
    incr removed
  }
}
set added [expr {[dict size $after] - [dict size $before] + $removed}]
puts "eco: $added cells added, $removed removed, [dict size $nets] nets routed again"
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/8_eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set antennas [check_antennas -report_file $reports/8_eco.antenna.rpt]
puts "antenna violations: $antennas"

extract_parasitics -ext_model_file $rules
write_spef $::env(ENGINE_RESULTS)/8_eco.spef
read_spef $::env(ENGINE_RESULTS)/8_eco.spef
tee -file $reports/eco.rpt -quiet -append {report_scenes}

# slack above the setup floor goes to power, on the routed wires
source flow/common/vt_recovery.tcl
tee -file $reports/eco.rpt -quiet -append [list recover_vt $::env(ENGINE_SETUP_FLOOR)]
tee -file $reports/eco.rpt -quiet -append {report_scenes}

write_db $::env(ENGINE_RESULTS)/8_eco.odb
write_def $::env(ENGINE_RESULTS)/8_eco.def
