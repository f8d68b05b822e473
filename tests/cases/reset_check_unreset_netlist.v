// Gate netlist stand-in with an unreset ready

module acton_mce(clk, rst_n, hclk, ahb_hresetn, shift_clk0, shift_clk1, shift_clk2, shift_clk3,
    scan_mode, scan_en, scan_in, scan_out, lnk_rx_req_valid, lnk_rx_req_opcode, lnk_rx_req_addr, lnk_rx_req_tag,
    lnk_rx_rsp_valid, lnk_rx_rsp_opcode, lnk_rx_rsp_tag, lnk_rx_dat_valid, lnk_rx_dat_tag, lnk_rx_dat_data, lnk_rx_dat_poison, lnk_rx_req_credit,
    lnk_rx_rsp_credit, lnk_rx_dat_credit, lnk_tx_req_valid, lnk_tx_req_opcode, lnk_tx_req_addr, lnk_tx_req_tag, lnk_tx_rsp_valid, lnk_tx_rsp_opcode,
    lnk_tx_rsp_tag, lnk_tx_dat_valid, lnk_tx_dat_tag, lnk_tx_dat_data, lnk_tx_dat_poison, lnk_tx_req_credit, lnk_tx_rsp_credit, lnk_tx_dat_credit,
    nic_tx_valid, nic_tx_ready, nic_tx_channel, nic_tx_data, nic_tx_poison, nic_rx_valid, nic_rx_ready, nic_rx_channel,
    nic_rx_data, nic_rx_credit_valid, nic_rx_credit_channel, ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize,
    ahb_hburst, ahb_hprot, ahb_hmastlock, ahb_hready, ahb_hwdata, ahb_hreadyout, ahb_hresp, ahb_hrdata,
    ahb_irq);
  input clk;
  input rst_n;
  input hclk;
  input ahb_hresetn;
  input shift_clk0;
  input shift_clk1;
  input shift_clk2;
  input shift_clk3;
  input scan_mode;
  input scan_en;
  input [31:0] scan_in;
  output [31:0] scan_out;
  input lnk_rx_req_valid;
  input [1:0] lnk_rx_req_opcode;
  input [33:0] lnk_rx_req_addr;
  input [7:0] lnk_rx_req_tag;
  input lnk_rx_rsp_valid;
  input [1:0] lnk_rx_rsp_opcode;
  input [7:0] lnk_rx_rsp_tag;
  input lnk_rx_dat_valid;
  input [7:0] lnk_rx_dat_tag;
  input [511:0] lnk_rx_dat_data;
  input lnk_rx_dat_poison;
  output lnk_rx_req_credit;
  output lnk_rx_rsp_credit;
  output lnk_rx_dat_credit;
  output lnk_tx_req_valid;
  output [1:0] lnk_tx_req_opcode;
  output [33:0] lnk_tx_req_addr;
  output [7:0] lnk_tx_req_tag;
  output lnk_tx_rsp_valid;
  output [1:0] lnk_tx_rsp_opcode;
  output [7:0] lnk_tx_rsp_tag;
  output lnk_tx_dat_valid;
  output [7:0] lnk_tx_dat_tag;
  output [511:0] lnk_tx_dat_data;
  output lnk_tx_dat_poison;
  input lnk_tx_req_credit;
  input lnk_tx_rsp_credit;
  input lnk_tx_dat_credit;
  output nic_tx_valid;
  input nic_tx_ready;
  output [5:0] nic_tx_channel;
  output [511:0] nic_tx_data;
  output nic_tx_poison;
  input nic_rx_valid;
  output nic_rx_ready;
  input [5:0] nic_rx_channel;
  input [511:0] nic_rx_data;
  output nic_rx_credit_valid;
  output [5:0] nic_rx_credit_channel;
  input ahb_hsel;
  input [11:0] ahb_haddr;
  input [1:0] ahb_htrans;
  input ahb_hwrite;
  input [2:0] ahb_hsize;
  input [2:0] ahb_hburst;
  input [3:0] ahb_hprot;
  input ahb_hmastlock;
  input ahb_hready;
  input [31:0] ahb_hwdata;
  output ahb_hreadyout;
  output ahb_hresp;
  output [31:0] ahb_hrdata;
  output ahb_irq;

  wire ready_state;
  wire ready_next;
  wire zero;
  wire one;

  TIELOx1_ASAP7_75t_R u_zero (.L(zero));
  TIEHIx1_ASAP7_75t_R u_one (.H(one));

  // Leave the ready flop out of reset
  DFFHQNx1_ASAP7_75t_L u_ready (.QN(ready_state), .CLK(clk), .D(ready_next));
  INVx1_ASAP7_75t_SL u_ready_invert (.Y(ready_next), .A(ready_state));
  BUFx2_ASAP7_75t_R u_ready_buffer (.Y(nic_rx_ready), .A(ready_state));

  assign scan_out = {32{zero}};
  assign lnk_rx_req_credit = zero;
  assign lnk_rx_rsp_credit = zero;
  assign lnk_rx_dat_credit = zero;
  assign lnk_tx_req_valid = zero;
  assign lnk_tx_rsp_valid = zero;
  assign lnk_tx_dat_valid = zero;
  assign nic_tx_valid = zero;
  assign nic_rx_credit_valid = zero;
  assign ahb_hreadyout = one;
  assign ahb_hresp = zero;
  assign ahb_irq = zero;
  assign ahb_hrdata = {32{zero}};
endmodule
