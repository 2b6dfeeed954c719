==============================================
Closure: port reference, abutment, DRC windows
==============================================

This record covers the changes that took both signed-off layouts to their hand-off state
after record 08: the flat timing's port reference, the engine's outer M9 straps, the draws
of the DRC deck over the engine, the router's own options moved into ``tools/``, and the
worst paths of each class. The whole sign-off runs of the final layouts are in record 11.
The tile's layout is the one of commit ee3f39a. The engine's placement and routing are those
of commit cc76807: rebuilt from the scripts of commit b44a3f5, its DEF, netlist and SPEF
were byte-identical to that layout's.

Flat timing against the top's own registers
===========================================

The engine's constraints set every port delay against ``at_mean_arrival core_clk``, the
register nearest the mean clock arrival. The engine's sign-off reads the tiles as timing
models, so the mean is over the top's own registers (199.4 ps at FF). Flat timing links
every tile's netlist, so the same constraints took the mean over all 52,245 flops, 17 ps
earlier at FF, and every port path moved against the engine's own timing. The flat check
now sets each port delay again, with the same budget, from the top's register nearest the
top's own mean (``u_collector_west.slot_data_q[684]`` at 197.3 ps at FF), and prints the
reference in each session. ``doc/plan.rst`` (Port reference) states the rule.

``make flat-timing clock-targets`` on the layout of cc76807, before and after:

.. list-table::
   :header-rows: 1

   * - Session
     - Before (ps)
     - After (ps)
     - Engine sign-off (ps)
   * - func SS setup
     - +43.0
     - +43.0
     - +73.8
   * - func SS hold
     - +13.9
     - +26.0
     - +44.6
   * - func FF hold
     - +2.3
     - +12.0
     - +18.0
   * - shift SS setup
     - +6,176.5
     - +6,142.0
     - +6,584.1
   * - shift FF hold
     - +2.0
     - +12.0
     - +18.2

The worst FF hold path is now a scan hop inside a tile
(``u_tile_06/u_expansion.s3_neighbors[18]`` to ``[17]``, QN straight to SI, 24.4 ps of
clock to output against 8 ps of uncertainty and 4.4 ps of hold time), the same path and
slack as the tile's own sign-off (+11.9 ps). The chain input ports read +18.6 ps, as in the
engine alone. No flat hold slack is under +5 ps. The clock figures do not depend on port
delays and did not change.

The engine's hold margin stays at 20 ps. With the flat check on the top's reference, 10 ps
would meet hold too, but the 700 hold cells that it saves did not ease the spine's global
route (record 09).

Abutted engines
===============

The first run of the abutment check, and a reading of the engine's LEF view, showed the
grid's outer M9 straps 0.020 um from the west edge (VSS) and 0.342 um from the east edge
(VDD). Two abutted engines then put a VDD and a VSS strap 0.362 um apart, where the kit's
deck asks for 1.0 um between M9 edges of 1 um or more (M9.S.8). The engine's own DRC could
not see it, since nothing lies beyond its edges. The final stage now takes out the two outer
straps, their pin shapes and their vias to M8. They lie under no bump of the drop analysis.
The outer straps are now 3.098 um (VDD) and 3.420 um (VSS) inside the edges, and the two
engines' straps 6.518 um apart.

Placement and routing are unchanged. The extraction sees 248 of 24,451 nets near the edges
with less coupling to the removed straps, by up to 6.7% of their capacitance. Sign-off's
setup slack did not change and its hold slack at FF moved by 0.008 ps; the spread of the
chain port registers at FF reads 11.1 ps instead of 11.0 (record 11). The abutment check now fails on any pin
shape within 0.5 um of the west or east edge, half that spacing, unless it meets a twin of
its own net there. On the old view it reported both straps, and ``make array-check-fault``
moves a VDD strap to 0.3 um from the east edge and expects one fault.

DRC windows
===========

The sign-off command runs the kit's deck on a draw of 160 of the engine's 800 windows of
about 10 um; ``--seed`` draws others. Besides the draw of the whole run (record 11), the
deck ran alone twice on the final layout:

.. list-table::
   :header-rows: 1

   * - Run
     - Windows
     - New windows
     - Result
   * - whole sign-off run (default draw)
     - 160
     - 160
     - 0 markers (76,620 in stock rules)
   * - ``--only drc --seed 1``
     - 160
     - 74
     - 0 markers (76,636 in stock rules)
   * - ``--only drc --seed 2``
     - 160
     - 58
     - 0 markers (77,853 in stock rules)

