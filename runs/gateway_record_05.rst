.. =====================================================================
.. gateway_record_05.rst
.. The top's recorded power renewed on release run release_05's layout
.. =====================================================================

=======================================
Run gateway_record_05: Top Power
=======================================

1 Run
=====

``runs/signoff.csv`` held the block's power of run gateway_record_03,
249.485 mW, measured on layout gateway_route_09, since record run
gateway_record_04 could not count the slices. Release run release_05 left
a whole passing slice run in its build folder (bank_slice_signoff_08), so
the figure was renewed there, at commit 43b2b82, after the release run
had ended::

   signoff run signoff/gateway.toml --only power --record -j 4 --out build/so-pwr-rec

It took 7 minutes. The run's own output, in part::

   PASS  power        4 of 4 items passed, 411 s
           note: each bank_slice counts with the 28.27 mW of its own run
   N/A   record       1 figures were written to runs/signoff.csv, not compared
   figures: power_mw=249.22

2 Result
========

The recorded power of the block is now 249.223 mW, the figure that
release run release_05 measured (run gateway_signoff_06): eight slices at
28.27 mW and the top's own cells at 23.04 mW, every SRAM at 3.0 mW, an
estimate. No other figure was written.
