.. =====================================================================
.. bank_slice_route_03.rst
.. Slice slew margin and ECO recovery, with the top laid out on each
.. =====================================================================

===========================================================
Run bank_slice_route_03: Slice Slew Margin and ECO Recovery
===========================================================

1 Run
=====

Release 1.1 (run release_05) misses one of its cell targets: slew and
load repair holds 774 cells over both levels against release 1.0's 754.
Each slice holds 15 (1 in 1.0), and 8 x 15 = 120 of the 774. The global
route's repair buffered 13 of them, and its log gives the cause: 19 nets
met their limits too narrowly for what routing may add, and 13 got a
buffer (excerpts of the logs of this record are in
``tools/logs/bank_slice_route_03.txt``). The slice repairs slew with no
margin of its own, and with none the layout tool keeps one for the
routing to come, which buffered six scan links of 35 to 114 um, two nets
after input ports and five logic nets.
The top repairs slew 20% under the limit (``SLEW_MARGIN``, from the
routed top's correlation with sign-off), and at that margin the tool's
own guard did not act on the top.

Four slice layouts were built, each in a build folder of its own from
commit 20a0297's flow with the change named, and the top was laid out on
each of the first, second and fourth with the slice's new views. Each
level was judged by the sign-off command's slack and electrical groups
(``--only slack,electrical``), and the tops by ``make flat-timing``.
Counts come from the names that each repair gives, in the final DEF.

- Slice B: ``SLEW_MARGIN = 20`` in the slice's settings, as on the top.
- Slice C: B, and an ECO stage on the routed slice that recovers the area
  of the cells that placement and repair added, on paths that keep 72 ps,
  as the top's ECO does (the procedures of commit c4ea029, called from
  an ECO script of the slice's own that was not kept).
- Slice D: C, with a setup repair to 30 ps in the slice's ECO ahead of
  the recovery.
- Slice E: the ECO stage of C on release_05's slice, without the margin.

.. image:: bank_slice_route_03.png
   :width: 200

The picture is slice C.

2 Figures
=========

Sign-off slack in ps (setup at SS, hold at the worst corner); flow slack
is that of the layout tool's timer on the routed slice's extraction, after
the routed repair or, where there is one, the ECO; areas in um2. The
repeaters' areas of both levels are rounded to whole um2 in the third
table: B holds 1,032.3, E 1,017.5 and the target is 1,016.6.

============================== ============== ============== ============== ============== ==============
Slice                          release_05     B              C              D              E
============================== ============== ============== ============== ============== ==============
Slew and load repair           15 / 1.6       2 / 0.1        2 / 0.1        2 / 0.1        15 / 1.6
Setup repeaters                907 / 93.6     959 / 97.8     962 / 79.5     962 / 79.5     907 / 93.6
Hold cells                     683 / 47.2     709 / 50.0     715 / 50.4     715 / 50.4     684 / 47.2
Clock buffers                  267            279            279            279            267
Cell area                      2,113.3        2,118.0        2,100.0        2,100.1        2,113.3
Flow setup / hold              +26.6 / +4.7   +20.9 / +12.3  +21.5 / +11.9  +21.6 / +11.6  +26.6 / +4.7
Sign-off setup / hold          +43.3 / +5.3   +28.1 / +11.7  +28.5 / +12.2  +28.4 / +12.3  +43.3 / +5.3
============================== ============== ============== ============== ============== ==============

============================== ============== ============== ============== ==============
Top on the slice               release_05     B              C              E
============================== ============== ============== ============== ==============
Slew and load repair           654 / 52.2     458 / 41.3     561 / 44.6     1,079 / 102.2
Setup repeaters                2,758 / 236.4  2,579 / 249.9  2,498 / 219.3  2,643 / 268.7
Hold cells                     3,102 / 259.8  2,744 / 233.3  3,179 / 261.4  2,670 / 215.6
Clock buffers                  276            379            357            418
Sign-off setup / hold          +38.4 / +6.7   +39.8 / +6.7   +44.2 / +8.6   +46.9 / +8.4
Flat func, SS setup            +18.3          +30.0          +20.2          +9.6
Flat slices_off, SS setup      +35.3          +40.5          +12.8          +47.7
Flat hold, worst (FF)          +4.7           +9.1           +10.5          +4.7
============================== ============== ============== ============== ==============

============================== ============== ============== ============== ============== ================
Both levels                    release_05     B              C              E              Target
============================== ============== ============== ============== ============== ================
Slew and load repair           774 / 65.0     474 / 42.1     577 / 45.4     1,199 / 115.0  754 / 71.9
Setup repeaters                10,014 / 985.2 10,251 / 1,032 10,194 / 855   9,899 / 1,018  10,789 / 1,017
Hold cells                     8,566 / 637.4  8,416 / 633.3  8,899 / 664.6  8,142 / 593.2  17,647 / 1,388.8
============================== ============== ============== ============== ============== ================

The electrical group passed in each of the seven sign-off runs of these
trials (19 of 19 items; four slices and three tops), and so did the slack
group: setup and hold slack stayed positive everywhere.

3 What Was Found
================

- The margin does what the log said: with 20% the guard did not act, the
  placement's repair resized one gate and the global route's buffered two
  nets, so the slice's slew cells fell from 15 to 2 (B).
- Any change of the slice moves the top far more than the slice. The top
  reads the slice's timing views, so its timing-driven placement, tree and
  repairs are drawn anew: over the four tops in the table, its slew and
  load repair ranged from 458 to 1,079 cells and its clock buffers from
  276 to 418. In E the slice's ECO added one hold cell, resized four cells and
  routed their nets again (the tool took its recovery back, since the paths
  under the 72 ps margin lost 1.8 ns of total slack), and the top's slew
  and load repair nearly doubled.
- The slice's setup at sign-off fell from +43.3 to +28.1 ps with the
  margin, under the +30 ps target, on
  ``gw_rd_valid`` to ``u_gateway_port.command_addr_q[27]``, whose clock
  comes 55 ps before the budgets' reference register and which passes a
  hold cell. The routed repair could not bring it to the layout's 24 ps
  (its log: more hold margin there would cost setup, so the repair kept
  9.2 ps of hold there), and the layout timer read +23.8 ps where sign-off
  read +28.5. Sign-off reads +31.5 ps of hold at FF at that end. A setup
  repair to 30 ps in the slice's ECO was taken back by the tool (D). The
  same path family bound release_05's slice at +43.3 ps, with a later
  capture clock.
- The slice's ECO recovery took its repeaters from 97.8 to 79.5 um2 and
  its cell area to 2,100.0 um2 (C). On release_05's slice it was taken
  back (E).
- Flat timing moves with the top's tree: in C, ``s_axi_rdata[359]`` from
  ``u_read_gather.select_q[16]`` (clock at 522.9 ps) kept +12.8 ps in the
  slices_off mode against a flat reference register clocked at 448.7 ps.

Layout C meets every cell target (slew and load repair 577 cells in 45.4
um2, setup repeaters 10,194 in 855.3 um2, hold cells 8,899), but misses
the slice's +30 ps setup target and the flat +15 ps target in slices_off.
Layout B misses the repeaters' area and the slice's setup. None of the
four went into the flow; release 1.1 stays commit 43b2b82.

4 What Was Not Run
==================

No trial had a whole sign-off run, a power run or a drop analysis; only
the slack and electrical groups and flat timing were run. The slice's
ECO procedures were not kept: the commit c4ea029 keeps only the top's
stage, whose database it reproduces byte for byte.
