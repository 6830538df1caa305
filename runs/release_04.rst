.. =====================================================================
.. release_04.rst
.. The release run of commit f62ca05, release 1.1
.. =====================================================================

===================================
Run release_04: Release Run of 1.1
===================================

1 Run
=====

Run release_04 is ``make release`` from a fresh clone of commit f62ca05
into an empty build folder, beside the locked limits so that the ``lock``
check compares them. It started at 11:28 and ended at 13:11 (1 hour 43
minutes), with make's exit status 2, because one own check failed
(section 3). Release run release_03 (commit 7de6d59) ran beside it until
12:36.

============================= ================= ==============================
Step                          Time              Result
============================= ================= ==============================
Rebuild of both levels        11:28 to 11:35    both levels to GDS and views
Slice, bank_slice_signoff_07  11:35 to 11:49    SIGNOFF PASS, 29 passed
Top, gateway_signoff_05       11:49 to 12:56    SIGNOFF PASS, 32 passed
Hand-off                      12:56 to 12:56    views and manifest written
Own checks                    12:56 to 13:11    18 of 19 passed
============================= ================= ==============================

The verdict lines were the following.

::

   SIGNOFF PASS bank_slice: 29 passed; not applicable: frozen, antenna, levels, goals, faults
   SIGNOFF PASS gateway: 32 passed; not applicable: frozen, antenna

The manifest (``views/MANIFEST.txt``) names commit f62ca05 and the two runs
as follows, and lists 49 files: GDS, routed DEF, LEF and Liberty at three
corners of both levels, their final and power-aware netlists, one SPEF of
each level, which every corner uses, 18 self-contained SDC files by level,
mode and corner, the UPF, and the pin order, grid, bump, supply and drop
reports::

   bank_slice  SIGNOFF PASS  29 of 34  release  2026-12-21 11:35:14 UTC  this  0be5dbe1c4379644a0c5ca44ef466a5e5f98dd36450005622de41e786ba4eb01
   gateway     SIGNOFF PASS  32 of 34  release  2026-12-21 11:49:19 UTC  this  b33949081a9d60d21a2ba07f9f6554871352b4765adb8bd0aba7a775b4a471e2

The slice's routed DEF, GDS and SPEF handed over are byte-identical to
those of run release_03, which rebuilt the same slice. The top is the
layout of run gateway_route_09.

.. image:: gateway_route_09.png
   :width: 600

2 Release 1.0 Against 1.1
=========================

Release 1.0 is run release_02 (commit be136c0). Its added cells come from
run recovery_01, and its power breakdown from ``signoff run ... --only
power`` on release 1.0 rebuilt from be136c0 in a separate build folder
(the slice's total, 28.32 mW, equals that of its release run; the top's
own cells gave 24.29 mW, and the block's 250.8 mW is that of run
gateway_signoff_04). Release 1.1's added cells come from ``make
added-cells-LEVEL`` on the layout of run gateway_route_09 with the
extraction of run gateway_record_02; that top's routed DEF is identical
to this run's apart from its date line, and the slice is the same.

2.1 Added cells by kind
-----------------------

Cells and area in um2. Both levels count eight slices and the top.

=============================== ================ ================ ================== ==================
Kind                            Slice 1.0        Slice 1.1        Top 1.0            Top 1.1
=============================== ================ ================ ================== ==================
Hold buffers                    3,115 / 244.4    683 / 47.2       10,374 / 822.4     3,102 / 259.8
Setup repeaters                 1,005 / 93.4     907 / 93.6       2,749 / 269.4      2,746 / 285.0
Setup remaps                    0 / 0            61 / 5.8         463 / 41.3         520 / 50.2
Slew, load and length repair    1 / 0.1          15 / 1.6         746 / 71.1         654 / 66.5
Input port buffers              296 / 22.5       295 / 21.7       2,627 / 156.2      2,643 / 166.2
Output port buffers             214 / 16.0       214 / 19.6       1,675 / 149.4      1,675 / 132.8
Clock tree buffers              267 / 55.6       267 / 55.6       369 / 83.6         276 / 78.8
Ties                            0 / 0            0 / 0            1 / 0.0            1 / 0.0
**Added standard cells**        4,898 / 432.0    2,442 / 245.0    19,004 / 1,593.4   11,617 / 1,039.5
Placed cells                    13,638           11,138           48,219             40,647
=============================== ================ ================ ================== ==================

