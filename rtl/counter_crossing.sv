// Counter snapshot and clear requests from the bus side, answered by the core through a four-phase handshake.
module counter_crossing #(
  parameter int COUNTERS = 7
) (
  // BUS SIDE
  input  logic                       hclk,
  input  logic                       hresetn,
  input  logic                       handshake_enable,
  input  logic                       issue,
  input  logic [2:0]                 index,
  input  logic                       write,
  output logic                       idle,
  output logic                       answer,
  output logic                       answer_error,
  output logic [15:0]                answer_value,

  // CORE SIDE
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic [COUNTERS-1:0][15:0]  count,
  output logic [COUNTERS-1:0]        clear
);

  // BUS SIDE HANDSHAKE
  logic                request;
  logic                acknowledge_sync;
  logic [COUNTERS-1:0] clear_mask;

  assign idle = handshake_enable & ~request & ~acknowledge_sync;
  assign answer = request & acknowledge_sync;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request <= 1'b0;
    end else if (issue) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // Held until the next issue and not reset, like the configuration transfer register
  always_ff @(posedge hclk) begin
    if (issue) begin
      for (int i = 0; i < COUNTERS; i++) begin
        clear_mask[i] <= write & (index == 3'(i));
      end
    end
  end

  // SYNCHRONIZERS
  // Neither is reset, so that each side keeps seeing the other through its own reset.
  logic request_sync;
  logic acknowledge;

  synchronizer u_request_synchronizer (
    .clk      (clk),
    .rst      (1'b0),
    .data_in  (request),
    .data_out (request_sync)
  );

  synchronizer u_acknowledge_synchronizer (
    .clk      (hclk),
    .rst      (1'b0),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // CORE SIDE HANDSHAKE
  // The acknowledge follows the request even through a core reset, so that every request gets
  // exactly one answer. A request that rises during a reset is answered with an error, because
  // the counters it asked for are gone.
  logic                rise;
  logic                core_error;
  logic                clear_strobe;
  logic                snapshot_clk;
  logic [COUNTERS-1:0] clear_select;
  logic [COUNTERS-1:0][15:0] snapshot;

  always_ff @(posedge clk) begin
    acknowledge <= request_sync;
  end

  assign rise = request_sync & ~acknowledge;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_strobe <= 1'b0;
    end else begin
      clear_strobe <= rise;
    end
  end

  // SNAPSHOT AND ANSWER
  // Not enabled by the core reset, because the bus side may still be reading the last answer.
  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (rise),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= count;
    clear_select <= clear_mask;
    core_error <= rst;
  end

  assign clear = clear_strobe ? clear_select : '0;

  // BUS SIDE ANSWER
  logic        answer_clk;
  logic [15:0] selected;

  always_comb begin
    selected = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (index == 3'(i)) begin
        selected = snapshot[i];
      end
    end
  end

  clock_gate u_answer_gate (
    .clk         (hclk),
    .enable      (answer),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_value <= selected;
    answer_error <= core_error;
  end

  // HANDSHAKE CHECKS
  // The clear mask is held while the request is high, and the snapshot while the acknowledge is.
  assert property (@(posedge hclk) disable iff (hresetn !== 1'b1) ~issue | (~request & ~acknowledge_sync));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) ~rise | request);
  assert property (@(posedge hclk) disable iff (hresetn !== 1'b1) ~answer | acknowledge);

endmodule
