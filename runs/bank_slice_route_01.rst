.. =====================================================================
.. bank_slice_route_01.rst
.. Bank slice through clock tree, routing, GDS and views
.. =====================================================================

=========================================================
Run bank_slice_route_01: Clock Tree, Routing and Abstract
=========================================================

1 Run
=====

The slice RTL of commit bf66ae7 was taken from synthesis to GDS, its LEF
abstract and its timing views by
``make gds-bank_slice abstract-bank_slice`` on four threads, and reported by
``make report-place-bank_slice report-cts-bank_slice report-grt-bank_slice
report-final-bank_slice image-final-bank_slice``. Setup is timed at the slow
corner and hold at the slow and fast corners, with 5% OCV, 10% on the SRAMs,
30 ps of setup and 8 ps of hold uncertainty. The routed slice passed the
sign-off groups ``slack`` and ``electrical``.

.. image:: bank_slice_route_01.png
   :width: 200

2 Changes from the Placement Run
================================

The findings of run bank_slice_place_01 were each tried at placement or at
the clock tree, and kept only where the figures bore them out. The following
table gives what was tried and what it gave.

=================================== ========================================
Change                              Outcome
=================================== ========================================
Region holding the write buffers    dropped: the placer keeps every other
north of the SRAM stacks' lower     cell out of a region of any type, so
edge                                8,672 cells were pressed into the 34 um
                                    of rows south of the stacks, and the
                                    scan enable tree lost 290 ps
30% density limit on the rows       dropped: it pushed 114 um2 of core-port
south of the stacks                 cells north, away from their pins, and
                                    the detailed placer refuses a partial
                                    blockage over the taps (DPL-0033)
SRAM clock pins detached for the    dropped: the tree builder already takes
tree and hung on a leaf after it    each SRAM as a sink with a leaf buffer
                                    of its own, at 280 to 298 ps against the
                                    registers' 259 to 300 ps. Hung on a
                                    shared leaf, the four 25 fF pins were
                                    clocked 130 ps late, and on copied leaf
                                    buffers still 55 ps late
Clock wires estimated on M5         kept: tree latency 266 to 287 ps, skew
                                    21 ps, by the tree builder
Constraints read again behind the   kept: port budgets count from the mean
tree, then repair                   register clock arrival
Hold margin of 10 ps                kept, and the routed layout repaired
                                    once more to it on its extraction
Scan ports timed in the layout      added after the first sign-off run
                                    (section 5)
One row between the two SRAMs of a  added: abutted, their M4 obstructions
stack                               left two spacing markers after routing
M6 supply pins for M7               kept as they were: the 0.288 um straps
                                    take the kit's wide M7 to M6 via
=================================== ========================================

The write buffers therefore stand where the placer puts them: of their
724 um2, 229 um2 lie in the column between the stacks, 158 um2 north of it
and 337 um2 south of it. The lane input paths that motivated the region pass
with 31 ps at sign-off.

3 Figures
=========

The following table gives the figures at each stage, in ps and um2. Skew
and insertion delay are taken over every register and SRAM clock pin, each
midway between its early and late arrival, as the port budgets count them.
At global route the routes were made again from the saved database, and the
overflow counts gcell edges over the capacity left after the 25% layer
adjustment, all of which still had free tracks.

======================= ========= ========= ========= =========
Figure                  Placed    Tree      Global    Routed
                                            route
======================= ========= ========= ========= =========
Setup WNS, slow         +53.8     +2.8      -0.8      +6.3
Setup TNS               0         0         -0.8      0
Hold WNS                +1.8      +10.0     +3.9      +10.3
Edges over adjusted     224       -         92        -
capacity
Real overflow           0         -         0         -
Router markers          -         -         -         0
Area, cells and SRAMs   4,837     5,071     5,143     5,143
Utilization             65%       68%       69%       69%
Standard cells          10,124    12,629    13,624    13,638
Skew, slow / fast       -         21 / 21   40 / 36   41 / 28
Mean insertion, slow    -         268       301       275
Mean insertion, fast    -         146       166       150
======================= ========= ========= ========= =========

Of the 13,638 cells, 3,115 are hold buffers, 1,990 of them ahead of scan
inputs, where each flop's output drives the next flop's scan input directly.
No SLVT cell is used. The global route placed its tightest spot (111% of
what detailed routing can fill) in the column between the SRAM stacks, where
every bank's control and data pins face each other, and the detailed router
cleared it in five rounds.

4 Views
=======

The abstract and the three timing views are written from the routed database
in four sessions, one corner in each, from the layout constraints with their
driving cells dropped. The following table lists them, under
``build/bank_slice/results/asap7/bank_slice/base/``.

============================ =================================================
File                         Content
============================ =================================================
``bank_slice.lef``           50.22 x 153.6 um, M1 to M5 blocked, M6 blocked
                             only between its 32 free bands and the supply
                             straps, which stay open as VDD and VSS pins
``bank_slice_slow.lib``      SS, 0.63 V, 100 C
``bank_slice_typical.lib``   TT, 0.70 V
``bank_slice_fast.lib``      FF, 0.77 V
============================ =================================================

A clock-to-output arc (``gw_rq_valid``) starts at 349 ps in the slow view,
245 ps in the typical view and 186 ps in the fast view. The views leave out
the scan ports, which the functional constraints take out of timing.

5 Sign-off
==========

The first run of ``signoff run signoff/bank_slice.toml --only
slack,electrical`` failed on hold::

    fail hold/func/SS: -0.002087 ns (at least 0), gw_axi_data[12] to u_gateway_port.axi_data[12]$_DFF_P_/D
    fail hold/shift/SS: -0.030028 ns (at least 0), scan_in[0] to u_gateway_port.head_data_q[14]$_DFFE_PP_/SI

The scan inputs were out of timing in the layout, so the head of each chain
had no hold repair, and they are now timed at the functional clock. The lane
inputs had met hold with 2.8 ps in the layout, short of its margin, because
hold repaired on estimated wires lost about 7 ps once routed. The routed
layout is now repaired again on its own extraction, which took 14 buffers.
The second run passed::

    PASS  electrical   19 of 19 items passed, 94 s
    PASS  slack        54 of 54 items passed, 94 s
    figures: period_ns=1 setup_slack_ns=0.030795 hold_slack_ns=0.005572

The following table compares the two runs.

=========================== ============== ==============
Figure                      First run      Second run
=========================== ============== ==============
Setup slack, worst mode     +30.1 ps       +30.8 ps
Hold slack, functional      -2.1 ps        +5.6 ps
Hold slack, shift           -30.0 ps       passed
Electrical                  passed         passed
=========================== ============== ==============

6 Limiting Paths
================

Setup at sign-off binds on the gateway-side inputs, which keep 300 ps of
the crossing (``gw_rsp_data[52]`` to its lane register, 31 ps). In the layout
it binds on the registered outputs, which keep 150 ps. The credit return
leaves through a scan flop (78 ps), an inverter (13 ps) and the output
buffer (34 ps), and the clock reaches that flop 31 ps after the reference
register under the 5% derate. Hold binds on the same lane inputs, whose
registers the tree clocks late in the tree to give them setup.

7 Not Run
=========

Only the sign-off groups ``slack`` and ``electrical`` were run. KLayout's
DRC, LVS, the IR check, the power check and the scan shift simulation were
not run, and no equivalence check was made of the routed netlist. The timing
views were read back only for their corners and one arc, and were not yet
used by the top. Every figure through an SRAM rests on the typical-only SRAM
view, with its 10% derate.
