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

The main figures of the block are listed in the following table. The
measured figures and the runs that gave them are collected in section 11.

=============================== ===========================================
Item                            Value
=============================== ===========================================
Kit and corner                  ASAP7, SS, 0.63 V, 100 C, 5% OCV
Core clock                      1.0 GHz
APB clock                       100 MHz, asynchronous to the core clock
Banks                           32 x ``fakeram_256x64`` (16.72 x 42.0 um)
Partitions                      8 bank slices and the top
Throughput                      one 512-bit beat a cycle in each direction
Size                            about 116,900 placed cells, section 9.1
Outline                         472.284 x 189.0 um, section 9.1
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
``axi_ingress``         AW, W and AR paths, each a first stage followed by
                        an ``ingress_buffer``, a three-entry skid with
                        registered ready. The first W stage captures every
                        cycle.
``response_ingress``    response stream registers, built like the W path
``beat_distributor``    the write credit counters of every slice and bank,
                        and the choice of the next AXI and response beat
                        for the two write lanes of every slice
``read_gather``         a three-entry buffer in every lane that pops its
                        own slice's read return queue, and the R beat
                        formed once every lane holds a word
``ordering_table``      write and read bursts and response tags in flight,
                        landing queues, B and tag completion, read
                        commands against the read credits, R ID and RLAST,
                        fence epochs and the SLVERR cases
``power_sequencer``     isolation, slice reset, slice clock enable and the
                        rail request, as commands to the per-slice control
``slice_control_north`` one above each slice: its own ``rst_n``
                        synchronizer, the isolation, reset and clock-enable
                        registers and the slice clock gate
``slice_control_south`` one below each slice: the isolation and core-port
                        registers of its core outputs
``isolation_clamp``     AND gates on every slice output and on each core
                        valid into a slice, on VDD
``apb_registers``       register file in the ``apb_clk`` domain and the
                        requester of the command and snapshot handshakes
``register_bridge``     the ``clk`` side of those handshakes
``bist_control``        starts the slice BIST engines and collects the 32
                        bank results
``reset_synchronizer``  internal reset of one clock domain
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
                        store, read return queue, credit pulses, fence
                        epoch of core writes and the idle report
``bank_controller`` (4) write buffer of WB_DEPTH entries, bank arbiter,
                        read-modify-write sequencer and the SRAM wrapper
``bist_engine``         March C- over the slice's four banks
======================= ===================================================

The SRAM, the clock gates and the synchronizers are used only through their
wrappers (``sram_bank``, ``clock_gate``, ``sync_bit``). The simulation model
of the SRAM returns the old word on its output during a write and holds its
output while ``ce_in`` is low.

3 Data Flow
===========

3.1 Write beat
--------------

A beat of an AXI write burst is accepted only while its AW is held, so every
accepted beat has its line address. The beat goes to the same bank index and
row in all eight slices, with lane ``s`` of the data and strobes going to
slice ``s``. The distributor sends it when every slice holds a write credit
for that bank, and records the beat in that bank's landing queue with its
burst and fence epoch. The slices take the beat's data straight from the skid
entry that the distributor has just taken, through one 3:1 multiplexer, so
the wide data path has no register of its own in the distributor. In each
slice the beat enters the bank's write buffer without a handshake, and the
buffer head competes for the bank like any other requester. The slice returns
one credit for the bank when the word has been written. The beat has landed
when all eight slices have returned its credit.

The following table gives the stages of one write beat with full strobes and
without conflict, in clock edges after the edge at which the first ingress
stage captures it. Edges 3 to 6 are slice edges 0 to 3 of the Interface
Reference, section 14.3.

===== ============================================================
Edge  Stage
===== ============================================================
0     first W stage (or first response stage)
1     skid entry, credits checked at the centre of the north strip
2     sent: credit taken, landing queue entry, lane valid registered
3     slice write lane register
4     write buffer entry, head request registered
5     grant, SRAM write
6     ``gw_credit`` pulse from the slice
7     credit counter in the top, the beat has landed
8     the returned credit sends the next beat to that bank
===== ============================================================

A write burst receives its B, in AW order, once every one of its beats has
landed (Interface Reference, section 5.2). A beat whose strobes are partly set
is written by read-modify-write (section 3.5), so its SRAM write and its
credit come one edge later. A beat whose strobes are all low is dropped at
the head of the buffer without a grant and returns its credit at edge 6, like
a full write.

3.2 Response beat
-----------------

A response beat follows the write beat's stages on its own lane, so an AXI
beat and a response beat can be sent in the same cycle. When both target
the same bank, the distributor sends them in alternate cycles, because the
write buffer takes one beat a cycle. Each beat is counted against its tag in
the ordering table, and the tag's completion is offered on ``rsp_done_*`` once
its last beat has been accepted and all its beats have landed (section 4.1).

3.3 Read burst
--------------

The ordering table sends one read command a cycle for the oldest read burst
that has beats left, to all eight slices at once, while its read credit
counter is above zero. The single counter starts at RQ_DEPTH and covers every
slice, because all slices receive the same commands. A credit is taken when a
command is sent and returns when its beat transfers on R.

