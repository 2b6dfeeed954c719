=====================================================
Release 2.0: a new base of 1.4's RTL for less power
=====================================================

Release 2.0 lays both levels out again from the RTL of release 1.4 (commit 431956a), so
that the engine draws at most 90% of 1.4's power on the sign-off workload while staying a
drop-in for 1.4 in the NPU. ``rtl/``, ``constraints/``, the testbench and its vectors are
those of 431956a. This record gives the breakdown of 1.4's power that the measures were
chosen from, the measures with the gain that each gave, and the state of 2.0.

Power of release 1.4
====================

The figures are the sign-off command's, at TT, on the layouts of the 1.4 release run (a
clone of 431956a whose build folder the release run left). The workload's figures equal
those of ``runs/signoff.csv`` to the digit. The other tests were run as
``signoff run signoff/NAME.toml --only power -D power_test=RUN --out build/signoff_power/NAME-RUN``,
with the engine's run naming the tile's run of the same test as its ``[[macro]]`` report.
A run with ``--only`` judges no GDS, so the engine's run counts its tiles at no power, and
its figure is the top's alone; the engine's power on a test is the top's and sixteen times
the tile's.

.. list-table:: Release 1.4 by test, mW
   :header-rows: 1

   * - Test
     - Length, ns
     - Tile
     - Tile, nJ
     - Top
     - Top, nJ
     - Engine
   * - workload
     - 1,428.5
     - 6.288
     - 8.98
     - 11.061
     - 15.80
     - 111.666
   * - follower
     - 4,620.5
     - 2.431
     - 11.23
     - 9.116
     - 42.12
     - 48.010
   * - short_batches (seed 7)
     - 2,512.5
     - 1.524
     - 3.83
     - 8.520
     - 21.41
     - 32.909
   * - stalls (seed 3)
     - 2,330.5
     - 2.144
     - 5.00
     - 8.797
     - 20.50
     - 43.093

.. list-table:: Release 1.4 by group, workload, mW
   :header-rows: 1

   * - Level
     - Clock
     - Sequential
     - Combinational
     - Internal
     - Switching
     - Leakage
   * - Tile
     - 0.793
     - 2.563
     - 2.933
     - 3.661
     - 2.610
     - 0.016
   * - Top
     - 2.209
     - 5.684
     - 3.168
     - 6.822
     - 4.221
     - 0.018

``checks/power/units.py`` sums the command's table of instances by unit: registers and
clock gates by their names, a cell of logic by the unit whose registers both feed it and are
fed by it, else the unit with most registers in its fan-out, and the tree, spares, port
buffers, scan enable tree and the spine's repeaters apart.

.. list-table:: Release 1.4 by unit and test, mW
   :header-rows: 1

   * - Unit
     - workload
     - follower
     - short_batches
     - stalls
   * - Tile: MAC array
     - 2.139
     - 0.673
     - 0.359
     - 0.592
   * - Tile: expansion stage
     - 1.943
     - 0.612
     - 0.344
     - 0.549
   * - Tile: clock tree
     - 0.718
     - 0.404
     - 0.321
     - 0.397
   * - Tile: accumulators
     - 0.313
     - 0.204
     - 0.193
     - 0.195
   * - Tile: weight store
     - 0.310
     - 0.148
     - 0.128
     - 0.117
   * - Tile: framing
     - 0.274
     - 0.133
     - 0.063
     - 0.090
   * - Tile: input registers
     - 0.269
     - 0.108
     - 0.041
     - 0.087
   * - Tile: result queue
     - 0.199
     - 0.090
     - 0.041
     - 0.074
   * - Tile: port buffers
     - 0.122
     - 0.058
     - 0.033
     - 0.042
   * - Tile: spares, scan enable tree
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - Top: clock tree and trunk
     - 2.207
     - 2.207
     - 2.207
     - 2.207
   * - Top: weight loader
     - 1.607
     - 1.347
     - 1.598
     - 1.285
   * - Top: collector, west
     - 1.540
     - 1.308
     - 1.116
     - 1.235
   * - Top: collector, east
     - 1.535
     - 1.305
     - 1.114
     - 1.230
   * - Top: beat builder and coefficient unit
     - 1.310
     - 1.091
     - 1.062
     - 1.156
   * - Top: spine repeaters
     - 1.092
     - 0.533
     - 0.499
     - 0.540
   * - Top: operand spine
     - 0.707
     - 0.467
     - 0.327
     - 0.416
   * - Top: partial-sum output
     - 0.470
     - 0.419
     - 0.295
     - 0.354
   * - Top: port buffers
     - 0.401
     - 0.247
     - 0.111
     - 0.184
   * - Top: register block
     - 0.109
     - 0.108
     - 0.108
     - 0.109
   * - Top: control, clocking, hold
     - 0.084
     - 0.084
     - 0.084
     - 0.084

