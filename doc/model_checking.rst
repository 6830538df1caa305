================================================
Model Checking of the Ordering Table and Fence
================================================

1 Models
========

The ordering table and the fence decide when B, R, ``rsp_done`` and
``fence_ack`` may be given, so they were checked in Murphi before their RTL
was written. Two models are kept in ``model/murphi/``. ``ordering_msg.m``
describes the protocol as messages between independent agents, and
``ordering_pipe.m`` describes the pipeline cycle by cycle with its tables.
Both are at the smallest size at which requests collide, which is given in
the following table.

=====================  =====  ===========================================
Parameter              Value  Meaning
=====================  =====  ===========================================
``SLICES``             2      bank slices, each with the same bank index
``BANKS``              2      banks per slice
``WB_DEPTH``           2      write-buffer entries and write credits
``WBURSTS``            2      AXI write bursts in flight
``RBURSTS``            2      AXI read bursts in flight
``MAXLEN``             2      beats per burst or response tag
``RQ_DEPTH``           2      read return queue entries and read credits
``TAGS``               1      response tags in flight (message model)
=====================  =====  ===========================================

The models follow the ordering, fence and flow-control rules of the
specification. W beats are taken only for a held AW. Every write is marked
with the fence epoch at acceptance. The top counts unlanded gateway beats
for each epoch, and each slice counts its own unwritten core writes for each
epoch and reports the count for the epoch that the top names, together with
the epoch that the slice has seen. A beat is issued only when every slice
has a credit for its bank, and it has landed when every slice has returned
that credit. B goes out in AW order once every beat has landed, and a tag
completes once its last beat was accepted and all its beats landed.

``make model`` runs every configuration through ``model/murphi/run_model.sh``
and fails if one fails or runs past five minutes, or if rumur or the C
compiler is not installed. The generated checker is
compiled with ``cc -O2 -mcx16``. A model that must pass runs on four
threads; a wrong variant runs on one thread, so that it meets the same
violation first in every run: on four threads ``msg_wrong_stale_report``,
which breaks two properties, reported "epoch reused while a slice still
counts core writes in it" in one of seven runs and the expected
``fence_ack`` violation in the others, and on one thread it reported the
``fence_ack`` violation at 173 states in six runs of six. Idle record fields
and empty queue entries are undefined, so they do not split states.

2 Message-Level Model
=====================

In ``ordering_msg.m`` the AXI master, the response requester, the fence
requester, the top and each slice move one message at a time, in any order.
A message that its receiver does not expect in its present state is an
error: a B or R without an outstanding request or out of order, a W beat
that does not belong to the oldest open AW, a response beat after the last
beat of its tag, a completion for a tag that is not waiting, a
``fence_ack`` without ``fence_req``, a credit returned to a full counter or
for a beat that was never issued, and a beat or read command that finds no
room in the slice.

The checks are the following.

=============  ================================================================
Check          Property
=============  ================================================================
Ownership      Write and read credits are conserved for every slice and bank.
               Every issued beat is held in the landing queue until every
               slice has returned its credit. An epoch is reused only when its
               counts in the top and in every slice are zero.
Data           When B is sent, no beat of the burst is left in the ingress or
               in any slice's write buffer. When a tag completes, none of its
               beats is left. At ``fence_ack``, no write accepted before the
               first ``fence_req`` cycle is left in the ingress, a write
               buffer or a core skid. These writes are tracked by a flag that
               the checker sets, not by the design's counters.
Order          B follows AW order and R follows AR order, RLAST marks the last
               beat, and every slice returns read data in issue order.
Deadlock       No reachable state is stuck, and from every reachable state a
               state can be reached in which every write has had B, every read
               RLAST, every tag its completion and every fence its
               ``fence_ack`` (a Rumur liveness property).
=============  ================================================================

Reads share no state with writes at this level, so the traffic is split into
four configurations selected by the constant ``SIDE``, given in the
following table.

