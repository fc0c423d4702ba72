Top placement guides for the named stages
=========================================

P13 rebuilt the partition at ``PENDING_DEPTH`` 12, with its scan inputs held
low outside shift and the 320 ps top share on ``lane_ready`` and the lane
outputs. It meets setup at SS after placement by 27.6 ps (59,739 cells), and
its worst ends are now the record outputs (``g_channel[1].u_order`` to
``rec_data[73]``, 154 um). The views for the top were written from it.

T10 placed the top's RTL with the data-lane slices, the per-lane epoch flops
and the per-partition and per-channel stages, on the P13 views and without
guides. It misses by 10.2 ps on three ends. The placer had left most named
stages where their other end pulled them: the statistics stages of
``u_part1`` to ``u_part3`` beside the counters near x = 190 um, the
configuration stages and copies of ``u_part2`` and ``u_part3`` in the
channel beside ``u_part1``, and the data-lane slices in the middle of the
strip, 90 to 150 um below their pins. Two of those paths failed::

    -10.2  17  420  u_merge.u_crossbar.lane_base[2]  -> g_record_lane[15].transport[46]
     -7.6  19  541  u_part3/stat_start_loss[7]        -> g_partition[3].stat_stage[23]

Guides
------

The floorplan now keeps each named stage in an inclusive region, a box that
its cells may not leave but that other cells may share. Exclusive fences
were not used, because the repair buffers that placement adds join no
region and would be pushed out of the fence. Each box is found from the
design, not from coordinates: the pins that share a net with the stage (one
logic cell away at most), the partitions' north edge, the AXI pins and the
staging memories. A box is sized for its cells at a density of 0.5, at
least 8 rows high, and the floorplan stops if two boxes overlap.

.. list-table::
   :header-rows: 1

   * - Stage
     - Box
     - Placed (T14)
   * - ``g_partition[p].stat_stage``
     - On the partition's north edge, over its statistics pins
     - ``u_part3``'s at x = 611 to 658 um, y = 176 um
   * - ``g_partition[p].cfg_stage``
     - On the north edge, at the partition's west end, because the
       configuration pins are on its west edge
     - ``u_part3``'s at x = 568 to 572 um
   * - ``g_partition[p].u_shadow``
     - Halfway between the centre of the AXI pins and the configuration
       stage
     - ``u_part3``'s at x = 279 to 294 um, y = 197 um
   * - ``g_transport[c]``
     - Halfway in x between the channel's record pins and the middle of the
       strip, in a band just above the statistics stages
     - Channel 0 at x = 197 to 215 um, channel 15 at 547 to 564 um
   * - ``g_data_lane[c].u_out`` and ``epoch_pin``
     - Under the lane's data pins, from the north edge down between the
       staging memories
     - y = 360 to 372 um
   * - ``g_record_lane[k].epoch_pin``
     - In the box of the data lane whose pins are nearest its own
     - At its pin, y = 369 to 370 um
   * - ``g_record_lane[k].transport``
     - 40 um wide, just under the lane's staging memory
     - y = 281 to 282 um

Runs
----

T11 placed the first set of guides, with the record transport at the
middle of the run in both x and y. It missed by 91.0 ps, with 109 ends from
the queues' order distances to the rank at 161 um of wire, and lane 0's
transport to its stage at -29.3 ps (the inverter of its valid flop was
placed at the merge, x = 360 um). The row of transport boxes at y = 202 um
crossed the merge and pulled queues such as ``g_queue[13]`` out to
x = 479 um, against 350 um for the rank.

T12 tried to hold the merge together with a square for all 16 queues at a
density of 0.3, and kept the stage logic of each record lane with its
transport. Detailed placement failed twice (DPL-0036), at a density of 0.5
and then where transport boxes lay inside the square. With those moved under
it, the run missed by 324.2 ps. The path from the base to the queues'
maturity crossed 1,037 um, and the trial route's overflow was 297,314. A
second trial with the square alone was stopped at -1,000 ps in repair.
Neither is kept.

T13 repeated T11 with the overlap check, the record epoch flops inside the
data-lane boxes and narrower lane transport boxes (-45.5 ps, merge paths and
one stage path). T14 moved the record transport boxes into a band above the
statistics stages, halfway in x as before. The queues then sit around the
rank (x = 263 to 503 um), and only three ends fail, all inside the merge::

    -6.7  20  202  u_merge.g_queue[14].u_queue.key_distance[12] -> u_merge.g_queue[3].u_queue.g_order[1].order_distance[0]
    -6.5  20  196  u_merge.g_queue[14].u_queue.key_distance[12] -> u_merge.g_queue[3].u_queue.key_distance[6]
    -0.6  23   55  u_merge.u_base.base[0]                       -> u_merge.g_queue[5].u_queue.mature[1]

.. list-table::
   :header-rows: 1

   * - Run
     - Guides
     - WNS (ps)
     - TNS (ps)
     - Placed cells
     - Area (um2)
   * - T10
     - none
     - -10.2
     - -20.2
     - 220,521
     - 26,877
   * - T11
     - record transport in the middle of the strip
     - -91.0
     - -3,206
     - 228,038
     - 27,897
   * - T12
     - T11 with a square for the queues (trial)
     - -324.2
     - -175,847
     - 235,184
     - 30,035
   * - T13
     - T11 with the overlap check
     - -45.5
     - -1,263
     - 234,316
     - 28,676
   * - T14
     - record transport in a band above the partitions
     - -6.7
     - -13.9
     - 229,183
     - 28,927

A copy of T14 in another folder gave the same figures to the tenth of a
picosecond, so the flow repeats exactly. Between the guide sets, however,
the order-to-rank paths moved from +12.7 ps (T14) to -91.0 ps (T11) with
changes that do not touch the merge, so a single run does not tell
whether 20 levels of rank logic will meet.

.. list-table::
   :header-rows: 1

   * - Path (worst end)
     - T10 (ps)
     - T14 (ps)
   * - ``u_part3`` statistics to its stage
     - -7.6
     - +250.4
   * - ``u_part3``'s statistics stage to the counters
     - met
     - +80.5
   * - Crossbar to lane 15's transport
     - -10.2
     - +34.7
   * - Lane 15's transport to its stage
     - met
     - +158.1
   * - Queue order distance to the rank
     - +3.7
     - +12.7
   * - Between queues, key distance to order distance
     - met
     - -6.7
   * - Merge base to a queue's maturity
     - met
     - -0.6
   * - Configuration stage to ``u_part3``
     - met
     - +398.4
   * - Epoch register to lane 15's epoch flop
     - met
     - +173.4

The statistics of ``u_part3`` now cross the 470 um to the counters from the
stage, in a cycle of their own, and meet by 80.5 ps. Moving the counters to
the middle of the strip would shorten that leg, but nothing fails there.

Cell count
----------

At depth 12 the partition places 59,739 cells (P13) and the top 229,183
(T14), so the block holds 468,139 placed cells, 44% over the 325,000 that
the requirements ask for. The top grew by 40,486 placed cells over T9 with
the data-lane slices, the epoch flops and the stages, and synthesis now gives
it 132,854 cells with 31,850 registers, against 103,884 with 21,206 in T8.

What was not checked
--------------------

Clocks are ideal and wires are estimated from placement. Hold and the shift
mode were not timed at the top. The figures of each path come from the
placed database of T14 with estimated parasitics, and the run-to-run spread
of the merge's paths (about 100 ps over the runs above) was not measured
over placement seeds.
