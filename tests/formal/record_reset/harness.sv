// H2N slot record reset proof harness

module harness (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        snoop_valid,
  input logic [7:0]  snoop_slot,
  input logic        decision_valid,
  input logic [7:0]  decision_slot,
  input logic [3:0]  decision_state,
  input logic        complete_valid,
  input logic [7:0]  complete_slot,
  input logic [3:0]  complete_state,
  input logic        finish_valid,
  input logic [7:0]  finish_slot,
  input logic        event_valid,
  input logic [7:0]  event_slot,
  input logic [3:0]  event_state,
  input logic [5:0]  event_channel,
  input logic        need_grant,
  input logic        config_valid,
  input logic        config_enable,
  input logic [7:0]  config_slot,
  input logic        config_end,
  input logic [5:0]  config_channel,
  input logic [7:0]  lookup_a_slot,
  input logic [7:0]  lookup_b_slot,
  input logic        record_write_valid,
  input logic [7:0]  record_write_slot,
  input logic [7:0]  record_write_tag,
  input logic [2:0]  record_write_flags,
  input logic        record_read_valid,
  input logic [7:0]  record_read_slot
);

  logic core_rst_n;

  // Take rst_n through the core's reset synchronizer
`ifdef ONE_STAGE
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end
`else
  acton_sync #(
    .WIDTH (1)
  ) u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_rst_n)
  );
