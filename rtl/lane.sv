// One lane: ingest into its banks, and linking of tracks to clusters region by region.
module lane
  import punata_met_pkg::*;
#(
  parameter int LANE = 0,
  parameter int OWN_SLOTS = 8
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  // WEST PORT
  input  logic                              in_start,
  input  logic                              trk_valid,
  input  logic [63:0]                       trk_data,
  input  logic                              clu_valid,
  input  logic [63:0]                       clu_data,

  // INGEST
  input  logic                              ingest_valid,
  input  logic [6:0]                        ingest_cycle,
  input  logic                              ingest_parity,
  input  config_t                           ingest_config,

  // COPIES BETWEEN LANES
  output logic                              copy_valid_out,
  output logic                              copy_valid_next,
  output logic [63:0]                       copy_word_out,
  input  logic                              copy_valid_in,
  input  logic                              copy_valid_in_next,
  input  logic [63:0]                       copy_word_in,

  // PROCESSING
  input  logic                              process_start,
  input  logic                              process_start_next,
  input  logic                              process_parity,
  input  config_t                           process_config,

  // BANKS: 0 and 1 tracks, 2 and 3 clusters, by frame parity
  output logic [3:0]                        bank_ce,
  output logic [3:0]                        bank_we,
  output logic [3:0][6:0]                   bank_addr,
  output logic [3:0][63:0]                  bank_wdata,
  input  logic [3:0][63:0]                  bank_rdata,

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
  output logic [COPY_SLOTS-1:0][2:0]        copy_word,

  // COUNTER INCREMENTS
  output logic [1:0]                        count_framing,
  output logic [1:0]                        count_dropped
);

  // INGEST
  logic                  track_write;
  logic                  track_write_parity;
  logic [6:0]            track_write_addr;
  logic [63:0]           track_write_data;
  logic                  cluster_write;
  logic                  cluster_write_parity;
  logic [6:0]            cluster_write_addr;
  logic [63:0]           cluster_write_data;
  logic                  preload_write_next;
  logic [1:0][7:0][4:0]  track_count;
  logic [1:0][7:0][11:0] cluster_filled;

  ingest #(
    .LANE      (LANE),
    .OWN_SLOTS (OWN_SLOTS)
  ) u_ingest (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .in_start             (in_start),
    .trk_valid            (trk_valid),
    .trk_data             (trk_data),
    .clu_valid            (clu_valid),
    .clu_data             (clu_data),
    .ingest_valid         (ingest_valid),
    .ingest_cycle         (ingest_cycle),
    .ingest_parity        (ingest_parity),
    .ingest_config        (ingest_config),
    .copy_valid_out       (copy_valid_out),
    .copy_valid_next      (copy_valid_next),
    .copy_word_out        (copy_word_out),
    .copy_valid_in        (copy_valid_in),
    .copy_valid_in_next   (copy_valid_in_next),
    .copy_word_in         (copy_word_in),
    .track_write          (track_write),
    .track_write_parity   (track_write_parity),
    .track_write_addr     (track_write_addr),
    .track_write_data     (track_write_data),
    .cluster_write        (cluster_write),
    .cluster_write_parity (cluster_write_parity),
    .cluster_write_addr   (cluster_write_addr),
    .cluster_write_data   (cluster_write_data),
    .preload_write_next   (preload_write_next),
    .track_count          (track_count),
    .cluster_filled       (cluster_filled),
    .count_framing        (count_framing),
    .count_dropped        (count_dropped)
  );

  // LINK ARRAY
  logic             track_read;
  logic [6:0]       track_read_addr;
  logic             cluster_read;
  logic [6:0]       cluster_read_addr;
  logic             read_parity;
  logic [1:0][63:0] track_bank_data;
  logic [1:0][63:0] cluster_bank_data;

  link_array #(
    .LANE      (LANE),
    .OWN_SLOTS (OWN_SLOTS)
  ) u_link_array (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .process_start        (process_start),
    .process_start_next   (process_start_next),
    .process_parity       (process_parity),
    .process_config       (process_config),
    .track_count          (track_count),
    .cluster_filled       (cluster_filled),
    .cluster_write        (cluster_write),
    .cluster_write_parity (cluster_write_parity),
    .cluster_write_addr   (cluster_write_addr),
    .cluster_write_data   (cluster_write_data),
    .preload_write_next   (preload_write_next),
    .track_read           (track_read),
    .track_read_addr      (track_read_addr),
    .cluster_read         (cluster_read),
    .cluster_read_addr    (cluster_read_addr),
    .read_parity          (read_parity),
    .track_bank_data      (track_bank_data),
    .cluster_bank_data    (cluster_bank_data),
    .track_valid          (track_valid),
    .track_parity         (track_parity),
    .track_pt             (track_pt),
    .track_phi            (track_phi),
    .track_weight         (track_weight),
    .region_done          (region_done),
    .region_done_next     (region_done_next),
    .region_index         (region_index),
    .own_valid            (own_valid),
    .own_et               (own_et),
    .own_eta              (own_eta),
    .own_phi              (own_phi),
    .own_sum              (own_sum),
    .copy_valid           (copy_valid),
    .copy_sum             (copy_sum),
    .copy_word            (copy_word)
  );

  // BANK PORTS
  // A bank belongs to the ingest write port in a cycle when its parity is the write's parity,
  // and to the read port otherwise. Ingest fills one bank of each pair while the other is read.
  logic [3:0]      bank_write;
  logic [3:0]      bank_read;
  logic [3:0][6:0] read_addr;
  logic [3:0][6:0] write_addr;

  for (genvar parity = 0; parity < 2; parity++) begin : g_parity
    assign bank_write[parity] = track_write & (track_write_parity == 1'(parity));
    assign bank_write[2 + parity] = cluster_write & (cluster_write_parity == 1'(parity));
    assign bank_read[parity] = track_read & (read_parity == 1'(parity));
    assign bank_read[2 + parity] = cluster_read & (read_parity == 1'(parity));
    assign read_addr[parity] = track_read_addr;
    assign read_addr[2 + parity] = cluster_read_addr;
    assign write_addr[parity] = track_write_addr;
    assign write_addr[2 + parity] = cluster_write_addr;
    assign bank_wdata[parity] = track_write_data;
    assign bank_wdata[2 + parity] = cluster_write_data;
    assign track_bank_data[parity] = bank_rdata[parity];
    assign cluster_bank_data[parity] = bank_rdata[2 + parity];
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign bank_ce[bank] = bank_write[bank] | bank_read[bank];
    assign bank_we[bank] = bank_write[bank];
    assign bank_addr[bank] = bank_write[bank] ? write_addr[bank] : read_addr[bank];

    assert property (@(posedge clk) disable iff (rst !== 1'b0) ~(bank_write[bank] & bank_read[bank]));
  end

endmodule
