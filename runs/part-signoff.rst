Partition sign-off runs
=======================

Three whole runs of ``signoff run signoff/tra_part.toml`` read the routed
partition this session. The first read run R2's layout, the second R3's,
and the third R4's with the bench fix of commit 58efee3. Each was run alone,
with 6 cores.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Passed
     - Failed
   * - 1
     - R2
     - 18
     - gatesim, equiv, rtl, structure, crossings, power, ir, parasitics,
       clocks, electrical
   * - 2
     - R3
     - 23
     - gatesim, structure, crossings, ir, slack
   * - 3
     - R4
     - 27
     - ir

The first run could not read the final netlist, since a scan-enable buffer
and its net had the same name::

    error run: yosys exited with 1: final.v:336244: ERROR: Cannot add cell
    `\scan_en_tree_0_0' because a signal with the same name was already created
    fail port_buffers: 541 ports meet logic with no buffer or pad between
    fail port_skew/func/SS/core_clk: 0.091961 ns (at most 0.037),
    stat_row_parity[6]$_DFF_P_/CLK at 0.3465, mean 0.2546

The buffers now take their own names, placement buffers every port, and
the tree stage swaps each tree buffer with more than 60 ps of slew for a
BUFx12f (a BUFx4 had driven 53 fF with 213 ps of slew).

The second run showed the grid and margin faults::

    fail setup/func/SS: -0.00352 ns (at least 0), u_capture.capture$_DFF_P_/QN
    to g_pc[6].u_buffer.stored[2]$_DFF_P_/D; 2 of 37980 endpoints miss
    fail drop/VDD: 4.01 % (at most 1), 28.1 mV at clkbuf_3_1__f_core_clk
    fail drop/VSS: 1.2304 % (at most 1), 8.61 mV at g_pc[2].u_tracker.u_state.u_macro
    fail synth/test=tracker: fails from seed2: BENCH FAIL

The lowest nodes were all on one row, just above the beat buffers, whose
rail lay inside the grid's 1 um macro halo and so had no vias over 66 um of
abutting buffers. The grid now keeps no halo around the partition's macros,
and the register files get M5 straps every 2.7 um. Routing keeps 5 ps of
setup in hand, since its own extraction read +0.4 ps where sign-off read
-3.5 ps. The gate-level failure came from the bench, which compared the
counters while a row command of the last cycles was still in the
partition's two-cycle counter path; the RTL failed the same way on seed 2.

The third run::

    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    fail drop/VDD: 1.051 % (at most 1), 7.36 mV at output3605 (116.991, 170.37)
    SIGNOFF FAIL tra_part (not signed off): 27 passed; failed: ir

The remaining drop sits in the top row, under the lane output buffers that
drive the north-edge ports. It is listed in signoff/pending. The figures of
each run are in runs/signoff.csv, which ``signoff run --record`` writes.

M5 straps every 2.7 um took the drop to 0.858% (6.0 mV) in an ``ir`` run of
its own on layout R5. Layout R7 then added each stage's own setup margin
(35 ps at placement, 10 ps after the tree, 5 ps at global and detailed
routing) and the shift-hold stage, which took the partition's hold in scan
shift from -25.5 ps to +6.1 ps. The fourth run, on R7, with the bench of
commit f35613b::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  clocks       7 of 10 items passed
      fail port_skew/func/SS/core_clk: 0.045703 ns (at most 0.037), u_capture.trcd_in[2]$_DFF_P_/CLK at 0.3161, mean 0.2704; 22 of 4248 port registers over
    figures: setup_slack_ns=0.006008 hold_slack_ns=0.001529 power_mw=169.77 cell_area_um2=11338
    SIGNOFF FAIL tra_part (not signed off): 27 passed; failed: clocks

The partition's tree balances no port registers of its own: R4's tree kept
them within 37 ps by chance, and R7's, built after a harder placement
repair, did not. The configuration port registers need the leaf balancing
that the top's tree already has, and the miss is listed in signoff/pending.
Five mutants survived the mutation check, which still passed.

Of the five surviving mutants, three are now caught by two directed runs
listed as an extra bench in signoff/tra_part.toml (the design's bench list
holds the tool's limit of twelve). ``banks`` opens, closes and reads every
bank of every PC with bit 31 of the time set, and catches mutants 20 (in its
precharge and auto-precharge forms) and 23. ``bursts`` stalls all four lanes
and counts exactly ten lost transactions per channel, and catches mutant 91.
Each was shown to fail on a hand-mutated copy of the RTL and to pass on the
RTL itself. Mutant 104 (a held record while one PC delivers, in a cycle that
the tap contract rules out) and mutant 105 (a register-file read enabled
when its result is never loaded) change nothing at the ports, and the
activate form of mutant 20 is equivalent too. The mutation check has not
been run again with the new runs.

The fifth whole run read layout R9, whose tree balances the port
registers' leaves (runs/part-port-skew.rst), built with the layer table of
commit 3d54928 and run with the configuration of commit 5913784 (``signoff
run signoff/tra_part.toml -j 8 --record``)::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
      port_skew/func/SS/core_clk: 0.022344 ns (at most 0.037), 0 of 4248 port registers over
    PASS  ir           2 of 2 items passed
      drop/VDD: 0.85757 % (at most 1), 6 mV at g_pc[2].u_tracker.u_state.u_macro
    PASS  mutants      2 of 2 items passed
      all: 30 of 30 caught; control: 17 of 20 caught
    figures: setup_slack_ns=0.029889 hold_slack_ns=0.001879 power_mw=168.61 cell_area_um2=11177
    SIGNOFF PASS tra_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

This is the partition's first SIGNOFF PASS. Its figures stand in
runs/signoff.csv. The control sample of the mutation check still has three
survivors (91, 104 and 105): 104 and 105 are the equivalent ones named
above, and 91, a stuck-at on the reset value of a channel's burst credit
count, survives in this sample although ``bursts`` caught its form in the
fourth run. It needs a directed run of its own, and the check passes with
it (85% against 70%). The design's own bench alone catches 93.3% of all
mutants, the share that binds at a release.

Sixth whole run
---------------

The sixth whole run read layout R11, the partition rebuilt with the
fitted layer table (doc/correlation.rst) and with the DC clock gates barred
from the platform (commit 0e7ac22), whose enable setup at SS is 58 to 72 ps
against 34 to 41 ps for the other gates. R11 was built twice from the same
commits, and both builds gave a final DEF with the same SHA-256 (29b81f4b...).
The run used the configuration of this commit with the ``burst_credits``
run among the extra bench runs (``signoff run signoff/tra_part.toml -j 6
--record``, 42 minutes)::

    PASS  slack        36 of 36 items passed
      setup/func/SS: 0.017932 ns (at least 0), scan_in[3] to g_pc[0].u_tap.data[67]$_DFF_P_/SI
      hold/func/FF: 0.005519 ns (at least 0), g_pc[0].u_tracker.lookup_time[9]$_DFF_P_/QN to ...
    PASS  clocks       10 of 10 items passed
      port_skew/func/SS/core_clk: 0.022388 ns (at most 0.037), 0 of 4248 port registers over
    PASS  ir           2 of 2 items passed
      drop/VDD: 0.85757 % (at most 1), 6 mV at g_pc[2].u_tracker.u_state.u_macro (58.843, 28.08)
    PASS  mutants      2 of 2 items passed
      control: 85 % (at least 70), 17 of 20 caught
    figures: ... cell_area_um2=11088 power_mw=167.74 setup_slack_ns=0.017932 hold_slack_ns=0.005519
    SIGNOFF PASS tra_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

R11 replaces R9 as the signed-off partition and as the source of the top's
views. Against R9 it has 89.5 um2 less cell area, 12 ps less setup slack
and 3.6 ps more hold slack. The project's own checks on it:

.. list-table::
   :header-rows: 1

   * - Check
     - R11
   * - Routed SLVT share
     - 6.2% of 72,832 logic cells (pass)
   * - Routed utilization
     - 64.4% (pass)
   * - Stage margins
     - CTS, global route and route pass (7.6, 5.9 and 8.6 ps below
       sign-off); placement fails, 22.8 ps with its 35 ps margin against
       17.9 ps
   * - Flow's route stage
     - WNS +14.3 ps, hold +6.5 ps, 0 router violations

The placement margin is listed in signoff/pending. R11's placement read
57.8 ps against sign-off's 17.9 ps, so the next build of the partition
needs a placement margin of at least 40 ps, and with it a new sign-off run.

Mutant 91 still survives, and it changes nothing at the ports. Sign-off
reads ``bursts`` as a memory of two words, and the mutant holds the enable
of its reset write at 1 in channel 1's credit control. Out of reset the
count write comes after it and wins, and in reset 64 is written as before,
so the partition behaves the same for any inputs. Sign-off's prover did not
settle it ("the design is too large"), and its own repeat of the mutant's
last run (``+test=burst_credits +signoff_mutant=91``) passes. The fourth
run's note that ``bursts`` catches mutant 91 rested on a hand-mutated copy
that changed the reset value, which is not the change that sign-off draws.

The directed run ``burst_credits`` stays among the extra bench runs. It
exhausts every PC's 64 burst credits twice with the lanes stalled and
checks which transaction of each PC is lost, from the credit rules of
doc/interface.rst. It fails on hand-mutated copies with a reset value of
65, 63 or 0, in every channel or in channel 1 alone, and passes on the RTL
and on a copy with the mutant's own form. A run with a core reset while
credits are out is still missing.

Seventh whole run
-----------------

The build folder was rebuilt from the committed files on a fresh machine,
and R11 came out bit-identical (final DEF 29b81f4b). The seventh whole run
(``signoff run signoff/tra_part.toml -j 6``, 45 minutes) read it so that the
top's levels check has a whole run of the partition on this GDS::

    PASS  lock, placement, size, grid, design, structure, crossings, equiv, lvs,
          parasitics, electrical, corners, slack, macros, coverage, rtl, bench,
          power, ir, routing, gatesim, drc, mutants, exceptions, clocks,
          constrained, sdc, goals, record
    SIGNOFF PASS tra_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal the sixth run's (setup +17.9 ps, hold +5.5 ps, 167.7 mW),
which the record check confirms against runs/signoff.csv.

Eighth whole run
----------------

The machine was replaced again, and R11 was rebuilt from the committed
files with the same final DEF (29b81f4b). The eighth whole run (``signoff
run signoff/tra_part.toml --record -j 8``) read it after the top's tenth
run, so that the top's levels check again has a run of the partition on
this GDS. It shared the machine with a top layout run and took 55 minutes::

    PASS  lock, placement, size, grid, design, structure, crossings, lvs, bench,
          equiv, macros, rtl, coverage, parasitics, electrical, slack, corners,
          power, routing, ir, gatesim, drc, mutants, exceptions, constrained,
          clocks, sdc, goals
    SIGNOFF PASS tra_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal the seventh run's (setup +17.9 ps, hold +5.5 ps,
167.7 mW), and runs/signoff.csv is unchanged by its record.

Ninth whole run
---------------

R12 is the partition laid out anew with the repaired RTL, the DC clock gates
free and the core reset bounded at 150 ps inside it (runs/repairs.rst). The
ninth whole run (``signoff run signoff/tra_part.toml --record -j 6``, 58
minutes, beside the top's layout run) read it::

    PASS  lock, placement, size, grid, structure, design, crossings, equiv, lvs,
          macros, parasitics, electrical, slack, corners, routing, bench,
          coverage, rtl, power, gatesim, drc, ir, mutants, exceptions,
          constrained, clocks, sdc, goals
    SIGNOFF PASS tra_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R11 (eighth run)
     - R12 (ninth run)
   * - Setup at SS
     - +17.9 ps
     - +36.9 ps, ``core_rst_n`` to its synchronizer's first stage
   * - Hold at FF
     - +5.5 ps
     - +1.2 ps, ``scan_in[12]`` to a prefetch register's scan input
   * - Port-register skew at SS
     - 22.4 ps
     - 18.9 ps
   * - IR drop, VDD and VSS
     - 0.858%
     - 0.843% and 0.848%
   * - Power at TT (estimate)
     - 167.7 mW
     - 169.8 mW
   * - Synthesized cells
     - 49,172
     - 50,204
   * - Control mutants caught
     - 17 of 20
     - 17 of 20

Mutant 91 survives: the reload of channel 1's burst credit counter held on,
so that channel's burst credits never run out. The bench's runs exhaust burst
credits on channel 2 only, in the credit run, and the partition's
``lane_stall`` run of ``make test-part`` stalls channel 1 for exactly the 128
cycles that its credits cover, so no run shows the difference (design review
W-25). Mutants 103 (a held entry's load enable in ``chan_order``) and 104
(the register file model's read enable) were not examined in this session.

Tenth and eleventh whole runs
-----------------------------

R13 is the partition with four prefetch words per PC and a 136-entry lane
order queue (commit 28050bb, design review W-27). Synthesis grew from 50,204
to 56,360 cells, and the floorplan, which takes the core height from the
cell area, grew the core from 171.18 to 188.73 um at the same width. R13
routed with 0 violations at 65.4% utilization, setup +12.1 ps and hold +6.3
ps in the flow.

The tenth run (``signoff run signoff/tra_part.toml --record -j 6``, beside
the top's layout runs) failed coverage and mutants: the extra bench run
``bursts`` still expected the losses of a two-entry prefetch::

    ERROR coverage  run test=bursts of tra_part_tb does not pass: ... channel 0: 2 transactions lost with the lane stalled, expected 6

The bench's ``bursts`` and ``burst_credits`` runs and the top bench's credit
loss check now expect the losses of the four-entry prefetch (commits 0d34587
and 3093a3d), and each was seen to fail on the RTL before the change. The
eleventh run (``-j 4``, 67 minutes, beside the top's layout runs) read the
same layout with those benches::

    SIGNOFF PASS tra_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R12 (ninth run)
     - R13 (eleventh run)
   * - Setup at SS
     - +36.9 ps
     - +19.0 ps, ``scan_in[9]`` to a prefetch register's scan input
   * - Hold at FF
     - +1.2 ps
     - +4.6 ps, between two prefetch registers' data and scan inputs
   * - IR drop, VDD and VSS
     - 0.843% and 0.848%
     - 0.997% and 0.906% (limit 1%)
   * - Power at TT (estimate)
     - 169.8 mW
     - 173.0 mW
   * - Synthesized cells
     - 50,204
     - 56,344 (sign-off's count)
   * - Control mutants caught
     - 17 of 20
     - 17 of 20

The VDD drop of 0.997% leaves 0.003% to the level's share of the limit; it
sits at a leaf clock buffer of the south-west corner. Mutant 91 still
survives (W-25), with 104 and 105 among the control mutants.

Function checks with credit_stall
---------------------------------

The bench run ``credit_stall`` (design review W-25) joined the partition's
sign-off configuration after the eleventh run, which stays the partition's
whole run on R13. A run of the function checks with it (``--only
lock,design,bench,coverage,mutants --out build/signoff/tra_part.s16f -j
3``) passed lock, design, bench (15 of 15) and coverage, and was stopped in
its mutants check to free the machine for the top. The mutants check then
ran alone beside the top's layout run (``--only mutants --out
build/signoff/tra_part.s16m -j 3``)::

    PASS  mutants      2 of 2 items passed, 599 s
      survivor 91 (control): rtl/part/credit_ctrl.sv:55: 'bursts[pc] <= 7'd64' stuck at 1
      survivor 104 (control): rtl/part/chan_order.sv:60: the case match for '2'd1: begin' stuck at 1
      survivor 105 (control): rtl/macro/fakeregfile_64x64.sv:19: ... ren_in stuck at 1

It caught 30 of 30 mutants and 17 of 20 in control logic. The survivors are
the equivalent mutants of W-11 and W-28.

Twelfth whole run
-----------------

``make`` merged R13's GDS again when the partition's routing stage ran
again for a change of the shared routing script and gave the same database,
and the top's levels check then found no partition run that had judged the
new file. The twelfth whole run (``signoff run signoff/tra_part.toml
--record -j 10``, 54 minutes, alone but for the top's last layout checks at
its start) read R13 with the sign-off configuration that includes
``credit_stall``::

    SIGNOFF PASS tra_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.018999 hold_slack_ns=0.004585 power_mw=173.05

IR drop is 0.997% on VDD and 0.906% on VSS, and the mutants check caught 30
of 30 mutants and 17 of 20 in control logic, as in the eleventh run. Its
figures in runs/signoff.csv are the eleventh run's to the last digit.

Thirteenth whole run
--------------------

The build folder was lost with the machine, and ``make`` built R13 again
from the committed files of commit 68335c9: the partition's stages read as
before (routing WNS 12.1 ps, hold 6.3 ps, 0 router violations, 65.4%
utilization), and its GDS was merged anew. The thirteenth whole run
(``signoff run signoff/tra_part.toml -j 6``, 85 minutes, beside the top's
layout flow and one run of the top's power and IR checks) read::

    SIGNOFF PASS tra_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: setup_slack_ns=0.018999 hold_slack_ns=0.004585 power_mw=173.05

Its record check passed against runs/signoff.csv, so every recorded figure
is the twelfth run's. IR drop is 0.997% on VDD and 0.906% on VSS, and the
mutants check caught 30 of 30 mutants and 17 of 20 in control logic, with
the same three survivors.
