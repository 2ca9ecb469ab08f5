===========================================================================
Run swap_1: Vt swaps on the wires of signoff_5's ECO database, to sign-off
===========================================================================

1 Run
=====

The Vt swap stage of commit 05a0e99 (``make swap``) ran on a copy of the
ECO database of run signoff_5 (``SWAP_INPUT`` naming it), with the stage's
setup margin of 5 ps. The final database, the GDS and the views were then
built from its database, and sign-off judged slack, routing, DRC and LVS,
each in a folder of its own and with an empty pending list. The stage took
9 minutes in two sessions.

The stage exists because the ECO stage routes the whole block again after
its repair. In signoff_5 that route moved the worst setup path by 11.3 ps,
from +8.8 ps read after the repair to -2.5 ps at the final wires
(record signoff_5). A swap to a faster Vt of the same cell keeps its outline
and pin shapes, so it needs no new wires, and the stage reads its timing on
the wires that go to the final database.

2 Stage
=======

The first session extracted the ECO database's wires and read the figures of
signoff_5. ``repair_timing`` with the Vt swap move alone found 38 endpoints
within the 5 ps margin and swapped 19 cells from LVT to SLVT, among them
the repair buffer ``place10084`` of the signoff_5 record::

   [INFO FLW-0270] ECO database: setup -2.5 ps (total -2) at SS and 168.7 ps at FF, hold 14.6 ps at SS and 3.0 ps at FF, 0 slew and 0 capacitance violations, 0 clock pins over 60 ps at TT
   [INFO RSZ-0051] Resized 19 instances: 0 up, 0 up match, 0 down, 19 VT
   [INFO FLW-0274] after 19 Vt swaps: setup 10.0 ps (total 0) at SS and 168.7 ps at FF, hold 14.6 ps at SS and 3.0 ps at FF, 0 slew and 0 capacitance violations, 0 clock pins over 60 ps at TT

The second session read the ECO database again, made the 19 swaps, wrote
the database, and only then extracted it. It read the same figures::

   [INFO FLW-0280] after 19 Vt swaps: setup 10.0 ps (total 0) at SS and 168.7 ps at FF, hold 14.6 ps at SS and 3.0 ps at FF, 0 slew and 0 capacitance violations, 0 clock pins over 60 ps at TT

The cell count (68,889) and the SLVT share (1.8%) did not change at the
reported precision.

3 Sign-off
==========

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 173 s
   PASS  slack        39 of 39 items passed, 273 s
   PASS  routing      6 of 6 items passed, 553 s
   PASS  drc          3 of 3 items passed, 818 s
   figures: wire_length_um=6.1216e+05 period_ns=1 setup_slack_ns=0.01001 hold_slack_ns=0.003042

.. table:: Before and after

   ===============================  ======================  ======================
   Figure                           signoff_5               swap_1
   ===============================  ======================  ======================
   setup at SS, func                -2.5 ps                 +10.0 ps
   worst setup endpoint             fill_request_line[2]    allocate_index[2]
   hold at SS, func                 +14.1 ps                +14.1 ps
   hold at FF, func                 +3.0 ps                 +3.0 ps
   routing, DRC, LVS                pass                    pass
   ===============================  ======================  ======================

Sign-off read the same worst setup slack as the stage's own extraction
(+10.01 ps), as it had on signoff_5's database (-2.5 ps against -2.496 ps).

4 Checks of the stage
=====================

The second session stops when a listed cell is not of the listed master, or
when its reading differs from the first session's by more than 0.05 ps. Each
was seen to fail once on a bad input:

- a list naming ``place10084`` as a BUFx4f, which it is not: FLW-0277, no
  database written;
- a first-session figure of setup at SS changed to 99.0 ps: FLW-0281, and
  make deleted the database.

The first session stops if a swap adds a cell, changes a layout or leaves a
hold slack at SS or FF below the lower of zero and its value before the
swaps. Those three stops have not been seen to fire.

5 Not checked
=============

swap_1 ran on a database that a clean run had made, but it is not itself a
run from a clean checkout. The power, IR drop, electrical, clock and own
checks were not run on its database. The DRC deck sampled 69 of the die's
345 windows.
