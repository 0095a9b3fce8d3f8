package unit_gate_check_pkg;

  // GATE TABLE
  string   gate_path[$];
  bit      gate_enabled[$];
  realtime gate_rise[$];

  function automatic int add_gate(string path);
    gate_path.push_back(path);
    gate_enabled.push_back(1'b0);
    gate_rise.push_back(-1.0);
    return gate_path.size() - 1;
  endfunction

endpackage

// PROBE IN EVERY CLOCK GATE
// A gate counts as enabled when either of its enables is high, since test mode opens the gates of
// both levels. A clock that rises only to X is not a rise.
module clock_gate_probe (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  import unit_gate_check_pkg::*;

  int index = -1;

  initial begin
    index = add_gate($sformatf("%m"));
    gate_enabled[index] = (enable === 1'b1) || (test_enable === 1'b1);
  end

  always @(enable or test_enable) begin
    if (index >= 0) gate_enabled[index] = (enable === 1'b1) || (test_enable === 1'b1);
  end

  always @(posedge clk) begin
    if (index >= 0 && clk === 1'b1) gate_rise[index] = $realtime;
  end

endmodule

bind clock_gate clock_gate_probe u_unit_probe (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable)
);

// CHECK OF ONE UNIT GATE
// Bind one into each unit module, with its ports on the pins of that unit's gate, and add this file
// to BENCH_TB in tb/bench.mk. It takes every clock gate under the unit's scope, so no list of leaves is kept.
module unit_gate_check (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  import unit_gate_check_pkg::*;

  string   own_path;
  bit      found = 1'b0;
  int      gates[$];
  bit      below[$];
  bit      enabled_at_edge[$];
  bit      unit_closed = 1'b0;
  realtime edge_time = -1.0;
  realtime unit_rise = -1.0;
  realtime last_check = -1.0;

  initial begin
    own_path = $sformatf("%m");
  end

  // GATES UNDER THE UNIT
  function automatic void find_gates();
    string scope;
    int    cut;

    cut = own_path.len() - 1;
    while (cut > 0 && own_path[cut] != ".") cut--;
    scope = own_path.substr(0, cut);

    for (int gate = 0; gate < gate_path.size(); gate++) begin
      if (gate_path[gate].len() > scope.len() && gate_path[gate].substr(0, scope.len() - 1) == scope) begin
        gates.push_back(gate);
        below.push_back(1'b1);
        enabled_at_edge.push_back(1'b0);
      end
    end

    if (gates.size() == 0) $error("unit gate check finds no clock gate under %s", scope);
    found = 1'b1;
  endfunction

  always @(posedge gated_clk) begin
    if (gated_clk === 1'b1) unit_rise = $realtime;
  end

  // SAMPLE AT THE RISING EDGE
  always @(posedge clk) begin
    if (!found) find_gates();
    edge_time = $realtime;
    unit_closed = !((enable === 1'b1) || (test_enable === 1'b1));
    foreach (gates[entry]) enabled_at_edge[entry] = gate_enabled[gates[entry]];
  end

  // JUDGE AT THE FALLING EDGE
  // A gate stays below the unit gate while each rise of its clock input comes with a rise of the
  // unit gate's output. The unit gate itself and any gate on the ungated clock drop out at the first
  // closed edge, before they are judged at it.
  always @(negedge clk) begin
    if (found) begin
      foreach (gates[entry]) begin
        if (gate_rise[gates[entry]] > last_check && gate_rise[gates[entry]] != unit_rise) below[entry] = 1'b0;
      end

      if (unit_closed) begin
        foreach (gates[entry]) begin
          if (below[entry] && enabled_at_edge[entry]) begin
            $error("%s enabled at %0.3f ns while its unit gate is closed", gate_path[gates[entry]], edge_time);
          end
        end
      end

      last_check = $realtime;
    end
  end

endmodule