=============================== ================== ================== ==================== =======
Kind, both levels               1.0                1.1                1.1 against 1.0      Target
=============================== ================== ================== ==================== =======
Hold buffers                    35,294 / 2,777.6   8,566 / 637.4      24.3% / 22.9%        <= 50%
Setup repeaters                 10,789 / 1,016.6   10,002 / 1,033.8   92.7% / 101.7%       <= 100%
Slew, load and length repair    754 / 71.9         774 / 79.3         102.7% / 110.3%      <= 100%
Setup remaps                    463 / 41.3         1,008 / 96.6       -                    none
Port and clock buffers          10,887 / 1,142.0   10,802 / 1,153.0   left out             none
**Added standard cells**        58,188 / 5,049.4   31,153 / 2,999.5   53.5% / 59.4%        none
Placed cells                    157,323            129,751            82.5%                none
=============================== ================== ================== ==================== =======

The hold target is met in count and area. Setup repeaters fell in count
but rose by 17.2 um2 in area, and slew and load repair rose by 20 cells:
the top's fell from 746 to 654 (run gateway_route_09), while each slice
gained 14, 13 of them from the repair on the global route, six of which
feed scan inputs over links that the chain order by the clock tree made
long. Both misses stay open.

2.2 Clock tree
--------------

The registers' clock arrival on ``clk``, mean and spread (maximum less
minimum) of the midway arrival, in ps, from ``make added-cells-LEVEL``
(table 9 of its output) on each release's layout.

============ ======= =============== ===============
Level        Corner  1.0             1.1
============ ======= =============== ===============
Slice        SS      272.1 / 38.1    273.1 / 33.7
Slice        TT      193.8 / 32.1    194.7 / 32.9
Slice        FF      150.1 / 28.4    150.7 / 32.7
Top          SS      452.8 / 29.5    423.2 / 26.4
Top          TT      320.4 / 21.8    301.2 / 17.5
Top          FF      245.2 / 21.2    231.7 / 20.8
============ ======= =============== ===============

2.3 Power at the peak workload
------------------------------

The testbench's peak workload (``test=workload``) at TT in ``func``, every
SRAM at 3.0 mW, in mW, as the sign-off power report splits it. The block
counts each slice at its own run's figure, as macro power. Estimates.

========================= ========== ========== ============ ============
Figure                    Slice 1.0  Slice 1.1  Top own 1.0  Top own 1.1
========================= ========== ========== ============ ============
Total                     28.32      28.27      24.29        23.30
Internal                  12.95      12.84      15.89        14.99
Switching                 2.85       2.91       8.39         8.30
Leakage                   0.52       0.52       0.013        0.012
Clock                     0.84       0.84       4.98         4.87
Sequential                1.76       1.84       12.24        12.21
Combinational             2.65       2.52       7.07         6.22
Macro (SRAMs)             23.07      23.08      -            -
========================= ========== ========== ============ ============

