.. =====================================================================
.. constraints.rst
.. Clocks, modes, port budgets and exceptions of both levels
.. =====================================================================

==================================
Scratchpad Gateway: Constraints
==================================

1 Clocks
========

The gateway is timed at two levels, the top (``gateway``) with the eight
slices as hardened blocks, and the bank slice (``bank_slice``) on its own.
Both levels share the core clock ``clk``. The top also has ``apb_clk``, which
runs only the APB register file and is asynchronous to ``clk``. Each level is
closed in three modes, and the clocks of each mode are given in the following
table.

=========== ========== ============ ============ ============ ================
Clock       Level      ``func``     slices_off   ``shift``    Uncertainty
=========== ========== ============ ============ ============ ================
``clk``     both       1,000 ps     1,000 ps     10,000 ps    setup 30 ps,
                                                              hold 8 ps
``apb_clk`` top        10,000 ps    10,000 ps    10,000 ps    setup 30 ps,
                                                              hold 8 ps
=========== ========== ============ ============ ============ ================

Every clock is created on its port. A slice's clock passes a clock gate in the
top's north strip, directly above the slice's clock pin, and the slice's own
constraints define ``clk`` at that pin with the same period. The top's tree is
balanced against the slices' insertion delay as their timing views give it,
so registers on both sides of a slice edge see the same mean clock arrival.

Port delays count from the mean clock arrival at the level's own registers,
so insertion delay takes nothing from a budget. Before the clock tree the
delays refer to the ideal clock. The constraints are sourced again after the
tree is built, and each port delay then takes a register near the mean
arrival as its reference pin. Clock gates, SRAMs and the slices are not
counted in the mean.

2 Modes
=======

The modes set the scan and test controls by case analysis, and
``slices_off`` adds the state of the slices when they are not running. The
case analysis of each mode is given in the following table.

============== ================================== ==================================
Mode           Top                                Slice
============== ================================== ==================================
``func``       ``scan_en`` 0, ``test_mode`` 0     ``scan_en`` 0, ``test_mode`` 0
``slices_off`` as ``func``, and in every slice's  as ``func``, and ``rst_n`` 0
               control registers isolation 1,
               core port open 0, clock enable 0
``shift``      ``scan_en`` 1, ``test_mode`` 1     ``scan_en`` 1, ``test_mode`` 1
============== ================================== ==================================

In ``slices_off`` the top is timed with every slice isolated and its clock
stopped, as in every power state other than ON and DRAIN. The per-slice
registers are ``isolate_q`` of ``slice_control_north`` and
``slice_control_south``, ``core_open_q`` and ``clock_enable_q``. Synthesis
keeps their RTL names and polarity, and a flop drives only its QN pin, so the
case values are set on QN as the complement of the register's value. The
slice is timed in its power-up window, in which its clock runs for 16 cycles
with its reset held.

In ``shift`` every clock gate is forced on, isolation is forced off and
``rst_n`` and ``apb_rst_n`` assert the resets directly. The functional ports
keep their budgets in ps, so the functional paths are timed as well, at the
shift period.

3 Variation, Drivers and Loads
==============================

On-chip variation is modelled by derates at both levels, as the following
table shows.

=============================== =============== =============================
Object                          Early, late     Delays
=============================== =============== =============================
whole design                    0.95, 1.05      cells and nets, clock and data
``fakeram_256x64`` (slice)      0.90, 1.10      cell delay of the library cell
=============================== =============== =============================

The SRAM has a typical view only, so its delays take twice the derate of the
characterized cells. The top has no SRAM of its own.

Every input port is driven by ``BUFx2_ASAP7_75t_R`` and every output port
drives 5 fF, at both levels. The slice's timing views are written with the
drivers left out, because a view would count a port's driver into every arc
and the top times its own drivers on top of it.

4 Port Budgets of the Top
=========================

The top's port budgets come from the chip's neighbours. Each is set as an
input delay and an output delay of the same size, with a minimum of 0, and
leaves the time in the last column inside the gateway after the setup
uncertainty.

=================================== ============ ============ ================
Ports                               Clock        Budget       Inside
=================================== ============ ============ ================
``s_axi_*``, ``rsp_*``              ``clk``      550 ps       420 ps
``core_*``, ``fence_*``             ``clk``      400 ps       570 ps
``apb_p*``                          ``apb_clk``  4,000 ps     5,970 ps
``scan_in[38:0]``,                  ``clk``      4,000 ps     5,970 ps
``scan_out[38:0]`` (``shift``)
``scan_in[39]``, ``scan_out[39]``   ``apb_clk``  4,000 ps     5,970 ps
(``shift``)
``rst_n``, ``apb_rst_n``            ``clk``,     4,000 ps     5,970 ps
(``shift``)                         ``apb_clk``
=================================== ============ ============ ================

