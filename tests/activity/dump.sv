// Value-change dump of the design for the load-rate measurement
// Bound into the bench from outside it, so that the bench stays as it is.
module acton_activity_dump;
  string file;
  initial begin
    if ($value$plusargs("activity_dump=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0, acton_mce_tb.dut);
    end
  end
endmodule

bind acton_mce_tb acton_activity_dump u_activity_dump ();
