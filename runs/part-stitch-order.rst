Partition chain stitching and placement order
=============================================

The placement stage first ran two global placements: one without timing to
order the scan chains by location, then a timing-driven one with the chains
stitched. P3 ended at -43.3 ps, with 26 endpoints below zero, most of them
output ports of the partition::

    -43.3  g_channel[2].u_lane.lane_data[3]$_DFF_P_/QN  ->  lane_data[515]
    -38.1  stat_row_parity[6]$_DFF_P_/QN               ->  stat_row_parity[6]
    -32.3  g_channel[2].u_lane.lane_data[212]$_DFF_P_/QN -> scan_out[11]

The output registers sat far from their pins. ``lane_data[3]`` of channel 2
was placed in the buffer channel of channels 0 and 1, about 35 um west and
60 um south of its pin, and ``stat_row_parity[6]`` stood in the south-east
corner, about 140 um below its pin on the north edge. An output port has 250 ps (the period
less 22 ps of uncertainty and the top's 468 ps share), so a long wire
behind a QN flop and its inverter does not fit. The second placement
started from scratch with the chain wires in the netlist, and those wires
pulled each register toward its neighbours on the chain rather than toward
its port.

The stage now runs one timing-driven global placement and stitches the
chains by the locations that it gives. Stitching then moves no cell, and
detailed placement only legalizes.

.. list-table::
   :header-rows: 1

   * - Run
     - Placements
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - P3
     - plain, stitch, timing-driven
     - -43.3
     - -461.5
     - 26
   * - P4
     - timing-driven, stitch
     - -14.7
     - -14.7
     - 1

The one endpoint left in P4 is the SEC-DED syndrome of the check stage: ten
levels of XOR from a tap data register to ``syndrome_q``::

    -14.7  depth 10  g_pc[4].u_tap.data[250]$_DFF_P_/QN -> g_pc[4].u_check.syndrome_q[31]$_DFF_P_/D

That path is left to the RTL, which can split the syndrome tree over its
two cycles. A trial global route of P4 has no overflow, but the router
reports 24% of the die above what detailed routing can fill, up to 133%,
over the beat buffers near their pin edges (around 96 um, 92 um). This is
not yet checked by detailed routing.
