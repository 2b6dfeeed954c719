source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(ENGINE_RESULTS)/1_floorplan.odb

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# supply nets, tiles included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# tile rows
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mac_tile"} {
    lappend tile_boxes [$inst getBBox]
  }
}
set south_middle 0
set north_middle 0
foreach box $tile_boxes {
  set middle [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[$box yMin] > [[$block getDieArea] yMax] / 2} {
    set north_middle $middle
  } else {
    set south_middle $middle
  }
}
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]

define_pdn_grid -name engine -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid engine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# the spine's M5 straps alternate every 2.7 um rather than pairing up, so that
# no spine column loses the M4 tracks of two via stacks from the rails
set m5_width 0.12
set m5_pitch 5.4
set m5_first 0.3
add_pdn_stripe -grid engine -layer M5 -width $m5_width -spacing [expr {$m5_pitch / 2 - $m5_width}] -pitch $m5_pitch \
  -offset $m5_first

# Every M8 strap is centred on an M6 track, so that the M6 pads of the stacks
# from M5 sit on the tracks and each takes as few spine tracks as it can.
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M6]] getGridPatternY 0] m6_origin m6_count m6_step
set m6_origin [expr {$m6_origin / double($dbu)}]
set m6_step [expr {$m6_step / double($dbu)}]
proc on_m6_track {y} {
  expr {$::m6_origin + round(($y - $::m6_origin) / $::m6_step) * $::m6_step}
}

# A tile draws its current at the middle of its M5 straps, where 0.12 um of M5
# drops 4 ohm a micron and each stack into the tile keeps to three rows of
# cuts. So narrow straps of alternating supply cover each row's middle, a VDD
# strap on the middle itself, and the band carries the row's current along.
set m8_pitch [expr {round(($north_middle - $south_middle) / 10 / $m6_step) * $m6_step}]
set band_width 0.48
set band_step [expr {10 * $m6_step}]
set band_reach 4
set band_half [expr {$band_reach * $band_step + $band_width / 2}]
foreach middle [list $south_middle $north_middle] {
  set centre [on_m6_track $middle]
  for {set index -$band_reach} {$index <= $band_reach} {incr index} {
    set net [expr {$index % 2 == 0 ? "VDD" : "VSS"}]
    add_pdn_stripe -grid engine -layer M8 -nets $net -width $band_width -pitch $m8_pitch -number_of_straps 1 \
      -offset [expr {$centre + $index * $band_step - $core_bottom}]
  }
}

# Elsewhere M8 pairs repeat about ten times between the two rows' middles,
# half a pitch from each, so that every tile strap meets both supplies every
# 10 um along its length. pdngen drops a strap that comes too near another
# without a word, so the pairs' clearance from the bands is checked here.
set m8_width 0.96
set m8_centres [expr {24 * $m6_step}]
set m8_first [on_m6_track [expr {$south_middle + $m8_pitch / 2 - $m8_centres / 2}]]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
foreach centre [list $m8_first [expr {$m8_first + $m8_centres}]] {
  for {set y [expr {fmod($centre, $m8_pitch)}]} {$y < $die_top} {set y [expr {$y + $m8_pitch}]} {
    foreach middle [list $south_middle $north_middle] {
      if {abs($y - $middle) < $band_half + 0.5 + $m8_width / 2} {
        error "the M8 strap at $y um comes within the spacing rule of the band at $middle um"
      }
    }
  }
}
add_pdn_stripe -grid engine -layer M8 -nets {VDD VSS} -width $m8_width -spacing [expr {$m8_centres - $m8_width}] \
  -pitch $m8_pitch -offset [expr {fmod($m8_first - $core_bottom, $m8_pitch)}]

# M9 holds no signal wires, so it takes two thirds of the area at the rule's
# largest width; each bump then lands on two or three straps of its supply
add_pdn_stripe -grid engine -layer M9 -width 1.96 -spacing 1.118 -pitch 6.156 -offset 1.0
add_pdn_connect -grid engine -layers {M1 M2}

# The spine's straps land in a channel or an edge strip by chance, and where
# they leave a net out, that net's rails in the strip reach a strap only
# through the spine's rows: the rows at the far ends of the strips, beside the
# core's edges, then took the engine's worst drop. Each strip gets a strap of
# every net that the set leaves out there, at the strip's centre.
set m5_nets {VSS VDD}
set strip_keep_out 0.3
set strips {}
set tile_left_edges [lsort -unique -integer [lmap box $tile_boxes {$box xMin}]]
set tile_right_edges [lsort -unique -integer [lmap box $tile_boxes {$box xMax}]]
set strip_left [[$block getCoreArea] xMin]
foreach left $tile_left_edges right $tile_right_edges {
  lappend strips [list $strip_left $left]
  set strip_left $right
}
lappend strips [list $strip_left [[$block getCoreArea] xMax]]
foreach strip $strips {
  lassign $strip left right
  set left [expr {$left / double($dbu) + $strip_keep_out}]
  set right [expr {$right / double($dbu) - $strip_keep_out}]
  foreach net $m5_nets index {0 1} {
    set centre [expr {$m5_first + $index * $m5_pitch / 2}]
    set centre [expr {$centre + ceil(($left - $centre) / $m5_pitch) * $m5_pitch}]
    if {$centre > $right} {
      set middle [expr {($left + $right) / 2}]
      add_pdn_stripe -grid engine -layer M5 -nets $net -width $m5_width -pitch $m5_pitch -number_of_straps 1 \
        -offset [expr {$middle - $m5_width / 2}]
    }
  }
}

# the grid's via stacks sit on the routing tracks of the layers they pass,
# so that each pad takes one spine track on M4 and M6 rather than two
add_pdn_connect -grid engine -layers {M2 M5} -ongrid {M3 M4}

# cuts above M5 at 114 nm: the default arrays break the V6 and V8 spacing rules.
# Two rows of cuts from the spine's M5 straps to M8 leave the M6 tracks of the
# others to the spine's buses. The M6 pads are not snapped to the tracks: where
# a strap meets the end of an M5 strap, a snapped pad moved the V6 cuts off the
# V7 cuts, and the M7 pad between them failed the V7 enclosure rule.
add_pdn_connect -grid engine -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 2
add_pdn_connect -grid engine -layers {M8 M9} -cut_pitch {0.114 0.114}

# tiles: the stacks keep to three rows of cuts, because over the tiles they
# close the M6 tracks that the spine's buses and chains take
define_pdn_grid -name tiles -macro -cells mac_tile -voltage_domains CORE -halo {0.2 0.2 0.2 0.2}
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 3

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(ENGINE_RESULTS)/2_power.odb
write_def $::env(ENGINE_RESULTS)/2_power.def
