=====================================================================
Run signoff_8: layout of the acknowledge synchronizer change
=====================================================================

1 Runs
======

The configuration and counter acknowledge synchronizers left the APB reset
(commit 7c7227c, design review row R28), so the block was laid out again
from synthesis. One clone of 7c7227c, rel_a, ran ``make signoff`` at eight
threads from an empty build folder. Its first ECO stage was stopped before
its route (eco_10), the ECO stage learned to split a slow clock net (commit
ab34c3a), and make redid the ECO stage and every stage after it. The clone
was then moved to the testbench and document commits up to f4d7ff9, which
touch no input of a layout stage, before its sign-off step. Every stage
before the ECO kept its content stamp, so its database is the one that a
clean build of f4d7ff9 writes.

The digests of rel_a are below::

   synth          netlist eb195a89056dddc7
   floorplan      placement a8f6f7674533caac wires 8c9654bc5d0af8c2
   pdn            placement 889fa5c4ec0203cc wires cb899b259aee8a96
   scan           placement 71022a347fdc8698 wires 778ff02815746a5b
   place          placement 46badcd9245e063f wires a76da371c56cfa8f
   stitch         placement 60d479ab3cc16fb1 wires f01050aadfa3e3e5
   cts            placement 0253fc0f2118245c wires 241b39d6edd1a7dd
   route          placement 7c2b0bae920a04b7 wires 74426e6a8234eafa
   eco            placement b8f957ce7612aa2e wires 6b9d3ba434a2c1be
   reroute        placement b8f957ce7612aa2e wires a0a1c92f12f301c6
   swap           placement e3a57143e018f4c8 wires a0a1c92f12f301c6
   final          placement 92dd967e4675810e wires a0a1c92f12f301c6

2 Route and the slow clock net
==============================

The stage lines of the global route (route_10) and of the ECO stage's
reading of the routed wires are below::

   [INFO FLW-0220] at global route: setup -42.0 ps (total -5302) at SS, hold -0.7 ps at SS, -4.5 ps at FF
   [INFO FLW-0221] after repair: setup 0.1 ps (total 0) at SS, hold 11.3 ps at SS, -4.0 ps at FF
   [INFO FLW-0224] global route: overflow 0, setup 0.1 ps at SS
   [INFO FLW-0234] routed with 0 violations, 638774 um of wire, 889976 vias
   [INFO FLW-0251] routed: setup -39.7 ps (total -1469) at SS and 155.8 ps at FF, hold 5.7 ps at SS and -5.2 ps at FF, 49 slew and 0 capacitance violations, 5 clock pins over 60 ps at TT

The detailed route took 82 minutes (14.4 GB peak), beside two testbench
compiles. Five clock tree pins read over the 60 ps limit at TT, all on one
trunk net, and the first ECO stage (eco_10) could not bring them under it::

   [INFO FLW-0261] clkbuf_4_14_0_clk on clknet_4_14_0_clk as BUFx24_ASAP7_75t_L: 72.4 ps, 73.9 ps as BUFx16f_ASAP7_75t_L
   [WARNING FLW-0253] clkbuf_4_14_0_clk keeps BUFx16f_ASAP7_75t_L, no larger cell gains 2 ps on clknet_4_14_0_clk (73.9 ps)

``clknet_4_14_0_clk`` drives ten leaf buffers over a box of 41 x 35 um. The
clock tree stage had sized it on the M5 estimate, but the router gave it
122 um of wire, 40 um of it on M3 and 56 um on M4, against 57 to 114 um,
mostly on M4 to M6, for the other nets of its level. The wire, not the
driver, sets its slew, so a larger driver gained 1.5 ps. The ECO stage was
stopped before its route, and commit ab34c3a makes it cut such a net in two
as the clock tree stage does, with the far half of the loads on a copy of
the driver beside it.

3 ECO and reroute
=================

With the split, the ECO stage (eco_11) read the lines below::

   [INFO FLW-0286] clknet_4_14_0_clk split at 73.9 ps, 5 of 10 loads to eco_clock_split_1
   [INFO FLW-0255] 192 cells changed (59 in place, 0 clock drivers, 1 clock nets split, 0 removed), wires of 143 nets destroyed, 432 nets to route
   [INFO FLW-0263] 432 nets to route, 70119 keep their wires, setup 7.1 ps at SS before the route
   [WARNING FLW-0266] net12217 loses its wires, its pin u_olt.g_entry\[51\].entry_line\[13\]$_DFF_P_/D has no access point
   [INFO FLW-0267] detailed route of 432 changed nets and 1 without access in 2742 s, 70119 nets kept
   [INFO FLW-0258] setup -39.7 to 9.1 ps at SS, hold 5.7 to 9.7 ps at SS and -5.2 to -1.4 ps at FF, slew violations 49 to 15, clock pins over 60 ps 5 to 0, 1364 router violations

