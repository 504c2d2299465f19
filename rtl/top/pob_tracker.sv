// Write tracker

module pob_tracker
  import pob_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [15:0] now,
  input  logic        cancel,

  // issue, stage 4
  input  logic        track_valid,
  input  logic [7:0]  track_tag,
  input  logic [31:0] track_data,

  // accepted completions
  input  logic        cpl_accepted,
  input  logic [7:0]  cpl_accepted_tag,

  // transmit credits from the partition to the ordering core
  input  logic        sts_tx_credit,
  output logic        tx_credit_return,

  // abort walk
  input  logic        walk_read_valid,
  input  logic [7:0]  walk_read_tag,
  output logic        walk_read_ready,
  output logic        walk_result_valid,
  output logic [8:0]  walk_result_stream,
  output logic        walk_result_error,

  // completion results
  output logic        load_return_valid,
  output logic [3:0]  load_return_beats,
  output logic [15:0] latency_last,
  output logic [15:0] latency_max,
  output logic        parity_error,
  output logic        idle,
  output logic        busy
);

  localparam int QUEUE_DEPTH = 8;
  localparam int QUEUE_BUSY = 4;

  typedef enum logic [1:0] {
    READ_NONE,
    READ_LOOKUP,
    READ_WALK
  } read_kind_t;

  // write stage
  logic        write_valid;
  logic [7:0]  write_tag;
  logic [31:0] write_data;
  logic        write_clk;

  // lookup queue
  logic [QUEUE_DEPTH-1:0][7:0] queue_tag;
  logic [QUEUE_DEPTH-1:0][4:0] queue_time;
  logic [QUEUE_DEPTH-1:0] queue_live;
  logic [QUEUE_DEPTH-1:0] queue_live_next;
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [3:0]  queue_count;
  logic [3:0]  queue_count_next;
  logic [QUEUE_DEPTH-1:0] entry_clk;

  // port use this cycle
  logic        head_live;
  logic        head_dead;
  logic        serve_queue;
  logic        serve_bypass;
  logic        serve_walk;
  logic        enqueue;
  logic        dequeue;
  logic [QUEUE_DEPTH-1:0] capture_hit;
  logic        capture;
  logic [4:0]  capture_time;
  logic        ram_enable;
  logic [7:0]  ram_addr;
  logic [31:0] ram_rdata;

  // read pipeline
  read_kind_t  kind_ram;
  logic [4:0]  time_ram;
  read_kind_t  kind_result;
  logic [4:0]  time_result;
  logic [31:0] data_result;

  logic        result_bad;
  logic [4:0]  result_age;
  logic [15:0] result_arrival;
  logic [3:0]  result_beats;
  logic        lookup_good;
  logic        latency_update;
  logic [15:0] latency_sample;

  // credit hold
  logic [4:0]  credit_pending;
  logic [4:0]  credit_pending_next;

  // register the issue bus write next to the macro
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= track_valid;
    end
  end

  pob_icg u_write_gate (
    .clk(clk),
    .enable(track_valid),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_tag <= track_tag;
    write_data <= track_data;
  end

  // choose the port user: write, queued lookup, new lookup, walk
  assign head_live = (queue_count != 4'd0) && queue_live[queue_head];
  assign head_dead = (queue_count != 4'd0) && !queue_live[queue_head];
  assign serve_queue = !write_valid && head_live;
  assign serve_bypass = !write_valid && (queue_count == 4'd0) && cpl_accepted;
  assign serve_walk = !write_valid && (queue_count == 4'd0) && !cpl_accepted && walk_read_valid;
  assign walk_read_ready = !write_valid && (queue_count == 4'd0) && !cpl_accepted;
  assign enqueue = cpl_accepted && !serve_bypass;
  assign dequeue = serve_queue || head_dead;
  assign queue_count_next = queue_count + {3'd0, enqueue} - {3'd0, dequeue};

  // A write to a tag whose lookup is still queued reuses the tag before the
  // lookup ran. The macro returns the old word on a write, and that word
  // answers the lookup.
  always_comb begin
    capture_hit = '0;
    capture_time = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      capture_hit[i] = queue_live[i] && (queue_tag[i] == write_tag);
      if (capture_hit[i]) begin
        capture_time = queue_time[i];
      end
    end
  end

  assign capture = write_valid && (capture_hit != '0);

  assign ram_enable = write_valid || serve_queue || serve_bypass || serve_walk;

  always_comb begin
    if (write_valid) begin
      ram_addr = write_tag;
    end else if (serve_queue) begin
      ram_addr = queue_tag[queue_head];
    end else if (serve_bypass) begin
      ram_addr = cpl_accepted_tag;
    end else begin
      ram_addr = walk_read_tag;
    end
  end

  pob_ram_256x32 u_ram (
    .clk(clk),
    .enable(ram_enable),
    .write(write_valid),
    .addr(ram_addr),
    .wdata(write_data),
    .rdata(ram_rdata)
  );

  // queue registers
  always_comb begin
    queue_live_next = queue_live;
    if (serve_queue) begin
      queue_live_next[queue_head] = 1'b0;
    end
    if (capture) begin
      queue_live_next = queue_live_next & ~capture_hit;
    end
    if (enqueue) begin
      queue_live_next[queue_tail] = 1'b1;
    end
  end

  // drop open lookups on an abort, which clears the load count
  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      queue_live <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      queue_live <= queue_live_next;
      if (enqueue) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (dequeue) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_count <= queue_count_next;
    end
  end

  // one clock gate per queue entry, opened by its enqueue
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    pob_icg u_entry_gate (
      .clk(clk),
      .enable(enqueue && queue_tail == 3'(i)),
      .scan_en(scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [7:0] tag_stored;
    logic [4:0] time_stored;

    always_ff @(posedge entry_clk[i]) begin
      tag_stored <= cpl_accepted_tag;
      time_stored <= now[4:0];
    end

    assign queue_tag[i] = tag_stored;
    assign queue_time[i] = time_stored;
  end

  // read pipeline: macro cycle, output register, result
  always_ff @(posedge clk) begin
    if (rst) begin
      kind_ram <= READ_NONE;
      kind_result <= READ_NONE;
    end else begin
      if (cancel) begin
        kind_ram <= READ_NONE;
      end else if (capture || serve_queue || serve_bypass) begin
        kind_ram <= READ_LOOKUP;
      end else if (serve_walk) begin
        kind_ram <= READ_WALK;
      end else begin
        kind_ram <= READ_NONE;
      end
      if (cancel) begin
        kind_result <= READ_NONE;
      end else begin
        kind_result <= kind_ram;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      time_ram <= capture_time;
    end else if (serve_queue) begin
      time_ram <= queue_time[queue_head];
    end else begin
      time_ram <= now[4:0];
    end
    time_result <= time_ram;
    data_result <= ram_rdata;
  end

  // check parity, count beats and date the completion at the partition port
  assign result_bad = ^data_result;
  assign result_age = now[4:0] - time_result;
  assign result_arrival = now + ~{11'd0, result_age};
  assign result_beats = (data_result[13:12] == KIND_WRITE) ? {1'b0, data_result[11:9]} + 4'd1 : 4'd0;

  assign lookup_good = (kind_result == READ_LOOKUP) && !result_bad && !cancel;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_return_valid <= 1'b0;
      load_return_beats <= '0;
      walk_result_valid <= 1'b0;
      walk_result_stream <= '0;
      walk_result_error <= 1'b0;
      parity_error <= 1'b0;
      latency_update <= 1'b0;
      latency_last <= '0;
      latency_max <= '0;
    end else begin
      load_return_valid <= lookup_good;
      load_return_beats <= result_beats;
      walk_result_valid <= (kind_result == READ_WALK);
      walk_result_stream <= data_result[8:0];
      walk_result_error <= result_bad;
      parity_error <= (kind_result != READ_NONE) && result_bad;
      latency_update <= lookup_good;
      if (latency_update) begin
        latency_last <= latency_sample;
      end
      if (latency_update && latency_sample > latency_max) begin
        latency_max <= latency_sample;
      end
    end
  end

  // Stage the latency, so that the last and the maximum take it in one cycle.
  always_ff @(posedge clk) begin
    if (lookup_good) begin
      latency_sample <= result_arrival - data_result[29:14];
    end
  end

  // Refuse new tags on the link while four lookups wait. Tags taken before the refusal
  // reaches stage 2 still write the tracker, at most four more, so the queue
  // never holds more than eight (make tracker-bound).
  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      busy <= 1'b0;
    end else begin
      busy <= queue_count_next >= 4'(QUEUE_BUSY);
    end
  end

  // Return a transmit credit only while no lookup waits. A pulse passes
  // straight on when nothing waits, to keep the row loop short.
  assign tx_credit_return = (sts_tx_credit || credit_pending != 5'd0) && (cancel || queue_count == 4'd0);
  assign credit_pending_next = credit_pending + {4'd0, sts_tx_credit} - {4'd0, tx_credit_return};

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_pending <= '0;
    end else begin
      credit_pending <= credit_pending_next;
    end
  end

  assign idle = !write_valid && (queue_count == 4'd0) && !cpl_accepted && kind_ram == READ_NONE && kind_result == READ_NONE && !load_return_valid && !latency_update;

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

  // checks
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(enqueue && !dequeue && queue_count == 4'(QUEUE_DEPTH)));
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(credit_pending_next > 5'(TX_ROWS)));

endmodule
