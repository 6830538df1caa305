.. =====================================================================
.. bank_slice_signoff_04.rst
.. Whole sign-off run of the slice on the current top RTL
.. =====================================================================

==================================================
Run bank_slice_signoff_04: Slice on the Current RTL
==================================================

1 Run
=====

The slice's layout of run bank_slice_signoff_03 was given to the sign-off
command again, every check, by ``signoff run signoff/bank_slice.toml -j 4
--record`` at commit 6e6f733. Its testbench drives the whole gateway, so this
run also reads the top RTL of the loss fixes (commits 8be04ac and 7508765)
and the testbench's new loss checks (commits 4778cce and b2ab173), which
had changed since run bank_slice_signoff_03. It took 27 minutes and ended
SIGNOFF PASS, with 27 checks passed and none failed:

.. code-block:: text

   SIGNOFF PASS bank_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

2 Results
=========

The slice's figures are those of run bank_slice_signoff_03 (setup +30.8 ps,
hold +5.6 ps, 0.27% drop, 28.3 mW), and ``runs/signoff.csv`` did not
change. This run is the slice level that a whole run of the top on run
gateway_route_05 would take for its ``levels`` check. No such run of the top
was made.
