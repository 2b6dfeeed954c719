=====================
DCN engine interfaces
=====================

The engine has one input clock (``clk``, the core clock) and one derived
clock (``axi_clk``) that serves only the register block. Every functional
input port goes first into a register, and every output port comes straight
from a register. ``test_mode`` and ``scan_en`` are test controls and drive
the clock gates and scan flops directly. All valid/ready readys are registered and never depend on the
valid of the same cycle. Bit layouts of the operand beat, the arithmetic and
the weight layout are given in the engine specification, and this document
uses them without repeating them.

Engine ports
============

Budgets are the external part of each path in func mode, against the clock
named in the row (``core_clk`` or ``axi_clk``). In shift mode every port has
2 ns of the 10 ns period.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 8 8 40

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Side
     - Function
   * - ``clk``
     - in
     - 1
     -
     -
     - south
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - core_clk
     - 500 ps
     - south
     - Core reset, active low, synchronous
   * - ``reg_rst_n``
     - in
     - 1
     - core_clk
     - 500 ps
     - south
     - Register-block reset, active low, synchronous to ``clk``
   * - ``test_mode``
     - in
     - 1
     - core_clk
     - 500 ps
     - south
     - 0 in func, 1 in shift
   * - ``scan_en``
     - in
     - 1
     - core_clk
     - 500 ps
     - south
     - Scan shift enable
   * - ``scan_in``
     - in
     - 138
     - core_clk
     - 500 ps
     - south
     - Bit 8t+k is chain k of tile t (t 0 to 15, k 0 to 7). Bit 128+j is top
       chain j (j 0 to 9).
   * - ``scan_out``
     - out
     - 138
     - core_clk
     - 500 ps
     - south
     - Same order as ``scan_in``
   * - ``chain_in_data``
     - in
     - 72
     - core_clk
     - 350 ps
     - west
     - Operand beat from the west neighbor. Ignored in head mode.
   * - ``chain_hold_out``
     - out
     - 1
     - core_clk
     - 350 ps
     - west
     - Hold toward the west neighbor
   * - ``chain_out_data``
     - out
     - 72
     - core_clk
     - 350 ps
     - east
     - Operand beat to the east neighbor
   * - ``chain_hold_in``
     - in
     - 1
     - core_clk
     - 350 ps
     - east
     - Hold from the east neighbor
   * - ``offset_valid``, ``offset_ready``
     - in, out
     - 1, 1
     - core_clk
     - 450 ps
     - south
     - Descriptor handshake
   * - ``offset_dy``, ``offset_dx``
     - in
     - 16, 16
     - core_clk
     - 450 ps
     - south
     - Offsets, signed, 8 fraction bits
   * - ``offset_mask``
     - in
     - 8
     - core_clk
     - 450 ps
     - south
     - Mask, UQ0.8
   * - ``offset_y``, ``offset_x``
     - in
     - 14, 14
     - core_clk
     - 450 ps
     - south
     - Signed sampling position of the tap, -4096 to 4095
   * - ``offset_group``
     - in
     - 6
     - core_clk
     - 450 ps
     - south
     - Input channel group of 16 channels
   * - ``offset_bank``
     - in
     - 1
     - core_clk
     - 450 ps
     - south
     - Weight bank of the pixel-tap
   * - ``gather_req_valid``, ``gather_req_ready``
     - out, in
     - 1, 1
     - core_clk
     - 450 ps
     - south
     - Gather request handshake
   * - ``gather_req_y``, ``gather_req_x``
     - out
     - 14, 14
     - core_clk
     - 450 ps
     - south
     - Signed top-left position Y, X
   * - ``gather_req_group``
     - out
     - 6
     - core_clk
     - 450 ps
     - south
     - Channel group
   * - ``gather_rsp_valid``, ``gather_rsp_ready``
     - in, out
     - 1, 1
     - core_clk
     - 450 ps
     - south
     - Gather response handshake
   * - ``gather_rsp_data``
     - in
     - 32
     - core_clk
     - 450 ps
     - south
     - Four INT8 neighbors of one input channel, TL in bits 7:0, TR 15:8,
       BL 23:16, BR 31:24
   * - ``weight_valid``, ``weight_ready``
     - in, out
     - 1, 1
     - core_clk
     - 500 ps
     - north
     - Weight handshake
   * - ``weight_data``
     - in
     - 64
     - core_clk
     - 500 ps
     - north
     - One row of one tile's bank
   * - ``weight_bank``
     - in
     - 1
     - core_clk
     - 500 ps
     - north
     - Bank of the set, equal on every beat of a set
   * - ``weight_last``
     - in
     - 1
     - core_clk
     - 500 ps
     - north
     - Last beat of a set
   * - ``psum_valid``, ``psum_ready``
     - out, in
     - 1, 1
     - core_clk
     - 500 ps
     - north
     - Partial-sum handshake
   * - ``psum_data``
     - out
     - 128
     - core_clk
     - 500 ps
     - north
     - Four 32-bit lanes, lane i in bits 32i+31 to 32i
   * - ``psum_last``
     - out
     - 1
     - core_clk
     - 500 ps
     - north
     - On the beat of tile 15, the last beat of a pixel-tap
   * - ``axi_awvalid``, ``axi_awready``
     - in, out
     - 1, 1
     - axi_clk
     - 1.1 ns
     - south
     - Write address handshake
   * - ``axi_awaddr``
     - in
     - 6
     - axi_clk
     - 1.1 ns
     - south
     - Byte address. Bits 1:0 are ignored.
   * - ``axi_wvalid``, ``axi_wready``
     - in, out
     - 1, 1
     - axi_clk
     - 1.1 ns
     - south
     - Write data handshake
   * - ``axi_wdata``, ``axi_wstrb``
     - in
     - 32, 4
     - axi_clk
     - 1.1 ns
     - south
     - Write data and byte strobes
   * - ``axi_bvalid``, ``axi_bready``
     - out, in
     - 1, 1
     - axi_clk
     - 1.1 ns
     - south
     - Write response handshake
   * - ``axi_bresp``
     - out
     - 2
     - axi_clk
     - 1.1 ns
     - south
     - Always OKAY (0)
   * - ``axi_arvalid``, ``axi_arready``
     - in, out
     - 1, 1
     - axi_clk
     - 1.1 ns
     - south
     - Read address handshake
   * - ``axi_araddr``
     - in
     - 6
     - axi_clk
     - 1.1 ns
     - south
     - Byte address. Bits 1:0 are ignored.
   * - ``axi_rvalid``, ``axi_rready``
     - out, in
     - 1, 1
     - axi_clk
     - 1.1 ns
     - south
     - Read data handshake
   * - ``axi_rdata``
     - out
     - 32
     - axi_clk
     - 1.1 ns
     - south
     - Read data
   * - ``axi_rresp``
     - out
     - 2
     - axi_clk
     - 1.1 ns
     - south
     - Always OKAY (0)
   * - ``axi_clk_phase``
     - out
     - 1
     - core_clk
     - 500 ps
     - south
     - 1 in each core cycle that ends with a rising edge of ``axi_clk``

