Arklow-TRA plan
===============

Arklow-TRA is the transaction reassembler of one HBM3 stack in the protocol
analyzer. It pairs every column command with its data burst, checks both, and
sends the trace writer one time-ordered record stream and one data lane per
channel. It is built on ASAP7 for a 1.35 GHz core clock. The interface
specification (*Arklow-TRA interface*) fixes what you see at the ports and
registers. This plan describes the design as it is built, and derives its
main sizes and margins from the runs and tests that measured them.

Levels and units
----------------

The block has two hardened levels. ``tra_part`` is one partition with four
channels (eight pseudo-channels, PCs). It is built once and placed four times
in ``tra_top`` as ``u_part0`` to ``u_part3``, and partition p owns channels 4p
to 4p + 3. ``tra_top`` holds the partitions, the merge, the record staging,
the trace outputs, control and clocking.

.. list-table::
   :header-rows: 1
   :widths: 12 40 8 40

   * - Level
     - Unit (module)
     - Count
     - Storage
   * - tra_part
     - channel decoder (``chan_decode``)
     - 4
     - tap registers of the commands
   * - tra_part
     - burst tap register (``burst_tap``)
     - 8
     - 256 data bits, parity and check bytes
   * - tra_part
     - open-row tracker (``row_tracker``)
     - 8
     - one ``fakeregfile_64x64``, 64 open flags
   * - tra_part
     - latency pipeline (``latency_pipe``)
     - 8
     - ``PENDING_DEPTH`` slots in flops
   * - tra_part
     - check stage (``burst_check``)
     - 8
     - partial sums between its two cycles
   * - tra_part
     - credits (``credit_ctrl``)
     - 4
     - 14 record credits, 64 burst credits per PC
   * - tra_part
     - record build (``rec_build``)
     - 8
     - two record stages
   * - tra_part
     - channel ordering (``chan_order``)
     - 4
     - two held records and the output register
   * - tra_part
     - beat buffer (``beat_buffer``)
     - 8
     - one ``fakeram7_64x256``, four-entry prefetch
   * - tra_part
     - lane output (``lane_out``)
     - 4
     - 136-entry order queue, output register with skid
   * - tra_top
     - timestamp merge (``ts_merge`` with ``merge_queue``, ``merge_base``,
       ``merge_compare``, ``merge_rank``, ``merge_crossbar``)
     - 1
     - 16 queues of 14 records
   * - tra_top
     - record staging (``rec_stage``)
     - 16
     - one ``fakeram_256x128``
   * - tra_top
     - trace outputs (``trace_out``), data and record lanes
     - 32
     - two-entry register slice
   * - tra_top
     - control (``csr``, AXI4-Lite slave), counters (``stat_counters``),
       configuration copies (``cfg_shadow``)
     - 1, 1, 4
     - flops
   * - tra_top
     - clocking and resets (``clock_divider``, ``clock_mux``,
       ``reset_control``, ``reset_sync``)
     - 1
     - none

Every SRAM, clock gate, clock mux, divider and synchronizer sits behind a
wrapper module. The clock gate, the clock mux and the divider flop are named
kit cells inside their wrappers, so that the constraints and synthesis can
find them. ``PENDING_DEPTH`` is set once, in the package ``tra_config``,
which both levels read. Each level has its own sign-off configuration, which
includes the locked limits of the same name.

Data flow
---------

Protocol time is counted in bus clocks (CK) by the front end's 32-bit count
``tap_time``, and every comparison of two times is modular. At 5.4 Gb/s per
pin the bus clock equals the core clock. At lower pin rates the two are locked
at a ratio M:N with M = N + 1, as in *Accurate Interleaved Sampling of
Repetitive Ultrasonic Waveforms: Two Clock Timing Architecture and its FPGA
Implementation*, section II. The edges of the two clocks then coincide every
M core cycles, and ``tap_time`` advances in N of every M core cycles.

.. list-table::
   :header-rows: 1

   * - Ratio M:N
     - Bus clock
     - Pin rate
     - ``tap_time`` advances in
   * - 1:1
     - 1.35 GHz
     - 5.4 Gb/s
     - every core cycle
   * - 5:4
     - 1.08 GHz
     - 4.32 Gb/s
     - 4 of 5 core cycles
   * - 4:3
     - 1.0125 GHz
     - 4.05 Gb/s
     - 3 of 4 core cycles
   * - 2:1
     - 0.675 GHz
     - 2.7 Gb/s
     - 1 of 2 core cycles

Every pipeline stage counts core cycles. Only the slot ring, the record times,
the merge's horizon and the start-up and stop windows count bus clocks.

Partition pipeline
~~~~~~~~~~~~~~~~~~

Cycle 0 is the core cycle in which a word is at the tap pins. The tap register
takes it at the end of cycle 0.

.. list-table::
   :header-rows: 1
   :widths: 8 36 34 22

   * - Cycle
     - Burst
     - Column command
     - Row command
   * - 1
     - pairing (reads and clears the slot of its time, takes the credits,
       writes the beat buffer), first half of the check (partial sums of the
       syndromes and of beat parity)
     - parity, decode, steered to its PC, tracker read issued
     - decode, tracker write and open flags at the end of the cycle
   * - 2
     - first record stage, second half of the check (flags)
     - tracker data with bypass, open flag, slot index, low byte of the
       activate-to-column difference
     -
   * - 3
     - second record stage, flags joined, into channel ordering
     - rest of the difference and the ``TRCD`` compare, slot written at the
       end of the cycle
     -
   * - 4
     - ``rec_valid`` from channel ordering's output register
     -
     -

