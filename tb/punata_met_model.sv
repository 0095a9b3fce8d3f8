package punata_met_model;

  // FRAME GEOMETRY
  localparam int REGIONS        = 16;
  localparam int BLOCK_CYCLES   = 16;
  localparam int CLUSTER_CYCLES = 8;
  localparam int FRAME_CYCLES   = 128;
  localparam int LAST_SLOT      = 127;
  localparam int NEUTRAL_FIRST  = 162;
  localparam int NEUTRAL_SPAN   = 128;
  localparam int MET_OFFSET     = 303;
  localparam int LATENCY        = MET_OFFSET - LAST_SLOT;
  localparam int MAX_SLOTS      = 12;
  localparam int WEIGHT_DELAY   = 6;

  // REGISTER MAP
  localparam bit [11:0] ADDR_ID                = 12'h000;
  localparam bit [11:0] ADDR_CTRL              = 12'h004;
  localparam bit [11:0] ADDR_WINDOW            = 12'h008;
  localparam bit [11:0] ADDR_THRESHOLD         = 12'h00C;
  localparam bit [11:0] ADDR_LINK_MIN_PT       = 12'h010;
  localparam bit [11:0] ADDR_STATUS            = 12'h014;
  localparam bit [11:0] ADDR_DROPPED0          = 12'h020;
  localparam bit [11:0] ADDR_FRAMING0          = 12'h024;
  localparam bit [11:0] ADDR_DROPPED1          = 12'h028;
  localparam bit [11:0] ADDR_FRAMING1          = 12'h02C;
  localparam bit [11:0] ADDR_OVERRUN           = 12'h030;
  localparam bit [11:0] ADDR_WEIGHT_MISSING    = 12'h034;
  localparam bit [11:0] ADDR_WEIGHT_UNEXPECTED = 12'h038;
  localparam bit [31:0] ID_VALUE               = 32'h504D_0003;

  // COUNTER INDICES
  localparam int COUNT_DROPPED0          = 0;
  localparam int COUNT_FRAMING0          = 1;
  localparam int COUNT_DROPPED1          = 2;
  localparam int COUNT_FRAMING1          = 3;
  localparam int COUNT_OVERRUN           = 4;
  localparam int COUNT_WEIGHT_MISSING    = 5;
  localparam int COUNT_WEIGHT_UNEXPECTED = 6;
  localparam int COUNTERS                = 7;

  // COUNTER TIMING
  // Cycle 1 of a counter request ends at the first clk edge after the hclk edge that raises it.
  localparam int READ_CYCLE  = 2;   // a read returns the count at the end of this cycle
  localparam int CLEAR_CYCLE = 4;   // a clear leaves this cycle's increment in the counter

  // WORD MASKS
  localparam bit [63:0] TRACK_BITS   = 64'h0000_1FFF_FFFF_FFFF;
  localparam bit [63:0] CLUSTER_BITS = 64'h0000_000F_FFFF_FFFF;

  typedef struct packed {
    bit [1:0]  lanes;
    bit [8:0]  win_eta;
    bit [8:0]  win_phi;
    bit [15:0] threshold;
    bit [15:0] link_min_pt;
  } config_t;

  function automatic config_t default_config();
    config_t cfg;
    cfg.lanes       = 2'b11;
    cfg.win_eta     = 9'd32;
    cfg.win_phi     = 9'd32;
    cfg.threshold   = 16'd0;
    cfg.link_min_pt = 16'd0;
    return cfg;
  endfunction

  function automatic config_t make_config(int lanes, int win_eta, int win_phi, int threshold, int link_min_pt);
    config_t cfg;
    cfg.lanes       = lanes[1:0];
    cfg.win_eta     = win_eta[8:0];
    cfg.win_phi     = win_phi[8:0];
    cfg.threshold   = threshold[15:0];
    cfg.link_min_pt = link_min_pt[15:0];
    return cfg;
  endfunction

  function automatic string config_text(config_t cfg);
    return $sformatf("lanes=%b win_eta=%0d win_phi=%0d threshold=%0d link_min_pt=%0d",
                     cfg.lanes, cfg.win_eta, cfg.win_phi, cfg.threshold, cfg.link_min_pt);
  endfunction

  function automatic string counter_name(int index);
    case (index)
      COUNT_DROPPED0:          return "DROPPED0";
      COUNT_FRAMING0:          return "FRAMING0";
      COUNT_DROPPED1:          return "DROPPED1";
      COUNT_FRAMING1:          return "FRAMING1";
      COUNT_OVERRUN:           return "OVERRUN";
      COUNT_WEIGHT_MISSING:    return "WEIGHT_MISSING";
      default:                 return "WEIGHT_UNEXPECTED";
    endcase
  endfunction

  // Cycles from an event at the ports to the increment that it makes
  function automatic int counter_latency(int index);
    case (index)
      COUNT_DROPPED0, COUNT_DROPPED1: return 3;
      COUNT_FRAMING0, COUNT_FRAMING1: return 2;
      COUNT_OVERRUN:                  return 1;
      COUNT_WEIGHT_MISSING:           return 8;
      default:                        return 2;
    endcase
  endfunction

  // OVERRUN, WEIGHT_MISSING and WEIGHT_UNEXPECTED have at most one event in a cycle
  function automatic int counter_step_max(int index);
    return (index >= COUNT_OVERRUN) ? 1 : 2;
  endfunction

  function automatic bit [11:0] counter_address(int index);
    return ADDR_DROPPED0 + 12'(4 * index);
  endfunction

  // HASHING AND RANDOM NUMBERS
  function automatic longint unsigned mix64(longint unsigned value);
    longint unsigned z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  class Rng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = mix64(seed ^ 64'h5055_4E41_5441_4D45);
    endfunction

    function int unsigned next();
      longint unsigned value;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      value = mix64(state);
      return value[63:32];
    endfunction

    function longint unsigned next64();
      longint unsigned high;
      longint unsigned low;
      high = next();
      low  = next();
      return (high << 32) | low;
    endfunction

    // Uniform in lo..hi inclusive.
    function int range(int lo, int hi);
      int unsigned span;
      span = hi - lo + 1;
      return lo + int'(next() % span);
    endfunction

    function bit chance(int per_mille);
      return (next() % 1000) < per_mille;
    endfunction
  endclass

  // Loop bounds held in variables, so that simulators do not unroll the loops
  int region_count  = REGIONS;
  int block_count   = BLOCK_CYCLES;
  int span_count    = NEUTRAL_SPAN;
  int slot_count    = MAX_SLOTS;
  int counter_count = COUNTERS;

  // COSINE AND SINE TABLE
  int cos_table [256];
  int sin_table [256];

  function automatic int round_away(real value);
    real magnitude;
    magnitude = (value < 0.0) ? -value : value;
    magnitude = $floor(magnitude + 0.5);
    return (value < 0.0) ? -$rtoi(magnitude) : $rtoi(magnitude);
  endfunction

  function automatic void build_tables();
    real angle;
    for (int i = 0; i < 256; i++) begin
      angle = 2.0 * 3.14159265358979323846 * i / 256.0;
      cos_table[i] = round_away(2047.0 * $cos(angle));
      sin_table[i] = round_away(2047.0 * $sin(angle));
    end
  endfunction

  // Returns an empty string when the known entries are right.
  function automatic string check_tables();
    if (cos_table[0] != 2047 || sin_table[0] != 0)
      return $sformatf("table entry 0 is %0d %0d", cos_table[0], sin_table[0]);
    if (cos_table[64] != 0 || sin_table[64] != 2047)
      return $sformatf("table entry 64 is %0d %0d", cos_table[64], sin_table[64]);
    if (cos_table[32] != 1447 || sin_table[32] != 1447)
      return $sformatf("table entry 32 is %0d %0d", cos_table[32], sin_table[32]);
    if (cos_table[128] != -2047 || sin_table[192] != -2047)
      return $sformatf("table entries 128 and 192 are %0d %0d", cos_table[128], sin_table[192]);
    if (cos_table[138] != -1986 || sin_table[138] != -497)
      return $sformatf("table entry 138 is %0d %0d", cos_table[138], sin_table[138]);
    return "";
  endfunction

  // WORDS
  function automatic bit [63:0] track_word(int pt, int eta, int phi, int weight, bit [63:0] noise);
    bit [63:0] word;
    word        = noise & ~TRACK_BITS;
    word[15:0]  = pt[15:0];
    word[25:16] = eta[9:0];
    word[35:26] = phi[9:0];
    word[44:36] = weight[8:0];
    return word;
  endfunction

  function automatic bit [63:0] cluster_word(int et, int eta, int phi, bit [63:0] noise);
    bit [63:0] word;
    word        = noise & ~CLUSTER_BITS;
    word[15:0]  = et[15:0];
    word[25:16] = eta[9:0];
    word[35:26] = phi[9:0];
    return word;
  endfunction

  function automatic int word_pt(bit [63:0] word);
    return int'(word[15:0]);
  endfunction

  function automatic int word_eta(bit [63:0] word);
    return int'($signed(word[25:16]));
  endfunction

  function automatic int word_phi(bit [63:0] word);
    return int'($signed(word[35:26]));
  endfunction

  function automatic int word_weight(bit [63:0] word);
    return int'(word[44:36]);
  endfunction

  function automatic string neutral_text(bit [35:0] word);
    return $sformatf("%h (pt %0d eta %0d phi %0d)", word, word[15:0],
                     $signed(word[25:16]), $signed(word[35:26]));
  endfunction

  // Lowest phi code of a region.
  function automatic int region_low(int region);
    return -512 + 64 * region;
  endfunction

  // Wraps a phi value into the signed 10-bit range.
  function automatic int wrap_phi(int phi);
    int code;
    code = phi & 1023;
    return (code >= 512) ? code - 1024 : code;
  endfunction

  function automatic int clamp_eta(int eta);
    if (eta > 511) return 511;
    if (eta < -512) return -512;
    return eta;
  endfunction

  // FRAME CONTENTS
  class Frame;
    bit [11:0] tag;
    bit        trk_valid [REGIONS][BLOCK_CYCLES];
    bit [63:0] trk_word  [REGIONS][BLOCK_CYCLES];
    bit        clu_valid [REGIONS][BLOCK_CYCLES];
    bit [63:0] clu_word  [REGIONS][BLOCK_CYCLES];

    function new();
      clear();
    endfunction

    function void clear();
      tag = '0;
      for (int r = 0; r < region_count; r++) begin
        for (int c = 0; c < block_count; c++) begin
          trk_valid[r][c] = 1'b0;
          trk_word[r][c]  = '0;
          clu_valid[r][c] = 1'b0;
          clu_word[r][c]  = '0;
        end
      end
    endfunction

    function void add_track(int region, int offset, bit [63:0] word);
      trk_valid[region][offset] = 1'b1;
      trk_word[region][offset]  = word;
    endfunction

    function void add_cluster(int region, int offset, bit [63:0] word);
      clu_valid[region][offset] = 1'b1;
      clu_word[region][offset]  = word;
    endfunction

    function int count_tracks(int region);
      int count = 0;
      for (int c = 0; c < block_count; c++) count += trk_valid[region][c];
      return count;
    endfunction

    function int count_clusters(int region);
      int count = 0;
      for (int c = 0; c < block_count; c++) count += clu_valid[region][c];
      return count;
    endfunction

    // Frame cycle of a region's word slot.
    static function int frame_cycle(int region, int offset);
      return BLOCK_CYCLES * (region / 2) + offset;
    endfunction
  endclass

  // EXPECTED RESULT OF ONE EVENT
  class Outcome;
    config_t   cfg;
    bit        neutral_valid  [NEUTRAL_SPAN];
    bit [35:0] neutral_word   [NEUTRAL_SPAN];
    bit        neutral_dropped [NEUTRAL_SPAN];
    int        neutral_region [NEUTRAL_SPAN];
    int        neutral_slot   [NEUTRAL_SPAN];
    bit [31:0] met_x;
    bit [31:0] met_y;
    bit [31:0] met_sum;
    int        counts [COUNTERS];
    int        drop_count    [2][FRAME_CYCLES];   // DROPPED counts by the frame cycle of their cluster word
    int        framing_count [2][FRAME_CYCLES];   // FRAMING counts of late cluster words
    int        neutrals;
    int        links;
    int        copy_links;
    int        ties;
    int        copies;

    function new();
      for (int i = 0; i < span_count; i++) begin
        neutral_valid[i]   = 1'b0;
        neutral_word[i]    = '0;
        neutral_dropped[i] = 1'b0;
        neutral_region[i]  = -1;
        neutral_slot[i]    = -1;
      end
      for (int i = 0; i < counter_count; i++) counts[i] = 0;
      for (int lane = 0; lane < 2; lane++) begin
        for (int i = 0; i < FRAME_CYCLES; i++) begin
          drop_count[lane][i]    = 0;
          framing_count[lane][i] = 0;
        end
      end
      met_x = '0;
      met_y = '0;
      met_sum = '0;
      neutrals = 0;
      links = 0;
      copy_links = 0;
      ties = 0;
      copies = 0;
    endfunction

    function bit same_outputs(Outcome other);
      if (met_x != other.met_x || met_y != other.met_y || met_sum != other.met_sum) return 1'b0;
      for (int i = 0; i < span_count; i++) begin
        if (neutral_valid[i] != other.neutral_valid[i]) return 1'b0;
        if (neutral_valid[i] && neutral_word[i] != other.neutral_word[i]) return 1'b0;
      end
      for (int i = 0; i < counter_count; i++) begin
        if (counts[i] != other.counts[i]) return 1'b0;
      end
      return 1'b1;
    endfunction
  endclass

  // REFERENCE MODEL
  class Model;
    int          own_slots;
    int unsigned weight_seed;
    int          drop_per_mille;
    int          fixed_weight;     // below zero: weights come from the hash
    int          schedule_region [NEUTRAL_SPAN];
    int          schedule_slot   [NEUTRAL_SPAN];

    function new(int own_slots, int unsigned weight_seed);
      this.own_slots      = own_slots;
      this.weight_seed    = weight_seed;
      this.drop_per_mille = 0;
      this.fixed_weight   = -1;
      build_schedule();
    endfunction

    // NEUTRAL SCHEDULE
    local function void place(ref int position, input int region, input int first_slot, input int count);
      for (int s = first_slot; s < first_slot + count; s++) begin
        schedule_region[position] = region;
        schedule_slot[position]   = s;
        position++;
      end
    endfunction

    function void build_schedule();
      int early;
      int position;
      early = own_slots - 4;
      for (int i = 0; i < span_count; i++) begin
        schedule_region[i] = -1;
        schedule_slot[i]   = -1;
      end

      position = 0;
      place(position, 0, 0, early);
      place(position, 1, 0, early);

      for (int k = 1; k <= 6; k++) begin
        position = 154 + 16 * k - NEUTRAL_FIRST;
        place(position, 2 * k, 0, early);
        place(position, 2 * k + 1, 0, early);
        place(position, 2 * k - 1, early, 4);
        place(position, 2 * k, early, 4);
      end

      position = 266 - NEUTRAL_FIRST;
      place(position, 15, early, 4);
      place(position, 0, early, 4);
      place(position, 14, 0, early);
      place(position, 15, 0, early);
      place(position, 13, early, 4);
      place(position, 14, early, 4);
    endfunction

    // PILEUP STAGE
    function bit [8:0] weight_of(bit [35:0] word);
      longint unsigned hash;
      if (fixed_weight >= 0) return fixed_weight[8:0];
      hash = mix64({28'd0, word} ^ {weight_seed, 32'h57E1_6470});
      return hash[8:0];
    endfunction

    function bit weight_dropped(bit [35:0] word);
      longint unsigned hash;
      if (drop_per_mille <= 0) return 1'b0;
      hash = mix64({28'd0, word} ^ {weight_seed, 32'hD409_9ED0});
      return (hash[31:0] % 1000) < drop_per_mille;
    endfunction

    // PROJECTION
    static function void project(int pt, int weight, int phi, ref bit [31:0] x, ref bit [31:0] y, ref bit [31:0] sum);
      int pw;
      int index;
      int px;
      int py;
      pw    = (pt * weight) >> 8;
      index = (phi & 1023) >> 2;
      px    = (pw * cos_table[index]) >>> 11;
      py    = (pw * sin_table[index]) >>> 11;
      x     = x + px;
      y     = y + py;
      sum   = sum + pw;
    endfunction

    // EVENT
    function Outcome evaluate(Frame frame, config_t cfg);
      Outcome    out;
      bit        filled      [REGIONS][MAX_SLOTS];
      bit [63:0] slot_word   [REGIONS][MAX_SLOTS];
      int        home_region [REGIONS][MAX_SLOTS];
      int        home_slot   [REGIONS][MAX_SLOTS];
      longint    credit      [REGIONS][MAX_SLOTS];
      int        position_of [REGIONS][MAX_SLOTS];

      out = new();
      out.cfg = cfg;

      for (int r = 0; r < region_count; r++) begin
        for (int s = 0; s < slot_count; s++) begin
          filled[r][s]      = 1'b0;
          slot_word[r][s]   = '0;
          home_region[r][s] = -1;
          home_slot[r][s]   = -1;
          credit[r][s]      = 0;
          position_of[r][s] = -1;
        end
      end
      for (int i = 0; i < span_count; i++) begin
        if (schedule_region[i] >= 0) position_of[schedule_region[i]][schedule_slot[i]] = i;
      end

      // Cluster storage and copies
      for (int r = 0; r < region_count; r++) begin
        int lane;
        int low_edge;
        int high_edge;
        int up;
        int down;
        int stored;
        int lower_copies;
        int upper_copies;

        lane = r % 2;
        if (!cfg.lanes[lane]) continue;
        low_edge     = region_low(r);
        high_edge    = low_edge + 63;
        up           = 0;
        down         = own_slots - 1;
        stored       = 0;
        lower_copies = 0;
        upper_copies = 0;

        for (int c = 0; c < block_count; c++) begin
          int  phi;
          int  slot;
          int  target;
          bit  lower_candidate;
          bit  upper_candidate;
          bit  copy_lower;
          bit  copy_upper;

          if (!frame.clu_valid[r][c]) continue;
          if (c >= CLUSTER_CYCLES) begin
            out.counts[lane == 0 ? COUNT_FRAMING0 : COUNT_FRAMING1]++;
            out.framing_count[lane][Frame::frame_cycle(r, c)]++;
            continue;
          end

          phi = word_phi(frame.clu_word[r][c]);
          lower_candidate = ((phi - low_edge) & 1023) < cfg.win_phi;
          upper_candidate = ((high_edge - phi) & 1023) < cfg.win_phi;

          if (stored == own_slots) begin
            out.counts[lane == 0 ? COUNT_DROPPED0 : COUNT_DROPPED1]++;
            out.drop_count[lane][Frame::frame_cycle(r, c)]++;
            continue;
          end

          copy_lower = lower_candidate && lower_copies < 2;
          copy_upper = upper_candidate && upper_copies < 2;
          if (lower_candidate && !copy_lower) begin
            out.counts[lane == 0 ? COUNT_DROPPED0 : COUNT_DROPPED1]++;
            out.drop_count[lane][Frame::frame_cycle(r, c)]++;
          end
          if (upper_candidate && !copy_upper) begin
            out.counts[lane == 0 ? COUNT_DROPPED0 : COUNT_DROPPED1]++;
            out.drop_count[lane][Frame::frame_cycle(r, c)]++;
          end

          if (copy_lower || copy_upper) begin
            slot = down;
            down--;
          end else begin
            slot = up;
            up++;
          end
          stored++;

          filled[r][slot]      = 1'b1;
          slot_word[r][slot]   = frame.clu_word[r][c];
          home_region[r][slot] = r;
          home_slot[r][slot]   = slot;

          if (copy_lower) begin
            target = (r + REGIONS - 1) % REGIONS;
            filled[target][own_slots + 2 + lower_copies]      = 1'b1;
            slot_word[target][own_slots + 2 + lower_copies]   = frame.clu_word[r][c];
            home_region[target][own_slots + 2 + lower_copies] = r;
            home_slot[target][own_slots + 2 + lower_copies]   = slot;
            lower_copies++;
            out.copies++;
          end
          if (copy_upper) begin
            target = (r + 1) % REGIONS;
            filled[target][own_slots + upper_copies]      = 1'b1;
            slot_word[target][own_slots + upper_copies]   = frame.clu_word[r][c];
            home_region[target][own_slots + upper_copies] = r;
            home_slot[target][own_slots + upper_copies]   = slot;
            upper_copies++;
            out.copies++;
          end
        end
      end

      // Linking and charged sums
      for (int r = 0; r < region_count; r++) begin
        if (!cfg.lanes[r % 2]) continue;
        for (int c = 0; c < block_count; c++) begin
          bit [63:0] track;
          int pt;
          int eta;
          int phi;
          int best;
          int best_metric;
          int best_count;

          if (!frame.trk_valid[r][c]) continue;
          track = frame.trk_word[r][c];
          pt    = word_pt(track);
          eta   = word_eta(track);
          phi   = word_phi(track);
          project(pt, word_weight(track), phi, out.met_x, out.met_y, out.met_sum);
          if (pt < cfg.link_min_pt) continue;

          best        = -1;
          best_metric = 0;
          best_count  = 0;
          for (int s = 0; s < own_slots + 4; s++) begin
            int d_eta;
            int d_phi;
            int metric;
            if (!filled[r][s]) continue;
            d_eta = eta - word_eta(slot_word[r][s]);
            if (d_eta < 0) d_eta = -d_eta;
            d_phi = (phi - word_phi(slot_word[r][s])) & 1023;
            if (d_phi >= 512) d_phi = 1024 - d_phi;
            if (d_eta > cfg.win_eta || d_phi > cfg.win_phi) continue;
            metric = d_eta + d_phi;
            if (best < 0 || metric < best_metric) begin
              best        = s;
              best_metric = metric;
              best_count  = 1;
            end else if (metric == best_metric) begin
              best_count++;
            end
          end
          if (best >= 0) begin
            credit[home_region[r][best]][home_slot[r][best]] += pt;
            out.links++;
            if (best >= own_slots) out.copy_links++;
            if (best_count > 1) out.ties++;
          end
        end
      end

      // Residuals, neutrals and weights
      for (int r = 0; r < region_count; r++) begin
        for (int s = 0; s < own_slots; s++) begin
          longint residual;
          int     position;
          if (!filled[r][s]) continue;
          residual = longint'(word_pt(slot_word[r][s])) - credit[r][s];
          if (residual <= longint'(cfg.threshold)) continue;
          position = position_of[r][s];
          out.neutral_valid[position]  = 1'b1;
          out.neutral_word[position]   = {slot_word[r][s][35:16], 16'(residual)};
          out.neutral_region[position] = r;
          out.neutral_slot[position]   = s;
          out.neutrals++;
        end
      end

      for (int i = 0; i < span_count; i++) begin
        int weight;
        if (!out.neutral_valid[i]) continue;
        if (weight_dropped(out.neutral_word[i])) begin
          out.neutral_dropped[i] = 1'b1;
          out.counts[COUNT_WEIGHT_MISSING]++;
          weight = 0;
        end else begin
          weight = weight_of(out.neutral_word[i]);
        end
        project(out.neutral_word[i][15:0], weight, word_phi({28'd0, out.neutral_word[i]}),
                out.met_x, out.met_y, out.met_sum);
      end

      return out;
    endfunction
  endclass

endpackage