In the slice, a command enters the request register, or the command store
behind it while a read waits. Reads go to the banks in command order, at
most one a cycle, so a read that waits for its bank (up to three grants,
about 7 cycles) holds back the reads behind it. This keeps the return queue
a plain queue, and without core traffic reads still run at one a cycle. The
return queue is a registered head with RQ_DEPTH - 1 stored entries behind it,
and the command store has RQ_DEPTH - 1 entries as well. These sizes rely on
the top never having more than RQ_DEPTH reads open and never asserting
``gw_rq_pop`` while ``gw_rq_valid`` is low. Assertions in the slice check
both.

Each lane of the read gather pops its own slice into a three-entry lane
buffer whenever it has room, so ``gw_rq_pop`` depends on its own lane alone.
Popping all eight slices together would need the eight head flags and the pop
to cross the 470 um of the die and back in one cycle. The R beat is formed one
cycle after every lane holds a word, and each lane keeps its own copy of that
decision, so ``s_axi_rready`` drives about 8 flops in each lane. The following
table gives the stages of the first beat without conflict, in edges after the
AR is accepted.

===== ============================================================
Edge  Stage
===== ============================================================
0     first AR stage
1     read command sent by the ordering table, read credit taken
2     slice read command register
3     grant, SRAM address captured
4     head of the slice read return queue
5     popped into the lane buffer
6     R beat formed, first ``s_axi_rvalid``
===== ============================================================

The first beat is therefore valid 6 cycles after acceptance against the limit
of 8 (Interface Reference, section 5.3). A credit taken at edge 1 returns when
the beat transfers at edge 6, is counted at edge 7 and sends the next command
at edge 8. The loop is 7 cycles against 8 credits, so reads run at one beat a
cycle, and the lane buffers and queues absorb a stalled R channel without
loss.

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

A core write whose byte enables are not all high is a read-modify-write. This
includes a write with every enable low, which writes the word back unchanged.
The port holds such a write for both of its cycles, so the port's next
request starts one cycle later.

``core_rdata`` keeps its last value while ``core_rsp_valid`` is low, and
``gw_rq_data`` likewise while ``gw_rq_valid`` is low. Neither has a reset, so
``core_rdata`` is unknown after reset until the port's first read. The top
clamps it to 0 while the slice is isolated. The lane payload registers on the
gateway side capture every cycle, and only the valid signals beside them
carry meaning.

3.5 Bank arbitration
--------------------

Every bank controller arbitrates round robin over four requesters: core port
0, core port 1, the gateway read and the head of the write buffer. The grant
and the SRAM address leave the arbiter in the cycle after the request
register, so the arbiter, the address multiplexer and the wire to the SRAM
pins form one cycle. No requester waits for more than three grants of the
others, so a stream of reads to one bank cannot hold buffered writes back,
and B and the fence still come. A write with partial strobes reads the word,
merges it and writes it back in the next cycle, and the bank is held for both
cycles. During BIST the arbiter grants nothing (section 7). The bound on a
core read under conflict is given in the Interface Reference, section 7, and
the outcome when requests meet on one word in section 13.

3.6 Throughput
--------------

A 16-beat burst rotates through the four banks, so at the target of 12 beats
in 16 cycles each bank takes 12 / 16 / 4 = 0.19 writes a cycle. With the core
ports busy on half of every bank's cycles and no remote read queued, the
write-buffer head gets the other half, 0.5 writes a cycle, which is 2.7 times
what the target needs. The credit loop of section 4.2 allows one write a cycle
in each bank at the built depth, so a rotating burst is limited by the
distributor's one beat a cycle. The testbench measures the loaded figure
(section 11).

4 Ordering, Fence and Credits
=============================

4.1 Ordering
------------

Every beat goes to the same bank index in all eight slices, so the write
buffers of one bank hold the same sequence of beats in every slice, and a
bank's landing queue in the top lists them in the same order. When a beat has
landed in all slices, the head of that landing queue is retired and counted
for its burst or tag and for its fence epoch. The queue is popped in the same
cycle as the credit that completes the beat is counted, because a pop one
cycle later would let a new beat find the queue full. At most 32 beats of
each write lane are sent and not yet landed.

B is sent in AW order once a burst's beats have all landed, so a read accepted
after the B returns the data. R beats return in AR order. An SLVERR read
burst waits until the beats of earlier bursts have left, and later bursts
wait behind it. ``s_axi_rid``, ``s_axi_rresp`` and ``s_axi_rlast`` are
registered. A burst's table slot is freed one cycle after its B or RLAST.

Tag completions come in the order of the tags' last beats, behind an in-order
mark of landed beats. The completion queue holds 64 entries, so the stream
never waits for ``rsp_done_ready``. A last beat waits at the ingress while 16
tags are waiting for their beats to land. Where requests from different ports
meet on one word, the order is free and each access is atomic on its word.

4.2 Credits and the single-bank rate
------------------------------------

The top holds one credit counter for each slice and bank, 32 in all. They sit
at the centre of the north strip, where the check of all eight slices'
credits and the choice of the next beat take one cycle, so that only
registered values cross the die afterwards. The counters are loaded to
WB_DEPTH while the slices come out of reset and emptied on a loss of
power-good.

