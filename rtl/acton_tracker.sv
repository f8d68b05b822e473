// Ownership tracker and snoop pipeline

module acton_tracker #(
  parameter int ENTRIES = 38
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Window bases are aligned to 256 lines, so bits 7:0 read as zero.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [33:0]  window_base_h2n,
  input  logic [33:0]  window_base_n2h,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         snoop_valid,
  input  logic [1:0]   snoop_opcode,
  input  logic [33:0]  snoop_addr,
  input  logic [7:0]   snoop_tag,
  input  logic         response_valid,
  input  logic [1:0]   response_opcode,
  input  logic [7:0]   response_tag,
  input  logic         data_valid,
  input  logic [7:0]   data_tag,
  input  logic         data_poison,

  output logic         request_valid,
  input  logic         request_ready,
  output logic [1:0]   request_opcode,
  output logic [33:0]  request_addr,
  output logic [7:0]   request_tag,
  output logic         answer_valid,
  output logic [1:0]   answer_opcode,
  output logic [7:0]   answer_tag,
  output logic         held_answer_valid,
  output logic [1:0]   held_answer_opcode,
  output logic [7:0]   held_answer_tag,
  output logic         forward_valid,
  output logic [7:0]   forward_tag,
  output logic [511:0] forward_data,
  output logic         forward_poison,
  input  logic [2:0]   forward_space,

  output logic         fill_valid,
  output logic [7:0]   fill_slot,

  output logic         read_valid,
  input  logic         read_ready,
  output logic [7:0]   read_slot,
  output logic [15:0]  read_meta,
  input  logic         read_response_valid,
  input  logic [511:0] read_response_data,
  input  logic         read_response_uncorrectable,
  input  logic [15:0]  read_response_meta,

  output logic         h2n_snoop_valid,
  output logic [7:0]   h2n_snoop_slot,
  input  logic [3:0]   h2n_select_state,
  input  logic         h2n_delivery_now,
  output logic         h2n_decision_valid,
  output logic [3:0]   h2n_decision_state,
  output logic         h2n_complete_valid,
  output logic [7:0]   h2n_complete_slot,
  output logic [3:0]   h2n_complete_state,
  output logic         h2n_finish_valid,
  output logic [7:0]   h2n_finish_slot,
  input  logic         h2n_need_valid,
  input  logic [7:0]   h2n_need_slot,
  input  logic [1:0]   h2n_need_kind,
  output logic         h2n_need_grant,
  output logic         h2n_record_valid,
  output logic [7:0]   h2n_record_slot,
  output logic [7:0]   h2n_record_tag,
  output logic [2:0]   h2n_record_flags,

  output logic         n2h_snoop_valid,
  output logic [7:0]   n2h_snoop_slot,
  input  logic [3:0]   n2h_select_state,
  output logic         n2h_decision_valid,
  output logic [3:0]   n2h_decision_state,
  output logic         n2h_complete_valid,
  output logic [7:0]   n2h_complete_slot,
  output logic [3:0]   n2h_complete_state,
  output logic         n2h_finish_valid,
  output logic [7:0]   n2h_finish_slot,
  input  logic         n2h_need_valid,
  input  logic [7:0]   n2h_need_slot,
  output logic         n2h_need_grant,
  output logic         n2h_record_valid,
  output logic [7:0]   n2h_record_slot,
  output logic [7:0]   n2h_record_tag,
  output logic [2:0]   n2h_record_flags,
  output logic         n2h_record_read_valid,
  output logic [7:0]   n2h_record_read_slot,
  input  logic         n2h_record_read_ready,

  output logic [7:0]   decision_slot,

  input  logic         intake_valid,
  input  logic [7:0]   intake_slot,
  output logic         intake_grant,

  output logic [2:0]   protocol_errors,
  output logic         overrun,
  output logic         overrun_decided_valid,
  output logic [7:0]   overrun_decided_slot,
  output logic         overrun_filled_valid,
  output logic [7:0]   overrun_filled_slot
);

  // Entry states
  localparam logic [2:0] ENTRY_FREE      = 3'd0;
  localparam logic [2:0] ENTRY_READY     = 3'd1;
  localparam logic [2:0] ENTRY_BACKOFF   = 3'd2;
  localparam logic [2:0] ENTRY_WAIT_GO   = 3'd3;
  localparam logic [2:0] ENTRY_WAIT_DATA = 3'd4;

  // Request kinds
  localparam logic [1:0] KIND_ARM   = 2'd0;
  localparam logic [1:0] KIND_FILL  = 2'd1;
  localparam logic [1:0] KIND_EVICT = 2'd2;
  localparam logic [1:0] KIND_PUB   = 2'd3;

  // Slot states that the decision reads or writes
  localparam logic [3:0] ARMED      = 4'd3;
  localparam logic [3:0] FILL_NEED  = 4'd4;
  localparam logic [3:0] FILLING    = 4'd5;
  localparam logic [3:0] FULL       = 4'd8;
  localparam logic [3:0] FULL_P     = 4'd9;
  localparam logic [3:0] OVER       = 4'd10;
  localparam logic [3:0] OVER_P     = 4'd11;
  localparam logic [3:0] PUBLISHED  = 4'd3;
  localparam logic [3:0] READING    = 4'd4;

  // Link opcodes
  localparam logic [1:0] SNP_INV    = 2'd0;
  localparam logic [1:0] RSP_GO     = 2'd0;
  localparam logic [1:0] RSP_RETRY  = 2'd1;
  localparam logic [1:0] REQ_RDOWN  = 2'd0;
  localparam logic [1:0] REQ_ITOM   = 2'd1;
  localparam logic [1:0] REQ_EVICT  = 2'd2;
  localparam logic [1:0] RSP_I      = 2'd0;
  localparam logic [1:0] RSP_I_FWD  = 2'd1;

  localparam int INDEX_WIDTH = $clog2(ENTRIES);
  localparam int FIELD_GATES = (ENTRIES + 1) / 2;

  // Entry registers
  logic [2:0]  entry_state [ENTRIES];
  logic [1:0]  entry_kind [ENTRIES];
  logic [7:0]  entry_slot [ENTRIES];
  logic [33:0] entry_addr [ENTRIES];
  logic        entry_held [ENTRIES];
  logic [7:0]  entry_held_tag [ENTRIES];
  logic        entry_retried [ENTRIES];
  logic [3:0]  entry_backoff [ENTRIES];
  logic        older [ENTRIES][ENTRIES];

  // Leave the gated clocks out of the simulator's trace, whose build stops
  // with an internal error when it holds them
  /* verilator tracing_off */
  logic [FIELD_GATES-1:0] field_clk;
  /* verilator tracing_on */

  // Entries allocated in the last cycle
  logic [ENTRIES-1:0] aged_low;
  logic [ENTRIES-1:0] aged_high;
  logic [ENTRIES-1:0] allocated;
  logic [7:0]         allocated_low_slot;
  logic [1:0]         allocated_high_kind;
  logic [7:0]         allocated_high_slot;

  // Delivered state of a full or overrun slot
  function automatic logic [3:0] delivered(input logic [3:0] value);
    delivered = (value == OVER) | (value == OVER_P) ? FILL_NEED : ARMED;
  endfunction

  //--------------------------------------------------------------------
  // E1 alignment

  logic               align_valid;
  logic [1:0]         align_opcode;
  logic [7:0]         align_slot;
  logic [7:0]         align_tag;
  logic               align_h2n;
  logic               align_n2h;
  logic [ENTRIES-1:0] align_upper;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= snoop_valid;
    end
  end

  // Compare the upper line bits a cycle ahead of the match
  // An entry whose fields are written at this edge is left out, and so
  // stays out of the match for one more cycle.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      align_upper[i] <= (entry_addr[i][33:8] == snoop_addr[33:8]) & !allocated[i];
    end
  end

  // Decode the windows, H2N first where both match
  always_ff @(posedge clk) begin
    align_opcode <= snoop_opcode;
    align_slot <= snoop_addr[7:0];
    align_tag <= snoop_tag;
    align_h2n <= (snoop_addr[33:8] == window_base_h2n[33:8]);
    align_n2h <= (snoop_addr[33:8] == window_base_n2h[33:8])
               & (snoop_addr[33:8] != window_base_h2n[33:8]);
  end

  assign h2n_snoop_valid = align_valid & align_h2n;
  assign h2n_snoop_slot = align_slot;
  assign n2h_snoop_valid = align_valid & align_n2h;
  assign n2h_snoop_slot = align_slot;

  //--------------------------------------------------------------------
  // E2 match

  logic [ENTRIES-1:0] hit;
  logic [ENTRIES-1:0] oldest_hit;
  logic [ENTRIES-1:0] waits_data;

  // Take the entries as ordered by the snoop, after the responses sampled with it
  // An entry allocated in the last two cycles is left out while its fields
  // are written; its slot state, written at the allocation, answers for it.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      hit[i] = (entry_state[i] != ENTRY_FREE) & !allocated[i]
             & align_upper[i] & (entry_addr[i][7:0] == align_slot);
      waits_data[i] = (entry_state[i] == ENTRY_WAIT_DATA);
    end
    for (int i = 0; i < ENTRIES; i++) begin
      oldest_hit[i] = hit[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != i) begin
          oldest_hit[i] = oldest_hit[i] & !(hit[j] & older[j][i]);
        end
      end
    end
  end

  logic               match_valid;
  logic [ENTRIES-1:0] match;
  logic               match_pending;
  logic               match_waits_data;
  logic [1:0]         match_opcode;
  logic [7:0]         match_slot;
  logic [7:0]         match_tag;
  logic               match_h2n;
  logic               match_n2h;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
      match <= '0;
      match_pending <= 1'b0;
      match_waits_data <= 1'b0;
    end else begin
      match_valid <= align_valid;
      match <= align_valid ? oldest_hit : '0;
      match_pending <= align_valid & (|(hit & ~waits_data));
      match_waits_data <= align_valid & (|(hit & waits_data));
    end
  end

  always_ff @(posedge clk) begin
    match_opcode <= align_opcode;
    match_slot <= align_slot;
    match_tag <= align_tag;
    match_h2n <= align_h2n;
    match_n2h <= align_n2h;
  end

  assign decision_slot = match_slot;

  //--------------------------------------------------------------------
  // Responses and data

  logic [ENTRIES-1:0] go_hit;
  logic [ENTRIES-1:0] retry_hit;
  logic [ENTRIES-1:0] data_hit;
  logic [ENTRIES-1:0] go_done;
  logic [ENTRIES-1:0] data_reuse;
  logic               response_error;
  logic               data_error;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic response_here;
      logic data_here;
      logic read_kind;
      response_here = response_valid & (response_tag == 8'(i)) & (entry_state[i] == ENTRY_WAIT_GO);
      data_here = data_valid & (data_tag == 8'(i));
      read_kind = (entry_kind[i] == KIND_ARM) | (entry_kind[i] == KIND_FILL);
      go_hit[i] = response_here & (response_opcode == RSP_GO);
      retry_hit[i] = response_here & (response_opcode == RSP_RETRY);
      data_hit[i] = data_here & read_kind
                  & ((entry_state[i] == ENTRY_WAIT_DATA) | go_hit[i]);
      go_done[i] = go_hit[i] & !read_kind;
      data_reuse[i] = data_hit[i] & entry_held[i] & (entry_kind[i] == KIND_ARM);
    end
    response_error = response_valid & !(|go_hit) & !(|retry_hit);
    data_error = data_valid & !(|data_hit);
  end

  // Look up the entries that the tags name
  logic [1:0]  response_kind;
  logic [7:0]  response_slot;
  logic        response_retried;
  logic [1:0]  data_kind;
  logic [7:0]  data_slot;
  logic        data_held;
  logic [7:0]  data_held_tag;
  logic        data_retried;
  logic        data_awaited;

  always_comb begin
    response_kind = KIND_ARM;
    response_slot = '0;
    response_retried = 1'b0;
    data_kind = KIND_ARM;
    data_slot = '0;
    data_held = 1'b0;
    data_held_tag = '0;
    data_retried = 1'b0;
    data_awaited = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (response_tag == 8'(i)) begin
        response_kind = entry_kind[i];
        response_slot = entry_slot[i];
        response_retried = entry_retried[i];
      end
      if (data_tag == 8'(i)) begin
        data_kind = entry_kind[i];
        data_slot = entry_slot[i];
        data_held = entry_held[i];
        data_held_tag = entry_held_tag[i];
        data_retried = entry_retried[i];
        data_awaited = (entry_state[i] == ENTRY_WAIT_GO) | (entry_state[i] == ENTRY_WAIT_DATA);
      end
    end
  end

  // Complete hand-offs and publications
  logic       data_completes;
  logic       data_fill;
  logic [3:0] data_slot_state;
  logic       publish_completes;
  logic       evict_completes;

  assign data_completes = |data_hit;
  assign data_fill = (data_kind == KIND_FILL);
  assign publish_completes = |go_done & (response_kind == KIND_PUB);
  assign evict_completes = |go_done & (response_kind == KIND_EVICT);

  always_comb begin
    if (!data_fill) begin
      data_slot_state = data_held ? FILLING : ARMED;
    end else if (data_held) begin
      data_slot_state = data_poison ? OVER_P : OVER;
    end else begin
      data_slot_state = data_poison ? FULL_P : FULL;
    end
  end

  assign h2n_complete_valid = data_completes;
  assign h2n_complete_slot = data_slot;
  assign h2n_complete_state = data_slot_state;
  assign n2h_complete_valid = publish_completes;
  assign n2h_complete_slot = response_slot;
  assign n2h_complete_state = PUBLISHED;

  // Write the line of a fill entry that has or is getting its GO
  // The store write does not wait for the GO decode; a beat that turns out
  // to be early leaves the slot FILLING, and the real data overwrites it.
  assign fill_valid = data_valid & data_fill & data_awaited;
  assign fill_slot = data_slot;

  assign h2n_record_valid = data_completes & data_fill;
  assign h2n_record_slot = data_slot;
  assign h2n_record_tag = data_tag;
  assign h2n_record_flags = {data_poison, data_held, data_retried};
  assign n2h_record_valid = publish_completes;
  assign n2h_record_slot = response_slot;
  assign n2h_record_tag = response_tag;
  assign n2h_record_flags = {2'b00, response_retried};

  // Return an evicted slot to idle one cycle later; no snoop answer depends on it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h2n_finish_valid <= 1'b0;
    end else begin
      h2n_finish_valid <= evict_completes;
    end
  end

  always_ff @(posedge clk) begin
    h2n_finish_slot <= response_slot;
  end

  // Answer a held snoop once its data is written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_answer_valid <= 1'b0;
    end else begin
      held_answer_valid <= data_completes & data_held;
    end
  end

  always_ff @(posedge clk) begin
    held_answer_tag <= data_held_tag;
  end

  assign held_answer_opcode = RSP_I;

  // Keep the data completions for the next decision
  logic       complete_h2n_valid;
  logic [7:0] complete_h2n_slot;
  logic [3:0] complete_h2n_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_h2n_valid <= 1'b0;
    end else begin
      complete_h2n_valid <= data_completes;
    end
  end

  always_ff @(posedge clk) begin
    complete_h2n_slot <= data_slot;
    complete_h2n_state <= data_slot_state;
  end

  //--------------------------------------------------------------------
  // E3 decision

  logic [2:0]         matched_state;
  logic [1:0]         matched_kind;
  logic               matched_held;
  logic               matched_data;
  logic [3:0]         matched_fill_state;
  logic [ENTRIES-1:0] data_named;

  // Read the matched entry as it stands now
  always_comb begin
    matched_state = ENTRY_FREE;
    matched_kind = KIND_ARM;
    matched_held = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      data_named[i] = (data_tag == 8'(i));
      if (match[i]) begin
        matched_state = matched_state | entry_state[i];
        matched_kind = matched_kind | entry_kind[i];
        matched_held = matched_held | entry_held[i];
      end
    end
    matched_data = data_valid & (|(match & data_named)) & (matched_state == ENTRY_WAIT_DATA);
  end

  // Slot state after the matched entry's data is written in this cycle
  always_comb begin
    if (matched_kind != KIND_FILL) begin
      matched_fill_state = matched_held ? FILLING : ARMED;
    end else if (matched_held) begin
      matched_fill_state = data_poison ? OVER_P : OVER;
    end else begin
      matched_fill_state = data_poison ? FULL_P : FULL;
    end
  end

  // Answer at once when the awaited data has come, else hold the snoop
  // A GO or Retry sampled after the snoop is ordered after it, so an entry
  // that waited for GO at the snoop answers RspI whatever has come since.
  logic entry_done;
  logic entry_waits_data;

  assign entry_waits_data = match_waits_data & (matched_state == ENTRY_WAIT_DATA) & !matched_data;
  assign entry_done = !match_pending & !entry_waits_data;

  // Forward the slot updates ordered ahead of the snoop
  logic       decided_valid;
  logic       decided_h2n;
  logic [7:0] decided_slot;
  logic [3:0] decided_state;
  logic [3:0] slot_state;

  always_comb begin
    if (match_h2n) begin
      slot_state = h2n_select_state;
      if (complete_h2n_valid & (complete_h2n_slot == match_slot)) begin
        slot_state = complete_h2n_state;
      end
    end else begin
      slot_state = n2h_select_state;
    end
    if (decided_valid & (decided_h2n == match_h2n) & (decided_slot == match_slot)) begin
      slot_state = decided_state;
    end
    if (match_waits_data & matched_data) begin
      slot_state = matched_fill_state;
    end
    if (match_h2n & h2n_delivery_now) begin
      slot_state = delivered(slot_state);
    end
  end

  // Decide the answer
  logic snoop_inv;
  logic decide_hold;
  logic decide_second;
  logic decide_fill;
  logic decide_overrun;
  logic decide_forward;
  logic decide_allocate;
  logic low_found;
  logic [ENTRIES-1:0] low_free;

  assign snoop_inv = match_valid & (match_opcode == SNP_INV);
  assign decide_hold = snoop_inv & entry_waits_data & !matched_held;
  assign decide_second = snoop_inv & entry_waits_data & matched_held;
  assign decide_fill = snoop_inv & entry_done & match_h2n & (slot_state == ARMED);
  assign decide_overrun = snoop_inv & entry_done & match_h2n
                        & ((slot_state == FULL) | (slot_state == FULL_P));
  assign decide_forward = snoop_inv & entry_done & match_n2h & (slot_state == PUBLISHED);
  assign decide_allocate = decide_fill & low_found;

  assign h2n_decision_valid = decide_fill | decide_overrun;
  assign n2h_decision_valid = decide_forward;

  always_comb begin
    if (decide_overrun) begin
      h2n_decision_state = slot_state[0] ? OVER_P : OVER;
    end else if (low_found) begin
      h2n_decision_state = FILLING;
    end else begin
      h2n_decision_state = FILL_NEED;
    end
  end

  assign n2h_decision_state = READING;

  // Register the answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= match_valid & !decide_hold;
    end
  end

  always_ff @(posedge clk) begin
    answer_opcode <= decide_forward ? RSP_I_FWD : RSP_I;
    answer_tag <= match_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decided_valid <= 1'b0;
    end else begin
      decided_valid <= h2n_decision_valid | n2h_decision_valid;
    end
  end

  always_ff @(posedge clk) begin
    decided_h2n <= match_h2n;
    decided_slot <= match_slot;
    decided_state <= match_h2n ? h2n_decision_state : n2h_decision_state;
  end

  //--------------------------------------------------------------------
  // Allocation

  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] high_free;
  logic               high_found;
  logic               two_free;
  logic               second_allowed;
  logic               second_valid;
  logic [1:0]         second_kind;
  logic [7:0]         second_slot;
  logic               scheduler_turn;
  logic [ENTRIES-1:0] allocate_low;
  logic [ENTRIES-1:0] allocate_high;

  // Keep an entry that a snoop matched until its decision
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      free[i] = (entry_state[i] == ENTRY_FREE) & !match[i];
    end
    low_free = '0;
    low_found = 1'b0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (free[i]) begin
        low_free = '0;
        low_free[i] = 1'b1;
        low_found = 1'b1;
      end
    end
    high_free = '0;
    high_found = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (free[i]) begin
        high_free = '0;
        high_free[i] = 1'b1;
        high_found = 1'b1;
      end
    end
    two_free = |(free & ~low_free);
  end

  // Give the second entry to intake, then the schedulers in turn
  // The last free entry goes to the schedulers only when no H2N snoop is
  // at its decision, so the decision never waits for an entry.
  assign second_allowed = two_free | (high_found & !(match_valid & match_h2n));

  always_comb begin
    intake_grant = 1'b0;
    h2n_need_grant = 1'b0;
    n2h_need_grant = 1'b0;
    second_valid = 1'b0;
    second_kind = KIND_PUB;
    second_slot = intake_slot;
    if (intake_valid) begin
      intake_grant = second_allowed;
      second_valid = second_allowed;
    end else if (h2n_need_valid & (!n2h_need_valid | !scheduler_turn)) begin
      h2n_need_grant = second_allowed;
      second_valid = second_allowed;
      second_kind = h2n_need_kind;
      second_slot = h2n_need_slot;
    end else if (n2h_need_valid) begin
      n2h_need_grant = second_allowed;
      second_valid = second_allowed;
      second_slot = n2h_need_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scheduler_turn <= 1'b0;
    end else if (h2n_need_grant | n2h_need_grant) begin
      scheduler_turn <= h2n_need_grant;
    end
  end

  assign allocate_low = decide_allocate ? low_free : '0;
  assign allocate_high = second_valid ? high_free : '0;

  //--------------------------------------------------------------------
  // Request issue, oldest ready entry first

  logic [ENTRIES-1:0]     ready;
  logic [ENTRIES-1:0]     oldest_ready;
  logic                   stage_load;
  logic [ENTRIES-1:0]     issue_pick;
  logic [INDEX_WIDTH-1:0] issue_index;
  logic [1:0]             issue_kind;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      ready[i] = (entry_state[i] == ENTRY_READY) & !allocated[i];
    end
    for (int i = 0; i < ENTRIES; i++) begin
      oldest_ready[i] = ready[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != i) begin
          oldest_ready[i] = oldest_ready[i] & !(ready[j] & older[j][i]);
        end
      end
    end
  end

  // Hold the picked entry as one bit an entry; its fields stay put while it waits
  // Pick only while the link port holds a request credit, so that an entry
  // back from a Retry cannot be overtaken in the register while credits are out.
  assign stage_load = (|ready) & request_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      issue_pick <= '0;
    end else if (stage_load) begin
      request_valid <= 1'b1;
      issue_pick <= oldest_ready;
    end else if (request_ready) begin
      request_valid <= 1'b0;
    end
  end

  // Read the picked entry's request
  always_comb begin
    issue_index = '0;
    issue_kind = KIND_ARM;
    request_addr = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (issue_pick[i]) begin
        issue_index = issue_index | INDEX_WIDTH'(i);
        issue_kind = issue_kind | entry_kind[i];
        request_addr = request_addr | entry_addr[i];
      end
    end
    case (issue_kind)
      KIND_PUB: request_opcode = REQ_ITOM;
      KIND_EVICT: request_opcode = REQ_EVICT;
      default: request_opcode = REQ_RDOWN;
    endcase
  end

  assign request_tag = 8'(issue_index);

  //--------------------------------------------------------------------
  // Entry updates

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        issue_here;
    logic [7:0]  field_slot;
    logic [33:0] field_addr;

    assign issue_here = stage_load & oldest_ready[i];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_state[i] <= ENTRY_FREE;
      end else if (allocate_low[i] | allocate_high[i]) begin
        entry_state[i] <= ENTRY_READY;
      end else if (data_hit[i]) begin
        entry_state[i] <= data_reuse[i] ? ENTRY_READY : ENTRY_FREE;
      end else if (go_done[i]) begin
        entry_state[i] <= ENTRY_FREE;
      end else if (go_hit[i]) begin
        entry_state[i] <= ENTRY_WAIT_DATA;
      end else if (retry_hit[i]) begin
        entry_state[i] <= ENTRY_BACKOFF;
      end else if (issue_here) begin
        entry_state[i] <= ENTRY_WAIT_GO;
      end else if ((entry_state[i] == ENTRY_BACKOFF) & (entry_backoff[i] == 4'd0)) begin
        entry_state[i] <= ENTRY_READY;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_held[i] <= 1'b0;
      end else if (allocate_low[i] | allocate_high[i] | data_hit[i]) begin
        entry_held[i] <= 1'b0;
      end else if (decide_hold & match[i]) begin
        entry_held[i] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (decide_hold & match[i]) begin
        entry_held_tag[i] <= match_tag;
      end
    end

    always_ff @(posedge clk) begin
      if (aged_low[i]) begin
        entry_kind[i] <= KIND_FILL;
      end else if (aged_high[i]) begin
        entry_kind[i] <= allocated_high_kind;
      end else if (data_reuse[i]) begin
        entry_kind[i] <= KIND_FILL;
      end
    end

    // Write the line and slot under the pair's gate
    always_ff @(posedge field_clk[i / 2]) begin
      if (aged_low[i]) begin
        field_slot <= allocated_low_slot;
        field_addr <= {window_base_h2n[33:8], allocated_low_slot};
      end else if (aged_high[i]) begin
        field_slot <= allocated_high_slot;
        if (allocated_high_kind == KIND_PUB) begin
          field_addr <= {window_base_n2h[33:8], allocated_high_slot};
        end else begin
          field_addr <= {window_base_h2n[33:8], allocated_high_slot};
        end
      end
    end

    assign entry_slot[i] = field_slot;
    assign entry_addr[i] = field_addr;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_retried[i] <= 1'b0;
      end else if (allocate_low[i] | allocate_high[i] | data_reuse[i]) begin
        entry_retried[i] <= 1'b0;
      end else if (retry_hit[i]) begin
        entry_retried[i] <= 1'b1;
      end
    end

    // Back off sixteen cycles after a Retry
    always_ff @(posedge clk) begin
      if (retry_hit[i]) begin
        entry_backoff[i] <= 4'd15;
      end else if (entry_state[i] == ENTRY_BACKOFF) begin
        entry_backoff[i] <= entry_backoff[i] - 4'd1;
      end
    end
  end

  // Age the entries one cycle after allocation, the decision's entry first
  // A new entry is kept from issue for that cycle, so the order still holds.
  // Keep a separate copy for the match and the issue, to spare the age matrix's fan-out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aged_low <= '0;
      aged_high <= '0;
      allocated <= '0;
    end else begin
      aged_low <= allocate_low;
      aged_high <= allocate_high;
      allocated <= allocate_low | allocate_high;
    end
  end

  // Write a new entry's fields one cycle after its allocation
  always_ff @(posedge clk) begin
    allocated_low_slot <= match_slot;
    allocated_high_kind <= second_kind;
    allocated_high_slot <= second_slot;
  end

  // Gate the line and slot fields of each pair of entries
  // aged_low and aged_high are the registered selects of the entries written
  // at the next edge, so the match and pick logic stay clear of the gates.
  for (genvar p = 0; p < FIELD_GATES; p++) begin : g_field_gate
    localparam int LAST = (2 * p + 1 < ENTRIES) ? 2 * p + 1 : 2 * p;

    logic field_enable;

    assign field_enable = aged_low[2 * p] | aged_high[2 * p] | aged_low[LAST] | aged_high[LAST] | ~rst_n;

    /* verilator tracing_off */
    acton_clock_gate u_field_gate (
      .clk         (clk),
      .enable      (field_enable),
      .test_enable (scan_en),
      .gated_clk   (field_clk[p])
    );
    /* verilator tracing_on */
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_age_row
    for (genvar j = 0; j < ENTRIES; j++) begin : g_age_column
      if (i < j) begin : g_pair
        logic older_bit;
        logic new_i;
        logic new_j;

        assign new_i = aged_low[i] | aged_high[i];
        assign new_j = aged_low[j] | aged_high[j];

        always_ff @(posedge clk) begin
          if (new_i & new_j) begin
            older_bit <= aged_low[i];
          end else if (new_i) begin
            older_bit <= 1'b0;
          end else if (new_j) begin
            older_bit <= 1'b1;
          end
        end

        assign older[i][j] = older_bit;
        assign older[j][i] = !older_bit;
      end else if (i == j) begin : g_self
        assign older[i][j] = 1'b0;
      end
    end
  end

  //--------------------------------------------------------------------
  // N2H snoop data

  localparam int QUEUE_DEPTH = 16;

  logic [7:0] queue_slot [QUEUE_DEPTH];
  logic [7:0] queue_tag [QUEUE_DEPTH];
  logic [3:0] queue_head;
  logic [3:0] queue_tail;
  logic [4:0] queue_count;
  logic       queue_push;
  logic       queue_pop;
  logic       queue_overflow;
  logic [2:0] reads_in_flight;

  assign queue_push = decide_forward & (queue_count != 5'(QUEUE_DEPTH));
  assign queue_overflow = decide_forward & (queue_count == 5'(QUEUE_DEPTH));

  // Read a line only while the transmit data buffer has room for it
  // The pop does not wait for the store to take the previous read, because
  // the store's ready is only a mux away from its macro enable. A held read
  // and a pop never meet: the store is written at most every other cycle, and
  // the buffer room that a pop needs is gone whenever the store holds a read.
  logic       read_head_free;

  assign queue_pop = (queue_count != 5'd0) & n2h_record_read_ready
                   & ({1'b0, reads_in_flight} < {1'b0, forward_space});
  assign n2h_record_read_valid = queue_pop;
  assign n2h_record_read_slot = queue_slot[queue_head];
  assign read_head_free = !read_valid | read_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (read_head_free) begin
      read_valid <= queue_pop;
    end
  end

  // Move the popped line into the read register
  always_ff @(posedge clk) begin
    if (read_head_free && queue_pop) begin
      read_slot <= queue_slot[queue_head];
      read_meta <= {queue_tag[queue_head], queue_slot[queue_head]};
    end
  end

  // Check that a pop never meets a held read
  assert property (@(posedge clk) disable iff (!rst_n) !queue_pop || read_head_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 4'd0;
      queue_tail <= 4'd0;
      queue_count <= 5'd0;
      reads_in_flight <= 3'd0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 4'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 4'd1;
      end
      queue_count <= queue_count + 5'(queue_push) - 5'(queue_pop);
      reads_in_flight <= reads_in_flight + 3'(queue_pop) - 3'(read_response_valid);
    end
  end

  // Gate the queue four entries at a time
  // A group's gate is open while the tail points into it, which the push
  // needs, so the decision logic stays clear of the gates.
  for (genvar g = 0; g < QUEUE_DEPTH / 4; g++) begin : g_queue_group
    logic queue_enable;

    assign queue_enable = (queue_tail[3:2] == 2'(g)) | ~rst_n;

    /* verilator tracing_off */
    logic queue_clk;

    acton_clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (queue_enable),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );
    /* verilator tracing_on */

    for (genvar j = 4 * g; j < 4 * g + 4; j++) begin : g_queue_entry
      logic [7:0] slot;
      logic [7:0] tag;

      always_ff @(posedge queue_clk) begin
        if (queue_push && (queue_tail == 4'(j))) begin
          slot <= match_slot;
          tag <= match_tag;
        end
      end

      assign queue_slot[j] = slot;
      assign queue_tag[j] = tag;
    end
  end

  // Send the line and free its slot
  assign forward_valid = read_response_valid;
  assign forward_tag = read_response_meta[15:8];
  assign forward_data = read_response_data;
  assign forward_poison = read_response_uncorrectable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      n2h_finish_valid <= 1'b0;
    end else begin
      n2h_finish_valid <= read_response_valid;
    end
  end

  always_ff @(posedge clk) begin
    n2h_finish_slot <= read_response_meta[7:0];
  end

  //--------------------------------------------------------------------
  // Error and overrun events

  logic       decide_error;
  logic [1:0] overrun_backlog;
  logic [1:0] overrun_new;

  assign decide_error = (match_valid & (match_opcode != SNP_INV)) | decide_second | queue_overflow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      protocol_errors <= 3'd0;
    end else begin
      protocol_errors <= {decide_error, data_error, response_error};
    end
  end

  // Name the overrun slots so the channel's count can follow
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun_decided_valid <= 1'b0;
      overrun_filled_valid <= 1'b0;
    end else begin
      overrun_decided_valid <= decide_overrun;
      overrun_filled_valid <= data_completes & data_fill & data_held;
    end
  end

  always_ff @(posedge clk) begin
    overrun_decided_slot <= match_slot;
    overrun_filled_slot <= data_slot;
  end

  // Send overruns one a cycle, since two can meet in one cycle
  assign overrun_new = {1'b0, decide_overrun} + {1'b0, data_completes & data_fill & data_held};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun_backlog <= 2'd0;
      overrun <= 1'b0;
    end else begin
      overrun <= (overrun_backlog != 2'd0) | (overrun_new != 2'd0);
      overrun_backlog <= overrun_backlog + overrun_new - 2'((overrun_backlog != 2'd0) | (overrun_new != 2'd0));
    end
  end

endmodule
