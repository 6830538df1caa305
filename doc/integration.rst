.. =====================================================================
.. integration.rst
.. What chip integration needs from the gateway
.. =====================================================================

=====================================
Scratchpad Gateway: Integration Notes
=====================================

1 Design
========

The gateway is one hardened block per cluster, 472.284 x 189.0 um in the
ASAP7 kit, holding eight bank slices on the switched supply VDD_SW under a top
on VDD. It connects to the group interconnect on its north edge, to the
cluster crossbar on its south edge, and to the cluster's control, APB and the
board regulator on its west edge. Its behaviour at the ports and registers is
given in the Interface Reference, and its design, floorplan and budgets in the
Specification. This document gives what the chip needs to place, connect,
time, operate and test the block, and the limits of the delivered views.

Release 1.2 is commit f6ca46a. Its views come from run release_10, which
rebuilt both levels from a fresh clone of that commit, and both levels ended
SIGNOFF PASS in it with the sign-off command's release bars (section 2). The
slice's release layout is that of run bank_slice_route_02, unchanged since
release 1.1, and the top's that of run gateway_route_16. Release 1.2 mends
faults at the ports in the top's RTL and gives VDD a second M9 strap in
each 25 um period; it adds no feature. Release 1.1, commit 3196ad6 (run
release_08, top layout gateway_route_13), and release 1.0, commit be136c0
(run release_02, top layout gateway_route_07), are superseded. A candidate
of 1.2 at commit dfc9319 failed the top's VDD drop in run release_09.

2 Release Run
=============

2.1 Release run
---------------

Run release_10 is ``make release`` from a fresh clone of commit f6ca46a
into an empty build folder. It rebuilt the slice and the top from RTL to
GDS, ran ``signoff run ... --release -j 8`` on ``bank_slice`` and then on
``gateway``, wrote the hand-off views with ``make handoff`` and then ran
the project's own checks, 18 of which passed; ``check-faults`` caught 41
of its 42 bad inputs (section 11). It took 1 hour 22 minutes. The two
sign-off runs ended with the following verdicts.

::

   SIGNOFF PASS bank_slice: 29 passed; not applicable: frozen, antenna, levels, goals, faults
   SIGNOFF PASS gateway: 32 passed; not applicable: frozen, antenna

The figures of both sign-off runs are given in the following table, with
those of release 1.0 (runs bank_slice_signoff_06 and gateway_signoff_04)
beside them. Setup is at the slow corner and hold at the worst corner.
Power and drop are estimates (section 5.3).

=================================== ===================== ===================== ===================
Figure                              bank_slice_signoff_11 gateway_signoff_09    1.0, slice / top
=================================== ===================== ===================== ===================
Verdict                             SIGNOFF PASS          SIGNOFF PASS          both SIGNOFF PASS
Setup slack                         +43.3 ps              +53.9 ps              +30.8 / +39.4 ps
Hold slack                          +5.3 ps               +5.6 ps               +5.6 / +12.0 ps
Power at the peak workload          28.27 mW              248.60 mW             28.3 / 250.8 mW
Static drop, VDD                    none on this level    1.64%                 none / 1.52%
Static drop, VDD_SW                 0.27%                 0.93%                 0.27 / 0.93%
Static drop, VSS                    0.27%                 1.00%                 0.27 / 0.96%
Placed cells                        11,138                40,413                13,638 / 48,219
Mutants caught                      30 of 30              30 of 30              30 / 30 of 30
Control mutants caught              19 of 20              19 of 20              19 / 19 of 20
=================================== ===================== ===================== ===================

Run release_10 compares releases 1.0, 1.1 and 1.2 cell kind by cell kind,
with the clock, power, drop and flat timing.

The slice names its supply VDD, which is VDD_SW at the top. The slice's
uncaught control mutant is mutant 94 (section 11).

2.2 Layout of the release
-------------------------

The layouts of releases 1.1 and 1.2 differ from those of 1.0 in where hold is
repaired and how the scan chains are ordered, so that both levels carry
7,684 hold cells in release 1.2 where 1.0 carried 35,294. The chains are stitched again
after the clock tree, leaf by leaf. Hold is repaired on the global route
with the kit's delay cells, only where an end misses the layout's margin,
while 24 ps of setup is kept in hand. The slices' clamps are held as
synthesis made them, and the top is placed without the placer's
routability pass. The top's ECO stage sizes down, or gives the higher
threshold to, the repeaters, slew buffers and rebuilt gates on paths that
keep more than 72 ps of setup, which took the top's repeaters from 285.0
to 236.4 um2 (runs bank_slice_route_02, gateway_route_08,
gateway_route_09 and gateway_route_10). A second round of the top's ECO
then mends hold with every coupling capacitance taken off at the fast
corner, as if every neighbour switched along with each victim, which
added 240 hold cells and brought the top's static bound of hold with
coupling from -14.4 to +0.8 ps (run gateway_route_12). Last, after its
area recovery, the ECO takes out the slew and load repair cells that the
routed layout shows as surplus: each is tried alone and taken back where
the joined net loses its 20% slew margin, 72 ps of setup or 20 ps of
hold, and cells on nets that touch a slice pin or a port, or reach over
a slice, are not tried. That took the top's slew and load repair from
654 to 375 cells, and the second round now mends hold to 12 ps, which
gave a static hold bound of +2.4 ps (run gateway_route_13). Release 1.2
lays the top out again with the same flow on the mended RTL, with the M9
strap midway between two bump columns on VDD rather than VSS (run
gateway_route_16), and its flat timing gave +26.5 ps of setup and +4.7 ps
of hold (``make flat-timing``, run release_10).

Release 1.0's top layout was that of run gateway_route_07. Its ECO stage puts the placement's port buffer
(BUFx3) back on the outputs that repair had sized down to a delay cell.
Without it, in the first release run (release_01, commit 5e7195c), flat
timing of both levels missed by 1.6 ps in ``func`` at the slow corner on
the ``s_axi_rdata`` outputs: in flat timing the budget's reference
register lies inside a slice, 76 ps earlier than the reference that
sign-off finds on the top with the slices as timing views, so every output
budget is 76 ps shorter there. In release_02 flat timing gave +21.2 ps of
setup and +10.3 ps of hold (``make flat-timing``).

