-- ============================================================================
-- ordering_pipe.m : cycle model of the write, read and fence pipeline
-- ============================================================================

-- SCENARIO selects the traffic:
--   0 AXI writes on both banks, W ahead of AW, full and partial core writes
--     on core port 0 of slice 0 to bank 0, fences
--   1 single-beat read stream on bank 0 with concurrent single-beat writes
--     to bank 0, both core ports of slice 0 busy on bank 0 (port 0 partial
--     writes, port 1 reads), fences
-- VARIANT selects a deliberately wrong design:
--   0 as specified
--   1 fixed-priority bank arbiter (core 0, core 1, gateway read, write buffer)
--   2 the top counts a write out of its epoch when it is issued
const
  SCENARIO    : 0;
  VARIANT     : 0;

  SLICES      : 2;
  BANKS       : 2;
  WB_DEPTH    : 2;
  WBURSTS     : 2;
  RBURSTS     : 2;
  MAXLEN      : 2;
  RQ_DEPTH    : 2;
  INGRESS     : 2;
  SKID        : 2;
  COUNT_MAX   : 8;
  FENCE_LIMIT : 8;
  B_LIMIT     : 6;
  CORE_SLICES : 1;

  REQ_CORE0   : 0;
  REQ_CORE1   : 1;
  REQ_READ    : 2;
  REQ_WRITE   : 3;

type
  slice_t   : 0..SLICES-1;
  bank_t    : 0..BANKS-1;
  port_t    : 0..1;
  epoch_t   : 0..1;
  len_t     : 1..MAXLEN;
  beats_t   : 0..MAXLEN;
  beat_t    : 0..MAXLEN-1;
  slot_t    : 0..1;
  credit_t  : 0..WB_DEPTH;
  request_t : 0..3;
  wait_t    : 0..4;

  access_t  : enum { IDLE, READ, WRITE_FULL, WRITE_PARTIAL };
  fence_t   : enum { FENCE_IDLE, FENCE_OPEN, FENCE_ACKED };
  event_t   : enum { NO_EVENT, NEW_AW, NEW_W, LATE_AW, NEW_AR, RAISE_FENCE,
                     CORE_MODE };

  -- ==========================================================================
  -- Records
  -- ==========================================================================

  ingress_t : record
    slot    : slot_t;
    bank    : bank_t;
    epoch   : epoch_t;
    covered : boolean;
  end;

  lane_t : record
    valid   : boolean;
    slot    : slot_t;
    bank    : bank_t;
    covered : boolean;
  end;

  buffer_entry_t : record
    slot    : slot_t;
    covered : boolean;
  end;

  landing_entry_t : record
    slot  : slot_t;
    epoch : epoch_t;
  end;

  write_burst_t : record
    len      : len_t;
    bank     : bank_t;
    accepted : beats_t;
    landed   : beats_t;
  end;

  read_burst_t : record
    len      : len_t;
    bank     : bank_t;
    issued   : beats_t;
    returned : beats_t;
  end;

  ticket_t : record
    slot : slot_t;
    beat : beat_t;
    bank : bank_t;
  end;

  core_entry_t : record
    access  : access_t;
    bank    : bank_t;
    epoch   : epoch_t;
    covered : boolean;
  end;

  rmw_t : record
    valid   : boolean;
    source  : request_t;
    slot    : slot_t;
    epoch   : epoch_t;
    covered : boolean;
  end;

  master_write_t : record
    len     : len_t;
    bank    : bank_t;
    aw_sent : boolean;
    w_sent  : beats_t;
  end;

  r_beat_t : record
    slot : slot_t;
    beat : beat_t;
    last : boolean;
  end;

  report_t : record
    epoch : epoch_t;
    zero  : boolean;
  end;

