======================================================================
Release 1.4: views of both modes, flat limits, and chain_hold in metal
======================================================================

Release 1.4 is commit 431956a. The tile's timing views now carry ``scan_en`` and serve
both modes, the engine has views of shift mode beside its functional ones, and the LEF views
of both levels carry antenna data. Flat analysis of the engine now checks slew and load on
every net. The abutment check, run on the new views with the limits between the engines
judged, found ``chain_hold_out`` switching in 349 ps at SS into the neighbor's 19 fF input,
over its driver's limit, so release 1.4 is also a metal revision of the engine: a spare BUFx2
drives that pin, on the 1.1 base layers, and the ID reads 0x44434E04. The tile, its LEF and
GDS, the outlines, the pins and the pin order are those of 1.3.

On a clean clone of 431956a with an empty build folder, ``make signoff
SIGNOFF_ARGS=--release`` ran for 63 minutes 56 seconds and ended with exit status 0. It
rebuilt the 1.1 engine from commit 9f85afb in ``build/base_1_1``, built the tile, its
extraction and views, the fixed engine, its extraction and views of both modes and the
antenna LEFs of both levels, ran the sign-off command at each level under the release bars,
then the project's own checks and ``make handoff``. An earlier release run of the same commit
was cut off in the engine's sign-off when its machine was restarted; this one ran from an
empty folder again. The figures of ``runs/signoff.csv`` were written before, in whole runs
with ``--record`` on the same layouts. The sign-off command's record check found this run's
main figures within 2% of them (16 of 16 at each level), and every figure that the run
printed equals the recorded one to the digits printed (engine setup +47.887 ps, hold
+19.943 ps, 16,190 synthesized cells, 26,503 endpoints).

