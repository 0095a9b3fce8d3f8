// Trial top that carries the block with its ports brought out to the die's edges.
module punata_met_top (
  // CLOCKS, RESETS AND SCAN
  input  clk,
  input  hclk,
  input  rst_n,
  input  scan_en,
  input  test_mode,
  input  [8:0] scan_in,
  output [8:0] scan_out,

  // WEST: TRACKS AND CLUSTERS
  input  in_start,
  input  [11:0] in_tag,
  input  in_trk0_valid,
  input  [63:0] in_trk0_data,
  input  in_trk1_valid,
  input  [63:0] in_trk1_data,
  input  in_clu0_valid,
  input  [63:0] in_clu0_data,
  input  in_clu1_valid,
  input  [63:0] in_clu1_data,

  // NORTH: PILEUP STAGE
  output pu_neutral_valid,
  output [35:0] pu_neutral_data,
  input  pu_weight_valid,
  input  [8:0] pu_weight,

  // EAST: MET WORD
  output met_valid,
  output [31:0] met_x,
  output [31:0] met_y,
  output [31:0] met_sum,
  output [11:0] met_tag,

  // SOUTH: AHB-LITE
  input  hresetn,
  input  hsel,
  input  [11:0] haddr,
  input  [1:0] htrans,
  input  hwrite,
  input  [2:0] hsize,
  input  [31:0] hwdata,
  input  hready,
  output hreadyout,
  output hresp,
  output [31:0] hrdata
);

  punata_met u_block (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_start(in_start),
    .in_tag(in_tag),
    .in_trk0_valid(in_trk0_valid),
    .in_trk0_data(in_trk0_data),
    .in_trk1_valid(in_trk1_valid),
    .in_trk1_data(in_trk1_data),
    .in_clu0_valid(in_clu0_valid),
    .in_clu0_data(in_clu0_data),
    .in_clu1_valid(in_clu1_valid),
    .in_clu1_data(in_clu1_data),
    .pu_neutral_valid(pu_neutral_valid),
    .pu_neutral_data(pu_neutral_data),
    .pu_weight_valid(pu_weight_valid),
    .pu_weight(pu_weight),
    .met_valid(met_valid),
    .met_x(met_x),
    .met_y(met_y),
    .met_sum(met_sum),
    .met_tag(met_tag),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata)
  );

endmodule
