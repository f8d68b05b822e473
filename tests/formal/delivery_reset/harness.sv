// H2N delivery reset proof harness

module harness (
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic         config_request,
  input logic         config_write,
  input logic [5:0]   config_channel,
  input logic [27:0]  config_data,
  input logic         walk_ready,
  input logic         lookup_a_end,
  input logic         lookup_b_idle,
  input logic         lookup_b_quiet,
  input logic         lookup_a_poison,
  input logic         lookup_a_next_full,
  input logic         lookup_b_end,
  input logic         lookup_b_arming,
  input logic         lookup_b_full,
  input logic         overrun_decided_valid,
  input logic [7:0]   overrun_decided_slot,
  input logic         overrun_filled_valid,
  input logic [7:0]   overrun_filled_slot,
  input logic         complete_valid,
  input logic [7:0]   complete_slot,
  input logic [3:0]   complete_state,
  input logic         store_read_ready,
  input logic         store_queue_full,
  input logic         store_response_valid,
  input logic [511:0] store_response_data,
  input logic         store_response_uncorrectable,
  input logic [7:0]   store_response_meta,
  input logic         record_read_ready,
  input logic [1:0]   message_space,
  input logic         intake_valid,
  input logic [5:0]   intake_channel,
  input logic         allocate_grant,
  input logic         finish_valid,
  input logic [7:0]   finish_slot
);

  logic record_read_valid;

  acton_channels #(
    .DIRECTION (0)
  ) u_channels (
    .clk                          (clk),
    .rst_n                        (rst_n),
    .scan_en                      (scan_en),
    .sweep_done                   (),
    .config_request               (config_request),
    .config_write                 (config_write),
    .config_channel               (config_channel),
    .config_data                  (config_data),
    .config_acknowledge           (),
    .config_error                 (),
    .config_read_data             (),
    .walk_valid                   (),
    .walk_enable                  (),
    .walk_slot                    (),
    .walk_end                     (),
    .walk_channel                 (),
    .walk_ready                   (walk_ready),
    .lookup_a_slot                (),
    .lookup_a_end                 (lookup_a_end),
    .lookup_b_slot                (),
    .lookup_b_idle                (lookup_b_idle),
    .lookup_b_quiet               (lookup_b_quiet),
    .event_valid                  (),
    .event_slot                   (),
    .event_state                  (),
    .event_channel                (),
    .lookup_a_poison              (lookup_a_poison),
    .lookup_a_next_full           (lookup_a_next_full),
    .lookup_b_end                 (lookup_b_end),
    .lookup_b_arming              (lookup_b_arming),
    .lookup_b_full                (lookup_b_full),
    .overrun_decided_valid        (overrun_decided_valid),
    .overrun_decided_slot         (overrun_decided_slot),
    .overrun_filled_valid         (overrun_filled_valid),
    .overrun_filled_slot          (overrun_filled_slot),
    .complete_valid               (complete_valid),
    .complete_slot                (complete_slot),
    .complete_state               (complete_state),
    .store_read_valid             (),
    .store_read_ready             (store_read_ready),
    .store_queue_full             (store_queue_full),
    .store_read_slot              (),
    .store_read_meta              (),
    .store_response_valid         (store_response_valid),
    .store_response_data          (store_response_data),
    .store_response_uncorrectable (store_response_uncorrectable),
    .store_response_meta          (store_response_meta),
    .record_read_valid            (record_read_valid),
    .record_read_slot             (),
    .record_read_ready            (record_read_ready),
    .message_valid                (),
    .message_channel              (),
    .message_data                 (),
    .message_poison               (),
    .message_space                (message_space),
    .armed_valid                  (),
    .armed_channel                (),
    .intake_valid                 (intake_valid),
    .intake_ready                 (),
    .intake_channel               (intake_channel),
    .store_write_valid            (),
    .store_write_slot             (),
    .allocate_valid               (),
    .allocate_slot                (),
    .allocate_grant               (allocate_grant),
    .intake_error                 (),
    .finish_valid                 (finish_valid),
    .finish_slot                  (finish_slot),
    .credit_valid                 (),
    .credit_channel               ()
  );

  // Mark the cycle after each reset edge
  logic after_reset;
  logic started;

  initial begin
    started = 1'b0;
  end

  always_ff @(posedge clk) begin
    after_reset <= !rst_n;
    started <= 1'b1;
  end

  // Hold deliveries in the cycle after a reset edge
  // The proof holds for every input in that cycle, message_space included.
  always_comb begin
    if (started && after_reset) begin
      assert (!u_channels.g_h2n.deliver);
      assert (!record_read_valid);
    end
  end

endmodule
