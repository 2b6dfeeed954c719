====================================
Integrating DCN engines in the NPU
====================================

The NPU places four engines in a row, abutted west to east, and numbers them
0 to 3 from the west. Engine 0 runs in head mode and engines 1 to 3 in
follower mode. Engine e computes NPU output channels 64e to 64e+63 for every
pixel-tap that the head issues. The engines share the head's gather and have
their own weight and partial-sum ports.

Row wiring
==========

The chain ports of neighboring engines meet at the abutment, pin to pin, on
M6 with identical offsets, so no routing is needed between engines.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Port
     - Engine 0 (head)
     - Engines 1 and 2
     - Engine 3
   * - ``chain_in_data``
     - Tied to 0
     - ``chain_out_data`` of the west neighbor
     - ``chain_out_data`` of engine 2
   * - ``chain_out_data``
     - To engine 1
     - To the east neighbor
     - Left open
   * - ``chain_hold_in``
     - ``chain_hold_out`` of engine 1
     - ``chain_hold_out`` of the east neighbor
     - Tied to 0
   * - ``chain_hold_out``
     - Left open, or used by the NPU as a row stall indication
     - To the west neighbor
     - To engine 2
   * - offset and gather ports
     - NPU descriptor source and gather port
     - Inputs tied to 0
     - Inputs tied to 0
   * - weight port
     - NPU weight stream for channels 0 to 63
     - Own stream, delayed (see below)
     - Own stream, delayed
   * - partial-sum port
     - NPU accumulation, channels 0 to 63
     - Channels 64e to 64e+63
     - Channels 192 to 255
   * - AXI4-Lite, ``axi_clk_phase``
     - NPU register master
     - Same, own port
     - Same, own port

Placement
=========

The engine is a rectangle of 393.228 x 191.700 um with its origin at the
south-west corner. All four engines are placed R0, with no mirroring or
rotation, side by side without a gap. Measured from the origin of engine 0,
engine e has its origin at x = e x 393.228 um and y = 0.

The chain pins are on M6, 73 on each of the west and east edges, at every
second M6 track across the spine in the middle of the edge. Each east pin has
the layer, offset, width and depth of its twin on the west edge, so at the
abutment every ``chain_out_data`` and ``chain_hold_in`` pin lies on the
matching ``chain_in_data`` or ``chain_hold_out`` pin of the east neighbor.
The offsets of all pins are listed in *Engine pin order*, which is
generated from the engine's LEF view.

.. list-table::
   :header-rows: 1
   :widths: 12 68 20

   * - Edge
     - Ports
     - Layer
   * - west
     - ``chain_in_data[71:0]``, ``chain_hold_out``
     - M6
   * - east
     - ``chain_out_data[71:0]``, ``chain_hold_in``
     - M6
   * - north
     - weight port, partial-sum port
     - M7
   * - south
     - gather port, offset port, AXI4-Lite, ``axi_clk_phase``, ``clk``,
       ``rst_n``, ``reg_rst_n``, ``scan_in``, ``scan_out``, ``scan_en``,
       ``test_mode``
     - M7

The engine routes its signals on M1 to M7 and its power grid on M8 and M9.
Every layer up to M9 is therefore taken, and the NPU must route no wire over
an engine. Only the kit's pad layer above M9 is left to the NPU, for the bumps
that feed the engine's M9 straps. The north and south pins are reached on M7
from outside the outline.

Clock
=====

``clk`` enters on the south edge at the centre (x = 196.624 um) on M7, and
the engine's own tree takes it to the spine centre and along the spine. The
Liberty views give the insertion of that tree as the two clock tree path
arcs of ``clk``. They hold the mean arrival of a rising edge at the engine's
778 port registers, early and late, against the slew at the pin. The NPU's
clock tree builder reads them as the engine's insertion delay, so that the
NPU's registers at the engine's ports are clocked together with the engine's
port registers.

.. list-table:: Clock tree path arcs of ``clk``, rising edge
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Early, 0 ps slew
     - Late, 0 ps slew
     - Early, 80 ps slew
     - Late, 80 ps slew
   * - SS
     - 299.0 ps
     - 312.0 ps
     - 317.2 ps
     - 330.0 ps
   * - TT
     - 225.2 ps
     - 234.6 ps
     - 238.9 ps
     - 248.0 ps
   * - FF
     - 183.4 ps
     - 190.6 ps
     - 193.5 ps
     - 200.4 ps