The latency pipeline is a ring of ``PENDING_DEPTH`` (D) slots per PC. A slot
covers the two bus clocks 2j and 2j + 1, and the ring pointer advances in the
first core cycle of each even time. A column command with stamp s and latency
L goes to slot ``(pointer + ((s + L) >> 1) - (now >> 1)) mod D``, where the
pointer and ``now`` are taken from the same stage. A burst reads its slot in
cycle 1, and a command writes its slot in cycle 3 or later, so a slot is freed
before a command captured in the same cycle can reuse it. A per-PC flag marks
a burst already seen in the current slot, so that a second burst is counted in
``DROP`` and gives nothing else.

A slot whose command gets no burst is found by the same stage. In the first
core cycle in which the registered ``tap_time`` is odd and differs from the
previous cycle's, the pipeline checks the current slot. A command still there
gives a "command without burst" record timed 2j + 1, and a burst of time
2j + 1 in that cycle pairs instead. The records of each PC are therefore created
in time order, and records of one time in one core cycle.

The open-row tracker keeps the open row and activate time of each of the 64
banks of a PC in its register file, and the open flags in flops. The register
file returns the old word when it is written and read at one address in one
cycle, so a bypass gives a column command the effect of a row command of the
same or a later cycle. Auto-precharge closes the bank after the command's own
lookup and before a row command of the same edge.

The beat buffer writes each paired burst with absolute priority, because taps
cannot stall. Reads use the free cycles and fill a four-entry prefetch per PC.
A burst is written in cycle 1, can be read in cycle 2, and is in the prefetch
at the end of cycle 3. ``lane_out`` takes it in cycle 4 and drives
``lane_valid`` in cycle 5. ``lane_out`` follows a per-channel order queue of
136 entries, into which channel ordering pushes the PC of each record that
carries a burst, so data lane c carries the bursts of channel c in the order
of its records. ``lane_ready`` selects the D inputs of the lane output flops
(one AOI22 kit cell per bit, the word held inverted) rather than enabling a
clock gate, which keeps the pin off a clock-gate enable.

Channel ordering takes up to two records a cycle (PC 0 and PC 1), emits one a
cycle in (time, PC) order, and is the partition's output register. It holds
two records. Both PCs of a channel can create records in two consecutive
cycles at a slot boundary (two commands without burst at 2j + 1, then two
bursts at 2j + 2), and the last of those four records then leaves two cycles
late. The partition testbench's workload run measures 6 cycles at most from
the tap pins to ``rec_valid``.

Top pipeline
~~~~~~~~~~~~

The cycles follow on from the partition table for a record that does not wait
in channel ordering.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Record path
   * - 5
     - transport register of the channel, in the strip above its partition
   * - 6
     - pushed into the channel's merge queue, where its key reads far
   * - 7
     - key registered as a 6-bit distance above the merge base, with maturity
       and PC
   * - 7 to 9
     - waits until the horizon reaches its time
   * - 9
     - decision: compare, release, rank, pop, credit return
   * - 10
     - crossbar to the record lanes, time rebuilt from the base and the key
   * - 11
     - transport register of the record lane
   * - 12
     - record staging, bypassed while the lane holds nothing
   * - 13
     - output register of the record lane (``trace_rec_valid``)

The top fills the channel field from the crossbar source and inserts the epoch
bit at the pins. Each data lane passes through a two-entry ``trace_out`` slice
beside its pins, so a burst reaches ``trace_data`` one cycle after
``lane_valid`` (cycle 6). ``trace_data_ready`` is used only in the slice, and
the slice drives ``lane_ready`` from a flop.

Configuration reaches the partitions in three steps across the strip: the
control registers at the west end, a configuration copy (``cfg_shadow``) for
each partition, and a register stage beside it. Counter increments return
through a register stage at each partition.

Latency
-------

The interface limits the time from a burst at the tap pins to its record at
the record pins to 16 core cycles without backpressure.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Part of the path
     - Cycles
     - Measured
   * - Tap pins to ``rec_valid``
     - 4, up to 6 after waiting in channel ordering
     - 6 at most (``tra_part_tb +test=workload``)
   * - ``rec_valid`` to the decision
     - 5, of which the wait for maturity takes up channel ordering's 2
     -
   * - Decision to the ``trace_rec`` pins
     - 4, up to 6 when a release takes a second crossbar cycle
     -
   * - Tap pins to ``trace_rec``
     - 13 to 15
     - 14 at most (``tra_top_tb +test=workload``), 13 to 15 in trial
       simulations of the top at full load

A release of more than 16 records is placed over two crossbar cycles, and the
decision after it is skipped, which gives the upper end of the range. The
budget holds at all clock ratios, because the pipeline and the maturity delay
both count core cycles. A command-without-burst record is created at the same
stage as a burst record of its time, so it follows its time by the same
number of cycles. Error conditions travel as flags and a time marker uses only
an idle cycle, so neither adds a cycle at full load.

Merge
-----

Each channel has a merge queue of 14 records in flops, one per record credit,
so it cannot overflow. An assertion in ``merge_queue`` fails on a push into a
full queue that pops nothing.

A record is mature when its time is not later than the horizon, which is
``tap_time`` of partition 0's copy delayed by ``HORIZON_DELAY`` (9) core
cycles. The delay is the longest path from the tap pins to the decision: 4 in
the partition, 2 in channel ordering, 1 of transport, 1 of push and 1 for the
first key. Because the partitions create records in time order, all records
of a time are in their queues when the records of that time mature. An assertion
in ``ts_merge`` fails when a record arrives less than two horizon steps
before its time. It was seen to fail with ``HORIZON_DELAY`` set to 8.

Keys are not the 22-bit times. Each entry carries its 6-bit distance above a
base, which is a lower bound of all live times, taken from a pipelined tree
over the queue heads and the horizon. A distance of 63 or more reads as far:
such an entry neither releases nor blocks until the base catches up. The
order is exact while live times are less than 2^21 bus clocks apart.

