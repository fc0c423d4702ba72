Top sign-off
============

The top's first whole sign-off run read layout T22 (``signoff run
signoff/tra_top.toml -j 12 --record``, commit 056bc03 with the
configuration before the write-strobe allowance). The partition inside is
layout R7, read through its abstract. The layout did not route clean, and
the run shows where that and the clock tree leave the top::

    FAIL  structure    5 of 6 items passed
      fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": s_axil_wstrb[0] ...
    PASS  bench, coverage, equiv, gatesim, mutants, rtl, grid, corners, placement
    FAIL  drc          3 of 12 items passed
      fail rule/M4.S.2: 452 of 'Min. horizontal spacing between M4 : 40nm' at (392.36, 290.89) in tra_top ...
    FAIL  lvs          5 of 7 items passed
      fail shorts: 391 shorts ...
    FAIL  parasitics   0 of 3 items passed
      fail SS: 5 of 236941 loaded nets have no or partial parasitics (unrouted or open?) ...
    FAIL  electrical   6 of 13 items passed
      fail slew/func/SS: 23 pins over; worst u_part3/scan_in[12] 0.8895 ns (at most 0.3188) ...
      fail port_buffers: 11678 ports meet logic with no buffer or pad between ...
      fail setup/func/SS: -0.12304 ns (at least 0), u_merge.u_rank.released[19]$_DFFE_PP_/QN to
        u_merge.u_crossbar.g_lane[5].entry[22]$_DFF_P_/D; 1045 of 78572 endpoints miss
      fail hold/func/FF: -0.016284 ns (at least 0), tap_dq_ecc[579] to u_part2/tap_dq_ecc[67]
      fail hold/shift/SS: -0.12397 ns (at least 0), u_reset.ctrl_rst_req$_DFF_P_/QN to u_ctrl_sync.meta_n$_DFF_P_/D

The write strobes are unread because the specification ignores them, and
the configuration now says so. The DRC, LVS and parasitics failures all lie
in the merge's centre, around (390 to 420, 272 to 296) um, where detailed
routing left 4,235 violations: the merge needs a floorplan of its own (its
compare and crossbar spread over a wider box, or split by lane) before the
top can route clean.

The tap hold miss shows that the flow's estimate of the top's tree is off
after routing. With extracted wires the reference register's clock arrives
at 364.7 ps at FF and partition 2's clock pin at 248.7 ps, so the
partition's registers come about 20 ps after the mean, where the tree's
stage had aimed them 35 ps ahead. The tree needs balancing again on the
routed database, as an ECO stage. The slew misses are the long scan wires
from the west pins to the east partition, which have no buffer, and the
port-buffer miss counts the tap ports that run straight to the partitions'
pins. Each miss is listed in signoff/pending.

Flat timing (``make flat-timing``) read both levels' netlists and SPEF from
the two sign-off runs. It agrees with the top's run on setup (-123.3 ps at
SS in the merge) and puts the partitions' registers 27 ps after the top's
mean at SS (589 against 562 ps): tap hold fails at FF in every partition
(-14.1 to -19.7 ps), and the tap and trace registers spread 54.0 ps at SS
and 34.9 ps at FF about their common mean, against 30 ps. Trace setup
(+39.3 ps) and trace hold (+25.2 ps) pass at SS. Inside each partition the
port registers reach 45.7 ps after the mean, the partition's own clocks
miss.

Second run
----------

