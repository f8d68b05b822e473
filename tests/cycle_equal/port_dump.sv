// Port record for the cycle comparison
// Bound into the design from outside the bench, so that the bench stays as
// it is. The ports arrive as one vector, which the run script builds from
// the design's port list, and a line is written whenever it changes at an
// edge of either functional clock.
module acton_port_dump (
  input logic        clk,
  input logic        hclk,
  input logic [4095:0] ports
);

  string file;
  int handle;
  logic [4095:0] last;

  initial begin
    handle = 0;
    if ($value$plusargs("port_dump=%s", file)) begin
      handle = $fopen(file, "w");
    end
  end

  always @(posedge clk or negedge clk or posedge hclk or negedge hclk) begin
    if (handle != 0 && ports !== last) begin
      $fwrite(handle, "%0t %h\n", $time, ports);
      last = ports;
    end
  end

  final begin
    if (handle != 0) begin
      $fclose(handle);
    end
  end

endmodule
