====================================================================
Run signoff_4: release 1.0, make signoff from a clean checkout
====================================================================

1 Run
=====

``make signoff THREADS=8`` was run at commit 4ed0317 in a fresh clone with an
empty build folder. It built every stage from synthesis to GDS, the ECO stage
included, then the hand-off views, ``signoff run --record`` and the project's
own checks. The stages before the ECO are named route_4 in the runs table and
the ECO stage eco_5. The tree stage split ten trunk nets (run cts_4), and the
port budgets were read on wired parasitics in every stage.

The stage figures below are the flow's own, read on global route wires up to
route_4 and on the ECO stage's extraction after it::

   [INFO FLW-0221] after repair: setup -0.4 ps (total -1) at SS, hold 10.6 ps at SS, 4.3 ps at FF
   [INFO FLW-0234] routed with 0 violations, 614581 um of wire, 872485 vias
   [INFO FLW-0251] routed: setup -24.0 ps (total -24) at SS and 168.9 ps at FF, hold 1.3 ps at SS and 3.1 ps at FF, 34 slew and 0 capacitance violations, 0 clock pins over 60 ps at TT
   [INFO FLW-0258] setup -24.0 to 4.1 ps at SS, hold 1.3 to 14.1 ps at SS and 3.1 to 5.3 ps at FF, slew violations 34 to 0, clock pins over 60 ps 0 to 0, 0 router violations

The ECO stage changed 7 cells and routed the whole block again in 66 minutes
at 19.2 GB peak. The 34 slew pins of the routed database were test enables
and scan flop SE pins on two ``scan_en`` nets, which the stage repaired.

2 Sign-off
==========

Sign-off gave SIGNOFF FAIL with 22 checks passed::

   SIGNOFF FAIL glaze_pfc (not signed off): 22 passed; failed: routing, drc, lvs, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Timing and the electrical limits were met everywhere. The checks slack and
electrical failed only because the pending rows of signoff_3 for setup, hold
and slew found nothing left to fail, which sign-off counts as a failure of
the list. The table below gives the figures against signoff_3.

.. table:: signoff_4 against signoff_3

   ==============================  ===================  ===================
   Figure                          signoff_3            signoff_4
   ==============================  ===================  ===================
   setup WNS, SS                   -33.1 ps             +4.1 ps
   hold WNS, SS / TT / FF          +3.7 / +2.8 / -4.4   +13.7 / +10.3 / +3.2
   slew pins over 320 ps           2 at SS, 8 at FF     0
   clock slew in sign-off at TT    57.0 ps              58.1 ps
   port register skew, clk, SS     28.1 ps              20.0 ps
   IR drop, worst rail             2.55%                2.55% (estimate)
   power at the workload           64.4 mW              64.6 mW (estimate)
   routing rule markers            0                    over 34,000
   DRC rules failed                0                    4
   LVS                             pass                 14 M2 pieces missing
   ==============================  ===================  ===================

The worst FF hold path is a scan shift hop (``scan_in[9]`` to
``u_waiters.entry_tail[107]`` SI, +3.2 ps) and the worst setup path ends at
``fill_request_line[2]`` (+4.1 ps). Coverage (99.7% of lines, 99.1% of
branches), mutants (29 of 30, the survivor as in signoff_2), gate-level
simulation, equivalence, crossings, IR drop and power passed.

Every own check of ``make signoff`` passed on the final database and
netlist, as the table below gives them.

.. table:: Own checks of signoff_4

   =====================  ==========================================
   Check                  Result
   =====================  ==========================================
   check-targets          19 of 19 pass
   check-clocks           pass, worst tree pin 58.1 ps at TT
   scan-shift             pass, 16 chains, 30,647 bits, no error
   xcheck                 pass
   check-slvt             pass, 1.8% of 68,880 cells
   check-gating           pass, 91.3% of flops gated
   check-withdrawn        pass, 19 files
   =====================  ==========================================

3 Causes and fixes
==================

The routing and DRC markers (21,221 minimum-area markers on M2, corner
spacing on M2 to M6, V1 enclosure on M2) came from the ECO stage. It wrote
its database after its last extraction, and extraction drops the router's
patch wires, as sign-off notes::

   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The route stage writes its database straight after routing, which is why
signoff_3 had none. Commit 3acd23d writes the ECO's database before it
extracts.

The 14 M2 pieces missing from the GDS (LVS and DRC ``gds/wires``) are wire
ends where the router left a 3 nm stub without extension. The DEF reader of
the GDS stream joins such a stub into its path, which then ends at the stub
and loses the 6 nm extension of the wire before it. Commit 318568e leaves
these stubs out of the DEF that the stream reads. On signoff_4's DEF it
handled 16 stubs and added 16 pieces of 6 x 18 nm on M2 without removing
any metal. Sign-off's LVS alone (``signoff run --only lvs``), run at commit
318568e on the GDS streamed so from the same database, passed all seven of
its items::

   PASS  lvs          7 of 7 items passed, 113 s

The pending list of the release commit still held the rows of signoff_3.
Commit 318568e empties it.

4 Not checked
=============

Neither fix has been through a whole ``make signoff`` from a clean checkout,
and the DRC ``gds/wires`` item was not run on the new GDS.
The ECO's patch wires were not compared with the route stage's, and the DRC
deck ran on 69 of the die's 345 windows, as sign-off samples them.