========  ===========================================================
``SIDE``  Traffic
========  ===========================================================
0         AXI writes, W offered before or after AW, core writes on both
          slices, fences
1         AXI writes and response beats to the same banks
2         response beats, core writes on both slices, fences
3         AXI reads
========  ===========================================================

The AXI master may offer the W beats of a burst before its AW. A core write
is accepted into a one-entry skid, marked with the epoch that its slice has
seen, and written later. The slice sees a new epoch some time after the top
switches it, so a write accepted in between is counted in the old epoch.

3 Cycle-Level Model
===================

``ordering_pipe.m`` advances the whole gateway by one clock edge per rule.
Each rule applies the registered state of one cycle to every stage and then
takes at most one new request from the environment. Held requests (a W beat
waiting for ready, a core port streaming to one bank) continue on their own.
The model holds the following tables and registers.

=========================  ====================================================
Unit                       Content
=========================  ====================================================
Ingress                    AW register, two-entry W queue with ready taken
                           from the state at the start of the cycle, AR register
Ordering table             two write bursts with accepted and landed counts, two
                           read bursts with issued and returned counts
Credits                    write credit counter per slice and bank, read credit
                           counter per slice
Landing                    one queue per bank of (burst, epoch), and a count per
                           slice and bank of returned credits not yet matched
Fence                      epoch bit, state (idle, open, acknowledged), count of
                           unlanded beats per epoch, registered ``fence_ack``
Slice lane                 write lane register into the write buffers
Bank controller            two-entry write buffer, four-way round-robin arbiter
                           (core port 0, core port 1, gateway read, write-buffer
                           head), read-modify-write lock
Core port                  two-entry skid per port, core write count per epoch,
                           seen epoch two registers after the top's, report
                           register of (seen epoch, old-epoch count is zero)
Read path                  read command queue, read return queue, gather into a
                           two-entry R skid
Credit return              one register per slice and bank between the SRAM
                           write and the counter
=========================  ====================================================

A partial core write is granted for its read cycle and holds the bank for
its write cycle, in which nobody else is granted. The grant and the SRAM
access are taken as one cycle in the model, so the credit loop is one cycle
shorter than in the RTL. The checks of section 2 apply here too, with these
additions: no requester waits more than three grants of others on its bank,
``fence_ack`` is decided within ``FENCE_LIMIT`` cycles of the fence opening,
and B within ``B_LIMIT`` cycles of the last W beat's acceptance. These
bounds replace the liveness property, whose proof did not finish within
five minutes at this size.

The constant ``SCENARIO`` selects the traffic of a run, as the following
table shows.

============  ================================================================
``SCENARIO``  Traffic
============  ================================================================
0             AXI writes of one or two beats on both banks, W offered before
              AW, full and partial core writes on core port 0 of slice 0 to
              bank 0, fences (the DR-1 cases)
1             single-beat AXI reads to bank 0 as a stream, single-beat AXI
              writes to bank 0, partial core writes on core port 0 and core
              reads on core port 1 of slice 0 to bank 0, fences (the DR-2
              case)
============  ================================================================

4 Results
=========

The results below were measured with ``make model`` (about five and a half
minutes in all, while other jobs shared the machine), four
checker threads per passing run (``make model`` took 6 min 23 s on
commit eeb618c with the wrong variants on one thread, beside a sign-off
run). Every configuration passed, and every wrong variant
of section 6 was rejected.

========================  =======================  ===========  ============  =========
Run                       Model                    States       Rules fired   Time (s)
========================  =======================  ===========  ============  =========
``msg_axi_fence``         message, ``SIDE`` 0        1,609,452     9,869,232         48
``msg_axi_response``      message, ``SIDE`` 1          388,890     1,727,464         12
``msg_response_fence``    message, ``SIDE`` 2           19,464        96,636          0
``msg_reads``             message, ``SIDE`` 3            1,788         4,562          1
``pipe_writes_fence``     cycle, ``SCENARIO`` 0      1,651,708     7,190,908         54
``pipe_read_stream``      cycle, ``SCENARIO`` 1      2,140,960     9,261,136         77
========================  =======================  ===========  ============  =========

