=====================================================
Release 2.1: the weight loader's owed sets
=====================================================

Release 2.1 repairs the weight loader of releases 1.0 to 2.0 and lays the engine out again
from the repaired RTL, on the tile of release 2.0. This record gives the defect, the runs
that showed it, the repair of the RTL and of the NPU's recovery after a reset, and the
state of the new engine.

The defect
==========

A follower's bank states follow the runs as their beats enter ``op_s1``. In releases up to
2.0 a beat that named a FREE bank, whose set was still loading or not yet offered, set
``WEIGHT_INCOMPLETE`` and left the bank FREE. When the set's last beat popped, the bank
became LOADED as if no run had read it, and a LOADED bank is never freed by the other bank's
beats. The next run on that bank read that set, and from then on every run on the bank read
the set of the run before it, while the last set offered never loaded. Only the first run
raised an error bit.

A late follower set caused it without any reset, and so did the recovery that the
integration notes gave after a reset of one engine (offer that engine the sets for the banks
that the head will use next). The set to offer first depended on whether the head's open
pixel-tap and the beats already on the chain reached the engine whole after its reset, which
the NPU cannot see. After a head reset, the pixel-taps sent again met followers that had
already entered the next run and freed the old run's set. Engines east of a reset engine can
also lose a whole one-pixel-tap run that passed it during the reset, without any bit.

The new test ``row_reset`` (testbench, seed 29) on the weight loader of release 2.0, with the
rest of ``rtl/`` as in 2.1, ended with 588 errors, all in its part without a reset:

.. code-block:: text

   pixel-tap 5 tile 0 lane 0 sum -17714 (ffffbace), expected 74555
   pixel-tap 5 started at its deadline, cycle 1078, before the weight port took its set 3
   run on the bank whose count was lost, with its set complete: status error bits 000, expected 010

All 64 lanes of pixel-taps 5 and 6 read the previous set of their bank, and so did pixel-taps
13, 18 and 19 (the one-edge case, with STATUS at 0x400) and 30 to 33 (late one-beat runs).
Its parts with resets passed on the old loader too, because the new recovery resets the
whole row.

The repair
==========

Each bank keeps an owed count, the runs that named it while it was FREE and whose set has not
completed, and the loader keeps the bank of the current run (``rtl/engine_weight_loader.v``;
specification, Weight banks). A set that completes into a bank that owes one goes to the
oldest such run: the bank becomes IN_USE if that run is still current and stays FREE if it
has ended. A count that would pass 2 is lost, and the bank then stays FREE until the next
core reset, so every beat naming it sets ``WEIGHT_INCOMPLETE``. The ID reads 0x44434E05.
The change adds six flops to the loader: two owed counts of two bits, the current
bank and its valid bit.

No change of the engine can tell a follower, after a reset of one engine, which pixel-tap it
will take first, or tell the engines east of it that they lost a run. The integration notes
(Resets) therefore make the NPU reset the whole row, in the same cycles, and restart from the
smallest count of pixel-taps that it took whole from any engine before the first reset. It
offers every engine the set of that pixel-tap's run and the later ones, sends the
descriptors again from there, and drops from each engine as many returned pixel-taps as it
already holds from it. Every step rests on what the NPU sees at its own ports.

Test
====

``row_reset`` runs the engine as a follower and drives its chain input as the head would,
with the testbench standing in for the engines west of it and for the NPU's bookkeeping:

* late sets without a reset: two runs that end before their set completes and one that reads
  its set once it completes, a count lost after three runs, the one-edge case (a one-beat
  pixel-tap at the edge at which the set's last beat pops, and one edge later), and late
  one-beat runs;
* a follower reset of 8 cycles while the head issues the sixth pixel-tap of a run of seven,
  then runs of 1, 2 and 1 to 4 pixel-taps;
* the engine as follower 2, reset at eight points of short runs, with its hold two edges
  further from the head;
* head resets with the row, 18 to 23 edges after the first beat of a new run left the head.

Every partial sum is checked against its own run's weights, each pixel-tap must be kept
exactly once under the notes' rule, and STATUS must show ``WEIGHT_INCOMPLETE`` where the
specification says so and read 0 after each recovery. The test takes 13,604 cycles; 80
seeds passed. The ``resets`` test now resets the engine after its last pixel-tap on an
empty bank, since that run is owed a set that it never gets.

A probe of 25 hand-made mutants of the owed-count logic, each under the whole bench, killed
21, all by ``row_reset``. Four survive: one is equivalent (``settles`` used without its lost
term), two are taken to be equivalent by argument (the first beat of a run always adds to
the count, so dropping the owed term from the claim, or resetting the current-run flag to
1, changes nothing observable), and one changes ``set_ready`` of a draining bank that owes a
set, which only a head after a ``WEIGHT_LENGTH`` error can meet, and which no test reaches.

The engine of 2.1
=================

The tile's synthesized netlist from the workload's activity on the new RTL is byte for byte
the one from the activity on the RTL of 2.0, built on the same machine, and no later stage
of the tile ran again. Its sign-off figures equal the record of 2.0.
The engine was synthesized and laid out anew with the flow of 2.0.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Engine
     - 2.0
     - 2.1
   * - Synthesized cells
     - 13,376
     - 13,342
   * - Global route over the reserve, first pass and after repairs
     - 1 and 1 track
     - 2 and 1 track
   * - Detailed-route violations
     - 0
     - 0
   * - Setup at SS
     - +42.2 ps
     - +35.8 ps (``rst_n`` into ``u_hold.hold_out_q``)
   * - Hold at FF
     - +21.1 ps
     - +19.9 ps
   * - Power on the workload, TT
     - 88.640 mW
     - 88.780 mW
   * - Static IR drop, worse rail
     - 1.76%
     - 1.78% (VDD)
   * - Wire length
     - 319,035 um
     - 322,369 um

Sign-off: SIGNOFF PASS mac_tile (28 passed) and SIGNOFF PASS dcn_engine (29 passed), the
engine's run with ``--record`` on commit e20d295. Coverage 387 of 387 lines and 163 of 163
branches; mutants 30 of 30 and 20 of 20 caught.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 160 of the die's 800 windows; --seed draws others
   SIGNOFF PASS dcn_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's checks on that build, each with its fault where it has one, all passed:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - 2.1
   * - Flat timing, func SS and FF, shift SS and FF
     - setup +36.1 ps at SS (floor 32 ps), hold +11.8 ps at FF, shift setup +6,558.7 ps
   * - Clock targets
     - insertion 365.8 ps, skew 48.2 ps, chain port registers 8.1 ps, port registers 12.5 ps
       from their level's mean at SS (3.1 ps and 8.6 ps at FF)
   * - Edge classes, hierarchical against flat
     - every class of both modes within 2.1 ps
   * - Model checks, both modes at SS, TT and FF
     - engine worst 1.6 ps (``chain_hold_out``), tile 2.1 ps
   * - Flat slew and load at SS
     - 0 over, worst 242.9 ps; the tile alone at the flat input slews keeps +37.4 ps
   * - Abutment check of two engines
     - chain setup +334.2 ps SS, hold +93.0 ps FF; scan hold +325.2 ps FF; 0 of 73 pin
       mismatches
   * - Views and pin order against 1.4
     - both LEF views equal but for obstructions, antenna values and the release property;
       pin order unchanged
   * - Port buffers, chain input capacitance
     - farthest engine buffer 53.4 um; chain inputs at most 1.70 fF in the six views
   * - Scan shift
     - engine 138 chains of 123 to 450 flops, 514 cycles
   * - SLVT share, spare cells
     - 4.0% of 273,226 cells; 14 top groups, farthest register 17.7 um, none used
   * - Four-state reset run, register-block erratum, floorplan checks, hand-off folder
     - pass

Release run
===========

A clean clone of a3841e3 ran ``make signoff SIGNOFF_ARGS=--release`` and exited 0 after 74
min 37 s. It rebuilt both levels from RTL, gave SIGNOFF PASS mac_tile (27 passed) and SIGNOFF
PASS dcn_engine (29 passed) under the release bars, and passed every project check, each
fault failing as meant, and ``make handoff``. Its DEF, Liberty and LEF files of both levels
are byte for byte those of the build above, and its GDS files equal them record for record,
dates aside (``checks/gds_equal.py``: 7,780,991 records for the engine, 2,357,767 for the
tile). Later commits change documents and ``eco/`` only.

DRC
===

The tile's layout is 2.0's, whose draws checked all 45 of its windows (``runs/16_release_2_0.rst``);
its sign-off draw here passed too. The engine is new, so its windows were drawn again: the
sign-off run and ``signoff run signoff/dcn_engine.toml --only drc --seed N -j 4`` for N = 2
to 13, each with its own ``--out``, all with 0 markers. ``make drc-coverage-engine`` counts
what they checked:

.. code-block:: text

   run                                              drc   markers   stock minutes windows   new
   build/signoff/dcn_engine                         pass        0   76420    32.9     160   160
   build/signoff_drc/dcn_engine_seed2               pass        0   78902    36.9     160    71
   build/signoff_drc/dcn_engine_seed3               pass        0   76843    35.9     160    56
   build/signoff_drc/dcn_engine_seed4               pass        0   76268    33.3     160    48
   build/signoff_drc/dcn_engine_seed5               pass        0   76893    32.6     160    42
   build/signoff_drc/dcn_engine_seed6               pass        0   75966    31.1     160    40
   build/signoff_drc/dcn_engine_seed7               pass        0   75998    30.5     160    28
   build/signoff_drc/dcn_engine_seed8               pass        0   75191    33.1     160    31
   build/signoff_drc/dcn_engine_seed9               pass        0   75624    33.3     160    17
   build/signoff_drc/dcn_engine_seed10              pass        0   75639    33.2     160    27
   build/signoff_drc/dcn_engine_seed11              pass        0   77089    29.4     160    26
   build/signoff_drc/dcn_engine_seed12              pass        0   78061    29.3     160    25
   build/signoff_drc/dcn_engine_seed13              pass        0   75437    29.5     160    17
   covered 588 of 800 windows (73.5%)
   each clip holds at least 74% of its gates in the window it is placed on
   
   region     windows covered not covered
   spine           80      80           0
   channel        252     184          68
   edge            84      60          24
   over_tile      384     264         120
   total          800     588         212
   
   windows with a top-level cell (taps and fillers not counted) or a chain pin: 135, covered 135
   windows with a chain pin: 4, covered 4

After the draws up to seed 10, one window with a top-level cell, (5, 6) in the west channel
with one cell, was left. The platform's deck, cut with a 1 um margin (``make
drc-stand-in-engine``), found no marker there outside the stock rules of those ten passing
draws, and the draws of seeds 11 to 13 then took it too:

.. code-block:: text

   window                  x um              y um  markers in margin  stock judged seconds
   ( 5,  6)     49.154-  58.984   57.510-  67.095     2164      1646    518      0      56

   drc stand-in: PASS, 1 windows, no marker of a rule outside the stock rules

The windows that no draw checked:

.. code-block:: text

   unchecked windows by region, as (column, row) from the south-west corner:
     spine (0): none
     channel (68): (9,1) (14,1) (20,1) (25,1) (29,1) (34,1) (25,2) (29,2) (30,2) (35,2) (15,3)
         (19,3) (35,3) (15,4) (19,4) (20,4) (25,4) (4,5) (5,5) (14,5) (25,5) (29,5) (30,5)
         (35,5) (9,6) (10,6) (20,6) (34,6) (35,6) (9,7) (24,7) (19,12) (5,13) (35,13) (4,14)
         (5,14) (19,14) (29,14) (34,14) (35,14) (9,15) (29,15) (30,15) (34,15) (4,16) (5,16)
         (19,16) (35,16) (4,17) (14,17) (20,17) (24,17) (25,17) (30,17) (5,18) (9,18) (19,18)
         (24,18) (25,18) (29,18) (30,18) (34,18) (35,18) (5,19) (10,19) (14,19) (34,19) (35,19)
     edge (24): (16,0) (21,0) (33,0) (37,0) (38,0) (39,1) (39,2) (39,4) (0,5) (39,11) (0,12)
         (0,14) (39,15) (0,17) (0,18) (2,19) (3,19) (7,19) (8,19) (12,19) (28,19) (32,19)
         (36,19) (37,19)
     over_tile (120): (6,1) (18,1) (27,1) (31,1) (32,1) (33,1) (6,2) (16,2) (21,2) (22,2)
         (28,2) (32,2) (2,3) (3,3) (12,3) (13,3) (16,3) (18,3) (27,3) (31,3) (32,3) (2,4) (7,4)
         (16,4) (17,4) (18,4) (28,4) (33,4) (1,5) (6,5) (7,5) (13,5) (23,5) (32,5) (38,5) (2,6)
         (3,6) (12,6) (13,6) (16,6) (18,6) (27,6) (28,6) (32,6) (38,6) (2,7) (3,7) (8,7) (11,7)
         (16,7) (17,7) (26,7) (28,7) (33,7) (37,7) (1,8) (21,8) (31,8) (36,8) (1,11) (3,11)
         (16,11) (17,11) (37,11) (38,11) (13,12) (26,12) (27,12) (33,12) (2,13) (18,13) (23,13)
         (26,13) (28,13) (33,13) (37,13) (38,13) (1,14) (2,14) (3,14) (7,14) (11,14) (12,14)
         (13,14) (23,14) (26,14) (1,15) (2,15) (7,15) (11,15) (12,15) (16,15) (22,15) (23,15)
         (12,16) (13,16) (21,16) (31,16) (36,16) (37,16) (38,16) (7,17) (12,17) (13,17) (22,17)
         (23,17) (26,17) (27,17) (32,17) (36,17) (37,17) (3,18) (6,18) (11,18) (13,18) (23,18)
         (27,18) (28,18) (33,18) (36,18)

What was not run
================

* DRC draws of 212 engine windows (above). The tile's 45 windows were drawn on 2.0.
* A simulation of a row of engines: the recovery was simulated with one engine, the
  testbench standing in for the others and for the NPU. Its parts with a reset pass on the
  weight loader of 2.0 too, because the row reset clears every bank.
* A test that reaches the fourth surviving hand mutant (``set_ready`` of a draining bank
  that owes a set, after a ``WEIGHT_LENGTH`` error in the head).
* The engine's global route still ends over the reserve (2 tracks in its first pass, 1
  after the repairs); the pending row stays.
