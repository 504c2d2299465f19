// Ordering core unit test

`timescale 1ns/1ps

module order_tb;
  import pob_pkg::*;

  localparam int LINKS = NUM_LINKS;
  localparam int MAX_REQUESTS = 8192;
  localparam int STATE_QUEUED = 0;
  localparam int STATE_ACCEPTED = 1;
  localparam int STATE_ISSUED = 2;
  localparam int STATE_COMPLETED = 3;
  localparam int STATE_DROPPED = 4;
  localparam int STATE_ANSWERED = 5;
  localparam int STATE_REJECTED = 6;

  // clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.588 clk = !clk;

  // ports of the ordering core
  logic                   fab_req_valid;
  logic                   fab_req_ready;
  logic                   fab_req_last;
  logic [127:0]           fab_req_hdr;
  logic [255:0]           fab_req_data;
  logic [LINKS-1:0]       cpl_valid;
  logic [LINKS-1:0][7:0]  cpl_tag;
  logic [LINKS-1:0]       cpl_accepted;
  logic [LINKS-1:0][7:0]  cpl_accepted_tag;
  logic [LINKS-1:0]       cpl_error;
  logic [LINKS-1:0]       link_usable;
  logic [LINKS-1:0]       tx_credit_return;
  logic [LINKS-1:0]       read_credit_return;
  logic [LINKS-1:0]       read_entry_return;
  logic [LINKS-1:0]       load_return_valid;
  logic [LINKS-1:0][3:0]  load_return_beats;
  logic [LINKS-1:0]       abort_retire;
  logic [LINKS-1:0][7:0]  walk_tag;
  logic [LINKS-1:0]       walk_done;
  logic                   poison_set_valid;
  logic [8:0]             poison_set_stream;
  logic                   poison_clear;
  logic [9:0]             poison_count;
  logic [LINKS-1:0]       bus_hdr_link;
  logic [127:0]           bus_hdr;
  logic [LINKS-1:0]       bus_rel_link;
  logic [127:0]           bus_rel_hdr;
  logic [LINKS-1:0]       bus_data_link;
  logic [255:0]           bus_data;
  logic [LINKS-1:0]       track_valid;
  logic [LINKS-1:0][7:0]  track_tag;
  logic [LINKS-1:0][31:0] track_data;
  logic [LINKS-1:0]       read_alloc_valid;
  logic [7:0]             read_alloc_rtag;
  logic [2:0]             read_alloc_len_m1;
  logic                   err_rsp_valid;
  logic                   err_rsp_ready;
  logic [7:0]             err_rsp_tag;
  logic [LINKS-1:0][7:0]  retire_ptr;
  logic [LINKS-1:0][7:0]  issue_ptr;
  logic [LINKS-1:0][7:0]  alloc_ptr;
  logic [LINKS-1:0][11:0] load_beats;
  logic [7:0]             hold_count;
  logic                   request_error;
  logic                   fence_parity_error;
  logic                   poison_drop;

  pob_order u_dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .fab_req_valid(fab_req_valid),
    .fab_req_ready(fab_req_ready),
    .fab_req_last(fab_req_last),
    .fab_req_hdr(fab_req_hdr),
    .fab_req_data(fab_req_data),
    .cpl_valid(cpl_valid),
    .cpl_tag(cpl_tag),
    .cpl_accepted(cpl_accepted),
    .cpl_accepted_tag(cpl_accepted_tag),
    .cpl_error(cpl_error),
    .link_usable(link_usable),
    .tx_credit_return(tx_credit_return),
    .read_credit_return(read_credit_return),
    .read_entry_return(read_entry_return),
    .load_return_valid(load_return_valid),
    .load_return_beats(load_return_beats),
    .tracker_busy('0),
    .abort_retire(abort_retire),
    .walk_tag(walk_tag),
    .walk_done(walk_done),
    .walk_stall(),
    .poison_set_valid(poison_set_valid),
    .poison_set_stream(poison_set_stream),
    .poison_clear(poison_clear),
    .poison_count(poison_count),
    .bus_hdr_link(bus_hdr_link),
    .bus_hdr(bus_hdr),
    .bus_rel_link(bus_rel_link),
    .bus_rel_hdr(bus_rel_hdr),
    .bus_data_link(bus_data_link),
    .bus_data(bus_data),
    .track_valid(track_valid),
    .track_tag(track_tag),
    .track_data(track_data),
    .read_alloc_valid(read_alloc_valid),
    .read_alloc_rtag(read_alloc_rtag),
    .read_alloc_len_m1(read_alloc_len_m1),
    .err_rsp_valid(err_rsp_valid),
    .err_rsp_ready(err_rsp_ready),
    .err_rsp_tag(err_rsp_tag),
    .retire_ptr(retire_ptr),
    .issue_ptr(issue_ptr),
    .alloc_ptr(alloc_ptr),
    .load_beats(load_beats),
    .hold_count(hold_count),
    .request_error(request_error),
    .fence_parity_error(fence_parity_error),
    .poison_drop(poison_drop)
  );

  // test bookkeeping
  int errors = 0;
  int cycle = 0;
  string test_name;

  // requests, indexed by the id carried in the address
  int request_count;
  int req_kind [MAX_REQUESTS];
  int req_stream [MAX_REQUESTS];
  int req_len_m1 [MAX_REQUESTS];
  int req_rtag [MAX_REQUESTS];
  int req_value [MAX_REQUESTS];
  int req_state [MAX_REQUESTS];
  int req_link [MAX_REQUESTS];
  int req_tag [MAX_REQUESTS];
  int req_issue_cycle [MAX_REQUESTS];
  int req_done_cycle [MAX_REQUESTS];
  int held [$];
  int held_next;

  // fabric transfers waiting to be offered
  typedef struct {
    logic [127:0] hdr;
    logic         last;
    logic [255:0] data;
    int           id;
    bit           first;
  } transfer_t;

  transfer_t fabric [$];
  int offer_percent;
  int accepted_transfers;
  int errors_expected;
  int errors_seen;

  // stand-in for the links
  int  auto_complete [LINKS];
  int  complete_min;
  int  complete_max;
  int  credit_delay;
  int  next_tag [LINKS];
  int  tag_owner [LINKS][256];
  int  cpl_due [LINKS][256];
  int  open_id [LINKS];
  int  open_beat [LINKS];
  int  open_left [LINKS];
  int  credit_due [LINKS][$];
  int  load_due [LINKS][$];
  int  load_value [LINKS][$];
  int  read_credit_due [LINKS][$];
  int  read_entry_due [LINKS][$];
  int  pending_load [LINKS][256];
  int  shared_rows;
  int  waited_headers;
  int  fence_holds;
  bit  check_fences;
  int  fence_reference [512][LINKS];
  bit  fence_reference_valid [512];
  int  drops_seen;
  int  answers_seen;
  int  parity_seen;
  int  last_release_cycle;
  int  last_release_id;

  task automatic fail(input string message);
    errors++;
    $display("ERROR [%s] cycle %0d: %s", test_name, cycle, message);
  endtask

  function automatic logic [255:0] beat_data(input int id, input int beat);
    return {32'(id), 32'(beat), 32'hA5A5_0000 ^ 32'(id), 32'(beat * 7 + 1), 32'(id * 3), 32'hC3C3_C3C3, 32'(~id), 32'(beat)};
  endfunction

  // queue a request; returns its id
  function automatic int add_request(input int kind, input int stream, input int len_m1, input int value);
    int id;
    fab_hdr_t hdr;
    id = request_count;
    request_count++;
    req_kind[id] = kind;
    req_stream[id] = stream;
    req_len_m1[id] = len_m1;
    req_rtag[id] = value & 255;
    req_value[id] = value;
    req_state[id] = STATE_QUEUED;
    req_done_cycle[id] = -1;
    hdr = '0;
    hdr.kind = 2'(kind);
    hdr.len_m1 = 3'(len_m1);
    hdr.stream = 9'(stream);
    hdr.rtag = 8'(value);
    hdr.addr = 48'(id);
    hdr.value = 32'(value);
    if (kind == 0) begin
      for (int beat = 0; beat <= len_m1; beat++) begin
        fabric.push_back('{hdr: (beat == 0) ? hdr : 128'(0), last: beat == len_m1, data: beat_data(id, beat), id: id, first: beat == 0});
      end
    end else begin
      fabric.push_back('{hdr: hdr, last: 1'b1, data: beat_data(id, 0), id: id, first: 1'b1});
    end
    return id;
  endfunction

  // queue one raw transfer for the request-error cases
  function automatic int add_raw(input logic [127:0] hdr, input logic last, input bit first, input int kind);
    int id;
    id = request_count;
    request_count++;
    req_kind[id] = kind;
    req_state[id] = STATE_QUEUED;
    req_done_cycle[id] = -1;
    fabric.push_back('{hdr: hdr, last: last, data: beat_data(id, 0), id: id, first: first});
    return id;
  endfunction

  // check that a released request waits for every earlier write and flag of its stream
  task automatic check_order(input int id);
    for (int other = 0; other < id; other++) begin
      if (req_stream[other] == req_stream[id] && req_state[other] != STATE_REJECTED) begin
        if (req_kind[other] == 0 && req_state[other] != STATE_COMPLETED) begin
          fail($sformatf("request %0d of stream %0d left before write %0d completed", id, req_stream[id], other));
        end
        if (req_kind[other] == 1 && req_state[other] != STATE_COMPLETED && req_state[other] != STATE_DROPPED) begin
          fail($sformatf("request %0d of stream %0d left before flag %0d completed", id, req_stream[id], other));
        end
      end
    end
  endtask

  // check that held requests leave in arrival order
  task automatic check_held_order(input int id);
    if (held_next >= held.size() || held[held_next] != id) begin
      fail($sformatf("held request %0d left out of arrival order", id));
    end else begin
      held_next++;
    end
  endtask

  // take a write or flag tag on a link
  task automatic take_tag(input int link, input int tag, input int id);
    if (tag != next_tag[link]) begin
      fail($sformatf("link %0d published tag %0d, expected %0d", link, tag, next_tag[link]));
    end
    if (tag_owner[link][tag] >= 0) begin
      fail($sformatf("link %0d tag %0d issued while request %0d still holds it", link, tag, tag_owner[link][tag]));
    end
    if (8'(tag - retire_ptr[link]) == 8'hFF) begin
      fail($sformatf("link %0d tag %0d issued with 256 tags in flight", link, tag));
    end
    next_tag[link] = (tag + 1) % 256;
    tag_owner[link][tag] = id;
    req_link[id] = link;
    req_tag[id] = tag;
    req_issue_cycle[id] = cycle - 2;
    req_state[id] = STATE_ISSUED;
    if (auto_complete[link] != 0) begin
      cpl_due[link][tag] = cycle + $urandom_range(complete_max, complete_min);
    end
    if (!track_valid[link] || track_tag[link] != 8'(tag)) begin
      fail($sformatf("no tracker write for link %0d tag %0d", link, tag));
    end else begin
      if (track_data[link][8:0] != 9'(req_stream[id]) || track_data[link][13:12] != 2'(req_kind[id])) begin
        fail($sformatf("tracker word %h wrong for request %0d", track_data[link], id));
      end
      if (track_data[link][11:9] != ((req_kind[id] == 0) ? 3'(req_len_m1[id]) : 3'd0)) begin
        fail($sformatf("tracker length wrong for request %0d", id));
      end
      if (track_data[link][29:14] != u_dut.now - 16'd1 || track_data[link][30] || (^track_data[link]) != 1'b0) begin
        fail($sformatf("tracker time or parity wrong for request %0d", id));
      end
    end
    pending_load[link][tag] = (req_kind[id] == 0) ? req_len_m1[id] + 1 : 0;
  endtask

  function automatic int push_due(inout int due [$], input int when);
    int at;
    at = when;
    if (due.size() > 0 && due[$] > at) begin
      at = due[$];
    end
    due.push_back(at);
    return at;
  endfunction

  // The issue bus is on the stage 3 registers, a cycle ahead of the stage 4 tracker writes and tag
  // publication. Take the bus a cycle late so that each row is checked beside its own tracker write.
  logic [LINKS-1:0]       seen_hdr_link;
  logic [127:0]           seen_hdr;
  logic [LINKS-1:0]       seen_rel_link;
  logic [127:0]           seen_rel_hdr;
  logic [LINKS-1:0]       seen_data_link;
  logic [255:0]           seen_data;

  always @(posedge clk) begin
    seen_hdr_link <= rst ? '0 : bus_hdr_link;
    seen_hdr <= bus_hdr;
    seen_rel_link <= rst ? '0 : bus_rel_link;
    seen_rel_hdr <= bus_rel_hdr;
    seen_data_link <= rst ? '0 : bus_data_link;
    seen_data <= bus_data;
  end

  // stand-in for the slices, partitions and link partners
  always @(posedge clk) begin
    link_hdr_t hdr;
    int        id;
    int        row;
    int        start;
    int        unused;
    hold_entry_t entry;

    cycle <= cycle + 1;

    // fabric port
    if (!rst && fab_req_valid && fab_req_ready) begin
      transfer_t taken;
      taken = fabric.pop_front();
      accepted_transfers++;
      if (taken.first && req_state[taken.id] == STATE_QUEUED) begin
        req_state[taken.id] = STATE_ACCEPTED;
        if (req_kind[taken.id] == 1 || req_kind[taken.id] == 2) begin
          held.push_back(taken.id);
        end
      end
    end
    if (fabric.size() > 0 && $urandom_range(99, 0) < offer_percent) begin
      fab_req_valid <= 1'b1;
      fab_req_hdr <= fabric[0].hdr;
      fab_req_last <= fabric[0].last;
      fab_req_data <= fabric[0].data;
    end else begin
      fab_req_valid <= 1'b0;
      fab_req_hdr <= 'x;
      fab_req_data <= 'x;
      fab_req_last <= 1'bx;
    end

    if (!rst) begin
      if (request_error) begin
        errors_seen++;
      end
      if (fence_parity_error) begin
        parity_seen++;
      end
      if ((seen_rel_link & seen_hdr_link) != '0) begin
        fail("release and write header on one link");
      end
      if (u_dut.u_split.second_write && !u_dut.u_split.second_moves && (u_dut.u_split.best & u_dut.release_take) != '0) begin
        waited_headers++;
      end
      if (u_dut.fence_request && u_dut.fence_hold) begin
        fence_holds++;
      end

      // issue bus, one row per link
      for (int link = 0; link < LINKS; link++) begin
        row = int'(seen_hdr_link[link] || seen_rel_link[link] || seen_data_link[link]);
        if (row != 0) begin
          unused = push_due(credit_due[link], cycle + credit_delay + $urandom_range(3, 0));
        end
        if (seen_rel_link[link] && seen_data_link[link]) begin
          shared_rows++;
        end

        if (seen_hdr_link[link]) begin
          hdr = link_hdr_t'(seen_hdr);
          id = int'(hdr.addr);
          if (hdr.kind != KIND_WRITE || req_kind[id] != 0 || hdr.stream != 9'(req_stream[id]) || hdr.len_m1 != 3'(req_len_m1[id])) begin
            fail($sformatf("write header %h does not match request %0d", seen_hdr, id));
          end
          if (!seen_data_link[link]) begin
            fail("write header without its first beat");
          end
          if (open_left[link] != 0) begin
            fail($sformatf("write header on link %0d inside write %0d", link, open_id[link]));
          end
          if (seen_data != beat_data(id, 0)) begin
            fail($sformatf("first beat of write %0d corrupted", id));
          end
          take_tag(link, int'(hdr.link_tag), id);
          fence_reference[req_stream[id]][link] = int'(hdr.link_tag);
          fence_reference_valid[req_stream[id]] = 1'b1;
          open_id[link] = id;
          open_beat[link] = 1;
          open_left[link] = req_len_m1[id];
        end else if (seen_data_link[link]) begin
          if (open_left[link] == 0) begin
            fail($sformatf("data beat on link %0d with no open write", link));
          end else begin
            if (seen_data != beat_data(open_id[link], open_beat[link])) begin
              fail($sformatf("beat %0d of write %0d corrupted", open_beat[link], open_id[link]));
            end
            open_beat[link]++;
            open_left[link]--;
          end
        end

        if (seen_rel_link[link]) begin
          hdr = link_hdr_t'(seen_rel_hdr);
          id = int'(hdr.addr);
          check_held_order(id);
          check_order(id);
          last_release_cycle = cycle;
          last_release_id = id;
          if (hdr.stream != 9'(req_stream[id])) begin
            fail($sformatf("released header %h does not match request %0d", seen_rel_hdr, id));
          end
          if (req_kind[id] == 1) begin
            if (hdr.kind != KIND_FLAG || hdr.value != 32'(req_value[id]) || hdr.rtag != 8'd0 || hdr.len_m1 != 3'd0) begin
              fail($sformatf("released flag header %h wrong", seen_rel_hdr));
            end
            take_tag(link, int'(hdr.link_tag), id);
          end else begin
            if (hdr.kind != KIND_READ || hdr.rtag != 8'(req_rtag[id]) || hdr.len_m1 != 3'(req_len_m1[id])) begin
              fail($sformatf("released read header %h wrong", seen_rel_hdr));
            end
            if (read_alloc_valid != (4'b0001 << link) || read_alloc_rtag != 8'(req_rtag[id]) || read_alloc_len_m1 != 3'(req_len_m1[id])) begin
              fail($sformatf("read %0d has no matching outstanding-read entry", id));
            end
            if (track_valid[link]) begin
              fail("tracker written for a read");
            end
            req_link[id] = link;
            req_issue_cycle[id] = cycle - 2;
            req_state[id] = STATE_COMPLETED;
            start = cycle + complete_min + $urandom_range(complete_max - complete_min, 0);
            for (int beat = 0; beat <= req_len_m1[id]; beat++) begin
              unused = push_due(read_credit_due[link], start + beat);
            end
            unused = push_due(read_entry_due[link], start + req_len_m1[id]);
          end
        end else if (read_alloc_valid[link]) begin
          fail("outstanding-read entry without a released read");
        end
        if (track_valid[link] && !seen_hdr_link[link] && !(seen_rel_link[link] && seen_rel_hdr[1:0] == KIND_FLAG)) begin
          fail("tracker write without a published tag");
        end
      end

      // check each hold-queue entry against the fences of the writes already on the bus
      if (check_fences && u_dut.push_valid) begin
        entry = u_dut.push_entry;
        if (entry.fence_valid != fence_reference_valid[entry.stream]) begin
          fail($sformatf("fence valid of stream %0d is %0d", entry.stream, entry.fence_valid));
        end else if (entry.fence_valid) begin
          for (int link = 0; link < LINKS; link++) begin
            if (int'(entry.fence[link]) != fence_reference[entry.stream][link]) begin
              fail($sformatf("fence of stream %0d link %0d is %0d, expected %0d", entry.stream, link, entry.fence[link], fence_reference[entry.stream][link]));
            end
          end
        end
      end

      // poisoned heads
      if (poison_drop) begin
        drops_seen++;
      end
      if (u_dut.u_release.drop_flag || u_dut.u_release.answer_read) begin
        id = int'(u_dut.head_entry.addr);
        check_held_order(id);
        if (u_dut.u_release.drop_flag) begin
          req_state[id] = STATE_DROPPED;
        end
      end
      if (err_rsp_valid && err_rsp_ready) begin
        answers_seen++;
      end

      // completions from the link partners, in any order
      for (int link = 0; link < LINKS; link++) begin
        int found;
        found = -1;
        start = $urandom_range(255, 0);
        for (int k = 0; k < 256; k++) begin
          int tag;
          tag = (start + k) % 256;
          if (found < 0 && cpl_due[link][tag] >= 0 && cpl_due[link][tag] <= cycle) begin
            found = tag;
          end
        end
        if (found >= 0) begin
          id = tag_owner[link][found];
          cpl_valid[link] <= 1'b1;
          cpl_tag[link] <= 8'(found);
          cpl_due[link][found] = -1;
          tag_owner[link][found] = -1;
          req_state[id] = STATE_COMPLETED;
          req_done_cycle[id] = cycle;
        end else begin
          cpl_valid[link] <= 1'b0;
        end
        if (cpl_error[link]) begin
          fail($sformatf("completion error on link %0d", link));
        end
        if (cpl_accepted[link]) begin
          unused = push_due(load_due[link], cycle + 3);
          load_value[link].push_back(pending_load[link][cpl_accepted_tag[link]]);
        end
      end

      // returns, one pulse of each kind per link and cycle
      for (int link = 0; link < LINKS; link++) begin
        tx_credit_return[link] <= 1'b0;
        if (credit_due[link].size() > 0 && credit_due[link][0] <= cycle) begin
          unused = credit_due[link].pop_front();
          tx_credit_return[link] <= 1'b1;
        end
        load_return_valid[link] <= 1'b0;
        if (load_due[link].size() > 0 && load_due[link][0] <= cycle) begin
          unused = load_due[link].pop_front();
          load_return_valid[link] <= 1'b1;
          load_return_beats[link] <= 4'(load_value[link].pop_front());
        end
        read_credit_return[link] <= 1'b0;
        if (read_credit_due[link].size() > 0 && read_credit_due[link][0] <= cycle) begin
          unused = read_credit_due[link].pop_front();
          read_credit_return[link] <= 1'b1;
        end
        read_entry_return[link] <= 1'b0;
        if (read_entry_due[link].size() > 0 && read_entry_due[link][0] <= cycle) begin
          unused = read_entry_due[link].pop_front();
          read_entry_return[link] <= 1'b1;
        end
      end
    end
  end

  // steps used by the tests; inputs change at the falling edge, away from the sampling edge
  task automatic set_usable(input logic [LINKS-1:0] mask);
    @(negedge clk);
    link_usable = mask;
  endtask

  task automatic set_err_ready(input logic ready);
    @(negedge clk);
    err_rsp_ready = ready;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic start_test(input string name);
    test_name = name;
    $display("order: %s", name);
    @(negedge clk);
    rst = 1'b1;
    request_count = 0;
    held.delete();
    held_next = 0;
    fabric.delete();
    offer_percent = 100;
    accepted_transfers = 0;
    errors_expected = 0;
    errors_seen = 0;
    complete_min = 6;
    complete_max = 60;
    credit_delay = 8;
    shared_rows = 0;
    waited_headers = 0;
    fence_holds = 0;
    check_fences = 1'b1;
    drops_seen = 0;
    answers_seen = 0;
    parity_seen = 0;
    last_release_cycle = -1;
    last_release_id = -1;
    for (int s = 0; s < 512; s++) begin
      fence_reference_valid[s] = 1'b0;
      for (int link = 0; link < LINKS; link++) begin
        fence_reference[s][link] = 0;
      end
    end
    for (int link = 0; link < LINKS; link++) begin
      auto_complete[link] = 1;
      next_tag[link] = 0;
      open_left[link] = 0;
      credit_due[link].delete();
      load_due[link].delete();
      load_value[link].delete();
      read_credit_due[link].delete();
      read_entry_due[link].delete();
      for (int tag = 0; tag < 256; tag++) begin
        tag_owner[link][tag] = -1;
        cpl_due[link][tag] = -1;
      end
    end
    set_usable('1);
    abort_retire = '0;
    walk_tag = '0;
    poison_set_valid = 1'b0;
    poison_set_stream = '0;
    poison_clear = 1'b0;
    set_err_ready(1'b1);
    wait_cycles(16);
    @(negedge clk);
    rst = 1'b0;
    wait_cycles(1);
    while (!fab_req_ready) begin
      wait_cycles(1);
    end
  endtask

  // wait until every request has finished and every count is back at its reset value
  task automatic drain(input int limit);
    int waited;
    bit busy;
    waited = 0;
    busy = 1'b1;
    while (busy && waited < limit) begin
      wait_cycles(1);
      waited++;
      busy = fabric.size() > 0;
      for (int id = 0; id < request_count; id++) begin
        if (req_state[id] == STATE_QUEUED || req_state[id] == STATE_ACCEPTED || req_state[id] == STATE_ISSUED) begin
          busy = 1'b1;
        end
      end
      for (int link = 0; link < LINKS; link++) begin
        if (credit_due[link].size() > 0 || load_due[link].size() > 0 || read_credit_due[link].size() > 0 || read_entry_due[link].size() > 0 || retire_ptr[link] != alloc_ptr[link]) begin
          busy = 1'b1;
        end
      end
    end
    wait_cycles(8);
    if (busy) begin
      for (int id = 0; id < request_count; id++) begin
        if (req_state[id] == STATE_QUEUED || req_state[id] == STATE_ACCEPTED || req_state[id] == STATE_ISSUED) begin
          fail($sformatf("request %0d (kind %0d, stream %0d) still in state %0d", id, req_kind[id], req_stream[id], req_state[id]));
          break;
        end
      end
    end
    for (int link = 0; link < LINKS; link++) begin
      if (u_dut.rows[link] != 5'd16 || u_dut.read_credits[link] != 4'd8 || u_dut.read_entries[link] != 4'd8 || load_beats[link] != 12'd0) begin
        fail($sformatf("link %0d counts not restored: rows %0d, read credits %0d, read entries %0d, load %0d", link, u_dut.rows[link], u_dut.read_credits[link], u_dut.read_entries[link], load_beats[link]));
      end
      if (alloc_ptr[link] != issue_ptr[link] || issue_ptr[link] != retire_ptr[link]) begin
        fail($sformatf("link %0d pointers A %0d I %0d R %0d after the drain", link, alloc_ptr[link], issue_ptr[link], retire_ptr[link]));
      end
    end
    if (hold_count != 8'd0 || u_dut.flag_used != 4'd0) begin
      fail($sformatf("hold queue %0d or released-flag table %0d not empty", hold_count, u_dut.flag_used));
    end
    if (errors_seen != errors_expected) begin
      fail($sformatf("%0d request errors, expected %0d", errors_seen, errors_expected));
    end
  endtask

  // drive one completion now and return the cycle the partition port shows it
  task automatic complete_now(input int link, input int tag, output int at);
    int id;
    id = tag_owner[link][tag];
    cpl_due[link][tag] = cycle;
    while (req_done_cycle[id] < 0) begin
      @(posedge clk);
    end
    at = req_done_cycle[id];
  endtask

  // wait for a request to be released and return the cycle its row is at the iss port
  task automatic wait_release(input int id, input int limit, output int at);
    int waited;
    waited = 0;
    while (req_state[id] != STATE_ISSUED && req_state[id] != STATE_COMPLETED && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    at = req_issue_cycle[id];
    if (waited >= limit) begin
      fail($sformatf("request %0d not released", id));
    end
  endtask

  task automatic wait_issued(input int id, input int limit);
    int at;
    wait_release(id, limit, at);
  endtask

  // tests
  task automatic test_mixed;
    int kind;
    int stream;
    start_test("mixed traffic on all links, completions out of order");
    complete_min = 4;
    complete_max = 150;
    offer_percent = 80;
    for (int n = 0; n < 1500; n++) begin
      stream = $urandom_range(11, 0);
      kind = $urandom_range(9, 0);
      if (kind < 6) begin
        void'(add_request(0, stream, $urandom_range(7, 0), 0));
      end else if (kind < 8) begin
        void'(add_request(1, stream, 0, $urandom()));
      end else begin
        void'(add_request(2, stream, $urandom_range(3, 0), n & 255));
      end
    end
    drain(40000);
  endtask

  task automatic test_one_bank;
    int begin_cycle;
    int begin_count;
    int rate;
    start_test("one-beat writes to one fence bank");
    for (int n = 0; n < 400; n++) begin
      void'(add_request(0, 2 * (n % 40), 0, 0));
    end
    for (int s = 0; s < 40; s++) begin
      void'(add_request(1, 2 * s, 0, s));
    end
    wait_cycles(40);
    begin_cycle = cycle;
    begin_count = accepted_transfers;
    wait_cycles(200);
    rate = (accepted_transfers - begin_count) * 1000 / (cycle - begin_cycle);
    $display("order:   one bank, %0d transfers per 1000 cycles", rate);
    if (rate < 480 || rate > 520) begin
      fail($sformatf("one-bank rate %0d per 1000 cycles, expected 500", rate));
    end
    drain(20000);

    start_test("one-beat writes alternating between the banks");
    for (int n = 0; n < 400; n++) begin
      void'(add_request(0, n % 40, 0, 0));
    end
    for (int s = 0; s < 40; s++) begin
      void'(add_request(1, s, 0, s));
    end
    wait_cycles(40);
    begin_cycle = cycle;
    begin_count = accepted_transfers;
    wait_cycles(200);
    rate = (accepted_transfers - begin_count) * 1000 / (cycle - begin_cycle);
    $display("order:   two banks, %0d transfers per 1000 cycles", rate);
    if (rate < 990) begin
      fail($sformatf("two-bank rate %0d per 1000 cycles, expected 1000", rate));
    end
    drain(20000);

    start_test("one-beat writes to one stream, then to two streams of one bank");
    for (int n = 0; n < 100; n++) begin
      void'(add_request(0, 6, 0, 0));
      if (n % 10 == 9) begin
        void'(add_request(1, 6, 0, n));
      end
    end
    for (int n = 0; n < 100; n++) begin
      void'(add_request(0, (n % 2 == 0) ? 4 : 8, 0, 0));
      if (n % 10 == 9) begin
        void'(add_request(1, 4, 0, n));
        void'(add_request(2, 8, 0, n));
      end
    end
    drain(20000);
  endtask

  task automatic test_sustained;
    int begin_cycle;
    int begin_count;
    int rate;
    int stream;
    start_test("releases during sustained posted writes");
    complete_min = 20;
    complete_max = 60;
    for (int n = 0; n < 1600; n++) begin
      stream = $urandom_range(63, 0);
      if (n % 20 == 19) begin
        void'(add_request(1, stream, 0, n));
      end else if (n % 40 == 10) begin
        void'(add_request(2, stream, $urandom_range(3, 0), n & 255));
      end else begin
        void'(add_request(0, stream, $urandom_range(7, 4), 0));
      end
    end
    wait_cycles(500);
    begin_cycle = cycle;
    begin_count = accepted_transfers;
    wait_cycles(4000);
    rate = (accepted_transfers - begin_count) * 1000 / (cycle - begin_cycle);
    $display("order:   sustained, %0d transfers per 1000 cycles, %0d shared rows", rate, shared_rows);
    if (rate < 995) begin
      fail($sformatf("sustained rate %0d per 1000 cycles, expected 1000", rate));
    end
    drain(40000);
  endtask

  task automatic test_latency;
    int write_id;
    int flag_id;
    int cpl_at;
    int bus_at;
    start_test("release latency, one tag");
    set_usable(4'b0001);
    auto_complete[0] = 0;
    write_id = add_request(0, 5, 0, 0);
    flag_id = add_request(1, 5, 0, 77);
    wait_issued(write_id, 100);
    wait_cycles(20);
    complete_now(0, req_tag[write_id], cpl_at);
    wait_release(flag_id, 40, bus_at);
    $display("order:   one tag, completion in cycle 0, request at the iss port in cycle %0d", bus_at - cpl_at);
    if (bus_at - cpl_at > 7) begin
      fail($sformatf("release took %0d cycles", bus_at - cpl_at));
    end
    auto_complete[0] = 1;
    cpl_due[0][req_tag[flag_id]] = cycle + 5;
    drain(2000);

    start_test("release latency, run of 254 tags");
    set_usable(4'b0001);
    auto_complete[0] = 0;
    for (int n = 0; n < 254; n++) begin
      write_id = add_request(0, 7, 0, 0);
    end
    flag_id = add_request(1, 7, 0, 78);
    wait_issued(write_id, 2000);
    for (int tag = 1; tag < 254; tag++) begin
      cpl_due[0][tag] = cycle;
      wait_cycles(1);
    end
    wait_cycles(40);
    if (req_state[flag_id] != STATE_ACCEPTED) begin
      fail("flag left before its fence completed");
    end
    complete_now(0, 0, cpl_at);
    wait_release(flag_id, 40, bus_at);
    $display("order:   run of 254, completion in cycle 0, request at the iss port in cycle %0d", bus_at - cpl_at);
    if (bus_at - cpl_at > 7) begin
      fail($sformatf("release took %0d cycles", bus_at - cpl_at));
    end
    auto_complete[0] = 1;
    cpl_due[0][req_tag[flag_id]] = cycle + 5;
    drain(4000);

    start_test("release latency, flag held by the released-flag entry");
    set_usable(4'b0001);
    auto_complete[0] = 0;
    for (int n = 0; n < 200; n++) begin
      write_id = add_request(0, 20 + n % 8, 0, 0);
    end
    flag_id = add_request(1, 9, 0, 79);
    write_id = add_request(1, 9, 0, 80);
    wait_issued(flag_id, 2000);
    if (req_tag[flag_id] != 200) begin
      fail($sformatf("flag took tag %0d, expected 200", req_tag[flag_id]));
    end
    wait_cycles(30);
    if (req_state[write_id] != STATE_ACCEPTED) begin
      fail("second flag of the stream left before the first completed");
    end
    complete_now(0, 200, cpl_at);
    wait_release(write_id, 40, bus_at);
    $display("order:   released-flag entry, completion in cycle 0, request at the iss port in cycle %0d", bus_at - cpl_at);
    if (bus_at - cpl_at > 7) begin
      fail($sformatf("release took %0d cycles", bus_at - cpl_at));
    end
    auto_complete[0] = 1;
    for (int tag = 0; tag < 202; tag++) begin
      if (tag_owner[0][tag] >= 0) begin
        cpl_due[0][tag] = cycle + 5;
      end
    end
    drain(4000);
  endtask

  // A run of held reads freed by one completion leaves in pairs, two releases in every three cycles,
  // because each later entry's decisions come back two cycles after it enters the next register.
  task automatic test_release_run;
    int write_id;
    int read_id [16];
    int cpl_at;
    int first_at;
    int at;
    int due;
    start_test("release run, 16 reads freed by one completion");
    for (int link = 0; link < LINKS; link++) begin
      auto_complete[link] = 0;
    end
    write_id = add_request(0, 5, 0, 0);
    for (int n = 0; n < 16; n++) begin
      read_id[n] = add_request(2, 5, 0, 100 + n);
    end
    wait_issued(write_id, 100);
    wait_cycles(60);
    for (int n = 0; n < 16; n++) begin
      if (req_state[read_id[n]] != STATE_ACCEPTED) begin
        fail($sformatf("read %0d left before its write completed", n));
      end
    end

    // free all 16 at once and compare each release with the pairs
    complete_now(req_link[write_id], req_tag[write_id], cpl_at);
    wait_release(read_id[0], 40, first_at);
    at = first_at;
    for (int n = 1; n < 16; n++) begin
      wait_release(read_id[n], 60, at);
      due = first_at + 3 * (n / 2) + n % 2;
      if (at != due) begin
        fail($sformatf("read %0d of the run released %0d cycles after the first, expected %0d", n, at - first_at, due - first_at));
      end
    end
    $display("order:   run of 16 reads, first at the iss port %0d cycles after the completion, last %0d cycles after the first",
             first_at - cpl_at, at - first_at);
    for (int link = 0; link < LINKS; link++) begin
      auto_complete[link] = 1;
    end
    drain(4000);
  endtask

  task automatic test_one_link;
    start_test("releases to the only link during 8-beat writes");
    set_usable(4'b0001);
    complete_min = 10;
    complete_max = 40;
    for (int n = 0; n < 300; n++) begin
      void'(add_request(0, n % 16, 7, 0));
      if (n % 3 == 2) begin
        void'(add_request(1, (n + 5) % 16, 0, n));
      end
    end
    drain(40000);
    $display("order:   %0d releases shared a data-only row", shared_rows);
    if (shared_rows == 0) begin
      fail("no release shared a data-only row");
    end
  endtask

  task automatic test_skid;
    int first;
    start_test("stage 2 held for many cycles with the port full");
    set_usable(4'b0000);
    first = add_request(0, 1, 3, 0);
    for (int n = 0; n < 20; n++) begin
      void'(add_request(0, n, n % 8, 0));
      void'(add_request(2, n, n % 4, n));
    end
    wait_cycles(50);
    if (accepted_transfers > 4) begin
      fail($sformatf("%0d transfers accepted with no usable link", accepted_transfers));
    end
    set_usable(4'b0100);
    wait_cycles(3);
    set_usable(4'b0000);
    wait_cycles(20);
    set_usable(4'b1111);
    drain(10000);
  endtask

  task automatic test_hold_full;
    int write_id;
    start_test("hold queue full");
    set_usable(4'b0010);
    auto_complete[1] = 0;
    write_id = add_request(0, 3, 0, 0);
    for (int n = 0; n < 140; n++) begin
      void'(add_request((n % 2 == 0) ? 2 : 1, 3, 0, n));
    end
    for (int n = 0; n < 10; n++) begin
      void'(add_request(0, 4, 1, 0));
    end
    wait_cycles(400);
    if (hold_count != 8'd128) begin
      fail($sformatf("hold queue holds %0d entries, expected 128", hold_count));
    end
    auto_complete[1] = 1;
    cpl_due[1][req_tag[write_id]] = cycle;
    drain(40000);
  endtask

  task automatic test_errors;
    fab_hdr_t hdr;
    int id;
    start_test("request errors");
    hdr = '0;
    hdr.kind = KIND_RESERVED;
    hdr.addr = 48'(request_count);
    id = add_raw(hdr, 1'b1, 1'b1, 3);
    req_state[id] = STATE_REJECTED;
    hdr = '0;
    hdr.kind = KIND_READ;
    hdr.len_m1 = 3'd5;
    hdr.stream = 9'd2;
    hdr.addr = 48'(request_count);
    id = add_raw(hdr, 1'b1, 1'b1, 2);
    req_state[id] = STATE_REJECTED;
    req_stream[id] = 2;
    errors_expected = 2;
    void'(add_request(0, 2, 1, 0));
    void'(add_request(2, 2, 0, 9));

    // a two-beat write whose first beat claims to be last is framed by its header
    id = add_request(0, 3, 1, 0);
    fabric[fabric.size() - 2].last = 1'b1;
    errors_expected++;
    void'(add_request(1, 3, 0, 5));

    // a one-beat write without last, then a flag that is taken as a new header
    id = add_request(0, 4, 0, 0);
    fabric[fabric.size() - 1].last = 1'b0;
    errors_expected++;
    void'(add_request(1, 4, 0, 6));
    drain(4000);
  endtask

  task automatic test_poison;
    int flag_id;
    int read_id;
    start_test("poisoned streams");
    @(negedge clk);
    poison_set_valid = 1'b1;
    poison_set_stream = 9'd5;
    @(negedge clk);
    poison_set_valid = 1'b0;
    set_err_ready(1'b0);
    void'(add_request(0, 5, 2, 0));
    flag_id = add_request(1, 5, 0, 1);
    read_id = add_request(2, 5, 2, 33);
    void'(add_request(1, 6, 0, 2));
    wait_cycles(200);
    if (req_state[flag_id] != STATE_DROPPED || drops_seen != 1) begin
      fail("flag of a poisoned stream not dropped");
    end
    if (!err_rsp_valid || err_rsp_tag != 8'd33) begin
      fail("read of a poisoned stream not answered");
    end
    set_err_ready(1'b1);
    wait_cycles(2);
    if (answers_seen != 1) begin
      fail($sformatf("%0d error responses", answers_seen));
    end
    req_state[read_id] = STATE_ANSWERED;
    @(negedge clk);
    poison_clear = 1'b1;
    @(negedge clk);
    poison_clear = 1'b0;
    flag_id = add_request(1, 5, 0, 3);
    drain(4000);
    if (req_state[flag_id] != STATE_COMPLETED) begin
      fail("flag after the poison clear did not leave");
    end
  endtask

  task automatic test_parity;
    int write_id;
    int flag_id;
    start_test("fence parity error");
    auto_complete[2] = 0;
    set_usable(4'b0100);
    write_id = add_request(0, 10, 0, 0);
    wait_issued(write_id, 100);
    wait_cycles(10);
    @(negedge clk);
    u_dut.u_fence.u_even.u_ram.mem[5] = u_dut.u_fence.u_even.u_ram.mem[5] ^ 34'h1;
    check_fences = 1'b0;
    set_usable(4'b1111);
    flag_id = add_request(1, 10, 0, 4);
    wait_cycles(60);
    if (parity_seen != 1) begin
      fail("fence parity error not reported");
    end
    if (req_state[flag_id] != STATE_ACCEPTED) begin
      fail("flag with a bad fence word left before the write completed");
    end
    auto_complete[2] = 1;
    cpl_due[2][req_tag[write_id]] = cycle;
    drain(4000);
  endtask

  task automatic test_abort;
    int flag_id;
    int next_id;
    start_test("abort frees the link's released-flag entries");
    set_usable(4'b0001);
    auto_complete[0] = 0;
    flag_id = add_request(1, 12, 0, 1);
    next_id = add_request(1, 12, 0, 2);
    void'(add_request(0, 13, 3, 0));
    void'(add_request(2, 14, 3, 3));
    wait_issued(flag_id, 100);
    wait_cycles(30);
    set_usable(4'b0000);
    wait_cycles(10);
    @(negedge clk);
    abort_retire = 4'b0001;
    @(negedge clk);
    abort_retire = 4'b0000;
    for (int tag = 0; tag < 256; tag++) begin
      if (tag_owner[0][tag] >= 0) begin
        req_state[tag_owner[0][tag]] = STATE_COMPLETED;
        tag_owner[0][tag] = -1;
        pending_load[0][tag] = 0;
      end
    end
    read_credit_due[0].delete();
    read_entry_due[0].delete();
    for (int id = 0; id < request_count; id++) begin
      if (req_kind[id] == 0) begin
        fence_reference_valid[req_stream[id]] = 1'b1;
      end
    end
    wait_cycles(5);
    if (retire_ptr[0] != issue_ptr[0] || load_beats[0] != 12'd0 || u_dut.flag_used != 4'd0) begin
      fail("abort did not retire the link");
    end
    set_usable(4'b0010);
    auto_complete[0] = 1;
    drain(4000);
  endtask

  // counterexamples of the protocol models
  task automatic poison_mark(input int stream);
    @(negedge clk);
    poison_set_valid = 1'b1;
    poison_set_stream = 9'(stream);
    @(negedge clk);
    poison_set_valid = 1'b0;
  endtask

  task automatic poison_wipe;
    @(negedge clk);
    poison_clear = 1'b1;
    @(negedge clk);
    poison_clear = 1'b0;
  endtask

  task automatic abort_link(input int link);
    @(negedge clk);
    abort_retire = 4'b0001 << link;
    @(negedge clk);
    abort_retire = 4'b0000;
    for (int tag = 0; tag < 256; tag++) begin
      if (tag_owner[link][tag] >= 0) begin
        req_state[tag_owner[link][tag]] = (req_kind[tag_owner[link][tag]] == 0) ? STATE_COMPLETED : STATE_DROPPED;
        tag_owner[link][tag] = -1;
        cpl_due[link][tag] = -1;
        pending_load[link][tag] = 0;
      end
    end
    read_credit_due[link].delete();
    read_entry_due[link].delete();
  endtask

  task automatic wait_answer(input int id, input int limit);
    int waited;
    waited = 0;
    while (!(err_rsp_valid && err_rsp_ready) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit || err_rsp_tag != 8'(req_rtag[id])) begin
      fail($sformatf("read %0d of a poisoned stream not answered", id));
    end
    req_state[id] = STATE_ANSWERED;
  endtask

  task automatic test_models;
    int lost_id;
    int held_id;
    int flag_id;
    int read_id;
    int second_id;
    int write_id;
    int cpl_at;
    int bus_at;

    start_test("poison_clear_held_flag");
    set_usable(4'b0010);
    auto_complete[0] = 0;
    auto_complete[1] = 0;
    lost_id = add_request(0, 0, 0, 0);
    wait_issued(lost_id, 100);
    set_usable(4'b0001);
    held_id = add_request(0, 0, 0, 0);
    flag_id = add_request(1, 0, 0, 11);
    wait_issued(held_id, 100);
    set_usable(4'b0000);
    poison_mark(0);
    abort_link(1);
    req_state[lost_id] = STATE_REJECTED;
    read_id = add_request(2, 0, 0, 12);
    set_usable(4'b0001);
    wait_cycles(30);
    if (req_state[flag_id] != STATE_ACCEPTED) begin
      fail("flag behind a lost write left before the write on link 0 completed");
    end
    cpl_due[0][req_tag[held_id]] = cycle;
    wait_answer(read_id, 60);
    if (req_state[flag_id] != STATE_DROPPED || drops_seen != 1) begin
      fail("flag of a poisoned stream not dropped");
    end
    poison_wipe();
    auto_complete[0] = 1;
    flag_id = add_request(1, 0, 0, 13);
    drain(2000);
    if (req_state[flag_id] != STATE_COMPLETED || poison_count != 10'd0) begin
      fail("flag after the clear did not leave");
    end

    start_test("lost_released_flag");
    set_usable(4'b0001);
    auto_complete[0] = 0;
    flag_id = add_request(1, 0, 0, 21);
    wait_issued(flag_id, 100);
    set_usable(4'b0000);
    poison_mark(0);
    abort_link(0);
    set_usable(4'b0010);
    read_id = add_request(2, 0, 1, 22);
    second_id = add_request(1, 0, 0, 23);
    wait_answer(read_id, 100);
    wait_cycles(20);
    if (req_state[second_id] != STATE_DROPPED) begin
      fail("flag after a lost released flag not dropped");
    end
    poison_wipe();
    auto_complete[0] = 1;
    drain(2000);

    start_test("released_flags_same_stream");
    complete_min = 30;
    complete_max = 40;
    flag_id = add_request(1, 0, 0, 31);
    second_id = add_request(1, 0, 0, 32);
    wait_issued(second_id, 200);
    $display("order:   second flag at the iss port %0d cycles after the first completion", req_issue_cycle[second_id] - req_done_cycle[flag_id]);
    if (req_issue_cycle[second_id] - req_done_cycle[flag_id] > 7) begin
      fail("second flag of the stream was held too long");
    end
    drain(2000);

    start_test("stale_bit_after_lap");
    set_usable(4'b0001);
    complete_min = 2;
    complete_max = 30;
    for (int n = 0; n < 256; n++) begin
      void'(add_request(0, 1 + n % 3, 0, 0));
    end
    drain(4000);
    auto_complete[0] = 0;
    write_id = add_request(0, 5, 0, 0);
    flag_id = add_request(1, 5, 0, 41);
    wait_issued(write_id, 100);
    wait_cycles(30);
    if (retire_ptr[0] != 8'(req_tag[write_id]) || req_state[flag_id] != STATE_ACCEPTED) begin
      fail("a bit from the last lap retired the new write");
    end
    complete_now(0, req_tag[write_id], cpl_at);
    wait_release(flag_id, 40, bus_at);
    auto_complete[0] = 1;
    cpl_due[0][req_tag[flag_id]] = cycle + 3;
    drain(2000);

    start_test("writeback_hold_even_bank");
    write_id = add_request(0, 0, 0, 0);
    void'(add_request(0, 2, 0, 0));
    void'(add_request(0, 0, 0, 0));
    second_id = add_request(0, 2, 0, 0);
    void'(add_request(1, 0, 0, 51));
    void'(add_request(1, 2, 0, 52));
    wait_issued(second_id, 100);
    $display("order:   four writes on the bus in %0d cycles, %0d fence holds", req_issue_cycle[second_id] - req_issue_cycle[write_id] + 1, fence_holds);
    if (fence_holds == 0) begin
      fail("no write-back hold for two streams of one bank");
    end
    drain(2000);

    start_test("flag_behind_write");
    auto_complete[0] = 0;
    auto_complete[1] = 0;
    auto_complete[2] = 0;
    auto_complete[3] = 0;
    write_id = add_request(0, 5, 0, 0);
    flag_id = add_request(1, 5, 0, 61);
    wait_issued(write_id, 100);
    wait_cycles(30);
    if (req_state[flag_id] != STATE_ACCEPTED) begin
      fail("flag left before the write right ahead of it completed");
    end
    cpl_due[req_link[write_id]][req_tag[write_id]] = cycle;
    for (int link = 0; link < LINKS; link++) begin
      auto_complete[link] = 1;
    end
    wait_issued(flag_id, 40);
    cpl_due[req_link[flag_id]][req_tag[flag_id]] = cycle + 3;
    drain(2000);

    start_test("release_beside_header");
    set_usable(4'b0100);
    for (int n = 0; n < 400; n++) begin
      void'(add_request(0, 100 + n % 8, 0, 0));
      if (n % 4 == 3) begin
        void'(add_request(1, 200 + n % 64, 0, n));
      end
    end
    drain(20000);
    $display("order:   %0d write headers waited for a release on their only link", waited_headers);
    if (waited_headers == 0) begin
      fail("no release met a write header on the only link");
    end
  endtask


  // A held request whose fence field names a tag number that a later write of another stream takes must not
  // wait for that write. The field is left at 0 by the sweep, left from a lap ago, or a lap bit gone round
  // twice while its entry waited behind the head. In each case F waits for W1, R1 of a stream without writes
  // stands in the next register, and R2 of W1's stream is third and is compared only after the later write
  // holds the number. R2 must leave right behind F and R1 once W1 completes.
  task automatic fence_lap_release(input int flag_id, input int cpl_at, input int read_id);
    int at;
    auto_complete[0] = 1;
    auto_complete[1] = 1;
    complete_min = 6;
    complete_max = 6;
    wait_release(flag_id, 40, at);
    wait_release(read_id, 80, at);
    if (req_done_cycle[flag_id] >= 0) begin
      $display("order:   W1 completion in cycle 0, F's completion in cycle %0d, R2 at the iss port in cycle %0d",
               req_done_cycle[flag_id] - cpl_at, at - cpl_at);
    end
    if (req_state[read_id] != STATE_COMPLETED || req_done_cycle[flag_id] < 0 || at - req_done_cycle[flag_id] > 7) begin
      fail("R2 not released within 7 cycles of F's completion");
    end
  endtask

  task automatic test_fence_laps;
    int w1_id;
    int w2_id;
    int flag_id;
    int r1_id;
    int r2_id;
    int cpl_at;
    transfer_t paused [$];

    start_test("sweep_zero_field");
    set_usable(4'b0011);
    auto_complete[0] = 0;
    auto_complete[1] = 0;
    w1_id = add_request(0, 20, 0, 0);
    flag_id = add_request(1, 20, 0, 71);
    r1_id = add_request(2, 21, 0, 72);
    r2_id = add_request(2, 20, 0, 73);
    w2_id = add_request(0, 22, 5, 0);
    // pause the fabric after W2's header and two more beats
    repeat (3) begin
      paused.push_front(fabric.pop_back());
    end
    wait_issued(w2_id, 100);
    wait_cycles(20);
    if (req_link[w1_id] != 0 || req_link[w2_id] != 1 || req_tag[w2_id] != 0 || hold_count != 8'd3) begin
      fail("sweep_zero_field: W1 not on link 0 or W2 not tag 0 of link 1");
    end
    complete_now(0, req_tag[w1_id], cpl_at);
    fence_lap_release(flag_id, cpl_at, r2_id);
    while (paused.size() > 0) begin
      fabric.push_back(paused.pop_front());
    end
    cpl_due[1][req_tag[w2_id]] = cycle + 10;
    drain(4000);

    start_test("lap_old_field");
    set_usable(4'b0010);
    void'(add_request(0, 20, 0, 0));
    for (int n = 0; n < 255; n++) begin
      void'(add_request(0, 23, 0, 0));
    end
    drain(6000);
    set_usable(4'b0011);
    auto_complete[0] = 0;
    auto_complete[1] = 0;
    w1_id = add_request(0, 20, 0, 0);
    flag_id = add_request(1, 20, 0, 81);
    r1_id = add_request(2, 21, 0, 82);
    r2_id = add_request(2, 20, 0, 83);
    w2_id = add_request(0, 22, 0, 0);
    wait_issued(w2_id, 100);
    wait_cycles(20);
    if (req_link[w1_id] != 0 || req_link[w2_id] != 1 || req_tag[w2_id] != 0 || issue_ptr[1] != 8'd1) begin
      fail("lap_old_field: W1 not on link 0 or W2 not tag 0 of link 1");
    end
    complete_now(0, req_tag[w1_id], cpl_at);
    fence_lap_release(flag_id, cpl_at, r2_id);
    cpl_due[1][req_tag[w2_id]] = cycle + 10;
    drain(4000);

    // W0 sets the field of link 1 to tag 0. While R2 waits third, link 1 publishes 511 more tags, and
    // W2 then takes the tag 512 after W0, the same number with the same lap bit.
    start_test("deep_entry_two_laps");
    set_usable(4'b0010);
    void'(add_request(0, 20, 0, 0));
    drain(2000);
    set_usable(4'b0001);
    auto_complete[0] = 0;
    w1_id = add_request(0, 20, 0, 0);
    flag_id = add_request(1, 20, 0, 91);
    r1_id = add_request(2, 21, 0, 92);
    r2_id = add_request(2, 20, 0, 93);
    wait_issued(w1_id, 100);
    wait_cycles(20);
    set_usable(4'b0010);
    for (int n = 0; n < 511; n++) begin
      void'(add_request(0, 23, 0, 0));
    end
    while (fabric.size() > 0 || issue_ptr[1] != 8'd0 || retire_ptr[1] != 8'd0) begin
      wait_cycles(1);
    end
    auto_complete[1] = 0;
    w2_id = add_request(0, 22, 0, 0);
    wait_issued(w2_id, 100);
    wait_cycles(20);
    if (req_link[w2_id] != 1 || req_tag[w2_id] != 0 || hold_count != 8'd3) begin
      fail("deep_entry_two_laps: W2 not tag 0 of link 1 or R2 not third");
    end
    set_usable(4'b0011);
    complete_now(0, req_tag[w1_id], cpl_at);
    fence_lap_release(flag_id, cpl_at, r2_id);
    cpl_due[1][req_tag[w2_id]] = cycle + 10;
    drain(4000);
  endtask

  initial begin
    fab_req_valid = 1'b0;
    cpl_valid = '0;
    cpl_tag = '0;
    tx_credit_return = '0;
    read_credit_return = '0;
    read_entry_return = '0;
    load_return_valid = '0;
    load_return_beats = '0;
    test_latency();
    test_release_run();
    test_one_bank();
    test_sustained();
    test_one_link();
    test_skid();
    test_hold_full();
    test_errors();
    test_poison();
    test_parity();
    test_abort();
    test_models();
    test_fence_laps();
    test_mixed();
    if (errors == 0) begin
      $display("ORDER PASS");
    end else begin
      $display("ORDER FAIL, %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    $display("ERROR watchdog expired");
    $display("ORDER FAIL");
    $finish;
  end

endmodule
