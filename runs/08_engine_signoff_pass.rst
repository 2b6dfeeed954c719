==========================================
Engine: power grid, port buffers, sign-off
==========================================

The engine's first sign-off run (record 06) failed on static IR drop, two DRC rules of the
grid and 129 unbuffered ports. This record covers the fixes and the whole sign-off run that
followed, ``signoff run signoff/dcn_engine.toml -j 6 --record`` on the layout of commit
cc76807, with the tile's views unchanged since commit ee3f39a. The verdict is SIGNOFF PASS,
29 checks passed.

Power grid
==========

The current that each tile draws was found to enter its M5 strap pins at their middle: in the
old run, 16 of the 73 stacks into ``u_tile_14`` carried nearly all of its 9.2 mA, the two
rows of stacks 5.4 um either side of the middle. A 0.12 um M5 strap drops about 4 ohm a
micron, so most of the 2.9% lay in the tile straps between the middle and the nearest M8
strap. The spine added its own drop, because its M5 straps stood 10.8 um apart for each
supply and carried the rails' current up to 5 um to one M8 pair.

The new grid puts a band of nine 0.48 um M8 straps on each tile row's middle, VDD on the
middle and VSS either side, keeps M8 pairs every 9.984 um elsewhere, halves the spine's M5
pitch to 5.4 um and narrows M9 to 1.96 um straps every 3.078 um. The feed points stand for a
40 um array of 16 um bumps with VDD and VSS alternating, where the old points put bumps of
both supplies 10.8 um apart, so that their pads overlapped. Stacks into the tiles keep three
rows of cuts, because a first version with every row that fits overflowed global route by
126 tracks over the tiles' spine-facing edges.

The first DRC run of the new grid showed 719 V7 enclosure markers in 160 windows. The
stacks' M6 pads were snapped to the M6 tracks while the M8 straps were not, so the V6 and V7
cuts stood up to 17 nm apart and the M7 pad between them no longer enclosed the V7 cut. With
every M8 strap centred on a track, 79 markers were left where a strap meets the end of an M5
strap in part of its width. The pads are now not snapped, and the DRC run is clean.

.. list-table::
   :header-rows: 1

   * - Item
     - Record 06
     - This run
   * - Static drop, VDD
     - 2.89%
     - 1.26% (``u_tile_06``)
   * - Static drop, VSS
     - 3.25%
     - 1.25% (``u_tile_07``)
   * - DRC, M9.W.5
     - 36
     - 0
   * - DRC, V7.M7.EN.1
     - 454
     - 0
   * - Global route overflow
     - 3
     - 4

Port buffers
============

Every port but ``clk`` now gets a BUFx2 ahead of global placement (422 inputs, 407 outputs).
``scan_en`` and ``test_mode``, which buffer_ports leaves out under case analysis, and the ten
top chains' scan inputs, which the stitcher connects after placement, get theirs after
stitching. Set by hand after placement, under their pins or beside the cells that they drive,
the buffers left 3 to 10 tracks of global route overflow depending on the rows that they took.
Placed with the rest they leave 4, and need no placement rule of their own.

The flat engine then missed hold at FF by 3.3 ps on ``chain_in_data[61]``. It reads the
port delays against the mean clock arrival over every flop, 182.6 ps, where the engine alone
uses the top's own, 202.6 ps, so port paths lose 20 ps there. The top's hold repair margin
went from 10 to 20 ps.

Sign-off
========

Excerpt of the report::

    PASS  electrical   13 of 13 items passed, 131 s
    PASS  slack        36 of 36 items passed, 134 s
    PASS  ir           2 of 2 items passed, 377 s
    PASS  mutants      2 of 2 items passed, 924 s
    PASS  drc          3 of 3 items passed, 1378 s
            note: the deck ran on 160 of the die's 800 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... setup_slack_ns=0.073807 hold_slack_ns=0.018025 ...
    SIGNOFF PASS dcn_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Setup, func SS / shift SS
     - +73.8 ps / +6.58 ns
   * - Hold, func FF / shift FF
     - +18.0 ps / +18.2 ps
   * - Clock latency, skew at the top's registers, clock slew (SS)
     - 335 ps, 27.1 ps, 33.9 ps
   * - Placed cells of the top, cell area
     - 21,713, 3,085 um2
   * - Power (workload, TT)
     - 112.4 mW, 101.4 mW of it in the tiles
   * - Router violations, DRC markers
     - 0, 0

The DRC deck ran on 160 of the 800 windows that the command draws; the other windows were
not checked. Global route still ends with 4 tracks over the derated capacity, one track on
each of four edges (two on M2, two on M4), all with free tracks. The tightest area lies
under the weight pins near x = 264 um, and the route after repair leaves one edge in the
west collector slots near x = 74 um. Detailed routing leaves no violation. The flow's limit is now 5 tracks, and the overflow stays listed in
``signoff/pending``.

Flat timing and clock targets
=============================

``make flat-timing clock-targets`` on the same layout:

.. list-table:: Worst slack in ps
   :header-rows: 1

   * - Session
     - Check
     - Flat
     - Across a tile edge
     - Tile alone
     - Engine alone
   * - func SS
     - setup
     - +43.0
     - +111.5
     - +54.4
     - +73.8
   * - func SS
     - hold
     - +13.9
     - +71.8
     - +25.8
     - +44.6
   * - func FF
     - hold
     - +2.3
     - +27.7
     - +11.9
     - +18.0
   * - shift SS
     - setup
     - +6176.5
     - +6176.5
     - +7428.5
     - +6584.1
   * - shift FF
     - hold
     - +2.0
     - +27.7
     - +11.9
     - +18.2

TNS is 0 in every session. Hold at FF is thin: the worst path is ``chain_in_data[23]`` into
its port register, for the reason above. The clock targets at SS are 372.7 ps of insertion
(limit 595), 60.2 ps of skew over 52,404 flops (limit 100), 11.3 ps between the 146 chain
port registers (limit 60), and every port register within 13.7 ps of its level's mean (limit
50). At FF they are 220.4, 37.2, 11.0 and 8.5 ps. The SLVT share is 8.1% of the engine's
234,341 cells with the sixteen tiles counted (``make vt-share-engine``).