Valid/ready ports
=================

A transfer takes place at a rising edge of the port's clock at which valid
and ready are both 1. The sender must keep valid and the payload unchanged
from the cycle it raises valid until the transfer. Valid may stay low for any
number of cycles between transfers, except inside a follower's weight set. A
receiver may raise ready before valid. The engine's readys and valids do not
depend on the other side's signal in the same cycle.

The only exception to holding valid is a reset. When the NPU resets its end
of a port together with the engine, either side may drop valid, and the
transfer never happens.

Every input valid/ready port has a port register. At each edge of the
port's clock it samples the pin's valid and payload and, separately, the
ready that the engine showed in the cycle that the edge ends. A beat enters
the engine when both sampled bits are 1, and it is pushed into the queue
behind the port at the next edge. The queue's ready is a register, set at
each edge to::

    ready <= (count_next + ready_q < DEPTH)

where ``count_next`` is the queue's occupancy after that edge and ``ready_q``
the ready shown in the cycle that the edge ends, which counts a beat that may
still be in the port register. Every output valid/ready port drives valid
and payload from the head of a small queue, and the incoming ready pops that
head at the edge.

.. list-table:: Queues behind the valid/ready ports
   :header-rows: 1
   :widths: 36 10 54

   * - Port
     - Depth
     - Consequence
   * - Offset (input)
     - 2
     - Two descriptors can be taken back to back, and dispatch takes at most
       one every 4 cycles. The sustained rate is one every 16 cycles, set by
       the start spacing of the beat builder.
   * - Gather response (input)
     - 3
     - One beat per cycle can be sustained
   * - Weight (input)
     - 8
     - One beat per cycle can be sustained
   * - AXI4-Lite AW, W, AR (inputs)
     - 1
     - Each ready is 1 in at most every other ``axi_clk`` cycle, also while
       idle
   * - Gather request (output)
     - 2
     -
   * - Partial sum (output)
     - 2
     -
   * - AXI4-Lite R (output)
     - 1
     -
   * - AXI4-Lite B (output)
     - one flop
     - Set when a write executes, cleared by ``axi_bready``

