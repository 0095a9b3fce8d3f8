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

  // TEST BYPASS
  // Scan capture takes the reset straight from the pin, so that it is controllable. The select is
  // built from kit cells, because synthesis otherwise adds a consensus term that joins rst_n to the
  // core reset even with test_mode held at 0.
  logic test_mode_n;
  logic reset_n;

  (* dont_touch = "true" *)
  INVx1_ASAP7_75t_R u_test_mode_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  (* dont_touch = "true" *)
  AO22x1_ASAP7_75t_R u_reset_select (
    .A1 (test_mode),
    .A2 (rst_n),
    .B1 (test_mode_n),
    .B2 (stage2),
    .Y  (reset_n)
  );

  (* dont_touch = "true" *)
  INVx1_ASAP7_75t_R u_reset_inverter (
    .A (reset_n),
    .Y (rst)
  );

endmodule