The bounds were found by lowering them until the check failed. At this size
and traffic ``fence_ack`` was decided at most 9 cycles after the first
cycle of ``fence_req`` (``FENCE_LIMIT`` 7 fails and 8 passes), so
``fence_ack`` was high at most 10 cycles after it. B came at most 7 cycles
after the last W beat was accepted (``B_LIMIT`` 5 fails and 6 passes).
The RTL has a separate grant cycle and a longer credit loop, so these
figures are printed by the testbench rather than used as its limits.

5 Findings and Decisions
========================

The models found no fault in the decisions taken for the specification. The
following points had to be decided to make them hold, and they belong in
the specification.

Landing and credit in one cycle
  The first message model counted a returned credit in one step and popped
  the landing queue in a later one. Between the two, every slice again had a
  credit for the bank while the landed beat still sat in the queue, so a new
  beat found the queue full (``WB_DEPTH`` entries). The top must pop the
  landing queue in the same cycle as it counts the credit that completes a
  beat, or the queue needs ``WB_DEPTH + 1`` entries. Both models now pop in
  that cycle.

Report with its epoch
  A slice that has not yet seen the new epoch reports a zero count for the
  wrong epoch. The top must compare the epoch in each report with its own
  and wait for a matching one. Section 6 shows the counterexample.

One epoch bit
  A single epoch bit suffices while only one fence is open, because a fence
  is acknowledged only when the old epoch's counts are zero in the top and
  in every slice, and no write is counted in that epoch afterwards. Both
  models check that an epoch is reused only with zero counts.

Spacing of fences
  ``fence_ack`` is a one-cycle pulse. The models open a new fence only after
  ``fence_req`` has been low for a cycle. The design also takes a request
  that stays high in the cycle after the pulse as the next fence, counted
  from that cycle (Interface Reference, section 8). That sequence is left
  to the testbench (case ``fence/fence_back_to_back``).

Core reads and epochs
  Only core writes are counted in an epoch. Core reads wait in the same skid
  but never delay ``fence_ack``.

Read-modify-write under a fence
  A partial write that has had its read cycle but not its write cycle is
  covered by a fence opened between the two, and the slice counts it until
  its write cycle.

Arbiter bound for every requester
  The three-grant bound of the round-robin arbiter protects the gateway read
  as well as the write-buffer head. With a fixed priority a core read stream
  starves the gateway read (section 6), in the same way that a read stream
  starved buffered writes in DR-2.

6 Wrong Variants
================

Each model is also run on deliberately wrong designs, selected by the
constant ``VARIANT``, and ``make model`` expects each to fail with the error
given in the following table.

===========================  =====================================  ======================================
Run                          Variant                                Error found
===========================  =====================================  ======================================
``msg_wrong_ack_on_issue``   epoch count drops when a beat is       ``fence_ack`` while a write accepted
                             issued, not when it lands              before the fence has not landed
``msg_wrong_stale_report``   top ignores the epoch in slice         ``fence_ack`` while a write accepted
                             reports                                before the fence has not landed
``msg_wrong_b_on_accept``    B once the last W beat is accepted     B sent before every beat of the burst
                                                                    is in the SRAM
``pipe_wrong_priority``      fixed priority: core 0, core 1,        a requester waited more than three
                             gateway read, write buffer             grants
``pipe_wrong_ack_on_issue``  epoch count drops on issue             ``fence_ack`` while a write accepted
                                                                    before the fence has not landed
===========================  =====================================  ======================================

7 Bench Cases
=============

