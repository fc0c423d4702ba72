Arklow-TRA plan
===============

Arklow-TRA is the transaction reassembler of one HBM3 stack in the protocol
analyzer. It pairs every column command with its data burst, checks both, and
sends the trace writer one time-ordered record stream and one data lane per
channel. It is built on ASAP7 for a 1.35 GHz core clock. The interface
specification (*Arklow-TRA interface*) fixes what you see at the ports and
registers. This plan explains how the block is built, and derives its main
sizes and margins.

Levels and units
----------------

The block has two hardened levels. ``tra_part`` is one partition with four
channels (eight pseudo-channels, PCs). It is built once and placed four times
in ``tra_top`` as ``u_part0`` to ``u_part3``, and partition p owns channels 4p
to 4p + 3. ``tra_top`` holds the partitions, the merge, the record staging,
the trace outputs, control and clocking.

.. list-table::
   :header-rows: 1
   :widths: 12 34 10 44

   * - Level
     - Unit (module)
     - Count
     - Memory
   * - tra_part
     - channel decoder (``chan_decode``)
     - 4
     - none
   * - tra_part
     - open-row tracker (``row_tracker``)
     - 8
     - one ``fakeregfile_64x64``
   * - tra_part
     - latency pipeline (``latency_pipe``)
     - 8
     - flops, ``PENDING_DEPTH`` slots
   * - tra_part
     - check stage (``burst_check``)
     - 8
     - none
   * - tra_part
     - beat buffer (``beat_buffer``)
     - 8
     - one ``fakeram7_64x256``
   * - tra_part
     - channel ordering and lane output (``chan_order``, ``lane_out``)
     - 4
     - flops
   * - tra_top
     - timestamp merge (``ts_merge``)
     - 1
     - flops
   * - tra_top
     - record staging (``rec_stage``)
     - 16
     - one ``fakeram_256x128``
   * - tra_top
     - trace outputs, data and record (``trace_out``)
     - 32
     - flops
   * - tra_top
     - control (``csr``, AXI4-Lite slave)
     - 1
     - flops
   * - tra_top
     - clocking (``clock_divider``, ``clock_mux``, ``reset_sync``)
     - 1
     - none

Every SRAM, clock gate, clock mux, divider and synchronizer sits behind a
wrapper module. Each level has its own sign-off configuration, which includes
the locked limits of the same name.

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

Every pipeline stage below counts core cycles. Only the slot ring, the record
times and the start-up and stop windows count bus clocks.

Partition pipeline
~~~~~~~~~~~~~~~~~~

In the table, c is the core cycle in which the tap register holds the word.
The word was at the tap pins in cycle c - 1.

.. list-table::
   :header-rows: 1
   :widths: 10 34 34 22

   * - Cycle
     - Burst
     - Column command
     - Row command
   * - c
     - tap register, with ``tap_time`` registered as well
     - tap register
     - tap register
   * - c + 1
     - reads and clears the slot of its time (pairing), takes the credits,
       creates the record and its ``rec_stamp``, check stage starts
     - parity check, decode, steered to its PC, tracker read issued
     - decode, ACT writes the tracker and sets the open flag, PRE clears one
       open flag, PREA clears all 64
   * - c + 2
     - check stage ends
     - tracker data (with bypass), row and TRCD flags, slot index
     -
   * - c + 3
     - check flags join the record
     - slot written (or later)
     -
   * - c + 4
     - record build ends
     -
     -
   * - c + 5
     - channel ordering output register (``rec_valid``)
     -
     -

The latency pipeline is a ring of ``PENDING_DEPTH`` (D) slots per PC. A slot
covers the two bus clocks 2j and 2j + 1, and the ring pointer advances in the
first core cycle of each even time. A column command with stamp s and latency
L goes to slot ``(pointer + ((s + L) >> 1) - (now >> 1)) mod D``, where now is
``tap_time`` at c + 2. A burst reads its slot in c + 1, ahead of the check
stage, so a slot is freed before a command captured in the same cycle can
write it. The least latency that the CSRs accept (8) keeps a command's slot
offset at 1 or more, so a command never writes the slot that a burst of the
same cycle reads.

