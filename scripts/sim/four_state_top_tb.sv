// Four-state reset check of pob_top

`timescale 1ns / 1fs

module four_state_top_tb;

  localparam real CORE_PERIOD = 1.176;
  localparam real LANE_PERIOD = 1.9994;
  localparam real TX_PERIOD = 2.0;
  localparam real REG_PERIOD = 10.0;
  localparam real SCAN_PERIOD = 10.0;

  // minimum reset lengths in cycles of each reset's own clock
  localparam int CORE_RESET_CYCLES = 16;
  localparam int LANE_RESET_CYCLES = 8;
  localparam int TX_RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES = 4;

  localparam int CHECK_CYCLES = 600;

  localparam logic [31:0] LANE_MARKER = 32'h4D41_524B;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic [3:0][3:0] lane_clk = '0;
  logic [3:0] tx_clk = '0;

  logic core_rst = 1'b1;
  logic reg_rst = 1'b1;
  logic [3:0][3:0] lane_rst = '1;
  logic [3:0] tx_rst = '1;

  logic         fab_req_valid = 1'b0;
  logic         fab_req_ready;
  logic         fab_req_last = 1'bx;
  logic [127:0] fab_req_hdr = 'x;
  logic [255:0] fab_req_data = 'x;
  logic         fab_rsp_valid;
  logic         fab_rsp_ready = 1'b1;
  logic         fab_rsp_last;
  logic [7:0]   fab_rsp_tag;
  logic [1:0]   fab_rsp_status;
  logic [255:0] fab_rsp_data;

  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'bx;
  logic [15:0]  reg_addr = 'x;
  logic [31:0]  reg_wdata = 'x;
  logic [31:0]  reg_rdata;

  logic [3:0][3:0][31:0] lane_data;
  logic [3:0][3:0] lane_ctrl;
  logic [3:0] tx_valid;
  logic [3:0] tx_head;
  logic [3:0][127:0] tx_data;
  logic [19:0] scan_out;

  logic core_checking = 1'b0;
  logic reg_checking = 1'b0;
  logic [3:0] tx_checking = '0;
  int unknowns = 0;
  int core_cycles = 0;

  // run the clocks
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #0.37;
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  initial begin
    #1.3;
    forever #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;
  end

  // Every lane and transmit clock gets its own phase, so no two clock domains
  // share edges.
  for (genvar n = 0; n < 4; n++) begin : g_link
    for (genvar l = 0; l < 4; l++) begin : g_lane
      int word = 0;

      initial begin
        #(0.05 + 0.11 * (4 * n + l));
        forever #(LANE_PERIOD / 2) lane_clk[n][l] = ~lane_clk[n][l];
      end

      initial begin
        repeat (LANE_RESET_CYCLES) @(posedge lane_clk[n][l]);
        #(LANE_PERIOD / 4) lane_rst[n][l] = 1'b0;
      end

      // send idles, and a marker every 64 words on all lanes
      always @(posedge lane_clk[n][l]) begin
        lane_ctrl[n][l] <= 1'b1;
        lane_data[n][l] <= (word % 64 == 63) ? LANE_MARKER : 32'd0;
        word <= lane_rst[n][l] ? 0 : word + 1;
      end
    end

    initial begin
      #(0.23 + 0.17 * n);
      forever #(TX_PERIOD / 2) tx_clk[n] = ~tx_clk[n];
    end

    initial begin
      repeat (TX_RESET_CYCLES) @(posedge tx_clk[n]);
      #(TX_PERIOD / 4) tx_rst[n] = 1'b0;
      $display("four_state: link%0d_tx_rst released at %0.3f ns", n, $realtime);
      @(posedge tx_clk[n]);
      tx_checking[n] = 1'b1;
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
    .link0_rx_clk_0(lane_clk[0][0]), .link0_rx_rst_0(lane_rst[0][0]), .link0_rx_data_0(lane_data[0][0]), .link0_rx_ctrl_0(lane_ctrl[0][0]),
    .link0_rx_clk_1(lane_clk[0][1]), .link0_rx_rst_1(lane_rst[0][1]), .link0_rx_data_1(lane_data[0][1]), .link0_rx_ctrl_1(lane_ctrl[0][1]),
    .link0_rx_clk_2(lane_clk[0][2]), .link0_rx_rst_2(lane_rst[0][2]), .link0_rx_data_2(lane_data[0][2]), .link0_rx_ctrl_2(lane_ctrl[0][2]),
    .link0_rx_clk_3(lane_clk[0][3]), .link0_rx_rst_3(lane_rst[0][3]), .link0_rx_data_3(lane_data[0][3]), .link0_rx_ctrl_3(lane_ctrl[0][3]),
    .link0_tx_clk(tx_clk[0]), .link0_tx_rst(tx_rst[0]), .link0_tx_valid(tx_valid[0]), .link0_tx_head(tx_head[0]), .link0_tx_data(tx_data[0]),
    .link1_rx_clk_0(lane_clk[1][0]), .link1_rx_rst_0(lane_rst[1][0]), .link1_rx_data_0(lane_data[1][0]), .link1_rx_ctrl_0(lane_ctrl[1][0]),
    .link1_rx_clk_1(lane_clk[1][1]), .link1_rx_rst_1(lane_rst[1][1]), .link1_rx_data_1(lane_data[1][1]), .link1_rx_ctrl_1(lane_ctrl[1][1]),
    .link1_rx_clk_2(lane_clk[1][2]), .link1_rx_rst_2(lane_rst[1][2]), .link1_rx_data_2(lane_data[1][2]), .link1_rx_ctrl_2(lane_ctrl[1][2]),
    .link1_rx_clk_3(lane_clk[1][3]), .link1_rx_rst_3(lane_rst[1][3]), .link1_rx_data_3(lane_data[1][3]), .link1_rx_ctrl_3(lane_ctrl[1][3]),
    .link1_tx_clk(tx_clk[1]), .link1_tx_rst(tx_rst[1]), .link1_tx_valid(tx_valid[1]), .link1_tx_head(tx_head[1]), .link1_tx_data(tx_data[1]),
    .link2_rx_clk_0(lane_clk[2][0]), .link2_rx_rst_0(lane_rst[2][0]), .link2_rx_data_0(lane_data[2][0]), .link2_rx_ctrl_0(lane_ctrl[2][0]),
    .link2_rx_clk_1(lane_clk[2][1]), .link2_rx_rst_1(lane_rst[2][1]), .link2_rx_data_1(lane_data[2][1]), .link2_rx_ctrl_1(lane_ctrl[2][1]),
    .link2_rx_clk_2(lane_clk[2][2]), .link2_rx_rst_2(lane_rst[2][2]), .link2_rx_data_2(lane_data[2][2]), .link2_rx_ctrl_2(lane_ctrl[2][2]),
    .link2_rx_clk_3(lane_clk[2][3]), .link2_rx_rst_3(lane_rst[2][3]), .link2_rx_data_3(lane_data[2][3]), .link2_rx_ctrl_3(lane_ctrl[2][3]),
    .link2_tx_clk(tx_clk[2]), .link2_tx_rst(tx_rst[2]), .link2_tx_valid(tx_valid[2]), .link2_tx_head(tx_head[2]), .link2_tx_data(tx_data[2]),
    .link3_rx_clk_0(lane_clk[3][0]), .link3_rx_rst_0(lane_rst[3][0]), .link3_rx_data_0(lane_data[3][0]), .link3_rx_ctrl_0(lane_ctrl[3][0]),
    .link3_rx_clk_1(lane_clk[3][1]), .link3_rx_rst_1(lane_rst[3][1]), .link3_rx_data_1(lane_data[3][1]), .link3_rx_ctrl_1(lane_ctrl[3][1]),
    .link3_rx_clk_2(lane_clk[3][2]), .link3_rx_rst_2(lane_rst[3][2]), .link3_rx_data_2(lane_data[3][2]), .link3_rx_ctrl_2(lane_ctrl[3][2]),
    .link3_rx_clk_3(lane_clk[3][3]), .link3_rx_rst_3(lane_rst[3][3]), .link3_rx_data_3(lane_data[3][3]), .link3_rx_ctrl_3(lane_ctrl[3][3]),
    .link3_tx_clk(tx_clk[3]), .link3_tx_rst(tx_rst[3]), .link3_tx_valid(tx_valid[3]), .link3_tx_head(tx_head[3]), .link3_tx_data(tx_data[3]),
    .scan_clk(scan_clk),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // count unknown samples per output, and report the first of each
  localparam int OUTPUTS = 21;
  string output_name [OUTPUTS];
  int unknown_count [OUTPUTS];
  real first_unknown [OUTPUTS];

  initial begin
    output_name[0] = "fab_req_ready";
    output_name[1] = "fab_rsp_valid";
    output_name[2] = "fab_rsp_last";
    output_name[3] = "fab_rsp_status";
    output_name[4] = "fab_rsp_tag";
    output_name[5] = "fab_rsp_data";
    output_name[6] = "reg_ack";
    output_name[7] = "reg_rdata";
    output_name[8] = "scan_out";
    for (int n = 0; n < 4; n++) begin
      output_name[9 + 3 * n] = $sformatf("link%0d_tx_valid", n);
      output_name[10 + 3 * n] = $sformatf("link%0d_tx_head", n);
      output_name[11 + 3 * n] = $sformatf("link%0d_tx_data", n);
    end
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown_count[i] = 0;
    end
  end

  task automatic expect_known(input int index, input logic [255:0] value, input int width);
    logic [255:0] mask;
    mask = (width == 256) ? '1 : ((256'd1 << width) - 1);
    if ($isunknown(value & mask)) begin
      unknowns++;
      if (unknown_count[index] == 0) begin
        first_unknown[index] = $realtime;
        $display("four_state: ERROR %s is %0h at %0.3f ns", output_name[index], value & mask, $realtime);
      end
      unknown_count[index]++;
    end
  endtask

  // core outputs and the static scan outputs, sampled at each core clock edge
  always @(posedge core_clk) begin
    if (core_checking) begin
      core_cycles++;
      expect_known(0, fab_req_ready, 1);
      expect_known(1, fab_rsp_valid, 1);
      if (fab_rsp_valid === 1'b1) begin
        expect_known(2, fab_rsp_last, 1);
        expect_known(3, fab_rsp_status, 2);
        expect_known(4, fab_rsp_tag, 8);
        expect_known(5, fab_rsp_data, 256);
      end
      expect_known(8, scan_out, 20);
    end
  end

  // register port outputs
  always @(posedge reg_clk) begin
    if (reg_checking) begin
      expect_known(6, reg_ack, 1);
      if (reg_ack === 1'b1 && reg_write === 1'b0) begin
        expect_known(7, reg_rdata, 32);
      end
    end
  end

  // transmit outputs
  for (genvar n = 0; n < 4; n++) begin : g_tx_check
    always @(posedge tx_clk[n]) begin
      if (tx_checking[n]) begin
        expect_known(9 + 3 * n, tx_valid[n], 1);
        expect_known(10 + 3 * n, tx_head[n], 1);
        if (tx_valid[n] === 1'b1) begin
          expect_known(11 + 3 * n, tx_data[n], 128);
        end
      end
    end
  end

  // one register access
  task automatic register_access(input logic write, input logic [15:0] addr, input logic [31:0] data, output logic [31:0] rdata);
    @(posedge reg_clk);
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= data;
    reg_req <= 1'b1;
    wait (reg_ack === 1'b1);
    rdata = reg_rdata;
    @(posedge reg_clk);
    reg_req <= 1'b0;
    wait (reg_ack === 1'b0);
    @(posedge reg_clk);
    reg_write <= 1'bx;
    reg_addr <= 'x;
    reg_wdata <= 'x;
  endtask

  // apply the resets at their minimum lengths, then watch the outputs
  initial begin
    logic [31:0] value;
    $display("four_state: pob_top from an all-X start, resets at their minimum lengths");
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #(CORE_PERIOD / 4) core_rst = 1'b0;
        $display("four_state: core_rst released after %0d cycles at %0.3f ns", CORE_RESET_CYCLES, $realtime);
        @(posedge core_clk);
        core_checking = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        #(REG_PERIOD / 4) reg_rst = 1'b0;
        $display("four_state: reg_rst released after %0d cycles at %0.3f ns", REG_RESET_CYCLES, $realtime);
        @(posedge reg_clk);
        reg_checking = 1'b1;
      end
    join

    // enable every link, then read the state and the error status
    repeat (300) @(posedge core_clk);
    $display("four_state: fab_req_ready is %b after %0d core cycles", fab_req_ready, core_cycles);
    register_access(1'b1, 16'h0004, 32'h0000_000F, value);
    $display("four_state: LINK_ENABLE written at %0.3f ns", $realtime);
    repeat (200) @(posedge core_clk);
    register_access(1'b0, 16'h000C, 'x, value);
    $display("four_state: LINK_STATE reads %h", value);
    register_access(1'b0, 16'h0010, 'x, value);
    $display("four_state: ERROR_STATUS reads %h", value);
    wait (core_cycles >= CHECK_CYCLES);

    $display("four_state: %0d core cycles checked after core reset, %0d unknown samples", core_cycles, unknowns);
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_count[i] != 0) begin
        $display("four_state: %s unknown in %0d samples, first at %0.3f ns", output_name[i], unknown_count[i], first_unknown[i]);
      end
    end
    if (unknowns == 0) begin
      $display("FOUR-STATE PASS pob_top");
    end else begin
      $display("FOUR-STATE FAIL pob_top");
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #50000;
    $display("four_state: ERROR time limit reached at %0.3f ns", $realtime);
    $display("FOUR-STATE FAIL pob_top");
    $finish;
  end

endmodule
