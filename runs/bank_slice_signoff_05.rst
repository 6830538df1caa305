.. =====================================================================
.. bank_slice_signoff_05.rst
.. Release sign-off run of the slice
.. =====================================================================

==========================================
Run bank_slice_signoff_05: Slice, Release
==========================================

1 Run
=====

This is the slice level of the release run (run release_01): ``make
release`` from a fresh clone of commit 5e7195c into an empty build folder.
The slice was rebuilt from its RTL to GDS on four threads and given to
``signoff run signoff/bank_slice.toml -j 4 --release``, which took 32
minutes (its mutant check, 1,928 s, was the longest). The layout is the
same as that of run bank_slice_signoff_03 and _04, and the testbench now
also counts each SRAM's enables against the accepted traffic.

2 Result
========

The verdict line was the following.

::

   SIGNOFF PASS bank_slice: 28 passed; not applicable: lock, frozen, antenna, levels, goals, faults

The clone stood outside the folder that holds the locked limits, so
``lock`` had nothing to compare. The worst setup and hold paths of each mode
follow, as the report gives them.

::

   setup/func/SS       0.030795 ns, gw_rsp_data[52] to u_gateway_port.rsp_data[52]$_DFF_P_/D
   hold/func/SS        0.005572 ns, gw_axi_data[61] to u_gateway_port.axi_data[61]$_DFF_P_/D
   setup/slices_off/SS 0.030795 ns, gw_rsp_data[52] to u_gateway_port.rsp_data[52]$_DFF_P_/D
   hold/slices_off/SS  0.005572 ns, gw_axi_data[61] to u_gateway_port.axi_data[61]$_DFF_P_/D
   setup/shift/SS      5.361 ns, scan_in[3] to g_bank[3].u_bank.g_entry[5].data_q[23]$_DFF_P_/SI
   hold/shift/SS       0.005572 ns, gw_axi_data[61] to u_gateway_port.axi_data[61]$_DFF_P_/D

The worst hold slack (+5.6 ps) is at SS in every mode, and +6.8 ps at FF.
The drop solution lines were the following, at 28.3 mW with each SRAM at 3.0 mW,
as estimates.

::

   drop/VDD 0.27357 % (at most 0.4), 1.92 mV at g_bank[1].u_bank.u_sram.u_macro (8.9, 97.8)
   drop/VSS 0.27186 % (at most 0.4), 1.9 mV at g_bank[1].u_bank.u_sram.u_macro (8.9, 98.184)
   note: static, with ideal supplies: VDD over its 32 pin shapes on M6; VSS over its 32 pin shapes on M6

Mutants were all caught (30 of 30) and control mutants 19 of 20. The
survivor is mutant 94, listed in ``signoff/pending``. Mutant 99, which
enables an SRAM in idle cycles, is now caught by the testbench. The
committed views (LEF, Liberty, pin order, grid and supply views) equal the
rebuild (``rebuilt``, 8 of 8). ``record`` found every figure within 2% of
``runs/signoff.csv``.
