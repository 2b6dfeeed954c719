=================================================================
Release 1.2: metal-only fix of the register-block reset erratum
=================================================================

Release 1.2 is commit 2e4913f. It corrects the register-block reset erratum of releases
1.0 and 1.1 (integration notes, Errata) and raises the ID register from 0x44434E01 to
0x44434E02. The change is made in metal only, with spare cells, on the engine's 1.1 base
layers. The tile, the outlines, the pins and the pin order are those of 1.1.

On a clean clone of 2e4913f with an empty build folder, ``make signoff
SIGNOFF_ARGS=--release`` ran for 48 minutes 48 seconds and ended with exit status 0. It rebuilt the
1.1 engine from commit 9f85afb in ``build/base_1_1`` with its own tile, built this
release's tile and the fixed engine from that base, wrote the views, ran the sign-off
command at each level under the release bars, then the project's own checks and ``make
handoff``. The figures of ``runs/signoff.csv`` were written before, in whole runs with
``--record`` on the same layouts (commit ae0e79e).

Verdicts
========

::

    SIGNOFF PASS mac_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dcn_engine: 31 passed; not applicable: antenna, rebuilt, faults

A first release run, of commit ae0e79e, gave SIGNOFF FAIL at the engine in ``size``,
``equiv``, ``gatesim`` and ``record``: on a clean checkout nothing asked for the engine's
own synthesis any more, because its layout now comes from the base build, so
``files.synth`` was missing. ``make signoff`` now builds ``engine-synth`` first (2e4913f),
and the run above is the one of record.

The engine's configuration has a ``[frozen]`` section that starts from the rebuilt 1.1 DEF
and holds ``base_layers``, ``pins``, ``pin_order`` and ``outline``. Both proofs pass on the
changed engine: ``equiv`` against the fixed RTL synthesised afresh (4,164 of 4,164
registers, 283 of 283 outputs) and ``rtl`` against the fixed RTL.

The defect and the test
=======================

A register-block reset that reached the register block at the core edge at which the
core served a pending apply copied the core's apply toggle as it was before that edge.
The core flipped its toggle at the same edge, the toggles differed again, and at the
next edge the core loaded the configuration copy from the reset shadows: HEAD 0, an
empty shape and CHANNELS 16, so a head became a follower and its row stalled. The
automatic load after a core reset met the same race on the register block's first reset
edge. In reset the register block now takes ``core_apply_toggle_next``, the value that
the control's toggle takes at that edge, so the toggles are equal after it. The RTL
change is ``eco/register_reset_1_2.patch``.

The testbench run ``register_reset_apply`` sweeps ``reg_rst_n`` over nine offsets on
each phase of ``axi_clk`` around the edge at which a pending apply is served (18
iterations), and over r+2 to r+4 of an 8-cycle core reset (5 iterations). After each it
reads the shadows, ACTIVE_CONTROL, ACTIVE_SHAPE, ACTIVE_CHANNELS and STATUS over AXI4-Lite
and runs two pixel-taps that are checked against the bench's reference. It fails unless
some iterations meet the load edge. ``make erratum-test`` runs it on ``rtl/`` and ``make
erratum-test-fault`` on release 1.1, ``rtl/`` with the patch taken back; both are in
``make test``.

On the fixed RTL::

    register reset apply: load edge +4 from the last gather beat, met by 2 of 18 iterations
    register reset apply: 2 of 5 automatic loads met the first reset edge at r+3
    register reset apply: passed, 2 of 18 applies and 2 of 5 automatic loads served at the reset edge

On release 1.1, where it fails with 8 errors::

    ERROR cycle 1168: register reset apply: iteration 4: the reset values of the shadows reached ACTIVE (HEAD 0 HEIGHT 0 WIDTH 0 CHANNELS 16), expected HEAD 1 HEIGHT 13 WIDTH 17 CHANNELS 20 or HEAD 1 HEIGHT 20 WIDTH 24 CHANNELS 16
    ERROR cycle 1168: register reset apply: iteration 4: the head has become a follower
    register reset apply: automatic load 1: reg_rst_n sampled low at r+2, first reset edge r+3: ACTIVE HEAD 0 HEIGHT 0 WIDTH 0 CHANNELS 16, reset values of the shadows

The same reading found that an apply pending when a core reset begins is served at edge
3 of the reset, one edge before the control is reset, so ACTIVE can change during a core
reset. The interface specification now says so. The design was not changed for it,
because the value after the reset is the documented one and a fix would cost spare gates
in the control's load enable.

The reference model does not model the register block, so it did not change. The sign-off
command's mutant draw on the engine caught 30 of 30 and 20 of 20 in control logic, but
none of its mutants fell on the new line. Six changes of that line, made by hand on
copies outside the repository, were all caught by the new run; they are not part of any
check.