Descriptors
-----------

Each transfer on the offset port is one pixel-tap of the head. The head
accepts descriptors in order and handles them in order. A follower holds
``offset_ready`` at 0, and the NPU keeps ``offset_valid`` at 0 on it. The NPU
guarantees that ``offset_y`` and ``offset_x`` lie in -4096 to 4095.

A pixel-tap of group g has k beats, one per input channel of the group::

    k = clip(C - 16*g, 1, 16)

where C is the channel count in force (ACTIVE_CHANNELS, any 11-bit value).
The NPU normally sends only groups with 16g below C. A descriptor whose group
lies at or past the channel count is still served like any other. Its
pixel-tap has one beat, and it returns 16 partial-sum beats, whose sums the
NPU discards.

Gather
------

For every descriptor the head issues one gather request, in descriptor order,
with the top-left position Y, X and the group. A neighborhood that lies
wholly outside the image is still requested. Requests enter the 2-entry
request queue at least 4 cycles apart, so after ``gather_req_ready`` has been
0 two requests can be taken in consecutive cycles. With every queue empty, a
descriptor taken at edge t gives
``gather_req_valid`` from edge t+2, and a response beat taken at edge u is on
the head's ``chain_out_data`` from edge u+5.

The NPU answers every request with exactly k beats on the response port, for
channels 16g to 16g+k-1 in order, with k as given above. A request for a
group at or past the channel count therefore gets one beat. The engine takes
exactly k response beats for each request, so a missing or extra beat shifts
every later pixel-tap. Responses come in request order and never before their
request has been accepted. The values returned for neighbors outside the
image do not matter, because their coefficients are zero. A follower issues
no requests and holds ``gather_rsp_ready`` at 0.

Weights
-------

A set is ``16 * WEIGHT_BEATS`` beats (128 at OC = 4) in tile order, the same
``weight_bank`` on every beat, and ``weight_last`` on the final beat only.
Each engine has its own weight port and its own sets. The engine accepts
beats into an 8-entry queue and writes a set only into a bank that is free.

* A set offered for a bank whose set is still in use, or that holds a set not
  yet used, waits in the queue and never overwrites it. The queue is in
  order, so every set behind it waits too. ``weight_ready`` falls when the
  queue is full.
* A bank becomes free when a beat that names the other bank enters the
  engine after this bank has been used. A run whose beats reach the bank
  before its set is complete has used that set too, and the bank owes the
  set to that run. Sets go to the runs that they are owed to, oldest first:
  a set is read by the rest of its run once it completes, or spent at once,
  leaving the bank free, if its run has ended. A bank that a third run
  reaches while it still owes sets to two earlier runs loses its count. It
  then stays free until the next core reset, and every beat naming it sets
  ``WEIGHT_INCOMPLETE``. Every run of pixel-taps on one bank therefore
  needs its own set, the sets are offered in the order of the runs they
  serve, and consecutive sets alternate banks. A set offered out of that
  order can block the queue for good.
* If ``weight_last`` comes on any beat other than beat
  ``16 * WEIGHT_BEATS - 1`` of the set, or that beat comes without it,
  ``WEIGHT_LENGTH`` is set once for the set. The set is taken as complete
  at the beat with ``weight_last``, and beats past the final index are
  taken from the port but not written.

The head never starts a pixel-tap before the set for its bank is complete,
so a late set only stalls the head.

A follower cannot stall the operand chain. Its set for a bank must therefore
be complete before the first beat that names that bank reaches it, which is
4n cycles after the head for follower n (n = 1 to 3). The NPU keeps two rules
on each follower's weight port:

* Every beat of a set is offered without a gap. ``weight_valid`` stays 1 from
  the first beat to the last beat of the set.
* The first beat of a set is offered no later than 4n cycles after the first
  beat of the head's matching set is offered.

If a follower's set is not complete when a beat naming its bank enters the
follower, ``WEIGHT_INCOMPLETE`` is set and the pixel-taps that start before
the set completes read stale weights in the tiles whose rows were not yet
written. Later runs read their own sets unless the bank's count is lost
(above). The bits of STATUS do not tell which pixel-taps were affected, so
the NPU recovers as after a reset (integration notes, Resets).

Partial sums
------------