A slot whose command gets no burst is found by the same stage. In the first
core cycle in which the registered ``tap_time`` is odd and differs from the
previous cycle's, the pipeline checks the current slot (2j and 2j + 1). A
command still there gives a "command without burst" record timed 2j + 1, and
a burst of time 2j + 1 in that cycle pairs instead. Because this happens at the
same stage as a burst pairing, records of every PC are created in time order,
and records of one time in one core cycle.

The open-row tracker keeps the open row and activate time of each of the 64
banks of a PC in its register file, and the open flags in flops. A column
command reads the tracker in c + 1. The register file returns the old word
when it is written and read at one address in one cycle, so a bypass gives the
column command the effect of a row command of the same or a later cycle.
Auto-precharge closes the bank after the command's own lookup.

The beat buffer writes every paired burst with absolute priority, because taps
cannot stall. Reads use the free cycles and fill a two-entry prefetch per PC. A
PC at full load writes every other cycle, so the lane can take one burst a
cycle from the two PCs of its channel in turn.

Channel ordering (``chan_order``) takes up to two records a cycle (PC 0 and
PC 1), emits one a cycle in (time, PC) order, and is the partition's output
register. It also pushes the PC of every record that carries a burst into a
per-channel order FIFO of 128 entries. ``lane_out`` follows that FIFO, so data
lane c carries the bursts of channel c in the order of its records. The top
registers ``trace_data_ready``, so ``lane_out`` has a two-entry output that
loses nothing to a registered ready.

Top pipeline
~~~~~~~~~~~~

The cycles follow on from the partition table.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Record path
   * - c + 6
     - transport, written into the channel's merge queue with its stamp
   * - c + 7, c + 8
     - release wait until the record is mature
   * - c + 9, c + 10
     - all-pairs compare of 32 candidates and rank
   * - c + 11
     - crossbar to the record lanes
   * - c + 12
     - staging bypass (lane FIFO empty)
   * - c + 13
     - record output register (``trace_rec_valid``)

The top fills the channel field (4p plus the local channel) and adds the epoch
bit at the output. Data lanes go from ``lane_out`` to the top's data output
register, which has a two-entry skid for the registered ready.

Latency budget
--------------

The interface limits the time from a burst at the tap pins to its record at the
record pins to 16 core cycles without backpressure. The budget, at 1:1 and at
every other ratio, is:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
     - Total
   * - Tap register
     - 1
     - 1
   * - Pairing and check
     - 2
     - 3
   * - Record build
     - 2
     - 5
   * - Channel ordering and output register
     - 1
     - 6
   * - Transport
     - 1
     - 7
   * - Release wait
     - 2
     - 9
   * - Compare and rank
     - 2
     - 11
   * - Crossbar
     - 1
     - 12
   * - Staging bypass and output register
     - 2
     - 14

A record therefore leaves 14 cycles after its burst, and a PC 1 record that
leaves one cycle after its PC 0 partner leaves after 15, against the limit of
16. A command-without-burst record is created at the same stage as a burst
record of its time, so it follows its time by the same number of cycles. The
budget holds at every clock ratio because the pipeline and the merge's
maturity both count core cycles, never bus clocks. Error conditions travel as
flags and a time marker only uses an idle cycle, so neither adds a cycle at
full load.

Note that a channel whose two PCs both create records in two consecutive
cycles (at a slot boundary, for example two command-without-burst records at
2j + 1 followed by two bursts at 2j + 2) leaves two records waiting in channel
ordering, so the last of them reaches its merge queue two cycles late.
Channel ordering needs two hold entries for this case. The two-cycle release
wait absorbs the delay, so the budget above still holds.

Merge
-----

Each channel has a merge queue of 16 records in flops, which shows its head,
second and third entries. Every entry carries its ``rec_stamp`` and a sticky
mature bit. A record is mature when the top's 4-bit core cycle counter, less
its stamp, modulo 16, has reached R. R must ensure that every record created
in or before a cycle is in the queues when the records created in that cycle
mature. Because the partitions create records in time order, no earlier record
can arrive after that. A record can wait up to two cycles in channel ordering,
so R is the shortest delay from creation to the merge queue plus two, which is
the release wait of the budget.

