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
  input  logic       next_fence_valid,
  input  logic [7:0] next_fence,
  output logic       head_passed,
  output logic       next_passed,

  // abort
  input  logic       abort_retire,
  input  logic [7:0] walk_tag,
  output logic       walk_done,

  output logic [7:0] retire_ptr,
  output logic [7:0] issue_ptr
);

  logic [255:0] bitmap;
  logic [255:0] bitmap_next;
  logic [31:0]  octet_full;
  logic [31:0]  octet_full_next;
  logic [7:0]   retire;
  logic [7:0]   retire_next;
  logic [31:0]  octet_select;
  logic [31:0]  octet_select_next;
  logic [7:0]   bit_select;
  logic [7:0]   bit_select_next;
  logic [7:0]   issue;
  logic         window_wraps;
  logic         cpl_after_retire;
  logic         cpl_before_issue;
  logic         cpl_in_window;
  logic         cpl_take;
  logic         head_passed_next;
  logic         next_passed_next;

  // check the completion against [R, I) and its own bit
  assign window_wraps = issue < retire;
  assign cpl_after_retire = cpl_tag >= retire;
  assign cpl_before_issue = cpl_tag < issue;
  assign cpl_in_window = window_wraps ? (cpl_after_retire || cpl_before_issue) : (cpl_after_retire && cpl_before_issue);
  assign cpl_take = cpl_valid && cpl_in_window && !bitmap[cpl_tag];

  // Every completion sets its bit, because a bit outside [R, I) is never read and is cleared again when its tag
  // is published. This keeps the window check off the 256 bitmap inputs.
  always_comb begin
    for (int t = 0; t < 256; t++) begin
      bitmap_next[t] = (bitmap[t] || (cpl_valid && cpl_tag == 8'(t))) && !(publish_valid && issue == 8'(t));
    end
  end

  // octet-full flags follow the bitmap register
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      octet_full_next[k] = &bitmap_next[8 * k +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bitmap <= '0;
      octet_full <= '0;
    end else begin
      bitmap <= bitmap_next;
      octet_full <= octet_full_next;
    end
  end

  // retire loop
  pob_scan_retire u_retire (
    .bitmap(bitmap),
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

  // passed decisions
  pob_scan_fence u_head_fence (
    .bitmap(bitmap),
    .octet_full(octet_full),
    .retire(retire),
    .octet_select(octet_select),
    .issue(issue),
    .fence_valid(head_fence_valid),
    .fence(head_fence),
    .passed(head_passed_next)
  );

  pob_scan_fence u_next_fence (
    .bitmap(bitmap),
    .octet_full(octet_full),
    .retire(retire),
    .octet_select(octet_select),
    .issue(issue),
    .fence_valid(next_fence_valid),
    .fence(next_fence),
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

  // walk and status
  assign walk_done = bitmap[walk_tag];
  assign retire_ptr = retire;
  assign issue_ptr = issue;

  // The one-hot copies always match R. Checking starts at the first reset, since
  // the retimed reset reaches this unit a few cycles after the pin.
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(octet_select != 32'd1 << retire[7:3]));
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(bit_select != 8'd1 << retire[2:0]));

  // Publication comes in allocation order, so the tag must equal I.
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(publish_valid && publish_tag != issue));

endmodule
