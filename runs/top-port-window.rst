Top port paths after the clock tree
===================================

After the top's clock tree of run T17, every setup miss ran from a
``trace_data_ready`` or ``trace_rec_ready`` pin through two or three gates
to the enable of the clock gate on a lane slice's output or skid register::

    trace_rec_ready[1] (in)                   53.5  1172.3
    input201/Y (BUFx6f_ASAP7_75t_SL)          27.3  1199.6
    ...u_out.u_out_gate.u_icg/ENA                   1233.8
    clock network delay at the gate's CLK    535.4  (registers' mean about 671)
    library setup time                       -69.9
    slack                                           -50.3

Three things add up on such a path. Port budgets count from the mean clock
arrival of the top's registers, and sign-off gives that reference pin no
common-path credit, so the 5% derates act on the whole insertion delay
(about 700 ps at SS): roughly 70 ps of each cycle at SS and 48 ps at FF go
to them on every port path, for setup and for hold alike. The gate of a
whole lane sat above a subtree of about 110 ps, so it was clocked that much
ahead of its registers. And the gate itself asks for about 70 ps of setup.

Runs T18 to T21 tried three forms of the slice on the same floorplan, each
built through placement and the tree in a scratch folder (T18 to T20, on
R4's views) or in the build folder (T21, on R7's views).

.. list-table::
   :header-rows: 1

   * - Run
     - Slice
     - Place WNS (ps)
     - Tree WNS (ps)
     - Worst port path after the tree
   * - T17
     - output and skid registers, one clock gate each per lane
     - +3.7
     - -50.3
     - ready to the gate's enable
   * - T18
     - two entries written in turn, pins through a select
     - -82.8
     - not built
     - merge base's time line strung through a channel (see below)
   * - T19
     - as T18, merge base guided
     - -13.5
     - -86.3
     - ``tap_time`` to the time line's first stage (-86.3), ready to the
       read select (-49.7, behind 110 ps of hold buffers), select to the
       data pins (-37.3)
   * - T20
     - output register without a gate, loaded through a select
     - -73.2
     - -104.7
     - ready to the output register's 256 selects (-103.5)
   * - T21
     - as T17, with one clock gate for every 16 bits
     - +44.5
     - -77.9
     - ready to a group's gate (-77.9), whose clock still arrives about
       100 ps ahead of the registers' mean

In T18 the merge base's time line, ten stages that only delay the time,
was strung by the placer through the channel between partitions 0 and 1
towards the ``tap_time`` pins, and its ninth stage ended 670 um from the
queues that read it. The base now has a box at the merge, with its first two
stages left free to carry the time from the pins, and T19 placed at -13.5 ps.

The select forms (T18 to T20) move the problem rather than remove it. A
ready input needs about 56 ps of delay at FF before it reaches any register
(the 48 ps of derate and 8 ps of uncertainty), and the hold repair put that
delay on the one segment that all of the port's paths share, which costs
about 100 ps at SS. The data outputs need the same, after the select.

The 16-bit gates of T21 did not bring the gates' clock down to their
registers: the tree builder still hangs them high and balances below them.
The next change is to clock each group's gate from the leaf level of the
tree and to take insertion delay out of the top's trunk, since every port
path pays a tenth of it. T21 was routed as it stands, and its port misses
stand in signoff/pending.
