.. =====================================================================
.. gateway_signoff_06.rst
.. Release sign-off run of the top, release 1.1 at commit 43b2b82
.. =====================================================================

======================================
Run gateway_signoff_06: Top, Release
======================================

1 Run
=====

This is the top level of release run release_05: ``make release`` from a
fresh clone of commit 43b2b82 into an empty build folder. The top was
rebuilt from its RTL to GDS with the slice of run bank_slice_signoff_08,
with the area recovery in its ECO stage (commit b177baf), to the layout
of run gateway_route_10 (routed DEF identical apart from its date line),
and given to ``signoff run signoff/gateway.toml -j 8 --release`` after
the slice's run had ended SIGNOFF PASS. Nothing else ran on the machine
but light scripts.

.. image:: gateway_route_10.png
   :width: 600

2 Result
========

The run took 1 hour 6 minutes (15:28 to 16:34); the constraint audits,
the DRC and the mutants each give about 50 minutes (2,972 to 2,999 s) as
their time in ``report.json``, and ran side by side. It ended with the
following line.

::

   SIGNOFF PASS gateway: 32 passed; not applicable: frozen, antenna

A hand-off manifest names the run by the following figures, read from the
run's folder.

============================ ================================================
Figure                       Value
============================ ================================================
Verdict                      SIGNOFF PASS, 32 of 34 checks passed, release
Started (``.signoff``)       2026-12-21 15:28:47 UTC
SHA-256 of ``report.json``   ``0c7836c713e51f6a121e194cf58ffe1f13d24e1e5a39659058c32dd697d2c474``
Routed DEF handed over       ``c2e00851...``, as in the manifest of release_05
============================ ================================================

Every check passed, ``lock`` and ``record`` among them: ``record`` compared
the figures of run gateway_record_04, with the power figure of run
gateway_record_03 (249.485 mW against 249.223 mW measured, within 2%) and
the 1,186 excepted endpoints of run gateway_exceptions_01, which this
layout kept. Gate-level runs passed 24 of 24, mutants 30 of 30 (control
19 of 20), and the five planted faults were each caught::

   faults | clamp_removed | the command exited with 2 and printed 'outputs core_rsp_valid unknown at'
   faults | core_valid_ungated | the command exited with 2 and printed 'slice takes a request without core_ready'
   faults | chain_into_slice | the command exited with 2 and printed 'is cut at net scan_in[0]'
   faults | power_good_one_stage | caught by crossings:synchroniser/pwr_sw_good
   faults | bump_wrong_rail | caught by ir:drop/VDD: 5.7893 % (at most 2)

Power at the peak workload was 249.2 mW (estimate): the eight slices at
28.27 mW each (226.2 mW) and the top's own cells 23.0 mW. The top held
40,659 placed cells and 6,123.0 um2 of its own cell area, and 409,452 um
of wire.

3 Timing
========

The worst slacks of each mode and corner, in ps, from the run's figures::

   func       SS setup +38.4  hold +13.3   TT setup +149.0 hold +10.9   FF setup +208.8 hold +6.7
   slices_off SS setup +38.4  hold +13.3   TT setup +149.0 hold +10.9   FF setup +208.8 hold +6.7
   shift      SS setup +228.8 hold +13.3   TT setup +472.5 hold +10.9   FF setup +604.3 hold +6.7

The registers' clock arrives at 421.4 ps on average at SS, with 26.3 ps of
skew (the run's ``clock_latency_ns`` and ``clock_skew_ns``).

4 Static Drop
=============

The drop of each rail, with each slice at the power of its own run (28.27
mW, every SRAM at 3.0 mW), at 0.70 V. They are estimates.

::

   drop/VDD     1.6751 % (at most 2), 11.7 mV at _36270_ (451.278, 166.05)
   drop/VDD_SW  0.92771 % (at most 2), 6.49 mV at u_slice_0 (45.414, 86.384)
   drop/VSS     0.96114 % (at most 2), 6.73 mV at u_slice_7 (426.438, 86)

VDD fell from 1.70% in run gateway_signoff_05 to 1.68%, still at the leaf
clock buffers of the north-east corner (release 1.0: 1.52%). Added to the
slice's own 0.27% (run bank_slice_signoff_08), VDD_SW reaches 1.20% and
VSS 1.23%, and VDD stays at 1.68%, each against the 2.4% that the two
levels share.
