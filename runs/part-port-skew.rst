Partition port-register skew
============================

The partition has 4,248 port registers, the registers on the paths of its
data ports (taps, configuration, record, lane, statistics and scan ports).
Each must be clocked within 30 ps of the mean arrival of all 17,610
registers at every corner, the window that the top's tree is built around.
Sign-off allows 5% of the period (37 ps). Runs R8 and R9 rebuild the
partition from R7's placement with the port registers' leaves balanced in
the clock tree stage.

Cause
-----

The fourth whole sign-off run on R7 failed ``clocks`` alone::

    fail port_skew/func/SS/core_clk: 0.045703 ns (at most 0.037),
    u_capture.trcd_in[2]$_DFF_P_/CLK at 0.3161, mean 0.2704; 22 of 4248 port registers over

The configuration input registers of ``u_capture`` (``cfg_capture``,
``cfg_rd_latency``, ``cfg_wr_latency`` and ``cfg_trcd``, 19 flops) are
placed at the west edge beside their pins, about 5 um from the core edge.
The tree builder hangs them on two slow leaves near that edge, and nothing
after the builder looked at where port registers landed. The flow
reported the tap registers alone. Extracted from R7's routed database, at
SS:

.. list-table::
   :header-rows: 1

   * - Leaf
     - Cell, loads
     - Configuration registers
     - From the mean
   * - ``clkbuf_leaf_194_core_clk``
     - BUFx6f, 24
     - 14
     - +42.5 to +43.0 ps
   * - ``clkbuf_leaf_161_core_clk``
     - BUFx10, 16, about 26 um from its registers
     - 5
     - +39.6 to +39.9 ps

Fix
---

The clock tree stage now balances the port registers' leaves the way the
top's stage balances its core registers. The leaf balancing and the
register tracing that the top used moved from the top's H-tree script to
the shared tree script. The balancing takes the mean from a reference set
of registers when you give one, and the top gives none, so its stage runs
as before. The top's stage was not run again.

After the tree is built, the partition's stage traces the registers on the
paths of every data port, through buffers and up to two logic cells, as the
top does. It finds 4,248 registers, as many as sign-off counts. Over three
rounds at SS it moves each leaf whose port registers come late one net up
the tree, and pads each leaf whose port registers come early with a
BUFx4. The target is the mean of all registers. The constraints are then
read again, so that the port budgets count from the mean of the balanced
tree, before setup and hold repair.

R8 balanced each leaf to within 15 ps, and the configuration registers
came to within 5 ps of the mean. The clock wires are faster once extracted
than the placement estimate makes them, though, and not by the same amount
on every branch. The earliest port register read -24.5 ps on the estimate
and -37.1 ps at sign-off, where it fell out of the window::

    fail port_skew/func/SS/core_clk: 0.037084 ns (at most 0.037),
    stat_row_parity[4]$_DFF_P_/CLK at 0.2314, mean 0.2685; 1 of 4248 port registers over

Its leaf (``clkbuf_leaf_173_core_clk``, a BUFx4f with 12 loads) sat within
15 ps of the mean on the estimate and 35.7 ps ahead of it in the flow's own
extraction of the routed database. R9 balances to within 10 ps, a third of the window,
as the top does. That leaves the rest of the window for the spread within a
leaf and for the gap between the estimate and extraction.

R9's sign-off run passed all three checks. Its widest port register is a
tap valid flop, late rather than early::

    PASS  slack        36 of 36 items passed
    pass port_skew/func/SS/core_clk: 0.022344 ns (at most 0.037),
    g_pc[3].u_tap.valid$_DFF_P_/CLK at 0.2861, mean 0.2638; 0 of 4248 port registers over

R8 also missed hold by 0.5 ps at FF, from ``scan_in[12]`` to
``g_pc[1].u_buffer.g_entry[1].entry_data[96]``, a register behind a clock
gate. The flow read +7.6 ps on the same path. Sign-off put the gated
register's clock 12.6 ps later and the reference register 4.8 ps later. R9
passed hold with the flow's margin unchanged.

Results
-------

Setup is at SS. Hold is the flow's worst at SS and FF, which falls at FF in
every stage shown. Hold buffers are the cells named ``hold*`` in the stage's
DEF. The port-register spread from the flow is the clock tree stage's report
on the placement estimate. R7's stage reported the tap registers alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - R7
     - R8 (15 ps)
     - R9 (10 ps)
   * - Setup WNS, place
     - +61.6 ps
     - +61.6 ps
     - +61.6 ps
   * - Setup WNS, clock tree
     - +5.3 ps
     - +25.8 ps
     - +16.8 ps
   * - Setup WNS, global route
     - -92.8 ps
     - +15.3 ps
     - +15.7 ps
   * - Setup WNS, route
     - +5.7 ps
     - +36.8 ps
     - +27.4 ps
   * - Hold at FF, clock tree / global route / route
     - +2.2 / +6.0 / +6.1 ps
     - +4.9 / +6.4 / +6.4 ps
     - +4.9 / +6.0 / +6.3 ps
   * - Hold buffers, clock tree / route
     - 10,780 / 12,453
     - 9,478 / 11,363
     - 9,412 / 11,651
   * - Leaf moves and leaf buffers
     - none
     - 8 and 6
     - 9 and 9
   * - Cells (routed)
     - 77,457
     - 76,491
     - 76,902
   * - Utilization (routed)
     - 65.8%
     - 64.7%
     - 64.9%
   * - Router violations
     - 0
     - 0
     - 0
   * - Port registers from the mean, flow, SS
     - taps -11.1 to +17.0 ps
     - -24.5 to +25.5 ps
     - -11.4 to +25.4 ps
   * - Port registers from the mean, flow, FF
     - taps -6.6 to +8.0 ps
     - -17.4 to +20.3 ps
     - -8.0 to +20.3 ps
   * - Port-register skew, sign-off, SS / TT / FF
     - 45.7 / 40.6 / 38.1 ps
     - 37.1 / 29.2 / 25.1 ps
     - 22.3 / 18.9 / 17.6 ps
   * - Sign-off setup at SS, hold at FF
     - +6.0 ps, +1.5 ps
     - +43.0 ps, -0.5 ps
     - +29.9 ps, +1.9 ps
   * - Sign-off electrical
     - passed
     - passed
     - passed

R7's sign-off figures come from its whole run. R8's and R9's come from
``signoff run signoff/tra_part.toml --only clocks,slack,electrical``, one
run on each layout.

Not run
-------

No whole sign-off run read R8 or R9, so equivalence, gate-level
simulation, DRC, LVS, IR drop and the other layout checks still rest on R7.
The top was not rebuilt on R9's views, and its clock tree stage, whose
procedures moved to the shared script, was not run again. The RC fit and
stage margin checks were not run on R8 or R9.
