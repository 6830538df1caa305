.. =====================================================================
.. gateway_record_01.rst
.. The top's recorded figures renewed on layout gateway_route_08
.. =====================================================================

=======================================
Run gateway_record_01: Top Figures
=======================================

1 Run
=====

The top of run gateway_route_08 moved its cell area past the 2% that the
sign-off command's ``record`` check allows. The figures of the checks that
measure them were renewed on that layout, rebuilt in the working copy at
commit 6ff6e20::

   signoff run signoff/gateway.toml --only slack,size,placement,routing,power --record -j 8

It took 11 minutes. The run's own output, in part::

   PASS  size         2 of 2 items passed, 51 s
   PASS  placement    4 of 4 items passed, 63 s
   PASS  slack        51 of 51 items passed, 458 s
   PASS  routing      6 of 6 items passed, 586 s
   PASS  power        4 of 4 items passed, 662 s
   figures: synth_cells=29483 die_area_um2=89262 core_area_um2=88549 cell_area_um2=6145.6 wire_length_um=4.32e+05 power_mw=23.204 period_ns=1 setup_slack_ns=0.042178 hold_slack_ns=0.00788

2 Result
========

The following table gives the renewed figures beside release 1.0's.

=========================== ============== ==============
Figure                      release 1.0    this run
=========================== ============== ==============
Cell area, top (um2)        6,709.72       6,145.62
Placed cells, top           48,219         40,648
Synthesized cells           29,279         29,483
Wire length (um)            426,154        431,999
Setup slack (ns)            0.036733       0.042178
Hold slack (ns)             0.012185       0.007880
=========================== ============== ==============

The worst setup path runs from ``u_response_ingress.read_q[1]`` to
``u_ordering.slot_need_q[36]`` and the worst hold path from
``s_axi_wstrb[51]`` to ``u_axi_ingress.u_w.stage_data_q[563]`` at FF.

3 What Was Not Renewed
======================

The power figure was not taken. At the top each slice counts with the
power of its own sign-off run, which the command reads only from a whole
run that passed on the same GDS, and none existed for this slice yet. The
run therefore gave 23.2 mW, the top's own cells alone (24.3 mW in release
1.0), and ``runs/signoff.csv`` keeps release 1.0's 251.0 mW. With the
slice's 28.27 mW (run bank_slice_record_01), the top's figure would be
about 249.4 mW, within the 2% that the record check allows. A second run
with ``--only power --record`` and the slice's partial run in its place
gave the same 23.2 mW.

The synthesized cell count moved from 29,279 to 29,483 with unchanged RTL
and constraints, because the top's synthesis times its paths with the
slice's timing views, which changed with the slice's layout. The timed and
excepted endpoints were not measured here; the exception figures are
renewed in a run of their own (gateway_exceptions_02).
