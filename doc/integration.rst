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

The block is not signed off. The slice's whole sign-off run on the current
RTL, run bank_slice_signoff_04, ended SIGNOFF PASS on the layout rebuilt in
run bank_slice_signoff_03. The top's current layout is that of run
gateway_route_05, on which the sign-off command's slack and electrical groups
pass. The top's last whole sign-off run, gateway_signoff_02, was made on the
earlier layout of run gateway_route_04 and failed only its ``levels`` check
(section 10).

2 Hand-off Views
================

2.1 Views
---------

``make handoff`` collects the views of both levels in ``build/handoff/``, and
``make signoff`` runs it after the sign-off runs, so that their parasitics
and drop reports go with the layouts they judged. The views are listed in the
following table, with the target that makes each and the latest recorded run
whose database it comes from. The release run replaces those runs, and its
name is to be taken from runs/ once it is recorded.

.. list-table::
   :header-rows: 1
   :widths: 12 42 22 24

   * - Folder
     - Content
     - Made by
     - Latest recorded run
   * - ``gds/``
     - layout of the slice, and of the top merged with the eight slices
     - ``make gds-bank_slice``, ``make gds-gateway``
     - bank_slice_signoff_04, gateway_route_05
   * - ``def/``
     - routed DEF of both levels
     - ``make gds-LEVEL``
     - bank_slice_signoff_04, gateway_route_05
   * - ``netlist/``
     - final gate-level Verilog of each level, and a power-aware netlist of
       each level with the supplies VDD, VDD_SW and VSS connected
     - ``make gds-LEVEL``, ``make handoff``
     - bank_slice_signoff_04, gateway_route_05
   * - ``spef/``
     - parasitics that the sign-off command extracted for each level, one
       file for each extraction corner that it used
     - ``make signoff``
     - bank_slice_signoff_04, gateway_signoff_02 (layout of
       gateway_route_04)
   * - ``lef/``
     - abstract of each level with signal pins, supply pins and
       obstructions
     - ``make abstract-LEVEL``
     - bank_slice_signoff_04, gateway_route_05
   * - ``lib/``
     - timing model of each level at the slow, typical and fast corners
       (section 3)
     - ``make abstract-LEVEL``
     - bank_slice_signoff_04, gateway_route_05
   * - ``sdc/``
     - constraints of both levels, one file for each mode, with the shared
       clock and port files (Constraints, section 9)
     - ``make handoff``, from ``constraints/``
     - the release commit
   * - ``upf/``
     - power domains, supplies, power states and isolation (Constraints,
       section 8)
     - ``make handoff``, from ``upf/``
     - the release commit
   * - ``reports/``
     - pin order of each level, with the scan pins and the supply pins
       listed apart from the functional pins. Grid reports by rail and
       layer, with the via arrays. The bump map with the feed points of
       each bump. The drop reports of the sign-off runs.
     - ``make pins-LEVEL``, ``make sources-gateway``, ``make handoff``,
       ``make signoff``
     - bank_slice_signoff_04, gateway_signoff_02 for the drop reports,
       gateway_route_05 for the rest
   * - ``MANIFEST``
     - each file of the hand-off with its size, SHA-256, commit and run
     - ``make handoff``
     - the release run

The MANIFEST of the release run is authoritative. Where this document and
the MANIFEST differ on a file, its commit or its run, the MANIFEST holds. The
small text views are also committed, in ``views/``. GDS, DEF, netlists and
SPEF are rebuilt from the committed sources and are not committed.

The Liberty models and the ``func`` SDC time the block's ports against the
same budgets as the chip (Constraints, section 4). The Liberty models are
written from the routed database with the layout's constraints, which are
those of ``func``, so ``slices_off`` and ``shift`` must be timed on the
netlist and SPEF with the SDC of that mode.

2.2 What was run
----------------

