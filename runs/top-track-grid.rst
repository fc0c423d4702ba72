Top partitions on a common track grid
=====================================

In the first top run (T1) the partitions were placed at the core's left edge
plus whole multiples of the partition width and the 12 um channel. The trial
global route then ended with 8,752 gcell edges short of tracks, most of
them along the die's south edge::

    Total         30772910       4306728           14.00%             9 /  5 / 8752
    [WARNING GRT-9012] 3% of the die asks for more than detailed routing can fill,
    up to 466% near (567.7, 1.1) um

Each of the top's 11,616 tap pins is placed straight below the partition pin
that it feeds. The partition's pins lie on its own M3 and M5 tracks, which
were not on the top's tracks because the partitions' origins were no
multiple of the track pitches. Every tap wire therefore needed a jog in the
1 um between the die edge and the partition, and placement repair had also
buffered 498 of these wires there.

The partitions now stand on a grid that is a common multiple of the site
width and the M3 and M5 pitches in x (0.432 um), and of the row height and
the M4 and M6 pitches in y (2.16 um). The channel comes out at 11.826 um,
under the 12 um limit. The tap wires that feed only a partition are held
as they are (dont_touch), since each is a straight 2 um wire.

.. list-table::
   :header-rows: 1

   * - Run
     - Partition pitch (um)
     - Overflow
     - WNS (ps)
     - Placed cells
   * - T1
     - 188.958
     - 8,752
     - -266.7
     - 198,864
   * - T2
     - 188.784
     - 30
     - -264.4
     - 197,628

Timing at the top is not judged from these runs (see the runs table). What
they do show for the floorplan:

* The scan ports of partitions 1 to 3 reach the top's scan pins on the west
  edge over 200 to 600 um, and miss their functional-mode budget by up to
  264 ps (``g_part[3].u_part/scan_out[11]`` to ``scan_out[59]``).
* ``core_rst_n`` misses its 468 ps bound by 158 ps at partition 3 and by
  82 ps at partition 2.
* The top's 33,629 flops need at least 17 chains of 2,000, and the plan
  has 8, so the floorplan check fails on chain length.
