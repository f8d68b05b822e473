// AHB-Lite register port, fabric side

module acton_regs_fabric (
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

  output logic        request,
  output logic [4:0]  request_index,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge_sync,
  input  logic [31:0] response_rdata,
  input  logic        response_error,
  input  logic        core_ready_sync
);

  localparam logic [31:0] ID_VALUE = 32'h4D43_4501;

  // Wait this long for the acknowledge to stay low after a fabric reset. A request that
  // the reset dropped can still be acknowledged for a few core cycles, and that pulse
  // takes up to five fabric cycles to arrive.
  localparam logic [2:0] GUARD_CYCLES = 3'd6;

  typedef enum logic [1:0] {
    RECOVER,
    IDLE,
    BUSY,
    DRAIN
  } handshake_t;

  handshake_t  handshake;
  logic [2:0]  guard_count;

  logic        accept;
  logic [9:0]  word;
  logic        fabric_register;
  logic        core_register;
  logic        bad_access;

  logic        core_pending;
  logic [4:0]  pending_index;
  logic        pending_write;

  logic        start;
  logic        finish;
  logic        abort;
  logic        unused_inputs;

  // Ignore burst, protection and lock, and read SEQ as NONSEQ, as every access is one word
  assign unused_inputs = &{1'b0, ahb_htrans[0], ahb_hburst, ahb_hprot, ahb_hmastlock};

  // Decode the address phase
  assign accept = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign word = ahb_haddr[11:2];

  always_comb begin
    fabric_register = 1'b0;
    core_register = 1'b0;
    case (word)
      10'h000,
      10'h001: fabric_register = 1'b1;
      10'h004,
      10'h005,
      10'h006,
      10'h007,
      10'h008,
      10'h009,
      10'h00C,
      10'h00D,
      10'h00E,
      10'h00F,
      10'h010,
      10'h011,
      10'h012,
      10'h013,
      10'h014,
      10'h018,
      10'h019,
      10'h01A: core_register = 1'b1;
      default: ;
    endcase
  end

  assign bad_access = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00) | ~(fabric_register | core_register);

  // Start, finish or abort. A core reset under a request ends it with ERROR at once.
  assign start = core_pending & (handshake == IDLE) & core_ready_sync;
  assign finish = (handshake == BUSY) & acknowledge_sync;
  assign abort = (handshake == BUSY) & ~acknowledge_sync & ~core_ready_sync;

  // Answer the data phase
  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      core_pending <= 1'b0;
    end else if (ahb_hresp && !ahb_hreadyout) begin
      ahb_hreadyout <= 1'b1;
    end else if (ahb_hreadyout) begin
      ahb_hresp <= 1'b0;
      if (accept && bad_access) begin
        ahb_hreadyout <= 1'b0;
        ahb_hresp <= 1'b1;
      end else if (accept && core_register) begin
        if (handshake == IDLE && !core_ready_sync) begin
          ahb_hreadyout <= 1'b0;
          ahb_hresp <= 1'b1;
        end else begin
          ahb_hreadyout <= 1'b0;
          core_pending <= 1'b1;
        end
      end
    end else if (core_pending) begin
      if (handshake == IDLE) begin
        core_pending <= 1'b0;
        ahb_hresp <= ~core_ready_sync;
      end
    end else if (finish) begin
      ahb_hresp <= response_error;
      ahb_hreadyout <= ~response_error;
    end else if (abort) begin
      ahb_hresp <= 1'b1;
    end
  end

  // Read fabric registers at once, and keep the last read value otherwise
  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      ahb_hrdata <= 32'd0;
    end else if (ahb_hreadyout && accept && fabric_register && !bad_access && !ahb_hwrite) begin
      ahb_hrdata <= word[0] ? {31'd0, core_ready_sync} : ID_VALUE;
    end else if (!ahb_hreadyout && finish && !request_write && !response_error) begin
      ahb_hrdata <= response_rdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (ahb_hreadyout && accept) begin
      pending_index <= word[4:0];
      pending_write <= ahb_hwrite;
    end
  end

  // Run the four-phase handshake
  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      handshake <= RECOVER;
      guard_count <= GUARD_CYCLES;
      request <= 1'b0;
    end else begin
      case (handshake)
        RECOVER: begin
          if (acknowledge_sync) begin
            guard_count <= GUARD_CYCLES;
          end else if (guard_count == 3'd0) begin
            handshake <= IDLE;
          end else begin
            guard_count <= guard_count - 3'd1;
          end
        end
        IDLE: begin
          if (start) begin
            request <= 1'b1;
            handshake <= BUSY;
          end
        end
        BUSY: begin
          if (finish || abort) begin
            request <= 1'b0;
            handshake <= DRAIN;
          end
        end
        DRAIN: begin
          if (!acknowledge_sync) begin
            handshake <= IDLE;
          end
        end
        default: handshake <= RECOVER;
      endcase
    end
  end

  // Load the request fields
  always_ff @(posedge hclk) begin
    if (start) begin
      request_index <= pending_index;
      request_write <= pending_write;
      request_wdata <= ahb_hwdata;
    end
  end

endmodule