var
  -- ==========================================================================
  -- Environment
  -- ==========================================================================
  master_writes      : array [0..WBURSTS-1] of master_write_t;
  master_write_count : 0..WBURSTS;
  aw_valid           : boolean;
  aw_len             : len_t;
  aw_bank            : bank_t;
  w_valid            : boolean;
  ar_valid           : boolean;
  ar_len             : len_t;
  ar_bank            : bank_t;
  master_reads       : 0..RBURSTS;
  fence_req          : boolean;
  core_mode          : array [slice_t] of array [port_t] of access_t;
  core_bank          : array [slice_t] of array [port_t] of bank_t;

  -- ==========================================================================
  -- Top
  -- ==========================================================================
  write_bursts   : array [slot_t] of write_burst_t;
  write_head     : slot_t;
  write_count    : 0..WBURSTS;
  w_ingress      : array [0..INGRESS-1] of ingress_t;
  ingress_count  : 0..INGRESS;
  credits        : array [slice_t] of array [bank_t] of credit_t;
  returned       : array [slice_t] of array [bank_t] of credit_t;
  landing        : array [bank_t] of array [0..WB_DEPTH-1] of landing_entry_t;
  landing_count  : array [bank_t] of 0..WB_DEPTH;

  read_bursts    : array [slot_t] of read_burst_t;
  read_head      : slot_t;
  read_count     : 0..RBURSTS;
  read_credits   : array [slice_t] of 0..RQ_DEPTH;
  r_skid         : array [0..1] of r_beat_t;
  r_skid_count   : 0..2;

  epoch          : epoch_t;
  fence_state    : fence_t;
  fence_ack      : boolean;
  fence_age      : 0..FENCE_LIMIT;
  b_age          : 0..B_LIMIT;
  epoch_count    : array [epoch_t] of 0..COUNT_MAX;

  -- ==========================================================================
  -- Slices
  -- ==========================================================================
  lane           : array [slice_t] of lane_t;
  write_buffer   : array [slice_t] of array [bank_t] of array [0..WB_DEPTH-1] of buffer_entry_t;
  buffer_count   : array [slice_t] of array [bank_t] of 0..WB_DEPTH;
  credit_return  : array [slice_t] of array [bank_t] of boolean;
  read_commands  : array [slice_t] of array [0..RQ_DEPTH-1] of ticket_t;
  command_count  : array [slice_t] of 0..RQ_DEPTH;
  read_returns   : array [slice_t] of array [0..RQ_DEPTH-1] of ticket_t;
  return_count   : array [slice_t] of 0..RQ_DEPTH;
  core_skid      : array [slice_t] of array [port_t] of array [0..SKID-1] of core_entry_t;
  skid_count     : array [slice_t] of array [port_t] of 0..SKID;
  core_count     : array [slice_t] of array [epoch_t] of 0..COUNT_MAX;
  epoch_stage    : array [slice_t] of epoch_t;
  seen_epoch     : array [slice_t] of epoch_t;
  report         : array [slice_t] of report_t;
  round_robin    : array [slice_t] of array [bank_t] of request_t;
  rmw            : array [slice_t] of array [bank_t] of rmw_t;
  waited         : array [slice_t] of array [bank_t] of array [request_t] of wait_t;

-- ============================================================================
-- Procedures
-- ============================================================================

function slot_after(base : slot_t; offset : 0..1) : slot_t;
begin
  return (base + offset) % 2;
end;

function bank_after(base : bank_t; offset : beats_t) : bank_t;
begin
  return (base + offset) % BANKS;
end;

function oldest_open_write() : 0..2;
begin
  for i := 0 to WBURSTS - 1 do
    if i < write_count then
      if write_bursts[slot_after(write_head, i)].accepted
         < write_bursts[slot_after(write_head, i)].len then
        return slot_after(write_head, i);
      end;
    end;
  end;
  return 2;
end;

function oldest_unissued_read() : 0..2;
begin
  for i := 0 to RBURSTS - 1 do
    if i < read_count then
      if read_bursts[slot_after(read_head, i)].issued
         < read_bursts[slot_after(read_head, i)].len then
        return slot_after(read_head, i);
      end;
    end;
  end;
  return 2;
end;

function burst_pending(slot : slot_t) : boolean;
begin
  for i := 0 to INGRESS - 1 do
    if i < ingress_count then
      if w_ingress[i].slot = slot then return true; end;
    end;
  end;
  for s : slice_t do
    if lane[s].valid & lane[s].slot = slot then return true; end;
    for b : bank_t do
      if rmw[s][b].valid & rmw[s][b].source = REQ_WRITE & rmw[s][b].slot = slot then
        return true;
      end;
      for i := 0 to WB_DEPTH - 1 do
        if i < buffer_count[s][b] then
          if write_buffer[s][b][i].slot = slot then return true; end;
        end;
      end;
    end;
  end;
  return false;
