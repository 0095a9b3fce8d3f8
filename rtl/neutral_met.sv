// Residuals of both lanes, the neutral scheduler, the three projection units and the MET close.
module neutral_met
  import punata_met_pkg::*;
#(
  parameter int OWN_SLOTS = 8
) (
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,

  // EVENT START
  input  logic                                   process_start,
  input  logic                                   process_start_next,
  input  logic                                   process_parity,
  input  config_t                                process_config,
  input  logic [11:0]                            process_tag,

  // TRACKS OF BOTH LANES
  input  logic [1:0]                             track_valid,
  input  logic [1:0]                             track_parity,
  input  logic [1:0][15:0]                       track_pt,
  input  logic [1:0][9:0]                        track_phi,
  input  logic [1:0][8:0]                        track_weight,

  // REGION RESULTS OF BOTH LANES
  input  logic [1:0]                             region_done,
  input  logic [1:0]                             region_done_next,
  input  logic [1:0][2:0]                        region_index,
  input  logic [1:0][OWN_SLOTS-1:0]              own_valid,
  input  logic [1:0][OWN_SLOTS-1:0][15:0]        own_et,
  input  logic [1:0][OWN_SLOTS-1:0][9:0]         own_eta,
  input  logic [1:0][OWN_SLOTS-1:0][9:0]         own_phi,
  input  logic [1:0][OWN_SLOTS-1:0][20:0]        own_sum,
  input  logic [1:0][COPY_SLOTS-1:0]             copy_valid,
  input  logic [1:0][COPY_SLOTS-1:0][20:0]       copy_sum,
  input  logic [1:0][COPY_SLOTS-1:0][2:0]        copy_word,

  // NORTH PORT
  output logic                                   pu_neutral_valid,
  output logic [35:0]                            pu_neutral_data,
  input  logic                                   pu_weight_valid,
  input  logic [8:0]                             pu_weight,

  // EAST PORT
  output logic                                   met_valid,
  output logic [31:0]                            met_x,
  output logic [31:0]                            met_y,
  output logic [31:0]                            met_sum,
  output logic [11:0]                            met_tag,

  // COUNTER INCREMENTS
  output logic                                   count_weight_missing,
  output logic                                   count_weight_unexpected
);

  localparam int EARLY_SLOTS = OWN_SLOTS - COPY_SLOTS;

  // RESIDUALS
  // Each residual takes the other lane's copy sums, which credit its own clusters.
  logic [1:0][EARLY_SLOTS-1:0][35:0] early_word;
  logic [1:0][COPY_SLOTS-1:0][35:0]  late_own_word;
  logic [1:0][COPY_SLOTS-1:0][35:0]  late_held_word;

  for (genvar lane = 0; lane < 2; lane++) begin : g_residual
    residual #(
      .LANE      (lane),
      .OWN_SLOTS (OWN_SLOTS)
    ) u_residual (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .region_done      (region_done[lane]),
      .region_done_next (region_done_next[lane]),
      .region_index     (region_index[lane]),
      .own_valid        (own_valid[lane]),
      .own_et           (own_et[lane]),
      .own_eta          (own_eta[lane]),
      .own_phi          (own_phi[lane]),
      .own_sum          (own_sum[lane]),
      .credit_valid     (copy_valid[1-lane]),
      .credit_sum       (copy_sum[1-lane]),
      .credit_word      (copy_word[1-lane]),
      .early_word       (early_word[lane]),
      .late_own_word    (late_own_word[lane]),
      .late_held_word   (late_held_word[lane])
    );
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) region_done[0] == region_done[1]);

  // NEUTRAL SCHEDULER
  logic        neutral_valid;
  logic        neutral_valid_next;
  logic        neutral_parity;
  logic [15:0] neutral_pt;
  logic [8:0]  neutral_weight;
  logic [7:0]  neutral_index;
  logic        close_request;
  logic        close_request_next;
  logic        close_parity;
  logic [11:0] close_tag;

  neutral_scheduler #(
    .OWN_SLOTS (OWN_SLOTS)
  ) u_neutral_scheduler (
    .clk                     (clk),
    .rst                     (rst),
    .scan_en                 (scan_en),
    .process_start           (process_start),
    .process_start_next      (process_start_next),
    .process_parity          (process_parity),
    .process_threshold       (process_config.neutral_threshold),
    .process_tag             (process_tag),
    .early_word              (early_word),
    .late_own_word           (late_own_word),
    .late_held_word          (late_held_word),
    .pu_neutral_valid        (pu_neutral_valid),
    .pu_neutral_data         (pu_neutral_data),
    .pu_weight_valid         (pu_weight_valid),
    .pu_weight               (pu_weight),
    .neutral_valid           (neutral_valid),
    .neutral_valid_next      (neutral_valid_next),
    .neutral_parity          (neutral_parity),
    .neutral_pt              (neutral_pt),
    .neutral_weight          (neutral_weight),
    .neutral_index           (neutral_index),
    .close_request           (close_request),
    .close_request_next      (close_request_next),
    .close_parity            (close_parity),
    .close_tag               (close_tag),
    .count_weight_missing    (count_weight_missing),
    .count_weight_unexpected (count_weight_unexpected)
  );

  // PROJECTION UNITS
  logic [2:0][1:0][31:0] bank_x;
  logic [2:0][1:0][31:0] bank_y;
  logic [2:0][1:0][31:0] bank_sum;
  logic                  bank_clear;
  logic                  bank_clear_parity;

  // Tracks are registered here, so that the multipliers see them only when valid. Their gates are
  // outside the projection units and stay on the tap.
  for (genvar lane = 0; lane < 2; lane++) begin : g_charged
    logic        operand_clk;
    logic        operand_valid;
    logic        operand_bank;
    logic [15:0] operand_pt;
    logic [8:0]  operand_weight;
    logic [7:0]  operand_index;

    clock_gate u_operand_gate (
      .clk         (clk),
      .enable      (track_valid[lane] | rst),
      .test_enable (scan_en),
      .gated_clk   (operand_clk)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        operand_valid <= 1'b0;
      end else begin
        operand_valid <= track_valid[lane];
      end
    end

    always_ff @(posedge operand_clk) begin
      operand_bank <= track_parity[lane];
      operand_pt <= track_pt[lane];
      operand_weight <= track_weight[lane];
      operand_index <= track_phi[lane][9:2];
    end

    projection u_projection (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .in_valid      (operand_valid),
      .in_valid_next (track_valid[lane]),
      .in_bank       (operand_bank),
      .in_pt         (operand_pt),
      .in_weight     (operand_weight),
      .in_index      (operand_index),
      .clear         (bank_clear),
      .clear_next    (close_request),
      .clear_bank    (bank_clear_parity),
      .bank_x        (bank_x[lane]),
      .bank_y        (bank_y[lane]),
      .bank_sum      (bank_sum[lane])
    );
  end

  projection u_neutral_projection (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .in_valid      (neutral_valid),
    .in_valid_next (neutral_valid_next),
    .in_bank       (neutral_parity),
    .in_pt         (neutral_pt),
    .in_weight     (neutral_weight),
    .in_index      (neutral_index),
    .clear         (bank_clear),
    .clear_next    (close_request),
    .clear_bank    (bank_clear_parity),
    .bank_x        (bank_x[2]),
    .bank_y        (bank_y[2]),
    .bank_sum      (bank_sum[2])
  );

  // MET CLOSE
  met_close u_met_close (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .close_request      (close_request),
    .close_request_next (close_request_next),
    .close_parity       (close_parity),
    .close_tag          (close_tag),
    .bank_x             (bank_x),
    .bank_y             (bank_y),
    .bank_sum           (bank_sum),
    .bank_clear         (bank_clear),
    .bank_clear_parity  (bank_clear_parity),
    .met_valid          (met_valid),
    .met_x              (met_x),
    .met_y              (met_y),
    .met_sum            (met_sum),
    .met_tag            (met_tag)
  );

endmodule