A slice pulses ``gw_credit`` one edge after the SRAM write of the beat. That is
3 edges after the slice captures a full write into an empty buffer, and 4 for
a partial one. A credit taken when a beat is sent (edge 2 in section 3.1) is
counted back at edge 7 and sends the next beat at edge 8, so the credit loop
of dispatch, lane register, write buffer, SRAM, credit return and counter is
six cycles long. A stream of beats that all target one bank is therefore
limited to WB_DEPTH / 6 beats a cycle, which is 1.0 at the built depth of 6
while the bank has no other requester. Every core or read grant that the
stream's writes wait for, and every partial write, lengthens the loop by a
cycle. The one-beat-a-cycle figures are guaranteed only for bursts and
response sequences that rotate through the banks.

4.3 Fence
---------

Every write is marked at acceptance with the current fence epoch, whatever
port it comes in on. The top counts the writes of each epoch that have not
landed, updating the counts from registered events one cycle after each
handshake. The first cycle of ``fence_req`` switches the epoch, and the
slices take the new epoch two cycles later.

Each slice counts its core writes of each epoch that are not yet written,
taking the epoch from the bit stored with each skid entry. ``gw_core_busy[e]``
includes a write accepted at the same edge and falls one cycle after the
last epoch-``e`` write is written. In any cycle in which ``gw_epoch_seen``
shows the new epoch and ``gw_core_busy`` of the old epoch is 0, every
old-epoch core write of that slice has landed. The top trusts a slice's
report one cycle after every slice shows the new epoch, because a slice that
has not yet seen the epoch reports a zero count for the wrong one. A partial
write whose read cycle lies before the fence and whose write cycle lies after
it is counted until its write cycle. Core reads never delay the fence.

``fence_ack`` is given once the old epoch's count in the top is zero and
every slice reports its old-epoch core writes written. Writes of the new
epoch never hold the acknowledge back, so a fence completes under continuous
traffic. Only one fence is open at a time, so one epoch bit is enough, since
an epoch is reused only after its counts are zero everywhere. A
``fence_req`` still high in the cycle after the pulse opens the next fence.
While the slices are isolated, a fence is acknowledged in the next cycle. The
exact coverage, including the two cycles of core writes, is given in the
Interface Reference, section 8.

4.4 Model checking
------------------

The ordering table, the credits and the fence are model-checked in Murphi at
two slices, two banks, a write-buffer depth of two and two bursts, once at
message level and once as the cycle-level pipeline with its credits, fence
epochs, four-way arbiter and read-modify-write lock. The landing-queue pop of
section 4.1, the epoch check on the slice reports, the single epoch bit and
the three-grant bound for the gateway read were decided there. The models,
what they leave out and the remaining decisions are described in the Model
Checking report, and every counterexample is kept as a testbench case.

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

``rst_n`` and ``apb_rst_n`` are each synchronized to their own clock by two
flops, so the internal reset of a domain asserts and releases at a clock edge
and never changes a handshake output inside a neighbour's setup window. Every
flop in the ``clk`` domain has a synchronous reset, as no ASAP7 scan flop has
an asynchronous one.

The top's logic takes its reset from one synchronizer at the north centre.
Each slice's ``slice_control_north`` has its own two-flop synchronizer of
``rst_n``, which drives that slice's reset and both of its clamp groups,
because one synchronizer cannot reach slice 7's south clamps within the
budget. The copies can differ by one cycle, through metastability or through
the skew of ``rst_n``, which the constraints bound only to one clock period.
The design allows for that difference.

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

Inside a slice, ``core_ready`` is low during the slice reset and in the first
cycle after it. The write lanes and read commands are captured from the first
edge after the reset. ``gw_idle`` is registered and resets to 0. It is low
while the slice holds anything, including a core response in flight, a
pending credit pulse, a BIST start or run, and any gateway input that was
valid in the previous cycle.

5.3 APB crossing
----------------

A transfer that needs the ``clk`` domain (a command, a W1C write or a read of
a ``clk``-domain register) keeps ``apb_psel`` high for 5 ``apb_clk`` cycles
alone, including the setup phase, for 6 back to back, and for up to 6 as the
first transfer after an APB reset, within the limit of 8 (Interface
Reference, section 11.1). Any such transfer during a core reset ends with
PSLVERR. After its own reset the ``clk`` side serves a request only once it
has seen the request low for 48 cycles in a row. The APB side sees the
``clk`` side's ready through two flops, so it can raise a request on a stale
ready up to three ``apb_clk`` cycles after that reset began. Such a request
reaches the ``clk`` side before it is ready and is refused on both sides, so
a transfer that ends with PSLVERR has changed nothing. A write to a
read-only register completes with OKAY and has no effect. PWR_TIMEOUT and
PWR_SETTLE live in the ``clk`` domain, so a write takes effect in the next
cycle in any state.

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
own per-slice pass signal. The clamps are the AND gates of
``isolation_clamp``, instances ``g_lane[s].u_clamp_north``,
``u_clamp_south``, ``u_clamp_core_ready`` and ``u_gate_core_valid``.
Synthesis keeps each clamp of a slice output as a gate of its own, so no
isolation cell is inserted later. No level shifter is needed, because both
supplies are 0.7 V when on.

