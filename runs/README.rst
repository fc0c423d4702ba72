Runs
====

Each row is one run of the flow at full size, from the RTL of the day. Setup
figures are at the SS corner in the functional mode, with wires estimated
from placement, against the constraints' 5% derates and 22 ps of
uncertainty. Clocks are ideal up to placement and propagated after the
clock tree. Hold is timed at FF once the tree exists. DRC is the router's violation count
after detailed routing, and reads not run before it.
Overflow is the global router's count of gcell edges short of tracks on a
trial route of the placed design. Area is the standard-cell area (cells,
buffers and taps, without macros). Runs that decided something have a
record in this folder, named in the last column by its title.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - P1
     - tra_part
     - place
     - -26.3
     - -40.4
     - not run
     - not run
     - not run
     - 10,924
     - Partition utilization allowance
   * - P2
     - tra_part
     - place (check failed)
     - -14.3
     - -25.3
     - not run
     - 0
     - not run
     - 10,859
     - Partition utilization allowance
   * - P3
     - tra_part
     - place
     - -43.3
     - -461.5
     - not run
     - 0
     - not run
     - 10,864
     - Partition chain stitching and placement order
   * - P4
     - tra_part
     - place
     - -14.7
     - -14.7
     - not run
     - 0
     - not run
     - 10,857
     - Partition chain stitching and placement order
   * - P5
     - tra_part
     - place (trial)
     - +17.2
     - 0.0
     - not run
     - 5,045
     - not run
     - 11,015
     - Partition buffer channel width
   * - P6
     - tra_part
     - place
     - -11.2
     - -11.2
     - not run
     - 0
     - not run
     - 10,859
     -
   * - P7
     - tra_part
     - place
     - -37.3
     - -85.0
     - not run
     - not recorded
     - not run
     - 10,862
     - Partition chain ends at their ports
   * - P8
     - tra_part
     - place
     - -22.4
     - -122.4
     - not run
     - 0
     - not run
     - 10,859
     - Partition chain ends at their ports
   * - P9
     - tra_part
     - place
     - -4.7
     - -4.7
     - not run
     - 8
     - not run
     - 10,857
     -
   * - P10
     - tra_part
     - place
     - -5.2
     - -11.4
     - not run
     - 0
     - not run
     - 10,848
     -
   * - P11
     - tra_part
     - place
     - -31.1
     - -4,186
     - not run
     - 0
     - not run
     - 11,253
     - Top paths and record transport after the merge rework
   * - P12
     - tra_part
     - place
     - -17.2
     - -1,971
     - not run
     - 0
     - not run
     - 11,233
     - Top paths and record transport after the merge rework
   * - P13
     - tra_part
     - place
     - +27.6
     - 0.0
     - not run
     - 1
     - not run
     - 9,817
     - Top placement guides for the named stages
   * - C1
     - tra_part
     - clock tree
     - -106.6
     - -1,494
     - +2.1
     - not run
     - not run
     - 12,054
     - First partition clock tree
   * - C2
     - tra_part
     - clock tree
     - -124.1
     - -661.4
     - +6.1
     - not run
     - not run
     - 12,075
     - First partition clock tree
   * - C3
     - tra_part
     - clock tree (trial)
     - -122.7
     - -1,569
     - -142.2
     - not run
     - not run
     - 12,356
     - First partition clock tree
   * - T1
     - tra_top
     - place (check failed)
     - -266.7
     - -51,935
     - not run
     - 8,752
     - not run
     - 26,069
     - Top partitions on a common track grid
   * - T2
     - tra_top
     - place (check failed)
     - -264.4
     - -50,589
     - not run
     - 30
     - not run
     - 25,923
     - Top partitions on a common track grid
   * - T3
     - tra_top
     - place (check failed)
     - -261.4
     - -56,255
     - not run
     - 11,613
     - not run
     - 23,639
     - Top trace register band
   * - T4
     - tra_top
     - place (check failed)
     - -264.0
     - -49,459
     - not run
     - 0
     - not run
     - 23,324
     - Top trace register band
   * - T5
     - tra_top
     - place (check failed)
     - -488.2
     - -73,167
     - not run
     - 0
     - not run
     - 23,301
     - Partition chain ends at their ports
   * - T6
     - tra_top
     - place (check failed)
     - -498.5
     - -115,722
     - not run
     - 0
     - not run
     - 26,790
     - Top worst paths after placement
   * - T7
     - tra_top
     - place (check failed)
     - -555.1
     - -549,575
     - not run
     - 0
     - not run
     - 21,531
     - Top worst paths after placement
   * - T8
     - tra_top
     - place
     - -154.3
     - -142,091
     - not run
     - 0
     - not run
     - 21,588
     - Top paths and record transport after the merge rework
   * - T9
     - tra_top
     - place
     - -166.4
     - -95,173
     - not run
     - 0
     - not run
     - 21,901
     - Top paths and record transport after the merge rework
   * - T10
     - tra_top
     - place
     - -10.2
     - -20.2
     - not run
     - 0
     - not run
     - 26,877
     - Top placement guides for the named stages
   * - T11
     - tra_top
     - place
     - -91.0
     - -3,206
     - not run
     - 0
     - not run
     - 27,897
     - Top placement guides for the named stages
   * - T12
     - tra_top
     - place (trial)
     - -324.2
     - -175,847
     - not run
     - 297,314
     - not run
     - 30,035
     - Top placement guides for the named stages
   * - T13
     - tra_top
     - place
     - -45.5
     - -1,263
     - not run
     - 0
     - not run
     - 28,676
     - Top placement guides for the named stages
   * - T14
     - tra_top
     - place
     - -6.7
     - -13.9
     - not run
     - 0
     - not run
     - 28,927
     - Top placement guides for the named stages
   * - S12
     - tra_part
     - place (depth 12)
     - -9.8
     - -509.0
     - not run
     - 0
     - not run
     - 9,797
     - Partition depth against the total cell count
   * - S16
     - tra_part
     - place (depth 16)
     - -5.5
     - -31.5
     - not run
     - 0
     - not run
     - 10,253
     - Partition depth against the total cell count
   * - S18
     - tra_part
     - place (depth 18)
     - -6.0
     - -67.0
     - not run
     - 1
     - not run
     - 10,557
     - Partition depth against the total cell count
   * - S20
     - tra_part
     - place (depth 20)
     - -5.6
     - -69.5
     - not run
     - 0
     - not run
     - 10,765
     - Partition depth against the total cell count
   * - S24
     - tra_part
     - place (depth 24)
     - -17.2
     - -1,971
     - not run
     - 0
     - not run
     - 11,233
     - Partition depth against the total cell count
   * - C-a6b7604
     - tra_part
     - place (CI)
     - +27.6
     - 0.0
     - not run
     - not recorded
     - not run
     - 9,817
     - repeats P13
   * - C-a6b7604
     - tra_top
     - place (CI)
     - -10.5
     - -19.1
     - not run
     - not recorded
     - not run
     - 27,698
     - Top placement guides for the named stages
   * - R2
     - tra_part
     - route
     - +4.3
     - 0.0
     - +6.0
     - 0
     - 0
     - 11,388
     - 
   * - R3
     - tra_part
     - route
     - +0.4
     - 0.0
     - +6.1
     - 0
     - 0
     - 11,669
     - 
   * - R4
     - tra_part
     - final (GDS)
     - +0.8
     - 0.0
     - +6.1
     - 0
     - 0
     - 11,621
     - 
   * - T15
     - tra_top
     - clock tree
     - -43.5
     - -1,544.6
     - -32.8
     - 0
     - not run
     - 29,890
     - 
   * - T16
     - tra_top
     - clock tree (stopped)
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - not recorded
     - 
   * - T17
     - tra_top
     - global route (stopped)
     - -50.3 (tree)
     - -1,883.2 (tree)
     - -22.1 (tree)
     - 244,581
     - not run
     - 30,321 (tree)
     - 

   * - R5
     - tra_part
     - final (GDS)
     - +6.4
     - 0.0
     - +6.1
     - 0
     - 0
     - 11,569
     - Partition sign-off
   * - R6
     - tra_part
     - route (stopped)
     - +13.6
     - 0.0
     - -57.1
     - 0
     - 0
     - 11,651
     - 
   * - R7
     - tra_part
     - final (GDS)
     - +5.7
     - 0.0
     - +6.1
     - 0
     - 0
     - 11,465
     - Partition sign-off
   * - T18
     - tra_top
     - place
     - -82.8
     - -1,051.1
     - not run
     - 0
     - not run
     - 27,853
     - Top port paths after the clock tree
   * - T19
     - tra_top
     - clock tree
     - -86.3
     - -5,949.8
     - -5.2
     - 0
     - not run
     - 29,915
     - Top port paths after the clock tree
   * - T20
     - tra_top
     - clock tree
     - -104.7
     - -218,378.5
     - -50.7
     - 0
     - not run
     - 31,199
     - Top port paths after the clock tree
   * - T21
     - tra_top
     - global route (stopped)
     - -77.9 (tree)
     - -20,432.0 (tree)
     - -33.0 (tree)
     - 0
     - not run
     - 31,456 (tree)
     - Top port paths after the clock tree
   * - T22
     - tra_top
     - final (GDS), not clean
     - -75.7 (tree)
     - -25,514.9 (tree)
     - -0.4 (tree)
     - 0
     - 4,235
     - 31,381
     - Top sign-off
   * - R8
     - tra_part
     - final (GDS)
     - +36.8
     - 0.0
     - +6.4
     - 0
     - 0
     - 11,272
     - Partition port-register skew
   * - R9
     - tra_part
     - final (GDS)
     - +27.4
     - 0.0
     - +6.3
     - 0
     - 0
     - 11,304
     - Partition port-register skew
   * - R11
     - tra_part
     - final (GDS)
     - +14.3
     - 0.0
     - +6.5
     - 0
     - 0
     - 11,214
     - Partition sign-off
   * - T23
     - tra_top
     - place
     - +41.3
     - 0.0
     - not timed
     - 0
     - not run
     - 30,032
     - Top merge crowding and the crossbar's padding
   * - T24, T25
     - tra_top
     - place
     - -88.0
     - -6,824.5
     - not timed
     - not read
     - not run
     - 30,799
     - Top merge crowding and the crossbar's padding
   * - T26
     - tra_top
     - place
     - -174.7
     - -75,358.9
     - not timed
     - not read
     - not run
     - 31,337
     - Top merge crowding and the crossbar's padding
   * - T27
     - tra_top
     - place
     - -138.9
     - -34,573.4
     - not timed
     - not read
     - not run
     - 30,270
     - Top merge crowding and the crossbar's padding
   * - T28
     - tra_top
     - place
     - +23.4
     - 0.0
     - not timed
     - 0
     - not run
     - 30,109
     - Top merge crowding and the crossbar's padding
   * - T29
     - tra_top
     - place
     - +9.8
     - 0.0
     - not timed
     - 0
     - not run
     - 31,025
     - Top merge crowding and the crossbar's padding
   * - T30
     - tra_top
     - route
     - -71.9
     - -19,778.4
     - +1.7
     - 0
     - 0
     - 33,133
     - Top merge crowding and the crossbar's padding
   * - T31
     - tra_top
     - place
     - -5.7
     - -18.0
     - not timed
     - 0
     - not run
     - 31,008
     - Top merge crowding and the crossbar's padding
   * - T32
     - tra_top
     - clock tree
     - -61.4
     - -17,339.9
     - -20.1
     - not read
     - not run
     - 32,913
     - Top merge crowding and the crossbar's padding
   * - T33
     - tra_top
     - final (GDS)
     - -41.7
     - -5,987.3
     - +1.0
     - 0
     - 0
     - 33,716
     - Top sign-off
   * - T34
     - tra_top
     - final (GDS)
     - -41.7
     - -5,987.3
     - +1.0
     - 0
     - 0
     - not read
     - Top sign-off
   * - T35
     - tra_top
     - final (GDS)
     - -39.1
     - -6,059.4
     - +4.0
     - 0
     - 0
     - 33,591 (route)
     - Top sign-off
   * - T36
     - tra_top
     - final (GDS)
     - -39.2
     - not kept
     - +6.0
     - not kept
     - 0
     - not kept
     - Top crossing hold
   * - T37
     - tra_top
     - cts (scratch)
     - not kept
     - not kept
     - not kept
     - not run
     - not run
     - not kept
     - Top crossing hold
   * - T38
     - tra_top
     - cts (scratch)
     - -33.2
     - not kept
     - +5.7
     - not run
     - not run
     - not kept
     - Top crossing hold
   * - T39
     - tra_top
     - stopped with the machine
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - Top crossing hold
   * - T40
     - tra_top
     - final (GDS)
     - -11.6
     - -905.9
     - +1.9
     - 0
     - 0
     - 32,821 (route)
     - Top crossing hold
   * - T41
     - tra_top
     - final (GDS)
     - -11.6
     - -905.9
     - +6.8 (FF alone)
     - 0
     - 0
     - 32,821 (route)
     - Top crossing hold
   * - T42
     - tra_top
     - final (GDS)
     - -8.2
     - -29.3
     - +6.1 (+7.0 FF alone)
     - 0
     - 0
     - 32,369 (route)
     - Top sign-off
   * - T43
     - tra_top
     - final (scratch)
     - not kept
     - not kept
     - +6.1 (shift)
     - 0
     - 0
     - not kept
     - Top sign-off
   * - T44
     - tra_top
     - final (GDS)
     - -8.2
     - -29.3
     - +6.1 (+7.0 FF alone, +6.1 shift)
     - 0
     - 0
     - 32,369 (route)
     - Top sign-off
   * - T45
     - tra_top
     - final (GDS)
     - +6.0
     - 0.0
     - +6.1 (+6.2 FF alone, +5.4 shift)
     - 0
     - 0
     - 32,695 (route)
     - Top sign-off, runs/top-ir-trials.rst
   * - T46
     - tra_top
     - final (GDS)
     - +6.0
     - 0.0
     - +6.1 (+14.3 FF alone, +6.1 shift)
     - 0
     - 0
     - 32,695 (route)
     - Top sign-off, runs/top-ir-trials.rst
   * - T47
     - tra_top
     - route (stopped in the shift-hold stage)
     - -90.5
     - -2,611.3
     - +0.2
     - 0
     - 3
     - 32,572 (route)
     - runs/top-ir-trials.rst
   * - T48
     - tra_top
     - final (GDS)
     - +13.0 (setup ECO)
     - 0.0
     - +6.1 (+14.3 FF alone, +6.1 shift)
     - 0
     - 0
     - 32,695 (route)
     - Top sign-off
   * - T49
     - tra_top
     - grid ECO (GDS)
     - +13.0 (setup ECO)
     - 0.0
     - +6.1 (+14.3 FF alone, +6.1 shift)
     - 0
     - 0
     - 32,695 (route)
     - Top sign-off, runs/top-ir-trials.rst
   * - T50
     - tra_top
     - grid ECO (GDS)
     - +13.0 (port clock)
     - 0.0
     - +6.1 (+14.3 FF alone, +6.2 shift)
     - 0
     - 0
     - 32,695 (route)
     - Top sign-off
   * - T51a
     - tra_top
     - global route (scratch)
     - -102.8
     - -23,167.0
     - +0.3
     - 0 (initial route)
     - not run
     - 33,382
     - Top global route repair
   * - T51b
     - tra_top
     - global route (scratch)
     - +3.5
     - 0.0
     - -17.5
     - 0 (initial route)
     - not run
     - 32,944
     - Top global route repair
   * - T51
     - tra_top
     - grid ECO (GDS, separate checkout)
     - +2.4 (port clock)
     - 0.0
     - +2.8 (port clock), +6.3 shift
     - 0
     - 0
     - 33,501 (route)
     - Top global route repair
   * - T52
     - tra_top
     - grid ECO (GDS)
     - +13.0 (port clock)
     - 0.0
     - +6.1 (+6.2 shift)
     - 0
     - 0
     - 32,695 (route)
     - Top port clock registers
   * - R12
     - tra_part
     - final (GDS)
     - +12.1 (route)
     - 0.0
     - +6.0
     - 2
     - 0
     - 11,459
     - Repairs laid out at both levels
   * - T53a
     - tra_top
     - place
     - -97.9
     - -86,296.9
     - not run
     - not read
     - not run
     - 32,152 (place)
     - Repairs laid out at both levels
   * - T53b
     - tra_top
     - clock tree (failed legalizing)
     - -133.5 (place)
     - -42,106.5
     - not run
     - not read
     - not run
     - 31,276 (place)
     - Repairs laid out at both levels
   * - T53c
     - tra_top
     - clock tree (failed legalizing)
     - -101.8 (place)
     - -10,544.0
     - not run
     - not read
     - not run
     - 31,422 (place)
     - Repairs laid out at both levels
   * - T53d
     - tra_top
     - place (no strips)
     - -57.8
     - -4,340.5
     - not timed
     - 2
     - not run
     - 31,505 (place)
     - Repairs laid out at both levels
   * - T53e
     - tra_top
     - clock tree (1 um strips, stopped in routing)
     - -110.5 (clock tree)
     - -45,608.0
     - +0.8
     - 1
     - not run
     - 33,627 (clock tree)
     - Repairs laid out at both levels
   * - T53
     - tra_top
     - grid ECO (GDS)
     - -95.8 (port clock)
     - -19,564.8 (route)
     - +4.8 (+6.2 shift)
     - 12
     - 0
     - 33,783 (route)
     - Repairs laid out at both levels
   * - R13
     - tra_part
     - final (GDS)
     - +12.1 (route)
     - 0.0
     - +6.3
     - 0
     - 0
     - 13,655
     - Stall room and the merge's timing
   * - T54
     - tra_top
     - grid ECO (GDS)
     - -126.6 (port clock)
     - -35,450.6 (route)
     - +1.9 (+6.1 shift)
     - 0
     - 0
     - 34,281 (route)
     - Stall room and the merge's timing
   * - T55
     - tra_top
     - place (stopped in the clock tree)
     - -98.9
     - -14,525.3
     - not timed
     - 0
     - not run
     - 31,643 (place)
     - Stall room and the merge's timing
   * - T56
     - tra_top
     - clock tree (stopped)
     - -324.3 (clock tree)
     - -346,133.0
     - +1.1
     - 0
     - not run
     - 33,338 (clock tree)
     - Stall room and the merge's timing
   * - T57
     - tra_top
     - clock tree
     - -179.7 (clock tree)
     - -161,645.1
     - +0.9
     - 0
     - not run
     - 33,421 (clock tree)
     - Stall room and the merge's timing
   * - T58
     - tra_top
     - clock tree (stopped in routing)
     - -114.3 (clock tree)
     - -82,666.7
     - +1.2
     - 0
     - not run
     - 34,327 (clock tree)
     - Stall room and the merge's timing
   * - T59
     - tra_top
     - global route (stopped in detailed routing)
     - -212.8 (global route)
     - -109,571.8
     - -12.3
     - 0
     - not run
     - 33,789 (global route)
     - Stall room and the merge's timing
   * - T60
     - tra_top
     - route
     - -221.2
     - -52,900.7
     - +2.6
     - 0
     - 0
     - 34,891 (route)
     - The merge's timing on R13
   * - T61
     - tra_top
     - route
     - -147.4
     - -33,616.8
     - -3.8
     - 0
     - 2
     - 34,992 (route)
     - The merge's timing on R13
   * - T62
     - tra_top
     - clock tree (stopped)
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - not timed
     - The merge's timing on R13
   * - T63
     - tra_top
     - route
     - -241.1
     - -52,015.3
     - +4.5
     - 0
     - 1
     - 33,281 (route)
     - The merge's timing on R13
   * - T64
     - tra_top
     - place (stopped)
     - -238.2
     - -252,973.6
     - not timed
     - 0
     - not run
     - 31,046 (place)
     - The merge's timing on R13
   * - T65
     - tra_top
     - route
     - -184.0
     - -34,521.1
     - -0.8
     - 0
     - 1
     - 34,943 (route)
     - The merge's timing on R13
   * - T66
     - tra_top
     - clock tree (stopped)
     - -104.0 (clock tree)
     - -27,609.3
     - +1.0
     - 0
     - not run
     - 34,109 (clock tree)
     - The merge's timing on R13
   * - T67
     - tra_top
     - place (stopped)
     - -233.8
     - -219,854.5
     - not timed
     - 0
     - not run
     - 31,405 (place)
     - The merge's timing on R13
   * - T68
     - tra_top
     - global route repair (stopped in routed repair)
     - -62.5 (global route)
     - -12,547.3
     - -20.3 (global route)
     - 613 (after repair)
     - 51
     - 34,240 (global route)
     - Top setup closed by repair at global route
   * - T69
     - tra_top
     - route (did not close)
     - -64.5 (global route)
     - -1,453.7
     - -27.6 (global route)
     - 5,166 (after repair)
     - 1,599
     - 35,249 (global route)
     - Top setup closed by repair at global route
   * - T72
     - tra_top
     - final (scratch)
     - +5.0 (port clock)
     - 0.0
     - +6.1 (+6.1 shift)
     - 231 (after repair)
     - 0
     - 34,728 (route)
     - Top setup closed by repair at global route
   * - T73
     - tra_top
     - grid ECO (GDS)
     - +5.0 (port clock)
     - 0.0
     - +6.1 (+6.1 shift)
     - 231 (after repair)
     - 0
     - 34,728 (route)
     - Top setup closed by repair at global route
   * - T74
     - tra_top
     - grid ECO (GDS)
     - +5.6 (threshold swap)
     - 0.0
     - +4.4 (+6.2 shift)
     - 231 (after repair)
     - 0
     - 34,728 (route)
     - Top setup closed by repair at global route
   * - T75
     - tra_top
     - grid ECO (GDS)
     - +6.0 (clock spread)
     - 0.0
     - +6.2 (+6.1 shift)
     - 231 (after repair)
     - 0
     - 34,728 (route)
     - Top VSS drop at the trace band's clock buffers
   * - T76
     - tra_top
     - grid ECO (scratch)
     - +5.6 (clock spread)
     - 0.0
     - +6.2 (+6.1 shift)
     - 231 (after repair)
     - 0
     - 34,728 (route)
     - Top VSS drop at the trace band's clock buffers

