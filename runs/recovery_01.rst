.. =====================================================================
.. recovery_01.rst
.. Cells that placement and repair add to release 1.0
.. =====================================================================

==================================================
Run recovery_01: Cells Added by Placement and Repair
==================================================

1 Run
=====

The layout of release 1.0 (commit be136c0, release run release_02) holds
8,772 synthesized cells in each slice and 29,662 on the top. This record
places every cell that the flow added after synthesis, at both levels, by
kind, by the stage that added it and, for hold buffers, by the start and
the end of the path they delay. It then gives the hold slack that these
paths keep at sign-off, the clock skew along the scan chains and the clock
arrival of the top's port capture registers.

Every figure below was made by ``make added-cells-gateway
added-cells-bank_slice ADDED_FROM=<release build>``, in that order, on the
release run's build folder. The target runs
``scripts/flow/added_cells.tcl`` once for each mode and corner, with one
corner's libraries, sign-off's database (``signoff/LEVEL/layout``), its
extraction of that corner (``signoff/LEVEL/parasitics``) and the mode's
constraints, as the sign-off command loads them. It runs
``scripts/flow/added_stages.tcl`` on every stage database of the level
(``results/asap7/LEVEL/base``), and, for the top,
``scripts/flow/added_flat.tcl`` on both levels read flat, as
``make flat-timing`` reads them. ``scripts/flow/added_cells.py`` then
writes the tables to ``build/added/LEVEL/added_cells.txt``. Each level took
under ten minutes.

The timing sessions run in the open timer. On the same slice at the fast
corner in func, the router's own timer found a different reference
register, +76.8 ps of setup slack and +6.5 ps of hold slack. Sign-off found
+94.4 ps and +6.8 ps, so the router's timer was not used. Every session
gives the same worst slack and reference register as sign-off (section 8).

2 Added Cells by Kind
=====================

A cell is counted as added when its name is not in the synthesized netlist
(``1_2_yosys.v``). Its kind follows from the name that the repair step gave
it, and its stage is the first stage database that holds it. The following
table gives the added cells of one slice and of the top, with their area in
um2.

============================== ============ ============ ============ ============
Kind                           Slice cells  Slice area   Top cells    Top area
============================== ============ ============ ============ ============
Hold buffers (``hold*``)       3,115        244.4        10,374       822.4
Setup repeaters                1,005        93.4         2,749        269.4
(``rebuffer*``, ``split*``)
Setup remaps (``remap*``)      0            0            463          41.3
Slew, load and length repair   1            0.1          746          71.1
(``wire*``, ``max_length*``,
``load_slew*``)
Input port buffers             296          22.5         2,627        156.2
Output port buffers            214          16.0         1,675        149.4
Clock tree buffers             267          55.6         369          83.6
(``clkbuf*``)
Ties                           0            0            1            0.0
**Added standard cells**       **4,898**    **432.0**    **19,004**   **1,593.4**
Taps and end caps              1,248        36.4         3,653        106.5
Fill                           7,801        162.5        24,669       519.8
Decaps                         9,308        1,667.2      50,495       12,111.1
============================== ============ ============ ============ ============

