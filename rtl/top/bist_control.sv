// =====================================================================
// bist_control.sv
// Memory BIST start and result collection
// =====================================================================

`timescale 1ns / 1ps
`default_nettype none

module bist_control
  import gateway_pkg::*;
(
  input  wire                          clk,
  input  wire                          reset_n,

  input  wire                          start,
  input  wire                          quiet,
  input  wire                          slices_on,
  input  wire                          slices_lost,

  // Slice engines, clamped
  output logic                         slice_start,
  input  wire  [SLICES-1:0]            slice_done,
  input  wire  [SLICES-1:0][BANKS-1:0] slice_fail,

  // Gateway hold
  output wire                          hold,
  output wire                          running,

  // Results
  output wire                          busy,
  output logic                         done,
  output logic                         failed,
  output logic [31:0]                  fail_banks
);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    LAUNCH,
    CLEAR,
    RUN,
    FINISH
  } bist_state_t;

  // Eight quiet cycles in a row, as for a power-down, cover the latency
  // of the slice idle flags.
  localparam logic [2:0] QUIET_CYCLES = 3'd7;

  bist_state_t                  state_q;
  logic                         active_q;
  logic [2:0]                   quiet_count_q;
  logic [SLICES-1:0]            done_q;
  logic [SLICES-1:0][BANKS-1:0] fail_q;
  logic [31:0]                  collected;

  // ---------------------------------------------------------------------
  // Slice reports
  // ---------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_q <= '0;
      fail_q <= '0;
    end else begin
      done_q <= slice_done;
      fail_q <= slice_fail;
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        collected[bank * SLICES + slice] = fail_q[slice][bank];
      end
    end
  end

  // ---------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------
  // A loss of the slices during a run ends it as failed in every bank.
  // The result waits one cycle in FINISH, so that flags taken from the
  // slices after their rail fell, before the loss is seen, never end a
  // run as passed.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_q       <= IDLE;
      active_q      <= 1'b0;
      quiet_count_q <= '0;
      slice_start   <= 1'b0;
      done          <= 1'b0;
      failed        <= 1'b0;
      fail_banks    <= '0;
    end else begin
      slice_start <= 1'b0;
      if (active_q && (!slices_on || slices_lost)) begin
        state_q       <= IDLE;
        active_q      <= 1'b0;
        quiet_count_q <= '0;
        done          <= 1'b1;
        failed        <= 1'b1;
        fail_banks    <= '1;
      end else begin
        unique case (state_q)
          IDLE: begin
            if (start) begin
              state_q       <= SETTLE;
              active_q      <= 1'b1;
              quiet_count_q <= '0;
              done          <= 1'b0;
              failed        <= 1'b0;
              fail_banks    <= '0;
            end
          end

          SETTLE: begin
            quiet_count_q <= quiet ? quiet_count_q + 3'd1 : 3'd0;
            if (quiet && quiet_count_q == QUIET_CYCLES) begin
              state_q     <= LAUNCH;
              slice_start <= 1'b1;
            end
          end

          LAUNCH: begin
            state_q <= CLEAR;
          end

          // Each engine drops its done flag at the start pulse.
          CLEAR: begin
            if (done_q == '0) begin
              state_q <= RUN;
            end
          end

          RUN: begin
            if (&done_q) begin
              state_q    <= FINISH;
              fail_banks <= collected;
            end
          end

          FINISH: begin
            state_q  <= IDLE;
            active_q <= 1'b0;
            done     <= 1'b1;
            failed   <= |fail_banks;
          end

          default: begin
            state_q  <= IDLE;
            active_q <= 1'b0;
          end
        endcase
      end
    end
  end

  // A loss can leave the state unknown between two running states, since
  // the slices' done flags decide the step. The run is therefore told by
  // a flag of its own, which no slice output reaches.
  assign hold    = active_q;
  assign running = (state_q == LAUNCH) || (state_q == CLEAR) || (state_q == RUN);
  assign busy    = hold;

endmodule

`default_nettype wire
