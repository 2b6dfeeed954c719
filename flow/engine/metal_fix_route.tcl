# The fix's nets are routed alone on the fix's layers. An incremental route of the whole
# database took them up to M6 and moved the wires of six neighbouring nets, a clock net
# among them, which changed masks that the fix needs not touch. Here every other net's
# wiring is made special, so that both routers keep it as it is, and the design is read
# from the DEF of the connection step.
source [file join [file dirname [info script]] libraries.tcl]
read_def $::env(METAL_FIX_DEF)

set block [ord::get_db_block]
set results $::env(ENGINE_RESULTS)
set reports $::env(ENGINE_REPORTS)
set stage $::env(METAL_FIX_STAGE)
set layers $::env(METAL_FIX_LAYERS)

set channel [open $results/${stage}.nets]
set routed [split [string trim [read $channel]] "\n"]
close $channel

# every other net's wires become special wires of the same shapes
set shape [odb::new_dbShape]
set held 0
foreach net [$block getNets] {
  if {[$net getName] in $routed} {
    if {[$net getWire] ne "NULL"} {
      error "net [$net getName] of the fix is still routed"
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::new_dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "metal fix: $held nets held as special wiring, [llength $routed] nets to route on $layers"

lassign [split $layers -] bottom top
set_routing_layers -signal $layers
global_route -congestion_report_file $reports/${stage}_congestion.rpt
detailed_route -output_drc $reports/${stage}.drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

foreach name $routed {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    error "net $name of the fix has no wiring after routing"
  }
}
write_def $results/${stage}.routed.def
