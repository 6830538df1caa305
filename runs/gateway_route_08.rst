.. =====================================================================
.. gateway_route_08.rst
.. Top with chains by the tree, hold on the global route, clamps held
.. =====================================================================

===========================================================
Run gateway_route_08: Chains by the Tree, Hold, Clamps Held
===========================================================

1 Run
=====

Release 1.0's top (run gateway_route_07) carried 10,374 hold buffers. Of
these, 6,451 followed input ports, and at sign-off 6,421 of all hold
buffers sat on chains that kept more than 40 ps of hold slack at the fast
corner in every mode (run recovery_01). The repair had padded ends that
already met its margin, in the tree stage on placement estimates, again
on the global route and again after routing.

The top takes the same flow changes as the slice (run bank_slice_route_02):
chains stitched again by the tree, setup repair alone after the tree, hold
repair on the global route with the delay cells and for misses only, and
24 ps of setup kept in hand by hold repair. It was laid out on the views
of that slice. Two more changes came from the trials below:

- The ECO stage repairs setup to 48 ps instead of 40. Flat timing counts
  the top's inputs from a slice register, which in the trial trees was
  clocked about 20 ps after the top's own reference, and at 40 ps the
  path from ``s_axi_rready`` to the ordering table kept +41.9 ps at
  sign-off but +11.1 ps in flat timing, against the 15 ps required.
- The slices' clamps are held as synthesis made them before the
  placement's setup repair, and a clamp that lies over 20 um from its slice
  pin is first put back beside it (``flow/gateway/place_repair.tcl``).
  In one trial, setup repair rebuilt the clamp of
  ``u_slice_1/core_rdata[8]`` into a gate 159 um from its isolation
  register. In the next, global placement left that clamp over slice 1,
  and legalization put it in the north strip, 162 um away. Both failed
  ``check-floorplan-gateway``. In this run one clamp was put back.

The top was rebuilt by ``make gds-gateway views-gateway`` on four threads
(12 minutes from synthesis to GDS).

.. image:: gateway_route_08.png
   :width: 600

2 Figures
=========

The following table compares release 1.0's top with the trials and this
run, in ps. T1 was laid out on a trial slice with 8 ps of setup in hand;
T2 to T5 and this run on the slice of run bank_slice_route_02. T1 to T4
were laid out in a separate build folder and are not kept. Sign-off slack
is that of the sign-off command's slack group, setup at SS and hold at
the worst corner.

====================== ======== ======== ======== ======== ======== ======== ===========
Figure                 route_07 T1       T2       T3       T4       T5       route_08
====================== ======== ======== ======== ======== ======== ======== ===========
Hold repair setup hand 0        8        8        24       24       24       24
ECO setup margin       40       40       40       40       48       48       48
Clamps held            no       no       no       no       no       yes      yes, 1 back
Hold buffers           10,374   3,195    3,103    3,104    3,104    3,499    2,753
Setup repeaters        2,749    -        3,018    2,934    3,042    2,891    2,948
Flow's setup after ECO +33.7    +36.0    +40.1    +40.0    +44.1    +34.9    +49.7
Sign-off setup (SS)    +39.4    +25.0    +38.4    +41.0    -        -        +42.2
Sign-off hold          +12.0    +9.4     +9.3     +9.2     -        -        +7.9
Flat setup             +21.2    +26.5    +12.1    +11.1    +13.8    +13.6    +34.5
Flat hold              +10.3    +9.3     +4.7     +4.7     +4.7     +4.7     +4.7
Clamp check            passes   -        -        -        fails    fails    passes
====================== ======== ======== ======== ======== ======== ======== ===========

The hold buffers of this run came in after the tree (35, from the setup
repair), at the global route (30 in its setup pass and 2,634 in hold
repair, 1,818 ends), and after routing (405 for 390 ends); the ECO added
none. The ECO raised the flow's setup from +44.6 to +49.7 ps, and its hold
repair kept +9.7 ps.

3 What Failed or Was Not Checked
================================

- Slew and load repair grew on the top: 888 cells (869 ``load_slew``, 16
  ``wire``, 3 ``max_cap``) against 746 in release 1.0, most of them added
  by the placement's repair before the tree (736 buffers in 450 nets,
  against 413 in 236). Its cause was not found.
- The flat reference register moved between trials by 20 ps or more with
  the tree, and flat setup followed it. No step of the flow controls it.
- 853 of the top's 4,372 pins moved along their edge, by 0.4 um (median)
  to 10.4 um, on the same side and in the same order.
