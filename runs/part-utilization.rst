Partition utilization allowance
===============================

The partition's core is sized from the scan netlist: standard-cell area
after the scan flop swap, grown by an allowance for what repair and the
clock tree add, over the 66% target, plus the macros. The first run (P1)
used an allowance of 3%, a guess.

Placement repair added more than that. P1 placed at 67.6%, inside the
66 +/- 2 band but with no room left for the clock tree and the hold
buffers of the SRAM inputs, which come later and also count.

.. list-table::
   :header-rows: 1

   * - Run
     - Allowance
     - Scan netlist (um2)
     - Placed (um2)
     - Growth
     - Utilization
   * - P1
     - 3%
     - 10,329
     - 10,924
     - 5.8%
     - 67.6%
   * - P2
     - 9%
     - 10,280
     - 10,859
     - 5.6%
     - 63.8% (check fails)
   * - P3, P4
     - 7%
     - 10,280
     - 10,857
     - 5.6%
     - 65.1%

P2 overcorrected and fell below the band, which the floorplan check caught::

    check: FAIL utilization 63.8% outside 66 +/- 2

The allowance is now 7%: the measured 5.6 to 5.8% of placement repair,
and 1.3% for the tree and the hold buffers. That last share is an estimate
until the first run with a clock tree measures it. If the routed partition
ends above 68%, the allowance grows by the measured excess.