All four engines take ``clk`` from one NPU clock net, balanced so that it
reaches every engine's ``clk`` pin at the same time. The chain port
registers of one engine lie within 60 ps of each other (4.2 ps at SS and
7.0 ps at FF in the routed engine). The engines are identical, so with
their ``clk`` pins reached together the chain registers of two neighbors
share that window, and the clocks at the two ends of a chain crossing differ
by at most 60 ps. The NPU must not add skew between neighbors.

The delay arcs of the model (clock to output and the clock tree paths) are
nominal, and the NPU's timing applies its own 5% derate to them as to any
cell. The setup and hold arcs already contain the engine's derates on its
own clock and data paths and are used as they are.

Chain timing
============

The chain crosses from one engine's output register to its neighbor's input
register in one cycle of 1,000 ps. Each engine takes at most 350 ps of it on
each side, measured from its mean clock arrival: from its last chain
register to its east pins, and from its west pins to its first chain
register. The hold signal, which runs east to west, has the same two
budgets. The engine's constraints give the neighbor the same 350 ps on the
other side of the pins.

``make array-check`` abuts two engines from the LEF view, both R0 with the
east one at x = 393.228 um, and compares the layer, offset, width and depth
of the 73 pin pairs. It then times the 73 chain nets between the engines
with the engine's Liberty views at SS and FF, with 5% OCV and 30 ps of setup
and 8 ps of hold uncertainty, in both modes, the shift views in shift mode.
In shift mode it also times each of the 138 scan chains of the west engine
into the same chain of the east one, through a link that the NPU is assumed
to add: a BUFx4 at the west pin and another every 150 um at most over the
Manhattan distance between the pins, on M4 and M5 with the kit's resistance
and capacitance per um. Every slew and load limit between the engines and on
the links must be met. ``clk`` reaches both engines' pins at the same instant
in these sessions, so any skew that the NPU leaves between neighbors comes
off the slacks below, the hold slack at FF first.

.. list-table:: Abutment check, release 1.4
   :header-rows: 1
   :widths: 22 26 26 26

   * - Session
     - Nets timed
     - Worst setup
     - Worst hold
   * - func, SS
     - 73 chain
     - +292.9 ps
     - +228.6 ps
   * - func, FF
     - 73 chain
     - +610.1 ps
     - +93.2 ps
   * - shift, SS
     - 73 chain, 138 scan
     - +9,292.9 ps, scan +8,991.5 ps
     - +228.6 ps, scan +619.6 ps
   * - shift, FF
     - 73 chain, 138 scan
     - +9,610.1 ps, scan +9,377.6 ps
     - +93.2 ps, scan +340.0 ps

In every session the worst setup path is on the hold chain, from
``u_hold.hold_out_q`` of the east engine to ``u_hold.hold_in_q`` of the west
engine. The worst hold path is on chain bit 17, from
``u_spine.out_data_q[17]`` of the west engine to ``u_spine.chain_in_q[17]``
of the east engine. None of the 73 pin pairs differs in layer, offset, width
or depth.

Power
=====

The engine's supply pins for the NPU are its M9 straps, 1.96 um wide and
running south to north over the core. VDD and VSS alternate every 3.078 um,
63 straps of each, with VDD nearest the west edge and VSS nearest the east
edge. The LEF view also marks
the grid's M1, M2 and M8 shapes as supply pins (*Engine pin order*).

The static drop limit of 3% on each rail is shared between the levels,
because their drops add. A tile takes 1.0% and the engine grid 2.0%. At the
signed-off layout the engine grid drops 1.26% on VDD and 1.25% on VSS, and a
tile 0.25%. These figures count from the bumps, so the drop of the NPU's
package and bumps comes on top of them.

The drop was analysed with the engine fed from a 40 um array of 16 um bumps
centred on the engine, with VDD and VSS bumps alternating along rows and
columns. Each bump feeds every M9 strap of its supply that lies under it.
The NPU's bump array over each engine must be at least as dense,
with bumps at least as large.

Configuration
=============

