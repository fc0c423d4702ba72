Correlation with sign-off
=========================

Arklow-TRA is timed from wire estimates until it is routed. The placement
and clock tree stages use the placement estimate, which prices each signal
net's Steiner tree at one resistance and capacitance per micron. The global
route stage uses the global route estimate, which prices each net's global
route layer by layer. Both read their values from the per-layer table
``tech/layer_rc.csv``, which ``tech/make_platform.py`` turns into the
platform's RC script. Sign-off extracts the routed layout with the kit's
extraction rules, and the stages' setup margins cover the gap between the
two.

The figures below come from the partition's layout R7 and the top's layout
T22, each with the SS extraction of its last whole sign-off run, as measured
by ``make tra_part-rc-fit tra_top-rc-fit`` (the check is described in RC
fit, stage margins and routed checks, under RC fit). T22 did not route cleanly. Its 5 open nets are left out of every
figure, and its shorted centre is extracted as drawn.

Layer table
-----------

The table gives each metal a resistance and capacitance per micron, each via
layer a resistance per cut, and one signal row for the placement estimate.
You regenerate it from the proposal that the check writes to
``build/checks/LEVEL/rc_fit/layer_rc.csv`` after both levels' checks have
run. The table in use was fitted over 315,703 routed nets of R7 and T22.

Resistance
~~~~~~~~~~

Sign-off's extraction gives every via the resistance of the kit's RC script
(17.2 ohm a cut from V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on
V8). R7's SPEF holds 105,231 resistors of exactly 17.2 ohm and 16,207 of
11.8 ohm. Vias make up 42.7% of the extracted net resistance of R7 and 36.9%
of T22. With the vias taken at those values, the wire resistance of each
layer fits the extraction rules' own values to within 3%, with a residual of
1.2% RMS over the mean. The provisional table had no via term, so its fit
put the vias into the wire and read M2 at 122 ohm/um, with a residual of
35%.

.. list-table::
   :header-rows: 1

   * - Layer
     - Routed, R7 and T22 (um)
     - R (ohm/um)
     - C (fF/um)
     - C of a lone wire
     - C between neighbours at minimum spacing
   * - M2
     - 408,039
     - 30.41
     - 0.1487
     - 0.0683
     - 0.1957
   * - M3
     - 1,072,582
     - 31.60
     - 0.1522
     - 0.0676
     - 0.2018
   * - M4
     - 545,835
     - 18.44
     - 0.1706
     - 0.0788
     - 0.2243
   * - M5
     - 1,124,139
     - 19.10
     - 0.1711
     - 0.0760
     - 0.2267
   * - M6
     - 436,893
     - 12.01
     - 0.1834
     - 0.0716
     - 0.2488
   * - M7
     - 386,945
     - 12.69
     - 0.2017
     - 0.0758
     - 0.2754

Capacitance
~~~~~~~~~~~

The provisional table took every wire as dense, with neighbours at minimum
spacing on both sides. Routed wires are not that crowded. Priced at the
provisional values, the routed length of each net in the check's net table
comes to 17.7% over the extraction on R7 and 37.3% on T22. A free fit of each layer's capacitance is poorly conditioned, because
a net's layers follow its length, and it returned M3 at 0.12 fF/um on T22 and
0.21 on R7.

The table therefore places every layer between a lone wire and a dense one,
both from the kit's extraction rules, at one share of occupied neighbour
tracks. That share matches the total extracted capacitance of both levels at
0.631. Each level alone takes a different share, because the partition's
routing is denser:

.. list-table::
   :header-rows: 1

   * - Layout
     - Occupancy alone
     - Routed wire at 0.631
     - Extracted per routed micron
   * - R7
     - 0.775
     - -11.3%
     - 0.187 fF/um
   * - T22
     - 0.598
     - +3.1%
     - 0.164 fF/um

Coupling sets most of a net's capacitance, so one net can differ from the
table by far more than the total. The residual is 44% RMS over the mean.

Estimates
---------

Placement estimate
~~~~~~~~~~~~~~~~~~

The placement estimate has no vias and knows only the Steiner length, which
is 12.2% under the routed length on R7 and 7.1% under it on T22. Its signal
row is therefore the extracted resistance and capacitance of the signal nets
of both levels over their Steiner length: 37.96 ohm/um and 0.1825 fF/um. The
provisional table used the mean of M2 and M3 (30.50 ohm/um, 0.1988 fF/um),
although the router puts 66 to 88% of the wire of nets over 20 um on M4 and
above. Each level alone would take 0.2110 fF/um (R7) and 0.1762 (T22), so one
value cannot bring both within 5%. Clock nets keep the mean of M4 and M5.