6.2 Isolation and slice control
-------------------------------

Every slice output is clamped to 0 in the top, so valid, credit, idle and busy
signals read as 0 while a slice is isolated. Isolation resets to on. For each
slice the isolation enable, slice reset and clock enable are held in
``slice_control_north`` above the slice's clock pin, and the isolation and
core-port registers of its core outputs in ``slice_control_south`` below the
slice's middle. The sequencer loads them one cycle ahead. A single set of
registers at the west end could not reach slice 7's south clamps within the
core output budget. The 82 north clamps of a slice are placed in a fence of
their own, directly above its ``slice_control_north`` and across the span of
the slice's north output pins, so that each clamp stands beside its slice and
near the isolation register that opens it.

From the start of a power-down until isolation is released again, each core
port's ready is clamped low and its valid into the slice is gated by the same
registered signal. A request that the core still holds therefore never
reaches a slice that is draining, off or in its power-up window.

6.3 Sequencing
--------------

In normal operation the sequencer stays in ON. A power-down stops new AXI
bursts and new response tags, holds the core ports off and lets the open
bursts and tags finish. A tag whose first beat was dropped in DRAIN still has
its later beats written, and completes with an error. The drain condition is
that every open write burst and tag has had its last beat accepted and
every beat landed, every read burst has been read from the slices, the
ingress registers are empty, every credit has returned, every
epoch count is zero and every slice reports idle. A B or completion still
waiting for its ready does not hold the drain. DRAIN moves to DOWN only
after 8 consecutive cycles with the condition met, which covers the latency of the
idle reports and a core request accepted just before the ports closed. DOWN
runs in steps: it isolates the slices, then asserts slice reset and stops the
slice clocks, then raises ``pwr_sw_off_req``. OFF is entered when the
synchronized ``pwr_sw_good`` is seen low, and the TIMEOUT count runs from the
request.

A power-up lowers the request and waits in UP_WAIT for power-good. The
UP_WAIT timeout counts consecutive cycles without power-good. UP_SETTLE then
counts the settle cycles, and a fall of power-good restarts that count. If
power-good then stays low for PWR_TIMEOUT cycles, UP_SETTLE returns to OFF
with TIMEOUT, as UP_WAIT does. The sequencer then runs the slice clocks with
reset held for 16 cycles, reloads every credit counter, releases reset and
then isolation.

If power-good is lost while the slices are up, isolation is applied at once,
the sticky error LOSS is set and FAULT retires everything in flight with
errors. An R beat, B or completion already on offer is delivered unchanged.
An AW or AR accepted while ON but taken up after the slices were lost gets
SLVERR. Every open tag completes with ``rsp_done_err``, and a tag whose last
beat has not yet arrived completes when it does. The landing queues, epoch
counts and read state are cleared, slice reset is asserted, the rail request
is raised and OFF is entered once power-good is low. FAULT lasts at least 2
cycles, so that the retirement also clears what the slices' last unclamped
outputs reached.

The slice outputs can be unknown for at most five cycles between the fall of
``pwr_sw_good`` and isolation. These are up to one cycle to the first sampling
edge, two synchronizer stages, the sequencer's command register and the
per-slice isolation register. The states, their codes and the behaviour at
the ports in each are given in the Interface Reference, section 9.

The credit counters, the slice report registers, the BIST result registers
and the read gather take the slice outputs one edge after the rail falls,
before the loss can be seen. In the last cycle before the synchronized
power-good falls, the issue decision, the fence check and the BIST steps
therefore already rest on those registers. From the cycle in which the loss
is seen until FAULT ends (``slices_lost``), nothing is taken from the W or
response skid, no W or response beat is accepted, no B is loaded and no
fence is started. The pop decided in the cycle before the loss is seen is
taken back in the first of those cycles (``loss_seen``). The read side of
both skids, the W descriptor and the open flag of the head's tag return to
the values they held before that pop, and its events never reach the tag,
epoch and WLAST bookkeeping. Its beat is dropped after the retirement with
the rest of its burst or tag, although its data may already have gone to the
lost slices. A B loaded at the edge at which the loss is seen was decided in
that last cycle, so it is held back and first offered after FAULT ends
(``b_hidden_q``), as the Interface Reference, section 9.3, requires. If the first synchronizer flop resolves late, the pop one cycle
earlier also rests on the slice outputs. That pop stands as decided, because
every register behind the credit check follows the one decision, and its
beat is retired with errors like the others.
The following table gives every top register that the slice outputs can
reach before isolation, and how each is known again when OFF is entered.

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - Registers
     - Reached through
     - Known again by
   * - credit counters
     - ``gw_credit``
     - the retirement, which empties them
   * - slice report copies, BIST done and fail copies
     - slice outputs
     - the clamps, from isolation on
   * - read gather counts, pointers, beat flags and select
     - ``gw_rq_valid``
     - the retirement, which rebuilds them from the beat on offer
   * - read gather entries
     - ``gw_rq_valid``, ``gw_rq_data``
     - the retirement, which writes the clamped zeros into every entry
       but the one on offer, which is never written
   * - W and response skid read side, W descriptor, head tag open flag
     - issue decision
     - the pop taken back at ``loss_seen``
   * - W and response ready registers
     - skid count
     - the restored count, while the ports are held low
   * - landing queues and entries, issue and landed counts, watermarks,
       need counts, flying counts
     - issue decision
     - the retirement, which clears them
   * - burst landed flags
     - burst flags
     - the retirement, which lands every burst whose beats have all been
       taken
   * - lane valid and address, arbitration turn
     - issue decision
     - the next cycle, and the retirement for the turn
   * - fence open, acknowledge and switch flags
     - slice reports
     - ``slices_lost``, which acknowledges an open fence and starts none
   * - BIST state
     - done flags
     - a run flag of its own, which ends the run

