.. =====================================================================
.. gateway_route_05.rst
.. Top with the B held back after a loss of power-good
.. =====================================================================

==============================================================
Run gateway_route_05: Top with the B Held Back After a Loss
==============================================================

1 Run
=====

The testbench's new check ``power_loss/loss_window`` failed on the RTL of run
gateway_route_04 in every seed: a new B with OKAY was offered one edge after
the edge at which the loss of power-good is seen, where the Interface
Reference, section 9.3, offers no new B until FAULT ends. Such a B is loaded
on a decision of the last cycle before the loss can be seen, so the ordering
table now holds it back until the loss is retired (commit 7508765). The top
was then rebuilt by ``make gds-gateway`` on four threads (5 minutes), with
the slice of run bank_slice_signoff_03, and given to the sign-off command's
groups slack and electrical, ``signoff run signoff/gateway.toml --only
slack,electrical -j 4``, which took 10 minutes.

.. image:: gateway_route_05.png
   :width: 600

2 Figures
=========

The following table compares the figures with run gateway_route_04. Setup
is at the slow corner, hold at the fast, in ps.

=============================== ================= =================
Figure                          gateway_route_04  gateway_route_05
=============================== ================= =================
Setup WNS (flow's routed)       -0.4              +12.9
Hold WNS (flow's routed)        +12.5             +12.3
Sign-off slack group, setup     +4.6              +16.6
Sign-off slack group, hold      +12.3             +12.2
Sign-off electrical group       passes            passes
Flat timing, func, setup / hold +1.8 / +10.3      +10.4 / +10.3
Standard cells of the top       50,463            48,190
Top registers, skew slow / fast 49.6 / 29.0       29.6 / 21.0
Both levels, skew slow / fast   74.1 / 53.0       76.9 / 54.0
Router markers                  0                 0
Farthest north clamp            15.1 um           15.4 um
=============================== ================= =================

The change is two registers in the ordering table, and the setup gain comes
from placement, not from the change: the worst paths of run gateway_route_04
ran from ``s_axi_rready`` to the read gather and to ``core_rdata``, which
meet here with more than 12 ps.

The testbench, its coverage and its mutants pass on the changed RTL
(``--only lock,design,bench,coverage`` and ``--only mutants``; one survivor,
slice mutant 93, as listed), and so do the project's own checks on this
layout: ``check-floorplan-gateway``, ``scan-shift-gateway``,
``power-x-netlist``, ``reset-x-netlist-gateway``, ``vt-mix-gateway`` and
``flat-timing``.

3 Not Run
=========

No whole sign-off run has been made on this layout. The last whole run of
the top, gateway_signoff_02, was on run gateway_route_04.
