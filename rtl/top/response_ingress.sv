// =====================================================================
// response_ingress.sv
// Response stream first stage and skid
// =====================================================================

`timescale 1ns / 1ps
`default_nettype none

module response_ingress
  import gateway_pkg::*;
(
  input  wire                      clk,
  input  wire                      reset_n,
  input  wire                      reset_pin_n,

  // Response stream
  input  wire                      rsp_valid,
  output wire                      rsp_ready,
  input  wire  [LINE_ADDR_BITS-1:0] rsp_addr,
  input  wire  [LINE_BITS-1:0]     rsp_data,
  input  wire  [LINE_STROBES-1:0]  rsp_strb,
  input  wire  [TAG_BITS-1:0]      rsp_tag,
  input  wire                      rsp_last,

  // Loss of the slices: ready held low, and the last pop taken back
  input  wire                      hold,
  input  wire                      undo,

  // Context at acceptance
  input  wire                      accept_new,
  input  wire                      accept_epoch,
  input  wire                      bist_hold,
  input  wire  [TAGS-1:0]          tag_open,
  output wire                      accept,

  // Head
  output wire                      head_valid,
  output wire  [LINE_ADDR_BITS-1:0] head_line,
  output wire  [TAG_BITS-1:0]      head_tag,
  output wire                      head_last,
  output wire                      head_epoch,
  output wire                      head_normal,
  output wire                      head_bist,
  output wire                      head_new,
  input  wire                      pop,
  output wire  [LINE_BITS-1:0]     taken_data,
  output wire  [LINE_STROBES-1:0]  taken_strobe,

  output wire                      empty
);

  localparam int DEPTH     = 3;
  localparam int META_BITS = LINE_ADDR_BITS + TAG_BITS + 4;
  localparam int BITS      = META_BITS + LINE_STROBES + LINE_BITS;
  localparam int TAG_AT    = LINE_BITS + LINE_STROBES + LINE_ADDR_BITS;

  typedef struct packed {
    logic                      bist;
    logic                      normal;
    logic                      epoch;
    logic                      last;
    logic [TAG_BITS-1:0]       tag;
    logic [LINE_ADDR_BITS-1:0] line;
  } meta_t;

  logic                        stage_valid_q;
  logic [BITS-1:0]             stage_q;
  logic [TAG_BITS-1:0]         stage_tag;
  logic                        stage_new;
  logic [DEPTH-1:0][BITS-1:0]  entry_q;
  logic [DEPTH-1:0]            entry_valid_q;
  logic [DEPTH-1:0]            entry_new_q;
  logic [DEPTH-1:0]            same_tag;
  logic [1:0]                  write_q;
  logic [1:0]                  read_q;
  logic [1:0]                  taken_q;
  logic [BITS-META_BITS-1:0]   taken_entry;
  logic [1:0]                  count_q;
  logic [1:0]                  count_d;
  logic [DEPTH-1:0]            pushed;
  logic [1:0]                  read_keep_q;
  logic [1:0]                  count_keep_q;
  logic [DEPTH-1:0]            valid_keep_q;
  logic                        ready_q;
  meta_t                       head_meta;
  logic [META_BITS-1:0]        head_entry;

  // ---------------------------------------------------------------------
  // First stage
  // ---------------------------------------------------------------------
  assign accept = rsp_valid & ready_q & ~hold;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    stage_q <= {bist_hold, accept_new, accept_epoch, rsp_last, rsp_tag, rsp_addr, rsp_strb, rsp_data};
  end

  assign stage_tag = stage_q[TAG_AT +: TAG_BITS];

  // ---------------------------------------------------------------------
  // New tag
  // ---------------------------------------------------------------------
  // A beat opens its tag unless the tag is open or an earlier beat of it
  // still waits in the skid. The table marks a tag open at the edge that
  // takes its first beat from the skid, so the two checks meet exactly.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      same_tag[i] = entry_valid_q[i] & (entry_q[i][TAG_AT +: TAG_BITS] == stage_tag);
    end
  end

  assign stage_new = ~tag_open[stage_tag] & ~|same_tag;

  // ---------------------------------------------------------------------
  // Skid entries
  // ---------------------------------------------------------------------
  assign count_d = count_q + {1'b0, stage_valid_q} - {1'b0, pop};
  assign pushed  = stage_valid_q ? (DEPTH'(1) << write_q) : '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_q       <= '0;
      read_q        <= '0;
      count_q       <= '0;
      entry_valid_q <= '0;
    end else begin
      count_q <= undo ? count_keep_q + {1'b0, stage_valid_q} : count_d;
      if (undo) begin
        read_q        <= read_keep_q;
        entry_valid_q <= valid_keep_q | pushed;
      end else begin
        if (pop) begin
          read_q                <= (read_q == 2'd2) ? 2'd0 : read_q + 2'd1;
          entry_valid_q[read_q] <= 1'b0;
        end
        if (stage_valid_q) begin
          entry_valid_q[write_q] <= 1'b1;
        end
      end
      if (stage_valid_q) begin
        write_q <= (write_q == 2'd2) ? 2'd0 : write_q + 2'd1;
      end
    end
  end

  // Read side without the last pop, with every push since. A pop decided
  // in the cycle before the loss is seen can rest on unknown slice
  // credits, and is taken back from these.
  always_ff @(posedge clk) begin
    read_keep_q  <= read_q;
    count_keep_q <= count_q + {1'b0, stage_valid_q};
    valid_keep_q <= entry_valid_q | pushed;
  end

  always_ff @(posedge clk) begin
    if (stage_valid_q) begin
      entry_q[write_q]     <= stage_q;
      entry_new_q[write_q] <= stage_new;
    end
    if (undo) begin
      taken_q <= read_keep_q;
    end else if (pop) begin
      taken_q <= read_q;
    end
  end

  // ---------------------------------------------------------------------
  // Registered ready
  // ---------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= accept ? (count_d <= 2'd1) : (count_d != 2'd3);
    end
  end

  assign rsp_ready = ready_q & reset_n & ~hold;

  // ---------------------------------------------------------------------
  // Head
  // ---------------------------------------------------------------------
  always_comb begin
    unique case (read_q)
      2'd1:    head_entry = entry_q[1][BITS-1 -: META_BITS];
      2'd2:    head_entry = entry_q[2][BITS-1 -: META_BITS];
      default: head_entry = entry_q[0][BITS-1 -: META_BITS];
    endcase
  end

  assign head_meta   = meta_t'(head_entry);
  assign head_valid  = (count_q != 2'd0);
  assign head_line   = head_meta.line;
  assign head_tag    = head_meta.tag;
  assign head_last   = head_meta.last;
  assign head_epoch  = head_meta.epoch;
  assign head_normal = head_meta.normal;
  assign head_bist   = head_meta.bist;
  assign head_new    = |(entry_new_q & (3'b001 << read_q));
  assign empty       = ~stage_valid_q & (count_q == 2'd0);

  // ---------------------------------------------------------------------
  // Taken entry
  // ---------------------------------------------------------------------
  // The slices read a beat's data in the cycle after the distributor
  // takes it. The first stage cannot write that entry before the
  // following edge, so it needs no register of its own.
  always_comb begin
    unique case (taken_q)
      2'd1:    taken_entry = entry_q[1][BITS-META_BITS-1:0];
      2'd2:    taken_entry = entry_q[2][BITS-META_BITS-1:0];
      default: taken_entry = entry_q[0][BITS-META_BITS-1:0];
    endcase
  end

  assign taken_data   = taken_entry[LINE_BITS-1:0];
  assign taken_strobe = taken_entry[LINE_BITS +: LINE_STROBES];

  // ---------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------
  skid_overflow : assert property (@(posedge clk) disable iff (!reset_pin_n || reset_n !== 1'b1)
    !(stage_valid_q && count_q == 2'd3 && !pop));

  pop_empty : assert property (@(posedge clk) disable iff (!reset_pin_n || reset_n !== 1'b1)
    !(pop && !head_valid));

endmodule

`default_nettype wire
