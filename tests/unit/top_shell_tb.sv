// Top shell smoke test

// Stand-in for the ordering core. It steers each request to the link named by
// address bits 1:0, issues every request as one row, gives no tag to a link
// whose tracker is busy, and keeps the completion bitmaps, pointers, load and
// poison marks the slices work against.
module pob_order
  import pob_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic                       fab_req_valid,
  output logic                       fab_req_ready,
  input  logic                       fab_req_last,
  input  logic [127:0]               fab_req_hdr,
  input  logic [255:0]               fab_req_data,

  input  logic [NUM_LINKS-1:0]       cpl_valid,
  input  logic [NUM_LINKS-1:0][7:0]  cpl_tag,
  output logic [NUM_LINKS-1:0]       cpl_accepted,
  output logic [NUM_LINKS-1:0][7:0]  cpl_accepted_tag,
  output logic [NUM_LINKS-1:0]       cpl_error,

  input  logic [NUM_LINKS-1:0]       link_usable,
  input  logic [NUM_LINKS-1:0]       tx_credit_return,
  input  logic [NUM_LINKS-1:0]       read_credit_return,
  input  logic [NUM_LINKS-1:0]       read_entry_return,
  input  logic [NUM_LINKS-1:0]       load_return_valid,
  input  logic [NUM_LINKS-1:0][3:0]  load_return_beats,
  input  logic [NUM_LINKS-1:0]       tracker_busy,
  input  logic [NUM_LINKS-1:0]       abort_retire,

  input  logic [NUM_LINKS-1:0][7:0]  walk_tag,
  output logic [NUM_LINKS-1:0]       walk_done,
  output logic [NUM_LINKS-1:0]       walk_stall,

  input  logic                       poison_set_valid,
  input  logic [8:0]                 poison_set_stream,
  input  logic                       poison_clear,
  output logic [9:0]                 poison_count,

  output logic [NUM_LINKS-1:0]       bus_hdr_link,
  output logic [127:0]               bus_hdr,
  output logic [NUM_LINKS-1:0]       bus_rel_link,
  output logic [127:0]               bus_rel_hdr,
  output logic [NUM_LINKS-1:0]       bus_data_link,
  output logic [255:0]               bus_data,

  output logic [NUM_LINKS-1:0]       track_valid,
  output logic [NUM_LINKS-1:0][7:0]  track_tag,
  output logic [NUM_LINKS-1:0][31:0] track_data,

  output logic [NUM_LINKS-1:0]       read_alloc_valid,
  output logic [7:0]                 read_alloc_rtag,
  output logic [2:0]                 read_alloc_len_m1,

  output logic                       err_rsp_valid,
  input  logic                       err_rsp_ready,
  output logic [7:0]                 err_rsp_tag,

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
  logic [NUM_LINKS-1:0][7:0]   retire;
  logic [NUM_LINKS-1:0][7:0]   issue;
  logic [NUM_LINKS-1:0][255:0] done_bits;
  logic [NUM_LINKS-1:0][11:0]  load;
  int                          tx_credits [NUM_LINKS];
  logic [511:0]                marks;
  logic [15:0]                 issue_time [NUM_LINKS][256];
  logic                        err_pending;

  // figures the testbench reads
  logic [15:0]                 expected_latency [NUM_LINKS];
  logic [15:0]                 expected_latency_max [NUM_LINKS];
  int                          abort_count [NUM_LINKS];
  int                          poison_sets;
  logic [511:0]                poison_seen;
  int                          read_credit_count [NUM_LINKS];
  int                          read_entry_count [NUM_LINKS];
  int                          tx_credit_count [NUM_LINKS];
  int                          bus_row_count [NUM_LINKS];
  int                          load_underflow;

  fab_hdr_t                    hdr;
  logic [1:0]                  req_link;
  logic                        req_fire;

  assign hdr = fab_hdr_t'(fab_req_hdr);
  assign req_link = hdr.addr[1:0];
  assign fab_req_ready = !rst
                      && ((hdr.kind == KIND_RESERVED) ? !err_pending
                                                      : (tx_credits[req_link] > 0 && (hdr.kind == KIND_READ
                                                          || ((issue[req_link] - retire[req_link]) < 8'd255 && !tracker_busy[req_link]))));
  assign req_fire = fab_req_valid && fab_req_ready;

  for (genvar n = 0; n < NUM_LINKS; n++) begin : gen_status
    assign walk_done[n] = done_bits[n][walk_tag[n]];
    assign retire_ptr[n] = retire[n];
    assign issue_ptr[n] = issue[n];
    assign alloc_ptr[n] = issue[n];
    assign load_beats[n] = load[n];
  end

  always_comb begin
    poison_count = '0;
    for (int s = 0; s < 512; s++) begin
      poison_count = poison_count + {9'd0, marks[s]};
    end
  end

  assign walk_stall = '0;
  assign hold_count = 8'd0;
  assign fence_parity_error = 1'b0;
  assign poison_drop = 1'b0;
  assign err_rsp_valid = err_pending;

  always @(posedge clk) begin
    logic [7:0]  tag;
    logic [7:0]  walk;
    logic [31:0] word;
    logic [11:0] beats_in;
    logic [11:0] beats_out;
    if (rst) begin
      now <= '0;
      retire <= '0;
      issue <= '0;
      done_bits <= '1;
      load <= '0;
      marks <= '0;
      err_pending <= 1'b0;
      cpl_accepted <= '0;
      cpl_error <= '0;
      bus_hdr_link <= '0;
      bus_rel_link <= '0;
      bus_data_link <= '0;
      track_valid <= '0;
      read_alloc_valid <= '0;
      request_error <= 1'b0;
      for (int n = 0; n < NUM_LINKS; n++) begin
        tx_credits[n] <= TX_ROWS;
        abort_count[n] <= 0;
        read_credit_count[n] <= 0;
        read_entry_count[n] <= 0;
        tx_credit_count[n] <= 0;
        bus_row_count[n] <= 0;
        expected_latency[n] <= '0;
        expected_latency_max[n] <= '0;
      end
      poison_sets <= 0;
      poison_seen <= '0;
      load_underflow <= 0;
    end else begin
      now <= now + 16'd1;
      cpl_accepted <= '0;
      cpl_error <= '0;
      bus_hdr_link <= '0;
      bus_rel_link <= '0;
      bus_data_link <= '0;
      track_valid <= '0;
      read_alloc_valid <= '0;
      request_error <= 1'b0;

      // accept completions inside [R, I) whose bit is clear
      for (int n = 0; n < NUM_LINKS; n++) begin
        if (cpl_valid[n]) begin
          tag = cpl_tag[n];
          if ((8'(tag - retire[n]) < 8'(issue[n] - retire[n])) && !done_bits[n][tag]) begin
            done_bits[n][tag] <= 1'b1;
            cpl_accepted[n] <= 1'b1;
            cpl_accepted_tag[n] <= tag;
            expected_latency[n] <= now - issue_time[n][tag];
            if (16'(now - issue_time[n][tag]) > expected_latency_max[n]) begin
              expected_latency_max[n] <= now - issue_time[n][tag];
            end
          end else begin
            cpl_error[n] <= 1'b1;
          end
        end
      end

      // retire runs of completed tags
      for (int n = 0; n < NUM_LINKS; n++) begin
        walk = retire[n];
        while (walk != issue[n] && done_bits[n][walk]) begin
          walk = walk + 8'd1;
        end
        retire[n] <= walk;
      end

      // issue the request on the bus and publish its tag
      if (req_fire && hdr.kind != KIND_RESERVED) begin
        tx_credits[req_link] <= tx_credits[req_link] - 1 + int'(tx_credit_return[req_link]);
        bus_row_count[req_link] <= bus_row_count[req_link] + 1;
        if (hdr.kind == KIND_READ) begin
          read_alloc_valid[req_link] <= 1'b1;
          read_alloc_rtag <= hdr.rtag;
          read_alloc_len_m1 <= hdr.len_m1;
          bus_rel_link[req_link] <= 1'b1;
          bus_rel_hdr <= fab_req_hdr;
        end else begin
          tag = issue[req_link];
          word = {1'b0, 1'b0, 16'(now + 16'd1), hdr.kind, hdr.len_m1, hdr.stream};
          word[31] = ^word[30:0] ^ hdr.value[31];
          track_valid[req_link] <= 1'b1;
          track_tag[req_link] <= tag;
          track_data[req_link] <= word;
          issue_time[req_link][tag] <= now + 16'd1;
          done_bits[req_link][tag] <= 1'b0;
          issue[req_link] <= tag + 8'd1;
          bus_hdr_link[req_link] <= 1'b1;
          bus_hdr <= fab_req_hdr;
          bus_data_link[req_link] <= (hdr.kind == KIND_WRITE);
          bus_data <= fab_req_data;
        end
      end
      if (req_fire && hdr.kind == KIND_RESERVED) begin
        err_pending <= 1'b1;
        err_rsp_tag <= hdr.rtag;
        request_error <= 1'b1;
      end
      if (err_rsp_valid && err_rsp_ready) begin
        err_pending <= 1'b0;
      end

      // credits, loads and aborts from the slices
      for (int n = 0; n < NUM_LINKS; n++) begin
        if (!(req_fire && hdr.kind != KIND_RESERVED && req_link == 2'(n))) begin
          tx_credits[n] <= tx_credits[n] + int'(tx_credit_return[n]);
        end
        tx_credit_count[n] <= tx_credit_count[n] + int'(tx_credit_return[n]);
        read_credit_count[n] <= read_credit_count[n] + int'(read_credit_return[n]);
        read_entry_count[n] <= read_entry_count[n] + int'(read_entry_return[n]);
        beats_in = (req_fire && hdr.kind == KIND_WRITE && req_link == 2'(n)) ? 12'(hdr.len_m1) + 12'd1 : 12'd0;
        beats_out = load_return_valid[n] ? 12'(load_return_beats[n]) : 12'd0;
        if (beats_out > load[n] + beats_in) begin
          load_underflow <= load_underflow + 1;
        end
        load[n] <= load[n] + beats_in - beats_out;
        if (abort_retire[n]) begin
          retire[n] <= issue[n];
          load[n] <= '0;
          abort_count[n] <= abort_count[n] + 1;
        end
      end

      // poison marks
      if (poison_set_valid) begin
        marks[poison_set_stream] <= 1'b1;
        poison_seen[poison_set_stream] <= 1'b1;
        poison_sets <= poison_sets + 1;
      end
      if (poison_clear) begin
        marks <= '0;
      end
    end
  end

endmodule


// Stand-in for a link partition. The testbench drives it through the lane
// inputs on the core clock: lane 0 control is the link-up level, lane 1 a
// write completion, lane 2 a read-completion beat (data word on lane 3), and
// lane 3 control a receive-error pulse with its bits on lane 0.
module pob_link #(
  parameter int EB_DEPTH = 16
) (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         rx_clk_0,
  input  logic         rx_rst_0,
  input  logic [31:0]  rx_data_0,
  input  logic         rx_ctrl_0,
  input  logic         rx_clk_1,
  input  logic         rx_rst_1,
  input  logic [31:0]  rx_data_1,
  input  logic         rx_ctrl_1,
  input  logic         rx_clk_2,
  input  logic         rx_rst_2,
  input  logic [31:0]  rx_data_2,
  input  logic         rx_ctrl_2,
  input  logic         rx_clk_3,
  input  logic         rx_rst_3,
  input  logic [31:0]  rx_data_3,
  input  logic         rx_ctrl_3,
  input  logic         tx_clk,
  input  logic         tx_rst,
  output logic         tx_valid,
  output logic         tx_head,
  output logic [127:0] tx_data,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         iss_hdr_valid,
  input  logic [127:0] iss_hdr,
  input  logic         iss_data_valid,
  input  logic [255:0] iss_data,
  output logic         cpl_valid,
  output logic [7:0]   cpl_tag,
  output logic         rdc_valid,
  input  logic         rdc_ready,
  output logic         rdc_last,
  output logic [7:0]   rdc_tag,
  output logic [1:0]   rdc_status,
  output logic [255:0] rdc_data,
  output logic         sts_up,
  output logic         sts_tx_credit,
  output logic [2:0]   sts_error,
  input  logic         cfg_enable
);

  logic [266:0] beats [16];
  int           head;
  int           count;
  int           rows_owed;
  int           row_count;
  int           hdr_count;
  int           beats_taken;
  logic [127:0] last_hdr;
  logic [255:0] last_data;

  assign tx_valid = 1'b0;
  assign tx_head = 1'b0;
  assign tx_data = '0;
  assign scan_out = '0;
  assign rdc_valid = (count != 0);
  assign {rdc_last, rdc_status, rdc_tag, rdc_data} = beats[head];

  always @(posedge core_clk) begin
    int pop;
    int push;
    if (core_rst) begin
      head <= 0;
      count <= 0;
      rows_owed <= 0;
      row_count <= 0;
      hdr_count <= 0;
      beats_taken <= 0;
      sts_up <= 1'b0;
      cpl_valid <= 1'b0;
      sts_error <= '0;
      sts_tx_credit <= 1'b0;
    end else begin
      sts_up <= rx_ctrl_0 && cfg_enable;
      cpl_valid <= rx_ctrl_1;
      cpl_tag <= rx_data_1[7:0];
      sts_error <= rx_ctrl_3 ? rx_data_0[2:0] : 3'd0;

      // read-completion buffer
      pop = (rdc_valid && rdc_ready) ? 1 : 0;
      push = rx_ctrl_2 ? 1 : 0;
      if (push == 1) begin
        beats[(head + count) % 16] <= {rx_data_2[16], rx_data_2[9:8], rx_data_2[7:0], {8{rx_data_3}}};
      end
      head <= (head + pop) % 16;
      count <= count + push - pop;
      beats_taken <= beats_taken + pop;

      // return one transmit row per issued row
      if (iss_hdr_valid || iss_data_valid) begin
        row_count <= row_count + 1;
      end
      if (iss_hdr_valid) begin
        hdr_count <= hdr_count + 1;
        last_hdr <= iss_hdr;
      end
      if (iss_data_valid) begin
        last_data <= iss_data;
      end
      sts_tx_credit <= (rows_owed > 0);
      rows_owed <= rows_owed + ((iss_hdr_valid || iss_data_valid) ? 1 : 0) - ((rows_owed > 0) ? 1 : 0);
    end
  end

endmodule


module top_shell_tb;
  import pob_pkg::*;

  localparam int CORE_HALF = 588;
  localparam int REG_HALF = 5000;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_ENABLE = 16'h0004;
  localparam logic [15:0] ADDR_ABORT = 16'h0008;
  localparam logic [15:0] ADDR_STATE = 16'h000C;
  localparam logic [15:0] ADDR_ERROR = 16'h0010;
  localparam logic [15:0] ADDR_POISON = 16'h0014;
  localparam logic [15:0] ADDR_HOLD = 16'h0018;

  logic         core_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         core_rst = 1'b1;
  logic         reg_rst = 1'b1;

  logic         fab_req_valid = 1'b0;
  logic         fab_req_ready;
  logic         fab_req_last = 1'b0;
  logic [127:0] fab_req_hdr = '0;
  logic [255:0] fab_req_data = '0;

  logic         fab_rsp_valid;
  logic         fab_rsp_ready = 1'b1;
  logic         fab_rsp_last;
  logic [7:0]   fab_rsp_tag;
  logic [1:0]   fab_rsp_status;
  logic [255:0] fab_rsp_data;

  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;

  logic [31:0]  lane_data [4][4];
  logic         lane_ctrl [4][4];
  logic [3:0]   tx_valid;
  logic [3:0]   tx_head;
  logic [127:0] tx_data [4];
  logic [19:0]  scan_out;

  int           errors = 0;
  logic [31:0]  value;

  // response log
  logic [7:0]   rsp_tag_log [1024];
  logic [1:0]   rsp_status_log [1024];
  logic         rsp_last_log [1024];
  logic [31:0]  rsp_word_log [1024];
  logic         rsp_data_uniform [1024];
  int           rsp_count = 0;
  logic         rsp_random = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #(1700);
    forever #(REG_HALF) reg_clk = ~reg_clk;
  end

  initial begin
    for (int n = 0; n < 4; n++) begin
      for (int l = 0; l < 4; l++) begin
        lane_data[n][l] = '0;
        lane_ctrl[n][l] = 1'b0;
      end
    end
  end

  pob_top u_dut (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .fab_req_valid(fab_req_valid),
    .fab_req_ready(fab_req_ready),
    .fab_req_last(fab_req_last),
    .fab_req_hdr(fab_req_hdr),
    .fab_req_data(fab_req_data),
    .fab_rsp_valid(fab_rsp_valid),
    .fab_rsp_ready(fab_rsp_ready),
    .fab_rsp_last(fab_rsp_last),
    .fab_rsp_tag(fab_rsp_tag),
    .fab_rsp_status(fab_rsp_status),
    .fab_rsp_data(fab_rsp_data),
    .reg_clk(reg_clk),
    .reg_rst(reg_rst),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .link0_rx_clk_0(core_clk), .link0_rx_rst_0(1'b0), .link0_rx_data_0(lane_data[0][0]), .link0_rx_ctrl_0(lane_ctrl[0][0]),
    .link0_rx_clk_1(core_clk), .link0_rx_rst_1(1'b0), .link0_rx_data_1(lane_data[0][1]), .link0_rx_ctrl_1(lane_ctrl[0][1]),
    .link0_rx_clk_2(core_clk), .link0_rx_rst_2(1'b0), .link0_rx_data_2(lane_data[0][2]), .link0_rx_ctrl_2(lane_ctrl[0][2]),
    .link0_rx_clk_3(core_clk), .link0_rx_rst_3(1'b0), .link0_rx_data_3(lane_data[0][3]), .link0_rx_ctrl_3(lane_ctrl[0][3]),
    .link0_tx_clk(core_clk), .link0_tx_rst(1'b0), .link0_tx_valid(tx_valid[0]), .link0_tx_head(tx_head[0]), .link0_tx_data(tx_data[0]),
    .link1_rx_clk_0(core_clk), .link1_rx_rst_0(1'b0), .link1_rx_data_0(lane_data[1][0]), .link1_rx_ctrl_0(lane_ctrl[1][0]),
    .link1_rx_clk_1(core_clk), .link1_rx_rst_1(1'b0), .link1_rx_data_1(lane_data[1][1]), .link1_rx_ctrl_1(lane_ctrl[1][1]),
    .link1_rx_clk_2(core_clk), .link1_rx_rst_2(1'b0), .link1_rx_data_2(lane_data[1][2]), .link1_rx_ctrl_2(lane_ctrl[1][2]),
    .link1_rx_clk_3(core_clk), .link1_rx_rst_3(1'b0), .link1_rx_data_3(lane_data[1][3]), .link1_rx_ctrl_3(lane_ctrl[1][3]),
    .link1_tx_clk(core_clk), .link1_tx_rst(1'b0), .link1_tx_valid(tx_valid[1]), .link1_tx_head(tx_head[1]), .link1_tx_data(tx_data[1]),
    .link2_rx_clk_0(core_clk), .link2_rx_rst_0(1'b0), .link2_rx_data_0(lane_data[2][0]), .link2_rx_ctrl_0(lane_ctrl[2][0]),
    .link2_rx_clk_1(core_clk), .link2_rx_rst_1(1'b0), .link2_rx_data_1(lane_data[2][1]), .link2_rx_ctrl_1(lane_ctrl[2][1]),
    .link2_rx_clk_2(core_clk), .link2_rx_rst_2(1'b0), .link2_rx_data_2(lane_data[2][2]), .link2_rx_ctrl_2(lane_ctrl[2][2]),
    .link2_rx_clk_3(core_clk), .link2_rx_rst_3(1'b0), .link2_rx_data_3(lane_data[2][3]), .link2_rx_ctrl_3(lane_ctrl[2][3]),
    .link2_tx_clk(core_clk), .link2_tx_rst(1'b0), .link2_tx_valid(tx_valid[2]), .link2_tx_head(tx_head[2]), .link2_tx_data(tx_data[2]),
    .link3_rx_clk_0(core_clk), .link3_rx_rst_0(1'b0), .link3_rx_data_0(lane_data[3][0]), .link3_rx_ctrl_0(lane_ctrl[3][0]),
    .link3_rx_clk_1(core_clk), .link3_rx_rst_1(1'b0), .link3_rx_data_1(lane_data[3][1]), .link3_rx_ctrl_1(lane_ctrl[3][1]),
    .link3_rx_clk_2(core_clk), .link3_rx_rst_2(1'b0), .link3_rx_data_2(lane_data[3][2]), .link3_rx_ctrl_2(lane_ctrl[3][2]),
    .link3_rx_clk_3(core_clk), .link3_rx_rst_3(1'b0), .link3_rx_data_3(lane_data[3][3]), .link3_rx_ctrl_3(lane_ctrl[3][3]),
    .link3_tx_clk(core_clk), .link3_tx_rst(1'b0), .link3_tx_valid(tx_valid[3]), .link3_tx_head(tx_head[3]), .link3_tx_data(tx_data[3]),
    .scan_clk(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // checks
  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("[top_shell] ERROR at %0t ps: %s", $time, message);
    end
  endtask

  task automatic step(input string message);
    $display("[top_shell] %s", message);
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
    #10;
  endtask

  // log every response beat and hold the port to valid/ready rules
  logic         last_valid = 1'b0;
  logic         last_ready = 1'b0;
  logic [266:0] last_beat = '0;

  always @(posedge core_clk) begin
    if (last_valid && !last_ready) begin
      check(fab_rsp_valid && {fab_rsp_last, fab_rsp_status, fab_rsp_tag, fab_rsp_data} == last_beat, "response beat changed while stalled");
    end
    if (fab_rsp_valid && fab_rsp_ready) begin
      rsp_tag_log[rsp_count] <= fab_rsp_tag;
      rsp_status_log[rsp_count] <= fab_rsp_status;
      rsp_last_log[rsp_count] <= fab_rsp_last;
      rsp_word_log[rsp_count] <= fab_rsp_data[31:0];
      rsp_data_uniform[rsp_count] <= (fab_rsp_data == {8{fab_rsp_data[31:0]}});
      rsp_count <= rsp_count + 1;
    end
    last_valid <= fab_rsp_valid;
    last_ready <= fab_rsp_ready;
    last_beat <= {fab_rsp_last, fab_rsp_status, fab_rsp_tag, fab_rsp_data};
  end

  always @(posedge core_clk) begin
    #10;
    if (rsp_random) begin
      fab_rsp_ready = ($urandom_range(3) != 0);
    end
  end

  // register port stays stable while acknowledged
  logic        ack_before = 1'b0;
  logic [31:0] rdata_before = '0;

  always @(posedge reg_clk) begin
    if (ack_before && reg_ack) begin
      check(reg_rdata == rdata_before, "reg_rdata changed while reg_ack is high");
    end
    ack_before <= reg_ack;
    rdata_before <= reg_rdata;
  end

  task automatic reg_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    @(posedge reg_clk);
    #100;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    waited = 0;
    while (!reg_ack && waited < 100) begin
      @(posedge reg_clk);
      #100;
      waited++;
    end
    check(reg_ack, $sformatf("no reg_ack for address 0x%04h", addr));
    rdata = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack && waited < 100) begin
      @(posedge reg_clk);
      #100;
      waited++;
    end
    check(!reg_ack, "reg_ack stuck high");
  endtask

  task automatic reg_write_word(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] rdata;
    reg_access(1'b0, addr, 32'd0, rdata);
    check((rdata & mask) == (expected & mask), $sformatf("register 0x%04h reads 0x%08h, expected 0x%08h (mask 0x%08h)", addr, rdata, expected, mask));
  endtask

  task automatic reg_read_word(input logic [15:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, 32'd0, rdata);
  endtask

  // fabric requests, one transfer each
  task automatic fab_send(input logic [1:0] kind, input int link, input int stream, input int rtag, input int len_m1, input logic bad_parity);
    fab_hdr_t hdr;
    int waited;
    hdr = '0;
    hdr.kind = kind;
    hdr.len_m1 = 3'(len_m1);
    hdr.stream = 9'(stream);
    hdr.rtag = 8'(rtag);
    hdr.addr = 48'(link);
    hdr.value[31] = bad_parity;
    fab_req_hdr = hdr;
    fab_req_data = {8{32'(stream)}};
    fab_req_last = 1'b1;
    fab_req_valid = 1'b1;
    waited = 0;
    forever begin
      @(posedge core_clk);
      if (fab_req_ready || waited > 2000) begin
        break;
      end
      waited++;
    end
    check(waited <= 2000, $sformatf("fabric request never accepted: credits %0d issue %0d retire %0d queue %0d pending %0d",
                                    u_dut.u_order.tx_credits[link], u_dut.u_order.issue[link], u_dut.u_order.retire[link],
                                    u_dut.u_slice0.u_tracker.queue_count, u_dut.u_slice0.u_tracker.credit_pending));
    #10;
    fab_req_valid = 1'b0;
  endtask

  // lane control words for the partition stand-in
  task automatic link_cpl(input int link, input int tag);
    lane_ctrl[link][1] = 1'b1;
    lane_data[link][1] = 32'(tag);
    core_wait(1);
    lane_ctrl[link][1] = 1'b0;
  endtask

  task automatic link_rdc(input int link, input int tag, input int status, input logic last, input logic [31:0] word);
    lane_ctrl[link][2] = 1'b1;
    lane_data[link][2] = {15'd0, last, 6'd0, 2'(status), 8'(tag)};
    lane_data[link][3] = word;
    core_wait(1);
    lane_ctrl[link][2] = 1'b0;
  endtask

  task automatic link_error(input int link, input int bits);
    lane_ctrl[link][3] = 1'b1;
    lane_data[link][0] = 32'(bits);
    core_wait(1);
    lane_ctrl[link][3] = 1'b0;
    lane_data[link][0] = '0;
  endtask

  task automatic link_up(input int link, input logic up);
    lane_ctrl[link][0] = up;
    core_wait(1);
  endtask

  task automatic wait_responses(input int count);
    int waited;
    waited = 0;
    while (rsp_count < count && waited < 4000) begin
      core_wait(1);
      waited++;
    end
    check(rsp_count >= count, $sformatf("expected %0d response beats, saw %0d", count, rsp_count));
  endtask

  task automatic wait_state(input int link, input int state);
    logic [31:0] rdata;
    int tries;
    tries = 0;
    do begin
      reg_read_word(ADDR_STATE, rdata);
      tries++;
    end while (int'(rdata[4*link +: 2]) != state && tries < 200);
    check(int'(rdata[4*link +: 2]) == state, $sformatf("link %0d never reached state %0d", link, state));
  endtask

  // expect beats of one tag; the last flag only on the final beat of a response
  task automatic expect_beats(input int first, input int beats, input int tag, input int status, input logic [31:0] word, input logic ends);
    for (int b = 0; b < beats; b++) begin
      check(rsp_tag_log[first + b] == 8'(tag), $sformatf("beat %0d tag 0x%02h, expected 0x%02h", first + b, rsp_tag_log[first + b], tag));
      check(rsp_status_log[first + b] == 2'(status), $sformatf("beat %0d status %0d, expected %0d", first + b, rsp_status_log[first + b], status));
      check(rsp_last_log[first + b] == (ends && b == beats - 1), $sformatf("beat %0d last flag wrong", first + b));
      check(rsp_word_log[first + b] == word && rsp_data_uniform[first + b], $sformatf("beat %0d data 0x%08h, expected 0x%08h", first + b, rsp_word_log[first + b], word));
    end
  endtask

  task automatic expect_response(input int first, input int beats, input int tag, input int status, input logic [31:0] word);
    expect_beats(first, beats, tag, status, word, 1'b1);
  endtask

  // stress: outstanding tags on link 0 and their completions
  int          stress_outstanding [$];
  logic        stress_writing = 1'b0;
  int          captures = 0;
  int          queue_peak = 0;
  int          throttled = 0;

  always @(posedge core_clk) begin
    if (u_dut.u_slice0.u_tracker.capture) begin
      captures <= captures + 1;
    end
    if (int'(u_dut.u_slice0.u_tracker.queue_count) > queue_peak) begin
      queue_peak <= int'(u_dut.u_slice0.u_tracker.queue_count);
    end
    if (u_dut.u_slice0.u_tracker.credit_pending != 0 && !u_dut.u_slice0.u_tracker.tx_credit_return) begin
      throttled <= throttled + 1;
    end
  end

  // pipeline latencies, first occurrence on link 0 and 1
  int          cycle = 0;
  int          cpl_seen = -1;
  int          load_seen = -1;
  int          bus_seen = -1;
  int          iss_seen = -1;
  int          rdc_seen = -1;
  int          fab_seen = -1;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cpl_seen < 0 && u_dut.cpl_valid[0]) begin
      cpl_seen <= cycle;
    end
    if (load_seen < 0 && u_dut.load_return_valid[0]) begin
      load_seen <= cycle;
    end
    if (bus_seen < 0 && u_dut.bus_hdr_link[0]) begin
      bus_seen <= cycle;
    end
    if (iss_seen < 0 && u_dut.iss_hdr_valid[0]) begin
      iss_seen <= cycle;
    end
    if (rdc_seen < 0 && u_dut.rdc_valid[1] && u_dut.rdc_ready[1]) begin
      rdc_seen <= cycle;
    end
    if (fab_seen < 0 && rdc_seen >= 0 && fab_rsp_valid) begin
      fab_seen <= cycle;
    end
  end

  initial begin
    #(400_000_000);
    $display("[top_shell] FAIL: watchdog expired");
    $fatal(1);
  end

  initial begin
    int first;
    int order [16];
    int responses;
    logic [3:0] seen;
    int rsp_base;

    step("reset");
    repeat (20) @(posedge core_clk);
    #10;
    core_rst = 1'b0;
    repeat (2) @(posedge reg_clk);
    #100;
    reg_rst = 1'b0;
    core_wait(40);

    step("register map after reset");
    reg_expect(ADDR_ID, 32'h504F_4231, '1);
    reg_expect(ADDR_STATE, 32'h0000_0000, '1);
    reg_expect(ADDR_ENABLE, 32'h0000_0000, '1);
    reg_expect(ADDR_ERROR, 32'h0000_0000, '1);
    reg_expect(ADDR_HOLD, 32'h0000_0000, '1);
    reg_expect(ADDR_POISON, 32'h0000_0000, '1);
    reg_write_word(16'h0100, 32'hFFFF_FFFF);
    reg_expect(16'h0100, 32'h0000_0000, '1);
    reg_expect(16'h0002, 32'h0000_0000, '1);
    reg_expect(16'h0060, 32'h0000_0000, '1);
    reg_write_word(ADDR_ABORT, 32'h0000_000F);
    reg_expect(ADDR_ABORT, 32'h0000_0000, '1);
    reg_expect(ADDR_STATE, 32'h0000_0000, '1);
    for (int n = 0; n < 4; n++) begin
      reg_expect(16'(16'h0020 + 16'h10 * n), 32'h0000_0000, '1);
      reg_expect(16'(16'h0024 + 16'h10 * n), 32'h0000_0000, '1);
      reg_expect(16'(16'h0028 + 16'h10 * n), 32'h0000_0000, '1);
      reg_expect(16'(16'h002C + 16'h10 * n), 32'h0000_0000, '1);
    end

    step("link states: enable, then link up");
    reg_write_word(ADDR_ENABLE, 32'h0000_000F);
    reg_expect(ADDR_STATE, 32'h0000_1111, '1);
    reg_expect(ADDR_ENABLE, 32'h0000_000F, '1);
    for (int n = 0; n < 4; n++) begin
      lane_ctrl[n][0] = 1'b1;
    end
    core_wait(8);
    reg_expect(ADDR_STATE, 32'h0000_DDDD, '1);

    step("request error and poisoned-stream answer");
    rsp_base = rsp_count;
    fab_send(KIND_RESERVED, 0, 0, 8'h99, 0, 1'b0);
    wait_responses(rsp_base + 1);
    expect_response(rsp_base, 1, 8'h99, STATUS_POISONED, 32'd0);
    reg_expect(ADDR_ERROR, 32'h0000_1000, '1);

    step("reg_rst alone in the middle of an access");
    @(posedge reg_clk);
    #100;
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = ADDR_ERROR;
    @(posedge reg_clk);
    #100;
    reg_rst = 1'b1;
    repeat (4) @(posedge reg_clk);
    #100;
    reg_req = 1'b0;
    reg_rst = 1'b0;
    check(!reg_ack, "reg_ack high after reg_rst");
    reg_expect(ADDR_ERROR, 32'h0000_1000, '1);
    reg_expect(ADDR_STATE, 32'h0000_DDDD, '1);
    reg_write_word(ADDR_ERROR, 32'h0000_1000);
    reg_expect(ADDR_ERROR, 32'h0000_0000, '1);

    step("reg_rst alone while the core side holds an acknowledge");
    @(posedge reg_clk);
    #100;
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = ADDR_ID;
    while (!reg_ack) begin
      @(posedge reg_clk);
      #100;
    end
    reg_rst = 1'b1;
    repeat (4) @(posedge reg_clk);
    #100;
    reg_rst = 1'b0;
    reg_req = 1'b0;
    reg_expect(ADDR_ID, 32'h504F_4231, '1);
    reg_expect(ADDR_ENABLE, 32'h0000_000F, '1);

    step("tracker: load, count and latency on link 0");
    fab_send(KIND_WRITE, 0, 1, 0, 3, 1'b0);
    fab_send(KIND_WRITE, 0, 2, 0, 0, 1'b0);
    fab_send(KIND_WRITE, 0, 3, 0, 7, 1'b0);
    core_wait(4);
    check(u_dut.u_link0.last_hdr == fab_req_hdr && u_dut.u_link0.last_data == fab_req_data, "issue row of a write differs from its request");
    reg_expect(16'h0024, 32'd13, '1);
    reg_expect(16'h0020, 32'h0003_0300, '1);
    link_cpl(0, 1);
    core_wait(10);
    reg_expect(16'h0024, 32'd12, '1);
    reg_expect(16'h002C, 32'd1, '1);
    reg_read_word(16'h0028, value);
    check(value[15:0] == u_dut.u_order.expected_latency[0], $sformatf("latency %0d, expected %0d", value[15:0], u_dut.u_order.expected_latency[0]));
    check(value[31:16] == u_dut.u_order.expected_latency_max[0], "maximum latency wrong");
    link_cpl(0, 0);
    core_wait(10);
    reg_expect(16'h0024, 32'd8, '1);
    reg_expect(16'h0020, 32'h0003_0302, '1);
    link_cpl(0, 2);
    core_wait(10);
    reg_expect(16'h0024, 32'd0, '1);
    reg_expect(16'h002C, 32'd3, '1);
    reg_expect(16'h0020, 32'h0003_0303, '1);
    reg_read_word(16'h0028, value);
    check(value[15:0] == u_dut.u_order.expected_latency[0], "latency of the last completion wrong");
    check(value[31:16] == u_dut.u_order.expected_latency_max[0], "maximum latency wrong");

    step("duplicate completion and flag completion");
    link_cpl(0, 2);
    core_wait(6);
    reg_expect(ADDR_ERROR, 32'h0000_0010, '1);
    fab_send(KIND_FLAG, 0, 4, 0, 0, 1'b0);
    core_wait(4);
    link_cpl(0, 3);
    core_wait(10);
    reg_expect(16'h0024, 32'd0, '1);
    reg_expect(16'h002C, 32'd4, '1);

    step("tracker parity error");
    fab_send(KIND_WRITE, 0, 5, 0, 1, 1'b1);
    core_wait(4);
    link_cpl(0, 4);
    core_wait(10);
    reg_expect(ADDR_ERROR, 32'h0000_8010, '1);
    reg_expect(16'h0024, 32'd2, '1);
    reg_write_word(ADDR_ERROR, 32'h0000_8010);
    reg_expect(ADDR_ERROR, 32'h0000_0000, '1);

    step("receive error");
    link_error(2, 2);
    core_wait(4);
    reg_expect(ADDR_ERROR, 32'h0000_0400, '1);
    reg_write_word(ADDR_ERROR, 32'h0000_0400);

    step("read table: match, status and short completion on link 1");
    rsp_base = rsp_count;
    fab_send(KIND_READ, 1, 7, 8'h21, 1, 1'b0);
    fab_send(KIND_READ, 1, 7, 8'h22, 0, 1'b0);
    fab_send(KIND_READ, 1, 7, 8'h23, 3, 1'b0);
    core_wait(4);
    check(u_dut.u_link1.last_hdr == fab_req_hdr && u_dut.u_link1.hdr_count == 3, "released read header not at the issue port");
    link_rdc(1, 8'h21, 0, 1'b0, 32'hA1A1_0001);
    link_rdc(1, 8'h21, 0, 1'b1, 32'hA1A1_0001);
    link_rdc(1, 8'h22, 2, 1'b1, 32'hA2A2_0002);
    link_rdc(1, 8'h55, 0, 1'b0, 32'h5555_5555);
    link_rdc(1, 8'h55, 0, 1'b1, 32'h5555_5555);
    link_rdc(1, 8'h23, 0, 1'b0, 32'hA3A3_0003);
    link_rdc(1, 8'h23, 0, 1'b1, 32'hA3A3_0003);
    wait_responses(rsp_base + 7);
    core_wait(20);
    check(rsp_count == rsp_base + 7, $sformatf("read table gave %0d beats, expected 7", rsp_count - rsp_base));
    expect_response(rsp_base, 2, 8'h21, STATUS_OKAY, 32'hA1A1_0001);
    expect_response(rsp_base + 2, 1, 8'h22, STATUS_COMPLETER_ERROR, 32'hA2A2_0002);
    expect_beats(rsp_base + 3, 2, 8'h23, STATUS_OKAY, 32'hA3A3_0003, 1'b0);
    expect_beats(rsp_base + 5, 2, 8'h23, STATUS_COMPLETER_ERROR, 32'd0, 1'b1);
    check(u_dut.u_order.read_credit_count[1] == 7, $sformatf("link 1 returned %0d read credits, expected 7", u_dut.u_order.read_credit_count[1]));
    check(u_dut.u_order.read_entry_count[1] == 3, "link 1 returned wrong number of read entries");
    check(u_dut.u_link1.beats_taken == 7, "unmatched beats not consumed");
    reg_expect(ADDR_ERROR, 32'h0000_2000, '1);
    reg_write_word(ADDR_ERROR, 32'h0000_2000);

    step("merge: fairness and beat grouping");
    fab_rsp_ready = 1'b0;
    rsp_base = rsp_count;
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < 2; k++) begin
        fab_send(KIND_READ, n, 9, 8'h30 + 2 * n + k, 3, 1'b0);
      end
    end
    core_wait(4);
    for (int k = 0; k < 2; k++) begin
      for (int b = 0; b < 4; b++) begin
        for (int n = 0; n < 4; n++) begin
          lane_ctrl[n][2] = 1'b1;
          lane_data[n][2] = {15'd0, b == 3, 6'd0, 2'd0, 8'(8'h30 + 2 * n + k)};
          lane_data[n][3] = 32'hC000_0000 + 32'(16 * n + k);
        end
        core_wait(1);
      end
    end
    for (int n = 0; n < 4; n++) begin
      lane_ctrl[n][2] = 1'b0;
    end
    fab_send(KIND_RESERVED, 0, 0, 8'hEE, 0, 1'b0);
    core_wait(10);
    check(rsp_count == rsp_base, "responses left while fab_rsp_ready was low");
    rsp_random = 1'b1;
    wait_responses(rsp_base + 33);
    rsp_random = 1'b0;
    #10;
    fab_rsp_ready = 1'b1;
    first = rsp_base;
    responses = 0;
    while (first < rsp_base + 33) begin
      if (rsp_tag_log[first] == 8'hEE) begin
        expect_response(first, 1, 8'hEE, STATUS_POISONED, 32'd0);
        first = first + 1;
      end else begin
        int n;
        int k;
        n = (int'(rsp_tag_log[first]) - 8'h30) / 2;
        k = (int'(rsp_tag_log[first]) - 8'h30) % 2;
        expect_response(first, 4, int'(rsp_tag_log[first]), STATUS_OKAY, 32'hC000_0000 + 32'(16 * n + k));
        order[responses] = n;
        responses++;
        first = first + 4;
      end
    end
    check(responses == 8, $sformatf("merge gave %0d read responses, expected 8", responses));
    for (int w = 0; w < 2; w++) begin
      seen = '0;
      for (int r = 0; r < 4; r++) begin
        seen[order[4 * w + r]] = 1'b1;
      end
      check(seen == 4'hF, $sformatf("responses %0d to %0d do not visit every link", 4 * w, 4 * w + 3));
    end
    reg_expect(ADDR_ERROR, 32'h0000_1000, '1);
    reg_write_word(ADDR_ERROR, 32'h0000_1000);

    // The partition writes no beat once it has seen cfg_enable low, so the two missing beats never come.
    step("a response cut by its link going down ends with status 2 beats");
    rsp_base = rsp_count;
    fab_send(KIND_READ, 2, 9, 8'h40, 3, 1'b0);
    fab_send(KIND_READ, 2, 9, 8'h41, 0, 1'b0);
    fab_send(KIND_READ, 2, 9, 8'h42, 1, 1'b0);
    core_wait(4);
    link_rdc(2, 8'h41, 0, 1'b1, 32'hD1D1_0041);
    link_rdc(2, 8'h40, 0, 1'b0, 32'hD0D0_0040);
    link_rdc(2, 8'h40, 0, 1'b0, 32'hD0D0_0040);
    wait_responses(rsp_base + 3);
    link_up(2, 1'b0);
    wait_responses(rsp_base + 5);
    reg_expect(ADDR_STATE, 32'h0000_D2DD, '1);
    expect_response(rsp_base, 1, 8'h41, STATUS_OKAY, 32'hD1D1_0041);
    expect_beats(rsp_base + 1, 2, 8'h40, STATUS_OKAY, 32'hD0D0_0040, 1'b0);
    expect_response(rsp_base + 3, 2, 8'h40, STATUS_ABORTED, 32'd0);
    core_wait(10);
    check(rsp_count == rsp_base + 5, "more beats after the cut response");
    reg_expect(ADDR_ERROR, 32'h0000_0000, 32'h0000_2000);
    reg_expect(ADDR_ENABLE, 32'h0000_000B, '1);
    reg_write_word(ADDR_ENABLE, 32'h0000_000F);
    reg_expect(ADDR_STATE, 32'h0000_D2DD, '1);

    step("abort: walk, poison, retire and answer on link 3");
    for (int t = 0; t < 6; t++) begin
      fab_send(KIND_WRITE, 3, 20 + t, 0, 1, 1'b0);
    end
    fab_send(KIND_READ, 3, 9, 8'h50, 0, 1'b0);
    fab_send(KIND_READ, 3, 9, 8'h51, 2, 1'b0);
    core_wait(4);
    link_cpl(3, 0);
    link_cpl(3, 2);
    link_cpl(3, 3);
    core_wait(10);
    reg_expect(16'h0050, 32'h0006_0601, '1);
    reg_expect(16'h0054, 32'd6, '1);
    reg_write_word(ADDR_ENABLE, 32'h0000_0003);
    reg_expect(ADDR_STATE, 32'h0000_22DD, 32'h0000_FFFF);
    reg_write_word(ADDR_ABORT, 32'h0000_0001);
    reg_expect(ADDR_STATE, 32'h0000_22DD, 32'h0000_FFFF);
    rsp_base = rsp_count;
    reg_write_word(ADDR_ABORT, 32'h0000_000C);
    wait_state(2, 0);
    reg_expect(ADDR_STATE, 32'h0000_20DD, 32'h0000_FFFF);
    check(u_dut.u_order.poison_sets == 0, "abort of link 2 marked streams");
    check(u_dut.u_order.abort_count[2] == 1, "link 2 abort_retire not pulsed once");
    reg_expect(ADDR_ERROR, 32'h0000_0004, '1);
    check(rsp_count == rsp_base + 1, $sformatf("link 2 abort gave %0d answers, expected 1", rsp_count - rsp_base));
    expect_response(rsp_base, 1, 8'h42, STATUS_ABORTED, 32'd0);
    link_rdc(2, 8'h42, 0, 1'b0, 32'hD2D2_0042);
    link_rdc(2, 8'h42, 0, 1'b1, 32'hD2D2_0042);
    core_wait(10);
    check(rsp_count == rsp_base + 1, "late completion of an answered read reached the fabric");
    reg_expect(ADDR_ERROR, 32'h0000_2004, '1);
    reg_write_word(ADDR_ERROR, 32'h0000_2000);
    rsp_base = rsp_count;
    reg_write_word(ADDR_ABORT, 32'h0000_0008);
    wait_state(3, 0);
    core_wait(10);
    check(u_dut.u_order.abort_count[3] == 1, "link 3 abort_retire not pulsed once");
    check(u_dut.u_order.poison_seen == (512'd1 << 21 | 512'd1 << 24 | 512'd1 << 25), "wrong streams marked");
    reg_expect(ADDR_POISON, 32'd3, '1);
    reg_expect(16'h0050, 32'h0006_0606, '1);
    reg_expect(16'h0054, 32'd0, '1);
    reg_expect(ADDR_ERROR, 32'h0000_000C, '1);
    check(rsp_count == rsp_base + 2, $sformatf("abort gave %0d answers, expected 2", rsp_count - rsp_base));
    expect_response(rsp_base, 1, 8'h50, STATUS_ABORTED, 32'd0);
    expect_response(rsp_base + 1, 1, 8'h51, STATUS_ABORTED, 32'd0);
    reg_write_word(ADDR_POISON, 32'd0);
    reg_expect(ADDR_POISON, 32'd0, '1);
    reg_write_word(ADDR_ERROR, 32'h0000_000C);

    step("re-enable link 3 after its abort");
    reg_write_word(ADDR_ENABLE, 32'h0000_000B);
    core_wait(8);
    reg_expect(ADDR_STATE, 32'h0000_D0DD, 32'h0000_FFFF);
    rsp_base = rsp_count;
    fab_send(KIND_READ, 3, 9, 8'h60, 0, 1'b0);
    core_wait(4);
    link_rdc(3, 8'h60, 0, 1'b1, 32'h6060_6060);
    wait_responses(rsp_base + 1);
    expect_response(rsp_base, 1, 8'h60, STATUS_OKAY, 32'h6060_6060);
    fab_send(KIND_WRITE, 3, 30, 0, 0, 1'b0);
    core_wait(4);
    link_cpl(3, 6);
    core_wait(10);
    reg_expect(16'h005C, 32'd4, '1);
    reg_expect(16'h0054, 32'd0, '1);

    step("abort with a tracker parity error marks every stream, POISON write ignored");
    fab_send(KIND_WRITE, 1, 40, 0, 0, 1'b1);
    core_wait(4);
    link_up(1, 1'b0);
    wait_state(1, 2);
    reg_write_word(ADDR_ABORT, 32'h0000_0002);
    reg_write_word(ADDR_POISON, 32'd0);
    wait_state(1, 0);
    reg_expect(ADDR_POISON, 32'd512, '1);
    reg_expect(ADDR_ERROR, 32'h0000_8002, '1);
    reg_write_word(ADDR_POISON, 32'd0);
    reg_write_word(ADDR_ERROR, 32'h0001_FFFF);
    reg_expect(ADDR_ERROR, 32'h0000_0000, '1);

    step("tracker queue: completions against back-to-back writes on link 0");
    for (int t = 0; t < 250; t++) begin
      fab_send(KIND_WRITE, 0, t % 512, 0, t % 8, 1'b0);
    end
    core_wait(4);
    for (int t = 0; t < 250; t++) begin
      stress_outstanding.push_back((5 + t) % 256);
    end
    stress_writing = 1'b1;
    fork
      begin
        for (int t = 0; t < 1500; t++) begin
          fab_send(KIND_WRITE, 0, t % 512, 0, t % 8, 1'b0);
          stress_outstanding.push_back((int'(u_dut.u_order.issue[0]) + 255) % 256);
        end
        stress_writing = 1'b0;
      end
      begin
        while (stress_writing || stress_outstanding.size() > 0) begin
          int pick;
          if (stress_outstanding.size() > 0 && $urandom_range(7) != 0) begin
            pick = ($urandom_range(2) == 0) ? 0 : int'($urandom_range(stress_outstanding.size() - 1));
            lane_ctrl[0][1] = 1'b1;
            lane_data[0][1] = 32'(stress_outstanding[pick]);
            stress_outstanding.delete(pick);
          end else begin
            lane_ctrl[0][1] = 1'b0;
          end
          core_wait(1);
        end
        lane_ctrl[0][1] = 1'b0;
      end
    join
    core_wait(30);
    reg_expect(16'h0024, 32'd2, '1);
    reg_read_word(16'h002C, value);
    check(value == 32'd5 + 32'd1750, $sformatf("link 0 counted %0d completions, expected %0d", value, 5 + 1750));
    check(u_dut.u_order.load_underflow == 0, "load count went below zero");
    reg_read_word(16'h0028, value);
    check(value[15:0] == u_dut.u_order.expected_latency[0], "latency after the queue test wrong");
    check(value[31:16] == u_dut.u_order.expected_latency_max[0], "maximum latency after the queue test wrong");
    check(u_dut.u_order.tx_credit_count[0] == u_dut.u_order.bus_row_count[0], "link 0 transmit credits not all returned");
    $display("[top_shell] latencies in core cycles: cpl port to load return %0d, issue bus to iss port %0d, rdc to fab_rsp %0d",
             load_seen - cpl_seen, iss_seen - bus_seen, fab_seen - rdc_seen);
    check(load_seen - cpl_seen == 4 && iss_seen - bus_seen == 0 && fab_seen - rdc_seen == 1, "pipeline latency differs from the design");
    $display("[top_shell] tracker queue peak %0d, tag reuse captures %0d, credit-held cycles %0d", queue_peak, captures, throttled);
    check(queue_peak > 1, "tracker queue never used");

    step("tracker queue: a tag reused while its lookup waits, on link 0");
    begin
      int counted;
      int captures_before;
      reg_read_word(16'h002C, value);
      counted = int'(value);
      captures_before = captures;
      for (int t = 0; t < 254; t++) begin
        fab_send(KIND_WRITE, 0, t % 512, 0, 0, 1'b0);
      end
      core_wait(4);
      for (int t = 0; t < 254; t++) begin
        stress_outstanding.push_back((int'(u_dut.u_order.retire[0]) + t) % 256);
      end
      stress_writing = 1'b1;
      fork
        begin
          for (int t = 0; t < 300; t++) begin
            fab_send(KIND_WRITE, 0, t % 512, 0, 0, 1'b0);
            stress_outstanding.push_back((int'(u_dut.u_order.issue[0]) + 255) % 256);
          end
          stress_writing = 1'b0;
        end
        begin
          // complete the oldest tag in every cycle, so that each freed tag is taken again at once
          while (stress_writing || stress_outstanding.size() > 0) begin
            if (stress_outstanding.size() > 0) begin
              lane_ctrl[0][1] = 1'b1;
              lane_data[0][1] = 32'(stress_outstanding[0]);
              stress_outstanding.delete(0);
            end else begin
              lane_ctrl[0][1] = 1'b0;
            end
            core_wait(1);
          end
          lane_ctrl[0][1] = 1'b0;
        end
      join
      core_wait(30);
      reg_read_word(16'h002C, value);
      check(int'(value) == counted + 554, $sformatf("link 0 counted %0d completions, expected %0d", value, counted + 554));
      check(u_dut.u_order.load_underflow == 0, "load count went below zero");
      check(u_dut.u_order.tx_credit_count[0] == u_dut.u_order.bus_row_count[0], "link 0 transmit credits not all returned");
      reg_read_word(16'h0028, value);
      check(value[15:0] == u_dut.u_order.expected_latency[0], "latency after the reuse test wrong");
      check(value[31:16] == u_dut.u_order.expected_latency_max[0], "maximum latency after the reuse test wrong");
      $display("[top_shell] tracker queue peak %0d, tag reuse captures %0d", queue_peak, captures - captures_before);
      check(captures > captures_before, "no tag was reused while its lookup waited");
    end

    step("issue rows reach every partition");
    check(u_dut.u_link0.row_count == u_dut.u_order.bus_row_count[0], "issue rows lost on link 0");
    check(u_dut.u_link1.row_count == u_dut.u_order.bus_row_count[1], "issue rows lost on link 1");
    check(u_dut.u_link2.row_count == u_dut.u_order.bus_row_count[2], "issue rows lost on link 2");
    check(u_dut.u_link3.row_count == u_dut.u_order.bus_row_count[3], "issue rows lost on link 3");

    step("core reset holds a register access until it ends");
    @(posedge core_clk);
    #10;
    core_rst = 1'b1;
    core_wait(4);
    @(posedge reg_clk);
    #100;
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = ADDR_ID;
    for (int c = 0; c < 40; c++) begin
      @(posedge core_clk);
      check(!reg_ack, "register access completed during core reset");
    end
    #10;
    core_rst = 1'b0;
    first = 0;
    while (!reg_ack && first < 100) begin
      @(posedge reg_clk);
      #100;
      first++;
    end
    check(reg_ack && reg_rdata == 32'h504F_4231, "register access held over core reset did not complete");
    reg_req = 1'b0;
    while (reg_ack) begin
      @(posedge reg_clk);
      #100;
    end
    reg_expect(ADDR_STATE, 32'h0000_0000, '1);
    reg_expect(ADDR_ERROR, 32'h0000_0000, '1);
    reg_expect(16'h002C, 32'h0000_0000, '1);
    reg_expect(16'h0028, 32'h0000_0000, '1);

    if (errors == 0) begin
      $display("[top_shell] PASS");
      $finish;
    end else begin
      $display("[top_shell] FAIL: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
