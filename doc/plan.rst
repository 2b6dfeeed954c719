========================
DCN engine specification
========================

The DCN engine (``dcn_engine``) computes modulated deformable convolution for
an automotive camera NPU. Four engines are abutted west to east in the NPU and
cover 256 output channels between them, 64 each. The westmost engine runs in
head mode. It takes the descriptors, fetches the input data through the NPU's
gather port and sends every operand beat east over the operand chain. The
three followers compute on the same beats with their own weights, so the row
shares one gather.

Bilinear sampling is folded into the weights. For each pixel-tap the head turns
the fractional offsets and the mask into four neighbor coefficients, and each
tile multiplies them into its weights before the multiply-accumulate. The
tiles therefore see four plain INT8 neighbors per input channel and need no
interpolation datapath.

The engine is built for ASAP7 at 1.0 GHz. It contains sixteen instances of one
hardened MAC tile (``mac_tile``) under a top level, with no macros, and about
200,000 placed cells in all (see Size below).

Tiles are sized by the parameter ``OUT_CHANNELS`` (OC), the number of output
channels per tile. It is 4. It is set once in the tile and never overridden
at instantiation. The top holds its own copy of the value for the weight
loader, and the two must be equal.

.. list-table:: Figures that follow from OC
   :header-rows: 1

   * - Figure
     - OC = 4
     - OC = 3
   * - Neighbor products per cycle, engine
     - 256
     - 192
   * - Output channels per engine
     - 64
     - 48
   * - Weight flops per tile, both banks
     - 1024
     - 768
   * - Weight beats per tile (``WEIGHT_BEATS``)
     - 8
     - 6
   * - Weight beats per set, engine
     - 128
     - 96
   * - Partial-sum beats per pixel-tap
     - 16
     - 16, lane 3 zero

At OC = 4 the engine finishes one pixel-tap of 16 input channels and 64 output
channels every 16 cycles, and the weight reload is hidden for batches of 8
pixels or more.

Size
----

The first estimate allowed about 26,000 cells for a tile and 14,000 for the
top, about 430,000 for the engine. Trial synthesis of the RTL at the slow corner, with
the 1,000 ps period met at both levels, gives far fewer cells in the tile.

.. list-table:: Cell counts, planned and from trial synthesis (estimates)
   :header-rows: 1

   * - Level
     - Planned cells
     - Trial synthesis, cells
     - Trial synthesis, flops
   * - ``mac_tile``, OC = 4
     - 26,000
     - about 11,800
     - 3,014
   * - ``dcn_engine`` top
     - 14,000
     - about 12,900
     - 4,153
   * - Engine, 16 tiles and top
     - 430,000
     - about 200,000
     - 52,377

The tile holds what its function needs and nothing else. Its flops are the
1,024 weight flops of the two banks, about 1,200 pipeline flops from ``op_q``
to S5, 112 accumulator flops and 679 flops of the result queue. No logic was
added to reach the planned count and no function was removed to reduce it.
The planned figure was an estimate made before the RTL existed, and it was
high. OC = 3 would make the tile smaller still, so OC = 4 is the accepted
setting nearest the planned size, and it meets the period. The throughput
figures above therefore hold unchanged.

These counts are trial-synthesis estimates. Scan insertion, the clock tree
and timing repair add cells, and the placed and routed counts replace them.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Level
     - Unit
     - Function
   * - top
     - register block
     - AXI4-Lite slave on ``axi_clk``. Holds the shadow registers (mode, image
       height and width, input channel count), the apply request, status and
       identification.
   * - top
     - configuration copy
     - Core-domain copy of the shadows that the datapath uses. It is loaded on
       an apply while the engine is idle, and once after every core reset.
   * - top
     - status
     - Sticky error bits in the core domain, read through the register block.
   * - top
     - address unit
     - Forms the signed top-left position of each descriptor and issues the
       gather request.
   * - top
     - coefficient unit
     - Forms the four UQ1.8 coefficients of each descriptor and queues them
       until the gather beats of that descriptor return.
   * - top
     - beat builder
     - Joins gather beats with their coefficients, marks first and last, adds
       the bank bit and spaces pixel-taps at least 16 cycles apart. Held in
       reset in follower mode.
   * - top
     - operand spine
     - Chain input register, head or follower select, two broadcast stages
       (west and east half) and chain output register.
   * - top
     - weight loader
     - Weight queue, per-bank state, beat counting into tile and row, and the
       write broadcast to the tiles with the same latency as the operands.
   * - top
     - result collector
     - One registered column chain per half, which passes the sums of its
       eight tiles toward the centre, and the partial-sum output queue.
   * - top
     - hold chain
     - Backpressure toward the head, registered at the east end, at the
       centre and at the west end.
   * - top
     - clock divider
     - A clock gate on the core clock trunk at the spine centre that makes
       ``axi_clk``, and the ``axi_clk_phase`` output.
   * - tile
     - weight store
     - Two banks of OC x 16 INT8 weights in clock-gated flops, read by input
       channel.
   * - tile
     - framing
     - Channel counter and pixel-tap framing of the operand beats.
   * - tile
     - expansion stage
     - OC x 4 products of coefficient and weight, rounded to s12.3.
   * - tile
     - MAC array
     - OC x 4 products of effective weight and neighbor, and one four-input
       sum per output channel.
   * - tile
     - accumulators
     - OC 28-bit accumulators. Add and register are one cycle.
   * - tile
     - result queue
     - Completed sums, one entry per pixel-tap, until the collector takes
       them. Raises the tile's hold flag.

Arithmetic
==========

A descriptor names one pixel-tap: the sampling position of the tap
(``pos_y`` and ``pos_x``, on the ports ``offset_y`` and ``offset_x``), the
offsets ``dy`` and ``dx``, the mask ``m``, the channel group
``g`` and the weight bank. Offsets are signed 16-bit values with 8 fraction
bits, and the mask is UQ0.8 (0 to 255, meaning m/256). The integer and
fraction parts of an offset are taken as::

    floor(d) = d >>> 8            (arithmetic shift)
    f        = d[7:0]             (0 to 255, meaning f/256)

The top-left neighbor is at ``Y = pos_y + floor(dy)`` and
``X = pos_x + floor(dx)``. The four neighbors are TL at (Y, X), TR at
(Y, X+1), BL at (Y+1, X) and BR at (Y+1, X+1). The image covers rows 0 to
H-1 and columns 0 to W-1, with H and W from the configuration copy.

Coefficients are UQ1.8 (9 bits, value c/256), rounded half to even from the
exact products::

    P_tl = m * (256 - fy) * (256 - fx)
    P_tr = m * (256 - fy) * fx
    P_bl = m * fy * (256 - fx)
    P_br = m * fy * fx
    c    = rhe(P, 16)

A neighbor outside the image gets c = 0. Because m is at most 255, every c is
at most 255.

``rhe(x, k)`` is the integer x divided by 2^k and rounded half to even, for
signed or unsigned x::

    q = floor(x / 2^k)
    r = x - q * 2^k
    rhe(x, k) = q + 1          if r >  2^(k-1)
              = q              if r <  2^(k-1)
              = q + (q mod 2)  if r == 2^(k-1)

The expansion stage multiplies each coefficient (unsigned) by the INT8 weight
w of input channel ch and output channel o. The exact product has 8 fraction
bits and is rounded to a signed 12-bit effective weight with 3 fraction bits::

    ew = rhe(c * w, 5)           (-1020 <= ew <= 1012, no saturation)

The MAC array multiplies each effective weight by its INT8 neighbor n, adds
the four products of an output channel and accumulates over the beats of the
pixel-tap in 28-bit two's complement::

    s   = ew_tl * n_tl + ew_tr * n_tr + ew_bl * n_bl + ew_br * n_br
    acc = s              on the first beat
        = acc + s        on every later beat

The sum keeps 3 fraction bits. A single s is below 2^19 in magnitude, so 16
beats stay below 2^23 and the accumulator never saturates or wraps. The
partial-sum port carries ``acc`` sign-extended to 32 bits.

Operand beat
============

The operand chain, the spine and every tile carry the same 72-bit beat. A
beat holds one input channel of one pixel-tap.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 7:0
     - TL neighbor, INT8
   * - 15:8
     - TR neighbor, INT8
   * - 23:16
     - BL neighbor, INT8
   * - 31:24
     - BR neighbor, INT8
   * - 40:32
     - c_tl, UQ1.8
   * - 49:41
     - c_tr, UQ1.8
   * - 58:50
     - c_bl, UQ1.8
   * - 67:59
     - c_br, UQ1.8
   * - 68
     - valid
   * - 69
     - first, on channel 0 of a pixel-tap
   * - 70
     - last, on the final channel of a pixel-tap
   * - 71
     - weight bank of the pixel-tap

A pixel-tap of group g has k beats, for channels 16g to 16g+k-1 in order,
with k from the channel count as given in the interface specification
(section Descriptors). First is set on beat 0 and last on beat k-1, so a
one-beat pixel-tap has both. Invalid beats may appear anywhere and carry no
meaning in their other bits.

