# Release 1.4 is a metal-only change of release 1.1, as releases 1.2 and 1.3 were, and holds
# their fixes but for the ID. Each line connects one pin to a net: the instance, its pin and
# the net, which is created where it is new. A spare leaves its group's tie net as its inputs
# are connected. Names are those of the 1.1 layout. A pin of a tile or of the engine keeps its
# net's wiring on V3 and above, and every other net named here is routed on M1 to M3.

# register-block reset takes the control's next apply toggle, the D input of
# u_control.toggle_q (_18021_), in place of its present value (_06898_); the hold buffer
# on that input of the apply toggle's multiplexer moves over with it
hold5313 A _18021_

# The ID reads 0x44434E04. Bit 0 becomes 0: the read data term of CONTROL.HEAD and the ID
# (_06878_, which is 1 in word 0 and HEAD in word 1) is cleared where both low word bits are
# 0 (_06916_) by a spare inverter and NOR2. Bit 1 keeps its 1.1 connection, 0.
spare_03_inv_0 A _06878_
spare_03_inv_0 Y metal_fix_id_term_n
spare_03_nor2_0 A metal_fix_id_term_n
spare_03_nor2_0 B _06916_
spare_03_nor2_0 Y metal_fix_id_bit_0
_19192_ C metal_fix_id_bit_0

# ID bit 2 becomes 1: a spare AO22 adds word 0, words 0 to 3 (_06921_) with both low word
# bits 0 (_06916_), to the bit's terms of the other words (_06932_)
spare_03_select_0 A1 _06921_
spare_03_select_0 A2 _06916_
spare_03_select_0 B1 _06932_
spare_03_select_0 B2 _06932_
spare_03_select_0 Y metal_fix_id_bit_2
_19246_ A1 metal_fix_id_bit_2

# Each tile's scan_en input is 21.6 fF, its wire inside the tile included, where the views
# of 1.2 gave 4.2 fF. Three tiles hang on an HB1xp67 of the scan enable tree (0.57 ns of
# slew at SS) and three on rebuffer inverters with 13 to 20 other loads (0.28 ns), against
# the tile's limit of 0.248 ns. A spare BUFx2 of the nearest group in the spine now drives
# each of these six pins from the net that it leaves.
spare_07_buffer_1 A scan_en_tree_0_84_net
spare_07_buffer_1 Y metal_fix_scan_en_tile_00
u_tile_00 scan_en metal_fix_scan_en_tile_00

spare_10_buffer_1 A scan_en_tree_0_132_net
spare_10_buffer_1 Y metal_fix_scan_en_tile_11
u_tile_11 scan_en metal_fix_scan_en_tile_11

spare_13_buffer_0 A scan_en_tree_0_208_net
spare_13_buffer_0 Y metal_fix_scan_en_tile_14
u_tile_14 scan_en metal_fix_scan_en_tile_14

spare_01_buffer_0 A net2799
spare_01_buffer_0 Y metal_fix_scan_en_tile_07
u_tile_07 scan_en metal_fix_scan_en_tile_07

spare_12_buffer_1 A net2875
spare_12_buffer_1 Y metal_fix_scan_en_tile_12
u_tile_12 scan_en metal_fix_scan_en_tile_12

spare_12_buffer_0 A net2875
spare_12_buffer_0 Y metal_fix_scan_en_tile_13
u_tile_13 scan_en metal_fix_scan_en_tile_13

# chain_hold_out drives the neighbor's chain_hold_in, 19 fF, from an HB1xp67 at the pin,
# which switches in 0.35 ns at SS against its limit of 0.32 ns. The spare BUFx2 of group 00
# now drives the pin, and the HB1xp67 drives the spare.
output461 Y metal_fix_chain_hold_out
spare_00_buffer_0 A metal_fix_chain_hold_out
spare_00_buffer_0 Y chain_hold_out