Every engine sends 16 beats per pixel-tap, one per tile, in tile order, with
``psum_last`` on the beat of tile 15. Lane i of tile t's beat holds output
channel OC x t + i of the engine, the 28-bit sum in bits 27:0 of the lane
with 3 fraction bits, and bits 31:28 are copies of bit 27. At OC = 3 lane 3
is 0. Pixel-taps come out in the order they entered the engine. An engine in
a row covers NPU output channels 64e to 64e+63, for engine e counted from the
head. ``psum_data`` and ``psum_last`` have no meaning while ``psum_valid`` is
0.

The NPU may stall the port at any time. A stall raises the hold, and the head
stops issuing beats until the queues have drained. No result is lost or
reordered by a stall.

Operand chain and hold
======================

``chain_in_data`` and ``chain_out_data`` carry one operand beat per cycle,
with no handshake. Bit 68 marks a valid beat. A valid beat that enters
``chain_in_data`` of a follower leaves ``chain_out_data`` exactly 4 cycles
later, unchanged, unless a core reset of that engine intervenes. The other
bits of an invalid beat have no meaning. The head sends its own beats and
ignores ``chain_in_data``.

``chain_hold_out`` is 1 while the engine or any engine east of it wants the
head to stop. It follows a local flag or ``chain_hold_in`` after two
registers. When the hold rises, beats already on the chain still arrive and
are computed. The result queues are sized for them, so the hold never causes
a loss. The head's ``chain_hold_out`` may be left open, and the east end of a
row ties ``chain_hold_in`` to 0.

Registers
=========

The register block is an AXI4-Lite slave with 32-bit data and a 6-bit byte
address, clocked by ``axi_clk``. Addresses are word aligned. A read of an
address not in the map returns 0 and a write to one is ignored. Writes to
read-only bits are ignored. Every response is OKAY. A byte lane whose
``axi_wstrb`` bit is 0 is not written. Bits not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 20 8 10 26

   * - Address
     - Register
     - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ID
     - 31:8
     - DESIGN
     - RO
     - 0x44434E
     - "DCN" in ASCII
   * -
     -
     - 7:0
     - REVISION
     - RO
     - 0x04
     - Metal revision, raised by every metal-only change of the layout
   * - 0x04
     - CONTROL
     - 0
     - HEAD
     - RW
     - 0
     - Mode shadow, 1 head, 0 follower
   * -
     -
     - 1
     - APPLY
     - W1S
     - 0
     - Writing 1 requests an apply. Reads 1 while one is pending.
   * - 0x08
     - SHAPE
     - 11:0
     - HEIGHT
     - RW
     - 0
     - Image height shadow, rows 0 to HEIGHT-1
   * -
     -
     - 27:16
     - WIDTH
     - RW
     - 0
     - Image width shadow, columns 0 to WIDTH-1
   * - 0x0C
     - CHANNELS
     - 10:0
     - CHANNELS
     - RW
     - 16
     - Input channel count shadow, 1 to 1024
   * - 0x10
     - STATUS
     - 0
     - FRAME_ERROR
     - W1C
     - 0
     - A tile discarded a broken pixel-tap
   * -
     -
     - 1
     - WEIGHT_INCOMPLETE
     - W1C
     - 0
     - A beat named a bank whose set was not complete
   * -
     -
     - 2
     - WEIGHT_LENGTH
     - W1C
     - 0
     - A weight set had the wrong length
   * -
     -
     - 8
     - BUSY
     - RO
     - 0
     - The engine is not idle
   * -
     -
     - 9
     - APPLY_PENDING
     - RO
     - 0
     - An apply is waiting for idle
   * -
     -
     - 10
     - CONFIG_LOADED
     - RO
     - 0
     - The configuration copy has been loaded since the last core reset
   * - 0x14
     - ACTIVE_CONTROL
     - 0
     - HEAD
     - RO
     - see text
     - Mode in the configuration copy
   * - 0x18
     - ACTIVE_SHAPE
     - 11:0, 27:16
     - HEIGHT, WIDTH
     - RO
     - see text
     - Shape in the configuration copy
   * - 0x1C
     - ACTIVE_CHANNELS
     - 10:0
     - CHANNELS
     - RO
     - see text
     - Channel count in the configuration copy

