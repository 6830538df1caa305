.. =====================================================================
.. gateway_signoff_05.rst
.. Release sign-off run of the top, release 1.1
.. =====================================================================

======================================
Run gateway_signoff_05: Top, Release
======================================

1 Run
=====

This is the top level of release run release_04: ``make release`` from a
fresh clone of commit f62ca05 into an empty build folder. The top was
rebuilt from its RTL to GDS with the slice of run bank_slice_signoff_07,
to the layout of run gateway_route_09 (routed DEF byte-identical apart
from its date line), and given to ``signoff run signoff/gateway.toml -j 8
--release`` after the slice's run had ended SIGNOFF PASS. Release run
release_03 ran beside it on the same machine until 12:36.

.. image:: gateway_route_09.png
   :width: 600

2 Result
========

The run took 1 hour 7 minutes (11:49 to 12:56). The three constraint
audits took 52 minutes each, side by side, and the mutants 47 minutes. It
ended with the following line.

::

   SIGNOFF PASS gateway: 32 passed; not applicable: frozen, antenna

A hand-off manifest names the run by the following figures, read from the
run's folder.

============================ ================================================
Figure                       Value
============================ ================================================
Verdict                      SIGNOFF PASS, 32 of 34 checks passed, release
Started (``.signoff``)       2026-12-21 11:49:19 UTC
SHA-256 of ``report.json``   ``b33949081a9d60d21a2ba07f9f6554871352b4765adb8bd0aba7a775b4a471e2``
Routed DEF handed over       ``0a223d8b...``, as in the manifest of release_04
============================ ================================================

Every check passed, ``lock`` and ``record`` among them: ``record`` compared
the figures of run gateway_record_02, with the power figure of release 1.0
(251.0 mW against 249.5 mW measured, within 2%) and the 1,186 excepted
endpoints of run gateway_exceptions_01, which this layout kept. Gate-level
runs passed 24 of 24, mutants 30 of 30 (control 19 of 20), and the five
planted faults were each caught::

   faults | clamp_removed | the command exited with 2 and printed 'outputs core_rsp_valid unknown at'
   faults | chain_into_slice | the command exited with 2 and printed 'is cut at net scan_in[0]'
   faults | core_valid_ungated | the command exited with 2 and printed 'slice takes a request without core_ready'
   faults | power_good_one_stage | caught by crossings:synchroniser/pwr_sw_good
   faults | bump_wrong_rail | caught by ir:drop/VDD: 5.8614 % (at most 2)

Power at the peak workload was 249.5 mW (estimate): the eight slices at
28.27 mW each (226.2 mW) and the top's own cells 23.3 mW. The top held
40,647 placed cells and 6,186.9 um2 of its own cell area, and 409,401 um
of wire.

3 Timing
========

The worst slacks of each mode and corner, in ps, from the run's figures::

   func       SS setup +38.7  hold +13.6   TT setup +149.9 hold +11.8   FF setup +208.3 hold +6.2
   slices_off SS setup +38.7  hold +13.6   TT setup +149.9 hold +11.8   FF setup +208.3 hold +6.2
   shift      SS setup +252.8 hold +13.6   TT setup +492.0 hold +11.8   FF setup +618.5 hold +6.2

The registers' clock arrives at 423.2 ps on average at SS, with 26.4 ps of
skew (the run's ``clock_latency_ns`` and ``clock_skew_ns``).

4 Static Drop
=============

The drop of each rail, with each slice at the power of its own run (28.27
mW, every SRAM at 3.0 mW), at 0.70 V. They are estimates.

::

   drop/VDD     1.6977 % (at most 2), 11.9 mV at clkbuf_leaf_174_clk (445.878, 178.47)
   drop/VDD_SW  0.92771 % (at most 2), 6.49 mV at u_slice_0 (45.414, 86.384)
   drop/VSS     0.96143 % (at most 2), 6.73 mV at u_slice_7 (426.438, 86)

VDD rose from 1.52% in release 1.0 (run gateway_signoff_04), where its
worst point was a hold buffer on the south edge, to 1.70%, at the leaf
clock buffers of the north-east corner; run release_03 gave 1.69% there
as well. Added to the slice's own 0.27% (run bank_slice_signoff_07),
VDD_SW reaches 1.20% and VSS 1.23%, and VDD stays at 1.70%, each against
the 2.4% that the two levels share.