`endif

  // Outputs of the design and of the mutant
  logic [3:0]  select_state [2];
  logic        delivery_now [2];
  logic        need_valid [2];
  logic [7:0]  need_slot [2];
  logic [1:0]  need_kind [2];
  logic        config_ready [2];
  logic        lookup_a_end [2];
  logic        lookup_a_poison [2];
  logic        lookup_a_next_full [2];
  logic        lookup_b_end [2];
  logic        lookup_b_idle [2];
  logic        lookup_b_quiet [2];
  logic        lookup_b_arming [2];
  logic        lookup_b_full [2];
  logic        record_read_ready [2];
  logic        record_valid [2];
  logic [33:0] record [2];

  acton_slot_table #(
    .DIRECTION (0)
  ) u_design (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .snoop_valid        (snoop_valid),
    .snoop_slot         (snoop_slot),
    .select_state       (select_state[0]),
    .delivery_now       (delivery_now[0]),
    .decision_valid     (decision_valid),
    .decision_slot      (decision_slot),
    .decision_state     (decision_state),
    .complete_valid     (complete_valid),
    .complete_slot      (complete_slot),
    .complete_state     (complete_state),
    .finish_valid       (finish_valid),
    .finish_slot        (finish_slot),
    .event_valid        (event_valid),
    .event_slot         (event_slot),
    .event_state        (event_state),
    .event_channel      (event_channel),
    .need_valid         (need_valid[0]),
    .need_slot          (need_slot[0]),
    .need_kind          (need_kind[0]),
    .need_grant         (need_grant),
    .config_valid       (config_valid),
    .config_enable      (config_enable),
    .config_slot        (config_slot),
    .config_end         (config_end),
    .config_channel     (config_channel),
    .config_ready       (config_ready[0]),
    .lookup_a_slot      (lookup_a_slot),
    .lookup_a_end       (lookup_a_end[0]),
    .lookup_a_poison    (lookup_a_poison[0]),
    .lookup_a_next_full (lookup_a_next_full[0]),
    .lookup_b_slot      (lookup_b_slot),
    .lookup_b_end       (lookup_b_end[0]),
    .lookup_b_idle      (lookup_b_idle[0]),
    .lookup_b_quiet     (lookup_b_quiet[0]),
    .lookup_b_arming    (lookup_b_arming[0]),
    .lookup_b_full      (lookup_b_full[0]),
    .record_write_valid (record_write_valid),
    .record_write_slot  (record_write_slot),
    .record_write_tag   (record_write_tag),
    .record_write_flags (record_write_flags),
    .record_read_valid  (record_read_valid),
    .record_read_slot   (record_read_slot),
    .record_read_ready  (record_read_ready[0]),
    .record_valid       (record_valid[0]),
    .record             (record[0])
  );

  acton_slot_table_mutant #(
    .DIRECTION (0)
  ) u_mutant (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .snoop_valid        (snoop_valid),
    .snoop_slot         (snoop_slot),
    .select_state       (select_state[1]),
    .delivery_now       (delivery_now[1]),
    .decision_valid     (decision_valid),
    .decision_slot      (decision_slot),
    .decision_state     (decision_state),
    .complete_valid     (complete_valid),
    .complete_slot      (complete_slot),
    .complete_state     (complete_state),
    .finish_valid       (finish_valid),
    .finish_slot        (finish_slot),
    .event_valid        (event_valid),
    .event_slot         (event_slot),
    .event_state        (event_state),
    .event_channel      (event_channel),
    .need_valid         (need_valid[1]),
    .need_slot          (need_slot[1]),
    .need_kind          (need_kind[1]),
    .need_grant         (need_grant),
    .config_valid       (config_valid),
    .config_enable      (config_enable),
    .config_slot        (config_slot),
    .config_end         (config_end),
    .config_channel     (config_channel),
    .config_ready       (config_ready[1]),
    .lookup_a_slot      (lookup_a_slot),
    .lookup_a_end       (lookup_a_end[1]),
    .lookup_a_poison    (lookup_a_poison[1]),
    .lookup_a_next_full (lookup_a_next_full[1]),
    .lookup_b_slot      (lookup_b_slot),
    .lookup_b_end       (lookup_b_end[1]),
    .lookup_b_idle      (lookup_b_idle[1]),
    .lookup_b_quiet     (lookup_b_quiet[1]),
    .lookup_b_arming    (lookup_b_arming[1]),
    .lookup_b_full      (lookup_b_full[1]),
    .record_write_valid (record_write_valid),
    .record_write_slot  (record_write_slot),
    .record_write_tag   (record_write_tag),
    .record_write_flags (record_write_flags),
    .record_read_valid  (record_read_valid),
    .record_read_slot   (record_read_slot),
    .record_read_ready  (record_read_ready[1]),
    .record_valid       (record_valid[1]),
    .record             (record[1])
  );

  // Mark the cycle after each core reset edge, and the first edge
  logic after_reset;
  logic started;

  initial begin
    started = 1'b0;
  end

  always_ff @(posedge clk) begin
    after_reset <= !core_rst_n;
    started <= 1'b1;
  end

`define SAME(name) (u_design.name == u_mutant.name)

  // Start the record pipelines from one state, with rst_n low at the first edge
  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (`SAME(record_issued) && `SAME(record_loaded) && `SAME(record_valid));
      assume (`SAME(overlay_channel) && `SAME(overlay_overrun) && `SAME(record));
    end
  end

  // Take no record read in the cycle after a core reset edge
  // The H2N channel unit drives record_read_valid from its delivery, which the
  // delivery_reset proof holds low in that cycle for every input.
  always_comb begin
    if (started && after_reset) begin
      assume (!record_read_valid);
    end
  end

  // Feed both pipelines from one copy of the rest of the table
  // The structure check in run.sh shows that the pipeline reads the rest of
  // the table through these three signals only, and that no other register
  // or port reads the pipeline. The rest is the same RTL in both copies and
  // starts from the same state, so it stays equal.
  always_comb begin
    assume (`SAME(record_taken));
    assume (`SAME(event_overrun));
    assume (`SAME(record_data));
  end

  // Compare the pipeline's ports in every cycle
  always_comb begin
    assert (record_valid[0] == record_valid[1]);
    assert (record[0] == record[1]);
  end

`ifndef PORTS_ONLY
  // Relate the two pipelines
  // record_issued differs only between two core reset edges, and the overlay
  // only while no record is loaded.
  always_comb begin
    if (started) begin
      assert (`SAME(record_loaded));
      assert (`SAME(record_issued) || (!core_rst_n && after_reset));
      assert ((`SAME(overlay_channel) && `SAME(overlay_overrun)) || !u_design.record_loaded);
      assert (core_rst_n || !u_reset_sync.stage || after_reset);
      assert (u_reset_sync.stage || !core_rst_n);
    end
  end
`endif

`ifdef COVER_SPLIT
  // Reach a cycle in which the two copies differ inside
  always_comb begin
    if (started) begin
      cover (u_design.record_issued != u_mutant.record_issued);
    end
  end
`endif

endmodule
