-- ============================================================================
-- ordering_msg.m : message-level model of the ordering table and fence
-- ============================================================================

-- VARIANT selects a deliberately wrong design that the checker must reject:
--   0 as specified
--   1 the top counts a gateway write out of its epoch when it is issued,
--     not when it has landed
--   2 the top takes a slice report without comparing its epoch
--   3 B is sent once the last beat of the burst has been accepted
-- SIDE selects the traffic of one run:
--   0 AXI writes, core writes and fences
--   1 AXI writes and the response stream together
--   2 response stream, core writes and fences
--   3 AXI reads, which share no state with writes at this level
const
  VARIANT     : 0;
  SIDE        : 0;

  SLICES      : 2;
  BANKS       : 2;
  WB_DEPTH    : 2;
  WBURSTS     : 2;
  RBURSTS     : 2;
  TAGS        : 1;
  MAXLEN      : 2;
  RQ_DEPTH    : 2;

  AXI_WRITES  : SIDE = 0 | SIDE = 1;
  RESPONSES   : SIDE = 1 | SIDE = 2;
  FENCES      : SIDE = 0 | SIDE = 2;
  AXI_READS   : SIDE = 3;

type
  slice_t  : 0..SLICES-1;
  bank_t   : 0..BANKS-1;
  epoch_t  : 0..1;
  len_t    : 1..MAXLEN;
  beats_t  : 0..MAXLEN;
  beat_t   : 0..MAXLEN-1;
  slot_t   : 0..1;
  tag_t    : 0..TAGS-1;
  id_t     : 0..1;
  credit_t : 0..WB_DEPTH;
  source_t : enum { AXI, RSP };

  -- ==========================================================================
  -- Records
  -- ==========================================================================

  ingress_t : record
    valid   : boolean;
    slot    : slot_t;
    bank    : bank_t;
    epoch   : epoch_t;
    covered : boolean;
  end;

  buffer_entry_t : record
    source  : source_t;
    slot    : slot_t;
    covered : boolean;
  end;

  landing_entry_t : record
    source : source_t;
    slot   : slot_t;
    epoch  : epoch_t;
  end;

  write_burst_t : record
    len      : len_t;
    bank     : bank_t;
    accepted : beats_t;
    landed   : beats_t;
    id       : id_t;
  end;

  read_burst_t : record
    len      : len_t;
    bank     : bank_t;
    issued   : beats_t;
    returned : beats_t;
    id       : id_t;
  end;

  tag_state_t : record
    open      : boolean;
    accepted  : beats_t;
    landed    : beats_t;
    last_seen : boolean;
  end;

  read_ticket_t : record
    slot : slot_t;
    beat : beat_t;
  end;

  core_write_t : record
    valid   : boolean;
    epoch   : epoch_t;
    covered : boolean;
  end;

  master_write_t : record
    len     : len_t;
    bank    : bank_t;
    id      : id_t;
    aw_sent : boolean;
    w_sent  : beats_t;
  end;

  master_read_t : record
    len      : len_t;
    id       : id_t;
    received : beats_t;
  end;

  requester_tag_t : enum { TAG_IDLE, TAG_SENDING, TAG_WAITING };

  aw_message_t : record
    valid : boolean;
    len   : len_t;
    bank  : bank_t;
    id    : id_t;
  end;

  w_message_t : record
    valid : boolean;
    id    : id_t;
    last  : boolean;
  end;

  r_message_t : record
    id   : id_t;
    last : boolean;
  end;

  response_message_t : record
    valid : boolean;
    tag   : tag_t;
    bank  : bank_t;
    last  : boolean;
  end;

