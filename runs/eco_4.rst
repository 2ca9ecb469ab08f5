=================================================================
Run eco_4: the ECO stage routes the whole block again, on route_3
=================================================================

1 Run
=====

The ECO stage of commit 4ed0317 was run on the routed database of run
route_3 with eight router threads, beside other runs on the machine. The
stage reads the SDC after its extraction, frees ``scan_en`` for the slew
repair, repairs with margins of 5 ps for setup and 4 ps for hold, and then
destroys every signal wire and routes the whole block again on the guides of
its incremental global route::

   [INFO FLW-0251] routed: setup -33.1 ps (total -33) at SS and 163.4 ps at FF, hold 4.9 ps at SS and -4.3 ps at FF, 10 slew and 0 capacitance violations, 3 clock pins over 60 ps at TT
   [INFO RSZ-0051] Resized 15 instances: 0 up, 0 up match, 0 down, 15 VT
   [INFO RSZ-0032] Inserted 30 hold buffers.
   [INFO FLW-0255] 46 cells changed (15 in place, 0 clock drivers, 0 removed), wires of 31 nets destroyed, 101 nets to route
   [INFO FLW-0263] 69920 nets routed again on their guides
   [INFO FLW-0258] setup -33.1 to 4.7 ps at SS, hold 4.9 to 11.1 ps at SS and -4.3 to 3.7 ps at FF, slew violations 10 to 7, clock pins over 60 ps 3 to 3, 0 router violations

With the reference register of the port budgets picked on the extracted
wires, the stage reads FF hold on the link inputs as sign-off does (-4.3 ps
here, -4.4 ps in signoff_3), and repaired it.

2 Results
=========

The table below gives the stage's own figures, both read on its extraction
of the wires, before and after the change.

.. table:: ECO on the route_3 database

   ===============================  ==============  ==============
   Figure                           routed          after ECO
   ===============================  ==============  ==============
   setup WNS at SS                  -33.1 ps        +4.7 ps
   hold WNS at SS / FF              +4.9 / -4.3 ps  +11.1 / +3.7 ps
   slew violations                  10              7
   capacitance violations           0               0
   clock pins over 60 ps at TT      3               3
   router violations                --              0
   detailed route                   --              1 h 46 min, 18.4 GB peak
   ===============================  ==============  ==============

The router took 33,756, 5,889 and 4,694 violations through its first three
passes and ended at none, much as the route stage had on the same guides.

3 Cause and decision
====================

Setup and hold close on the rerouted block with margin. The seven slew pins
after the change are new ones. All sit on one net (``net13210``, 21 loads on
a BUFx10 repair buffer, 337.4 ps at worst), which was under the limit on the
routed wires and came out over it once the whole block was routed again. One
round of routing can therefore undo part of the slew repair.
The three clock pins are the trunk leaf buffer inputs of signoff_3, which no
driver size improves by 2 ps.

The stage is kept as it is for the release run, which builds its own tree
with split trunk nets (run cts_4). The slew pins that a reroute creates need
a repair with margin ahead of the reroute, or a second round.

4 Not checked
=============

Sign-off was not run on this database, so its figures are the stage's own.
The shift constraints are not read, so shift-mode hold is not repaired here.
