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
