# Port buffers at their pins. A signal port gets one buffer (or delay cell) on its net, and
# that cell stands on the free site nearest its pin, FIRM, with the pin's net and the cell
# kept from the repairs. The port then loads its driver with one small input and a short
# wire, and drives its load from a known cell, whatever the placer and the repairs do inside:
# the chain inputs meet the 4 fF that a neighbouring engine's outputs are loaded with, and
# the views' pin capacitance and drive stay those of the cell.
#
# pin_buffers BLOCK SKIPPED_PORTS INPUT_CELL OUTPUT_CELL ?SPECIAL? ?DEPTH_UM?
#   SKIPPED_PORTS are glob patterns: the clock, ports whose chain or tree is built later, and
#   ports left to placement. SPECIAL is a list of port name and cell pairs that take another
#   cell (a scan enable that drives a tree). DEPTH_UM bounds the rows to those whose centre
#   lies at most that far from the pin's height. Cells whose status is FIRM, FIXED, LOCKED or
#   COVER keep their sites; cells merely PLACED are moved aside by the next legalisation. A
#   cell that an earlier call put at its pin stays there. Returns the cells placed.

namespace eval pin_buffers {
  variable made 0
}

proc pin_buffers::is_port_cell {inst bterm} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUFx|HB\d|TIE)} $master]} {
    return 0
  }
  # an input's buffer takes the pin on its input, an output's on its output
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq [$bterm getNet]} {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$iterm isInputSignal]
      }
      return [$iterm isOutputSignal]
    }
  }
  return 0
}

# the port's one cell, made where its net holds anything else; nothing for a port whose net
# has no cell (an input that nothing reads)
proc pin_buffers::ensure {block bterm master} {
  variable made
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    return ""
  }
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    if {[is_port_cell $inst $bterm]} {
      # a buffer of another size or flavour becomes the one asked for
      if {[regexp {^(BUFx|HB\d)} [[$inst getMaster] getName]] && [$inst getMaster] ne $master && ![$inst isDoNotTouch]} {
        $inst swapMaster $master
      }
      return $inst
    }
  }
  set name [regsub -all {\W} [$bterm getName] _]
  # the net takes a suffix other than the cell's, because a net named like an instance reads
  # as unextracted
  set inner [odb::dbNet_create $block ${name}_pin_net]
  set buffer [odb::dbInst_create $block $master ${name}_pin_buffer]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  incr made
  return $buffer
}

# free stretches of one row segment, given the occupied spans sorted by their start
proc pin_buffers::free_spans {left right spans} {
  set free {}
  set at $left
  foreach span $spans {
    lassign $span from to
    if {$to <= $at} {
      continue
    }
    if {$from >= $right} {
      break
    }
    if {$from > $at} {
      lappend free [list $at $from]
    }
    set at [expr {max($at, $to)}]
  }
  if {$at < $right} {
    lappend free [list $at $right]
  }
  return $free
}

proc pin_buffers::pin_point {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the nearest legal spot for a cell of WIDTH to the point, as {distance x y orient}; rows are
# searched outward from the point's row until they lie farther than the best spot found
proc pin_buffers::nearest {px py width} {
  variable depth
  variable rows
  variable row_first
  variable row_last
  variable row_height
  variable taken
  set best {}
  set best_distance 1e18
  set centre [expr {round(double($py - $row_height / 2 - $row_first) / $row_height)}]
  set last [expr {($row_last - $row_first) / $row_height}]
  for {set step 0} {1} {incr step} {
    set nearer 0
    set in_range 0
    foreach index [lsort -unique -integer [list [expr {$centre - $step}] [expr {$centre + $step}]]] {
      if {$index < 0 || $index > $last} {
        continue
      }
      set in_range 1
      set y [expr {$row_first + $index * $row_height}]
      set dy [expr {abs($y + $row_height / 2 - $py)}]
      if {$dy >= $best_distance || $dy > $depth} {
        continue
      }
      set nearer 1
      if {![dict exists $rows $y]} {
        continue
      }
      set spans [lsort -integer -index 0 [dict get $taken $y]]
      foreach segment [dict get $rows $y] {
        lassign $segment left right site orient
        foreach free [free_spans $left $right $spans] {
          lassign $free from to
          # the site at or right of the wanted origin, else the one left of it
          set want [expr {max($from, min($to - $width, $px - $width / 2))}]
          set x [expr {$left + (($want - $left + $site - 1) / $site) * $site}]
          if {$x + $width > $to} {
            set x [expr {$left + (($want - $left) / $site) * $site}]
          }
          if {$x < $from || $x + $width > $to} {
            continue
          }
          set distance [expr {abs($x + $width / 2 - $px) + $dy}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $distance $x $y $orient]
          }
        }
      }
    }
    if {($in_range && !$nearer) || ($centre - $step < 0 && $centre + $step > $last)} {
      break
    }
  }
  return $best
}

