Top IR drop trials on T42's layout
==================================

Sign-off's IR check on T42 read 13.065% of drop on VDD at the partitions
(runs/top-signoff.rst), against 1.0% for the level. These trials looked for
the cause and chose the grid of run T45. They are not sign-off figures:
each is a static analysis in a scratch session, outside the flow, and none
of its scripts is committed.

Method
------

Each trial read the database that sign-off's layout step wrote for T42,
with openroad, the program that sign-off's IR check runs. It took every
cell's power from the per-instance list of sign-off's power check on T42
(906 mW in all, each partition 167.7 mW as its own run gave), set the
layers' resistance to the values sign-off's check uses, fed VDD at T42's
bump points, each moved onto the nearest M9 stripe of the net where the
grid was rebuilt, and ran ``analyze_power_grid`` on VDD. For a new grid,
the signal wires were taken off, the supply wires removed and the grid
built again by the level's own settings and flow/lib/pdn.tcl with the
strap list changed. The first trial repeats sign-off's figure exactly,
13.06% at the partitions, so the others compare with it.

A first set run with laypnr's analysis read 4.47% on the same layout, where
sign-off's program reads 13.06%; the cause was not looked for, and that set
was put aside.

Results
-------

.. list-table::
   :header-rows: 1

   * - Trial
     - Partition pins
     - Grid above M6
     - M5 in the strip
     - VDD drop
     - Where
   * - base
     - 33 full-width M6 rectangles
     - T42: M7 21.6 um, M8 1.6 um at 21.6, M9 1.6 um at 43.2
     - 5.4 um
     - 13.06%
     - partitions
   * - seg
     - cut into 2.7 um pieces
     - T42
     - 5.4 um
     - 3.10%
     - north edge, 21 mV; partitions 14 to 18 mV
   * - mesh1
     - pieces
     - M8 1.8 um at 10.8, M9 1.8 um at 21.6
     - 5.4 um
     - 2.56%
     - north edge
   * - mesh2
     - pieces
     - M8 1.6 um at 5.4, M9 1.8 um at 10.8
     - 5.4 um
     - 2.19%
     - north edge, 15 mV; partitions 7 to 8 mV
   * - mesh3
     - pieces
     - as mesh2
     - 2.7 um
     - 1.41%
     - north edge
   * - mesh4
     - pieces
     - as mesh2, with M7 at 10.8 um in the strip
     - 2.7 um
     - 1.17%
     - north edge

The analysis joins a block's supply pin to the grid at the centre of each
of its rectangles and draws the block's whole current there. The
partition's M6 pins were 33 rectangles across its full width, so all of
its current entered on its centre line, and that alone made the 13%. The
abstract now cuts the pins into pieces one M5 pitch long
(scripts/split_power_pins.py); their union is the pin as before, and the
grid builder laid the same 7,838 M6, 3,956 M7 and 2,738 M8 vias with and
without the cut (trial mesh1 against the same grid on the uncut pins).

With the pins cut, the drop moves to the strip's north edge, where the
trace registers sit in a thin band over the staging memories. The denser
upper grid and M5 at 2.7 um roughly halve it. A VSS trial on mesh4 read
8.2 mV at the north edge's trace registers, and 228 mV on two rows whose
rails lost their vias when the grid was rebuilt over placed cells
(PDN-0195), which the flow's floorplan, built before placement, does not
meet.

The first start of run T45's floorplan, with the mesh4 grid, then warned that the first rail of the trace band
above each staging memory had no via over the memory's width (PDN-0257):
the strip's straps stopped a 1 um halo short of the memories. That row is
the one the trials found worst. T45 lets the strip's straps reach the
memories' edges, as the partition's memories already do; no trial was run
on that change, and sign-off's run on T45 gives its figure.

Layer shares on T45
-------------------

Sign-off's IR check on T45 read 9.54 mV (1.36%) on VDD. The drop is not a
spot: the whole band above the staging memories reads 7.5 to 9.5 mV, the
cells beside the partitions 7 to 8 mV, and the middle of the strip only 1.3
to 2.4 mV. To see which layers carry it, sign-off's own script for T45 (from
a run of its power and ir checks alone on T45, with its power per instance
and the bump points of signoff/tra_top.toml) was run again with the sheet or
cut resistance of some layers set to 0.0001 ohm, so that the drop left is
that of the other layers. These trials ran in a scratch folder and are not
sign-off figures; their scripts are not committed.

.. list-table::
   :header-rows: 1

   * - Layers taken as ideal
     - VDD drop (mV)
     - Less than T45 (mV)
   * - none (sign-off on T45)
     - 9.54
     -
   * - M8, M9 and their vias
     - 4.15
     - 5.39
   * - M5 to M7 and their vias
     - 4.37
     - 5.17
   * - M1 to M4 and their vias
     - 8.48
     - 1.06
   * - M9
     - 4.84
     - 4.70
   * - M8
     - 5.31
     - 4.23
   * - M7 and V7
     - 6.29
     - 3.25
   * - M6
     - 7.71
     - 1.83
   * - M5 and V5
     - 8.03
     - 1.51
   * - V8
     - 9.14
     - 0.40
   * - V6
     - 9.43
     - 0.11

The two top layers carry the largest share, M9 most of all. A second set
scaled the sheet resistance by the conductance of wider straps instead:

.. list-table::
   :header-rows: 1

   * - Trial
     - VDD drop (mV)
   * - M9 2.44 times as conductive (4.4 um straps at 10.8 um)
     - 8.04
   * - as above, with M8 1.37 times as conductive
     - 7.50
   * - as above, with M7 twice as conductive
     - 7.37

