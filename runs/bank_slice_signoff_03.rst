.. =====================================================================
.. bank_slice_signoff_03.rst
.. Whole sign-off run of the rebuilt bank slice
.. =====================================================================

=============================================
Run bank_slice_signoff_03: Slice Rebuilt
=============================================

1 Run
=====

The slice was rebuilt from a clean build folder by ``make abstract-bank_slice
gds-bank_slice`` (2 minutes 7 seconds on four threads) at commit efc3c66,
with the slice RTL of commit b9ef4d9, whose assertions start once a reset has
been seen. The assertion change leaves the netlist as it was. The whole
sign-off run, ``signoff run signoff/bank_slice.toml -j 4 --record``, took 27
minutes and ended SIGNOFF PASS, with 27 checks passed and none failed.

2 Results
=========

The main figures equal those of run bank_slice_signoff_02, so
``runs/signoff.csv`` did not change, and the rebuilt layout repeats the
earlier one. The following table gives them.

=============================== ================= ==========
Figure                          signoff_03        Limit
=============================== ================= ==========
Verdict                         PASS
Gate-level runs passed          24 of 24
Setup slack, func, SS           +30.8 ps          0
Hold slack                      +5.6 ps           0
Static drop (estimate)          0.27%             0.4%
Power at the workload           28.3 mW           none
Cells after synthesis           8,768
=============================== ================= ==========

The run's last line:

.. code-block:: text

   SIGNOFF PASS bank_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

3 Not Run
=========

The DRC deck reads the windows that the command draws, not the whole
slice. The drop is static and rests on estimated SRAM power.
