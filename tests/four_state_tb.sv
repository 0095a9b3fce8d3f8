// Starts the block from unknown registers, applies both resets and checks that its outputs settle.
`timescale 1ns/1ps
module four_state_tb;

  localparam real CLK_PERIOD   = 0.941;
  localparam real HCLK_PERIOD  = 4.0;
  localparam int  RESET_HCLK   = 8;    // both resets, in hclk cycles
  localparam int  SETTLE_HCLK  = 2;    // reset cycles before the outputs are judged
  localparam int  CHECK_CYCLES = 400;  // clk cycles judged after the resets end

  // PORTS
  logic        clk       = 1'b0;
  logic        hclk      = 1'b0;
  logic        rst_n     = 1'b0;
  logic        hresetn   = 1'b0;
  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in   = '0;
  wire  [8:0]  scan_out;

  logic        in_start        = 1'b0;
  logic [11:0] in_tag          = '0;
  logic        in_trk0_valid   = 1'b0;
  logic [63:0] in_trk0_data    = '0;
  logic        in_trk1_valid   = 1'b0;
  logic [63:0] in_trk1_data    = '0;
  logic        in_clu0_valid   = 1'b0;
  logic [63:0] in_clu0_data    = '0;
  logic        in_clu1_valid   = 1'b0;
  logic [63:0] in_clu1_data    = '0;
  logic        pu_weight_valid = 1'b0;
  logic [8:0]  pu_weight       = '0;
  logic        hsel            = 1'b0;
  logic [11:0] haddr           = '0;
  logic [1:0]  htrans          = '0;
  logic        hwrite          = 1'b0;
  logic [2:0]  hsize           = '0;
  logic [31:0] hwdata          = '0;
  logic        hready          = 1'b1;

  wire         pu_neutral_valid;
  wire  [35:0] pu_neutral_data;
  wire         met_valid;
  wire  [31:0] met_x;
  wire  [31:0] met_y;
  wire  [31:0] met_sum;
  wire  [11:0] met_tag;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;

  punata_met dut (
    .clk              (clk),
    .hclk             (hclk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .in_start         (in_start),
    .in_tag           (in_tag),
    .in_trk0_valid    (in_trk0_valid),
    .in_trk0_data     (in_trk0_data),
    .in_trk1_valid    (in_trk1_valid),
    .in_trk1_data     (in_trk1_data),
    .in_clu0_valid    (in_clu0_valid),
    .in_clu0_data     (in_clu0_data),
    .in_clu1_valid    (in_clu1_valid),
    .in_clu1_data     (in_clu1_data),
    .pu_neutral_valid (pu_neutral_valid),
    .pu_neutral_data  (pu_neutral_data),
    .pu_weight_valid  (pu_weight_valid),
    .pu_weight        (pu_weight),
    .met_valid        (met_valid),
    .met_x            (met_x),
    .met_y            (met_y),
    .met_sum          (met_sum),
    .met_tag          (met_tag),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hresetn          (hresetn),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .hrdata           (hrdata)
  );

  // CLOCKS
  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  // OUTPUT CHECKS
  // Judged at the falling edge of clk, away from both clocks' rising edges.
  bit judging = 1'b0;
  int samples = 0;
  int errors  = 0;

  function automatic void report(string detail);
    errors++;
    if (errors <= 20) $error("%t: %s", $realtime, detail);
  endfunction

  always @(negedge clk) begin
    if (judging) begin
      samples++;
      if ($isunknown(met_valid)) report($sformatf("met_valid is %b", met_valid));
      if ($isunknown(pu_neutral_valid)) report($sformatf("pu_neutral_valid is %b", pu_neutral_valid));
      if ($isunknown(hreadyout)) report($sformatf("hreadyout is %b", hreadyout));
      if ($isunknown(hresp)) report($sformatf("hresp is %b", hresp));
      if (met_x !== '0) report($sformatf("met_x is %h", met_x));
      if (met_y !== '0) report($sformatf("met_y is %h", met_y));
      if (met_sum !== '0) report($sformatf("met_sum is %h", met_sum));
      if (met_tag !== '0) report($sformatf("met_tag is %h", met_tag));
      if (pu_neutral_data !== '0) report($sformatf("pu_neutral_data is %h", pu_neutral_data));
      if (hrdata !== '0) report($sformatf("hrdata is %h with no read", hrdata));
    end
  end

  // RESET SEQUENCE
  initial begin
    $timeformat(-9, 3, " ns", 0);
    repeat (SETTLE_HCLK) @(posedge hclk);
    judging = 1'b1;
    repeat (RESET_HCLK - SETTLE_HCLK) @(posedge hclk);
    #(HCLK_PERIOD / 4);
    rst_n   = 1'b1;
    hresetn = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);
    @(negedge clk);
    judging = 1'b0;

    if (samples < CHECK_CYCLES) report($sformatf("only %0d samples judged", samples));
    if (errors == 0) $display("FOUR-STATE CHECK PASS: %0d samples, no unknown control output, data outputs 0", samples);
    else $display("FOUR-STATE CHECK FAIL: %0d errors in %0d samples", errors, samples);
    $finish;
  end

endmodule
