.. =====================================================================
.. specification.rst
.. Block specification, floorplan and clocking
.. =====================================================================

=================================
Scratchpad Gateway: Specification
=================================

1 Design
========

The scratchpad gateway makes one cluster's 64 KiB remote-shared L1 region
reachable from the other clusters of its group. The chip has 16 clusters in
four groups, and every cluster holds one gateway. Remote clusters read and
write the region over a 512-bit AXI4 slave from the group interconnect. Data
that this cluster fetched from another cluster arrives on a 512-bit response
stream and is scattered into the same banks. The cluster's own cores reach the
banks over 16 core ports from the cluster crossbar, and a fence pair tells the
cluster when all earlier writes have landed. Configuration, power control and
memory BIST run over APB on a clock of their own.

The region is held in 32 single-port banks of 256 x 64 bits. Words are
interleaved across all banks in the manner of the TeraPool-SDR overview
(section 2), so consecutive 64-bit words fall in consecutive banks and a
64-byte line holds exactly one word of every slice. The field split of the
address is given in the Interface Reference, section 2.

The banks are grouped in eight identical bank slices (``bank_slice``,
instances ``u_slice_0`` to ``u_slice_7``), each a hardened partition with four
banks and two core ports. The top (``gateway``) holds everything that is
shared: the ingress registers, beat distribution, read gather, the ordering
table, the power sequencer, the APB registers and the BIST control. The slices
sit on the switched supply VDD_SW, which the board regulator removes while the
cluster idles, and the top stays on VDD.

The main figures of the block are listed in the following table. Figures
marked as estimates are replaced from the runs (section 11).

=============================== ===========================================
Item                            Value
=============================== ===========================================
Kit and corner                  ASAP7, SS, 0.63 V, 100 C, 5% OCV
Core clock                      1.0 GHz
APB clock                       100 MHz, asynchronous to the core clock
Banks                           32 x ``fakeram_256x64`` (16.72 x 42.0 um)
Partitions                      8 bank slices and the top
Cells (planned)                 22,000 a slice, 19,000 in the top
Throughput                      one 512-bit beat a cycle in each direction
Outline                         439.8 x 173.6 um, section 9.1
=============================== ===========================================

The parameters that set queue and table depths are listed in the Interface
Reference, section 3.

2 Units
=======

2.1 Top
-------

The top contains the following units, each in its own module.

======================= ===================================================
Unit                    Function
======================= ===================================================
``axi_ingress``         AW, W and AR registers, each a first stage followed
                        by a three-entry skid buffer with registered ready.
                        The first W stage captures every cycle.
``response_ingress``    response stream registers, built like the W path
``beat_distributor``    sends each beat on the AXI or the response write
                        lane of every slice once all eight slices hold a
                        write credit for its bank
``read_gather``         a three-entry buffer in every lane that pops its
                        own slice's read return queue, and the R beat
                        formed once every lane holds a word, with a copy
                        of the beat control in every lane
``ordering_table``      write and read bursts and response tags in flight,
                        landing queues, B and tag completion, R ID and
                        RLAST, fence epochs and the SLVERR cases
``power_sequencer``     isolation, slice reset, slice clock enable and the
                        rail request
``apb_registers``       register file in the ``apb_clk`` domain and the
                        command and snapshot handshakes into ``clk``
``bist_control``        starts the slice BIST engines and collects the 32
                        bank results
``isolation_clamp``     AND gates on every slice output, on VDD
======================= ===================================================

2.2 Bank slice
--------------

A slice contains the following units.

======================= ===================================================
Unit                    Function
======================= ===================================================
``core_port`` (2)       two-entry request skid register and the read
                        response register of one core port
``gateway_port``        AXI and response write lane registers, read command
                        queue, read return queue, credit pulses, fence epoch
                        of core writes and the idle report
``bank_controller`` (4) write buffer of WB_DEPTH entries, bank arbiter,
                        read-modify-write sequencer and the SRAM wrapper
``bist_engine``         March C- over the slice's four banks
======================= ===================================================

The SRAM, the clock gates and the synchronizers are used only through their
wrappers (``sram_bank``, ``clock_gate``, ``sync_bit``).

