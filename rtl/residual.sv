// Residual of one lane: the energy of each own cluster that its tracks and the copies' tracks leave unlinked.
module residual
  import punata_met_pkg::*;
#(
  parameter int LANE = 0,
  parameter int OWN_SLOTS = 8
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,

  // REGION RESULTS OF THIS LANE
  input  logic                               region_done,
  input  logic                               region_done_next,
  input  logic [2:0]                         region_index,
  input  logic [OWN_SLOTS-1:0]               own_valid,
  input  logic [OWN_SLOTS-1:0][15:0]         own_et,
  input  logic [OWN_SLOTS-1:0][9:0]          own_eta,
  input  logic [OWN_SLOTS-1:0][9:0]          own_phi,
  input  logic [OWN_SLOTS-1:0][20:0]         own_sum,

  // COPY SUMS OF THE OTHER LANE
  input  logic [COPY_SLOTS-1:0]              credit_valid,
  input  logic [COPY_SLOTS-1:0][20:0]        credit_sum,
  input  logic [COPY_SLOTS-1:0][2:0]         credit_word,

  // NEUTRAL WORDS: RESIDUAL 15:0, ETA 25:16, PHI 35:26
  output logic [OWN_SLOTS-COPY_SLOTS-1:0][35:0] early_word,
  output logic [COPY_SLOTS-1:0][35:0]        late_own_word,
  output logic [COPY_SLOTS-1:0][35:0]        late_held_word
);

  localparam int EARLY_SLOTS = OWN_SLOTS - COPY_SLOTS;
  localparam int LATE_SLOTS = COPY_SLOTS;

  // Copy slots 0 and 1 of a region hold copies from its lower neighbour and slots 2 and 3 from its
  // upper one. Region 2k is the lower neighbour of region 2k+1 in the same pair, so lane 0 credits its
  // current region from slots 0 and 1 of the other lane, and lane 1 from slots 2 and 3.
  localparam int SAME_PAIR_FIRST = (LANE == 0) ? 0 : 2;
  localparam int OTHER_PAIR_FIRST = (LANE == 0) ? 2 : 0;

  // UNIT GATE
  logic unit_busy;
  logic unit_clk;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_busy | rst),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // CAPTURE
  // The capture is clocked only when a slot or a credit is valid, or when the last capture had one
  // and must be cleared. A skipped capture leaves every residual at zero, so the stale positions
  // belong to words that are never sent. The live flags are set in reset, so that the first
  // capture and load after it always take place.
  logic index_clk;
  logic capture_clk;
  logic capture_enable;
  logic captured_live;   // the last capture had a valid slot or credit

  assign capture_enable = region_done & ((|own_valid) | (|credit_valid) | captured_live);

  clock_gate u_index_gate (
    .clk         (unit_clk),
    .enable      (region_done | rst),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  clock_gate u_capture_gate (
    .clk         (unit_clk),
    .enable      (capture_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  logic [OWN_SLOTS-1:0][21:0]  own_difference;
  logic [OWN_SLOTS-1:0][15:0]  own_rest;
  logic [OWN_SLOTS-1:0][15:0]  captured_rest;   // ET less own sum, floored at zero
  logic [OWN_SLOTS-1:0][9:0]   captured_eta;
  logic [OWN_SLOTS-1:0][9:0]   captured_phi;
  logic [2:0]                  captured_index;
  logic [COPY_SLOTS-1:0]       crossing_valid;
  logic [COPY_SLOTS-1:0][20:0] crossing_sum;
  logic [COPY_SLOTS-1:0][2:0]  crossing_word;

  always_comb begin
    for (int slot = 0; slot < OWN_SLOTS; slot++) begin
      own_difference[slot] = {6'd0, own_et[slot]} - {1'b0, own_sum[slot]};
      own_rest[slot] = (own_valid[slot] && !own_difference[slot][21]) ? own_difference[slot][15:0] : 16'd0;
    end
  end

  always_ff @(posedge index_clk) begin
    captured_index <= region_index;
  end

  always_ff @(posedge capture_clk) begin
    captured_rest <= own_rest;
    captured_eta <= own_eta;
    captured_phi <= own_phi;
    crossing_valid <= credit_valid;
    crossing_sum <= credit_sum;
    crossing_word <= credit_word;
  end

  always_ff @(posedge capture_clk) begin
    if (rst) begin
      captured_live <= 1'b1;
    end else begin
      captured_live <= (|own_valid) | (|credit_valid);
    end
  end

  logic complete;   // the cycle after region_done

  always_ff @(posedge clk) begin
    if (rst) begin
      complete <= 1'b0;
    end else begin
      complete <= region_done;
    end
  end

  // PAIR ROLES
  // Lane 0 receives the credits for region 2k+2 one pair early and keeps them until that region
  // arrives. Region 0 instead waits in the held slots for the credits of region 15 at pair 7. Lane 1
  // holds region 2k+1 until pair k+1 brings its other credits, and region 15 takes the credits that
  // region 0 left at pair 0.
  logic first_pair;
  logic last_pair;
  logic apply_pending;
  logic hold_own;
  logic store_pending;

  assign first_pair = captured_index == 3'd0;
  assign last_pair = captured_index == 3'd7;

  if (LANE == 0) begin : g_lower_lane
    assign apply_pending = !first_pair;
    assign hold_own = first_pair;
    assign store_pending = !last_pair;
  end else begin : g_upper_lane
    assign apply_pending = last_pair;
    assign hold_own = !last_pair;
    assign store_pending = first_pair;
  end

  // CREDITS OF THE LATE SLOTS
  logic [LATE_SLOTS-1:0][1:0][20:0] same_credit;
  logic [LATE_SLOTS-1:0][1:0][20:0] other_credit;
  logic [LATE_SLOTS-1:0][21:0]      other_total;
  logic [LATE_SLOTS-1:0][16:0]      pending_credit;   // saturated, any value above 65535 empties the slot
  logic [LATE_SLOTS-1:0][16:0]      pending_used;

  always_comb begin
    for (int late = 0; late < LATE_SLOTS; late++) begin
      for (int copy = 0; copy < 2; copy++) begin
        if (crossing_valid[SAME_PAIR_FIRST + copy] && crossing_word[SAME_PAIR_FIRST + copy] == 3'(EARLY_SLOTS + late)) begin
          same_credit[late][copy] = crossing_sum[SAME_PAIR_FIRST + copy];
        end else begin
          same_credit[late][copy] = 21'd0;
        end
        if (crossing_valid[OTHER_PAIR_FIRST + copy] && crossing_word[OTHER_PAIR_FIRST + copy] == 3'(EARLY_SLOTS + late)) begin
          other_credit[late][copy] = crossing_sum[OTHER_PAIR_FIRST + copy];
        end else begin
          other_credit[late][copy] = 21'd0;
        end
      end
      other_total[late] = {1'b0, other_credit[late][0]} + {1'b0, other_credit[late][1]};
      pending_used[late] = apply_pending ? pending_credit[late] : 17'd0;
    end
  end

  // LATE RESIDUALS
  logic [LATE_SLOTS-1:0][24:0] own_value;
  logic [LATE_SLOTS-1:0][24:0] held_value;
  logic [LATE_SLOTS-1:0][15:0] late_own_rest;
  logic [LATE_SLOTS-1:0][15:0] held_rest;
  logic [LATE_SLOTS-1:0][9:0]  held_eta;
  logic [LATE_SLOTS-1:0][9:0]  held_phi;
  logic [LATE_SLOTS-1:0][15:0] late_held_rest;

  always_comb begin
    for (int late = 0; late < LATE_SLOTS; late++) begin
      own_value[late] = {9'd0, captured_rest[EARLY_SLOTS + late]} - {4'd0, same_credit[late][0]} - {4'd0, same_credit[late][1]} - {8'd0, pending_used[late]};
      late_own_rest[late] = own_value[late][24] ? 16'd0 : own_value[late][15:0];
      held_value[late] = {9'd0, held_rest[late]} - {3'd0, other_total[late]};
      late_held_rest[late] = held_value[late][24] ? 16'd0 : held_value[late][15:0];
    end
  end

  // HELD LATE SLOTS
  // Held and pending registers load only when the capture or their own contents can be nonzero.
  logic held_clk;
  logic held_live;

  clock_gate u_held_gate (
    .clk         (unit_clk),
    .enable      ((complete & hold_own & (captured_live | held_live)) | rst),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    for (int late = 0; late < LATE_SLOTS; late++) begin
      held_rest[late] <= late_own_rest[late];
      held_eta[late] <= captured_eta[EARLY_SLOTS + late];
      held_phi[late] <= captured_phi[EARLY_SLOTS + late];
    end
  end

  always_ff @(posedge held_clk) begin
    if (rst) begin
      held_live <= 1'b1;
    end else begin
      held_live <= captured_live;
    end
  end

  // PENDING CREDITS
  logic pending_clk;
  logic pending_live;

  clock_gate u_pending_gate (
    .clk         (unit_clk),
    .enable      ((complete & store_pending & (captured_live | pending_live)) | rst),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    for (int late = 0; late < LATE_SLOTS; late++) begin
      if (other_total[late][21:17] != 5'd0) begin
        pending_credit[late] <= 17'h1FFFF;
      end else begin
        pending_credit[late] <= other_total[late][16:0];
      end
    end
  end

  always_ff @(posedge pending_clk) begin
    if (rst) begin
      pending_live <= 1'b1;
    end else begin
      pending_live <= captured_live;
    end
  end

  // UNIT BUSY
  // The held and pending gates open in the cycle after a region result, and only while a capture can
  // be live.
  logic busy_next;

  assign busy_next = region_done_next
                   | (region_done & ((|own_valid) | (|credit_valid)))
                   | (region_done & (captured_live | held_live | pending_live));

  always_ff @(posedge clk) begin
    if (rst) begin
      unit_busy <= 1'b0;
    end else begin
      unit_busy <= busy_next;
    end
  end

  // WORDS
  always_comb begin
    for (int slot = 0; slot < EARLY_SLOTS; slot++) begin
      early_word[slot] = {captured_phi[slot], captured_eta[slot], captured_rest[slot]};
    end
    for (int late = 0; late < LATE_SLOTS; late++) begin
      late_own_word[late] = {captured_phi[EARLY_SLOTS + late], captured_eta[EARLY_SLOTS + late], late_own_rest[late]};
      late_held_word[late] = {held_phi[late], held_eta[late], late_held_rest[late]};
    end
  end

endmodule
