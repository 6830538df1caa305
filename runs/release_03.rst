.. =====================================================================
.. release_03.rst
.. The release run of commit 7de6d59
.. =====================================================================

===============================
Run release_03: Release Run
===============================

1 Run
=====

Run release_03 is ``make release`` from a fresh clone of commit 7de6d59
(layouts bank_slice_route_02 and gateway_route_08) into an empty build
folder, beside the locked limits so that the ``lock`` check compares
them. It started at 10:44 and ended at 12:36 (1 hour 52 minutes), with
make's exit status 2, because one own check failed (section 2).

While it ran, the top was placed again without the placer's routability
pass (run gateway_route_09), and release run release_04 was started on
that layout. This run is therefore not release 1.1; it is kept as the
whole run of layout gateway_route_08.

============================= ================= ==============================
Step                          Time              Result
============================= ================= ==============================
Rebuild of both levels        10:44 to 10:49    both levels to GDS and views
Slice, sign-off run           10:49 to 11:03    SIGNOFF PASS, 29 passed
Top, sign-off run             11:03 to 12:19    SIGNOFF PASS, 32 passed
Hand-off                      12:19 to 12:20    views and manifest written
Own checks                    12:20 to 12:36    18 of 19 passed
============================= ================= ==============================

The verdict lines were the following.

::

   SIGNOFF PASS bank_slice: 29 passed; not applicable: frozen, antenna, levels, goals, faults
   SIGNOFF PASS gateway: 32 passed; not applicable: frozen, antenna

The manifest named the two runs as follows (start, verdict and the SHA-256
of each ``report.json``)::

   bank_slice  SIGNOFF PASS  29 of 34  release  2026-12-21 10:49:19 UTC  this  c222be79a3ac3b7af54a77164fb7b129da35ea8ecc7efb241bcf749bc6444256
   gateway     SIGNOFF PASS  32 of 34  release  2026-12-21 11:03:11 UTC  this  62714f82abd6c1b628db23777c048318f0cc6678077929895b9026c8a4c6c0c6

2 Figures
=========

From the two ``report.json`` files, in ps unless named otherwise:

================================ ============== ==============
Figure                           bank_slice     gateway
================================ ============== ==============
Setup, func / slices_off / shift +43.3 / +43.3  +42.2 / +42.2
(SS)                             / +5,320       / +215.8
Hold, worst corner               +5.3           +7.9
Power at the peak workload       28.27 mW       249.39 mW
Static drop, VDD                 none           1.69%
Static drop, VDD_SW              0.27%          0.93%
Static drop, VSS                 0.27%          0.96%
Placed cells                     11,138         40,648
Cell area                        2,113.3 um2    6,145.6 um2
Wire length                      177,754 um     431,999 um
================================ ============== ==============

Release run release_04 rebuilt the same slice layout.

3 Own Checks
============

18 of the 19 own checks passed: reset-x-rtl, power-x-rtl, scan-mode-rtl,
reset-x-netlist at both levels, scan-shift at both levels (3,564 scan flops
on 4 chains, 37,452 on 40), power-x-netlist, vt-mix at both levels (SLVT
0.0%), check-floorplan at both levels, sim-faults (15 caught), flat-timing,
flat-timing-fault, check-handoff-sdc (18 modes and corners, every port
within 0.5 ps), check-handoff-sdc-fault and model.

``check-faults`` failed. Of its 41 bad inputs, 40 were caught, and the
check-floorplan-gateway rule on the top's utilization passed on the case
``top_utilization``, which adds 6,000 BUFx16f cells to the placed top::

   FAULT top_utilization (check-floorplan-gateway): FAIL, the check passed on its bad input

The rule requires 52% of the core within two points. Release 1.0's placed
top read 53.0%, so the case took it over 54%; release 1.1's reads 51.4%,
since each slice's content fell from 5,143 to 4,959 um2, and the case only
takes it to 53.6%. The case stays in as it is; a second case with 12,000
buffers, which fails the rule at 55.7%, was added after this run (commit
e84236f).

Flat timing of both levels, from ``make flat-timing``::

   flat func slow: setup 34.5 ps, hold 16.4 ps
   flat func fast: setup 204.9 ps, hold 4.7 ps
   flat slices_off slow: setup 35.3 ps, hold 29.6 ps
   flat slices_off fast: setup 214.6 ps, hold 9.9 ps
   flat shift slow: setup 201.0 ps, hold 16.4 ps
   flat shift fast: setup 607.1 ps, hold 4.7 ps
