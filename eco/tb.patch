--- a/tb/punata_met_model.sv
+++ b/tb/punata_met_model.sv
@@ -27,7 +27,7 @@
   localparam bit [11:0] ADDR_OVERRUN           = 12'h030;
   localparam bit [11:0] ADDR_WEIGHT_MISSING    = 12'h034;
   localparam bit [11:0] ADDR_WEIGHT_UNEXPECTED = 12'h038;
-  localparam bit [31:0] ID_VALUE               = 32'h504D_0002;
+  localparam bit [31:0] ID_VALUE               = 32'h504D_0003;
 
   // COUNTER INDICES
   localparam int COUNT_DROPPED0          = 0;
--- a/tb/punata_met_stimulus.sv
+++ b/tb/punata_met_stimulus.sv
@@ -21,6 +21,7 @@
     real       address_time;    // the hclk edge that sampled the address phase
     real       request_time;    // the hclk edge that raises a counter request, or below 0 when not known
     int        expect_error;    // 0 OKAY, 1 ERROR, -1 either
+    int        min_waits;       // for an OKAY response
     int        max_waits;
     bit        check_rdata;
     bit [31:0] expect_rdata;
@@ -44,6 +45,7 @@
       this.address_time = 0.0;
       this.request_time = -1.0;
       this.expect_error = 0;
+      this.min_waits    = 0;
       this.max_waits    = 0;
       this.check_rdata  = 1'b0;
       this.expect_rdata = '0;
--- a/tb/tb_punata_met.sv
+++ b/tb/tb_punata_met.sv
@@ -678,20 +678,38 @@
   endtask
 
   // BUS SIDE
+  function automatic bit [11:0] word_of(bit [11:0] address);
+    return {address[11:2], 2'b00};
+  endfunction
+
   function automatic bit address_mapped(bit [11:0] address);
-    return (address <= ADDR_STATUS || (address >= ADDR_DROPPED0 && address <= ADDR_WEIGHT_UNEXPECTED)) &&
-           address[1:0] == 2'b00;
+    bit [11:0] word;
+    word = word_of(address);
+    return word <= ADDR_STATUS || (word >= ADDR_DROPPED0 && word <= ADDR_WEIGHT_UNEXPECTED);
   endfunction
 
   function automatic bit is_counter(bit [11:0] address);
-    return address >= ADDR_DROPPED0 && address <= ADDR_WEIGHT_UNEXPECTED && address[1:0] == 2'b00;
+    return word_of(address) >= ADDR_DROPPED0 && word_of(address) <= ADDR_WEIGHT_UNEXPECTED;
+  endfunction
+
+  // Words at the word's address, and byte and halfword reads aligned to their size
+  function automatic bit size_allowed(bit [11:0] address, bit write, bit [2:0] size);
+    case (size)
+      3'd0:    return !write;
+      3'd1:    return !write && !address[0];
+      3'd2:    return address[1:0] == 2'b00;
+      default: return 1'b0;
+    endcase
   endfunction
 
   function automatic void set_expectations(AhbTransfer transfer);
     bit decode_error;
-    decode_error = transfer.size != 3'd2 || transfer.address[1:0] != 2'b00 || !address_mapped(transfer.address);
+    bit counter_access;
+    decode_error = !size_allowed(transfer.address, transfer.write, transfer.size) || !address_mapped(transfer.address);
+    counter_access = !decode_error && is_counter(transfer.address);
     transfer.expect_error = decode_error;
-    transfer.max_waits    = (!decode_error && is_counter(transfer.address)) ? 16 : 0;
+    transfer.min_waits    = counter_access ? 1 : 0;
+    transfer.max_waits    = counter_access ? 16 : 0;
   endfunction
 
   function automatic AhbTransfer read_transfer(bit [11:0] address, int gap = 0);
@@ -712,6 +730,22 @@
     return transfer;
   endfunction
 
+  function automatic AhbTransfer sized_read(bit [11:0] address, bit [2:0] size, int gap = 0);
+    AhbTransfer transfer;
+    transfer = read_transfer(address, gap);
+    transfer.size = size;
+    set_expectations(transfer);
+    return transfer;
+  endfunction
+
+  function automatic AhbTransfer sized_write(bit [11:0] address, bit [2:0] size, bit [31:0] data);
+    AhbTransfer transfer;
+    transfer = write_transfer(address, data);
+    transfer.size = size;
+    set_expectations(transfer);
+    return transfer;
+  endfunction
+
   function automatic bit [31:0] register_image(bit [11:0] address);
     case (address)
       ADDR_ID:          return ID_VALUE;
@@ -832,6 +866,9 @@
     if (transfer.waits > transfer.max_waits)
       fail($sformatf("%s: %0d wait states, at most %0d allowed", transfer.text(), transfer.waits,
                      transfer.max_waits));
+    if (!error && transfer.waits < transfer.min_waits)
+      fail($sformatf("%s: %0d wait states, at least %0d expected", transfer.text(), transfer.waits,
+                     transfer.min_waits));
     if (error || transfer.trans != 2'b10 || !transfer.select) return;
 
     if (transfer.write) begin
@@ -842,12 +879,12 @@
         if (((transfer.rdata ^ transfer.expect_rdata) & transfer.rdata_mask) != 0)
           fail($sformatf("%s: read 0x%08h, expected 0x%08h (mask 0x%08h)", transfer.text(), transfer.rdata,
                          transfer.expect_rdata, transfer.rdata_mask));
-      end else if (transfer.address <= ADDR_LINK_MIN_PT) begin
-        if (transfer.rdata != register_image(transfer.address))
+      end else if (word_of(transfer.address) <= ADDR_LINK_MIN_PT) begin
+        if (transfer.rdata != register_image(word_of(transfer.address)))
           fail($sformatf("%s: read 0x%08h, expected 0x%08h", transfer.text(), transfer.rdata,
-                         register_image(transfer.address)));
-      end else if (transfer.address == ADDR_STATUS || is_counter(transfer.address)) begin
-        if (transfer.address == ADDR_STATUS && transfer.rdata[31:2] != 0)
+                         register_image(word_of(transfer.address))));
+      end else if (word_of(transfer.address) == ADDR_STATUS || is_counter(transfer.address)) begin
+        if (word_of(transfer.address) == ADDR_STATUS && transfer.rdata[31:2] != 0)
           fail($sformatf("STATUS reads 0x%08h, reserved bits set", transfer.rdata));
         if (is_counter(transfer.address) && transfer.rdata[31:16] != 0)
           fail($sformatf("%s: read 0x%08h, reserved bits set", transfer.text(), transfer.rdata));
