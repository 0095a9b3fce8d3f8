// Shifts known patterns through every scan chain of the stitched netlist and checks each flop of the chains.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam real PERIOD = 10.0;

  // Chain lengths and the QN pin of every scan flop, in stitching order, from the chain report, and
  // the count of spare flops, which no chain holds.
  `include "scan_chains.svh"

  localparam int BUS_CHAIN = CHAINS - 1;
  localparam int SHIFTS    = 2 * LONGEST + 2;

  typedef enum {PAIRS, WALKING, RANDOM} pattern_t;

  // PORTS
  logic        clk       = 1'b0;
  logic        hclk      = 1'b0;
  logic        rst_n     = 1'b1;
  logic        hresetn   = 1'b1;
  logic        scan_en   = 1'b1;
  logic        test_mode = 1'b1;
  logic [8:0]  scan_in   = '0;
  wire  [8:0]  scan_out;

  logic        in_start      = 1'b0;
  logic [11:0] in_tag        = '0;
  logic        in_trk0_valid = 1'b0;
  logic [63:0] in_trk0_data  = '0;
  logic        in_trk1_valid = 1'b0;
  logic [63:0] in_trk1_data  = '0;
  logic        in_clu0_valid = 1'b0;
  logic [63:0] in_clu0_data  = '0;
  logic        in_clu1_valid = 1'b0;
  logic [63:0] in_clu1_data  = '0;
  logic        pu_weight_valid = 1'b0;
  logic [8:0]  pu_weight       = '0;
  logic        hsel   = 1'b0;
  logic [11:0] haddr  = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize  = '0;
  logic [31:0] hwdata = '0;
  logic        hready = 1'b1;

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

  // The netlist checked for equivalence has no scan output ports, so the chain ends are read by name.
  punata_met dut (
    .clk              (clk),
    .hclk             (hclk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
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

  assign scan_out = dut.scan_out;

  // CHAIN MODEL
  // Each SDF flop has only QN, and the next flop's SI takes it, so every stage inverts.
  logic        expected [CHAINS][LONGEST];
  logic [31:0] lfsr [CHAINS];
  int          errors;
  int          measured [CHAINS];

  function automatic bit pattern_bit(pattern_t pattern, int chain, int shift);
    case (pattern)
      PAIRS:   return 1'((shift / 2) % 2);
      WALKING: return shift == LONGEST;
      default: return lfsr[chain][0];
    endcase
  endfunction

  function automatic string clock_name(int chain);
    return chain == BUS_CHAIN ? "hclk" : "clk";
  endfunction

  function automatic void report(int chain, string detail);
    errors++;
    if (errors <= 20) $error("chain %0d (%s): %s", chain, clock_name(chain), detail);
  endfunction

  // TESTER PROTOCOL
  // rst_n may change only in shift cycles, and stays the same for a whole clk cycle on each side of
  // every capture edge. The shift constraints leave hold out on its path to the first stage of the
  // reset synchronizer on the strength of this rule.
  assert property (@(posedge clk) !scan_en |-> $stable(rst_n) ##1 $stable(rst_n))
    else begin
      errors++;
      $error("rst_n changed within a clk cycle of a capture edge");
    end

  // Every flop of every chain against the model, including the chains whose clock is stopped.
  // Right after a shift edge a lockup latch is closed and still holds what the flop after it took,
  // while the latches of the stopped clock are open and pass the flop before them.
  task automatic check_flops(string when, bit bus);
    logic latched;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        if (expected[chain][position] !== 1'bx && chain_qn[chain][position] !== expected[chain][position]) begin
          report(chain, $sformatf("%s: flop %0d of %0d holds %b, expected %b", when, position,
                                  CHAIN_LENGTH[chain], chain_qn[chain][position], expected[chain][position]));
        end
      end
    end
    for (int latch = 0; latch < LOCKUPS; latch++) begin
      if ((LOCKUP_CHAIN[latch] == BUS_CHAIN) == bus) latched = ~expected[LOCKUP_CHAIN[latch]][LOCKUP_NEXT[latch]];
      else latched = expected[LOCKUP_CHAIN[latch]][LOCKUP_NEXT[latch] - 1];
      if (latched !== 1'bx && lockup_q[latch] !== latched) begin
        report(LOCKUP_CHAIN[latch], $sformatf("%s: lockup latch before flop %0d holds %b, expected %b", when,
                                              LOCKUP_NEXT[latch], lockup_q[latch], latched));
      end
    end
  endtask

  // One pattern through the chains of one clock, 2 x LONGEST shifts, so that each chain fills and
  // then empties through scan_out.
  task automatic run_pattern(pattern_t pattern, bit bus);
    logic steady [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++) lfsr[chain] = 32'h1234_5678 ^ (chain * 32'h0101_0101);
    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern_bit(pattern, chain, shift);
      #(PERIOD / 2);

      // chain ends before the edge
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ((chain == BUS_CHAIN) != bus) continue;
        if (expected[chain][CHAIN_LENGTH[chain] - 1] !== 1'bx
            && scan_out[chain] !== expected[chain][CHAIN_LENGTH[chain] - 1]) begin
          report(chain, $sformatf("%s pattern, shift %0d: scan_out %b, expected %b", pattern.name(), shift,
                                  scan_out[chain], expected[chain][CHAIN_LENGTH[chain] - 1]));
        end
        if (pattern == WALKING && shift == LONGEST) steady[chain] = scan_out[chain];
        if (pattern == WALKING && shift > LONGEST && measured[chain] == 0 && scan_out[chain] !== steady[chain])
          measured[chain] = shift - LONGEST;
      end

      // shift edge
      if (bus) hclk = 1'b1;
      else clk = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ((chain == BUS_CHAIN) != bus) continue;
        for (int position = CHAIN_LENGTH[chain] - 1; position > 0; position--)
          expected[chain][position] = ~expected[chain][position - 1];
        expected[chain][0] = ~scan_in[chain];
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
      end
      #1;
      if (shift == LONGEST - 1 || shift == SHIFTS - 1 || (pattern == WALKING && shift % 64 == 0))
        check_flops($sformatf("%s pattern, shift %0d", pattern.name(), shift), bus);
      #(PERIOD / 2 - 1);
      clk  = 1'b0;
      hclk = 1'b0;
    end
  endtask

  // RESET CAPTURE
  // One capture edge on clk with rst_n low, which test_mode takes straight to the core reset, so
  // the valid outputs must then be low. +reset_at_capture lowers rst_n in the capture cycle instead
  // of the shift cycle before it, against the protocol.
  task automatic clock_cycle();
    #(PERIOD / 2);
    clk = 1'b1;
    #(PERIOD / 2);
    clk = 1'b0;
  endtask

  task automatic reset_capture();
    bit late = $test$plusargs("reset_at_capture");
    if (!late) rst_n = 1'b0;
    clock_cycle();
    if (late) rst_n = 1'b0;
    scan_en = 1'b0;
    clock_cycle();
    scan_en = 1'b1;
    if (met_valid !== 1'b0 || pu_neutral_valid !== 1'b0) begin
      errors++;
      $error("after the reset capture met_valid is %b and pu_neutral_valid %b, expected 0", met_valid,
             pu_neutral_valid);
    end
    $display("reset capture: met_valid %b, pu_neutral_valid %b", met_valid, pu_neutral_valid);
    clock_cycle();
    rst_n = 1'b1;
    clock_cycle();
  endtask

  initial begin
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain] = 0;
      for (int position = 0; position < LONGEST; position++) expected[chain][position] = 1'bx;
    end
    #(PERIOD);
    reset_capture();

    // core chains on clk, then the bus chain on hclk
    for (int bus = 0; bus < 2; bus++) begin
      run_pattern(PAIRS, bit'(bus));
      run_pattern(WALKING, bit'(bus));
      run_pattern(RANDOM, bit'(bus));
    end

    // A flop or latch left unknown after the loads is a break in its chain.
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        if (chain_qn[chain][position] === 1'bx || chain_qn[chain][position] === 1'bz)
          report(chain, $sformatf("flop %0d is unknown after every load", position));
      end
    end
    for (int latch = 0; latch < LOCKUPS; latch++) begin
      if (lockup_q[latch] === 1'bx || lockup_q[latch] === 1'bz)
        report(LOCKUP_CHAIN[latch], $sformatf("lockup latch before flop %0d is unknown after every load", LOCKUP_NEXT[latch]));
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d on %s: %0d flops in the report, walking one out after %0d shifts", chain,
               clock_name(chain), CHAIN_LENGTH[chain], measured[chain]);
      if (measured[chain] != CHAIN_LENGTH[chain])
        report(chain, $sformatf("measured length %0d, report %0d", measured[chain], CHAIN_LENGTH[chain]));
    end
    if (errors == 0) $display("SCAN CHECK PASS: %0d chains shifted, all %0d chained flops and %0d lockup latches checked, %0d spare flops on no chain",
                              CHAINS, CHAIN_LENGTH.sum(), LOCKUPS, SPARE_FLOPS);
    else $display("SCAN CHECK FAIL: %0d mismatches", errors);
    $finish;
  end

endmodule
