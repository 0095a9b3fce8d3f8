// Neutral scheduler: the fixed neutral windows of each event on the north port, and the weights that return.
module neutral_scheduler
  import punata_met_pkg::*;
#(
  parameter int OWN_SLOTS = 8
) (
  input  logic                                          clk,
  input  logic                                          rst,
  input  logic                                          scan_en,

  // EVENT START
  input  logic                                          process_start,
  input  logic                                          process_start_next,
  input  logic                                          process_parity,
  input  logic [15:0]                                   process_threshold,
  input  logic [11:0]                                   process_tag,

  // NEUTRAL WORDS OF BOTH LANES
  input  logic [1:0][OWN_SLOTS-COPY_SLOTS-1:0][35:0]    early_word,
  input  logic [1:0][COPY_SLOTS-1:0][35:0]              late_own_word,
  input  logic [1:0][COPY_SLOTS-1:0][35:0]              late_held_word,

  // NORTH PORT
  output logic                                          pu_neutral_valid,
  output logic [35:0]                                   pu_neutral_data,
  input  logic                                          pu_weight_valid,
  input  logic [8:0]                                    pu_weight,

  // WEIGHTED NEUTRALS
  output logic                                          neutral_valid,
  output logic                                          neutral_valid_next,
  output logic                                          neutral_parity,
  output logic [15:0]                                   neutral_pt,
  output logic [8:0]                                    neutral_weight,
  output logic [7:0]                                    neutral_index,

  // EVENT CLOSE
  output logic                                          close_request,
  output logic                                          close_request_next,
  output logic                                          close_parity,
  output logic [11:0]                                   close_tag,

  // COUNTER INCREMENTS
  output logic                                          count_weight_missing,
  output logic                                          count_weight_unexpected
);

  localparam int EARLY_SLOTS = OWN_SLOTS - COPY_SLOTS;
  localparam int LATE_SLOTS = COPY_SLOTS;
  localparam int FIRST_WORDS = 2 * EARLY_SLOTS;
  localparam int MIDDLE_WORDS = FIRST_WORDS + 2 * LATE_SLOTS;
  localparam int LAST_WORDS = MIDDLE_WORDS + 2 * LATE_SLOTS;
  localparam int COUNT_W = $clog2(LAST_WORDS + 1);
  localparam int WEIGHT_DELAY = 6;

  // Frame cycles of the schedule
  localparam logic [8:0] START_CYCLE = 9'd129;
  localparam logic [8:0] FIRST_LOAD_CYCLE = 9'd160;
  localparam logic [8:0] MIDDLE_LOAD_CYCLE = 9'd168;
  localparam logic [8:0] HANDOVER_CYCLE = 9'd256;
  localparam logic [8:0] LAST_LOAD_CYCLE = 9'd264;
  localparam logic [8:0] CLOSE_CYCLE = 9'd300;

  // UNIT GATE
  // The timers and the window count stay on the tap, because they run through most of every event,
  // empty or not, and would hold the unit gate open with them.
  logic unit_busy;
  logic unit_clk;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_busy | rst),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // FRONT EVENT STAGE
  // An event sits here from its process_start to frame cycle 256 and then in the back stage until
  // its close request. Events start at least 128 cycles apart, so neither stage ever holds two.
  logic        front_timer_clk;
  logic        front_field_clk;
  logic        front_valid;
  logic [8:0]  front_cycle;
  logic        front_parity;
  logic [15:0] front_threshold;
  logic [11:0] front_tag;
  logic        handover;
  logic        handover_next;

  clock_gate u_front_timer_gate (
    .clk         (clk),
    .enable      (front_valid | process_start | rst),
    .test_enable (scan_en),
    .gated_clk   (front_timer_clk)
  );

  clock_gate u_front_field_gate (
    .clk         (unit_clk),
    .enable      (process_start | rst),
    .test_enable (scan_en),
    .gated_clk   (front_field_clk)
  );

  assign handover = front_valid && front_cycle == HANDOVER_CYCLE;
  assign handover_next = front_valid && front_cycle == HANDOVER_CYCLE - 9'd1;

  always_ff @(posedge front_timer_clk) begin
    if (rst) begin
      front_valid <= 1'b0;
      front_cycle <= '0;
    end else if (process_start) begin
      front_valid <= 1'b1;
      front_cycle <= START_CYCLE + 9'd1;
    end else if (handover) begin
      front_valid <= 1'b0;
    end else begin
      front_cycle <= front_cycle + 9'd1;
    end
  end

  always_ff @(posedge front_field_clk) begin
    front_parity <= process_parity;
    front_threshold <= process_threshold;
    front_tag <= process_tag;
  end

  // BACK EVENT STAGE
  logic        back_timer_clk;
  logic        back_field_clk;
  logic        back_valid;
  logic [8:0]  back_cycle;
  logic        back_parity;
  logic [15:0] back_threshold;
  logic [11:0] back_tag;

  clock_gate u_back_timer_gate (
    .clk         (clk),
    .enable      (back_valid | handover | rst),
    .test_enable (scan_en),
    .gated_clk   (back_timer_clk)
  );

  clock_gate u_back_field_gate (
    .clk         (unit_clk),
    .enable      (handover | rst),
    .test_enable (scan_en),
    .gated_clk   (back_field_clk)
  );

  assign close_request = back_valid && back_cycle == CLOSE_CYCLE;
  assign close_request_next = back_valid && back_cycle == CLOSE_CYCLE - 9'd1;
  assign close_parity = back_parity;
  assign close_tag = back_tag;

  always_ff @(posedge back_timer_clk) begin
    if (rst) begin
      back_valid <= 1'b0;
      back_cycle <= '0;
    end else if (handover) begin
      back_valid <= 1'b1;
      back_cycle <= HANDOVER_CYCLE + 9'd1;
    end else if (close_request) begin
      back_valid <= 1'b0;
    end else begin
      back_cycle <= back_cycle + 9'd1;
    end
  end

  always_ff @(posedge back_field_clk) begin
    back_parity <= front_parity;
    back_threshold <= front_threshold;
    back_tag <= front_tag;
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(process_start && front_valid));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(handover && back_valid));

  // WINDOW LOADS
  // Windows 1 to 6 load in frame cycles 168 to 248, which are all 8 modulo 16.
  logic load_first;
  logic load_middle;
  logic load_last;
  logic load_first_next;
  logic load_middle_next;
  logic load_last_next;
  logic window_load;
  logic window_load_next;

  assign load_first_next = front_valid && front_cycle == FIRST_LOAD_CYCLE - 9'd1;
  assign load_middle_next = front_valid && front_cycle[3:0] == 4'd7 && front_cycle >= MIDDLE_LOAD_CYCLE - 9'd1 && front_cycle <= LAST_LOAD_CYCLE - 9'd17;
  assign load_last_next = back_valid && back_cycle == LAST_LOAD_CYCLE - 9'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_first <= 1'b0;
      load_middle <= 1'b0;
      load_last <= 1'b0;
    end else begin
      load_first <= load_first_next;
      load_middle <= load_middle_next;
      load_last <= load_last_next;
    end
  end

  assign window_load = load_first | load_middle | load_last;
  assign window_load_next = load_first_next | load_middle_next | load_last_next;

  // WINDOW CONTENTS
  // Window k holds the early words of pair k, then the late words of regions 2k-1 and 2k. The last
  // window puts the late words of regions 15 and 0 ahead of that.
  logic [MIDDLE_WORDS-1:0][35:0] middle_words;
  logic [LAST_WORDS-1:0][35:0]   last_words;

  assign middle_words = {late_own_word[0], late_held_word[1], early_word[1], early_word[0]};
  assign last_words = {middle_words, late_held_word[0], late_own_word[1]};

  // WINDOW EVENT
  logic        window_clk;
  logic        window_parity;
  logic [15:0] window_threshold;

  clock_gate u_window_gate (
    .clk         (unit_clk),
    .enable      (window_load | rst),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (load_last) begin
      window_parity <= back_parity;
      window_threshold <= back_threshold;
    end else begin
      window_parity <= front_parity;
      window_threshold <= front_threshold;
    end
  end

  // PARK BUFFER
  // A word of the window is live while its residual is nonzero and the window still has to send
  // it. Only live words are needed, so a word register is clocked at a load and when a live word
  // moves into it. A dead word can stay behind with stale fields, and it is never sent.
  logic                        count_clk;
  logic                        live_clk;
  logic [COUNT_W-1:0]          window_remaining;
  logic [LAST_WORDS-1:0][35:0] park_word;
  logic [LAST_WORDS-1:0]       park_live;
  logic [LAST_WORDS-1:0][35:0] load_words;
  logic [COUNT_W-1:0]          load_count;
  logic [LAST_WORDS-1:0]       load_live;

  assign load_words = load_last ? last_words : (LAST_WORDS * 36)'(middle_words);
  assign load_count = load_last ? COUNT_W'(LAST_WORDS) : (load_middle ? COUNT_W'(MIDDLE_WORDS) : COUNT_W'(FIRST_WORDS));

  always_comb begin
    for (int word = 0; word < LAST_WORDS; word++) begin
      load_live[word] = (load_words[word][15:0] != 16'd0) && (COUNT_W'(word) < load_count);
    end
  end

  // The count gate is open only while a window is sent or loaded, so the count never passes below zero.
  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (window_load | (window_remaining != '0) | rst),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      window_remaining <= '0;
    end else if (window_load) begin
      window_remaining <= load_count;
    end else begin
      window_remaining <= window_remaining - COUNT_W'(1);
    end
  end

  clock_gate u_live_gate (
    .clk         (unit_clk),
    .enable      (window_load | (|park_live) | rst),
    .test_enable (scan_en),
    .gated_clk   (live_clk)
  );

  always_ff @(posedge live_clk) begin
    if (rst) begin
      park_live <= '0;
    end else if (window_load) begin
      park_live <= load_live;
    end else begin
      park_live <= {1'b0, park_live[LAST_WORDS-1:1]};
    end
  end

  for (genvar word = 0; word < LAST_WORDS; word++) begin : g_park
    logic        park_clk;
    logic        shift_in;
    logic [35:0] shift_word;
    logic [35:0] value;

    if (word == LAST_WORDS - 1) begin : g_top
      assign shift_in = 1'b0;
      assign shift_word = 36'd0;
    end else begin : g_below
      assign shift_in = park_live[word + 1];
      assign shift_word = park_word[word + 1];
    end

    clock_gate u_park_gate (
      .clk         (unit_clk),
      .enable      (window_load | shift_in | rst),
      .test_enable (scan_en),
      .gated_clk   (park_clk)
    );

    always_ff @(posedge park_clk) begin
      if (window_load) begin
        value <= load_words[word];
      end else begin
        value <= shift_word;
      end
    end

    assign park_word[word] = value;
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) (window_remaining != '0) || (park_live == '0));

  // Back-to-back events tile the port, so a window loads only as the previous one sends its last word.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !window_load || window_remaining <= COUNT_W'(1));

  // NEUTRAL PORT
  logic                  head_due;
  logic [WEIGHT_DELAY:0] line_valid;

  assign head_due = window_remaining != '0 && park_live[0] && park_word[0][15:0] > window_threshold;

  // The data register loads a due word and clears in the cycle after it. The first stage of the
  // delay line stands in for the valid register, which drives only its pin.
  logic neutral_port_clk;

  clock_gate u_neutral_port_gate (
    .clk         (clk),
    .enable      (head_due | line_valid[0] | rst),
    .test_enable (scan_en),
    .gated_clk   (neutral_port_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      pu_neutral_valid <= 1'b0;
    end else begin
      pu_neutral_valid <= head_due;
    end
  end

  always_ff @(posedge neutral_port_clk) begin
    if (rst) begin
      pu_neutral_data <= '0;
    end else begin
      pu_neutral_data <= head_due ? park_word[0] : 36'd0;
    end
  end

  // DELAY LINE TO THE WEIGHTS
  // The line starts beside the port register rather than behind it, so that the port register drives
  // only its pin. Stage s holds a neutral s cycles after it was sent.
  logic [WEIGHT_DELAY:0]       line_parity;
  logic [WEIGHT_DELAY:0][15:0] line_pt;
  logic [WEIGHT_DELAY:0][7:0]  line_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[WEIGHT_DELAY-1:0], head_due};
    end
  end

  for (genvar stage = 0; stage <= WEIGHT_DELAY; stage++) begin : g_line
    logic        stage_clk;
    logic        entry_valid;
    logic        entry_parity;
    logic [15:0] entry_pt;
    logic [7:0]  entry_index;
    logic        parity;
    logic [15:0] pt;
    logic [7:0]  index;

    if (stage == 0) begin : g_head
      assign entry_valid = head_due;
      assign entry_parity = window_parity;
      assign entry_pt = park_word[0][15:0];
      assign entry_index = park_word[0][35:28];
    end else begin : g_previous
      assign entry_valid = line_valid[stage-1];
      assign entry_parity = line_parity[stage-1];
      assign entry_pt = line_pt[stage-1];
      assign entry_index = line_index[stage-1];
    end

    clock_gate u_stage_gate (
      .clk         (unit_clk),
      .enable      (entry_valid | rst),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      parity <= entry_parity;
      pt <= entry_pt;
      index <= entry_index;
    end

    assign line_parity[stage] = parity;
    assign line_pt[stage] = pt;
    assign line_index[stage] = index;
  end

  // WEIGHT PORT
  logic       weight_port_valid;
  logic [8:0] weight_port;

  // The weight loads only in the cycle that a neutral falls due, when it is the one read. The gate
  // takes its enable from the delay line rather than the valid pin, so that the pin's short budget
  // gains no path.
  logic weight_port_clk;

  clock_gate u_weight_port_gate (
    .clk         (clk),
    .enable      (line_valid[WEIGHT_DELAY] | rst),
    .test_enable (scan_en),
    .gated_clk   (weight_port_clk)
  );

  always_ff @(posedge clk) begin
    weight_port_valid <= pu_weight_valid;
  end

  always_ff @(posedge weight_port_clk) begin
    weight_port <= pu_weight;
  end

  // NEUTRAL DUE WITH THE WEIGHT
  logic        due_clk;
  logic        due;
  logic        due_parity;
  logic [15:0] due_pt;
  logic [7:0]  due_index;
  logic        weight_in_reset;   // the weight pins were sampled during reset

  clock_gate u_due_gate (
    .clk         (unit_clk),
    .enable      (line_valid[WEIGHT_DELAY] | rst),
    .test_enable (scan_en),
    .gated_clk   (due_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      due <= 1'b0;
    end else begin
      due <= line_valid[WEIGHT_DELAY];
    end
  end

  always_ff @(posedge due_clk) begin
    due_parity <= line_parity[WEIGHT_DELAY];
    due_pt <= line_pt[WEIGHT_DELAY];
    due_index <= line_index[WEIGHT_DELAY];
  end

  always_ff @(posedge clk) begin
    weight_in_reset <= rst;
  end

  // A neutral without its weight takes weight 0, so it adds nothing and is not passed on. The weight
  // is masked by its own valid alone, which keeps the multiplier quiet while the pins change and
  // keeps the due flag off its path.
  assign neutral_valid = due && weight_port_valid;
  assign neutral_valid_next = line_valid[WEIGHT_DELAY];
  assign neutral_parity = due_parity;
  assign neutral_pt = due_pt;
  assign neutral_weight = weight_port_valid ? weight_port : 9'd0;
  assign neutral_index = due_index;

  // UNIT BUSY
  // A word register opens at a window load and while live words shift down, and the delay line while
  // it holds a neutral. The event's threshold is left out.
  logic busy_next;

  assign busy_next = process_start_next | handover_next | window_load_next
                   | (window_load & (|load_live)) | (|park_live[LAST_WORDS-1:1])
                   | head_due | (|line_valid[WEIGHT_DELAY-1:0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      unit_busy <= 1'b0;
    end else begin
      unit_busy <= busy_next;
    end
  end

  // COUNTER INCREMENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      count_weight_missing <= 1'b0;
      count_weight_unexpected <= 1'b0;
    end else begin
      count_weight_missing <= due && !weight_port_valid;
      count_weight_unexpected <= weight_port_valid && !due && !weight_in_reset;
    end
  end

endmodule