In every cycle the merge takes 32 candidates, the head and second record of
each channel. It ranks them by (time, PC, channel) with an all-pairs compare
(496 comparisons of the 22-bit time, modular) and releases the longest prefix
of that order, up to 16 records, in which every record is mature and earlier
than every channel's third record. A channel's third record is the earliest
record that is not a candidate, so releasing anything later than it would break
the order. The 22-bit modular compare is exact while queued records are less
than 2^21 bus clocks apart, which fails only behind a record lane held stalled
for 1.5 ms.

Two candidates per channel are needed for throughput. With one release per
channel per cycle, a channel that holds two records of one time holds back
every later record of the other channels for a cycle, and with channels in
mixed phases only about 10.7 records a cycle leave against 16 arriving. With
two, all sixteen PC 0 records of one time leave in one cycle and the PC 1
records in the next.

Released record k goes to record lane (rotation + k) mod 16. The rotation
advances by the number released and restarts at 0 at a core reset, which also
starts a new epoch. The merge releases nothing in a cycle in which any record
lane has no free place, because a release may write one record to every lane.
It returns one record credit to the partition for every released record, up
to two per channel per cycle.

A time marker goes out in a cycle in which no record is ready, when the
bus-clock time has crossed a multiple of 2^20 since the last entry of the
stream. Its time is the horizon, which is ``tap_time`` from partition 0's
copy, registered in the top and delayed so that it equals the time of the
records that mature in that cycle.

Credits and buffer sizes
------------------------

Loss is decided once, at pairing, for a record and its burst together. A
transaction that lacks a credit is lost whole and counted, and nothing is
dropped after pairing.

Record credits (16 per channel) cover the round trip from pairing to the
credit's return at full load:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Pairing takes the credit (c + 1) to release in the merge (c + 10)
     - 10
   * - Released count registered and sent on ``rec_credit``
     - 1
   * - Partition input register, credit usable by pairing
     - 1
   * - Round trip
     - 12

At full load a channel creates one record per core cycle on average, so 12
credits are in flight. The other 4 cover a cycle in which both PCs pair (one),
a PC 1 record that leaves one cycle behind its partner (one) and two cycles of
waiting in channel ordering (two). The merge queue holds 16 records per
channel, one per credit, so it never overflows. At ratios below 1:1 records
arrive more slowly and fewer credits are in flight.

Burst credits (64 per PC) equal the words of the beat buffer. A credit returns
when the burst's word is read out of the SRAM, so a buffer never overflows.
The order FIFO of a channel holds 128 entries, the sum of its two PCs'
credits. At full load a stalled data lane is absorbed for 128 cycles before
loss starts.

Each record lane stages its records in a 256x128 SRAM, two records a word,
which holds 512 records. When a lane is full the merge stalls, the channels'
record credits run out and the partitions lose at pairing.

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

All pins of each macro are on M4 along one edge (the west edge at R0), and
the macros block M1 to M4. The project uses its own behavioural models with
the kit's module and pin names. They read in one cycle, leave ``rd_out``
unchanged on a write cycle, and return the old word when the register file is
read and written at one address in one cycle.

The kit gives the macros' Liberty views at the typical corner only (0.7 V,
25 C, 218 ps clock to output, 50 ps setup and hold). Every figure that rests
on them, SRAM path slack and SRAM power included, is an estimate.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Mode
     - Domain
   * - ``core_clk``
     - port ``core_clk`` (west)
     - 0.7407 ns
     - func
     - everything except control
   * - ``ctrl_clk``
     - ``core_clk`` / 2 in ``clock_divider``, generated clock
     - 1.4815 ns
     - func
     - AXI4-Lite slave and CSRs
   * - ``scan_clk``
     - port ``core_clk``
     - 10 ns
     - shift
     - every scan flop

