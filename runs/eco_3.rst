===================================================
Run eco_3: the ECO stage on the database of route_3
===================================================

1 Run
=====

The ECO stage (``make eco``) was run at commit 22b389e on the routed
database of run route_3, which sign-off judged as signoff_3, with twelve
router threads. The stage now reads the SDC after its own extraction, so the
port budgets count from the same reference register as in sign-off, and it
no longer cuts port hold. Its figures on the routed database equal those of
signoff_3 for setup::

   [INFO FLW-0251] routed: setup -33.1 ps (total -33) at SS and 168.0 ps at FF, hold 20.7 ps at SS and -3.2 ps at FF, 10 slew and 0 capacitance violations, 3 clock pins over 60 ps at TT
   [WARNING FLW-0253] clkbuf_4_5_0_clk keeps BUFx24_ASAP7_75t_L, no larger cell gains 2 ps on clknet_4_5_0_clk (62.9 ps)
   [INFO FLW-0255] 6 cells changed (2 in place, 0 clock drivers, 0 removed), wires of 0 nets destroyed, 17 nets to route

2 Results
=========

The repair was small. The table below gives the repair tool's own figures,
which have no wires on the changed nets.

.. table:: Repair on the route_3 database

   ===========================  ====================  ================================
   Figure                       routed database       after repair (estimate)
   ===========================  ====================  ================================
   setup WNS at SS              -33.1 ps              +2.1 ps, 2 threshold swaps
   hold WNS at FF               -3.2 ps               +2.2 ps, 4 hold buffers
   slew violations              10                    1 net repaired
   clock pins over 60 ps at TT  3, worst 62.9 ps      3, no driver change kept
   nets without wires           --                    17
   ===========================  ====================  ================================

3 Cause and decision
====================

Detailed routing failed. The router read the 69,889 routed nets with the 17
new ones, and its first pass reached 100% after 14 minutes at 20 GB. It then
reported connectivity breaks on 5,945 nets that the repair had not touched,
and the session ended in a segmentation fault::

   Error: checkConnectivity break, net _000001_
   Error: checkConnectivity break, net link_rsp_last

The router therefore does not keep the wires that it is given. The stage now
destroys every signal wire after the incremental global route and routes the
whole block again on its guides, which hold the global route of the nets
that the extracted timing came from. Because every wire changes, the stage
repairs with margins of 5 ps for setup and 4 ps for hold.

The repair also missed eight of the ten slew pins. Two are the test enables
of cloned clock gates, which case analysis on ``scan_en`` hides from
``repair_design``, so the stage now frees ``scan_en`` for that repair, as the
global route stage does. The other eight sit on one net (``net12960``, 58
pins at FF), which the repair counted as one violation and rebuffered.

4 Not checked
=============

No database came out of the stage, so there are no figures after routing.
The shift constraints are not read, so shift-mode hold is not repaired by the
stage.