6.4 Power estimate
------------------

The peak workload runs full-rate AXI writes, the response stream and all 16
core ports every cycle. Its two write lanes and the core ports can reach all
32 SRAMs in one cycle. The following table gives the estimate of its power at
1.0 GHz, with every SRAM counted in every cycle. Every SRAM figure is an
estimate, because it rests on the typical-only abstract model of
``fakeram_256x64``.

=================================== =================== ===================
Part                                Peak workload       1.25 x peak
=================================== =================== ===================
32 SRAMs at 3.0 mW (estimate)       96 mW               120 mW
Logic (estimate)                    60 to 100 mW        75 to 125 mW
Total (estimate)                    156 to 196 mW       195 to 245 mW
=================================== =================== ===================

Over the outline (0.089 mm2) this is 1.75 to 2.2 W/mm2. The planned cell
counts put nine tenths of the logic in the slices, so VDD_SW would carry 150
to 186 mW, about 95% of the total, and the grid runs so far share the logic
power that way. The placed counts put about 69% of the cells in the slices
(section 9.1), which moves part of the logic power from VDD_SW to VDD. The
placed design has about 60% of the planned cells, so the logic estimate is
likely high.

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

The following table adds the top's and the slice's drops of the release run
of release 1.1 (runs gateway_signoff_08 and bank_slice_signoff_10) on each
rail and compares the sum with 2.4%; release 1.0 (runs gateway_signoff_04 and
bank_slice_signoff_06) gave 1.52% on VDD and the same figures on VDD_SW and
VSS, and the earlier candidates of 1.1 (runs gateway_signoff_05 to
gateway_signoff_07) 1.70%, 1.68% and 1.68% on VDD. The slice's rails are VDD_SW and VSS at the top. VDD
reaches only the top's own cells.

======== ================ ================ ================ ========
Rail     Top              Slice            Sum              Limit
======== ================ ================ ================ ========
VDD      1.68%            none             1.68%            2.4%
VDD_SW   0.93%            0.27%            1.20%            2.4%
VSS      0.96%            0.27%            1.23%            2.4%
======== ================ ================ ================ ========

Sign-off counts each SRAM at 3.0 mW, its power when accessed in every cycle,
so its figures are the bound with all 32 SRAMs active. The peak workload
reached 26.7 SRAM accesses a cycle of the 32 it offers. At that rate a slice
draws 26.3 mW in place of 28.3 mW (4 x 3.0 mW x 26.7 / 32 for its SRAMs).
The project's own grid run (``make ir-gateway IR_STAGE=6_final``, on the
routed top of run gateway_route_06) gives both cases in the following
table, with the top's cells at 23.7 mW. It sees only the top's grid, so the
slice's 0.27% adds to its VDD_SW and VSS figures. All are estimates.

============================== ======== ======== ========
Slice power                    VDD      VDD_SW   VSS
============================== ======== ======== ========
28.3 mW, every SRAM at 3.0 mW  1.32%    1.01%    1.13%
26.3 mW, bench access rate     1.32%    0.94%    1.06%
============================== ======== ======== ========

7 Memory BIST
=============

BIST is started over APB and runs only with the slices on and the gateway
quiet. From the command on, the top holds off new AXI bursts, new response
tags and core requests. While the slices run March C- nothing is sent to
them, so beats of open tags also wait. The quiet condition does not require
zero epoch counts. Every slice runs March C- over its four banks in parallel,
10 operations a word and 2,560 operations a bank, and ``bist_done`` rises
about 2,561 cycles after ``bist_start``. Each bank's arbiter is held from the
``bist_start`` edge until one cycle after the engine finishes. Requests that
reach a slice during BIST wait and are not lost.

The ``bist_engine`` drives its banks through the same SRAM wrappers as
traffic, and ``sram_bank`` can hold one data bit stuck in simulation, so the
testbench shows that a fault is reported in the right bit of BIST_FAIL. A
START while BIST is busy ends with PSLVERR. A loss of power-good during BIST
ends it with DONE, FAIL and every bit of BIST_FAIL set. The command, status
and result registers are given in the Interface Reference, section 12.

8 Test
======

Both levels are full scan. Every flop is a scan flop, including the
synchronizer stages, which have no reset. The only storage outside the
chains is the SRAM arrays, which BIST covers, and the latch inside each
clock-gate cell.

The chains are listed in the following table. Their lengths are given in
section 11.

=========== ======== =========== ==========================================
Level       Chains   Clock       Top-level chains
=========== ======== =========== ==========================================
slice       4        ``clk``     ``4 s`` to ``4 s + 3`` for slice ``s``,
                                 through the slice's output clamp
