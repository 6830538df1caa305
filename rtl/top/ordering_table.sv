// =====================================================================
// ordering_table.sv
// Bursts, tags, landing, fence and read issue
// =====================================================================

`timescale 1ns / 1ps
`default_nettype none

module ordering_table
  import gateway_pkg::*;
  import gateway_top_pkg::*;
#(
  parameter int CREDIT_BITS = 3
) (
  input  wire                                           clk,
  input  wire                                           reset_n,
  input  wire                                           reset_pin_n,

  // Gateway state
  input  wire                                           slices_on,
  input  wire                                           retire,
  input  wire                                           slices_lost,
  input  wire                                           loss_seen,
  input  wire                                           bist_running,
  input  wire                                           axi_empty,
  input  wire                                           response_empty,
  input  wire                                           response_held,

  // Write bursts
  input  wire                                           aw_valid,
  input  wire burst_t                                        aw_burst,
  output wire                                           aw_pop,
  output logic                                          w_descriptor_valid,
  output logic [LINE_ADDR_BITS-1:0]                     w_line,
  output logic                                          w_error,
  output wire                                           w_room,
  input  wire                                           w_pop,
  input  wire                                           w_issue,
  input  wire                                           w_last,
  input  wire                                           w_epoch,
  input  wire                                           w_accept,

  // Response beats
  input  wire                                           r_pop,
  input  wire                                           r_issue,
  input  wire  [BANK_BITS-1:0]                          r_bank,
  input  wire  [TAG_BITS-1:0]                           r_tag,
  input  wire                                           r_last,
  input  wire                                           r_epoch,
  input  wire                                           r_accept,
  output wire                                           r_room,
  output logic [TAGS-1:0]                               tag_open,

  // Credits held for each slice and bank
  input  wire  [SLICES-1:0][BANKS-1:0][CREDIT_BITS-1:0] credits,

  // Fence
  input  wire                                           fence_req,
  output wire                                           fence_ack,
  output wire                                           accept_epoch,
  output logic                                          gw_epoch,
  input  wire  [SLICES-1:0]                             gw_epoch_seen,
  input  wire  [SLICES-1:0][1:0]                        gw_core_busy,
  input  wire  [SLICES-1:0]                             gw_idle,

  // Read bursts
  input  wire                                           ar_valid,
  input  wire burst_t                                        ar_burst,
  output wire                                           ar_pop,
  output logic                                          gw_rd_valid,
  output logic [LINE_ADDR_BITS-1:0]                     gw_rd_addr,
  input  wire                                           beat_valid,
  output wire                                           held_beat,
  input  wire                                           s_axi_rready,
  output wire                                           s_axi_rvalid,
  output wire  [AXI_ID_BITS-1:0]                        s_axi_rid,
  output wire  [1:0]                                    s_axi_rresp,
  output wire                                           s_axi_rlast,
  output wire                                           r_done,

  // Write responses
  output wire                                           s_axi_bvalid,
  output logic [AXI_ID_BITS-1:0]                        s_axi_bid,
  output logic [1:0]                                    s_axi_bresp,
  input  wire                                           s_axi_bready,
  output wire                                           b_done,

  // Tag completion
  output wire                                           rsp_done_valid,
  output logic [TAG_BITS-1:0]                           rsp_done_tag,
  output logic                                          rsp_done_err,
  input  wire                                           rsp_done_ready,

  // Status
  output wire                                           wlast_error,
  output wire                                           burst_error,
  output logic                                          drain_ready,
  output logic                                          bist_ready
);

  // Sequence numbers of issued beats, one count for each write lane. The
  // reorder window covers every beat issued and not yet landed, and a
  // recorded target is compared within half the number range.
  localparam int SEQ_BITS   = 8;
  localparam int WINDOW     = 32;
  localparam int SLOT_BITS  = 3;
  localparam int LQ_BITS    = (WB_DEPTH > 4) ? 3 : 2;
  localparam int COUNT_BITS = 6;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef struct packed {
    logic                response;
    logic [SEQ_BITS-1:0] seq;
    logic                epoch;
  } landing_t;

  // =====================================================================
  // Burst checks
  // =====================================================================
  logic aw_unsupported;
  logic ar_unsupported;
  logic aw_error;
  logic ar_error;

  always_comb begin
    aw_unsupported = (aw_burst.size != 3'd6) ||
                     !((aw_burst.kind == BURST_INCR) ||
                       (aw_burst.kind == BURST_WRAP &&
                        (aw_burst.len == 8'd1 || aw_burst.len == 8'd3 ||
                         aw_burst.len == 8'd7 || aw_burst.len == 8'd15)));
    ar_unsupported = (ar_burst.size != 3'd6) ||
                     !((ar_burst.kind == BURST_INCR) ||
                       (ar_burst.kind == BURST_WRAP &&
                        (ar_burst.len == 8'd1 || ar_burst.len == 8'd3 ||
                         ar_burst.len == 8'd7 || ar_burst.len == 8'd15)));
  end

  // A burst accepted while the slices were on but taken up after they
  // were lost is answered with errors as well.
  assign aw_error = aw_unsupported | ~aw_burst.normal | ~slices_on;
  assign ar_error = ar_unsupported | ~ar_burst.normal | ~slices_on;

  // =====================================================================
  // Write burst table
  // =====================================================================
  logic [WR_BURSTS-1:0]                     slot_valid_q;
  logic [WR_BURSTS-1:0]                     slot_error_q;
  logic [WR_BURSTS-1:0]                     slot_popped_q;
  logic [WR_BURSTS-1:0]                     slot_landed_q;
  logic [WR_BURSTS-1:0]                     slot_wrap_q;
  logic [WR_BURSTS-1:0][AXI_ID_BITS-1:0]    slot_id_q;
  logic [WR_BURSTS-1:0][LINE_ADDR_BITS-1:0] slot_line_q;
  logic [WR_BURSTS-1:0][AXI_LEN_BITS-1:0]   slot_len_q;
  logic [WR_BURSTS-1:0][SEQ_BITS-1:0]       slot_need_q;
  logic [SLOT_BITS-1:0]                     alloc_q;
  logic [SLOT_BITS-1:0]                     w_slot_q;
  logic [SLOT_BITS-1:0]                     b_slot_q;

  logic [SEQ_BITS-1:0] axi_issued_q;
  logic [SEQ_BITS-1:0] axi_landed_q;
  logic [SEQ_BITS-1:0] rsp_issued_q;
  logic [SEQ_BITS-1:0] rsp_landed_q;

  // W beat descriptor
  logic [AXI_LEN_BITS-1:0]   w_beat_q;
  logic [AXI_LEN_BITS-1:0]   w_len_q;
  logic                      w_wrap_q;
  logic [3:0]                w_mask_q;
  logic                      w_final;
  logic [LINE_ADDR_BITS-1:0] w_next_line;
  logic                      w_burst_end;
  logic [SLOT_BITS-1:0]      w_candidate;
  logic                      w_load;

  // Descriptor before the last pop
  logic                      w_valid_keep_q;
  logic                      w_error_keep_q;
  logic [SLOT_BITS-1:0]      w_slot_keep_q;
  logic [LINE_ADDR_BITS-1:0] w_line_keep_q;
  logic [AXI_LEN_BITS-1:0]   w_beat_keep_q;
  logic [AXI_LEN_BITS-1:0]   w_len_keep_q;
  logic                      w_wrap_keep_q;
  logic [3:0]                w_mask_keep_q;
  logic                      wlast_event_q;

  // B
  logic bvalid_q;
  logic b_ready_slot;
  logic b_load;
  logic b_fresh_q;
  logic b_hidden_q;
  logic b_hide;
  logic b_offered;

  assign aw_pop = aw_valid & ~slot_valid_q[alloc_q];

  assign w_final     = (w_beat_q == w_len_q);
  assign w_burst_end = w_pop & w_final;
  assign w_next_line = w_wrap_q ? {w_line[9:4], (w_line[3:0] & ~w_mask_q) | ((w_line[3:0] + 4'd1) & w_mask_q)}
                                : w_line + 10'd1;

  // The descriptor moves to the next burst in the cycle that takes the
  // last beat of the current one, when that burst is already held.
  assign w_candidate = w_descriptor_valid ? w_slot_q + 3'd1 : w_slot_q;
  assign w_load      = (!w_descriptor_valid || w_burst_end) &&
                       slot_valid_q[w_candidate] && !slot_popped_q[w_candidate];

  // No B is loaded while the slices are being lost, because the pop taken
  // back can leave the burst flags unknown until the retirement.
  assign b_ready_slot = slot_valid_q[b_slot_q] & slot_popped_q[b_slot_q] & slot_landed_q[b_slot_q];
  assign b_load       = b_ready_slot & (~bvalid_q | b_done) & ~slices_lost;

  // A B loaded at the edge at which the loss is seen was decided before
  // it, on landing counts that the slices' last outputs may have made
  // unreliable. It is held back, not offered, until the loss is retired.
  assign b_hide    = b_hidden_q | (loss_seen & b_fresh_q);
  assign b_offered = bvalid_q & ~b_hide;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid_q       <= '0;
      slot_error_q       <= '0;
      slot_popped_q      <= '0;
      slot_landed_q      <= '0;
      alloc_q            <= '0;
      w_slot_q           <= '0;
      b_slot_q           <= '0;
      w_descriptor_valid <= 1'b0;
      w_error            <= 1'b0;
      bvalid_q           <= 1'b0;
      s_axi_bid          <= '0;
      s_axi_bresp        <= '0;
    end else begin
      // Landed once the in-order watermark passes the burst's last beat
      for (int i = 0; i < WR_BURSTS; i++) begin
        logic [SEQ_BITS-1:0] behind;
        behind = axi_landed_q - slot_need_q[i];
        if (slot_valid_q[i] && slot_popped_q[i] && !behind[SEQ_BITS-1]) begin
          slot_landed_q[i] <= 1'b1;
        end
      end

      // The retirement lands every burst whose beats have all been taken
      // and answers every open burst with SLVERR. It comes before the
      // allocation, which must win for a slot taken in the same cycle.
      if (retire) begin
        slot_landed_q <= slot_popped_q & slot_valid_q;
        slot_error_q  <= slot_error_q | slot_valid_q;
      end

      // Allocation
      if (aw_pop) begin
        slot_valid_q[alloc_q]  <= 1'b1;
        slot_error_q[alloc_q]  <= aw_error;
        slot_popped_q[alloc_q] <= 1'b0;
        slot_landed_q[alloc_q] <= 1'b0;
        alloc_q                <= alloc_q + 3'd1;
      end

      // W descriptor
      if (w_burst_end) begin
        slot_popped_q[w_slot_q] <= 1'b1;
        w_slot_q                <= w_slot_q + 3'd1;
      end
      if (w_load) begin
        w_descriptor_valid <= 1'b1;
        w_error            <= slot_error_q[w_candidate] | retire;
      end else if (w_burst_end) begin
        w_descriptor_valid <= 1'b0;
      end else if (retire) begin
        w_error <= 1'b1;
      end

      // The pop taken back in the first cycle of a loss
      if (loss_seen) begin
        w_descriptor_valid           <= w_valid_keep_q;
        w_error                      <= w_error_keep_q;
        w_slot_q                     <= w_slot_keep_q;
        slot_popped_q[w_slot_keep_q] <= 1'b0;
      end

      // B in AW order
      if (b_load) begin
        bvalid_q               <= 1'b1;
        s_axi_bid              <= slot_id_q[b_slot_q];
        s_axi_bresp            <= slot_error_q[b_slot_q] ? SLVERR : 2'b00;
        slot_valid_q[b_slot_q] <= 1'b0;
        b_slot_q               <= b_slot_q + 3'd1;
      end else if (b_done) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      b_fresh_q  <= 1'b0;
      b_hidden_q <= 1'b0;
    end else begin
      b_fresh_q  <= b_load;
      b_hidden_q <= b_hide & slices_lost;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_pop) begin
      slot_id_q[alloc_q]   <= aw_burst.id;
      slot_line_q[alloc_q] <= aw_burst.line;
      slot_len_q[alloc_q]  <= aw_burst.len;
      slot_wrap_q[alloc_q] <= (aw_burst.kind == BURST_WRAP);
    end

    // Need counts, cleared with the issue counts by the retirement
    for (int i = 0; i < WR_BURSTS; i++) begin
      if (retire) begin
        slot_need_q[i] <= '0;
      end else if (w_burst_end && w_slot_q == SLOT_BITS'(i)) begin
        slot_need_q[i] <= axi_issued_q + SEQ_BITS'(w_issue);
      end
    end

    // Descriptor, with the pop taken back in the first cycle of a loss
    if (loss_seen) begin
      w_line   <= w_line_keep_q;
      w_beat_q <= w_beat_keep_q;
      w_len_q  <= w_len_keep_q;
      w_wrap_q <= w_wrap_keep_q;
      w_mask_q <= w_mask_keep_q;
    end else if (w_load) begin
      w_line   <= slot_line_q[w_candidate];
      w_beat_q <= '0;
      w_len_q  <= slot_len_q[w_candidate];
      w_wrap_q <= slot_wrap_q[w_candidate];
      w_mask_q <= slot_len_q[w_candidate][3:0];
    end else if (w_pop) begin
      w_line   <= w_next_line;
      w_beat_q <= w_beat_q + 8'd1;
    end
  end

  // A pop decided in the cycle before the loss is seen can rest on
  // unknown slice credits. The descriptor as it stood before each edge is
  // kept, so that the first cycle of a loss can take that pop back, the W
  // skid taking it back likewise.
  always_ff @(posedge clk) begin
    w_valid_keep_q <= w_descriptor_valid;
    w_error_keep_q <= w_error;
    w_slot_keep_q  <= w_slot_q;
    w_line_keep_q  <= w_line;
    w_beat_keep_q  <= w_beat_q;
    w_len_keep_q   <= w_len_q;
    w_wrap_keep_q  <= w_wrap_q;
    w_mask_keep_q  <= w_mask_q;
  end

  // WLAST is checked one cycle late, so that a pop taken back is not
  // reported.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wlast_event_q <= 1'b0;
    end else begin
      wlast_event_q <= w_pop & (w_last != w_final);
    end
  end

  assign s_axi_bvalid = b_offered & reset_n;
  assign b_done       = b_offered & s_axi_bready;
  assign wlast_error  = wlast_event_q & ~loss_seen;

  // =====================================================================
  // Landing queues
  // =====================================================================
  // Every bank holds the same beat sequence in all slices, so the head of
  // a bank's queue has landed once every slice has fewer beats out than
  // the queue holds.
  landing_t [BANKS-1:0][WB_DEPTH-1:0] lq_q;
  logic     [BANKS-1:0][LQ_BITS-1:0]  lq_read_q;
  logic     [BANKS-1:0][LQ_BITS-1:0]  lq_write_q;
  logic     [BANKS-1:0][CREDIT_BITS-1:0] lq_count_q;
  logic     [BANKS-1:0]               lq_push;
  landing_t [BANKS-1:0]               lq_entry;
  logic     [BANKS-1:0]               land;
  logic     [BANKS-1:0]               land_valid_q;
  landing_t [BANKS-1:0]               land_entry_q;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic axi_push;
      logic rsp_push;
      axi_push       = w_issue && (w_line[BANK_BITS-1:0] == BANK_BITS'(bank));
      rsp_push       = r_issue && (r_bank == BANK_BITS'(bank));
      lq_push[bank]  = axi_push | rsp_push;
      lq_entry[bank] = axi_push ? landing_t'{1'b0, axi_issued_q, w_epoch}
                                : landing_t'{1'b1, rsp_issued_q, r_epoch};
      land[bank]     = (lq_count_q[bank] != '0) && !retire;
      for (int slice = 0; slice < SLICES; slice++) begin
        land[bank] &= ({1'b0, credits[slice][bank]} + {1'b0, lq_count_q[bank]} > (CREDIT_BITS+1)'(WB_DEPTH));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!reset_n || retire) begin
        lq_read_q[bank]  <= '0;
        lq_write_q[bank] <= '0;
        lq_count_q[bank] <= '0;
      end else begin
        lq_count_q[bank] <= lq_count_q[bank] + CREDIT_BITS'(lq_push[bank]) - CREDIT_BITS'(land[bank]);
        if (lq_push[bank]) begin
          lq_write_q[bank] <= (lq_write_q[bank] == LQ_BITS'(WB_DEPTH - 1)) ? '0 : lq_write_q[bank] + 1'b1;
        end
        if (land[bank]) begin
          lq_read_q[bank] <= (lq_read_q[bank] == LQ_BITS'(WB_DEPTH - 1)) ? '0 : lq_read_q[bank] + 1'b1;
        end
      end
      if (!reset_n) begin
        land_valid_q[bank] <= 1'b0;
      end else begin
        land_valid_q[bank] <= land[bank];
      end
    end
  end

  // The retirement clears every entry, since an unknown push can write
  // any of them.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int index = 0; index < WB_DEPTH; index++) begin
        if (retire) begin
          lq_q[bank][index] <= '0;
        end else if (lq_push[bank] && lq_write_q[bank] == LQ_BITS'(index)) begin
          lq_q[bank][index] <= lq_entry[bank];
        end
      end
      land_entry_q[bank] <= lq_q[bank][lq_read_q[bank]];
    end
  end

  // =====================================================================
  // In-order landing watermarks
  // =====================================================================
  // Bit i of a window stands for the beat numbered landed + i of its
  // lane. Landed beats set their bits, and the watermark moves over up to
  // four contiguous ones a cycle.
  logic [WINDOW-1:0] axi_window_q;
  logic [WINDOW-1:0] rsp_window_q;
  logic [WINDOW-1:0] axi_window_set;
  logic [WINDOW-1:0] rsp_window_set;
  logic [2:0]        axi_advance;
  logic [2:0]        rsp_advance;
  logic [SEQ_BITS-1:0] axi_in_flight;
  logic [SEQ_BITS-1:0] rsp_in_flight;
  logic                axi_room_q;
  logic                rsp_room_q;
  logic                r_space_q;

  always_comb begin
    axi_window_set = '0;
    rsp_window_set = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [4:0] axi_offset;
      logic [4:0] rsp_offset;
      axi_offset = 5'(land_entry_q[bank].seq - axi_landed_q);
      rsp_offset = 5'(land_entry_q[bank].seq - rsp_landed_q);
      if (land_valid_q[bank] && land_entry_q[bank].response) begin
        rsp_window_set[rsp_offset] = 1'b1;
      end
      if (land_valid_q[bank] && !land_entry_q[bank].response) begin
        axi_window_set[axi_offset] = 1'b1;
      end
    end
  end

  function automatic logic [2:0] run_length(input logic [3:0] bits);
    if (!bits[0]) begin
      return 3'd0;
    end else if (!bits[1]) begin
      return 3'd1;
    end else if (!bits[2]) begin
      return 3'd2;
    end else if (!bits[3]) begin
      return 3'd3;
    end
    return 3'd4;
  endfunction

  assign axi_advance   = run_length(axi_window_q[3:0]);
  assign rsp_advance   = run_length(rsp_window_q[3:0]);
  assign axi_in_flight = axi_issued_q - axi_landed_q;
  assign rsp_in_flight = rsp_issued_q - rsp_landed_q;
  assign w_room        = axi_room_q;
  assign r_room        = rsp_room_q & (r_space_q | ~r_last);

  // Registered with a margin of one beat, since a lane issues at most one
  // beat a cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      axi_room_q <= 1'b0;
      rsp_room_q <= 1'b0;
    end else begin
      axi_room_q <= (axi_in_flight < SEQ_BITS'(WINDOW - 2));
      rsp_room_q <= (rsp_in_flight < SEQ_BITS'(WINDOW - 2));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      axi_window_q <= '0;
      rsp_window_q <= '0;
      axi_issued_q <= '0;
      axi_landed_q <= '0;
      rsp_issued_q <= '0;
      rsp_landed_q <= '0;
    end else if (retire) begin
      axi_window_q <= '0;
      rsp_window_q <= '0;
      axi_issued_q <= '0;
      axi_landed_q <= '0;
      rsp_issued_q <= '0;
      rsp_landed_q <= '0;
    end else begin
      axi_window_q <= (axi_window_q | axi_window_set) >> axi_advance;
      rsp_window_q <= (rsp_window_q | rsp_window_set) >> rsp_advance;
      axi_landed_q <= axi_landed_q + SEQ_BITS'(axi_advance);
      rsp_landed_q <= rsp_landed_q + SEQ_BITS'(rsp_advance);
      axi_issued_q <= axi_issued_q + SEQ_BITS'(w_issue);
      rsp_issued_q <= rsp_issued_q + SEQ_BITS'(r_issue);
    end
  end

  // =====================================================================
  // Response tags
  // =====================================================================
  // A tag is taken up when its last beat leaves the skid, with the
  // response beat count it must wait for. Tags leave that queue in order
  // once the response watermark has passed them, and wait in the ready
  // queue for rsp_done_ready, so completions come in the order of their
  // last beats.
  localparam int PENDING    = 16;
  localparam int PEND_BITS  = 4;
  localparam int READY_BITS = 6;

  logic [TAGS-1:0]                   tag_error_q;
  logic [TAGS-1:0]                   tag_waiting_q;
  logic [PENDING-1:0][TAG_BITS-1:0]  pending_tag_q;
  logic [PENDING-1:0][SEQ_BITS-1:0]  pending_need_q;
  logic [PENDING-1:0]                pending_error_q;
  logic [PENDING-1:0]                pending_landed_q;
  logic [PEND_BITS-1:0]              pending_write_q;
  logic [PEND_BITS-1:0]              pending_read_q;
  logic [PEND_BITS:0]                pending_count_q;
  logic [TAGS-1:0][TAG_BITS-1:0]     ready_tag_q;
  logic [TAGS-1:0]                   ready_error_q;
  logic [READY_BITS-1:0]             ready_write_q;
  logic [READY_BITS-1:0]             ready_read_q;
  logic [READY_BITS:0]               ready_count_q;
  logic                              pending_push;
  logic                              pending_pop;
  logic                              done_load;
  logic                              done_out_q;
  logic                              done_accept;

  // The pending queue and the tag errors are written one cycle after a
  // beat leaves the skid, from registered copies of the event, which keeps
  // the issue decision off their paths. The open flag is set at once,
  // because the next beat's new-tag check reads it.
  logic                event_pop_q;
  logic                event_issue_q;
  logic                event_last_q;
  logic [TAG_BITS-1:0] event_tag_q;
  logic                event_open_q;
  logic                event_waiting_q;
  logic                event_taken;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_pop_q <= 1'b0;
    end else begin
      event_pop_q <= r_pop;
    end
  end

  // event_open_q and event_waiting_q hold the head tag's flags as they
  // would stand without this cycle's pop, for a pop that the loss takes
  // back.
  always_ff @(posedge clk) begin
    event_issue_q   <= r_issue;
    event_last_q    <= r_last;
    event_tag_q     <= r_tag;
    event_open_q    <= tag_open[r_tag] & ~(done_accept && rsp_done_tag == r_tag);
    event_waiting_q <= tag_waiting_q[r_tag];
  end

  // A pop that the loss takes back leaves no event
  assign event_taken    = event_pop_q & ~loss_seen;
  assign pending_push   = event_taken & event_last_q;
  assign pending_pop    = (pending_count_q != '0) & pending_landed_q[pending_read_q];
  assign done_load      = (ready_count_q != '0) & (~done_out_q | rsp_done_ready);
  assign done_accept    = done_out_q & rsp_done_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag_open        <= '0;
      tag_waiting_q     <= '0;
      tag_error_q     <= '0;
      pending_write_q <= '0;
      pending_read_q  <= '0;
      pending_count_q <= '0;
      r_space_q       <= 1'b0;
      ready_write_q   <= '0;
      ready_read_q    <= '0;
      ready_count_q   <= '0;
      done_out_q      <= 1'b0;
      rsp_done_tag    <= '0;
      rsp_done_err    <= 1'b0;
    end else begin
      // Retirement marks every open tag with an error. A tag still waiting
      // for its last beat completes when that beat arrives. A tag whose
      // completion is taken in the same cycle closes without one.
      if (retire) begin
        tag_error_q     <= tag_error_q | tag_open;
        pending_error_q <= '1;
        ready_error_q   <= '1;
      end

      if (loss_seen) begin
        tag_open[event_tag_q]    <= event_open_q;
        tag_waiting_q[event_tag_q] <= event_waiting_q;
      end
      if (done_accept) begin
        tag_open[rsp_done_tag]    <= 1'b0;
        tag_error_q[rsp_done_tag] <= 1'b0;
      end
      if (r_pop) begin
        tag_open[r_tag]    <= 1'b1;
        tag_waiting_q[r_tag] <= ~r_last;
      end
      if (event_taken && !event_issue_q) begin
        tag_error_q[event_tag_q] <= 1'b1;
      end

      if (pending_push) begin
        pending_error_q[pending_write_q] <= tag_error_q[event_tag_q] | ~event_issue_q | retire;
        pending_write_q                  <= pending_write_q + 1'b1;
      end
      if (pending_pop) begin
        pending_read_q <= pending_read_q + 1'b1;
      end
      if (pending_push && !pending_pop) begin
        pending_count_q <= pending_count_q + 1'b1;
      end else if (!pending_push && pending_pop) begin
        pending_count_q <= pending_count_q - 1'b1;
      end
      r_space_q       <= (pending_count_q < (PEND_BITS+1)'(PENDING - 2));

      if (pending_pop) begin
        ready_error_q[ready_write_q] <= pending_error_q[pending_read_q] | retire;
        ready_write_q                <= ready_write_q + 1'b1;
      end
      if (done_load) begin
        ready_read_q <= ready_read_q + 1'b1;
      end
      if (pending_pop && !done_load) begin
        ready_count_q <= ready_count_q + 1'b1;
      end else if (!pending_pop && done_load) begin
        ready_count_q <= ready_count_q - 1'b1;
      end

      // The ready queue's errors are set by the retirement, a cycle after
      // the loss is seen, so a completion loaded before then takes the
      // error from slices_lost.
      if (done_load) begin
        done_out_q   <= 1'b1;
        rsp_done_tag <= ready_tag_q[ready_read_q];
        rsp_done_err <= ready_error_q[ready_read_q] | slices_lost;
      end else if (rsp_done_ready) begin
        done_out_q <= 1'b0;
      end
    end
  end

  // Each waiting tag is marked landed once the response watermark has
  // passed its last beat, so the queue head needs no comparison of its
  // own and cannot be passed by more than half the number range.
  always_ff @(posedge clk) begin
    for (int i = 0; i < PENDING; i++) begin
      logic [SEQ_BITS-1:0] behind;
      behind = rsp_landed_q - pending_need_q[i];
      if (pending_push && PEND_BITS'(i) == pending_write_q) begin
        pending_landed_q[i] <= 1'b0;
      end else if (!behind[SEQ_BITS-1] || retire) begin
        pending_landed_q[i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pending_push) begin
      pending_tag_q[pending_write_q]  <= event_tag_q;
      pending_need_q[pending_write_q] <= rsp_issued_q;
    end
    if (pending_pop) begin
      ready_tag_q[ready_write_q] <= pending_tag_q[pending_read_q];
    end
  end

  assign rsp_done_valid = done_out_q & reset_n;

  // =====================================================================
  // Fence epochs
  // =====================================================================
  // Each epoch counts the writes accepted and not yet taken from the
  // skids, and the writes issued and not yet landed. A loss of the slices
  // empties the second count with the landing queues.
  logic [1:0][COUNT_BITS-1:0] waiting_q;
  logic [1:0][COUNT_BITS-1:0] flying_q;
  logic                       epoch_q;
  logic                       fence_open_q;
  logic                       fence_ack_q;
  logic                       fence_start;
  logic                       switched_q;
  logic [SLICES-1:0]          seen_q;
  logic [SLICES-1:0][1:0]     busy_q;
  logic                       all_seen;
  logic                       all_clear;
  logic                       fence_done;
  logic [1:0][2:0]            landed_count;
  logic [1:0][1:0]            taken_count;
  logic [1:0][1:0]            issued_count;

  // The slice reports can complete a fence in the cycle before the loss
  // is seen, so whether that fence is still open is unknown then. No
  // fence starts until the retirement ends, and a fence still open when
  // the loss is seen is acknowledged at once.
  assign fence_start  = fence_req & ~fence_open_q & ~fence_ack_q & ~slices_lost;
  assign accept_epoch = epoch_q ^ fence_start;

  always_comb begin
    all_seen  = 1'b1;
    all_clear = 1'b1;
    for (int slice = 0; slice < SLICES; slice++) begin
      all_seen  &= (seen_q[slice] == epoch_q);
      all_clear &= ~busy_q[slice][~epoch_q];
    end
  end

  // The counts follow registered copies of the accept, take and issue
  // events. An accepted write is counted the cycle after its handshake,
  // before any acknowledge could depend on it, and a take and its issue
  // move a write between the two counts in the same cycle.
  logic       event_w_accept_q;
  logic       event_r_accept_q;
  logic       event_accept_epoch_q;
  logic       event_w_pop_q;
  logic       event_w_issue_q;
  logic       event_w_epoch_q;
  logic       event_r_epoch_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_w_accept_q <= 1'b0;
      event_r_accept_q <= 1'b0;
      event_w_pop_q    <= 1'b0;
    end else begin
      event_w_accept_q <= w_accept;
      event_r_accept_q <= r_accept;
      event_w_pop_q    <= w_pop;
    end
  end

  always_ff @(posedge clk) begin
    event_accept_epoch_q <= accept_epoch;
    event_w_issue_q      <= w_issue;
    event_w_epoch_q      <= w_epoch;
    event_r_epoch_q      <= r_epoch;
  end

  always_comb begin
    landed_count = '0;
    taken_count  = '0;
    issued_count = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (land_valid_q[bank]) begin
        landed_count[land_entry_q[bank].epoch] += 3'd1;
      end
    end
    if (event_w_pop_q && !loss_seen) begin
      taken_count[event_w_epoch_q] += 2'd1;
    end
    if (event_taken) begin
      taken_count[event_r_epoch_q] += 2'd1;
    end
    if (event_w_pop_q && event_w_issue_q) begin
      issued_count[event_w_epoch_q] += 2'd1;
    end
    if (event_pop_q && event_issue_q) begin
      issued_count[event_r_epoch_q] += 2'd1;
    end
  end

  // The slices' reports are trusted one cycle after every slice shows the
  // new epoch, so a core write counted in the old epoch at the switch is
  // seen busy first. While the slices are isolated no write can land, and
  // the fence completes at once.
  assign fence_done = slices_lost ? fence_open_q :
                      ((fence_open_q & switched_q & all_seen & all_clear &
                        (waiting_q[~epoch_q] == '0) & (flying_q[~epoch_q] == '0)) |
                       ((fence_open_q | fence_start) & ~slices_on));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      waiting_q    <= '0;
      flying_q     <= '0;
      epoch_q      <= 1'b0;
      fence_open_q <= 1'b0;
      fence_ack_q  <= 1'b0;
      switched_q   <= 1'b0;
      seen_q       <= '0;
      busy_q       <= '0;
    end else begin
      for (int epoch = 0; epoch < 2; epoch++) begin
        waiting_q[epoch] <= waiting_q[epoch]
                          + ((event_accept_epoch_q == 1'(epoch))
                             ? COUNT_BITS'({1'b0, event_w_accept_q} + {1'b0, event_r_accept_q}) : '0)
                          - COUNT_BITS'(taken_count[epoch]);
        if (retire) begin
          flying_q[epoch] <= '0;
        end else begin
          flying_q[epoch] <= flying_q[epoch] + COUNT_BITS'(issued_count[epoch]) - COUNT_BITS'(landed_count[epoch]);
        end
      end
      epoch_q      <= accept_epoch;
      fence_open_q <= ~slices_lost & (fence_open_q | fence_start) & ~fence_done;
      fence_ack_q  <= fence_done;
      switched_q   <= fence_open_q & all_seen;
      seen_q       <= gw_epoch_seen;
      busy_q       <= gw_core_busy;
    end
  end

  assign gw_epoch  = epoch_q;
  assign fence_ack = fence_ack_q & reset_n;

  // =====================================================================
  // Read issue
  // =====================================================================
  // Bursts are queued in AR order behind the burst on the R channel. A
  // burst answered with errors waits until every earlier beat has left,
  // and later bursts wait behind it, so the lanes are empty while error
  // beats go out.
  localparam int QUEUE = RD_BURSTS - 1;

  logic [QUEUE-1:0]                     queue_error_q;
  logic [QUEUE-1:0][AXI_ID_BITS-1:0]    queue_id_q;
  logic [QUEUE-1:0][AXI_LEN_BITS-1:0]   queue_len_q;
  logic [QUEUE-1:0]                     queue_valid_q;
  logic [SLOT_BITS-1:0]                 queue_read_q;
  logic [SLOT_BITS-1:0]                 queue_write_q;
  logic [SLOT_BITS-1:0]                 queue_count_q;
  logic                                 error_queued;
  logic                                 ar_take;
  logic                                 queue_push;
  logic                                 can_issue;
  logic                                 issue;
  logic                                 issue_first;
  logic                                 active_q;
  logic [LINE_ADDR_BITS-1:0]            read_line_q;
  logic [AXI_LEN_BITS-1:0]              read_beat_q;
  logic [AXI_LEN_BITS-1:0]              read_len_active_q;
  logic                                 read_wrap_q;
  logic [3:0]                           read_mask_q;
  logic [LINE_ADDR_BITS-1:0]            issue_line;
  logic                                 issue_final;
  logic [LINE_ADDR_BITS-1:0]            issue_next;
  logic                                 issue_wrap;
  logic [3:0]                           issue_mask;
  logic [3:0]                           read_credit_q;
  logic [3:0]                           credit_if_taken;
  logic [3:0]                           credit_if_held;
  logic                                 beat_taken;

  assign error_queued = (channel_q.valid & channel_q.error) | |(queue_error_q & queue_valid_q);
  assign ar_take      = ar_valid & ~active_q & (queue_count_q != SLOT_BITS'(QUEUE)) &
                        (ar_error | ~error_queued) & ~retire;
  assign ar_pop       = ar_take;
  assign can_issue    = (read_credit_q != 4'd0) & slices_on & ~bist_running & ~retire;
  assign issue_first  = ar_take & ~ar_error & can_issue;
  assign issue        = issue_first | (active_q & can_issue);
  assign issue_line   = active_q ? read_line_q : ar_burst.line;
  assign credit_if_held  = issue ? read_credit_q - 4'd1 : read_credit_q;
  assign credit_if_taken = issue ? read_credit_q : read_credit_q + 4'd1;
  assign issue_final  = active_q ? (read_beat_q == read_len_active_q) : (ar_burst.len == 8'd0);
  assign issue_wrap   = active_q ? read_wrap_q : (ar_burst.kind == BURST_WRAP);
  assign issue_mask   = active_q ? read_mask_q : ar_burst.len[3:0];
  assign issue_next   = issue_wrap ? {issue_line[9:4], (issue_line[3:0] & ~issue_mask) |
                                      ((issue_line[3:0] + 4'd1) & issue_mask)}
                                   : issue_line + 10'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active_q      <= 1'b0;
      gw_rd_valid   <= 1'b0;
      read_credit_q <= 4'(RQ_DEPTH);
    end else begin
      gw_rd_valid <= issue;
      if (retire) begin
        active_q      <= 1'b0;
        read_credit_q <= (held_beat && !s_axi_rready) ? 4'(RQ_DEPTH - 1) : 4'(RQ_DEPTH);
      end else begin
        read_credit_q <= beat_taken ? credit_if_taken : credit_if_held;
        if (ar_take && !ar_error) begin
          active_q <= ~(issue_first & issue_final);
        end else if (active_q && issue && issue_final) begin
          active_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    gw_rd_addr <= issue_line;
    if (ar_take) begin
      read_len_active_q <= ar_burst.len;
      read_wrap_q       <= (ar_burst.kind == BURST_WRAP);
      read_mask_q       <= ar_burst.len[3:0];
    end
    if (issue) begin
      read_line_q <= issue_next;
      read_beat_q <= active_q ? read_beat_q + 8'd1 : 8'd1;
    end else if (ar_take) begin
      read_line_q <= ar_burst.line;
      read_beat_q <= '0;
    end
  end

  // =====================================================================
  // R channel
  // =====================================================================
  // The burst on the channel sits in registers of its own, so the R
  // outputs come from flops. Each register is prepared for both outcomes
  // of the handshake, and s_axi_rready only chooses between them.
  typedef struct packed {
    logic                    valid;
    logic [AXI_ID_BITS-1:0]  id;
    logic [AXI_LEN_BITS-1:0] len;
    logic                    error;
    logic [AXI_LEN_BITS-1:0] beat;
    logic                    last;
    logic                    error_after;
    logic                    take_queue;
  } channel_t;

  channel_t channel_q;
  channel_t if_taken;
  channel_t if_held;
  channel_t channel_d;
  channel_t from_queue;
  logic     lane_beat;
  logic     held_q;
  logic     r_valid_int;
  logic     r_transfer;
  logic     queue_pop;
  logic     queue_ready;

  // Once the slices are lost, the lanes may hold words taken after the
  // rail fell, so no new beat of slice data is offered. A beat already on
  // offer is kept by held_q, which does not depend on the lanes.
  assign queue_ready = (queue_count_q != '0);
  assign lane_beat   = beat_valid & ~slices_lost;
  assign r_valid_int = held_q | (channel_q.valid & (channel_q.error | lane_beat));
  assign r_transfer  = r_valid_int & s_axi_rready;
  assign held_beat   = held_q & ~channel_q.error;
  assign beat_taken  = r_transfer & ~channel_q.error;
  assign r_done      = r_transfer & channel_q.last;
  assign queue_push  = ar_take;

  // Every burst enters the queue first, so the handshake only moves the
  // queue's front into the head. A burst waits one cycle there, well
  // before its first beat can arrive.
  always_comb begin
    from_queue.valid       = queue_ready;
    from_queue.id          = queue_id_q[queue_read_q];
    from_queue.len         = queue_len_q[queue_read_q];
    from_queue.error       = queue_error_q[queue_read_q] | retire;
    from_queue.beat        = '0;
    from_queue.last        = (queue_len_q[queue_read_q] == 8'd0);
    from_queue.error_after = 1'b0;
    from_queue.take_queue  = queue_ready;
  end

  // A beat on offer when the slices are lost is still delivered as it
  // was offered, and the rest of its burst turns to SLVERR.
  always_comb begin
    if_held            = channel_q;
    if_held.take_queue = 1'b0;
    if (!channel_q.valid && queue_ready) begin
      if_held = from_queue;
    end else if (channel_q.valid && retire) begin
      if_held.error_after = held_beat;
      if_held.error       = channel_q.error | ~held_beat;
    end

    if_taken            = channel_q;
    if_taken.take_queue = 1'b0;
    if (channel_q.last && queue_ready) begin
      if_taken = from_queue;
    end else if (channel_q.last) begin
      if_taken.valid = 1'b0;
    end else begin
      if_taken.beat        = channel_q.beat + 8'd1;
      if_taken.last        = (channel_q.beat + 8'd1 == channel_q.len);
      if_taken.error       = channel_q.error | channel_q.error_after | retire;
      if_taken.error_after = 1'b0;
    end
  end

  assign channel_d = r_transfer ? if_taken : if_held;
  assign queue_pop = channel_d.take_queue;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      channel_q     <= '0;
      held_q        <= 1'b0;
      queue_error_q <= '0;
      queue_valid_q <= '0;
      queue_read_q  <= '0;
      queue_write_q <= '0;
      queue_count_q <= '0;
    end else begin
      channel_q <= channel_d;
      held_q    <= r_valid_int & ~s_axi_rready;

      if (queue_pop) begin
        queue_valid_q[queue_read_q] <= 1'b0;
        queue_read_q                <= (queue_read_q == SLOT_BITS'(QUEUE - 1)) ? '0 : queue_read_q + 1'b1;
      end
      if (queue_push) begin
        queue_valid_q[queue_write_q] <= 1'b1;
        queue_error_q[queue_write_q] <= ar_error;
        queue_write_q                <= (queue_write_q == SLOT_BITS'(QUEUE - 1)) ? '0 : queue_write_q + 1'b1;
      end
      if (retire) begin
        queue_error_q <= '1;
      end
      if (queue_push && !queue_pop) begin
        queue_count_q <= queue_count_q + 1'b1;
      end else if (!queue_push && queue_pop) begin
        queue_count_q <= queue_count_q - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_id_q[queue_write_q]  <= ar_burst.id;
      queue_len_q[queue_write_q] <= ar_burst.len;
    end
  end

  assign s_axi_rvalid = r_valid_int & reset_n;
  assign s_axi_rid    = channel_q.id;
  assign s_axi_rresp  = {channel_q.error, 1'b0};
  assign s_axi_rlast  = channel_q.last;
  assign burst_error  = (aw_pop & aw_unsupported) | (ar_pop & ar_unsupported);

  // =====================================================================
  // Quiet gateway
  // =====================================================================
  logic [SLICES-1:0] idle_q;
  logic              slices_idle_q;
  logic              bursts_closed;
  logic              tags_closed;
  logic              write_quiet;
  logic              read_quiet;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle_q        <= '0;
      slices_idle_q <= 1'b0;
    end else begin
      idle_q        <= gw_idle;
      slices_idle_q <= &idle_q;
    end
  end

  assign bursts_closed = &(~slot_valid_q | slot_error_q | slot_popped_q);
  assign tags_closed   = ~|tag_waiting_q;
  assign write_quiet   = bursts_closed & (axi_issued_q == axi_landed_q) & (rsp_issued_q == rsp_landed_q);
  assign read_quiet    = ~active_q & ~gw_rd_valid;
  // Registered, since both are only trusted after eight quiet cycles in a
  // row. A tag still owed its last beat holds the drain and BIST, as an
  // open burst does, but BIST stops waiting for it once a beat of a new tag
  // is held at the head of the stream, since the tag's last beat can only
  // come behind that beat.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_ready <= 1'b0;
      bist_ready  <= 1'b0;
    end else begin
      drain_ready <= axi_empty & response_empty & write_quiet & tags_closed & read_quiet &
                     slices_idle_q & (waiting_q == '0) & (flying_q == '0);
      bist_ready  <= axi_empty & (response_empty | response_held) & write_quiet &
                     (tags_closed | response_held) & read_quiet & slices_idle_q;
    end
  end

  // =====================================================================
  // Invariants
  // =====================================================================
  logic landing_overrun;

  always_comb begin
    landing_overrun = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      landing_overrun |= (lq_count_q[bank] > CREDIT_BITS'(WB_DEPTH));
    end
  end

  landing_bound : assert property (@(posedge clk) disable iff (!reset_pin_n || reset_n !== 1'b1)
    !landing_overrun);

  window_bound : assert property (@(posedge clk) disable iff (!reset_pin_n || reset_n !== 1'b1)
    (axi_in_flight < SEQ_BITS'(WINDOW)) && (rsp_in_flight < SEQ_BITS'(WINDOW)));

  pending_bound : assert property (@(posedge clk) disable iff (!reset_pin_n || reset_n !== 1'b1)
    pending_count_q <= (PEND_BITS+1)'(PENDING));

  read_credit_bound : assert property (@(posedge clk) disable iff (!reset_pin_n || reset_n !== 1'b1)
    read_credit_q <= 4'(RQ_DEPTH));

  held_on_channel : assert property (@(posedge clk) disable iff (!reset_pin_n || reset_n !== 1'b1)
    !held_q || channel_q.valid);

endmodule

`default_nettype wire
