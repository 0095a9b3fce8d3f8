// Frame acceptance, the frame cycle count and the hand-over of each event to processing.
module frame_control
  import punata_met_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // WEST PORT
  input  logic        in_start,
  input  logic [11:0] in_tag,

  // CONFIGURATION FROM THE CROSSING
  input  logic        config_loaded,
  input  config_t     core_config,

  // INGEST
  output logic        ingest_valid,
  output logic [6:0]  ingest_cycle,
  output logic        ingest_parity,
  output config_t     ingest_config,

  // PROCESSING
  output logic        process_start,
  output logic        process_start_next,
  output logic        process_parity,
  output config_t     process_config,
  output logic [11:0] process_tag,

  output logic        count_overrun
);

  // PORT REGISTERS
  logic        start_register;
  logic [11:0] tag_register;
  logic        tag_clk;

  clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (in_start | rst),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge clk) begin
    start_register <= in_start;
  end

  always_ff @(posedge tag_clk) begin
    tag_register <= in_tag;
  end

  // ACCEPTANCE
  // The pin was sampled one cycle earlier, so the core must have been out of reset in that
  // cycle as well as in this one.
  logic reset_delayed;
  logic active;
  logic accept;

  always_ff @(posedge clk) begin
    reset_delayed <= rst;
  end

  assign accept = start_register & config_loaded & ~active & ~rst & ~reset_delayed;
  assign count_overrun = start_register & ~accept & ~rst & ~reset_delayed;

  // FRAME CYCLE COUNT
  logic [6:0] frame_cycle;
  logic       frame_end;
  logic       frame_parity;

  assign frame_end = active & (frame_cycle == 7'd127);

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      frame_cycle <= '0;
    end else if (accept) begin
      active <= 1'b1;
      frame_cycle <= 7'd1;
    end else if (active) begin
      active <= ~frame_end;
      frame_cycle <= frame_cycle + 7'd1;
    end
  end

  // Reset to one, so that the first frame after a reset takes bank parity zero
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_parity <= 1'b1;
    end else if (accept) begin
      frame_parity <= ~frame_parity;
    end
  end

  // FRAME SET AND TAG
  config_t     frame_config;
  logic [11:0] frame_tag;
  logic        frame_clk;

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (accept | rst),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (rst) begin
      frame_config <= CONFIG_RESET;
      frame_tag <= '0;
    end else begin
      frame_config <= core_config;
      frame_tag <= tag_register;
    end
  end

  // INGEST
  assign ingest_valid = accept | active;
  assign ingest_cycle = active ? frame_cycle : 7'd0;
  assign ingest_parity = active ? frame_parity : ~frame_parity;
  assign ingest_config = active ? frame_config : core_config;

  // PROCESSING
  // The finished frame's set and tag are held until the next frame ends, because the next
  // frame may already have been accepted when process_start is high.
  always_ff @(posedge clk) begin
    if (rst) begin
      process_start <= 1'b0;
    end else begin
      process_start <= frame_end;
    end
  end

  assign process_start_next = frame_end;

  logic process_clk;

  clock_gate u_process_gate (
    .clk         (clk),
    .enable      (frame_end | rst),
    .test_enable (scan_en),
    .gated_clk   (process_clk)
  );

  always_ff @(posedge process_clk) begin
    if (rst) begin
      process_parity <= 1'b0;
      process_config <= CONFIG_RESET;
      process_tag <= '0;
    end else begin
      process_parity <= frame_parity;
      process_config <= frame_config;
      process_tag <= frame_tag;
    end
  end

endmodule
