// Four-state reset check

`timescale 1ns/1ps

module reset_check_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real FABRIC_PERIOD = 2.5;
  localparam int RESET_CYCLES = 24;
  localparam int SWEEP_CYCLES = 64;
  localparam int SETTLE_CYCLES = 40;
  localparam int TAIL_CYCLES = 32;
  localparam int AHB_WAIT_LIMIT = 200;
  localparam int REPORT_LIMIT = 20;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hclk = 1'b0;
  logic         ahb_hresetn = 1'b0;
  logic         shift_clk0 = 1'b0;
  logic         shift_clk1 = 1'b0;
  logic         shift_clk2 = 1'b0;
  logic         shift_clk3 = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;

  logic         lnk_rx_req_valid = 1'b0;
  logic [1:0]   lnk_rx_req_opcode = '0;
  logic [33:0]  lnk_rx_req_addr = '0;
  logic [7:0]   lnk_rx_req_tag = '0;
  logic         lnk_rx_rsp_valid = 1'b0;
  logic [1:0]   lnk_rx_rsp_opcode = '0;
  logic [7:0]   lnk_rx_rsp_tag = '0;
  logic         lnk_rx_dat_valid = 1'b0;
  logic [7:0]   lnk_rx_dat_tag = '0;
  logic [511:0] lnk_rx_dat_data = '0;
  logic         lnk_rx_dat_poison = 1'b0;
  logic         lnk_rx_req_credit;
  logic         lnk_rx_rsp_credit;
  logic         lnk_rx_dat_credit;

  logic         lnk_tx_req_valid;
  logic [1:0]   lnk_tx_req_opcode;
  logic [33:0]  lnk_tx_req_addr;
  logic [7:0]   lnk_tx_req_tag;
  logic         lnk_tx_rsp_valid;
  logic [1:0]   lnk_tx_rsp_opcode;
  logic [7:0]   lnk_tx_rsp_tag;
  logic         lnk_tx_dat_valid;
  logic [7:0]   lnk_tx_dat_tag;
  logic [511:0] lnk_tx_dat_data;
  logic         lnk_tx_dat_poison;
  logic         lnk_tx_req_credit = 1'b0;
  logic         lnk_tx_rsp_credit = 1'b0;
  logic         lnk_tx_dat_credit = 1'b0;

  logic         nic_tx_valid;
  logic         nic_tx_ready = 1'b0;
  logic [5:0]   nic_tx_channel;
  logic [511:0] nic_tx_data;
  logic         nic_tx_poison;
  logic         nic_rx_valid = 1'b0;
  logic         nic_rx_ready;
  logic [5:0]   nic_rx_channel = '0;
  logic [511:0] nic_rx_data = '0;
  logic         nic_rx_credit_valid;
  logic [5:0]   nic_rx_credit_channel;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [2:0]   ahb_hburst = '0;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic         ahb_hmastlock = 1'b0;
  logic         ahb_hready;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         ahb_irq;

  acton_mce dut (.*);

  // Loop the one subordinate's ready back as the bus ready
  // An unknown ready is passed on as high, so that the checker reports the
  // unknown output instead of the bus stalling on it.
  assign ahb_hready = ahb_hreadyout !== 1'b0;

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(FABRIC_PERIOD / 2) hclk = ~hclk;

  bit checking = 1'b0;
  int unknown_samples = 0;
  int core_samples = 0;
  int fabric_samples = 0;
  int failures = 0;

  function automatic void flag(string name, string value);
    unknown_samples++;
    if (unknown_samples <= REPORT_LIMIT) begin
      $display("reset check: at %0.1f ns %s is unknown (%s)", $realtime, name, value);
    end
  endfunction

  // Sample the core outputs mid-cycle
  always @(negedge clk) begin
    if (checking) begin
      core_samples++;
      if ($isunknown(lnk_rx_req_credit)) flag("lnk_rx_req_credit", $sformatf("%b", lnk_rx_req_credit));
      if ($isunknown(lnk_rx_rsp_credit)) flag("lnk_rx_rsp_credit", $sformatf("%b", lnk_rx_rsp_credit));
      if ($isunknown(lnk_rx_dat_credit)) flag("lnk_rx_dat_credit", $sformatf("%b", lnk_rx_dat_credit));
      if ($isunknown(lnk_tx_req_valid)) flag("lnk_tx_req_valid", $sformatf("%b", lnk_tx_req_valid));
      if ($isunknown(lnk_tx_rsp_valid)) flag("lnk_tx_rsp_valid", $sformatf("%b", lnk_tx_rsp_valid));
      if ($isunknown(lnk_tx_dat_valid)) flag("lnk_tx_dat_valid", $sformatf("%b", lnk_tx_dat_valid));
      if (lnk_tx_req_valid === 1'b1 && $isunknown(lnk_tx_req_opcode)) flag("lnk_tx_req_opcode", $sformatf("%b", lnk_tx_req_opcode));
      if (lnk_tx_rsp_valid === 1'b1 && $isunknown(lnk_tx_rsp_opcode)) flag("lnk_tx_rsp_opcode", $sformatf("%b", lnk_tx_rsp_opcode));
      if ($isunknown(nic_tx_valid)) flag("nic_tx_valid", $sformatf("%b", nic_tx_valid));
      if ($isunknown(nic_rx_ready)) flag("nic_rx_ready", $sformatf("%b", nic_rx_ready));
      if ($isunknown(nic_rx_credit_valid)) flag("nic_rx_credit_valid", $sformatf("%b", nic_rx_credit_valid));
      if (nic_rx_credit_valid === 1'b1 && $isunknown(nic_rx_credit_channel)) flag("nic_rx_credit_channel", $sformatf("%b", nic_rx_credit_channel));
      // scan_out is test data, not control: once the chains are stitched it
      // shows the last flop of each chain, which need not have a reset.
    end
  end

  // Sample the fabric outputs mid-cycle
  always @(negedge hclk) begin
    if (checking) begin
      fabric_samples++;
      if ($isunknown(ahb_hreadyout)) flag("ahb_hreadyout", $sformatf("%b", ahb_hreadyout));
      if ($isunknown(ahb_hresp)) flag("ahb_hresp", $sformatf("%b", ahb_hresp));
      if ($isunknown(ahb_irq)) flag("ahb_irq", $sformatf("%b", ahb_irq));
    end
  end

  // Read one register and compare it under a mask
  task automatic read_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                               input string name);
    int waited = 0;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1 && waited < AHB_WAIT_LIMIT) begin
      @(posedge hclk);
      waited++;
    end
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1 && waited < AHB_WAIT_LIMIT) begin
      @(posedge hclk);
      waited++;
    end
    if (waited >= AHB_WAIT_LIMIT) begin
      failures++;
      $error("reset check: read of %s (0x%03h) did not complete in %0d fabric cycles", name, address, AHB_WAIT_LIMIT);
    end else if (ahb_hresp !== 1'b0 || $isunknown(ahb_hrdata) || (ahb_hrdata & mask) !== (expected & mask)) begin
      failures++;
      $error("reset check: read of %s (0x%03h) gave hresp %b data %h, expected OKAY and %h under %h",
             name, address, ahb_hresp, ahb_hrdata, expected, mask);
    end else begin
      $display("reset check: read of %s gave %h after %0d wait cycles", name, ahb_hrdata, waited);
    end
  endtask

  initial begin
    $display("reset check: rst_n and ahb_hresetn asserted for %0d core cycles from unknown state", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);

    // Release the fabric reset just after a fabric edge
    @(posedge hclk);
    #(FABRIC_PERIOD / 4);
    ahb_hresetn = 1'b1;
    $display("reset check: ahb_hresetn released at %0.1f ns", $realtime);

    // Release the core reset off the clock edge, as a pin would
    @(posedge clk);
    #(CORE_PERIOD * 0.3);
    rst_n = 1'b1;
    $display("reset check: rst_n released at %0.1f ns", $realtime);

    // Wait out the sweep and the core-ready crossing
    repeat (SWEEP_CYCLES + SETTLE_CYCLES) @(posedge clk);
    checking = 1'b1;
    $display("reset check: checking control outputs from %0.1f ns", $realtime);

    // Read a fabric and a core register while checking
    read_register(12'h000, 32'h4D43_4501, 32'hFFFF_FFFF, "ID");
    read_register(12'h004, 32'h0000_0001, 32'h0000_0001, "STATUS");
    read_register(12'h030, 32'h0000_0000, 32'h0000_001F, "IRQ_STATUS");
    read_register(12'h034, 32'h0000_0000, 32'h0000_001F, "IRQ_ENABLE");
    repeat (TAIL_CYCLES) @(posedge clk);
    checking = 1'b0;

    // Judge the run
    $display("reset check: %0d core and %0d fabric samples, %0d unknown, %0d failed reads",
             core_samples, fabric_samples, unknown_samples, failures);
    if (core_samples == 0 || fabric_samples == 0) begin
      $error("reset check: FAIL no samples taken");
    end else if (unknown_samples > 0 || failures > 0) begin
      $error("reset check: FAIL %0d unknown control output samples, %0d failed reads", unknown_samples, failures);
    end else begin
      $display("reset check: PASS no control output unknown after reset");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #20000;
    $error("reset check: FAIL time-out at %0.1f ns", $realtime);
    $finish;
  end

endmodule
