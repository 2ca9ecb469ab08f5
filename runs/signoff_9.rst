=====================================================================
Run signoff_9: slew stage after the reroute
=====================================================================

1 Runs
======

signoff_8 failed on slew alone, at 15 clock gate test enables behind a
buffer that the ECO stage's repair had added. Commit 0c90fbb adds a slew
stage between the reroute and the Vt swaps, and commit 8d49c33 empties the
pending list of the four slew rows. The build of signoff_8, rel_a, was moved
to 8d49c33 and ``make signoff`` was run in it at eight threads. Every stage
up to the reroute kept its content stamp, so make ran the slew stage (run
slew_1), the Vt swap stage (run swap_5), the final stage, the views,
``signoff run --record`` and the own checks. The digests of the stages that
changed are below, and those before them are the ones that record signoff_8
gives::

   reroute        placement b8f957ce7612aa2e wires a0a1c92f12f301c6
   slew           placement a7b728f26fd7a238 wires 066758f10b7b93c1
   swap           placement e500cee427fd24db wires 066758f10b7b93c1
   final          placement 26e41b1d9a7a6d7e wires 066758f10b7b93c1

A second ``make signoff`` then ran in a fresh clone of 8d49c33 with an empty
build folder, at the same thread counts (run signoff_10). It took 3 hours
47 minutes from the kit to the last own check. Every stage printed the same
placement and wire digests as rel_a, from synthesis to the final database,
and sign-off wrote the same ``runs/signoff.csv``. Of the figures in
sign-off's report only the simulation time differs. The clock report, the
shift simulation and every other own check gave the same results.

2 Cause
=======

The failing pins hang on ``net18023``, a ``scan_en`` branch of 63 loads
over 51 x 29 um, driven from its south-west corner by ``wire18023``, a
BUFx24 that the ECO stage's repair added. The repair times a new net without
wires (EST-0027), and the placement estimate of the net gives 139 ps at the
worst pin. On the routed wires the same pin reads 339 ps at FF, because the
routed net holds 9.9 kohm of wire resistance over about 170 um (57 ohm/um)
against the estimate's 32 ohm/um, and the wire, not the driver, sets the
slew. The driver's own output slew is 26 ps at SS.

A slew margin in the ECO stage's repair would not reach such a net before it
is routed, and on the routed wires it would act on 289 other pins that read
between 256 and 320 ps. The fix therefore waits until the wires exist.

3 Slew stage
============

The slew stage extracts the rerouted database in a session of its own and
reads every pin over its limit with the ``scan_en`` case lifted, as the ECO
stage's repair does. On each net found, it cuts the loads in two across the
longer side of their box. The half away from the driver moves to a new
``BUFx12f_ASAP7_75t_L`` placed at its centre, and the two nets are routed
with every other wire kept. The stage lines were::

   [INFO FLW-0301] 15 pins over their slew limit on 1 nets
   [INFO FLW-0304] net18023 split, 32 of 63 loads to eco_slew_split_1 at (186.1, 114.2) um
   [INFO FLW-0306] 1 nets split, 2 nets to route
   [INFO FLW-0312] 1 nets split and 2 routed, 0 router violations left

The detailed route took 17.7 minutes of the stage's 22. Its router found 57
violations after its first iteration and none after its second. The router
checks only the regions that it routes, so its count says nothing of the 480
markers that the reroute stage's router left elsewhere. Sign-off's routing
check found none of them in signoff_8 and none here. The swap stage then read
the new wires and made the same swap as in signoff_8::

   [INFO FLW-0270] ECO database: setup 1.8 ps (total 0) at SS and 156.4 ps at FF, hold 5.0 ps at SS and 0.3 ps at FF, 0 slew and 0 capacitance violations, 0 clock pins over 60 ps at TT
   [INFO FLW-0279] _060686_: AOI211x1_ASAP7_75t_L to AOI211x1_ASAP7_75t_SL
   [INFO FLW-0280] after 1 Vt swaps: setup 8.7 ps (total 0) at SS and 156.4 ps at FF, hold 5.0 ps at SS and 0.3 ps at FF, 0 slew and 0 capacitance violations, 0 clock pins over 60 ps at TT