proc pin_buffers {block skipped_ports input_cell output_cell {special {}} {depth_um 1e6}} {
  set db [ord::get_db]
  set pin_buffers::depth [expr {$depth_um * [$block getDbUnitsPerMicron]}]
  set pin_buffers::made 0
  set buffers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set skipped 0
    foreach pattern $skipped_ports {
      if {[string match $pattern $name]} {
        set skipped 1
      }
    }
    if {$skipped} {
      continue
    }
    if {[dict exists $special $name]} {
      set cell [dict get $special $name]
    } elseif {[$bterm getIoType] eq "INPUT"} {
      set cell $input_cell
    } else {
      set cell $output_cell
    }
    set inst [pin_buffers::ensure $block $bterm [$db findMaster $cell]]
    # a buffer put at its pin by an earlier call stays there
    if {$inst ne "" && !([$inst isDoNotTouch] && [$inst getPlacementStatus] eq "FIRM")} {
      lappend buffers [list $bterm $inst]
    }
  }

  # rows by height, all on one pitch, and the spans that held cells take in each
  set pin_buffers::rows [dict create]
  set pin_buffers::taken [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [[$row getSite] getWidth]
    set pin_buffers::row_height [[$row getSite] getHeight]
    dict lappend pin_buffers::rows $y [list $x [expr {$x + [$row getSiteCount] * $site}] $site [$row getOrient]]
    dict set pin_buffers::taken $y {}
  }
  set height $pin_buffers::row_height
  set ys [lsort -integer [dict keys $pin_buffers::rows]]
  set pin_buffers::row_first [lindex $ys 0]
  set pin_buffers::row_last [lindex $ys end]
  foreach y $ys {
    if {($y - $pin_buffers::row_first) % $height} {
      error "row at $y is off the pitch of the rows below it"
    }
  }
  set own [dict create]
  foreach pair $buffers {
    dict set own [[lindex $pair 1] getName] 1
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER} || [dict exists $own [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set first [expr {max(0, ([$box yMin] - $pin_buffers::row_first) / $height - 1)}]
    for {set y [expr {$pin_buffers::row_first + $first * $height}]} {$y < [$box yMax]} {incr y $height} {
      if {$y + $height > [$box yMin] && [dict exists $pin_buffers::taken $y]} {
        dict lappend pin_buffers::taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }

  # the port whose first choice lies farthest goes first, so that the nearer ones give way
  set order {}
  foreach pair $buffers {
    lassign $pair bterm inst
    lassign [pin_buffers::pin_point $bterm] px py
    set first [pin_buffers::nearest $px $py [[$inst getMaster] getWidth]]
    if {$first eq ""} {
      error "no free site for the buffer of port [$bterm getName]"
    }
    lappend order [list [lindex $first 0] $px $py $inst]
  }
  set farthest 0
  foreach entry [lsort -real -decreasing -index 0 $order] {
    lassign $entry - px py inst
    set width [[$inst getMaster] getWidth]
    set spot [pin_buffers::nearest $px $py $width]
    if {$spot eq ""} {
      error "no free site left for [$inst getName]"
    }
    lassign $spot distance x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch true
    dict lappend pin_buffers::taken $y [list $x [expr {$x + $width}]]
    set farthest [expr {max($farthest, $distance)}]
  }
  foreach pair $buffers {
    lassign $pair bterm inst
    [$bterm getNet] setDoNotTouch true
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "port buffers: %d at their pins, %d of them new, farthest %.1f um" \
    [llength $buffers] $pin_buffers::made [expr {double($farthest) / $dbu}]]
  return [lmap pair $buffers {lindex $pair 1}]
}
