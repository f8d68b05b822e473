-- ACTON-MCE snoop and channel pipelines

const
  H2N_SLOTS : 2;
  N2H_SLOTS : 1;
  ENTRIES : 2;
  QUEUE_DEPTH : 2;
  READOUT_DEPTH : 2;
  RESPONSE_DEPTH : 2;
  TRANSMIT_DEPTH : 1;
  SEQUENCES : 2 * H2N_SLOTS;
  OVERRUNS : 1;
  RETRIES : 1;
  H2N_TRAFFIC : true;
  N2H_TRAFFIC : true;
  CHECK_PROGRESS : true;
  NIC_STALLS : true;
  CREDIT_STALLS : true;
  OTHER_BEATS : 0;
  CHECK_HELD_READ : true;

  -- race rules: true is the rule in force, false the earlier rule that fails
  FORWARD_ENTRY : true;
  FORWARD_SLOT : true;
  RECORD_NEED : true;
  FREE_AFTER_READ : true;
  STALL_READ_WHEN_FULL : true;
  DELIVERY_WAITS_ON_QUEUE : true;

  LINES : H2N_SLOTS + N2H_SLOTS;
  ADDRESSES : LINES;
  OTHER_SLOT : H2N_SLOTS;
  OTHER_TAG : ENTRIES + 1;
  NIC_SPACE : 2;

type
  hslot : 0..H2N_SLOTS-1;
  nslot : 0..N2H_SLOTS-1;
  line : 0..LINES-1;
  line_choice : 0..LINES;
  entry : 0..ENTRIES-1;
  entry_choice : 0..ENTRIES;
  beat_choice : 0..(OTHER_BEATS > 0 ? OTHER_TAG : ENTRIES);
  rank : 0..ENTRIES-1;
  sequence : 0..SEQUENCES-1;
  address : 0..ADDRESSES-1;
  depth : 0..QUEUE_DEPTH;
  queue_index : 0..QUEUE_DEPTH-1;
  readout_index : 0..READOUT_DEPTH-1;
  response_index : 0..RESPONSE_DEPTH-1;
  transmit_index : 0..TRANSMIT_DEPTH-1;
  read_index : 1..3;

  hstate : enum {ARMED, FILL_NEED, FILLING, FULL, OVER};
  nstate : enum {FREE, PUB_NEED, PUBLISHING, PUBLISHED, READING};
  kind : enum {FILL, PUBLISH};
  phase : enum {READY, BACKOFF, WAIT_GO, WAIT_DATA};
  holder : enum {HOME, ENGINE, AGENT};
  intake_step : enum {INTAKE_IDLE, INTAKE_WRITE, INTAKE_ADVANCE, INTAKE_WRAP};
  table_step : enum {TABLE_IDLE, TABLE_WAIT, TABLE_DATA, TABLE_SCAN};

  tracker_entry : record
    valid : boolean;
    address : line;
    job : kind;
    step : phase;
    held : boolean;
    age : rank;
    settling : 0..2;
  end;

  queued_write : record
    address : address;
    value : sequence;
  end;

  slot_store : record
    memory : array[address] of sequence;
    queue : array[queue_index] of queued_write;
    count : depth;
  end;

  read_result : record
    valid : boolean;
    address : address;
    value : sequence;
  end;

  snoop_register : record
    valid : boolean;
    address : line;
  end;

  match_register : record
    valid : boolean;
    address : line;
    hit : entry_choice;
    pending : boolean;
    waits_data : boolean;
    h2n : hstate;
    n2h : nstate;
  end;

  response_register : record
    valid : boolean;
    address : line;
    forward : boolean;
  end;

  slot_update : record
    valid : boolean;
    address : line;
    h2n : hstate;
    n2h : nstate;
  end;

  housekeeping_register : record
    valid : boolean;
    slot : address;
  end;

  scheduler_register : record
    valid : boolean;
    slot : address;
  end;

  link_response : record
    valid : boolean;
    retry : boolean;
    tag : entry;
  end;

  link_data : record
    valid : boolean;
    tag : entry;
    value : sequence;
  end;

  home_request : record
    valid : boolean;
    tag : entry;
    data : boolean;
  end;

  table_port : record
    memory : 0..OVERRUNS;
    queue : array[0..1] of 0..OVERRUNS;
    count : 0..2;
  end;

  table_read : record
    valid : boolean;
    counted : boolean;
    value : 0..OVERRUNS;
  end;

var
  -- link port
  rx_snoop : snoop_register;
  rx_response : link_response;
  rx_data : link_data;
  rx_other : boolean;
  other_beats_left : 0..OTHER_BEATS;
  tx_request : home_request;
  tx_request_line : line;
  response_queue : array[response_index] of response_register;
  response_count : 0..RESPONSE_DEPTH;
  tx_response : response_register;
  transmit_buffer : array[transmit_index] of read_result;
  transmit_count : 0..TRANSMIT_DEPTH;
  tx_data : boolean;
  data_credit : boolean;

  -- tracker: snoop pipeline
  align : snoop_register;
  match : match_register;
  answer : response_register;
  held_answer : response_register;
  completed : slot_update;
  decided : slot_update;

  -- tracker: entries and request issue
  tracker : array[entry] of tracker_entry;
  issue_valid : boolean;
  issue_tag : entry;
  scheduler_turn : boolean;

  -- tracker: N2H read-out
  readout : array[readout_index] of nslot;
  readout_count : 0..READOUT_DEPTH;
  read_register : read_result;
  readout_in_flight : 0..TRANSMIT_DEPTH;
  finish : read_result;

  -- tracker: overrun events
  overrun_decided : boolean;
  overrun_filled : boolean;

  -- slot tables
  h2n_state : array[hslot] of hstate;
  n2h_state : array[nslot] of nstate;
  h2n_housekeeping : housekeeping_register;
  n2h_housekeeping : housekeeping_register;
  h2n_group : scheduler_register;
  n2h_group : scheduler_register;
  h2n_need : scheduler_register;
  n2h_need : scheduler_register;
  h2n_record_pending : boolean;
  n2h_record_pending : boolean;
  h2n_record_queue : 0..2;
  n2h_record_queue : 0..2;

  -- slot stores
  h2n_store : slot_store;
  n2h_store : slot_store;
  h2n_reads : array[read_index] of read_result;
  n2h_reads : array[read_index] of read_result;

  -- H2N channel
  head : hslot;
  ready : boolean;
  pick_valid : boolean;
  look_valid : boolean;
  look_slot : hslot;
  look_next_full : boolean;
  read_waiting : boolean;
  read_slot : hslot;
  event_pending : boolean;
  event_slot : hslot;
  delivery_in_flight : 0..NIC_SPACE;
  complete_full : boolean;
  complete_slot : hslot;
  wrap_busy : boolean;
  recheck_valid : boolean;
  recheck_pending : boolean;
  recheck_full : boolean;
  overrun_queue : 0..4;
  table_state : table_step;
  channel_table : table_port;
  table_issued : table_read;
  table_captured : table_read;
  table_write : boolean;
  table_write_value : 0..OVERRUNS;
  scan_issue : 0..3;
  scan_found : boolean;
  scan_valid : array[0..1] of boolean;
  scan_write : boolean;
  scan_write_value : 0..OVERRUNS;

  -- N2H channel
  tail : nslot;
  release_slot : nslot;
  ring_full : boolean;
  intake_state : intake_step;
  intake_slot : nslot;
  intake_ok : boolean;
  intake_end : boolean;
  intake_event : read_result;
  intake_granted : boolean;
  finish_seen : read_result;
  pending_release : boolean;
  stage_one : boolean;
  stage_two : boolean;
  stage_two_slot : nslot;
  stage_two_looked : boolean;
  stage_two_filled : boolean;
  result_other : boolean;
  result_free : boolean;
  result_end : boolean;
  release_wrap_busy : boolean;
  n2h_table_state : table_step;
  n2h_table_client : boolean;
  credit_return : boolean;
  nic_credit_return : boolean;

  -- NIC port
  nic_out : read_result;
  nic_skid : read_result;

  -- host home and link
  owner : array[line] of holder;
  content : array[line] of sequence;
  engine_request : array[line] of home_request;
  agent_request : array[line] of boolean;
  agent_first : array[line] of boolean;
  snooping : array[line] of boolean;
  beat : array[entry] of link_data;
  retries_left : 0..RETRIES;

  -- producer, consumer and NIC
  produced : sequence;
  delivered : sequence;
  producer_value : array[hslot] of sequence;
  overruns_left : 0..OVERRUNS;
  overruns_made : 0..OVERRUNS;
  overruns_seen : 0..OVERRUNS;
  nic_credits : 0..N2H_SLOTS;
  nic_offer : boolean;
  nic_generation : array[nslot] of 0..1;
  written : array[nslot] of 0..1;
  published : array[nslot] of 0..1;
  consumer_expect : array[nslot] of 0..1;
  consumer_waiting : array[nslot] of boolean;

