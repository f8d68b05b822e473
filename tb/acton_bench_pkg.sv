// ACTON-MCE testbench package
`timescale 1ns/1ps

package acton_bench_pkg;

  // Link and register codes
  localparam logic [1:0] SNP_INV = 2'd0;
  localparam logic [1:0] RSP_GO = 2'd0;
  localparam logic [1:0] RSP_RETRY = 2'd1;
  localparam logic [1:0] REQ_RDOWN = 2'd0;
  localparam logic [1:0] REQ_ITOM = 2'd1;
  localparam logic [1:0] REQ_EVICT = 2'd2;
  localparam logic [1:0] RSP_I = 2'd0;
  localparam logic [1:0] RSP_I_FWD_M = 2'd1;

  localparam int H2N = 0;
  localparam int N2H = 1;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_H2N_BASE_LO = 12'h010;
  localparam logic [11:0] REG_H2N_BASE_HI = 12'h014;
  localparam logic [11:0] REG_N2H_BASE_LO = 12'h018;
  localparam logic [11:0] REG_N2H_BASE_HI = 12'h01C;
  localparam logic [11:0] REG_CHAN_SELECT = 12'h020;
  localparam logic [11:0] REG_CHAN_CONFIG = 12'h024;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h030;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h034;
  localparam logic [11:0] REG_ARMED_LO = 12'h038;
  localparam logic [11:0] REG_ARMED_HI = 12'h03C;

  // Receive buffers of the engine, as specified
  localparam int RX_REQ_CREDITS = 8;
  localparam int RX_RSP_CREDITS = 8;
  localparam int RX_DAT_CREDITS = 4;

  localparam int SNOOP_LATENCY = 5;
  localparam int RETRY_BACKOFF = 16;

  // Command word fields
  typedef struct packed {
    logic [7:0] op;
    logic [7:0] a;
    logic [15:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] e;
  } command_t;

  // Expected message: stamp, poison and an optional flipped bit pair
  typedef struct packed {
    logic [31:0] stamp;
    logic poison;
    logic flip;
    logic flip_double;
    logic [8:0] flip_bit;
  } expect_t;

  // Snoop kinds: a producer store, a consumer read, or a bare snoop
  localparam int SNOOP_STORE = 0;
  localparam int SNOOP_READ = 1;
  localparam int SNOOP_RAW = 2;

  typedef struct {
    longint unsigned drive;
    logic precise;
    logic [33:0] line;
    logic [1:0] opcode;
    int kind;
    logic [31:0] stamp;
    int expect_response;
    logic has_expect;
    expect_t data_expect;
    logic measure;
    int channel;
    int index;
  } snoop_t;

  // Shared state of the models
  int unsigned errors;
  longint unsigned cycle;
  logic [33:0] window_base [2];
  logic [7:0] ring_base [2][64];
  int unsigned ring_size [2][64];
  logic ring_enabled [2][64];
  int unsigned h2n_delivered [64];
  expect_t h2n_expect [64][int unsigned];
  expect_t n2h_expect [64][int unsigned];
  logic n2h_slot_busy [256];
  int unsigned n2h_slot_channel [256];
  int unsigned n2h_slot_index [256];
  longint unsigned n2h_read_cycle [64][int unsigned];
  real measure_start_ns;
  real measure_stop_ns;
  logic measuring;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  // Expand a stamp into a line, eight splitmix64 words
  function automatic logic [63:0] mix_word(input logic [31:0] stamp, input int word);
    logic [63:0] z;
    z = {29'd0, stamp, word[2:0]} + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [511:0] line_data(input logic [31:0] stamp);
    logic [511:0] data;
    for (int w = 0; w < 8; w++) begin
      data[64*w +: 64] = mix_word(stamp, w);
    end
    return data;
  endfunction

  function automatic logic [511:0] expected_data(input expect_t item);
    logic [511:0] data;
    data = line_data(item.stamp);
    if (item.flip) begin
      data[item.flip_bit] = ~data[item.flip_bit];
      if (item.flip_double) begin
        data[item.flip_bit ^ 9'd1] = ~data[item.flip_bit ^ 9'd1];
      end
    end
    return data;
  endfunction

  // Initial content of a window line that no producer wrote
  function automatic logic [31:0] initial_stamp(input logic [33:0] line);
    return {1'b1, line[30:0]};
  endfunction

  function automatic logic [33:0] slot_line(input int direction, input int slot);
    return {window_base[direction][33:8], slot[7:0]};
  endfunction

  // Return the direction of a line, or -1 outside both windows
  function automatic int line_direction(input logic [33:0] line);
    if (line[33:8] == window_base[H2N][33:8]) begin
      return H2N;
    end
    if (line[33:8] == window_base[N2H][33:8]) begin
      return N2H;
    end
    return -1;
  endfunction

  function automatic int slot_channel(input int direction, input int slot);
    for (int c = 0; c < 64; c++) begin
      if (ring_enabled[direction][c] && slot >= ring_base[direction][c]
          && slot < ring_base[direction][c] + ring_size[direction][c]) begin
        return c;
      end
    end
    return -1;
  endfunction

  function automatic string expect_text(input expect_t item);
    return $sformatf("stamp %08h poison %0d flip %0d/%0d bit %0d", item.stamp, item.poison,
                     item.flip, item.flip_double, item.flip_bit);
  endfunction

endpackage
