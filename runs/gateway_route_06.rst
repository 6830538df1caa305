.. =====================================================================
.. gateway_route_06.rst
.. Top with a setup margin from the ECO stage
.. =====================================================================

==================================================
Run gateway_route_06: Setup Margin of the Top Ports
==================================================

1 Run
=====

The top's worst setup slack at sign-off moved from +4.6 ps (run
gateway_route_04) to +16.6 ps (run gateway_route_05) with a change of two
registers in the ordering table, so the margin rode on placement. This run
reads the 20 worst setup paths of run gateway_route_05 at the slow corner,
finds their cause, and repairs the routed top to a margin in the ECO stage
(``flow/gateway/eco.tcl``, commit 2f8e573). Both layouts were given to the
sign-off command's groups slack and electrical, ``signoff run
signoff/gateway.toml --only slack,electrical -j 4``, 13 minutes each. The
top was rebuilt by ``make gds-gateway`` on four threads (7.5 minutes from
synthesis), and the rebuild gave the same DEF, byte for byte, as the trial
in a separate build folder.

.. image:: gateway_route_06.png
   :width: 600

2 The Worst Paths
=================

The 20 worst setup endpoints at SS are the same in func and in slices_off,
and every one starts at an input port: ``s_axi_awvalid``, ``s_axi_arvalid``,
``s_axi_wvalid``, ``s_axi_rready``, ``rsp_done_ready`` and ``rsp_data``, into
the AXI ingress, the ordering table, the read gather and the response
ingress. The following table breaks down the worst five of run
gateway_route_05 at SS in func (slices_off gives the same five). Each
budget is 550 ps outside the block, referred to the clock pin of
``u_ordering.w_valid_keep_q``, which sign-off's budget helper chose as the
register at the mean clock arrival (485.6 ps). The stage delays are those
of sign-off's report, cell and wire together, in ps.

=================================================== ======= ======= ==== ====== ===== ===== =====
Path (start to end)                                 Slack   Capture Port Input  Hold  Logic Fan-
                                                            clock        buffer                out
=================================================== ======= ======= ==== ====== ===== ===== =====
``s_axi_awvalid`` to ``u_aw.ready_q``               +16.6   421.2   7    54     33    213   5
``s_axi_arvalid`` to ``read_bursts_q[0]``           +17.2   428.7   16   70     85    145   4
``s_axi_awvalid`` to ``write_bursts_q[3]``          +21.7   412.7   7    54     33    203   5
``s_axi_arvalid`` to ``read_bursts_q[1]``           +22.7   428.7   16   70     32    205   4
``rsp_done_ready`` to ``ready_count_q[2]``          +28.8   419.6   11   28     29    240   6
=================================================== ======= ======= ==== ====== ===== ===== =====

Two causes take the time.

* The capturing registers are clocked 57 to 73 ps before the budgets'
  reference register. That difference comes straight off a 450 ps window,
  since the budget's 550 ps is counted from the reference's clock arrival.
* Hold buffers sit on these setup paths, 29 to 85 ps of them. Sign-off's
  hold slack on the same endpoints is +41 to +52 ps at FF, so at sign-off
  these endpoints have more delay than hold needs. Most hold buffers are
  inserted at the clock tree stage, on wires estimated from placement.
  Setup repair after the tree stopped at zero slack, so nothing used the
  surplus.

The port's own buffer (28 to 70 ps), the logic and the fan-out are as
planned. No clamp, lane control copy or repeater chain is on these paths.

3 Change
========

The ECO stage on the routed top now repairs setup to a margin of 40 ps in
place of 0. On its own extraction the repair found 231 endpoints under the
margin and resized 497 cells (335 of them to a faster threshold voltage)
and inserted no setup buffer, then added 214 hold buffers. The router rerouted 1,554 nets. The flow's own slack went from
+12.9 to +36.2 ps.

The following table compares the two layouts. Setup is at the slow corner
and hold at the fast, in ps.

=============================== ================= =================
Figure                          gateway_route_05  gateway_route_06
=============================== ================= =================
Setup WNS (flow's routed)       +12.9             +36.2
Hold WNS (flow's routed)        +12.3             +12.3
Sign-off slack group, setup     +16.6             +36.7
Sign-off slack group, hold      +12.2             +12.2
Sign-off electrical group       passes            passes
Standard cells of the top       48,190            48,232
Top cell and tap area (um2)     6,813             6,816
=============================== ================= =================

After the change, the worst five paths at SS are ``rsp_done_ready`` into the
ordering table's tag state (+36.7, +36.7, +37.5 ps) and ``s_axi_rready`` into
the read gather's select registers (+37.3, +37.4 ps). Their capture clocks
are again 66 to 71 ps before the reference. The margin is now held by the
flow rather than by the placement.

4 Cells Added by Placement and Repair
=====================================

Synthesis gives 29,279 top cells, and the routed top has 48,232. The
following table splits the 18,953 added cells by kind, counted by instance
name in the final netlist, with the stage logs that report them
(``build/gateway/logs``).

=================== ======= ===============================================
Kind                Cells   Stage that adds them
=================== ======= ===============================================
Hold buffers        10,387  clock tree 4,587, global route 4,589, detailed
                            route 1,002, ECO 214 (the logs' counts, before
                            later removals)
Setup repeaters     2,749   the timing repairs of placement (441), the
                            clock tree (40) and global route (222), and
                            the placer's timing-driven repair, whose log
                            gives area (+3.6%), not a count
Port buffers        4,301   global placement (2,655 inputs, 1,674 outputs)
Slew and load       726     placement 413, global route 477 (repair_design)
Clock buffers       369     clock tree
Other               421     ties, wire and length repeaters, ECO port
                            buffers
=================== ======= ===============================================

Resizing adds no cell, but is the largest change in count: 32,484 resizes
at placement (13,007 of them threshold voltage), 4,215 after the tree,
5,167 at global route and 497 in the ECO.

Hold buffers are the largest share. Traced back to where each chain
starts, 6,445 are on input ports (``rsp_data`` 2,405, ``s_axi_wdata`` 2,387,
``core_wdata`` 630, the strobes 591), 1,941 follow top registers, 1,423
follow slice outputs through their isolation clamps, and 578 follow other top
logic. The slice-to-top clock latency therefore accounts for about 14% of
them. Most come from the ports' minimum input delay of 0 ps, counted from
the reference register's clock arrival, on the wide write and response
data buses.

5 Not Run
=========

No whole sign-off run was made on this layout here. The hold buffers left
on setup paths were not removed, because the repair gained the margin by
resizing alone.