The top's clock tree and most of its registers take the same power on every test: its
4,180 registers were clocked on every cycle, whatever moved. In the tile the logic follows
the data, and the registers are gated by their RTL.

Measures
========

Each measure was judged at placement or at the clock tree with ``make power-estimate-tile``
(or ``-engine``): a gate-level run of the workload on the stage's netlist in the simulator,
and the timer's power at TT on that activity, with wires estimated from placement or, on a
routed stage, extracted. On the 1.4 tile the estimate reads 6.15 mW at the clock tree and
6.24 mW routed, against the command's 6.288 mW. The measures and those left out are in
``doc/plan.rst`` (Power on the workload). The gains were each measured against the stage
before, on the same activity:

.. list-table:: Tile, project estimate, mW
   :header-rows: 1

   * - Step
     - Stage
     - Before
     - After
   * - Synthesis weighs power on the workload's activity
     - placement
     - 5.69
     - 5.39
   * - Clock leaves of BUFx8 and BUFx4 at a 60 ps slew aim
     - clock tree
     - 5.86
     - 5.69
   * - Placement density 0.85
     - clock tree
     - 5.69
     - 5.58
   * - RVT wherever slack stays above the floor
     - routed
     - 5.68
     - 5.65
   * - The library's smallest cells
     - routed
     - 5.67
     - 5.00

The steps up to the smallest cells were measured with an outline that the floorplan then
still sized from the netlist's area; the frozen outline was restored before the release
build, and the figures of 2.0 below are on it.

Release 2.0 as built
====================

Both levels were built from RTL with ``make tile-gds tile-abstract engine-gds engine-abstract
antenna-views`` on the flow of commit b452a8b, whose later commits change checks and
documents only, then judged by the sign-off command with ``--record`` (the tile on b781c50,
whose tile b452a8b leaves as it is, the engine on a7b47a9) and by the project's checks in a
release run on a clean clone (below). The first build of 2.0, on the flow of 34feb98, had
the port buffers where placement put them; its figures, where they moved, are given in
brackets.

::

    SIGNOFF PASS mac_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dcn_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Workload, sign-off command, mW
   :header-rows: 1

   * - Figure
     - Tile 1.4
     - Tile 2.0
     - Top 1.4
     - Top 2.0
   * - Power
     - 6.288
     - 4.995
     - 11.061
     - 8.719
   * - Clock
     - 0.793
     - 0.677
     - 2.209
     - 2.124
   * - Sequential
     - 2.563
     - 2.448
     - 5.684
     - 3.874
   * - Combinational
     - 2.933
     - 1.870
     - 3.168
     - 2.722
   * - Internal
     - 3.661
     - 2.870
     - 6.822
     - 5.016
   * - Switching
     - 2.610
     - 2.118
     - 4.221
     - 3.689
   * - Leakage
     - 0.016
     - 0.007
     - 0.018
     - 0.014
   * - Energy of the run, nJ
     - 8.98
     - 7.14
     - 15.80
     - 12.46

