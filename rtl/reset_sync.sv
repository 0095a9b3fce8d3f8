// Core reset from the asynchronous rst_n, asserted and released on clk edges.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // Scan capture takes the reset straight from the pin, so that it is controllable.
  assign rst = test_mode ? ~rst_n : ~stage2;

endmodule