var
  -- ==========================================================================
  -- AXI master and its channels
  -- ==========================================================================
  master_writes     : array [0..WBURSTS-1] of master_write_t;
  master_write_count: 0..WBURSTS;
  master_write_id   : id_t;
  master_reads      : array [0..RBURSTS-1] of master_read_t;
  master_read_count : 0..RBURSTS;
  master_read_id    : id_t;

  aw_channel        : aw_message_t;
  w_channel         : w_message_t;
  ar_channel        : aw_message_t;
  r_channel         : array [0..1] of r_message_t;
  r_count           : 0..2;

  -- ==========================================================================
  -- Response requester, fence requester
  -- ==========================================================================
  requester_tags    : array [tag_t] of requester_tag_t;
  requester_sent    : array [tag_t] of beats_t;
  response_channel  : response_message_t;

  fence_req         : boolean;

  -- ==========================================================================
  -- Top: ingress, ordering table, credits, landing queues, epochs
  -- ==========================================================================
  axi_ingress       : ingress_t;
  response_ingress  : ingress_t;

  write_bursts      : array [slot_t] of write_burst_t;
  write_head        : slot_t;
  write_count       : 0..WBURSTS;
  read_bursts       : array [slot_t] of read_burst_t;
  read_head         : slot_t;
  read_count        : 0..RBURSTS;
  tags              : array [tag_t] of tag_state_t;

  credits           : array [slice_t] of array [bank_t] of credit_t;
  returned          : array [slice_t] of array [bank_t] of credit_t;
  landing           : array [bank_t] of array [0..WB_DEPTH-1] of landing_entry_t;
  landing_count     : array [bank_t] of 0..WB_DEPTH;
  read_credits      : array [slice_t] of 0..RQ_DEPTH;

  epoch             : epoch_t;
  fence_open        : boolean;
  epoch_count       : array [epoch_t] of 0..(WB_DEPTH * BANKS + 2);

  -- ==========================================================================
  -- Slices
  -- ==========================================================================
  write_buffer      : array [slice_t] of array [bank_t] of array [0..WB_DEPTH-1] of buffer_entry_t;
  buffer_count      : array [slice_t] of array [bank_t] of 0..WB_DEPTH;
  read_commands     : array [slice_t] of array [0..RQ_DEPTH-1] of read_ticket_t;
  command_count     : array [slice_t] of 0..RQ_DEPTH;
  read_returns      : array [slice_t] of array [0..RQ_DEPTH-1] of read_ticket_t;
  return_count      : array [slice_t] of 0..RQ_DEPTH;
  core_skid         : array [slice_t] of core_write_t;
  core_count        : array [slice_t] of array [epoch_t] of 0..1;
  seen_epoch        : array [slice_t] of epoch_t;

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

function pending_in_slices(source : source_t; slot : slot_t) : boolean;
begin
  for s : slice_t do
    for b : bank_t do
      for i := 0 to WB_DEPTH - 1 do
        if i < buffer_count[s][b] then
          if write_buffer[s][b][i].source = source & write_buffer[s][b][i].slot = slot then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

function covered_pending() : boolean;
begin
  if axi_ingress.valid & axi_ingress.covered then return true; end;
  if response_ingress.valid & response_ingress.covered then return true; end;
  for s : slice_t do
    if core_skid[s].valid & core_skid[s].covered then return true; end;
    for b : bank_t do
      for i := 0 to WB_DEPTH - 1 do
        if i < buffer_count[s][b] then
          if write_buffer[s][b][i].covered then return true; end;
        end;
      end;
    end;
  end;
  return false;
end;

procedure issue_beat(source : source_t; var beat : ingress_t);
begin
  for s : slice_t do
    if buffer_count[s][beat.bank] = WB_DEPTH then
      error "write beat arrives at a full write buffer";
    end;
    credits[s][beat.bank] := credits[s][beat.bank] - 1;
    write_buffer[s][beat.bank][buffer_count[s][beat.bank]].source  := source;
    write_buffer[s][beat.bank][buffer_count[s][beat.bank]].slot    := beat.slot;
    write_buffer[s][beat.bank][buffer_count[s][beat.bank]].covered := beat.covered;
    buffer_count[s][beat.bank] := buffer_count[s][beat.bank] + 1;
  end;

  landing[beat.bank][landing_count[beat.bank]].source := source;
  landing[beat.bank][landing_count[beat.bank]].slot   := beat.slot;
  landing[beat.bank][landing_count[beat.bank]].epoch  := beat.epoch;
  landing_count[beat.bank] := landing_count[beat.bank] + 1;

  if VARIANT = 1 then
    epoch_count[beat.epoch] := epoch_count[beat.epoch] - 1;
  end;

  beat.valid := false;
  undefine beat.slot;
  undefine beat.bank;
  undefine beat.epoch;
  undefine beat.covered;
