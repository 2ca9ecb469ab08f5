==============================
Glaze-PFC data array rebank
==============================

Glaze-PFC keeps the line data of its 16 KB, 4-way, 64-set cache in eight
``fakeram_256x64`` macros. A line sits at row set x 4 + way in each macro, and
macro k holds bytes 8k to 8k+7 of it. A hit therefore reads all eight macros at
one row, and a fill writes all eight. The original architecture placed each
512-bit line across four ``fakeram_256x128`` macros at the same row, 16 bytes
in each. The new memory release withdraws that shape, and the flow removes it
from the macro set that it draws from the installed kit.

The measured figures below come from sign-off run signoff_9, which
``make signoff`` made at commit 8d49c33, with the ECO stage of run eco_11,
the reroute stage of run reroute_3, the slew stage of run slew_1 and the Vt
swap stage of run swap_5. The block passed that run (SIGNOFF PASS), with
setup and hold met at every corner and the layout passing sign-off's
routing, DRC and LVS checks. The paths quoted in section 2 were read in a
timing session on the final database of the same run.


1 Arrays compared
=================

The table below sets the two arrays side by side. Sizes are read from the
kit's LEF files, which still hold the withdrawn shape although the flow does
not instantiate it. Pin and bit counts are those of *Glaze-PFC specification*,
sections 3.1 and 5.3.

.. table:: Original and rebanked data array

   ======================================  =========================  =========================
   Figure                                  Original                   Rebanked
   ======================================  =========================  =========================
   macro                                   ``fakeram_256x128``        ``fakeram_256x64``
   macros in the array                     4                          8
   rows x bits per macro                   256 x 128                  256 x 64
   bytes of each line per macro            16                         8
   data-array capacity                     16,384 bytes               16,384 bytes
   macro size                              16.72 x 84.0 um            16.72 x 42.0 um
   macro area, whole array                 4 x 1,404.48 = 5,617.92    8 x 702.24 = 5,617.92
                                           um2                        um2
   macro power at full load                none given                 8 x 4.0 = 32.0 mW
   signal pins of the array                1,068                      1,112
   macros on each line bus, row address    4                          8
   and control
   bits over the two western columns       no floorplan made          1,042 (planned)
   ======================================  =========================  =========================

The specification gives a full-load power for ``fakeram_256x64`` only, and the
withdrawn shape has no power figure to compare. The bits over the western
columns are those that cross the array between the west edge and the three
eastern columns (return beats, write and read data, row address and controls).
The original architecture was not floorplanned, and that count therefore has
no counterpart.


2 Measured results
==================

The rebanked array was built to GDS and judged in signoff_9. The table below
gives its figures against the targets.

.. table:: Measured figures of the rebanked array

   ====================================  ================  ======================  ==============================
   Figure                                Target            Measured                Source
   ====================================  ================  ======================  ==============================
   hit latency                           at most 6 cycles  6 cycles                bench ``+test=latency``,
                                                                                   ``FIGURE hit_latency_cycles``,
                                                                                   signoff_9
   ``fakeram_256x128`` instances         none              none in RTL or netlist  ``make check-withdrawn`` on the
                                                                                   final netlist of signoff_9
   data macros in the final netlist      8                 8 ``fakeram_256x64``    final netlist of signoff_9
   data-array capacity                   16 KB             16,384 bytes            final netlist of signoff_9
   macro area, all 13 macros             6,071.18 um2      6,071.2 um2             signoff_9
   power of all 13 macros (estimate)     39.0 mW stated    40.9 mW                 signoff_9
   P4 to P5 read path at SS              slack >= 0        +417.2 ps               final database of signoff_9
   P4 macro read at SS (estimate)        slack >= 0        +625.8 ps               final database of signoff_9
   P5 endpoints at SS                    slack >= 0        +15.0 ps                final database of signoff_9
   ====================================  ================  ======================  ==============================

The P4 to P5 read path runs from the slice registers beside the macros to the
response output register at the west edge, and its worst case in signoff_9 is
``slice_data[493]`` to ``core_rsp_data[493]``. It was read with OpenSTA on the
final database of signoff_9, with the sign-off SDC of the functional mode, the
SS views and the SS parasitics of the hand-off views. The same session gives
sign-off's setup WNS of signoff_9 (+8.7 ps), as the lines below show.

.. code-block:: text

   worst slack max 8.734
   Startpoint: slice_data[493]$_DFF_P_
   Endpoint: core_rsp_data[493]$_DFF_P_
            417.21   slack (MET)
   slice_data[413]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1196.85  571.06  625.79 (MET)
   core_rsp_data[433]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1194.67 1179.65   15.02 (MET)

Every P5 endpoint meets timing. The one with the least slack is a bit of the
line data (``core_rsp_data[433]``), but its path does not start at a slice
register. It starts at the fill buffer select of the tag pipeline
(``response_fill_index[0]``), which picks the fill buffer whose line goes to
the output register when a response is served from a fill. The P4 figure and
the macro power rest on the typical-only SRAM views.


3 Cost and how it was absorbed
==============================

The rebank keeps the capacity, the macro area and the hit latency. Its cost
is in fan-out and fan-in. Each line now fans in from eight macros to the
response output register and fans out from the fill buffer to the same eight.
The row address, ``ce_in`` and ``we_in`` reach eight macros instead of four,
the array has 44 more signal pins, and twice as many pin faces must be
reached.

The pipeline absorbed the fan-in without a new stage. The eight macro words
are captured in slice registers beside their macros in P4. The crossing to
the west edge then has a full cycle in P5, with only the selects of the
response queue in front of the output register. Both shapes have the same
clock-to-output time in their Liberty views (*Glaze-PFC specification*,
section 3.1). The stages of the original architecture therefore stand
unchanged, and the hit latency stays at 6 cycles. The fill
writes the eight macros in P3, through a six-way select from the fill buffers.

The floorplan absorbed the macro count. The eight macros stand in two rows of
four, flush with the north edge, with a routing channel between the rows that
carries the line buses and their repeaters. The columns stand back to back in
pairs, and the slice registers and hold buffers of each macro are placed in
the keep-out in front of its pin face. The fill buffers sit west of the array.
Return beats therefore cross it once as 256 bits, and the 512-bit forward and
P5 paths stay in the west. The arrangement, its dimensions and its derivation
are given in *Glaze-PFC specification*, section 5.


4 Not checked
=============

The original array was not built, and its read path has no measured slack. The
paths of section 2 were timed on the final database of signoff_9, which passes
sign-off's routing, DRC and LVS checks. In signoff_9 the DRC deck ran on 69 of
the 345 windows of the die, as *Glaze-PFC integration notes*, section 8,
gives it.
