-- ACTON-MCE message model

const
  H2N_SLOTS : 2;
  N2H_SLOTS : 1;
  ENTRIES : 2;
  SEQUENCES : 2 * H2N_SLOTS;
  OVERRUNS : 1;
  RESETS : 1;
  REQUEST_CREDITS : 1;
  READOUT_DEPTH : 1;
  H2N_TRAFFIC : true;
  N2H_TRAFFIC : true;

  -- race rules: true is the rule in force, false the earlier rule that fails
  RECORD_NEED : true;
  FREE_AFTER_READ : true;
  HOST_DROPS_ON_RESET : true;
  HOLD_FORWARD_CREDIT : true;

type
  hslot : 0..H2N_SLOTS-1;
  nslot : 0..N2H_SLOTS-1;
  line : 0..H2N_SLOTS+N2H_SLOTS-1;
  entry : 0..ENTRIES-1;
  rank : 0..ENTRIES-1;
  sequence : 0..SEQUENCES-1;
  generation : 0..1;
  queue_index : 0..2;
  fifo_index : 0..1;
  readout_index : 0..READOUT_DEPTH-1;
  credit_count : 0..REQUEST_CREDITS;

  hstate : enum {IDLE, ARM_NEED, ARMING, ARMED, FILL_NEED, FILLING, FULL, OVER,
                 EVICT_NEED, EVICTING};
  nstate : enum {FREE, PUB_NEED, PUBLISHING, PUBLISHED, READING};
  kind : enum {ARM, FILL, PUBLISH, EVICT};
  phase : enum {ISSUE, WAIT_GO, WAIT_DATA, BACKOFF};
  opcode : enum {RDOWN, ITOM, EVICT_REQ};
  holder : enum {HOME, ENGINE, AGENT};
  requester : enum {BY_AGENT, BY_ENGINE};
  home_message : enum {GO, RETRY, SNOOP};
  snoop_response : enum {NO_RSP, RSP_I, RSP_FWD};

  tracker_entry : record
    valid : boolean;
    address : line;
    job : kind;
    step : phase;
    held : boolean;
    age : rank;
  end;

  home_request : record
    who : requester;
    op : opcode;
    tag : entry;
  end;

  link_message : record
    what : home_message;
    tag : entry;
  end;

  data_beat : record
    valid : boolean;
    address : line;
    value : sequence;
  end;

  n2h_beat : record
    valid : boolean;
    value : generation;
  end;

  transmit_line : record
    valid : boolean;
    slot : nslot;
    value : generation;
  end;

var
  -- engine
  h2n_state : array[hslot] of hstate;
  h2n_store : array[hslot] of sequence;
  head : hslot;
  enabled : boolean;
  armed : boolean;
  n2h_state : array[nslot] of nstate;
  n2h_store : array[nslot] of generation;
  tail : nslot;
  release : nslot;
  in_use : 0..N2H_SLOTS;
  readout : array[readout_index] of nslot;
  readout_count : 0..READOUT_DEPTH;
  transmit_buffer : transmit_line;
  tracker : array[entry] of tracker_entry;
  overruns_counted : 0..OVERRUNS;

  -- link
  to_engine : array[line] of record count : 0..2; item : array[fifo_index] of link_message; end;
  data_to_engine : array[entry] of data_beat;
  response_to_home : array[line] of snoop_response;
  data_to_home : array[nslot] of n2h_beat;
  request_credits : credit_count;
  forward_credits : credit_count;

  -- host home
  owner : array[line] of holder;
  content : array[line] of sequence;
  home_queue : array[line] of record count : 0..3; item : array[queue_index] of home_request; end;
  snooping : array[line] of boolean;

  -- producer, consumer and NIC
  produced : sequence;
  delivered : sequence;
  producer_pending : array[hslot] of boolean;
  producer_value : array[hslot] of sequence;
  overruns_left : 0..OVERRUNS;
  nic_generation : array[nslot] of generation;
  nic_credits : 0..N2H_SLOTS;
  written : array[nslot] of generation;
  published : array[nslot] of generation;
  consumer_pending : array[nslot] of boolean;
  consumer_expect : array[nslot] of generation;
  resets_left : 0..RESETS;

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

