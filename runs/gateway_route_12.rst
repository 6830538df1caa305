.. =====================================================================
.. gateway_route_12.rst
.. Top's ECO mends hold with switching neighbours
.. =====================================================================

=====================================================
Run gateway_route_12: Hold With Switching Neighbours
=====================================================

1 Run
=====

Run gateway_crosstalk_01 bounded the hold of release_05's top at -14.4 ps
once every neighbour switches along with each victim (coupling
capacitances taken off at FF, in sign-off's timer), on input port paths
such as ``s_axi_awlen[2]`` to ``u_axi_ingress.u_aw.stage_data_q[7]``,
which keep +154 ps of setup at SS. The top's ECO stage now mends that in
a second round, on the routed result of its first (commit e79e6c8,
``flow/common/eco.tcl``): the layout is extracted again with every net
priced exactly, the fast corner reads that extraction with the coupling
capacitances taken off, the slow corner reads it as it is, and hold is
repaired where it misses the layout's 10 ps margin, with setup kept to
the layout's 24 ps; the changed nets are then routed again.

The ECO stage was run with the new script on release_05's routed top
(``5_3_fillcell.odb``) and slice, copied into a build folder of its own,
and finished to GDS there; the stages before it are release_05's. The top
was judged by the sign-off command's slack and electrical groups, flat
timing in all three modes and both estimates of run
gateway_crosstalk_01. Excerpts of the stage's log are in
``tools/logs/gateway_route_12.txt``.

.. image:: gateway_route_12.png
   :width: 600

2 Figures
=========

Slack in ps; the flow's figures are the layout timer's on its own
extraction.

=================================== ================== ==================
Figure                              release_05         this run
=================================== ================== ==================
Hold with coupling taken off, flow  not read           -9.0, then +10.1
Cells added or resized, 2nd round   -                  244
Nets routed again, 2nd round        -                  487
Hold cells                          3,102 / 259.8 um2  3,342 / 274.0 um2
Cell area                           6,123.0 um2        6,137.1 um2
Placed cells                        40,659             40,899
Flow setup / hold after the ECO     +29.0 / +10.2      +29.0 / +10.2
Sign-off setup / hold               +38.4 / +6.7       +38.4 / +10.0
Flat func, setup SS / hold FF       +18.3 / +4.7       +18.3 / +4.7
Flat slices_off, setup / hold       +35.3 / +8.9       +35.2 / +10.2
Flat shift, setup / hold            +215.8 / +4.7      +215.8 / +4.7
Static bound, setup (SS, x2)        -128.0             -128.0
Static bound, hold (FF, none)       -14.4              +0.8
Layout tool's model, setup / hold   -337.1 / -22.8     -337.3 / -23.0
=================================== ================== ==================

The electrical group passed (19 of 19 items) and the slack group too (51
of 51). The detailed route of the second round ended with no violation.
Both levels together now hold 8,806 hold cells in 651.6 um2, against
release 1.0's 35,294 in 2,777.6 um2; the setup repeaters and the slew and
load repair are as in release_05.

3 What Was Not Mended
=====================

- The layout tool's coupling model still reads -23.0 ps of hold, at
  ``u_ordering.bvalid_q`` and stage registers of the response ingress:
  it also delays capture clocks and hastens launch clocks through the
  coupling of the clock nets, which the static bound moves together. The
  round does not mend that skew.
- Setup with coupling is as before (bound -128.0 ps), and the slice is
  unchanged: its bound stays at -28.1 ps setup and -9.8 ps hold, since the
  slice has no ECO stage and any change of the slice redraws the top (run
  bank_slice_route_03).
- Power, drop, DRC and the other sign-off groups were not run on this
  layout here; they come with the release run.
