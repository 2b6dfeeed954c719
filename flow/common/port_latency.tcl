# The model's clock tree paths give the earliest and the latest flop of the level, where the
# parent's tree balances the block by them and the port budgets count from the mean arrival
# at the port registers. Both arcs are therefore written again as the mean early and late
# arrival at those registers, without derates like the model's delay arcs, because the
# parent applies its own. Test inputs that reach every scan flop can be left out, so that a
# view with them free gives the insertion delay of the functional port registers.
proc write_port_latency {library clock_port {left_out {}}} {
  foreach name $left_out {
    if {[get_ports -quiet $name] eq ""} { error "no input $name to leave out of the port registers" }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {$port ne $clock_port && [get_full_name $port] ni $left_out} { lappend inputs $port }
  }
  set flops [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_macro]} { dict set flops [get_full_name $cell] $pin }
  }
  set registers [dict create]
  foreach {option side objects} [list -from endpoint $inputs -to startpoint [all_outputs]] {
    foreach end [find_timing_paths $option $objects -path_delay max -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set cell [get_full_name [get_cells -of_objects [get_property $end $side]]]
      if {[dict exists $flops $cell]} { dict set registers $cell [dict get $flops $cell] }
    }
  }
  if {![dict size $registers]} { error "no port registers found" }
  unset_timing_derate

  set channel [open $library]
  set lines [split [read $channel] \n]
  close $channel
  set templates [dict create]
  set template ""
  foreach line $lines {
    if {[regexp {^\s*lu_table_template\((\S+)\)} $line -> template]} continue
    if {$template ne "" && [regexp {^\s*index_1\("([^"]+)"\)} $line -> index]} {
      dict set templates $template [split $index ,]
      set template ""
    }
  }

  set arc ""
  set edited 0
  set written {}
  foreach line $lines {
    regexp {^\s*timing_type : (\S+);} $line -> arc
    if {$arc in {min_clock_tree_path max_clock_tree_path}
        && [regexp {^\s*cell_(rise|fall)\((\S+)\)} $line -> edge template]} {
      set side [expr {$arc eq "min_clock_tree_path" ? "min" : "max"}]
      set means {}
      foreach slew [dict get $templates $template] {
        set_input_transition $slew $clock_port
        set sum 0.0
        dict for {cell pin} $registers {
          set clocks [get_property $pin clocks]
          if {[llength $clocks] != 1} { error "[get_full_name $pin] has [llength $clocks] clocks" }
          set waveform [[lindex $clocks 0] waveform]
          set edge_time [sta::time_sta_ui [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]]
          set sum [expr {$sum + [get_property $pin arrival_${side}_$edge] - $edge_time}]
        }
        lappend means [format %.2f [expr {$sum / [dict size $registers]}]]
      }
      set replace 1
    } elseif {[info exists replace] && [regexp {^\s*index_} $line]} {
      error "$library: a clock tree path table with its own index"
    } elseif {[info exists replace] && [regexp {^\s*values\(} $line]} {
      set line " values(\"[join $means ,]\");"
      unset replace
      incr edited
    }
    lappend written $line
  }
  if {$edited != 4} { error "$library: found $edited of the 4 clock tree path tables" }
  set channel [open $library w]
  puts -nonewline $channel [join $written \n]
  close $channel
  puts "clock tree paths: mean over [dict size $registers] port registers, written at [llength $means] clock slews"
}
