// AHB-Lite registers

module acton_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_ready,

  input  logic        hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic        ahb_hmastlock,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_irq,

  output logic [33:0] h2n_window_base,
  output logic [33:0] n2h_window_base,

  output logic        chan_req,
  output logic        chan_write,
  output logic        chan_direction,
  output logic [5:0]  chan_channel,
  output logic [27:0] chan_wdata,
  input  logic        chan_ack,
  input  logic        chan_error,
  input  logic [27:0] chan_rdata,

  input  logic        armed_valid,
  input  logic [5:0]  armed_channel,
  input  logic [3:0]  protocol_error,
  input  logic        overrun,
  input  logic [1:0]  ecc_corrected,
  input  logic [1:0]  ecc_uncorrectable,
  input  logic        record_h2n_valid,
  input  logic [33:0] record_h2n,
  input  logic        record_n2h_valid,
  input  logic [33:0] record_n2h,

  output logic [1:0]  inject_valid,
  output logic        inject_double,
  output logic [8:0]  inject_bit,
  input  logic [1:0]  inject_taken
);

  logic        request;
  logic        request_sync;
  logic [4:0]  request_index;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        core_ready_level;
  logic        core_ready_sync;
  logic        irq_level;

  acton_regs_fabric u_fabric (
    .hclk             (hclk),
    .ahb_hresetn      (ahb_hresetn),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hburst       (ahb_hburst),
    .ahb_hprot        (ahb_hprot),
    .ahb_hmastlock    (ahb_hmastlock),
    .ahb_hready       (ahb_hready),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .request          (request),
    .request_index    (request_index),
    .request_write    (request_write),
    .request_wdata    (request_wdata),
    .acknowledge_sync (acknowledge_sync),
    .response_rdata   (response_rdata),
    .response_error   (response_error),
    .core_ready_sync  (core_ready_sync)
  );

  // Synchronize the request
  acton_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // Leave these two unreset, so that they are right in the first cycle after a fabric reset
  acton_sync u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  acton_sync u_core_ready_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_ready_level),
    .q     (core_ready_sync)
  );

  // Synchronize the interrupt
  acton_sync u_irq_sync (
    .clk   (hclk),
    .rst_n (ahb_hresetn),
    .d     (irq_level),
    .q     (ahb_irq)
  );

  acton_regs_core u_core (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .core_ready        (core_ready),
    .request_sync      (request_sync),
    .request_index     (request_index),
    .request_write     (request_write),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .response_rdata    (response_rdata),
    .response_error    (response_error),
    .core_ready_level  (core_ready_level),
    .irq_level         (irq_level),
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
    .protocol_error    (protocol_error),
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

endmodule
