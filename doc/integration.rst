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
Specification. This document lists what the chip needs to place, connect,
time and operate it.

2 Hand-off Views
================

The block is delivered as the views in the following table, all built by the
Makefile from a clean checkout. Every view covers the whole block with its
eight slices, and the slice views are delivered as well for flat timing. The
layout views of a level are built in ``build/LEVEL/results/asap7/LEVEL/base/``
by the targets ``gds-LEVEL`` and ``abstract-LEVEL``, with LEVEL ``bank_slice``
or ``gateway``. The slice has been built through both targets (Run
bank_slice_route_01), and the top so far only to placement (Run
gateway_place_01). Locations not yet fixed by a target are marked as to be
confirmed.

=================== ====================================== =========================
View                Content                                Location
=================== ====================================== =========================
GDS                 merged layout of the top and the       ``6_final.gds``
                    eight slices
LEF                 abstract with signal pins, supply pins ``LEVEL.lef``
                    and obstructions
Liberty             timing model in ``func`` mode, one     ``LEVEL_slow.lib``,
                    file a corner: slow (SS, 0.63 V,       ``LEVEL_typical.lib``,
                    100 C), typical and fast (FF,          ``LEVEL_fast.lib``
                    0.77 V, 0 C)
Netlist             gate-level Verilog of the top and of   to be confirmed
                    ``bank_slice``
SPEF                parasitics of the top and of the       to be confirmed
                    slice, one file a corner
SDC                 one file a mode: ``func``,             ``constraints/``, as the
                    ``slices_off``, ``shift``              Constraints, section 9
UPF                 power domains, supplies, isolation     ``upf/gateway.upf``
Pin order           pin names, edges, layers and           to be confirmed
                    positions
Grid report         straps, pitches and bump map of both   to be confirmed
                    levels
IR report           static drop of VDD and VDD_SW at the   to be confirmed
                    peak workload, marked as an estimate
=================== ====================================== =========================

The Liberty and the SDC of ``func`` time the block's ports against the same
budgets as the chip. Every IR figure counts SRAM current from a typical-only
abstract model and is an estimate.

3 Physical Integration
======================

3.1 Pins and layers
-------------------

The pins lie on the edges given in the following table. The exact order is in
the pin-order view.

====== ===================================================== ==============
Edge   Ports                                                 Layers
====== ===================================================== ==============
North  ``s_axi_*``, ``rsp_*`` in lane order west to east,    M5 and M7
       controls, ``clk`` and ``rst_n`` at the centre
South  ``core_*``, port 0 at the west end to port 15 at      M5 and M7
       the east end
West   ``apb_*``, ``fence_*``, ``pwr_*``                     M4 and M6
East   ``scan_*``, ``test_mode``                             M4 and M6
====== ===================================================== ==============

The block routes its signals on M2 to M7 and its supplies on M7 to M9. Over
the slice row one third of the M6 tracks, 800, are kept free throughout
the block and line up from the west to the east edge, so that group wiring
can cross the gateway east to west on M6. The chip must not route over the
block on M7 to M9.

3.2 Supplies
------------

The block has three supplies, listed in the following table. The ground is
shared by both domains.

========= ============ ======================================================
Supply    Nominal      Feeds
========= ============ ======================================================
VDD       0.7 V        the top, always on
VDD_SW    0.7 V        the eight slices, removed by the board regulator on
                       request
VSS       0 V          both
========= ============ ======================================================

Bumps sit on a 50 um grid over the block, with 14 VDD_SW, 8 VDD and 14 VSS
sites. VDD_SW bumps lie only over the slices, and the row over the north
strip takes VDD and VSS. The site of every bump is given in the
Specification, section 9.6, relative to the block's south-west corner, and
the block must be placed so that the chip's bump grid falls on these sites.
The grid is not centred on the block, because its columns are set to lie over
seven of the eight slices. The IR limit is shared between the levels, 2.0%
for the top and 0.4% for each slice at the peak workload, so the chip's
package and bumps are outside this budget and must be budgeted by the chip.

3.3 Regulator handshake
-----------------------

``pwr_sw_off_req`` and ``pwr_sw_good`` are asynchronous to both clocks. The
regulator must follow the rules below.

1. While ``pwr_sw_off_req`` is low, supply VDD_SW and drive ``pwr_sw_good``
   high once it is within range.
2. When ``pwr_sw_off_req`` rises, remove VDD_SW and lower ``pwr_sw_good``
   within the PWR_TIMEOUT count (65.5 us at the reset value).
3. When ``pwr_sw_off_req`` falls, restore VDD_SW and raise ``pwr_sw_good``
   within the same count. The block waits a further PWR_SETTLE cycles.
