// Dump of the design's top-level variables for the cycle comparison
// Bound into the bench from outside it, so that the bench stays as it is.
module acton_port_dump;
  string file;
  initial begin
    if ($value$plusargs("port_dump=%s", file)) begin
      $dumpfile(file);
      $dumpvars(1, acton_mce_tb.dut);
    end
  end
endmodule

bind acton_mce_tb acton_port_dump u_port_dump ();