The fix in metal
================

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Cell
     - Pins
     - Function
   * - ``hold5313`` (HB1xp67, existing)
     - A moves from ``_06898_`` to ``_18021_``
     - The hold buffer on the apply toggle's reset input now takes the D input of
       ``u_control.toggle_q``, the control's next toggle
   * - ``spare_03_inv_0`` (INVx1)
     - A on ``_06878_``
     - Inverts the read data term that gave the ID word its 1 in bit 0 and HEAD in word 1
   * - ``spare_03_nor2_0`` (NOR2x1)
     - A from the inverter, B on ``_06916_`` (word bits 1 and 0 low), Y to ``_19192_/C``
     - Clears that term in word 0, so ID bit 0 reads 0
   * - ``spare_03_select_0`` (AO22x1)
     - A1, A2 on ``_06903_``, B1, B2 on ``_06916_``, Y to ``_19217_/B1`` and ``/B2``
     - Adds word 0 to bit 1's terms of words 2 and 3, so ID bit 1 reads 1

``flow/engine/metal_fix.txt`` lists the 17 connections with the reason for each. The
toggle fix needs no gate, because the reset value's multiplexer already had a hold buffer
on the net that it moves, and the ID change takes three of group 03's 24 spares, about
12 um from the read data logic. Every net that the fix uses was routed on M1 to M3 in
1.1, so that the fix touches no upper layer.

The stage ``10_metal_fix`` makes the connections on the base database. An incremental
route of the whole database, the first trial, took the fix's nets up to M6 and moved the
wires of six other nets, ``clknet_leaf_30_clk`` among them. The stage now routes the nine
touched nets in a session of their own, read from DEF, in which every other net's wiring
is held as special wiring, with the routers limited to M2 and M3. The final session reads
the base database again, makes the same connections and builds those nets' wiring from
the routing session. No hold or setup repair was needed.

::

    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 9, pins_changed 0, specialnets_changed 0

The sign-off command's ``frozen`` check gives the same figures. Run once with every layer
of the kit listed (``--only frozen``, before the configuration was set), it named the
masks that the fix changes::

    fail layer/M1: 9 changes: _06878_ (VIA12 new at 80.217 99.783), ...
    fail layer/V1: 9 changes: ...
    fail layer/M2: 9 changes: ...
    fail layer/V2: 8 changes: ...
    fail layer/M3: 8 changes: ...
    pass layer/V3: 0 changes
    pass layer/M4: 0 changes
    ...
    pass layer/M9: 0 changes

The check holds every layer that ``layers`` names, so the configuration names the 14 that
the fix leaves alone, V3 to M9, V9 and Pad, and records M1, V1, M2, V2 and M3 as the
changed masks in its comment. Five masks change, the least for new wires in ASAP7, where
a via to a cell pin has an M1 pad and M2 and M3 run in crossing directions.

.. list-table:: Timing of the paths through the fix, flow's timer on the extracted layout
   :header-rows: 1

   * - Paths
     - Setup, SS
     - Hold, FF
   * - Into ``u_registers.apply_toggle_q``, func and shift
     - +275.1 ps (func), +9275.1 ps (shift)
     - +58.7 ps
   * - Into ``u_registers.u_read_data_queue.data_q[0]`` and ``[1]``
     - +1151.2 ps (func)
     - +136.6 ps

Spare cells
===========

::

    used spare_03_inv_0 (inv, group 03, INVx1_ASAP7_75t_R): A on _06878_, Y on metal_fix_id_term_n to spare_03_nor2_0/A
    used spare_03_nor2_0 (nor2, group 03, NOR2x1_ASAP7_75t_R): A on metal_fix_id_term_n, B on _06916_, Y on metal_fix_id_bit_0 to _19192_/C
    used spare_03_select_0 (select, group 03, AO22x1_ASAP7_75t_R): A1 on _06903_, A2 on _06903_, B1 on _06916_, B2 on _06916_, Y on metal_fix_id_bit_1 to _19217_/B1, _19217_/B2
    SPARE CHECK PASS: engine: 14 groups, 343 cells, 3 used, farthest register 17.70 um from a group
    SPARE CHECK PASS: tile: 16 groups, 216 cells, 0 used, farthest register 12.17 um from a group

340 of the engine's 343 spares are left, tied and unloaded, and every register is still
within 17.7 um of a group counted from its unused cells. The check reads the used spares
from the fix's list. ``make spare-check-fault`` fails on a copy with ``spare_03_nor2_0``'s
B back on the tie net and on one with the unlisted ``spare_03_nor2_1`` driving a logic
pin, and the written cases in CI add eleven faults of a small used-spare case.
``spares_dcn_engine.csv`` in the hand-off marks the three used spares with what they
drive.

Views and checks
================

The LEF written from the 1.2 layout equals the base layout's byte for byte, and the pin
order taken from it equals ``doc/pin_order.rst`` (``make views-unchanged``; its fault moves
one chain pin by 1 nm and fails). The Liberty views were written again from the 1.2 layout,
each corner in a session of its own.

.. list-table::
   :header-rows: 1

   * - Check
     - 1.1
     - 1.2
   * - Model check, worst difference SS / TT / FF (bar 10 ps)
     - 1.2 / 1.2 / 0.8 ps
     - 1.2 / 1.2 / 0.8 ps
   * - Abutment, setup SS / FF on the chain
     - +245.9 / +605.7 ps
     - +245.9 / +605.7 ps
   * - Abutment, hold SS / FF on the chain
     - +232.8 / +94.5 ps
     - +232.8 / +94.5 ps
   * - Pin mismatches, edge clearance faults
     - 0 of 73, 0
     - 0 of 73, 0