The block drew 250.8 mW in release 1.0 and 249.5 mW in 1.1 (eight slices
at 28.27 mW and the top's 23.30 mW).

2.4 Sign-off timing
-------------------

Setup at SS and hold at the worst corner, in ps, per mode.

================ ================== ================== ================== ==================
Mode             Slice 1.0          Slice 1.1          Top 1.0            Top 1.1
================ ================== ================== ================== ==================
func             +30.8 / +5.6       +43.3 / +5.3       +39.4 / +12.0      +38.7 / +6.2
slices_off       +30.8 / +5.6       +43.3 / +5.3       +39.4 / +12.0      +38.7 / +6.2
shift            +5,332.1 / +5.6    +5,320.1 / +5.3    +198.5 / +12.0     +252.8 / +6.2
================ ================== ================== ================== ==================

Release 1.0's slice figures per mode come from ``signoff run ... --only
slack`` on the slice rebuilt from be136c0; its worst setup and hold equal
those of run bank_slice_signoff_06 (+30.8 and +5.6 ps). The top's come
from run gateway_signoff_04.

Flat timing of both levels (``make flat-timing``), setup at SS and hold at
FF, in ps:

================ ================== ==================
Mode             1.0 (release_02)   1.1 (this run)
================ ================== ==================
func             +21.2 / +10.3      +17.2 / +4.7
slices_off       +32.0 / +12.2      +29.9 / +9.2
shift            +165.7 / +10.3     +239.5 / +4.7
================ ================== ==================

2.5 Drop, Vt and floorplan
--------------------------

=============================== ================== ==================
Figure                          1.0                1.1
=============================== ================== ==================
Slice drop, VDD / VSS           0.27% / 0.27%      0.27% / 0.27%
Top drop, VDD                   1.52%              1.70%
Top drop, VDD_SW / VSS          0.93% / 0.96%      0.93% / 0.96%
Sums with the slice, VDD_SW     1.20% / 1.23%      1.20% / 1.23%
and VSS (limit 2.4%)
SLVT share, both levels         0.0%               0.0%
Outline                         89,262 um2, 2.50:1 89,262 um2, 2.50:1
Channels between slices         4.212 um           4.212 um
Farthest clamp from its         28.6 um            28.2 um
isolation register (40 um)
=============================== ================== ==================

The top's VDD drop rose from 1.52% to 1.70%, within its 2.0%; its worst
point moved from a hold buffer on the south edge to the leaf clock
buffers of the north-east corner. Release 1.0's clamp distance is that of
``check-floorplan-gateway`` on release 1.0 rebuilt from be136c0.

3 Own Checks
============

18 of the 19 own checks passed: reset-x-rtl, power-x-rtl, scan-mode-rtl,
reset-x-netlist at both levels, scan-shift at both levels (3,564 scan flops
on 4 chains in the slice, 37,452 on 40 chains in the top with its slices),
power-x-netlist, vt-mix at both levels (SLVT 0.0% within 28%),
check-floorplan at both levels, sim-faults (15 caught), flat-timing,
flat-timing-fault (-282.8 ps on its bad input, as it must fail),
check-handoff-sdc (18 modes and corners, every port within 0.5 ps and the
same unconstrained endpoints), check-handoff-sdc-fault and model (every
model passed and each wrong variant was rejected with its expected
violation).

``check-faults`` failed: it caught 40 of its 41 bad inputs, and the top's
utilization rule passed on the case ``top_utilization``::

   FAULT top_utilization (check-floorplan-gateway): FAIL, the check passed on its bad input

The rule wants 52% of the core within two points. Release 1.0's placed top
read 53.0%, and the case's 6,000 added buffers took it over 54%; release
1.1's reads 51.4%, and the case takes it to 53.6%. The case stays as it
is. ``make check-faults`` was run again in this run's folder at commit
c7c2bad, which adds the case ``top_utilization_far`` (12,000 buffers): the
rule failed on it at 55.7%, and ``top_utilization`` still passed, so
``check-faults`` still fails with 41 of 42 caught.

The four-state power cycle of the routed top (power-x-netlist) scanned all
8,940 top registers and every top output in every cycle. In the off and
on case it checked 1,241 cycles, 659 of them with the slices isolated, and
traffic resumed after power-up with correct data at 1,244.5 ns. In the
loss case it checked 1,031 cycles, 458 isolated: the slices were isolated
4 cycles after power-good fell (limit 5), outputs were unknown only in the
3-cycle window before that, no output was unknown in the 73-cycle
retirement, and traffic resumed with correct data at 1,034.5 ns.

Flat timing of both levels, from ``make flat-timing``::

   flat func slow: setup 17.2 ps, hold 16.4 ps
   flat func fast: setup 198.1 ps, hold 4.7 ps
   flat slices_off slow: setup 29.9 ps, hold 20.4 ps
   flat slices_off fast: setup 213.5 ps, hold 9.2 ps
   flat shift slow: setup 239.5 ps, hold 16.4 ps
   flat shift fast: setup 610.8 ps, hold 4.7 ps

The hand-off SDC check, worst slack over the ports and over the level, in
ps::

   level      mode       corner  ports    setup     hold  d setup   d hold  unconstrained        worst setup         worst hold
   bank_slice func       SS        570    43.27    17.23    0.000    0.000          4 / 4      43.27 / 43.27      17.13 / 17.13
   bank_slice func       FF        570   103.77    11.40    0.000    0.000          4 / 4    103.77 / 103.77        5.28 / 5.28
   gateway    func       SS       4368    38.74    13.56    0.000    0.000        52 / 52      38.74 / 38.74      13.56 / 13.56
   gateway    func       FF       4368   208.33     6.24    0.000    0.000        52 / 52    208.33 / 208.33        6.24 / 6.24
   PASS hand-off SDC: 18 modes and corners, every port within 0.5 ps
