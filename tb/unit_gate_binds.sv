// OPEN CYCLES OF A UNIT GATE
// With +unit_duty, each unit gate prints how many core cycles out of reset found its enable high,
// counted from +unit_duty_from_ns to +unit_duty_to_ns (the activity window of a run).
module unit_gate_duty (
  input logic clk,
  input logic rst,
  input logic enable
);

  bit  report;
  real from_ns;
  real to_ns;
  int  cycles = 0;
  int  open_cycles = 0;

  initial begin
    report = $test$plusargs("unit_duty");
    if (!$value$plusargs("unit_duty_from_ns=%f", from_ns)) from_ns = 0.0;
    if (!$value$plusargs("unit_duty_to_ns=%f", to_ns)) to_ns = 1.0e12;
  end

  always @(posedge clk) begin
    if (report && rst === 1'b0 && $realtime >= from_ns && $realtime < to_ns) begin
      cycles++;
      if (enable === 1'b1) open_cycles++;
    end
  end

  final begin
    if (report) begin
      $display("- unit gate %m open in %0d of %0d cycles, %0.1f%%", open_cycles, cycles,
               (cycles > 0) ? 100.0 * open_cycles / cycles : 0.0);
    end
  end

endmodule

// UNITS
bind ingest unit_gate_check u_unit_check (
  .clk         (u_unit_gate.clk),
  .enable      (u_unit_gate.enable),
  .test_enable (u_unit_gate.test_enable),
  .gated_clk   (u_unit_gate.gated_clk)
);

bind link_array unit_gate_check u_unit_check (
  .clk         (u_unit_gate.clk),
  .enable      (u_unit_gate.enable),
  .test_enable (u_unit_gate.test_enable),
  .gated_clk   (u_unit_gate.gated_clk)
);

bind residual unit_gate_check u_unit_check (
  .clk         (u_unit_gate.clk),
  .enable      (u_unit_gate.enable),
  .test_enable (u_unit_gate.test_enable),
  .gated_clk   (u_unit_gate.gated_clk)
);

bind projection unit_gate_check u_unit_check (
  .clk         (u_unit_gate.clk),
  .enable      (u_unit_gate.enable),
  .test_enable (u_unit_gate.test_enable),
  .gated_clk   (u_unit_gate.gated_clk)
);

bind neutral_scheduler unit_gate_check u_unit_check (
  .clk         (u_unit_gate.clk),
  .enable      (u_unit_gate.enable),
  .test_enable (u_unit_gate.test_enable),
  .gated_clk   (u_unit_gate.gated_clk)
);

bind met_close unit_gate_check u_unit_check (
  .clk         (u_unit_gate.clk),
  .enable      (u_unit_gate.enable),
  .test_enable (u_unit_gate.test_enable),
  .gated_clk   (u_unit_gate.gated_clk)
);

// DUTY
bind ingest unit_gate_duty u_unit_duty (.clk(clk), .rst(rst), .enable(u_unit_gate.enable));
bind link_array unit_gate_duty u_unit_duty (.clk(clk), .rst(rst), .enable(u_unit_gate.enable));
bind residual unit_gate_duty u_unit_duty (.clk(clk), .rst(rst), .enable(u_unit_gate.enable));
bind projection unit_gate_duty u_unit_duty (.clk(clk), .rst(rst), .enable(u_unit_gate.enable));
bind neutral_scheduler unit_gate_duty u_unit_duty (.clk(clk), .rst(rst), .enable(u_unit_gate.enable));
bind met_close unit_gate_duty u_unit_duty (.clk(clk), .rst(rst), .enable(u_unit_gate.enable));
bind sram_banks unit_gate_duty u_sram_duty[7:0] (.clk(clk), .rst(rst), .enable(ce));
