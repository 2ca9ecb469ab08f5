==============================
Glaze-PFC integration notes
==============================

Glaze-PFC is the remote-load prefetch and return cache of one scale-up
endpoint. It is one flat ASAP7 hard block, ``glaze_pfc``, with 13 SRAM macros
of the kit, a core clock of 1.0 GHz and an APB clock of 100 MHz. The
accelerator carries eight of them, one per scale-up port. The cores abut its
west edge, the link layer its east edge, and the APB, test, clock and reset
pins sit on its south edge.

The figures in these notes come from sign-off run signoff_9, which
``make signoff`` made at commit 8d49c33, and from the hand-off views built
from its final database. The run went through the detailed route of run
route_10, the ECO stage of run eco_11, the reroute stage of run reroute_3,
the slew stage of run slew_1 and the Vt swap stage of run swap_5. Sign-off
gave SIGNOFF PASS, with 27 checks passed and none failed, and every own check
of ``make signoff`` passed, among them ``make check-clocks`` and the shift
simulation through the 16 chains.

The flow places without a mirroring step, and every stage prints a digest of
its placement and wires. The ECO stage routes only the nets that it changes
and keeps every other wire, and make routes the whole block only if that
route fails. The stage reads the parasitics of the routed wires from an
extraction run in a separate session, because extraction rewrites the wires
in memory. A reroute stage follows the ECO stage. It destroys the wires of
every signal net at a violation that the ECO route left and routes those
nets again. A slew stage then extracts the wires again, and a net that reads
over its slew limit has the half of its loads away from the driver moved to
a new buffer at their centre. A Vt swap stage last repairs setup on the
final wires.

Setup, hold, slew and capacitance are met in both modes at every corner. The
worst setup slack is +8.7 ps at SS, from ``allocate_valid`` to a waiter list
entry (``u_waiters.g_waiter[34].entry_next[4]``). The worst hold slack is
+0.26 ps at FF in both modes, from the fill buffer data ``u_fill.data[901]``
to ``wd_in[5]`` of the data macro of bank 6, a path whose hold time comes from
the typical-only macro view. On the extracted wires of the detailed route the
ECO stage (run eco_11) read -39.7 ps of setup at SS and five clock tree pins
over 60 ps at TT. It changed 192 cells and split one clock net, and its route
of 433 nets left +9.1 ps on its own extraction. The reroute stage (run
reroute_3) gave new wires to the 819 nets at the violations that the ECO
route left. The slew stage (run slew_1) split one ``scan_en`` branch of 63
clock gate test enables, whose routed wire had taken it to 339 ps at FF, and
on its extraction the Vt swap stage (run swap_5) read +1.8 ps and took it to
+8.7 ps, the reading that sign-off gives, by swapping one cell
(``_060686_``, an ``AOI211x1``) from LVT to SLVT. Routing, DRC and LVS pass.
Figures that rest on the typical-only SRAM views are marked as estimates.


1 Abstract
==========

1.1 Outline and layers
----------------------

The block is a rectangle with its long side east-west, as the table below
gives it. The die and core sizes were fixed with the RTL.

.. table:: Outline

   ==========================  ======================
   Figure                      Value
   ==========================  ======================
   die                         225.234 x 141.210 um
   die area                    31,805 um2
   core                        220.914 x 136.890 um
   core margin                 2.16 um on every side
   aspect ratio                1.595
   routed utilization          57.1% (signoff_9)
   ==========================  ======================

The block uses M1 to M7, and M8 and M9 are left to the power grid of the
chip. The routed wire of signoff_9 lies on the layers below, as the table
gives it.

.. table:: Routed wire by layer (signoff_9)

   =====  ===========  ====================================
   Layer  Length (um)  Use in the block
   =====  ===========  ====================================
   M1     0            cell pins and rails
   M2     136,404      signals, rails
   M3     203,197      signals
   M4     170,253      signals, clocks, west and east pins
   M5     46,705       signals, clocks, south pins, straps
   M6     78,945       signals, clocks, west and east pins,
                       straps
   M7     1,335        signals, clocks, supply straps
   M8     0            none, chip grid
   M9     0            none, chip grid
   =====  ===========  ====================================

1.2 Pins
--------

No pin is placed on the north edge, which the data array meets. The table
below gives the pins of each interface as the LEF abstract of signoff_9 places
them.