-- line numbering
function h2n_line(s : hslot) : line; begin return s; end;
function n2h_line(s : nslot) : line; begin return H2N_SLOTS + s; end;
function is_h2n(l : line) : boolean; begin return l < H2N_SLOTS; end;

function next_sequence(v : sequence) : sequence;
begin
  return (v + 1) % SEQUENCES;
end;

function h2n_outstanding() : 0..SEQUENCES-1;
begin
  return (produced + SEQUENCES - delivered) % SEQUENCES;
end;

function slot_full(s : hslot) : boolean;
begin
  return h2n_state[s] = FULL | h2n_state[s] = OVER;
end;

function after_delivery(state : hstate) : hstate;
begin
  if state = OVER then return FILL_NEED; endif;
  return ARMED;
end;

-- tracker
function entry_of(l : line) : entry_choice;
begin
  for e : entry do
    if tracker[e].valid & tracker[e].address = l then return e; endif;
  endfor;
  return ENTRIES;
end;

procedure allocate(e : entry; l : line; j : kind);
var used : 0..ENTRIES;
begin
  used := 0;
  for i : entry do
    if tracker[i].valid then used := used + 1; endif;
  endfor;
  tracker[e].valid := true;
  tracker[e].address := l;
  tracker[e].job := j;
  tracker[e].step := READY;
  tracker[e].held := false;
  tracker[e].age := used;
  tracker[e].settling := 2;
end;

procedure release_entry(e : entry);
begin
  for i : entry do
    if tracker[i].valid & tracker[i].age > tracker[e].age then
      tracker[i].age := tracker[i].age - 1;
    endif;
  endfor;
  undefine tracker[e];
  tracker[e].valid := false;
end;

-- slot store port
function bypass(var p : slot_store; a : address) : read_result;
var r : read_result;
begin
  r.valid := true;
  r.address := a;
  if !isundefined(p.memory[a]) then r.value := p.memory[a]; endif;
  for i : queue_index do
    if i < p.count & p.queue[i].address = a then r.value := p.queue[i].value; endif;
  endfor;
  return r;
end;

procedure commit_oldest(var p : slot_store);
begin
  p.memory[p.queue[0].address] := p.queue[0].value;
  for i : queue_index do
    if i + 1 < QUEUE_DEPTH then p.queue[i] := p.queue[i + 1]; endif;
  endfor;
  undefine p.queue[QUEUE_DEPTH - 1];
  p.count := p.count - 1;
end;

procedure enqueue(var p : slot_store; a : address; v : sequence);
begin
  p.queue[p.count].address := a;
  p.queue[p.count].value := v;
  p.count := p.count + 1;
end;

function store_ready(var p : slot_store; write : boolean) : boolean;
begin
  return !STALL_READ_WHEN_FULL | !(p.count = QUEUE_DEPTH & write);
end;

-- A one-entry queue also counts as full while a beat enters it, because that
-- beat would fill it before the delivery's read. Two entries match the RTL.
function h2n_queue_full() : boolean;
begin
  return h2n_store.count = QUEUE_DEPTH
         | (QUEUE_DEPTH = 1 & (rx_data.valid | rx_other));
end;

-- A write that meets a full queue takes the port and the read waits. Under the
-- earlier rule the read goes and the write is lost. A write in the same cycle as
-- a read of its slot counts as older than the read.
procedure store_cycle(var p : slot_store; read : boolean; a : address;
                      write : boolean; w : address; v : sequence;
                      var result : read_result);
begin
  undefine result;
  result.valid := false;
  if read & store_ready(p, write) then
    if write & p.count < QUEUE_DEPTH then enqueue(p, w, v); endif;
    result := bypass(p, a);
  else
    if p.count > 0 then commit_oldest(p); endif;
    if write then enqueue(p, w, v); endif;
  endif;
end;

-- record and channel table ports
function record_ready(queued : 0..2; write : boolean) : boolean;
begin
  return !(queued = 2 & write);
end;

function record_cycle(queued : 0..2; read : boolean; write : boolean) : 0..2;
var taken : boolean;
begin
  taken := read & record_ready(queued, write);
  if queued > 0 & !taken then
    if write then return queued; endif;
    return queued - 1;
  endif;
  if write & (taken | queued > 0) then return queued + 1; endif;
  return queued;
end;

procedure take_h2n_message();
begin
  if isundefined(nic_out.value) | nic_out.value != delivered then
    error "NIC receives a message out of order";
  endif;
  delivered := next_sequence(delivered);
  undefine nic_out;
  nic_out.valid := false;
end;

-- one clock edge
ruleset snoop_line : line_choice; response_line : line_choice; retry : boolean;
        data_tag : beat_choice; nic_ready : boolean do
rule "clock edge"
  -- NIC ready for the message in its output register, at every edge without stalls
  (nic_ready ? nic_out.valid : NIC_STALLS | !nic_out.valid)

  & (!retry | response_line != LINES)

  -- snoop from the home: the agent is next at the line and the engine holds it
  & (snoop_line = LINES
   | (agent_request[snoop_line] & !snooping[snoop_line]
      & (!engine_request[snoop_line].valid | agent_first[snoop_line]
         | (response_line = snoop_line & !retry))
      & (owner[snoop_line] = ENGINE | (response_line = snoop_line & !retry))))
  -- GO or Retry for the engine's request
  & (response_line = LINES
     | (engine_request[response_line].valid & !snooping[response_line]
        & (!agent_request[response_line] | !agent_first[response_line])
        & (!retry | retries_left > 0)))
  -- data beat no earlier than its GO, or a hand-off beat of another H2N channel
  & (data_tag = ENTRIES
     | (data_tag = OTHER_TAG & other_beats_left > 0)
     | (data_tag < ENTRIES
        & (beat[data_tag].valid
           | (response_line != LINES & !retry & engine_request[response_line].tag = data_tag
              & engine_request[response_line].data))))