``ctrl_clk`` is synchronous to ``core_clk``, so paths between the two domains
are timed as single-cycle paths and carry no synchronizer. It is forwarded on
``ctrl_clk_out``, and the AXI4-Lite ports are constrained against it. No
partition port is on ``ctrl_clk``. Configuration reaches the partitions from
core-domain shadow registers in the top, and status returns to core-domain
counters in the top. The shadows load the latencies and TRCD when the shadow
of capture enable rises, and the control reset, not the core reset, clears
them.

ASAP7 scan flops have no asynchronous reset, so every flop uses a synchronous
reset and each ``reset_sync`` is two flops that synchronize both assertion and
release.

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - Clock
     - Input
     - Output
   * - core, one in each partition
     - ``core_clk``
     - ``core_rst_n``
     - the partition's core reset
   * - core, top
     - ``core_clk``
     - ``core_rst_n``
     - the top's core reset
   * - control request
     - ``core_clk``
     - ``ctrl_rst_n``
     - ``ctrl_req_raw``
   * - control domain
     - ``ctrl_clk``
     - ``ctrl_rst_req``
     - the control domain's reset

Control reset sequence
~~~~~~~~~~~~~~~~~~~~~~

The control reset runs the following sequence in the core domain:

1. ``ctrl_rst_req`` asserts with ``ctrl_req_raw``.
2. ``div_stop`` asserts when ``ctrl_req_raw`` has been asserted for 12
   consecutive core cycles. It resets the divider flop synchronously to 0, so
   ``ctrl_clk`` stops low.
3. ``div_stop`` releases with ``ctrl_req_raw``, and the divider toggles again
   from 0.
4. ``ctrl_rst_req`` releases 8 core cycles after ``ctrl_req_raw``.

The sequence has three reasons:

* The divider flop toggles in every core cycle and is cleared at a core edge,
  so ``ctrl_clk`` never gives a short pulse when it stops or restarts.
* The control flops are reset only on ``ctrl_clk`` edges. The 12-cycle delay
  before the stop and the 8-cycle hold after the restart give them several
  edges with reset asserted on both sides of the stop.
* At power-on the divider and the control flops start unknown. The stop
  clears the divider, and the edges after the restart clear the control
  domain's synchronizer and flops, so four-state simulation comes out of X.
  This is why ``ctrl_rst_n`` must last at least 16 core cycles at power-on.

A core reset does not touch the divider, so an AXI access in flight completes.

Epoch
~~~~~

The epoch flop is in the core domain of the top and is kept out of the core
reset. It is forced to 0 while the core reset and ``ctrl_rst_req`` are both
asserted, which happens at power-on because the two resets must overlap then.
It toggles in the cycle in which the synchronized core reset releases, and
holds otherwise. The toggle lines up with the first cycle of the new record
stream, so every record and burst after the change belongs to the new epoch.

The epoch is driven on ``trace_data_epoch`` in every cycle, valid or not, and
the trace writer starts a new epoch at every change. Two core resets without
traffic between them give two changes. A writer that only read the epoch bit
of records and bursts would see the old value again after two resets and keep
the unmatched bursts of the old stream.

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

In test mode ``clock_mux`` feeds the control domain from ``core_clk``, so
shift runs on one clock. Clock gates are ICG cells behind the ``clock_gate``
wrapper, with their test enable tied to ``scan_en``. They gate groups of at
least 16 flops with a clear enable: tap data registers, ring slots, prefetch
and lane data, record staging registers and merge queue entries.

Scan is full, with 16 chains per partition and 8 in the top (72 chains at the
top level) of at most 2,000 flops each. Chains are stitched by location after
placement, with lockup latches where a chain crosses clock-tree branches, and
no chain ends on a synchronizer. A chain of 2,000 flops shifts in 20 us at
100 MHz.

.. list-table::
   :header-rows: 1

   * - Level
     - Flops (estimate)
     - Chain capacity
   * - tra_part
     - about 24,000 (tap registers 2,904, ring 6,336, check stage 4,600,
       prefetch and lane output 6,144, other 4,000)
     - 16 x 2,000 = 32,000
   * - tra_top
     - about 36,000 (merge queues 16,384, data outputs 8,200, merge and
       staging registers 7,000, record outputs 2,100, CSRs and counters 2,200)
     - 8 x 2,000 = 16,000

