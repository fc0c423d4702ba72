Arklow-TRA interface
====================

Arklow-TRA reassembles the traffic of one HBM3 stack (16 channels, 32
pseudo-channels) into one time-ordered record stream and 16 data lanes. This
document gives what you see at the ports and registers of both hardened
levels, ``tra_top`` and ``tra_part``, fully enough to write a testbench or a
trace writer from it. The plan explains how the pipeline is built and why.

Conventions
-----------

Protocol time (stamps, latencies, slots, record times) is counted in bus
clocks (CK) by the front end's 32-bit count, ``tap_time``. Every comparison of
two times is modular: ``a`` is earlier than ``b`` when the signed 32-bit
difference ``b - a`` is positive. Nothing changes at the wrap of the count.

The core clock is locked to the bus clock at a ratio M:N with M = N + 1 (or
1:1 at 5.4 Gb/s per pin), as in the two-clock scheme of *Accurate Interleaved
Sampling of Repetitive Ultrasonic Waveforms: Two Clock Timing Architecture and
its FPGA Implementation*, section II. ``tap_time`` therefore advances by
exactly one in each core cycle at 1:1, and by zero or one otherwise, never by
more. It is the same in every partition.

A pseudo-channel (PC) is numbered ``2 * channel + pc``. Vectors are flat and
indexed by channel or PC, lowest index in the lowest bits. All ports are
synchronous to ``core_clk`` except the AXI4-Lite ports, which are synchronous
to ``ctrl_clk_out``, and the two resets.

``PENDING_DEPTH`` (written D below) is the sizing parameter of ``tra_part``,
set to 12 for both levels. ``ID`` reports it.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 6 62

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``core_clk``
     - 1
     - in
     - Core clock, 1.35 GHz. Also the shift clock in scan mode.
   * - ``core_rst_n``
     - 1
     - in
     - Core reset, active low, asynchronous. At least 4 core cycles wide.
   * - ``ctrl_rst_n``
     - 1
     - in
     - Control reset, active low, asynchronous. At least 4 core cycles wide,
       and at least 16 at power-on, when it must overlap ``core_rst_n``.
   * - ``ctrl_clk_out``
     - 1
     - out
     - ``core_clk`` divided by two, forwarded for the AXI4-Lite master.
   * - ``tap_dq_valid``
     - 32
     - in
     - One burst on PC p in this cycle.
   * - ``tap_dq_data``
     - 8192
     - in
     - 256 bits per PC: eight 32-bit beats, beat 0 in the lowest bits.
   * - ``tap_dq_par``
     - 256
     - in
     - 8 bits per PC: bit i is the even parity bit of beat i.
   * - ``tap_dq_ecc``
     - 1024
     - in
     - 32 bits per PC: byte w holds the check bits of 64-bit word w.
   * - ``tap_row_valid``
     - 16
     - in
     - One row command on channel c in this cycle.
   * - ``tap_row_cmd``
     - 640
     - in
     - 40 bits per channel, format below.
   * - ``tap_row_par``
     - 16
     - in
     - Even parity bit over the 40-bit row command.
   * - ``tap_row_time``
     - 512
     - in
     - 32-bit stamp of the row command.
   * - ``tap_col_valid``
     - 16
     - in
     - One column command on channel c in this cycle.
   * - ``tap_col_cmd``
     - 256
     - in
     - 16 bits per channel, format below.
   * - ``tap_col_par``
     - 16
     - in
     - Even parity bit over the 16-bit column command.
   * - ``tap_col_time``
     - 512
     - in
     - 32-bit stamp of the column command.
   * - ``tap_time``
     - 128
     - in
     - 32 bits per partition: the bus-clock count in this core cycle. All
       four copies carry the same value.
   * - ``trace_data_valid``
     - 16
     - out
     - Data lane c holds one burst of channel c.
   * - ``trace_data``
     - 4096
     - out
     - 256 bits per lane.
   * - ``trace_data_epoch``
     - 16
     - out
     - The current epoch, driven in every cycle, valid or not.
   * - ``trace_data_ready``
     - 16
     - in
     - The writer takes the burst on lane c.
   * - ``trace_rec_valid``
     - 16
     - out
     - Record lane k holds one record.
   * - ``trace_rec``
     - 1024
     - out
     - 64 bits per lane, format below.
   * - ``trace_rec_ready``
     - 16
     - in
     - The writer takes the record on lane k.
   * - ``s_axil_*``
     - 114
     - both
     - AXI4-Lite slave, 16-bit address, 32-bit data, no ``*prot``.
   * - ``scan_in``, ``scan_out``
     - 84, 84
     - in, out
     - Scan chains: 16 per partition (``scan_in[16p+15:16p]``) and 20 in the
       top (``scan_in[83:64]``), each at most 2,000 flip-flops long and
       within one clock domain. Every ``scan_out`` is 0 while ``scan_en`` is
       0.
   * - ``scan_en``
     - 1
     - in
     - Scan shift enable. 0 in functional mode.
   * - ``test_mode``
     - 1
     - in
     - 1 in scan mode: the control domain then runs on ``core_clk``.