2.3 Faults planted by sign-off
------------------------------

The top's sign-off configuration plants the faults in the following table,
one at a time, and requires the named check to fail on each. The slice's
configuration plants none. In runs gateway_signoff_04 to gateway_signoff_09
each of the five was caught.

=========================== ============================================== ========================
Fault                       Planted                                        Caught by
=========================== ============================================== ========================
``clamp_removed``           ``core_rsp_valid`` of slice 5 leaves the top   own check
                            without its clamp                              ``power-x-rtl``
``core_valid_ungated``      ``core_valid`` reaches a slice without its     own check
                            gate                                           ``power-x-rtl``
``power_good_one_stage``    power-good synchronized by one flop            crossings
``chain_into_slice``        a top scan flop takes its scan input from the  own check
                            unclamped scan output of slice 0               ``scan-shift-gateway``
``bump_wrong_rail``         one of the five VDD bumps on VSS               static drop on VDD,
                                                                           release runs only
=========================== ============================================== ========================

3 Hand-off Views
================

3.1 Views
---------

``make handoff`` collects the views of both levels in ``build/handoff/``.
``make signoff`` and ``make release`` run it after the sign-off runs, so
that the parasitics and drop reports go with the layouts that those runs
judged. The views are listed in the following table, with the target that
makes each and its source in the release run.

.. list-table::
   :header-rows: 1
   :widths: 12 42 22 24

   * - Folder
     - Content
     - Made by
     - Source in release_10
   * - ``gds/``
     - layout of the slice, and of the top merged with the eight slices.
       The SRAM cells are empty, because the SRAM has no layout. Each
       file is the flow's GDS written again by KLayout with its
       timestamps set to zero, and is read back and compared with the
       flow's GDS as it is written.
     - ``make gds-bank_slice``, ``make gds-gateway``, ``make handoff``
     - rebuild, layouts of bank_slice_route_02 and gateway_route_16
   * - ``def/``
     - routed DEF of both levels
     - ``make gds-LEVEL``
     - as ``gds/``
   * - ``lef/``
     - abstract of each level with signal pins, supply pins and
       obstructions
     - ``make abstract-LEVEL``
     - as ``gds/``
   * - ``lib/``
     - timing model of each level at the slow, typical and fast corners
       (section 4)
     - ``make abstract-LEVEL``
     - as ``gds/``
   * - ``netlist/``
     - ``LEVEL.v``, the final gate-level Verilog of each level, and
       ``LEVEL_pg.v``, a power-aware netlist with VDD, VDD_SW and VSS
       connected at each cell and macro as the UPF states. Fill, tap and
       decap cells, which have no signal pin, are left out of it.
     - ``make gds-LEVEL``, ``make handoff``
     - as ``gds/``
   * - ``spef/``
     - ``LEVEL.spef``, the sign-off command's own extraction of each
       level, with its ``*DATE`` line left empty. Every corner uses this
       one file (section 3.4).
     - ``make handoff``, after the sign-off runs
     - bank_slice_signoff_11, gateway_signoff_09
   * - ``sdc/``
     - ``LEVEL_MODE_CORNER.sdc``, one self-contained SDC for each level,
       mode and corner, 18 in all (section 3.5). Release 1.0 held the ten
       constraint files of ``constraints/`` instead (Constraints, section 9)
     - ``make handoff``, from ``constraints/`` and the sign-off runs
     - the sign-off runs of each level
   * - ``upf/``
     - ``gateway.upf``, power domains, supplies, power states and
       isolation (Constraints, section 8)
     - ``make handoff``, from ``upf/``
     - commit f6ca46a, the same as in be136c0
   * - ``reports/``
     - pin order of each level, with the scan ports and the supply straps
       listed apart from the functional pins. Grid straps and grid vias
       by rail and layer, and supply pins by rail. The top's bump map and
       ``gateway_bumps.toml``, the bump feed points that sign-off used.
       The drop reports of the sign-off runs, marked as estimates.
     - ``make pins-LEVEL``, ``make sources-gateway``, ``make handoff``
     - bank_slice_signoff_11 and gateway_signoff_09 for the drop reports,
       the rebuild for the rest
   * - ``MANIFEST.txt``
     - each file of the hand-off with its size and SHA-256, the commit,
       and the sign-off run of each level (section 3.4)
     - ``make handoff``
     - release_10

The MANIFEST of the release run is authoritative. Where this document and
the MANIFEST differ on a file, its commit or its run, the MANIFEST holds.

In release 1.0 the two port files of the SDC source ``sdc.tcl``, the budget
helper of the sign-off command's installation, so that SDC can be read only
where the helper is present. ``make handoff`` now writes a self-contained SDC
for each mode and corner in their place (section 3.5). The Liberty models
and the ``func`` SDC time the block's ports against the same budgets as the
chip (Constraints, section 4). The Liberty models are written from the
routed database with the layout's constraints, which are those of ``func``,
so ``slices_off`` and ``shift`` must be timed on the netlist and SPEF with
the SDC of that mode.

3.2 What sign-off read
----------------------

DRC and LVS read the flow's GDS, of which ``gds/LEVEL.gds`` is the copy
without timestamps. LVS holds it to the routed DEF and reads no netlist.
The gate-level runs read the synthesized netlist, which is not handed over,
and a final netlist that the sign-off command writes itself from the routed
DEF, as ``LEVEL.v`` is written from the same layout. Neither reads the
power-aware netlists, and no check of the project reads them either.

3.3 Committed views
-------------------

The small text views are committed in ``views/`` by ``make views``. They are
the LEF, pin order, grid, bump and supply views of both levels and the
slice's Liberty. The top's Liberty, about 14 MB a corner, is not committed
and goes by its checksum in the MANIFEST. Both sign-off configurations hold
the committed views to the ones that the rebuild wrote (``[[rebuilt]]``), so
a layout change that is not committed fails sign-off. That check passed in
runs bank_slice_signoff_06 and gateway_signoff_04 of release 1.0, in runs
bank_slice_signoff_10 and gateway_signoff_08 of release 1.1 (and in
bank_slice_signoff_07 to bank_slice_signoff_09 and gateway_signoff_05 to
gateway_signoff_07 of its earlier candidates) and in runs
bank_slice_signoff_11 and gateway_signoff_09 of release 1.2.
The manifest and the drop reports are also committed but are not compared,
because the manifest names the commit and the drop reports come from the
sign-off run itself. GDS, DEF, netlists and SPEF are rebuilt from the
committed sources and are not committed.

