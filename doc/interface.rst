.. =====================================================================
.. interface.rst
.. Ports, registers and behaviour at the boundary
.. =====================================================================

=======================================
Scratchpad Gateway: Interface Reference
=======================================

1 Overview
==========

The gateway gives the other clusters of a group access to this cluster's
64 KiB remote-shared L1 region, and scatters data that this cluster fetched
from elsewhere into the same banks. It holds 32 single-port banks of
256 x 64 bits in eight bank slices (``bank_slice``, ``u_slice_0`` to
``u_slice_7``) under the top ``gateway``. Everything that can be seen at the
ports and registers of both levels is specified here. Numbers given here are
the ones that verification uses.

All ports are synchronous to ``clk`` unless the tables say otherwise. A
transfer on a valid/ready pair happens at a rising edge of its clock at which
both signals are high. Unless stated, a valid signal, once high, holds it and
its payload stable until the transfer, on every interface in both directions.

2 Address Map
=============

Words of 64 bits are interleaved across all 32 banks (TeraPool-SDR overview,
section 2): the bank index is the word address modulo 32. The byte address of
the region is split as the following table shows.

======== ======== ==============================================
Field    Bits     Meaning
======== ======== ==============================================
byte     [2:0]    byte within the word, selected by strobes
slice    [5:3]    slice index, and the 64-bit lane of every bus
bank     [7:6]    bank within the slice
row      [15:8]   SRAM row
======== ======== ==============================================

The global bank index is ``n = 8 * bank + slice`` (address bits [7:3]). A
512-bit beat covers one 64-byte line, address bits [15:6], with one word in
each slice at the same bank and row. Lane ``s`` of every 512-bit bus (data bits
``64s+63`` to ``64s``, strobe bits ``8s+7`` to ``8s``) belongs to slice ``s``.

