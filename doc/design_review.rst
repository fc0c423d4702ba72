Arklow-TRA design review
========================

Before design work the plan was worked through with concrete cases against
the requirements, and every fault that could be shown with a failing case was
fixed in the plan. The first round, on the architecture, gave DR-01 to DR-13.
A second round gave R2-1 to R2-6. The design follows every fix in these two
tables.

Each row names the test or run that covers it. Partition tests run as
``tra_part_tb +test=NAME`` and top tests as ``tra_top_tb +test=NAME``. Their
results are kept with the runs, not in this table.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 7 9 30 30 24

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-01
     - serious
     - The merge ordered records by (time, channel, PC) and released one per
       channel per cycle. At full load with both PCs of every channel
       finishing in the same cycle, about 2 records left per cycle against 16
       arriving.
     - The merge orders by (time, PC, channel), which keeps (time, PC) order
       within a channel, so channel ordering and data lanes are unchanged.
     - ``tra_top_tb +test=workload`` with phase-aligned PCs:
       ``pairs_per_cycle`` 16.0 and no loss.
   * - DR-02
     - serious
     - At D = 24 and a read latency of 47, command i + 24 reached the slot of
       command i in 3 cycles while burst i took 5 to pair, so every
       transaction found its slot taken twice.
     - A burst reads its slot in the cycle after its tap register, ahead of
       the check stage. The CSRs refuse a latency above 2 x D - 1.
     - ``tra_part_tb +test=ratio`` back to back at the largest latency
       (D = 24), and the project simulation ``tests/sim/depth`` at D = 12
       and 32.
   * - DR-03
     - serious
     - With the slot taken as (time / 2) mod D on the 32-bit count, slots 0
       to 7 came back after 16 cycles at the wrap (2^31 mod 24 = 8), and
       legal commands collided. A plain compare also stalled the merge at
       the wrap.
     - A ring pointer advances one slot every two bus clocks and the slot is
       chosen relative to it. Every time compare is modular.
     - ``tra_part_tb +test=wrap`` and ``tra_top_tb +test=wrap``, starting
       ``tap_time`` a few hundred counts below the wrap.
   * - DR-04
     - serious
     - With the ring counted in core cycles and latencies in bus clocks, a
       4:3 ratio at D = 12 accepted 23 bus clocks (30.7 core cycles) against
       a 24-cycle ring, and legal reads collided.
     - All protocol time is in bus clocks. ``tap_time`` is the bus-clock
       count, and the ring advances every two bus clocks.
     - ``tra_part_tb +test=ratio`` and ``tra_top_tb +test=ratio`` at 4:3, 5:4
       and 2:1 and the largest latency: no false error records.
   * - DR-05
     - serious
     - With the record queue one entry from full, both PCs of a channel saw
       room in the same cycle, both bursts went to the buffers and one record
       was lost. The data lane then ran one burst ahead of its records for
       good.
     - Credits are taken at pairing, counting both PCs of a cycle and
       everything past pairing. A transaction without a credit is lost whole
       and counted.
     - ``tra_part_tb +test=credit`` and ``tra_top_tb +test=credit``: every
       delivered record matches its burst and ``LOSS`` equals what was lost.
   * - DR-06
     - serious
     - A core reset at full load dropped records still inside while their
       bursts were already on the data lane, or the reverse. After release
       every record met the wrong burst, and the lane rotation restarted
       unannounced.
     - An epoch bit outside the core reset toggles as each core reset ends.
       It rides on every record and on ``trace_data_epoch``. The writer
       matches within an epoch, and the rotation restarts at lane 0.
     - ``tra_top_tb +test=core_reset`` in mid-traffic with a stalled record
       lane, then with a stalled data lane.
   * - DR-07
     - serious
     - At D = 24 and a latency of 40, the bursts of commands stamped before
       reset release or capture enable found no command, about 20 false
       records per PC and 640 in all at every start.
     - For 2 x D slots after release or enable, a burst without a command is
       counted as start-up loss and gives no record.
     - ``tra_part_tb +test=startup`` and ``tra_top_tb +test=startup``: no
       error records, ``START_LOSS`` as expected.
   * - DR-08
     - serious
     - The clock divider had no workable reset. Without one it stayed X in
       four-state simulation. The core reset would stop ``ctrl_clk`` and
       freeze an AXI access, and the control-domain synchronizer would
       deadlock at power-on because it needs the divider's edges.
     - A third ``reset_sync``, on ``core_clk`` and fed by ``ctrl_rst_n``,
       resets the divider. ``ctrl_clk`` stops only during a control reset.
     - Four-state power-on simulation of ``tra_top`` with no control output
       unknown after reset. ``tra_top_tb +test=core_reset`` with an AXI write
       in flight.
   * - DR-09
     - serious
     - Two records of one channel and time left one cycle apart, so the worst
       case was 16 cycles with no margin. One more record in that channel
       made 17, and at full load the backlog never drained.
     - Channel ordering is the partition's output register (14 cycles, 15
       for a PC 1 record). Each PC makes at most one record per slot, errors
       are flags, second bursts are dropped and counted, and time markers use
       idle cycles only.
     - ``+test=workload`` at both levels fails above 16 cycles.
       ``+test=errors`` at both levels keeps the stream ordered under an
       error storm.
   * - DR-10
     - serious
     - With the clock on a trunk from the west, partition 3's tap flops and
       the east trace registers sat 135 to 205 ps later than partition 0's.
       Flat hold at the taps failed on the late side and trace setup on the
       early side.
     - The clock is buffered to the die centre and distributed by an H-tree
       with matched branches. Port registers are held within 30 ps of their
       level's mean, and flat timing holds tap flops and trace registers to
       one mean.
     - Flat timing at SS and FF after the first full pass, with the spread of
       port-register arrivals in the run record. Not run yet.
   * - DR-11
     - serious
     - Four 33.25 um buffers across a 159 um partition left pin channels of
       at most 13 um. Lane pins above them put 648 pins where 316 fit on
       alternate M3 and M5 tracks, next to about 850 buffer wires.
     - Lane and record pins are spread along the whole north edge on M5.
       Buffer channels are sized from the wires that they carry.
     - Placed and globally routed partition with no overflow at the buffers,
       and the floorplan check of pin sides and density. Not run yet.
   * - DR-12
     - serious
     - A 159 x 226 um partition put 12,700 um2 of cells in 21,600 um2 outside
       the macros (59%), and the 672 x 110 um strip held its cells at 22%
       utilization, so the die was 43% used.
     - Sizes were derived again (partition 149.5 x 225 um, strip 92 um, die
       634 x 317 um). The outline is frozen from measured areas, and the
       strip area that the 2:1 rule leaves empty is stated.
     - Utilization of the routed partition (66% +/- 2) before the outline is
       frozen. Not run yet.
   * - DR-13
     - minor
     - SRAM inputs need 50 ps of hold plus 8 ps of uncertainty against 31 to
       40 ps of flop clock to output at FF, on about 3,200 inputs per
       partition. The SRAM views are typical only.
     - Hold buffers are counted in the cell and channel budgets. Figures that
       rest on the SRAM views are marked as estimates.
     - Hold at FF in the sign-off of each level, with the hold-buffer count
       in the run record. Not run yet.

