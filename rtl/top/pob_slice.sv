// Link slice

module pob_slice
  import pob_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [15:0]  now,

  // broadcast issue bus, stage 3
  input  logic         bus_hdr_select,
  input  logic [127:0] bus_hdr,
  input  logic         bus_rel_select,
  input  logic [127:0] bus_rel_hdr,
  input  logic         bus_data_select,
  input  logic [255:0] bus_data,

  // partition
  output logic         iss_hdr_valid,
  output logic [127:0] iss_hdr,
  output logic         iss_data_valid,
  output logic [255:0] iss_data,
  input  logic         rdc_valid,
  output logic         rdc_ready,
  input  logic         rdc_last,
  input  logic [7:0]   rdc_tag,
  input  logic [1:0]   rdc_status,
  input  logic [255:0] rdc_data,
  input  logic         sts_up,
  input  logic         sts_tx_credit,
  input  logic [2:0]   sts_error,
  output logic         cfg_enable,

  // ordering core
  input  logic         cpl_accepted,
  input  logic [7:0]   cpl_accepted_tag,
  input  logic         track_valid,
  input  logic [7:0]   track_tag,
  input  logic [31:0]  track_data,
  input  logic         read_alloc_valid,
  input  logic [7:0]   read_alloc_rtag,
  input  logic [2:0]   read_alloc_len_m1,
  input  logic [7:0]   retire_ptr,
  input  logic [7:0]   issue_ptr,
  input  logic [7:0]   alloc_ptr,
  input  logic [11:0]  load_beats,
  output logic         link_usable,
  output logic         tx_credit_return,
  output logic         read_credit_return,
  output logic         read_entry_return,
  output logic         load_return_valid,
  output logic [3:0]   load_return_beats,
  output logic         tracker_busy,
  output logic         abort_retire,
  output logic [7:0]   walk_tag,
  input  logic         walk_done,
  input  logic         walk_stall,
  output logic         poison_set_valid,
  output logic [8:0]   poison_set_stream,

  // responses toward the merge
  output logic         rsp_request,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic         rsp_last,
  output logic [7:0]   rsp_tag,
  output logic [1:0]   rsp_status,
  output logic         rsp_zero,
  output logic [255:0] rsp_data,

  // register block
  input  logic         enable_write,
  input  logic         enable_value,
  input  logic         abort_start,
  input  logic [1:0]   status_select,
  output logic [31:0]  status_word,
  output logic [1:0]   state,
  output logic         link_up,
  output logic         link_aborted,
  output logic         receive_error,
  output logic         unmatched,
  output logic         tracker_parity_error
);

  logic        walk_read_valid;
  logic        walk_read_ready;
  logic        walk_result_valid;
  logic [8:0]  walk_result_stream;
  logic        walk_result_error;
  logic        tracker_idle;
  logic        hold;
  logic        rdc_stopped;
  logic        table_quiet;
  logic        answer;
  logic        answer_done;
  logic [15:0] latency_last;
  logic [15:0] latency_max;
  logic [31:0] completion_count;

  // The issue port is driven straight from the broadcast bus registers, so a row reaches the partition in
  // the cycle it is on the bus.
  assign iss_hdr_valid = bus_hdr_select || bus_rel_select;
  assign iss_hdr = bus_rel_select ? bus_rel_hdr : bus_hdr;
  assign iss_data_valid = bus_data_select;
  assign iss_data = bus_data;

  // link state and abort
  pob_link_state u_state (
    .clk(clk),
    .rst(rst),
    .sts_up(sts_up),
    .enable_write(enable_write),
    .enable_value(enable_value),
    .abort_start(abort_start),
    .state(state),
    .link_up(link_up),
    .link_usable(link_usable),
    .cfg_enable(cfg_enable),
    .retire_ptr(retire_ptr),
    .issue_ptr(issue_ptr),
    .alloc_ptr(alloc_ptr),
    .walk_tag(walk_tag),
    .walk_done(walk_done),
    .walk_stall(walk_stall),
    .poison_set_valid(poison_set_valid),
    .poison_set_stream(poison_set_stream),
    .abort_retire(abort_retire),
    .walk_read_valid(walk_read_valid),
    .walk_read_ready(walk_read_ready),
    .walk_result_valid(walk_result_valid),
    .walk_result_stream(walk_result_stream),
    .walk_result_error(walk_result_error),
    .tracker_idle(tracker_idle),
    .hold(hold),
    .rdc_stopped(rdc_stopped),
    .table_quiet(table_quiet),
    .answer(answer),
    .answer_done(answer_done),
    .link_aborted(link_aborted)
  );

  // write tracker
  pob_tracker u_tracker (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .now(now),
    .cancel(abort_retire),
    .track_valid(track_valid),
    .track_tag(track_tag),
    .track_data(track_data),
    .cpl_accepted(cpl_accepted),
    .cpl_accepted_tag(cpl_accepted_tag),
    .sts_tx_credit(sts_tx_credit),
    .tx_credit_return(tx_credit_return),
    .walk_read_valid(walk_read_valid),
    .walk_read_tag(walk_tag),
    .walk_read_ready(walk_read_ready),
    .walk_result_valid(walk_result_valid),
    .walk_result_stream(walk_result_stream),
    .walk_result_error(walk_result_error),
    .load_return_valid(load_return_valid),
    .load_return_beats(load_return_beats),
    .latency_last(latency_last),
    .latency_max(latency_max),
    .parity_error(tracker_parity_error),
    .idle(tracker_idle),
    .busy(tracker_busy)
  );

  // outstanding reads and their responses
  pob_read_table u_reads (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .alloc_valid(read_alloc_valid),
    .alloc_rtag(read_alloc_rtag),
    .alloc_len_m1(read_alloc_len_m1),
    .rdc_valid(rdc_valid),
    .rdc_ready(rdc_ready),
    .rdc_last(rdc_last),
    .rdc_tag(rdc_tag),
    .rdc_status(rdc_status),
    .rdc_data(rdc_data),
    .rsp_request(rsp_request),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_last(rsp_last),
    .rsp_tag(rsp_tag),
    .rsp_status(rsp_status),
    .rsp_zero(rsp_zero),
    .rsp_data(rsp_data),
    .read_credit_return(read_credit_return),
    .read_entry_return(read_entry_return),
    .unmatched(unmatched),
    .hold(hold),
    .stopped(rdc_stopped),
    .quiet(table_quiet),
    .answer(answer),
    .answer_done(answer_done)
  );

  // counters
  always_ff @(posedge clk) begin
    if (rst) begin
      completion_count <= '0;
      receive_error <= 1'b0;
    end else begin
      if (cpl_accepted) begin
        completion_count <= completion_count + 32'd1;
      end
      receive_error <= (sts_error != 3'd0);
    end
  end

  // The register block selects the word a cycle ahead and takes it a cycle later, so it needs no register here.
  always_comb begin
    case (status_select)
      2'd0: status_word = {8'd0, alloc_ptr, issue_ptr, retire_ptr};
      2'd1: status_word = {20'd0, load_beats};
      2'd2: status_word = {latency_max, latency_last};
      default: status_word = completion_count;
    endcase
  end

endmodule
