Arklow-TRA design review
========================

Before design work the plan was worked through with concrete cases against
the requirements, and every fault that could be shown with a failing case was
fixed in the plan. The first round, on the architecture, gave DR-01 to DR-13.
A second round gave R2-1 to R2-6, and three open points (OP-1 to OP-3) came up
while the plan's sizes were derived. The protocol models then gave M-1 to
M-5, and W-1 to W-28 are weaknesses found by reasoning, by the runs and by the
tests since, each with its state in the last column.

Partition tests run as ``tra_part_tb +test=NAME`` and top tests as
``tra_top_tb +test=NAME``, both through sign-off's bench check. The results
are those of both testbenches on the RTL as it now stands, with
``PENDING_DEPTH`` at 12, unless a row says otherwise. All 24 runs pass at
depth 12, after the benches were brought to that depth (W-6) and the record
staging overflow that the top's strengthened loss run found was fixed
(W-8).

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 7 24 24 21 18

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Result
   * - DR-01
     - serious
     - The merge ordered records by (time, channel, PC) and released one per
       channel per cycle. At full load with both PCs of every channel
       finishing in the same cycle, about 2 records left per cycle against 16
       arriving.
     - The merge orders by (time, PC, channel), which keeps (time, PC) order
       within a channel, so channel ordering and data lanes are unchanged.
     - ``tra_top_tb +test=workload`` (mixed phases) and ``+test=wrap``
       (PCs aligned)
     - Pass. 16.000 pairs per cycle, no loss.
   * - DR-02
     - serious
     - At D = 24 and a read latency of 47, command i + 24 reached the slot of
       command i in 3 cycles while burst i took 5 to pair, so every
       transaction found its slot taken twice.
     - A burst reads its slot in the cycle after its tap register, ahead of
       the check stage. The registers refuse a latency above 2 x D - 1.
     - ``tra_part_tb +test=maxlat``, ``tests/sim/depth`` (back to back at
       latency 2 x D - 1 at D = 12 and 32), the range checks of
       ``tra_top_tb +test=csr``
     - ``maxlat`` passes at RL = WL = 23. The range checks pass.
       ``tests/sim/depth`` passed at 12 and 32 when it was added and has not
       been rerun on the RTL as it now stands.
   * - DR-03
     - serious
     - With the slot taken as (time / 2) mod D on the 32-bit count, slots 0
       to 7 came back after 16 cycles at the wrap (2^31 mod 24 = 8), and
       legal commands collided. A plain compare also stalled the merge at
       the wrap.
     - A ring pointer advances one slot every two bus clocks and the slot is
       chosen relative to it. Every time compare is modular.
     - ``tra_part_tb +test=wrap`` and ``tra_top_tb +test=wrap``, starting
       ``tap_time`` a few hundred counts below the wrap
     - Both pass.
   * - DR-04
     - serious
     - With the ring counted in core cycles and latencies in bus clocks, a
       4:3 ratio at D = 12 accepted 23 bus clocks (30.7 core cycles) against
       a 24-cycle ring, and legal reads collided.
     - All protocol time is in bus clocks. ``tap_time`` is the bus-clock
       count, and the ring advances every two bus clocks.
     - ``tra_part_tb +test=ratio`` with ``+ratio=43``, ``54`` and ``21``,
       ``tra_top_tb +test=ratio43``, ``ratio54`` and ``ratio21``, all at the
       largest latency
     - All pass at 23 bus clocks.
   * - DR-05
     - serious
     - With the record queue one entry from full, both PCs of a channel saw
       room in the same cycle, both bursts went to the buffers and one record
       was lost. The data lane then ran one burst ahead of its records for
       good.
     - Credits are taken at pairing, counting both PCs of a cycle and
       everything past pairing. A transaction without a credit is lost whole
       and counted.
     - ``tra_part_tb +test=credit`` (credits withheld, PC 0 takes the last
       one) and ``tra_top_tb +test=loss`` (record lane stalled until loss)
     - Both pass. Every delivered record matches its burst, and ``LOSS``
       equals what was lost.
   * - DR-06
     - serious
     - A core reset at full load dropped records still inside while their
       bursts were already on the data lane, or the reverse. After release
       every record met the wrong burst, and the lane rotation restarted
       unannounced.
     - An epoch bit outside the core reset toggles as each core reset ends.
       It rides on every record and on ``trace_data_epoch``. The writer
       matches within an epoch, and the rotation restarts at lane 0.
     - ``tra_top_tb +test=reset_record`` and ``+test=reset_data`` (core reset
       in mid-traffic with a stalled record or data lane),
       ``tra_part_tb +test=reset``
     - All pass.
   * - DR-07
     - serious
     - At D = 24 and a latency of 40, the bursts of commands stamped before
       reset release or capture enable found no command, about 20 false
       records per PC and 640 in all at every start.
     - For 2 x D slots after release or enable, a burst without a command is
       counted as start-up loss and gives no record.
     - ``tra_part_tb +test=start`` (enable in mid-traffic, then a core
       reset), ``tra_top_tb +test=capture``
     - Both pass.
   * - DR-08
     - serious
     - The clock divider had no workable reset. Without one it stayed X in
       four-state simulation. The core reset would stop ``ctrl_clk`` and
       freeze an AXI access, and the control-domain synchronizer would
       deadlock at power-on because it needs the divider's edges.
     - A third ``reset_sync``, on ``core_clk`` and fed by ``ctrl_rst_n``,
       resets the divider. ``ctrl_clk`` stops only during a control reset.
     - ``tests/xprop`` (four-state power-on of ``tra_top``),
       ``tra_top_tb +test=reset_data`` (AXI write across a core reset)
     - Both pass on the RTL, and both bad-input cases of ``tests/xprop``
       fail as they should (W-7).
   * - DR-09
     - serious
     - Two records of one channel and time left one cycle apart, so the worst
       case was 16 cycles with no margin. One more record in that channel
       made 17, and at full load the backlog never drained.
     - Channel ordering is the partition's output register. Each PC makes at
       most one record per slot, errors are flags, second bursts are dropped
       and counted, and time markers use idle cycles only.
     - ``+test=workload`` at both levels, ``tra_part_tb +test=storm``,
       ``tra_top_tb +test=errors`` (error storm with backpressure)
     - All pass. Largest latency 6 cycles to ``rec_valid`` and 14 to
       ``trace_rec``, against 16.
   * - DR-10
     - serious
     - With the clock on a trunk from the west, partition 3's tap flops and
       the east trace registers sat 135 to 205 ps later than partition 0's.
       Flat hold at the taps failed on the late side and trace setup on the
       early side.
     - The clock is buffered to the die centre and distributed with matched
       branches. Port registers are held within 30 ps of their level's mean,
       and flat timing holds tap flops and trace registers to one mean.
     - Flat timing at SS and FF, with the spread of port-register arrivals
     - Not run. It needs the top's clock tree and comes with the first full
       pass.
   * - DR-11
     - serious
     - Four 33.25 um buffers across a 159 um partition left pin channels of
       at most 13 um. Lane pins above them put 648 pins where 316 fit on
       alternate M3 and M5 tracks, next to about 850 buffer wires.
     - Lane and record pins are spread along the whole north edge on M5.
       Buffer channels are sized from the wires that they carry.
     - Trial global route of the placed partition (runs P4 and P5), the
       floorplan check of pin sides and density (``make tra_part-check``)
     - No overflow with the 21.44 um channel (P4), against 5,045 with
       14.31 um (P5). The routed partition has no overflow and no router
       violation (R4, R7), and sign-off's routing and DRC checks pass on R7.
   * - DR-12
     - serious
     - A 159 x 226 um partition put 12,700 um2 of cells in 21,600 um2 outside
       the macros (59%), and the 672 x 110 um strip held its cells at 22%
       utilization, so the die was 43% used.
     - The flow derives the partition core from its netlist at 66% with an
       allowance for repair, and the die from the 2:1 rule.
     - Utilization of the routed partition (66% +/- 2)
     - 64.9% after routing (R9, ``make tra_part-routed``), 65.8% in R7 and
       66.7% in R4.
   * - DR-13
     - minor
     - SRAM inputs need 50 ps of hold plus 8 ps of uncertainty against 31 to
       40 ps of flop clock to output at FF, on about 3,200 inputs per
       partition. The SRAM views are typical only.
     - Hold buffers are counted in the cell and channel budgets. Figures that
       rest on the SRAM views are marked as estimates.
     - Hold at FF in the sign-off of each level, with the hold-buffer count
     - Partition: hold met in sign-off at every corner in both modes, worst
       +1.9 ps, with 11,651 hold buffers in the routed layout (fifth
       sign-off run, R9; 12,453 in R7). Estimate: it rests on the SRAMs'
       typical views.
       Top: not yet signed off.

