// NIC cluster model
`timescale 1ns/1ps

module acton_nic
  import acton_bench_pkg::*;
(
  input logic clk,
  input logic rst_n,

  input logic nic_tx_valid,
  output logic nic_tx_ready,
  input logic [5:0] nic_tx_channel,
  input logic [511:0] nic_tx_data,
  input logic nic_tx_poison,

  output logic nic_rx_valid,
  input logic nic_rx_ready,
  output logic [5:0] nic_rx_channel,
  output logic [511:0] nic_rx_data,
  input logic nic_rx_credit_valid,
  input logic [5:0] nic_rx_credit_channel
);

  typedef struct {
    logic [31:0] stamp;
    logic force_send;
  } message_t;

  // Transmit side policy
  int ready_mode;
  int ready_percent;
  logic ready_now;
  logic stalled;
  logic [5:0] stalled_channel;
  logic [511:0] stalled_data;
  logic stalled_poison;
  longint unsigned h2n_window_messages;

  // Receive side state
  int credits [64];
  int grant_left [64];
  int tail [64];
  int sent [64];
  int released [64];
  message_t send_queue [64][$];
  int stream_left [64];
  logic [31:0] stream_stamp [64];
  int n2h_rate;
  int n2h_tokens;
  int send_turn;
  logic presenting;
  int present_channel;
  message_t present_message;
  int unsigned random_state;

  function automatic int unsigned random_next();
    random_state = random_state * 22695477 + 1;
    return random_state >> 8;
  endfunction

  function automatic void set_ready(input int mode, input int percent);
    ready_mode = mode;
    ready_percent = percent;
  endfunction

  function automatic void set_n2h_rate(input int rate);
    n2h_rate = rate;
  endfunction

  // Expect the credits of a newly enabled ring on the credit port
  function automatic void open_channel(input int channel);
    credits[channel] = 0;
    grant_left[channel] = ring_size[N2H][channel];
    tail[channel] = 0;
    sent[channel] = 0;
    released[channel] = 0;
    send_queue[channel].delete();
    stream_left[channel] = 0;
    n2h_expect[channel].delete();
    n2h_read_cycle[channel].delete();
  endfunction

  function automatic void close_channel(input int channel);
    credits[channel] = 0;
    grant_left[channel] = 0;
  endfunction

  function automatic void check_grants();
    for (int c = 0; c < 64; c++) begin
      if (grant_left[c] != 0) begin
        fail($sformatf("N2H channel %0d still waits for %0d credits of its enable", c, grant_left[c]));
      end
    end
  endfunction

  function automatic void send(input int channel, input logic [31:0] stamp, input logic force_send);
    message_t message;
    message.stamp = stamp;
    message.force_send = force_send;
    send_queue[channel].push_back(message);
  endfunction

  function automatic void start_stream(input int channel, input int count, input logic [31:0] stamp);
    stream_left[channel] = count;
    stream_stamp[channel] = stamp;
  endfunction

  function automatic logic quiet();
    if (presenting) begin
      return 0;
    end
    for (int c = 0; c < 64; c++) begin
      if (send_queue[c].size() != 0 || stream_left[c] != 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic int pending_h2n();
    int total;
    total = 0;
    for (int c = 0; c < 64; c++) begin
      total += h2n_expect[c].size();
    end
    return total;
  endfunction

  // Name the first missing H2N message of each channel
  function automatic string pending_text();
    string text;
    text = "";
    for (int c = 0; c < 64; c++) begin
      if (h2n_expect[c].size() != 0) begin
        text = {text, $sformatf(" ch %0d next %0d (%0d waiting)", c, h2n_delivered[c], h2n_expect[c].size())};
      end
    end
    return text;
  endfunction

  function automatic void reset_state();
    stalled = 0;
    presenting = 0;
    n2h_tokens = 0;
    for (int c = 0; c < 64; c++) begin
      credits[c] = 0;
      grant_left[c] = 0;
      tail[c] = 0;
      sent[c] = 0;
      released[c] = 0;
      send_queue[c].delete();
      stream_left[c] = 0;
      h2n_delivered[c] = 0;
      h2n_expect[c].delete();
      n2h_expect[c].delete();
      n2h_read_cycle[c].delete();
      ring_enabled[H2N][c] = 0;
      ring_enabled[N2H][c] = 0;
    end
    for (int s = 0; s < 256; s++) begin
      n2h_slot_busy[s] = 0;
    end
  endfunction

  initial begin
    ready_mode = 1;
    ready_percent = 100;
    ready_now = 0;
    n2h_rate = 1024;
    send_turn = 0;
    h2n_window_messages = 0;
    random_state = 32'h0BAD_5EED;
    reset_state();
  end

  // Check one H2N delivery against the expected order of its channel
  task automatic take_delivery();
    int c;
    expect_t item;
    c = nic_tx_channel;
    if (!h2n_expect[c].exists(h2n_delivered[c])) begin
      fail($sformatf("unexpected H2N message %0d on channel %0d", h2n_delivered[c], c));
      h2n_delivered[c]++;
      return;
    end
    item = h2n_expect[c][h2n_delivered[c]];
    h2n_expect[c].delete(h2n_delivered[c]);
    h2n_delivered[c]++;
    if (measuring) begin
      h2n_window_messages++;
    end
    if (nic_tx_poison != item.poison) begin
      fail($sformatf("channel %0d message poison %0d, expected %s", c, nic_tx_poison, expect_text(item)));
    end
    if (nic_tx_data != expected_data(item)) begin
      string found;
      found = "";

      // Name a later message of the channel whose line arrived instead
      foreach (h2n_expect[c][position]) begin
        if (nic_tx_data == expected_data(h2n_expect[c][position])) begin
          found = $sformatf(", got the line of message %0d (stamp %08h)", position, h2n_expect[c][position].stamp);
        end
      end
      fail($sformatf("channel %0d message %0d data wrong, expected %s%s", c, h2n_delivered[c] - 1,
                     expect_text(item), found));
    end
  endtask

  // Check one N2H credit against ring order
  task automatic take_credit();
    int c;
    int k;
    c = nic_rx_credit_channel;
    if (grant_left[c] > 0) begin
      grant_left[c]--;
      credits[c]++;
      return;
    end
    k = released[c];
    if (k >= sent[c]) begin
      fail($sformatf("N2H credit for channel %0d with no message outstanding", c));
      return;
    end
    if (!n2h_read_cycle[c].exists(k)) begin
      fail($sformatf("N2H credit for channel %0d message %0d before a consumer read it", c, k));
    end else if (cycle < n2h_read_cycle[c][k] + 5) begin
      fail($sformatf("N2H credit for channel %0d message %0d only %0d cycles after its snoop", c, k,
                     cycle - n2h_read_cycle[c][k]));
    end
    n2h_slot_busy[ring_base[N2H][c] + k % ring_size[N2H][c]] = 0;
    released[c]++;
    credits[c]++;
  endtask

  // Present the next N2H message
  task automatic choose_message();
    if (n2h_tokens < 4096) begin
      n2h_tokens += n2h_rate;
    end
    for (int c = 0; c < 64; c++) begin
      if (stream_left[c] > 0 && send_queue[c].size() < 2) begin
        message_t message;
        message.stamp = stream_stamp[c];
        message.force_send = 0;
        send_queue[c].push_back(message);
        stream_stamp[c]++;
        stream_left[c]--;
      end
    end
    if (n2h_tokens < 1024) begin
      return;
    end
    for (int i = 0; i < 64; i++) begin
      int c;
      c = (send_turn + i) % 64;
      if (send_queue[c].size() > 0 && (send_queue[c][0].force_send || credits[c] > 0)) begin
        present_message = send_queue[c].pop_front();
        present_channel = c;
        presenting = 1;
        if (!present_message.force_send) begin
          credits[c]--;
        end
        n2h_tokens -= 1024;
        send_turn = c + 1;
        nic_rx_valid <= 1;
        nic_rx_channel <= c[5:0];
        nic_rx_data <= line_data(present_message.stamp);
        return;
      end
    end
  endtask

  // Record where an accepted message lands
  task automatic take_acceptance();
    int c;
    int slot;
    c = present_channel;
    presenting = 0;
    nic_rx_valid <= 0;
    if (present_message.force_send) begin
      return;
    end
    slot = ring_base[N2H][c] + tail[c];
    if (n2h_slot_busy[slot]) begin
      fail($sformatf("NIC credit let channel %0d overwrite slot %0d", c, slot));
    end
    n2h_slot_busy[slot] = 1;
    n2h_slot_channel[slot] = c;
    n2h_slot_index[slot] = sent[c];
    sent[c]++;
    tail[c] = (tail[c] + 1) % ring_size[N2H][c];
  endtask

  // The engine takes a core reset up to two edges after rst_n falls, so its
  // outputs are left unjudged for two edges after the last low one.
  int settling;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_state();
      nic_rx_valid <= 0;
      nic_tx_ready <= 0;
      ready_now = 0;
      settling = 2;
    end else if (settling > 0) begin
      settling--;
    end else begin
      // Check transmit handshake
      if (stalled) begin
        if (!nic_tx_valid || nic_tx_channel != stalled_channel || nic_tx_data != stalled_data
            || nic_tx_poison != stalled_poison) begin
          fail("nic_tx message changed while ready was low");
        end
      end
      stalled = nic_tx_valid && !ready_now;
      stalled_channel = nic_tx_channel;
      stalled_data = nic_tx_data;
      stalled_poison = nic_tx_poison;
      if (nic_tx_valid && ready_now) begin
        take_delivery();
      end
      if (nic_rx_credit_valid) begin
        take_credit();
      end
      if (presenting && nic_rx_ready) begin
        take_acceptance();
      end
      if (!presenting) begin
        choose_message();
      end

      // Drive ready for the next edge
      case (ready_mode)
        0: ready_now = 0;
        1: ready_now = 1;
        default: ready_now = (random_next() % 100) < ready_percent;
      endcase
      nic_tx_ready <= ready_now;
    end
  end

endmodule
