=================================
Engine: global route overflow
=================================

The engine's global route ends 4 tracks over the derated capacity (25% on M2 to M5, 15% on
M6 and M7), one track on each of four gcell edges in the spine, and the flow lets up to 5
through (``ENGINE_OVERFLOW_LIMIT``). Detailed routing of the same guides ends with 0
violations. This record covers the search for the cause and the changes that were tried
with the limit set to 0. None of them removed the overflow on every placement draw, so no
layout change was kept, the limit stays at 5 and the item stays open in
``signoff/pending``.

Method
======

Each trial ran the committed flow from floorplan to global route (about one minute) with the
limit at 0, in a separate checkout and build folder. Besides the committed placement, every
trial was repeated with two or three other draws of global placement (its random seed), so
that a change is judged against the spread of the result and not against one draw. The
first figure is the first global route, the second the route after the repairs.

Cause
=====

The overflow is always one track on a few edges, and the edges move with every change. They
lie where the spine is densest: in the collector slots of the second west column
(x = 74 to 84 um, the middle rows of the spine), at the first east column's operand pins
(x = 213 um), and under the weight pins above the second east column, where tile 10's
operand pins are (x = 262 to 270 um, the spine's top rows).

* The spine's rows hold 2,904 um2 of cells in about 4,200 um2 of rows outside the channels,
  70% on average. Flops are 1,518 um2 of it. In 4 um by 3 um windows the west half is at 70
  to 90% almost everywhere, while the last east gap (x = 340 to 370 um) and the gap west of
  the centre (x = 160 to 172 um) are nearly empty.
* At x = 80 um, 442 nets run horizontally through the spine on M2, M4 and M6. Half of them
  belong to the west collector: its shift path from slot to slot (about 140 nets, counting
  the wires before and after the inverter of each bit), the result wires from the tiles'
  pins to the slots (39) and the slots' own mux outputs (25). The beat builder's coefficient
  unit and the register block add about 110.
* The router ends its rounds once no edge is short of real tracks, so a few edges stay one
  track over the derated capacity. Routing with a larger reserve (30%) and counting against
  25% left more overflow, not less, and a congestion-driven repair loop (padding the cells
  around each overflowing edge, legalizing and routing those nets again, four rounds) moved
  the overflow without ending it.
* As an upper bound, a trial in which the collector's 905 long nets were left out of
  routing ended with 0 to 2 tracks: the collector's shift path is the largest single load,
  but even without it the spine has no room to spare.

Attempts
========

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Change
     - Tracks over (first, after repair)
     - Other draws
   * - None (layout of cc76807)
     - 4, 4
     - 0 and 1; 4, 4
   * - Routability target of global placement 0.9
     - 13
     - not run
   * - Hold margin 10 ps instead of 20 (about 700 fewer hold cells)
     - 8, 8
     - 2, 2
   * - Odd bits of every broadcast chain from the column's other channel, halving each
       column's bundle of stubs
     - 3, 4
     - 3, 3
   * - Weight pins over the channel west of the second east column, away from tile 10's
       operand pins
     - 7, 7
     - 2, 2
   * - Both of the two rows above
     - 5, 5
     - 6, 9
   * - Register block and configuration copy in the free gap west of the centre, with their
       pins under it
     - 3, 10
     - 6, 6
   * - The same in the last east gap
     - 4, 9
     - not run
   * - Register block in the gap west of the centre and the weight loader over three east
       gaps
     - 7
     - not run
   * - Slot registers set out under their result pins (1.5 um either side), with the odd
       bits from the other channel
     - 105, 192
     - 106, 127
   * - Partial placement blockages (60% and 70%) over the collector slots
     - 52; 14
     - 48; 47
   * - Tile pins 0.144 um apart instead of 0.096 (tile laid out again)
     - 13
     - 17
   * - Tiles of alternate columns swapped between rows, so that no collector link crosses
       between the spine's halves
     - 3, 3
     - 3, 3; 13, 13
   * - Collector links buffered in the channel between their columns, so that the run to the
       next slot lies over the tiles on M6 (with the two stub changes above)
     - 3, 3
     - 6, 6; 4, 4
   * - Long spine nets (over 20 um) kept on M4 to M7, or the chain stubs on M6 and M7
     - 2 to 9
     - not run
   * - A second, incremental global placement with the arranged registers free, with the
       weight pins moved (and with both stub changes)
     - 7, 7 (10, 10)
     - not run

Outcome
=======

No change brought the overflow to 0 on every draw, and the best (the collector links over
the tiles) only traded the collector slots' edges for new ones at the channel exits and at
the centre. The spine is 11.88 um high, inside the 12 um that the specification allows a
channel between tiles, and its rows are 70% full, so the horizontal tracks near the tiles'
pins and the collector slots are used to within a track of the 25% reserve. A lasting fix
needs fewer horizontal wires in the spine, for example the collector's shift path or the
builder's coefficient unit moved out of the west half, which changes the architecture and
was not done. The layout of cc76807 is kept, its detailed routing has 0 violations, and the
hold margin stays at 20 ps (``flow/engine.mk`` gives the reason).
