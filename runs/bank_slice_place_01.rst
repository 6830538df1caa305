.. =====================================================================
.. bank_slice_place_01.rst
.. First synthesis and placement of the bank slice
.. =====================================================================

======================================================
Run bank_slice_place_01: First Synthesis and Placement
======================================================

1 Run
=====

The slice RTL of commit bf66ae7 (six write-buffer entries a bank) was
synthesized and placed with the flow of commit c651227, by
``make place-bank_slice report-place-bank_slice image-place-bank_slice`` on
four threads. Timing uses ``constraints/bank_slice_func.sdc`` through
``flow/bank_slice/layout.sdc``, which frees ``scan_en`` and ``test_mode`` for
the layout, at the slow corner (SS, 0.63 V, 100 C) for setup and the fast
corner for hold, with 5% OCV, 10% on the SRAMs and 30 ps of setup
uncertainty. The run stops at detailed placement, so clocks are ideal.

.. image:: bank_slice_place_01.png
   :width: 200

2 Synthesis
===========

The first synthesis gave the figures in the following table. Areas are the
library's, and the SRAMs count at 688 um2 each there.

=============================== ==============
Figure                          Value
=============================== ==============
Cells                           8,772
Registers                       3,564
Clock gates from the RTL        29
Area, cells and SRAMs           4,346.7 um2
Area, cells alone               1,594.8 um2
SLVT cells                      0 (LVT and RVT offered)
Clock by the estimate           met, 2 ps to spare
=============================== ==============

The same RTL with four write-buffer entries (commit 7e91abf) gave 7,806 cells
and 2,884 registers. That figure, far below the 22,000 cells planned, led to
six entries, the most the specification accepts.

Clock gating inference was tried on the same RTL. It put 24 gates on 150
register bits, for 285 fewer cells (3%) and 17 um2 less area (0.4%). The
write buffers and stores already sit behind the RTL's own 29 gates, so
inference stays off.

3 Outline
=========

The slice outline was recomputed from this synthesis by the steps of the
specification, section 9.1, as the following table shows. The top's area is
still the estimate, because the top has not been synthesized.

===================================== =================
Step                                  Value
===================================== =================
Slice cells with scan flops           1,855 um2
Slice SRAMs (LEF)                     2,809 um2
Slice content                         4,664 um2
8 slices and the top (2,750 um2)      40,059 um2
Core at 52%                           77,036 um2
Outline at 2.5:1                      439 x 176 um
Slice, after strips and channels      50.1 x 155.5 um
Slice, rounded                        50.22 x 153.6 um
===================================== =================

The width is a whole number of sites and the height a whole number of M6
reserve periods (4.8 um). The outline then measures 439.8 x 173.6 um, 2.53:1
at 52.5%.

4 Placement
===========

The four SRAMs stand at x 0.54 um (west, MY and R180) and x 32.96 um (east,
R0 and MX), from y 34.8 um and 76.824 um, so that their control pins meet at
the middle of the slice. The 270 gateway-side pins lie on the north edge and
the 300 core-port pins on the south edge, all on M5, core port 0 west of core
port 1 with the bits in order. Of the 2,400 M6 tracks, 800 in 32 bands are
blocked for the top. Every one of the 3,564 flops became a scan flop, in four
chains of 891. The following table gives the placed figures.

=============================== ==============
Figure                          Value
=============================== ==============
Outline                         50.22 x 153.6 um
Standard cells (without taps)   10,149
Area, cells, taps and SRAMs     4,831 um2
Utilization of the core         65%
Setup WNS, slow corner          +36.1 ps
Setup TNS                       0
Hold WNS, fast corner           +7.6 ps (ideal clocks)
Global route overflow           0
SLVT cells                      0
=============================== ==============

The early sign-off run on the placed DEF passed its lock, tap, constraint,
exception and SDC checks.

5 Limiting Paths
================

The worst setup endpoints are the slice outputs on the gateway side, which
keep 150 ps of the crossing. The read return queue head leaves through a
scan flop, an inverter and the output buffer::

    65.9   65.9 v u_gateway_port.head_data_q[25]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_L)
    15.4   81.3 ^ _08842_/Y (INVx2_ASAP7_75t_L)
    31.0  112.4 ^ output522/Y (BUFx3_ASAP7_75t_L)
                 36.1   slack (MET)

Of the 114 ps, the flop takes 66, the inverter 15 and the output buffer 31.
The inverter is there because ASAP7's scan flops have only an inverted
output.

The gateway-side inputs keep 300 ps. The AXI lane register
``u_gateway_port.axi_data[7]`` feeds the write buffers of all four banks, and
the placer put it at y 9.7 um, next to their data choices, so the input
crosses almost the whole slice from its pin at the north edge through three
buffers (188 ps), with 62 ps to spare. The write buffers are the bulk of the
slice (1,992 of its 3,564 flops): the column between the SRAM stacks holds
591 of their flops, the region north of the stacks 489 and the region south
912, beside the core ports.

Inside the slice the longest paths end at the SRAM write data, with 138 ps to
spare. The write-buffer read pointer (``wb_read_q``) selects the head of the six
entries and reaches its choice gates through four levels of buffers
(292 ps), ahead of the merge.

6 Changes
=========

The following changes are proposed for the next runs.

- The read pointer of each write buffer could be held one-hot, or copied per
  byte lane, to take the buffer tree out of the SRAM write data path before
  the clock tree adds the SRAMs' own skew.
- The write buffers could be kept north of the core ports by a placement
  region, so that the AXI and response lanes stay near their pins.
- The SRAM clock pins go on the register tree, not on a tree of their own, so
  that the SRAM paths keep their margin after the clock tree.
- The supply grid gets its IR run before the next placement, against the
  slice's 0.4% share.

7 Not Run
=========

No clock tree was built and nothing was routed, so hold is by ideal clocks,
the overflow comes from a trial global route, and there is no DRC count. The
top's area is an estimate, so the outline can change with the top's first
synthesis. No IR or power figure was computed, and the scan chains were not
simulated.
