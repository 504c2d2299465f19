// Ruteng-POB top level

module pob_top
  import pob_pkg::*;
(
  // core clock and reset
  input  logic         core_clk,
  input  logic         core_rst,

  // fabric request
  input  logic         fab_req_valid,
  output logic         fab_req_ready,
  input  logic         fab_req_last,
  input  logic [127:0] fab_req_hdr,
  input  logic [255:0] fab_req_data,

  // fabric response
  output logic         fab_rsp_valid,
  input  logic         fab_rsp_ready,
  output logic         fab_rsp_last,
  output logic [7:0]   fab_rsp_tag,
  output logic [1:0]   fab_rsp_status,
  output logic [255:0] fab_rsp_data,

  // register port
  input  logic         reg_clk,
  input  logic         reg_rst,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  // link 0
  input  logic         link0_rx_clk_0,
  input  logic         link0_rx_rst_0,
  input  logic [31:0]  link0_rx_data_0,
  input  logic         link0_rx_ctrl_0,
  input  logic         link0_rx_clk_1,
  input  logic         link0_rx_rst_1,
  input  logic [31:0]  link0_rx_data_1,
  input  logic         link0_rx_ctrl_1,
  input  logic         link0_rx_clk_2,
  input  logic         link0_rx_rst_2,
  input  logic [31:0]  link0_rx_data_2,
  input  logic         link0_rx_ctrl_2,
  input  logic         link0_rx_clk_3,
  input  logic         link0_rx_rst_3,
  input  logic [31:0]  link0_rx_data_3,
  input  logic         link0_rx_ctrl_3,
  input  logic         link0_tx_clk,
  input  logic         link0_tx_rst,
  output logic         link0_tx_valid,
  output logic         link0_tx_head,
  output logic [127:0] link0_tx_data,

  // link 1
  input  logic         link1_rx_clk_0,
  input  logic         link1_rx_rst_0,
  input  logic [31:0]  link1_rx_data_0,
  input  logic         link1_rx_ctrl_0,
  input  logic         link1_rx_clk_1,
  input  logic         link1_rx_rst_1,
  input  logic [31:0]  link1_rx_data_1,
  input  logic         link1_rx_ctrl_1,
  input  logic         link1_rx_clk_2,
  input  logic         link1_rx_rst_2,
  input  logic [31:0]  link1_rx_data_2,
  input  logic         link1_rx_ctrl_2,
  input  logic         link1_rx_clk_3,
  input  logic         link1_rx_rst_3,
  input  logic [31:0]  link1_rx_data_3,
  input  logic         link1_rx_ctrl_3,
  input  logic         link1_tx_clk,
  input  logic         link1_tx_rst,
  output logic         link1_tx_valid,
  output logic         link1_tx_head,
  output logic [127:0] link1_tx_data,

  // link 2
  input  logic         link2_rx_clk_0,
  input  logic         link2_rx_rst_0,
  input  logic [31:0]  link2_rx_data_0,
  input  logic         link2_rx_ctrl_0,
  input  logic         link2_rx_clk_1,
  input  logic         link2_rx_rst_1,
  input  logic [31:0]  link2_rx_data_1,
  input  logic         link2_rx_ctrl_1,
  input  logic         link2_rx_clk_2,
  input  logic         link2_rx_rst_2,
  input  logic [31:0]  link2_rx_data_2,
  input  logic         link2_rx_ctrl_2,
  input  logic         link2_rx_clk_3,
  input  logic         link2_rx_rst_3,
  input  logic [31:0]  link2_rx_data_3,
  input  logic         link2_rx_ctrl_3,
  input  logic         link2_tx_clk,
  input  logic         link2_tx_rst,
  output logic         link2_tx_valid,
  output logic         link2_tx_head,
  output logic [127:0] link2_tx_data,

  // link 3
  input  logic         link3_rx_clk_0,
  input  logic         link3_rx_rst_0,
  input  logic [31:0]  link3_rx_data_0,
  input  logic         link3_rx_ctrl_0,
  input  logic         link3_rx_clk_1,
  input  logic         link3_rx_rst_1,
  input  logic [31:0]  link3_rx_data_1,
  input  logic         link3_rx_ctrl_1,
  input  logic         link3_rx_clk_2,
  input  logic         link3_rx_rst_2,
  input  logic [31:0]  link3_rx_data_2,
  input  logic         link3_rx_ctrl_2,
  input  logic         link3_rx_clk_3,
  input  logic         link3_rx_rst_3,
  input  logic [31:0]  link3_rx_data_3,
  input  logic         link3_rx_ctrl_3,
  input  logic         link3_tx_clk,
  input  logic         link3_tx_rst,
  output logic         link3_tx_valid,
  output logic         link3_tx_head,
  output logic [127:0] link3_tx_data,

  // test
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  logic clk;
  logic port_clk;
  logic rst_stage;
  logic rst;
  logic [15:0] now;

  // partition ports
  logic [NUM_LINKS-1:0]         iss_hdr_valid;
  logic [NUM_LINKS-1:0][127:0]  iss_hdr;
  logic [NUM_LINKS-1:0]         iss_data_valid;
  logic [NUM_LINKS-1:0][255:0]  iss_data;
  logic [NUM_LINKS-1:0]         cpl_valid;
  logic [NUM_LINKS-1:0][7:0]    cpl_tag;
  logic [NUM_LINKS-1:0]         rdc_valid;
  logic [NUM_LINKS-1:0]         rdc_ready;
  logic [NUM_LINKS-1:0]         rdc_last;
  logic [NUM_LINKS-1:0][7:0]    rdc_tag;
  logic [NUM_LINKS-1:0][1:0]    rdc_status;
  logic [NUM_LINKS-1:0][255:0]  rdc_data;
  logic [NUM_LINKS-1:0]         sts_up;
  logic [NUM_LINKS-1:0]         sts_tx_credit;
  logic [NUM_LINKS-1:0][2:0]    sts_error;
  logic [NUM_LINKS-1:0]         cfg_enable;

  // ordering core ports
  logic [NUM_LINKS-1:0]         cpl_accepted;
  logic [NUM_LINKS-1:0][7:0]    cpl_accepted_tag;
  logic [NUM_LINKS-1:0]         cpl_error;
  logic [NUM_LINKS-1:0]         link_usable;
  logic [NUM_LINKS-1:0]         tx_credit_return;
  logic [NUM_LINKS-1:0]         read_credit_return;
  logic [NUM_LINKS-1:0]         read_entry_return;
  logic [NUM_LINKS-1:0]         load_return_valid;
  logic [NUM_LINKS-1:0][3:0]    load_return_beats;
  logic [NUM_LINKS-1:0]         tracker_busy;
  logic [NUM_LINKS-1:0]         abort_retire;
  logic [NUM_LINKS-1:0][7:0]    walk_tag;
  logic [NUM_LINKS-1:0]         walk_done;
  logic [NUM_LINKS-1:0]         walk_stall;
  logic                         poison_set_valid;
  logic [8:0]                   poison_set_stream;
  logic                         poison_clear;
  logic [9:0]                   poison_count;
  logic [NUM_LINKS-1:0]         bus_hdr_link;
  logic [127:0]                 bus_hdr;
  logic [NUM_LINKS-1:0]         bus_rel_link;
  logic [127:0]                 bus_rel_hdr;
  logic [NUM_LINKS-1:0]         bus_data_link;
  logic [255:0]                 bus_data;
  logic [NUM_LINKS-1:0]         track_valid;
  logic [NUM_LINKS-1:0][7:0]    track_tag;
  logic [NUM_LINKS-1:0][31:0]   track_data;
  logic [NUM_LINKS-1:0]         read_alloc_valid;
  logic [7:0]                   read_alloc_rtag;
  logic [2:0]                   read_alloc_len_m1;
  logic                         err_rsp_valid;
  logic                         err_rsp_ready;
  logic [7:0]                   err_rsp_tag;
  logic [NUM_LINKS-1:0][7:0]    retire_ptr;
  logic [NUM_LINKS-1:0][7:0]    issue_ptr;
  logic [NUM_LINKS-1:0][7:0]    alloc_ptr;
  logic [NUM_LINKS-1:0][11:0]   load_beats;
  logic [7:0]                   hold_count;
  logic                         request_error;
  logic                         fence_parity_error;
  logic                         poison_drop;

  // slice outputs
  logic [NUM_LINKS-1:0]         slice_poison_valid;
  logic [NUM_LINKS-1:0][8:0]    slice_poison_stream;
  logic [NUM_LINKS-1:0]         rsp_request;
  logic [NUM_LINKS-1:0]         rsp_valid;
  logic [NUM_LINKS-1:0]         rsp_ready;
  logic [NUM_LINKS-1:0]         rsp_last;
  logic [NUM_LINKS-1:0][7:0]    rsp_tag;
  logic [NUM_LINKS-1:0][1:0]    rsp_status;
  logic [NUM_LINKS-1:0]         rsp_zero;
  logic [NUM_LINKS-1:0][255:0]  rsp_data;
  logic [NUM_LINKS-1:0][1:0]    link_state;
  logic [NUM_LINKS-1:0]         link_up;
  logic [NUM_LINKS-1:0]         link_aborted;
  logic [NUM_LINKS-1:0]         receive_error;
  logic [NUM_LINKS-1:0]         unmatched;
  logic [NUM_LINKS-1:0]         tracker_parity_error;
  logic [NUM_LINKS-1:0][31:0]   status_word;

  // register block outputs
  logic                         enable_write;
  logic [NUM_LINKS-1:0]         enable_value;
  logic [NUM_LINKS-1:0]         abort_start;
  logic [1:0]                   status_select;

  // test clock multiplexers
  pob_clkmux u_core_clkmux (
    .func_clk(core_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk(clk)
  );

  pob_clkmux u_reg_clkmux (
    .func_clk(reg_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk(port_clk)
  );

  // retime the core reset for the top and the partitions
  always_ff @(posedge clk) begin
    rst_stage <= core_rst;
    rst <= rst_stage;
  end

  // count core cycles for issue and completion times
  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
    end else begin
      now <= now + 16'd1;
    end
  end

  // top scan chains are stitched after synthesis
  assign scan_out[3:0] = 4'd0;

  // ordering core
  pob_order u_order (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .fab_req_valid(fab_req_valid),
    .fab_req_ready(fab_req_ready),
    .fab_req_last(fab_req_last),
    .fab_req_hdr(fab_req_hdr),
    .fab_req_data(fab_req_data),
    .cpl_valid(cpl_valid),
    .cpl_tag(cpl_tag),
    .cpl_accepted(cpl_accepted),
    .cpl_accepted_tag(cpl_accepted_tag),
    .cpl_error(cpl_error),
    .link_usable(link_usable),
    .tx_credit_return(tx_credit_return),
    .read_credit_return(read_credit_return),
    .read_entry_return(read_entry_return),
    .load_return_valid(load_return_valid),
    .load_return_beats(load_return_beats),
    .tracker_busy(tracker_busy),
    .abort_retire(abort_retire),
    .walk_tag(walk_tag),
    .walk_done(walk_done),
    .walk_stall(walk_stall),
    .poison_set_valid(poison_set_valid),
    .poison_set_stream(poison_set_stream),
    .poison_clear(poison_clear),
    .poison_count(poison_count),
    .bus_hdr_link(bus_hdr_link),
    .bus_hdr(bus_hdr),
    .bus_rel_link(bus_rel_link),
    .bus_rel_hdr(bus_rel_hdr),
    .bus_data_link(bus_data_link),
    .bus_data(bus_data),
    .track_valid(track_valid),
    .track_tag(track_tag),
    .track_data(track_data),
    .read_alloc_valid(read_alloc_valid),
    .read_alloc_rtag(read_alloc_rtag),
    .read_alloc_len_m1(read_alloc_len_m1),
    .err_rsp_valid(err_rsp_valid),
    .err_rsp_ready(err_rsp_ready),
    .err_rsp_tag(err_rsp_tag),
    .retire_ptr(retire_ptr),
    .issue_ptr(issue_ptr),
    .alloc_ptr(alloc_ptr),
    .load_beats(load_beats),
    .hold_count(hold_count),
    .request_error(request_error),
    .fence_parity_error(fence_parity_error),
    .poison_drop(poison_drop)
  );

  // Only one link aborts at a time, which lets the poison requests share an OR.
  assign poison_set_valid = |slice_poison_valid;
  assign poison_set_stream = ({9{slice_poison_valid[0]}} & slice_poison_stream[0])
                           | ({9{slice_poison_valid[1]}} & slice_poison_stream[1])
                           | ({9{slice_poison_valid[2]}} & slice_poison_stream[2])
                           | ({9{slice_poison_valid[3]}} & slice_poison_stream[3]);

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

  assert property (@(posedge clk) disable iff (rst || !reset_seen) (slice_poison_valid & (slice_poison_valid - 1'b1)) == '0);

  // register block
  pob_regs u_regs (
    .reg_clk(port_clk),
    .reg_rst(reg_rst),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .link_state(link_state),
    .link_up(link_up),
    .link_usable(link_usable),
    .link_status_word(status_word),
    .status_select(status_select),
    .link_aborted(link_aborted),
    .cpl_error(cpl_error),
    .receive_error(receive_error),
    .request_error(request_error),
    .unmatched(unmatched),
    .fence_parity_error(fence_parity_error),
    .tracker_parity_error(tracker_parity_error),
    .poison_drop(poison_drop),
    .poison_count(poison_count),
    .hold_count(hold_count),
    .enable_write(enable_write),
    .enable_value(enable_value),
    .abort_start(abort_start),
    .poison_clear(poison_clear)
  );

  // response merge
  pob_rsp_merge u_merge (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .link_request(rsp_request),
    .link_valid(rsp_valid),
    .link_ready(rsp_ready),
    .link_last(rsp_last),
    .link_tag(rsp_tag),
    .link_status(rsp_status),
    .link_zero(rsp_zero),
    .link_data(rsp_data),
    .err_valid(err_rsp_valid),
    .err_ready(err_rsp_ready),
    .err_tag(err_rsp_tag),
    .fab_rsp_valid(fab_rsp_valid),
    .fab_rsp_ready(fab_rsp_ready),
    .fab_rsp_last(fab_rsp_last),
    .fab_rsp_tag(fab_rsp_tag),
    .fab_rsp_status(fab_rsp_status),
    .fab_rsp_data(fab_rsp_data)
  );

  // link 0 partition
  // Each partition takes its scan_clk pin from the core tree as well, so that in shift both of its clock
  // pins hang on one net and see the one clock together at every corner. In func the partition's test
  // multiplexers leave that pin unused.
  pob_link u_link0 (
    .core_clk(clk),
    .core_rst(rst),
    .rx_clk_0(link0_rx_clk_0),
    .rx_rst_0(link0_rx_rst_0),
    .rx_data_0(link0_rx_data_0),
    .rx_ctrl_0(link0_rx_ctrl_0),
    .rx_clk_1(link0_rx_clk_1),
    .rx_rst_1(link0_rx_rst_1),
    .rx_data_1(link0_rx_data_1),
    .rx_ctrl_1(link0_rx_ctrl_1),
    .rx_clk_2(link0_rx_clk_2),
    .rx_rst_2(link0_rx_rst_2),
    .rx_data_2(link0_rx_data_2),
    .rx_ctrl_2(link0_rx_ctrl_2),
    .rx_clk_3(link0_rx_clk_3),
    .rx_rst_3(link0_rx_rst_3),
    .rx_data_3(link0_rx_data_3),
    .rx_ctrl_3(link0_rx_ctrl_3),
    .tx_clk(link0_tx_clk),
    .tx_rst(link0_tx_rst),
    .tx_valid(link0_tx_valid),
    .tx_head(link0_tx_head),
    .tx_data(link0_tx_data),
    .scan_clk(clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .iss_hdr_valid(iss_hdr_valid[0]),
    .iss_hdr(iss_hdr[0]),
    .iss_data_valid(iss_data_valid[0]),
    .iss_data(iss_data[0]),
    .cpl_valid(cpl_valid[0]),
    .cpl_tag(cpl_tag[0]),
    .rdc_valid(rdc_valid[0]),
    .rdc_ready(rdc_ready[0]),
    .rdc_last(rdc_last[0]),
    .rdc_tag(rdc_tag[0]),
    .rdc_status(rdc_status[0]),
    .rdc_data(rdc_data[0]),
    .sts_up(sts_up[0]),
    .sts_tx_credit(sts_tx_credit[0]),
    .sts_error(sts_error[0]),
    .cfg_enable(cfg_enable[0])
  );

  // link 1 partition
  pob_link u_link1 (
    .core_clk(clk),
    .core_rst(rst),
    .rx_clk_0(link1_rx_clk_0),
    .rx_rst_0(link1_rx_rst_0),
    .rx_data_0(link1_rx_data_0),
    .rx_ctrl_0(link1_rx_ctrl_0),
    .rx_clk_1(link1_rx_clk_1),
    .rx_rst_1(link1_rx_rst_1),
    .rx_data_1(link1_rx_data_1),
    .rx_ctrl_1(link1_rx_ctrl_1),
    .rx_clk_2(link1_rx_clk_2),
    .rx_rst_2(link1_rx_rst_2),
    .rx_data_2(link1_rx_data_2),
    .rx_ctrl_2(link1_rx_ctrl_2),
    .rx_clk_3(link1_rx_clk_3),
    .rx_rst_3(link1_rx_rst_3),
    .rx_data_3(link1_rx_data_3),
    .rx_ctrl_3(link1_rx_ctrl_3),
    .tx_clk(link1_tx_clk),
    .tx_rst(link1_tx_rst),
    .tx_valid(link1_tx_valid),
    .tx_head(link1_tx_head),
    .tx_data(link1_tx_data),
    .scan_clk(clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .iss_hdr_valid(iss_hdr_valid[1]),
    .iss_hdr(iss_hdr[1]),
    .iss_data_valid(iss_data_valid[1]),
    .iss_data(iss_data[1]),
    .cpl_valid(cpl_valid[1]),
    .cpl_tag(cpl_tag[1]),
    .rdc_valid(rdc_valid[1]),
    .rdc_ready(rdc_ready[1]),
    .rdc_last(rdc_last[1]),
    .rdc_tag(rdc_tag[1]),
    .rdc_status(rdc_status[1]),
    .rdc_data(rdc_data[1]),
    .sts_up(sts_up[1]),
    .sts_tx_credit(sts_tx_credit[1]),
    .sts_error(sts_error[1]),
    .cfg_enable(cfg_enable[1])
  );

  // link 2 partition
  pob_link u_link2 (
    .core_clk(clk),
    .core_rst(rst),
    .rx_clk_0(link2_rx_clk_0),
    .rx_rst_0(link2_rx_rst_0),
    .rx_data_0(link2_rx_data_0),
    .rx_ctrl_0(link2_rx_ctrl_0),
    .rx_clk_1(link2_rx_clk_1),
    .rx_rst_1(link2_rx_rst_1),
    .rx_data_1(link2_rx_data_1),
    .rx_ctrl_1(link2_rx_ctrl_1),
    .rx_clk_2(link2_rx_clk_2),
    .rx_rst_2(link2_rx_rst_2),
    .rx_data_2(link2_rx_data_2),
    .rx_ctrl_2(link2_rx_ctrl_2),
    .rx_clk_3(link2_rx_clk_3),
    .rx_rst_3(link2_rx_rst_3),
    .rx_data_3(link2_rx_data_3),
    .rx_ctrl_3(link2_rx_ctrl_3),
    .tx_clk(link2_tx_clk),
    .tx_rst(link2_tx_rst),
    .tx_valid(link2_tx_valid),
    .tx_head(link2_tx_head),
    .tx_data(link2_tx_data),
    .scan_clk(clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .iss_hdr_valid(iss_hdr_valid[2]),
    .iss_hdr(iss_hdr[2]),
    .iss_data_valid(iss_data_valid[2]),
    .iss_data(iss_data[2]),
    .cpl_valid(cpl_valid[2]),
    .cpl_tag(cpl_tag[2]),
    .rdc_valid(rdc_valid[2]),
    .rdc_ready(rdc_ready[2]),
    .rdc_last(rdc_last[2]),
    .rdc_tag(rdc_tag[2]),
    .rdc_status(rdc_status[2]),
    .rdc_data(rdc_data[2]),
    .sts_up(sts_up[2]),
    .sts_tx_credit(sts_tx_credit[2]),
    .sts_error(sts_error[2]),
    .cfg_enable(cfg_enable[2])
  );

  // link 3 partition
  pob_link u_link3 (
    .core_clk(clk),
    .core_rst(rst),
    .rx_clk_0(link3_rx_clk_0),
    .rx_rst_0(link3_rx_rst_0),
    .rx_data_0(link3_rx_data_0),
    .rx_ctrl_0(link3_rx_ctrl_0),
    .rx_clk_1(link3_rx_clk_1),
    .rx_rst_1(link3_rx_rst_1),
    .rx_data_1(link3_rx_data_1),
    .rx_ctrl_1(link3_rx_ctrl_1),
    .rx_clk_2(link3_rx_clk_2),
    .rx_rst_2(link3_rx_rst_2),
    .rx_data_2(link3_rx_data_2),
    .rx_ctrl_2(link3_rx_ctrl_2),
    .rx_clk_3(link3_rx_clk_3),
    .rx_rst_3(link3_rx_rst_3),
    .rx_data_3(link3_rx_data_3),
    .rx_ctrl_3(link3_rx_ctrl_3),
    .tx_clk(link3_tx_clk),
    .tx_rst(link3_tx_rst),
    .tx_valid(link3_tx_valid),
    .tx_head(link3_tx_head),
    .tx_data(link3_tx_data),
    .scan_clk(clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .iss_hdr_valid(iss_hdr_valid[3]),
    .iss_hdr(iss_hdr[3]),
    .iss_data_valid(iss_data_valid[3]),
    .iss_data(iss_data[3]),
    .cpl_valid(cpl_valid[3]),
    .cpl_tag(cpl_tag[3]),
    .rdc_valid(rdc_valid[3]),
    .rdc_ready(rdc_ready[3]),
    .rdc_last(rdc_last[3]),
    .rdc_tag(rdc_tag[3]),
    .rdc_status(rdc_status[3]),
    .rdc_data(rdc_data[3]),
    .sts_up(sts_up[3]),
    .sts_tx_credit(sts_tx_credit[3]),
    .sts_error(sts_error[3]),
    .cfg_enable(cfg_enable[3])
  );

  // link 0 slice
  pob_slice u_slice0 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .now(now),
    .bus_hdr_select(bus_hdr_link[0]),
    .bus_hdr(bus_hdr),
    .bus_rel_select(bus_rel_link[0]),
    .bus_rel_hdr(bus_rel_hdr),
    .bus_data_select(bus_data_link[0]),
    .bus_data(bus_data),
    .iss_hdr_valid(iss_hdr_valid[0]),
    .iss_hdr(iss_hdr[0]),
    .iss_data_valid(iss_data_valid[0]),
    .iss_data(iss_data[0]),
    .rdc_valid(rdc_valid[0]),
    .rdc_ready(rdc_ready[0]),
    .rdc_last(rdc_last[0]),
    .rdc_tag(rdc_tag[0]),
    .rdc_status(rdc_status[0]),
    .rdc_data(rdc_data[0]),
    .sts_up(sts_up[0]),
    .sts_tx_credit(sts_tx_credit[0]),
    .sts_error(sts_error[0]),
    .cfg_enable(cfg_enable[0]),
    .cpl_accepted(cpl_accepted[0]),
    .cpl_accepted_tag(cpl_accepted_tag[0]),
    .track_valid(track_valid[0]),
    .track_tag(track_tag[0]),
    .track_data(track_data[0]),
    .read_alloc_valid(read_alloc_valid[0]),
    .read_alloc_rtag(read_alloc_rtag),
    .read_alloc_len_m1(read_alloc_len_m1),
    .retire_ptr(retire_ptr[0]),
    .issue_ptr(issue_ptr[0]),
    .alloc_ptr(alloc_ptr[0]),
    .load_beats(load_beats[0]),
    .link_usable(link_usable[0]),
    .tx_credit_return(tx_credit_return[0]),
    .read_credit_return(read_credit_return[0]),
    .read_entry_return(read_entry_return[0]),
    .load_return_valid(load_return_valid[0]),
    .load_return_beats(load_return_beats[0]),
    .tracker_busy(tracker_busy[0]),
    .abort_retire(abort_retire[0]),
    .walk_tag(walk_tag[0]),
    .walk_done(walk_done[0]),
    .walk_stall(walk_stall[0]),
    .poison_set_valid(slice_poison_valid[0]),
    .poison_set_stream(slice_poison_stream[0]),
    .rsp_request(rsp_request[0]),
    .rsp_valid(rsp_valid[0]),
    .rsp_ready(rsp_ready[0]),
    .rsp_last(rsp_last[0]),
    .rsp_tag(rsp_tag[0]),
    .rsp_status(rsp_status[0]),
    .rsp_zero(rsp_zero[0]),
    .rsp_data(rsp_data[0]),
    .enable_write(enable_write),
    .enable_value(enable_value[0]),
    .abort_start(abort_start[0]),
    .status_select(status_select),
    .status_word(status_word[0]),
    .state(link_state[0]),
    .link_up(link_up[0]),
    .link_aborted(link_aborted[0]),
    .receive_error(receive_error[0]),
    .unmatched(unmatched[0]),
    .tracker_parity_error(tracker_parity_error[0])
  );

  // link 1 slice
  pob_slice u_slice1 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .now(now),
    .bus_hdr_select(bus_hdr_link[1]),
    .bus_hdr(bus_hdr),
    .bus_rel_select(bus_rel_link[1]),
    .bus_rel_hdr(bus_rel_hdr),
    .bus_data_select(bus_data_link[1]),
    .bus_data(bus_data),
    .iss_hdr_valid(iss_hdr_valid[1]),
    .iss_hdr(iss_hdr[1]),
    .iss_data_valid(iss_data_valid[1]),
    .iss_data(iss_data[1]),
    .rdc_valid(rdc_valid[1]),
    .rdc_ready(rdc_ready[1]),
    .rdc_last(rdc_last[1]),
    .rdc_tag(rdc_tag[1]),
    .rdc_status(rdc_status[1]),
    .rdc_data(rdc_data[1]),
    .sts_up(sts_up[1]),
    .sts_tx_credit(sts_tx_credit[1]),
    .sts_error(sts_error[1]),
    .cfg_enable(cfg_enable[1]),
    .cpl_accepted(cpl_accepted[1]),
    .cpl_accepted_tag(cpl_accepted_tag[1]),
    .track_valid(track_valid[1]),
    .track_tag(track_tag[1]),
    .track_data(track_data[1]),
    .read_alloc_valid(read_alloc_valid[1]),
    .read_alloc_rtag(read_alloc_rtag),
    .read_alloc_len_m1(read_alloc_len_m1),
    .retire_ptr(retire_ptr[1]),
    .issue_ptr(issue_ptr[1]),
    .alloc_ptr(alloc_ptr[1]),
    .load_beats(load_beats[1]),
    .link_usable(link_usable[1]),
    .tx_credit_return(tx_credit_return[1]),
    .read_credit_return(read_credit_return[1]),
    .read_entry_return(read_entry_return[1]),
    .load_return_valid(load_return_valid[1]),
    .load_return_beats(load_return_beats[1]),
    .tracker_busy(tracker_busy[1]),
    .abort_retire(abort_retire[1]),
    .walk_tag(walk_tag[1]),
    .walk_done(walk_done[1]),
    .walk_stall(walk_stall[1]),
    .poison_set_valid(slice_poison_valid[1]),
    .poison_set_stream(slice_poison_stream[1]),
    .rsp_request(rsp_request[1]),
    .rsp_valid(rsp_valid[1]),
    .rsp_ready(rsp_ready[1]),
    .rsp_last(rsp_last[1]),
    .rsp_tag(rsp_tag[1]),
    .rsp_status(rsp_status[1]),
    .rsp_zero(rsp_zero[1]),
    .rsp_data(rsp_data[1]),
    .enable_write(enable_write),
    .enable_value(enable_value[1]),
    .abort_start(abort_start[1]),
    .status_select(status_select),
    .status_word(status_word[1]),
    .state(link_state[1]),
    .link_up(link_up[1]),
    .link_aborted(link_aborted[1]),
    .receive_error(receive_error[1]),
    .unmatched(unmatched[1]),
    .tracker_parity_error(tracker_parity_error[1])
  );

  // link 2 slice
  pob_slice u_slice2 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .now(now),
    .bus_hdr_select(bus_hdr_link[2]),
    .bus_hdr(bus_hdr),
    .bus_rel_select(bus_rel_link[2]),
    .bus_rel_hdr(bus_rel_hdr),
    .bus_data_select(bus_data_link[2]),
    .bus_data(bus_data),
    .iss_hdr_valid(iss_hdr_valid[2]),
    .iss_hdr(iss_hdr[2]),
    .iss_data_valid(iss_data_valid[2]),
    .iss_data(iss_data[2]),
    .rdc_valid(rdc_valid[2]),
    .rdc_ready(rdc_ready[2]),
    .rdc_last(rdc_last[2]),
    .rdc_tag(rdc_tag[2]),
    .rdc_status(rdc_status[2]),
    .rdc_data(rdc_data[2]),
    .sts_up(sts_up[2]),
    .sts_tx_credit(sts_tx_credit[2]),
    .sts_error(sts_error[2]),
    .cfg_enable(cfg_enable[2]),
    .cpl_accepted(cpl_accepted[2]),
    .cpl_accepted_tag(cpl_accepted_tag[2]),
    .track_valid(track_valid[2]),
    .track_tag(track_tag[2]),
    .track_data(track_data[2]),
    .read_alloc_valid(read_alloc_valid[2]),
    .read_alloc_rtag(read_alloc_rtag),
    .read_alloc_len_m1(read_alloc_len_m1),
    .retire_ptr(retire_ptr[2]),
    .issue_ptr(issue_ptr[2]),
    .alloc_ptr(alloc_ptr[2]),
    .load_beats(load_beats[2]),
    .link_usable(link_usable[2]),
    .tx_credit_return(tx_credit_return[2]),
    .read_credit_return(read_credit_return[2]),
    .read_entry_return(read_entry_return[2]),
    .load_return_valid(load_return_valid[2]),
    .load_return_beats(load_return_beats[2]),
    .tracker_busy(tracker_busy[2]),
    .abort_retire(abort_retire[2]),
    .walk_tag(walk_tag[2]),
    .walk_done(walk_done[2]),
    .walk_stall(walk_stall[2]),
    .poison_set_valid(slice_poison_valid[2]),
    .poison_set_stream(slice_poison_stream[2]),
    .rsp_request(rsp_request[2]),
    .rsp_valid(rsp_valid[2]),
    .rsp_ready(rsp_ready[2]),
    .rsp_last(rsp_last[2]),
    .rsp_tag(rsp_tag[2]),
    .rsp_status(rsp_status[2]),
    .rsp_zero(rsp_zero[2]),
    .rsp_data(rsp_data[2]),
    .enable_write(enable_write),
    .enable_value(enable_value[2]),
    .abort_start(abort_start[2]),
    .status_select(status_select),
    .status_word(status_word[2]),
    .state(link_state[2]),
    .link_up(link_up[2]),
    .link_aborted(link_aborted[2]),
    .receive_error(receive_error[2]),
    .unmatched(unmatched[2]),
    .tracker_parity_error(tracker_parity_error[2])
  );

  // link 3 slice
  pob_slice u_slice3 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .now(now),
    .bus_hdr_select(bus_hdr_link[3]),
    .bus_hdr(bus_hdr),
    .bus_rel_select(bus_rel_link[3]),
    .bus_rel_hdr(bus_rel_hdr),
    .bus_data_select(bus_data_link[3]),
    .bus_data(bus_data),
    .iss_hdr_valid(iss_hdr_valid[3]),
    .iss_hdr(iss_hdr[3]),
    .iss_data_valid(iss_data_valid[3]),
    .iss_data(iss_data[3]),
    .rdc_valid(rdc_valid[3]),
    .rdc_ready(rdc_ready[3]),
    .rdc_last(rdc_last[3]),
    .rdc_tag(rdc_tag[3]),
    .rdc_status(rdc_status[3]),
    .rdc_data(rdc_data[3]),
    .sts_up(sts_up[3]),
    .sts_tx_credit(sts_tx_credit[3]),
    .sts_error(sts_error[3]),
    .cfg_enable(cfg_enable[3]),
    .cpl_accepted(cpl_accepted[3]),
    .cpl_accepted_tag(cpl_accepted_tag[3]),
    .track_valid(track_valid[3]),
    .track_tag(track_tag[3]),
    .track_data(track_data[3]),
    .read_alloc_valid(read_alloc_valid[3]),
    .read_alloc_rtag(read_alloc_rtag),
    .read_alloc_len_m1(read_alloc_len_m1),
    .retire_ptr(retire_ptr[3]),
    .issue_ptr(issue_ptr[3]),
    .alloc_ptr(alloc_ptr[3]),
    .load_beats(load_beats[3]),
    .link_usable(link_usable[3]),
    .tx_credit_return(tx_credit_return[3]),
    .read_credit_return(read_credit_return[3]),
    .read_entry_return(read_entry_return[3]),
    .load_return_valid(load_return_valid[3]),
    .load_return_beats(load_return_beats[3]),
    .tracker_busy(tracker_busy[3]),
    .abort_retire(abort_retire[3]),
    .walk_tag(walk_tag[3]),
    .walk_done(walk_done[3]),
    .walk_stall(walk_stall[3]),
    .poison_set_valid(slice_poison_valid[3]),
    .poison_set_stream(slice_poison_stream[3]),
    .rsp_request(rsp_request[3]),
    .rsp_valid(rsp_valid[3]),
    .rsp_ready(rsp_ready[3]),
    .rsp_last(rsp_last[3]),
    .rsp_tag(rsp_tag[3]),
    .rsp_status(rsp_status[3]),
    .rsp_zero(rsp_zero[3]),
    .rsp_data(rsp_data[3]),
    .enable_write(enable_write),
    .enable_value(enable_value[3]),
    .abort_start(abort_start[3]),
    .status_select(status_select),
    .status_word(status_word[3]),
    .state(link_state[3]),
    .link_up(link_up[3]),
    .link_aborted(link_aborted[3]),
    .receive_error(receive_error[3]),
    .unmatched(unmatched[3]),
    .tracker_parity_error(tracker_parity_error[3])
  );

endmodule