In each decision the merge takes 32 candidates, the head and second record
of each channel. A candidate is releasable when it is mature and earlier, in
(time, PC, channel) order, than every other channel's third record. The
releasable set is the longest such prefix of the order, up to two records per
channel. Released record k goes to record lane (rotation + k) mod 16, and the
rotation restarts at 0 at a core reset. When a decision releases more than
16 records, all of them are popped, the crossbar places them over two cycles,
and the next decision waits one cycle. The releases are counted from the
decision's register in the cycle after it, which keeps the count off the
compare. The merge releases nothing while any record
lane lacks room, and it returns one record credit per released record, up to
two per channel per cycle.

A time marker goes out in a cycle in which nothing is released, when the
bus-clock time has crossed a multiple of 2^20 since the last entry of the
stream. Its time is the horizon.

Credits and buffer sizes
------------------------

Loss is decided once, at pairing, for a record and its burst together. A
transaction that lacks a credit is lost whole and counted, and nothing is
dropped after pairing.

Each channel holds 14 record credits. Without a backlog in the merge a credit
is out of circulation for 11 cycles:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle
   * - Pairing takes the credit
     - 1
   * - The merge releases the record
     - 9
   * - Credit returned on ``rec_credit`` from a flop
     - 10
   * - Partition's input register
     - 11
   * - Credit counter, usable by pairing
     - 12

At full load a channel pairs one record per core cycle on average, and
sometimes two in one cycle. When the PCs' bursts fall in either bus clock of
their slots at random, one bus clock can bring more than 16 records to
maturity. That decision takes two crossbar cycles and the next one waits, so
from then on each decision releases what two cycles brought, 32 records at
most, which is exactly the load. The backlog then does not drain, and records
wait one or two cycles longer in the merge. The two credits above the 12 of
the loop cover those cycles. The count was set by measurement with the top
testbench's phase-mixed run (``+test=mixed_phase``): with 14 credits it lost
nothing at seeds 1 to 8, with a largest latency of 15 or 16 cycles, and with
13 credits and queue entries it lost at three of the eight seeds (1, 2 and
468 transactions of 9,600).

Burst credits (64 per PC) equal the words of the beat buffer's memory. A
credit returns when the burst moves on from the memory to the buffer's
four-entry prefetch, so the memory never overflows. The order queue of a
channel holds 136 entries, one for each burst in the two memories and
prefetches.

At full load each memory is busy in every cycle: it reads only in the one
cycle of each slot without a write, while ``lane_out`` takes the two PCs'
words in record order. When the PCs' bursts fall in either bus clock of
their slots, the takes of one PC come one to three cycles apart and so do
its read cycles, and the prefetch must cover that jitter. With a backlog in
the memory, a read cycle that finds the prefetch full is lost for good,
since every later cycle without a write is needed for the next burst. Two
entries are too few: after a data lane stall such reads are missed, and the
channel then loses transactions for as long as the full load lasts. Four
entries miss none.

When a data lane stalls at full load, the channel's bursts fill the two
memories and prefetches (136), ``lane_out``'s output register and skid (2)
and the top's two-entry slice (2), 140 bursts in all. Up to 12 of them are
already in flight when the stall begins, so the lane absorbs 128 cycles of
stall before loss starts, with no cycle to spare for the worst burst phases.
The top testbench's ``lane_stall`` run stalls one data lane with six phase
patterns (random per PC and slot, the two PCs of a channel in different bus
clocks either way round, both in the first, both in the second, and the
first and second bus clock in alternate slots). At 128 cycles none loses
anything. At 129 cycles the random and the slot-alternating patterns lose 2
and 1 transactions, and the patterns with the two PCs in different bus
clocks lose nothing up to 132 cycles.

Each record lane stages its records in a 256x128 SRAM, two records a word,
and counts up to 513 records in its SRAM and pair register, with up to two
more in its read word. The read word does not count as room, because a write
wins over the read of the cycle in which its last record leaves. The lane
reports no room once its records and the five that can still be in flight
could exceed that, so each lane holds at least 512 records before the stream
stalls. An assertion in ``rec_stage`` fails on a write into a full SRAM. When a
lane is full the merge stalls, the channels' record credits run out and the
partitions lose at pairing. The top testbench's loss run holds one lane
stalled until loss starts and checks that the lane then delivers at least 512
records.

Memories
--------

All 80 macros come from the kit. Sizes and pins are from the kit's LEF views.

.. list-table::
   :header-rows: 1
   :widths: 18 10 14 34 24

   * - Macro
     - Count
     - Size (um)
     - Ports
     - Holds
   * - ``fakeram7_64x256``
     - 32 (8 per partition)
     - 33.25 x 46.80
     - one read-or-write port (``clk``, ``ce_in``, ``we_in``, 6-bit
       ``addr_in``, ``wd_in``, ``rd_out``), no write mask
     - 64 bursts of one PC
   * - ``fakeregfile_64x64``
     - 32 (8 per partition)
     - 8.36 x 28.00
     - one read port (``rclk``, ``ren_in``, ``raddr_in``, ``rdata_out``) and
       one write port (``wclk``, ``wen_in``, ``waddr_in``, ``wdata_in``,
       bit mask ``wmask_in``)
     - open row and activate time of the 64 banks of one PC
   * - ``fakeram_256x128``
     - 16 (top)
     - 16.72 x 84.00
     - one read-or-write port as above, 8-bit ``addr_in``
     - 512 records of one record lane

All pins of each macro are on M4 along one edge, and the macros block M1 to
M4. The project uses its own behavioural models with the kit's module and pin
names. They read in one cycle, leave ``rd_out`` unchanged on a write cycle,
and return the old word when the register file is read and written at one
address in one cycle.

