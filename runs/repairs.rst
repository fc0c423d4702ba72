Repairs laid out at both levels (R12, T53)
==========================================

Six faults seen at the ports of the RTL of commit 1f194a9 were repaired in
the RTL (design review W-18 to W-23), and three in the constraints and flow:
the core reset bounds (W-9), the technology set-up's bar on the DC clock
gates, and the hand-off views. Both levels were laid out again from
synthesis. The partition's new layout is R12 and the top's T53. T53a to T53c
are the trials that led to T53, each stopped at the stage that failed, and
T53d and T53e try T53 with other soft strips.

Trials
------

T53a was the first build with the repaired RTL, with the merge's hold decided
by a count of the registered releases (a 32-input population count). The
partition routed at +9.3 ps. The top's placement ended at -97.9 ps with
-86,297 ps of TNS: before repair the worst paths ran from
``u_merge.u_rank.released`` through the count, the hold, ``go`` and the
queues' pops into 14 entries of 59 bits in each of 16 merge queues::

    Startpoint u_merge.u_rank.released[2]   ->   u_merge.g_queue[3].u_queue.g_entry[11].stored[22]   slack -258.9

The hold now follows a release ranked 16 or later (``released`` and bit 4 of
the registered ``rank``), an AND and a 32-input OR in place of the count
(commit b991135).

T53b added the reset bounds of 688 ps to every first stage, split 438 ps for
the top's wire to each partition pin and 250 ps inside the partition. The
partition routed at +26.7 ps with 79,046 cells at 65.0%. The top's placement
put both stages of ``u_reset.u_core_sync`` beside the west reset pin (x = 35
and 59 um), 700 um from the east data lanes that its second stage resets, and
ended at -133.5 ps; the tree stage's repair ended at -176.1 ps on the same
path::

    u_reset.u_core_sync.sync_n  ->  g_data_lane[15].u_out.pin_valid   -133.5 (place)  -176.1 (tree)

The tree stage then failed in detailed placement after hold repair (5,399
buffers): DPL-0036, 188 sites short. The placement stage now moves the top's
core synchronizer to the die centre after global placement (commit 7ca81ee).

T53c placed the synchronizer at (393.2, 196.6) um and (380.3, 206.6) um, and
the placement ended at -101.8 ps on a single path, the reset's wire to
partition 3's pin::

    core_rst_n -> u_part3/core_rst_n   24 repeaters, 853 um   arrival 711.1 ps   required 609.3 ps (438 + 171.3 view arc)

Its tree stage failed again in detailed placement, 196 sites short after
5,510 hold buffers. A diagnostic copy of the stage wrote the database before
legalizing: 414 cells stood outside rows, 301 hold buffers and 113 cells of
the setup repair, in stacks at x = 458.7 um next to the staging memory at
459.8 um and the like, at y = 344 to 356 um. Every pin of the 256x128 memory
is on its west edge, and the chains of hold buffers on its inputs had no
room in channels that the data lanes' repeaters had filled at placement.
Legalizing with a displacement of up to 800 by 400 um, or with every cell's
padding taken off, failed the same way.

T53
---

T53 takes the reset split by wire length, 538 ps for the top and 150 ps for
the partition, whose own path took 126 ps, and a 3 um soft blockage beside
each staging memory's pin edge (commit f46d8ee). Its partition, R12, is
built with the 150 ps bound.

R12 routed with 0 violations at 65.0% utilization (74,053 logic cells, SLVT
7.7%), setup +12.1 ps and hold +6.0 ps in the flow, and its ninth whole
sign-off run passes (runs/part-signoff.rst): setup +36.9 ps, hold +1.2 ps.
Its reset path from the pin to the first stage meets the 150 ps bound with
36.9 ps in hand at SS.

T53 routed with 0 violations and passed every stage, but setup stays open::

    stage         WNS (ps)   TNS (ps)    hold (ps)
    place          -19.2        -58.7    not timed    core_rst_n -> u_part3/core_rst_n (placement estimate)
    clock tree     -59.6    -12,954.5        +0.7     order_pc -> u_merge.u_rank.rank[149]
    global route  -103.9    -21,758.0        -9.2
    route          -95.8    -19,564.8        -2.5     u_merge.u_crossbar.offset[5] -> g_lane[1].entry[21], 281 um of wire
    setup ECO      -95.8                     +4.8     4,380 cells added, WNS unchanged
    port clock     -95.8                     +4.8     port registers -15.1 to +31.6 ps at SS
    shift hold                               +6.2

