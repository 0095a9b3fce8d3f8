// The eight 128x64 SRAM banks, two ping-pong pairs for tracks and clusters in each lane.
module sram_banks (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [7:0]       ce,
  input  logic [7:0]       we,
  input  logic [7:0][6:0]  addr,
  input  logic [7:0][63:0] wdata,
  output logic [7:0][63:0] rdata
);

  // Bank b is lane b/4; within a lane 0 and 1 are the track pair, 2 and 3 the cluster pair.
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic sram_clk;

    // A bank without access needs no edge, and its read data hold.
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (ce[bank] | rst),
      .test_enable (scan_en),
      .gated_clk   (sram_clk)
    );

    fakeram7_128x64 u_sram (
      .clk     (sram_clk),
      .ce_in   (ce[bank]),
      .we_in   (we[bank]),
      .addr_in (addr[bank]),
      .wd_in   (wdata[bank]),
      .rd_out  (rdata[bank])
    );
  end

endmodule
