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

Both levels were built from RTL with ``make engine-gds engine-abstract antenna-views`` on
the flow of commit 34feb98, then judged by the sign-off command with ``--record`` (tile
first, since the engine reads its report), on six and eight jobs. The first engine run, on
the flow of a08b867, failed DRC; the fault and its fix are below.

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
     - 5.034
     - 11.061
     - 8.468
   * - Clock
     - 0.793
     - 0.719
     - 2.209
     - 2.071
   * - Sequential
     - 2.563
     - 2.448
     - 5.684
     - 3.830
   * - Combinational
     - 2.933
     - 1.868
     - 3.168
     - 2.566
   * - Internal
     - 3.661
     - 2.873
     - 6.822
     - 4.907
   * - Switching
     - 2.610
     - 2.154
     - 4.221
     - 3.549
   * - Leakage
     - 0.016
     - 0.008
     - 0.018
     - 0.012
   * - Energy of the run, nJ
     - 8.98
     - 7.19
     - 15.80
     - 12.10

The engine draws 89.017 mW, the top's 8.468 mW and sixteen tiles at 5.034 mW, against
111.666 mW in 1.4 (20.3% less); the goals are 100.49 and 5.659 mW. By unit the tile's MAC
array fell from 2.139 to 1.658 mW, its expansion stage from 1.943 to 1.427 mW and its clock
tree from 0.718 to 0.636 mW; the other units moved by less than 0.05 mW. In the top the
clock gates of synthesis took the sequential share from 5.684 to 3.830 mW.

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
     - 1.992
     - 9.116
     - 5.100
     - 48.010
     - 36.974
   * - short_batches (seed 7)
     - 1.524
     - 1.216
     - 8.520
     - 3.877
     - 32.909
     - 23.340
   * - stalls (seed 3)
     - 2.144
     - 1.722
     - 8.797
     - 4.437
     - 43.093
     - 31.994

The top gains most where the engine waits, because its registers no longer take the clock
while their data is idle.

Timing: tile setup +44.8 ps and hold +6.9 ps (FF), engine +43.2 and +20.5 ps, flat +42.7
and +11.8 ps, all over the 32 ps floor, against 42.7, 47.9 and 42.7 ps in 1.4. The worst
setup paths: in the tile from the expansion stage's S3 neighbors to the MAC array's S4
products (1.4: the MAC array's S4 products to its S5 sums), and in the top from the
coefficient unit's second stage to its third, whose registers now stand behind a clock gate
of synthesis (1.4: ``psum_ready`` into the partial-sum queue). The tile timed
alone at the flat slews of its inputs (``make flat-electrical``) keeps +31.7 ps, 0.3 ps under
the floor; it is listed as open. Shift setup +6.23 ns. Clock at SS: insertion 364.6 ps, skew
58.5 ps, chain port registers within 8.0 ps, every port register within 15.6 ps of its
level's mean. IR drop 0.18% in the tile and 1.01% in the engine. SLVT 3.9% of the tile's
cells and 3.7% of the engine's. Flat slew worst 256.8 ps against 320 ps.

Model checks: the tile's views in both modes at SS, TT and FF within 0.6 ps of STA of the
routed tile, the engine's within 2.1 ps (``gather_req_x[8]``), each with its faults. The
views carry the property ``release`` "2.0". ``make views-unchanged`` finds 278 tile pins
and 870 engine pins, their shapes and order, the outlines and macro names equal to 1.4's,
and the pin order equal to ``doc/pin_order.rst``.

The engine's global route ends 4 tracks over the reserve, one more than 1.4's 3, at three
horizontal edges under the second west column; detailed routing is clean at both levels.
The run before the last change of the tile's abstract ended at 3. The row in
``signoff/pending`` stays open.

Four faults were found on the way and fixed in the flow:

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

CI: ``.ci/run`` on a clean clone of 2eb274f with an empty HOME passed in 10 min 29 s.

Edge classes: hierarchical timing with 2.0's tile views is within 1.1 ps of flat in every
functional class. In shift, ``scan_en`` into a tile reads 9.9 ps pessimistic in setup and
6.7 ps optimistic in hold; both come from the view's lumped ``scan_en`` net, whose split is
recorded in ``checks/flat/edge_causes.txt``, and flat timing has 203.9 ps of hold on that
path. The "old" column now times 1.4's tile views on 2.0's layout, for comparison only.

Two abutted 2.0 engines on their views: chain setup +212.4 ps at SS and +586.0 ps at FF,
chain hold +207.7 and +83.5 ps, scan setup +8,935.6 ps and scan hold +336.2 ps at FF (1.4:
+292.9, +610.1, +228.6, +93.2 ps), 0 of 73 pin mismatches and no edge clearance fault.
``make handoff`` writes 2.0's views of both modes at SS, TT and FF, the antenna LEFs and the
GDS.

DRC draws, each ``signoff run ... --only drc --seed N`` with its own ``--out``, counted by
``make drc-coverage-tile`` and ``drc-coverage-engine``; every run has 0 markers:

.. list-table::
   :header-rows: 1

   * - Level
     - Draws
     - Windows checked
     - By region, or by content
   * - Tile
     - sign-off and seeds 2 to 11
     - 41 of 45
     -
   * - Engine
     - sign-off and seeds 2 to 5
     - 384 of 800
     - spine 80 of 80, channel 120 of 252, edge 30 of 84, over the tiles 154 of 384; 128 of
       the 141 windows with a top-level cell or a chain pin, all 4 with a chain pin

Not run on 2.0 yet: further DRC draws, until every window with a top-level cell and every
tile window is checked, and the release run on a clean clone. Still open: every port's buffer at its pin (the floorplan
check names the farthest, 42.5 um in the tile for ``scan_out[0]``, but does not fail on
it), and with it the chain inputs' capacitance in the views at 4 fF.