3.4 Manifest and checksums
--------------------------

The manifest names the commit of the build and, for each level, the
sign-off run whose reports and parasitics the hand-off carries. A run is
not named by its record in ``runs/``, which is written after the build, but
by what the build holds of it, as listed in the following table. Each
sign-off record in ``runs/`` quotes the SHA-256 of its run's report, so a
manifest can be matched to its record.

=============== ==========================================================
Column          Content
=============== ==========================================================
verdict         the verdict of ``report.json`` (``SIGNOFF PASS``)
passed          checks passed, of all checks of the run
bars            ``release`` for a run with ``--release``, else ``working``
started         the time at which the command opened the run's folder
                (its ``.signoff`` file), in UTC
layout          ``this`` where the run read the routed DEF handed over
report.json     SHA-256 of the run's ``report.json``
=============== ==========================================================

Below the runs, the manifest gives the SHA-256 of the flow's GDS that each
run read, and whether ``gds/LEVEL.gds`` was written from that same file.

ASAP7 has one set of RC rules, so the sign-off command extracts each level
once and times the SS, TT and FF corners with the same parasitics. One SPEF
of each level is handed over, and it serves every corner. ``make handoff``
compares the SPEF of every corner that the run timed, apart from its
``*DATE`` line, and fails if any two differ.

Every checksum is of the file as handed over. The flow's GDS carries the
time it was written, and so does the SPEF in its ``*DATE`` line, so the
hand-off copies are written without them, and a rebuild of the same layout
gives the same checksums. Releases 1.1 (run release_08) and 1.2 (run
release_10) are handed over this way; the slice's GDS, DEF and SPEF carry
the same checksums in both, and in runs release_03 to release_07, which
rebuilt the same slice.
Release 1.0 (run release_02) was
handed over before this and holds the flow's GDS with its timestamps and the three
identical files ``LEVEL_SS.spef``, ``LEVEL_TT.spef`` and ``LEVEL_FF.spef``,
one checksum per level.

3.5 Self-contained SDC
----------------------

``make handoff`` writes one SDC for each level, mode and corner,
``sdc/LEVEL_MODE_CORNER.sdc``, which makes 18 files. Each holds its mode
file with the clock and port files written in place, and it sources
nothing. Where the committed constraints call the sign-off helper
``at_mean_arrival``, the hand-off file names the register clock pin in full
(``-clock clk -reference_pin PIN``), and the file sets the propagated clocks
that the helper had set. The pin is the one that the level's sign-off run
took at that mode and corner, read from the constraints as the run applied
them (``timing/MODE/CORNER/effective.sdc``), and ``scripts/flow/handoff_sdc.tcl``
writes the files.

Sign-off times each mode and corner in a session of its own, and the helper
takes the register nearest the mean clock arrival of that session. The
reference pin therefore differs between corners, though not between modes,
and each corner has its own file. The pins of release 1.2 (runs
bank_slice_signoff_11 and gateway_signoff_09; every new layout of the top
has moved the top's, and in release 1.1 they were
``u_read_gather.entry_q[716]``, ``u_read_gather.entry_q[1359]`` and
``u_response_ingress.entry_q[1691]``) and of release 1.0 (runs
bank_slice_signoff_06 and gateway_signoff_04) for ``clk`` are given in the
following tables; the files name every pin, ``apb_clk``'s as well.

========== ====== ==================================================
Level      Corner Reference pin on ``clk``, release 1.2
========== ====== ==================================================
bank_slice SS     ``g_bank[0].u_bank.g_entry[5].row_q[0]$_DFF_P_/CLK``
bank_slice TT     ``g_bank[0].u_bank.g_entry[1].data_q[0]$_DFF_P_/CLK``
bank_slice FF     ``g_bank[3].u_bank.g_entry[2].data_q[58]$_DFF_P_/CLK``
gateway    SS     ``u_read_gather.entry_q[706]$_DFFE_PP_/CLK``
gateway    TT     ``u_axi_ingress.u_ar.entry_q[20]$_DFFE_PP_/CLK``
gateway    FF     ``u_axi_ingress.u_w.entry_q[1721]$_DFFE_PP_/CLK``
========== ====== ==================================================

Release 1.0:

========== ========= ====== ==================================================
Level      Clock     Corner Reference pin
========== ========= ====== ==================================================
bank_slice clk       SS     ``g_bank[0].u_bank.g_entry[1].data_q[28]$_DFF_P_/CLK``
bank_slice clk       TT     ``g_bank[3].u_bank.g_entry[5].data_q[57]$_DFF_P_/CLK``
bank_slice clk       FF     ``g_core_port[0].u_core_port.g_entry[1].epoch_q$_DFF_P_/CLK``
gateway    clk       SS     ``u_axi_ingress.u_w.stage_data_q[577]$_DFF_P_/CLK``
gateway    clk       TT     ``u_response_ingress.entry_q[1039]$_DFFE_PP_/CLK``
gateway    clk       FF     ``u_ordering.ready_tag_q[64]$_DFFE_PP_/CLK``
gateway    apb_clk   SS     ``u_apb.request_data[14]$_DFFE_PP_/CLK``
gateway    apb_clk   TT     ``u_apb.snapshot_q[29]$_DFFE_PP_/CLK``
gateway    apb_clk   FF     ``u_apb.request_data[5]$_DFFE_PP_/CLK``
========== ========= ====== ==================================================