After both resets every engine is a follower with the shadow reset values.
Software writes HEAD = 1, SHAPE and CHANNELS in engine 0, and HEAD = 0 in
the others, then writes APPLY in each engine and waits until APPLY_PENDING
is 0. Followers use only HEAD. A follower holds its beat builder in reset,
so its ``offset_ready`` and ``gather_rsp_ready`` stay 0 and its
``gather_req_valid`` stays 0. A new configuration is applied only while the
row is drained, that is with no descriptor offered or in flight and every
partial sum taken.

Follower timing
===============

Every engine passes the chain with the same fixed latency, so a beat reaches
follower n (n = 1 to 3) n chain latencies after it reaches the head's
broadcast stage. Follower n's partial sums for a pixel-tap come later than
the head's by the same amount when no port stalls.

The followers cannot stall the chain, so their weights must keep up with the
head. The NPU offers each follower's sets without a gap and within the bound
that the interface specification (section Weights) sets against the head's
matching set. Starting all four streams in the same cycle meets the bound. A
set that arrives late in a follower sets ``WEIGHT_INCOMPLETE`` there. The
pixel-taps that start in that follower before the set completes have wrong
sums, later runs read their own sets unless the bank's count is lost
(interface specification, section Weights), and the NPU recovers as under
Resets.

Hold chain
==========

The hold passes two registers in each engine on its way to the head. Any
engine whose partial-sum port is stalled stops the whole row. Beats already
on the chain still arrive and are queued, so a stall never loses a result.
The result queues are sized for rows of up to seven engines. A longer row
needs a deeper queue.

AXI4-Lite clock
===============

Each engine clocks its register block with ``axi_clk``, a divided copy of
``clk`` made inside the engine. ``axi_clk_phase`` is 1 in every ``clk`` cycle
that ends with a rising edge of ``axi_clk``. The NPU's master runs on ``clk``
and acts only at the edges that end a cycle in which ``axi_clk_phase`` is 1.
At those edges it samples the engine's AXI4-Lite outputs and changes its own.
Its outputs then have one full ``axi_clk`` period, of which 1.1 ns are
outside the engine.

The divider of an engine restarts from a fixed phase only when both of its
resets are asserted together. Engines whose dividers were last reset together
share one phase. Otherwise the master follows each engine's own
``axi_clk_phase``. While both resets are asserted, and in test mode,
``axi_clk_phase`` is 1 in every cycle.

Resets
======

Both resets are active low and synchronous to ``clk``. Their minimum lengths,
and the overlap with which the NPU asserts both at power-up to set up the
engine's clock divider, are given in the interface specification (section
Resets). The NPU resets its own ends of the offset, gather, weight and
partial-sum ports of an engine with the same ``rst_n`` that it gives that
engine, and the AXI4-Lite master of the engine with its ``reg_rst_n``. A
transfer that completes in the first cycles of a reset is then dropped at
both ends. The chain ports need no reset on the NPU side, because the
neighbor engines handle a reset of their neighbor by themselves.

An engine can be reset alone while the row runs. It raises its hold, so the
head stops issuing, and drives its chain output invalid until the next
pixel-tap starts. After the reset it reloads its configuration from its
shadows, so it keeps its mode, and keeps its hold raised until that is done
and one weight set has completed. The pixel-taps in flight through it are
lost there. The engines east of it discard the ones they had started and set
FRAME_ERROR, but a pixel-tap that passed it whole during the reset is lost
to them without a bit, and with it, if it was a run of its own, their step
through the sets. Which pixel-tap each engine takes first after the reset
depends on the hold and on the beats on the chain, which the NPU cannot see.
The NPU therefore brings the whole row back in step, in these steps, which
depend only on what it sees at its own ports:

1. Let edge t0 be the first edge at which it drives ``rst_n`` of that engine
   low. For each engine e of the row it notes c_e, the number of pixel-taps
   whose 16 partial-sum beats it took from e before edge t0, and keeps those
   sums, which are right. It drops every partial-sum beat that it takes from
   any engine at edge t0 or later until the resets of step 2 begin, and the
   beats of a pixel-tap that was only partly taken before t0.
2. It asserts ``rst_n`` of every engine of the row, the first one included,
   in the same cycles for at least 8 cycles. This may be the first reset
   itself, made a reset of the row. Each engine reloads its configuration,
   marks both weight banks FREE and clears its sticky STATUS bits, and the
   chain carries no beat from before.