The kit gives the macros' Liberty views at the typical corner only (0.7 V,
25 C, 218 ps clock to output, 50 ps setup and hold). Every figure that rests
on them, SRAM path slack and SRAM power included, is an estimate.

Clocking and constraints
------------------------

The block runs on one clock, ``core_clk`` at 1.35 GHz, with a control domain
on ``ctrl_clk`` at half that rate. There is one SDC for each level and mode,
in picoseconds and femtofarads.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - File
     - Mode
     - Clocks
   * - ``tra_part_func.sdc``
     - func
     - ``core_clk`` 740 ps on port ``core_clk``
   * - ``tra_part_shift.sdc``
     - shift
     - ``scan_clk`` 10 ns on port ``core_clk``
   * - ``tra_top_func.sdc``
     - func
     - ``core_clk`` 740 ps, ``ctrl_clk`` (divided by 2), ``ctrl_clk_out``
       (forwarded ``ctrl_clk``)
   * - ``tra_top_shift.sdc``
     - shift
     - ``scan_clk`` 10 ns, ``ctrl_clk_out`` (forwarded ``scan_clk``)

The period of 740 ps lies just under the 740.7 ps of 1.35 GHz, which the
sign-off limits take as the longest period allowed. All clocks get 22 ps of
setup and 8 ps of hold uncertainty.

Clocks
~~~~~~

``ctrl_clk`` is a generated clock, divided by two from port ``core_clk``. It is
defined on the output ``Y`` of the kit cell ``u_mux`` inside the clock mux
instance ``u_ctrl_clock``, not on the divider flop, because the clock tree
builder stops on a clock defined at a register output. In shift mode the mux
passes the port clock, and the control domain shifts on ``scan_clk``. The
mux's test input takes that clock from the divider's own branch of the tree,
delayed by about the divider's clock-to-output, so the control registers are
clocked with the core registers in both modes. Hung on a leaf of the core
tree, as the tree builder leaves it, the test input clocked them about 170 ps
late in shift, and shift-mode hold repair then slowed functional paths into
them (runs/top-signoff.rst, seventh run).
``ctrl_clk_out`` is a generated clock on its output port with ``ctrl_clk`` as
its master, so the AXI4-Lite budgets count from the clock that the master
receives.

``ctrl_clk`` is synchronous to ``core_clk``. A path from one domain to the
other gets one core period, which is what the RTL is built for, and there is
no exception between the clocks. No partition port is on ``ctrl_clk``.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the level's registers.
Each SDC takes that reference from ``at_mean_arrival`` of the sign-off
helper. Before the clock tree exists this gives only ``-clock``, and
afterwards it adds the register nearest the mean as ``-reference_pin`` at
every corner, so you must read the SDC again after clock tree synthesis (with
``::clock_tree_built`` set to 1) and before timing repair. A second read
replaces the first.

.. list-table:: Top
   :header-rows: 1
   :widths: 34 16 16 34

   * - Ports
     - Input (min, max)
     - Output (min, max)
     - Clock
   * - ``tap_*``
     - 0, 300 ps
     -
     - ``core_clk``
   * - ``trace_*``
     - 0, 400 ps
     - 0, 400 ps
     - ``core_clk``
   * - ``s_axil_*``
     - 0, 740 ps
     - 0, 740 ps
     - ``ctrl_clk_out``
   * - ``scan_in``, ``scan_out`` (func)
     - 0, 150 ps
     - 0, 150 ps
     - ``core_clk``
   * - every data port (shift)
     - 0, 3 ns
     - 0, 3 ns
     - ``scan_clk``

The partition has no budget of its own in the requirements. A boundary path
joins a partition flop and a top flop in one cycle, 740 ps less 22 ps of
uncertainty, or 718 ps, and is split as follows.

.. list-table:: Partition
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Input (min, max)
     - Output (min, max)
     - Partition keeps
   * - ``tap_*``
     - 0, 300 ps
     -
     - the top's tap budget
   * - ``cfg_*``, ``rec_credit``
     - 0, 468 ps
     -
     - 250 ps
   * - ``rec_valid``, ``rec_data``, ``stat_*``
     -
     - 0, 468 ps
     - 250 ps
   * - ``lane_ready``
     - 0, 320 ps
     -
     - 398 ps
   * - ``lane_valid``, ``lane_data``
     -
     - 0, 320 ps
     - 398 ps
   * - ``scan_in``, ``scan_out`` (func)
     - 0, 468 ps
     - 0, 468 ps
     - 250 ps
   * - every data port (shift)
     - 0, 4 ns
     - 0, 4 ns
     -

The partition's 250 ps covers a clock-to-output or a setup, up to 150 um of
wire to the pin and a port buffer. The top's 468 ps covers its own register
and up to 350 um of strip to the merge, or 550 um from the control registers
at the west end to partition 3, at about 0.6 ps/um of repeated wire. The data
lanes end in the top's register slices beside the north pins, about 190 um of
strip from a partition, so the top side takes 320 ps and the partition keeps
the rest for the fan-out of ``lane_ready`` to its 1,028 lane output flops.
The tap pins are a few micrometres of wire and a port buffer from the top's
pins. The buffer takes about 20 ps at SS, which the tap registers' slack of
over 300 ps covers, so the partition keeps the whole 300 ps. In shift mode the partition gets the
top's 3 ns plus 1 ns for the wiring between the west scan pins and the
partition.

The minimum delays are 0 throughout, so a hold check at a port counts from
the mean clock arrival with no help from outside. The hold buffers that this
costs on the taps and at the SRAM inputs count in the cell budgets.

Drivers, loads and derates
~~~~~~~~~~~~~~~~~~~~~~~~~~

No driver is stronger than drive 8. Loads are the wire outside the pin up to
the next cell, at the provisional 0.23 fF/um of M4 to M6, plus that cell's
input.

