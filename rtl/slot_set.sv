// Cluster slots of the link array in three sets: preload, shadow and active.
module slot_set
  import punata_met_pkg::*;
#(
  parameter int OWN_SLOTS = 8,
  localparam int SLOTS = OWN_SLOTS + COPY_SLOTS
) (
  input  logic                          clk,
  input  logic                          unit_clk,   // below the link array's unit gate
  input  logic                          rst,
  input  logic                          scan_en,

  // CLUSTER WRITES OF INGEST
  input  logic                          cluster_write,
  input  logic                          cluster_write_parity,
  input  logic [6:0]                    cluster_write_addr,
  input  logic [63:0]                   cluster_write_data,

  // EVENT START
  input  logic                          process_start,
  input  logic                          process_parity,
  input  logic [SLOTS-1:0]              start_filled,

  // SHADOW LOADS FROM THE CLUSTER BANK
  input  logic [SLOTS-1:0]              bank_load,
  input  logic [63:0]                   bank_data,

  // REGION CHANGE
  input  logic                          active_load,
  input  logic [SLOTS-1:0]              next_filled,

  // ACTIVE SET
  output logic [SLOTS-1:0]              active_filled,
  output logic [SLOTS-1:0][9:0]         active_eta,
  output logic [SLOTS-1:0][9:0]         active_phi,
  output logic [OWN_SLOTS-1:0][15:0]    active_et,
  output logic [COPY_SLOTS-1:0][2:0]    active_home
);

  // SHADOW FILLED BITS
  logic [SLOTS-1:0] shadow_filled;
  logic             filled_clk;

  clock_gate u_filled_gate (
    .clk         (unit_clk),
    .enable      (process_start | active_load | rst),
    .test_enable (scan_en),
    .gated_clk   (filled_clk)
  );

  always_ff @(posedge filled_clk) begin
    if (rst) begin
      shadow_filled <= '0;
    end else if (process_start) begin
      shadow_filled <= start_filled;
    end else begin
      shadow_filled <= next_filled;
    end
  end

  // PRELOAD WINDOW
  // The preload set takes every cluster write to region 0, of either parity. A frame's last
  // copy into region 0 can be written in the start cycle of its processing, so that write goes
  // straight to the shadow set when its parity is the starting event's.
  logic region_zero_write;
  logic start_bypass;

  assign region_zero_write = cluster_write & (cluster_write_addr[6:4] == 3'd0);
  assign start_bypass = region_zero_write & (cluster_write_parity == process_parity);

  // SLOTS
  // A slot is kept as {extra, phi, eta}, where extra is the ET of an own slot or the home slot
  // index of a copy.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    localparam int WIDTH = (s < OWN_SLOTS) ? 36 : 23;
    localparam logic [3:0] WORD = (s < OWN_SLOTS) ? 4'(s) : 4'(8 + s - OWN_SLOTS);

    logic [WIDTH-1:0] write_field;
    logic [WIDTH-1:0] bank_field;
    logic [WIDTH-1:0] start_field;
    logic [WIDTH-1:0] preload;
    logic [WIDTH-1:0] shadow;
    logic [WIDTH-1:0] active;
    logic             filled;
    logic             preload_hit;
    logic             preload_clk;
    logic             shadow_clk;
    logic             active_clk;

    if (s < OWN_SLOTS) begin : g_own
      assign write_field = {cluster_write_data[15:0], cluster_write_data[35:16]};
      assign bank_field = {bank_data[15:0], bank_data[35:16]};
      assign active_et[s] = active[35:20];
    end else begin : g_copy
      assign write_field = {cluster_write_data[38:36], cluster_write_data[35:16]};
      assign bank_field = {bank_data[38:36], bank_data[35:16]};
      assign active_home[s - OWN_SLOTS] = active[22:20];
    end

    // PRELOAD
    assign preload_hit = region_zero_write & (cluster_write_addr[3:0] == WORD);

    clock_gate u_preload_gate (
      .clk         (unit_clk),
      .enable      (preload_hit | rst),
      .test_enable (scan_en),
      .gated_clk   (preload_clk)
    );

    always_ff @(posedge preload_clk) begin
      preload <= write_field;
    end

    // SHADOW
    assign start_field = (start_bypass & preload_hit) ? write_field : preload;

    clock_gate u_shadow_gate (
      .clk         (unit_clk),
      .enable      (bank_load[s] | (process_start & start_filled[s]) | rst),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      shadow <= process_start ? start_field : bank_field;
    end

    // ACTIVE
    // An empty slot that stays empty keeps its clock off at the region change.
    clock_gate u_active_gate (
      .clk         (unit_clk),
      .enable      ((active_load & (shadow_filled[s] | filled)) | rst),
      .test_enable (scan_en),
      .gated_clk   (active_clk)
    );

    always_ff @(posedge active_clk) begin
      active <= shadow;
    end

    always_ff @(posedge active_clk) begin
      if (rst) begin
        filled <= 1'b0;
      end else begin
        filled <= shadow_filled[s];
      end
    end

    assign active_filled[s] = filled;
    assign active_eta[s] = active[9:0];
    assign active_phi[s] = active[19:10];
  end

  // INVARIANTS
  assert property (@(posedge clk) disable iff (rst !== 1'b0) ~(process_start & (|bank_load)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) ~(process_start & active_load));

  // FIELDS NOT USED HERE
  logic unused_data;

  assign unused_data = ^{cluster_write_data[63:39], bank_data[63:39]};

endmodule
