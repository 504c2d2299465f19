// Released-flag table

module pob_relflag
  import pob_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // entry made when a flag is released, with its link and tag
  input  logic                      insert_valid,
  input  logic [8:0]                insert_stream,
  input  logic [1:0]                insert_link,
  input  logic [7:0]                insert_tag,

  // frees
  input  logic [NUM_LINKS-1:0]      cpl_accepted,
  input  logic [NUM_LINKS-1:0][7:0] cpl_accepted_tag,
  input  logic [NUM_LINKS-1:0]      abort_free,

  // lookup for the hold-queue head
  input  logic [8:0]                query_stream,
  output logic                      query_hit,
  output logic [3:0]                used
);

  localparam int ENTRIES = RELEASED_FLAG_ENTRIES;

  logic [ENTRIES-1:0]       entry_valid;
  logic [ENTRIES-1:0]       entry_valid_next;
  logic [ENTRIES-1:0][8:0]  entry_stream;
  logic [ENTRIES-1:0][1:0]  entry_link;
  logic [ENTRIES-1:0][7:0]  entry_tag;
  logic [ENTRIES-1:0]       own_completion;
  logic [ENTRIES-1:0]       freed;
  logic [ENTRIES-1:0]       free_slot;
  logic [ENTRIES-1:0]       taken;
  logic [ENTRIES-1:0]       hit;
  logic [3:0]               used_next;
  logic [ENTRIES-1:0]       entry_clk;

  // free on the entry's own completion or on the abort of its link
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      own_completion[e] = cpl_accepted[entry_link[e]] && cpl_accepted_tag[entry_link[e]] == entry_tag[e];
      freed[e] = own_completion[e] || abort_free[entry_link[e]];
    end
  end

  // insert into the lowest free entry
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      free_slot[e] = !entry_valid[e];
    end
    taken = free_slot & (~free_slot + 1'b1);
  end

  assign entry_valid_next = (entry_valid & ~freed) | (taken & {ENTRIES{insert_valid}});

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_valid_next;
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    pob_icg u_entry_gate (
      .clk(clk),
      .enable(insert_valid && taken[e]),
      .scan_en(scan_en),
      .gated_clk(entry_clk[e])
    );

    logic [8:0] stream_stored;
    logic [1:0] link_stored;
    logic [7:0] tag_stored;

    always_ff @(posedge entry_clk[e]) begin
      stream_stored <= insert_stream;
      link_stored <= insert_link;
      tag_stored <= insert_tag;
    end

    assign entry_stream[e] = stream_stored;
    assign entry_link[e] = link_stored;
    assign entry_tag[e] = tag_stored;
  end

  // count the entries from the next state, so that used is a register
  always_comb begin
    used_next = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      used_next = used_next + 4'(entry_valid_next[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      used <= '0;
    end else begin
      used <= used_next;
    end
  end

  // stream lookup
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      hit[e] = entry_valid[e] && entry_stream[e] == query_stream;
    end
  end

  assign query_hit = |hit;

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

  // the release logic never inserts into a full table
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(insert_valid && entry_valid == '1));

endmodule
