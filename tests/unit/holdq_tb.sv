// Hold queue, released-flag table and poison marks testbench

module holdq_tb
  import pob_pkg::*;
;

  logic clk;
  logic rst;

  // hold queue
  logic                      push_valid;
  hold_entry_t               push_entry;
  logic                      almost_full;
  logic [7:0]                count;
  logic                      head_valid;
  hold_entry_t               head_entry;
  logic                      head_passed;
  logic                      next_valid;
  hold_entry_t               next_entry;
  logic                      pop;
  logic [NUM_LINKS-1:0]      head_fence_valid;
  logic [NUM_LINKS-1:0][7:0] head_fence;
  logic [NUM_LINKS-1:0]      head_fence_lap;
  logic [NUM_LINKS-1:0]      next_fence_valid;
  logic [NUM_LINKS-1:0][7:0] next_fence;
  logic [NUM_LINKS-1:0]      next_fence_lap;
  logic [NUM_LINKS-1:0]      scan_head_passed;
  logic [NUM_LINKS-1:0]      scan_next_passed;
  logic [NUM_LINKS-1:0]      issue_lap;
  logic [NUM_LINKS-1:0]      lap_flip;

  // released-flag table
  logic                      insert_valid;
  logic [8:0]                insert_stream;
  logic [1:0]                insert_link;
  logic [7:0]                insert_tag;
  logic [NUM_LINKS-1:0]      cpl_accepted;
  logic [NUM_LINKS-1:0][7:0] cpl_accepted_tag;
  logic [NUM_LINKS-1:0]      abort_free;
  logic [8:0]                flag_query_stream;
  logic                      flag_query_hit;
  logic [3:0]                used;

  // poison marks
  logic                      set_valid;
  logic [8:0]                set_stream;
  logic                      poison_clear;
  logic [8:0]                poison_query_stream;
  logic                      poison_query_hit;
  logic [9:0]                poison_count;

  pob_holdq u_holdq (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .push_valid(push_valid),
    .push_entry(push_entry),
    .almost_full(almost_full),
    .count(count),
    .head_valid(head_valid),
    .head_entry(head_entry),
    .head_passed(head_passed),
    .next_valid(next_valid),
    .next_entry(next_entry),
    .pop(pop),
    .head_fence_valid(head_fence_valid),
    .head_fence(head_fence),
    .head_fence_lap(head_fence_lap),
    .next_fence_valid(next_fence_valid),
    .next_fence(next_fence),
    .next_fence_lap(next_fence_lap),
    .scan_head_passed(scan_head_passed),
    .scan_next_passed(scan_next_passed),
    .issue_lap(issue_lap),
    .lap_flip(lap_flip)
  );

  pob_relflag u_relflag (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .insert_valid(insert_valid),
    .insert_stream(insert_stream),
    .insert_link(insert_link),
    .insert_tag(insert_tag),
    .cpl_accepted(cpl_accepted),
    .cpl_accepted_tag(cpl_accepted_tag),
    .abort_free(abort_free),
    .query_stream(flag_query_stream),
    .query_hit(flag_query_hit),
    .used(used)
  );

  pob_poison u_poison (
    .clk(clk),
    .rst(rst),
    .set_valid(set_valid),
    .set_stream(set_stream),
    .clear(poison_clear),
    .query_stream(poison_query_stream),
    .query_hit(poison_query_hit),
    .count(poison_count)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // Hold-queue model: entries in order, the cycle each link passes, the cycle from which a lap toggle marks it
  // passed, and the cycle the entry reached next or head. A fence that never passes in the scan stand-in can
  // only leave by a lap toggle.
  localparam int NEVER = 32'h7FFF_FFFF;

  typedef struct packed {
    hold_entry_t                entry;
    logic [NUM_LINKS-1:0][31:0] pass_cycle;
    logic [NUM_LINKS-1:0][31:0] stale_cycle;
    int                         first_seen;
  } held_t;

  held_t       queue [$];
  int          pass_table [256][NUM_LINKS];
  int          next_id;
  bit          stage2_full;
  held_t       stage2;
  bit          stage3_full;
  held_t       stage3;
  logic [NUM_LINKS-1:0] answer_head;
  logic [NUM_LINKS-1:0] answer_next;
  bit          model_lap [NUM_LINKS];
  int          last_flip [NUM_LINKS];
  int          flip_percent;
  int          never_percent;
  int          flips;
  int          lap_passes;

  // released-flag model
  typedef struct packed {
    logic [8:0] stream;
    logic [1:0] link;
    logic [7:0] tag;
  } flag_t;

  flag_t       flags [$];
  logic [7:0]  link_tag [NUM_LINKS];

  // poison model
  bit          marks [512];
  int          mark_count;
  int          expected_count;

  // counters
  int          failures;
  int          checks;
  int          cycle;
  int          pushes;
  int          pops;
  int          max_count;
  int          full_cycles;
  int          flag_inserts;
  int          flag_frees;
  int          flag_hits;
  int          poison_hits;

  task automatic check(bit ok, string what);
    checks++;
    if (!ok) begin
      failures++;
      if (failures <= 20) begin
        $display("holdq_tb: FAIL cycle %0d: %s", cycle, what);
      end
    end
  endtask

  // a new held request; its fence tags name the entry so that the scan stand-in can find it
  function automatic held_t new_entry(int wait_percent);
    held_t item;
    int id;
    id = next_id;
    next_id = (next_id + 1) & 255;
    item.entry.reserved = '0;
    item.entry.value = $urandom();
    item.entry.addr = {16'($urandom()), 32'($urandom())};
    item.entry.stream = 9'($urandom_range(511));
    item.entry.is_read = 1'($urandom_range(1));
    item.entry.fence_valid = $urandom_range(9) != 0;
    item.entry.fence_lap = 4'($urandom_range(15));
    for (int l = 0; l < NUM_LINKS; l++) begin
      item.entry.fence[l] = 8'(id);
      if ($urandom_range(99) < never_percent) begin
        item.pass_cycle[l] = NEVER;
      end else if ($urandom_range(99) < wait_percent) begin
        item.pass_cycle[l] = cycle + $urandom_range(40);
      end else begin
        item.pass_cycle[l] = 0;
      end
      item.stale_cycle[l] = NEVER;
      pass_table[id][l] = item.pass_cycle[l];
    end
    item.first_seen = -1;
    return item;
  endfunction

  // Passed when every link's decision has had two cycles to come back, or when a lap toggle has marked the
  // link and the entry has been in the head or next register for a cycle since.
  function automatic bit model_head_passed();
    int ready;
    int marked;
    if (queue.size() == 0) begin
      return 1'b0;
    end
    if (!queue[0].entry.fence_valid) begin
      return 1'b1;
    end
    for (int l = 0; l < NUM_LINKS; l++) begin
      ready = queue[0].pass_cycle[l] > queue[0].first_seen ? queue[0].pass_cycle[l] : queue[0].first_seen;
      marked = queue[0].stale_cycle[l] > queue[0].first_seen ? queue[0].stale_cycle[l] : queue[0].first_seen;
      if (ready > cycle - 2 && (queue[0].stale_cycle[l] == NEVER || marked > cycle - 1)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // one cycle of every unit
  task automatic step(int push_percent, int pop_percent, int wait_percent);
    bit    expected_passed;
    bit    expected_hit;
    bit    stage2_moves;
    int    pick;
    flag_t item;
    bit    freed;

    // Toggle a lap now and then. An entry pushed in that cycle carries the old lap, as stage 3 gives it.
    for (int l = 0; l < NUM_LINKS; l++) begin
      issue_lap[l] = model_lap[l];
      lap_flip[l] = cycle - last_flip[l] > 4 && $urandom_range(999) < flip_percent;
      if (lap_flip[l]) begin
        stage3.entry.fence_lap[l] = model_lap[l];
      end
    end

    // hold queue: stage 3 pushes, the scan stand-in answers with last cycle's decisions
    push_valid = stage3_full;
    push_entry = stage3.entry;
    scan_head_passed = answer_head;
    scan_next_passed = answer_next;
    for (int k = 0; k < queue.size() && k < 2; k++) begin
      if (queue[k].first_seen < 0) begin
        queue[k].first_seen = cycle;
      end
    end

    // released-flag table inputs
    insert_valid = 1'b0;
    insert_stream = '0;
    insert_link = '0;
    insert_tag = '0;
    cpl_accepted = '0;
    cpl_accepted_tag = '0;
    abort_free = '0;
    if (flags.size() < RELEASED_FLAG_ENTRIES && $urandom_range(99) < 40) begin
      insert_valid = 1'b1;
      insert_stream = 9'($urandom_range(11));
      insert_link = 2'($urandom_range(3));
      insert_tag = link_tag[insert_link];
    end
    for (int l = 0; l < NUM_LINKS; l++) begin
      if ($urandom_range(99) < 15) begin
        cpl_accepted[l] = 1'b1;
        cpl_accepted_tag[l] = 8'($urandom_range(255));
        if (flags.size() > 0 && $urandom_range(1) == 1) begin
          pick = $urandom_range(flags.size() - 1);
          if (flags[pick].link == 2'(l)) begin
            cpl_accepted_tag[l] = flags[pick].tag;
          end
        end
      end
    end
    if ($urandom_range(299) == 0) begin
      abort_free[$urandom_range(3)] = 1'b1;
    end
    flag_query_stream = $urandom_range(3) == 0 ? 9'($urandom_range(511)) : 9'($urandom_range(11));

    // poison inputs
    set_valid = $urandom_range(99) < 10;
    set_stream = $urandom_range(1) == 1 ? 9'($urandom_range(15)) : 9'($urandom_range(511));
    poison_clear = $urandom_range(499) == 0;
    poison_query_stream = $urandom_range(1) == 1 ? 9'($urandom_range(15)) : 9'($urandom_range(511));

    #1;

    // hold-queue outputs
    check(count == 8'(queue.size()), "count");
    check(head_valid == (queue.size() > 0), "head_valid");
    check(next_valid == (queue.size() > 1), "next_valid");
    if (queue.size() > 0) begin
      check(head_entry == queue[0].entry, "head entry");
    end
    if (queue.size() > 1) begin
      check(next_entry == queue[1].entry, "next entry");
    end
    check(almost_full == (queue.size() + int'(push_valid) >= HOLD_ENTRIES), "almost_full");
    expected_passed = model_head_passed();
    check(head_passed == expected_passed, "head_passed");
    if (queue.size() > 0) begin
      check(head_fence_lap == queue[0].entry.fence_lap, "head fence lap");
      if (head_passed && queue[0].entry.fence_valid) begin
        for (int l = 0; l < NUM_LINKS; l++) begin
          if (queue[0].pass_cycle[l] == NEVER) begin
            lap_passes++;
          end
        end
      end
    end
    if (queue.size() > 1) begin
      check(next_fence_lap == queue[1].entry.fence_lap, "next fence lap");
    end

    // scan stand-in: registered decisions on the fences as they are now
    for (int l = 0; l < NUM_LINKS; l++) begin
      answer_head[l] = !head_fence_valid[l] || pass_table[head_fence[l]][l] <= cycle;
      answer_next[l] = !next_fence_valid[l] || pass_table[next_fence[l]][l] <= cycle;
    end

    // release decision: pop only a passed head, and a negative percentage keeps the queue at about three
    if (pop_percent < 0) begin
      pop = head_passed && (queue.size() >= 3 || $urandom_range(99) < 20);
    end else begin
      pop = head_passed && $urandom_range(99) < pop_percent;
    end

    // stage 2 moves on while the queue has room
    stage2_moves = stage2_full && !almost_full;

    // released-flag outputs
    check(used == 4'(flags.size()), "used");
    expected_hit = 1'b0;
    foreach (flags[k]) begin
      if (flags[k].stream == flag_query_stream) begin
        expected_hit = 1'b1;
      end
    end
    check(flag_query_hit == expected_hit, "released-flag query_hit");
    if (expected_hit) begin
      flag_hits++;
    end

    // poison outputs
    check(poison_query_hit == marks[poison_query_stream], "poison query_hit");
    check(poison_count == 10'(expected_count), "poison count");
    if (poison_query_hit) begin
      poison_hits++;
    end

    @(posedge clk);

    // hold-queue model
    if (pop) begin
      void'(queue.pop_front());
      pops++;
    end
    if (push_valid) begin
      queue.push_back(stage3);
      pushes++;
    end

    // A toggle into lap p marks every queued entry of lap p on that link, from two cycles on.
    for (int l = 0; l < NUM_LINKS; l++) begin
      if (lap_flip[l]) begin
        model_lap[l] = !model_lap[l];
        last_flip[l] = cycle;
        flips++;
        for (int k = 0; k < queue.size(); k++) begin
          if (queue[k].entry.fence_valid && queue[k].entry.fence_lap[l] == model_lap[l] && queue[k].stale_cycle[l] == NEVER) begin
            queue[k].stale_cycle[l] = cycle + 2;
          end
        end
      end
    end
    check(queue.size() <= HOLD_ENTRIES, "hold queue overflow");
    if (queue.size() > max_count) begin
      max_count = queue.size();
    end
    if (queue.size() == HOLD_ENTRIES) begin
      full_cycles++;
    end
    stage3_full = stage2_moves;
    if (stage2_moves) begin
      stage3 = stage2;
      stage2_full = 1'b0;
    end
    if (!stage2_full && $urandom_range(99) < push_percent) begin
      stage2 = new_entry(wait_percent);
      stage2_full = 1'b1;
    end

    // released-flag model
    for (int k = flags.size() - 1; k >= 0; k--) begin
      freed = abort_free[flags[k].link];
      if (cpl_accepted[flags[k].link] && cpl_accepted_tag[flags[k].link] == flags[k].tag) begin
        freed = 1'b1;
      end
      if (freed) begin
        flags.delete(k);
        flag_frees++;
      end
    end
    if (insert_valid) begin
      item.stream = insert_stream;
      item.link = insert_link;
      item.tag = insert_tag;
      flags.push_back(item);
      link_tag[insert_link] = link_tag[insert_link] + 8'd1;
      flag_inserts++;
    end

    // poison model, whose count follows the marks a cycle later and clears at once
    expected_count = poison_clear ? 0 : mark_count;
    if (poison_clear) begin
      for (int s = 0; s < 512; s++) begin
        marks[s] = 1'b0;
      end
      mark_count = 0;
    end
    if (set_valid && !marks[set_stream]) begin
      marks[set_stream] = 1'b1;
      mark_count++;
    end

    @(negedge clk);
    cycle++;
  endtask

  initial begin
    int seed;
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
      $display("holdq_tb: seed %0d", seed);
    end
    void'($urandom(seed));

    failures = 0;
    checks = 0;
    cycle = 0;
    next_id = 0;
    stage2_full = 1'b0;
    stage3_full = 1'b0;
    answer_head = '0;
    answer_next = '0;
    mark_count = 0;
    expected_count = 0;
    for (int l = 0; l < NUM_LINKS; l++) begin
      link_tag[l] = 8'($urandom_range(255));
      model_lap[l] = 1'b0;
      last_flip[l] = 0;
    end
    flip_percent = 0;
    never_percent = 0;
    flips = 0;
    lap_passes = 0;
    issue_lap = '0;
    lap_flip = '0;
    push_valid = 1'b0;
    push_entry = '0;
    pop = 1'b0;
    scan_head_passed = '0;
    scan_next_passed = '0;
    insert_valid = 1'b0;
    cpl_accepted = '0;
    abort_free = '0;
    set_valid = 1'b0;
    poison_clear = 1'b0;
    rst = 1'b1;
    repeat (16) @(negedge clk);
    rst = 1'b0;

    // phases: short queue with pushes and pops every cycle, filling to the top, draining, mixed
    for (int phase = 0; phase < 40; phase++) begin
      case (phase % 5)
        0: begin
          $display("holdq_tb: phase %0d, short queue", phase);
          repeat (2000) step(90, 100, 20);
          repeat (2000) step(70, -1, 10);
        end
        1: begin
          $display("holdq_tb: phase %0d, fill", phase);
          repeat (400) step(100, 0, 30);
          repeat (1000) step(100, 10, 60);
        end
        2: begin
          $display("holdq_tb: phase %0d, drain", phase);
          repeat (1500) step(5, 90, 50);
        end
        3: begin
          $display("holdq_tb: phase %0d, slow fences, laps", phase);
          flip_percent = 20;
          never_percent = 5;
          repeat (4000) step(60, 80, 90);
          never_percent = 0;
          repeat (1000) step(10, 80, 90);
          flip_percent = 0;
        end
        default: begin
          $display("holdq_tb: phase %0d, mixed", phase);
          repeat (4000) step(50, 50, 40);
        end
      endcase
      if (phase % 5 == 4) begin
        $display("holdq_tb: cycle %0d, %0d pushes, %0d pops, max count %0d, %0d failures",
                 cycle, pushes, pops, max_count, failures);
      end
    end

    // coverage of the run
    check(max_count == HOLD_ENTRIES, "the queue never filled");
    check(full_cycles > 0, "no cycle with a full queue");
    check(flag_inserts > 100 && flag_frees > 100, "too few released-flag inserts or frees");
    check(flag_hits > 100, "too few released-flag hits");
    check(poison_hits > 100, "too few poison hits");
    check(flips > 100 && lap_passes > 100, "too few lap toggles or heads passed by them");

    $display("holdq_tb: %0d cycles, %0d pushes, %0d pops, %0d flag inserts, %0d flag frees", cycle, pushes, pops,
             flag_inserts, flag_frees);
    $display("holdq_tb: %0d lap toggles, %0d passed links of heads that only a toggle could pass", flips, lap_passes);
    $display("holdq_tb: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "holdq_tb: FAILED");
    end
    $finish;
  end

endmodule