Tile pipeline
=============

Each tile takes the beat from its broadcast stage and the write bus from the
weight loader into input registers, and then runs a fixed pipeline. Stage
numbers count edges from the input register.

The tile registers its ``rst_n`` pin once and resets its valid, state and
control flops from that register. They take their reset values at the
second edge after the pin falls and run normally from the second edge after
it rises. Data flops, the weight banks, the accumulators and the result queue
entries have no reset.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - S0
     - ``op_q`` takes the 72-bit beat, ``wr_q`` takes the write. A write in
       ``wr_q`` is stored into its bank row at the next edge.
   * - S1
     - Framing and column select. The weights of the beat's channel are read
       from the bank named by the beat while the beat is in ``op_q``, so a
       write held in ``wr_q`` in the same cycle is not seen.
   * - S2
     - OC x 4 exact expansion products.
   * - S3
     - Rounding to s12.3.
   * - S4
     - OC x 4 MAC products.
   * - S5
     - Four-input sum per output channel.
   * - S6
     - Accumulate, single cycle. On the last beat the completed sums are
       pushed into the result queue at the same edge.

A beat that enters ``op_q`` at edge e pushes its pixel-tap's result at edge
e+6, and ``res_valid`` and ``res_hold`` show the push from that edge. The
push takes the accumulator's next value directly, so the last beat's sum is
never stored in the accumulator first. Only beats that framing accepts move
on from S1. The accumulate stays one cycle, because the next beat's add
needs its result. A stage added anywhere from ``op_q`` to S6 changes the hold
loop and the result queue depth below, and both are then recomputed. A stage
added before the column select also needs a matching stage on the write
path.

The result queue holds ``RESULT_DEPTH`` (6) entries. Entry 0 drives
``res_data``, and it is loaded only by a push into an empty queue or by a pop
that moves entry 1 forward. After the last entry is popped, ``res_data`` keeps
the old value while ``res_valid`` is 0. A pop while ``res_valid`` is 0 is
ignored, and a push into a full queue is lost. ``res_hold`` is registered
from the occupancy after the same edge's push and pop, and is 1 when that
occupancy is ``HOLD_LEVEL`` (3) or more.

Framing in each tile follows these rules, with the state closed after reset:

* A valid beat with first opens a pixel-tap at channel 0. If one was open, it
  is discarded and the tile reports a framing error.
* A valid beat without first while closed is dropped. If it also has last,
  the tile reports a framing error.
* A 17th beat of one pixel-tap is dropped, closes the pixel-tap without a
  result and reports a framing error.
* An accepted beat with last closes the pixel-tap and completes its sums.

``frame_error`` is a one-cycle pulse, registered at the edge at which the
offending beat leaves ``op_q``.

Operand spine and chain latency
-------------------------------

In the top the beat passes the chain input register ``chain_in_q`` at the
west end, the select (builder output ``bb_q`` in head mode, ``chain_in_q`` in
follower mode), the west broadcast stage ``op_s1`` that drives tiles 0 to 7,
the east broadcast stage ``op_s2`` that drives tiles 8 to 15, and the chain
output register ``chain_out_q`` at the east end. A beat takes exactly 4
cycles from the west pins to the east pins in every engine. The limit is 4,
and every engine uses exactly 4 so that each follower's delay is fixed.

After a core reset the select output is forced invalid until the first valid
beat with first arrives at it. The engine's own tiles then never see the tail
of a pixel-tap cut by the reset, and the engines east of it see a new first
that discards their open pixel-tap with a framing error.

The select output is also forced invalid while CONFIG_LOADED is 0. The
configuration copy has no reset, so its mode bit is unknown until the first
load, and the gate keeps an unknown beat out of the spine and the bank
states.

The spine resets the four control bits (valid, first, last, bank) of
``op_s1``, ``op_s2`` and ``chain_out_q`` with the core reset, and loads the
68 data bits of each stage only with a valid beat. An invalid beat on
``chain_out_data`` therefore repeats the data bits of the last valid beat,
and its first, last and bank bits are copies of whatever the select passed.

Beat builder
============

The beat builder runs only in the head. Its reset is the core reset, or
CONFIG_LOADED at 0, or HEAD at 0 in the configuration copy, so in a follower
the whole builder stays in reset and its ports are idle.

A descriptor passes the offset port register into a 2-entry descriptor
queue. The head of that queue is dispatched when the coefficient pipeline
is empty and both the 4-entry coefficient queue and the 2-entry gather
request queue show space in their registered readys. Dispatch pushes the
gather request and starts the coefficient unit in the same cycle. The
coefficient unit has three stages (beat count and operands, row products and
image bounds, column products and rounding), so at most one descriptor is
dispatched every 4 cycles, and an entry that was free at dispatch is still
free when the coefficients arrive.

Gather responses pass their port register into a 3-entry response queue.
The join issues a beat into ``bb_q`` from the head of the response queue and
the head of the coefficient queue. The first beat of a pixel-tap issues at
the first edge at which the heads of the response and coefficient queues are
present, no pixel-tap is open, ``set_ready`` of its bank is 1, the previous
start was at least 16 edges earlier and ``hold_out_q`` is 0. Every later beat
issues when a response is present and ``hold_out_q`` is 0. The coefficient
entry pops with the last beat of its pixel-tap.

.. list-table:: Builder latencies, with every queue empty and no stall
   :header-rows: 1
   :widths: 50 50

   * - From
     - To
   * - Descriptor taken at the offset port at edge t
     - In the descriptor queue at t+1, dispatched into the gather request
       queue at t+2, coefficients in their queue at t+5
   * - Gather response taken at edge u
     - In the response queue at u+1, in ``bb_q`` at u+2, in ``op_s1`` at
       u+3
   * - Start issued into ``bb_q`` at edge s
     - Next start at s+16 or later

The join waits for both queue heads, so it does not matter whether the
coefficients or the first neighbors of a pixel-tap arrive first. The
coefficient unit reads HEIGHT and WIDTH in its second stage and CHANNELS at
dispatch, and the copy cannot change while a descriptor is in the unit,
because the engine is then not idle. The beat count k of a pixel-tap is
taken from the copy's CHANNELS at dispatch, and the rule holds for every
11-bit value. A group at or past the channel count gives one beat.

Flow control
============

The offset, gather, weight and partial-sum ports are valid/ready ports with
registered readys. Their rules are given in the interface specification. The
operand chain has no ready. Backpressure reaches the head over the hold chain
instead, and the head's beat builder is the only point where beats are held
back.

Partial sums leave on one port, 16 beats per pixel-tap in tile order, one beat
per cycle at full rate. The collector in each half registers the AND of its
eight tiles' ``res_valid``. When that register is 1 and the half's chain is
empty, the chain loads all eight queue heads at once and pops all eight
tiles at the same edge. It then shifts one slot toward the centre per beat
taken. The centre takes eight beats from the west chain and then eight from
the east chain into the 2-entry partial-sum queue. With ``psum_ready`` held at
1 the stream has no bubble between pixel-taps.

Because the heads are sampled one cycle late, a result pushed at edge p is
loaded at edge p+2 at the earliest and its first beat leaves on the port from
edge p+3. The sample is stale for one cycle after a load, which is harmless
because a loaded chain stays busy for eight takes. The east tiles push one
edge after the west tiles of the same pixel-tap, and their chain loads one
edge later. Each 32-bit lane carries the tile's 28-bit sum in bits 27:0, and
bits 31:28 are copies of bit 27.

Hold chain
----------

The hold passes three registers in the top. ``hold_in_q`` at the east end
samples ``chain_hold_in``. ``hold_local_q`` at the centre samples the OR of
the sixteen ``res_hold`` flags. ``hold_out_q`` at the west end takes the OR of
those two and of the startup condition, and drives ``chain_hold_out``.
``hold_out_q`` is set by the core reset, and the startup condition keeps it
set until the configuration copy is loaded and a first weight set has
completed. The hold therefore passes two registers in every engine on its way
west, and one more from a tile flag to the engine's own ``hold_out_q``.

The head's builder reads ``hold_out_q`` directly. While it is 1 no beat enters
``bb_q``, neither the start of a pixel-tap nor a later beat of an open one.
Beats already in ``bb_q`` or on the chain keep moving and are computed, so
the result queues must absorb them.

