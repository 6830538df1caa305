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
  // The head is the request that the banks see. The spare takes a request
  // that arrives while the head waits, and ready falls while it is full.
  // A request leaves the head when its bank reports it done, so a later
  // request of this port never passes it.
  logic        ready_q;
  logic        head_valid_q;
  logic [3:0]  head_request_q;
  logic        head_write_q;
  logic        head_full_q;
  logic        head_epoch_q;
  logic [7:0]  head_row_q;
  logic [63:0] head_data_q;
  logic [7:0]  head_be_q;
  logic        spare_valid_q;
  logic [9:0]  spare_addr_q;
  logic        spare_write_q;
  logic        spare_epoch_q;
  logic [63:0] spare_data_q;
  logic [7:0]  spare_be_q;

  logic       accept;
  logic       pop;
  logic       head_load;
  logic       head_valid_next;
  logic       spare_valid_next;
  logic [9:0] head_addr_next;

  assign accept = core_valid & ready_q;
  assign pop    = |bank_done;

  assign head_load        = ~head_valid_q | pop;
  assign head_valid_next  = head_load ? (spare_valid_q | accept) : 1'b1;
  assign spare_valid_next = head_valid_q & ~pop & (spare_valid_q | accept);
  assign head_addr_next   = spare_valid_q ? spare_addr_q : core_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q        <= 1'b0;
      head_valid_q   <= 1'b0;
      head_request_q <= '0;
      spare_valid_q  <= 1'b0;
    end else begin
      ready_q       <= ~spare_valid_next;
      head_valid_q  <= head_valid_next;
      spare_valid_q <= spare_valid_next;
      if (head_load) begin
        for (int b = 0; b < 4; b++) begin
          head_request_q[b] <= head_valid_next & (head_addr_next[1:0] == 2'(b));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_write_q <= spare_valid_q ? spare_write_q : core_we;
      head_full_q  <= spare_valid_q ? &spare_be_q : &core_be;
      head_epoch_q <= spare_valid_q ? spare_epoch_q : epoch_seen;
      head_row_q   <= head_addr_next[9:2];
      head_data_q  <= spare_valid_q ? spare_data_q : core_wdata;
      head_be_q    <= spare_valid_q ? spare_be_q : core_be;
    end
  end

  // An empty spare follows the port every cycle, so that core_valid
  // reaches only the valid flags and not the enables of the payload.
  logic spare_clk;

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (~spare_valid_q),
    .test_enable (test_enable),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_addr_q  <= core_addr;
    spare_write_q <= core_we;
    spare_epoch_q <= epoch_seen;
    spare_data_q  <= core_wdata;
    spare_be_q    <= core_be;
  end

  assign core_ready   = ready_q;
  assign bank_request = head_request_q;
  assign bank_write   = head_write_q;
  assign bank_full    = head_full_q;
  assign bank_row     = head_row_q;
  assign bank_data    = head_data_q;
  assign bank_be      = head_be_q;

  // ---------------------------------------------------------------------
  // Writes not yet landed, by fence epoch
  // ---------------------------------------------------------------------
  // A write counts from the cycle of its acceptance, so that the epoch
  // report never misses a write that the top has already seen accepted.
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      epoch_writes[e] = (head_valid_q & head_write_q & (head_epoch_q == 1'(e)))
                      | (spare_valid_q & spare_write_q & (spare_epoch_q == 1'(e)))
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
      read_bank_q  <= bank_done & {4{~head_write_q}};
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

  assign busy = head_valid_q | |read_bank_q | data_valid_q | rsp_valid_q | accept;

  // ---------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((bank_done & ~head_request_q) == 4'd0);
      assert (!(spare_valid_q && !head_valid_q));
      assert (!(accept && spare_valid_q));
    end
  end

endmodule

`default_nettype wire
