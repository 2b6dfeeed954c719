====
Runs
====

One row per implementation run that decided something. Slacks are at the slow corner
(SS, 0.63 V, 100 C) in functional mode with 5% OCV and the 30 ps setup uncertainty,
from the flow's own reports; hold is reported where the stage repairs it. Overflow is the
global router's total. Areas are standard-cell area without the tiles. Each record says
what was run, what failed and what changed next.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `01_tile_first_placement <01_tile_first_placement.rst>`_
     - mac_tile
     - trial clock tree
     - +37.8 (placed)
     - 0
     - not repaired
     - not run
     - not run
     - 2,181
   * - `02_tile_outline <02_tile_outline.rst>`_
     - mac_tile
     - trial clock tree
     - +38.6 (placed)
     - 0
     - not repaired
     - not run
     - not run
     - 2,193
   * - `03_engine_first_route <03_engine_first_route.rst>`_
     - dcn_engine
     - global route
     - +47.8 (placed)
     - 0
     - -80.6
     - 16, then 13
     - not run
     - 3,230 (second run)
   * - `04_engine_spine <04_engine_spine.rst>`_
     - dcn_engine
     - global route
     - +24.1 (global route)
     - 0
     - -79.8
     - 0
     - not run
     - 3,149
   * - `05_tile_signoff <05_tile_signoff.rst>`_
     - mac_tile
     - sign-off, SIGNOFF PASS
     - +54.4
     - 0
     - +11.9 (FF)
     - 0
     - 0
     - 2,259
   * - `06_engine_signoff <06_engine_signoff.rst>`_
     - dcn_engine
     - sign-off, SIGNOFF FAIL
     - +93.7
     - 0
     - +12.4 (FF)
     - 3
     - 490
     - 3,013
   * - `07_flat_timing <07_flat_timing.rst>`_
     - flat engine
     - flat timing
     - +43.0
     - 0
     - +4.4 (FF, shift)
     - 3
     - 490
     - 3,013
   * - `08_engine_signoff_pass <08_engine_signoff_pass.rst>`_
     - dcn_engine
     - sign-off, SIGNOFF PASS
     - +73.8
     - 0
     - +18.0 (FF)
     - 4
     - 0
     - 3,085
   * - `09_engine_route_overflow <09_engine_route_overflow.rst>`_
     - dcn_engine
     - global route, trials
     - not compared
     - not compared
     - not compared
     - 0 to 192 over the trials; 4 kept
     - not run
     - 3,085
   * - `10_closure <10_closure.rst>`_
     - both
     - flat timing, DRC draws, path classes
     - +43.0 (flat)
     - 0
     - +12.0 (flat, FF)
     - 4
     - 0 on 292 windows
     - 3,085
   * - `11_release_1_0 <11_release_1_0.rst>`_
     - both
     - sign-off, SIGNOFF PASS at both levels
     - +54.4 tile, +73.8 engine
     - 0
     - +11.9 tile, +18.0 engine (FF)
     - 4
     - 0
     - 2,259 tile, 3,085 engine
   * - `12_release_1_1 <12_release_1_1.rst>`_
     - both
     - sign-off under the release bars, SIGNOFF PASS at both levels, spare cells
     - +42.7 tile, +47.9 engine
     - 0
     - +11.6 tile, +20.4 engine (FF)
     - 3
     - 0; tile 45 of 45 windows, engine 510 of 800
     - 2,279 tile, 3,120 engine
   * - `13_release_1_2 <13_release_1_2.rst>`_
     - both
     - metal-only fix on the 1.1 base, sign-off under the release bars, SIGNOFF PASS at both levels
     - +42.7 tile, +47.1 engine
     - 0
     - +11.6 tile, +20.4 engine (FF)
     - 3 (1.1's global route)
     - 0; engine 160 of 800 windows, all 5 of the fix
     - 2,279 tile, 3,120 engine
   * - `14_release_1_3 <14_release_1_3.rst>`_
     - both
     - tile views from extraction, metal-only fix of the tiles' scan enable on the 1.1 base, sign-off under the release bars, SIGNOFF PASS at both levels
     - +42.7 tile, +47.5 engine
     - 0
     - +11.6 tile, +20.4 engine (FF)
     - 3 (1.1's global route)
     - 0; engine 1.3 233 of 800 windows, all 19 of the fix; 1.2 592 of 800
     - 2,279 tile, 3,120 engine
   * - `15_release_1_4 <15_release_1_4.rst>`_
     - both
     - views of both modes, flat limits, metal-only fix of chain_hold_out on the 1.1 base, sign-off under the release bars, SIGNOFF PASS at both levels
     - +42.7 tile, +47.9 engine
     - 0
     - +11.6 tile, +19.9 engine (FF)
     - 3 (1.1's global route)
     - 0; engine 1.4 748 of 800 windows, all 24 of the fix
     - 2,279 tile, 3,120 engine
   * - `16_release_2_0 <16_release_2_0.rst>`_
     - both
     - new base of 1.4's RTL for power: synthesis on the workload's activity with clock gates, smallest cells and denser placement in the tile, power recovery by threshold voltage down to a 32 ps floor, port buffers at the engine's pins and the tile's scan pins; SIGNOFF PASS at both levels, tile 4.995 mW, engine 88.640 mW
     - +41.9 tile, +42.2 engine
     - 0
     - +11.8 tile, +21.1 engine (FF)
     - 1
     - 0 tile in 45 of 45 windows; engine 0 in 747 of 800 windows
     - 2,184 tile, 3,071 engine
   * - `17_release_2_1 <17_release_2_1.rst>`_
     - dcn_engine
     - weight loader repaired (ID 0x44434E05), engine laid out anew on the tile of 2.0, SIGNOFF PASS at both levels, release run
     - +35.8 engine
     - 0
     - +19.9 engine (FF)
     - 2
     - 0; engine 588 of 800 windows, all 135 with a top-level cell or a chain pin
     - 3,135 engine