.. list-table::
   :header-rows: 1
   :widths: 30 22 12 36

   * - Ports
     - Driver
     - Load
     - Reason
   * - ``core_clk``
     - ``BUFx8_ASAP7_75t_R``
     - 1 fF
     - a leaf of the chip's clock tree next to the pin
   * - ``tap_*``
     - ``BUFx4_ASAP7_75t_R``
     - 2 fF
     - the front end abuts the block, about 10 um
   * - ``trace_*``
     - ``BUFx4_ASAP7_75t_R``
     - 24 fF
     - the lanes cross the die, about 100 um to the first repeater
   * - ``s_axil_*``, ``ctrl_clk_out``, resets, scan and test pins
     - ``BUFx4_ASAP7_75t_R``
     - 12 fF
     - the AXI4-Lite master and test logic on the west side, about 50 um
   * - partition boundary ports and its ``core_rst_n``
     - ``BUFx4_ASAP7_75t_R``
     - 24 fF
     - a top repeater about 100 um away

The partition's timing views are written from its SDC without the
``set_driving_cell`` lines, so that the driver is not counted twice at the
top. Cells and nets are derated by 5% early and late. The SRAM macros have
only a typical Liberty view, so their cell delays are derated by 10%. The
partition's own views at the top take the ordinary 5%.

Exceptions
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Exception
     - Modes
     - Reason
   * - ``scan_en`` = 0, ``test_mode`` = 0 (case analysis)
     - func
     - functional operation, the clock mux selects the divider
   * - ``scan_en`` = 1, ``test_mode`` = 1 (case analysis)
     - shift
     - every chain shifts, and the control domain runs on the port clock
   * - ``set_max_delay -ignore_clock_latency`` from ``core_rst_n``: 688 ps
       at the top to every first stage, 538 ps from it to each
       ``u_part*/core_rst_n``, 150 ps in the partition
     - func, shift
     - the reset is asynchronous, and its six synchronizers must see a
       release within one cycle of each other (section Resets)
   * - ``set_max_delay -ignore_clock_latency`` from ``ctrl_rst_n``: 1480 ps
     - func, shift
     - the reset is asynchronous and enters one synchronizer, which has no
       other stage to keep in step with, so two periods bound its wire
   * - ``set_false_path -hold`` from the resets
     - func, shift
     - the synchronizer resolves the release, so the raw reset has no hold
       requirement

There is no multicycle path and no false path inside a clock.

Resets
~~~~~~

ASAP7 scan flops have no asynchronous reset, so all flops use a synchronous
reset and each ``reset_sync`` is two flops that synchronize both assertion and
release.

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - Clock
     - Input
     - Resets
   * - one in each partition
     - ``core_clk``
     - ``core_rst_n``
     - the partition
   * - ``u_reset.u_core_sync``
     - ``core_clk``
     - ``core_rst_n``
     - the top's core logic
   * - ``u_counter_sync``
     - ``core_clk``
     - ``core_rst_n``
     - the counters, which take two thousand reset loads off the merge's tree
   * - ``u_reset.u_ctrl_request_sync``
     - ``core_clk``
     - ``ctrl_rst_n``
     - the control reset sequence
   * - ``u_ctrl_sync``
     - ``ctrl_clk``
     - ``ctrl_rst_req``
     - the control domain

The configuration copies are cleared by the control reset request, not by the
core reset.

The interface lets the levels leave a core reset up to one cycle apart. The
design tolerates that, because records and credits cross between the levels
only several cycles after either side leaves reset, but the first stages of
the six synchronizers of ``core_rst_n`` must then all sample a release within
one period. Nothing bounds the reset from below, and the top's own
synchronizers may sit a few micrometres from the west pins, so the whole
spread must fit under the latest arrival. The bound from ``core_rst_n`` to
every first stage is derived below. The timer checks it with the flop's own
setup, about 28 to 40 ps at SS. A rising D has a negative hold at SS, so the
earliest stage's sampling window is counted as zero.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Period of ``core_clk`` in the constraints
     - 740
   * - Clock spread between the synchronizers, the tree's skew bound
     - -30
   * - Setup uncertainty
     - -22
   * - Bound to every first stage, setup included
     - 688

The bound is split at each partition pin by the length of wire on each side.
The partition keeps 150 ps for the driver outside its pin, its port buffer and
the first stage's setup, which took 125.6 ps at SS in a partition routed
under a looser bound, 47.5 ps of it the modelled driver that the top's own
last repeater stands for. The top gets the other 538 ps for its wire of 700
um or more from the west pin to each partition pin, and its own two first
stages take the whole 688 ps. The shift mode has the same bounds, because it
times the same wires.

At the top the timer reads a partition pin through the partition's timing
view. The view's setup arc on ``core_rst_n`` is the partition's own path and
setup less its clock insertion delay, -157 to -94 ps at SS against a mean
insertion of 232.6 ps, and ``-ignore_clock_latency`` does not add the
insertion back. The top's check at a pin therefore admits about 95 to 160 ps
more than 538 ps (171 ps at partition 3 on a placed top), and the top's
repair aims at that. Only flat timing of both levels (``make flat-timing``) holds the
whole path to each partition's first stage to 688 ps, because there the pin is
no endpoint and the bound from ``core_rst_n`` applies through it (design
review W-24).