3 Data Flow
===========

3.1 Write beat
--------------

A beat of an AXI write burst is accepted only while its AW is held, so every
accepted beat has its line address. The beat goes to the same bank index and
row in all eight slices, with lane ``s`` of the data and strobes going to
slice ``s``. The distributor sends it when every slice holds a write credit
for that bank, and records the beat in that bank's landing queue with its
burst and fence epoch. In each slice the beat enters the bank's write buffer
without a handshake, and the buffer head competes for the bank like any other
requester. The slice returns one credit for the bank when the word has been
written. The beat has landed when all eight slices have returned its credit.

The following table gives the stages of one write beat without conflict, in
clock edges after the edge at which the first ingress stage captures it.
Edges 2 to 5 are slice edges 0 to 3 of the Interface Reference, section 14.3.

===== ============================================================
Edge  Stage
===== ============================================================
0     first W stage (or first response stage)
1     sent by the distributor, credit taken, landing queue entry
2     slice write lane register
3     write buffer entry, head requests its bank
4     SRAM address and data captured
5     ``gw_credit`` pulse from the slice
6     credit counter in the top, the beat has landed
===== ============================================================

A write burst receives its B, in AW order, once every one of its beats has
landed (Interface Reference, section 5.2). A beat whose strobes are all low
is carried through the buffer and returns its credit without writing. A beat
whose strobes are partly set is written by read-modify-write (section 3.5).

3.2 Response beat
-----------------

A response beat follows the write beat's stages on its own lane, so an AXI
beat and a response beat can be sent in the same cycle. When both target
the same bank, the distributor sends them in alternate cycles, because the
write buffer takes one beat a cycle. Each beat is counted against its tag in
the ordering table, and the tag's completion is offered on ``rsp_done_*`` once
its last beat has been accepted and all its beats have landed.

3.3 Read burst
--------------

The ordering table sends one read command a cycle for the oldest read burst
that has beats left, to all eight slices at once, provided every slice has a
free entry in its read return queue. The slice allocates the entry in command
order, reads its word of the line and fills the entry. Each lane of the read
gather pops its own slice's queue into a three-entry lane buffer whenever it
has room, so a pop never depends on another slice. The R beat is formed one
cycle after every lane holds a word, and each lane keeps its own copy of that
decision, so ``s_axi_rready`` drives only a few flops in each lane. The
following table gives the stages of the first beat without conflict, in edges
after the AR is accepted.

===== ============================================================
Edge  Stage
===== ============================================================
0     AR register
1     read command sent by the ordering table
2     slice read command register
3     SRAM address captured
4     data written into the slice read return queue
5     popped into the lane buffer
6     R beat formed, first ``s_axi_rvalid``
===== ============================================================

The first beat is therefore valid 6 cycles after acceptance against the limit
of 8 (Interface Reference, section 5.3). A slice's queue entry taken at edge 1
is freed by the pop at edge 5 and can be used at edge 6, so the read loop is
five cycles long. The RQ_DEPTH entries of 8 cover that loop with three to
spare, so reads run at one beat a cycle, and the lane buffers and queues
absorb a stalled R channel without loss.

3.4 Core access
---------------

A core request is captured in its port's skid register, arbitrated for its
bank and read or written in the next cycle. Writes are posted. The following
table gives the stages of a core read without conflict, in edges after
acceptance.

===== ============================================================
Edge  Stage
===== ============================================================
0     request register in ``core_port``
1     grant, SRAM address captured
2     data register
3     response register, ``core_rsp_valid``
===== ============================================================

A core read thus returns in 3 cycles against the limit of 5. The core ports
pass through the top without a register, so the same count holds at the
top's ports (Interface Reference, section 7). Each core write counts in the
slice's fence epoch until it is written.

3.5 Bank arbitration
--------------------