3. Let P be the smallest c_e, counting pixel-taps from 0 in the order of the
   descriptors. The NPU offers every engine, in order, the set of the run
   that holds pixel-tap P, and then the set of each later run, under the
   rules of the interface specification (section Weights) for the head and
   the followers.
4. It offers the head the descriptors of pixel-taps P, P+1 and on, in their
   order and with their banks, and answers the gather requests as usual.
5. From engine e it drops the sums of the first c_e - P pixel-taps that the
   engine returns after the reset, which it kept in step 1, and keeps every
   later one. Every engine has then given exactly one set of right sums for
   every pixel-tap.

A ``WEIGHT_INCOMPLETE`` or ``FRAME_ERROR`` after step 2 means that one of
the guarantees below was broken. The NPU then recovers in the same steps,
with t0 the execution edge of the last read of that engine's STATUS that
showed neither bit, and the row reset of step 2 at any later edge.

Scan
====

The engine has 138 scan chains of at most 500 flops, each with its own
``scan_in`` and ``scan_out`` bit. Bit 8t+k is chain k of tile t, and bit
128+j is top chain j. For shift, ``test_mode`` and ``scan_en`` are 1 and
``clk`` runs at up to 100 MHz. All chains load in parallel in 500 cycles.
Capture cycles run with ``scan_en`` at 0 and ``test_mode`` at 1, at the same
clock rate. The NPU may concatenate the chains of the four engines. In
functional operation ``test_mode``, ``scan_en`` and every ``scan_in`` bit are
tied to 0.

Spare cells
===========

Each tile holds 16 groups of spare cells and the top 14, in all 270 groups
and 3,799 cells, placed and fixed in both layouts. The specification gives
their contents and the rule that every register has a group within 20 um.
The hand-off folder lists every spare instance with its cell and place, in
``spares_mac_tile.csv`` and ``spares_dcn_engine.csv``, written from the final
layouts. The tables mark the spares that a metal fix has used, with the net
that each one drives and its loads. Release 1.3 uses seven spares of the
top: the AO22 of group 03 for the ID and a BUFx2 of each of groups 01, 07, 10
and 13 and two of group 12 for the tiles' scan enable (Errata).

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Cells
     - Area
     - Where
   * - ``mac_tile``
     - 16
     - 216
     - 23.3 um2
     - 4 by 4 grid over the core
   * - ``dcn_engine``, top only
     - 14
     - 343
     - 37.8 um2
     - middle rows of the spine, about 30 um apart

A metal-only fix takes the group nearest to the logic that it changes. Each
gate that it uses is taken off the group's tie net at the pins that the fix
drives, and those pins and its output are wired to the fix's nets. The pins
that the fix does not drive stay tied low. A spare flop's clock pin is moved
to the clock net of the nearest register. Its scan input and scan enable
stay tied, so the flop is outside every chain and the chain lengths and
the test program do not change. The fix is a stage on the routed database of
release 1.1, whose base layers every later release keeps, and its list holds
every connection that differs from 1.1. The nets that gain or lose a pin are
routed again, alone, on the fix's layers, while every other net's wiring is
held as it is. Where such a net has wiring on V3 and above, that wiring stays,
with the tile pin that it reaches or with its own net, and the new wiring
meets it on M3. The layout gets new views and a sign-off run that holds the
base layers, the pins and the unused metal layers against 1.1.

Errata
======

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Defect
     - Parts
     - Corrected in
   * - A register-block reset at the edge of a load of the configuration copy
       loads the copy a second time, from the reset shadows
     - ID 0x44434E01 (releases 1.0 and 1.1)
     - release 1.2, ID 0x44434E02
   * - ``scan_en`` of tiles 00, 07, 11, 12, 13 and 14 switches with up to
       0.57 ns of slew at SS, over the tiles' limit of 0.248 ns
     - ID 0x44434E01 and 0x44434E02
     - release 1.3, ID 0x44434E03
   * - ``chain_hold_out`` switches in 0.35 ns at SS into the neighbor's
       ``chain_hold_in`` of 19 fF, over its driver's limit of 0.32 ns
     - ID 0x44434E01 to 0x44434E03
     - release 1.4, ID 0x44434E04
   * - A follower beat that reaches a bank whose set is still loading
       leaves that set to the next run on the bank, which then reads the
       set of the run before it without an error bit
     - ID 0x44434E01 to 0x44434E04 (releases 1.0 to 2.0)
     - release 2.1, ID 0x44434E05

