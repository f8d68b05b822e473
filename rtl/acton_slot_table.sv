// Slot states and slot records

module acton_slot_table #(
  parameter int DIRECTION = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        snoop_valid,
  input  logic [7:0]  snoop_slot,
  output logic [3:0]  select_state,
  output logic        delivery_now,

  // The N2H table drops the top bit of the states it is given.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        decision_valid,
  input  logic [7:0]  decision_slot,
  input  logic [3:0]  decision_state,

  input  logic        complete_valid,
  input  logic [7:0]  complete_slot,
  input  logic [3:0]  complete_state,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        finish_valid,
  input  logic [7:0]  finish_slot,

  input  logic        event_valid,
  input  logic [7:0]  event_slot,
  input  logic [3:0]  event_state,
  input  logic [5:0]  event_channel,

  output logic        need_valid,
  output logic [7:0]  need_slot,
  output logic [1:0]  need_kind,
  input  logic        need_grant,

  input  logic        config_valid,
  input  logic        config_enable,
  input  logic [7:0]  config_slot,
  input  logic        config_end,
  // The H2N table keeps no channel map.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]  config_channel,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        config_ready,

  input  logic [7:0]  lookup_a_slot,
  output logic        lookup_a_end,
  output logic        lookup_a_poison,
  output logic        lookup_a_next_full,
  input  logic [7:0]  lookup_b_slot,
  output logic        lookup_b_end,
  output logic        lookup_b_idle,
  output logic        lookup_b_quiet,
  output logic        lookup_b_arming,
  output logic        lookup_b_full,

  input  logic        record_write_valid,
  input  logic [7:0]  record_write_slot,
  input  logic [7:0]  record_write_tag,
  input  logic [2:0]  record_write_flags,
  input  logic        record_read_valid,
  input  logic [7:0]  record_read_slot,
  output logic        record_read_ready,
  output logic        record_valid,
  output logic [33:0] record
);

  // H2N slot states
  localparam logic [3:0] IDLE       = 4'd0;
  localparam logic [3:0] ARM_NEED   = 4'd1;
  localparam logic [3:0] ARMING     = 4'd2;
  localparam logic [3:0] ARMED      = 4'd3;
  localparam logic [3:0] FILL_NEED  = 4'd4;
  localparam logic [3:0] FILLING    = 4'd5;
  localparam logic [3:0] EVICT_NEED = 4'd6;
  localparam logic [3:0] EVICTING   = 4'd7;
  localparam logic [3:0] OVER       = 4'd10;
  localparam logic [3:0] OVER_P     = 4'd11;

  // N2H slot states
  localparam logic [3:0] FREE       = 4'd0;
  localparam logic [3:0] PUB_NEED   = 4'd1;
  localparam logic [3:0] PUBLISHING = 4'd2;

  // Request kinds
  localparam logic [1:0] KIND_ARM   = 2'd0;
  localparam logic [1:0] KIND_FILL  = 2'd1;
  localparam logic [1:0] KIND_EVICT = 2'd2;
  localparam logic [1:0] KIND_PUB   = 2'd3;

  localparam bit H2N = (DIRECTION == 0);

  // N2H states fit in three bits, so the fourth is not stored
  localparam int STATE_BITS = H2N ? 4 : 3;

  logic [3:0] state [256];
  logic       ring_end [256];
  logic       full [256];
  logic       need [256];

  logic       housekeeping_valid;
  logic [7:0] housekeeping_slot;
  logic [3:0] housekeeping_expect;
  logic [3:0] housekeeping_state;
  logic       housekeeping_apply;
  logic       housekeeping_free;
  logic       config_take;

  logic       snoop_valid_e2;
  logic [7:0] snoop_slot_e2;
  logic       event_overrun;
  logic       request_valid;
  logic [7:0] request_slot;
  logic [1:0] request_kind;

  // Delivered state of a full or overrun slot
  function automatic logic [3:0] delivered(input logic [3:0] value);
    delivered = (value == OVER) | (value == OVER_P) ? FILL_NEED : ARMED;
  endfunction

  // Hold the configuration and scheduler writes in one register
  // The write waits while a snoop to its slot is between alignment and
  // decision, so the decision never needs it forwarded.
  assign housekeeping_apply = housekeeping_valid
                            & !(snoop_valid & (snoop_slot == housekeeping_slot))
                            & !(snoop_valid_e2 & (snoop_slot_e2 == housekeeping_slot));
  assign housekeeping_free = !housekeeping_valid | housekeeping_apply;
  assign config_take = config_valid & (housekeeping_free | !H2N);
  assign config_ready = config_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      housekeeping_valid <= 1'b0;
    end else if (H2N & config_take) begin
      housekeeping_valid <= 1'b1;
    end else if (need_valid & need_grant) begin
      housekeeping_valid <= 1'b1;
    end else if (housekeeping_apply) begin
      housekeeping_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (H2N & config_take) begin
      housekeeping_slot <= config_slot;
      housekeeping_expect <= config_enable ? IDLE : ARMED;
      housekeeping_state <= config_enable ? ARM_NEED : EVICT_NEED;
    end else if (need_valid & need_grant) begin
      housekeeping_slot <= request_slot;
      case (request_kind)
        KIND_ARM: begin
          housekeeping_expect <= ARM_NEED;
          housekeeping_state <= ARMING;
        end
        KIND_FILL: begin
          housekeeping_expect <= FILL_NEED;
          housekeeping_state <= FILLING;
        end
        KIND_EVICT: begin
          housekeeping_expect <= EVICT_NEED;
          housekeeping_state <= EVICTING;
        end
        default: begin
          housekeeping_expect <= PUB_NEED;
          housekeeping_state <= PUBLISHING;
        end
      endcase
    end
  end

  // Gate the slot states in groups of sixteen
  // A decision follows the snoop that this table registers, so snoop_valid_e2
  // stands in for decision_valid, which comes late out of the tracker's match.
  logic [15:0] state_clk;

  for (genvar g = 0; g < 16; g++) begin : g_state_gate
    logic enable;

    assign enable = (snoop_valid_e2 & (decision_slot[7:4] == 4'(g)))
                  | (complete_valid & (complete_slot[7:4] == 4'(g)))
                  | (event_valid & (event_slot[7:4] == 4'(g)))
                  | (finish_valid & (finish_slot[7:4] == 4'(g)))
                  | (housekeeping_valid & (housekeeping_slot[7:4] == 4'(g)))
                  | !rst_n;

    acton_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (state_clk[g])
    );
  end

  // Gate the ring ends and the channel map by the configuration walk
  // The N2H map shares its gates with the ring ends, sixteen slots each.
  localparam int CONFIG_GROUP = H2N ? 64 : 16;
  localparam int CONFIG_GATES = 256 / CONFIG_GROUP;

  logic [CONFIG_GATES-1:0] config_clk;

  for (genvar g = 0; g < CONFIG_GATES; g++) begin : g_config_gate
    logic enable;

    assign enable = (config_valid & (int'(config_slot) / CONFIG_GROUP == g)) | !rst_n;

    acton_clock_gate u_config_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (config_clk[g])
    );
  end

  // Update every slot state
  // Completion and NIC events never meet on one slot, so the late
  // completion is placed just below the decision.
  for (genvar s = 0; s < 256; s++) begin : g_slot
    logic       decision_hit;
    logic       event_hit;
    logic       complete_hit;
    logic       finish_hit;
    logic       housekeeping_hit;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0] early;
    /* verilator lint_on UNUSEDSIGNAL */

    assign decision_hit = decision_valid & (decision_slot == 8'(s));
    assign event_hit = event_valid & (event_slot == 8'(s));
    assign complete_hit = complete_valid & (complete_slot == 8'(s));
    assign finish_hit = finish_valid & (finish_slot == 8'(s));
    assign housekeeping_hit = housekeeping_apply & (housekeeping_slot == 8'(s))
                            & (state[s] == housekeeping_expect);

    always_comb begin
      if (event_hit) begin
        early = H2N ? delivered(state[s]) : event_state;
      end else if (finish_hit) begin
        early = IDLE;
      end else if (housekeeping_hit) begin
        early = housekeeping_state;
      end else begin
        early = state[s];
      end
    end

    logic [STATE_BITS-1:0] stored;

    always_ff @(posedge state_clk[s / 16]) begin
      if (!rst_n) begin
        stored <= STATE_BITS'(IDLE);
      end else if (decision_hit) begin
        stored <= STATE_BITS'(decision_state);
      end else if (complete_hit) begin
        stored <= STATE_BITS'(complete_state);
      end else begin
        stored <= STATE_BITS'(early);
      end
    end

    assign state[s] = 4'(stored);

    logic end_stored;

    always_ff @(posedge config_clk[s / CONFIG_GROUP]) begin
      if (config_take & (config_slot == 8'(s))) begin
        end_stored <= config_end;
      end
    end

    assign ring_end[s] = end_stored;

    assign full[s] = H2N & state[s][3];

    if (H2N) begin : g_need_h2n
      assign need[s] = (state[s] == ARM_NEED) | (state[s] == FILL_NEED) | (state[s] == EVICT_NEED);
    end else begin : g_need_n2h
      assign need[s] = (state[s] == PUB_NEED);
    end
  end

  // Select the snooped slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_valid_e2 <= 1'b0;
    end else begin
      snoop_valid_e2 <= snoop_valid;
    end
  end

  always_ff @(posedge clk) begin
    snoop_slot_e2 <= snoop_slot;
    if (H2N & event_valid & (event_slot == snoop_slot)) begin
      select_state <= delivered(state[snoop_slot]);
    end else begin
      select_state <= state[snoop_slot];
    end
  end

  assign delivery_now = H2N & event_valid & (event_slot == snoop_slot_e2);

  // Read the lookups
  assign lookup_a_end = ring_end[lookup_a_slot];
  assign lookup_a_poison = state[lookup_a_slot][0];
  assign lookup_a_next_full = full[lookup_a_slot + 8'd1];
  assign lookup_b_end = ring_end[lookup_b_slot];
  assign lookup_b_idle = (state[lookup_b_slot] == IDLE);
  assign lookup_b_quiet = H2N ? ((state[lookup_b_slot] == IDLE) | (state[lookup_b_slot] == ARMED))
                              : (state[lookup_b_slot] == FREE);
  assign lookup_b_arming = H2N & ((state[lookup_b_slot] == ARM_NEED) | (state[lookup_b_slot] == ARMING));
  assign lookup_b_full = full[lookup_b_slot];
  assign event_overrun = H2N & state[event_slot][3] & state[event_slot][1];

  // Pick needy slots, first within groups of sixteen
  logic        group_valid [16];
  logic [3:0]  group_index [16];
  logic [1:0]  group_kind [16];
  logic [3:0]  group_pointer;

  for (genvar g = 0; g < 16; g++) begin : g_group
    logic [15:0] candidate;
    logic        found;
    logic [3:0]  index;

    always_comb begin
      for (int b = 0; b < 16; b++) begin
        candidate[b] = need[g * 16 + b]
                     & !(request_valid & (request_slot == 8'(g * 16 + b)))
                     & !(housekeeping_valid & (housekeeping_slot == 8'(g * 16 + b)));
      end
      found = 1'b0;
      index = 4'd0;
      for (int b = 15; b >= 0; b--) begin
        if (candidate[b]) begin
          found = 1'b1;
          index = 4'(b);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        group_valid[g] <= 1'b0;
      end else begin
        group_valid[g] <= found;
      end
    end

    always_ff @(posedge clk) begin
      group_index[g] <= index;
      case (state[g * 16 + int'(index)])
        FILL_NEED: group_kind[g] <= H2N ? KIND_FILL : KIND_PUB;
        EVICT_NEED: group_kind[g] <= H2N ? KIND_EVICT : KIND_PUB;
        default: group_kind[g] <= H2N ? KIND_ARM : KIND_PUB;
      endcase
    end
  end

  // Pick a group round robin
  logic [15:0] group_upper;
  logic        group_found;
  logic [3:0]  group_choice;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_upper[g] = group_valid[g] & (4'(g) >= group_pointer);
    end
    group_found = 1'b0;
    group_choice = 4'd0;
    for (int g = 15; g >= 0; g--) begin
      if (group_valid[g]) begin
        group_found = 1'b1;
        group_choice = 4'(g);
      end
    end
    for (int g = 15; g >= 0; g--) begin
      if (group_upper[g]) begin
        group_choice = 4'(g);
      end
    end
  end

  // Hold the request until an entry is granted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      group_pointer <= 4'd0;
    end else if (request_valid) begin
      if (need_grant) begin
        request_valid <= 1'b0;
      end
    end else if (group_found) begin
      request_valid <= 1'b1;
      group_pointer <= group_choice + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!request_valid) begin
      request_slot <= {group_choice, group_index[group_choice]};
      request_kind <= group_kind[group_choice];
    end
  end

  assign need_valid = request_valid & housekeeping_free & !(H2N & config_valid);
  assign need_slot = request_slot;
  assign need_kind = request_kind;

  // Keep the slot channel map
  logic [5:0]  record_channel;
  logic        record_pending;
  logic [7:0]  record_pending_slot;
  logic [7:0]  record_pending_tag;
  logic [2:0]  record_pending_flags;
  logic [15:0] sequence_count;

  if (H2N) begin : g_no_map
    assign record_channel = 6'd0;
  end else begin : g_map
    logic [5:0] channel_map [256];

    for (genvar s = 0; s < 256; s++) begin : g_map_slot
      logic [5:0] map_stored;

      always_ff @(posedge config_clk[s / CONFIG_GROUP]) begin
        if (config_take & (config_slot == 8'(s))) begin
          map_stored <= config_channel;
        end
      end

      assign channel_map[s] = map_stored;
    end
    assign record_channel = channel_map[record_pending_slot];
  end

  // Stage the record write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_pending <= 1'b0;
      sequence_count <= 16'd0;
    end else begin
      record_pending <= record_write_valid;
      if (record_pending) begin
        sequence_count <= sequence_count + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_write_valid) begin
      record_pending_slot <= record_write_slot;
      record_pending_tag <= record_write_tag;
      record_pending_flags <= record_write_flags;
    end
  end

  // Access the record macro
  logic        record_ce;
  logic        record_we;
  logic [7:0]  record_addr;
  logic [33:0] record_wdata;
  logic [33:0] record_rdata;
  logic [33:0] record_data;
  logic        record_taken;
  logic        record_loaded;

  acton_sram_port #(
    .ADDR_WIDTH (8),
    .DATA_WIDTH (34)
  ) u_record_port (
    .clk         (clk),
    .rst_n       (rst_n),
    .read_valid  (record_read_valid),
    .read_ready  (record_read_ready),
    .read_addr   (record_read_slot),
    .read_data   (record_data),
    .write_valid (record_pending),
    .write_addr  (record_pending_slot),
    .write_data  ({record_pending_flags, 1'b0, record_channel, record_pending_tag, sequence_count}),
    .macro_ce    (record_ce),
    .macro_we    (record_we),
    .macro_addr  (record_addr),
    .macro_wdata (record_wdata),
    .macro_rdata (record_rdata)
  );

  acton_sram_256x34 u_record (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (record_ce),
    .we      (record_we),
    .addr    (record_addr),
    .wdata   (record_wdata),
    .rdata   (record_rdata)
  );

  // Load the record register
  // H2N records take the delivering channel and the overrun seen at delivery,
  // which the channel unit presents in the cycle after the read is taken.
  logic       record_issued;
  logic [5:0] overlay_channel;
  logic       overlay_overrun;

  assign record_taken = record_read_valid & record_read_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_issued <= 1'b0;
      record_loaded <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      record_issued <= record_taken;
      record_loaded <= record_issued;
      record_valid <= record_loaded;
    end
  end

  always_ff @(posedge clk) begin
    if (record_issued) begin
      overlay_channel <= event_channel;
      overlay_overrun <= event_overrun;
    end
    if (record_loaded) begin
      if (H2N) begin
        record <= {record_data[33], record_data[32] | overlay_overrun, record_data[31:30],
                   overlay_channel, record_data[23:0]};
      end else begin
        record <= record_data;
      end
    end
  end

endmodule
