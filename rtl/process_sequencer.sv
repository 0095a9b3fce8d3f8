// Processing sequencer of one lane: bank reads in fixed order and the flags of the data stage.
module process_sequencer
  import punata_met_pkg::*;
#(
  parameter int LANE = 0,
  parameter int OWN_SLOTS = 8,
  localparam int SLOTS = OWN_SLOTS + COPY_SLOTS
) (
  input  logic                         clk,
  input  logic                         unit_clk,   // below the link array's unit gate
  input  logic                         rst,
  input  logic                         scan_en,

  // EVENT START
  input  logic                         process_start,
  input  logic                         process_parity,
  input  config_t                      process_config,
  input  logic [1:0][7:0][4:0]         track_count,
  input  logic [1:0][7:0][11:0]        cluster_filled,

  // BANK READS
  output logic                         track_read,
  output logic [6:0]                   track_read_addr,
  output logic                         cluster_read,
  output logic [6:0]                   cluster_read_addr,
  output logic                         read_parity,

  // SLOT SET CONTROL
  output logic [SLOTS-1:0]             start_filled,
  output logic [SLOTS-1:0]             bank_load,
  output logic                         active_load,
  output logic [SLOTS-1:0]             next_filled,

  // DATA STAGE
  output logic                         data_track,
  output logic                         data_parity,
  output logic                         data_first,
  output logic                         data_first_next,
  output logic                         data_last,
  output logic [2:0]                   data_region,

  // LINK SETTINGS OF THE EVENT IN THE LINK PIPELINE
  output logic [8:0]                   window_eta,
  output logic [8:0]                   window_phi,
  output logic [15:0]                  link_min_pt
);

  // OCCUPANCY AND SETTINGS OF THE EVENT
  // The occupancy is masked by the lane enable here, so a disabled lane reads no bank and
  // fills no slot.
  logic                      enabled;
  logic                      event_clk;
  logic                      event_parity;
  logic [7:0][4:0]           event_tracks;
  logic [7:1][SLOTS-1:0]     event_filled;
  logic [8:0]                event_window_eta;
  logic [8:0]                event_window_phi;
  logic [15:0]               event_min_pt;
  logic [7:0][SLOTS-1:0]     start_slots;

  assign enabled = process_config.lane_enable[LANE];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      start_slots[k] = {cluster_filled[process_parity][k][11:8],
                        cluster_filled[process_parity][k][OWN_SLOTS-1:0]};
    end
  end

  clock_gate u_event_gate (
    .clk         (unit_clk),
    .enable      (process_start | rst),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    if (rst) begin
      event_parity <= 1'b0;
      event_tracks <= '0;
      event_filled <= '0;
      event_window_eta <= '0;
      event_window_phi <= '0;
      event_min_pt <= '0;
    end else begin
      event_parity <= process_parity;
      for (int k = 0; k < 8; k++) begin
        event_tracks[k] <= enabled ? track_count[process_parity][k] : '0;
      end
      for (int k = 1; k < 8; k++) begin
        event_filled[k] <= enabled ? start_slots[k] : '0;
      end
      event_window_eta <= process_config.win_eta;
      event_window_phi <= process_config.win_phi;
      event_min_pt <= process_config.link_min_pt;
    end
  end

  // Region 0 goes from the preload set to the shadow set in the start cycle itself.
  assign start_filled = enabled ? start_slots[0] : '0;

  // POSITION COUNTER
  // One position per cycle from the cycle after process_start, 16 per region. The next event
  // can start in the cycle of position 127.
  logic       running;
  logic [6:0] position;
  logic [2:0] region;
  logic [3:0] index;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      position <= '0;
    end else if (process_start) begin
      running <= 1'b1;
      position <= '0;
    end else if (running) begin
      running <= position != 7'd127;
      position <= position + 7'd1;
    end
  end

  assign region = position[6:4];
  assign index = position[3:0];

  // TRACK READS
  assign track_read = running & ({1'b0, index} < event_tracks[region]);
  assign track_read_addr = position;
  assign read_parity = event_parity;

  // CLUSTER READS FOR THE NEXT REGION
  // Slot s of region k + 1 is read with track index s + 1 of region k, so the shadow set is
  // complete before the first track of region k + 1 reaches the data stage.
  logic [7:0][SLOTS-1:0] region_filled;
  logic [2:0]            next_region;
  logic [SLOTS-1:0]      slot_turn;
  logic [SLOTS-1:0]      slot_read;
  logic [3:0]            slot;
  logic [3:0]            word;

  assign region_filled[0] = '0;
  assign region_filled[7:1] = event_filled;
  assign next_region = region + 3'd1;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_turn[s] = running & (index == 4'(s + 1));
    end
  end

  assign slot_read = slot_turn & region_filled[next_region];
  assign slot = index - 4'd1;
  assign word = (slot < 4'(OWN_SLOTS)) ? slot : slot + 4'(8 - OWN_SLOTS);
  assign cluster_read = |slot_read;
  assign cluster_read_addr = {next_region, word};

  // DATA STAGE FLAGS
  assign data_first_next = running & (index == 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      data_track <= 1'b0;
      data_parity <= 1'b0;
      data_first <= 1'b0;
      data_last <= 1'b0;
      data_region <= '0;
      bank_load <= '0;
    end else begin
      data_track <= track_read;
      data_parity <= event_parity;
      data_first <= data_first_next;
      data_last <= running & (index == 4'd15);
      data_region <= region;
      bank_load <= slot_read;
    end
  end

  // REGION CHANGE
  // The first position of a region moves the shadow set to the active set, and the shadow
  // set takes the filled slots of the region after it (none after region 7).
  logic [2:0] data_next_region;

  assign data_next_region = data_region + 3'd1;
  assign active_load = data_first;
  assign next_filled = region_filled[data_next_region];

  // LINK SETTINGS
  // The previous event's last tracks are still in the distance stage two cycles after the next
  // event starts, so the settings move on with the first position of the event.
  logic settings_load;
  logic settings_clk;

  assign settings_load = data_first & (data_region == 3'd0);

  clock_gate u_settings_gate (
    .clk         (unit_clk),
    .enable      (settings_load | rst),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (rst) begin
      window_eta <= '0;
      window_phi <= '0;
      link_min_pt <= '0;
    end else begin
      window_eta <= event_window_eta;
      window_phi <= event_window_phi;
      link_min_pt <= event_min_pt;
    end
  end

  // INVARIANTS
  assert property (@(posedge clk) disable iff (rst !== 1'b0) ~process_start | ~running | (position == 7'd127));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) ~cluster_read | (next_region != 3'd0));

  // FIELDS NOT USED HERE
  localparam logic [11:0] USED_WORDS = {4'hf, 8'((1 << OWN_SLOTS) - 1)};

  logic unused_inputs;

  always_comb begin
    unused_inputs = ^{process_config.neutral_threshold, process_config.lane_enable};
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 8; k++) begin
        unused_inputs = unused_inputs ^ (^(cluster_filled[p][k] & ~USED_WORDS));
      end
    end
  end

endmodule
