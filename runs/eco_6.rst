===================================================================
Run eco_6: the ECO stage with its write order fixed, to sign-off
===================================================================

1 Run
=====

``make signoff THREADS=8`` was run at commit b948092 in a clone whose build
folder held the stages of signoff_4 up to the routed database (run route_4).
Their inputs hash the same at b948092, so make redid only the ECO stage, the
final database, the views, ``signoff run --record`` and the own checks. The
ECO stage is that of commit 3acd23d, which writes its database before it
extracts the new wires. A clean run shared the machine for most of the
stage. The stage's own figures were those of eco_5::

   [INFO FLW-0258] setup -24.0 to 4.1 ps at SS, hold 1.3 to 14.1 ps at SS and 3.1 to 5.3 ps at FF, slew violations 34 to 0, clock pins over 60 ps 0 to 0, 0 router violations
   [INFO DRT-0267] cpu time = 11:51:24, elapsed time = 01:20:57, memory = 17265.95 (MB), peak = 19205.80 (MB)

2 Sign-off
==========

Sign-off gave SIGNOFF FAIL with 25 checks passed. The routing check passed,
and the DRC deck found no marker of a judged rule, so the router's patch
wires are now in the database. Only the GDS item ``gds/wires`` of drc and lvs
failed::

   PASS  routing      6 of 6 items passed, 919 s
   FAIL  lvs          6 of 7 items passed, 391 s
           fail gds/wires: 5 wires, vias or pins of the database are missing from the GDS: on M2 at 84.931 19.557 um, on M2 at 56.998 79.263 um, on M2 at 56.998 85.437 um, on M2 at 9.118 94.383 um, on M2 at 56.998 116.055 um
   FAIL  drc          2 of 3 items passed, 1196 s
   SIGNOFF FAIL glaze_pfc (not signed off): 25 passed; failed: drc, lvs; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every timing and electrical figure equalled signoff_4's: setup +4.1 ps at
SS, hold +13.7, +10.3 and +3.2 ps at SS, TT and FF, clock slew 58.1 ps at TT
and port skew 20.0 ps. Every own check of ``make signoff`` passed.

3 Cause and fix
===============

Each of the five places is a wire end stub of 3 nm that the router wrote as
a path of its own. Four have no extension at the start and the default one
at the end, the fifth the other way round, for example::

   NEW M2 ( 57000 79263 0 ) ( 57465 * )
   NEW M2 ( 56997 79263 0 ) ( 57000 * )

The wire beside the stub starts at the stub's end without extension, so the
3 nm from x = 56.997 to 57.000 um are the stub's metal alone. The GDS stream
of commit 318568e left every stub out, on the ground that each lay inside the
extension of the wire beside it, as the 16 stubs of signoff_4 did. Here that
was wrong, and the piece was lost.

Commit 89ceeaf draws each stub as a rectangle of exactly the metal that the
database gives it (its width, and at each end its own extension, or half the
width at a joint), and ends or starts a path that went on through the stub at
the stub without extension where it continues in line. On this database it
drew 21 stubs. The GDS streamed so was then judged by sign-off alone, each in
a folder of its own::

   PASS  lvs          7 of 7 items passed, 96 s
   PASS  drc          3 of 3 items passed, 287 s

The DRC deck samples 69 of the die's 345 windows. It was run four more times
on the same GDS with ``--seed`` 2 to 5, each drawing another 69 windows, and
passed each time (3 of 3 items).

4 Not checked
=============

This run reused the stages of signoff_4 up to the routed database and is
not a run from a clean checkout. The five DRC samples of 69 windows each may
overlap, so some of the die's 345 windows may not have been judged.