.. table:: Pin placement

   =============================================  =====  ======  ====  ==================
   Interface                                      Edge   Layers  Pins  Span along edge
   =============================================  =====  ======  ====  ==================
   ``core_req_*``, ``core_rsp_*``                 west   M4, M6  573   y 9.6 to 140.4 um
   ``link_req_*``, ``link_rsp_*``                 east   M4, M6  307   y 16.8 to 130.7 um
   ``apb_*``                                      south  M5      81    x 0.8 to 45.5 um
   ``rst_n``, ``test_mode``, ``pclk``,            south  M5      4     x 23.0 to 25.1 um
   ``presetn``
   ``clk``                                        south  M5      1     x 112.6 um
   ``scan_in``, ``scan_out``, ``scan_en``         south  M5      33    x 2.9 to 217.4 um
   =============================================  =====  ======  ====  ==================

The west edge holds 345 pins on M4 and 228 on M6, and the east edge 181 on M4
and 126 on M6. Each scan pin stands on the M5 track of the south edge nearest
the flop that it serves, so the scan pins are spread along the whole edge.

1.3 Keep-outs
-------------

The abstract obstructs M1 to M7 over the whole outline. The chip therefore
routes no signal over the block on those layers and places no cell inside it.
Note that the obstruction rectangles of signoff_9 end at y = 140.639 um, the
top of the block shapes, and not at the die edge. The abstract also obstructs
the four Vt implant layers (LVTN, LVTP, SLVTN and SLVTP) over the same area.
The block needs no keep-out outside its outline. The internal keep-outs (15 um
in front of each macro pin face and a 2 um halo around each macro) lie inside
the outline and are given in *Glaze-PFC specification*, section 5.5.


2 Power
=======

2.1 Supply pins
---------------

The block takes its supply on its M7 straps, which are the VDD and VSS pins of
the abstract. They run north-south from y = 2.151 to 139.059 um, as the table
below gives them.

.. table:: M7 supply straps

   =====  =====  ===========  ===================  ==========
   Net    Count  Width (um)   Centre x (um)        Pitch (um)
   =====  =====  ===========  ===================  ==========
   VDD    21     0.544        5.152 + 10.8 k       10.8
   VSS    21     0.544        4.160 + 10.8 k       10.8
   =====  =====  ===========  ===================  ==========

Here k runs from 0 to 20. Below M7 the grid has straps on M5 and M6 and rails
on M1 and M2, as *Glaze-PFC specification*, section 8, gives them.

2.2 Chip grid assumed
---------------------

The IR analysis feeds each net where an M8 strap of the chip grid crosses an
M7 strap of the same net. The chip grid must place its M8 straps at the
positions below, given from the lower left corner of the die, or the drop of
section 2.3 no longer holds.

.. table:: M8 straps assumed by the IR analysis

   =====  ===================  ==========  ===========
   Net    y (um)               Pitch (um)  Feed points
   =====  ===================  ==========  ===========
   VDD    10 + 20 j, j 0 to 6  20          147
   VSS    20 + 20 j, j 0 to 5  20          126
   =====  ===================  ==========  ===========

2.3 Drop and power
------------------

The limit is 3% of the supply on each rail, 21 mV at the typical 0.7 V,
measured from the M7 feed points at full load with the macros at their stated
power. The drop in the chip grid above the feed points adds to the block's.
The table below gives what the block uses of the limit in signoff_9, with the
power of the sustained workload (``+test=workload``, functional mode, TT)
that it was analysed at. All figures in it are estimates, because they rest
on the typical-only SRAM views and the stated macro powers.

.. table:: Drop and power (signoff_9, estimates)

   ===================================  ==========================
   Figure                               Value
   ===================================  ==========================
   VDD drop                             12.6 mV, 1.80%
   VSS drop                             17.8 mV, 2.54%
   left of 21 mV for the chip grid      8.4 mV on VDD, 3.2 mV on
                                        VSS
   worst point                          at the tag macros
   power at the workload                64.7 mW
   of which macros                      40.9 mW
   of which clock tree                  5.6 mW
   of which sequential cells            7.3 mW
   of which combinational cells         11.0 mW
   ===================================  ==========================


3 Clocks and resets
===================

3.1 Clocks and modes
--------------------

Each clock port is the root of a separate tree, with no mux or divider in the
block. The table below gives the clocks of each mode.

