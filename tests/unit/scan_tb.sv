// Scan engine testbench

module scan_tb;

  logic       clk;
  logic       rst;
  logic       cpl_valid;
  logic [7:0] cpl_tag;
  logic       cpl_accepted;
  logic [7:0] cpl_accepted_tag;
  logic       cpl_error;
  logic       publish_valid;
  logic [7:0] publish_tag;
  logic       head_fence_valid;
  logic [7:0] head_fence;
  logic       head_fence_lap;
  logic       next_fence_valid;
  logic [7:0] next_fence;
  logic       next_fence_lap;
  logic       head_passed;
  logic       next_passed;
  logic       abort_retire;
  logic [7:0] walk_tag;
  logic       walk_done;
  logic       walk_stall;
  logic [7:0] retire_ptr;
  logic [7:0] issue_ptr;
  logic       issue_lap;
  logic       lap_flip;

  pob_scan dut (
    .clk(clk),
    .rst(rst),
    .cpl_valid(cpl_valid),
    .cpl_tag(cpl_tag),
    .cpl_accepted(cpl_accepted),
    .cpl_accepted_tag(cpl_accepted_tag),
    .cpl_error(cpl_error),
    .publish_valid(publish_valid),
    .publish_tag(publish_tag),
    .head_fence_valid(head_fence_valid),
    .head_fence(head_fence),
    .head_fence_lap(head_fence_lap),
    .next_fence_valid(next_fence_valid),
    .next_fence(next_fence),
    .next_fence_lap(next_fence_lap),
    .head_passed(head_passed),
    .next_passed(next_passed),
    .abort_retire(abort_retire),
    .walk_tag(walk_tag),
    .walk_done(walk_done),
    .walk_stall(walk_stall),
    .retire_ptr(retire_ptr),
    .issue_ptr(issue_ptr),
    .issue_lap(issue_lap),
    .lap_flip(lap_flip)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // behavioural model: completion bits, R and I
  bit  model_bitmap [256];
  int  model_retire;
  int  model_issue;
  bit  model_issue_lap;
  bit  expect_accepted;
  bit  expect_error;
  int  expect_tag;
  bit  expect_head;
  bit  expect_next;

  // counters
  int  failures;
  int  checks;
  int  cycle;
  int  laps;
  int  accepted_count;
  int  error_count;
  int  abort_count;
  int  head_pass_count;
  int  max_step;
  int  lap_fences;

  function automatic int offset_of(int tag);
    return (tag - model_retire) & 255;
  endfunction

  function automatic int in_flight();
    return (model_issue - model_retire) & 255;
  endfunction

  // I and a fence as 9-bit tags
  function automatic int issue_tag();
    return int'(model_issue_lap) * 256 + model_issue;
  endfunction

  function automatic int fence_tag(logic lap, logic [7:0] fence);
    return int'(lap) * 256 + int'(fence);
  endfunction

  // A fence has passed when it lies outside [R, I) in 9 bits, or when no tag from R up to it is still
  // outstanding. Distances are taken modulo 512, as the engine sees them.
  function automatic bit model_passed(bit valid, int fence9);
    int behind;
    int fence;
    if (!valid) begin
      return 1'b1;
    end
    behind = (issue_tag() - fence9) & 511;
    if (behind == 0 || behind > in_flight()) begin
      return 1'b1;
    end
    fence = fence9 & 255;
    for (int k = 0; k <= offset_of(fence); k++) begin
      if (!model_bitmap[(model_retire + k) & 255]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic check(bit ok, string what);
    checks++;
    if (!ok) begin
      failures++;
      if (failures <= 20) begin
        $display("scan_tb: FAIL cycle %0d: %s (R=%0d I=%0d)", cycle, what, model_retire, model_issue);
      end
    end
  endtask

  task automatic idle_inputs();
    cpl_valid = 1'b0;
    cpl_tag = '0;
    publish_valid = 1'b0;
    publish_tag = '0;
    abort_retire = 1'b0;
  endtask

  // run one cycle with the inputs as driven, then compare the registered outputs
  task automatic step();
    int run;
    int limit;
    int tag;

    #1;
    check(walk_stall == cpl_valid, "walk_stall differs from cpl_valid");
    if (!cpl_valid && offset_of(int'(walk_tag)) < in_flight()) begin
      check(walk_done == model_bitmap[walk_tag], "walk_done differs from the completion bit");
    end

    // completion check and fence decisions on the current state
    tag = int'(cpl_tag);
    expect_accepted = cpl_valid && offset_of(tag) < in_flight() && !model_bitmap[tag];
    expect_error = cpl_valid && !expect_accepted;
    expect_tag = tag;
    expect_head = model_passed(head_fence_valid, fence_tag(head_fence_lap, head_fence));
    expect_next = model_passed(next_fence_valid, fence_tag(next_fence_lap, next_fence));
    check(lap_flip == (publish_valid && model_issue == 255), "lap_flip");

    // retire over the run of completed tags, at most eight and not past I
    run = 0;
    limit = in_flight() < 8 ? in_flight() : 8;
    while (run < limit && model_bitmap[(model_retire + run) & 255]) begin
      run++;
    end
    if (run > max_step) begin
      max_step = run;
    end
    if (abort_retire) begin
      model_retire = model_issue;
    end else begin
      if (model_retire + run > 255) begin
        laps++;
      end
      model_retire = (model_retire + run) & 255;
    end

    // update the bits and I
    if (expect_accepted) begin
      model_bitmap[tag] = 1'b1;
      accepted_count++;
    end
    if (expect_error) begin
      error_count++;
    end
    if (publish_valid) begin
      model_bitmap[model_issue] = 1'b0;
      if (model_issue == 255) begin
        model_issue_lap = !model_issue_lap;
      end
      model_issue = (model_issue + 1) & 255;
    end

    @(negedge clk);
    cycle++;
    check(retire_ptr == 8'(model_retire), "retire pointer");
    check(issue_ptr == 8'(model_issue), "issue pointer");
    check(issue_lap == model_issue_lap, "issue lap");
    check(cpl_accepted == expect_accepted, "cpl_accepted");
    check(cpl_error == expect_error, "cpl_error");
    if (expect_accepted) begin
      check(cpl_accepted_tag == 8'(expect_tag), "cpl_accepted_tag");
    end
    check(head_passed == expect_head, "head_passed");
    check(next_passed == expect_next, "next_passed");
    if (head_passed) begin
      head_pass_count++;
    end
  endtask

  // pick an outstanding tag whose completion has not arrived
  function automatic int pick_outstanding(bit oldest);
    int start;
    int tag;
    if (in_flight() == 0) begin
      return -1;
    end
    start = oldest ? 0 : $urandom_range(in_flight() - 1);
    for (int k = 0; k < in_flight(); k++) begin
      tag = (model_retire + (start + k) % in_flight()) & 255;
      if (!model_bitmap[tag]) begin
        return tag;
      end
    end
    return -1;
  endfunction

  // Choose a 9-bit fence near R, inside the window, inside it by its low eight bits only (a field left at 0 by the
  // sweep or a lap old), or anywhere.
  function automatic int pick_fence();
    int choice;
    int retire9;
    choice = $urandom_range(99);
    retire9 = (issue_tag() - in_flight()) & 511;
    if (choice < 35 && in_flight() > 0) begin
      return (retire9 + $urandom_range(in_flight() - 1)) & 511;
    end
    if (choice < 50 && in_flight() > 0) begin
      lap_fences++;
      return (retire9 + $urandom_range(in_flight() - 1) + 256) & 511;
    end
    if (choice < 70) begin
      return (retire9 + $urandom_range(9)) & 511;
    end
    if (choice < 80) begin
      return (issue_tag() - $urandom_range(2)) & 511;
    end
    return $urandom_range(511);
  endfunction

  task automatic set_head(bit valid, int fence9);
    head_fence_valid = valid;
    head_fence = 8'(fence9);
    head_fence_lap = 1'(fence9 >> 8);
  endtask

  task automatic set_next(bit valid, int fence9);
    next_fence_valid = valid;
    next_fence = 8'(fence9);
    next_fence_lap = 1'(fence9 >> 8);
  endtask

  // one random cycle
  task automatic random_cycle(int publish_percent, int complete_percent, int error_percent);
    int tag;
    idle_inputs();
    if (in_flight() < 255 && $urandom_range(99) < publish_percent) begin
      publish_valid = 1'b1;
      publish_tag = 8'(model_issue);
    end
    if ($urandom_range(99) < complete_percent) begin
      tag = pick_outstanding($urandom_range(99) < 30);
      if (tag >= 0) begin
        cpl_valid = 1'b1;
        cpl_tag = 8'(tag);
      end
    end
    if ($urandom_range(99) < error_percent) begin
      cpl_valid = 1'b1;
      cpl_tag = 8'($urandom_range(255));
    end
    if ($urandom_range(3) == 0) begin
      set_head($urandom_range(9) != 0, pick_fence());
    end
    if ($urandom_range(3) == 0) begin
      set_next($urandom_range(9) != 0, pick_fence());
    end
    walk_tag = in_flight() > 0 ? 8'(model_retire + $urandom_range(in_flight() - 1)) : 8'($urandom_range(255));
    if ($urandom_range(4999) == 0) begin
      abort_retire = 1'b1;
      abort_count++;
    end
    step();
  endtask

  // complete every outstanding tag and let R reach I
  task automatic drain();
    int tag;
    while (model_retire != model_issue) begin
      idle_inputs();
      tag = pick_outstanding(1'b0);
      if (tag >= 0) begin
        cpl_valid = 1'b1;
        cpl_tag = 8'(tag);
      end
      step();
    end
  endtask

  // Fill the window with 255 tags and complete all but the oldest, then complete the oldest. Both fences must pass
  // exactly two cycles after that completion, however far R still has to move. With a nonzero middle, the tag at
  // that offset is held back one cycle longer, so that the last completion fills an octet between R and the fence.
  task automatic long_run_case(int first_offset, int middle);
    int oldest;
    int last;
    int order [254];
    int count;
    int swap;
    int other;

    drain();
    repeat (first_offset) begin
      idle_inputs();
      publish_valid = 1'b1;
      publish_tag = 8'(model_issue);
      step();
      idle_inputs();
      cpl_valid = 1'b1;
      cpl_tag = 8'(model_issue - 1);
      step();
    end
    drain();
    repeat (3) begin
      idle_inputs();
      step();
    end

    oldest = issue_tag();
    repeat (255) begin
      idle_inputs();
      publish_valid = 1'b1;
      publish_tag = 8'(model_issue);
      step();
    end
    check(in_flight() == 255, "window not full before the long run");

    count = 0;
    for (int k = 1; k < 255; k++) begin
      if (k != middle) begin
        order[count] = (oldest + k) & 255;
        count++;
      end
    end
    for (int k = count - 1; k > 0; k--) begin
      other = $urandom_range(k);
      swap = order[k];
      order[k] = order[other];
      order[other] = swap;
    end

    set_head(1'b1, (oldest + 254) & 511);
    set_next(1'b1, (oldest + 253) & 511);
    for (int k = 0; k < count; k++) begin
      idle_inputs();
      cpl_valid = 1'b1;
      cpl_tag = 8'(order[k]);
      step();
      check(!head_passed && !next_passed, "fence passed before the oldest tag completed");
    end
    idle_inputs();
    step();

    // the same numbers a lap earlier have passed
    set_head(1'b1, (oldest + 254 - 256) & 511);
    set_next(1'b1, (oldest + 253 + 256) & 511);
    idle_inputs();
    step();
    idle_inputs();
    step();
    check(head_passed && next_passed, "fence of the other lap not passed");
    set_head(1'b1, (oldest + 254) & 511);
    set_next(1'b1, (oldest + 253) & 511);
    idle_inputs();
    step();

    // cycle 0: the completion that frees the run of 254
    last = oldest & 255;
    if (middle != 0) begin
      idle_inputs();
      cpl_valid = 1'b1;
      cpl_tag = 8'(oldest);
      step();
      check(!head_passed && !next_passed, "fence passed with a tag in the middle outstanding");
      last = (oldest + middle) & 255;
    end
    idle_inputs();
    cpl_valid = 1'b1;
    cpl_tag = 8'(last);
    step();
    check(cpl_accepted && !head_passed && !next_passed, "cycle 1 of the long run");
    idle_inputs();
    step();
    check(head_passed && next_passed, "fences not passed in cycle 2 of the long run");
    $display("scan_tb: run of 254 from tag %0d, last completion %0d, passed in cycle 2 with R at %0d", oldest & 255,
             last, model_retire);

    drain();
  endtask

  initial begin
    int seed;
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
      $display("scan_tb: seed %0d", seed);
    end
    void'($urandom(seed));

    failures = 0;
    checks = 0;
    cycle = 0;
    idle_inputs();
    set_head(1'b0, 0);
    set_next(1'b0, 0);
    walk_tag = '0;
    rst = 1'b1;
    repeat (16) @(negedge clk);
    rst = 1'b0;
    model_retire = 0;
    model_issue = 0;
    model_issue_lap = 1'b0;
    lap_fences = 0;
    for (int t = 0; t < 256; t++) begin
      model_bitmap[t] = 1'b0;
    end
    expect_head = 1'b0;
    expect_next = 1'b0;

    // directed runs of 254 at several positions of R
    $display("scan_tb: long runs");
    long_run_case(0, 0);
    long_run_case(77, 0);
    long_run_case(200, 100);
    long_run_case(31, 250);

    // random traffic in phases that fill, hold and drain the window
    $display("scan_tb: random traffic");
    for (int phase = 0; phase < 60; phase++) begin
      int publish_percent;
      int complete_percent;
      int error_percent;
      case (phase % 4)
        0: begin publish_percent = 90; complete_percent = 40; error_percent = 2; end
        1: begin publish_percent = 70; complete_percent = 70; error_percent = 5; end
        2: begin publish_percent = 20; complete_percent = 90; error_percent = 1; end
        default: begin publish_percent = 100; complete_percent = 95; error_percent = 0; end
      endcase
      repeat (5000) begin
        random_cycle(publish_percent, complete_percent, error_percent);
      end
      if (phase % 10 == 9) begin
        $display("scan_tb: cycle %0d, %0d laps, %0d accepted, %0d errors, %0d aborts, %0d failures",
                 cycle, laps, accepted_count, error_count, abort_count, failures);
      end
    end

    long_run_case(13, 0);
    long_run_case(5, 37);

    // coverage of the run
    check(laps >= 20, "too few laps of R");
    check(max_step == 8, "R never moved eight tags in one cycle");
    check(abort_count > 0, "no abort was exercised");
    check(error_count > 0, "no error completion was exercised");
    check(lap_fences > 1000, "too few fences of the other lap");

    $display("scan_tb: %0d cycles, %0d laps, %0d accepted, %0d errors, %0d aborts, %0d head passes",
             cycle, laps, accepted_count, error_count, abort_count, head_pass_count);
    $display("scan_tb: %0d fences inside the window by their low eight bits only", lap_fences);
    $display("scan_tb: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "scan_tb: FAILED");
    end
    $finish;
  end

endmodule
