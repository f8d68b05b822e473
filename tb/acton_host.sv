// Host home and link partner model
`timescale 1ns/1ps

module acton_host
  import acton_bench_pkg::*;
(
  input logic clk,
  input logic rst_n,

  output logic lnk_rx_req_valid,
  output logic [1:0] lnk_rx_req_opcode,
  output logic [33:0] lnk_rx_req_addr,
  output logic [7:0] lnk_rx_req_tag,
  output logic lnk_rx_rsp_valid,
  output logic [1:0] lnk_rx_rsp_opcode,
  output logic [7:0] lnk_rx_rsp_tag,
  output logic lnk_rx_dat_valid,
  output logic [7:0] lnk_rx_dat_tag,
  output logic [511:0] lnk_rx_dat_data,
  output logic lnk_rx_dat_poison,
  input logic lnk_rx_req_credit,
  input logic lnk_rx_rsp_credit,
  input logic lnk_rx_dat_credit,

  input logic lnk_tx_req_valid,
  input logic [1:0] lnk_tx_req_opcode,
  input logic [33:0] lnk_tx_req_addr,
  input logic [7:0] lnk_tx_req_tag,
  input logic lnk_tx_rsp_valid,
  input logic [1:0] lnk_tx_rsp_opcode,
  input logic [7:0] lnk_tx_rsp_tag,
  input logic lnk_tx_dat_valid,
  input logic [7:0] lnk_tx_dat_tag,
  input logic [511:0] lnk_tx_dat_data,
  input logic lnk_tx_dat_poison,
  output logic lnk_tx_req_credit,
  output logic lnk_tx_rsp_credit,
  output logic lnk_tx_dat_credit
);

  typedef struct {
    logic [33:0] line;
    logic [1:0] opcode;
    longint unsigned arrival;
    logic answered;
  } request_t;

  typedef struct {
    logic retry;
    int extra_delay;
    int data_delay;
    logic poison;
  } plan_t;

  typedef struct {
    longint unsigned drive;
    logic [7:0] tag;
    logic [1:0] opcode;
    logic raw;
    logic precise;
  } response_t;

  typedef struct {
    longint unsigned drive;
    logic [7:0] tag;
    logic ready;
    logic [511:0] data;
    logic poison;
    logic raw;
  } beat_t;

  typedef struct {
    snoop_t snoop;
    longint unsigned sent;
    longint unsigned sampled;
    int coherent_response;
    logic awaiting_data;
    logic beat_taken;
  } outstanding_t;

  typedef struct {
    int anchor;
    int offset;
    snoop_t snoop;
  } race_t;

  // Credits the engine granted for its receive buffers
  int req_credits;
  int req_returned;
  int snoops_done;
  int rsp_credits;
  int dat_credits;
  logic engine_credit_seen;
  longint unsigned reset_release_cycle;
  logic reset_seen;
  int settling;

  // Credits the host grants for the engine's transmit channels
  int tx_initial [3];
  int tx_initial_left [3];
  int tx_held [3];
  int tx_return_pending [3];
  logic tx_stall [3];

  // Home state
  logic [511:0] memory [logic [33:0]];
  logic memory_poison [logic [33:0]];
  logic owner_engine [logic [33:0]];
  request_t requests [int];
  logic [7:0] held_tags [$];
  logic hold_all;
  int answer_delay;
  plan_t plans [logic [33:0]][$];
  race_t races [logic [33:0]][$];
  longint unsigned retry_sampled [int];
  logic [33:0] retry_line [int];
  logic [33:0] request_log [$];
  int request_mark;
  logic [7:0] completion_tag [logic [33:0]];
  logic completion_retried [logic [33:0]];
  logic [7:0] earlier_tag [logic [33:0]];
  logic earlier_retried [logic [33:0]];
  logic retried_since [logic [33:0]];
  int publications;
  int publication_number [logic [33:0]];

  response_t response_queue [$];
  beat_t beat_queue [$];
  snoop_t snoop_queue [$];
  outstanding_t snoops [int];
  logic [7:0] next_snoop_tag;

  // Producer streams
  int stream_left [64];
  logic [31:0] stream_stamp [64];
  int stream_written [64];
  int stream_delivered_start [64];
  int stream_position [64];
  int producer_turn;
  int h2n_rate;
  int h2n_tokens;

  // Consumer
  logic consumer_auto;
  int consumer_delay;
  typedef struct {
    longint unsigned due;
    logic [33:0] line;
  } read_t;
  read_t read_queue [$];

  // Measurements
  int max_latency;
  int latency_samples;
  longint unsigned n2h_window_beats;
  int unsigned random_state;

  function automatic int unsigned random_next();
    random_state = random_state * 1664525 + 1013904223;
    return random_state >> 8;
  endfunction

  function automatic logic [511:0] memory_line(input logic [33:0] line);
    if (memory.exists(line)) begin
      return memory[line];
    end
    return line_data(initial_stamp(line));
  endfunction

  function automatic logic owned(input logic [33:0] line);
    return owner_engine.exists(line) && owner_engine[line];
  endfunction

  // Settings from the test script
  function automatic void set_initial_credits(input int request, input int response, input int data);
    tx_initial[0] = request;
    tx_initial[1] = response;
    tx_initial[2] = data;
    if (!engine_credit_seen) begin
      for (int i = 0; i < 3; i++) begin
        tx_initial_left[i] = tx_initial[i];
      end
    end
  endfunction

  function automatic void set_stall(input int channel, input logic stall);
    tx_stall[channel] = stall;
  endfunction

  function automatic void set_hold(input logic hold);
    hold_all = hold;
  endfunction

  function automatic void set_delay(input int delay);
    answer_delay = delay;
  endfunction

  function automatic void set_consumer(input logic automatic_reads, input int delay);
    consumer_auto = automatic_reads;
    consumer_delay = delay;
  endfunction

  function automatic void set_h2n_rate(input int rate);
    h2n_rate = rate;
  endfunction

  function automatic void add_plan(input logic [33:0] line, input logic retry, input int extra_delay,
                                   input int data_delay, input logic poison);
    plan_t plan;
    plan.retry = retry;
    plan.extra_delay = extra_delay;
    plan.data_delay = data_delay;
    plan.poison = poison;
    plans[line].push_back(plan);
  endfunction

  function automatic snoop_t make_snoop(input logic [33:0] line, input int kind, input logic [1:0] opcode,
                                        input logic [31:0] stamp, input int expect_response,
                                        input logic measure);
    snoop_t snoop;
    snoop.drive = 0;
    snoop.precise = 0;
    snoop.line = line;
    snoop.opcode = opcode;
    snoop.kind = kind;
    snoop.stamp = stamp;
    snoop.expect_response = expect_response;
    snoop.has_expect = 0;
    snoop.data_expect = '0;
    snoop.measure = measure;
    snoop.channel = -1;
    snoop.index = -1;
    return snoop;
  endfunction

  function automatic void add_race(input logic [33:0] line, input int anchor, input int offset,
                                   input snoop_t snoop);
    race_t race;
    race.anchor = anchor;
    race.offset = offset;
    race.snoop = snoop;
    races[line].push_back(race);
  endfunction

  function automatic void queue_snoop(input snoop_t snoop);
    if (snoop.kind == SNOOP_READ && line_direction(snoop.line) == N2H) begin
      int slot;
      slot = snoop.line[7:0];
      if (n2h_slot_busy[slot]) begin
        snoop.channel = n2h_slot_channel[slot];
        snoop.index = n2h_slot_index[slot];
      end
    end
    snoop_queue.push_back(snoop);
  endfunction

  function automatic void start_stream(input int channel, input int count, input logic [31:0] stamp,
                                       input int position);
    stream_left[channel] = count;
    stream_stamp[channel] = stamp;
    stream_written[channel] = 0;
    stream_delivered_start[channel] = h2n_delivered[channel];
    stream_position[channel] = position;
  endfunction

  // Release held requests at their due time, or back to back from now
  function automatic void release_held(input logic back_to_back, input int spacing);
    int position;
    position = 0;
    hold_all = 0;
    foreach (held_tags[i]) begin
      logic [7:0] tag;
      longint unsigned due;
      tag = held_tags[i];
      due = requests[tag].arrival + answer_delay - 1;
      if (back_to_back || due < cycle) begin
        due = cycle + position * spacing;
        // Start a spaced release at the next edge, so that a race on its first answer is not late
        if (spacing > 1) begin
          due++;
        end
      end
      schedule_answer(tag, due);
      position++;
    end
    held_tags.delete();
  endfunction

  // Answer the held request of one line at the next edge
  function automatic void release_line(input logic [33:0] line);
    foreach (held_tags[i]) begin
      if (requests[held_tags[i]].line == line) begin
        schedule_answer(held_tags[i], cycle + 1);
        held_tags.delete(i);
        return;
      end
    end
    fail($sformatf("no held request for line %h", line));
  endfunction

  function automatic void schedule_answer(input logic [7:0] tag, input longint unsigned drive);
    plan_t plan;
    response_t response;
    logic [33:0] line;
    line = requests[tag].line;
    plan.retry = 0;
    plan.extra_delay = 0;
    plan.data_delay = 0;
    plan.poison = 0;
    if (plans.exists(line) && plans[line].size() > 0) begin
      plan = plans[line].pop_front();
    end
    response.drive = drive + plan.extra_delay;
    response.tag = tag;
    response.opcode = plan.retry ? RSP_RETRY : RSP_GO;
    response.raw = 0;
    response.precise = races.exists(line);
    response_queue.push_back(response);
    if (!plan.retry && requests[tag].opcode == REQ_RDOWN) begin
      beat_t beat;
      beat.drive = response.drive + plan.data_delay;
      beat.tag = tag;
      beat.ready = 0;
      beat.data = '0;
      beat.poison = plan.poison;
      beat.raw = 0;
      beat_queue.push_back(beat);
    end
    if (!plan.retry && races.exists(line)) begin
      race_t attached [$];
      attached = races[line];
      foreach (attached[i]) begin
        snoop_t snoop;
        longint signed at;
        snoop = attached[i].snoop;
        at = longint'(response.drive) + attached[i].offset;
        if (attached[i].anchor == 1) begin
          at += plan.data_delay;
        end
        if (at < longint'(cycle)) begin
          fail($sformatf("race snoop for line %h cannot be placed %0d cycles before its answer",
                         line, -attached[i].offset));
          at = cycle;
        end
        snoop.drive = at;
        snoop.precise = 1;
        queue_snoop(snoop);
      end
      races.delete(line);
    end
  endfunction

  // Send a response or data beat that no request asked for
  function automatic void queue_raw(input int channel, input logic [1:0] opcode, input logic [7:0] tag);
    if (channel == 1) begin
      response_t response;
      response.drive = cycle;
      response.tag = tag;
      response.opcode = opcode;
      response.raw = 1;
      response.precise = 0;
      response_queue.push_back(response);
    end else begin
      beat_t beat;
      beat.drive = cycle;
      beat.tag = tag;
      beat.ready = 1;
      beat.data = line_data(32'h7E57_0000 | tag);
      beat.poison = 0;
      beat.raw = 1;
      beat_queue.push_back(beat);
    end
  endfunction

  function automatic logic [7:0] allocate_snoop_tag();
    for (int i = 0; i < 256; i++) begin
      logic [7:0] tag;
      tag = next_snoop_tag;
      next_snoop_tag++;
      if (!snoops.exists(tag)) begin
        return tag;
      end
    end
    fail("host ran out of snoop tags");
    return 8'd0;
  endfunction

  // Every state of the host is idle
  function automatic logic quiet(input logic allow_held);
    if (snoop_queue.size() != 0 || snoops.size() != 0 || response_queue.size() != 0
        || beat_queue.size() != 0 || read_queue.size() != 0) begin
      return 0;
    end
    if (requests.size() != (allow_held ? held_tags.size() : 0)) begin
      return 0;
    end
    for (int c = 0; c < 64; c++) begin
      if (stream_left[c] != 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic string summary();
    int streams;
    streams = 0;
    for (int c = 0; c < 64; c++) begin
      streams += stream_left[c];
    end
    return $sformatf("snoops queued %0d outstanding %0d, requests %0d held %0d, answers %0d beats %0d, stores left %0d, credits req %0d rsp %0d dat %0d",
                     snoop_queue.size(), snoops.size(), requests.size(), held_tags.size(), response_queue.size(),
                     beat_queue.size(), streams, req_credits, rsp_credits, dat_credits);
  endfunction

  function automatic void check_credits_home();
    if (req_credits != RX_REQ_CREDITS || rsp_credits != RX_RSP_CREDITS || dat_credits != RX_DAT_CREDITS) begin
      fail($sformatf("idle engine holds back receive credits: request %0d response %0d data %0d",
                     req_credits, rsp_credits, dat_credits));
    end
  endfunction

  function automatic void check_ring_owned(input int channel);
    for (int i = 0; i < ring_size[H2N][channel]; i++) begin
      logic [33:0] line;
      line = slot_line(H2N, ring_base[H2N][channel] + i);
      if (!owned(line)) begin
        fail($sformatf("channel %0d reported armed before slot %0d got its GO", channel,
                       ring_base[H2N][channel] + i));
      end
    end
  endfunction

  function automatic int count_owned(input int direction, input int first, input int count);
    int total;
    total = 0;
    for (int i = 0; i < count; i++) begin
      if (owned(slot_line(direction, first + i))) begin
        total++;
      end
    end
    return total;
  endfunction

  // Find the request log position of a line, last occurrence first
  function automatic int last_request(input logic [33:0] line);
    for (int i = request_log.size() - 1; i >= 0; i--) begin
      if (request_log[i] == line) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Find the first request of a line since the mark
  function automatic int first_request(input logic [33:0] line);
    for (int i = request_mark; i < request_log.size(); i++) begin
      if (request_log[i] == line) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic void mark_requests();
    request_mark = request_log.size();
  endfunction

  function automatic void reset_state();
    publications = 0;
    req_credits = 0;
    req_returned = 0;
    snoops_done = 0;
    rsp_credits = 0;
    dat_credits = 0;
    engine_credit_seen = 0;
    for (int i = 0; i < 3; i++) begin
      tx_initial_left[i] = tx_initial[i];
      tx_held[i] = 0;
      tx_return_pending[i] = 0;
    end
    requests.delete();
    held_tags.delete();
    plans.delete();
    races.delete();
    retry_sampled.delete();
    retry_line.delete();
    response_queue.delete();
    beat_queue.delete();
    snoop_queue.delete();
    snoops.delete();
    read_queue.delete();
    owner_engine.delete();
    for (int c = 0; c < 64; c++) begin
      stream_left[c] = 0;
    end
  endfunction

  initial begin
    tx_initial[0] = 8;
    tx_initial[1] = 8;
    tx_initial[2] = 8;
    for (int i = 0; i < 3; i++) begin
      tx_stall[i] = 0;
    end
    hold_all = 0;
    answer_delay = 64;
    consumer_auto = 1;
    consumer_delay = 0;
    h2n_rate = 1024;
    h2n_tokens = 0;
    producer_turn = 0;
    next_snoop_tag = 0;
    request_mark = 0;
    max_latency = 0;
    latency_samples = 0;
    n2h_window_beats = 0;
    random_state = 32'h1234_5678;
    reset_seen = 0;
    reset_release_cycle = 0;
    settling = 0;
    reset_state();
  end

  // Take one engine request
  task automatic take_request();
    logic [33:0] line;
    int direction;
    int tag;
    request_t request;
    line = lnk_tx_req_addr;
    tag = lnk_tx_req_tag;
    direction = line_direction(line);
    if (tx_held[0] == 0) begin
      fail($sformatf("request tag %0d sent without a transmit request credit", tag));
    end else begin
      tx_held[0]--;
    end
    tx_return_pending[0]++;
    request_log.push_back(line);
    if (requests.exists(tag)) begin
      fail($sformatf("request tag %0d reused while outstanding", tag));
      return;
    end
    foreach (requests[t]) begin
      if (requests[t].line == line) begin
        fail($sformatf("second request for line %h while tag %0d is outstanding", line, t));
      end
    end
    case (lnk_tx_req_opcode)
      REQ_RDOWN: begin
        if (direction != H2N) begin
          fail($sformatf("RdOwn for line %h outside the H2N window", line));
        end
        if (owned(line)) begin
          fail($sformatf("RdOwn for line %h that the engine already owns", line));
        end
      end
      REQ_ITOM: begin
        if (direction != N2H) begin
          fail($sformatf("ItoM for line %h outside the N2H window", line));
        end else if (!n2h_slot_busy[line[7:0]]) begin
          fail($sformatf("ItoM for N2H slot %0d that holds no message", line[7:0]));
        end
        if (owned(line)) begin
          fail($sformatf("ItoM for line %h that the engine already owns", line));
        end
      end
      REQ_EVICT: begin
        if (direction != H2N) begin
          fail($sformatf("Evict for line %h outside the H2N window", line));
        end
        if (!owned(line)) begin
          fail($sformatf("Evict for line %h that the engine does not own", line));
        end
      end
      default: begin
        fail($sformatf("request with reserved opcode %0d", lnk_tx_req_opcode));
      end
    endcase
    if (retry_sampled.exists(tag)) begin
      if (retry_line[tag] == line && cycle < retry_sampled[tag] + RETRY_BACKOFF) begin
        fail($sformatf("tag %0d issued again %0d cycles after its Retry", tag,
                       cycle - retry_sampled[tag]));
      end
      retry_sampled.delete(tag);
    end
    request.line = line;
    request.opcode = lnk_tx_req_opcode;
    request.arrival = cycle;
    request.answered = 0;
    requests[tag] = request;
    if (hold_all) begin
      held_tags.push_back(tag);
    end else begin
      schedule_answer(tag, cycle + answer_delay - 1);
    end
  endtask

  // Take one snoop response
  task automatic take_response();
    int tag;
    outstanding_t entry;
    int latency;
    tag = lnk_tx_rsp_tag;
    if (tx_held[1] == 0) begin
      fail($sformatf("snoop response tag %0d sent without a transmit response credit", tag));
    end else begin
      tx_held[1]--;
    end
    tx_return_pending[1]++;
    if (!snoops.exists(tag) || snoops[tag].awaiting_data) begin
      fail($sformatf("snoop response for tag %0d that has no snoop outstanding", tag));
      return;
    end
    entry = snoops[tag];
    latency = cycle - entry.sampled;
    if (lnk_tx_rsp_opcode != RSP_I && lnk_tx_rsp_opcode != RSP_I_FWD_M) begin
      fail($sformatf("snoop response with reserved opcode %0d", lnk_tx_rsp_opcode));
    end else if (int'(lnk_tx_rsp_opcode) != entry.coherent_response) begin
      fail($sformatf("snoop tag %0d line %h answered %s, the home expected %s", tag, entry.snoop.line,
                     lnk_tx_rsp_opcode == RSP_I ? "RspI" : "RspIFwdM",
                     entry.coherent_response == RSP_I ? "RspI" : "RspIFwdM"));
    end
    if (entry.snoop.expect_response >= 0 && int'(lnk_tx_rsp_opcode) != entry.snoop.expect_response) begin
      fail($sformatf("snoop tag %0d line %h answered %0d, the model expected %0d", tag, entry.snoop.line,
                     lnk_tx_rsp_opcode, entry.snoop.expect_response));
    end
    if (entry.snoop.measure) begin
      latency_samples++;
      if (latency > max_latency) begin
        max_latency = latency;
      end
      if (latency != SNOOP_LATENCY) begin
        fail($sformatf("uncontended snoop to line %h answered after %0d cycles, not %0d",
                       entry.snoop.line, latency, SNOOP_LATENCY));
      end
    end
    // The data beat of a RspIFwdM may come before or after its response
    if (lnk_tx_rsp_opcode == RSP_I_FWD_M && !snoops[tag].beat_taken) begin
      snoops[tag].awaiting_data = 1;
    end else begin
      if (lnk_tx_rsp_opcode != RSP_I_FWD_M && snoops[tag].beat_taken) begin
        fail($sformatf("snoop tag %0d answered RspI after a data beat with its tag", tag));
      end
      snoops.delete(tag);
      snoops_done++;
    end
  endtask

  // Take one forwarded line
  task automatic take_beat();
    int tag;
    outstanding_t entry;
    expect_t item;
    logic have_item;
    tag = lnk_tx_dat_tag;
    if (tx_held[2] == 0) begin
      fail($sformatf("data beat tag %0d sent without a transmit data credit", tag));
    end else begin
      tx_held[2]--;
    end
    tx_return_pending[2]++;
    if (!snoops.exists(tag) || snoops[tag].beat_taken
        || (!snoops[tag].awaiting_data && snoops[tag].coherent_response != RSP_I_FWD_M)) begin
      fail($sformatf("data beat tag %0d belongs to no RspIFwdM", tag));
      return;
    end
    entry = snoops[tag];
    if (entry.awaiting_data) begin
      snoops.delete(tag);
      snoops_done++;
    end else begin
      snoops[tag].beat_taken = 1;
    end
    memory[entry.snoop.line] = lnk_tx_dat_data;
    memory_poison[entry.snoop.line] = lnk_tx_dat_poison;
    if (measuring) begin
      n2h_window_beats++;
    end
    have_item = 0;
    if (entry.snoop.has_expect) begin
      item = entry.snoop.data_expect;
      have_item = 1;
      if (entry.snoop.channel >= 0) begin
        n2h_expect[entry.snoop.channel].delete(entry.snoop.index);
      end
    end else if (entry.snoop.channel >= 0) begin
      int position;
      position = entry.snoop.index;
      if (n2h_expect[entry.snoop.channel].exists(position)) begin
        item = n2h_expect[entry.snoop.channel][position];
        n2h_expect[entry.snoop.channel].delete(position);
        have_item = 1;
      end
    end
    if (!have_item) begin
      fail($sformatf("line %h forwarded with no expected N2H message", entry.snoop.line));
    end else begin
      if (lnk_tx_dat_poison != item.poison) begin
        fail($sformatf("line %h forwarded with poison %0d, expected %s", entry.snoop.line,
                       lnk_tx_dat_poison, expect_text(item)));
      end
      if (lnk_tx_dat_data != expected_data(item)) begin
        fail($sformatf("line %h forwarded with wrong data, expected %s", entry.snoop.line, expect_text(item)));
      end
    end
  endtask

  // Remember which requests completed a line, the last two, for the slot record
  function automatic void note_completion(input logic [33:0] line, input logic [7:0] tag);
    if (completion_tag.exists(line)) begin
      earlier_tag[line] = completion_tag[line];
      earlier_retried[line] = completion_retried[line];
    end
    completion_tag[line] = tag;
    completion_retried[line] = retried_since.exists(line) && retried_since[line];
    retried_since[line] = 0;
  endfunction

  // Send the answer of a request
  task automatic send_response(input int position);
    response_t response;
    logic [7:0] tag;
    logic [33:0] line;
    response = response_queue[position];
    response_queue.delete(position);
    tag = response.tag;
    lnk_rx_rsp_valid <= 1;
    lnk_rx_rsp_opcode <= response.opcode;
    lnk_rx_rsp_tag <= tag;
    rsp_credits--;
    if (response.precise && response.drive != cycle) begin
      fail($sformatf("race answer for tag %0d slipped %0d cycles", tag, cycle - response.drive));
    end
    if (response.raw) begin
      return;
    end
    line = requests[tag].line;
    if (response.opcode == RSP_RETRY) begin
      retried_since[line] = 1;
      retry_sampled[tag] = cycle + 1;
      retry_line[tag] = line;
      requests.delete(tag);
      return;
    end
    case (requests[tag].opcode)
      REQ_RDOWN: begin
        foreach (beat_queue[i]) begin
          if (beat_queue[i].tag == tag && !beat_queue[i].ready) begin
            beat_queue[i].ready = 1;
            beat_queue[i].data = memory_line(line);
            beat_queue[i].poison = beat_queue[i].poison | (memory_poison.exists(line) && memory_poison[line]);
            if (beat_queue[i].drive < cycle) begin
              beat_queue[i].drive = cycle;
            end
            break;
          end
        end
        owner_engine[line] = 1;
      end
      REQ_ITOM: begin
        owner_engine[line] = 1;
        note_completion(line, tag);
        publication_number[line] = publications;
        publications++;
        requests.delete(tag);
        if (consumer_auto) begin
          read_t read;
          read.due = cycle + 1 + (consumer_delay > 0 ? random_next() % (consumer_delay + 1) : 0);
          read.line = line;
          read_queue.push_back(read);
        end
      end
      default: begin
        owner_engine[line] = 0;
        requests.delete(tag);
      end
    endcase
  endtask

  // Send one snoop
  task automatic send_snoop(input int position);
    snoop_t snoop;
    outstanding_t entry;
    logic [7:0] tag;
    int direction;
    snoop = snoop_queue[position];
    snoop_queue.delete(position);
    tag = allocate_snoop_tag();
    direction = line_direction(snoop.line);
    entry.snoop = snoop;
    entry.sent = cycle;
    entry.sampled = cycle + 1;
    entry.awaiting_data = 0;
    entry.beat_taken = 0;
    entry.coherent_response = (direction == N2H && snoop.opcode == SNP_INV && owned(snoop.line))
                              ? RSP_I_FWD_M : RSP_I;
    if (snoop.kind == SNOOP_STORE) begin
      memory[snoop.line] = line_data(snoop.stamp);
      memory_poison[snoop.line] = 0;
    end
    if (snoop.opcode == SNP_INV) begin
      owner_engine[snoop.line] = 0;
    end
    if (snoop.channel >= 0) begin
      n2h_read_cycle[snoop.channel][snoop.index] = cycle;
    end
    snoops[tag] = entry;
    req_credits--;
    lnk_rx_req_valid <= 1;
    lnk_rx_req_opcode <= snoop.opcode;
    lnk_rx_req_addr <= snoop.line;
    lnk_rx_req_tag <= tag;
  endtask

  // Start producer stores within the rate
  task automatic run_producers();
    if (h2n_tokens < 4096) begin
      h2n_tokens += h2n_rate;
    end
    if (h2n_tokens < 1024) begin
      return;
    end
    for (int i = 0; i < 64; i++) begin
      int c;
      c = (producer_turn + i) % 64;
      if (stream_left[c] > 0 && ring_enabled[H2N][c]) begin
        int backlog;
        int slot;
        logic [33:0] line;
        backlog = stream_written[c] - (h2n_delivered[c] - stream_delivered_start[c]);
        slot = ring_base[H2N][c] + (stream_position[c] % ring_size[H2N][c]);
        line = slot_line(H2N, slot);
        if (backlog < ring_size[H2N][c] && owned(line)) begin
          snoop_t snoop;
          snoop = make_snoop(line, SNOOP_STORE, SNP_INV, stream_stamp[c], RSP_I, 0);
          queue_snoop(snoop);
          stream_stamp[c]++;
          stream_written[c]++;
          stream_position[c]++;
          stream_left[c]--;
          h2n_tokens -= 1024;
          producer_turn = c + 1;
          return;
        end
      end
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    lnk_rx_req_valid <= 0;
    lnk_rx_rsp_valid <= 0;
    lnk_rx_dat_valid <= 0;
    lnk_tx_req_credit <= 0;
    lnk_tx_rsp_credit <= 0;
    lnk_tx_dat_credit <= 0;

    // Leave the engine's outputs unjudged until its reset has acted
    if (!rst_n) begin
      reset_state();
      reset_seen = 1;
      reset_release_cycle = cycle + 1;
      settling = 2;
    end else if (settling > 0) begin
      settling--;
    end else begin
      // Check engine outputs
      if (lnk_rx_req_credit || lnk_rx_rsp_credit || lnk_rx_dat_credit) begin
        if (!engine_credit_seen && reset_seen && cycle < reset_release_cycle + 64) begin
          fail($sformatf("receive credit %0d cycles after rst_n rose, inside the sweep",
                         cycle - reset_release_cycle));
        end
        engine_credit_seen = 1;
      end
      if (lnk_rx_req_credit) begin
        req_credits++;
        req_returned++;
        if (req_credits > RX_REQ_CREDITS) begin
          fail("engine returned more request credits than its buffer holds");
        end
        // A snoop's credit returns only once its response, and for RspIFwdM its beat, has left
        if (req_returned > RX_REQ_CREDITS + snoops_done) begin
          fail($sformatf("request credit returned before its snoop was answered: %0d returned, %0d snoops answered",
                         req_returned - RX_REQ_CREDITS, snoops_done));
        end
      end
      if (lnk_rx_rsp_credit) begin
        rsp_credits++;
        if (rsp_credits > RX_RSP_CREDITS) begin
          fail("engine returned more response credits than its buffer holds");
        end
      end
      if (lnk_rx_dat_credit) begin
        dat_credits++;
        if (dat_credits > RX_DAT_CREDITS) begin
          fail("engine returned more data credits than its buffer holds");
        end
      end
      if (lnk_tx_req_valid) begin
        take_request();
      end
      if (lnk_tx_rsp_valid) begin
        take_response();
      end
      if (lnk_tx_dat_valid) begin
        take_beat();
      end

      // Return transmit credits
      if (engine_credit_seen) begin
        for (int i = 0; i < 3; i++) begin
          logic give;
          give = 0;
          if (tx_initial_left[i] > 0) begin
            tx_initial_left[i]--;
            give = 1;
          end else if (tx_return_pending[i] > 0 && !tx_stall[i]) begin
            tx_return_pending[i]--;
            give = 1;
          end
          if (give) begin
            tx_held[i]++;
            case (i)
              0: lnk_tx_req_credit <= 1;
              1: lnk_tx_rsp_credit <= 1;
              default: lnk_tx_dat_credit <= 1;
            endcase
          end
        end
      end

      // Answer requests
      begin
        int best;
        best = -1;
        foreach (response_queue[i]) begin
          if (response_queue[i].drive <= cycle && (best < 0 || response_queue[i].drive < response_queue[best].drive)) begin
            best = i;
          end
        end
        if (best >= 0 && rsp_credits > 0) begin
          send_response(best);
        end
      end
      begin
        int best;
        best = -1;
        foreach (beat_queue[i]) begin
          if (beat_queue[i].ready && beat_queue[i].drive <= cycle
              && (best < 0 || beat_queue[i].drive < beat_queue[best].drive)) begin
            best = i;
          end
        end
        if (best >= 0 && dat_credits > 0) begin
          beat_t beat;
          beat = beat_queue[best];
          beat_queue.delete(best);
          lnk_rx_dat_valid <= 1;
          lnk_rx_dat_tag <= beat.tag;
          lnk_rx_dat_data <= beat.data;
          lnk_rx_dat_poison <= beat.poison;
          dat_credits--;
          if (!beat.raw) begin
            note_completion(requests[beat.tag].line, beat.tag);
            requests.delete(beat.tag);
          end
        end
      end

      // Producers and consumers
      run_producers();
      while (read_queue.size() > 0 && read_queue[0].due <= cycle) begin
        snoop_t snoop;
        snoop = make_snoop(read_queue[0].line, SNOOP_READ, SNP_INV, 0, RSP_I_FWD_M, 0);
        queue_snoop(snoop);
        void'(read_queue.pop_front());
      end

      // Send a snoop, precise ones first
      begin
        int best;
        best = -1;
        foreach (snoop_queue[i]) begin
          if (snoop_queue[i].precise && snoop_queue[i].drive <= cycle) begin
            best = i;
            break;
          end
        end
        if (best < 0) begin
          foreach (snoop_queue[i]) begin
            if (!snoop_queue[i].precise && snoop_queue[i].drive <= cycle) begin
              best = i;
              break;
            end
          end
        end
        if (best >= 0 && req_credits > 0) begin
          if (snoop_queue[best].precise && snoop_queue[best].drive != cycle) begin
            fail($sformatf("race snoop to line %h slipped %0d cycles", snoop_queue[best].line,
                           cycle - snoop_queue[best].drive));
          end
          send_snoop(best);
        end
      end
    end
  end

endmodule