top         7        ``clk``     32 to 38
top         1        ``apb_clk`` 39
=========== ======== =========== ==========================================

At both levels the layout replaces every flop by a scan flop and stitches the
chains by location after a first global placement. The RTL ties
``scan_out[39:32]`` low, and the top's stitching drives them from the ends of
its chains, so the top's chains exist only in the layout netlist. No chain
crosses the slice boundary, because a chain through two supplies would break
whenever VDD_SW is off. ``test_mode`` overrides the functional controls as the
following table shows.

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

Clock gates are ASAP7 ICG cells behind ``clock_gate``. Those in the slice take
``scan_en | test_mode`` as their test enable, and the eight slice clock gates
in the top take ``test_mode``. The scan shift simulation runs every chain and
checks that ``pwr_sw_off_req`` stays low throughout.

9 Floorplan
===========

9.1 Size and outline
--------------------

The planned cell counts and those measured are compared in the following
table. The whole design counts eight slices and the top's own cells.

================= ========== ===================== =====================
Level             Planned    Synthesized           Placed
================= ========== ===================== =====================
Slice             22,000     8,772 (Run            10,149 (Run
                             bank_slice_place_01)  bank_slice_place_01)
Top, own cells    19,000     28,531 (Run           35,720 (Run
                             gateway_place_01)     gateway_place_01)
Whole design      195,000    98,707                about 116,900
================= ========== ===================== =====================

The write-buffer depth moves the size most. The slice's first synthesis at 4
entries a bank (commit 7e91abf) gave 7,806 cells, far below the estimate, so
WB_DEPTH was set to 6, the largest that the specification accepts, to come
as near the planned size as the design allows. No logic was added to reach a
size. The placed design thus has 60% of the planned cells, with the slices
smaller and the top larger than estimated.

The outline holds the content of eight slices and the top at 52% utilization,
in a rectangle of 2.5:1, so its width is the square root of 2.5 times the
content over 0.52. The following table gives the derivation from the
estimates and from the measured areas of the routed slice (Run
bank_slice_route_01) and the synthesized top with scan flops (Run
gateway_place_01).

=============================== ====================== ======================
Content                         Planned                Measured
=============================== ====================== ======================
One slice                       5,400 um2 (22,000      5,143 um2 routed
                                cells and 4 SRAMs)
Eight slices                    43,200 um2             41,144 um2
Top                             2,750 um2 (19,000      5,308 um2
                                cells)
Content                         45,950 um2             46,452 um2
Core at 52%                     88,365 um2             89,331 um2
Outline at 2.5:1                470 x 188 um           472.6 x 189.0 um
=============================== ====================== ======================

The slice was fixed at 50.22 x 153.6 um from its first synthesis (Run
bank_slice_place_01), in whole placement sites in x and whole periods of the
M6 reservation (4.8 um) in y. The built outline is 472.284 x 189.0 um,
2.50:1, with the slices kept at that size and the north strip and the west and
east margins taking the rest. The placed cells and taps of the top fill
5,975 um2, so all levels together fill 53.2% of the core (Run
gateway_place_01).

9.2 Slice row, strips and channels
----------------------------------

The eight slices stand in one row in slice order from west to east, so that
every slice lies under its own AXI lanes and above its own core ports. The
regions of the outline are listed in the following table, with y measured
from the south edge.

=============== ================== ==========================================
Region          Size (um)          Contents
=============== ================== ==========================================
North strip     472.284 x 26.76,   lane logic above each slice, credit
                y 162.24 to 189.0  counters and ordering table at the centre,
                                   APB, sequencer and BIST control at the
                                   west end, ``slice_control_north`` and
                                   the north clamps
Slice row       8 x (50.22 x       ``u_slice_0`` to ``u_slice_7``
                153.6), y 8.64 to
                162.24
Channels        7 x 4.212          between slices, top wiring only
South strip     472.284 x 8.64,    core-port buffers, clamps, valid gates and
                y 0 to 8.64        ``slice_control_south``
Edge margins    20.304 and 20.736  west and east of the slice row, top wiring
                                   only
=============== ================== ==========================================

Slice ``s`` starts at x = 20.304 + 54.432 s. At this pitch the 50 um bump
grid drifts by 4.432 um a slice, 31 um over the row, which is less than the
34.22 um over which a 16 um pad stays wholly over a slice, so every slice lies
under a column of the grid and takes VDD_SW bumps of its own (section 9.6).
Channels of 4.644 um or more would leave one slice without a column. The row
starts at y 8.64, a common multiple of the row and M6 pitches, so the slices'
reserved M6 bands lie on the top's tracks. The channels are 4.212 um against
the limit of 12 um.

Rows stop 6 um from each slice, so the channels have none, and placement
blockages keep cells out of the short rows of the edge margins. Cells placed
there hung on thin VDD rails far from any M8 strap of VDD (Run
gateway_place_01, section 4). A slice of 7,714 um2 holds
5,143 um2 of routed content, 67%. The top has the remaining 27,551 um2 for
its 5,975 um2 of placed cells, about 22%, because its strips are sized by
wiring and pins rather than by cells.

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