==>
var l : line;
    t : entry;
    n : nslot;
    hit : entry_choice;
    next_match : match_register;
    oldest : entry_choice;
    h2n_found : boolean;
    h2n_found_slot : hslot;
    n2h_found : boolean;
    n2h_found_slot : nslot;
    head_next_full : boolean;
    base_full : boolean;
    stage_filled : boolean;
    stage_free : boolean;
    overrun_request : boolean;
    pushes : 0..2;
    intake_blocked : boolean;
    transmit_before : 0..TRANSMIT_DEPTH;
    ready_before : boolean;
    wrap_before : boolean;
    output_free : boolean;
    overrun_room : 0..4;

    go_hit : array[entry] of boolean;
    retry_hit : array[entry] of boolean;
    data_hit : array[entry] of boolean;
    completes : boolean;
    complete_line : line;
    complete_state : hstate;
    complete_held : boolean;
    publishes : boolean;
    publish_slot : nslot;
    fill_write : boolean;
    fill_slot : address;
    fill_value : sequence;

    matched_step : phase;
    matched_valid : boolean;
    matched_held : boolean;
    matched_data : boolean;
    matched_fill : hstate;
    waits_data : boolean;
    done : boolean;
    slot_h2n : hstate;
    slot_n2h : nstate;
    decide_hold : boolean;
    decide_fill : boolean;
    decide_overrun : boolean;
    decide_forward : boolean;
    decision_h2n : hstate;
    decision_n2h : nstate;

    free : array[entry] of boolean;
    low : entry_choice;
    high : entry_choice;
    second_allowed : boolean;
    intake_take : boolean;
    intake_write : boolean;
    intake_grant : boolean;
    h2n_grant : boolean;
    n2h_grant : boolean;
    h2n_apply : boolean;
    n2h_apply : boolean;

    message_space : 0..NIC_SPACE;
    record_h2n_ready : boolean;
    record_n2h_ready : boolean;
    deliver : boolean;
    look_end : boolean;
    deliver_slot : hslot;
    next_full : boolean;
    look_advance : boolean;
    pick_load : boolean;
    h2n_read_go : boolean;
    h2n_result : read_result;
    n2h_read_go : boolean;
    n2h_result : read_result;
    pop : boolean;
    head_free : boolean;
    transmit_send : boolean;
    sent : response_register;

    table_ready : boolean;
    wrap_request : boolean;
    wrap_done : boolean;
    scan_read : boolean;
    scan_match : boolean;
    overrun_done : boolean;
    table_read_go : boolean;
    table_result : table_read;
    n2h_wrap_request : boolean;
    n2h_wrap_done : boolean;
    release_idle : boolean;
    release_start : boolean;
    lookup_other : boolean;
    release_decide : boolean;
    release_now : boolean;
    release_wrap : boolean;
    release_wrap_done : boolean;
