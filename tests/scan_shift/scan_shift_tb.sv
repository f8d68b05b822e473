// Scan shift through every chain
`timescale 1ns/1ps

module scan_shift_tb;

  logic [3:0] shift_clk = '0;
  logic [31:0] scan_in = '0;
  wire [31:0] scan_out;

  acton_mce dut (
    .clk(1'b0),
    .hclk(1'b0),
    .rst_n(1'b1),
    .ahb_hresetn(1'b1),
    .shift_clk0(shift_clk[0]),
    .shift_clk1(shift_clk[1]),
    .shift_clk2(shift_clk[2]),
    .shift_clk3(shift_clk[3]),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Chain data and flop states from the chain description
  `include "scan_chains.svh"

  // Give each position a code, so that every two positions differ in some pattern
  localparam int CODE_BITS = $clog2(MAX_LENGTH + 64 * CHAINS + 1);
  localparam int PATTERNS = 2 * CODE_BITS;
  localparam int SHIFTS = (PATTERNS + 1) * MAX_LENGTH;

  logic entered [CHAINS][SHIFTS];
  int errors = 0;
  int checked = 0;

  function automatic logic wanted(int chain, int position, int pattern);
    logic [31:0] code = position + 64 * chain;
    wanted = code[pattern % CODE_BITS] ^ (pattern >= CODE_BITS);
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("scan shift: FAIL %s", text);
    end
  endfunction

  // Shift one group's chains through one pattern
  task automatic shift_group(int group, int pattern);
    #(2.5 * group);
    for (int cycle = 0; cycle < MAX_LENGTH; cycle++) begin
      int shift = pattern * MAX_LENGTH + cycle;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (GROUP[chain] == group) begin
          int position = MAX_LENGTH - cycle;
          logic bit_in = 1'b0;
          if (pattern < PATTERNS && position <= LENGTH[chain]) begin
            bit_in = wanted(chain, position, pattern) ^ INVERTED[chain][position - 1];
          end
          entered[chain][shift] = bit_in;
          scan_in[SCAN_IN[chain]] = bit_in;
        end
      end
      #2.5;
      shift_clk[group] = 1'b1;
      #5;
      shift_clk[group] = 1'b0;

      // Check each scan output against the bit that entered its chain's length ago
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (GROUP[chain] == group && shift - LENGTH[chain] + 1 >= 0) begin
          logic expected = entered[chain][shift - LENGTH[chain] + 1] ^ SCAN_OUT_INVERTED[chain];
          checked++;
          if (scan_out[SCAN_OUT[chain]] !== expected) begin
            fail($sformatf("chain %0d scan_out[%0d] after shift %0d is %b, expected %b",
                           chain, SCAN_OUT[chain], shift, scan_out[SCAN_OUT[chain]], expected));
          end
        end
      end
      #2.5;
    end
    #(7.5 - 2.5 * group);
  endtask

  // Check every flop against the loaded pattern
  task automatic check_flops(int pattern);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 1; position <= LENGTH[chain]; position++) begin
        checked++;
        if (state[chain][position - 1] !== wanted(chain, position, pattern)) begin
          fail($sformatf("chain %0d position %0d holds %b in pattern %0d, expected %b",
                         chain, position, state[chain][position - 1], pattern,
                         wanted(chain, position, pattern)));
        end
      end
    end
  endtask

  initial begin
    $display("scan shift: %0d chains of %0d flops at most, %0d patterns", CHAINS, MAX_LENGTH, PATTERNS);
    for (int pattern = 0; pattern <= PATTERNS; pattern++) begin
      fork
        shift_group(0, pattern);
        shift_group(1, pattern);
        shift_group(2, pattern);
        shift_group(3, pattern);
      join
      if (pattern < PATTERNS) begin
        check_flops(pattern);
        $display("scan shift: pattern %0d loaded, %0d errors so far", pattern, errors);
      end
    end
    if (errors) begin
      $display("scan shift: FAIL %0d of %0d checks", errors, checked);
      $fatal(1);
    end
    $display("scan shift: PASS %0d checks", checked);
    $finish;
  end

endmodule
