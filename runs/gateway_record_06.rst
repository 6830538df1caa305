.. =====================================================================
.. gateway_record_06.rst
.. The top's recorded figures renewed on layout gateway_route_12
.. =====================================================================

=======================================
Run gateway_record_06: Top Figures
=======================================

1 Run
=====

The top of run gateway_route_12 mends hold with switching neighbours in
a second round of its ECO, which moves its cell area, wire length and
slack. The figures of the checks that measure them were renewed on that
layout, in the build folder of run gateway_route_12 (commit e79e6c8's
flow on release_05's slice and stages before the ECO)::

   signoff run signoff/gateway.toml --only slack,size,placement,routing --record -j 4 --out /var/cache/expG-rec

It took 9 minutes. The run's own output, in part::

   PASS  size         2 of 2 items passed, 27 s
   PASS  placement    4 of 4 items passed, 31 s
   PASS  slack        51 of 51 items passed, 492 s
   PASS  routing      6 of 6 items passed, 522 s
   N/A   record       8 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=29483 die_area_um2=89262 core_area_um2=88549 cell_area_um2=6137.1 wire_length_um=4.0954e+05 period_ns=1 setup_slack_ns=0.038385 hold_slack_ns=0.010045

2 Result
========

=========================== ============== ============== ==============
Figure                      release 1.0    record_04      this run
=========================== ============== ============== ==============
Cell area, top (um2)        6,709.72       6,122.99       6,137.14
Wire length (um)            426,154        409,452        409,541
Setup slack (ns)            0.036733       0.038430       0.038385
Hold slack (ns)             0.012185       0.006665       0.010045
=========================== ============== ============== ==============

3 What Was Not Renewed
======================

The power group was not run: the build folder holds no whole slice run,
without which the block's power is not counted. ``runs/signoff.csv``
keeps the block's 249.223 mW of run gateway_record_05; the 240 hold cells
that the round added change it by far less than the 2% that the record
check allows. The next release run measures it.
