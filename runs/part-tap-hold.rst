Partition tap registers and hold buffers
========================================

C4 to C9 rebuild the partition's clock tree on the RTL of commit a6b7604,
each from the same placement (C4 to C8) or a new one (C9). They follow up
the trial trees C1 to C3, which left about 9,500 hold buffers, mostly behind
the tap inputs. Every run takes the SRAM clock pins off the net while the
tree is built and hangs each SRAM on the nearest tree net one level above
the leaves, so that the memories are clocked about one buffer ahead of the
registers around them.

The first question was why the tap registers arrived late. The tap
registers of each pseudo-channel sit behind one clock gate (``u_tap.u_gate``,
296 registers), and the tree builder ends a gated branch with two more
buffer levels below the gate, so the gated branch comes late. At FF, in C4::

    reference register (mean arrival)            148.9 ps
    g_pc[5].u_tap.u_gate.u_icg/GCLK              139.2 ps
    clkbuf_leaf_8__019293_/Y (BUFx10, 296 loads) 208.5 ps
    g_pc[5].u_tap.data[113]/CLK                  209.1 ps, hold slack -49.7 ps

C5 to C7 moved each gate that drives tap or decoder input registers up the
tree. C5 predicted the arrival from the net's driver, C6 added a BUFx12f in
front of a gate that overshot, and C7 tried and timed each net on the way up.
The prediction missed by about 20 ps, because the longer wire to a higher net
slows the gate itself. C7 placed the input registers where it aimed, but it
exposed the real limit: a hold check at FF takes the reference register with
the early derate and the tap register with the late one (about 16 ps between
them at 160 ps of insertion), plus 8 ps of uncertainty and the flop's hold
time, so a tap register must lead the mean by about 25 ps at FF to need no
buffer. Cell delays grow by about half at SS, so the same registers then lead
by up to 42 ps, outside the 30 ps that port registers may differ from the
mean. The hold-buffer count did not fall either, since the earlier launch
moved the need to the paths that leave the tap registers.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Input registers at SS (mean of all)
     - Hold buffers
     - Cells
     - Utilization
   * - C4
     - branches without tap registers delayed by one buffer
     - not measured
     - 9,636
     - 70,441
     - 73.3%
   * - C7
     - gates moved up, each net timed
     - 226.7 to 299.4 ps (268.3)
     - 10,635
     - 71,813
     - 74.2%
   * - C8
     - tree as built
     - 245.9 to 322.8 ps (262.1)
     - 9,695
     - 70,567
     - 73.5%
   * - C9
     - tree as built, new floorplan
     - 251.7 to 264.3 ps (261.9)
     - 9,782
     - 70,784
     - 66.3%

The flow therefore keeps the tree as built, with the input registers at the
mean, and pays for the tap hold in buffers, as DR-13 anticipated. C9 takes
those buffers into the floorplan: the partition's allowance for repair, the
tree and hold buffers goes from 7% to 19% of the scan netlist's cell area
(placement repair 5.7%, tree and hold buffers 10.8%, and 2% kept for repair
after routing). The core grows from 165.5 to 175.0 um in height, and the
partition lands at 66.3% after the tree, against 73.5% in C8. Setup after
the tree is +11.2 ps at SS (C9), and hold +6.1 ps at FF with its 6 ps margin.

Not tried: one clock gate for every 32 to 64 tap registers, which would let
each gate drive its registers without buffers below it and bring the tap
registers' spread down. The count of hold buffers would stay, because the
derates and the uncertainty, not the spread, set it.
