====================================================================
Run signoff_5: make signoff from a clean checkout at commit 89ceeaf
====================================================================

1 Run
=====

``make signoff THREADS=8`` was run at commit 89ceeaf in a fresh clone with an
empty build folder. It built every stage from synthesis to GDS, the ECO stage
included, then the hand-off views, ``signoff run --record`` and the project's
own checks, in 3 hours 10 minutes. The commit holds both fixes that followed
signoff_4: the ECO stage writes its database before it extracts (commit
3acd23d, run eco_6), and the GDS stream draws the router's wire end stubs as
rectangles of their own metal (commit 89ceeaf). The stages before the ECO are
named route_5 in the runs table and the ECO stage eco_7.

The stage figures below are the flow's own, read on global route wires up to
route_5 and on the ECO stage's extraction after it::

   [INFO FLW-0221] after repair: setup -1.1 ps (total -3) at SS, hold 12.3 ps at SS, 4.4 ps at FF
   [INFO FLW-0234] routed with 0 violations, 614717 um of wire, 873230 vias
   [INFO FLW-0251] routed: setup -13.5 ps (total -14) at SS and 170.2 ps at FF, hold 11.8 ps at SS and 4.4 ps at FF, 22 slew and 0 capacitance violations, 0 clock pins over 60 ps at TT
   [INFO FLW-0255] 5 cells changed (2 in place, 0 clock drivers, 0 removed), wires of 8 nets destroyed, 14 nets to route
   [INFO FLW-0258] setup -13.5 to -2.5 ps at SS, hold 11.8 to 15.2 ps at SS and 4.4 to 3.0 ps at FF, slew violations 22 to 0, clock pins over 60 ps 0 to 0, 0 router violations

The detailed route took 50 minutes (14.3 GB peak) and the ECO stage's
route of the whole block 49 minutes (19.1 GB peak). The GDS stream drew 27
wire end stubs as rectangles.

2 Sign-off
==========

Sign-off gave SIGNOFF FAIL with 26 checks passed and one failed::

   FAIL  slack        38 of 39 items passed, 304 s
           fail setup/func/SS: -0.002496 ns (at least 0), u_tag_pipe.p2_fill$_SDFF_PN0_/QN to fill_request_line[2]$_DFF_P_/D; 1 of 32686 endpoints miss, by 0.002496 ns in all
   SIGNOFF FAIL glaze_pfc (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Routing, DRC and LVS passed, so both layout fixes held in a run from a clean
checkout. Every other figure was met. The table below gives them against
signoff_4.

.. table:: signoff_5 against signoff_4

   ==============================  ===================  ===================
   Figure                          signoff_4            signoff_5
   ==============================  ===================  ===================
   setup WNS, SS                   +4.1 ps              -2.5 ps (1 endpoint)
   hold WNS, SS / TT / FF          +13.7 / +10.3 / +3.2 +14.1 / +10.1 / +3.0
   slew pins over 320 ps           0                    0
   clock slew in sign-off at TT    58.1 ps              58.1 ps
   port register skew, clk, SS     20.0 ps              20.4 ps
   IR drop, worst rail             2.55% (estimate)     2.55% (estimate)
   power at the workload           64.6 mW (estimate)   64.6 mW (estimate)
   placed standard cells           68,880               68,889
   routing rule markers            over 34,000          0
   DRC rules failed                4                    0
   LVS                             14 M2 pieces missing pass, 7 of 7
   ==============================  ===================  ===================

Hold at TT is the worst of the two modes (+10.1 ps in shift). Coverage
(99.7% of lines, 99.1% of branches), mutants (29 of 30, the survivor as
before), gate-level simulation, equivalence, crossings, IR drop and power
passed.

Every own check of ``make signoff`` passed on the final database and
netlist, as the table below gives them.

.. table:: Own checks of signoff_5

   =====================  ==========================================
   Check                  Result
   =====================  ==========================================
   check-targets          19 of 19 pass
   check-clocks           pass, worst tree pin 58.1 ps at TT
   scan-shift             pass, 16 chains, 30,647 bits, no error
   xcheck                 pass
   check-slvt             pass, 1.8% of 68,889 cells
   check-gating           pass, 91.3% of flops gated
   check-withdrawn        pass, 19 files
   =====================  ==========================================

The clock report gives 270.5 ps of mean insertion and 47.3 ps of spread at
SS for ``clk``.

3 Cause of the setup miss
=========================

The path runs from ``u_tag_pipe.p2_fill`` to ``fill_request_line[2]``, the
endpoint that was also the worst in signoff_4 (+4.1 ps). On it, the buffer
``place10084`` (BUFx6f) drives 34 pins over 40.9 fF, and the wire to
``_066731_/B`` alone takes 89.1 ps, with 268.8 ps of slew at that pin. The
buffer stands at y = 35.6 um beside its own driver, while all 33 of its
loads lie between y = 82.9 and 102.6 um, 50 to 65 um away. The net is thus
one long wire from the repair buffer to its load cluster.

The ECO stage judged its repair on the routed wires. Three resizes brought
its own reading to +8.8 ps, and the stage then routed the whole block again
on its guides, after which its extraction read -2.5 ps on this endpoint. In
eco_5 the same steps went from +6.7 ps to +4.1 ps. The new route of the whole
block thus moved the worst path by 2.6 ps in one run and 11.3 ps in the
other, and this long net is where such a move counts.

signoff_5 and signoff_4 ran the same inputs at the same thread count, yet
their placements differ: the placement logs first part at the mirroring step
of detailed placement (27,092 instances mirrored here, 27,090 in signoff_4),
and every later stage differs with it. A run from a clean checkout therefore
does not repeat the previous one exactly, and a margin of a few picoseconds at
SS does not carry from one run to the next.

4 Next steps
============

These are proposals and have not been run:

- Route timing-critical nets on the upper layers in global routing
  (``global_route -critical_nets_percentage``), so that a long net such as
  ``net10084`` is not left on M2 and M3.
- Move a repair buffer that drives a distant load cluster to that cluster
  before legalization, or let the repair split the net there.
- After the ECO stage's route and extraction, repair the last picoseconds
  by Vt swaps alone. A swap keeps the cell's layout and pins, so it needs no
  new wires, and the SLVT share (1.8%) leaves room. The stage writes its
  database before it extracts, so the swaps would be applied to the written
  database in a session of their own.
- Set the ECO stage's setup margin from the shift between its repair reading
  and its reading after the new route (2.6 and 11.3 ps in the two runs), or
  repair again after the new route.
- Take ``optimize_mirroring`` out of the nondeterministic part of placement,
  or confirm it as the only source, so that a clean run repeats.

5 Not checked
=============

The DRC deck ran on the 69 of the die's 345 windows that sign-off samples by
default. The placement difference between signoff_4 and signoff_5 was found
in the logs; the cause inside the mirroring step was not traced.
