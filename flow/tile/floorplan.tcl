source flow/common/libraries.tcl

read_verilog $env(NETLIST)
link_design $env(DESIGN)
source flow/common/timing.tcl

# area after the scan swap
set db [ord::get_db]
set block [ord::get_db_block]
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> edge size vt]} {
        set master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    }
    set scan_area [expr {$scan_area + [$master getWidth] * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
set scan_area [expr {$scan_area / ($dbu * $dbu)}]

# The outline was frozen with the RTL at 794 sites by 318 rows, from the scan netlist of
# release 1.0 grown by 5% for placement and the tree and set at 60% utilization. Every
# later base keeps it, so that the tile stays a drop-in for the engine.
set site_width 0.054
set row_height 0.27
set sites 794
set rows 318
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "scan netlist area %.1f um2, %.1f%% of the frozen core %.3f x %.3f um" \
    $scan_area [expr {100.0 * $scan_area / ($core_width * $core_height)}] $core_width $core_height]

# a margin of 1.08 um on every side keeps the edge pins clear of the straps' ends
set margin_x [expr {20 * $site_width}]
set margin_y [expr {4 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set_routing_layers -signal M2-M5 -clock M2-M5

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

write_db $env(OUT_DB)
write_def $env(OUT_DEF)