.. table:: Clocks

   ========  =====  =========  ========================  ====================================
   Clock     Mode   Frequency  Uncertainty setup / hold  Relation
   ========  =====  =========  ========================  ====================================
   ``clk``   func   1.0 GHz    30 ps / 8 ps              asynchronous to ``pclk``
   ``pclk``  func   100 MHz    300 ps / 8 ps             asynchronous to ``clk``
   ``clk``   shift  100 MHz    30 ps / 8 ps              in phase with ``pclk``
   ``pclk``  shift  100 MHz    300 ps / 8 ps             in phase with ``clk``
   ========  =====  =========  ========================  ====================================

In ``func``, ``scan_en`` and ``test_mode`` must be held at 0. In ``shift``,
``scan_en``, ``test_mode``, ``rst_n`` and ``presetn`` are held at 1.

3.2 Insertion delay
-------------------

The block registers see each clock edge later than the block pin by the
insertion delay in the table below, and the chip tree must balance the chip
sinks against them. The figures are those of ``make check-clocks`` on the
final database of signoff_9 in the ``func`` mode, with the arrival of each
register taken midway between early and late.

.. table:: Insertion delay at the register clock pins (signoff_9)

   ========  ======  =====  ==========  ==========  ==========  ===========  ==============
   Clock     Corner  Sinks  Least (ps)  Mean (ps)   Most (ps)   Spread (ps)  Port regs (ps)
   ========  ======  =====  ==========  ==========  ==========  ===========  ==============
   ``clk``   SS      15227  248.7       274.0       295.2       46.5         22.2
   ``clk``   TT      15227  189.9       209.7       231.6       41.7         20.6
   ``clk``   FF      15227  155.3       173.5       196.0       40.7         19.8
   ``pclk``  SS      82     104.8       107.0       111.0       6.2          3.9
   ``pclk``  TT      82     77.8        79.6        82.6        4.8          2.9
   ``pclk``  FF      82     62.8        64.3        66.6        3.8          2.2
   ========  ======  =====  ==========  ==========  ==========  ===========  ==============

The last column is the largest offset of a port register from the mean. The
``shift`` mode gives the same figures for ``clk``, although its port
registers also include the first and last flops of the scan chains (912
``clk`` port registers against 885 in ``func``). Its ``pclk`` port registers
lie within 3.6 ps of the mean at SS. The 14 macro clock pins are reached from
271.0 to 300.2 ps at SS.

Every clock tree pin meets the specification's 60 ps slew limit at TT. The
worst is 49.5 ps at the input of ``eco_clock_split_1``, the copy of a trunk
buffer with which the ECO stage split a slow tree net, and the worst register
clock pin is 45.8 ps at ``u_fill.data[2810]``. Sign-off's own slew check
reads the 15,310 clock pins of the registers and the lockup latch, and it
gives the same 45.8 ps at worst.

3.3 Resets
----------

Each reset is asserted asynchronously and released inside the block through a
two-stage synchronizer of its clock. The two resets have no required order
and may be applied alone or together. Both clocks must run while ``rst_n`` is
low, because the APB side must see the core reset. The minimum lengths are
given in the table below.

.. table:: Reset lengths

   ===========  ==================================  ================================
   Reset        Minimum low time                    Clocks that must run
   ===========  ==================================  ================================
   ``rst_n``    40 ns (40 ``clk`` cycles)           ``clk`` and ``pclk``
   ``presetn``  30 ns (3 ``pclk`` cycles)           ``pclk``
   ===========  ==================================  ================================

``core_req_ready`` and ``link_rsp_ready`` fall with ``rst_n`` and rise
together two or three ``clk`` edges after it rises. ``apb_pready`` falls with
``presetn``. The APB registers reach the core within 6 ``pclk`` cycles after
either reset rises, or after ``clk`` starts again if it is stopped then. With
``test_mode`` at 1 the synchronizers are bypassed and both resets act
directly. *Glaze-PFC interface*, section 2, gives the effect of
each reset alone.

Outside a core reset, ``clk`` may be stopped at its low level, and ``pclk``
may be stopped while no APB access is in progress. An APB access that needs
the core side waits while ``clk`` is stopped, and the limit of 8 wait states
does not hold then.


4 Ports
=======

4.1 Budgets
-----------

Each input is timed with a ``BUFx2_ASAP7_75t_L`` driver and each output with
a 5 fF load. The delays count from the mean clock arrival at the block
registers (section 3.2), not from the clock pin. The table below gives the
budgets of the constraints and the worst slack left at each interface in the
functional mode at SS, as sign-off read them in signoff_9.