The apply request crosses between the clocks as a pair of toggles, one in
the register block and one in the core (specification, Configuration). In
parts with ID 0x44434E01 the register-block reset copies the core's toggle as
it is before its edge. When that edge is also the core edge at which the core
loads the copy, because an apply was pending and the engine became idle, the
core flips its toggle at the same edge. The toggles then differ again, and at
the next core edge the core loads the copy once more, now from the shadows
that the reset has just cleared: HEAD 0, HEIGHT and WIDTH 0, CHANNELS 16. A
head becomes a follower and its row stalls. The automatic load after a core
reset (edge r+3 of the interface specification's reset tables) meets the same
race when it falls on the register block's first reset edge. In both cases
ACTIVE_CONTROL, ACTIVE_SHAPE and ACTIVE_CHANNELS read the reset values, with
CONFIG_LOADED at 1.

Software for parts with ID 0x44434E01 avoids the race in either of two ways:

* It asserts ``reg_rst_n`` only while STATUS reads APPLY_PENDING at 0 and
  CONFIG_LOADED at 1, and writes no APPLY in between, so never during a
  core reset or before its automatic load.
* Or, after every register-block reset, it reads ACTIVE_CONTROL,
  ACTIVE_SHAPE and ACTIVE_CHANNELS, and if they do not show the intended
  configuration, it writes the shadows again, writes APPLY and waits for
  APPLY_PENDING to read 0.

Parts with ID 0x44434E02 take, in the register-block reset, the value that
the core's toggle takes at the same edge, so the copy is loaded at most once
and a register-block reset never causes a load. The correction was made in
metal only, with spare cells, on the base layers of release 1.1. The ID's low
byte, REVISION, tells them apart: software reads the ID register once after
power-up and uses the workaround while REVISION is 0x01. Releases 1.3 and 1.4 keep the
correction.

The scan enable reaches each tile through the top's scan enable tree. A tile's
``scan_en`` input is 21.6 fF, most of it the wire inside the tile to its eight
buffers, and the tile's views allow 0.248 ns of slew there at SS. Releases up
to 1.2 were timed with tile views written from placement estimates, which gave
the pin 4.2 fF, so the tree drives tiles 00, 11 and 14 from an HB1xp67 (0.52
to 0.57 ns at SS) and tiles 07, 12 and 13 from inverters with 13 to 20 other
loads (0.26 to 0.28 ns). ``scan_en`` is held low in functional mode and
changes only between shift and capture, with the 10 ns shift clock. Flat
timing of those parts, which follows the slow edge through the tiles' own
buffers, met setup and hold in shift mode, so no wrong value is expected. The
slow edge costs short-circuit current in the tiles' buffers at each change. Release 1.3 drives each of the six pins from a
spare BUFx2 in the spine, made in metal only on the base layers of 1.1.

The hold signal runs from each engine's ``chain_hold_out`` on its west edge
to the western neighbor's ``chain_hold_in``, pin to pin. That input is 19 fF,
most of it the wire of about 105 um inside the engine to its input buffer,
and in parts up to ID 0x44434E03 an HB1xp67 at the output pin drives it, in
0.35 ns at SS against that cell's limit of 0.32 ns. The engine's constraints
had loaded every chain output with 4 fF. The chain's setup and hold were met
with the slow edge in the abutment check (+275.6 ps and +93.2 ps), so no
wrong value is expected. Release 1.4 drives the pin from a spare BUFx2, made
in metal only on the base layers of 1.1, and its constraints load the pin
with the neighbor's 19 fF.

In parts up to ID 0x44434E04 the weight loader leaves a bank FREE when a
beat names it before its set is complete, and sets ``WEIGHT_INCOMPLETE``.
When the set completes, the bank becomes LOADED as if no run had used it,
and the next run on that bank reads it. From then on every run on that bank
in that follower reads the set of the run before it, and the last set
offered never loads, while STATUS shows no new error. A late follower set
causes it, and so did the recovery of earlier notes after a reset of one
engine, which offered that engine the sets for the banks that the head would
use next. Software for those parts recovers from every ``WEIGHT_INCOMPLETE``
and every reset of one engine by the steps under Resets, whose row reset
marks every bank FREE, and reads REVISION to tell the parts apart. Parts
with ID 0x44434E05 count such a beat as a use of the bank (specification,
Weight banks), so a late set costs only the pixel-taps that start before it
completes, unless the bank's count is lost (interface specification, section
Weights).

