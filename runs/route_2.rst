===========================================================
Run route_2: clock tree with re-ordered chains, and routing
===========================================================

1 Run
=====

The run takes the placement of place_9 (commit 0f48658 RTL, frozen die)
through the stitch, the clock tree with the scan re-order of run
scan_reorder, the global route with its repair, and detailed routing on M2 to
M7. The clock tree stage in this build is the database of run scan_reorder,
which ran the scripts of commit bc335ad from the same stitched database at
three threads. The stage of the main build without the re-order, which the
record of scan_reorder compares, was stopped at the global route and not
kept. The hold margin at the global route is 10 ps (commit 7703857). The
logs give::

   [INFO FLW-0170] re-ordered chains: 13620 of 15290 hops on one clock leaf, 1 lockup latches, 52931 um
   [INFO FLW-0204] after repair: setup 6.4 ps (total 0) at SS, hold 10.3 ps at SS, 4.7 ps at FF
   [INFO FLW-0220] at global route: setup -49.3 ps (total -4650) at SS, hold -17.0 ps at SS, -11.4 ps at FF
   [INFO RSZ-0032] Inserted 402 hold buffers.
   [INFO FLW-0221] after repair: setup -10.6 ps (total -150) at SS, hold 10.2 ps at SS, 6.6 ps at FF
   [INFO FLW-0224] global route: overflow 0, setup -10.6 ps at SS
   [INFO DRT-0267] cpu time = 16:16:50, elapsed time = 01:30:38, memory = 25550.20 (MB), peak = 30476.87 (MB)
   [INFO FLW-0234] routed with 0 violations, 621614 um of wire, 916365 vias

2 Results
=========

The router's violation count fell by iteration as 33,516, 6,379, 5,239, 205,
12, 2, 2 and 0, at twelve threads. The antenna check found no violation. The
table below compares the run with route_1, the routed run of signoff_1.

.. table:: Results

   ================================  ===============  ===============
   Figure                            route_1          route_2
   ================================  ===============  ===============
   clock tree stage, setup SS        -4.4 ps          +6.4 ps
   clock tree stage, hold FF         -0.2 ps          +4.7 ps
   global route, setup WNS / TNS     +0.3 / 0 ps      -10.6 / -150 ps
   global route, hold SS / FF        +4.9 ps (worst)  +10.2 / +6.6 ps
   global route overflow             0                0
   router violations                 3                0
   wire length                       --               621,614 um
   detailed route time, threads      about 2 h, 12    1 h 31 min, 12
   standard cells, taps included     89,160           79,563
   cell area                         12,672 um2       11,488 um2
   ================================  ===============  ===============

The cells of the routed database fall into the groups below, counted by
master and by the instance names that each tool gives its cells
(scripts/cell_makeup.tcl).

.. table:: Cells of the routed database

   ====================================  =======
   Group                                 Cells
   ====================================  =======
   synthesized logic                     42,792
   flops                                 15,309
   clock gates                           380
   lockup latch                          1
   clock tree buffers and inverters      2,911
   hold buffers and delay cells          8,254
   port buffers                          892
   repair buffers                        5,031
   taps                                  3,993
   total                                 79,563
   ====================================  =======

3 Not checked
=============

Timing after detailed routing is read by the sign-off run on extracted wires
(signoff_2). The ECO stage was not run on this database, because its detailed
route did not finish in run eco_2.
