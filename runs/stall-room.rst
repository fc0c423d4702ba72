Stall room and the merge's timing (R13, T54 to T59)
===================================================

Two faults remained after the repairs of R12 and T53: a data lane stalled
for 128 cycles at full load still lost transactions when the PCs' bursts
fell in either bus clock of their slots, and T53 missed setup at the merge
crossbar. The first is mended in the partition's RTL (R13). The second is
still open.

Data lane stall with mixed burst phases
---------------------------------------

The top bench's ``lane_stall`` run now stalls one data lane for 128 cycles,
100 cycles into 400 slots of full load, with six phase patterns, each from
its own power-on (commit b1464e7). On the RTL of commit 8d0651e it lost::

    pattern                                  lost at 124   128   132 cycles
    random per PC and slot, seeds 1 to 4          0    4 to 8   8 to 10
    PC p in 2j + p mod 2, and the reverse         0        0        4
    both PCs in 2j, both in 2j + 1                0        1        5
    2j + 1 in even slots, 2j in odd slots         0        4        8

With random phases the loss grew with the length of the load after the
stall (8 lost in 300 slots, 17 in 600, 34 in 1,200), while no stall lost
nothing in 1,200 slots. At full load the lane drains exactly as fast as the
channel fills, so a stall's backlog stays until the load ends, and the beat
buffer's memory can read only in the one cycle of each slot without a
write. A read cycle that found the two-entry prefetch full was lost for
good, and every such miss cost the PC one burst credit.

Two fixes were tried in simulation before any layout:

* A four-entry stall buffer on each data lane at the top, behind the
  partition, left the loss unchanged (9 at seed 1 with four entries, 11
  with two), since it adds room but no read cycles. It was not kept.
* A deeper prefetch. With three entries the loss stopped growing with the
  load (3 in 1,200 slots) but 2 to 3 transactions were still lost at 128
  cycles. With four entries every pattern lost nothing at 128 cycles
  (random phases at seeds 1 to 8, and 1,200 slots), and the order queue grew
  to 136 entries to match (commit 28050bb).

After the fix, at 129 cycles the random and slot-alternating patterns lose
2 and 1 transactions, and the split patterns lose nothing up to 132 cycles
at both levels. The partition's benches that count burst credit losses now
expect the four-entry figures (commits 0d34587 and 3093a3d).

The partition grew by 6,140 synthesized cells (about 4,100 of them prefetch
registers), and the floorplan, which takes the core height from the cell
area, grew it from 171.18 to 188.73 um. The die stays at 788.78 x 394.47 um,
so the top's strip lost 17.55 um of height. R13 routed at 65.4% utilization
with setup +12.1 ps, and its eleventh whole sign-off run passes
(runs/part-signoff.rst).

Top layouts on R13
------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Merge RTL
     - Place (ps)
     - Clock tree (ps, TNS ns)
     - Route (ps, TNS ns)
   * - T54
     - commit 8d0651e, as T53
     - -57.3
     - -104.0, -27.6
     - -126.6, -35.5
   * - T55
     - T54 with a registered release count and per-queue base copies
     - -98.9
     - stopped
     - not run
   * - T56
     - T55 with the key added beside the selects and ungated lane registers
     - -325.6
     - -324.3, stopped
     - not run
   * - T57
     - T56 with one rotation register in place of the lanes' offsets
     - -126.3
     - -179.7, -161.6
     - not run
   * - T58
     - T57 with the key added as the released entry is held
     - -77.6
     - -114.3, -82.7
     - stopped
   * - T59
     - T54 with the key added as the released entry is held and ungated lane
       registers
     - -81.7
     - -125.0, -64.1
     - global route -212.8 ps, stopped in detailed routing

T55 and T57 ran at 4 threads in a scratch build, the others at 8 in the
build of the committed flow.

T54 is T53's top RTL and flow on R13. Its routed misses were the crossbar's
selects into the lanes' entry registers (-126.6 ps from ``rank``, -115.5 ps
from ``offset``, -102.4 ps from ``second_half``) and, below the flow's path
list, the next stage from the entry registers to the record lanes' transport
registers (-50.0 ps on the routing stage's extraction). In both the capture
clock came early: the lanes' entry and transport registers sit behind clock
gates whose branches arrived 67 and 78 ps before the launching registers::

    rank[22] (launch 605.6 ps) -> g_lane[10].entry[32] (capture 537.9 ps)    -126.6
    g_lane[1].entry[41] (launch 612.1 ps) -> g_record_lane[1].transport[46] (capture 534.0 ps)    -50.0

The entry-to-transport path spent 180 ps in a ripple of full adders that
rebuilt the time from the base and the key, and 280 ps in the wire to the
lane. The transport stage has at least +48 ps to its staging logic, so a
clock skew that helps one stage only moves the miss to the next: the three
stages from the selects to the staging logic sum to about -128 ps.

The RTL trials T55 to T58 aimed at the placement of the crossbar's offset
registers (design review of T53's layout, runs/repairs.rst) and at the base's
wire to the queues. Each made a new miss at the clock tree stage: the
registered release count's population count from the compare (-110.2 ps),
the base copies' paths inside the queues (-107.3 ps) and the rotation's
broadcast (-111.3 ps). They were taken back (commit c599415). T59 keeps the
two changes that answer T54's routed misses: the key is added to the base
as the released entry is held, a cycle before the crossbar, and the lane
registers load every cycle from the free-running tree. Its clock tree stage
read -125.0 ps, with the merge base's wire to the queues' maturity registers
(642 um) and the statistics counters' reset synchronizer first, and its
global route -212.8 ps, against T54's -131.8 ps. Its detailed routing left
30 violations after 24 rounds and was stopped. The top RTL is therefore
T54's again (commit bc9e17a), and T54, which the committed files build, is
the top carried forward.

The core reset's synchronizer output met timing on T54 and T59, but on T56
and T57 placement strung its buffers in chains of 22 to 30 over 900 to 1,250
um of wire to the far record lanes (-325.6 and -126.3 ps), which the clock
tree stage did not undo. Which netlists provoke it is not known.