P6 repeats P4 after the chain ordering code was rewritten to the same rule.
Cells that tie in x now take another order within a band, and the chains
differ in a few places, so the 3.5 ps between P4 and P6 is the spread to
expect between runs that should be alike.

P9 and T6 ran the RTL of both levels as it stood when the committed
constraints first matched it, and P10 and T7 the RTL of a few minutes later.
C1 was built on P6, C2 and C3 on P8. The top runs T1 to T5 used the RTL of
the top while it was still being written, and a copy of the top's functional
constraints in which the control clock is defined on the driver of
``ctrl_clk_out``, because the committed constraints named a clock-mux
instance that this RTL did not have yet. Their figures show the floorplan at
work, not the top's timing.

P11 and T8 ran the partition RTL of the moment and the top's RTL as
committed with the shorter merge decision cycle. T8 is the first top run
with 20 chains and gated scan outputs, and the first whose floorplan check
passes. P12 and T9 repeat them with the partition RTL as committed with the
split check, TRCD and lane paths. S12 to S24 are a sizing study on the partition RTL as committed
with the split check, TRCD and lane paths, each built in a folder of its
own with the depth given on the command line. In all of them the trial
route's overflow is the Total column of the final congestion report.

C-a6b7604 is the CI run of that commit in a clean clone: the top RTL then
had the record staging fix, which moved its placement from T14's -6.7 ps to
-10.5 ps with 216,610 cells.