begin
  ------------------------------------------------------------------
  -- Sample the registers of this cycle

  -- tracker match and slot-state select of the aligned snoop
  undefine next_match;
  next_match.valid := align.valid;
  if align.valid then
    l := align.address;
    next_match.address := l;
    hit := entry_of(l);
    if hit < ENTRIES then
      if tracker[hit].settling > 0 then hit := ENTRIES; endif;
    endif;
    next_match.hit := hit;
    next_match.pending := false;
    next_match.waits_data := false;
    if hit < ENTRIES then
      next_match.waits_data := tracker[hit].step = WAIT_DATA;
      next_match.pending := !next_match.waits_data;
    endif;
    if is_h2n(l) then
      next_match.h2n := h2n_state[l];
      if event_pending & event_slot = l then next_match.h2n := after_delivery(h2n_state[l]); endif;
    else
      next_match.n2h := n2h_state[l - H2N_SLOTS];
    endif;
  endif;

  -- oldest ready entry, leaving out one allocated at the last edge
  oldest := ENTRIES;
  for e : entry do
    if tracker[e].valid & tracker[e].step = READY & tracker[e].settling < 2
       & !exists i : entry do
           tracker[i].valid & tracker[i].step = READY & tracker[i].settling < 2
           & tracker[i].age < tracker[e].age
         endexists then
      oldest := e;
    endif;
  endfor;

  -- needy slots for the schedulers
  h2n_found := false;
  for i : hslot do
    if !h2n_found & h2n_state[i] = FILL_NEED
       & !(h2n_need.valid & h2n_need.slot = i)
       & !(h2n_housekeeping.valid & h2n_housekeeping.slot = i) then
      h2n_found := true;
      h2n_found_slot := i;
    endif;
  endfor;
  n2h_found := false;
  for i : nslot do
    if !n2h_found & n2h_state[i] = PUB_NEED
       & !(n2h_need.valid & n2h_need.slot = i)
       & !(n2h_housekeeping.valid & n2h_housekeeping.slot = i) then
      n2h_found := true;
      n2h_found_slot := i;
    endif;
  endfor;

  -- slot lookups of the channel units
  head_next_full := false;
  if head + 1 < H2N_SLOTS then head_next_full := slot_full(head + 1); endif;
  base_full := slot_full(0);
  stage_filled := false;
  stage_free := false;
  if stage_two then
    stage_filled := tail != stage_two_slot | ring_full;
    stage_free := n2h_state[stage_two_slot] = FREE;
  endif;
  overrun_request := overrun_queue > 0;
  transmit_before := transmit_count;
  ready_before := ready;

  -- host without back-pressure returns the data credit at every edge
  if !CREDIT_STALLS then data_credit := true; endif;
  wrap_before := wrap_busy;

  ------------------------------------------------------------------
  -- Host side of the last edge

  -- take the snoop answer on the link
  if tx_response.valid then
    l := tx_response.address;
    if !snooping[l] then error "snoop answer with no snoop"; endif;
    snooping[l] := false;
    agent_request[l] := false;
    owner[l] := AGENT;
    if is_h2n(l) then
      if tx_response.forward then error "data from a clean H2N line"; endif;
      content[l] := producer_value[l];
      undefine producer_value[l];
    else
      if !tx_response.forward then error "consumer gets no message"; endif;
    endif;
  endif;

  -- take the request on the link
  if tx_request.valid then
    engine_request[tx_request_line] := tx_request;
    agent_first[tx_request_line] := agent_request[tx_request_line];
  endif;

  -- take snoop data on the link
  if tx_data then
    n := transmit_buffer[0].address;
    if !consumer_waiting[n] then error "snoop data with no reader"; endif;
    if isundefined(transmit_buffer[0].value) | transmit_buffer[0].value != consumer_expect[n] then
      error "consumer reads another message";
    endif;
    consumer_waiting[n] := false;
    undefine consumer_expect[n];
  endif;

  ------------------------------------------------------------------
  -- Responses and data sampled at the last edge

  completes := false;
  complete_held := false;
  publishes := false;
  fill_write := false;
  fill_slot := 0;
  fill_value := 0;
  for e : entry do
    go_hit[e] := rx_response.valid & !rx_response.retry & rx_response.tag = e
                 & tracker[e].valid & tracker[e].step = WAIT_GO;
    retry_hit[e] := rx_response.valid & rx_response.retry & rx_response.tag = e
                    & tracker[e].valid & tracker[e].step = WAIT_GO;
    data_hit[e] := rx_data.valid & rx_data.tag = e & tracker[e].valid & tracker[e].job = FILL
                   & (tracker[e].step = WAIT_DATA | go_hit[e]);
  endfor;
  if rx_response.valid & !exists e : entry do go_hit[e] | retry_hit[e] endexists then
    error "response that no entry expects";
  endif;
  if rx_data.valid & !exists e : entry do data_hit[e] endexists then
    error "data that no entry expects";
  endif;

  -- complete a hand-off, answering a held snoop as an overrun
  if rx_data.valid then
    t := rx_data.tag;
    complete_line := tracker[t].address;
    complete_held := tracker[t].held;
    if isundefined(rx_data.value) then error "hand-off collects no message"; endif;
    completes := true;
    if complete_held then
      complete_state := OVER;
      assert overruns_seen < overruns_made "overrun seen with no overrun made";
      overruns_seen := overruns_seen + 1;
    else
      complete_state := FULL;
    endif;
    fill_write := true;
    fill_slot := complete_line;
    fill_value := rx_data.value;
  endif;
  if rx_other then
    fill_write := true;
    fill_slot := OTHER_SLOT;
    fill_value := 0;
  endif;

  -- publish on the GO of an ItoM
  if rx_response.valid & !rx_response.retry then
    t := rx_response.tag;
    if tracker[t].job = PUBLISH then
      publishes := true;
      publish_slot := tracker[t].address - H2N_SLOTS;
    endif;
  endif;

  ------------------------------------------------------------------
  -- Decide the snoop matched at the last edge

  decide_hold := false;
  decide_fill := false;
  decide_overrun := false;
  decide_forward := false;
  if match.valid then
    l := match.address;
    matched_valid := false;
    matched_held := false;
    matched_data := false;
    if match.hit < ENTRIES then
      matched_valid := tracker[match.hit].valid;
      if matched_valid then
        matched_step := tracker[match.hit].step;
        matched_held := tracker[match.hit].held;
        matched_data := matched_step = WAIT_DATA & rx_data.valid & rx_data.tag = match.hit;
      endif;
    endif;
    if matched_held then matched_fill := OVER; else matched_fill := FULL; endif;

    -- answer at once when the awaited data has come
    if FORWARD_ENTRY then
      waits_data := match.waits_data & matched_valid & matched_step = WAIT_DATA & !matched_data;
    else
      waits_data := match.waits_data;
    endif;
    done := !match.pending & !waits_data;

    -- forward the slot updates ordered ahead of the snoop
    if is_h2n(l) then
      slot_h2n := match.h2n;
      if FORWARD_SLOT then
        if completed.valid & completed.address = l then slot_h2n := completed.h2n; endif;
        if decided.valid & decided.address = l then slot_h2n := decided.h2n; endif;
        if match.waits_data & matched_data then slot_h2n := matched_fill; endif;
        if event_pending & event_slot = l then slot_h2n := after_delivery(slot_h2n); endif;
      endif;
    else
      slot_n2h := match.n2h;
      if FORWARD_SLOT & decided.valid & decided.address = l then slot_n2h := decided.n2h; endif;
    endif;

    if waits_data & matched_held then error "second snoop to a held line"; endif;
    decide_hold := waits_data & !matched_held;
    decide_fill := done & is_h2n(l) & slot_h2n = ARMED;
    decide_overrun := done & is_h2n(l) & slot_h2n = FULL;
    decide_forward := done & !is_h2n(l) & slot_n2h = PUBLISHED;
    if decide_overrun then
      assert overruns_seen < overruns_made "overrun seen with no overrun made";
      overruns_seen := overruns_seen + 1;
    endif;
  endif;

  ------------------------------------------------------------------
  -- Allocate entries

  -- keep an entry that a snoop matched until its decision
  for e : entry do
    free[e] := !tracker[e].valid & !(match.valid & match.hit = e);
  endfor;
  low := ENTRIES;
  high := ENTRIES;
  for e : entry do
    if free[e] then
      if low = ENTRIES then low := e; endif;
      high := e;
    endif;
  endfor;
  decision_h2n := FILL_NEED;
  if decide_overrun then
    decision_h2n := OVER;
  elsif low < ENTRIES | !RECORD_NEED then
    decision_h2n := FILLING;
  endif;
  if FREE_AFTER_READ then decision_n2h := READING; else decision_n2h := FREE; endif;

  -- give the second entry to the intake, then the schedulers in turn
  second_allowed := (high < ENTRIES & low < ENTRIES & high != low)
                    | (high < ENTRIES & !(match.valid & is_h2n(match.address)));
  intake_take := intake_state = INTAKE_WRITE & nic_offer;
  intake_write := intake_take & intake_ok;
  h2n_apply := h2n_housekeeping.valid
               & !(align.valid & align.address = h2n_housekeeping.slot)
               & !(match.valid & match.address = h2n_housekeeping.slot);
  n2h_apply := n2h_housekeeping.valid
               & !(align.valid & align.address = n2h_line(n2h_housekeeping.slot))
               & !(match.valid & match.address = n2h_line(n2h_housekeeping.slot));
  intake_grant := false;
  h2n_grant := false;
  n2h_grant := false;
  if intake_write then
    intake_grant := second_allowed;
  elsif h2n_need.valid & (!h2n_housekeeping.valid | h2n_apply)
        & (!(n2h_need.valid & (!n2h_housekeeping.valid | n2h_apply)) | !scheduler_turn) then
    h2n_grant := second_allowed;
  elsif n2h_need.valid & (!n2h_housekeeping.valid | n2h_apply) then
    n2h_grant := second_allowed;
  endif;

  ------------------------------------------------------------------
  -- H2N delivery and its store read

  message_space := NIC_SPACE;
  if nic_out.valid then message_space := message_space - 1; endif;
  if nic_skid.valid then message_space := message_space - 1; endif;
  record_h2n_ready := record_ready(h2n_record_queue, h2n_record_pending);
  look_end := look_valid & look_slot = H2N_SLOTS - 1;
  deliver := look_valid & delivery_in_flight < message_space & record_h2n_ready
             & !read_waiting & !event_pending & !(look_end & wrap_busy)
             & !(DELIVERY_WAITS_ON_QUEUE & h2n_queue_full());
  if deliver then deliver_slot := look_slot; endif;
  next_full := look_next_full;
  if complete_full & look_valid & !look_end then
    if complete_slot = look_slot + 1 then next_full := true; endif;
  endif;
  look_advance := !look_valid | deliver;
  pick_load := !pick_valid | look_advance;

  h2n_read_go := read_waiting & store_ready(h2n_store, fill_write);
  if read_waiting then
    store_cycle(h2n_store, true, read_slot, fill_write, fill_slot, fill_value, h2n_result);
  else
    store_cycle(h2n_store, false, 0, fill_write, fill_slot, fill_value, h2n_result);
  endif;

  ------------------------------------------------------------------
  -- N2H intake write and read-out

  record_n2h_ready := record_ready(n2h_record_queue, n2h_record_pending);
  pop := readout_count > 0 & record_n2h_ready
         & readout_in_flight < TRANSMIT_DEPTH - transmit_before;
  n2h_read_go := read_register.valid & store_ready(n2h_store, intake_write);
  head_free := !read_register.valid | n2h_read_go;
  if pop & !head_free then error "read-out pop meets a held read"; endif;
  if intake_write then
    if n2h_state[intake_slot] != FREE then error "NIC message overwrites a slot in use"; endif;
    nic_generation[intake_slot] := 1 - nic_generation[intake_slot];
    written[intake_slot] := nic_generation[intake_slot];
  endif;
  if read_register.valid then
    store_cycle(n2h_store, true, read_register.address, intake_write, intake_slot,
                nic_generation[intake_slot], n2h_result);
  else
    store_cycle(n2h_store, false, 0, intake_write, intake_slot,
                nic_generation[intake_slot], n2h_result);
  endif;

  ------------------------------------------------------------------
  -- Channel table sequencers

  -- H2N: wraps ahead of the overrun scan
  table_ready := !(channel_table.count = 2 & table_write);
  wrap_request := wrap_busy & table_state = TABLE_IDLE;
  wrap_done := table_state = TABLE_DATA;
  scan_read := table_state = TABLE_SCAN & !scan_found;
  scan_match := scan_valid[1] & !scan_found & table_captured.counted;
  overrun_done := table_state = TABLE_SCAN & scan_found & !scan_valid[0] & !scan_valid[1] & !scan_write;
  table_read_go := ((table_state = TABLE_IDLE & wrap_request) | scan_read) & table_ready;

  -- N2H: one table read for either wrap
  n2h_wrap_request := (intake_state = INTAKE_WRAP | release_wrap_busy) & n2h_table_state = TABLE_IDLE;
  n2h_wrap_done := n2h_table_state = TABLE_DATA;
  release_wrap_done := n2h_wrap_done & !n2h_table_client;

  ------------------------------------------------------------------
  -- N2H release decision

  release_idle := !stage_one & !stage_two & !release_wrap_busy;
  release_start := release_idle & pending_release;
  lookup_other := stage_two & !stage_two_looked;
  release_decide := stage_two & stage_two_looked & result_other
                    & !(result_end & intake_state != INTAKE_IDLE);
  release_now := release_decide & result_free & stage_two_filled;
  release_wrap := release_now & result_end;
  intake_blocked := release_wrap_busy | release_wrap;

  ------------------------------------------------------------------
  -- Link port: responses, then snoop data

  undefine sent;
  sent.valid := false;
  if response_count > 0 then
    sent := response_queue[0];
    for i : response_index do
      if i + 1 < response_count then response_queue[i] := response_queue[i + 1]; endif;
    endfor;
    response_count := response_count - 1;
    undefine response_queue[response_count];
    if answer.valid then
      if response_count = RESPONSE_DEPTH then error "response queue overflows"; endif;
      response_queue[response_count] := answer;
      response_count := response_count + 1;
    endif;
    if held_answer.valid then
      if response_count = RESPONSE_DEPTH then error "response queue overflows"; endif;
      response_queue[response_count] := held_answer;
      response_count := response_count + 1;
    endif;
  elsif answer.valid then
    sent := answer;
    if held_answer.valid then
      response_queue[0] := held_answer;
      response_count := 1;
    endif;
  elsif held_answer.valid then
    sent := held_answer;
  endif;
  tx_response := sent;

  -- let the line on the pins leave and send the next under credit
  if tx_data then
    for i : transmit_index do
      if i + 1 < transmit_count then transmit_buffer[i] := transmit_buffer[i + 1]; endif;
    endfor;
    transmit_count := transmit_count - 1;
    undefine transmit_buffer[transmit_count];
    transmit_buffer[transmit_count].valid := false;
  endif;
  transmit_send := data_credit & transmit_count > 0;
  if transmit_send then data_credit := false; endif;
  tx_data := transmit_send;
  if n2h_reads[3].valid then
    if transmit_before = TRANSMIT_DEPTH then error "transmit data buffer drops a line"; endif;
    transmit_buffer[transmit_count] := n2h_reads[3];
    transmit_count := transmit_count + 1;
  endif;

  ------------------------------------------------------------------
  -- Tracker entries

  for e : entry do
    if data_hit[e] then
      release_entry(e);
    elsif go_hit[e] & tracker[e].job = PUBLISH then
      release_entry(e);
    elsif go_hit[e] then
      tracker[e].step := WAIT_DATA;
    elsif retry_hit[e] then
      tracker[e].step := BACKOFF;
    endif;
  endfor;
  if decide_hold then tracker[match.hit].held := true; endif;

  -- request stage and link output register
  undefine tx_request;
  tx_request.valid := false;
  undefine tx_request_line;
  if issue_valid then
    tx_request.valid := true;
    tx_request.tag := issue_tag;
    tx_request.data := tracker[issue_tag].job = FILL;
    tx_request_line := tracker[issue_tag].address;
  endif;
  undefine issue_tag;
  issue_valid := oldest < ENTRIES;
  if issue_valid then
    issue_tag := oldest;
    tracker[oldest].step := WAIT_GO;
  endif;

  -- settle the entries of earlier allocations
  for e : entry do
    if tracker[e].valid & tracker[e].settling > 0 then
      tracker[e].settling := tracker[e].settling - 1;
    endif;
  endfor;

  -- allocate, the decision's entry first
  if decide_fill & low < ENTRIES then
    allocate(low, match.address, FILL);
  endif;
  if intake_grant then
    allocate(high, n2h_line(intake_slot), PUBLISH);
  elsif h2n_grant then
    allocate(high, h2n_line(h2n_need.slot), FILL);
  elsif n2h_grant then
    allocate(high, n2h_line(n2h_need.slot), PUBLISH);
  endif;
  if h2n_grant | n2h_grant then scheduler_turn := h2n_grant; endif;

  ------------------------------------------------------------------
  -- Slot states

  -- NIC events, finished read-outs and housekeeping first
  if event_pending then
    h2n_state[event_slot] := after_delivery(h2n_state[event_slot]);
  endif;
  if h2n_apply & !(event_pending & event_slot = h2n_housekeeping.slot) then
    if h2n_state[h2n_housekeeping.slot] = FILL_NEED then
      h2n_state[h2n_housekeeping.slot] := FILLING;
    endif;
  endif;
  for i : nslot do
    if intake_event.valid & intake_event.address = i then
      if intake_granted then n2h_state[i] := PUBLISHING; else n2h_state[i] := PUB_NEED; endif;
    elsif finish.valid & finish.address = i & FREE_AFTER_READ then
      n2h_state[i] := FREE;
    elsif n2h_apply & n2h_housekeeping.slot = i & n2h_state[i] = PUB_NEED then
      n2h_state[i] := PUBLISHING;
    endif;
  endfor;

  -- completions, then the decision
  if completes then h2n_state[complete_line] := complete_state; endif;
  if publishes then n2h_state[publish_slot] := PUBLISHED; endif;
  if decide_fill | decide_overrun then h2n_state[match.address] := decision_h2n; endif;
  if decide_forward then n2h_state[match.address - H2N_SLOTS] := decision_n2h; endif;

  -- keep them for the next decision
  undefine completed;
  completed.valid := completes;
  if completes then
    completed.address := complete_line;
    completed.h2n := complete_state;
  endif;
  undefine decided;
  decided.valid := decide_fill | decide_overrun | decide_forward;
  if decided.valid then
    decided.address := match.address;
    if decide_forward then decided.n2h := decision_n2h; else decided.h2n := decision_h2n; endif;
  endif;

  -- housekeeping registers
  if h2n_apply then undefine h2n_housekeeping; h2n_housekeeping.valid := false; endif;
  if h2n_grant then
    h2n_housekeeping.valid := true;
    h2n_housekeeping.slot := h2n_need.slot;
  endif;
  if n2h_apply then undefine n2h_housekeeping; n2h_housekeeping.valid := false; endif;
  if n2h_grant then
    n2h_housekeeping.valid := true;
    n2h_housekeeping.slot := n2h_need.slot;
  endif;

  -- schedulers: the group pick, then the request register
  if h2n_need.valid then
    if h2n_grant then undefine h2n_need; h2n_need.valid := false; endif;
  elsif h2n_group.valid then
    h2n_need := h2n_group;
  endif;
  if n2h_need.valid then
    if n2h_grant then undefine n2h_need; n2h_need.valid := false; endif;
  elsif n2h_group.valid then
    n2h_need := n2h_group;
  endif;
  undefine h2n_group;
  h2n_group.valid := h2n_found;
  if h2n_found then h2n_group.slot := h2n_found_slot; endif;
  undefine n2h_group;
  n2h_group.valid := n2h_found;
  if n2h_found then n2h_group.slot := n2h_found_slot; endif;

  -- record ports: the write follows its completion by one edge
  h2n_record_queue := record_cycle(h2n_record_queue, deliver, h2n_record_pending);
  n2h_record_queue := record_cycle(n2h_record_queue, pop, n2h_record_pending);
  h2n_record_pending := completes;
  n2h_record_pending := publishes;

  ------------------------------------------------------------------
  -- Tracker answers, overrun events and read-out

  undefine answer;
  answer.valid := match.valid & !decide_hold;
  if answer.valid then
    answer.address := match.address;
    answer.forward := decide_forward;
  endif;
  undefine held_answer;
  held_answer.valid := completes & complete_held;
  if held_answer.valid then
    held_answer.address := complete_line;
    held_answer.forward := false;
  endif;

  pushes := 0;
  if overrun_decided then pushes := pushes + 1; endif;
  if overrun_filled then pushes := pushes + 1; endif;
  overrun_decided := decide_overrun;
  overrun_filled := completes & complete_held;

  -- store read pipeline, line into the transmit buffer and slot freed after it
  if n2h_reads[3].valid then
    readout_in_flight := readout_in_flight - 1;
  endif;
  undefine finish;
  finish.valid := n2h_reads[3].valid;
  if finish.valid then finish.address := n2h_reads[3].address; endif;
  for i : 2..3 do n2h_reads[5 - i] := n2h_reads[4 - i]; endfor;
  n2h_reads[1] := n2h_result;
  if n2h_result.valid & FREE_AFTER_READ then
    undefine n2h_store.memory[n2h_result.address];
  endif;

  -- load the read register
  if head_free then
    undefine read_register;
    read_register.valid := pop;
    if pop then read_register.address := readout[0]; endif;
  endif;
  if pop then
    for i : readout_index do
      if i + 1 < readout_count then readout[i] := readout[i + 1]; endif;
    endfor;
    readout_count := readout_count - 1;
    undefine readout[readout_count];
    readout_in_flight := readout_in_flight + 1;
  endif;
  if decide_forward then
    if readout_count = READOUT_DEPTH then error "read-out queue overflows"; endif;
    readout[readout_count] := match.address - H2N_SLOTS;
    readout_count := readout_count + 1;
  endif;

  ------------------------------------------------------------------
  -- H2N channel

  -- NIC port: output register and skid buffer
  if h2n_reads[3].valid & nic_skid.valid then error "NIC port drops a message"; endif;
  output_free := !nic_out.valid | nic_ready;
  if nic_ready then take_h2n_message(); endif;
  if output_free & nic_skid.valid then
    nic_out := nic_skid;
    undefine nic_skid;
    nic_skid.valid := false;
  elsif output_free & h2n_reads[3].valid then
    nic_out := h2n_reads[3];
  elsif h2n_reads[3].valid then
    nic_skid := h2n_reads[3];
  endif;
  if h2n_reads[3].valid then delivery_in_flight := delivery_in_flight - 1; endif;
  for i : 2..3 do h2n_reads[5 - i] := h2n_reads[4 - i]; endfor;
  h2n_reads[1] := h2n_result;
  if h2n_result.valid then
    undefine h2n_store.memory[h2n_result.address];
  endif;

  -- read register, slot event and head
  if deliver then
    delivery_in_flight := delivery_in_flight + 1;
    read_waiting := true;
    read_slot := look_slot;
  elsif h2n_read_go then
    read_waiting := false;
    undefine read_slot;
  endif;
  event_pending := deliver;
  if deliver then event_slot := look_slot; else undefine event_slot; endif;
  if deliver & look_end then wrap_busy := true; endif;

  -- ready bit
  if pick_load & ready then
    ready := false;
  elsif deliver & !look_end then
    ready := next_full;
  elsif recheck_pending & recheck_full then
    ready := true;
  elsif complete_full & head = complete_slot & !wrap_before then
    ready := true;
  endif;

  -- pick and lookup stages
  if look_advance then
    look_valid := pick_valid;
    if pick_valid then
      look_slot := head;
      look_next_full := head_next_full;
    else
      undefine look_slot;
      look_next_full := false;
    endif;
  elsif complete_full & !look_end then
    if complete_slot = look_slot + 1 then look_next_full := true; endif;
  endif;
  if pick_load then pick_valid := ready_before; endif;
  if deliver & !look_end then head := deliver_slot + 1; endif;

  -- wrap: reload the head from the table, then look at the base slot again
  if wrap_done then
    head := 0;
    wrap_busy := false;
  endif;
  recheck_pending := recheck_valid;
  recheck_full := recheck_valid & base_full;
  recheck_valid := wrap_done;
  complete_full := completes;
  if completes then complete_slot := complete_line; else undefine complete_slot; endif;

  -- channel table port: one read or one write a cycle
  undefine table_result;
  table_result.valid := false;
  table_result.counted := false;
  if table_read_go then
    table_result.valid := true;
    table_result.counted := table_state = TABLE_SCAN & scan_issue = 0;
    if table_result.counted then
      table_result.value := channel_table.memory;
      for i : 0..1 do
        if i < channel_table.count then table_result.value := channel_table.queue[i]; endif;
      endfor;
      if table_write then table_result.value := table_write_value; endif;
    endif;
    if table_write then
      channel_table.queue[channel_table.count] := table_write_value;
      channel_table.count := channel_table.count + 1;
    endif;
  elsif channel_table.count > 0 then
    channel_table.memory := channel_table.queue[0];
    channel_table.queue[0] := channel_table.queue[1];
    undefine channel_table.queue[1];
    channel_table.count := channel_table.count - 1;
    if table_write then
      channel_table.queue[channel_table.count] := table_write_value;
      channel_table.count := channel_table.count + 1;
    endif;
  elsif table_write then
    channel_table.memory := table_write_value;
  endif;

  -- overrun scan: the counted write is registered twice before the port
  table_write := scan_write;
  if scan_write then table_write_value := scan_write_value; else undefine table_write_value; endif;
  scan_write := scan_match;
  if scan_match then
    if table_captured.value = OVERRUNS then error "overrun count passes the overruns made"; endif;
    scan_write_value := table_captured.value + 1;
  else
    undefine scan_write_value;
  endif;
  if table_state = TABLE_SCAN then
    if scan_read & table_ready then scan_issue := scan_issue + 1; endif;
    if scan_match then scan_found := true; endif;
  else
    scan_issue := 0;
    scan_found := false;
  endif;
  scan_valid[1] := scan_valid[0];
  scan_valid[0] := scan_read & table_ready;
  table_captured := table_issued;
  table_issued := table_result;

  -- overrun queue, room counted before this edge's scan ends
  overrun_room := 4 - overrun_queue;
  if overrun_done then overrun_queue := overrun_queue - 1; endif;
  for i : 1..2 do
    if i <= pushes & i <= overrun_room then overrun_queue := overrun_queue + 1; endif;
  endfor;

  switch table_state
  case TABLE_IDLE:
    if overrun_request & !wrap_request then
      table_state := TABLE_SCAN;
    elsif table_read_go then
      table_state := TABLE_WAIT;
    endif;
  case TABLE_WAIT:
    table_state := TABLE_DATA;
  case TABLE_DATA:
    table_state := TABLE_IDLE;
  case TABLE_SCAN:
    if overrun_done then table_state := TABLE_IDLE; endif;
  endswitch;

  ------------------------------------------------------------------
  -- N2H channel

  -- intake: write the slot, then advance the tail
  undefine intake_event;
  intake_event.valid := intake_write;
  if intake_write then intake_event.address := intake_slot; endif;
  intake_granted := intake_write & intake_grant;
  if intake_take then
    if !intake_ok then error "NIC message for a full ring"; endif;
    nic_offer := false;
  endif;
  switch intake_state
  case INTAKE_IDLE:
    if nic_offer & !intake_blocked then
      intake_state := INTAKE_WRITE;
      intake_slot := tail;
      intake_ok := !ring_full;
    endif;
  case INTAKE_WRITE:
    intake_end := intake_slot = N2H_SLOTS - 1;
    if intake_write then
      intake_state := INTAKE_ADVANCE;
    else
      intake_state := INTAKE_IDLE;
      intake_ok := false;
    endif;
  case INTAKE_ADVANCE:
    if intake_end then
      intake_state := INTAKE_WRAP;
    else
      tail := intake_slot + 1;
      if !release_now then ring_full := intake_slot + 1 = release_slot; endif;
      if nic_offer & !intake_blocked then
        intake_state := INTAKE_WRITE;
        intake_ok := intake_slot + 1 != release_slot;
        intake_slot := intake_slot + 1;
      else
        intake_state := INTAKE_IDLE;
        intake_ok := false;
        intake_end := false;
      endif;
    endif;
  case INTAKE_WRAP:
    if n2h_wrap_done & n2h_table_client then
      tail := 0;
      if !release_now then ring_full := release_slot = 0; endif;
      intake_state := INTAKE_IDLE;
      intake_ok := false;
      intake_end := false;
    endif;
  endswitch;
  if release_now then ring_full := false; endif;

  -- release: a finished slot at the pointer starts a pass
  if (finish_seen.valid & release_slot = finish_seen.address) | release_wrap_done then
    pending_release := true;
  elsif release_idle & pending_release then
    pending_release := false;
  endif;
  undefine finish_seen;
  finish_seen.valid := finish.valid & FREE_AFTER_READ;
  if finish_seen.valid then finish_seen.address := finish.address; endif;
  if !FREE_AFTER_READ & decide_forward then
    finish_seen.valid := true;
    finish_seen.address := match.address - H2N_SLOTS;
  endif;
  if release_wrap_done then
    release_slot := 0;
  elsif release_now & !result_end then
    release_slot := stage_two_slot + 1;
  endif;
  if release_wrap then
    release_wrap_busy := true;
  elsif release_wrap_done then
    release_wrap_busy := false;
  endif;

  -- release: look up the slot at the pointer, then decide
  if stage_one then
    stage_two := true;
    stage_two_looked := false;
    stage_two_slot := release_slot;
  elsif lookup_other then
    stage_two_looked := true;
    stage_two_filled := stage_filled;
  elsif release_now & !result_end then
    stage_two_looked := false;
    stage_two_slot := stage_two_slot + 1;
  elsif stage_two_looked & result_other then
    if release_decide then
      stage_two := false;
      undefine stage_two_slot;
      stage_two_filled := false;
    endif;
    stage_two_looked := false;
  endif;
  stage_one := release_start;
  result_other := lookup_other;
  result_free := lookup_other & stage_free;
  result_end := lookup_other & stage_two_slot = N2H_SLOTS - 1;

  -- N2H table: wrap reads only
  switch n2h_table_state
  case TABLE_IDLE:
    if n2h_wrap_request then
      n2h_table_state := TABLE_WAIT;
      n2h_table_client := intake_state = INTAKE_WRAP;
    endif;
  case TABLE_WAIT:
    n2h_table_state := TABLE_DATA;
  else
    n2h_table_state := TABLE_IDLE;
    n2h_table_client := false;
  endswitch;

  -- credit to the NIC through the channel and NIC port registers
  if nic_credit_return then nic_credits := nic_credits + 1; endif;
  nic_credit_return := credit_return;
  credit_return := release_now;

  ------------------------------------------------------------------
  -- Host side of this edge

  -- GO or Retry
  undefine rx_response;
  rx_response.valid := false;
  if response_line != LINES then
    l := response_line;
    t := engine_request[l].tag;
    rx_response.valid := true;
    rx_response.tag := t;
    rx_response.retry := retry;
    if retry then
      retries_left := retries_left - 1;
    else
      owner[l] := ENGINE;
      if engine_request[l].data then
        beat[t].valid := true;
        beat[t].tag := t;
        if !isundefined(content[l]) then beat[t].value := content[l]; endif;
        undefine content[l];
      else
        published[l - H2N_SLOTS] := written[l - H2N_SLOTS];
      endif;
    endif;
    undefine engine_request[l];
    engine_request[l].valid := false;
    agent_first[l] := false;
  endif;

  -- data beat
  undefine rx_data;
  rx_data.valid := false;
  if data_tag < ENTRIES then
    rx_data := beat[data_tag];
    undefine beat[data_tag];
    beat[data_tag].valid := false;
  endif;
  rx_other := data_tag = OTHER_TAG;
  if rx_other then other_beats_left := other_beats_left - 1; endif;

  -- snoop, and shift the snoop pipeline
  match := next_match;
  align := rx_snoop;
  undefine rx_snoop;
  rx_snoop.valid := false;
  if snoop_line != LINES then
    rx_snoop.valid := true;
    rx_snoop.address := snoop_line;
    snooping[snoop_line] := true;
  endif;
