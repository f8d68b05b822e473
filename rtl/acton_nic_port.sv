// NIC message port

module acton_nic_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         core_ready,

  output logic         nic_tx_valid,
  input  logic         nic_tx_ready,
  output logic [5:0]   nic_tx_channel,
  output logic [511:0] nic_tx_data,
  output logic         nic_tx_poison,

  input  logic         nic_rx_valid,
  output logic         nic_rx_ready,
  input  logic [5:0]   nic_rx_channel,
  input  logic [511:0] nic_rx_data,

  output logic         nic_rx_credit_valid,
  output logic [5:0]   nic_rx_credit_channel,

  input  logic         msg_valid,
  output logic         msg_ready,
  input  logic [5:0]   msg_channel,
  input  logic [511:0] msg_data,
  input  logic         msg_poison,
  output logic [1:0]   msg_space,

  output logic         in_valid,
  input  logic         in_ready,
  output logic [5:0]   in_channel,
  output logic [511:0] in_data,

  input  logic         credit_valid,
  input  logic [5:0]   credit_channel
);

  // Gated groups of 104 flops or fewer
  localparam int SLICE_WIDTH = 104;
  localparam int SLICES = 5;

  logic         active;

  logic         skid_valid;
  logic [518:0] skid_message;
  logic [518:0] tx_message;
  logic [518:0] msg_message;
  logic         message_taken;
  logic         output_free;
  logic         tx_enable;
  logic         skid_enable;

  logic         rx_valid_q;
  logic         rx_ready_q;
  logic [5:0]   rx_channel_q;
  logic [511:0] rx_data_q;
  logic         rx_taken;

  logic [517:0] rx_buffer [2];
  logic         rx_head;
  logic         rx_data_head;
  logic         rx_buffered;
  logic         rx_data_buffered;
  logic [1:0]   rx_count;
  logic [1:0]   rx_count_next;
  logic         rx_consume;
  logic         rx_push;
  logic         rx_pop;
  logic [517:0] rx_message;
  logic [1:0]   rx_enable;

  // Register core ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= core_ready;
    end
  end

  // Accept while the skid is empty
  assign msg_ready = ~skid_valid;
  assign message_taken = msg_valid & msg_ready;
  assign output_free = ~nic_tx_valid | nic_tx_ready;

  // Report free entries
  assign msg_space = 2'd2 - 2'(nic_tx_valid) - 2'(skid_valid);

  // Load the output register. nic_tx_ready enables these flops directly, as valid/ready
  // requires, so it is the one input with logic ahead of its registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nic_tx_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      nic_tx_valid <= skid_valid | message_taken;
      skid_valid <= 1'b0;
    end else if (message_taken) begin
      skid_valid <= 1'b1;
    end
  end

  assign msg_message = {msg_poison, msg_channel, msg_data};

  // Open the message gates from registers only
  // The output gates open for any waiting message and the skid gates whenever
  // a message meets a full output, because nic_tx_ready may not reach a gate.
  // The loads keep their hold terms, which still pick the loading edges.
  assign tx_enable = skid_valid | msg_valid | ~rst_n;
  assign skid_enable = (msg_valid & nic_tx_valid & ~skid_valid) | ~rst_n;

  for (genvar k = 0; k < SLICES; k++) begin : g_tx_slice
    localparam int LOW = k * SLICE_WIDTH;
    localparam int HIGH = (k == SLICES - 1) ? 518 : LOW + SLICE_WIDTH - 1;

    logic [HIGH:LOW] tx_part;
    logic [HIGH:LOW] skid_part;

    // Leave the gates and their clocks out of the simulator's trace, whose
    // build stops with an internal error when it holds them
    /* verilator tracing_off */
    logic tx_clk;
    logic skid_clk;

    acton_clock_gate u_tx_gate (
      .clk         (clk),
      .enable      (tx_enable),
      .test_enable (scan_en),
      .gated_clk   (tx_clk)
    );

    acton_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_enable),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );
    /* verilator tracing_on */

    always_ff @(posedge tx_clk) begin
      if (output_free && skid_valid) begin
        tx_part <= skid_message[HIGH:LOW];
      end else if (output_free && message_taken) begin
        tx_part <= msg_message[HIGH:LOW];
      end
    end

    always_ff @(posedge skid_clk) begin
      if (message_taken && !output_free) begin
        skid_part <= msg_message[HIGH:LOW];
      end
    end

    assign tx_message[HIGH:LOW] = tx_part;
    assign skid_message[HIGH:LOW] = skid_part;
  end

  assign {nic_tx_poison, nic_tx_channel, nic_tx_data} = tx_message;

  // Register the NIC inputs
  always_ff @(posedge clk) begin
    rx_channel_q <= nic_rx_channel;
    rx_data_q <= nic_rx_data;
  end

  // Reset the input valid, since the buffer gates read it. Only the cycle after a
  // reset edge sees the change, and rx_ready_q is low in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid_q <= 1'b0;
    end else begin
      rx_valid_q <= nic_rx_valid;
    end
  end

  // Delay ready with the inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_ready_q <= 1'b0;
    end else begin
      rx_ready_q <= nic_rx_ready;
    end
  end

  assign rx_taken = rx_valid_q & rx_ready_q;

  // Offer the oldest message. The wide data select has its own copies of the buffer
  // state, so that valid and channel stay clear of its 512-bit fanout.
  assign in_valid = rx_buffered | rx_taken;
  assign in_channel = rx_buffered ? rx_buffer[rx_head][517:512] : rx_channel_q;
  assign in_data = rx_data_buffered ? rx_buffer[rx_data_head][511:0] : rx_data_q;
  assign rx_consume = in_valid & in_ready;

  // Buffer untaken messages
  assign rx_pop = rx_consume & rx_buffered;
  assign rx_push = rx_taken & ~(rx_consume & ~rx_buffered);
  assign rx_count_next = rx_count + 2'(rx_push) - 2'(rx_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_head <= 1'b0;
      rx_data_head <= 1'b0;
      rx_count <= 2'd0;
      rx_buffered <= 1'b0;
      rx_data_buffered <= 1'b0;
    end else begin
      rx_count <= rx_count_next;
      rx_buffered <= rx_count_next != 2'd0;
      rx_data_buffered <= rx_count_next != 2'd0;
      if (rx_pop) begin
        rx_head <= ~rx_head;
        rx_data_head <= ~rx_data_head;
      end
    end
  end

  assign rx_message = {rx_channel_q, rx_data_q};

  // Open an entry's gates for any message taken while the entry is next
  for (genvar e = 0; e < 2; e++) begin : g_rx_entry
    logic write_entry;

    assign write_entry = rx_push & ((rx_head ^ rx_count[0]) == 1'(e));
    assign rx_enable[e] = (rx_taken & ((rx_head ^ rx_count[0]) == 1'(e))) | ~rst_n;

    for (genvar k = 0; k < SLICES; k++) begin : g_rx_slice
      localparam int LOW = k * SLICE_WIDTH;
      localparam int HIGH = (k == SLICES - 1) ? 517 : LOW + SLICE_WIDTH - 1;

      logic [HIGH:LOW] rx_part;

      // Leave the gate out of the trace
      /* verilator tracing_off */
      logic rx_clk;

      acton_clock_gate u_rx_gate (
        .clk         (clk),
        .enable      (rx_enable[e]),
        .test_enable (scan_en),
        .gated_clk   (rx_clk)
      );
      /* verilator tracing_on */

      always_ff @(posedge rx_clk) begin
        if (write_entry) begin
          rx_part <= rx_message[HIGH:LOW];
        end
      end

      assign rx_buffer[e][HIGH:LOW] = rx_part;
    end
  end

  // Raise ready only while the buffer has room for the message that may sit in the
  // input register and for one more
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nic_rx_ready <= 1'b0;
    end else begin
      nic_rx_ready <= active & ((rx_count_next == 2'd0) | ((rx_count_next == 2'd1) & ~nic_rx_ready));
    end
  end

  // Check the buffer bound
  assert property (@(posedge clk) disable iff (!rst_n) rx_count_next <= 2'd2);

  // Register the credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nic_rx_credit_valid <= 1'b0;
    end else begin
      nic_rx_credit_valid <= credit_valid;
    end
  end

  always_ff @(posedge clk) begin
    nic_rx_credit_channel <= credit_channel;
  end

endmodule
