-- ACTON-MCE snoop and channel pipelines

const
  H2N_SLOTS : 2;
  N2H_SLOTS : 1;
  ENTRIES : 2;
  QUEUE_DEPTH : 2;
  SEQUENCES : 2 * H2N_SLOTS;
  OVERRUNS : 1;
  RETRIES : 1;
  N2H_TRAFFIC : true;
  CHECK_PROGRESS : true;

  -- race rules: true is the rule in force, false the earlier rule that fails
  FORWARD_ENTRY : true;
  FORWARD_SLOT : true;
  RECORD_NEED : true;
  FREE_AFTER_READ : true;
  STALL_READ_WHEN_FULL : true;

  LINES : H2N_SLOTS + N2H_SLOTS;
  ADDRESSES : LINES;

type
  hslot : 0..H2N_SLOTS-1;
  nslot : 0..N2H_SLOTS-1;
  line : 0..LINES-1;
  line_choice : 0..LINES;
  entry : 0..ENTRIES-1;
  entry_choice : 0..ENTRIES;
  rank : 0..ENTRIES-1;
  sequence : 0..SEQUENCES-1;
  address : 0..ADDRESSES-1;
  depth : 0..QUEUE_DEPTH;
  queue_index : 0..QUEUE_DEPTH-1;

  hstate : enum {IDLE, ARM_NEED, ARMING, ARMED, FILL_NEED, FILLING, FULL, OVER,
                 EVICT_NEED, EVICTING};
  nstate : enum {FREE, PUB_NEED, PUBLISHING, PUBLISHED, READING};
  kind : enum {ARM, FILL, PUBLISH};
  phase : enum {ISSUE, WAIT_GO, WAIT_DATA, BACKOFF};
  holder : enum {HOME, ENGINE, AGENT};

  tracker_entry : record
    valid : boolean;
    address : line;
    job : kind;
    step : phase;
    held : boolean;
    age : rank;
  end;

  queued_write : record
    address : address;
    value : sequence;
  end;

  macro_port : record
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
    step : phase;
    held : boolean;
    h2n : hstate;
    n2h : nstate;
  end;

  response_register : record
    valid : boolean;
    address : line;
    forward : boolean;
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

var
  -- engine: snoop pipeline
  e0_snoop : snoop_register;
  e1_snoop : snoop_register;
  e2_match : match_register;
  e4_response : response_register;
  held_response : response_register;
  e0_response : link_response;
  e0_data : link_data;

  -- engine: tracker and slot-state table
  tracker : array[entry] of tracker_entry;
  request_out : home_request;
  request_line : line;
  h2n_state : array[hslot] of hstate;
  n2h_state : array[nslot] of nstate;

  -- engine: macros
  h2n_store : macro_port;
  n2h_store : macro_port;
  channel_table : macro_port;
  h2n_read : read_result;
  n2h_read : read_result;
  count_read : read_result;
  count_request : boolean;

  -- engine: channels
  head : hslot;
  nic_out : read_result;
  tail : nslot;
  release : nslot;
  in_use : 0..N2H_SLOTS;
  forward_pending : array[nslot] of boolean;
  transmit_buffer : read_result;
  transmit_credit : boolean;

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

-- tracker
function free_entries() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : entry do
    if !tracker[e].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function entry_of(l : line) : entry_choice;
begin
  for e : entry do
    if tracker[e].valid & tracker[e].address = l then return e; endif;
  endfor;
  return ENTRIES;
end;

procedure allocate(l : line; j : kind);
var e : entry_choice;
    used : 0..ENTRIES;
begin
  used := ENTRIES - free_entries();
  e := ENTRIES;
  for i : entry do
    if e = ENTRIES & !tracker[i].valid then e := i; endif;
  endfor;
  assert e < ENTRIES "allocation with the tracker full";
  tracker[e].valid := true;
  tracker[e].address := l;
  tracker[e].job := j;
  tracker[e].step := ISSUE;
  tracker[e].held := false;
  tracker[e].age := used;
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

-- macro port
function bypass(var p : macro_port; a : address) : read_result;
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

procedure commit_oldest(var p : macro_port);
begin
  p.memory[p.queue[0].address] := p.queue[0].value;
  for i : queue_index do
    if i + 1 < QUEUE_DEPTH then p.queue[i] := p.queue[i + 1]; endif;
  endfor;
  undefine p.queue[QUEUE_DEPTH - 1];
  p.count := p.count - 1;
end;

