// =====================================================================
// read_gather.sv
// Read return lanes and the R data skid
// =====================================================================

`timescale 1ns / 1ps
`default_nettype none

module read_gather
  import gateway_pkg::*;
(
  input  wire                               clk,
  input  wire                               reset_n,
  input  wire                               retire,

  // Slice read return queues, clamped
  input  wire  [SLICES-1:0]                 gw_rq_valid,
  input  wire  [SLICES-1:0][WORD_BITS-1:0]  gw_rq_data,
  output wire  [SLICES-1:0]                 gw_rq_pop,

  // R data
  input  wire                               s_axi_rready,
  output wire  [SLICES-1:0][WORD_BITS-1:0]  s_axi_rdata,
  output wire                               beat_valid,
  output wire                               beat_taken
);

  localparam int DEPTH = 3;

  logic [SLICES-1:0]                        ready_one;
  logic [SLICES-1:0]                        ready_two;
  logic [SLICES-1:0]                        beat_q;
  logic [SLICES-1:0]                        take;
  logic [SLICES-1:0]                        room;
  logic [SLICES-1:0][1:0]                   count_q;
  logic [SLICES-1:0][1:0]                   write_q;
  logic [SLICES-1:0][1:0]                   read_q;
  logic [SLICES-1:0][DEPTH-1:0][WORD_BITS-1:0] entry_q;
  logic                                     all_one;
  logic                                     all_two;
  logic                                     central_beat_q;

  // ---------------------------------------------------------------------
  // Lane buffers
  // ---------------------------------------------------------------------
  // Each lane pops its own slice as soon as it has room, so the slice
  // queue, the pop and the lane buffer stay within one lane. A beat is
  // formed when every lane holds a word, one cycle after the last of them
  // arrives, and each lane keeps its own copy of that decision so that
  // s_axi_rready drives only a few flops per lane.
  always_comb begin
    for (int lane = 0; lane < SLICES; lane++) begin
      ready_one[lane] = (count_q[lane] != 2'd0);
      ready_two[lane] = (count_q[lane] >= 2'd2);
      room[lane]      = (count_q[lane] != 2'd3) & ~retire;
      take[lane]      = beat_q[lane] & s_axi_rready;
    end
  end

  assign all_one   = &ready_one;
  assign all_two   = &ready_two;
  assign gw_rq_pop = gw_rq_valid & room;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < SLICES; lane++) begin
      if (!reset_n) begin
        count_q[lane] <= '0;
        write_q[lane] <= '0;
        read_q[lane]  <= '0;
        beat_q[lane]  <= 1'b0;
      end else if (retire) begin
        // A beat on offer stays until it is taken, as AXI requires, and
        // everything behind it is dropped.
        count_q[lane] <= {1'b0, beat_q[lane] & ~take[lane]};
        if (beat_q[lane]) begin
          write_q[lane] <= (read_q[lane] == 2'd2) ? 2'd0 : read_q[lane] + 2'd1;
        end else begin
          write_q[lane] <= read_q[lane];
        end
        if (take[lane]) begin
          read_q[lane] <= (read_q[lane] == 2'd2) ? 2'd0 : read_q[lane] + 2'd1;
        end
        beat_q[lane] <= beat_q[lane] & ~take[lane];
      end else begin
        count_q[lane] <= count_q[lane] + {1'b0, gw_rq_pop[lane]} - {1'b0, take[lane]};
        if (gw_rq_pop[lane]) begin
          write_q[lane] <= (write_q[lane] == 2'd2) ? 2'd0 : write_q[lane] + 2'd1;
        end
        if (take[lane]) begin
          read_q[lane] <= (read_q[lane] == 2'd2) ? 2'd0 : read_q[lane] + 2'd1;
        end
        beat_q[lane] <= take[lane] ? all_two : all_one;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < SLICES; lane++) begin
      if (gw_rq_pop[lane]) begin
        entry_q[lane][write_q[lane]] <= gw_rq_data[lane];
      end
    end
  end

  // ---------------------------------------------------------------------
  // Central copy
  // ---------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      central_beat_q <= 1'b0;
    end else if (retire) begin
      central_beat_q <= central_beat_q & ~s_axi_rready;
    end else begin
      central_beat_q <= (central_beat_q & s_axi_rready) ? all_two : all_one;
    end
  end

  assign beat_valid = central_beat_q;
  assign beat_taken = central_beat_q & s_axi_rready;

  // ---------------------------------------------------------------------
  // R data
  // ---------------------------------------------------------------------
  // Zero while no beat is on offer, which is also the data of an error
  // beat. The one-hot select gives that zero without a gate of its own.
  generate
    for (genvar lane = 0; lane < SLICES; lane++) begin : g_lane
      logic [DEPTH-1:0] select;

      always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
          select[i] = beat_q[lane] & (read_q[lane] == 2'(i));
        end
      end

      assign s_axi_rdata[lane] = (entry_q[lane][0] & {WORD_BITS{select[0]}}) |
                                 (entry_q[lane][1] & {WORD_BITS{select[1]}}) |
                                 (entry_q[lane][2] & {WORD_BITS{select[2]}});
    end
  endgenerate

  // ---------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------
  copies_agree : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    beat_q == {SLICES{central_beat_q}});

endmodule

`default_nettype wire
