// Ingest of one lane: port registers, framing, track packing, cluster slots and copies to the other lane.
module ingest
  import punata_met_pkg::*;
#(
  parameter int LANE = 0,
  parameter int OWN_SLOTS = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // WEST PORT
  input  logic                   in_start,
  input  logic                   trk_valid,
  input  logic [63:0]            trk_data,
  input  logic                   clu_valid,
  input  logic [63:0]            clu_data,

  // FRAME
  input  logic                   ingest_valid,
  input  logic [6:0]             ingest_cycle,
  input  logic                   ingest_parity,
  input  config_t                ingest_config,

  // COPIES BETWEEN LANES
  output logic                   copy_valid_out,
  output logic                   copy_valid_next,
  output logic [63:0]            copy_word_out,
  input  logic                   copy_valid_in,
  input  logic                   copy_valid_in_next,
  input  logic [63:0]            copy_word_in,

  // BANK WRITES
  output logic                   track_write,
  output logic                   track_write_parity,
  output logic [6:0]             track_write_addr,
  output logic [63:0]            track_write_data,
  output logic                   cluster_write,
  output logic                   cluster_write_parity,
  output logic [6:0]             cluster_write_addr,
  output logic [63:0]            cluster_write_data,
  output logic                   preload_write_next,

  // OCCUPANCY OF THE LAST FINISHED FRAME OF EACH PARITY
  output logic [1:0][7:0][4:0]   track_count,
  output logic [1:0][7:0][11:0]  cluster_filled,

  // COUNTER INCREMENTS
  output logic [1:0]             count_framing,
  output logic [1:0]             count_dropped
);

  // Copy word between the lanes, zero above bit 48. Bits 38:0 are the bank word of the copy
  // (cluster fields and home slot). A cluster near both edges sends both copies in one word.
  typedef struct packed {
    logic [2:0]  high_block;  // target block of a copy into words 10 and 11
    logic        high_index;
    logic        high_valid;
    logic [2:0]  low_block;   // target block of a copy into words 8 and 9
    logic        low_index;
    logic        low_valid;
    logic [2:0]  home_slot;
    logic [35:0] cluster;
  } copy_word_t;

  localparam logic [3:0] SLOT_COUNT = 4'(OWN_SLOTS);
  localparam logic [2:0] TOP_SLOT = 3'(OWN_SLOTS - 1);
  localparam logic       LANE_BIT = 1'(LANE);

  // UNIT GATE
  logic unit_busy;
  logic unit_clk;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_busy | rst),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // CONTROL CLOCK
  logic lane_enabled;
  logic decide_active;
  logic control_enable;
  logic control_clk;

  assign lane_enabled = ingest_config.lane_enable[LANE];
  assign control_enable = (ingest_valid & lane_enabled) | decide_active | rst;

  // A lane that the frame's set disables keeps even its control registers still. The gate stays on
  // the tap, because it is open in every cycle of every frame, empty or not.
  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // PORT REGISTERS
  logic        port_track_valid;
  logic [44:0] port_track_data;
  logic        port_cluster_valid;
  logic [35:0] port_cluster_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_track_valid <= 1'b0;
      port_cluster_valid <= 1'b0;
    end else begin
      port_track_valid <= trk_valid;
      port_cluster_valid <= clu_valid;
    end
  end

  // The data registers load only with their valid, so that words on an idle port do not toggle
  // the lane. The pin still goes straight to the register.
  logic port_track_clk;
  logic port_cluster_clk;

  clock_gate u_port_track_gate (
    .clk         (clk),
    .enable      (trk_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (port_track_clk)
  );

  clock_gate u_port_cluster_gate (
    .clk         (clk),
    .enable      (clu_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (port_cluster_clk)
  );

  always_ff @(posedge port_track_clk) begin
    port_track_data <= trk_data[44:0];
  end

  always_ff @(posedge port_cluster_clk) begin
    port_cluster_data <= clu_data[35:0];
  end

  // FRAME POSITION
  logic [2:0] block;
  logic [3:0] block_cycle;
  logic       frame_start;

  assign block = ingest_cycle[6:4];
  assign block_cycle = ingest_cycle[3:0];
  assign frame_start = ingest_valid & (ingest_cycle == 7'd0);

  // FRAMING ERRORS
  logic track_framing;
  logic cluster_framing;

  assign track_framing = port_track_valid & lane_enabled & ~ingest_valid;
  assign cluster_framing = port_cluster_valid & lane_enabled & (~ingest_valid | block_cycle[3]);

  // TRACK PACKING
  logic        track_accept;
  logic        track_clk;
  logic        track_write_valid;
  logic [3:0]  track_index;
  logic        track_parity;
  logic [6:0]  track_address;
  logic [44:0] track_data;

  assign track_accept = port_track_valid & lane_enabled & ingest_valid;

  clock_gate u_track_gate (
    .clk         (unit_clk),
    .enable      (track_accept | rst),
    .test_enable (scan_en),
    .gated_clk   (track_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      track_write_valid <= 1'b0;
      track_index <= '0;
    end else begin
      track_write_valid <= track_accept;
      if (ingest_valid & (block_cycle == 4'd15)) begin
        track_index <= '0;
      end else if (track_accept) begin
        track_index <= track_index + 4'd1;
      end
    end
  end

  always_ff @(posedge track_clk) begin
    track_parity <= ingest_parity;
    track_address <= {block, track_index};
    track_data <= port_track_data;
  end

  // EDGE CANDIDATES
  // The edges of a region have their low six bits all zero (lo) or all one (hi), so only the
  // upper four bits of each distance need a subtraction.
  logic [3:0] edge_bits;
  logic [9:0] lower_distance;
  logic [9:0] upper_distance;
  logic       lower_candidate;
  logic       upper_candidate;

  assign edge_bits = {~block[2], block[1:0], LANE_BIT};
  assign lower_distance = {port_cluster_data[35:32] - edge_bits, port_cluster_data[31:26]};
  assign upper_distance = {edge_bits - port_cluster_data[35:32], ~port_cluster_data[31:26]};
  assign lower_candidate = ~lower_distance[9] & (lower_distance[8:0] < ingest_config.win_phi);
  assign upper_candidate = ~upper_distance[9] & (upper_distance[8:0] < ingest_config.win_phi);

  // DECISION STAGE
  logic        cluster_accept;
  logic        decide_clk;
  logic [6:0]  decide_cycle;
  logic        decide_parity;
  logic        decide_cluster;
  logic [35:0] decide_data;
  logic        decide_lower;
  logic        decide_upper;
  logic [2:0]  decide_block;

  assign cluster_accept = port_cluster_valid & lane_enabled & ingest_valid & ~block_cycle[3];

  clock_gate u_decide_gate (
    .clk         (unit_clk),
    .enable      (cluster_accept | rst),
    .test_enable (scan_en),
    .gated_clk   (decide_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      decide_active <= 1'b0;
      decide_cycle <= '0;
      decide_parity <= 1'b0;
      decide_cluster <= 1'b0;
    end else begin
      decide_active <= ingest_valid & lane_enabled;
      decide_cycle <= ingest_cycle;
      decide_parity <= ingest_parity;
      decide_cluster <= cluster_accept;
    end
  end

  always_ff @(posedge decide_clk) begin
    decide_data <= port_cluster_data;
    decide_lower <= lower_candidate;
    decide_upper <= upper_candidate;
  end

  assign decide_block = decide_cycle[6:4];

  // SLOTS AND COPIES OF THE REGION
  logic [2:0] next_up;
  logic [2:0] next_down;
  logic [3:0] slots_taken;
  logic [1:0] lower_copies;
  logic [1:0] upper_copies;
  logic       region_full;
  logic       store;
  logic       copy_lower;
  logic       copy_upper;
  logic       copied;
  logic [2:0] home_slot;
  logic       cluster_refused;
  logic       lower_refused;
  logic       upper_refused;
  logic [1:0] dropped;
  logic       region_clear;

  assign region_full = slots_taken == SLOT_COUNT;
  assign store = decide_cluster & ~region_full;
  assign copy_lower = store & decide_lower & ~lower_copies[1];
  assign copy_upper = store & decide_upper & ~upper_copies[1];
  assign copied = copy_lower | copy_upper;
  assign home_slot = copied ? next_down : next_up;
  assign cluster_refused = decide_cluster & region_full;
  assign lower_refused = store & decide_lower & lower_copies[1];
  assign upper_refused = store & decide_upper & upper_copies[1];
  assign dropped = 2'(cluster_refused) + 2'(lower_refused) + 2'(upper_refused);

  // The second half of a block has no clusters, so the region state restarts there.
  assign region_clear = decide_active & (decide_cycle[3:0] == 4'd8);

  always_ff @(posedge control_clk) begin
    if (rst | region_clear) begin
      next_up <= '0;
      next_down <= TOP_SLOT;
      slots_taken <= '0;
      lower_copies <= '0;
      upper_copies <= '0;
    end else if (store) begin
      slots_taken <= slots_taken + 4'd1;
      lower_copies <= lower_copies + 2'(copy_lower);
      upper_copies <= upper_copies + 2'(copy_upper);
      if (copied) begin
        next_down <= next_down - 3'd1;
      end else begin
        next_up <= next_up + 3'd1;
      end
    end
  end

  // COPIES FROM THE OTHER LANE
  // Copies of the other lane's block k are all in the hold registers by block cycle 10 of
  // block k, and are written in block cycles 10 to 13, when this lane has no own cluster writes.
  logic             crossing_accept;
  logic             crossing_clk;
  logic             crossing_valid;
  copy_word_t       crossing_word;
  logic [3:0]       hold_load;
  logic [3:0]       hold_valid;
  logic [3:0][2:0]  hold_block;
  logic [3:0][38:0] hold_data;
  logic             copy_turn;
  logic [1:0]       copy_index;
  logic             copy_write;

  assign crossing_accept = copy_valid_in & decide_active;

  clock_gate u_crossing_gate (
    .clk         (unit_clk),
    .enable      (crossing_accept | rst),
    .test_enable (scan_en),
    .gated_clk   (crossing_clk)
  );

  always_ff @(posedge crossing_clk) begin
    crossing_word <= copy_word_in[48:0];
  end

  assign hold_load[0] = crossing_valid & crossing_word.low_valid & ~crossing_word.low_index;
  assign hold_load[1] = crossing_valid & crossing_word.low_valid & crossing_word.low_index;
  assign hold_load[2] = crossing_valid & crossing_word.high_valid & ~crossing_word.high_index;
  assign hold_load[3] = crossing_valid & crossing_word.high_valid & crossing_word.high_index;

  for (genvar word = 0; word < 4; word++) begin : g_hold
    logic        hold_clk;
    logic [2:0]  target_block;
    logic [38:0] bank_word;

    clock_gate u_hold_gate (
      .clk         (unit_clk),
      .enable      (hold_load[word] | rst),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      target_block <= (word < 2) ? crossing_word.low_block : crossing_word.high_block;
      bank_word <= {crossing_word.home_slot, crossing_word.cluster};
    end

    assign hold_block[word] = target_block;
    assign hold_data[word] = bank_word;
  end

  assign copy_turn = decide_active & decide_cycle[3]
                   & (decide_cycle[2:0] >= 3'd2) & (decide_cycle[2:0] <= 3'd5);
  assign copy_index = decide_cycle[1:0] - 2'd2;
  assign copy_write = copy_turn & hold_valid[copy_index];

  always_ff @(posedge control_clk) begin
    if (rst) begin
      crossing_valid <= 1'b0;
      hold_valid <= '0;
    end else begin
      crossing_valid <= crossing_accept;
      for (int word = 0; word < 4; word++) begin
        if (hold_load[word]) begin
          hold_valid[word] <= 1'b1;
        end else if (copy_turn & (copy_index == 2'(word))) begin
          hold_valid[word] <= 1'b0;
        end
      end
    end
  end

  // CLUSTER WRITE AND COPY OUT
  logic        cluster_load;
  logic        write_clk;
  logic [6:0]  cluster_address_next;
  logic [38:0] cluster_data_next;
  logic        cluster_write_valid;
  logic        cluster_parity;
  logic [6:0]  cluster_address;
  logic [38:0] cluster_data;
  logic        copy_valid;
  logic        low_valid;
  logic        low_index;
  logic [2:0]  low_block;
  logic        high_valid;
  logic        high_index;
  logic [2:0]  high_block;
  copy_word_t  copy_out;

  assign cluster_load = store | copy_write;
  assign cluster_address_next = store ? {decide_block, 1'b0, home_slot}
                                      : {hold_block[copy_index], 2'b10, copy_index};
  assign cluster_data_next = store ? {3'b000, decide_data} : hold_data[copy_index];

  clock_gate u_write_gate (
    .clk         (unit_clk),
    .enable      (cluster_load | rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      cluster_write_valid <= 1'b0;
      copy_valid <= 1'b0;
    end else begin
      cluster_write_valid <= cluster_load;
      copy_valid <= copied;
    end
  end

  // A copy through the lower edge goes to region r - 1, whose words 10 and 11 hold the copies
  // from its upper neighbour, and a copy through the upper edge to words 8 and 9 of region r + 1.
  always_ff @(posedge write_clk) begin
    cluster_parity <= decide_parity;
    cluster_address <= cluster_address_next;
    cluster_data <= cluster_data_next;
    low_valid <= copy_upper;
    low_index <= upper_copies[0];
    low_block <= decide_block + 3'(LANE);
    high_valid <= copy_lower;
    high_index <= lower_copies[0];
    high_block <= decide_block - 3'(1 - LANE);
  end

  always_comb begin
    copy_out = '0;
    copy_out.high_block = high_block;
    copy_out.high_index = high_index;
    copy_out.high_valid = high_valid;
    copy_out.low_block = low_block;
    copy_out.low_index = low_index;
    copy_out.low_valid = low_valid;
    copy_out.home_slot = cluster_address[2:0];
    copy_out.cluster = cluster_data[35:0];
  end

  // COUNTS
  logic       count_enable;
  logic       count_clk;
  logic [1:0] framing_next;
  logic [1:0] framing_count;
  logic [1:0] dropped_count;

  assign framing_next = 2'(track_framing) + 2'(cluster_framing);
  assign count_enable = (|framing_next) | (|dropped) | (|framing_count) | (|dropped_count) | rst;

  clock_gate u_count_gate (
    .clk         (unit_clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      framing_count <= '0;
      dropped_count <= '0;
    end else begin
      framing_count <= framing_next;
      dropped_count <= dropped;
    end
  end

  // OCCUPANCY
  for (genvar parity = 0; parity < 2; parity++) begin : g_parity
    for (genvar region = 0; region < 8; region++) begin : g_region
      logic                 occupancy_clear;
      logic                 track_update;
      logic                 cluster_update;
      logic                 occupancy_clk;
      logic [4:0]           tracks;
      logic [OWN_SLOTS-1:0] own_filled;
      logic [3:0]           copy_filled;

      assign occupancy_clear = frame_start & (ingest_parity == 1'(parity));
      assign track_update = track_accept & (ingest_parity == 1'(parity)) & (block == 3'(region));
      assign cluster_update = cluster_load & (decide_parity == 1'(parity))
                            & (cluster_address_next[6:4] == 3'(region));

      clock_gate u_occupancy_gate (
        .clk         (unit_clk),
        .enable      (occupancy_clear | track_update | cluster_update | rst),
        .test_enable (scan_en),
        .gated_clk   (occupancy_clk)
      );

      always_ff @(posedge occupancy_clk) begin
        if (rst) begin
          tracks <= '0;
          own_filled <= '0;
          copy_filled <= '0;
        end else begin
          if (occupancy_clear) begin
            tracks <= '0;
            own_filled <= '0;
            copy_filled <= '0;
          end
          if (track_update) begin
            tracks <= 5'(track_index) + 5'd1;
          end
          if (cluster_update & cluster_address_next[3]) begin
            copy_filled[cluster_address_next[1:0]] <= 1'b1;
          end
          if (cluster_update & ~cluster_address_next[3]) begin
            own_filled[cluster_address_next[2:0]] <= 1'b1;
          end
        end
      end

      assign track_count[parity][region] = tracks;

      always_comb begin
        cluster_filled[parity][region] = '0;
        cluster_filled[parity][region][OWN_SLOTS-1:0] = own_filled;
        cluster_filled[parity][region][11:8] = copy_filled;
      end
    end
  end

  // OUTPUTS
  // Registered valids are masked during reset, so that the first reset cycle writes no bank.
  assign track_write = track_write_valid & ~rst;
  assign track_write_parity = track_parity;
  assign track_write_addr = track_address;
  assign track_write_data = {19'd0, track_data};
  assign cluster_write = cluster_write_valid & ~rst;
  assign cluster_write_parity = cluster_parity;
  assign cluster_write_addr = cluster_address;
  assign cluster_write_data = {25'd0, cluster_data};
  assign copy_valid_out = copy_valid & ~rst;
  assign copy_valid_next = copied | (~control_enable & copy_valid);
  assign copy_word_out = {15'd0, copy_out};
  assign count_framing = framing_count & {2{~rst}};
  assign count_dropped = dropped_count & {2{~rst}};

  // UNIT BUSY
  // A register behind a gate enters with its own value only while that gate is closed, since it then
  // keeps it. The preload set of the link array takes the writes to region 0, so the link array opens
  // its unit gate for them a cycle ahead.
  assign preload_write_next = (cluster_load & (cluster_address_next[6:4] == 3'd0))
                            | (~control_enable & cluster_write_valid & (cluster_address[6:4] == 3'd0));

  // A word at frame cycle 0 reaches the gates one cycle after its pin, so the west pins of the lane
  // and in_start are the only early sign of it. A held copy opens the unit only for its write turn.
  logic       copy_turn_next;
  logic [1:0] copy_index_next;
  logic       busy_next;

  assign copy_turn_next = ingest_valid & ingest_cycle[3] & (ingest_cycle[2:0] >= 3'd2) & (ingest_cycle[2:0] <= 3'd5);
  assign copy_index_next = ingest_cycle[1:0] - 2'd2;

  assign busy_next = in_start | trk_valid | clu_valid
                   | track_framing | cluster_framing | (|dropped)
                   | cluster_accept | crossing_accept | copy_valid_in_next
                   | (copy_turn_next & (hold_valid[copy_index_next] | hold_load[copy_index_next]))
                   | (~control_enable & (decide_cluster | crossing_valid));

  always_ff @(posedge clk) begin
    if (rst) begin
      unit_busy <= 1'b0;
    end else begin
      unit_busy <= busy_next;
    end
  end

  // FIELDS NOT USED HERE
  logic unused_inputs;

  assign unused_inputs = ^{trk_data[63:45], clu_data[63:36], copy_word_in[63:49], ingest_config};

  // INVARIANTS
  for (genvar word = 0; word < 4; word++) begin : g_hold_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0) ~(hold_load[word] & hold_valid[word]));
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) ~(store & copy_write));

endmodule