procedure enqueue(var p : macro_port; a : address; v : sequence);
begin
  p.queue[p.count].address := a;
  p.queue[p.count].value := v;
  p.count := p.count + 1;
end;

-- Reads go ahead of writes. A write that finds the queue full either takes the
-- port from the read or, with STALL_READ_WHEN_FULL false, is lost.
function port_cycle(var p : macro_port; read : boolean; a : address;
                    write : boolean; w : address; v : sequence;
                    var result : read_result) : boolean;
begin
  undefine result;
  result.valid := false;
  if read & write & p.count = QUEUE_DEPTH & STALL_READ_WHEN_FULL then
    commit_oldest(p);
    enqueue(p, w, v);
    return false;
  endif;
  if read then
    result := bypass(p, a);
    if write & p.count < QUEUE_DEPTH then enqueue(p, w, v); endif;
    return true;
  endif;
  if p.count > 0 then commit_oldest(p); endif;
  if write then enqueue(p, w, v); endif;
  return true;
end;

-- snoop decisions
procedure respond(var r : response_register; l : line; forward : boolean);
begin
  assert !r.valid "two snoop answers in one cycle from one port";
  r.valid := true;
  r.address := l;
  r.forward := forward;
end;

procedure h2n_decision(var r : response_register; s : hslot; state : hstate);
begin
  respond(r, h2n_line(s), false);
  switch state
  case ARMED:
    if free_entries() > 0 then
      allocate(h2n_line(s), FILL);
      h2n_state[s] := FILLING;
    elsif RECORD_NEED then
      h2n_state[s] := FILL_NEED;
    else
      h2n_state[s] := FILLING;
    endif;
  case FULL:
    h2n_state[s] := OVER;
    count_request := true;
    assert overruns_seen < overruns_made "overrun seen with no overrun made";
    overruns_seen := overruns_seen + 1;
  else
  endswitch;
end;

procedure n2h_decision(var r : response_register; s : nslot; state : nstate);
begin
  if state = PUBLISHED then
    respond(r, n2h_line(s), true);
    forward_pending[s] := true;
    if FREE_AFTER_READ then
      n2h_state[s] := READING;
    else
      n2h_state[s] := FREE;
    endif;
  else
    respond(r, n2h_line(s), false);
  endif;
end;

-- one clock edge
ruleset snoop_line : line_choice; response_line : line_choice; retry : boolean;
        data_tag : entry_choice do
rule "clock edge"
  (!retry | response_line != LINES)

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
  -- data beat no earlier than its GO
  & (data_tag = ENTRIES
     | beat[data_tag].valid
     | (response_line != LINES & !retry & engine_request[response_line].tag = data_tag
        & engine_request[response_line].data))
==>
var match : match_register;
    hit : entry_choice;
    t : entry;
    s : hslot;
    n : nslot;
    l : line;
    grant : boolean;
    read_data : read_result;
    h2n_read_request : boolean;
    h2n_write : boolean;
    h2n_write_slot : hslot;
    h2n_write_value : sequence;
    n2h_read_request : boolean;
    n2h_read_slot : nslot;
    n2h_write : boolean;
    n2h_write_slot : nslot;
    n2h_write_value : sequence;
    head_ready : boolean;
    count_write : boolean;
    counted : sequence;
    decision_h2n : hstate;
    decision_n2h : nstate;
    decision_step : phase;
    scheduled : boolean;
