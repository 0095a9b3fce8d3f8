// Projection unit: weighted pT of tracks or neutrals, projected on x and y and summed per event in two banks.
module projection (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // OPERANDS, FROM REGISTERS
  input  logic             in_valid,
  input  logic             in_valid_next,
  input  logic             in_bank,
  input  logic [15:0]      in_pt,
  input  logic [8:0]       in_weight,
  input  logic [7:0]       in_index,

  // CLEAR AT CLOSE
  input  logic             clear,
  input  logic             clear_next,
  input  logic             clear_bank,

  // BANKS
  output logic [1:0][31:0] bank_x,
  output logic [1:0][31:0] bank_y,
  output logic [1:0][31:0] bank_sum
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

  // VALIDS
  logic [4:1] stage_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], in_valid};
    end
  end

  // STAGE 1: HALF PRODUCTS OF PT AND WEIGHT
  logic        first_clk;
  logic [8:0]  weight_low_shifted;   // low product, shifted right 8
  logic [16:0] weight_high_product;
  logic        first_bank;
  logic [8:0]  first_low;
  logic [16:0] first_high;
  logic [7:0]  first_index;

  clock_gate u_first_gate (
    .clk         (unit_clk),
    .enable      (in_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  assign weight_low_shifted = 9'(17'(in_pt[7:0] * in_weight) >> 8);
  assign weight_high_product = in_pt[15:8] * in_weight;

  always_ff @(posedge first_clk) begin
    first_bank <= in_bank;
    first_low <= weight_low_shifted;
    first_high <= weight_high_product;
    first_index <= in_index;
  end

  // STAGE 2: WEIGHTED PT AND TABLE LOOKUP
  // Each half of the next multiply has its own copy of the cosine and sine, to halve their fan-out.
  logic               second_clk;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;
  logic               second_bank;
  logic [16:0]        second_weighted;
  logic [1:0][11:0]   second_trig_low;    // cosine, sine
  logic [1:0][11:0]   second_trig_high;

  clock_gate u_second_gate (
    .clk         (unit_clk),
    .enable      (stage_valid[1] | rst),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  trig_table u_trig_table (
    .index  (first_index),
    .cosine (cosine),
    .sine   (sine)
  );

  always_ff @(posedge second_clk) begin
    second_bank <= first_bank;
    second_weighted <= first_high + {8'd0, first_low};
    second_trig_low[0] <= cosine;
    second_trig_low[1] <= sine;
    second_trig_high[0] <= cosine;
    second_trig_high[1] <= sine;
  end

  // STAGE 3: HALF PRODUCTS WITH COSINE AND SINE
  logic                    third_clk;
  logic                    third_bank;
  logic [16:0]             third_weighted;
  logic [1:0][19:0]        trig_low_product;
  logic [1:0][20:0]        trig_high_product;
  logic [1:0][11:0]        third_low;    // low product, shifted right 8
  logic [1:0][20:0]        third_high;

  clock_gate u_third_gate (
    .clk         (unit_clk),
    .enable      (stage_valid[2] | rst),
    .test_enable (scan_en),
    .gated_clk   (third_clk)
  );

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      trig_low_product[axis] = $signed({1'b0, second_weighted[7:0]}) * $signed(second_trig_low[axis]);
      trig_high_product[axis] = $signed({1'b0, second_weighted[16:8]}) * $signed(second_trig_high[axis]);
    end
  end

  always_ff @(posedge third_clk) begin
    third_bank <= second_bank;
    third_weighted <= second_weighted;
    for (int axis = 0; axis < 2; axis++) begin
      third_low[axis] <= trig_low_product[axis][19:8];
      third_high[axis] <= trig_high_product[axis];
    end
  end

  // STAGE 4: PROJECTIONS, SHIFTED RIGHT 11 WITH THE SIGN
  logic             fourth_clk;
  logic             fourth_bank;
  logic [16:0]      fourth_weighted;
  logic [1:0][20:0] projection_sum;
  logic [1:0][17:0] fourth_projection;   // x, y

  clock_gate u_fourth_gate (
    .clk         (unit_clk),
    .enable      (stage_valid[3] | rst),
    .test_enable (scan_en),
    .gated_clk   (fourth_clk)
  );

  // The low half was already shifted by 8, so three more bits go here. Both shifts round toward
  // minus infinity, which gives exactly the shift of the whole product.
  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      projection_sum[axis] = third_high[axis] + {{9{third_low[axis][11]}}, third_low[axis]};
    end
  end

  always_ff @(posedge fourth_clk) begin
    fourth_bank <= third_bank;
    fourth_weighted <= third_weighted;
    for (int axis = 0; axis < 2; axis++) begin
      fourth_projection[axis] <= projection_sum[axis][20:3];
    end
  end

  // BANKS
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic        bank_clk;
    logic        bank_add;
    logic        bank_clear;
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] sum;

    assign bank_add = stage_valid[4] && fourth_bank == 1'(bank);
    assign bank_clear = clear && clear_bank == 1'(bank);

    clock_gate u_bank_gate (
      .clk         (unit_clk),
      .enable      (bank_add | bank_clear | rst),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (rst || bank_clear) begin
        x <= '0;
        y <= '0;
        sum <= '0;
      end else begin
        x <= x + {{14{fourth_projection[0][17]}}, fourth_projection[0]};
        y <= y + {{14{fourth_projection[1][17]}}, fourth_projection[1]};
        sum <= sum + {15'd0, fourth_weighted};
      end
    end

    assign bank_x[bank] = x;
    assign bank_y[bank] = y;
    assign bank_sum[bank] = sum;

    // The close comes after the last add of an event and before the first add of the next event
    // with the same parity.
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(bank_add && bank_clear));
  end

  // UNIT BUSY
  // Every event is closed, empty or not, so its clear opens the unit once.
  logic busy_next;

  assign busy_next = in_valid_next | in_valid | (|stage_valid[3:1]) | clear_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      unit_busy <= 1'b0;
    end else begin
      unit_busy <= busy_next;
    end
  end

endmodule