The failing paths are the merge's crossbar selects, from ``offset``,
``rank`` and ``second_half`` into the sixteen lanes' entry registers, over
230 to 360 um of wire, and the rank compare. The routing stage's repair on
extracted wires undid every round: the router judged the wires crowded, and
each round either lost more than it won or left its new repeaters unrouted
(``RCX-0936``, ``RCX-0953``). T50's routing stage had started from -211.4 ps
and its repair ended at +6.0 ps. The trial route of T53's placement counts 12
gcell edges short of tracks, where T50's counted none, and the hot spots lie
in the staging memories' band (y = 322 to 377 um), among the data lanes'
wires. Each merge queue holds two entries more than T50's (1,888 flops and
their muxes in all, 252,815 logic cells at the top against 243,427), and the
soft strips beside the memories take about a tenth of each channel from
placement. Which of the two crowds the band more has not been measured.

The core reset meets its bounds on the routed top: in the flow the wire to
partition 3 arrives at 588.6 ps, 124.3 ps inside the 538 ps bound with the
view's arc, and flat timing of T53 with R12 (``make flat-timing`` on the
extraction of the timing run below) brings it to the six first stages
within 190.0 and 618.4 ps at SS, against 688 ps less each flop's setup::

    u_part3/u_reset.meta_n          667.89 required  618.41 arrival   49.48 slack
    u_part2/u_reset.meta_n          667.89           463.19          204.69
    u_part1/u_reset.meta_n          667.87           409.24          258.64
    u_reset.u_core_sync.meta_n      674.33           339.39          334.94
    u_part0/u_reset.meta_n          667.78           235.87          431.91
    u_counter_sync.meta_n           652.21           189.98          462.22

A sign-off run of the timing checks alone on T53 (``--only
parasitics,slack,electrical,corners --out build/signoff/tra_top.t53t -j 6``,
76 minutes) reads setup -82.9 ps at SS on 713 of 82,378 endpoints (TNS
-13.68 ns), on the crossbar path above, and hold +5.0 ps at FF; parasitics,
electrical and corners pass. Flat timing on its extraction reads setup
-82.8 ps, hold +18.0 ps at SS and +5.0 ps at FF, tap hold at least +51.0 ps
at SS, trace setup -5.9 ps at SS, and the trace registers -10.6 to +40.3 ps
about the common mean at SS (limit 30 ps); the top's own port registers lie
-18.8 to +32.1 ps about its mean at SS and -51.9 to +21.2 ps at FF.

Two placements in a scratch build checked the soft strips against the
trial route's count. Without them (T53d, placement only) the count fell to 2
gcell edges short of tracks, and placement ended at -57.8 ps (the reset wire
to partition 3) with the merge base's paths to the queues' ``mature``
registers at -47.7 ps; the tree stage had failed to legalize without them in
T53c. With 1 um strips (T53e) the count was 1 edge, placement ended at -59.5
ps on the same merge base paths over 257 to 531 um of wire, and the tree
stage at -110.5 ps on the rank compare (T53: -59.6 ps), so it was stopped in
routing. Neither is better than T53.

On T53's routed database the sixteen lanes' entry registers of the
crossbar lie across x = 337 to 538 um (lane means 365 to 467 um) at y = 259
to 325 um, under the staging memories, while all 64 ``offset`` registers lie
in one column at x = 336 to 345 um and the 160 ``rank`` registers at x =
338 to 382 um. The lanes 8 to 15 therefore take their selects 100 to 200 um
from their own offsets. Each lane's offset holds while ``hold`` is set, and
``hold`` now comes from the registered releases and ranks through an AND and
a 32-input OR (commit b991135) rather than from a flop, so placement may have
drawn the offsets to the rank registers. That is not yet tested; a copy of
``hold`` for each lane's offset, or a registered form of it, would show it.

T53 has no whole sign-off run: with setup over 80 ps short it does not look
closed. The runs of its function checks and of its timing checks are
recorded in runs/top-signoff.rst.
