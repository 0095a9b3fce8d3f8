// The eight 128x64 SRAM banks, two ping-pong pairs for tracks and clusters in each lane.
module sram_banks (
  input  logic             clk,
  input  logic [7:0]       ce,
  input  logic [7:0]       we,
  input  logic [7:0][6:0]  addr,
  input  logic [7:0][63:0] wdata,
  output logic [7:0][63:0] rdata
);

  // Bank b is lane b/4; within a lane 0 and 1 are the track pair, 2 and 3 the cluster pair.
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    fakeram7_128x64 u_sram (
      .clk     (clk),
      .ce_in   (ce[bank]),
      .we_in   (we[bank]),
      .addr_in (addr[bank]),
      .wd_in   (wdata[bank]),
      .rd_out  (rdata[bank])
    );
  end

endmodule