Every bank controller arbitrates round robin over four requesters: core port
0, core port 1, the gateway read and the head of the write buffer. The grant
and the SRAM address leave the arbiter in the cycle after the request
register, so the arbiter, the address mux and the wire to the SRAM pins form
one cycle. No requester waits for more than three grants of the others, so a
stream of reads to one bank cannot hold buffered writes back, and B and the
fence still come. A write with partial strobes reads the word, merges it and
writes it back in the next cycle, and the bank is held for both cycles. The
bound on a core read under conflict is given in the Interface Reference,
section 7, and the outcome when requests meet on one word in section 13.

3.6 Throughput
--------------

A 16-beat burst rotates through the four banks, so at the target of 12 beats
in 16 cycles each bank takes 12 / 16 / 4 = 0.19 writes a cycle. With the core
ports busy on half of every bank's cycles and no remote read queued, the
write-buffer head gets the other half, 0.5 writes a cycle, which is 2.7 times
what the target needs. The credit loop (section 4.2) allows WB_DEPTH / 6
writes a cycle in each bank, at least 0.67 for any depth from 4 up, so at
least 2.7 beats a cycle for a rotating burst, and the distributor's one beat
a cycle is the binding limit. The testbench measures the loaded figure
(section 11).

4 Ordering, Fence and Credits
=============================

4.1 Ordering
------------

Every beat goes to the same bank index in all eight slices, so the write
buffers of one bank hold the same sequence of beats in every slice, and a
bank's landing queue in the top lists them in the same order. When a beat has
landed in all slices, the head of that landing queue is retired and counted
for its burst or tag and for its fence epoch. B is sent in AW order once a
burst's beats have all landed, so a read accepted after the B returns the
data. R beats return in AR order. Where requests from different ports meet on
one word, the order is free and each access is atomic on its word.

4.2 Credits and the single-bank rate
------------------------------------

The top holds one credit counter for each slice and bank, loaded to WB_DEPTH
when slice reset is released. A credit taken when a beat is sent (edge 1 in
section 3.1) is counted back at edge 6 and can be used for the next beat at
edge 7, so the credit loop of dispatch, lane register, write buffer, SRAM,
credit return and counter is six cycles long. A stream of beats that all target one bank is
therefore limited to WB_DEPTH beats in six cycles. At the built depth of 6
this is 1.0 beats a cycle while the bank has no other requester, and every
core or read grant that the stream's writes wait for lengthens the loop by a
cycle. At a depth of 4 the limit would be 0.67 beats a cycle, and at 2 it
would be 0.33. The one-beat-a-cycle figures are guaranteed only for bursts
and response sequences that rotate through the banks.

4.3 Fence
---------

Every write is marked at acceptance with the current fence epoch, whatever
port it comes in on. The top counts the writes of each epoch that have not
landed, and each slice reports, for each epoch, whether it holds core writes
of that epoch that are not yet written. The first cycle of ``fence_req``
switches the epoch, and the slices take the new epoch two cycles later.
``fence_ack`` is given once the old epoch's count in the top is zero and
every slice reports its old-epoch core writes written. Writes of the new epoch
never hold the acknowledge back, so a fence completes under continuous
traffic. Only one fence is open at a time. The exact coverage, including the
two cycles of core writes, is given in the Interface Reference, section 8.

4.4 Model checking
------------------

The ordering table, the credits and the fence are model-checked in Murphi at
two slices, two banks, a write-buffer depth of two and two bursts, once at
message level and once as the cycle-level pipeline with its credits, fence
epochs, four-way arbiter and read-modify-write lock. The models, what they
leave out and the decisions they forced are described in the Model Checking
report, and every counterexample is kept as a testbench case.

5 Clocks and Resets
===================

5.1 Clocks
----------

The block has two clock domains, listed in the following table.

=========== ========= ======================================================
Clock       Period    Logic
=========== ========= ======================================================
``clk``     1.000 ns  datapath, ordering table, power sequencer, BIST, and
                      every slice through its own clock gate
``apb_clk`` 10 ns     APB register file only
=========== ========= ======================================================

The two clocks are asynchronous. APB commands and register snapshots cross
between them by request and acknowledge handshakes through ``sync_bit``
synchronizers, and ``pwr_sw_good`` is synchronized into ``clk`` in the same
way. Scan shift runs both clocks at 100 MHz.