``make check-handoff-sdc`` holds the files to sign-off. For each level, mode
and corner, OpenROAD reads the hand-off netlist, LEF, Liberty and SPEF with
the kit's cell and SRAM libraries, once with the hand-off SDC and once with
the committed mode file and its helper. The worst setup and hold slack of
every port must agree within 0.5 ps, the unconstrained endpoints must be the
same, and any warning or error while the hand-off SDC is read fails the
check. Clock ports, ports held by case analysis and ports that reach no cell
have no slack and are compared by kind. ``make check-handoff-sdc-fault``
drops the setup budget of ``fence_ack`` from the top's ``func`` file at SS,
which leaves the worst slack and the unconstrained endpoints as they were,
and the check must fail on that port.

Note that the check reads the kit's sequential libraries from the sign-off
run's own copy, in which the clock gates' CLK to GCLK arcs have no ``when``
condition. With the kit's files OpenSTA leaves 3,268 endpoints of the slice
and 1,089 of the top unconstrained in ``shift``, against none and one with
the copy, so an integrator who times ``shift`` with OpenSTA must remove that
condition as well.

The check was run on release 1.0's netlists, views and SPEF (run
handoff_sdc_01). Every port agreed to within 0.001 ps at every mode and
corner, and the worst slacks of each level agree with those of its sign-off
run to within 0.01 ps. The results are given in the following table, with
the worst slack over the ports and over the whole level in ps.

========== ========== ====== ======== ======= ============= ======== =======
Level      Mode       Corner Port     Port    Unconstrained Level    Level
                             setup    hold    endpoints     setup    hold
========== ========== ====== ======== ======= ============= ======== =======
bank_slice func       SS     +30.80   +5.57   4             +30.80   +5.57
bank_slice func       TT     +74.98   +8.81   4             +74.98   +8.81
bank_slice func       FF     +94.39   +6.79   4             +94.39   +6.79
bank_slice slices_off SS     +30.80   +5.57   4             +30.80   +5.57
bank_slice slices_off TT     +74.98   +8.81   4             +74.98   +8.81
bank_slice slices_off FF     +94.39   +6.79   4             +94.39   +6.79
bank_slice shift      SS     +5332.06 +5.57   0             +5332.06 +5.57
bank_slice shift      TT     +5404.35 +8.81   0             +5404.35 +8.81
bank_slice shift      FF     +5443.61 +6.79   0             +5443.61 +6.79
gateway    func       SS     +39.40   +48.24  52            +39.40   +32.67
gateway    func       TT     +155.89  +35.07  52            +155.89  +18.85
gateway    func       FF     +214.34  +19.48  52            +214.34  +11.98
gateway    slices_off SS     +39.40   +55.09  52            +39.40   +32.67
gateway    slices_off TT     +155.89  +35.35  52            +155.89  +18.85
gateway    slices_off FF     +214.34  +19.48  52            +214.34  +11.98
gateway    shift      SS     +725.33  +39.46  1             +198.50  +32.67
gateway    shift      TT     +819.74  +27.25  1             +458.01  +18.85
gateway    shift      FF     +869.01  +19.48  1             +597.38  +11.98
========== ========== ====== ======== ======= ============= ======== =======

In release run release_10 the check passed on release 1.2's views, every
port within 0.001 ps at every mode and corner, with the results in the
following table. The top's worst hold, +5.58 ps at FF, lies at its ports.

========== ========== ====== ======== ======= ============= ======== =======
Level      Mode       Corner Port     Port    Unconstrained Level    Level
                             setup    hold    endpoints     setup    hold
========== ========== ====== ======== ======= ============= ======== =======
bank_slice func       SS     +43.27   +17.23  4             +43.27   +17.13
bank_slice func       TT     +88.35   +14.23  4             +88.35   +10.73
bank_slice func       FF     +103.77  +11.40  4             +103.77  +5.28
bank_slice slices_off SS     +43.27   +17.23  4             +43.27   +17.13
bank_slice slices_off TT     +88.35   +14.23  4             +88.35   +10.73
bank_slice slices_off FF     +103.77  +11.40  4             +103.77  +5.28
bank_slice shift      SS     +5320.06 +17.23  0             +5320.06 +17.13
bank_slice shift      TT     +5395.25 +14.23  0             +5395.25 +10.73
bank_slice shift      FF     +5437.76 +11.40  0             +5437.76 +5.28
gateway    func       SS     +53.90   +21.84  52            +53.90   +21.84
gateway    func       TT     +162.03  +14.78  52            +162.03  +14.78
gateway    func       FF     +216.58  +5.58   52            +216.58  +5.58
gateway    slices_off SS     +53.90   +21.84  52            +53.90   +21.84
gateway    slices_off TT     +162.03  +18.10  52            +162.03  +18.10
gateway    slices_off FF     +216.58  +5.58   52            +216.58  +5.58
gateway    shift      SS     +757.14  +21.84  1             +182.75  +21.84
gateway    shift      TT     +837.70  +14.78  1             +445.51  +14.78
gateway    shift      FF     +881.71  +5.58   1             +587.77  +5.58
========== ========== ====== ======== ======= ============= ======== =======

4 Corners and Modes
===================

The block is timed at the three corners in the following table. The slow
corner is the specification's. Setup figures in this document are at the
slow corner, and hold figures are the worse of the slow and fast corners.

========== ======================== ==========================================
Corner     Process, supply, temp.   Figures and view
========== ======================== ==========================================
slow       SS, 0.63 V, 100 C        setup and hold slack, ``LEVEL_slow.lib``
typical    TT, 0.70 V, 25 C         clock slew at the registers,
                                    ``LEVEL_typical.lib``
fast       FF, 0.77 V, 0 C          hold slack, ``LEVEL_fast.lib``
========== ======================== ==========================================

Each corner carries 5% on-chip variation, early and late, and 10% on the
SRAM ``fakeram_256x64``, whose only view is typical (Constraints, section 3).
Clock uncertainty is 30 ps for setup and 8 ps for hold. The sign-off runs
time all three modes at all three corners, 51 items in runs gateway_signoff_01
and gateway_signoff_02.

Both levels are closed in the three modes of the following table. Their
clocks, case analysis and exceptions are given in the Constraints, sections
1, 2 and 7.

============== ======== =========== ===========================================
Mode           ``clk``  ``apb_clk`` Case analysis
============== ======== =========== ===========================================
``func``       1.0 ns   10 ns       ``scan_en`` 0, ``test_mode`` 0
``slices_off`` 1.0 ns   10 ns       as ``func``, with every slice isolated
                                    and its clock stopped (top), or its
                                    reset held (slice)
