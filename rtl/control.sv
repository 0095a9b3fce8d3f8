// AHB-Lite registers on hclk, with the configuration and counter crossings into the core.
module control
  import punata_met_pkg::*;
(
  // AHB-LITE
  input  logic            hclk,
  input  logic            hresetn,
  input  logic            hsel,
  input  logic [11:0]     haddr,
  input  logic [1:0]      htrans,
  input  logic            hwrite,
  input  logic [2:0]      hsize,
  input  logic [31:0]     hwdata,
  input  logic            hready,
  output logic            hreadyout,
  output logic            hresp,
  output logic [31:0]     hrdata,

  // CORE SIDE
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  output logic            config_loaded,
  output config_t         core_config,

  // COUNTER INCREMENTS, PER LANE WHERE INDEXED
  input  logic [1:0][1:0] count_framing,
  input  logic [1:0][1:0] count_dropped,
  input  logic            count_overrun,
  input  logic            count_weight_missing,
  input  logic            count_weight_unexpected
);

  localparam int COUNTERS = 7;

  // CORE RESET SEEN FROM THE BUS SIDE
  // A core reset can last two clk cycles, less than an hclk period, so the level that crosses follows
  // the reset a cycle late and stays high RESET_HOLD cycles longer than it. Six cycles at 889 ps are
  // 1.3 ns longer than an hclk period, so some hclk edge always samples the level high.
  localparam int RESET_HOLD = 4;

  logic       reset_level_clk;
  logic [2:0] reset_hold_count;
  logic       reset_level;
  logic       core_in_reset;

  clock_gate u_reset_level_gate (
    .clk         (clk),
    .enable      (rst | reset_level),
    .test_enable (scan_en),
    .gated_clk   (reset_level_clk)
  );

  always_ff @(posedge reset_level_clk) begin
    if (rst) begin
      reset_hold_count <= 3'(RESET_HOLD);
    end else if (reset_hold_count != 3'd0) begin
      reset_hold_count <= reset_hold_count - 3'd1;
    end
  end

  always_ff @(posedge reset_level_clk) begin
    reset_level <= rst | (reset_hold_count != 3'd0);
  end

  synchronizer u_core_reset_synchronizer (
    .clk      (hclk),
    .rst      (1'b0),
    .data_in  (reset_level),
    .data_out (core_in_reset)
  );

  // REGISTERS
  config_t     bus_config;
  logic        config_written;
  logic        config_pending;
  logic        core_loaded;
  logic        handshake_enable;
  logic        counter_issue;
  logic [2:0]  counter_index;
  logic        counter_write;
  logic        counter_idle;
  logic        counter_answer;
  logic        counter_error;
  logic [15:0] counter_value;

  ahb_registers u_ahb_registers (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .scan_en          (scan_en),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .hrdata           (hrdata),
    .bus_config       (bus_config),
    .config_written   (config_written),
    .config_pending   (config_pending),
    .handshake_enable (handshake_enable),
    .counter_issue    (counter_issue),
    .counter_index    (counter_index),
    .counter_write    (counter_write),
    .counter_idle     (counter_idle),
    .counter_answer   (counter_answer),
    .counter_error    (counter_error),
    .counter_value    (counter_value),
    .core_in_reset    (core_in_reset),
    .core_loaded      (core_loaded)
  );

  // CONFIGURATION CROSSING
  config_crossing u_config_crossing (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .handshake_enable (handshake_enable),
    .bus_config       (bus_config),
    .config_written   (config_written),
    .config_pending   (config_pending),
    .core_loaded      (core_loaded),
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .config_loaded    (config_loaded),
    .core_config      (core_config)
  );

  // COUNTER CROSSING
  logic [COUNTERS-1:0][15:0] count;
  logic [COUNTERS-1:0]       clear;

  counter_crossing #(
    .COUNTERS (COUNTERS)
  ) u_counter_crossing (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .handshake_enable (handshake_enable),
    .issue            (counter_issue),
    .index            (counter_index),
    .write            (counter_write),
    .idle             (counter_idle),
    .answer           (counter_answer),
    .answer_error     (counter_error),
    .answer_value     (counter_value),
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .count            (count),
    .clear            (clear)
  );

  // EVENT COUNTERS
  // In register order: DROPPED0, FRAMING0, DROPPED1, FRAMING1, OVERRUN, WEIGHT_MISSING, WEIGHT_UNEXPECTED
  logic [COUNTERS-1:0][1:0] increment;

  assign increment[0] = count_dropped[0];
  assign increment[1] = count_framing[0];
  assign increment[2] = count_dropped[1];
  assign increment[3] = count_framing[1];
  assign increment[4] = {1'b0, count_overrun};
  assign increment[5] = {1'b0, count_weight_missing};
  assign increment[6] = {1'b0, count_weight_unexpected};

  event_counters #(
    .COUNTERS (COUNTERS)
  ) u_event_counters (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .increment (increment),
    .clear     (clear),
    .count     (count)
  );

endmodule
