Top paths and record transport after the merge rework
=====================================================

T8 ran the top's RTL as committed with the shorter merge decision cycle
(103,884 cells at synthesis, 21,206 registers, 188,689 cells after
placement), with the views of the partition placed in P11. Synthesis
estimated a miss of 229 ps. After placement repair, setup at SS misses by
154.3 ps, with a TNS of -142.1 ns over 3,374 endpoints. That is 401 ps better
than T7, and the crossbar no longer leads.

The path list now gives the wire length of each path, as the sum of the
distances between the pins along it. Depth counts every cell on the path,
repair buffers included. A partition is its own unit.

.. list-table::
   :header-rows: 1

   * - Kind
     - Worst (ps)
     - Endpoints
     - Depth
     - Wire (um)
     - Example
   * - Epoch register to the record and epoch pins
     - -154.3
     - 12
     - 14
     - 596
     - ``epoch_pin`` to ``trace_rec[1001]``
   * - Top scan pins to the partitions' scan inputs
     - -115.7
     - 46
     - 21
     - 845
     - ``scan_in[50]`` to ``u_part3/scan_in[2]``
   * - Partition lane outputs to the data pins
     - -113.4
     - 2,956
     - 10
     - 188
     - ``u_part2/lane_data[26]`` to ``trace_data[2074]``
   * - Partition statistics to the counters
     - -110.5
     - 33
     - 17
     - 485
     - ``u_part3/stat_drop[1]`` to ``u_counters.increment_q[101]``
   * - Data ready pins to the partitions' lane enables
     - -110.3
     - 16
     - 5
     - 187
     - ``trace_data_ready[0]`` to ``u_part0/lane_ready[0]``
   * - Queue order distances to the rank
     - -88.9
     - 125
     - 23
     - 57
     - ``u_merge.g_queue[5].u_queue.g_order[0].order_distance[1]`` to ``u_merge.u_rank.rank[72]``
   * - Configuration shadow to the partitions
     - -81.9
     - 16
     - 19
     - 688
     - ``u_shadow.cfg_wr_latency[3]`` to ``u_part3/cfg_wr_latency[3]``
   * - Crossbar to the record staging
     - -71.6
     - 43
     - 21
     - 475
     - ``u_merge.u_crossbar.lane_valid[13]`` to ``g_record_lane[13].u_stage.held[6]``
   * - Rank to the crossbar lanes
     - -51.6
     - 14
     - 17
     - 308
     - ``u_merge.u_rank.rank[8]`` to ``u_merge.u_crossbar.g_lane[12].entry[0]``
   * - Crossbar to the record pin registers
     - -47.0
     - 38
     - 21
     - 584
     - ``u_merge.u_crossbar.lane_base[0]`` to ``g_record_lane[15].u_out.pin_data[44]``
   * - Record staging back to the merge stall
     - -45.3
     - 1
     - 17
     - 658
     - ``g_record_lane[12].u_stage.held[5]`` to ``u_merge.stall``
   * - Partition records to the merge queues
     - -35.5
     - 50
     - 15
     - 389
     - ``u_part3/rec_data[209]`` to ``u_merge.g_queue[15].u_queue.g_entry[0].stored[17]``
   * - Merge base to the queue key distances
     - -11.0
     - 3
     - 19
     - 386
     - ``u_merge.u_base.base_step[19]`` to ``u_merge.g_queue[3].u_queue.key_distance[15]``

Most of the miss is now wire, not logic. Five kinds cross the die or the
strip from one register or pin, and each needs a register nearer its far
end, or a change of where its ends are:

* ``epoch_pin`` is one flop for all 16 lanes, and its buffer tree spans the
  746 um north edge (14 buffers in a row, 424 ps). A copy for each
  partition's four lanes, placed under their pins, would leave about 190 um
  each.
* The data lanes leave the partitions' lane registers straight for the north
  pins. The views give 134 ps from the clock to ``lane_data``, and 190 um
  of strip takes about 300 ps more through ten buffers, against 318 ps left
  by the 400 ps output budget. The ready pins miss alike on the way in,
  because ``lane_ready`` enables the lane register inside the partition (190
  ps of setup in the view). Both are limits of the interface as it now
  stands, not of the top's logic.
* The statistics of ``u_part3`` travel 485 um west to the counters, and the
  configuration shadow 688 um east to ``u_part3``. A register stage at each
  partition, or the counters and shadow nearer the middle of the strip,
  would split these.
* The scan inputs are timed in the functional mode through the partition's
  view (see Top scan chains by clock domain).

The merge's own paths (order to rank, rank to crossbar, crossbar to the
record lanes) are 17 to 23 levels deep and miss by 45 to 89 ps. The crossbar
to the record lanes also crosses 475 to 584 um of strip, because the 16
record lanes sit under their staging memories along the whole north edge.

Record transport
----------------

A partition's records still reach the merge queue entries in the cycle in
which they leave the partition's record register. The merge's queues are
placed between x = 275 um and 467 um, and the partitions' record pins lie
along the top edge of each partition (y = 189 um).

.. list-table::
   :header-rows: 1

   * - Partition
     - Partition (x, um)
     - Wire to the queues (um)
     - Worst slack (ps)
     - Depth
   * - ``u_part0``
     - 1 to 178
     - up to 368
     - +20.2
     - 14
   * - ``u_part1``
     - 190 to 367
     - up to 120
     - +116.1
     - 9
   * - ``u_part2``
     - 379 to 556
     - up to 189
     - +89.7
     - 9
   * - ``u_part3``
     - 568 to 745
     - up to 398
     - -35.5
     - 15

On the worst path of ``u_part3`` the view gives 194 ps from the clock to
``rec_data``. The record then takes 451 ps through 12 buffers to the buffer
that fans it out to the 12 entries of its queue, or 1.16 ps a micron, and
then 67 ps of entry select. The entry flop requires it at 676 ps (the period
less 22 ps of uncertainty and 42 ps of setup). ``u_part0`` shows the same
rate (419 ps for 363 um). One cycle thus leaves about 415 ps for the wire,
which such buffering covers up to about 360 um. The
outer partitions' records travel 363 to 398 um, before the clock tree and
the router's detours. The floorplan therefore needs one cycle of transport
between the partition's record register and the queue entries: a register
stage for each channel, placed at the middle of the run (within about 200 um
of either end, so about 230 ps of wire in each cycle). The plan's latency
budget already holds that cycle. Giving it to every channel, not only the
outer ones, keeps the latency equal across channels. It also lengthens the
credit loop by one cycle, so the 12 record credits need checking against
the round trip. The credit return (``u_merge.rec_credit`` to
``u_part3/rec_credit``) has 149 ps to spare today.

T9 repeated the run with the partition RTL as committed a little later, with
its check, TRCD and lane paths split (P12). The top is 188,697 cells after
placement, and the worst slack is -166.4 ps, with a TNS of -95.2 ns over
2,668 endpoints. The kinds and their order are much the same. The epoch
register to the pins is still worst (-166.4 ps), and the lane outputs to the
data pins miss by up to 130.3 ps. The new views give 178 ps from the clock
to ``rec_data``, and repair chose BUFx5 repeaters on the record wires, so the
worst record path from ``u_part3`` now meets by 15.9 ps. That is less than
the 37 ps by which a stage's slack may differ from sign-off, before any
clock tree, so the cycle of transport is still needed.

What was not checked
--------------------

Clocks are ideal and wires are estimated from placement, so these figures
show where the logic and the floorplan fall short, not the final slack. The
partition views come from P11, whose RTL was still being revised. Hold and
the shift mode were not timed at the top.
