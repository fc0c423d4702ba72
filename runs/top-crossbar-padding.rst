Top merge crowding and the crossbar's padding
=============================================

Detailed routing of T22 left 4,235 violations at the centre of the merge.
The placed T22 holds 61,186 cells in the 140 x 100 um around the merge's
centre, at 82% of the area after repair. Most of them carry no module name:
7,300 OAI22, 4,400 AOI22 and 4,400 OAI221 cells are the sixteen lanes' 32:1
select trees of ``merge_crossbar``, next to 7,100 slew buffers and 6,500
timing buffers. The padding of ``u_merge.*`` by two sites, which T22
introduced, reached only the named registers and clock gates.

T23 to T31 ran floorplan and placement of the top on the partition's R7
views, in scratch folders, with every top port buffered and the scan wires
repaired (commit 5a3dcb4). Each was judged by the trial global route of the
placement stage and by the router's routability check, which routes a copy
of the placed design and counts the violations that a first detailed pass
would leave. T23 to T26 used the provisional layer table, T27 to T31 the
fitted one (commit 3214d3b).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placement WNS (ps)
     - Tightest trial route
     - Die over 100%
     - Judged first-pass violations
   * - T23
     - placement density 0.50, port buffers
     - +41.3
     - 123%
     - 2.1%
     - 23,412
   * - T24, T25
     - density 0.35 (T24 also asks the placer for routability)
     - -88.0
     - 121%
     - 2.1%
     - not run
   * - T26
     - density 0.25
     - -174.7
     - 120%
     - 2.2%
     - not run
   * - T27
     - T28 with each crossbar lane's registers in a row of boxes under the
       merge base, 40% of the way to its staging memory
     - -138.9
     - 132%
     - 2.9%
     - 33,915
   * - T28
     - T23 on the fitted layer table
     - +23.4
     - 127%
     - 2.4%
     - 29,308
   * - T29
     - T28, the crossbar's select logic padded by two sites
     - +9.8
     - 120%
     - 2.0%
     - 10,591
   * - T30
     - T28, the crossbar's select logic padded by three sites
     - +46.4
     - 120%
     - 1.6%
     - 5,024
   * - T31
     - T29, with the rank logic padded by two sites as well
     - -5.7
     - 120%
     - 2.1%
     - 10,917

A lower placement density spreads the whole strip, and the placer then
pulls the merge back together for timing: the tightest spot stays at 120%
and setup falls by 130 to 215 ps. T24 and T25 came out identical, so the
placer's routability option changes nothing here, and the flow does not
use it. A row of lane boxes (T27) made it worse, because the 1,504 held
record bits then cross every lane as one bus at the row's centre.

The padding that works is traced from the crossbar's lane registers back
through the logic to the registers before it (18,220 cells), since those
cells have no name to match. At three sites the merge's centre is no longer
the tightest spot; the worst places are now at 120% between the staging
memories, where the record and data lanes leave north. The flow keeps three
sites (T30).

T30 took the padding through the clock tree and routing: detailed routing
closed with no violation after routing and repair, the top's first clean
route. T33 repeats it on the committed flow and R9's views (route WNS -41.7
ps at the trace ready inputs, hold +1.0 ps, 0 violations).