function entry_of(l : line) : 0..ENTRIES;
begin
  for e : entry do
    if tracker[e].valid & tracker[e].address = l then return e; endif;
  endfor;
  return ENTRIES;
end;

procedure allocate(l : line; j : kind);
var e : 0..ENTRIES;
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

-- link queues
procedure send_to_engine(l : line; m : home_message; t : entry);
begin
  assert to_engine[l].count < 2 "link queue overflow";
  to_engine[l].item[to_engine[l].count].what := m;
  if m != SNOOP then to_engine[l].item[to_engine[l].count].tag := t; endif;
  to_engine[l].count := to_engine[l].count + 1;
end;

procedure pop_to_engine(l : line);
begin
  to_engine[l].item[0] := to_engine[l].item[1];
  undefine to_engine[l].item[1];
  to_engine[l].count := to_engine[l].count - 1;
end;

function go_queued(l : line; t : entry) : boolean;
begin
  for i : fifo_index do
    if i < to_engine[l].count & to_engine[l].item[i].what = GO & to_engine[l].item[i].tag = t then
      return true;
    endif;
  endfor;
  return false;
end;

procedure push_home(l : line; r : home_request);
begin
  assert home_queue[l].count < 3 "home queue overflow";
  home_queue[l].item[home_queue[l].count] := r;
  home_queue[l].count := home_queue[l].count + 1;
end;

procedure pop_home(l : line);
begin
  for i : queue_index do
    if i < 2 then home_queue[l].item[i] := home_queue[l].item[i + 1]; endif;
  endfor;
  undefine home_queue[l].item[2];
  home_queue[l].count := home_queue[l].count - 1;
end;

-- The credit of a forwarded snoop stays with the engine until the line has left.
procedure respond(l : line; r : snoop_response);
begin
  assert response_to_home[l] = NO_RSP "second snoop response in flight";
  response_to_home[l] := r;
  if r = RSP_FWD & HOLD_FORWARD_CREDIT then
    forward_credits := forward_credits + 1;
  else
    request_credits := request_credits + 1;
  endif;
end;

-- snoop decisions
procedure h2n_snoop_decision(s : hslot);
begin
  switch h2n_state[s]
  case ARMED:
    respond(h2n_line(s), RSP_I);
    if free_entries() > 0 then
      allocate(h2n_line(s), FILL);
      h2n_state[s] := FILLING;
    elsif RECORD_NEED then
      h2n_state[s] := FILL_NEED;
    else
      h2n_state[s] := FILLING;
    endif;
  case FULL:
    respond(h2n_line(s), RSP_I);
    h2n_state[s] := OVER;
    assert overruns_counted < OVERRUNS "overrun counted with no overrun made";
    overruns_counted := overruns_counted + 1;
  else
    respond(h2n_line(s), RSP_I);
  endswitch;
end;

procedure n2h_snoop_decision(s : nslot);
begin
  if n2h_state[s] = PUBLISHED then
    respond(n2h_line(s), RSP_FWD);
    if readout_count = READOUT_DEPTH then error "read-out queue overflows"; endif;
    readout[readout_count] := s;
    readout_count := readout_count + 1;
    if FREE_AFTER_READ then
      n2h_state[s] := READING;
    else
      n2h_state[s] := FREE;
    endif;
  else
    respond(n2h_line(s), RSP_I);
  endif;
end;

function unanswered_snoops() : 0..H2N_SLOTS+N2H_SLOTS;
var n : 0..H2N_SLOTS+N2H_SLOTS;
begin
  n := 0;
  for l : line do
    if snooping[l] & response_to_home[l] = NO_RSP then n := n + 1; endif;
  endfor;
  return n;
end;

procedure check_armed();
begin
  if enabled & !armed & forall s : hslot do h2n_state[s] = ARMED endforall then
    armed := true;
  endif;
end;

-- snoop from the home
ruleset l : line do
  rule "engine takes snoop"
    to_engine[l].count > 0 & to_engine[l].item[0].what = SNOOP
  ==>
  var e : 0..ENTRIES;
  begin
    pop_to_engine(l);
    e := entry_of(l);
    if e < ENTRIES & tracker[e].step = WAIT_DATA then
      if tracker[e].held then error "second snoop to a held line"; endif;
      tracker[e].held := true;
    elsif is_h2n(l) then
      h2n_snoop_decision(l);
    else
      n2h_snoop_decision(l - H2N_SLOTS);
    endif;
  end;