Timing is closed at both levels in three modes: ``func``, ``slices_off``
(the top with every slice isolated and stopped, and the slice in its power-up
window) and ``shift``. Their clocks, case analysis and exceptions are given in
the Constraints, sections 1, 2 and 7.

5.2 Resets
----------

``rst_n`` and ``apb_rst_n`` are each synchronized to their own clock on both
edges, so the internal reset of a domain asserts and releases at a clock edge
and never changes a handshake output inside a neighbour's setup window. Every
flop in the ``clk`` domain has a synchronous reset, as no ASAP7 scan flop has
an asynchronous one. The slice reset is a registered output of the top.

A reset of one domain alone leaves the other domain running. During the core
reset every ready and valid output of the ``clk`` domain is low, the slices
are isolated and held in reset, and the APB side refuses commands with
PSLVERR. After it the power sequencer starts in UP_WAIT with the rail request
low and brings the slices up by itself, with the ports held off until ON.
SRAM contents survive while VDD_SW stays on. During an APB reset ``apb_pready``
is low and the ``clk`` domain, with the power state, errors and BIST results,
keeps running. A command in flight across the handshake is neither lost nor
repeated when either side is reset. The cycle-exact rules are given in the
Interface Reference, section 10.

6 Power
=======

6.1 Power domains
-----------------

The UPF defines the domains and supplies listed in the following table. The
ground is shared.

============ ========= =====================================================
Domain       Supply    Contents
============ ========= =====================================================
PD_TOP       VDD, VSS  the top, including the isolation clamps and the
                       per-slice control registers
PD_SLICE     VDD_SW,   ``u_slice_0`` to ``u_slice_7``
             VSS
============ ========= =====================================================

VDD_SW is switched off the chip by the board regulator, so it enters as a
supply port and the block holds no switch cell. The power state table has two
states, RUN with both supplies on and SLICES_OFF with VDD_SW off. Each slice
has three isolation strategies in the parent, on VDD, clamping to 0: the
north outputs, the core read data and ``core_ready``, each controlled by its
own per-slice pass signal. The clamps are the AND gates that
``isolation_clamp`` holds in the RTL, so no isolation cell is inserted later.
No level shifter is needed, because both supplies are 0.7 V when on.

6.2 Isolation and slice control
-------------------------------

Every slice output is clamped to 0 in the top, so valid, credit, idle and busy
signals read as 0 while a slice is isolated. Isolation resets to on. For each
slice the isolation enable, slice reset and clock enable are held in their own
registers beside that slice's clamps and clock gate in the north and south
strips, and the sequencer loads them one cycle ahead. A single set of
registers at the west end could not reach slice 7's south clamps within the
core output budget.

From the start of a power-down until isolation is released again, each core
port's ready is clamped low and its valid into the slice is gated by the same
registered signal. A request that the core still holds therefore never
reaches a slice that is draining, off or in its power-up window.

6.3 Sequencing
--------------

In normal operation the sequencer stays in ON. A power-down stops new AXI
bursts and new response tags, holds the core ports off and lets the open
bursts and tags finish. Once no burst or tag is open, the ingress registers
are empty, every credit has returned, every epoch count is zero and every
slice reports idle, it isolates the slices, asserts slice reset, stops the
slice clocks and raises ``pwr_sw_off_req``. OFF is entered when the
synchronized ``pwr_sw_good`` is seen low. A power-up lowers the request, waits
for power-good and a settle count, runs the slice clocks with reset held for
16 cycles, reloads every credit counter, releases reset and then isolation.

If power-good is lost while the slices are up, isolation is applied at once,
the sticky error LOSS is set and everything in flight is retired with errors.
The landing queues, epoch counts and read state are then cleared, slice reset
is asserted, the rail request is raised and OFF is entered once power-good is
low. The slice outputs can be unknown for at most five cycles between the
fall of ``pwr_sw_good`` and isolation. These are up to one cycle to the first
sampling edge, two synchronizer stages, the sequencer state and the per-slice
isolation register. The states, their codes and the behaviour at the ports in
each are given in the Interface Reference, section 9.

