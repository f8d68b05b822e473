// H2N delivery watch

module acton_h2n_watch (
  input logic       clk,
  input logic       rst_n,
  input logic       read_valid,
  input logic       read_ready,
  input logic [7:0] read_slot,
  input logic       write_valid,
  input logic [7:0] write_slot,
  input logic       otherwise_ready,
  input logic       queue_full,
  input logic       deliver,
  input logic [7:0] deliver_slot
);

  longint unsigned cycle;
  int unsigned held_cycles;
  int unsigned held_rewrites;
  int unsigned deferred_cycles;
  int unsigned deferred_run;
  int unsigned deferred_longest;
  longint unsigned delivered_at [int];
  longint unsigned rewrite_distance [$];
  int unsigned soon;
  int unsigned windows;
  logic was_open;

  function automatic void report(input string verdict, input string text);
    $display("WATCH %s %0.3f ns: %s", verdict, $realtime, text);
  endfunction

  // Fail on any H2N store read that waits behind the write queue
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && read_valid && !read_ready) begin
      held_cycles++;
      report("FAIL", $sformatf("H2N store read of slot %0d held behind the write queue", read_slot));
      if (write_valid && write_slot == read_slot) begin
        held_rewrites++;
        report("FAIL", $sformatf("H2N slot %0d written while its delivery read waits", read_slot));
      end
    end
  end

  // Count deferred deliveries and slot writes soon after a delivery
  always @(posedge clk) begin
    logic open;
    open = acton_mce_tb.watch_window;
    if (open && !was_open) begin
      deferred_cycles = 0;
      deferred_run = 0;
      deferred_longest = 0;
      rewrite_distance.delete();
      delivered_at.delete();
    end
    if (rst_n && open) begin
      if (otherwise_ready && queue_full && !deliver) begin
        deferred_cycles++;
        deferred_run++;
        if (deferred_run > deferred_longest) begin
          deferred_longest = deferred_run;
        end
      end
      if (deliver) begin
        delivered_at[int'(deliver_slot)] = cycle;
        deferred_run = 0;
      end
      if (write_valid && delivered_at.exists(int'(write_slot))) begin
        rewrite_distance.push_back(cycle - delivered_at[int'(write_slot)]);
        report("NOTE", $sformatf("H2N slot %0d written %0d cycles after its delivery", write_slot,
                                 cycle - delivered_at[int'(write_slot)]));
        delivered_at.delete(int'(write_slot));
      end
    end

    // Judge the window as it closes
    if (!open && was_open) begin
      windows++;
      soon = 0;
      foreach (rewrite_distance[i]) begin
        if (rewrite_distance[i] <= longint'(acton_mce_tb.watch_distance)) begin
          soon++;
        end
      end
      report("NOTE", $sformatf("H2N deliveries deferred %0d cycles by a full write queue, longest %0d; %0d slots written within %0d cycles of their delivery",
                               deferred_cycles, deferred_longest, soon, acton_mce_tb.watch_distance));
      if (deferred_cycles < acton_mce_tb.watch_cycles) begin
        report("FAIL", $sformatf("window %0d: deliveries deferred %0d cycles, expected at least %0d", windows,
                                 deferred_cycles, acton_mce_tb.watch_cycles));
      end else if (soon < acton_mce_tb.watch_rewrites) begin
        report("FAIL", $sformatf("window %0d: %0d slots written soon after delivery, expected at least %0d",
                                 windows, soon, acton_mce_tb.watch_rewrites));
      end else begin
        report("PASS", $sformatf("window %0d reached", windows));
      end
    end
    was_open = open;
  end

  initial begin
    cycle = 0;
    was_open = 1'b0;
  end

endmodule

// Bind the watch into the design
// make bench compiles this file and the sign-off bench leaves it out, because
// that bench must not reach inside the design. The testbench opens and closes
// the window with its WATCH_DEFERRED command and gives the counts it expects.
bind acton_mce acton_h2n_watch h2n_watch (
  .clk             (clk),
  .rst_n           (core_rst_n),
  .read_valid      (u_store_h2n.rd_valid),
  .read_ready      (u_store_h2n.rd_ready),
  .read_slot       (u_store_h2n.rd_slot),
  .write_valid     (u_store_h2n.wr_valid),
  .write_slot      (u_store_h2n.wr_slot),
  .otherwise_ready (u_chan_h2n.g_h2n.look_valid & u_chan_h2n.g_h2n.space_free & u_chan_h2n.record_read_ready
                    & !u_chan_h2n.g_h2n.read_waiting & !u_chan_h2n.g_h2n.event_pending
                    & !(u_chan_h2n.g_h2n.look_end & u_chan_h2n.g_h2n.wrap_busy)),
  .queue_full      (u_chan_h2n.store_queue_full),
  .deliver         (u_chan_h2n.g_h2n.deliver),
  .deliver_slot    (u_chan_h2n.g_h2n.look_slot)
);
