// Channel table, pointers and credits

module acton_channels #(
  parameter int DIRECTION = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  output logic         sweep_done,

  input  logic         config_request,
  input  logic         config_write,
  input  logic [5:0]   config_channel,
  // Write data above the enable bit is ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [27:0]  config_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         config_acknowledge,
  output logic         config_error,
  output logic [27:0]  config_read_data,

  output logic         walk_valid,
  output logic         walk_enable,
  output logic [7:0]   walk_slot,
  output logic         walk_end,
  output logic [5:0]   walk_channel,
  input  logic         walk_ready,

  output logic [7:0]   lookup_a_slot,
  input  logic         lookup_a_end,
  output logic [7:0]   lookup_b_slot,
  input  logic         lookup_b_idle,
  input  logic         lookup_b_quiet,

  output logic         event_valid,
  output logic [7:0]   event_slot,
  output logic [3:0]   event_state,
  output logic [5:0]   event_channel,

  // Each direction uses only its own group below; the other is tied off.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         lookup_a_poison,
  input  logic         lookup_a_next_full,
  input  logic         lookup_b_end,
  input  logic         lookup_b_arming,
  input  logic         lookup_b_full,
  input  logic         overrun_decided_valid,
  input  logic [7:0]   overrun_decided_slot,
  input  logic         overrun_filled_valid,
  input  logic [7:0]   overrun_filled_slot,
  input  logic         complete_valid,
  input  logic [7:0]   complete_slot,
  input  logic [3:0]   complete_state,
  output logic         store_read_valid,
  input  logic         store_read_ready,
  input  logic         store_queue_full,
  output logic [7:0]   store_read_slot,
  output logic [7:0]   store_read_meta,
  input  logic         store_response_valid,
  input  logic [511:0] store_response_data,
  input  logic         store_response_uncorrectable,
  input  logic [7:0]   store_response_meta,
  output logic         record_read_valid,
  output logic [7:0]   record_read_slot,
  input  logic         record_read_ready,
  output logic         message_valid,
  output logic [5:0]   message_channel,
  output logic [511:0] message_data,
  output logic         message_poison,
  input  logic [1:0]   message_space,
  output logic         armed_valid,
  output logic [5:0]   armed_channel,

  input  logic         intake_valid,
  output logic         intake_ready,
  input  logic [5:0]   intake_channel,
  output logic         store_write_valid,
  output logic [7:0]   store_write_slot,
  output logic         allocate_valid,
  output logic [7:0]   allocate_slot,
  input  logic         allocate_grant,
  output logic         intake_error,
  input  logic         finish_valid,
  input  logic [7:0]   finish_slot,
  output logic         credit_valid,
  output logic [5:0]   credit_channel
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam bit H2N = (DIRECTION == 0);

  // N2H slot states written at intake
  localparam logic [3:0] PUB_NEED   = 4'd1;
  localparam logic [3:0] PUBLISHING = 4'd2;

  // Set every bit above each set bit, in six doubling steps
  function automatic logic [63:0] above(input logic [63:0] request);
    logic [63:0] spread;
    spread = request;
    for (int step = 1; step < 64; step = step * 2) begin
      spread = spread | (spread << step);
    end
    above = spread << 1;
  endfunction

  // Pick the first request at or above the mask, else the first request
  function automatic logic [63:0] rotate_pick(input logic [63:0] request, input logic [63:0] mask);
    logic [63:0] upper;
    upper = request & mask;
    if (|upper) begin
      rotate_pick = upper & ~above(upper);
    end else begin
      rotate_pick = request & ~above(request);
    end
  endfunction

  // Number of the one set bit
  function automatic logic [5:0] encode(input logic [63:0] onehot);
    encode = 6'd0;
    for (int c = 0; c < 64; c++) begin
      if (onehot[c]) begin
        encode = encode | 6'(c);
      end
    end
  endfunction

  //--------------------------------------------------------------------
  // Channel table port

  logic        table_read_valid;
  logic        table_read_ready;
  logic [5:0]  table_read_addr;
  logic [27:0] table_read_data;
  logic        table_write_valid;
  logic [5:0]  table_write_addr;
  logic [27:0] table_write_data;
  logic        table_ce;
  logic        table_we;
  logic [5:0]  table_addr;
  logic [27:0] table_wdata;
  logic [27:0] table_rdata;

  acton_sram_port #(
    .ADDR_WIDTH (6),
    .DATA_WIDTH (28)
  ) u_table_port (
    .clk         (clk),
    .rst_n       (rst_n),
    .read_valid  (table_read_valid),
    .read_ready  (table_read_ready),
    .read_addr   (table_read_addr),
    .read_data   (table_read_data),
    .write_valid (table_write_valid),
    .write_addr  (table_write_addr),
    .write_data  (table_write_data),
    .macro_ce    (table_ce),
    .macro_we    (table_we),
    .macro_addr  (table_addr),
    .macro_wdata (table_wdata),
    .macro_rdata (table_rdata)
  );

  acton_sram_64x28 u_table (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (table_ce),
    .we      (table_we),
    .addr    (table_addr),
    .wdata   (table_wdata),
    .rdata   (table_rdata)
  );

  // Table entry fields
  logic [7:0] read_base;
  logic [7:0] read_size;
  logic       read_enable;
  logic [7:0] read_overrun;

  assign read_base = table_read_data[7:0];
  assign read_size = table_read_data[15:8];
  assign read_enable = table_read_data[16];
  assign read_overrun = table_read_data[25:18];

  //--------------------------------------------------------------------
  // Table sequencer

  typedef enum logic [2:0] {
    TABLE_SWEEP,
    TABLE_IDLE,
    TABLE_WAIT,
    TABLE_DATA,
    TABLE_SCAN
  } table_state_t;

  typedef enum logic [1:0] {
    OP_WRAP,
    OP_VERIFY,
    OP_ARMED,
    OP_CONFIG
  } table_op_t;

  table_state_t table_state;
  table_op_t    table_op;
  logic [5:0]   table_channel;
  logic [5:0]   sweep_count;

  logic         wrap_request;
  logic         wrap_client;
  logic [5:0]   wrap_channel;
  logic         wrap_done;
  // Only N2H has two clients for the table.
  /* verilator lint_off UNUSEDSIGNAL */
  logic         table_client;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         overrun_request;
  logic [7:0]   overrun_slot;
  logic         overrun_done;
  logic [6:0]   scan_issue;
  logic         scan_found;
  logic         scan_read;
  logic         scan_match;
  logic [1:0]   scan_valid;
  logic [5:0]   scan_number [2];
  logic [8:0]   scan_end;
  logic         scan_write;
  logic [5:0]   scan_write_channel;
  logic [27:0]  scan_write_data;
  logic         verify_request;
  logic         armed_request;
  logic [5:0]   armed_request_channel;
  logic         config_read_request;
  logic [5:0]   config_read_channel;
  logic         config_data_valid;
  logic         config_table_write;
  logic [27:0]  config_table_data;
  logic         table_start;
  table_op_t    table_next_op;
  logic         table_taken;
  logic         rmw_write;
  logic [27:0]  rmw_data;

  // Serve one table access at a time, wraps first
  always_comb begin
    table_next_op = OP_CONFIG;
    table_read_addr = config_read_channel;
    table_start = 1'b0;
    if (wrap_request) begin
      table_next_op = OP_WRAP;
      table_read_addr = wrap_channel;
      table_start = 1'b1;
    end else if (armed_request) begin
      table_next_op = OP_ARMED;
      table_read_addr = armed_request_channel;
      table_start = 1'b1;
    end else if (verify_request) begin
      table_next_op = OP_VERIFY;
      table_read_addr = armed_request_channel;
      table_start = 1'b1;
    end else if (config_read_request) begin
      table_start = 1'b1;
    end
    if (table_state == TABLE_SCAN) begin
      table_read_addr = scan_issue[5:0];
    end
  end

  assign scan_read = (table_state == TABLE_SCAN) & !scan_found & !scan_issue[6];
  assign table_read_valid = ((table_state == TABLE_IDLE) & table_start & !(overrun_request & !wrap_request))
                          | scan_read;
  assign table_taken = table_read_valid & table_read_ready & (table_state == TABLE_IDLE);

  // Clear every entry after reset, then wait for reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_state <= TABLE_SWEEP;
      sweep_count <= 6'd0;
      sweep_done <= 1'b0;
    end else begin
      case (table_state)
        TABLE_SWEEP: begin
          sweep_count <= sweep_count + 6'd1;
          if (sweep_count == 6'd63) begin
            table_state <= TABLE_IDLE;
            sweep_done <= 1'b1;
          end
        end
        TABLE_IDLE: begin
          if (overrun_request & !wrap_request) begin
            table_state <= TABLE_SCAN;
          end else if (table_taken) begin
            table_state <= TABLE_WAIT;
          end
        end
        TABLE_WAIT: begin
          table_state <= TABLE_DATA;
        end
        TABLE_SCAN: begin
          if (overrun_done) begin
            table_state <= TABLE_IDLE;
          end
        end
        default: begin
          table_state <= TABLE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (table_taken) begin
      table_op <= table_next_op;
      table_channel <= table_read_addr;
      table_client <= wrap_client;
    end
  end

  assign wrap_done = (table_state == TABLE_DATA) & (table_op == OP_WRAP);
  assign config_data_valid = (table_state == TABLE_DATA) & (table_op == OP_CONFIG);

  // Find the ring that holds an overrun slot, one table read a cycle
  // H2N keeps no slot-to-channel map, so the table is scanned until an
  // enabled ring covers the slot; the scan owns the table meanwhile.
  assign scan_end = {1'b0, read_base} + {1'b0, read_size};
  assign scan_match = scan_valid[1] & !scan_found & read_enable
                    & ({1'b0, read_base} <= {1'b0, overrun_slot}) & ({1'b0, overrun_slot} <= scan_end);
  assign overrun_done = (table_state == TABLE_SCAN) & (scan_found | scan_issue[6])
                      & (scan_valid == 2'b00) & !scan_write;

  // Write the counted entry in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_write <= 1'b0;
    end else begin
      scan_write <= scan_match;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_match) begin
      scan_write_channel <= scan_number[1];
      scan_write_data <= table_read_data;
      if (read_overrun != 8'hff) begin
        scan_write_data[25:18] <= read_overrun + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_valid <= 2'b00;
    end else begin
      scan_valid <= {scan_valid[0], scan_read & table_read_ready};
    end
  end

  always_ff @(posedge clk) begin
    scan_number[0] <= scan_issue[5:0];
    scan_number[1] <= scan_number[0];
    if (table_state != TABLE_SCAN) begin
      scan_issue <= 7'd0;
      scan_found <= 1'b0;
    end else begin
      if (scan_read & table_read_ready) begin
        scan_issue <= scan_issue + 7'd1;
      end
      if (scan_match) begin
        scan_found <= 1'b1;
      end
    end
  end

  // Update the overrun count or armed bit in place
  always_comb begin
    rmw_write = scan_write;
    rmw_data = scan_write_data;
    if ((table_state == TABLE_DATA) & (table_op == OP_ARMED)) begin
      rmw_write = read_enable;
      rmw_data = table_read_data;
      rmw_data[17] = 1'b1;
    end
  end

  // Write the sweep, the updates and the configuration, one cycle later
  // A read taken in that cycle sees the write through the port's bypass.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_write_valid <= 1'b0;
    end else begin
      table_write_valid <= (table_state == TABLE_SWEEP) | rmw_write | config_table_write;
    end
  end

  always_ff @(posedge clk) begin
    if (table_state == TABLE_SWEEP) begin
      table_write_addr <= sweep_count;
      table_write_data <= '0;
    end else if (rmw_write) begin
      table_write_addr <= scan_write ? scan_write_channel : table_channel;
      table_write_data <= rmw_data;
    end else begin
      table_write_addr <= config_channel;
      table_write_data <= config_table_data;
    end
  end

  //--------------------------------------------------------------------
  // Slot lookups, registered

  logic [7:0] walk_pointer;
  logic [8:0] ring_last;
  logic       lookup_config;
  logic       lookup_other;
  logic       other_request;
  logic [7:0] other_slot;
  logic       result_config;
  logic       result_other;
  logic       result_idle;
  logic       result_quiet;
  // Each direction reads only its own results.
  /* verilator lint_off UNUSEDSIGNAL */
  logic       result_end;
  logic       result_arming;
  logic       result_full;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       result_last;

  // Let the configuration walk go first
  assign lookup_other = other_request & !lookup_config;
  assign lookup_b_slot = lookup_config ? walk_pointer : other_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_config <= 1'b0;
      result_other <= 1'b0;
    end else begin
      result_config <= lookup_config;
      result_other <= lookup_other;
    end
  end

  always_ff @(posedge clk) begin
    result_idle <= lookup_b_idle;
    result_quiet <= lookup_b_quiet;
    result_end <= lookup_b_end;
    result_arming <= lookup_b_arming;
    result_full <= lookup_b_full;
    result_last <= ({1'b0, walk_pointer} == ring_last);
  end

  //--------------------------------------------------------------------
  // Configuration

  typedef enum logic [3:0] {
    CONFIG_IDLE,
    CONFIG_READ,
    CONFIG_OWN,
    CONFIG_SCAN,
    CONFIG_SCAN_DATA,
    CONFIG_CHECK,
    CONFIG_WALK,
    CONFIG_TABLE,
    CONFIG_GRANT,
    CONFIG_DONE
  } config_state_t;

  config_state_t config_state;
  logic [7:0]    new_base;
  logic [7:0]    new_size;
  logic          new_enable;
  logic [7:0]    ring_base;
  logic [7:0]    old_overrun;
  logic          walk_issued;
  logic [5:0]    scan_channel;
  logic [8:0]    grant_count;
  logic          config_fail;
  logic          scan_overlap;
  logic [8:0]    scan_last;
  logic          grant_slot_free;
  logic          enable_done;
  logic          disable_done;
  logic [63:0]   enabled;

  assign new_base = config_data[7:0];
  assign new_size = config_data[15:8];
  assign new_enable = config_data[16];

  assign config_read_request = (config_state == CONFIG_READ)
                             | (config_state == CONFIG_SCAN);
  assign config_read_channel = (config_state == CONFIG_SCAN) ? scan_channel : config_channel;

  // Find an overlap with another enabled ring
  assign scan_last = {1'b0, read_base} + {1'b0, read_size};
  assign scan_overlap = read_enable & (table_channel != config_channel)
                      & ({1'b0, read_base} <= ring_last) & (scan_last >= {1'b0, ring_base});

  // Check each slot of the ring before changing it
  assign lookup_config = (config_state == CONFIG_CHECK) & !walk_issued;
  assign config_fail = new_enable ? !result_idle : !result_quiet;

  assign walk_valid = (config_state == CONFIG_WALK);
  assign walk_enable = new_enable;
  assign walk_slot = walk_pointer;
  assign walk_end = ({1'b0, walk_pointer} == ring_last);
  assign walk_channel = config_channel;

  // Write the entry only while the sequencer is idle, so no update competes with it
  assign config_table_write = (config_state == CONFIG_TABLE) & (table_state == TABLE_IDLE);
  assign config_table_data = new_enable ? {10'd0, 1'b0, 1'b1, new_size, new_base}
                                        : {2'd0, old_overrun, 1'b0, 1'b0, new_size, new_base};
  // Set up the channel's pointers in the cycle after its entry is written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_done <= 1'b0;
      disable_done <= 1'b0;
    end else begin
      enable_done <= config_table_write & new_enable;
      disable_done <= config_table_write & !new_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_state <= CONFIG_IDLE;
      config_acknowledge <= 1'b0;
      config_error <= 1'b0;
    end else begin
      config_acknowledge <= 1'b0;
      case (config_state)
        CONFIG_IDLE: begin
          if (config_request) begin
            config_state <= CONFIG_READ;
          end
        end
        CONFIG_READ: begin
          if (table_taken & (table_next_op == OP_CONFIG)) begin
            config_state <= CONFIG_OWN;
          end
        end
        CONFIG_OWN: begin
          if (config_data_valid) begin
            if (!config_write) begin
              config_acknowledge <= 1'b1;
              config_error <= 1'b0;
              config_state <= CONFIG_DONE;
            end else if (new_enable) begin
              if (read_enable | (({1'b0, new_base} + {1'b0, new_size}) > 9'd255)) begin
                config_acknowledge <= 1'b1;
                config_error <= 1'b1;
                config_state <= CONFIG_DONE;
              end else begin
                config_state <= CONFIG_SCAN;
              end
            end else begin
              config_state <= read_enable ? CONFIG_CHECK : CONFIG_TABLE;
            end
          end
        end
        CONFIG_SCAN: begin
          if (table_taken & (table_next_op == OP_CONFIG)) begin
            config_state <= CONFIG_SCAN_DATA;
          end
        end
        CONFIG_SCAN_DATA: begin
          if (config_data_valid) begin
            if (scan_overlap) begin
              config_acknowledge <= 1'b1;
              config_error <= 1'b1;
              config_state <= CONFIG_DONE;
            end else if (scan_channel == 6'd63) begin
              config_state <= CONFIG_CHECK;
            end else begin
              config_state <= CONFIG_SCAN;
            end
          end
        end
        CONFIG_CHECK: begin
          if (result_config & config_fail) begin
            config_acknowledge <= 1'b1;
            config_error <= 1'b1;
            config_state <= CONFIG_DONE;
          end else if (result_config & result_last) begin
            config_state <= (new_enable | H2N) ? CONFIG_WALK : CONFIG_TABLE;
          end
        end
        CONFIG_WALK: begin
          if (walk_ready & walk_end) begin
            config_state <= CONFIG_TABLE;
          end
        end
        CONFIG_TABLE: begin
          if (config_table_write) begin
            if (new_enable & !H2N) begin
              config_state <= CONFIG_GRANT;
            end else begin
              config_acknowledge <= 1'b1;
              config_error <= 1'b0;
              config_state <= CONFIG_DONE;
            end
          end
        end
        CONFIG_GRANT: begin
          if (grant_slot_free & (grant_count == 9'd1)) begin
            config_acknowledge <= 1'b1;
            config_error <= 1'b0;
            config_state <= CONFIG_DONE;
          end
        end
        default: begin
          config_state <= config_request ? CONFIG_READ : CONFIG_IDLE;
        end
      endcase
    end
  end

  // Keep the ring and the walk position
  always_ff @(posedge clk) begin
    if ((config_state == CONFIG_OWN) & config_data_valid) begin
      config_read_data <= table_read_data;
      old_overrun <= read_overrun;
      scan_channel <= 6'd0;
      if (new_enable) begin
        ring_base <= new_base;
        ring_last <= {1'b0, new_base} + {1'b0, new_size};
        walk_pointer <= new_base;
      end else begin
        ring_base <= read_base;
        ring_last <= {1'b0, read_base} + {1'b0, read_size};
        walk_pointer <= read_base;
      end
      walk_issued <= 1'b0;
    end else if ((config_state == CONFIG_SCAN_DATA) & config_data_valid) begin
      scan_channel <= scan_channel + 6'd1;
    end else if (lookup_config) begin
      if ({1'b0, walk_pointer} == ring_last) begin
        walk_pointer <= ring_base;
        walk_issued <= 1'b1;
      end else begin
        walk_pointer <= walk_pointer + 8'd1;
      end
    end else if (walk_valid & walk_ready) begin
      walk_pointer <= walk_pointer + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (config_table_write) begin
      grant_count <= {1'b0, new_size} + 9'd1;
    end else if ((config_state == CONFIG_GRANT) & grant_slot_free) begin
      grant_count <= grant_count - 9'd1;
    end
  end

  // Track which channels are enabled
  logic enabled_clk;
  logic enabled_enable;

  assign enabled_enable = enable_done | disable_done | !rst_n;

  acton_clock_gate u_enabled_gate (
    .clk         (clk),
    .enable      (enabled_enable),
    .test_enable (scan_en),
    .gated_clk   (enabled_clk)
  );

  always_ff @(posedge enabled_clk) begin
    if (!rst_n) begin
      enabled <= '0;
    end else if (enable_done) begin
      enabled[config_channel] <= 1'b1;
    end else if (disable_done) begin
      enabled[config_channel] <= 1'b0;
    end
  end

  //--------------------------------------------------------------------
  // H2N delivery

  if (H2N) begin : g_h2n
    logic [7:0]  head [64];
    logic [63:0] ready;
    logic [63:0] pick_mask;
    logic [63:0] pick;
    logic        pick_load;
    logic        pick_valid;
    logic [63:0] pick_channel;
    logic        look_valid;
    logic [5:0]  look_channel;
    logic [7:0]  look_slot;
    logic [7:0]  look_next;
    logic        look_end;
    logic        look_poison;
    logic        look_next_full;
    logic        look_advance;
    logic        deliver;
    logic        deliver_wrap;
    logic        read_waiting;
    logic        next_full;
    logic [2:0]  reads_in_flight;
    logic        space_free;
    logic        complete_full;
    logic [7:0]  complete_number;
    logic        wrap_busy;
    logic [5:0]  wrap_owner;
    logic        recheck_valid;
    logic [5:0]  recheck_channel;
    logic [7:0]  recheck_slot;
    logic        recheck_pending;
    logic        recheck_live;
    logic        recheck_held;
    logic        verify_issue;
    logic        event_pending;
    logic [5:0]  event_number;
    logic [7:0]  selected_head;

    // Keep completions that may fill a head slot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        complete_full <= 1'b0;
      end else begin
        complete_full <= complete_valid & complete_state[3];
      end
    end

    always_ff @(posedge clk) begin
      complete_number <= complete_slot;
    end

    // Pick a ready channel round robin
    // The ready bits at or above the mask go below a second copy, so one
    // find-first gives the pick. The next mask is the prefix within the copy
    // that gave it, because above a pick from the lower copy the upper copy
    // is all ones.
    logic [127:0] doubled;
    logic [127:0] doubled_spread;
    logic [127:0] doubled_above;
    logic [127:0] doubled_first;

    always_comb begin
      doubled = {ready, ready & pick_mask};
      doubled_spread = doubled;
      for (int step = 1; step < 128; step = step * 2) begin
        doubled_spread = doubled_spread | (doubled_spread << step);
      end
      doubled_above = doubled_spread << 1;
      doubled_first = doubled & ~doubled_above;
    end

    assign pick = doubled_first[63:0] | doubled_first[127:64];
    assign look_advance = !look_valid | deliver;
    assign pick_load = !pick_valid | look_advance;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pick_valid <= 1'b0;
        pick_mask <= '0;
        look_valid <= 1'b0;
      end else begin
        if (look_advance) begin
          look_valid <= pick_valid;
        end
        if (pick_load) begin
          pick_valid <= |ready;
          if (|ready) begin
            pick_mask <= (|doubled[63:0]) ? doubled_above[63:0] : doubled_above[127:64];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (pick_load) begin
        pick_channel <= pick;
      end
    end

    // Read the head slot and look it up
    always_comb begin
      selected_head = 8'd0;
      for (int c = 0; c < 64; c++) begin
        if (pick_channel[c]) begin
          selected_head = selected_head | head[c];
        end
      end
    end

    assign lookup_a_slot = selected_head;

    always_ff @(posedge clk) begin
      if (look_advance) begin
        look_channel <= encode(pick_channel);
        look_slot <= selected_head;
        look_next <= selected_head + 8'd1;
        look_end <= lookup_a_end;
        look_poison <= lookup_a_poison;
        look_next_full <= lookup_a_next_full;
      end else if (complete_full & (complete_number == look_next)) begin
        look_next_full <= 1'b1;
      end
    end

    // Deliver the head slot once there is room for its line
    // A completion that lands after the lookup also counts for the next slot,
    // while the delivery waits and in the cycle that it goes.
    // A line pushed this cycle still counts in flight and not yet in the space
    assign space_free = reads_in_flight < {1'b0, message_space};
    assign deliver = look_valid & space_free & record_read_ready & !read_waiting & !store_queue_full
                   & !event_pending & !(look_end & (wrap_busy | recheck_held));
    assign deliver_wrap = deliver & look_end;
    assign next_full = look_next_full | (complete_full & (complete_number == look_next));

    assign record_read_valid = deliver;
    assign record_read_slot = look_slot;

    // Read the slot store from a register
    // A delivery waits while the store's write queue is full, so that its read
    // is taken in the next cycle, before the slot's state changes. A read held
    // behind back-to-back hand-off beats could otherwise return a new line
    // written to the slot after the delivery.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_waiting <= 1'b0;
      end else if (deliver) begin
        read_waiting <= 1'b1;
      end else if (store_read_ready) begin
        read_waiting <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (deliver) begin
        store_read_slot <= look_slot;
        store_read_meta <= {1'b0, look_poison, look_channel};
      end
    end

    assign store_read_valid = read_waiting;

    // Check that a delivery's store read is never held
    assert property (@(posedge clk) disable iff (!rst_n) !store_read_valid || store_read_ready);

    // Present the delivery to the slot table one cycle later
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        event_pending <= 1'b0;
      end else begin
        event_pending <= deliver;
      end
    end

    always_ff @(posedge clk) begin
      if (deliver) begin
        event_slot <= look_slot;
        event_number <= look_channel;
      end
    end

    assign event_valid = event_pending;
    assign event_state = 4'd0;
    assign event_channel = event_number;

    // Queue overrun slots for the table scan
    logic [7:0] overrun_queue [4];
    logic [1:0] overrun_head;
    logic [1:0] overrun_tail;
    logic [2:0] overrun_count;
    logic       overrun_push_one;
    logic       overrun_push_two;
    logic [2:0] overrun_pushes;

    assign overrun_push_one = overrun_decided_valid & (overrun_count < 3'd4);
    assign overrun_push_two = overrun_filled_valid
                            & (overrun_count + {2'b00, overrun_push_one} < 3'd4);
    assign overrun_pushes = {2'b00, overrun_push_one} + {2'b00, overrun_push_two};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        overrun_head <= 2'd0;
        overrun_tail <= 2'd0;
        overrun_count <= 3'd0;
      end else begin
        overrun_tail <= overrun_tail + overrun_pushes[1:0];
        if (overrun_done) begin
          overrun_head <= overrun_head + 2'd1;
        end
        overrun_count <= overrun_count + overrun_pushes - {2'b00, overrun_done};
      end
    end

    always_ff @(posedge clk) begin
      if (overrun_push_one) begin
        overrun_queue[overrun_tail] <= overrun_decided_slot;
      end
      if (overrun_push_two) begin
        overrun_queue[overrun_tail + {1'b0, overrun_push_one}] <= overrun_filled_slot;
      end
    end

    assign overrun_request = (overrun_count != 3'd0);
    assign overrun_slot = overrun_queue[overrun_head];

    // Track reads until their lines reach the NIC port
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reads_in_flight <= 3'd0;
      end else begin
        reads_in_flight <= reads_in_flight + 3'(deliver) - 3'(store_response_valid);
      end
    end

    assign message_valid = store_response_valid;
    assign message_channel = store_response_meta[5:0];
    assign message_data = store_response_data;
    assign message_poison = store_response_meta[6] | store_response_uncorrectable;

    // Fetch the ring base after the last slot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wrap_busy <= 1'b0;
      end else if (deliver_wrap) begin
        wrap_busy <= 1'b1;
      end else if (wrap_done) begin
        wrap_busy <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (deliver_wrap) begin
        wrap_owner <= look_channel;
      end
    end

    assign wrap_request = wrap_busy & (table_state == TABLE_IDLE);
    assign wrap_client = 1'b0;
    assign wrap_channel = wrap_owner;

    // Check the new head after a wrap
    // The configuration walk can hold the check for a whole ring. Meanwhile
    // no ring wraps, so the one check is never overwritten, and the result is
    // dropped once its channel has been picked or configured, because the
    // ready bit then follows the channel's own deliveries.
    assign recheck_held = recheck_valid & lookup_config;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        recheck_valid <= 1'b0;
        recheck_pending <= 1'b0;
        recheck_live <= 1'b0;
      end else begin
        if (wrap_done) begin
          recheck_valid <= 1'b1;
        end else if (lookup_other & recheck_valid) begin
          recheck_valid <= 1'b0;
        end
        recheck_pending <= lookup_other & recheck_valid;
        if (wrap_done) begin
          recheck_live <= 1'b1;
        end else if ((pick_load & pick[recheck_channel])
                     | ((enable_done | disable_done) & (config_channel == recheck_channel))) begin
          recheck_live <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (wrap_done) begin
        recheck_channel <= wrap_owner;
        recheck_slot <= read_base;
      end
    end

    // Gate the heads in groups of eight channels
    // A valid lookup stands in for the delivery, whose room checks come late.
    logic [7:0] head_clk;

    for (genvar g = 0; g < 8; g++) begin : g_head_gate
      logic enable;

      assign enable = (enable_done & (config_channel[5:3] == 3'(g)))
                    | (look_valid & (look_channel[5:3] == 3'(g)))
                    | (wrap_done & (wrap_owner[5:3] == 3'(g)))
                    | !rst_n;

      acton_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (head_clk[g])
      );
    end

    // Move heads and set ready bits
    for (genvar c = 0; c < 64; c++) begin : g_channel
      logic [7:0] head_stored;

      always_ff @(posedge head_clk[c / 8]) begin
        if (enable_done & (config_channel == 6'(c))) begin
          head_stored <= new_base;
        end else if (deliver & !look_end & (look_channel == 6'(c))) begin
          head_stored <= look_next;
        end else if (wrap_done & (wrap_owner == 6'(c))) begin
          head_stored <= read_base;
        end
      end

      assign head[c] = head_stored;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          ready[c] <= 1'b0;
        end else if (enable_done & (config_channel == 6'(c))) begin
          ready[c] <= 1'b0;
        end else if (pick_load & pick[c]) begin
          ready[c] <= 1'b0;
        end else if (deliver & !look_end & (look_channel == 6'(c))) begin
          ready[c] <= next_full;
        end else if (recheck_pending & recheck_live & result_other & result_full
                     & (recheck_channel == 6'(c))) begin
          ready[c] <= 1'b1;
        end else if (complete_full & (head[c] == complete_number) & enabled[c]
                     & !(wrap_busy & (wrap_owner == 6'(c)))) begin
          ready[c] <= 1'b1;
        end
      end
    end

    // Verify arming, one channel at a time
    typedef enum logic [2:0] {
      VERIFY_IDLE,
      VERIFY_READ,
      VERIFY_LOOK,
      VERIFY_RESULT,
      VERIFY_SET
    } verify_state_t;

    verify_state_t verify_state;
    logic [63:0]   arming;
    logic [63:0]   arming_pick;
    logic [63:0]   arming_mask;
    logic [5:0]    verify_channel;
    logic [7:0]    verify_slot;
    logic [7:0]    verify_last;
    logic          verify_data;
    logic          armed_data;
    logic          verify_abort;

    assign arming_pick = rotate_pick(arming, arming_mask);
    assign verify_data = (table_state == TABLE_DATA) & (table_op == OP_VERIFY);
    assign armed_data = (table_state == TABLE_DATA) & (table_op == OP_ARMED);
    assign verify_abort = (enable_done | disable_done) & (config_channel == verify_channel)
                        & (verify_state != VERIFY_IDLE);

    logic arming_clk;
    logic arming_enable;

    assign arming_enable = enable_done | disable_done | ((verify_state == VERIFY_IDLE) & (|arming)) | !rst_n;

    acton_clock_gate u_arming_gate (
      .clk         (clk),
      .enable      (arming_enable),
      .test_enable (scan_en),
      .gated_clk   (arming_clk)
    );

    always_ff @(posedge arming_clk) begin
      if (!rst_n) begin
        arming_mask <= '0;
      end else if ((verify_state == VERIFY_IDLE) & (|arming)) begin
        arming_mask <= above(arming_pick);
      end
    end

    always_ff @(posedge arming_clk) begin
      if (!rst_n) begin
        arming <= '0;
      end else begin
        for (int c = 0; c < 64; c++) begin
          if (enable_done & (config_channel == 6'(c))) begin
            arming[c] <= 1'b1;
          end else if (disable_done & (config_channel == 6'(c))) begin
            arming[c] <= 1'b0;
          end else if ((verify_state == VERIFY_IDLE) & arming_pick[c]) begin
            arming[c] <= 1'b0;
          end
        end
      end
    end

    // Read the ring, wait for every slot to leave arming, then set the armed bit
    assign verify_issue = (verify_state == VERIFY_LOOK) & !recheck_valid;
    assign other_request = recheck_valid | (verify_state == VERIFY_LOOK);
    assign other_slot = recheck_valid ? recheck_slot : verify_slot;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        verify_state <= VERIFY_IDLE;
      end else if (verify_abort) begin
        verify_state <= VERIFY_IDLE;
      end else begin
        case (verify_state)
          VERIFY_IDLE: begin
            if (|arming) begin
              verify_state <= VERIFY_READ;
            end
          end
          VERIFY_READ: begin
            if (verify_data) begin
              verify_state <= read_enable ? VERIFY_LOOK : VERIFY_IDLE;
            end
          end
          VERIFY_LOOK: begin
            if (verify_issue & lookup_other) begin
              verify_state <= VERIFY_RESULT;
            end
          end
          VERIFY_RESULT: begin
            if (result_arming | (verify_slot != verify_last)) begin
              verify_state <= VERIFY_LOOK;
            end else begin
              verify_state <= VERIFY_SET;
            end
          end
          default: begin
            if (armed_data) begin
              verify_state <= VERIFY_IDLE;
            end
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if ((verify_state == VERIFY_IDLE) & (|arming)) begin
        verify_channel <= encode(arming_pick);
      end
      if (verify_data) begin
        verify_slot <= read_base;
        verify_last <= read_base + read_size;
      end else if ((verify_state == VERIFY_RESULT) & !result_arming) begin
        verify_slot <= verify_slot + 8'd1;
      end
    end

    assign verify_request = (verify_state == VERIFY_READ) & (table_state == TABLE_IDLE);
    assign armed_request = (verify_state == VERIFY_SET) & (table_state == TABLE_IDLE);
    assign armed_request_channel = verify_channel;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        armed_valid <= 1'b0;
      end else begin
        armed_valid <= armed_data & read_enable & !verify_abort;
      end
    end

    assign armed_channel = verify_channel;

    // Tie off the N2H group
    assign intake_ready = 1'b0;
    assign store_write_valid = 1'b0;
    assign store_write_slot = 8'd0;
    assign allocate_valid = 1'b0;
    assign allocate_slot = 8'd0;
    assign intake_error = 1'b0;
    assign credit_valid = 1'b0;
    assign credit_channel = 6'd0;
    assign grant_slot_free = 1'b0;
  end

  //--------------------------------------------------------------------
  // N2H intake and release

  else begin : g_n2h
    logic [7:0]  tail [64];
    logic [7:0]  release_slot [64];
    logic [63:0] full;

    typedef enum logic [1:0] {
      INTAKE_IDLE,
      INTAKE_WRITE,
      INTAKE_ADVANCE,
      INTAKE_WRAP
    } intake_state_t;

    intake_state_t intake_state;
    logic [5:0]    intake_number;
    logic [7:0]    intake_slot;
    logic          intake_ok;
    logic          intake_take;
    logic          intake_end;
    logic          intake_step;
    logic          intake_wrap;
    logic          intake_latch;
    logic          intake_same;
    logic          intake_blocked;
    logic [7:0]    intake_next;
    logic [63:0]   pending;
    logic [63:0]   release_pick;
    logic [63:0]   release_mask;
    logic          stage_two_filled;
    logic          stage_one_valid;
    logic [63:0]   stage_one_channel;
    logic          stage_two_valid;
    logic [5:0]    stage_two_channel;
    logic [7:0]    stage_two_slot;
    logic          stage_two_looked;
    logic          release_decide;
    logic          release_free;
    logic          release_now;
    logic          release_wrap;
    logic          release_wrap_busy;
    logic [5:0]    release_wrap_owner;
    logic          release_wrap_done;
    logic          release_idle;
    logic          finish_seen;
    logic [7:0]    finish_number;

    // Take a message once its slot is known
    assign intake_ready = (intake_state == INTAKE_WRITE);
    assign intake_take = intake_ready & intake_valid;
    assign store_write_valid = intake_take & intake_ok;
    assign store_write_slot = intake_slot;
    assign allocate_valid = intake_take & intake_ok;
    assign allocate_slot = intake_slot;
    assign intake_error = intake_take & !intake_ok;
    assign lookup_a_slot = intake_slot;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        intake_state <= INTAKE_IDLE;
      end else begin
        case (intake_state)
          INTAKE_IDLE: begin
            if (intake_valid & !intake_blocked) begin
              intake_state <= INTAKE_WRITE;
            end
          end
          INTAKE_WRITE: begin
            if (intake_take & intake_ok) begin
              intake_state <= INTAKE_ADVANCE;
            end else begin
              intake_state <= INTAKE_IDLE;
            end
          end
          INTAKE_ADVANCE: begin
            if (intake_end) begin
              intake_state <= INTAKE_WRAP;
            end else if (intake_valid & !intake_blocked) begin
              intake_state <= INTAKE_WRITE;
            end else begin
              intake_state <= INTAKE_IDLE;
            end
          end
          default: begin
            if (wrap_done & table_client) begin
              intake_state <= INTAKE_IDLE;
            end
          end
        endcase
      end
    end

    // Find the next message's slot, taking the tail being advanced if it is the same channel
    assign intake_latch = (intake_state == INTAKE_IDLE)
                        | ((intake_state == INTAKE_ADVANCE) & !intake_end);
    assign intake_same = (intake_state == INTAKE_ADVANCE) & (intake_channel == intake_number);
    assign intake_blocked = (release_wrap_busy & (release_wrap_owner == intake_channel))
                          | (release_wrap & (stage_two_channel == intake_channel));

    always_ff @(posedge clk) begin
      if (intake_latch) begin
        intake_number <= intake_channel;
        if (intake_same) begin
          intake_slot <= intake_next;
          intake_ok <= enabled[intake_number] & (intake_next != release_slot[intake_number]);
        end else begin
          intake_slot <= tail[intake_channel];
          intake_ok <= enabled[intake_channel] & !full[intake_channel];
        end
      end
      if (intake_state == INTAKE_WRITE) begin
        intake_end <= lookup_a_end;
      end
    end

    // Publish at once when an entry is free
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        event_valid <= 1'b0;
      end else begin
        event_valid <= intake_take & intake_ok;
      end
    end

    always_ff @(posedge clk) begin
      if (intake_take) begin
        event_slot <= intake_slot;
        event_state <= allocate_grant ? PUBLISHING : PUB_NEED;
      end
    end

    assign event_channel = intake_number;

    // Advance the tail with the slot state write
    assign intake_step = (intake_state == INTAKE_ADVANCE) & !intake_end;
    assign intake_wrap = (intake_state == INTAKE_WRAP) & wrap_done & table_client;
    assign intake_next = intake_wrap ? read_base : intake_slot + 8'd1;

    // Release credits in ring order, one channel at a time
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        finish_seen <= 1'b0;
      end else begin
        finish_seen <= finish_valid;
      end
    end

    always_ff @(posedge clk) begin
      finish_number <= finish_slot;
    end

    assign release_idle = !stage_one_valid & !stage_two_valid & !release_wrap_busy;
    assign release_pick = rotate_pick(pending, release_mask);

    // Serve pending channels round robin, from the one above the last pick
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        release_mask <= '0;
      end else if (release_idle & (|pending)) begin
        release_mask <= above(release_pick);
      end
    end

    // Look up the slot at the release pointer, then decide
    // The ring's fill is taken in the same cycle as the lookup, because a
    // tail moving later can only cover slots whose credits are still out.
    assign other_request = stage_two_valid & !stage_two_looked;
    assign other_slot = stage_two_slot;
    // A release that wraps waits for the channel's intake, which would
    // otherwise judge the ring full against the pointer being fetched.
    assign release_decide = stage_two_valid & stage_two_looked & result_other
                          & !(result_end & (intake_state != INTAKE_IDLE)
                              & (intake_number == stage_two_channel));
    assign release_free = result_idle & stage_two_filled;
    assign release_now = release_decide & release_free;
    assign release_wrap = release_now & result_end;
    assign release_wrap_done = wrap_done & !table_client;
    assign grant_slot_free = !release_now;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_one_valid <= 1'b0;
        stage_two_valid <= 1'b0;
        stage_two_looked <= 1'b0;
      end else begin
        stage_one_valid <= release_idle & (|release_pick);
        if (stage_one_valid) begin
          stage_two_valid <= 1'b1;
          stage_two_looked <= 1'b0;
        end else if (lookup_other) begin
          stage_two_looked <= 1'b1;
        end else if (release_now & !result_end) begin
          stage_two_looked <= 1'b0;
        end else if (stage_two_looked & result_other) begin
          stage_two_valid <= release_decide ? 1'b0 : stage_two_valid;
          stage_two_looked <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (lookup_other) begin
        stage_two_filled <= (tail[stage_two_channel] != stage_two_slot) | full[stage_two_channel];
      end
    end

    // Keep checking the same channel after a release, one slot further on
    always_ff @(posedge clk) begin
      if (release_idle) begin
        stage_one_channel <= release_pick;
      end
      if (stage_one_valid) begin
        stage_two_channel <= encode(stage_one_channel);
        stage_two_slot <= release_slot[encode(stage_one_channel)];
      end else if (release_now & !result_end) begin
        stage_two_slot <= stage_two_slot + 8'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending <= '0;
      end else begin
        for (int c = 0; c < 64; c++) begin
          if ((finish_seen & (release_slot[c] == finish_number) & enabled[c])
              | (release_wrap_done & (release_wrap_owner == 6'(c)))) begin
            pending[c] <= 1'b1;
          end else if (release_idle & release_pick[c]) begin
            pending[c] <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        release_wrap_busy <= 1'b0;
      end else if (release_wrap) begin
        release_wrap_busy <= 1'b1;
      end else if (release_wrap_done) begin
        release_wrap_busy <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (release_wrap) begin
        release_wrap_owner <= stage_two_channel;
      end
    end

    // Share the table between the two wraps
    assign wrap_client = (intake_state == INTAKE_WRAP);
    assign wrap_request = (wrap_client | release_wrap_busy) & (table_state == TABLE_IDLE);
    assign wrap_channel = wrap_client ? intake_number : release_wrap_owner;

    // Gate the pointers in groups of eight channels
    // A valid second release stage stands in for the release, whose checks
    // come late.
    logic [7:0] tail_clk;
    logic [7:0] release_clk;

    for (genvar g = 0; g < 8; g++) begin : g_pointer_gate
      logic tail_enable;
      logic release_enable;

      assign tail_enable = (enable_done & (config_channel[5:3] == 3'(g)))
                         | ((intake_step | intake_wrap) & (intake_number[5:3] == 3'(g)))
                         | !rst_n;
      assign release_enable = (enable_done & (config_channel[5:3] == 3'(g)))
                            | (stage_two_valid & (stage_two_channel[5:3] == 3'(g)))
                            | (release_wrap_done & (release_wrap_owner[5:3] == 3'(g)))
                            | !rst_n;

      acton_clock_gate u_tail_gate (
        .clk         (clk),
        .enable      (tail_enable),
        .test_enable (scan_en),
        .gated_clk   (tail_clk[g])
      );

      acton_clock_gate u_release_gate (
        .clk         (clk),
        .enable      (release_enable),
        .test_enable (scan_en),
        .gated_clk   (release_clk[g])
      );
    end

    // Move the pointers
    for (genvar c = 0; c < 64; c++) begin : g_channel
      logic       intake_here;
      logic       release_here;
      logic [7:0] tail_stored;
      logic [7:0] release_stored;

      assign intake_here = (intake_step | intake_wrap) & (intake_number == 6'(c));
      assign release_here = (release_now & !result_end & (stage_two_channel == 6'(c)))
                          | (release_wrap_done & (release_wrap_owner == 6'(c)));

      always_ff @(posedge tail_clk[c / 8]) begin
        if (enable_done & (config_channel == 6'(c))) begin
          tail_stored <= new_base;
        end else if (intake_here) begin
          tail_stored <= intake_next;
        end
      end

      always_ff @(posedge release_clk[c / 8]) begin
        if (enable_done & (config_channel == 6'(c))) begin
          release_stored <= new_base;
        end else if (release_here & release_wrap_done) begin
          release_stored <= read_base;
        end else if (release_here) begin
          release_stored <= stage_two_slot + 8'd1;
        end
      end

      assign tail[c] = tail_stored;
      assign release_slot[c] = release_stored;

      // A release and an intake together leave the fill unchanged, so never full
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          full[c] <= 1'b0;
        end else if (enable_done & (config_channel == 6'(c))) begin
          full[c] <= 1'b0;
        end else if (release_now & (stage_two_channel == 6'(c))) begin
          full[c] <= 1'b0;
        end else if (intake_here) begin
          full[c] <= (intake_next == release_slot[c]);
        end
      end
    end

    // Return one credit a cycle, releases ahead of the enable grant
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_valid <= 1'b0;
      end else begin
        credit_valid <= release_now | (config_state == CONFIG_GRANT);
      end
    end

    always_ff @(posedge clk) begin
      credit_channel <= release_now ? stage_two_channel : config_channel;
    end

    // Tie off the H2N group
    assign store_read_valid = 1'b0;
    assign store_read_slot = 8'd0;
    assign store_read_meta = 8'd0;
    assign record_read_valid = 1'b0;
    assign record_read_slot = 8'd0;
    assign message_valid = 1'b0;
    assign message_channel = 6'd0;
    assign message_data = '0;
    assign message_poison = 1'b0;
    assign armed_valid = 1'b0;
    assign armed_channel = 6'd0;
    assign overrun_request = 1'b0;
    assign overrun_slot = 8'd0;
    assign armed_request = 1'b0;
    assign verify_request = 1'b0;
    assign armed_request_channel = 6'd0;
  end

endmodule