A core port carries a 10-bit slice-local word address ``{row, bank}``: bits
[1:0] are the bank and bits [9:2] the row. Core port ``p`` belongs to slice
``p / 2``, so its word has the byte address ``{addr[9:0], p[3:1], 3'b000}``.

3 Parameters
============

The following parameters set the sizes that verification depends on. They are
fixed at the values shown for the built design.

============ ======= ========================================================
Parameter    Value   Meaning
============ ======= ========================================================
WB_DEPTH     6       gateway write-buffer entries in each bank (2 to 6)
RQ_DEPTH     8       read return queue entries in each slice
WR_BURSTS    8       AXI write bursts in flight (accepted AW, B not yet sent)
RD_BURSTS    8       AXI read bursts in flight (accepted AR, RLAST not sent)
TAGS         64      response tags
============ ======= ========================================================

4 Top-Level Ports
=================

4.1 Clocks, resets and test
---------------------------

The following table lists the clock, reset, power-control and test ports.

=================== ===== ======= ===========================================
Port                Dir   Width   Description
=================== ===== ======= ===========================================
clk                 in    1       core clock, 1.0 GHz
rst_n               in    1       core reset, active low, asynchronous to clk
apb_clk             in    1       APB clock, 100 MHz, asynchronous to clk
apb_rst_n           in    1       APB reset, active low, asynchronous
pwr_sw_off_req      out   1       request to the regulator to remove VDD_SW
pwr_sw_good         in    1       VDD_SW is good, asynchronous
scan_en             in    1       scan shift enable
test_mode           in    1       test mode
scan_in             in    40      scan chain inputs
scan_out            out   40      scan chain outputs
=================== ===== ======= ===========================================

4.2 AXI4 slave
--------------

The AXI4 slave carries other clusters' read and write bursts. Only the signals
below exist. The address is a byte address within the 64 KiB region.

=================== ===== ======= ===========================================
Port                Dir   Width   Description
=================== ===== ======= ===========================================
s_axi_awid          in    6       write burst ID
s_axi_awaddr        in    16      write start address
s_axi_awlen         in    8       beats minus one
s_axi_awsize        in    3       beat size, must be 6 (64 bytes)
s_axi_awburst       in    2       FIXED 0, INCR 1, WRAP 2
s_axi_awvalid       in    1
s_axi_awready       out   1
s_axi_wdata         in    512
s_axi_wstrb         in    64
s_axi_wlast         in    1
s_axi_wvalid        in    1
s_axi_wready        out   1
s_axi_bid           out   6
s_axi_bresp         out   2       OKAY 0 or SLVERR 2
s_axi_bvalid        out   1
s_axi_bready        in    1
s_axi_arid          in    6
s_axi_araddr        in    16
s_axi_arlen         in    8
s_axi_arsize        in    3
s_axi_arburst       in    2
s_axi_arvalid       in    1
s_axi_arready       out   1
s_axi_rid           out   6
s_axi_rdata         out   512
s_axi_rresp         out   2       OKAY 0 or SLVERR 2
s_axi_rlast         out   1
s_axi_rvalid        out   1
s_axi_rready        in    1
=================== ===== ======= ===========================================

4.3 Response stream and completion
----------------------------------

The response stream carries data that this cluster fetched remotely, one
64-byte line a beat, with its destination. Completions report when every beat
of a tag has landed.

=================== ===== ======= ===========================================
Port                Dir   Width   Description
=================== ===== ======= ===========================================
rsp_valid           in    1
rsp_ready           out   1
rsp_addr            in    10      line address, byte address bits [15:6]
rsp_data            in    512
rsp_strb            in    64      byte strobes
rsp_tag             in    6       fetch tag
rsp_last            in    1       last beat of the tag
rsp_done_valid      out   1
rsp_done_ready      in    1
rsp_done_tag        out   6
rsp_done_err        out   1       one or more beats of the tag were dropped
=================== ===== ======= ===========================================

4.4 Core bank ports
-------------------

The 16 core ports are packed vectors. Port ``p`` uses bit ``p`` of the
one-bit signals and the slice ``[W*p+W-1 : W*p]`` of a signal of width ``W``
per port.

=================== ===== ======= ===========================================
Port                Dir   Width   Description
=================== ===== ======= ===========================================
core_valid          in    16      request valid
core_ready          out   16      request accepted at this edge if valid
core_we             in    16      1 write, 0 read
core_addr           in    160     10 bits a port, ``{row, bank}``
core_wdata          in    1024    64 bits a port
core_be             in    128     8 byte enables a port
core_rsp_valid      out   16      read data valid, one cycle, no ready
core_rdata          out   1024    64 bits a port
=================== ===== ======= ===========================================

4.5 Fence
---------

The fence pair is synchronous to ``clk``.

=================== ===== ======= ===========================================
Port                Dir   Width   Description
=================== ===== ======= ===========================================
fence_req           in    1       held high until fence_ack
fence_ack           out   1       one-cycle pulse, the fence is complete
=================== ===== ======= ===========================================

4.6 APB
-------

The APB4 slave is synchronous to ``apb_clk``.

=================== ===== ======= ===========================================
Port                Dir   Width   Description
=================== ===== ======= ===========================================
apb_paddr           in    12      byte address, bits [1:0] ignored
apb_psel            in    1
apb_penable         in    1
apb_pwrite          in    1
apb_pwdata          in    32
apb_pstrb           in    4       byte strobes of a write
apb_pprot           in    3       not used, accepted for any value
apb_pready          out   1
apb_prdata          out   32
apb_pslverr         out   1
=================== ===== ======= ===========================================

5 AXI Behaviour
===============

5.1 Bursts
----------

INCR and WRAP bursts of full 64-byte beats are supported. Address bits [5:0]
are ignored, so every beat writes or reads one whole line. An INCR burst steps
the line address by one each beat and wraps at the end of the 64 KiB region. A
WRAP burst must have 2, 4, 8 or 16 beats and wraps within its aligned block of
that many lines. Consecutive lines rotate through the four banks, so a burst
spreads its beats over all 32 banks.

A burst is answered with SLVERR and touches no bank in these cases:
``awburst`` or ``arburst`` is FIXED or 3, the size is not 6, or a WRAP burst has
a length other than 2, 4, 8 or 16 beats. Such a write burst still takes all
its W beats (``awlen + 1``), drops them, and gets one B with SLVERR. Such a
read burst returns ``arlen + 1`` beats with SLVERR, data zero and RLAST on the
last.

5.2 Ordering
------------

W beats are accepted only for a burst whose AW has been accepted, in AW order.
The end of a burst's W beats is counted from ``awlen``. If ``s_axi_wlast``
disagrees with that count on a beat, the beat is still handled by the count,
and the sticky bit WLAST of register AXI_ERR is set.

B responses are sent in AW order and R beats in AR order, whatever their IDs.
A write burst gets its B only when every beat of it has landed in the banks,
so a read accepted after the B returns the written data. Up to WR_BURSTS write
bursts and RD_BURSTS read bursts can be in flight; ``s_axi_awready`` and
``s_axi_arready`` stay low while the table is full.

5.3 Throughput and latency
--------------------------

Reads and writes each run at one beat per cycle at once, for bursts that
rotate through the banks. A burst holds its table entry until its B or its
last R beat, so this rate holds for bursts of four beats or more. Single-beat
write bursts run at about 0.48 beats a cycle and single-beat read bursts at
about 0.89. A remote read's first R beat is valid at most 8 cycles after the
AR is accepted, without conflict (6 in the design). The latency is counted as
follows: if a request is accepted at rising edge 0, a latency of L means the
response is first seen high at edge L + 1.

6 Response Stream Behaviour
===========================

Each beat is written into the line ``rsp_addr`` under its byte strobes. A beat
with all strobes low writes nothing but is otherwise handled as any other. A
tag is open from its first accepted beat until its completion is accepted on
``rsp_done_*``. The completion is offered once the beat with ``rsp_last`` has
been accepted and every beat of the tag has landed. Beats of different tags
can interleave on the stream, and completions of different tags still come
in the order of their last beats. Up to 64 completions are held, so the
stream never waits for ``rsp_done_ready``. The requester must not
reuse a tag until its completion has been accepted. ``rsp_done_err`` is set if
any beat of the tag was dropped (section 9).

The stream accepts one beat per cycle for beats that rotate through the banks.
A stream aimed at one bank is limited by the credit loop of six cycles to
WB_DEPTH beats per credit loop of six cycles, so it also runs at one beat a
cycle at WB_DEPTH 6.

When an AXI write beat and a response beat target the same bank, they are
issued in alternate cycles. Beats on the two paths that target different
banks are issued in the same cycle.

7 Core Port Behaviour
=====================

A core port accepts one request per cycle. ``core_ready`` is registered, so a
request offered while ready is low waits. Writes are posted and give no
response. A write whose byte enables are not all high is a read-modify-write,
which occupies the bank for two cycles. A read returns ``core_rsp_valid`` for
one cycle with ``core_rdata``, 3 cycles after acceptance without conflict
(limit 5). The core must take the response; there is no ready.

Requests of one port are served in order, so a read after a write of the same
port to the same word returns the written data. Each bank arbitrates round
robin over four requesters: core port 0, core port 1, the gateway read and the
head of the gateway write buffer. A requester waits at most three grants of
the others. A core read that is the oldest request of its port therefore
returns within 10 cycles under any conflict: one cycle for a read-modify-write
already under way, then three grants of two cycles each.

8 Fence
=======

A fence covers every write accepted on any port (AXI W beat, response beat,
core write) before the first cycle in which ``fence_req`` is high. A write
accepted in that cycle is not covered. Core writes accepted up to two cycles
later can also be covered, because the slices see the fence two cycles after
the top. ``fence_ack`` rises once every covered write has been written into
its bank, so a read accepted after ``fence_ack`` returns the data. Writes
accepted later never hold the fence back, apart from those two cycles of core
writes. ``fence_req`` must stay high until ``fence_ack`` and fall in the cycle
after it, or stay high to request the next fence, which then counts from the
cycle after the acknowledge. Only one fence is open at a time. While the
slices are isolated, a fence is acknowledged in the next cycle, except while
a loss of power-good is retired (section 9.3).

9 Power States
==============

9.1 States
----------

The slices sit on VDD_SW, which the board regulator removes on request. The
power sequencer runs in the ``clk`` domain and has the following states. The
state code is read in PWR_STATUS.

==== ============= ===========================================================
Code State         Behaviour
==== ============= ===========================================================
0    UP_WAIT       isolated, slices in reset, request low, wait for power-good
1    UP_SETTLE     power-good seen, count PWR_SETTLE cycles
2    UP_RESET      slice clocks on, slice reset held 16 cycles, credits reload
3    UP_RELEASE    slice reset released, isolation released one cycle later
4    ON            normal operation
5    DRAIN         power-down accepted, open work completes
6    DOWN          isolated, slice reset, clocks stopped, request high
7    OFF           rail off, request high
8    FAULT         power-good lost, in-flight work retired with errors
==== ============= ===========================================================

9.2 Power-down and power-up
---------------------------

A power-down command is accepted only in ON. From the command on, new AXI
bursts and response beats of new tags are accepted and answered with errors as
while off (section 9.4), and the core ports are held off. W beats of open
bursts and response beats of open tags are still accepted and written. The
state moves from DRAIN to DOWN once no burst or tag is open whose data has not
landed or been read from the slices, the ingress registers are empty, every
write credit has returned, every fence epoch count is zero and every slice
reports idle. DOWN isolates all slice outputs, then asserts slice reset and
stops the slice clocks in the next cycle, then raises ``pwr_sw_off_req``. OFF
is reached when the synchronized ``pwr_sw_good`` is low. If it is not seen low
within PWR_TIMEOUT cycles, the sticky error TIMEOUT is set and OFF is entered
all the same.

A power-up command is accepted only in OFF. It lowers ``pwr_sw_off_req`` and
enters UP_WAIT, which waits for the synchronized ``pwr_sw_good``. UP_SETTLE
counts PWR_SETTLE cycles and restarts from zero whenever power-good falls. If
power-good then stays low for PWR_TIMEOUT cycles, TIMEOUT is set, the request
is raised and the state returns to OFF, as from UP_WAIT.
UP_RESET starts the slice clocks with reset held for 16 cycles and reloads
every credit counter. UP_RELEASE releases slice reset and, one cycle later,
isolation, and the state becomes ON. If power-good does not come within
PWR_TIMEOUT cycles of entering UP_WAIT, TIMEOUT is set, the request is raised
and the state returns to OFF. SRAM contents are lost over a power cycle.

9.3 Loss of power-good
----------------------

If the synchronized ``pwr_sw_good`` falls in UP_RESET, UP_RELEASE, ON or
DRAIN, the sticky error LOSS is set and the slices are isolated at once. The
slice outputs can be unknown from the fall of ``pwr_sw_good`` until isolation,
at most 5 cycles. State FAULT then retires everything in flight: open write
bursts get B with SLVERR (their remaining W beats are accepted and dropped),
open read bursts get their remaining beats with SLVERR and RLAST, open tags
complete with ``rsp_done_err``, and a pending fence is acknowledged. The
landing queues, epoch counts and read state are cleared, slice reset is
asserted, the slice clocks stop and ``pwr_sw_off_req`` is raised. OFF follows
as soon as power-good is seen low, without any drain condition.

The synchronized power-good goes low at the second rising edge of ``clk``
after the fall of ``pwr_sw_good``, or at the third if its first flop resolves
late, one cycle before the state becomes FAULT. From that edge on, no R beat
with slice data is offered. A beat already on offer stays on offer, with its
data and OKAY, until it is taken. Every later beat of the cut burst carries
SLVERR and zero data, with RLAST on its last beat. An R beat is formed one
cycle after its words are taken from the slices, so every beat offered before
that edge holds words taken before the fall, unless the synchronizer needed
the third edge. From that edge until the state leaves FAULT,
``s_axi_wready`` and ``rsp_ready`` are low, no new B is offered and no fence
starts. For a fence still open at that edge, ``fence_ack`` is high at the
second edge after it, or at the first if the fence completes there anyway.
For a fence requested later in that span, ``fence_ack`` is high at the second
edge after the one at which OFF is entered. A BIST run that has not ended by
that edge ends as failed in every bank (section 12). A core read accepted
before the loss may or may not return a response.

9.4 Behaviour while isolated
----------------------------

In every state other than ON and DRAIN the slices are isolated. AXI bursts are
then accepted and answered with SLVERR, response beats are accepted, dropped
and reported with ``rsp_done_err``, a fence is acknowledged in the next cycle
and every ``core_ready`` is low.

10 Resets
=========

10.1 Core reset
---------------

``rst_n`` is synchronized to ``clk`` on both edges, so the internal reset
asserts at the second rising edge of ``clk`` after ``rst_n`` falls and is
released at the second edge after it rises. ``rst_n`` must be held low for at
least four ``clk`` cycles. From the edge at which the internal reset asserts,
every ready and valid output of the ``clk`` domain is low, the slices are
isolated and held in reset, and no port accepts a transfer. Transfers in
flight at that moment are lost, and the neighbours must abandon them.
``fence_ack`` and ``rsp_done_valid`` are low. ``pwr_sw_off_req`` is low
during and after the reset.

After the release the sequencer starts in UP_WAIT and powers the slices up by
itself, so ports stay held off until ON is reached, between PWR_SETTLE + 16
and PWR_SETTLE + 40 cycles after the release when power-good is already
high. SRAM contents survive a core reset
while VDD_SW stays on, but gateway writes still in the write buffers are lost.
Every register of section 11 other than ID returns to its reset value,
PWR_TIMEOUT and PWR_SETTLE included. The APB domain keeps running, and an APB
transfer that crosses into the ``clk`` domain (section 11.1) ends with PSLVERR
while that domain is in reset and until it is ready again. It becomes ready
once it has seen no request for 48 ``clk`` cycles after the release, or after
the release of ``apb_rst_n`` where that comes later, so a request that the
APB side raised before it saw the reset is refused and has no effect.

10.2 APB reset
--------------

``apb_rst_n`` is synchronized to ``apb_clk`` in the same way. During the APB
reset ``apb_pready`` is low. The ``clk`` domain keeps running and holds every
register other than ID, so the power state, PWR_TIMEOUT, PWR_SETTLE, the
sticky errors and the BIST results survive an APB reset. The ``clk`` domain
takes no command from the APB domain while ``apb_rst_n`` is low, seen through
a two-stage synchronizer, because the APB domain's registers hold no known
value until its reset has acted. This holds whichever reset is released
first. A transfer cut by the APB reset is abandoned, and the first transfer
after it is served.

10.3 Slice reset
----------------

A slice's reset is a registered output of the top, synchronous to ``clk``. It
is asserted whenever the top's internal reset is, and by the power sequencer
outside ON, DRAIN and UP_RELEASE.

11 Registers
============

11.1 Access
-----------

Registers are 32 bits wide at word addresses. Bits not named in the table
read as 0 and ignore writes. A read or write of an address
not in the table ends with PSLVERR and has no effect. Writes honour
``apb_pstrb``, and a write to a read-only register ends with OKAY and has no
effect. Every register other than ID lives in the ``clk`` domain. A write to
PWR_CMD, PWR_ERR, PWR_TIMEOUT, PWR_SETTLE, BIST_CMD or AXI_ERR is held with
``apb_pready`` low until the ``clk`` domain has taken it, so a command is
never lost or repeated. It ends with PSLVERR if the ``clk`` domain is in reset
or refuses the command. A read of PWR_STATUS, PWR_ERR, PWR_TIMEOUT,
PWR_SETTLE, BIST_STATUS, BIST_FAIL or AXI_ERR is also held until a snapshot of
the register has crossed, and ends with PSLVERR while the ``clk`` domain is in
reset. Each transfer takes at most 8 ``apb_clk`` cycles.

11.2 Register map
-----------------

The following table lists the registers. RO is read-only, WO write-only (reads
0), RW read-write, W1C write one to clear. The reset values are those after a
core reset.

====== ============= ====== ========== =======================================
Offset Name          Access Reset      Fields
====== ============= ====== ========== =======================================
0x000  ID            RO     0x47570100 design identifier and version
0x004  PWR_CMD       WO     0          bit 0 DOWN, bit 1 UP; both or neither: PSLVERR
0x008  PWR_STATUS    RO     -          [3:0] state code, bit 8 power-good
                                       (synchronized), bit 9 isolated
0x00C  PWR_ERR       W1C    0          bit 0 TIMEOUT, bit 1 LOSS
0x010  PWR_TIMEOUT   RW     0xFFFF     [15:0] cycles of clk allowed for
                                       power-good to change
0x014  PWR_SETTLE    RW     0x40       [7:0] cycles of clk after power-good
0x018  BIST_CMD      WO     0          bit 0 START
0x01C  BIST_STATUS   RO     0          bit 0 BUSY, bit 1 DONE, bit 2 FAIL
0x020  BIST_FAIL     RO     0          bit n: bank n failed (n = 8 bank + slice)
0x024  AXI_ERR       W1C    0          bit 0 WLAST, bit 1 unsupported burst seen
====== ============= ====== ========== =======================================

A power command that the state does not accept (DOWN outside ON, UP outside
OFF) ends with PSLVERR and changes nothing. PWR_TIMEOUT and PWR_SETTLE can be
written in any state and take effect in the next cycle. A wait that has
already counted to a new PWR_TIMEOUT or beyond ends as a timeout, and a settle
count that has reached a new PWR_SETTLE ends UP_SETTLE.

Each bit of AXI_ERR is set by the time the B or the first R beat of the burst
that sets it is offered.

12 Memory BIST
==============

BIST_CMD START is accepted only in ON, else it ends with PSLVERR. From the
command on, new AXI bursts and core requests are held off with their ready
low, while open bursts and tags complete. Response beats of new tags are held
as well, but the response stream takes up to three beats of a new tag into
its ingress before ``rsp_ready`` falls. They wait there and land after the
BIST's zeros. When the gateway is quiet, as for DRAIN, every slice runs
March C- over its four banks at once: a write of zeros, ascending (read 0, write 1), ascending (read 1,
write 0), descending (read 0, write 1), descending (read 1, write 0), and a
read of zeros, with all-zero and all-one words, 2,560 operations a bank, so
DONE comes at least 2,560 cycles after START. BUSY
is set from the command until the results are in; DONE and FAIL then hold
until the next START. Each failing bank sets its bit in BIST_FAIL. BIST leaves
the banks holding zeros. Start BIST with the response stream idle. A beat of
a new tag at the head of the stream waits behind the BIST, so the BIST stops
waiting for an open tag once such a beat is held. The open tag's later beats
then land after the BIST's zeros, which overwrite its earlier ones. A power-down command or a second START while BIST
is busy ends with PSLVERR. If power-good is lost during BIST, the run ends
with DONE and FAIL set and every bit of BIST_FAIL set.

13 Conflicts on One Address or Resource
=======================================

Where requests meet on one address or resource, the outcome is given in the
following table.

========================================== ===================================
Case                                       Outcome
========================================== ===================================
AXI write and core write, same word        order free, each write atomic on
                                           its word
AXI read and core write, same word         order free, old or new word
AXI write and core read, same word         order free, old or new word
Core ports 0 and 1, same word              order free, each access atomic
Response beat and AXI write, same line     order free per word
Two AXI writes, same word                  land in acceptance order
Two response beats, same word              land in acceptance order
Response beat and AXI write, same bank     issued in alternate cycles
AXI read after its B, same line            returns the written data
Core read after fence_ack                  returns every covered write
Same port, write then read, same word      returns the written data
Read-modify-write and any other access     the bank is held for both cycles,
                                           the merge is atomic
Fence and traffic                          section 8
BIST and traffic                           traffic held off, section 12
Power transition and traffic               section 9
========================================== ===================================

14 Bank Slice Ports
===================

14.1 Port list
--------------

The slice is a hardened partition with these ports. Core ports 0 and 1 use the
same layout as the top's core vectors at two ports wide. Every output is
registered inside the slice except ``scan_out``.

=================== ===== ======= ===========================================
Port                Dir   Width   Description
=================== ===== ======= ===========================================
clk                 in    1       gated slice clock from the top
rst_n               in    1       slice reset, active low, synchronous
scan_en             in    1
test_mode           in    1
scan_in             in    4
scan_out            out   4
core_valid          in    2
core_ready          out   2
core_we             in    2
core_addr           in    20
core_wdata          in    128
core_be             in    16
core_rsp_valid      out   2
core_rdata          out   128
gw_axi_valid        in    1       AXI write lane: beat for this slice
gw_axi_addr         in    10      ``{row, bank}``
gw_axi_data         in    64
gw_axi_strb         in    8
gw_rsp_valid        in    1       response write lane
gw_rsp_addr         in    10
gw_rsp_data         in    64
gw_rsp_strb         in    8
gw_rd_valid         in    1       read command
gw_rd_addr          in    10
gw_rq_valid         out   1       read return queue head valid
gw_rq_data          out   64      read return queue head data
gw_rq_pop           in    1       remove the head
gw_credit           out   4       one pulse a landed gateway write, a bank
gw_epoch            in    1       current fence epoch
gw_epoch_seen       out   1       epoch the slice uses for new core writes
gw_core_busy        out   2       bit e: core writes of epoch e not landed
gw_idle             out   1       no request, buffer or read pending
bist_start          in    1       one-cycle pulse
bist_done           out   1       held until the next start
bist_fail           out   4       one bit a bank, valid with bist_done
=================== ===== ======= ===========================================

14.2 Slice protocol
-------------------

The two write lanes each carry at most one beat a cycle, and the top never
sends both lanes to the same bank in one cycle. A beat enters the write buffer
of its bank without a handshake, because the top holds a credit for every
free entry. When a buffered write has been written into its SRAM (or, with all
strobes low, has reached the head of the buffer and been dropped), the slice
pulses ``gw_credit`` for that bank. Writes of each bank land in the order they
were sent.

A read command carries no handshake either: the top holds RQ_DEPTH read
credits for each slice. The slice allocates the queue entry in command order
and fills it when the SRAM returns, so the queue returns in command order. The
head is shown on ``gw_rq_valid`` and ``gw_rq_data``, and ``gw_rq_pop`` removes
it; the next entry is shown from the following cycle. Each lane of the top
pops its own slice into a lane register, and the R beat forms once every lane
holds its word. The top returns one read credit per slice for each pop.

``gw_epoch_seen`` follows ``gw_epoch`` one cycle later. A core write accepted
while ``gw_epoch_seen`` is ``e`` counts in epoch ``e`` until it is written.
``gw_core_busy[e]`` is high while that count is not zero. ``gw_idle`` is high
when the slice holds no core request, no buffered write, no read and no
queued read data.

Every slice output is clamped to 0 in the top while the slice is isolated, so
valid, credit, idle and busy signals read as 0.

14.3 Slice latencies
--------------------

The following table gives the latencies inside the slice without conflict, in
clock edges after the edge at which the slice captures the request.

========================= ====== ==========================================
Path                      Edges  Note
========================= ====== ==========================================
core read to rsp valid    3      SRAM address at 1, data register at 2
read command to queue     2      SRAM address at 1, queue entry at 2
write lane to credit      3      full strobes, buffer empty, no conflict
========================= ====== ==========================================

15 Test
=======

``test_mode`` forces every clock gate on, forces isolation off, lets ``rst_n``
(and ``apb_rst_n``) assert every reset at once, leaving the release to the
synchronizer flops, which are on the chains, and holds ``pwr_sw_off_req`` low after its last flop, so the rail stays on
throughout test. There are 40 scan chains. Chain ``k`` below 32 is chain
``k mod 4`` of slice ``k / 4`` and passes through the slice's output clamp.
Chains 32 to 38 are the top's on ``clk`` and chain 39 the top's on
``apb_clk``. No chain crosses the slice boundary. Chains shift on the rising
edge with ``scan_en`` high and may invert the data.
