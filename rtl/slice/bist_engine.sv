// =====================================================================
// bist_engine.sv
// March C- over the four banks of a slice
// =====================================================================

`timescale 1ns / 1ps
`default_nettype none

module bist_engine (
  input  wire             clk,
  input  wire             rst_n,

  input  wire             bist_start,
  output logic            bist_done,
  output logic [3:0]      bist_fail,
  output logic            busy,

  output logic            active,
  output logic            operation_enable,
  output logic            operation_write,
  output logic [7:0]      operation_row,
  output logic            operation_one,
  input  wire [3:0][63:0] bank_read_data
);

  // ---------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------
  // Element 0 writes zeros, elements 1 to 4 read each word and then write
  // its complement, and element 5 reads zeros. Elements 3 and 4 run the
  // rows downwards. The state registers are the operation itself.
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       running_q;
  logic       issuing_q;
  logic [2:0] element_q;
  logic [7:0] count_q;
  logic       second_q;

  logic two_operations;
  logic descending;
  logic word_done;
  logic last_operation;

  assign two_operations = (element_q != 3'd0) && (element_q != LAST_ELEMENT);
  assign descending     = (element_q == 3'd3) || (element_q == 3'd4);
  assign word_done      = ~two_operations | second_q;
  assign last_operation = word_done && (count_q == 8'hFF) && (element_q == LAST_ELEMENT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      issuing_q <= 1'b0;
      element_q <= '0;
      count_q   <= '0;
      second_q  <= 1'b0;
    end else if (bist_start) begin
      running_q <= 1'b1;
      issuing_q <= 1'b1;
      element_q <= '0;
      count_q   <= '0;
      second_q  <= 1'b0;
    end else if (issuing_q) begin
      issuing_q <= ~last_operation;
      second_q  <= two_operations & ~second_q;
      if (word_done) begin
        count_q <= count_q + 8'd1;
        if (count_q == 8'hFF) begin
          element_q <= element_q + 3'd1;
        end
      end
    end else begin
      running_q <= 1'b0;
    end
  end

  assign active           = running_q;
  assign operation_enable = issuing_q;
  assign operation_write  = (element_q == 3'd0) | (two_operations & second_q);
  assign operation_row    = descending ? ~count_q : count_q;
  assign operation_one    = (second_q & ((element_q == 3'd1) | (element_q == 3'd3)))
                          | (~second_q & ((element_q == 3'd2) | (element_q == 3'd4)));
  assign busy             = running_q;

  // ---------------------------------------------------------------------
  // Check
  // ---------------------------------------------------------------------
  // A read is issued in one cycle, captured by the macro at the next edge
  // and compared at the edge after, while the macro output holds it.
  logic       check_q;
  logic       expect_one_q;
  logic       done_q;
  logic [3:0] fail_q;
  logic [3:0] mismatch;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      mismatch[b] = expect_one_q ? ~&bank_read_data[b] : |bank_read_data[b];
    end
  end

  always_ff @(posedge clk) begin
    expect_one_q <= operation_one;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q <= 1'b0;
      done_q  <= 1'b0;
      fail_q  <= '0;
    end else if (bist_start) begin
      check_q <= 1'b0;
      done_q  <= 1'b0;
      fail_q  <= '0;
    end else begin
      check_q <= issuing_q & ~operation_write;
      if (check_q) begin
        fail_q <= fail_q | mismatch;
      end
      if (running_q && !issuing_q) begin
        done_q <= 1'b1;
      end
    end
  end

  assign bist_done = done_q;
  assign bist_fail = fail_q;

endmodule

`default_nettype wire
