// Four-state reset check of pob_link

`timescale 1ns / 1fs

module four_state_link_tb;

  localparam real CORE_PERIOD = 1.176;
  localparam real LANE_PERIOD = 1.9994;
  localparam real TX_PERIOD = 2.0;
  localparam real SCAN_PERIOD = 10.0;

  // minimum reset lengths in cycles of each reset's own clock
  localparam int CORE_RESET_CYCLES = 16;
  localparam int LANE_RESET_CYCLES = 8;
  localparam int TX_RESET_CYCLES = 8;

  localparam int CHECK_CYCLES = 600;
  localparam int ENABLE_CYCLE = 100;

  localparam logic [31:0] LANE_MARKER = 32'h4D41_524B;

  logic core_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic [3:0] lane_clk = '0;
  logic tx_clk = 1'b0;

  logic core_rst = 1'b1;
  logic [3:0] lane_rst = '1;
  logic tx_rst = 1'b1;

  logic [3:0][31:0] lane_data;
  logic [3:0] lane_ctrl;

  logic         tx_valid;
  logic         tx_head;
  logic [127:0] tx_data;
  logic [3:0]   scan_out;
  logic         iss_hdr_valid = 1'b0;
  logic [127:0] iss_hdr = 'x;
  logic         iss_data_valid = 1'b0;
  logic [255:0] iss_data = 'x;
  logic         cpl_valid;
  logic [7:0]   cpl_tag;
  logic         rdc_valid;
  logic         rdc_ready = 1'b1;
  logic         rdc_last;
  logic [7:0]   rdc_tag;
  logic [1:0]   rdc_status;
  logic [255:0] rdc_data;
  logic         sts_up;
  logic         sts_tx_credit;
  logic [2:0]   sts_error;
  logic         cfg_enable = 1'b0;

  logic core_checking = 1'b0;
  logic tx_checking = 1'b0;
  int unknowns = 0;
  int core_cycles = 0;
  int up_cycles = 0;

  // run the clocks
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;
  end

  initial begin
    #0.23;
    forever #(TX_PERIOD / 2) tx_clk = ~tx_clk;
  end

  // Each lane clock gets its own phase, so no two clock domains share edges.
  for (genvar l = 0; l < 4; l++) begin : g_lane
    int word = 0;

    initial begin
      #(0.05 + 0.29 * l);
      forever #(LANE_PERIOD / 2) lane_clk[l] = ~lane_clk[l];
    end

    initial begin
      repeat (LANE_RESET_CYCLES) @(posedge lane_clk[l]);
      #(LANE_PERIOD / 4) lane_rst[l] = 1'b0;
    end

    // send idles, and a marker every 64 words on all lanes
    always @(posedge lane_clk[l]) begin
      lane_ctrl[l] <= 1'b1;
      lane_data[l] <= (word % 64 == 63) ? LANE_MARKER : 32'd0;
      word <= lane_rst[l] ? 0 : word + 1;
    end
  end

  pob_link u_dut (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .rx_clk_0(lane_clk[0]), .rx_rst_0(lane_rst[0]), .rx_data_0(lane_data[0]), .rx_ctrl_0(lane_ctrl[0]),
    .rx_clk_1(lane_clk[1]), .rx_rst_1(lane_rst[1]), .rx_data_1(lane_data[1]), .rx_ctrl_1(lane_ctrl[1]),
    .rx_clk_2(lane_clk[2]), .rx_rst_2(lane_rst[2]), .rx_data_2(lane_data[2]), .rx_ctrl_2(lane_ctrl[2]),
    .rx_clk_3(lane_clk[3]), .rx_rst_3(lane_rst[3]), .rx_data_3(lane_data[3]), .rx_ctrl_3(lane_ctrl[3]),
    .tx_clk(tx_clk),
    .tx_rst(tx_rst),
    .tx_valid(tx_valid),
    .tx_head(tx_head),
    .tx_data(tx_data),
    .scan_clk(scan_clk),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out),
    .iss_hdr_valid(iss_hdr_valid),
    .iss_hdr(iss_hdr),
    .iss_data_valid(iss_data_valid),
    .iss_data(iss_data),
    .cpl_valid(cpl_valid),
    .cpl_tag(cpl_tag),
    .rdc_valid(rdc_valid),
    .rdc_ready(rdc_ready),
    .rdc_last(rdc_last),
    .rdc_tag(rdc_tag),
    .rdc_status(rdc_status),
    .rdc_data(rdc_data),
    .sts_up(sts_up),
    .sts_tx_credit(sts_tx_credit),
    .sts_error(sts_error),
    .cfg_enable(cfg_enable)
  );

  // count unknown samples per output, and report the first of each
  localparam int OUTPUTS = 14;
  string output_name [OUTPUTS] = '{"cpl_valid", "cpl_tag", "rdc_valid", "rdc_last", "rdc_status", "rdc_tag",
    "rdc_data", "sts_up", "sts_tx_credit", "sts_error", "scan_out", "tx_valid", "tx_head", "tx_data"};
  int unknown_count [OUTPUTS];
  real first_unknown [OUTPUTS];

  initial begin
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
      up_cycles += (sts_up === 1'b1);
      expect_known(0, cpl_valid, 1);
      if (cpl_valid === 1'b1) begin
        expect_known(1, cpl_tag, 8);
      end
      expect_known(2, rdc_valid, 1);
      if (rdc_valid === 1'b1) begin
        expect_known(3, rdc_last, 1);
        expect_known(4, rdc_status, 2);
        expect_known(5, rdc_tag, 8);
        expect_known(6, rdc_data, 256);
      end
      expect_known(7, sts_up, 1);
      expect_known(8, sts_tx_credit, 1);
      expect_known(9, sts_error, 3);
      expect_known(10, scan_out, 4);
    end
  end

  // transmit outputs
  always @(posedge tx_clk) begin
    if (tx_checking) begin
      expect_known(11, tx_valid, 1);
      expect_known(12, tx_head, 1);
      if (tx_valid === 1'b1) begin
        expect_known(13, tx_data, 128);
      end
    end
  end

  // apply the resets at their minimum lengths, then watch the outputs
  initial begin
    $display("four_state: pob_link from an all-X start, resets at their minimum lengths");
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #(CORE_PERIOD / 4) core_rst = 1'b0;
        $display("four_state: core_rst released after %0d cycles at %0.3f ns", CORE_RESET_CYCLES, $realtime);
        @(posedge core_clk);
        core_checking = 1'b1;
      end
      begin
        repeat (TX_RESET_CYCLES) @(posedge tx_clk);
        #(TX_PERIOD / 4) tx_rst = 1'b0;
        $display("four_state: tx_rst released after %0d cycles at %0.3f ns", TX_RESET_CYCLES, $realtime);
        @(posedge tx_clk);
        tx_checking = 1'b1;
      end
    join

    // enable the link so that deskew aligns on the markers
    wait (core_cycles >= ENABLE_CYCLE);
    @(posedge core_clk);
    cfg_enable <= 1'b1;
    $display("four_state: cfg_enable raised at %0.3f ns", $realtime);
    wait (core_cycles >= CHECK_CYCLES);

    $display("four_state: %0d core cycles checked after core reset, sts_up high in %0d, %0d unknown samples",
             core_cycles, up_cycles, unknowns);
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_count[i] != 0) begin
        $display("four_state: %s unknown in %0d samples, first at %0.3f ns", output_name[i], unknown_count[i], first_unknown[i]);
      end
    end
    if (unknowns == 0) begin
      $display("FOUR-STATE PASS pob_link");
    end else begin
      $display("FOUR-STATE FAIL pob_link");
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #50000;
    $display("four_state: ERROR time limit reached at %0.3f ns", $realtime);
    $display("FOUR-STATE FAIL pob_link");
    $finish;
  end

endmodule