The table below gives the worst slew of the branch on the swap stage's
extraction, before and after the split.

.. table:: Worst slew on the scan_en branch, FF

   ===================================  ==============  ==============
   Net                                  signoff_8       signoff_9
   ===================================  ==============  ==============
   ``net18023``                         338.8 ps        135.1 ps
   ``eco_slew_split_1_net``             --              36.3 ps
   loads on ``net18023``                63              31 and the new buffer
   wire capacitance of ``net18023``     30.0 fF         17.9 fF
   ===================================  ==============  ==============

4 Sign-off
==========

``make signoff`` gave SIGNOFF PASS, and every own check passed::

   PASS  electrical   13 of 13 items passed, 216 s
   PASS  slack        39 of 39 items passed, 217 s
   PASS  routing      6 of 6 items passed, 596 s
   PASS  drc          3 of 3 items passed, 729 s
   SIGNOFF PASS glaze_pfc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The table below sets signoff_9 against signoff_8 and release 1.3.

.. table:: signoff_9 against signoff_8 and signoff_7

   ==============================  ======================  ======================  ======================
   Figure                          signoff_7               signoff_8               signoff_9
   ==============================  ======================  ======================  ======================
   setup WNS, SS                   +5.2 ps                 +8.7 ps                 +8.7 ps
   hold WNS, SS / TT / FF          +12.4 / +9.7 / +3.7     +4.2 / +7.4 / +0.3      +4.3 / +7.4 / +0.3
   pins over the slew limit        0                       15 at FF, 9 at TT       0
   clock slew in sign-off, TT      59.1 ps                 45.8 ps                 45.8 ps
   port register skew, clk, SS     20.4 ps                 22.1 ps                 22.2 ps
   IR drop, worst rail             2.55% (estimate)        2.54% (estimate)        2.54% (estimate)
   power at the workload           64.6 mW (estimate)      64.7 mW (estimate)      64.7 mW (estimate)
   placed standard cells           68,924                  69,521                  69,522
   cell area                       10,827.2 um2            11,069.4 um2            11,069.7 um2
   wire length                     612,397 um              636,795 um              636,839 um
   router violations left          0                       480                     0
   routing, DRC, LVS               pass                    pass                    pass
   ==============================  ======================  ======================  ======================

The worst slew of any pin is now 303.7 ps at SS, on a logic input. The worst
hold slack is +0.26 ps at FF in both modes, from
``u_fill.data[901]`` to ``wd_in[5]`` of the data macro of bank 6, a path
into a macro whose hold time rests on the typical-only view. The own checks
gave the results below.

.. table:: Own checks of signoff_9

   =====================  ==========================================
   Check                  Result
   =====================  ==========================================
   check-targets          19 of 19 pass
   check-clocks           pass, worst tree pin 49.5 ps at TT
   scan-shift             pass, 16 chains, 30,647 bits, no error
   xcheck                 pass
   check-slvt             pass, 1.8% of 69,522 cells
   check-gating           pass, 91.3% of flops gated
   check-withdrawn        pass, 19 files
   =====================  ==========================================

5 Not checked
=============

Hold at FF keeps only
0.26 ps, and no stage repairs hold after the ECO stage. The slew stage
cuts a net once, and a net that two halves would not bring under the limit
would still fail. Its detailed route is a route of the whole block's
violations, so a database with many markers would make it as slow as the
reroute stage. The retry loop of the router (DRT-1231) is now written out
in the ECO, reroute and slew stages alike. The DRC deck sampled 69 of the
die's 345 windows. Power, IR drop and every path through a macro rest on
the typical-only SRAM views, so those figures are estimates.
