=====================================================================
Release 1.3: tile views from extraction, and the scan enable in metal
=====================================================================

Release 1.3 is commit c3d6209. The tile's timing views are now written from the
parasitics of its routed layout, extracted as the sign-off command extracts them, and the
engine is signed off on them. On those views the 1.2 engine failed the sign-off command's
electrical check at six tiles' ``scan_en`` inputs, so release 1.3 is also a metal revision
of the engine: six spare buffers drive those pins, on the 1.1 base layers, and the ID reads
0x44434E03. The tile, its LEF and GDS, the outlines, the pins and the pin order are those of
1.2.

On a clean clone of c3d6209 with an empty build folder, ``make signoff
SIGNOFF_ARGS=--release`` ran for 51 minutes 43 seconds and ended with exit status 0. It rebuilt the 1.1
engine from commit 9f85afb in ``build/base_1_1``, built the tile, its extraction and views,
the fixed engine, its extraction and views, ran the sign-off command at each level under
the release bars, then the project's own checks and ``make handoff``. The figures of
``runs/signoff.csv`` were written before, in whole runs with ``--record`` on the same
layouts (commit 4a0c7e3, committed in c3d6209).

Verdicts
========

::

    SIGNOFF PASS mac_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dcn_engine: 31 passed; not applicable: antenna, rebuilt, faults

The engine's ``[frozen]`` section starts from the rebuilt 1.1 DEF and holds the base
layers, pins, pin order, outline and the 14 layers from V3 up, as in 1.2.

Extraction and the tile's views
===============================

The tile's views of 1.2 were written with ``estimate_parasitics -placement`` and with the
router's default for inputs on one net. Each corner is now written in a session of its own
from ``9_final`` with the SPEF of ``flow/common/extract.tcl``, from the copy of the
constraints without ``set_driving_cell`` and with ``tools/views.tcl``, as the engine's
views are. The extraction runs in OpenROAD on the final DEF with the kit's rules and its
via resistances (``setRC.tcl``). The router's own extraction of the same tile gave 10,629 fF
over all nets against 9,610 fF and lumps coupling that OpenROAD keeps, so it could not
serve (``tools/README.rst``). On the 1.2 layouts the new files equal the sign-off command's
``parasitics/SS.spef`` net for net in total capacitance, resistance and segment count:
14,591 of 14,591 nets of the tile and 24,363 of 24,363 of the engine, and on the 1.3
engine, against its record run, 24,367 of 24,367. The engine's views,
the model checks, flat timing and the hand-off SPEF files read the same extraction. The
tile's LEF written again equals 1.2's byte for byte (``make views-unchanged``).

Both levels now write their clock tree paths as the mean early and late clock arrival at
their port registers (``flow/common/port_latency.tcl``), which the engine's views did
alone before. The tile's 1.2 views gave the earliest and the latest flop there, 137.7 and
165.9 ps at SS and 0 ps clock slew, where the new views give 139.1 and 149.1 ps.

.. list-table:: Tile model check, ``make model-check-tile`` (bar 10 ps)
   :header-rows: 1

   * - Corner
     - Figures
     - Worst difference
     - Figure
     - Clock latency, model against STA
   * - SS
     - 2,204
     - -2.5 ps
     - early output of ``res_data[79]``, fall
     - within 0.3 ps (mean rise 144.1 against 144.4 ps at 0 ps clock slew)
   * - TT
     - 2,204
     - -2.5 ps
     - early output of ``res_data[79]``, fall
     - within 0.2 ps
   * - FF
     - 2,204
     - -2.5 ps
     - early output of ``res_data[79]``, fall
     - within 0.2 ps

