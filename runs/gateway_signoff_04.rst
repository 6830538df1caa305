.. =====================================================================
.. gateway_signoff_04.rst
.. Release sign-off run of the top
.. =====================================================================

======================================
Run gateway_signoff_04: Top, Release
======================================

1 Run
=====

This is the top level of the release run (run release_02): ``make
release`` from a fresh clone of commit be136c0 into an empty build folder.
The top was rebuilt from its RTL to GDS with the slice of run
bank_slice_signoff_06, to the layout of run gateway_route_07 (routed DEF
byte-identical), and given to ``signoff run signoff/gateway.toml -j 8
--release`` after the slice's run had ended SIGNOFF PASS.

.. image:: gateway_route_07.png
   :width: 600

2 Result
========

The run took 2 hours 6 minutes (02:30 to 04:35). The three constraint
audits at SS ran side by side from 02:43 to 04:05-04:08, and the faults
came last. It ended with the following line.

::

   SIGNOFF PASS gateway: 32 passed; not applicable: frozen, antenna

A hand-off manifest names the run by the following figures, read from the
run's folder.

============================ ================================================
Figure                       Value
============================ ================================================
Verdict                      SIGNOFF PASS, 32 of 34 checks passed, release
Started (``.signoff``)       2026-12-21 02:29:41 UTC
SHA-256 of ``report.json``   ``281b09b1924711911a373407641f932a4e9a556b851555a6455899fb17ef7fd9``
Routed DEF read              ``bfa59801...``, as in the manifest of release_02
============================ ================================================

Every check passed, ``lock`` and ``record`` among them: the record now
holds the 1,186 excepted endpoints of run gateway_exceptions_01. Gate-level
runs passed 24 of 24, mutants 30 of 30 (control 19 of 20), and the five
planted faults were each caught::

   faults | chain_into_slice | the command exited with 2 and printed 'is cut at net scan_in[0]'
   faults | clamp_removed | the command exited with 2 and printed 'outputs core_rsp_valid unknown at'
   faults | core_valid_ungated | the command exited with 2 and printed 'slice takes a request without core_ready'
   faults | power_good_one_stage | caught by crossings:synchroniser/pwr_sw_good
   faults | bump_wrong_rail | caught by ir:drop/VDD: 5.8586 % (at most 2)

Power at the peak workload was 250.8 mW (estimate), with 48,219 placed
cells on the top and 6,743 um2 of its own cell area.

3 Timing
========

The worst slacks of each mode and corner, in ps, from the run's figures::

   func       SS setup +39.4  hold +32.7   TT setup +155.9 hold +18.9   FF setup +214.3 hold +12.0
   slices_off SS setup +39.4  hold +32.7   TT setup +155.9 hold +18.9   FF setup +214.3 hold +12.0
   shift      SS setup +198.5 hold +32.7   TT setup +458.0 hold +18.9   FF setup +597.4 hold +12.0

4 Static Drop
=============

The drop of each rail, with each slice at the power of its own run (28.3
mW, every SRAM at 3.0 mW), at 0.70 V. They are estimates.

::

   drop/VDD     1.5239 % (at most 2), 10.7 mV at hold15829 (431.271, 7.29)
   drop/VDD_SW  0.92929 % (at most 2), 6.5 mV at u_slice_0 (45.414, 86.384)
   drop/VSS     0.96114 % (at most 2), 6.73 mV at u_slice_7 (426.438, 86)

VDD rose from 1.47% (run gateway_signoff_03) with the port buffers that
the ECO stage puts back. Added to the slice's own 0.27% (run
bank_slice_signoff_06), VDD_SW reaches 1.20% and VSS 1.23%, and VDD stays
at 1.52%, each against the 2.4% that 3% at 1.25 times the peak power
leaves at the peak workload.