end;
end;

-- NIC offer, data credit and back-off timer between edges
rule "NIC offers N2H message"
  N2H_TRAFFIC & !nic_offer & nic_credits > 0
==>
begin
  nic_offer := true;
  nic_credits := nic_credits - 1;
end;

rule "host returns data credit"
  CREDIT_STALLS & !data_credit & (transmit_count > 0 | tx_data)
==>
begin
  data_credit := true;
end;

ruleset e : entry do
  rule "tracker back-off ends"
    tracker[e].valid & tracker[e].step = BACKOFF
  ==>
  begin
    tracker[e].step := READY;
  end;
end;

-- producer
rule "producer writes next slot"
  H2N_TRAFFIC & h2n_outstanding() < H2N_SLOTS & !agent_request[h2n_line(produced % H2N_SLOTS)]
==>
begin
  agent_request[produced % H2N_SLOTS] := true;
  agent_first[produced % H2N_SLOTS] := engine_request[produced % H2N_SLOTS].valid = false;
  producer_value[produced % H2N_SLOTS] := produced;
  produced := next_sequence(produced);
end;

rule "producer overruns slot"
  H2N_TRAFFIC & overruns_left > 0 & h2n_outstanding() = H2N_SLOTS
  & !agent_request[h2n_line(produced % H2N_SLOTS)]
  & owner[h2n_line(produced % H2N_SLOTS)] = ENGINE