The second whole run read layout T33, the first top that detailed routing
closes (runs/top-crossbar-padding.rst), with the partition's R9 inside
(``signoff run signoff/tra_top.toml -j 12 --record``, configuration of
commit 5913784)::

    PASS  bench, coverage, equiv, gatesim, mutants, rtl, structure, grid,
          placement, corners
    FAIL  drc          3 of 4 items passed
      fail pending/*: nothing fails under the pending row tra_top:drc: remove the row
    FAIL  lvs          7 of 8 items passed
      fail pending/*: nothing fails under the pending row tra_top:lvs: remove the row
    FAIL  parasitics   3 of 4 items passed
      fail pending/*: nothing fails under the pending row tra_top:parasitics: remove the row
    FAIL  crossings    2 of 4 items passed
      fail reset/core_rst_n: core_rst_n reaches u_part0.core_rst_n, which is no flip-flop ...
    OPEN  electrical   7 of 13 items passed
      fail slew/func/SS: 21 pins over; worst u_part2/scan_in[11] 0.7946 ns (at most 0.3171)
    OPEN  slack        35 of 36 items passed
      fail setup/func/SS: -0.10066 ns (at least 0), u_counters.carry[39]$_DFF_P_/QN to
        u_csr.s_axil_rdata[30]$_DFFE_PP_/D; 490 of 78572 endpoints miss

DRC, LVS and parasitics are clean, and their rows are gone from
signoff/pending. Hold passes at every corner in both modes, tap hold
included, and every port now meets a buffer.

The crossings failure names the partitions' reset pins, which are no
flip-flops at this level: each partition synchronizes the reset inside,
where its own sign-off checks it. The configuration now lists those pins as
a crossing of their own, and drops the shift-mode entry, which matched
nothing since sign-off does not search the shift mode. A crossings run
alone on T33 with that configuration passes (4 of 4).

The setup miss runs from the statistics counters, on the core clock, to the
AXI read data register, on the control clock. The divider's clock branch
had stopped after six rounds with the control registers 84 ps ahead of the
core registers (557.3 against 641.8 ps at SS in the tree stage), and with
derates sign-off puts them 143 ps ahead. With sixteen rounds the branch
ends 3.3 ps from the mean (run T35). The other misses are the trace ready
inputs (-49.2 ps, W-10 in doc/design_review.rst), the merge queues
(-19.4 ps) and the counter index (-13.1 ps). The slew misses are gated scan
wires to the partitions of up to 389 um, which the placement estimate
reads as no wire; the shift-hold stage now repairs them in shift mode
(runs T34 and T35). Neither fix has been read by sign-off yet.

The run was stopped after 2 h 30 min in the audit of its SDC, which takes
the top's 17,104 port bits one at a time: it had written 933 of them after
62 minutes. So sdc, constrained and exceptions have no verdict from a whole
run, and they stand in signoff/pending as rows of the tool. The early run
on T33's placement (``signoff run --early``, ideal clocks) passes all three
(sdc 20 of 20, constrained 19 of 19, exceptions 3 of 3, in 28 minutes).
Routing, power, IR drop, clocks and macros were started again in a run of
their own (``--only``) and had not ended at this landing.

Third run, on T40 (stopped)
---------------------------

Layout T40 is the top on R11's views, with the trace gates clocked late,
the skid gates enabled on every accepted entry and the first form of the
fast-hold stage (runs/top-crossing-hold.rst). The run left out the SDC
audit (``signoff run signoff/tra_top.toml --only`` every other check ``--out
build/signoff/tra_top.t40 -j 10``), beside a run of the audit alone (see
signoff/pending). It was stopped after 83 minutes, once its slack had shown
the fast-hold stage's fault, before clocks, macros, routing, levels and
goals had ended::

    PASS  lock, size, design, structure, bench, coverage, equiv, mutants, gatesim, rtl,
          placement, crossings, power, drc, lvs, grid, parasitics, corners
    FAIL  ir           0 of 2 items passed
      fail drop/VDD: 42.859 % (at most 1), 300 mV at u_part2 (494.289, 93.777)
      fail drop/VSS: 33.962 % (at most 1), 238 mV at u_part2 (494.289, 93.393)
    FAIL  electrical   13 of 14 items passed
      fail pending/*: nothing fails under the pending row tra_top:electrical: remove the row
    OPEN  slack        33 of 36 items passed
      fail setup/func/SS: -0.31376 ns (at least 0), u_reset.u_core_sync.sync_n$_DFF_P_/QN to
        g_record_lane[13].u_stage.room$_DFF_P_/D; 1154 of 78572 endpoints miss
      fail output_setup/func/SS: -0.039396 ns, g_record_lane[5].u_out.pin_data[32]$_DFF_P_/QN to trace_rec[352]
      fail setup/func/TT: -0.04842 ns, trace_data_ready[15] to
        g_data_lane[15].u_out.g_group[13].u_out_gate.u_icg/ENA

The scan pins' slews are now within their limits, so the electrical row is
gone from signoff/pending. The top's power is 904 mW, with each partition
counted at its own run's 167.7 mW. Hold passes at every corner in both
modes (+0.4 ps at FF in the functional mode).

The IR drop is a new and large miss (design review W-13). Sign-off feeds the
grid at three points across each bump on its M9 strap, and M9 has 0.4 ohm a
square. The M8 straps ran 17 um from the bump rows, so each bump's current
ran that far along its 1.6 um M9 strap before it could go down (40 mA in one
strap segment by the run's current report). The strip's rails read 50 to
90 mV below the supply, and the four partitions, each drawing about 240 mA,
300 mV below it. Run T42 moves the M8 straps under the bump rows.

Run T42 rebuilt the top with M8 pairs under the middle of each bump row and
halfway between rows. Sign-off's power and IR checks alone on it
(``--only power,ir``, in a separate checkout of the same commit)::

    PASS  power        3 of 3 items passed
    FAIL  ir           0 of 2 items passed
      fail drop/VDD: 13.065 % (at most 1), 91.5 mV at u_part1 (294.705, 93.777)
      fail drop/VSS: 15.237 % (at most 1), 107 mV at u_part2 (494.289, 93.393)

The strip's rails now sit 2 to 25 mV below the supply, worst along the
north edge, and the partitions 81 to 91 mV below it. The largest currents
(25 mA) now run along M8 beside the bumps. The partitions draw their
current through the M7 straps over them and the vias to their own M6
straps, which is where most of the remaining drop lies. No other check has
been run on T42.


Fourth run, on T41
------------------

Layout T41 is T40's routed database through the corrected fast-hold stage
and the shift-hold stage, copied into the build folder with R11 (``signoff
run signoff/tra_top.toml --only`` every check but the SDC audit ``--out
build/signoff/tra_top.t41 -j 10``). Its first start was stopped by the
machine's memory limit after 12 minutes, beside other runs, and the run
was started again alone::

    PASS  lock, size, design, structure, bench, coverage, equiv, gatesim, crossings,
          mutants, rtl, grid, macros, drc, lvs, parasitics, corners
    OPEN  electrical   11 of 13 items passed
      fail slew/func/SS: 34 pins over; worst g_data_lane[6].u_out.pin_data[155]$_DFF_P_/SE
        0.3388 ns (at most 0.32)
    OPEN  slack        31 of 36 items passed
      fail setup/func/SS: -0.37328 ns (at least 0), trace_rec_ready[14] to
        g_record_lane[14].u_out.skid_valid$_DFFE_PP_/D; 1122 of 78572 endpoints miss
      fail output_setup/func/SS: -0.16762 ns, g_record_lane[5].u_out.pin_data[32]$_DFF_P_/QN to trace_rec[352]
      fail setup/func/FF: -0.03764 ns, trace_rec_ready[14] to
        g_record_lane[14].u_out.g_group[0].u_out_gate.u_icg/ENA

Hold passes at every corner in both modes, so the crossing fix holds. The
setup misses sit behind the shift-hold stage. The routing stage read
-11.6 ps, and the fast-hold stage added only 25 cells, but the shift-hold
stage, which times the scan shift mode alone, inserted 1,238 buffers for
slew, capacitance and wire length and 541 hold buffers. Among them is a
string of twelve (``wire223138`` to ``load_slew220774``, about 330 ps) on
``trace_rec_ready[14]`` between its port and its input buffer. The stage
cannot see functional setup, so its repair must be kept to the scan nets,
as the fast-hold stage's now is to the crossings. The output misses at
``trace_rec`` come from the same stage. The slew misses are scan-enable
pins, which the router's repair passes over while case analysis holds
``scan_en``.

Placement, routing, power, IR drop, clocks, levels and goals had not ended
at this landing, so T41 has no verdict on them. A form of the shift-hold
stage that leaves the functional ports' nets out of its repair (run T43,
from T41's fast-hold database) closed shift hold at +6.1 ps with 0 router
violations, but its sign-off slack run had not ended either, and it is not
in the flow yet.



Fifth run, on T44 (slack, electrical and clocks alone)
------------------------------------------------------

Layout T44, copied into a separate checkout (``signoff run
signoff/tra_top.toml --only slack,electrical,clocks -j 6``). Slack and
electrical ended after 58 minutes; the clocks check had not ended after
another 47 and was stopped for the run on T45::

    OPEN  electrical   11 of 13 items passed
      fail slew/func/SS: 1 pins over; worst u_part0/scan_in[5] 0.3736 ns (at most 0.3199)
      fail slew/shift/SS: the same pin
    OPEN  slack        34 of 36 items passed
      fail setup/func/SS: -0.20541 ns (at least 0), u_merge.u_rank.second_half$_DFF_P_/QN to
        u_merge.u_crossbar.g_lane[11].entry[9]$_DFF_P_/D; 374 of 78572 endpoints miss
      fail hold/func/FF: -0.00188 ns (at least 0), u_csr.counter_data[11]$_DFFE_PP_/QN to
        u_counters.g_counter[0].high_count[11]$_DFF_P_/D; 9 of 78565 endpoints miss

The trace ready inputs no longer miss, and the scan enable's pins meet
their slew limit, so both fixes of the shift-hold stage did what they were
for. The setup miss has the same cause by another route: the stage's
shift-mode repair strung three BUFx2 long-wire buffers (``load_slew217664``
to ``217666``, about 230 ps) on a functional net behind the rank register.
The stage now keeps every functional net out of its slew and wire repair
and every placed cell at its size (commit ec8a90f). The one slew miss is the
scan net into a partition scan pin, where the flow read 313 ps; the stage's
scan-net repair now keeps a 25% slew margin at the top (commit 9b153b8).
The hold miss (-1.9 ps, nine endpoints from the control registers to the
counters at FF) is new against T41 and was not looked into further.


Sixth run, on T45
-----------------

Layout T45, the build of commit 97da0cf, in the build folder with R11
(``signoff run signoff/tra_top.toml --only`` every check but the SDC audit,
mutants and coverage ``--out build/signoff/tra_top.t45 -j 12``). Mutants
and coverage judge the RTL, which is unchanged since the fourth run passed
them. Results as they stood at this landing::

    PASS  lock, size, design, structure, bench, equiv, gatesim, grid, rtl, crossings,
          drc, placement, power, lvs, macros, parasitics, corners
    N/A   frozen, rebuilt, antenna
    FAIL  electrical   13 of 14 items passed
      fail pending/*: nothing fails under the pending row tra_top:electrical: remove the row
    OPEN  slack        34 of 36 items passed
      fail setup/func/SS: -0.044036 ns (at least 0), u_counters.carry[53]$_DFF_P_/QN to
        u_csr.s_axil_rdata[22]$_DFFE_PP_/D; 54 of 78572 endpoints miss
      fail hold/func/FF: -0.00058 ns (at least 0), u_csr.counter_data[5]$_DFFE_PP_/QN to
        u_counters.carry[56]$_DFF_P_/D; 4 of 78565 endpoints miss
    FAIL  ir           0 of 2 items passed
      fail drop/VDD: 1.3607 % (at most 1), 9.53 mV at clkbuf_1_1_0_clock_tap_1_1_1_clk (310.5, 377.73)
      fail drop/VSS: 1.384 % (at most 1), 9.69 mV at clkbuf_leaf_10_clock_tap_1_1_1_clk (358.83, 377.46)

The ir check failed rather than stood open because the run read
signoff/pending before its tra_top:ir row was written; the row now stands.

Every slew, capacitance and fanout limit is met in both modes at every
corner, so the electrical row is taken out of signoff/pending. Setup in
shift and hold in shift pass; the shift-hold stage no longer touches
functional setup. The setup miss lies on core-to-control crossings, behind
six hold buffers (``hold206187`` to ``hold206192``, about 170 ps) that
hold repair at FF put there: in T45's tree the control registers sit 11 ps
before the core mean at SS and 61 ps before it at FF, since the divider
branch's delay buffers balance it at SS alone. The hold miss (-0.6 ps) is
on the reverse crossing at FF. Flat timing on R11 and T45 at SS reads
-41.8 ps on the same path, and trace setup +18.8 ps.

The drop is 10 times lower than T42's and no longer at the partitions,
whose pins now read 0.1 to 0.2 mV: the analysis joins each partition's pin
pieces as one node, so the partition's own 0.858% comes on top. The worst
cells are beside the staging memories near the north edge.

Clocks, routing, levels, goals, faults and record had not ended at this
landing, so T45 has no verdict on them. The clocks check was then running
sign-off's constraint audit of the shift mode at SS (127,095 lines of its
table written after 17 minutes), as the same check on T44 had not ended
after 47 minutes. The flow's clock-tree report on T45 puts the port
registers -22.6 to +34.3 ps from their mean at SS and -18.3 to +21.8 ps at
FF, within 37 ps; that figure is the flow's, not sign-off's.



Seventh run, on T46 (stopped)
-----------------------------

The setup miss of T45 was not the divider's branch, as the sixth run's
record supposed. The six hold buffers in front of ``u_csr.s_axil_rdata[22]``
came from the shift-hold stage, not the fast-hold stage. In shift mode the
control registers take the core clock through the clock mux's test input,
and the tree builder had hung that input on a leaf of the core tree, so they
were clocked about 170 ps after the core registers. Shift mode also times the
registers' data pins, since the timer does not apply the scan cell's
condition on them, and the stage repaired hold on those core-to-control
paths (-49.7 ps at FF in shift before repair on T45's fast-hold database). The six
buffers cost 172 ps of functional setup at SS. The control clock's
functional branch was 11 ps early at SS and 61 ps early at FF, and the
fast-hold stage's 48 buffers at FF on the reverse crossing cost no setup
that sign-off missed.

T46 adds a stage on the routed database that moves the test input onto the
divider's clock net behind four delay buffers, within 7 ps of the functional
input; the crossing hold margin goes to 14 ps; and the top's shift-mode slew
repair leaves alone nets that also have functional loads (runs/README.rst,
T46). The run (``--only`` every check but sdc, constrained, exceptions and
clocks, ``--out build/signoff/tra_top.t46 -j 10``) was started beside a
retry of the SDC audit (``--only sdc,constrained,exceptions,clocks -j 3``);
the machine's memory limit killed it after its first 8 checks had passed,
the audit's retry was stopped 20 minutes in, before its audit of the ports
had begun, and the run was started again alone. It was stopped after 56
minutes, once its timing at SS had shown the setup miss below and the ECO
stage of T48 had been built for it::

    PASS  lock, size, design, structure, bench, placement, coverage, equiv, grid,
          gatesim, crossings, mutants, rtl, macros, lvs
    setup/func/SS  -0.6 ps  trace_rec_ready[13] to g_record_lane[13].u_out.g_group[1].u_out_gate.u_icg/ENA
                   -0.3 ps  ... g_group[2] ...;  -0.2 ps  ... g_group[3] ...  (3 endpoints)
    hold/func/SS   +6.4 ps

The core-to-control crossing that missed by 44.0 ps in T45 no longer shows
among the worst paths. The three misses are the record gates' enables of
design review W-10, which the flow's own extraction read at +6.0 ps against
the routing stage's 5 ps margin.


Eighth run, on T48
------------------

Layout T48, the build of commit f87310a, in the build folder with R11 and
the partition's seventh whole run (``signoff run signoff/tra_top.toml
--only`` every check but sdc, constrained, exceptions and clocks,
``--record --out build/signoff/tra_top.t48 -j 12``), alone on the machine.
Results as they stood at this landing::

    PASS  lock, size, design, structure, bench, coverage, equiv, gatesim, mutants,
          rtl, grid, drc, lvs, placement, crossings, parasitics, electrical,
          corners
    PASS  slack        36 of 36 items passed
    PASS  power, macros
    OPEN  ir           0 of 2 items passed (VDD 1.24%, VSS 1.34%, at most 1)
    N/A   frozen, rebuilt, antenna

Routing, levels, goals, faults and record had not ended at this landing,
after 123 minutes, so T48 has no verdict on them and the run wrote
no report.json; the top's stage margins therefore stay unjudged. The ir
check read 1.24% (8.68 mV) on VDD at ``clkbuf_1_1_0_clock_tap_1_1_1_clk``
(310.5, 377.7), the same cell as in T45 (1.36%), and 1.34% (9.41 mV) on
VSS, with each bump now fed every 2 um along its pad.
The timing, from the run's own reports::

    setup  func  SS +3.3 ps   TT +89.4 ps   FF +126.0 ps
           shift SS +607.2 ps                FF +1074.6 ps
    hold   func  SS +6.4 ps   TT +10.1 ps   FF +4.8 ps
           shift SS +6.4 ps                  FF +4.8 ps
    max slew and capacitance met (func and shift, SS and FF)

The ECO stage's 11 cells took the record gates' enables from -0.6 ps to
above the SS worst of +3.3 ps, the core-to-control crossing holds, and the
control-to-core hold at FF, -0.6 ps in T45, passes with the 14 ps margin.


Ninth run, on T49
-----------------

Layout T49 is T48 with the grid ECO stage, which lays the top's M9 again
as 1.7 um pairs every 5.4 um on the finished layout, and the bumps on a
32.4 um grid (runs/README.rst, T49; runs/top-ir-trials.rst). Its signal
wiring is T48's. The run (``signoff run signoff/tra_top.toml --only`` every
check but sdc, constrained, exceptions and clocks, ``--record --out
build/signoff/tra_top.t49 -j 12``) ran alone on the machine after a first
start beside other work had been stopped by the memory limit. It took 143
minutes and passed every check that it ran::

    PASS  lock, size, design, structure, bench, coverage, equiv, gatesim, mutants,
          crossings, rtl, drc, placement, lvs, power, grid, parasitics,
          electrical, slack, corners, macros, ir, routing, levels, goals
    N/A   frozen, antenna, rebuilt, faults, record
    SIGNOFF PARTIAL tra_top (not signed off): 25 passed; ...
          not run: clocks, sdc, constrained, exceptions

The four checks left out are the audit of the top's SDC that cannot end
within a session (signoff/pending). The ir check, open since T40, passes::

    drop/VDD  0.68786 % (at most 1), 4.81 mV at clkbuf_leaf_10_clock_tap_1_1_1_clk (358.83, 377.73)
    drop/VSS  0.87757 % (at most 1), 6.14 mV at clkbuf_leaf_10_clock_tap_1_1_1_clk (358.83, 377.46)

The trial on T49's layout with sign-off's own analysis had given 0.69% and
0.88%. Timing, from the run's slack check::

    setup  func  SS +3.6 ps   TT +88.3 ps   FF +126.7 ps
           shift SS +607.1 ps               FF +1074.5 ps
    hold   func  SS +6.1 ps   TT +10.1 ps   FF +4.8 ps
           shift SS +6.1 ps                 FF +4.8 ps
    output setup at SS +73.8 ps, output hold at FF +50.0 ps

Routing passes with 0 opens, shorts and rule violations on 263,431 signal
nets and 3,257,401 um of wire, nothing above M7 and no supply above M9. The
drc check ran its deck on 632 of the die's 3,160 windows with no judged
marker. Power is 902.1 mW at TT on the workload (an estimate: 756.8 mW of
it is the SRAMs' and partitions' stated power). The mutants check caught
30 of 30 mutants and 18 of 20 in control logic. Its survivors are 97, the
load enable of a channel's second held record (design review W-16), and 99,
the strobe of counter 37 held at 1 (W-15), the same two as in the eighth
run.

With this run's report the top's stage margins could be judged for the first
time (``make tra_top-margins SIGNOFF_OUT_tra_top=build/signoff/tra_top.t49``)::

    place         WNS +17.5 ps, margin 35 ps  ->  -17.5 ps, 21.1 ps below sign-off (pass)
    cts           WNS -27.0 ps, margin 10 ps  ->  -37.0 ps, 40.6 ps below sign-off (over 37)
    global_route  WNS -83.2 ps, margin  5 ps  ->  -88.2 ps, 91.8 ps below sign-off (over 37)
    route         WNS  +6.0 ps, margin  5 ps  ->   +1.0 ps,  2.6 ps below sign-off (pass; margin without a reason)

The top repairs most of its setup after detailed routing. Its global route
stage leaves repair to the routed wires (an earlier repair against the
global routes put 240,703 buffers on 211,233 nets), and its clock tree stage's repair
was taken back by the placer as worse in full timing. After detailed routing
the routing stage started from -211.4 ps on extracted wires and repaired to
+6.0 ps. The stage_margin.tra_top row in signoff/pending holds these
figures.

Flat timing on this run's extraction with the partition's seventh run
(``make flat-timing``) passes setup (+4.6 ps at SS), hold (+6.4 and +4.8 ps),
tap hold (at least +41.3 ps at SS and +7.9 ps at FF) and trace setup
(+23.4 ps). The tap and trace registers still spread 34.8 ps from their
common mean at SS. A listing of the trace registers' arrivals showed the
cause: the data registers behind the slices' clock gates lie within
-17.2 and +26.0 ps, and the earliest are the ungated valid, skid and epoch
registers of lanes 12 to 14 (-33.3 to -34.8 ps) and 9 to 11 (-21.0 to
-25.0 ps) on four leaves of the strip's east taps. That led to the port
clock stage of T50.


SDC audit retried on T49
------------------------

The four checks that rest on the audit of the top's SDC (sdc, constrained,
exceptions and clocks) were run again with signoff 1.6d on T49
(``--only sdc,constrained,exceptions,clocks --out
build/signoff/tra_top.sdc49 -j 4``), beside the T50 layout runs. Timing of
both modes at the three corners took 59 minutes. The audit of the
functional mode at SS then takes the port bits one at a time and writes a
``before-port`` line for each to ``timing/func/SS/audit.tsv``::

    16:29:39   63 port bits   (s_axil_* ports)
    16:31:36   94 port bits
    16:41:11  162 port bits   (tap_col_cmd[128])

That is 5 port bits a minute over its first 30 minutes, about 15 a minute
on the AXI4-Lite ports and 7 on the tap ports, against 17,104 port bits in
each mode. The run was stopped there, so that the tenth run could have the
machine. The four rows stay in signoff/pending as rows of the tool.


Tenth run, on T50
-----------------

Layout T50 is T49 with the port clock stage (runs/README.rst, T50). The
machine had been replaced, so the build folder was rebuilt from the
committed files first (``make build/tra_top/grid_eco.gds``, 40 minutes):
the partition's final DEF came out as 29b81f4b and the top's grid ECO DEF
as 565a2511, both equal to the earlier builds. The run (``signoff run
signoff/tra_top.toml --only`` every check but sdc, constrained, exceptions
and clocks, ``--record --out build/signoff/tra_top.t50 -j 12``) ran alone
on the machine, took 161 minutes and peaked at 34 GB::

    PASS  lock, size, design, structure, bench, coverage, equiv, placement,
          gatesim, mutants, rtl, drc, power, parasitics, electrical, slack,
          corners, crossings, grid, lvs, macros, ir, routing, goals
    FAIL  levels       0 of 1 items passed
      fail tra_part: no run of its own has judged this GDS
    SIGNOFF FAIL tra_top (not signed off): 24 passed; failed: levels; ...
          not run: clocks, sdc, constrained, exceptions

The levels check failed because the new build folder held no run of the
partition yet, and for the same reason the power check counted the
partitions only by their Liberty views (231.2 mW). Both are taken up in
the follow-up below. Timing, from the slack check::

    setup  func  SS +4.8 ps   TT +89.1 ps   FF +127.5 ps
           shift SS +607.4 ps               FF +1074.6 ps
    hold   func  SS +6.1 ps   TT +10.1 ps   FF +4.8 ps
           shift SS +6.1 ps                 FF +4.8 ps
    output setup at SS +72.6 ps, output hold at FF +49.1 ps

The worst setup path is now ``trace_rec_ready[13]`` into the enable of a
record lane's output gate (+4.8 ps), where T49's was +3.6 ps. IR drop is
0.688% on VDD and 0.878% on VSS, as on T49. Routing passes with 0 opens,
shorts and rule violations on 263,449 signal nets and 3,257,517 um of wire.
The drc check ran its deck on 632 of the die's 3,160 windows with no judged
marker, and lvs traced all 263,451 nets with no open or short. Coverage is
100% of 778 lines and 322 branches. The mutants check caught 30 of 30
mutants and 19 of 20 in control logic; mutant 99 is now caught by the
counter test of the csr run (design review W-15), and 97 survives as the
equivalent mutant of W-16.

The partition's eighth whole run followed (runs/part-signoff.rst). A run of
the two checks that rest on it (``--only levels,power --record --out
build/signoff/tra_top.t50b -j 8``) then passed both::

    PASS  power        3 of 3 items passed
            note: each tra_part counts with the 167.7 mW of its own run
    PASS  levels       1 of 1 items passed
    SIGNOFF PARTIAL tra_top (not signed off): 2 passed; ...

Power is 902.1 mW at TT on the workload, as on T49 (an estimate, since the
staging memories count only with their stated power). Between the two runs
every check of the top but the four of the SDC audit has passed on T50.

Flat timing on the two runs' extraction (``make flat-timing
SIGNOFF_OUT_tra_top=build/signoff/tra_top.t50``) passes setup (+5.0 ps at
SS, +127.2 ps at FF), hold (+6.4 and +4.8 ps), tap hold (at least +41.8 ps
at SS and +7.7 ps at FF) and trace setup (+22.0 ps), but the tap and trace
registers still spread 37.9 ps from their common mean at SS. A listing of
the trace registers' arrivals shows a single register behind it::

    g_data_lane[14].u_out.skid_valid   -37.9 ps
    g_data_lane[15].u_out.pin_valid    -17.4 ps   (next earliest of 5,200)

The port clock stage had moved the lane's valid and epoch registers behind
a delay buffer, and left the skid register alone on leaf 46 of the strip's
east tap. The stage collects port registers through buffers only (5,194),
while flat timing takes every register on a timed path from or to a trace
port (5,200), and the data lane's ready input reaches the skid register
through logic (design review W-17). The stage margins on this run
(``make tra_top-margins SIGNOFF_OUT_tra_top=build/signoff/tra_top.t50``)::

    place         WNS +17.5 ps, margin 35 ps  ->  22.3 ps below sign-off (pass)
    cts           WNS -27.0 ps, margin 10 ps  ->  41.8 ps below sign-off (over 37)
    global_route  WNS -83.2 ps, margin  5 ps  ->  93.0 ps below sign-off (over 37)
    route         WNS  +6.0 ps, margin  5 ps  ->   3.8 ps below sign-off (pass)

``make sdc-check SIGNOFF_OUT_tra_top=build/signoff/tra_top.t50``, which
stands in for the SDC audit, passes in both modes with 0 findings (3 clocks
in func and 2 in shift, 31,870 registers, 11,810 input and 5,294 output
ports). The audit itself was started again on T50 beside this work
(``--only sdc,constrained,exceptions,clocks --out
build/signoff/tra_top.sdc50 -j 4``).

The SDC audit on T50 ran with signoff 1.6d at ``-j 4``, beside the T52
build and its parasitics run. Timing of both modes at the three corners
took 58 minutes, as on T49. The audit of the functional mode at SS then
first wrote the SDC's commands and the timed data pins to its
``audit.tsv`` (126,821 lines in its first 7 minutes) and had not reached
its search from the port bits when the run was left at this landing, so
the four rows stay rows of the tool.

Function checks on T53
----------------------

T53 is the top laid out from the repaired RTL (runs/repairs.rst). It misses
setup by 95.8 ps in the flow's timing, so it had no whole run. A run of the
checks that read the RTL, the benches and the netlists (``signoff run
signoff/tra_top.toml --only
lock,design,bench,coverage,mutants,gatesim,equiv,rtl,structure,crossings
--out build/signoff/tra_top.t53f -j 8``, 19 minutes) passed every one::

    PASS  lock, design, structure, equiv, bench, coverage, crossings, gatesim,
          mutants, rtl
    SIGNOFF PARTIAL tra_top (not signed off): 10 passed

The bench's twelve runs include the six new tests within existing runs.
Coverage is 793 of 793 lines and 333 of 333 branches. The mutants check
caught 30 of 30 mutants and 18 of 20 in control logic. Survivor 97 is the
held entry's load enable in ``chan_order`` (design review W-16). Survivor 100
holds bit 6 of the new start-up window count at 0, which depth 12 never sets,
since the count starts at 24 (W-26). The slack, electrical, IR, DRC, LVS,
power and levels checks did not read T53.

Timing checks on T53
--------------------

A second run on T53 read its timing alone (``--only
parasitics,slack,electrical,corners --out build/signoff/tra_top.t53t -j 6``,
76 minutes), beside other work::

    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    OPEN  slack        35 of 36 items passed
      fail setup/func/SS -0.082911 ns (at least 0), u_merge.u_crossbar.offset[5]$_DFFE_PP_/QN to
           u_merge.u_crossbar.g_lane[1].entry[21]$_DFF_P_/D; 713 of 82378 endpoints miss, by 13.68 ns in all
    PASS  corners      11 of 11 items passed

Hold is +5.0 ps at FF in both modes, and the output check to the trace ports
passes at +50.7 ps at SS. The slack item is open, listed as tra_top:slack in
signoff/pending. Flat timing on this run's extraction is in
runs/repairs.rst.


Function and timing checks on T54
---------------------------------

T54 is T53's top RTL and flow on the partition R13 (runs/stall-room.rst),
built by the files of commit bc9e17a. It misses setup by 126.6 ps in the
flow's timing, so it had no whole run. Its timing run (``signoff run
signoff/tra_top.toml --only parasitics,slack,electrical,corners --out
build/signoff/tra_top.t54t -j 6``, 54 minutes) read::

    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    OPEN  slack        35 of 36 items passed
      fail setup/func/SS -0.11321 ns (at least 0), u_merge.u_rank.rank[22]$_DFFE_PP_/QN to
           u_merge.u_crossbar.g_lane[10].entry[32]$_DFF_P_/D; 826 of 82378 endpoints miss, by 25.96 ns in all
    PASS  corners      11 of 11 items passed

Hold is +1.4 ps at FF, on the merge base's time line, and the output check
to the trace ports passes at +64.4 ps at SS. Flat timing on this run's
extraction with the partition's eleventh run (``make flat-timing
SIGNOFF_OUT_tra_top=build/signoff/tra_top.t54t``) reads setup -113.3 ps at SS
on 822 endpoints, hold +16.4 ps at SS and +1.4 ps at FF, tap hold at least
+5.3 ps at FF, trace setup +14.5 ps, and the trace registers -37.5 to +24.6
ps about the common mean at SS. ``make sdc-check`` on the same extraction
passes in both modes.

A function run started beside it was killed by the kernel for want of
memory after its crossings check, because a third run, of the SDC audit
(tra_top:sdc), shared the machine. That run was stopped, and the function
run was made again alone beside the timing run (``--only
lock,design,bench,coverage,mutants,gatesim,equiv,rtl,structure,crossings
--out build/signoff/tra_top.t54g -j 6``, 15 minutes)::

    PASS  lock, design, structure, equiv, bench, coverage, crossings, gatesim,
          mutants, rtl
    SIGNOFF PARTIAL tra_top (not signed off): 10 passed

Coverage is 793 of 793 lines and 333 of 333 branches, the bench's figures
include nothing lost in each of the six stall patterns, and the mutants
check caught 30 of 30 mutants and 18 of 20 in control logic, with the
survivors 97 (W-16) and 100 (W-26) as on T53. The IR, DRC, LVS, power,
grid, routing and levels checks did not read T54.


Layout checks on T54
--------------------

The checks that neither run above had read were run on T54 alone on the
machine (``signoff run signoff/tra_top.toml --only
size,frozen,placement,macros,grid,routing,antenna,power,ir,drc,lvs,rebuilt,levels,goals,faults
--out build/signoff/tra_top.t54l -j 12``, 79 minutes)::

    PASS  size, grid, lvs, power, macros, placement, drc, ir, routing, levels
    ERROR goals        0 of 1 items passed
      error bench_pairs_per_cycle: this run measured no figure bench_pairs_per_cycle
    N/A   rebuilt, frozen, antenna, faults
    SIGNOFF FAIL tra_top (not signed off): 10 passed; failed: goals

Static IR drop is 0.723% on VDD and 0.877% on VSS (at most 1% at this level),
both at clock tree leaves of the strip's north row, and power is 928.1 mW at
TT on the workload run, of which 778.0 mW is the partitions and the staging
memories (an estimate, since the SRAM views are typical only). DRC passes
on 632 of the die's 3,160 windows, routing with 0 router violations, and
LVS traces the GDS's metal and vias to the cells' pins, as the kit has no
LVS deck. The goals check failed only because its goal, the bench's pairs
per cycle, is measured by the bench check, which the function run on T54
ran (16.000). With the timing and function runs, every check but the SDC
audit (sdc, constrained, exceptions and clocks) has now read T54, and only
slack and goals, in these split runs, did not pass.

The SDC audit (tra_top:sdc, and with it constrained, exceptions and clocks)
was tried again on T54 (``signoff run signoff/tra_top.toml --only
sdc,constrained,exceptions,clocks --out build/signoff/tra_top.t54s -j 8``)
once the layout checks had ended, beside one layout run. Timing of both
modes at three corners took 51 minutes. The audit of the functional mode at
SS then took the AXI4-Lite ports, the scan inputs and the first 134 bits of
``tap_col_cmd``, 264 port bits in 39 minutes, and was stopped. At that rate
the top's 17,104 port bits would take about 40 hours, so the four checks
stay rows of the tool in signoff/pending.

Checks on T73 and T74
---------------------

T73 is the top with its setup repaired at global route and its late slice
gates (runs/top-route-repair.rst), built by the files of commit 5c2fe1f. A
run of every check but the SDC audit (``--record --out
build/signoff/tra_top.t73 -j 12``) passed lock, size, design, structure,
bench, coverage, equiv, gatesim, mutants and rtl, and was stopped when the
routed check read its SLVT share at 35.3%::

    PASS  mutants      2 of 2 items passed, 689 s
      survivor 96 (control): rtl/part/chan_order.sv:69: '|in_valid' inverted, in the logic of
        u_part2.g_channel[1].u_order.g_held[1].u_gate.enable
      survivor 99 (control): rtl/part/capture_ctrl.sv:128: u_part2.u_capture.startup_now[6] stuck at 0

These are W-16's and W-26's mutants under new numbers. T74 is T73 with the
threshold swap stage, built by the files of commit 59e8653; its RTL is
T73's. Its whole run at 12 jobs was killed by the kernel for want of memory
twice after its equiv check, the first time beside a partition run and the
second time alone: the signoff process held 18 to 22 GB and eleven
synthesis jobs 2.5 GB each. Before that it had passed lock, size, design,
structure, bench, placement, coverage and equiv. T74 was then read in three
runs. The timing run (``--only parasitics,slack,electrical,corners,power,ir
--out build/signoff/tra_top.t74t -j 8``) read::

    PASS  power        3 of 3 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    FAIL  slack        36 of 37 items passed
      fail pending/*: nothing fails under the pending row tra_top:slack: remove the row
    PASS  corners      11 of 11 items passed

Setup is met at +5.5 ps at SS in the functional mode and hold at +0.1 ps at
FF, on the ready input of record lane 4 into its valid register, and at
+0.2 ps in shift mode. The slack check's only failure is the pending row of
T54's miss, which was removed. A second run read crossings, gate-level
simulation and RTL match at 3 jobs beside it (``--only gatesim,rtl,crossings
--out build/signoff/tra_top.t74g -j 3``), and all three passed. The mutants
check did not read T74, whose RTL is T73's.

The same run's power check read 238.0 mW at TT on the workload run, of
which 85.8 mW is macro power, the staging memories alone: unlike T54's
layout run (928.1 mW, with 778.0 mW of partitions and memories), which also
ran the levels check, it did not count the partitions. Its IR check, which
drew the same 0.238 W, therefore leaves out the partitions' current, and
with it no drop could be lower. It read::

    FAIL  ir           1 of 2 items passed
      fail drop/VSS: 1.0997 % (at most 1), 7.7 mV at clkbuf_leaf_28_clock_tap_2_1_1_clk (556.47, 377.46)

VDD drops 0.761% at the same clock tree leaf, in the strip's north row over
partition 2, where T54 read 0.723% and 0.877% with the partitions' current.
The leaf lies 26 um from the nearest VSS feed point and 2 um from a VDD one.
In T74's final DEF five clock tree buffers of x8 to x12f drive stand in its
row within 10 um, and 126 BUFx12f cells within 12 um of it. The miss stands in
signoff/pending as tra_top:ir:drop/VSS and has not been analysed. Flat
timing on this run's extraction with the partition's eleventh run (``make
flat-timing SIGNOFF_OUT_tra_top=build/signoff/tra_top.t74t``) passes: setup
+7.1 ps at SS, hold +0.2 ps at FF (tap hold of partition 0), trace setup
+15.1 ps, and the tap and trace registers within -23.4 and +29.4 ps of
their common mean at SS and -20.5 and +17.7 ps at FF. It prints the top's
own port registers at -14.3 to +30.3 ps about its mean at SS and -39.1 to
+19.9 ps at FF.

The layout run on T74 (``--only bench,size,frozen,placement,macros,grid,routing,antenna,drc,lvs,rebuilt,levels,goals,faults
--out build/signoff/tra_top.t74l -j 8``, 78 minutes, beside the timing run
for its first half) read::

    PASS  size, bench, placement, grid, lvs, macros, routing, drc, goals
    FAIL  levels       0 of 1 items passed
      fail tra_part: no run of its own has judged this GDS; see 'signoff help levels'
    N/A   frozen, antenna, rebuilt, faults

DRC passes on 632 of the die's 3,160 windows. The partition's GDS was
merged again by ``make`` at the start of this work, from the same final
DEF as R13's, when its routing stage ran again and gave the same database.
The new file is not the one that the partition's eleventh run judged, so
the levels check, and with it the partitions' power at the top, wait for a
partition run on it.

Checks on T75
-------------

The build folder was lost with the machine. ``make`` built T74 again from
the files of commit 59e8653, and its stages read as before (placement
-4.3 ps, clock tree -51.0 ps, threshold swap +5.6 ps with 29.6% SLVT).
Sign-off's power and IR checks on it (``--only power,ir --out
build/signoff/tra_top.t74i -j 4``) read 1.0997% on VSS again, which
runs/top-clock-spread.rst traces to strong clock buffers at the rail ends
of rows cut by the staging memories. T75 is T74 with the clock spread
stage, built from the files of commit bde5498. It was read in three runs,
after the partition's thirteenth whole run had passed on R13's new GDS.

The timing run (``--only parasitics,slack,electrical,corners,power,ir,levels
--out build/signoff/tra_top.t75t -j 8``, 123 minutes, beside the layout
and function runs) read::

    PASS  power        3 of 3 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    FAIL  ir           2 of 3 items passed
      fail pending/drop/VSS: nothing fails under the pending row tra_top:ir:drop/VSS: remove the row
    FAIL  levels       1 of 2 items passed
      fail pending/tra_part: nothing fails under the pending row tra_top:levels:tra_part: remove the row
    figures: power_mw=930.18 period_ns=0.74 setup_slack_ns=0.007811 hold_slack_ns=0.00206

Both failures are pending rows that nothing fails under any more, and both
rows were removed. Setup is met at +7.8 ps at SS (T74: +5.5 ps), on
the ready input of data lane 15 into a slice's clock gate, and hold at +2.5
ps at FF in the functional mode and +2.1 ps in shift mode (T74: +0.1 and
+0.2 ps), now on tap inputs into partition 0. The IR check, with the
partitions' current from their own run (930.2 mW in all, 778.0 mW of it in
the partitions and memories), reads 0.710% on VDD and 0.750% on VSS, at
``clkbuf_5_0__f_clock_tap_0_1_1_clk`` (2.7, 377.73) and ``rebuffer112146``
(674.57, 376.92). The levels check found the partition's run PASS on the
same GDS and RTL.

The layout run (``--only
bench,size,frozen,placement,macros,grid,routing,antenna,drc,lvs,rebuilt,goals,faults
--out build/signoff/tra_top.t75l -j 6``, 113 minutes) passed size, bench,
grid, placement, LVS, macros, routing, DRC and goals, with frozen, antenna,
rebuilt and faults not applicable. The function run (``--only
gatesim,rtl,crossings,equiv --out build/signoff/tra_top.t75g -j 3``) passed
all four. The checks that read only the RTL (lock, design, structure,
coverage, mutants) were not run again: the RTL is T73's, whose runs passed
them, with mutants 96 and 99 surviving.

Flat timing on this run's extraction with the partition's thirteenth run
(``make flat-timing SIGNOFF_OUT_tra_top=build/signoff/tra_top.t75t``) meets
setup at +7.3 ps at SS, and misses hold by 0.1 ps at FF, from
``tap_dq_data[1040]`` to ``u_part0/g_pc[4].u_tap.data[16]`` (T74: +0.2
ps). The tap inputs' budget counts from the clock of the top's reference
register ``g_record_lane[7].u_stage.pair_data[5]``, whose tree the clock
spread stage changed: it moved three buffers of the H-tree
(``clock_h_1_1``, ``clock_h_2_1`` and ``clock_trunk_3``) and 12 of that
region's buffers by up to 1.1 um. Sign-off's timing of the top, which reads
the partition through its Liberty, holds the same inputs with +2.5 ps. The
miss stands in signoff/pending as flat_timing_hold. The tap and trace
registers lie within -23.5 and +29.1 ps of their common mean at SS and
-20.4 and +18.2 ps at FF, and the top's own port registers at -14.3 to
+29.9 ps about its mean at SS and -40.0 to +20.3 ps at FF.

The SDC audit was tried again with signoff 1.6d. On T74 (``--only
sdc,constrained,exceptions,clocks --out build/signoff/tra_top.t74s -j 4``,
beside the layout flow and the partition's whole run) it was still timing
the shift mode at FF after 70 minutes, before the audit began, and was
stopped when the machine's memory ran low with T75's timing and layout
runs started. On T75 (``--only sdc,constrained,exceptions,clocks --out
build/signoff/tra_top.t75s -j 4``, beside T75's timing run and later a
scratch flow) the timing of both modes took 70 minutes, and the audit of
the functional mode at SS, which began at 12:50, had not ended 42 minutes
later, when it was stopped. The rows of the tool stand.