6.4 Power estimate
------------------

The peak workload runs full-rate AXI writes, the response stream and all 16
core ports every cycle. Its two write lanes and the core ports reach all 32
SRAMs in one cycle. The following table gives the estimate of its power at
1.0 GHz. Every SRAM figure is an estimate, because it rests on the typical-only
abstract model of ``fakeram_256x64``.

=================================== =================== ===================
Part                                Peak workload       1.25 x peak
=================================== =================== ===================
32 SRAMs at 3.0 mW (estimate)       96 mW               120 mW
Logic (estimate)                    60 to 100 mW        75 to 125 mW
Total (estimate)                    156 to 196 mW       195 to 245 mW
=================================== =================== ===================

The slices hold about nine tenths of the planned cells (176,000 of 195,000),
so VDD_SW carries 150 to 186 mW of the peak, about 95% of the total. Over the
outline of section 9.1 (0.076 mm2) the density is 2.0 to 2.6 W/mm2, and over
the slices (0.062 mm2) 2.4 to 3.0 W/mm2. The routed slice has about 14,000
cells against the 22,000 planned (section 11), so the logic estimate is likely
high.

6.5 IR-drop budget
------------------

Static drop is limited to 3% on each rail at 1.25 times the peak power.
Static drop is linear in current, so this is 3% / 1.25 = 2.4% at the peak
workload, which is where the sign-off run measures it. The drop from the bumps
to a slice's pins and the drop inside the slice add, so the 2.4% is shared
out. The top gets 2.0%, from the bumps through M9, M8 and M7 to the slice pins
and to the top's own cells, and each slice gets 0.4%, from its M6 pins to its
cells. A slice's own drop is expected near 0.3%. Every IR figure that counts
SRAM current is an estimate.

7 Memory BIST
=============

BIST is started over APB and runs only with the slices on and the gateway
quiet. Every slice runs March C- over its four banks in parallel, 10
operations a word, so 2,560 operations and about 2,600 cycles (2.6 us) for
the whole array. The ``bist_engine`` drives its banks through the same SRAM
wrappers as traffic, and ``sram_bank`` can hold one data bit stuck in
simulation, so the testbench shows that a fault is reported in the right
bit of BIST_FAIL. The command, status and result registers and the behaviour
of traffic during BIST are given in the Interface Reference, section 12.

8 Test
======

Both levels are full scan. Every flop is a scan flop, including the
synchronizer stages, which have no reset. The only storage outside the
chains is the SRAM arrays, which BIST covers, and the latch inside each
clock-gate cell.

The chains are listed in the following table. Chain lengths come from scan
insertion (section 11).

=========== ======== =========== ==========================================
Level       Chains   Clock       Top-level chains
=========== ======== =========== ==========================================
slice       4        ``clk``     ``4 s`` to ``4 s + 3`` for slice ``s``,
                                 through the slice's output clamp
top         7        ``clk``     32 to 38
top         1        ``apb_clk`` 39
=========== ======== =========== ==========================================

No chain crosses the slice boundary, because a chain through two supplies
would break whenever VDD_SW is off. ``test_mode`` overrides the functional
controls as the following table shows.

=================== =======================================================
Control             Value in test mode, and the reason
=================== =======================================================
clock gates         forced on, so capture and shift reach every flop
isolation           forced off, so the slice chains pass the output clamps
resets              taken from ``rst_n`` and ``apb_rst_n`` without the
                    synchronizers, so the tester controls them directly
``pwr_sw_off_req``  held low after its last flop, because scan shift through
                    the sequencer's flops must never remove VDD_SW
=================== =======================================================

Clock gates are ASAP7 ICG cells behind ``clock_gate``, with the test enable
on ``test_mode``. The scan shift simulation runs every chain and checks that
``pwr_sw_off_req`` stays low throughout.

9 Floorplan
===========

9.1 Outline
-----------

The outline holds the content of eight slices and the top at 52% utilization,
in a rectangle of 2.5:1, so its width is the square root of 2.5 times the
content over 0.52. The planning estimates gave about 470 x 188 um. The slice's
first synthesis (Run bank_slice_place_01) has replaced the slice estimate,
and the top's estimate stands until the top is synthesized. The following
table gives both derivations.

