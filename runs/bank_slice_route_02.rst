.. =====================================================================
.. bank_slice_route_02.rst
.. Slice with chains by the tree and hold on the global route
.. =====================================================================

========================================================
Run bank_slice_route_02: Chains by the Tree, Hold Repair
========================================================

1 Run
=====

Release 1.0's slice (run bank_slice_route_01) carried 3,115 hold buffers,
2,397 of them on scan paths (run recovery_01). Every step of a chain that
had a hold buffer ran from one leaf net of the clock tree to another, since
the chains were stitched by location before the tree was built, and 1,862
of the buffered ends still kept more than 20 ps of hold slack at sign-off.
Hold was repaired on placement estimates in the tree stage (2,182 buffers)
and again on the global route (919), where the repair also padded ends that
already met its margin.

Four changes were made, all in the flow's scripts:

- Once the tree is built, each chain is stitched again between its first
  and last flop, which stay with the scan ports. The flops of one leaf net
  follow each other, and the leaf nets come in falling order of their
  clock arrival (in bins of 3 ps, nearest first), so that a scan input is
  clocked no later than the flop that drives it
  (``flow/common/scan.tcl``, ``flow/common/cts_repair.tcl``).
- The tree stage repairs setup alone. Hold is repaired on the global
  route's parasitics, in a hook of that stage that replaces the flow's own
  repair there (``flow/common/grt_repair.tcl``).
- Hold repair may use the delay cells HB1xp67 to HB4xp67, which give up to
  2.6 times a BUFx2's delay at the fast corner for at most 1.4 times its
  area, and mends only the ends that miss its margin. Outside that step the
  delay cells stay barred, since the placement took them as port buffers.
- The margins follow from their correlation with sign-off, measured on
  trial layouts of the same flow (table below). With 8 ps of setup kept in
  hand by hold repair, a port path through two hold buffers read +8.5 ps in
  the layout and +15.3 ps at sign-off; with 24 ps it kept +43.3 ps. Hold
  repaired to 10 ps read +1.5 ps at sign-off at the slow corner, so the
  margin is now 15 ps.

The slice was rebuilt by ``make gds-bank_slice views-bank_slice`` on four
threads (about three minutes from synthesis to GDS). The synthesized
netlist is unchanged.

2 Figures
=========

The following table compares release 1.0's slice with two trial layouts and
this run. Sign-off slack is that of the sign-off command's slack group, in
ps, setup at SS and hold at the worst corner. The trials were laid out in a
separate build folder and are not kept.

================================= ============ ============ ============ ==================
Figure                            route_01     trial, 0/10  trial, 8/15  route_02 (24/15)
================================= ============ ============ ============ ==================
Setup / hold margin (ps)          0 / 10       0 / 10       8 / 15       24 / 15
Hold buffers                      3,115        462          718          683
Setup repeaters (rebuffer)        1,005        -            1,443        907
Remaps, slew and load repair      0 / 1        -            45 / 5       61 / 15
Flow's routed setup / hold        +6.3 / +10.3 +0.2 / +10.1 +8.5 / +9.2  +26.8 / +4.7
Sign-off setup (SS)               +30.8        +25.7        +15.3        +43.3
Sign-off hold (corner)            +5.6         +1.5 (SS)    +9.4 (FF)    +5.3 (FF)
================================= ============ ============ ============ ==================

The hold buffers of this run came in at the global route (597, 22 of them
in its setup pass), in the routed repair (74), and 12 in the setup repair
after the tree. The chains were stitched again over 111, 186, 140 and 123
leaf nets, and 13 buffers and inverters that had served the old steps were
removed. Of the 683 hold cells, 662 are delay cells (413 HB1xp67, 110
HB2xp67, 76 HB3xp67, 63 HB4xp67).

3 What Failed or Was Not Checked
================================

- The routed repair left 80 ends between +4.7 and +15 ps of hold in the
  layout's own timing, because their setup had less than 24 ps to give.
  Sign-off read them at +5.3 ps or more.
- The scan chains are longer in wire: the slice's wire length rose from
  161,209 um to 177,754 um (run bank_slice_record_01). The chains cross
  from leaf to leaf in order of arrival, not by distance alone.
- The hold repair resized 51 input and 2 output port buffers to delay cells.
  These count as port buffers.
