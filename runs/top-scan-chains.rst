Top scan chains by clock domain
===============================

Up to T7 the top had 8 chains for about 21,000 flops, so every chain was
longer than the 2,000 that the specification allows, and the floorplan check
failed. The interface now gives the top 20 chains (``scan_in[83:64]``), and
T8 is the first run stitched to them.

Clock domains
-------------

In shift mode ``test_mode`` is 1, and ``u_ctrl_clock.u_mux`` passes
``core_clk`` to the control domain. Both domains then shift on one clock,
but the control domain's flops hang on a branch behind the clock mux, and a
chain that passes from one branch to the other needs a lockup latch. The
kit has DLLx1, which is transparent while ``CLK`` is low (``enable : "!CLK"``
in its Liberty), and DHLx1, which is transparent while it is high.

The stitcher uses neither. It traces each flop's clock back through
buffers, inverters and clock gates to a port or another driver, groups the
flops by that root, and shares the chains between the groups so that the
longest chain is as short as it can be. Every chain then stays in one
domain, and the netlist holds no latch that ``[[allow]]`` would have to
list. The control domain's root is the net that also leaves on
``ctrl_clk_out``, which is why the chain list names it so.

.. list-table::
   :header-rows: 1

   * - Domain
     - Flops
     - Chains
     - Length
   * - ``core_clk``
     - 21,038
     - 19 (64 to 82)
     - 1,106 to 1,108
   * - ``ctrl_clk`` (behind the clock mux)
     - 168
     - 1 (83)
     - 168

As before, no chain ends on a synchronizer's first stage. The floorplan
check finds the clock root of each flop in the placed DEF and fails a chain
that spans two roots, and ``tests/cases/floorplan_top_scan`` shows it doing
so.

Scan outputs
------------

In T7 the end of a partition chain in ``u_part3`` reached its ``scan_out``
pin on the west edge 520 ps late in the functional mode, which times the
scan ports against 150 ps of the period. The stitcher now drives each of
the 84 ``scan_out`` ports through an AND2x2 gate whose other input is
``scan_en``: the 20 top chains' ends and the 64 partition chain ends. The
gate stands at the core edge level with the port's pin. With
``scan_en`` held at 0 by case analysis, every ``scan_out`` is constant in the
functional mode, so those paths are gone without an exception. In T8 the
path report holds no ``scan_out`` endpoint. ``signoff/tra_top.toml`` names
the gates in the reason of its ``[[inserted]]`` entry, which already holds
``scan_en`` at 0 and leaves the scan ports out of the comparison.

.. list-table::
   :header-rows: 1

   * - Run
     - Chains
     - Longest
     - Worst ``scan_out`` path (ps)
     - Floorplan check
   * - T7
     - 8
     - 2,645
     - -520.0
     - fails on every chain
   * - T8
     - 20
     - 1,108
     - none (constant)
     - passes

The scan shift simulation (``make -C tests/scan LEVEL=tra_top``) passed on
T8's layout with its partitions: 84 chains, 168 to 1,299 flops, each
measured length and polarity equal to the trace. Its bad-input case, one
broken chain, still fails as it should. The floorplan check also fails a
scan output that no such gate drives.

What is still open
------------------

The scan inputs are not gated. ``scan_in[48]`` to ``scan_in[63]`` reach
``u_part3`` 845 um away, and in the functional mode that path misses by
115.7 ps against the 150 ps input budget, because the partition's timing view
keeps the setup arcs of its scan inputs and the top's case analysis cannot
reach inside the view. Gating those inputs with ``scan_en`` at the top would
change what the partitions' scan pins see in the functional mode, which the
equivalence check compares at the box pins. The partition's timing view
without those arcs, written with ``scan_en`` held at 0, is the cleaner fix.
It was not tried.

Shift-mode hold between the two clock branches was not timed, because the
top has no clock tree yet.
