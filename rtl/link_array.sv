// Link array of one lane: each track is broadcast to the cluster slots and its pT summed on the nearest.
module link_array
  import punata_met_pkg::*;
#(
  parameter int LANE = 0,
  parameter int OWN_SLOTS = 8,
  localparam int SLOTS = OWN_SLOTS + COPY_SLOTS
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  // EVENT START
  input  logic                              process_start,
  input  logic                              process_start_next,
  input  logic                              process_parity,
  input  config_t                           process_config,

  // OCCUPANCY AND CLUSTER WRITES OF INGEST
  input  logic [1:0][7:0][4:0]              track_count,
  input  logic [1:0][7:0][11:0]             cluster_filled,
  input  logic                              cluster_write,
  input  logic                              cluster_write_parity,
  input  logic [6:0]                        cluster_write_addr,
  input  logic [63:0]                       cluster_write_data,
  input  logic                              preload_write_next,

  // BANK READS, BY FRAME PARITY
  output logic                              track_read,
  output logic [6:0]                        track_read_addr,
  output logic                              cluster_read,
  output logic [6:0]                        cluster_read_addr,
  output logic                              read_parity,
  input  logic [1:0][63:0]                  track_bank_data,
  input  logic [1:0][63:0]                  cluster_bank_data,

  // TRACKS TO THE CHARGED PROJECTION
  output logic                              track_valid,
  output logic                              track_parity,
  output logic [15:0]                       track_pt,
  output logic [9:0]                        track_phi,
  output logic [8:0]                        track_weight,

  // REGION RESULTS
  output logic                              region_done,
  output logic                              region_done_next,
  output logic [2:0]                        region_index,
  output logic [OWN_SLOTS-1:0]              own_valid,
  output logic [OWN_SLOTS-1:0][15:0]        own_et,
  output logic [OWN_SLOTS-1:0][9:0]         own_eta,
  output logic [OWN_SLOTS-1:0][9:0]         own_phi,
  output logic [OWN_SLOTS-1:0][20:0]        own_sum,
  output logic [COPY_SLOTS-1:0]             copy_valid,
  output logic [COPY_SLOTS-1:0][20:0]       copy_sum,
  output logic [COPY_SLOTS-1:0][2:0]        copy_word
);

  // UNIT GATE
  logic unit_busy;
  logic unit_clk;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_busy | rst),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // SEQUENCER
  logic [SLOTS-1:0] start_filled;
  logic [SLOTS-1:0] bank_load;
  logic             active_load;
  logic [SLOTS-1:0] next_filled;
  logic             data_track;
  logic             data_parity;
  logic             data_first;
  logic             data_first_next;
  logic             data_last;
  logic [2:0]       data_region;
  logic [8:0]       window_eta;
  logic [8:0]       window_phi;
  logic [15:0]      link_min_pt;

  process_sequencer #(
    .LANE      (LANE),
    .OWN_SLOTS (OWN_SLOTS)
  ) u_sequencer (
    .clk               (clk),
    .unit_clk          (unit_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .process_start     (process_start),
    .process_parity    (process_parity),
    .process_config    (process_config),
    .track_count       (track_count),
    .cluster_filled    (cluster_filled),
    .track_read        (track_read),
    .track_read_addr   (track_read_addr),
    .cluster_read      (cluster_read),
    .cluster_read_addr (cluster_read_addr),
    .read_parity       (read_parity),
    .start_filled      (start_filled),
    .bank_load         (bank_load),
    .active_load       (active_load),
    .next_filled       (next_filled),
    .data_track        (data_track),
    .data_parity       (data_parity),
    .data_first        (data_first),
    .data_first_next   (data_first_next),
    .data_last         (data_last),
    .data_region       (data_region),
    .window_eta        (window_eta),
    .window_phi        (window_phi),
    .link_min_pt       (link_min_pt)
  );

  // SLOT SETS
  logic [SLOTS-1:0]              active_filled;
  logic [SLOTS-1:0][9:0]         active_eta;
  logic [SLOTS-1:0][9:0]         active_phi;
  logic [OWN_SLOTS-1:0][15:0]    active_et;
  logic [COPY_SLOTS-1:0][2:0]    active_home;

  slot_set #(
    .OWN_SLOTS (OWN_SLOTS)
  ) u_slot_set (
    .clk                  (clk),
    .unit_clk             (unit_clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .cluster_write        (cluster_write),
    .cluster_write_parity (cluster_write_parity),
    .cluster_write_addr   (cluster_write_addr),
    .cluster_write_data   (cluster_write_data),
    .process_start        (process_start),
    .process_parity       (process_parity),
    .start_filled         (start_filled),
    .bank_load            (bank_load),
    .bank_data            (cluster_bank_data[data_parity]),
    .active_load          (active_load),
    .next_filled          (next_filled),
    .active_filled        (active_filled),
    .active_eta           (active_eta),
    .active_phi           (active_phi),
    .active_et            (active_et),
    .active_home          (active_home)
  );

  // TRACK BROADCAST REGISTER
  // Read data goes from the SRAM straight into this register.
  logic [63:0] track_word;
  logic        broadcast_clk;
  logic        broadcast_valid;
  logic        broadcast_first;
  logic        broadcast_last;
  logic        broadcast_parity;
  logic [2:0]  broadcast_region;
  logic [15:0] broadcast_pt;
  logic [9:0]  broadcast_eta;
  logic [9:0]  broadcast_phi;
  logic [8:0]  broadcast_weight;

  assign track_word = track_bank_data[data_parity];

  clock_gate u_broadcast_gate (
    .clk         (unit_clk),
    .enable      (data_track | rst),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    broadcast_pt <= track_word[15:0];
    broadcast_eta <= track_word[25:16];
    broadcast_phi <= track_word[35:26];
    broadcast_weight <= track_word[44:36];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      broadcast_valid <= 1'b0;
      broadcast_first <= 1'b0;
      broadcast_last <= 1'b0;
      broadcast_parity <= 1'b0;
      broadcast_region <= '0;
    end else begin
      broadcast_valid <= data_track;
      broadcast_first <= data_first;
      broadcast_last <= data_last;
      broadcast_parity <= data_parity;
      broadcast_region <= data_region;
    end
  end

  assign track_valid = broadcast_valid;
  assign track_parity = broadcast_parity;
  assign track_pt = broadcast_pt;
  assign track_phi = broadcast_phi;
  assign track_weight = broadcast_weight;

  // DISTANCE AND WINDOW
  logic [SLOTS-1:0]       candidate;
  logic [SLOTS-1:0][9:0]  distance;
  logic                   link_allowed;

  for (genvar s = 0; s < SLOTS; s++) begin : g_distance
    distance_unit u_distance (
      .track_eta   (broadcast_eta),
      .track_phi   (broadcast_phi),
      .cluster_eta (active_eta[s]),
      .cluster_phi (active_phi[s]),
      .filled      (active_filled[s]),
      .window_eta  (window_eta),
      .window_phi  (window_phi),
      .candidate   (candidate[s]),
      .distance    (distance[s])
    );
  end

  assign link_allowed = broadcast_pt >= link_min_pt;

  logic                   distance_clk;
  logic [SLOTS-1:0]       distance_candidate;
  logic [SLOTS-1:0][9:0]  distance_value;
  logic [15:0]            distance_pt;
  logic                   distance_link;
  logic                   distance_first;
  logic                   distance_last;

  clock_gate u_distance_gate (
    .clk         (unit_clk),
    .enable      (broadcast_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (distance_clk)
  );

  always_ff @(posedge distance_clk) begin
    distance_candidate <= candidate;
    distance_value <= distance;
    distance_pt <= broadcast_pt;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      distance_link <= 1'b0;
      distance_first <= 1'b0;
      distance_last <= 1'b0;
    end else begin
      distance_link <= broadcast_valid & link_allowed;
      distance_first <= broadcast_first;
      distance_last <= broadcast_last;
    end
  end

  // MINIMUM
  // The one-hot winner is registered and enables the accumulators with no further logic.
  logic [SLOTS-1:0] winner;
  logic [SLOTS-1:0] winner_slots;
  logic [15:0]      winner_pt;
  logic             winner_link;
  logic             winner_first;
  logic             winner_last;
  logic             winner_clk;
  logic             winner_pt_clk;

  slot_minimum #(
    .SLOTS (SLOTS)
  ) u_minimum (
    .candidate (distance_candidate),
    .distance  (distance_value),
    .winner    (winner)
  );

  clock_gate u_winner_gate (
    .clk         (unit_clk),
    .enable      (distance_link | winner_link | rst),
    .test_enable (scan_en),
    .gated_clk   (winner_clk)
  );

  always_ff @(posedge winner_clk) begin
    if (rst) begin
      winner_slots <= '0;
    end else begin
      winner_slots <= distance_link ? winner : '0;
    end
  end

  clock_gate u_winner_pt_gate (
    .clk         (unit_clk),
    .enable      (distance_link | rst),
    .test_enable (scan_en),
    .gated_clk   (winner_pt_clk)
  );

  always_ff @(posedge winner_pt_clk) begin
    winner_pt <= distance_pt;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      winner_link <= 1'b0;
      winner_first <= 1'b0;
      winner_last <= 1'b0;
    end else begin
      winner_link <= distance_link;
      winner_first <= distance_first;
      winner_last <= distance_last;
    end
  end

  // ACCUMULATE
  // sum_last marks the cycle in which the accumulators hold the region's final sums.
  logic                   sum_last;
  logic [SLOTS-1:0][20:0] slot_sum;
  logic [SLOTS-1:0]       slot_live;

  for (genvar s = 0; s < SLOTS; s++) begin : g_accumulator
    slot_accumulator u_accumulator (
      .clk      (clk),
      .unit_clk (unit_clk),
      .rst      (rst),
      .scan_en  (scan_en),
      .link     (winner_slots[s]),
      .first    (winner_first),
      .pt       (winner_pt),
      .capture  (sum_last),
      .sum      (slot_sum[s]),
      .live     (slot_live[s])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_last <= 1'b0;
      region_done <= 1'b0;
    end else begin
      sum_last <= winner_last;
      region_done <= sum_last;
    end
  end

  assign region_done_next = sum_last;

  for (genvar s = 0; s < OWN_SLOTS; s++) begin : g_own_sum
    assign own_sum[s] = slot_sum[s];
  end

  for (genvar c = 0; c < COPY_SLOTS; c++) begin : g_copy_sum
    assign copy_sum[c] = slot_sum[OWN_SLOTS + c];
  end

  // REGION CLUSTERS
  // The active set moves on when the region's last track leaves the broadcast register, so
  // the clusters are kept here until the region result is out.
  logic index_clk;

  clock_gate u_index_gate (
    .clk         (unit_clk),
    .enable      (broadcast_last | rst),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    if (rst) begin
      region_index <= '0;
    end else begin
      region_index <= broadcast_region;
    end
  end

  for (genvar s = 0; s < OWN_SLOTS; s++) begin : g_own_cluster
    logic        cluster_clk;
    logic        valid;
    logic [15:0] et;
    logic [9:0]  eta;
    logic [9:0]  phi;

    clock_gate u_cluster_gate (
      .clk         (unit_clk),
      .enable      ((broadcast_last & (active_filled[s] | valid)) | rst),
      .test_enable (scan_en),
      .gated_clk   (cluster_clk)
    );

    always_ff @(posedge cluster_clk) begin
      if (rst) begin
        valid <= 1'b0;
      end else begin
        valid <= active_filled[s];
      end
    end

    always_ff @(posedge cluster_clk) begin
      et <= active_et[s];
      eta <= active_eta[s];
      phi <= active_phi[s];
    end

    assign own_valid[s] = valid;
    assign own_et[s] = et;
    assign own_eta[s] = eta;
    assign own_phi[s] = phi;
  end

  for (genvar c = 0; c < COPY_SLOTS; c++) begin : g_copy_cluster
    logic       cluster_clk;
    logic       valid;
    logic [2:0] home;

    clock_gate u_cluster_gate (
      .clk         (unit_clk),
      .enable      ((broadcast_last & (active_filled[OWN_SLOTS + c] | valid)) | rst),
      .test_enable (scan_en),
      .gated_clk   (cluster_clk)
    );

    always_ff @(posedge cluster_clk) begin
      if (rst) begin
        valid <= 1'b0;
      end else begin
        valid <= active_filled[OWN_SLOTS + c];
      end
    end

    always_ff @(posedge cluster_clk) begin
      home <= active_home[c];
    end

    assign copy_valid[c] = valid;
    assign copy_word[c] = home;
  end

  // UNIT BUSY
  // The winner register enters with its own value only while its gate is closed, since it then keeps
  // it. The accumulators open at a region change or a result only when a slot holds a sum, which a
  // link of the cycle before can start. Thresholds and filled bits behind gates are left out.
  logic slots_live;
  logic busy_next;

  assign slots_live = (|slot_live) | (|winner_slots);

  assign busy_next = process_start_next | data_first_next | preload_write_next
                   | cluster_read | track_read | data_track | data_last
                   | broadcast_valid | distance_link | ((|winner_slots) & ~winner_link)
                   | ((distance_first | winner_last) & slots_live);

  always_ff @(posedge clk) begin
    if (rst) begin
      unit_busy <= 1'b0;
    end else begin
      unit_busy <= busy_next;
    end
  end

  // INVARIANTS
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (winner_slots & (winner_slots - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) ~(region_done & sum_last));

  // FIELDS NOT USED HERE
  logic unused_data;

  assign unused_data = ^{track_word[63:45], active_eta[SLOTS-1:OWN_SLOTS], active_phi[SLOTS-1:OWN_SLOTS]};

endmodule
