.. =====================================================================
.. bank_slice_signoff_07.rst
.. Release sign-off run of the slice, release 1.1
.. =====================================================================

=========================================
Run bank_slice_signoff_07: Slice, Release
=========================================

1 Run
=====

This is the slice level of release run release_04: ``make release`` from a
fresh clone of commit f62ca05 into an empty build folder. The slice was
rebuilt from its RTL to GDS and given to ``signoff run
signoff/bank_slice.toml -j 8 --release``. The routed DEF is that of run
bank_slice_route_02; the copy handed over is byte-identical to that of run
release_03.

2 Result
========

The run took 14 minutes (11:35 to 11:49) and ended with the following line.

::

   SIGNOFF PASS bank_slice: 29 passed; not applicable: frozen, antenna, levels, goals, faults

A hand-off manifest names the run by the following figures, read from the
run's folder.

============================ ================================================
Figure                       Value
============================ ================================================
Verdict                      SIGNOFF PASS, 29 of 34 checks passed, release
Started (``.signoff``)       2026-12-21 11:35:14 UTC
SHA-256 of ``report.json``   ``0be5dbe1c4379644a0c5ca44ef466a5e5f98dd36450005622de41e786ba4eb01``
Routed DEF handed over       ``cb25a1a5...``, as in the manifest of release_04
============================ ================================================

``lock`` compared the locked limits and passed, and ``record`` compared the
figures of run bank_slice_record_01 and passed. Setup was +43.3 ps in
``func`` and ``slices_off`` at SS, and hold +5.3 ps at FF (+17.1 at SS,
+10.7 at TT). Power at the peak workload was 28.27 mW (estimate), with
11,138 placed cells and 2,113.3 um2 of cell area, no DRC marker, mutants
30 of 30 caught (control 19 of 20), and line and branch coverage 100%. The
drops, estimates, were the following::

   drop/VDD pass 0.27371 % (at most 0.4), 1.92 mV at g_bank[1].u_bank.u_sram.u_macro (8.9, 97.8)
   drop/VSS pass 0.272 % (at most 0.4), 1.9 mV at g_bank[1].u_bank.u_sram.u_macro (8.9, 98.184)

The registers' clock arrives at 273.1 ps on average at SS, with 33.7 ps of
skew (the run's ``clock_latency_ns`` and ``clock_skew_ns``). The uncaught
control mutant is mutant 94 (``signoff/pending``).