``shift``      10 ns    10 ns       ``scan_en`` 1, ``test_mode`` 1
============== ======== =========== ===========================================

The chip must time the block in ``slices_off`` as well as in ``func``,
because the slices are isolated and stopped in all power states other than
ON and DRAIN.

5 Physical Integration
======================

5.1 Pins and layers
-------------------

The pins lie on the edges given in the following table (Specification,
section 9.4). Their exact order and positions are in the pin-order view.

====== ===================================================== ====== ===========
Edge   Ports                                                 Pins   Layers
====== ===================================================== ====== ===========
North  ``s_axi_*``, ``rsp_*`` in lane order west to east,    1,792  M5 and M7
       controls, ``clk`` and ``rst_n`` at the centre
South  ``core_*``, port 0 at the west end to port 15 at      2,400  M5 and M7
       the east end
West   ``apb_*``, ``fence_*``, ``pwr_*``                     94     M4 and M6
East   ``scan_*``, ``test_mode``                             82     M4 and M6
====== ===================================================== ====== ===========

The block routes its signals on M2 to M7 and its supplies on M7 to M9. Over
the slice row one third of the M6 tracks, 800, are kept free throughout the
block and line up from the west to the east edge, so that group wiring can
cross the gateway east to west on M6 (Specification, section 9.5). The chip
must not route over the block on M7 to M9.

5.2 Supplies and bumps
----------------------

The block has the three supplies listed in the following table. The ground is
shared by both domains.

========= ============ ======================================================
Supply    Nominal      Feeds
========= ============ ======================================================
VDD       0.7 V        the top, always on
VDD_SW    0.7 V        the eight slices, removed by the board regulator on
                       request
VSS       0 V          both
========= ============ ======================================================

Bumps sit on a 50 um grid on M9 at x = 11.0 + 50 i and y = 25.62 + 50 j,
relative to the block's south-west corner, 36 sites with 13 VDD_SW, 18 VSS
and 5 VDD bumps. The map is given in the Specification, section 9.6, and in
the bump map of the hand-off with the feed points that sign-off used. The
block must be placed so that the chip's bump grid falls on these sites.
VDD_SW bumps lie only over the slices, each slice lies under a column of
the grid, and the north row over the north strip takes VDD and VSS.

5.3 Static drop
---------------

The static drop limit is shared between the levels, 2.0% for the top and
0.4% for each slice at the peak workload (Specification, section 6.5). The
chip's package and bumps are outside this budget and must be budgeted by the
chip.

Sign-off counts every SRAM at 3.0 mW, its power when accessed in every cycle,
so its drop is the bound with all 32 SRAMs active. The testbench's peak
workload (run ``workload``, case ``peak``) reached 26.7 SRAM accesses a cycle
of 32. The project's own grid run, ``make ir-gateway IR_STAGE=6_final``
(``flow/gateway/ir_grid.tcl``), solves the top's grid from the bumps on the
routed database, with each slice drawing a set power and the top's cells
23.7 mW. It was run on the layout of run gateway_route_06 at the
slice power of sign-off and at 26.3 mW, the slice's power with its SRAMs at
the bench's access rate. The following table gives the worst drop of each
rail. Every figure is an estimate, because the SRAM view is typical only and
has no power figure.

=========================== ====== ============== ============ ============ ============
Run                         Level  Slice power    VDD          VDD_SW       VSS
=========================== ====== ============== ============ ============ ============
bank_slice_signoff_06       slice  28.3 mW        none         0.27%        0.27%
gateway_signoff_03          top    28.3 mW        1.47%        0.93%        0.96%
gateway_signoff_04          top    28.3 mW        1.52%        0.93%        0.96%
bank_slice_signoff_07       slice  28.27 mW       none         0.27%        0.27%
gateway_signoff_05          top    28.27 mW       1.70%        0.93%        0.96%
bank_slice_signoff_08       slice  28.27 mW       none         0.27%        0.27%
gateway_signoff_06          top    28.27 mW       1.68%        0.93%        0.96%
bank_slice_signoff_09       slice  28.27 mW       none         0.27%        0.27%
gateway_signoff_07          top    28.27 mW       1.68%        0.93%        0.96%
bank_slice_signoff_10       slice  28.27 mW       none         0.27%        0.27%
gateway_signoff_08          top    28.27 mW       1.68%        0.93%        0.96%
release_09, top             top    28.27 mW       2.38%        0.93%        0.96%
bank_slice_signoff_11       slice  28.27 mW       none         0.27%        0.27%
gateway_signoff_09          top    28.27 mW       1.64%        0.93%        1.00%
grid run, gateway_route_06  top    28.3 mW        1.32%        1.01%        1.13%
grid run, gateway_route_06  top    26.3 mW        1.32%        0.94%        1.06%
=========================== ====== ============== ============ ============ ============

The slice's drop adds to the top's. At sign-off's slice power the grid run
and run bank_slice_signoff_06 give 1.28% on VDD_SW and 1.40% on VSS at the
slice's cells, against the 2.4% that the two levels share. In release 1.2
the sign-off figures add to 1.20% on VDD_SW and 1.27% on VSS, and VDD is
1.64% at the leaf clock buffers of a cluster of registers in the south
strip, about 320 um east of the strip's one VDD bump. On the grid of
release 1.1, with one VDD strap on M9 a period, the same kind of cluster
dropped 2.38% in release run release_09, and release 1.2 carries a second
VDD strap in each period (Specification, section 9.6). In release 1.1 VDD
was 1.68% at the leaf clock buffers of the top's north-east corner. The
grid run was not repeated on either layout.

5.4 Regulator handshake
-----------------------

``pwr_sw_off_req`` and ``pwr_sw_good`` are asynchronous to both clocks. The
regulator must follow the rules below.

1. While ``pwr_sw_off_req`` is low, supply VDD_SW and drive ``pwr_sw_good``
   high once it is within range.