The partition fits. The top does not, because its merge queues alone hold more
flops than eight chains can take, and it needs about 18 chains. The flop
count at first synthesis decides how the chain count or the chain length
changes, and with it the scan ports of the interface.

Floorplan
---------

The outline is 2:1 and is frozen at RTL freeze from the first routed areas.
All sizes below are first estimates, to be replaced by measured areas.

Sizes
~~~~~

The four partitions sit in a row along the south edge, in channel order from
west to east, with 12 um channels between them. A strip above them holds the
top. The die width is therefore W = 4 x partition width + 36 um, and the
height is H = W / 2. The strip is 92 um high, set by the 84 um staging SRAMs
that stand upright, plus room for the cells between them and the partitions.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Partition item
     - Estimate
   * - Standard cells, 66,000 placed cells at about 0.19 um2 each
     - 12,700 um2
   * - Core area for them at 66% utilization
     - 19,240 um2
   * - Macros: 8 x 1,556.1 um2 (64x256) and 8 x 234.1 um2 (64x64)
     - 14,320 um2
   * - Partition area
     - 33,560 um2

The partition height is H - 92 = 2p - 74 for a partition width p, so
p (2p - 74) = 33,560 gives p = 149.4 um. Rounding up gives the first
floorplan:

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Partition
     - 149.5 x 225 um
   * - Die
     - 634 x 317 um
   * - Strip
     - 634 x 92 um

The strip needs 22,470 um2 of staging SRAMs and about 11,500 um2 of standard
cells (60,000 cells), or 39,960 um2 with the cells at 66%. That leaves about
18,400 um2 of its 58,330 um2 empty under the 2:1 rule. A larger top, which the
flop count above suggests, takes up part of this space.

Partition
~~~~~~~~~

Taps enter on the south edge in channel order. The tap registers, decoders and
check stages fill a south band, and the trackers and latency pipelines the
middle. The beat buffers stand in two rows of four under a north band of about
25 um that holds the prefetch and lane output registers. The two PCs of a
channel face each other across a shared channel. The west buffer is turned
(R180) and the east one mirrored top to bottom (MX), so that their pin edges
meet and their read-data pins are nearest the north band.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Layers
     - Density
     - Capacity on alternate tracks
   * - Taps, south edge
     - 2,904
     - M3 and M5
     - 19.4 per um
     - 24.3 per um
   * - Lanes, records and status, north edge
     - about 1,350
     - M5
     - 9.0 per um
     - 10.4 per um

The north pins are spread along the whole edge, not grouped above the buffer
channels. They use 87% of the alternate M5 tracks, so the power straps on M5
must leave the edge clear, and the floorplan check holds pin sides and
density.

Beat-buffer channels
~~~~~~~~~~~~~~~~~~~~

Four buffers take 133 um of the partition width, which leaves two channels of
8.25 um when the outer buffers sit at the partition's east and west edges.
Each buffer has 521 signal pins (256 write data, 256 read data, 6 address,
2 enables and the clock). Read and write data take every M4 track over 25 um
of the pin edge. A channel is sized from the wires that it carries, not from
the pin count. It holds 401 vertical tracks on M3 and M5, so most of the 1,042
wires of a facing pair turn onto M5 and M6 in the channel and cross the
buffers on M5 (692 tracks each) and M6 (731 tracks each).

The vertical capacity of one column (a facing pair and its channel, 74.75 um)
is 1,785 tracks before power straps. With the buffers at the north edge and
their registers below them, the lower row would be crossed in each column by
every pin of both rows (2,084 wires) and by the column's share of the north
pins (about 675), 155% of the tracks. The north band removes that.

.. list-table::
   :header-rows: 1

   * - Row
     - Wires crossing one column at its south edge
     - Share of 1,785 tracks
   * - Upper
     - about 1,200 (its own write data and control 530, the lower row's read
       data 512, records and status 160)
     - 67%
   * - Lower
     - about 1,220 (write data and control of both rows 1,060, records and
       status 160)
     - 68%

