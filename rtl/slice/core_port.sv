// =====================================================================
// core_port.sv
// Core request skid and read response
// =====================================================================

`timescale 1ns / 1ps
`default_nettype none

module core_port (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             test_enable,

  input  wire             core_valid,
  output logic            core_ready,
  input  wire             core_we,
  input  wire [9:0]       core_addr,
  input  wire [63:0]      core_wdata,
  input  wire [7:0]       core_be,
  output logic            core_rsp_valid,
  output logic [63:0]     core_rdata,

  input  wire             epoch_seen,
  output logic [1:0]      epoch_writes,
  output logic            busy,

  output logic [3:0]      bank_request,
  output logic            bank_write,
  output logic            bank_full,
  output logic [7:0]      bank_row,
  output logic [63:0]     bank_data,
  output logic [7:0]      bank_be,
  input  wire [3:0]       bank_done,
  input  wire [3:0][63:0] bank_read_data
);

  // ---------------------------------------------------------------------
  // Request skid
  // ---------------------------------------------------------------------
  // Two entries in arrival order. A free entry follows the port every
  // cycle, so core_valid reaches only the valid flags. A request leaves
  // when its bank reports it done, so a later request of this port never
  // passes it. The bank request of the head is registered from the next
  // state, and ready falls while both entries are taken.
  logic             ready_q;
  logic [1:0]       valid_q;
  logic [1:0]       write_q;
  logic [1:0]       read_q;
  logic [3:0]       head_request_q;
  logic [1:0]       entry_write;
  logic [1:0]       entry_full;
  logic [1:0]       entry_epoch;
  logic [1:0][9:0]  entry_addr;
  logic [1:0][63:0] entry_data;
  logic [1:0][7:0]  entry_be;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic        entry_clk;
    logic        write_flag_q;
    logic        full_q;
    logic        epoch_q;
    logic [9:0]  addr_q;
    logic [63:0] data_q;
    logic [7:0]  be_q;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (~valid_q[e]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      write_flag_q <= core_we;
      full_q       <= &core_be;
      epoch_q      <= epoch_seen;
      addr_q       <= core_addr;
      data_q       <= core_wdata;
      be_q         <= core_be;
    end

    assign entry_write[e] = write_flag_q;
    assign entry_full[e]  = full_q;
    assign entry_epoch[e] = epoch_q;
    assign entry_addr[e]  = addr_q;
    assign entry_data[e]  = data_q;
    assign entry_be[e]    = be_q;
  end

  logic       accept;
  logic       pop;
  logic [1:0] valid_next;
  logic [1:0] read_next;
  logic [3:0] request_next;

  assign accept     = core_valid & ready_q;
  assign pop        = |bank_done;
  assign valid_next = (valid_q & ~({2{pop}} & read_q)) | ({2{accept}} & write_q);
  assign read_next  = pop ? {read_q[0], read_q[1]} : read_q;

  always_comb begin
    request_next = '0;
    for (int e = 0; e < 2; e++) begin
      logic [1:0] bank;
      bank = valid_q[e] ? entry_addr[e][1:0] : core_addr[1:0];
      for (int b = 0; b < 4; b++) begin
        request_next[b] = request_next[b] | (read_next[e] & valid_next[e] & (bank == 2'(b)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q        <= 1'b0;
      valid_q        <= '0;
      write_q        <= 2'b01;
      read_q         <= 2'b01;
      head_request_q <= '0;
    end else begin
      ready_q        <= ~&valid_next;
      valid_q        <= valid_next;
      read_q         <= read_next;
      head_request_q <= request_next;
      if (accept) begin
        write_q <= {write_q[0], write_q[1]};
      end
    end
  end

  logic        head_write;
  logic [63:0] head_data;
  logic [9:0]  head_addr;
  logic [7:0]  head_be;

  always_comb begin
    head_write = 1'b0;
    bank_full  = 1'b0;
    head_addr  = '0;
    head_data  = '0;
    head_be    = '0;
    for (int e = 0; e < 2; e++) begin
      head_write = head_write | (read_q[e] & entry_write[e]);
      bank_full  = bank_full  | (read_q[e] & entry_full[e]);
      head_addr  = head_addr  | ({10{read_q[e]}} & entry_addr[e]);
      head_data  = head_data  | ({64{read_q[e]}} & entry_data[e]);
      head_be    = head_be    | ({8{read_q[e]}}  & entry_be[e]);
    end
  end

  assign core_ready   = ready_q;
  assign bank_request = head_request_q;
  assign bank_write   = head_write;
  assign bank_row     = head_addr[9:2];
  assign bank_data    = head_data;
  assign bank_be      = head_be;

  // ---------------------------------------------------------------------
  // Writes not yet landed, by fence epoch
  // ---------------------------------------------------------------------
  // A write counts from the cycle of its acceptance, so that the epoch
  // report never misses a write that the top has already seen accepted.
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      epoch_writes[e] = |(valid_q & entry_write & ~(entry_epoch ^ {2{1'(e)}}))
                      | (accept & core_we & (epoch_seen == 1'(e)));
    end
  end

  // ---------------------------------------------------------------------
  // Read response
  // ---------------------------------------------------------------------
  logic [3:0]  read_bank_q;
  logic        data_valid_q;
  logic [63:0] data_q;
  logic        rsp_valid_q;
  logic [63:0] rsp_data_q;
  logic        data_clk;
  logic        rsp_clk;
  logic [63:0] selected_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank_q  <= '0;
      data_valid_q <= 1'b0;
      rsp_valid_q  <= 1'b0;
    end else begin
      read_bank_q  <= bank_done & {4{~head_write}};
      data_valid_q <= |read_bank_q;
      rsp_valid_q  <= data_valid_q;
    end
  end

  always_comb begin
    selected_data = '0;
    for (int b = 0; b < 4; b++) begin
      selected_data = selected_data | ({64{read_bank_q[b]}} & bank_read_data[b]);
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (|read_bank_q),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= selected_data;
  end

  clock_gate u_rsp_gate (
    .clk         (clk),
    .enable      (data_valid_q),
    .test_enable (test_enable),
    .gated_clk   (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_data_q <= data_q;
  end

  assign core_rsp_valid = rsp_valid_q;
  assign core_rdata     = rsp_data_q;

  assign busy = |valid_q | |read_bank_q | data_valid_q | rsp_valid_q | accept;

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
      assert ((bank_done & ~head_request_q) == 4'd0);
      assert (!(accept && |(valid_q & write_q)));
    end
  end

endmodule

`default_nettype wire
