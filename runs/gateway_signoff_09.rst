.. =====================================================================
.. gateway_signoff_09.rst
.. Release sign-off run of the top, release 1.2 at commit f6ca46a
.. =====================================================================

=====================================
Run gateway_signoff_09: Top, Release
=====================================

1 Run
=====

This is the top level of release run release_10: ``make release`` from a
fresh clone of commit f6ca46a into an empty build folder, after the slice's
run bank_slice_signoff_11. The top was rebuilt from its RTL (the mended RTL
of commits 3cf85f5, 43c4e6b and 4a33007) to GDS on the grid of commit
f9aa419 and given to ``signoff run signoff/gateway.toml -j 8 --release``.
Its routed DEF (``75e34dca...``) is byte-identical to layout D of run
gateway_route_16.

2 Result
========

The run took 55 minutes (01:06 to 02:01) and ended with the following line.

::

   SIGNOFF PASS gateway: 32 passed; not applicable: frozen, antenna

============================ ================================================
Figure                       Value
============================ ================================================
Verdict                      SIGNOFF PASS, 32 of 34 checks passed, release
Started (``.signoff``)       2026-12-23 01:06:26 UTC
SHA-256 of ``report.json``   ``c5a081a664163b5d5efdfc0a4c5fa1454502cc6e3d4f4c599644375b33396cb6``
Routed DEF handed over       ``75e34dca...``
============================ ================================================

Some lines of the run::

   PASS  bench        16 of 16 items passed, 651 s
   PASS  slack        51 of 51 items passed, 553 s
   PASS  ir           3 of 3 items passed, 1216 s
   PASS  drc          3 of 3 items passed, 2071 s
   PASS  mutants      2 of 2 items passed, 2164 s
   PASS  faults       5 of 5 items passed, 674 s
   PASS  record       23 of 23 items passed, 0 s

Setup was +53.9 ps at SS and hold +5.6 ps at FF, the worst of every mode.
The block drew 248.60 mW at the peak workload (estimate; each slice at the
28.27 mW of its own run). The static drops, estimates, were VDD 1.64% at
``clkbuf_leaf_263_clk`` (334.31, 4.05) in the south strip, VDD_SW 0.93%
and VSS 1.00%, against release 1.1's 1.68, 0.93 and 0.96%. The bench ran
the twelve runs with the new cases, and mutants were 30 of 30 caught (one
proved equivalent, one set aside; control 19 of 20, mutant 93 listed in
``signoff/pending``). The registers' clock arrived at 434.3 ps on average
at SS with 18.8 ps of skew (``clock_latency_ns``, ``clock_skew_ns``).
``record`` compared the figures renewed on layout D and the excepted
endpoints (1,180) renewed from run release_09, and passed.
