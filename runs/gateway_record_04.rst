.. =====================================================================
.. gateway_record_04.rst
.. The top's recorded figures renewed on layout gateway_route_10
.. =====================================================================

=======================================
Run gateway_record_04: Top Figures
=======================================

1 Run
=====

The top of run gateway_route_10 recovers area in its ECO stage, which
moves its cell area, slack and wire length. The figures of the checks
that measure them were renewed on that layout, in the build folder of
run gateway_route_10 (commit b177baf's flow on release_04's slice)::

   signoff run signoff/gateway.toml --only slack,size,placement,routing,power --record -j 4 --out /var/cache/exp12-rec

It took 12 minutes. The run's own output, in part::

   PASS  size         2 of 2 items passed, 26 s
   PASS  placement    4 of 4 items passed, 30 s
   PASS  slack        51 of 51 items passed, 466 s
   PASS  routing      6 of 6 items passed, 654 s
   PASS  power        4 of 4 items passed, 710 s
   N/A   record       9 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=29483 die_area_um2=89262 core_area_um2=88549 cell_area_um2=6123 wire_length_um=4.0945e+05 power_mw=23.04 period_ns=1 setup_slack_ns=0.03843 hold_slack_ns=0.006665

2 Result
========

=========================== ============== ============== ==============
Figure                      release 1.0    record_02      this run
=========================== ============== ============== ==============
Cell area, top (um2)        6,709.72       6,186.86       6,122.99
Wire length (um)            426,154        409,401        409,452
Setup slack (ns)            0.036733       0.038736       0.038430
Hold slack (ns)             0.012185       0.006238       0.006665
=========================== ============== ============== ==============

3 What Was Not Renewed
======================

The power figure was not taken. The build folder held a copy of release
run release_04's whole slice run (bank_slice_signoff_07, on a slice
whose DEF is byte-identical), but the run did not count it and gave the
top's own cells alone, 23.04 mW (23.30 mW on layout gateway_route_09).
``runs/signoff.csv`` keeps the block's 249.485 mW of run
gateway_record_03; with eight slices at 28.27 mW the block would be about
249.2 mW, within the 2% that the record check allows. The next release
run measures it.
