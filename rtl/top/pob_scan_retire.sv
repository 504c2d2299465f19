// Retire step

module pob_scan_retire (
  input  logic [14:0]  window_pair,
  input  logic [7:0]   retire,
  input  logic [31:0]  octet_select,
  input  logic [7:0]   bit_select,
  input  logic [7:0]   issue,
  input  logic         abort_retire,
  output logic [7:0]   retire_next,
  output logic [31:0]  octet_select_next,
  output logic [7:0]   bit_select_next
);

  typedef struct packed {
    logic [7:0] retire;
    logic [7:0] bit_select;
    logic       carry;
  } position_t;

  logic [7:0]        window;
  position_t [8:0]   candidate;
  logic [7:0]        issue_distance;
  logic [7:0]        at_issue;
  logic [7:0]        ready;
  logic [7:0]        run_pairs;
  logic [7:0]        run_quads;
  logic [7:0]        run;
  position_t [3:0]   pick_pairs;
  position_t [1:0]   pick_quads;
  position_t         pick_octet;
  position_t         step;
  logic [31:0]       issue_octet;
  logic [7:0]        issue_bit;

  // funnel the eight bits from R out of the two octets, by the one-hot bit offset
  for (genvar j = 0; j < 8; j++) begin : g_window
    assign window[j] = |(window_pair[j +: 8] & bit_select);
  end

  // every position R + k can reach
  for (genvar k = 0; k < 9; k++) begin : g_candidate
    assign candidate[k].retire = retire + 8'(k);
    assign candidate[k].bit_select = 8'({bit_select, bit_select} >> (8 - k % 8));
    assign candidate[k].carry = 4'(retire[2:0]) + 4'(k) > 4'd7;
  end

  // R + j meets I when the distance from R to I is j
  assign issue_distance = issue - retire;

  for (genvar j = 0; j < 8; j++) begin : g_at_issue
    assign at_issue[j] = issue_distance == 8'(j);
  end

  // A tag at or past I never retires, even when a bit from an earlier lap is still set.
  assign ready = window & ~at_issue;

  // find the run of set bits from R as a prefix AND
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      run_pairs[j] = (j >= 1) ? ready[j] && ready[j - 1] : ready[j];
    end
    for (int j = 0; j < 8; j++) begin
      run_quads[j] = (j >= 2) ? run_pairs[j] && run_pairs[j - 2] : run_pairs[j];
    end
    for (int j = 0; j < 8; j++) begin
      run[j] = (j >= 4) ? run_quads[j] && run_quads[j - 4] : run_quads[j];
    end
  end

  // pick R + run with a mux tree steered by the run thermometer
  for (genvar p = 0; p < 4; p++) begin : g_pick
    assign pick_pairs[p] = run[2 * p] ? candidate[2 * p + 1] : candidate[2 * p];
  end

  assign pick_quads[0] = run[1] ? pick_pairs[1] : pick_pairs[0];
  assign pick_quads[1] = run[5] ? pick_pairs[3] : pick_pairs[2];
  assign pick_octet = run[3] ? pick_quads[1] : pick_quads[0];

  assign step = run[7] ? candidate[8] : pick_octet;

  // An abort moves R to I as it stands before this cycle's publication, so a tag published in the same cycle
  // stays outstanding.
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      issue_octet[k] = issue[7:3] == 5'(k);
    end
    for (int j = 0; j < 8; j++) begin
      issue_bit[j] = issue[2:0] == 3'(j);
    end
  end

  always_comb begin
    if (abort_retire) begin
      retire_next = issue;
      octet_select_next = issue_octet;
      bit_select_next = issue_bit;
    end else begin
      retire_next = step.retire;
      octet_select_next = step.carry ? {octet_select[30:0], octet_select[31]} : octet_select;
      bit_select_next = step.bit_select;
    end
  end

endmodule