====== =========================== ====== =============== ========= ===========
Edge   Ports                       Pins   Span            Per pin   Layers
====== =========================== ====== =============== ========= ===========
North  ``s_axi_*``, ``rsp_*``,     1,792  50.22 um a      0.241 um  M5 and M7
       ``clk``, ``rst_n``                 lane
South  ``core_*``, slice order     2,400  55.728 um a     0.186 um  M5 and M7
                                          slice
West   ``apb_*``, ``fence_*``,     94     24.76 um        0.263 um  M4 and M6
       ``pwr_*``
East   ``scan_*``, ``test_mode``   82     24.76 um        0.302 um  M4 and M6
====== =========================== ====== =============== ========= ===========

On the north edge the 208 lane pins of slice ``s`` (``s_axi_wdata``,
``s_axi_wstrb``, ``s_axi_rdata``, ``rsp_data`` and ``rsp_strb`` lanes) sit
above that slice, so the 512-bit buses run north to south without crossing the
die. The 128 control pins, with the clock and reset, sit at the centre beside
the ordering table, at 0.268 um a pin. They take part of the span of slices 3
and 4, whose lane pins close up to 0.185 and 0.160 um. On the south edge the
300 pins of a slice's two core ports sit below it and half of each channel
beside it, 3.9 M5 tracks (0.048 um) a pin. The pins of both long edges
alternate between M5 and M7, which gives each core pin 7.7 M5 tracks or 5.8 M7
tracks (0.064 um) on its layer and leaves room for the wires beside it. The
west and east pins lie beside the north strip, which they serve.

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
and VDD_SW most of the supply current (section 6.4), so over the slices the
M8 straps carry VDD_SW and VSS alone, and VDD takes the straps over the
strips. Above M7, M8 alone spreads the current east and west, and it was the
largest share of the drop in the grid-only runs, so its straps are kept under
0.5 um, where the layer allows a space of 0.04 um, and fill 92% of it. The
straps are listed in the following table.

====== ===================================== ==================================
Layer  Straps                                Nets
====== ===================================== ==================================
M7     0.288 um, 2.4 um pitch over slices    VDD_SW and VSS, onto the slices'
                                             M6 pins
M7     0.288 um, 4.8 um pitch in the strips  VDD and VSS
M8     0.48 um, 1.04 um pitch over the row   VDD_SW and VSS
M8     0.48 um, 1.04 um pitch in the strips  VDD and VSS
M9     1.0 um, 2.5 um apart, 25 um period    VDD, VDD_SW, VSS, VDD_SW, VSS,
                                             VDD, VDD_SW, VSS, VDD_SW, VSS
====== ===================================== ==================================

Bumps lie on a 50 um grid on M9, at x = 11.0 + 50 i (i = 0 to 8) and
y = 25.62 + 50 j (j = 0 to 3), 36 sites. Each is modelled as power sources on
the M9 straps of its net under a 16 um pad centred on its site, every 2 um
along each strap, and the M9 period puts three VDD_SW and three VSS straps
under every pad. The strap midway between two columns lies under no pad and
is VDD, so that two VDD straps a period carry the north row's current across
the slice row to the top's cells in the south strip. The north row (j = 3) lies over the north strip and
alternates VSS and VDD, with VSS at both ends. Every slice lies under a
column of its own (section 9.2), and the column at x = 11.0 lies over the
west margin. Over the slices a type A column takes VDD_SW in the outer two
rows and VSS in the middle one, and a type B column the reverse. The types
alternate from each end of the row, so that both end slices, which draw from
one side only, are type A, and slices 4 and 5 are both type A. The column
over the west margin takes VSS, and VDD in its south row, which feeds the
south strip. The map is given in the following table, by row (y) and column
(x), in um.

======== ======= ======= ======= ======= ======= ======= ======= ======= =======
y (um)   11.0    61.0    111.0   161.0   211.0   261.0   311.0   361.0   411.0
======== ======= ======= ======= ======= ======= ======= ======= ======= =======
175.62   VSS     VDD     VSS     VDD     VSS     VDD     VSS     VDD     VSS
125.62   VSS     VDD_SW  VSS     VDD_SW  VSS     VDD_SW  VDD_SW  VSS     VDD_SW
75.62    VSS     VSS     VDD_SW  VSS     VDD_SW  VSS     VSS     VDD_SW  VSS
25.62    VDD     VDD_SW  VSS     VDD_SW  VSS     VDD_SW  VDD_SW  VSS     VDD_SW
======== ======= ======= ======= ======= ======= ======= ======= ======= =======

This gives 13 VDD_SW, 18 VSS and 5 VDD bumps. The grid-only run after
placement (Run gateway_ir_place_01), with each slice at 28.3 mW and the top
at 23.7 mW as sign-off measured them, estimates the worst static drop as
7.1 mV on VDD_SW, 8.0 mV on VSS and 8.7 mV on VDD, 1.0%, 1.1% and 1.2% of
0.7 V, against the top's 2.0%. These figures rest on the typical-only SRAM
model and are estimates.

9.7 Clock distribution
----------------------

