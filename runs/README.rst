==============
Glaze-PFC runs
==============

1 Runs
======

The table below lists the runs, each of which has a record in this folder.
Setup and hold are read at the SS corner of the functional mode, hold also at
FF, and both with ideal clocks until the clock tree is built. Area is the
standard-cell area, without taps and macros.

.. table:: Runs

   ============  ==============  ========  ==========  ==========  ========  =====  ==========
   Run           Stage reached   WNS (ps)  TNS (ps)    Hold (ps)   Overflow  DRC    Area (um2)
   ============  ==============  ========  ==========  ==========  ========  =====  ==========
   synth_1       synthesis       --        --          --          --        --     8,955
   place_1       detailed place  -11.1     --          --          --        --     --
   place_2       global route    -67.5     -41,393     -9.2        0         --     10,286
   place_3       global route    -31.7     -1,088      -9.1        0         --     10,315
   place_4       global route    +4.3      0           -9.1        0         --     10,317
   place_5       global route    -27.8     -784        -9.1        0         --     10,322
   place_6       global route    +3.8      0           -9.1        0         --     10,317
   cts_1         clock tree      -92.9     -9,295      -78.1       --        --     11,885
   place_7       global route    +13.2     0           -9.0        0         --     10,374
   cts_2         clock tree      -4.4      -5          -0.2        --        --     12,641
   route_1       detailed route  +0.3      0           +4.9        0         3      12,672
   signoff_1     sign-off        -89.6     -3,423      -3.4        0         3      12,672
   eco_1         stopped         --        --          --          --        --     --
   place_8       global route    +22.0     0           -2.7        0         --     10,403
   place_9       global route    +9.4      0           -0.6        0         --     10,193
   scan_reorder  clock tree      +6.4      0           +4.7        --        --     11,454
   cts_3         global route    -0.9      -1          +9.8        0         --     10,803
   eco_2         stopped         --        --          --          --        --     --
   route_2       detailed route  -10.6     -150        +6.6        0         0      11,488
   signoff_2     sign-off        -75.2     -85         +1.9        0         0      11,488
   route_3       detailed route  -0.8      -1          +2.5        0         0      10,813
   signoff_3     sign-off        -33.1     -33         -4.4        0         0      10,813
   eco_3         stopped         --        --          --          --        --     --
   cts_4         global route    -0.4      -1          +4.3        0         --     10,820
   eco_4         ECO             +4.7      0           +3.7        --        0      10,815
   route_4       detailed route  -0.4      -1          +4.3        0         0      10,820
   eco_5         ECO             +4.1      0           +5.3        --        0      10,821
   signoff_4     sign-off        +4.1      0           +3.2        0         0      10,821
   eco_6         ECO             +4.1      0           +5.3        --        0      10,821
   route_5       detailed route  -1.1      -3          +4.4        0         0      10,823
   eco_7         ECO             -2.5      -2.5        +3.0        --        0      10,824
   signoff_5     sign-off        -2.5      -2.5        +3.0        0         0      10,824
   swap_1        Vt swap         +10.0     0           +3.0        --        0      10,824
   route_6       detailed route  -0.4      -1          +4.3        0         0      10,820
   eco_8         ECO             +4.1      0           +5.3        --        0      10,821
   swap_2        Vt swap         +5.8      0           +5.3        --        0      10,821
   signoff_6     sign-off        +5.8      0           +3.2        0         0      10,821
   place_10      global route    +26.6     0           -0.6        0         --     10,196
   route_7       global route    -1.1      -3          +4.4        0         --     10,823
   route_8       global route    -5.0      -9          +6.6        0         --     10,813
   route_9       detailed route  -0.5      -1          -5.1        0         0      10,826
   eco_9         ECO             +4.4      0           +4.8        --        77     10,827
   reroute_1     reroute         +4.6      0           +4.8        --        0      10,827
   swap_3        Vt swap         +5.1      0           +4.8        --        0      10,827
   signoff_7     sign-off        +5.2      0           +3.7        0         0      10,827
   route_10      detailed route  +0.1      0           -4.0        0         0      11,060
   eco_10        stopped         --        --          --          --        --     --
   eco_11        ECO             +9.1      0           -1.4        --        1,364  11,069
   reroute_2     stopped         --        --          --          --        --     --
   reroute_3     reroute         +1.8      0           +0.3        --        480    11,069
   swap_4        Vt swap         +8.7      0           +0.3        --        480    11,069
   signoff_8     sign-off        +8.7      0           +0.3        0         0      11,069
   slew_1        slew            +1.8      0           +0.3        --        0      11,070
   swap_5        Vt swap         +8.7      0           +0.3        --        0      11,070
   signoff_9     sign-off        +8.7      0           +0.3        0         0      11,070
   signoff_10    sign-off        +8.7      0           +0.3        0         0      11,070
   ============  ==============  ========  ==========  ==========  ========  =====  ==========