2. When ``pwr_sw_off_req`` rises, remove VDD_SW and lower ``pwr_sw_good``
   within PWR_TIMEOUT cycles of ``clk`` (0xFFFF at reset, 65.5 us at
   1.0 GHz).
3. When ``pwr_sw_off_req`` falls, restore VDD_SW and raise ``pwr_sw_good``
   within the same count. The block waits a further PWR_SETTLE cycles.
4. Lower ``pwr_sw_good`` no later than VDD_SW leaves its range, for any
   reason. The slice outputs can then be unknown for up to 5 ``clk`` cycles
   until the block isolates them (Interface Reference, section 9.3).

``pwr_sw_off_req`` is a registered level that the regulator samples on its
own clock. It is low during and after a core reset and throughout test mode,
so VDD_SW must be supplied at chip power-up and during scan test.

6 Clocks and Resets
===================

The clocks and resets must meet the requirements in the following table.

============== ============================================================
Signal         Requirement
============== ============================================================
``clk``        1.0 GHz, entering at the centre of the north edge, and
               100 MHz for scan shift
``apb_clk``    100 MHz, asynchronous to ``clk``, also 100 MHz in shift. It
               can stop between transfers with ``apb_psel`` low, but must
               run from the fall of ``rst_n`` until 90 ns after its
               release.
``rst_n``      active low, any timing, held low for at least four ``clk``
               cycles with ``clk`` running
``apb_rst_n``  active low, any timing, synchronized to ``apb_clk`` by two
               flops, so ``apb_clk`` must run while it is low
============== ============================================================

The two resets are independent. A reset of one domain leaves the other
running, and the block refuses transfers on the ports of the domain in reset
(Interface Reference, section 10). After ``rst_n`` the block powers its
slices up by itself. It reaches ON between PWR_SETTLE + 16 and
PWR_SETTLE + 40 cycles after the release when VDD_SW is already good, and
until then the core ports are held off and AXI bursts are answered with
SLVERR. APB transfers into the ``clk`` domain end with PSLVERR for up to
90 ns after the later release (Interface Reference, section 10.1).
SRAM contents survive a core reset while VDD_SW stays on, but
gateway writes still in the write buffers are lost. The power state, its
errors and the BIST results survive an APB reset.

Port delays count from the mean clock arrival at the block's registers
(Constraints, section 1), so the chip's neighbours must meet the port
budgets of the Constraints, section 4, from that arrival. ``pwr_sw_good`` is
synchronized inside the block.

7 Power Control and Isolation
=============================

7.1 Power states
----------------

The power sequencer runs in the ``clk`` domain, and its state code is read in
PWR_STATUS. The states that software meets are listed in the following
table. Their behaviour at the ports is given in the Interface Reference,
section 9.

==== ============= ===========================================================
Code State         Seen by software
==== ============= ===========================================================
0    UP_WAIT       power-up requested, waiting for power-good
1    UP_SETTLE     power-good seen, counting PWR_SETTLE
2    UP_RESET      slice clocks on, slice reset held for 16 cycles
3    UP_RELEASE    slice reset released, isolation released a cycle later
4    ON            normal operation, BIST and power-down accepted
5    DRAIN         power-down accepted, open bursts and tags complete
6    DOWN          slices isolated, reset and stopped, rail request high
7    OFF           rail off, power-up accepted
8    FAULT         power-good lost, work in flight retired with errors
==== ============= ===========================================================

7.2 Isolation and clamps
------------------------

Every slice output is clamped to 0 by an AND gate in the top, on VDD, while
its pass signal is low. No isolation cell is to be inserted, because the
clamps are in the RTL and synthesis keeps each one as a separate gate. Each
slice ``s`` has the clamp groups listed in the following table, instances of
``isolation_clamp`` in ``g_lane[s]`` of the top (Specification, section
6.1). Each pass signal is also low while the top's reset copy beside the
slice is asserted.

.. list-table::
   :header-rows: 1
   :widths: 22 40 10 28

   * - Group
     - Slice signals
     - Value
     - Pass signal and register
   * - ``u_clamp_north``
     - ``scan_out``, ``gw_rq_valid``, ``gw_rq_data``, ``gw_credit``,
       ``gw_epoch_seen``, ``gw_core_busy``, ``gw_idle``, ``bist_done``,
       ``bist_fail``
     - 0
     - ``north_pass``, from ``isolate_q`` in ``slice_control_north``
   * - ``u_clamp_south``
     - ``core_rsp_valid``, ``core_rdata``
     - 0
     - ``south_pass``, from ``isolate_q`` in ``slice_control_south``
   * - ``u_clamp_core_ready``
     - ``core_ready``
     - 0
     - ``core_pass``, from ``core_open_q``
   * - ``u_gate_core_valid``
     - ``core_valid`` into the slice
     - 0
     - ``core_pass``, from ``core_open_q``

Isolation is on from reset and in all states other than ON and DRAIN. The
core ports are closed from the start of a power-down until isolation is
released again. ``test_mode`` forces the pass signals high, so the slice
scan chains pass their clamps. While the slices are isolated the block's
ports behave as the Interface Reference, section 9.4, gives: ``core_ready``,
``core_rsp_valid`` and ``core_rdata`` are 0, AXI bursts are answered with
SLVERR, response beats are dropped and reported with ``rsp_done_err``, and a
fence is acknowledged in the next cycle.

7.3 Power cycle of the routed netlist
-------------------------------------

The four-state power-cycle check (``make power-x-netlist``) simulates the
routed top's final netlist with the slice outputs driven unknown while their
rail is off, and watches the 8,940 top flops and the top's outputs. It was run
on the release layouts in runs release_02, release_04, release_05,
release_07, release_08 and release_10 and passed in each, on release 1.2's
top with its new registers. The following table gives
its two cases as release_04 ran them; release_05, release_07 and
release_08 checked the same cycles, with 658 and 457 isolated cycles
(release_05 and release_08) and 659 and 458 (release_07). In release_10
the harness first waits out the ``clk`` side's refusal of APB transfers
after the resets, so the cases ran 1,271 and 1,061 cycles, with 659 and
458 isolated.

===================== ======= ======== =================================================
Case                  Cycles  Isolated Result
===================== ======= ======== =================================================
off and on            1,241   659      no top flop or output unknown while the slices
                                       were isolated, traffic resumed with correct data
