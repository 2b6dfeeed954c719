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

# Wiring on the frozen layers stays, with the macro pin that it reaches or else with its
# own net, and the session reaches it where it lands on the fix's top layer: through a block
# pin with the landing via's shape at each landing of the stack, in place of the macro pin.
set tech [[ord::get_db] getTech]
set landed 0
set stacks 0
set channel [open $::env(METAL_FIX_STACKS)]
foreach line [split [read $channel] "\n"] {
  switch [lindex $line 0] {
    stack {
      lassign $line - net_name inst_name pin_name
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "the stack's net $net_name is not in the design"
      }
      if {$inst_name ne "-"} {
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        if {[$iterm getNet] ne $net} {
          error "$inst_name/$pin_name is not on $net_name"
        }
        $iterm disconnect
      }

      # An engine pin on the frozen layers is reached through its stack alone; routed to as
      # well, it got a second via stack beside the first.
      if {$inst_name eq "-"} {
        foreach bterm [$net getBTerms] {
          puts "metal fix: $net_name reaches engine pin [$bterm getName] through its stack"
          $bterm disconnect
        }
      }
      set bterm [odb::dbBTerm_create $net ${net_name}_stack_[incr stacks]]
      $bterm setIoType OUTPUT
      $bterm setSigType SIGNAL
      set bpin [odb::dbBPin_create $bterm]
      $bpin setPlacementStatus FIRM
    }
    landing {
      lassign $line - x y layer_name via_name
      set layer [$tech findLayer $layer_name]
      set via [$tech findVia $via_name]
      if {$via eq "NULL"} {
        error "the landing via $via_name is no technology via"
      }
      set box ""
      foreach shape [$via getBoxes] {
        if {[$shape getTechLayer] eq $layer} {
          set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
      if {$box eq ""} {
        error "via $via_name has no shape on $layer_name"
      }
      lassign $box x1 y1 x2 y2
      odb::dbBox_create $bpin $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
      incr landed
    }
  }
}
close $channel
puts "metal fix: $stacks stacks on the frozen layers kept, reached at $landed landings"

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
