// Transfer of the bus-side configuration set into the core by a held register and a four-phase handshake.
module config_crossing
  import punata_met_pkg::*;
(
  // BUS SIDE
  input  logic    hclk,
  input  logic    hresetn,
  input  logic    handshake_enable,
  input  config_t bus_config,
  input  logic    config_written,
  output logic    config_pending,
  output logic    core_loaded,

  // CORE SIDE
  input  logic    clk,
  input  logic    rst,
  input  logic    scan_en,
  output logic    config_loaded,
  output config_t core_config
);

  // BUS SIDE HANDSHAKE
  logic    request;
  logic    acknowledge_sync;
  logic    loaded_sync;
  logic    dirty;
  logic    load;
  logic    transfer_clk;
  config_t transfer_config;

  // A new set is sent after a write, after hresetn, and whenever the core reports that it has
  // none, as it does after a core reset.
  assign load = handshake_enable & ~request & ~acknowledge_sync & (dirty | ~loaded_sync);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request <= 1'b0;
      dirty <= 1'b1;
    end else begin
      if (load) begin
        request <= 1'b1;
      end else if (acknowledge_sync) begin
        request <= 1'b0;
      end
      dirty <= config_written | (dirty & ~load);
    end
  end

  assign config_pending = dirty | request | ~loaded_sync;
  assign core_loaded = loaded_sync;

  // TRANSFER REGISTER
  // Neither reset nor enabled by hresetn, so that a core capture in the cycle of a bus reset
  // still sees stable data.
  clock_gate u_transfer_gate (
    .clk         (hclk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    transfer_config <= bus_config;
  end

  // SYNCHRONIZERS
  // None of them is reset, so that each side keeps seeing the other through its own reset.
  logic request_sync;
  logic acknowledge;

  synchronizer u_request_synchronizer (
    .clk      (clk),
    .rst      (1'b0),
    .data_in  (request),
    .data_out (request_sync)
  );

  synchronizer u_acknowledge_synchronizer (
    .clk      (hclk),
    .rst      (1'b0),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  synchronizer u_loaded_synchronizer (
    .clk      (hclk),
    .rst      (1'b0),
    .data_in  (config_loaded),
    .data_out (loaded_sync)
  );

  // CORE SIDE HANDSHAKE
  // The acknowledge follows the request even through a core reset, so that every request gets
  // exactly one answer. A request that rises during a reset is answered without a capture, and
  // the bus side sends the set again when it sees config_loaded low.
  logic capture;
  logic core_config_clk;

  always_ff @(posedge clk) begin
    acknowledge <= request_sync;
  end

  assign capture = request_sync & ~acknowledge;

  always_ff @(posedge clk) begin
    if (rst) begin
      config_loaded <= 1'b0;
    end else if (capture) begin
      config_loaded <= 1'b1;
    end
  end

  // CORE CONFIGURATION
  clock_gate u_core_config_gate (
    .clk         (clk),
    .enable      (capture | rst),
    .test_enable (scan_en),
    .gated_clk   (core_config_clk)
  );

  always_ff @(posedge core_config_clk) begin
    if (rst) begin
      core_config <= CONFIG_RESET;
    end else begin
      core_config <= transfer_config;
    end
  end

  // HANDSHAKE CHECKS
  // The transfer register loads only while the handshake is idle, so it is stable while the
  // request is high, and the core captures only while the request is high.
  assert property (@(posedge hclk) disable iff (hresetn !== 1'b1) ~load | (~request & ~acknowledge_sync));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) ~capture | request);

endmodule