The AXI4-Lite ports are ``s_axil_awaddr[15:0]``, ``s_axil_awvalid``,
``s_axil_awready``, ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``,
``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_bresp[1:0]``,
``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_araddr[15:0]``,
``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_rdata[31:0]``,
``s_axil_rresp[1:0]``, ``s_axil_rvalid`` and ``s_axil_rready``.

Valid/ready lanes follow the AXI rule: a transfer happens at a rising edge of
``core_clk`` with valid and ready both high. Once valid is high, data stays
unchanged until the transfer. Ready may depend on nothing but the writer's own
state.

Tap contract
------------

Taps are valid-only: the block never stalls them. The front end must keep to
the following, and the block's behaviour outside it is stated where it
matters.

* A tap word is presented in the first core cycle in which ``tap_time``
  equals its bus-clock time. A burst's time is ``tap_time`` in the cycle of
  its valid.
* A command's stamp lies 0 to 2 bus clocks before ``tap_time`` in the cycle
  of its valid.
* Each PC carries at most one burst per slot, where a slot is the pair of bus
  clocks ``2j`` and ``2j + 1``. A second burst in one slot is dropped and
  counted (``DROP``).
* Each channel carries at most one row command and one column command per
  core cycle. Both may target the same bank in one cycle, and the row command
  then acts first.

Row command (40 bits)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 39:36
     - Opcode: 1 ACT, 2 PRE (one bank), 3 PREA (all banks of the PC). Any
       other value has no effect on the tracker.
   * - 35
     - PC
   * - 34:29
     - Bank (bank group and bank, 6 bits)
   * - 28:14
     - Row (15 bits)
   * - 13:0
     - Not used by the block, but covered by parity

A row command whose parity is odd (the 40 bits and ``tap_row_par`` hold an odd
number of ones) is not applied and is counted in ``ROW_PARITY``.

Column command (16 bits)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:14
     - Opcode: 1 read, 2 write. 0 and 3 are ignored.
   * - 13
     - Auto-precharge: the bank closes after this command's lookup.
   * - 12
     - PC
   * - 11:6
     - Bank
   * - 5:0
     - Column

A column command with odd parity is still taken, with its fields as received,
and its record carries flag 0.

Pairing
-------

A read command expects its burst at ``stamp + RD_LATENCY`` and a write at
``stamp + WR_LATENCY``. A command and a burst of one PC pair when that
expected time and the burst's time fall in the same slot. Each PC yields at
most one record per slot:

* A command and a burst in one slot give one record of kind read or write,
  timed by the burst.
* A command whose slot passes with no burst gives one record of kind "command
  without burst". It is decided in the first core cycle of the slot's last bus
  clock (``2j + 1``) and timed by that clock, so that it follows its time by
  the same number of core cycles as a burst record does.
* A burst whose slot holds no command gives one record of kind "burst without
  command", timed by the burst.
* A second command for a slot that already holds one sets flag 5 on that
  slot's record, which keeps the first command's fields.

The records of one PC are created in order of time, and records of one time
in one core cycle, whatever the clock ratio.

Bank state is looked up for every column command when it is captured. The
record gives the bank's open row, flag 1 when the bank was not open, and flag
2 when the bank was open but activated less than ``TRCD`` bus clocks before
the command's stamp. The comparison is the signed 32-bit difference, so an
activate 2^31 bus clocks (1.6 s) or more before the command compares
wrongly. Refresh closes every bank far sooner.

Capture, start-up and stop
~~~~~~~~~~~~~~~~~~~~~~~~~~

Row commands, and the auto-precharge of column commands, update the bank
state whenever the core is out of reset, whatever ``CTRL.capture``. Column
commands and bursts are captured only while capture is enabled.

* For the first 2 x D slots after capture is enabled, or after a core reset
  ends with capture enabled, also when capture is disabled within them, a
  burst that finds no command gives no record and is counted in
  ``START_LOSS``. Commands are captured from the first
  cycle.