The engine draws 88.640 mW (89.017), the top's 8.719 mW (8.468) and sixteen tiles at
4.995 mW (5.034), against 111.666 mW in 1.4, 20.6% less; the goals are 100.49 and 5.659
mW. The top's port buffers, now BUFx4 at the pins driving the wire to the spine, take
0.518 mW against 0.401 mW in 1.4. By unit (``checks/power/units.py`` on the command's table
of instances):

.. list-table:: Workload by unit, mW
   :header-rows: 1

   * - Unit
     - 1.4
     - 2.0
   * - Tile: MAC array
     - 2.139
     - 1.668
   * - Tile: expansion stage
     - 1.943
     - 1.429
   * - Tile: clock tree
     - 0.718
     - 0.610
   * - Tile: accumulators
     - 0.313
     - 0.268
   * - Tile: weight store
     - 0.310
     - 0.315
   * - Tile: framing
     - 0.274
     - 0.222
   * - Tile: input registers
     - 0.269
     - 0.264
   * - Tile: result queue
     - 0.199
     - 0.162
   * - Tile: port buffers
     - 0.122
     - 0.055
   * - Tile: spares, scan enable tree
     - 0.000
     - 0.002
   * - Top: clock tree and trunk
     - 2.207
     - 2.107
   * - Top: weight loader
     - 1.607
     - 1.332
   * - Top: collector, west
     - 1.540
     - 0.885
   * - Top: collector, east
     - 1.535
     - 0.820
   * - Top: beat builder and coefficient unit
     - 1.310
     - 0.672
   * - Top: spine repeaters
     - 1.092
     - 1.098
   * - Top: operand spine
     - 0.707
     - 0.538
   * - Top: partial-sum output
     - 0.470
     - 0.576
   * - Top: port buffers
     - 0.401
     - 0.518
   * - Top: register block
     - 0.109
     - 0.087
   * - Top: control, clocking, hold
     - 0.084
     - 0.084
   * - Top: spares, scan enable tree
     - 0.000
     - 0.003

In the top the clock gates of synthesis took the sequential share from 5.684 to 3.874 mW;
in the tile the smallest cells took the combinational share from 2.933 to 1.870 mW.

.. list-table:: Other tests, mW, tile and top apart
   :header-rows: 1

   * - Test
     - Tile 1.4
     - Tile 2.0
     - Top 1.4
     - Top 2.0
     - Engine 1.4
     - Engine 2.0
   * - follower
     - 2.431
     - 1.962
     - 9.116
     - 5.344
     - 48.010
     - 36.735
   * - short_batches (seed 7)
     - 1.524
     - 1.187
     - 8.520
     - 4.112
     - 32.909
     - 23.099
   * - stalls (seed 3)
     - 2.144
     - 1.692
     - 8.797
     - 4.705
     - 43.093
     - 31.776

Each was run as ``signoff run signoff/NAME.toml --only power -D power_test=RUN --out
build/signoff_power/NAME-RUN``, the engine's with ``-D tile_report`` naming the tile's run
of the same test. The top gains most where the engine waits, because its registers no
longer take the clock while their data is idle.

Port buffers at their pins
--------------------------

Every engine port but the clock now has one buffer on its net, on the free site nearest its
pin, FIRM and kept from the repairs (``flow/common/pin_buffers.tcl``; ``doc/plan.rst``, Port
buffers at their pins). The farthest is 53.4 um from its pin (236.7), a scan input over the
west tile column, whose buffer stands in the first channel; the chain ports' buffers stand
in the spine's end rows. The chain inputs' capacitance in the six engine views is at most
0.98 fF (``chain_in_data[52]`` at FF), and ``chain_hold_in``'s is under 1 fF (8.3 fF).
The tile's scan inputs, chain output buffers and scan enable stand within 1.9 um of their
pins (41.2 um), and the tile's ``scan_en`` pin is 0.8 fF (22.3 fF). The tile's 258 data
ports are open: their cells stay up to 29.1 um from the pins.

The builds on the way, each from RTL or from the tile's views, with the engine routed:

