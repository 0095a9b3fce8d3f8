// Measures when STATUS[1] and the immediate ERROR of counter reads follow a core reset.
`timescale 1ps/100fs
module reset_window_tb;

  localparam longint HCLK_PERIOD  = 4000;
  localparam longint HCLK_DRIVE   = 200;    // bus inputs change this long after hclk rises
  localparam longint RESET_DELAY  = 100;    // rst_n changes this long after a clk edge
  localparam longint HEADROOM     = 40000;  // from the aligning hclk edge to the start of F + 2
  localparam int     FIRST_READ   = -6;     // first STATUS sample, in edges after the start of F + 2
  localparam int     SWEEP_EDGES  = 12;
  localparam int     LATE_EDGES   = 12;     // STATUS samples after the start of R + 2 before settling
  localparam int     SETTLE_EDGES = 64;
  localparam int     WAIT_LIMIT   = 32;
  localparam int     SHOWN        = 10;
  localparam int     NONE         = -1000;

  localparam int LENGTHS [3] = '{2, 3, 40};  // core reset, in clk cycles

  localparam logic [11:0] NEUTRAL_THRESHOLD = 12'h00C;
  localparam logic [11:0] STATUS            = 12'h014;
  localparam logic [11:0] OVERRUN           = 12'h030;

  // Bounds, in hclk edges after the start of F + 2 or R + 2
  localparam int STATUS_FIRST_MIN = 3;
  localparam int STATUS_FIRST_MAX = 4;
  localparam int STATUS_LAST_MIN  = 3;
  localparam int STATUS_LAST_MAX  = 4;
  localparam int WAITING_EDGES    = 2;
  // A ninth edge needs a capture that goes metastable, which the simulation never has
  localparam int OKAY_FROM        = 9;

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
  wire         hready;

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

  assign hready = hreadyout;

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
  // Times are kept in whole picoseconds. clk rises at clk_origin + n * clk_period, and hclk can be
  // delayed by hclk_stretch in one low phase, so that an episode can put its clk edge at any phase.
  longint clk_period   = 0;
  longint clk_origin   = 0;
  longint hclk_stretch = 0;
  longint hclk_rise    = 0;
  longint hclk_edges   = 0;

  initial begin
    wait (clk_period > 0);
    clk_origin = $time;
    forever begin
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
      #(clk_period / 2.0);
    end
  end

  initial begin
    forever begin
      hclk_edges++;
      hclk_rise = $time;
      hclk = 1'b1;
      #(HCLK_PERIOD / 2);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2 + hclk_stretch);
      hclk_stretch = 0;
    end
  end

  // RESULTS
  typedef enum int {NO_TRANSFER, STATUS_READ, CONFIG_WRITE, COUNTER_READ} transfer_t;

  typedef struct {
    int first_min;
    int first_max;
    int last_min;
    int last_max;
    int error_min;
    int error_max;
    int measured;
  } row_t;

  string violations [$];
  bit    stopped   = 1'b0;
  int    episodes  = 0;
  int    scenarios = 0;
  int    differing = 0;
  string scenario;

  // One episode's samples, by hclk edge after the start of F + 2
  int          status_bit [int];
  bit          counter_done;
  bit          counter_immediate;
  bit          counter_error;
  int          counter_waits;
  logic [31:0] counter_data;

  function automatic void violation(string detail);
    violations.push_back($sformatf("%s: %s", scenario, detail));
  endfunction

  function automatic longint modulo(longint value, longint base);
    return ((value % base) + base) % base;
  endfunction

  // Edges after the start of F + 2 at which edge 0 after the start of R + 2 falls
  function automatic int release_offset(longint phase, int length);
    return int'((length * clk_period + phase) / HCLK_PERIOD);
  endfunction

  // BUS
  task automatic drive(transfer_t kind);
    hsel   = kind != NO_TRANSFER;
    htrans = kind != NO_TRANSFER ? 2'b10 : 2'b00;
    hwrite = kind == CONFIG_WRITE;
    hsize  = 3'd2;
    case (kind)
      STATUS_READ:  haddr = STATUS;
      CONFIG_WRITE: haddr = NEUTRAL_THRESHOLD;
      COUNTER_READ: haddr = OVERRUN;
      default:      haddr = '0;
    endcase
  endtask

  // Reads STATUS back to back until both bits are 0.
  task automatic wait_settled(int limit, output bit settled);
    int reads = 0;
    settled = 1'b0;
    @(posedge hclk);
    #(HCLK_DRIVE);
    drive(STATUS_READ);
    while (!settled && reads < limit) begin
      @(posedge hclk);
      #(HCLK_DRIVE);
      @(negedge hclk);
      reads++;
      if (hreadyout === 1'b1 && hresp === 1'b0 && hrdata[1:0] === 2'b00) settled = 1'b1;
    end
    @(posedge hclk);
    #(HCLK_DRIVE);
    drive(NO_TRANSFER);
  endtask

  // EPISODE
  // One core reset whose cycle F + 2 starts phase ps after an hclk edge, with STATUS read at every
  // edge from FIRST_READ on, and at most one counter read with its address phase at counter_edge.
  task automatic run_episode(longint phase, int length, bit write, int counter_edge, logic [15:0] threshold);
    longint    clk_edge;
    longint    stretch;
    longint    edge_zero;
    int        release_edge;
    int        write_edge;
    int        index;
    int        cycles;
    bit        ready;
    bit        sent;
    bit        second;
    bit        settled;
    bit        lost;
    transfer_t address_kind;
    transfer_t data_kind;

    status_bit.delete();
    counter_done      = 1'b0;
    counter_immediate = 1'b0;
    counter_error     = 1'b0;
    counter_waits     = 0;
    counter_data      = 'x;
    episodes++;

    // Alignment
    @(posedge hclk);
    #(HCLK_DRIVE);
    clk_edge  = clk_origin + (hclk_rise + HEADROOM - clk_origin + clk_period - 1) / clk_period * clk_period;
    stretch   = modulo(clk_edge - phase - hclk_rise - HCLK_PERIOD, HCLK_PERIOD);
    edge_zero = hclk_edges + 1 + (clk_edge - phase - hclk_rise - HCLK_PERIOD - stretch) / HCLK_PERIOD;
    hclk_stretch = stretch;
    release_edge = release_offset(phase, length);
    write_edge   = phase == 0 ? -2 : -1;

    // Core reset, low at the ends of cycles F to F + length - 1
    fork
      begin
        #(clk_edge - 2 * clk_period + RESET_DELAY - $realtime);
        rst_n = 1'b0;
        #(length * clk_period);
        rst_n = 1'b1;
      end
    join_none

    // Transfers
    // The address driven now is sampled at edge index. A counter read holds the bus until it ends.
    address_kind = NO_TRANSFER;
    data_kind    = NO_TRANSFER;
    sent         = 1'b0;
    second       = 1'b0;
    settled      = 1'b0;
    lost         = 1'b0;
    cycles       = 0;
    forever begin
      index = int'(hclk_edges + 1 - edge_zero);
      if (data_kind == COUNTER_READ) address_kind = NO_TRANSFER;
      else if (write && index == write_edge - 1) address_kind = CONFIG_WRITE;
      else if (counter_edge != 0 && !sent && index == counter_edge) address_kind = COUNTER_READ;
      else if (index >= FIRST_READ - 1 && !settled && !lost) address_kind = STATUS_READ;
      else address_kind = NO_TRANSFER;
      if (address_kind == COUNTER_READ) sent = 1'b1;
      drive(address_kind);
      hwdata = data_kind == CONFIG_WRITE ? 32'(threshold) : '0;
      if (data_kind == NO_TRANSFER && address_kind == NO_TRANSFER && (settled || lost)) break;

      // Response, sampled before the edge that ends the cycle
      @(negedge hclk);
      ready = hreadyout === 1'b1;
      case (data_kind)
        STATUS_READ: begin
          if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
            violation($sformatf("STATUS read ending at edge %0d after F+2 got hreadyout %b hresp %b",
                                index, hreadyout, hresp));
          end else if ($isunknown(hrdata[1:0])) begin
            violation($sformatf("STATUS reads %b at edge %0d after F+2", hrdata[1:0], index));
          end else begin
            status_bit[index] = hrdata[1];
            if (index >= release_edge + LATE_EDGES && hrdata[1:0] == 2'b00 && (counter_edge == 0 || counter_done))
              settled = 1'b1;
          end
        end
        CONFIG_WRITE: begin
          if (hreadyout !== 1'b1 || hresp !== 1'b0)
            violation($sformatf("configuration write got hreadyout %b hresp %b", hreadyout, hresp));
        end
        COUNTER_READ: begin
          if ($isunknown({hreadyout, hresp})) begin
            violation($sformatf("counter read got hreadyout %b hresp %b", hreadyout, hresp));
            ready = 1'b1;
          end else if (second) begin
            if (hreadyout !== 1'b1)
              violation("counter read: hreadyout low in the second cycle of the ERROR response");
            counter_error = 1'b1;
          end else if (hresp === 1'b1) begin
            if (hreadyout === 1'b1) violation("counter read: ERROR response of one cycle");
            counter_immediate = cycles == 0;
            counter_error     = 1'b1;
            second            = 1'b1;
          end else if (hreadyout === 1'b1) begin
            counter_data = hrdata;
          end else begin
            counter_waits++;
          end
          cycles++;
          if (ready) counter_done = 1'b1;
          if (!ready && cycles > WAIT_LIMIT) begin
            violation($sformatf("counter read at edge %0d after F+2 still waits after %0d cycles", counter_edge, cycles));
            lost = 1'b1;
            stopped = 1'b1;
            break;
          end
        end
        default: begin
          if (hreadyout !== 1'b1 || hresp !== 1'b0)
            violation($sformatf("hreadyout %b hresp %b with no transfer at edge %0d after F+2", hreadyout, hresp, index));
        end
      endcase
      if (!settled && !lost && index > release_edge + SETTLE_EDGES) begin
        violation($sformatf("not settled %0d edges after R+2 (STATUS[1:0] %b)", SETTLE_EDGES, hrdata[1:0]));
        lost = 1'b1;
        stopped = 1'b1;
      end

      @(posedge hclk);
      #(HCLK_DRIVE);
      if (ready) data_kind = address_kind;
    end
    drive(NO_TRANSFER);
    repeat (4) @(posedge hclk);
  endtask

  // CHECKS
  // STATUS[1] against bound 1 at every sampled edge. In the reads-only episode every edge is sampled,
  // so the first and last edges are measured there.
  task automatic check_status(longint phase, int length, bit complete, output int first, output int last);
    int release_edge;
    int lower;
    int upper;
    release_edge = release_offset(phase, length);
    lower = STATUS_FIRST_MAX;
    upper = release_edge + STATUS_LAST_MIN;
    first = NONE;
    last  = NONE;
    foreach (status_bit[index]) begin
      if (status_bit[index] == 1) begin
        if (first == NONE) first = index;
        last = index;
      end
      if (index <= STATUS_FIRST_MIN - 1 && status_bit[index] == 1)
        violation($sformatf("STATUS[1] is 1 at edge %0d after F+2", index));
      if (index - release_edge > STATUS_LAST_MAX && status_bit[index] == 1)
        violation($sformatf("STATUS[1] is 1 at edge %0d after R+2", index - release_edge));
      if (index >= lower && index <= upper && status_bit[index] == 0)
        violation($sformatf("STATUS[1] is 0 at edge %0d after F+2 (edge %0d after R+2)", index, index - release_edge));
    end
    if (!complete) return;
    if (first == NONE) begin
      violation("STATUS[1] never reads 1");
      return;
    end
    for (int index = first; index <= last; index++) begin
      if (!status_bit.exists(index)) violation($sformatf("no STATUS sample at edge %0d after F+2", index));
      else if (status_bit[index] == 0) violation($sformatf("STATUS[1] is 0 at edge %0d between its first and last 1", index));
    end
    if (first > STATUS_FIRST_MAX)
      violation($sformatf("STATUS[1] is 1 first at edge %0d after F+2", first));
    if (last - release_edge < STATUS_LAST_MIN || last - release_edge > STATUS_LAST_MAX)
      violation($sformatf("STATUS[1] is 1 last at edge %0d after R+2", last - release_edge));
  endtask

  // The counter read against bound 2. Returns its edge after R+2 when it got an immediate ERROR there.
  task automatic check_counter(longint phase, int length, int counter_edge, int reference [int], output int error_edge);
    int    release_edge;
    int    late;
    string where;
    release_edge = release_offset(phase, length);
    late  = counter_edge - release_edge;
    where = $sformatf("counter read at edge %0d after F+2 (edge %0d after R+2)", counter_edge, late);
    error_edge = 0;
    if (!counter_done) return;
    if (!status_bit.exists(counter_edge)) begin
      violation($sformatf("%s: no STATUS sample at its edge", where));
    end else begin
      if (status_bit[counter_edge] == 1 && !counter_immediate)
        violation($sformatf("%s: STATUS[1] is 1 but the read %s after %0d waits", where,
                            counter_error ? "ends with ERROR" : "ends OKAY", counter_waits));
      if (!reference.exists(counter_edge) || reference[counter_edge] != status_bit[counter_edge]) differing++;
    end
    if (counter_edge <= WAITING_EDGES && counter_immediate)
      violation($sformatf("%s: immediate ERROR", where));
    if (counter_edge <= STATUS_FIRST_MAX && !counter_immediate && !counter_error)
      violation($sformatf("%s: ends OKAY after %0d waits", where, counter_waits));
    if (late >= OKAY_FROM) begin
      if (counter_error)
        violation($sformatf("%s: ERROR %s", where, counter_immediate ? "without wait" : $sformatf("after %0d waits", counter_waits)));
      else if (counter_data !== '0)
        violation($sformatf("%s: OVERRUN reads %h after the reset", where, counter_data));
    end
    if (counter_immediate && late >= 1) error_edge = late;
  endtask

  // SWEEP
  function automatic void widen(ref int low, ref int high, input int value, input bit first);
    if (first || value < low) low = value;
    if (first || value > high) high = value;
  endfunction

  function automatic string pad(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  function automatic string span(int low, int high, int measured);
    if (measured == 0) return "-";
    if (low == high) return $sformatf("%0d", low);
    return $sformatf("%0d to %0d", low, high);
  endfunction

  initial begin
    longint phases [$];
    longint step;
    int     period;
    bit     settled;
    row_t   rows [3][2];
    int     reference [int];
    int     first;
    int     last;
    int     error_last;
    int     error_edge;
    int     ignored;
    int     counter_edge;
    logic [15:0] threshold;

    if (!$value$plusargs("period_ps=%d", period)) $fatal(1, "no +period_ps");
    step = 50;
    void'($value$plusargs("phase_step_ps=%d", step));
    if (step <= 0 || step > 100) $fatal(1, "phase step %0d ps is outside 1 to 100", step);

    // Phases from the exact coincidence to 1 ps before the next hclk edge
    phases.push_back(0);
    phases.push_back(1);
    for (longint phase = step; phase < HCLK_PERIOD; phase += step) phases.push_back(phase);
    phases.push_back(HCLK_PERIOD - 1);

    // Both resets, then the first set
    clk_period = period;
    repeat (8) @(posedge hclk);
    #(HCLK_DRIVE);
    hresetn = 1'b1;
    @(posedge clk);
    #(RESET_DELAY);
    rst_n = 1'b1;
    wait_settled(256, settled);
    scenario = $sformatf("%0d ps, start", period);
    if (!settled) begin
      violation("STATUS does not read 0 within 256 hclk cycles of both resets");
      stopped = 1'b1;
    end

    threshold = '0;
    foreach (LENGTHS[l]) begin
      for (int write = 0; write < 2; write++) begin
        rows[l][write].measured = 0;
        foreach (phases[p]) begin
          if (stopped) break;
          scenario = $sformatf("%0d ps, phase %.3f ns, reset %0d cycles, %s", period, phases[p] / 1000.0,
                               LENGTHS[l], write ? "write in flight" : "no write");
          scenarios++;

          // Reads alone
          threshold++;
          run_episode(phases[p], LENGTHS[l], write, 0, threshold);
          check_status(phases[p], LENGTHS[l], 1'b1, first, last);
          reference = status_bit;

          // One counter read per episode, from the start of F + 2 and from the start of R + 2
          error_last = 0;
          for (int sweep = 0; sweep < 2; sweep++) begin
            for (int edge_number = 1; edge_number <= SWEEP_EDGES && !stopped; edge_number++) begin
              counter_edge = edge_number + (sweep == 1 ? release_offset(phases[p], LENGTHS[l]) : 0);
              threshold++;
              run_episode(phases[p], LENGTHS[l], write, counter_edge, threshold);
              check_status(phases[p], LENGTHS[l], 1'b0, ignored, ignored);
              check_counter(phases[p], LENGTHS[l], counter_edge, reference, error_edge);
              if (error_edge > error_last) error_last = error_edge;
            end
          end
          if (stopped) break;

          if (first != NONE) begin
            last -= release_offset(phases[p], LENGTHS[l]);
            widen(rows[l][write].first_min, rows[l][write].first_max, first, rows[l][write].measured == 0);
            widen(rows[l][write].last_min, rows[l][write].last_max, last, rows[l][write].measured == 0);
            widen(rows[l][write].error_min, rows[l][write].error_max, error_last, rows[l][write].measured == 0);
            rows[l][write].measured++;
            $display("%s: STATUS[1] from edge %0d after F+2 to edge %0d after R+2, immediate ERROR to edge %0d after R+2",
                     scenario, first, last, error_last);
          end else begin
            $display("%s: STATUS[1] never 1, immediate ERROR to edge %0d after R+2", scenario, error_last);
          end
        end
      end
    end

    // TABLE
    $display("");
    $display("Reset window at %0d ps: %0d phases from 0 to %0d ps, %0d scenarios, %0d episodes",
             period, phases.size(), HCLK_PERIOD - 1, scenarios, episodes);
    $display("First STATUS[1] counts hclk edges after the start of cycle F + 2, the last STATUS[1] and the last");
    $display("immediate ERROR of a counter read count them after the start of R + 2.");
    $display("");
    $display("%s%s%s%s%s", pad("reset", 8), pad("write", 12), pad("first STATUS[1]", 18),
             pad("last STATUS[1]", 18), "last ERROR");
    foreach (LENGTHS[l]) begin
      for (int write = 0; write < 2; write++) begin
        $display("%s%s%s%s%s", pad($sformatf("%0d", LENGTHS[l]), 8), pad(write ? "in flight" : "none", 12),
                 pad(span(rows[l][write].first_min, rows[l][write].first_max, rows[l][write].measured), 18),
                 pad(span(rows[l][write].last_min, rows[l][write].last_max, rows[l][write].measured), 18),
                 span(rows[l][write].error_min, rows[l][write].error_max, rows[l][write].measured));
      end
    end
    $display("");
    $display("STATUS[1] samples of counter episodes that differ from the reads-only episode: %0d", differing);

    if (violations.size() == 0 && !stopped) begin
      $display("RESET WINDOW CHECK PASS");
      $finish;
    end
    $display("RESET WINDOW CHECK FAIL: %0d violations", violations.size());
    foreach (violations[v]) if (v < SHOWN) $display("  %s", violations[v]);
    $fatal(1, "reset window bounds broken");
  end

endmodule