=============================== ====================== ======================
Content                         Planned                First slice synthesis
=============================== ====================== ======================
One slice                       5,400 um2 (22,000      4,664 um2 (cells with
                                cells and 4 SRAMs)     scan flops 1,855, SRAMs
                                                       2,809)
Eight slices                    43,200 um2             37,312 um2
Top (estimate)                  2,750 um2              2,750 um2
Core at 52%                     88,365 um2             77,036 um2
Outline at 2.5:1                470 x 188 um           439 x 176 um
=============================== ====================== ======================

The slice is then what the strips, channels and margins of section 9.2 leave,
rounded to whole placement sites in x and to whole periods of the M6
reservation (4.8 um) in y. This gives a slice of 50.22 x 153.6 um and an
outline of 439.8 x 173.6 um, 2.53:1 at 52.5%, which the figures below use.
The outline is recomputed by the same steps once the top has been
synthesized.

9.2 Slice row, strips and channels
----------------------------------

The eight slices stand in one row in slice order from west to east, so that
every slice lies under its own AXI lanes and above its own core ports. The
regions of the outline are listed in the following table, with y measured
from the south edge.

=============== ================== ==========================================
Region          Size (um)          Contents
=============== ================== ==========================================
North strip     439.8 x 14,        lane logic above each slice, ordering table
                y 159.6 to 173.6   at the centre, APB, sequencer and BIST
                                   control at the west end, slice clock gates
Slice row       8 x (50.22 x       ``u_slice_0`` to ``u_slice_7``
                153.6), y 6 to
                159.6
Channels        7 x 5              between slices, top wiring only
South strip     439.8 x 6,         core-port buffers, clamps, valid gates and
                y 0 to 6           the per-slice isolation registers
Edge margins    2 x 1.5            west and east of the slice row
=============== ================== ==========================================

Slice ``s`` starts at x = 1.5 + 55.22 s. A slice of 7,714 um2 holds 4,664 um2
of content, 60% utilization. The top has the remaining 14,639 um2 for its
estimated 2,750 um2 of cells, about 19%, because its strips are sized by
wiring and pins rather than by cells. The channels are 5 um against the limit
of 12 um.

9.3 Slice interior and SRAMs
----------------------------

In each slice the four SRAMs stand in two stacks of two against the west and
east edges, at mid-height (y 34.8 to 118.8 inside the slice). Their pins face
the centre, so the west stack is mirrored in x (MY) and the east stack is
unrotated (R0). The macro's address, enable and clock pins lie in the top
4 um of its pin edge, so the upper macro of each stack is also mirrored in y
(R180 in the west stack, MX in the east), and the control pins of all four
macros meet between 73 and 81 um of slice height. The stacks leave a 15.7 um
column between them for the bank controllers. Gateway logic fills the 34.8 um
above the stacks and core-port logic the 34.8 um below, so the core request
registers and the gateway read commands are both within about 55 um of the
SRAM control pins, inside the single cycle from request register to SRAM.

9.4 Pins
--------

Pins are placed by edge as the following table shows, with the port counts of
the Interface Reference, section 4.

====== =========================== ====== ======== ========= ================
Edge   Ports                       Pins   Length   Per pin   Layers
====== =========================== ====== ======== ========= ================
North  ``s_axi_*``, ``rsp_*``,     1,792  439.8 um 0.245 um  M5 and M7
       ``clk``, ``rst_n``
South  ``core_*``, slice order     2,400  439.8 um 0.183 um  M5 and M7
West   ``apb_*``, ``fence_*``,     94     173.6 um 1.85 um   M4 and M6
       ``pwr_*``
East   ``scan_*``, ``test_mode``   82     173.6 um 2.1 um    M4 and M6
====== =========================== ====== ======== ========= ================

