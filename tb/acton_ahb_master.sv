// AHB-Lite manager model
`timescale 1ns/1ps

module acton_ahb_master
  import acton_bench_pkg::*;
(
  input logic hclk,
  input logic hresetn,
  output logic hsel,
  output logic [11:0] haddr,
  output logic [1:0] htrans,
  output logic hwrite,
  output logic [2:0] hsize,
  output logic [2:0] hburst,
  output logic [3:0] hprot,
  output logic hmastlock,
  output logic [31:0] hwdata,
  input logic hreadyout,
  input logic hresp,
  input logic [31:0] hrdata
);

  localparam int TIMEOUT = 400;

  // Inputs change this long after the edge, because Verilator lets the design see a
  // non-blocking update that a resumed task makes at the same edge.
  localparam real DRIVE_DELAY = 0.1;

  logic abort;
  logic busy;
  int data_cycles;

  initial begin
    abort = 0;
    busy = 0;
    data_cycles = 0;
    hsel = 0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hmastlock = 0;
    hwdata = '0;
  end

  function automatic void go_idle();
    hsel = 0;
    htrans = 2'b00;
    hwrite = 0;
  endfunction

  // One single transfer; wait_states counts data-phase cycles with hreadyout low
  task automatic transfer(input logic write, input logic [11:0] address, input logic [2:0] size,
                          input logic [31:0] write_data, output logic [31:0] read_data,
                          output logic error, output int wait_states, output logic completed);
    int guard;
    logic error_first;
    busy = 1;
    completed = 0;
    error = 0;
    read_data = '0;
    wait_states = 0;
    data_cycles = 0;
    error_first = 0;

    // Drive the address phase
    @(posedge hclk);
    #DRIVE_DELAY;
    hsel = 1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    hburst = 3'd0;
    hprot = 4'b0011;
    guard = 0;
    do begin
      @(posedge hclk);
      guard++;
      if (abort || !hresetn) begin
        go_idle();
        busy = 0;
        return;
      end
      if (guard > TIMEOUT) begin
        fail($sformatf("AHB address phase to %03h never accepted", address));
        go_idle();
        busy = 0;
        return;
      end
    end while (!hreadyout);

    // Wait out the data phase
    #DRIVE_DELAY;
    go_idle();
    hwdata = write ? write_data : 32'h0;
    guard = 0;
    forever begin
      @(posedge hclk);
      data_cycles++;
      if (abort || !hresetn) begin
        busy = 0;
        return;
      end
      if (hreadyout) begin
        break;
      end
      if (hresp) begin
        error_first = 1;
      end else if (error_first) begin
        fail($sformatf("AHB ERROR to %03h dropped hresp before its second cycle", address));
      end
      wait_states++;
      if (++guard > TIMEOUT) begin
        fail($sformatf("AHB transfer to %03h hung", address));
        busy = 0;
        return;
      end
    end
    error = hresp;
    read_data = hrdata;
    if (error && !error_first) begin
      fail($sformatf("AHB ERROR to %03h came without its first cycle", address));
    end
    if (!error && error_first) begin
      fail($sformatf("AHB transfer to %03h ended OKAY after an ERROR cycle", address));
    end
    completed = 1;
    busy = 0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic error);
    int wait_states;
    logic completed;
    transfer(0, address, 3'd2, 32'h0, data, error, wait_states, completed);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output logic error);
    int wait_states;
    logic completed;
    logic [31:0] unused;
    transfer(1, address, 3'd2, data, unused, error, wait_states, completed);
  endtask

  always @(negedge hresetn) begin
    go_idle();
  end

endmodule
