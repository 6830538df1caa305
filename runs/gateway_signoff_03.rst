.. =====================================================================
.. gateway_signoff_03.rst
.. Release sign-off run of the top
.. =====================================================================

======================================
Run gateway_signoff_03: Top, Release
======================================

1 Run
=====

This is the top level of the release run (run release_01): ``make release``
from a fresh clone of commit 5e7195c into an empty build folder. The top
was rebuilt from its RTL to GDS on four threads, with the slice of run
bank_slice_signoff_05, to the layout of run gateway_route_06, and given to
``signoff run signoff/gateway.toml -j 4 --release`` after the slice's run
had ended SIGNOFF PASS.

.. image:: gateway_route_06.png
   :width: 600

2 Result
========

The run took 3 hours 24 minutes (19:42 to 23:06). The three constraint
audits at SS took 68 to 77 minutes each on one thread, but on four cores
only two of them ran at once: func and slices_off from 20:17, shift from
21:29 to 22:37 (file times of the run's timing folder). The DRC deck and
the mutants ran beside them. It ended with the following line.

::

   SIGNOFF FAIL gateway (not signed off): 30 passed; failed: record; not applicable: lock, frozen, antenna

Every check of the design passed: timing, electrical, drop, DRC, LVS,
equivalence, crossings, gate-level runs (24 of 24), bench, coverage, mutants
(30 of 30, control 19 of 20), clocks, sdc, constrained, exceptions, the
committed views (``rebuilt``), the outline goal, ``levels`` against the
slice's passing run, and the five planted faults, each caught.

::

   fail excepted_endpoints: 1186, recorded as 1176 (within 0.02)
   faults | chain_into_slice | the command exited with 2 and printed 'is cut at net scan_in[0]'
   faults | clamp_removed | the command exited with 2 and printed 'outputs core_rsp_valid unknown at'
   faults | core_valid_ungated | the command exited with 2 and printed 'slice takes a request without core_ready'
   faults | power_good_one_stage | caught by crossings:synchroniser/pwr_sw_good
   faults | bump_wrong_rail | caught by ir:drop/VDD: 5.834 % (at most 2)

``record`` failed on one figure. The count of endpoints under a timing
exception is 1,186 on this layout against 1,176 in ``runs/signoff.csv``,
which run gateway_signoff_02 wrote on run gateway_route_04, and a count must
match exactly. The ECO stage's new setup margin moved it, and the file was
renewed before the release for the slack, placement, routing and power
figures only, not for the exceptions check, whose run waits for the three
audits (83 minutes on eight cores, run gateway_exceptions_01, which renewed
it). The miss stood in ``signoff/pending`` until then. The clone stood outside the
folder that holds the locked limits, so ``lock`` had nothing to compare.
The gate-level runs took 1 hour 43 minutes here, against 12.5 minutes
alone, because they ran beside the DRC deck and the other checks. Power at
the peak workload was 250.7 mW (estimate).

3 Timing
========

The worst setup and hold endpoints of each mode and corner follow, in ps,
as the timer's tables in the run's timing folder give them.

::

   func       SS setup +36.7  u_ordering.tag_open[61] <- rsp_done_ready
   func       FF hold  +12.2  u_bridge.snapshot[21]/SI <- u_bridge.snapshot[23]
   slices_off SS setup +36.7  u_ordering.tag_open[61] <- rsp_done_ready
   slices_off FF hold  +12.2  u_bridge.snapshot[21]/SI <- u_bridge.snapshot[23]
   shift      SS setup +193.8 u_bist.fail_banks[20] <- u_apb.request_index[1]
   shift      FF hold  +12.2  u_bridge.snapshot[21]/SI <- u_bridge.snapshot[23]

Run gateway_route_06 explains the port paths at the top of the setup list.

4 Static Drop
=============

The drop figures for each rail were the following, with each slice
at the power of its own run (28.3 mW, every SRAM at 3.0 mW), at 0.70 V.
They are estimates.

::

   drop/VDD     1.4711 % (at most 2), 10.3 mV at hold15829 (431.271, 7.29)
   drop/VDD_SW  0.92929 % (at most 2), 6.5 mV at u_slice_0 (45.414, 86.384)
   drop/VSS     0.96086 % (at most 2), 6.73 mV at u_slice_7 (426.438, 86)

Added to the slice's own 0.27% (run bank_slice_signoff_05), VDD_SW reaches
1.20% and VSS 1.23%, and VDD stays at 1.47%, each against the 2.4% that 3%
at 1.25 times the peak power leaves at the peak workload.
