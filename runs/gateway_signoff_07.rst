.. =====================================================================
.. gateway_signoff_07.rst
.. Release sign-off run of the top, release 1.1 at commit 38d12bf
.. =====================================================================

======================================
Run gateway_signoff_07: Top, Release
======================================

1 Run
=====

This is the top level of release run release_07: ``make release`` from a
fresh clone of commit 38d12bf into an empty build folder. The top was
rebuilt from its RTL to GDS with the slice of run bank_slice_signoff_09,
with the second round of its ECO stage (commit e79e6c8), to the layout of
run gateway_route_12, and given to ``signoff run signoff/gateway.toml -j
8 --release`` after the slice's run had ended SIGNOFF PASS. CI's script
ran on the machine for the first 20 minutes of the release run.

.. image:: gateway_route_12.png
   :width: 600

2 Result
========

The run took 57 minutes (20:03 to 21:00); the constraint audits, the DRC
and the mutants each give about 45 minutes (2,700 to 2,798 s) as their
time in ``report.json``, and ran side by side. It ended with the
following line.

::

   SIGNOFF PASS gateway: 32 passed; not applicable: frozen, antenna

A hand-off manifest names the run by the following figures, read from the
run's folder.

============================ ================================================
Figure                       Value
============================ ================================================
Verdict                      SIGNOFF PASS, 32 of 34 checks passed, release
Started (``.signoff``)       2026-12-21 20:02:49 UTC
SHA-256 of ``report.json``   ``13ee1a373cb3097914b72c75bc3ef97a350eca86fbf244163958ee89d4d3f6e6``
Routed DEF handed over       ``e49ec2e1...``, as in the manifest of release_07
============================ ================================================

Every check passed, ``lock``, ``rebuilt`` and ``record`` among them:
``record`` compared the figures of run gateway_record_06, with the power
figure of run gateway_record_05 (249.223 mW against 249.249 mW measured,
within 2%). Gate-level runs passed 24 of 24, mutants 30 of 30 (control 19
of 20), and the five planted faults were each caught::

   faults | clamp_removed | the command exited with 2 and printed 'outputs core_rsp_valid unknown at'
   faults | core_valid_ungated | the command exited with 2 and printed 'slice takes a request without core_ready'
   faults | chain_into_slice | the command exited with 2 and printed 'is cut at net scan_in[0]'
   faults | power_good_one_stage | caught by crossings:synchroniser/pwr_sw_good
   faults | bump_wrong_rail | caught by ir:drop/VDD: 5.7983 % (at most 2)

Power at the peak workload was 249.2 mW (estimate): the eight slices at
28.27 mW each (226.2 mW) and the top's own cells 23.1 mW. The top held
40,899 placed cells and 6,137.1 um2 of its own cell area, and 409,541 um
of wire.

3 Timing
========

The worst slacks of each mode and corner, in ps, from the run's figures::

   func       SS setup +38.4  hold +25.7   TT setup +149.0 hold +17.1   FF setup +208.8 hold +10.0
   slices_off SS setup +38.4  hold +25.7   TT setup +149.0 hold +17.1   FF setup +208.8 hold +10.0
   shift      SS setup +228.8 hold +25.7   TT setup +472.5 hold +17.1   FF setup +604.3 hold +10.0

The registers' clock arrives at 421.4 ps on average at SS, with 26.3 ps of
skew (the run's ``clock_latency_ns`` and ``clock_skew_ns``).

4 Static Drop
=============

The drop of each rail, with each slice at the power of its own run (28.27
mW, every SRAM at 3.0 mW), at 0.70 V. They are estimates.

::

   drop/VDD     1.6773 % (at most 2), 11.7 mV at _36270_ (451.278, 166.05)
   drop/VDD_SW  0.92771 % (at most 2), 6.49 mV at u_slice_0 (45.414, 86.384)
   drop/VSS     0.96114 % (at most 2), 6.73 mV at u_slice_7 (426.438, 86)

VDD rose from 1.675% in run gateway_signoff_06 to 1.677%, at the same
leaf clock buffers of the north-east corner. Added to the slice's own
0.27% (run bank_slice_signoff_09), VDD_SW reaches 1.20% and VSS 1.23%,
and VDD stays at 1.68%, each against the 2.4% that the two levels share.