A dash marks a figure that the run did not produce. The WNS of place_1 is the
last value of ``repair_timing`` on the placement estimate, cts_2 is read on
placement estimates with the tree built, and place, route, cts_3 and cts_4
runs on the parasitics of the global route. signoff_1 to signoff_9 are read by the
sign-off command on extracted parasitics, where hold is the worst of SS and FF.
The DRC column gives the router's violation count. In signoff_4 the sign-off
deck found markers of four rules and over 34,000 routing rule markers, which
sign-off relates to the patch wires that the ECO stage dropped (run record
signoff_4).
``runs/signoff.csv`` holds the figures of signoff_9, the last signed-off run,
as ``signoff run --record`` wrote them. eco_2 ran on
the database of route_1 and was stopped in its detailed route, and eco_3 on
that of route_3 ended in a crash of the router. eco_4 and eco_5 are read by the stage's
own extraction after it routed the whole block again, and route_4 on the
wires of its global route. eco_6 ran the ECO stage with its write order fixed
on the database of route_4, and was judged by sign-off (record eco_6).
route_5, eco_7 and signoff_5 are the stages and the sign-off of one
``make signoff`` from a clean checkout (record signoff_5). swap_1 ran the Vt
swap stage on the ECO database of signoff_5 and was judged by sign-off for
slack, routing, DRC and LVS; its WNS and hold are sign-off's. route_6,
eco_8, swap_2 and signoff_6 are the stages and the sign-off of the
``make signoff`` of release 1.2, which passed (record signoff_6). swap_2 is
read by the stage's own extraction. place_10 gives the placement stage's
figures of build b1, whose twin b2 repeated every digest (record place_10).
route_7 and route_8 ran the global route stage on one clock tree, without
and with resistance-aware routing, and their detailed routes were stopped.
route_9, eco_9, reroute_1 and swap_3 are the stages of the release build of
1.3 (record signoff_7). route_9 is read on its global route, eco_9 by its own
extraction after its route, and reroute_1 and swap_3 by the swap stage's
extraction before and after its swap. signoff_7 is the sign-off of
release 1.3, which passed. route_10 to signoff_8 are the stages of the build of
the acknowledge synchronizer change (record signoff_8). route_10 is read on
its global route and eco_11 by its own extraction after its route. eco_10
was stopped before its route, and reroute_2 stopped on a pin without an
access point. reroute_3 and swap_4 are read by the swap stage's extraction
before and after its swap, and the DRC column gives the markers that the
reroute's router left. signoff_8 failed on slew at 15 pins (record
signoff_8). slew_1, swap_5 and signoff_9 are the same build moved on to the
slew stage (record signoff_9). slew_1 and swap_5 are read by the swap stage's
extraction before and after its swap, and the DRC column of slew_1 gives the
violations that the slew stage's router left. signoff_9 passed.
signoff_10 is a second ``make signoff`` of the same commit from an empty
build folder, which repeated every stage digest and every figure of
signoff_9 (record signoff_9).
