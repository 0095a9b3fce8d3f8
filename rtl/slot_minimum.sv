// Nearest candidate slot by an all-pairs compare, as a one-hot word with ties to the lower slot.
module slot_minimum #(
  parameter int SLOTS = 12
) (
  input  logic [SLOTS-1:0]       candidate,
  input  logic [SLOTS-1:0][9:0]  distance,
  output logic [SLOTS-1:0]       winner
);

  // PAIR COMPARES
  // One compare per pair: lower_wins[i][j] (i < j) is d_i <= d_j, and its inverse is d_j < d_i.
  logic [SLOTS-1:0][SLOTS-1:0] lower_wins;

  always_comb begin
    lower_wins = '0;
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = i + 1; j < SLOTS; j++) begin
        lower_wins[i][j] = distance[i] <= distance[j];
      end
    end
  end

  // WINNER
  // Slot i wins when it beats every other candidate. A slot that is not a candidate is beaten
  // by anything.
  logic [SLOTS-1:0][SLOTS-1:0] beats;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = 0; j < SLOTS; j++) begin
        if (j > i) begin
          beats[i][j] = ~candidate[j] | lower_wins[i][j];
        end else if (j < i) begin
          beats[i][j] = ~candidate[j] | ~lower_wins[j][i];
        end else begin
          beats[i][j] = 1'b1;
        end
      end
      winner[i] = candidate[i] & (&beats[i]);
    end
  end

endmodule
