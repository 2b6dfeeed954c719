source $platform/setRC.tcl

# the kit's rc deck stops at M7, and the grid on M8 and M9 needs values
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1

# The kit's signal values, an average fitted on small blocks, lie near M3. The
# spine's long nets run on M4 and M6 and cross the tiles on M5 to M7, so the
# estimates take M4 and M5, which are still slower than M6 and M7.
set_wire_rc -signal -layers {M4 M5}

set_dont_use {ICG* SDF*}

# repairs buffer with BUFx4 and stronger, because the weaker buffers came in
# long chains that took spine area and pins
set_dont_use {BUFx2_* BUFx3_*}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.15

# the router's own settings and options
source $::env(LAYOUT_HOOKS)

# hold cells for hold repair, which the kit-wide list bars with the other
# smallest cells; with BUFx4 alone the tree stage took 459 hold buffers, with
# these 169
unset_dont_use {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}