The longest loop runs from a flag in an east tile of the last engine of the
row to the last push that the flag can no longer prevent. Edges are counted
from the edge of the push that sets the flag, for a row of four engines.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Event
   * - 0
     - A push brings a queue of an east tile in the fourth engine to 3
       entries. Its ``res_hold`` is set at the same edge.
   * - 1, 2
     - ``hold_local_q`` and ``hold_out_q`` of the fourth engine.
   * - 3, 4
     - ``hold_in_q`` and ``hold_out_q`` of the third engine.
   * - 5, 6
     - Same in the second engine.
   * - 7, 8
     - Same in the head. The builder saw ``hold_out_q`` at 0 in the cycle
       that ends with edge 8, so a last beat can enter ``bb_q`` at edge 8.
   * - 9, 10, 11
     - That beat in ``op_s1``, ``op_s2`` and ``chain_out_q`` of the head.
   * - 12 to 15
     - ``chain_in_q``, ``op_s1``, ``op_s2`` and ``chain_out_q`` of the second
       engine.
   * - 16 to 19
     - Same in the third engine.
   * - 20, 21, 22
     - ``chain_in_q``, ``op_s1`` and ``op_s2`` of the fourth engine.
   * - 23
     - ``op_q`` (S0) of the east tile.
   * - 24 to 28
     - S1 to S5.
   * - 29
     - S6. The result of that beat is pushed.

For a row of N engines the hold reaches the head's ``hold_out_q`` at edge 2N,
the chain adds 4(N-1) edges, the head's ``op_s1`` and ``op_s2`` and the east
tile's ``op_q`` add 3, and the tile adds 6, so the loop is W = 6N + 5 edges.
W is 29 for four engines. A west tile's loop is one edge shorter, and an
engine nearer the head has a shorter loop. The collector's registers are not
in the loop, because the flag is taken at the tile queue and pops after the
flag only lower the occupancy.

Result queue depth
------------------

The builder starts pixel-taps at least 16 cycles apart and only after the
previous one has closed, and a pixel-tap has 1 to 16 beats. If c_0 is the
edge at which the last beat of the pixel-tap that set the flag entered
``bb_q`` and c_i that of the i-th later pixel-tap, then c_1 >= c_0 + 1 and
c_i >= c_(i-1) + 16, so::

    c_i - c_0 >= 16*i - 15

Every tile adds the same delay from ``bb_q`` to its push, so pushes keep
these distances. The bound is tight. A full group of 16 beats followed by a
one-beat group completes two pixel-taps one cycle apart.

After the flag, a queue receives the pushes with 16i - 15 <= W, and counting
no pops it holds at most 3 plus that number. The queue never overflows as
long as W < 16*4 - 15 = 49, and it keeps one entry spare as long as
W < 16*3 - 15 = 33.

.. list-table:: RESULT_DEPTH = 6 and HOLD_LEVEL = 3 against the row length
   :header-rows: 1

   * - Engines in the row
     - W (edges)
     - Pushes after the flag
     - Highest occupancy
     - Result
   * - 1 to 4
     - 11 to 29
     - at most 2
     - 5
     - holds, one entry spare
   * - 5 to 7
     - 35 to 47
     - at most 3
     - 6
     - holds, no spare
   * - 8
     - 53
     - at most 4
     - 7
     - overflows

With ``psum_ready`` held at 1 every tile queue holds at most 2 entries, so the
hold never rises. It rises only when the partial-sum port stalls. Both the
loop and the depth are recomputed whenever a register is added on the
operand path, the hold path or in the tile pipeline.

Weight banks
============

Each tile has two weight banks. A set for one engine is ``16 * WEIGHT_BEATS``
beats in tile order (tile 0 rows 0 to 7, then tile 1, and so on at OC = 4),
and its last beat is marked. The weight for input channel ch and output
channel o sits at bits ``[(ch*OC + o)*8 +: 8]`` of a tile's bank, and row j
of the tile carries bits ``[64*j +: 64]``. At OC = 4 a row holds two input
channels.

Weight beats pass the weight port register into an 8-entry weight queue in
the spine. The bank is taken from every beat. The loader
counts an index from 0 to ``16 * WEIGHT_BEATS - 1`` over the beats it pops,
which gives the tile (index / WEIGHT_BEATS) and the row (index mod
WEIGHT_BEATS) of each write. For each bank it keeps a state and an owed
count, the number of runs that have named the bank while it was FREE and
whose set has not yet completed (0 to 2, or 3 once the count is lost). It
also keeps the bank of the last valid beat that entered ``op_s1`` since the
core reset, which is the bank of the current run. A run that reaches a bank
before its set is complete has used that set, so the set is never kept for a
later run.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - State
     - Meaning and transitions
   * - FREE
     - The bank may be written. Reset value, with an owed count of 0. A set
       for this bank pops from the queue, one beat per cycle. When its last
       beat pops, the bank becomes LOADED if it owes no set. If it owes one,
       the set belongs to the oldest run that it is owed to and the count
       falls by one: the bank becomes IN_USE if that run is the current run
       and no beat naming the other bank enters ``op_s1`` at that edge, and
       stays FREE otherwise, because that run has ended.
   * - LOADED
     - A complete set that no beat has used yet. Becomes IN_USE when a valid
       beat naming this bank enters ``op_s1``.
   * - IN_USE
     - Pixel-taps are reading the bank. Becomes FREE when a valid beat naming
       the other bank enters ``op_s1``.

A valid beat that names a FREE bank as it enters ``op_s1`` sets
``WEIGHT_INCOMPLETE``, and adds one to the bank's owed count if the bank
owes nothing or the beat starts a run (no valid beat since the core reset,
or the last one named the other bank). A later beat of a run that is
already counted adds nothing. A count at 2 that would rise becomes 3: the
bank then stays FREE until the next core reset, so that every beat naming it
sets ``WEIGHT_INCOMPLETE``, and the sets for it still pop from the queue.

When several transitions meet at one edge, the pop of a set's last beat
wins over a beat that names the bank. A bank that owes no set and whose last
beat pops at the edge at which a beat naming it enters ``op_s1`` becomes
IN_USE, and the beat sets ``WEIGHT_INCOMPLETE``. A bank that owes a set to an
ended run, and whose last beat pops at the edge at which a beat starts a new
run on it, stays FREE and keeps its count: the set goes to the ended run and
the new run is owed the next one.

Only the queue head can pop, and it pops only into a FREE bank, or into one
that becomes FREE at that edge. A set for a bank that is LOADED or IN_USE
therefore waits in the queue and never overwrites a set that is unread or
still read. Sets behind it wait too, because the queue keeps its order. A set
for a bank drains only after that bank has been used and the other bank has
since been entered. The sets for a bank pop in the order of the runs on it,
so an owed set is always the next one for that bank in the queue.

Equal write and read latency
----------------------------

Bank states change where beats enter ``op_s1``, which is also where writes
enter the write broadcast stage ``w_s1``. From that point the write takes the
same number of registers to each tile as the beat does. ``w_s1`` feeds tiles
0 to 7 and ``w_s2`` feeds tiles 8 to 15, as ``op_s1`` and ``op_s2`` do, and
``wr_q`` in the tile matches ``op_q``. The order of events at ``op_s1`` is
then the order in every tile, and the per-bank state needs no view of the
tiles.

* A first write that enters ``w_s1`` at the edge where a beat naming the other
  bank enters ``op_s1`` is stored in every tile at least one cycle after the
  last read of its bank there. This holds even when the last pixel-tap on the
  old bank had one beat.
* A beat that names a bank enters ``op_s1`` at least one edge after the
  bank's set completed. In every tile the last write is then stored no later than
  the edge at which that beat enters ``op_q``, so the beat reads the new
  weights. The margin is zero, which is why a set must be complete when the
  first beat that names it enters ``op_s1``.

The rule does not rely on the order of rows within a set. A write path one
register longer than the read path in one half would break the second point
there, and one that is two registers shorter would break the first.

Set ready
---------

The head starts a pixel-tap only when ``set_ready`` of its bank is 1. The flag
is a register. It is set at an edge when, in the cycle before it, the bank
was LOADED or IN_USE, or the bank was FREE and owed no set, the beat at the
head of the weight queue named it, and one of these held:

* the head beat has ``weight_last``, or
* the head beat's index is ``16 * WEIGHT_BEATS - 2`` (126 at OC = 4) or more,
  and the queue holds at least one beat with ``weight_last``.

For a set of the right length, the last two beats then pop at the next two
edges, because a draining bank stays FREE and nothing else can stop the pop.
The set becomes LOADED one edge before the first beat that names it can
enter ``op_s1``. A set that has run past its final index keeps the index at
the final value (see Errors), so the flag can rise while more than two beats
are still to pop. A head can then start on a set that is not complete, and
``WEIGHT_INCOMPLETE`` follows the ``WEIGHT_LENGTH`` error.

The weight queue accepts the next set's first beats while the bank is still
busy, so the set is waiting when its bank becomes FREE. With a registered
ready and an empty queue the first pop would come two cycles late.

Batches of eight pixels
-----------------------

