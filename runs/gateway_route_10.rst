.. =====================================================================
.. gateway_route_10.rst
.. Area recovery of the top's added cells in its ECO stage
.. =====================================================================

==================================================
Run gateway_route_10: Area Recovery in the Top ECO
==================================================

1 Run
=====

Release 1.1 (release run release_04, layout gateway_route_09) carried
10,002 setup repeaters in 1,033.8 um2 over both levels, 1.7% more area
than release 1.0's 1,016.6 um2, though 7% fewer cells. The slice's share
had not moved (93.6 against 93.4 um2 a slice); the top's had grown from
269.4 to 285.0 um2 with one cell fewer. The top's repeaters were counted
in each stage database of release_04's build by their names
(``rebuffer``, ``split``):

================= ======= =========== ============== ==========
Stage             Cells   Area (um2)  Slew repair    Rebuilt
================= ======= =========== ============== ==========
3_3_place_gp      2,731   274.0       0              0
3_5_place_dp      2,800   255.0       317 / 36.8     301 / 26.7
4_1_cts           2,680   250.7       261 / 28.9     517 / 49.0
5_1_grt           2,678   280.1       649 / 66.0     520 / 50.5
5_4_eco           2,746   285.0       654 / 66.5     520 / 50.2
================= ======= =========== ============== ==========

The global route's setup repair sized the repeaters up by 29.4 um2 on
estimated wires, and the ECO's repair to its 48 ps margin (753 cells up,
68 buffers) added 4.9 um2. Many of these cells sit on paths that keep far
more slack once routed. The ECO (``flow/gateway/eco.tcl``) therefore now
recovers area after its setup repair: the setup repeaters, the slew and
load repair and the gates that repair rebuilt are sized down or given the
higher threshold where their paths keep slack beyond a margin, with every
other cell held (``dont_touch`` for the step); slew is then repaired only
where a net breaks its limit. Commit b177baf.

The margin was set from trials on release_04's routed top, timed on the
flow's own extraction:

- At the ECO's 48 ps margin the recovery took the repeaters to 227.3 um2
  and the slew repair to 50.5 um2 with the worst slack unchanged (+29.2
  ps setup, +10.2 ps hold). In the whole flow, though, the nets of the
  2,550 changed cells are routed again, and some came out longer: a path
  through ``load_slew7853`` fell from +103 ps (release_04) to +28.3 ps in
  the flow's timer and +24.0 ps at sign-off, its net grown from 21.7 to
  31.4 fF. The top's setup target is +30 ps.
- A repair to the slew margin after the recovery found no net over its
  limit, but buffered 8 nets into the slices for sharper edges, which no
  limit asks for; one of them put 56 ps on ``core_ready[1]`` (+20.8 ps
  after routing). The ECO now repairs slew after the recovery only where
  a pin breaks its limit, as it does before its setup repair.
- Margins of 60, 72 and 90 ps recovered nearly as much (repeaters 228.0,
  233.1 and 232.9 um2). The recovery keeps 72 ps: the ECO's 48 ps and the
  24 ps that the layout keeps in hand for routing
  (``LAYOUT_SETUP_MARGIN``).

The slice is that of release_04 (``6_final.def`` byte-identical), and
the top was rebuilt from synthesis with it, in a build folder of its own,
by ``make gds-bank_slice gds-gateway views-gateway image-final-gateway``
on four threads (about 5 minutes). It was judged by the sign-off
command's slack and electrical groups (``signoff run
signoff/gateway.toml --only slack,electrical -j 4``, 6 minutes), by
``make flat-timing``, and by counting the cells by name in the final
database.

.. image:: gateway_route_10.png
   :width: 600

2 Figures
=========

Cells and area in um2, by the names that each repair gives; slack in ps.