end;

-- GO and Retry from the home
ruleset l : line do
  rule "engine takes GO"
    to_engine[l].count > 0 & to_engine[l].item[0].what = GO
  ==>
  var t : entry;
  begin
    t := to_engine[l].item[0].tag;
    pop_to_engine(l);
    if !tracker[t].valid then error "GO for a free tracker entry"; endif;
    if tracker[t].address != l then error "GO completes another line's request"; endif;
    if tracker[t].step != WAIT_GO then error "GO for an entry that expects none"; endif;
    switch tracker[t].job
    case ARM, FILL:
      tracker[t].step := WAIT_DATA;
    case PUBLISH:
      n2h_state[l - H2N_SLOTS] := PUBLISHED;
      release_entry(t);
    case EVICT:
      h2n_state[l] := IDLE;
      release_entry(t);
    endswitch;
  end;

  rule "engine takes Retry"
    to_engine[l].count > 0 & to_engine[l].item[0].what = RETRY
  ==>
  var t : entry;
  begin
    t := to_engine[l].item[0].tag;
    pop_to_engine(l);
    if !tracker[t].valid then error "Retry for a free tracker entry"; endif;
    if tracker[t].address != l then error "Retry for another line's request"; endif;
    if tracker[t].step != WAIT_GO then error "Retry for an entry that expects none"; endif;
    tracker[t].step := BACKOFF;
  end;
end;

-- data from the home
ruleset t : entry do
  rule "engine takes data"
    data_to_engine[t].valid & !go_queued(data_to_engine[t].address, t)
  ==>
  var s : hslot;
      held : boolean;
  begin
    if !tracker[t].valid then error "data for a free tracker entry"; endif;
    if tracker[t].address != data_to_engine[t].address then error "data completes another line's request"; endif;
    if tracker[t].step != WAIT_DATA then error "data for an entry that expects none"; endif;
    s := tracker[t].address;
    held := tracker[t].held;

    -- complete the hand-off
    if tracker[t].job = FILL then
      if isundefined(data_to_engine[t].value) then error "hand-off collects no message"; endif;
      h2n_store[s] := data_to_engine[t].value;
      h2n_state[s] := FULL;
    else
      h2n_state[s] := ARMED;
    endif;
    release_entry(t);
    undefine data_to_engine[t];
    data_to_engine[t].valid := false;
    check_armed();

    -- answer a held snoop from the new state
    if held then h2n_snoop_decision(s); endif;
  end;
end;

-- tracker issue
ruleset e : entry do
  rule "tracker issues request"
    tracker[e].valid & tracker[e].step = ISSUE
    & !exists i : entry do tracker[i].valid & tracker[i].step = ISSUE & tracker[i].age < tracker[e].age endexists
  ==>
  var l : line;
      r : home_request;
  begin
    l := tracker[e].address;
    r.who := BY_ENGINE;
    r.tag := e;
    switch tracker[e].job
    case ARM, FILL: r.op := RDOWN;
    case PUBLISH: r.op := ITOM;
    case EVICT: r.op := EVICT_REQ;
    endswitch;
    push_home(l, r);
    tracker[e].step := WAIT_GO;
  end;

  rule "tracker back-off ends"
    tracker[e].valid & tracker[e].step = BACKOFF
  ==>
  begin
    tracker[e].step := ISSUE;
  end;
end;

-- slot schedulers
ruleset s : hslot do
  rule "scheduler takes H2N slot"
    free_entries() > 0 & (h2n_state[s] = ARM_NEED | h2n_state[s] = FILL_NEED | h2n_state[s] = EVICT_NEED)
  ==>
  begin
    switch h2n_state[s]
    case ARM_NEED: allocate(h2n_line(s), ARM); h2n_state[s] := ARMING;
    case FILL_NEED: allocate(h2n_line(s), FILL); h2n_state[s] := FILLING;
    case EVICT_NEED: allocate(h2n_line(s), EVICT); h2n_state[s] := EVICTING;
    endswitch;
  end;