At OC = 4 a batch of eight pixel-taps on one bank lasts 128 cycles, and a set
is 128 beats. Let T be the edge at which the first beat of a batch on bank A
enters ``op_s1``, while the next set, for bank B, waits in the weight queue.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Event
   * - T
     - First A beat enters ``op_s1``. B goes from IN_USE to FREE, and beat 0
       of the B set pops into ``w_s1``.
   * - T+1 to T+125
     - Beats 1 to 125 pop, one per edge. The port refills the queue at the
       same rate.
   * - T+112
     - First beat of the eighth A pixel-tap enters ``op_s1``.
   * - T+126
     - Beat 126 pops. ``set_ready`` of B is set, because two beats were left
       before this edge.
   * - T+127
     - Beat 127 pops and B becomes LOADED. The builder sees ``set_ready`` and
       puts the first B beat into ``bb_q``.
   * - T+128
     - The first B beat enters ``op_s1``. B becomes IN_USE, A becomes FREE,
       and the next A set starts to pop. The last B write is in ``w_s2``.
   * - T+129
     - The last B write is in tile 15's ``wr_q``, and the first B beat is in
       ``op_s2``.
   * - T+130
     - The last B write (tile 15, channels 14 and 15) is stored, and the
       first B beat is in the east tiles' ``op_q``. Channels 14 and 15 are
       read by that pixel-tap after edge T+144.

Each set pops in 128 consecutive cycles, and the next set for the other bank
starts at the edge after. Every pixel-tap takes exactly 16 cycles and the
reload costs nothing, provided the weight port delivers one beat per cycle.
Shorter batches, or a weight port slower than one beat per cycle, make the
head wait for ``set_ready``. The results stay correct.

Errors
------

``WEIGHT_INCOMPLETE`` is set when a valid beat naming a bank enters
``op_s1`` while that bank is FREE, including the edge at which the bank's
last beat pops. With sets of the right length it cannot occur in the head,
which waits for ``set_ready``. In a follower it means the set arrived late:
every pixel-tap of the run whose first beat enters before the set has
completed reads stale weights. The run has
used the set all the same, so later runs read their own sets unless the
bank's count is lost (Weight banks).

``WEIGHT_LENGTH`` is set once per faulty set, in one of two ways:

* A beat with ``weight_last`` pops at an index below
  ``16 * WEIGHT_BEATS - 1``. It is written, and the set ends there.
* The beat at index ``16 * WEIGHT_BEATS - 1`` pops without ``weight_last``.
  It is written, the index stays at that value, and the later beats pop
  without being written up to and including the next beat with
  ``weight_last``, which ends the set without a second error.

Either way the set completes when the beat with ``weight_last`` pops, and
the index restarts at 0. The error bits are one-cycle pulses into the sticky
STATUS bits, which show them from the edge after the pulse. The
``WEIGHT_INCOMPLETE`` pulse is registered at the edge at which the beat
enters ``op_s1``, and the ``WEIGHT_LENGTH`` pulse at the edge at which the
beat pops. ``FRAME_ERROR`` takes the OR of the tiles' ``frame_error`` pulses.

Configuration
=============

Software writes the shadow registers over AXI4-Lite and then writes APPLY.
The core copies the shadows into its configuration copy in the first core
cycle in which an apply is pending and the engine is idle. A register write
or a register-block reset during traffic therefore never changes a running
job. The copy has no reset. After every core reset it is loaded once from
the shadows without an apply, in the first cycle after the core logic
leaves reset, so a core reset alone keeps the mode and shape that software
set. CONFIG_LOADED is cleared by the core reset and set by either load. The
register map is in the interface specification.

The engine is idle when all of these are empty: the descriptor queue, the
coefficient pipeline, the coefficient queue, the gather request queue, the
gather response queue and ``bb_q``, and no pixel-tap is open in the builder.
A descriptor or a gather response still in its port register is not
counted. A follower's builder is held in reset, so a follower is always
idle.

The apply request crosses between the clocks as a pair of toggles. The
register block keeps one on ``axi_clk`` and the core keeps one on
``core_clk``, and an apply is pending while they differ.

* A write of APPLY = 1 flips the register block's toggle, unless an apply is
  already pending.
* A load copies the register block's toggle into the core's toggle. An
  apply load therefore clears its own request, and the automatic load after
  a core reset clears any request that was pending.
* The core reset sets the core's toggle to 0. Until the automatic load, an
  apply can therefore read as pending during a core reset alone.
* The register-block reset sets the register block's toggle to the value
  that the core's toggle takes at the same edge. It cancels a pending apply,
  unless the core serves that apply at the same edge, and never causes a
  load. Releases 1.0 and 1.1 took the core's toggle as it was before that
  edge, so that an apply served at the edge was served a second time from
  the reset shadows (integration notes, Errata).

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period in func
     - Period in shift
     - Domain
   * - ``core_clk``
     - port ``clk``
     - 1.0 ns
     - 10 ns
     - everything except the register block
   * - ``axi_clk``
     - clock gate on ``core_clk``
     - 2.0 ns
     - 10 ns
     - register block

The two clocks are synchronous. Paths between them are timed within one
``core_clk`` cycle, and no synchronizers are used.

Clock divider
-------------

``axi_clk`` is the output of one clock gate (``u_axi_clock_gate``) on the core
clock trunk at the spine centre. Its enable is::

    enable = test_mode | both_reset_q | toggle_q

``toggle_q`` flips every core cycle and is cleared while ``both_reset_q`` is
1. ``both_reset_q`` is registered from the two reset port registers and is 1
one edge after both of them hold 0. ``axi_clk`` therefore runs at half the
core rate, and at the full rate while both resets are asserted and in test
mode. The gate sits on the trunk, so the register block's flops are in the
same insertion band as the rest.

A reset of one domain alone does not touch the divider. ``axi_clk`` keeps its
phase across a core reset, so AXI4-Lite transfers complete normally. When
both resets have been asserted together, the divider restarts from a fixed
phase, which the interface specification gives edge by edge.

``toggle_q`` and ``both_reset_q`` have no reset of their own. Their values
are defined only after both reset pins have been sampled low at one edge, so
at power-up both resets must be asserted together (see Resets).

``axi_clk_phase`` is a core-clock port register that holds the divider enable
of the current cycle. It is 1 in every core cycle that ends with a rising
edge of ``axi_clk``, and 1 in every cycle while both resets are asserted or
``test_mode`` is 1. The NPU aligns its AXI4-Lite master to it.

Crossings
---------

Paths between the clocks are timed in one core cycle, and no synchronizer is
used. The core reads the shadows and the register block's apply toggle
directly, and the register block reads STATUS, the configuration copy and
the core's apply toggle directly, each at its own clock edges. The STATUS
clear is the one pulse that crosses. The register block holds it for one
``axi_clk`` cycle, which is two core cycles, and the core applies it once, in
the core cycle in which the divider's enable is 1. That cycle ends with the
next ``axi_clk`` edge.

Clock gating
------------

Every clock gate is an instance of the wrapper ``clock_gate`` (ports ``clk``,
``enable``, ``test_enable``, ``gated_clk``) around the ASAP7 cell
``ICGx1_ASAP7_75t_L``. ``test_enable`` is ``scan_en`` on every gate. The
divider's enable also contains ``test_mode``, so it stays open throughout
test mode. The top's RTL has no other gate. A tile has 28 at OC = 4.

From release 2.0 synthesis also turns register enables into clock gates
where the workload shows idle cycles: 40 gates for 3,353 bits in the top,
among them the collector slots, the weight and coefficient queues and the
broadcast stages, and one in the tile. The registers at the engine's ports
keep the free clock. The scan swap gives each such gate ``scan_en`` as its
test enable, as the RTL's gates have.

.. list-table:: Clock gates in a tile
   :header-rows: 1
   :widths: 45 15 40

   * - Registers
     - Gates
     - Enable
   * - One row of one weight bank
     - 2 x ``WEIGHT_BEATS``
     - A write of that row is in ``wr_q``
   * - S1 data
     - 1
     - Framing accepts the beat in ``op_q``
   * - S2, S3, S4, S5 data
     - 4
     - Valid of the stage before
   * - Accumulators
     - 1
     - S5 valid
   * - One result queue entry
     - 6
     - That entry loads a push or the entry behind it

Resets
======

Both resets are active low and synchronous to ``core_clk``. ASAP7 scan flops
have no asynchronous reset. Datapath flops are not reset, and every valid,
state and control flop is. Port registers have no reset, because every
queue behind one is reset and its ready is 0 while it is in reset.

* ``rst_n`` passes a port register and a stage at the spine centre. The
  third stage is ``core_reset_q``, which resets the configuration control,
  the sticky STATUS bits and the collector chains, together with one
  register per tile half that drives the tiles' ``rst_n``. Each tile
  registers it once more, so the reset reaches the tiles' inner logic at the
  fourth stage.
* The port logic (beat builder, operand spine, weight loader, partial-sum
  output and hold chain) is reset by the AND of the port register and
  ``core_reset_q``. It enters reset one edge after ``rst_n`` is first
  sampled low and leaves it with ``core_reset_q``. The ready and valid flops
  of the ports, and the hold and chain-output control bits, also take the pin
  itself into that AND, so they fall at the edge that first samples the
  reset, the earliest a registered ready or valid can fall. Later stages
  would let the ports accept beats for more cycles only to drop them.
