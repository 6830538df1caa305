// =====================================================================
// gateway_ref_pkg.sv
// Reference model of the gateway's ports and registers
// =====================================================================

`timescale 1ns / 1ps

package gateway_ref_pkg;

  // ===================================================================
  // Sizes and parameters
  // ===================================================================

  localparam int SLICES          = 8;
  localparam int BANKS_PER_SLICE = 4;
  localparam int BANKS           = 32;
  localparam int ROWS            = 256;
  localparam int LINES           = 1024;
  localparam int WORDS           = 8192;
  localparam int CORE_PORTS      = 16;

  localparam int WB_DEPTH        = 6;
  localparam int RQ_DEPTH        = 8;
  localparam int WR_BURSTS       = 8;
  localparam int RD_BURSTS       = 8;
  localparam int TAGS            = 64;

  // ===================================================================
  // Latency and throughput bounds
  // ===================================================================

  // Latency L: accepted at edge 0, first seen high at edge L + 1
  localparam int CORE_READ_LATENCY          = 3;
  localparam int CORE_READ_LATENCY_LIMIT    = 5;
  localparam int CORE_READ_CONFLICT_LIMIT   = 10;
  localparam int REMOTE_READ_LATENCY        = 5;
  localparam int REMOTE_READ_LATENCY_LIMIT  = 8;

  // The credit loop is stated as about six cycles; seven is taken as
  // the longest that still meets it
  localparam int  CREDIT_LOOP_CYCLES        = 6;
  localparam int  CREDIT_LOOP_LONGEST       = 7;
  localparam real SINGLE_BANK_BEATS_PER_CYCLE =
    WB_DEPTH >= CREDIT_LOOP_LONGEST ? 1.0 : real'(WB_DEPTH) / real'(CREDIT_LOOP_LONGEST);
  localparam real STREAM_BEATS_PER_CYCLE    = 1.0;
  localparam int  LOADED_WRITE_BEATS_PER_16 = 12;

  // Reset, power and register timing
  localparam int RESET_SYNC_EDGES           = 2;
  localparam int RESET_MIN_CYCLES           = 4;
  localparam int SLICE_RESET_CYCLES         = 16;
  localparam int UNKNOWN_WINDOW_CYCLES      = 5;
  localparam int APB_MAX_CYCLES             = 8;
  localparam int FENCE_SKID_CYCLES          = 2;
  localparam int BIST_OPERATIONS_PER_BANK   = 2560;

  // ===================================================================
  // Register map
  // ===================================================================

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_PWR_CMD     = 12'h004;
  localparam logic [11:0] REG_PWR_STATUS  = 12'h008;
  localparam logic [11:0] REG_PWR_ERR     = 12'h00C;
  localparam logic [11:0] REG_PWR_TIMEOUT = 12'h010;
  localparam logic [11:0] REG_PWR_SETTLE  = 12'h014;
  localparam logic [11:0] REG_BIST_CMD    = 12'h018;
  localparam logic [11:0] REG_BIST_STATUS = 12'h01C;
  localparam logic [11:0] REG_BIST_FAIL   = 12'h020;
  localparam logic [11:0] REG_AXI_ERR     = 12'h024;

  localparam logic [31:0] ID_VALUE            = 32'h4757_0100;
  localparam logic [31:0] PWR_TIMEOUT_RESET   = 32'h0000_FFFF;
  localparam logic [31:0] PWR_SETTLE_RESET    = 32'h0000_0040;

  localparam logic [31:0] PWR_CMD_DOWN        = 32'h1;
  localparam logic [31:0] PWR_CMD_UP          = 32'h2;
  localparam int          PWR_STATUS_GOOD_BIT = 8;
  localparam int          PWR_STATUS_ISO_BIT  = 9;
  localparam logic [31:0] PWR_ERR_TIMEOUT     = 32'h1;
  localparam logic [31:0] PWR_ERR_LOSS        = 32'h2;
  localparam logic [31:0] BIST_START          = 32'h1;
  localparam logic [31:0] BIST_BUSY           = 32'h1;
  localparam logic [31:0] BIST_DONE           = 32'h2;
  localparam logic [31:0] BIST_FAILED         = 32'h4;
  localparam logic [31:0] AXI_ERR_WLAST       = 32'h1;
  localparam logic [31:0] AXI_ERR_BURST       = 32'h2;

  typedef enum int {
    PWR_UP_WAIT    = 0,
    PWR_UP_SETTLE  = 1,
    PWR_UP_RESET   = 2,
    PWR_UP_RELEASE = 3,
    PWR_ON         = 4,
    PWR_DRAIN      = 5,
    PWR_DOWN       = 6,
    PWR_OFF        = 7,
    PWR_FAULT      = 8
  } power_state_e;

  typedef enum int {
    ACCESS_RO,
    ACCESS_WO,
    ACCESS_RW,
    ACCESS_W1C
  } reg_access_e;

  function automatic bit reg_mapped(logic [11:0] address);
    return address[11:2] <= 10'd9;
  endfunction

  function automatic reg_access_e reg_access(logic [11:0] address);
    case ({address[11:2], 2'b00})
      REG_PWR_CMD, REG_BIST_CMD:         return ACCESS_WO;
      REG_PWR_ERR, REG_AXI_ERR:          return ACCESS_W1C;
      REG_PWR_TIMEOUT, REG_PWR_SETTLE:   return ACCESS_RW;
      default:                           return ACCESS_RO;
    endcase
  endfunction

  // Bits that the register defines; the rest are not checked
  function automatic logic [31:0] reg_field_mask(logic [11:0] address);
    case ({address[11:2], 2'b00})
      REG_ID:          return 32'hFFFF_FFFF;
      REG_PWR_CMD:     return 32'h0000_0003;
      REG_PWR_STATUS:  return 32'h0000_030F;
      REG_PWR_ERR:     return 32'h0000_0003;
      REG_PWR_TIMEOUT: return 32'h0000_FFFF;
      REG_PWR_SETTLE:  return 32'h0000_00FF;
      REG_BIST_CMD:    return 32'h0000_0001;
      REG_BIST_STATUS: return 32'h0000_0007;
      REG_BIST_FAIL:   return 32'hFFFF_FFFF;
      REG_AXI_ERR:     return 32'h0000_0003;
      default:         return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] strobe_merge32(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] result;
    result = old_value;
    for (int b = 0; b < 4; b++) begin
      if (strobe[b]) begin
        result[8*b +: 8] = data[8*b +: 8];
      end
    end
    return result;
  endfunction

  // ===================================================================
  // Power-state rules
  // ===================================================================

  // PSLVERR for a PWR_CMD write in a given state
  function automatic bit pwr_cmd_refused(power_state_e state, logic [31:0] data, bit bist_busy);
    if (data[1:0] == 2'b00 || data[1:0] == 2'b11) begin
      return 1'b1;
    end
    if (data[0]) begin
      return state != PWR_ON || bist_busy;
    end
    return state != PWR_OFF;
  endfunction

  function automatic bit bist_cmd_refused(power_state_e state, logic [31:0] data);
    return !data[0] ? 1'b0 : state != PWR_ON;
  endfunction

  function automatic bit slices_isolated(power_state_e state);
    return state != PWR_ON && state != PWR_DRAIN;
  endfunction

  // ===================================================================
  // Address map
  // ===================================================================

  function automatic int line_of_address(logic [15:0] address);
    return int'(address[15:6]);
  endfunction

  function automatic int word_of_lane(int line, int slice);
    return line * SLICES + slice;
  endfunction

  // Core port p holds slice p / 2, and its address is {row, bank}
  function automatic int word_of_core(int port, logic [9:0] address);
    return int'(address) * SLICES + port / 2;
  endfunction

  function automatic int bank_of_word(int word);
    return word % BANKS;
  endfunction

  function automatic int bank_of_line(int line);
    return line % BANKS_PER_SLICE;
  endfunction

  // Core address of a word in slice word % 8
  function automatic logic [9:0] core_address_of_word(int word);
    return 10'(word / SLICES);
  endfunction

  // ===================================================================
  // Burst rules
  // ===================================================================

  localparam logic [1:0] BURST_FIXED = 2'd0;
  localparam logic [1:0] BURST_INCR  = 2'd1;
  localparam logic [1:0] BURST_WRAP  = 2'd2;
  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  function automatic bit burst_supported(logic [1:0] burst, logic [2:0] size, logic [7:0] length);
    if (size != 3'd6) begin
      return 1'b0;
    end
    if (burst == BURST_INCR) begin
      return 1'b1;
    end
    if (burst == BURST_WRAP) begin
      return length == 8'd1 || length == 8'd3 || length == 8'd7 || length == 8'd15;
    end
    return 1'b0;
  endfunction

  function automatic int burst_line(logic [15:0] address, logic [7:0] length, logic [1:0] burst, int beat);
    int start;
    int beats;
    int base;
    start = line_of_address(address);
    if (burst == BURST_WRAP) begin
      beats = int'(length) + 1;
      base  = start - (start % beats);
      return base + ((start - base + beat) % beats);
    end
    return (start + beat) % LINES;
  endfunction

  function automatic logic [63:0] strobe_merge64(logic [63:0] old_value, logic [63:0] data, logic [7:0] strobe);
    logic [63:0] result;
    result = old_value;
    for (int b = 0; b < 8; b++) begin
      if (strobe[b]) begin
        result[8*b +: 8] = data[8*b +: 8];
      end
    end
    return result;
  endfunction

  // ===================================================================
  // Memory with order-free writes
  // ===================================================================

  // A word keeps the states it may hold now. Each state records which of
  // the word's pending writes it already contains. A pending write has
  // been accepted but is not yet known to have landed. Writes of one
  // source (AXI, response stream, one core port) land in acceptance
  // order; writes of different sources may land in any order.

  localparam int SOURCE_AXI     = 0;
  localparam int SOURCE_STREAM  = 1;
  localparam int SOURCE_CORE    = 2;
  localparam int SOURCE_NONE    = -1;
  localparam int PENDING_SLOTS  = 16;
  localparam int STATE_LIMIT    = 512;

  typedef struct packed {
    logic [PENDING_SLOTS-1:0] applied;
    logic [7:0]               known;
    logic [63:0]              value;
  } word_state_t;

  typedef struct packed {
    logic        used;
    int          source;
    int          id;
    logic [63:0] data;
    logic [7:0]  strobe;
  } pending_write_t;

  typedef struct packed {
    logic [7:0]  known;
    logic [63:0] value;
  } allowed_value_t;

  typedef word_state_t    state_queue_t[$];
  typedef allowed_value_t allowed_queue_t[$];

  function automatic bit value_matches(allowed_value_t allowed, logic [63:0] observed);
    for (int b = 0; b < 8; b++) begin
      if (allowed.known[b] && observed[8*b +: 8] !== allowed.value[8*b +: 8]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  class ref_word;
    word_state_t    states[$];
    pending_write_t pending[PENDING_SLOTS];
    int             version;
    bit             overflow;

    function new(bit known_zero);
      word_state_t first;
      first.applied = '0;
      first.known   = known_zero ? 8'hFF : 8'h00;
      first.value   = '0;
      states.push_back(first);
      for (int k = 0; k < PENDING_SLOTS; k++) begin
        pending[k] = '0;
      end
      version  = 0;
      overflow = 1'b0;
    endfunction

    function int slot_of(int id);
      for (int k = 0; k < PENDING_SLOTS; k++) begin
        if (pending[k].used && pending[k].id == id) begin
          return k;
        end
      end
      return -1;
    endfunction

    function bit has_pending();
      for (int k = 0; k < PENDING_SLOTS; k++) begin
        if (pending[k].used) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Earlier writes of the same source that must land first
    function logic [PENDING_SLOTS-1:0] earlier_mask(int slot);
      logic [PENDING_SLOTS-1:0] mask;
      mask = '0;
      for (int k = 0; k < PENDING_SLOTS; k++) begin
        if (pending[k].used && k != slot && pending[k].source == pending[slot].source
            && pending[k].id < pending[slot].id) begin
          mask[k] = 1'b1;
        end
      end
      return mask;
    endfunction

    function void add(int id, int source, logic [63:0] data, logic [7:0] strobe);
      version++;
      for (int k = 0; k < PENDING_SLOTS; k++) begin
        if (!pending[k].used) begin
          pending[k].used   = 1'b1;
          pending[k].source = source;
          pending[k].id     = id;
          pending[k].data   = data;
          pending[k].strobe = strobe;
          for (int s = 0; s < states.size(); s++) begin
            states[s].applied[k] = 1'b0;
          end
          return;
        end
      end
      overflow = 1'b1;
    endfunction

    static function bit state_in(state_queue_t known_states, word_state_t state);
      foreach (known_states[i]) begin
        if (known_states[i] == state) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Every state reachable by landing pending writes in a legal order
    function state_queue_t reach();
      state_queue_t seen;
      state_queue_t work;
      word_state_t  state;
      word_state_t  next;
      work = states;
      while (work.size() > 0) begin
        state = work.pop_front();
        if (state_in(seen, state)) begin
          continue;
        end
        seen.push_back(state);
        if (seen.size() > STATE_LIMIT) begin
          overflow = 1'b1;
          return seen;
        end
        for (int k = 0; k < PENDING_SLOTS; k++) begin
          if (pending[k].used && !state.applied[k]
              && (earlier_mask(k) & ~state.applied) == '0) begin
            next = state;
            next.value      = strobe_merge64(state.value, pending[k].data, pending[k].strobe);
            next.known      = state.known | pending[k].strobe;
            next.applied[k] = 1'b1;
            work.push_back(next);
          end
        end
      end
      return seen;
    endfunction

    function void set_states(state_queue_t next);
      states.delete();
      foreach (next[i]) begin
        if (!state_in(states, next[i])) begin
          states.push_back(next[i]);
        end
      end
    endfunction

    // The write has landed, and with it every earlier write of its source
    function void confirm(int id);
      int                       slot;
      logic [PENDING_SLOTS-1:0] clear;
      state_queue_t             all;
      state_queue_t             next;
      slot = slot_of(id);
      if (slot < 0) begin
        return;
      end
      clear = earlier_mask(slot);
      clear[slot] = 1'b1;
      all = reach();
      foreach (all[i]) begin
        if (all[i].applied[slot]) begin
          all[i].applied &= ~clear;
          next.push_back(all[i]);
        end
      end
      for (int k = 0; k < PENDING_SLOTS; k++) begin
        if (clear[k]) begin
          pending[k].used = 1'b0;
        end
      end
      set_states(next);
    endfunction

    // The write may have landed or may be lost for good
    function void maybe(int id);
      int           slot;
      state_queue_t all;
      slot = slot_of(id);
      if (slot < 0) begin
        return;
      end
      all = reach();
      foreach (all[i]) begin
        all[i].applied[slot] = 1'b0;
      end
      pending[slot].used = 1'b0;
      set_states(all);
    endfunction

    function void maybe_all();
      for (int k = 0; k < PENDING_SLOTS; k++) begin
        if (pending[k].used) begin
          maybe(pending[k].id);
        end
      end
    endfunction

    // Values a read may return now. Writes of the reading source that
    // were accepted before the read must be in it.
    function allowed_queue_t allowed(int source, int read_id);
      logic [PENDING_SLOTS-1:0] must;
      state_queue_t             all;
      allowed_queue_t           values;
      allowed_value_t           value;
      bit                       found;
      must = '0;
      for (int k = 0; k < PENDING_SLOTS; k++) begin
        if (pending[k].used && source != SOURCE_NONE && pending[k].source == source
            && pending[k].id < read_id) begin
          must[k] = 1'b1;
        end
      end
      all = reach();
      foreach (all[i]) begin
        if ((all[i].applied & must) == must) begin
          value.known = all[i].known;
          value.value = all[i].value;
          found = 1'b0;
          foreach (values[j]) begin
            if (values[j] == value) begin
              found = 1'b1;
            end
          end
          if (!found) begin
            values.push_back(value);
          end
        end
      end
      return values;
    endfunction

    // A quiet word read back: keep the states that agree and learn
    // the bytes that were never written
    function void observe(logic [63:0] observed);
      state_queue_t next;
      allowed_value_t probe;
      if (has_pending() || $isunknown(observed)) begin
        return;
      end
      foreach (states[i]) begin
        probe.known = states[i].known;
        probe.value = states[i].value;
        if (value_matches(probe, observed)) begin
          next.push_back(states[i]);
          next[next.size()-1].value = observed;
          next[next.size()-1].known = 8'hFF;
        end
      end
      if (next.size() > 0) begin
        set_states(next);
      end
    endfunction
  endclass

  // One accepted write: an AXI beat, a response beat or a core write
  class ref_write;
    int id;
    int source;
    int edge_index;
    int words[$];
  endclass

  class ref_memory;
    ref_word  words[int];
    ref_write writes[int];
    bit       known_zero;
    int       next_id;
    bit       overflow;

    function new();
      known_zero = 1'b0;
      next_id    = 1;
      overflow   = 1'b0;
    endfunction

    function int new_id();
      next_id++;
      return next_id;
    endfunction

    function ref_word word(int index);
      if (!words.exists(index)) begin
        words[index] = new(known_zero);
      end
      return words[index];
    endfunction

    function void add_write(int id, int source, int edge_index, int index, logic [63:0] data, logic [7:0] strobe);
      ref_word target;
      if (strobe == 8'h00) begin
        return;
      end
      if (!writes.exists(id)) begin
        writes[id] = new();
        writes[id].id         = id;
        writes[id].source     = source;
        writes[id].edge_index = edge_index;
      end
      writes[id].words.push_back(index);
      target = word(index);
      target.add(id, source, data, strobe);
      overflow |= target.overflow;
    endfunction

    function void confirm(int id);
      ref_write entry;
      if (!writes.exists(id)) begin
        return;
      end
      entry = writes[id];
      foreach (entry.words[i]) begin
        words[entry.words[i]].confirm(id);
        overflow |= words[entry.words[i]].overflow;
      end
      writes.delete(id);
    endfunction

    function void maybe(int id);
      ref_write entry;
      if (!writes.exists(id)) begin
        return;
      end
      entry = writes[id];
      foreach (entry.words[i]) begin
        words[entry.words[i]].maybe(id);
        overflow |= words[entry.words[i]].overflow;
      end
      writes.delete(id);
    endfunction

    // Fence: every write accepted before the edge has landed
    function void confirm_before(int edge_index);
      int ids[$];
      foreach (writes[id]) begin
        if (writes[id].edge_index < edge_index) begin
          ids.push_back(id);
        end
      end
      foreach (ids[i]) begin
        confirm(ids[i]);
      end
    endfunction

    function void confirm_source_before(int source, int edge_index);
      int ids[$];
      foreach (writes[id]) begin
        if (writes[id].source == source && writes[id].edge_index < edge_index) begin
          ids.push_back(id);
        end
      end
      foreach (ids[i]) begin
        confirm(ids[i]);
      end
    endfunction

    // Core reset: buffered writes may be lost, the SRAM keeps its words
    function void maybe_all();
      int ids[$];
      foreach (writes[id]) begin
        ids.push_back(id);
      end
      foreach (ids[i]) begin
        maybe(ids[i]);
      end
    endfunction

    function int pending_count();
      return writes.num();
    endfunction

    // Power cycle: the SRAM contents are gone
    function void forget();
      words.delete();
      writes.delete();
      known_zero = 1'b0;
    endfunction

    // BIST leaves every bank holding zeros
    function void all_zero();
      words.delete();
      writes.delete();
      known_zero = 1'b1;
    endfunction

    function allowed_queue_t allowed(int index, int source, int read_id);
      return word(index).allowed(source, read_id);
    endfunction

    // Same-port order: a read proves that earlier writes of its port landed
    function void confirm_word_source(int index, int source, int read_id);
      int ids[$];
      ref_word target;
      target = word(index);
      for (int k = 0; k < PENDING_SLOTS; k++) begin
        if (target.pending[k].used && target.pending[k].source == source
            && target.pending[k].id < read_id) begin
          ids.push_back(target.pending[k].id);
        end
      end
      foreach (ids[i]) begin
        confirm(ids[i]);
      end
    endfunction

    function int version(int index);
      return word(index).version;
    endfunction

    // A returned word is right if it was allowed when the read was
    // accepted or is allowed now
    function bit check(int index, logic [63:0] observed, allowed_queue_t at_accept,
                       int source, int read_id, int accept_version);
      allowed_queue_t now_values;
      bit             good;
      good = 1'b0;
      foreach (at_accept[i]) begin
        good |= value_matches(at_accept[i], observed);
      end
      if (!good) begin
        now_values = allowed(index, source, read_id);
        foreach (now_values[i]) begin
          good |= value_matches(now_values[i], observed);
        end
      end
      if (good && version(index) == accept_version) begin
        word(index).observe(observed);
      end
      overflow |= word(index).overflow;
      return good;
    endfunction

    function string describe(int index);
      string text;
      allowed_queue_t values;
      values = allowed(index, SOURCE_NONE, 0);
      text = "";
      foreach (values[i]) begin
        text = {text, $sformatf(" %016h/%02h", values[i].value, values[i].known)};
      end
      return text;
    endfunction
  endclass

  // ===================================================================
  // Ordering, responses and error rules
  // ===================================================================

  typedef enum int {
    EXPECT_OKAY,
    EXPECT_ERROR,
    EXPECT_EITHER
  } expect_e;

  function automatic string expect_name(expect_e value);
    case (value)
      EXPECT_OKAY:  return "OKAY";
      EXPECT_ERROR: return "error";
      default:      return "either";
    endcase
  endfunction

  class ref_write_burst;
    int          axi_id;
    logic [15:0] address;
    logic [7:0]  length;
    logic [1:0]  burst;
    logic [2:0]  size;
    bit          supported;
    expect_e     expected;
    int          beats_taken;
    int          beat_ids[$];
    int          accept_edge;
    int          last_beat_edge;
  endclass

  class ref_read_burst;
    int             axi_id;
    logic [15:0]    address;
    logic [7:0]     length;
    logic [1:0]     burst;
    logic [2:0]     size;
    bit             supported;
    expect_e        expected;
    int             beats_returned;
    int             accept_edge;
    int             read_id;
    bit             data_unchecked;
    allowed_queue_t allowed_words[$];
    int             versions[$];
  endclass

  class ref_tag;
    bit      open;
    bit      last_taken;
    expect_e expected;
    int      beats;
    int      beat_ids[$];
    int      first_edge;
    int      last_edge;
  endclass

  class ref_core_read;
    int             accept_edge;
    int             word_index;
    int             read_id;
    int             bound;
    allowed_queue_t allowed_words;
    int             version;
  endclass

  class gateway_model;
    ref_memory      memory;
    ref_write_burst write_bursts[$];
    ref_read_burst  read_bursts[$];
    ref_tag         tags[TAGS];
    ref_core_read   core_reads[CORE_PORTS][$];

    bit  fence_open;
    int  fence_edge;

    // Sticky AXI_ERR bits that traffic must have set
    logic [31:0] axi_err_set;

    // Figures and statistics
    int  errors;
    string first_error;
    int  core_latency_max;
    int  core_latency_count;
    int  remote_latency_max;
    int  remote_latency_count;
    int  fence_wait_max;
    int  b_wait_max;
    int  completions;
    int  b_count;
    int  b_error_count;
    int  r_bursts_done;
    int  r_error_bursts;
    int  core_responses;
    int  done_error_count;

    function new();
      memory = new();
      foreach (tags[t]) begin
        tags[t] = new();
      end
      fence_open  = 1'b0;
      axi_err_set = '0;
      errors      = 0;
      first_error = "";
      clear_statistics();
    endfunction

    function void clear_statistics();
      core_latency_max     = 0;
      core_latency_count   = 0;
      remote_latency_max   = 0;
      remote_latency_count = 0;
      fence_wait_max       = 0;
      b_wait_max           = 0;
      completions          = 0;
      b_count              = 0;
      b_error_count        = 0;
      r_bursts_done        = 0;
      r_error_bursts       = 0;
      core_responses       = 0;
      done_error_count     = 0;
    endfunction

    function void fail(string text);
      errors++;
      if (errors == 1) begin
        first_error = text;
      end
      if (errors <= 25) begin
        $display("ERROR %0t: %s", $time, text);
      end
    endfunction

    function void check_capacity();
      if (memory.overflow) begin
        fail("scoreboard capacity exceeded: too many unconfirmed writes on one word");
        memory.overflow = 1'b0;
      end
    endfunction

    function bit response_allowed(expect_e expected, bit is_error, logic [1:0] response);
      if (response != RESP_OKAY && response != RESP_SLVERR) begin
        return 1'b0;
      end
      if (expected == EXPECT_OKAY) begin
        return response == RESP_OKAY;
      end
      if (expected == EXPECT_ERROR) begin
        return response == RESP_SLVERR;
      end
      return 1'b1;
    endfunction

    // -----------------------------------------------------------------
    // AXI writes
    // -----------------------------------------------------------------

    function int open_writes();
      return write_bursts.size();
    endfunction

    function bit w_owed();
      foreach (write_bursts[i]) begin
        if (write_bursts[i].beats_taken <= int'(write_bursts[i].length)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void aw_accepted(int edge_index, int axi_id, logic [15:0] address, logic [7:0] length,
                              logic [2:0] size, logic [1:0] burst, expect_e expected);
      ref_write_burst entry;
      if (write_bursts.size() >= WR_BURSTS) begin
        fail($sformatf("AW accepted with %0d write bursts already in flight", write_bursts.size()));
      end
      entry = new();
      entry.axi_id      = axi_id;
      entry.address     = address;
      entry.length      = length;
      entry.burst       = burst;
      entry.size        = size;
      entry.supported   = burst_supported(burst, size, length);
      entry.expected    = entry.supported ? expected : EXPECT_ERROR;
      entry.beats_taken = 0;
      entry.accept_edge = edge_index;
      if (!entry.supported) begin
        axi_err_set |= AXI_ERR_BURST;
      end
      write_bursts.push_back(entry);
    endfunction

    function void w_accepted(int edge_index, logic [511:0] data, logic [63:0] strobe, logic last);
      ref_write_burst owner;
      int             line;
      int             id;
      bit             final_beat;
      owner = null;
      foreach (write_bursts[i]) begin
        if (owner == null && write_bursts[i].beats_taken <= int'(write_bursts[i].length)) begin
          owner = write_bursts[i];
        end
      end
      if (owner == null) begin
        fail("W beat accepted without an accepted AW that owes beats");
        return;
      end
      final_beat = owner.beats_taken == int'(owner.length);
      if (last !== final_beat) begin
        axi_err_set |= AXI_ERR_WLAST;
      end
      if (owner.expected != EXPECT_ERROR) begin
        line = burst_line(owner.address, owner.length, owner.burst, owner.beats_taken);
        id   = memory.new_id();
        for (int s = 0; s < SLICES; s++) begin
          memory.add_write(id, SOURCE_AXI, edge_index, word_of_lane(line, s), data[64*s +: 64], strobe[8*s +: 8]);
        end
        owner.beat_ids.push_back(id);
        check_capacity();
      end
      owner.beats_taken++;
      if (final_beat) begin
        owner.last_beat_edge = edge_index;
      end
    endfunction

    function void b_accepted(int edge_index, int axi_id, logic [1:0] response);
      ref_write_burst entry;
      if (write_bursts.size() == 0) begin
        fail($sformatf("B (ID %0d) with no write burst in flight", axi_id));
        return;
      end
      entry = write_bursts.pop_front();
      if (entry.beats_taken <= int'(entry.length)) begin
        fail($sformatf("B (ID %0d) after %0d of %0d W beats", axi_id, entry.beats_taken, entry.length + 1));
      end
      if (axi_id != entry.axi_id) begin
        fail($sformatf("B has ID %0d, the oldest write burst has ID %0d (AW order)", axi_id, entry.axi_id));
      end
      if (!response_allowed(entry.expected, 1'b1, response)) begin
        fail($sformatf("B (ID %0d, address %04h, burst %0d, size %0d, length %0d) has response %0d, expected %s",
                       axi_id, entry.address, entry.burst, entry.size, entry.length + 1, response,
                       expect_name(entry.expected)));
      end
      foreach (entry.beat_ids[i]) begin
        if (response == RESP_OKAY) begin
          memory.confirm(entry.beat_ids[i]);
        end else begin
          memory.maybe(entry.beat_ids[i]);
        end
      end
      b_count++;
      if (response != RESP_OKAY) begin
        b_error_count++;
      end
      if (entry.beats_taken > int'(entry.length) && edge_index - entry.last_beat_edge > b_wait_max) begin
        b_wait_max = edge_index - entry.last_beat_edge;
      end
      check_capacity();
    endfunction

    // -----------------------------------------------------------------
    // AXI reads
    // -----------------------------------------------------------------

    function int open_reads();
      return read_bursts.size();
    endfunction

    function void ar_accepted(int edge_index, int axi_id, logic [15:0] address, logic [7:0] length,
                              logic [2:0] size, logic [1:0] burst, expect_e expected);
      ref_read_burst entry;
      int            line;
      int            index;
      if (read_bursts.size() >= RD_BURSTS) begin
        fail($sformatf("AR accepted with %0d read bursts already in flight", read_bursts.size()));
      end
      entry = new();
      entry.axi_id         = axi_id;
      entry.address        = address;
      entry.length         = length;
      entry.burst          = burst;
      entry.size           = size;
      entry.supported      = burst_supported(burst, size, length);
      entry.expected       = entry.supported ? expected : EXPECT_ERROR;
      entry.beats_returned = 0;
      entry.accept_edge    = edge_index;
      entry.read_id        = memory.new_id();
      entry.data_unchecked = 1'b0;
      if (!entry.supported) begin
        axi_err_set |= AXI_ERR_BURST;
      end else if (entry.expected != EXPECT_ERROR) begin
        for (int beat = 0; beat <= int'(length); beat++) begin
          line = burst_line(address, length, burst, beat);
          for (int s = 0; s < SLICES; s++) begin
            index = word_of_lane(line, s);
            entry.allowed_words.push_back(memory.allowed(index, SOURCE_NONE, entry.read_id));
            entry.versions.push_back(memory.version(index));
          end
        end
      end
      read_bursts.push_back(entry);
      check_capacity();
    endfunction

    function void r_accepted(int edge_index, int axi_id, logic [511:0] data, logic [1:0] response, logic last);
      ref_read_burst entry;
      int            beat;
      int            line;
      int            index;
      bit            final_beat;
      if (read_bursts.size() == 0) begin
        fail($sformatf("R beat (ID %0d) with no read burst in flight", axi_id));
        return;
      end
      entry      = read_bursts[0];
      beat       = entry.beats_returned;
      final_beat = beat == int'(entry.length);
      if (beat == 0) begin
        if (edge_index - entry.accept_edge - 1 > remote_latency_max) begin
          remote_latency_max = edge_index - entry.accept_edge - 1;
        end
        remote_latency_count++;
      end
      if (axi_id != entry.axi_id) begin
        fail($sformatf("R beat has ID %0d, the oldest read burst has ID %0d (AR order)", axi_id, entry.axi_id));
      end
      if (last !== final_beat) begin
        fail($sformatf("R beat %0d of %0d (ID %0d) has RLAST %b", beat + 1, entry.length + 1, axi_id, last));
      end
      if (!response_allowed(entry.expected, 1'b1, response)) begin
        fail($sformatf("R beat %0d (ID %0d, address %04h, burst %0d, size %0d, length %0d) has response %0d, expected %s",
                       beat + 1, axi_id, entry.address, entry.burst, entry.size, entry.length + 1, response,
                       expect_name(entry.expected)));
      end
      if (!entry.supported) begin
        if (data !== '0) begin
          fail($sformatf("R beat of an unsupported burst (ID %0d) carries data", axi_id));
        end
      end else if (response == RESP_OKAY && entry.expected != EXPECT_ERROR && !entry.data_unchecked) begin
        line = burst_line(entry.address, entry.length, entry.burst, beat);
        for (int s = 0; s < SLICES; s++) begin
          index = word_of_lane(line, s);
          if (!memory.check(index, data[64*s +: 64], entry.allowed_words[beat * SLICES + s], SOURCE_NONE,
                            entry.read_id, entry.versions[beat * SLICES + s])) begin
            fail($sformatf("R beat %0d (ID %0d) line %03h lane %0d returned %016h, allowed:%s",
                           beat + 1, axi_id, line, s, data[64*s +: 64], memory.describe(index)));
          end
        end
      end
      entry.beats_returned++;
      if (final_beat) begin
        void'(read_bursts.pop_front());
        r_bursts_done++;
        if (response != RESP_OKAY) begin
          r_error_bursts++;
        end
      end
    endfunction

    // -----------------------------------------------------------------
    // Response stream
    // -----------------------------------------------------------------

    function int open_tags();
      int count;
      count = 0;
      foreach (tags[t]) begin
        count += tags[t].open;
      end
      return count;
    endfunction

    function void rsp_accepted(int edge_index, int line, logic [511:0] data, logic [63:0] strobe,
                               int tag, logic last, expect_e expected);
      ref_tag entry;
      int     id;
      entry = tags[tag];
      if (entry.open && entry.last_taken) begin
        fail($sformatf("bench: tag %0d reused before its completion", tag));
      end
      if (!entry.open) begin
        entry.open       = 1'b1;
        entry.last_taken = 1'b0;
        entry.expected   = expected;
        entry.beats      = 0;
        entry.first_edge = edge_index;
        entry.beat_ids.delete();
      end
      if (entry.expected != EXPECT_ERROR) begin
        id = memory.new_id();
        for (int s = 0; s < SLICES; s++) begin
          memory.add_write(id, SOURCE_STREAM, edge_index, word_of_lane(line, s), data[64*s +: 64], strobe[8*s +: 8]);
        end
        entry.beat_ids.push_back(id);
        check_capacity();
      end
      entry.beats++;
      if (last) begin
        entry.last_taken = 1'b1;
        entry.last_edge  = edge_index;
      end
    endfunction

    function void done_accepted(int edge_index, int tag, logic error);
      ref_tag entry;
      entry = tags[tag];
      if (!entry.open || !entry.last_taken) begin
        fail($sformatf("completion of tag %0d before its last beat was accepted", tag));
        return;
      end
      if ((entry.expected == EXPECT_OKAY && error !== 1'b0)
          || (entry.expected == EXPECT_ERROR && error !== 1'b1)
          || $isunknown(error)) begin
        fail($sformatf("completion of tag %0d has rsp_done_err %b, expected %s", tag, error,
                       expect_name(entry.expected)));
      end
      foreach (entry.beat_ids[i]) begin
        if (error === 1'b0) begin
          memory.confirm(entry.beat_ids[i]);
        end else begin
          memory.maybe(entry.beat_ids[i]);
        end
      end
      entry.open = 1'b0;
      completions++;
      if (error !== 1'b0) begin
        done_error_count++;
      end
      check_capacity();
    endfunction

    // -----------------------------------------------------------------
    // Core ports
    // -----------------------------------------------------------------

    function int core_reads_open(int port);
      return core_reads[port].size();
    endfunction

    function void core_accepted(int edge_index, int port, logic write_enable, logic [9:0] address,
                                logic [63:0] data, logic [7:0] enables, int bound);
      ref_core_read entry;
      int           index;
      index = word_of_core(port, address);
      if (write_enable) begin
        memory.add_write(memory.new_id(), SOURCE_CORE + port, edge_index, index, data, enables);
        check_capacity();
      end else begin
        entry = new();
        entry.accept_edge   = edge_index;
        entry.word_index    = index;
        entry.read_id       = memory.new_id();
        entry.bound         = bound;
        entry.allowed_words = memory.allowed(index, SOURCE_CORE + port, entry.read_id);
        entry.version       = memory.version(index);
        core_reads[port].push_back(entry);
      end
    endfunction

    function void core_response(int edge_index, int port, logic [63:0] data);
      ref_core_read entry;
      int           latency;
      if (core_reads[port].size() == 0) begin
        fail($sformatf("core_rsp_valid on port %0d with no read outstanding", port));
        return;
      end
      entry   = core_reads[port].pop_front();
      latency = edge_index - entry.accept_edge - 1;
      core_responses++;
      core_latency_count++;
      if (latency > core_latency_max) begin
        core_latency_max = latency;
      end
      if (latency > entry.bound) begin
        fail($sformatf("core port %0d read of word %04h took %0d cycles, bound %0d", port, entry.word_index,
                       latency, entry.bound));
      end
      if (!memory.check(entry.word_index, data, entry.allowed_words, SOURCE_CORE + port, entry.read_id,
                        entry.version)) begin
        fail($sformatf("core port %0d read of word %04h (line %03h lane %0d) returned %016h, allowed:%s", port,
                       entry.word_index, entry.word_index / SLICES, entry.word_index % SLICES, data,
                       memory.describe(entry.word_index)));
      end
      memory.confirm_word_source(entry.word_index, SOURCE_CORE + port, entry.read_id);
      check_capacity();
    endfunction

    // -----------------------------------------------------------------
    // Fence
    // -----------------------------------------------------------------

    function void fence_raised(int edge_index);
      fence_open = 1'b1;
      fence_edge = edge_index;
    endfunction

    // A fence acknowledged by an isolated gateway confirms nothing
    function void fence_acked(int edge_index, bit writes_landed);
      if (!fence_open) begin
        fail("fence_ack without an open fence");
        return;
      end
      if (writes_landed) begin
        memory.confirm_before(fence_edge);
      end
      if (edge_index - fence_edge > fence_wait_max) begin
        fence_wait_max = edge_index - fence_edge;
      end
      fence_open = 1'b0;
      check_capacity();
    endfunction

    // -----------------------------------------------------------------
    // Power and reset
    // -----------------------------------------------------------------

    // Loss of power-good: open work may end with errors
    function void power_fault();
      foreach (write_bursts[i]) begin
        if (write_bursts[i].expected == EXPECT_OKAY) begin
          write_bursts[i].expected = EXPECT_EITHER;
        end
      end
      // Beats gathered while the slice outputs were unknown carry no data
      foreach (read_bursts[i]) begin
        if (read_bursts[i].expected == EXPECT_OKAY) begin
          read_bursts[i].expected = EXPECT_EITHER;
        end
        read_bursts[i].data_unchecked = 1'b1;
      end
      foreach (tags[t]) begin
        if (tags[t].open && tags[t].expected == EXPECT_OKAY) begin
          tags[t].expected = EXPECT_EITHER;
        end
      end
    endfunction

    function void power_off();
      memory.forget();
    endfunction

    // Core reset: everything in flight is lost, the SRAM keeps its words
    function void core_reset();
      write_bursts.delete();
      read_bursts.delete();
      foreach (tags[t]) begin
        tags[t].open = 1'b0;
      end
      foreach (core_reads[p]) begin
        core_reads[p].delete();
      end
      fence_open = 1'b0;
      memory.maybe_all();
      check_capacity();
    endfunction

    function bit idle();
      bit reads_idle;
      reads_idle = 1'b1;
      foreach (core_reads[p]) begin
        reads_idle &= core_reads[p].size() == 0;
      end
      return write_bursts.size() == 0 && read_bursts.size() == 0 && open_tags() == 0 && reads_idle
             && !fence_open;
    endfunction

    function string open_work();
      int reads;
      reads = 0;
      foreach (core_reads[p]) begin
        reads += core_reads[p].size();
      end
      return $sformatf("%0d write bursts, %0d read bursts, %0d tags, %0d core reads, fence %0b",
                       write_bursts.size(), read_bursts.size(), open_tags(), reads, fence_open);
    endfunction
  endclass

endpackage
