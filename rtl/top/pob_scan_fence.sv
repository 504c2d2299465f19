// Fence pass test

module pob_scan_fence (
  input  logic [7:0] retire,
  input  logic [7:0] issue,
  input  logic       window_wraps,
  input  logic       retire_lap,
  input  logic [7:0] zero_tag,
  input  logic       zero_above,
  input  logic       zero_none,
  input  logic       fence_valid,
  input  logic [7:0] fence,
  input  logic       fence_lap,
  output logic       passed
);

  logic outside_tag;
  logic lap_inside;
  logic outside;
  logic fence_above;
  logic before_zero;

  // 8-bit fence outside [R, I)
  assign outside_tag = window_wraps ? (fence < retire && fence >= issue) : (fence < retire || fence >= issue);

  // A fence inside [R, I) by its low eight bits is only inside by all nine when its lap is the one that the
  // window gives its number: R's lap at or above R, the next lap below R after the wrap.
  assign fence_above = fence >= retire;
  assign lap_inside = fence_above ? retire_lap : !retire_lap;
  assign outside = outside_tag || (fence_lap != lap_inside);

  // Inside [R, I) the fence has passed when it comes before the first incomplete tag Z, counting up from R.
  // Both lie at or above R, or both below it after the wrap, or only the fence lies above.
  assign before_zero = (fence_above == zero_above) ? (fence < zero_tag) : fence_above;

  assign passed = !fence_valid || zero_none || outside || before_zero;

endmodule