Global route estimate
~~~~~~~~~~~~~~~~~~~~~

The global route estimate read 44.2% (R7) and 51.9% (T22) more capacitance
than extraction. Two things add up to that. The dense capacitance of the
provisional table accounts for the 17.7% and 37.3% above. The rest is
length: the router's wire length report on the check's own global route
gives 952,749 um for R7's routed nets against 760,074 um routed (+25.3%), and
3,722,011 um against 3,214,358 um for T22 (+15.8%). The estimate prices that
length: R7's routes at the fitted values come to within 2% of its global
route estimate. The layer split of the
routes matches the routed one to within a few points, so layer assignment is
not the cause. The fitted table removes the first part and keeps the second,
because the routes' extra length is not a property of the wire.

Results
-------

Both tables are timed by the check on the same layouts. The "before" column
is the provisional table without vias, the "after" column the fitted table.

.. list-table::
   :header-rows: 1

   * - Target (limit)
     - R7 before
     - R7 after
     - T22 before
     - T22 after
   * - Placement estimate, total wire capacitance (5%)
     - -6.0%
     - -14.6%
     - +12.3%
     - +2.3%
   * - Placement estimate, nets over 20 um within 10% of their delay
     - 2,166 of 9,061
     - 2,413
     - 10,208 of 61,411
     - 8,904
   * - Global route estimate, total wire capacitance (5%)
     - +44.2%
     - +9.1%
     - +51.9%
     - +14.2%
   * - Global route estimate, nets over 20 um within 10% of their delay
     - 2,212 of 9,061
     - 2,661
     - 12,671 of 61,411
     - 16,251

Three of the four capacitance targets still miss: the partition's placement
estimate by 9.6 points, and the global route estimate by 4.1 points on R7 and
9.2 on T22. The partition's placement miss comes from fitting one table to
both levels. The global route misses are the routes' extra length.

The delay target misses by far on both levels and with both estimates, and no
single value per micron can meet it. Scaled by the best single factor, the
placement estimate brings 27% of R7's nets and 18% of T22's within 10%. A net
over 20 um can run on M2 and M3 at 30 ohm/um or on M5 and M6 at 12 to
19 ohm/um, and the estimate cannot tell which. On T22, 1,259 of these nets
run more than three times their half-perimeter.

Note that the check compares each net's worst sink, which need not be the
same sink in the estimate and in the extraction. Pin capacitance comes from
the same libraries in both.

Stage margins
-------------

Each stage repairs setup against a margin of its own, so that its WNS less the
margin is no better than sign-off's and no more than 37 ps below it. On R7,
sign-off read +6.0 ps at SS, and the stages read as follows with the
provisional table:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Margin (ps)
     - Less margin, against sign-off
     - Why
   * - Placement
     - +61.6
     - 35
     - 20.6 ps better (miss)
     - Ideal clocks, and vias without resistance. Placement repairs past its
       margin.
   * - Clock tree
     - +5.3
     - 10
     - 10.7 ps below
     - The tree is real, and data wires are still estimated.
   * - Global route
     - -92.8
     - 5
     - 103.8 ps below (miss)
     - The estimate read 44.2% more capacitance than extraction.
   * - Route
     - +5.7
     - 5
     - 5.3 ps below
     - The router's own extraction read +0.4 ps where sign-off read
       -3.5 ps on an earlier run.

Layout R11 is the first partition built with the fitted table. Its sixth
sign-off run read +17.9 ps at SS, and ``make tra_part-margins`` read the
stages as follows:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Margin (ps)
     - Less margin, against sign-off
   * - Placement
     - +57.8
     - 35
     - 4.9 ps better (miss)
   * - Clock tree
     - +20.3
     - 10
     - 7.6 ps below
   * - Global route
     - +17.0
     - 5
     - 5.9 ps below
   * - Route
     - +14.3
     - 5
     - 8.6 ps below

With the fitted table the global route stage now reads within 6 ps of
sign-off. Placement still read 39.9 ps better than sign-off on R11.