* When capture is disabled, column commands stop at once. Pairing goes on for
  2 x D slots, so commands already taken still give their records. Let t be
  ``tap_time`` in the first core cycle with capture disabled. A command
  presented from then on can carry a stamp as early as t - 2, so its burst
  can arrive from t + ``min(RD_LATENCY, WR_LATENCY)`` - 2. A burst that finds
  no command and arrives at that time or later gives no record and is
  counted in ``START_LOSS``. After the 2 x D slots nothing is captured.
* A second burst in one slot of a PC is counted in ``DROP`` only. It gives no
  record, also inside the start-up and stop windows.
* The slot in which capture changes counts as the first of the 2 x D
  slots. After a core reset that ends with capture enabled, the first of
  them is the slot of the bus-clock time one core cycle before the first tap
  word that the reset lets in.

``RD_LATENCY``, ``WR_LATENCY`` and ``TRCD`` are loaded into the core when
capture is enabled. A value written while capture is enabled takes effect at
the next enable.

Loss
~~~~

Loss is decided once, at pairing, for a record and its burst together. Each
channel holds 14 record credits and each PC 64 burst credits, one for each
word of its beat buffer. A burst credit returns when the burst moves on from
the buffer to its four-entry prefetch. A record takes
one record credit, and a record with a burst (kinds 0, 1 and 4) also takes one
burst credit of its PC. When either is missing, the whole transaction is lost
and counted in ``LOSS``. When both PCs of a channel pair in one core cycle and
only one record credit is left, PC 0 takes it. Nothing is dropped after
pairing, so every record that leaves the block with a burst has that burst on
its channel's data lane.

