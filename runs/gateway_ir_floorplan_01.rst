.. =====================================================================
.. gateway_ir_floorplan_01.rst
.. Grid-only static drop of the top at the floorplan
.. =====================================================================

===================================================
Run gateway_ir_floorplan_01: Grid-Only Static Drop
===================================================

1 Run
=====

The top's supply grid was built on its floorplan and its static drop solved
from the bumps by ``make ir-gateway``, which runs the script
``flow/gateway/ir_grid.tcl`` on the floorplan database. The run sees the
eight placed slices and the grid. The top's own cells are not placed at the
floorplan, so VDD was solved only once they were, in run gateway_place_01.
The steps of section 2 ran on a first outline of 459.3 x 183.9 um, built from
a trial synthesis of the top without its ordering table, whose RTL was not
yet written. The slices and the grid, which alone decide VDD_SW and VSS
here, do not depend on it. Section 3 gives the run on the final outline of
472.3 x 189.0 um, built from the complete top.

Currents are those of the peak workload at the upper end of the
specification's estimate (section 6.4), shared by cell count. Every figure
below is an estimate, and the SRAM share doubly so, because the SRAM model is
typical-only and abstract. The following table gives them.

=================== ================= ===================================
Load                Power (estimate)  Drawn from
=================== ================= ===================================
Each slice          23.3 mW           VDD_SW: 4 SRAMs at 3.0 mW and
                                      11.3 mW of logic
Top cells           9.7 mW            VDD, spread by cell area
All                 196 mW            VSS
=================== ================= ===================================

The supply is 0.70 V. The kit's LEF gives no resistance, so metals take the
platform's ohms per um at their least width, cuts the platform's ohms a cut,
and M8, M9, V7 and V8 the values of the layers below them. Each bump feeds
the straps of its net under its 16 um pad. The top's share of the drop is
2.0% (specification, section 6.5).

2 Changes
=========

The first grid put the bump columns centred on the die over evenly spaced
slices (7.668 um channels), with M8 straps of 1.6 um. Three columns then had
pads that reached into a channel, so slices 3 and 4 had no VDD_SW bump and
drew their current along M8 from columns 70 um away. The following table
gives the worst drop of each step that followed.

=============================================== ========= ========
Grid and map                                    VDD_SW    VSS
=============================================== ========= ========
Even channels, M8 straps 1.6 um at 6.4 um       4.17%     1.55%
M8 straps 2.0 um (the layer's widest) at 6.0 um 3.45%     1.35%
Columns beside the gap take VDD_SW at each row  3.04%     1.40%
Slices spaced to put seven under a column       1.96%     1.58%
=============================================== ========= ========

With 50.22 um slices, 5 to 12 um channels and a 50 um bump pitch, no row
of eight slices can put a whole pad column over every slice: the column
drifts 5.2 um or more against the slices at each step, and a skipped column
needs a channel of over 12 um. The channels are therefore 5.508 um, and
10.692 um between slices 4 and 5, and the bump grid is shifted to put a
column over seven slices. Only slice 4 then draws its VDD_SW along M8, from
both sides.

3 Result
========

The final map, by row (y) and column (x) in um, is given in the following
table. It has 14 VDD_SW, 14 VSS and 8 VDD bumps.

======== ======= ======= ======= ======= ======= ======= ======= ======= =======
y        38.75   88.75   138.75  188.75  238.75  288.75  338.75  388.75  438.75
======== ======= ======= ======= ======= ======= ======= ======= ======= =======
175.62   VDD     VSS     VDD     VSS     VDD     VSS     VDD     VSS     VDD
125.62   VDD_SW  VSS     VDD_SW  VDD_SW  VDD     VSS     VDD_SW  VSS     VDD_SW
75.62    VSS     VDD_SW  VSS     VDD_SW  VSS     VDD     VDD_SW  VDD_SW  VSS
25.62    VDD_SW  VSS     VDD_SW  VDD_SW  VDD     VSS     VDD_SW  VSS     VDD_SW
======== ======= ======= ======= ======= ======= ======= ======= ======= =======

On the final outline VDD_SW dropped 1.92% and VSS 1.62%. The following
table gives the drop at each slice's pins on VDD_SW.

======= ====== ====== ====== ====== ====== ====== ====== ======
Slice   0      1      2      3      4      5      6      7
======= ====== ====== ====== ====== ====== ====== ====== ======
Drop    0.98%  1.16%  0.94%  1.51%  1.92%  1.66%  1.19%  1.05%
======= ====== ====== ====== ====== ====== ====== ====== ======

After the placement of run gateway_place_01, VDD dropped 0.45%, VDD_SW
1.92% and VSS 1.64%. The straps that these figures fix are listed in the following table.

====== ===================================== ==================================
Layer  Straps                                Nets
====== ===================================== ==================================
M7     0.288 um, 2.4 um pitch over slices    VDD_SW and VSS, onto the slices'
       0.288 um, 4.8 um pitch in the strips  M6 pins; VDD and VSS
M8     2.0 um, 6.0 um pitch over the row     VDD_SW and VSS
       1.6 um, 6.4 um pitch over the strips  VDD and VSS
M9     1.6 um, 5 um apart, 25 um period      VDD, VDD_SW, VSS, VDD_SW, VSS
====== ===================================== ==================================

4 Not Run
=========

VDD_SW meets the top's 2.0% with 0.08% to spare, at the upper estimate of
logic power, so the margin rests on that estimate. The drop inside the
slices (their own 0.4%) was not solved here, and the sign-off IR check,
which takes the workload's real power and sources of its own configuration,
was not run. No current density was checked.
