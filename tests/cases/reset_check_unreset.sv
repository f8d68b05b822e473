// Engine stand-in with an unreset ready

module acton_mce (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         ahb_hresetn,
  input  logic         shift_clk0,
  input  logic         shift_clk1,
  input  logic         shift_clk2,
  input  logic         shift_clk3,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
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

  logic [11:0] read_address;

  assign scan_out = '0;
  assign lnk_rx_req_credit = 1'b0;
  assign lnk_rx_rsp_credit = 1'b0;
  assign lnk_rx_dat_credit = 1'b0;
  assign lnk_tx_req_valid = 1'b0;
  assign lnk_tx_req_opcode = '0;
  assign lnk_tx_req_addr = '0;
  assign lnk_tx_req_tag = '0;
  assign lnk_tx_rsp_valid = 1'b0;
  assign lnk_tx_rsp_opcode = '0;
  assign lnk_tx_rsp_tag = '0;
  assign lnk_tx_dat_valid = 1'b0;
  assign lnk_tx_dat_tag = '0;
  assign lnk_tx_dat_data = '0;
  assign lnk_tx_dat_poison = 1'b0;
  assign nic_tx_valid = 1'b0;
  assign nic_tx_channel = '0;
  assign nic_tx_data = '0;
  assign nic_tx_poison = 1'b0;
  assign nic_rx_credit_valid = 1'b0;
  assign nic_rx_credit_channel = '0;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;
  assign ahb_irq = 1'b0;

  // Leave the ready register out of reset
  always_ff @(posedge clk) begin
    nic_rx_ready <= ~nic_rx_ready;
  end

  // Answer reads of ID and STATUS
  always_ff @(posedge hclk) begin
    if (ahb_hsel && ahb_hready && ahb_htrans[1]) begin
      read_address <= ahb_haddr;
    end
  end

  assign ahb_hrdata = read_address == 12'h000 ? 32'h4D43_4501 : read_address == 12'h004 ? 32'h1 : 32'h0;

endmodule
