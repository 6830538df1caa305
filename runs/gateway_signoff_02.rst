.. =====================================================================
.. gateway_signoff_02.rst
.. Second whole sign-off run of the gateway top
.. =====================================================================

===================================================
Run gateway_signoff_02: Second Whole Run of the Top
===================================================

1 Run
=====

The routed top of run gateway_route_04 (commit 02b55d5) was given to the
sign-off command, every check, by ``signoff run signoff/gateway.toml -j 4
--record``, with the slice's run bank_slice_signoff_03 as its level below.
Every check finished, in 2 hours 24 minutes, most of it in the DRC deck and
the constraint audit of the shift mode. The verdict was SIGNOFF FAIL, with
28 checks passed and one failed, ``levels``. That check failed because the
slice's passing run had been made before the top RTL changes of commit
8be04ac, which its testbench reads; the slice's layout and RTL were
unchanged. The figures were recorded in ``runs/signoff.csv``.

2 Results
=========

The following table lists each check with its verdict.

=============== ========= ===========================================================
Check           Verdict   Figure or first failure
=============== ========= ===========================================================
lock            PASS
design          PASS      14 of 14
bench           PASS      16 of 16, on the RTL of both levels
coverage        PASS
mutants         PASS      one survivor, slice mutant 93 (listed in pending)
gatesim         PASS      24 of 24, synthesized and final netlists
size            PASS      29,279 cells after synthesis
structure       PASS      7 of 7
equiv, rtl      PASS      6 of 6 each
crossings       PASS      11 of 11
placement       PASS      4 of 4
grid            PASS      9 of 9
routing         PASS      6 of 6
lvs             PASS      7 of 7
drc             PASS      3 of 3, on 183 of the die's 912 windows
macros          PASS      7 of 7
parasitics      PASS      3 of 3
corners         PASS      14 of 14
slack           PASS      51 of 51; setup +4.6 ps, hold +12.3 ps
electrical      PASS      19 of 19
clocks          PASS      24 of 24
sdc             PASS      33 of 33
constrained     PASS      26 of 26
exceptions      PASS      3 of 3
power           PASS      251.0 mW (slices 226.6 mW with 3.0 mW a bank, estimate)
ir              PASS      VDD 1.59%, VDD_SW 0.93%, VSS 1.02%, against 2.0%
goals           PASS      6 of 6
levels          FAIL      the slice's run is older than the top RTL it reads
=============== ========= ===========================================================

The failing line and the drop solution, in part:

.. code-block:: text

   fail bank_slice: build/signoff/bank_slice/report.json says PASS, but changed since: rtl/top/power_sequencer.sv, rtl/top/bist_control.sv, rtl/top/ingress_buffer.sv, rtl/top/axi_ingress.sv, rtl/top/response_ingress.sv and 4 more
   VDD:    Worstcase IR drop: 1.11e-02 V
   VDD_SW: Worstcase IR drop: 6.50e-03 V
   VSS:    Worstcase IR drop: 7.16e-03 V
   note: static, with ideal supplies: VDD at the 40 points of power.sources; VDD_SW at the 312 points of power.sources; VSS at the 384 points of power.sources
   SIGNOFF FAIL gateway (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

3 What Changed
==============

Against run gateway_signoff_01, the drop passes on the grid and bump map of
run gateway_ir_place_01 and the feed points along each strap under a pad,
the slew on the test-mode tree passes since the ECO stage repairs slew with
test mode free, and the gate-level runs pass since the slices' assertions
wait for a reset that has been seen (commits ea2b280 and b9ef4d9).

4 Not Run
=========

The DRC deck reads the windows that the command draws, 183 of 912. The drop
is static and rests on estimated SRAM power. The remedy for ``levels`` is a
whole run of the slice on the current RTL, then one of the top, which is what
``make signoff`` does from a clean checkout.