On the north edge the 208 lane pins of slice ``s`` (``s_axi_wdata``,
``s_axi_wstrb``, ``s_axi_rdata``, ``rsp_data`` and ``rsp_strb`` lanes) sit
above that slice, 0.241 um a pin, so the 512-bit buses run north to south
without crossing the die. The 128 control pins and the clock sit at the
centre, beside the ordering table. On the south edge the 300 pins of a
slice's two core ports sit below it, 0.167 um a pin, which is 3.5 M5 tracks
(0.048 um). The pins of both long edges therefore alternate between M5 and
M7, which gives each core pin 7.0 M5 tracks or 5.2 M7 tracks (0.064 um) on
its layer and leaves room for the wires beside it. The west and east pins are
placed towards the north end of their edges, close to the strip they serve.

A slice has 270 pins on its north edge (gateway, clock, scan and BIST) and
300 on its south edge (core ports), on M5. That is 0.186 and 0.167 um a pin
over the 50.22 um width, 3.9 and 3.5 M5 tracks, and the pins keep at least
three tracks apart.

9.5 Routing layers
------------------

The routing layers of each level are listed in the following table.

=========== ============================== ================================
Level       Signal layers                  Supply layers
=========== ============================== ================================
slice       M2 to M6, one third of M6 kept M1 and M2 rails, M5 and M6
            free by routing blockages      straps, M6 straps as block pins
            spread over the slice
top         M2 to M7, the slices' reserved M7 straps to the slice pins, M8
            M6 tracks left empty           and M9 with VDD, VDD_SW and VSS
                                           interleaved
=========== ============================== ================================

A slice is 153.6 um tall, 2,400 M6 tracks at 0.064 um. The first 25 of every
75 tracks (4.8 um) are kept free, 800 in 32 bands, and 1,600 are the slice's
own. Every slice is the same hardened block at the same height, so the bands
line up along the row, and the top leaves the same tracks empty across the
channels. Group wiring that crosses the gateway thus gets 800 continuous
east-west M6 tracks over the slice row. The slice loses one seventh of its
horizontal capacity above M2 to the reservation (5.2 of 36.5 tracks a micron
on M4 and M6).

9.6 Power grid and bumps
------------------------

Each slice carries M1 and M2 rails under M5 and M6 straps, and its M6 straps
are its supply pins. The top's M7 straps land on those pins, and M8 and M9
carry all three supplies interleaved. VSS carries the return of both supplies
and VDD_SW about 95% of the supply current (section 6.4), so over the slices
the M8 and M9 straps are shared in proportion. VSS and VDD_SW take almost all
of them, and VDD a minority sized to feed the south strip and the channels.
The strap widths and pitches are fixed by a grid-only IR run at the floorplan
stage, with the SRAM current marked as an estimate, before placement.

Bumps lie on a 50 um grid on M9, at x = 22.5 + 50 i (i = 0 to 8) and
y = 15 + 50 j (j = 0 to 3), 36 sites. Each is modelled as a power source on
the straps under a 16 um pad centred on its site. The north row (j = 3) lies
over the north strip and takes VDD and VSS. The three rows over the slices
take VDD_SW and VSS in a checkerboard. A VDD_SW site must lie over a slice at
least 5 um inside its edge, which the columns x = 222.5 and x = 272.5 miss, so
VDD takes their VDD_SW sites. The map is given in the following table, by row
(y) and column (x), in um.

=========== ======= ======= ======= ======= ======= ======= ======= ======= =======
y (um)      22.5    72.5    122.5   172.5   222.5   272.5   322.5   372.5   422.5
=========== ======= ======= ======= ======= ======= ======= ======= ======= =======
165         VDD     VSS     VDD     VSS     VDD     VSS     VDD     VSS     VDD
115         VDD_SW  VSS     VDD_SW  VSS     VDD     VSS     VDD_SW  VSS     VDD_SW
65          VSS     VDD_SW  VSS     VDD_SW  VSS     VDD     VSS     VDD_SW  VSS
15          VDD_SW  VSS     VDD_SW  VSS     VDD     VSS     VDD_SW  VSS     VDD_SW
=========== ======= ======= ======= ======= ======= ======= ======= ======= =======

This gives 11 VDD_SW, 8 VDD and 17 VSS bumps. The map is redrawn by the same
rules when the outline changes.