The run also showed a fault of the build. The stamp of the engine's stream-out listed the
tile's GDS only if that file was there when make started, which in a clean build it is not,
so ``make handoff`` at the end found a new stamp and streamed the engine again. The hand-off's
``dcn_engine.gds`` is therefore not the file that the sign-off command judged: its checksum
differs, and ``checks/gds_equal.py`` finds the two equal in all 7,914,424 records with the
dates of the library and its structures left aside. The tile's GDS was streamed once.
Commit bf3d47f makes the tile's GDS a prerequisite of the stamp; see `Build after the
release`_.

Verdicts
========

::

    SIGNOFF PASS mac_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dcn_engine: 31 passed; not applicable: antenna, rebuilt, faults

Every project check of the release passed, and each of their faults failed as it must: the
floorplan, scan shift, four-state reset, SLVT share, flat timing, clock targets, path and
edge classes, model checks of both levels in both modes, flat slew and load, the abutment
check, the unchanged views and the spare check. Their figures are those of the tables below.
The engine's ``[frozen]`` section starts from the rebuilt 1.1 DEF and holds the base layers,
pins, pin order, outline and the 14 layers from V3 up, as in 1.2 and 1.3 (18 of 18).

Views of both modes
===================

The tile's views are written with its shift constraints, in which ``scan_en`` is free. Its
functional constraints differ from them only in the case analysis on ``scan_en``, the
period and the port budgets, and a timing model holds none of these. Written both ways on
the 1.3 layout at SS, the two views give the same value for all 854 figures of the model
check's two characterization points, and the new one adds setup and hold on ``scan_en``.
The clock tree paths first came out 4.7 ps later in the new view, because ``scan_en``
reaches every scan flop and the port registers grew from 263 to 3,015; they now leave the
test inputs out of the port registers and are equal. The tile's LEF written again equals
1.3's byte for byte. The engine's functional mode holds ``scan_en`` at 0 at its port, which
takes the new arcs out again, and the engine's functional views written on the new tile
views equal the old ones in all 2,566 figures. Synthesis of the engine on them gives the
same netlist byte for byte.

The engine's shift views are written from its shift constraints with the case analysis on
``test_mode`` left out, so they carry setup and hold on ``scan_en``, ``test_mode`` and every
``scan_in`` bit; their other 2,566 figures equal the functional views'. At SS the engine
needs ``scan_en`` up to 1,115 ps before a clock edge and ``test_mode`` held up to 270 ps
after it (166 ps at FF).

The sign-off command takes one Liberty file a corner for each macro, so the merged tile
view lets its shift mode read the same files as its functional mode. Run with ``--only
timing`` on the 1.3 layout, its worst shift setup path became ``scan_en`` into
``u_tile_14`` at +6,511 ps (6.95 ns before, on a path that did not cross a tile's
``scan_en``), and every slack and electrical item passed.

.. list-table:: Model check, ``make model-check`` and ``make model-check-tile`` (bar 10 ps), 1.4 layout
   :header-rows: 1

   * - Level
     - Mode
     - Corners
     - Worst difference
     - Figure
     - Pulse width, period
   * - engine
     - func, shift
     - SS, TT, FF
     - +1.7 ps
     - late fall of ``axi_rdata[12]`` at SS
     - within 0.2 ps
   * - tile
     - func, shift
     - SS, TT, FF
     - -2.5 ps
     - early fall of ``res_data[79]``
     - within 0.2 ps

Func and shift give the same value for every figure that both have. The arcs that only
shift has are within 1.1 ps, ``scan_en`` and ``test_mode`` at the engine within 0.4 ps.
An arc on an input that a mode holds constant is compared in the other mode. The views'
``minimum_period`` is the register-to-register period of the core clock with the level's
derates and setup uncertainty (957.5 ps in the tile and 892.5 ps in the engine at SS), and
their ``min_pulse_width`` the widest pulse that any clock pin needs at ``clk``, which STA of
the routed level gives from the clock arrivals and slews and the cells' own tables. The
timer's own pulse width check reads only one of a cell's conditional tables and no clock
gate, so it is not used. Faults move the ``scan_en`` setup arc of each level's SS view and
the tile's pulse width and period by 15 ps, and each fails on its arcs alone.

Hierarchical against flat
=========================

``make edge-classes`` now counts ``scan_en``, ``scan_in`` and ``scan_out`` as classes of
their own in shift mode. On the 1.4 layout, in ps::

    class              mode   check   hierarchical-old  hierarchical-new      flat  new-minus-flat
    top into tile      func   setup              132.0             129.1     129.2            -0.0
    tile into top      func   setup              123.5             137.4     138.7            -1.3
    top into tile      func   hold                40.3              41.9      42.7            -0.8
    tile into top      func   hold                42.3              35.4      34.7             0.6
    scan_en into tile  shift  setup             no arc            6510.5    6520.1            -9.6
    scan_in into tile  shift  setup             7631.3            7628.4    7628.5            -0.0
    scan_out from tile shift  setup             7617.4            7631.3    7632.6            -1.3
    top into tile      shift  setup             9144.7            9143.0    9142.0             1.0
    tile into top      shift  setup             9147.9            9159.3    9161.4            -2.1
    scan_en into tile  shift  hold              no arc             282.0     279.2             2.8
    scan_in into tile  shift  hold                40.6              42.2      43.0            -0.8
    scan_out from tile shift  hold                64.1              57.7      57.1             0.6
    top into tile      shift  hold                59.6              64.5      65.3            -0.8
    tile into top      shift  hold                42.3              35.4      34.7             0.6

The 1,107.6 ps gap of 1.3 in top into tile, shift setup, is gone. The one class over 5 ps is
``scan_en`` into tile at setup, 9.6 ps pessimistic: the view holds the tile's ``scan_en``
net, from the pin to eight buffers across the tile, as a pin capacitance of 21.6 fF, so the
spare BUFx2 on ``u_tile_14/scan_en`` drives all of it in the hierarchical analysis and is
14.1 ps slower there (124.0 against 109.9 ps); past it the view is 4.5 ps optimistic. The
cause is recorded in ``checks/flat/edge_causes.txt`` with its split, and the check fails if
the measured split moves by more than 0.5 ps.

Slew and load in flat analysis
==============================

``make flat-electrical`` times the engine flat with its sixteen tiles at SS in both modes
and fails on any net over a Liberty or constraint limit of slew or capacitance. It then
compares each tile input's flat slew, taken at the cells behind the pin, with the slew that
the tile's own constraints give it with a BUFx4, and times the tile alone at the flat slew.
That fails on negative setup or on a limit inside the tile; a pin that is only slower than
the BUFx4's slew is listed. Hold at FF is not part of it.

.. list-table:: ``make flat-electrical``
   :header-rows: 1

   * - Layout
     - Result
     - Worst slew (limit)
     - Tile inputs over the assumed slew
   * - 1.2
     - fail at the six ``scan_en`` pins: tiles 00, 14 and 11 at 591.6, 565.2 and 539.6 ps in
       the flat engine (33 pins over the limit in shift, two drivers over 23.0 fF), tiles 07,
       13 and 12 at 303.6, 291.5 and 289.2 ps, which pass there and fail in the tile alone
       (375.7, 363.6 and 361.3 ps at the tile's tree inputs against 320 ps)
     -
     -
   * - 1.3, 4 fF on ``chain_hold_out``
     - pass
     - 234.4 ps func, 238.6 ps shift (320)
     - 152 of 152 in func, 153 in shift
   * - 1.3, 19 fF on ``chain_hold_out``
     - fail at ``output461/Y``, 349.6 ps (320) in both modes
     -
     -
   * - 1.4
     - pass
     - 234.4 ps func, 238.6 ps shift (320)
     - 152 of 152 in func, 153 in shift

Every tile input is slower in the engine than with a BUFx4 at the pin, 12.9 to 13.5 ps
against up to 196.5 ps (``u_tile_01/wr_valid``), and the tile alone at those slews keeps
42.7 ps of setup slack, on an inner path; the worst from an input is ``res_pop`` at 44.6
ps. The smallest margin is ``scan_en`` at its flat 238.6 ps, which takes the tile's own
tree inputs to 310.7 ps against 320 ps. ``make flat-electrical-fault`` puts an HB1xp67 in
place of the spare BUFx2 on ``u_tile_00/scan_en`` and fails there (542.1 ps).

The hold signal between engines
===============================

The abutment check now reads the engine's shift views in shift mode, times each of the 138
scan chains of the west engine into the same chain of the east one through an assumed NPU
link (a BUFx4 at the west pin and every 150 um at most, M4 and M5 with the kit's per-um
resistance and capacitance), and fails on any slew or load limit between the engines. On
1.3 it failed at SS in both modes: the east engine's ``chain_hold_out``, driven by the
HB1xp67 ``output461``, reached the west engine's ``chain_hold_in`` in 349.3 ps against
260.5 ps at that pin and 320 ps at the driver. That input is 18.98 fF in the view, most of
it the wire of about 105 um on M5 and M6 from the east edge to ``input42`` at x = 288 um,
which a metal-only change cannot move. The engine's constraints had loaded every chain
output with 4 fF. They now load ``chain_hold_out`` with 19 fF in both modes, and with that
load the sign-off command's electrical check fails on the 1.3 layout at ``output461/Y``,
0.3505 ns against 0.32 ns, in func and shift at SS.

The fix list of 1.4 moves ``output461``'s output to a new net that feeds
``spare_00_buffer_0``, the BUFx2 of group 00 at (15.6, 95.9) um, 16 um from the pin, which
drives ``chain_hold_out``. The pin's net keeps its wiring on V3 and above, from its M6 pin
down to the landing on M3 at x = 0.37 um. The first route also reached the pin itself on M6
and put a second via stack beside the first (a cut short on V5 and cut spacing on V4), so
the routing session now takes a net off an engine pin that its stack reaches, as it does
for a tile pin. In the flat engine at SS the BUFx2 drives 23.7 fF with 197 ps of slew at its
output and 214 ps at the pin, and the HB1xp67 drives 3.3 fF.

.. list-table:: Abutment check, 1.3 against 1.4
   :header-rows: 1

   * - Session
     - 1.3 chain setup / hold
     - 1.4 chain setup / hold
     - 1.4 scan setup / hold
   * - func, SS
     - +275.6 / +228.6 ps, fails on chain_hold's slew
     - +292.9 / +228.6 ps
     -
   * - func, FF
     - +618.7 / +93.2 ps
     - +610.1 / +93.2 ps
     -
   * - shift, SS
     - +9,275.6 / +228.6 ps, fails on chain_hold's slew
     - +9,292.9 / +228.6 ps
     - +8,991.5 / +619.6 ps
   * - shift, FF
     - +9,618.7 / +93.2 ps
     - +9,610.1 / +93.2 ps
     - +9,377.6 / +340.0 ps

The faster edge gains 17.3 ps of setup at SS on the hold chain and loses 8.6 ps at FF,
where the chain has 610 ps.

Metal fix of 1.4
================

The fix list holds the register-block reset correction of 1.2, the six scan enable buffers
of 1.3 and the new buffer, and sets the ID to 0x44434E04. Bit 0 is cleared in word 0 by 1.2's
spare inverter and NOR2. Bit 1 keeps its 1.1 connection, 0, so the AO22 that set it in 1.3
is free, and it now sets bit 2: ``spare_03_select_0`` adds word 0, the AND of words 0 to 3
(``_06921_``) and both low word bits 0 (``_06916_``), to bit 2's terms of the other words
(``_06932_``) ahead of ``_19246_``. ``eco/revision_1_4.patch`` holds the RTL change, the ID
alone, and the erratum test takes the three patches back to reach 1.1.

* 29 nets routed again on M2 and M3 (22 in 1.3), 11 stacks kept on V3 and above and reached
  at 16 landings; 0 cells added, removed, resized or moved; 0 router rule and 0 antenna
  violations.
* Spares: 10 of 343 used (7 in 1.3), the farthest register 17.71 um from a group.
* Equivalence with the RTL, ``[frozen]`` (18 of 18), electrical and slack pass.
* The engine's LEF equals the base's in its outline, its 870 pins, its pin order and every
  obstruction on V3 and above; against 1.1 it differs in 11 of 218 obstruction rectangles on
  M2 and 28 of 8,493 on M3 (4 and 23 in 1.3), and against 1.3 in 7 on M2 and 5 on M3.

Antenna data
============

``flow/common/antenna_lef.py`` writes ``mac_tile.antenna.lef`` and ``dcn_engine.antenna.lef``
from the routed DEF of each level. Each signal pin gets the gate area of the transistors
whose gates its net reaches (w times l from the kit's transistor netlists) and the
diffusion area of the drains and sources on it (the active area of the kit's cell layouts,
a drain shared by two fingers counted once). On the layouts the two agree on which cell pins
reach a source or drain for all 230 cells used. The tile's 276 signal pins carry gate area
on 153 (0.00216 to 0.01728 um2) and diffusion area on 123 (0.005508 um2 each); the engine's
868 carry gate area on 435 and diffusion area on 421, and 12 unread inputs carry neither.
``make views-unchanged`` holds both antenna LEFs to the base LEFs in everything but the
added statements and counts them, and a fourth fault takes one antenna line out. The
hand-off ships the antenna LEFs, and the engine's sign-off reads the tile's.

Scan shift on the released netlist
==================================

``make scan-shift-engine`` now shifts the engine's netlist after its metal fixes around the
routed tile's netlist, and a trace of both finds every chain in its listed order and
``scan_en`` on every scan flop, clock gate and tile pin: 138 chains of 159 to 445 flops in
509 cycles. ``make scan-shift-engine-fault`` ties the input of the spare buffer on tile 00's
scan enable, and both the simulation (8 of 138 chains broken, all of tile 00) and the trace
fail.

Figures against 1.3
===================

The tile's layout and its sign-off figures are those of 1.3. The engine's, from the record
runs with ``--record`` on the 1.4 layouts (committed in 431956a), in the sign-off
command's figures unless a row names a check::

    figure                                   1.3          1.4
    setup slack, func SS                     +47.5 ps     +47.9 ps
    setup slack, shift SS                    +6,952 ps    +6,511 ps   scan_en into u_tile_14, timed now
    hold slack, FF (shift)                   +20.4 ps     +19.9 ps
    hold slack, FF (func)                    +21.1 ps     +21.1 ps
    power                                    111.665 mW   111.666 mW
    static IR drop, worse rail               1.255%       1.255%
    wire length                              328,574 um   328,733 um
    synthesized cells                        16,176       16,190      ID 0x44434E04
    timed endpoints                          26,487       26,503
    flat setup, func SS (make flat-timing)   +42.5 ps     +42.7 ps
    flat hold, FF                            +11.6 ps     +11.6 ps
    flat setup, shift SS                     +6,520 ps    +6,520 ps
    insertion delay, SS (clock-targets)      356.7 ps     356.7 ps
    skew over 52,404 flops, SS               47.7 ps      47.7 ps
    chain port registers, SS / FF            3.3 / 6.9 ps 3.4 / 6.9 ps

The shift setup slack of the engine's sign-off fell by 441 ps because it now times
``scan_en`` into the tiles through their views; flat timing gives the same path 9.6 ps more
(see above). The worst hold at FF is on the same path in both releases, ``axi_wdata[1]`` into
the register block's write data port in shift mode; the cause of its 0.5 ps move was not looked
into.

DRC
===

The sign-off command's DRC deck runs on 160 of the engine's 800 windows of 9.8 by 9.6 um a
run; ``--seed`` draws others. While the rest ran, the 1.4 engine was drawn again with
``--seed`` 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23,
24, 25, 26, 27 and 28, two or three at a time with four cores each, each with its own
``--out``, in a second checkout of 431956a whose build folder held copies of the release's
judged DEF and GDS. Since the release's ``make handoff`` streamed the engine's GDS again
(see above), ``make drc-coverage-engine`` was given that judged copy with
``DRC_ENGINE_GDS``. With the release run's own draw, 748 of 800 windows are checked, 0
markers in every run, among them all 24 windows that the 29 nets of the fix cross::

    run                                              drc   markers   stock minutes windows   new
    release run                                      pass        0   77266    23.1     160   160
    --seed 2                                         pass        0   78214    23.5     160    69
    --seed 3                                         pass        0   77940    23.4     160    58
    --seed 4                                         pass        0   76969    24.3     160    53
    --seed 5                                         pass        0   76191    23.5     160    44
    --seed 6                                         pass        0   77433    25.7     160    42
    --seed 7                                         pass        0   77810    25.6     160    29
    --seed 8                                         pass        0   77550    26.5     160    28
    --seed 9                                         pass        0   77483    26.4     160    22
    --seed 10                                        pass        0   76610    24.6     160    25
    --seed 11                                        pass        0   77729    24.9     160    25
    --seed 12                                        pass        0   77406    23.7     160    24
    --seed 13                                        pass        0   75991    23.8     160    18
    --seed 14                                        pass        0   77165    25.0     160    23
    --seed 15                                        pass        0   77743    25.2     160    11
    --seed 16                                        pass        0   77425    22.5     160    12
    --seed 17                                        pass        0   75975    22.9     160    15
    --seed 18                                        pass        0   77336    21.5     160    10
    --seed 19                                        pass        0   76082    21.3     160    12
    --seed 20                                        pass        0   77848    21.7     160    11
    --seed 21                                        pass        0   77936    22.0     160     6
    --seed 22                                        pass        0   77901    26.1     160     6
    --seed 23                                        pass        0   77621    24.5     160    11
    --seed 24                                        pass        0   76533    24.1     160    14
    --seed 25                                        pass        0   76988    25.2     160     9
    --seed 26                                        pass        0   76081    22.3     160     5
    --seed 27                                        pass        0   76514    21.0     160     2
    --seed 28                                        pass        0   76337    21.9     160     4
    covered 748 of 800 windows (93.5%)
    region     windows covered not covered
    spine           80      80           0
    channel        252     239          13
    edge            84      77           7
    over_tile      384     352          32
    total          800     748          52
    windows with a top-level cell (taps and fillers not counted) or a chain pin: 132, covered 132

The draws are random, so the channel and edge windows could not be aimed at, and the new
windows of a draw fell from 69 at the second to 2 to 6 at the last four; the 28 draws left no
window with a top-level cell or a chain pin unchecked. Seeds 11 to 22 were also drawn on 1.2,
and every window that the draws of 1.4 left unchecked was unchecked on 1.2 as well.

1.4 differs from 1.2 only in windows that the nets of either release's fix cross: the 5 of
1.2 are among the 24 of 1.4, and all 24 are checked on 1.4. Outside them both layouts hold
the 1.1 base's wiring, so the whole run and twelve draws of 1.2, whose windows
``runs/14_release_1_3.rst`` lists, stand for 1.4 there. Of the 64 channel and 23 edge
windows that no draw of 1.2 had checked, the draws of 1.4 checked 51 and 16. The windows
that no draw of either layout has checked, as (column, row) from the south-west corner,
column 0 to 39 and row 0 to 19::

    channel (13):
      (30,2) (15,3) (4,5) (14,5) (29,5) (10,6) (20,6) (25,7) (5,13) (4,16) (35,16)
      (25,17) (9,18)
    edge (7):
      (21,0) (38,0) (39,2) (0,17) (2,19) (3,19) (7,19)
    over_tile (32):
      (28,2) (3,3) (12,3) (2,4) (28,4) (32,4) (6,5) (23,5) (38,5) (28,6) (3,7) (8,7)
      (11,7) (17,7) (33,7) (1,8) (1,11) (37,11) (38,11) (33,12) (2,13) (23,13) (26,13)
      (33,13) (1,15) (2,15) (12,16) (31,16) (36,16) (13,17) (36,17) (13,18)

Build after the release
=======================

Commit bf3d47f, after the release, makes the tile's GDS a prerequisite of the engine's
stream-out stamp, so that the stamp lists it in a clean build too. On a clean clone of
bf3d47f, ``make engine-gds`` built both levels and streamed the engine once, and a second
``make engine-gds`` streamed nothing (the GDS kept its time, 10:48:32 UTC); at 431956a the
second make of the release run had streamed it again. The engine's ``10_metal_fix.def``
of that build has the release's checksum (b5e68420...), and its GDS equals the one that the
release's sign-off judged in all 7,914,424 records, dates aside. The change builds the same
layouts and was not given a release run of its own.

CI
==

``.ci/run`` on a clean clone of bf3d47f, with an empty HOME and only PATH and FLOW_HOME
set, ran ``make test`` in 10 minutes 36 seconds and passed, and on a clean clone of d0a99ac,
the commit before this paragraph, in 9 minutes 52 seconds.
