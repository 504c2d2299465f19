// Release latency at the partition ports

`timescale 1ns / 1ps

// Stand-in for a link partition. The testbench hands it write completions on
// lane 1 of its link (control bit high, tag in the low byte), one per core
// cycle. It comes up with cfg_enable and returns one transmit row for every
// row written at the issue port.
module pob_link #(
  parameter int EB_DEPTH = 10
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

  int rows_owed;

  assign tx_valid = 1'b0;
  assign tx_head = 1'b0;
  assign tx_data = '0;
  assign scan_out = '0;
  assign rdc_valid = 1'b0;
  assign rdc_last = 1'b0;
  assign rdc_tag = '0;
  assign rdc_status = '0;
  assign rdc_data = '0;
  assign sts_error = '0;

  always @(posedge core_clk) begin
    if (core_rst) begin
      sts_up <= 1'b0;
      cpl_valid <= 1'b0;
      cpl_tag <= '0;
      sts_tx_credit <= 1'b0;
      rows_owed <= 0;
    end else begin
      sts_up <= cfg_enable;
      cpl_valid <= rx_ctrl_1;
      cpl_tag <= rx_data_1[7:0];
      sts_tx_credit <= (rows_owed > 0);
      rows_owed <= rows_owed + ((iss_hdr_valid || iss_data_valid) ? 1 : 0) - ((rows_owed > 0) ? 1 : 0);
    end
  end

endmodule


module release_latency_tb;
  import pob_pkg::*;

  localparam real CORE_PERIOD = 1.176;
  localparam real REG_PERIOD = 10.0;
  localparam int RUN_TAGS = 255;
  localparam int RUN_STREAM = 7;
  localparam int SINGLE_STREAM = 5;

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

  logic [3:0]         cpl_drive = '0;
  logic [3:0][31:0]   cpl_drive_tag = '0;
  logic [3:0]         tx_valid;
  logic [3:0]         tx_head;
  logic [3:0][127:0]  tx_data;
  logic [19:0]        scan_out;

  int bound = 7;
  int errors = 0;
  int cycle = 0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #1.7;
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // Lane 1 of each link carries the completions for the stand-in. The lane
  // clocks are the core clock, so the stand-in samples them directly.
  pob_top u_dut (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .fab_req_valid(fab_req_valid),
    .fab_req_ready(fab_req_ready),
    .fab_req_last(fab_req_last),
    .fab_req_hdr(fab_req_hdr),
    .fab_req_data(fab_req_data),
    .fab_rsp_valid(fab_rsp_valid),
    .fab_rsp_ready(1'b1),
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
    .link0_rx_clk_0(core_clk), .link0_rx_rst_0(1'b0), .link0_rx_data_0(32'd0), .link0_rx_ctrl_0(1'b0),
    .link0_rx_clk_1(core_clk), .link0_rx_rst_1(1'b0), .link0_rx_data_1(cpl_drive_tag[0]), .link0_rx_ctrl_1(cpl_drive[0]),
    .link0_rx_clk_2(core_clk), .link0_rx_rst_2(1'b0), .link0_rx_data_2(32'd0), .link0_rx_ctrl_2(1'b0),
    .link0_rx_clk_3(core_clk), .link0_rx_rst_3(1'b0), .link0_rx_data_3(32'd0), .link0_rx_ctrl_3(1'b0),
    .link0_tx_clk(core_clk), .link0_tx_rst(1'b0), .link0_tx_valid(tx_valid[0]), .link0_tx_head(tx_head[0]), .link0_tx_data(tx_data[0]),
    .link1_rx_clk_0(core_clk), .link1_rx_rst_0(1'b0), .link1_rx_data_0(32'd0), .link1_rx_ctrl_0(1'b0),
    .link1_rx_clk_1(core_clk), .link1_rx_rst_1(1'b0), .link1_rx_data_1(cpl_drive_tag[1]), .link1_rx_ctrl_1(cpl_drive[1]),
    .link1_rx_clk_2(core_clk), .link1_rx_rst_2(1'b0), .link1_rx_data_2(32'd0), .link1_rx_ctrl_2(1'b0),
    .link1_rx_clk_3(core_clk), .link1_rx_rst_3(1'b0), .link1_rx_data_3(32'd0), .link1_rx_ctrl_3(1'b0),
    .link1_tx_clk(core_clk), .link1_tx_rst(1'b0), .link1_tx_valid(tx_valid[1]), .link1_tx_head(tx_head[1]), .link1_tx_data(tx_data[1]),
    .link2_rx_clk_0(core_clk), .link2_rx_rst_0(1'b0), .link2_rx_data_0(32'd0), .link2_rx_ctrl_0(1'b0),
    .link2_rx_clk_1(core_clk), .link2_rx_rst_1(1'b0), .link2_rx_data_1(cpl_drive_tag[2]), .link2_rx_ctrl_1(cpl_drive[2]),
    .link2_rx_clk_2(core_clk), .link2_rx_rst_2(1'b0), .link2_rx_data_2(32'd0), .link2_rx_ctrl_2(1'b0),
    .link2_rx_clk_3(core_clk), .link2_rx_rst_3(1'b0), .link2_rx_data_3(32'd0), .link2_rx_ctrl_3(1'b0),
    .link2_tx_clk(core_clk), .link2_tx_rst(1'b0), .link2_tx_valid(tx_valid[2]), .link2_tx_head(tx_head[2]), .link2_tx_data(tx_data[2]),
    .link3_rx_clk_0(core_clk), .link3_rx_rst_0(1'b0), .link3_rx_data_0(32'd0), .link3_rx_ctrl_0(1'b0),
    .link3_rx_clk_1(core_clk), .link3_rx_rst_1(1'b0), .link3_rx_data_1(cpl_drive_tag[3]), .link3_rx_ctrl_1(cpl_drive[3]),
    .link3_rx_clk_2(core_clk), .link3_rx_rst_2(1'b0), .link3_rx_data_2(32'd0), .link3_rx_ctrl_2(1'b0),
    .link3_rx_clk_3(core_clk), .link3_rx_rst_3(1'b0), .link3_rx_data_3(32'd0), .link3_rx_ctrl_3(1'b0),
    .link3_tx_clk(core_clk), .link3_tx_rst(1'b0), .link3_tx_valid(tx_valid[3]), .link3_tx_head(tx_head[3]), .link3_tx_data(tx_data[3]),
    .scan_clk(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // partition ports as the top sees them
  logic [3:0]        iss_hdr_valid;
  logic [3:0][127:0] iss_hdr;
  logic [3:0]        cpl_valid;
  logic [3:0][7:0]   cpl_tag;

  assign iss_hdr_valid = {u_dut.u_link3.iss_hdr_valid, u_dut.u_link2.iss_hdr_valid, u_dut.u_link1.iss_hdr_valid, u_dut.u_link0.iss_hdr_valid};
  assign iss_hdr = {u_dut.u_link3.iss_hdr, u_dut.u_link2.iss_hdr, u_dut.u_link1.iss_hdr, u_dut.u_link0.iss_hdr};
  assign cpl_valid = {u_dut.u_link3.cpl_valid, u_dut.u_link2.cpl_valid, u_dut.u_link1.cpl_valid, u_dut.u_link0.cpl_valid};
  assign cpl_tag = {u_dut.u_link3.cpl_tag, u_dut.u_link2.cpl_tag, u_dut.u_link1.cpl_tag, u_dut.u_link0.cpl_tag};

  // Record, by stream, the last request header at the issue ports and the
  // cycle of the last completion at the completion ports.
  int issued_writes [4];
  int last_cpl_cycle = -1;
  int last_cpl_link = -1;
  int last_cpl_tag = -1;
  int flag_cycle [512];
  int flag_link [512];
  int flag_tag [512];
  logic [255:0] written_tags [4];
  int write_tag [512];

  initial begin
    for (int s = 0; s < 512; s++) begin
      flag_cycle[s] = -1;
    end
    for (int n = 0; n < 4; n++) begin
      issued_writes[n] = 0;
      written_tags[n] = '0;
    end
  end

  always @(posedge core_clk) begin
    link_hdr_t header;
    cycle <= cycle + 1;
    for (int n = 0; n < 4; n++) begin
      if (iss_hdr_valid[n]) begin
        header = link_hdr_t'(iss_hdr[n]);
        if (header.kind == KIND_WRITE) begin
          issued_writes[n] = issued_writes[n] + 1;
          written_tags[n][header.link_tag] = 1'b1;
          write_tag[header.stream] = int'(header.link_tag);
        end
        if (header.kind == KIND_FLAG) begin
          flag_cycle[header.stream] = cycle;
          flag_link[header.stream] = n;
          flag_tag[header.stream] = int'(header.link_tag);
        end
      end
      if (cpl_valid[n]) begin
        last_cpl_cycle = cycle;
        last_cpl_link = n;
        last_cpl_tag = int'(cpl_tag[n]);
      end
    end
  end

  task automatic error(input string message);
    errors++;
    $display("release_latency: ERROR at cycle %0d: %s", cycle, message);
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
    #0.1;
  endtask

  // register access, four-phase
  task automatic reg_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    @(posedge reg_clk);
    #1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    waited = 0;
    while (!reg_ack && waited < 100) begin
      @(posedge reg_clk);
      #1;
      waited++;
    end
    if (!reg_ack) begin
      error($sformatf("no reg_ack for address 0x%04h", addr));
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack && waited < 200) begin
      @(posedge reg_clk);
      #1;
      waited++;
    end
  endtask

  // one fabric request of one transfer
  task automatic fabric_request(input logic [1:0] kind, input int stream, input logic [31:0] value);
    fab_hdr_t hdr;
    int waited;
    hdr = '0;
    hdr.kind = kind;
    hdr.stream = 9'(stream);
    hdr.addr = 48'h1000 + 48'(stream);
    hdr.value = value;
    fab_req_hdr = hdr;
    fab_req_data = {8{value}};
    fab_req_last = 1'b1;
    fab_req_valid = 1'b1;
    waited = 0;
    forever begin
      @(posedge core_clk);
      if (fab_req_ready || waited > 4000) begin
        break;
      end
      waited++;
    end
    if (waited > 4000) begin
      error("fabric request never accepted");
    end
    #0.1;
    fab_req_valid = 1'b0;
  endtask

  // hand one completion to the stand-in
  task automatic complete(input int link, input int tag);
    cpl_drive[link] = 1'b1;
    cpl_drive_tag[link] = 32'(tag);
    core_wait(1);
    cpl_drive[link] = 1'b0;
  endtask

  // complete a tag and measure until the held flag of the stream is at an issue port
  task automatic measure(input string name, input int link, input int tag, input int stream, output int latency);
    int waited;
    complete(link, tag);
    waited = 0;
    while ((last_cpl_cycle < 0 || last_cpl_tag != tag) && waited < 20) begin
      core_wait(1);
      waited++;
    end
    if (last_cpl_tag != tag || last_cpl_link != link) begin
      error($sformatf("%s: completion of tag %0d never reached the cpl port of link %0d", name, tag, link));
      latency = -1;
      return;
    end
    while (flag_cycle[stream] < 0 && waited < 200) begin
      core_wait(1);
      waited++;
    end
    if (flag_cycle[stream] < 0) begin
      error($sformatf("%s: flag of stream %0d not released", name, stream));
      latency = -1;
      return;
    end
    latency = flag_cycle[stream] - last_cpl_cycle;
    $display("release_latency: %s: completion of link %0d tag %0d valid at cycle %0d, flag at the iss port of link %0d at cycle %0d",
             name, link, tag, last_cpl_cycle, flag_link[stream], flag_cycle[stream]);
    if (latency <= bound) begin
      $display("release_latency: %s: %0d core cycles, bound %0d, met", name, latency, bound);
    end else begin
      error($sformatf("%s: %0d core cycles, bound %0d, missed", name, latency, bound));
    end
  endtask

  initial begin
    logic [31:0] rdata;
    int order [RUN_TAGS];
    int swap;
    int pick;
    int run_latency;
    int single_latency;

    if ($value$plusargs("bound=%d", bound)) begin
      $display("release_latency: bound set to %0d core cycles", bound);
    end

    // reset at the specification's minimum lengths, and wait for the fence sweep
    $display("release_latency: resetting the top");
    repeat (4) @(posedge reg_clk);
    reg_rst = 1'b0;
    repeat (16) @(posedge core_clk);
    #0.1;
    core_rst = 1'b0;
    while (!fab_req_ready && cycle < 2000) begin
      core_wait(1);
    end
    $display("release_latency: fab_req_ready rose at cycle %0d", cycle);

    // use link 0 alone, so that every write takes the next tag there
    reg_access(1'b1, 16'h0004, 32'h1, rdata);
    for (int tries = 0; tries < 50; tries++) begin
      reg_access(1'b0, 16'h000C, '0, rdata);
      if (rdata[3]) begin
        break;
      end
    end
    if (!rdata[3]) begin
      error($sformatf("link 0 not usable, LINK_STATE 0x%08h", rdata));
    end
    $display("release_latency: link 0 usable, LINK_STATE 0x%08h", rdata);

    // run: 255 writes, then a flag fenced on the last of them
    $display("release_latency: run of %0d tags: %0d one-beat writes of stream %0d, then a flag", RUN_TAGS - 1, RUN_TAGS, RUN_STREAM);
    for (int n = 0; n < RUN_TAGS; n++) begin
      fabric_request(KIND_WRITE, RUN_STREAM, 32'(n));
    end
    fabric_request(KIND_FLAG, RUN_STREAM, 32'hF1A6_0001);
    while (issued_writes[0] < RUN_TAGS && cycle < 20000) begin
      core_wait(1);
    end
    if (issued_writes[0] != RUN_TAGS || written_tags[0][RUN_TAGS-1:0] != {RUN_TAGS{1'b1}}) begin
      error($sformatf("%0d writes at the iss port of link 0, tags 0 to %0d not all taken", issued_writes[0], RUN_TAGS - 1));
    end
    $display("release_latency: %0d writes at the iss port of link 0 by cycle %0d", issued_writes[0], cycle);

    // complete tags 1 to 254 in a shuffled order, holding back tag 0
    for (int i = 0; i < RUN_TAGS - 1; i++) begin
      order[i] = i + 1;
    end
    for (int i = RUN_TAGS - 2; i > 0; i--) begin
      pick = $urandom_range(i, 0);
      swap = order[i];
      order[i] = order[pick];
      order[pick] = swap;
    end
    $display("release_latency: completing tags 1 to %0d out of order, first %0d, %0d, %0d", RUN_TAGS - 1, order[0], order[1], order[2]);
    for (int i = 0; i < RUN_TAGS - 1; i++) begin
      complete(0, order[i]);
    end
    core_wait(40);
    if (flag_cycle[RUN_STREAM] >= 0) begin
      error("the flag left before tag 0 completed");
    end
    measure("run of 254", 0, 0, RUN_STREAM, run_latency);

    // complete the flag itself, so that the released-flag table empties
    core_wait(10);
    complete(flag_link[RUN_STREAM], flag_tag[RUN_STREAM]);
    core_wait(40);

    // single: one write, then a flag fenced on it
    $display("release_latency: one tag: a write of stream %0d, then a flag", SINGLE_STREAM);
    fabric_request(KIND_WRITE, SINGLE_STREAM, 32'h5);
    fabric_request(KIND_FLAG, SINGLE_STREAM, 32'hF1A6_0002);
    while (issued_writes[0] < RUN_TAGS + 1 && cycle < 30000) begin
      core_wait(1);
    end
    core_wait(20);
    if (flag_cycle[SINGLE_STREAM] >= 0) begin
      error("the flag left before its write completed");
    end
    measure("one tag", 0, write_tag[SINGLE_STREAM], SINGLE_STREAM, single_latency);

    $display("release_latency: run of 254 tags %0d cycles, one tag %0d cycles, bound %0d", run_latency, single_latency, bound);
    if (errors == 0) begin
      $display("RELEASE-LATENCY PASS");
    end else begin
      $display("RELEASE-LATENCY FAIL, %0d errors", errors);
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #100000;
    $display("release_latency: ERROR time limit reached at cycle %0d", cycle);
    $display("RELEASE-LATENCY FAIL");
    $finish;
  end

endmodule
