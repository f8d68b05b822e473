// ACTON-MCE testbench
`timescale 1ns/1ps

module acton_mce_tb;
  import acton_bench_pkg::*;

  localparam int SCRIPT_WORDS = 16384;
  localparam longint unsigned WATCHDOG_CYCLES = 60000;

  // Command codes, as written by the case generator
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_STEP = 8'h01;
  localparam logic [7:0] OP_WAIT = 8'h02;
  localparam logic [7:0] OP_WAIT_QUIET = 8'h03;
  localparam logic [7:0] OP_CORE_RESET = 8'h04;
  localparam logic [7:0] OP_FABRIC_RESET = 8'h05;
  localparam logic [7:0] OP_WAIT_READY = 8'h06;
  localparam logic [7:0] OP_READ = 8'h10;
  localparam logic [7:0] OP_WRITE = 8'h11;
  localparam logic [7:0] OP_READ_RANGE = 8'h12;
  localparam logic [7:0] OP_ABORT = 8'h13;
  localparam logic [7:0] OP_RESET_ACCESS = 8'h14;
  localparam logic [7:0] OP_WAIT_IRQ = 8'h15;
  localparam logic [7:0] OP_CHECK_IRQ = 8'h16;
  localparam logic [7:0] OP_WINDOWS = 8'h20;
  localparam logic [7:0] OP_CHANNEL = 8'h21;
  localparam logic [7:0] OP_WAIT_ARMED = 8'h22;
  localparam logic [7:0] OP_STORE = 8'h30;
  localparam logic [7:0] OP_STREAM_H2N = 8'h31;
  localparam logic [7:0] OP_STREAM_N2H = 8'h32;
  localparam logic [7:0] OP_RATE = 8'h33;
  localparam logic [7:0] OP_NIC_SEND = 8'h34;
  localparam logic [7:0] OP_READ_SLOT = 8'h35;
  localparam logic [7:0] OP_SNOOP = 8'h36;
  localparam logic [7:0] OP_EXPECT_H2N = 8'h37;
  localparam logic [7:0] OP_EXPECT_N2H = 8'h38;
  localparam logic [7:0] OP_CONSUMER = 8'h39;
  localparam logic [7:0] OP_HOST_DELAY = 8'h40;
  localparam logic [7:0] OP_HOST_HOLD = 8'h41;
  localparam logic [7:0] OP_HOST_RELEASE = 8'h42;
  localparam logic [7:0] OP_PLAN = 8'h43;
  localparam logic [7:0] OP_RACE = 8'h44;
  localparam logic [7:0] OP_CREDIT_STALL = 8'h45;
  localparam logic [7:0] OP_TX_CREDITS = 8'h46;
  localparam logic [7:0] OP_CHECK_ORDER = 8'h47;
  localparam logic [7:0] OP_CHECK_OWNED = 8'h48;
  localparam logic [7:0] OP_LINK_POKE = 8'h49;
  localparam logic [7:0] OP_RAW = 8'h4A;
  localparam logic [7:0] OP_FORGET = 8'h4B;
  localparam logic [7:0] OP_HOST_ANSWER = 8'h4C;
  localparam logic [7:0] OP_NIC_READY = 8'h50;
  localparam logic [7:0] OP_MEASURE = 8'h51;
  localparam logic [7:0] OP_FIGURES = 8'h52;
  localparam logic [7:0] OP_LATENCY = 8'h53;
  localparam logic [7:0] OP_CHECK_CREDITS = 8'h54;
  localparam logic [7:0] OP_CHECK_RELEASED = 8'h55;
  localparam logic [7:0] OP_SHIFT = 8'h56;
  localparam logic [7:0] OP_CHECK_RECORD = 8'h57;
  localparam logic [7:0] OP_MARK = 8'h58;
  localparam logic [7:0] OP_CHECK_RUN = 8'h59;
  localparam logic [7:0] OP_WATCH_DEFERRED = 8'h5A;

  // Clocks and resets
  real period_ns;
  logic clk;
  logic hclk;
  logic clock_run;
  logic rst_n;
  logic ahb_hresetn;
  logic [3:0] shift_clk;
  logic scan_mode;
  logic scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  // Link
  logic lnk_rx_req_valid;
  logic [1:0] lnk_rx_req_opcode;
  logic [33:0] lnk_rx_req_addr;
  logic [7:0] lnk_rx_req_tag;
  logic lnk_rx_rsp_valid;
  logic [1:0] lnk_rx_rsp_opcode;
  logic [7:0] lnk_rx_rsp_tag;
  logic lnk_rx_dat_valid;
  logic [7:0] lnk_rx_dat_tag;
  logic [511:0] lnk_rx_dat_data;
  logic lnk_rx_dat_poison;
  logic lnk_rx_req_credit;
  logic lnk_rx_rsp_credit;
  logic lnk_rx_dat_credit;
  logic lnk_tx_req_valid;
  logic [1:0] lnk_tx_req_opcode;
  logic [33:0] lnk_tx_req_addr;
  logic [7:0] lnk_tx_req_tag;
  logic lnk_tx_rsp_valid;
  logic [1:0] lnk_tx_rsp_opcode;
  logic [7:0] lnk_tx_rsp_tag;
  logic lnk_tx_dat_valid;
  logic [7:0] lnk_tx_dat_tag;
  logic [511:0] lnk_tx_dat_data;
  logic lnk_tx_dat_poison;
  logic lnk_tx_req_credit;
  logic lnk_tx_rsp_credit;
  logic lnk_tx_dat_credit;

  // NIC
  logic nic_tx_valid;
  logic nic_tx_ready;
  logic [5:0] nic_tx_channel;
  logic [511:0] nic_tx_data;
  logic nic_tx_poison;
  logic nic_rx_valid;
  logic nic_rx_ready;
  logic [5:0] nic_rx_channel;
  logic [511:0] nic_rx_data;
  logic nic_rx_credit_valid;
  logic [5:0] nic_rx_credit_channel;

  // AHB
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic ahb_hmastlock;
  logic ahb_hready;
  logic [31:0] ahb_hwdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic ahb_irq;

  // Link inputs forced during reset to show that they are ignored
  logic poke;
  logic host_rx_req_valid;
  logic host_rx_rsp_valid;
  logic host_rx_dat_valid;

  command_t script [SCRIPT_WORDS];
  string test_name;
  int run_last;

  assign ahb_hready = ahb_hreadyout;

  acton_mce dut (
    .clk,
    .rst_n,
    .hclk,
    .ahb_hresetn,
    .shift_clk0(shift_clk[0]),
    .shift_clk1(shift_clk[1]),
    .shift_clk2(shift_clk[2]),
    .shift_clk3(shift_clk[3]),
    .scan_mode,
    .scan_en,
    .scan_in,
    .scan_out,
    .lnk_rx_req_valid(lnk_rx_req_valid | poke),
    .lnk_rx_req_opcode,
    .lnk_rx_req_addr,
    .lnk_rx_req_tag,
    .lnk_rx_rsp_valid(lnk_rx_rsp_valid | poke),
    .lnk_rx_rsp_opcode,
    .lnk_rx_rsp_tag,
    .lnk_rx_dat_valid(lnk_rx_dat_valid | poke),
    .lnk_rx_dat_tag,
    .lnk_rx_dat_data,
    .lnk_rx_dat_poison,
    .lnk_rx_req_credit,
    .lnk_rx_rsp_credit,
    .lnk_rx_dat_credit,
    .lnk_tx_req_valid,
    .lnk_tx_req_opcode,
    .lnk_tx_req_addr,
    .lnk_tx_req_tag,
    .lnk_tx_rsp_valid,
    .lnk_tx_rsp_opcode,
    .lnk_tx_rsp_tag,
    .lnk_tx_dat_valid,
    .lnk_tx_dat_tag,
    .lnk_tx_dat_data,
    .lnk_tx_dat_poison,
    .lnk_tx_req_credit,
    .lnk_tx_rsp_credit,
    .lnk_tx_dat_credit,
    .nic_tx_valid,
    .nic_tx_ready,
    .nic_tx_channel,
    .nic_tx_data,
    .nic_tx_poison,
    .nic_rx_valid,
    .nic_rx_ready,
    .nic_rx_channel,
    .nic_rx_data,
    .nic_rx_credit_valid,
    .nic_rx_credit_channel,
    .ahb_hsel,
    .ahb_haddr,
    .ahb_htrans,
    .ahb_hwrite,
    .ahb_hsize,
    .ahb_hburst,
    .ahb_hprot,
    .ahb_hmastlock,
    .ahb_hready,
    .ahb_hwdata,
    .ahb_hreadyout,
    .ahb_hresp,
    .ahb_hrdata,
    .ahb_irq
  );

  acton_host host (
    .clk,
    .rst_n,
    .lnk_rx_req_valid,
    .lnk_rx_req_opcode,
    .lnk_rx_req_addr,
    .lnk_rx_req_tag,
    .lnk_rx_rsp_valid,
    .lnk_rx_rsp_opcode,
    .lnk_rx_rsp_tag,
    .lnk_rx_dat_valid,
    .lnk_rx_dat_tag,
    .lnk_rx_dat_data,
    .lnk_rx_dat_poison,
    .lnk_rx_req_credit,
    .lnk_rx_rsp_credit,
    .lnk_rx_dat_credit,
    .lnk_tx_req_valid,
    .lnk_tx_req_opcode,
    .lnk_tx_req_addr,
    .lnk_tx_req_tag,
    .lnk_tx_rsp_valid,
    .lnk_tx_rsp_opcode,
    .lnk_tx_rsp_tag,
    .lnk_tx_dat_valid,
    .lnk_tx_dat_tag,
    .lnk_tx_dat_data,
    .lnk_tx_dat_poison,
    .lnk_tx_req_credit,
    .lnk_tx_rsp_credit,
    .lnk_tx_dat_credit
  );

  acton_nic nic (
    .clk,
    .rst_n,
    .nic_tx_valid,
    .nic_tx_ready,
    .nic_tx_channel,
    .nic_tx_data,
    .nic_tx_poison,
    .nic_rx_valid,
    .nic_rx_ready,
    .nic_rx_channel,
    .nic_rx_data,
    .nic_rx_credit_valid,
    .nic_rx_credit_channel
  );

  acton_ahb_master ahb (
    .hclk,
    .hresetn(ahb_hresetn),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hburst(ahb_hburst),
    .hprot(ahb_hprot),
    .hmastlock(ahb_hmastlock),
    .hwdata(ahb_hwdata),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .hrdata(ahb_hrdata)
  );

  // Generate the core and fabric clocks
  initial begin
    clk = 0;
    hclk = 0;
    clock_run = 1;
    shift_clk = '0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    fork
      forever begin
        #(period_ns / 2.0);
        if (clock_run) begin
          clk = ~clk;
        end
      end
      // The fabric clock starts at an odd phase to stay asynchronous
      begin
        #0.37;
        forever begin
          #1.25;
          if (clock_run) begin
            hclk = ~hclk;
          end
        end
      end
    join_none
  end

  // Leave scan_out unjudged
  // The chains are stitched in the layout, so scan_out is low in the RTL and
  // carries chain data in the netlists. The scan shift simulation of the
  // routed netlist checks the chains.

  // Outputs stay quiet in reset and in the sweep after it
  // The core is reset at the edge after the synchronizer samples rst_n low, so
  // the outputs are judged from the edge after that, also after a pulse of one
  // edge.
  int reset_low_cycles;
  longint unsigned reset_start;
  longint unsigned release_cycle;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_low_cycles == 0) begin
        reset_start = cycle;
      end
      reset_low_cycles++;
      release_cycle = cycle + 1;
    end else begin
      reset_low_cycles = 0;
    end
    if ((!rst_n && reset_low_cycles > 2) || (rst_n && cycle < release_cycle + 64 && cycle > reset_start + 1)) begin
      if (lnk_tx_req_valid || lnk_tx_rsp_valid || lnk_tx_dat_valid || lnk_rx_req_credit || lnk_rx_rsp_credit
          || lnk_rx_dat_credit || nic_tx_valid || nic_rx_ready || nic_rx_credit_valid) begin
        fail("engine output active in core reset or sweep");
      end
    end
  end

  // Fail on a stuck test
  initial begin
    longint unsigned limit;
    limit = WATCHDOG_CYCLES;
    wait (cycle >= limit);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, limit));
    $display("BENCH FAIL");
    $finish;
  end

  // Window of the H2N delivery watch
  // make bench binds tests/watch/acton_h2n_watch.sv into the design, which
  // reads these and judges the window. The sign-off bench runs without it.
  logic watch_window;
  int unsigned watch_cycles;
  int unsigned watch_rewrites;
  int unsigned watch_distance;

  function automatic string step_text(input command_t command);
    string text;
    logic [111:0] bits;
    text = "";
    bits = {command.b, command.c, command.d, command.e};
    for (int i = 13; i >= 0; i--) begin
      if (bits[8*i +: 8] != 8'h0) begin
        text = {text, string'(bits[8*i +: 8])};
      end
    end
    return text;
  endfunction

  function automatic expect_t make_expect(input logic [31:0] stamp, input logic [31:0] flags);
    expect_t item;
    item.stamp = stamp;
    item.poison = flags[0];
    item.flip = flags[1];
    item.flip_double = flags[2];
    item.flip_bit = flags[16:8];
    return item;
  endfunction

  task automatic clock_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Register access with its expected response
  task automatic register_access(input logic write, input logic [2:0] size, input logic [11:0] address,
                                 input logic [31:0] data, input logic expect_error, input logic fast,
                                 output logic [31:0] read_data, output logic error);
    int wait_states;
    logic completed;
    ahb.transfer(write, address, size, data, read_data, error, wait_states, completed);
    if (!completed) begin
      fail($sformatf("AHB %s of %03h did not complete", write ? "write" : "read", address));
      return;
    end
    if (error != expect_error) begin
      fail($sformatf("AHB %s of %03h size %0d answered %s, expected %s", write ? "write" : "read", address, size,
                     error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    end
    if (fast && wait_states > 2) begin
      fail($sformatf("AHB access to %03h took %0d wait states, expected an answer at once", address,
                     wait_states));
    end
    if (!error && size == 3'd2 && (address == REG_ID || address == REG_STATUS) && wait_states != 0) begin
      fail($sformatf("fabric register %03h took %0d wait states", address, wait_states));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    register_access(1, 3'd2, address, data, 0, 0, unused, error);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic error;
    register_access(0, 3'd2, address, 32'h0, 0, 0, data, error);
  endtask

  // Poll until the armed interrupt has reported every channel in the mask
  task automatic wait_armed(input logic [63:0] mask, input int timeout);
    longint unsigned deadline;
    logic [63:0] pending;
    deadline = cycle + timeout;
    pending = mask;
    while (pending != 0) begin
      logic [31:0] low;
      logic [31:0] high;
      logic [63:0] armed;
      int waited;
      waited = 0;
      while (!ahb_irq && waited < 400) begin
        @(posedge clk);
        waited++;
      end

      // Clear the interrupt before reading, so that a later event raises it again
      write_register(REG_IRQ_STATUS, 32'h1);
      read_register(REG_ARMED_LO, low);
      read_register(REG_ARMED_HI, high);
      armed = {high, low};
      for (int c = 0; c < 64; c++) begin
        if (armed[c]) begin
          if (!pending[c]) begin
            fail($sformatf("channel %0d reported armed unexpectedly", c));
          end else begin
            host.check_ring_owned(c);
          end
        end
      end
      pending &= ~armed;
      if (armed != 0) begin
        write_register(REG_ARMED_LO, low);
        write_register(REG_ARMED_HI, high);
      end
      if (cycle > deadline) begin
        fail($sformatf("channels %h never reported armed", pending));
        return;
      end
    end

    // Clear an interrupt that a reported channel raised after the last clear
    write_register(REG_IRQ_STATUS, 32'h1);
  endtask

  // Wait until traffic has drained and the engine has stayed silent
  task automatic wait_quiet(input logic allow_held, input logic deliveries, input int timeout);
    longint unsigned deadline;
    int silent;
    deadline = cycle + timeout;
    silent = 0;
    while (silent < 40) begin
      @(posedge clk);
      if (host.quiet(allow_held) && nic.quiet() && (!deliveries || nic.pending_h2n() == 0)
          && !lnk_tx_req_valid && !lnk_tx_rsp_valid && !lnk_tx_dat_valid && !(nic_tx_valid && nic_tx_ready)) begin
        silent++;
      end else begin
        silent = 0;
      end
      if (cycle > deadline) begin
        fail($sformatf("traffic did not drain: NIC quiet %0d, H2N messages pending %0d%s, host %s", nic.quiet(),
                       nic.pending_h2n(), nic.pending_text(), host.summary()));
        return;
      end
    end
  endtask

  task automatic configure_channel(input command_t command);
    logic [31:0] unused;
    logic error;
    int direction;
    int channel;
    direction = command.a[0];
    channel = command.b[5:0];
    write_register(REG_CHAN_SELECT, {23'd0, command.a[0], 2'd0, command.b[5:0]});

    // An enabled ring's credits can come before the write ends on the bus
    if (command.e[0] && !command.e[8]) begin
      ring_base[direction][channel] = command.c[7:0];
      ring_size[direction][channel] = command.d;
      ring_enabled[direction][channel] = 1;
      if (direction == N2H) begin
        nic.open_channel(channel);
      end
    end
    register_access(1, 3'd2, REG_CHAN_CONFIG, {15'd0, command.e[0], command.d[7:0] - 8'd1, command.c[7:0]},
                    command.e[8], 0, unused, error);
    if (error != command.e[8]) begin
      fail($sformatf("%s channel %0d base %0d size %0d enable %0d answered %s", direction == H2N ? "H2N" : "N2H",
                     channel, command.c[7:0], command.d, command.e[0], error ? "ERROR" : "OKAY"));
    end
    if (error || command.e[0]) begin
      return;
    end
    begin
      ring_enabled[direction][channel] = 0;
      if (direction == N2H) begin
        nic.close_channel(channel);
      end
    end
  endtask

  // Abandon a transfer with a fabric reset in its data phase
  task automatic abort_transfer(input command_t command);
    logic [31:0] unused;
    logic error;
    int wait_states;
    logic completed;
    fork
      ahb.transfer(command.a[0], command.b[11:0], 3'd2, command.e, unused, error, wait_states, completed);
    join_none
    wait (ahb.busy);
    @(posedge hclk);
    @(posedge hclk);
    while (ahb.data_cycles < int'(command.c)) begin
      @(posedge hclk);
    end
    #0.1;
    ahb.abort = 1;
    ahb_hresetn = 0;
    repeat (command.d) @(posedge hclk);
    #0.1;
    ahb_hresetn = 1;
    wait (!ahb.busy);
    ahb.abort = 0;
  endtask

  // Assert the core reset in the data phase of a core register read
  task automatic reset_during_access(input command_t command);
    logic [31:0] unused;
    logic error;
    int wait_states;
    logic completed;
    logic finished;
    finished = 0;
    completed = 0;
    error = 0;
    fork
      begin
        ahb.transfer(0, command.b[11:0], 3'd2, 32'h0, unused, error, wait_states, completed);
        finished = 1;
      end
    join_none
    wait (ahb.busy);
    while (ahb.data_cycles < int'(command.c) && !finished) begin
      @(posedge hclk);
    end
    if (finished) begin
      fail("core register read ended before the core reset could meet it");
      return;
    end
    #0.2;
    rst_n = 0;
    repeat (200) begin
      if (finished) begin
        break;
      end
      @(posedge hclk);
    end
    if (!finished || !completed) begin
      fail("core register read did not end after the core reset");
    end else if (!error) begin
      fail("core register read met by the core reset ended OKAY");
    end
  endtask

  // Compare a slot record with the grant that completed its slot
  task automatic check_record(input command_t command);
    logic [31:0] low;
    logic [31:0] high;
    logic [33:0] record;
    logic [33:0] line;
    int direction;
    int sequence_expected;
    int completion;
    logic [7:0] tag;
    logic retried;
    direction = command.a[0];
    line = slot_line(direction, command.b[7:0]);
    read_register(direction == H2N ? 12'h060 : 12'h064, low);
    read_register(12'h068, high);
    record = {direction == H2N ? high[1:0] : high[9:8], low};
    if (!host.completion_tag.exists(line)) begin
      fail($sformatf("no grant completed slot %0d", command.b[7:0]));
      return;
    end

    // Compare with the grant before the last one when the slot has been refilled since its delivery
    if (command.d[8]) begin
      if (!host.earlier_tag.exists(line)) begin
        fail($sformatf("slot %0d has no earlier grant", command.b[7:0]));
        return;
      end
      tag = host.earlier_tag[line];
      retried = host.earlier_retried[line];
    end else begin
      tag = host.completion_tag[line];
      retried = host.completion_retried[line];
    end

    // Number N2H records in the order of their GOs where Retry reorders them
    completion = int'(command.e[15:0]);
    if (command.e[31]) begin
      completion = host.publication_number[line] + 1;
    end

    // Completions count from one, and sequences from zero after the core reset
    sequence_expected = (completion - 1) & 16'hFFFF;
    if (int'(record[15:0]) != sequence_expected || record[23:16] != tag
        || record[29:24] != command.c[5:0] || record[30] != 1'b0
        || record[31] != retried || record[33:32] != command.d[1:0]) begin
      fail($sformatf("%s record %09h, expected sequence %0d tag %0d channel %0d retried %0d overrun %0d poison %0d",
                     direction == H2N ? "H2N" : "N2H", record, sequence_expected, tag,
                     command.c[5:0], retried, command.d[0], command.d[1]));
    end
  endtask

  // Shift random data with the functional clocks stopped
  task automatic run_shift(input int duration_ns);
    logic [31:0] pattern;
    clock_run = 0;
    scan_mode = 1;
    scan_en = 1;
    pattern = 32'h1357_9BDF;
    note($sformatf("shifting for %0d ns", duration_ns));
    fork
      for (int i = 0; i < 4; i++) begin
        automatic int group = i;
        fork
          begin
            #(2.5 * group);
            repeat (duration_ns / 10) begin
              shift_clk[group] = 1;
              #5.0;
              shift_clk[group] = 0;
              #5.0;
            end
          end
        join_none
      end
    join_none
    repeat (duration_ns / 10) begin
      #1.0;
      pattern = {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]};
      scan_in = pattern ^ {pattern[15:0], pattern[31:16]};
      #9.0;
    end
    #10.0;
    scan_en = 0;
    scan_mode = 0;
    note("shift done");
  endtask

  task automatic run_command(input command_t command);
    logic [31:0] data;
    logic error;
    case (command.op)
      OP_STEP: begin
        note($sformatf("step: %s", step_text(command)));
      end
      OP_WAIT: begin
        clock_cycles(command.c);
      end
      OP_WAIT_QUIET: begin
        wait_quiet(command.a[0], command.a[1], command.c);
      end
      OP_CORE_RESET: begin
        @(posedge clk);
        #(period_ns * 0.3);
        rst_n = command.a[0];
      end
      OP_FABRIC_RESET: begin
        @(posedge hclk);
        #0.1;
        ahb_hresetn = 0;
        repeat (command.c) @(posedge hclk);
        #0.1;
        ahb_hresetn = 1;
      end
      OP_WAIT_READY: begin
        longint unsigned deadline;
        deadline = cycle + command.c;
        data = 0;
        while (!data[0]) begin
          read_register(REG_STATUS, data);
          if (cycle > deadline) begin
            fail("core never reported ready");
            break;
          end
        end
      end
      OP_READ: begin
        register_access(0, command.a[2:0], command.b[11:0], 32'h0, command.e[0], command.e[1], data, error);
        if (!error && !command.e[0] && ((data ^ command.c) & command.d) != 0) begin
          fail($sformatf("register %03h read %08h, expected %08h under mask %08h", command.b[11:0], data,
                         command.c, command.d));
        end
      end
      OP_WRITE: begin
        register_access(1, command.a[2:0], command.b[11:0], command.c, command.e[0], command.e[1], data, error);
      end
      OP_READ_RANGE: begin
        logic [31:0] field;
        int shift;
        read_register(command.b[11:0], data);
        shift = 0;
        while (shift < 31 && !command.e[shift]) begin
          shift++;
        end
        field = (data & command.e) >> shift;
        if (field < command.c || field > command.d) begin
          fail($sformatf("register %03h field %08h is %0d, expected %0d to %0d", command.b[11:0], command.e,
                         field, command.c, command.d));
        end
      end
      OP_ABORT: begin
        abort_transfer(command);
      end
      OP_RESET_ACCESS: begin
        reset_during_access(command);
      end
      OP_WAIT_IRQ: begin
        longint unsigned deadline;
        deadline = cycle + command.c;
        while (ahb_irq != command.a[0]) begin
          @(posedge clk);
          if (cycle > deadline) begin
            fail($sformatf("ahb_irq never went to %0d", command.a[0]));
            break;
          end
        end
      end
      OP_CHECK_IRQ: begin
        if (ahb_irq != command.a[0]) begin
          fail($sformatf("ahb_irq is %0d, expected %0d", ahb_irq, command.a[0]));
        end
      end
      OP_WINDOWS: begin
        window_base[H2N] = {command.c[25:0], 8'h00};
        window_base[N2H] = {command.d[25:0], 8'h00};
        write_register(REG_H2N_BASE_LO, {window_base[H2N][31:8], 8'h00});
        write_register(REG_H2N_BASE_HI, {30'd0, window_base[H2N][33:32]});
        write_register(REG_N2H_BASE_LO, {window_base[N2H][31:8], 8'h00});
        write_register(REG_N2H_BASE_HI, {30'd0, window_base[N2H][33:32]});
      end
      OP_CHANNEL: begin
        configure_channel(command);
      end
      OP_WAIT_ARMED: begin
        wait_armed({command.d, command.c}, command.e);
      end
      OP_STORE: begin
        host.queue_snoop(host.make_snoop(slot_line(H2N, command.b[7:0]), SNOOP_STORE, SNP_INV, command.c,
                                         command.a == 8'hFF ? -1 : int'(command.a), command.e[0]));
      end
      OP_STREAM_H2N: begin
        host.start_stream(command.a[5:0], command.c, command.d, command.e);
      end
      OP_STREAM_N2H: begin
        nic.start_stream(command.a[5:0], command.c, command.d);
      end
      OP_RATE: begin
        host.set_h2n_rate(command.c);
        nic.set_n2h_rate(command.d);
      end
      OP_NIC_SEND: begin
        nic.send(command.a[5:0], command.c, command.e[0]);
      end
      OP_READ_SLOT: begin
        snoop_t snoop;
        snoop = host.make_snoop(slot_line(N2H, command.b[7:0]), SNOOP_READ, SNP_INV, 0,
                                command.a == 8'hFF ? -1 : int'(command.a), command.e[30]);
        snoop.has_expect = command.e[31];
        snoop.data_expect = make_expect(command.c, command.e);
        host.queue_snoop(snoop);
      end
      OP_SNOOP: begin
        host.queue_snoop(host.make_snoop({command.b[1:0], command.c}, SNOOP_RAW, command.a[1:0], 0,
                                         command.d == 32'hFF ? -1 : int'(command.d), command.e[0]));
      end
      OP_EXPECT_H2N: begin
        for (int i = 0; i < int'(command.d); i++) begin
          h2n_expect[command.a[5:0]][command.b + i] = make_expect(command.c + i, command.e);
        end
      end
      OP_EXPECT_N2H: begin
        for (int i = 0; i < int'(command.d); i++) begin
          n2h_expect[command.a[5:0]][command.b + i] = make_expect(command.c + i, command.e);
        end
      end
      OP_CONSUMER: begin
        host.set_consumer(command.a[0], command.c);
      end
      OP_HOST_DELAY: begin
        host.set_delay(command.c);
      end
      OP_HOST_HOLD: begin
        host.set_hold(command.a[0]);
      end
      OP_HOST_RELEASE: begin
        host.release_held(command.a[0], command.c == 0 ? 1 : int'(command.c));
      end
      OP_HOST_ANSWER: begin
        host.release_line(slot_line(command.a[0], command.b[7:0]));
      end
      OP_PLAN: begin
        host.add_plan(slot_line(command.a[0], command.b[7:0]), command.c[0], command.d, command.e, command.c[1]);
      end
      OP_RACE: begin
        snoop_t snoop;
        int expected;
        expected = command.c[27:24] == 4'hF ? -1 : int'(command.c[27:24]);
        snoop = host.make_snoop(slot_line(command.a[0], command.b[7:0]),
                                !command.c[17] ? SNOOP_RAW : command.a[0] ? SNOOP_READ : SNOOP_STORE,
                                command.e[1:0], command.d, expected, 0);
        host.add_race(slot_line(command.a[0], command.b[7:0]), command.c[16], int'($signed(command.c[15:0])),
                      snoop);
      end
      OP_CREDIT_STALL: begin
        host.set_stall(command.a[1:0], command.c[0]);
      end
      OP_TX_CREDITS: begin
        host.set_initial_credits(command.c, command.d, command.e);
      end
      OP_CHECK_ORDER: begin
        int previous;
        previous = -1;
        for (int i = 0; i < int'(command.d); i++) begin
          int position;
          position = host.last_request(slot_line(command.a[0], command.c[8*i +: 8]));
          if (position <= previous) begin
            fail($sformatf("request for slot %0d left out of order", command.c[8*i +: 8]));
          end
          previous = position;
        end
      end
      OP_CHECK_OWNED: begin
        int total;
        total = host.count_owned(command.a[0], command.b[7:0], command.c);
        if (total != int'(command.d)) begin
          fail($sformatf("engine owns %0d lines of slots %0d..%0d, expected %0d", total, command.b[7:0],
                         command.b[7:0] + command.c - 1, command.d));
        end
      end
      OP_MARK: begin
        host.mark_requests();
        run_last = -1;
      end
      OP_CHECK_RUN: begin
        int previous;
        previous = command.d[0] ? run_last : -1;
        for (int i = 0; i < int'(command.c); i++) begin
          int position;
          position = host.first_request(slot_line(command.a[0], command.b[7:0] + i));
          if (position < 0) begin
            fail($sformatf("no request for slot %0d since the mark", command.b[7:0] + i));
          end else if (position <= previous) begin
            fail($sformatf("request for slot %0d left out of age order", command.b[7:0] + i));
          end
          previous = position;
        end
        run_last = previous;
      end
      OP_RAW: begin
        host.queue_raw(command.a, command.b[1:0], command.c[7:0]);
      end
      OP_FORGET: begin
        h2n_expect[command.a[5:0]].delete();
      end
      OP_LINK_POKE: begin
        poke = command.a[0];
      end
      OP_NIC_READY: begin
        nic.set_ready(command.a, command.c);
      end
      OP_MEASURE: begin
        if (command.a[0]) begin
          measuring = 1;
          measure_start_ns = $realtime;
          nic.h2n_window_messages = 0;
          host.n2h_window_beats = 0;
        end else begin
          measuring = 0;
          measure_stop_ns = $realtime;
        end
      end
      OP_FIGURES: begin
        real window;
        window = measure_stop_ns - measure_start_ns;
        if (window <= 0.0) begin
          fail("no measurement window");
        end else begin
          $display("FIGURE h2n_bytes_per_ns %0.2f", 64.0 * nic.h2n_window_messages / window);
          $display("FIGURE n2h_bytes_per_ns %0.2f", 64.0 * host.n2h_window_beats / window);
        end
      end
      OP_LATENCY: begin
        if (host.latency_samples == 0) begin
          fail("no uncontended snoop was measured");
        end
        note($sformatf("%0d uncontended snoops measured", host.latency_samples));
        $display("FIGURE snoop_latency_cycles %0d", host.max_latency);
      end
      OP_CHECK_CREDITS: begin
        host.check_credits_home();
        nic.check_grants();
      end
      OP_CHECK_RELEASED: begin
        if (nic.released[command.a[5:0]] != int'(command.c)) begin
          fail($sformatf("channel %0d returned %0d N2H credits, expected %0d", command.a[5:0],
                         nic.released[command.a[5:0]], command.c));
        end
      end
      OP_SHIFT: begin
        run_shift(command.c);
      end
      OP_CHECK_RECORD: begin
        check_record(command);
      end
      OP_WATCH_DEFERRED: begin
        if (command.a[0]) begin
          watch_window = 1'b1;
        end else begin
          watch_cycles = command.c;
          watch_rewrites = command.d;
          watch_distance = command.e;
          @(posedge clk);
          watch_window = 1'b0;
          @(posedge clk);
        end
      end
      default: begin
        fail($sformatf("unknown command %02h", command.op));
      end
    endcase
  endtask

  // Run the test script
  initial begin
    int position;
    rst_n = 0;
    ahb_hresetn = 0;
    reset_low_cycles = 0;
    reset_start = 0;
    release_cycle = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
    poke = 0;
    measuring = 0;
    measure_start_ns = 0.0;
    measure_stop_ns = 0.0;
    errors = 0;
    cycle = 0;
    watch_window = 1'b0;
    run_last = -1;
    window_base[H2N] = '0;
    window_base[N2H] = '0;
    for (int i = 0; i < SCRIPT_WORDS; i++) begin
      script[i] = '0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $readmemh($sformatf("tests/cases/%s.hex", test_name), script);
    if (script[0].op == OP_END) begin
      fail($sformatf("no script for test %s", test_name));
    end
    note($sformatf("test %s at %0.3f ns", test_name, period_ns));

    // Reset both domains
    repeat (20) @(posedge clk);
    @(posedge hclk);
    #0.1;
    ahb_hresetn = 1;
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1;

    position = 0;
    while (position < SCRIPT_WORDS && script[position].op != OP_END) begin
      run_command(script[position]);
      position++;
    end

    for (int c = 0; c < 64; c++) begin
      if (h2n_expect[c].size() != 0) begin
        fail($sformatf("%0d expected H2N messages of channel %0d never arrived", h2n_expect[c].size(), c));
      end
      if (n2h_expect[c].size() != 0) begin
        fail($sformatf("%0d expected N2H messages of channel %0d were never read", n2h_expect[c].size(), c));
      end
    end
    if (errors == 0) begin
      note($sformatf("test %s done after %0d cycles", test_name, cycle));
      $display("BENCH PASS");
    end else begin
      note($sformatf("test %s found %0d errors", test_name, errors));
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