Partition 3's pin lies about 700 um from the west pins. On a top placed by the
committed flow under the former bound of 1480 ps, the net reached it over 836
um of wire through 27 buffers inserted for slew and arrived at 1447 ps, since
nothing asked for less. An early floorplan run missed 468 ps there by 158 ps
before any repair (run T2, record *Top partitions on a common track grid*). A
timer trial of an optimally repeated wire at SS (SLVT ``BUFx12f`` buffers, the
port's driver and the 5% late derate) gives the following.

.. list-table::
   :header-rows: 1

   * - Wire values
     - 700 um
     - 836 um
   * - Placement estimate
     - 554 ps
     - 644 ps
   * - Fitted M4 and M5
     - 414 ps
     - 477 ps
   * - Fitted M6 and M7
     - 385 ps
     - 438 ps

A first split gave the top 438 ps and the partition 250 ps. On the top placed
under it (trial T53b, runs/repairs.rst) the net to partition 3 ran 853 um
through 24 repeaters and arrived at 711 ps on the placement estimate, against
the 609 ps that the top's check allowed there. The repair of the placement
and tree stages then aimed at that one path and left others, so the split
moved to 538 ps and 150 ps. Routed, the repeated wire takes 385 to 477 ps
(table). The whole path holds if the top's wire takes at most 610 ps, since the
partition's own path without the modelled driver takes 78 ps (W-24).

On assertion the same bound holds the falling edge, and the minimum reset
width of 4 core cycles gives every level a common edge in reset. Every first
stage sees the reset low from at most 688 ps after the port falls until at
least the port's rise, so all six see it low together for at least 2275 ps
(four periods of 740.7 ps less 688 ps). After the clock spread and the flops'
sampling windows this holds at least two common edges. Under the former bounds
(1480 ps to each partition pin and 250 ps inside it) the common window was
about 1230 ps and held only one. A reset shorter than 4 cycles can leave one
level without an edge in reset while another has one.

Control reset sequence
~~~~~~~~~~~~~~~~~~~~~~

The control reset runs the following sequence in the core domain:

1. ``ctrl_rst_req`` asserts one cycle after the synchronized request.
2. ``div_stop`` asserts when the request has been asserted for 12
   consecutive core cycles. It resets the divider flop synchronously to 0, so
   ``ctrl_clk`` stops low.
3. ``div_stop`` releases one cycle after the request, and the divider toggles
   again from 0.
4. ``ctrl_rst_req`` releases 8 core cycles after the request.

The divider flop toggles in each core cycle and is cleared at a core edge, so
``ctrl_clk`` never gives a short pulse when it stops or restarts. The control
flops are reset only on ``ctrl_clk`` edges, and the delays before the stop and
after the restart give them several edges with reset asserted on both sides
of the stop. At power-on the divider and the control flops start unknown. The
stop clears the divider, and the edges after the restart clear the control
domain's synchronizer and flops, so four-state simulation comes out of X.
This is why ``ctrl_rst_n`` must last at least 16 core cycles at power-on. A
core reset does not touch the divider, so an AXI access in flight completes.

Epoch
~~~~~

The epoch flop is in the core domain of the top and is kept out of the core
reset. It is forced to 0 while the core reset and ``ctrl_rst_req`` are both
asserted, which happens at power-on because the two resets must overlap then.
It toggles in the cycle after the synchronized core reset releases. Each data
lane and each record lane has its own copy of the flop beside its pins, so the
epoch reaches ``trace_data_epoch`` and bit 41 of ``trace_rec`` two cycles
after the release, before the first record of the new stream. Records staged
in the top always belong to the current epoch, because a core reset empties
the staging and the epoch changes only as the reset ends.

The trace writer starts a new epoch at every change of ``trace_data_epoch``.
Two core resets without traffic between them give two changes. A writer that
only read the epoch bit of records would see the old value again after two
resets and keep the unmatched bursts of the old stream.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - ``core_clk`` and ``ctrl_clk``
   * - shift
     - 1
     - 1
     - ``scan_clk`` on every flop

In test mode ``clock_mux`` feeds the control domain from ``core_clk``, so shift
runs on one clock. Clock gates are ICG cells behind the ``clock_gate``
wrapper, with their test enable tied to ``scan_en``.

The technology set-up removes only the xp33 cells and the delay cells of all
three Vt, and limits clock nets to clock gates and x4-and-up buffers and
inverters. The top's flow settings also keep repair off the DC clock gates
(ICGx2p67DC to ICGx8DC), whose enable asks for 58 to 72 ps of setup at SS
against 34 to 41 ps for ICGx1 to ICGx5. Repair had sized the trace slices'
gates, whose enables come from the ready inputs, to ICGx8DC, and barring it
took their gate setup at the tree stage from 69.9 to 42.8 ps. The partition
has no such bar. Synthesis keeps the instantiated gates as written and infers
none, so the bar does not act there.

Scan is full. The flow swaps in scan flops after the floorplan and stitches
the chains by location after global placement, each chain at most 2,000 flops
long and none ending on a synchronizer's first stage.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Level
     - Chains
     - As stitched
   * - tra_part
     - 16 (``scan_in[15:0]``)
     - bands of rows with equal counts, each running east and back west so
       that both ends lie at the west edge beside their ports. 1,280 to 1,281
       flops each at depth 24 (scan shift check)
   * - tra_top
     - 20 (``scan_in[83:64]``)
     - each chain within one clock domain, 19 chains of 1,106 to 1,108
       ``core_clk`` flops and one of the 168 control flops behind the clock
       mux (run T8)

Keeping each chain in one domain avoids lockup latches between the branch
behind the clock mux and the rest of the tree. Each of the 84 ``scan_out``
ports of the top is driven by an AND2x2 gate whose other input is
``scan_en``, and the top ANDs each partition's 16 scan inputs with
``scan_en`` in the RTL. In the functional mode no path therefore crosses the
die from or to the west scan pins. A chain of 2,000 flops shifts in 20 us at
100 MHz.

The scan shift check passed on the partition's 16 chains and on run T8's 84
chains (168 to 1,299 flops). The top as built now holds 31,850 registers at
synthesis, or about 1,600 a chain, and has not yet been stitched and shifted.

Floorplan
---------

The outline is 2:1. The flow derives it from the netlist and the macros:
the partition's core from its cell area at the 66% target, the die's width
from four partitions and three 12 um channels, and its height from the 2:1
rule. The RTL was frozen at commit f35613b, and the outline below, from the
routed partition (run R7) and the top's floorplan on its views (run T21),
is fixed with it. Later RTL changes need a reason from a report, a review or
a failing test.

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen size
     - Run
   * - Die (2:1)
     - 788.78 x 394.47 um
     - T21
   * - Partition
     - 187.65 x 171.18 um, 65.8% utilization after routing
     - R7
   * - Channels between partitions
     - 11.934 um (partition pitch 199.584 um)
     - T21
   * - Strip above the partitions
     - 221.13 um
     - T21

The 2:1 rule leaves most of the strip empty. Outside the 16 staging SRAMs it
has 151,473 um2, of which the top's cells take 19,897 um2 at synthesis and
28,965 um2 after placement (T21), so about 81% of the strip holds no cells.
The figures below are those of the first rounds at depth 24 and show how
the sizes were reached.

Partition
~~~~~~~~~

Taps enter on the south edge in channel order, with the time count in the
middle. The trackers stand across the middle in PC order. The beat buffers
stand in two rows of four at the north edge, each column holding both PCs of
one channel, and columns 0 and 1, and 2 and 3, are mirrored so that their pin
edges face a shared channel. Lane and record pins spread in channel order
over the whole north edge on M5, and reset, configuration and scan pins sit
on the west edge between the trackers and the buffers.

A buffer channel is sized from the wires that it carries. Half of the 2 x 521
signal pins of a facing pair leave at each end of the pin column, on the
vertical M3 and M5 tracks (48.6 per um), of which pin escapes may take half:

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Run
   * - Beat-buffer channel
     - 21.44 um
     - P4
   * - Partition core
     - 175.9 x 176.3 um at 65.1% utilization
     - P4
   * - Core at depth 12
     - 165.5 um tall
     - S12

A share of 0.75 gave a 14.31 um channel and 5,045 gcell edges short of tracks
on the trial global route (run P5, record *Partition buffer channel width*),
so the share stays at 0.5. The core height comes from the 66% target, with a
19% allowance over the scan netlist's cell area for what placement repair
adds (5.6 to 5.8% measured, record *Partition utilization allowance*), the
clock tree and hold buffers (10.8%, run C8) and repair after routing (2%).
About 9,700 hold buffers stand behind the tap inputs, because a tap has a
minimum input delay of zero from the mean arrival, and the derates and the
uncertainty then ask for about 25 ps at FF. Clocking the tap registers that
far ahead of the mean would break the 30 ps port-register window at SS
(record *Partition tap registers and hold buffers*).

The clock tree stage holds the 4,248 port registers inside that window by
moving their leaves up the tree or padding them, until each leaf's port
registers lie within 10 ps of the mean of all registers at SS on the
placement estimate. The other 20 ps cover the spread within a leaf and the
estimate's error, which reached 12.6 ps on the earliest port register in
run R8 (record *Partition port-register skew*).

Top
~~~

The four partitions stand in a row along the south edge, in channel order
from west to east. They sit on a grid that is a common multiple of the site
width and the M3 and M5 pitches in x, and of the row height and the M4 and M6
pitches in y, so each tap pin meets its partition pin on one track. Every
port has a buffer, as sign-off requires, so each tap wire passes a buffer in
the rows between the die's south edge and the partitions. The 16
staging SRAMs stand upright in lane order along the north edge, under a band
for the trace registers sized from their area at 50% density. Data lanes
leave above their partitions, record lanes above their staging SRAMs on M7,
and clocks, resets, AXI4-Lite and scan pins enter on the west edge.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Run or record
   * - Die
     - 746 x 373 um
     - *Partition buffer channel width*
   * - Strip above the partitions
     - 194 um (193.6 um), filled to 16% at synthesis
     - *Partition buffer channel width*, T4
   * - Channels between partitions
     - 11.83 um (partition pitch 188.784 um)
     - T2, *Top partitions on a common track grid*
   * - Trace register band
     - 4.32 um
     - T4, *Top trace register band*

The common grid took the trial global route from 8,752 gcell edges short of
tracks to 30 (runs T1 and T2). The wider partition makes the die larger than
the first estimate (634 x 317 um), and the strip is much taller than its
cells need, because the 2:1 rule sets its height. The top was not rebuilt
with the shorter partition of depth 12.

The core clock enters on the west edge. A trunk of buffers at most 100 um
apart takes it to the die centre, where an H-tree with matched branches
feeds the four partitions' clock pins and eight strip regions, one column
over each partition cut into two rows, each with its own local tree. The
partition pins lead the strip's registers by the partition's own insertion
delay and 35 ps more, for the tap inputs' hold at FF, on the placement
estimate. On the routed wires the partitions' registers come 1 to 8 ps
after the top's mean at SS instead, and the tap inputs hold with at least
7.7 ps at FF (flat timing on T50). The clock tree stage evens the regions and the leaves to within 10 ps of the mean of
the strip's registers at SS on the placement estimate. After routing, the
port clock stage puts the trace registers that come over 15 ps ahead of the
mean on the routed wires behind delay buffers of their own, since the
estimate put the earliest of them 9 ps later than extraction did (T49),
so that each level holds its port registers within 30 ps of its own mean
arrival. It takes as port registers every register on a timed path from
or to a trace port, since on T50, when it followed buffers only, it left a
skid register that its ready input reaches through logic 34.9 ps early at
SS (runs/README.rst, T52). The same stage puts each trace slice's clock
gate whose enable has under 12 ps of setup from its ready input behind a
delay buffer of its own, where the gate's registers stay within 37 ps of
the mean: a slice's gate drives its 16 registers itself and comes about 60
ps ahead of them, while the ready input's budget counts from the mean (T72,
record *Top setup closed by repair at global route*). The top's insertion
delay to its registers is about 552 ps at SS and 382 ps at FF (flat timing
on T50).