The split brought every clock tree pin under 60 ps at TT, and setup at SS
went from -39.7 to +9.1 ps. Two figures got worse over the route, against
eco_9 of release 1.3, which routed 52 nets and left none of them.

- Hold at FF reads -1.4 ps after the route, from ``u_fill.data[901]`` to
  ``wd_in[5]`` of the data macro of bank 6, where the macro's hold time is
  50 ps. The repair had inserted 121 hold buffers with a margin of 4 ps.
- 15 clock gate test enables (SE) of the fill buffers read up to 339 ps of
  slew at SS against the library's 320 ps. They hang on ``net18023``, a
  ``scan_en`` branch of 63 loads over 51 x 29 um, which ``wire18023``, a
  BUFx24 of the repair, drives. The repair timed the new buffer's net
  without wires (EST-0027), so it saw no violation there.

The route of 432 nets left 1,364 router violations, 646 of them shorts.
The reroute stage freed the 818 nets at them, and its router stopped on a
pin without an access point (DRT-1231, ``u_fill.g_buffer[2].buffer_line[18]``
SE), which that stage did not handle. Commit cc9ba5f gives the reroute
stage the ECO stage's handling of DRT-1231, and make redid it.

With that handling the reroute stage (reroute_3) freed the pin's net and
routed again, and its router stopped at its limit of 20 iterations with
violations left::

   [INFO FLW-0294] 1364 violations of the ECO route, wires of 818 nets destroyed, 2 supply nets kept
   [WARNING FLW-0289] net3025 loses its wires, its pin u_fill.g_buffer\[2\].buffer_line\[18\]$_DFF_P_/SE has no access point
   [WARNING FLW-0295] 480 routing violations left after 20 iterations, see build/reroute/drc.rpt
   [INFO FLW-0296] 819 nets routed again, 480 router violations left

Of the 480, 223 are end-of-line keep-outs, 128 shorts and 71 metal spacing
markers. The two attempts took 55 minutes. The Vt swap stage (swap_4) then
read the rerouted wires and swapped one cell::

   [INFO FLW-0270] ECO database: setup 1.8 ps (total 0) at SS and 156.4 ps at FF, hold 5.0 ps at SS and 0.3 ps at FF, 15 slew and 0 capacitance violations, 0 clock pins over 60 ps at TT
   [INFO FLW-0279] _060686_: AOI211x1_ASAP7_75t_L to AOI211x1_ASAP7_75t_SL
   [INFO FLW-0280] after 1 Vt swaps: setup 8.7 ps (total 0) at SS and 156.4 ps at FF, hold 5.0 ps at SS and 0.3 ps at FF, 15 slew and 0 capacitance violations, 0 clock pins over 60 ps at TT

The new wires of the reroute moved hold at FF from -1.4 to +0.3 ps and setup
at SS from +9.1 to +1.8 ps. The 15 test enable pins stayed over their limit.

The table below sets the stages of this build against those of release 1.3.

.. table:: Stage readings, release 1.3 against signoff_8's build

   ===================================  =====================  =====================
   Figure                               release 1.3            signoff_8's build
   ===================================  =====================  =====================
   setup at SS, global route            -0.5 ps                +0.1 ps
   setup at SS, routed                  -40.1 ps               -39.7 ps
   clock pins over 60 ps at TT, routed  0                      5
   nets routed by the ECO stage         52                     433
   router violations after the ECO      77                     1,364
   nets rerouted, violations left       54, 0                  819, 480
   setup at SS after the swaps          +5.1 ps                +8.7 ps
   hold at FF after the swaps           +4.8 ps                +0.3 ps
   slew violations after the swaps      0                      15
   ===================================  =====================  =====================

4 Sign-off
==========