One case was not taken. It computed tap hold with the whole clock insertion
delay against a 300 ps minimum input delay. The minimum input delay is zero
and budgets count from the mean clock arrival, so only the spread between
sinks matters, which DR-10 covers.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 7 24 24 21 18

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Result
   * - R2-1
     - serious
     - A command-without-burst record timed by its expected time could leave
       after a later burst record of the other PC. The channel then ran out
       of order and the merge hung.
     - The record is decided in the first core cycle of the slot's last bus
       clock (2j + 1) and timed by that clock, at the same stage as a burst
       pairing. A burst of time 2j + 1 in that cycle pairs instead.
     - ``tra_part_tb +test=storm`` (requires a PC 0 command without burst
       beside a PC 1 record of one time), ``tra_top_tb +test=errors``
     - Both pass.
   * - R2-2
     - serious
     - A merge that released one record per channel per cycle fell to about
       10.7 records a cycle when channels differed in phase.
     - The merge ranks 32 candidates, up to two per channel, and releases
       only records earlier than every channel's third record.
     - ``tra_top_tb +test=workload`` with channels in mixed phases, and
       ``+test=mixed_phase`` with random phases (W-18)
     - Pass. 16.000 pairs per cycle.
   * - R2-3
     - serious
     - Two core resets without traffic between them toggled the epoch back to
       its old value, so the writer kept the old stream's unmatched bursts.
     - The epoch is driven on ``trace_data_epoch`` in every cycle, and every
       change starts a new epoch for the writer.
     - ``tra_top_tb +test=reset_record``, second part (two resets, no
       traffic between, two changes required)
     - Pass.
   * - R2-4
     - serious
     - A control reset could cut a ``ctrl_clk`` pulse short, or stop
       ``ctrl_clk`` before the CSRs had an edge with reset asserted.
     - The divider is stopped low by a synchronous clear 12 core cycles after
       the synchronized request and restarts 8 core cycles before the
       control domain's reset request releases.
     - ``tra_top_tb +test=ctrl_reset`` (control reset in mid-traffic, clock
       stop checked), ``tests/xprop``
     - ``tests/xprop`` and ``ctrl_reset`` pass.
   * - R2-5
     - serious
     - A merge window counted in bus clocks took more than 16 core cycles at
       lower pin rates (two core cycles per bus clock at 2:1).
     - A record is mature when its time is not later than ``tap_time``
       delayed by ``HORIZON_DELAY`` (9) core cycles, so the latency is the
       same at every ratio. This replaces the creation stamp of the plan.
     - ``tra_top_tb +test=ratio43``, ``ratio54`` and ``ratio21``, with the
       16-cycle limit checked on every record
     - All pass.
   * - R2-6
     - serious
     - Capture disable during traffic gave false burst-without-command
       records for the commands refused after the disable.
     - A burst without a command that arrives ``min(RD_LATENCY,
       WR_LATENCY) - 2`` bus clocks or more after the disable is counted as
       stop loss and gives no record. The margin of 2 comes from M-1.
     - ``tra_part_tb +test=stop``, ``tra_top_tb +test=capture``
     - Both pass.

