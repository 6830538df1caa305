.. =====================================================================
.. release_05.rst
.. The release run of commit 43b2b82, release 1.1
.. =====================================================================

===================================
Run release_05: Release Run of 1.1
===================================

1 Run
=====

Run release_05 is ``make release`` from a fresh clone of commit 43b2b82
into an empty build folder, beside the locked limits so that the ``lock``
check compares them. Against release run release_04 (commit f62ca05) the
commit changes the top's ECO stage alone: it recovers the area of the
cells that placement and repair added (commit b177baf, run
gateway_route_10). The RTL, testbench, constraints, slice flow and every
other layout setting are those of f62ca05. The run started at 15:10 and
ended at 16:51 (1 hour 41 minutes), with make's exit status 2, because
one own check failed (section 3).

============================= ================= ==============================
Step                          Time              Result
============================= ================= ==============================
Rebuild of both levels        15:10 to 15:15    both levels to GDS and views
Slice, bank_slice_signoff_08  15:15 to 15:28    SIGNOFF PASS, 29 passed
Top, gateway_signoff_06       15:28 to 16:34    SIGNOFF PASS, 32 passed
Hand-off and own checks       16:34 to 16:51    views and manifest written;
                                                18 of 19 own checks passed
============================= ================= ==============================

The verdict lines were the following.

::

   SIGNOFF PASS bank_slice: 29 passed; not applicable: frozen, antenna, levels, goals, faults
   SIGNOFF PASS gateway: 32 passed; not applicable: frozen, antenna

The manifest (``views/MANIFEST.txt``) names commit 43b2b82 and the two runs
as follows, and lists the same 49 files as in release_04::

   bank_slice  SIGNOFF PASS  29 of 34  release  2026-12-21 15:15:57 UTC  this  328694a5daa6d308eb4bdfeb22bdd6d73fa48d04c85a4c65106190367ba9a898
   gateway     SIGNOFF PASS  32 of 34  release  2026-12-21 15:28:47 UTC  this  0c7836c713e51f6a121e194cf58ffe1f13d24e1e5a39659058c32dd697d2c474

The slice's routed DEF, GDS and SPEF handed over are byte-identical to
those of release_04. The top's routed DEF is that of run gateway_route_10
apart from its date line; its LEF, pin order, grid and bump map are
byte-identical to release_04's, and its supply pin view is that of run
gateway_route_10.

.. image:: gateway_route_10.png
   :width: 600

2 Release 1.0 Against 1.1
=========================

Release 1.0 is run release_02 (commit be136c0), with its added cells from
run recovery_01, as in the record of release_04. Release 1.1's added
cells come from ``make added-cells-LEVEL`` in this run's folder, on its
layouts and sign-off extraction.

2.1 Added cells by kind
-----------------------

Cells and area in um2. The slice is unchanged from release_04; the top
changed in its ECO stage alone.

=============================== ================ ================ ================== ==================
Kind                            Slice 1.0        Slice 1.1        Top 1.0            Top 1.1
=============================== ================ ================ ================== ==================
Hold buffers                    3,115 / 244.4    683 / 47.2       10,374 / 822.4     3,102 / 259.8
Setup repeaters                 1,005 / 93.4     907 / 93.6       2,749 / 269.4      2,758 / 236.4
Setup remaps                    0 / 0            61 / 5.8         463 / 41.3         520 / 49.4
Slew, load and length repair    1 / 0.1          15 / 1.6         746 / 71.1         654 / 52.2
Input port buffers              296 / 22.5       295 / 21.7       2,627 / 156.2      2,643 / 166.2
Output port buffers             214 / 16.0       214 / 19.6       1,675 / 149.4      1,675 / 132.8
Clock tree buffers              267 / 55.6       267 / 55.6       369 / 83.6         276 / 78.8
Ties                            0 / 0            0 / 0            1 / 0.0            1 / 0.0
**Added standard cells**        4,898 / 432.0    2,442 / 245.0    19,004 / 1,593.4   11,629 / 975.6
Placed cells                    13,638           11,138           48,219             40,659
=============================== ================ ================ ================== ==================

=============================== ================== ================== ================== ==================== =======
Kind, both levels               1.0                1.1, release_04    1.1, this run      this run against 1.0 Target
=============================== ================== ================== ================== ==================== =======
Hold buffers                    35,294 / 2,777.6   8,566 / 637.4      8,566 / 637.4      24.3% / 22.9%        <= 50%
Setup repeaters                 10,789 / 1,016.6   10,002 / 1,033.8   10,014 / 985.2     92.8% / 96.9%        <= 100%
Slew, load and length repair    754 / 71.9         774 / 79.3         774 / 65.0         102.7% / 90.4%       <= 100%
Setup remaps                    463 / 41.3         1,008 / 96.6       1,008 / 95.8       -                    none
Port and clock buffers          10,887 / 1,142.0   10,802 / 1,153.0   10,802 / 1,153.0   left out             none
**Added standard cells**        58,188 / 5,049.4   31,153 / 2,999.5   31,165 / 2,935.6   53.6% / 58.1%        none
Placed cells                    157,323            129,751            129,763            82.5%                none
=============================== ================== ================== ================== ==================== =======