end;

function covered_pending() : boolean;
begin
  for i := 0 to INGRESS - 1 do
    if i < ingress_count then
      if w_ingress[i].covered then return true; end;
    end;
  end;
  for s : slice_t do
    if lane[s].valid & lane[s].covered then return true; end;
    for p : port_t do
      for i := 0 to SKID - 1 do
        if i < skid_count[s][p] then
          if core_skid[s][p][i].access != READ then
            if core_skid[s][p][i].covered then return true; end;
          end;
        end;
      end;
    end;
    for b : bank_t do
      if rmw[s][b].valid & rmw[s][b].covered then return true; end;
      for i := 0 to WB_DEPTH - 1 do
        if i < buffer_count[s][b] then
          if write_buffer[s][b][i].covered then return true; end;
        end;
      end;
    end;
  end;
  return false;
end;

function requesting(s : slice_t; b : bank_t; r : request_t) : boolean;
begin
  switch r
    case REQ_CORE0, REQ_CORE1:
      return skid_count[s][r] > 0 & core_skid[s][r][0].bank = b;
    case REQ_READ:
      return command_count[s] > 0 & read_commands[s][0].bank = b;
    else
      return buffer_count[s][b] > 0;
  end;
end;

procedure pop_core(s : slice_t; p : port_t);
begin
  for i := 0 to SKID - 2 do
    if i + 1 < skid_count[s][p] then
      core_skid[s][p][i] := core_skid[s][p][i+1];
    end;
  end;
  undefine core_skid[s][p][skid_count[s][p] - 1];
  skid_count[s][p] := skid_count[s][p] - 1;
end;

procedure pop_buffer(s : slice_t; b : bank_t);
begin
  for i := 0 to WB_DEPTH - 2 do
    if i + 1 < buffer_count[s][b] then
      write_buffer[s][b][i] := write_buffer[s][b][i+1];
    end;
  end;
  undefine write_buffer[s][b][buffer_count[s][b] - 1];
  buffer_count[s][b] := buffer_count[s][b] - 1;
end;

procedure land_head(b : bank_t);
var entry : landing_entry_t;
begin
  entry := landing[b][0];
  for i := 0 to WB_DEPTH - 2 do
    if i + 1 < landing_count[b] then
      landing[b][i] := landing[b][i+1];
    end;
  end;
  undefine landing[b][landing_count[b] - 1];
  landing_count[b] := landing_count[b] - 1;
  for s : slice_t do
    returned[s][b] := returned[s][b] - 1;
  end;
  if VARIANT != 2 then
    epoch_count[entry.epoch] := epoch_count[entry.epoch] - 1;
  end;
  write_bursts[entry.slot].landed := write_bursts[entry.slot].landed + 1;
end;

-- ============================================================================
-- Bank controller, one cycle
-- ============================================================================

-- The second cycle of a read-modify-write owns the bank, so the arbiter
-- grants nobody in it
procedure bank_cycle(s : slice_t; b : bank_t; var returns : boolean;
                     var read_done : boolean);
var winner  : 0..4;
    r       : request_t;
    watched : boolean;
begin
  -- waits are counted on the one bank that has all four requesters
  watched := SCENARIO = 1 & s = 0 & b = 0;
  returns := false;
  read_done := false;

  if rmw[s][b].valid then
    if rmw[s][b].source = REQ_WRITE then
      returns := true;
    else
      core_count[s][rmw[s][b].epoch] := core_count[s][rmw[s][b].epoch] - 1;
    end;
    undefine rmw[s][b];
    rmw[s][b].valid := false;
    return;
  end;

  winner := 4;
  for i := 0 to 3 do
    if VARIANT = 1 then
      r := i;
    else
      r := (round_robin[s][b] + i) % 4;
    end;
    if winner = 4 & requesting(s, b, r) then
      winner := r;
    end;
  end;
  if winner = 4 then
    return;
  end;

  for x : request_t do
    if watched & x != winner & requesting(s, b, x) then
      if waited[s][b][x] = 3 then
        error "a requester waited more than three grants";
      end;
      waited[s][b][x] := waited[s][b][x] + 1;
    end;
  end;
  if watched then
    waited[s][b][winner] := 0;
  end;
  round_robin[s][b] := (winner + 1) % 4;

  switch winner
    case REQ_CORE0, REQ_CORE1:
      switch core_skid[s][winner][0].access
        case WRITE_FULL:
          core_count[s][core_skid[s][winner][0].epoch] :=
            core_count[s][core_skid[s][winner][0].epoch] - 1;
        case WRITE_PARTIAL:
          rmw[s][b].valid := true;
          rmw[s][b].source := winner;
          rmw[s][b].epoch := core_skid[s][winner][0].epoch;
          rmw[s][b].covered := core_skid[s][winner][0].covered;
      else
      end;
      pop_core(s, winner);
    case REQ_READ:
      read_done := true;
    else
      returns := true;
      pop_buffer(s, b);
  end;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate
begin
  undefine master_writes;
  master_write_count := 0;
  aw_valid := false;
  undefine aw_len;
  undefine aw_bank;
  w_valid := false;
  ar_valid := false;
  undefine ar_len;
  undefine ar_bank;
  master_reads := 0;
  fence_req := false;
  for s : slice_t do
    for p : port_t do
      core_mode[s][p] := IDLE;
      undefine core_bank[s][p];
    end;
  end;

  undefine write_bursts;
  write_head := 0;
  write_count := 0;
  undefine w_ingress;
  ingress_count := 0;
  undefine landing;
  for b : bank_t do
    landing_count[b] := 0;
  end;
  undefine read_bursts;
  read_head := 0;
  read_count := 0;
  undefine r_skid;
  r_skid_count := 0;

  epoch := 0;
  fence_state := FENCE_IDLE;
  fence_ack := false;
  fence_age := 0;
  b_age := 0;
  epoch_count[0] := 0;
  epoch_count[1] := 0;

  undefine write_buffer;
  undefine read_commands;
  undefine read_returns;
  undefine core_skid;
  for s : slice_t do
    undefine lane[s];
    lane[s].valid := false;
    read_credits[s] := RQ_DEPTH;
    command_count[s] := 0;
    return_count[s] := 0;
    core_count[s][0] := 0;
    core_count[s][1] := 0;
    epoch_stage[s] := 0;
    seen_epoch[s] := 0;
    report[s].epoch := 0;
    report[s].zero := true;
    for p : port_t do
      skid_count[s][p] := 0;
    end;
    for b : bank_t do
      credits[s][b] := WB_DEPTH;
      returned[s][b] := 0;
      buffer_count[s][b] := 0;
      credit_return[s][b] := false;
      round_robin[s][b] := 0;
      undefine rmw[s][b];
      rmw[s][b].valid := false;
      for r : request_t do
        waited[s][b][r] := 0;
      end;
    end;
  end;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

procedure clock(event : event_t; len : len_t; bank : bank_t; slice : slice_t;
                port : port_t; access : access_t);
var slot        : 0..2;
    issued      : lane_t;
    returns     : array [slice_t] of array [bank_t] of boolean;
    read_done   : array [slice_t] of array [bank_t] of boolean;
    w_ready     : boolean;
    aw_ready    : boolean;
    ar_ready    : boolean;
    all_credits : boolean;
    beat        : r_beat_t;
    any_read    : boolean;
    fence_start : boolean;
    cycle_epoch : epoch_t;
