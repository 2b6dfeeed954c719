source flow/common/libraries.tcl
read_db $env(IN_DB)
source flow/common/timing.tcl
set_routing_layers -signal M2-M5 -clock M2-M5

# a buffer at every port keeps the spine's load per tile pin to one small input, and the
# pin-to-flop wire inside the tile; the clock and the scan enable have trees of their own
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# the scan enable gets its own tree after placement
# A target density above the rows' 60% packs each cone of logic tighter, which shortens the
# data wires that switch every cycle, and leaves the spare room at the core's edges.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density $env(PLACE_DENSITY)
unset_dont_touch [get_nets scan_en]

set block [ord::get_db_block]
set db [ord::get_db]

proc location {inst} {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]
}

proc port_net {block name} {
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# scan chains by location, in eight stripes from west to east with equal counts, each
# stitched up its western half and down its eastern half so that both ends lie on the
# south edge beside the scan ports, every stage inverting because the chain runs QN to SI
set chain_count 8
set chain_limit 500
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        lappend flops [list {*}[location $inst] $inst]
    }
}
set flop_count [llength $flops]
if {$flop_count > $chain_count * $chain_limit} {
    error "$flop_count scan flops do not fit $chain_count chains of $chain_limit"
}
set flops [lsort -integer -index 0 $flops]

set scan_inputs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set pin_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    lappend scan_inputs [list [$pin_box xMin] $chain]
}
set scan_inputs [lsort -integer -index 0 $scan_inputs]

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $env(CHAIN_REPORT) w]
set first 0
for {set stripe 0} {$stripe < $chain_count} {incr stripe} {
    set last [expr {($stripe + 1) * $flop_count / $chain_count}]
    set members [lrange $flops $first [expr {$last - 1}]]
    set first $last
    set half [expr {[llength $members] / 2}]
    set order [concat \
        [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]] \
        [lsort -integer -decreasing -index 1 [lrange $members $half end]]]
    set chain [lindex $scan_inputs $stripe 1]

    set net [port_net $block "scan_in\[$chain\]"]
    set names {}
    foreach flop $order {
        set inst [lindex $flop 2]
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        lappend names [$inst getName]
    }

    # the tie cell that held the scan output low gives way to a buffer from the chain end
    set output_net [port_net $block "scan_out\[$chain\]"]
    foreach iterm [$output_net getITerms] {
        if {[$iterm isOutputSignal]} { odb::dbInst_destroy [$iterm getInst] }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output_net
    lassign [[lindex $order end 2] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    puts $report "chain $chain [llength $names] [join $names { }]"
}
close $report
puts "scan flops: $flop_count in $chain_count chains"

# scan enable tree, with clusters of at most 24 loads by alternate median cuts and a
# buffer at each cluster's centre, repeated over the buffers until the port drives 24 or fewer
proc clusters {items limit axis} {
    if {[llength $items] <= $limit} { return [list $items] }
    set items [lsort -integer -index $axis $items]
    set half [expr {[llength $items] / 2}]
    set other [expr {1 - $axis}]
    concat [clusters [lrange $items 0 [expr {$half - 1}]] $limit $other] \
        [clusters [lrange $items $half end] $limit $other]
}

set enable_net [port_net $block scan_en]
set tree_master [$db findMaster BUFx4_ASAP7_75t_L]
set loads {}
foreach iterm [$enable_net getITerms] {
    lappend loads [list {*}[location [$iterm getInst]] $iterm]
}
set level 0
while {[llength $loads] > 24} {
    set next {}
    set index 0
    foreach cluster [clusters $loads 24 0] {
        set name "scan_en_tree_${level}_$index"
        # the net takes a suffix, because a net named like an instance reads as unextracted
        set net [odb::dbNet_create $block ${name}_net]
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
        incr index
    }
    set loads $next
    incr level
}
puts "scan enable tree: $level levels"

# The scan inputs' cells, the chains' output buffers and the scan enable's buffer stand at
# their pins: the scan inputs on delay cells, whose delay the chains' hold wants anyway, and
# the scan enable on a BUFx4 that drives the roots of its tree. The data ports' cells stay
# where placement puts them: with them at their pins, the engine's router left some 60
# violations at pairs of neighbouring tile pins in every column, in three builds.
source flow/common/pin_buffers.tcl
pin_buffers $block {clk frame_error op_data* res_* rst_n wr_*} HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L {scan_en BUFx4_ASAP7_75t_L}

source flow/common/supply.tcl

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $env(OUT_DB)
write_def $env(OUT_DEF)
write_verilog -remove_cells TAPCELL_ASAP7_75t_L $env(OUT_NETLIST)
