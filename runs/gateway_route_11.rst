.. =====================================================================
.. gateway_route_11.rst
.. Top's placement repair without slew margin; surplus slew cells
.. =====================================================================

================================================================
Run gateway_route_11: Placement Repair Margin and Slew Cells
================================================================

1 Run
=====

The top holds 654 of release 1.1's 774 slew and load repair cells (run
release_05): 261 from the placement's repair, 388 from the global route's
and 5 from the ECO. Both repairs aim 20% under each slew limit
(``SLEW_MARGIN``), a margin set from a correlation of routed wires (run
gateway_signoff_01: sign-off read up to 15% more slew than the flow on
long nets of the north strip). This run tried the placement's repair at
the limit itself, the global route's repair keeping its 20%, since the
placement comes before those wires exist. The slice is release_05's.

The top was laid out by ``make gds-bank_slice gds-gateway`` in a build
folder of its own from commit 20a0297's flow with that change, twice
(the second layout repeated the first cell for cell), and judged by the
sign-off command's slack and electrical groups and ``make flat-timing``.

.. image:: gateway_route_11.png
   :width: 600

2 Figures
=========

============================== ================== ==================
Figure                         release_05         this run
============================== ================== ==================
Placement repair, nets         228                283
Placement repair buffers       342                500
Global route repair buffers    389 in 341 nets    380 in 335 nets
Slew and load repair, final    654 / 52.2 um2     714 / 67.3 um2
Setup repeaters                2,758 / 236.4 um2  2,656 / 253.9 um2
Hold cells                     3,102 / 259.8 um2  2,708 / 213.1 um2
Clock buffers                  276                400
Cell area (um2)                6,123.0            6,071.1
Flow setup / hold after ECO    +29.0 / +10.2      +47.9 / +10.2
Sign-off setup / hold          +38.4 / +6.7       +43.8 / +4.6
Flat func, SS setup            +18.3              +27.3
Flat slices_off, SS setup      +35.3              +36.3
Flat hold, worst (FF)          +4.7               +4.7
============================== ================== ==================

At the limit itself the placement's repair buffered more, not less. Its
log counts 131 nets that meet their limits too narrowly for what routing
may add, 168 slew violations and 227 long wires, against release_05's 212
slew violations and 47 long wires at 20%, and 500 buffers in 283 nets
(excerpts in ``tools/logs/gateway_route_11.txt``).

Without a margin of its own the layout tool keeps one for the wires to
come, and on the top's long nets that guard asks more than the 20%
margin does. The slack and electrical groups passed (51 of 51 and 19 of
19 items). The change did not go into the flow.

3 Slew Cells on the Routed Top
==============================

Each slew and load repair cell of release_05's routed top was taken out
alone, on its ECO database and its extraction, and put back (a trial
undone with its wiring), with the merged net's parasitics estimated by
the layout tool. 448 of the 654 touch no slice pin and no port, and the
box of their merged net lies off every slice. Of these:

- 29 would leave an edge of 71.5 ps or less on the merged net, the mark
  under which the layout tool counts an edge among the hardened slices
  as sharp enough against switching neighbours; 11 of those lie on nets
  that no timed path of the func mode crosses;
- of the 437 on timed nets, 370 would keep the merged net within 20% of
  its 320 ps slew limit, and 354 of them also +72 ps of setup and +20 ps
  of hold at their ends.

Why each was put in was not traced. At the global route the repair
counted 114 nets over its 20% margin, 15 long wires and 549 nets into or
over the slices whose edges it sharpens, which no limit
asks for; at the placement 212, 47 and 32. A merged net within its slew
limit may still be one whose edges the repair sharpened against
crosstalk, which run gateway_crosstalk_01 estimates to be the binding
risk of this layout. Removing cells by slew alone would meet the count
target by slowing such edges, so none was removed.

4 The ECO's Procedures
======================

Commit c4ea029 moved the top ECO stage's steps into procedures of
``flow/common/eco.tcl``. The stage was run again with them on release_05's
routed top and slice (``5_3_fillcell.odb``) on four threads, and wrote a
``5_4_eco.odb`` byte-identical to release_05's (sha256 8088bea8...4036d3a).
Its log differs only in the new line that counts the cells held during
the area recovery (38,659).