============================== ================== ==================
Figure                         route_09           this run
============================== ================== ==================
Setup repeaters, top           2,746 / 285.0      2,758 / 236.4
Slew and load repair, top      654 / 66.5         654 / 52.2
Rebuilt gates, top             520 / 50.2         520 / 49.4
Hold cells, top                3,102 / 259.8      3,102 / 259.8
ECO: cells resized             1,375              1,375 and 2,389
ECO: nets routed again         4,196              6,757
Flow's setup after the ECO     +29.2              +29.0
Flow's hold after the ECO      +10.2              +10.2
Sign-off setup (SS)            +38.7              +38.4
Sign-off hold                  +6.2               +6.7
Flat func slow                 +17.2 / +16.4      +18.3 / +16.4
Flat func fast                 +198.1 / +4.7      +195.3 / +4.7
Flat slices_off slow           +29.9 / +20.4      +35.3 / +20.5
Flat slices_off fast           +213.5 / +9.2      +211.0 / +8.9
Flat shift slow                +239.5 / +16.4     +215.8 / +16.4
Flat shift fast                +610.8 / +4.7      +602.7 / +4.7
============================== ================== ==================

The recovery resized 2,389 cells (1,536 down, 294 up, 559 to the higher
threshold) and inserted 10 buffers. Its worst setup path after routing
is again one of the AXI ingress's stage registers, which the setup
repair cannot bring to its margin. Both levels together now hold 10,014
setup repeaters in 985.2 um2 (release 1.0: 10,789 in 1,016.6 um2), and
774 slew and load repair cells in 65.0 um2 (754 in 71.9 um2). The
electrical group passed (19 of 19 items), and the slack group passed
in every mode and corner (51 of 51). The detailed route of the ECO ended
with no violations. The top's LEF, pin order, grid and bump map came
out byte-identical to release_04's; its supply pin count of cells rose
from 121,630 to 122,504, and ``views/gateway/supply_pins.csv`` was
renewed from this run.

3 What Failed or Was Not Checked
================================

- Slew and load repair stays at 774 cells over both levels against 754
  in release 1.0: the count is unchanged, since the recovery resizes and
  removes nothing. Four orders of the slice's scan chains were tried
  on the slice alone, to cut its 15 slew cells (six of them on scan
  links of 46 to 112 um made by the chain order of the clock tree). The
  first two were laid out in build folders of their own; all four were
  also timed on release_04's slice after its tree (links and scan
  inputs under 15 ps of hold there: 24,223 um and 326 as released):

  - A walk from flop to flop, each step to the nearest flop that rises at
    most 3 ps in clock arrival: the slice's scan links fell from 24,223
    to 9,513 um and its slew cells from 15 to 2, but its hold cells rose
    from 683 to 2,223 and its repeaters from 907 to 1,181 (101.8 um2).
    Scan inputs whose step rises at all, or whose link shortens, fall
    under the 15 ps hold margin.
  - The chains' flops shared out anew by clock arrival, each chain
    taking one band of leaf nets, in the order of the tree within each
    chain: on release_04's tree links of 16,910 um, 62 over 30 um (126
    as released) and 137 scan inputs under 15 ps; laid out, 17,587 um
    of links, hold cells 435 and slew cells 6 a slice, but the global route's setup repair then
    took buffering where release_04's took sizing, and the repeaters
    rose from 907 to 1,431 a slice (119.6 um2); recovered on the routed
    slice they came to 95.1 um2, but their count stays far above the
    target.
  - Leaves of each arrival bin swept along the chain's long side, and,
    apart, single flops moved off links over 45 um: the links stayed at
    24,624 and 24,019 um and the longest at 143.5 um. Of the 66 links
    over 40 um as released, 33 lie within one leaf net, whose flops
    spread over up to 70 um, and the rest between leaves.

  None of these went into the flow; the count stays open.
- The router's timer warns of pins among the hardened slices whose
  edges, over 71.5 ps, leave their nets open to switching neighbours
  (crosstalk): 17,980 pins after the recovery against 8,748 before it,
  since smaller drivers give slower edges. The sign-off command has no
  crosstalk or noise analysis, and no slew limit was broken; the worst
  such edge fell from 124.2 to 122.4 ps. The crosstalk that these edges
  allow was not analysed.
- Power, drop, DRC, LVS and the other sign-off groups were not run on
  this layout here; they come with the release run.