@@ -1095,20 +1132,27 @@
     if (live.size() != 0) fail($sformatf("%0d events still wait for their MET word", live.size()));
   endtask
 
+  // A counter read of any size at a quiet time, against the counts that the bench expects
+  function automatic bit counter_read_ok(AhbTransfer transfer);
+    int     index;
+    longint lo;
+    longint hi;
+    index = (word_of(transfer.address) - ADDR_DROPPED0) / 4;
+    lo = (count_lo[index] > 65535) ? 65535 : count_lo[index];
+    hi = (count_hi[index] > 65535) ? 65535 : count_hi[index];
+    if (transfer.rdata >= lo && transfer.rdata <= hi) return 1'b1;
+    fail($sformatf("%s: counter %s reads %0d, expected %0d to %0d", transfer.text(), counter_name(index),
+                   transfer.rdata, lo, hi));
+    return 1'b0;
+  endfunction
+
   task automatic check_counters();
     AhbTransfer list [$];
     for (int i = 0; i < counter_count; i++) list.push_back(read_transfer(counter_address(i)));
     ahb_run(list);
     for (int i = 0; i < counter_count; i++) begin
-      longint lo;
-      longint hi;
-      lo = (count_lo[i] > 65535) ? 65535 : count_lo[i];
-      hi = (count_hi[i] > 65535) ? 65535 : count_hi[i];
       if (list[i].error) continue;
-      if (list[i].rdata < lo || list[i].rdata > hi)
-        fail($sformatf("counter %s reads %0d, expected %0d to %0d", counter_name(i), list[i].rdata, lo, hi));
-      else
-        $display("counter %s %0d", counter_name(i), list[i].rdata);
+      if (counter_read_ok(list[i])) $display("counter %s %0d", counter_name(i), list[i].rdata);
     end
   endtask
 
