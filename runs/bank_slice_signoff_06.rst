.. =====================================================================
.. bank_slice_signoff_06.rst
.. Release sign-off run of the slice
.. =====================================================================

=========================================
Run bank_slice_signoff_06: Slice, Release
=========================================

1 Run
=====

This is the slice level of the release run (run release_02): ``make
release`` from a fresh clone of commit be136c0 into an empty build folder.
The slice was rebuilt from its RTL to GDS and given to ``signoff run
signoff/bank_slice.toml -j 8 --release``. The routed DEF is byte-identical
to that of run bank_slice_signoff_05.

2 Result
========

The run took 26 minutes (02:04 to 02:30) and ended with the following line.

::

   SIGNOFF PASS bank_slice: 29 passed; not applicable: frozen, antenna, levels, goals, faults

A hand-off manifest names the run by the following figures, read from the
run's folder.

============================ ================================================
Figure                       Value
============================ ================================================
Verdict                      SIGNOFF PASS, 29 of 34 checks passed, release
Started (``.signoff``)       2026-12-21 02:04:07 UTC
SHA-256 of ``report.json``   ``771d33c49ebe045751ee4233d3cd2413e76bca4a9ee7f7b3a03a10ad11c0de75``
Routed DEF read              ``0a1d8cbb...``, as in the manifest of release_02
============================ ================================================

``lock`` compared the locked limits this time and passed (2 of 2 files).
The figures are those of run bank_slice_signoff_05: setup +30.8 ps, hold
+5.6 ps, power 28.3 mW (estimate), 13,638 placed cells, no DRC marker,
mutants 30 of 30 caught (control 19 of 20), line and branch coverage 100%,
and the following drops (estimates)::

   drop/VDD pass 0.27357 % (at most 0.4), 1.92 mV at g_bank[1].u_bank.u_sram.u_macro (8.9, 97.8)
   drop/VSS pass 0.27186 % (at most 0.4), 1.9 mV at g_bank[1].u_bank.u_sram.u_macro (8.9, 98.184)

The uncaught control mutant is mutant 94 (``signoff/pending``).
