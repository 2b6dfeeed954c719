=====================================
Release 1.1: spare cells and closure
=====================================

Release 1.1 is commit 9f85afb. It adds groups of spare cells to both levels for
metal-only fixes, writes the engine's timing views with the inputs of a gate that share a
net timed one at a time, and reports the DRC windows checked by region. The RTL, the
outlines and the pin positions are those of release 1.0.

On a clean clone of 9f85afb with an empty build folder, ``make signoff
SIGNOFF_ARGS=--release`` ran for 49 minutes 28 seconds and ended with exit status 0. It built both
levels from RTL to GDS with their views, ran the sign-off command at each level under the
release bars, then the project's own checks and ``make handoff``. The figures of
``runs/signoff.csv`` were written before, in whole runs with ``--record`` on the same
layouts, because a release run does not take ``--record``.

Verdicts
========

::

    SIGNOFF PASS mac_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dcn_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels pass the outline goals (tile 3,964.07 um2 against 3,964.1, engine 75,381.8 um2
against 75,382), and the release run compared its figures with the record. A first release
run, of commit 908db8d, stopped in the project's flat timing, clock targets and path
classes, which read a clock arrival at every flop and found none at the spare flops, whose
clock pins are tied low. Those three checks now count the spare flops apart by name and
still fail on any other flop that no clock reaches.

.. list-table:: Sign-off figures, release 1.0 and 1.1
   :header-rows: 1

   * - Figure
     - mac_tile 1.0
     - mac_tile 1.1
     - dcn_engine 1.0
     - dcn_engine 1.1
   * - Setup, SS, func
     - +54.4 ps
     - +42.7 ps
     - +73.8 ps
     - +47.9 ps
   * - Hold, FF, func / shift
     - +11.9 / +11.9 ps
     - +11.6 / +11.6 ps
     - +18.0 / +18.2 ps
     - +21.1 / +20.4 ps
   * - Cell area
     - 2,259.3 um2
     - 2,278.6 um2
     - 3,084.9 um2
     - 3,120.1 um2
   * - Static drop, worse rail (limit 1.0% tile, 2.0% engine)
     - 0.25%
     - 0.26%
     - 1.25%
     - 1.25%
   * - Power of the workload, TT
     - 6.26 mW
     - 6.29 mW
     - 111.1 mW
     - 111.7 mW
   * - DRC
     - 0 markers
     - 0 markers
     - 0 markers
     - 0 markers
   * - Global route overflow
     - 0
     - 0
     - 4 tracks
     - 3 tracks

The engine's setup is now set by ``psum_ready`` into the partial-sum queue, as in 1.0, but
with 25.9 ps less. Its input budget counts from the port register nearest the mean clock
arrival (350.6 ps at SS), while the capturing register of bit 73 is clocked at 305.7 ps, and
hold repair put a 50.6 ps delay cell (``HB1xp67``) right after the pin. Moving the queue's enable registers onto one
leaf buffer, or a hold margin taken per port, are the next things to try; neither was
tried. The tile's setup is set by the expansion-to-MAC lanes as before.

Spare cells
===========

The tile takes 16 groups on a 4 by 4 grid, put in after global placement and legalized with
the logic (216 cells, 23.3 um2). The engine takes 14 groups along the middle rows of the
spine, fixed before global placement (343 cells, 37.8 um2). The first engine trial put the
groups in after global placement, at the emptiest spot within 3 um of every 30 um, and let
legalization push the logic aside. Its global route ended 6 tracks over the reserve, and
the congestion report listed edges at the second west column's collector slots (two at
x = 78 um), under the weight pins above the second east column (two at x = 264 um) and at
x = 145 um. With the groups fixed first, clear of those two
places and in the two free gaps, the placer set the logic around them and the route ended
3 tracks over (2 after the repairs, both at x = 264 um). Each figure is one placement draw,
and record 09 showed that draws of one placement spread by several tracks.

::

    SPARE CHECK PASS: tile: 16 groups, 216 cells, farthest register 12.17 um from a group
    SPARE CHECK PASS: engine: 14 groups, 343 cells, farthest register 17.70 um from a group

.. list-table::
   :header-rows: 1

   * - Figure
     - mac_tile
     - dcn_engine
   * - Groups, cells, area
     - 16, 216, 23.3 um2
     - 14, 343, 37.8 um2
   * - Share of the level's cell area
     - 1.02%
     - 1.21%
   * - Farthest register from a group (limit 20 um)
     - 12.2 um
     - 17.7 um
   * - Utilization of the rows
     - 59.3% at global placement, 60.2% placed with the spares (59.5% without), 62.5% routed
     - not applicable

The spares take the placed tile 0.2 points over the 60% that the frozen outline was sized
for. The project's floorplan check measures the globally placed tile, before the spares go
in, and passes at 59.3%. No ``[[allow]]`` entry was needed: the sign-off structure and
equivalence checks pass with the tied inputs and open outputs. The spares are dont-touch
through every repair, and the check of the final DEFs finds every cell in its group with its
master unchanged. ``make spare-check-fault`` takes group 05 out of a copy of each DEF and the
check names it missing.

Model check
===========

