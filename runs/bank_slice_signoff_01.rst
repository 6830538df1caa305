.. =====================================================================
.. bank_slice_signoff_01.rst
.. First whole sign-off run of the bank slice
.. =====================================================================

=============================================
Run bank_slice_signoff_01: First Whole Run
=============================================

1 Run
=====

The routed slice of run bank_slice_route_01 was given to the sign-off
command, every check, by
``signoff run signoff/bank_slice.toml -j 4`` at commit f1cf0dd (RTL of
commit bf66ae7, testbench of commit 731d13c). It took 27 minutes. The
verdict was SIGNOFF FAIL with 26 checks passed and two failed: ``gatesim``
and ``record``.

2 Results
=========

The following table gives the main figures of the run.

=============================== ====================== ==================
Figure                          Value                  Limit
=============================== ====================== ==================
Setup slack, func, SS           +30.8 ps               0
Hold slack, func, SS / FF       +5.6 / +6.8 ps         0
Clock skew, latency (SS)        38 ps, 272 ps          none
Clock slew at registers (TT)    36.7 ps                60 ps
Port skew                       14.8 ps                30 ps
Router violations, DRC          0, 0 (16,565 stock)    0
Static drop (estimate)          0.24%                  0.4%
Power at the workload           16.3 mW (estimate)     none
Lines, branches covered         100%, 100%             90%, 90%
Mutants caught                  90%, control 85%       85%, 70%
Placed cells, utilization       13,638, 68.7%          none
=============================== ====================== ==================

The drop and power rest on the SRAMs' typical-only view with no power
figures of their own, so both are estimates.

3 Failures
==========

``gatesim`` failed all 22 of its runs. Two causes were found in the logs:

.. code-block:: text

   fail synth/test=ports: fails from seed2, ones: %Error: ordering_table.sv:984:
     Assertion failed in gateway_tb.dut.u_ordering.landing_bound
   fail synth/test=bist: fails from seed1, seed2, seed3, ones: BENCH FAIL 5 errors,
     first: bist/bist_fault: BIST_STATUS 00000002

The top is simulated from its RTL at this level, from random register
values. Its checks were disabled only by the synchronized reset, which can
read high before any reset has acted, so ``landing_bound`` fired at the
first edge. The checks now also wait for the reset pin itself (commit
6ec5328). The BIST fault case injects a stuck bit by the bank's name, and
the flattened netlist names the bank ``u_g_bank[2]``, so the fault was never
injected. The name is now matched part by part (commit ce2b079).

A second ``--only gatesim`` run after both fixes passed 21 of 22. The one
failure is the final netlist in ``test=bist``, case ``test_mode_rail``:

.. code-block:: text

   [6206.0 ns] %Error: beat_distributor.sv:191: Assertion failed in
     gateway_tb.dut.u_distributor.credit_bound

That case raises ``test_mode`` and toggles ``scan_en`` during operation. On
the final netlist the slices' chains then shift, so their credit outputs
carry scan data and the top's credit counters overrun. The RTL has no
chains, so the RTL runs pass. The case must hold ``rst_n`` low while it
shifts, as every scan operation does; it stays open until the testbench
does so.

``record`` failed because ``runs/signoff.csv`` had no row for the slice yet.

4 Not Run
=========

Nothing was left out of this run. The mutants' six survivors are listed
in the testbench's open items.