begin
  -- sample the ready bit and the tracker match before this edge
  head_ready := h2n_state[head] = FULL | h2n_state[head] = OVER;
  undefine match;
  match.valid := e1_snoop.valid;
  if e1_snoop.valid then
    match.address := e1_snoop.address;
    hit := entry_of(e1_snoop.address);
    match.hit := hit;
    if hit < ENTRIES then
      match.step := tracker[hit].step;
      match.held := tracker[hit].held;
    endif;
    if is_h2n(e1_snoop.address) then
      match.h2n := h2n_state[e1_snoop.address];
    else
      match.n2h := n2h_state[e1_snoop.address - H2N_SLOTS];
    endif;
  endif;

  -- host takes the snoop answers of the last edge
  for k : 0..1 do
    if (k = 0 & e4_response.valid) | (k = 1 & held_response.valid) then
      if k = 0 then l := e4_response.address; else l := held_response.address; endif;
      if !snooping[l] then error "snoop answer with no snoop"; endif;
      snooping[l] := false;
      agent_request[l] := false;
      owner[l] := AGENT;
      if is_h2n(l) then
        if (k = 0 & e4_response.forward) | (k = 1 & held_response.forward) then
          error "data from a clean H2N line";
        endif;
        content[l] := producer_value[l];
      else
        if (k = 0 & !e4_response.forward) | (k = 1 & !held_response.forward) then
          error "consumer gets no message";
        endif;
      endif;
    endif;
  endfor;
  undefine e4_response;
  e4_response.valid := false;
  undefine held_response;
  held_response.valid := false;

  -- host takes the request of the last edge
  if request_out.valid then
    engine_request[request_line] := request_out;
    agent_first[request_line] := agent_request[request_line];
    undefine request_out;
    request_out.valid := false;
  endif;

  -- consumer takes snoop data
  if transmit_buffer.valid & transmit_credit then
    n := transmit_buffer.address;
    if !consumer_waiting[n] then error "snoop data with no reader"; endif;
    if isundefined(transmit_buffer.value) | transmit_buffer.value != consumer_expect[n] then
      error "consumer reads another message";
    endif;
    consumer_waiting[n] := false;
    undefine consumer_expect[n];
    undefine transmit_buffer;
    transmit_buffer.valid := false;
    transmit_credit := false;
  endif;

  -- move read data to the NIC output register
  if h2n_read.valid & !nic_out.valid then
    nic_out := h2n_read;
    undefine h2n_read;
    h2n_read.valid := false;
  endif;

  -- apply response and data sampled at the last edge
  h2n_write := false;
  h2n_write_slot := 0;
  h2n_write_value := 0;
  if e0_response.valid then
    t := e0_response.tag;
    if !tracker[t].valid | tracker[t].step != WAIT_GO then error "response that no entry expects"; endif;
    if e0_response.retry then
      tracker[t].step := BACKOFF;
    elsif tracker[t].job = PUBLISH then
      n2h_state[tracker[t].address - H2N_SLOTS] := PUBLISHED;
      release_entry(t);
    else
      tracker[t].step := WAIT_DATA;
    endif;
  endif;
  if e0_data.valid then
    t := e0_data.tag;
    if !tracker[t].valid | tracker[t].step != WAIT_DATA then error "data that no entry expects"; endif;
    s := tracker[t].address;
    if tracker[t].job = FILL then
      if isundefined(e0_data.value) then error "hand-off collects no message"; endif;
      h2n_write := true;
      h2n_write_slot := s;
      h2n_write_value := e0_data.value;
      h2n_state[s] := FULL;
    else
      h2n_state[s] := ARMED;
    endif;
    if tracker[t].held then
      release_entry(t);
      h2n_decision(held_response, s, h2n_state[s]);
    else
      release_entry(t);
    endif;
  endif;
  undefine e0_response;
  e0_response.valid := false;
  undefine e0_data;
  e0_data.valid := false;

  -- deliver the slot at the head
  h2n_read_request := head_ready & !h2n_read.valid;
  grant := port_cycle(h2n_store, h2n_read_request, head, h2n_write, h2n_write_slot,
                      h2n_write_value, read_data);
  if h2n_read_request & grant then
    h2n_read := read_data;
    undefine h2n_store.memory[head];
    if h2n_state[head] = FULL then
      h2n_state[head] := ARMED;
    else
      h2n_state[head] := FILL_NEED;
    endif;
    head := (head + 1) % H2N_SLOTS;
  endif;

  -- take a NIC message at the tail
  n2h_write := false;
  n2h_write_slot := 0;
  n2h_write_value := 0;
  if nic_offer then
    nic_offer := false;
    if n2h_state[tail] != FREE then error "NIC message overwrites a slot in use"; endif;
    nic_generation[tail] := 1 - nic_generation[tail];
    written[tail] := nic_generation[tail];
    n2h_write := true;
    n2h_write_slot := tail;
    n2h_write_value := nic_generation[tail];
    n2h_state[tail] := PUB_NEED;
    nic_credits := nic_credits - 1;
    in_use := in_use + 1;
    tail := (tail + 1) % N2H_SLOTS;
  endif;

  -- read an N2H line into the transmit buffer
  if n2h_read.valid then
    transmit_buffer := n2h_read;
    undefine n2h_read;
    n2h_read.valid := false;
  endif;
  n2h_read_request := false;
  n2h_read_slot := 0;
  for i : nslot do
    if !n2h_read_request & forward_pending[i] & !transmit_buffer.valid then
      n2h_read_request := true;
      n2h_read_slot := i;
    endif;
  endfor;
  grant := port_cycle(n2h_store, n2h_read_request, n2h_read_slot, n2h_write, n2h_write_slot,
                      n2h_write_value, read_data);
  if n2h_read_request & grant then
    n2h_read := read_data;
    forward_pending[n2h_read_slot] := false;
    if FREE_AFTER_READ then
      n2h_state[n2h_read_slot] := FREE;
    endif;
  endif;

  -- decide the snoop matched at the last edge
  if e2_match.valid then
    l := e2_match.address;
    if FORWARD_ENTRY then
      hit := entry_of(l);
      if hit < ENTRIES then decision_step := tracker[hit].step; endif;
    else
      hit := e2_match.hit;
      if hit < ENTRIES then decision_step := e2_match.step; endif;
    endif;
    if hit < ENTRIES & decision_step = WAIT_DATA then
      -- a snoop held in an entry that finished at this edge is lost
      if tracker[hit].valid & tracker[hit].address = l & tracker[hit].step = WAIT_DATA then
        if tracker[hit].held then error "second snoop to a held line"; endif;
        tracker[hit].held := true;
      endif;
    elsif is_h2n(l) then
      if FORWARD_SLOT then decision_h2n := h2n_state[l]; else decision_h2n := e2_match.h2n; endif;
      h2n_decision(e4_response, l, decision_h2n);
    else
      if FORWARD_SLOT then
        decision_n2h := n2h_state[l - H2N_SLOTS];
      else
        decision_n2h := e2_match.n2h;
      endif;
      n2h_decision(e4_response, l - H2N_SLOTS, decision_n2h);
    endif;
  endif;

  -- count an overrun through the channel table
  count_write := count_read.valid;
  if count_write then counted := count_read.value + 1; endif;
  undefine count_read;
  count_read.valid := false;
  grant := port_cycle(channel_table, count_request, 0, count_write, 0, counted, read_data);
  if count_request & grant then
    count_read := read_data;
    count_request := false;
  endif;

  -- schedule one waiting slot a direction
  scheduled := false;
  for i : hslot do
    if !scheduled & free_entries() > 0 & (h2n_state[i] = ARM_NEED | h2n_state[i] = FILL_NEED) then
      scheduled := true;
      if h2n_state[i] = ARM_NEED then
        allocate(h2n_line(i), ARM);
        h2n_state[i] := ARMING;
      else
        allocate(h2n_line(i), FILL);
        h2n_state[i] := FILLING;
      endif;
    endif;
  endfor;
  scheduled := false;
  for i : nslot do
    if !scheduled & free_entries() > 0 & n2h_state[i] = PUB_NEED then
      scheduled := true;
      allocate(n2h_line(i), PUBLISH);
      n2h_state[i] := PUBLISHING;
    endif;
  endfor;

  -- issue the oldest ready entry
  for e : entry do
    if tracker[e].valid & tracker[e].step = ISSUE & !request_out.valid
       & !exists i : entry do tracker[i].valid & tracker[i].step = ISSUE & tracker[i].age < tracker[e].age endexists then
      request_out.valid := true;
      request_out.tag := e;
      request_out.data := tracker[e].job != PUBLISH;
      request_line := tracker[e].address;
      tracker[e].step := WAIT_GO;
    endif;
  endfor;

  -- return an N2H credit past contiguous free slots
  if in_use > 0 & n2h_state[release] = FREE then
    release := (release + 1) % N2H_SLOTS;
    in_use := in_use - 1;
    nic_credits := nic_credits + 1;
  endif;

  -- shift the snoop path
  e2_match := match;
  e1_snoop := e0_snoop;
  undefine e0_snoop;
  e0_snoop.valid := false;

  -- host sends GO or Retry
  if response_line != LINES then
    l := response_line;
    t := engine_request[l].tag;
    e0_response.valid := true;
    e0_response.tag := t;
    e0_response.retry := retry;
    if retry then
      retries_left := retries_left - 1;
    else
      owner[l] := ENGINE;
      if engine_request[l].data then
        beat[t].valid := true;
        beat[t].tag := t;
        if !isundefined(content[l]) then beat[t].value := content[l]; endif;
      else
        published[l - H2N_SLOTS] := written[l - H2N_SLOTS];
      endif;
    endif;
    undefine engine_request[l];
    engine_request[l].valid := false;
    agent_first[l] := false;
  endif;

  -- host sends a data beat
  if data_tag != ENTRIES then
    e0_data := beat[data_tag];
    undefine beat[data_tag];
    beat[data_tag].valid := false;
  endif;

  -- host sends a snoop
  if snoop_line != LINES then
    e0_snoop.valid := true;
    e0_snoop.address := snoop_line;
    snooping[snoop_line] := true;
  endif;
