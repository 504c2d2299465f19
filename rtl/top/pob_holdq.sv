// Hold queue

module pob_holdq
  import pob_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // entry written at stage 3
  input  logic                      push_valid,
  input  hold_entry_t               push_entry,
  output logic                      almost_full,
  output logic [7:0]                count,

  // head and next entry
  output logic                      head_valid,
  output hold_entry_t               head_entry,
  output logic                      head_passed,
  output logic                      next_valid,
  output hold_entry_t               next_entry,
  input  logic                      pop,

  // fences to the scan engines and their decisions
  output logic [NUM_LINKS-1:0]      head_fence_valid,
  output logic [NUM_LINKS-1:0][7:0] head_fence,
  output logic [NUM_LINKS-1:0]      head_fence_lap,
  output logic [NUM_LINKS-1:0]      next_fence_valid,
  output logic [NUM_LINKS-1:0][7:0] next_fence,
  output logic [NUM_LINKS-1:0]      next_fence_lap,
  input  logic [NUM_LINKS-1:0]      scan_head_passed,
  input  logic [NUM_LINKS-1:0]      scan_next_passed,

  // lap bit of I and its toggle
  input  logic [NUM_LINKS-1:0]      issue_lap,
  input  logic [NUM_LINKS-1:0]      lap_flip
);

  // queue pointers
  logic [6:0]             head_index;
  logic [6:0]             write_index;
  logic [6:0]             read_index;
  logic                   read;
  logic                   have_three;

  // third entry, read ahead from the register files
  logic [63:0]            ram_low;
  logic [63:0]            ram_high;
  hold_entry_t            push_copy;
  logic                   copy_clk;
  logic                   third_from_push;
  hold_entry_t            third_entry;

  // register next states
  hold_entry_t            head_entry_next;
  logic                   head_valid_next;
  hold_entry_t            next_entry_next;
  logic                   next_valid_next;

  // passed bits and decisions in flight
  logic [NUM_LINKS-1:0]   head_bits;
  logic [NUM_LINKS-1:0]   next_bits;
  logic [NUM_LINKS-1:0]   head_bits_now;
  logic [NUM_LINKS-1:0]   next_bits_now;
  logic [NUM_LINKS-1:0]   head_bits_next;
  logic [NUM_LINKS-1:0]   next_bits_next;
  logic [NUM_LINKS-1:0]   push_bits;
  logic [NUM_LINKS-1:0]   third_bits;
  logic [NUM_LINKS-1:0]   transport_head;
  logic [NUM_LINKS-1:0]   transport_next;
  logic [NUM_LINKS-1:0]   arrive_head;
  logic [NUM_LINKS-1:0]   arrive_next;
  logic                   asked_head_to_head;
  logic                   asked_next_to_head;
  logic                   asked_next_to_next;
  logic                   flight_head_to_head;
  logic                   flight_next_to_head;
  logic                   flight_next_to_next;

  // entries per link and lap, one cycle behind the queue
  logic                           push_last;
  logic                           pushed_fence_valid;
  logic [NUM_LINKS-1:0]           pushed_lap;
  logic                           pop_last;
  logic                           popped_fence_valid;
  logic [NUM_LINKS-1:0]           popped_lap;
  logic [NUM_LINKS-1:0]           flip_last;
  logic [NUM_LINKS-1:0][1:0]      pushed_counted;
  logic [NUM_LINKS-1:0][1:0]      popped_counted;
  logic [NUM_LINKS-1:0][1:0][7:0] lap_count;
  logic [NUM_LINKS-1:0][1:0][7:0] stale_count;
  logic [NUM_LINKS-1:0]           head_counted;
  logic [NUM_LINKS-1:0]           head_stale;
  logic [NUM_LINKS-1:0]           next_stale;
  logic [NUM_LINKS-1:0]           head_keep;
  logic [NUM_LINKS-1:0]           next_keep;

  assign have_three = count > 8'd2;

  // room for the flags and reads in stages 2 and 3
  assign almost_full = count[7] || (count == 8'd127 && push_valid);

  // Read the entry that will be third after this cycle. Without a pop or a push the word does not change, except
  // after a read that missed a push at the same edge, which is repeated once.
  assign read_index = head_index + (pop ? 7'd3 : 7'd2);
  assign read = pop || push_valid || third_from_push;

  pob_ram_128x64 u_ram_low (
    .clk(clk),
    .read(read),
    .read_addr(read_index),
    .rdata(ram_low),
    .write(push_valid),
    .write_addr(write_index),
    .wdata(push_entry[63:0])
  );

  pob_ram_128x64 u_ram_high (
    .clk(clk),
    .read(read),
    .read_addr(read_index),
    .rdata(ram_high),
    .write(push_valid),
    .write_addr(write_index),
    .wdata(push_entry[127:64])
  );

  // A read of the address written at the same edge returns the old word, so the pushed entry is kept for it.
  always_ff @(posedge clk) begin
    if (rst) begin
      third_from_push <= 1'b0;
    end else begin
      third_from_push <= push_valid && write_index == read_index;
    end
  end

  pob_icg u_copy_gate (
    .clk(clk),
    .enable(push_valid),
    .scan_en(scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    push_copy <= push_entry;
  end

  assign third_entry = third_from_push ? push_copy : hold_entry_t'({ram_high, ram_low});

  // pointers and count
  always_ff @(posedge clk) begin
    if (rst) begin
      head_index <= '0;
      write_index <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        head_index <= head_index + 7'd1;
      end
      if (push_valid) begin
        write_index <= write_index + 7'd1;
      end
      count <= count + 8'(push_valid) - 8'(pop);
    end
  end

  // move entries up on a pop, fill the first empty register from a push
  always_comb begin
    head_entry_next = head_entry;
    head_valid_next = head_valid;
    next_entry_next = next_entry;
    next_valid_next = next_valid;
    if (pop) begin
      if (next_valid) begin
        head_entry_next = next_entry;
        head_valid_next = 1'b1;
        if (have_three) begin
          next_entry_next = third_entry;
          next_valid_next = 1'b1;
        end else begin
          next_entry_next = push_entry;
          next_valid_next = push_valid;
        end
      end else begin
        head_entry_next = push_entry;
        head_valid_next = push_valid;
        next_valid_next = 1'b0;
      end
    end else if (!head_valid) begin
      head_entry_next = push_entry;
      head_valid_next = push_valid;
    end else if (!next_valid) begin
      next_entry_next = push_entry;
      next_valid_next = push_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      next_valid <= next_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    head_entry <= head_entry_next;
    next_entry <= next_entry_next;
  end

  // fences go out straight from the head and next registers
  assign head_fence_valid = {NUM_LINKS{head_valid && head_entry.fence_valid}};
  assign head_fence = head_entry.fence;
  assign head_fence_lap = head_entry.fence_lap;
  assign next_fence_valid = {NUM_LINKS{next_valid && next_entry.fence_valid}};
  assign next_fence = next_entry.fence;
  assign next_fence_lap = next_entry.fence_lap;

  // Each decision comes back two cycles after its fence went out. Track which register holds the entry it was
  // taken for, so that a decision taken before a pop is credited to the entry that moved up, or to none.
  always_ff @(posedge clk) begin
    if (rst) begin
      asked_head_to_head <= 1'b0;
      asked_next_to_head <= 1'b0;
      asked_next_to_next <= 1'b0;
      flight_head_to_head <= 1'b0;
      flight_next_to_head <= 1'b0;
      flight_next_to_next <= 1'b0;
    end else begin
      asked_head_to_head <= head_valid && !pop;
      asked_next_to_head <= next_valid && pop;
      asked_next_to_next <= next_valid && !pop;
      flight_head_to_head <= asked_head_to_head && !pop;
      flight_next_to_head <= (asked_next_to_head && !pop) || (asked_next_to_next && pop);
      flight_next_to_next <= asked_next_to_next && !pop;
    end
  end

  // register the decisions once more for the transport from the slices
  always_ff @(posedge clk) begin
    if (rst) begin
      transport_head <= '0;
      transport_next <= '0;
    end else begin
      transport_head <= scan_head_passed;
      transport_next <= scan_next_passed;
    end
  end

  assign arrive_head = ({NUM_LINKS{flight_head_to_head}} & transport_head)
                     | ({NUM_LINKS{flight_next_to_head}} & transport_next);
  assign arrive_next = {NUM_LINKS{flight_next_to_next}} & transport_next;

  assign head_bits_now = head_bits | arrive_head;
  assign next_bits_now = next_bits | arrive_next;

  // the head can leave in the cycle its last decision arrives
  assign head_passed = head_valid && (&head_bits_now);

  // An entry that waits behind the head is not compared, and its link can publish 512 more tags meanwhile, after
  // which its fence looks outstanding again. Count the entries with a valid fence per link and lap, and when I
  // enters lap p, mark all entries of lap p then queued as passed, since they lie at least 257 tags behind I.
  // Queued entries leave in order, so the marked ones are the oldest of their lap. Push, pop and the lap toggle
  // are registered first to keep the counters off the release decision, so they act a cycle late.
  always_ff @(posedge clk) begin
    if (rst) begin
      push_last <= 1'b0;
      pop_last <= 1'b0;
      flip_last <= '0;
    end else begin
      push_last <= push_valid;
      pop_last <= pop;
      flip_last <= lap_flip;
    end
  end

  always_ff @(posedge clk) begin
    pushed_fence_valid <= push_entry.fence_valid;
    pushed_lap <= push_entry.fence_lap;
    popped_fence_valid <= head_entry.fence_valid;
    popped_lap <= head_entry.fence_lap;
  end

  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      for (int p = 0; p < 2; p++) begin
        pushed_counted[l][p] = push_last && pushed_fence_valid && pushed_lap[l] == 1'(p);
        popped_counted[l][p] = pop_last && popped_fence_valid && popped_lap[l] == 1'(p);
      end
    end
  end

  // After a lap toggle, issue_lap already holds the new lap. An entry pushed in the toggle cycle has the old lap.
  always_ff @(posedge clk) begin
    if (rst) begin
      lap_count <= '0;
      stale_count <= '0;
    end else begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        for (int p = 0; p < 2; p++) begin
          lap_count[l][p] <= lap_count[l][p] + 8'(pushed_counted[l][p]) - 8'(popped_counted[l][p]);
          if (flip_last[l] && issue_lap[l] == 1'(p)) begin
            stale_count[l][p] <= lap_count[l][p] - 8'(popped_counted[l][p]);
          end else if (popped_counted[l][p] && stale_count[l][p] != 8'd0) begin
            stale_count[l][p] <= stale_count[l][p] - 8'd1;
          end
        end
      end
    end
  end

  // The counts still hold last cycle's pop, so a marked entry that left then is taken off first.
  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      head_counted[l] = head_valid && head_entry.fence_valid;
      head_stale[l] = head_counted[l]
                   && stale_count[l][head_entry.fence_lap[l]] > 8'(popped_counted[l][head_entry.fence_lap[l]]);
      next_stale[l] = next_valid && next_entry.fence_valid
                   && stale_count[l][next_entry.fence_lap[l]] > 8'(popped_counted[l][next_entry.fence_lap[l]])
                                                              + 8'(head_counted[l] && head_entry.fence_lap[l] == next_entry.fence_lap[l]);
    end
  end

  assign head_keep = head_bits_now | head_stale;
  assign next_keep = next_bits_now | next_stale;

  // An entry without a valid fence has passed on every link from the start.
  assign push_bits = {NUM_LINKS{!push_entry.fence_valid}};
  assign third_bits = {NUM_LINKS{!third_entry.fence_valid}};

  // passed bits move with their entry
  always_comb begin
    head_bits_next = head_keep;
    next_bits_next = next_keep;
    if (pop) begin
      if (next_valid) begin
        head_bits_next = next_keep;
        next_bits_next = have_three ? third_bits : push_bits;
      end else begin
        head_bits_next = push_bits;
      end
    end else if (!head_valid) begin
      head_bits_next = push_bits;
    end else if (!next_valid) begin
      next_bits_next = push_bits;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_bits <= '0;
      next_bits <= '0;
    end else begin
      head_bits <= head_bits_next;
      next_bits <= next_bits_next;
    end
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

  // queue discipline
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(pop && !head_valid));
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(push_valid && !pop && count[7]));

  // lap counts stay within the queue and never wrap, and an entry pushed as a lap starts is of the old lap
  for (genvar l = 0; l < NUM_LINKS; l++) begin : g_lap_check
    for (genvar p = 0; p < 2; p++) begin : g_parity
      assert property (@(posedge clk) disable iff (rst || !reset_seen) stale_count[l][p] <= lap_count[l][p]);
      assert property (@(posedge clk) disable iff (rst || !reset_seen) !(popped_counted[l][p] && lap_count[l][p] == 8'd0));
      assert property (@(posedge clk) disable iff (rst || !reset_seen) !(flip_last[l] && issue_lap[l] == 1'(p) && pushed_counted[l][p]));
    end
    assert property (@(posedge clk) disable iff (rst || !reset_seen)
      9'(lap_count[l][0]) + 9'(lap_count[l][1]) + 9'(pushed_counted[l] != '0) <= 9'(count) + 9'(popped_counted[l] != '0));
  end

endmodule
