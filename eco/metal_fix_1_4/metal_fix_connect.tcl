# the fix's connections on the base database, which leave $touched with every net that
# gained or lost a pin, unrouted
set block [ord::get_db_block]

proc signal_net {net} {
  expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}
}

# connections of the fix, a pin a line
set connections {}
set channel [open $::env(METAL_FIX_LIST)]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 3} {
    error "$::env(METAL_FIX_LIST):$number: expected an instance, a pin and a net: $line"
  }
  lappend connections $line
}
close $channel
if {[llength $connections] == 0} {
  error "$::env(METAL_FIX_LIST) lists no connection"
}

# new connections; every net that gains or loses a pin is routed again
set touched [dict create]
set created {}
foreach connection $connections {
  lassign $connection inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "the fix names $inst_name, which the base layout does not hold"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "$inst_name ([[$inst getMaster] getName]) has no pin $pin_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    lappend created $net_name
  }
  if {![signal_net $net]} {
    error "the fix connects $inst_name/$pin_name to the supply net $net_name"
  }
  set old [$iterm getNet]
  if {$old eq $net} {
    error "$inst_name/$pin_name is already on $net_name"
  }
  if {[signal_net $old]} {
    dict set touched [$old getName] $old
  }

  # spares and their tie nets are dont-touch, and stay so once connected
  set held [list]
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  $iterm disconnect
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
  dict set touched $net_name $net
  puts "metal fix: $inst_name/$pin_name from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to $net_name"
}

# a net left without a driver or without a load would be a mistake in the list
dict for {name net} $touched {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads == 0} {
    error "after the fix, net $name has $drivers drivers and $loads loads"
  }
}

# the touched nets leave with no wiring
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
