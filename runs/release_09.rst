.. =====================================================================
.. release_09.rst
.. The release run of commit dfc9319, failed on the top's VDD drop
.. =====================================================================

==================================================
Run release_09: Release Run of dfc9319 (Failed)
==================================================

Run release_09 is ``make release`` from a fresh clone of commit dfc9319
into an empty build folder, beside the locked limits. The commit holds the
mended RTL of commits 3cf85f5, 43c4e6b and 4a33007 with the testbench's
new cases, and the top's layout C of run gateway_route_15; the flow is
that of release 1.1. It started at 23:38. The top's ``ir`` check had
failed by 00:10. A stop of the run's processes was given by hand at 00:47,
while the top's planted faults ran, and ended one of them. The top's
verdict followed, and the own checks that had started were stopped at
00:53, so no own check result of this run is counted.

The verdict lines were the following::

   SIGNOFF PASS bank_slice: 29 passed; not applicable: frozen, antenna, levels, goals, faults
   SIGNOFF FAIL gateway (not signed off): 29 passed; failed: ir, faults, record; not applicable: frozen, antenna

The top failed three checks:

- ``ir``: ``fail drop/VDD: 2.3817 % (at most 2), 16.7 mV at
  clkbuf_leaf_260_clk (291.87, 4.59)``, at a cluster of the ordering
  table's registers that the placer had put in the south strip. Run
  gateway_route_16 gives the cause and the grid change that answers it.
- ``record``: ``fail excepted_endpoints: 1180, recorded as 1186``. The
  mended RTL changed the count of endpoints that the constraints' exceptions
  cover, and ``runs/signoff.csv`` still held release 1.1's. Commit f6ca46a
  renews it.
- ``faults``: ``error bump_wrong_rail: signoff exited with 143``. That
  planted run was ended by the stop given by hand; it is no finding on
  the design.

The slice's routed DEF is byte-identical to that of release 1.1
(``cb25a1a5...``). Every other check of the top passed, among them
``lvs``, ``drc``, ``slack`` (+37.1 / +5.8 ps), ``bench`` (16 of 16),
``mutants``, ``gatesim``, ``sdc``, ``clocks`` and ``exceptions``.
