.. =====================================================================
.. design_review.rst
.. Review findings on the architecture and their cover
.. =====================================================================

=================================
Scratchpad Gateway: Design Review
=================================

1 Scope
=======

The architecture of the gateway was reviewed before design work, from the
requirements and the architecture alone, by working concrete cases through
it: ordinary operation, limits and mode changes, and the budgets. Every
finding below was shown with a failing case, and the architecture was changed
before the Specification was written. The area and outline arithmetic, the
address split, both read latencies, the read-modify-write merge, the
arbiter's share under loaded writes, the read-return credits, B after
landing, the clamps in shift mode, the pin pitches, the M6 reservation, the
scan chain lengths and the cell total were worked through as well and found
sound. Architecture changes made later get the same review and a row here.

2 Results
=========

The bench results are those of the sign-off command's bench check in run
gateway_signoff_02, at commit 02b55d5. All 16 items of the bench check
passed, including ``model_cases``, and the gate-level check passed all 24
runs on the top's synthesized and final netlists. The testbench drives the
whole gateway with the slices inside it, so these results cover the slice's
RTL as well, which also passed its own whole run, bank_slice_signoff_03. The
top's layout results are those of run gateway_route_04 and its whole sign-off
run gateway_signoff_02. Rows DR-34 to DR-36 take their results from release
run release_10 at commit f6ca46a, whose bench check passed all 16 items
with the cases that those rows name.

The project's own simulation checks were run on the RTL and on the routed
netlists of runs bank_slice_signoff_03 and gateway_route_04. Their results
are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - Check
     - Design
     - Result
   * - ``reset-x-rtl``
     - top and slice RTL
     - passes, with no control output unknown after reset
   * - ``reset-x-netlist-gateway``
     - synthesized top
     - passes, with no control output unknown after reset
   * - ``power-x-rtl``
     - top and slice RTL, slice outputs unknown while the rail is off
     - passes for the off and on cycle and for the loss of power-good. No
       top register or output is unknown while the slices are isolated,
       and traffic is correct after power-up. The core and slice sides of
       all 16 core handshakes are compared in every cycle, and a core write
       is held on port 5 from the drain until the port opens again, so a
       core valid that reaches a slice ungated fails the check.
   * - ``power-x-netlist``
     - routed top netlist, slice outputs unknown while the rail is off
     - passes in both cases. No top flop is unknown in OFF after a loss,
       and traffic resumed with correct data.
   * - ``scan-mode-rtl``
     - top RTL with ``test_mode`` high
     - passes. ``pwr_sw_off_req`` stays low while every top register is
       loaded at random in each cycle.
   * - ``scan-shift-bank_slice``
     - routed slice netlist
     - passes. 512 bits were shifted through each of the four chains of
       891 flops, and none came out wrong.
   * - ``scan-shift-gateway``
     - routed top netlist with the routed slices
     - passes. 512 bits were shifted through each of the 32 slice chains
       and the 8 top chains (seven on ``clk`` of 1,267 or 1,268 flops, one
       on ``apb_clk`` of 65), and none came out wrong.

3 Findings
==========