The top's global route stage repairs setup alone, pricing 1% of the period
at 20% of cell area, since the strip is under a quarter full. That takes
SLVT to about 35% of the logic cells, mostly on paths that already met, so
a stage after the port clock stage swaps SLVT cells with 40 ps of setup
slack or more back to their LVT twins, which have the same footprint, until
30% are left.

Power
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Static IR drop
   * - tra_part
     - M1 and M2 rails, M5 and M6 straps, supply pins on M6
     - 1.0% allowed
   * - tra_top
     - M1 and M2 rails and M5 to M6 straps in the strip, M8 and M9 straps
       to the supply pins on M9, M7 straps landing on the partitions' M6
       pins
     - 1.0% allowed

The requirement of 2% static drop is split evenly, because a partition's drop
adds to the top's at its supply pins. M5 straps cross the macros and meet
their M4 supply stripes. Partitions route signals on M2 to M6 and the top on
M2 to M7. At the top, M8 and M9 carry only supply, each with pairs every
5.4 um (1.6 um straps on M8, 1.7 um on M9), fed from bumps on a 32.4 um
pitch in both directions, power and ground alternating, each bump's 16 um
pad feeding the M9 stripes of its net below it. The floorplan lays M9 pairs
every 10.8 um, and the grid ECO stage lays them again every 5.4 um on the
finished layout, so that the routing is the one that was timed. M5 runs
every 2.7 um and M7 every 10.8 um in the strip. Because the kit's M8 and M9
are as thin as M7, the bump pitch is set by the drop at the north edge,
where the trace band's clock and long-wire buffers sit beside the staging
memories with bumps on one side only (runs/top-ir-trials.rst). Where a
row ends at a staging memory, its rails reach the M5 straps on one side
only, and a few strong clock buffers there drop 0.2% within a micron of
rail. A stage after routing therefore keeps every clock buffer that draws
10 uW or more one M5 strap pitch (2.7 um) from the next in its own and the
neighbouring rows, and between the outermost straps of its row
(runs/top-clock-spread.rst). The partition's abstract gives its M6
supply pins in 2.7 um pieces, so that the top's analysis draws its current
over its area. Measured drops are in the README and runs/. The macro powers (2.5 mW per
64x256, 0.8 mW per 64x64, 1.6 mW per 256x128) are estimates, and
standard-cell power will come from the activity of the top testbench's
workload run.

