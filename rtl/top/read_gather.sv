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
  input  wire                               reset_pin_n,

  // Retirement, and a slice beat on offer that must stay until taken
  input  wire                               retire,
  input  wire                               held,

  // Slice read return queues, clamped
  input  wire  [SLICES-1:0]                 gw_rq_valid,
  input  wire  [SLICES-1:0][WORD_BITS-1:0]  gw_rq_data,
  output wire  [SLICES-1:0]                 gw_rq_pop,

  // R data
  input  wire                               s_axi_rready,
  output wire  [SLICES-1:0][WORD_BITS-1:0]  s_axi_rdata,
  output wire                               beat_valid
);

  localparam int DEPTH = 3;

  logic [SLICES-1:0]                        ready_one;
  logic [SLICES-1:0]                        ready_two;
  logic [SLICES-1:0]                        beat_q;
  logic [SLICES-1:0]                        offer;
  logic [SLICES-1:0]                        take;
  logic [SLICES-1:0]                        room;
  logic [SLICES-1:0][1:0]                   count_q;
  logic [SLICES-1:0][1:0]                   write_q;
  logic [SLICES-1:0][1:0]                   read_q;
  logic [SLICES-1:0][DEPTH-1:0][WORD_BITS-1:0] entry_q;
  logic                                     all_one;
  logic                                     all_two;
  logic                                     central_beat_q;
  logic [SLICES-1:0][1:0]                   count_d;
  logic [SLICES-1:0][1:0]                   write_d;
  logic [SLICES-1:0][1:0]                   read_d;
  logic [SLICES-1:0]                        beat_d;
  logic [SLICES-1:0][DEPTH-1:0]             select_q;

  function automatic logic [1:0] next_index(input logic [1:0] index);
    return (index == 2'd2) ? 2'd0 : index + 2'd1;
  endfunction

  // ---------------------------------------------------------------------
  // Lane buffers
  // ---------------------------------------------------------------------
  // Each lane pops its own slice as soon as it has room, so the slice
  // queue, the pop and the lane buffer stay within one lane. A beat is
  // formed when every lane holds a word, one cycle after the last of them
  // arrives, and each lane keeps its own copy of that decision so that
  // s_axi_rready drives only a few flops per lane. A beat not taken is
  // kept by its own flag rather than by the counts, which a word popped
  // from a failing slice can leave unknown.
  always_comb begin
    for (int lane = 0; lane < SLICES; lane++) begin
      ready_one[lane] = (count_q[lane] != 2'd0);
      ready_two[lane] = (count_q[lane] >= 2'd2);
      room[lane]      = (count_q[lane] != 2'd3) & ~retire;
      offer[lane]     = retire ? held : beat_q[lane];
      take[lane]      = offer[lane] & s_axi_rready;
    end
  end

  assign all_one   = &ready_one;
  assign all_two   = &ready_two;
  assign gw_rq_pop = gw_rq_valid & room;

  always_comb begin
    for (int lane = 0; lane < SLICES; lane++) begin
      if (retire) begin
        // The lane may hold words taken after the rail fell, so it is
        // rebuilt from the beat on offer alone: that beat stays until it
        // is taken, as AXI requires, and everything else is dropped.
        beat_d[lane]  = held & ~s_axi_rready;
        count_d[lane] = {1'b0, beat_d[lane]};
        read_d[lane]  = beat_d[lane] ? read_q[lane] : 2'd0;
        write_d[lane] = beat_d[lane] ? next_index(read_q[lane]) : 2'd0;
      end else begin
        // s_axi_rready arrives late, so it only chooses between counts
        // prepared from the pop.
        count_d[lane] = take[lane] ? count_q[lane] + {1'b0, gw_rq_pop[lane]} - 2'd1
                                   : count_q[lane] + {1'b0, gw_rq_pop[lane]};
        write_d[lane] = gw_rq_pop[lane] ? next_index(write_q[lane]) : write_q[lane];
        beat_d[lane]  = take[lane] ? all_two : (beat_q[lane] | all_one);
        read_d[lane]  = take[lane] ? next_index(read_q[lane]) : read_q[lane];
      end
    end
  end

  // The output select is kept one-hot in flops of its own, so the R data
  // leave each lane through one gate.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < SLICES; lane++) begin
      if (!reset_n) begin
        count_q[lane]  <= '0;
        write_q[lane]  <= '0;
        read_q[lane]   <= '0;
        beat_q[lane]   <= 1'b0;
        select_q[lane] <= '0;
      end else begin
        count_q[lane]  <= count_d[lane];
        write_q[lane]  <= write_d[lane];
        read_q[lane]   <= read_d[lane];
        beat_q[lane]   <= beat_d[lane];
        select_q[lane] <= {DEPTH{beat_d[lane]}} & (DEPTH'(1) << read_d[lane]);
      end
    end
  end

  // The entry on offer is never written. Before the loss is seen, an
  // unknown pop and write pointer would otherwise reach it, and it must
  // keep its word until taken. The retirement writes every other entry
  // with the clamped slice data, which is zero from its second cycle.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < SLICES; lane++) begin
      for (int index = 0; index < DEPTH; index++) begin
        if ((retire || (gw_rq_pop[lane] && write_q[lane] == 2'(index))) &&
            !select_q[lane][index]) begin
          entry_q[lane][index] <= gw_rq_data[lane];
        end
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
      central_beat_q <= held & ~s_axi_rready;
    end else begin
      central_beat_q <= (central_beat_q & s_axi_rready) ? all_two : (central_beat_q | all_one);
    end
  end

  assign beat_valid = central_beat_q;

  // ---------------------------------------------------------------------
  // R data
  // ---------------------------------------------------------------------
  // Zero while no beat is on offer, which is also the data of an error
  // beat. The one-hot select gives that zero without a gate of its own.
  generate
    for (genvar lane = 0; lane < SLICES; lane++) begin : g_lane
      assign s_axi_rdata[lane] = (entry_q[lane][0] & {WORD_BITS{select_q[lane][0]}}) |
                                 (entry_q[lane][1] & {WORD_BITS{select_q[lane][1]}}) |
                                 (entry_q[lane][2] & {WORD_BITS{select_q[lane][2]}});
    end
  endgenerate

  // ---------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------
  copies_agree : assert property (@(posedge clk) disable iff (!reset_pin_n || reset_n !== 1'b1)
    beat_q == {SLICES{central_beat_q}});

endmodule

`default_nettype wire
