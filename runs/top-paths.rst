Top worst paths after placement
===============================

T6 is the first top run with the committed constraints, on the top's RTL as
it stood at the end of this series: 137,588 cells at synthesis and 222,222
after placement repair, with the partitions as their placed views. Setup at
SS misses by up to 498.5 ps, with a TNS of -115.7 ns. The stage's path list
(``build/tra_top/reports/place_paths.tsv``) gives start, end, logic depth and
unit for the 200 worst endpoints of each path group. By kind:

.. list-table::
   :header-rows: 1

   * - Kind
     - Worst (ps)
     - Depth
     - Example
   * - Partition scan ports to the top's scan pins
     - -498.5
     - 40
     - ``u_part3/scan_out[3]`` to ``scan_out[51]``
   * - Top scan pins to partition scan ports
     - -287.0
     - 22
     - ``scan_in[48]`` to ``u_part3/scan_in[0]``
   * - Core reset to the partitions and the top's synchronizer
     - -227.8
     - 21
     - ``core_rst_n`` to ``u_part3/core_rst_n``, -171.5 to ``u_reset.u_core_sync.meta_n``
   * - Rank of the merge to itself and to the crossbar
     - -282.1
     - 24
     - ``u_merge.u_rank.released[2]`` to ``u_merge.u_rank.stream_top[0]``
   * - Merge base to the merge queues' key distances
     - -272.9
     - 26
     - ``u_merge.u_base.base[2]`` to ``u_merge.g_queue[2].u_queue.key_distance[15]``
   * - Crossbar rotation to the lane data
     - -263.0
     - 27
     - ``u_merge.u_crossbar.rotation[0]`` to ``u_merge.u_crossbar.g_lane[2].data[29]``
   * - Queue keys to the rank
     - -249.8
     - 28
     - ``u_merge.g_queue[4].u_queue.key_distance[3]`` to ``u_merge.u_rank.hold``
   * - Crossbar to the record staging
     - -249.8
     - 31
     - ``u_merge.u_crossbar.lane_valid[15]`` to ``g_record_lane[15].u_stage.held[9]``
   * - Partition records to the merge queues
     - -247.3
     - 22
     - ``u_part0/rec_data[108]`` to ``u_merge.g_queue[1].u_queue.key_distance[13]``

The scan and reset rows are budgets across the die: the top's scan and
reset pins are on the west edge, and partition 3 stands 570 um east of it.
The functional mode times the scan ports against the same share of the
period as the other ports, and the reset against a 468 ps bound, which
neither a wire of that length nor any placement of the partition's pins
meets. These need a change of the constraints (or of where those pins are),
not of the layout.

The merge rows are logic depth: 21 to 31 levels between registers at
740 ps, where the plan counts on 12 to 14. A partition's records also reach
their merge queue in the same cycle in which the queue computes its key
distance, across 200 to 370 um of strip; the plan's latency budget holds one
cycle of transport for that wire.

The top's 29,511 registers also need at least 15 chains of 2,000, and the
plan gives the top 8, so the floorplan check fails on every chain.

T7 ran the top's RTL as revised a few minutes later: 105,617 cells at
synthesis, 21,162 registers, 189,106 cells after placement. The data lanes
now pass from the partitions' lane registers straight to the trace pins,
so the trace band holds only the 1,025 record-lane registers (0.81 um). The
worst paths are now the crossbar into the record lanes, 37 to 44 levels
deep, at -555.1 ps, with a TNS of -549.6 ns::

    -555.1  depth 44  u_merge.u_crossbar.lane_base[16]$_DFF_P_/QN -> g_record_lane[2].u_out.pin_data[62]$_DFF_P_/D
    -552.8  depth 42  u_merge.u_crossbar.lane_base[16]$_DFF_P_/QN -> g_record_lane[2].u_stage.u_ram.u_macro/wd_in[125]
    -520.0  depth 40  u_part3/scan_out[0] -> scan_out[48]

Its 21,162 registers need at least 11 chains of 2,000.