begin
  -- registered ready values of this cycle
  w_ready  := ingress_count < INGRESS & oldest_open_write() != 2;
  aw_ready := write_count < WBURSTS;
  ar_ready := read_count < RBURSTS;

  -- --------------------------------------------------------------------------
  -- Responses and fence_ack
  -- --------------------------------------------------------------------------

  if write_count > 0 then
    if write_bursts[write_head].accepted = write_bursts[write_head].len
       & write_bursts[write_head].landed = write_bursts[write_head].len then
      if burst_pending(write_head) then
        error "B sent before every beat of the burst is in the SRAM";
      end;
      if master_write_count = 0 then
        error "B without an outstanding write";
      end;
      if !master_writes[0].aw_sent | master_writes[0].w_sent != master_writes[0].len then
        error "B out of AW order";
      end;
      for i := 0 to WBURSTS - 2 do
        master_writes[i] := master_writes[i+1];
      end;
      undefine master_writes[WBURSTS-1];
      master_write_count := master_write_count - 1;
      undefine write_bursts[write_head];
      write_head := slot_after(write_head, 1);
      write_count := write_count - 1;
      b_age := 0;
    elsif SCENARIO = 0 & write_bursts[write_head].accepted = write_bursts[write_head].len then
      if b_age = B_LIMIT then
        error "B waited too long after the last W beat";
      end;
      b_age := b_age + 1;
    end;
  end;

  if r_skid_count > 0 then
    if master_reads = 0 then
      error "R without an outstanding read";
    end;
    if r_skid[0].last then
      master_reads := master_reads - 1;
    end;
    if r_skid_count = 2 then
      r_skid[0] := r_skid[1];
    end;
    undefine r_skid[r_skid_count - 1];
    r_skid_count := r_skid_count - 1;
  end;

  -- fence_req is held until fence_ack, then dropped
  if fence_ack then
    if !fence_req then
      error "fence_ack without fence_req";
    end;
    fence_req := false;
  end;
  fence_ack := false;
  if fence_state = FENCE_OPEN & epoch_count[1 - epoch] = 0
     & forall s : slice_t do report[s].epoch = epoch & report[s].zero end then
    if covered_pending() then
      error "fence_ack while a write accepted before the fence has not landed";
    end;
    fence_ack := true;
    fence_state := FENCE_ACKED;
    fence_age := 0;
  elsif SCENARIO = 0 & fence_state = FENCE_OPEN then
    if fence_age = FENCE_LIMIT then
      error "fence_ack waited too long";
    end;
    fence_age := fence_age + 1;
  end;

  -- --------------------------------------------------------------------------
  -- Beat issue against write and read credits
  -- --------------------------------------------------------------------------

  undefine issued;
  issued.valid := false;
  if ingress_count > 0 then
    all_credits := forall s : slice_t do credits[s][w_ingress[0].bank] > 0 end;
    if all_credits then
      issued.valid := true;
      issued.slot := w_ingress[0].slot;
      issued.bank := w_ingress[0].bank;
      issued.covered := w_ingress[0].covered;
      for s : slice_t do
        credits[s][issued.bank] := credits[s][issued.bank] - 1;
      end;
      landing[issued.bank][landing_count[issued.bank]].slot := w_ingress[0].slot;
      landing[issued.bank][landing_count[issued.bank]].epoch := w_ingress[0].epoch;
      landing_count[issued.bank] := landing_count[issued.bank] + 1;
      if VARIANT = 2 then
        epoch_count[w_ingress[0].epoch] := epoch_count[w_ingress[0].epoch] - 1;
      end;
      if ingress_count = 2 then
        w_ingress[0] := w_ingress[1];
      end;
      undefine w_ingress[ingress_count - 1];
      ingress_count := ingress_count - 1;
    end;
  end;

  slot := oldest_unissued_read();
  if slot != 2 & forall s : slice_t do read_credits[s] > 0 end then
    for s : slice_t do
      read_credits[s] := read_credits[s] - 1;
      read_commands[s][command_count[s]].slot := slot;
      read_commands[s][command_count[s]].beat := read_bursts[slot].issued;
      read_commands[s][command_count[s]].bank :=
        bank_after(read_bursts[slot].bank, read_bursts[slot].issued);
      command_count[s] := command_count[s] + 1;
    end;
    read_bursts[slot].issued := read_bursts[slot].issued + 1;
  end;

  -- --------------------------------------------------------------------------
  -- Banks
  -- --------------------------------------------------------------------------

  for s : slice_t do
    for b : bank_t do
      bank_cycle(s, b, returns[s][b], read_done[s][b]);
    end;
    any_read := false;
    for b : bank_t do
      if read_done[s][b] then
        any_read := true;
      end;
    end;
    if any_read then
      read_returns[s][return_count[s]] := read_commands[s][0];
      return_count[s] := return_count[s] + 1;
      for i := 0 to RQ_DEPTH - 2 do
        if i + 1 < command_count[s] then
          read_commands[s][i] := read_commands[s][i+1];
        end;
      end;
      undefine read_commands[s][command_count[s] - 1];
      command_count[s] := command_count[s] - 1;
    end;
  end;

  -- --------------------------------------------------------------------------
  -- Lane registers into write buffers, new beat into lanes
  -- --------------------------------------------------------------------------

  for s : slice_t do
    if lane[s].valid then
      if buffer_count[s][lane[s].bank] = WB_DEPTH then
        error "write beat arrives at a full write buffer";
      end;
      write_buffer[s][lane[s].bank][buffer_count[s][lane[s].bank]].slot := lane[s].slot;
      write_buffer[s][lane[s].bank][buffer_count[s][lane[s].bank]].covered := lane[s].covered;
      buffer_count[s][lane[s].bank] := buffer_count[s][lane[s].bank] + 1;
    end;
    lane[s] := issued;
  end;

  -- --------------------------------------------------------------------------
  -- Credit returns, landing
  -- --------------------------------------------------------------------------

  for b : bank_t do
    for s : slice_t do
      if credit_return[s][b] then
        if credits[s][b] = WB_DEPTH then
          error "credit returned to a full counter";
        end;
        credits[s][b] := credits[s][b] + 1;
        returned[s][b] := returned[s][b] + 1;
      end;
      credit_return[s][b] := returns[s][b];
    end;
    if landing_count[b] > 0 & forall s : slice_t do returned[s][b] > 0 end then
      land_head(b);
    end;
  end;

  -- --------------------------------------------------------------------------
  -- Read gather
  -- --------------------------------------------------------------------------

  if r_skid_count < 2 & forall s : slice_t do return_count[s] > 0 end then
    for s : slice_t do
      if read_returns[s][0].slot != read_returns[0][0].slot
         | read_returns[s][0].beat != read_returns[0][0].beat then
        error "slices returned read data out of issue order";
      end;
    end;
    if read_count = 0 | read_returns[0][0].slot != read_head
       | read_returns[0][0].beat != read_bursts[read_head].returned then
      error "read data for a beat that is not next in AR order";
    end;
    for s : slice_t do
      for i := 0 to RQ_DEPTH - 2 do
        if i + 1 < return_count[s] then
          read_returns[s][i] := read_returns[s][i+1];
        end;
      end;
      undefine read_returns[s][return_count[s] - 1];
      return_count[s] := return_count[s] - 1;
      read_credits[s] := read_credits[s] + 1;
    end;
    read_bursts[read_head].returned := read_bursts[read_head].returned + 1;
    beat.slot := read_head;
    beat.beat := read_bursts[read_head].returned - 1;
    beat.last := read_bursts[read_head].returned = read_bursts[read_head].len;
    r_skid[r_skid_count] := beat;
    r_skid_count := r_skid_count + 1;
    if beat.last then
      undefine read_bursts[read_head];
      read_head := slot_after(read_head, 1);
      read_count := read_count - 1;
    end;
  end;

  -- --------------------------------------------------------------------------
  -- Fence epoch switch
  -- --------------------------------------------------------------------------

  -- a write accepted in the first cycle of fence_req is in the new epoch,
  -- so everything pending before the acceptances below is covered
  fence_start := fence_state = FENCE_IDLE & fence_req;
  if fence_state = FENCE_ACKED & !fence_req then
    fence_state := FENCE_IDLE;
  end;
  cycle_epoch := epoch;
  if fence_start then
    cycle_epoch := 1 - epoch;
    if epoch_count[cycle_epoch] != 0 then
      error "epoch reused while the top still counts writes in it";
    end;
    for s : slice_t do
      if core_count[s][cycle_epoch] != 0 then
        error "epoch reused while a slice still counts core writes in it";
      end;
    end;
    for i := 0 to INGRESS - 1 do
      if i < ingress_count then w_ingress[i].covered := true; end;
    end;
    for s : slice_t do
      if lane[s].valid then lane[s].covered := true; end;
      for p : port_t do
        for i := 0 to SKID - 1 do
          if i < skid_count[s][p] then
            if core_skid[s][p][i].access != READ then
              core_skid[s][p][i].covered := true;
            end;
          end;
        end;
      end;
      for b : bank_t do
        if rmw[s][b].valid then rmw[s][b].covered := true; end;
        for i := 0 to WB_DEPTH - 1 do
          if i < buffer_count[s][b] then write_buffer[s][b][i].covered := true; end;
        end;
      end;
    end;
    fence_state := FENCE_OPEN;
  end;

  -- --------------------------------------------------------------------------
  -- Slice epoch, report, core port acceptance
  -- --------------------------------------------------------------------------

  for s : slice_t do
    report[s].epoch := seen_epoch[s];
    report[s].zero := core_count[s][1 - seen_epoch[s]] = 0;
    for p : port_t do
      if core_mode[s][p] != IDLE & skid_count[s][p] < SKID then
        core_skid[s][p][skid_count[s][p]].access := core_mode[s][p];
        core_skid[s][p][skid_count[s][p]].bank := core_bank[s][p];
        if core_mode[s][p] != READ then
          core_skid[s][p][skid_count[s][p]].epoch := seen_epoch[s];
          core_skid[s][p][skid_count[s][p]].covered := false;
          core_count[s][seen_epoch[s]] := core_count[s][seen_epoch[s]] + 1;
        end;
        skid_count[s][p] := skid_count[s][p] + 1;
      end;
    end;
    seen_epoch[s] := epoch_stage[s];
    epoch_stage[s] := cycle_epoch;
  end;
  epoch := cycle_epoch;

  -- --------------------------------------------------------------------------
  -- AXI acceptance
  -- --------------------------------------------------------------------------

  if w_valid & w_ready then
    slot := oldest_open_write();
    w_ingress[ingress_count].slot := slot;
    w_ingress[ingress_count].bank :=
      bank_after(write_bursts[slot].bank, write_bursts[slot].accepted);
    w_ingress[ingress_count].epoch := cycle_epoch;
    w_ingress[ingress_count].covered := false;
    ingress_count := ingress_count + 1;
    write_bursts[slot].accepted := write_bursts[slot].accepted + 1;
    epoch_count[cycle_epoch] := epoch_count[cycle_epoch] + 1;
    w_valid := false;
  end;

  if aw_valid & aw_ready then
    slot := slot_after(write_head, write_count);
    write_bursts[slot].len := aw_len;
    write_bursts[slot].bank := aw_bank;
    write_bursts[slot].accepted := 0;
    write_bursts[slot].landed := 0;
    write_count := write_count + 1;
    aw_valid := false;
    undefine aw_len;
    undefine aw_bank;
  end;

  if ar_valid & ar_ready then
    slot := slot_after(read_head, read_count);
    read_bursts[slot].len := ar_len;
    read_bursts[slot].bank := ar_bank;
    read_bursts[slot].issued := 0;
    read_bursts[slot].returned := 0;
    read_count := read_count + 1;
    ar_valid := false;
    undefine ar_len;
    undefine ar_bank;
  end;

  -- --------------------------------------------------------------------------
  -- Master: the next W beat follows at once, new offers come from the event
  -- --------------------------------------------------------------------------

  if !w_valid then
    for i := 0 to WBURSTS - 1 do
      if !w_valid & i < master_write_count then
        if master_writes[i].w_sent < master_writes[i].len & master_writes[i].w_sent > 0 then
          w_valid := true;
          master_writes[i].w_sent := master_writes[i].w_sent + 1;
        end;
      end;
    end;
  end;

  switch event
    case NEW_AW:
      master_writes[master_write_count].len := len;
      master_writes[master_write_count].bank := bank;
      master_writes[master_write_count].aw_sent := true;
      master_writes[master_write_count].w_sent := 0;
      master_write_count := master_write_count + 1;
      aw_valid := true;
      aw_len := len;
      aw_bank := bank;
    case NEW_W:
      master_writes[master_write_count].len := len;
      master_writes[master_write_count].bank := bank;
      master_writes[master_write_count].aw_sent := false;
      master_writes[master_write_count].w_sent := 1;
      master_write_count := master_write_count + 1;
      w_valid := true;
    case LATE_AW:
      for i := 0 to WBURSTS - 1 do
        if !aw_valid & i < master_write_count then
          if !master_writes[i].aw_sent then
            master_writes[i].aw_sent := true;
            aw_valid := true;
            aw_len := master_writes[i].len;
            aw_bank := master_writes[i].bank;
          end;
        end;
      end;
    case NEW_AR:
      ar_valid := true;
      ar_len := len;
      ar_bank := bank;
      master_reads := master_reads + 1;
    case RAISE_FENCE:
      fence_req := true;
    case CORE_MODE:
      core_mode[slice][port] := access;
      if access = IDLE then
        undefine core_bank[slice][port];
      else
        core_bank[slice][port] := bank;
      end;
  else
  end;

  -- first W beat of an AW-first burst
  if !w_valid then
    for i := 0 to WBURSTS - 1 do
      if !w_valid & i < master_write_count then
        if master_writes[i].w_sent = 0 & master_writes[i].aw_sent
           & (i = 0 | master_writes[i-1].w_sent = master_writes[i-1].len) then
          w_valid := true;
          master_writes[i].w_sent := 1;
        end;
      end;
    end;
  end;