loss of power-good    1,031   458      slices isolated 4 cycles after the loss (limit 5),
                                       no top flop or output unknown while isolated,
                                       traffic resumed with correct data
===================== ======= ======== =================================================

In the loss case ``core_ready``, ``core_rsp_valid``, ``core_rdata`` and
``scan_out`` were unknown for 3 cycles and ``s_axi_rdata`` for 2, between the
loss and isolation. These outputs are driven from the slice outputs through
the clamps, so they can be unknown in that window, as section 5.4 states.

8 Registers
===========

The APB registers that software uses are listed in the following table. The
access rules and the full field list are given in the Interface Reference,
section 11. All registers but ID live in the ``clk`` domain, and a transfer
that reaches them takes at most 8 ``apb_clk`` cycles. A write that ends with
PSLVERR has changed nothing.

====== ============= ====== ========== =======================================
Offset Name          Access Reset      Fields used by software
====== ============= ====== ========== =======================================
0x000  ID            RO     0x47570100 design identifier and version
0x004  PWR_CMD       WO     0          bit 0 DOWN, bit 1 UP
0x008  PWR_STATUS    RO     -          [3:0] state code, bit 8 power-good,
                                       bit 9 isolated
0x00C  PWR_ERR       W1C    0          bit 0 TIMEOUT, bit 1 LOSS
0x010  PWR_TIMEOUT   RW     0xFFFF     [15:0] cycles allowed for power-good
                                       to change
0x014  PWR_SETTLE    RW     0x40       [7:0] cycles after power-good
0x018  BIST_CMD      WO     0          bit 0 START
0x01C  BIST_STATUS   RO     0          bit 0 BUSY, bit 1 DONE, bit 2 FAIL
0x020  BIST_FAIL     RO     0          bit n set when bank n failed
0x024  AXI_ERR       W1C    0          bit 0 WLAST, bit 1 unsupported burst
====== ============= ====== ========== =======================================

9 Software Sequences
====================

9.1 Power-down
--------------

1. Stop remote traffic to the cluster, or accept that bursts arriving from
   now on are answered with SLVERR.
2. Read BIST_STATUS and wait while BUSY is set.
3. Write PWR_CMD with DOWN (0x1). PSLVERR means the state was not ON.
4. Poll PWR_STATUS until the state code is 7 (OFF).
5. Read PWR_ERR. TIMEOUT set means the regulator did not lower power-good in
   time, and OFF was entered all the same.

SRAM contents are lost over the power cycle.

9.2 Power-up
------------

1. Check that the state code in PWR_STATUS is 7 (OFF).
2. If needed, write PWR_SETTLE and PWR_TIMEOUT.
3. Write PWR_CMD with UP (0x2).
4. Poll PWR_STATUS until the state code is 4 (ON).
5. If the state returns to 7 and PWR_ERR shows TIMEOUT, power-good did not
   come. Clear TIMEOUT and repeat from step 3 once the regulator is ready.
6. Load the data that the cluster needs, because the banks start undefined.

9.3 Error recovery
------------------

A loss of power-good while the slices are up sets LOSS in PWR_ERR and retires
every burst, tag and fence in flight with errors. The remote clusters and the
cluster's own fetches see SLVERR or ``rsp_done_err`` and must retry.

1. Read PWR_ERR and PWR_STATUS. The state passes through 8 (FAULT) to 7 (OFF)
   once power-good is low.
2. Wait for state 7.
3. Write PWR_ERR with the bits that were set, to clear them.
4. Power up as in section 9.2, and reload the banks.

If power-good comes back high during FAULT, the state stays in FAULT until
PWR_TIMEOUT cycles have passed, then enters OFF with TIMEOUT set as well.

AXI_ERR records a WLAST that disagreed with the burst length and an
unsupported burst. Both are cleared by writing one, and neither stops the
block.

9.4 Memory BIST
---------------

1. Check that the state code is 4 (ON) and that the response stream is idle.
2. Write BIST_CMD with START (0x1). PSLVERR means the state was not ON or
   BIST was busy.
3. Poll BIST_STATUS until DONE is set. DONE comes at least 2,560 ``clk``
   cycles after START once the gateway is quiet (Interface Reference,
   section 12), and came within 2,700 cycles in the testbench's ``bist``
   run (Specification, section 11).
4. If FAIL is set, read BIST_FAIL. Bit ``n`` marks bank ``n``, which is bank
   ``n / 8`` of slice ``n mod 8``.
5. Reload the banks, which hold zeros after BIST.

AXI bursts, new response tags and core requests are held off while BIST
runs. A loss of power-good during BIST ends it with DONE, FAIL and every bit
of BIST_FAIL set.

10 Test Hookup
==============

The block is full scan with 40 chains on ``scan_in[39:0]`` and
``scan_out[39:0]``, on the east edge. The chains shift on the rising edge at
100 MHz with ``scan_en`` and ``test_mode`` high, and a chain may invert its
data. The chains are listed in the following table, with their lengths from
the latest runs that recorded them.

.. list-table::
   :header-rows: 1
   :widths: 14 30 12 18 26

   * - Chains
     - Ports and owner
     - Clock
     - Length (flops)
     - Run
   * - 0 to 31
     - ``scan_in[k]``, ``scan_out[k]``, chain ``k mod 4`` of slice
       ``k / 4``, through the slice's north clamp
     - ``clk``
     - 891 each
     - bank_slice_signoff_03
   * - 32 to 38
     - ``scan_in[38:32]``, ``scan_out[38:32]``, the top
     - ``clk``
     - 1,267 or 1,268
     - gateway_route_04, gateway_route_06
   * - 39
     - ``scan_in[39]``, ``scan_out[39]``, the top's APB registers
     - ``apb_clk``
     - 65
     - gateway_route_04, gateway_route_06

