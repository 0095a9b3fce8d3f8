// MET close: the banks of one event from the three projection units, summed into the MET word on the east port.
module met_close (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // EVENT CLOSE
  input  logic                  close_request,
  input  logic                  close_request_next,
  input  logic                  close_parity,
  input  logic [11:0]           close_tag,

  // BANKS: UNITS 0 AND 1 CHARGED, 2 NEUTRAL
  input  logic [2:0][1:0][31:0] bank_x,
  input  logic [2:0][1:0][31:0] bank_y,
  input  logic [2:0][1:0][31:0] bank_sum,
  output logic                  bank_clear,
  output logic                  bank_clear_parity,

  // EAST PORT
  output logic                  met_valid,
  output logic [31:0]           met_x,
  output logic [31:0]           met_y,
  output logic [31:0]           met_sum,
  output logic [11:0]           met_tag
);

  // UNIT GATE
  logic unit_busy;
  logic unit_clk;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_busy | rst),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // REQUEST
  logic        request_clk;
  logic        request_valid;
  logic        request_parity;
  logic [11:0] request_tag;

  clock_gate u_request_gate (
    .clk         (unit_clk),
    .enable      (close_request | rst),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= close_request;
    end
  end

  always_ff @(posedge request_clk) begin
    request_parity <= close_parity;
    request_tag <= close_tag;
  end

  assign bank_clear = request_valid;
  assign bank_clear_parity = request_parity;

  // FIRST ADD: CHARGED UNITS
  logic        sum_clk;
  logic        sum_valid;
  logic [11:0] sum_tag;
  logic [31:0] charged_x;
  logic [31:0] charged_y;
  logic [31:0] charged_sum;
  logic [31:0] neutral_x;
  logic [31:0] neutral_y;
  logic [31:0] neutral_sum;

  clock_gate u_sum_gate (
    .clk         (unit_clk),
    .enable      (request_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= request_valid;
    end
  end

  always_ff @(posedge sum_clk) begin
    sum_tag <= request_tag;
    charged_x <= bank_x[0][request_parity] + bank_x[1][request_parity];
    charged_y <= bank_y[0][request_parity] + bank_y[1][request_parity];
    charged_sum <= bank_sum[0][request_parity] + bank_sum[1][request_parity];
    neutral_x <= bank_x[2][request_parity];
    neutral_y <= bank_y[2][request_parity];
    neutral_sum <= bank_sum[2][request_parity];
  end

  // EAST PORT
  // The word registers load only with a new word and hold it behind their gate, which stays on the
  // tap like every port register's.
  logic met_clk;

  clock_gate u_met_gate (
    .clk         (clk),
    .enable      (sum_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (met_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      met_valid <= 1'b0;
    end else begin
      met_valid <= sum_valid;
    end
  end

  always_ff @(posedge met_clk) begin
    if (rst) begin
      met_x <= '0;
      met_y <= '0;
      met_sum <= '0;
      met_tag <= '0;
    end else begin
      met_x <= charged_x + neutral_x;
      met_y <= charged_y + neutral_y;
      met_sum <= charged_sum + neutral_sum;
      met_tag <= sum_tag;
    end
  end

  // UNIT BUSY
  logic busy_next;

  assign busy_next = close_request_next | close_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      unit_busy <= 1'b0;
    end else begin
      unit_busy <= busy_next;
    end
  end

endmodule
