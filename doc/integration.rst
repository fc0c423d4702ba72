Arklow-TRA integration notes
============================

You place Arklow-TRA as one hard macro, ``tra_top``, between the front end of
one HBM3 stack and the trace writer. Its four partitions are hardened inside
it and are not seen from outside. Taps enter on the south edge in channel
order, the data and record lanes leave on the north edge, and clocks, resets,
AXI4-Lite and scan enter on the west edge. The ports, registers and behaviour
are specified in *Arklow-TRA interface*, and this note gives what you must
provide around the block and what you receive from it.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Clock
     - Frequency
     - What you provide or receive
   * - ``core_clk``
     - 1.35 GHz
     - A leaf of the chip's tree at the west pin. It must be locked to the
       HBM3 bus clock at 1:1 or at M:N with M = N + 1, and it is also the
       shift clock in scan mode.
   * - ``ctrl_clk_out``
     - 675 MHz
     - ``core_clk`` divided by two inside the block. Clock the AXI4-Lite
       master from this pin, because the AXI ports are timed against it
       (740 ps each way).

The block times ``core_clk`` at 740 ps with 22 ps of setup and 8 ps of hold
uncertainty. Its port budgets count from the mean clock arrival at its port
registers: 300 ps on the taps and 400 ps on the trace lanes, input and output.
``ctrl_clk_out`` stops low during a control reset that lasts 12 core cycles or
more after it is synchronized, and restarts 8 core cycles before the control
domain leaves reset.

Resets
------

Both resets are active low and asynchronous, and the block synchronizes each
one on assertion and release. Inside the block ``core_rst_n`` is bounded at
688 ps to the first stage of every core synchronizer, so the partitions and
the top leave a core reset at most one cycle apart.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - You must provide
   * - ``core_rst_n``
     - At least 4 core cycles low with ``core_clk`` running.
   * - ``ctrl_rst_n``
     - At least 4 core cycles low, and at least 16 at power-on, when it must
       overlap ``core_rst_n``. The overlap sets the epoch to a known value.

What each reset alone does to traffic, the registers and the epoch is given
in the interface, section Clocks and resets. A core reset keeps the registers
and an AXI access in flight. A control reset clears the registers, which
disables capture, and keeps the core running.

Front end
---------

The taps are valid-only, and the block never stalls them. The rules that the
front end must keep are in the interface, section Tap contract. In brief:

* ``tap_time`` is the 32-bit bus-clock count. All four 32-bit copies carry
  the same value, and it advances by at most one in a core cycle.
* A tap word is presented in the first core cycle in which ``tap_time``
  equals its bus-clock time, and a command's stamp lies 0 to 2 bus clocks
  before it.
* Each PC carries at most one burst per slot of two bus clocks, and each
  channel at most one row and one column command per core cycle.

The block accepts read and write latencies of 8 to 23 bus clocks, which is
``2 x PENDING_DEPTH - 1`` at the depth of 12 that it is built with, and a
``TRCD`` of 0 to 63. Latencies and ``TRCD`` take effect when capture is
enabled.

Trace writer
------------

The record stream and the data lanes are valid/ready under the AXI rule, and
your ready may depend only on the writer's own state. The writer's rules are
in the interface, sections Record stream and Epochs and the trace writer. In
brief:

* Read the 16 record lanes in rotation from lane 0, and match each record
  that carries a burst (kinds 0, 1 and 4) with the next burst on its
  channel's data lane.
* Start a new epoch at every change of ``trace_data_epoch``. Drop what has
  not been matched, and take the next record from lane 0.
* Extend the 22-bit time field to the full count by taking the nearest value
  after the previous entry of the stream.