``signoff run`` first read rel_a's final database by hand while make built
the views, without ``--record``, and gave SIGNOFF FAIL::

   PASS  slack        39 of 39 items passed, 151 s
   FAIL  electrical   9 of 13 items passed, 150 s
         fail slew/func/FF: 15 pins over; worst u_fill.g_buffer[4].u_low_gate.u_icg_leaf_23/SE 0.3388 ns (at most 0.32), ...
   PASS  routing      6 of 6 items passed, 760 s
   PASS  drc          3 of 3 items passed, 806 s
   FAIL  record       16 of 18 items passed, 0 s
         fail cell_area_um2: 11069, recorded as 10827 (within 217)
   SIGNOFF FAIL glaze_pfc (not signed off): 26 passed; failed: electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The slew check fails at TT (9 pins) and FF (15 pins), in both modes, on the
test enables of ``net18023`` (section 3). The record check compares the
figures with ``runs/signoff.csv``, which holds those of release 1.3, and
``make signoff`` runs sign-off with ``--record``, which writes them instead.
``make signoff`` then ran sign-off with ``--record`` after the views and gave
the same result without the record check::

   SIGNOFF FAIL glaze_pfc (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Routing and DRC pass, so the 480 markers that the reroute stage's router
left are not markers of sign-off's deck. The table below gives the figures
against signoff_7.

.. table:: signoff_8 against signoff_7

   ==============================  ======================  ======================
   Figure                          signoff_7               signoff_8
   ==============================  ======================  ======================
   setup WNS, SS                   +5.2 ps                 +8.7 ps
   hold WNS, SS / TT / FF          +12.4 / +9.7 / +3.7     +4.2 / +7.4 / +0.3
   pins over the slew limit        0                       15 at FF, 9 at TT
   clock slew in sign-off          59.1 ps at TT           45.8 ps
   port register skew, clk, SS     20.4 ps                 22.1 ps
   IR drop, worst rail             2.55% (estimate)        2.54% (estimate)
   power at the workload           64.6 mW (estimate)      64.7 mW (estimate)
   placed standard cells           68,924                  69,521
   cell area                       10,827.2 um2            11,069.4 um2
   wire length                     612,397 um              636,795 um
   routing, DRC, LVS               pass                    pass
   ==============================  ======================  ======================

Bench, gate-level simulation (24 items, the new ``reset_apb`` case among
them), coverage (99.7% of lines, 99.1% of branches), mutants (29 of 30),
equivalence, crossings, IR drop and power passed. Every own check of
``make signoff`` passed, as the table below gives them.

.. table:: Own checks of signoff_8

   =====================  ==========================================
   Check                  Result
   =====================  ==========================================
   check-targets          19 of 19 pass
   check-clocks           pass, worst tree pin 49.4 ps at TT
   scan-shift             pass, 16 chains, 30,647 bits, no error
   xcheck                 pass
   check-slvt             pass, 1.8% of 69,521 cells
   check-gating           pass, 91.3% of flops gated
   check-withdrawn        pass, 19 files
   =====================  ==========================================

The clock report gives 274.0 ps of mean insertion and 46.4 ps of spread at
SS for ``clk``.

5 Causes and next fixes
=======================

The new RTL placed differently, and the routed block started further from
closure than release 1.3: five clock pins over 60 ps and a setup total of
-1,469 ps against -64 ps. The ECO stage therefore changed 192 cells, not
17, and two effects that release 1.3 did not meet followed.

- The repair times each new cell without wires until it is routed. The
  ``scan_en`` buffer that repair_design added drives 63 pins, and its routed
  net gives 339 ps of slew. A second repair on the routed wires of the new
  nets is the fix that follows from this. It was not run.
- The ECO route of 433 nets left 1,364 markers, and the reroute of 819 nets
  stopped at its 20 iterations with 480. Sign-off passes the wires, but
  the count shows that a route of the changed nets grows costly once several
  hundred nets change. The whole-block route of release 1.2 took 56 minutes
  and left no marker.

Hold at FF ends at +0.3 ps, within the ECO's own 4 ps margin only before
the reroute moved it. The swap stage still cannot repair hold.

6 Not checked
=============

The build was started clean at 7c7227c and moved forward twice: at the ECO
stage (ab34c3a) and at the reroute stage (cc9ba5f). No single build of the
landing commit ran from an empty folder to the end. Sign-off ran first by
hand without ``--record``, and ``make signoff`` ran it again with
``--record`` after the views. Its figures went to the clone's own
``runs/signoff.csv``, and this one keeps those of release 1.3. The hand-off
views of signoff_8 were built and read back, and are not described in the
integration notes. The DRC deck
sampled 69 of the die's 345 windows. Power, IR drop and every path through a
macro rest on the typical-only SRAM views, so those figures are estimates.
