# Scan chains of the top, stitched by location after global placement. The
# register block's flops on axi_clk form a chain of their own on the westmost
# top scan port, so that no chain crosses from the gated branch into the core
# clock's and no lockup latch is needed. The core clock's flops are cut into
# stripes of equal count from west to east, one a chain, and each chain runs
# out along the south half of the spine and back along the north half, so that
# both of its ends lie on the side of its stripe next to the scan ports.
set db [ord::get_db]
set chain_count 10
set chain_limit 500
set first_port 128

proc flop_location {inst} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]
}

proc port_net {name} {
  set port [$::block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $port connect $net
  }
  return $net
}

proc port_x {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# flops by clock branch
set divided_clock [[[$block findInst u_axi_clock_gate.u_cell] findITerm GCLK] getNet]
set register_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set entry [list {*}[flop_location $inst] $inst]
  if {[[$inst findITerm CLK] getNet] eq $divided_clock} {
    lappend register_flops $entry
  } else {
    lappend core_flops $entry
  }
}
set flop_count [expr {[llength $register_flops] + [llength $core_flops]}]

# ports from west to east; the westmost takes the register block
set ports {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend ports [list [port_x "scan_in\[[expr {$first_port + $chain}]\]"] $chain]
}
set ports [lsort -integer -index 0 $ports]
set ports_x [expr {([lindex $ports 0 0] + [lindex $ports end 0]) / 2}]

proc chain_order {members toward_x} {
  set ys [lsort -integer [lmap member $members {lindex $member 1}]]
  set middle [lindex $ys [expr {[llength $ys] / 2}]]
  set south [lmap member $members {expr {[lindex $member 1] < $middle ? $member : [continue]}}]
  set north [lmap member $members {expr {[lindex $member 1] >= $middle ? $member : [continue]}}]
  set xs [lsort -integer [lmap member $members {lindex $member 0}]]
  if {[lindex $xs end] <= $toward_x} {
    return [concat [lsort -integer -decreasing -index 0 $south] [lsort -integer -index 0 $north]]
  }
  return [concat [lsort -integer -index 0 $south] [lsort -integer -decreasing -index 0 $north]]
}

set stripes [list [chain_order $register_flops $ports_x]]
set core_flops [lsort -integer -index 0 $core_flops]
set stripe_count [expr {$chain_count - 1}]
set first 0
for {set stripe 0} {$stripe < $stripe_count} {incr stripe} {
  set last [expr {($stripe + 1) * [llength $core_flops] / $stripe_count}]
  lappend stripes [chain_order [lrange $core_flops $first $last-1] $ports_x]
  set first $last
}

set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set report [open $::env(ENGINE_SCAN_CHAINS) w]
foreach order $stripes port $ports {
  set chain [lindex $port 1]
  set bit [expr {$first_port + $chain}]
  if {[llength $order] > $chain_limit} {
    error "top chain $chain has [llength $order] flops, over $chain_limit"
  }
  set net [port_net "scan_in\[$bit\]"]
  set names {}
  foreach flop $order {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    lappend names [$inst getName]
  }

  # the tie cell that held the scan output low gives way to a buffer from the chain end
  set output_net [port_net "scan_out\[$bit\]"]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$bit"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output_net
  lassign [[lindex $order end 2] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts $report "chain $chain [llength $names] [join $names { }]"
  puts [format "top chain %d on scan_in\[%d\]: %d flops" $chain $bit [llength $names]]
}
close $report
puts "scan flops: $flop_count in $chain_count top chains, [llength $register_flops] of them on axi_clk"

# scan enable tree: clusters of at most 32 loads by alternate median cuts and a
# buffer at each cluster's centre, repeated over the buffers until the port
# drives 32 or fewer
proc clusters {items limit axis} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set items [lsort -integer -index $axis $items]
  set half [expr {[llength $items] / 2}]
  set other [expr {1 - $axis}]
  concat [clusters [lrange $items 0 $half-1] $limit $other] [clusters [lrange $items $half end] $limit $other]
}

set enable_net [port_net scan_en]
set tree_master [$db findMaster BUFx4_ASAP7_75t_L]
set loads {}
foreach iterm [$enable_net getITerms] {
  lassign [$iterm getAvgXY] - x y
  lappend loads [list $x $y $iterm]
}
set level 0
set tree_nets {}
while {[llength $loads] > 32} {
  set next {}
  set index 0
  foreach cluster [clusters $loads 32 0] {
    set name "scan_en_tree_${level}_$index"
    set net [odb::dbNet_create $block $name]
    set buffer [odb::dbInst_create $block $tree_master $name]
    set x 0
    set y 0
    foreach load $cluster {
      lassign $load load_x load_y iterm
      $iterm disconnect
      $iterm connect $net
      incr x $load_x
      incr y $load_y
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $enable_net
    set x [expr {$x / [llength $cluster]}]
    set y [expr {$y / [llength $cluster]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list $x $y [$buffer findITerm A]]
    lappend tree_nets $net
    incr index
  }
  set loads $next
  incr level
}
puts "scan enable tree: $level levels, [llength $tree_nets] buffers"
global_connect
