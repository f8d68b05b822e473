// Macro port with write queue

module acton_sram_port #(
  parameter int ADDR_WIDTH = 8,
  parameter int DATA_WIDTH = 34
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  read_valid,
  output logic                  read_ready,
  input  logic [ADDR_WIDTH-1:0] read_addr,
  output logic [DATA_WIDTH-1:0] read_data,

  input  logic                  write_valid,
  input  logic [ADDR_WIDTH-1:0] write_addr,
  input  logic [DATA_WIDTH-1:0] write_data,

  output logic                  macro_ce,
  output logic                  macro_we,
  output logic [ADDR_WIDTH-1:0] macro_addr,
  output logic [DATA_WIDTH-1:0] macro_wdata,
  input  logic [DATA_WIDTH-1:0] macro_rdata
);

  logic                  queue_valid [2];
  logic [ADDR_WIDTH-1:0] queue_addr [2];
  logic [DATA_WIDTH-1:0] queue_data [2];

  logic                  queue_full;
  logic                  drain;
  logic                  direct_write;
  logic                  read_taken;
  logic                  push;
  logic                  hit_old;
  logic                  hit_new;
  logic                  hit_now;
  logic                  bypass_hit;
  logic [DATA_WIDTH-1:0] bypass_data;

  // Choose the port access
  assign queue_full = queue_valid[0] & queue_valid[1];
  assign read_ready = !(queue_full & write_valid);
  assign read_taken = read_valid & read_ready;
  assign drain = queue_valid[0] & !read_taken;
  assign direct_write = write_valid & !read_taken & !queue_valid[0];
  assign push = write_valid & !direct_write;

  // Drive the macro
  always_comb begin
    macro_ce = read_taken | drain | direct_write;
    macro_we = !read_taken & (drain | direct_write);
    if (read_taken) begin
      macro_addr = read_addr;
    end else if (drain) begin
      macro_addr = queue_addr[0];
    end else begin
      macro_addr = write_addr;
    end
    if (drain) begin
      macro_wdata = queue_data[0];
    end else begin
      macro_wdata = write_data;
    end
  end

  // Shift and fill the queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid[0] <= 1'b0;
      queue_valid[1] <= 1'b0;
    end else begin
      if (drain) begin
        queue_valid[0] <= queue_valid[1] | push;
        queue_valid[1] <= push & queue_valid[1];
      end else begin
        queue_valid[0] <= queue_valid[0] | push;
        queue_valid[1] <= queue_valid[1] | (push & queue_valid[0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain) begin
      queue_addr[0] <= queue_valid[1] ? queue_addr[1] : write_addr;
      queue_data[0] <= queue_valid[1] ? queue_data[1] : write_data;
      queue_addr[1] <= write_addr;
      queue_data[1] <= write_data;
    end else if (push) begin
      if (queue_valid[0]) begin
        queue_addr[1] <= write_addr;
        queue_data[1] <= write_data;
      end else begin
        queue_addr[0] <= write_addr;
        queue_data[0] <= write_data;
      end
    end
  end

  // Bypass queued writes, newest first
  // A write in the same cycle as the read counts as older than the read.
  assign hit_old = queue_valid[0] & (queue_addr[0] == read_addr);
  assign hit_new = queue_valid[1] & (queue_addr[1] == read_addr);
  assign hit_now = write_valid & (write_addr == read_addr);

  // Capture the macro output beside its pins, then pick the bypass
  // Read data is valid two cycles after the read is taken.
  logic                  issued_hit;
  logic [DATA_WIDTH-1:0] issued_data;
  logic                  issued_read;
  logic [DATA_WIDTH-1:0] captured;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_hit <= 1'b0;
      issued_read <= 1'b0;
      bypass_hit <= 1'b0;
    end else begin
      issued_hit <= read_taken & (hit_old | hit_new | hit_now);
      issued_read <= read_taken;
      bypass_hit <= issued_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (read_taken) begin
      if (hit_now) begin
        issued_data <= write_data;
      end else if (hit_new) begin
        issued_data <= queue_data[1];
      end else begin
        issued_data <= queue_data[0];
      end
    end
    if (issued_read) begin
      captured <= macro_rdata;
      bypass_data <= issued_data;
    end
  end

  assign read_data = bypass_hit ? bypass_data : captured;

endmodule