* ``reg_rst_n`` passes a port register and one more stage, both on
  ``core_clk``. The register block is reset by the AND of the pin and the
  two stages, so it enters reset at the first ``axi_clk`` edge that samples
  the pin low and leaves it with the second stage. The configuration
  copy and the sticky STATUS bits are in the core domain and are not reset
  by it.
* The beat builder is also held in reset while CONFIG_LOADED is 0 or the
  copy's HEAD is 0.

Edge 1 is the first edge at which a reset pin is sampled low, and edge r the
first at which it is sampled high again, so a reset of L cycles has r = L+1.

.. list-table:: Reach of each reset
   :header-rows: 1
   :widths: 40 32 28

   * - Logic
     - Takes reset values at
     - Runs normally from
   * - Port readys and valids
     - edges 1 to r+2
     - edge r+3
   * - Rest of the port logic
     - edges 2 to r+2
     - edge r+3
   * - Top logic on ``core_reset_q``
     - edges 4 to r+2
     - edge r+3
   * - Configuration copy, automatic load
     - (no reset)
     - loaded at edge r+3
   * - Beat builder, head mode
     - edges 2 to r+3
     - edge r+4
   * - Tiles
     - edges 5 to r+3
     - edge r+4
   * - Register block, ``reg_rst_n`` alone
     - ``axi_clk`` edges from 1 up to r+1
     - the first ``axi_clk`` edge at or after r+2

The tiles and the collector chains enter reset after the port logic.
Results that reach them in between never leave the engine, because the
partial-sum output is already in reset. A core reset drives the chain
output invalid, raises ``chain_hold_out``, drops ``psum_valid`` and every
core ready, and marks both weight banks FREE. After it the engine keeps its
hold raised until the configuration copy has been reloaded and one weight
set has completed. What each port shows during and after each reset is
given in the interface specification.

Minimum length
--------------

A reset is long enough when every stage behind it is in reset together at
some edge, and when a beat taken into a port register at the first reset
edge of the logic behind it is still dropped by that logic. A port register
keeps the ready it saw, so its beat is pushed at the next edge of its clock,
which must still be a reset edge.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Reset
     - Binding case
     - Cycles needed
   * - ``rst_n``
     - The port readys and valids are in reset from edge 1, the rest of the
       port logic at edges 2 to L+3, the rest of the top at 4 to L+3 and the
       tiles at 5 to L+4, so all of it at edge 5. A beat taken at edge 1 is
       pushed at edge 2.
     - 2
   * - ``reg_rst_n`` alone
     - The register block sees the reset at ``axi_clk`` edges from 1 or 2
       up to L+2. A beat taken at its first reset edge, 2 in the worst case,
       is pushed at the next ``axi_clk`` edge, 4.
     - 3
   * - both together
     - ``axi_clk`` runs at the core rate from edge 3, so the register block
       sees the reset at every edge from 3 to L+2. ``both_reset_q`` must be
       1 at one edge to clear ``toggle_q``.
     - 2

The minimum that the interface specification sets for every reset leaves
five cycles above the longest of these for a reset stage added later.

Modes and scan
==============

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Core clock
     - ``axi_clk``
   * - func
     - 0 (case analysis)
     - 0 (case analysis)
     - 1.0 GHz
     - 500 MHz
   * - shift
     - 1 (case analysis)
     - free
     - 100 MHz
     - 100 MHz, gate held open

Every flop is a scan flop and no chain holds more than 500 flops. Each tile
has 8 chains of about 380 flops (3,014 flops in trial synthesis). The top has
10 chains of about 420 flops (4,153 flops). Every chain has its own engine
port, 138 in all. The scan ports are declared in the RTL of both
levels, with ``scan_out`` tied to 0 until scan insertion stitches the chains.
A shift of 500 cycles at 100 MHz loads every chain in 5 us.

Timing views
------------

Both levels are delivered with Liberty views at SS, TT and FF, written from
the extracted routed layout, one corner in a session. The tile has one view
for both modes. It is written with the shift constraints, in which
``scan_en`` is free, so it carries the setup and hold of ``scan_en``. The
functional constraints differ from the shift ones only in the case analysis
on ``scan_en``, the period and the port budgets, and a timing model holds none
of these, so every other arc of the view is the functional arc. At the
model check's two characterization points all 854 figures of the functional
view are equal in the merged view. In the engine's functional mode the case
analysis at the engine's own ``scan_en`` port holds every tile's pin at 0, which
takes the added arcs out again, and no functional path is added. One view also
lets the engine's sign-off time its shift mode through the same files as its
functional mode, since the sign-off command takes one Liberty file a corner
for each macro.

The engine has a view for each mode, because the NPU times the two modes
apart. The shift view is written with ``scan_en`` and ``test_mode`` both free,
although shift holds ``test_mode`` at 1, so that the NPU gets the setup and
hold of its setting. Its other arcs equal the functional view's.

In both levels the clock tree paths of a view are the mean arrival at the
port registers of the functional ports. ``scan_en`` and ``test_mode`` reach
every scan flop, so they are left out of that mean.

Floorplan
=========

The tiles stand in two rows of eight. A horizontal spine, 12 um high, runs
west to east between the rows and holds all the top's logic. The north row is
placed R0 and the south row MX, so that every tile's signal pins, on the tile
edge that faces the spine, meet the spine directly. The vertical channels
between tile columns are at most 12 um wide and hold only clock buffers and
repeaters.

Tile placement
--------------

Tile numbers follow the partial-sum order. The west columns hold tiles 0 to 7
from the centre outward, and the east columns hold tiles 8 to 15 the same
way. Even tiles are in the north row and odd tiles in the south row.

.. list-table::
   :header-rows: 1

   * - Row
     - W4
     - W3
     - W2
     - W1
     - E1
     - E2
     - E3
     - E4
   * - north (R0)
     - 6
     - 4
     - 2
     - 0
     - 8
     - 10
     - 12
     - 14
   * - south (MX)
     - 7
     - 5
     - 3
     - 1
     - 9
     - 11
     - 13
     - 15

Each half's collector chain has eight slots, two per column, ordered like
the tiles. The slot next to the centre holds tile 0 (tile 8 in the east
half), so the centre sends tile 0 first and tile 15 last.

.. list-table:: Spine regions
   :header-rows: 1
   :widths: 25 75

   * - Region
     - Contents
   * - west end
     - Chain input register, hold output register, beat builder, address and
       coefficient units, register block
   * - west half
     - ``op_s1``, ``w_s1``, collector slots of tiles 0 to 7
   * - centre
     - Hold collect register, partial-sum output queue, clock tree root,
       divider clock gate, centre reset stage
   * - east half
     - ``op_s2``, ``w_s2``, collector slots of tiles 8 to 15, weight port
       register, weight queue and loader in the second column
   * - east end
     - Chain output register, hold input register

The weight loader sits in the second east column, where the first placements
pulled its queue, with the weight pins above it. The bank states are still
decided from the select output at the west end, over one combinational path
that the placed and routed timing covers. Each operand and write bit reaches
the tiles through one buffer per tile column, placed in the channels and
trunked on M6 over the tiles.

Tile size
---------

The outline is sized from the cell area of the placed, scan-inserted tile,
grown for the clock tree and timing repair, over the target utilization::

    tile area = A_placed * (1.10 to 1.20) / 0.6

with the height about twice the width and both snapped to the placement
grid (0.054 um sites, 0.270 um rows). Scan flops are larger than plain flops
(0.3645 um2 against 0.2916 um2), so the area is taken after scan insertion.

The outline is frozen at 45.036 x 88.020 um (3,964 um2 die, 3,681 um2 of
rows). The placed tile fills 59.6% of its rows and the routed tile 62.0%,
after the clock tree and repair added 4% to the cell area.

Engine outline
--------------

::

    width  = 8 * tile width  + 7 * channel + 2 * end margin
    height = 2 * tile height + spine + 2 * edge margin

The outline is frozen at 393.228 x 191.700 um, a ratio of 2.05, with
channels of 4.212 um between tile columns, end margins of 1.728 um and edge
margins of 1.890 um. The spine is 11.880 um high (44 rows). The channel
width is 4.5 um rounded down to the column step that keeps each tile's M5
supply pins on the top's M5 tracks, and it holds the clock buffers and
repeaters of the column.

Layers
------

The tiles route on M1 to M5 and bring their supply out as straps on M5. The
top routes signals on M1 to M7 and uses M8 and M9 for its power grid, with
via stacks down to the tile straps and the spine's rails. Wires between the
north or south edge and the spine cross the tile rows on M6 and M7, which the
tiles do not use. Tile signal pins are on M4 and M5 on the spine-facing edge.

Spine track budget
------------------