Open points
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 7 24 24 21 18

   * - No.
     - Severity
     - Failing case
     - What was done
     - Test or run
     - Result
   * - OP-1
     - serious
     - Both PCs of a channel create records in two consecutive cycles at a
       slot boundary (two missing bursts at 2j + 1, then two bursts at
       2j + 2). Four records reach channel ordering in two cycles, so two
       wait and the last is two cycles late. A one-entry hold loses one.
     - Channel ordering holds two records. ``HORIZON_DELAY`` includes its two
       cycles, so no record of a time can arrive after that time matures, and
       an assertion in ``ts_merge`` fails if one does.
     - ``tra_part_tb +test=workload`` (random phases on channel 3) and
       ``+test=storm``, ``tra_top_tb +test=errors``
     - All pass. The workload run measures the two-cycle wait (6 cycles to
       ``rec_valid``). The assertion fired in a trial with
       ``HORIZON_DELAY`` set to 8.
   * - OP-2
     - serious
     - The top holds about 36,000 flops (the merge queues alone 16,384)
       against 8 chains of at most 2,000.
     - The top has 20 chains of its own (84 scan ports in all), each within
       one clock domain, and every ``scan_out`` is gated by ``scan_en``.
     - ``tests/scan`` on the placed top, the floorplan check's chain rules
       and its bad case ``tests/cases/floorplan_top_scan``
     - Pass on run T8: 84 chains of 168 to 1,299 flops. The top as built
       (31,850 registers at synthesis) has not been stitched yet.
   * - OP-3
     - serious
     - With the beat buffers at the north edge and their registers below,
       about 2,760 wires cross the lower row in each column against 1,785
       vertical tracks.
     - The flow sizes each buffer channel from the wires of its facing pair
       (21.44 um). The buffers stay at the north edge with no separate band.
     - The DR-11 runs
     - As DR-11. Detailed route not run.