Record format
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:42
     - Time, the low 22 bits of the bus-clock time
   * - 41
     - Epoch
   * - 40:37
     - Channel
   * - 36
     - PC
   * - 35:33
     - Kind: 0 read, 1 write, 2 read command without burst, 3 write command
       without burst, 4 burst without command, 7 time marker
   * - 32:27
     - Bank
   * - 26:12
     - Row (the bank's open row at the column command, 0 when closed)
   * - 11:6
     - Column
   * - 5:0
     - Flags: 0 column command parity error, 1 bank not open, 2 activate to
       column command shorter than ``TRCD``, 3 data parity error, 4 ECC
       syndrome not zero, 5 second command for the slot

Fields that a kind has no source for are zero: bank, row, column and flags 0
to 2 and 5 for kind 4, flags 3 and 4 for kinds 2 and 3, and everything but
time and epoch for a time marker.

Data checks
~~~~~~~~~~~

Beat i of a burst is ``data[32i+31:32i]``. Flag 3 is set when any beat and its
bit of ``tap_dq_par`` hold an odd number of ones.

Word w is ``data[64w+63:64w]`` with check byte ``ecc[8w+7:8w]``, an extended
Hamming (72,64) code. Data bit i takes the (i+1)-th integer from 3 upwards
that is not a power of two (3, 5, 6, 7, 9, ...). Check bit j (0 to 6) is the
XOR of the data bits whose position has bit j set. Check bit 7 is the XOR of
all 64 data bits and check bits 0 to 6. Flag 4 is set when any word's received
check byte differs from the one computed from its data. The block corrects
nothing.

Record stream
-------------

The record stream holds every record of the 16 channels in order of (time, PC,
channel), with time markers between them. Record k of an epoch's stream,
counted from 0 and markers included, leaves on record lane k mod 16. Each lane
delivers its records in stream order, and each lane holds at least 512
records before the stream stalls.

The records of channel c that carry a burst (kinds 0, 1 and 4) match, in
order, the bursts on data lane c.

Without backpressure, a record leaves at most 16 core cycles after its burst
was at the tap pins, at every clock ratio. A record of a command without burst
leaves at most 16 core cycles after the first core cycle in which ``tap_time``
equals its time.

A time marker (kind 7) is sent in a cycle in which no record is ready to
leave, when the bus-clock time has crossed a multiple of 2^20 since the last
record or marker left. In a new epoch the count starts when the core reset
ends. Its time is the time of the records that become ready
to leave in that cycle. Consecutive entries of the stream are therefore less
than 2^21 bus clocks apart, and you extend the 22-bit time field to the full
count by taking the nearest value after the previous entry. Records that wait
in the block for 2^21 bus clocks or more, which happens only behind a record
lane held stalled for 1.5 ms, can be ordered wrongly. After a long stall,
records whose times lie far apart leave at fewer than 16 a cycle.

Epochs and the trace writer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The epoch is one bit kept apart from the core reset. It goes to 0 while both
resets are asserted and toggles as a core reset ends: ``trace_data_epoch``
changes two core cycles after the core domain leaves reset, before any record
of the new epoch. It is driven on ``trace_data_epoch`` in every cycle and
carried in bit 41 of every record.

You write a trace writer to these rules:

1. Every change of ``trace_data_epoch``, in any cycle, starts a new epoch.
2. At a new epoch, drop every record and burst that has not been matched, and
   take the next record from record lane 0.
3. Read the record lanes in rotation, 0 to 15, and match each record that
   carries a burst with the next burst of its channel's data lane.

Two core resets that follow each other before any traffic still show two
changes, so no old burst is kept.

Clocks and resets
-----------------

``ctrl_clk`` is ``core_clk`` divided by two and is forwarded on
``ctrl_clk_out``. In scan mode the control domain runs on ``core_clk``.

Each domain has its own reset, synchronized on assertion and on release by
two flip-flops of its own clock. The first tap word that a core reset lets in
is the one at the second rising edge after the edge that first samples
``core_rst_n`` high. The partitions and the top synchronize ``core_rst_n``
separately, so a release near a clock edge can let them out of reset one
cycle apart, and the first tap word let in can differ between partitions.
Release ``core_rst_n`` while the taps are idle if that matters.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - Core alone
     - Empties every core pipeline, the trackers, the merge and the record
       staging, restores all credits and clears the counters. A transfer can
       still take place at the two rising edges after the one that first
       samples ``core_rst_n`` low. From the next edge the trace valids are low
       until the reset ends, and taps are ignored. The epoch toggles as it
       ends. The CSRs, the core's copy of the configuration and the AXI port
       keep working, and an AXI access in flight completes.
   * - Control alone
     - Clears the CSRs, which disables capture. The core finishes what is in
       flight with its copy of the configuration, as for a capture disable.
       ``ctrl_clk_out`` keeps running until the control flip-flops have been
       reset. If the reset lasts 12 core cycles or more after it is
       synchronized, the clock then stops low, and it restarts 8 core cycles
       before the control domain leaves reset. A shorter control reset leaves
       it running. AXI ready outputs are low while the control domain is in
       reset.

Registers
---------

Addresses are byte addresses of 32-bit registers. ``s_axil_wstrb`` is
ignored: every write sets the whole register. An address that is not a
multiple of 4 is unmapped. A write to a read-only or unmapped address, or a
value out of range, is refused with SLVERR and changes nothing. A read of an unmapped address returns 0 with SLVERR.

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 12 48

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x0000
     - ``ID``
     - RO
     - 0x54520000 + D
     - Block identity and ``PENDING_DEPTH``
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - Bit 0: capture enable. A write ignores the other bits, which read 0.
   * - 0x0008
     - ``RD_LATENCY``
     - RW
     - 20
     - Read latency in bus clocks, 8 to 2 x D - 1
   * - 0x000C
     - ``WR_LATENCY``
     - RW
     - 16
     - Write latency in bus clocks, 8 to 2 x D - 1
   * - 0x0010
     - ``TRCD``
     - RW
     - 12
     - Least activate-to-column time in bus clocks, 0 to 63
   * - 0x0100 + 16c
     - ``LOSS[c]``
     - RW
     - 0
     - Transactions of channel c lost for want of credit
   * - 0x0104 + 16c
     - ``START_LOSS[c]``
     - RW
     - 0
     - Bursts of channel c counted as start-up or stop loss
   * - 0x0108 + 16c
     - ``DROP[c]``
     - RW
     - 0
     - Second bursts in one slot on channel c
   * - 0x010C + 16c
     - ``ROW_PARITY[c]``
     - RW
     - 0
     - Row commands of channel c refused for parity

The counters are 32 bits wide and wrap. They live in the core domain and are
cleared by a core reset, not by a control reset. A write to a counter while
the core is in reset is refused with SLVERR. A write sets a counter to
the written value, and increments in the core cycle in which the write takes
effect are added to it, so none is lost.

AXI4-Lite behaviour
~~~~~~~~~~~~~~~~~~~

The slave accepts one write and one read at a time. A write is taken when
address and data are both present, in either order. ``bresp`` and ``rresp``
are OKAY (0) or SLVERR (2). A write takes effect in the cycle after the later
of its address and data handshakes, and a read samples the register in the
cycle after its address handshake. A read whose address is taken in the same
cycle as the later of a write's address and data returns the old value, and
one taken later returns the new value.

Partition ports
---------------

Partition p owns channels 4p to 4p+3. Its taps are the top's taps of those
channels, in the same formats. Every input goes straight to a flip-flop and
every output comes straight from one.

.. list-table::
   :header-rows: 1
   :widths: 24 8 6 62

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``core_clk``, ``core_rst_n``
     - 1, 1
     - in
     - As at the top. The partition synchronizes ``core_rst_n`` itself.
   * - ``tap_dq_*``
     - 8, 2048, 64, 256
     - in
     - Bursts of the partition's eight PCs
   * - ``tap_row_*``
     - 4, 160, 4, 128
     - in
     - Row commands of its four channels
   * - ``tap_col_*``
     - 4, 64, 4, 128
     - in
     - Column commands of its four channels
   * - ``tap_time``
     - 32
     - in
     - Bus-clock count
   * - ``cfg_capture``
     - 1
     - in
     - Capture enable
   * - ``cfg_rd_latency``, ``cfg_wr_latency``, ``cfg_trcd``
     - 6 each
     - in
     - Latencies and TRCD, taken when ``cfg_capture`` rises
   * - ``rec_valid``
     - 4
     - out
     - One record of local channel c
   * - ``rec_data``
     - 256
     - out
     - 64 bits per channel, in the record format with the channel field
       holding the local channel (0 to 3) and the epoch bit 0
   * - ``rec_credit``
     - 8
     - in
     - 2 bits per channel: record credits of local channel c returned in
       this cycle (0 to 2)
   * - ``lane_valid``, ``lane_data``, ``lane_ready``
     - 4, 1024, 4
     - out, out, in
     - Data lanes of the four channels, valid/ready
   * - ``stat_loss``, ``stat_start_loss``, ``stat_drop``, ``stat_row_parity``
     - 8 each
     - out
     - 2 bits per channel: counter increments (0 to 2) of this cycle
   * - ``scan_in``, ``scan_out``
     - 16, 16
     - in, out
     - Scan chains
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     - As at the top

The partition holds 14 record credits per channel after reset and emits at
most one record per channel per cycle, in (time, PC) order within the
channel. The top holds room for 14 records per channel and returns one credit
for each record that the merge releases, up to two per channel per cycle.

Without backpressure a record leaves on ``rec_valid`` 4 core cycles after its
burst was at the tap pins, or after the first core cycle of its time for a
record without a burst. It can leave up to 2 cycles later when earlier
records of its channel are waiting.

``lane_ready`` is the one input that does not go straight to a flip-flop. It
selects the lane's output register inputs in the cycle of the transfer, as the
valid/ready rule needs. At the top, each data lane passes through a two-entry
register slice beside the pins: ``trace_data`` and ``trace_data_valid`` come
from the slice's output register, ``trace_data_ready`` is used only inside the
slice, and the slice drives ``lane_ready`` from a flip-flop. A burst reaches
the pins one core cycle after it leaves the partition's lane register. Every other rule in this document holds at
the partition's ports as well: pairing, loss, start-up and stop, data checks
and the order of bursts on each data lane.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Meeting
     - Outcome
   * - A burst and a command for the same slot in one cycle
     - They pair. The burst reads its slot in the cycle after its tap
       register, and a command taken in the same cycle writes its slot at
       least two cycles later, so a slot is freed before any command can reuse it.
   * - Two commands for one slot
     - The first is kept and the record carries flag 5.
   * - A tracker read and write of one bank in one cycle
     - The read returns the new state: a row command acts before a column
       command of the same or a later cycle.
   * - A beat-buffer write and read in one cycle
     - The write goes first, since taps cannot wait. The read takes the next
       free cycle, and the lane is fed from a four-entry prefetch meanwhile.
   * - Both PCs of a channel finishing in one cycle
     - Both records leave in (time, PC) order, PC 0 first, one cycle apart.
       With one record credit left, PC 0 takes it and PC 1's transaction is
       lost.
   * - An AXI write and read of one register in one cycle
     - A read whose address is taken in the same cycle as the later of a
       write's address and data returns the old value. One taken later
       returns the new value.
   * - A CSR write against a counter increment
     - The counter takes the written value plus that cycle's increment.
   * - Row and column command on one bank in one cycle
     - The row command acts first.
   * - A column command with auto-precharge, then a row command on the same
       bank in a later cycle
     - The auto-precharge acts first, so an activate in the next cycle
       leaves the bank open.
   * - Both PCs of a channel creating records in two consecutive cycles
     - All four records leave in (time, PC) order, one a cycle, none lost or
       reordered.
   * - A core reset during an AXI access
     - The access completes normally. A counter write while the core is in
       reset is refused with SLVERR.
   * - A control reset during traffic
     - Capture is disabled and the core drains as for a disable.