P13 rebuilt the partition from its RTL as committed at ``PENDING_DEPTH`` 12,
and T10 to T14 placed the top's RTL as committed with the data-lane slices
and the named stages on P13's views. T13 and T14 also have ``trace_out``
without its unused pass-through branch, which left synthesis at the same
132,854 cells. T10 has no placement guides. T11 to T14
try sets of guides for the named stages, and T14's set is the one the flow
keeps. T12 is a trial of a guide for the merge queues that the flow does not
keep.

R2 routed the partition with the lane band and the narrower pin share of
its buffer channels, on the RTL of commit 5d83cfd; its views clocked T15.
R3 added a buffer at every port, the scan-enable buffer names apart from
their nets, the swap of slow tree buffers and a repair allowance of 0.26,
which took the routed utilization from 69.2% to 67.0%. The partition's
second whole sign-off run read R3's layout. R4 adds the power grid without a
macro halo, the register files' denser straps and 5 ps of setup margin at
routing. Its whole sign-off run passed 27 checks and failed IR drop alone
(1.051% on VDD), as runs/part-signoff.rst shows.
T15 is the top's first clock tree, an H-tree from the west port, with 703
ps of insertion at SS; T16 stopped in the tree stage on the port buffer that
placement had put on ``ctrl_clk_out``.
T17 rebuilt the top on R4's views with the forwarded control clock kept off
the port buffers. Its tree reached 671 ps of insertion at SS with port
registers within 18 ps of the mean, but global routing stopped with 244,581
overflowing gcell edges at the merge, whose nets cross into the band of
record staging SRAMs along the north edge.

