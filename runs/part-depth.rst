Partition depth against the total cell count
============================================

The requirements ask for about 325,000 placed cells in all, four partitions
and the top, with ``PENDING_DEPTH`` (12 to 32) chosen to come nearest. S12
to S24 built the partition through synthesis and placement at five depths,
each in a folder of its own with ``make BUILD=... PENDING_DEPTH=N
tra_part-place``, from one copy of the sources. The RTL was left at its
default depth of 24, and the Makefile no longer sets one. The top's count is
that of T8 (188,689), and T9 gives 188,697.

A placed cell here is any standard cell of the placed DEF, tap cells and
repair buffers included, and macros left out. The flow's ``timing:`` line
reports the same count.

.. list-table::
   :header-rows: 1

   * - Depth
     - Run
     - Flops
     - Cells at synthesis
     - Placed cells
     - Of them taps
     - Core height (um)
     - WNS (ps)
     - 4 partitions and the top
   * - 12
     - S12
     - 17,594
     - 49,310
     - 59,735
     - 4,259
     - 165.5
     - -9.8
     - 427,629
   * - 16
     - S16
     - 18,651
     - 51,261
     - 61,310
     - 4,347
     - 169.8
     - -5.5
     - 433,929
   * - 18
     - S18
     - 19,193
     - 52,460
     - 63,219
     - 4,396
     - 172.3
     - -6.0
     - 441,565
   * - 20
     - S20
     - 19,723
     - 53,611
     - 63,801
     - 4,446
     - 174.7
     - -5.6
     - 443,893
   * - 24
     - S24
     - 20,783
     - 55,553
     - 65,826
     - 4,534
     - 179.0
     - -17.2
     - 451,993

Each step of depth costs about 510 placed cells in a partition, or 2,000 in
the block, and depth 12 takes 9% off a partition, not a third. No depth in
the range comes near 325,000. Depth 12 comes nearest, at 427,629, which is
still 31.6% over. The partitions would have to fall to about 34,000 cells
each for the top as it stands, well below what depth 12 gives.

Most of the excess is in the top. Its 188,689 placed cells are 58% of the
whole target: 105,130 logic cells, 59,952 buffers that placement repair
added on the wires across the strip, and 23,607 taps on its 746 x 373 um
die. Even with the taps left out of both levels, depth 12 gives 386,986.
Closing the top's long paths with registers (see Top paths and record
transport after the merge rework) should remove many of its repair buffers,
but not 100,000 cells.

The partition RTL was revised twice during the study. Two earlier copies of
it gave 58,902 and 61,144 placed cells at depth 16, and 63,250 and 66,374 at
24, so such revisions moved the count by up to 3,000 cells at one depth.
The table is from the partition RTL as committed with the split check,
TRCD and lane paths. The WNS figures vary by 10 to 20 ps between such runs
and have no trend with the depth.

What was not checked
--------------------

The top was not rebuilt for each depth, because its logic does not depend
on the partition's depth beyond the ``ID`` register. The partition core
follows the 66% utilization target, so the top's die would shrink a little
in height with a smaller partition, and its taps with it. That was not
measured.
