===================================================
Run eco_2: the ECO stage on the database of route_1
===================================================

1 Run
=====

The ECO stage (``make eco``) was run on a copy of the routed database of run
route_1, which sign-off judged as signoff_1, at four threads. It extracts the
routed wires, repairs what the extracted timing names, locks the unchanged
cells, gives the changed nets an incremental global route and then routes
them in detail. The stage's own figures on the routed database equal those
of signoff_1 (setup -89.6 ps at SS, hold -3.4 ps at FF on the register path
from ``slice_data`` to ``u_rsp_queue.g_entry[2].entry[408]``)::

   [INFO FLW-0251] routed: setup -89.6 ps (total -3423) at SS and 136.1 ps at FF, hold 6.5 ps at SS and -3.4 ps at FF, 104 slew and 0 capacitance violations, 7 clock pins over 60 ps at TT
   [WARNING FLW-0253] clkbuf_3_6__f_clk_regs keeps BUFx16f_ASAP7_75t_L, no larger cell gains 2 ps on clknet_3_6__leaf_clk_regs (83.3 ps)
   [INFO FLW-0255] 245 cells changed (107 in place, 0 clock drivers, 0 removed), wires of 190 nets destroyed, 670 nets to route

2 Results
=========

The table below gives the figures before the change, on extracted wires, and
the repair tool's own estimate after it, which has no wires on the changed
nets and is therefore only an estimate.

.. table:: ECO on the route_1 database

   ==============================  ====================  ==============================
   Figure                          routed database       after repair (estimate)
   ==============================  ====================  ==============================
   setup WNS / TNS, SS             -89.6 / -3,423 ps     +0.8 ps, 168 resizes
   hold WNS, SS / FF               +6.5 / -3.4 ps        FF +2.05 ps, 88 hold buffers
   slew violations                 104                   15 nets buffered
   clock pins over 60 ps at TT     7, worst 83.3 ps      7, no driver change kept
   cells changed / nets to route   --                    245 / 670
   incremental global route        --                    222 nets, no overflow
   ==============================  ====================  ==============================

A first try with a 5 ps hold margin and no gain test on the clock drivers
wanted 1,153 changed cells and 2,248 nets to route, and the stage's limit of
1,000 rerouted nets stopped it (FLW-0257).

3 Cause and decision
====================

Detailed routing did not finish. Pin access took 10 minutes, and the first
pass had reached 20% after 12 minutes with memory rising by about 2 GB a
minute to 33.2 GB, more than the full route used at the same progress. The run
was stopped there, and a second one that cleared the guides of the untouched
nets grew the same way. The router visits the whole block whatever the
change, so the blow-up of eco_1 did not come only from its 1,190 clock
drivers. The two slow clock nets are limited by their wires and not by their
drivers, so a larger driver gains under 2 ps and they need a buffer near
their far pins instead.

The stage is kept as written and the next sign-off run reads the routed
database directly (``FINAL_INPUT``), until the ECO's detailed route can run
with the machine to itself.

4 Not checked
=============

No database came out of the stage, so there are no figures after routing.
The shift constraints are hashed but not read, so shift-mode hold is not
repaired by the stage.
