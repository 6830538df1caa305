.. =====================================================================
.. gateway_route_15.rst
.. Top laid out again on the mended RTL
.. =====================================================================

==================================================
Run gateway_route_15: The Top on the Mended RTL
==================================================

1 Run
=====

Three commits change the top's RTL, and the top was laid out once on each:

- A, commit 3cf85f5. In ``ordering_table.sv`` the retirement's
  whole-vector updates of ``slot_error_q`` and ``tag_error_q`` come before
  the allocation and the completion that update one slot or tag in the same
  cycle, a completion loaded while the slices are lost takes
  ``rsp_done_err`` from ``slices_lost``, and a flag per tag
  (``tag_waiting_q``, 64 flops), set by a beat without ``rsp_last`` and
  cleared by the last beat, holds the drain and BIST. In
  ``register_bridge.sv`` the bridge becomes ready after a core reset only
  once the request has been low for 48 cycles (a 6-bit count).
- B, commit 43c4e6b. BIST stops waiting for the flag once a beat of a new
  tag is held at the head of the response stream, since the open tag's last
  beat can only come behind it; on A's RTL that case held BIST busy for
  good.
- C, commit 4a33007. The bridge's count also restarts while the APB reset
  pin is low. On B's RTL, the synthesized top's four-state reset check
  failed with ``apb_pready`` unknown from 56 ns on, because the count took
  the unknown synchronized request of the first cycles into every later
  cycle.

The slice is not touched, and its layout was rebuilt byte-identical to
release 1.1's (DEF ``cb25a1a5...``). Each top was laid out from synthesis
with the flow of release 1.1 (commit fbe7bec) unchanged, at four threads.
Layouts A and C were judged by the sign-off command's size, placement,
routing, electrical, slack and (C only) power groups, ``make
added-cells-gateway``, ``make flat-timing``, ``make coupling-bound-gateway``
and ``make crosstalk-gateway``. B's sign-off run was stopped when its RTL
was changed again, so B has the flow's and flat figures only. No
functional ECO of an earlier layout was made, and no ECO script or patch
of one is left over. Excerpts of the layout tool's logs are in
``tools/logs/gateway_route_15.txt``. Layout C is the one taken forward,
and its figures were recorded in ``runs/signoff.csv``, with the block's
power kept, since a sign-off run of the top alone counts no slice power.

.. image:: gateway_route_15.png
   :width: 600

2 Figures
=========

Slack in ps. The flow's figures are the layout timer's on its own
extraction, the others those of sign-off's timer on sign-off's extraction.
Cell counts are the top's alone, from ``make added-cells-gateway``, in
cells and um2; release 1.1's are those of run release_08.

================================== ============== ============== ============== ==============
Figure                             Release 1.1    A              B              C
================================== ============== ============== ============== ==============
Synthesized cells                  29,483         31,042         -              30,402
Placed cells                       40,736         41,891         -              40,851
Hold cells                         3,458 / 280.9  3,248 / 249.8  -              2,370 / 191.7
Setup repeaters                    2,758 / 236.4  2,638 / 262.5  -              2,782 / 235.7
Setup remaps                       520 / 49.4     407 / 37.3     -              651 / 58.5
Slew and load repair cells         375 / 30.8     225 / 22.2     -              340 / 27.5
Clock tree buffers                 276 / 78.8     407 / 74.6     -              497 / 91.9
Flow setup / hold after the ECO    +30.3 / +12.0  +43.4 / +11.1  +46.7 / +9.5   +42.5 / +11.3
Sign-off setup / hold              +38.2 / +11.6  +42.7 / +9.4   -              +37.1 / +5.8
Flat func, setup SS / hold FF      +18.7 / +4.7   +27.7 / +4.7   +25.1 / +4.7   +31.2 / +4.7
Flat slices_off, setup / hold      +36.1 / +12.0  +29.9 / +10.7  +33.4 / +13.0  +45.7 / +8.9
Flat shift, setup / hold           +223.0 / +4.7  +255.3 / +4.7  +277.1 / +4.7  +199.6 / +4.7
Static bound, setup (SS, x2)       -133.0         -93.0          -              -62.0
Static bound, hold (FF, none)      +2.4           +0.4           -              +1.2
Layout tool's model, setup / hold  -321.4 / -22.3 -183.6 / -38.2 -              -228.0 / -23.4
Clock at SS, mean / skew           421.5 / 26.5   422.7 / 20.7   -              432.9 / 22.8
Hold cells > 40 ps everywhere      1,276 / 110.8  329 / 26.9     -              23 / 1.6
Cell area, sign-off (um2)          6,122.8        6,223.5        -              6,139.7
================================== ============== ============== ============== ==============

In C, global route ended with 15 tracks of overflow on 15 edges, which the
detailed route resolved, and the detailed route and both of the ECO's
reroutes ended with no violation. The ECO removed 216 of 528 slew and load
repair cells as surplus and added or changed 158 cells in its hold round
with switching neighbours. The size, placement, routing, electrical,
slack and power groups passed (19 of 19 electrical and 51 of 51 slack
items). ``make power-x-netlist`` and ``make reset-x-netlist-gateway``
passed on C's synthesized top.

With the slices' figures of release 1.1, both levels in C hold 7,834 hold
cells in 569.3 um2, 10,038 setup repeaters in 984.5 um2 and 460 slew and
load repair cells in 40.3 um2, against release 1.0's 35,294 in 2,777.6,
10,789 in 1,016.6 and 754 in 71.9. The top's hold cells fell by 1,088
against release 1.1, and its clock tree grew by 221 buffers. Neither
change was traced to a cause beyond a new placement of a netlist that
differs in about 900 cells.

Of the top's 4,286 signal pins, 991 moved in C against release 1.1, by a
median of 0.4 um and at most 10.5 um, each on the same edge and within its
constrained stretch: 841 on the north edge (lane data and strobe buses,
AXI controls, ``clk`` and ``rst_n``) and 150 on the south edge (every pin
of core port 7). The order along each edge is kept, but for ``clk`` and
``rst_n``, which share a stretch at the centre without an order, and
changed places. The top's LEF, pin order and supply pin views change with
them.

3 What Was Not Checked
======================

- Drop, DRC, LVS and the other sign-off groups were not run on these
  layouts here. They come with the release run.
- Why the static setup bound moved by 71 ps from release 1.1 to C was not
  traced.
- The flow's figures of B come from its ECO log, and its flat figures from
  ``make flat-timing``; nothing else was read on B.
