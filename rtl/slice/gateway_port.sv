// =====================================================================
// gateway_port.sv
// Gateway lanes, read queues, credits and fence epoch
// =====================================================================

`timescale 1ns / 1ps
`default_nettype none

module gateway_port #(
  parameter int RQ_DEPTH = gateway_pkg::RQ_DEPTH
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             test_enable,

  input  wire             gw_axi_valid,
  input  wire [9:0]       gw_axi_addr,
  input  wire [63:0]      gw_axi_data,
  input  wire [7:0]       gw_axi_strb,
  input  wire             gw_rsp_valid,
  input  wire [9:0]       gw_rsp_addr,
  input  wire [63:0]      gw_rsp_data,
  input  wire [7:0]       gw_rsp_strb,
  input  wire             gw_rd_valid,
  input  wire [9:0]       gw_rd_addr,
  output logic            gw_rq_valid,
  output logic [63:0]     gw_rq_data,
  input  wire             gw_rq_pop,
  output logic [3:0]      gw_credit,
  input  wire             gw_epoch,
  output logic            gw_epoch_seen,
  output logic [1:0]      gw_core_busy,
  output logic            gw_idle,

  output logic [3:0]      axi_push,
  output logic [7:0]      axi_row,
  output logic [63:0]     axi_data,
  output logic [7:0]      axi_strobe,
  output logic [3:0]      rsp_push,
  output logic [7:0]      rsp_row,
  output logic [63:0]     rsp_data,
  output logic [7:0]      rsp_strobe,
  output logic [3:0]      read_request,
  output logic [7:0]      read_row,
  input  wire [3:0]       read_done,
  input  wire [3:0][63:0] bank_read_data,
  input  wire [3:0]       landed,

  input  wire [1:0]       core_epoch_writes,
  input  wire             slice_busy
);

  // At most RQ_DEPTH reads are open. Whenever a store holds an entry, the
  // request register or the output register in front of it holds one too,
  // so each store has one entry fewer.
  localparam int STORE_DEPTH = RQ_DEPTH - 1;

  function automatic logic [3:0] bank_decode(logic valid, logic [1:0] bank);
    logic [3:0] onehot;
    for (int b = 0; b < 4; b++) begin
      onehot[b] = valid & (bank == 2'(b));
    end
    return onehot;
  endfunction

  function automatic logic [STORE_DEPTH-1:0] rotate(logic [STORE_DEPTH-1:0] onehot);
    return {onehot[STORE_DEPTH-2:0], onehot[STORE_DEPTH-1]};
  endfunction

  // ---------------------------------------------------------------------
  // Write lanes
  // ---------------------------------------------------------------------
  // The lane payloads are captured every cycle. Only the push flags carry
  // a reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_push <= '0;
      rsp_push <= '0;
    end else begin
      axi_push <= bank_decode(gw_axi_valid, gw_axi_addr[1:0]);
      rsp_push <= bank_decode(gw_rsp_valid, gw_rsp_addr[1:0]);
    end
  end

  always_ff @(posedge clk) begin
    axi_row    <= gw_axi_addr[9:2];
    axi_data   <= gw_axi_data;
    axi_strobe <= gw_axi_strb;
    rsp_row    <= gw_rsp_addr[9:2];
    rsp_data   <= gw_rsp_data;
    rsp_strobe <= gw_rsp_strb;
  end

  // ---------------------------------------------------------------------
  // Read commands
  // ---------------------------------------------------------------------
  // Reads are issued to the banks in command order. The request register
  // takes a command straight from the port when nothing waits before it,
  // else the command waits in the command store.
  logic [STORE_DEPTH-1:0]      command_valid_q;
  logic [STORE_DEPTH-1:0]      command_write_q;
  logic [STORE_DEPTH-1:0]      command_read_q;
  logic [STORE_DEPTH-1:0][9:0] command_addr_q;

  logic       request_free;
  logic       command_empty;
  logic       command_push;
  logic       command_pop;
  logic [9:0] command_head;

  assign request_free  = ~|read_request | |read_done;
  assign command_empty = ~|(command_valid_q & command_read_q);
  assign command_push  = gw_rd_valid & ~(request_free & command_empty);
  assign command_pop   = request_free & ~command_empty;

  always_comb begin
    command_head = '0;
    for (int i = 0; i < STORE_DEPTH; i++) begin
      command_head = command_head | ({10{command_read_q[i]}} & command_addr_q[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid_q <= '0;
      command_write_q <= STORE_DEPTH'(1);
      command_read_q  <= STORE_DEPTH'(1);
      read_request    <= '0;
    end else begin
      command_valid_q <= (command_valid_q & ~({STORE_DEPTH{command_pop}} & command_read_q))
                       | ({STORE_DEPTH{command_push}} & command_write_q);
      if (command_push) begin
        command_write_q <= rotate(command_write_q);
      end
      if (command_pop) begin
        command_read_q <= rotate(command_read_q);
      end
      if (request_free) begin
        read_request <= command_empty ? bank_decode(gw_rd_valid, gw_rd_addr[1:0])
                                      : bank_decode(1'b1, command_head[1:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < STORE_DEPTH; i++) begin
      if (command_push && command_write_q[i]) begin
        command_addr_q[i] <= gw_rd_addr;
      end
    end
    if (request_free) begin
      read_row <= command_empty ? gw_rd_addr[9:2] : command_head[9:2];
    end
  end

  // ---------------------------------------------------------------------
  // Read return queue
  // ---------------------------------------------------------------------
  // Reads return in command order, one a cycle at most. Every returned word
  // is pushed into the store. The output register takes the oldest stored
  // word, or the returning word itself while the store is empty, in which
  // case the push and the pop meet on one entry.
  logic [3:0]                   fill_bank_q;
  logic [STORE_DEPTH-1:0]       store_valid_q;
  logic [STORE_DEPTH-1:0]       store_write_q;
  logic [STORE_DEPTH-1:0]       store_read_q;
  logic [STORE_DEPTH-1:0][63:0] store_data;
  logic                         head_valid_q;
  logic [63:0]                  head_data_q;

  logic        fill;
  logic [63:0] fill_data;
  logic        take;
  logic        store_empty;
  logic        store_pop;
  logic [63:0] store_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_bank_q <= '0;
    end else begin
      fill_bank_q <= read_done;
    end
  end

  assign fill = |fill_bank_q;

  always_comb begin
    fill_data = '0;
    for (int b = 0; b < 4; b++) begin
      fill_data = fill_data | ({64{fill_bank_q[b]}} & bank_read_data[b]);
    end
  end

  for (genvar i = 0; i < STORE_DEPTH; i++) begin : g_store
    logic        entry_clk;
    logic [63:0] data_q;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (fill & store_write_q[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= fill_data;
    end

    assign store_data[i] = data_q;
  end

  assign take        = ~head_valid_q | gw_rq_pop;
  assign store_empty = ~|(store_valid_q & store_read_q);
  assign store_pop   = take & (~store_empty | fill);

  always_comb begin
    store_head = '0;
    for (int i = 0; i < STORE_DEPTH; i++) begin
      store_head = store_head | ({64{store_read_q[i]}} & store_data[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid_q <= '0;
      store_write_q <= STORE_DEPTH'(1);
      store_read_q  <= STORE_DEPTH'(1);
      head_valid_q  <= 1'b0;
    end else begin
      store_valid_q <= (store_valid_q | ({STORE_DEPTH{fill}} & store_write_q))
                     & ~({STORE_DEPTH{store_pop}} & store_read_q);
      if (fill) begin
        store_write_q <= rotate(store_write_q);
      end
      if (store_pop) begin
        store_read_q <= rotate(store_read_q);
      end
      if (take) begin
        head_valid_q <= ~store_empty | fill;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      head_data_q <= store_empty ? fill_data : store_head;
    end
  end

  assign gw_rq_valid = head_valid_q;
  assign gw_rq_data  = head_data_q;

  // ---------------------------------------------------------------------
  // Credits, epoch and status
  // ---------------------------------------------------------------------
  logic [3:0] credit_q;
  logic       epoch_seen_q;
  logic [1:0] core_busy_q;
  logic       idle_q;
  logic       port_busy;

  assign port_busy = |axi_push | |rsp_push | |read_request | |command_valid_q | fill
                   | |store_valid_q | head_valid_q | |credit_q
                   | gw_axi_valid | gw_rsp_valid | gw_rd_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q     <= '0;
      epoch_seen_q <= 1'b0;
      core_busy_q  <= '0;
      idle_q       <= 1'b0;
    end else begin
      credit_q     <= landed;
      epoch_seen_q <= gw_epoch;
      core_busy_q  <= core_epoch_writes;
      idle_q       <= ~(port_busy | slice_busy);
    end
  end

  assign gw_credit     = credit_q;
  assign gw_epoch_seen = epoch_seen_q;
  assign gw_core_busy  = core_busy_q;
  assign gw_idle       = idle_q;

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
      assert (!(command_push && |(command_valid_q & command_write_q)));
      assert (!(fill && |(store_valid_q & store_write_q)));
      assert (!(gw_rq_pop && !head_valid_q));
      assert ((axi_push & rsp_push) == 4'd0);
      assert ((read_done & ~read_request) == 4'd0);
    end
  end

endmodule

`default_nettype wire