end;

ruleset s : nslot do
  rule "scheduler takes N2H slot"
    free_entries() > 0 & n2h_state[s] = PUB_NEED
  ==>
  begin
    allocate(n2h_line(s), PUBLISH);
    n2h_state[s] := PUBLISHING;
  end;
end;

-- H2N delivery to the NIC
rule "engine delivers to NIC"
  enabled & (h2n_state[head] = FULL | h2n_state[head] = OVER)
==>
begin
  if h2n_store[head] != delivered then error "NIC receives a message out of order"; endif;
  delivered := next_sequence(delivered);
  if h2n_state[head] = FULL then
    h2n_state[head] := ARMED;
  else
    h2n_state[head] := FILL_NEED;
  endif;
  undefine h2n_store[head];
  head := (head + 1) % H2N_SLOTS;
end;

-- N2H intake from the NIC
rule "engine takes NIC message"
  N2H_TRAFFIC & nic_credits > 0
==>
begin
  if n2h_state[tail] != FREE then error "NIC message overwrites a slot in use"; endif;
  nic_generation[tail] := 1 - nic_generation[tail];
  n2h_store[tail] := nic_generation[tail];
  written[tail] := nic_generation[tail];
  if free_entries() > 0 then
    allocate(n2h_line(tail), PUBLISH);
    n2h_state[tail] := PUBLISHING;
  else
    n2h_state[tail] := PUB_NEED;
  endif;
  nic_credits := nic_credits - 1;
  in_use := in_use + 1;
  tail := (tail + 1) % N2H_SLOTS;
end;

-- N2H snoop data
rule "engine reads line into transmit buffer"
  readout_count > 0 & !transmit_buffer.valid
==>
var s : nslot;
begin
  s := readout[0];
  for i : readout_index do
    if i + 1 < readout_count then readout[i] := readout[i + 1]; endif;
  endfor;
  readout_count := readout_count - 1;
  undefine readout[readout_count];
  transmit_buffer.valid := true;
  transmit_buffer.slot := s;
  transmit_buffer.value := n2h_store[s];
  if FREE_AFTER_READ then
    n2h_state[s] := FREE;
    undefine n2h_store[s];
  endif;
end;

rule "engine sends snoop data"
  transmit_buffer.valid & !data_to_home[transmit_buffer.slot].valid
==>
begin
  data_to_home[transmit_buffer.slot].valid := true;
  data_to_home[transmit_buffer.slot].value := transmit_buffer.value;
  undefine transmit_buffer;
  transmit_buffer.valid := false;
  if HOLD_FORWARD_CREDIT then
    forward_credits := forward_credits - 1;
    request_credits := request_credits + 1;
  endif;
end;

ruleset s : nslot do
  rule "release pointer returns credit"
    in_use > 0 & release = s & n2h_state[s] = FREE
  ==>
  begin
    release := (release + 1) % N2H_SLOTS;
    in_use := in_use - 1;
    nic_credits := nic_credits + 1;
  end;
end;