Without backpressure a record leaves at most 16 core cycles after its burst
was at the tap pins (14 measured by the top testbench's workload run). Each
record lane holds at least 512 records before the stream stalls, and each
data lane absorbs 128 cycles of stall at full load, whatever the bus clocks
of the bursts within their slots. After that the block loses whole
transactions at pairing and counts them in ``LOSS``.

Scan and test mode
------------------

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Port
     - Functional
     - Shift
   * - ``test_mode``
     - 0
     - 1, the control domain runs on ``core_clk``
   * - ``scan_en``
     - 0
     - 1
   * - ``core_clk``
     - 1.35 GHz
     - up to 100 MHz
   * - ``scan_in[83:0]``, ``scan_out[83:0]``
     - ``scan_out`` held at 0
     - 84 chains of at most 2,000 flops, 3 ns each way

Chains 0 to 63 run through the partitions (16 each, ``scan_in[16p+15:16p]``
for partition p) and chains 64 to 83 through the top. Each chain stays within
one clock domain, so no lockup latch is needed. Every ``scan_out`` is gated by
``scan_en``, and the partitions' scan inputs are gated alike, so in the
functional mode nothing switches on the scan ports. Scan is full and the clock
gates' test enables are tied to ``scan_en``. The project writes no test
patterns.

Power
-----

The block takes VDD and VSS as M9 pins, one for each M9 stripe: 1.7 um
pairs every 5.4 um over the whole die, ground first, the first ground stripe
4.13 um from the west edge. You must place power bumps of 16 um pads on a
32.4 um grid over the block, power and ground alternating in both
directions, each pad over the stripes of its net (every sixth pair). The
block's IR drop of at most 1.0% is measured with that bump model, and the
partitions' own drop comes on top of it at their pins. A coarser bump grid
does not hold the limit: at 43.2 um the drop reached 1.10% on VSS
(runs/top-ir-trials.rst). The block draws about 0.90 W at 1.35 GHz on the
full-load workload (sign-off's power check on T50, an estimate with the
SRAM powers of the requirements), most of it in the partitions.

Hand-off views
--------------

``make handoff`` builds both levels to GDS and writes the views below into
``build/handoff/``. The Liberty views and the LEF are written from the grid
ECO layout, each corner in a session of its own, from constraints without
driving cells, as the partition's views for the top are. The top's netlist
instantiates the partition ``tra_part`` four times without defining it, so
the partition's netlist and its parasitics by corner come with it. They are
taken from the partition's final layout, extracted in the same sessions that
write its views for the top.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - View
     - File
   * - Layout, with the partitions and M9 grid
     - ``tra_top.gds``, ``tra_top.def``
   * - Netlist, without fill, decap and tap cells
     - ``tra_top.v``
   * - Partition netlist (module ``tra_part``), without fill, decap and tap
       cells
     - ``tra_part.v``
   * - Constraints by mode
     - ``tra_top_func.sdc``, ``tra_top_shift.sdc``
   * - Abstract
     - ``tra_top.lef``
   * - Timing by corner (SS, TT, FF), functional mode
     - ``tra_top_SS.lib``, ``tra_top_TT.lib``, ``tra_top_FF.lib``
   * - Parasitics by corner, the top level only
     - ``tra_top_SS.spef``, ``tra_top_TT.spef``, ``tra_top_FF.spef``
   * - Partition parasitics by corner, read once for each of ``u_part0`` to
       ``u_part3``
     - ``tra_part_SS.spef``, ``tra_part_TT.spef``, ``tra_part_FF.spef``

To time the block flat, read ``tra_part.v`` with ``tra_top.v``, the top's
SPEF first and then the partition's SPEF for each instance. The bound in the
top's constraints from ``core_rst_n`` to the ``u_part*/core_rst_n`` pins then
names no endpoint, and the timer warns of it, while the bound from
``core_rst_n`` holds the whole path to each partition's synchronizer.

The block's registers see the clock a mean of 539.5 ps after ``core_clk``
at SS, 436.7 ps at TT and 382.3 ps at FF (the view sessions of T75, which
is not signed off), and the
Liberty views carry that insertion delay in their arcs. The SRAMs' timing
views are typical only, so every figure that rests on them in these views is
an estimate.

Known limits
------------

* The block is not signed off. Its open items are listed in the README with
  their figures.
* Latencies above 23 bus clocks are refused at depth 12.
* The stream order is exact only while records wait less than 2^21 bus
  clocks, which a record lane held stalled for 1.5 ms can break.
* The record credit loop has two spare cycles at full load, and a data lane
  absorbs exactly 128 cycles of stall, with none to spare when the bursts of
  a channel's two PCs fall in the same bus clock or change bus clock from
  slot to slot.
* Every figure that rests on the SRAM views is an estimate, because the kit
  gives them at the typical corner only.
* The open weaknesses of the design review apply until they are closed.