The horizontal layers in the spine are M2, M4 and M6. M2 is left to the
cells. In 12 um, M4 (48 nm pitch) has 250 tracks and M6 (64 nm pitch) has
187, 437 in all. The worst cut is in the west half just east of the west-end
units, where every through bus is present. Wires that serve tiles on the
other side of a cut only make the count smaller elsewhere.

.. list-table::
   :header-rows: 1
   :widths: 55 15 15

   * - Wires at the worst cut
     - Count
     - Layer
   * - Operand bus (``op_s1``)
     - 72
     - M6
   * - Weight data
     - 64
     - M6
   * - Clock trunk and ``axi_clk`` branch, double width (tracks)
     - 8
     - M6
   * - Weight tile valids (16), bank (1), row index (3)
     - 20
     - M4
   * - Collector bus of the half, 112 bits and valid
     - 113
     - M4
   * - Collector load and shift
     - 2
     - M4
   * - Hold from the east end and from the centre
     - 2
     - M4
   * - Hold and framing-error ORs of the half
     - 2
     - M4
   * - Reset to the tile half and the top's reset copy
     - 2
     - M4
   * - ``scan_en`` and ``test_mode``
     - 2
     - M4
   * - Top scan chains
     - 10
     - M4

M6 carries 144 of 187 tracks (77%) and M4 153 of 250 (61%), 297 of 437 in
all (68%). The rest of M4 is left to the local wiring of the spine's cells,
which is densest at the west end. The tile scan wires come from pins below
their own column and run north and south, so they take almost no spine
tracks. The counts are estimates. The global route of the engine, with no
overflow in the spine, is the check.

Pin plan
--------

.. list-table::
   :header-rows: 1
   :widths: 12 48 10 30

   * - Edge
     - Ports
     - Layer
     - Placement
   * - west
     - ``chain_in_data[71:0]``, ``chain_hold_out``
     - M6
     - Inside the spine band, every second track (9.3 um for 73 pins)
   * - east
     - ``chain_out_data[71:0]``, ``chain_hold_in``
     - M6
     - Same order, layer and offsets as the west edge
   * - north
     - ``weight_*`` (68 pins)
     - M7
     - Above the second east column, next to the weight loader
   * - north
     - ``psum_*`` (131 pins)
     - M7
     - Centred on the spine centre
   * - south
     - ``gather_*``, ``offset_*``, ``axi_*``, ``axi_clk_phase``,
       ``reg_rst_n`` (243 pins)
     - M7
     - Below the west end
   * - south
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - M7
     - At the centre, ``clk`` on the centre line
   * - south
     - ``scan_in``, ``scan_out`` (276 pins)
     - M7
     - Each tile's 16 pins below its column, top chains below the spine
       ends

The chain pins sit at the same offsets on both sides, so that abutted
engines connect pin to pin with no mismatch. At 64 nm pitch the south edge
has about 6,480 M7 tracks for 523 pins.

Power
-----

Each tile has its own grid from the M1 rails to its M5 straps, eight of each
supply, 0.12 um wide and 5.4 um apart. The static IR-drop limit of 3% per rail
is shared between the levels, because their drops add. A tile takes 1.0% and
the engine grid 2.0%.

The engine grid has rails on M1 and M2, M5 straps in the spine, the channels
and the edge strips, and straps on M8 and M9, which carry no signals.

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - Layer
     - Straps
     - Reason
   * - M5
     - 0.12 um, VDD and VSS alternating every 2.7 um, and one of each supply
       in every channel and edge strip
     - feeds the spine's rails, whose cells draw a tenth of the engine's
       current
   * - M8, bands
     - nine straps of 0.48 um at a 0.64 um step on each tile row's middle,
       VDD on the middle and VSS either side
     - the static drop analysis takes a tile's current at the middle of its
       strap pins, and
       0.12 um of M5 drops about 4 ohm a micron
   * - M8, pairs
     - VDD and VSS of 0.96 um, 1.536 um apart, every 9.984 um elsewhere
     - every tile strap meets both supplies every 10 um along its length
   * - M9
     - 1.96 um, VDD and VSS alternating every 3.078 um, none within 3 um of
       the west and east edges
     - spreads each bump's current onto two or three straps of its supply,
       and keeps the 1.0 um spacing of wide M9 to an abutted neighbor's
       straps

Every M8 strap is centred on an M6 track. Stacks from the spine's M5 straps to
M8 have two rows of cuts and those into the tiles three, so that over the
spine and over the tiles' edges they leave the M6 tracks to the buses and
chains.

The NPU's bump plan lies outside the engine, so sign-off feeds the grid from
a 40 um array of 16 um bumps centred on the engine, with VDD and VSS
alternating along rows and columns. Each bump feeds the M9 straps of its
supply that lie under it. The NPU must feed the engine at least this well.

Spare cells
-----------

Both levels carry groups of unused cells, so that a logic fix after the base
layers are made needs new metal and vias only. A group holds the gates that
such fixes take in this design. Two-input NAND and NOR gates add, drop or
invert a term of a select or a handshake. Inverters fix a polarity. An AOI21
and an OAI21 add a gated term to an enable. An AO22 serves as a two-to-one
select, because the library has no multiplexer cell, with one of the group's
inverters on its select. A buffer restores a slope or splits a load. The scan
flop (SDFHx1, the flop that both levels use) adds a pipeline or state bit, and
the clock gate (ICGx1, in even groups) gates a register that a fix adds.

.. list-table::
   :header-rows: 1

   * - Cell
     - Tile group
     - Engine group
   * - NAND2x1, NOR2x1, INVx1
     - 2 each
     - 4 each
   * - AOI21x1, OAI21x1, AO22x1, BUFx2, SDFHx1
     - 1 each
     - 2 each
   * - ICGx1
     - 1 in even groups
     - 1 in even groups
   * - TIELOx1, TIEHIx1
     - 1 each
     - 1 each
   * - Groups
     - 16, on a 4 by 4 grid over the core
     - 14, along the middle rows of the spine
   * - Area of all groups
     - 23.3 um2
     - 37.8 um2

The spares take about 1% of each level's cell area. That is enough for a fix of
a few gates next to any register and for several fixes in one region, and it
keeps the tile close to its utilization target. Every register of a level has
a group within 20 um of it, measured between the register's centre and the
mean of the group's cell centres, so that a fix's new wires are no longer
than the level's local nets and need no repeaters. In the engine the groups
stand about 30 um apart along the spine, one in the gap west of the centre
and one in the last east gap. The others are where the rows are least full,
clear of the collector slots of the second west column and of the weight
pins above the second east column, where the spine's tracks are most used.

The spares are SLVT from release 2.0, so that a fix costs a path the least
time (Power on the workload, Setup floor); in 1.x they took the threshold
voltage of most cells around them.

Every input of a group, clock and scan pins included, is tied low by the
group's TIELOx1, whose net carries no other load. The TIEHIx1 gives a fix a
constant 1. Every output is open, and the flops are in no scan chain and on no
clock net. Instances are named ``spare_GG_ROLE_N``, with the group number GG
from 00, for example ``spare_03_nand2_1``.

The flow puts the tile's groups in after global placement and the engine's
before it, sets every spare cell and tie net dont-touch, so that no repair,
resizing or buffering step changes them, and fixes the cells once they are
legal, so that later legalization moves none of them. The scan stitching
leaves them out.

Metal revisions
---------------

The RTL was frozen with the outlines for release 1.0. The freeze was lifted
for release 1.2, to correct the register-block reset erratum of releases 1.0
and 1.1 (integration notes, Errata), and for release 1.3 to raise the ID. Base layers of 1.1 may already be
made, so the correction is made the way a change after tape-out is made: in
metal only, with the spare cells, on the 1.1 layout. The RTL change is kept as
small as the function allows, one net in the register block's reset and two
constant bits of the ID register, so that every gate of it comes from a spare.
``eco/register_reset_1_2.patch`` holds it against release 1.1.

Release 1.2 is built from the routed engine of release 1.1, which is rebuilt
from that release's commit. The fix's stage connects the pins that
``flow/engine/metal_fix.txt`` lists, routes only the nets that it touches, on
M2 and M3, and leaves every cell, fill cell and supply wire where it was. Its
masks are M1, V1, M2, V2 and M3. The tile and the outlines, pins and pin order
of both levels are those of release 1.1. REVISION, the ID register's low byte,
counts these changes, so that software can tell the parts apart. Its values
are shared by all bases: release 2.0, a new base of 1.4's RTL, reads 0x04,
and a later metal fix of either base takes the next unused value.

Release 1.3 is the same kind of change. Written from the extracted tile, the
tile's timing views give each ``scan_en`` input 21.6 fF, the wire inside the
tile included, and a slew limit of 0.248 ns at SS. Six tiles were driven over
that limit, three by an HB1xp67 of the scan enable tree and three by inverters
with many other loads. A spare BUFx2 of the nearest spine group now drives
each of the six pins. The fix list of 1.3 holds the corrections of 1.2 but
the change of ID bit 0, so that the ID reads 0x44434E03, and the tile pins
keep their wiring on V3 and above, which the fix reaches on M3. Its masks are
again M1, V1, M2, V2 and M3. ``eco/revision_1_3.patch`` holds the RTL change,
the ID alone.