Every counterexample and every bound above becomes a case of the top-level
testbench, as listed in the following table. Addresses are AXI byte
addresses, and every burst is INCR with full 64-byte beats.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Case
     - Stimulus
     - Expected
   * - ``fence_beat_in_flight``
     - AW of a two-beat INCR burst at 0x0040 (bank 1), then its first W beat. Raise ``fence_req`` in the cycle after that beat is accepted, and hold the second W beat back.
     - ``fence_ack`` only after the first beat is in the SRAM of every slice. A core read of that word on every slice in the cycle after ``fence_ack`` returns the new data.
   * - ``fence_core_lag``
     - Core write to slice 1, bank 0, in the cycle before ``fence_req`` rises. No other traffic.
     - ``fence_ack`` only after that core write is written. A core read of the word from slice 1 after ``fence_ack`` returns the new data.
   * - ``b_after_landing``
     - W beat of a one-beat burst at 0x0040 offered before its AW, a response beat to bank 0 (tag 0, not last) offered at the same time, and the AW two cycles later.
     - B only after the beat is in every slice. An AXI read of 0x0040 issued in the cycle after B returns the new data.
   * - ``fence_last_beat``
     - AW of a two-beat burst at 0x0000. Raise ``fence_req`` in the cycle in which the second W beat is accepted, and start full core writes on slice 0, core port 0, bank 0, in the same cycle.
     - The first beat is covered by the fence and the second is not. ``fence_ack`` comes after the first beat has landed, without waiting for the second.
   * - ``fence_under_traffic``
     - Two-beat bursts at 0x0000 and 0x0040 back to back, partial core writes streaming on slice 0, core port 0, bank 0, and a new fence raised as soon as the previous ``fence_req`` has been low for one cycle.
     - ``fence_ack`` comes for every fence while the traffic runs. The bench prints the cycles from ``fence_req`` to ``fence_ack``.
   * - ``b_with_rmw_stream``
     - One-beat write at 0x0000 while slice 0, core port 0, streams partial writes to bank 0.
     - B comes. The bench prints the cycles from the W beat to B.
   * - ``landing_queue_full``
     - ``WB_DEPTH`` response beats to bank 1 while slice 1, core port 0, streams writes to bank 1, so that slice 0 returns its credits first, then one more beat to bank 1.
     - No beat is lost or issued without a landing queue entry. Every tag completes after its beats land.
   * - ``read_vs_core_reads``
     - Slice 0, core port 1, reads bank 0 every cycle. One-beat AXI reads of 0x0000 back to back with ``s_axi_rready`` high.
     - The gateway read waits at most three grants. Every R comes, in AR order.
   * - ``read_stream_with_fence``
     - The DR-2 case: one-beat AXI reads of 0x0000 back to back, one-beat writes to 0x0000, partial core writes on slice 0, core port 0, and core reads on core port 1, all to bank 0, then a fence.
     - Every requester of bank 0 waits at most three grants, the write buffer drains, and B and ``fence_ack`` come.

8 What the Models Leave Out
===========================

The models were cut down until every run finished within five minutes. The
following is not checked by them and is left to the testbench.

* Power sequencing and the power-good fault, with its retirement of open
  bursts, tags and the pending fence, are not modelled.
* SLVERR cases, AXI IDs (one ID is used), WRAP bursts and data values are not
  modelled. The data check is made on where each write is when its B,
  completion or ``fence_ack`` is given.
* The message model checks one response tag at a time, and a core write skid
  of one entry per slice. Reads are checked apart from writes.
* The cycle model has no response lane, so the alternation of the AXI and
  response lanes on one bank is not checked. The W ingress is a two-entry
  queue instead of the unconditional first stage and three-entry skid.
* In the cycle model, core traffic comes only from slice 0. In
  ``SCENARIO`` 0 only core port 0 writes and only to bank 0, and in
  ``SCENARIO`` 1 core port 0 issues only partial writes and core port 1 only
  reads. ``SCENARIO`` 1 uses single-beat bursts. B, ``rsp_done`` and R are
  always ready except where stated, and ``s_axi_rready`` stays high.
* The grant and the SRAM access are one cycle, and at most one new request
  arrives per cycle, so two new requests never start in the same cycle.