Protocol models
---------------

The message model (``cmd_burst``, 23,533,594 states in 186 s) and the two
runs of the pipeline model (``tracker``, 6,554,048 states in 208 s, and
``ring``, 2,862,720 states in 82 s) end with no error. Each finding below was
a counterexample of an earlier form of the models, and ``make -C model
counterexamples`` keeps each one failing.

.. list-table::
   :header-rows: 1
   :widths: 6 7 24 24 21 18

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Result
   * - M-1
     - serious
     - Stop-loss margin. Capture is disabled at bus clock t, and a write
       stamped t - 1 is presented in the next bus clock and refused. Its
       burst arrives at t + 7 with ``WR_LATENCY`` 8, inside the margin, and
       gives a false burst-without-command record.
     - Stop loss from ``min(RD_LATENCY, WR_LATENCY) - 2`` bus clocks after
       the disable, in the interface and the partition RTL.
     - ``tra_part_tb +test=stop`` (a late write within two clocks of the
       margin), ``tra_top_tb +test=capture`` (reads stamped one clock back
       across the disable), the reference model's tests
     - Both testbench runs pass, and each failed on a copy of the RTL with
       its fault planted.
   * - M-2
     - serious
     - Second burst after a pairing. A burst at 2j pairs and clears the slot,
       and a second burst at 2j + 1 then gives a second record for the slot.
     - A per-PC flag marks a burst already seen in the current slot. The
       second burst is counted in ``DROP`` only, even in a start or stop
       window.
     - ``tra_part_tb +test=storm`` and ``+test=stop`` (after a pairing, in
       both windows), ``tra_top_tb +test=capture``
     - All pass.
   * - M-3
     - serious
     - Pointer and time from different stages. When the bus clock holds for
       a core cycle, a read stamped in an odd bus clock is written one slot
       early, over the command of the slot before it.
     - The ring pointer and ``now`` of the slot index come from one stage.
     - ``tra_part_tb +test=ratio`` at the three ratios, ``tra_top_tb
       +test=ratio43``, ``ratio54`` and ``ratio21`` at the largest latency
     - All pass.
   * - M-4
     - serious
     - Auto-precharge against a later activate. A read with auto-precharge
       closes its bank at the edge at which an activate of the next cycle
       opens it. Applied last, the close leaves the bank closed.
     - The auto-precharge is applied before the row command of the same edge.
     - ``tra_part_tb +test=tracker`` (read with auto-precharge, activate,
       read), ``tra_top_tb +test=errors`` (the same on PC 11, bank 7)
     - Both pass.
   * - M-5
     - minor
     - Tracker without bypass. An activate and a read of one bank in one
       cycle meet at one edge of the register file, which returns the old
       word.
     - The bypass of the plan, confirmed by the model.
     - ``tra_part_tb +test=tracker`` (activate or precharge and a column
       command on one bank in one cycle)
     - Pass.

