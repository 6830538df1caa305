.. =====================================================================
.. release_02.rst
.. The release run of commit be136c0
.. =====================================================================

===============================
Run release_02: Release Run
===============================

1 Run
=====

The release run is ``make release`` from a fresh clone of commit be136c0
into an empty build folder, on this machine, in a folder beside the
locked limits so that the ``lock`` check compares them. It started at
01:54 and ended at 04:49 (2 hours 54 minutes, make's exit status 0). It
rebuilt both levels from their RTL to GDS, ran the sign-off command with
``--release -j 8`` on the slice and then on the top, wrote the hand-off
views (``make handoff``) and ran every check of the project's own (the
Makefile's ``OWN_CHECKS``).

============================= ================= ==============================
Step                          Time              Result
============================= ================= ==============================
Rebuild of both levels        01:54 to 02:04    both levels to GDS and views
Slice, bank_slice_signoff_06  02:04 to 02:30    SIGNOFF PASS, 29 passed
Top, gateway_signoff_04       02:30 to 04:35    SIGNOFF PASS, 32 passed
Hand-off                      04:35 to 04:36    views and manifest written
Own checks                    04:36 to 04:49    17 of 17 passed
============================= ================= ==============================

The verdict lines were the following.

::

   SIGNOFF PASS bank_slice: 29 passed; not applicable: frozen, antenna, levels, goals, faults
   SIGNOFF PASS gateway: 32 passed; not applicable: frozen, antenna

Each sign-off run is identified by its start and the SHA-256 of its
``report.json``, as in the following table.

======================= ======================= ================================================================
Run                     Started (UTC)           SHA-256 of ``report.json``
======================= ======================= ================================================================
bank_slice_signoff_06   2026-12-21 02:04:07     ``771d33c49ebe045751ee4233d3cd2413e76bca4a9ee7f7b3a03a10ad11c0de75``
gateway_signoff_04      2026-12-21 02:29:41     ``281b09b1924711911a373407641f932a4e9a556b851555a6455899fb17ef7fd9``
======================= ======================= ================================================================

The rebuilt routed DEF of each level is byte-identical to that of run
gateway_route_07 and of the slice's runs before it, so the layout picture
of the top is that run's.

.. image:: gateway_route_07.png
   :width: 600

The manifest of the hand-off (``views/MANIFEST.txt``) names commit be136c0
and lists 45 files: GDS, routed DEF, LEF and Liberty at three corners of
both levels, their final and power-aware netlists, sign-off's SPEF at
three corners, the SDC by mode, the UPF, and the pin order, grid, bump,
supply and drop reports.

2 Own Checks
============

All 17 own checks passed: reset-x-rtl, power-x-rtl, scan-mode-rtl,
reset-x-netlist at both levels, scan-shift at both levels (3,564 scan
flops on 4 chains in the slice, 37,452 on 40 chains in the top with its
slices), power-x-netlist, vt-mix at both levels (SLVT 0.0% within 28%),
check-floorplan at both levels, check-faults (21 and 20 bad inputs
caught), sim-faults (15 caught), flat-timing, flat-timing-fault (-278.8 ps
on its bad input, as it must fail) and model (11 of 11, each wrong variant
on one thread).

The four-state power cycle of the routed top (power-x-netlist) scanned all
8,940 top registers and every top output in every cycle. In the off and
on case it checked 1,241 cycles, 659 of them with the slices isolated, and
traffic resumed after power-up with correct data at 1,244.5 ns. In the
loss case it checked 1,031 cycles, 458 isolated: the slices were isolated
4 cycles after power-good fell (limit 5), outputs were unknown only in the
3-cycle window before that, no output was unknown in the 73-cycle
retirement, and traffic resumed with correct data at 1,034.5 ns.

Flat timing of both levels, from ``make flat-timing``, in ps::

   flat func slow: setup 21.2 ps, hold 29.2 ps
   flat func fast: setup 204.8 ps, hold 10.3 ps
   flat slices_off slow: setup 32.0 ps, hold 33.1 ps
   flat slices_off fast: setup 211.4 ps, hold 12.2 ps
   flat shift slow: setup 165.7 ps, hold 29.2 ps
   flat shift fast: setup 584.0 ps, hold 10.3 ps