Every figure is at least 7.5 ps under the bar. The check compares 2,204 figures a corner
over two characterization points, the 263 port registers' clock latency included.
``make model-check-tile-fault`` moves the setup arc of ``op_data[0]`` by 15 ps in the slow
view and fails on that arc alone. Run through the same sessions, the 1.2 views miss the bar
by up to 15 ps: 25.0 ps at the setup of ``wr_data[62]`` at SS and 16.8 ps on the late clock
latency, and their output arcs sit on other load points, which the check cannot read.

.. list-table:: Arcs that moved most from the 1.2 views, at 20 ps clock and data slew and 10 fF outside load
   :header-rows: 1

   * - Corner
     - Class
     - Arcs
     - Mean move
     - Largest move
   * - SS
     - setup
     - 302
     - +2.4 ps
     - -24.8 ps, ``wr_data[62]`` rise (29.7 to 4.9)
   * - SS
     - hold
     - 302
     - -2.9 ps
     - +22.5 ps, ``wr_data[62]`` rise (27.4 to 50.0)
   * - SS
     - clock to output
     - 246
     - -11.8 ps
     - -23.9 ps, ``scan_out[1]`` rise (364.6 to 340.8)
   * - SS
     - clock tree paths
     - 4
     - -7.1 ps
     - -16.9 ps, late rise (171.9 to 155.0)
   * - TT
     - setup / hold
     - 302
     - +0.8 / -1.6 ps
     - -19.1 / +16.3 ps, ``wr_data[62]`` rise
   * - TT
     - clock to output
     - 246
     - -8.1 ps
     - -15.4 ps, ``scan_out[1]`` fall
   * - FF
     - setup / hold
     - 302
     - +0.4 / -0.9 ps
     - -14.0 / +12.1 ps, ``wr_data[62]`` fall
   * - FF
     - clock to output
     - 246
     - -6.0 ps
     - -10.8 ps, ``scan_out[1]`` fall

The placement estimates put more wire on the tile's nets than the router laid. On the
input path of ``wr_data[62]`` the input buffer saw 14.0 fF estimated and 9.1 fF extracted,
and the path to ``wr_data_q[62]`` fell from 133.5 to 102.0 ps at SS while the register's
clock came only 5.5 ps earlier, so setup fell and hold rose by the same 22 to 25 ps. The
clock tree was estimated at the platform's 51 ohm/um, against the routed tree's M4 and M5,
so every clock-to-output arc came down, ``scan_out[1]`` by 6.8 ps of clock and 18 ps of
output path. The same estimate gave each tile's ``scan_en`` input 4.2 fF: it left out the
pin's own 17 fF net inside the tile, which runs to the eight buffers of the tile's scan
enable tree. With the wire counted the pin is 21.6 fF, with a slew limit of 0.248 ns at SS.

The engine on the new views
===========================

The engine's sign-off command, run with ``--only timing`` on the 1.2 layout and the new
tile views, passed slack (36 of 36) and failed electrical::

    fail slew/func/SS: 15 pins over; worst u_tile_00/scan_en 0.5712 ns (at most 0.2479), u_tile_14/scan_en 0.5443 ns (at most 0.2479)
    fail capacitance/shift/SS: 2 pins over; worst scan_en_tree_0_84/Y 25.21 fF (at most 23.04), scan_en_tree_0_208/Y 24.04 fF (at most 23.04)

The engine's scan enable tree was built against the old views. Tiles 00, 11 and 14 hang on
HB1xp67 cells (0.518 to 0.571 ns, with one to three top flops on the same nets), and tiles 07, 12 and 13 on rebuffer inverters with 13 to 20 other loads
(0.259 to 0.278 ns). Hold in shift mode through those cells had more than 300 ps to spare at
FF, so a faster edge into the tiles takes no needed margin away.

A spare BUFx2 of the nearest spine group, 4 to 10 um from the old driver, now drives each
of the six pins from the net that the pin leaves:

.. list-table::
   :header-rows: 1

   * - Tile pin
     - Spare
     - Takes its input from
     - Slew at the pin, SS, before and after
   * - ``u_tile_00/scan_en``
     - ``spare_07_buffer_1``
     - ``scan_en_tree_0_84_net`` (HB1xp67)
     - 0.571 to 0.181 ns
   * - ``u_tile_11/scan_en``
     - ``spare_10_buffer_1``
     - ``scan_en_tree_0_132_net`` (HB1xp67)
     - 0.518 to 0.201 ns
   * - ``u_tile_14/scan_en``
     - ``spare_13_buffer_0``
     - ``scan_en_tree_0_208_net`` (HB1xp67)
     - 0.544 to 0.191 ns
   * - ``u_tile_07/scan_en``
     - ``spare_01_buffer_0``
     - ``net2799`` (INVx2)
     - 0.278 to 0.191 ns
   * - ``u_tile_12/scan_en``
     - ``spare_12_buffer_1``
     - ``net2875`` (INVx4)
     - 0.259 to 0.196 ns
   * - ``u_tile_13/scan_en``
     - ``spare_12_buffer_0``
     - ``net2875`` (INVx4)
     - 0.259 to 0.193 ns

The fix list keeps the two corrections of 1.2 that the ID needs and the register-reset
correction, and drops the change of ID bit 0, whose spare inverter and NOR2 of group 03 go
back to their tie net, so the ID reads 0x44434E03 (``eco/revision_1_3.patch``, the ID
alone). Each tile pin is on M5 and reached through an M4 jog and vias from M3, so the
wiring on V3 and above of every touched net is kept. ``metal_fix_wires.py stacks`` finds
it in the base DEF in connected stacks: a stack that reaches a macro pin follows the pin to
its new net, any other (the spare tie nets' M4 bridges) stays with its net. The routing
session reaches each stack through a block pin with the landing via's M3 shape. The router
wires only one pin of a port, so a stack with several landings gets one pin with a shape at
each. The final session adds the stacks to the new wiring::

    8 stacks on the frozen layers, in build/dcn_engine/results/10_metal_fix.stacks
    wiring of 22 nets, 4305 steps, in build/dcn_engine/results/10_metal_fix.wires
    router rule violations: 0
    antenna violations: 0
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 22, pins_changed 0, specialnets_changed 0

The wires and vias on V3 and above of the 22 changed nets, 32 of them, are those of the
base, and the sign-off command's ``frozen`` check passes on the 14 layers from V3 up. The
masks that change are M1, V1, M2, V2 and M3, as in 1.2. The spare check reads seven used
spares from the list, the AO22 of group 03 and the six buffers::

    SPARE CHECK PASS: engine: 14 groups, 343 cells, 7 used, farthest register 17.71 um from a group

Its tied fault now puts ``spare_03_select_0``'s B1 back on the tie net.

The engine's LEF written from 1.3 is not byte for byte that of 1.2: the abstract draws the
routed wires as obstructions, and 4 of 218 rectangles on M2 and 23 of 8,493 on M3 are
redrawn where the scan enable was routed again. Its outline, its 870 pins, the pin order and
every obstruction on V3 and above are unchanged. ``make views-unchanged`` now holds the
engine's LEF to the base in everything but the M1 to M3 obstructions, which it counts
(``checks/lef_equal.py``), and its fault adds an M4 obstruction widened by one grid step.

Figures against 1.2
===================

.. list-table:: Sign-off figures of the engine, whole runs with ``--record``
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - Setup, SS, func
     - +47.1 ps
     - +47.5 ps
   * - Hold, FF, func / shift
     - +21.1 / +20.4 ps
     - +21.1 / +20.4 ps
   * - Setup, SS, shift
     - +6.95 ns
     - +6.95 ns
   * - Electrical, on the new tile views
     - fails, 15 pins over the slew limit, 2 over the capacitance limit
     - passes
   * - Static drop, worse rail
     - 1.255%
     - 1.255%
   * - Power of the workload, TT
     - 111.7 mW
     - 111.7 mW
   * - Wire length
     - 328,497 um
     - 328,574 um
   * - Synthesised cells (sign-off count)
     - 16,246
     - 16,176

The worst setup path is the same ``psum_ready`` path. Its input delay counts from the top
register nearest the mean clock arrival, now ``u_psum_output.u_psum_queue.data_q[192]`` at
351.0 ps (351.5 ps in 1.2), and the path moves by that difference. The synthesised count
is that of the RTL synthesised afresh with the new tile views, which ``equiv`` compares
with. The tile's figures are those of 1.2, its layout being the same.

.. list-table:: The project's checks, 1.2 layout and views against 1.3
   :header-rows: 1

   * - Check
     - 1.2
     - 1.3
   * - Engine model check, worst SS / TT / FF (bar 10 ps)
     - 1.2 / 1.2 / 0.8 ps
     - 1.7 / 1.2 / 0.8 ps
   * - Tile model check, worst SS / TT / FF (bar 10 ps)
     - not run
     - 2.5 / 2.5 / 2.5 ps
   * - Flat timing, setup SS / hold FF
     - +38.0 / +11.8 ps
     - +42.5 / +11.6 ps
   * - Clock insertion and skew, SS
     - 358.2 ps, 47.7 ps
     - 356.7 ps, 47.7 ps
   * - Chain port registers SS / FF, port registers from their mean SS / FF
     - 4.2 / 7.0 ps, 12.1 / 7.2 ps
     - 3.3 / 6.9 ps, 11.6 / 7.3 ps
   * - Abutment, setup SS / FF, hold SS / FF on the chain
     - +245.9 / +605.7, +232.8 / +94.5 ps
     - +275.6 / +618.7, +228.6 / +93.2 ps
   * - Pin mismatches, edge clearance faults
     - 0 of 73, 0
     - 0 of 73, 0

Flat timing, the clock targets and the engine's model check now read the sign-off
extraction in place of the router's, which accounts for their moves; the layout changed only
in the 22 nets of the fix. The abutment check reads the engine's views, which moved with
the tile views and the extraction.

Hierarchical against flat
=========================

``make edge-classes`` times the paths that cross a tile edge three ways, on the 1.3 layout
and the sign-off extraction: with the tiles as their 1.2 views (the 1.1 base build's, which
1.2 shipped), as the new views, and flat with the tile netlist and parasitics on each of the
sixteen copies. Each session has one mode and one corner, setup at SS and hold at FF.

::

    class           mode   check   hierarchical-old  hierarchical-new      flat  new-minus-flat
    top into tile   func   setup              131.6             128.7     128.7            -0.0
    top into tile   func   hold                40.7              42.4      43.1            -0.8
    top into tile   shift  setup             7631.6            7628.7    6521.1          1107.6
    top into tile   shift  hold                40.6              42.2      42.9            -0.8
    tile into top   func   setup              123.1             137.0     138.3            -1.3
    tile into top   func   hold                42.3              35.4      34.7             0.6
    tile into top   shift  setup             7623.1            7637.1    7638.4            -1.3
    tile into top   shift  hold                42.3              35.4      34.7             0.6
    tile into tile  (every session)            none              none      none               -

With the new views every class of func is within 1.3 ps of flat, and per pin name no tile
pin is more than 5 ps optimistic in either check. With the 1.2 views, tile into top hold
was 7.6 ps optimistic (42.3 against 34.7 ps, on another tile's path), and per pin name 70
pins were over 5 ps optimistic in setup (``op_data[42]`` by 22.8 ps) and 125 in hold
(``scan_out[1]`` by 11.8 ps). No path leaves one tile and enters another.

The one class over 5 ps is top into tile in shift setup, 1,107.6 ps optimistic
hierarchically. It is not a drift of an arc: the views are of functional mode, where
``scan_en`` is held at 0, so they have no arc on ``scan_en``, and the hierarchical analysis
never times the scan enable into the tiles. Flat timing does, ``scan_en`` to an ICG's SE
pin inside ``u_tile_14``, with 6.5 ns of slack. Split into clock at the tile pin, arc and
the rest, the gap is +0.9, +245.2 and +861.5 ps, the worst paths crossing different pins
(``u_tile_07/scan_in[4]`` and ``u_tile_14/scan_en``). Of the worst paths that cross the same
pin in both analyses, the clock at the tile pin differs by 2.3 to 2.9 ps, which the flat
timer counts at the first cell inside the tile and the view at the pin, and the arc by 3.1
to 4.4 ps the other way.

DRC
===

The sign-off command's DRC deck runs on 160 of the engine's 800 windows of 9.8 by 9.6 um
a run; ``--seed`` draws others, and ``make drc-coverage-engine`` merges run folders that
judged the same DEF and GDS. The coverage check took the whole run, which also lists the
``[frozen]`` start DEF, and a ``--only drc`` run for runs of different layouts, and now
compares the judged DEF and the GDS files alone.

On 1.3 the record run's draw and one more draw (``--seed 1``) checked 233 windows with 0
markers, among them all 19 windows that the 22 nets of the fix cross; the record run alone
had missed (35, 9), where the scan enable of ``u_tile_13`` meets group 12's tie net::

    run                                              drc   markers   stock minutes windows   new
    build/signoff/dcn_engine                         pass        0   77266    21.9     160   160
    build/drc_runs/engine_1_3_seed1                  pass        0   77178    30.4     160    73
    covered 233 of 800 windows (29.1%)
    windows with wiring of the 22 nets in build/dcn_engine/results/10_metal_fix.nets: 19, covered 19
    drc coverage: PASS, every run clean, 233 of 800 windows checked

The draws of the 1.2 engine went on while the rest ran, two at a time, with ``--seed`` 11 to
22, each with its own folder, in a checkout of the 1.2 commit whose build folder held copies
of the 1.2 layouts. Draws 9 and 10 ran first in the working build; they clipped the 1.2
layout, but the 1.3 DEF replaced it before they ended, so their reports name that DEF and
the coverage check refuses them. They are not counted, and 21 and 22 were drawn in their
place. With the whole run of the 1.2 record, 592 of 800 windows are checked, 0 markers in
every run::

    run                                              drc   markers   stock minutes windows   new
    build/drc_runs/engine_1_2_whole                  pass        0   77266    22.1     160   160
    --seed 11                                        pass        0   77729    30.7     160    69
    --seed 12                                        pass        0   77406    30.0     160    54
    --seed 13                                        pass        0   75991    28.5     160    47
    --seed 14                                        pass        0   77165    28.9     160    46
    --seed 15                                        pass        0   77743    29.5     160    36
    --seed 16                                        pass        0   77425    29.7     160    33
    --seed 17                                        pass        0   75975    31.8     160    35
    --seed 18                                        pass        0   77336    32.2     160    25
    --seed 19                                        pass        0   76082    34.7     160    19
    --seed 20                                        pass        0   77848    34.8     160    30
    --seed 21                                        pass        0   77936    36.4     160    20
    --seed 22                                        pass        0   77901    35.6     160    18
    covered 592 of 800 windows (74.0%)
    region     windows covered not covered
    spine           80      80           0
    channel        252     188          64
    edge            84      61          23
    over_tile      384     263         121
    total          800     592         208
    windows with a top-level cell (taps and fillers not counted) or a chain pin: 132, covered 126

The aim of every channel and edge window was not reached: each draw added fewer new
windows than the last (69 down to 18), and the twelve draws left 64 channel and 23 edge
windows. Six of the unchecked windows hold top-level cells, (29, 0), (4, 7), (19, 12) and
(19, 14) in channels and (0, 3) and (0, 5) at the west edge, 1 to 7 cells each. The windows
still unchecked, as (column, row) from the south-west corner, column 0 to 39 and row 0 to
19::

    spine (0):
      none
    channel (64):
      (10,0) (29,0) (14,1) (25,1) (4,2) (5,2) (14,2) (19,2) (30,2) (15,3) (25,3) (29,3)
      (35,3) (15,4) (19,4) (24,4) (35,4) (4,5) (14,5) (19,5) (29,5) (35,5) (10,6) (14,6)
      (20,6) (25,6) (34,6) (35,6) (4,7) (15,7) (19,7) (25,7) (19,12) (35,12) (5,13) (10,13)
      (35,13) (4,14) (10,14) (19,14) (29,14) (30,14) (34,14) (14,15) (19,15) (25,15) (4,16)
      (9,16) (19,16) (24,16) (30,16) (34,16) (35,16) (14,17) (25,17) (29,17) (34,17) (5,18)
      (9,18) (10,18) (20,18) (5,19) (9,19) (29,19)
    edge (23):
      (11,0) (12,0) (13,0) (16,0) (21,0) (38,0) (39,1) (39,2) (0,3) (0,5) (39,11) (0,13)
      (0,14) (0,17) (0,18) (2,19) (3,19) (7,19) (12,19) (13,19) (18,19) (28,19) (37,19)
    over_tile (121):
      (8,1) (12,1) (23,1) (28,1) (3,2) (8,2) (11,2) (26,2) (28,2) (2,3) (3,3) (8,3) (11,3)
      (12,3) (17,3) (21,3) (22,3) (26,3) (36,3) (2,4) (3,4) (7,4) (16,4) (17,4) (22,4)
      (27,4) (28,4) (32,4) (37,4) (38,4) (2,5) (3,5) (6,5) (7,5) (11,5) (23,5) (27,5) (28,5)
      (37,5) (38,5) (2,6) (12,6) (28,6) (1,7) (2,7) (3,7) (8,7) (11,7) (16,7) (17,7) (18,7)
      (26,7) (31,7) (33,7) (36,7) (38,7) (1,8) (36,8) (1,11) (17,11) (36,11) (37,11) (38,11)
      (11,12) (13,12) (22,12) (31,12) (32,12) (33,12) (1,13) (2,13) (3,13) (6,13) (7,13)
      (11,13) (22,13) (23,13) (26,13) (28,13) (32,13) (33,13) (37,13) (3,14) (6,14) (7,14)
      (16,14) (27,14) (28,14) (32,14) (36,14) (1,15) (2,15) (6,15) (16,15) (32,15) (33,15)
      (38,15) (6,16) (8,16) (12,16) (17,16) (31,16) (32,16) (33,16) (36,16) (38,16) (2,17)
      (12,17) (13,17) (16,17) (26,17) (27,17) (28,17) (33,17) (36,17) (37,17) (1,18) (13,18)
      (26,18) (27,18) (37,18)

1.3 differs from 1.2 only in windows that the nets of either release's fix cross, and these
are among the 19 checked on 1.3, so the 1.2 draws stand for 1.3 in every other window.

Not run or not changed
======================

* Shift mode is timed into the tiles' ``scan_en`` only flat; the views of both levels are of
  functional mode.
* The models' ``min_pulse_width`` and ``minimum_period`` arcs are not compared.
* 208 of the engine's 800 windows were not checked by any draw (DRC above). A third DRC run,
  the 1.3 draw, ran for 30 minutes beside the two lanes of 1.2 draws.
* Not run: DRC of a merged two-engine layout and rows of more than two engines. The known
  tile mutant survivor stays listed (``runs/05_tile_signoff.rst``).
* The engine's scan shift check simulates the base build's stitched netlist, since the
  fix changes no chain.
* No mutant was drawn on the ID change; the testbench's ID check reads 0x44434E03, and the
  erratum test, run on release 1.1 with both patches taken back, still fails as it should.