Release 1.4 is again of that kind. Between two abutted engines,
``chain_hold_out`` drives the neighbor's ``chain_hold_in``, which is 19 fF,
most of it the neighbor's wire of about 105 um on M5 and M6 to its input
buffer, where the engine's constraints had given every chain output 4 fF.
The HB1xp67 at the pin switched in 0.35 ns at SS against its limit of
0.32 ns. The constraints now load ``chain_hold_out`` with 19 fF in both
modes, and a spare BUFx2 of group 00 drives the pin, with the HB1xp67
driving the spare. The pin's net keeps its wiring on V3 and above. The ID
reads 0x44434E04: bit 0 is cleared as in 1.2, bit 1 keeps its 1.1
connection and a spare AO22 sets bit 2. ``eco/revision_1_4.patch`` holds
the RTL change, the ID alone.

.. list-table::
   :header-rows: 1

   * - Release
     - ID
     - Layout
   * - 1.0, 1.1
     - 0x44434E01
     - full flow from RTL
   * - 1.2
     - 0x44434E02
     - 1.1 base layers, masks M1 to M3 and V1, V2 changed
   * - 1.3
     - 0x44434E03
     - 1.1 base layers, masks M1 to M3 and V1, V2 changed
   * - 1.4
     - 0x44434E04
     - 1.1 base layers, masks M1 to M3 and V1, V2 changed
   * - 2.0
     - 0x44434E04
     - a new base laid out from 1.4's RTL, outlines, pins and pin order of 1.4

Clock tree
==========

The clock enters at the south edge centre, rises on M7 to the root at the
spine centre and is spread along the spine by a balanced tree to the sixteen
tile clock pins and the top's registers. The tree is balanced against each
tile's own insertion delay, taken from the tile's timing model. The chain
registers at the two ends of the spine sit on symmetric branches. The trunk
uses double-width wires on M6 and M7, and SLVT clock buffers may be used
where LVT ones are too slow.

The path from the clock pin to a flop in a far tile corner is about 420 um:
about 105 um up to the spine, about 200 um along it and about 120 um inside the
tile. A trial tree of one placed tile and of the top trunk measures the split
before the outline is frozen.

Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Item
     - Budget
     - Basis
   * - Insertion delay, ``clk`` pin to any flop, SS
     - 595 ps
     - Requirement. Split below.
   * - Skew, engine-wide
     - 100 ps
     - One balanced tree, gated branches included
   * - Chain port registers
     - within 60 ps of each other
     - Neighbor engines are built to the same window
   * - Every port register
     - within 50 ps of its level's mean arrival, every corner
     - Sign-off window
   * - Chain input path, pin to first register
     - 350 ps after the mean clock arrival
     - Neighbor's output budget
   * - Chain output path, last register to pin
     - 350 ps after the mean clock arrival
     - Neighbor's input budget
   * - Chain input hold at FF
     - about 70 ps from pin to first register
     - Derived below
   * - Gather and offset ports
     - 450 ps
     - Requirement
   * - Weight and partial-sum ports
     - 500 ps
     - Requirement
   * - Reset, phase, scan and test ports in func
     - 500 ps
     - Same as the north ports
   * - AXI4-Lite ports, against ``axi_clk``
     - 1.1 ns
     - Requirement
   * - Every port in shift
     - 2 ns of 10 ns
     - Shift at 100 MHz
   * - Static IR drop
     - 1.0% in a tile, 2.0% in the engine grid
     - 3% per rail, shared between the levels
   * - SLVT cells
     - at most 35% of cells
     - LVT for flops, tree and logic, SLVT where timing needs it
   * - Utilization
     - 60% in each tile
     - Measured on the placed tile
   * - Setup slack at SS, both levels and flat
     - at least 32 ps
     - Room for a metal fix with one spare gate, derived under Power on the workload

Insertion delay
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Part
     - Delay
     - Basis
   * - Inside a tile, clock pin to flop
     - 200 ps
     - About 120 um and about 3,000 flops behind 28 gates
   * - Above the tiles, engine pin to tile pin
     - 350 ps
     - About 300 um at 1.2 ps per um with buffers
   * - Late OCV
     - 30 ps
     - 5% of 595 ps
   * - Margin
     - 15 ps
     -
   * - Total
     - 595 ps
     -

The split is an estimate. The trial tree gives the first measured figures,
and the routed engine gives the final ones. The register block's flops are
counted like all others, because the divider gate is on the trunk.

Skew and port windows
---------------------

Every flop of the engine, the register block's included, must be reached
within a 100 ps band. The top tree delivers the clock to each tile's pin
earlier by that tile's own insertion delay, so the band holds across the
tile boundary. Port registers are held to half of that band on each side of
their level's mean arrival (50 ps) at every corner, so that the port timing
of each level follows its mean clock latency.

The chain registers are held tighter, to 60 ps between any two of them,
because a chain crossing is timed from one engine's output register to its
neighbor's input register. The engines are identical, so the neighbor's input
register is clocked like this engine's own, and the clock difference across
the crossing is at most the 60 ps spread of one engine.

Port reference
--------------

Every port delay of a level counts from the clock arrival at one reference
register of that level. It is the register whose arrival, midway between early
and late, lies nearest the mean arrival over the level's own registers at the
corner being timed. Clock gates are not counted, and each clock has its own
reference (``core_clk``, and ``axi_clk`` in func). The engine's mean is taken
over the top's registers only, because the engine is signed off with the tiles
as timing models, and the tiles' flops count toward each tile's own mean.

The flat timing of the engine links every tile's netlist, so the constraints
as read would take the mean over all flops of the engine, tiles included. That
mean is set by the tiles' flops, which the tree reaches earlier than the top's
registers, so every port path would move by the difference against the
engine's own timing. The flat check therefore sets each port delay again, with
the same budget, from the top's register nearest the top's own mean, and
prints that register and its arrival in each session.

Chain paths
-----------

The chain crosses from one engine's output register to the next engine's
input register in one 1,000 ps cycle. The two engines are identical, so their
mean clock arrivals are equal at each corner. Each engine keeps its chain
registers within 60 ps, so launch and capture clocks differ by at most 60 ps.
The figures marked as estimates are ASAP7 flop figures at SS that the routed
engine will replace.

.. list-table:: Setup at SS
   :header-rows: 1
   :widths: 60 20

   * - Part
     - Delay
   * - Output path in the launching engine
     - 350 ps
   * - Input path in the capturing engine
     - 350 ps
   * - Clock difference between the two chain registers
     - 60 ps
   * - Setup uncertainty
     - 30 ps
   * - Setup time (estimate)
     - 30 ps
   * - OCV on the two clock paths (estimate)
     - 30 ps
   * - Total, leaving about 150 ps
     - 850 ps

For hold at FF the launch clock can be 60 ps early against the capture clock.
With 8 ps of hold uncertainty, a hold time of about 10 ps and a fast output
path of about 20 ps (clock to output and the pin wire, an estimate), the
input path must be at least about 60 ps. The budget asks for about 70 ps
to leave room for OCV on the clock paths. The delay is made with hold
buffers inside the 350 ps input path.

Timing models
-------------

The engine is delivered with timing models at SS, TT and FF. Their port
timing and clock latency must agree within 10 ps with timing of the routed
engine at the same corner, and two abutted engines timed with the models must
pass setup at SS and hold at FF on the chain.

Power on the workload
=====================

The sign-off command reports power at TT on the activity of the bench's workload
test, 1,428.5 ns of batches of eight pixels with the weight reload between them.
Release 1.4 draws 111.666 mW there, 6.288 mW in each tile and 11.061 mW in the
top. Release 2.0 is laid out again from the same RTL to draw at most 90% of
that, 100.49 mW for the engine and 5.659 mW for the tile, with every other
target of 1.4 held.

Where the power goes
--------------------

Leakage is 0.3% at TT, so the power is dynamic. In the tile 41% is in its
registers and 47% in logic. Every register that is clocked on a cycle takes
about 1.2 uW at 1 GHz on its clock pin alone, so the sequential share follows
the number of registers that the workload clocks, not their data. In the top
the share of the registers is 51% and that of the clock tree 20%, because the
top's 4,180 registers were clocked on every cycle, whether their data moved or
not. The figures are the sign-off command's on the 1.4 release layouts, summed
by unit with ``checks/power/units.py``, which gives a cell of logic to the unit
whose registers it feeds (``runs/16_release_2_0.rst`` has the other tests).