ID reads 0x44434E04. REVISION is 0x01 in parts of releases 1.0 and 1.1,
0x02 in release 1.2, which corrects the register-block reset described in the
integration notes (Errata), 0x03 in release 1.3, which also buffers the scan
enable of six tiles, and 0x04 in release 1.4, which also buffers
``chain_hold_out``, and in release 2.0, a new layout of 1.4's RTL that
behaves as 1.4 at every port. Software tells the revisions apart by this
field alone. The values are shared by both bases, 1.1 with its metal fixes
and 2.0, so a later metal fix of either takes the next unused value.

RO bits are read-only and RW bits read back what was written. A field is
written only through byte lanes whose ``axi_wstrb`` bit is 1, so HEAD, APPLY
and the STATUS clear need ``axi_wstrb[0]``. Every value of a field is
stored as written, including a CHANNELS value of 0 or above 1024 (the beat
count rule of the specification covers them). A W1C bit is cleared by
writing 1 and left by writing 0. Writing 1 to APPLY (W1S) requests an apply
unless one is already pending, writing 0 has no effect, and a read of bit 1
shows whether one is pending.

``reg_rst_n`` resets CONTROL, SHAPE and CHANNELS and cancels a pending apply.
An apply that the core serves at the very edge at which the reset reaches the
register block is not cancelled: the copy takes the shadows once, at that
edge, and no apply is pending after it.
The sticky STATUS bits (FRAME_ERROR, WEIGHT_INCOMPLETE and WEIGHT_LENGTH) and
CONFIG_LOADED are held in the core domain. ``rst_n`` clears them, and
``reg_rst_n`` leaves them unchanged, so an error reported before a
register-block reset can still be read after it. The ACTIVE registers show
the configuration copy, which neither reset clears. They equal the shadows as
last loaded whenever CONFIG_LOADED is 1 and are unknown after power-up until
the first load. During a core reset they keep their value, with one
exception: an apply that is pending when the reset begins is served at edge 3
of the reset tables, because the engine is idle from edge 2 and the control
takes its reset only from edge 4. The automatic load at r+3 then takes the
shadows again.

The engine uses only the configuration copy. It is loaded from the shadows:

* when an apply is pending and the engine is idle, and
* once, without an apply, at the first edge at which the core logic runs
  after a core reset (edge r+3 of the reset tables below). This load also
  clears a pending apply.

Idle is defined in the specification. BUSY is its inverse. A follower is
always idle. The HEAD shadow decides the mode only after it has been
applied. A follower uses only HEAD from its copy, and the head uses all
fields.

AXI4-Lite transfers
-------------------

Write address and write data may arrive in either order or together, and
each passes its own port register and 1-entry queue. A beat taken at an
``axi_clk`` edge is in its queue from the next ``axi_clk`` edge. The register
block executes a write (``write_now``) at every ``axi_clk`` edge at which,
in the cycle that ends with it, both the write address and the write data
queue hold a beat and ``axi_bvalid`` is 0. The write changes the registers at
that edge, and ``axi_bvalid`` rises at the same edge and stays 1 until an
edge at which ``axi_bready`` is 1. A read executes (``read_now``) at every
``axi_clk`` edge at which, in the cycle that ends with it, the read address
queue holds a beat and ``axi_rvalid`` is 0. Its data are the register values
in the cycle that ends with that edge, and ``axi_rvalid`` rises at the same
edge.

The two conditions are independent, so a write and a read can execute at the
same edge. Both then take effect at that edge, and the read returns the
values from before the write. ``axi_bvalid`` and ``axi_rvalid`` rise
together in that case.

With every queue empty, a write whose later channel is taken at ``axi_clk``
edge a executes at a+2, and a read taken at edge a executes at a+2. The next
write address and data can be taken while a response waits. That write
executes at the edge after the B transfer at the earliest, and the next read
at the edge after the R transfer. At most one write and one read wait behind
the ones in progress. The testbench must not assume a fixed latency beyond
these rules.

STATUS clears and applies take effect after the write executes:

* A W1C write that executes at edge a clears its bits at the next
  ``axi_clk`` edge, a+1. A read that executes at a or a+1 still sees them.