end;

-- The top counts a returned credit and pops the landing queue in one step,
-- so a credit is never free for a new beat while its old beat still sits at
-- the head of the landing queue.
procedure land_head(b : bank_t);
var entry : landing_entry_t;
begin
  entry := landing[b][0];
  for i := 0 to WB_DEPTH - 2 do
    landing[b][i] := landing[b][i+1];
  end;
  undefine landing[b][WB_DEPTH-1];
  landing_count[b] := landing_count[b] - 1;
  for s : slice_t do
    returned[s][b] := returned[s][b] - 1;
  end;

  if VARIANT != 1 then
    epoch_count[entry.epoch] := epoch_count[entry.epoch] - 1;
  end;
  if entry.source = AXI then
    write_bursts[entry.slot].landed := write_bursts[entry.slot].landed + 1;
  else
    tags[entry.slot].landed := tags[entry.slot].landed + 1;
  end;
end;

procedure return_credit(s : slice_t; b : bank_t);
begin
  if credits[s][b] = WB_DEPTH then
    error "credit returned to a full counter";
  end;
  if returned[s][b] >= landing_count[b] then
    error "credit returned for a beat that was never issued";
  end;
  credits[s][b] := credits[s][b] + 1;
  returned[s][b] := returned[s][b] + 1;
  if forall x : slice_t do returned[x][b] > 0 end then
    land_head(b);
  end;
end;

-- B, tag completion and fence_ack reach their requesters in the step that
-- sends them, and the requesters check them there
procedure master_receives_b(id : id_t);
begin
  if master_write_count = 0 then
    error "B without an outstanding write";
  end;
  if id != master_writes[0].id
     | !master_writes[0].aw_sent
     | master_writes[0].w_sent != master_writes[0].len then
    error "B out of AW order";
  end;
  for i := 0 to WBURSTS - 2 do
    master_writes[i] := master_writes[i+1];
  end;
  undefine master_writes[WBURSTS-1];
  master_write_count := master_write_count - 1;
end;

procedure requester_receives_done(t : tag_t);
begin
  if requester_tags[t] != TAG_WAITING then
    error "completion for a tag that is not waiting";
  end;
  requester_tags[t] := TAG_IDLE;
  requester_sent[t] := 0;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate
begin
  undefine master_writes;
  master_write_count := 0;
  master_write_id := 0;
  undefine master_reads;
  master_read_count := 0;
  master_read_id := 0;

  undefine aw_channel;
  aw_channel.valid := false;
  undefine w_channel;
  w_channel.valid := false;
  undefine ar_channel;
  ar_channel.valid := false;
  undefine r_channel;
  r_count := 0;

  for t : tag_t do
    requester_tags[t] := TAG_IDLE;
    requester_sent[t] := 0;
  end;
  undefine response_channel;
  response_channel.valid := false;
  fence_req := false;

  undefine axi_ingress;
  axi_ingress.valid := false;
  undefine response_ingress;
  response_ingress.valid := false;
  undefine write_bursts;
  write_head := 0;
  write_count := 0;
  undefine read_bursts;
  read_head := 0;
  read_count := 0;
  for t : tag_t do
    tags[t].open := false;
    tags[t].accepted := 0;
    tags[t].landed := 0;
    tags[t].last_seen := false;
  end;

  undefine landing;
  for b : bank_t do
    landing_count[b] := 0;
  end;
  for s : slice_t do
    for b : bank_t do
      credits[s][b] := WB_DEPTH;
      returned[s][b] := 0;
      buffer_count[s][b] := 0;
    end;
    read_credits[s] := RQ_DEPTH;
    command_count[s] := 0;
    return_count[s] := 0;
    undefine core_skid[s];
    core_skid[s].valid := false;
    core_count[s][0] := 0;
    core_count[s][1] := 0;
    seen_epoch[s] := 0;
  end;
  undefine write_buffer;
  undefine read_commands;
  undefine read_returns;

  epoch := 0;
  fence_open := false;
  epoch_count[0] := 0;
  epoch_count[1] := 0;