The tester must therefore clock both ``clk`` and ``apb_clk``. The tester and
the chip's scan wiring have 4,000 ps of the 10 ns shift period on each side
of a chain (Constraints, section 4). The scan shift simulation (``make
scan-shift-gateway``) passed 512 bits through each chain of the routed
netlists of those runs, with no wrong or unknown bit. Sign-off's fault
``chain_into_slice`` requires it to find a top chain that runs into a slice
(section 2.3). The top's chains are stitched in the layout, and the RTL ties
``scan_out[39:32]`` low, so scan patterns must be made from the final
netlist of the hand-off.

``test_mode`` must be held high for the whole of scan test. It forces every
clock gate on, isolation off and the rail request low, and lets ``rst_n`` and
``apb_rst_n`` assert the resets directly (Interface Reference, section 15).
``scan_en`` and ``test_mode`` must be low in functional operation. Memory BIST
is run in functional mode over APB (section 9.4), not from the scan pins.

11 Known Limits
===============

The limits of the delivered block are listed in the following table, each
with its figure and the run that gave it. All power and drop figures rest
on the typical-only SRAM view at 3.0 mW a bank and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Limit
     - Figure
     - Run
   * - SRAM view typical only
     - ``fakeram_256x64`` has a typical view and no power figure. Its
       delays carry a 10% derate at each corner, and the slow and fast
       Liberty of both levels rest on it.
     - all runs
   * - Power, estimated
     - 28.27 mW in one slice and 248.60 mW in the block at the peak
       workload, with every SRAM at 3.0 mW (release 1.0: 28.3 and
       250.8 mW)
     - bank_slice_signoff_11, gateway_signoff_09
   * - Static drop, estimated
     - Sign-off's drop is the bound with all 32 SRAMs accessed in every
       cycle, against the 26.7 of 32 that the bench's peak workload
       reached (section 5.3).
     - bank_slice_signoff_11, gateway_signoff_09, grid run on
       gateway_route_06
   * - DRC sampled
     - The sign-off command runs the kit's deck on a sample of the die's
       10 um windows, 36 of them or a fifth, whichever is more. It read
       183 of the top's 912 windows and 36 of the slice's 96, with no
       marker beyond those of a stock block. DRC passed at both levels in
       the release runs of 1.0, 1.1 and 1.2. The router reported no marker
       on the top's release layouts.
     - gateway_signoff_02, bank_slice_signoff_02, gateway_signoff_04,
       gateway_signoff_05 to gateway_signoff_09, gateway_route_07,
       gateway_route_09, gateway_route_10, gateway_route_12,
       gateway_route_13, gateway_route_16
   * - Mutant survivors
     - Two mutants change nothing that the Interface Reference defines at
       the ports, and stay listed with their causes in
       ``signoff/pending``. ``mutant_slice_94`` rewrites a free entry of
       the read command store in ``gateway_port``. That no rewritten entry
       is read rests on a proof by k-induction that covers every cycle
       after reset (``make proof-read-store``).
       ``mutant_gateway_93`` loses a reset in ``core_port``, seen only on
       ``core_rdata`` while ``core_rsp_valid`` is low. Slice mutant 99,
       the SRAM enabled in idle cycles, is now caught by the testbench's
       check of each SRAM's enables against the accepted traffic. The
       release runs caught 30 of 30 slice mutants and 19 of 20 in control
       logic, and 30 of 30 and 19 of 20 at the top.
     - ``signoff/pending``, bank_slice_signoff_11, gateway_signoff_09
   * - Port timing
     - The ECO stage repairs the routed top's setup towards a 48 ps
       margin, and reached +47.4 ps in the layout's own timer on release
       1.2's top. Sign-off gave +53.9 ps of setup (1.1: +38.2, 1.0:
       +39.4). Flat timing of both levels gave +26.5 ps in ``func`` at the
       slow corner (1.1: +18.7, 1.0: +21.2 on ``s_axi_rdata``): its
       budgets count from a reference register inside a slice, which
       moves with the top's tree by 20 ps or more from one layout to the
       next (section 2.2).
     - gateway_signoff_09, release_10, release_08, release_02,
       gateway_route_16
   * - FAULT after a loss
     - The AXI write and response ports stay held until the sequencer
       leaves FAULT, which lasts up to PWR_TIMEOUT cycles if power-good
       comes back high during it (section 9.3).
     - design behaviour, not a run
   * - Size against the first estimate
     - 129,517 placed standard cells against about 195,000, about 66%.
       They are eight slices of 11,138 cells and the top's 40,413,
       27,806 fewer than release 1.0's 157,323, since releases 1.1 and
       1.2 recover cells that placement and repair had added (run
       release_10). The write buffers are at their largest accepted
       depth of six, and no logic was added to reach a size.
     - bank_slice_signoff_11, gateway_signoff_09
   * - Own check of faults
     - ``check-faults`` catches 41 of its 42 bad inputs: the top's
       utilization rule (52% of the core within two points) passes on
       6,000 added buffers, since the release top sits at 51.4%. A case
       of 12,000 buffers fails it at 55.8%.
     - release_10, release_08, release_07, release_05, release_04,
       release_03
   * - Added cells against release 1.0
     - No kind with a target stands above release 1.0. Hold cells stand
       at 7,684 against 35,294, slew and load repair at 479 cells against
       754 (41.5 against 71.9 um2), both levels together, since the top's
       ECO takes out the surplus ones, and setup repeaters at 964.3 um2
       against 1,016.6 (9,781 cells against 10,789). Setup remaps, which
       have no target, rose from 463 to 1,060.
     - release_10, gateway_route_16, recovery_01
   * - Crosstalk
     - Sign-off analyses no crosstalk. By the static bound (coupling
       grounded at twice its value for setup, at none for hold, no timing
       windows) the top reads -61.0 ps setup and -0.5 ps hold, after its
       ECO's round for hold with coupling, and the slice -28.1 and -9.8
       ps in the func mode; the layout tool's coupling model reads more
       (-233.9 / -22.8 ps at the top). An integrator with a signal-integrity
       timer should run it on the hand-off SPEF, which holds the coupling
       capacitances, before relying on the sign-off slack.
     - gateway_crosstalk_01, gateway_route_16, bank_slice_route_04

The chip's neighbours must meet the port budgets of the Constraints,
section 4, without borrowing from the block, because flat timing leaves
little margin on the ``s_axi_rdata`` outputs of the release layout.
