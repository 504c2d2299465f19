// Link partition

module pob_link #(
  // even, 8 to 24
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

  // Chains are stitched after synthesis.
  assign scan_out = 4'd0;

  // retime the core reset
  logic core_rst_stage;
  logic core_reset;

  always_ff @(posedge core_clk) begin
    core_rst_stage <= core_rst;
    core_reset <= core_rst_stage;
  end

  // register the enable
  logic enable;

  always_ff @(posedge core_clk) begin
    enable <= cfg_enable;
  end

  // gather the lane pins
  logic [3:0] lane_clk_pin;
  logic [3:0] lane_rst;
  logic       [3:0][31:0] lane_data;
  logic [3:0] lane_ctrl;

  assign lane_clk_pin = {rx_clk_3, rx_clk_2, rx_clk_1, rx_clk_0};
  assign lane_rst = {rx_rst_3, rx_rst_2, rx_rst_1, rx_rst_0};
  assign lane_data = {rx_data_3, rx_data_2, rx_data_1, rx_data_0};
  assign lane_ctrl = {rx_ctrl_3, rx_ctrl_2, rx_ctrl_1, rx_ctrl_0};

  // receive the lanes
  logic [3:0] lane_pop;
  logic [3:0] lane_valid;
  logic [3:0] lane_control;
  logic       [3:0][31:0] lane_word;
  logic [3:0] lane_active;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic lane_clk;

    pob_clkmux u_clkmux (
      .func_clk(lane_clk_pin[lane]),
      .scan_clk(scan_clk),
      .test_mode(test_mode),
      .clk(lane_clk)
    );

    pob_link_lane #(.EB_DEPTH(EB_DEPTH)) u_lane (
      .rx_clk(lane_clk),
      .rx_rst(lane_rst[lane]),
      .rx_data(lane_data[lane]),
      .rx_ctrl(lane_ctrl[lane]),
      .core_clk(core_clk),
      .core_reset(core_reset),
      .scan_en(scan_en),
      .pop(lane_pop[lane]),
      .head_valid(lane_valid[lane]),
      .head_control(lane_control[lane]),
      .head_word(lane_word[lane]),
      .active(lane_active[lane])
    );
  end

  // align the lanes
  logic         flit_valid;
  logic         control_error;
  logic         marker;
  logic [127:0] flit;
  logic         aligned;
  logic         align_lost;

  pob_link_deskew u_deskew (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .cfg_enable(enable),
    .lane_active(lane_active),
    .head_valid(lane_valid),
    .head_control(lane_control),
    .head_word(lane_word),
    .pop(lane_pop),
    .flit_valid(flit_valid),
    .control_error(control_error),
    .marker(marker),
    .flit(flit),
    .aligned(aligned),
    .align_lost(align_lost)
  );

  // decode completions
  logic         read_start;
  logic [1:0]   read_len_m1;
  logic         beat_write;
  logic [255:0] beat_data;
  logic [7:0]   beat_tag;
  logic [1:0]   beat_status;
  logic         beat_last;
  logic         receive_error;

  pob_link_decode u_decode (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .enable(aligned & enable),
    .flit_valid(flit_valid),
    .control_error(control_error),
    .marker(marker),
    .flit(flit),
    .cpl_valid(cpl_valid),
    .cpl_tag(cpl_tag),
    .read_start(read_start),
    .read_len_m1(read_len_m1),
    .beat_write(beat_write),
    .beat_data(beat_data),
    .beat_tag(beat_tag),
    .beat_status(beat_status),
    .beat_last(beat_last),
    .receive_error(receive_error)
  );

  // buffer read beats
  logic read_dropped;

  pob_link_rdc u_rdc (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .read_start(read_start),
    .read_len_m1(read_len_m1),
    .beat_write(beat_write),
    .beat_data(beat_data),
    .beat_tag(beat_tag),
    .beat_status(beat_status),
    .beat_last(beat_last),
    .rdc_valid(rdc_valid),
    .rdc_ready(rdc_ready),
    .rdc_last(rdc_last),
    .rdc_tag(rdc_tag),
    .rdc_status(rdc_status),
    .rdc_data(rdc_data),
    .drop(read_dropped)
  );

  // send flits
  logic tx_clk_muxed;
  logic tx_active;

  pob_clkmux u_tx_clkmux (
    .func_clk(tx_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk(tx_clk_muxed)
  );

  pob_link_tx u_tx (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .iss_hdr_valid(iss_hdr_valid),
    .iss_hdr(iss_hdr),
    .iss_data_valid(iss_data_valid),
    .iss_data(iss_data),
    .credit(sts_tx_credit),
    .active(tx_active),
    .tx_clk(tx_clk_muxed),
    .tx_rst(tx_rst),
    .tx_valid(tx_valid),
    .tx_head(tx_head),
    .tx_data(tx_data)
  );

  // report status
  assign sts_error = {read_dropped, receive_error, align_lost};

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      sts_up <= 1'b0;
    end else begin
      sts_up <= aligned & enable & (&lane_active) & tx_active;
    end
  end

endmodule
