.. =====================================================================
.. release_07.rst
.. The release run of commit 38d12bf, release 1.1
.. =====================================================================

===================================
Run release_07: Release Run of 1.1
===================================

1 Run
=====

Run release_07 is ``make release`` from a fresh clone of commit 38d12bf
into an empty build folder, beside the locked limits so that the ``lock``
check compares them. Against release run release_05 (commit 43b2b82) the
commit changes the top's ECO stage alone: its steps stand in procedures
of ``flow/common/eco.tcl`` (commit c4ea029, which reproduced release_05's
ECO database byte for byte), and a second round mends hold with switching
neighbours (commit e79e6c8, run gateway_route_12). The RTL, testbench,
constraints, slice flow and every other layout setting are those of
43b2b82. The run started at 19:43 and ended at 21:12 (1 hour 30 minutes),
with make's exit status 2, because one own check failed (section 3).

Two earlier starts were stopped. Release run release_06 (commit 661ffc4,
release_05's flow with the ECO's procedures) reached SIGNOFF PASS at the
slice and was stopped during the top's sign-off, once the ECO's second
round was committed. The first start of this run, at commit 4a10b2c,
was stopped when the top's ``rebuilt`` check found the committed supply
pin view stale (122,504 cells against the 122,826 that the build wrote);
commit 38d12bf renews that view.

============================= ================= ==============================
Step                          Time              Result
============================= ================= ==============================
Rebuild of both levels        19:43 to 19:49    both levels to GDS and views
Slice, bank_slice_signoff_09  19:49 to 20:03    SIGNOFF PASS, 29 passed
Top, gateway_signoff_07       20:03 to 21:00    SIGNOFF PASS, 32 passed
Hand-off and own checks       21:00 to 21:12    views and manifest written;
                                                18 of 19 own checks passed
============================= ================= ==============================

The verdict lines were the following.

::

   SIGNOFF PASS bank_slice: 29 passed; not applicable: frozen, antenna, levels, goals, faults
   SIGNOFF PASS gateway: 32 passed; not applicable: frozen, antenna

The manifest (``views/MANIFEST.txt``) names commit 38d12bf and the two runs
as follows::

   bank_slice  SIGNOFF PASS  29 of 34  release  2026-12-21 19:49:01 UTC  this     25ab2f1313d84b69fa1c5dcd4e1e03a65594ff98a2091c90cef1291589517af4
   gateway     SIGNOFF PASS  32 of 34  release  2026-12-21 20:02:49 UTC  this     13ee1a373cb3097914b72c75bc3ef97a350eca86fbf244163958ee89d4d3f6e6

The slice's routed DEF handed over is byte-identical to that of release_05
(``cb25a1a5...``). The top's routed DEF (``e49ec2e1...``) is that of run
gateway_route_12; its LEF, pin order, grid and bump map are byte-identical
to release_05's, and its supply pin view is the one that commit 38d12bf
committed. Of the committed views, only the manifest and the top's drop
report changed.

.. image:: gateway_route_12.png
   :width: 600

2 Release 1.0 Against 1.1
=========================

2.1 Added cells by kind
-----------------------

From ``make added-cells-LEVEL`` in this run's folder, on its layouts and
sign-off extractions; release 1.0 from run recovery_01. Cells and area in
um2. The slice is that of release_05; the top differs from release_05's
only in the 240 hold cells of the ECO's second round (hold cells 3,102 /
259.8 there).

=============================== ================ ================ ================== ==================
Kind                            Slice 1.0        Slice 1.1        Top 1.0            Top 1.1
=============================== ================ ================ ================== ==================
Hold buffers                    3,115 / 244.4    683 / 47.2       10,374 / 822.4     3,342 / 274.0
Setup repeaters                 1,005 / 93.4     907 / 93.6       2,749 / 269.4      2,758 / 236.4
Setup remaps                    0 / 0            61 / 5.8         463 / 41.3         520 / 49.4
Slew, load and length repair    1 / 0.1          15 / 1.6         746 / 71.1         654 / 52.2
Input port buffers              296 / 22.5       295 / 21.7       2,627 / 156.2      2,643 / 166.2
Output port buffers             214 / 16.0       214 / 19.6       1,675 / 149.4      1,675 / 132.8
Clock tree buffers              267 / 55.6       267 / 55.6       369 / 83.6         276 / 78.8
Ties                            0 / 0            0 / 0            1 / 0.0            1 / 0.0
**Added standard cells**        4,898 / 432.0    2,442 / 245.0    19,004 / 1,593.4   11,869 / 989.7
Placed cells                    13,638           11,138           48,219             40,899
=============================== ================ ================ ================== ==================

