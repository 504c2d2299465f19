// Testbench runs

module pob_tb_tests (
  input  logic        core_clk,
  input  logic        reg_clk,
  output logic        reg_rst,
  output logic        reg_req,
  input  logic        reg_ack,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  timeunit 1ns;
  timeprecision 1ps;

  import pob_pkg::*;
  import pob_tb_base_pkg::*;
  import pob_tb_check_pkg::*;

  // rates that the runs must reach, per 1000 core cycles
  localparam int WORKLOAD_FLOOR = 1000;
  localparam int SHORT_WRITE_FLOOR = 745;
  localparam int ONE_BANK_FLOOR = 475;
  localparam int READ_BEAT_FLOOR = 234;
  localparam int RELEASE_MIX_FLOOR = 990;

  // end-to-end release latency may grow by this much when one completion frees a long run
  localparam real RELEASE_SLACK_NS = 12.0;

  // A run of held requests freed together leaves in pairs, two releases in three core cycles,
  // because an entry's passed bits come back two cycles after it reaches the next register. The
  // slack covers the transmit crossings of two links, whose latencies can differ by three transmit
  // cycles.
  localparam int BURST_READS = 16;
  localparam int BURST_PAIR_CYCLES = 3;
  localparam real TX_PERIOD_NS = 2.0;
  localparam real BURST_SLACK_NS = 6.0;

  // A lane this far off its link's word rate gains 2 ns on the other lanes in every microsecond. Ten
  // elastic-buffer entries hold 20 ns of words, and the pointers' shortest round trip (two core and
  // three lane cycles) takes about 6.5 ns, so the buffer overflows before the lead reaches 13.5 ns.
  // The limit adds 1.5 ns for the next marker and the read of LINK_STATE.
  localparam real OVERRUN_PPM = 2000.0;
  localparam real OVERRUN_LEAD_LIMIT_NS = 15.0;

  // LINK_LATENCY counts the issue port, the transmit FIFO and the receive path on top of the time
  // between the header at the partner and the completion leaving it, about 25 core cycles
  localparam real LATENCY_PIPELINE_CYCLES = 40.0;

  pob_tb_software u_software (
    .reg_clk(reg_clk),
    .reg_rst(reg_rst),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_LINK_ENABLE = 16'h0004;
  localparam logic [15:0] REG_LINK_ABORT = 16'h0008;
  localparam logic [15:0] REG_LINK_STATE = 16'h000C;
  localparam logic [15:0] REG_ERROR_STATUS = 16'h0010;
  localparam logic [15:0] REG_POISON = 16'h0014;
  localparam logic [15:0] REG_HOLD_COUNT = 16'h0018;

  // common steps
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ns(input real delay);
    #(delay * 1ns);
  endtask

  // Count a request that its driver has not taken yet as a reset in progress, because the driver
  // takes it at its own clock edge, up to a register clock period later, and only then raises its flag.
  task automatic wait_resets_done();
    bit busy;
    do begin
      @(posedge core_clk);
      busy = core_reset_request > 0 || core_in_reset || reg_reset_request > 0 || reg_in_reset;
      for (int n = 0; n < LINKS; n++) begin
        busy |= tx_reset_request[n] > 0 || tx_in_reset[n];
        for (int l = 0; l < LANES; l++) busy |= rx_reset_request[n][l] > 0 || rx_in_reset[n][l];
      end
    end while (busy);
  endtask

  task automatic bring_up(input logic [3:0] mask);
    wait_resets_done();
    note($sformatf("resets released, enabling links %b", mask));
    u_software.enable_links(mask);
    note("links up");
  endtask

  function automatic void traffic(int offer, int flags, int reads, int write_min, int write_max, int read_min,
                                  int read_max, int first_stream, int streams);
    offer_percent = offer;
    flag_per_mille = flags;
    read_per_mille = reads;
    write_len_min = write_min;
    write_len_max = write_max;
    read_len_min = read_min;
    read_len_max = read_max;
    stream_base = first_stream;
    stream_count = streams;
  endfunction

  function automatic void latency(int link, real write_min, real write_max, real read_min, real read_max);
    for (int n = 0; n < LINKS; n++) begin
      if (link < 0 || link == n) begin
        write_latency_min_ns[n] = write_min;
        write_latency_max_ns[n] = write_max;
        read_latency_min_ns[n] = read_min;
        read_latency_max_ns[n] = read_max;
      end
    end
  endfunction

  function automatic void push(int kind, int stream, int len_m1, int wrong_last = 0);
    directed_t d;
    d.kind = kind;
    d.stream = stream;
    d.len_m1 = len_m1;
    d.wrong_last = wrong_last;
    d.keep = 1;
    directed_queue.push_back(d);
  endfunction

  // a directed request whose serial is not needed later
  function automatic void send(int kind, int stream, int len_m1);
    push(kind, stream, len_m1);
    directed_queue[directed_queue.size() - 1].keep = 0;
  endfunction

  task automatic take_serials(input int count, output int unsigned serials [$]);
    real start;
    start = $realtime;
    serials.delete();
    while (serials.size() < count) begin
      if (directed_serials.size() > 0) begin
        serials.push_back(directed_serials.pop_front());
      end else begin
        @(posedge core_clk);
        if ($realtime - start > 20000.0) begin
          fail($sformatf("only %0d of %0d directed requests were offered", serials.size(), count));
          return;
        end
      end
    end
  endtask

  function automatic bit is_seen(int unsigned serial);
    return requests.exists(serial) && requests[serial].seen_link >= 0;
  endfunction

  function automatic bit is_performed(int unsigned serial);
    return requests.exists(serial) && requests[serial].performed;
  endfunction

  function automatic bit is_answered(int unsigned serial);
    return requests.exists(serial) && requests[serial].responded;
  endfunction

  task automatic wait_seen(input int unsigned serial, input real timeout_ns);
    real start;
    start = $realtime;
    while (!is_seen(serial)) begin
      @(posedge core_clk);
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("%s not delivered within %0.0f ns", describe_serial(serial), timeout_ns));
        return;
      end
    end
  endtask

  task automatic wait_performed(input int unsigned serial, input real timeout_ns);
    real start;
    start = $realtime;
    while (!is_performed(serial)) begin
      @(posedge core_clk);
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("%s not completed within %0.0f ns", describe_serial(serial), timeout_ns));
        return;
      end
    end
  endtask

  task automatic wait_answered(input int unsigned serial, input real timeout_ns);
    real start;
    start = $realtime;
    while (!is_answered(serial)) begin
      @(posedge core_clk);
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("%s not answered within %0.0f ns", describe_serial(serial), timeout_ns));
        return;
      end
    end
  endtask

  function automatic string describe_serial(int unsigned serial);
    if (!requests.exists(serial)) return $sformatf("request #%0d (not accepted)", serial);
    return describe(serial);
  endfunction

  function automatic bit partners_idle();
    for (int n = 0; n < LINKS; n++) begin
      if (completions_pending[n] != 0 && !hold_completions[n] && !lose_completions[n]) return 0;
    end
    return 1;
  endfunction

  // stop traffic and wait until every request has settled
  task automatic settle(input real timeout_ns = 30000.0);
    real start;
    random_traffic = 0;
    start = $realtime;
    while (!fabric_idle) begin
      @(posedge core_clk);
      if ($realtime - start > timeout_ns) begin
        fail("fabric requests still waiting to be accepted");
        return;
      end
    end
    forever begin
      wait_ns(100.0);
      if (unresolved_count() == 0 && partners_idle()) break;
      if (partners_idle() && $realtime - progress_ns > 800.0) break;
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("%0d requests still open:%s", unresolved_count(), describe_open(4)));
        return;
      end
    end
  endtask

  task automatic settle_and_check(input bit after_abort);
    int low;
    int high;
    int dropped;
    logic [31:0] status;
    settle();
    resolve(low, high, dropped);
    if (after_abort) u_software.check_poison(low, high);
    u_software.error_status(status);
    if (dropped > 0 && !status[16]) fail($sformatf("%0d flags dropped, ERROR_STATUS[16] clear", dropped));
    note($sformatf("settled: %0d requests, %0d held checked, %0d reads answered, poison %0d..%0d, %0d flags dropped",
                   accepted_requests, held_checked, reads_answered, low, high, dropped));
  endtask

  // pointers and loads of idle links
  task automatic check_idle(input logic [3:0] mask);
    logic [31:0] data;
    u_software.expect_read(REG_HOLD_COUNT, 32'h0, 32'hFF, "HOLD_COUNT when idle");
    for (int n = 0; n < LINKS; n++) begin
      if (!mask[n]) continue;
      u_software.read(u_software.link_ptrs(n), data);
      if (data[7:0] != data[15:8] || data[15:8] != data[23:16]) begin
        fail($sformatf("LINK_PTRS_%0d = %h on an idle link", n, data));
      end
      u_software.expect_read(u_software.link_load(n), 32'h0, 32'hFFF, $sformatf("LINK_LOAD_%0d when idle", n));
    end
  endtask

  task automatic measure(input int warmup, input int window, output real per_kcycle, output real beats_per_kcycle);
    measure_start_cycle = core_cycle + longint'(warmup);
    measure_end_cycle = measure_start_cycle + longint'(window);
    measured_transfers = 0;
    measured_response_beats = 0;
    while (core_cycle < measure_end_cycle + 1) @(posedge core_clk);
    per_kcycle = real'(measured_transfers) * 1000.0 / real'(window);
    beats_per_kcycle = real'(measured_response_beats) * 1000.0 / real'(window);
  endtask

  task automatic wait_header(input int link, input real timeout_ns);
    longint unsigned headers_before;
    real start;
    headers_before = tagged_headers[link];
    start = $realtime;
    while (tagged_headers[link] == headers_before) begin
      @(posedge core_clk);
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("no header on link %0d", link));
        return;
      end
    end
  endtask

  task automatic take_down_by_lane(input int link, input int lane, input int cycles);
    link_down_start(link);
    rx_reset_request[link][lane] = cycles;
    wait (rx_reset_request[link][lane] == 0);
    wait (!rx_in_reset[link][lane]);
    u_software.wait_down(link);
  endtask

  task automatic take_down_by_transmit(input int link, input int cycles);
    link_down_start(link);
    tx_reset_request[link] = cycles;
    wait (tx_reset_request[link] == 0);
    wait (!tx_in_reset[link]);
    u_software.wait_down(link);
  endtask

  task automatic recover(input int link);
    u_software.abort_link(link);
    u_software.enable_links(4'(1) << link);
  endtask

  task automatic recover_links(input logic [3:0] mask);
    for (int n = 0; n < LINKS; n++) if (mask[n]) u_software.abort_link(n);
    u_software.enable_links(mask);
  endtask

  task automatic core_reset_now(input int cycles);
    core_reset_request = cycles;
    wait (core_reset_request == 0);
    wait (!core_in_reset);
  endtask

  task automatic release_holds();
    for (int n = 0; n < LINKS; n++) hold_completions[n] = 0;
  endtask

  // workload: one transfer offered per cycle, posted writes of 4 to 8 beats on 64 streams, one flag
  // in 20 transfers and one read in 40 (R9, R10, R21)
  task automatic run_workload();
    real rate;
    real beats;
    logic [31:0] count;
    int peak;
    bit measuring;
    bring_up(4'hF);
    traffic(100, 218, 109, 3, 7, 0, 3, 0, 64);
    random_traffic = 1;

    // sample HOLD_COUNT while the rate is measured
    peak = 0;
    measuring = 1;
    fork
      begin
        measure(2000, 10000, rate, beats);
        measuring = 0;
      end
      while (measuring) begin
        u_software.read(REG_HOLD_COUNT, count);
        if (int'(count[7:0]) > peak) peak = int'(count[7:0]);
      end
    join
    $display("FIGURE accepted_beats_per_kcycle %0.1f", rate);
    note($sformatf("%0d transfers in 10000 cycles, %0.1f response beats per 1000 cycles, hold queue peak %0d",
                   measured_transfers, beats, peak));
    if (rate < WORKLOAD_FLOOR) fail($sformatf("workload accepted %0.1f transfers per 1000 cycles", rate));
    settle_and_check(0);
    check_idle(4'hF);
  endtask

  // ordering: many streams, many flags and reads, completion latency from 20 to 400 ns, paused
  // partners, unused header fields filled (ordering rules, R17, R20)
  task automatic run_ordering();
    bring_up(4'hF);
    latency(-1, 20.0, 400.0, 20.0, 400.0);
    for (int n = 0; n < LINKS; n++) idle_percent[n] = 10;
    traffic(85, 180, 100, 0, 7, 0, 3, 0, 48);
    gap_percent = 10;
    response_ready_percent = 70;
    junk_fields = 1;
    random_traffic = 1;
    for (int round = 0; round < 5; round++) begin
      int paused;
      wait_ns(1000.0);
      paused = random_range(0, LINKS - 1);
      hold_completions[paused] = 1;
      wait_ns(400.0);
      hold_completions[paused] = 0;

      // flags of one stream back to back, and of two streams
      send(0, 60, 3);
      send(1, 60, 0);
      send(1, 60, 0);
      send(2, 60, 1);
      send(1, 61 + round, 0);
      note($sformatf("round %0d, %0d held requests checked", round, held_checked));
    end
    settle_and_check(0);
    check_idle(4'hF);
  endtask

  // short_writes: one-beat writes at full offered load over both fence banks and in one, back to
  // back in one bank with a flag behind each stream, and ten to a rejoined empty link (R6, R9, R18)
  task automatic run_short_writes();
    real rate;
    real beats;
    int unsigned serials [$];
    int on_link0;
    bring_up(4'hF);
    traffic(100, 0, 0, 0, 0, 0, 0, 0, 256);
    random_traffic = 1;
    measure(1000, 4000, rate, beats);
    $display("FIGURE short_writes_per_kcycle %0.1f", rate);
    note($sformatf("%0.1f one-beat writes per 1000 cycles over both banks", rate));
    if (rate < SHORT_WRITE_FLOOR) fail($sformatf("one-beat writes accepted at %0.1f per 1000 cycles", rate));

    // even streams only, so every write uses the same fence bank
    stream_stride = 2;
    traffic(100, 0, 0, 0, 0, 0, 0, 0, 128);
    measure(500, 3000, rate, beats);
    note($sformatf("%0.1f one-beat writes per 1000 cycles in one bank", rate));
    if (rate < ONE_BANK_FLOOR) fail($sformatf("one-bank writes accepted at %0.1f per 1000 cycles", rate));
    stream_stride = 1;

    // one bank back to back with a flag behind each stream, and streams 0, 2, 0, 2
    for (int round = 0; round < 4; round++) begin
      for (int s = 0; s < 8; s += 2) send(0, 8 * round + s, 0);
      for (int s = 0; s < 8; s += 2) send(1, 8 * round + s, 0);
      wait_ns(200.0);
    end
    for (int round = 0; round < 4; round++) begin
      send(0, 0, 0);
      send(0, 2, 0);
      send(0, 0, 0);
      send(0, 2, 0);
      send(1, 0, 0);
      send(1, 2, 0);
      wait_ns(200.0);
    end
    settle_and_check(0);

    // load links 1 to 3 while link 0 is out
    note("link 0 out, others loaded");
    u_software.disable_link(0);
    u_software.abort_link(0);
    for (int n = 1; n < LINKS; n++) hold_completions[n] = 1;
    for (int i = 0; i < 120; i++) push(0, 300 + i % 60, 0);
    take_serials(120, serials);
    foreach (serials[i]) wait_seen(serials[i], 5000.0);

    // the rejoined link takes ten back-to-back one-beat writes
    u_software.enable_links(4'b0001);
    for (int i = 0; i < 10; i++) push(0, 100 + i, 0);
    take_serials(10, serials);
    foreach (serials[i]) wait_seen(serials[i], 5000.0);
    on_link0 = 0;
    foreach (serials[i]) if (requests[serials[i]].seen_link == 0) on_link0++;
    note($sformatf("%0d of 10 one-beat writes went to the rejoined link", on_link0));
    if (on_link0 != 10) fail($sformatf("only %0d of 10 writes went to the empty link", on_link0));
    release_holds();
    settle_and_check(1);
    check_idle(4'hF);
  endtask

  // reset_each: every reset alone in mid-traffic, with an access in the first cycle after it, a
  // stale completion after core reset, transmit resets during 8-beat writes (R1, R4, R5)
  task automatic run_reset_each();
    logic [31:0] data;
    logic [31:0] status;
    bring_up(4'hF);
    traffic(90, 100, 30, 0, 7, 0, 3, 0, 128);
    random_traffic = 1;
    wait_ns(1500.0);

    // core reset; a register read issued during it completes only afterwards
    note("core reset");
    random_traffic = 0;
    send(0, 7, 1);
    fork
      core_reset_now(200);
      begin
        wait (core_in_reset);
        wait_ns(40.0);
        u_software.expect_read(REG_ID, 32'h504F_4231, 32'hFFFF_FFFF, "ID read across core reset");
        if (core_in_reset) fail("register read finished during core reset");
      end
    join
    check_reset_values();
    wait (last_ready_delay > 0 || failed);
    note($sformatf("fab_req_ready rose %0d cycles after core reset", last_ready_delay));
    if (last_ready_delay > 320) fail($sformatf("fab_req_ready low for %0d cycles after core reset", last_ready_delay));

    // stale completions from before the reset are counted and dropped
    u_software.enable_links(4'hF);
    injections[0].push_back('{kind: INJECT_WRITE_COMPLETION, lane: 0, tag: 77, len_m1: 0, status: 0});
    injections[1].push_back('{kind: INJECT_READ_COMPLETION, lane: 0, tag: 9, len_m1: 1, status: 0});
    wait_ns(300.0);
    u_software.error_status(status);
    if (!status[4]) fail("stale write completion after core reset not counted");
    if (!status[13]) fail("stale read completion after core reset not counted");
    u_software.clear_errors(32'h2010);
    random_traffic = 1;
    wait_ns(1000.0);

    // register reset in the middle of an access
    note("register reset");
    u_software.reset_mid_access(0, REG_LINK_STATE, 32'h0, 2, 6, REG_LINK_ENABLE, data);
    if (data[3:0] != 4'hF) fail($sformatf("LINK_ENABLE reads %h after register reset", data));
    wait_ns(300.0);

    // every lane reset alone, one link after another, then the four links recovered together
    for (int l = 0; l < LANES; l++) begin
      for (int n = 0; n < LINKS; n++) take_down_by_lane(n, (l + n) % LANES, 10);
      recover_links(4'hF);
      note($sformatf("lane resets of round %0d done", l));
      wait_ns(200.0);
    end

    // every transmit reset alone, during an 8-beat write; the other links keep running
    traffic(90, 50, 10, 7, 7, 0, 3, 0, 128);
    for (int n = 0; n < LINKS; n++) begin
      longint unsigned transfers_before;
      int rate;
      wait_ns(300.0);
      while (open_write_flits[n] < 6) @(posedge core_clk);
      transfers_before = accepted_transfers;
      link_down_start(n);
      tx_reset_request[n] = 10;
      wait_cycles(600);
      rate = int'((accepted_transfers - transfers_before) * 1000 / 600);
      note($sformatf("transmit reset on link %0d during a write, %0d transfers per 1000 cycles meanwhile", n, rate));
      if (rate < 400) fail($sformatf("other links slowed to %0d transfers per 1000 cycles", rate));
      wait (tx_reset_request[n] == 0);
      wait (!tx_in_reset[n]);
      u_software.wait_down(n);
      recover(n);
    end

    settle_and_check(1);
    u_software.clear_poison_marks();
    traffic(90, 100, 30, 0, 7, 0, 3, 0, 128);
    random_traffic = 1;
    wait_ns(1000.0);
    settle_and_check(0);
    check_idle(4'hF);
  endtask

  // one write on each idle link; LINK_LATENCY must cover the partner's part of the round trip and
  // no more than the bridge's own pipeline and crossings on top
  task automatic check_latency();
    int unsigned serials [$];
    logic [31:0] data;
    for (int n = 0; n < LINKS; n++) push(0, 20 + n, 7);
    take_serials(LINKS, serials);
    foreach (serials[i]) wait_performed(serials[i], 3000.0);
    wait_ns(100.0);
    for (int n = 0; n < LINKS; n++) begin
      real outside;
      outside = (requests[serials[n]].performed_ns - requests[serials[n]].seen_ns) / core_period_ns;
      if (requests[serials[n]].seen_link != n) begin
        fail($sformatf("write %0d of four to idle links went to link %0d", n, requests[serials[n]].seen_link));
      end
      u_software.read(u_software.link_latency(n), data);
      note($sformatf("LINK_LATENCY_%0d = %0d cycles, %0.1f of them at the partner", n, data[15:0], outside));
      if (real'(data[15:0]) < outside || real'(data[15:0]) > outside + LATENCY_PIPELINE_CYCLES) begin
        fail($sformatf("LINK_LATENCY_%0d = %h for a write that spent %0.1f cycles at the partner", n, data, outside));
      end
      if (data[31:16] < data[15:0]) fail($sformatf("LINK_LATENCY_%0d = %h, maximum below the last", n, data));
    end
  endtask

  // registers that core reset leaves at 0
  task automatic check_reset_values();
    u_software.expect_read(REG_ID, 32'h504F_4231, 32'hFFFF_FFFF, "ID");
    u_software.expect_read(REG_LINK_ENABLE, 32'h0, 32'hFFFF_FFFF, "LINK_ENABLE after reset");
    u_software.expect_read(REG_LINK_ABORT, 32'h0, 32'hFFFF_FFFF, "LINK_ABORT after reset");
    u_software.expect_read(REG_LINK_STATE, 32'h0, 32'hFFFF_FFFF, "LINK_STATE after reset");
    u_software.expect_read(REG_ERROR_STATUS, 32'h0, 32'hFFFF_FFFF, "ERROR_STATUS after reset");
    u_software.expect_read(REG_POISON, 32'h0, 32'hFFFF_FFFF, "POISON after reset");
    u_software.expect_read(REG_HOLD_COUNT, 32'h0, 32'hFFFF_FFFF, "HOLD_COUNT after reset");
    for (int n = 0; n < LINKS; n++) begin
      u_software.expect_read(u_software.link_ptrs(n), 32'h0, 32'hFFFF_FFFF, $sformatf("LINK_PTRS_%0d after reset", n));
      u_software.expect_read(u_software.link_load(n), 32'h0, 32'hFFFF_FFFF, $sformatf("LINK_LOAD_%0d after reset", n));
      u_software.expect_read(u_software.link_latency(n), 32'h0, 32'hFFFF_FFFF,
                             $sformatf("LINK_LATENCY_%0d after reset", n));
      u_software.expect_read(u_software.link_count(n), 32'h0, 32'hFFFF_FFFF, $sformatf("LINK_COUNT_%0d after reset", n));
    end
  endtask

  // reset_min: resets at their minimum length, swept over the cycles of a transfer between clocks,
  // alone and all together (R1)
  task automatic run_reset_min();
    logic [31:0] data;
    int unsigned serials [$];
    bring_up(4'hF);
    latency(-1, 20.0, 120.0, 20.0, 60.0);
    traffic(80, 100, 30, 0, 7, 0, 3, 0, 64);

    // core reset in each cycle behind an 8-beat write
    for (int offset = 0; offset < 10; offset++) begin
      random_traffic = 1;
      wait_ns(150.0);
      random_traffic = 0;
      push(0, 400 + offset, 7);
      take_serials(1, serials);
      while (!requests.exists(serials[0])) @(posedge core_clk);
      wait_cycles(offset);
      core_reset_now(16);
      u_software.enable_links(4'hF);
      note($sformatf("core reset %0d cycles after a write, ready after %0d cycles", offset, last_ready_delay));
    end

    // lane reset in each lane cycle after a completion leaves the partner, four links a round
    random_traffic = 1;
    for (int round = 0; round < 2; round++) begin
      for (int link = 0; link < LINKS; link++) begin
        int offset;
        real sent;
        offset = 4 * round + link;
        sent = last_completion_ns[link];
        while (last_completion_ns[link] == sent) @(posedge core_clk);
        wait_ns(2.0 * offset);
        take_down_by_lane(link, (offset * 3 + 1) % LANES, 8);
      end
      recover_links(4'hF);
      note($sformatf("lane resets 0 to %0d lane cycles after a completion done", 4 * round + 3));
    end

    // transmit reset in each transmit cycle after a header, four links a round
    traffic(80, 100, 30, 7, 7, 0, 3, 0, 64);
    for (int round = 0; round < 3; round++) begin
      for (int link = 0; link < LINKS; link++) begin
        wait_header(link, 5000.0);
        wait_ns(2.0 * (4 * round + link));
        take_down_by_transmit(link, 8);
      end
      recover_links(4'hF);
      note($sformatf("transmit resets 0 to %0d cycles after a header done", 4 * round + 3));
    end
    settle_and_check(1);
    u_software.clear_poison_marks();

    // register reset in each cycle of an access
    for (int offset = 0; offset < 8; offset++) begin
      u_software.reset_mid_access(offset % 2 == 1, offset % 2 == 1 ? REG_LINK_ENABLE : REG_ID, 32'hF, offset, 4,
                                  REG_LINK_ENABLE, data);
      if (data[3:0] != 4'hF) fail($sformatf("LINK_ENABLE reads %h after register reset", data));
    end
    note("register resets done");

    // every reset together, from a random point in traffic
    traffic(80, 100, 30, 0, 7, 0, 3, 0, 64);
    random_traffic = 1;
    wait_ns(random_real(200.0, 800.0));
    note("all resets together");
    core_reset_request = 16;
    reg_reset_request = 4;
    for (int n = 0; n < LINKS; n++) begin
      tx_reset_request[n] = 8;
      for (int l = 0; l < LANES; l++) rx_reset_request[n][l] = 8;
    end
    wait_resets_done();
    u_software.enable_links(4'hF);
    wait_ns(1500.0);
    settle_and_check(1);
    check_idle(4'hF);
  endtask

  // link_abort: a read response cut by a lane reset; lane reset with completions held, including a
  // read, a released flag and a flag held by another link; the clear procedure; an ignored abort; a
  // transmit reset during an 8-beat write; the enable cleared in traffic with read beats left in the
  // partition (R3, R4, R5, R15)
  task automatic run_link_abort();
    int unsigned serials [$];
    int unsigned read_cut;
    int unsigned read_other;
    real start;
    int unsigned read_lost;
    int unsigned flag_held;
    int unsigned read_clear;
    int unsigned flag_free;
    int unsigned flag_cleared;
    longint unsigned transfers_before;
    int rate;
    logic [31:0] status;
    int state;
    bit up;
    bit usable;

    // slow the partner's flits, so that a lane reset lands inside a 4-beat read completion
    bring_up(4'b0001);
    latency(-1, 20.0, 150.0, 20.0, 80.0);
    idle_percent[0] = 95;
    push(2, 104, 3);
    take_serials(1, serials);
    read_cut = serials[0];
    start = $realtime;
    while (!(response_serial == read_cut && response_index > 0)) begin
      @(posedge core_clk);
      if ($realtime - start > 5000.0) begin
        fail($sformatf("no first beat of %s within 5000 ns", describe_serial(read_cut)));
        return;
      end
    end
    note($sformatf("lane reset on link 0 after beat 1 of %s", describe(read_cut)));
    take_down_by_lane(0, 2, 10);
    idle_percent[0] = 0;

    // The response ends with status 2 beats without waiting for the abort, and the response port
    // keeps serving another link.
    wait_answered(read_cut, 1000.0);
    if (requests[read_cut].response_status != 2 || requests[read_cut].response_data_beats < 1
        || requests[read_cut].response_data_beats > 3) begin
      fail($sformatf("%s cut by the link going down ended with status %0d after %0d data beats", describe(read_cut),
                     requests[read_cut].response_status, requests[read_cut].response_data_beats));
    end
    u_software.enable_links(4'b0010);
    push(2, 105, 1);
    take_serials(1, serials);
    read_other = serials[0];
    wait_answered(read_other, 3000.0);
    if (requests[read_other].seen_link != 1 || requests[read_other].response_status != 0) begin
      fail($sformatf("%s on link %0d answered with status %0d while link 0 was down", describe(read_other),
                     requests[read_other].seen_link, requests[read_other].response_status));
    end

    // the abort then finishes and answers nothing more
    u_software.abort_link(0);
    u_software.error_status(status);
    if (status[13]) fail("ERROR_STATUS[13] set by the abort after a cut response");
    note($sformatf("cut response ended after %0d data beats, abort of link 0 done",
                   requests[read_cut].response_data_beats));
    u_software.disable_link(1);
    u_software.abort_link(1);

    // requests parked on link 0 with its completions held
    u_software.enable_links(4'b0001);
    hold_completions[0] = 1;
    push(0, 100, 7);
    push(2, 101, 3);
    push(0, 102, 3);
    push(1, 103, 0);
    take_serials(4, serials);
    read_lost = serials[1];
    foreach (serials[i]) wait_seen(serials[i], 3000.0);

    // a second write of stream 100 on link 1, slow to complete, then the flag behind both
    u_software.enable_links(4'b1110);
    hold_completions[1] = 1;
    push(0, 100, 0);
    push(1, 100, 0);
    take_serials(2, serials);
    flag_held = serials[1];
    wait_seen(serials[0], 3000.0);
    if (requests[serials[0]].seen_link != 1) fail("second write of stream 100 not on link 1");
    traffic(60, 100, 30, 0, 7, 0, 3, 0, 64);
    random_traffic = 1;
    wait_ns(600.0);

    // lane reset takes link 0 down and its held completions are lost
    note("lane reset on link 0 with completions held");
    take_down_by_lane(0, 1, 10);
    u_software.abort_link(0);
    wait_answered(read_lost, 3000.0);
    if (requests[read_lost].response_status != 2) begin
      fail($sformatf("read lost in the lane reset answered with status %0d", requests[read_lost].response_status));
    end

    // clear procedure: a read of stream 100 waits behind the held flag; reads and flags of the
    // streams lost with the write and with the released flag follow
    note("requests of poisoned streams behind a held flag");
    random_traffic = 0;
    push(2, 100, 0);
    push(2, 102, 0);
    push(2, 103, 0);
    push(1, 103, 0);
    push(1, 200, 0);
    take_serials(5, serials);
    read_clear = serials[0];
    flag_free = serials[4];
    wait_ns(300.0);
    if (is_answered(read_clear)) fail("read left the hold queue ahead of an older held flag");
    hold_completions[1] = 0;
    for (int i = 0; i < 3; i++) begin
      wait_answered(serials[i], 3000.0);
      if (requests[serials[i]].response_status != 3) begin
        fail($sformatf("%s not answered with status 3", describe(serials[i])));
      end
    end
    wait_performed(flag_free, 3000.0);
    if (is_seen(flag_held) || is_seen(serials[3])) fail("flag of a poisoned stream delivered");
    u_software.error_status(status);
    if (!status[16]) fail("ERROR_STATUS[16] clear after flags of poisoned streams");

    // a read of every stream while the marks stand; only streams that lost a write answer with status 3
    note("a read of every stream");
    for (int s = 0; s < STREAMS; s++) send(2, s, 0);
    settle();
    settle_and_check(1);
    u_software.clear_errors(32'h1_0000);
    u_software.clear_poison_marks();

    // the stream flows again after the clear
    push(1, 100, 0);
    take_serials(1, serials);
    flag_cleared = serials[0];
    wait_performed(flag_cleared, 3000.0);
    u_software.enable_links(4'b0001);
    random_traffic = 1;
    wait_ns(600.0);

    // an abort of a link that is not down is ignored
    u_software.write(REG_LINK_ABORT, 32'h2);
    u_software.link_state(1, state, up, usable);
    if (state != 1 || !usable) fail($sformatf("abort of an active link changed its state to %0d", state));
    u_software.error_status(status);
    if (status[1]) fail("abort of an active link was counted");

    // transmit reset in the middle of an 8-beat write on link 1; the other links keep going
    traffic(90, 50, 10, 7, 7, 0, 3, 0, 64);
    wait_ns(300.0);
    while (open_write_flits[1] < 6) @(posedge core_clk);
    note("transmit reset on link 1 during an 8-beat write");
    transfers_before = accepted_transfers;
    link_down_start(1);
    tx_reset_request[1] = 10;
    wait_cycles(600);
    rate = int'((accepted_transfers - transfers_before) * 1000 / 600);
    note($sformatf("%0d transfers per 1000 cycles after the transmit reset", rate));
    if (rate < 400) fail($sformatf("other links slowed to %0d transfers per 1000 cycles", rate));
    wait (tx_reset_request[1] == 0);
    wait (!tx_in_reset[1]);
    u_software.wait_down(1);
    recover(1);

    // software clears the enable of link 2 while read beats wait in its partition
    note("enable of link 2 cleared in traffic");
    traffic(70, 100, 150, 0, 7, 0, 3, 0, 64);
    wait_ns(400.0);
    response_ready_percent = 0;
    wait_ns(200.0);
    u_software.disable_link(2);
    u_software.write(REG_LINK_ABORT, 32'h4);
    response_ready_percent = 100;
    u_software.wait_state(2, 0, 0, 5000.0);
    link_abort(2);
    u_software.clear_errors(32'h4);
    u_software.enable_links(4'b0100);
    wait_ns(800.0);
    settle_and_check(1);
    u_software.clear_poison_marks();
    random_traffic = 1;
    wait_ns(800.0);
    settle_and_check(0);
    check_idle(4'hF);
  endtask

  // errors: request errors, completions out of window and duplicated, unrequested and stale read
  // completions, a full read buffer, bad flits, an unknown control word and a misplaced marker (R3, R4)
  task automatic run_errors();
    logic [31:0] status;
    int unsigned serials [$];
    int tag;
    int state;
    bit up;
    bit usable;
    int full_link;
    int per_link [LINKS];
    bit injecting;
    int unsigned write_serial;
    int unsigned flag_serial;
    int first_link;
    int second_link;
    logic [31:0] count_before;
    logic [31:0] latency_before;
    real base_lead;
    real drift_start;
    real lead;
    bring_up(4'hF);
    latency(-1, 20.0, 120.0, 20.0, 60.0);
    traffic(40, 100, 80, 0, 3, 0, 3, 0, 32);
    reads_outstanding_max = 16;
    junk_fields = 1;
    rtag_busy[200] = 1;
    rtag_busy[201] = 1;
    random_traffic = 1;
    wait_ns(800.0);

    // unused header fields, and a flag's len_m1, are not request errors
    u_software.expect_read(REG_ERROR_STATUS, 32'h0, 32'h1_FFFF, "ERROR_STATUS under clean traffic");

    // completer error in a read completion
    for (int n = 0; n < LINKS; n++) read_error_next[n] = 2;
    while (completer_errors == 0) @(posedge core_clk);
    note("completer error answered");

    // long read: dropped with no response
    push(2, 20, 5);
    take_serials(1, serials);
    wait_ns(400.0);
    if (is_seen(serials[0]) || is_answered(serials[0])) fail("read with len_m1 5 was carried");
    u_software.error_status(status);
    if (!status[12]) fail("read with len_m1 5 not counted as a request error");
    u_software.clear_errors(32'h1000);

    // reserved kind and wrong last
    send(3, 9, 0);
    wait_ns(300.0);
    u_software.error_status(status);
    if (!status[12]) fail("reserved request kind not counted");
    u_software.clear_errors(32'h1000);
    push(0, 10, 3, 1);
    push(0, 11, 3, 2);
    push(1, 10, 0, 2);
    push(0, 12, 2);
    take_serials(4, serials);
    foreach (serials[i]) wait_performed(serials[i], 3000.0);
    u_software.error_status(status);
    if (!status[12]) fail("wrong last not counted");
    u_software.clear_errors(32'h1000);

    // duplicate write completion
    duplicate_next[0] = 1;
    while (duplicate_next[0]) @(posedge core_clk);
    wait_ns(300.0);
    u_software.error_status(status);
    if (!status[4]) fail("duplicate completion on link 0 not counted");
    u_software.clear_errors(32'h10);

    // completion outside the window
    tag = (last_tag[1] + 128) % 256;
    injections[1].push_back('{kind: INJECT_WRITE_COMPLETION, lane: 0, tag: tag, len_m1: 0, status: 0});
    wait_ns(300.0);
    u_software.error_status(status);
    if (!status[5]) fail("out-of-window completion on link 1 not counted");
    u_software.clear_errors(32'h20);

    // unrequested read completion, sent while no read is outstanding so that the buffer has room
    read_per_mille = 0;
    while (reads_outstanding > 0) @(posedge core_clk);
    injections[3].push_back('{kind: INJECT_READ_COMPLETION, lane: 0, tag: 200, len_m1: 1, status: 0});
    wait_ns(300.0);
    u_software.error_status(status);
    if (!status[13]) fail("unrequested read completion not counted");
    u_software.clear_errors(32'h2000);

    // read completion that finds the read buffer full; one-beat reads refill every credit that a
    // beat returns when it moves on into the blocked response merge
    settle();
    response_ready_percent = 0;
    for (int i = 0; i < 64; i++) push(2, i, 0);
    take_serials(64, serials);
    wait_ns(1500.0);
    per_link = '{default: 0};
    foreach (serials[i]) if (requests.exists(serials[i]) && requests[serials[i]].read_sent) per_link[requests[serials[i]].seen_link]++;
    full_link = 3;
    if (per_link[full_link] < 8) fail($sformatf("only %0d reads completed on link %0d", per_link[full_link], full_link));
    injections[full_link].push_back('{kind: INJECT_READ_COMPLETION, lane: 0, tag: 201, len_m1: 0, status: 0});
    wait_ns(300.0);
    u_software.error_status(status);
    if (!status[8 + full_link]) begin
      fail($sformatf("read completion into the full buffer of link %0d not reported (ERROR_STATUS %h)", full_link, status));
    end
    if (status[13]) fail("read completion dropped at a full buffer was matched at the top");
    response_ready_percent = 100;
    foreach (serials[i]) wait_answered(serials[i], 3000.0);
    u_software.clear_errors(32'h1_FFFF);

    // A fence word with bad parity makes the request wait for every write outstanding on any link.
    // The run's plusargs make the fence model return bad parity at index 200 (streams 400 and 401).
    note("fence parity error on stream 400");
    settle();
    for (int n = 0; n < LINKS; n++) hold_completions[n] = 1;
    push(0, 20, 0);
    take_serials(1, serials);
    write_serial = serials[0];
    wait_seen(write_serial, 3000.0);
    push(1, 400, 0);
    take_serials(1, serials);
    flag_serial = serials[0];
    while (!requests.exists(flag_serial)) @(posedge core_clk);
    wait_ns(300.0);
    if (is_seen(flag_serial)) fail("flag of stream 400 with a bad fence word left before a write of stream 20");
    u_software.error_status(status);
    if (!status[14]) fail($sformatf("fence parity error not reported (ERROR_STATUS %h)", status));
    release_holds();
    wait_seen(flag_serial, 3000.0);
    if (requests[flag_serial].seen_ns < requests[write_serial].performed_ns) begin
      fail("flag of stream 400 reached its link before the write of stream 20 completed");
    end
    u_software.clear_errors(32'h4000);
    u_software.expect_read(REG_ERROR_STATUS, 32'h0, 32'h4000, "ERROR_STATUS[14] after clearing");

    // A tracker word with bad parity is counted but returns no beats and no latency. The run's
    // plusargs make every tracker word of stream 402 read back with bad parity.
    note("tracker parity errors on stream 402");
    settle();
    for (int n = 0; n < LINKS; n++) hold_completions[n] = 1;
    push(0, 402, 3);
    push(0, 402, 0);
    take_serials(2, serials);
    wait_seen(serials[0], 3000.0);
    wait_seen(serials[1], 3000.0);
    first_link = requests[serials[0]].seen_link;
    second_link = requests[serials[1]].seen_link;
    if (first_link == second_link) fail($sformatf("setup: both writes of stream 402 went to link %0d", first_link));
    u_software.read(u_software.link_count(first_link), count_before);
    u_software.read(u_software.link_latency(first_link), latency_before);
    for (int n = 0; n < LINKS; n++) hold_completions[n] = (n == second_link);
    wait_performed(serials[0], 3000.0);
    wait_ns(300.0);
    u_software.error_status(status);
    if (!status[15]) fail($sformatf("tracker parity error not reported (ERROR_STATUS %h)", status));
    u_software.expect_read(u_software.link_load(first_link), 32'd4, 32'hFFF,
                           $sformatf("LINK_LOAD_%0d after a completion with a bad tracker word", first_link));
    u_software.expect_read(u_software.link_count(first_link), count_before + 1, 32'hFFFF_FFFF,
                           $sformatf("LINK_COUNT_%0d after a completion with a bad tracker word", first_link));
    u_software.expect_read(u_software.link_latency(first_link), latency_before, 32'hFFFF,
                           $sformatf("LINK_LATENCY_%0d after a completion with a bad tracker word", first_link));
    u_software.clear_errors(32'h8000);

    // The abort walk meets the bad word of the held write and marks every stream. The second abort
    // clears the load that the first write left.
    note($sformatf("abort of link %0d with a bad tracker word outstanding", second_link));
    u_software.disable_link(second_link);
    u_software.abort_link(second_link);
    u_software.expect_read(REG_POISON, 32'd512, 32'h3FF, "POISON after an abort walk met a bad tracker word");
    u_software.error_status(status);
    if (!status[15]) fail($sformatf("tracker parity error in the abort walk not reported (ERROR_STATUS %h)", status));
    u_software.disable_link(first_link);
    u_software.abort_link(first_link);
    u_software.expect_read(u_software.link_load(first_link), 32'd0, 32'hFFF,
                           $sformatf("LINK_LOAD_%0d after its abort", first_link));
    u_software.clear_poison_marks();
    u_software.clear_errors(32'h1_FFFF);
    u_software.enable_links((4'(1) << first_link) | (4'(1) << second_link));

    // bad flits are dropped and leave the link up
    traffic(40, 100, 80, 0, 3, 0, 3, 0, 32);
    random_traffic = 1;
    injections[2].push_back('{kind: INJECT_BAD_FLIT, lane: 0, tag: 0, len_m1: 0, status: 0});
    injections[2].push_back('{kind: INJECT_BAD_FLIT, lane: 0, tag: 0, len_m1: 0, status: 3});
    wait_ns(300.0);
    u_software.error_status(status);
    if (!status[10]) fail("bad flits on link 2 not counted");
    u_software.link_state(2, state, up, usable);
    if (state != 1 || !usable) fail("link 2 left service after a bad flit");
    u_software.clear_errors(32'h400);

    // unknown control word and misplaced marker lose alignment
    note("unknown control word on link 3 lane 1");
    link_down_start(3);
    injections[3].push_back('{kind: INJECT_BAD_CONTROL, lane: 1, tag: 0, len_m1: 0, status: 0});
    u_software.wait_down(3);
    u_software.error_status(status);
    if (!status[11]) fail("unknown control word on link 3 not counted");
    recover(3);
    note("marker missing on link 1 lane 2");
    link_down_start(1);
    injections[1].push_back('{kind: INJECT_MISALIGNED_MARKER, lane: 2, tag: 0, len_m1: 0, status: 0});
    u_software.wait_down(1);
    u_software.error_status(status);
    if (!status[9]) fail("misplaced marker on link 1 not counted");
    recover(1);
    wait_ns(500.0);
    settle_and_check(1);
    u_software.clear_poison_marks();
    u_software.clear_errors(32'h1_FFFF);

    // stale completions after a core reset
    note("stale completions after core reset");
    core_reset_now(20);
    u_software.enable_links(4'b0001);
    injections[0].push_back('{kind: INJECT_WRITE_COMPLETION, lane: 0, tag: 77, len_m1: 0, status: 0});
    injections[0].push_back('{kind: INJECT_READ_COMPLETION, lane: 0, tag: 5, len_m1: 0, status: 0});
    wait_ns(300.0);
    u_software.error_status(status);
    if (!status[4]) fail("stale write completion after core reset not counted");
    if (!status[13]) fail("stale read completion after core reset not counted");
    for (int i = 0; i < 4; i++) begin
      push(0, 3, i);
      push(1, 3, 0);
    end
    take_serials(8, serials);
    foreach (serials[i]) wait_performed(serials[i], 3000.0);
    wait_ns(200.0);
    u_software.expect_read(u_software.link_ptrs(0), 32'h08_0808, 32'hFF_FFFF, "LINK_PTRS_0 after eight tags");
    u_software.clear_errors(32'h1_FFFF);

    // unknown control word on lane 3, then a completion outside the window that must be discarded
    note("unknown control word on link 0 lane 3, then a write completion");
    link_down_start(0);
    injections[0].push_back('{kind: INJECT_BAD_CONTROL, lane: 3, tag: 0, len_m1: 0, status: 0});
    injections[0].push_back('{kind: INJECT_WRITE_COMPLETION, lane: 0, tag: 0, len_m1: 0, status: 0});
    u_software.wait_down(0);
    wait_ns(200.0);
    u_software.error_status(status);
    if (!status[8]) fail("unknown control word on link 0 lane 3 not counted");
    if (status[4]) fail("write completion after an unknown control word on link 0 lane 3 was taken");
    recover(0);
    u_software.clear_errors(32'h1_FFFF);

    // unknown control word on lane 3, then two unrequested read completions that must be discarded
    note("unknown control word on link 0 lane 3, then read completions");
    link_down_start(0);
    injections[0].push_back('{kind: INJECT_BAD_CONTROL, lane: 3, tag: 0, len_m1: 0, status: 0});
    injections[0].push_back('{kind: INJECT_READ_COMPLETION, lane: 0, tag: 0, len_m1: 0, status: 0});
    injections[0].push_back('{kind: INJECT_READ_COMPLETION, lane: 0, tag: 1, len_m1: 0, status: 0});
    u_software.wait_down(0);
    wait_ns(200.0);
    u_software.error_status(status);
    if (!status[8]) fail("unknown control word on link 0 lane 3 not counted");
    if (status[13]) fail("read completion after an unknown control word on link 0 lane 3 was taken");
    recover(0);
    u_software.clear_errors(32'h1_FFFF);

    // lane reset in the middle of an unrequested read completion
    note("read completion on link 0 cut by a lane reset");
    injections[0].push_back('{kind: INJECT_READ_COMPLETION, lane: 0, tag: 201, len_m1: 3, status: 0});
    wait (read_flits_sending[0] > 0);
    wait (read_flits_sending[0] <= 4);
    take_down_by_lane(0, 2, 10);
    u_software.abort_link(0);
    u_software.clear_errors(32'h1_FFFF);

    // Keep write completions coming while the link realigns, because the first flits after the
    // aligning marker must decode as completions and not as the rest of the cut read.
    partner_reset_request[0] = 1;
    wait (!partner_reset_request[0]);
    injecting = 1;
    fork
      while (injecting) begin
        if (injections[0].size() < 4) begin
          injections[0].push_back('{kind: INJECT_WRITE_COMPLETION, lane: 0, tag: 0, len_m1: 0, status: 0});
        end
        @(posedge core_clk);
      end
      begin
        u_software.write(REG_LINK_ENABLE, 32'h1);
        u_software.wait_state(0, 1, 1, 5000.0);
        wait_ns(300.0);
        injecting = 0;
      end
    join
    wait_ns(200.0);
    u_software.error_status(status);
    if (!status[4]) fail("write completions outside the window on link 0 not counted");
    if (status[13]) fail("read completion cut by a lane reset on link 0 reached the top");
    u_software.clear_errors(32'h1_FFFF);

    // Stall the partner after the header of a read completion, so that the lane reset cuts it
    // before its first beat. No beat of it may reach the top, and the realigned link must decode
    // the following write completions as completions.
    note("read completion on link 0 cut after its header by a lane reset");
    idle_percent[0] = 100;
    injections[0].push_back('{kind: INJECT_READ_COMPLETION, lane: 0, tag: 201, len_m1: 3, status: 0});
    wait (injections[0].size() == 0);
    wait_ns(100.0);
    take_down_by_lane(0, 1, 10);
    u_software.abort_link(0);
    idle_percent[0] = 0;
    wait (read_flits_sending[0] > 0);
    wait (read_flits_sending[0] == 0);
    wait_ns(100.0);
    u_software.clear_errors(32'h1_FFFF);

    // realign under write completions outside the window
    partner_reset_request[0] = 1;
    wait (!partner_reset_request[0]);
    injecting = 1;
    fork
      while (injecting) begin
        if (injections[0].size() < 4) begin
          injections[0].push_back('{kind: INJECT_WRITE_COMPLETION, lane: 0, tag: 0, len_m1: 0, status: 0});
        end
        @(posedge core_clk);
      end
      begin
        u_software.write(REG_LINK_ENABLE, 32'h1);
        u_software.wait_state(0, 1, 1, 5000.0);
        wait_ns(300.0);
        injecting = 0;
      end
    join
    wait_ns(200.0);
    u_software.error_status(status);
    if (!status[4]) fail("write completions outside the window on link 0 not counted after the cut header");
    if (status[13]) fail("read completion cut after its header on link 0 reached the top");
    if (status[8]) fail("link 0 reported a receive error after realigning from a cut read header");
    u_software.clear_errors(32'h1_FFFF);

    // transmit reset while a write waits for its fourth beat; the rest of it must not be sent
    note("transmit reset on link 0 while a write waits for a beat");
    hold_at_beat = 3;
    push(0, 4, 7);
    take_serials(1, serials);
    wait_seen(serials[0], 3000.0);
    take_down_by_transmit(0, 10);
    wait_ns(200.0);
    hold_at_beat = -1;
    wait_ns(300.0);
    recover(0);
    settle_and_check(1);
    u_software.clear_poison_marks();
    u_software.clear_errors(32'h1_FFFF);
    u_software.enable_links(4'b1110);
    random_traffic = 1;
    wait_ns(1000.0);
    settle_and_check(0);

    // A lane that runs ahead of the other lanes of its link fills its elastic buffer. Completions
    // outside the window keep every word position busy, because idle words are not stored.
    note($sformatf("lane 1 of link 1 at %0.0f ppm against the other lanes", OVERRUN_PPM));
    base_lead = 0.0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_delay_ns[1][l] - lane_delay_ns[1][1] > base_lead) base_lead = lane_delay_ns[1][l] - lane_delay_ns[1][1];
    end
    link_down_start(1);
    drift_start = $realtime;
    lane_ppm[1][1] = OVERRUN_PPM;
    injecting = 1;
    fork
      while (injecting) begin
        if (injections[1].size() < 4) begin
          injections[1].push_back('{kind: INJECT_WRITE_COMPLETION, lane: 0, tag: 0, len_m1: 0, status: 0});
        end
        @(posedge core_clk);
      end
      begin
        do begin
          u_software.link_state(1, state, up, usable);
          if ($realtime - drift_start > 20000.0) fail("link 1 stayed up with lane 1 running ahead");
        end while (state != 2);
        injecting = 0;
      end
    join
    lead = base_lead + ($realtime - drift_start) * OVERRUN_PPM * 1.0e-6;
    lane_ppm[1][1] = 0.0;
    link_down_end(1);
    note($sformatf("link 1 down with lane 1 %0.1f ns ahead, %0.1f ns of it from the lane delays", lead, base_lead));
    if (lead > OVERRUN_LEAD_LIMIT_NS) begin
      fail($sformatf("link 1 stayed up until lane 1 was %0.1f ns ahead, limit %0.1f ns", lead, OVERRUN_LEAD_LIMIT_NS));
    end
    u_software.error_status(status);
    if (!status[9]) fail($sformatf("alignment lost on link 1 not reported (ERROR_STATUS %h)", status));
    u_software.abort_link(1);
    u_software.clear_errors(32'h1_FFFF);
    check_idle(4'hF);
  endtask

  // wrap: two links at 255 tags with a held flag, a drained link after its first lap with a flag
  // right behind, and a completion that frees a run of 254 (R2, R8, R12)
  task automatic run_wrap();
    int unsigned serials [$];
    int unsigned flag;
    int unsigned first;
    real waited;
    real single;
    real run;
    bit on_link [LINKS];
    int next;
    int first_tag;

    // move R three to seven tags into the first octet, so that a fence on the youngest tag of a full
    // link shares R's octet and lies behind it
    // A pair need not split over both links, because the link choice reads costs one cycle old, so
    // pairs are sent until both links have three tags.
    bring_up(4'b0011);
    latency(-1, 20.0, 300.0, 20.0, 60.0);
    for (int pair = 0; pair < 6 && (tagged_headers[0] < 3 || tagged_headers[1] < 3); pair++) begin
      push(0, 200, 0);
      push(0, 201, 0);
      take_serials(2, serials);
      foreach (serials[i]) wait_performed(serials[i], 3000.0);
    end
    note($sformatf("warm-up left %0d and %0d tags on links 0 and 1", tagged_headers[0], tagged_headers[1]));
    if (tagged_headers[0] < 3 || tagged_headers[0] > 7 || tagged_headers[1] < 3 || tagged_headers[1] > 7) begin
      fail($sformatf("warm-up left %0d and %0d tags on links 0 and 1", tagged_headers[0], tagged_headers[1]));
    end

    // fill links 0 and 1, the flag's stream taking the youngest tags of both
    hold_completions[0] = 1;
    hold_completions[1] = 1;
    for (int i = 0; i < 494; i++) push(0, 6 + i % 58, 0);
    for (int i = 0; i < 16; i++) push(0, 5, 0);
    push(1, 5, 0);
    take_serials(511, serials);
    flag = serials[510];
    while (!(tags_outstanding[0] == 255 && tags_outstanding[1] == 255)) begin
      @(posedge core_clk);
      if (failed) return;
    end
    note("255 tags in flight on links 0 and 1");
    on_link = '{default: 0};
    for (int i = 494; i < 510; i++) begin
      if (requests[serials[i]].seen_link >= 0) on_link[requests[serials[i]].seen_link] = 1;
    end
    if (!on_link[0] || !on_link[1]) fail("the flag's stream does not hold the youngest tags of both links");

    // link 0 completes and keeps issuing new writes while link 1 still holds the flag
    traffic(100, 0, 0, 0, 0, 0, 0, 100, 100);
    random_traffic = 1;
    hold_completions[0] = 0;
    for (int i = 494; i < 510; i++) begin
      if (requests[serials[i]].seen_link == 0) wait_performed(serials[i], 10000.0);
    end
    wait_ns(300.0);
    if (is_seen(flag)) fail("flag left while its writes on link 1 were outstanding");

    // link 1 completes; the flag follows within one lap
    hold_completions[1] = 0;
    wait_seen(flag, 10000.0);
    waited = requests[flag].seen_ns - dependency_done_ns(flag);
    note($sformatf("held flag released %0.1f ns after its last write completed", waited));
    if (waited > 1500.0) fail($sformatf("held flag waited %0.1f ns after its writes completed", waited));
    settle_and_check(0);

    // link 0 alone, drained after its first lap
    u_software.disable_link(1);
    u_software.abort_link(1);
    if (tagged_headers[0] < 256) fail("link 0 has not completed a lap");
    latency(0, 5.0, 30.0, 20.0, 60.0);
    for (int round = 0; round < 16; round++) begin
      push(0, 30 + round, round % 8);
      push(1, 30 + round, 0);
      take_serials(2, serials);
      wait_performed(serials[1], 3000.0);
      settle();
    end
    note("write and flag pairs on a drained link done");

    // release after one tag
    latency(0, 20.0, 20.0, 20.0, 60.0);
    hold_completions[0] = 1;
    push(0, 9, 0);
    push(1, 9, 0);
    take_serials(2, serials);
    wait_seen(serials[0], 3000.0);
    wait_ns(100.0);
    hold_completions[0] = 0;
    wait_seen(serials[1], 3000.0);
    single = requests[serials[1]].seen_ns - requests[serials[0]].performed_ns;

    // release after a run of 254
    hold_completions[0] = 1;
    for (int i = 0; i < 253; i++) push(0, 20 + i % 64, 0);
    push(0, 9, 0);
    push(1, 9, 0);
    take_serials(255, serials);
    while (!(tags_outstanding[0] == 254 && completions_pending[0] == 254)) begin
      @(posedge core_clk);
      if (failed) return;
    end
    first = serials[0];
    hold_tag[0] = requests[first].tag;
    hold_tag_valid[0] = 1;
    latency(0, 20.0, 100.0, 20.0, 60.0);
    hold_completions[0] = 0;
    while (completions_pending[0] > 1) @(posedge core_clk);
    wait_ns(300.0);
    if (is_seen(serials[254])) fail("flag left before the oldest tag of its fence completed");
    latency(0, 20.0, 20.0, 20.0, 60.0);
    hold_tag_valid[0] = 0;
    wait_seen(serials[254], 3000.0);
    run = requests[serials[254]].seen_ns - requests[first].performed_ns;
    note($sformatf("release %0.1f ns after a single tag, %0.1f ns after a run of 254", single, run));
    if (run > single + RELEASE_SLACK_NS) fail($sformatf("release after a run of 254 took %0.1f ns", run));
    settle();

    // link 1 alone, its next tag moved to octet 17 or 18
    u_software.disable_link(0);
    u_software.abort_link(0);
    u_software.enable_links(4'b0010);
    latency(1, 20.0, 20.0, 20.0, 60.0);
    next = tagged_headers[1] % 256;
    if (next < 136 || next > 150) begin
      for (int i = 0; i < (392 - next) % 256; i++) push(0, 300 + i % 50, 0);
      take_serials((392 - next) % 256, serials);
      foreach (serials[i]) wait_performed(serials[i], 5000.0);
    end
    first_tag = tagged_headers[1] % 256;

    // writes up to tag 170 with tags first_tag and 163 held; when first_tag completes, R crosses
    // octets 18 and 19 while octet 20 still lacks tag 163, and the flag must keep waiting for it
    held_tags[1][first_tag] = 1;
    held_tags[1][163] = 1;
    for (int tag = first_tag; tag <= 170; tag++) push(0, (tag == 163 || tag == 170) ? 402 : 403 + tag % 20, 0);
    push(1, 402, 0);
    take_serials(172 - first_tag, serials);
    flag = serials[171 - first_tag];
    wait_seen(serials[170 - first_tag], 5000.0);
    while (completions_pending[1] != 2) begin
      @(posedge core_clk);
      if (failed) return;
    end
    wait_ns(200.0);
    if (requests[serials[163 - first_tag]].tag != 163) fail("setup: the stream's write did not take tag 163");
    held_tags[1][first_tag] = 0;
    wait_performed(serials[0], 3000.0);
    wait_ns(300.0);
    if (is_seen(flag)) fail("flag left while tag 163 of its stream was outstanding");
    held_tags[1][163] = 0;
    wait_seen(flag, 3000.0);
    note("flag waited for a tag missing in the middle of a long run");
    settle_and_check(1);
  endtask

  // release_mix: releases inside writes on one link, a flag held only by the released-flag table,
  // releases during sustained writes, two flags of one stream, flags of two streams
  // (R11, R16, R17, R19, R20, R21)
  task automatic run_release_mix();
    real rate;
    real beats;
    int unsigned serials [$];
    int unsigned first_flag;
    int unsigned second_flag;
    real single;
    real delay;
    real start;
    real first_seen;
    real last_seen;
    real expected;
    real link_free [LINKS];
    string links;

    // release headers between the beats of writes on the same link
    bring_up(4'b0001);
    latency(-1, 20.0, 150.0, 20.0, 60.0);
    traffic(100, 150, 20, 0, 7, 0, 3, 0, 64);
    random_traffic = 1;
    start = $realtime;
    while (headers_inside_write[0] < 10 && $realtime - start < 3000.0) @(posedge core_clk);
    note($sformatf("%0d release headers inside writes on link 0", headers_inside_write[0]));
    if (headers_inside_write[0] == 0) fail("no release header stood between the beats of a write");
    settle();

    // flag behind a flag, no backlog
    latency(0, 30.0, 30.0, 20.0, 60.0);
    push(1, 71, 0);
    push(1, 71, 0);
    take_serials(2, serials);
    wait_seen(serials[1], 3000.0);
    single = requests[serials[1]].seen_ns - requests[serials[0]].performed_ns;

    // the released-flag entry is freed by its own completion, not by the retire pointer
    hold_completions[0] = 1;
    push(0, 60, 0);
    for (int i = 0; i < 198; i++) push(0, 100 + i % 64, 0);
    push(1, 70, 0);
    push(1, 70, 0);
    take_serials(201, serials);
    first_flag = serials[199];
    second_flag = serials[200];
    wait_seen(first_flag, 3000.0);
    while (completions_pending[0] < 200) @(posedge core_clk);
    hold_tag[0] = requests[serials[0]].tag;
    hold_tag_valid[0] = 1;
    hold_completions[0] = 0;
    wait_seen(second_flag, 3000.0);
    delay = requests[second_flag].seen_ns - requests[first_flag].performed_ns;
    note($sformatf("second flag %0.1f ns after the first completed (%0.1f ns without backlog)", delay, single));
    if (is_performed(serials[0])) fail("oldest tag completed early; the case was not set up");
    if (delay > single + RELEASE_SLACK_NS) fail($sformatf("flag held by the released-flag table for %0.1f ns", delay));
    hold_tag_valid[0] = 0;
    settle();

    // releases during sustained posted writes on all links, one flag in 20 transfers; no release
    // may cost a fabric transfer
    u_software.enable_links(4'b1110);
    latency(-1, 80.0, 120.0, 80.0, 120.0);
    traffic(100, 296, 0, 7, 7, 0, 3, 0, 256);
    random_traffic = 1;
    measure(500, 3000, rate, beats);
    note($sformatf("%0.1f transfers per 1000 cycles with releases", rate));
    if (rate < RELEASE_MIX_FLOOR) fail($sformatf("releases cost fabric transfers: %0.1f per 1000 cycles", rate));
    settle();

    // two flags and a read of one stream behind one write
    for (int n = 0; n < LINKS; n++) begin
      flag_latency_extra_ns[n] = 400.0;
      hold_completions[n] = 1;
    end
    latency(-1, 30.0, 30.0, 20.0, 40.0);
    for (int s = 40; s < 42; s++) begin
      push(0, s, 1);
      push(1, s, 0);
      push(1, s, 0);
      push(2, s, 0);
    end
    take_serials(8, serials);
    for (int i = 0; i < 8; i += 4) wait_seen(serials[i], 3000.0);
    wait_ns(200.0);
    release_holds();
    for (int i = 0; i < 8; i++) begin
      if (i % 4 != 0) wait_seen(serials[i], 5000.0);
    end
    note("two flags of one stream kept their order");

    // flags of two streams do not wait for each other
    for (int n = 0; n < LINKS; n++) begin
      flag_latency_extra_ns[n] = 1000.0;
      hold_completions[n] = 1;
    end
    push(0, 80, 0);
    push(0, 81, 0);
    push(1, 80, 0);
    push(1, 81, 0);
    take_serials(4, serials);
    wait_seen(serials[0], 3000.0);
    wait_seen(serials[1], 3000.0);
    wait_ns(200.0);
    release_holds();
    wait_seen(serials[2], 3000.0);
    wait_seen(serials[3], 3000.0);
    first_flag = (requests[serials[2]].seen_ns <= requests[serials[3]].seen_ns) ? serials[2] : serials[3];
    second_flag = (first_flag == serials[2]) ? serials[3] : serials[2];
    if (is_performed(first_flag) && requests[first_flag].performed_ns < requests[second_flag].seen_ns) begin
      fail("flag of another stream waited for a flag completion");
    end
    for (int n = 0; n < LINKS; n++) flag_latency_extra_ns[n] = 0.0;
    settle();

    // A run of reads freed by one write completion. An older 8-beat write on link 0 is held, so that
    // link 0 keeps an incomplete tag and the reads' fence on link 0 lies outside [R, I).
    for (int n = 0; n < LINKS; n++) hold_completions[n] = 1;
    push(0, 300, 7);
    push(0, 90, 0);
    for (int i = 0; i < BURST_READS; i++) push(2, 90, 0);
    take_serials(BURST_READS + 2, serials);
    wait_seen(serials[0], 3000.0);
    wait_seen(serials[1], 3000.0);
    if (requests[serials[0]].seen_link != 0 || requests[serials[1]].seen_link == 0) begin
      fail("setup: the 8-beat write did not go to link 0 alone");
    end
    hold_tag[0] = requests[serials[0]].tag;
    hold_tag_valid[0] = 1;
    while (!requests.exists(serials[BURST_READS + 1])) @(posedge core_clk);
    wait_ns(200.0);
    if (is_seen(serials[2])) fail("setup: a read left before its write completed");
    release_holds();
    for (int i = 2; i < BURST_READS + 2; i++) wait_seen(serials[i], 3000.0);

    // Model the transmit pins: the reads leave the hold queue in their order, two in every three
    // core cycles, and each link sends one header per transmit cycle.
    first_seen = requests[serials[2]].seen_ns;
    last_seen = first_seen;
    expected = first_seen;
    link_free = '{default: 0.0};
    links = "";
    for (int i = 2; i < BURST_READS + 2; i++) begin
      int link;
      real due;
      link = requests[serials[i]].seen_link;
      due = first_seen + (((i - 2) / 2) * BURST_PAIR_CYCLES + (i - 2) % 2) * core_period_ns;
      if (due < link_free[link]) due = link_free[link];
      link_free[link] = due + TX_PERIOD_NS;
      if (due > expected) expected = due;
      if (requests[serials[i]].seen_ns > last_seen) last_seen = requests[serials[i]].seen_ns;
      links = {links, $sformatf("%0d", link)};
    end
    note($sformatf("%0d reads freed by one completion, on links %s", BURST_READS, links));
    note($sformatf("first read %0.1f ns after the completion, last %0.1f ns after the first, model %0.1f ns",
                   first_seen - requests[serials[1]].performed_ns, last_seen - first_seen, expected - first_seen));
    if (last_seen > expected + BURST_SLACK_NS) begin
      fail($sformatf("%0d freed reads took %0.1f ns to reach the links, %0.1f ns at two per %0d core cycles",
                     BURST_READS, last_seen - first_seen, expected - first_seen, BURST_PAIR_CYCLES));
    end
    hold_tag_valid[0] = 0;
    settle_and_check(0);
    check_idle(4'hF);
  endtask

  // reads: reads of 1 to 4 beats on all links, then 4-beat reads for the read bandwidth against the
  // assumed far end of 100 ns (R13)
  task automatic run_reads();
    real rate;
    real beats;
    int unsigned serials [$];
    int unsigned one [$];
    int unsigned picked [$];
    bring_up(4'hF);

    // with links 0, 2 and 3 loaded by held writes, every read goes to link 1 while it has credit
    for (int n = 0; n < LINKS; n++) hold_completions[n] = (n != 1);
    for (int n = 0; n < LINKS; n++) push(0, 300 + n, 7);
    take_serials(LINKS, serials);
    foreach (serials[i]) wait_seen(serials[i], 3000.0);
    if (requests[serials[1]].seen_link != 1) fail("setup: the second of four writes did not go to link 1");
    wait_performed(serials[1], 3000.0);
    wait_ns(100.0);
    for (int i = 0; i < 64; i++) begin
      while (reads_outstanding >= 7) @(posedge core_clk);
      push(2, 320 + i % 32, 0);
      take_serials(1, one);
      picked.push_back(one[0]);
      wait_seen(one[0], 3000.0);
      if (requests[one[0]].seen_link != 1) begin
        fail($sformatf("%s went to link %0d, not to the least-loaded link 1", describe(one[0]),
                       requests[one[0]].seen_link));
      end
    end
    foreach (picked[i]) wait_answered(picked[i], 3000.0);
    note("64 reads went to the least-loaded link");
    release_holds();
    settle();
    for (int n = 0; n < LINKS; n++) begin
      real latest;
      latest = 0.0;
      for (int l = 0; l < LANES; l++) if (lane_delay_ns[n][l] > latest) latest = lane_delay_ns[n][l];
      read_latency_min_ns[n] = 100.0 - latest;
      read_latency_max_ns[n] = 100.0 - latest;
    end
    traffic(100, 20, 500, 0, 7, 0, 3, 0, 64);
    reads_outstanding_max = 64;
    random_traffic = 1;
    wait_ns(2000.0);
    note($sformatf("%0d reads answered", reads_answered));

    traffic(100, 0, 1000, 0, 0, 3, 3, 0, 64);
    reads_outstanding_max = 200;
    measure(500, 4000, rate, beats);
    $display("FIGURE read_beats_per_kcycle %0.1f", beats);
    note($sformatf("%0.1f read beats per 1000 cycles with 4-beat reads", beats));
    if (beats < READ_BEAT_FLOOR) fail($sformatf("read bandwidth %0.1f beats per 1000 cycles", beats));
    settle_and_check(0);
    check_idle(4'hF);
  endtask

  // registers: map and reset values, read-only and unlisted addresses, counters, write one to clear,
  // enable and abort rules, writes during an abort, register reset in mid handshake, no access
  // completing during core reset (R4)
  task automatic run_registers();
    logic [31:0] data;
    int unsigned flags [$];
    int poisoned;
    logic [31:0] count0;
    int unsigned serials [$];
    int load [LINKS];
    int outstanding;
    int low;
    int high;
    int dropped;
    int state;
    bit up;
    bit usable;
    wait_resets_done();

    // reset values, unlisted and read-only addresses
    check_reset_values();
    u_software.write(16'h001C, 32'hFFFF_FFFF);
    u_software.write(16'h0005, 32'hF);
    u_software.expect_read(16'h001C, 32'h0, 32'hFFFF_FFFF, "unlisted 0x001C");
    u_software.expect_read(16'h0005, 32'h0, 32'hFFFF_FFFF, "unaligned 0x0005");
    u_software.expect_read(16'h0006, 32'h0, 32'hFFFF_FFFF, "unaligned 0x0006");
    u_software.expect_read(16'h0060, 32'h0, 32'hFFFF_FFFF, "unlisted 0x0060");
    u_software.expect_read(16'h8000, 32'h0, 32'hFFFF_FFFF, "unlisted 0x8000");
    u_software.expect_read(16'hFFFC, 32'h0, 32'hFFFF_FFFF, "unlisted 0xFFFC");
    u_software.expect_read(REG_LINK_ENABLE, 32'h0, 32'hFFFF_FFFF, "LINK_ENABLE after unaligned write");
    u_software.write(REG_ID, 32'h0);
    u_software.write(REG_LINK_STATE, 32'hFFFF_FFFF);
    u_software.write(REG_HOLD_COUNT, 32'hFF);
    u_software.write(u_software.link_count(2), 32'h1234);
    u_software.write(u_software.link_ptrs(1), 32'h12_3456);
    u_software.expect_read(REG_ID, 32'h504F_4231, 32'hFFFF_FFFF, "ID after write");
    u_software.expect_read(REG_LINK_STATE, 32'h0, 32'hFFFF_FFFF, "LINK_STATE after write");
    u_software.expect_read(u_software.link_count(2), 32'h0, 32'hFFFF_FFFF, "LINK_COUNT_2 after write");
    u_software.expect_read(u_software.link_ptrs(1), 32'h0, 32'hFFFF_FFFF, "LINK_PTRS_1 after write");

    // enables
    partner_reset_request[0] = 1;
    partner_reset_request[2] = 1;
    wait (!partner_reset_request[0] && !partner_reset_request[2]);
    u_software.write(REG_LINK_ENABLE, 32'hFFFF_FFF5);
    u_software.expect_read(REG_LINK_ENABLE, 32'h5, 32'hFFFF_FFFF, "LINK_ENABLE after write");
    u_software.wait_state(0, 1, 1, 5000.0);
    u_software.wait_state(2, 1, 1, 5000.0);
    u_software.expect_read(REG_LINK_STATE, 32'h0D0D, 32'hFFFF_FFFF, "LINK_STATE with links 0 and 2");
    u_software.enable_links(4'hF);
    u_software.expect_read(REG_LINK_STATE, 32'hDDDD, 32'hFFFF_FFFF, "LINK_STATE with all links");
    u_software.expect_read(REG_LINK_ENABLE, 32'hF, 32'hFFFF_FFFF, "LINK_ENABLE with all links");

    // abort of an active link is ignored
    u_software.write(REG_LINK_ABORT, 32'h1);
    u_software.expect_read(REG_LINK_STATE, 32'hDDDD, 32'hFFFF_FFFF, "LINK_STATE after abort of active link");
    u_software.expect_read(REG_ERROR_STATUS, 32'h0, 32'hF, "ERROR_STATUS after abort of active link");

    // loads, pointers and hold count while completions are held
    for (int n = 0; n < LINKS; n++) hold_completions[n] = 1;
    for (int i = 0; i < 12; i++) push(0, i, i % 8);
    for (int i = 0; i < 4; i++) push(1, i, 0);
    take_serials(16, serials);
    for (int i = 0; i < 12; i++) wait_seen(serials[i], 3000.0);
    do begin
      @(posedge core_clk);
      outstanding = 0;
      for (int n = 0; n < LINKS; n++) outstanding += completions_pending[n];
    end while (outstanding < 12);
    wait_ns(200.0);
    load = '{default: 0};
    for (int i = 0; i < 12; i++) load[requests[serials[i]].seen_link] += requests[serials[i]].len_m1 + 1;
    for (int n = 0; n < LINKS; n++) begin
      u_software.expect_read(u_software.link_load(n), 32'(load[n]), 32'hFFF, $sformatf("LINK_LOAD_%0d held", n));
      u_software.read(u_software.link_ptrs(n), data);
      if (data[15:8] != data[23:16] || 8'(data[15:8] - data[7:0]) != 8'(tags_outstanding[n])) begin
        fail($sformatf("LINK_PTRS_%0d = %h with %0d tags held", n, data, tags_outstanding[n]));
      end
    end
    u_software.expect_read(REG_HOLD_COUNT, 32'h4, 32'hFF, "HOLD_COUNT with four flags held");
    release_holds();
    settle();

    // counters after the completions
    for (int n = 0; n < LINKS; n++) begin
      u_software.read(u_software.link_ptrs(n), data);
      if (data[7:0] != 8'(tagged_headers[n]) || data[15:8] != data[7:0] || data[23:16] != data[7:0]) begin
        fail($sformatf("LINK_PTRS_%0d = %h after %0d tags", n, data, tagged_headers[n]));
      end
      u_software.expect_read(u_software.link_count(n), 32'(completions_sent[n]), 32'hFFFF_FFFF,
                             $sformatf("LINK_COUNT_%0d", n));
      u_software.read(u_software.link_latency(n), data);
      if (completions_sent[n] > 0 && (data[15:0] == 0 || data[15:0] > data[31:16] || data[31:16] > 2000)) begin
        fail($sformatf("LINK_LATENCY_%0d = %h", n, data));
      end
    end
    check_idle(4'hF);
    check_latency();

    // write one to clear
    send(3, 5, 0);
    wait_ns(300.0);
    u_software.expect_read(REG_ERROR_STATUS, 32'h1000, 32'h1_FFFF, "ERROR_STATUS after reserved kind");
    u_software.write(REG_ERROR_STATUS, 32'h0);
    u_software.expect_read(REG_ERROR_STATUS, 32'h1000, 32'h1_FFFF, "ERROR_STATUS after writing 0");
    u_software.write(REG_ERROR_STATUS, 32'h1000);
    u_software.expect_read(REG_ERROR_STATUS, 32'h0, 32'h1_FFFF, "ERROR_STATUS after clear");
    u_software.write(REG_POISON, 32'h3FF);
    u_software.expect_read(REG_POISON, 32'h0, 32'h3FF, "POISON after write");

    // hardware clears the enable of a link that goes down
    take_down_by_lane(3, 2, 8);
    u_software.expect_read(REG_LINK_ENABLE, 32'h7, 32'hF, "LINK_ENABLE after link 3 went down");
    recover(3);

    // writes during an abort are ignored for the aborting link and for POISON; the abort is kept
    // running by error responses that cannot leave while fab_rsp_ready is low
    note("abort held open by error responses");
    for (int n = 0; n < LINKS; n++) hold_completions[n] = 1;
    for (int i = 0; i < 40; i++) push(0, i, 0);
    for (int i = 0; i < 32; i++) push(2, 100 + i, 0);
    take_serials(72, serials);
    foreach (serials[i]) wait_seen(serials[i], 5000.0);
    response_ready_percent = 0;
    u_software.read(REG_LINK_ENABLE, data);
    u_software.disable_link(0);
    u_software.write(REG_LINK_ABORT, 32'h1);
    u_software.write(REG_POISON, 32'h0);
    u_software.write(REG_LINK_ENABLE, data | 32'h1);
    u_software.write(REG_LINK_ABORT, 32'h1);
    u_software.write(REG_POISON, 32'h0);
    u_software.link_state(0, state, up, usable);
    if (state != 3) fail($sformatf("link 0 in state %0d while its error responses wait", state));
    response_ready_percent = 100;
    u_software.wait_state(0, 0, 0, 5000.0);
    link_abort(0);
    u_software.expect_read(REG_LINK_ENABLE, 32'hE, 32'hF, "LINK_ENABLE after enabling an aborting link");
    u_software.expect_read(REG_ERROR_STATUS, 32'h1, 32'hF, "ERROR_STATUS after the abort");
    u_software.clear_errors(32'h1);

    // a flag of a stream that the abort poisoned is dropped
    poisoned = -1;
    for (int i = 0; i < 40; i++) if (requests[serials[i]].seen_link == 0) poisoned = requests[serials[i]].stream;
    if (poisoned < 0) fail("no write went to link 0");
    push(1, poisoned, 0);
    take_serials(1, flags);
    wait_ns(400.0);
    if (is_seen(flags[0])) fail("flag of a stream poisoned by the abort delivered");
    u_software.error_status(data);
    if (!data[16]) fail("ERROR_STATUS[16] clear after a poisoned flag");
    u_software.clear_errors(32'h1_0000);
    for (int n = 1; n < LINKS; n++) hold_completions[n] = 0;
    settle();
    resolve(low, high, dropped);
    u_software.check_poison(low, high);
    note($sformatf("abort poisoned %0d to %0d streams", low, high));
    u_software.clear_poison_marks();
    u_software.enable_links(4'b0001);

    // one write asking to abort two down links aborts the lower one
    u_software.read(REG_LINK_ENABLE, data);
    link_down_start(2);
    link_down_start(3);
    u_software.write(REG_LINK_ENABLE, data & 32'h3);
    u_software.wait_down(2);
    u_software.wait_down(3);
    u_software.write(REG_LINK_ABORT, 32'hC);
    u_software.wait_state(2, 0, 0, 5000.0);
    link_abort(2);
    u_software.link_state(3, state, up, usable);
    if (state != 2) fail($sformatf("link 3 in state %0d after an abort request for links 2 and 3", state));
    u_software.abort_link(3);
    u_software.clear_errors(32'hF);
    u_software.enable_links(4'b1100);

    // register reset alone, in the middle of accesses; core registers stay intact
    u_software.read(u_software.link_count(0), count0);
    u_software.reset_mid_access(0, REG_ID, 32'h0, 1, 4, REG_LINK_ENABLE, data);
    if (data[3:0] != 4'hF) fail($sformatf("LINK_ENABLE reads %h after register reset", data));
    u_software.reset_mid_access(1, REG_LINK_ENABLE, 32'hF, 3, 6, REG_ID, data);
    if (data != 32'h504F_4231) fail($sformatf("ID reads %h after register reset", data));
    u_software.reset_mid_access(0, REG_LINK_STATE, 32'h0, 6, 4, u_software.link_count(0), data);
    if (data != count0) fail($sformatf("LINK_COUNT_0 reads %h after register reset, was %h", data, count0));
    u_software.expect_read(REG_LINK_STATE, 32'hDDDD, 32'hFFFF_FFFF, "LINK_STATE after register resets");

    // back-to-back accesses under traffic
    latency(-1, 20.0, 120.0, 20.0, 60.0);
    traffic(60, 100, 50, 0, 7, 0, 3, 0, 64);
    random_traffic = 1;
    for (int i = 0; i < 16; i++) u_software.expect_read(REG_ID, 32'h504F_4231, 32'hFFFF_FFFF, "ID under traffic");
    settle_and_check(1);

    // no access completes during core reset, and every register returns to its reset value
    note("core reset with an access in flight");
    fork
      core_reset_now(200);
      begin
        wait (core_in_reset);
        wait_ns(60.0);
        u_software.expect_read(REG_ID, 32'h504F_4231, 32'hFFFF_FFFF, "ID read across core reset");
        if (core_in_reset) fail("register read finished during core reset");
      end
    join
    check_reset_values();
  endtask

  // link partners: own ppm per link, lane skew up to 6 ns
  function automatic void configure_links();
    real offsets [LINKS];
    offsets[0] = 300.0;
    offsets[1] = -300.0;
    offsets[2] = random_real(-250.0, -50.0);
    offsets[3] = random_real(50.0, 250.0);
    for (int n = 0; n < LINKS; n++) begin
      link_ppm[n] = offsets[n];
      tx_phase_ns[n] = random_real(0.0, 1.9);
      for (int l = 0; l < LANES; l++) lane_delay_ns[n][l] = random_real(0.0, 6.0);
    end
    lane_delay_ns[0][0] = 0.0;
    lane_delay_ns[0][3] = 6.0;
  endfunction

  initial begin
    string name;
    int unsigned seed;
    bit minimum;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    test_name = name;
    seed = 32'h811C_9DC5;
    for (int i = 0; i < name.len(); i++) seed = (seed ^ 32'(name[i])) * 32'h0100_0193;
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed);
    configure_links();

    // power-up resets, at their minimum length in reset_min
    minimum = (name == "reset_min");
    core_reset_request = minimum ? 15 : 24;
    reg_reset_request = minimum ? 3 : 6;
    for (int n = 0; n < LINKS; n++) begin
      tx_reset_request[n] = minimum ? 7 : 10;
      for (int l = 0; l < LANES; l++) rx_reset_request[n][l] = minimum ? 7 : 10;
    end
    if (core_alone_first(name)) begin
      core_reset_request = 15;
      reg_reset_request = 0;
      reg_ack_checked = 0;
    end
    watchdog_ns = 200000.0;
    note($sformatf("seed %0d, core period %0.3f ns", seed, core_period_ns));
    config_ready = 1;

    case (name)
      "read_overflow": run_read_overflow();
      "workload": run_workload();
      "ordering": run_ordering();
      "short_writes": run_short_writes();
      "reset_each": run_reset_each();
      "reset_min": run_reset_min();
      "link_abort": run_link_abort();
      "errors": run_errors();
      "wrap": run_wrap();
      "release_mix": run_release_mix();
      "reads": run_reads();
      "registers": run_registers();
      default: run_listed(name);
    endcase

    if (!failed) begin
      note($sformatf("%0d requests, %0d transfers, %0d response beats, %0d register accesses",
                     accepted_requests, accepted_transfers, response_beats, u_software.accesses));
      $display("BENCH PASS");
    end
    $finish;
  end

  // read_overflow: read completions that find the read-completion buffer of link 0 with too little
  // room for them while the response port is stalled, unrequested and with the rtag of a waiting
  // read, and the reads around them (R3)
  localparam int OVERFLOW_RTAG = 210;
  localparam int OVERFLOW_STREAM = 320;
  localparam real OVERFLOW_SETTLE_NS = 150.0;

  int overflow_stream = 0;
  int unsigned overflow_reads [$];

  task automatic overflow_read(input int len_m1, output int unsigned serial);
    int unsigned one [$];
    push(2, OVERFLOW_STREAM + overflow_stream % 64, len_m1);
    overflow_stream++;
    take_serials(1, one);
    serial = one[0];
    overflow_reads.push_back(serial);
  endtask

  // Stall the response port and offer one-beat reads until one waits in the bridge for read credit.
  // Every credit is then held by a beat in the partition's buffer, which is full.
  task automatic plug_read_buffer(output int unsigned waiting);
    int unsigned serial;
    response_ready_percent = 0;
    response_beats_allowed = 0;
    for (int i = 0; i < 32; i++) begin
      overflow_read(0, serial);
      while (!requests.exists(serial)) @(posedge core_clk);
      wait_ns(OVERFLOW_SETTLE_NS);
      if (!is_seen(serial)) begin
        waiting = serial;
        return;
      end
    end
    fail("32 one-beat reads left on link 0 with the response port stalled");
  endtask

  // Let the fabric take as many beats as the full buffer is to have room, while the partner holds
  // the completions of the reads that this frees. A one-beat read behind them must still wait, which
  // shows that exactly that many credits came back. Then send a read completion that does not fit,
  // and let the held completions fill the room again. The waiting read is the next case's.
  task automatic overflow_case(input int room, input int dropped_beats, input bit waiting_rtag,
                               inout int unsigned waiting);
    int unsigned serial;
    int unsigned released [$];
    int unsigned next_waiting;
    int rtag;
    logic [31:0] status;
    int state;
    bit up;
    bit usable;
    real start;
    string source;
    if (waiting_rtag) source = "with the rtag of a waiting read";
    else source = "unrequested";
    note($sformatf("%0d-beat read completion %s, %0d beats free in the read buffer", dropped_beats, source, room));
    next_waiting = waiting;
    if (room > 0) begin
      released.push_back(waiting);
      if (waiting_rtag) begin
        overflow_read(room - 2, serial);
        released.push_back(serial);
      end else begin
        for (int i = 1; i < room; i++) begin
          overflow_read(0, serial);
          released.push_back(serial);
        end
      end
      overflow_read(0, next_waiting);
    end

    // free the room
    hold_completions[0] = 1;
    response_beats_allowed = room;
    start = $realtime;
    foreach (released[i]) begin
      while (!is_seen(released[i]) && $realtime - start < 2000.0) @(posedge core_clk);
      if (!is_seen(released[i])) begin
        fail($sformatf("%s still waits for read credit after the fabric took %0d of %0d beats", describe(released[i]),
                       room - response_beats_allowed, room));
      end
    end
    wait_ns(OVERFLOW_SETTLE_NS);
    if (response_beats_allowed != 0) fail($sformatf("fabric took %0d of %0d beats", room - response_beats_allowed, room));
    if (is_seen(waiting) != (room > 0) || is_seen(next_waiting)) begin
      fail($sformatf("setup: reads left link 0 for other than %0d read credits", room));
    end

    // the read completion that does not fit
    rtag = waiting_rtag ? requests[serial].rtag : OVERFLOW_RTAG;
    u_software.clear_errors(32'h1_FFFF);
    injections[0].push_back('{kind: INJECT_READ_COMPLETION, lane: 0, tag: rtag, len_m1: dropped_beats - 1, status: 0});
    wait (injections[0].size() == 0);
    wait_ns(50.0);
    wait (read_flits_sending[0] == 0);
    wait_ns(OVERFLOW_SETTLE_NS);
    u_software.error_status(status);
    if (!status[8]) fail($sformatf("read completion that did not fit not reported (ERROR_STATUS %h)", status));
    u_software.link_state(0, state, up, usable);
    if (state != 1 || !usable) fail("link 0 left service after a read completion that did not fit");
    u_software.clear_errors(32'h1_FFFF);

    // the held completions fill the room
    hold_completions[0] = 0;
    while (completions_pending[0] != 0) @(posedge core_clk);
    wait_ns(OVERFLOW_SETTLE_NS);
    u_software.error_status(status);
    if (status[8]) begin
      fail($sformatf("link 0 reported an error for read completions that fit the room left (ERROR_STATUS %h)", status));
    end
    if (is_seen(next_waiting)) fail("setup: the read after the held completions left link 0");
    waiting = next_waiting;
  endtask

  task automatic run_read_overflow();
    int unsigned waiting;
    int unsigned serial;
    logic [31:0] status;
    bring_up(4'b0001);
    latency(0, 20.0, 40.0, 20.0, 40.0);
    rtag_busy[OVERFLOW_RTAG] = 1;
    overflow_reads.delete();
    plug_read_buffer(waiting);
    note($sformatf("read buffer of link 0 full after %0d one-beat reads", overflow_reads.size() - 1));

    overflow_case(0, 1, 0, waiting);
    overflow_case(1, 2, 0, waiting);
    overflow_case(2, 3, 0, waiting);
    overflow_case(3, 4, 0, waiting);
    overflow_case(3, 4, 1, waiting);
    overflow_case(2, 4, 1, waiting);

    // open the response port
    note("response port open");
    response_ready_percent = 100;
    for (int i = 0; i < 40 && !is_answered(overflow_reads[overflow_reads.size() - 1]); i++) wait_ns(50.0);
    u_software.error_status(status);
    if (status[13]) begin
      fail($sformatf("beats of a read completion that did not fit reached the top (ERROR_STATUS %h)", status));
    end
    foreach (overflow_reads[i]) wait_answered(overflow_reads[i], 3000.0);
    note($sformatf("%0d reads around the dropped ones answered intact", overflow_reads.size()));

    // reads of 1 to 4 beats after the drops
    overflow_reads.delete();
    for (int i = 0; i < 8; i++) overflow_read(i % 4, serial);
    foreach (overflow_reads[i]) wait_answered(overflow_reads[i], 3000.0);
    note("reads of 1 to 4 beats after the drops answered");
    settle_and_check(0);
    check_idle(4'b0001);
  endtask

  // Runs on the register port after a core reset alone, stale fence fields and status registers

  // an access must finish within this many reg_clk cycles, and a port left busy by its power-up state
  // must be idle this many cycles after core reset
  localparam int REG_ACK_LIMIT = 40;
  localparam int REG_IDLE_LIMIT = 8;

  // laps that link 1 publishes while the deep read of stale_fences waits, so that a lap count of one
  // or two bits would alias
  localparam int FENCE_LAPS = 4;

  // HOLD_COUNT with one read waiting for credits and a flag behind it
  localparam int CREDITS_PER_LINK = 8;

  // Flag or read held behind one write while one-beat writes of other streams are offered in every
  // cycle. A link with its 16 transmit rows full sends one such write per three transmit cycles
  // (6 ns), and the fabric offers more than four links take, so the rows fill soon after the links
  // come up.
  localparam int HELD_STREAM = 100;
  localparam int HELD_FILL_CYCLES = 400;
  localparam int HELD_RATE_CYCLES = 400;
  localparam real HELD_WRITE_NS = 6.0;
  localparam real HELD_LATENCY_NS = 60.0;

  // The held request must reach its partner within HELD_BOUND_CYCLES of its write's completion while
  // the writes go on. The completion's way in to the partition port and the header's transmit
  // crossing take about 40 core cycles together (as in LINK_LATENCY), the release at most 7, and the
  // 16 rows of one-beat writes ahead of the header 96 ns (82 cycles), about 130 cycles in all. A
  // request still held at the bound is left waiting while the writes go on to HELD_FLOOD_CYCLES, so
  // that the report shows whether only the end of the writes lets it leave.
  localparam int HELD_BOUND_CYCLES = 200;
  localparam int HELD_FLOOD_CYCLES = 3000;

  bit held_flooding = 0;

  // LINK_LATENCY reads, with each completion this much later than the one before
  localparam int LATENCY_READS = 40;
  localparam real LATENCY_STEP_NS = 1.2;

  // Lane resets requested 8 to 12 ns after a LINK_STATE read starts, and first markers due 76 to 80 ns
  // after the LINK_ENABLE write starts, change sts_up in the core cycle that the read samples. The
  // offsets step by one lane cycle from round to round, because a lane reset only acts at a lane edge.
  localparam int STATE_ROUNDS = 3;
  localparam real STATE_FALL_FIRST_NS = 8.0;
  localparam real STATE_RISE_FIRST_NS = 76.0;

  function automatic bit core_alone_first(string name);
    string first;
    first = name;
    for (int i = 0; i < name.len(); i++) begin
      if (name[i] == ",") begin
        first = name.substr(0, i - 1);
        break;
      end
    end
    return first == "reset_core_alone";
  endfunction

  // run a comma-separated list of the runs below, a core reset between two of them
  task automatic run_listed(input string name);
    string names [$];
    int start;
    start = 0;
    for (int i = 0; i <= name.len(); i++) begin
      if (i == name.len() || name[i] == ",") begin
        names.push_back(name.substr(start, i - 1));
        start = i + 1;
      end
    end
    foreach (names[i]) begin
      int unsigned seed;
      if (failed) return;
      if (i > 0) begin
        core_reset_now(24);
        wait_resets_done();
      end
      test_name = names[i];
      seed = 32'h811C_9DC5;
      for (int c = 0; c < names[i].len(); c++) seed = (seed ^ 32'(names[i][c])) * 32'h0100_0193;
      random_seed(seed);
      case (names[i])
        "reset_core_alone": run_reset_core_alone();
        "stale_fences": run_stale_fences();
        "hold_count": run_hold_count();
        "held_behind_writes": run_held_behind_writes();
        "latency_max": run_latency_max();
        "state_reads": run_state_reads();
        "read_overflow": run_read_overflow();
        default: fail($sformatf("unknown test %s", names[i]));
      endcase
    end
  endtask

  // reset_core_alone: core reset alone for 16 cycles with reg_rst low, from the power-up state that the
  // run's plusargs give (all ones, or random with a seed), then ID at once and after fab_req_ready
  // rises, and the writable registers at their reset values (interface Resets, R1)
  task automatic run_reset_core_alone();
    int waited;
    if (reg_ack_checked) begin
      note("core reset alone in mid-run");
      core_reset_now(16);
    end else begin
      note("core reset alone from the power-up state, reg_rst low");
      wait (!core_in_reset);
    end
    @(posedge reg_clk);

    // the port must come out idle, since reg_req is low
    waited = 0;
    while (reg_ack) begin
      @(posedge reg_clk);
      waited++;
      if (waited > REG_IDLE_LIMIT) begin
        fail($sformatf("reg_ack high %0d reg_clk cycles after core reset with reg_req low", waited));
        return;
      end
    end
    reg_ack_checked = 1;

    // accesses work at once, and again once the fence sweep is over
    u_software.ack_wait_limit = REG_ACK_LIMIT;
    u_software.expect_read(REG_ID, 32'h504F_4231, 32'hFFFF_FFFF, "ID right after core reset");
    if (failed) return;
    note("ID read right after core reset");
    wait (last_ready_delay > 0 || failed);
    u_software.expect_read(REG_ID, 32'h504F_4231, 32'hFFFF_FFFF, "ID after fab_req_ready rose");

    // no register may have changed without an access
    u_software.expect_read(REG_LINK_ENABLE, 32'h0, 32'hFFFF_FFFF, "LINK_ENABLE after core reset alone");
    u_software.expect_read(REG_LINK_ABORT, 32'h0, 32'hFFFF_FFFF, "LINK_ABORT after core reset alone");
    u_software.expect_read(REG_LINK_STATE, 32'h0, 32'hFFFF_FFFF, "LINK_STATE after core reset alone");
    u_software.expect_read(REG_ERROR_STATUS, 32'h0, 32'hFFFF_FFFF, "ERROR_STATUS after core reset alone");
    u_software.expect_read(REG_POISON, 32'h0, 32'hFFFF_FFFF, "POISON after core reset alone");
    u_software.expect_read(REG_HOLD_COUNT, 32'h0, 32'hFFFF_FFFF, "HOLD_COUNT after core reset alone");
    if (failed) return;
    note($sformatf("registers at reset values, fab_req_ready rose %0d cycles after core reset", last_ready_delay));

    // the port keeps working with links up
    bring_up(4'b0001);
    u_software.expect_read(REG_LINK_STATE, 32'hD, 32'hFFFF_FFFF, "LINK_STATE with link 0 up");
    u_software.ack_wait_limit = 3000;
  endtask

  // time at which a held request was freed: the latest completion of an earlier write or flag of its
  // own stream, or -1 while one is outstanding
  function automatic real freed_ns(int unsigned serial);
    int stream;
    stream = requests[serial].stream;
    if (pending_writes[stream].size() > 0 && pending_writes[stream][0] < serial) return -1.0;
    if (pending_flags[stream].size() > 0 && pending_flags[stream][0] < serial) return -1.0;
    return dependency_done_ns(serial);
  endfunction

  // Held requests leave in order, each within the release bound of the later of its own freeing
  // completion and the freeing of every request ahead of it.
  task automatic check_released(input int unsigned held [$], input real bound_ns, input string part);
    real ahead;
    ahead = 0.0;
    foreach (held[i]) begin
      real freed;
      real start;
      start = $realtime;
      forever begin
        freed = freed_ns(held[i]);
        if (freed >= 0.0 && ahead >= 0.0 && freed < ahead) freed = ahead;
        if (is_seen(held[i])) break;
        if (freed >= 0.0 && ahead >= 0.0 && $realtime > freed + bound_ns) begin
          fail($sformatf("%s: %s still held %0.1f ns after its last dependency completed, bound %0.1f ns",
                         part, describe(held[i]), $realtime - freed, bound_ns));
          return;
        end
        if ($realtime - start > 5000.0) begin
          fail($sformatf("%s: no completion freed %s within 5000 ns", part, describe(held[i])));
          return;
        end
        @(posedge core_clk);
        if (failed) return;
      end
      if (requests[held[i]].seen_ns > freed + bound_ns) begin
        fail($sformatf("%s: %s released %0.1f ns after its last dependency completed, bound %0.1f ns", part,
                       describe(held[i]), requests[held[i]].seen_ns - freed, bound_ns));
        return;
      end
      note($sformatf("%s: %s released %0.1f ns after its last dependency", part, describe(held[i]),
                     requests[held[i]].seen_ns - freed));
      ahead = freed;
    end
  endtask

  // one-beat writes, not kept, until the partner of a link has completed every tag it holds
  task automatic wait_link_drained(input int link, input int left, input real timeout_ns);
    real start;
    start = $realtime;
    @(posedge core_clk);
    while (!(fabric_idle && directed_queue.size() == 0 && tags_outstanding[link] <= left && completions_pending[link] <= left)) begin
      @(posedge core_clk);
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("link %0d still holds %0d tags", link, tags_outstanding[link]));
        return;
      end
    end
  endtask

  // W1 of stream s on link 0, withheld; flag F of s; read R1 of an unused stream; read R2 of s; six-beat
  // write W2 of stream t on link 1 with the given tag, paused by the fabric after three beats
  task automatic held_behind_paused_write(input int first_stream, input int tag, input real bound_ns,
                                          input string part);
    int unsigned serials [$];
    int unsigned held [$];
    hold_completions[0] = 1;
    push(0, first_stream, 0);
    take_serials(1, serials);
    wait_seen(serials[0], 3000.0);
    if (requests[serials[0]].seen_link != 0) fail($sformatf("setup: %s not on link 0", describe(serials[0])));
    push(1, first_stream, 0);
    push(2, first_stream + 1, 0);
    push(2, first_stream, 0);
    hold_at_beat = 3;
    push(0, first_stream + 2, 5);
    take_serials(4, held);
    wait_seen(held[3], 3000.0);
    while (open_write_flits[1] < 6) @(posedge core_clk);
    if (requests[held[3]].seen_link != 1 || requests[held[3]].tag != tag) begin
      fail($sformatf("setup: %s on link %0d with tag %0d, wanted link 1 tag %0d", describe(held[3]),
                     requests[held[3]].seen_link, requests[held[3]].tag, tag));
    end
    wait_ns(200.0);
    for (int i = 0; i < 3; i++) begin
      if (is_seen(held[i])) fail($sformatf("setup: %s left before its write completed", describe(held[i])));
    end
    note($sformatf("%s: W2 paused on link 1 with tag %0d, releasing W1", part, tag));
    hold_completions[0] = 0;
    held.pop_back();
    check_released(held, bound_ns, part);
    hold_at_beat = -1;
    settle();
  endtask

  // stale_fences: a held read must not wait for a write of another stream accepted after it, with a
  // fence field left at 0 by the sweep, a field a lap old, and a request that waits deeper than the
  // next register while its link publishes many laps; and a read of the new lap behind the last
  // entry that a lap change marked as passed must still wait for its write (ordering rules 2 and 3,
  // tag rules 6 to 8, R11)
  task automatic run_stale_fences();
    int unsigned serials [$];
    int unsigned held [$];
    int part;
    real single;
    real bound;
    int tag;
    longint unsigned base;
    longint unsigned link0_base;
    int remaining;
    if (!$value$plusargs("fence_part=%d", part)) part = 0;

    // release latency of a flag freed by one completion on link 0
    bring_up(4'b0011);
    single = 0.0;
    for (int i = 0; i < 2; i++) begin
      hold_completions[0] = 1;
      push(0, 480 + i, 0);
      push(1, 480 + i, 0);
      take_serials(2, held);
      wait_seen(held[0], 3000.0);
      if (requests[held[0]].seen_link != 0) fail("setup: calibration write not on link 0");
      wait_ns(200.0);
      hold_completions[0] = 0;
      wait_seen(held[1], 3000.0);
      if (requests[held[1]].seen_ns - dependency_done_ns(held[1]) > single) begin
        single = requests[held[1]].seen_ns - dependency_done_ns(held[1]);
      end
    end
    bound = single + RELEASE_SLACK_NS;
    note($sformatf("single release %0.1f ns after its completion, bound %0.1f ns", single, bound));
    settle();

    // fence fields of link 1 left at 0 by the sweep, with link 1's next tag 0
    core_reset_now(16);
    bring_up(4'b0011);
    if (part == 0 || part == 1) held_behind_paused_write(200, 0, bound, "sweep field");

    // a fence field of link 1 a lap old: the stream's write on link 1, then 255 more tags there
    if (part == 0 || part == 2) begin
      u_software.disable_link(0);
      u_software.abort_link(0);
      push(0, 210, 0);
      take_serials(1, serials);
      wait_seen(serials[0], 3000.0);
      tag = requests[serials[0]].tag;
      for (int i = 0; i < 255; i++) send(0, 300 + i % 64, 0);
      wait_link_drained(1, 0, 10000.0);
      if (last_tag[1] != (tag + 255) % 256) fail($sformatf("setup: link 1 at tag %0d, wanted %0d", last_tag[1], (tag + 255) % 256));
      u_software.enable_links(4'b0001);
      held_behind_paused_write(210, tag, bound, "field a lap old");
    end

    // a read deeper than the next register while link 1 publishes FENCE_LAPS laps; link 0 stays
    // blocked by a withheld write and runs out of tags, so that the last writes go to link 1 alone
    if (part == 0 || part == 3) begin
      hold_completions[0] = 1;
      push(0, 220, 0);
      take_serials(1, serials);
      wait_seen(serials[0], 3000.0);
      hold_tag[0] = requests[serials[0]].tag;
      hold_tag_valid[0] = 1;
      hold_completions[0] = 0;
      link0_base = tagged_headers[0];
      push(0, 221, 0);
      take_serials(1, serials);
      wait_performed(serials[0], 3000.0);
      if (requests[serials[0]].seen_link != 1) fail("setup: the deep read's write not on link 1");
      tag = requests[serials[0]].tag;
      base = tagged_headers[1];
      push(1, 220, 0);
      push(2, 222, 0);
      push(2, 221, 0);
      take_serials(3, held);
      while (!requests.exists(held[2])) @(posedge core_clk);
      note($sformatf("deep read held behind a flag, its fence on link 1 at tag %0d", tag));
      while (tagged_headers[0] - link0_base < 254) begin
        for (int i = 0; i < 32; i++) send(0, 300 + i, 0);
        do @(posedge core_clk); while (!(fabric_idle && directed_queue.size() == 0));
        if (tagged_headers[1] - base > longint'(256 * FENCE_LAPS - 64)) begin
          fail("setup: link 0 kept taking writes");
          return;
        end
      end
      wait_link_drained(1, 0, 10000.0);
      remaining = 256 * FENCE_LAPS - 1 - int'(tagged_headers[1] - base);
      for (int i = 0; i < remaining; i++) send(0, 300 + i % 64, 0);
      wait_link_drained(1, 0, 20000.0);
      note($sformatf("link 1 published %0d tags since the deep read's write", tagged_headers[1] - base));
      hold_at_beat = 3;
      push(0, 223, 5);
      take_serials(1, serials);
      wait_seen(serials[0], 3000.0);
      while (open_write_flits[1] < 6) @(posedge core_clk);
      if (requests[serials[0]].seen_link != 1 || requests[serials[0]].tag != tag) begin
        fail($sformatf("setup: %s on link %0d with tag %0d, wanted link 1 tag %0d", describe(serials[0]),
                       requests[serials[0]].seen_link, requests[serials[0]].tag, tag));
      end
      wait_ns(200.0);
      note($sformatf("deep field: W2 paused on link 1 with tag %0d, releasing W1", tag));
      hold_tag_valid[0] = 0;
      check_released(held, bound, "deep field");
      hold_at_beat = -1;
      settle_and_check(0);
    end

    // The last passed entry of a lap leaves, and the entry behind it is of the new lap. After core reset,
    // read E1 of stream 231 is held by its write W1 on link 1 while link 0 publishes two laps, so that E1
    // is the one queued entry of lap 0 on link 0 that the hold queue marks as passed when link 0's I
    // enters lap 0 again. Read N of stream 232 then waits behind E1 for its write W2 on link 0, withheld,
    // in the new lap. When W1 completes, E1 leaves and N becomes the head in the cycle in which the
    // stale count of lap 0 still holds E1; N must go on waiting for W2 (tag rule 8, ordering rule 2).
    if (part == 0 || part == 4) begin
      int unsigned w2;
      core_reset_now(16);
      bring_up(4'b0011);
      link0_base = tagged_headers[0];
      hold_completions[0] = 1;
      push(0, 230, 0);
      take_serials(1, serials);
      wait_seen(serials[0], 3000.0);
      if (requests[serials[0]].seen_link != 0) fail("setup: the first write after core reset not on link 0");
      push(0, 231, 0);
      take_serials(1, serials);
      wait_seen(serials[0], 3000.0);
      if (requests[serials[0]].seen_link != 1) fail("setup: E1's write W1 not on link 1");
      hold_tag[1] = requests[serials[0]].tag;
      hold_tag_valid[1] = 1;
      hold_completions[0] = 0;
      push(2, 231, 0);
      take_serials(1, held);
      while (!requests.exists(held[0])) @(posedge core_clk);

      // link 1 takes writes until W1's tag stops its R, then link 0 alone goes on into its third lap
      while (tagged_headers[0] - link0_base < 520) begin
        for (int i = 0; i < 32; i++) send(0, 300 + i, 0);
        do @(posedge core_clk); while (!(fabric_idle && directed_queue.size() == 0));
        if (failed) return;
      end
      wait_link_drained(0, 0, 10000.0);
      if (tagged_headers[0] - link0_base >= 768) begin
        fail($sformatf("setup: link 0 published %0d tags, past its third lap", tagged_headers[0] - link0_base));
      end
      if (is_seen(held[0])) fail("setup: E1 left before W1 completed");

      hold_completions[0] = 1;
      push(0, 232, 0);
      take_serials(1, serials);
      wait_seen(serials[0], 3000.0);
      if (requests[serials[0]].seen_link != 0) fail("setup: N's write W2 not on link 0");
      w2 = serials[0];
      push(2, 232, 0);
      take_serials(1, serials);
      held.push_back(serials[0]);
      serials[0] = w2;
      while (!requests.exists(held[1])) @(posedge core_clk);
      wait_ns(200.0);
      note($sformatf("lap change: link 0 published %0d tags since E1 was queued, W2 has tag %0d, releasing W1",
                     tagged_headers[0] - link0_base - 1, requests[serials[0]].tag));
      hold_tag_valid[1] = 0;
      wait_seen(held[0], 3000.0);
      wait_ns(300.0);
      if (is_seen(held[1])) fail("N left behind the last passed entry of the lap while W2 was outstanding");
      hold_completions[0] = 0;
      wait_seen(held[1], 3000.0);
      note($sformatf("lap change: N released %0.1f ns after W2 completed, %0.1f ns after E1",
                     requests[held[1]].seen_ns - requests[serials[0]].performed_ns,
                     requests[held[1]].seen_ns - requests[held[0]].seen_ns));
      settle_and_check(0);
    end
  endtask

  // hold_count: HOLD_COUNT counts a read waiting for read credits, with reads of 1 to 4 beats on one
  // link and on two, every completion withheld (register map)
  task automatic run_hold_count();
    int unsigned serials [$];
    int stream;
    logic [31:0] count;
    bring_up(4'b0001);
    latency(-1, 20.0, 40.0, 20.0, 40.0);
    stream = 100;
    for (int links = 1; links <= 2; links++) begin
      if (links == 2) u_software.enable_links(4'b0010);
      for (int beats = 1; beats <= 4; beats++) begin
        int leaving;
        leaving = links * (CREDITS_PER_LINK / beats);
        for (int n = 0; n < links; n++) hold_completions[n] = 1;
        for (int i = 0; i <= leaving; i++) push(2, stream + i, beats - 1);
        push(1, stream + leaving + 1, 0);
        stream += leaving + 2;
        take_serials(leaving + 2, serials);
        for (int i = 0; i < leaving; i++) wait_seen(serials[i], 3000.0);
        while (!(fabric_idle && requests.exists(serials[leaving + 1]))) @(posedge core_clk);
        wait_ns(100.0);
        if (is_seen(serials[leaving])) fail($sformatf("setup: read %0d of %0d beats left without credits", leaving + 1, beats));
        u_software.read(REG_HOLD_COUNT, count);
        note($sformatf("%0d links, %0d-beat reads: %0d left, HOLD_COUNT %0d", links, beats, leaving, count[7:0]));
        if (count[7:0] != 8'd2) begin
          fail($sformatf("HOLD_COUNT reads %0d with a %0d-beat read waiting for credits on %0d links and a flag behind it, expected 2",
                         count[7:0], beats, links));
        end
        release_holds();
        foreach (serials[i]) begin
          if (i <= leaving) wait_answered(serials[i], 3000.0);
          else wait_performed(serials[i], 3000.0);
        end
      end
    end
    settle_and_check(0);
    check_idle(4'b0011);
  endtask

  // held_behind_writes: after core reset, one-beat writes of streams 0 to 63, offered in every cycle from
  // the time the links come up, keep the transmit rows of link 0 and then of all four links full. Write
  // W of stream 100 and then a flag or a one-beat read of that stream go in between two of them, and the
  // held request must reach its partner within the bound of W's completion while the writes go on
  // (ordering rules 1 and 2, release and fabric write for one link in one cycle, R11)
  task automatic held_behind_flood(input logic [3:0] mask, input int kind, input string part);
    int unsigned serials [$];
    int unsigned written;
    int unsigned held;
    longint unsigned base [LINKS];
    longint unsigned taken;
    int sent;
    int least;
    real done;
    real waited;
    real stopped;

    // offer the writes as the links come up
    // The streams take turns in order, so that even and odd alternate and the fence banks never hold
    // the fabric lane; only the transmit rows can then hold it.
    bring_up(mask);
    held_flooding = 1;
    fork
      begin
        int stream;
        stream = 0;
        while (held_flooding) begin
          while (directed_queue.size() < 4) begin
            send(0, stream, 0);
            stream = (stream + 1) % 64;
          end
          @(posedge core_clk);
        end
      end
    join_none
    wait_cycles(HELD_FILL_CYCLES);

    // check that every usable link sends at its full rate and the fabric is held back
    base = tagged_headers;
    taken = accepted_transfers;
    wait_cycles(HELD_RATE_CYCLES);
    for (int n = 0; n < LINKS; n++) begin
      real share;
      if (!mask[n]) continue;
      share = real'(tagged_headers[n] - base[n]) * HELD_WRITE_NS / (real'(HELD_RATE_CYCLES) * core_period_ns);
      if (share < 0.95) begin
        fail($sformatf("setup: link %0d sent one-beat writes at %0.1f%% of its rate", n, 100.0 * share));
        return;
      end
    end
    taken = accepted_transfers - taken;
    if (taken > HELD_RATE_CYCLES * 95 / 100) begin
      fail($sformatf("setup: the fabric placed %0d writes in %0d cycles, rows not full", taken, HELD_RATE_CYCLES));
      return;
    end
    note($sformatf("%s: links %b send one-beat writes at full rate, the fabric placed %0d in %0d cycles", part, mask,
                   taken, HELD_RATE_CYCLES));

    // W, then the held request, between two of the writes
    push(0, HELD_STREAM, 0);
    push(kind, HELD_STREAM, 0);
    take_serials(2, serials);
    written = serials[0];
    held = serials[1];
    wait_performed(written, 3000.0);
    if (failed) return;
    done = requests[written].performed_ns;
    base = tagged_headers;

    // wait for the held request while the writes go on
    while (!is_seen(held) && $realtime - done < real'(HELD_FLOOD_CYCLES) * core_period_ns) begin
      @(posedge core_clk);
      if (failed) return;
    end
    waited = (is_seen(held) ? requests[held].seen_ns : $realtime) - done;
    sent = 0;
    least = -1;
    for (int n = 0; n < LINKS; n++) begin
      int count;
      if (!mask[n]) continue;
      count = int'(tagged_headers[n] - base[n]);
      if (kind == 1 && requests[held].seen_link == n) count--;
      sent += count;
      if (least < 0 || count < least) least = count;
    end

    // stop the writes and see how long the request still waits
    if (!is_seen(held)) begin
      held_flooding = 0;
      directed_queue.delete();
      stopped = $realtime;
      while (!is_seen(held) && $realtime - stopped < 5000.0) @(posedge core_clk);
      if (failed) return;
      fail($sformatf("%s: %s still held %0.0f core cycles after %s completed, while %0d writes of other streams left on links %b (bound %0d cycles); %s",
                     part, describe(held), waited / core_period_ns, describe(written), sent, mask, HELD_BOUND_CYCLES,
                     is_seen(held) ? $sformatf("it left %0.0f cycles after the fabric stopped offering writes",
                                               (requests[held].seen_ns - stopped) / core_period_ns)
                                   : "it did not leave within 5000 ns after the fabric stopped offering writes"));
      return;
    end
    if (waited > real'(HELD_BOUND_CYCLES) * core_period_ns) begin
      fail($sformatf("%s: %s left %0.0f core cycles after %s completed, bound %0d cycles, while %0d writes of other streams left on links %b",
                     part, describe(held), waited / core_period_ns, describe(written), HELD_BOUND_CYCLES, sent, mask));
      return;
    end
    if (real'(least) < waited / (2.0 * HELD_WRITE_NS)) begin
      fail($sformatf("%s: a usable link sent only %0d writes in the %0.0f core cycles that %s waited, the writes did not go on",
                     part, least, waited / core_period_ns, describe(held)));
      return;
    end
    note($sformatf("%s: %s left on link %0d %0.0f core cycles after %s completed, while %0d writes of other streams left",
                   part, describe(held), requests[held].seen_link, waited / core_period_ns, describe(written), sent));

    // drain
    held_flooding = 0;
    directed_queue.delete();
    if (kind == 2) wait_answered(held, 3000.0);
    settle_and_check(0);
    check_idle(mask);
  endtask

  task automatic run_held_behind_writes();
    int part;
    bit first;
    string links;
    string held;
    if (!$value$plusargs("held_part=%d", part)) part = 0;
    latency(-1, HELD_LATENCY_NS, HELD_LATENCY_NS, HELD_LATENCY_NS, HELD_LATENCY_NS);
    first = 1;
    for (int c = 1; c <= 4; c++) begin
      if (part != 0 && part != c) continue;
      if (!first) core_reset_now(16);
      first = 0;
      links = (c <= 2) ? "one link" : "four links";
      held = (c % 2 == 1) ? "flag" : "read";
      held_behind_flood(c <= 2 ? 4'b0001 : 4'b1111, c % 2 == 1 ? 1 : 2, {links, ", ", held});
      if (failed) return;
    end
    latency(-1, 80.0, 120.0, 80.0, 120.0);
  endtask

  // latency_max: LINK_LATENCY_0 read back to back while one-beat writes complete, each a little later
  // than the one before; the maximum must never read below the last (register map)
  task automatic run_latency_max();
    logic [31:0] data;
    logic [31:0] previous;
    int changed;
    bit ramping;
    longint unsigned headers;
    bring_up(4'b0001);
    latency(0, 100.0, 100.0, 80.0, 120.0);
    traffic(100, 0, 0, 0, 0, 0, 0, 0, 64);
    random_traffic = 1;
    ramping = 1;
    previous = '0;
    changed = 0;
    fork
      begin
        headers = tagged_headers[0];
        while (ramping) begin
          @(posedge core_clk);
          if (tagged_headers[0] != headers) begin
            headers = tagged_headers[0];
            write_latency_min_ns[0] += LATENCY_STEP_NS;
            write_latency_max_ns[0] = write_latency_min_ns[0];
          end
        end
      end
      begin
        wait_ns(300.0);
        for (int i = 0; i < LATENCY_READS && !failed; i++) begin
          u_software.read(u_software.link_latency(0), data);
          if (data[31:16] < data[15:0]) fail($sformatf("LINK_LATENCY_0 = %h in read %0d, maximum below the last", data, i));
          if (data != previous) changed++;
          previous = data;
        end
        ramping = 0;
      end
    join
    note($sformatf("%0d reads of LINK_LATENCY_0, %0d of them changed, last %h", LATENCY_READS, changed, data));
    if (changed < LATENCY_READS / 2) fail($sformatf("only %0d of %0d LINK_LATENCY_0 reads changed", changed, LATENCY_READS));
    random_traffic = 0;
    latency(0, 80.0, 120.0, 80.0, 120.0);
    settle_and_check(0);
  endtask

  // start time of the next access to the given register
  // Only the reader of state_reads drives the register port while it runs, and it takes writes from a
  // queue between its reads.
  task automatic next_access(input logic [15:0] address, output real start);
    real previous;
    previous = u_software.access_start_ns;
    do @(posedge core_clk);
    while (u_software.access_start_ns == previous || u_software.access_address != address);
    start = u_software.access_start_ns;
  endtask

  // latest LINK_STATE read of state_reads
  logic [31:0] last_state;

  task automatic wait_state_word(input logic [31:0] value, input logic [31:0] mask, input string what);
    real start;
    start = $realtime;
    while ((last_state & mask) != value) begin
      @(posedge core_clk);
      if ($realtime - start > 5000.0) begin
        fail($sformatf("LINK_STATE = %h, not %s within 5000 ns", last_state, what));
        return;
      end
    end
  endtask

  // state_reads: LINK_STATE read back to back while lane resets take the four links down and a
  // LINK_ENABLE write brings them back; in every read a link is usable exactly when it is ACTIVE with
  // sts_up high (register map, link states). Each round meets one read with the four sts_up falls and
  // the read after the enable write with the four rises, at offsets that move by one lane cycle from
  // round to round.
  task automatic run_state_reads();
    bit reading;
    int reads;
    logic [47:0] writes [$];
    bring_up(4'hF);
    last_state = 32'hDDDD;
    reading = 1;
    reads = 0;
    fork
      while (reading) begin
        logic [31:0] data;
        if (writes.size() > 0) begin
          u_software.write(writes[0][47:32], writes[0][31:0]);
          void'(writes.pop_front());
          continue;
        end
        u_software.read(REG_LINK_STATE, data);
        for (int n = 0; n < LINKS; n++) begin
          logic [3:0] field;
          field = data[4*n +: 4];
          if (field[3] != (field[1:0] == 2'd1 && field[2])) begin
            fail($sformatf("LINK_STATE = %h: link %0d in state %0d with sts_up %0d reads usable %0d", data, n,
                           field[1:0], field[2], field[3]));
          end
        end
        last_state = data;
        reads++;
      end
      begin
        for (int round = 0; round < STATE_ROUNDS && !failed; round++) begin
          real start;

          // lane resets into one read
          next_access(REG_LINK_STATE, start);
          for (int n = 0; n < LINKS; n++) begin
            real offset;
            offset = STATE_FALL_FIRST_NS + 2.0 * ((n + round) % STATE_ROUNDS);
            if (start + offset > $realtime) wait_ns(start + offset - $realtime);
            link_down_start(n);
            rx_reset_request[n][(n + round) % LANES] = 8;
          end
          for (int n = 0; n < LINKS; n++) begin
            wait_state_word(32'(2) << (4 * n), 32'(3) << (4 * n), "DOWN after a lane reset");
            link_down_end(n);
          end
          note($sformatf("round %0d: links down", round));

          // abort the links, repeating an abort that met another one running
          for (int tries = 0; last_state[15:0] != 16'h0000; tries++) begin
            if (tries == 4) fail($sformatf("LINK_STATE = %h after four rounds of aborts", last_state));
            for (int n = 0; n < LINKS; n++) begin
              if (last_state[4*n +: 2] == 2'd2) writes.push_back({REG_LINK_ABORT, 32'(1) << n});
            end
            while (writes.size() > 0) @(posedge core_clk);
            next_access(REG_LINK_STATE, start);
            while (u_software.access_start_ns == start) @(posedge core_clk);
          end
          for (int n = 0; n < LINKS; n++) begin
            link_abort(n);
            partner_reset_request[n] = 1;
            marker_due_ns[n] = 0.0;
          end

          // markers every 32 ns until the enable write starts, then held back to meet the read after it
          writes.push_back({REG_LINK_ENABLE, 32'hF});
          next_access(REG_LINK_ENABLE, start);
          for (int n = 0; n < LINKS; n++) begin
            marker_due_ns[n] = start + STATE_RISE_FIRST_NS + 2.0 * ((n + round) % STATE_ROUNDS);
          end
          wait_state_word(32'hDDDD, 32'hFFFF_FFFF, "usable after the enable write");
          marker_due_ns = '{default: -1.0};
          note($sformatf("round %0d: links up again, %0d LINK_STATE reads", round, reads));
        end
        reading = 0;
      end
    join
    u_software.clear_errors(32'h1_FFFF);
    check_idle(4'hF);
  endtask

endmodule