One case was not taken. It computed tap hold with the whole clock insertion
delay against a 300 ps minimum input delay. The minimum input delay is zero
and budgets count from the mean clock arrival, so only the spread between
sinks matters, which DR-10 covers.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 7 9 30 30 24

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R2-1
     - serious
     - A command-without-burst record timed by its expected time could leave
       after a later burst record of the other PC. The channel then ran out
       of order and the merge hung.
     - The record is decided in the first core cycle of the slot's last bus
       clock (2j + 1) and timed by that clock, at the same stage as a burst
       pairing. A burst of time 2j + 1 in that cycle pairs instead.
     - ``tra_part_tb +test=missing`` and ``tra_top_tb +test=missing``.
   * - R2-2
     - serious
     - A merge that released one record per channel per cycle fell to about
       10.7 records a cycle when channels differed in phase.
     - The merge ranks 32 candidates, up to two per channel, and releases
       only records earlier than every channel's third record.
     - ``tra_top_tb +test=workload`` with channels in mixed phases:
       ``pairs_per_cycle`` 16.0.
   * - R2-3
     - serious
     - Two core resets without traffic between them toggled the epoch back to
       its old value, so the writer kept the old stream's unmatched bursts.
     - The epoch is driven on ``trace_data_epoch`` in every cycle, and every
       change starts a new epoch for the writer.
     - ``tra_top_tb +test=core_reset`` with two resets and no traffic
       between.
   * - R2-4
     - serious
     - A control reset could cut a ``ctrl_clk`` pulse short, or stop
       ``ctrl_clk`` before the CSRs had an edge with reset asserted.
     - The divider is stopped low by a synchronous clear 12 core cycles after
       the synchronized request and restarts 8 core cycles before the
       control domain's reset request releases.
     - ``tra_top_tb +test=ctrl_reset``, and the four-state power-on
       simulation of ``tra_top``.
   * - R2-5
     - serious
     - A merge window counted in bus clocks took more than 16 core cycles at
       lower pin rates (two core cycles per bus clock at 2:1).
     - A record matures a fixed number of core cycles after its creation
       stamp (``rec_stamp``), so the latency is the same at every ratio.
     - ``tra_part_tb +test=ratio`` and ``tra_top_tb +test=ratio``: largest
       latency 16 or less at 4:3, 5:4 and 2:1.
   * - R2-6
     - serious
     - Capture disable during traffic gave false burst-without-command
       records for the commands refused after the disable.
     - A burst without a command that arrives more than
       ``min(RD_LATENCY, WR_LATENCY)`` bus clocks after the disable is
       counted as stop loss and gives no record.
     - ``tra_part_tb +test=stop`` and ``tra_top_tb +test=stop``.

Open points
-----------

These cases came up while the plan's sizes were derived. They have not been
through a review round yet.

.. list-table::
   :header-rows: 1
   :widths: 7 9 30 30 24

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - OP-1
     - serious
     - Both PCs of a channel create records in two consecutive cycles at a
       slot boundary (two missing bursts at 2j + 1, then two bursts at
       2j + 2). Four records reach channel ordering in two cycles, so two
       wait and the last is two cycles late. A one-entry hold loses one, and
       a maturity that allows one late cycle lets another channel's record of
       the same time leave first.
     - None in the design yet. The plan asks for two hold entries in channel
       ordering, and for a maturity delay of the shortest creation-to-queue
       delay plus two (the budget's release wait), so the budget is
       unchanged.
     - ``tra_part_tb +test=missing`` with the case at full load, and
       ``tra_top_tb +test=errors`` with it on one channel (stream order).
   * - OP-2
     - serious
     - The top holds about 36,000 flops (the merge queues alone 16,384)
       against 8 chains of at most 2,000.
     - None yet. The flop count at first synthesis sets more chains or longer
       ones, and the scan ports follow.
     - Scan shift simulation through every chain, and the chain check of the
       placed top. Not run yet.
   * - OP-3
     - serious
     - With the beat buffers at the north edge and their registers below,
       about 2,760 wires cross the lower row in each column against 1,785
       vertical tracks.
     - The plan puts the prefetch and lane registers in a north band above
       the two rows, with the buffers flipped so their read pins face it
       (about 68% of the tracks).
     - The DR-11 run. Not run yet.