.. table:: Port budgets

   ===================  =====  ==================  ===============  ================  =================
   Ports                Mode   Delay, max and min  Left inside      Worst input       Worst output
                                                                    slack (SS)        slack (SS)
   ===================  =====  ==================  ===============  ================  =================
   ``core_*``           func   400 ps, 0 ps        570 ps           +83.8 ps          +319.4 ps
   ``link_*``           func   650 ps, 0 ps        320 ps           +60.8 ps          +35.4 ps
   ``apb_*``            func   5 ns, 0 ns          4.7 ns           +3,938 ps         +4,520 ps
   every port           shift  5 ns, 0 ns          4.97 / 4.7 ns    --                --
   ===================  =====  ==================  ===============  ================  =================

In shift, 4.97 ns are left inside on the ``clk`` ports and 4.7 ns on the
``pclk`` ports. The worst core input is ``core_rsp_ready``, which reaches the
count of the response queue (``u_rsp_queue.count``) as well as the enables of
the clock gates of the output register. The worst link input is
``link_rsp_data`` into the beat register. The worst core and link outputs are
``core_req_ready`` and ``link_rsp_ready``, which pass the AND with the reset
synchronizer output (section 4.2). The reset pins carry a bound of 1 ns to
their synchronizers and no hold check.

4.2 Registered ports
--------------------

Each core and link input goes straight to a flop near its pin, except
``core_rsp_ready``, which goes to the enables of the clock gates of the output
register and to the pointers and count of the response queue. Each core and
link output comes straight from a flop. ``core_req_ready``,
``link_rsp_ready`` and ``apb_pready`` pass an AND with the reset synchronizer
output after their flop, and fall with the reset pin. ``apb_prdata`` and
``apb_pslverr`` are registered. The APB inputs reach decode logic before their
first flop, within their 5 ns budget. All registers on port paths lie within
22.2 ps of the mean arrival at SS in the ``func`` mode (signoff_9).


5 Protocol rules
================

The block relies on its neighbours for the rules below. Each is specified in
full in the section of *Glaze-PFC interface* that the table names.

.. list-table:: Rules kept by the neighbours
   :header-rows: 1
   :widths: 18 62 20

   * - Neighbour
     - Rule
     - Interface section
   * - link layer
     - Each line returns as beat 0 and then beat 1 (``link_rsp_last`` high),
       both with the tag of the request, and the beats of one line are not
       interleaved with another line. ``link_rsp_valid`` may be low between
       them.
     - 6
   * - link layer
     - Each cycle with ``link_req_credit`` high returns one credit. The credit
       count is 0 after each core reset, and credits are returned only from
       the first cycle in which ``link_rsp_ready`` is high after it. No more
       than 63 credits are returned without a request sent against them.
     - 5
   * - link layer
     - ``rst_n`` also resets the link layer at both channels. No beat of a
       request sent before a reset arrives after it.
     - 2
   * - link layer
     - Requests are delivered to the remote endpoint in the order sent. The
       acquire fence relies on this order.
     - 5
   * - cores
     - An ID is not used for a new request while a request with the same ID
       is outstanding. The block does not check this, and its responses are
       undefined if it is broken.
     - 3
   * - cores
     - A hit accepted at edge n with the block otherwise idle and
       ``core_rsp_ready`` high is answered at edge n+6, and hits on
       consecutive edges are answered on consecutive edges. The load
       scheduler is timed to this latency of 6 cycles.
     - 4
   * - cores
     - While a forward waits in a fill buffer, the block holds one P1 slot
       from demands every 16 cycles. With ``core_rsp_ready`` high, each
       later response of a line then leaves within 20 cycles of the one
       before it, plus 19 for each pending forward of an earlier line. A
       stream of hits on consecutive edges then sees one gap in its
       responses, and
       ``core_req_ready`` can fall for one cycle. The load scheduler must
       allow for that gap.
     - 4
   * - cores
     - Requests accepted before a core reset get no response after the
       first ``clk`` edge after ``rst_n`` falls.
     - 2

The bench of signoff_9 holds the forward bound. In its run ``forward``,
consecutive responses of a line with no earlier forward pending came at most
20 cycles apart.


6 Scan
======

The flops shift from ``scan_in`` to ``scan_out`` in 16 chains while
``scan_en`` is 1, clocked by ``clk`` and ``pclk`` together. The chains were
re-ordered along the clock tree before routing, and the table below gives
them as signoff_9 has them.

