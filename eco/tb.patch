--- a/tb/punata_met_checks.sv
+++ b/tb/punata_met_checks.sv
@@ -52,3 +52,58 @@
   .rst       (rst),
   .remaining (window_remaining)
 );
+
+// LIVE SLOTS OF THE LINK ARRAY
+// A slot is live from its first link in a region until the capture that follows its last linked
+// region, and slots_live also covers a link still in the winner register. Both flags are rebuilt
+// here from the winner register, the region start and the capture, because in the bench's runs an
+// error in either flag changes only how often the unit gate opens and leaves every port as it was.
+module slot_live_check #(
+  parameter int SLOTS = 10
+) (
+  input logic             clk,
+  input logic             rst,
+  input logic [SLOTS-1:0] link,
+  input logic             first,
+  input logic             capture,
+  input logic [SLOTS-1:0] live,
+  input logic             slots_live
+);
+
+  logic [SLOTS-1:0] linked;
+  logic [SLOTS-1:0] reported;
+  logic [SLOTS-1:0] expected;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      linked <= '0;
+      reported <= '0;
+    end else begin
+      linked <= link | (first ? '0 : linked);
+      if (capture) reported <= linked;
+    end
+  end
+
+  assign expected = linked | reported;
+
+  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
+    assert property (@(posedge clk) disable iff (rst !== 1'b0) rst || (live[s] == expected[s]))
+      else $error("live flag of link slot %0d differs from its linked and reported sums", s);
+  end
+
+  assert property (@(posedge clk) disable iff (rst !== 1'b0) rst || (slots_live == ((|link) | (|expected))))
+    else $error("link array slots_live differs from its winners and live slots");
+
+endmodule
+
+bind link_array slot_live_check #(
+  .SLOTS (SLOTS)
+) u_live_check (
+  .clk        (clk),
+  .rst        (rst),
+  .link       (winner_slots),
+  .first      (winner_first),
+  .capture    (sum_last),
+  .live       (slot_live),
+  .slots_live (slots_live)
+);
--- a/tb/punata_met_model.sv
+++ b/tb/punata_met_model.sv
@@ -27,7 +27,7 @@
   localparam bit [11:0] ADDR_OVERRUN           = 12'h030;
   localparam bit [11:0] ADDR_WEIGHT_MISSING    = 12'h034;
   localparam bit [11:0] ADDR_WEIGHT_UNEXPECTED = 12'h038;
-  localparam bit [31:0] ID_VALUE               = 32'h504D_0001;
+  localparam bit [31:0] ID_VALUE               = 32'h504D_0002;
 
   // COUNTER INDICES
   localparam int COUNT_DROPPED0          = 0;
@@ -39,6 +39,11 @@
   localparam int COUNT_WEIGHT_UNEXPECTED = 6;
   localparam int COUNTERS                = 7;
 
+  // COUNTER TIMING
+  // Cycle 1 of a counter request ends at the first clk edge after the hclk edge that raises it.
+  localparam int READ_CYCLE  = 2;   // a read returns the count at the end of this cycle
+  localparam int CLEAR_CYCLE = 4;   // a clear leaves this cycle's increment in the counter
+
   // WORD MASKS
   localparam bit [63:0] TRACK_BITS   = 64'h0000_1FFF_FFFF_FFFF;
   localparam bit [63:0] CLUSTER_BITS = 64'h0000_000F_FFFF_FFFF;
@@ -88,6 +93,22 @@
     endcase
   endfunction
 
+  // Cycles from an event at the ports to the increment that it makes
+  function automatic int counter_latency(int index);
+    case (index)
+      COUNT_DROPPED0, COUNT_DROPPED1: return 3;
+      COUNT_FRAMING0, COUNT_FRAMING1: return 2;
+      COUNT_OVERRUN:                  return 1;
+      COUNT_WEIGHT_MISSING:           return 8;
+      default:                        return 2;
+    endcase
+  endfunction
+
+  // OVERRUN, WEIGHT_MISSING and WEIGHT_UNEXPECTED have at most one event in a cycle
+  function automatic int counter_step_max(int index);
+    return (index >= COUNT_OVERRUN) ? 1 : 2;
+  endfunction
+
   function automatic bit [11:0] counter_address(int index);
     return ADDR_DROPPED0 + 12'(4 * index);
   endfunction
@@ -300,12 +321,13 @@
     bit [31:0] met_y;
     bit [31:0] met_sum;
     int        counts [COUNTERS];
+    int        drop_count    [2][FRAME_CYCLES];   // DROPPED counts by the frame cycle of their cluster word
+    int        framing_count [2][FRAME_CYCLES];   // FRAMING counts of late cluster words
     int        neutrals;
     int        links;
     int        copy_links;
     int        ties;
     int        copies;
-    int        open_cases;    // cases that the interface leaves open
 
     function new();
       for (int i = 0; i < span_count; i++) begin
@@ -316,6 +338,12 @@
         neutral_slot[i]    = -1;
       end
       for (int i = 0; i < counter_count; i++) counts[i] = 0;
+      for (int lane = 0; lane < 2; lane++) begin
+        for (int i = 0; i < FRAME_CYCLES; i++) begin
+          drop_count[lane][i]    = 0;
+          framing_count[lane][i] = 0;
+        end
+      end
       met_x = '0;
       met_y = '0;
       met_sum = '0;
@@ -324,7 +352,6 @@
       copy_links = 0;
       ties = 0;
       copies = 0;
-      open_cases = 0;
     endfunction
 
     function bit same_outputs(Outcome other);
@@ -486,6 +513,7 @@
           if (!frame.clu_valid[r][c]) continue;
           if (c >= CLUSTER_CYCLES) begin
             out.counts[lane == 0 ? COUNT_FRAMING0 : COUNT_FRAMING1]++;
+            out.framing_count[lane][Frame::frame_cycle(r, c)]++;
             continue;
           end
 
@@ -495,14 +523,20 @@
 
           if (stored == own_slots) begin
             out.counts[lane == 0 ? COUNT_DROPPED0 : COUNT_DROPPED1]++;
+            out.drop_count[lane][Frame::frame_cycle(r, c)]++;
             continue;
           end
 
           copy_lower = lower_candidate && lower_copies < 2;
           copy_upper = upper_candidate && upper_copies < 2;
-          if (lower_candidate && !copy_lower && upper_candidate && !copy_upper) out.open_cases++;
-          if (lower_candidate && !copy_lower) out.counts[lane == 0 ? COUNT_DROPPED0 : COUNT_DROPPED1]++;
-          if (upper_candidate && !copy_upper) out.counts[lane == 0 ? COUNT_DROPPED0 : COUNT_DROPPED1]++;
+          if (lower_candidate && !copy_lower) begin
+            out.counts[lane == 0 ? COUNT_DROPPED0 : COUNT_DROPPED1]++;
+            out.drop_count[lane][Frame::frame_cycle(r, c)]++;
+          end
+          if (upper_candidate && !copy_upper) begin
+            out.counts[lane == 0 ? COUNT_DROPPED0 : COUNT_DROPPED1]++;
+            out.drop_count[lane][Frame::frame_cycle(r, c)]++;
+          end
 
           if (copy_lower || copy_upper) begin
             slot = down;
--- a/tb/punata_met_stimulus.sv
+++ b/tb/punata_met_stimulus.sv
@@ -11,12 +11,15 @@
     bit [1:0]  trans;
     int        gap;             // idle cycles before the address phase
     int        other_waits;     // wait states of the other slave
+    real       address_edge;    // the hclk edge planned for the address phase, or 0
 
     bit        done;
     bit        error;
     bit [31:0] rdata;
     int        waits;
     real       end_time;
+    real       address_time;    // the hclk edge that sampled the address phase
+    real       request_time;    // the hclk edge that raises a counter request, or below 0 when not known
     int        expect_error;    // 0 OKAY, 1 ERROR, -1 either
     int        max_waits;
     bit        check_rdata;
@@ -32,11 +35,14 @@
       this.trans        = 2'b10;
       this.gap          = 0;
       this.other_waits  = 0;
+      this.address_edge = 0.0;
       this.done         = 1'b0;
       this.error        = 1'b0;
       this.rdata        = '0;
       this.waits        = 0;
       this.end_time     = 0.0;
+      this.address_time = 0.0;
+      this.request_time = -1.0;
       this.expect_error = 0;
       this.max_waits    = 0;
       this.check_rdata  = 1'b0;
@@ -661,6 +667,18 @@
       end
       return frame;
     endfunction
+
+    // Eight clusters in every region, each a copy candidate on both sides when WIN_PHI is 33 or more.
+    // The first two of a region are copied both ways. Each later one counts twice in DROPPED, or once
+    // when it finds every own slot taken.
+    function Frame both_edge_clusters();
+      Frame frame;
+      frame = new();
+      for (int r = 0; r < region_count; r++) begin
+        for (int i = 0; i < 8; i++) frame.add_cluster(r, i, clu(1000 + 8 * r + i, 16 * i, region_low(r) + 31));
+      end
+      return frame;
+    endfunction
 
     // Largest sums: full-scale tracks on one cluster and its copy
     function Frame large_sums(output config_t cfg);
--- a/tb/tb_punata_met.sv
+++ b/tb/tb_punata_met.sv
@@ -11,6 +11,12 @@
   localparam real CLK_DRIVE   = 0.05;
   localparam real HCLK_DRIVE  = 0.3;
   localparam int  CONFIG_HCLK = 16;
+  localparam real EDGE_MARGIN = 0.1;   // least distance from a request edge to a clk edge
+
+  // Each region of a saturation frame counts OWN_SLOTS + 4 in DROPPED. The saturated counters are
+  // read before the last 12 frames are counted, with 5 frames to spare.
+  localparam int  SATURATION_DROPS  = 8 * (OWN_SLOTS + 4);
+  localparam int  SATURATION_FRAMES = (65535 + SATURATION_DROPS - 1) / SATURATION_DROPS + 17;
 
   // PORTS
   logic        clk       = 1'b0;
@@ -129,6 +135,7 @@
   bit [63:0] stim_clu0  [int];
   bit [63:0] stim_clu1  [int];
   bit        stim_rst   [int];
+  bit        stim_weight [int];
   Frame      frame_at   [int];
   bit [8:0]  weight_at  [int];
   bit        neutral_seen [int];
@@ -180,6 +187,15 @@
   longint    count_lo [COUNTERS];
   longint    count_hi [COUNTERS];
 
+  // Increments by counter and core cycle, from events at the ports and from evaluated events
+  int        port_log  [longint];
+  int        event_log [longint];
+  int        unsure_from [$];
+  int        unsure_to   [$];
+
+  // Counter requests
+  real       counter_free_time = 0.0;   // first address phase whose request is raised at once
+
   // REGISTERS AND CONFIGURATION HISTORY
   config_t     regs;
   ConfigChange history [$];
@@ -208,10 +224,26 @@
     return 1'b0;
   endfunction
 
+  function automatic longint log_key(int index, int c);
+    return (longint'(index) << 32) + longint'(c);
+  endfunction
+
   function automatic void count(int index, int amount, int c);
+    longint key;
     if (in_reset(c)) return;
     count_lo[index] += amount;
     count_hi[index] += amount;
+    key = log_key(index, c + counter_latency(index));
+    if (port_log.exists(key)) port_log[key] += amount;
+    else port_log[key] = amount;
+  endfunction
+
+  function automatic void log_event(int index, int c, int amount);
+    longint key;
+    if (amount == 0) return;
+    key = log_key(index, c + counter_latency(index));
+    if (event_log.exists(key)) event_log[key] += amount;
+    else event_log[key] = amount;
   endfunction
 
   // Time of the clock edge that ends cycle c.
@@ -253,15 +285,30 @@
       Outcome outcome;
       bit     duplicate;
       outcome = model.evaluate(record.frame, sets[i]);
-      if (outcome.open_cases > 0)
-        fail($sformatf("bench: event %0d holds a cluster that is a late candidate on both sides", record.number));
       duplicate = 1'b0;
       foreach (record.candidates[j]) begin
         if (record.candidates[j].same_outputs(outcome)) duplicate = 1'b1;
       end
       if (!duplicate) record.candidates.push_back(outcome);
     end
-    if (record.candidates.size() > 1) ambiguous_events++;
+    if (record.candidates.size() > 1) begin
+      ambiguous_events++;
+      unsure_from.push_back(record.start);
+      unsure_to.push_back(record.start + MET_OFFSET);
+    end else begin
+      Outcome only;
+      only = record.candidates[0];
+      for (int lane = 0; lane < 2; lane++) begin
+        for (int i = 0; i < FRAME_CYCLES; i++) begin
+          log_event(lane == 0 ? COUNT_DROPPED0 : COUNT_DROPPED1, record.start + i, only.drop_count[lane][i]);
+          log_event(lane == 0 ? COUNT_FRAMING0 : COUNT_FRAMING1, record.start + i, only.framing_count[lane][i]);
+        end
+      end
+      for (int i = 0; i < span_count; i++) begin
+        if (only.neutral_valid[i] && only.neutral_dropped[i])
+          log_event(COUNT_WEIGHT_MISSING, record.start + NEUTRAL_FIRST + i, 1);
+      end
+    end
     record.evaluated = 1'b1;
   endfunction
 
@@ -391,8 +438,13 @@
     // Weights
     weight_valid = weight_at.exists(c);
     weight = weight_valid ? weight_at[c] : 9'(noise_rng.next());
+    if (stim_weight.exists(c) && (weight_valid || neutral_seen.exists(c - WEIGHT_DELAY) || expects_any(c - WEIGHT_DELAY)))
+      fail($sformatf("bench: planned weight in cycle %0d meets a neutral", c));
     if (weight_valid) begin
       weight_at.delete(c);
+    end else if (stim_weight.exists(c)) begin
+      weight_valid = 1'b1;
+      count(COUNT_WEIGHT_UNEXPECTED, 1, c);
     end else if (unexpected_per_mille > 0 && !in_reset(c) && !reset_near(c, 12, 4) &&
                  !neutral_seen.exists(c - WEIGHT_DELAY) && !expects_any(c - WEIGHT_DELAY) &&
                  rng.chance(unexpected_per_mille)) begin
@@ -421,6 +473,7 @@
     stim_trk1.delete(c);
     stim_clu0.delete(c);
     stim_clu1.delete(c);
+    stim_weight.delete(c);
     frame_at.delete(c);
     neutral_seen.delete(c - 32);
   endtask
@@ -615,6 +668,13 @@
     for (int i = live.size() - 1; i >= 0; i--) begin
       if (live[i].kill_from <= c || live[i].met_seen) live.delete(i);
     end
+
+    for (int i = 0; i < counter_count; i++) begin
+      longint key;
+      key = log_key(i, c - 4096);
+      if (port_log.exists(key)) port_log.delete(key);
+      if (event_log.exists(key)) event_log.delete(key);
+    end
   endtask
 
   // BUS SIDE
@@ -663,6 +723,63 @@
     endcase
   endfunction
 
+  // COUNTER REQUEST TIMING
+  function automatic real hclk_edge_after(real t);
+    return HCLK_PHASE + HCLK_PERIOD * $ceil((t - HCLK_PHASE) / HCLK_PERIOD);
+  endfunction
+
+  // Cycle 1 of a request, which ends at the first clk edge after the request edge. Returns 0 when
+  // a clk edge lies within EDGE_MARGIN of the request edge, where the cycle is not defined.
+  function automatic bit first_core_cycle(real request_time, output int first);
+    first = cycle + $rtoi($floor((request_time - last_edge) / clk_period)) - 2;
+    while (edge_time(first) <= request_time) first++;
+    return (edge_time(first) - request_time >= EDGE_MARGIN) && (request_time - edge_time(first - 1) >= EDGE_MARGIN);
+  endfunction
+
+  // The first address phase edge from a given time whose request edge keeps the margin
+  function automatic real plan_access(real from_time, output int first);
+    real address;
+    address = hclk_edge_after(from_time);
+    while (!first_core_cycle(address + HCLK_PERIOD, first)) address += HCLK_PERIOD;
+    return address;
+  endfunction
+
+  // Records the address phase, and the request edge of a counter access that follows no other
+  // counter access or bus reset too closely.
+  function automatic void note_address(AhbTransfer transfer);
+    transfer.address_time = $realtime + HCLK_PERIOD / 2.0;
+    if (transfer.address_edge > 0.0 && (transfer.address_time > transfer.address_edge + 0.001 ||
+                                        transfer.address_time < transfer.address_edge - 0.001))
+      fail($sformatf("bench: %s has its address phase at %0.3f ns, planned at %0.3f ns", transfer.text(),
+                     transfer.address_time, transfer.address_edge));
+    if (transfer.select && transfer.trans[1] && transfer.expect_error == 0 && is_counter(transfer.address) &&
+        transfer.address_time > counter_free_time - 0.001)
+      transfer.request_time = transfer.address_time + HCLK_PERIOD;
+  endfunction
+
+  function automatic longint port_increments(int index, int from_cycle, int to_cycle);
+    longint total;
+    total = 0;
+    for (int m = from_cycle; m <= to_cycle; m++) begin
+      if (port_log.exists(log_key(index, m))) total += port_log[log_key(index, m)];
+    end
+    return total;
+  endfunction
+
+  function automatic longint all_increments(int index, int from_cycle, int to_cycle);
+    longint total;
+    foreach (unsure_from[i]) begin
+      if (unsure_from[i] <= to_cycle && unsure_to[i] >= from_cycle)
+        fail($sformatf("bench: %s increments from cycle %0d to %0d depend on an event with two sets",
+                       counter_name(index), from_cycle, to_cycle));
+    end
+    total = port_increments(index, from_cycle, to_cycle);
+    for (int m = from_cycle; m <= to_cycle; m++) begin
+      if (event_log.exists(log_key(index, m))) total += event_log[log_key(index, m)];
+    end
+    return total;
+  endfunction
+
   function automatic void apply_write(AhbTransfer transfer);
     bit is_config;
     is_config = 1'b1;
@@ -681,9 +798,24 @@
       change = new(transfer.end_time, transfer.end_time + CONFIG_HCLK * HCLK_PERIOD, regs);
       history.push_back(change);
     end
+    // The counter keeps the increments from its clear's cycle on. When the request edge is not
+    // known to the cycle, the bounds take the earliest and the latest cycle it can have.
     if (is_counter(transfer.address)) begin
-      count_lo[(transfer.address - ADDR_DROPPED0) / 4] = 0;
-      count_hi[(transfer.address - ADDR_DROPPED0) / 4] = 0;
+      int index;
+      int first;
+      int early;
+      int late;
+      index = (transfer.address - ADDR_DROPPED0) / 4;
+      if (transfer.request_time >= 0.0 && first_core_cycle(transfer.request_time, first)) begin
+        early = first + CLEAR_CYCLE - 1;
+        late  = early;
+      end else begin
+        void'(first_core_cycle(transfer.address_time + HCLK_PERIOD, first));
+        early = first + CLEAR_CYCLE - 2;
+        late  = cycle + 1;
+      end
+      count_lo[index] = port_increments(index, late, cycle + 16);
+      count_hi[index] = port_increments(index, early, cycle + 16);
     end
   endfunction
 
@@ -692,6 +824,8 @@
     transfer.error    = error;
     transfer.rdata    = hrdata;
     transfer.end_time = $realtime + HCLK_PERIOD / 2.0;
+    if (is_counter(transfer.address) && transfer.end_time + HCLK_PERIOD > counter_free_time)
+      counter_free_time = transfer.end_time + HCLK_PERIOD;
     if (transfer.expect_error >= 0 && error != transfer.expect_error[0])
       fail($sformatf("%s: response %s, expected %s", transfer.text(), error ? "ERROR" : "OKAY",
                      transfer.expect_error ? "ERROR" : "OKAY"));
@@ -778,7 +912,7 @@
       @(posedge hclk);
       #(HCLK_DRIVE);
       if (address_phase == null && next < list.size()) begin
-        if (idle >= list[next].gap) begin
+        if (idle >= list[next].gap && list[next].address_edge < $realtime - HCLK_DRIVE + HCLK_PERIOD + 0.001) begin
           address_phase = list[next];
           next++;
         end
@@ -789,6 +923,7 @@
         config_t     reset_set;
         hresetn = 1'b1;
         bus_release_pending = 1'b0;
+        counter_free_time = $realtime - HCLK_DRIVE + 3 * HCLK_PERIOD;
         sure = $realtime - HCLK_DRIVE + (CONFIG_HCLK + 2) * HCLK_PERIOD;
         reset_set = default_config();
         change = new(bus_reset_begin, sure, reset_set);
@@ -846,6 +981,7 @@
           address_phase = null;
           idle          = 0;
           other_left    = data_phase.other_waits;
+          note_address(data_phase);
         end else begin
           idle++;
         end
@@ -1791,30 +1927,8 @@
     drain();
     check_counters();
 
-    // A clear that meets increments, and a read while counting
-    begin
-      int     address_cycle;
-      longint read_floor;
-      stray_track_per_mille   = 1000;
-      stray_cluster_per_mille = 1000;
-      stray_lanes             = 2'b01;
-      wait_cycle(cycle + 60);
-      list.delete();
-      list.push_back(write_transfer(ADDR_FRAMING0, noise_rng.next()));
-      address_cycle = cycle;
-      ahb_run(list);
-      count_hi[COUNT_FRAMING0] += 2 * (cycle - address_cycle + 2);
-      wait_cycle(cycle + 40);
-      read_floor = count_lo[COUNT_FRAMING0] - 16;
-      ahb_read(ADDR_FRAMING0, data);
-      if (data < read_floor || data > count_hi[COUNT_FRAMING0])
-        fail($sformatf("FRAMING0 read while counting gives %0d, expected %0d to %0d", data, read_floor,
-                       count_hi[COUNT_FRAMING0]));
-      wait_cycle(cycle + 30);
-      stray_lanes = 2'b11;
-      drain();
-      check_counters();
-    end
+    // Clears that meet increments of 2, 1 and 0
+    clear_cases();
 
     // Saturation: framing errors on both lanes and unexpected weights every cycle
     stray_track_per_mille   = 1000;
@@ -1824,36 +1938,304 @@
     wait_cycle(stop);
     drain();
     check_counters();
-    list.delete();
-    list.push_back(write_transfer(ADDR_FRAMING0, 32'hFFFF_FFFF));
-    list.push_back(read_transfer(ADDR_FRAMING0));
-    list.push_back(read_transfer(ADDR_FRAMING1));
-    ahb_run(list);
-    if (list[1].rdata != 0 || list[2].rdata != 32'h0000_FFFF)
-      fail($sformatf("after clearing FRAMING0: FRAMING0 %0d FRAMING1 %0d", list[1].rdata, list[2].rdata));
 
-    // Saturation: in_start in every cycle, frames full of neutrals whose weights never come
-    write_config(make_config(3, 32, 24, 0, 0));
+    // Saturated counters cleared while the errors go on. FRAMING1 must stay saturated when FRAMING0 is cleared.
+    stray_track_per_mille   = 1000;
+    stray_cluster_per_mille = 1000;
+    unexpected_per_mille    = 1000;
+    wait_cycle(cycle + 20);
+    check_saturated_clear(COUNT_FRAMING0, COUNT_FRAMING1);
+    check_saturated_clear(COUNT_FRAMING1, -1);
+    check_saturated_clear(COUNT_WEIGHT_UNEXPECTED, -1);
+    drain();
+    clear_quietly(COUNT_FRAMING0);
+    clear_quietly(COUNT_FRAMING1);
+    clear_quietly(COUNT_WEIGHT_UNEXPECTED);
+    check_counters();
+
+    // Saturation: in_start in every cycle, and frames whose clusters count in DROPPED, most of them
+    // twice, and whose neutrals never get a weight
+    write_config(make_config(3, 32, 40, 0, 0));
     model.drop_per_mille = 1000;
-    frame = directed.lower_edge_clusters();
+    frame = directed.both_edge_clusters();
     stop = cycle + 100;
-    for (int i = 0; i < 520; i++) begin
+    for (int i = 0; i < SATURATION_FRAMES; i++) begin
       schedule_frame(stop + FRAME_CYCLES * i, frame);
       if (i == 0) begin
         wait_cycle(stop - 1);
         start_every_cycle = 1'b1;
-      end else begin
+      end else if (i < SATURATION_FRAMES - 8) begin
         wait_cycle(stop + FRAME_CYCLES * (i - 1) + 2);
       end
     end
-    wait_cycle(stop + FRAME_CYCLES * 520 - 1);
+    begin
+      AhbTransfer list [$];
+      int         saturated [4];
+      saturated = '{COUNT_OVERRUN, COUNT_DROPPED0, COUNT_DROPPED1, COUNT_WEIGHT_MISSING};
+      foreach (saturated[i]) begin
+        AhbTransfer transfer;
+        if (count_lo[saturated[i]] < 65535)
+          fail($sformatf("bench: %s is not yet saturated, %0d counted", counter_name(saturated[i]),
+                         count_lo[saturated[i]]));
+        transfer = read_transfer(counter_address(saturated[i]));
+        transfer.check_rdata  = 1'b1;
+        transfer.expect_rdata = 32'h0000_FFFF;
+        list.push_back(transfer);
+      end
+      ahb_run(list);
+      foreach (saturated[i]) check_saturated_clear(saturated[i], -1, stop);
+    end
+    wait_cycle(stop + FRAME_CYCLES * SATURATION_FRAMES - 1);
     start_every_cycle = 1'b0;
     drain();
+    clear_quietly(COUNT_OVERRUN);
+    clear_quietly(COUNT_DROPPED0);
+    clear_quietly(COUNT_DROPPED1);
+    clear_quietly(COUNT_WEIGHT_MISSING);
     check_counters();
     for (int i = 0; i < counter_count; i++) ahb_write(counter_address(i), noise_rng.next());
     check_counters();
   endtask
 
+  // COUNTER CLEARS
+  // A clear and a later read of one counter, each at a planned address phase whose request edge keeps
+  // EDGE_MARGIN from every clk edge. The read must give the increments from the clear's cycle to its
+  // own. A third transfer may read another counter, which must give other_value.
+  task automatic check_clear(int index, int amount, real clear_edge, real read_edge, int other = -1,
+                             bit [31:0] other_value = '0);
+    AhbTransfer list [$];
+    AhbTransfer transfer;
+    int         first;
+    int         clear_at;
+    int         read_at;
+    longint     expected;
+    void'(first_core_cycle(clear_edge + HCLK_PERIOD, first));
+    clear_at = first + CLEAR_CYCLE - 1;
+    void'(first_core_cycle(read_edge + HCLK_PERIOD, first));
+    read_at = first + READ_CYCLE - 1;
+
+    transfer = write_transfer(counter_address(index), noise_rng.next());
+    transfer.address_edge = clear_edge;
+    list.push_back(transfer);
+    transfer = read_transfer(counter_address(index));
+    transfer.address_edge = read_edge;
+    list.push_back(transfer);
+    if (other >= 0) list.push_back(read_transfer(counter_address(other)));
+    ahb_run(list);
+
+    for (int i = 0; i < 2; i++) begin
+      if (list[i].request_time < list[i].address_edge + HCLK_PERIOD - 0.001 ||
+          list[i].request_time > list[i].address_edge + HCLK_PERIOD + 0.001)
+        fail($sformatf("bench: %s does not raise its request at the planned edge", list[i].text()));
+    end
+    if (list[0].error || list[1].error) return;
+    if (amount >= 0 && all_increments(index, clear_at, clear_at) != amount)
+      fail($sformatf("bench: %s increments by %0d in the clear's cycle %0d, planned %0d", counter_name(index),
+                     all_increments(index, clear_at, clear_at), clear_at, amount));
+    expected = all_increments(index, clear_at, read_at);
+    if (list[1].rdata != expected)
+      fail($sformatf("%s cleared in cycle %0d (increment %0d there) and read in cycle %0d gives %0d, expected %0d",
+                     counter_name(index), clear_at, all_increments(index, clear_at, clear_at), read_at,
+                     list[1].rdata, expected));
+    else
+      $display("counter %s cleared in cycle %0d with increment %0d, read in cycle %0d: %0d", counter_name(index),
+               clear_at, all_increments(index, clear_at, clear_at), read_at, list[1].rdata);
+    if (other >= 0 && list[2].rdata != other_value)
+      fail($sformatf("%s reads 0x%08h after the clear of %s, expected 0x%08h", counter_name(other), list[2].rdata,
+                     counter_name(index), other_value));
+  endtask
+
+  // A cycle at least lead cycles ahead, and far enough from the last frame start for a frame that
+  // starts frame_lead cycles before the clear
+  function automatic int later_cycle(int lead, int frame_lead);
+    int from;
+    from = cycle + lead;
+    if (from < last_start_scheduled + FRAME_CYCLES + frame_lead) from = last_start_scheduled + FRAME_CYCLES + frame_lead;
+    return from;
+  endfunction
+
+  // Plans a clear and a read of one counter from a time on
+  task automatic plan_clear(real from_time, output real clear_edge, output real read_edge, output int clear_at,
+                            output int read_at);
+    int first;
+    clear_edge = plan_access(from_time, first);
+    clear_at = first + CLEAR_CYCLE - 1;
+    read_edge = plan_access(clear_edge + 10 * HCLK_PERIOD, first);
+    read_at = first + READ_CYCLE - 1;
+  endtask
+
+  // A clear with no increment anywhere near it must leave zero
+  task automatic clear_quietly(int index);
+    AhbTransfer list [$];
+    list.push_back(write_transfer(counter_address(index), noise_rng.next()));
+    list.push_back(read_transfer(counter_address(index)));
+    list[1].check_rdata  = 1'b1;
+    list[1].expect_rdata = 32'h0;
+    ahb_run(list);
+  endtask
+
+  // Increment planned for a cycle near a clear: the amount under test in the clear's cycle, and
+  // otherwise 2 and 1 in turn, or 1 where a counter takes one event per cycle.
+  function automatic int planned_step(int index, int m, int clear_at, int amount);
+    if (m == clear_at) return amount;
+    if (counter_step_max(index) == 1) return 1;
+    return (m % 2 == 0) ? 2 : 1;
+  endfunction
+
+  // Events at the ports that give the planned increments from a few cycles before the clear to a
+  // few after the read: words outside frames, ignored starts and weights without a neutral.
+  task automatic plan_port_events(int index, int clear_at, int read_at, int amount);
+    for (int m = clear_at - 6; m <= read_at + 4; m++) begin
+      int step;
+      int c;
+      step = planned_step(index, m, clear_at, amount);
+      c = m - counter_latency(index);
+      case (index)
+        COUNT_FRAMING0: begin
+          if (step > 0) stim_trk0[c] = noise_rng.next64();
+          if (step > 1) stim_clu0[c] = noise_rng.next64();
+        end
+        COUNT_FRAMING1: begin
+          if (step > 0) stim_trk1[c] = noise_rng.next64();
+          if (step > 1) stim_clu1[c] = noise_rng.next64();
+        end
+        COUNT_OVERRUN: if (step > 0) schedule_start(c);
+        default: if (step > 0) stim_weight[c] = 1'b1;
+      endcase
+    end
+  endtask
+
+  // Every counter cleared in a cycle whose increment is 2 (where it can be), 1 and 0, with increments
+  // in the cycles around the clear.
+  task automatic clear_cases();
+    real clear_edge;
+    real read_edge;
+    int  clear_at;
+    int  read_at;
+    int  port_counters [3];
+    int  lane_counters [2];
+
+    // Framing errors and weights outside frames
+    port_counters = '{COUNT_FRAMING0, COUNT_FRAMING1, COUNT_WEIGHT_UNEXPECTED};
+    foreach (port_counters[i]) begin
+      for (int amount = counter_step_max(port_counters[i]); amount >= 0; amount--) begin
+        plan_clear(edge_time(cycle + 40), clear_edge, read_edge, clear_at, read_at);
+        plan_port_events(port_counters[i], clear_at, read_at, amount);
+        check_clear(port_counters[i], amount, clear_edge, read_edge);
+        wait_cycle(cycle + 10);
+      end
+    end
+
+    // Starts during an empty frame
+    for (int amount = 1; amount >= 0; amount--) begin
+      Frame frame;
+      plan_clear(edge_time(later_cycle(60, 14)), clear_edge, read_edge, clear_at, read_at);
+      frame = new();
+      frame.tag = 12'(rng.next());
+      schedule_frame(clear_at - 12, frame);
+      plan_port_events(COUNT_OVERRUN, clear_at, read_at, amount);
+      check_clear(COUNT_OVERRUN, amount, clear_edge, read_edge);
+    end
+    drain();
+    foreach (port_counters[i]) clear_quietly(port_counters[i]);
+    clear_quietly(COUNT_OVERRUN);
+
+    // Copies refused in block 1, with the clear at cluster offset 4. The first two clusters of the
+    // region are copied both ways, and each later one counts once if it is a candidate on its lower
+    // side only and twice if it is one on both sides.
+    write_config(make_config(3, 32, 40, 0, 0));
+    lane_counters = '{COUNT_DROPPED0, COUNT_DROPPED1};
+    foreach (lane_counters[lane]) begin
+      for (int amount = 2; amount >= 0; amount--) begin
+        Frame frame;
+        int   start;
+        int   region;
+        plan_clear(edge_time(later_cycle(120, 25)), clear_edge, read_edge, clear_at, read_at);
+        start = clear_at - BLOCK_CYCLES - 4 - counter_latency(COUNT_DROPPED0);
+        region = 2 + lane;
+        frame = new();
+        frame.tag = 12'(rng.next());
+        for (int offset = 0; offset < CLUSTER_CYCLES; offset++) begin
+          int step;
+          step = (offset < 2) ? 2 : planned_step(lane_counters[lane],
+                                                 start + BLOCK_CYCLES + offset + counter_latency(COUNT_DROPPED0),
+                                                 clear_at, amount);
+          if (offset < 2 || step == 2)
+            frame.add_cluster(region, offset, directed.clu(300 + offset, 20 * offset, region_low(region) + 31));
+          else if (step == 1)
+            frame.add_cluster(region, offset, directed.clu(300 + offset, 20 * offset, region_low(region) + 5));
+        end
+        require_set_for(start);
+        schedule_frame(start, frame);
+        check_clear(lane_counters[lane], amount, clear_edge, read_edge);
+      end
+    end
+    drain();
+    clear_quietly(COUNT_DROPPED0);
+    clear_quietly(COUNT_DROPPED1);
+
+    // Neutrals without weights: a full frame with no copies, whose neutral 8 cycles before the clear
+    // is left out for the clear with no increment. That neutral is the first late slot of region 2,
+    // whose neighbouring positions are filled at every OWN_SLOTS.
+    write_config(make_config(3, 32, 24, 0, 0));
+    model.drop_per_mille = 1000;
+    for (int amount = 1; amount >= 0; amount--) begin
+      Frame frame;
+      int   start;
+      int   position;
+      plan_clear(edge_time(later_cycle(320, 192)), clear_edge, read_edge, clear_at, read_at);
+      position = 0;
+      while (model.schedule_region[position] != 2 || model.schedule_slot[position] != OWN_SLOTS - 4) position++;
+      start = clear_at - counter_latency(COUNT_WEIGHT_MISSING) - NEUTRAL_FIRST - position;
+      frame = new();
+      frame.tag = 12'(rng.next());
+      for (int r = 0; r < region_count; r++) begin
+        for (int offset = 0; offset < CLUSTER_CYCLES; offset++) begin
+          int et;
+          et = 100 + 8 * r + offset;
+          if (amount == 0 && r == model.schedule_region[position] && offset == model.schedule_slot[position]) et = 0;
+          frame.add_cluster(r, offset, directed.clu(et, 16 * offset, region_low(r) + 31));
+        end
+      end
+      require_set_for(start);
+      schedule_frame(start, frame);
+      check_clear(COUNT_WEIGHT_MISSING, amount, clear_edge, read_edge);
+    end
+    drain();
+    model.drop_per_mille = 0;
+    clear_quietly(COUNT_WEIGHT_MISSING);
+    check_counters();
+  endtask
+
+  // Clears a saturated counter in a cycle with an increment, while the events go on. Frame counters
+  // take a cycle in the middle of a block's refused copies, a filled neutral position, or a cycle away
+  // from the accepted starts, where frames start every 128 cycles from the given start.
+  task automatic check_saturated_clear(int index, int other, int frames_from = 0);
+    real clear_edge;
+    real read_edge;
+    int  clear_at;
+    int  read_at;
+    int  offset;
+    plan_clear(edge_time(cycle + 20), clear_edge, read_edge, clear_at, read_at);
+    forever begin
+      offset = clear_at - frames_from;
+      if (index == COUNT_DROPPED0 || index == COUNT_DROPPED1) begin
+        offset = (offset - counter_latency(index)) % BLOCK_CYCLES;
+        if (offset >= 3 && offset <= OWN_SLOTS - 2) break;
+      end else if (index == COUNT_WEIGHT_MISSING) begin
+        offset = (offset - counter_latency(index) - NEUTRAL_FIRST) % FRAME_CYCLES;
+        if (model.schedule_region[offset] >= 0) break;
+      end else if (index == COUNT_OVERRUN) begin
+        offset = offset % FRAME_CYCLES;
+        if (offset >= 4 && offset <= 124) break;
+      end else begin
+        break;
+      end
+      plan_clear(clear_edge + HCLK_PERIOD, clear_edge, read_edge, clear_at, read_at);
+    end
+    check_clear(index, counter_step_max(index), clear_edge, read_edge, other, 32'h0000_FFFF);
+  endtask
+
   // MAIN
   initial begin
     string message;
