// NIC port reset proof harness

module harness (
  input logic         clk,
  input logic         rst_n,
  input logic         core_ready,

  input logic         nic_tx_ready,
  input logic         nic_rx_valid,
  input logic [5:0]   nic_rx_channel,
  input logic [511:0] nic_rx_data,

  input logic         msg_valid,
  input logic [5:0]   msg_channel,
  input logic [511:0] msg_data,
  input logic         msg_poison,
  input logic         in_ready,
  input logic         credit_valid,
  input logic [5:0]   credit_channel
);

  logic core_rst_n;

  // Take rst_n through the core's reset synchronizer
`ifdef ONE_STAGE
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end
`else
  acton_sync #(
    .WIDTH (1)
  ) u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_rst_n)
  );
`endif

  // Outputs of the design and of the mutant
  logic         tx_valid [2];
  logic [5:0]   tx_channel [2];
  logic [511:0] tx_data [2];
  logic         tx_poison [2];
  logic         rx_ready [2];
  logic         rx_credit_valid [2];
  logic [5:0]   rx_credit_channel [2];
  logic         msg_ready [2];
  logic [1:0]   msg_space [2];
  logic         in_valid [2];
  logic [5:0]   in_channel [2];
  logic [511:0] in_data [2];

  acton_nic_port u_design (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .core_ready            (core_ready),
    .nic_tx_valid          (tx_valid[0]),
    .nic_tx_ready          (nic_tx_ready),
    .nic_tx_channel        (tx_channel[0]),
    .nic_tx_data           (tx_data[0]),
    .nic_tx_poison         (tx_poison[0]),
    .nic_rx_valid          (nic_rx_valid),
    .nic_rx_ready          (rx_ready[0]),
    .nic_rx_channel        (nic_rx_channel),
    .nic_rx_data           (nic_rx_data),
    .nic_rx_credit_valid   (rx_credit_valid[0]),
    .nic_rx_credit_channel (rx_credit_channel[0]),
    .msg_valid             (msg_valid),
    .msg_ready             (msg_ready[0]),
    .msg_channel           (msg_channel),
    .msg_data              (msg_data),
    .msg_poison            (msg_poison),
    .msg_space             (msg_space[0]),
    .in_valid              (in_valid[0]),
    .in_ready              (in_ready),
    .in_channel            (in_channel[0]),
    .in_data               (in_data[0]),
    .credit_valid          (credit_valid),
    .credit_channel        (credit_channel)
  );

  acton_nic_port_mutant u_mutant (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .core_ready            (core_ready),
    .nic_tx_valid          (tx_valid[1]),
    .nic_tx_ready          (nic_tx_ready),
    .nic_tx_channel        (tx_channel[1]),
    .nic_tx_data           (tx_data[1]),
    .nic_tx_poison         (tx_poison[1]),
    .nic_rx_valid          (nic_rx_valid),
    .nic_rx_ready          (rx_ready[1]),
    .nic_rx_channel        (nic_rx_channel),
    .nic_rx_data           (nic_rx_data),
    .nic_rx_credit_valid   (rx_credit_valid[1]),
    .nic_rx_credit_channel (rx_credit_channel[1]),
    .msg_valid             (msg_valid),
    .msg_ready             (msg_ready[1]),
    .msg_channel           (msg_channel),
    .msg_data              (msg_data),
    .msg_poison            (msg_poison),
    .msg_space             (msg_space[1]),
    .in_valid              (in_valid[1]),
    .in_ready              (in_ready),
    .in_channel            (in_channel[1]),
    .in_data               (in_data[1]),
    .credit_valid          (credit_valid),
    .credit_channel        (credit_channel)
  );

  // Mark the cycle after each core reset edge
  logic after_reset;

  always_ff @(posedge clk) begin
    after_reset <= !core_rst_n;
  end

  // Start both copies from one state, with rst_n low at the first edge
  logic started;

  initial begin
    started = 1'b0;
  end

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (u_design.active == u_mutant.active);
      assume (u_design.skid_valid == u_mutant.skid_valid);
      assume (u_design.skid_message == u_mutant.skid_message);
      assume (u_design.nic_tx_valid == u_mutant.nic_tx_valid);
      assume (u_design.nic_tx_channel == u_mutant.nic_tx_channel);
      assume (u_design.nic_tx_data == u_mutant.nic_tx_data);
      assume (u_design.nic_tx_poison == u_mutant.nic_tx_poison);
      assume (u_design.rx_valid_q == u_mutant.rx_valid_q);
      assume (u_design.rx_ready_q == u_mutant.rx_ready_q);
      assume (u_design.rx_channel_q == u_mutant.rx_channel_q);
      assume (u_design.rx_data_q == u_mutant.rx_data_q);
      assume (u_design.rx_buffer[0] == u_mutant.rx_buffer[0]);
      assume (u_design.rx_buffer[1] == u_mutant.rx_buffer[1]);
      assume (u_design.rx_head == u_mutant.rx_head);
      assume (u_design.rx_data_head == u_mutant.rx_data_head);
      assume (u_design.rx_count == u_mutant.rx_count);
      assume (u_design.rx_buffered == u_mutant.rx_buffered);
      assume (u_design.rx_data_buffered == u_mutant.rx_data_buffered);
      assume (u_design.nic_rx_ready == u_mutant.nic_rx_ready);
      assume (u_design.nic_rx_credit_valid == u_mutant.nic_rx_credit_valid);
      assume (u_design.nic_rx_credit_channel == u_mutant.nic_rx_credit_channel);
    end
  end

  // Compare the ports
  // The message fields count only while nic_tx_valid is high. msg_ready and
  // msg_space count except in the cycle after a core reset edge.
  always_comb begin
    assert (tx_valid[0] == tx_valid[1]);
    assert (!tx_valid[0] || tx_channel[0] == tx_channel[1]);
    assert (!tx_valid[0] || tx_data[0] == tx_data[1]);
    assert (!tx_valid[0] || tx_poison[0] == tx_poison[1]);
    assert (rx_ready[0] == rx_ready[1]);
    assert (rx_credit_valid[0] == rx_credit_valid[1]);
    assert (rx_credit_channel[0] == rx_credit_channel[1]);
    assert (in_valid[0] == in_valid[1]);
    assert (in_channel[0] == in_channel[1]);
    assert (in_data[0] == in_data[1]);
    assert (after_reset || msg_ready[0] == msg_ready[1]);
    assert (after_reset || msg_space[0] == msg_space[1]);
  end

`ifndef PORTS_ONLY
  // Relate the two states
  // Every register but skid_valid and the output message stays equal. The
  // skids differ only between two core reset edges with the output empty,
  // and the messages only while the output is empty.
  always_comb begin
    if (started) begin
      assert (u_design.active == u_mutant.active);
      assert (u_design.skid_message == u_mutant.skid_message);
      assert (u_design.nic_tx_valid == u_mutant.nic_tx_valid);
      assert (u_design.rx_valid_q == u_mutant.rx_valid_q);
      assert (u_design.rx_ready_q == u_mutant.rx_ready_q);
      assert (u_design.rx_channel_q == u_mutant.rx_channel_q);
      assert (u_design.rx_data_q == u_mutant.rx_data_q);
      assert (u_design.rx_buffer[0] == u_mutant.rx_buffer[0]);
      assert (u_design.rx_buffer[1] == u_mutant.rx_buffer[1]);
      assert (u_design.rx_head == u_mutant.rx_head);
      assert (u_design.rx_data_head == u_mutant.rx_data_head);
      assert (u_design.rx_count == u_mutant.rx_count);
      assert (u_design.rx_buffered == u_mutant.rx_buffered);
      assert (u_design.rx_data_buffered == u_mutant.rx_data_buffered);
      assert (u_design.nic_rx_ready == u_mutant.nic_rx_ready);
      assert (u_design.nic_rx_credit_valid == u_mutant.nic_rx_credit_valid);
      assert (u_design.nic_rx_credit_channel == u_mutant.nic_rx_credit_channel);
      assert (u_design.skid_valid == u_mutant.skid_valid || (!core_rst_n && after_reset && !u_design.nic_tx_valid));
      assert ({u_design.nic_tx_poison, u_design.nic_tx_channel, u_design.nic_tx_data}
              == {u_mutant.nic_tx_poison, u_mutant.nic_tx_channel, u_mutant.nic_tx_data}
              || !u_design.nic_tx_valid);
      assert (core_rst_n || !u_reset_sync.stage || !u_design.nic_tx_valid);
      assert (u_reset_sync.stage || !core_rst_n);
    end
  end
`endif

`ifdef COVER_SPLIT
  // Reach a cycle in which the two copies differ inside
  always_comb begin
    if (started) begin
      cover (u_design.skid_valid != u_mutant.skid_valid);
    end
  end
`endif

endmodule