The band's cells are counted in the partition's standard-cell area, so the
partition size does not change. The placed and globally routed partition
confirms the channels before the outline is frozen.

Top
~~~

In the strip, control, the clock divider and the reset synchronizers sit at
the west end next to their pins, and the merge in the middle over partitions 1
and 2. The 16 staging SRAMs stand upright in lane order along the north edge
(267.5 um of it), with the record output registers beside their pins. Data
lanes go straight north from each partition to pins above it, over the SRAMs
on M5 to M7 where needed. The channels between partitions carry only reset,
scan and configuration. The top's 5,200 north pins use 8.2 per um against 18.2
on alternate M5 and M7 tracks.

The core clock enters on the west edge, is buffered to the die centre and
fans out through an H-tree with matched branches to a clock pin on each
partition and to the strip's register regions. Every partition's sinks then
see the same insertion delay. Each level holds its port registers within
30 ps of its own mean arrival at every corner, and flat timing holds the tap
flops of all four partitions and the top's trace registers to one mean. Taps
have a minimum input delay of zero and the SRAM inputs need 50 ps of hold, so
the hold buffers for both are counted in the cell and channel budgets.

Utilization is standard-cell area (logic, buffers, clock cells and tap cells,
without fill or decap) over core area less macro footprints. Partitions are
held at 66% +/- 2 after routing.

Power
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Static IR drop
   * - tra_part
     - M1 and M2 rails, M5 and M6 straps, supply pins on M6
     - 1.0%
   * - tra_top
     - M8 and M9 straps fed from flip-chip bump sources on a regular pitch per
       rail, M7 landing vias onto the partitions' M6 pins
     - 1.0%

The requirement of 2% static drop is split evenly, because a partition's drop
adds to the top's at its supply pins. The macros' supply pins are horizontal
M4 stripes across the macro, so the M5 straps that cross a macro connect to
them directly. Partitions route signals on M1 to M6, and the top on M1 to M7.

.. list-table::
   :header-rows: 1

   * - Macro
     - Power each
     - Per partition
     - Top
     - Block
   * - 64x256
     - 2.5 mW
     - 20.0 mW
     -
     - 80.0 mW
   * - 64x64
     - 0.8 mW
     - 6.4 mW
     -
     - 25.6 mW
   * - 256x128
     - 1.6 mW
     -
     - 25.6 mW
     - 25.6 mW

These macro powers are estimates, as are all SRAM figures. Standard-cell
power comes from the activity of the testbench's full-load run.

Sizes and margins
-----------------

``PENDING_DEPTH`` is the sizing parameter of ``tra_part``, planned at 24 with
12 to 32 accepted. Each slot covers two bus clocks, and a command must land at
most D - 1 slots ahead of the ring pointer. Its slot is computed in c + 2,
when ``tap_time`` is at least one bus clock past its stamp at every ratio, so
the CSRs accept a latency of up to 2 x D - 1 bus clocks. The partition's
latency inputs are 6 bits wide, which holds 63 at D = 32.

.. list-table::
   :header-rows: 1

   * - D
     - Largest latency
     - Ring flops per partition (8 x D x 33)
   * - 12
     - 23 bus clocks
     - 3,168
   * - 24
     - 47 bus clocks
     - 6,336
   * - 32
     - 63 bus clocks
     - 8,448

Each slot holds 33 bits (valid, read or write, bank, row, column and four
flags). The depth drives the partition's area most, and a depth of 12 takes
about a third off it. The cell count at first synthesis sets the depth, and
this plan is then corrected to that count.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - First estimate (placed cells)
     - At first synthesis
   * - tra_part
     - 4
     - 66,000
     - not measured yet
   * - tra_top (own logic)
     - 1
     - 60,000
     - not measured yet
   * - Block
     -
     - 324,000
     - not measured yet

Stage margins
~~~~~~~~~~~~~

Each stage from placement to route keeps its own setup margin, with its
reason, so that its WNS with the margin included is no better than sign-off
WNS and within 37 ps of it. No margin has been measured yet. The margins are
set from the first full pass of both levels, by comparing each stage's WNS
with sign-off WNS.
