Partition buffer channel width
==============================

The two channels between the beat-buffer columns are sized from the wires
that they carry. The floorplan counts the signal pins of the two buffers
whose pin edges face a channel (2 x 521), takes half of them as leaving
each end of the pin column, and divides by the vertical tracks of M3 and M5
(48.6 per um) times the share of those tracks that pin escapes may take::

    channel = (2 x 521 / 2) / (48.6 x share)

With a share of 0.5 the channel is 21.44 um, and the partition is 175.9 um
wide, against 149 um in the first estimate. P5 tried a share of 0.75, a
14.31 um channel, with everything else as in P4.

.. list-table::
   :header-rows: 1

   * - Run
     - Channel (um)
     - Core (um)
     - WNS (ps)
     - Overflow
     - Die above routing capacity
   * - P4
     - 21.44
     - 175.88 x 176.31
     - -14.7
     - 0
     - 24%, up to 133%
   * - P5
     - 14.31
     - 161.62 x 191.97
     - +17.2
     - 5,045
     - 41%, up to 194%

The narrow channel placed better, since the partition is taller and its
registers sit closer together, but the trial global route of P5 ended with
5,045 gcell edges short of tracks, worst over the west buffer column near
(10.3, 102.6) um. The wires from the buffer pins that cannot escape in the
channel turn onto M5 and M6 over the buffers, where every signal crossing
the north half of the partition already runs. The share stays at 0.5.

The wider partition costs die area at the top, whose outline is 2:1:
746 x 373 um against the first estimate of 634 x 317 um, with a strip of
194 um that the top's cells fill to 16% at synthesis. A detailed route of
the partition has not been run, so a channel between the two widths is not
ruled out.