The clock enters at the centre of the north edge and runs along the north
strip. Each slice's clock passes its own clock gate in
``slice_control_north``, which stands with the slice's reset synchronizer and
control registers in a fence 6 um wide directly above the slice's clock pin.
The top's tree is balanced against the slices' insertion delay as their
timing views give it, so the registers on both sides of a slice edge see the
same mean clock.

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
on its core outputs. The 80 ps and the 30 ps are estimates until the routed
top gives their figures. The slice constraints that follow are given in the
Constraints, section 6.1.

10.2 Other crossings
--------------------

The gateway-side ports of a slice and the scan ports are split between the
levels in the same way, as the Constraints give in sections 6.2 and 6.3.
Most crossings of a slice edge run between the slice and the strip directly
above or below it, where the lane registers, lane buffers and per-slice
control registers sit. The credit pulses are the exception, because the
counters sit at the centre of the north strip, so a credit from slice 0 or 7
crosses about half the die in the cycle after the slice registers it. The
only slice input that depends on a slice output in the same cycle is
``gw_rq_pop``, and it depends on its own lane alone. The paths that span the
die, such as the AND of the eight lane states that forms an R beat and the
check of all eight slices' credits for a bank, run from register to register
inside the top with the whole 970 ps.

11 Figures from the Runs
========================

The following table compares each figure with its limit or estimate and names
the run that measured it. Cells, areas and the outline are compared in
section 9.1. Bench figures come from the testbench runs of the sign-off
command's bench check on commit f6ca46a (seed 1, run release_10), in which
all 12 runs passed. Layout figures come from the run records in runs/. A figure that no
run has produced is marked as not measured.

.. list-table::
   :header-rows: 1
   :widths: 30 22 26 22

   * - Figure
     - Limit or estimate
     - Measured
     - Run
   * - Loaded write beats in 16 cycles
     - at least 12
     - 16.0
     - bench ``throughput``
   * - Duplex write and read beats a cycle
     - 1.0 each
     - 1.0 and 1.0
     - bench ``throughput``
   * - Response beats a cycle, rotating banks
     - 1.0
     - 1.0
     - bench ``throughput``
   * - Response beats a cycle, one bank
     - 1.0 (section 4.2)
     - 1.0
     - bench ``workload``
   * - Core read latency
     - 3 (limit 5)
     - 3
     - bench ``latency``
   * - Remote read latency
     - 6 (limit 8)
     - 6
     - bench ``latency``
   * - SRAM accesses a cycle, peak workload
     - 32
     - 26.7
     - bench ``workload``
   * - BIST, START to DONE
     - about 2,600 cycles
     - within 2,700 cycles
     - bench ``bist``
   * - Setup slack, slice, sign-off
     - at least 0
     - +43.3 ps
     - bank_slice_signoff_11
   * - Hold slack, slice, sign-off
     - at least 0
     - +5.3 ps
     - bank_slice_signoff_11
   * - Setup slack, top, sign-off, every mode
     - at least 0
     - +53.9 ps
     - gateway_signoff_09
   * - Hold slack, top, sign-off, every mode
     - at least 0
     - +5.6 ps
     - gateway_signoff_09
   * - Setup and hold, flat across both levels, functional mode
     - at least 0
     - +26.5 ps at SS, +4.7 ps at FF
     - release_10
   * - Slice core utilization
     - none set
     - 69% routed
     - bank_slice_route_01
   * - SLVT share of cells
     - at most 28%
     - 0% in the routed slice and the routed top
     - release_10
   * - Longest scan chain, slice
     - none set
     - 891 flops (four chains)
     - bank_slice_signoff_03
   * - Longest scan chain, top
     - none set
     - 1,278 flops on ``clk``, 65 on ``apb_clk``
     - release_10
   * - Clock insertion delay, slice
     - none set
     - 275 ps slow, 150 ps fast
     - bank_slice_route_01
   * - Clock insertion delay and skew, top registers
     - none set
     - mean 434 ps and skew 17.5 ps slow, mean 236 ps and skew 18.8 ps
       fast
     - gateway_route_16
   * - Static IR drop, top, VDD
     - at most 2.0%
     - 1.64% (estimate)
     - gateway_signoff_09
   * - Static IR drop, top, VDD_SW
     - at most 2.0%
     - 0.93% (estimate)
     - gateway_signoff_09
   * - Static IR drop, top, VSS
     - at most 2.0%
     - 1.00% (estimate)
     - gateway_signoff_09
   * - Static IR drop, slice, VDD_SW
     - at most 0.4%
     - 0.27% (estimate)
     - bank_slice_signoff_11
   * - Peak power, SRAMs and logic
     - section 6.4 (estimate)
     - 248.60 mW in all, 28.27 mW in each slice (estimate)
     - gateway_signoff_09
   * - Top port buffer and wire
     - 80 ps (estimate)
     - not measured
     -
   * - Clamp and valid gate
     - 30 ps (estimate)
     - not measured
     -

The peak workload drove every core port every cycle and kept both write lanes
at one beat a cycle, but core requests that met a gateway write on their bank
waited for a grant, so 10,664 core requests were accepted in its 1,000 cycles,
against 16 offered in each. The IR figures are those of the sign-off command's
static drop check, at the power that its workload run measures. Every figure
that counts SRAM power or current is an estimate, because the SRAM model is
typical-only and abstract.