In all, 292 distinct windows of 800 were checked, and the other 508 were
not. The windows of each run were read from the position of the clips that it left in its
``drc/`` folder. The markers that lie in the 14 rules that stock blocks also break are
counted apart by the command and not judged.

The router's own commands
=========================

``flow/engine/settings.tcl`` called the router's own command for its crosstalk repair. It
now sources ``tools/layout.tcl`` through ``LAYOUT_HOOKS``, which also holds the tree
builder's skew bound, hold repair of missed ends only and the reading of the router's
overflow message. A search of ``flow/``, ``constraints/``, ``checks/`` and the Makefile for
commands, options and messages of the four tools, with each command's usage compared
between the router and OpenROAD 26Q2, found no further command of the router's own. The
behaviours that the layout scripts still rely on are listed in ``tools/README.rst``. The
cell total after synthesis and the proof's hint folder are now read in ``tools/tools.mk``,
which also stops when a tool is missing.

Worst paths by class
====================

``make path-classes`` lists the ten worst setup paths at SS and hold paths at FF of each
class, for the flat engine and for the tile with its own constraints. Each path falls in
exactly one class, and a path that fits none fails the check. The figures below are the
worst and the tenth worst of each class on the final layouts (record 11).

.. list-table:: Flat engine, functional mode (scan in shift mode)
   :header-rows: 1
   :widths: 18 14 14 14 14 26

   * - Class
     - Setup SS worst
     - Setup SS tenth
     - Hold FF worst
     - Hold FF tenth
     - What limits it
   * - tile internal
     - +43.0
     - +43.0
     - +17.7
     - +17.7
     - the expansion-to-MAC lanes, alike in all sixteen tiles (below)
   * - spine broadcast
     - +122.6
     - +150.3
     - +98.8
     - +103.9
     - the write chain's run from the loader to the farthest west column
   * - collector
     - +195.2
     - +614.2
     - +27.7
     - +29.8
     - hold from a tile's result queue into its slot, which has no wire to speak of
   * - port
     - +96.3
     - +106.4
     - +18.6
     - +20.5
     - ``psum_ready`` into the partial-sum queue's enables; chain inputs for hold
   * - register block
     - +190.0
     - +469.1
     - +34.2
     - +42.6
     - the read mux from the configuration copy
   * - top internal
     - +62.4
     - +77.6
     - +27.1
     - +32.7
     - the coefficient unit's multiply into its row registers
   * - scan (shift)
     - +6,142.0
     - +6,159.3
     - +12.0
     - +12.0
     - ``scan_en`` to the far clock gates; scan hops inside a tile for hold

.. list-table:: Tile alone, its own constraints
   :header-rows: 1
   :widths: 18 14 14 14 14 26

   * - Class
     - Setup SS worst
     - Setup SS tenth
     - Hold FF worst
     - Hold FF tenth
     - What limits it
   * - operand and weight inputs
     - +151.1
     - +165.5
     - +12.4
     - +15.3
     - hold of the operand port registers against the port's 0 ps minimum delay
   * - expansion-to-MAC lanes
     - +43.0
     - +60.2
     - +17.7
     - +19.2
     - the 12-bit by 8-bit products, the design's longest arithmetic
   * - accumulator
     - +148.9
     - +180.0
     - +35.3
     - +46.0
     - the 28-bit add and its register
   * - result queue and outputs
     - +52.5
     - +113.6
     - +18.0
     - +21.9
     - ``res_pop`` into the queue's entry clock gates
   * - scan (shift)
     - +7,419.6
     - +7,436.9
     - +12.0
     - +13.4
     - QN straight to SI between neighboring flops under one leaf buffer

Slacks are in ps, from ``make path-classes`` in the run of record 11, timed by the router's
timer on the flow's extraction; sign-off's own figures for the same layouts are +54.4 ps
(tile) and +73.8 ps (engine) of setup. The tile-internal class sets the engine's setup
margin: each lane multiplies a 12-bit effective weight by an 8-bit neighbor in one stage,
and more margin would come first from SLVT on those multipliers (8.1% of the engine's cells
are SLVT against 35% allowed), tried on the tile alone. Hold is thinnest on the scan hops inside a tile
(+12.0 ps), where a hold cell on each QN-to-SI hop of the shortest spacing would add margin
at the cost of tile area; the operand port registers (+12.4 ps in the tile alone) and the
chain inputs (+18.6 ps) follow, both set by the 0 ps minimum input delay, which a hold
margin in the tile's flow would lift. No path showed a fault, so nothing was changed for
this item.
