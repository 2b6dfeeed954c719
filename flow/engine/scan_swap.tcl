source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(ENGINE_RESULTS)/2_power.odb

# every flop of the top becomes the scan flop of its size and threshold voltage;
# both have only QN, so the stored value and the output polarity stay as synthesized
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFLQN} $master_name]} {
    error "$master_name at [$inst getName]: falling-edge flops need their own chain order"
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> size vt]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped"

# Clock gates that synthesis adds have their test enable tied low. Like the RTL's gates, they
# take scan_en there, so that shifting clocks the registers behind them; a tie cell that then
# drives nothing goes.
set opened 0
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  set tie_net [$test_pin getNet]
  if {$tie_net eq "NULL" || $tie_net eq $scan_enable} {
    continue
  }
  set drivers [lmap iterm [$tie_net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
  if {[llength $drivers] != 1 || ![regexp {^TIELO} [[[lindex $drivers 0] getMaster] getName]]} {
    error "clock gate [$inst getName] has a test enable that is neither scan_en nor tied low"
  }
  $test_pin disconnect
  $test_pin connect $scan_enable
  if {[llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [lindex $drivers 0]
    odb::dbNet_destroy $tie_net
  }
  incr opened
}
puts "clock gates given scan_en: $opened"

global_connect
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![regexp {^(SDF|ICG)} [$master getName]] && [$master getName] ne "mac_tile"} {
    error "[$inst getName] ([$master getName]) has no scan twin"
  }
}

write_db $::env(ENGINE_RESULTS)/3_scan.odb
write_def $::env(ENGINE_RESULTS)/3_scan.def
