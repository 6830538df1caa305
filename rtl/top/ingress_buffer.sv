// =====================================================================
// ingress_buffer.sv
// First stage and three-entry skid with registered ready
// =====================================================================

`timescale 1ns / 1ps
`default_nettype none

module ingress_buffer #(
  parameter int WIDTH  = 8,
  parameter bit BYPASS = 1'b0,
  parameter bit TAKEN  = 1'b0,
  parameter bit UNDO   = 1'b0
) (
  input  wire              clk,
  input  wire              reset_n,
  input  wire              reset_pin_n,

  // Loss of the slices: ready held low, and the last pop taken back
  input  wire              hold,
  input  wire              undo,

  input  wire              in_valid,
  input  wire  [WIDTH-1:0] in_data,
  output wire              in_ready,
  output wire              in_accept,
  input  wire              allow,

  output wire              head_valid,
  output wire  [WIDTH-1:0] head_data,
  input  wire              pop,
  output wire  [WIDTH-1:0] taken_data,

  output wire              empty
);

  localparam int DEPTH = 3;

  logic             stage_valid_q;
  logic [WIDTH-1:0] stage_data_q;
  logic [DEPTH-1:0][WIDTH-1:0] entry_q;
  logic [1:0]       write_q;
  logic [1:0]       read_q;
  logic [1:0]       count_q;
  logic [1:0]       count_d;
  logic             ready_q;
  logic             push;
  logic             take;
  logic             bypass_pop;
  logic [WIDTH-1:0] skid_head;
  logic [1:0]       read_keep;
  logic [1:0]       count_keep;

  // ---------------------------------------------------------------------
  // First stage
  // ---------------------------------------------------------------------
  // The data flops capture the port in every cycle, with no enable, so
  // that the port drives them directly.
  assign in_accept = in_valid & ready_q & ~hold;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= in_accept;
    end
  end

  always_ff @(posedge clk) begin
    stage_data_q <= in_data;
  end

  // ---------------------------------------------------------------------
  // Skid entries
  // ---------------------------------------------------------------------
  always_comb begin
    unique case (read_q)
      2'd1:    skid_head = entry_q[1];
      2'd2:    skid_head = entry_q[2];
      default: skid_head = entry_q[0];
    endcase
  end

  generate
    if (BYPASS) begin : g_bypass
      assign bypass_pop = pop & (count_q == 2'd0);
      assign head_valid = (count_q != 2'd0) | stage_valid_q;
      assign head_data  = (count_q != 2'd0) ? skid_head : stage_data_q;
    end else begin : g_registered
      assign bypass_pop = 1'b0;
      assign head_valid = (count_q != 2'd0);
      assign head_data  = skid_head;
    end
  endgenerate

  assign push    = stage_valid_q & ~bypass_pop;
  assign take    = pop & ~bypass_pop;
  assign count_d = count_q + {1'b0, push} - {1'b0, take};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_q <= '0;
      read_q  <= '0;
      count_q <= '0;
    end else begin
      count_q <= undo ? count_keep + {1'b0, push} : count_d;
      if (push) begin
        write_q <= (write_q == 2'd2) ? 2'd0 : write_q + 2'd1;
      end
      if (undo) begin
        read_q <= read_keep;
      end else if (take) begin
        read_q <= (read_q == 2'd2) ? 2'd0 : read_q + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Read side before the last pop
  // ---------------------------------------------------------------------
  // A pop decided in the cycle before the loss is seen can rest on
  // unknown slice credits. The read pointer and the count as they stood
  // without that pop, with every push since, are kept so that the pop
  // can be taken back. New beats and pops are held off from then on.
  generate
    if (UNDO) begin : g_undo
      logic [1:0] read_keep_q;
      logic [1:0] count_keep_q;

      always_ff @(posedge clk) begin
        read_keep_q  <= read_q;
        count_keep_q <= count_q + {1'b0, push};
      end

      assign read_keep  = read_keep_q;
      assign count_keep = count_keep_q;
    end else begin : g_no_undo
      assign read_keep  = read_q;
      assign count_keep = count_q;
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_q] <= stage_data_q;
    end
  end

  // ---------------------------------------------------------------------
  // Taken entry
  // ---------------------------------------------------------------------
  // An entry taken at an edge can be read for one more cycle, because the
  // first stage writes into it at the earliest at the following edge. The
  // slices read the wide data there, so it needs no register of its own.
  generate
    if (TAKEN) begin : g_taken
      logic [1:0] taken_q;

      always_ff @(posedge clk) begin
        if (undo) begin
          taken_q <= read_keep;
        end else if (take) begin
          taken_q <= read_q;
        end
      end

      assign taken_data = (taken_q == 2'd2) ? entry_q[2] :
                          (taken_q == 2'd1) ? entry_q[1] :
                                              entry_q[0];
    end else begin : g_no_taken
      assign taken_data = '0;
    end
  endgenerate

  // ---------------------------------------------------------------------
  // Registered ready
  // ---------------------------------------------------------------------
  // A beat accepted while ready is high reaches the skid two edges later,
  // so ready stays high only while the skid can take the first stage, the
  // beat accepted now and one more.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= allow && (in_accept ? (count_d <= 2'd1) : (count_d != 2'd3));
    end
  end

  assign in_ready = ready_q & reset_n & ~hold;
  assign empty    = ~stage_valid_q & (count_q == 2'd0);

  // ---------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------
  skid_overflow : assert property (@(posedge clk) disable iff (!reset_pin_n || reset_n !== 1'b1)
    !(push && count_q == 2'd3 && !take));

  pop_empty : assert property (@(posedge clk) disable iff (!reset_pin_n || reset_n !== 1'b1)
    !(pop && !head_valid));

endmodule

`default_nettype wire