R5 is R4 with the partition's M5 straps every 2.7 um; its figures are from
the flow, and its IR drop (0.858%) from an ``ir`` run of its own. R6 added a
hold margin of 30 ps on the tap inputs for the top's sake, and hold repair
ran out of room beside the tap registers, so the margin went and the top's
tree leads the partitions' clock instead. R7 is the partition with each
stage's own setup margin and the shift-hold stage (shift hold -25.5 ps
before, +6.1 ps after), and had the fourth whole sign-off run.

T18 to T20 ran in a scratch folder on R4's views, with trial forms of the
trace slice, and T21 in the build folder on R7's views with the slice as
committed in f35613b. T21's routing stage stopped at the incremental global
route after repair against the global routes had put 240,703 buffers on the
top (GRT-0232 at the staging memories, as in T17); the top now leaves
repair to the routed wires.

T22 is T21 with the merge's cells padded by two sites and no repair against
the global routes. Its placement read +23.7 ps and its trial route found the
merge's centre at 129% of what detailed routing can fill (146% in T21).
Detailed routing stopped with 4,235 violations after repair, 1,058 of them
shorts, and extraction refused the layout (RCX-0577), so the routing stage's
slack is not timed, the shift-hold stage did not run and the final stage
filled the routed database as it stood. It had the top's first whole
sign-off run.