.. list-table::
   :header-rows: 1

   * - Tile port cells at the pins
     - Engine port buffers
     - Global route, tracks over
     - Detailed route, violations
   * - none (first 2.0 build)
     - placement
     - 4
     - 0
   * - all, BUFx2 inputs
     - at the pins
     - 5
     - 62, at ``wr_data[7]`` to ``[9]`` of every column
   * - all, BUFx2, band of M3 and M4 obstructed
     - at the pins, within 9 um of the edge
     - 2
     - 62, the same pins
   * - all, delay cells on the inputs
     - same
     - 3
     - 58, at ``res_data[66]`` and ``[67]`` of every column
   * - same, M6 obstructed over the band
     - same
     - 5
     - 592
   * - none (the first build's views)
     - same
     - 3
     - 0
   * - scan ports only
     - same
     - 2
     - 0
   * - scan ports only
     - same, BUFx4 inputs
     - 1
     - 0
   * - scan ports only
     - same, and a buffer for each tile column's ``res_pop``
     - 1
     - 0

Neither a second call of the router from its wires nor a rip-up of the named nets with new
global routes cleared the violations at neighbouring tile pins: each round ended at 22 to 24
and the router put back its better wiring. With the first build's tile views and the
engine's new port buffers the router was clean, and so was it with the tile's scan ports at
their pins. With BUFx2 on the engine's inputs, flat timing kept 31.0 ps at SS on the reset's
path from ``rst_n``, whose buffer at the south edge drove 13.9 fF of wire; with BUFx4 it
keeps 41.9 ps.

Checks on the build
-------------------

Timing: tile setup +41.9 ps (+44.8) and hold +11.8 ps (+6.9) at FF, engine +42.2 ps (+43.2)
and +21.1 ps (+20.5), flat +40.6 ps (+42.7) and +11.8 ps, all over the 32 ps floor, against
42.7, 47.9 and 42.7 ps in 1.4. The worst setup paths now start at ports: in the tile from
``res_pop`` to a result queue entry's clock gate, in the engine and in flat timing from
``gather_req_ready`` to the request queue. Shift setup +6.21 ns. Clock at SS: insertion
362.4 ps, skew 52.0 ps, chain port registers within 16.3 ps, every port register within
17.3 ps of its level's mean (FF: 222.2, 33.3, 9.9 and 11.6 ps). IR drop 0.20% in the tile
and 1.76% in the engine (1.01%), at an output buffer on the north edge. SLVT 3.9% of the
tile's cells and 4.0% of the engine's.

The tile alone at the flat slews of its inputs keeps 37.9 ps (31.7), on ``res_pop`` at
40.4 ps of slew; before each tile column's ``res_pop`` had a buffer of its own it kept 19.1
ps at 168.5 ps. Flat slew worst 234.7 ps against 320 ps. Model checks: the tile's views in
both modes at SS, TT and FF within 0.3 ps of STA of the routed tile (0.6), the engine's
within 1.8 ps (2.1), each with its faults. Edge classes: hierarchical timing with 2.0's tile
views is within 2.1 ps of flat in every class of both modes, ``scan_en`` into a tile
included (9.9 ps). Two abutted engines on their views: chain setup +274.8 ps at SS and
+611.9 ps at FF, chain hold +220.3 and +94.1 ps, scan hold +327.6 ps at FF, 0 of 73 pin
mismatches and no edge clearance fault. ``make views-unchanged`` finds 278 tile pins and 870
engine pins, their shapes and order, the outlines and macro names equal to 1.4's, and the
pin order equal to ``doc/pin_order.rst``. Spare check: 16 tile groups, farthest register
11.87 um, 14 top groups, 17.73 um, all SLVT, none used.

The engine's global route ends 1 track over the reserve (4), on M6 at x = 78 um in the
spine's lowest rows, and 1 after the repairs; 1.4 ended at 3. Detailed routing is clean at
both levels. The row in ``signoff/pending`` stays until the route reaches 0.

Four faults were found on the way to the first build and fixed in the flow:

* The engine's detailed route left 350 to 550 shorts at the pins of the north tiles. The
  abstract writer merges each row of tile pins and the wires that leave them into one
  obstruction on M5, and the router found no access to them; with 1.4's tile it had. The
  tile's abstract now has the obstruction cut away over each pin (``flow/tile/pin_band.py``),
  once the routed DEF shows that only the pins' own nets have M5 within 0.2 um of the edge.
  Its first version cut the whole row, and an engine wire then ran between two pins inside
  the tile's edge, where sign-off's DRC found 2 markers of M5 spacing (M5.S.2 at 128.46,
  89.87 um). With the gaps kept obstructed, DRC found none.
* The tile's outline and pins came from the netlist's area and the pin placer, so a new
  netlist moved them. The floorplan now uses the frozen 794 sites by 318 rows, and the pins
  stand where 1.4's LEF has them (``flow/tile/pins.txt``).
* Clock gates that synthesis adds had their test enable tied low, so the tile's scan chain 6
  broke in the scan shift check. The scan swap now gives them ``scan_en``.
* The path classes had no class for the enables of those gates, and the engine's scan and
  slew faults named the metal fix's spare; both checks follow the new base.

With the port buffers, the edge classes failed on the causes recorded for ``scan_en`` into a
tile, which the tile's buffer at the pin has removed; the causes were dropped (fa0f475).

DRC draws, each ``signoff run ... --only drc --seed N`` with its own ``--out``, counted by
``make drc-coverage-tile`` and ``drc-coverage-engine``; every run has 0 markers:

.. list-table::
   :header-rows: 1

   * - Level
     - Draws
     - Windows checked
     - By region, or by content
   * - Tile
     - sign-off and seeds 2 to 32
     - 45 of 45
     - every window; the four north-west windows first with seeds 18, 20, 28 and 32
   * - Engine
     - sign-off and seeds 2 to 29
     - 747 of 800
     - spine 80 of 80, channel 239 of 252, edge 77 of 84, over the tiles 351 of
       384; all 138 windows with a top-level cell or a chain pin (seeds 10 to 13 took the
       last four), all 4 with a chain pin

The engine's unchecked windows hold taps, fillers, wiring and the tiles' own layout, but no
top-level cell and no chain pin:

.. code-block:: text

   unchecked windows by region, as (column, row) from the south-west corner:
     spine (0): none
     channel (13): (34,1) (30,2) (15,3) (14,5) (29,5) (35,5) (10,6) (20,6) (5,13) (4,16) (35,16) (25,17) (9,18)
     edge (7): (21,0) (38,0) (0,17) (0,18) (2,19) (3,19) (7,19)
     over_tile (33): (28,2) (3,3) (12,3) (2,4) (28,4) (32,4) (6,5) (23,5) (38,5) (28,6) (3,7) (8,7) (11,7) (17,7) (33,7) (1,8) (36,8) (1,11) (37,11) (38,11) (27,12) (2,13) (23,13) (26,13) (33,13) (1,15) (12,16) (31,16) (36,16) (13,17) (32,17) (36,17) (13,18)

The draws are not even. Of the tile's 32 draws, each window of rows 0 to 6 was taken by 24 to
32, those of rows 7 and 8, which hold 38 logic cells or fewer beside filler cells and the
supply grid, by 1 to 12, and (2, 8), (0, 8), (2, 7) and (1, 8) first by seeds 18, 20, 28 and
32. Until the draws reach a window, the platform's deck can stand in for it (``make
drc-stand-in-tile`` and ``drc-stand-in-engine``, ``checks/drc/stand_in.py``): the window is
cut from the GDS with a 1 um margin, KLayout runs the deck on the cut, and a marker that
reaches into the window fails unless its rule is one that the passing draws list as stock.
Its fault, a wire of M3 10 nm wide in the tile's window (0, 8), fails on M3.W.1 (``make
drc-stand-in-fault``). On the tile's four windows that 13 draws had left, and on the
engine's four with a top-level cell that 9 draws had left, it found no marker outside the
stock rules, and the draws that later took those windows passed them too:

.. code-block:: text

   mac_tile: 4 windows that no draw took, from build/drc_coverage/mac_tile.txt
     6b47bc956d0991b7a4c2aaa0ff203d467c3aef6d159d1b90f53054a465282a0f  build/mac_tile/mac_tile.gds
   stock rules, from 13 passing runs: LIG.LISD.S.7 LIG.S.4-5 M1.S.2 M4.S.3 M4.S.4 M4.S.5 V0.S.1 V2.M3.AUX.2 V4.M5.AUX.2
   deck /opt/orfs/flow/platforms/asap7/drc/asap7.lydrc, margin 1.0 um

   window                  x um              y um  markers in margin  stock judged seconds
   ( 2,  7)     18.014-  27.022   68.460-  78.240     1229      1116    113      0      35
   ( 0,  8)      0.000-   9.007   78.240-  88.020      218        20    198      0      22
   ( 1,  8)      9.007-  18.014   78.240-  88.020      470       272    198      0      31
   ( 2,  8)     18.014-  27.022   78.240-  88.020      580       481     99      0      26

   drc stand-in: PASS, 4 windows, no marker of a rule outside the stock rules

   dcn_engine: 4 windows that no draw took, from build/drc_coverage/dcn_engine.txt
     77754ce8b477c1cf0f2c9582e5c6f3c29b35230241c84694a75cdd65dbfcb162  build/dcn_engine/dcn_engine.gds
   stock rules, from 9 passing runs: GATE.S.1 LIG.LISD.S.7 LIG.S.4-5 M1.S.2 M4.S.3 M4.S.4 M4.S.5 M5.S.5 M8.S.8 V0.S.1 V2.M3.AUX.2 V4.M5.AUX.2 V5.M6.AUX.2 V7.M8.AUX.2
   deck /opt/orfs/flow/platforms/asap7/drc/asap7.lydrc, margin 1.0 um

   window                  x um              y um  markers in margin  stock judged seconds
   ( 4,  6)     39.323-  49.154   57.510-  67.095     1903      1453    450      0      44
   ( 5,  6)     49.154-  58.984   57.510-  67.095     2163      1646    517      0      51
   ( 0,  8)      0.000-   9.831   76.680-  86.265     2100      1490    610      0      43
   (24, 19)    235.937- 245.768  182.115- 191.700      508       384    124      0      23

   drc stand-in: PASS, 4 windows, no marker of a rule outside the stock rules

