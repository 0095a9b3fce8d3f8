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

// LIVE SLOTS OF THE LINK ARRAY
// A slot is live from its first link in a region until the capture that follows its last linked
// region, and slots_live also covers a link still in the winner register. Both flags are rebuilt
// here from the winner register, the region start and the capture, because in the bench's runs an
// error in either flag changes only how often the unit gate opens and leaves every port as it was.
module slot_live_check #(
  parameter int SLOTS = 10
) (
  input logic             clk,
  input logic             rst,
  input logic [SLOTS-1:0] link,
  input logic             first,
  input logic             capture,
  input logic [SLOTS-1:0] live,
  input logic             slots_live
);

  logic [SLOTS-1:0] linked;
  logic [SLOTS-1:0] reported;
  logic [SLOTS-1:0] expected;

  always_ff @(posedge clk) begin
    if (rst) begin
      linked <= '0;
      reported <= '0;
    end else begin
      linked <= link | (first ? '0 : linked);
      if (capture) reported <= linked;
    end
  end

  assign expected = linked | reported;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assert property (@(posedge clk) disable iff (rst !== 1'b0) rst || (live[s] == expected[s]))
      else $error("live flag of link slot %0d differs from its linked and reported sums", s);
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) rst || (slots_live == ((|link) | (|expected))))
    else $error("link array slots_live differs from its winners and live slots");

endmodule

bind link_array slot_live_check #(
  .SLOTS (SLOTS)
) u_live_check (
  .clk        (clk),
  .rst        (rst),
  .link       (winner_slots),
  .first      (winner_first),
  .capture    (sum_last),
  .live       (slot_live),
  .slots_live (slots_live)
);