end;

function legal(event : event_t; len : len_t; bank : bank_t; slice : slice_t;
               port : port_t; access : access_t) : boolean;
begin
  return
    (event = CORE_MODE -> slice < CORE_SLICES)

    -- scenario limits
    & (SCENARIO = 0 -> (event != NEW_AR
                        & (event = CORE_MODE -> (port = 0 & access != READ & bank = 0))))
    & (SCENARIO = 1 -> ((event = NEW_AR -> (len = 1 & bank = 0))
                        & (event = NEW_W -> false)
                        & (event = CORE_MODE -> (bank = 0 & (port = 0 -> (access = IDLE | access = WRITE_PARTIAL))
                                                 & (port = 1 -> (access = IDLE | access = READ))))
                        & (event = NEW_AW -> (len = 1 & bank = 0))))

    -- legal events
    & (event = NEW_AW -> (master_write_count < WBURSTS & !aw_valid
         & forall i : 0..WBURSTS-1 do i < master_write_count -> master_writes[i].aw_sent end))
    & (event = NEW_W -> (master_write_count < WBURSTS & !w_valid
         & forall i : 0..WBURSTS-1 do
             i < master_write_count -> master_writes[i].w_sent = master_writes[i].len
           end))
    & (event = LATE_AW -> (!aw_valid
         & exists i : 0..WBURSTS-1 do i < master_write_count & !master_writes[i].aw_sent end))
    & (event = NEW_AR -> (!ar_valid & master_reads < RBURSTS))
    & (event = RAISE_FENCE -> !fence_req)
    & (event = CORE_MODE -> (core_mode[slice][port] != access
                             & (access = IDLE -> bank = 0)));