R8 and R9 rebuild the partition from R7's placement with the leaves of its
port registers balanced in the clock tree stage, to within 15 ps of the
mean at SS in R8 and 10 ps in R9. Each had a sign-off run of the clocks,
slack and electrical checks alone. Both were built with the provisional
layer table of commit 3d54928, before the fitted one.

T23 to T32 ran in scratch folders on R7's views, with a buffer at every top
port and the scan wires repaired, to find why the merge did not route (see
the record). T30, with the crossbar's select logic padded by three sites,
is the top's first layout that detailed routing closes: no violation after
routing and repair. Its setup misses only at the trace ready inputs (-71.9
ps) and on paths between the control registers and the statistics counters
(-46.1 ps). With its extraction read through a SPEF file, the partitions'
registers sit 16 to 21 ps ahead of the strip's mean at SS and 18 to 22 ps
at FF, against the 35 ps that the tree aimed at, and the trace registers
within 18 ps of it. T32 is T30's placement with clock gates of up to 24
close registers driving them without a tree of their own. Their clocks then
come later and the ready paths gain 15 ps, but the trace registers spread to
34.6 ps at FF, so the flow does not keep it.

T33 is the top as committed at d7e0941 with the flow's thread counts, on
R9's views, in a scratch folder: 0 router violations after routing and
repair, setup -41.7 ps at the trace ready inputs and -33.2 ps from the
control registers to the statistics counters, hold +1.0 ps, and shift hold
+6.1 ps after the shift-hold stage (-134.1 ps before). Its final database
and GDS, with R9's, were copied into the build folder for the top's second
whole sign-off run.