==>
begin
  overruns_left := overruns_left - 1;
  overruns_made := overruns_made + 1;
  agent_request[produced % H2N_SLOTS] := true;
  agent_first[produced % H2N_SLOTS] := engine_request[produced % H2N_SLOTS].valid = false;
  producer_value[produced % H2N_SLOTS] := produced;
  produced := next_sequence(produced);
end;

-- consumer
ruleset s : nslot do
  rule "consumer reads slot"
    !isundefined(published[s]) & !consumer_waiting[s] & !agent_request[n2h_line(s)]
  ==>
  begin
    agent_request[n2h_line(s)] := true;
    agent_first[n2h_line(s)] := engine_request[n2h_line(s)].valid = false;
    consumer_waiting[s] := true;
    consumer_expect[s] := published[s];
    undefine published[s];
  end;
end;

startstate "channels armed"
begin
  assert H2N_SLOTS + OVERRUNS < SEQUENCES "too few sequence numbers for the overruns";
  undefine rx_snoop; rx_snoop.valid := false;
  undefine rx_response; rx_response.valid := false;
  undefine rx_data; rx_data.valid := false;
  rx_other := false;
  other_beats_left := OTHER_BEATS;
  undefine tx_request; tx_request.valid := false;
  undefine tx_request_line;
  undefine response_queue;
  response_count := 0;
  undefine tx_response; tx_response.valid := false;
  undefine transmit_buffer;
  for i : transmit_index do transmit_buffer[i].valid := false; endfor;
  transmit_count := 0;
  tx_data := false;
  data_credit := false;

  undefine align; align.valid := false;
  undefine match; match.valid := false;
  undefine answer; answer.valid := false;
  undefine held_answer; held_answer.valid := false;
  undefine completed; completed.valid := false;
  undefine decided; decided.valid := false;
  for e : entry do
    undefine tracker[e]; tracker[e].valid := false;
    undefine beat[e]; beat[e].valid := false;
  endfor;
  issue_valid := false;
  undefine issue_tag;
  scheduler_turn := false;
  undefine readout;
  readout_count := 0;
  undefine read_register; read_register.valid := false;
  readout_in_flight := 0;
  undefine finish; finish.valid := false;
  overrun_decided := false;
  overrun_filled := false;

  for s : hslot do h2n_state[s] := ARMED; endfor;
  for s : nslot do n2h_state[s] := FREE; endfor;
  undefine h2n_housekeeping; h2n_housekeeping.valid := false;
  undefine n2h_housekeeping; n2h_housekeeping.valid := false;
  undefine h2n_group; h2n_group.valid := false;
  undefine n2h_group; n2h_group.valid := false;
  undefine h2n_need; h2n_need.valid := false;
  undefine n2h_need; n2h_need.valid := false;
  h2n_record_pending := false;
  n2h_record_pending := false;
  h2n_record_queue := 0;
  n2h_record_queue := 0;

  undefine h2n_store; h2n_store.count := 0;
  undefine n2h_store; n2h_store.count := 0;
  undefine h2n_reads;
  undefine n2h_reads;
  for i : read_index do h2n_reads[i].valid := false; n2h_reads[i].valid := false; endfor;

  head := 0;
  ready := false;
  pick_valid := false;
  look_valid := false;
  undefine look_slot;
  look_next_full := false;
  read_waiting := false;
  undefine read_slot;
  event_pending := false;
  undefine event_slot;
  delivery_in_flight := 0;
  complete_full := false;
  undefine complete_slot;
  wrap_busy := false;
  recheck_valid := false;
  recheck_pending := false;
  recheck_full := false;
  overrun_queue := 0;
  table_state := TABLE_IDLE;
  undefine channel_table;
  channel_table.memory := 0;
  channel_table.count := 0;
  undefine table_issued; table_issued.valid := false; table_issued.counted := false;
  undefine table_captured; table_captured.valid := false; table_captured.counted := false;
  table_write := false;
  undefine table_write_value;
  scan_issue := 0;
  scan_found := false;
  scan_valid[0] := false;
  scan_valid[1] := false;
  scan_write := false;
  undefine scan_write_value;

  tail := 0;
  release_slot := 0;
  ring_full := false;
  intake_state := INTAKE_IDLE;
  intake_slot := 0;
  intake_ok := false;
  intake_end := false;
  undefine intake_event; intake_event.valid := false;
  intake_granted := false;
  undefine finish_seen; finish_seen.valid := false;
  pending_release := false;
  stage_one := false;
  stage_two := false;
  undefine stage_two_slot;
  stage_two_looked := false;
  stage_two_filled := false;
  result_other := false;
  result_free := false;
  result_end := false;
  release_wrap_busy := false;
  n2h_table_state := TABLE_IDLE;
  n2h_table_client := false;
  credit_return := false;
  nic_credit_return := false;

  undefine nic_out; nic_out.valid := false;
  undefine nic_skid; nic_skid.valid := false;

  for l : line do
    if is_h2n(l) then owner[l] := ENGINE; else owner[l] := HOME; endif;
    undefine engine_request[l]; engine_request[l].valid := false;
    agent_request[l] := false;
    agent_first[l] := false;
    snooping[l] := false;
  endfor;
  undefine content;
  retries_left := RETRIES;
  produced := 0;
  delivered := 0;
  undefine producer_value;
  overruns_left := OVERRUNS;
  overruns_made := 0;
  overruns_seen := 0;
  nic_credits := N2H_SLOTS;
  nic_offer := false;
  for s : nslot do
    nic_generation[s] := 0;
    consumer_waiting[s] := false;
  endfor;
  undefine written;
  undefine published;
  undefine consumer_expect;
