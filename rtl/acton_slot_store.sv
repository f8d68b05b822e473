// Slot store of one direction

module acton_slot_store #(
  parameter int META_WIDTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  wr_valid,
  input  logic [7:0]            wr_slot,
  input  logic [511:0]          wr_data,

  input  logic                  rd_valid,
  output logic                  rd_ready,
  output logic                  write_queue_full,
  input  logic [7:0]            rd_slot,
  input  logic [META_WIDTH-1:0] rd_meta,

  output logic                  rd_resp_valid,
  output logic [511:0]          rd_resp_data,
  output logic                  rd_resp_uncorrectable,
  output logic [META_WIDTH-1:0] rd_resp_meta,

  input  logic                  inject_valid,
  input  logic                  inject_double,
  input  logic [8:0]            inject_bit,
  output logic                  inject_taken,

  output logic                  ecc_corrected,
  output logic                  ecc_uncorrectable
);

  // Store the check byte of word w at bit 512 + 8w, above the data
  localparam int LINE_BITS = 576;

  // Split each gated bank into five clock gates of at most 128 flops
  localparam int GATE_PARTS = 5;
  localparam int ENTRY_BITS = 8 + LINE_BITS;
  localparam int CAPTURE_BITS = META_WIDTH + LINE_BITS;
  localparam int RESPONSE_BITS = META_WIDTH + 16 + 512;
  localparam int ENTRY_PART = (ENTRY_BITS + GATE_PARTS - 1) / GATE_PARTS;
  localparam int CAPTURE_PART = (CAPTURE_BITS + GATE_PARTS - 1) / GATE_PARTS;
  localparam int RESPONSE_PART = (RESPONSE_BITS + GATE_PARTS - 1) / GATE_PARTS;

  logic [63:0]           write_check;
  logic [511:0]          flip_mask;
  logic [LINE_BITS-1:0]  write_line;

  logic                  inject_level;
  logic                  inject_double_held;
  logic [8:0]            inject_bit_held;
  logic                  inject_blocked;
  logic                  inject_armed;
  logic                  inject_apply;

  logic [1:0]            entry_valid;
  logic [7:0]            entry_slot [2];
  logic [LINE_BITS-1:0]  entry_line [2];
  logic [1:0]            entry_write;
  logic [ENTRY_BITS-1:0] entry_next;
  logic                  oldest;

  logic                  queue_full;
  logic                  read_go;
  logic                  write_go;
  logic [1:0]            valid_after_pop;
  logic                  push_index;
  logic                  oldest_next;

  logic [1:0]            entry_match;
  logic                  incoming_match;
  logic                  bypass;
  logic                  bypass_index;

  logic                  port_ce;
  logic [7:0]            port_addr;
  logic [LINE_BITS-1:0]  port_line;
  logic [LINE_BITS-1:0]  macro_line;

  logic                  issued_valid;
  logic [META_WIDTH-1:0] issued_meta;
  logic                  issued_bypass;
  logic                  issued_index;

  logic                  capture_valid;
  logic [META_WIDTH-1:0] capture_meta;
  logic [LINE_BITS-1:0]  capture_line;
  logic                  capture_enable;
  logic [CAPTURE_BITS-1:0] capture_next;
  logic [CAPTURE_BITS-1:0] capture_stored;

  logic [511:0]          decoded_data;
  logic [7:0]            word_corrected;
  logic [7:0]            word_uncorrectable;
  logic [7:0]            response_corrected;
  logic [7:0]            response_uncorrectable;
  logic                  response_enable;
  logic [RESPONSE_BITS-1:0] response_next;
  logic [RESPONSE_BITS-1:0] response_stored;

  // Encode each word
  for (genvar word = 0; word < 8; word++) begin : g_encode
    acton_ecc_encode u_encode (
      .data  (wr_data[64*word +: 64]),
      .check (write_check[8*word +: 8])
    );
  end

  // Register the injection request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_level <= 1'b0;
    end else begin
      inject_level <= inject_valid;
    end
  end

  always_ff @(posedge clk) begin
    inject_double_held <= inject_double;
    inject_bit_held <= inject_bit;
  end

  // Flip the chosen bits
  assign inject_armed = inject_level & ~inject_blocked;
  assign inject_apply = wr_valid & inject_armed;

  always_comb begin
    flip_mask = '0;
    flip_mask[inject_bit_held] = inject_armed;
    flip_mask[inject_bit_held ^ 9'd1] = inject_armed & inject_double_held;
  end

  assign write_line = {write_check, wr_data ^ flip_mask};

  // Take one flip per request, then ignore the request until it falls, because the
  // register block clears it only a few cycles after inject_taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_blocked <= 1'b0;
      inject_taken <= 1'b0;
    end else begin
      inject_taken <= inject_apply;
      if (inject_apply) begin
        inject_blocked <= 1'b1;
      end else if (!inject_level) begin
        inject_blocked <= 1'b0;
      end
    end
  end

  // Arbitrate reads ahead of writes. A write that meets a full queue takes the port
  // from the read, so the queue never holds more than two writes.
  assign queue_full = &entry_valid;
  assign rd_ready = ~(queue_full & wr_valid);
  assign write_queue_full = queue_full;
  assign read_go = rd_valid & rd_ready;
  assign write_go = ~read_go & (|entry_valid);

  // Choose the push entry
  always_comb begin
    valid_after_pop = entry_valid;
    if (write_go) begin
      valid_after_pop[oldest] = 1'b0;
    end
    push_index = valid_after_pop[0];
    oldest_next = oldest;
    if (write_go) begin
      oldest_next = ~oldest;
    end
    if (wr_valid && valid_after_pop == 2'b00) begin
      oldest_next = push_index;
    end
  end

  // Push the arriving write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      oldest <= 1'b0;
    end else begin
      entry_valid <= valid_after_pop;
      if (wr_valid) begin
        entry_valid[push_index] <= 1'b1;
      end
      oldest <= oldest_next;
    end
  end

  // Load the whole entry under its own gate
  assign entry_write[0] = wr_valid & ~push_index;
  assign entry_write[1] = wr_valid & push_index;
  assign entry_next = {wr_slot, write_line};

  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic                  entry_enable;
    logic [ENTRY_BITS-1:0] entry_stored;

    assign entry_enable = entry_write[index] | ~rst_n;

    for (genvar part = 0; part < GATE_PARTS; part++) begin : g_part
      localparam int LOW = part * ENTRY_PART;
      localparam int WIDTH = (part < GATE_PARTS - 1) ? ENTRY_PART : ENTRY_BITS - LOW;

      // Keep each gated clock a net of its own. Verilator 5.046 stops with an
      // internal error in V3Localize when it folds many gated clocks into their
      // triggers in a traced build.
      logic             entry_clk /* verilator public_flat_rd */;
      logic [WIDTH-1:0] stored;

      acton_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_enable),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= entry_next[LOW +: WIDTH];
      end

      assign entry_stored[LOW +: WIDTH] = stored;
    end

    assign entry_slot[index] = entry_stored[ENTRY_BITS-1 -: 8];
    assign entry_line[index] = entry_stored[LINE_BITS-1:0];
  end

  // Find the newest matching write
  assign entry_match[0] = entry_valid[0] & (entry_slot[0] == rd_slot);
  assign entry_match[1] = entry_valid[1] & (entry_slot[1] == rd_slot);
  assign incoming_match = wr_valid & (wr_slot == rd_slot);

  always_comb begin
    bypass = incoming_match | (|entry_match);
    if (incoming_match) begin
      bypass_index = push_index;
    end else if (&entry_match) begin
      bypass_index = ~oldest;
    end else begin
      bypass_index = entry_match[1];
    end
  end

  // Drive the macro port
  assign port_ce = read_go | write_go;
  assign port_addr = read_go ? rd_slot : entry_slot[oldest];
  assign port_line = entry_line[oldest];

  for (genvar part = 0; part < 4; part++) begin : g_data_macro
    acton_sram_256x128 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (port_ce),
      .we      (write_go),
      .addr    (port_addr),
      .wdata   (port_line[128*part +: 128]),
      .rdata   (macro_line[128*part +: 128])
    );
  end

  acton_sram_256x64 u_check_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (port_ce),
    .we      (write_go),
    .addr    (port_addr),
    .wdata   (port_line[575:512]),
    .rdata   (macro_line[575:512])
  );

  // Track the issued read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
    end else begin
      issued_valid <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      issued_meta <= rd_meta;
      issued_bypass <= bypass;
      issued_index <= bypass_index;
    end
  end

  // Capture beside the macro pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= issued_valid;
    end
  end

  assign capture_enable = issued_valid | ~rst_n;
  assign capture_next = {issued_meta, issued_bypass ? entry_line[issued_index] : macro_line};

  for (genvar part = 0; part < GATE_PARTS; part++) begin : g_capture
    localparam int LOW = part * CAPTURE_PART;
    localparam int WIDTH = (part < GATE_PARTS - 1) ? CAPTURE_PART : CAPTURE_BITS - LOW;

    logic             capture_clk /* verilator public_flat_rd */;
    logic [WIDTH-1:0] stored;

    acton_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture_enable),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      stored <= capture_next[LOW +: WIDTH];
    end

    assign capture_stored[LOW +: WIDTH] = stored;
  end

  assign {capture_meta, capture_line} = capture_stored;

  // Decode each word
  for (genvar word = 0; word < 8; word++) begin : g_decode
    acton_ecc_decode u_decode (
      .data           (capture_line[64*word +: 64]),
      .check          (capture_line[512 + 8*word +: 8]),
      .corrected_data (decoded_data[64*word +: 64]),
      .corrected      (word_corrected[word]),
      .uncorrectable  (word_uncorrectable[word])
    );
  end

  // Register the response with the flags of each word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_resp_valid <= 1'b0;
    end else begin
      rd_resp_valid <= capture_valid;
    end
  end

  assign response_enable = capture_valid | ~rst_n;
  assign response_next = {capture_meta, word_uncorrectable, word_corrected, decoded_data};

  for (genvar part = 0; part < GATE_PARTS; part++) begin : g_response
    localparam int LOW = part * RESPONSE_PART;
    localparam int WIDTH = (part < GATE_PARTS - 1) ? RESPONSE_PART : RESPONSE_BITS - LOW;

    logic             response_clk /* verilator public_flat_rd */;
    logic [WIDTH-1:0] stored;

    acton_clock_gate u_response_gate (
      .clk         (clk),
      .enable      (response_enable),
      .test_enable (scan_en),
      .gated_clk   (response_clk)
    );

    always_ff @(posedge response_clk) begin
      stored <= response_next[LOW +: WIDTH];
    end

    assign response_stored[LOW +: WIDTH] = stored;
  end

  assign {rd_resp_meta, response_uncorrectable, response_corrected, rd_resp_data} = response_stored;

  assign rd_resp_uncorrectable = |response_uncorrectable;

  // Raise the ECC events a cycle after the response. A line counts as corrected only
  // when none of its words is lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_corrected <= 1'b0;
      ecc_uncorrectable <= 1'b0;
    end else begin
      ecc_corrected <= rd_resp_valid & (|response_corrected) & ~rd_resp_uncorrectable;
      ecc_uncorrectable <= rd_resp_valid & rd_resp_uncorrectable;
    end
  end

  // Check the queue bound
  assert property (@(posedge clk) disable iff (!rst_n) !wr_valid || valid_after_pop != 2'b11);

endmodule
