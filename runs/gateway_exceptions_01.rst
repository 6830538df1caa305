.. =====================================================================
.. gateway_exceptions_01.rst
.. The top's exception figures renewed on the layout of gateway_route_07
.. =====================================================================

==============================================
Run gateway_exceptions_01: Exception Figures
==============================================

1 Run
=====

The release run release_01 failed the top's ``record`` check on one
figure: 1,186 endpoints under a timing exception against 1,176 in
``runs/signoff.csv``, which had been recorded from run gateway_signoff_02
on the layout of run gateway_route_04 and was not renewed when the ECO
stage began to repair setup to a 40 ps margin. This run renews it on the
layout of run gateway_route_07, rebuilt in the working copy at commit
eeb618c (``make gds-gateway views-gateway``; its views equal the committed
ones)::

   signoff run signoff/gateway.toml --only exceptions --record -j 8

It took 83 minutes, behind the three constraint audits of func, slices_off
and shift at the slow corner, which ran side by side (70 to 76 minutes
each). The run's own output, in part::

   PASS  exceptions   3 of 3 items passed, 5000 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/excepted_endpoints: nothing fails under the pending row gateway:record:excepted_endpoints: remove the row
           note: 3 figures were written to runs/signoff.csv, not compared
   figures: exceptions=21 excepted_endpoints=1186 max_delays_ns=1

2 Result
========

``runs/signoff.csv`` now holds 1,186 excepted endpoints for the top, the
count that release_01 measured on the layout of run gateway_route_06. The
21 exceptions and the 1 ns maximum delay did not move. The record check
failed here only because the pending row for the old count no longer had
anything under it, and that row is removed in the same commit.
