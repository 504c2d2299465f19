// Lane deskew

module pob_link_deskew #(
  // core cycles; 6 ns of skew and one cycle of sampling take 7
  parameter int HOLD_LIMIT = 12
) (
  input  logic             core_clk,
  input  logic             core_reset,
  input  logic             cfg_enable,

  input  logic [3:0]       lane_active,
  input  logic [3:0]       head_valid,
  input  logic [3:0]       head_control,
  input  logic [3:0][31:0] head_word,
  output logic [3:0]       pop,

  output logic             flit_valid,
  output logic             control_error,
  output logic             marker,
  output logic [127:0]     flit,
  output logic             aligned,
  output logic             align_lost
);

  localparam int TIMER_BITS = $clog2(HOLD_LIMIT + 1);

  // classify the lane heads
  logic [3:0]            is_marker;
  logic [3:0]            is_bad;
  logic [3:0]            timeout;
  logic [TIMER_BITS-1:0] timer [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_classify
    assign is_marker[lane] = head_valid[lane] & head_control[lane] & ~head_word[lane][0];
    assign is_bad[lane] = head_valid[lane] & head_control[lane] & head_word[lane][0];
    assign timeout[lane] = timer[lane] == TIMER_BITS'(HOLD_LIMIT);
  end

  logic run;
  logic all_valid;
  logic all_marker;
  logic found;
  logic take_flit;
  logic slipped;
  logic bad_word;

  assign run = cfg_enable & (&lane_active);
  assign all_valid = &head_valid;
  assign all_marker = &is_marker;

  // search for a marker on every lane
  assign found = ~aligned & run & all_marker;

  // take a flit once aligned
  assign take_flit = aligned & run & all_valid;

  // A marker on some lanes only, or a lane that stays empty while another
  // waits past the limit, means the lanes have slipped.
  assign slipped = aligned & run & ((all_valid & (|is_marker) & ~all_marker) | (~all_valid & (|timeout)));

  // An unknown control word is a receive error, not a slip, but it sends
  // the search back too, since its lane can no longer be trusted. It is taken
  // from its lane's head alone: at an idle position the other lanes drop
  // their idles and hold no head, so waiting for all four would let the hold
  // limit run out and report a slip instead.
  assign bad_word = aligned & run & (|is_bad);

  // Early lanes hold their marker until the late lanes show theirs. A held
  // marker is let go after the limit, so a lane that caught a later marker
  // than the others cannot hold the search forever.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (aligned) begin
        pop[lane] = take_flit;
      end else begin
        pop[lane] = head_valid[lane] & (~cfg_enable | ~is_marker[lane] | timeout[lane] | found);
      end
    end
  end

  // count cycles a lane waits
  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (core_reset | ~head_valid[lane] | pop[lane]) begin
        timer[lane] <= '0;
      end else if (~timeout[lane]) begin
        timer[lane] <= timer[lane] + 1'b1;
      end
    end
  end

  // track alignment
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      aligned <= 1'b0;
      align_lost <= 1'b0;
      control_error <= 1'b0;
    end else begin
      aligned <= found | (aligned & run & ~slipped & ~bad_word);
      align_lost <= slipped;
      control_error <= bad_word;
    end
  end

  // register the flit or the checked marker
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      flit_valid <= 1'b0;
      marker <= 1'b0;
    end else begin
      flit_valid <= take_flit & ~(|is_marker);
      marker <= take_flit & all_marker;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take_flit) begin
      flit <= {head_word[3], head_word[2], head_word[1], head_word[0]};
    end
  end

endmodule
