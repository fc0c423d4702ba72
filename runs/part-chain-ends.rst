Partition chain ends at their ports
===================================

The functional constraints time ``scan_in`` and ``scan_out`` against the
same 468 ps share of the top as the other partition ports, so each chain's
first and last flop must lie near its scan port. Up to P6 the chains were
columns of equal count, each a serpentine from the south edge to the north
edge, and all scan ports sat on the west edge between the trackers and the
beat buffers. A chain end was therefore anywhere from a few um to 170 um
from its port.

P7 changed nothing but the order in which the floorplan lists the west-edge
ports, which moved the scan ports by about one um each. Its worst path was a
chain end::

    -37.3  depth 5  stat_row_parity[7]$_DFF_P_/QN -> scan_out[15]
    -7.0   depth 4  g_channel[3].u_lane.lane_data[189]$_DFF_P_/QN -> scan_out[13]

The partition's slack thus hung on where placement happened to leave the
flop at the top of each column. The chains are now bands of rows with equal
counts. Each runs east along the lower half of its band and back west along
the upper half, so both ends lie at the west edge, and the stitching step
moves the band's ``scan_in`` and ``scan_out`` pins beside them (on M6 where
a beat buffer stands at the west edge and blocks M4).

.. list-table::
   :header-rows: 1

   * - Run
     - Chains
     - WNS (ps)
     - TNS (ps)
     - Worst scan port path (ps)
   * - P6
     - columns
     - -11.2
     - -11.2
     - above 0
   * - P7
     - columns, west ports listed again
     - -37.3
     - -85.0
     - -37.3
   * - P8
     - bands ending at the west edge
     - -22.4
     - -122.4
     - above 0

P8's worst paths are the check stage's syndrome trees (ten XOR levels from
the tap data registers) and a few output registers, all in the RTL's hands.
Its TNS is higher than P6's, spread over more of these paths, which shows
again how far placement alone moves them.

At the top, the partitions' scan ports now lie along their whole west edge,
and those of chain 0 at its foot. The top runs its functional budget on
them to its own scan pins at the die's west edge, which T5 misses by up to
488 ps at partition 3 (T4: 264 ps). No placement of the partition's scan
pins meets that budget beyond partition 0.