The slice keeps 8,744 of its synthesized cells and the top 29,223, so repair
removed 28 and 439 (the top's by remapping). The layouts hold 13,638 and
48,218 standard cells without taps, fill and decaps. Both levels together
carry 8 x 4,898 + 19,004 = 58,188 added cells, of which 8 x 3,115 +
10,374 = 35,294 are hold buffers (2,864 um2).

The following table gives the stage that first holds each kind.

============================== ================================= =================================
Kind                           Slice                             Top
============================== ================================= =================================
Hold buffers                   clock tree 2,182, global route    clock tree 4,582, global route
                               919, detailed route 14            4,589, detailed route 1,002,
                                                                 ECO 201
Setup repeaters                global placement 671, clock       global placement 2,137, detailed
                               tree 209, global route 125        placement 364, clock tree 38,
                                                                 global route 210
Setup remaps                   none                              detailed placement 336, clock
                                                                 tree 84, global route 43
Slew, load and length repair   placement repair 1                placement repair 303, global
                                                                 route 442, ECO 1
Port buffers                   global placement                  global placement, ECO 2
Clock tree buffers             clock tree                        clock tree
============================== ================================= =================================

The stage logs agree within a few cells where they count the same thing:
``Inserted N hold buffers`` sums to 3,122 in the slice and 10,379 on the top,
and the clock tree reports 267 and 369 clock buffers. The logs give 355
input port buffers in the slice, of which timing repair later removed 59.
They count no setup repeater of global placement, whose timing-driven
repair reports area only, so the 671 and 2,137 above come from the stage
databases alone.

3 Hold Buffers by Start and End
===============================

Hold buffers are followed from each buffer whose input is not a hold
buffer, through every buffer after it, to the pins they drive. The start is
found back through every buffer (a port buffer or repeater can split one
chain in two): an input port, a register, a scan output when the chain ends
at a scan input, an SRAM output, a slice output, a slice output through its
clamp gate, or other logic, named by what feeds it within four gates. The
following table gives the top's chains by class, with their cells and area
in um2.

=========================================== ================= ======= ======= =======
Start                                       End               Chains  Cells   Area
=========================================== ================= ======= ======= =======
Input port                                  register D        1,286   5,653   459.3
Input port                                  slice input pin   719     784     49.1
Input port                                  logic or SI       8       14      1.1
Scan output                                 scan input SI     698     1,038   74.7
Register                                    logic             621     931     71.4
Register                                    several ends      5       23      1.8
Slice output                                clamp gate        157     365     31.8
Slice output through clamp                  output port       107     375     32.1
Slice output through clamp                  logic             63      117     10.0
Logic after input ports, registers and      register D        506     826     72.2
slice outputs (read and write data muxes)
Logic after registers                       output port       99      101     7.5
Other logic                                 register D or     98      147     11.3
                                            logic
=========================================== ================= ======= ======= =======

By start, 6,451 top hold buffers (509.5 um2) follow input ports
(``rsp_data`` 2,407, ``s_axi_wdata`` 2,391, ``core_wdata`` 630, the
strobes 592), 954 follow top registers, 1,038 sit on scan paths, 857 follow
slice outputs (365 ahead of the clamp gate, 492 after it) and 1,074 follow
mixed logic. No top hold buffer follows an SRAM.

The following table gives the same for one slice.

=========================================== ================= ======= ======= =======
Start                                       End               Chains  Cells   Area
=========================================== ================= ======= ======= =======
Scan output                                 scan input SI     2,229   2,397   183.7
Input port                                  register D        237     510     44.1
Input port                                  logic, SI or      34      77      6.6
                                            several ends
Register                                    register D or     58      86      6.7
                                            others
Logic after ports or registers              register D,       38      45      3.6
                                            logic or SRAM
=========================================== ================= ======= ======= =======

In the slice, 77% of the hold buffers sit on scan paths. Its input ports
take 587, mostly ``core_wdata`` (296), ``gw_axi_data`` (68) and
``gw_rsp_data`` (67).

4 Hold Slack Kept at Sign-off
=============================

Each chain is given the worst hold slack through any of its buffers, which
is the worst over every path the chain delays. The following table gives
the distribution at FF over func, slices_off and shift at sign-off, as
chains / cells in each band, and the cells and area of the chains that keep
more than 20 ps and more than 40 ps.

============================ ======= ======= ========== ========== ========== ============== ==============
Level and class              0-10    10-20   20-40      40-60      60 and up  Over 20 ps     Over 40 ps
============================ ======= ======= ========== ========== ========== ============== ==============
Top, all                     0/0     10/13   1953/3940  717/2886   1687/3535  10,361 / 821.4 6,421 / 519.6
Top, input port to register  0/0     3/6     659/2534   531/2503   93/610     5,647 / 458.8  3,113 / 247.3
Top, scan                    0/0     7/7     557/603    105/277    29/151     1,031 / 74.3   428 / 34.5
Top, slice outputs           0/0     0/0     0/0        13/13      314/844    857 / 73.9     857 / 73.9
Slice, all                   4/7     997/1244 1586/1854 9/10       0/0        1,862 / 144.3  10 / 0.7
Slice, scan                  1/1     833/864 1395/1532  0/0        0/0        1,530 / 116.3  0 / 0
============================ ======= ======= ========== ========== ========== ============== ==============

No chain is below 0 ps and none of the top's is below 10 ps. Adding the
slow corner of the three modes changes no band. Flat timing counts the
top's inputs from a reference register in a slice, about 76 ps earlier at
SS, so the surplus must also hold there. Taken over sign-off and flat
timing, both corners and all three modes, the top keeps 10,361 cells
(821.4 um2) above 20 ps and 6,348 (514.0 um2) above 40 ps, and its input
port chains 5,647 and 3,046. Flat timing lowers 2,847 of the top's 4,367
chains, by at most 36.9 ps, and 457 of the slice's 2,596, by at most 7.8 ps.

These figures bound the surplus of a chain, not the cells that can go. A
chain's slack falls by each removed buffer's own delay, which was not
measured, and the 8 ps hold uncertainty is already inside the slack.

5 Scan Chains
=============

Each scan input is followed back through buffers to the flop that drives
it. The skew of the pair is the capture flop's clock arrival less the
launch flop's, each midway between early and late. The following table
gives the skew of every pair on ``clk`` and where the hold buffers on scan
inputs sit.

================== ======= =============== ========= ============== ==============
Level, corner      Pairs   Skew min to     Pairs     SI hold        SI hold
                           max (ps)        above 0   buffers, skew  buffers, skew
                                                     above 0        0 or below
================== ======= =============== ========= ============== ==============
Slice, SS          3,560   -25.3 to +26.7  1,784     1,528          927
Slice, FF          3,560   -22.1 to +22.2  1,765     1,522          933
Top, SS            8,868   -27.9 to +28.1  4,343     595            466
Top, FF            8,868   -16.2 to +15.4  4,365     705            356
================== ======= =============== ========= ============== ==============

The median skew is 0 ps at both levels. In the slice, 423 of the 3,560
pairs share a clock tree leaf buffer and none of them carries a hold
buffer, so every one of the slice's 2,260 buffered pairs spans two leaves.
On the top 4,852 of 8,932 pairs share a leaf, and of its 703 buffered pairs
one shares a leaf. Between 34% and 44% of the scan hold buffers sit where
the skew is 0 or negative, so a leaf-ordered chain removes the skew-driven share but
not the hold time of the scan flop over a direct Q to SI connection.

6 Clock Tree
============

The following table gives the registers' clock arrival on ``clk``, midway
between early and late, in ps, from the sign-off extraction of each
corner.

============ ========== ======= ======= ======= =======
Level        Corner     Sinks   Mean    Min     Max
============ ========== ======= ======= ======= =======
Slice        SS         3,564   272.1   258.1   296.2
Slice        TT         3,564   193.8   181.4   213.4
Slice        FF         3,564   150.1   138.4   166.8
Top          SS         8,875   452.8   436.7   466.2
Top          TT         8,875   320.4   312.3   334.1
Top          FF         8,875   245.2   237.4   258.6
============ ========== ======= ======= ======= =======

The skew is 38.1, 32.1 and 28.4 ps in the slice and 29.5, 21.8 and
21.2 ps on the top (SS, TT, FF). The slice's SRAM clock pins arrive at
265.0 to 287.3 ps at SS, inside the registers' range. The top's eight slice
clock pins arrive at 163.9 to 184.0 ps at SS.

7 Port Capture Registers
========================

The top's port budgets count from the register at the mean clock arrival,
which sign-off chooses at each corner:
``u_axi_ingress.u_w.stage_data_q[577]`` at SS (early 420.1, late 485.6 ps),
``u_response_ingress.entry_q[1039]`` at TT and ``u_ordering.ready_tag_q[64]``
at FF. The capture registers are those that the ports reach through logic
alone. The following table gives their clock arrival less the reference's,
both midway, in ps.

======================== ========== =============== =============== ===============
Group                    Registers  SS              TT              FF
======================== ========== =============== =============== ===============
``s_axi_*``              819        -8.6 to +12.5   -8.0 to +12.8   -7.4 to +12.4
``rsp_*``                746        -8.7 to +12.1   -8.0 to +12.4   -7.5 to +12.1
``s_axi_*`` under 60 ps  40         -6.6 to +12.5   -               -
setup at SS
``rsp_*`` under 60 ps    130        -1.5 to +12.1   -               -
setup at SS
======================== ========== =============== =============== ===============

The ``core_*`` inputs have no capture register on the top, since they
reach the slices through buffers alone. The setup-critical capture
registers are therefore not early on the tree. Their early arrival, which
setup captures on, lies 54.5 to 72.7 ps before the reference's late
arrival, which the input budget counts from. That gap is the reference's
own early to late spread of 65.5 ps (the 5% derate on a 453 ps tree) and
is what run gateway_route_06 saw as capture registers 57 to 73 ps before
the reference. Moving the capture clocks later can win at most the 8.6 ps
by which the earliest sit before the reference.

8 Checks
========

Every session gives the worst slack and reference register of sign-off,
which the following table compares, in ps.

==================== ============== ============== ===========================
Session              Setup          Hold           Sign-off of release_02
==================== ============== ============== ===========================
Slice, func, SS      +30.80         +5.57          +30.8 / +5.6
Slice, func, FF      +94.39         +6.79          +94.39 / +6.79
Top, func, SS        +39.40         +32.67         +39.4 setup
Top, func, FF        +214.34        +11.98         +214.34 / +11.98
Flat, func, SS       +21.24         +29.18         +21.2 / +29.2
Flat, func, FF       +204.76        +10.26         +204.8 / +10.3
==================== ============== ============== ===========================

The flat sessions give the release run's six flat figures
(``build/flat``) to 0.1 ps in every mode.

9 Not Run
=========

The delay of each hold buffer, and therefore how many buffers a chain's
surplus would remove, was not measured. Hold at SS was taken for the hold
slack bands, and TT only for the clock arrivals. Skew along chain 39, on
``apb_clk``, was not measured. The scan pairs were found by tracing the
routed netlist, not from the flow's scan definition. Setup slack through
each chain at SS is in the generated tables and was not reviewed here.