Its first version named a rule by its description, which for the deck's ``LIG.S.4-5`` begins
with ``LISD.S.4-5``, and so failed on stock markers in the engine's windows; it now takes the
rule's name, as the draws' reports do.

Release runs
------------

A clean clone of a7b47a9 ran ``make signoff SIGNOFF_ARGS=--release`` in 71 min. It rebuilt
both levels from RTL, gave SIGNOFF PASS mac_tile (27 passed) and SIGNOFF PASS dcn_engine (29
passed) under the release bars, and passed every project check and fault but
``edge-classes`` and ``edge-classes-fault``, which ran before ``views-unchanged`` had built
the 1.4 reference views that they read (``sha256sum: build/release_1_4/build/mac_tile/mac_tile_ss.lib:
No such file or directory``). Commit 6485940 makes the edge classes depend on those views.
A clean clone of 6485940 then ran ``make signoff SIGNOFF_ARGS=--release`` and exited 0 after
74 min: it rebuilt both levels from RTL, gave SIGNOFF PASS mac_tile (27 passed) and SIGNOFF
PASS dcn_engine (29 passed) under the release bars, and passed every project check, each
fault failing as meant, and ``make handoff``. CI (``.ci/run``) passed on a clean clone of
c7eb1fe with an empty HOME in 9 min 30 s, and on one of 42b08a1, which adds the DRC stand-in
and its fault, in 8 min 36 s. The stand-in and the DRC counts are not part of ``make
signoff``: they read the run folders of the draws.
