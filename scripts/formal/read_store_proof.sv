// =====================================================================
// read_store_proof.sv
// Formal harness of the slice's read command store
// =====================================================================

`default_nettype none

module read_store_proof #(
  parameter int RETURN_EDGES = 4,
  parameter int WB_DEPTH     = 6,
  parameter int RQ_DEPTH     = 8
) ();

  localparam int STORE_DEPTH = RQ_DEPTH - 1;

  // ===================================================================
  // Clock and reset
  // ===================================================================

  // The slice reset is held for the first edge and released after it
  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  always @(posedge clk) begin
    rst_n <= 1'b1;
  end

  // ===================================================================
  // Slice inputs
  // ===================================================================

  (* anyseq *) logic [1:0]   core_valid;
  (* anyseq *) logic [1:0]   core_we;
  (* anyseq *) logic [19:0]  core_addr;
  (* anyseq *) logic [127:0] core_wdata;
  (* anyseq *) logic [15:0]  core_be;
  (* anyseq *) logic         gw_axi_valid;
  (* anyseq *) logic [9:0]   gw_axi_addr;
  (* anyseq *) logic [63:0]  gw_axi_data;
  (* anyseq *) logic [7:0]   gw_axi_strb;
  (* anyseq *) logic         gw_rsp_valid;
  (* anyseq *) logic [9:0]   gw_rsp_addr;
  (* anyseq *) logic [63:0]  gw_rsp_data;
  (* anyseq *) logic [7:0]   gw_rsp_strb;
  (* anyseq *) logic         gw_rd_valid;
  (* anyseq *) logic [9:0]   gw_rd_addr;
  (* anyseq *) logic         gw_rq_pop;
  (* anyseq *) logic         gw_epoch;
  (* anyseq *) logic         bist_start;

  wire [1:0]   core_ready;
  wire [1:0]   core_rsp_valid;
  wire [127:0] core_rdata;
  wire         gw_rq_valid;
  wire [63:0]  gw_rq_data;
  wire [3:0]   gw_credit;
  wire         gw_epoch_seen;
  wire [1:0]   gw_core_busy;
  wire         gw_idle;
  wire         bist_done;
  wire [3:0]   bist_fail;
  wire [3:0]   scan_out;

  bank_slice u_slice (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (4'b0),
    .scan_out       (scan_out),
    .core_valid     (core_valid),
    .core_ready     (core_ready),
    .core_we        (core_we),
    .core_addr      (core_addr),
    .core_wdata     (core_wdata),
    .core_be        (core_be),
    .core_rsp_valid (core_rsp_valid),
    .core_rdata     (core_rdata),
    .gw_axi_valid   (gw_axi_valid),
    .gw_axi_addr    (gw_axi_addr),
    .gw_axi_data    (gw_axi_data),
    .gw_axi_strb    (gw_axi_strb),
    .gw_rsp_valid   (gw_rsp_valid),
    .gw_rsp_addr    (gw_rsp_addr),
    .gw_rsp_data    (gw_rsp_data),
    .gw_rsp_strb    (gw_rsp_strb),
    .gw_rd_valid    (gw_rd_valid),
    .gw_rd_addr     (gw_rd_addr),
    .gw_rq_valid    (gw_rq_valid),
    .gw_rq_data     (gw_rq_data),
    .gw_rq_pop      (gw_rq_pop),
    .gw_credit      (gw_credit),
    .gw_epoch       (gw_epoch),
    .gw_epoch_seen  (gw_epoch_seen),
    .gw_core_busy   (gw_core_busy),
    .gw_idle        (gw_idle),
    .bist_start     (bist_start),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  // ===================================================================
  // Write credits
  // ===================================================================

  // One counter a bank for both lanes. A returned credit counts at the
  // edge of its pulse, earlier than the top sees it.
  logic [3:0][2:0] write_credits = {4{3'(WB_DEPTH)}};

  always @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < 4; b++) begin
        write_credits[b] <= write_credits[b]
                          - 3'(gw_axi_valid && gw_axi_addr[1:0] == 2'(b))
                          - 3'(gw_rsp_valid && gw_rsp_addr[1:0] == 2'(b))
                          + 3'(gw_credit[b]);
      end
    end
  end

  always @* begin
    assume (rst_n || !(gw_axi_valid || gw_rsp_valid || gw_rd_valid || gw_rq_pop || bist_start));
    assume (!gw_axi_valid || write_credits[gw_axi_addr[1:0]] != 3'd0);
    assume (!gw_rsp_valid || write_credits[gw_rsp_addr[1:0]] != 3'd0);
    assume (!(gw_axi_valid && gw_rsp_valid && gw_axi_addr[1:0] == gw_rsp_addr[1:0]));
  end

  // ===================================================================
  // Read credits
  // ===================================================================

  // A pop returns its credit to a command that the slice takes
  // RETURN_EDGES edges later at the earliest: the lane buffer, the R beat,
  // its transfer and the credit counter of the top.
  logic [3:0]              read_credits = 4'(RQ_DEPTH);
  logic [RETURN_EDGES-1:0] returning    = '0;
  logic                    returned;

  assign returned = returning[RETURN_EDGES-2];

  always @(posedge clk) begin
    if (rst_n) begin
      returning    <= {returning[RETURN_EDGES-2:0], gw_rq_pop};
      read_credits <= read_credits - 4'(gw_rd_valid) + 4'(returned);
    end
  end

  always @* begin
    assume (!gw_rd_valid || read_credits != 4'd0);
    assume (!gw_rq_pop || gw_rq_valid);
  end

  // ===================================================================
  // BIST
  // ===================================================================

  // A run starts only with every read credit home and nothing on its way,
  // and nothing is sent to the slice until the run is done.
  logic bist_running = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      bist_running <= 1'b0;
    end else if (bist_start) begin
      bist_running <= 1'b1;
    end else if (bist_done) begin
      bist_running <= 1'b0;
    end
  end

  always @* begin
    assume (!bist_start || (!bist_running && read_credits == 4'(RQ_DEPTH) && returning == '0 && !gw_rd_valid));
    assume (!bist_running || !(gw_axi_valid || gw_rsp_valid || gw_rd_valid));
  end

  // ===================================================================
  // Command store
  // ===================================================================

  // Tied to the slice's own registers after flattening
  (* keep *) wire [STORE_DEPTH-1:0] command_valid;
  (* keep *) wire [3:0]             read_request;
  (* keep *) wire [3:0]             read_done;

  function automatic logic [3:0] entries(input logic [STORE_DEPTH-1:0] valid);
    entries = '0;
    for (int i = 0; i < STORE_DEPTH; i++) begin
      entries = entries + 4'(valid[i]);
    end
  endfunction

  logic [3:0] occupancy;
  logic       request_free;

  assign occupancy = entries(command_valid);

  assign request_free = ~|read_request | |read_done;

  // A full store must pass its oldest entry on at the same edge, or a
  // write into the entry under the write pointer would change a command
  always @* begin
    if (rst_n) begin
      full_passes_oldest: assert (occupancy != 4'(STORE_DEPTH) || request_free);
      cover (occupancy == 4'(STORE_DEPTH));
    end
  end

  // ===================================================================
  // Induction invariants
  // ===================================================================

  // The unbounded proof needs these facts of the reachable states. They
  // are asserted, never assumed, so each is proven with the store property.
  (* keep *) wire [STORE_DEPTH-1:0] command_write;
  (* keep *) wire [STORE_DEPTH-1:0] command_read;
  (* keep *) wire [3:0]             fill_bank;
  (* keep *) wire [STORE_DEPTH-1:0] return_valid;
  (* keep *) wire [STORE_DEPTH-1:0] return_write;
  (* keep *) wire [STORE_DEPTH-1:0] return_read;
  (* keep *) wire                   head_valid;
  (* keep *) wire [3:0]             bist_hold;
  (* keep *) wire                   bist_engine_running;

  function automatic logic onehot(input logic [STORE_DEPTH-1:0] bits);
    onehot = bits != '0 && (bits & (bits - 1'b1)) == '0;
  endfunction

  // Ring shape. A run of valid entries starts only at the read pointer and
  // ends only before the write pointer, and the pointers meet only when
  // the ring is empty or full.
  function automatic logic ring(input logic [STORE_DEPTH-1:0] valid,
                                input logic [STORE_DEPTH-1:0] write,
                                input logic [STORE_DEPTH-1:0] read);
    ring = onehot(write) && onehot(read)
        && ((write == read) == (valid == '0 || valid == '1));
    for (int i = 0; i < STORE_DEPTH; i++) begin
      if (valid[i] && !valid[(i + STORE_DEPTH - 1) % STORE_DEPTH] && !read[i]) begin
        ring = 1'b0;
      end
      if (valid[i] && !valid[(i + 1) % STORE_DEPTH] && !write[(i + 1) % STORE_DEPTH]) begin
        ring = 1'b0;
      end
    end
  endfunction

  logic command_ring;
  logic return_ring;

  assign command_ring = ring(command_valid, command_write, command_read);
  assign return_ring  = ring(return_valid, return_write, return_read);

  // Read credits in every place
  logic [3:0] return_occupancy;
  logic [3:0] returning_count;
  logic [4:0] credits_total;

  assign return_occupancy = entries(return_valid);

  always @* begin
    returning_count = '0;
    for (int i = 0; i < RETURN_EDGES - 1; i++) begin
      returning_count = returning_count + 4'(returning[i]);
    end
    credits_total = 5'(read_credits) + 5'(returning_count) + 5'(occupancy) + 5'(|read_request)
                  + 5'(|fill_bank) + 5'(return_occupancy) + 5'(head_valid);
  end

  always @* begin
    if (rst_n) begin
      assert (credits_total == 5'(RQ_DEPTH));
      assert (command_ring);
      assert (return_ring);

      // A BIST run stops every bank arbiter, so no read may be open then
      assert (!bist_running || (read_credits == 4'(RQ_DEPTH) && returning == '0));
      assert (!bist_engine_running || bist_running);
      assert (bist_hold == 4'd0 || bist_running);
    end
  end

endmodule

`default_nettype wire
