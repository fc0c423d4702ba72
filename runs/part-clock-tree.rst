First partition clock tree
==========================

C1 builds the partition's clock tree on the placed database of P6, with
x4-and-up buffers from the platform's clock cells and a skew bound of 30 ps.
The constraints are read again once the tree exists, so that port budgets
count from the mean arrival of the built tree, and setup and hold are then
repaired at SS and FF together. Nothing in this stage has been tuned yet.

The tree itself is as intended::

    Latency 276.7 - 292.4 ps, skew 15.7 ps, largest slew at a register 38.0 ps, wire 46182 um
    Created 1428 clock buffers.

Hold repair, however, added 9,515 buffers, and the partition ends at 72.2%
against the 68% upper bound. 2,880 of those buffers are the first of a
chain behind a tap input: almost every tap bit takes three. A tap port has
a minimum input delay of zero, counted from the mean clock arrival, and the
tap registers of this tree are clocked about 20 ps after that mean at FF, so
each tap path needs 20 ps plus 8 ps of uncertainty plus the flop's hold
time of extra delay::

    161.0  input external delay (mean arrival)
    181.4  g_pc[0].u_tap.data[190]$_DFF_P_/CLK
     8.0   clock uncertainty, 8.0 library hold time
    hold17744, hold17745, hold17746 (BUFx2) on tap_dq_data[190]

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
     - Area (um2)
     - Utilization
   * - P6
     - place
     - -11.2
     - -11.2
     - not timed
     - 63,341
     - 10,859
     - 65.1%
   * - C1
     - clock tree
     - -106.6
     - -1,494
     - +2.1
     - 74,541
     - 12,054
     - 72.2%

The setup misses after the tree are of two kinds. The enables of the lane
output clock gates come from ``lane_ready`` through up to six levels of
logic, and the tree reaches the gates 97 to 125 ps before the registers
behind them, so the input budget no longer fits::

    -106.6  depth 5   lane_ready[3] -> g_channel[3].u_lane.u_out_gate.u_icg/ENA

The write address of the beat buffers is computed from the latency settings
in 20 to 24 levels, against the SRAM's setup under its 10% derate::

    -49.2  depth 24  u_capture.rd_latency[1] -> g_pc[1].u_buffer.u_memory.u_macro/addr_in[5]

C2 repeats the stage on P8, with the chains in bands: 9,548 hold buffers,
72.4% utilization, and the worst setup path again a ``lane_ready`` clock-gate
enable (-124.1 ps).

A trial on P8 (C3, not kept in the flow) clocked the 2,864 tap registers
one level higher in the tree, by removing the 74 leaf buffers that drove
nothing else. Hold got worse, not better: -142.2 ps at FF after repair, with
12,840 hold buffers. The tap registers then launch early into their own
short paths (the check stage and the valid bits), and the leaf nets that
replaced the buffers load their parents far more than one buffer did.

Next steps, none of them tried yet: clock the tap registers about 20 ps
before the mean with their own balanced branch rather than by removing
buffers, and let hold repair see both sides of them; register
``lane_ready`` before it reaches a clock-gate enable; and shorten the
address path into the beat buffers. The utilization allowance is set again
from the run that removes the tap hold buffers.