=============================== ================== ================== ==================== =======
Kind, both levels               1.0                1.1, this run      this run against 1.0 Target
=============================== ================== ================== ==================== =======
Hold buffers                    35,294 / 2,777.6   8,806 / 651.6      25.0% / 23.5%        <= 50%
Setup repeaters                 10,789 / 1,016.6   10,014 / 985.2     92.8% / 96.9%        <= 100%
Slew, load and length repair    754 / 71.9         774 / 65.0         102.7% / 90.4%       <= 100%
Setup remaps                    463 / 41.3         1,008 / 95.8       -                    none
Port and clock buffers          10,887 / 1,142.0   10,802 / 1,153.0   left out             none
**Added standard cells**        58,188 / 5,049.4   31,405 / 2,949.7   54.0% / 58.4%        none
Placed cells                    157,323            130,003            82.6%                none
=============================== ================== ================== ==================== =======

The hold target is met in count and area, the setup repeaters meet
theirs, and slew and load repair meets its target in area but not in
count (774 against 754), as in release_05 (runs bank_slice_route_03 and
gateway_route_11 give the trials on it).

2.2 Clock tree
--------------

The registers' clock arrival on ``clk``, mean and spread of the midway
arrival, in ps, from ``make added-cells-LEVEL`` (table 9). Both levels'
figures equal release_05's: slice 273.1 / 33.7 at SS, 194.7 / 32.9 at TT,
150.7 / 32.7 at FF; top 421.4 / 26.3 at SS, 299.9 / 16.7 at TT, 230.6 /
20.1 at FF (release 1.0: slice 272.1 / 38.1, top 452.8 / 29.5 at SS).

2.3 Power at the peak workload
------------------------------

The testbench's peak workload at TT in ``func``, every SRAM at 3.0 mW, in
mW, as the sign-off power report splits it. Estimates.

========================= ========== ========== ============ ============ ============
Figure                    Slice 1.0  Slice 1.1  Top own 1.0  Top own,     Top own,
                                                             release_05   this run
========================= ========== ========== ============ ============ ============
Total                     28.32      28.27      24.29        23.04        23.07
Internal                  12.95      12.84      15.89        14.79        14.81
Switching                 2.85       2.91       8.39         8.24         8.25
Leakage                   0.52       0.52       0.013        0.011        0.011
Clock                     0.84       0.84       4.98         4.87         4.87
Sequential                1.76       1.84       12.24        12.22        12.22
Combinational             2.65       2.52       7.07         5.96         5.98
Macro (SRAMs)             23.07      23.08      -            -            -
========================= ========== ========== ============ ============ ============

