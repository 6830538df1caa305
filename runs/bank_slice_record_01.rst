.. =====================================================================
.. bank_slice_record_01.rst
.. The slice's recorded figures renewed on layout bank_slice_route_02
.. =====================================================================

===========================================
Run bank_slice_record_01: Slice Figures
===========================================

1 Run
=====

The sign-off command's ``record`` check holds a run's main figures to
within 2% of ``runs/signoff.csv`` (2% of the period for a slack). The slice
of run bank_slice_route_02 moved its cell area, wire length and setup slack
past that, so the figures of the checks that measure them were renewed on
that layout, rebuilt in the working copy at commit 364109d::

   signoff run signoff/bank_slice.toml --only slack,size,placement,routing,power --record -j 4

It took 8.5 minutes. The run's own output, in part::

   PASS  placement    4 of 4 items passed, 14 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  routing      6 of 6 items passed, 212 s
   PASS  slack        54 of 54 items passed, 494 s
   PASS  power        3 of 3 items passed, 505 s

2 Result
========

The following table gives the renewed figures beside release 1.0's.

=========================== ============== ==============
Figure                      release 1.0    this run
=========================== ============== ==============
Cell area (um2)             2,298.04       2,113.33
Placed cells                13,638         11,138
Wire length (um)            161,209        177,754
Setup slack (ns)            0.030795       0.043268
Hold slack (ns)             0.005572       0.005284
Power (mW)                  28.3201        28.2729
=========================== ============== ==============

The synthesized cells (8,768), the timed and excepted endpoints and the
exceptions did not move, and the checks that measure them were not run.