-- host home
ruleset l : line do
  rule "home serves agent"
    !snooping[l] & home_queue[l].count > 0 & home_queue[l].item[0].who = BY_AGENT
    & (owner[l] != ENGINE | request_credits > 0)
  ==>
  begin
    if owner[l] = ENGINE then
      send_to_engine(l, SNOOP, 0);
      snooping[l] := true;
      request_credits := request_credits - 1;
    elsif is_h2n(l) then
      owner[l] := AGENT;
      content[l] := producer_value[l];
      producer_pending[l] := false;
      pop_home(l);
    else
      error "consumer reads a line that the engine does not hold";
    endif;
  end;

  rule "home grants engine"
    !snooping[l] & home_queue[l].count > 0 & home_queue[l].item[0].who = BY_ENGINE
    & to_engine[l].count < 2
  ==>
  var t : entry;
  begin
    t := home_queue[l].item[0].tag;
    switch home_queue[l].item[0].op
    case RDOWN:
      owner[l] := ENGINE;
      send_to_engine(l, GO, t);
      assert !data_to_engine[t].valid "second data beat for one tag";
      data_to_engine[t].valid := true;
      data_to_engine[t].address := l;
      if isundefined(content[l]) then
        undefine data_to_engine[t].value;
      else
        data_to_engine[t].value := content[l];
      endif;
    case ITOM:
      owner[l] := ENGINE;
      send_to_engine(l, GO, t);
      if isundefined(written[l - H2N_SLOTS]) then
        undefine published[l - H2N_SLOTS];
      else
        published[l - H2N_SLOTS] := written[l - H2N_SLOTS];
      endif;
      undefine written[l - H2N_SLOTS];
    case EVICT_REQ:
      if owner[l] != ENGINE then error "Evict from an engine that does not own the line"; endif;
      owner[l] := HOME;
      send_to_engine(l, GO, t);
    endswitch;
    pop_home(l);
  end;

  rule "home retries engine"
    !snooping[l] & home_queue[l].count > 0 & home_queue[l].item[0].who = BY_ENGINE
    & to_engine[l].count < 2
  ==>
  begin
    send_to_engine(l, RETRY, home_queue[l].item[0].tag);
    pop_home(l);
  end;

  rule "home takes snoop response"
    response_to_home[l] != NO_RSP
  ==>
  begin
    if !snooping[l] then error "snoop response with no snoop"; endif;
    if is_h2n(l) then
      if response_to_home[l] != RSP_I then error "data from a clean H2N line"; endif;
      owner[l] := AGENT;
      content[l] := producer_value[l];
      producer_pending[l] := false;
    else
      if response_to_home[l] != RSP_FWD then error "consumer gets no message"; endif;
      owner[l] := AGENT;
    endif;
    snooping[l] := false;
    pop_home(l);
    response_to_home[l] := NO_RSP;
  end;

end;

ruleset s : nslot do
  rule "consumer takes snoop data"
    data_to_home[s].valid
  ==>
  begin
    if !consumer_pending[s] then error "snoop data with no reader"; endif;
    if data_to_home[s].value != consumer_expect[s] then error "consumer reads another message"; endif;
    consumer_pending[s] := false;
    undefine consumer_expect[s];
    undefine data_to_home[s];
    data_to_home[s].valid := false;
  end;
end;

-- producer
rule "producer writes next slot"
  enabled & armed & h2n_outstanding() < H2N_SLOTS
  & !producer_pending[produced % H2N_SLOTS]
==>
var r : home_request;
begin
  r.who := BY_AGENT;
  producer_pending[produced % H2N_SLOTS] := true;
  producer_value[produced % H2N_SLOTS] := produced;
  push_home(h2n_line(produced % H2N_SLOTS), r);
  produced := next_sequence(produced);
end;

-- An overrun is only modelled on a line the engine holds, because a producer that
-- writes a line twice before the engine retakes it loses a message the engine cannot see.
rule "producer overruns slot"
  enabled & armed & overruns_left > 0 & h2n_outstanding() = H2N_SLOTS
  & !producer_pending[produced % H2N_SLOTS] & owner[h2n_line(produced % H2N_SLOTS)] = ENGINE
==>
var r : home_request;
begin
  r.who := BY_AGENT;
  overruns_left := overruns_left - 1;
  producer_pending[produced % H2N_SLOTS] := true;
  producer_value[produced % H2N_SLOTS] := produced;
  push_home(h2n_line(produced % H2N_SLOTS), r);
  produced := next_sequence(produced);
end;

-- consumer reads in any order
ruleset s : nslot do
  rule "consumer reads slot"
    !isundefined(published[s]) & !consumer_pending[s]
  ==>
  var r : home_request;
  begin
    r.who := BY_AGENT;
    consumer_pending[s] := true;
    consumer_expect[s] := published[s];
    undefine published[s];
    push_home(n2h_line(s), r);
  end;
end;

-- channel configuration
rule "software enables H2N channel"
  H2N_TRAFFIC & !enabled & forall s : hslot do h2n_state[s] = IDLE endforall
==>
begin
  enabled := true;
  armed := false;
  head := 0;
  produced := 0;
  delivered := 0;
  for s : hslot do h2n_state[s] := ARM_NEED; endfor;
end;

