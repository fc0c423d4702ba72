Top setup closed by repair at global route
==========================================

T54, the top carried forward, missed setup by 113.2 ps at SS in sign-off's
timing run, on the merge crossbar's selects, the lane offsets, the ranks and
the trace ready inputs (*The merge's timing on R13*). Thirteen trials of the
merge's RTL, clock tree and placement had read better before routing and
worse after it, because single nets of the crossbar were routed three to
five times their span round its congestion. The global routes show those
detours, but the top's global route stage did no repair: a full repair
there had once buffered 211,233 nets against a provisional RC table.

Repair at global route
----------------------

T68 ran setup repair alone at global route on T54's netlist, with the
placer's default price of speed (1.2% of area for 1% of the period). The
stage went from -131.8 ps (T54) to -62.5 ps, on the merge queues' maturity.
The repair resized 34,626 cells and told that further steps cost more than
they gained at that price, with 101,961 um2 of the strip free. The routed
repair had reached -91.7 ps on the data lanes' gate enables when T72 made
the run moot, and T68 was stopped there.

T69 took T61's RTL (the crossbar with the records' low time bits) with the
same repair. The repair reached -31.0 ps, but the incremental route after it
left 5,166 gcell edges short of tracks, and detailed routing ended with
1,599 violations. T61's placement was more crowded from the start (74,327
tracks of overflow on the first global routes, against 50,987 for T54's
netlist).

T72 priced speed at 20% of area for 1% of the period, gave long late nets
room beside them, and took the RTL of commit 94c72eb, whose lane offsets
step by the last release's rank instead of a count of the 32 released flags.
Its stages read::

    stage          T54 (ps)   T72 (ps)
    placement        -57.3       -4.3
    clock tree      -104.0      -51.0
    global route    -131.8      -25.5   (71,374 cells resized, overflow 231 after repair)
    route           -126.6      -13.1   (0 router violations, hold +1.6 ps)

Every path that still missed after routing ran from a trace ready input into
a slice's clock gate enable or valid register::

    trace_data_ready[15] -> g_data_lane[15].u_out.g_group[6].u_out_gate.u_icg/ENA   -13.1
    trace_data_ready[15] -> g_data_lane[15].u_out.g_group[12].u_out_gate.u_icg/ENA  -10.6
    trace_data_ready[14] -> g_data_lane[14].u_out.pin_valid/D                        -5.4

Late slice gates
----------------

The ready input's 400 ps budget counts from the core registers' mean
arrival. A slice's gate drives its 16 registers itself, so its clock pin
comes about 60 ps ahead of them (in T72, on late arrivals, the gate of lane
15's group 6 at 530 ps against its registers at 592 ps), and its enable also
needs 39 ps of setup. The ECO stages could not mend it: the setup ECO stage
stopped at -15.4 ps, judging further steps not worth their area. The port
clock stage now also puts one delay buffer ahead of each slice gate whose
enable has under 12 ps of setup, where the gate's registers stay within 37
ps of the mean. On T72 it moved 111 gates::

    port clock stage      setup (ps)   hold (ps)   port registers at SS (ps)   at FF (ps)
    without late gates       -15.4        +6.1          -16.1 to +23.7          -14.9 to +15.6
    with late gates           +5.0        +6.1          -14.6 to +31.2          -15.6 to +20.1

The latest port registers at SS are those of record lane 9's and data lane
7's delayed gates. They lie within the 37 ps of sign-off's bound and over
the plan's 30 ps by 1.2 ps. A delay buffer moved a gate's registers by 20
to 23 ps at SS. The window check of the first versions compared names that
differed in their escapes and so checked nothing. Once mended, an estimate of
30 ps or 35 ps for the buffer kept back the gates of data lanes 6 and 7,
whose registers already lay 7 to 9 ps late, and the stage ended at -2.6 and
-5.5 ps. The committed stage takes 23 ps, the shift measured.

T73
---

T73 is T72 built by ``make`` from the committed files of commit 5c2fe1f, at
the Makefile's 8 threads. Synthesis gave 142,037 cells, as for T72, and every
stage up to the port clock stage read as T72's. The partition's routing
stage ran again, since its script changed, and gave the same database, so
no later partition stage ran. The layout routes with 0 violations, and the
flow's final figures are setup +5.0 ps and hold +6.1 ps at the port clock
stage, and hold +6.1 ps in shift mode.

Threshold swap (T74)
--------------------

The repair at global route swapped 33,267 cells to another threshold, and
SLVT rose from 19.6% of the logic cells after placement and 25.0% after the
clock tree to 35.3% after routing, against the 32% allowed (``make
tra_top-routed`` on T73). A new stage after the port clock stage swaps SLVT
cells with at least 40 ps of setup slack to their LVT twins, whose
footprint and pins are the same, so no wire moves. It works in batches of
2,000, the cells with the most slack first, down to 30%, and swaps back any
swapped cell on a path that falls under its floor (the stage's starting
WNS or 12 ps, whichever is less)::

    vt_swap: setup 5.6 ps, hold 1.5 ps, SLVT 87722 of 249032 logic cells (35.2%)
    vt_swap: 81438 SLVT cells with 40 ps or more, 13013 to swap
    vt_swap: 2000 cells swapped and 1 taken back in this batch, 7999 in all, setup 5.6 ps
    vt_swap: setup 5.6 ps, hold 4.4 ps, SLVT 73723 of 249032 logic cells (29.6%)

An earlier form took a whole batch back when setup fell, and stopped on its
second batch with setup at 2.3 ps, since the path that fell ran through
cells of the first batch. A try of the placer's power recovery (``repair_timing
-recover_power``) changed no cell, at global route while setup still
failed and on the routed database once it met. T74 is T73 with this stage,
built from the files of commit 59e8653. The routed check reads SLVT at 29.6%
of 249,914 logic cells on its final layout.

Sign-off of T74
---------------

Sign-off's timing run on T74 meets setup at +5.5 ps at SS and hold at +0.1
ps at FF, against T54's -113.2 ps and +1.4 ps (runs/top-signoff.rst).
Flat timing with the partition R13 reads setup +7.1 ps and hold +0.2 ps.
Before and after::

    figure                               T54            T74
    setup at SS, sign-off (ps)          -113.2          +5.5
    endpoints missing setup               826              0
    hold at FF, sign-off (ps)             +1.4          +0.1
    SLVT share of logic cells            24.7%         29.6%
    IR drop on VSS, sign-off              0.877%        1.0997%

The IR drop on VSS now misses the 1% allowed at a clock tree leaf in the
strip's north row, where five large clock tree buffers stand in one row
within 10 um; no fix has been tried. The placement and clock tree
stages read over 37 ps below sign-off (doc/correlation.rst).

Not checked
-----------

T68 was stopped in its routed repair and T69 did not route, so neither was
timed after routing. T72 and T73 have no sign-off run: T73's whole run was
stopped after its function checks when its SLVT share was found over the
limit, and T74's whole run took its place.
