=============
Design review
=============

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Findings R1 to R12 came from the first review. A second review of
the revised plan found cases 1 to 6. Checking the plan against the RTL as
built found cases 7 to 10, and a recount of the hold loop over the RTL's
registers left it at 29 edges. A reading of release 1.1 against the
interface specification found case 11, and readings of the sign-off method
of releases 1.2 and 1.3 found cases 12 to 14. A review of the plan of release
2.0, a new base of release 1.4's RTL laid out again for less power, found R17
to R21, and a reading of 2.0's weight banks against a reset of one engine in
a running row found case 15. Every fix below is part of the specification. Tests are runs of the engine testbench, and runs are steps of
the flow.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ready held low until the first beat of the other bank had passed
       every column select, an 8-pixel batch completed its 128-beat set at
       cycle 132, after the next batch started at 128. Channels 60 to 63
       read stale weights, or the error bit fired on legal traffic.
     - serious
     - Bank switches are decided where beats enter the spine, and the write
       path to each tile has the same latency as the operand path.
     - Test workload: 8-pixel batches, weights at the earliest cycle, 16
       cycles per pixel-tap, no error bit.
   * - R2
     - At OC = 3, one tile per beat with lane i = channel OC x t + i sent
       channel 3 twice and never sent channels 37 to 47.
     - serious
     - 16 beats per pixel-tap in tile order, lane 3 zero at OC = 3.
     - Test workload checks beat count, order and lanes.
   * - R3
     - Stopping ``axi_clk`` during a core reset let the master see an edge
       that the register block missed. An address handshake was lost and the
       master waited for ever, or a read was taken twice.
     - serious
     - The divider is reset only while both resets are asserted, with its
       gate open meanwhile. Both resets are synchronous to the core clock.
     - Test resets: ``rst_n`` in AXI4-Lite traffic at each divider phase,
       both resets at minimum length from a random state. Four-state reset
       run.
   * - R4
     - With 17 input channels the last group has one channel, so every beat
       completed a pixel-tap and the result queues needed about 25 entries.
     - serious
     - Pixel-taps start at least 16 cycles apart, and short groups are padded
       with invalid beats.
     - Test channels: 17 and 33 channels under random partial-sum stalls.
   * - R5
     - A reset of one engine left the engines east of it summing a
       pixel-tap whose first beats were missing, with no error. After a head
       reset, gather answers for old descriptors met new coefficients.
     - serious
     - Tiles ignore beats until a first after reset and discard a broken
       pixel-tap with FRAME_ERROR. An engine in reset drives its chain
       output invalid and raises its hold. Sets mark their last beat. The
       NPU resets its port ends with ``rst_n``.
     - Test resets: reset in mid pixel-tap with the chain input running, an
       access in the first cycle after it.
   * - R6
     - A channel-count write during traffic loaded at the first gap and
       misframed every later pixel-tap. A mode write reached followers at
       different pixel-taps.
     - serious
     - Shadow registers, copied into the core on APPLY when idle. The
       register-block reset clears only the shadows.
     - Test registers: writes and a register-block reset during traffic
       leave every result unchanged.
   * - R7
     - A divider flop, a bypass mux and an ``axi_clk`` subtree put the
       register block's flops at 640 to 770 ps, over 595 ps, or put the
       divider 60 ps outside the skew band.
     - serious
     - ``axi_clk`` comes from a clock gate on the trunk at the spine centre.
     - Run: insertion and skew check of the routed engine, register block
       included, at SS.
   * - R8
     - From the south-centre clock pin to a flop in a far corner is at least
       420 um. At about 1 ps per um the insertion came to 590 to 660 ps
       before OCV.
     - serious
     - Double-width trunk on M6 and M7, SLVT clock buffers allowed, OCV
       budgeted on its own line, trial tree before the outline is frozen.
     - Run: trial clock tree of one placed tile and of the top trunk.
   * - R9
     - Reading the sums of 16 tiles in parallel at the centre needed about
       1,050 horizontal wires at the cut beside it, against about 770
       tracks in 12 um.
     - serious
     - One registered column chain per half and one 112-bit bus per half.
       The hold is taken at the tile queues, so the chain does not lengthen
       the hold loop.
     - Run: global route of the engine with no overflow in the spine, and
       its congestion map.
   * - R10
     - Scan flops and the 8 to 24% of cells that the tree and repair add take
       a 47 x 95 um tile to 63 to 78% utilization.
     - serious
     - The outline is sized from the scan netlist's area grown by 10 to 20%,
       over 0.6, and sized again from the first full pass before freeze.
     - Run: utilization check of the placed and of the routed tile.
   * - R11
     - A 4-pixel batch switched banks after 64 cycles with only tiles 0 to 7
       written.
     - minor
     - The head waits until the named bank's set is complete. Followers set
       WEIGHT_INCOMPLETE.
     - Test short_batches: 4-pixel batches with the weight port slower than
       compute.
   * - R12
     - Smaller points: the hold passes two registers per engine, every port
       register needs the 50 ps window, chain hold at FF needs about 70 ps,
       sticky bits need a rule for set and clear together, gather positions
       are signed, readys must stay 0 until the last reset stage, follower load
       delays add up, and added stages change the hold loop and the write
       latency.
     - minor
     - All carried into the specification. Set wins over clear.
       Neighborhoods outside the image are still requested.
     - Tests stalls, registers, workload, resets and follower. Runs: port
       window and chain hold in the timing of the routed engine and of the
       abutted pair.
   * - 1
     - After one engine in a running row was reset, it forwarded the tail
       of a pixel-tap cut by the reset. The engines east of it returned
       sums of a partial pixel-tap with no error.
     - serious
     - After a core reset the chain output stays invalid until a beat with
       first arrives. The engines east of it then discard the open pixel-tap
       with FRAME_ERROR.
     - Tests resets and follower_reset.
   * - 2
     - A full channel group followed by a short one completes two
       pixel-taps as little as one cycle apart. Under a stall the result
       queues overflowed by one.
     - serious
     - The depth counts completions as c_i - c_0 >= 16i - 15. At most two
       follow the hold flag in the 29-edge loop, so RESULT_DEPTH is 6 with
       HOLD_LEVEL 3.
     - Test stalls: a stall at the change from a full to a short group.
   * - 3
     - The weight-ready rule could free a bank that held a set not yet used,
       so a set offered early overwrote it.
     - serious
     - Per-bank states FREE, LOADED and IN_USE. A set waits in the weight
       queue until its bank has been used and the other bank has since been
       entered.
     - Test weight_banks.
   * - 4
     - With a registered ready the next set started to pop two cycles after
       its bank became free, so reload could not be hidden at 8-pixel
       batches.
     - serious
     - The weight queue accepts the next set's first beats early, and the
       set-ready rule counts the last two beats still to pop.
     - Test workload at 8-pixel batches.
   * - 5
     - A one-cycle gap on a follower's weight port, legal for valid/ready,
       completed the set after the first beat naming its bank had arrived.
       The follower summed with stale weights and no error.
     - serious
     - An interface rule makes a follower's set gapless and starts it no
       later than 4n cycles after the head's. A late set sets
       WEIGHT_INCOMPLETE.
     - Test follower: a gap sets the bit, gapless sets at the bound are
       clean.
   * - 6
     - A follower reset alone rejoined the row with empty banks and a reset
       configuration, and computed the next pixel-taps with them.
     - serious
     - After a core reset the configuration copy is reloaded from the
       shadows, so the mode is kept, and the hold stays raised until that
       is done and one weight set is loaded.
     - Test follower_reset.
   * - 7
     - Behind a port register the registered ready must count the beat in
       flight. A 2-entry gather response queue then showed ready in every
       other cycle, and a 16-beat pixel-tap took 32 cycles.
     - serious
     - The gather response queue has 3 entries.
     - Test workload: 16 cycles per pixel-tap.
   * - 8
     - The configuration copy has no reset, so before its first load the
       mode bit was unknown and the select passed unknown beats into the
       spine and the bank states.
     - minor
     - The select output is held invalid while CONFIG_LOADED is 0.
     - Four-state reset run.
   * - 9
     - The STATUS clear is held for one ``axi_clk`` cycle, which is two core
       cycles. Applied in both, it cleared an error that was set in the
       first of them and never read.
     - serious
     - The core applies the clear once, in the cycle in which the divider's
       enable is 1.
     - Test registers.
   * - 10
     - A register-block reset that cleared the register block's apply toggle
       while the core's toggle was 1 made an apply pending, and the core
       loaded the reset shadows into a running engine.
     - serious
     - The register-block reset sets the register block's toggle to the
       core's toggle, which cancels a pending apply and never causes a load.
     - Test registers: a register-block reset during traffic.
   * - 11
     - A register-block reset that reached the register block at the core
       edge at which the core served a pending apply copied the core's
       toggle from before that edge. The toggles differed again, and the
       core loaded the copy a second time, from the reset shadows, so a
       head became a follower. The automatic load after a core reset met
       the same race on the register block's first reset edge. Found in
       release 1.1.
     - serious
     - The register-block reset takes the value that the core's toggle
       takes at the same edge. Made in metal with spare cells on the 1.1
       base layers, with the ID's REVISION raised to 0x02.
     - Test register_reset_apply, which fails on release 1.1.
   * - 12
     - The tile's timing views were written with wires estimated at
       placement, and nothing compared them with the routed tile, while the
       engine's sign-off, synthesis and views timed all sixteen tiles through
       them. They put arcs up to 25 ps from the routed tile and gave each
       tile's ``scan_en`` 4.2 fF in place of 21.6 fF. Found in release 1.2.
     - serious
     - The views are written from the extracted routed tile, with inputs
       that share a net timed one at a time. The six tiles' ``scan_en`` pins
       that this put over their slew limit are driven by spare buffers in
       release 1.3.
     - ``make model-check-tile`` at SS, TT and FF, 10 ps, with a fault;
       ``make edge-classes``.
   * - 13
     - Flat timing of the engine checked slack only. The six tiles'
       ``scan_en`` pins switched with up to 0.57 ns of slew at SS in releases
       1.0 to 1.2, against 0.248 ns, and the tiles' own sign-off assumed a
       BUFx4 at every input. Found in release 1.3.
     - serious
     - Flat analysis checks transition and capacitance on every net at SS in
       both modes against the engine's bars, and each tile input's flat
       transition against the slew that the tile's sign-off assumed.
     - ``make flat-electrical``, which fails on the 1.2 layout and on a
       weakened tile-pin driver (``runs/15_release_1_4.rst``).
   * - 14
     - The views of both levels were of functional mode only, so the
       engine's shift sign-off never timed ``scan_en`` into the tiles (1,107.6
       ps optimistic against flat), and the engine's views gave the NPU no
       setup or hold on ``scan_en`` and ``test_mode``. Found in release 1.3.
     - serious
     - The tile's views carry ``scan_en`` and serve both modes. The engine
       has shift views with ``scan_en``, ``test_mode`` and every ``scan_in``
       bit, which the abutment check's shift sessions use.
     - ``make model-check`` and ``model-check-tile`` in both modes, with
       faults; ``make edge-classes`` in shift mode by class
       (``runs/15_release_1_4.rst``).
   * - R17
     - A new base whose RTL changed would read 1.4's ID under the locked
       testbench, so software could not tell the parts apart.
     - serious
     - Release 2.0 keeps ``rtl/`` as at 431956a, so its function, register
       map and ID (0x44434E04) are 1.4's. REVISION values are shared by both
       bases, and a later metal fix of either takes the next unused value.
     - The sign-off command's ``rtl`` and ``equiv`` checks of 2.0's netlists
       against that RTL; the ``registers`` run reads the ID
       (``runs/16_release_2_0.rst``).
   * - R18
     - The engine's power on a test other than the workload would count
       each tile at its workload power.
     - moderate
     - Each test's engine run names the tile's run of that test as the
       tile's report, and tile and top are tabulated apart.
     - ``runs/16_release_2_0.rst``, power on the other tests.
   * - R19
     - Power keys (``macro_mw``, a window) or the constraints' loads could
       meet the goal with no change to the design.
     - serious
     - The ``[power]`` tables keep 1.4's keys, and no constraint, load or
       driver changes. The goals stand in each level's configuration.
     - ``signoff/*.toml``; ``constraints/`` equal to 431956a.
   * - R20
     - Spending setup slack to zero leaves no room for a metal fix with a
       spare gate.
     - serious
     - A setup floor of 32 ps at SS, one SLVT spare driving 20 um of wire,
       which power recovery keeps with 5 ps to spare, at both levels and
       flat.
     - ``checks/floor/spare_floor.py``; ``make flat-timing``, which fails
       under the floor, with a fault.
   * - R21
     - A change of macro, cell or pin name would break the drop-in.
     - serious
     - Names, pins, pin shapes and pin order stay as in 1.4, and the views
       carry the release as a property.
     - ``make views-unchanged`` against 1.4's views rebuilt from their
       commit, with a renamed macro among its faults.
   * - 15
     - A follower beat that reached a bank whose set was still loading left
       the bank FREE, so the set became LOADED when it completed and the next
       run on that bank read it. Every later run in that follower then read
       the set of the run before it, with no error bit. A late set caused it,
       and so did the recovery after a reset of one engine, in which the set
       to offer first depended on the hold and on the beats on the chain,
       which the NPU cannot see. After a head reset, pixel-taps sent again
       met followers whose banks had moved on. Found in release 2.0.
     - serious
     - Each bank counts the runs that named it while it was FREE, and a set
       that completes goes to the oldest of them (release 2.1, ID
       0x44434E05). After a reset of one engine the NPU resets the row and
       restarts from the smallest count of complete pixel-taps, keeping one
       set of sums for every pixel-tap.
     - Test row_reset, which fails on the weight loader of release 2.0.
