package punata_met_stimulus;
  import punata_met_model::*;

  // BUS TRANSFER
  class AhbTransfer;
    bit [11:0] address;
    bit        write;
    bit [2:0]  size;
    bit [31:0] wdata;
    bit        select;          // low: a transfer to another slave on the bus
    bit [1:0]  trans;
    int        gap;             // idle cycles before the address phase
    int        other_waits;     // wait states of the other slave
    real       address_edge;    // the hclk edge planned for the address phase, or 0

    bit        done;
    bit        error;
    bit [31:0] rdata;
    int        waits;
    real       end_time;
    real       address_time;    // the hclk edge that sampled the address phase
    real       request_time;    // the hclk edge that raises a counter request, or below 0 when not known
    int        expect_error;    // 0 OKAY, 1 ERROR, -1 either
    int        min_waits;       // for an OKAY response
    int        max_waits;
    bit        check_rdata;
    bit [31:0] expect_rdata;
    bit [31:0] rdata_mask;

    function new(bit [11:0] address, bit write, bit [31:0] wdata);
      this.address      = address;
      this.write        = write;
      this.wdata        = wdata;
      this.size         = 3'd2;
      this.select       = 1'b1;
      this.trans        = 2'b10;
      this.gap          = 0;
      this.other_waits  = 0;
      this.address_edge = 0.0;
      this.done         = 1'b0;
      this.error        = 1'b0;
      this.rdata        = '0;
      this.waits        = 0;
      this.end_time     = 0.0;
      this.address_time = 0.0;
      this.request_time = -1.0;
      this.expect_error = 0;
      this.min_waits    = 0;
      this.max_waits    = 0;
      this.check_rdata  = 1'b0;
      this.expect_rdata = '0;
      this.rdata_mask   = '1;
    endfunction

    function string text();
      return $sformatf("%s 0x%03h size %0d%s", write ? "write" : "read", address, size,
                       write ? $sformatf(" data 0x%08h", wdata) : "");
    endfunction
  endclass

  // CONFIGURATION HISTORY
  class ConfigChange;
    real     begin_time;   // from here the set may reach a frame
    real     sure_time;    // from here every frame start sees it
    config_t cfg;

    function new(real begin_time, real sure_time, config_t cfg);
      this.begin_time = begin_time;
      this.sure_time  = sure_time;
      this.cfg        = cfg;
    endfunction
  endclass

  // ACCEPTED EVENT
  class EventRecord;
    int        number;
    int        start;
    real       start_time;
    bit [11:0] tag;
    Frame      frame;
    Outcome    candidates [$];
    bit        evaluated;
    bit        met_seen;
    int        kill_from;

    function new(int number, int start, Frame frame, bit [11:0] tag);
      this.number     = number;
      this.start      = start;
      this.frame      = frame;
      this.tag        = tag;
      this.start_time = 0.0;
      this.evaluated  = 1'b0;
      this.met_seen   = 1'b0;
      this.kill_from  = 32'h7FFF_FFFF;
    endfunction

    function bit expects_neutral(int cycle);
      int index;
      index = cycle - start - NEUTRAL_FIRST;
      if (index < 0 || index >= NEUTRAL_SPAN || cycle >= kill_from || !evaluated) return 1'b0;
      foreach (candidates[i]) begin
        if (candidates[i].neutral_valid[index]) return 1'b1;
      end
      return 1'b0;
    endfunction
  endclass

  // FRAME GENERATOR
  class FrameStyle;
    int        tracks_min;
    int        tracks_max;
    int        clusters_min;
    int        clusters_max;
    int        edge_per_mille;
    int        mirror_per_mille;
    int        twin_per_mille;
    int        outside_per_mille;
    int        late_per_mille;
    int        near_per_mille;
    int        border_per_mille;
    int        tie_per_mille;
    int        low_pt_per_mille;
    int        big_pt_per_mille;
    int        wide_eta_per_mille;
    int        et_max;
    int        pt_max;
    bit [15:0] empty_regions;
    bit [15:0] edge_regions;     // regions whose clusters sit at the edges
    bit        early_last_block;

    function new();
      tracks_min         = 0;
      tracks_max         = 16;
      clusters_min       = 0;
      clusters_max       = 8;
      edge_per_mille     = 300;
      mirror_per_mille   = 150;
      twin_per_mille     = 50;
      outside_per_mille  = 20;
      late_per_mille     = 0;
      near_per_mille     = 850;
      border_per_mille   = 150;
      tie_per_mille      = 100;
      low_pt_per_mille   = 50;
      big_pt_per_mille   = 10;
      wide_eta_per_mille = 50;
      et_max             = 3000;
      pt_max             = 800;
      empty_regions      = '0;
      edge_regions       = '0;
      early_last_block   = 1'b0;
    endfunction
  endclass

  class FrameBuilder;
    Rng rng;
    int own_slots;

    int cluster_count [REGIONS];
    int cluster_eta   [REGIONS][8];
    int cluster_phi   [REGIONS][8];
    int cluster_et    [REGIONS][8];

    function new(Rng rng, int own_slots);
      this.rng       = rng;
      this.own_slots = own_slots;
    endfunction

    function bit [63:0] noise();
      return rng.next64();
    endfunction

    function int random_eta(FrameStyle style);
      if (rng.chance(style.wide_eta_per_mille)) return rng.range(-512, 511);
      return rng.range(-200, 200);
    endfunction

    function int random_et(FrameStyle style);
      if (rng.chance(style.big_pt_per_mille)) return rng.range(30000, 65535);
      return rng.range(0, style.et_max);
    endfunction

    function int edge_distance(int window);
      int limit;
      limit = window + 1;
      if (limit > 63) limit = 63;
      return rng.range(0, limit);
    endfunction

    function bit add_planned(int region, int eta, int phi, int et);
      int n;
      n = cluster_count[region];
      if (n >= 8) return 1'b0;
      cluster_eta[region][n] = eta;
      cluster_phi[region][n] = wrap_phi(phi);
      cluster_et[region][n]  = et;
      cluster_count[region]  = n + 1;
      return 1'b1;
    endfunction

    // A phi code that is a copy candidate on neither side, or 9999 when none exists.
    function int quiet_phi(int region, int window);
      int low;
      int span;
      low = region_low(region);
      if (window <= 31) return low + 32;
      span = 1024 - 2 * window - 64;
      if (span < 0) return 9999;
      return wrap_phi(low + 63 + window + rng.range(0, span));
    endfunction

    // Track placement relative to one anchor cluster.
    function void place_near(int anchor_eta, int anchor_phi, config_t cfg, FrameStyle style,
                             output int eta, output int phi);
      int d_eta;
      int d_phi;
      if (rng.chance(style.border_per_mille)) begin
        if (rng.chance(500)) begin
          d_eta = cfg.win_eta + rng.range(0, 1);
          d_phi = rng.range(0, cfg.win_phi);
        end else begin
          d_eta = rng.range(0, cfg.win_eta);
          d_phi = cfg.win_phi + rng.range(0, 1);
        end
      end else begin
        d_eta = rng.range(0, cfg.win_eta);
        d_phi = rng.range(0, cfg.win_phi);
      end
      if (rng.chance(500)) d_eta = -d_eta;
      if (rng.chance(500)) d_phi = -d_phi;
      eta = clamp_eta(anchor_eta + d_eta);
      phi = wrap_phi(anchor_phi + d_phi);
    endfunction

    static function int metric(int eta_a, int phi_a, int eta_b, int phi_b);
      int d_eta;
      int d_phi;
      d_eta = eta_a - eta_b;
      if (d_eta < 0) d_eta = -d_eta;
      d_phi = (phi_a - phi_b) & 1023;
      if (d_phi >= 512) d_phi = 1024 - d_phi;
      return d_eta + d_phi;
    endfunction

    function Frame build(FrameStyle style, config_t cfg, bit [11:0] tag);
      Frame frame;
      frame = new();
      frame.tag = tag;

      for (int r = 0; r < region_count; r++) cluster_count[r] = 0;

      // Planned clusters
      for (int r = 0; r < region_count; r++) begin
        int count;
        int low;
        int edge_share;
        if (style.empty_regions[r]) continue;
        count = rng.range(style.clusters_min, style.clusters_max);
        if (style.early_last_block && r >= 14 && count > 4) count = 4;
        low = region_low(r);
        edge_share = style.edge_regions[r] ? 800 : style.edge_per_mille;
        for (int i = 0; i < count; i++) begin
          int eta;
          int phi;
          int d;
          eta = random_eta(style);
          if (cluster_count[r] > 0 && rng.chance(style.twin_per_mille)) begin
            int other;
            other = rng.range(0, cluster_count[r] - 1);
            eta = cluster_eta[r][other];
            phi = cluster_phi[r][other];
          end else if (rng.chance(edge_share)) begin
            d = edge_distance(cfg.win_phi);
            phi = rng.chance(500) ? low + d : low + 63 - d;
          end else if (rng.chance(style.outside_per_mille)) begin
            phi = rng.range(-512, 511);
          end else begin
            phi = low + rng.range(0, 63);
          end
          void'(add_planned(r, eta, phi, random_et(style)));
        end
      end

      // Mirror images across region edges, for ties between own and copy slots
      for (int r = 0; r < region_count; r++) begin
        int original;
        original = cluster_count[r];
        for (int i = 0; i < original; i++) begin
          int low;
          int d;
          low = region_low(r);
          if (!rng.chance(style.mirror_per_mille)) continue;
          d = (cluster_phi[r][i] - low) & 1023;
          if (d < 32) begin
            if (!style.empty_regions[(r + 15) % 16])
              void'(add_planned((r + 15) % 16, cluster_eta[r][i], low - 1 - d, random_et(style)));
          end else if (d < 64) begin
            if (!style.empty_regions[(r + 1) % 16])
              void'(add_planned((r + 1) % 16, cluster_eta[r][i], low + 64 + (63 - d), random_et(style)));
          end
        end
      end

      // Cluster words in frame order, moving any cluster that would be a late candidate on both sides
      for (int r = 0; r < region_count; r++) begin
        int offsets [$];
        int lower;
        int upper;
        int stored;
        int low;
        int high;
        int last_offset;
        low = region_low(r);
        high = low + 63;
        last_offset = (style.early_last_block && r >= 14) ? 3 : CLUSTER_CYCLES - 1;
        offsets.delete();
        for (int c = 0; c <= last_offset; c++) offsets.push_back(c);
        for (int i = offsets.size() - 1; i > 0; i--) begin
          int j;
          int t;
          j = rng.range(0, i);
          t = offsets[i];
          offsets[i] = offsets[j];
          offsets[j] = t;
        end
        while (offsets.size() > cluster_count[r]) void'(offsets.pop_back());
        offsets.sort();

        lower = 0;
        upper = 0;
        stored = 0;
        for (int i = 0; i < offsets.size(); i++) begin
          int  phi;
          int  offset;
          bit  lower_candidate;
          bit  upper_candidate;
          phi = cluster_phi[r][i];
          offset = offsets[i];
          if (rng.chance(style.late_per_mille)) begin
            frame.add_cluster(r, offset + CLUSTER_CYCLES, cluster_word(cluster_et[r][i], cluster_eta[r][i], phi, noise()));
            continue;
          end
          lower_candidate = ((phi - low) & 1023) < cfg.win_phi;
          upper_candidate = ((high - phi) & 1023) < cfg.win_phi;
          if (stored < own_slots && lower_candidate && upper_candidate && lower >= 2 && upper >= 2) begin
            phi = quiet_phi(r, cfg.win_phi);
            if (phi == 9999) continue;
            cluster_phi[r][i] = phi;
            lower_candidate = 1'b0;
            upper_candidate = 1'b0;
          end
          if (stored < own_slots) begin
            if (lower_candidate) lower++;
            if (upper_candidate) upper++;
            stored++;
          end
          frame.add_cluster(r, offset, cluster_word(cluster_et[r][i], cluster_eta[r][i], phi, noise()));
        end
      end

      // Tracks
      for (int r = 0; r < region_count; r++) begin
        int offsets [$];
        int count;
        int anchor_eta [$];
        int anchor_phi [$];
        int last_offset;
        if (style.empty_regions[r]) continue;
        last_offset = (style.early_last_block && r >= 14) ? 3 : BLOCK_CYCLES - 1;
        count = rng.range(style.tracks_min, style.tracks_max);
        if (count > last_offset + 1) count = last_offset + 1;
        offsets.delete();
        for (int c = 0; c <= last_offset; c++) offsets.push_back(c);
        for (int i = offsets.size() - 1; i > 0; i--) begin
          int j;
          int t;
          j = rng.range(0, i);
          t = offsets[i];
          offsets[i] = offsets[j];
          offsets[j] = t;
        end

        anchor_eta.delete();
        anchor_phi.delete();
        for (int n = -1; n <= 1; n++) begin
          int source;
          source = (r + 16 + n) % 16;
          for (int i = 0; i < cluster_count[source]; i++) begin
            anchor_eta.push_back(cluster_eta[source][i]);
            anchor_phi.push_back(cluster_phi[source][i]);
          end
        end

        for (int i = 0; i < count; i++) begin
          int eta;
          int phi;
          int pt;
          int a;
          if (anchor_eta.size() > 0 && rng.chance(style.near_per_mille)) begin
            a = rng.range(0, anchor_eta.size() - 1);
            place_near(anchor_eta[a], anchor_phi[a], cfg, style, eta, phi);
            if (anchor_eta.size() > 1 && rng.chance(style.tie_per_mille)) begin
              // Search for a place at equal distance from two anchors.
              for (int attempt = 0; attempt < 40; attempt++) begin
                int try_eta;
                int try_phi;
                bit found;
                found = 1'b0;
                place_near(anchor_eta[a], anchor_phi[a], cfg, style, try_eta, try_phi);
                for (int b = 0; b < anchor_eta.size(); b++) begin
                  if (b == a) continue;
                  if (metric(try_eta, try_phi, anchor_eta[b], anchor_phi[b]) ==
                      metric(try_eta, try_phi, anchor_eta[a], anchor_phi[a]) &&
                      (anchor_eta[b] != anchor_eta[a] || anchor_phi[b] != anchor_phi[a])) found = 1'b1;
                end
                if (found) begin
                  eta = try_eta;
                  phi = try_phi;
                  break;
                end
              end
            end
          end else begin
            eta = random_eta(style);
            phi = region_low(r) + rng.range(-8, 71);
          end
          if (rng.chance(style.big_pt_per_mille)) pt = rng.range(20000, 65535);
          else if (rng.chance(style.low_pt_per_mille)) pt = int'(cfg.link_min_pt) + rng.range(-1, 1);
          else pt = rng.range(0, style.pt_max);
          if (pt < 0) pt = 0;
          if (pt > 65535) pt = 65535;
          frame.add_track(r, offsets[i], track_word(pt, eta, wrap_phi(phi), rng.range(0, 511), noise()));
        end
      end
      return frame;
    endfunction
  endclass

  // DIRECTED FRAMES
  class DirectedCases;
    Rng rng;

    function new(Rng rng);
      this.rng = rng;
    endfunction

    function bit [63:0] trk(int pt, int eta, int phi, int weight);
      return track_word(pt, eta, wrap_phi(phi), weight, rng.next64());
    endfunction

    function bit [63:0] clu(int et, int eta, int phi);
      return cluster_word(et, eta, wrap_phi(phi), rng.next64());
    endfunction

    // One track and one cluster in region 0
    function Frame hand_single(output config_t cfg);
      Frame frame;
      frame = new();
      cfg = make_config(3, 20, 16, 40, 8);
      frame.add_cluster(0, 0, clu(1000, 10, -480));
      frame.add_track(0, 3, trk(300, 15, -470, 256));
      return frame;
    endfunction

    // Equal distances: own slot 0 against own slot 7, and own slot 0 against a copy slot
    function Frame hand_tie(output config_t cfg);
      Frame frame;
      frame = new();
      cfg = make_config(3, 20, 16, 40, 8);
      frame.add_cluster(3, 0, clu(500, 0, -318));
      frame.add_cluster(3, 1, clu(600, 4, -300));
      frame.add_track(3, 5, trk(200, 3, -310, 300));
      frame.add_cluster(2, 2, clu(300, 0, -350));
      frame.add_track(2, 7, trk(150, 0, -334, 200));
      return frame;
    endfunction

    // Copies both ways across the edge between regions 15 and 0
    function Frame hand_wrap(output config_t cfg);
      Frame frame;
      frame = new();
      cfg = make_config(3, 20, 16, 40, 8);
      frame.add_cluster(15, 2, clu(800, -20, 505));
      frame.add_cluster(0, 0, clu(700, 30, -508));
      frame.add_track(0, 4, trk(250, -18, -510, 256));
      frame.add_track(0, 5, trk(7, 30, -508, 256));
      frame.add_track(15, 9, trk(100, 33, 509, 100));
      frame.add_track(15, 10, trk(40, -20, 500, 511));
      return frame;
    endfunction

    // Link window and copy window exactly on their edges and one code outside
    function Frame window_edges(output config_t cfg);
      Frame frame;
      frame = new();
      cfg = make_config(3, 10, 12, 0, 0);
      frame.add_cluster(4, 0, clu(900, -100, -230));
      frame.add_cluster(4, 1, clu(900, 100, -230));
      frame.add_cluster(4, 2, clu(900, 300, -220));
      frame.add_track(4, 0, trk(101, -90, -230, 256));
      frame.add_track(4, 1, trk(103, -111, -230, 256));
      frame.add_track(4, 2, trk(107, 100, -218, 256));
      frame.add_track(4, 3, trk(109, 100, -243, 256));
      frame.add_track(4, 4, trk(113, 310, -208, 256));
      frame.add_track(4, 5, trk(127, 290, -233, 256));
      frame.add_cluster(5, 0, clu(800, 0, -181));
      frame.add_cluster(5, 1, clu(800, 200, -180));
      frame.add_track(4, 6, trk(131, 0, -190, 256));
      frame.add_track(4, 7, trk(137, 200, -190, 256));
      frame.add_cluster(3, 0, clu(700, -300, -268));
      frame.add_cluster(3, 1, clu(700, 400, -269));
      frame.add_track(4, 8, trk(139, -300, -262, 256));
      frame.add_track(4, 9, trk(149, 400, -262, 256));
      return frame;
    endfunction

    // phi 511 against -512 in both directions
    function Frame phi_wrap(output config_t cfg);
      Frame frame;
      frame = new();
      cfg = make_config(3, 16, 16, 0, 0);
      frame.add_cluster(15, 0, clu(600, 0, 511));
      frame.add_cluster(0, 0, clu(600, 50, -512));
      frame.add_track(0, 0, trk(211, 0, -512, 300));
      frame.add_track(15, 0, trk(223, 50, 511, 300));
      frame.add_track(0, 1, trk(227, 0, 496, 300));
      frame.add_track(15, 1, trk(229, 50, -497, 300));
      return frame;
    endfunction

    // Widest windows: d_phi of 512 and d_eta of 1023 never link
    function Frame wide_windows(output config_t cfg);
      Frame frame;
      frame = new();
      cfg = make_config(3, 511, 511, 0, 0);
      frame.add_cluster(8, 0, clu(3000, 0, 0));
      frame.add_track(8, 0, trk(301, 0, -512, 256));
      frame.add_track(8, 1, trk(303, 0, -511, 256));
      frame.add_track(8, 2, trk(307, -511, 0, 256));
      frame.add_cluster(10, 0, clu(900, -512, 130));
      frame.add_track(10, 0, trk(311, 511, 130, 256));
      frame.add_track(9, 0, trk(313, -200, 60, 256));
      frame.add_track(7, 0, trk(317, 511, -3, 256));
      return frame;
    endfunction

    // Edge clusters on both sides of region 1 and of region 0, with more than two candidates
    function Frame region_edges(output config_t cfg);
      Frame frame;
      frame = new();
      cfg = make_config(3, 40, 20, 0, 0);
      frame.add_cluster(1, 0, clu(500, 0, -446));
      frame.add_cluster(1, 1, clu(510, 10, -386));
      frame.add_cluster(1, 2, clu(520, 20, -443));
      frame.add_cluster(1, 3, clu(530, 30, -439));
      frame.add_cluster(1, 4, clu(540, 40, -388));
      frame.add_cluster(1, 5, clu(550, 50, -404));
      frame.add_cluster(1, 6, clu(560, 60, -416));
      frame.add_cluster(0, 0, clu(600, -50, -512));
      frame.add_cluster(0, 1, clu(610, -60, -493));
      frame.add_cluster(0, 2, clu(620, -70, -492));
      frame.add_cluster(0, 3, clu(630, -80, -449));
      frame.add_cluster(0, 4, clu(640, -90, -453));
      frame.add_cluster(15, 0, clu(700, 100, 511));
      frame.add_cluster(15, 1, clu(710, 110, 448));
      frame.add_track(0, 0, trk(401, 2, -450, 256));
      frame.add_track(0, 1, trk(403, 28, -447, 256));
      frame.add_track(0, 2, trk(405, 100, -510, 256));
      frame.add_track(2, 0, trk(407, 12, -384, 256));
      frame.add_track(2, 1, trk(409, 48, -400, 256));
      frame.add_track(15, 0, trk(411, -55, 508, 256));
      frame.add_track(14, 0, trk(413, 110, 445, 256));
      frame.add_track(1, 0, trk(415, -85, -450, 256));
      return frame;
    endfunction

    // Clusters that are candidates for both edges
    function Frame both_edges(output config_t cfg);
      Frame frame;
      frame = new();
      cfg = make_config(3, 40, 40, 0, 0);
      frame.add_cluster(7, 0, clu(2000, 0, -32));
      frame.add_cluster(7, 1, clu(800, 200, -60));
      frame.add_cluster(7, 2, clu(700, -200, -5));
      frame.add_track(6, 0, trk(501, 0, -70, 256));
      frame.add_track(8, 0, trk(503, 3, 5, 256));
      frame.add_track(7, 0, trk(505, 1, -31, 256));
      frame.add_cluster(9, 0, clu(400, 150, 66));
      frame.add_cluster(9, 1, clu(410, 150, 69));
      frame.add_cluster(9, 2, clu(420, 300, 97));
      frame.add_track(10, 0, trk(507, 300, 134, 256));
      frame.add_track(8, 1, trk(509, 300, 84, 256));
      return frame;
    endfunction

    // More clusters than slots and more candidates than copies
    function Frame overflow(output config_t cfg);
      Frame frame;
      frame = new();
      cfg = make_config(3, 30, 24, 0, 0);
      for (int i = 0; i < 8; i++) begin
        frame.add_cluster(11, i, clu(300 + 10 * i, 20 * i, 192 + 2 * i));
        frame.add_track(10, i, trk(600 + i, 20 * i, 186, 256));
        frame.add_cluster(6, i, clu(1000 + 10 * i, -300 + 70 * i, -100));
        frame.add_track(6, i, trk(700 + i, -300 + 70 * i, -100, 256));
        frame.add_track(11, i, trk(800 + i, 20 * i, 200, 256));
      end
      return frame;
    endfunction

    // LINK_MIN_PT edge and negative residuals
    function Frame link_minimum(output config_t cfg);
      Frame frame;
      frame = new();
      cfg = make_config(3, 30, 30, 0, 100);
      frame.add_cluster(12, 0, clu(1000, 0, 288));
      frame.add_track(12, 0, trk(99, 0, 288, 256));
      frame.add_track(12, 1, trk(100, 0, 289, 256));
      frame.add_track(12, 2, trk(101, 1, 288, 256));
      frame.add_track(12, 3, trk(0, 0, 288, 256));
      frame.add_cluster(13, 0, clu(50, 0, 352));
      frame.add_track(13, 0, trk(100, 0, 352, 511));
      frame.add_track(13, 1, trk(100, 2, 350, 1));
      frame.add_track(13, 2, trk(65535, 0, 352, 511));
      return frame;
    endfunction

    // Residual equal to the threshold and one above
    function Frame threshold_edge(output config_t cfg);
      Frame frame;
      frame = new();
      cfg = make_config(3, 30, 30, 200, 0);
      frame.add_cluster(2, 0, clu(500, 0, -352));
      frame.add_track(2, 0, trk(300, 0, -352, 256));
      frame.add_cluster(4, 0, clu(501, 0, -224));
      frame.add_track(4, 0, trk(300, 0, -224, 256));
      frame.add_cluster(6, 0, clu(200, 0, -96));
      frame.add_cluster(8, 0, clu(201, 0, 32));
      return frame;
    endfunction

    // Copies whose phi lies far from the home region under a wide phi window, each beating an own
    // cluster of the target region by a small margin, so the high phi bits of every copy slot of
    // regions 0 and 1 decide a link. Each group has its own eta band.
    function Frame far_copies(output config_t cfg);
      Frame frame;
      int   source [8];
      int   target [8];
      int   phi [8];
      frame = new();
      cfg = make_config(3, 20, 400, 0, 0);
      source = '{15, 15, 1, 1, 0, 0, 2, 2};
      target = '{0, 0, 0, 0, 1, 1, 1, 1};
      phi = '{300, 260, -200, -100, 300, -470, -100, -300};
      for (int i = 0; i < 8; i++) begin
        frame.add_cluster(source[i], i / 2 % 2 * 2 + i % 2, clu(900 + 10 * i, -400 + 100 * i, phi[i]));
        frame.add_cluster(target[i], 4 + i % 4, clu(700 + 10 * i, -400 + 100 * i, phi[i] + 10));
        frame.add_track(target[i], i, trk(200 + i, -400 + 100 * i, phi[i], 256));
      end
      return frame;
    endfunction

    // Eight clusters at the lower edge of every region, for counter saturation
    function Frame lower_edge_clusters();
      Frame frame;
      frame = new();
      for (int r = 0; r < region_count; r++) begin
        for (int i = 0; i < 8; i++) frame.add_cluster(r, i, clu(1000 + 8 * r + i, 16 * i, region_low(r) + i));
      end
      return frame;
    endfunction

    // Eight clusters in every region, each a copy candidate on both sides when WIN_PHI is 33 or more.
    // The first two of a region are copied both ways. Each later one counts twice in DROPPED, or once
    // when it finds every own slot taken.
    function Frame both_edge_clusters();
      Frame frame;
      frame = new();
      for (int r = 0; r < region_count; r++) begin
        for (int i = 0; i < 8; i++) frame.add_cluster(r, i, clu(1000 + 8 * r + i, 16 * i, region_low(r) + 31));
      end
      return frame;
    endfunction

    // Largest sums: full-scale tracks on one cluster and its copy
    function Frame large_sums(output config_t cfg);
      Frame frame;
      frame = new();
      cfg = make_config(3, 100, 30, 0, 0);
      frame.add_cluster(12, 0, clu(65535, 0, 258));
      frame.add_cluster(13, 0, clu(65535, 0, 350));
      frame.add_cluster(14, 0, clu(65535, 0, 416));
      for (int i = 0; i < 16; i++) begin
        frame.add_track(12, i, trk(65535, 0, 258 + i % 4, 511));
        frame.add_track(11, i, trk(65535, 0, 250, 511));
        frame.add_track(13, i, trk(4095, 0, 350, 511));
      end
      frame.add_track(14, 0, trk(1, 0, 416, 511));
      return frame;
    endfunction
  endclass

endpackage
