// Fence table

module pob_fence
  import pob_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  output logic                      sweep,

  // stage 2
  input  logic                      read_request,
  input  logic                      read_valid,
  input  logic                      read_taken,
  input  logic [8:0]                read_stream,
  output logic                      hold,

  // stage 3
  input  logic                      update_valid,
  input  logic [1:0]                update_link,
  input  logic [7:0]                update_tag,
  input  logic [NUM_LINKS-1:0][7:0] issue_ptr,
  input  logic [NUM_LINKS-1:0]      issue_lap,
  input  logic [NUM_LINKS-1:0]      publish_valid,
  output logic                      fence_valid,
  output logic [NUM_LINKS-1:0][7:0] fence,
  output logic [NUM_LINKS-1:0]      fence_lap,

  output logic                      parity_error
);

  // word without parity: [32] valid, [31:0] one tag per link
  localparam int WORD_BITS = 33;

  logic [7:0]                 sweep_index;

  logic                       lookup_valid;
  logic [8:0]                 lookup_stream;

  logic                       update_pending;
  logic [8:0]                 update_stream;
  logic [WORD_BITS-1:0]       update_word;

  logic [1:0]                 buffer_valid;
  logic [1:0][7:0]            buffer_index;
  logic [1:0][WORD_BITS-1:0]  buffer_word;
  logic [1:0]                 buffer_clk;
  logic                       lookup_clk;
  logic                       update_clk;

  logic [1:0]                 ram_enable;
  logic [1:0]                 ram_write;
  logic [1:0][7:0]            ram_addr;
  logic [1:0][33:0]           ram_wdata;
  logic [1:0][33:0]           ram_rdata;

  logic [33:0]                read_word;
  logic                       read_bad;
  logic                       from_update;
  logic                       from_buffer;
  logic [WORD_BITS-1:0]       replacement;
  logic [WORD_BITS-1:0]       forwarded;
  logic [WORD_BITS-1:0]       current;
  logic [WORD_BITS-1:0]       merged;
  logic [NUM_LINKS-1:0]       read_lap;
  logic [NUM_LINKS-1:0]       forwarded_lap;
  logic [NUM_LINKS-1:0]       replacement_lap;

  function automatic logic entry_lap(input logic [7:0] tag, input logic [7:0] issue, input logic lap,
                                     input logic publish);
    logic same_lap;
    same_lap = tag < issue || (publish && tag == issue);
    return same_lap ? lap : !lap;
  endfunction

  // clear sweep after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep <= 1'b1;
      sweep_index <= '0;
    end else if (sweep) begin
      sweep_index <= sweep_index + 8'd1;
      if (sweep_index == 8'hFF) begin
        sweep <= 1'b0;
      end
    end
  end

  // Hold stages 1 and 2 when the buffer of the read's bank keeps another stream's word and a new
  // write-back is due, because the bank then needs both a write and a read in this cycle.
  assign hold = read_request
             && update_pending
             && (update_stream[0] == read_stream[0])
             && buffer_valid[read_stream[0]]
             && (buffer_index[read_stream[0]] != update_stream[8:1]);

  // bank access: sweep, read, buffered write-back, direct write-back
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      ram_enable[b] = 1'b0;
      ram_write[b] = 1'b0;
      ram_addr[b] = read_stream[8:1];
      ram_wdata[b] = '0;
      if (sweep) begin
        ram_enable[b] = 1'b1;
        ram_write[b] = 1'b1;
        ram_addr[b] = sweep_index;
      end else if (read_valid && read_stream[0] == 1'(b)) begin
        ram_enable[b] = 1'b1;
      end else if (buffer_valid[b]) begin
        ram_enable[b] = 1'b1;
        ram_write[b] = 1'b1;
        ram_addr[b] = buffer_index[b];
        ram_wdata[b] = {^buffer_word[b], buffer_word[b]};
      end else if (update_pending && update_stream[0] == 1'(b)) begin
        ram_enable[b] = 1'b1;
        ram_write[b] = 1'b1;
        ram_addr[b] = update_stream[8:1];
        ram_wdata[b] = {^update_word, update_word};
      end
    end
  end

  // write-back buffers
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_valid <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (update_pending && update_stream[0] == 1'(b)) begin
          if ((read_valid && read_stream[0] == 1'(b)) || buffer_valid[b]) begin
            buffer_valid[b] <= 1'b1;
          end
        end else if (!(read_valid && read_stream[0] == 1'(b))) begin
          buffer_valid[b] <= 1'b0;
        end
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    pob_icg u_buffer_gate (
      .clk(clk),
      .enable(update_pending && update_stream[0] == 1'(b)),
      .scan_en(scan_en),
      .gated_clk(buffer_clk[b])
    );

    logic [7:0]           index_stored;
    logic [WORD_BITS-1:0] word_stored;

    always_ff @(posedge buffer_clk[b]) begin
      index_stored <= update_stream[8:1];
      word_stored <= update_word;
    end

    assign buffer_index[b] = index_stored;
    assign buffer_word[b] = word_stored;
  end

  pob_ram_256x34 u_even (
    .clk(clk),
    .enable(ram_enable[0]),
    .write(ram_write[0]),
    .addr(ram_addr[0]),
    .wdata(ram_wdata[0]),
    .rdata(ram_rdata[0])
  );

  pob_ram_256x34 u_odd (
    .clk(clk),
    .enable(ram_enable[1]),
    .write(ram_write[1]),
    .addr(ram_addr[1]),
    .wdata(ram_wdata[1]),
    .rdata(ram_rdata[1])
  );

  // stage 3 lookup
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= read_taken;
    end
  end

  pob_icg u_lookup_gate (
    .clk(clk),
    .enable(read_taken),
    .scan_en(scan_en),
    .gated_clk(lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_stream <= read_stream;
  end

  // A word with bad parity is replaced by the last published tag of every link, so the request
  // waits for all writes outstanding now.
  always_comb begin
    replacement[32] = 1'b1;
    for (int l = 0; l < NUM_LINKS; l++) begin
      replacement[8*l +: 8] = issue_ptr[l] - 8'd1;
    end
  end

  // take the youngest word the bank has not received yet
  assign read_word = ram_rdata[lookup_stream[0]];
  assign read_bad = ^read_word;
  assign from_update = update_pending && (update_stream == lookup_stream);
  assign from_buffer = buffer_valid[lookup_stream[0]] && (buffer_index[lookup_stream[0]] == lookup_stream[8:1]);

  assign forwarded = from_update ? update_word : buffer_word[lookup_stream[0]];

  always_comb begin
    if (from_update || from_buffer) begin
      current = forwarded;
    end else if (read_bad) begin
      current = replacement;
    end else begin
      current = read_word[WORD_BITS-1:0];
    end
  end

  assign fence_valid = current[32];

  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      fence[l] = current[8*l +: 8];
    end
  end

  // Give each field the lap of the newest tag that can carry its number: the tag that the link publishes in
  // this cycle, else the one among the last 256 published. A field the stream never wrote, or wrote a lap
  // ago, then names a tag accepted before this request. The lap is found for each source beside its parity
  // check, to keep the compare off the path through read_bad.
  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      read_lap[l] = entry_lap(read_word[8*l +: 8], issue_ptr[l], issue_lap[l], publish_valid[l]);
      forwarded_lap[l] = entry_lap(forwarded[8*l +: 8], issue_ptr[l], issue_lap[l], publish_valid[l]);
      replacement_lap[l] = issue_ptr[l] != 8'd0 ? issue_lap[l] : !issue_lap[l];
      if (from_update || from_buffer) begin
        fence_lap[l] = forwarded_lap[l];
      end else if (read_bad) begin
        fence_lap[l] = replacement_lap[l];
      end else begin
        fence_lap[l] = read_lap[l];
      end
    end
  end

  // put a posted write's own tag into its link's field
  always_comb begin
    merged = current;
    merged[32] = 1'b1;
    for (int l = 0; l < NUM_LINKS; l++) begin
      if (update_link == 2'(l)) begin
        merged[8*l +: 8] = update_tag;
      end
    end
  end

  // stage 4 write-back
  always_ff @(posedge clk) begin
    if (rst) begin
      update_pending <= 1'b0;
      parity_error <= 1'b0;
    end else begin
      update_pending <= update_valid;
      parity_error <= lookup_valid && !from_update && !from_buffer && read_bad;
    end
  end

  pob_icg u_update_gate (
    .clk(clk),
    .enable(update_valid),
    .scan_en(scan_en),
    .gated_clk(update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_stream <= lookup_stream;
    update_word <= merged;
  end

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

  // check the buffer rules
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !update_valid || lookup_valid);
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(read_valid && update_pending && read_stream[0] == update_stream[0] && buffer_valid[update_stream[0]]) || buffer_index[update_stream[0]] == update_stream[8:1]);
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !sweep || !read_valid && !update_pending);
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !read_taken || read_valid);

endmodule
