// Particle-flow missing-momentum engine: two lanes of ingest and linking, the neutral path and the AHB-Lite control.
module punata_met
  import punata_met_pkg::*;
#(
  parameter int OWN_SLOTS = 8
) (
  // CLOCKS, RESETS AND SCAN
  input  logic        clk,
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out,

  // WEST: TRACKS AND CLUSTERS
  input  logic        in_start,
  input  logic [11:0] in_tag,
  input  logic        in_trk0_valid,
  input  logic [63:0] in_trk0_data,
  input  logic        in_trk1_valid,
  input  logic [63:0] in_trk1_data,
  input  logic        in_clu0_valid,
  input  logic [63:0] in_clu0_data,
  input  logic        in_clu1_valid,
  input  logic [63:0] in_clu1_data,

  // NORTH: PILEUP STAGE
  output logic        pu_neutral_valid,
  output logic [35:0] pu_neutral_data,
  input  logic        pu_weight_valid,
  input  logic [8:0]  pu_weight,

  // EAST: MET WORD
  output logic        met_valid,
  output logic [31:0] met_x,
  output logic [31:0] met_y,
  output logic [31:0] met_sum,
  output logic [11:0] met_tag,

  // SOUTH: AHB-LITE
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata
);

  // Chains are stitched in the layout, after placement.
  assign scan_out = '0;

  // CORE RESET
  logic rst;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  // CONTROL
  logic    config_loaded;
  config_t core_config;
  logic    count_overrun;
  logic [1:0][1:0] count_framing;
  logic [1:0][1:0] count_dropped;
  logic    count_weight_missing;
  logic    count_weight_unexpected;

  control u_control (
    .hclk                    (hclk),
    .hresetn                 (hresetn),
    .hsel                    (hsel),
    .haddr                   (haddr),
    .htrans                  (htrans),
    .hwrite                  (hwrite),
    .hsize                   (hsize),
    .hwdata                  (hwdata),
    .hready                  (hready),
    .hreadyout               (hreadyout),
    .hresp                   (hresp),
    .hrdata                  (hrdata),
    .clk                     (clk),
    .rst                     (rst),
    .scan_en                 (scan_en),
    .config_loaded           (config_loaded),
    .core_config             (core_config),
    .count_framing           (count_framing),
    .count_dropped           (count_dropped),
    .count_overrun           (count_overrun),
    .count_weight_missing    (count_weight_missing),
    .count_weight_unexpected (count_weight_unexpected)
  );

  // FRAME CONTROL
  logic        ingest_valid;
  logic [6:0]  ingest_cycle;
  logic        ingest_parity;
  config_t     ingest_config;
  logic        process_start;
  logic        process_start_next;
  logic        process_parity;
  config_t     process_config;
  logic [11:0] process_tag;

  frame_control u_frame_control (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .in_start           (in_start),
    .in_tag             (in_tag),
    .config_loaded      (config_loaded),
    .core_config        (core_config),
    .ingest_valid       (ingest_valid),
    .ingest_cycle       (ingest_cycle),
    .ingest_parity      (ingest_parity),
    .ingest_config      (ingest_config),
    .process_start      (process_start),
    .process_start_next (process_start_next),
    .process_parity     (process_parity),
    .process_config     (process_config),
    .process_tag        (process_tag),
    .count_overrun      (count_overrun)
  );

  // SRAM BANKS
  logic [7:0]       bank_ce;
  logic [7:0]       bank_we;
  logic [7:0][6:0]  bank_addr;
  logic [7:0][63:0] bank_wdata;
  logic [7:0][63:0] bank_rdata;

  sram_banks u_sram_banks (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (bank_ce),
    .we      (bank_we),
    .addr    (bank_addr),
    .wdata   (bank_wdata),
    .rdata   (bank_rdata)
  );

  // LANES
  logic [1:0]        west_trk_valid;
  logic [1:0][63:0]  west_trk_data;
  logic [1:0]        west_clu_valid;
  logic [1:0][63:0]  west_clu_data;
  logic [1:0]        copy_valid_out;
  logic [1:0]        copy_valid_next;
  logic [1:0][63:0]  copy_word_out;

  logic [1:0]        track_valid;
  logic [1:0]        track_parity;
  logic [1:0][15:0]  track_pt;
  logic [1:0][9:0]   track_phi;
  logic [1:0][8:0]   track_weight;

  logic [1:0]                        region_done;
  logic [1:0]                        region_done_next;
  logic [1:0][2:0]                   region_index;
  logic [1:0][OWN_SLOTS-1:0]         own_valid;
  logic [1:0][OWN_SLOTS-1:0][15:0]   own_et;
  logic [1:0][OWN_SLOTS-1:0][9:0]    own_eta;
  logic [1:0][OWN_SLOTS-1:0][9:0]    own_phi;
  logic [1:0][OWN_SLOTS-1:0][20:0]   own_sum;
  logic [1:0][COPY_SLOTS-1:0]        copy_valid;
  logic [1:0][COPY_SLOTS-1:0][20:0]  copy_sum;
  logic [1:0][COPY_SLOTS-1:0][2:0]   copy_word;

  assign west_trk_valid = {in_trk1_valid, in_trk0_valid};
  assign west_trk_data  = {in_trk1_data, in_trk0_data};
  assign west_clu_valid = {in_clu1_valid, in_clu0_valid};
  assign west_clu_data  = {in_clu1_data, in_clu0_data};

  for (genvar index = 0; index < 2; index++) begin : g_lane
    lane #(
      .LANE      (index),
      .OWN_SLOTS (OWN_SLOTS)
    ) u_lane (
      .clk                (clk),
      .rst                (rst),
      .scan_en            (scan_en),
      .in_start           (in_start),
      .trk_valid          (west_trk_valid[index]),
      .trk_data           (west_trk_data[index]),
      .clu_valid          (west_clu_valid[index]),
      .clu_data           (west_clu_data[index]),
      .ingest_valid       (ingest_valid),
      .ingest_cycle       (ingest_cycle),
      .ingest_parity      (ingest_parity),
      .ingest_config      (ingest_config),
      .copy_valid_out     (copy_valid_out[index]),
      .copy_valid_next    (copy_valid_next[index]),
      .copy_word_out      (copy_word_out[index]),
      .copy_valid_in      (copy_valid_out[1-index]),
      .copy_valid_in_next (copy_valid_next[1-index]),
      .copy_word_in       (copy_word_out[1-index]),
      .process_start      (process_start),
      .process_start_next (process_start_next),
      .process_parity     (process_parity),
      .process_config     (process_config),
      .bank_ce            (bank_ce[4*index +: 4]),
      .bank_we            (bank_we[4*index +: 4]),
      .bank_addr          (bank_addr[4*index +: 4]),
      .bank_wdata         (bank_wdata[4*index +: 4]),
      .bank_rdata         (bank_rdata[4*index +: 4]),
      .track_valid        (track_valid[index]),
      .track_parity       (track_parity[index]),
      .track_pt           (track_pt[index]),
      .track_phi          (track_phi[index]),
      .track_weight       (track_weight[index]),
      .region_done        (region_done[index]),
      .region_done_next   (region_done_next[index]),
      .region_index       (region_index[index]),
      .own_valid          (own_valid[index]),
      .own_et             (own_et[index]),
      .own_eta            (own_eta[index]),
      .own_phi            (own_phi[index]),
      .own_sum            (own_sum[index]),
      .copy_valid         (copy_valid[index]),
      .copy_sum           (copy_sum[index]),
      .copy_word          (copy_word[index]),
      .count_framing      (count_framing[index]),
      .count_dropped      (count_dropped[index])
    );
  end

  // NEUTRAL PATH AND MET CLOSE
  neutral_met #(
    .OWN_SLOTS (OWN_SLOTS)
  ) u_neutral_met (
    .clk                     (clk),
    .rst                     (rst),
    .scan_en                 (scan_en),
    .process_start           (process_start),
    .process_start_next      (process_start_next),
    .process_parity          (process_parity),
    .process_config          (process_config),
    .process_tag             (process_tag),
    .track_valid             (track_valid),
    .track_parity            (track_parity),
    .track_pt                (track_pt),
    .track_phi               (track_phi),
    .track_weight            (track_weight),
    .region_done             (region_done),
    .region_done_next        (region_done_next),
    .region_index            (region_index),
    .own_valid               (own_valid),
    .own_et                  (own_et),
    .own_eta                 (own_eta),
    .own_phi                 (own_phi),
    .own_sum                 (own_sum),
    .copy_valid              (copy_valid),
    .copy_sum                (copy_sum),
    .copy_word               (copy_word),
    .pu_neutral_valid        (pu_neutral_valid),
    .pu_neutral_data         (pu_neutral_data),
    .pu_weight_valid         (pu_weight_valid),
    .pu_weight               (pu_weight),
    .met_valid               (met_valid),
    .met_x                   (met_x),
    .met_y                   (met_y),
    .met_sum                 (met_sum),
    .met_tag                 (met_tag),
    .count_weight_missing    (count_weight_missing),
    .count_weight_unexpected (count_weight_unexpected)
  );

endmodule