end;

-- ============================================================================
-- AXI master
-- ============================================================================

ruleset len : len_t; bank : bank_t do
  rule "master starts a write burst with AW"
    AXI_WRITES & master_write_count < WBURSTS & !aw_channel.valid
    & forall i : 0..WBURSTS-1 do i < master_write_count -> master_writes[i].aw_sent end
  ==>
  begin
    master_writes[master_write_count].len := len;
    master_writes[master_write_count].bank := bank;
    master_writes[master_write_count].id := master_write_id;
    master_writes[master_write_count].aw_sent := true;
    master_writes[master_write_count].w_sent := 0;
    master_write_count := master_write_count + 1;
    aw_channel.valid := true;
    aw_channel.len := len;
    aw_channel.bank := bank;
    aw_channel.id := master_write_id;
    master_write_id := 1 - master_write_id;
  end;

  -- W beats may be offered ahead of their AW
  rule "master starts a write burst with W"
    AXI_WRITES & master_write_count < WBURSTS & !w_channel.valid
    & forall i : 0..WBURSTS-1 do
        i < master_write_count -> master_writes[i].w_sent = master_writes[i].len
      end
  ==>
  begin
    master_writes[master_write_count].len := len;
    master_writes[master_write_count].bank := bank;
    master_writes[master_write_count].id := master_write_id;
    master_writes[master_write_count].aw_sent := false;
    master_writes[master_write_count].w_sent := 1;
    master_write_count := master_write_count + 1;
    w_channel.valid := true;
    w_channel.id := master_write_id;
    w_channel.last := len = 1;
    master_write_id := 1 - master_write_id;
  end;

  rule "master sends AR"
    AXI_READS & master_read_count < RBURSTS & !ar_channel.valid
  ==>
  begin
    master_reads[master_read_count].len := len;
    master_reads[master_read_count].id := master_read_id;
    master_reads[master_read_count].received := 0;
    master_read_count := master_read_count + 1;
    ar_channel.valid := true;
    ar_channel.len := len;
    ar_channel.bank := bank;
    ar_channel.id := master_read_id;
    master_read_id := 1 - master_read_id;
  end;
end;

ruleset i : 0..WBURSTS-1 do
  rule "master sends AW"
    i < master_write_count & !aw_channel.valid & !master_writes[i].aw_sent
    & (i = 0 | master_writes[i-1].aw_sent)
  ==>
  begin
    aw_channel.valid := true;
    aw_channel.len := master_writes[i].len;
    aw_channel.bank := master_writes[i].bank;
    aw_channel.id := master_writes[i].id;
    master_writes[i].aw_sent := true;
  end;

  rule "master sends W"
    i < master_write_count & !w_channel.valid
    & master_writes[i].w_sent < master_writes[i].len
    & (i = 0 | master_writes[i-1].w_sent = master_writes[i-1].len)
  ==>
  begin
    w_channel.valid := true;
    w_channel.id := master_writes[i].id;
    w_channel.last := master_writes[i].w_sent + 1 = master_writes[i].len;
    master_writes[i].w_sent := master_writes[i].w_sent + 1;
  end;
end;

rule "master receives R"
  r_count > 0
==>
begin
  if master_read_count = 0 then
    error "R without an outstanding read";
  end;
  if r_channel[0].id != master_reads[0].id then
    error "R out of AR order";
  end;
  master_reads[0].received := master_reads[0].received + 1;
  if r_channel[0].last != (master_reads[0].received = master_reads[0].len) then
    error "RLAST on the wrong beat";
  end;
  if r_channel[0].last then
    for i := 0 to RBURSTS - 2 do
      master_reads[i] := master_reads[i+1];
    end;
    undefine master_reads[RBURSTS-1];
    master_read_count := master_read_count - 1;
  end;
  r_channel[0] := r_channel[1];
  undefine r_channel[1];
  r_count := r_count - 1;
