source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(ENGINE_RESULTS)/8_eco.odb
set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC)
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] settings.tcl]
set_propagated_clock [all_clocks]

# An abutted neighbor's outer M9 strap lies across the west or east edge, so a
# strap nearer an edge than half the 1.0 um spacing of wide M9 would break the
# rule there. The grid's outer straps are 0.02 and 0.34 um from the edges,
# carry no bump, and are taken out with their vias to M8.
set block [ord::get_db_block]
set die [$block getDieArea]
set clearance [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
proc top_layer_of {sbox} {
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  [$via getTopLayer] getName
}
set removed {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    set spans {}
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} {
        continue
      }
      if {[$sbox xMin] - [$die xMin] < $clearance || [$die xMax] - [$sbox xMax] < $clearance} {
        lappend spans [list [$sbox xMin] [$sbox xMax]]
        lappend removed "[$net getName] at [expr {([$sbox xMin] + [$sbox xMax]) / 2}]"
        odb::dbSBox_destroy $sbox
      }
    }
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [top_layer_of $sbox] ne "M9"} {
        continue
      }
      foreach span $spans {
        if {[$sbox xMin] >= [lindex $span 0] && [$sbox xMax] <= [lindex $span 1]} {
          odb::dbSBox_destroy $sbox
          break
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M9"
          && ([$box xMin] - [$die xMin] < $clearance || [$die xMax] - [$box xMax] < $clearance)} {
        odb::dbBox_destroy $box
      }
    }
  }
}
if {[llength $removed] != 2} {
  error "expected the two outer M9 straps near the edges, found [llength $removed]: $removed"
}
puts "outer M9 straps taken out: [join $removed {, }]"

# fill every gap in the rows, each threshold voltage with its own fillers;
# decap cells stay out, because placed after routing their metal can break
# spacing to the wires
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# the router's own rule check on the finished wiring, fixed wires included
set reports $::env(ENGINE_REPORTS)
drt::check_drc -output_file $reports/9_final.drc.rpt
set channel [open $reports/9_final.drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "router rule violations: $markers"
set antennas [check_antennas -report_file $reports/9_final.antenna.rpt]
puts "antenna violations: $antennas"
foreach net {VDD VSS} {
  check_power_grid -net $net
}

set results $::env(ENGINE_RESULTS)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/9_final.spef
read_spef $results/9_final.spef

set report $reports/final.rpt
tee -file $report -quiet {report_design_area}
tee -file $report -quiet -append {report_cell_usage}
tee -file $report -quiet -append {report_scenes}
tee -file $report -quiet -append {report_clock_latency -scenes func_ss -include_internal_latency -digits 1}
tee -file $report -quiet -append {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1}
tee -file $report -quiet -append {report_checks -path_delay max -scenes func_ss -format full_clock_expanded -digits 1}
tee -file $report -quiet -append {report_checks -path_delay min -scenes func_ff -format full_clock_expanded -digits 1}
tee -file $report -quiet -append {report_checks -path_delay min -scenes shift_ff -format full_clock_expanded -digits 1}

write_db $results/9_final.odb
write_def $results/9_final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $results/9_final.v

if {$markers > 0 || $antennas > 0} {
  error "the finished engine has $markers router rule violations and $antennas antenna violations"
}