9.7 Clock distribution
----------------------

The clock enters at the centre of the north edge and runs along the north
strip. Each slice's clock passes its own clock gate in the strip directly
above the slice's clock pin. The top's tree is balanced against the slices'
insertion delay as their timing views give it, so the registers on both sides
of a slice edge see the same mean clock.

10 Timing Budgets
=================

10.1 Core ports
---------------

Port delays count from the mean clock arrival at the registers, so insertion
delay takes nothing from a budget. A core input arrives 400 ps after the
clock, which leaves 600 ps inside the gateway, less 30 ps of setup
uncertainty. The top's port buffer and its wire to the slice pin in the south
strip take about 80 ps, and the slice gets the remaining 490 ps. ``core_valid``
also passes the valid gate of section 6.2, and a core output, registered in
the slice, passes a clamp before the same buffer and wire. Each gate is taken
as 30 ps at the slow corner, so the slice keeps 460 ps on ``core_valid`` and
on its core outputs. The 80 ps and the 30 ps are estimates until the placed
top gives their figures. The slice constraints that follow are given in the
Constraints, section 6.1.

10.2 Other crossings
--------------------

The gateway-side ports of a slice and the scan ports are split between the
levels in the same way, as the Constraints give in sections 6.2 and 6.3.
Every crossing of a slice edge runs between the slice and the strip directly
above or below it, where the lane registers, lane buffers, credit counters and
per-slice control registers sit. The only slice input that depends on a slice
output in the same cycle is ``gw_rq_pop``, and it depends on its own lane
alone. The paths that span the die, such as the AND of the eight lane states
that forms an R beat and the check of all eight slices' credits for a bank,
run from register to register inside the top with the whole 970 ps.

11 Figures from the Runs
========================

The figures in the following table are estimates or limits, and the runs
give the measured values. A figure that no run has produced yet stays "not
yet measured". The slice figures come from its first synthesis (Run
bank_slice_place_01) and its first routed layout (Run bank_slice_route_01).

=================================== ===================== ==========================
Figure                              Estimate or limit     Measured
=================================== ===================== ==========================
Slice cells                         22,000 (estimate)     8,772 synthesized,
                                                          13,638 routed
Top cells                           19,000 (estimate)     not yet measured
Slice area, cells and SRAMs         5,400 um2 (estimate)  4,664 um2 synthesized,
                                                          5,143 um2 routed
Top area                            2,750 um2 (estimate)  not yet measured
Outline                             52% at 2.5:1          439.8 x 173.6 um from the
                                                          slice synthesis, top not
                                                          yet measured
Slice core utilization              none set              69% routed
SLVT share of cells                 at most 28%           slice 0%, top not yet
                                                          measured
Longest scan chain, slice           none set              891 flops
Longest scan chain, top             none set              not yet measured
Loaded write beats in 16 cycles     at least 12           not yet measured
Duplex write and read beats a cycle 1.0 each              not yet measured
Response beats a cycle              1.0                   not yet measured
Single-bank response beats a cycle  1.0 (at least 0.67)   not yet measured
Core read latency                   3 (limit 5)           not yet measured
Remote read latency                 6 (limit 8)           not yet measured
SRAM accesses a cycle, peak run     32                    not yet measured
Peak power, SRAMs                   96 mW (estimate)      not yet measured
Peak power, logic                   60 to 100 mW          not yet measured
                                    (estimate)
Static IR drop, top, VDD            at most 2.0%          not yet measured
Static IR drop, top, VDD_SW         at most 2.0%          not yet measured
Static IR drop, slice, VDD_SW       at most 0.4%          not yet measured
Top port buffer and wire            80 ps (estimate)      not yet measured
Clamp and valid gate                30 ps (estimate)      not yet measured
Clock insertion delay, slice        none set              275 ps slow, 150 ps fast
Clock insertion delay, top          none set              not yet measured
BIST cycles                         about 2,600           not yet measured
=================================== ===================== ==========================

Every measured figure that counts SRAM power or current will be marked as an
estimate, because the SRAM model is typical-only and abstract.
