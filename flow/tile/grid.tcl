source flow/common/libraries.tcl
read_db $env(IN_DB)
source flow/common/timing.tcl

source flow/common/supply.tcl
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, and straps on M5 that are the tile's supply pins for the engine grid
define_pdn_grid -name tile -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
pdngen

# Signal pins on the south edge, which faces the spine, each bus whole and in order. Their
# places are those of release 1.4, from flow/tile/pins.txt, so that the tile stays a drop-in
# for the engine's wiring.
set table [open flow/tile/pins.txt]
set placed 0
while {[gets $table line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    lassign $line name layer x0 y0 x1 y1
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    incr placed
}
close $table
set signals 0
foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getSigType] in {SIGNAL CLOCK}} { incr signals }
}
if {$placed != $signals} {
    error "flow/tile/pins.txt places $placed pins, and the tile has $signals"
}

write_db $env(OUT_DB)
write_def $env(OUT_DEF)
