// Link request credit proof harness

module harness (
  input logic         clk,
  input logic         rst_n,
  input logic         core_ready,

  input logic         lnk_rx_req_valid,
  input logic [1:0]   lnk_rx_req_opcode,
  input logic [33:0]  lnk_rx_req_addr,
  input logic [7:0]   lnk_rx_req_tag,
  input logic         lnk_rx_rsp_valid,
  input logic [1:0]   lnk_rx_rsp_opcode,
  input logic [7:0]   lnk_rx_rsp_tag,
  input logic         lnk_rx_dat_valid,
  input logic [7:0]   lnk_rx_dat_tag,
  input logic         lnk_rx_dat_poison,
  input logic         lnk_tx_req_credit,
  input logic         lnk_tx_rsp_credit,
  input logic         lnk_tx_dat_credit,

  input logic         req_valid,
  input logic [1:0]   req_opcode,
  input logic [33:0]  req_addr,
  input logic [7:0]   req_tag,
  input logic         rsp0_valid,
  input logic         rsp0_forward,
  input logic         rsp1_valid,
  input logic         rsp1_forward,
  input logic         tx_dat_valid,
  input logic         tx_dat_poison
);

  localparam int REQ_CREDITS = 8;
  localparam int RSP_QUEUE_DEPTH = REQ_CREDITS + 2;
  localparam int DAT_BUFFER_DEPTH = 4;

  localparam int REQ = 0;
  localparam int RSP = 1;

  localparam logic [1:0] RSP_I = 2'd0;
  localparam logic [1:0] RSP_I_FWD = 2'd1;

  logic lnk_rx_req_credit;
  logic lnk_tx_rsp_valid;
  logic [1:0] lnk_tx_rsp_opcode;
  logic lnk_tx_dat_valid;
  logic snoop_valid;
  logic tx_dat_ready;

  // Tie off the tags and data, which no credit depends on
  acton_link_port u_link (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .core_ready        (core_ready),
    .lnk_rx_req_valid  (lnk_rx_req_valid),
    .lnk_rx_req_opcode (lnk_rx_req_opcode),
    .lnk_rx_req_addr   (lnk_rx_req_addr),
    .lnk_rx_req_tag    (lnk_rx_req_tag),
    .lnk_rx_rsp_valid  (lnk_rx_rsp_valid),
    .lnk_rx_rsp_opcode (lnk_rx_rsp_opcode),
    .lnk_rx_rsp_tag    (lnk_rx_rsp_tag),
    .lnk_rx_dat_valid  (lnk_rx_dat_valid),
    .lnk_rx_dat_tag    (lnk_rx_dat_tag),
    .lnk_rx_dat_data   (512'd0),
    .lnk_rx_dat_poison (lnk_rx_dat_poison),
    .lnk_rx_req_credit (lnk_rx_req_credit),
    .lnk_rx_rsp_credit (),
    .lnk_rx_dat_credit (),
    .lnk_tx_req_valid  (),
    .lnk_tx_req_opcode (),
    .lnk_tx_req_addr   (),
    .lnk_tx_req_tag    (),
    .lnk_tx_rsp_valid  (lnk_tx_rsp_valid),
    .lnk_tx_rsp_opcode (lnk_tx_rsp_opcode),
    .lnk_tx_rsp_tag    (),
    .lnk_tx_dat_valid  (lnk_tx_dat_valid),
    .lnk_tx_dat_tag    (),
    .lnk_tx_dat_data   (),
    .lnk_tx_dat_poison (),
    .lnk_tx_req_credit (lnk_tx_req_credit),
    .lnk_tx_rsp_credit (lnk_tx_rsp_credit),
    .lnk_tx_dat_credit (lnk_tx_dat_credit),
    .snoop_valid       (snoop_valid),
    .snoop_opcode      (),
    .snoop_addr        (),
    .snoop_tag         (),
    .rsp_valid         (),
    .rsp_opcode        (),
    .rsp_tag           (),
    .dat_valid         (),
    .dat_tag           (),
    .dat_data          (),
    .dat_poison        (),
    .req_valid         (req_valid),
    .req_ready         (),
    .req_opcode        (req_opcode),
    .req_addr          (req_addr),
    .req_tag           (req_tag),
    .rsp0_valid        (rsp0_valid),
    .rsp0_opcode       (rsp0_forward ? RSP_I_FWD : RSP_I),
    .rsp0_tag          (8'd0),
    .rsp1_valid        (rsp1_valid),
    .rsp1_opcode       (rsp1_forward ? RSP_I_FWD : RSP_I),
    .rsp1_tag          (8'd0),
    .tx_dat_valid      (tx_dat_valid),
    .tx_dat_ready      (tx_dat_ready),
    .tx_dat_tag        (8'd0),
    .tx_dat_data       (512'd0),
    .tx_dat_poison     (tx_dat_poison),
    .tx_dat_space      ()
  );

  // Reset in the first cycle only
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    assume (rst_n == !first);
  end

  // Keep core_ready high once it rises
  logic ready_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= ready_seen | core_ready;
    end
  end

  always_comb begin
    if (ready_seen) begin
      assume (core_ready);
    end
  end

  // Send snoops under the partner's credits
  // A snoop may go in the very cycle of its credit, a cycle earlier than a
  // partner that registers the credit could send it.
  logic [4:0] partner_credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partner_credits <= 5'd0;
    end else begin
      partner_credits <= partner_credits + 5'(lnk_rx_req_credit) - 5'(lnk_rx_req_valid);
    end
  end

  always_comb begin
    if (lnk_rx_req_valid) begin
      assume (rst_n && partner_credits + 5'(lnk_rx_req_credit) != 5'd0);
    end
  end

  // Answer delivered snoops only, each at most once
  // The engine may answer a snoop in the cycle it arrives and push the beat
  // of an RspIFwdM answer with the answer, earlier than the tracker can.
  logic [4:0] unanswered;
  logic [4:0] beats_due;
  logic [1:0] answers;
  logic [1:0] forward_answers;

  assign answers = 2'(rsp0_valid) + 2'(rsp1_valid);
  assign forward_answers = 2'(rsp0_valid & rsp0_forward) + 2'(rsp1_valid & rsp1_forward);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unanswered <= 5'd0;
      beats_due <= 5'd0;
    end else begin
      unanswered <= unanswered + 5'(snoop_valid) - 5'(answers);
      beats_due <= beats_due + 5'(forward_answers) - 5'(tx_dat_valid & tx_dat_ready);
    end
  end

  always_comb begin
    assume (5'(answers) <= unanswered + 5'(snoop_valid));
    if (tx_dat_valid) begin
      assume (beats_due + 5'(forward_answers) != 5'd0);
    end
  end

  // Count answers whose response or beat has not left
  logic       forward_left;
  logic       plain_left;
  logic [4:0] waiting;
  logic [4:0] forward_waiting;
  logic [4:0] beats_waiting;

  assign forward_left = lnk_tx_rsp_valid & (lnk_tx_rsp_opcode == RSP_I_FWD);
  assign plain_left = lnk_tx_rsp_valid & !forward_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 5'd0;
      forward_waiting <= 5'd0;
      beats_waiting <= 5'd0;
    end else begin
      waiting <= waiting + 5'(answers) - 5'(lnk_tx_rsp_valid);
      forward_waiting <= forward_waiting + 5'(forward_answers) - 5'(forward_left);
      beats_waiting <= beats_waiting + 5'(forward_answers) - 5'(lnk_tx_dat_valid);
    end
  end

  // Count completed snoops
  // Responses and beats both leave in the order of the RspIFwdM decisions, so
  // the incomplete RspIFwdM snoops are the larger of the two waiting counts.
  // Nothing decided in a cycle can leave in that cycle.
  logic [4:0] forward_after;
  logic [4:0] beats_after;
  logic [4:0] forward_open;
  logic [4:0] forward_open_after;
  logic [2:0] completed;

  assign forward_after = forward_waiting - 5'(forward_left);
  assign beats_after = beats_waiting - 5'(lnk_tx_dat_valid);
  assign forward_open = (forward_waiting > beats_waiting) ? forward_waiting : beats_waiting;
  assign forward_open_after = (forward_after > beats_after) ? forward_after : beats_after;
  assign completed = 3'(plain_left) + 3'(forward_open - forward_open_after);

  // Count credits that may still return
  // This starts at the eight initial credits, gains one for every completed
  // snoop and loses one for every credit returned.
  logic [4:0] returnable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returnable <= 5'(REQ_CREDITS);
    end else begin
      returnable <= returnable + 5'(completed) - 5'(lnk_rx_req_credit);
    end
  end

`ifndef QUEUE_ONLY
  // Return a credit only for a snoop completed in an earlier cycle
  always_comb begin
    if (rst_n) begin
      assert (!lnk_rx_req_credit || returnable != 5'd0);
    end
  end

  // Keep no more responses waiting than request credits
  always_comb begin
    if (rst_n) begin
      assert (waiting <= 5'(REQ_CREDITS));
    end
  end
`endif

`ifndef PORTS_ONLY
  // Count the queued responses and the RspIFwdM ones among them
  logic [7:0] queued;
  logic [7:0] queued_forward;

  always_comb begin
    queued = 8'd0;
    queued_forward = 8'd0;
    for (int index = 1; index <= RSP_QUEUE_DEPTH; index++) begin
      if (u_link.rsp_fill[index]) begin
        queued = 8'(index);
      end
    end
    for (int index = 0; index < RSP_QUEUE_DEPTH; index++) begin
      if (8'(index) < queued && u_link.rsp_queue[index][9:8] == RSP_I_FWD) begin
        queued_forward = queued_forward + 8'd1;
      end
    end
  end

  // Relate the model to the port's state
  // Every request credit is returnable, held by the partner, in flight,
  // unanswered or held by a snoop that has not completed.
  logic [7:0] credits_total;

  assign credits_total = 8'(returnable) + 8'(partner_credits) + 8'(u_link.rx_req_valid_q)
                       + 8'(unanswered) + 8'(waiting) - 8'(forward_waiting) + 8'(forward_open);

  always_comb begin
    if (rst_n) begin
      assert (u_link.rsp_fill != '0 && (u_link.rsp_fill & (u_link.rsp_fill - 1'b1)) == '0);
      assert (8'(waiting) == queued + 8'(lnk_tx_rsp_valid));
      assert (8'(forward_waiting) == queued_forward + 8'(forward_left));
      assert (8'(beats_waiting) == 8'(beats_due) + 8'(u_link.dat_count));
      assert (u_link.forward_balance == beats_waiting - forward_waiting);
      assert (returnable == 5'(u_link.owed[REQ]) + 5'(u_link.rx_credit[REQ]));
      assert (credits_total == 8'(REQ_CREDITS));
      assert (u_link.dat_count <= 3'(DAT_BUFFER_DEPTH));
      assert (!lnk_tx_dat_valid || u_link.dat_count != 3'd0);
      assert (!u_link.active || ready_seen);
      assert (u_link.active || (returnable == 5'(REQ_CREDITS) && !u_link.rx_credit[REQ]));
    end
  end
`endif

`ifdef COVER_EARLY_BEAT
  // Reach a beat that leaves while its response waits for a credit
  always_comb begin
    if (rst_n) begin
      cover (lnk_tx_dat_valid && !lnk_tx_rsp_valid && forward_waiting >= beats_waiting
             && !u_link.has_credit[RSP] && !u_link.rsp_fill[0]);
    end
  end
`endif

endmodule
