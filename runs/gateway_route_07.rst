.. =====================================================================
.. gateway_route_07.rst
.. Top with its output port buffers restored
.. =====================================================================

=================================================
Run gateway_route_07: Output Port Buffers Restored
=================================================

1 Run
=====

On the layout of run gateway_route_06, the project's flat timing of both
levels (``make flat-timing``) failed in func at the slow corner, at -1.6 ps
(+10.4 ps on run gateway_route_05), while the sign-off command's slack group
passed at +36.7 ps. The worst flat paths run from the read gather's
``select_q`` registers to ``s_axi_rdata``. In flat timing the budget's
reference register is chosen among all registers, the slices' included, and
lies inside slice 1 with a clock arrival of 409 ps, 76 ps before the
reference that sign-off finds on the top with the slices as timing views
(485.6 ps). Every output budget is therefore 76 ps shorter there.

The last stage of each worst path is the output's port buffer, sized down at
placement to the delay cell HB1xp67 (72 ps of the path's 357 ps). 1,141 of
the 1,674 output port buffers had that cell. The ECO stage now puts the
placement's port buffer (BUFx3) back on every output driven by HB1xp67,
before its timing repair (``flow/gateway/eco.tcl``). The top was laid out
again from the ECO stage in a separate build folder, then given to
``make flat-timing`` and to the sign-off command's groups slack and
electrical, then placement and routing, in two runs (``signoff run
signoff/gateway.toml --only slack,electrical -j 4``, 13 minutes).

.. image:: gateway_route_07.png
   :width: 600

2 Figures
=========

The following table compares the two layouts. Setup is at the slow corner
and hold at the fast, in ps.

=============================== ================= =================
Figure                          gateway_route_06  gateway_route_07
=============================== ================= =================
Setup WNS (flow's routed)       +36.2             +33.7
Hold WNS (flow's routed)        +12.3             +12.2
Sign-off slack group, setup     +36.7             +39.4
Sign-off slack group, hold      +12.2             +12.0
Sign-off electrical group       passes            passes
Flat timing, func, setup / hold -1.6 / +10.3      +21.2 / +10.3
Flat timing, slices_off, setup  +34.6             +32.0
Flat timing, shift, setup       +160.7            +165.7
Cells resized or added by ECO   497 / 214 hold    1,144 port, 361 /
                                                  201 hold
Nets routed again by the ECO    1,554             4,357
Router markers after the ECO    0                 0
Standard cells of the top       48,232            48,219
Top cell and tap area (um2)     6,816             6,850
=============================== ================= =================

The worst sign-off paths are again ports into the ordering table and the
response and AXI ingress (``rsp_done_ready`` +39.4 ps, ``rsp_strb[26]`` and
``s_axi_wdata[326]`` +40.8 ps). The worst flat paths still end at
``s_axi_rdata``, now with 21.2 ps to spare.

3 Not Run
=========

This layout has had no whole sign-off run. The release run was made on the
commit before this change (run release_01), with the layout of run
gateway_route_06.