.. list-table:: Sign-off figures, release 1.1 and 1.2
   :header-rows: 1

   * - Figure
     - mac_tile 1.1
     - mac_tile 1.2
     - dcn_engine 1.1
     - dcn_engine 1.2
   * - Setup, SS, func
     - +42.7 ps
     - +42.7 ps
     - +47.9 ps
     - +47.1 ps
   * - Hold, FF, func / shift
     - +11.6 / +11.6 ps
     - +11.6 / +11.6 ps
     - +21.1 / +20.4 ps
     - +21.1 / +20.4 ps
   * - Cell area
     - 2,278.6 um2
     - 2,278.6 um2
     - 3,120.1 um2
     - 3,120.1 um2
   * - Wire length
     - 64,917 um
     - 64,917 um
     - 328,386 um
     - 328,497 um
   * - Static drop, worse rail
     - 0.26%
     - 0.26%
     - 1.25%
     - 1.255%
   * - Power of the workload, TT
     - 6.29 mW
     - 6.29 mW
     - 111.7 mW
     - 111.7 mW
   * - Synthesised cells (sign-off count)
     - 11,691
     - 11,691
     - 16,206
     - 16,246

The engine's worst setup path is the same ``psum_ready`` path as in 1.1, 0.9 ps shorter of
slack. Its input delay counts from the port register whose clock arrival is nearest the
mean. On the base layout that is ``u_psum_output.u_psum_queue.data_q[4]`` at 350.6 ps, on the
1.2 layout ``u_control.width_q[5]`` at 351.5 ps, and every input path moves by that
difference. The sign-off command's timing of the rebuilt base, run alone with ``--only
slack``, gives +47.9 ps on that path, the 1.1 figure. The synthesised count is that of the
fixed RTL synthesised afresh, which ``equiv`` compares with; the layout's cells are 1.1's.

The project's own checks gave the figures of 1.1 again: flat timing +38.0 ps setup at SS
and +11.8 ps hold at FF, clock insertion 358.2 ps, skew 47.7 ps, chain port registers within
4.2 ps at SS and 7.0 ps at FF, port registers within 12.1 ps of their mean, SLVT 9.6% of the
tile's cells and 8.5% of the engine's, 8 tile chains and 138 top chains shifted, and the
reset run passed. The release run rebuilt the 1.1 base, the tile and the fixed engine with
DEFs byte-identical to those of the recording run.

DRC
===

The release run's draw checked 160 of the engine's 800 windows with 0 markers, among them
all 5 windows that the fix's nine nets cross, so no further draw was needed::

    run                                              drc   markers   stock minutes windows   new
    build/signoff/dcn_engine                         pass        0   77266    23.4     160   160
    covered 160 of 800 windows (20.0%)
    region     windows covered not covered
    spine           80      77           3
    channel        252      32         220
    edge            84      10          74
    over_tile      384      41         343
    total          800     160         640
    windows with a top-level cell (taps and fillers not counted) or a chain pin: 132, covered 95
    windows with a chain pin: 4, covered 4
    windows with wiring of the 9 nets in build/dcn_engine/results/10_metal_fix.nets: 5, covered 5
      ( 7,  9)  x   68.815 to   78.646  y   86.265 to   95.850  checked     _06916_
      ( 8,  9)  x   78.646 to   88.476  y   86.265 to   95.850  checked     _06878_, _06916_, metal_fix_id_bit_0
      ( 9,  9)  x   88.476 to   98.307  y   86.265 to   95.850  checked     _06878_, _06903_, _06916_, metal_fix_id_bit_0, metal_fix_id_bit_1, metal_fix_id_term_n, spare_03_tie_low
      ( 8, 10)  x   78.646 to   88.476  y   95.850 to  105.435  checked     _06878_, _06903_, _06916_, metal_fix_id_bit_0, metal_fix_id_bit_1
      ( 9, 10)  x   88.476 to   98.307  y   95.850 to  105.435  checked     _06878_, _06898_, _06903_, _18021_, metal_fix_id_bit_1, spare_03_tie_low

    drc coverage: PASS, every run clean, 160 of 800 windows checked

Not run or not changed
======================

* The tile's own views are still written from wires estimated at placement and with the
  router's default for inputs on one net, as listed in release 1.1.
* Not run: DRC of a merged two-engine layout, rows of more than two engines, and the model's
  ``min_pulse_width`` and ``minimum_period`` arcs. The known tile mutant survivor stays
  listed (``runs/05_tile_signoff.rst``).
* The engine's scan shift check simulates the base build's stitched netlist, since the
  fix changes no chain.
* The engine's DRC covers 160 windows in this release's draw, all of the fix's windows
  among them; the other windows rest on the 1.1 draws of the same base layers.
* The core reset case above is corrected in the document, not in the design.
* The engine's global route overflow of 3 tracks stays listed in ``signoff/pending``; the
  fix changes no global route of 1.1's nets.