The block drew 250.8 mW in release 1.0, 249.2 mW in release_05 and 249.25
mW in this run (eight slices at 28.27 mW and the top's 23.07 mW).

2.4 Sign-off timing
-------------------

Setup at SS and hold at the worst corner, in ps, per mode.

================ ================== ================== ================== ================== ==================
Mode             Slice 1.0          Slice 1.1          Top 1.0            Top, release_05    Top, this run
================ ================== ================== ================== ================== ==================
func             +30.8 / +5.6       +43.3 / +5.3       +39.4 / +12.0      +38.4 / +6.7       +38.4 / +10.0
slices_off       +30.8 / +5.6       +43.3 / +5.3       +39.4 / +12.0      +38.4 / +6.7       +38.4 / +10.0
shift            +5,332.1 / +5.6    +5,320.1 / +5.3    +198.5 / +12.0     +228.8 / +6.7      +228.8 / +10.0
================ ================== ================== ================== ================== ==================

Flat timing of both levels (``make flat-timing``), setup at SS and hold at
FF, in ps:

================ ================== ================== ==================
Mode             1.0 (release_02)   1.1, release_05    1.1, this run
================ ================== ================== ==================
func             +21.2 / +10.3      +18.3 / +4.7       +18.3 / +4.7
slices_off       +32.0 / +12.2      +35.3 / +8.9       +35.2 / +10.2
shift            +165.7 / +10.3     +215.8 / +4.7      +215.8 / +4.7
================ ================== ================== ==================

2.5 Drop, Vt and floorplan
--------------------------

=============================== ================== ================== ==================
Figure                          1.0                1.1, release_05    1.1, this run
=============================== ================== ================== ==================
Slice drop, VDD / VSS           0.27% / 0.27%      0.27% / 0.27%      0.27% / 0.27%
Top drop, VDD                   1.52%              1.68%              1.68%
Top drop, VDD_SW / VSS          0.93% / 0.96%      0.93% / 0.96%      0.93% / 0.96%
Sums with the slice, VDD_SW     1.20% / 1.23%      1.20% / 1.23%      1.20% / 1.23%
and VSS (limit 2.4%)
SLVT share, both levels         0.0%               0.0%               0.0%
LVT share, top                  not read           14.6%              14.5%
Outline                         89,262 um2, 2.50:1 89,262 um2, 2.50:1 89,262 um2, 2.50:1
Channels between slices         4.212 um           4.212 um           4.212 um
Farthest clamp from its         28.6 um            28.2 um            28.2 um
isolation register (40 um)
=============================== ================== ================== ==================

3 Own Checks
============

18 of the 19 own checks passed, as in release_05: reset-x-rtl,
power-x-rtl, scan-mode-rtl, reset-x-netlist at both levels, scan-shift at
both levels (3,564 scan flops on 4 chains in the slice, 37,452 on 40
chains in the top with its slices), power-x-netlist, vt-mix at both
levels (SLVT 0.0% within 28%), check-floorplan at both levels, sim-faults,
flat-timing, flat-timing-fault (-281.7 ps on its bad input, as it must
fail), check-handoff-sdc (18 modes and corners, every port within 0.5 ps
and the same unconstrained endpoints), check-handoff-sdc-fault and model.

``check-faults`` failed: it caught 41 of its 42 bad inputs, and the top's
utilization rule passed on the case ``top_utilization``, as before::

   FAULT top_utilization (check-floorplan-gateway): FAIL, the check passed on its bad input
   FAULT top_utilization_far (check-floorplan-gateway): PASS, utilization 55.7% is not 52% within 2 points

The four-state power cycle of the routed top (power-x-netlist) checked
1,241 cycles in the off and on case, 659 with the slices isolated, with
traffic resuming with correct data at 1,244.5 ns; in the loss case 1,031
cycles, 458 isolated, the slices isolated 4 cycles after power-good fell
(limit 5), no output unknown in the 73-cycle retirement, and traffic
resuming with correct data at 1,034.5 ns.

Flat timing of both levels, from ``make flat-timing``::

   flat func slow: setup 18.3 ps, hold 16.4 ps
   flat func fast: setup 195.3 ps, hold 4.7 ps
   flat slices_off slow: setup 35.2 ps, hold 26.1 ps
   flat slices_off fast: setup 211.0 ps, hold 10.2 ps
   flat shift slow: setup 215.8 ps, hold 16.4 ps
   flat shift fast: setup 602.7 ps, hold 4.7 ps

The hand-off SDC check, worst slack over the ports and over the level, in
ps (func at SS and FF)::

   level      mode       corner  ports    setup     hold  d setup   d hold  unconstrained        worst setup         worst hold
   bank_slice func       SS        570    43.27    17.23    0.000    0.000          4 / 4      43.27 / 43.27      17.13 / 17.13
   bank_slice func       FF        570   103.77    11.40    0.000    0.000          4 / 4    103.77 / 103.77        5.28 / 5.28
   gateway    func       SS       4368    38.38    35.24    0.000    0.000        52 / 52      38.38 / 38.38      25.67 / 25.67
   gateway    func       FF       4368   208.77    11.51    0.000    0.000        52 / 52    208.77 / 208.77      10.05 / 10.05
   PASS hand-off SDC: 18 modes and corners, every port within 0.5 ps

4 Open
======

- Slew and load repair, 774 cells against release 1.0's 754 (section 2.1).
- ``check-faults``: the case ``top_utilization`` (section 3).
- Of the top's hold cells, 1,322 (115.0 um2) keep over 40 ps of hold
  slack in every mode at SS and FF, on the top and in flat timing (table
  5b of ``make added-cells-gateway``; 1,204 of them on chains from input
  ports to registers); none is removed.
- Crosstalk: by the static bound, setup misses at both levels (-128.0 ps
  on the top, -28.1 ps in the slice) and the slice's hold by -9.8 ps; the
  top's hold bound is met (+0.8 ps); the layout tool's coupling model
  reads worse (-337.3 / -23.0 ps at the top). The top's figures were read
  in this run's folder after it ended (``make coupling-bound-gateway`` and
  ``make crosstalk-gateway`` with ``XTALK_FROM`` set to it), and equal
  those of run gateway_route_12, whose DEF this run's top reproduces
  byte for byte; the slice's come from run gateway_crosstalk_01.

5 Later Change
==============

Commit d31e24b, after this run, shares the changed-cell test of the top
ECO's rerouting and of its hold round with coupling in one procedure, and
runs that round also where the ECO's first round repairs nothing. The
ECO stage was run again with it on this run's routed top and slice
(``5_3_fillcell.odb``), on four threads, and wrote a ``5_4_eco.odb``
(sha256 4e5a98f8...) and ``5_4_eco.sdc`` byte-identical to this run's, so
the released layout stands for that commit too.
