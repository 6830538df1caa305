.. =====================================================================
.. gateway_route_16.rst
.. Two VDD straps on M9 a period for the south strip
.. =====================================================================

=====================================================
Run gateway_route_16: VDD Across the Slice Row on M9
=====================================================

1 Run
=====

Release run release_09 (commit dfc9319, layout C of run gateway_route_15)
failed the top's static VDD drop::

   FAIL  ir           2 of 3 items passed, 904 s
           fail drop/VDD: 2.3817 % (at most 2), 16.7 mV at clkbuf_leaf_260_clk (291.87, 4.59)

The worst 1,000 VDD pins all lay in the south strip between x = 260 and
360 um, below y = 20 um. The placer had spilled 760 cells of the ordering
table there, the completion queues (``ready_tag_q``, ``pending_need_q``,
``pending_tag_q`` and their pointers, and ``rsp_done_tag``), with the
clock tree's leaf buffers that drive them; layout A of run
gateway_route_15 held 473 such cells there. Nothing in the netlist ties
them to the south strip. The north strip is full at the placement
density, and the queues are weakly tied to the rest.

The south strip has one VDD bump, at its west end (site R0C0). The rest of
its VDD comes from the four north VDD bumps through the M9 VDD straps, one
in each 25 um period, 1.0 um wide and about 170 um long over the slice
row, where M8 carries only VDD_SW and VSS. The M9 strap midway between two
bump columns lies under no pad, and it was VSS. It is now VDD (commit
f9aa419, ``flow/gateway/pdn.tcl``), so 37 VDD straps cross the row
instead of 19. VSS keeps four straps a period (74 against 92), every pad
still covers the same straps, and the bump map and feed points are
unchanged.

The top was laid out again with that grid alone changed. The placement
came out different from C's (layout D), so the change of grid and the
new draw are not separated here. D was judged by the sign-off command's
size, placement, grid, routing, electrical, slack, power and ir groups,
``make added-cells-gateway``, ``make flat-timing``, ``make
coupling-bound-gateway`` and ``make crosstalk-gateway``, and its figures
were recorded in ``runs/signoff.csv`` with the block's power kept.
Excerpts of the layout tool's log are in
``tools/logs/gateway_route_16.txt``.

.. image:: gateway_route_16.png
   :width: 600

2 Figures
=========

Slack in ps, cells of the top alone in cells and um2. The drop of run
release_09 is the whole run's; D's is that of a run of the ir group alone,
which counts the top's own power in full and none of the slices', so its
VSS and VDD_SW figures are not comparable and are left out.

================================== ================ ================
Figure                             C (release_09)   D
================================== ================ ================
VDD drop, top                      2.38%            1.64%
Worst VDD pin                      (291.87, 4.59)   (334.31, 4.05)
Sign-off setup / hold              +37.1 / +5.8     +53.9 / +5.6
Flat func, setup SS / hold FF      +31.2 / +4.7     +26.5 / +4.7
Flat slices_off, setup / hold      +45.7 / +8.9     +46.4 / +8.9
Flat shift, setup / hold           +199.6 / +4.7    +157.6 / +4.7
Hold cells                         2,370 / 191.7    2,220 / 178.6
Setup repeaters                    2,782 / 235.7    2,525 / 215.5
Setup remaps                       651 / 58.5       572 / 51.7
Slew and load repair cells         340 / 27.5       359 / 28.7
Clock tree buffers                 497 / 91.9       497 / 91.8
Placed cells                       40,851           40,413
Static bound, setup / hold         -62.0 / +1.2     -61.0 / -0.5
Layout tool's model, setup / hold  -228.0 / -23.4   -233.9 / -22.8
Clock at SS, mean / skew           432.9 / 22.8     434.3 / 17.5
Hold cells > 40 ps everywhere      23 / 1.6         21 / 1.6
Cell area, sign-off (um2)          6,139.7          6,086.2
================================== ================ ================

Global route ended with 14 tracks of overflow on 14 edges, which the
detailed route resolved, and the detailed route and both of the ECO's
reroutes ended with no violation. The grid group passed 9 of 9 items and
the other groups all theirs. With the slices of release 1.1, both levels
hold 7,684 hold cells in 556.2 um2, 9,781 setup repeaters in 964.3 um2
and 479 slew and load repair cells in 41.5 um2.

3 What Was Not Checked
======================

- D's VDD drop was read with the top's power alone. The release run
  counts the block's power, and VSS, which lost a fifth of its M9
  straps, is judged there.
- D's worst VDD pin is still in the south strip, 40 um east of C's: the
  spill is the same in kind, and the grid only lowers its drop. No step
  keeps the completion queues in the north strip.
- The static hold bound fell to -0.5 ps; the layout tool's coupled hold
  read is -22.8 ps, as on release 1.1.
