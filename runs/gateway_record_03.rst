.. =====================================================================
.. gateway_record_03.rst
.. The top's recorded power renewed on release 1.1's layout
.. =====================================================================

=======================================
Run gateway_record_03: Top Power
=======================================

1 Run
=====

``runs/signoff.csv`` still held release 1.0's power of the block, 251.0
mW, because the record runs of release 1.1's top (gateway_record_01 and
gateway_record_02) had no whole passing slice run beside them and counted
the slices at nothing. Release run release_04 left such a slice run in its
build folder (bank_slice_signoff_07), so the figure was renewed there, at
commit c7c2bad, whose design and layout settings are those of f62ca05::

   signoff run signoff/gateway.toml --only power --record -j 4 --out build/so-pwr-rec

It took 7 minutes. The run's own output, in part::

   PASS  power        4 of 4 items passed, 393 s
   N/A   record       1 figures were written to runs/signoff.csv, not compared
   figures: power_mw=249.49

2 Result
========

The recorded power of the block is now 249.485 mW, the figure that release
run release_04 measured (run gateway_signoff_05): eight slices at 28.27 mW
and the top's own cells at 23.30 mW, every SRAM at 3.0 mW, an estimate.
No other figure was written.