T34 is T33's routed database through the shift-hold stage that also
repairs slews in shift: 1,155 buffers on 1,026 nets, no slew or
capacitance violator left in shift, and shift hold +6.1 ps. T35 rebuilds
the top from T33's placement with the divider's branch given sixteen
rounds: the control registers end 3.3 ps from the core mean at SS (84 ps
ahead in T33), routing closes with 0 violations, and the worst routed
setup is -39.1 ps at the trace ready inputs, the control-to-counter paths
no longer among them. Its shift-hold stage went from -112.5 to +6.6 ps of
shift hold with 12,827 buffers, since the 6 ps margin pads every scan path
below it. Neither has had a sign-off run; their figures are the flow's.

R11 is the partition rebuilt with the fitted layer table and with the DC
clock gates barred, and its sixth whole sign-off run passes
(runs/part-signoff.rst). Two builds of R11 from the same commits gave the
same final DEF. T36 to T41 are the top on R11's views. Their record is
runs/top-crossing-hold.rst. T36 is the top as committed before the trace
gates were clocked late. T37 and T38 tried two ways of clocking the trace
slices' gates late on T36's placement, in a scratch folder, through the
clock tree stage only: T37 balanced each small gate's subtree again and
left the port registers -25 to +85 ps from their mean, and T38 (the one
kept) moved each small gate's tree ahead of its clock pin. T39 was the
first full build with it and stopped when its machine was shut down. T40
adds the skid gate's enable change and the fast-hold stage, and T41 is T40's
routed database through the corrected fast-hold stage. For T41 the hold
column gives the fast-hold stage's figure at FF with the crossings timed.

T42 rebuilds the top from its floorplan with the M8 straps under the bump
rows (commit c15eb35). Sign-off's power and IR checks alone on it read
13.065% of drop on VDD and 15.237% on VSS, against 42.9% and 34.0% on T40
(runs/top-signoff.rst).

