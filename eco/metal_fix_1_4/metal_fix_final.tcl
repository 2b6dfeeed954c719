source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(ENGINE_BASE_DB)
source [file join [file dirname [info script]] metal_fix_connect.tcl]

# the wiring of the routing session, step by step, on the fix's nets
set tech [[ord::get_db] getTech]
set encoder [odb::new_dbWireEncoder]
set open 0
set channel [open $::env(METAL_FIX_WIRES)]
while {[gets $channel line] >= 0} {
  set values [lassign $line step]
  switch $step {
    net {
      if {$open} {
        $encoder end
      }
      set net [$block findNet [lindex $values 0]]
      if {![dict exists $touched [lindex $values 0]] || [$net getWire] ne "NULL"} {
        error "the routing session gives wiring to [lindex $values 0], which the fix did not touch"
      }
      $encoder begin [odb::dbWire_create $net]
      set open 1
    }
    path {
      $encoder newPath [$tech findLayer [lindex $values 0]] ROUTED
    }
    point {
      $encoder addPoint {*}$values
    }
    via {
      set via [$tech findVia [lindex $values 0]]
      if {$via ne "NULL"} {
        $encoder addTechVia $via
      } else {
        $encoder addVia [$block findVia [lindex $values 0]]
      }
    }
    rect {
      $encoder addRect {*}$values
    }
    default {
      error "$::env(METAL_FIX_WIRES): unknown step $step"
    }
  }
}
close $channel
if {$open} {
  $encoder end
}
dict for {name net} $touched {
  if {[$net getWire] eq "NULL"} {
    error "net $name of the fix has no wiring"
  }
}

set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC)
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] settings.tcl]
set_propagated_clock [all_clocks]

set results $::env(ENGINE_RESULTS)
set reports $::env(ENGINE_REPORTS)
set stage $::env(METAL_FIX_STAGE)

# the router's own rule check and antennas on the whole wiring
drt::check_drc -output_file $reports/${stage}.drc.rpt
set channel [open $reports/${stage}.drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "router rule violations: $markers"
set antennas [check_antennas -report_file $reports/${stage}.antenna.rpt]
puts "antenna violations: $antennas"
foreach net {VDD VSS} {
  check_power_grid -net $net
}

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/${stage}.spef
read_spef $results/${stage}.spef

# both modes, and every path through a pin that the fix connected
set pins {}
set channel [open $::env(METAL_FIX_LIST)]
foreach line [split [read $channel] "\n"] {
  if {[llength $line] == 3 && [string index $line 0] ne "#"} {
    lappend pins [lindex $line 0]/[lindex $line 1]
  }
}
close $channel
set report $reports/${stage}.rpt
tee -file $report -quiet {report_scenes}
tee -file $report -quiet -append {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1}
foreach scene {func_ss func_ff shift_ss shift_ff} {
  foreach delay {max min} {
    foreach pin $pins {
      tee -file $report -quiet -append \
        "report_checks -path_delay $delay -scenes $scene -through $pin -format full_clock_expanded -digits 1"
    }
  }
}

set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_db $results/${stage}.odb
write_def $results/${stage}.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $results/${stage}.v

if {$markers > 0 || $antennas > 0} {
  error "the changed engine has $markers router rule violations and $antennas antenna violations"
}