No recorded run has yet built the views in the form of section 2.1. The
last hand-off build was part of a ``make signoff`` from a clean clone at
commit 62d796e, which rebuilt both levels and wrote the GDS, LEF, Liberty,
final netlist, the flow's SPEF, SDC, UPF, pin order and bump feed points.
At that commit the views were collected before the sign-off runs, so they
held no drop report. Its slice run ended SIGNOFF PASS, and its top run was still in the constraint
audit of the ``shift`` mode when its figures were taken, with all the checks
that had finished passed. The DEF, the power-aware netlists, the sign-off
parasitics, the grid reports and the MANIFEST have not been handed over by
any recorded run.

3 Corners and Modes
===================

The block is timed at the three corners in the following table. The slow
corner is the specification's, and the slack figures in this document are setup at the
slow corner and hold at the fast corner.

========== ======================== ==========================================
Corner     Process, supply, temp.   Figures and view
========== ======================== ==========================================
slow       SS, 0.63 V, 100 C        setup slack, ``LEVEL_slow.lib``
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

4 Physical Integration
======================

4.1 Pins and layers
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

4.2 Supplies and bumps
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

The static drop limit is shared between the levels, 2.0% for the top and
0.4% for each slice at the peak workload (Specification, section 6.5). The
chip's package and bumps are outside this budget and must be budgeted by the
chip.

4.3 Regulator handshake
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

5 Clocks and Resets
===================

The clocks and resets must meet the requirements in the following table.

============== ============================================================
Signal         Requirement
============== ============================================================
``clk``        1.0 GHz, entering at the centre of the north edge, and
               100 MHz for scan shift
``apb_clk``    100 MHz, asynchronous to ``clk``, also 100 MHz in shift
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
SLVERR. SRAM contents survive a core reset while VDD_SW stays on, but
gateway writes still in the write buffers are lost. The power state, its
errors and the BIST results survive an APB reset.

Port delays count from the mean clock arrival at the block's registers
(Constraints, section 1), so the chip's neighbours must meet the port
budgets of the Constraints, section 4, from that arrival. ``pwr_sw_good`` is
synchronized inside the block.

6 Power Control and Isolation
=============================

6.1 Power states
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

6.2 Isolation and clamps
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

7 Registers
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

8 Software Sequences
====================

8.1 Power-down
--------------

1. Stop remote traffic to the cluster, or accept that bursts arriving from
   now on are answered with SLVERR.
2. Read BIST_STATUS and wait while BUSY is set.
3. Write PWR_CMD with DOWN (0x1). PSLVERR means the state was not ON.
4. Poll PWR_STATUS until the state code is 7 (OFF).
5. Read PWR_ERR. TIMEOUT set means the regulator did not lower power-good in
   time, and OFF was entered all the same.

SRAM contents are lost over the power cycle.

8.2 Power-up
------------

1. Check that the state code in PWR_STATUS is 7 (OFF).
2. If needed, write PWR_SETTLE and PWR_TIMEOUT.
3. Write PWR_CMD with UP (0x2).
4. Poll PWR_STATUS until the state code is 4 (ON).
5. If the state returns to 7 and PWR_ERR shows TIMEOUT, power-good did not
   come. Clear TIMEOUT and repeat from step 3 once the regulator is ready.
6. Load the data that the cluster needs, because the banks start undefined.

8.3 Error recovery
------------------

A loss of power-good while the slices are up sets LOSS in PWR_ERR and retires
every burst, tag and fence in flight with errors. The remote clusters and the
cluster's own fetches see SLVERR or ``rsp_done_err`` and must retry.

1. Read PWR_ERR and PWR_STATUS. The state passes through 8 (FAULT) to 7 (OFF)
   once power-good is low.
2. Wait for state 7.
3. Write PWR_ERR with the bits that were set, to clear them.
4. Power up as in section 8.2, and reload the banks.

If power-good comes back high during FAULT, the state stays in FAULT until
PWR_TIMEOUT cycles have passed, then enters OFF with TIMEOUT set as well.

AXI_ERR records a WLAST that disagreed with the burst length and an
unsupported burst. Both are cleared by writing one, and neither stops the
block.

8.4 Memory BIST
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

9 Test Hookup
=============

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
     - gateway_route_04
   * - 39
     - ``scan_in[39]``, ``scan_out[39]``, the top's APB registers
     - ``apb_clk``
     - 65
     - gateway_route_04