Sizes
-----

``PENDING_DEPTH`` is the sizing parameter of ``tra_part``, with 12 to 32
accepted. Each slot covers two bus clocks, and a command must land at most
D - 1 slots ahead of the ring pointer, so the registers accept latencies of 8
to 2 x D - 1 bus clocks. It is 12, which accepts latencies up to 23 bus
clocks. Each step of depth costs about 510 placed cells in a partition,
because the ring is a small part of it.

The requirements ask for about 325,000 placed cells in all. A depth study
built the partition through placement at five depths (record *Partition
depth against the total cell count*), with the top as placed in run T8
(188,689 cells).

.. list-table::
   :header-rows: 1

   * - Depth
     - Run
     - Cells at synthesis
     - Placed cells
     - Four partitions and the top
   * - 12
     - S12
     - 49,310
     - 59,735
     - 427,629
   * - 16
     - S16
     - 51,261
     - 61,310
     - 433,929
   * - 18
     - S18
     - 52,460
     - 63,219
     - 441,565
   * - 20
     - S20
     - 53,611
     - 63,801
     - 443,893
   * - 24
     - S24
     - 55,553
     - 65,826
     - 451,993

No depth in the range comes near 325,000. Depth 12 comes nearest and is
still 31.6% over, so ``tra_config`` sets it for both levels. The top as built
brings the total to about 455,700, 40% over.

.. list-table::
   :header-rows: 1
   :widths: 22 14 32 32

   * - Level
     - Estimate
     - At synthesis
     - Placed
   * - tra_part
     - 66,000
     - 54,182 at depth 24 (first synthesis), 49,310 at depth 12 (S12)
     - 65,826 at depth 24 (S24), 59,735 at depth 12 (S12)
   * - tra_top
     - 60,000
     - 118,226 (first synthesis), 103,884 (T8), 133,899 as built
     - 188,689 (T8), about 216,700 as built (trial placement)
   * - Block
     - 324,000
     -
     - 427,629 (S12 and T8), about 455,700 as built

The partition is on its estimate at depth 24 and 9.5% under it at depth 12.
The excess is in the top, which is about twice its estimate for these
reasons:

* The merge ranks 32 candidates, so that the phase-mixed load leaves at 16
  records a cycle. Its 16 queues of 12 records of about 60 bits, the
  32-source crossbar and the compare took 36,304, 21,692 and 9,074 cells in
  a synthesis with the hierarchy kept.
* The 64 counters take about 11,400 cells, mostly their 2,048 flops and write
  multiplexers.
* The data-lane slices that keep ``trace_data_ready`` off the long wires cost
  about 20,000 cells (8,192 flops, their multiplexers and inverters).
* Placement repair adds buffers on the wires across the large strip (59,952
  of T8's 188,689 cells), and the 746 x 373 um die takes 23,607 tap cells.

Even with the tap cells left out of both levels, depth 12 gives 386,986
cells. Sign-off on this machine fits about 110,000 synthesized cells in one
level, which the partition meets and the top at 133,899 does not.

Stage margins
~~~~~~~~~~~~~

Each stage from placement to route keeps its own setup margin, with its
reason in the level's settings, so that its WNS with the margin included is
no better than sign-off WNS and within 37 ps of it. The margins and how each
stage's WNS compares with sign-off's are in doc/correlation.rst.
