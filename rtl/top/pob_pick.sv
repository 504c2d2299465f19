// Least-cost link choice

module pob_pick
  import pob_pkg::*;
(
  input  logic [NUM_LINKS-1:0]       eligible,
  input  logic [NUM_LINKS-1:0][12:0] cost,
  output logic [NUM_LINKS-1:0]       best,
  output logic [NUM_LINKS-1:0]       second
);

  logic [NUM_LINKS-1:0][NUM_LINKS-1:0] beats;
  logic [NUM_LINKS-1:0][NUM_LINKS-1:0] loses;

  // compare every pair, ties to the lower link
  always_comb begin
    for (int i = 0; i < NUM_LINKS; i++) begin
      for (int j = 0; j < NUM_LINKS; j++) begin
        if (i < j) begin
          beats[i][j] = cost[i] <= cost[j];
        end else begin
          beats[i][j] = cost[i] < cost[j];
        end
      end
    end
  end

  // count the eligible links that beat each link
  always_comb begin
    for (int i = 0; i < NUM_LINKS; i++) begin
      for (int j = 0; j < NUM_LINKS; j++) begin
        loses[i][j] = (i != j) && eligible[j] && !beats[i][j];
      end
    end
  end

  // best has no eligible link ahead of it, second exactly one
  always_comb begin
    for (int i = 0; i < NUM_LINKS; i++) begin
      best[i] = eligible[i] && (loses[i] == '0);
      second[i] = eligible[i] && (loses[i] != '0) && ((loses[i] & (loses[i] - 1'b1)) == '0);
    end
  end

endmodule