* An APPLY write that executes at edge a lets the core load at the first
  core edge after a at which the engine is idle. APPLY_PENDING,
  CONFIG_LOADED and the ACTIVE registers show the load from that core edge.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - AXI4-Lite write and read to one address
     - The read returns the written value if the write executed at an
       earlier ``axi_clk`` edge than the read, that is, if its
       ``axi_bvalid`` rose at an earlier edge than the read's
       ``axi_rvalid``. If both executed at one edge, or the read first, it
       returns the old value. Both execute at one edge, for example, when
       the read address and the later of write address and write data are
       taken at the same edge with every queue empty.
   * - Write of HEAD, SHAPE or CHANNELS in the same write as APPLY, or
       before it
     - The apply loads the new value.
   * - Shadow write while an apply is pending
     - The load takes the shadows as they are in the core cycle that ends
       with its edge, so a write that executed at an earlier edge is in the
       copy and one at the same or a later edge is not. The load edge
       depends on when the engine becomes idle, so the order is free at the
       ports. Software writes the shadows before APPLY and waits until
       APPLY_PENDING is 0 before it writes them again.
   * - APPLY written while the engine is busy
     - The apply waits until the engine is idle. APPLY_PENDING is 1 until
       the copy is loaded.
   * - APPLY written while an apply is pending
     - Ignored. The pending apply loads the shadows as they are when it is
       served.
   * - APPLY written during a core reset
     - APPLY_PENDING may already read 1, in which case the write is
       ignored. Either way the automatic load at the end of the reset takes
       the shadows and leaves no apply pending.
   * - Register-block reset while an apply is pending
     - The apply is cancelled and the copy is not loaded, unless the core
       loads it at or before the edge at which the reset reaches the
       register block. Either way the copy is loaded at most once, and no
       apply is pending after that edge.
   * - Register-block reset at the edge of the automatic load after a core
       reset
     - The automatic load takes the shadows as they are before the
       register-block reset, and no apply is pending after that edge.
   * - Core reset while an apply is pending
     - The engine is idle from edge 2, so the copy loads at edge 3, before
       the control's own reset, and ACTIVE shows that load. The automatic
       load after the reset takes the shadows again.
   * - Descriptor taken while an apply is pending
     - A descriptor still in the offset port register does not make the
       engine busy, so the copy can load at the edge at which that
       descriptor enters the descriptor queue. The descriptor then runs with
       the new copy, and is lost if the new copy selects follower mode.
       Software applies only while the row is drained.
   * - Sticky STATUS bit set at the edge at which a W1C write clears it
     - Set wins. The bit stays 1.
   * - STATUS or ACTIVE read while a core-domain value changes
     - The read returns the values in the core cycle that ends with its
       execution edge. A change at that edge shows in the next read.
   * - Weight set offered for a bank in use, or for a bank holding a set not
       yet used
     - The set waits in the weight queue and never overwrites. Every set
       behind it waits too.
   * - Set waiting at the queue head when a beat naming the other bank
       enters and frees its bank
     - The first beat of the set pops at that same edge.
   * - Beat naming a bank enters a follower at the edge at which the last
       beat of that bank's set pops
     - ``WEIGHT_INCOMPLETE`` is set. If the bank owes no set to an earlier
       run, it becomes IN_USE, because the run has used the set. Otherwise,
       or if its count is lost, it stays FREE (Weights). The set must be
       complete one edge earlier, because its last row would be stored after
       the beat reads it.
   * - Head descriptor for a bank whose set is not complete
     - The head waits until the set is complete. No error.
   * - Follower beat for a bank whose set is not complete
     - ``WEIGHT_INCOMPLETE`` is set. The pixel-tap reads stale weights. The
       run has used its set, which the rest of the run reads once it
       completes, unless the bank's count is lost (Weights).
   * - Hold rises while beats are in flight on the chain
     - The beats arrive and are computed. Their results are queued and sent.
   * - Partial-sum stall at the change from a full channel group to a short
       one
     - No loss. Completions can be one cycle apart, and the result queues
       are sized for it.
   * - Beat with first arrives while a pixel-tap is open in a tile
     - The open pixel-tap is discarded without a result, FRAME_ERROR is set,
       and the new pixel-tap starts.
   * - Beat without first arrives while no pixel-tap is open
     - Dropped. FRAME_ERROR is set only if the beat has last.

Resets
======

Both resets are synchronous to ``clk``, active low and at least 8 core cycles
long. They may be asserted in any order and at any cycle, including in the
middle of any transfer. At power-up both must be asserted together, with an
overlap of at least 8 cycles, because the clock divider is defined only
after both have been sampled low at one edge. Verification applies each
reset at exactly 8 cycles, alone and together with the other.

In the tables below edges are counted on ``clk``. Edge 1 is the first edge at
which the reset pin is sampled low, and edge r is the first at which it is
sampled high again, so a reset of L cycles has r = L+1.