The hold target is met in count and area, and the setup repeaters now
meet theirs in both: the ECO's recovery took the top's repeaters from
285.0 to 236.4 um2. Slew and load repair meets its target in area (65.0
against 71.9 um2) but not in count: 774 cells against 754, as in
release_04, since the recovery resizes and removes nothing. The top's
fell from 746 to 654 (run gateway_route_09); each slice's rose from 1 to
15. The nets of eight of the slice's 15 were traced, by script, in
release 1.0's slice rebuilt from be136c0 in a build folder of its own:
seven of them were split there by setup repeaters (for example
``rebuffer4226`` before ``u_gateway_port.rsp_data[5]``, ``rebuffer4293``
before ``_10915_``) or driven by a cell one size larger, where 1.1 has a
smaller driver and a slew buffer; the eighth carried 1.0's one slew
buffer. The other seven were not traced. Per slice, setup repeaters and slew cells together fell from
1,006 to 922. Six of the 15 feed scan inputs over links that the chain
order by the clock tree made long; four other chain orders were tried
(run gateway_route_10) and each cost more hold or repeater cells than it
saved.

2.2 Clock tree
--------------

The registers' clock arrival on ``clk``, mean and spread (maximum less
minimum) of the midway arrival, in ps, from ``make added-cells-LEVEL``
(table 9 of its output) on each release's layout.

============ ======= =============== =============== ===============
Level        Corner  1.0             1.1, release_04 1.1, this run
============ ======= =============== =============== ===============
Slice        SS      272.1 / 38.1    273.1 / 33.7    273.1 / 33.7
Slice        TT      193.8 / 32.1    194.7 / 32.9    194.7 / 32.9
Slice        FF      150.1 / 28.4    150.7 / 32.7    150.7 / 32.7
Top          SS      452.8 / 29.5    423.2 / 26.4    421.4 / 26.3
Top          TT      320.4 / 21.8    301.2 / 17.5    299.9 / 16.7
Top          FF      245.2 / 21.2    231.7 / 20.8    230.6 / 20.1
============ ======= =============== =============== ===============

The slice's figures are those of release_04, whose slice this is. The
top's tree is built as in release_04; its arrivals moved by up to 1.8 ps
with the ECO's routing.

2.3 Power at the peak workload
------------------------------

The testbench's peak workload (``test=workload``) at TT in ``func``, every
SRAM at 3.0 mW, in mW, as the sign-off power report splits it. The block
counts each slice at its own run's figure, as macro power. Estimates.

========================= ========== ========== ============ ============ ============
Figure                    Slice 1.0  Slice 1.1  Top own 1.0  Top own,     Top own,
                                                             release_04   this run
========================= ========== ========== ============ ============ ============
Total                     28.32      28.27      24.29        23.30        23.04
Internal                  12.95      12.84      15.89        14.99        14.79
Switching                 2.85       2.91       8.39         8.30         8.24
Leakage                   0.52       0.52       0.013        0.012        0.011
Clock                     0.84       0.84       4.98         4.87         4.87
Sequential                1.76       1.84       12.24        12.21        12.22
Combinational             2.65       2.52       7.07         6.22         5.96
Macro (SRAMs)             23.07      23.08      -            -            -
========================= ========== ========== ============ ============ ============

