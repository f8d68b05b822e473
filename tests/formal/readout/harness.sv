// N2H read-out proof harness

module harness (
  input logic         clk,
  input logic         rst_n,

  input logic         snoop_valid,
  input logic [1:0]   snoop_opcode,
  input logic [33:0]  snoop_addr,
  input logic [7:0]   snoop_tag,
  input logic [33:0]  window_base_h2n,
  input logic [33:0]  window_base_n2h,
  input logic [3:0]   n2h_select_state,
  input logic         record_read_ready,

  input logic         store_write_valid,
  input logic [7:0]   store_write_slot,

  input logic         core_ready,
  input logic         link_data_credit
);

  logic         read_valid;
  logic         read_ready;
  logic [7:0]   read_slot;
  logic [15:0]  read_meta;
  logic         response_valid;
  logic [511:0] response_data;
  logic         response_uncorrectable;
  logic [15:0]  response_meta;
  logic         forward_valid;
  logic [7:0]   forward_tag;
  logic [511:0] forward_data;
  logic         forward_poison;
  logic [2:0]   forward_space;

  // Tie off the tracker's entry side
  // No entry is then allocated. An entry can only hold back a forwarding
  // decision, so the free snoops still give every pattern of decisions.
  acton_tracker #(
    .ENTRIES (40)
  ) u_tracker (
    .clk                         (clk),
    .rst_n                       (rst_n),
    .scan_en                     (1'b0),
    .window_base_h2n             (window_base_h2n),
    .window_base_n2h             (window_base_n2h),
    .snoop_valid                 (snoop_valid),
    .snoop_opcode                (snoop_opcode),
    .snoop_addr                  (snoop_addr),
    .snoop_tag                   (snoop_tag),
    .response_valid              (1'b0),
    .response_opcode             (2'd0),
    .response_tag                (8'd0),
    .data_valid                  (1'b0),
    .data_tag                    (8'd0),
    .data_poison                 (1'b0),
    .request_valid               (),
    .request_ready               (1'b0),
    .request_opcode              (),
    .request_addr                (),
    .request_tag                 (),
    .answer_valid                (),
    .answer_opcode               (),
    .answer_tag                  (),
    .held_answer_valid           (),
    .held_answer_opcode          (),
    .held_answer_tag             (),
    .forward_valid               (forward_valid),
    .forward_tag                 (forward_tag),
    .forward_data                (forward_data),
    .forward_poison              (forward_poison),
    .forward_space               (forward_space),
    .fill_valid                  (),
    .fill_slot                   (),
    .read_valid                  (read_valid),
    .read_ready                  (read_ready),
    .read_slot                   (read_slot),
    .read_meta                   (read_meta),
    .read_response_valid         (response_valid),
    .read_response_data          (response_data),
    .read_response_uncorrectable (response_uncorrectable),
    .read_response_meta          (response_meta),
    .h2n_snoop_valid             (),
    .h2n_snoop_slot              (),
    .h2n_select_state            (4'd0),
    .h2n_delivery_now            (1'b0),
    .h2n_decision_valid          (),
    .h2n_decision_state          (),
    .h2n_complete_valid          (),
    .h2n_complete_slot           (),
    .h2n_complete_state          (),
    .h2n_finish_valid            (),
    .h2n_finish_slot             (),
    .h2n_need_valid              (1'b0),
    .h2n_need_slot               (8'd0),
    .h2n_need_kind               (2'd0),
    .h2n_need_grant              (),
    .h2n_record_valid            (),
    .h2n_record_slot             (),
    .h2n_record_tag              (),
    .h2n_record_flags            (),
    .n2h_snoop_valid             (),
    .n2h_snoop_slot              (),
    .n2h_select_state            (n2h_select_state),
    .n2h_decision_valid          (),
    .n2h_decision_state          (),
    .n2h_complete_valid          (),
    .n2h_complete_slot           (),
    .n2h_complete_state          (),
    .n2h_finish_valid            (),
    .n2h_finish_slot             (),
    .n2h_need_valid              (1'b0),
    .n2h_need_slot               (8'd0),
    .n2h_need_grant              (),
    .n2h_record_valid            (),
    .n2h_record_slot             (),
    .n2h_record_tag              (),
    .n2h_record_flags            (),
    .n2h_record_read_valid       (),
    .n2h_record_read_slot        (),
    .n2h_record_read_ready       (record_read_ready),
    .decision_slot               (),
    .intake_valid                (1'b0),
    .intake_slot                 (8'd0),
    .intake_grant                (),
    .protocol_errors             (),
    .overrun                     (),
    .overrun_decided_valid       (),
    .overrun_decided_slot        (),
    .overrun_filled_valid        (),
    .overrun_filled_slot         ()
  );

  acton_slot_store #(
    .META_WIDTH (16)
  ) u_store_n2h (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (1'b0),
    .wr_valid              (store_write_valid),
    .wr_slot               (store_write_slot),
    .wr_data               (512'd0),
    .rd_valid              (read_valid),
    .rd_ready              (read_ready),
    .rd_slot               (read_slot),
    .rd_meta               (read_meta),
    .rd_resp_valid         (response_valid),
    .rd_resp_data          (response_data),
    .rd_resp_uncorrectable (response_uncorrectable),
    .rd_resp_meta          (response_meta),
    .inject_valid          (1'b0),
    .inject_double         (1'b0),
    .inject_bit            (9'd0),
    .inject_taken          (),
    .ecc_corrected         (),
    .ecc_uncorrectable     ()
  );

  // Link port with only the transmit data channel in use
  acton_link_port u_link (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .core_ready        (core_ready),
    .lnk_rx_req_valid  (1'b0),
    .lnk_rx_req_opcode (2'd0),
    .lnk_rx_req_addr   (34'd0),
    .lnk_rx_req_tag    (8'd0),
    .lnk_rx_rsp_valid  (1'b0),
    .lnk_rx_rsp_opcode (2'd0),
    .lnk_rx_rsp_tag    (8'd0),
    .lnk_rx_dat_valid  (1'b0),
    .lnk_rx_dat_tag    (8'd0),
    .lnk_rx_dat_data   (512'd0),
    .lnk_rx_dat_poison (1'b0),
    .lnk_rx_req_credit (),
    .lnk_rx_rsp_credit (),
    .lnk_rx_dat_credit (),
    .lnk_tx_req_valid  (),
    .lnk_tx_req_opcode (),
    .lnk_tx_req_addr   (),
    .lnk_tx_req_tag    (),
    .lnk_tx_rsp_valid  (),
    .lnk_tx_rsp_opcode (),
    .lnk_tx_rsp_tag    (),
    .lnk_tx_dat_valid  (),
    .lnk_tx_dat_tag    (),
    .lnk_tx_dat_data   (),
    .lnk_tx_dat_poison (),
    .lnk_tx_req_credit (1'b0),
    .lnk_tx_rsp_credit (1'b0),
    .lnk_tx_dat_credit (link_data_credit),
    .snoop_valid       (),
    .snoop_opcode      (),
    .snoop_addr        (),
    .snoop_tag         (),
    .rsp_valid         (),
    .rsp_opcode        (),
    .rsp_tag           (),
    .dat_valid         (),
    .dat_tag           (),
    .dat_data          (),
    .dat_poison        (),
    .req_valid         (1'b0),
    .req_ready         (),
    .req_opcode        (2'd0),
    .req_addr          (34'd0),
    .req_tag           (8'd0),
    .rsp0_valid        (1'b0),
    .rsp0_opcode       (2'd0),
    .rsp0_tag          (8'd0),
    .rsp1_valid        (1'b0),
    .rsp1_opcode       (2'd0),
    .rsp1_tag          (8'd0),
    .tx_dat_valid      (forward_valid),
    .tx_dat_ready      (),
    .tx_dat_tag        (forward_tag),
    .tx_dat_data       (forward_data),
    .tx_dat_poison     (forward_poison),
    .tx_dat_space      (forward_space)
  );

  // Reset in the first cycle only
  logic first = 1'b1;
  logic write_last = 1'b0;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    write_last <= store_write_valid;
  end

  always_comb begin
    assume (rst_n == !first);
  end

`ifndef BACK_TO_BACK
  // Space the store writes, as the channel intake leaves INTAKE_WRITE, its only writing state, after one cycle
  always_comb begin
    if (write_last) begin
      assume (!store_write_valid);
    end
  end
`endif

`ifdef COVER_HOLD
  // Reach a held read with lines still queued
  always_comb begin
    if (!first) begin
      cover (read_valid && !read_ready && u_tracker.queue_count != 5'd0);
    end
  end
`endif

endmodule
