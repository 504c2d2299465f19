// Release lane

module pob_release
  import pob_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic [15:0]                now,

  // hold-queue head
  input  logic                       head_valid,
  input  hold_entry_t                head_entry,
  input  logic                       head_passed,
  output logic                       pop,
  output logic                       stage2_valid,

  // released-flag table and poison marks
  input  logic                       flag_hit,
  input  logic [3:0]                 flag_used,
  output logic                       insert_valid,
  output logic [8:0]                 insert_stream,
  output logic [1:0]                 insert_link,
  output logic [7:0]                 insert_tag,
  input  logic                       poison_hit,

  // link state
  input  logic [NUM_LINKS-1:0]       link_usable,
  input  logic [NUM_LINKS-1:0][7:0]  alloc_ptr,
  input  logic [NUM_LINKS-1:0]       tag_free,
  input  logic [NUM_LINKS-1:0]       tag_spare,
  input  logic [NUM_LINKS-1:0]       tracker_busy,
  input  logic [NUM_LINKS-1:0][4:0]  rows,
  input  logic [NUM_LINKS-1:0][3:0]  read_credits,
  input  logic [NUM_LINKS-1:0][3:0]  read_entries,
  input  logic [NUM_LINKS*(NUM_LINKS-1)/2-1:0] cheaper,
  input  logic [NUM_LINKS-1:0]       header_eligible,
  input  logic [3:0]                 header_beats,
  input  logic [NUM_LINKS-1:0]       share_link,
  input  logic [NUM_LINKS-1:0]       share_next,
  input  logic                       share_after_header,
  output logic [NUM_LINKS-1:0]       header_hold,
  output logic [NUM_LINKS-1:0]       release_take,
  output logic                       release_flag,
  output logic [2:0]                 release_beats,

  // issue bus, stage 3
  output logic [NUM_LINKS-1:0]       bus_rel_link,
  output logic [127:0]               bus_rel_hdr,

  // publication, tracker word and outstanding-read entry, stage 4
  output logic [NUM_LINKS-1:0]       publish_link,
  output logic [7:0]                 publish_tag,
  output logic [31:0]                track_word,
  output logic [NUM_LINKS-1:0]       read_alloc_valid,
  output logic [7:0]                 read_alloc_rtag,
  output logic [2:0]                 read_alloc_len_m1,

  // error responses and drops of poisoned streams
  output logic                       err_rsp_valid,
  input  logic                       err_rsp_ready,
  output logic [7:0]                 err_rsp_tag,
  output logic                       poison_drop
);

  logic                 head_read;
  logic [7:0]           head_rtag;
  logic [2:0]           head_beats;
  logic [3:0]           both_beats;
  logic                 second_flag_valid;
  logic                 second_read_valid;
  logic [NUM_LINKS-1:0] rows_left;
  logic [NUM_LINKS-1:0] row_shared;
  logic                 blocked;
  logic                 table_room;
  logic [NUM_LINKS-1:0] head_eligible;
  logic [NUM_LINKS-1:0] header_short;
  logic                 only_link;
  logic                 ready;
  logic                 drop_flag;
  logic                 answer_read;
  logic                 issue;

  logic                 second_valid;
  logic                 second_read;
  logic [8:0]           second_stream;
  logic [47:0]          second_addr_n;
  logic [31:0]          second_value_n;
  logic [2:0]           second_beats;
  logic                 second_clk;
  logic [NUM_LINKS-1:0] second_eligible;
  logic [NUM_LINKS-1:0] spare;
  logic                 header_stuck;
  logic [NUM_LINKS-1:0] release_eligible;
  logic [NUM_LINKS-1:0] best;
  logic                 second_moves;
  logic [7:0]           second_tag;

  logic                 third_valid;
  logic                 third_read;
  logic [NUM_LINKS-1:0] third_link;
  logic [7:0]           third_tag;
  logic [8:0]           third_stream;
  logic [47:0]          third_addr;
  logic [31:0]          third_value;
  logic [2:0]           third_beats;
  logic                 third_clk;
  link_hdr_t            third_hdr;
  logic [30:0]          third_track;
  logic                 stage4_clk;

  // A read keeps its rtag and length in the value field of its entry.
  assign head_read = head_entry.is_read;
  assign head_rtag = head_entry.value[7:0];
  assign head_beats = {1'b0, head_entry.value[9:8]} + 3'd1;

  // block the stream of a flag that is released but not yet in the table
  assign blocked = flag_hit || (second_valid && !second_read && second_stream == head_entry.stream);
  assign table_room = ({1'b0, flag_used} + {4'd0, second_valid && !second_read}) < 5'(RELEASED_FLAG_ENTRIES);

  // Count what stage 2 can take in this cycle against the registered counters, so that the popped
  // head always finds a link in stage 2. Stage 2 is taken to reach every link, because its link
  // choice comes too late for the decision. A link whose data-only beat is in stage 2 next cycle
  // needs no row, since the head can share it. A waiting write header is not counted: it avoids the
  // link of stage 2, and it leaves the head's only link alone in the decision cycle (header_hold).
  assign both_beats = {1'b0, head_beats} + {1'b0, second_beats};
  assign second_flag_valid = second_valid && !second_read;
  assign second_read_valid = second_valid && second_read;
  assign row_shared = share_next;

  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      rows_left[l] = rows[l] > {4'd0, second_valid};
      if (head_read) begin
        head_eligible[l] = link_usable[l] && (rows_left[l] || row_shared[l]) && read_credits[l] >= (second_read_valid ? both_beats : {1'b0, head_beats}) && read_entries[l] > {3'd0, second_read_valid};
      end else begin
        head_eligible[l] = link_usable[l] && (rows_left[l] || row_shared[l]) && !tracker_busy[l] && (second_flag_valid ? tag_spare[l] : tag_free[l]);
      end

      // The header's rows or tag would leave the head nothing on this link. A header with its next
      // beat behind it in stage 1 can take the last rows, since the head then shares that beat's row.
      header_short[l] = header_eligible[l] && ((rows[l] <= {1'b0, header_beats} && !share_after_header) || (!head_read && !tag_spare[l]));
    end
  end

  // Release decision. A completion valid at the partition port in cycle 0 sets its bitmap bit at
  // the end of cycle 0, the scan engine registers head_passed in cycle 1, the hold queue's
  // transport register holds it in cycle 2, and the decision below uses it in cycle 3. Stage 2
  // takes the link and tag in cycle 4, stage 3 forms the header in cycle 5, and the stage 4
  // register drives the issue bus in cycle 6, so the slice presents the request at the
  // partition's iss port in cycle 7.
  assign ready = head_valid && head_passed && !blocked;
  assign drop_flag = ready && poison_hit && !head_read;
  assign answer_read = ready && poison_hit && head_read && !err_rsp_valid;
  assign issue = ready && !poison_hit && (!second_valid || second_moves) && (head_eligible != '0) && (head_read || table_room);
  assign pop = drop_flag || answer_read || issue;

  // Keep a waiting write header off the only link of a head that pops in this cycle. The hold leaves
  // out whether stage 2 moves, which is late and false only after a link went down, so the header
  // can also wait in such a cycle.
  assign only_link = (head_eligible & (head_eligible - 1'b1)) == '0;
  assign header_hold = (ready && !poison_hit && (head_read || table_room) && only_link) ? (head_eligible & header_short) : '0;

  // stage 2 register
  always_ff @(posedge clk) begin
    if (rst) begin
      second_valid <= 1'b0;
    end else if (issue) begin
      second_valid <= 1'b1;
    end else if (second_moves) begin
      second_valid <= 1'b0;
    end
  end

  pob_icg u_second_gate (
    .clk(clk),
    .enable(issue),
    .scan_en(scan_en),
    .gated_clk(second_clk)
  );

  // Stage 2 keeps address and value inverted, so that the QN-only flip-flops pass them on without inverters.
  always_ff @(posedge second_clk) begin
    second_read <= head_read;
    second_stream <= head_entry.stream;
    second_addr_n <= ~head_entry.addr;
    second_value_n <= ~head_entry.value;
    second_beats <= head_beats;
  end

  // Choose the link again with this cycle's counters and costs. Stage 2 waits only when a link that
  // the decision counted on has gone down.
  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      if (second_read) begin
        second_eligible[l] = link_usable[l] && (rows[l] != 5'd0 || share_link[l]) && read_credits[l] >= {1'b0, second_beats} && read_entries[l] != 4'd0;
      end else begin
        second_eligible[l] = link_usable[l] && (rows[l] != 5'd0 || share_link[l]) && tag_free[l];
      end
    end
  end

  // Leave a waiting write header its only link whenever the release has another one.
  assign spare = second_eligible & ~header_eligible;
  assign header_stuck = (header_eligible != '0) && ((header_eligible & (header_eligible - 1'b1)) == '0);
  assign release_eligible = (header_stuck && spare != '0) ? spare : second_eligible;

  pob_pick u_pick (
    .eligible(release_eligible),
    .cheaper(cheaper),
    .best(best),
    .second()
  );

  assign release_take = second_valid ? best : '0;
  assign release_flag = !second_read;
  assign release_beats = second_beats;
  assign second_moves = release_take != '0;
  assign stage2_valid = second_valid;

  always_comb begin
    second_tag = '0;
    insert_link = '0;
    for (int l = 0; l < NUM_LINKS; l++) begin
      if (best[l]) begin
        second_tag = alloc_ptr[l];
        insert_link = 2'(l);
      end
    end
  end

  // table entry gets its link and tag
  assign insert_valid = second_moves && !second_read;
  assign insert_stream = second_stream;
  assign insert_tag = second_tag;

  // stage 3 register
  always_ff @(posedge clk) begin
    if (rst) begin
      third_valid <= 1'b0;
    end else begin
      third_valid <= second_moves;
    end
  end

  pob_icg u_third_gate (
    .clk(clk),
    .enable(second_moves),
    .scan_en(scan_en),
    .gated_clk(third_clk)
  );

  always_ff @(posedge third_clk) begin
    third_read <= second_read;
    third_link <= best;
    third_tag <= second_tag;
    third_stream <= second_stream;
    third_addr <= ~second_addr_n;
    third_value <= ~second_value_n;
    third_beats <= second_beats;
  end

  // link header and tracker word
  always_comb begin
    third_hdr = '0;
    third_hdr.stream = third_stream;
    third_hdr.addr = third_addr;
    if (third_read) begin
      third_hdr.kind = KIND_READ;
      third_hdr.len_m1 = third_beats - 3'd1;
      third_hdr.rtag = third_value[7:0];
    end else begin
      third_hdr.kind = KIND_FLAG;
      third_hdr.link_tag = third_tag;
      third_hdr.value = third_value;
    end
  end

  assign third_track = {1'b0, now, KIND_FLAG, 3'd0, third_stream};

  // issue bus, straight from the stage 3 registers
  assign bus_rel_link = third_valid ? third_link : '0;
  assign bus_rel_hdr = third_hdr;

  // stage 4 tracker entry or outstanding-read entry
  always_ff @(posedge clk) begin
    if (rst) begin
      publish_link <= '0;
      read_alloc_valid <= '0;
    end else begin
      publish_link <= (third_valid && !third_read) ? third_link : '0;
      read_alloc_valid <= (third_valid && third_read) ? third_link : '0;
    end
  end

  pob_icg u_stage4_gate (
    .clk(clk),
    .enable(third_valid),
    .scan_en(scan_en),
    .gated_clk(stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    publish_tag <= third_tag;
    track_word <= {^third_track, third_track};
    read_alloc_rtag <= third_value[7:0];
    read_alloc_len_m1 <= third_beats - 3'd1;
  end

  // error response of a poisoned read, held until the merge takes it
  always_ff @(posedge clk) begin
    if (rst) begin
      err_rsp_valid <= 1'b0;
      poison_drop <= 1'b0;
    end else begin
      if (answer_read) begin
        err_rsp_valid <= 1'b1;
      end else if (err_rsp_ready) begin
        err_rsp_valid <= 1'b0;
      end
      poison_drop <= drop_flag;
    end
  end

  always_ff @(posedge clk) begin
    if (answer_read) begin
      err_rsp_tag <= head_rtag;
    end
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

  // usable links at the last decision that issued
  logic [NUM_LINKS-1:0] decision_usable;

  always_ff @(posedge clk) begin
    if (issue) begin
      decision_usable <= link_usable;
    end
  end

  // check the lane rules
  assert property (@(posedge clk) disable iff (rst || !reset_seen) (release_take & (release_take - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !pop || head_valid);
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !second_valid || second_moves || (decision_usable & ~link_usable) != '0);

endmodule