The AXI and response budgets leave the least time inside, 420 ps for a port
buffer, the wire to the lane above its slice and the first register.

5 Asynchronous Signals and Crossings
====================================

Three inputs have no clock, and ``clk`` and ``apb_clk`` are asynchronous.
Every such path is bounded with ``set_max_delay -ignore_clock_latency`` of
1,000 ps and has its hold check removed with ``set_false_path -hold``, so a
crossing is never left unbounded by a clock group or a full false path. The
bound keeps held data and its qualifier within one core period of each other.
The crossings and the scheme that each one uses are listed in the following
table, with the registers by their RTL names.

=============================== ================= ============ ===============================
From                            To                Scheme       Carried by
=============================== ================= ============ ===============================
``pwr_sw_good``                 ``clk``           synchronizer ``u_power_good_sync``
``rst_n``                       ``clk``           synchronizer ``u_reset`` and the copy in each
                                                               ``slice_control_north``
``apb_rst_n``                   ``apb_clk``       synchronizer ``u_apb.u_reset``
``apb_rst_n``                   ``clk``           synchronizer ``u_bridge.u_apb_reset_sync``
``u_apb.request``               ``clk``           synchronizer ``u_bridge.u_request_sync``
``u_bridge.acknowledge``,       ``apb_clk``       synchronizer ``u_apb.u_acknowledge_sync``,
``u_bridge.bridge_ready``                                      ``u_apb.u_ready_sync``
``u_apb.request_write``,        ``clk``           qualified    held from before the request
``request_index``,                                             rises until the acknowledge is
``request_data``                                               seen
``u_bridge.snapshot``,          ``apb_clk``       qualified    held while the acknowledge is
``u_bridge.refused``                                           high, taken on the synchronized
                                                               acknowledge
``scan_in[31:0]``               slices' ``clk``   other        deselected by ``scan_en`` inside
                                                               each slice outside ``shift``
=============================== ================= ============ ===============================

The slices' scan inputs count as a crossing in ``func`` and ``slices_off``,
because the false path of section 7 makes ``scan_in`` asynchronous there and
a slice's timing view does not show the scan enable behind its pin. The
resets are asynchronous in ``func`` and ``slices_off`` only. In
``shift`` they bypass their synchronizers and the tester drives them, so they
carry input delays there (section 4). ``pwr_sw_off_req`` is a level that the
regulator samples on its own clock, and the path from its register to the
port is bounded by the same 1,000 ps.

6 Port Budgets of the Slice
===========================

6.1 Core ports
--------------

A core port passes through the top without a register, so the slice's budget
is what the top's port budget leaves after the top's own share. A core input
arrives 400 ps after the clock, which leaves 600 ps inside the gateway, less
30 ps of setup uncertainty. The top's port buffer and its wire to the slice
pin in the south strip take about 80 ps. ``core_valid`` also passes the AND
gate that holds a closed core port off, and a core output passes its clamp
before the same buffer and wire. The split is given in the following table.

=============== ======= ======= ======= ======= =============================
Path            Outside Top     Gate    Slice   Slice constraint
=============== ======= ======= ======= ======= =============================
core inputs     400 ps  80 ps           490 ps  input delay 480 ps
``core_valid``  400 ps  80 ps   30 ps   460 ps  input delay 510 ps
core outputs    400 ps  80 ps   30 ps   460 ps  output delay 510 ps
=============== ======= ======= ======= ======= =============================

A slice port delay is the outside and top shares together, so that with its
own 30 ps of uncertainty the slice is left exactly its share. The gate is
taken as one ``AND2x2_ASAP7_75t_R`` at the slow corner, 28 ps, or 30 ps
with the 5% derate. The 80 ps and the 30 ps are estimates until the placed top
gives their figures.

6.2 Gateway side
----------------

The gateway-side ports run between a register in the slice and a register in
the strip directly above the slice, so they have no outside share. The 970 ps
left after uncertainty is split between the levels. Every slice output is
registered, so the slice needs only its clock-to-output time and an output
buffer, and keeps 150 ps. A gateway-side input reaches a lane register, a
queue pointer or the fence logic, and the slice keeps 300 ps. The slice reset
comes from a register beside its pin and reaches every flop in the slice, so
the slice keeps 800 ps of it. The split is given in the following table.

====================================== ======= ======= =======================
Ports                                  Slice   Top     Slice constraint
====================================== ======= ======= =======================
``gw_rq_valid``, ``gw_rq_data``,       150 ps  820 ps  output delay 820 ps
``gw_credit``, ``gw_epoch_seen``,
``gw_core_busy``, ``gw_idle``,
``bist_done``, ``bist_fail``
``gw_axi_*``, ``gw_rsp_*``,            300 ps  670 ps  input delay 670 ps
``gw_rd_*``, ``gw_rq_pop``,
``gw_epoch``, ``bist_start``
``rst_n``                              800 ps  170 ps  input delay 170 ps
====================================== ======= ======= =======================

