=========================================================================
Run cts_4: port budget reference on wired parasitics, and split tree nets
=========================================================================

1 Run
=====

The clock tree and global route stages were run again on the stitched
database of run route_3, first at commit 22b389e and then at commit b429d46,
with two changes. Nothing was routed in detail, and sign-off was not run on
this database.

2 Port budget reference
=======================

The port budgets count from the register whose clock arrival is nearest the
mean (``at_mean_arrival``), and that register is picked when the SDC is read.
The tree, global route and ECO stages read the SDC before any parasitics, so
the pick was made on unloaded wires. On the final database of route_3, read
with sign-off's parasitics, the two picks differ as the table below shows.

.. table:: Reference register of the clk budgets on route_3

   ===========================  ======================================  ==================
   SDC read                     reference register                      FF hold, beat_data[64] D
   ===========================  ======================================  ==================
   before the parasitics        ``u_olt.g_entry[22].entry_line[10]``    +0.8 ps
   after the parasitics         ``u_fill.data[1642]``                   -4.4 ps (as sign-off)
   ===========================  ======================================  ==================

The first register is clocked about 5 ps later at FF than the second, so the
flow saw every link input about 5 ps better for hold than sign-off did. The
stages now estimate or extract the wires first, then read the SDC, and then
estimate or read the SPEF again for the output loads. With the reference
picked on global route wires, the global route of this run read hold at SS
as -15.2 ps before repair, against +9.6 ps in route_3, and the repair closed
it::

   [INFO FLW-0220] at global route: setup -33.2 ps (total -3589) at SS, hold -15.2 ps at SS, -4.2 ps at FF
   [INFO FLW-0221] after repair: setup -0.4 ps (total -1) at SS, hold 10.6 ps at SS, 4.3 ps at FF

3 Split tree nets
=================

The tree stage sizes every clock driver until its net is under 45 ps at SS
on placement estimates. In route_3 it stopped at 57.9 ps with drivers at the
largest size, and the routed tree had three trunk leaf buffer inputs over
60 ps at TT. A net that is still over the limit with its driver at the
largest size is now cut in two, and the half away from the driver takes a
copy of the driver on the same input net.

The table below gives the worst clock slew on estimates after the last sizing
pass, for the two placements of the copy that were tried.

.. table:: Worst clock slew at SS after sizing, placement estimates

   =================================  ===========  ===============
   Tree                               nets split   worst slew
   =================================  ===========  ===============
   route_3, no split                  0            57.9 ps
   copy among its loads (22b389e)     8            78.4 ps
   copy beside the driver (b429d46)   10           57.9 ps
   =================================  ===========  ===============

A copy placed among its loads lengthened its input net, whose BUFx24 driver
could not grow either, so the copy now stands beside the driver. The split
cut eight trunk nets and two of its own halves again, but the worst figure
stayed at 57.9 ps, on a net that neither the sizing nor the split can change
(a leaf clock gate at its largest size, or fewer than four loads). The tree
otherwise kept its shape: setup +9.9 ps and hold +18.1 and +8.7 ps at SS and
FF after the tree stage's repair, against +11.0, +16.8 and +9.7 ps in
route_3.

4 Not checked
=============

The routed clock slew of the split tree was not measured on this database.
The release run takes both changes through routing and sign-off.