end;

-- ============================================================================
-- Clock rules, one for each kind of environment event
-- ============================================================================

rule "clock"
  true
==>
begin
  clock(NO_EVENT, 1, 0, 0, 0, IDLE);
end;

ruleset event : event_t do
  rule "clock with a fence or late AW"
    (event = RAISE_FENCE | event = LATE_AW)
    & legal(event, 1, 0, 0, 0, IDLE)
  ==>
  begin
    clock(event, 1, 0, 0, 0, IDLE);
  end;
end;

ruleset event : event_t; len : len_t; bank : bank_t do
  rule "clock with a new burst"
    (event = NEW_AW | event = NEW_W | event = NEW_AR)
    & legal(event, len, bank, 0, 0, IDLE)
  ==>
  begin
    clock(event, len, bank, 0, 0, IDLE);
  end;
end;

ruleset slice : slice_t; port : port_t; bank : bank_t; access : access_t do
  rule "clock with a core port change"
    legal(CORE_MODE, 1, bank, slice, port, access)
  ==>
  begin
    clock(CORE_MODE, 1, bank, slice, port, access);
  end;
end;


-- ============================================================================
-- Properties
-- ============================================================================

invariant "write credits conserved"
  forall s : slice_t do forall b : bank_t do
    credits[s][b] + buffer_count[s][b] + (credit_return[s][b] ? 1 : 0)
    + (lane[s].valid & lane[s].bank = b ? 1 : 0)
    + (rmw[s][b].valid & rmw[s][b].source = REQ_WRITE ? 1 : 0) = WB_DEPTH
  end end;

invariant "read credits conserved"
  forall s : slice_t do
    read_credits[s] + command_count[s] + return_count[s] = RQ_DEPTH
  end;