Each finding is listed in the following table with its cover. Testbench cases
are named RUN/CASE as in the Gateway Testbench: Plan, section 2, model runs as
in the Model Checking of the Ordering Table and Fence, section 4, and layout
runs by their record in runs/. A finding passes when every test or run that
covers it exists and has passed, and stays open otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27 7

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - DR-1
     - The fence counted beats when they were sent to the slices. A W beat
       accepted ahead of its AW, a beat waiting in ingress for credits, or a
       response beat queued behind an AXI beat was not in the count, so
       ``fence_ack`` came about 10 cycles before the data landed and a core
       read after it returned the old word. Posted core writes waiting in a
       core skid were not covered at all.
     - high
     - W beats are accepted only for a held AW. Every write on every port is
       marked with the fence epoch at acceptance and counted per epoch until
       it lands. ``fence_req`` switches the epoch, and the acknowledge waits
       for the old epoch in the top and in every slice.
     - ``fence/fence_w_before_aw``, ``fence/fence_last_beat``,
       ``fence/fence_continuous``, ``fence/fence_core_skid`` and
       ``ports/w_before_aw`` pass, and so do the counterexample cases
       ``model_cases/fence_beat_in_flight``, ``model_cases/fence_core_lag``,
       ``model_cases/fence_last_beat`` and
       ``model_cases/fence_under_traffic``. Model runs ``msg_axi_fence``,
       ``msg_response_fence`` and ``pipe_writes_fence`` pass, and their
       three wrong fence variants (Model Checking, section 6) are rejected.
     - passes
   * - DR-2
     - The gateway slot of a bank always chose a queued read. A stream of
       single-beat reads to one bank took every gateway slot, so that bank's
       write buffer never drained, B and the fence never came, and the
       distributor stopped after WB_DEPTH beats.
     - high
     - Round robin in every bank over core port 0, core port 1, the gateway
       read and the write-buffer head, so no requester waits more than three
       grants.
     - ``stalls/single_bank_reads`` passes, with a longest core read wait
       of 4 cycles, and so do ``model_cases/read_vs_core_reads`` and
       ``model_cases/read_stream_with_fence``. Model run
       ``pipe_read_stream`` passes its three-grant and B and fence bounds,
       which stand in for liveness, and ``pipe_wrong_priority`` is
       rejected.
     - passes
   * - DR-3
     - One shared inbound lane per slice gave AXI writes and response beats
       half the lane each when both ran. The peak workload then reached at
       most 28 of 32 SRAM accesses a cycle, and the IR figure rested on a
       lighter load than required.
     - high
     - Separate AXI and response write lanes into every slice. When both
       beats target one bank, they are sent in alternate cycles.
     - ``workload/peak`` and ``throughput/response_stream`` pass, and both
       write lanes run at one beat a cycle at once. The peak run reaches
       26.664 SRAM accesses a cycle, not 32, because core requests that
       meet a gateway write on their bank wait for a grant. Power and drop
       count every SRAM at 3.0 mW, its figure when accessed every cycle, so
       they rest on a heavier load than the 26.7 of 32 measured. The slice's
       sign-off power and IR checks pass in run bank_slice_signoff_02
       (0.27% against 0.4%, an estimate). The top's drop is covered under
       DR-9.
     - passes
   * - DR-4
     - The response stream had no tag, last flag or strobes. The ordering
       table could not track response tags, and a partial fetch (96 bytes)
       overwrote the neighbouring words of its last line.
     - high
     - ``rsp_tag``, ``rsp_last`` and ``rsp_strb`` on the stream. The table
       tracks 64 tags and reports each completion on ``rsp_done_*`` once all
       its beats have landed. Partial lanes use read-modify-write.
     - ``ports/rsp_partial_line``, ``ports/rsp_interleaved``,
       ``fence/tag_after_fence``.
     - passes
   * - DR-5
     - A loss of power-good in mid-traffic isolated the slices with beats in
       the write buffers and a read half returned. B, RLAST and the fence
       never came, a later power-down waited for an empty table forever, and
       the lost credits left a bank without any after power-up.
     - high
     - The top retires everything in flight with errors and acknowledges the
       fence. Every credit counter is reloaded when slice reset is released.
       The unknown window before isolation is bounded in the Specification,
       section 6.3.
     - ``power_loss/loss_mid_burst``, ``power_loss/loss_credits``,
       ``power_loss/after_loss``.
     - passes
   * - DR-6
     - Power-up did not wait for the rail to go down. A power-up 50 ns after
       a power-down saw the old power-good still high and released isolation
       onto a rail that the regulator was about to remove.
     - medium
     - Four-phase handshake with the regulator. OFF is reached only once the
       synchronized power-good is low, with a timeout, and power-up is
       accepted only in OFF.
     - ``power_cycle/slow_regulator``, ``power_cycle/timeouts``.
     - passes
   * - DR-7
     - After ``rst_n`` fell, the registered ready outputs and the slice reset
       followed one or two edges later, so a port accepted a transfer while
       its logic was in reset and a core read was lost.
     - medium
     - The internal reset gates every ready and valid output, isolation and
       slice reset in the cycle in which it asserts (synchronized as in
       DR-18).
     - ``resets/core_reset_traffic``, ``resets/core_reset_first``,
       ``resets/apb_reset_traffic``, ``resets/apb_reset_first``.
     - passes
   * - DR-8
     - One isolation enable at the west end had to reach slice 7's south
       clamps, about 590 um away, within the 400 ps core output budget. It
       needed about 860 ps against 570 ps, a slack near -290 ps. The slice
       reset and clock enable had the same problem.
     - high
     - Per-slice isolation, reset and clock-enable registers beside each
       slice's clamps and clock gate, loaded one cycle ahead by the
       sequencer.
     - The whole sign-off run gateway_signoff_02 on run gateway_route_04,
       with the per-slice registers and each slice's north clamps in fences
       beside the slice, passes the slack group in every mode (setup
       +4.6 ps, hold +12.3 ps). ``check-floorplan-gateway`` passes, with
       the farthest clamp 15.1 um from its isolation register against
       40 um. ``power_cycle/down_up``, ``power-x-rtl`` and
       ``power-x-netlist`` on the routed top pass.
     - passes
   * - DR-9
     - VDD_SW carries most of the current, 2.1 to 2.6 W/mm2 over the slices,
       while three rails shared one 50 um bump grid and the M8 and M9 straps
       equally. Scaled from the kit's 1.3% at 1.6 W/mm2, the top's drop on
       VDD_SW came to about 3 to 3.6% against a share of 1.8%.
     - high
     - The budget is split 2.0% to the top and 0.4% to each slice. Over the
       slices the bumps and the M8 and M9 straps favour VDD_SW and VSS, with
       VDD on the north row, and sources lie across each bump's pad. A
       grid-only IR run at the floorplan stage fixes the straps.
     - The slice's sign-off IR check passes in run bank_slice_signoff_03,
       with 0.27% against 0.4%. The first whole run of the top,
       gateway_signoff_01, failed it (3.83% on VDD_SW, 4.71% on VSS). After
       the grid of run gateway_ir_place_01, with every slice under a bump
       column of its own, run gateway_signoff_02 passes it with 1.59% on
       VDD, 0.93% on VDD_SW and 1.02% on VSS against 2.0%. All are
       estimates.
     - passes
   * - DR-10
     - ``s_axi_rready`` had to reach the enables of about 1,040 R skid flops
       across 470 um within 420 ps, a slack of about +20 ps at best and
       negative away from the centre. A response capture with an enable had
       the same problem.
     - medium
     - The first response stage captures every cycle, like W. The R skid
       has a copy of its control flops in every lane, so a port input
       drives one flop in each lane.
     - The whole sign-off run gateway_signoff_02 passes the slack group in
       every mode (setup +4.6 ps, hold +12.3 ps). The layout's own worst
       path on run gateway_route_04 is still ``s_axi_rready`` to the read
       gather's select registers (-0.4 ps in the flow's timing, met in
       sign-off's), so this input has the least margin of the design.
     - passes
   * - DR-11
     - An unconditional first W stage behind a two-entry skid with
       registered ready lost a beat when the distributor stalled in
       mid-burst, so the burst came up one beat short and its B never came.
     - medium
     - Three-entry skids behind the unconditional first stages.
     - ``stalls/w_stall`` and ``stalls/rsp_stall`` pass, with 68 and 65
       stall cycles in mid-burst.
     - passes
   * - DR-12
     - A response stream aimed at one bank is limited by the credit loop of
       about six cycles, 0.67 to 0.8 beats a cycle at WB_DEPTH 4, against a
       claim of one beat a cycle.
     - medium
     - None in the design, because the rate follows from the write-buffer
       depth. The Specification states the loop length of six cycles and the
       single-bank rate, 1.0 beat a cycle at the built depth of 6 (section
       4.2), and the one-beat target applies to sequences that rotate
       through the banks.
     - ``workload/single_bank_stream`` passes and prints 1.0 beat a cycle.
     - passes
   * - DR-13
     - Clamping a core port's ready without also blocking its valid let a
       slice take requests that the core still held during power-down and
       power-up. A read was then answered twice, and the power-down hung.
     - high
     - Each core valid into a slice is gated by the same registered signal
       that clamps its ready, from the start of power-down until isolation
       is released.
     - ``power_cycle/down_core_read_held``, with the bench's check of one
       response for each accepted read.
     - passes
   * - DR-14
     - Scan shift drove the rail-off request through the sequencer's flops,
       so a shift pattern could remove VDD_SW in the middle of a test.
     - high
     - ``test_mode`` forces ``pwr_sw_off_req`` low after its last flop.
     - ``bist/test_mode_rail`` and ``scan-mode-rtl`` pass.
       ``scan-shift-bank_slice`` passes on the routed slice, and
       ``scan-shift-gateway`` shifts every chain of the routed top with its
       slices (32 slice chains, 8 top chains) with ``pwr_sw_off_req`` low in
       every cycle of test mode.
     - passes
   * - DR-15
     - A power-down could isolate the slices while an accepted AR had not yet
       been sent to the slices, or while a write burst had been only partly
       received.
     - high
     - Only new bursts and new tags are refused after the command, and open
       ones complete. The drain condition includes no open burst or tag and
       empty ingress registers.
     - ``power_cycle/down_ar_last``, ``power_cycle/down_write_open``.
     - passes
   * - DR-16
     - After a loss of power-good neither power command brought the block
       back, and stale landing-queue entries would have been matched against
       later credits.
     - high
     - The retirement clears the landing queues, epoch counts and read state,
       raises the rail request and enters OFF once power-good is low.
     - ``power_loss/loss_mid_burst``, ``power_loss/loss_in_drain``,
       ``power_loss/loss_credits``, ``power_loss/after_loss``.
     - passes
   * - DR-17
     - The sequencer state and the rail request after a core reset were not
       defined.
     - medium
     - Reset enters UP_WAIT with the request low, and the sequencer powers
       the slices up by itself with the ports held off. The settle count
       restarts whenever power-good falls. SRAM contents survive while the
       rail stays on.
     - ``resets/core_reset_power_up``, ``resets/core_reset_off``,
       ``power_loss/settle_glitch``.
     - passes
   * - DR-18
     - An asynchronous assertion of the internal reset changed handshake
       outputs inside the neighbours' setup windows.
     - medium
     - ``rst_n`` is synchronized for both its assertion and its release,
       and the synchronized reset gates the ports, isolation and slice reset
       at a clock edge. The test-mode bypass is an AND of the synchronized
       reset with the pin or not ``test_mode`` (commits 98bb77b and
       e136a83), so outside test mode the pin reaches only its
       synchronizers.
     - ``resets/core_reset_traffic``, ``reset-x-rtl`` and
       ``reset-x-netlist-gateway`` pass. Sign-off's crossing check passes on
       the top laid out with the AND form, and finds ``rst_n`` only at its
       synchronizers.
     - passes
   * - DR-19
     - The hand-off SDCs of release 1.0 sourced the sign-off command's
       budget helper at its installed path, which an integrator does not
       have. Its reference register differs by corner, so one number per
       mode would have been wrong by about 24 ps at SS and far more at FF.
     - high
     - ``make handoff`` writes one SDC for each level, mode and corner with
       the sourced files inlined and each budget counting from the
       register clock pin that the sign-off run picked at that corner
       (Integration Notes, section 3.5).
     - ``check-handoff-sdc`` and its fault case with one port's budget
       dropped (run handoff_sdc_01).
     - passes
   * - DR-20
     - The manifest named each level's sign-off by level only, and the
       build cannot know the number of the record written after it.
     - low
     - The manifest names each run by commit, verdict, start time and the
       SHA-256 of its report.json, and each sign-off record quotes that
       checksum.
     - The manifests of release runs release_03 and release_04, and the
       records bank_slice_signoff_07 and gateway_signoff_05, which quote
       the checksums that the manifest gives.
     - passes
   * - DR-21
     - The hand-off held SPEF at three corners that were byte-identical,
       which suggests three extractions.
     - low
     - One SPEF per level, which every corner uses. ``make handoff`` fails
       where the corners' extractions differ in more than their date.
     - ``make handoff`` in release runs release_03 and release_04 (one
       SPEF a level); a corner SPEF with one capacitance changed made it
       fail.
     - passes
   * - DR-22
     - ``make release`` on a machine without rumur signed off both levels
       and exited 2 at the own check ``model``, and the GDS and SPEF
       checksums changed on every rebuild with their write date.
     - medium
     - ``make signoff`` installs the own checks' programs first or stops
       with a message that names the missing one, and the model check
       names a missing rumur. The hand-off GDS is written without
       timestamps and the SPEF with an empty date.
     - With rumur off the path, ``make release`` stopped after 5 s naming
       it. Two hand-offs of one layout gave equal checksums.
     - passes
   * - DR-23
     - A hold cell may look spare on the top and be needed in flat timing,
       which counts the top's inputs from another reference register.
     - high
     - No hold cell is removed for slack at sign-off. Hold is repaired
       only where it misses the layout's margin, and flat timing is run on
       every layout that is signed off.
     - ``flat-timing`` on layout gateway_route_08 (hold +4.7 ps) and in
       release runs release_03 and release_04 (hold +4.7 ps in both).
     - passes
   * - DR-24
     - Moving the capture clocks of port registers moves the reference of
       every port budget, at the top and flat.
     - medium
     - No capture clock was moved. The setup-critical capture registers
       lie within -8.7 to +12.5 ps of the reference at every corner, so
       at most about 9 ps could be gained (run recovery_01).
     - Run recovery_01; ``flat-timing``.
     - passes
   * - DR-25
     - A target on added cells as a whole lets one kind grow while another
       shrinks.
     - medium
     - Added cells are counted per level and kind by ``make
       added-cells-LEVEL``, with release 1.0 beside 1.1.
     - Runs recovery_01, release_04, release_05 and release_07: hold
       cells 8,566 against 35,294 (8,806 in release_07, after the ECO's
       round for hold with coupling); setup repeaters 10,002 against
       10,789 but 1.7% more area in release_04, 10,014 in 985.2 um2
       against 1,016.6 um2 in release_05 and release_07 after the ECO's
       area recovery (DR-30); slew and load repair 774 against 754 in
       each. Release_08: hold cells 8,922 / 658.5 um2, setup repeaters
       10,014 / 985.2 um2, slew and load repair 495 / 43.6 um2 against
       754 / 71.9 after the ECO's removal of surplus slew cells (DR-33).
     - passes
   * - DR-26
     - After the relayout, the south clamp of ``u_slice_1/core_rdata[8]``
       lay 162 um from its isolation register: global placement left it
       over the slice and legalization put it in the north strip.
     - medium
     - Before setup repair, every slice clamp is held as synthesis made
       it, and a clamp over 20 um from its pin is put back beside it.
     - ``check-floorplan-gateway`` on layout gateway_route_08.
     - passes
   * - DR-27
     - After the relayout of release 1.1 the top carried 888 slew and load
       repair cells against 746 in release 1.0. The placer's routability
       pass had swelled the cells, read fuller routes, taken the swelling
       back and gone on, leaving 12% more wire than in release 1.0.
     - medium
     - The top is placed without the routability pass, which its global
       route, at 16.6% of the tracks, did not need.
     - Run gateway_route_09: 654 slew and load cells on the top, global
       route overflow on 67 edges against 71; release run release_04.
       Release_08: 375 on the top after the ECO's removal (DR-33), 495
       with the slices against 754.
     - passes on the top; the slice's 15 against 1 remain
   * - DR-28
     - A timing view written with several corners loaded gets the slow
       corner's clock-to-output at the fast corner, which hides hold
       misses at the top, and a driving cell on the clock port is counted
       into every arc of the view.
     - high
     - Each slice view is written in a session of its own with one corner
       loaded (``scripts/flow/write_views.tcl`` stops on more than one),
       from constraints read without their driving cells.
     - In the committed slice views, the clock-to-output of the 214
       output pins has a median of 387.1 ps at SS, 269.0 ps at TT and
       202.7 ps at FF (first entry of each table), read by script.
     - passes
   * - DR-29
     - After release 1.1's recovery the top's placed content fell from
       53.0% to 51.4% of the core, and the bad input of the top's
       utilization rule (6,000 added buffers) no longer left the rule's
       band of 52% within two points.
     - low
     - The case stays as it was. A second case, 12,000 added buffers,
       leaves the band from either release.
     - ``check-faults`` in the folder of release run release_04 at commit
       c7c2bad: the new case failed the rule at 55.7%, the old one passed
       at 53.6%.
     - open: ``check-faults`` fails on the old case
   * - DR-30
     - Area recovery in the top's ECO sizes cells down to a setup margin
       on the routed extraction, but the nets of the changed cells are
       routed again afterwards, and some come out longer: recovered to the
       ECO's 48 ps margin alone, a path through ``load_slew7853`` fell from
       +103 to +24.0 ps at sign-off, under the top's +30 ps target, its net
       grown from 21.7 to 31.4 fF.
     - high
     - The recovery keeps 72 ps, the ECO's margin and the 24 ps that the
       layout keeps in hand for routing, and holds every cell that
       placement and repair did not add. Slew is repaired after it only
       where a limit breaks: a repair to the slew margin there buffered
       nets into the slices for sharper edges and put 56 ps on
       ``core_ready[1]``.
     - Run gateway_route_10: setup repeaters 285.0 to 236.4 um2 on the
       top, sign-off setup +38.4 ps and hold +6.7 ps, flat +18.3 / +4.7
       ps; release run release_05, sign-off setup +38.4 ps on the top.
     - passes
   * - DR-31
     - The recovery gives slower edges: the router's timer warns of 17,980
       pins among the slices with edges over 71.5 ps, against 8,748 before
       it, which leaves those nets more open to crosstalk. The sign-off
       command analyses no crosstalk or noise.
     - high (was medium before the estimate)
     - Estimates only: ``make crosstalk-LEVEL`` times a finished level on
       its sign-off extraction without and with the layout tool's coupling
       model (``tools/crosstalk.tcl``), and ``make coupling-bound-LEVEL``
       with every coupling capacitance grounded at twice its value (setup)
       and at none (hold). The top's ECO mends hold with the coupling
       taken off in a second round (commit e79e6c8). No step repairs
       setup for coupling; a trial layout with the coupling model on did
       not close under it.
     - Run gateway_crosstalk_01 on release_05: static bound -128.0 / -14.4
       ps at the top, -28.1 / -9.8 ps in the slice; the layout tool's
       model -337.1 / -22.8 and -142.7 / -46.0 ps; release_04's top, before
       the recovery, lost 190 ps of setup by the model against 374. Run
       gateway_route_12: the top's hold bound +0.8 ps with the second
       round; the tool's model still -23.0 ps, through the clock nets.
       Run gateway_route_13: with the ECO's new routes the bound fell to
       -0.9 ps at the layout's 10 ps margin, and read +2.4 ps with the
       round at 12 ps, the gap between the round's timer and the bound
       (9.3 and 10.9 ps on two layouts) rounded up; the tool's model
       -22.3 ps. Run bank_slice_route_04: the same round in an ECO of the
       slice took its hold bound from -9.8 to -7.4 ps, its sign-off
       setup from +43.3 to +33.4 ps and its setup bound from -28.1 to
       -58.6 ps; not adopted. Run gateway_route_14: twice the spacing on
       the top's 5,458 signal nets over 60 um cost 31% more global-route
       wire and 1,449 slew buffers against 389, and the ECO's reroute did
       not converge; not adopted, no bound read.
     - open: setup at both levels, the slice's hold, and the top's hold
       by the tool's model
   * - DR-32
     - Cell counts per kind at the top follow its layout draw: any change
       of the slice changes its timing views, and the top's timing-driven
       placement, tree and repairs come out anew.
     - medium
     - None. Trials are judged on both levels together, and a count is not
       met by choosing among draws.
     - Run bank_slice_route_03: four tops on slightly different slices held
       458 to 1,079 slew and load repair cells and 276 to 418 clock
       buffers, with flat setup from +9.6 to +30.0 ps; run gateway_route_11
       repeated one top cell for cell. Run bank_slice_route_04's top, on
       a slice changed by a hold round, drew 465 slew and load repair
       cells before its ECO (release_07's top 654), of which the ECO's
       removal (DR-33) took out 218 (279), and 884 port buffers added or
       resized in the ECO (435); that top was not judged.
     - open: the slew and load repair count before the ECO is one draw
   * - DR-33
     - The top's placement and global-route repairs buffer nets to 20%
       under their slew limit on estimated wires, and keep most of those
       cells once the wires are routed: 354 of release_05's 654 slew and
       load repair cells would meet the limit, +72 ps of setup and +20 ps
       of hold if taken out alone (run gateway_route_11), and both levels
       held 774 against release 1.0's 754. Taking them out slows edges,
       and among the slices the repair sharpens edges against switching
       neighbours.
     - medium
     - The top's ECO tries each such cell alone after its area recovery,
       in a trial taken back with its wiring where it fails, and keeps the
       removal where the joined net keeps the 20% slew margin on the
       estimate of its new wire, 72 ps of setup and 20 ps of hold; cells
       on a net with a slice pin or a port, or that reaches over a slice,
       are not tried. The coupling estimates are read before and after.
     - Run gateway_route_13 on release_07's routed top: 279 of 654
       removed, sign-off setup +38.2 ps and hold +11.6 ps, flat +18.7 /
       +4.7 ps, static setup bound -133.0 ps against -128.0 (worst path
       with no slew cell on it), the layout tool's model -321.4 ps against
       -337.3. Release run release_08 rebuilt layout B byte for byte and
       signed it off at both levels: both levels 495 slew and load repair
       cells against release 1.0's 754.
     - passes
   * - DR-34
     - At a loss of power-good, an AW taken into the write table in the
       last retirement cycle kept the slot's stale error bit and was
       answered OKAY, and a tag whose completion was taken in a retirement
       cycle kept its error bit for its next use: the retirement's
       whole-vector updates came after the same cycle's update of one slot
       or tag. A completion loaded before the retirement had set the ready
       queue's errors came without ``rsp_done_err``. A power-down and BIST
       did not wait for a tag still owed its last beat.
     - high
     - The retirement's updates come first (commit 3cf85f5), so the
       allocation and the completion win. A completion loaded while the
       slices are lost takes its error from ``slices_lost``. A flag per
       tag, set by a beat without ``rsp_last`` and cleared by the last
       beat, holds the drain and BIST. BIST stops waiting for it once a
       beat of a new tag is held at the head of the stream, which the
       open tag's last beat can only follow (commit 43c4e6b). The RTL of
       both levels was searched for registers updated both whole and by
       element. The read queue's error bits are set whole by the
       retirement after an entry's write, but to all ones, so no stale bit
       comes back; no other register holds the pattern.
     - ``power_loss/loss_late_aw``, ``power_loss/loss_tag_reuse``,
       ``power_loss/loss_done_err``, ``power_cycle/drain_open_tag``,
       ``bist/bist_open_tag``, ``bist/bist_new_tag_ahead``. Each fails
       alone on the RTL before the fix, and the last fails on that of
       commit 3cf85f5. Run gateway_route_15 laid the top out again.
     - passes
   * - DR-35
     - An APB write that crossed into the ``clk`` domain across a short
       core reset could be executed by the ``clk`` side and still end with
       PSLVERR: the APB side raised the request on its delayed view of the
       bridge's ready, and the bridge, out of reset, became ready before
       that request had reached it.
     - high
     - After a reset the bridge becomes ready only once the request has
       been low for 48 cycles, counted while the APB reset pin is high
       (commits 3cf85f5 and 4a33007). A request raised on the stale ready
       reaches it first and is refused on both sides. Transfers into the
       ``clk`` domain end with PSLVERR for up to 90 ns after the resets'
       release, and the own checks' harnesses wait for that.
     - ``resets/apb_core_reset`` (42 points of the reset's timing, each
       ending with PSLVERR and the register at its reset value),
       ``reset-x-rtl``, ``reset-x-netlist-gateway``, ``power-x-rtl``,
       ``power-x-netlist``, ``scan-mode-rtl``.
     - passes
   * - DR-36
     - The top's VDD reaches its south strip through one bump at the west
       end and one M9 strap a period over the slice row. A cluster of
       about 760 of the ordering table's registers, which the placer put
       in the south strip 290 um from that bump, dropped VDD by 2.38%
       against the 2.0% limit (run release_09).
     - high
     - The M9 strap midway between two bump columns, under no pad, is VDD
       rather than VSS (commit f9aa419), so two VDD straps a period cross
       the row; the bump map is unchanged. No step keeps the cluster in
       the north strip.
     - Run gateway_route_16 (VDD 1.64% with the top's own power) and the
       release run release_10.
     - passes
