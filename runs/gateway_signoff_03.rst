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
had ended SIGNOFF PASS. The run started at 19:42.

2 Checks Finished
=================

The following lines are those of the run's log at 22:40, 2 hours 58
minutes in. The checks clocks, sdc, constrained and exceptions, the faults
that the run plants, levels, goals and record had not ended. The constraint
audit of shift mode at SS had been running for 70 minutes on one thread.

::

   N/A   frozen       the configuration freezes nothing
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  rebuilt      6 of 6 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 42 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    7 of 7 items passed, 51 s
   PASS  design       14 of 14 items passed, 94 s
   PASS  lvs          7 of 7 items passed, 680 s
   PASS  grid         9 of 9 items passed, 704 s
   PASS  macros       7 of 7 items passed, 838 s
   PASS  equiv        6 of 6 items passed, 900 s
   PASS  rtl          6 of 6 items passed, 1276 s
   PASS  crossings    11 of 11 items passed, 1329 s
   PASS  power        4 of 4 items passed, 1664 s
   PASS  bench        16 of 16 items passed, 1720 s
   PASS  parasitics   3 of 3 items passed, 1959 s
   PASS  electrical   19 of 19 items passed, 1961 s
   PASS  slack        51 of 51 items passed, 1964 s
   PASS  corners      14 of 14 items passed, 1964 s
   PASS  routing      6 of 6 items passed, 2222 s
   PASS  ir           3 of 3 items passed, 2356 s
   PASS  coverage     3 of 3 items passed, 2358 s
   PASS  gatesim      24 of 24 items passed, 6181 s
   PASS  drc          3 of 3 items passed, 8841 s
   PASS  mutants      2 of 2 items passed, 8935 s

The clone stood outside the folder that holds the locked limits, so
``lock`` had nothing to compare. The gate-level runs took 1 hour 43 minutes
here, against 12.5 minutes alone, because they ran beside the DRC deck and
the other checks.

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

The drop solver's lines for each rail were the following, with each slice
at the power of its own run (28.3 mW, every SRAM at 3.0 mW), at 0.70 V.
They are estimates.

::

   VDD     Worstcase IR drop: 1.03e-02 V   Percentage drop : 1.47 %
   VDD_SW  Worstcase IR drop: 6.50e-03 V   Percentage drop : 0.93 %
   VSS     Worstcase IR drop: 6.73e-03 V   Percentage drop : 0.96 %

Added to the slice's own 0.27% (run bank_slice_signoff_05), VDD_SW reaches
1.20% and VSS 1.23%, and VDD stays at 1.47%, each against the 2.4% that 3%
at 1.25 times the peak power leaves at the peak workload.
