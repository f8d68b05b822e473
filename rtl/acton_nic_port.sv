// NIC message port

module acton_nic_port (
  input  logic         clk,
  input  logic         rst_n,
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

  logic         active;

  logic         skid_valid;
  logic [518:0] skid_message;
  logic         message_taken;
  logic         output_free;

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

  always_ff @(posedge clk) begin
    if (output_free && skid_valid) begin
      {nic_tx_poison, nic_tx_channel, nic_tx_data} <= skid_message;
    end else if (output_free && message_taken) begin
      {nic_tx_poison, nic_tx_channel, nic_tx_data} <= {msg_poison, msg_channel, msg_data};
    end
  end

  always_ff @(posedge clk) begin
    if (message_taken && !output_free) begin
      skid_message <= {msg_poison, msg_channel, msg_data};
    end
  end

  // Register the NIC inputs
  always_ff @(posedge clk) begin
    rx_valid_q <= nic_rx_valid;
    rx_channel_q <= nic_rx_channel;
    rx_data_q <= nic_rx_data;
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

  always_ff @(posedge clk) begin
    if (rx_push) begin
      rx_buffer[rx_head ^ rx_count[0]] <= {rx_channel_q, rx_data_q};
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
