// Fabric lane of the splitter

module pob_split
  import pob_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic [15:0]                now,

  // fabric request
  input  logic                       fab_req_valid,
  output logic                       fab_req_ready,
  input  logic                       fab_req_last,
  input  logic [127:0]               fab_req_hdr,
  input  logic [255:0]               fab_req_data,

  // link state
  input  logic [NUM_LINKS-1:0]       link_usable,
  input  logic [NUM_LINKS-1:0][7:0]  alloc_ptr,
  input  logic [NUM_LINKS-1:0]       tag_free,
  input  logic [NUM_LINKS-1:0][4:0]  rows,
  input  logic [NUM_LINKS*(NUM_LINKS-1)/2-1:0] cheaper,
  input  logic [NUM_LINKS-1:0]       release_take,
  input  logic [NUM_LINKS-1:0]       header_hold,
  output logic [NUM_LINKS-1:0]       write_take,
  output logic [3:0]                 write_beats,
  output logic [NUM_LINKS-1:0]       header_eligible,
  output logic [NUM_LINKS-1:0]       share_link,
  output logic [NUM_LINKS-1:0]       share_next,
  output logic                       share_after_header,

  // fence table
  input  logic                       sweep,
  output logic                       fence_request,
  output logic                       fence_read,
  output logic                       fence_taken,
  output logic [8:0]                 fence_stream,
  input  logic                       fence_hold,
  output logic                       fence_update,
  output logic [1:0]                 fence_link,
  output logic [7:0]                 fence_tag,
  input  logic                       fence_valid,
  input  logic [NUM_LINKS-1:0][7:0]  fence,
  input  logic [NUM_LINKS-1:0]       fence_lap,

  // hold queue
  input  logic                       hold_almost_full,
  output logic                       push_valid,
  output hold_entry_t                push_entry,

  // issue bus, stage 3
  output logic [NUM_LINKS-1:0]       bus_hdr_link,
  output logic [127:0]               bus_hdr,
  output logic [NUM_LINKS-1:0]       bus_data_link,
  output logic [255:0]               bus_data,

  // publication and tracker word, stage 4
  output logic [NUM_LINKS-1:0]       publish_link,
  output logic [7:0]                 publish_tag,
  output logic [31:0]                track_word,

  output logic                       request_error
);

  // Stages 1 and 3 store the request inverted (names ending in _n). The kit's scan flip-flops have only an
  // inverted output, so a pipeline bit that changes polarity from stage to stage needs no inverter.

  // port register and skid entry
  logic         first_valid;
  logic         first_last_n;
  logic [127:0] first_hdr_n;
  logic [255:0] first_data_n;
  logic         first_last;
  logic [127:0] first_hdr;
  logic         skid_valid;
  logic         skid_last_n;
  logic [127:0] skid_hdr_n;
  logic [255:0] skid_data_n;
  logic         accept;
  logic         second_load;
  logic         first_load;
  logic         skid_load;
  logic         skid_valid_next;
  logic         first_clk;
  logic         skid_clk;

  // framing and decode
  fab_hdr_t     first_fields;
  logic [2:0]   beats_left;
  logic         in_body;
  logic         expect_last;
  logic         drop;
  logic         error_next;

  // stage 2
  logic         second_valid;
  logic         second_write;
  logic         second_data;
  logic         second_flag;
  logic         second_read;
  logic [8:0]   second_stream;
  logic [2:0]   second_len_m1;
  logic [7:0]   second_rtag;
  logic [47:0]  second_addr;
  logic [31:0]  second_value;
  logic [255:0] second_beat;
  logic         second_clk;
  logic [NUM_LINKS-1:0] eligible;
  logic [NUM_LINKS-1:0] best;
  logic [NUM_LINKS-1:0] runner_up;
  logic [NUM_LINKS-1:0] avoid;
  logic [NUM_LINKS-1:0] choice;
  logic [NUM_LINKS-1:0] open_link;
  logic [NUM_LINKS-1:0] second_link;
  logic [7:0]   second_tag;
  logic         second_moves;
  logic         second_held;

  // stage 3
  logic         third_write;
  logic         third_data;
  logic         third_flag;
  logic         third_read;
  logic [NUM_LINKS-1:0] third_link;
  logic [7:0]   third_tag;
  logic [8:0]   third_stream;
  logic [2:0]   third_len_m1;
  logic [7:0]   third_rtag_n;
  logic [47:0]  third_addr_n;
  logic [31:0]  third_value_n;
  logic [255:0] third_beat_n;
  logic [7:0]   third_rtag;
  logic [47:0]  third_addr;
  logic [31:0]  third_value;
  logic         third_clk;
  link_hdr_t    third_hdr;
  logic [30:0]  third_track;
  logic         hdr_clk;

  // accept while the skid entry is empty and the fence table is not being cleared
  assign accept = fab_req_valid && fab_req_ready;
  assign second_load = second_moves || !second_valid;
  assign first_load = second_load || !first_valid;
  assign skid_load = accept && !first_load;
  assign skid_valid_next = second_load ? 1'b0 : (skid_valid || skid_load);

  always_ff @(posedge clk) begin
    if (rst) begin
      fab_req_ready <= 1'b0;
      first_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      fab_req_ready <= !skid_valid_next && !sweep;
      if (first_load) begin
        first_valid <= skid_valid || accept;
      end
      skid_valid <= skid_valid_next;
    end
  end

  pob_icg u_first_gate (
    .clk(clk),
    .enable(first_load && (skid_valid || accept)),
    .scan_en(scan_en),
    .gated_clk(first_clk)
  );

  pob_icg u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .scan_en(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge first_clk) begin
    first_last_n <= skid_valid ? skid_last_n : ~fab_req_last;
    first_hdr_n <= skid_valid ? skid_hdr_n : ~fab_req_hdr;
    first_data_n <= skid_valid ? skid_data_n : ~fab_req_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_last_n <= ~fab_req_last;
    skid_hdr_n <= ~fab_req_hdr;
    skid_data_n <= ~fab_req_data;
  end

  assign first_last = ~first_last_n;
  assign first_hdr = ~first_hdr_n;

  // frame by the header length, whatever last says
  assign first_fields = fab_hdr_t'(first_hdr);
  assign in_body = beats_left != 3'd0;

  always_comb begin
    drop = 1'b0;
    if (in_body) begin
      expect_last = beats_left == 3'd1;
    end else begin
      case (first_fields.kind)
        KIND_WRITE: begin
          expect_last = first_fields.len_m1 == 3'd0;
        end
        KIND_READ: begin
          expect_last = 1'b1;
          drop = first_fields.len_m1 > 3'd3;
        end
        KIND_FLAG: begin
          expect_last = 1'b1;
        end
        default: begin
          expect_last = 1'b1;
          drop = 1'b1;
        end
      endcase
    end
  end

  assign error_next = first_valid && second_load && (drop || (first_last != expect_last));

  always_ff @(posedge clk) begin
    if (rst) begin
      beats_left <= '0;
      request_error <= 1'b0;
    end else begin
      request_error <= error_next;
      if (first_valid && second_load) begin
        if (in_body) begin
          beats_left <= beats_left - 3'd1;
        end else if (first_fields.kind == KIND_WRITE) begin
          beats_left <= first_fields.len_m1;
        end
      end
    end
  end

  // stage 2 register
  always_ff @(posedge clk) begin
    if (rst) begin
      second_valid <= 1'b0;
      second_write <= 1'b0;
      second_data <= 1'b0;
      second_flag <= 1'b0;
      second_read <= 1'b0;
    end else if (second_load) begin
      second_valid <= first_valid && !drop;
      second_write <= first_valid && !in_body && first_fields.kind == KIND_WRITE;
      second_data <= first_valid && in_body;
      second_flag <= first_valid && !in_body && first_fields.kind == KIND_FLAG;
      second_read <= first_valid && !in_body && first_fields.kind == KIND_READ && !drop;
    end
  end

  pob_icg u_second_gate (
    .clk(clk),
    .enable(second_load && first_valid),
    .scan_en(scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_stream <= first_fields.stream;
    second_len_m1 <= (first_fields.kind == KIND_FLAG) ? 3'd0 : first_fields.len_m1;
    second_rtag <= first_fields.rtag;
    second_addr <= first_fields.addr;
    second_value <= first_fields.value;
    second_beat <= ~first_data_n;
  end

  // find the write's link, avoiding the links of the release lane
  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      eligible[l] = link_usable[l] && tag_free[l] && (rows[l] >= {1'b0, 1'b0, 3'(second_len_m1)} + 5'd1);
    end
  end

  pob_pick u_pick (
    .eligible(eligible),
    .cheaper(cheaper),
    .best(best),
    .second(runner_up)
  );

  // Stage 2 of the release lane takes its link now, and a head popped now may need its only link
  // next cycle. The header takes its runner-up or waits a cycle.
  assign avoid = release_take | header_hold;
  assign choice = ((best & avoid) == '0) ? best : (((runner_up & avoid) == '0) ? runner_up : '0);
  assign header_eligible = (second_valid && second_write) ? eligible : '0;

  // A data-only beat in stage 2 always moves, so a release can share its row on the bus. A body beat
  // in stage 1 is in stage 2 next cycle, on the open link, or on the link of the write header ahead of
  // it if that header moves.
  assign share_link = (second_valid && second_data) ? open_link : '0;
  assign share_next = (first_valid && in_body && !(second_valid && second_write)) ? open_link : '0;
  assign share_after_header = first_valid && in_body && second_valid && second_write;

  // stage 2 holds for the fence bank, a missing link or a full hold queue
  assign fence_request = second_valid && !second_data;
  assign second_held = (fence_request && fence_hold)
                    || (second_write && choice == '0)
                    || ((second_flag || second_read) && hold_almost_full);
  assign second_moves = second_valid && !second_held;

  // Read the bank whenever stage 2 holds a fence reader and the bank is free, to keep the link
  // choice off the SRAM inputs. A read whose request then waits is repeated in the next cycle.
  assign fence_read = fence_request && !fence_hold;
  assign fence_taken = second_moves && !second_data;
  assign fence_stream = second_stream;
  assign write_take = (second_moves && second_write) ? choice : '0;
  assign write_beats = 4'(second_len_m1) + 4'd1;
  assign second_link = second_write ? choice : open_link;

  always_comb begin
    second_tag = '0;
    for (int l = 0; l < NUM_LINKS; l++) begin
      if (choice[l]) begin
        second_tag = alloc_ptr[l];
      end
    end
  end

  // remember the link of an open write for its later beats
  always_ff @(posedge clk) begin
    if (rst) begin
      open_link <= '0;
    end else if (second_moves && second_write) begin
      open_link <= choice;
    end
  end

  // stage 3 register
  always_ff @(posedge clk) begin
    if (rst) begin
      third_write <= 1'b0;
      third_data <= 1'b0;
      third_flag <= 1'b0;
      third_read <= 1'b0;
    end else begin
      third_write <= second_moves && second_write;
      third_data <= second_moves && second_data;
      third_flag <= second_moves && second_flag;
      third_read <= second_moves && second_read;
    end
  end

  pob_icg u_third_gate (
    .clk(clk),
    .enable(second_moves),
    .scan_en(scan_en),
    .gated_clk(third_clk)
  );

  always_ff @(posedge third_clk) begin
    third_link <= second_link;
    third_tag <= second_tag;
    third_stream <= second_stream;
    third_len_m1 <= second_len_m1;
    third_rtag_n <= ~second_rtag;
    third_addr_n <= ~second_addr;
    third_value_n <= ~second_value;
    third_beat_n <= ~second_beat;
  end

  assign third_rtag = ~third_rtag_n;
  assign third_addr = ~third_addr_n;
  assign third_value = ~third_value_n;

  // fence update of a posted write
  assign fence_update = third_write;
  assign fence_tag = third_tag;

  always_comb begin
    fence_link = '0;
    for (int l = 0; l < NUM_LINKS; l++) begin
      if (third_link[l]) begin
        fence_link = 2'(l);
      end
    end
  end

  // hold-queue entry of a flag or read
  assign push_valid = third_flag || third_read;

  always_comb begin
    push_entry = '0;
    push_entry.fence = fence;
    push_entry.fence_lap = fence_lap;
    push_entry.fence_valid = fence_valid;
    push_entry.is_read = third_read;
    push_entry.stream = third_stream;
    push_entry.addr = third_addr;
    if (third_read) begin
      push_entry.value = {22'd0, third_len_m1[1:0], third_rtag};
    end else begin
      push_entry.value = third_value;
    end
  end

  // link header and tracker word of a posted write
  always_comb begin
    third_hdr = '0;
    third_hdr.kind = KIND_WRITE;
    third_hdr.len_m1 = third_len_m1;
    third_hdr.stream = third_stream;
    third_hdr.link_tag = third_tag;
    third_hdr.addr = third_addr;
  end

  assign third_track = {1'b0, now, KIND_WRITE, third_len_m1, third_stream};

  // issue bus, straight from the stage 3 registers
  assign bus_hdr_link = third_write ? third_link : '0;
  assign bus_data_link = (third_write || third_data) ? third_link : '0;
  assign bus_hdr = third_hdr;
  assign bus_data = ~third_beat_n;

  // stage 4 publication and tracker word
  always_ff @(posedge clk) begin
    if (rst) begin
      publish_link <= '0;
    end else begin
      publish_link <= bus_hdr_link;
    end
  end

  pob_icg u_hdr_gate (
    .clk(clk),
    .enable(third_write),
    .scan_en(scan_en),
    .gated_clk(hdr_clk)
  );

  always_ff @(posedge hdr_clk) begin
    publish_tag <= third_tag;
    track_word <= {^third_track, third_track};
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

  // check the lane rules
  assert property (@(posedge clk) disable iff (rst || !reset_seen) (write_take & release_take) == '0);
  assert property (@(posedge clk) disable iff (rst || !reset_seen) (write_take & header_hold) == '0);
  assert property (@(posedge clk) disable iff (rst || !reset_seen) (write_take & (write_take - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !second_data || open_link != '0);
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !skid_valid || first_valid);

endmodule
