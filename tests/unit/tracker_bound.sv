// Tracker queue bound

// Clock gates pass the clock, so every gated register may load in any cycle. The
// stored tags are then free, which covers every pattern of tag reuse.
module pob_icg (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule

// The SRAM returns any word, since the bound does not depend on the data.
module pob_ram_256x32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  (* anyseq *) logic [31:0] word;

  assign rdata = word;

endmodule

module tracker_bound (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] now,
  input  logic        cancel,
  input  logic        take,
  input  logic [7:0]  track_tag,
  input  logic [31:0] track_data,
  input  logic        cpl_accepted,
  input  logic [7:0]  cpl_accepted_tag,
  input  logic        walk_read_valid,
  input  logic [7:0]  walk_read_tag
);

  logic       busy;
  logic       refused;
  logic       refusal;
  logic       tag_free;
  logic       third;
  logic       fourth;
  logic       started;

  // Model the allocator and both lanes: the free-tag flag is registered from
  // busy, a tag is taken in stage 2 only while it is set, and the tracker is
  // written from stage 4, two cycles later.
  always_ff @(posedge clk) begin
    if (rst) begin
      refused <= 1'b0;
      tag_free <= 1'b1;
      third <= 1'b0;
      fourth <= 1'b0;
    end else begin
      refused <= busy;
      tag_free <= !refusal;
      third <= take;
      fourth <= third;
    end
  end

  // The failing task lets the refusal arrive a cycle late.
`ifdef LATE_REFUSAL
  assign refusal = refused;
`else
  assign refusal = busy;
`endif

  pob_tracker u_tracker (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .now(now),
    .cancel(cancel),
    .track_valid(fourth),
    .track_tag(track_tag),
    .track_data(track_data),
    .cpl_accepted(cpl_accepted),
    .cpl_accepted_tag(cpl_accepted_tag),
    .sts_tx_credit(1'b0),
    .tx_credit_return(),
    .walk_read_valid(walk_read_valid),
    .walk_read_tag(walk_read_tag),
    .walk_read_ready(),
    .walk_result_valid(),
    .walk_result_stream(),
    .walk_result_error(),
    .load_return_valid(),
    .load_return_beats(),
    .latency_last(),
    .latency_max(),
    .parity_error(),
    .idle(),
    .busy(busy)
  );

  // Credits do not steer the queue, so none come back and the credit check stays quiet.

  // start from reset
  initial started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
    if (!rst) begin
      assume (!take || tag_free);
    end
  end

  // the queue never overflows
  always_comb begin
    if (started && !rst) begin
      assert (u_tracker.queue_count <= 4'd8);
    end
  end

endmodule
