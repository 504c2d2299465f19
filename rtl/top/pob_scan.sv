// Scan engine of one link

module pob_scan (
  input  logic       clk,
  input  logic       rst,

  // completion at the partition port
  input  logic       cpl_valid,
  input  logic [7:0] cpl_tag,
  output logic       cpl_accepted,
  output logic [7:0] cpl_accepted_tag,
  output logic       cpl_error,

  // tag publication, stage 4
  input  logic       publish_valid,
  input  logic [7:0] publish_tag,

  // fences of the hold-queue head and next entry
  input  logic       head_fence_valid,
  input  logic [7:0] head_fence,
  input  logic       head_fence_lap,
  input  logic       next_fence_valid,
  input  logic [7:0] next_fence,
  input  logic       next_fence_lap,
  output logic       head_passed,
  output logic       next_passed,

  // abort
  input  logic       abort_retire,
  input  logic [7:0] walk_tag,
  output logic       walk_done,
  output logic       walk_stall,

  output logic [7:0] retire_ptr,
  output logic [7:0] issue_ptr,
  output logic       issue_lap,
  output logic       lap_flip
);

  logic [255:0]     bitmap;
  logic [255:0]     bitmap_next;
  logic [31:0]      octet_full;
  logic [31:0]      set_octet;
  logic [7:0]       set_bit;
  logic [31:0]      clear_octet;
  logic [7:0]       clear_bit;
  logic [7:0]       retire;
  logic [7:0]       retire_next;
  logic [31:0]      octet_select;
  logic [31:0]      octet_select_next;
  logic [31:0]      octet_after;
  logic [7:0]       bit_select;
  logic [7:0]       bit_select_next;
  logic [7:0]       issue;
  logic             issue_lap_bit;
  logic             retire_lap;
  logic [14:0][31:0] pair_column;
  logic [14:0]      window_pair;
  logic [7:0]       lookup_tag;
  logic             lookup_bit;
  logic             window_wraps;
  logic             cpl_after_retire;
  logic             cpl_before_issue;
  logic             cpl_in_window;
  logic             cpl_take;
  logic [7:0]       from_retire;
  logic [7:0]       low_zero;
  logic [7:0]       wrap_zero;
  logic [31:0]      upper;
  logic [31:0]      lower;
  logic [31:0]      search;
  logic [31:0]      search_below;
  logic [31:0]      first_octet;
  logic [7:0][31:0] octet_column;
  logic [7:0]       first_bits;
  logic [7:0]       zero_bits;
  logic [2:0]       zero_bit;
  logic [4:0]       octet_code;
  logic [4:0]       zero_octet;
  logic [7:0]       zero_tag;
  logic             zero_none;
  logic             zero_above;
  logic             head_passed_next;
  logic             next_passed_next;

  // Completions and the abort walk share one bitmap read. The partition drops completions while the link is
  // not ACTIVE, so a completion during the walk only delays it by a cycle.
  assign lookup_tag = cpl_valid ? cpl_tag : walk_tag;
  assign lookup_bit = bitmap[lookup_tag];
  assign walk_done = lookup_bit;
  assign walk_stall = cpl_valid;

  // check the completion against [R, I) and its own bit
  assign window_wraps = issue < retire;
  assign cpl_after_retire = cpl_tag >= retire;
  assign cpl_before_issue = cpl_tag < issue;
  assign cpl_in_window = window_wraps ? (cpl_after_retire || cpl_before_issue) : (cpl_after_retire && cpl_before_issue);
  assign cpl_take = cpl_valid && cpl_in_window && !lookup_bit;

  // decode the completion and the published tag by octet and bit
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      set_octet[k] = cpl_valid && cpl_tag[7:3] == 5'(k);
      clear_octet[k] = publish_valid && issue[7:3] == 5'(k);
    end
    for (int j = 0; j < 8; j++) begin
      set_bit[j] = cpl_tag[2:0] == 3'(j);
      clear_bit[j] = issue[2:0] == 3'(j);
    end
  end

  // Every completion sets its bit, because a bit outside [R, I) is never read and is cleared again when its tag
  // is published. This keeps the window check off the 256 bitmap inputs.
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      for (int j = 0; j < 8; j++) begin
        bitmap_next[8 * k + j] = (bitmap[8 * k + j] || (set_octet[k] && set_bit[j])) && !(clear_octet[k] && clear_bit[j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bitmap <= '0;
    end else begin
      bitmap <= bitmap_next;
    end
  end

  // octet-full flags, straight from the bitmap register
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      octet_full[k] = &bitmap[8 * k +: 8];
    end
  end

  // Take the octet at R and the first seven bits of the octet after it once, for the retire step and both
  // fence tests. The octet offset of R is kept one hot, so that no pointer bit drives the whole selection.
  for (genvar b = 0; b < 15; b++) begin : g_pair
    for (genvar k = 0; k < 32; k++) begin : g_octet
      assign pair_column[b][k] = bitmap[(8 * k + b) % 256];
    end
    assign window_pair[b] = |(pair_column[b] & octet_select);
  end

  // octets above the one at R
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      octet_after[k] = 5'(k) > retire[7:3];
    end
  end

  // retire loop
  pob_scan_retire u_retire (
    .window_pair(window_pair),
    .retire(retire),
    .octet_select(octet_select),
    .bit_select(bit_select),
    .issue(issue),
    .abort_retire(abort_retire),
    .retire_next(retire_next),
    .octet_select_next(octet_select_next),
    .bit_select_next(bit_select_next)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      retire <= '0;
      octet_select <= 32'd1;
      bit_select <= 8'd1;
      issue <= '0;
    end else begin
      retire <= retire_next;
      octet_select <= octet_select_next;
      bit_select <= bit_select_next;
      if (publish_valid) begin
        issue <= issue + 8'd1;
      end
    end
  end

  // Extend I by a lap bit that toggles when tag 255 is published. R is at most 254 tags behind I, so R's lap
  // bit is I's, inverted while the window wraps, and the retire loop keeps no lap of its own.
  assign lap_flip = publish_valid && issue == 8'hFF;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_lap_bit <= 1'b0;
    end else if (lap_flip) begin
      issue_lap_bit <= !issue_lap_bit;
    end
  end

  assign retire_lap = issue_lap_bit ^ window_wraps;

  // completion results
  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_accepted <= 1'b0;
      cpl_error <= 1'b0;
    end else begin
      cpl_accepted <= cpl_take;
      cpl_error <= cpl_valid && !cpl_take;
    end
  end

  always_ff @(posedge clk) begin
    cpl_accepted_tag <= cpl_tag;
  end

  // Find the first incomplete tag Z from R, once for both fences: in the octet at R from R up, else in
  // the first octet that is not full above R, else below R, else in the octet at R below R.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      from_retire[j] = 3'(j) >= retire[2:0];
    end
  end

  assign low_zero = ~window_pair[7:0] & from_retire;
  assign wrap_zero = ~window_pair[7:0] & ~from_retire;
  assign upper = ~octet_full & octet_after;
  assign lower = ~octet_full & ~octet_after & ~octet_select;
  assign search = (upper != '0) ? upper : lower;

  // keep the lowest octet of the search, by a prefix OR of the octets below each one
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      search_below[k] = |(search & ((32'd1 << k) - 32'd1));
    end
  end

  assign first_octet = search & ~search_below;

  for (genvar j = 0; j < 8; j++) begin : g_column
    for (genvar k = 0; k < 32; k++) begin : g_octet
      assign octet_column[j][k] = bitmap[8 * k + j];
    end
    assign first_bits[j] = |(octet_column[j] & first_octet);
  end

  // encode the chosen octet from its one-hot form
  always_comb begin
    for (int b = 0; b < 5; b++) begin
      octet_code[b] = 1'b0;
      for (int k = 0; k < 32; k++) begin
        octet_code[b] = octet_code[b] || (first_octet[k] && k[b]);
      end
    end
  end

  always_comb begin
    if (low_zero != '0) begin
      zero_bits = low_zero;
      zero_octet = retire[7:3];
    end else if (search != '0) begin
      zero_bits = ~first_bits;
      zero_octet = octet_code;
    end else begin
      zero_bits = wrap_zero;
      zero_octet = retire[7:3];
    end
  end

  assign zero_none = (low_zero == '0) && (search == '0) && (wrap_zero == '0);

  // lowest incomplete bit of the chosen octet
  assign zero_bit[2] = (zero_bits[3:0] == '0);
  assign zero_bit[1] = zero_bit[2] ? (zero_bits[5:4] == '0) : (zero_bits[1:0] == '0);
  assign zero_bit[0] = zero_bit[2] ? (zero_bit[1] ? !zero_bits[6] : !zero_bits[4]) : (zero_bit[1] ? !zero_bits[2] : !zero_bits[0]);

  assign zero_tag = {zero_octet, zero_bit};
  assign zero_above = (low_zero != '0) || (upper != '0);

  // passed decisions
  pob_scan_fence u_head_fence (
    .retire(retire),
    .issue(issue),
    .window_wraps(window_wraps),
    .retire_lap(retire_lap),
    .zero_tag(zero_tag),
    .zero_above(zero_above),
    .zero_none(zero_none),
    .fence_valid(head_fence_valid),
    .fence(head_fence),
    .fence_lap(head_fence_lap),
    .passed(head_passed_next)
  );

  pob_scan_fence u_next_fence (
    .retire(retire),
    .issue(issue),
    .window_wraps(window_wraps),
    .retire_lap(retire_lap),
    .zero_tag(zero_tag),
    .zero_above(zero_above),
    .zero_none(zero_none),
    .fence_valid(next_fence_valid),
    .fence(next_fence),
    .fence_lap(next_fence_lap),
    .passed(next_passed_next)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      head_passed <= 1'b0;
      next_passed <= 1'b0;
    end else begin
      head_passed <= head_passed_next;
      next_passed <= next_passed_next;
    end
  end

  // status
  assign retire_ptr = retire;
  assign issue_ptr = issue;
  assign issue_lap = issue_lap_bit;

  // Arm the checks once rst has been high at two edges in a row. Its first two
  // values come from the random start of the retiming stages, and the flags get
  // initial values so that they do not start random as well.
  logic reset_last = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_last <= rst;
    if (rst && reset_last) begin
      reset_seen <= 1'b1;
    end
  end

  // the one-hot copies always match R
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(octet_select != 32'd1 << retire[7:3]));
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(bit_select != 8'd1 << retire[2:0]));

  // Publication comes in allocation order, so the tag must equal I.
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(publish_valid && publish_tag != issue));

endmodule
