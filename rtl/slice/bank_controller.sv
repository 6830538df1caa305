// =====================================================================
// bank_controller.sv
// Write buffer, arbiter and read-modify-write for one bank
// =====================================================================

`timescale 1ns / 1ps
`default_nettype none

module bank_controller #(
  parameter int WB_DEPTH = gateway_pkg::WB_DEPTH
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             test_enable,

  input  wire [1:0]       core_request,
  input  wire [1:0]       core_write,
  input  wire [1:0]       core_full,
  input  wire [1:0][7:0]  core_row,
  input  wire [1:0][63:0] core_data,
  input  wire [1:0][7:0]  core_be,
  output logic [1:0]      core_done,

  input  wire             read_request,
  input  wire [7:0]       read_row,
  output logic            read_done,

  input  wire             axi_push,
  input  wire             rsp_push,
  input  wire [7:0]       axi_row,
  input  wire [63:0]      axi_data,
  input  wire [7:0]       axi_strobe,
  input  wire [7:0]       rsp_row,
  input  wire [63:0]      rsp_data,
  input  wire [7:0]       rsp_strobe,
  output logic            landed,
  output logic            busy,

  input  wire             bist_claim,
  input  wire             bist_enable,
  input  wire             bist_write,
  input  wire [7:0]       bist_row,
  input  wire             bist_one,

  output wire [63:0]      read_data
);

  localparam int CORE_0  = 0;
  localparam int CORE_1  = 1;
  localparam int GW_READ = 2;
  localparam int WB_HEAD = 3;

  // ---------------------------------------------------------------------
  // Write buffer
  // ---------------------------------------------------------------------
  // Both pointers are one-hot. The head request and the drop of a beat
  // without strobes are registered from the next state, so that the
  // arbiter starts from flip-flops alone.
  logic [WB_DEPTH-1:0]       wb_valid_q;
  logic [WB_DEPTH-1:0]       wb_write_q;
  logic [WB_DEPTH-1:0]       wb_read_q;
  logic [WB_DEPTH-1:0]       wb_active;
  logic [WB_DEPTH-1:0]       wb_full;
  logic [WB_DEPTH-1:0][7:0]  wb_row;
  logic [WB_DEPTH-1:0][63:0] wb_data;
  logic [WB_DEPTH-1:0][7:0]  wb_strobe;
  logic                      head_request_q;
  logic                      head_drop_q;
  logic                      head_full_q;

  logic        push;
  logic [7:0]  push_row;
  logic [63:0] push_data;
  logic [7:0]  push_strobe;
  logic        pop;

  assign push        = axi_push | rsp_push;
  assign push_row    = axi_push ? axi_row : rsp_row;
  assign push_data   = axi_push ? axi_data : rsp_data;
  assign push_strobe = axi_push ? axi_strobe : rsp_strobe;

  for (genvar i = 0; i < WB_DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [7:0]  row_q;
    logic [63:0] data_q;
    logic [7:0]  strobe_q;
    logic        active_q;
    logic        full_q;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (push & wb_write_q[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      row_q    <= push_row;
      data_q   <= push_data;
      strobe_q <= push_strobe;
      active_q <= |push_strobe;
      full_q   <= &push_strobe;
    end

    assign wb_row[i]    = row_q;
    assign wb_data[i]   = data_q;
    assign wb_strobe[i] = strobe_q;
    assign wb_active[i] = active_q;
    assign wb_full[i]   = full_q;
  end

  logic [WB_DEPTH-1:0] valid_next;
  logic [WB_DEPTH-1:0] read_next;
  logic [WB_DEPTH-1:0] active_next;
  logic [WB_DEPTH-1:0] full_next;

  assign valid_next  = (wb_valid_q & ~({WB_DEPTH{pop}} & wb_read_q)) | ({WB_DEPTH{push}} & wb_write_q);
  assign read_next   = pop ? {wb_read_q[WB_DEPTH-2:0], wb_read_q[WB_DEPTH-1]} : wb_read_q;
  assign active_next = push ? ((wb_write_q & {WB_DEPTH{|push_strobe}}) | (~wb_write_q & wb_active)) : wb_active;
  assign full_next   = push ? ((wb_write_q & {WB_DEPTH{&push_strobe}}) | (~wb_write_q & wb_full)) : wb_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid_q     <= '0;
      wb_write_q     <= WB_DEPTH'(1);
      wb_read_q      <= WB_DEPTH'(1);
      head_request_q <= 1'b0;
      head_drop_q    <= 1'b0;
      head_full_q    <= 1'b0;
    end else begin
      wb_valid_q     <= valid_next;
      wb_read_q      <= read_next;
      head_request_q <= |(valid_next & read_next & active_next);
      head_drop_q    <= |(valid_next & read_next & ~active_next);
      head_full_q    <= |(read_next & full_next);
      if (push) begin
        wb_write_q <= {wb_write_q[WB_DEPTH-2:0], wb_write_q[WB_DEPTH-1]};
      end
    end
  end

  logic [7:0]  head_row;
  logic [63:0] head_data;
  logic [7:0]  head_strobe;

  always_comb begin
    head_row    = '0;
    head_data   = '0;
    head_strobe = '0;
    for (int i = 0; i < WB_DEPTH; i++) begin
      head_row    = head_row    | ({8{wb_read_q[i]}}  & wb_row[i]);
      head_data   = head_data   | ({64{wb_read_q[i]}} & wb_data[i]);
      head_strobe = head_strobe | ({8{wb_read_q[i]}}  & wb_strobe[i]);
    end
  end

  // ---------------------------------------------------------------------
  // BIST hold
  // ---------------------------------------------------------------------
  // A local copy of the BIST claim stops the arbiter, to keep the engine's
  // register off the arbiter paths of the four banks. It is set at the
  // edge of the start and falls one cycle after the engine lets go.
  logic bist_hold_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_hold_q <= 1'b0;
    end else begin
      bist_hold_q <= bist_claim;
    end
  end

  // ---------------------------------------------------------------------
  // Round-robin arbiter
  // ---------------------------------------------------------------------
  // above_last_q holds the requesters after the last one granted, which
  // take priority over those before it.
  logic [3:0] above_last_q;
  logic       rmw_q;
  logic [3:0] rmw_owner_q;

  logic [3:0] request;
  logic [3:0] masked;
  logic [3:0] grant;
  logic [3:0] write_full;
  logic [3:0] write_partial;
  logic       start_rmw;

  function automatic logic [3:0] lowest_one(logic [3:0] bits);
    return bits & (~bits + 4'd1);
  endfunction

  assign request[CORE_0]  = core_request[0];
  assign request[CORE_1]  = core_request[1];
  assign request[GW_READ] = read_request;
  assign request[WB_HEAD] = head_request_q;

  assign masked = request & above_last_q;

  always_comb begin
    if (rmw_q || bist_hold_q) begin
      grant = '0;
    end else if (|masked) begin
      grant = lowest_one(masked);
    end else begin
      grant = lowest_one(request);
    end
  end

  assign write_full[CORE_0]     = core_write[0] & core_full[0];
  assign write_full[CORE_1]     = core_write[1] & core_full[1];
  assign write_full[GW_READ]    = 1'b0;
  assign write_full[WB_HEAD]    = head_full_q;
  assign write_partial[CORE_0]  = core_write[0] & ~core_full[0];
  assign write_partial[CORE_1]  = core_write[1] & ~core_full[1];
  assign write_partial[GW_READ] = 1'b0;
  assign write_partial[WB_HEAD] = ~head_full_q;

  assign start_rmw = |(grant & write_partial);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last_q <= '0;
      rmw_q        <= 1'b0;
      rmw_owner_q  <= '0;
    end else begin
      if (|grant) begin
        above_last_q <= ~(grant | (grant - 4'd1));
      end
      rmw_q <= start_rmw;
      if (start_rmw) begin
        rmw_owner_q <= grant;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Completion
  // ---------------------------------------------------------------------
  // A partial write completes with its merge cycle, so its requester keeps
  // the data and strobes in place until then.
  logic [3:0] done;
  logic       drop;

  assign done = (grant & ~write_partial) | (rmw_owner_q & {4{rmw_q}});
  assign drop = head_drop_q;
  assign pop  = done[WB_HEAD] | drop;

  assign core_done = done[1:0];
  assign read_done = done[GW_READ];

  logic landed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landed_q <= 1'b0;
    end else begin
      landed_q <= pop;
    end
  end

  assign landed = landed_q;
  assign busy   = |wb_valid_q | rmw_q | landed_q;

  // ---------------------------------------------------------------------
  // SRAM port
  // ---------------------------------------------------------------------
  // The merge cycle drives the owner's address, data and strobes again,
  // and the bytes not enabled come from the word that the macro read out.
  // Each source is merged before the select, to keep the select late.
  logic [3:0]  select;
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_row;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata;

  function automatic logic [63:0] merge(logic [63:0] data, logic [7:0] enables, logic [63:0] old_word);
    logic [63:0] word;
    for (int k = 0; k < 8; k++) begin
      word[8*k +: 8] = enables[k] ? data[8*k +: 8] : old_word[8*k +: 8];
    end
    return word;
  endfunction

  assign select = grant | (rmw_owner_q & {4{rmw_q}});

  assign sram_enable = |select | (bist_hold_q & bist_enable);
  assign sram_write  = rmw_q | |(grant & write_full) | (bist_hold_q & bist_write);

  assign sram_row = ({8{select[CORE_0]}}  & core_row[0])
                  | ({8{select[CORE_1]}}  & core_row[1])
                  | ({8{select[GW_READ]}} & read_row)
                  | ({8{select[WB_HEAD]}} & head_row)
                  | ({8{bist_hold_q}}     & bist_row);

  assign sram_wdata = ({64{select[CORE_0]}}  & merge(core_data[0], core_be[0], sram_rdata))
                    | ({64{select[CORE_1]}}  & merge(core_data[1], core_be[1], sram_rdata))
                    | ({64{select[WB_HEAD]}} & merge(head_data, head_strobe, sram_rdata))
                    | ({64{bist_hold_q & bist_one}});

  sram_bank u_sram (
    .clk     (clk),
    .ce_in   (sram_enable),
    .we_in   (sram_write),
    .addr_in (sram_row),
    .wd_in   (sram_wdata),
    .rd_out  (sram_rdata)
  );

  assign read_data = sram_rdata;

  // ---------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------
  // The checks start at the first edge after a reset has been seen: the
  // registers hold arbitrary values from power-up until then, and at the
  // top the slice's reset is itself a register that may start released.
  // An unknown rst_n, as while the rail is off, skips them as before.
  // checks_armed_q has no load outside the checks, so synthesis drops it.
  logic checks_armed_q = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed_q <= 1'b1;
    end
    if (rst_n && checks_armed_q) begin
      assert (!(axi_push && rsp_push));
      assert (!(push && |(wb_valid_q & wb_write_q)));
      assert ((grant & (grant - 4'd1)) == 4'd0);
      assert (!(rmw_q && bist_hold_q));
    end
  end

endmodule

`default_nettype wire