end;

-- ============================================================================
-- Response requester
-- ============================================================================

ruleset t : tag_t; bank : bank_t; last : boolean do
  rule "response beat offered"
    RESPONSES & !response_channel.valid & requester_tags[t] != TAG_WAITING
    & (last | requester_sent[t] + 1 < MAXLEN)
  ==>
  begin
    response_channel.valid := true;
    response_channel.tag := t;
    response_channel.bank := bank;
    response_channel.last := last;
    requester_sent[t] := requester_sent[t] + 1;
    if last then
      requester_tags[t] := TAG_WAITING;
    else
      requester_tags[t] := TAG_SENDING;
    end;
  end;
end;

-- ============================================================================
-- Fence requester and epoch switch
-- ============================================================================

-- fence_req rising and the epoch switch are one step, because a write
-- accepted in the first cycle of fence_req already belongs to the new epoch
rule "fence requested"
  FENCES & !fence_req & !fence_open
==>
begin
  fence_req := true;
  fence_open := true;
  epoch := 1 - epoch;

  if epoch_count[epoch] != 0 then
    error "epoch reused while the top still counts writes in it";
  end;
  for s : slice_t do
    if core_count[s][epoch] != 0 then
      error "epoch reused while a slice still counts core writes in it";
    end;
  end;

  if axi_ingress.valid then axi_ingress.covered := true; end;
  if response_ingress.valid then response_ingress.covered := true; end;
  for s : slice_t do
    if core_skid[s].valid then core_skid[s].covered := true; end;
    for b : bank_t do
      for i := 0 to WB_DEPTH - 1 do
        if i < buffer_count[s][b] then
          write_buffer[s][b][i].covered := true;
        end;
      end;
    end;
  end;
end;

rule "fence acknowledged"
  fence_open & epoch_count[1 - epoch] = 0
  & forall s : slice_t do
      (VARIANT = 2 | seen_epoch[s] = epoch) & core_count[s][1 - seen_epoch[s]] = 0
    end
==>
begin
  if covered_pending() then
    error "fence_ack while a write accepted before the fence has not landed";
  end;
  if !fence_req then
    error "fence_ack without fence_req";
  end;
  fence_open := false;
  fence_req := false;
end;

-- ============================================================================
-- Top: write acceptance
-- ============================================================================

rule "AW accepted"
  aw_channel.valid & write_count < WBURSTS
==>
var slot : slot_t;
begin
  slot := slot_after(write_head, write_count);
  write_bursts[slot].len := aw_channel.len;
  write_bursts[slot].bank := aw_channel.bank;
  write_bursts[slot].accepted := 0;
  write_bursts[slot].landed := 0;
  write_bursts[slot].id := aw_channel.id;
  write_count := write_count + 1;
  undefine aw_channel;
  aw_channel.valid := false;
end;

-- W is taken only for the oldest held AW that still expects beats
rule "W accepted"
  w_channel.valid & !axi_ingress.valid
  & exists i : 0..WBURSTS-1 do
      i < write_count
      & write_bursts[slot_after(write_head, i)].accepted
        < write_bursts[slot_after(write_head, i)].len
    end
==>
var slot : slot_t;
    found : boolean;
begin
  found := false;
  for i := 0 to WBURSTS - 1 do
    if !found & i < write_count then
      slot := slot_after(write_head, i);
      if write_bursts[slot].accepted < write_bursts[slot].len then
        found := true;
      end;
    end;
  end;

  if w_channel.id != write_bursts[slot].id then
    error "W beat does not belong to the oldest open AW";
  end;
  if w_channel.last != (write_bursts[slot].accepted + 1 = write_bursts[slot].len) then
    error "WLAST disagrees with AWLEN";
  end;

  axi_ingress.valid := true;
  axi_ingress.slot := slot;
  axi_ingress.bank := bank_after(write_bursts[slot].bank, write_bursts[slot].accepted);
  axi_ingress.epoch := epoch;
  axi_ingress.covered := false;
  write_bursts[slot].accepted := write_bursts[slot].accepted + 1;
  epoch_count[epoch] := epoch_count[epoch] + 1;
  undefine w_channel;
  w_channel.valid := false;