end;

-- ownership
invariant "engine owns every armed or full H2N line"
  forall s : hslot do
    (h2n_state[s] = ARMED | h2n_state[s] = FULL) -> owner[h2n_line(s)] = ENGINE
  endforall;

invariant "engine owns every published N2H line"
  forall s : nslot do
    n2h_state[s] = PUBLISHED -> owner[n2h_line(s)] = ENGINE
  endforall;

-- data
invariant "overrun count matches the overruns made"
  (overrun_queue = 0 & !overrun_decided & !overrun_filled & table_state != TABLE_SCAN
   & !scan_write & !table_write & channel_table.count = 0)
  -> channel_table.memory = overruns_seen;

-- store ports
invariant "H2N delivery read is never held"
  !CHECK_HELD_READ | !read_waiting
  | !(STALL_READ_WHEN_FULL & h2n_store.count = QUEUE_DEPTH & (rx_data.valid | rx_other));

invariant "N2H store writes are spaced"
  !(intake_event.valid & intake_state = INTAKE_WRITE & nic_offer & intake_ok);

invariant "no N2H slot is written while its store read is presented"
  !(read_register.valid & intake_state = INTAKE_WRITE & nic_offer & intake_ok
    & intake_slot = read_register.address);

-- deadlock
invariant "every snoop in flight is in the pipeline or held"
  forall l : line do
    snooping[l] ->
      ((rx_snoop.valid & rx_snoop.address = l) | (align.valid & align.address = l)
       | (match.valid & match.address = l) | (answer.valid & answer.address = l)
       | (held_answer.valid & held_answer.address = l)
       | (tx_response.valid & tx_response.address = l)
       | (exists i : response_index do i < response_count & response_queue[i].address = l endexists)
       | exists e : entry do
           tracker[e].valid & tracker[e].address = l & tracker[e].held & tracker[e].step = WAIT_DATA
         endexists)
  endforall;