The router's timer, which writes the views, times the inputs of a gate that share a net as
switching together by default, and OpenSTA, which the sign-off command and the model check
run, times each alone. On the 1.0 layout the view's arc through AO33 ``_19943_`` read
69.9 ps against 60.4 ps at the ``psum_ready`` setup, and a rise through AO33 ``_30163_``
moved the router's worst ``rst_n`` hold path onto a different register, 218.1 ps in the
view against 208.8 ps. The view sessions now set the router's ``set_joint_inputs 0``
(``tools/views.tcl``), and on the 1.0 layout the worst figure fell from 9.7 to 1.3 ps at
SS, 7.7 to 0.9 ps at TT and 6.4 to 0.7 ps at FF. The layout stages keep the default, which
is the more pessimistic reading on both paths. Each view is still written in a session
that reads only its own corner's cells and tile view.

.. list-table:: Worst difference on the 1.1 layout, model minus timing of the routed engine (ps)
   :header-rows: 1

   * - Interface
     - SS
     - TT
     - FF
   * - clock latency
     - -0.3
     - -0.3
     - -0.2
   * - partial sum
     - 1.1
     - 0.7
     - 0.5
   * - control
     - 0.4
     - 0.5
     - 0.3
   * - chain
     - 1.2 (``chain_hold_out``, late rise)
     - -0.7
     - -0.7
   * - AXI4-Lite
     - 1.2
     - 1.2 (``axi_rdata[12]``, late rise)
     - 0.8 (``axi_awready``, late fall)
   * - gather, offset, weight, scan
     - 1.0 or less
     - 0.9 or less
     - 0.7 or less

Every figure is at least 8.8 ps under the 10 ps bar. The tiles' own views are written by
the same timer with its default, and from wires estimated at placement rather than
extracted. With the setting alone, the slow tile view's ``res_pop`` hold moves by 4.4 ps and
its ``minimum_period`` by 12 ps. They were not changed in 1.1, because they are inputs of
the engine's synthesis and layout. The engine's sign-off times the tiles through these
views, and the flat timing, which times the tiles from their extracted wires, covers the
same paths.

Abutment check
==============

::

    session     nets timed  setup (ps)  hold (ps)
    func_ss      73 of 73       +245.9     +232.8
    func_ff      73 of 73       +605.7      +94.5
    shift_ss     73 of 73      +9245.9     +232.8
    shift_ff     73 of 73      +9605.7      +94.5
    pin mismatches: 0 of 73 chain pin pairs
    edge clearance faults: 0

The hold chain's setup fell by 99.8 ps at SS, to +245.9 ps, and the chain's hold at FF rose
by 13.5 ps, to +94.5 ps. There are 0 pin mismatches of 73 and 0 edge clearance faults; the
pin order in ``doc/pin_order.rst`` is unchanged.

DRC windows
===========

The sign-off command draws its DRC windows by the level's own wires. The tile's 45 windows
of 9.0 by 9.8 um were all checked by four draws on the final layout, 0 markers.

::

    run                                              drc   markers   stock minutes windows   new
    tile_seed0 (the default draw)                    pass        0   11776     5.5      36    36
    tile_seed1                                       pass        0   11857     5.6      36     5
    tile_seed2                                       pass        0   11690     6.9      36     3
    tile_seed3                                       pass        0   12088     6.8      36     1
    covered 45 of 45 windows (100.0%)

The engine's draws (the whole run's and ``--seed`` 1 to 8, each 160 of 800 windows of
9.8 by 9.6 um, all on the final layout, whose GDS equals the release run's but for its
date records) found 0 markers.

::

    run                                              drc   markers   stock minutes windows   new
    whole run, --record (the default draw)           pass        0   77266    18.9     160   160
    --seed 1                                         pass        0   77178    25.9     160    73
    --seed 2                                         pass        0   78214    30.6     160    55
    --seed 3                                         pass        0   77940    29.7     160    51
    --seed 4                                         pass        0   76969    22.6     160    45
    --seed 5                                         pass        0   76191    33.7     160    37
    --seed 6                                         pass        0   77433    34.8     160    38
    --seed 7                                         pass        0   77810    24.9     160    23
    --seed 8                                         pass        0   77550    24.6     160    28
    covered 510 of 800 windows (63.8%)
    region     windows covered not covered
    spine           80      80           0
    channel        252     157          95
    edge            84      44          40
    over_tile      384     229         155
    total          800     510         290
    windows with a top-level cell (taps and fillers not counted) or a chain pin: 132, covered 128
    windows with a chain pin: 4, covered 4

Every window of the spine was checked. A window counts as holding a top-level cell when a
logic cell of the top touches it (taps and fillers are the kit's cells, alike in every row,
and are not counted). 128 of the 132 such windows were checked, all four with chain pins
among them. The other four hold one to seven repeaters each (inverters and buffers), two in
the first west channel at (4, 3) and (4, 6) and two in the west edge strip at (0, 5) and
(0, 8), counted in windows from the south-west corner; the checked windows of the same
channel and strip hold the same kinds of cell. The windows over a tile hold the tile's own layout, all of
which the tile's draws checked, under the top's M6 and M7 wires and the M8 and M9 grid,
which repeat from tile to tile; 229 of their 384 windows were checked. Of the channel windows 157 of 252 were checked, and
of the edge windows 44 of 84. The other 290 windows (95 channel, 40 edge, 155 over a tile)
were not checked. They hold the same rows of taps and fillers, tile edges and grid as
checked windows of their kind, which makes a marker that only they hold unlikely, but that
was not shown. Each engine draw takes 25 to 35 minutes on three or four cores, and further
draws on the same layout can be merged by ``make drc-coverage-engine``.

Not run
=======

DRC of a merged layout of two abutted engines, rows of more than two engines, and a
comparison of the model's ``min_pulse_width`` and ``minimum_period`` arcs were not run. The
tiles' views were not rewritten (above). The overflow row stays in ``signoff/pending``.
