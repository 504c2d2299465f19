// Least-cost link choice

module pob_pick
  import pob_pkg::*;
(
  input  logic [NUM_LINKS-1:0]       eligible,
  input  logic [NUM_LINKS*(NUM_LINKS-1)/2-1:0] cheaper,
  output logic [NUM_LINKS-1:0]       best,
  output logic [NUM_LINKS-1:0]       second
);

  logic [NUM_LINKS-1:0][NUM_LINKS-1:0] beats;
  logic [NUM_LINKS-1:0][NUM_LINKS-1:0] loses;

  // expand the registered pair order, ties to the lower link
  always_comb begin
    for (int i = 0; i < NUM_LINKS; i++) begin
      for (int j = 0; j < NUM_LINKS; j++) begin
        if (i < j) begin
          beats[i][j] = cheaper[i * (2 * NUM_LINKS - i - 1) / 2 + j - i - 1];
        end else if (i > j) begin
          beats[i][j] = !cheaper[j * (2 * NUM_LINKS - j - 1) / 2 + i - j - 1];
        end else begin
          beats[i][j] = 1'b0;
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
