// Testbench scoreboard

package pob_tb_check_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import pob_pkg::*;
  import pob_tb_base_pkg::*;

  // margins around a link-down event for completions already in the lanes
  localparam real SURE_BEFORE_NS = 150.0;
  localparam real SURE_AFTER_NS = 50.0;

  // headers of requests from before a core reset may still leave the transmit FIFO this long
  localparam real RESET_DRAIN_NS = 300.0;

  typedef struct {
    int unsigned serial;
    int epoch;
    int kind;
    int len_m1;
    int stream;
    logic [47:0] addr;
    logic [31:0] value;
    int rtag;
    real accept_ns;
    bit exposed;
    int seen_link;
    int tag;
    real seen_ns;
    bit performed;
    real performed_ns;
    bit completion_lost;
    bit forgiven;
    bit read_sent;
    int read_status;
    logic [7:0][255:0] read_data;
    bit responded;
    int response_status;
    int response_data_beats;
  } request_t;

  typedef struct {
    int link;
    real down_start_ns;
    real down_end_ns;
    real abort_ns;
  } abort_t;

  request_t requests [int unsigned];
  bit unresolved [int unsigned];
  int unsigned next_serial = 1;
  int epoch = 0;
  int unsigned resolve_from_serial = 1;

  int unsigned pending_writes [STREAMS][$];
  int unsigned pending_flags [STREAMS][$];
  int unsigned read_serial [256] = '{default: 0};
  bit rtag_busy [256] = '{default: 0};
  int rtag_next = 0;

  int unsigned response_serial = 0;
  int response_index = 0;
  int response_status = 0;
  int response_data_beats = 0;

  real down_start_ns [LINKS] = '{default: -1.0};
  abort_t aborts [$];

  // coverage of the runs
  int held_checked = 0;
  int reads_answered = 0;
  int completer_errors = 0;
  int reads_cut = 0;

  function automatic string describe(int unsigned serial);
    request_t r;
    string kind_name;
    r = requests[serial];
    case (r.kind)
      0: kind_name = "write";
      1: kind_name = "flag";
      2: kind_name = "read";
      default: kind_name = "reserved";
    endcase
    return $sformatf("%s #%0d of stream %0d", kind_name, serial, r.stream);
  endfunction

  function automatic void remove_serial(ref int unsigned queue [$], input int unsigned serial);
    for (int i = 0; i < queue.size(); i++) begin
      if (queue[i] == serial) begin
        queue.delete(i);
        return;
      end
    end
  endfunction

  // requester tags
  function automatic int allocate_rtag();
    for (int i = 0; i < 256; i++) begin
      int candidate;
      candidate = (rtag_next + i) % 256;
      if (!rtag_busy[candidate]) begin
        rtag_busy[candidate] = 1;
        rtag_next = (candidate + 1) % 256;
        return candidate;
      end
    end
    return -1;
  endfunction

  function automatic int unsigned new_serial();
    next_serial++;
    return next_serial - 1;
  endfunction

  // fabric acceptance
  function automatic void accept(int unsigned serial, int kind, int len_m1, int stream,
                                 logic [47:0] addr, logic [31:0] value, int rtag);
    request_t r;
    r = '{default: 0};
    r.serial = serial;
    r.epoch = epoch;
    r.kind = kind;
    r.len_m1 = len_m1;
    r.stream = stream;
    r.addr = addr;
    r.value = value;
    r.rtag = rtag;
    r.accept_ns = $realtime;
    r.seen_link = -1;
    r.tag = -1;
    requests[serial] = r;
    if (kind == 0) begin
      pending_writes[stream].push_back(serial);
    end else if (kind == 1) begin
      pending_flags[stream].push_back(serial);
    end else if (kind == 2 && len_m1 <= 3) begin
      read_serial[rtag] = serial;
      reads_outstanding++;
    end else if (kind == 2) begin
      rtag_busy[rtag] = 0;
    end
    if (kind != 3 && !(kind == 2 && len_m1 > 3)) unresolved[serial] = 1;
    accepted_requests++;
    mark_progress();
  endfunction

  function automatic void core_reset();
    epoch++;
    resolve_from_serial = next_serial;
    for (int s = 0; s < STREAMS; s++) begin
      pending_writes[s].delete();
      pending_flags[s].delete();
    end
    unresolved.delete();
    rtag_busy = '{default: 0};
    reads_outstanding = 0;
    response_serial = 0;
    aborts.delete();
    down_start_ns = '{default: -1.0};
    core_reset_start_ns = $realtime;
  endfunction

  // match a received header to its request and compare every field
  function automatic int unsigned match_header(int link, link_hdr_t header);
    int unsigned serial;
    request_t r;
    bit void_epoch;
    serial = 0;
    if (header.kind == KIND_WRITE || header.kind == KIND_FLAG) begin
      if (header.addr[47:44] != (header.kind == KIND_WRITE ? MARK_WRITE : MARK_FLAG)
          || header.addr[15:0] != 0) begin
        fail($sformatf("link %0d: header with address %h belongs to no request", link, header.addr));
        return 0;
      end
      serial = 32'(header.addr[43:16]);
    end else if (header.kind == KIND_READ) begin
      serial = read_serial[header.rtag];
    end else begin
      fail($sformatf("link %0d: header of reserved kind", link));
      return 0;
    end
    if (serial == 0 || !requests.exists(serial)) begin
      fail($sformatf("link %0d: header (kind %0d, address %h, rtag %0d) matches no accepted request",
                     link, header.kind, header.addr, header.rtag));
      return 0;
    end
    r = requests[serial];
    if (r.seen_link >= 0) begin
      fail($sformatf("link %0d: %s delivered again (first on link %0d)", link, describe(serial),
                     r.seen_link));
      return 0;
    end
    void_epoch = (r.epoch != epoch);
    if (void_epoch && $realtime > core_reset_start_ns + RESET_DRAIN_NS) begin
      fail($sformatf("link %0d: %s from before the core reset delivered", link, describe(serial)));
      return 0;
    end
    if (r.kind != int'(header.kind) || r.stream != int'(header.stream) || r.addr != header.addr
        || (r.kind == 1 ? header.len_m1 != 0 : r.len_m1 != int'(header.len_m1))) begin
      fail($sformatf("link %0d: header fields of %s differ (kind %0d len %0d stream %0d address %h)",
                     link, describe(serial), header.kind, header.len_m1, header.stream, header.addr));
      return 0;
    end
    if (header.value != (r.kind == 1 ? r.value : 32'h0)) begin
      fail($sformatf("link %0d: %s carries value %h", link, describe(serial), header.value));
      return 0;
    end
    if (header.rtag != (r.kind == 2 ? 8'(r.rtag) : 8'h0)) begin
      fail($sformatf("link %0d: %s carries rtag %0d", link, describe(serial), header.rtag));
      return 0;
    end
    if (r.kind == 2 && header.link_tag != 0) begin
      fail($sformatf("link %0d: %s carries link tag %0d", link, describe(serial), header.link_tag));
      return 0;
    end
    if (header.reserved != 0) begin
      fail($sformatf("link %0d: reserved header bits set in %s", link, describe(serial)));
      return 0;
    end
    return serial;
  endfunction

  function automatic bit is_current(int unsigned serial);
    return requests[serial].epoch == epoch && !requests[serial].forgiven;
  endfunction

  // check the ordering rule when a held request reaches a partner
  function automatic void seen(int unsigned serial, int link, int tag);
    request_t r;
    int stream;
    requests[serial].seen_link = link;
    requests[serial].tag = tag;
    requests[serial].seen_ns = $realtime;
    mark_progress();
    r = requests[serial];
    if (!is_current(serial) || r.kind == 0) return;
    stream = r.stream;
    if (pending_writes[stream].size() > 0 && pending_writes[stream][0] < serial) begin
      fail($sformatf("link %0d: %s arrived before %s had completed", link, describe(serial),
                     describe(pending_writes[stream][0])));
    end
    if (pending_flags[stream].size() > 0 && pending_flags[stream][0] < serial) begin
      fail($sformatf("link %0d: %s left before %s had completed", link, describe(serial),
                     describe(pending_flags[stream][0])));
    end
    held_checked++;
  endfunction

  // count a write or flag as performed when its completion is sent
  function automatic void performed(int unsigned serial, int link);
    request_t r;
    r = requests[serial];
    if (r.forgiven) begin
      fail($sformatf("link %0d: %s completed after it had been given up", link, describe(serial)));
    end
    requests[serial].performed = 1;
    requests[serial].performed_ns = $realtime;
    mark_progress();
    if (r.epoch != epoch) return;
    if (r.kind == 0) begin
      remove_serial(pending_writes[r.stream], serial);
    end else begin
      remove_serial(pending_flags[r.stream], serial);
    end
    unresolved.delete(serial);
  endfunction

  function automatic void completion_lost(int unsigned serial);
    requests[serial].completion_lost = 1;
  endfunction

  function automatic void read_sent(int unsigned serial, int status, logic [7:0][255:0] data);
    requests[serial].read_sent = 1;
    requests[serial].read_status = status;
    requests[serial].read_data = data;
  endfunction

  // fabric response beat
  function automatic void response_beat(int tag, int status, bit last, logic [255:0] data);
    request_t r;
    int expected_beats;
    response_beats++;
    mark_progress();
    if (response_serial == 0) begin
      int unsigned serial;
      serial = read_serial[tag];
      if (serial == 0 || !rtag_busy[tag] || requests[serial].epoch != epoch || requests[serial].responded) begin
        fail($sformatf("response with tag %0d matches no outstanding read", tag));
        return;
      end
      response_serial = serial;
      response_index = 0;
      response_status = status;
      response_data_beats = (status <= 1) ? requests[serial].len_m1 + 1 : 0;
    end
    r = requests[response_serial];
    if (tag != r.rtag) begin
      fail($sformatf("response beat with tag %0d inside the response of %s", tag, describe(response_serial)));
      return;
    end
    // A response whose link goes down after its first beat keeps its length, and the beats that
    // never arrived go out with status 2.
    if (status != response_status) begin
      if (status != 2 || response_status == 2 || r.seen_link < 0 || down_start_ns[r.seen_link] < 0.0) begin
        fail($sformatf("status changes from %0d to %0d inside the response of %s", response_status, status,
                       describe(response_serial)));
        return;
      end
      note($sformatf("response of %s cut after %0d of %0d beats on link %0d", describe(response_serial),
                     response_index, r.len_m1 + 1, r.seen_link));
      response_status = 2;
      response_data_beats = response_index;
      requests[response_serial].exposed = 1;
      reads_cut++;
    end
    case (status)
      0: begin
        if (!r.read_sent || r.read_status != 0) begin
          fail($sformatf("okay response for %s that no partner answered with okay", describe(response_serial)));
          return;
        end
        if (data != r.read_data[response_index]) begin
          fail($sformatf("beat %0d of %s has data %h, partner sent %h", response_index,
                         describe(response_serial), data, r.read_data[response_index]));
          return;
        end
      end
      1: begin
        if (!r.read_sent || r.read_status == 0) begin
          fail($sformatf("completer error for %s that no partner reported", describe(response_serial)));
          return;
        end
      end
      default: begin
        if (data != 0) begin
          fail($sformatf("error response for %s carries data", describe(response_serial)));
          return;
        end
      end
    endcase
    response_index++;
    expected_beats = (status <= 1 || response_data_beats > 0) ? r.len_m1 + 1 : 1;
    if (last != (response_index == expected_beats)) begin
      fail($sformatf("last on beat %0d of %0d in the response of %s (status %0d)", response_index,
                     expected_beats, describe(response_serial), status));
      return;
    end
    if (last) begin
      requests[response_serial].responded = 1;
      requests[response_serial].response_status = status;
      requests[response_serial].response_data_beats = response_data_beats;
      rtag_busy[tag] = 0;
      reads_outstanding--;
      unresolved.delete(response_serial);
      reads_answered++;
      if (status == 1) completer_errors++;
      response_serial = 0;
    end
  endfunction

  // link down and abort, as software sees them
  function automatic void link_down_start(int link);
    down_start_ns[link] = $realtime;
  endfunction

  function automatic void link_down_end(int link);
    foreach (unresolved[serial]) begin
      requests[serial].exposed = 1;
    end
    if (down_start_ns[link] < 0.0) down_start_ns[link] = $realtime;
  endfunction

  function automatic void link_abort(int link);
    abort_t a;
    a.link = link;
    a.down_start_ns = down_start_ns[link];
    a.down_end_ns = $realtime;
    a.abort_ns = $realtime;
    aborts.push_back(a);
    down_start_ns[link] = -1.0;
  endfunction

  function automatic int first_abort(int link, real after_ns);
    foreach (aborts[i]) begin
      if ((link < 0 || aborts[i].link == link) && aborts[i].abort_ns > after_ns) return i;
    end
    return -1;
  endfunction

  // judge every request once traffic has stopped, and give the range that POISON may show
  function automatic void resolve(output int poison_low, output int poison_high, output int flags_dropped);
    bit must [STREAMS];
    bit may [STREAMS];
    real must_since [STREAMS];
    must = '{default: 0};
    may = '{default: 0};
    must_since = '{default: 1.0e12};
    flags_dropped = 0;

    // collect poisoned streams
    for (int unsigned serial = resolve_from_serial; serial < next_serial; serial++) begin
      request_t r;
      int a;
      if (!requests.exists(serial)) continue;
      r = requests[serial];
      if (r.epoch != epoch || r.forgiven || r.kind > 1) continue;
      if (r.seen_link >= 0) begin
        a = first_abort(r.seen_link, r.seen_ns);
        if (a < 0) continue;
        if (r.performed && r.performed_ns < aborts[a].down_start_ns - SURE_BEFORE_NS) continue;
        if (!r.performed || r.performed_ns > aborts[a].down_end_ns + SURE_AFTER_NS) begin
          must[r.stream] = 1;
          if (aborts[a].abort_ns < must_since[r.stream]) must_since[r.stream] = aborts[a].abort_ns;
        end else begin
          may[r.stream] = 1;
        end
      end else if (!r.performed && r.exposed) begin
        a = first_abort(-1, r.accept_ns);
        if (r.kind == 0 && a >= 0) begin
          must[r.stream] = 1;
          if (aborts[a].abort_ns < must_since[r.stream]) must_since[r.stream] = aborts[a].abort_ns;
        end else begin
          may[r.stream] = 1;
        end
      end
    end

    // judge every request
    for (int unsigned serial = resolve_from_serial; serial < next_serial; serial++) begin
      request_t r;
      int s;
      if (!requests.exists(serial)) continue;
      r = requests[serial];
      if (r.epoch != epoch || r.forgiven) continue;
      s = r.stream;
      case (r.kind)
        0: begin
          if (!r.performed && !r.exposed) begin
            fail($sformatf("%s was never completed (seen on link %0d)", describe(serial), r.seen_link));
            return;
          end
        end
        1: begin
          if (r.performed) begin
            if (must[s] && r.accept_ns > must_since[s]) begin
              fail($sformatf("%s was delivered although its stream was poisoned", describe(serial)));
              return;
            end
          end else if (r.seen_link >= 0) begin
            if (!r.completion_lost && !r.exposed) begin
              fail($sformatf("%s reached link %0d but was never completed", describe(serial), r.seen_link));
              return;
            end
          end else if (!r.exposed) begin
            if ((must[s] || may[s]) && first_abort(-1, 0.0) >= 0
                && r.accept_ns > aborts[first_abort(-1, 0.0)].abort_ns) begin
              flags_dropped++;
              unresolved.delete(serial);
              remove_serial(pending_flags[s], serial);
              requests[serial].forgiven = 1;
            end else begin
              fail($sformatf("%s was never delivered", describe(serial)));
              return;
            end
          end
        end
        2: begin
          if (r.len_m1 > 3) continue;
          if (!r.responded) begin
            fail($sformatf("%s was never answered", describe(serial)));
            return;
          end
          if (r.response_status == 2 && !r.exposed) begin
            fail($sformatf("%s answered as aborted, but no link went down while it was outstanding",
                           describe(serial)));
            return;
          end
          if (r.response_status == 3 && !must[s] && !may[s]) begin
            fail($sformatf("%s answered as poisoned, but its stream lost nothing", describe(serial)));
            return;
          end
          if (must[s] && r.accept_ns > must_since[s] && r.response_status != 3) begin
            fail($sformatf("%s of a poisoned stream answered with status %0d", describe(serial),
                           r.response_status));
            return;
          end
          if (r.seen_link >= 0 && !r.read_sent && r.response_status != 2) begin
            fail($sformatf("%s lost on link %0d answered with status %0d", describe(serial), r.seen_link,
                           r.response_status));
            return;
          end
        end
        default: ;
      endcase
    end

    poison_low = 0;
    poison_high = 0;
    for (int s = 0; s < STREAMS; s++) begin
      if (must[s]) poison_low++;
      if (must[s] || may[s]) poison_high++;
    end
  endfunction

  // give up lost requests when software clears POISON
  function automatic void clear_poison();
    foreach (unresolved[serial]) begin
      if (requests[serial].kind <= 1) begin
        requests[serial].forgiven = 1;
        if (requests[serial].kind == 0) begin
          remove_serial(pending_writes[requests[serial].stream], serial);
        end else begin
          remove_serial(pending_flags[requests[serial].stream], serial);
        end
      end
    end
    unresolved.delete();
    aborts.delete();
    resolve_from_serial = next_serial;
  endfunction

  function automatic int unresolved_count();
    return unresolved.size();
  endfunction

  function automatic int open_unexposed();
    int count;
    count = 0;
    foreach (unresolved[serial]) begin
      if (!requests[serial].exposed) count++;
    end
    return count;
  endfunction

  function automatic string describe_open(int limit);
    string text;
    int shown;
    text = "";
    shown = 0;
    foreach (unresolved[serial]) begin
      if (shown == limit) break;
      text = {text, $sformatf(" %s (seen on %0d)", describe(serial), requests[serial].seen_link)};
      if (requests[serial].exposed) text = {text, " exposed"};
      shown++;
    end
    return text;
  endfunction

  // latest completion of an earlier write or flag of the same stream
  function automatic real dependency_done_ns(int unsigned serial);
    real latest;
    int stream;
    latest = 0.0;
    stream = requests[serial].stream;
    for (int unsigned s = resolve_from_serial; s < serial; s++) begin
      if (!requests.exists(s)) continue;
      if (requests[s].stream != stream || requests[s].kind > 1 || requests[s].epoch != epoch) continue;
      if (requests[s].performed && requests[s].performed_ns > latest) latest = requests[s].performed_ns;
    end
    return latest;
  endfunction

endpackage