The block drew 250.8 mW in release 1.0, 249.5 mW in release_04 and 249.2
mW in this run (eight slices at 28.27 mW and the top's 23.04 mW).

2.4 Sign-off timing
-------------------

Setup at SS and hold at the worst corner, in ps, per mode. The slice's
figures equal those of release_04.

================ ================== ================== ================== ================== ==================
Mode             Slice 1.0          Slice 1.1          Top 1.0            Top, release_04    Top, this run
================ ================== ================== ================== ================== ==================
func             +30.8 / +5.6       +43.3 / +5.3       +39.4 / +12.0      +38.7 / +6.2       +38.4 / +6.7
slices_off       +30.8 / +5.6       +43.3 / +5.3       +39.4 / +12.0      +38.7 / +6.2       +38.4 / +6.7
shift            +5,332.1 / +5.6    +5,320.1 / +5.3    +198.5 / +12.0     +252.8 / +6.2      +228.8 / +6.7
================ ================== ================== ================== ================== ==================

Flat timing of both levels (``make flat-timing``), setup at SS and hold at
FF, in ps:

================ ================== ================== ==================
Mode             1.0 (release_02)   1.1, release_04    1.1, this run
================ ================== ================== ==================
func             +21.2 / +10.3      +17.2 / +4.7       +18.3 / +4.7
slices_off       +32.0 / +12.2      +29.9 / +9.2       +35.3 / +8.9
shift            +165.7 / +10.3     +239.5 / +4.7      +215.8 / +4.7
================ ================== ================== ==================

2.5 Drop, Vt and floorplan
--------------------------

=============================== ================== ================== ==================
Figure                          1.0                1.1, release_04    1.1, this run
=============================== ================== ================== ==================
Slice drop, VDD / VSS           0.27% / 0.27%      0.27% / 0.27%      0.27% / 0.27%
Top drop, VDD                   1.52%              1.70%              1.68%
Top drop, VDD_SW / VSS          0.93% / 0.96%      0.93% / 0.96%      0.93% / 0.96%
Sums with the slice, VDD_SW     1.20% / 1.23%      1.20% / 1.23%      1.20% / 1.23%
and VSS (limit 2.4%)
SLVT share, both levels         0.0%               0.0%               0.0%
LVT share, top                  not read           15.4%              14.6%
Outline                         89,262 um2, 2.50:1 89,262 um2, 2.50:1 89,262 um2, 2.50:1
Channels between slices         4.212 um           4.212 um           4.212 um
Farthest clamp from its         28.6 um            28.2 um            28.2 um
isolation register (40 um)
=============================== ================== ================== ==================

The floorplan check reads the placed top, which the ECO does not touch,
so its figures are those of release_04.

3 Own Checks
============

18 of the 19 own checks passed, as in release_04: reset-x-rtl,
power-x-rtl, scan-mode-rtl, reset-x-netlist at both levels, scan-shift at
both levels (3,564 scan flops on 4 chains in the slice, 37,452 on 40
chains in the top with its slices), power-x-netlist, vt-mix at both
levels (SLVT 0.0% within 28%), check-floorplan at both levels, sim-faults,
flat-timing, flat-timing-fault (-281.7 ps on its bad input, as it must
fail), check-handoff-sdc (18 modes and corners, every port within 0.5 ps
and the same unconstrained endpoints), check-handoff-sdc-fault and model.

``check-faults`` failed: it caught 41 of its 42 bad inputs, and the top's
utilization rule passed on the case ``top_utilization``, as in
release_04::

   FAULT top_utilization (check-floorplan-gateway): FAIL, the check passed on its bad input
   FAULT top_utilization_far (check-floorplan-gateway): PASS, utilization 55.7% is not 52% within 2 points

The four-state power cycle of the routed top (power-x-netlist) checked
1,241 cycles in the off and on case, 658 with the slices isolated, with
traffic resuming with correct data at 1,244.5 ns; in the loss case 1,031
cycles, 457 isolated, the slices isolated 4 cycles after power-good fell
(limit 5), no output unknown in the 73-cycle retirement, and traffic
resuming with correct data at 1,034.5 ns.

Flat timing of both levels, from ``make flat-timing``::

   flat func slow: setup 18.3 ps, hold 16.4 ps
   flat func fast: setup 195.3 ps, hold 4.7 ps
   flat slices_off slow: setup 35.3 ps, hold 20.5 ps
   flat slices_off fast: setup 211.0 ps, hold 8.9 ps
   flat shift slow: setup 215.8 ps, hold 16.4 ps
   flat shift fast: setup 602.7 ps, hold 4.7 ps

The hand-off SDC check, worst slack over the ports and over the level, in
ps::

   level      mode       corner  ports    setup     hold  d setup   d hold  unconstrained        worst setup         worst hold
   bank_slice func       SS        570    43.27    17.23    0.000    0.000          4 / 4      43.27 / 43.27      17.13 / 17.13
   bank_slice func       FF        570   103.77    11.40    0.000    0.000          4 / 4    103.77 / 103.77        5.28 / 5.28
   gateway    func       SS       4368    38.43    13.27    0.000    0.000        52 / 52      38.43 / 38.43      13.27 / 13.27
   gateway    func       FF       4368   208.77     6.66    0.000    0.000        52 / 52    208.77 / 208.77        6.66 / 6.66
   PASS hand-off SDC: 18 modes and corners, every port within 0.5 ps

4 Open
======

- Slew and load repair, 774 cells against release 1.0's 754 (section 2.1).
- ``check-faults``: the case ``top_utilization`` (section 3).
- Of the top's hold cells, 1,199 (106.3 um2) on chains from input ports to
  registers keep over 40 ps of hold slack in every mode at SS and FF, on
  the top and in flat timing (table 5b of ``make added-cells-gateway``);
  none is removed.
- The recovery gives slower edges among the slices, which the router's
  timer flags for crosstalk on 17,980 pins against 8,748; no crosstalk
  analysis was run (run gateway_route_10).