@@ -1488,10 +1532,18 @@
     list.push_back(read_transfer(ADDR_FRAMING0));
     list.push_back(write_transfer(ADDR_DROPPED1, 32'h0));
     list.push_back(read_transfer(ADDR_WEIGHT_MISSING, 2));
+    list.push_back(sized_read(ADDR_DROPPED0 + 12'd1, 3'd0));
+    list.push_back(sized_read(ADDR_OVERRUN + 12'd2, 3'd1));
+    list.push_back(sized_read(ADDR_FRAMING1 + 12'd3, 3'd0, 1));
+    list.push_back(sized_read(ADDR_WEIGHT_UNEXPECTED, 3'd1));
     list.push_back(read_transfer(ADDR_CTRL));
+    list.push_back(sized_read(ADDR_STATUS, 3'd0));
     foreach (list[i]) begin
-      if (i < 3) list[i].expect_error = 1;
+      if (is_counter(list[i].address)) list[i].expect_error = 1;
     end
+    list[$].check_rdata  = 1'b1;
+    list[$].expect_rdata = 32'h0000_0002;
+    list[$].rdata_mask   = 32'hFFFF_FFFE;
     ahb_run(list);
 
     // Starts just after the core leaves reset are ignored and counted
@@ -1927,6 +1979,11 @@
     drain();
     check_counters();
 
+    // Byte and halfword accesses, and a byte pair across a step of DROPPED0
+    narrow_cases();
+    torn_byte_pair();
+    write_config(make_config(3, 32, 32, 0, 0));
+
     // Clears that meet increments of 2, 1 and 0
     clear_cases();
 
@@ -1997,6 +2054,151 @@
     check_counters();
   endtask
 
+  // BYTE AND HALFWORD ACCESSES
+  // Every register at each of its four addresses, at a quiet time, with config values that differ
+  // in every byte lane. A read of any size returns the whole word.
+  task automatic narrow_cases();
+    AhbTransfer list [$];
+    bit [11:0]  words [$];
+    bit [11:0]  unmapped [$];
+
+    words = '{ADDR_ID, ADDR_CTRL, ADDR_WINDOW, ADDR_THRESHOLD, ADDR_LINK_MIN_PT, ADDR_STATUS};
+    for (int i = 0; i < counter_count; i++) words.push_back(counter_address(i));
+    write_config(make_config(2, 'h1A5, 'h0C3, 'h9C5A, 'h5AC3));
+    wait_status(0, 1'b0, 64);
+
+    // Reads of every size and alignment
+    foreach (words[i]) begin
+      list.delete();
+      for (int offset = 0; offset < 4; offset++) begin
+        for (int size = 0; size < 3; size++) list.push_back(sized_read(words[i] + 12'(offset), 3'(size)));
+      end
+      list.push_back(read_transfer(words[i]));
+      foreach (list[j]) list[j].check_rdata = (words[i] == ADDR_STATUS);
+      ahb_run(list);
+      foreach (list[j]) begin
+        if (!list[j].error && is_counter(list[j].address)) void'(counter_read_ok(list[j]));
+      end
+    end
+
+    // Narrow, misaligned and oversized writes, and oversized reads, leave the word as it was
+    foreach (words[i]) begin
+      list.delete();
+      for (int offset = 0; offset < 4; offset++) begin
+        for (int size = 0; size < 3; size++) begin
+          if (size == 2 && offset == 0) continue;
+          list.push_back(sized_write(words[i] + 12'(offset), 3'(size), ~register_image(words[i])));
+        end
+      end
+      for (int size = 3; size < 8; size++) begin
+        list.push_back(sized_write(words[i], 3'(size), noise_rng.next()));
+        list.push_back(sized_read(words[i], 3'(size), size % 2));
+      end
+      list.push_back(read_transfer(words[i]));
+      list[$].check_rdata = (words[i] == ADDR_STATUS);
+      ahb_run(list);
+      if (is_counter(words[i])) void'(counter_read_ok(list[$]));
+    end
+
+    // Unmapped words, and mapped words seen through the upper address bits
+    unmapped = '{12'h018, 12'h019, 12'h01E, 12'h01F, 12'h03C, 12'h03D, 12'h03E, 12'h043, 12'h060, 12'h0A1, 12'h422,
+                 12'h823, 12'hC20, 12'hFFF};
+    list.delete();
+    foreach (unmapped[i]) begin
+      list.push_back(sized_read(unmapped[i], 3'd0));
+      list.push_back(sized_read(unmapped[i] & 12'hFFE, 3'd1));
+      list.push_back(read_transfer(ADDR_WINDOW, i % 2));
+    end
+    ahb_run(list);
+  endtask
+
+  // A frame whose lane 0 clusters count drops_whole regions of 8 in DROPPED0, then drops_last in the
+  // next region. No region holds more than six clusters, so that none finds its own slots full at any
+  // OWN_SLOTS. The first two of a region take its copies, and each later one counts twice as a
+  // candidate on both sides or once on its lower side only.
+  function automatic Frame drop_frame(int drops_whole, int drops_last);
+    Frame frame;
+    frame = new();
+    frame.tag = 12'(rng.next());
+    for (int k = 0; k <= drops_whole && k < 8; k++) begin
+      int drops;
+      int region;
+      region = 2 * k;
+      drops = (k < drops_whole) ? 8 : drops_last;
+      for (int offset = 0; offset < 2 + (drops + 1) / 2; offset++) begin
+        int phi;
+        phi = region_low(region) + 31;
+        if (drops % 2 == 1 && offset == 1 + (drops + 1) / 2) phi = region_low(region) + 5;
+        frame.add_cluster(region, offset, directed.clu(300 + 8 * k + offset, 16 * offset, phi));
+      end
+    end
+    return frame;
+  endfunction
+
+  // TORN BYTE PAIR
+  // DROPPED0 is cleared, counted up to 0x00FF and read as a byte at 0x020, then steps to 0x0100
+  // before the byte read at 0x021. Each read is checked against the model, and so is the value that
+  // software joins from byte 0 of the first and byte 1 of the second.
+  task automatic torn_byte_pair();
+    AhbTransfer list [$];
+    real        edges [3];
+    int         first;
+    int         clear_at;
+    int         low_at;
+    int         high_at;
+    int         start;
+    int         step_start;
+    longint     low_count;
+    longint     high_count;
+    bit [15:0]  joined;
+
+    write_config(make_config(3, 32, 40, 0, 0));
+    edges[0] = plan_access(edge_time(later_cycle(120, 0)), first);
+    clear_at = first + CLEAR_CYCLE - 1;
+
+    // 3 x 64 + 63 drops, then one more between the two reads
+    start = clear_at + 8;
+    require_set_for(start);
+    for (int i = 0; i < 3; i++) schedule_frame(start + FRAME_CYCLES * i, drop_frame(8, 0));
+    start = start + 3 * FRAME_CYCLES;
+    schedule_frame(start, drop_frame(7, 7));
+    edges[1] = plan_access(edge_time(start + 124), first);
+    low_at = first + READ_CYCLE - 1;
+    edges[2] = plan_access(edges[1] + 10 * HCLK_PERIOD, first);
+    high_at = first + READ_CYCLE - 1;
+    step_start = (low_at + high_at) / 2 - 5;
+    if (step_start < start + FRAME_CYCLES) step_start = start + FRAME_CYCLES;
+    schedule_frame(step_start, drop_frame(0, 1));
+
+    list.push_back(write_transfer(ADDR_DROPPED0, noise_rng.next()));
+    list.push_back(sized_read(ADDR_DROPPED0, 3'd0));
+    list.push_back(sized_read(ADDR_DROPPED0 + 12'd1, 3'd0));
+    foreach (list[i]) list[i].address_edge = edges[i];
+    ahb_run(list);
+
+    foreach (list[i]) begin
+      if (list[i].request_time < edges[i] + HCLK_PERIOD - 0.001 ||
+          list[i].request_time > edges[i] + HCLK_PERIOD + 0.001)
+        fail($sformatf("bench: %s does not raise its request at the planned edge", list[i].text()));
+    end
+    low_count  = all_increments(COUNT_DROPPED0, clear_at, low_at);
+    high_count = all_increments(COUNT_DROPPED0, clear_at, high_at);
+    if (low_count != 'h00FF || high_count != 'h0100)
+      fail($sformatf("bench: DROPPED0 is 0x%04h in cycle %0d and 0x%04h in cycle %0d, planned 0x00FF and 0x0100",
+                     low_count, low_at, high_count, high_at));
+    joined = {list[2].rdata[15:8], list[1].rdata[7:0]};
+    if (!list[1].error && !list[2].error) begin
+      if (list[1].rdata != low_count || list[2].rdata != high_count)
+        fail($sformatf("DROPPED0 bytes read in cycles %0d and %0d give 0x%08h and 0x%08h, expected 0x%08h and 0x%08h",
+                       low_at, high_at, list[1].rdata, list[2].rdata, low_count, high_count));
+      else
+        $display("DROPPED0 bytes read in cycles %0d and %0d: 0x%08h and 0x%08h, joined by software 0x%04h",
+                 low_at, high_at, list[1].rdata, list[2].rdata, joined);
+    end
+    drain();
+    clear_quietly(COUNT_DROPPED0);
+  endtask
+
   // COUNTER CLEARS
   // A clear and a later read of one counter, each at a planned address phase whose request edge keeps
   // EDGE_MARGIN from every clk edge. The read must give the increments from the clear's cycle to its
