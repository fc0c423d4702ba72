Top trace register band
=======================

T3 ran the top's newer RTL (105,877 cells at synthesis, 29,517 registers)
on the floorplan of T2, with the staging memories flush with the north edge.
Its trial global route ended with 11,613 gcell edges short of tracks::

    Total         30833386       4501525           14.60%            24 /  3 / 11613
    [INFO GRT-9011] Tightest area (355.7, 368.2) (358.0, 370.5) um: 463% of what detailed
    routing can fill; 3.4% of the die is above 100%.

The tightest spot is at the north edge, in the gap between the staging
memories of lanes 7 and 8. The picture shows the trace output registers
piled into the top of each gap between two memories. Their pins spread along
the whole north edge, but with the memories against that edge the only
places near the pins were the gaps, about 28 um of every 46 um lane.

The floorplan now keeps a band along the north edge for the trace
registers, under their pins, and stands the staging memories just below it.
The band is sized from the design: the floorplan finds the register behind
each trace port (through buffers and inverters) and divides their area by
the core width at 50% density, which leaves room for their skid logic.

.. list-table::
   :header-rows: 1

   * - Run
     - Trace band
     - Overflow
     - WNS (ps)
     - TNS (ps)
     - Placed cells
   * - T3
     - none
     - 11,613
     - -261.4
     - -56,255
     - 185,637
   * - T4
     - 4.32 um (5,168 registers, 1,507 um2)
     - 0
     - -264.0
     - -49,459
     - 183,252

The band takes 4.32 um of a strip of 193.6 um. The worst paths are as in
T2 (scan and reset ports across the die, and the partitions' records into
the merge queues), so the top's timing is still not judged from these runs.