end;

rule "response beat accepted"
  response_channel.valid & !response_ingress.valid
==>
var t : tag_t;
begin
  t := response_channel.tag;
  if tags[t].last_seen then
    error "response beat for a tag that already had its last beat";
  end;
  tags[t].open := true;
  tags[t].accepted := tags[t].accepted + 1;
  tags[t].last_seen := response_channel.last;

  response_ingress.valid := true;
  response_ingress.slot := t;
  response_ingress.bank := response_channel.bank;
  response_ingress.epoch := epoch;
  response_ingress.covered := false;
  epoch_count[epoch] := epoch_count[epoch] + 1;
  undefine response_channel;
  response_channel.valid := false;
end;

-- ============================================================================
-- Top: issue against write credits
-- ============================================================================

rule "AXI beat issued"
  axi_ingress.valid
  & forall s : slice_t do credits[s][axi_ingress.bank] > 0 end
==>
begin
  issue_beat(AXI, axi_ingress);
end;

rule "response beat issued"
  response_ingress.valid
  & forall s : slice_t do credits[s][response_ingress.bank] > 0 end
==>
begin
  issue_beat(RSP, response_ingress);
end;

-- ============================================================================
-- Slices: write buffer, core writes, epoch and report
-- ============================================================================

ruleset s : slice_t; b : bank_t do
  rule "write buffer head written"
    buffer_count[s][b] > 0
  ==>
  begin
    for i := 0 to WB_DEPTH - 2 do
      write_buffer[s][b][i] := write_buffer[s][b][i+1];
    end;
    undefine write_buffer[s][b][WB_DEPTH-1];
    buffer_count[s][b] := buffer_count[s][b] - 1;
    return_credit(s, b);
  end;

end;

ruleset s : slice_t do
  rule "core write accepted"
    FENCES & !core_skid[s].valid
  ==>
  begin
    core_skid[s].valid := true;
    core_skid[s].epoch := seen_epoch[s];
    core_skid[s].covered := false;
    core_count[s][seen_epoch[s]] := core_count[s][seen_epoch[s]] + 1;
  end;

  rule "core write written"
    core_skid[s].valid
  ==>
  begin
    core_count[s][core_skid[s].epoch] := core_count[s][core_skid[s].epoch] - 1;
    undefine core_skid[s];
    core_skid[s].valid := false;
  end;

  rule "slice sees epoch"
    seen_epoch[s] != epoch
  ==>
  begin
    seen_epoch[s] := epoch;
  end;
end;

-- ============================================================================
-- Top: landing, B and tag completion
-- ============================================================================

rule "B sent"
  write_count > 0
  & write_bursts[write_head].accepted = write_bursts[write_head].len
  & (write_bursts[write_head].landed = write_bursts[write_head].len
     | VARIANT = 3)
==>
begin
  if (axi_ingress.valid & axi_ingress.slot = write_head)
     | pending_in_slices(AXI, write_head) then
    error "B sent before every beat of the burst is in the SRAM";
  end;
  master_receives_b(write_bursts[write_head].id);
  undefine write_bursts[write_head];
  write_head := slot_after(write_head, 1);
  write_count := write_count - 1;
end;

ruleset t : tag_t do
  rule "tag completed"
    tags[t].open & tags[t].last_seen & tags[t].landed = tags[t].accepted
  ==>
  begin
    if (response_ingress.valid & response_ingress.slot = t)
       | pending_in_slices(RSP, t) then
      error "tag completed before every beat is in the SRAM";
    end;
    requester_receives_done(t);
    tags[t].open := false;
    tags[t].accepted := 0;
    tags[t].landed := 0;
    tags[t].last_seen := false;
  end;
end;

-- ============================================================================
-- Reads
-- ============================================================================

rule "AR accepted"
  ar_channel.valid & read_count < RBURSTS
