// INGEST CONTROL GATE
module ingest_control_check (
  input logic clk,
  input logic rst,
  input logic frame,
  input logic control_enable
);

  logic frame_before;

  always_ff @(posedge clk) begin
    frame_before <= frame;
  end

  // The decision stage runs one cycle behind the port registers, so the gate stays open for one
  // cycle after the frame. The sampled reset stays in the property, because the disable sees the
  // reset already low at the edge that ends it.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) control_enable |-> (rst || frame || frame_before))
    else $error("ingest control gate open outside a frame of its lane");

endmodule

bind ingest ingest_control_check u_control_check (
  .clk            (clk),
  .rst            (rst),
  .frame          (ingest_valid & ingest_config.lane_enable[LANE]),
  .control_enable (u_control_gate.enable)
);

// PARK WINDOW COUNT
module park_count_check #(
  parameter int OWN_SLOTS = 8,
  parameter int WIDTH = 5
) (
  input logic             clk,
  input logic             rst,
  input logic [WIDTH-1:0] remaining
);

  localparam int LONGEST = 2 * OWN_SLOTS + 8;

  assert property (@(posedge clk) disable iff (rst !== 1'b0) remaining <= WIDTH'(LONGEST))
    else $error("park window count %0d above the longest window of %0d words", remaining, LONGEST);

endmodule

bind neutral_scheduler park_count_check #(
  .OWN_SLOTS (OWN_SLOTS),
  .WIDTH     (COUNT_W)
) u_count_check (
  .clk       (clk),
  .rst       (rst),
  .remaining (window_remaining)
);