T43 ran the shift-hold stage on T41's fast-hold database, in a scratch
folder, with the functional ports' nets kept out of its repair; its
sign-off slack run did not end. T44 is the top rebuilt from commit 9babbcc
with that form of the stage and a second shift-hold pass for the scan
enable's slews: through routing it is T42 again (same figures). Sign-off's
slack, electrical and clock checks alone on it (``--only
slack,electrical,clocks``, in a separate checkout) ended the first two
before the run was stopped (runs/top-signoff.rst). T45 is the top rebuilt
from its floorplan with the partition's supply pins cut into pieces, the
filled grid above M6 and the staging memories' grids without a halo
(commit 66f4e45), and with the shift-hold stage of commits ec8a90f and
97da0cf, which repairs hold on any net with every placed cell kept at its
size, then the scan wires' slews, with a 25% margin, with the functional
nets kept. It is the build of commit 97da0cf.

T46 is T45 up to routing (the same databases), followed by the fast-hold
stage at a 14 ps margin (78 cells), the new test clock stage, which moves the
clock mux's test input onto the divider's branch behind four delay buffers,
and the shift-hold stage, which at the top now opens only the 4,636 nets
whose loads are all scan pins. It is the build of commit b956c89. Two trial
builds came before it, in a separate checkout. The first moved the test
input inside the clock tree stage; the tree and every stage after it then
came out differently: routing ended at -29.3 ps, and its final database had
559 failing endpoints at SS, on the trace gates' enables and in the merge. The move therefore became
a stage of its own on the routed database. In the second, the shift-hold
stage's slew repair put a 53 ps long-wire buffer (``max_length207039``) on a
merge queue register's output that also fed the next scan input, and 80
endpoints of ``u_merge.u_rank.rank`` missed by up to 33.3 ps at SS, so that
stage now leaves nets with functional loads alone. In the flow's own timing of
T46's final database on its extracted wires, no endpoint misses setup at SS,
the core-to-control crossing has +122.9 ps (-41.8 ps in T45), the
control-to-core crossing +26.5 ps, and hold at FF is +6.1 ps overall and
+15.2 ps on the crossings.

T47 is T46's flow with M9 pairs every 5.4 um, built in a separate checkout
and stopped after routing. It placed exactly as T46 and its clock tree stage
gave the same figures, but routing took another course (runs/top-ir-trials.rst),
so the grid was taken back out of the flow.

T48 is T46 with the setup ECO stage after the test clock stage: sign-off on
T46 read -0.6 ps at SS on three record gates' enables behind
``trace_rec_ready[13]``, which the flow read at +6.0 ps, and the stage
repaired setup to 12 ps with 11 cells (+13.0 ps in the flow, hold +6.1 ps,
no router violation). It is the build of commit f87310a.

T49 is T48 with the grid ECO stage after the final one, which lays M9 again
as 1.7 um pairs every 5.4 um with their via arrays to M8, in place of the
floorplan's 1.8 um pairs every 10.8 um (146 stripes and 10,585 vias taken
off, 290 stripes and 21,025 vias laid), with the bump model at a 32.4 um
pitch (runs/top-ir-trials.rst). Every stage up to the final one is T48's:
the flow of commit dd1a763, rebuilt from synthesis in a separate build
folder, gave T48's final DEF to the byte (0bcb8924), and so T48's timing,
area and router figures. Its grid ECO DEF is 2ab53db9. It is the build of
commit dd1a763.

T50 is T49 with the port clock stage after the setup ECO stage. On T49's
sign-off extraction the ungated valid, skid and epoch registers of lanes 12
to 14 came 31.8 ps before the top's mean at SS, against the 30 ps window of
port registers (runs/top-signoff.rst, ninth run). The stage extracts the
routed top, reads the trace registers against the mean of the 31,681 core
registers, and puts each leaf's registers that lie over 15 ps ahead at
either corner behind one delay buffer of their own. On the flow's
extraction it moved 13 registers on five leaves behind five BUFx4 and took
the port registers from -27.2 to +30.1 ps to -12.9 to +30.1 ps at SS, and
from -21.0 to +15.0 ps to -13.7 to +15.0 ps at FF. The edit cost hold
(-7.4 ps at the skid register of data lane 12), which the stage's routed
repair restored to +6.1 ps with 7 hold buffers and 9 resized cells, and 2
buffers kept setup at +13.0 ps. The stages before it gave T49's databases to
the byte (fast hold, test clock and setup ECO DEFs compared), since only
comments and the new stage's setting changed in their inputs. Its final DEF is 00a7cd08 and its grid ECO DEF 565a2511.

T51a, T51b and T51 try repair at global route on the top, whose clock tree
and global route stages read 41.8 and 93.0 ps below T50's sign-off
(doc/correlation.rst). Both trials start from T50's clock tree database and
stop after the global route stage, in scratch folders. T51a runs the
partition's repair there (design rules, setup, then hold): repair_design
found 12,539 long wires and buffered 41,349 nets, after which the setup
repair started from -968.3 ps, reached -19.3 ps, and lost it again to the
hold repair (-136.2 ps), so the stage ended at -102.8 ps with about 28,000
cells more. T51b runs setup repair alone::

    global_route  WNS -83.2 ps (T50, no repair)  ->  +3.5 ps (T51b), 63 cells added, 5 gcell edges one track over