end;
end;

-- NIC, data credit and back-off timer between edges
rule "NIC takes H2N message"
  nic_out.valid
==>
begin
  if isundefined(nic_out.value) | nic_out.value != delivered then
    error "NIC receives a message out of order";
  endif;
  delivered := next_sequence(delivered);
  undefine nic_out;
  nic_out.valid := false;
end;

rule "NIC offers N2H message"
  N2H_TRAFFIC & !nic_offer & nic_credits > 0
==>
begin
  nic_offer := true;
end;

rule "host returns data credit"
  !transmit_credit & transmit_buffer.valid
==>
begin
  transmit_credit := true;
end;

ruleset e : entry do
  rule "tracker back-off ends"
    tracker[e].valid & tracker[e].step = BACKOFF
  ==>
  begin
    tracker[e].step := ISSUE;
  end;
end;

-- producer
rule "producer writes next slot"
  h2n_outstanding() < H2N_SLOTS & !agent_request[h2n_line(produced % H2N_SLOTS)]
==>
begin
  agent_request[produced % H2N_SLOTS] := true;
  agent_first[produced % H2N_SLOTS] := engine_request[produced % H2N_SLOTS].valid = false;
  producer_value[produced % H2N_SLOTS] := produced;
  produced := next_sequence(produced);
