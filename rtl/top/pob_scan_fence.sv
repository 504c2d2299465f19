// Fence pass test

module pob_scan_fence (
  input  logic [255:0] bitmap,
  input  logic [31:0]  octet_full,
  input  logic [7:0]   retire,
  input  logic [31:0]  octet_select,
  input  logic [7:0]   issue,
  input  logic         fence_valid,
  input  logic [7:0]   fence,
  output logic         passed
);

  logic             window_wraps;
  logic             outside;
  logic             fence_wraps;
  logic             same_octet;
  logic [31:0]      after_low;
  logic [31:0]      before_high;
  logic [31:0]      middle;
  logic             middle_full;
  logic [7:0][31:0] octet_column;
  logic [7:0]       low_bits;
  logic [7:0]       high_bits;
  logic [7:0]       from_retire;
  logic [7:0]       to_fence;
  logic [7:0]       low_mask;
  logic             low_full;
  logic             high_full;

  // fence outside [R, I)
  assign window_wraps = issue < retire;
  assign outside = window_wraps ? (fence < retire && fence >= issue) : (fence < retire || fence >= issue);

  // octets strictly between R and F, going up from R
  assign fence_wraps = fence < retire;
  assign same_octet = fence[7:3] == retire[7:3];

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      after_low[k] = 5'(k) > retire[7:3];
      before_high[k] = 5'(k) < fence[7:3];
    end
  end

  assign middle = fence_wraps ? (after_low | before_high) : (after_low & before_high);
  assign middle_full = &(octet_full | ~middle);

  // end octets, the one at R taken with the one-hot select
  for (genvar j = 0; j < 8; j++) begin : g_low
    for (genvar k = 0; k < 32; k++) begin : g_octet
      assign octet_column[j][k] = bitmap[8 * k + j];
    end
    assign low_bits[j] = |(octet_column[j] & octet_select);
  end

  assign high_bits = bitmap[8 * fence[7:3] +: 8];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      from_retire[j] = 3'(j) >= retire[2:0];
      to_fence[j] = 3'(j) <= fence[2:0];
    end
  end

  // When R and F share an octet, one mask covers both ends. A wrap then keeps both outer parts.
  always_comb begin
    if (!same_octet) begin
      low_mask = from_retire;
    end else if (fence_wraps) begin
      low_mask = from_retire | to_fence;
    end else begin
      low_mask = from_retire & to_fence;
    end
  end

  assign low_full = &(low_bits | ~low_mask);
  assign high_full = same_octet || (&(high_bits | ~to_fence));

  assign passed = !fence_valid || outside || (middle_full && low_full && high_full);

endmodule
