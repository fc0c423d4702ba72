Top hold repair across the clock crossings
==========================================

The top's layout stages time the slow and fast corners in one session. The
control clock is divided from the core clock, and in such a session its
latency up to the divider is the slow corner's at the fast corner too. The
control registers then look about as late at FF as they are at SS, so hold
repair saw misses on core-to-control paths that hold at FF, and missed real
ones on control-to-core paths.

Run T36 (the top on R11's views, before the changes below) showed both. A
sign-off run of its slack, clock and electrical checks (``--only
slack,clocks,electrical``) read -329 ps of setup at SS from
``u_counters.g_counter[36].high_count`` to ``u_csr.s_axil_rdata``, behind
about a dozen hold buffers that the flow had put on that core-to-control
path, and -5.8 ps of hold at FF from ``u_csr.trcd`` to the partitions'
configuration shadows, a control-to-core path that the flow read as met.

The stages with both corners now leave the crossings between the core and
control clocks out of hold repair (a false path for hold between the two
clocks, set by the flow only and never read by sign-off), and a new stage,
fast-hold, times the routed top with the fast corner alone and repairs hold
there, before the shift-hold stage.

T40: a repair of every path
---------------------------

In T40 the fast-hold stage repaired every path with the fast corner alone.
It read -15.0 ps of hold before repair (``scan_in[83]`` to
``u_csr.ar_addr[10]``, and -7.9 ps from ``u_csr.counter_data`` to the
statistics counters) and +6.1 ps after, but it added 7,294 cells. Sign-off
then read -313.8 ps of setup at SS, with 1,154 endpoints missing::

    fail setup/func/SS: -0.31376 ns (at least 0), u_reset.u_core_sync.sync_n$_DFF_P_/QN to
      g_record_lane[13].u_stage.room$_DFF_P_/D; 1154 of 78572 endpoints miss

The core reset's fan-out had gained a string of weak buffers for slew and
wire length (``max_length221828`` to ``load_slew221261``, about 450 ps),
and the merge and trace ready paths had gained hold buffers, all in a
session that cannot see setup at SS. Hold passed at every corner.

T41: crossings only
-------------------

The fast-hold stage now leaves every path within one clock out of hold
repair and makes no slew or capacitance repair, since the stages before it
did both with both corners loaded. On T40's routed database it added 25
cells, and read +6.8 ps of hold at FF with the crossings timed.

.. list-table::
   :header-rows: 1

   * - Run
     - Fast-hold cells
     - Flow hold at FF alone (ps)
     - Sign-off setup at SS (ps)
     - Sign-off hold (ps)
   * - T36
     - no stage
     - not timed
     - -329 (core to control)
     - -5.8 at FF (control to core)
   * - T40
     - 7,294
     - +6.1
     - -313.8 (core reset fan-out)
     - +0.4 at FF
   * - T41
     - 25
     - +6.8
     - see runs/top-signoff.rst
     - see runs/top-signoff.rst

T40's flow figures before the fast-hold stage: route setup -11.6 ps (merge
crossbar, -8.2 ps at the trace ready inputs), 0 router violations.
