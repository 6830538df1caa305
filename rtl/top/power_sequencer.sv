// =====================================================================
// power_sequencer.sv
// Slice rail, isolation, reset and clock sequencing
// =====================================================================

`timescale 1ns / 1ps
`default_nettype none

module power_sequencer (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        test_mode,

  // Rail
  input  wire        power_good,
  output wire        pwr_sw_off_req,

  // Commands, already checked against the state
  input  wire        down_command,
  input  wire        up_command,
  input  wire [15:0] timeout_cycles,
  input  wire [7:0]  settle_cycles,

  // Gateway status
  input  wire        drain_ready,
  input  wire        bist_hold,

  // Loaded into the per-slice registers in the next cycle
  output logic       isolate_command,
  output logic       reset_command,
  output logic       clock_command,
  output logic       core_open_command,

  // Central view
  output logic [3:0] state,
  output logic       slices_on,
  output logic       accept_new,
  output logic       credit_reload,
  output logic       retire,
  output wire        slices_lost,
  output wire        loss_seen,
  output logic       timeout_error,
  output logic       loss_error
);

  typedef enum logic [3:0] {
    UP_WAIT    = 4'd0,
    UP_SETTLE  = 4'd1,
    UP_RESET   = 4'd2,
    UP_RELEASE = 4'd3,
    ON         = 4'd4,
    DRAIN      = 4'd5,
    DOWN       = 4'd6,
    OFF        = 4'd7,
    FAULT      = 4'd8
  } power_state_t;

  // Eight quiet cycles in a row cover the latency of the slice idle flags
  // and of a core request accepted just before the ports closed.
  localparam logic [3:0] DRAIN_QUIET_CYCLES = 4'd7;
  localparam logic [3:0] RESET_HOLD_CYCLES  = 4'd15;

  power_state_t state_q;
  power_state_t state_d;
  logic [3:0]   step_q;
  logic [3:0]   step_d;
  logic [15:0]  wait_q;
  logic [15:0]  wait_d;
  logic [7:0]   settle_q;
  logic [7:0]   settle_d;
  logic         off_request_q;
  logic         powered_q;
  logic         timed_out;
  logic         waiting;

  // ---------------------------------------------------------------------
  // Next state
  // ---------------------------------------------------------------------
  // A limit written below the count already reached ends the wait at once.
  assign timed_out = (wait_q >= timeout_cycles);

  always_comb begin
    state_d       = state_q;
    step_d        = step_q;
    settle_d      = settle_q;
    timeout_error = 1'b0;
    loss_error    = 1'b0;

    unique case (state_q)
      UP_WAIT: begin
        if (power_good) begin
          state_d  = UP_SETTLE;
          settle_d = '0;
        end else if (timed_out) begin
          state_d       = OFF;
          timeout_error = 1'b1;
        end
      end

      UP_SETTLE: begin
        if (!power_good) begin
          settle_d = '0;
          if (timed_out) begin
            state_d       = OFF;
            timeout_error = 1'b1;
          end
        end else if (settle_q >= settle_cycles) begin
          state_d = UP_RESET;
          step_d  = '0;
        end else begin
          settle_d = settle_q + 8'd1;
        end
      end

      UP_RESET: begin
        step_d = step_q + 4'd1;
        if (!power_good) begin
          state_d    = FAULT;
          step_d     = '0;
          loss_error = 1'b1;
        end else if (step_q == RESET_HOLD_CYCLES) begin
          state_d = UP_RELEASE;
        end
      end

      UP_RELEASE: begin
        if (!power_good) begin
          state_d    = FAULT;
          step_d     = '0;
          loss_error = 1'b1;
        end else begin
          state_d = ON;
        end
      end

      ON: begin
        if (!power_good) begin
          state_d    = FAULT;
          step_d     = '0;
          loss_error = 1'b1;
        end else if (down_command) begin
          state_d = DRAIN;
          step_d  = '0;
        end
      end

      DRAIN: begin
        step_d = drain_ready ? step_q + 4'd1 : 4'd0;
        if (!power_good) begin
          state_d    = FAULT;
          step_d     = '0;
          loss_error = 1'b1;
        end else if (drain_ready && step_q == DRAIN_QUIET_CYCLES) begin
          state_d = DOWN;
          step_d  = '0;
        end
      end

      // Step 0 isolates, step 1 resets and stops the clocks, step 2 on
      // requests the rail off.
      DOWN: begin
        if (step_q != 4'd2) begin
          step_d = step_q + 4'd1;
        end else if (!power_good) begin
          state_d = OFF;
        end else if (timed_out) begin
          state_d       = OFF;
          timeout_error = 1'b1;
        end
      end

      OFF: begin
        if (up_command) begin
          state_d = UP_WAIT;
        end
      end

      // FAULT holds for at least two cycles, so that the retirement clears
      // what the slices' last unclamped outputs reached.
      FAULT: begin
        if (step_q == 4'd0) begin
          step_d = 4'd1;
        end else if (!power_good) begin
          state_d = OFF;
        end else if (timed_out) begin
          state_d       = OFF;
          timeout_error = 1'b1;
        end
      end

      default: begin
        state_d = FAULT;
        step_d  = '0;
      end
    endcase
  end

  // ---------------------------------------------------------------------
  // Timeout count
  // ---------------------------------------------------------------------
  // Counts the cycles spent waiting for power-good to change, and restarts
  // on every change of state.
  always_comb begin
    unique case (state_q)
      UP_WAIT, UP_SETTLE: waiting = !power_good;
      DOWN:               waiting = (step_q == 4'd2) && power_good;
      FAULT:              waiting = power_good;
      default:            waiting = 1'b0;
    endcase
  end

  assign wait_d = (state_d != state_q || !waiting) ? 16'd0 : wait_q + 16'd1;

  // ---------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_q           <= UP_WAIT;
      step_q            <= '0;
      wait_q            <= '0;
      settle_q          <= '0;
      isolate_command   <= 1'b1;
      reset_command     <= 1'b1;
      clock_command     <= 1'b0;
      core_open_command <= 1'b0;
      off_request_q     <= 1'b0;
      powered_q         <= 1'b0;
      slices_on         <= 1'b0;
      accept_new        <= 1'b0;
      credit_reload     <= 1'b0;
      retire            <= 1'b0;
    end else begin
      state_q           <= state_d;
      step_q            <= step_d;
      wait_q            <= wait_d;
      settle_q          <= settle_d;
      isolate_command   <= !(state_d == ON || state_d == DRAIN);
      reset_command     <= !(state_d == UP_RELEASE || state_d == ON || state_d == DRAIN ||
                             (state_d == DOWN && step_d == 4'd0));
      clock_command     <= (state_d == UP_RESET || state_d == UP_RELEASE || state_d == ON ||
                            state_d == DRAIN || (state_d == DOWN && step_d == 4'd0));
      core_open_command <= (state_d == ON) && !bist_hold;
      off_request_q     <= (state_d == OFF || state_d == FAULT ||
                            (state_d == DOWN && step_d == 4'd2));
      powered_q         <= (state_d == UP_RESET || state_d == UP_RELEASE || state_d == ON ||
                            state_d == DRAIN);
      slices_on         <= (state_d == ON || state_d == DRAIN);
      accept_new        <= (state_d == ON);
      credit_reload     <= (state_d == UP_RESET);
      retire            <= (state_d == FAULT);
    end
  end

  assign state = state_q;

  // High from the cycle in which the synchronized power-good is seen low
  // in a powered state, one cycle ahead of FAULT, until the retirement
  // ends. The R channel and BIST stop trusting the slices from then on.
  // loss_seen marks the first of those cycles alone, since FAULT follows
  // it at once.
  assign loss_seen   = powered_q & ~power_good;
  assign slices_lost = loss_seen | retire;

  // Scan shift must never ask for the rail to be removed.
  assign pwr_sw_off_req = off_request_q & reset_n & ~test_mode;

endmodule

`default_nettype wire