Weaknesses found since
----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 22 17 18

   * - No.
     - Severity
     - Weakness
     - Fix
     - Test or run
     - Result
   * - W-1
     - minor
     - The merge keys are 6-bit distances above a base, so the order is exact
       only for live times less than 2^21 bus clocks apart. Records held in
       the block longer, behind a record lane stalled for 1.5 ms, can leave
       out of order.
     - None. The interface states the limit.
     - None. ``tra_top_tb +test=loss`` stalls a lane far less.
     - Not tested.
   * - W-2
     - minor
     - A sparse backlog (old records far apart in time, after a long stall)
       drains at about one group of times per refresh of the merge base,
       not at 16 records a cycle.
     - None.
     - None
     - Not measured. Dense backlogs drain at the lane rate in the stall runs.
   * - W-3
     - serious
     - The record credit loop has no spare cycle. One more cycle between
       pairing and release loses transactions at full load.
     - None. Any later stage in the loop needs more credits and deeper
       queues.
     - ``tra_top_tb +test=workload`` allows no loss, so it fails if the loop
       grows
     - A trial with one more cycle lost 84 and 736 transactions in two
       full-load patterns.
   * - W-4
     - minor
     - A release of more than 16 records spreads over two crossbar cycles and
       skips the next decision. The skip is decided from the count of mature
       candidates, an upper bound, so a decision of 16 or fewer can skip too.
       A load that keeps many mature candidates behind one channel's third
       record could lose up to half its decisions.
     - None.
     - None targeted
     - No throughput loss in ``tra_top_tb +test=workload``.
   * - W-5
     - serious
     - The top synthesizes at 133,899 cells, above the about 110,000 cells a
       level that sign-off fits on this machine, and the block places at
       about 455,700 against the planned 325,000.
     - None yet. Depth 12 is the nearest depth, and the top does not depend
       on it.
     - Depth study S12 to S24, run T8, trial synthesis and placement of the
       top as built
     - Open. See the plan, section Sizes.
   * - W-6
     - serious
     - The testbenches still assume depth 24 in places. ``tra_part_tb`` has
       its own ``DEPTH`` of 24, so ``maxlat`` and the ``ratio`` runs drive a
       latency of 47 against the RTL's 23, and ``stop`` places its bursts
       around a window of 2 x 24 slots. ``tra_top_tb +test=csr`` writes
       ``RD_LATENCY`` 25 and 26, which depth 12 refuses. ``capture`` and
       ``ctrl_reset`` count second bursts and stop loss that depth 12
       places differently, which was not traced further.
     - Fixed. Every depth-dependent value of each bench comes from one
       constant of 12, and the top's bench also checks it against ``ID``.
     - The five partition runs and three top runs named
     - All pass at depth 12.
   * - W-7
     - serious
     - The bad-input case ``trace_out_valid_reset`` of ``tests/xprop``
       patches the ``trace_out`` branch without a skid, which no lane uses
       since every data lane got its slice. The check then passes, so the
       case fails and so does ``make -C tests/xprop``.
     - Fixed. The unused branch is gone and the case removes the reset of
       the slice's output valid.
     - ``make -C tests/xprop``
     - The check passes on the RTL, and both cases fail as they should (128
       and 386 unknown or high samples).
   * - W-8
     - serious
     - The staging counted one record of its read word as room for the RAM,
       but a write wins over the read of the cycle in which that record
       leaves, so under random backpressure the RAM was written while full
       and records were overwritten. The ``rec_stage`` assertion fired on
       lane 8 once the top's loss run released every lane into 30% random
       backpressure.
     - Fixed. Room counts the RAM and the pair half only.
     - ``tra_top_tb +test=loss`` at the default seed and seeds 1 and 9
     - Failed before the fix, pass after it.
   * - W-9
     - serious
     - The reset bounds (1480 ps to each partition pin, 250 ps inside the
       partition, nothing from below) let the six core synchronizers see a
       release up to about 2.3 periods apart, where the interface promises
       one cycle. On assertion the levels kept a common edge in reset only
       because of the minimum reset width of 4 core cycles, which nothing
       recorded.
     - The bounds hold one period less the clock spread and the setup
       uncertainty: 688 ps from ``core_rst_n`` to every first stage, split
       into 538 ps for the top's wire to each partition pin and the
       partition's 150 ps, in both modes. The plan, section Resets,
       derives them and records the width dependency, which now leaves at
       least two common edges in reset.
     - Both levels' SDCs read by the timer on the synthesized netlists;
       the layouts of R12 and T53, with ``make flat-timing`` on the whole
       path
     - Met. Inside R12 the path to the first stage has 36.9 ps in hand at
       sign-off. Flat timing of T53 with R12 at SS brings the reset to the
       six first stages between 190.0 ps (``u_counter_sync``) and 618.4 ps
       (partition 3), 49.5 ps inside the 688 ps bound, so they lie 428 ps
       apart. On T54 sign-off's timing run meets the top's 538 ps bounds with
       106.2 ps in hand at partition 3 and 103.2 ps at the top's own first
       stage, and the whole paths have not been read by flat timing. The
       testbenches and ``tests/xprop`` simulate the RTL without wire delay.
   * - W-10
     - serious
     - A trace ready input has 400 ps outside the block, and its budget
       counts from the top's mean clock arrival, so the 5% derates act on
       the whole 640 ps of insertion delay. The slice's clock gate also
       asks for 70 ps of setup at SS and is clocked about 70 ps ahead of its
       registers. That leaves about 105 ps for the ready to reach the
       gates, against 150 to 180 ps of port, buffer and enable logic.
     - None yet. A shorter top tree, or a slice whose ready reaches no
       clock gate, would close it (runs/top-port-window.rst).
     - Runs T17 to T21, T30 and T33, and the top's sign-off
     - Open: -41.7 ps after routing in T33.
   * - W-11
     - minor
     - In the partition's fifth and sixth sign-off runs, mutant 91 of the
       control sample survives. It holds the enable of the reset write to
       channel 1's burst credit count at 1. The count write comes after it
       and wins out of reset, so no output changes, but sign-off's prover
       does not settle it on a design of this size.
     - None in the RTL. The directed run ``burst_credits`` checks each
       PC's burst credits exactly, and fails on copies whose reset value is
       65, 63 or 0.
     - ``tra_part_tb +test=burst_credits``, and sign-off's mutants check
     - Survives as an equivalent mutant. The check passes with 17 of 20
       control mutants caught (runs/part-signoff.rst, sixth run).
   * - W-12
     - serious
     - The layout stages time SS and FF in one session, where the divided
       control clock takes the slow corner's latency up to its divider at
       FF too. Hold repair then buffered core-to-control paths that hold at
       FF (run T36: -329 ps of setup at SS behind them) and left a real
       control-to-core miss (-5.8 ps at FF).
     - The stages with both corners leave the core and control crossings
       out of hold repair, and the fast-hold stage repairs them on the
       routed top with FF alone. It repairs no other path, since it cannot
       see setup at SS (run T40).
     - Runs T36, T40 and T41, and the top's sign-off
     - See runs/top-crossing-hold.rst.
   * - W-13
     - serious
     - The top's static IR drop in T40 is 42.9% on VDD and 34.0% on VSS
       against 1%. Each bump feeds a 1.6 um M9 strap (0.4 ohm a square in
       sign-off), and the M8 straps ran 17 um from the bump rows, so each
       bump's current ran that far along M9 (40 mA in one strap).
     - M8 straps under the middle of each bump row and halfway between
       rows (run T42). Then (run T45) the partition's supply pins cut into
       2.7 um pieces in its abstract, since the analysis drew each
       partition's current at the centres of its 33 full-width pins; M8 and
       M9 filled, M5 every 2.7 um and M7 every 10.8 um in the strip; and
       the strip's straps taken to the staging memories' edges, which gives
       the trace band's first rail over each memory its vias. Each bump
       now feeds its stripe every 2 um along the pad. In run T49 the grid
       ECO stage lays M9 again as 1.7 um pairs every 5.4 um on the
       finished layout (in the floorplan, run T47, they changed the
       routing), and the bumps stand on a 32.4 um grid.
     - Sign-off's ir check on T40, T42, T45, T48 and T49; trials on T42's,
       T48's and T49's layouts (runs/top-ir-trials.rst)
     - Closed: the ninth sign-off run (T49) reads 0.69% on VDD and 0.88%
       on VSS (1.36% on VDD in T45, 13.1% in T42).
   * - W-14
     - serious
     - In shift mode the control registers take the core clock through the
       clock mux's test input, which the tree builder hung on a leaf of the
       core tree, so they were clocked about 170 ps late. Shift mode also
       times the registers' data pins, and shift-mode hold repair put 172 ps
       of buffers on a core-to-control path (T45: -44.0 ps of setup at SS in
       sign-off).
     - The test clock stage moves the test input onto the divider's clock
       net behind delay buffers, within 7 ps of the functional input, on the
       routed top (run T46). The top's shift-mode slew repair opens only
       nets whose loads are all scan pins.
     - Runs T45 and T46, and the top's sign-off (runs/top-signoff.rst,
       seventh and eighth runs)
     - See the top's sign-off runs.
   * - W-15
     - minor
     - Sign-off's mutants check at the top leaves mutant 99 alive:
       ``write_strobe`` held at 1 for counter 37 (``START_LOSS[9]``), so
       that counter takes the written value in every cycle while it is the
       last counter written. No top test writes a counter and then counts
       into it while no other counter is written after it, except
       ``ROW_PARITY[2]`` and ``ROW_PARITY[7]`` in ``csr``.
     - The csr run now goes on with ``test_counters``, which writes each
       of the 64 counters in turn, makes it count (row parity errors,
       bursts without command after a capture enable or disable, second
       bursts, and credit loss behind a stalled data lane on the counter's
       channel) and reads it back before the next write. The sign-off
       design check allows twelve bench runs, so it joins the csr run
       rather than taking a run of its own. With the mutant put on each of
       the 64 counters in turn, the test fails at that counter.
     - ``tra_top_tb +test=csr``; the top's sign-off mutants check
       (runs/top-signoff.rst)
     - Closed. Sign-off's bench, coverage, gate-level simulation and
       mutants checks with the new test, on T49's netlists: 30 of 30
       mutants and 19 of 20 in control logic caught, 99 among them, with
       97 (W-16) the only survivor.
   * - W-16
     - minor
     - Mutant 97 survives too: the load enable of the second held entry of
       a channel's record order (``chan_order``) inverted where two entries
       are held. It changes the output only if a record arrives while two
       are held. Two entries are held only after both PCs sent records in
       two cycles in a row, the second of them the first cycle of a slot;
       by the slot rule (one record per PC a slot of two bus clocks)
       neither PC sends in that slot's second cycle, and one entry has left
       by the next slot.
     - None: the mutant is equivalent under the tap contract.
     - The top's sign-off mutants check (runs/top-signoff.rst, ninth run)
     - Closed by reasoning. No assertion checks the invariant yet.
   * - W-17
     - minor
     - The port clock stage collected the top's port registers through
       buffers only, while flat timing takes every register on a timed
       path from or to a trace port. On T50 the stage therefore left the
       skid valid register of data lane 14 alone on its leaf, 37.9 ps
       before the common mean of the tap and trace registers at SS.
     - The stage takes every register on a timed path from or to a trace
       port (T52).
     - ``make flat-timing`` on the tenth top sign-off run, and on T52's
       extraction
     - Fixed in the flow: on T52 the trace registers lie within -17.5 and
       +26.0 ps at SS. The row flat_timing_spread stays in signoff/pending
       until T52 has a whole sign-off run.
   * - W-18
     - serious
     - At full load with each PC's burst in either bus clock of its slot at
       random, one bus clock brought more than 16 records to maturity. That
       decision took two crossbar cycles and skipped the next, so each later
       decision released what two cycles brought and the backlog never
       drained. Records waited longer than the 12 record credits allowed,
       and 64 to 1,109 of 9,800 transactions were lost. The skip also
       followed the mature candidates, not the releases. R2-2 had been
       closed on one fixed phase pattern.
     - 14 record credits and 14 merge queue entries per channel. The merge
       holds a decision only when it released more than 16 records.
     - ``tra_top_tb +test=mixed_phase``, first in the run
       ``mixed_phase,errors``
     - Failed before the fix (1,054 of 9,600 lost at the default seed),
       passes after it at seeds 1 to 8. The fault shows on about half of
       the phase draws (11 of 20 seeds before the fix).
   * - W-19
     - serious
     - A data lane stalled for 128 cycles at full load lost 4 transactions,
       because the burst credits came back only when the lane took a burst,
       so the bursts between pairing and the lane held credits when the
       stall began.
     - A burst credit returns when the burst moves from the beat buffer's
       memory to its prefetch, and the lane's order queue holds one entry
       for each burst in the memories and prefetches.
     - ``tra_top_tb +test=lane_stall`` (run ``loss,lane_stall,second_burst``),
       ``tra_part_tb +test=lane_stall`` (``make test-part``)
     - Failed before the fix (4 lost), passes after it. With the four-entry
       prefetch of W-27 this pattern loses nothing up to 132 cycles and 2
       transactions at 134, at both levels.
   * - W-20
     - serious
     - A second burst in a slot, and a burst taken while capture was off or
       counted as start-up loss, blocked the beat buffer's read. With a
       burst in every cycle PC 0's buffer never read, and about 130 first
       bursts were lost.
     - Only a burst that pairing writes blocks the read.
     - ``tra_top_tb +test=second_burst`` (run ``loss,lane_stall,second_burst``),
       ``tra_part_tb +test=second_burst`` (``make test-part``)
     - Failed before the fix (64 records, ``LOSS[0]`` = 136), passes after
       it.
   * - W-21
     - minor
     - Capture disabled inside its start-up window restarted the window
       count and ended the start-up rule, so bursts without command gave
       kind-4 records.
     - The start-up window has its own count, which runs on through a
       disable.
     - ``tra_top_tb +test=startup_stop`` (run
       ``capture,startup_stop,autoprecharge``), ``tra_part_tb
       +test=startup_stop`` (``make test-part``)
     - Failed before the fix (7 kind-4 records), passes after it.
   * - W-22
     - minor
     - An auto-precharge while capture was off left its bank open in the
       tracker, because the decoder passed only captured column commands.
     - Every column command's auto-precharge reaches the tracker.
     - ``tra_top_tb +test=autoprecharge`` (run
       ``capture,startup_stop,autoprecharge``)
     - Failed before the fix (row 77, no flag 1), passes after it. The
       bench's model does not follow an auto-precharge across a capture
       change, so only this run checks it.
   * - W-23
     - minor
     - A counter write during a core reset was answered OKAY and lost.
     - It is refused with SLVERR while the counters are in reset.
     - ``tra_top_tb +test=counter_reset`` (run ``csr,counter_reset``)
     - Failed before the fix (OKAY), passes after it, with a write just
       after the reset answered OKAY.
   * - W-24
     - serious
     - At the top the bound to a partition's ``core_rst_n`` pin is checked
       against the partition's timing view, whose setup arc on that pin
       subtracts the partition's clock insertion delay.
       ``-ignore_clock_latency`` does not add it back, so the top's timing,
       sign-off's included, admits about 95 to 170 ps more than 538 ps at SS
       (171 ps at partition 3 on a placed top), and the top's repair aims
       at the looser figure.
     - None in the constraints. Flat timing of both levels times the whole
       path to each partition's first stage against 688 ps.
     - The arc read from the partition's slow view, and a timer case of a
       written view (a port, a buffer and a flop behind 195 ps of clock
       tree), where the top's check added 151.7 ps back
     - Open. Only ``make flat-timing`` judges the whole path, in which the
       top's wire may take at most about 610 ps, because the partition's
       own path takes 78 ps. The top's own check does not hold it there.
       On T53 with R12 the whole path to partition 3 takes 618.4 ps at SS
       against 667.9 ps required. It was not read on T54 with R13.
   * - W-25
     - minor
     - Sign-off's mutants check at the partition still leaves mutant 91
       alive in the ninth and eleventh runs, and this table once took it
       for a reload of channel 1's burst credit count in every cycle, which
       no run would show because only channel 2's credits were thought to
       run out. That form fails ``bursts`` and ``burst_credits``, which
       exhaust every channel's credits. The surviving form is W-11's, the
       reset write's enable held at 1, which the count write overrides.
     - The directed run ``credit_stall`` stalls each data lane in turn at
       full load. The channel's own traffic pauses for 40 slots, so that
       the lane is empty when it stalls, and then each of its PCs sends 80
       reads, one a slot, into the stalled lane while the other three
       channels keep their load. From the credit rules of the interface
       (Loss) the bench expects 11 lost transactions on each PC, checks
       that the channel's ``LOSS`` rises by 22 before the lane drains and
       that each lost transaction is the one its model names, and that no
       other channel loses anything.
     - ``tra_part_tb +test=credit_stall`` (``make test-part``)
     - Closed by reasoning for mutant 91 (W-11). ``credit_stall`` passes
       on the RTL, also at seeds 1 to 8, and fails on a copy whose channel
       1 reloads both burst credit counts in every cycle ("channel 1: 0
       transactions lost while lane 1 stalled, expected 22"). It passes on
       a copy of W-11's form, as an equivalent mutant must. Sign-off's
       mutants check with it still leaves 91, 104 and 105 and passes (30 of
       30, and 17 of 20 in control logic).
   * - W-26
     - minor
     - Sign-off's mutants check at the top leaves mutant 100 alive: bit 6
       of the start-up window count held at 0. At depth 12 the count starts
       at 24 and never sets bit 6, which only depth 32 (64 slots) needs.
     - None: the mutant is equivalent at the depth that is built.
     - The top's sign-off mutants check on T53 (runs/top-signoff.rst)
     - Closed by reasoning. The check passes with 18 of 20 control
       mutants.
   * - W-27
     - serious
     - A data lane stalled for 128 cycles at full load lost 4 to 8
       transactions when the PCs' bursts fell in either bus clock of their
       slots at random, 4 when the bursts took the first and second bus
       clock in alternate slots, and 1 when both PCs of a channel took the
       same bus clock. The loss grew with the length of the load after the
       stall (34 in 1,200 slots), because a two-entry prefetch could not
       follow the lane's takes in record order, and a memory with a
       backlog then skipped read cycles that it could never make up.
     - Four prefetch entries per PC, and 136 entries in the lane's order
       queue.
     - ``tra_top_tb +test=lane_stall`` (run ``loss,lane_stall,second_burst``),
       six phase patterns, each from its own power-on
     - Failed before the fix (random phases 4, 8, 6 and 4 at seeds 1 to 4,
       slot-alternating 4, same bus clock 1), passes after it at seeds 1
       to 4. At 129 cycles the random and slot-alternating patterns lose 2
       and 1.
   * - W-28
     - minor
     - Sign-off's mutants check at the partition leaves two more mutants
       alive. Mutant 104 takes the load enable of channel 1's second held
       record entry (``chan_order``) from its one-entry case where two
       entries are held, so that the entry loads only when both PCs send.
       It differs from the RTL only when two entries are held and exactly
       one PC sends, which W-16's slot argument rules out. Mutant 105
       reads PC 6's open-row register file in every cycle. The tracker
       registers the read data only in the cycle after a read, whose data
       the mutant does not change.
     - None: both mutants are equivalent, 104 under the tap contract.
     - The partition's sign-off mutants check (runs/part-signoff.rst,
       eleventh run)
     - Closed by reasoning, not by a proof. No assertion checks the
       record order's invariant yet.