end;

rule "producer overruns slot"
  overruns_left > 0 & h2n_outstanding() = H2N_SLOTS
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
  undefine e0_snoop; e0_snoop.valid := false;
  undefine e1_snoop; e1_snoop.valid := false;
  undefine e2_match; e2_match.valid := false;
  undefine e4_response; e4_response.valid := false;
  undefine held_response; held_response.valid := false;
  undefine e0_response; e0_response.valid := false;
  undefine e0_data; e0_data.valid := false;
  for e : entry do
    undefine tracker[e]; tracker[e].valid := false;
    undefine beat[e]; beat[e].valid := false;
  endfor;
  undefine request_out; request_out.valid := false;
  undefine request_line;
  for s : hslot do h2n_state[s] := ARMED; endfor;
  for s : nslot do n2h_state[s] := FREE; endfor;
  undefine h2n_store; h2n_store.count := 0;
  undefine n2h_store; n2h_store.count := 0;
  undefine channel_table; channel_table.count := 0;
  channel_table.memory[0] := 0;
  undefine h2n_read; h2n_read.valid := false;
  undefine n2h_read; n2h_read.valid := false;
  undefine count_read; count_read.valid := false;
  count_request := false;
  head := 0;
  undefine nic_out; nic_out.valid := false;
  tail := 0;
  release := 0;
  in_use := 0;
  undefine transmit_buffer; transmit_buffer.valid := false;
  transmit_credit := false;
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
  nic_credits := N2H_SLOTS;
  nic_offer := false;
  for s : nslot do
    nic_generation[s] := 0;
    consumer_waiting[s] := false;
    forward_pending[s] := false;
  endfor;
  overruns_seen := 0;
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

-- order
invariant "N2H credits and used slots add up to the ring"
  nic_credits + in_use = N2H_SLOTS;

-- data
invariant "overrun count matches the overruns made"
  (channel_table.count = 0 & !count_request & !count_read.valid)
  -> channel_table.memory[0] = overruns_seen;

-- deadlock
invariant "every snoop in flight is in the pipeline or held"
  forall l : line do
    snooping[l] ->
      ((e0_snoop.valid & e0_snoop.address = l) | (e1_snoop.valid & e1_snoop.address = l)
       | (e2_match.valid & e2_match.address = l) | (e4_response.valid & e4_response.address = l)
       | (held_response.valid & held_response.address = l)
       | exists e : entry do tracker[e].valid & tracker[e].address = l & tracker[e].held endexists)
  endforall;

invariant "every request state has a tracker entry"
  forall s : hslot do
    (h2n_state[s] = ARMING | h2n_state[s] = FILLING) -> entry_of(h2n_line(s)) < ENTRIES
  endforall
  & forall s : nslot do
    n2h_state[s] = PUBLISHING -> entry_of(n2h_line(s)) < ENTRIES
  endforall;

liveness "every snoop is answered"
  !CHECK_PROGRESS | forall l : line do !snooping[l] endforall;

liveness "every H2N message is delivered"
  !CHECK_PROGRESS | delivered = produced;

liveness "every N2H credit returns"
  !CHECK_PROGRESS | nic_credits = N2H_SLOTS;
