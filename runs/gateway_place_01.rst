.. =====================================================================
.. gateway_place_01.rst
.. First synthesis and placement of the gateway top
.. =====================================================================

==============================================
Run gateway_place_01: First Top-Level Placement
==============================================

1 Run
=====

The top RTL of commit 7cf6554, with the ordering table of commit de7126c,
was checked by ``verilator --lint-only -Wall`` over ``rtl/common``,
``rtl/slice`` and ``rtl/top`` (with the SRAM and clock-gate simulation
models), which reported nothing. It was then synthesized with the slices as
hardened blocks, read from the timing views of run bank_slice_route_01, and
placed by ``make place-gateway report-place-gateway image-place-gateway
ir-gateway IR_STAGE=3_place`` on four threads. Timing uses
``constraints/gateway_func.sdc`` through ``flow/gateway/layout.sdc`` at the
slow corner for setup and at the slow and fast corners for hold. The run
stops at detailed placement, so clocks are ideal and no timing repair has
run yet.

.. image:: gateway_place_01.png
   :width: 600

2 Synthesis
===========

The following table gives the top's own figures from its first synthesis.
Areas are the library's, before the flip-flops become scan flops.

=============================== ==============
Figure                          Value
=============================== ==============
Cells of the top's own          28,531
Registers                       8,868
Clock gates from the RTL        8
Area of the top's own cells     4,665 um2
Area with scan flops            5,308 um2
Clock by the estimate           met, 1 ps to spare
=============================== ==============

The top has 1.5 times the 19,000 cells and 1.9 times the 2,750 um2 that the
specification estimates (section 9.1).

3 Outline
=========

The outline was recomputed from this synthesis by the steps of the
specification, section 9.1, as the following table shows.

===================================== =================
Step                                  Value
===================================== =================
8 routed slices at 5,143 um2          41,144 um2
Top with scan flops                   5,308 um2
Content                               46,452 um2
Core at 52%                           89,331 um2
Outline at 2.5:1                      472.6 x 189.0 um
Outline as built                      472.284 x 189.0 um
===================================== =================

The slices are fixed at 50.22 x 153.6 um, so the outline grows in the
north strip (26.76 um) and in the west and east margins (13.39 um), which
hold no rows. The slice row and its bump columns are those of run
gateway_ir_floorplan_01. The placed cells and taps of the top fill 5,975 um2,
so all levels together fill 53.2% of the core.

4 Placement
===========

Every slice lies under its own lanes, 1,792 pins on the north edge, 2,400 on
the south, 94 on the west and 82 on the east. Each slice's control
registers, reset synchronizer and clock gate stand in fences 6 um wide above
its clock pin and below its middle. The 8,868 flip-flops became scan flops in
seven chains of 1,256 or 1,257 on ``clk`` (``scan_in[32]`` to ``[38]``) and
one of 73 on ``apb_clk`` (``scan_in[39]``). The following table gives the
placed figures.

=============================== ================
Figure                          Value
=============================== ================
Standard cells (without taps)   35,720
Setup WNS, slow corner          -169.7 ps
Setup TNS                       -15.4 ns
Hold WNS                        +3.0 ps
Global route overflow           0 (44 edges over the adjusted capacity,
                                all with free tracks)
SLVT cells                      0
Static drop VDD / VDD_SW / VSS  0.45% / 1.92% / 1.64% (estimates)
=============================== ================

A first placement left rows in the edge margins and the wide channel beside
slices 4 and 5. The placer put 3,800 cells there, which hung on thin VDD
rails far from any M8 strap of VDD. The rows there are now cut by a 13 um
halo beside every slice. The following table compares the two.

=============================== ============= =============
Figure                          Rows beside   No rows beside
                                the slices    the slices
=============================== ============= =============
Setup WNS                       +14.0 ps      -169.7 ps
Setup TNS                       0             -15.4 ns
Static drop, VDD                3.22%         0.45%
Static drop, VSS                3.39%         1.64%
=============================== ============= =============

5 Limiting Paths
================

The worst paths carry the reset to every lane from the north centre, where
``rst_n`` enters, and from each lane's synchronizer into the read gather.
Both are long nets that the placement-stage repair buffered only for slew,
for example::

    91.4  683.2 v rebuffer5112/Y (BUFx2_ASAP7_75t_L)
   141.4  824.6 v _31737_/Y (AND2x2_ASAP7_75t_R)
    57.4  882.0 v _31738_/Y (OA222x2_ASAP7_75t_R)
          882.2 v u_slice_2/rst_n (bank_slice)
                -169.7   slack (VIOLATED)

A timing repair of this placement, tried on a copy, left one endpoint at
-6.8 ps (``u_slice_2/rst_n``), so the flow's repair after the clock tree is
expected to close the rest. The next worst are the R lanes of the read
gather behind ``s_axi_rready``, with 14 ps at the first placement.

6 Not Run
=========

No clock tree was built, so the slices' clock pins are not yet balanced
against their 300 ps of internal insertion delay, and the core port outputs
are timed with ideal clocks. Nothing was routed, and no sign-off group was
run on the top. Every IR figure is an estimate at the upper end of the
specified logic power, with SRAM power from a typical-only model.
