===============================
Release 1.0: clean-checkout run
===============================

Release 1.0 is commit cdcd3ee. On a clean clone of it, with an empty build folder,
``make signoff SIGNOFF_ARGS=--record`` ran for 42 minutes 32 seconds and ended with exit
status 0. It built the tile and the engine from RTL to GDS with their LEF and Liberty
views, ran the sign-off command on each level with ``--record`` (the rows of
``runs/signoff.csv`` come from it), then the project's own checks and ``make handoff``.

Verdicts
========

::

    SIGNOFF PASS mac_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dcn_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels pass the outline goals (tile 3,964.07 um2 against 3,964.1, engine
75,381.8 um2 against 75,382). Checks that had nothing to judge, with the command's reason:
``frozen`` (the configuration freezes nothing), ``antenna`` (the kit has no antenna rules),
``rebuilt`` (no view is listed), ``faults`` (no fault is listed), ``record`` (the figures
were written with ``--record``, not compared), and at the tile ``macros`` and ``levels``
(the tile holds no macro).

.. list-table::
   :header-rows: 1

   * - Figure
     - mac_tile
     - dcn_engine
   * - Setup, SS, func / shift
     - +54.4 ps / +7.43 ns
     - +73.8 ps / +6.58 ns
   * - Hold, FF, func / shift
     - +11.9 ps / +11.9 ps
     - +18.0 ps / +18.2 ps
   * - Static drop, VDD / VSS (limit 1.0% tile, 2.0% engine)
     - 0.25%
     - 1.24% / 1.25%
   * - DRC
     - 0 markers
     - 0 markers on the 160 windows of this draw
   * - Router rule violations, antennas
     - 0, 0
     - 0, 0
   * - Utilization of the rows
     - 62.0%
     - 90.5%, the tiles counted as cells
   * - Power of the workload, TT
     - 6.26 mW
     - 111.1 mW
   * - Global route overflow
     - 0
     - 4 tracks (pending, record 09)

The project's own checks
========================

Every check passed, and each fault target failed on its faulty input as it must.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan
     - tile 59.3% at global placement; engine spine 11.88 um; pins, chains and layers as set
   * - Scan shift
     - tile 8 chains of 376 to 377 flops; engine 138 chains of 159 to 445 flops, 509 cycles
   * - Four-state reset
     - outputs of both levels known for 400 cycles after release
   * - SLVT share
     - tile 9.6% of 12,411 cells; engine 8.1% of 234,225 cells, tiles included
   * - Flat timing
     - setup +43.0 ps SS; hold +26.0 ps SS, +12.0 ps FF; shift setup +6.14 ns, hold +12.0 ps
   * - Clock targets, SS / FF
     - insertion 372.7 / 220.4 ps; skew 60.2 / 37.2 ps; chain port registers 11.3 / 11.1 ps;
       port registers from their level's mean 13.7 / 8.5 ps
   * - Paths by class
     - every path in one class; tables in record 10
   * - Model check
     - every figure within 10 ps (table below)
   * - Abutment check
     - 73 of 73 chain nets timed in every session; 0 pin mismatches; 0 edge clearance faults
   * - Hand-off
     - ``build/handoff`` with both levels' GDS, LEF, Liberty at SS, TT and FF, netlists,
       SPEF and SDC; ``doc/pin_order.rst`` written again

Model check
===========

Each corner's Liberty view was compared with OpenSTA timing of the routed engine at that
corner, at two table points (0 ps clock slew, 20 ps data slew, 10 fF outside load; and
80 ps, 80 ps, 40 fF), over 779 port registers.

.. list-table:: Worst difference, model minus timing of the routed engine (ps)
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
     - 9.7 (``psum_ready`` setup, fall)
     - 7.0
     - 5.8
   * - control
     - 9.4 (``rst_n`` hold, rise)
     - 7.7 (``rst_n`` setup, fall)
     - 6.4 (``rst_n`` setup, fall)
   * - gather
     - 3.5
     - 3.5
     - 2.8
   * - AXI4-Lite
     - 1.3
     - 0.7
     - 0.7
   * - offset, scan, chain, weight
     - 1.1 or less
     - 0.9 or less
     - 0.7 or less

The partial-sum figure is the largest because the router's timer, which writes the views,
and OpenSTA time an AO33 gate whose two inputs share a net differently on that path (69.9
against 60.4 ps on one arc, at the same slew and load). The margin to the 10 ps bar at SS is 0.3 ps, so a new layout may
fail the check there, and the check would then say so. Inputs that have no arc in the view
and no path in the routed engine (128 AXI4-Lite figures of reserved and constant bits, 16
of ``scan_en`` and ``test_mode``, held by case analysis) count as agreeing.

Abutment check
==============

Two engines, the east one at x = 393.228 um, both R0, timed with the views under 5% OCV and
30/8 ps uncertainty:

::

    session     nets timed  setup (ps)  hold (ps)
    func_ss      73 of 73       +345.7     +208.8
    func_ff      73 of 73       +655.8      +81.0
    shift_ss     73 of 73      +9345.7     +208.8
    shift_ff     73 of 73      +9655.8      +81.0
    pin mismatches: 0 of 73 chain pin pairs
    edge clearance faults: 0

Setup is worst on the hold chain, from ``u_hold.hold_out_q`` of the east engine to
``u_hold.hold_in_q`` of the west one; hold is worst on chain bit 11, from
``u_spine.out_data_q[11]`` of the west engine to ``u_spine.chain_in_q[11]`` of the east one.
The shift sessions use the functional models.

Not run
=======

The DRC deck ran on the 160 windows of the default draw; two further draws on the same
layout are in record 10, and 508 of the 800 windows were not checked. No DRC was run on a
merged layout of two abutted engines. Rows of more than two engines were not timed. The
model's ``min_pulse_width`` and ``minimum_period`` arcs are not compared.
