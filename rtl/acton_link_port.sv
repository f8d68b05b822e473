// Coherent link port

module acton_link_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         core_ready,

  input  logic         lnk_rx_req_valid,
  input  logic [1:0]   lnk_rx_req_opcode,
  input  logic [33:0]  lnk_rx_req_addr,
  input  logic [7:0]   lnk_rx_req_tag,
  input  logic         lnk_rx_rsp_valid,
  input  logic [1:0]   lnk_rx_rsp_opcode,
  input  logic [7:0]   lnk_rx_rsp_tag,
  input  logic         lnk_rx_dat_valid,
  input  logic [7:0]   lnk_rx_dat_tag,
  input  logic [511:0] lnk_rx_dat_data,
  input  logic         lnk_rx_dat_poison,
  output logic         lnk_rx_req_credit,
  output logic         lnk_rx_rsp_credit,
  output logic         lnk_rx_dat_credit,

  output logic         lnk_tx_req_valid,
  output logic [1:0]   lnk_tx_req_opcode,
  output logic [33:0]  lnk_tx_req_addr,
  output logic [7:0]   lnk_tx_req_tag,
  output logic         lnk_tx_rsp_valid,
  output logic [1:0]   lnk_tx_rsp_opcode,
  output logic [7:0]   lnk_tx_rsp_tag,
  output logic         lnk_tx_dat_valid,
  output logic [7:0]   lnk_tx_dat_tag,
  output logic [511:0] lnk_tx_dat_data,
  output logic         lnk_tx_dat_poison,
  input  logic         lnk_tx_req_credit,
  input  logic         lnk_tx_rsp_credit,
  input  logic         lnk_tx_dat_credit,

  output logic         snoop_valid,
  output logic [1:0]   snoop_opcode,
  output logic [33:0]  snoop_addr,
  output logic [7:0]   snoop_tag,
  output logic         rsp_valid,
  output logic [1:0]   rsp_opcode,
  output logic [7:0]   rsp_tag,
  output logic         dat_valid,
  output logic [7:0]   dat_tag,
  output logic [511:0] dat_data,
  output logic         dat_poison,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [1:0]   req_opcode,
  input  logic [33:0]  req_addr,
  input  logic [7:0]   req_tag,

  input  logic         rsp0_valid,
  input  logic [1:0]   rsp0_opcode,
  input  logic [7:0]   rsp0_tag,
  input  logic         rsp1_valid,
  input  logic [1:0]   rsp1_opcode,
  input  logic [7:0]   rsp1_tag,

  input  logic         tx_dat_valid,
  output logic         tx_dat_ready,
  input  logic [7:0]   tx_dat_tag,
  input  logic [511:0] tx_dat_data,
  input  logic         tx_dat_poison,
  output logic [2:0]   tx_dat_space
);

  // Receive credits
  localparam int REQ_CREDITS = 8;
  localparam int RSP_CREDITS = 8;
  localparam int DAT_CREDITS = 4;

  // A response entry for every request credit, and two to spare
  localparam int RSP_QUEUE_DEPTH = REQ_CREDITS + 2;

  localparam int DAT_BUFFER_DEPTH = 4;

  // Split each data buffer entry into five clock gates of at most 128 flops
  localparam int DAT_ENTRY_BITS = 521;
  localparam int DAT_GATE_PARTS = 5;
  localparam int DAT_GATE_PART = (DAT_ENTRY_BITS + DAT_GATE_PARTS - 1) / DAT_GATE_PARTS;

  // Hold at most 63 transmit credits a channel
  localparam int HELD_WIDTH = 6;

  // Channel indexes
  localparam int REQ = 0;
  localparam int RSP = 1;
  localparam int DAT = 2;

  localparam logic [3:0] INITIAL_CREDITS [3] = '{4'(REQ_CREDITS), 4'(RSP_CREDITS), 4'(DAT_CREDITS)};

  logic                  active;

  logic                  rx_req_valid_q;
  logic                  rx_rsp_valid_q;
  logic                  rx_dat_valid_q;
  logic [2:0]            tx_credit_q;

  logic [2:0]            freed;
  logic [3:0]            owed [3];
  logic [3:0]            owed_pending [3];
  logic [2:0]            rx_credit;

  logic [2:0]            consumed;
  logic [HELD_WIDTH-1:0] held [3];
  logic [HELD_WIDTH-1:0] held_next [3];
  logic [2:0]            has_credit;

  logic [9:0]            rsp_queue [RSP_QUEUE_DEPTH];
  logic [RSP_QUEUE_DEPTH:0] rsp_fill;
  logic [RSP_QUEUE_DEPTH:0] rsp_fill_base;
  logic [RSP_QUEUE_DEPTH:0] rsp_fill_next;
  logic                  rsp_send;
  logic                  rsp_pop;
  logic                  rsp_push0;
  logic                  rsp_push1;
  logic [9:0]            rsp_out;
  logic                  rsp_queue_enable;

  // Keep each gated clock a net of its own. Verilator 5.046 stops with an internal
  // error in V3Localize when it folds many gated clocks into their triggers in a
  // traced build.
  logic                  rsp_queue_clk /* verilator public_flat_rd */;

  logic [DAT_ENTRY_BITS-1:0] dat_buffer [DAT_BUFFER_DEPTH];
  logic [DAT_ENTRY_BITS-1:0] dat_incoming;
  logic [2:0]            dat_count;
  logic [2:0]            dat_count_after;
  logic                  dat_push;
  logic                  dat_leave;
  logic                  dat_send;

  // Register core ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= core_ready;
    end
  end

  // Register the link inputs
  always_ff @(posedge clk) begin
    rx_req_valid_q <= lnk_rx_req_valid;
    snoop_opcode <= lnk_rx_req_opcode;
    snoop_addr <= lnk_rx_req_addr;
    snoop_tag <= lnk_rx_req_tag;
    rx_rsp_valid_q <= lnk_rx_rsp_valid;
    rsp_opcode <= lnk_rx_rsp_opcode;
    rsp_tag <= lnk_rx_rsp_tag;
    rx_dat_valid_q <= lnk_rx_dat_valid;
    dat_tag <= lnk_rx_dat_tag;
    dat_data <= lnk_rx_dat_data;
    dat_poison <= lnk_rx_dat_poison;
    tx_credit_q <= {lnk_tx_dat_credit, lnk_tx_rsp_credit, lnk_tx_req_credit};
  end

  // Ignore the link until the core is ready
  assign snoop_valid = rx_req_valid_q & active;
  assign rsp_valid = rx_rsp_valid_q & active;
  assign dat_valid = rx_dat_valid_q & active;

  // Free a request credit only when its response has left
  // A snoop answered RspIFwdM keeps its credit until its response and its
  // line have both left. The balance counts forwarding responses that have
  // left less lines that have left, and each response matched by a line frees
  // one credit, so neither the responses nor the lines that wait outnumber
  // the credits held, however fast the snoops come.
  localparam logic [1:0] RSP_I_FWD = 2'd1;

  logic       forward_response;
  logic       forward_line;
  logic       forward_freed;
  logic [4:0] forward_balance;

  assign forward_response = lnk_tx_rsp_valid & (lnk_tx_rsp_opcode == RSP_I_FWD);
  assign forward_line = lnk_tx_dat_valid;
  assign forward_freed = (forward_response & forward_line)
                       | (forward_response & forward_balance[4])
                       | (forward_line & !forward_balance[4] & (forward_balance != 5'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_balance <= 5'd0;
    end else begin
      forward_balance <= forward_balance + 5'(forward_response) - 5'(forward_line);
    end
  end

  assign freed[REQ] = lnk_tx_rsp_valid & !forward_response;
  assign freed[RSP] = rsp_valid;
  assign freed[DAT] = dat_valid;

  // Return receive credits
  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      owed_pending[channel] = owed[channel] + 4'(freed[channel]);
    end
    owed_pending[REQ] = owed_pending[REQ] + 4'(forward_freed);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int channel = 0; channel < 3; channel++) begin
        owed[channel] <= INITIAL_CREDITS[channel];
      end
      rx_credit <= 3'b000;
    end else if (active) begin
      for (int channel = 0; channel < 3; channel++) begin
        rx_credit[channel] <= owed_pending[channel] != 4'd0;
        if (owed_pending[channel] != 4'd0) begin
          owed[channel] <= owed_pending[channel] - 4'd1;
        end else begin
          owed[channel] <= 4'd0;
        end
      end
    end else begin
      rx_credit <= 3'b000;
    end
  end

  assign lnk_rx_req_credit = rx_credit[REQ];
  assign lnk_rx_rsp_credit = rx_credit[RSP];
  assign lnk_rx_dat_credit = rx_credit[DAT];

  // Count held transmit credits, with a registered flag for each nonzero count
  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      held_next[channel] = held[channel];
      if (tx_credit_q[channel] && !consumed[channel] && held[channel] != '1) begin
        held_next[channel] = held[channel] + 1'b1;
      end else if (!tx_credit_q[channel] && consumed[channel]) begin
        held_next[channel] = held[channel] - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int channel = 0; channel < 3; channel++) begin
        held[channel] <= '0;
      end
      has_credit <= 3'b000;
    end else if (active) begin
      for (int channel = 0; channel < 3; channel++) begin
        held[channel] <= held_next[channel];
        has_credit[channel] <= held_next[channel] != '0;
      end
    end
  end

  // Issue requests under credit
  assign req_ready = active & has_credit[REQ];
  assign consumed[REQ] = req_valid & req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lnk_tx_req_valid <= 1'b0;
    end else begin
      lnk_tx_req_valid <= consumed[REQ];
    end
  end

  always_ff @(posedge clk) begin
    if (consumed[REQ]) begin
      lnk_tx_req_opcode <= req_opcode;
      lnk_tx_req_addr <= req_addr;
      lnk_tx_req_tag <= req_tag;
    end
  end

  // Pick the next response
  always_comb begin
    rsp_pop = 1'b0;
    rsp_push0 = rsp0_valid;
    rsp_push1 = rsp1_valid;
    rsp_out = rsp_queue[0];
    rsp_send = 1'b0;
    if (has_credit[RSP]) begin
      if (!rsp_fill[0]) begin
        rsp_pop = 1'b1;
        rsp_send = 1'b1;
      end else if (rsp0_valid) begin
        rsp_out = {rsp0_opcode, rsp0_tag};
        rsp_push0 = 1'b0;
        rsp_send = 1'b1;
      end else if (rsp1_valid) begin
        rsp_out = {rsp1_opcode, rsp1_tag};
        rsp_push1 = 1'b0;
        rsp_send = 1'b1;
      end
    end
  end

  assign consumed[RSP] = rsp_send;

  // Queue the remaining responses. The fill level is one-hot and the slots come from
  // registers alone, so that the late decision only selects between them.
  assign rsp_fill_base = rsp_pop ? (rsp_fill >> 1) : rsp_fill;

  always_comb begin
    case ({rsp_push1, rsp_push0})
      2'b00:   rsp_fill_next = rsp_fill_base;
      2'b11:   rsp_fill_next = rsp_fill_base << 2;
      default: rsp_fill_next = rsp_fill_base << 1;
    endcase
  end

  // Gate the response queue by any push or pop. Every entry keeps its own
  // select, because a push writes only the entries at the fill level.
  assign rsp_queue_enable = rsp_push0 | rsp_push1 | rsp_pop | ~rst_n;

  acton_clock_gate u_rsp_queue_gate (
    .clk         (clk),
    .enable      (rsp_queue_enable),
    .test_enable (scan_en),
    .gated_clk   (rsp_queue_clk)
  );

  for (genvar index = 0; index < RSP_QUEUE_DEPTH; index++) begin : g_rsp_queue
    logic [9:0] shifted;
    logic       after_base;
    logic       write0;
    logic       write1;

    if (index < RSP_QUEUE_DEPTH - 1) begin : g_shift
      assign shifted = rsp_queue[index + 1];
    end else begin : g_last
      assign shifted = rsp_queue[index];
    end

    if (index > 0) begin : g_after
      assign after_base = rsp_fill_base[index - 1];
    end else begin : g_first
      assign after_base = 1'b0;
    end

    assign write0 = rsp_push0 & rsp_fill_base[index];
    assign write1 = rsp_push1 & (rsp_push0 ? after_base : rsp_fill_base[index]);

    always_ff @(posedge rsp_queue_clk) begin
      if (write0) begin
        rsp_queue[index] <= {rsp0_opcode, rsp0_tag};
      end else if (write1) begin
        rsp_queue[index] <= {rsp1_opcode, rsp1_tag};
      end else if (rsp_pop) begin
        rsp_queue[index] <= shifted;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_fill <= (RSP_QUEUE_DEPTH + 1)'(1);
      lnk_tx_rsp_valid <= 1'b0;
    end else begin
      rsp_fill <= rsp_fill_next;
      lnk_tx_rsp_valid <= rsp_send;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_send) begin
      lnk_tx_rsp_opcode <= rsp_out[9:8];
      lnk_tx_rsp_tag <= rsp_out[7:0];
    end
  end

  // Check the queue bound
  assert property (@(posedge clk) disable iff (!rst_n) rsp_fill_next != '0);

  // Buffer forwarded data. Entry 0 holds the oldest line and drives the data pins, so the
  // buffer needs no separate output register, and a line leaves after its one valid cycle.
  assign tx_dat_ready = dat_count != 3'(DAT_BUFFER_DEPTH);
  assign tx_dat_space = 3'(DAT_BUFFER_DEPTH) - dat_count;
  assign dat_push = tx_dat_valid & tx_dat_ready;
  assign dat_leave = lnk_tx_dat_valid;
  assign dat_count_after = dat_count - 3'(dat_leave);
  assign dat_send = has_credit[DAT] & (dat_count_after != 3'd0);
  assign consumed[DAT] = dat_send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dat_count <= 3'd0;
      lnk_tx_dat_valid <= 1'b0;
    end else begin
      dat_count <= dat_count_after + 3'(dat_push);
      lnk_tx_dat_valid <= dat_send;
    end
  end

  // Gate each entry by its push or a shift. Every entry keeps its hold multiplexer,
  // because the gate stays open through a core reset, when the entries must hold
  // what the data pins show. The last entry has nothing to shift in.
  assign dat_incoming = {tx_dat_poison, tx_dat_tag, tx_dat_data};

  for (genvar index = 0; index < DAT_BUFFER_DEPTH; index++) begin : g_dat_buffer
    logic                      entry_write;
    logic                      entry_enable;
    logic [DAT_ENTRY_BITS-1:0] shifted;
    logic [DAT_ENTRY_BITS-1:0] entry_stored;

    assign entry_write = dat_push & (dat_count_after == 3'(index));

    if (index < DAT_BUFFER_DEPTH - 1) begin : g_shift
      assign shifted = dat_buffer[index + 1];
      assign entry_enable = entry_write | dat_leave | ~rst_n;
    end else begin : g_last
      assign shifted = dat_buffer[index];
      assign entry_enable = entry_write | ~rst_n;
    end

    for (genvar part = 0; part < DAT_GATE_PARTS; part++) begin : g_part
      localparam int LOW = part * DAT_GATE_PART;
      localparam int WIDTH = (part < DAT_GATE_PARTS - 1) ? DAT_GATE_PART : DAT_ENTRY_BITS - LOW;

      logic             dat_clk /* verilator public_flat_rd */;
      logic [WIDTH-1:0] stored;

      acton_clock_gate u_dat_gate (
        .clk         (clk),
        .enable      (entry_enable),
        .test_enable (scan_en),
        .gated_clk   (dat_clk)
      );

      always_ff @(posedge dat_clk) begin
        if (entry_write) begin
          stored <= dat_incoming[LOW +: WIDTH];
        end else if (dat_leave) begin
          stored <= shifted[LOW +: WIDTH];
        end
      end

      assign entry_stored[LOW +: WIDTH] = stored;
    end

    assign dat_buffer[index] = entry_stored;
  end

  assign {lnk_tx_dat_poison, lnk_tx_dat_tag, lnk_tx_dat_data} = dat_buffer[0];

endmodule