Release 2.1
===========

Release 2.1 repairs the weight loader (Errata) and reads ID 0x44434E05. Its
engine is laid out anew from the repaired RTL, on the tile of release 2.0,
whose layout and views are unchanged, and its pins, their shapes, layers and
order and its outline are 2.0's. The engine's LEF and
Liberty views carry the property ``release`` with the value "2.1", and the
tile's keep "2.0". The chain inputs are at most 1.70 fF in its views,
against the 4 fF that the neighbour's outputs are loaded with. The NPU's
recovery after a reset of one engine is the one under Resets for every
part.

Release 2.0
===========

Release 2.0 is a new layout of release 1.4's RTL that draws 20% less power, and it is a
drop-in for 1.4. Its function, register map and ID (0x44434E04) are 1.4's. Its macro and
cell names, its pins, their shapes, layers and order, its outline and its timing arcs are
1.4's too, and only the figures of the arcs differ. The LEF and Liberty views of both levels
carry the property ``release`` with the value "2.0", which tells the two bases apart in a
design database. The spare cells are SLVT, and every path keeps at least 32 ps of setup
slack at SS, so that a metal fix with one spare gate stays possible.

Every engine port but ``clk`` meets one buffer at its pin: BUFx4 on the free rows nearest
the pin, within 54 um of it where the pin lies over a tile, at the spine's ends for the
chain ports. What an NPU wire sees at a pin is therefore that buffer's input, about 1 fF,
or its drive. The chain inputs are at most 0.98 fF in the views against the 4 fF that the
neighbour's outputs are loaded with; ``chain_hold_in`` was 8.3 fF in 1.x, whose buffer sat
105 um from the pin. The engine's timing at the chain and the abutment check of two 2.0
engines are in ``runs/16_release_2_0.rst``.

.. list-table:: Power at TT, mW (sign-off command, each test of the testbench)
   :header-rows: 1

   * - Test
     - Engine 1.4
     - Engine 2.0
     - Tile 2.0
     - Top 2.0
   * - workload
     - 111.666
     - 88.640
     - 4.995
     - 8.719
   * - follower
     - 48.010
     - 36.735
     - 1.962
     - 5.344
   * - short_batches (seed 7)
     - 32.909
     - 23.099
     - 1.187
     - 4.112
   * - stalls (seed 3)
     - 43.093
     - 31.776
     - 1.692
     - 4.705

The engine's figure is the top's and sixteen times the tile's. The NPU's power analysis
needs no change beyond the new views.

What the NPU guarantees
=======================

* Descriptors and weight sets agree on bank order. Every run of descriptors
  on one bank has its own set, offered to each engine in the order of the
  runs, so consecutive sets alternate banks.
* Follower weight sets are offered without gaps and start within the bound
  of the interface specification.
* Every descriptor has a sampling position in the range that the interface
  specification gives.
* Every gather request is answered with exactly the number of beats that
  the interface specification gives for its group, one for a group at or
  past the channel count, in channel order and in request order.
* Followers get no descriptors and no gather responses.
* A new configuration is applied only while the row is drained.
* Resets keep the minimum lengths and the power-up overlap of the interface
  specification, and the NPU resets its port ends with them.
* A reset of one engine in a running row, and any ``WEIGHT_INCOMPLETE`` or
  ``FRAME_ERROR``, is followed by the recovery under Resets.
* ``clk`` reaches the ``clk`` pins of all four engines at the same time.
* Every engine is fed from a bump array at least as dense as the one under
  Power.

Views and corners
=================

