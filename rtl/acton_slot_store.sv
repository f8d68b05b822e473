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

  logic [511:0]          decoded_data;
  logic [7:0]            word_corrected;
  logic [7:0]            word_uncorrectable;
  logic [7:0]            response_corrected;
  logic [7:0]            response_uncorrectable;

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

  always_ff @(posedge clk) begin
    if (wr_valid) begin
      entry_slot[push_index] <= wr_slot;
      entry_line[push_index] <= write_line;
    end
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

  always_ff @(posedge clk) begin
    if (issued_valid) begin
      capture_meta <= issued_meta;
      if (issued_bypass) begin
        capture_line <= entry_line[issued_index];
      end else begin
        capture_line <= macro_line;
      end
    end
  end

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

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      rd_resp_data <= decoded_data;
      rd_resp_meta <= capture_meta;
      response_corrected <= word_corrected;
      response_uncorrectable <= word_uncorrectable;
    end
  end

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
