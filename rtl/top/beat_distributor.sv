// =====================================================================
// beat_distributor.sv
// Write beat issue on the two slice write lanes
// =====================================================================

`timescale 1ns / 1ps
`default_nettype none

module beat_distributor
  import gateway_pkg::*;
#(
  parameter int CREDIT_BITS = 3
) (
  input  wire                                            clk,
  input  wire                                            reset_n,
  input  wire                                            reset_pin_n,

  // Gateway state
  input  wire                                            slices_on,
  input  wire                                            bist_hold,
  input  wire                                            bist_running,
  input  wire                                            credit_reload,
  input  wire                                            retire,
  input  wire                                            slices_lost,

  // AXI write beat: address from the ordering table
  input  wire                                            w_valid,
  input  wire                                            w_descriptor_valid,
  input  wire  [LINE_ADDR_BITS-1:0]                      w_line,
  input  wire                                            w_error,
  input  wire                                            w_room,
  output wire                                            w_pop,
  output wire                                            w_issue,

  // Response beat
  input  wire                                            r_valid,
  input  wire  [LINE_ADDR_BITS-1:0]                      r_line,
  input  wire                                            r_new,
  input  wire                                            r_normal,
  input  wire                                            r_bist,
  input  wire                                            r_room,
  output wire                                            r_held,
  output wire                                            r_pop,
  output wire                                            r_issue,

  // Credits
  input  wire  [SLICES-1:0][BANKS-1:0]                   gw_credit,
  output logic [SLICES-1:0][BANKS-1:0][CREDIT_BITS-1:0]  credits,

  // Slice write lanes; the data comes from the skid entry taken
  output logic                                           gw_axi_valid,
  output logic [LINE_ADDR_BITS-1:0]                      gw_axi_addr,
  output logic                                           gw_rsp_valid,
  output logic [LINE_ADDR_BITS-1:0]                      gw_rsp_addr
);

  logic [BANK_BITS-1:0] w_bank;
  logic [BANK_BITS-1:0] r_bank;
  logic [BANKS-1:0]     bank_ready;
  logic                 w_ready;
  logic                 w_drop;
  logic                 w_want;
  logic                 r_hold;
  logic                 r_drop;
  logic                 r_want;
  logic                 w_can;
  logic                 r_can;
  logic                 same_bank;
  logic                 prefer_response_q;
  logic [BANKS-1:0]     bank_taken;

  // ---------------------------------------------------------------------
  // Credit check
  // ---------------------------------------------------------------------
  // A bank is ready when every slice holds a credit for it. The counters
  // sit at the centre, so this gather and the issue decision take one
  // cycle and only registered values cross the die afterwards.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_ready[bank] = 1'b1;
      for (int slice = 0; slice < SLICES; slice++) begin
        bank_ready[bank] &= (credits[slice][bank] != '0);
      end
    end
  end

  assign w_bank = w_line[BANK_BITS-1:0];
  assign r_bank = r_line[BANK_BITS-1:0];

  // ---------------------------------------------------------------------
  // Issue decision
  // ---------------------------------------------------------------------
  // Beats of error bursts, and every beat while the slices are off, are
  // taken and dropped. The room flags keep the beats in flight within the
  // ordering table's landing window, and a last response beat waits for
  // room in its completion queue. A beat of a new tag accepted after a BIST command
  // waits until the BIST is over, and nothing is written while it runs.
  // From the cycle in which the loss is seen until the retirement ends,
  // nothing is taken, so that the pop taken back stays the only one.
  assign w_ready = w_valid & w_descriptor_valid;
  assign w_drop  = w_ready & (w_error | ~slices_on) & ~slices_lost;
  assign w_want  = w_ready & ~w_error & slices_on & ~slices_lost & ~bist_running & w_room;

  assign r_hold  = bist_running | (bist_hold & r_bist & r_new);
  assign r_drop  = r_valid & ~r_hold & r_room & ~slices_lost & (~slices_on | (r_new & ~r_normal));
  assign r_want  = r_valid & ~r_hold & slices_on & ~slices_lost & ~(r_new & ~r_normal) & r_room;
  assign r_held  = r_valid & r_hold;

  assign w_can     = w_want & bank_ready[w_bank];
  assign r_can     = r_want & bank_ready[r_bank];
  assign same_bank = (w_bank == r_bank);

  // The two lanes never write one bank in the same cycle. When both want
  // the same bank they take turns.
  assign w_issue = w_can & ~(same_bank & r_can & prefer_response_q);
  assign r_issue = r_can & ~(same_bank & w_can & ~prefer_response_q);
  assign w_pop   = w_issue | w_drop;
  assign r_pop   = r_issue | r_drop;

  // Cleared by the retirement, since unknown credits can reach it
  always_ff @(posedge clk) begin
    if (!reset_n || retire) begin
      prefer_response_q <= 1'b0;
    end else if (w_can && r_can && same_bank) begin
      prefer_response_q <= ~prefer_response_q;
    end
  end

  // ---------------------------------------------------------------------
  // Credit counters
  // ---------------------------------------------------------------------
  // Reloaded while the slices come out of reset. A loss of power-good
  // empties them, because the slices' buffers are lost.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_taken[bank] = (w_issue && w_bank == BANK_BITS'(bank)) ||
                         (r_issue && r_bank == BANK_BITS'(bank));
    end
  end

  // The issue decision arrives late, so it only selects among the
  // counter's neighbours, which are built from the registers alone.
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (!reset_n || retire) begin
          credits[slice][bank] <= '0;
        end else if (credit_reload) begin
          credits[slice][bank] <= CREDIT_BITS'(WB_DEPTH);
        end else if (gw_credit[slice][bank] && !bank_taken[bank]) begin
          credits[slice][bank] <= credits[slice][bank] + 1'b1;
        end else if (!gw_credit[slice][bank] && bank_taken[bank]) begin
          credits[slice][bank] <= credits[slice][bank] - 1'b1;
        end
      end
    end
  end


  // ---------------------------------------------------------------------
  // Write lanes
  // ---------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gw_axi_valid <= 1'b0;
      gw_rsp_valid <= 1'b0;
    end else begin
      gw_axi_valid <= w_issue;
      gw_rsp_valid <= r_issue;
    end
  end

  always_ff @(posedge clk) begin
    gw_axi_addr <= w_line;
    gw_rsp_addr <= r_line;
  end

  // ---------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------
  one_lane_per_bank : assert property (@(posedge clk) disable iff (!reset_pin_n || reset_n !== 1'b1)
    !(w_issue && r_issue && same_bank));

  logic credit_overrun;

  always_comb begin
    credit_overrun = 1'b0;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        credit_overrun |= (credits[slice][bank] > CREDIT_BITS'(WB_DEPTH));
      end
    end
  end

  credit_bound : assert property (@(posedge clk) disable iff (!reset_pin_n || reset_n !== 1'b1)
    !credit_overrun);

endmodule

`default_nettype wire
