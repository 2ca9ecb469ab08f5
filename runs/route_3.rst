=======================================================
Run route_3: the cts_3 tree with the fixes of signoff_2
=======================================================

1 Run
=====

The run starts from the placement of place_9 and applies the flow of commit
96cfc61: the stitch with a buffer on every ``scan_out`` port, the clock tree
of run cts_3 with the chain re-order, the double-spacing rule on clock nets,
and the global route that frees ``scan_en`` for the slew repair. It runs in a
build folder of its own, from copies of the kit, synthesis, floorplan, power
grid, scan and placement stages of route_2. The logs give::

   [INFO FLW-0133] 16 scan_in and scan_out buffers, scan_out gates fed from net3636 through scan_out_enable_buffer
   [INFO FLW-0170] re-ordered chains: 13908 of 15290 hops on one clock leaf, 1 lockup latches, 53537 um
   [INFO FLW-0204] after repair: setup 11.0 ps (total 0) at SS, hold 16.8 ps at SS, 9.7 ps at FF
   [INFO FLW-0220] at global route: setup -31.8 ps (total -2049) at SS, hold 9.6 ps at SS, -6.5 ps at FF
   [INFO RSZ-0034] Found 8 slew violations.
   [INFO RSZ-0038] Inserted 24 buffers in 8 nets.
   [INFO FLW-0221] after repair: setup -0.8 ps (total -1) at SS, hold 11.6 ps at SS, 2.5 ps at FF

2 Results
=========

The table below compares the global route of this run with that of route_2
and with the same run before ``scan_en`` was freed for the repair.

.. table:: Global route of route_2 and route_3

   ================================  ==============  ================  ================
   Figure                            route_2         route_3, scan_en  route_3
                                                     held at 0
   ================================  ==============  ================  ================
   setup WNS / TNS, SS               -10.6 / -150    -0.9 / -1 ps      -0.8 / -1 ps
                                     ps
   hold WNS, SS / FF                 +10.2 / +6.6    +11.6 / +2.5 ps   +11.6 / +2.5 ps
                                     ps
   slew violations after repair      0 reported      961, up to        0
                                                     3,554 ps
   global route overflow             0               0                 0
   standard cells, taps included     79,563          72,807            72,827
   hold buffers and delay cells      8,254           --                2,947
   clock tree buffers / gates        2,911 / 380     --                340 / 1,293
   ================================  ==============  ================  ================

With the functional SDC holding ``scan_en`` at 0, the test enables of the
cloned clock gates hung on the original enable nets, and 961 pins read up to
3,554 ps of slew at the global route, which the repair did not see. The
report of route_2 at the same step listed none, although signoff_2 later
found 24 such pins at SS on the routed wires. Freed for
``repair_design``, the eight nets got 24 buffers and no slew violation is
left. The cloned gates make the ``scan_en`` tree wider, so this repair is
needed with the new tree.

3 Detailed route
================

Detailed routing at twelve threads ended with no violation::

   [INFO DRT-0267] cpu time = 09:04:09, elapsed time = 00:49:07, memory = 12507.49 (MB), peak = 14274.47 (MB)
   [INFO FLW-0234] routed with 0 violations, 613967 um of wire, 873396 vias

The violation count fell by iteration as 33,027, 5,881, 4,581, 199, 14, 6, 6
and 0, and the antenna check found none. The table below compares the route
with that of route_2.

.. table:: Detailed route of route_2 and route_3

   ================================  ==============  ==============
   Figure                            route_2         route_3
   ================================  ==============  ==============
   elapsed time, twelve threads      1 h 31 min      49 min
   peak memory                       30.5 GB         14.3 GB
   wire length                       621,614 um      613,967 um
   vias                              916,365         873,396
   router violations                 0               0
   standard cells, taps included     79,563          72,827
   ================================  ==============  ==============

The cells of the routed database fall into the groups below
(scripts/cell_makeup.tcl).

.. table:: Cells of the routed database

   ====================================  =======
   Group                                 Cells
   ====================================  =======
   synthesized logic                     42,792
   flops                                 15,309
   clock gates                           1,293
   lockup latch                          1
   clock tree buffers and inverters      340
   hold buffers and delay cells          2,947
   port buffers                          908
   repair buffers                        5,244
   taps                                  3,993
   total                                 72,827
   ====================================  =======

The sign-off of this database is recorded as signoff_3.
