Top VSS drop at the trace band's clock buffers
==============================================

Sign-off's IR check on T74 read 1.0997% of static drop on VSS against 1%
for the level (runs/top-signoff.rst), and 0.761% on VDD. The check was run
again on T74 as built anew on this machine (``signoff run
signoff/tra_top.toml --only power,ir --out build/signoff/tra_top.t74i -j
4``) and gave the same figures::

    PASS  power        3 of 3 items passed
    OPEN  ir           1 of 2 items passed
      fail drop/VSS: 1.0997 % (at most 1), 7.7 mV at clkbuf_leaf_28_clock_tap_2_1_1_clk (556.47, 377.46)

Cause
-----

The check writes the voltage at every cell's supply pin. On VSS only eight
pins drop more than 1%, all within 1 um of the leaf buffer, and the drop
falls to 0.887% at the level-4 buffer ``clkbuf_4_1__f_clock_tap_2_1_1_clk``
1 um to the west in the same row. So steep a gradient lies in the M1
and M2 rails, not in the grid above them. The leaf buffer (32.5 uW in the
power check) stands at the east end of a row that staging memory 11 cuts at
x = 557.0 um, beside the level-4 buffer (21.4 uW) and a third clock buffer
(7.9 uW) in the same rows. The strip's M5 straps of VSS cross that row at
554.88 and 557.58 um, and the second lies in the memory's halo, past the
row's end, so the rails from 554.88 um to the row's end are fed from one
side only, and the three buffers draw about 90 uA through them. The VDD
drop at the same leaf is 0.761% with a VDD bump 2 um away, which puts most
of the drop below the bumps' grid. The next spots were two more row ends by
memories (0.962% at 310.3 um by memory 6 and 0.846% at 674.8 um by memory
13), each with a strong clock buffer at the end of its row.

Trials
------

Each trial read the database that the check above wrote, moved cells in a
scratch copy, and ran the check's own script for VSS on it with the same
per-cell currents and feed points. They are not sign-off figures, and none
of their scripts is committed. The cells were moved without legalizing or
routing, which the analysis does not need.

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells moved
     - VSS drop
   * - T74 as routed
     - none
     - 1.0997%
   * - Pairs apart
     - 56 clock buffers of 10 uW or more that stood within 2.7 um of
       another in their row, each two rows up or down
     - 0.851%
   * - Off the row ends
     - 74 clock buffers of 8 uW or more within 2.7 um of a row's end, each
       3 um inward
     - 0.821%
   * - Clock spread stage
     - the 134 buffers that the new stage moved on T74's database, at their
       legal places
     - 0.753%

Fix
---

The clock spread stage (flow/lib/clock_spread.tcl, settings in
flow/tra_top/eco.tcl) runs on the routed top after the threshold swap. It
takes the clock buffers and inverters that draw 10 uW or more at SS in the
flow's own power estimate (583 of 4,699 on T74), and keeps each one M5
strap pitch (2.7 um) from every other such buffer in its own and the two
neighbouring rows, and between the outermost M5 straps of both nets that
cross its row. A buffer that breaks either rule goes to the nearest free
sites that keep both, within 6 rows and 8 um, and the stage then routes the
moved buffers' nets and repairs setup and hold on extracted wires. On
T74's database it found 40 such buffers at row ends and 95 too close to
another, one of them breaking both rules, and moved all 134::

    clock_spread: 583 of 4699 clock buffers draw 10.0 uW or more, 40 of them at row ends and 95 within 2.7 um of another
    clock_spread: 0 violations after routing 134 moved buffers
    clock_spread: setup 6.0 ps, hold 6.2 ps, 134 buffers moved, 0 left

T75 is T74 with this stage, built from the files of commit bde5498; every
stage before it reads as T74's.

Result
------

Sign-off's timing run on T75 (runs/top-signoff.rst) reads, with the
partitions' current from their own run (930.2 mW in all)::

    PASS  drop/VDD: 0.71014 % (at most 1), 4.97 mV at clkbuf_5_0__f_clock_tap_0_1_1_clk (2.7, 377.73)
    PASS  drop/VSS: 0.74971 % (at most 1), 5.25 mV at rebuffer112146 (674.568, 376.92)

.. list-table::
   :header-rows: 1

   * - Figure
     - T74
     - T75
   * - IR drop on VSS
     - 1.0997%
     - 0.750%
   * - IR drop on VDD
     - 0.761%
     - 0.710%
   * - Setup at SS (sign-off)
     - +5.5 ps
     - +7.8 ps
   * - Hold at FF (sign-off)
     - +0.1 ps
     - +2.1 ps
   * - Hold at FF (flat timing)
     - +0.2 ps
     - -0.1 ps

The stage moved three buffers of the hand-placed H-tree (``clock_h_1_1``,
``clock_h_2_1`` and ``clock_trunk_3``), which the tree stage does not fix
in place, as well as the leaves and branches that the tree builder placed.
Flat timing of T75 misses hold by 0.1 ps on a tap input of partition 0,
whose budget counts from a register on one of the changed branches. No
layout that keeps the H-tree in place has been built, so whether that
would keep the flat hold has not been seen.

A trial build, T76, kept the trunk and H-tree buffers (``clock_trunk_*``,
``clock_h_*``, ``clock_riser_*``, ``clock_tap_*`` and
``clock_region_delay_*``) in place, in a scratch copy of the stage that is
not committed. The stage then moved 130 buffers and left those four, and
flat timing on sign-off's extraction of T76 (``--only parasitics``) read
hold 0.0 ps at FF on the same tap input and setup +5.8 ps at SS. That
takes back only 0.1 ps, so the H-tree moves are not the whole of the
change, and T76 had no other sign-off check.