4. Lower ``pwr_sw_good`` no later than VDD_SW leaves its range, for any
   reason. The slice outputs can then be unknown for up to five ``clk``
   cycles until the block isolates them.

``pwr_sw_off_req`` is low during and after a core reset and throughout test
mode, so VDD_SW must be supplied at chip power-up and during scan test.

4 Clocks and Resets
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
``apb_rst_n``  active low, any timing, held low for at least four
               ``apb_clk`` cycles with ``apb_clk`` running
============== ============================================================

The two resets are independent. A reset of one domain leaves the other
running, and the block refuses transfers on the ports of the domain in reset
(Interface Reference, section 10). After ``rst_n`` the block powers its slices
up by itself. Until it reaches ON, about PWR_SETTLE + 20 cycles after the
release when VDD_SW is already good, the core ports are held off and AXI
bursts are answered with SLVERR.

The chip's neighbours must meet the port budgets of the Constraints, section
4, which count from the mean clock arrival at the block's registers.
``pwr_sw_good`` is synchronized inside the block, and ``pwr_sw_off_req`` is a
registered level that the regulator samples on its own clock (section 3.3).

5 Software Sequences
====================

The sequences below use the registers of the Interface Reference, section 11.
A write that ends with PSLVERR has changed nothing.

5.1 Power-down
--------------

1. Stop remote traffic to the cluster, or accept that bursts arriving from
   now on are answered with SLVERR.
2. Read BIST_STATUS and wait while BUSY is set.
3. Write PWR_CMD with DOWN (0x1). PSLVERR means the state was not ON.
4. Poll PWR_STATUS until the state code is 7 (OFF).
5. Read PWR_ERR. TIMEOUT set means the regulator did not lower power-good in
   time, and OFF was entered all the same.

SRAM contents are lost over the power cycle.

5.2 Power-up
------------

1. Check that the state code in PWR_STATUS is 7 (OFF).
2. If needed, write PWR_SETTLE and PWR_TIMEOUT.
3. Write PWR_CMD with UP (0x2).
4. Poll PWR_STATUS until the state code is 4 (ON).
5. If the state returns to 7 and PWR_ERR shows TIMEOUT, power-good did not
   come. Clear TIMEOUT and repeat from step 3 once the regulator is ready.
6. Load the data that the cluster needs, because the banks start undefined.

5.3 Error recovery
------------------

A loss of power-good while the slices are up sets LOSS in PWR_ERR and retires
every burst, tag and fence in flight with errors. The remote clusters and the
cluster's own fetches see SLVERR or ``rsp_done_err`` and must retry.

1. Read PWR_ERR and PWR_STATUS. The state passes through 8 (FAULT) to 7 (OFF)
   once power-good is low.
2. Wait for state 7.
3. Write PWR_ERR with the bits that were set, to clear them.
4. Power up as in section 5.2, and reload the banks.

AXI_ERR records a WLAST that disagreed with the burst length and an
unsupported burst. Both are cleared by writing one, and neither stops the
block.

5.4 Memory BIST
---------------

1. Check that the state code is 4 (ON) and that the response stream is idle.
2. Write BIST_CMD with START (0x1). PSLVERR means the state was not ON.
3. Poll BIST_STATUS until DONE is set. The run takes about 2,600 ``clk``
   cycles once the gateway is quiet.
4. If FAIL is set, read BIST_FAIL. Bit ``n`` marks bank ``n``, the bank of
   slice ``n mod 8`` at index ``n / 8``.
5. Reload the banks, which hold zeros after BIST.

AXI bursts, new response tags and core requests are held off while BIST runs.

6 Test Hookup
=============

The block is full scan with 40 chains on ``scan_in[39:0]`` and
``scan_out[39:0]``. The chains shift on the rising edge at 100 MHz with
``scan_en`` high and ``test_mode`` high. Chains 0 to 31 belong to the slices
(chain ``k mod 4`` of slice ``k / 4``), chains 32 to 38 to the top on
``clk`` and chain 39 to the top on ``apb_clk`` (Interface Reference, section
15), so the tester must clock both ``clk`` and ``apb_clk``. A chain may invert
its data. The chain lengths are recorded in the Specification, section 11.
The top's chains are stitched in the layout, and the RTL ties
``scan_out[39:32]`` low, so scan patterns must be made from the layout
netlist.

``test_mode`` must be held high for the whole of scan test. It forces every
clock gate on, isolation off and the rail request low, and lets ``rst_n``
and ``apb_rst_n`` assert the resets directly. ``scan_en`` and ``test_mode`` must
be low in functional operation. Memory BIST is run in functional mode over
APB (section 5.4), not from the scan pins.