T51 is the whole top built with T51b's global route repair and with the
port clock stage taking its port registers from the timed paths to and
from the trace ports (5,200 registers, as flat timing counts them, against
5,194 through buffers alone). It was built in a separate checkout and is
not in the committed flow. Its floorplan, placement and clock tree DEFs
equal T50's. After detailed routing, setup on extracted wires read +17.6 ps
where T50 read -211.4 ps, and the routing stage ended at +6.9 ps with 0
violations, so its global route stage (+3.5 ps with its 5 ps margin) would
sit 6.3 ps below T50's sign-off. The port clock stage moved 14 registers on
five leaves, the skid register of data lane 14 among them, to -12.6 to
+32.8 ps at SS. The ECO stages ended worse than T50's, though: the setup ECO
stage stopped at +2.4 ps (T50: +13.0 ps) on the ready inputs into the data
lanes' clock gate enables, judging further steps not worth their area, and
SLVT rose to 27.6% of logic cells (19.8% in T50) from the global route
repair's Vt swaps. T51 has not been signed off, so T50 stays the signed
layout. Its final DEF is 745afe5f and its grid ECO DEF 2717f04a.

T52 is T50 with the port clock stage taking its port registers from the
timed paths to and from the trace ports, as T51's did, and nothing else.
Every stage before it was kept from T50's build, since only the stage's
script changed. The stage moved 14 registers on the same five leaves, now with the
skid register of data lane 14 behind its leaf's delay buffer, and ended as
T50's did (setup +13.0 ps, hold +6.1 ps, port registers -12.9 to +30.1 ps
at SS over 5,200 registers). A sign-off run of the parasitics check alone
(``--only parasitics --out build/signoff/tra_top.t52p``) wrote its
extraction; the check's own verdict, which times every mode and corner, had
not come when this record was written. Flat timing on that extraction with
the partition's eighth run reads every net annotated and passes with no
spread miss::

                         T50             T52
    trace registers SS   -37.9 .. +26.0  -17.5 .. +26.0 ps  (limit 30)
    trace registers FF   -26.2 .. +16.0  -16.7 .. +16.0 ps
    setup SS / FF        +5.0 / +127.2   +3.9 / +127.2 ps
    hold SS / FF         +6.4 / +4.8     +6.4 / +4.8 ps
    tap hold FF          +7.7            +7.7 ps
    trace setup SS       +22.0           +20.9 ps

T52 is what the committed flow now builds. Its whole sign-off has not been
run, so the sign-off figures in the README stay T50's. Its final DEF is
88b93a85 and its grid ECO DEF 869b0a1f.

R12 and T53 lay out the repaired RTL of commits 112fb77 and b991135 with the
core reset bounds of commit f46d8ee, the partition with the DC clock gates
free and the top with them barred, as the flow of commit f46d8ee builds them.
T53a to T53c are the trials before T53, and T53d and T53e variants of its
soft strips. Their record is *Repairs laid out at both levels*.


R13 is the partition with the four-entry prefetch. T54 is the top of T53's
RTL and flow on R13, built from the committed files; T55 to T59 try changes
to the merge on the same partition, and T55 and T57 ran at 4 threads in a
scratch build. Their record is *Stall room and the merge's timing*.

T60 to T67 are further trials on the top's merge with the partition R13, each
in a scratch build of its own; T61's clock tree and routing ran at 6
threads. Their code is in commits a74d945 and be7e33e, taken back in commit
2df7967: T61 and T65 take the RTL of commit a74d945 with the flow of commit
c6f67e3, T65 with the clock tree stage's setup_margin at 60 in
flow/tra_top/clock.tcl. T66 is T54 with ``-routability_driven`` added to
global placement by a setting that was not kept, and T67 is T54 with
place_cone_padding at 5 sites in flow/tra_top/setup.tcl. Their record is *The merge's timing on R13*.

T68 to T73 repair the top's setup against its global routes. T68 is T54's
netlist with setup repair at global route, T69 is T61's RTL with the same,
and T72 is the RTL of commit 94c72eb with that repair priced at 20% of area
for 1% of the period and long late nets kept apart, in scratch builds at 6
threads (floorplan at 4); T72's port clock stage was run seven times while
the late slice gates were set up. T73 is T72 built from the committed files
of commit 5c2fe1f by ``make``, at 8 threads; its stages read as T72's to the
tenth of a picosecond. T74 is T73 with the threshold swap stage, built from
the files of commit 59e8653. Their record is *Top setup closed by repair at
global route*. T75 is T74 with the clock spread stage after the threshold
swap, built from the files of commit bde5498; every stage before it reads
as T74's. T76 is T75 with the trunk and H-tree buffers left in place by
the clock spread stage, in a scratch build whose change is not kept.
