// Coherent message channel engine

module acton_mce #(
  parameter int TRACKER_ENTRIES = 40
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         ahb_hresetn,

  // The scan stage connects the shift clocks, scan_mode and the chains.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         shift_clk0,
  input  logic         shift_clk1,
  input  logic         shift_clk2,
  input  logic         shift_clk3,
  input  logic         scan_mode,
  input  logic [31:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         scan_en,
  output logic [31:0]  scan_out,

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

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_irq
);

  assign scan_out = 32'd0;

  //--------------------------------------------------------------------
  // Core reset and readiness

  logic core_rst_n;
  logic core_ready;
  logic sweep_done_h2n;
  logic sweep_done_n2h;

  acton_sync #(
    .WIDTH (1)
  ) u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_rst_n)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= sweep_done_h2n & sweep_done_n2h;
    end
  end

  //--------------------------------------------------------------------
  // Interconnect

  logic         snoop_valid;
  logic [1:0]   snoop_opcode;
  logic [33:0]  snoop_addr;
  logic [7:0]   snoop_tag;
  logic         response_valid;
  logic [1:0]   response_opcode;
  logic [7:0]   response_tag;
  logic         data_valid;
  logic [7:0]   data_tag;
  logic [511:0] data_line;
  logic         data_poison;

  logic         request_valid;
  logic         request_ready;
  logic [1:0]   request_opcode;
  logic [33:0]  request_addr;
  logic [7:0]   request_tag;
  logic         answer_valid;
  logic [1:0]   answer_opcode;
  logic [7:0]   answer_tag;
  logic         held_answer_valid;
  logic [1:0]   held_answer_opcode;
  logic [7:0]   held_answer_tag;
  logic         forward_valid;
  logic         forward_ready;
  logic [7:0]   forward_tag;
  logic [511:0] forward_data;
  logic         forward_poison;
  logic [2:0]   forward_space;

  logic         message_valid;
  logic         message_ready;
  logic [5:0]   message_channel;
  logic [511:0] message_data;
  logic         message_poison;
  logic [1:0]   message_space;
  logic         intake_valid;
  logic         intake_ready;
  logic [5:0]   intake_channel;
  logic [511:0] intake_data;
  logic         credit_valid;
  logic [5:0]   credit_channel;

  logic [33:0]  h2n_window_base;
  logic [33:0]  n2h_window_base;
  logic         chan_req;
  logic         chan_write;
  logic         chan_direction;
  logic [5:0]   chan_channel;
  logic [27:0]  chan_wdata;
  logic         chan_ack;
  logic         chan_error;
  logic [27:0]  chan_rdata;
  logic [1:0]   inject_valid;
  logic         inject_double;
  logic [8:0]   inject_bit;
  logic [1:0]   inject_taken;
  logic [1:0]   ecc_corrected;
  logic [1:0]   ecc_uncorrectable;
  logic         armed_valid;
  logic [5:0]   armed_channel;
  logic [2:0]   tracker_errors;
  logic         intake_error;
  logic         overrun;
  logic         record_h2n_valid;
  logic [33:0]  record_h2n;
  logic         record_n2h_valid;
  logic [33:0]  record_n2h;

  logic         fill_valid;
  logic [7:0]   fill_slot;
  logic         store_h2n_read_valid;
  logic         store_h2n_read_ready;
  logic         store_h2n_queue_full;
  logic [7:0]   store_h2n_read_slot;
  logic [7:0]   store_h2n_read_meta;
  logic         store_h2n_response_valid;
  logic [511:0] store_h2n_response_data;
  logic         store_h2n_response_uncorrectable;
  logic [7:0]   store_h2n_response_meta;
  logic         store_n2h_write_valid;
  logic [7:0]   store_n2h_write_slot;
  logic         store_n2h_read_valid;
  logic         store_n2h_read_ready;
  logic [7:0]   store_n2h_read_slot;
  logic [15:0]  store_n2h_read_meta;
  logic         store_n2h_response_valid;
  logic [511:0] store_n2h_response_data;
  logic         store_n2h_response_uncorrectable;
  logic [15:0]  store_n2h_response_meta;

  logic         h2n_snoop_valid;
  logic [7:0]   h2n_snoop_slot;
  logic [3:0]   h2n_select_state;
  logic         h2n_delivery_now;
  logic         h2n_decision_valid;
  logic [3:0]   h2n_decision_state;
  logic         h2n_complete_valid;
  logic [7:0]   h2n_complete_slot;
  logic [3:0]   h2n_complete_state;
  logic         h2n_finish_valid;
  logic [7:0]   h2n_finish_slot;
  logic         h2n_need_valid;
  logic [7:0]   h2n_need_slot;
  logic [1:0]   h2n_need_kind;
  logic         h2n_need_grant;
  logic         h2n_record_valid;
  logic [7:0]   h2n_record_slot;
  logic [7:0]   h2n_record_tag;
  logic [2:0]   h2n_record_flags;
  logic         n2h_snoop_valid;
  logic [7:0]   n2h_snoop_slot;
  logic [3:0]   n2h_select_state;
  logic         n2h_decision_valid;
  logic [3:0]   n2h_decision_state;
  logic         n2h_complete_valid;
  logic [7:0]   n2h_complete_slot;
  logic [3:0]   n2h_complete_state;
  logic         n2h_finish_valid;
  logic [7:0]   n2h_finish_slot;
  logic         n2h_need_valid;
  logic [7:0]   n2h_need_slot;
  logic         n2h_need_grant;
  logic         n2h_record_valid;
  logic [7:0]   n2h_record_slot;
  logic [7:0]   n2h_record_tag;
  logic [2:0]   n2h_record_flags;
  logic         n2h_record_read_valid;
  logic [7:0]   n2h_record_read_slot;
  logic         n2h_record_read_ready;
  logic [7:0]   decision_slot;
  logic         allocate_valid;
  logic [7:0]   allocate_slot;
  logic         allocate_grant;

  // Slot table and channel unit links, by direction
  logic         walk_valid [2];
  logic         walk_enable [2];
  logic [7:0]   walk_slot [2];
  logic         walk_end [2];
  logic [5:0]   walk_channel [2];
  logic         walk_ready [2];
  logic [7:0]   lookup_a_slot [2];
  logic         lookup_a_end [2];
  logic         lookup_a_poison [2];
  logic         lookup_a_next_full [2];
  logic [7:0]   lookup_b_slot [2];
  logic         lookup_b_end [2];
  logic         lookup_b_idle [2];
  logic         lookup_b_quiet [2];
  logic         lookup_b_arming [2];
  logic         lookup_b_full [2];
  logic         event_valid [2];
  logic [7:0]   event_slot [2];
  logic [3:0]   event_state [2];
  logic [5:0]   event_channel [2];
  logic         overrun_decided_valid;
  logic [7:0]   overrun_decided_slot;
  logic         overrun_filled_valid;
  logic [7:0]   overrun_filled_slot;
  logic         record_read_valid;
  logic [7:0]   record_read_slot;
  logic         record_read_ready;
  logic         config_acknowledge [2];
  logic         config_error [2];
  logic [27:0]  config_read_data [2];

  //--------------------------------------------------------------------
  // Ports

  acton_link_port u_link (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .core_ready         (core_ready),
    .lnk_rx_req_valid   (lnk_rx_req_valid),
    .lnk_rx_req_opcode  (lnk_rx_req_opcode),
    .lnk_rx_req_addr    (lnk_rx_req_addr),
    .lnk_rx_req_tag     (lnk_rx_req_tag),
    .lnk_rx_rsp_valid   (lnk_rx_rsp_valid),
    .lnk_rx_rsp_opcode  (lnk_rx_rsp_opcode),
    .lnk_rx_rsp_tag     (lnk_rx_rsp_tag),
    .lnk_rx_dat_valid   (lnk_rx_dat_valid),
    .lnk_rx_dat_tag     (lnk_rx_dat_tag),
    .lnk_rx_dat_data    (lnk_rx_dat_data),
    .lnk_rx_dat_poison  (lnk_rx_dat_poison),
    .lnk_rx_req_credit  (lnk_rx_req_credit),
    .lnk_rx_rsp_credit  (lnk_rx_rsp_credit),
    .lnk_rx_dat_credit  (lnk_rx_dat_credit),
    .lnk_tx_req_valid   (lnk_tx_req_valid),
    .lnk_tx_req_opcode  (lnk_tx_req_opcode),
    .lnk_tx_req_addr    (lnk_tx_req_addr),
    .lnk_tx_req_tag     (lnk_tx_req_tag),
    .lnk_tx_rsp_valid   (lnk_tx_rsp_valid),
    .lnk_tx_rsp_opcode  (lnk_tx_rsp_opcode),
    .lnk_tx_rsp_tag     (lnk_tx_rsp_tag),
    .lnk_tx_dat_valid   (lnk_tx_dat_valid),
    .lnk_tx_dat_tag     (lnk_tx_dat_tag),
    .lnk_tx_dat_data    (lnk_tx_dat_data),
    .lnk_tx_dat_poison  (lnk_tx_dat_poison),
    .lnk_tx_req_credit  (lnk_tx_req_credit),
    .lnk_tx_rsp_credit  (lnk_tx_rsp_credit),
    .lnk_tx_dat_credit  (lnk_tx_dat_credit),
    .snoop_valid        (snoop_valid),
    .snoop_opcode       (snoop_opcode),
    .snoop_addr         (snoop_addr),
    .snoop_tag          (snoop_tag),
    .rsp_valid          (response_valid),
    .rsp_opcode         (response_opcode),
    .rsp_tag            (response_tag),
    .dat_valid          (data_valid),
    .dat_tag            (data_tag),
    .dat_data           (data_line),
    .dat_poison         (data_poison),
    .req_valid          (request_valid),
    .req_ready          (request_ready),
    .req_opcode         (request_opcode),
    .req_addr           (request_addr),
    .req_tag            (request_tag),
    .rsp0_valid         (answer_valid),
    .rsp0_opcode        (answer_opcode),
    .rsp0_tag           (answer_tag),
    .rsp1_valid         (held_answer_valid),
    .rsp1_opcode        (held_answer_opcode),
    .rsp1_tag           (held_answer_tag),
    .tx_dat_valid       (forward_valid),
    .tx_dat_ready       (forward_ready),
    .tx_dat_tag         (forward_tag),
    .tx_dat_data        (forward_data),
    .tx_dat_poison      (forward_poison),
    .tx_dat_space       (forward_space)
  );

  acton_nic_port u_nic (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .core_ready            (core_ready),
    .nic_tx_valid          (nic_tx_valid),
    .nic_tx_ready          (nic_tx_ready),
    .nic_tx_channel        (nic_tx_channel),
    .nic_tx_data           (nic_tx_data),
    .nic_tx_poison         (nic_tx_poison),
    .nic_rx_valid          (nic_rx_valid),
    .nic_rx_ready          (nic_rx_ready),
    .nic_rx_channel        (nic_rx_channel),
    .nic_rx_data           (nic_rx_data),
    .nic_rx_credit_valid   (nic_rx_credit_valid),
    .nic_rx_credit_channel (nic_rx_credit_channel),
    .msg_valid             (message_valid),
    .msg_ready             (message_ready),
    .msg_channel           (message_channel),
    .msg_data              (message_data),
    .msg_poison            (message_poison),
    .msg_space             (message_space),
    .in_valid              (intake_valid),
    .in_ready              (intake_ready),
    .in_channel            (intake_channel),
    .in_data               (intake_data),
    .credit_valid          (credit_valid),
    .credit_channel        (credit_channel)
  );

  acton_regs u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .core_ready        (core_ready),
    .hclk              (hclk),
    .ahb_hresetn       (ahb_hresetn),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hburst        (ahb_hburst),
    .ahb_hprot         (ahb_hprot),
    .ahb_hmastlock     (ahb_hmastlock),
    .ahb_hready        (ahb_hready),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_irq           (ahb_irq),
    .h2n_window_base   (h2n_window_base),
    .n2h_window_base   (n2h_window_base),
    .chan_req          (chan_req),
    .chan_write        (chan_write),
    .chan_direction    (chan_direction),
    .chan_channel      (chan_channel),
    .chan_wdata        (chan_wdata),
    .chan_ack          (chan_ack),
    .chan_error        (chan_error),
    .chan_rdata        (chan_rdata),
    .armed_valid       (armed_valid),
    .armed_channel     (armed_channel),
    .protocol_error    ({intake_error, tracker_errors}),
    .overrun           (overrun),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .record_h2n_valid  (record_h2n_valid),
    .record_h2n        (record_h2n),
    .record_n2h_valid  (record_n2h_valid),
    .record_n2h        (record_n2h),
    .inject_valid      (inject_valid),
    .inject_double     (inject_double),
    .inject_bit        (inject_bit),
    .inject_taken      (inject_taken)
  );

  //--------------------------------------------------------------------
  // Slot stores

  acton_slot_store #(
    .META_WIDTH (8)
  ) u_store_h2n (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .wr_valid              (fill_valid),
    .wr_slot               (fill_slot),
    .wr_data               (data_line),
    .rd_valid              (store_h2n_read_valid),
    .rd_ready              (store_h2n_read_ready),
    .write_queue_full      (store_h2n_queue_full),
    .rd_slot               (store_h2n_read_slot),
    .rd_meta               (store_h2n_read_meta),
    .rd_resp_valid         (store_h2n_response_valid),
    .rd_resp_data          (store_h2n_response_data),
    .rd_resp_uncorrectable (store_h2n_response_uncorrectable),
    .rd_resp_meta          (store_h2n_response_meta),
    .inject_valid          (inject_valid[0]),
    .inject_double         (inject_double),
    .inject_bit            (inject_bit),
    .inject_taken          (inject_taken[0]),
    .ecc_corrected         (ecc_corrected[0]),
    .ecc_uncorrectable     (ecc_uncorrectable[0])
  );

  acton_slot_store #(
    .META_WIDTH (16)
  ) u_store_n2h (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .wr_valid              (store_n2h_write_valid),
    .wr_slot               (store_n2h_write_slot),
    .wr_data               (intake_data),
    .rd_valid              (store_n2h_read_valid),
    .rd_ready              (store_n2h_read_ready),
    .write_queue_full      (),
    .rd_slot               (store_n2h_read_slot),
    .rd_meta               (store_n2h_read_meta),
    .rd_resp_valid         (store_n2h_response_valid),
    .rd_resp_data          (store_n2h_response_data),
    .rd_resp_uncorrectable (store_n2h_response_uncorrectable),
    .rd_resp_meta          (store_n2h_response_meta),
    .inject_valid          (inject_valid[1]),
    .inject_double         (inject_double),
    .inject_bit            (inject_bit),
    .inject_taken          (inject_taken[1]),
    .ecc_corrected         (ecc_corrected[1]),
    .ecc_uncorrectable     (ecc_uncorrectable[1])
  );

  //--------------------------------------------------------------------
  // Tracker

  acton_tracker #(
    .ENTRIES (TRACKER_ENTRIES)
  ) u_tracker (
    .clk                         (clk),
    .rst_n                       (core_rst_n),
    .scan_en                     (scan_en),
    .window_base_h2n             (h2n_window_base),
    .window_base_n2h             (n2h_window_base),
    .snoop_valid                 (snoop_valid),
    .snoop_opcode                (snoop_opcode),
    .snoop_addr                  (snoop_addr),
    .snoop_tag                   (snoop_tag),
    .response_valid              (response_valid),
    .response_opcode             (response_opcode),
    .response_tag                (response_tag),
    .data_valid                  (data_valid),
    .data_tag                    (data_tag),
    .data_poison                 (data_poison),
    .request_valid               (request_valid),
    .request_ready               (request_ready),
    .request_opcode              (request_opcode),
    .request_addr                (request_addr),
    .request_tag                 (request_tag),
    .answer_valid                (answer_valid),
    .answer_opcode               (answer_opcode),
    .answer_tag                  (answer_tag),
    .held_answer_valid           (held_answer_valid),
    .held_answer_opcode          (held_answer_opcode),
    .held_answer_tag             (held_answer_tag),
    .forward_valid               (forward_valid),
    .forward_tag                 (forward_tag),
    .forward_data                (forward_data),
    .forward_poison              (forward_poison),
    .forward_space               (forward_space),
    .fill_valid                  (fill_valid),
    .fill_slot                   (fill_slot),
    .read_valid                  (store_n2h_read_valid),
    .read_ready                  (store_n2h_read_ready),
    .read_slot                   (store_n2h_read_slot),
    .read_meta                   (store_n2h_read_meta),
    .read_response_valid         (store_n2h_response_valid),
    .read_response_data          (store_n2h_response_data),
    .read_response_uncorrectable (store_n2h_response_uncorrectable),
    .read_response_meta          (store_n2h_response_meta),
    .h2n_snoop_valid             (h2n_snoop_valid),
    .h2n_snoop_slot              (h2n_snoop_slot),
    .h2n_select_state            (h2n_select_state),
    .h2n_delivery_now            (h2n_delivery_now),
    .h2n_decision_valid          (h2n_decision_valid),
    .h2n_decision_state          (h2n_decision_state),
    .h2n_complete_valid          (h2n_complete_valid),
    .h2n_complete_slot           (h2n_complete_slot),
    .h2n_complete_state          (h2n_complete_state),
    .h2n_finish_valid            (h2n_finish_valid),
    .h2n_finish_slot             (h2n_finish_slot),
    .h2n_need_valid              (h2n_need_valid),
    .h2n_need_slot               (h2n_need_slot),
    .h2n_need_kind               (h2n_need_kind),
    .h2n_need_grant              (h2n_need_grant),
    .h2n_record_valid            (h2n_record_valid),
    .h2n_record_slot             (h2n_record_slot),
    .h2n_record_tag              (h2n_record_tag),
    .h2n_record_flags            (h2n_record_flags),
    .n2h_snoop_valid             (n2h_snoop_valid),
    .n2h_snoop_slot              (n2h_snoop_slot),
    .n2h_select_state            (n2h_select_state),
    .n2h_decision_valid          (n2h_decision_valid),
    .n2h_decision_state          (n2h_decision_state),
    .n2h_complete_valid          (n2h_complete_valid),
    .n2h_complete_slot           (n2h_complete_slot),
    .n2h_complete_state          (n2h_complete_state),
    .n2h_finish_valid            (n2h_finish_valid),
    .n2h_finish_slot             (n2h_finish_slot),
    .n2h_need_valid              (n2h_need_valid),
    .n2h_need_slot               (n2h_need_slot),
    .n2h_need_grant              (n2h_need_grant),
    .n2h_record_valid            (n2h_record_valid),
    .n2h_record_slot             (n2h_record_slot),
    .n2h_record_tag              (n2h_record_tag),
    .n2h_record_flags            (n2h_record_flags),
    .n2h_record_read_valid       (n2h_record_read_valid),
    .n2h_record_read_slot        (n2h_record_read_slot),
    .n2h_record_read_ready       (n2h_record_read_ready),
    .decision_slot               (decision_slot),
    .intake_valid                (allocate_valid),
    .intake_slot                 (allocate_slot),
    .intake_grant                (allocate_grant),
    .protocol_errors             (tracker_errors),
    .overrun                     (overrun),
    .overrun_decided_valid       (overrun_decided_valid),
    .overrun_decided_slot        (overrun_decided_slot),
    .overrun_filled_valid        (overrun_filled_valid),
    .overrun_filled_slot         (overrun_filled_slot)
  );

  //--------------------------------------------------------------------
  // Slot tables

  // Each direction leaves the other direction's ports open.
  /* verilator lint_off PINCONNECTEMPTY */
  acton_slot_table #(
    .DIRECTION (0)
  ) u_slots_h2n (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .snoop_valid        (h2n_snoop_valid),
    .snoop_slot         (h2n_snoop_slot),
    .select_state       (h2n_select_state),
    .delivery_now       (h2n_delivery_now),
    .decision_valid     (h2n_decision_valid),
    .decision_slot      (decision_slot),
    .decision_state     (h2n_decision_state),
    .complete_valid     (h2n_complete_valid),
    .complete_slot      (h2n_complete_slot),
    .complete_state     (h2n_complete_state),
    .finish_valid       (h2n_finish_valid),
    .finish_slot        (h2n_finish_slot),
    .event_valid        (event_valid[0]),
    .event_slot         (event_slot[0]),
    .event_state        (event_state[0]),
    .event_channel      (event_channel[0]),
    .need_valid         (h2n_need_valid),
    .need_slot          (h2n_need_slot),
    .need_kind          (h2n_need_kind),
    .need_grant         (h2n_need_grant),
    .config_valid       (walk_valid[0]),
    .config_enable      (walk_enable[0]),
    .config_slot        (walk_slot[0]),
    .config_end         (walk_end[0]),
    .config_channel     (walk_channel[0]),
    .config_ready       (walk_ready[0]),
    .lookup_a_slot      (lookup_a_slot[0]),
    .lookup_a_end       (lookup_a_end[0]),
    .lookup_a_poison    (lookup_a_poison[0]),
    .lookup_a_next_full (lookup_a_next_full[0]),
    .lookup_b_slot      (lookup_b_slot[0]),
    .lookup_b_end       (lookup_b_end[0]),
    .lookup_b_idle      (lookup_b_idle[0]),
    .lookup_b_quiet     (lookup_b_quiet[0]),
    .lookup_b_arming    (lookup_b_arming[0]),
    .lookup_b_full      (lookup_b_full[0]),
    .record_write_valid (h2n_record_valid),
    .record_write_slot  (h2n_record_slot),
    .record_write_tag   (h2n_record_tag),
    .record_write_flags (h2n_record_flags),
    .record_read_valid  (record_read_valid),
    .record_read_slot   (record_read_slot),
    .record_read_ready  (record_read_ready),
    .record_valid       (record_h2n_valid),
    .record             (record_h2n)
  );

  acton_slot_table #(
    .DIRECTION (1)
  ) u_slots_n2h (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .snoop_valid        (n2h_snoop_valid),
    .snoop_slot         (n2h_snoop_slot),
    .select_state       (n2h_select_state),
    .delivery_now       (),
    .decision_valid     (n2h_decision_valid),
    .decision_slot      (decision_slot),
    .decision_state     (n2h_decision_state),
    .complete_valid     (n2h_complete_valid),
    .complete_slot      (n2h_complete_slot),
    .complete_state     (n2h_complete_state),
    .finish_valid       (n2h_finish_valid),
    .finish_slot        (n2h_finish_slot),
    .event_valid        (event_valid[1]),
    .event_slot         (event_slot[1]),
    .event_state        (event_state[1]),
    .event_channel      (event_channel[1]),
    .need_valid         (n2h_need_valid),
    .need_slot          (n2h_need_slot),
    .need_kind          (),
    .need_grant         (n2h_need_grant),
    .config_valid       (walk_valid[1]),
    .config_enable      (walk_enable[1]),
    .config_slot        (walk_slot[1]),
    .config_end         (walk_end[1]),
    .config_channel     (walk_channel[1]),
    .config_ready       (walk_ready[1]),
    .lookup_a_slot      (lookup_a_slot[1]),
    .lookup_a_end       (lookup_a_end[1]),
    .lookup_a_poison    (lookup_a_poison[1]),
    .lookup_a_next_full (lookup_a_next_full[1]),
    .lookup_b_slot      (lookup_b_slot[1]),
    .lookup_b_end       (lookup_b_end[1]),
    .lookup_b_idle      (lookup_b_idle[1]),
    .lookup_b_quiet     (lookup_b_quiet[1]),
    .lookup_b_arming    (lookup_b_arming[1]),
    .lookup_b_full      (lookup_b_full[1]),
    .record_write_valid (n2h_record_valid),
    .record_write_slot  (n2h_record_slot),
    .record_write_tag   (n2h_record_tag),
    .record_write_flags (n2h_record_flags),
    .record_read_valid  (n2h_record_read_valid),
    .record_read_slot   (n2h_record_read_slot),
    .record_read_ready  (n2h_record_read_ready),
    .record_valid       (record_n2h_valid),
    .record             (record_n2h)
  );

  //--------------------------------------------------------------------
  // Channels

  acton_channels #(
    .DIRECTION (0)
  ) u_chan_h2n (
    .clk                          (clk),
    .rst_n                        (core_rst_n),
    .scan_en                      (scan_en),
    .sweep_done                   (sweep_done_h2n),
    .config_request               (chan_req & !chan_direction),
    .config_write                 (chan_write),
    .config_channel               (chan_channel),
    .config_data                  (chan_wdata),
    .config_acknowledge           (config_acknowledge[0]),
    .config_error                 (config_error[0]),
    .config_read_data             (config_read_data[0]),
    .walk_valid                   (walk_valid[0]),
    .walk_enable                  (walk_enable[0]),
    .walk_slot                    (walk_slot[0]),
    .walk_end                     (walk_end[0]),
    .walk_channel                 (walk_channel[0]),
    .walk_ready                   (walk_ready[0]),
    .lookup_a_slot                (lookup_a_slot[0]),
    .lookup_a_end                 (lookup_a_end[0]),
    .lookup_a_poison              (lookup_a_poison[0]),
    .lookup_a_next_full           (lookup_a_next_full[0]),
    .lookup_b_slot                (lookup_b_slot[0]),
    .lookup_b_end                 (lookup_b_end[0]),
    .lookup_b_idle                (lookup_b_idle[0]),
    .lookup_b_quiet               (lookup_b_quiet[0]),
    .lookup_b_arming              (lookup_b_arming[0]),
    .lookup_b_full                (lookup_b_full[0]),
    .event_valid                  (event_valid[0]),
    .event_slot                   (event_slot[0]),
    .event_state                  (event_state[0]),
    .event_channel                (event_channel[0]),
    .overrun_decided_valid        (overrun_decided_valid),
    .overrun_decided_slot         (overrun_decided_slot),
    .overrun_filled_valid         (overrun_filled_valid),
    .overrun_filled_slot          (overrun_filled_slot),
    .complete_valid               (h2n_complete_valid),
    .complete_slot                (h2n_complete_slot),
    .complete_state               (h2n_complete_state),
    .store_read_valid             (store_h2n_read_valid),
    .store_read_ready             (store_h2n_read_ready),
    .store_queue_full             (store_h2n_queue_full),
    .store_read_slot              (store_h2n_read_slot),
    .store_read_meta              (store_h2n_read_meta),
    .store_response_valid         (store_h2n_response_valid),
    .store_response_data          (store_h2n_response_data),
    .store_response_uncorrectable (store_h2n_response_uncorrectable),
    .store_response_meta          (store_h2n_response_meta),
    .record_read_valid            (record_read_valid),
    .record_read_slot             (record_read_slot),
    .record_read_ready            (record_read_ready),
    .message_valid                (message_valid),
    .message_channel              (message_channel),
    .message_data                 (message_data),
    .message_poison               (message_poison),
    .message_space                (message_space),
    .armed_valid                  (armed_valid),
    .armed_channel                (armed_channel),
    .intake_valid                 (1'b0),
    .intake_ready                 (),
    .intake_channel               (6'd0),
    .store_write_valid            (),
    .store_write_slot             (),
    .allocate_valid               (),
    .allocate_slot                (),
    .allocate_grant               (1'b0),
    .intake_error                 (),
    .finish_valid                 (1'b0),
    .finish_slot                  (8'd0),
    .credit_valid                 (),
    .credit_channel               ()
  );

  acton_channels #(
    .DIRECTION (1)
  ) u_chan_n2h (
    .clk                          (clk),
    .rst_n                        (core_rst_n),
    .scan_en                      (scan_en),
    .sweep_done                   (sweep_done_n2h),
    .config_request               (chan_req & chan_direction),
    .config_write                 (chan_write),
    .config_channel               (chan_channel),
    .config_data                  (chan_wdata),
    .config_acknowledge           (config_acknowledge[1]),
    .config_error                 (config_error[1]),
    .config_read_data             (config_read_data[1]),
    .walk_valid                   (walk_valid[1]),
    .walk_enable                  (walk_enable[1]),
    .walk_slot                    (walk_slot[1]),
    .walk_end                     (walk_end[1]),
    .walk_channel                 (walk_channel[1]),
    .walk_ready                   (walk_ready[1]),
    .lookup_a_slot                (lookup_a_slot[1]),
    .lookup_a_end                 (lookup_a_end[1]),
    .lookup_a_poison              (lookup_a_poison[1]),
    .lookup_a_next_full           (lookup_a_next_full[1]),
    .lookup_b_slot                (lookup_b_slot[1]),
    .lookup_b_end                 (lookup_b_end[1]),
    .lookup_b_idle                (lookup_b_idle[1]),
    .lookup_b_quiet               (lookup_b_quiet[1]),
    .lookup_b_arming              (lookup_b_arming[1]),
    .lookup_b_full                (lookup_b_full[1]),
    .event_valid                  (event_valid[1]),
    .event_slot                   (event_slot[1]),
    .event_state                  (event_state[1]),
    .event_channel                (event_channel[1]),
    .overrun_decided_valid        (1'b0),
    .overrun_decided_slot         (8'd0),
    .overrun_filled_valid         (1'b0),
    .overrun_filled_slot          (8'd0),
    .complete_valid               (1'b0),
    .complete_slot                (8'd0),
    .complete_state               (4'd0),
    .store_read_valid             (),
    .store_read_ready             (1'b0),
    .store_queue_full             (1'b0),
    .store_read_slot              (),
    .store_read_meta              (),
    .store_response_valid         (1'b0),
    .store_response_data          (512'd0),
    .store_response_uncorrectable (1'b0),
    .store_response_meta          (8'd0),
    .record_read_valid            (),
    .record_read_slot             (),
    .record_read_ready            (1'b0),
    .message_valid                (),
    .message_channel              (),
    .message_data                 (),
    .message_poison               (),
    .message_space                (2'd0),
    .armed_valid                  (),
    .armed_channel                (),
    .intake_valid                 (intake_valid),
    .intake_ready                 (intake_ready),
    .intake_channel               (intake_channel),
    .store_write_valid            (store_n2h_write_valid),
    .store_write_slot             (store_n2h_write_slot),
    .allocate_valid               (allocate_valid),
    .allocate_slot                (allocate_slot),
    .allocate_grant               (allocate_grant),
    .intake_error                 (intake_error),
    .finish_valid                 (n2h_finish_valid),
    .finish_slot                  (n2h_finish_slot),
    .credit_valid                 (credit_valid),
    .credit_channel               (credit_channel)
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // Return the channel unit's answer to the register block
  assign chan_ack = config_acknowledge[0] | config_acknowledge[1];
  assign chan_error = config_acknowledge[1] ? config_error[1] : config_error[0];
  assign chan_rdata = config_acknowledge[1] ? config_read_data[1] : config_read_data[0];


  // Check that reserved buffer space was there when a line arrived
  assert property (@(posedge clk) disable iff (!core_rst_n) !forward_valid || forward_ready);
  assert property (@(posedge clk) disable iff (!core_rst_n) !message_valid || message_ready);

  // Check that N2H store writes are spaced, so a read-out's store read waits one cycle at most
  assert property (@(posedge clk) disable iff (!core_rst_n) store_n2h_write_valid |=> !store_n2h_write_valid);

  // Check that no N2H slot is written while its read-out's store read is presented
  assert property (@(posedge clk) disable iff (!core_rst_n)
                   !(store_n2h_read_valid && store_n2h_write_valid && store_n2h_write_slot == store_n2h_read_slot));

endmodule