.. list-table:: Release 1.4 on the workload, mW
   :header-rows: 1
   :widths: 40 15 45 15

   * - Tile unit
     - Power
     - Top unit
     - Power
   * - MAC array
     - 2.139
     - Clock tree and trunk
     - 2.207
   * - Expansion stage
     - 1.943
     - Weight loader
     - 1.607
   * - Clock tree
     - 0.718
     - Collector chains, west and east
     - 3.075
   * - Accumulators
     - 0.313
     - Beat builder and coefficient unit
     - 1.310
   * - Weight store
     - 0.310
     - Spine repeaters to the tiles
     - 1.092
   * - Framing
     - 0.274
     - Operand spine
     - 0.707
   * - Input registers
     - 0.269
     - Partial-sum output
     - 0.470
   * - Result queue
     - 0.199
     - Port buffers
     - 0.401
   * - Port buffers
     - 0.122
     - Register block, control, clocking, hold
     - 0.193
   * - Tile
     - 6.288
     - Top
     - 11.061

Setup floor
-----------

Power recovery spends setup slack, and a metal fix needs some of it, so slack
is spent only down to a floor that keeps one fix possible on any path. A fix
puts a spare gate into a path. Every register has a spare group within 20 um,
so the gate drives at most 20 um of wire and the register's input. The spares
are SLVT in release 2.0, and at SS the slowest two-input spare (NAND2x1) then
adds 31.8 ps to the path. In LVT it would add 45.9 ps and in RVT 61.1 ps, more
than the 42.7 ps that the 1.4 tile had. ``checks/floor/spare_floor.py`` times
each spare of the group with the platform's wire estimate, and the floor is 32
ps at SS at both levels and in flat timing. Power recovery keeps 37 ps, for what
the sign-off extraction reads differently.

The floor holds for the tile alone at the slews that its inputs have in the
flat engine too (``make flat-electrical``). The spine's nets of ``res_pop`` also
load the collector, and gave the tile pins up to 168 ps of slew, at which the
tile kept 19 ps on the paths from ``res_pop`` to its result queue's entry gates.
The engine's ECO stage gives each of those nets' tile pins a BUFx4 of their own,
which brings the slew to 40 ps and the tile's slack to 38 ps.

Measures
--------

Each measure was judged on its own at placement or at the clock tree with the
project's estimate (``make power-estimate-tile`` and ``power-estimate-engine``),
a gate-level run of the workload on that stage's netlist and the timer's power
at TT with wires from placement. On the 1.4 tile the estimate reads 6.24 mW on
the routed layout, against 6.288 mW from the sign-off command, and 6.15 mW at
the clock tree.

.. list-table:: Measures taken
   :header-rows: 1
   :widths: 30 45 25

   * - Measure
     - Why it saves power
     - Gain measured
   * - Synthesis weighs power, on the workload's activity at RTL
     - Sizes and structure follow what switches. In the top, enables of
       registers become clock gates, 40 gates for 3,353 bits, so idle
       registers stop taking clock power. Registers at the engine's ports
       keep a free clock.
     - tile 5.69 to 5.39 mW at placement; top in ``runs/16_release_2_0.rst``
   * - The tile takes the library's smallest cells
     - Half-size gates halve the input capacitance that the data switches,
       and the tile still routes on M2 to M5 and meets its clock
     - tile 5.67 to 5.00 mW, routed
   * - Tile clock leaves of BUFx8 and BUFx4 at a 60 ps slew aim
     - Smaller leaf buffers take less internal power for the same sinks
     - tile tree 0.77 to 0.61 mW at the tree
   * - Tile placement density 0.85 in place of 0.62
     - Each cone of logic is packed tighter, so its data wires are shorter
     - tile 5.69 to 5.58 mW at the tree
   * - LVT and SLVT cells back to RVT wherever slack stays above the floor,
       on the routed wires
     - RVT has 5% less input capacitance and 5 to 15% less internal power,
       with the same footprint, so no wire changes
     - tile 5.68 to 5.65 mW, routed

.. list-table:: Measures tried and left out
   :header-rows: 1
   :widths: 35 65

   * - Measure
     - Why it was left out
   * - Higher synthesis effort, or four and eight tries
     - 0.5% less power by synthesis's own estimate, and a later clock
   * - The router's own power recovery
     - It changed no cell on the tile
   * - Tile clock tree of BUFx4 alone, or RVT clock buffers
     - The tree took 0.02 to 0.03 mW less and the logic as much more, or the
       tree was later for 0.015 mW
   * - Setup margin of 10 ps and hold margin of 5 ps in the tile's repair
     - 0.02 mW each, for setup slack near the floor and hold slack that flat
       timing reads 4 to 6 ps worse than the tile alone
   * - Other flop flavors
     - The flops are RVT already, and LVT and SLVT flops take 3% and 10% more
       on the clock pin

Candidates for a later RTL
--------------------------

These change the RTL beyond the weight loader's repair, so releases 2.0 and
2.1 leave them. The gains are for the workload, from the 1.4 breakdown.

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - Change
     - Registers
     - Expected gain
   * - Load the tile's operand input registers only on a valid beat, and the
       write registers only on a write
     - 142 in each tile, clocked on every cycle
     - up to 0.1 mW a tile, 1.6 mW an engine
   * - Load the coefficient registers of the tile's input and S1 stages
       once a pixel-tap
     - 72 in each tile, whose data changes every 16 cycles
     - about 0.08 mW a tile, 1.3 mW an engine
   * - Give the register block's shadow and read registers an enable per
       access
     - 159 in the top
     - about 0.1 mW

Port buffers at their pins
==========================

Release 2.0 puts the port's buffer at its pin, so that what the NPU sees at a
pin is one small input or one known driver, whatever placement and the repairs
do inside. In 1.x the placer put each port buffer near the logic that it served,
and the pin's wire ran to it: the engine's ``chain_hold_in`` buffer sat 105 um
from its pin, which gave the pin 8.3 fF in the views against the 4 fF that the
constraints load each chain output with, and the engine's scan outputs' buffers
stood up to 237 um away.

``flow/common/pin_buffers.tcl`` gives a port one buffer (or delay cell) on its
net and places it on the free site nearest its pin, before global placement,
FIRM and kept from the repairs, with the pin's net kept from them too.

* Engine: every port but the clock. The chain ports' buffers stand in the
  spine's end rows. The north and south pins lie over the tiles, which have no
  rows for the top, so their buffers take the channels and the edge columns, in
  rows within 9 um of the edge: beyond lie the first M8 straps, whose via stacks
  close M6 over the tiles, and buffers stacked up to there in the narrow west
  column made the wires from the pins beside it overflow the one track left.
  The 290 pins over and beside the west tile column fill those rows, and the
  farthest buffer is 53 um from its pin. The buffers are BUFx4: the outputs'
  for the neighbour's wire and ``chain_hold_out``'s 19 fF, the inputs' for the
  wire of up to 100 um to the spine. With BUFx2 there, the reset's path kept
  31.0 ps at SS in flat timing, under the floor; with BUFx4 flat timing keeps
  over 40 ps. An input's capacitance stays about 1 fF.
* Tile: the scan inputs (on delay cells, whose delay the chains' hold wants
  anyway), the chains' output buffers and the scan enable, whose BUFx4 drives
  the roots of its tree, all within 2 um of their pins. The data ports are open:
  with their cells at the pins as well, the engine's router left 58 to 62
  violations in three builds, each at one pair of neighbouring tile pins in
  every column and both rows (``wr_data[7]`` to ``[9]`` twice,
  ``res_data[66]`` and ``[67]`` once), where both pins were reached from M6
  inside the tile's pin band and their end-of-line rules met. A second call of
  the router from its wires, a rip-up of the nets around the markers, new
  global routes for the named nets, and obstructions over the band on M3 and M4
  (or M6) did not clear them. A fourth build, of the flow of the recorded layout
  with only the clock left out of the tile's call, put the cells of all 275
  ports within 2.3 um of their pins and routed the tile clean. The engine,
  synthesized anew against the changed tile views, ended its first global route
  11 tracks over the reserve (the limit is 5 and 1.4 had 3), on edges of M2, M4
  and M6 in the spine's lower rows around x = 127 um, where the recorded build's
  tightest area lies too; with the limit raised for that trial alone, detailed
  routing left no violation. The same tile under the recorded engine netlist,
  synthesized against the views before the change (a trial only, since a
  rebuild synthesizes the engine anew), ended its global route 1 track over, as
  the recorded build does, and routed with no violation: the tile's new
  abstract does not crowd the spine, the new engine netlist does. The data
  ports' cells therefore stay where placement puts them, up to 29 um from the
  pins.

The floorplan check (``checks/floorplan.py``) fails where a pin's net meets
anything but one buffer, delay or tie cell, or where that cell stands farther
from its pin than 3 um in the tile or 55 um in the engine; the tile's data ports
are reported as open on every run and held to 30 um until then. ``make
port-buffers`` runs it on both routed layouts, and its fault moves
``chain_hold_in``'s buffer 100 um. ``make pin-caps`` holds the chain inputs'
capacitance in all six engine views to the constraints' chain load, 4 fF.
