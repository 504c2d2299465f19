// Fence pass test

module pob_scan_fence (
  input  logic [7:0] retire,
  input  logic [7:0] issue,
  input  logic       window_wraps,
  input  logic [7:0] zero_tag,
  input  logic       zero_above,
  input  logic       zero_none,
  input  logic       fence_valid,
  input  logic [7:0] fence,
  output logic       passed
);

  logic outside;
  logic fence_above;
  logic before_zero;

  // fence outside [R, I)
  assign outside = window_wraps ? (fence < retire && fence >= issue) : (fence < retire || fence >= issue);

  // Inside [R, I) the fence has passed when it comes before the first incomplete tag Z, counting up from R.
  // Both lie at or above R, or both below it after the wrap, or only the fence lies above.
  assign fence_above = fence >= retire;
  assign before_zero = (fence_above == zero_above) ? (fence < zero_tag) : fence_above;

  assign passed = !fence_valid || zero_none || outside || before_zero;

endmodule
