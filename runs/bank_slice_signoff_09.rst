.. =====================================================================
.. bank_slice_signoff_09.rst
.. Release sign-off run of the slice, release 1.1 at commit 38d12bf
.. =====================================================================

=========================================
Run bank_slice_signoff_09: Slice, Release
=========================================

1 Run
=====

This is the slice level of release run release_07: ``make release`` from a
fresh clone of commit 38d12bf into an empty build folder. The slice was
rebuilt from its RTL to GDS and given to ``signoff run
signoff/bank_slice.toml -j 8 --release``. Its flow and settings are those
of release run release_05; the routed DEF handed over is byte-identical to
that of release_05 (run bank_slice_signoff_08).

2 Result
========

The run took 14 minutes (19:49 to 20:03) and ended with the following line.

::

   SIGNOFF PASS bank_slice: 29 passed; not applicable: frozen, antenna, levels, goals, faults

A hand-off manifest names the run by the following figures, read from the
run's folder.

============================ ================================================
Figure                       Value
============================ ================================================
Verdict                      SIGNOFF PASS, 29 of 34 checks passed, release
Started (``.signoff``)       2026-12-21 19:49:01 UTC
SHA-256 of ``report.json``   ``25ab2f1313d84b69fa1c5dcd4e1e03a65594ff98a2091c90cef1291589517af4``
Routed DEF handed over       ``cb25a1a5...``, as in the manifest of release_07
============================ ================================================

``lock`` compared the locked limits and passed, and ``record`` compared the
figures of run bank_slice_record_01 and passed. Setup was +43.3 ps in
``func`` and ``slices_off`` at SS, and hold +5.3 ps at FF (+17.1 at SS,
+10.7 at TT). Power at the peak workload was 28.27 mW (estimate), with
11,138 placed cells and 2,113.3 um2 of cell area, no DRC marker, gate-level
runs passing, mutants 30 of 30 caught (control 19 of 20), and line and
branch coverage 100%. The drops, estimates, were the following::

   drop/VDD pass 0.27371 % (at most 0.4), 1.92 mV at g_bank[1].u_bank.u_sram.u_macro (8.9, 97.8)
   drop/VSS pass 0.272 % (at most 0.4), 1.9 mV at g_bank[1].u_bank.u_sram.u_macro (8.9, 98.184)

The registers' clock arrives at 273.1 ps on average at SS, with 33.7 ps of
skew (the run's ``clock_latency_ns`` and ``clock_skew_ns``). The uncaught
control mutant is mutant 94 (``signoff/pending``). Every figure above
equals that of run bank_slice_signoff_08.
