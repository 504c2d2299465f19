// Ruteng-POB top-level testbench

module pob_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pob_tb_base_pkg::*;
  import pob_tb_check_pkg::*;

  // clocks
  logic core_clk = 0;
  logic reg_clk = 0;

  initial begin
    longint edges;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 1.176;
    core_half_ps = longint'(core_period_ns * 500.0 + 0.5);
    edges = 1;
    forever begin
      #((real'(edges * core_half_ps) / 1000.0 - $realtime) * 1ns);
      core_clk = ~core_clk;
      edges++;
    end
  end

  initial begin
    real rise;
    rise = 3.3;
    forever begin
      #((rise - $realtime) * 1ns);
      reg_clk = 1;
      #((core_edge_after(rise + 2.0) - $realtime) * 1ns);
      reg_clk = 0;
      rise += 10.0;
    end
  end

  // fabric and register ports
  logic core_rst;
  logic fab_req_valid;
  logic fab_req_ready;
  logic fab_req_last;
  logic [127:0] fab_req_hdr;
  logic [255:0] fab_req_data;
  logic fab_rsp_valid;
  logic fab_rsp_ready;
  logic fab_rsp_last;
  logic [7:0] fab_rsp_tag;
  logic [1:0] fab_rsp_status;
  logic [255:0] fab_rsp_data;
  logic reg_rst;
  logic reg_req;
  logic reg_ack;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic [19:0] scan_out;

  // link pins
  logic [LINKS-1:0] tx_clk;
  logic [LINKS-1:0] tx_rst;
  logic [LINKS-1:0] tx_valid;
  logic [LINKS-1:0] tx_head;
  logic [127:0] tx_data [LINKS];
  logic [3:0] rx_clk [LINKS];
  logic [3:0] rx_rst [LINKS];
  logic [3:0][31:0] rx_data [LINKS];
  logic [3:0] rx_ctrl [LINKS];

  pob_top dut (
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
    .link0_tx_clk(tx_clk[0]),
    .link0_tx_rst(tx_rst[0]),
    .link0_tx_valid(tx_valid[0]),
    .link0_tx_head(tx_head[0]),
    .link0_tx_data(tx_data[0]),
    .link0_rx_clk_0(rx_clk[0][0]),
    .link0_rx_rst_0(rx_rst[0][0]),
    .link0_rx_data_0(rx_data[0][0]),
    .link0_rx_ctrl_0(rx_ctrl[0][0]),
    .link0_rx_clk_1(rx_clk[0][1]),
    .link0_rx_rst_1(rx_rst[0][1]),
    .link0_rx_data_1(rx_data[0][1]),
    .link0_rx_ctrl_1(rx_ctrl[0][1]),
    .link0_rx_clk_2(rx_clk[0][2]),
    .link0_rx_rst_2(rx_rst[0][2]),
    .link0_rx_data_2(rx_data[0][2]),
    .link0_rx_ctrl_2(rx_ctrl[0][2]),
    .link0_rx_clk_3(rx_clk[0][3]),
    .link0_rx_rst_3(rx_rst[0][3]),
    .link0_rx_data_3(rx_data[0][3]),
    .link0_rx_ctrl_3(rx_ctrl[0][3]),
    .link1_tx_clk(tx_clk[1]),
    .link1_tx_rst(tx_rst[1]),
    .link1_tx_valid(tx_valid[1]),
    .link1_tx_head(tx_head[1]),
    .link1_tx_data(tx_data[1]),
    .link1_rx_clk_0(rx_clk[1][0]),
    .link1_rx_rst_0(rx_rst[1][0]),
    .link1_rx_data_0(rx_data[1][0]),
    .link1_rx_ctrl_0(rx_ctrl[1][0]),
    .link1_rx_clk_1(rx_clk[1][1]),
    .link1_rx_rst_1(rx_rst[1][1]),
    .link1_rx_data_1(rx_data[1][1]),
    .link1_rx_ctrl_1(rx_ctrl[1][1]),
    .link1_rx_clk_2(rx_clk[1][2]),
    .link1_rx_rst_2(rx_rst[1][2]),
    .link1_rx_data_2(rx_data[1][2]),
    .link1_rx_ctrl_2(rx_ctrl[1][2]),
    .link1_rx_clk_3(rx_clk[1][3]),
    .link1_rx_rst_3(rx_rst[1][3]),
    .link1_rx_data_3(rx_data[1][3]),
    .link1_rx_ctrl_3(rx_ctrl[1][3]),
    .link2_tx_clk(tx_clk[2]),
    .link2_tx_rst(tx_rst[2]),
    .link2_tx_valid(tx_valid[2]),
    .link2_tx_head(tx_head[2]),
    .link2_tx_data(tx_data[2]),
    .link2_rx_clk_0(rx_clk[2][0]),
    .link2_rx_rst_0(rx_rst[2][0]),
    .link2_rx_data_0(rx_data[2][0]),
    .link2_rx_ctrl_0(rx_ctrl[2][0]),
    .link2_rx_clk_1(rx_clk[2][1]),
    .link2_rx_rst_1(rx_rst[2][1]),
    .link2_rx_data_1(rx_data[2][1]),
    .link2_rx_ctrl_1(rx_ctrl[2][1]),
    .link2_rx_clk_2(rx_clk[2][2]),
    .link2_rx_rst_2(rx_rst[2][2]),
    .link2_rx_data_2(rx_data[2][2]),
    .link2_rx_ctrl_2(rx_ctrl[2][2]),
    .link2_rx_clk_3(rx_clk[2][3]),
    .link2_rx_rst_3(rx_rst[2][3]),
    .link2_rx_data_3(rx_data[2][3]),
    .link2_rx_ctrl_3(rx_ctrl[2][3]),
    .link3_tx_clk(tx_clk[3]),
    .link3_tx_rst(tx_rst[3]),
    .link3_tx_valid(tx_valid[3]),
    .link3_tx_head(tx_head[3]),
    .link3_tx_data(tx_data[3]),
    .link3_rx_clk_0(rx_clk[3][0]),
    .link3_rx_rst_0(rx_rst[3][0]),
    .link3_rx_data_0(rx_data[3][0]),
    .link3_rx_ctrl_0(rx_ctrl[3][0]),
    .link3_rx_clk_1(rx_clk[3][1]),
    .link3_rx_rst_1(rx_rst[3][1]),
    .link3_rx_data_1(rx_data[3][1]),
    .link3_rx_ctrl_1(rx_ctrl[3][1]),
    .link3_rx_clk_2(rx_clk[3][2]),
    .link3_rx_rst_2(rx_rst[3][2]),
    .link3_rx_data_2(rx_data[3][2]),
    .link3_rx_ctrl_2(rx_ctrl[3][2]),
    .link3_rx_clk_3(rx_clk[3][3]),
    .link3_rx_rst_3(rx_rst[3][3]),
    .link3_rx_data_3(rx_data[3][3]),
    .link3_rx_ctrl_3(rx_ctrl[3][3]),
    .scan_clk(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(20'h0),
    .scan_out(scan_out)
  );

  pob_tb_fabric u_fabric (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .req_valid(fab_req_valid),
    .req_ready(fab_req_ready),
    .req_last(fab_req_last),
    .req_hdr(fab_req_hdr),
    .req_data(fab_req_data),
    .rsp_valid(fab_rsp_valid),
    .rsp_ready(fab_rsp_ready),
    .rsp_last(fab_rsp_last),
    .rsp_tag(fab_rsp_tag),
    .rsp_status(fab_rsp_status),
    .rsp_data(fab_rsp_data)
  );

  for (genvar n = 0; n < LINKS; n++) begin : g_link
    pob_tb_partner u_partner (
      .link(n),
      .tx_clk(tx_clk[n]),
      .tx_rst(tx_rst[n]),
      .tx_valid(tx_valid[n]),
      .tx_head(tx_head[n]),
      .tx_data(tx_data[n]),
      .rx_clk(rx_clk[n]),
      .rx_rst(rx_rst[n]),
      .rx_data(rx_data[n]),
      .rx_ctrl(rx_ctrl[n])
    );
  end

  pob_tb_tests u_tests (
    .core_clk(core_clk),
    .reg_clk(reg_clk),
    .reg_rst(reg_rst),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  // watchdog
  localparam real STALL_LIMIT_NS = 20000.0;

  initial begin
    wait (config_ready);
    forever begin
      #500ns;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
      end
      if (open_unexposed() > 0 && $realtime - progress_ns > STALL_LIMIT_NS) begin
        fail($sformatf("watchdog: nothing moved for %0.0f ns, open:%s", $realtime - progress_ns, describe_open(6)));
      end
    end
  end

endmodule