The logic behind the ports is reset from the port register of each reset
pin, from edge 2. The ready and output valid flops of every port also see
the reset pin itself, so they take their reset values at edge 1 for the core
ports, and at the first ``axi_clk`` edge at or after edge 1 for the AXI4-Lite
ports, where the whole register block is reset from the pin. The ready or
valid shown in the cycle that ends with that edge was set before the reset
arrived, so a transfer can still complete at that edge, as at every earlier
one, and none completes after it. An input beat taken then is discarded at the
next edge of its clock, when its port register passes it into logic that is
in reset, and so is every beat taken earlier that is still inside the
engine. An output beat taken then is dropped at the other end, because the
NPU resets its own ends of the offset, gather, weight and partial-sum ports
with ``rst_n`` and its AXI4-Lite master with ``reg_rst_n``. The readys and
valids leave reset with the last stage of the reset pipeline, as given in
the tables.

Core reset alone
----------------

The readys and valids of the ports take their reset values from edge 1, the
rest of the port logic at edges 2 to r+2, and the head's beat builder, which
also waits for the configuration copy, at edges 2 to r+3. A transfer can
complete at edge 1 and is then lost.

.. list-table:: ``rst_n`` asserted, ``reg_rst_n`` high
   :header-rows: 1
   :widths: 22 34 44

   * - Port
     - During
     - After release
   * - ``offset_ready``
     - 0 from edge 1.
     - 1 from edge r+4 in a head, so the first descriptor is taken at edge
       r+5. It waits for the hold to fall before its pixel-tap starts.
       Stays 0 in a follower.
   * - ``gather_req_valid``
     - 0 from edge 1. Requests not yet taken are dropped.
     - Only for descriptors taken after the reset, from edge r+7 at the
       earliest.
   * - ``gather_rsp_ready``
     - 0 from edge 1.
     - 1 from edge r+4 in a head. Stays 0 in a follower. The NPU must not
       answer a request made before the reset.
   * - ``weight_ready``
     - 0 from edge 1. Queued beats and partly loaded sets are lost, and both
       banks become FREE.
     - 1 from edge r+3, so the first beat is taken at edge r+4 and goes into
       a FREE bank. The NPU offers whole sets again, from a first beat.
   * - ``psum_valid``, ``psum_last``
     - 0 from edge 1. Results not yet taken are lost.
     - Only for pixel-taps that enter the engine after the reset.
       ``psum_last`` stays 0 until the first of them is queued.
   * - ``chain_in_data``
     - Ignored.
     - Beats sampled up to edge r+2 are dropped. The earliest beat that a
       follower can take is the one on the pins in the cycle that ends with
       edge r+3. From there beats are dropped until a valid beat with first
       arrives, which passes.
   * - ``chain_out_data``
     - Bits 71:68 (bank, last, first, valid) are 0 from edge 1. Bits 67:0
       carry no meaning while bit 68 is 0, and may still change for up to
       three edges with beats that were in flight.
     - Invalid until a valid beat with first has passed the select. In a
       follower a beat taken at edge r+3 is on ``chain_out_data`` from edge
       r+6. The engines east of it then discard their open pixel-tap with
       FRAME_ERROR.
   * - ``chain_hold_out``
     - 1 from edge 1.
     - 1 until CONFIG_LOADED is 1 and one weight set has completed, and
       then follows ``chain_hold_in`` and the tiles. With a 128-beat set
       taken from edge r+4 without a gap, it can fall at edge r+134 at the
       earliest.
   * - ``chain_hold_in``
     - Sampled, but the output is 1 regardless.
     - Used.
   * - AXI4-Lite
     - Works normally, and ``axi_clk`` keeps its phase. BUSY is 0 from edge
       2. From edge 4 the sticky STATUS bits and CONFIG_LOADED are 0, and
       APPLY_PENDING is 1 if the register block's apply toggle is 1. ACTIVE
       registers keep their values, except that an apply pending at edge 3
       loads them at that edge.
     - From edge r+3 CONFIG_LOADED is 1, APPLY_PENDING 0 and the ACTIVE
       registers hold the reloaded copy.
   * - ``axi_clk_phase``
     - Keeps alternating.
     - Keeps alternating.

A core reset alone keeps the mode and shape that software set, because the
copy is reloaded from the shadows. A read of STATUS or ACTIVE that executes
at or before edge r+3 still sees CONFIG_LOADED at 0, so software polls it
before it relies on the ACTIVE registers.

Register-block reset alone
--------------------------

The register block takes its reset at every ``axi_clk`` edge from edge 1 up
to edge r+1, that is from edge 1 or 2 up to edge r or r+1, whichever of each
pair is an ``axi_clk`` edge. It runs normally from the first ``axi_clk``
edge at or after r+2. A transfer can complete at the first reset edge or
before it and is then lost unless it has already executed.

