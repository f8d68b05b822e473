// Register file, core side

module acton_regs_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_ready,

  input  logic        request_sync,
  input  logic [4:0]  request_index,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] response_rdata,
  output logic        response_error,
  output logic        core_ready_level,
  output logic        irq_level,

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

  // Register word indexes
  localparam logic [4:0] H2N_BASE_LO       = 5'h04;
  localparam logic [4:0] H2N_BASE_HI       = 5'h05;
  localparam logic [4:0] N2H_BASE_LO       = 5'h06;
  localparam logic [4:0] N2H_BASE_HI       = 5'h07;
  localparam logic [4:0] CHAN_SELECT       = 5'h08;
  localparam logic [4:0] CHAN_CONFIG       = 5'h09;
  localparam logic [4:0] IRQ_STATUS        = 5'h0C;
  localparam logic [4:0] IRQ_ENABLE        = 5'h0D;
  localparam logic [4:0] ARMED_LO          = 5'h0E;
  localparam logic [4:0] ARMED_HI          = 5'h0F;
  localparam logic [4:0] ERR_PROTOCOL      = 5'h10;
  localparam logic [4:0] ERR_OVERRUN       = 5'h11;
  localparam logic [4:0] ECC_CORRECTED     = 5'h12;
  localparam logic [4:0] ECC_UNCORRECTABLE = 5'h13;
  localparam logic [4:0] ECC_INJECT        = 5'h14;
  localparam logic [4:0] RECORD_H2N        = 5'h18;
  localparam logic [4:0] RECORD_N2H        = 5'h19;
  localparam logic [4:0] RECORD_HI         = 5'h1A;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    TABLE_WAIT,
    ACK
  } access_t;

  access_t     access;
  logic        dropped;
  logic [4:0]  access_index;
  logic        access_write;
  logic [31:0] access_wdata;
  logic        finish;
  logic [31:0] finish_rdata;
  logic        finish_error;

  logic        register_write;
  logic [31:0] write_mask;
  logic [31:0] read_value;

  logic [33:8] h2n_base;
  logic [33:8] n2h_base;
  logic        select_direction;
  logic [5:0]  select_channel;
  logic [4:0]  irq_status;
  logic [4:0]  irq_enable;
  logic [4:0]  irq_set;
  logic [63:0] armed_channels;
  logic [63:0] armed_set;
  logic [15:0] protocol_count;
  logic [15:0] overrun_count;
  logic [15:0] corrected_count [2];
  logic [15:0] uncorrectable_count [2];
  logic [2:0]  protocol_increment;
  logic        inject_armed;
  logic        inject_direction;
  logic [33:0] record_h2n_held;
  logic [33:0] record_n2h_held;

  // Sequence one access. It ends without an acknowledge when the request fell during
  // the access, because a fabric reset has dropped that transfer.
  assign finish = (access == EXECUTE && access_index != CHAN_CONFIG) || (access == TABLE_WAIT && chan_ack);
  assign finish_rdata = (access == TABLE_WAIT) ? {4'd0, chan_rdata} : read_value;
  assign finish_error = (access == TABLE_WAIT) & chan_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access <= IDLE;
      dropped <= 1'b0;
      acknowledge <= 1'b0;
      chan_req <= 1'b0;
    end else begin
      chan_req <= 1'b0;
      case (access)
        IDLE: begin
          dropped <= 1'b0;
          if (request_sync && core_ready) begin
            access <= EXECUTE;
          end
        end
        EXECUTE,
        TABLE_WAIT: begin
          if (!request_sync) begin
            dropped <= 1'b1;
          end
          if (access == EXECUTE && access_index == CHAN_CONFIG) begin
            chan_req <= 1'b1;
            access <= TABLE_WAIT;
          end else if (finish && (dropped || !request_sync)) begin
            access <= IDLE;
          end else if (finish) begin
            acknowledge <= 1'b1;
            access <= ACK;
          end
        end
        ACK: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            access <= IDLE;
          end
        end
        default: access <= IDLE;
      endcase
    end
  end

  // Copy the request, because after a fabric reset its fields can change under a running access
  always_ff @(posedge clk) begin
    if (access == IDLE && request_sync) begin
      access_index <= request_index;
      access_write <= request_write;
      access_wdata <= request_wdata;
    end
  end

  // Hold the response
  always_ff @(posedge clk) begin
    if (finish && !dropped && request_sync) begin
      response_rdata <= finish_rdata;
      response_error <= finish_error;
    end
  end

  // Drive the channel-table port
  assign chan_write = access_write;
  assign chan_direction = select_direction;
  assign chan_channel = select_channel;
  assign chan_wdata = {11'd0, access_wdata[16:0]};

  // Write the registers
  assign register_write = (access == EXECUTE) & access_write;
  assign write_mask = register_write ? access_wdata : 32'd0;

  // Clock the configuration registers only on a register write
  logic config_clk;
  logic config_enable;

  assign config_enable = register_write | !rst_n;

  acton_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      h2n_base <= '0;
      n2h_base <= '0;
      select_direction <= 1'b0;
      select_channel <= 6'd0;
      irq_enable <= 5'd0;
    end else if (register_write) begin
      case (access_index)
        H2N_BASE_LO: h2n_base[31:8] <= access_wdata[31:8];
        H2N_BASE_HI: h2n_base[33:32] <= access_wdata[1:0];
        N2H_BASE_LO: n2h_base[31:8] <= access_wdata[31:8];
        N2H_BASE_HI: n2h_base[33:32] <= access_wdata[1:0];
        CHAN_SELECT: begin
          select_channel <= access_wdata[5:0];
          select_direction <= access_wdata[8];
        end
        IRQ_ENABLE: irq_enable <= access_wdata[4:0];
        default: ;
      endcase
    end
  end

  assign h2n_window_base = {h2n_base, 8'd0};
  assign n2h_window_base = {n2h_base, 8'd0};

  // Let an event win over a clear in the same cycle
  assign irq_set = {|ecc_uncorrectable, |ecc_corrected, overrun, |protocol_error, armed_valid};

  always_comb begin
    armed_set = 64'd0;
    armed_set[armed_channel] = armed_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= 5'd0;
      irq_level <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~((access_index == IRQ_STATUS) ? write_mask[4:0] : 5'd0)) | irq_set;
      irq_level <= |(irq_status & irq_enable);
    end
  end

  // Clock the armed bits only when one is set or cleared
  logic armed_clk;
  logic armed_enable;

  assign armed_enable = armed_valid | register_write | !rst_n;

  acton_clock_gate u_armed_gate (
    .clk         (clk),
    .enable      (armed_enable),
    .test_enable (scan_en),
    .gated_clk   (armed_clk)
  );

  always_ff @(posedge armed_clk) begin
    if (!rst_n) begin
      armed_channels <= 64'd0;
    end else begin
      armed_channels[31:0] <= (armed_channels[31:0] & ~((access_index == ARMED_LO) ? write_mask : 32'd0)) | armed_set[31:0];
      armed_channels[63:32] <= (armed_channels[63:32] & ~((access_index == ARMED_HI) ? write_mask : 32'd0)) | armed_set[63:32];
    end
  end

  // Count errors
  assign protocol_increment = 3'(protocol_error[0]) + 3'(protocol_error[1]) + 3'(protocol_error[2]) + 3'(protocol_error[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      protocol_count <= 16'd0;
      overrun_count <= 16'd0;
      for (int direction = 0; direction < 2; direction++) begin
        corrected_count[direction] <= 16'd0;
        uncorrectable_count[direction] <= 16'd0;
      end
    end else begin
      if (17'(protocol_count) + 17'(protocol_increment) > 17'hFFFF) begin
        protocol_count <= 16'hFFFF;
      end else begin
        protocol_count <= protocol_count + 16'(protocol_increment);
      end
      if (overrun && overrun_count != 16'hFFFF) begin
        overrun_count <= overrun_count + 16'd1;
      end
      for (int direction = 0; direction < 2; direction++) begin
        if (ecc_corrected[direction] && corrected_count[direction] != 16'hFFFF) begin
          corrected_count[direction] <= corrected_count[direction] + 16'd1;
        end
        if (ecc_uncorrectable[direction] && uncorrectable_count[direction] != 16'hFFFF) begin
          uncorrectable_count[direction] <= uncorrectable_count[direction] + 16'd1;
        end
      end
    end
  end

  // Arm the ECC flip
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_armed <= 1'b0;
      inject_direction <= 1'b0;
      inject_double <= 1'b0;
      inject_bit <= 9'd0;
    end else if (register_write && access_index == ECC_INJECT) begin
      inject_armed <= access_wdata[31];
      inject_direction <= access_wdata[10];
      inject_double <= access_wdata[9];
      inject_bit <= access_wdata[8:0];
    end else if (|inject_taken) begin
      inject_armed <= 1'b0;
    end
  end

  assign inject_valid = {inject_armed & inject_direction, inject_armed & ~inject_direction};

  // Keep the last records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_h2n_held <= 34'd0;
      record_n2h_held <= 34'd0;
    end else begin
      if (record_h2n_valid) begin
        record_h2n_held <= record_h2n;
      end
      if (record_n2h_valid) begin
        record_n2h_held <= record_n2h;
      end
    end
  end

  // Select the read value
  always_comb begin
    case (access_index)
      H2N_BASE_LO:       read_value = {h2n_base[31:8], 8'd0};
      H2N_BASE_HI:       read_value = {30'd0, h2n_base[33:32]};
      N2H_BASE_LO:       read_value = {n2h_base[31:8], 8'd0};
      N2H_BASE_HI:       read_value = {30'd0, n2h_base[33:32]};
      CHAN_SELECT:       read_value = {23'd0, select_direction, 2'd0, select_channel};
      IRQ_STATUS:        read_value = {27'd0, irq_status};
      IRQ_ENABLE:        read_value = {27'd0, irq_enable};
      ARMED_LO:          read_value = armed_channels[31:0];
      ARMED_HI:          read_value = armed_channels[63:32];
      ERR_PROTOCOL:      read_value = {16'd0, protocol_count};
      ERR_OVERRUN:       read_value = {16'd0, overrun_count};
      ECC_CORRECTED:     read_value = {corrected_count[1], corrected_count[0]};
      ECC_UNCORRECTABLE: read_value = {uncorrectable_count[1], uncorrectable_count[0]};
      ECC_INJECT:        read_value = {inject_armed, 20'd0, inject_direction, inject_double, inject_bit};
      RECORD_H2N:        read_value = record_h2n_held[31:0];
      RECORD_N2H:        read_value = record_n2h_held[31:0];
      RECORD_HI:         read_value = {22'd0, record_n2h_held[33:32], 6'd0, record_h2n_held[33:32]};
      default:           read_value = 32'd0;
    endcase
  end

  // Register core ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready_level <= 1'b0;
    end else begin
      core_ready_level <= core_ready;
    end
  end

endmodule