``make handoff`` collects the views of both levels, one folder for each
level, and writes *Engine pin order* again from the engine's LEF view. The
engine's views are the following.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - View
     - Contents
     - Checked
   * - GDS
     - Layout of the engine with the sixteen tiles merged
     - Engine sign-off
   * - LEF
     - Outline, pins and obstructions, and the gate and diffusion area on
       each signal pin's net inside the engine
     - Abutment check, ``make views-unchanged``
   * - Liberty at SS, TT and FF
     - Timing model of functional mode at each corner
     - Model check at SS, TT and FF, abutment check at SS and FF
   * - Liberty of shift mode at SS, TT and FF
     - Timing model of shift mode at each corner, with setup and hold on
       ``scan_en``, ``test_mode`` and every ``scan_in`` bit
     - Model check at SS, TT and FF, abutment check at SS and FF
   * - Netlist
     - Routed netlist without fill, decap, well-tap, end-cap and antenna
       cells
     - Not checked on its own
   * - Physical netlist
     - Routed netlist with every cell and the supply connections
     - Not checked on its own
   * - SPEF at SS, TT and FF
     - Parasitics of the routed layout, extracted from the final DEF with the
       kit's rules and via resistances, as the sign-off command extracts
       them. The kit's extraction has one corner, so the three are copies of
       one file.
     - Model check at SS, TT and FF
   * - SDC of func and shift
     - Constraints of each mode, with the project's sourced files in place.
       The port delays count from the routed tree's mean clock arrival,
       through a procedure that the constraints source from the sign-off
       command's installation.
     - Engine sign-off

Both netlists are written from the routed database. Sign-off times the
routed engine, with the tiles' views, at SS and FF in both modes.

The NPU times functional mode with ``dcn_engine_ss.lib``, ``_tt`` and
``_ff`` and shift and capture with ``dcn_engine_shift_ss.lib``, ``_tt`` and
``_ff``. The shift views hold every arc of the functional ones and add
``scan_en`` and ``test_mode``, which are free in them although shift holds
``test_mode`` at 1, so that the NPU's analysis times the setting of both. At
SS the engine needs ``scan_en`` up to 1.12 ns before a clock edge and
``test_mode`` held up to 270 ps after it (166 ps at FF), at the model check's
two characterization points. The NPU's clock tree reads the clock tree path arcs of
either view, which are equal.

The Liberty views of both levels are sign-off views. Each is written from the
routed level with the parasitics of the sign-off extraction above, in a
session that reads only its corner's cells, from the mode's constraints
without the port driver, and with the inputs of a gate that share a net timed
one at a time, as the sign-off timer times them. The engine's views read the
tiles' views of the same corner. Both levels give their clock tree paths as
the mean early and late clock arrival at their port registers. The tile's
views, which the engine's sign-off, its synthesis and its own views read, are
also in the hand-off folder. They serve both modes: written with ``scan_en``
free, they hold every functional arc and add those of ``scan_en``, which the
engine's functional mode holds at 0 (specification, Timing views). Up to release 1.2 they were written from wires
estimated at placement, which put their arcs up to 25 ps from the routed tile
and gave the tiles' ``scan_en`` 4.2 fF in place of 21.6 fF (Errata).

``make model-check`` and ``make model-check-tile`` compare each Liberty view
with timing of the routed level at the same corner, with the same
parasitics, at two characterization points (clock slew, data slew and outside
load of 0 ps, 20 ps and 10 fF, and of 80 ps, 80 ps and 40 fF), in both modes:
the engine's functional views against its functional constraints and its
shift views against its shift constraints with ``test_mode`` free, and the
tile's views against both of the tile's. Every port figure, the clock latency
at the port registers (778 in the engine, 263 in the tile) and the minimum
pulse width and period on ``clk`` must agree within 10 ps, and they do at
every corner in both modes. An arc on an input that a mode holds constant is
compared in the other mode.

.. list-table:: Model check, release 1.4, worst difference in either mode
   :header-rows: 1
   :widths: 12 10 16 40 22

   * - Level
     - Corner
     - Worst difference
     - Figure
     - Pulse width and period
   * - engine
     - SS
     - 1.7 ps
     - late output of ``axi_rdata[12]``, fall
     - 0.1 ps
   * - engine
     - TT
     - 1.2 ps
     - late output of ``axi_rdata[12]``, rise
     - 0.1 ps
   * - engine
     - FF
     - -1.0 ps
     - early output of ``chain_out_data[16]``, fall
     - 0.2 ps
   * - tile
     - SS
     - -2.5 ps
     - early output of ``res_data[79]``, fall
     - 0.2 ps
   * - tile
     - TT
     - -2.5 ps
     - early output of ``res_data[79]``, fall
     - 0.2 ps
   * - tile
     - FF
     - -2.5 ps
     - early output of ``res_data[79]``, fall
     - 0.2 ps