rule "software disables H2N channel"
  enabled & armed & forall s : hslot do h2n_state[s] = ARMED & !producer_pending[s] endforall
  & h2n_outstanding() = 0
==>
begin
  enabled := false;
  armed := false;
  for s : hslot do h2n_state[s] := EVICT_NEED; endfor;
end;

-- core reset
rule "core reset"
  resets_left > 0
  & forall s : hslot do !producer_pending[s] endforall
  & forall s : nslot do !consumer_pending[s] endforall
  & forall l : line do !snooping[l] endforall
==>
begin
  resets_left := resets_left - 1;

  -- clear the engine
  for s : hslot do h2n_state[s] := IDLE; undefine h2n_store[s]; endfor;
  for s : nslot do
    n2h_state[s] := FREE;
    undefine n2h_store[s];
    undefine written[s];
    undefine published[s];
  endfor;
  undefine readout;
  readout_count := 0;
  undefine transmit_buffer;
  transmit_buffer.valid := false;
  for e : entry do undefine tracker[e]; tracker[e].valid := false; endfor;
  head := 0;
  tail := 0;
  release := 0;
  in_use := 0;
  enabled := false;
  armed := false;
  overruns_counted := 0;
  overruns_left := 0;

  -- clear the link layer
  for l : line do
    undefine to_engine[l];
    to_engine[l].count := 0;
    response_to_home[l] := NO_RSP;
  endfor;
  for s : nslot do undefine data_to_home[s]; data_to_home[s].valid := false; endfor;
  for e : entry do undefine data_to_engine[e]; data_to_engine[e].valid := false; endfor;
  request_credits := REQUEST_CREDITS;
  forward_credits := 0;

  -- drop the engine's requests at the home
  if HOST_DROPS_ON_RESET then
    for l : line do
      undefine home_queue[l];
      home_queue[l].count := 0;
      if owner[l] = ENGINE then owner[l] := HOME; endif;
    endfor;
  endif;

  -- restart the NIC side
  nic_credits := N2H_SLOTS;
  produced := 0;
  delivered := 0;
  undefine producer_value;
end;

startstate "channels configured"
begin
  undefine h2n_store;
  undefine n2h_store;
  undefine written;
  undefine published;
  undefine consumer_expect;
  undefine producer_value;
  undefine content;
  for s : hslot do h2n_state[s] := IDLE; producer_pending[s] := false; endfor;
  for s : nslot do
    n2h_state[s] := FREE;
    consumer_pending[s] := false;
    undefine data_to_home[s];
    data_to_home[s].valid := false;
    nic_generation[s] := 0;
  endfor;
  for e : entry do
    undefine tracker[e];
    tracker[e].valid := false;
    undefine data_to_engine[e];
    data_to_engine[e].valid := false;
  endfor;
  for l : line do
    undefine to_engine[l];
    to_engine[l].count := 0;
    response_to_home[l] := NO_RSP;
    owner[l] := HOME;
    undefine home_queue[l];
    home_queue[l].count := 0;
    snooping[l] := false;
  endfor;
  undefine readout;
  readout_count := 0;
  undefine transmit_buffer;
  transmit_buffer.valid := false;
  request_credits := REQUEST_CREDITS;
  forward_credits := 0;
  head := 0;
  enabled := false;
  armed := false;
  tail := 0;
  release := 0;
  in_use := 0;
  overruns_counted := 0;
  produced := 0;
  delivered := 0;
  overruns_left := OVERRUNS;
  nic_credits := N2H_SLOTS;
  resets_left := RESETS;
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

-- credits
invariant "request credits add up"
  request_credits + forward_credits + unanswered_snoops() = REQUEST_CREDITS;

cover "a held credit meets a new snoop"
  request_credits = 0 & forward_credits > 0
  & exists l : line do
      !snooping[l] & owner[l] = ENGINE & home_queue[l].count > 0 & home_queue[l].item[0].who = BY_AGENT
    endexists;

-- deadlock
liveness "every snoop is answered"
  forall l : line do !snooping[l] endforall;

liveness "every H2N message is delivered"
  delivered = produced;

liveness "every N2H credit returns"
  nic_credits = N2H_SLOTS;
