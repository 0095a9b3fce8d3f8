// Saturating 16-bit event counters of the core, each behind its own clock gate.
module event_counters #(
  parameter int COUNTERS = 7
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic [COUNTERS-1:0][1:0]   increment,
  input  logic [COUNTERS-1:0]        clear,
  output logic [COUNTERS-1:0][15:0]  count
);

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        counter_clk;
    logic [15:0] value;
    logic [16:0] sum;

    clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (rst | clear[index] | (increment[index] != 2'd0)),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    assign sum = {1'b0, value} + {15'd0, increment[index]};

    // A clear takes the increment of its own cycle in place of zero
    always_ff @(posedge counter_clk) begin
      if (rst) begin
        value <= '0;
      end else if (clear[index]) begin
        value <= {14'd0, increment[index]};
      end else if (sum[16]) begin
        value <= 16'hFFFF;
      end else begin
        value <= sum[15:0];
      end
    end

    assign count[index] = value;
  end

endmodule