.. list-table:: ``reg_rst_n`` asserted, ``rst_n`` high
   :header-rows: 1
   :widths: 22 38 40

   * - Port
     - During
     - After release
   * - ``axi_awready``, ``axi_wready``, ``axi_arready``
     - 0 from the first reset edge, 1 or 2.
     - 1 from the first ``axi_clk`` edge at or after r+2. An access offered
       in the first cycle after release is taken at the next ``axi_clk``
       edge, r+4 or r+5.
   * - ``axi_bvalid``, ``axi_rvalid``
     - 0 from the first reset edge. A response not yet taken is lost.
     - 0 until a new access executes.
   * - Register contents
     - CONTROL, SHAPE and CHANNELS take their reset values, and a pending
       apply is cancelled without a load.
     - Reads return those values. STATUS, sticky bits included, and the
       ACTIVE registers are unchanged.
   * - Core ports
     - Not affected.
     - Not affected.
   * - ``axi_clk_phase``
     - Keeps alternating.
     - Keeps alternating.

Both resets together
--------------------

Every row of both tables applies. In addition, if edge k is the first edge
at which both pins have been sampled low, the divider gate's enable is set at
edge k+1, so ``axi_clk`` has a rising edge at every core edge from k+2 and runs
at the core rate, ``axi_clk_phase`` is 1 in every cycle and the register block
takes its reset at every edge. If
edge r is the first edge at which either pin is sampled high again,
``axi_clk`` has rising edges at r+1, r+3, r+5 and so on, and
``axi_clk_phase`` is 1 in the cycles that end with them. The copy's
automatic load takes the shadows as they are in the cycle before it. After
both resets of 8 cycles these are the reset values unless a write has
executed in between, so the engine comes up as a follower with
CHANNELS = 16.

Tile ports
==========

``mac_tile`` has one clock and no handshake of its own except the result
queue. All pins are on the tile edge that faces the spine, on M4 and M5.
The budgets are the part of each path outside the tile and serve only to
constrain the tile on its own. They are estimates, and the flat timing of the
engine is the check.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 62

   * - Port
     - Dir
     - Width
     - Budget
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - 600 ps
     - Reset from the tile-half register, registered again inside
   * - ``scan_en``
     - in
     - 1
     - 600 ps
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - 2 ns in shift
     - Eight chains of at most 500 flops. ``scan_out`` is 0 in the RTL until
       scan insertion.
   * - ``op_data``
     - in
     - 72
     - 600 ps
     - Operand beat from ``op_s1`` (tiles 0 to 7) or ``op_s2`` (tiles 8 to 15)
   * - ``wr_valid``
     - in
     - 1
     - 600 ps
     - Write of this tile, decoded by the top
   * - ``wr_bank``
     - in
     - 1
     - 600 ps
     - Bank of the write
   * - ``wr_index``
     - in
     - 3
     - 600 ps
     - Row of the bank
   * - ``wr_data``
     - in
     - 64
     - 600 ps
     - Row data, weight layout of the specification
   * - ``res_valid``
     - out
     - 1
     - 500 ps
     - Result queue head is valid, from a flop
   * - ``res_data``
     - out
     - 112
     - 500 ps
     - Four 28-bit sums, lane o in bits 28o+27 to 28o. Lane 3 is 0 at OC = 3.
   * - ``res_pop``
     - in
     - 1
     - 600 ps
     - The collector takes the head in this cycle. Only while ``res_valid``.
   * - ``res_hold``
     - out
     - 1
     - 500 ps
     - Queue holds 3 or more entries after this cycle's push and pop
   * - ``frame_error``
     - out
     - 1
     - 500 ps
     - One-cycle pulse for each framing error

``wr_bank``, ``wr_index`` and ``wr_data`` are meaningful only with
``wr_valid``. The result queue holds 6 entries and is never pushed when full
as long as the hold is obeyed. ``res_data`` stays unchanged while
``res_valid`` is 1 and ``res_pop`` is 0, and keeps the last popped entry while
``res_valid`` is 0. A ``res_pop`` while ``res_valid`` is 0 is ignored.

The tile registers ``rst_n`` once. ``res_valid``, ``res_hold`` and
``frame_error`` are 0 from the second edge after ``rst_n`` is first 0 at the
tile pin, and the tile runs normally from the second edge after it is 1
again. ``res_data`` has no reset.
