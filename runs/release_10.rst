.. =====================================================================
.. release_10.rst
.. The release run of commit f6ca46a, release 1.2
.. =====================================================================

===================================
Run release_10: Release Run of 1.2
===================================

1 Run
=====

Run release_10 is ``make release`` from a fresh clone of commit f6ca46a
into an empty build folder, beside the locked limits so that the ``lock``
check compares them. Against release 1.1 (commit 3196ad6, run release_08)
the commit holds the mended RTL of the top (commits 3cf85f5, 43c4e6b and
4a33007), the testbench's new cases, corrected documents, the top's grid
with two VDD straps on M9 a period (commit f9aa419, run gateway_route_16)
and the figures and views renewed for that layout. The slice is unchanged.
The run started at 00:50 and ended at 02:12 (1 hour 22 minutes), with
make's exit status 2, because one own check failed (section 3). CI's
script and a run of the exception check ran beside it for part of the
time.

A first start at commit f9aa419, about ten minutes earlier, was stopped
during the slice's rebuild, before any verdict, once release_09's record
check was read to fail on the stale excepted-endpoint figure that commit
f6ca46a renews; it is not counted. That commit wrote the figure that
release_09 measured; a run of the exception check alone with ``--record``
on layout D, beside this run, wrote the same 1,180 (and 21 exceptions).

============================= ================= ==============================
Step                          Time              Result
============================= ================= ==============================
Rebuild of both levels        00:50 to 00:56    both levels to GDS and views
Slice, bank_slice_signoff_11  00:56 to 01:06    SIGNOFF PASS, 29 passed
Top, gateway_signoff_09       01:06 to 02:01    SIGNOFF PASS, 32 passed
Hand-off and own checks       02:01 to 02:12    views and manifest written;
                                                18 of 19 own checks passed
============================= ================= ==============================

The verdict lines were the following.

::

   SIGNOFF PASS bank_slice: 29 passed; not applicable: frozen, antenna, levels, goals, faults
   SIGNOFF PASS gateway: 32 passed; not applicable: frozen, antenna

The manifest (``views/MANIFEST.txt``) names the runs as follows::

   level       verdict       passed    bars     started                  layout   report.json sha256
   bank_slice  SIGNOFF PASS  29 of 34  release  2026-12-23 00:56:33 UTC  this     bbbc31d6e124d70c6f60f1f8cbe17a6091b97323b56e599b7dc2895ce3835421
   gateway     SIGNOFF PASS  32 of 34  release  2026-12-23 01:06:26 UTC  this     c5a081a664163b5d5efdfc0a4c5fa1454502cc6e3d4f4c599644375b33396cb6

The slice's routed DEF is byte-identical to release 1.1's
(``cb25a1a5...``), and the top's (``75e34dca...``) to layout D of run
gateway_route_16. Of the committed views only the manifest and the top's
drop report changed.

.. image:: gateway_route_16.png
   :width: 600

2 Releases 1.0, 1.1 and 1.2
===========================

Cells in cells and um2, from ``make added-cells-gateway`` on layout D
(byte-identical to this run's); the slice's equal release 1.1's. Both
levels count eight slices and the top.

=============================== ================== ================== ==================
Kind, both levels               1.0                1.1                1.2, this run
=============================== ================== ================== ==================
Hold buffers                    35,294 / 2,777.6   8,922 / 658.5      7,684 / 556.2
Setup repeaters                 10,789 / 1,016.6   10,014 / 985.2     9,781 / 964.3
Slew, load and length repair    754 / 71.9         495 / 43.6         479 / 41.5
Setup remaps                    463 / 41.3         1,008 / 95.8       1,060 / 98.1
Placed cells                    157,323            129,840            129,517
Top, placed cells               48,219             40,736             40,413
=============================== ================== ================== ==================

Every cell target is met: hold cells at 21.8% of 1.0's, setup repeaters
and slew and load repair under 1.0's.

The following table gives the other figures, in ps unless given.

=================================== ================== ================== ==================
Figure                              1.0                1.1                1.2, this run
=================================== ================== ================== ==================
Top setup / hold, sign-off          +39.4 / +12.0      +38.2 / +11.6      +53.9 / +5.6
Slice setup / hold, sign-off        +30.8 / +5.6       +43.3 / +5.3       +43.3 / +5.3
Flat func, setup SS / hold FF       +21.2 / +10.3      +18.7 / +4.7       +26.5 / +4.7
Flat slices_off, setup / hold       -                  +36.1 / +12.0      +46.4 / +8.9
Flat shift, setup / hold            -                  +223.0 / +4.7      +157.6 / +4.7
Power, block / one slice (mW)       250.8 / 28.32      249.24 / 28.27     248.60 / 28.27
Top drop VDD / VDD_SW / VSS         1.52 / 0.93 / 0.96 1.68 / 0.93 / 0.96 1.64 / 0.93 / 1.00
Drop sums with the slice            1.52 / 1.20 / 1.23 1.68 / 1.20 / 1.23 1.64 / 1.20 / 1.27
Top clock at SS, mean / skew        452.8 / 29.5       421.5 / 26.5       434.3 / 18.8
Scan flops, 40 chains               -                  37,452             37,523
Top placed utilization              53.0%              51.4%              51.4%
=================================== ================== ================== ==================

The flat figures come from the own check ``flat-timing`` of this run, the
drop sums from the hand-off's drop reports, the clock from the run's
``clock_latency_ns`` and ``clock_skew_ns`` and the utilization from
``check-floorplan-gateway``.

3 Own Checks
============

18 of the 19 own checks passed. ``check-faults`` caught 41 of its 42 bad
inputs: the top's utilization rule passed on ``top_utilization`` (6,000
added buffers), which reaches 53.6% of the core against the rule's 52%
within two points, since the placed top sits at 51.4%; the case of 12,000
buffers failed the rule at 55.8%. This is the listed miss of releases 1.1.
``power-x-netlist``, ``reset-x-netlist-gateway``, ``scan-shift-gateway``
and ``flat-timing`` passed on the new top, and every planted fault of the
sign-off command's ``faults`` check (5 of 5) was caught.
