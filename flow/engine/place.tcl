source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(ENGINE_RESULTS)/3_scan.odb
read_sdc $::env(ENGINE_SDC)
source [file join [file dirname [info script]] settings.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# spine between the tile rows
set spine_bottom 0
set spine_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mac_tile"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > [[$block getDieArea] yMax] / 2} {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  } else {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  }
}

# cells by name, without the escapes of the netlist
proc cells_matching {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

proc bit_of {inst} {
  if {[regexp {\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> bit]} {
    return $bit
  }
  return 0
}

# x span of a tile's pins of one bus
proc pin_span {tile bus} {
  set left {}
  set right {}
  foreach iterm [$tile getITerms] {
    if {[string match "$bus\\\[*" [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend left [$box xMin]
      lappend right [$box xMax]
    }
  }
  return [list [tcl::mathfunc::min {*}$left] [tcl::mathfunc::max {*}$right]]
}

# spine rows, bottom up
set spine_rows {}
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {$y >= $spine_bottom && $y < $spine_top} {
    lappend spine_rows [list $y [$row getOrient]]
  }
}
set spine_rows [lsort -unique -integer -index 0 $spine_rows]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_left [[$block getCoreArea] xMin]

# Registers of a unit are set out evenly over a box of the spine, column by
# column from the bottom row, in the order given, and held there through global
# placement, so that the logic around them follows; they are freed before repair.
# Each row's columns are shifted by a quarter pitch from the row below, because
# registers stacked straight up every row close M2 across the whole spine.
proc arrange {name box insts} {
  lassign $box left bottom right top
  set rows [lmap row $::spine_rows {expr {[lindex $row 0] >= $bottom && [lindex $row 0] < $top ? $row : [continue]}}]
  set columns [expr {([llength $insts] + [llength $rows] - 1) / [llength $rows]}]
  set pitch [expr {double($right - $left) / ($columns + 0.75)}]
  set index 0
  foreach inst $insts {
    set column [expr {$index / [llength $rows]}]
    set row [expr {$index % [llength $rows]}]
    lassign [lindex $rows $row] y orient
    set x [expr {$left + ($column + 0.25 * ($row % 4)) * $pitch}]
    set x [expr {$::core_left + (int($x - $::core_left) / $::site_width) * $::site_width}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend ::arranged $inst
    incr index
  }
  puts [format "arranged %-20s %4d cells in %2d columns, x %7.2f to %7.2f um" $name [llength $insts] $columns \
    [expr {double($left) / $::dbu}] [expr {double($right) / $::dbu}]]
}

# the same over several boxes, each taking a share of the list by its width
proc arrange_spread {name boxes insts} {
  set total 0
  foreach box $boxes {
    incr total [expr {[lindex $box 2] - [lindex $box 0]}]
  }
  set start 0
  set width 0
  foreach box $boxes {
    incr width [expr {[lindex $box 2] - [lindex $box 0]}]
    set end [expr {[llength $insts] * $width / $total}]
    arrange $name $box [lrange $insts $start $end-1]
    set start $end
  }
}

proc by_bit {insts} {
  return [lsort -command {apply {{a b} {expr {[bit_of $a] - [bit_of $b]}}}} $insts]
}

# Queues shift each entry into the next and load all entries from one input,
# so their registers are set out bit by bit: every entry of a bit, with that
# bit's port register and stages, lies together, and only the few controls
# run across the unit.
proc bit_major {groups} {
  set keyed {}
  set stage 0
  foreach {pattern width} $groups {
    foreach inst [cells_matching $pattern] {
      set bit [bit_of $inst]
      lappend keyed [list [expr {($bit % $width) * 1000 + $stage + $bit / $width}] $inst]
    }
    incr stage 100
  }
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

# x span of a tile's collector slot: its result pins and a margin either side
proc slot_edges {tile} {
  lassign [pin_span [$::block findInst $tile] res_data] left right
  return [list [expr {$left - $::slot_margin}] [expr {$right + $::slot_margin}]]
}

# collector slot k of each half lies beside tile k's result pins, in the half
# of the spine next to that tile, so that its load wires rise straight into
# the tile and only the shift bus runs along the spine
set slot_bits 112
set spine_middle [expr {$spine_bottom + ([llength $spine_rows] / 2) * $row_height}]
set slot_margin [expr {round(6 * $dbu)}]
foreach {half first} {west 0 east 8} {
  set slots [dict create]
  foreach inst [cells_matching "^u_collector_$half\\.slot_data_q\\\["] {
    dict lappend slots [expr {[bit_of $inst] / $slot_bits}] $inst
  }
  for {set slot 0} {$slot < 8} {incr slot} {
    set tile [format "u_tile_%02d" [expr {$first + $slot}]]
    lassign [slot_edges $tile] left right
    if {[[$block findInst $tile] getOrient] eq "R0"} {
      set box [list $left $spine_middle $right $spine_top]
    } else {
      set box [list $left $spine_bottom $right $spine_middle]
    }
    arrange collector_${half}_$slot $box [by_bit [dict get $slots $slot]]
  }
}

# spine stages: the chain input register and the west stages at the west end
# beside the select, so that their buses run east once, and the chain output
# register at the east end
set stage_width [expr {round(8 * $dbu)}]
set west_edge [[$block getCoreArea] xMin]
set east_edge [[$block getCoreArea] xMax]
arrange west_stages [list $west_edge $spine_bottom [expr {$west_edge + $stage_width}] $spine_top] \
  [concat [by_bit [cells_matching {^u_spine\.chain_in_q}]] [by_bit [cells_matching {^u_spine\.west_}]]]
arrange chain_output [list [expr {$east_edge - $stage_width / 2}] $spine_bottom $east_edge $spine_top] \
  [by_bit [cells_matching {^u_spine\.out_}]]

# the beat builder's last stages beside the select, in the gaps between the
# west stages and the collector slots of the three outer west columns, the
# output register first
lassign [slot_edges u_tile_06] west_fourth_left west_fourth_right
lassign [slot_edges u_tile_04] west_third_left west_third_right
lassign [slot_edges u_tile_02] west_second_left -
set builder [concat [by_bit [cells_matching {^u_builder\.beat_data_q}]] \
  [bit_major [list {^u_builder\.u_response_queue\.data_q} 32 {^u_builder\.u_coefficient_queue\.data_q} 41]] \
  [cells_matching {^u_builder\.u_coefficient\.}]]
arrange_spread builder [list \
  [list [expr {$west_edge + $stage_width}] $spine_bottom $west_fourth_left $spine_top] \
  [list $west_fourth_right $spine_bottom $west_third_left $spine_top] \
  [list $west_third_right $spine_bottom $west_second_left $spine_top]] $builder

# the register block's reset port register right above its pin, so that the
# pin's wire rises over the tile on M7 and is not dragged along the spine
set reset_pin [lindex [[lindex [[$block findBTerm reg_rst_n] getBPins] 0] getBoxes] 0]
set reset_x [expr {([$reset_pin xMin] + [$reset_pin xMax]) / 2}]
arrange register_reset [list [expr {$reset_x - $dbu}] $spine_bottom [expr {$reset_x + $dbu}] [expr {$spine_bottom + 2 * $row_height}]] \
  [cells_matching {^u_clocking\.register_reset_port_q}]

# The weight loader, both write stages among them, sits in the second east
# column under its pins, because the west half is filled by the beat builder,
# the register block and the west collector. The west write stage's bus then
# runs once over the west half and the east stage's once over the east half.
# The east operand stage and the partial-sum queue lie at the centre.
lassign [slot_edges u_tile_00] - centre_left
lassign [slot_edges u_tile_08] centre_right east_first
lassign [slot_edges u_tile_10] east_second east_third
lassign [slot_edges u_tile_12] east_fourth -
set queue_width 66
set psum_width 113
arrange centre [list $centre_left $spine_bottom $centre_right $spine_top] \
  [concat [by_bit [cells_matching {^u_spine\.east_}]] \
    [bit_major [list {^u_psum_output\.u_psum_queue\.data_q} $psum_width]] \
    [cells_matching {^u_psum_output\.(?!u_psum_queue\.data_q)}]]
set loader [bit_major [list {^u_weight_loader\.u_weight_port\.data_q} $queue_width \
  {^u_weight_loader\.u_weight_queue\.data_q} $queue_width \
  {^u_weight_loader\.west_data_q} $queue_width {^u_weight_loader\.east_data_q} $queue_width]]
set loader [concat $loader [cells_matching {^u_weight_loader\.(?!u_weight_port\.data_q|u_weight_queue\.data_q|west_data_q|east_data_q)}]]
arrange_spread weight_loader [list [list $east_first $spine_bottom $east_second $spine_top] \
  [list $east_third $spine_bottom $east_fourth $spine_top]] $loader

# Broadcast buses: each bit's net is cut into a chain with one buffer per
# tile column, and every buffer stands in the channel north of the spine on
# the column's near side. The trunk between two buffers then runs on M6 over
# the north tiles, which use only M1 to M5, and only the short stubs down to
# each column's pins stay in the spine. The chains are built before global
# placement and kept from the repairs.
set tile_columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mac_tile" && [$inst getOrient] eq "R0"} {
    lappend tile_columns [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set tile_columns [lsort -integer -index 0 $tile_columns]
set chain_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set chain_width [$chain_master getWidth]
set chain_nets {}
set chain_ends {}

# The grid's M8 stripes next to the spine carry via stacks down to every tile
# strap, which close M6 over the tiles along the stripe, so the chains use the
# free band beyond the first stripe pair: the operand chains north of the
# spine, the write chains south of it.
set stripes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M8"} {
        lappend stripes [list [$sbox yMin] [$sbox yMax]]
      }
    }
  }
}
set north_band [lindex [lsort -integer [lmap stripe $stripes {expr {[lindex $stripe 0] > $spine_top ? [lindex $stripe 1] : [continue]}}]] 1]
set south_band [lindex [lsort -integer -decreasing [lmap stripe $stripes {expr {[lindex $stripe 1] < $spine_bottom ? [lindex $stripe 0] : [continue]}}]] 1]
set north_band [expr {(($north_band - $spine_top + $row_height - 1) / $row_height) * $row_height + $spine_top}]
set south_band [expr {$spine_bottom - (($spine_bottom - $south_band + $row_height - 1) / $row_height) * $row_height}]

# next free spot in channel k, between columns k-1 and k, filled row by row
# away from the spine; the end caps of each row take a site on either side
proc channel_spot {channel side} {
  global channel_used tile_columns row_height chain_width site_width north_band south_band
  set left [expr {[lindex $tile_columns $channel-1 1] + 6 * $site_width}]
  set right [expr {[lindex $tile_columns $channel 0] - 6 * $site_width}]
  set per_row [expr {($right - $left) / $chain_width}]
  set index [incr channel_used($channel,$side)]
  incr index -1
  set row [expr {$index / $per_row}]
  set x [expr {$left + ($index % $per_row) * $chain_width}]
  if {$side eq "north"} {
    set y [expr {$north_band + $row * $row_height}]
  } else {
    set y [expr {$south_band - ($row + 1) * $row_height}]
  }
  foreach row_object [$::block getRows] {
    if {[lindex [$row_object getOrigin] 1] == $y} {
      return [list $x $y [$row_object getOrient]]
    }
  }
  error "no row at [expr {double($y) / $::dbu}] um in channel $channel"
}

proc nearest_column {x} {
  set best 0
  set best_distance 1e12
  set index 0
  foreach column $::tile_columns {
    set distance [expr {abs($x - ([lindex $column 0] + [lindex $column 1]) / 2.0)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

proc mean_x {insts} {
  set sum 0
  foreach inst $insts {
    incr sum [lindex [$inst getLocation] 0]
  }
  return [expr {$sum / [llength $insts]}]
}

# The driver's own column keeps its pins on the driver's net; the columns on
# either side are reached through one buffer each, nearest first. Loads other
# than tiles stay on the driver's net, or move to the end of the chain on the
# side given, where the next stage lies.
proc broadcast_chains {name bus width tile driver_x others_side band} {
  set tile_inst [$::block findInst $tile]
  set driver_column [nearest_column $driver_x]
  set made 0
  for {set bit 0} {$bit < $width} {incr bit} {
    set net [[$tile_inst findITerm "$bus\[$bit\]"] getNet]
    set by_column [dict create]
    set others {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[[[$iterm getInst] getMaster] getName] eq "mac_tile"} {
        dict lappend by_column [nearest_column [[$iterm getBBox] xMin]] $iterm
      } else {
        lappend others $iterm
      }
    }
    set columns [lsort -integer [dict keys $by_column]]
    set sides [dict create \
      east [lmap column $columns {expr {$column > $driver_column ? $column : [continue]}}] \
      west [lreverse [lmap column $columns {expr {$column < $driver_column ? $column : [continue]}}]]]
    foreach side {east west} {
      set feed $net
      foreach column [dict get $sides $side] {
        set channel [expr {$side eq "east" ? $column : $column + 1}]
        lassign [channel_spot $channel $band] x y orient
        set buffer [odb::dbInst_create $::block $::chain_master "${name}_chain_${bit}_$column"]
        set out [odb::dbNet_create $::block "${name}_chain_${bit}_$column"]
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $out
        foreach iterm [dict get $by_column $column] {
          $iterm disconnect
          $iterm connect $out
        }
        $buffer setOrient $orient
        $buffer setLocation $x $y
        $buffer setPlacementStatus FIRM
        lappend ::chain_nets $out
        set feed $out
        incr made
      }
      if {$side eq $others_side && $feed ne $net} {
        foreach iterm $others {
          $iterm disconnect
          $iterm connect $feed
        }
        lappend ::chain_ends $feed
      }
    }
  }
  puts "broadcast $name: $made chain buffers from column $driver_column, $band of the spine"
}

broadcast_chains operand_west op_data 72 u_tile_00 [mean_x [cells_matching {^u_spine\.west_data_q}]] east north
broadcast_chains operand_east op_data 72 u_tile_08 [mean_x [cells_matching {^u_spine\.east_data_q}]] east north
broadcast_chains write_west wr_data 64 u_tile_00 [mean_x [cells_matching {^u_weight_loader\.west_data_q}]] none south
broadcast_chains write_east wr_data 64 u_tile_08 [mean_x [cells_matching {^u_weight_loader\.east_data_q}]] none south
# the last net of a chain that also feeds the next stage stays open to the
# repairs, which buffer its run along the spine to that stage's logic
set_dont_touch [lmap net $chain_nets {expr {$net in $chain_ends ? [continue] : [get_nets [$net getName]]}}]

# the soft blockages over channels and edges would not keep the logic out,
# so hard copies hold it in the spine until it is legalized; they come off
# before the check because the channel taps lie under them
set keep_outs {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Spare groups along the middle rows of the spine, about 30 um apart so that every
# register has one within 20 um: one in the gap west of the centre, one in the last east
# gap, the others where the first placements left the rows least full, clear of the
# collector slots of the second west column and of the weight pins above the second east
# column. They are fixed before global placement, which places the logic around them.
source flow/common/spares.tcl
set group_width [expr {round(3.3 * $dbu)}]
set group_bottom [lindex $spine_rows [expr {[llength $spine_rows] / 2 - 2}] 0]
set index 0
foreach centre {16 46 68 92 116 146 166 192 220 246 280 312 346 376} {
  set left [expr {round($centre * $dbu) - $group_width / 2}]
  add_spare_group $block $index $left $group_bottom 2 $group_width
  incr index
}
fix_spares $block
hold_spares

# Every port but the clock gets the smallest buffer, which the repairs are
# barred from, so it is let in for this step alone. The buffers go in ahead of
# global placement, which places them with the rest.
set port_buffer BUFx2_ASAP7_75t_L
unset_dont_use $port_buffer
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set_dont_use $port_buffer

# Each port's buffer stands on the free site nearest its pin, before placement, so that the
# logic is placed around it: in the spine's end rows for the chain ports, and in the channels
# and edge columns for the north and south ones, since the tiles lie under those pins. The
# buffers are BUFx4: the outputs' for the neighbour's wire and chain_hold_out's 19 fF, the
# inputs' for the wire of up to 100 um to the spine, on which BUFx2 left the reset's path 31
# ps at SS in flat timing, under the 32 ps floor (BUFx4 keeps 41.9). Rows
# more than 9 um from the pin's edge are not used: the first M8 straps lie beyond, and their
# via stacks close M6 over the tiles, so that buffers stacked up to there in the narrow west
# column had the wires from the pins beside it overflow the one track left. The scan ports
# and the scan enable follow once their chains and tree are built.
source flow/common/pin_buffers.tcl
set input_buffer BUFx4_ASAP7_75t_L
set output_buffer BUFx4_ASAP7_75t_L
set pin_depth 9.0
pin_buffers $block {clk scan_en scan_in* scan_out*} $input_buffer $output_buffer {} $pin_depth

# no timing weights: their trial repairs buffered the spine's buses in
# place, and the buffers crowded the spine's tracks; the scan enable gets its
# own tree after placement
set_dont_touch [get_nets scan_en]
global_placement -routability_driven -density 0.6
unset_dont_touch [get_nets scan_en]
foreach inst $arranged {
  $inst setPlacementStatus PLACED
}

source [file join [file dirname [info script]] scan_stitch.tcl]

# an input is buffered when it drives a lone buffer, or nothing
proc is_buffered {port} {
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]
  if {[llength $loads] == 0} {
    return 1
  }
  expr {[llength $loads] == 1 && [get_property [get_lib_cells -of_objects [get_cells -of_objects $loads]] is_buffer]}
}

# buffer_ports leaves out inouts and the inputs that case analysis holds
# (test_mode, scan_en), so these get theirs one by one. They are kept from the
# repairs, which take buffers put in by hand out again.
set held_buffers {}
unset_dont_use $port_buffer
foreach port [all_inputs -no_clocks] {
  if {[is_buffered $port]} {
    continue
  }
  set name [regsub -all {\W} [get_full_name $port] _]
  lappend held_buffers [insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects $port] \
    -buffer_name ${name}_buffer -net_name ${name}_buffered]
}
if {[llength $held_buffers]} {
  set_dont_touch $held_buffers
}
set_dont_use $port_buffer

# the buffers put in by hand go beside the first cell that they drive
foreach buffer $held_buffers {
  set load {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] ne $buffer} {
      set load $iterm
      break
    }
  }
  if {$load eq ""} {
    error "port buffer [$buffer getName] drives nothing"
  }
  set box [$load getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set row [lindex $spine_rows 0]
  foreach candidate $spine_rows {
    if {[lindex $candidate 0] <= $y} {
      set row $candidate
    }
  }
  $buffer setOrient [lindex $row 1]
  $buffer setLocation [expr {$core_left + (($x - $core_left) / $site_width) * $site_width}] [lindex $row 0]
  $buffer setPlacementStatus PLACED
}

# every input now drives one buffer, or nothing
foreach port [all_inputs -no_clocks] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
    error "input [get_full_name $port] still drives [llength [$net getITerms]] pins"
  }
}
puts "input port buffers: [llength $held_buffers] put in by hand"

# the scan ports' buffers and the held ones at their pins
pin_buffers $block {clk} $input_buffer $output_buffer {} $pin_depth


estimate_parasitics -placement
repair_design

# sizing alone closes the spine's paths at placement; the buffering moves
# added some 2,000 buffers for a miss of a few picoseconds and filled the spine
repair_timing -setup -setup_margin 0 -skip_buffering
detailed_placement
optimize_mirroring
foreach blockage $keep_outs {
  odb::dbBlockage_destroy $blockage
}
check_placement -verbose

# placement figures
estimate_parasitics -placement
set reports $::env(ENGINE_REPORTS)
tee -file $reports/place.rpt -quiet {report_design_area}
tee -file $reports/place.rpt -quiet -append {report_cell_usage}
tee -file $reports/place.rpt -quiet -append {report_worst_slack -max}
tee -file $reports/place.rpt -quiet -append {report_tns}
tee -file $reports/place.rpt -quiet -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}

write_db $::env(ENGINE_RESULTS)/4_place.odb
write_def $::env(ENGINE_RESULTS)/4_place.def
write_verilog -remove_cells TAPCELL_ASAP7_75t_L $::env(ENGINE_SCAN_NETLIST)
