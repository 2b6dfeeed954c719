set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load $chain_load [get_ports {chain_out_data[*] chain_hold_out}]

# The neighbor's chain_hold_in is 19 fF, most of it its wire of about 105 um to the input
# buffer, so chain_hold_out carries that load in both modes, not the chain's.
set_load [expr {max($chain_load, 19)}] [get_ports chain_hold_out]
