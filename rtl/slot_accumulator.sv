// Linked pT sum of one slot over a region, and the region result that it hands over.
module slot_accumulator (
  input  logic        clk,
  input  logic        unit_clk,   // below the link array's unit gate
  input  logic        rst,
  input  logic        scan_en,
  input  logic        link,
  input  logic        first,
  input  logic [15:0] pt,
  input  logic        capture,
  output logic [20:0] sum,
  output logic        live
);

  // ACCUMULATOR
  // holding is 0 only while the total is zero, so an idle slot is not clocked at a region start.
  // The addend is masked by the link bit, so the adders of the slots that did not win stay still.
  logic        holding;
  logic [20:0] total;
  logic [20:0] base;
  logic [15:0] addend;
  logic        total_clk;

  clock_gate u_total_gate (
    .clk         (unit_clk),
    .enable      (link | (first & holding) | rst),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  assign base = first ? '0 : total;
  assign addend = link ? pt : '0;

  always_ff @(posedge total_clk) begin
    if (rst) begin
      total <= '0;
      holding <= 1'b0;
    end else begin
      total <= base + 21'(addend);
      holding <= link;
    end
  end

  // REGION RESULT
  logic reported;
  logic sum_clk;

  clock_gate u_sum_gate (
    .clk         (unit_clk),
    .enable      ((capture & (holding | reported)) | rst),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (rst) begin
      sum <= '0;
      reported <= 1'b0;
    end else begin
      sum <= total;
      reported <= holding;
    end
  end

  // The link array keeps its unit gate shut at a region change while no slot holds a sum.
  assign live = holding | reported;

  // INVARIANTS
  assert property (@(posedge clk) disable iff (rst !== 1'b0) holding | (total == '0));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) reported | (sum == '0));

endmodule
