// Ordering core

module pob_order
  import pob_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // fabric request
  input  logic                       fab_req_valid,
  output logic                       fab_req_ready,
  input  logic                       fab_req_last,
  input  logic [127:0]               fab_req_hdr,
  input  logic [255:0]               fab_req_data,

  // write completions at the partition ports
  input  logic [NUM_LINKS-1:0]       cpl_valid,
  input  logic [NUM_LINKS-1:0][7:0]  cpl_tag,
  output logic [NUM_LINKS-1:0]       cpl_accepted,
  output logic [NUM_LINKS-1:0][7:0]  cpl_accepted_tag,
  output logic [NUM_LINKS-1:0]       cpl_error,

  // link state and returns from the slices
  input  logic [NUM_LINKS-1:0]       link_usable,
  input  logic [NUM_LINKS-1:0]       tx_credit_return,
  input  logic [NUM_LINKS-1:0]       read_credit_return,
  input  logic [NUM_LINKS-1:0]       read_entry_return,
  input  logic [NUM_LINKS-1:0]       load_return_valid,
  input  logic [NUM_LINKS-1:0][3:0]  load_return_beats,
  input  logic [NUM_LINKS-1:0]       tracker_busy,
  input  logic [NUM_LINKS-1:0]       abort_retire,

  // abort walk
  input  logic [NUM_LINKS-1:0][7:0]  walk_tag,
  output logic [NUM_LINKS-1:0]       walk_done,
  output logic [NUM_LINKS-1:0]       walk_stall,

  // poison marks
  input  logic                       poison_set_valid,
  input  logic [8:0]                 poison_set_stream,
  input  logic                       poison_clear,
  output logic [9:0]                 poison_count,

  // broadcast issue bus, stage 3
  output logic [NUM_LINKS-1:0]       bus_hdr_link,
  output logic [127:0]               bus_hdr,
  output logic [NUM_LINKS-1:0]       bus_rel_link,
  output logic [127:0]               bus_rel_hdr,
  output logic [NUM_LINKS-1:0]       bus_data_link,
  output logic [255:0]               bus_data,

  // tracker writes, stage 4
  output logic [NUM_LINKS-1:0]       track_valid,
  output logic [NUM_LINKS-1:0][7:0]  track_tag,
  output logic [NUM_LINKS-1:0][31:0] track_data,

  // outstanding-read allocation at release
  output logic [NUM_LINKS-1:0]       read_alloc_valid,
  output logic [7:0]                 read_alloc_rtag,
  output logic [2:0]                 read_alloc_len_m1,

  // error responses for reads of poisoned streams
  output logic                       err_rsp_valid,
  input  logic                       err_rsp_ready,
  output logic [7:0]                 err_rsp_tag,

  // status
  output logic [NUM_LINKS-1:0][7:0]  retire_ptr,
  output logic [NUM_LINKS-1:0][7:0]  issue_ptr,
  output logic [NUM_LINKS-1:0][7:0]  alloc_ptr,
  output logic [NUM_LINKS-1:0][11:0] load_beats,
  output logic [7:0]                 hold_count,
  output logic                       request_error,
  output logic                       fence_parity_error,
  output logic                       poison_drop
);

  logic [15:0]                 now;

  // link counters
  logic [NUM_LINKS-1:0][4:0]   rows;
  logic [NUM_LINKS-1:0][3:0]   read_credits;
  logic [NUM_LINKS-1:0][3:0]   read_entries;
  logic [NUM_LINKS-1:0]        write_take;
  logic [3:0]                  write_beats;
  logic [NUM_LINKS-1:0]        header_eligible;
  logic [NUM_LINKS-1:0]        release_take;
  logic                        release_flag;
  logic [2:0]                  release_beats;
  logic [NUM_LINKS-1:0]        share_link;
  logic [NUM_LINKS-1:0]        share_next;
  logic                        share_after_header;
  logic [NUM_LINKS-1:0]        header_hold;

  // fence table
  logic                        sweep;
  logic                        fence_request;
  logic                        fence_read;
  logic                        fence_taken;
  logic [NUM_LINKS-1:0]        tag_free;
  logic [NUM_LINKS-1:0]        tag_spare;
  logic [8:0]                  fence_stream;
  logic                        fence_hold;
  logic                        fence_update;
  logic [1:0]                  fence_link;
  logic [7:0]                  fence_tag;
  logic                        fence_valid;
  logic [NUM_LINKS-1:0][7:0]   fence;
  logic [NUM_LINKS-1:0]        fence_lap;
  logic [NUM_LINKS-1:0]        issue_lap;
  logic [NUM_LINKS-1:0]        lap_flip;

  // hold queue
  logic                        hold_almost_full;
  logic [7:0]                  queue_count;
  logic                        release_stage2;
  logic                        push_valid;
  hold_entry_t                 push_entry;
  logic                        head_valid;
  hold_entry_t                 head_entry;
  logic                        head_passed;
  logic                        pop;
  logic [NUM_LINKS-1:0]        head_fence_valid;
  logic [NUM_LINKS-1:0][7:0]   head_fence;
  logic [NUM_LINKS-1:0]        head_fence_lap;
  logic [NUM_LINKS-1:0]        next_fence_valid;
  logic [NUM_LINKS-1:0][7:0]   next_fence;
  logic [NUM_LINKS-1:0]        next_fence_lap;
  logic [NUM_LINKS-1:0]        scan_head_passed;
  logic [NUM_LINKS-1:0]        scan_next_passed;

  // released-flag table and poison marks
  logic                        flag_hit;
  logic [3:0]                  flag_used;
  logic                        insert_valid;
  logic [8:0]                  insert_stream;
  logic [1:0]                  insert_link;
  logic [7:0]                  insert_tag;
  logic                        poison_hit;
  logic [NUM_LINKS*(NUM_LINKS-1)/2-1:0] cheaper;

  // stage 4 of both lanes
  logic [NUM_LINKS-1:0]        write_publish;
  logic [7:0]                  write_tag;
  logic [31:0]                 write_track;
  logic [NUM_LINKS-1:0]        release_publish;
  logic [7:0]                  release_tag;
  logic [31:0]                 release_track;
  logic [NUM_LINKS-1:0]        publish_valid;
  logic [NUM_LINKS-1:0][7:0]   publish_tag;
  logic [NUM_LINKS-1:0][7:0]   alloc_delay_1;
  logic [NUM_LINKS-1:0][7:0]   alloc_delay_2;

  // Count core cycles like the top's own counter, which also resets with rst, so that the
  // tracker's latency uses one time base.
  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
    end else begin
      now <= now + 16'd1;
    end
  end

  // fabric lane
  pob_split u_split (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .now(now),
    .fab_req_valid(fab_req_valid),
    .fab_req_ready(fab_req_ready),
    .fab_req_last(fab_req_last),
    .fab_req_hdr(fab_req_hdr),
    .fab_req_data(fab_req_data),
    .link_usable(link_usable),
    .alloc_ptr(alloc_ptr),
    .tag_free(tag_free),
    .rows(rows),
    .cheaper(cheaper),
    .release_take(release_take),
    .write_take(write_take),
    .write_beats(write_beats),
    .header_eligible(header_eligible),
    .share_link(share_link),
    .share_next(share_next),
    .share_after_header(share_after_header),
    .header_hold(header_hold),
    .sweep(sweep),
    .fence_request(fence_request),
    .fence_read(fence_read),
    .fence_taken(fence_taken),
    .fence_stream(fence_stream),
    .fence_hold(fence_hold),
    .fence_update(fence_update),
    .fence_link(fence_link),
    .fence_tag(fence_tag),
    .fence_valid(fence_valid),
    .fence(fence),
    .fence_lap(fence_lap),
    .hold_almost_full(hold_almost_full),
    .push_valid(push_valid),
    .push_entry(push_entry),
    .bus_hdr_link(bus_hdr_link),
    .bus_hdr(bus_hdr),
    .bus_data_link(bus_data_link),
    .bus_data(bus_data),
    .publish_link(write_publish),
    .publish_tag(write_tag),
    .track_word(write_track),
    .request_error(request_error)
  );

  // fence table
  pob_fence u_fence (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .sweep(sweep),
    .read_request(fence_request),
    .read_valid(fence_read),
    .read_taken(fence_taken),
    .read_stream(fence_stream),
    .hold(fence_hold),
    .update_valid(fence_update),
    .update_link(fence_link),
    .update_tag(fence_tag),
    .issue_ptr(issue_ptr),
    .issue_lap(issue_lap),
    .publish_valid(publish_valid),
    .fence_valid(fence_valid),
    .fence(fence),
    .fence_lap(fence_lap),
    .parity_error(fence_parity_error)
  );

  // hold queue
  pob_holdq u_holdq (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push_valid(push_valid),
    .push_entry(push_entry),
    .almost_full(hold_almost_full),
    .count(queue_count),
    .head_valid(head_valid),
    .head_entry(head_entry),
    .head_passed(head_passed),
    .next_valid(),
    .next_entry(),
    .pop(pop),
    .head_fence_valid(head_fence_valid),
    .head_fence(head_fence),
    .head_fence_lap(head_fence_lap),
    .next_fence_valid(next_fence_valid),
    .next_fence(next_fence),
    .next_fence_lap(next_fence_lap),
    .scan_head_passed(scan_head_passed),
    .scan_next_passed(scan_next_passed),
    .issue_lap(issue_lap),
    .lap_flip(lap_flip)
  );

  // release lane
  pob_release u_release (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .now(now),
    .head_valid(head_valid),
    .head_entry(head_entry),
    .head_passed(head_passed),
    .pop(pop),
    .stage2_valid(release_stage2),
    .flag_hit(flag_hit),
    .flag_used(flag_used),
    .insert_valid(insert_valid),
    .insert_stream(insert_stream),
    .insert_link(insert_link),
    .insert_tag(insert_tag),
    .poison_hit(poison_hit),
    .link_usable(link_usable),
    .alloc_ptr(alloc_ptr),
    .tag_free(tag_free),
    .tag_spare(tag_spare),
    .tracker_busy(tracker_busy),
    .rows(rows),
    .read_credits(read_credits),
    .read_entries(read_entries),
    .cheaper(cheaper),
    .header_eligible(header_eligible),
    .header_beats(write_beats),
    .share_link(share_link),
    .share_next(share_next),
    .share_after_header(share_after_header),
    .header_hold(header_hold),
    .release_take(release_take),
    .release_flag(release_flag),
    .release_beats(release_beats),
    .bus_rel_link(bus_rel_link),
    .bus_rel_hdr(bus_rel_hdr),
    .publish_link(release_publish),
    .publish_tag(release_tag),
    .track_word(release_track),
    .read_alloc_valid(read_alloc_valid),
    .read_alloc_rtag(read_alloc_rtag),
    .read_alloc_len_m1(read_alloc_len_m1),
    .err_rsp_valid(err_rsp_valid),
    .err_rsp_ready(err_rsp_ready),
    .err_rsp_tag(err_rsp_tag),
    .poison_drop(poison_drop)
  );

  // A request popped into stage 2 of the release lane still counts until it takes its link there,
  // which it waits for only when a link went down after its release decision.
  assign hold_count = queue_count + 8'(release_stage2);

  pob_relflag u_relflag (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .insert_valid(insert_valid),
    .insert_stream(insert_stream),
    .insert_link(insert_link),
    .insert_tag(insert_tag),
    .cpl_accepted(cpl_accepted),
    .cpl_accepted_tag(cpl_accepted_tag),
    .abort_free(abort_retire),
    .query_stream(head_entry.stream),
    .query_hit(flag_hit),
    .used(flag_used)
  );

  pob_poison u_poison (
    .clk(clk),
    .rst(rst),
    .set_valid(poison_set_valid),
    .set_stream(poison_set_stream),
    .clear(poison_clear),
    .query_stream(head_entry.stream),
    .query_hit(poison_hit),
    .count(poison_count)
  );

  // link counters
  pob_alloc u_alloc (
    .clk(clk),
    .rst(rst),
    .write_take(write_take),
    .write_beats(write_beats),
    .release_take(release_take),
    .release_flag(release_flag),
    .release_beats(release_beats),
    .share_link(share_link),
    .tx_credit_return(tx_credit_return),
    .read_credit_return(read_credit_return),
    .read_entry_return(read_entry_return),
    .load_return_valid(load_return_valid),
    .load_return_beats(load_return_beats),
    .tracker_busy(tracker_busy),
    .abort_retire(abort_retire),
    .retire_ptr(retire_ptr),
    .alloc_ptr(alloc_ptr),
    .tag_free(tag_free),
    .tag_spare(tag_spare),
    .rows(rows),
    .read_credits(read_credits),
    .read_entries(read_entries),
    .load(load_beats),
    .cheaper(cheaper)
  );

  // merge the two lanes' tracker writes and tag publication
  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      publish_valid[l] = write_publish[l] || release_publish[l];
      publish_tag[l] = release_publish[l] ? release_tag : write_tag;
      track_valid[l] = publish_valid[l];
      track_tag[l] = publish_tag[l];
      track_data[l] = release_publish[l] ? release_track : write_track;
    end
  end

  // scan engines
  for (genvar l = 0; l < NUM_LINKS; l++) begin : g_scan
    pob_scan u_scan (
      .clk(clk),
      .rst(rst),
      .cpl_valid(cpl_valid[l]),
      .cpl_tag(cpl_tag[l]),
      .cpl_accepted(cpl_accepted[l]),
      .cpl_accepted_tag(cpl_accepted_tag[l]),
      .cpl_error(cpl_error[l]),
      .publish_valid(publish_valid[l]),
      .publish_tag(publish_tag[l]),
      .head_fence_valid(head_fence_valid[l]),
      .head_fence(head_fence[l]),
      .head_fence_lap(head_fence_lap[l]),
      .next_fence_valid(next_fence_valid[l]),
      .next_fence(next_fence[l]),
      .next_fence_lap(next_fence_lap[l]),
      .head_passed(scan_head_passed[l]),
      .next_passed(scan_next_passed[l]),
      .abort_retire(abort_retire[l]),
      .walk_tag(walk_tag[l]),
      .walk_done(walk_done[l]),
      .walk_stall(walk_stall[l]),
      .retire_ptr(retire_ptr[l]),
      .issue_ptr(issue_ptr[l]),
      .issue_lap(issue_lap[l]),
      .lap_flip(lap_flip[l])
    );
  end

  // A fence tag is allocated in stage 2 and published at stage 4 two cycles later. The flag or
  // read that carries it is pushed into the hold queue at its own stage 3, which is no earlier
  // than the cycle in which the write is at stage 4, and its first compare comes a cycle after
  // that, when I already includes the tag. Check both halves of that count.
  always_ff @(posedge clk) begin
    alloc_delay_1 <= alloc_ptr;
    alloc_delay_2 <= alloc_delay_1;
  end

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

  for (genvar l = 0; l < NUM_LINKS; l++) begin : g_check
    assert property (@(posedge clk) disable iff (rst || !reset_seen) issue_ptr[l] == alloc_delay_2[l]);
    assert property (@(posedge clk) disable iff (rst || !reset_seen) !(write_publish[l] && release_publish[l]));

    // A pushed fence lies 1 to 256 tags behind I as it stands after this cycle's publication, which is the
    // earliest I that its first compare can see.
    logic [8:0] issue_after;
    logic [8:0] fence_behind;
    assign issue_after = {issue_lap[l], issue_ptr[l]} + 9'(publish_valid[l]);
    assign fence_behind = issue_after - {push_entry.fence_lap[l], push_entry.fence[l]};
    assert property (@(posedge clk) disable iff (rst || !reset_seen)
      !(push_valid && push_entry.fence_valid) || (fence_behind != 9'd0 && fence_behind <= 9'd256));
  end

  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(push_valid && queue_count == 8'd0 && head_valid));
  assert property (@(posedge clk) disable iff (rst || !reset_seen) (bus_rel_link & bus_hdr_link) == '0);

  // a release charged no row meets its data-only beat on the bus
  logic [NUM_LINKS-1:0] release_shared;

  always_ff @(posedge clk) begin
    release_shared <= release_take & share_link;
  end

  assert property (@(posedge clk) disable iff (rst || !reset_seen) (release_shared & ~(bus_rel_link & bus_data_link)) == '0);

endmodule