The kit's DRC deck bars M8 and M9 wider than 2 um (M8.W.5, M9.W.5), so the
first two rows are bounds rather than grids that could be drawn. Conductance
alone does not reach 7 mV: each bump feeds one M9 stripe at three points,
and the current crowds there.

Denser M9 on the placed top
---------------------------

M9 pairs every 5.4 um (1.7 um straps, 1.0 um apart) put three stripes of a
bump's net under its 16 um pad, where the 10.8 um pitch put one, and nearly
double the layer's conductance. The grid changes no signal layer, so the
placement is T45's to the cell. The same script, with sign-off's T45 powers
per instance, was run on the placed design (no clock tree or hold buffers,
so it reads lower than the routed layout), with each bump feeding every
stripe of its net under the pad:

.. list-table::
   :header-rows: 1

   * - Placed top
     - Feed points
     - VDD drop (mV)
     - VSS drop (mV)
   * - T45 grid
     - 3 on one stripe a bump
     - 8.61 (partition 2), 8.39 at the north edge
     - 8.24
   * - M9 every 5.4 um
     - 3 on each of three stripes
     - 6.05
     - 6.51
   * - M9 every 5.4 um
     - every 2 um on each of three stripes
     - 5.72
     - 6.42

On T45 the routed layout read 1.15 mV (VDD) and 1.45 mV (VSS) more at the
north edge than its placement did, from the clock tree's buffers there. The
same step on the denser grid would give about 6.9 mV (0.98%) on VDD and 7.9 mV
(1.12%) on VSS, so VSS was expected to stay over 1% at the north edge, where
its nearest bumps stand 35 to 43 um away.

Run T47 built the top with this grid, in a separate checkout. It placed
exactly as T45 and its clock tree stage gave the same figures, but the
router's repair, which moves cells off the rails that sag most by its own
analysis of the grid, then took another course: global routing read
-104.6 ps against T45's -83.2 ps, and routing ended at -90.5 ps (TNS
-2,611 ps) with 3 router violations left. The grid is therefore not in the
flow, and T46 went to sign-off with T45's grid. signoff/tra_top.toml keeps
the finer pad model, one point every 2 um along the pad on the stripe under
it (9 a bump, where there were 3), since the pad's vias run its whole length.
The denser M9 stays the next step for the top's drop, together with the
router's timing after it.

Grid ECO and bump pitch on T48
------------------------------

Sign-off's ir check on T48 read 8.68 mV (1.24%) on VDD and 9.41 mV (1.34%)
on VSS. Of its 828,399 supply pins, only 1,048 on VDD and 782 on VSS lie
over 7 mV, all between the staging memories in the top 19 um of the die. The
worst are clock buffers of the strip's tree and long-wire buffers at the
right-hand ends of the rows beside the left (pin) edges of memories 6 and 7:
a 12 by 12 um square there draws 0.47 to 0.49 mW, about 3.3 W/mm2, against
0.15 to 0.27 W/mm2 elsewhere along that band. The nearest bumps of each net
stand 43 um away along the row, with nothing to the north.

These trials ran sign-off's own IR script of T48 (its power per instance,
its layer resistances) in a scratch folder, with other feed points or
another layout; they are not sign-off figures, and their scripts are not
committed. The layouts are T48's final database, T47's routed database
(denser M9 from the floorplan, its own routing, T48's powers by instance
name) and T49's grid ECO DEF.

.. list-table::
   :header-rows: 1

   * - Layout
     - M9
     - Bumps
     - VDD drop
     - VSS drop
   * - T48 (sign-off)
     - 1.8 um pairs every 10.8 um
     - 43.2 um
     - 1.24%
     - 1.34%
   * - T48
     - as T48
     - 43.2 um, rows 8 um further north
     - 1.14%
     - 1.30%
   * - T48
     - as T48, stripes widened to 2.0 um
     - 32.4 um
     - 0.84%
     - 1.01%
   * - T48
     - as T48
     - 32.4 um
     - 0.85%
     - 1.01%
   * - T47
     - 1.7 um pairs every 5.4 um
     - 43.2 um
     - 0.99%
     - 1.19%
   * - T47
     - 1.7 um pairs every 5.4 um
     - 32.4 um
     - 0.68%
     - 0.96%
   * - T49
     - 1.7 um pairs every 5.4 um (grid ECO)
     - 43.2 um
     - 0.96%
     - 1.10%
   * - T49
     - 1.7 um pairs every 5.4 um (grid ECO)
     - 32.4 um
     - 0.69%
     - 0.88%

Neither change closes the drop alone. The flow therefore lays the denser M9
on the finished layout, in the grid ECO stage (flow/lib/grid_eco.tcl), since
M9 carries no signal and the same pairs in the floorplan took the router on
another course in T47. The bump model goes to a 32.4 um pitch, power and
ground alternating, so that each net has a bump every 45.8 um on the
diagonal. The kit's M8 and M9 have the sheet resistance of M7 (0.4 ohm a
square in sign-off), where a production stack would have thick top metal,
so the bumps must stand closer than they would over thick metal; 32.4 um
lies within the range of fine-pitch micro-bumps, and it is a requirement on
the package (doc/integration.rst). Before T49's sign-off run, a scratch run
of sign-off's DRC deck on the north-east corner of T49's GDS (48.8 by 54.5
um) found nothing on M8, V8 or M9 but the V7.M8.AUX.2 markers that T48's
passing run shows as well. Three more windows were started beside it and
were stopped by the machine's memory limit before they ended, so sign-off's
drc check on T49 is the first to read the whole grid.