==>
var slot : slot_t;
begin
  slot := slot_after(read_head, read_count);
  read_bursts[slot].len := ar_channel.len;
  read_bursts[slot].bank := ar_channel.bank;
  read_bursts[slot].issued := 0;
  read_bursts[slot].returned := 0;
  read_bursts[slot].id := ar_channel.id;
  read_count := read_count + 1;
  undefine ar_channel;
  ar_channel.valid := false;
end;

rule "read beat issued"
  forall s : slice_t do read_credits[s] > 0 end
  & exists i : 0..RBURSTS-1 do
      i < read_count
      & read_bursts[slot_after(read_head, i)].issued
        < read_bursts[slot_after(read_head, i)].len
    end
==>
var slot : slot_t;
    found : boolean;
begin
  found := false;
  for i := 0 to RBURSTS - 1 do
    if !found & i < read_count then
      slot := slot_after(read_head, i);
      if read_bursts[slot].issued < read_bursts[slot].len then
        found := true;
      end;
    end;
  end;
  for s : slice_t do
    if command_count[s] + return_count[s] = RQ_DEPTH then
      error "read command arrives with no room in the read return queue";
    end;
    read_credits[s] := read_credits[s] - 1;
    read_commands[s][command_count[s]].slot := slot;
    read_commands[s][command_count[s]].beat := read_bursts[slot].issued;
    command_count[s] := command_count[s] + 1;
  end;
  read_bursts[slot].issued := read_bursts[slot].issued + 1;
end;

ruleset s : slice_t do
  rule "slice reads bank"
    command_count[s] > 0
  ==>
  begin
    read_returns[s][return_count[s]] := read_commands[s][0];
    return_count[s] := return_count[s] + 1;
    for i := 0 to RQ_DEPTH - 2 do
      read_commands[s][i] := read_commands[s][i+1];
    end;
    undefine read_commands[s][RQ_DEPTH-1];
    command_count[s] := command_count[s] - 1;
  end;
end;

rule "R beat gathered"
  r_count < 2 & forall s : slice_t do return_count[s] > 0 end
==>
var ticket : read_ticket_t;
begin
  ticket := read_returns[0][0];
  for s : slice_t do
    if read_returns[s][0].slot != ticket.slot | read_returns[s][0].beat != ticket.beat then
      error "slices returned read data out of issue order";
    end;
  end;
  if read_count = 0 | ticket.slot != read_head
     | ticket.beat != read_bursts[read_head].returned then
    error "read data for a beat that is not next in AR order";
  end;

  for s : slice_t do
    for i := 0 to RQ_DEPTH - 2 do
      read_returns[s][i] := read_returns[s][i+1];
    end;
    undefine read_returns[s][RQ_DEPTH-1];
    return_count[s] := return_count[s] - 1;
    read_credits[s] := read_credits[s] + 1;
  end;

  read_bursts[read_head].returned := read_bursts[read_head].returned + 1;
  r_channel[r_count].id := read_bursts[read_head].id;
  r_channel[r_count].last := read_bursts[read_head].returned = read_bursts[read_head].len;
  r_count := r_count + 1;
  if read_bursts[read_head].returned = read_bursts[read_head].len then
    undefine read_bursts[read_head];
    read_head := slot_after(read_head, 1);
    read_count := read_count - 1;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "write credits conserved"
  forall s : slice_t do forall b : bank_t do
    credits[s][b] + buffer_count[s][b] = WB_DEPTH
  end end;

invariant "every issued beat is in the landing queue"
  forall s : slice_t do forall b : bank_t do
    landing_count[b] = buffer_count[s][b] + returned[s][b]
  end end;

invariant "read credits conserved"
  forall s : slice_t do
    read_credits[s] + command_count[s] + return_count[s] = RQ_DEPTH
  end;

invariant "one fence at a time"
  fence_open = fence_req;

-- Every B, RLAST, tag completion and fence_ack can still come from every
-- reachable state, so no state is a dead end
liveness "every request is answered"
  master_write_count = 0 & master_read_count = 0 & !fence_req
  & forall t : tag_t do requester_tags[t] = TAG_IDLE end;