Layout R13, the partition with the core reset bounded at 150 ps inside it
and the four-entry prefetch, read +19.0 ps in its eleventh sign-off run
(``make tra_part-margins``), and every stage meets its margin with the same
settings:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Margin (ps)
     - Less margin, against sign-off
   * - Placement
     - +46.0
     - 35
     - 8.0 ps below
   * - Clock tree
     - +16.2
     - 10
     - 12.8 ps below
   * - Global route
     - +9.5
     - 5
     - 14.5 ps below
   * - Route
     - +12.1
     - 5
     - 11.9 ps below

On R11 the fitted table gives -13.7% of the extracted wire capacitance in
the placement estimate and +10.6% in the global route estimate, with 2,368
and 2,705 of 8,962 nets over 20 um within 10% of their extracted delay
(``make tra_part-rc-fit``, on the sixth sign-off run's extraction). On R13
it gives -13.0% and +10.0%, with 2,232 and 2,746 of 8,761 nets within 10%
(eleventh run's extraction).

The top was first judged on T49, and again on T50, whose tenth sign-off
run read +4.8 ps at SS (``make tra_top-margins``):

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Margin (ps)
     - Less margin, against sign-off
   * - Placement
     - +17.5
     - 35
     - 22.3 ps below
   * - Clock tree
     - -27.0
     - 10
     - 41.8 ps below (miss)
   * - Global route
     - -83.2
     - 5
     - 93.0 ps below (miss)
   * - Route
     - +6.0
     - 5
     - 3.8 ps below

The top's estimates are not the cause of its two misses. Its global route
stage does no repair, because a repair against the global routes of the
provisional table buffered 211,233 nets, and its clock tree stage's repair
was taken back by the placer as worse in full timing. On the routed wires
the routing stage started from -211.4 ps, worse than either estimate, and
its repair and the ECO stages after it brought setup to +13.0 ps in the flow
and +4.8 ps at sign-off. The two stages therefore read where the layout
stands before the repair that closes it.

Two trials on T50's clock tree database tried repair at global route with
the fitted table (runs/README.rst, T51a and T51b). The full repair of the
partition's flow (design rules, setup, then hold) buffered 41,349 nets for
long wires and slew, which took setup to -968 ps before its setup repair,
and hold repair then cost over 100 ps of setup, so the stage ended at
-102.8 ps. Setup repair alone took the stage from -83.2 to +3.5 ps with 63
cells more, which would read 6.3 ps below T50's sign-off.

T54, the top built on R13, was judged by hand against its sign-off timing
run, which reads -113.2 ps at SS, since its stage reports were not kept.
Its stages read -57.3 ps at placement, -104.0 ps after the tree, -131.8 ps
at global route and -126.6 ps after routing, all with their margins. So
placement reads 55.9 ps and the tree 9.2 ps better than sign-off, which no
stage may, and global route and routing 18.6 and 13.4 ps worse, within the
37 ps allowed. Unlike T50's, its routing stage's repair on extracted wires
gained little (runs/stall-room.rst). The trials T60 to T65 read the
crossbar 100 to 280 ps better before routing than after it
(runs/merge-timing.rst).

T74 is the top with setup repaired at global route (runs/top-route-repair.rst).
Against its sign-off timing run, which meets setup at +5.5 ps at SS, ``make
tra_top-margins`` reads:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Margin (ps)
     - Less margin, against sign-off
   * - Placement
     - -4.3
     - 35
     - 44.8 ps below (miss)
   * - Clock tree
     - -51.0
     - 10
     - 66.5 ps below (miss)
   * - Global route
     - -25.5
     - 5
     - 36.0 ps below
   * - Route
     - -13.1
     - 5
     - 23.6 ps below

Now the stages before global route read too far below sign-off. Their
repair works on the estimate before routing, which the global route stage's
repair then goes past, on the crossbar's global routes at a price of 20%
of area for 1% of the period. The placement and clock tree stages' margins
have not been changed for T74, because a change moves their repair and so
the layout that was signed.

T75 is T74 with the clock spread stage after routing
(runs/top-clock-spread.rst), and its stages up to routing are T74's. Its
sign-off timing run meets setup at +7.8 ps at SS, 2.3 ps better than T74's,
so every stage now reads 2.3 ps further below: placement 47.1 ps, the
clock tree 68.8 ps and global route 38.3 ps (each a miss), and routing 25.9
ps.
