.. =====================================================================
.. bank_slice_signoff_11.rst
.. Release sign-off run of the slice, release 1.2 at commit f6ca46a
.. =====================================================================

=========================================
Run bank_slice_signoff_11: Slice, Release
=========================================

1 Run
=====

This is the slice level of release run release_10: ``make release`` from a
fresh clone of commit f6ca46a into an empty build folder. The slice was
rebuilt from its RTL to GDS and given to ``signoff run
signoff/bank_slice.toml -j 8 --release``. Its RTL, flow and settings are
those of release 1.1, and the routed DEF handed over is byte-identical to
that of run bank_slice_signoff_10 (``cb25a1a5...``).

2 Result
========

The run took 10 minutes (00:56 to 01:06) and ended with the following line.

::

   SIGNOFF PASS bank_slice: 29 passed; not applicable: frozen, antenna, levels, goals, faults

============================ ================================================
Figure                       Value
============================ ================================================
Verdict                      SIGNOFF PASS, 29 of 34 checks passed, release
Started (``.signoff``)       2026-12-23 00:56:33 UTC
SHA-256 of ``report.json``   ``bbbc31d6e124d70c6f60f1f8cbe17a6091b97323b56e599b7dc2895ce3835421``
Routed DEF handed over       ``cb25a1a5...``, as in the manifest of release_10
============================ ================================================

Setup was +43.3 ps and hold +5.3 ps, power at the peak workload 28.27 mW
(estimate), cell area 2,113.3 um2, the drop 0.27% (estimate), mutants 30 of
30 caught (control 19 of 20, mutant 94 listed in ``signoff/pending``), and
the registers' clock arrived at 273.1 ps on average at SS with 33.7 ps of
skew. Every figure equals that of run bank_slice_signoff_10. The slice's
bench is the top's, so the new testbench cases ran on it.