The top's 820 ps on an output includes the clamp. ``gw_rq_pop`` is the only
input that depends on a slice output in the same cycle. It is the AND of its
own lane's clamped ``gw_rq_valid`` and a register of room in that lane, so
the loop through the top has 970 - 150 - 300 = 520 ps for the clamp, the AND
and a short wire in the strip.

6.3 Scan shift
--------------

The tester and the chip's scan routing take 4,000 ps of the 10,000 ps shift
period on each side of a chain, which leaves 5,970 ps inside the gateway.
The top's scan wire from its scan ports across the row to a slice's north
edge takes about 400 ps at the slow corner, and a slice's ``scan_out`` also
passes its clamp. The split is given in the following table.

=============== ======= ======= ======= ======= =============================
Path            Outside Top     Clamp   Slice   Slice constraint
=============== ======= ======= ======= ======= =============================
``scan_in``     4,000   400 ps          5,570   input delay 4,400 ps
                ps                      ps
``scan_out``    4,000   400 ps  30 ps   5,540   output delay 4,430 ps
                ps                      ps
=============== ======= ======= ======= ======= =============================

The shift budget is wide because a chain hop needs little time. It is set so
that the scan ports are timed in ``shift`` against a tester of ordinary skew
and the chip's scan wiring gets as much time as the gateway.

7 Exceptions
============

No multicycle path and no false path inside one clock is used. Every
exception has its reason in a comment right above it in the SDC. The
exceptions of both levels are listed in the following table.

======================================== ============ ==========================
Exception                                Modes        Reason
======================================== ============ ==========================
case analysis on ``scan_en``,            all          mode definition
``test_mode``
case analysis on the per-slice control   slices_off   slices isolated, closed
registers (top), on ``rst_n`` (slice)                 and stopped
max delay 1,000 ps and no hold between   all          asynchronous clocks
``clk`` and ``apb_clk``
max delay 1,000 ps and no hold from      all          asynchronous input
``pwr_sw_good``
max delay 1,000 ps and no hold from      func,        asynchronous resets
``rst_n``, ``apb_rst_n``                 slices_off
max delay 1,000 ps to ``pwr_sw_off_req`` all          asynchronous output
false path from ``scan_in``, to          func,        ``scan_en`` 0 deselects
``scan_out``                             slices_off   every scan input
======================================== ============ ==========================

The scan ports keep their shift delays in the functional modes as well, and
the false paths remove them there. Every input therefore has a delay in every
mode, and the scan paths are timed only in ``shift``.

8 Power Intent
==============

The UPF describes two power domains and the isolation that the RTL already
contains, as the following table shows. It is handed over with the views and
is read by neither the layout flow nor sign-off.

=================== ==========================================================
Item                Content
=================== ==========================================================
Supply ports        VDD, VDD_SW, VSS, with VDD_SW switched off the chip and
                    no switch cell in the block
PD_TOP              the top, on VDD and VSS
PD_SLICE            ``u_slice_0`` to ``u_slice_7``, on VDD_SW and VSS
Power states        RUN (VDD and VDD_SW on), SLICES_OFF (VDD_SW off)
Isolation           three strategies for each slice, the north outputs on
                    ``north_pass``, the core read data on ``south_pass`` and
                    ``core_ready`` on ``core_pass`` (all in ``g_lane[s]``),
                    each clamping to 0 in the parent on VDD while its pass
                    signal is low
=================== ==========================================================

9 Files
=======

The constraint files are listed in the following table. Each mode file sets
the periods and the case analysis and sources the shared files of its level.

=================== ===================================== =====================
Level               Mode files                            Shared files
=================== ===================================== =====================
top                 ``gateway_func.sdc``,                 ``gateway_clocks.sdc``,
                    ``gateway_slices_off.sdc``,           ``gateway_ports.sdc``
                    ``gateway_shift.sdc``
slice               ``bank_slice_func.sdc``,              ``bank_slice_clocks.sdc``,
                    ``bank_slice_slices_off.sdc``,        ``bank_slice_ports.sdc``
                    ``bank_slice_shift.sdc``
=================== ===================================== =====================

The files lie in ``constraints/`` and the UPF in ``upf/gateway.upf``. The
sign-off configurations in ``signoff/`` read all three modes of each level.
The layout flow reads the ``func`` file of its level, with ``scan_en`` and
``test_mode`` left free so that the shift paths get their hold repair.
