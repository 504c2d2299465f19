// Response merge

module pob_rsp_merge
  import pob_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // one response stream per link slice
  input  logic [NUM_LINKS-1:0]          link_request,
  input  logic [NUM_LINKS-1:0]          link_valid,
  output logic [NUM_LINKS-1:0]          link_ready,
  input  logic [NUM_LINKS-1:0]          link_last,
  input  logic [NUM_LINKS-1:0][7:0]     link_tag,
  input  logic [NUM_LINKS-1:0][1:0]     link_status,
  input  logic [NUM_LINKS-1:0]          link_zero,
  input  logic [NUM_LINKS-1:0][255:0]   link_data,

  // poisoned-stream answers of the ordering core
  input  logic                          err_valid,
  output logic                          err_ready,
  input  logic [7:0]                    err_tag,

  // fabric response port
  output logic                          fab_rsp_valid,
  input  logic                          fab_rsp_ready,
  output logic                          fab_rsp_last,
  output logic [7:0]                    fab_rsp_tag,
  output logic [1:0]                    fab_rsp_status,
  output logic [255:0]                  fab_rsp_data
);

  localparam int BEAT_BITS = 1 + 2 + 8 + 256;

  logic [NUM_LINKS-1:0][BEAT_BITS-1:0] link_beat;
  logic [NUM_LINKS-1:0][BEAT_BITS-1:0] link_mask;
  logic [BEAT_BITS-1:0] err_beat;

  logic [1:0]           low_grant;
  logic                 low_valid;
  logic                 low_ready;
  logic [BEAT_BITS-1:0] low_beat;

  logic [1:0]           high_grant;
  logic                 high_valid;
  logic                 high_ready;
  logic [BEAT_BITS-1:0] high_beat;

  logic [2:0]           root_grant;
  logic                 root_valid;
  logic [BEAT_BITS-1:0] root_beat;
  logic                 out_in_ready;
  logic                 out_load;
  logic                 out_clk;
  logic [BEAT_BITS-1:0] out_beat_n;

  // pack beats and clear the data of bridge-generated ones
  for (genvar n = 0; n < NUM_LINKS; n++) begin : gen_beat
    assign link_beat[n] = {link_last[n], link_status[n], link_tag[n], link_data[n]};
  end

  assign link_mask[0] = {{11{low_grant[0]}}, {256{low_grant[0] && !link_zero[0]}}};
  assign link_mask[1] = {{11{low_grant[1]}}, {256{low_grant[1] && !link_zero[1]}}};
  assign link_mask[2] = {{11{high_grant[0]}}, {256{high_grant[0] && !link_zero[2]}}};
  assign link_mask[3] = {{11{high_grant[1]}}, {256{high_grant[1] && !link_zero[3]}}};

  assign err_beat = {1'b1, STATUS_POISONED, err_tag, 256'd0};

  // links 0 and 1
  pob_rsp_arb #(
    .INPUTS(2)
  ) u_low_arb (
    .clk(clk),
    .rst(rst),
    .in_request(link_request[1:0]),
    .in_valid(link_valid[1:0]),
    .in_last(link_last[1:0]),
    .grant(low_grant),
    .out_valid(low_valid),
    .out_ready(low_ready)
  );

  assign low_beat = (link_mask[0] & link_beat[0]) | (link_mask[1] & link_beat[1]);

  // links 2 and 3
  pob_rsp_arb #(
    .INPUTS(2)
  ) u_high_arb (
    .clk(clk),
    .rst(rst),
    .in_request(link_request[3:2]),
    .in_valid(link_valid[3:2]),
    .in_last(link_last[3:2]),
    .grant(high_grant),
    .out_valid(high_valid),
    .out_ready(high_ready)
  );

  assign high_beat = (link_mask[2] & link_beat[2]) | (link_mask[3] & link_beat[3]);

  // pairs and the ordering core's answers
  pob_rsp_arb #(
    .INPUTS(3)
  ) u_root_arb (
    .clk(clk),
    .rst(rst),
    .in_request({err_valid, |link_request[3:2], |link_request[1:0]}),
    .in_valid({err_valid, high_valid, low_valid}),
    .in_last({1'b1, high_beat[BEAT_BITS-1], low_beat[BEAT_BITS-1]}),
    .grant(root_grant),
    .out_valid(root_valid),
    .out_ready(out_in_ready)
  );

  assign root_beat = ({BEAT_BITS{root_grant[0]}} & low_beat) | ({BEAT_BITS{root_grant[1]}} & high_beat) | ({BEAT_BITS{root_grant[2]}} & err_beat);

  // pass the output ready down the grants
  assign low_ready = root_grant[0] && out_in_ready;
  assign high_ready = root_grant[1] && out_in_ready;
  assign err_ready = root_grant[2] && out_in_ready;
  assign link_ready[0] = low_grant[0] && low_ready;
  assign link_ready[1] = low_grant[1] && low_ready;
  assign link_ready[2] = high_grant[0] && high_ready;
  assign link_ready[3] = high_grant[1] && high_ready;

  // Output register at the pins, stored inverted so that its inverted outputs drive the pins directly. It
  // takes a beat only while empty, so that the ready on the tree is a register and the fabric's late ready
  // ends here. The port then carries at most one beat every two cycles, more than the links return.
  assign out_in_ready = !fab_rsp_valid;
  assign out_load = root_valid && out_in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      fab_rsp_valid <= 1'b0;
    end else if (out_load) begin
      fab_rsp_valid <= 1'b1;
    end else if (fab_rsp_ready) begin
      fab_rsp_valid <= 1'b0;
    end
  end

  pob_icg u_out_gate (
    .clk(clk),
    .enable(out_load),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_beat_n <= ~root_beat;
  end

  assign fab_rsp_last = !out_beat_n[BEAT_BITS-1];
  assign fab_rsp_status = ~out_beat_n[BEAT_BITS-2 -: 2];
  assign fab_rsp_tag = ~out_beat_n[BEAT_BITS-4 -: 8];
  assign fab_rsp_data = ~out_beat_n[255:0];

endmodule