The tester must therefore clock both ``clk`` and ``apb_clk``. The tester and
the chip's scan wiring have 4,000 ps of the 10 ns shift period on each side
of a chain (Constraints, section 4). The scan shift simulation passed 512
bits through each chain of the routed netlists of those runs. It passed
again on the top's layout of run gateway_route_05, whose chain lengths were
not recorded. The top's chains are stitched in the layout, and the RTL ties
``scan_out[39:32]`` low, so scan patterns must be made from the final
netlist of the hand-off.

``test_mode`` must be held high for the whole of scan test. It forces every
clock gate on, isolation off and the rail request low, and lets ``rst_n`` and
``apb_rst_n`` assert the resets directly (Interface Reference, section 15).
``scan_en`` and ``test_mode`` must be low in functional operation. Memory BIST
is run in functional mode over APB (section 8.4), not from the scan pins.

10 Known Limits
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
   * - Not signed off
     - The top's last whole sign-off run passed 28 of its 29 checks and
       failed ``levels``, because the slice's passing run was older than
       the top RTL that the slice's testbench reads. No whole run has been
       made on the top's current layout.
     - gateway_signoff_02, gateway_route_05
   * - SRAM view typical only
     - ``fakeram_256x64`` has a typical view and no power figure. Its
       delays carry a 10% derate at each corner, and the slow and fast
       Liberty of both levels rest on it.
     - all runs
   * - Power, estimated
     - 251.0 mW at the peak workload, 226.6 mW of it in the slices, and
       28.3 mW in one slice
     - gateway_signoff_02, bank_slice_signoff_03 (repeated in
       bank_slice_signoff_04)
   * - Static drop, estimated
     - The top's drop is 1.59% on VDD (11.1 mV), 0.93% on VDD_SW (6.5 mV)
       and 1.02% on VSS (7.16 mV), against 2.0%, and the slice's 0.27%
       against 0.4%. The drop has
       not been solved on the layout of run gateway_route_05.
     - gateway_signoff_02 on gateway_route_04, bank_slice_signoff_03
   * - DRC sampled
     - The sign-off command runs the kit's deck on a sample of the die's
       10 um windows, 36 of them or a fifth, whichever is more. It read
       183 of the top's 912 windows and 36 of the slice's 96, with no
       marker beyond those of a stock block. The router reported no marker
       on either layout.
     - gateway_signoff_02, bank_slice_signoff_02, bank_slice_route_01,
       gateway_route_05
   * - Mutant survivors
     - Three mutants change nothing that the Interface Reference defines at
       the ports, so no test can catch them. They are listed with their
       causes in ``signoff/pending``: ``mutant_slice_94`` (a free entry of
       the read command store in ``gateway_port``), ``mutant_slice_99``
       (the SRAM enabled in idle cycles in ``bank_controller``) and
       ``mutant_gateway_93`` (a lost reset in ``core_port``, seen only on
       ``core_rdata`` while ``core_rsp_valid`` is low). In the top's
       mutant runs, mutant 93 was the one survivor.
     - ``signoff/pending``, gateway_signoff_02, gateway_route_05
   * - Setup margin of the port paths
     - +16.6 ps of setup in sign-off and +10.4 ps in flat timing of both
       levels, against +4.6 ps and +1.8 ps on the previous layout. The
       worst paths of run gateway_route_04 ran from ``s_axi_rready`` to the
       read gather's select registers, whose clock arrives 75 ps before
       the register that the port budget counts from, and to
       ``core_rdata``.
     - gateway_route_05, gateway_route_04
   * - FAULT after a loss
     - The AXI write and response ports stay held until the sequencer
       leaves FAULT, which lasts up to PWR_TIMEOUT cycles if power-good
       comes back high during it (section 8.3).
     - design behaviour, not a run
   * - Size against the first estimate
     - 157,294 placed cells against about 195,000, about 81%. They are
       eight slices of 13,638 cells and the top's 48,190. The write buffers are at their
       largest accepted depth of six, and no logic was added to reach a
       size.
     - bank_slice_route_01, gateway_route_05

Because of the small setup margin, the chip's neighbours must meet the port
budgets of the Constraints, section 4, without borrowing from the block.
