.. =====================================================================
.. gateway_route_04.rst
.. Top on the new grid, with clamps beside the slices
.. =====================================================================

=====================================================================
Run gateway_route_04: Top on the New Grid, Clamps Beside the Slices
=====================================================================

1 Run
=====

The top was rebuilt from a clean build folder by ``make gds-gateway`` on four
threads at commit 02b55d5, with the slice of run bank_slice_signoff_03. It
took 5 minutes. It was reported by ``make report-final-gateway
image-final-gateway``.

.. image:: gateway_route_04.png
   :width: 600

2 Changes
=========

Four changes since run gateway_route_03 are in this layout.

- The floorplan and grid of run gateway_ir_place_01: slices 4.212 um
  apart from x = 20.304 um, each under a bump column of its own, M8 straps
  of 0.48 um at 0.04 um space, and M9 straps every 2.5 um.
- Every clamp of a slice output is a gate of its own, and each slice's 82
  north clamps stand in a fence above its control fence. Synthesis had
  merged the north clamps into the logic at the centre of the north strip,
  up to 208.6 um from the isolation register that opens them.
- The top RTL that makes every top register known again after a loss of
  power-good (the own check ``power-x-netlist`` had found 3,413 unknown).
- Slew repair aims 20% under the limit, and the ECO stage repairs slew
  with test mode free, since sign-off judges the slew of the test-mode
  tree that the layout's timer holds constant.

3 Figures
=========

The following table compares the routed figures with run gateway_route_03.
Setup is at the slow corner, hold at the fast, in ps.

=============================== ================= =================
Figure                          gateway_route_03  gateway_route_04
=============================== ================= =================
Setup WNS (flow's routed)       +23.1             -0.4
Hold WNS (flow's routed)        +12.7             +12.5
Sign-off slack group, setup     met               +4.6
Sign-off slack group, hold      met               +12.3
Standard cells of the top       50,113            50,463
SLVT cells                      0                 0
Top registers, skew slow / fast 39.4 / 22.1       49.6 / 29.0
Both levels, skew slow / fast   70.8 / 47.6       74.1 / 53.0
Router markers                  0                 0
Farthest north clamp            208.6 um          15.1 um
=============================== ================= =================

The flow's worst setup path runs from ``s_axi_rready`` to the read gather's
select registers, whose clock arrives 75 ps before the register that the
port budget is referenced to:

.. code-block:: text

   Startpoint: s_axi_rready (input port clocked by clk)
   Endpoint: u_read_gather.select_q[1]$_SDFF_PP0_
                       550.0 1022.5 v input external delay
                             1344.1   data arrival time
                             1343.7   data required time
                               -0.4   slack (VIOLATED)

Sign-off's own timing of the same layout (``--only slack,electrical``)
met it by 4.6 ps, and its electrical group passed. Flat timing of the top
with its eight slices (``make flat-timing``) gives +1.8 ps of setup at SS
and +10.3 ps of hold at FF in the functional mode.

4 Not Run
=========

This record holds the flow's own figures and the two sign-off groups named.
The whole sign-off run on this layout is recorded in run gateway_signoff_02.
