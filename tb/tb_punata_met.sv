`timescale 1ns/1ps
module tb_punata_met;
  import punata_met_model::*;
  import punata_met_stimulus::*;

  parameter int OWN_SLOTS = 8;

  localparam int  NEVER       = 32'h3FFF_FFFF;
  localparam real HCLK_PERIOD = 4.0;
  localparam real HCLK_PHASE  = 1.337;
  localparam real CLK_DRIVE   = 0.05;
  localparam real HCLK_DRIVE  = 0.3;
  localparam int  CONFIG_HCLK = 16;
  localparam real EDGE_MARGIN = 0.1;   // least distance from a request edge to a clk edge

  // Each region of a saturation frame counts OWN_SLOTS + 4 in DROPPED. The saturated counters are
  // read before the last 12 frames are counted, with 5 frames to spare.
  localparam int  SATURATION_DROPS  = 8 * (OWN_SLOTS + 4);
  localparam int  SATURATION_FRAMES = (65535 + SATURATION_DROPS - 1) / SATURATION_DROPS + 17;

  // PORTS
  logic        clk       = 1'b0;
  logic        hclk      = 1'b0;
  logic        rst_n     = 1'b0;
  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in   = '0;
  logic [8:0]  scan_out;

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

  logic        pu_neutral_valid;
  logic [35:0] pu_neutral_data;
  logic        pu_weight_valid = 1'b0;
  logic [8:0]  pu_weight       = '0;

  logic        met_valid;
  logic [31:0] met_x;
  logic [31:0] met_y;
  logic [31:0] met_sum;
  logic [11:0] met_tag;

  logic        hresetn = 1'b0;
  logic        hsel    = 1'b0;
  logic [11:0] haddr   = '0;
  logic [1:0]  htrans  = '0;
  logic        hwrite  = 1'b0;
  logic [2:0]  hsize   = '0;
  logic [31:0] hwdata  = '0;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  // The bus HREADY comes from another slave while that slave owns the data phase.
  logic        other_active = 1'b0;
  logic        other_ready  = 1'b1;

  assign hready = other_active ? other_ready : hreadyout;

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
    .hresetn          (hresetn),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .hrdata           (hrdata)
  );

  // RUN SETTINGS
  string        test_name   = "workload";
  int unsigned  seed        = 1;
  real          clk_period  = 0.941;
  real          watchdog_ns = 300000.0;
  int           event_total = 48;

  Rng           rng;
  Rng           noise_rng;
  Model         model;
  FrameBuilder  builder;
  DirectedCases directed;
  Frame         empty_frame;

  // CYCLE STATE
  int   cycle     = 0;
  real  last_edge = 0.0;
  event cycle_driven;
  int   errors    = 0;

  // STIMULUS SCHEDULE
  bit        stim_start [int];
  bit [11:0] stim_tag   [int];
  bit [63:0] stim_trk0  [int];
  bit [63:0] stim_trk1  [int];
  bit [63:0] stim_clu0  [int];
  bit [63:0] stim_clu1  [int];
  bit        stim_rst   [int];
  bit        stim_weight [int];
  Frame      frame_at   [int];
  bit [8:0]  weight_at  [int];
  bit        neutral_seen [int];
  int        reset_changes [$];
  int        frame_starts [$];
  int        last_start_scheduled = -1000;

  // TRAFFIC OPTIONS
  int        stray_track_per_mille   = 0;
  int        stray_cluster_per_mille = 0;
  bit [1:0]  stray_lanes             = 2'b11;
  int        unexpected_per_mille    = 0;
  bit        start_every_cycle       = 1'b0;

  // CORE STATE
  int        reset_from         = 3;
  int        reset_until        = NEVER;
  int        output_reset_from  = 4;
  int        zero_counts_at     = 3;
  int        release_cycle      = -1000;
  int        ready_cycle        = NEVER;
  int        frames_since_reset = 0;
  int        open_until         = -1;

  // EVENTS AND RESULTS
  EventRecord live [$];
  EventRecord last_event;
  int        events_accepted  = 0;
  int        met_words        = 0;
  int        neutral_words    = 0;
  int        ambiguous_events = 0;
  int        latency_min      = NEVER;
  int        latency_max      = -1;
  int        word_latency_min = NEVER;
  int        word_latency_max = -1;
  int        first_met_cycle  = -1;
  int        last_met_cycle   = -1;
  bit [31:0] held_x           = '0;
  bit [31:0] held_y           = '0;
  bit [31:0] held_sum         = '0;
  bit [11:0] held_tag         = '0;
  int        total_links      = 0;
  int        total_copy_links = 0;
  int        total_ties       = 0;
  int        total_copies     = 0;
  config_t   last_closed_set;

  // EXPECTED COUNTERS
  longint    count_lo [COUNTERS];
  longint    count_hi [COUNTERS];

  // Increments by counter and core cycle, from events at the ports and from evaluated events
  int        port_log  [longint];
  int        event_log [longint];
  int        unsure_from [$];
  int        unsure_to   [$];

  // Counter requests
  real       counter_free_time = 0.0;   // first address phase whose request is raised at once

  // REGISTERS AND CONFIGURATION HISTORY
  config_t     regs;
  ConfigChange history [$];
  bit          bus_release_pending = 1'b0;
  real         bus_reset_begin     = 0.0;

  // REPORTING
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d at %0.3f ns: %s", cycle, $realtime, message);
    if (errors >= 25) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // CORE STATE QUERIES
  function automatic bit in_reset(int c);
    return c >= reset_from && c <= reset_until;
  endfunction

  function automatic bit reset_near(int c, int earlier, int later);
    foreach (reset_changes[i]) begin
      if (reset_changes[i] >= c - earlier && reset_changes[i] <= c + later) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic longint log_key(int index, int c);
    return (longint'(index) << 32) + longint'(c);
  endfunction

  function automatic void count(int index, int amount, int c);
    longint key;
    if (in_reset(c)) return;
    count_lo[index] += amount;
    count_hi[index] += amount;
    key = log_key(index, c + counter_latency(index));
    if (port_log.exists(key)) port_log[key] += amount;
    else port_log[key] = amount;
  endfunction

  function automatic void log_event(int index, int c, int amount);
    longint key;
    if (amount == 0) return;
    key = log_key(index, c + counter_latency(index));
    if (event_log.exists(key)) event_log[key] += amount;
    else event_log[key] = amount;
  endfunction

  // Time of the clock edge that ends cycle c.
  function automatic real edge_time(int c);
    return last_edge + (c - cycle + 1) * clk_period;
  endfunction

  // Sets that a frame opened by the edge at edge_time may see.
  function automatic void config_candidates(real start_edge, output config_t sets [$]);
    int sure;
    sets.delete();
    sure = 0;
    foreach (history[i]) begin
      if (history[i].sure_time <= start_edge - clk_period) sure = i;
    end
    sets.push_back(history[sure].cfg);
    for (int i = sure + 1; i < history.size(); i++) begin
      bit seen;
      if (history[i].begin_time > start_edge) break;
      seen = 1'b0;
      foreach (sets[j]) begin
        if (sets[j] == history[i].cfg) seen = 1'b1;
      end
      if (!seen) sets.push_back(history[i].cfg);
    end
  endfunction

  function automatic bit expects_any(int c);
    foreach (live[i]) begin
      if (live[i].expects_neutral(c)) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void evaluate_event(EventRecord record);
    config_t sets [$];
    config_candidates(record.start_time, sets);
    foreach (sets[i]) begin
      Outcome outcome;
      bit     duplicate;
      outcome = model.evaluate(record.frame, sets[i]);
      duplicate = 1'b0;
      foreach (record.candidates[j]) begin
        if (record.candidates[j].same_outputs(outcome)) duplicate = 1'b1;
      end
      if (!duplicate) record.candidates.push_back(outcome);
    end
    if (record.candidates.size() > 1) begin
      ambiguous_events++;
      unsure_from.push_back(record.start);
      unsure_to.push_back(record.start + MET_OFFSET);
    end else begin
      Outcome only;
      only = record.candidates[0];
      for (int lane = 0; lane < 2; lane++) begin
        for (int i = 0; i < FRAME_CYCLES; i++) begin
          log_event(lane == 0 ? COUNT_DROPPED0 : COUNT_DROPPED1, record.start + i, only.drop_count[lane][i]);
          log_event(lane == 0 ? COUNT_FRAMING0 : COUNT_FRAMING1, record.start + i, only.framing_count[lane][i]);
        end
      end
      for (int i = 0; i < span_count; i++) begin
        if (only.neutral_valid[i] && only.neutral_dropped[i])
          log_event(COUNT_WEIGHT_MISSING, record.start + NEUTRAL_FIRST + i, 1);
      end
    end
    record.evaluated = 1'b1;
  endfunction

  // Lane enables of the set that the core holds, when every reading agrees. After a core reset the
  // core holds the reset set, with both lanes, until the bus side's set arrives, at the latest by R + 128.
  function automatic bit held_lanes_known(int c, output bit [1:0] lanes);
    config_t sets [$];
    lanes = 2'b00;
    if (reset_near(c, 4, 4) || c < release_cycle + 2 || in_reset(c)) return 1'b0;
    config_candidates(edge_time(c), sets);
    lanes = sets[0].lanes;
    foreach (sets[i]) begin
      if (sets[i].lanes != lanes) return 1'b0;
    end
    if (c < release_cycle + 128 && lanes != 2'b11) return 1'b0;
    if (frames_since_reset > 0 && last_event != null) begin
      if (!last_event.evaluated) return 1'b0;
      foreach (last_event.candidates[i]) begin
        if (last_event.candidates[i].cfg.lanes != lanes) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // CORE-SIDE DRIVER
  task automatic drive_cycle();
    int        c;
    bit        start_driven;
    bit        accepted;
    bit [11:0] tag;
    bit        trk_valid [2];
    bit [63:0] trk_data  [2];
    bit        clu_valid [2];
    bit [63:0] clu_data  [2];
    bit        weight_valid;
    bit [8:0]  weight;
    bit [1:0]  lanes;

    c = cycle;

    // Core reset line
    if (stim_rst.exists(c)) begin
      rst_n = stim_rst[c];
      if (!stim_rst[c]) begin
        reset_from        = c + 2;
        reset_until       = NEVER;
        output_reset_from = c + 3;
        zero_counts_at    = c + 2;
        ready_cycle       = NEVER;
        if (open_until > c + 1) open_until = c + 1;
        foreach (live[i]) begin
          if (live[i].kill_from > c + 3) live[i].kill_from = c + 3;
        end
      end else begin
        reset_until        = c + 1;
        release_cycle      = c;
        ready_cycle        = c + 128;
        frames_since_reset = 0;
      end
      stim_rst.delete(c);
    end

    // Event bookkeeping
    foreach (live[i]) begin
      if (live[i].start == c - 1) live[i].start_time = last_edge;
      if (!live[i].evaluated && c >= live[i].start + 8) evaluate_event(live[i]);
    end

    // Frame start
    start_driven = stim_start.exists(c) || start_every_cycle;
    tag = stim_tag.exists(c) ? stim_tag[c] : 12'(noise_rng.next());
    accepted = 1'b0;
    if (start_driven && !in_reset(c)) begin
      if (c <= open_until) begin
        count(COUNT_OVERRUN, 1, c);
      end else if (c < ready_cycle) begin
        if (c >= release_cycle + 2 && c <= release_cycle + 5) count(COUNT_OVERRUN, 1, c);
        else fail($sformatf("bench: in_start in cycle %0d while the set may be on its way", c));
      end else begin
        accepted = 1'b1;
      end
    end
    // Constructor arguments are kept to plain variables, because a function call there reads as zero
    // in one of the simulators.
    if (accepted) begin
      EventRecord record;
      Frame       frame;
      frame = empty_frame;
      if (frame_at.exists(c)) frame = frame_at[c];
      record = new(events_accepted, c, frame, tag);
      events_accepted++;
      live.push_back(record);
      last_event = record;
      open_until = c + LAST_SLOT;
      frames_since_reset++;
    end

    // Words
    trk_valid[0] = stim_trk0.exists(c);
    trk_valid[1] = stim_trk1.exists(c);
    clu_valid[0] = stim_clu0.exists(c);
    clu_valid[1] = stim_clu1.exists(c);
    trk_data[0]  = trk_valid[0] ? stim_trk0[c] : noise_rng.next64();
    trk_data[1]  = trk_valid[1] ? stim_trk1[c] : noise_rng.next64();
    clu_data[0]  = clu_valid[0] ? stim_clu0[c] : noise_rng.next64();
    clu_data[1]  = clu_valid[1] ? stim_clu1[c] : noise_rng.next64();

    // Words outside frames
    if (!accepted && c > open_until && !in_reset(c)) begin
      if ((stray_track_per_mille > 0 || stray_cluster_per_mille > 0) && held_lanes_known(c, lanes)) begin
        for (int lane = 0; lane < 2; lane++) begin
          if (!stray_lanes[lane]) continue;
          if (!trk_valid[lane] && rng.chance(stray_track_per_mille)) trk_valid[lane] = 1'b1;
          if (!clu_valid[lane] && rng.chance(stray_cluster_per_mille)) clu_valid[lane] = 1'b1;
        end
      end
      if (trk_valid[0] || trk_valid[1] || clu_valid[0] || clu_valid[1]) begin
        if (!held_lanes_known(c, lanes)) begin
          fail($sformatf("bench: words outside a frame in cycle %0d while the lane enables are uncertain", c));
        end else begin
          if (lanes[0]) count(COUNT_FRAMING0, trk_valid[0] + clu_valid[0], c);
          if (lanes[1]) count(COUNT_FRAMING1, trk_valid[1] + clu_valid[1], c);
        end
      end
    end

    // Weights
    weight_valid = weight_at.exists(c);
    weight = weight_valid ? weight_at[c] : 9'(noise_rng.next());
    if (stim_weight.exists(c) && (weight_valid || neutral_seen.exists(c - WEIGHT_DELAY) || expects_any(c - WEIGHT_DELAY)))
      fail($sformatf("bench: planned weight in cycle %0d meets a neutral", c));
    if (weight_valid) begin
      weight_at.delete(c);
    end else if (stim_weight.exists(c)) begin
      weight_valid = 1'b1;
      count(COUNT_WEIGHT_UNEXPECTED, 1, c);
    end else if (unexpected_per_mille > 0 && !in_reset(c) && !reset_near(c, 12, 4) &&
                 !neutral_seen.exists(c - WEIGHT_DELAY) && !expects_any(c - WEIGHT_DELAY) &&
                 rng.chance(unexpected_per_mille)) begin
      weight_valid = 1'b1;
      count(COUNT_WEIGHT_UNEXPECTED, 1, c);
    end

    // Drive
    in_start        = start_driven;
    in_tag          = tag;
    in_trk0_valid   = trk_valid[0];
    in_trk0_data    = trk_data[0];
    in_trk1_valid   = trk_valid[1];
    in_trk1_data    = trk_data[1];
    in_clu0_valid   = clu_valid[0];
    in_clu0_data    = clu_data[0];
    in_clu1_valid   = clu_valid[1];
    in_clu1_data    = clu_data[1];
    pu_weight_valid = weight_valid;
    pu_weight       = weight;
    scan_in         = 9'(noise_rng.next());

    stim_start.delete(c);
    stim_tag.delete(c);
    stim_trk0.delete(c);
    stim_trk1.delete(c);
    stim_clu0.delete(c);
    stim_clu1.delete(c);
    stim_weight.delete(c);
    frame_at.delete(c);
    neutral_seen.delete(c - 32);
  endtask

  // CORE-SIDE MONITOR
  function automatic int last_word_cycle(Frame frame);
    int last;
    last = -1;
    for (int r = 0; r < region_count; r++) begin
      for (int offset = 0; offset < block_count; offset++) begin
        if ((frame.trk_valid[r][offset] || frame.clu_valid[r][offset]) && Frame::frame_cycle(r, offset) > last)
          last = Frame::frame_cycle(r, offset);
      end
    end
    return last;
  endfunction

  function automatic void close_event(EventRecord record);
    total_links      += record.candidates[0].links;
    total_copy_links += record.candidates[0].copy_links;
    total_ties       += record.candidates[0].ties;
    total_copies     += record.candidates[0].copies;
    if (record.candidates.size() == 1) last_closed_set = record.candidates[0].cfg;
    for (int i = 0; i < counter_count; i++) begin
      int lo;
      int hi;
      lo = record.candidates[0].counts[i];
      hi = lo;
      foreach (record.candidates[j]) begin
        if (record.candidates[j].counts[i] < lo) lo = record.candidates[j].counts[i];
        if (record.candidates[j].counts[i] > hi) hi = record.candidates[j].counts[i];
      end
      count_lo[i] += lo;
      count_hi[i] += hi;
    end
    record.met_seen = 1'b1;
  endfunction

  function automatic void check_neutral(int c);
    EventRecord owner;
    Outcome     keep [$];
    bit         seen_valid;
    bit [35:0]  seen_word;
    int         index;

    seen_valid = (pu_neutral_valid === 1'b1);
    seen_word  = pu_neutral_data;
    owner = null;
    foreach (live[i]) begin
      if (c >= live[i].start + NEUTRAL_FIRST && c < live[i].start + NEUTRAL_FIRST + NEUTRAL_SPAN &&
          c < live[i].kill_from) owner = live[i];
    end

    if (seen_valid) begin
      neutral_words++;
      if ($isunknown(pu_neutral_data)) fail("pu_neutral_data is unknown with pu_neutral_valid high");
      neutral_seen[c] = 1'b1;
      if (!reset_near(c, 2, 10) && !model.weight_dropped(seen_word))
        weight_at[c + WEIGHT_DELAY] = model.weight_of(seen_word);
    end

    if (owner == null) begin
      if (seen_valid) fail($sformatf("neutral %s outside every event's schedule", neutral_text(seen_word)));
      return;
    end
    if (!owner.evaluated) begin
      fail($sformatf("bench: event %0d was not evaluated", owner.number));
      return;
    end

    index = c - owner.start - NEUTRAL_FIRST;
    foreach (owner.candidates[i]) begin
      if (owner.candidates[i].neutral_valid[index] == seen_valid &&
          (!seen_valid || owner.candidates[i].neutral_word[index] == seen_word))
        keep.push_back(owner.candidates[i]);
    end
    if (keep.size() == 0) begin
      Outcome first;
      first = owner.candidates[0];
      fail($sformatf("event %0d tag %0d, cycle S+%0d (region %0d slot %0d): neutral expected %s, seen %s",
                     owner.number, owner.tag, c - owner.start,
                     model.schedule_region[index], model.schedule_slot[index],
                     first.neutral_valid[index] ? neutral_text(first.neutral_word[index]) : "none",
                     seen_valid ? neutral_text(seen_word) : "none"));
    end else begin
      owner.candidates = keep;
    end
  endfunction

  function automatic void check_met(int c);
    EventRecord pending;
    bit         waiting;
    pending = null;
    foreach (live[i]) begin
      if (pending == null && !live[i].met_seen && c < live[i].kill_from) pending = live[i];
    end

    if (met_valid === 1'b1) begin
      waiting = (pending != null);
      if (waiting) waiting = (c > pending.start + LAST_SLOT);
      if (!waiting) begin
        fail($sformatf("MET word (tag %0d) with no event waiting for it", met_tag));
      end else begin
        Outcome keep [$];
        int     latency;
        int     last_word;
        latency = c - pending.start - LAST_SLOT;
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        last_word = last_word_cycle(pending.frame);
        if (last_word >= 0) begin
          if (c - pending.start - last_word < word_latency_min) word_latency_min = c - pending.start - last_word;
          if (c - pending.start - last_word > word_latency_max) word_latency_max = c - pending.start - last_word;
        end
        if (latency != LATENCY)
          fail($sformatf("event %0d tag %0d: MET word %0d cycles after frame cycle 127, expected %0d",
                         pending.number, pending.tag, latency, LATENCY));
        if (met_tag !== pending.tag)
          fail($sformatf("event %0d: met_tag %0d, expected %0d", pending.number, met_tag, pending.tag));
        foreach (pending.candidates[i]) begin
          if (pending.candidates[i].met_x == met_x && pending.candidates[i].met_y == met_y &&
              pending.candidates[i].met_sum == met_sum)
            keep.push_back(pending.candidates[i]);
        end
        if (keep.size() == 0) begin
          fail($sformatf("event %0d tag %0d: MET x %0d y %0d sum %0d, expected x %0d y %0d sum %0d (%s)",
                         pending.number, pending.tag, $signed(met_x), $signed(met_y), met_sum,
                         $signed(pending.candidates[0].met_x), $signed(pending.candidates[0].met_y),
                         pending.candidates[0].met_sum, config_text(pending.candidates[0].cfg)));
        end else begin
          pending.candidates = keep;
        end
        close_event(pending);
        met_words++;
        if (first_met_cycle < 0) first_met_cycle = c;
        last_met_cycle = c;
      end
      held_x   = met_x;
      held_y   = met_y;
      held_sum = met_sum;
      held_tag = met_tag;
    end else begin
      if (pending != null) begin
        if (c > pending.start + MET_OFFSET + 16) begin
          fail($sformatf("event %0d tag %0d: no MET word by cycle S+%0d", pending.number, pending.tag,
                         c - pending.start));
          pending.met_seen = 1'b1;
        end
      end
      if (met_x !== held_x || met_y !== held_y || met_sum !== held_sum || met_tag !== held_tag)
        fail($sformatf("MET outputs changed without met_valid: x %h y %h sum %h tag %h, held %h %h %h %h",
                       met_x, met_y, met_sum, met_tag, held_x, held_y, held_sum, held_tag));
    end
  endfunction

  task automatic monitor_cycle();
    int c;
    c = cycle;
    if (c < 4) return;

    if ($isunknown(met_valid) || $isunknown(pu_neutral_valid))
      fail("met_valid or pu_neutral_valid is unknown");
    if ($isunknown({met_x, met_y, met_sum, met_tag}))
      fail("MET word outputs are unknown");
    if (pu_neutral_valid !== 1'b1 && pu_neutral_data !== '0)
      fail($sformatf("pu_neutral_data %h with pu_neutral_valid low", pu_neutral_data));

    if (c == output_reset_from) begin
      held_x   = '0;
      held_y   = '0;
      held_sum = '0;
      held_tag = '0;
    end

    if (c >= output_reset_from && c <= reset_until + 1) begin
      if (met_valid !== 1'b0 || pu_neutral_valid !== 1'b0)
        fail("met_valid or pu_neutral_valid high during core reset");
      if (met_x !== '0 || met_y !== '0 || met_sum !== '0 || met_tag !== '0)
        fail("MET word outputs not zero during core reset");
    end else begin
      check_neutral(c);
      check_met(c);
    end

    if (c == zero_counts_at) begin
      for (int i = 0; i < counter_count; i++) begin
        count_lo[i] = 0;
        count_hi[i] = 0;
      end
    end

    for (int i = live.size() - 1; i >= 0; i--) begin
      if (live[i].kill_from <= c || live[i].met_seen) live.delete(i);
    end

    for (int i = 0; i < counter_count; i++) begin
      longint key;
      key = log_key(i, c - 4096);
      if (port_log.exists(key)) port_log.delete(key);
      if (event_log.exists(key)) event_log.delete(key);
    end
  endtask

  // BUS SIDE
  function automatic bit [11:0] word_of(bit [11:0] address);
    return {address[11:2], 2'b00};
  endfunction

  function automatic bit address_mapped(bit [11:0] address);
    bit [11:0] word;
    word = word_of(address);
    return word <= ADDR_STATUS || (word >= ADDR_DROPPED0 && word <= ADDR_WEIGHT_UNEXPECTED);
  endfunction

  function automatic bit is_counter(bit [11:0] address);
    return word_of(address) >= ADDR_DROPPED0 && word_of(address) <= ADDR_WEIGHT_UNEXPECTED;
  endfunction

  // Words at the word's address, and byte and halfword reads aligned to their size
  function automatic bit size_allowed(bit [11:0] address, bit write, bit [2:0] size);
    case (size)
      3'd0:    return !write;
      3'd1:    return !write && !address[0];
      3'd2:    return address[1:0] == 2'b00;
      default: return 1'b0;
    endcase
  endfunction

  function automatic void set_expectations(AhbTransfer transfer);
    bit decode_error;
    bit counter_access;
    decode_error = !size_allowed(transfer.address, transfer.write, transfer.size) || !address_mapped(transfer.address);
    counter_access = !decode_error && is_counter(transfer.address);
    transfer.expect_error = decode_error;
    transfer.min_waits    = counter_access ? 1 : 0;
    transfer.max_waits    = counter_access ? 16 : 0;
  endfunction

  function automatic AhbTransfer read_transfer(bit [11:0] address, int gap = 0);
    AhbTransfer transfer;
    bit [31:0]  noise;
    noise = noise_rng.next();
    transfer = new(address, 1'b0, noise);
    transfer.gap = gap;
    set_expectations(transfer);
    return transfer;
  endfunction

  function automatic AhbTransfer write_transfer(bit [11:0] address, bit [31:0] data, int gap = 0);
    AhbTransfer transfer;
    transfer = new(address, 1'b1, data);
    transfer.gap = gap;
    set_expectations(transfer);
    return transfer;
  endfunction

  function automatic AhbTransfer sized_read(bit [11:0] address, bit [2:0] size, int gap = 0);
    AhbTransfer transfer;
    transfer = read_transfer(address, gap);
    transfer.size = size;
    set_expectations(transfer);
    return transfer;
  endfunction

  function automatic AhbTransfer sized_write(bit [11:0] address, bit [2:0] size, bit [31:0] data);
    AhbTransfer transfer;
    transfer = write_transfer(address, data);
    transfer.size = size;
    set_expectations(transfer);
    return transfer;
  endfunction

  function automatic bit [31:0] register_image(bit [11:0] address);
    case (address)
      ADDR_ID:          return ID_VALUE;
      ADDR_CTRL:        return {30'd0, regs.lanes};
      ADDR_WINDOW:      return {7'd0, regs.win_phi, 7'd0, regs.win_eta};
      ADDR_THRESHOLD:   return {16'd0, regs.threshold};
      ADDR_LINK_MIN_PT: return {16'd0, regs.link_min_pt};
      default:          return '0;
    endcase
  endfunction

  // COUNTER REQUEST TIMING
  function automatic real hclk_edge_after(real t);
    return HCLK_PHASE + HCLK_PERIOD * $ceil((t - HCLK_PHASE) / HCLK_PERIOD);
  endfunction

  // Cycle 1 of a request, which ends at the first clk edge after the request edge. Returns 0 when
  // a clk edge lies within EDGE_MARGIN of the request edge, where the cycle is not defined.
  function automatic bit first_core_cycle(real request_time, output int first);
    first = cycle + $rtoi($floor((request_time - last_edge) / clk_period)) - 2;
    while (edge_time(first) <= request_time) first++;
    return (edge_time(first) - request_time >= EDGE_MARGIN) && (request_time - edge_time(first - 1) >= EDGE_MARGIN);
  endfunction

  // The first address phase edge from a given time whose request edge keeps the margin
  function automatic real plan_access(real from_time, output int first);
    real address;
    address = hclk_edge_after(from_time);
    while (!first_core_cycle(address + HCLK_PERIOD, first)) address += HCLK_PERIOD;
    return address;
  endfunction

  // Records the address phase, and the request edge of a counter access that follows no other
  // counter access or bus reset too closely.
  function automatic void note_address(AhbTransfer transfer);
    transfer.address_time = $realtime + HCLK_PERIOD / 2.0;
    if (transfer.address_edge > 0.0 && (transfer.address_time > transfer.address_edge + 0.001 ||
                                        transfer.address_time < transfer.address_edge - 0.001))
      fail($sformatf("bench: %s has its address phase at %0.3f ns, planned at %0.3f ns", transfer.text(),
                     transfer.address_time, transfer.address_edge));
    if (transfer.select && transfer.trans[1] && transfer.expect_error == 0 && is_counter(transfer.address) &&
        transfer.address_time > counter_free_time - 0.001)
      transfer.request_time = transfer.address_time + HCLK_PERIOD;
  endfunction

  function automatic longint port_increments(int index, int from_cycle, int to_cycle);
    longint total;
    total = 0;
    for (int m = from_cycle; m <= to_cycle; m++) begin
      if (port_log.exists(log_key(index, m))) total += port_log[log_key(index, m)];
    end
    return total;
  endfunction

  function automatic longint all_increments(int index, int from_cycle, int to_cycle);
    longint total;
    foreach (unsure_from[i]) begin
      if (unsure_from[i] <= to_cycle && unsure_to[i] >= from_cycle)
        fail($sformatf("bench: %s increments from cycle %0d to %0d depend on an event with two sets",
                       counter_name(index), from_cycle, to_cycle));
    end
    total = port_increments(index, from_cycle, to_cycle);
    for (int m = from_cycle; m <= to_cycle; m++) begin
      if (event_log.exists(log_key(index, m))) total += event_log[log_key(index, m)];
    end
    return total;
  endfunction

  function automatic void apply_write(AhbTransfer transfer);
    bit is_config;
    is_config = 1'b1;
    case (transfer.address)
      ADDR_CTRL:        regs.lanes       = transfer.wdata[1:0];
      ADDR_WINDOW: begin
        regs.win_eta = transfer.wdata[8:0];
        regs.win_phi = transfer.wdata[24:16];
      end
      ADDR_THRESHOLD:   regs.threshold   = transfer.wdata[15:0];
      ADDR_LINK_MIN_PT: regs.link_min_pt = transfer.wdata[15:0];
      default:          is_config = 1'b0;
    endcase
    if (is_config) begin
      ConfigChange change;
      change = new(transfer.end_time, transfer.end_time + CONFIG_HCLK * HCLK_PERIOD, regs);
      history.push_back(change);
    end
    // The counter keeps the increments from its clear's cycle on. When the request edge is not
    // known to the cycle, the bounds take the earliest and the latest cycle it can have.
    if (is_counter(transfer.address)) begin
      int index;
      int first;
      int early;
      int late;
      index = (transfer.address - ADDR_DROPPED0) / 4;
      if (transfer.request_time >= 0.0 && first_core_cycle(transfer.request_time, first)) begin
        early = first + CLEAR_CYCLE - 1;
        late  = early;
      end else begin
        void'(first_core_cycle(transfer.address_time + HCLK_PERIOD, first));
        early = first + CLEAR_CYCLE - 2;
        late  = cycle + 1;
      end
      count_lo[index] = port_increments(index, late, cycle + 16);
      count_hi[index] = port_increments(index, early, cycle + 16);
    end
  endfunction

  function automatic void complete(AhbTransfer transfer, bit error);
    transfer.done     = 1'b1;
    transfer.error    = error;
    transfer.rdata    = hrdata;
    transfer.end_time = $realtime + HCLK_PERIOD / 2.0;
    if (is_counter(transfer.address) && transfer.end_time + HCLK_PERIOD > counter_free_time)
      counter_free_time = transfer.end_time + HCLK_PERIOD;
    if (transfer.expect_error >= 0 && error != transfer.expect_error[0])
      fail($sformatf("%s: response %s, expected %s", transfer.text(), error ? "ERROR" : "OKAY",
                     transfer.expect_error ? "ERROR" : "OKAY"));
    if (transfer.waits > transfer.max_waits)
      fail($sformatf("%s: %0d wait states, at most %0d allowed", transfer.text(), transfer.waits,
                     transfer.max_waits));
    if (!error && transfer.waits < transfer.min_waits)
      fail($sformatf("%s: %0d wait states, at least %0d expected", transfer.text(), transfer.waits,
                     transfer.min_waits));
    if (error || transfer.trans != 2'b10 || !transfer.select) return;

    if (transfer.write) begin
      apply_write(transfer);
    end else begin
      if ($isunknown(hrdata)) fail($sformatf("%s: hrdata unknown", transfer.text()));
      if (transfer.check_rdata) begin
        if (((transfer.rdata ^ transfer.expect_rdata) & transfer.rdata_mask) != 0)
          fail($sformatf("%s: read 0x%08h, expected 0x%08h (mask 0x%08h)", transfer.text(), transfer.rdata,
                         transfer.expect_rdata, transfer.rdata_mask));
      end else if (word_of(transfer.address) <= ADDR_LINK_MIN_PT) begin
        if (transfer.rdata != register_image(word_of(transfer.address)))
          fail($sformatf("%s: read 0x%08h, expected 0x%08h", transfer.text(), transfer.rdata,
                         register_image(word_of(transfer.address))));
      end else if (word_of(transfer.address) == ADDR_STATUS || is_counter(transfer.address)) begin
        if (word_of(transfer.address) == ADDR_STATUS && transfer.rdata[31:2] != 0)
          fail($sformatf("STATUS reads 0x%08h, reserved bits set", transfer.rdata));
        if (is_counter(transfer.address) && transfer.rdata[31:16] != 0)
          fail($sformatf("%s: read 0x%08h, reserved bits set", transfer.text(), transfer.rdata));
      end
    end
  endfunction

  task automatic drive_address(AhbTransfer transfer);
    if (transfer == null) begin
      hsel   = noise_rng.chance(300);
      htrans = 2'b00;
      haddr  = 12'(noise_rng.next());
      hwrite = noise_rng.chance(500);
      hsize  = 3'(noise_rng.next());
    end else begin
      hsel   = transfer.select;
      htrans = transfer.trans;
      haddr  = transfer.address;
      hwrite = transfer.write;
      hsize  = transfer.size;
    end
  endtask

  // Transfers go through one bus process, so that callers stay small.
  AhbTransfer bus_batch [$];
  bit         bus_busy = 1'b0;

  task automatic ahb_run(AhbTransfer list [$]);
    wait (!bus_busy);
    bus_batch = list;
    bus_busy  = 1'b1;
    wait (!bus_busy);
  endtask

  task automatic bus_process();
    forever begin
      wait (bus_busy);
      bus_engine(bus_batch);
      bus_busy = 1'b0;
    end
  endtask

  // Runs transfers in order, pipelined, each after its own gap of idle cycles.
  task automatic bus_engine(AhbTransfer list [$]);
    int         next;
    int         idle;
    int         other_left;
    bit         ready;
    bit         error_started;
    bit         dut_data;
    AhbTransfer address_phase;
    AhbTransfer data_phase;

    next          = 0;
    idle          = 0;
    other_left    = 0;
    error_started = 1'b0;
    address_phase = null;
    data_phase    = null;

    while (next < list.size() || address_phase != null || data_phase != null) begin
      @(posedge hclk);
      #(HCLK_DRIVE);
      if (address_phase == null && next < list.size()) begin
        if (idle >= list[next].gap && list[next].address_edge < $realtime - HCLK_DRIVE + HCLK_PERIOD + 0.001) begin
          address_phase = list[next];
          next++;
        end
      end
      if (bus_release_pending && address_phase != null) begin
        ConfigChange change;
        real         sure;
        config_t     reset_set;
        hresetn = 1'b1;
        bus_release_pending = 1'b0;
        counter_free_time = $realtime - HCLK_DRIVE + 3 * HCLK_PERIOD;
        sure = $realtime - HCLK_DRIVE + (CONFIG_HCLK + 2) * HCLK_PERIOD;
        reset_set = default_config();
        change = new(bus_reset_begin, sure, reset_set);
        history.push_back(change);
      end
      drive_address(address_phase);
      hwdata       = noise_rng.next();
      other_active = 1'b0;
      if (data_phase != null) begin
        if (data_phase.write) hwdata = data_phase.wdata;
        other_active = !data_phase.select;
      end
      other_ready  = !other_active || other_left == 0;
      dut_data     = 1'b0;
      if (data_phase != null) dut_data = data_phase.select;

      @(negedge hclk);
      ready = (hready === 1'b1);
      if (dut_data) begin
        if ($isunknown({hreadyout, hresp})) fail("hreadyout or hresp unknown");
        if (!error_started) begin
          if (hresp === 1'b1) begin
            if (hreadyout === 1'b1) fail($sformatf("%s: ERROR response of one cycle", data_phase.text()));
            error_started = 1'b1;
          end else if (hreadyout !== 1'b1) begin
            data_phase.waits++;
          end
        end else if (!(hresp === 1'b1 && hreadyout === 1'b1)) begin
          fail($sformatf("%s: second cycle of the ERROR response wrong (hresp %b hreadyout %b)",
                         data_phase.text(), hresp, hreadyout));
        end
        if (hreadyout === 1'b1) begin
          complete(data_phase, error_started);
          data_phase    = null;
          error_started = 1'b0;
        end else if (data_phase.waits > 64) begin
          fail($sformatf("%s: still waiting after 64 cycles", data_phase.text()));
          data_phase = null;
          address_phase = null;
          next = list.size();
          ready = 1'b0;
        end
      end else begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0)
          fail($sformatf("hreadyout %b hresp %b with no transfer waiting", hreadyout, hresp));
        if (data_phase != null) begin
          if (other_ready) data_phase = null;
          else other_left--;
        end
      end

      if (ready) begin
        if (address_phase != null) begin
          data_phase    = address_phase;
          address_phase = null;
          idle          = 0;
          other_left    = data_phase.other_waits;
          note_address(data_phase);
        end else begin
          idle++;
        end
      end
    end
    other_active = 1'b0;
  endtask

  task automatic ahb_write(bit [11:0] address, bit [31:0] data);
    AhbTransfer list [$];
    list.push_back(write_transfer(address, data));
    ahb_run(list);
  endtask

  task automatic ahb_read(bit [11:0] address, output bit [31:0] data);
    AhbTransfer list [$];
    list.push_back(read_transfer(address));
    ahb_run(list);
    data = list[0].rdata;
  endtask

  // Writes the registers of a set that differ from the bus side, back to back, with noise in reserved bits.
  task automatic write_config(config_t cfg, bit every = 1'b0);
    AhbTransfer list [$];
    bit [31:0]  noise;
    noise = noise_rng.next();
    if (every || cfg.lanes != regs.lanes)
      list.push_back(write_transfer(ADDR_CTRL, {noise[31:2], cfg.lanes}));
    if (every || cfg.win_eta != regs.win_eta || cfg.win_phi != regs.win_phi)
      list.push_back(write_transfer(ADDR_WINDOW, {noise[31:25], cfg.win_phi, noise[15:9], cfg.win_eta}));
    if (every || cfg.threshold != regs.threshold)
      list.push_back(write_transfer(ADDR_THRESHOLD, {noise[15:0], cfg.threshold}));
    if (every || cfg.link_min_pt != regs.link_min_pt)
      list.push_back(write_transfer(ADDR_LINK_MIN_PT, {noise[23:8], cfg.link_min_pt}));
    if (list.size() > 0) ahb_run(list);
  endtask

  // Fails when the last write cannot be sure to reach the frame opened in cycle start.
  function automatic void require_set_for(int start);
    if (history.size() == 0) return;
    if (history[history.size() - 1].sure_time > edge_time(start) - clk_period - 0.5)
      fail($sformatf("bench: configuration written too late for the frame in cycle %0d", start));
  endfunction

  // SEQUENCING TASKS
  task automatic wait_cycle(int c);
    while (cycle < c) @(cycle_driven);
  endtask

  task automatic wait_hclk(int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic schedule_frame(int start, Frame frame);
    if (start <= cycle) fail($sformatf("bench: frame scheduled in cycle %0d, already past", start));
    foreach (frame_starts[i]) begin
      if (start > frame_starts[i] - FRAME_CYCLES && start < frame_starts[i] + FRAME_CYCLES)
        fail($sformatf("bench: frames in cycles %0d and %0d overlap", frame_starts[i], start));
    end
    frame_starts.push_back(start);
    if (frame_starts.size() > 16) void'(frame_starts.pop_front());
    stim_start[start] = 1'b1;
    stim_tag[start]   = frame.tag;
    frame_at[start]   = frame;
    for (int r = 0; r < region_count; r++) begin
      for (int offset = 0; offset < block_count; offset++) begin
        int c;
        c = start + Frame::frame_cycle(r, offset);
        if (frame.trk_valid[r][offset]) begin
          if (r % 2 == 0) stim_trk0[c] = frame.trk_word[r][offset];
          else stim_trk1[c] = frame.trk_word[r][offset];
        end
        if (frame.clu_valid[r][offset]) begin
          if (r % 2 == 0) stim_clu0[c] = frame.clu_word[r][offset];
          else stim_clu1[c] = frame.clu_word[r][offset];
        end
      end
    end
    if (start > last_start_scheduled) last_start_scheduled = start;
  endtask

  // An in_start with no words, for starts that must be ignored.
  task automatic schedule_start(int c);
    if (c <= cycle) fail($sformatf("bench: in_start scheduled in cycle %0d, already past", c));
    stim_start[c] = 1'b1;
  endtask

  // The source stops sending the frame that the reset drops.
  task automatic schedule_core_reset(int assert_cycle, int release_at);
    for (int c = assert_cycle + 2; c < assert_cycle + FRAME_CYCLES; c++) begin
      stim_trk0.delete(c);
      stim_trk1.delete(c);
      stim_clu0.delete(c);
      stim_clu1.delete(c);
    end
    stim_rst[assert_cycle] = 1'b0;
    stim_rst[release_at]   = 1'b1;
    reset_changes.push_back(assert_cycle);
    reset_changes.push_back(release_at);
  endtask

  task automatic drain();
    int drain_end;
    stray_track_per_mille   = 0;
    stray_cluster_per_mille = 0;
    unexpected_per_mille    = 0;
    start_every_cycle       = 1'b0;
    drain_end = last_start_scheduled + MET_OFFSET + 24;
    if (drain_end < cycle + 24) drain_end = cycle + 24;
    wait_cycle(drain_end);
    if (live.size() != 0) fail($sformatf("%0d events still wait for their MET word", live.size()));
  endtask

  // A counter read of any size at a quiet time, against the counts that the bench expects
  function automatic bit counter_read_ok(AhbTransfer transfer);
    int     index;
    longint lo;
    longint hi;
    index = (word_of(transfer.address) - ADDR_DROPPED0) / 4;
    lo = (count_lo[index] > 65535) ? 65535 : count_lo[index];
    hi = (count_hi[index] > 65535) ? 65535 : count_hi[index];
    if (transfer.rdata >= lo && transfer.rdata <= hi) return 1'b1;
    fail($sformatf("%s: counter %s reads %0d, expected %0d to %0d", transfer.text(), counter_name(index),
                   transfer.rdata, lo, hi));
    return 1'b0;
  endfunction

  task automatic check_counters();
    AhbTransfer list [$];
    for (int i = 0; i < counter_count; i++) list.push_back(read_transfer(counter_address(i)));
    ahb_run(list);
    for (int i = 0; i < counter_count; i++) begin
      if (list[i].error) continue;
      if (counter_read_ok(list[i])) $display("counter %s %0d", counter_name(i), list[i].rdata);
    end
  endtask

  task automatic wait_status(int bit_index, bit value, int limit);
    bit [31:0] data;
    for (int i = 0; i < limit; i++) begin
      ahb_read(ADDR_STATUS, data);
      if (data[bit_index] == value) return;
    end
    fail($sformatf("STATUS[%0d] did not become %0d within %0d reads", bit_index, value, limit));
  endtask

  task automatic finish_test();
    drain();
    check_counters();
    wait_status(0, 1'b0, 32);
    wait_status(1, 1'b0, 8);
    if (latency_max >= 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      if (latency_min != latency_max) fail($sformatf("latency ranged from %0d to %0d", latency_min, latency_max));
    end else begin
      fail("no MET word was seen");
    end
    $display("summary: %0d events, %0d MET words, %0d neutrals, %0d events with two possible sets",
             events_accepted, met_words, neutral_words, ambiguous_events);
    $display("summary: %0d links, %0d through copies, %0d ties, %0d copies", total_links, total_copy_links,
             total_ties, total_copies);
    if (word_latency_max >= 0)
      $display("summary: %0d to %0d cycles from the last valid input word to the MET word", word_latency_min,
               word_latency_max);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // POWER-UP
  task automatic power_up();
    AhbTransfer  list [$];
    ConfigChange initial_set;
    int          release_at;

    regs = default_config();
    last_closed_set = regs;
    initial_set = new(0.0, 0.0, regs);
    history.push_back(initial_set);
    for (int i = 0; i < counter_count; i++) begin
      count_lo[i] = 0;
      count_hi[i] = 0;
    end

    // hreadyout must be high while hresetn is low
    repeat (3) begin
      @(posedge hclk);
      @(negedge hclk);
      if (hreadyout !== 1'b1) fail("hreadyout low during hresetn");
    end

    // First transfer in the cycle in which hresetn rises
    bus_reset_begin = 0.0;
    bus_release_pending = 1'b1;
    list.push_back(read_transfer(ADDR_ID));
    list.push_back(read_transfer(ADDR_STATUS));
    list.push_back(read_transfer(ADDR_CTRL));
    list.push_back(read_transfer(ADDR_WINDOW));
    ahb_run(list);
    if (!list[1].rdata[0]) fail("STATUS[0] is 0 just after hresetn");

    release_at = cycle + 3;
    stim_rst[release_at] = 1'b1;
    reset_changes.push_back(release_at);
    wait_cycle(release_at + 132);
  endtask

  // GENERAL TRAFFIC
  function automatic config_t random_config(bit lanes_vary);
    config_t cfg;
    int      pick;
    pick = rng.range(0, 99);
    cfg.lanes = 2'b11;
    if (lanes_vary) begin
      if (pick < 10) cfg.lanes = 2'b01;
      else if (pick < 20) cfg.lanes = 2'b10;
      else if (pick < 24) cfg.lanes = 2'b00;
    end
    cfg.win_eta     = rng.chance(100) ? rng.range(0, 511) : rng.range(0, 64);
    cfg.win_phi     = rng.chance(100) ? rng.range(33, 200) : rng.range(0, 40);
    cfg.threshold   = rng.chance(100) ? rng.range(0, 65535) : rng.range(0, 300);
    cfg.link_min_pt = rng.chance(300) ? 0 : rng.range(0, 200);
    return cfg;
  endfunction

  function automatic FrameStyle random_style();
    FrameStyle style;
    style = new();
    style.tracks_min        = rng.range(0, 8);
    style.tracks_max        = rng.range(style.tracks_min, 16);
    style.clusters_min      = rng.range(0, 4);
    style.clusters_max      = rng.range(style.clusters_min, 8);
    style.edge_per_mille    = rng.range(200, 700);
    style.late_per_mille    = rng.chance(500) ? 60 : 0;
    style.border_per_mille  = 200;
    style.tie_per_mille     = 200;
    style.low_pt_per_mille  = 100;
    style.big_pt_per_mille  = 20;
    style.outside_per_mille = 30;
    style.mirror_per_mille  = 200;
    style.et_max            = rng.chance(200) ? 20000 : 3000;
    return style;
  endfunction

  // Frames at the given spacings, each with its own set written early in the previous frame.
  task automatic run_stream(int count, int spacing_list [$], bit configs_vary, bit lanes_vary, bit random_styles,
                            FrameStyle style, int overrun_per_mille);
    int      start;
    config_t cfg;
    start = cycle + 100;
    cfg = regs;
    for (int i = 0; i < count; i++) begin
      Frame      frame;
      FrameStyle use_style;
      if (configs_vary && (i == 0 || rng.chance(400))) begin
        cfg = random_config(lanes_vary);
        write_config(cfg);
      end
      if (i > 0) start = start + spacing_list[i % spacing_list.size()];
      require_set_for(start);
      use_style = random_styles ? random_style() : style;
      frame = builder.build(use_style, cfg, 12'(rng.next()));
      schedule_frame(start, frame);
      if (rng.chance(overrun_per_mille)) schedule_start(start + rng.range(1, LAST_SLOT));
      wait_cycle(start + 2);
    end
  endtask

  // TESTS
  task automatic report_window(int from_cycle, int to_cycle, real from_ns, real to_ns);
    $display("FIGURE window_from_ns %0d", int'(from_ns));
    $display("FIGURE window_to_ns %0d", int'(to_ns));
    $display("activity window from cycle %0d to cycle %0d", from_cycle, to_cycle);
  endtask

  task automatic steady_stream(FrameStyle style, int variant);
    int  start;
    real from_ns;
    real to_ns;
    int  from_cycle;
    int  to_cycle;
    start = cycle + 100;
    from_ns = 0.0;
    to_ns = 0.0;
    from_cycle = 0;
    to_cycle = 0;
    for (int i = 0; i < event_total; i++) begin
      Frame frame;
      int   at;
      at = start + FRAME_CYCLES * i;
      if (variant == 2) begin
        frame = new();
        frame.tag = 12'(i + 1);
      end else begin
        style.early_last_block = (variant == 1 && i % 4 == 1);
        style.empty_regions    = (variant == 1 && i % 4 == 3) ? 16'hC000 : 16'h0000;
        frame = builder.build(style, regs, 12'(i + 1));
      end
      schedule_frame(at, frame);
      wait_cycle(at - FRAME_CYCLES + 2);
      if (i == event_total / 4) begin
        from_ns = edge_time(at);
        from_cycle = at;
      end
      if (i == 3 * event_total / 4) begin
        to_ns = edge_time(at);
        to_cycle = at;
      end
    end
    report_window(from_cycle, to_cycle, from_ns, to_ns);
  endtask

  task automatic test_workload();
    FrameStyle style;
    write_config(make_config(3, 40, 24, 16, 8), 1'b1);
    style = new();
    style.tracks_min       = 16;
    style.clusters_min     = 8;
    style.clusters_max     = 8;
    style.edge_per_mille   = 350;
    style.near_per_mille   = 950;
    style.tie_per_mille    = 100;
    style.et_max           = 4000;
    style.low_pt_per_mille = 0;
    steady_stream(style, 0);
    drain();
    if (met_words > 1)
      $display("FIGURE event_cycles %0d", (last_met_cycle - first_met_cycle) / (met_words - 1));
    if (met_words > 1 && (last_met_cycle - first_met_cycle) != FRAME_CYCLES * (met_words - 1))
      fail($sformatf("MET words not every %0d cycles: %0d words over %0d cycles", FRAME_CYCLES, met_words,
                     last_met_cycle - first_met_cycle));
    if (met_words < 40) fail($sformatf("only %0d MET words in the sustained workload", met_words));
  endtask

  task automatic test_quarter();
    FrameStyle style;
    write_config(make_config(3, 40, 24, 16, 8), 1'b1);
    style = new();
    style.tracks_min     = 4;
    style.tracks_max     = 4;
    style.clusters_min   = 2;
    style.clusters_max   = 2;
    style.edge_per_mille = 350;
    style.near_per_mille = 950;
    steady_stream(style, 1);
  endtask

  task automatic test_idle();
    FrameStyle style;
    style = new();
    steady_stream(style, 2);
  endtask

  task automatic test_random();
    int spacings [$];
    for (int i = 0; i < 64; i++) spacings.push_back(rng.range(128, 160));
    model.drop_per_mille    = 30;
    unexpected_per_mille    = 15;
    stray_track_per_mille   = 40;
    stray_cluster_per_mille = 40;
    run_stream(event_total, spacings, 1'b1, 1'b1, 1'b1, null, 100);
  endtask

  task automatic test_wrap();
    FrameStyle style;
    int        spacings [$];
    spacings = '{128, 128, 139, 140, 128, 140, 139, 128, 139, 139, 140, 140};
    write_config(make_config(3, 24, 20, 10, 0), 1'b1);
    style = new();
    style.tracks_min     = 8;
    style.clusters_min   = 3;
    style.edge_regions   = 16'h8001;
    style.edge_per_mille = 300;
    style.near_per_mille = 950;
    style.tie_per_mille  = 200;
    model.drop_per_mille = 10;
    run_stream(36, spacings, 1'b0, 1'b0, 1'b0, style, 0);
  endtask

  task automatic test_inflight();
    FrameStyle style;
    int        spacings [$];
    int        start;
    spacings = '{128, 150, 159, 160};
    style = new();
    style.tracks_min   = 10;
    style.clusters_min = 4;
    start = cycle + 100;
    for (int i = 0; i < 32; i++) begin
      config_t cfg;
      Frame    frame;
      cfg = regs;
      cfg.win_eta   = rng.range(4, 64);
      cfg.win_phi   = rng.range(4, 32);
      cfg.threshold = rng.range(0, 400);
      write_config(cfg);
      if (i > 0) start = start + spacings[i % spacings.size()];
      require_set_for(start);
      frame = builder.build(style, cfg, 12'(i + 1));
      schedule_frame(start, frame);
      wait_cycle(start + 2);
    end
  endtask

  // Two writes at every spacing from 1 to 40 cycles while frames flow.
  task automatic test_config();
    bit writes_done;
    writes_done = 1'b0;
    model.drop_per_mille = 20;
    fork
      begin : frames
        FrameStyle style;
        int        start;
        int        after_writes;
        style = new();
        style.tracks_min   = 6;
        style.clusters_min = 2;
        start = cycle + 60;
        after_writes = 0;
        while (after_writes < 4) begin
          Frame frame;
          frame = builder.build(style, regs, 12'(rng.next()));
          schedule_frame(start, frame);
          wait_cycle(start + 2);
          start = start + rng.range(128, 140);
          if (writes_done) after_writes++;
        end
      end
      begin : writes
        wait_hclk(10);
        for (int spacing = 1; spacing <= 40; spacing++) begin
          AhbTransfer list [$];
          bit [11:0]  first;
          bit [11:0]  second;
          bit [11:0]  choices [4];
          int         a;
          int         b;
          choices = '{ADDR_CTRL, ADDR_WINDOW, ADDR_THRESHOLD, ADDR_LINK_MIN_PT};
          a = rng.range(0, 3);
          b = (a + rng.range(1, 3)) % 4;
          first = choices[a];
          second = choices[b];
          list.push_back(write_transfer(first, config_value(first)));
          list.push_back(write_transfer(second, config_value(second), spacing - 1));
          list.push_back(read_transfer(ADDR_STATUS));
          ahb_run(list);
          if (!list[2].rdata[0]) fail("STATUS[0] is 0 in the cycle after a configuration write");
          wait_status(0, 1'b0, 64);
          wait_hclk(rng.range(0, 20));
        end
        writes_done = 1'b1;
      end
    join
    drain();
    if (last_closed_set != regs)
      fail($sformatf("the last frame used %s, not the last set written (%s)", config_text(last_closed_set),
                     config_text(regs)));
  endtask

  function automatic bit [31:0] config_value(bit [11:0] address);
    bit [31:0] value;
    value = noise_rng.next();
    case (address)
      ADDR_CTRL:   value[1:0] = rng.chance(800) ? 2'b11 : 2'(rng.range(1, 2));
      ADDR_WINDOW: begin
        value[8:0]   = rng.range(0, 64);
        value[24:16] = rng.range(0, 32);
      end
      ADDR_THRESHOLD:   value[15:0] = rng.range(0, 400);
      ADDR_LINK_MIN_PT: value[15:0] = rng.range(0, 150);
      default: ;
    endcase
    return value;
  endfunction

  task automatic test_resets();
    FrameStyle  style;
    config_t    set_x;
    config_t    set_z;
    AhbTransfer list [$];
    int         start;
    int         reset_at;
    int         release_at;
    int         reset_points [$];
    longint     overrun_lo;
    longint     overrun_hi;

    style = new();
    style.tracks_min   = 8;
    style.clusters_min = 3;
    model.drop_per_mille = 20;
    unexpected_per_mille = 10;

    // Core reset in mid-traffic, at frame cycle 60
    set_x = make_config(3, 24, 20, 30, 5);
    write_config(set_x, 1'b1);
    start = cycle + 100;
    for (int i = 0; i < 4; i++) schedule_frame(start + FRAME_CYCLES * i, builder.build(style, set_x, 12'(100 + i)));
    reset_at = start + 3 * FRAME_CYCLES + 60;
    release_at = reset_at + 400;
    schedule_core_reset(reset_at, release_at);
    wait_cycle(reset_at + 1);

    // A counter read whose address phase meets the start of the reset
    list.delete();
    list.push_back(read_transfer(ADDR_OVERRUN));
    list[0].expect_error = 1;
    ahb_run(list);
    wait_status(1, 1'b1, 8);
    list.delete();
    list.push_back(read_transfer(ADDR_FRAMING0));
    list.push_back(write_transfer(ADDR_DROPPED1, 32'h0));
    list.push_back(read_transfer(ADDR_WEIGHT_MISSING, 2));
    list.push_back(sized_read(ADDR_DROPPED0 + 12'd1, 3'd0));
    list.push_back(sized_read(ADDR_OVERRUN + 12'd2, 3'd1));
    list.push_back(sized_read(ADDR_FRAMING1 + 12'd3, 3'd0, 1));
    list.push_back(sized_read(ADDR_WEIGHT_UNEXPECTED, 3'd1));
    list.push_back(read_transfer(ADDR_CTRL));
    list.push_back(sized_read(ADDR_STATUS, 3'd0));
    foreach (list[i]) begin
      if (is_counter(list[i].address)) list[i].expect_error = 1;
    end
    list[$].check_rdata  = 1'b1;
    list[$].expect_rdata = 32'h0000_0002;
    list[$].rdata_mask   = 32'hFFFF_FFFE;
    ahb_run(list);

    // Starts just after the core leaves reset are ignored and counted
    schedule_start(release_at + 2);
    schedule_start(release_at + 3);
    start = release_at + 128;
    schedule_frame(start, builder.build(style, set_x, 12'(200)));
    schedule_frame(start + FRAME_CYCLES, builder.build(style, set_x, 12'(201)));
    schedule_frame(start + 2 * FRAME_CYCLES, builder.build(style, set_x, 12'(202)));
    wait_cycle(release_at + 8);
    wait_status(1, 1'b0, 8);
    wait_cycle(start + 2 * FRAME_CYCLES + 2);
    drain();
    check_counters();

    // Bus reset alone in mid-traffic with CTRL = 01, then one unrelated write
    write_config(make_config(1, 24, 20, 30, 5));
    start = cycle + 100;
    unexpected_per_mille = 10;
    for (int i = 0; i < 8; i++)
      schedule_frame(start + FRAME_CYCLES * i, builder.build(style, regs, 12'(300 + i)));
    wait_cycle(start + 3 * FRAME_CYCLES + 40);
    @(posedge hclk);
    #(HCLK_DRIVE);
    hresetn = 1'b0;
    drive_address(null);
    bus_reset_begin = $realtime - HCLK_DRIVE + HCLK_PERIOD;
    regs = default_config();
    repeat (3) begin
      @(posedge hclk);
      @(negedge hclk);
      if (hreadyout !== 1'b1) fail("hreadyout low during hresetn");
    end
    bus_release_pending = 1'b1;
    list.delete();
    list.push_back(write_transfer(ADDR_THRESHOLD, 32'h0000_004D));
    list.push_back(read_transfer(ADDR_STATUS));
    list.push_back(read_transfer(ADDR_CTRL));
    list.push_back(read_transfer(ADDR_WINDOW));
    list.push_back(read_transfer(ADDR_THRESHOLD));
    list.push_back(read_transfer(ADDR_LINK_MIN_PT));
    ahb_run(list);
    if (!list[1].rdata[0]) fail("STATUS[0] is 0 just after hresetn and a write");
    wait_cycle(start + 7 * FRAME_CYCLES + 2);
    drain();
    check_counters();

    // Short core reset between two hclk edges with a set that is not the default
    set_z = make_config(3, 28, 12, 50, 3);
    write_config(set_z, 1'b1);
    start = cycle + 100;
    schedule_frame(start, builder.build(style, set_z, 12'(400)));
    schedule_frame(start + FRAME_CYCLES, builder.build(style, set_z, 12'(401)));
    wait_cycle(start + FRAME_CYCLES + 70);
    begin
      int  c;
      real begin_at;
      real end_at;
      real phase;
      c = cycle + 2;
      for (int tries = 0; tries < 64; tries++) begin
        begin_at = edge_time(c - 1) + CLK_DRIVE;
        end_at   = edge_time(c + 1) + CLK_DRIVE;
        phase    = begin_at - HCLK_PHASE;
        phase    = phase - HCLK_PERIOD * $floor(phase / HCLK_PERIOD);
        if (phase > 0.3 && phase + (end_at - begin_at) < HCLK_PERIOD - 0.3) break;
        c++;
      end
      reset_at = c;
      release_at = c + 2;
    end
    schedule_core_reset(reset_at, release_at);
    schedule_start(release_at + 2);
    schedule_start(release_at + 5);
    wait_cycle(release_at + 8);
    start = release_at + 128;
    for (int i = 0; i < 3; i++) schedule_frame(start + FRAME_CYCLES * i, builder.build(style, set_z, 12'(500 + i)));
    wait_cycle(start + 2 * FRAME_CYCLES + 2);

    // Short core reset whose first cycle in reset begins on the hclk edge that raises a configuration
    // request and a counter request together. That edge still samples the levels from before the
    // reset. The read waits across the start of the reset without an answer, so it ends with ERROR.
    begin
      int         meet;
      real        meet_time;
      real        offset;
      AhbTransfer pair [$];
      meet = cycle + 40;
      for (int tries = 0; tries < 5000; tries++) begin
        offset = edge_time(meet) - HCLK_PHASE;
        offset = offset - HCLK_PERIOD * $floor(offset / HCLK_PERIOD + 0.5);
        if (offset < 0.0005 && offset > -0.0005) break;
        meet++;
      end
      meet_time = edge_time(meet);
      schedule_core_reset(meet - 1, meet + 1);
      pair.push_back(write_transfer(ADDR_THRESHOLD, {16'd0, regs.threshold}));
      pair[0].address_edge = meet_time - 2 * HCLK_PERIOD;
      pair.push_back(read_transfer(ADDR_FRAMING0));
      pair[1].expect_error = 1;
      ahb_run(pair);
      start = meet + 1 + 128;
      schedule_frame(start, builder.build(style, set_z, 12'(450)));
      wait_cycle(start + 2);
    end

    // Core resets at other points of three events in flight. A MET word in cycle F + 2 still comes
    // out, and one in cycle F + 3 does not.
    reset_points = '{3, 131, 200, 300, 301, 316, 430, 559};
    foreach (reset_points[p]) begin
      start = cycle + 100;
      if (start < last_start_scheduled + FRAME_CYCLES) start = last_start_scheduled + FRAME_CYCLES;
      reset_at = start + reset_points[p];
      release_at = reset_at + 2 + p * 5;
      for (int i = 0; i < 3; i++) begin
        if (start + FRAME_CYCLES * i <= reset_at - 2)
          schedule_frame(start + FRAME_CYCLES * i, builder.build(style, set_z, 12'(600 + 10 * p + i)));
      end
      schedule_core_reset(reset_at, release_at);
      if (p % 2 == 0) schedule_start(release_at + 2);
      start = release_at + 128;
      for (int i = 0; i < 2; i++)
        schedule_frame(start + FRAME_CYCLES * i, builder.build(style, set_z, 12'(700 + 10 * p + i)));

      // A counter read around the reset ends with ERROR, or with the counts from before the reset
      wait_cycle(reset_at - 6 + p);
      overrun_lo = count_lo[COUNT_OVERRUN];
      overrun_hi = count_hi[COUNT_OVERRUN];
      list.delete();
      list.push_back(read_transfer(ADDR_OVERRUN));
      list[0].expect_error = -1;
      ahb_run(list);
      if (!list[0].error && (list[0].rdata < overrun_lo || list[0].rdata > overrun_hi))
        fail($sformatf("OVERRUN read across a core reset gives %0d, expected %0d to %0d", list[0].rdata,
                       overrun_lo, overrun_hi));

      // Words outside frames before the first frame after the reset
      wait_cycle(release_at + 8);
      stray_track_per_mille   = 150;
      stray_cluster_per_mille = 150;
      wait_cycle(release_at + 110);
      stray_track_per_mille   = 0;
      stray_cluster_per_mille = 0;
      wait_cycle(start + FRAME_CYCLES + 2);
    end
  endtask

  task automatic test_lanes();
    FrameStyle style;
    int        lanes_sequence [$];
    int        start;
    config_t   cfg;
    lanes_sequence = '{3, 3, 1, 1, 1, 3, 3, 2, 2, 2, 3, 0, 0, 3, 1, 3, 2, 3};
    style = new();
    style.tracks_min     = 8;
    style.clusters_min   = 3;
    style.edge_per_mille = 600;
    style.near_per_mille = 900;
    model.drop_per_mille = 20;
    unexpected_per_mille    = 10;
    stray_track_per_mille   = 150;
    stray_cluster_per_mille = 150;
    cfg = make_config(3, 30, 24, 20, 0);
    start = cycle + 100;
    foreach (lanes_sequence[i]) begin
      cfg.lanes = lanes_sequence[i];
      write_config(cfg, i == 0);
      if (i > 0) start = start + 140;
      require_set_for(start);
      schedule_frame(start, builder.build(style, cfg, 12'(i + 1)));
      wait_cycle(start + 2);
    end
  endtask

  function automatic void expect_hand(string name, Outcome outcome, int positions [$], bit [35:0] words [$],
                                      bit [31:0] x, bit [31:0] y, bit [31:0] sum);
    int seen;
    seen = 0;
    for (int i = 0; i < span_count; i++) begin
      if (outcome.neutral_valid[i]) seen++;
    end
    if (seen != positions.size())
      fail($sformatf("model: %s gives %0d neutrals, hand result %0d", name, seen, positions.size()));
    foreach (positions[i]) begin
      int index;
      index = positions[i] - NEUTRAL_FIRST;
      if (!outcome.neutral_valid[index] || outcome.neutral_word[index] != words[i])
        fail($sformatf("model: %s neutral at S+%0d is %s, hand result %s", name, positions[i],
                       outcome.neutral_valid[index] ? neutral_text(outcome.neutral_word[index]) : "none",
                       neutral_text(words[i])));
    end
    if (outcome.met_x != x || outcome.met_y != y || outcome.met_sum != sum)
      fail($sformatf("model: %s MET %h %h %h, hand result %h %h %h", name, outcome.met_x, outcome.met_y,
                     outcome.met_sum, x, y, sum));
  endfunction

  function automatic void expect_count(string name, Outcome outcome, int index, int value);
    if (outcome.counts[index] != value)
      fail($sformatf("model: %s counts %0d in %s, expected %0d", name, outcome.counts[index],
                     counter_name(index), value));
  endfunction

  function automatic void expect_links(string name, Outcome outcome, int links, int copy_links);
    if (outcome.links != links || outcome.copy_links != copy_links)
      fail($sformatf("model: %s makes %0d links (%0d through copies), expected %0d (%0d)", name, outcome.links,
                     outcome.copy_links, links, copy_links));
  endfunction

  task automatic test_links();
    Frame    frames [$];
    config_t sets [$];
    string   names [$];
    int      start;
    Outcome  outcome;

    model.fixed_weight = 192;

    begin
      Frame    frame;
      config_t cfg;
      frame = directed.hand_single(cfg);  frames.push_back(frame); sets.push_back(cfg); names.push_back("one track and one cluster");
      frame = directed.hand_tie(cfg);     frames.push_back(frame); sets.push_back(cfg); names.push_back("tie");
      frame = directed.hand_wrap(cfg);    frames.push_back(frame); sets.push_back(cfg); names.push_back("copy across 15/0");
      frame = directed.window_edges(cfg); frames.push_back(frame); sets.push_back(cfg); names.push_back("window edges");
      frame = directed.phi_wrap(cfg);     frames.push_back(frame); sets.push_back(cfg); names.push_back("phi wrap");
      frame = directed.wide_windows(cfg); frames.push_back(frame); sets.push_back(cfg); names.push_back("widest windows");
      frame = directed.region_edges(cfg); frames.push_back(frame); sets.push_back(cfg); names.push_back("region edges");
      frame = directed.both_edges(cfg);   frames.push_back(frame); sets.push_back(cfg); names.push_back("both edges");
      frame = directed.overflow(cfg);     frames.push_back(frame); sets.push_back(cfg); names.push_back("overflow");
      frame = directed.link_minimum(cfg); frames.push_back(frame); sets.push_back(cfg); names.push_back("LINK_MIN_PT edge");
      frame = directed.threshold_edge(cfg); frames.push_back(frame); sets.push_back(cfg); names.push_back("threshold edge");
      frame = directed.large_sums(cfg);   frames.push_back(frame); sets.push_back(cfg); names.push_back("large sums");
      frame = directed.far_copies(cfg);   frames.push_back(frame); sets.push_back(cfg); names.push_back("far copies");
    end

    // Hand results, for eight own slots
    if (OWN_SLOTS == 8) begin
      outcome = model.evaluate(frames[0], sets[0]);
      expect_hand(names[0], outcome, '{162}, '{36'h8_800A_02BC}, 32'hFFFF_FCDA, 32'hFFFF_FF50, 32'h0000_0339);
      outcome = model.evaluate(frames[1], sets[1]);
      expect_hand(names[1], outcome, '{170, 174, 197}, '{36'hA_8800_0096, 36'hB_5004_0190, 36'hB_0800_01F4},
                  32'hFFFF_FE5A, 32'hFFFF_FBE0, 32'h0000_0472);
      expect_links(names[1], outcome, 2, 0);
      if (outcome.ties != 2) fail($sformatf("model: tie case has %0d ties", outcome.ties));
      outcome = model.evaluate(frames[2], sets[2]);
      expect_hand(names[2], outcome, '{269, 273}, '{36'h7_E7EC_01FE, 36'h8_101E_0258},
                  32'hFFFF_FB49, 32'h0000_000B, 32'h0000_04B7);
      expect_links(names[2], outcome, 3, 2);
    end

    // Link and copy counts that follow from the rules for any slot count
    outcome = model.evaluate(frames[3], sets[3]);
    expect_links(names[3], outcome, 5, 2);
    outcome = model.evaluate(frames[4], sets[4]);
    expect_links(names[4], outcome, 4, 4);
    outcome = model.evaluate(frames[5], sets[5]);
    expect_links(names[5], outcome, 4, 2);
    outcome = model.evaluate(frames[6], sets[6]);
    expect_links(names[6], outcome, 8, 8);
    expect_count(names[6], outcome, COUNT_DROPPED1, OWN_SLOTS == 6 ? 3 : 2);
    expect_count(names[6], outcome, COUNT_DROPPED0, 0);
    outcome = model.evaluate(frames[7], sets[7]);
    expect_links(names[7], outcome, 4, 3);
    expect_count(names[7], outcome, COUNT_DROPPED1, 1);
    outcome = model.evaluate(frames[8], sets[8]);
    expect_count(names[8], outcome, COUNT_DROPPED1, 6);
    expect_count(names[8], outcome, COUNT_DROPPED0, 8 - OWN_SLOTS);
    outcome = model.evaluate(frames[9], sets[9]);
    expect_links(names[9], outcome, 5, 0);
    outcome = model.evaluate(frames[10], sets[10]);
    if (outcome.neutrals != 2) fail($sformatf("model: threshold edge gives %0d neutrals", outcome.neutrals));
    outcome = model.evaluate(frames[11], sets[11]);
    if (outcome.neutrals != 2) fail($sformatf("model: large sums give %0d neutrals", outcome.neutrals));

    // Tie-heavy random frames
    for (int i = 0; i < 6; i++) begin
      FrameStyle style;
      config_t   cfg;
      style = new();
      style.tracks_min       = 8;
      style.clusters_min     = 4;
      style.tie_per_mille    = 900;
      style.twin_per_mille   = 200;
      style.mirror_per_mille = 500;
      style.border_per_mille = 300;
      style.edge_per_mille   = 500;
      cfg = make_config(3, rng.range(2, 40), rng.range(2, 40), rng.range(0, 100), rng.range(0, 50));
      frames.push_back(builder.build(style, cfg, 12'(rng.next())));
      sets.push_back(cfg);
      names.push_back("ties");
    end

    start = cycle + 100;
    foreach (frames[i]) begin
      write_config(sets[i]);
      if (i > 0) start = start + 160;
      require_set_for(start);
      frames[i].tag = 12'(i + 1);
      schedule_frame(start, frames[i]);
      wait_cycle(start + 2);
    end
  endtask

  task automatic test_registers();
    AhbTransfer list [$];
    bit [31:0]  data;
    bit [11:0]  config_addresses [4];
    bit [11:0]  unmapped [$];
    bit [11:0]  misaligned [$];
    Frame       frame;
    int         stop;

    config_addresses = '{ADDR_CTRL, ADDR_WINDOW, ADDR_THRESHOLD, ADDR_LINK_MIN_PT};

    // Reset values
    list.delete();
    list.push_back(read_transfer(ADDR_ID));
    foreach (config_addresses[i]) list.push_back(read_transfer(config_addresses[i]));
    list.push_back(read_transfer(ADDR_STATUS));
    for (int i = 0; i < counter_count; i++) list.push_back(read_transfer(counter_address(i)));
    foreach (list[i]) begin
      if (list[i].address == ADDR_STATUS) begin
        list[i].check_rdata  = 1'b1;
        list[i].expect_rdata = 32'h0;
        list[i].rdata_mask   = 32'hFFFF_FFFE;
      end else if (is_counter(list[i].address)) begin
        list[i].check_rdata  = 1'b1;
        list[i].expect_rdata = 32'h0;
      end
    end
    ahb_run(list);

    // Read and write, reserved bits, read after write in the next cycle
    foreach (config_addresses[i]) begin
      list.delete();
      list.push_back(write_transfer(config_addresses[i], 32'hFFFF_FFFF));
      list.push_back(read_transfer(config_addresses[i]));
      list.push_back(write_transfer(config_addresses[i], 32'h0000_0000));
      list.push_back(read_transfer(config_addresses[i]));
      list.push_back(write_transfer(config_addresses[i], noise_rng.next(), 2));
      list.push_back(read_transfer(config_addresses[i], 1));
      list.push_back(write_transfer(config_addresses[i], 32'hA5A5_5A5A));
      list.push_back(read_transfer(config_addresses[i]));
      ahb_run(list);
    end

    // STATUS after a write
    list.delete();
    list.push_back(write_transfer(ADDR_CTRL, 32'h0000_0003));
    list.push_back(read_transfer(ADDR_STATUS));
    ahb_run(list);
    if (!list[1].rdata[0]) fail("STATUS[0] is 0 in the cycle after a configuration write");
    if (list[1].rdata[1]) fail("STATUS[1] is 1 with the core out of reset");
    wait_status(0, 1'b0, 64);

    // Writes to ID and STATUS are ignored
    list.delete();
    list.push_back(write_transfer(ADDR_ID, 32'h1234_5678));
    list.push_back(read_transfer(ADDR_ID));
    list.push_back(write_transfer(ADDR_STATUS, 32'hFFFF_FFFF));
    list.push_back(read_transfer(ADDR_STATUS));
    ahb_run(list);
    if (list[3].rdata != 32'h0) fail($sformatf("STATUS reads 0x%08h after a write to it", list[3].rdata));

    // ERROR responses with no effect
    unmapped = '{12'h018, 12'h01C, 12'h03C, 12'h040, 12'h044, 12'h0FC, 12'h100, 12'h204, 12'h400, 12'h800,
                 12'hC24, 12'hFFC};
    misaligned = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h006, 12'h007, 12'h00A, 12'h00D, 12'h011, 12'h015,
                   12'h021, 12'h026, 12'h02B, 12'h03B};
    foreach (unmapped[i]) begin
      list.delete();
      list.push_back(write_transfer(unmapped[i], noise_rng.next()));
      list.push_back(read_transfer(unmapped[i]));
      list.push_back(read_transfer(ADDR_CTRL, i % 2));
      ahb_run(list);
    end
    foreach (misaligned[i]) begin
      list.delete();
      list.push_back(write_transfer(misaligned[i], noise_rng.next()));
      list.push_back(read_transfer(misaligned[i], 1));
      foreach (config_addresses[j]) list.push_back(read_transfer(config_addresses[j]));
      ahb_run(list);
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      foreach (config_addresses[j]) begin
        AhbTransfer transfer;
        list.delete();
        transfer = write_transfer(config_addresses[j], noise_rng.next());
        transfer.size = 3'(size);
        set_expectations(transfer);
        list.push_back(transfer);
        transfer = read_transfer(config_addresses[j]);
        transfer.size = 3'(size);
        set_expectations(transfer);
        list.push_back(transfer);
        list.push_back(read_transfer(config_addresses[j]));
        ahb_run(list);
      end
      begin
        AhbTransfer transfer;
        list.delete();
        transfer = read_transfer(ADDR_ID);
        transfer.size = 3'(size);
        set_expectations(transfer);
        list.push_back(transfer);
        transfer = write_transfer(ADDR_FRAMING0, 32'h0);
        transfer.size = 3'(size);
        set_expectations(transfer);
        list.push_back(transfer);
        transfer = read_transfer(ADDR_OVERRUN);
        transfer.size = 3'(size);
        set_expectations(transfer);
        list.push_back(transfer);
        ahb_run(list);
      end
    end

    // Idle cycles with hsel high, and another slave that stretches its data phase
    begin
      AhbTransfer transfer;
      list.delete();
      transfer = write_transfer(ADDR_CTRL, 32'h0000_0000);
      transfer.trans = 2'b00;
      list.push_back(transfer);
      transfer = write_transfer(ADDR_WINDOW, 32'h0000_0000);
      transfer.select = 1'b0;
      transfer.other_waits = 3;
      list.push_back(transfer);
      list.push_back(write_transfer(ADDR_THRESHOLD, 32'h0000_0123));
      list.push_back(read_transfer(ADDR_THRESHOLD));
      transfer = read_transfer(ADDR_CTRL);
      transfer.select = 1'b0;
      transfer.other_waits = 2;
      list.push_back(transfer);
      list.push_back(read_transfer(ADDR_CTRL));
      list.push_back(read_transfer(ADDR_WINDOW));
      ahb_run(list);
    end

    // Framing counted only for enabled lanes
    write_config(make_config(1, 32, 32, 0, 0));
    frame = new();
    schedule_frame(cycle + 100, frame);
    wait_cycle(cycle + 100 + FRAME_CYCLES + 4);
    stray_track_per_mille   = 1000;
    stray_cluster_per_mille = 1000;
    wait_cycle(cycle + 150);
    stray_track_per_mille   = 0;
    stray_cluster_per_mille = 0;
    write_config(make_config(3, 32, 32, 0, 0));
    frame = new();
    schedule_frame(cycle + 100, frame);
    wait_cycle(cycle + 100 + FRAME_CYCLES + 4);
    stray_track_per_mille = 1000;
    stray_lanes = 2'b10;
    wait_cycle(cycle + 77);
    stray_track_per_mille = 0;
    stray_lanes = 2'b11;
    drain();
    check_counters();

    // Byte and halfword accesses, and a byte pair across a step of DROPPED0
    narrow_cases();
    torn_byte_pair();
    write_config(make_config(3, 32, 32, 0, 0));

    // Clears that meet increments of 2, 1 and 0
    clear_cases();

    // Saturation: framing errors on both lanes and unexpected weights every cycle
    stray_track_per_mille   = 1000;
    stray_cluster_per_mille = 1000;
    unexpected_per_mille    = 1000;
    stop = cycle + 66000;
    wait_cycle(stop);
    drain();
    check_counters();

    // Saturated counters cleared while the errors go on. FRAMING1 must stay saturated when FRAMING0 is cleared.
    stray_track_per_mille   = 1000;
    stray_cluster_per_mille = 1000;
    unexpected_per_mille    = 1000;
    wait_cycle(cycle + 20);
    check_saturated_clear(COUNT_FRAMING0, COUNT_FRAMING1);
    check_saturated_clear(COUNT_FRAMING1, -1);
    check_saturated_clear(COUNT_WEIGHT_UNEXPECTED, -1);
    drain();
    clear_quietly(COUNT_FRAMING0);
    clear_quietly(COUNT_FRAMING1);
    clear_quietly(COUNT_WEIGHT_UNEXPECTED);
    check_counters();

    // Saturation: in_start in every cycle, and frames whose clusters count in DROPPED, most of them
    // twice, and whose neutrals never get a weight
    write_config(make_config(3, 32, 40, 0, 0));
    model.drop_per_mille = 1000;
    frame = directed.both_edge_clusters();
    stop = cycle + 100;
    for (int i = 0; i < SATURATION_FRAMES; i++) begin
      schedule_frame(stop + FRAME_CYCLES * i, frame);
      if (i == 0) begin
        wait_cycle(stop - 1);
        start_every_cycle = 1'b1;
      end else if (i < SATURATION_FRAMES - 8) begin
        wait_cycle(stop + FRAME_CYCLES * (i - 1) + 2);
      end
    end
    begin
      AhbTransfer list [$];
      int         saturated [4];
      saturated = '{COUNT_OVERRUN, COUNT_DROPPED0, COUNT_DROPPED1, COUNT_WEIGHT_MISSING};
      foreach (saturated[i]) begin
        AhbTransfer transfer;
        if (count_lo[saturated[i]] < 65535)
          fail($sformatf("bench: %s is not yet saturated, %0d counted", counter_name(saturated[i]),
                         count_lo[saturated[i]]));
        transfer = read_transfer(counter_address(saturated[i]));
        transfer.check_rdata  = 1'b1;
        transfer.expect_rdata = 32'h0000_FFFF;
        list.push_back(transfer);
      end
      ahb_run(list);
      foreach (saturated[i]) check_saturated_clear(saturated[i], -1, stop);
    end
    wait_cycle(stop + FRAME_CYCLES * SATURATION_FRAMES - 1);
    start_every_cycle = 1'b0;
    drain();
    clear_quietly(COUNT_OVERRUN);
    clear_quietly(COUNT_DROPPED0);
    clear_quietly(COUNT_DROPPED1);
    clear_quietly(COUNT_WEIGHT_MISSING);
    check_counters();
    for (int i = 0; i < counter_count; i++) ahb_write(counter_address(i), noise_rng.next());
    check_counters();
  endtask

  // BYTE AND HALFWORD ACCESSES
  // Every register at each of its four addresses, at a quiet time, with config values that differ
  // in every byte lane. A read of any size returns the whole word.
  task automatic narrow_cases();
    AhbTransfer list [$];
    bit [11:0]  words [$];
    bit [11:0]  unmapped [$];

    words = '{ADDR_ID, ADDR_CTRL, ADDR_WINDOW, ADDR_THRESHOLD, ADDR_LINK_MIN_PT, ADDR_STATUS};
    for (int i = 0; i < counter_count; i++) words.push_back(counter_address(i));
    write_config(make_config(2, 'h1A5, 'h0C3, 'h9C5A, 'h5AC3));
    wait_status(0, 1'b0, 64);

    // Reads of every size and alignment
    foreach (words[i]) begin
      list.delete();
      for (int offset = 0; offset < 4; offset++) begin
        for (int size = 0; size < 3; size++) list.push_back(sized_read(words[i] + 12'(offset), 3'(size)));
      end
      list.push_back(read_transfer(words[i]));
      foreach (list[j]) list[j].check_rdata = (words[i] == ADDR_STATUS);
      ahb_run(list);
      foreach (list[j]) begin
        if (!list[j].error && is_counter(list[j].address)) void'(counter_read_ok(list[j]));
      end
    end

    // Narrow, misaligned and oversized writes, and oversized reads, leave the word as it was
    foreach (words[i]) begin
      list.delete();
      for (int offset = 0; offset < 4; offset++) begin
        for (int size = 0; size < 3; size++) begin
          if (size == 2 && offset == 0) continue;
          list.push_back(sized_write(words[i] + 12'(offset), 3'(size), ~register_image(words[i])));
        end
      end
      for (int size = 3; size < 8; size++) begin
        list.push_back(sized_write(words[i], 3'(size), noise_rng.next()));
        list.push_back(sized_read(words[i], 3'(size), size % 2));
      end
      list.push_back(read_transfer(words[i]));
      list[$].check_rdata = (words[i] == ADDR_STATUS);
      ahb_run(list);
      if (is_counter(words[i])) void'(counter_read_ok(list[$]));
    end

    // Unmapped words, and mapped words seen through the upper address bits
    unmapped = '{12'h018, 12'h019, 12'h01E, 12'h01F, 12'h03C, 12'h03D, 12'h03E, 12'h043, 12'h060, 12'h0A1, 12'h422,
                 12'h823, 12'hC20, 12'hFFF};
    list.delete();
    foreach (unmapped[i]) begin
      list.push_back(sized_read(unmapped[i], 3'd0));
      list.push_back(sized_read(unmapped[i] & 12'hFFE, 3'd1));
      list.push_back(read_transfer(ADDR_WINDOW, i % 2));
    end
    ahb_run(list);
  endtask

  // A frame whose lane 0 clusters count drops_whole regions of 8 in DROPPED0, then drops_last in the
  // next region. No region holds more than six clusters, so that none finds its own slots full at any
  // OWN_SLOTS. The first two of a region take its copies, and each later one counts twice as a
  // candidate on both sides or once on its lower side only.
  function automatic Frame drop_frame(int drops_whole, int drops_last);
    Frame frame;
    frame = new();
    frame.tag = 12'(rng.next());
    for (int k = 0; k <= drops_whole && k < 8; k++) begin
      int drops;
      int region;
      region = 2 * k;
      drops = (k < drops_whole) ? 8 : drops_last;
      for (int offset = 0; offset < 2 + (drops + 1) / 2; offset++) begin
        int phi;
        phi = region_low(region) + 31;
        if (drops % 2 == 1 && offset == 1 + (drops + 1) / 2) phi = region_low(region) + 5;
        frame.add_cluster(region, offset, directed.clu(300 + 8 * k + offset, 16 * offset, phi));
      end
    end
    return frame;
  endfunction

  // TORN BYTE PAIR
  // DROPPED0 is cleared, counted up to 0x00FF and read as a byte at 0x020, then steps to 0x0100
  // before the byte read at 0x021. Each read is checked against the model, and so is the value that
  // software joins from byte 0 of the first and byte 1 of the second.
  task automatic torn_byte_pair();
    AhbTransfer list [$];
    real        edges [3];
    int         first;
    int         clear_at;
    int         low_at;
    int         high_at;
    int         start;
    int         step_start;
    longint     low_count;
    longint     high_count;
    bit [15:0]  joined;

    write_config(make_config(3, 32, 40, 0, 0));
    edges[0] = plan_access(edge_time(later_cycle(120, 0)), first);
    clear_at = first + CLEAR_CYCLE - 1;

    // 3 x 64 + 63 drops, then one more between the two reads
    start = clear_at + 8;
    require_set_for(start);
    for (int i = 0; i < 3; i++) schedule_frame(start + FRAME_CYCLES * i, drop_frame(8, 0));
    start = start + 3 * FRAME_CYCLES;
    schedule_frame(start, drop_frame(7, 7));
    edges[1] = plan_access(edge_time(start + 124), first);
    low_at = first + READ_CYCLE - 1;
    edges[2] = plan_access(edges[1] + 10 * HCLK_PERIOD, first);
    high_at = first + READ_CYCLE - 1;
    step_start = (low_at + high_at) / 2 - 5;
    if (step_start < start + FRAME_CYCLES) step_start = start + FRAME_CYCLES;
    schedule_frame(step_start, drop_frame(0, 1));

    list.push_back(write_transfer(ADDR_DROPPED0, noise_rng.next()));
    list.push_back(sized_read(ADDR_DROPPED0, 3'd0));
    list.push_back(sized_read(ADDR_DROPPED0 + 12'd1, 3'd0));
    foreach (list[i]) list[i].address_edge = edges[i];
    ahb_run(list);

    foreach (list[i]) begin
      if (list[i].request_time < edges[i] + HCLK_PERIOD - 0.001 ||
          list[i].request_time > edges[i] + HCLK_PERIOD + 0.001)
        fail($sformatf("bench: %s does not raise its request at the planned edge", list[i].text()));
    end
    low_count  = all_increments(COUNT_DROPPED0, clear_at, low_at);
    high_count = all_increments(COUNT_DROPPED0, clear_at, high_at);
    if (low_count != 'h00FF || high_count != 'h0100)
      fail($sformatf("bench: DROPPED0 is 0x%04h in cycle %0d and 0x%04h in cycle %0d, planned 0x00FF and 0x0100",
                     low_count, low_at, high_count, high_at));
    joined = {list[2].rdata[15:8], list[1].rdata[7:0]};
    if (!list[1].error && !list[2].error) begin
      if (list[1].rdata != low_count || list[2].rdata != high_count)
        fail($sformatf("DROPPED0 bytes read in cycles %0d and %0d give 0x%08h and 0x%08h, expected 0x%08h and 0x%08h",
                       low_at, high_at, list[1].rdata, list[2].rdata, low_count, high_count));
      else
        $display("DROPPED0 bytes read in cycles %0d and %0d: 0x%08h and 0x%08h, joined by software 0x%04h",
                 low_at, high_at, list[1].rdata, list[2].rdata, joined);
    end
    drain();
    clear_quietly(COUNT_DROPPED0);
  endtask

  // COUNTER CLEARS
  // A clear and a later read of one counter, each at a planned address phase whose request edge keeps
  // EDGE_MARGIN from every clk edge. The read must give the increments from the clear's cycle to its
  // own. A third transfer may read another counter, which must give other_value.
  task automatic check_clear(int index, int amount, real clear_edge, real read_edge, int other = -1,
                             bit [31:0] other_value = '0);
    AhbTransfer list [$];
    AhbTransfer transfer;
    int         first;
    int         clear_at;
    int         read_at;
    longint     expected;
    void'(first_core_cycle(clear_edge + HCLK_PERIOD, first));
    clear_at = first + CLEAR_CYCLE - 1;
    void'(first_core_cycle(read_edge + HCLK_PERIOD, first));
    read_at = first + READ_CYCLE - 1;

    transfer = write_transfer(counter_address(index), noise_rng.next());
    transfer.address_edge = clear_edge;
    list.push_back(transfer);
    transfer = read_transfer(counter_address(index));
    transfer.address_edge = read_edge;
    list.push_back(transfer);
    if (other >= 0) list.push_back(read_transfer(counter_address(other)));
    ahb_run(list);

    for (int i = 0; i < 2; i++) begin
      if (list[i].request_time < list[i].address_edge + HCLK_PERIOD - 0.001 ||
          list[i].request_time > list[i].address_edge + HCLK_PERIOD + 0.001)
        fail($sformatf("bench: %s does not raise its request at the planned edge", list[i].text()));
    end
    if (list[0].error || list[1].error) return;
    if (amount >= 0 && all_increments(index, clear_at, clear_at) != amount)
      fail($sformatf("bench: %s increments by %0d in the clear's cycle %0d, planned %0d", counter_name(index),
                     all_increments(index, clear_at, clear_at), clear_at, amount));
    expected = all_increments(index, clear_at, read_at);
    if (list[1].rdata != expected)
      fail($sformatf("%s cleared in cycle %0d (increment %0d there) and read in cycle %0d gives %0d, expected %0d",
                     counter_name(index), clear_at, all_increments(index, clear_at, clear_at), read_at,
                     list[1].rdata, expected));
    else
      $display("counter %s cleared in cycle %0d with increment %0d, read in cycle %0d: %0d", counter_name(index),
               clear_at, all_increments(index, clear_at, clear_at), read_at, list[1].rdata);
    if (other >= 0 && list[2].rdata != other_value)
      fail($sformatf("%s reads 0x%08h after the clear of %s, expected 0x%08h", counter_name(other), list[2].rdata,
                     counter_name(index), other_value));
  endtask

  // A cycle at least lead cycles ahead, and far enough from the last frame start for a frame that
  // starts frame_lead cycles before the clear
  function automatic int later_cycle(int lead, int frame_lead);
    int from;
    from = cycle + lead;
    if (from < last_start_scheduled + FRAME_CYCLES + frame_lead) from = last_start_scheduled + FRAME_CYCLES + frame_lead;
    return from;
  endfunction

  // Plans a clear and a read of one counter from a time on
  task automatic plan_clear(real from_time, output real clear_edge, output real read_edge, output int clear_at,
                            output int read_at);
    int first;
    clear_edge = plan_access(from_time, first);
    clear_at = first + CLEAR_CYCLE - 1;
    read_edge = plan_access(clear_edge + 10 * HCLK_PERIOD, first);
    read_at = first + READ_CYCLE - 1;
  endtask

  // A clear with no increment anywhere near it must leave zero
  task automatic clear_quietly(int index);
    AhbTransfer list [$];
    list.push_back(write_transfer(counter_address(index), noise_rng.next()));
    list.push_back(read_transfer(counter_address(index)));
    list[1].check_rdata  = 1'b1;
    list[1].expect_rdata = 32'h0;
    ahb_run(list);
  endtask

  // Increment planned for a cycle near a clear: the amount under test in the clear's cycle, and
  // otherwise 2 and 1 in turn, or 1 where a counter takes one event per cycle.
  function automatic int planned_step(int index, int m, int clear_at, int amount);
    if (m == clear_at) return amount;
    if (counter_step_max(index) == 1) return 1;
    return (m % 2 == 0) ? 2 : 1;
  endfunction

  // Events at the ports that give the planned increments from a few cycles before the clear to a
  // few after the read: words outside frames, ignored starts and weights without a neutral.
  task automatic plan_port_events(int index, int clear_at, int read_at, int amount);
    for (int m = clear_at - 6; m <= read_at + 4; m++) begin
      int step;
      int c;
      step = planned_step(index, m, clear_at, amount);
      c = m - counter_latency(index);
      case (index)
        COUNT_FRAMING0: begin
          if (step > 0) stim_trk0[c] = noise_rng.next64();
          if (step > 1) stim_clu0[c] = noise_rng.next64();
        end
        COUNT_FRAMING1: begin
          if (step > 0) stim_trk1[c] = noise_rng.next64();
          if (step > 1) stim_clu1[c] = noise_rng.next64();
        end
        COUNT_OVERRUN: if (step > 0) schedule_start(c);
        default: if (step > 0) stim_weight[c] = 1'b1;
      endcase
    end
  endtask

  // Every counter cleared in a cycle whose increment is 2 (where it can be), 1 and 0, with increments
  // in the cycles around the clear.
  task automatic clear_cases();
    real clear_edge;
    real read_edge;
    int  clear_at;
    int  read_at;
    int  port_counters [3];
    int  lane_counters [2];

    // Framing errors and weights outside frames
    port_counters = '{COUNT_FRAMING0, COUNT_FRAMING1, COUNT_WEIGHT_UNEXPECTED};
    foreach (port_counters[i]) begin
      for (int amount = counter_step_max(port_counters[i]); amount >= 0; amount--) begin
        plan_clear(edge_time(cycle + 40), clear_edge, read_edge, clear_at, read_at);
        plan_port_events(port_counters[i], clear_at, read_at, amount);
        check_clear(port_counters[i], amount, clear_edge, read_edge);
        wait_cycle(cycle + 10);
      end
    end

    // Starts during an empty frame
    for (int amount = 1; amount >= 0; amount--) begin
      Frame frame;
      plan_clear(edge_time(later_cycle(60, 14)), clear_edge, read_edge, clear_at, read_at);
      frame = new();
      frame.tag = 12'(rng.next());
      schedule_frame(clear_at - 12, frame);
      plan_port_events(COUNT_OVERRUN, clear_at, read_at, amount);
      check_clear(COUNT_OVERRUN, amount, clear_edge, read_edge);
    end
    drain();
    foreach (port_counters[i]) clear_quietly(port_counters[i]);
    clear_quietly(COUNT_OVERRUN);

    // Copies refused in block 1, with the clear at cluster offset 4. The first two clusters of the
    // region are copied both ways, and each later one counts once if it is a candidate on its lower
    // side only and twice if it is one on both sides.
    write_config(make_config(3, 32, 40, 0, 0));
    lane_counters = '{COUNT_DROPPED0, COUNT_DROPPED1};
    foreach (lane_counters[lane]) begin
      for (int amount = 2; amount >= 0; amount--) begin
        Frame frame;
        int   start;
        int   region;
        plan_clear(edge_time(later_cycle(120, 25)), clear_edge, read_edge, clear_at, read_at);
        start = clear_at - BLOCK_CYCLES - 4 - counter_latency(COUNT_DROPPED0);
        region = 2 + lane;
        frame = new();
        frame.tag = 12'(rng.next());
        for (int offset = 0; offset < CLUSTER_CYCLES; offset++) begin
          int step;
          step = (offset < 2) ? 2 : planned_step(lane_counters[lane],
                                                 start + BLOCK_CYCLES + offset + counter_latency(COUNT_DROPPED0),
                                                 clear_at, amount);
          if (offset < 2 || step == 2)
            frame.add_cluster(region, offset, directed.clu(300 + offset, 20 * offset, region_low(region) + 31));
          else if (step == 1)
            frame.add_cluster(region, offset, directed.clu(300 + offset, 20 * offset, region_low(region) + 5));
        end
        require_set_for(start);
        schedule_frame(start, frame);
        check_clear(lane_counters[lane], amount, clear_edge, read_edge);
      end
    end
    drain();
    clear_quietly(COUNT_DROPPED0);
    clear_quietly(COUNT_DROPPED1);

    // Neutrals without weights: a full frame with no copies, whose neutral 8 cycles before the clear
    // is left out for the clear with no increment. That neutral is the first late slot of region 2,
    // whose neighbouring positions are filled at every OWN_SLOTS.
    write_config(make_config(3, 32, 24, 0, 0));
    model.drop_per_mille = 1000;
    for (int amount = 1; amount >= 0; amount--) begin
      Frame frame;
      int   start;
      int   position;
      plan_clear(edge_time(later_cycle(320, 192)), clear_edge, read_edge, clear_at, read_at);
      position = 0;
      while (model.schedule_region[position] != 2 || model.schedule_slot[position] != OWN_SLOTS - 4) position++;
      start = clear_at - counter_latency(COUNT_WEIGHT_MISSING) - NEUTRAL_FIRST - position;
      frame = new();
      frame.tag = 12'(rng.next());
      for (int r = 0; r < region_count; r++) begin
        for (int offset = 0; offset < CLUSTER_CYCLES; offset++) begin
          int et;
          et = 100 + 8 * r + offset;
          if (amount == 0 && r == model.schedule_region[position] && offset == model.schedule_slot[position]) et = 0;
          frame.add_cluster(r, offset, directed.clu(et, 16 * offset, region_low(r) + 31));
        end
      end
      require_set_for(start);
      schedule_frame(start, frame);
      check_clear(COUNT_WEIGHT_MISSING, amount, clear_edge, read_edge);
    end
    drain();
    model.drop_per_mille = 0;
    clear_quietly(COUNT_WEIGHT_MISSING);
    check_counters();
  endtask

  // Clears a saturated counter in a cycle with an increment, while the events go on. Frame counters
  // take a cycle in the middle of a block's refused copies, a filled neutral position, or a cycle away
  // from the accepted starts, where frames start every 128 cycles from the given start.
  task automatic check_saturated_clear(int index, int other, int frames_from = 0);
    real clear_edge;
    real read_edge;
    int  clear_at;
    int  read_at;
    int  offset;
    plan_clear(edge_time(cycle + 20), clear_edge, read_edge, clear_at, read_at);
    forever begin
      offset = clear_at - frames_from;
      if (index == COUNT_DROPPED0 || index == COUNT_DROPPED1) begin
        offset = (offset - counter_latency(index)) % BLOCK_CYCLES;
        if (offset >= 3 && offset <= OWN_SLOTS - 2) break;
      end else if (index == COUNT_WEIGHT_MISSING) begin
        offset = (offset - counter_latency(index) - NEUTRAL_FIRST) % FRAME_CYCLES;
        if (model.schedule_region[offset] >= 0) break;
      end else if (index == COUNT_OVERRUN) begin
        offset = offset % FRAME_CYCLES;
        if (offset >= 4 && offset <= 124) break;
      end else begin
        break;
      end
      plan_clear(clear_edge + HCLK_PERIOD, clear_edge, read_edge, clear_at, read_at);
    end
    check_clear(index, counter_step_max(index), clear_edge, read_edge, other, 32'h0000_FFFF);
  endtask

  // MAIN
  initial begin
    string message;
    int    name_length;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.941;
    if (!$value$plusargs("events=%d", event_total)) event_total = (test_name == "random") ? 80 : 48;
    if (test_name == "registers") watchdog_ns = 250000.0;
    else watchdog_ns = 100000.0;

    build_tables();
    message = check_tables();
    if (message != "") fail($sformatf("model: %s", message));

    name_length = test_name.len();
    rng         = new(seed * 64'd1000003 + name_length);
    noise_rng   = new(seed + 64'd77);
    model       = new(OWN_SLOTS, seed);
    builder     = new(rng, OWN_SLOTS);
    directed    = new(rng);
    empty_frame = new();
    last_event  = null;
    $display("bench: test %s seed %0d period %0.3f ns own slots %0d", test_name, seed, clk_period, OWN_SLOTS);

    fork
      begin : core_clock
        real high;
        real low;
        high = $floor(clk_period * 1000.0 / 2.0) / 1000.0;
        low  = clk_period - high;
        forever begin
          #(low) clk = 1'b1;
          #(high) clk = 1'b0;
        end
      end
      begin : fabric_clock
        #(HCLK_PHASE);
        forever begin
          hclk = 1'b1;
          #(HCLK_PERIOD / 2.0);
          hclk = 1'b0;
          #(HCLK_PERIOD / 2.0);
        end
      end
      begin : core_loop
        forever begin
          @(posedge clk);
          last_edge = $realtime;
          cycle++;
          #(CLK_DRIVE);
          drive_cycle();
          -> cycle_driven;
          @(negedge clk);
          monitor_cycle();
        end
      end
      begin : bus
        bus_process();
      end
      begin : watchdog
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    power_up();
    case (test_name)
      "workload":  test_workload();
      "quarter":   test_quarter();
      "idle":      test_idle();
      "random":    test_random();
      "wrap":      test_wrap();
      "inflight":  test_inflight();
      "config":    test_config();
      "resets":    test_resets();
      "lanes":     test_lanes();
      "links":     test_links();
      "registers": test_registers();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