The views' minimum pulse width is the widest pulse that any clock pin of the
level needs at ``clk``, and their minimum period that of the register to
register paths of the core clock, with the level's derates and setup
uncertainty (892.5 ps in the engine and 957.5 ps in the tile at SS). A parent
that adds its own uncertainty counts it twice.

The 1.4 LEF of the engine equals that of 1.1 and 1.2 in its outline, its
pins and its obstructions on V3 and above. Its obstructions on M2 and M3 are
redrawn where the fixes routed nets again, in the spine and beside
``chain_hold_out``. The LEF adds the antenna data below to every signal pin
and changes nothing else (``make views-unchanged``).

Antenna data
============

Every signal pin of the engine's LEF states the gate area (ANTENNAGATEAREA)
and the diffusion area (ANTENNADIFFAREA) that its net reaches inside the
engine, in um2. ``flow/common/antenna_lef.py`` writes them from the routed
layout: gate area as w times l of each transistor whose gate is on the net,
from the kit's transistor netlists, and diffusion area as the active area of
the layouts' drains and sources on the net, a shared drain counted once. The
tile's LEF carries the same data, and the engine's figures count a tile's pin
where a net reaches one. 435 of the engine's 868 signal pins carry gate area,
0.00108 to 0.01296 um2, and 421 carry diffusion area, 0.0027 to 0.011016 um2;
12 inputs that reach nothing inside the engine carry neither. An antenna check
of the NPU can therefore count the gates behind each input pin and the
drivers' diffusion behind each output pin. The LEF states no metal area of the
engine's own wiring (ANTENNAPARTIALMETALAREA) and no antenna model, because the
kit has no antenna rules, so neither level's wiring was checked for antennas
and the NPU's check cannot rely on the engine's side of a pin.

What was not checked
====================

* DRC draws of release 2.1 cover 588 of the engine's 800 windows, every spine window and
  all 135 with a top-level cell or a chain pin; the other 212 hold taps, fillers, wiring and
  the tiles' own layout
  (``runs/17_release_2_1.rst`` lists them). The tile is 2.0's, whose draws covered all 45 of
  its windows. The Liberty views of 2.0 and 2.1 were compared with 1.4's only through the
  model checks and the abutment check.
* The recovery after a reset of one engine (Resets) was simulated with one engine and a
  testbench standing in for the other engines and for the NPU; a row of engines was not
  simulated.
* In the tile, the data ports' cells stand where placement puts them, up to 29.1 um from
  their pins; the scan ports' stand at their pins. The tile's views hold that wire, and the
  engine's flat check times each tile input at its slew in the engine.

* The AXI4-Lite address bits 1:0, the reserved write data bits (15:12 and
  31:28) and the constant responses have no arcs in the views.
* OpenSTA, which times the engine's sign-off, does not apply a timing group
  of type ``minimum_period`` (OpenSTA's issue tracker, "Warnings about
  related pins for minimum_period timing groups on clock pins"), so the
  engine's sign-off does not hold the tiles to theirs. The model check
  compares the group with the routed level, and the tiles' 957.5 ps at SS
  lies inside the 1,000 ps period.
* The concatenated scan path between engines was timed with an assumed NPU
  wire (a BUFx4 at the west pin and every 150 um), not with the NPU's own.
* In 1.x the engine's hierarchical shift analysis read ``scan_en`` into a tile
  up to 9.9 ps later than flat timing did, because the tile's view held that
  pin's wire inside the tile as one capacitance. In 2.0 the tile buffers
  ``scan_en`` at its pin, and the two agree within 0.2 ps.
* The LEF view has no SYMMETRY statement, and the engine was placed and
  checked R0 only.
* Rows of more than two engines were not timed. The check times one pair,
  and every pair of a row is alike.
* DRC of abutted engines was not run on a merged layout. The abutment check
  holds every pin shape, the M9 straps included, at least 0.5 um from the
  west and east edges unless it meets a twin of its own net there, so that
  neighbors keep the kit's 1.0 um spacing of wide M9 (rule M9.S.8). The
  engine's outer M9 straps stand 3.1 um and 3.4 um inside its edges.
  Obstructions in the LEF view are not part of that check.
* The static drop was analysed for the one bump array under Power, centred
  on the engine. Other bump offsets were not analysed.
* The NPU's own clock tree and bumps are outside this repository, so the
  balance of ``clk`` between engines and the drop outside the engine are not
  checked here.
