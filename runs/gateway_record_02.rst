.. =====================================================================
.. gateway_record_02.rst
.. The top's recorded figures renewed on layout gateway_route_09
.. =====================================================================

=======================================
Run gateway_record_02: Top Figures
=======================================

1 Run
=====

The top of run gateway_route_09 moved its wire length past the 2% that
the sign-off command's ``record`` check allows. The figures of the checks
that measure them were renewed on that layout, rebuilt at commit ddc4a66
in a build folder of its own::

   signoff run signoff/gateway.toml --only slack,size,placement,routing,power --record -j 4

It took 12 minutes. The run's own output, in part::

   PASS  size         2 of 2 items passed, 27 s
   PASS  placement    4 of 4 items passed, 33 s
   PASS  slack        51 of 51 items passed, 510 s
   PASS  routing      6 of 6 items passed, 666 s
   PASS  power        4 of 4 items passed, 724 s
   N/A   record       9 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=29483 die_area_um2=89262 core_area_um2=88549 cell_area_um2=6186.9 wire_length_um=4.094e+05 power_mw=23.302 period_ns=1 setup_slack_ns=0.038736 hold_slack_ns=0.006238

2 Result
========

=========================== ============== ============== ==============
Figure                      release 1.0    record_01      this run
=========================== ============== ============== ==============
Cell area, top (um2)        6,709.72       6,145.62       6,186.86
Wire length (um)            426,154        431,999        409,401
Setup slack (ns)            0.036733       0.042178       0.038736
Hold slack (ns)             0.012185       0.007880       0.006238
=========================== ============== ============== ==============

3 What Was Not Renewed
======================

As in run gateway_record_01, the power figure was not taken: with no
whole passing run of the slice beside it, the run counts each slice at
nothing and gave the top's own cells alone, 23.3 mW (23.2 mW on layout
gateway_route_08). ``runs/signoff.csv`` keeps release 1.0's 251.0 mW; with
the slice's 28.27 mW the top would be about 249.5 mW, within the 2% that
the record check allows.