invariant "every request state has a tracker entry"
  forall s : hslot do
    h2n_state[s] = FILLING -> entry_of(h2n_line(s)) < ENTRIES
  endforall
  & forall s : nslot do
    n2h_state[s] = PUBLISHING -> entry_of(n2h_line(s)) < ENTRIES
  endforall;

-- cases the runs must reach
-- A snoop meets a hand-off only when the producer overruns, so the races
-- need an overrun. Filling a two-entry write queue needs six H2N slots or
-- beats of other channels, so without them only a queue of one is required to
-- hold back a delivery. The N2H store
-- refuses a read-out read only after back-to-back pops, which need a transmit
-- buffer of two lines and four N2H slots.
cover "snoop held in its entry"
  OVERRUNS = 0
  | exists e : entry do tracker[e].valid & tracker[e].held endexists;

cover "held snoop answered as an overrun"
  OVERRUNS = 0 | held_answer.valid;

cover "decision meets its entry's data"
  OVERRUNS = 0 | (match.valid & match.waits_data & rx_data.valid & rx_data.tag = match.hit);

cover "decision takes a completion forwarded"
  OVERRUNS = 0 | (match.valid & completed.valid & completed.address = match.address);

cover "decision takes a delivery forwarded"
  OVERRUNS = 0 | (match.valid & event_pending & event_slot = match.address);

cover "snoop finds the tracker full"
  !H2N_TRAFFIC | ENTRIES >= H2N_SLOTS + (N2H_TRAFFIC ? N2H_SLOTS : 0)
  | (decided.valid & is_h2n(decided.address) & decided.h2n = FILL_NEED);

cover "delivery waits on a full write queue"
  !H2N_TRAFFIC | (QUEUE_DEPTH > 1 & OTHER_BEATS = 0) | ENTRIES < H2N_SLOTS
  | (look_valid & !read_waiting & !event_pending & h2n_queue_full());

cover "answer and held answer meet at the link port"
  OVERRUNS = 0 | (answer.valid & held_answer.valid);

cover "read-out holds a read that the store refuses"
  TRANSMIT_DEPTH = 1 | !N2H_TRAFFIC
  | (read_register.valid & n2h_store.count = QUEUE_DEPTH & intake_state = INTAKE_WRITE
     & nic_offer & intake_ok);

cover "overrun counted in the channel table"
  OVERRUNS = 0 | channel_table.memory = OVERRUNS;

liveness "every snoop is answered"
  !CHECK_PROGRESS | forall l : line do !snooping[l] endforall;

liveness "every H2N message is delivered"
  !CHECK_PROGRESS | delivered = produced;

liveness "every N2H credit returns"
  !CHECK_PROGRESS | nic_credits = N2H_SLOTS;
