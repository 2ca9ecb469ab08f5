==================================================================
Run signoff_6: release 1.2, make signoff from a clean checkout
==================================================================

1 Run
=====

``make signoff THREADS=8`` was run at commit 05a0e99 in a fresh clone with
an empty build folder. It built every stage from synthesis to GDS, the ECO
stage and the new Vt swap stage included, then the hand-off views,
``signoff run --record`` and the project's own checks, in 3 hours 33
minutes. The CI run of the next commit shared the machine for its first 15
minutes. The stages before the ECO are named route_6 in the runs table, the
ECO stage eco_8 and the Vt swap stage swap_2.

The commit adds one stage to release 1.1. After the ECO stage has routed the
whole block again, the Vt swap stage extracts its wires and repairs setup
within 5 ps of the limit at SS by swaps to a faster Vt of the same layout,
which need no new wires (record swap_1). The stage figures below are the
flow's own, read on global route wires up to route_6 and on extracted wires
after it::

   [INFO FLW-0221] after repair: setup -0.4 ps (total -1) at SS, hold 10.6 ps at SS, 4.3 ps at FF
   [INFO FLW-0234] routed with 0 violations, 614581 um of wire, 872485 vias
   [INFO FLW-0251] routed: setup -24.0 ps (total -24) at SS and 168.9 ps at FF, hold 1.3 ps at SS and 3.1 ps at FF, 34 slew and 0 capacitance violations, 0 clock pins over 60 ps at TT
   [INFO FLW-0258] setup -24.0 to 4.1 ps at SS, hold 1.3 to 14.1 ps at SS and 3.1 to 5.3 ps at FF, slew violations 34 to 0, clock pins over 60 ps 0 to 0, 0 router violations
   [INFO FLW-0279] _059306_: AOI21x1_ASAP7_75t_L to AOI21x1_ASAP7_75t_SL
   [INFO FLW-0280] after 1 Vt swaps: setup 5.8 ps (total 0) at SS and 168.1 ps at FF, hold 13.1 ps at SS and 5.3 ps at FF, 0 slew and 0 capacitance violations, 0 clock pins over 60 ps at TT

The detailed route took 59 minutes (14.9 GB peak) and the ECO stage's route
of the whole block 56 minutes (19.4 GB peak). The GDS stream drew 21 wire
end stubs as rectangles.

This placement mirrored 27,090 instances in detailed placement, as
signoff_4 did, and not 27,092 as signoff_5 did. route_6 and eco_8 then
printed the same stage lines as route_4 and eco_5 (wire length, via count,
cells changed and every slack), so this run took the placement of release
1.0 again. The swap stage found one endpoint within its margin and swapped
one cell on its path.

2 Sign-off
==========

Sign-off gave SIGNOFF PASS with every check passed::

   PASS  slack        39 of 39 items passed, 291 s
   PASS  routing      6 of 6 items passed, 933 s
   PASS  lvs          7 of 7 items passed, 308 s
   PASS  drc          3 of 3 items passed, 1089 s
   SIGNOFF PASS glaze_pfc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The pending list was empty. The table below gives the figures against
signoff_5 and signoff_4.

.. table:: signoff_6 against signoff_5 and signoff_4

   ==============================  ===================  ===================  ===================
   Figure                          signoff_4            signoff_5            signoff_6
   ==============================  ===================  ===================  ===================
   setup WNS, SS                   +4.1 ps              -2.5 ps (1 endpoint) +5.8 ps
   hold WNS, SS / TT / FF          +13.7 / +10.3 / +3.2 +14.1 / +10.1 / +3.0 +13.7 / +10.3 / +3.2
   slew pins over 320 ps           0                    0                    0
   clock slew in sign-off at TT    58.1 ps              58.1 ps              58.1 ps
   port register skew, clk, SS     20.0 ps              20.4 ps              20.0 ps
   IR drop, worst rail             2.55% (estimate)     2.55% (estimate)     2.55% (estimate)
   power at the workload           64.6 mW (estimate)   64.6 mW (estimate)   64.6 mW (estimate)
   placed standard cells           68,880               68,889               68,880
   routing rule markers            over 34,000          0                    0
   DRC rules failed                4                    0                    0
   LVS                             14 M2 pieces missing pass, 7 of 7         pass, 7 of 7
   ==============================  ===================  ===================  ===================

The worst setup path runs from ``u_rsp_queue.count[0]`` to
``fill_request_line[2]`` (+5.8 ps). The worst hold path at FF is a scan
shift hop (``scan_in[9]`` to ``u_waiters.entry_tail[107]`` SI, +3.2 ps),
and in the functional mode it is +5.3 ps. Coverage (99.7% of lines, 99.1% of
branches), mutants (29 of 30, the survivor as before), gate-level
simulation, equivalence, crossings, IR drop and power passed.

Every own check of ``make signoff`` passed on the final database and
netlist, as the table below gives them.

.. table:: Own checks of signoff_6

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

The clock report gives 271.9 ps of mean insertion and 47.7 ps of spread at
SS for ``clk``.

3 Not checked
=============

The DRC deck sampled 69 of the die's 345 windows (seed 1). Power, IR drop
and every path through a macro rest on the typical-only SRAM views, so
those figures are estimates. The placement is still not repeatable at a
fixed thread count. The swap stage covers a setup move of a few picoseconds
from the ECO stage's route, but it cannot repair a hold miss, since a
slower Vt than LVT is not in the flow's cell set.
