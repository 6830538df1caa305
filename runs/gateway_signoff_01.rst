.. =====================================================================
.. gateway_signoff_01.rst
.. First whole sign-off run of the gateway top
.. =====================================================================

==================================================
Run gateway_signoff_01: First Whole Run of the Top
==================================================

1 Run
=====

The routed top of run gateway_route_03 (commit 9d78063) was given to the
sign-off command, every check, by
``signoff run signoff/gateway.toml -j 4 --record``, with the slice's
passing run bank_slice_signoff_02 as its level below. The power and
drop checks stopped with no verdict, because the configuration still gave
the SRAMs a power figure at the top, where they are no macros of the
layout. With that figure removed, they were run again by ``signoff run
signoff/gateway.toml --only power,ir -j 3``. Gate-level simulation ended
after 74 minutes with 0 of 24 runs passed, for the cause of section 3.
Mutants, DRC, clocks and the constraint groups had not finished when this
record was written.

2 Results
=========

The following table lists each check that finished.

=============== ========= ===========================================================
Check           Verdict   Figure or first failure
=============== ========= ===========================================================
lock            PASS
design          PASS      14 of 14
bench           PASS      16 of 16, on the RTL of both levels
coverage        PASS
size            PASS
structure       PASS      7 of 7
equiv, rtl      PASS      6 of 6 each
crossings       PASS      11 of 11; rst_n only at its synchronizers
placement       PASS      4 of 4
grid            PASS      9 of 9
routing         PASS      6 of 6
lvs             PASS      7 of 7
macros          PASS      7 of 7
parasitics      PASS      3 of 3
corners         PASS      14 of 14
slack           PASS      51 of 51, every mode at the slow, typical and fast corners
electrical      FAIL      6 pins over the 320 ps slew limit at SS, worst 368 ps
power           PASS      250.1 mW (slices 226.6 mW with 3.0 mW a bank, estimate)
ir              FAIL      VDD_SW 3.83%, VSS 4.71%, against 2.0%
gatesim         FAIL      0 of 24; the slices' RTL checks fire at the first edge
=============== ========= ===========================================================

The failing lines, in part:

.. code-block:: text

   fail slew/func/SS: 6 pins over; worst load_slew14406/A 0.3684 ns (at most 0.32)
   fail drop/VDD_SW: 3.832 % (at most 2), 26.8 mV at u_slice_4 (261.414, 86.384)
   fail drop/VSS: 4.7133 % (at most 2), 33 mV at u_slice_3 (205.686, 86)
   [1.0 ns] %Error: core_port.sv:232: Assertion failed in
     gateway_tb.dut.u_u_slice_0.g_core_port[0].u_core_port

3 Diagnosis
===========

Drop. The grid-only runs at the floorplan gave 1.92% on VDD_SW and 1.64%
on VSS, but they took the resistance of M7 for M8 and M9, where sign-off
takes 0.4 ohm a square on M9. With the measured 250 mW the drop is worst
at mid-height of the middle slices, farthest from the bump rows. The grid
needs wider or more M8 and M9 straps over the slices, and a VDD_SW and VSS
bump at every site over a slice, before the next run.

Slew. Six pins at the slow corner lie 46 to 48 ps over the limit on
sign-off's parasitics. The flow's own extraction of the same layout shows
no miss, so its repair saw none. The ECO stage counts slew misses since
commit ee9afe1, but timed on sign-off's parasitics it still saw none,
because those parasitics belong to the finished layout rather than the
stage's input. Not yet mended.

Gate-level simulation. At this level the slices are simulated as their RTL
from random register values, and their reset comes from a register of the
top's netlist, which can also start high. The slices' checks are guarded
only by that reset, so they fire at the first edge. The slice-level run
passes, since there the top's RTL checks wait for the reset pin. Not yet
mended; the fix belongs in the slice's checks, which must wait for a reset
that has been seen.

4 Flat Timing
=============

Flat timing of the top with its eight slices (``make flat-timing``, the
project's own check) on the same layout passed in every mode at both
corners.

=============== =============== ===============
Mode            Slow, setup     Fast, hold
=============== =============== ===============
func            +17.7 ps        +10.3 ps
slices_off      +18.3 ps        +12.7 ps
shift           +238.0 ps       +10.3 ps
=============== =============== ===============