.. table:: Scan chains (signoff_9)

   ================================  ======================================================
   Figure                            Value
   ================================  ======================================================
   ports                             ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``,
                                     ``test_mode``
   scan flops                        15,305
   chains of 957 flops, inverting    0, 2, 4, 6, 7, 9, 11, 13, 15
   chains of 956 flops, true         1, 3, 5, 8, 10, 12, 14
   lockup latches                    1 (``DLLx1_ASAP7_75t_L``), in chain 3
   shift settings                    ``scan_en`` 1, ``test_mode`` 1, ``rst_n`` 1,
                                     ``presetn`` 1
   shift frequency                   100 MHz on both clocks, in phase
   one load                          957 cycles, 9.57 us
   ================================  ======================================================

Each scan flop passes its inverted output to the next. A chain therefore
inverts once for each flop, and a chain of odd length returns its data
inverted. Chain 3 starts with the ``pclk`` flops and passes to ``clk`` flops
once, through the lockup latch. Each ``scan_out`` bit is the AND of the last
flop of its chain with ``scan_en``, and is 0 in functional use. The AND
gate drives its ``scan_out`` port through a ``BUFx2_ASAP7_75t_L`` buffer.
The reset synchronizer flops are on no chain. In signoff_9 the shift mode
meets setup at SS with 3.94 ns to spare. Its worst hold slack is +0.26 ps at
FF, on the same path into the data macro of bank 6 as in the functional
mode.


7 Hand-off views
================

``make views`` writes the views below into ``build/views`` from the final
database, and ``make signoff`` builds them as well. The views described here
are those that signoff_9 built from its final database, after the ECO stage of
run eco_11, the reroute stage of run reroute_3, the slew stage of run slew_1,
the Vt swaps of run swap_5 and fill. Each view is read back once before the target ends. OpenROAD reads the
LEF and the Liberty models, KLayout the GDS and Yosys both netlists, and
``manifest.sha`` is written only after all of them pass. The Liberty models
and the SDC files give times in ps and capacitances in fF, and the SPEF files
state their units. The table below lists the views.

.. table:: Hand-off views

   ========================  =======================================  ============  =======
   File                      Content                                  Corners       Modes
   ========================  =======================================  ============  =======
   ``glaze_pfc.gds``         layout                                   --            --
   ``glaze_pfc.lef``         abstract with pins, supply straps and    --            --
                             obstructions on M1 to M7
   ``glaze_pfc_ss.lib``      timing model                             SS            func
   ``glaze_pfc_tt.lib``      timing model                             TT            func
   ``glaze_pfc_ff.lib``      timing model                             FF            func
   ``glaze_pfc.v``           netlist without supply pins              --            --
   ``glaze_pfc_pg.v``        netlist with ``VDD`` and ``VSS``         --            --
   ``glaze_pfc_ss.spef``     extracted parasitics                     SS            --
   ``glaze_pfc_tt.spef``     extracted parasitics                     TT            --
   ``glaze_pfc_ff.spef``     extracted parasitics                     FF            --
   ``glaze_pfc_func.sdc``    constraints as applied                   SS            func
   ``glaze_pfc_shift.sdc``   constraints as applied                   SS            shift
   ========================  =======================================  ============  =======

The corners are SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C).
The GDS places the three macro shapes by name but holds no layout for them,
because the kit ships none. The chip must merge the memory release's layouts
under those names. The netlists leave out taps, decap and filler.

Each timing model is written in a separate OpenROAD session, because with
several corners loaded the fast model takes the slow delays. The models are
written from the SDC without port drivers, because a driver on the clock port
would be counted into each arc. They carry the clock tree as minimum and
maximum clock tree paths, and must be timed with propagated clocks. With ideal
clocks and several corners loaded, the installed OpenSTA takes the tree delay
of the first model at all corners. Read back with propagated clocks and no
load on the port, the clock to ``core_rsp_valid`` is 416.5 ps at SS, 306.8 ps
at TT and 245.3 ps at FF in the views of signoff_9.

The platform has one set of extraction rules, and the three SPEF files
therefore hold the same wires. The SDC files are the constraints as OpenROAD
applied them at SS, with each port budget tied to the register that sign-off
takes as the mean arrival (``-reference_pin``). Sign-off picks that register
again at each corner, and at TT and FF it picks other ones.


8 Not checked
=============

The views above were built from the final database of signoff_9, which
passed sign-off. A second ``make signoff`` of the same commit from an empty
build folder (run signoff_10) repeated the digest of every stage and every
figure. Sign-off's DRC ran its deck on 69 of the 345 windows of the
die, so the other windows were not checked. The SPEF and SDC files are
checked only for presence, and the LEF only against the die size, its supply
pins and the Liberty pins. No chip-level timing or IR analysis has been run
with these views.
