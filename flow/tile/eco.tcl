source flow/common/libraries.tcl
read_db $env(IN_DB)
set ::clock_tree_built 1
source flow/tile/scenes.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M5 -clock M2-M5

set block [ord::get_db_block]
set rules $env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $env(SPEF_FILE)
read_spef $env(SPEF_FILE)
report_scenes

proc cell_states {block} {
    set states {}
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

# repair on extracted wires, with every placed cell held so that only new and resized
# cells move in legalization
set before [cell_states $block]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $env(SETUP_MARGIN)
repair_timing -hold -hold_margin $env(HOLD_MARGIN)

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
source flow/common/supply.tcl

# the wires of every net at a new, resized or moved cell are routed again
set after [cell_states $block]
set nets {}
dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
set removed 0
foreach name [dict keys $before] {
    if {![dict exists $after $name]} { incr removed }
}
set added [expr {[dict size $after] - [dict size $before] + $removed}]
puts "eco: $added cells added, $removed removed, [dict size $nets] nets routed again"
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $env(CONGESTION_REPORT)
detailed_route -output_drc $env(DRC_REPORT) -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1
check_antennas -report_file $env(ANTENNA_REPORT)

extract_parasitics -ext_model_file $rules
write_spef $env(SPEF_FILE)
read_spef $env(SPEF_FILE)
report_scenes

# slack above the setup floor goes to power, on the routed wires
source flow/common/vt_recovery.tcl
recover_vt $env(SETUP_FLOOR)
report_scenes

write_db $env(OUT_DB)
write_def $env(OUT_DEF)
