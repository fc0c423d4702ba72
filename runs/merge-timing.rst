The merge's timing on R13 (T60 to T67)
======================================

T54, the top carried forward, misses setup at SS in the timing run of
sign-off (``tra_top.t54t``): -113.2 ps on 826 endpoints. Its endpoints fall
into these groups, read from that run's ``timing/func/SS/sta.tsv``::

    endpoints                                     worst (ps)  failing
    crossbar lane entry registers                   -113.2       449
    crossbar lane offsets                            -70.6        32
    rank registers                                   -67.5       129
    crossbar lane valid registers                    -58.2         9
    data lane output gate enables (ready input)      -57.9        80
    merge queue maturity                             -48.2        25
    record lane transport registers                  -41.0        10
    statistics counters                              -29.5        17
    merge queue entries                              -28.6        26
    record lane output gate enables (ready input)    -27.7        24

A timing session on that run's extraction and T54's final database gave the
worst path of each group. The crossbar's select from ``rank`` was launched at
617.6 ps in the strip region over partition 1 and captured at 544.2 ps in the
region over partition 2. The two clock paths share only the trunk (20.2 ps of
reconvergence credit), so the 5% derates on the rest took most of the
73.4 ps between them. The offset and rank paths lie inside one region (52.9
ps of credit) and miss on logic and wire: a population count of the
releases, and of the order compares, with about 220 ps of buffers each. The
transport stage spent 180 ps in the lane's addition of the key to the base.

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Change on T54
     - Place (ps)
     - Clock tree (ps)
     - Global route (ps)
     - Route (ps, TNS ns)
   * - T54
     - none
     - -57.3
     - -104.0
     - -131.8
     - -126.6, -35.5
   * - T61
     - the crossbar carries each record's low seven time bits, and the lane
       takes the upper bits from the base or the base plus one by bit 6
     - -3.4
     - -50.8
     - -166.3
     - -147.4, -33.6
   * - T60
     - T61, the merge's clock sinks on one tap off the H-tree's centre, and
       the lane gates clocked late by the slack of their paths in and out
     - -3.4
     - -51.2
     - -262.0
     - -221.2, -52.9
   * - T62
     - T60 with the region delays held to the first latest region
     - -3.4
     - stopped
     - not run
     - not run
   * - T63
     - T61 with late lane gates and lane valid registers, and the held
       region target of T62
     - -3.4
     - -61.5
     - -339.2
     - -241.1, -52.0
   * - T64
     - T63 with two copies of the order keys, a copy of the releases for
       their count and a copy of the decision's half in each lane
     - -238.2
     - stopped
     - not run
     - not run
   * - T65
     - T61 with the clock tree stage's setup margin at 60 ps, so that its
       repair works to the crossbar's routed figures
     - -3.4
     - -63.3 (-3.3 without the margin)
     - -217.7
     - -184.0, -34.5
   * - T66
     - T54 with routability-driven global placement
     - -57.3
     - -104.0, stopped
     - not run
     - not run
   * - T67
     - T54 with the crossbar's select cone padded by five sites, not three
     - -233.8
     - stopped
     - not run
     - not run

All ran at 8 threads except T61's clock tree and routing (6 threads). T61 to
T63 and T65 reuse T60's synthesis and placement, and T64 was synthesized anew
(139,155 cells against 138,467); its top bench passed all 15 runs, as T61's
did.

The low time bits took the addition off the transport stage, which no longer
failed after routing, and placement and the clock tree read about 54 ps
better than T54's. After routing, though, the crossbar's selects were worse
than T54's::

    u_merge.u_rank.second_half (launch 585.3 ps) -> g_lane[6].entry[25] (capture 513.2 ps)   -147.4

Its data path spent about 430 ps in buffers on the select's fan-out and the
OR trees, whose nets carried up to 24 fF after routing. T61 also failed on
the lane valid registers (-84.9 ps), the ranks (-58.3 ps) and the offsets
(-56.2 ps), and on nothing else.

The merge's own clock tap hung 1,993 sinks (its clock gates and free
registers) on one tree. The region delays then crept later round by round,
since a region that one buffer took past the latest became the new target,
and the core registers' mean came out at 654.3 ps against T61's 616.2 ps.
After routing, the trace ready inputs' output gates failed by up to
-155.9 ps: the ports' reference register came at 642.8 ps and the gates'
clock at 497.6 ps. Holding the target (T62, T63) kept the regions within
599 to 624 ps, but the partition balancing then delayed the risers, and the
core mean came out at 661.0 ps in T63.

The late lane registers put up to 10 buffers ahead of each lane gate and up
to 11 ahead of the lane valid registers, after which the clock tree stage
read the paths into and out of them at +3.2 to +172.9 ps for the lanes and
+44.2 to +279.6 ps for the valid registers. After routing the same select
paths as in T60 came out at -241.1 ps (``offset[52]`` to
``g_lane[13].entry[21]``), and the ready inputs' gates and registers at
-117.5 to -137.6 ps. T64's copies gave a placement of
-238.2 ps spread over the crossbar, the queues' maturity and the record
lanes' resets, and the run was stopped there.

T65 gave the clock tree stage's repair 60 ps of margin, against 10 ps, to
see whether repair on the estimate before routing carries through. The
stage then read -3.3 ps without its margin (T61: -40.8 ps), but routing read
-184.0 ps, again worse than T61.

On T65's routed database the five worst paths into the lane registers each
had one to three nets that the router had taken three to five times their
pins' span, while the other nets of those paths ran within about 20% of it::

    net        pins' span (um)   routed (um)
    net66160        38.4            190.7
    net60505        25.4            159.9
    _109359_        34.0            135.6
    net62245        25.6            129.0
    net66204        35.3            124.9

The estimate before routing takes each net at about its span, so these
detours round the crossbar's congestion are what it misses. T66 asked the
placer to spread where global routing finds congestion. Its overflow stayed
below the placer's target, the congestion mode never started, and placement
and the clock tree came out as T54's (-57.3 and -104.0 ps, TNS -27.6 ns),
so the run was stopped there. T67 padded the crossbar's select cone (18,058
cells) by five sites on each side instead of three, to give its nets more
room. Its placement read -233.8 ps (TNS -220 ns) across the whole strip,
on the lane valid registers, the configuration stages, the offsets, the
ranks and the core reset's fan-out, as T64's had, and it was stopped. Such
placements, far worse everywhere than a small change explains, came twice in
this set of runs and are not understood.

Outcome
-------

No trial routed better than T54, so the RTL and flow are again those of
T54 and T54 stays the top carried forward. The trials show that the
estimate before routing, which the clock tree stage's repair and the late
registers were judged on, reads the crossbar's selects 100 to 280 ps better
than the extraction after routing does, and that more repair against that
estimate does not help after routing. Changes to the merge must be judged
after routing, and the crossbar's local congestion, which sends single
nets of its selects and OR trees three to five times their span, is the
next thing to mend. What is not known is why the ready inputs' gates fail
after routing only in the trials with late registers or the merge's own tap.
