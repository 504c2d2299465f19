// Link partner model

module pob_tb_partner (
  input  int               link,
  output logic             tx_clk,
  output logic             tx_rst,
  input  logic             tx_valid,
  input  logic             tx_head,
  input  logic [127:0]     tx_data,
  output logic [3:0]       rx_clk,
  output logic [3:0]       rx_rst,
  output logic [3:0][31:0] rx_data,
  output logic [3:0]       rx_ctrl
);

  timeunit 1ns;
  timeprecision 1ps;

  import pob_pkg::*;
  import pob_tb_base_pkg::*;
  import pob_tb_check_pkg::*;

  localparam int RING = 32;

  // markers come at most this many word positions apart, well inside 64 flits
  localparam int MARKER_GAP_MIN = 15;
  localparam int MARKER_GAP_MAX = 40;
  localparam int MARKER_SPACING_LIMIT = 63;

  typedef struct {
    bit is_read;
    int unsigned serial;
    int tag;
    int status;
    int len_m1;
    real due_ns;
    logic [7:0][255:0] data;
  } completion_t;

  completion_t completions [$];

  // receive state of the transmit link
  bit open_write = 0;
  int unsigned write_serial = 0;
  int write_flits = 0;
  int write_flits_total = 0;
  int write_tag = 0;
  int unsigned tag_serial [256] = '{default: 0};
  int unsigned last_held_serial = 0;
  int tx_reset_left = 0;
  int tx_reset_cycles = 0;
  logic tx_reset_q = 1;
  bit header_due = 1;

  // lane slot stream
  logic [3:0][31:0] ring_word [RING];
  logic [3:0] ring_ctrl [RING];
  int next_slot = 0;
  int slots_since_marker = 0;
  int marker_gap = 16;
  int read_flits_left = 0;
  logic [7:0][255:0] read_flit_data = '0;
  int read_flit_index = 0;

  // transmit clock
  initial begin
    real rise;
    tx_clk = 0;
    wait (config_ready);
    rise = $realtime + 0.05 + tx_phase_ns[link];
    forever begin
      #((rise - $realtime) * 1ns);
      tx_clk = 1;
      #((core_edge_after(rise + 0.3) - $realtime) * 1ns);
      tx_clk = 0;
      rise += 2.0;
    end
  end

  initial tx_rst = 1;

  function automatic void update_pending();
    completions_pending[link] = completions.size() + read_flits_left + (open_write ? 1 : 0);
    open_write_flits[link] = open_write ? write_flits : -1;
    read_flits_sending[link] = read_flits_left;
  endfunction

  // completions
  function automatic void schedule(bit is_read, int unsigned serial, int tag, int len_m1, real latency_ns);
    completion_t c;
    if (lose_completions[link]) begin
      completion_lost(serial);
      return;
    end
    c = '{default: 0};
    c.is_read = is_read;
    c.serial = serial;
    c.tag = tag;
    c.len_m1 = len_m1;
    c.due_ns = $realtime + latency_ns;
    if (is_read) begin
      c.status = read_error_next[link];
      read_error_next[link] = 0;
      for (int b = 0; b <= len_m1; b++) begin
        c.data[b] = memory_read(requests[serial].addr + 48'(32 * b));
      end
    end
    completions.push_back(c);
    update_pending();
  endfunction

  function automatic void model_reset();
    foreach (completions[i]) completion_lost(completions[i].serial);
    if (open_write) completion_lost(write_serial);
    completions.delete();
    open_write = 0;
    tag_serial = '{default: 0};
    tags_outstanding[link] = 0;
    last_held_serial = 0;
    last_tag[link] = -1;
    injections[link].delete();
    update_pending();
  endfunction

  function automatic void take_tag(int tag, int unsigned serial);
    if (tag_serial[tag] != 0) begin
      fail($sformatf("link %0d: tag %0d given to %s while %s still holds it", link, tag, describe(serial),
                     describe(tag_serial[tag])));
    end
    tag_serial[tag] = serial;
    tagged_headers[link]++;
    tags_outstanding[link]++;
    last_tag[link] = tag;
  endfunction

  // flits from the bridge
  function automatic void receive_header(link_hdr_t header);
    int unsigned serial;
    real latency;
    if (open_write && write_flits % 2 == 1) begin
      fail($sformatf("link %0d: header between the two flits of beat %0d", link, write_flits / 2));
      return;
    end
    if (open_write && header.kind == KIND_WRITE) begin
      fail($sformatf("link %0d: write header inside the open %s", link, describe(write_serial)));
      return;
    end
    serial = match_header(link, header);
    if (serial == 0) return;
    if (open_write) headers_inside_write[link]++;
    if (header.kind != KIND_READ) take_tag(int'(header.link_tag), serial);
    if (header.kind != KIND_WRITE && is_current(serial)) begin
      if (serial < last_held_serial) begin
        fail($sformatf("link %0d: %s arrived after the later held %s", link, describe(serial),
                       describe(last_held_serial)));
      end
      last_held_serial = serial;
    end
    seen(serial, link, header.kind == KIND_READ ? -1 : int'(header.link_tag));
    case (header.kind)
      KIND_WRITE: begin
        open_write = 1;
        write_serial = serial;
        write_flits = 0;
        write_flits_total = 2 * (int'(header.len_m1) + 1);
        write_tag = int'(header.link_tag);
      end
      KIND_FLAG: begin
        latency = random_real(write_latency_min_ns[link], write_latency_max_ns[link]) + flag_latency_extra_ns[link];
        schedule(0, serial, int'(header.link_tag), 0, latency);
      end
      default: begin
        latency = random_real(read_latency_min_ns[link], read_latency_max_ns[link]);
        schedule(1, serial, int'(header.rtag), int'(header.len_m1), latency);
      end
    endcase
    update_pending();
  endfunction

  function automatic void receive_data(logic [127:0] flit);
    logic [255:0] beat;
    if (!open_write) begin
      fail($sformatf("link %0d: data flit outside a write", link));
      return;
    end
    beat = write_beat(write_serial, write_flits / 2);
    if (flit != beat[128*(write_flits % 2) +: 128]) begin
      fail($sformatf("link %0d: flit %0d of %s is %h, expected %h", link, write_flits, describe(write_serial),
                     flit, beat[128*(write_flits % 2) +: 128]));
      return;
    end
    write_flits++;
    if (write_flits == write_flits_total) begin
      open_write = 0;
      schedule(0, write_serial, write_tag, 0, random_real(write_latency_min_ns[link], write_latency_max_ns[link]));
    end
    update_pending();
  endfunction

  always @(posedge tx_clk) begin
    // drive the transmit reset
    if (tx_reset_left == 0 && tx_reset_request[link] > 0) begin
      tx_reset_left = tx_reset_request[link];
      tx_reset_request[link] = 0;
    end
    if (tx_reset_left > 0) begin
      tx_reset_q <= 1;
      tx_reset_left--;
      tx_in_reset[link] = 1;
    end else begin
      tx_reset_q <= 0;
      tx_in_reset[link] = 0;
    end
    tx_reset_cycles = tx_rst ? tx_reset_cycles + 1 : 0;

    if (partner_reset_request[link]) begin
      model_reset();
      partner_reset_request[link] = 0;
    end

    // take a flit
    // A flit met by the transmit reset is lost with the rest of the FIFO.
    if (tx_valid && tx_reset_cycles >= 3) fail($sformatf("link %0d: flit sent during transmit reset", link));
    if (tx_rst) header_due = 1;
    if (tx_valid && !tx_rst) begin
      if (header_due && !tx_head) fail($sformatf("link %0d: data flit first after a transmit reset", link));
      header_due = 0;
      if (tx_head) receive_header(link_hdr_t'(tx_data));
      else receive_data(tx_data);
    end
  end

  // drive the bridge's inputs at the falling edge, clear of its clock tree
  always @(negedge tx_clk) tx_rst <= tx_reset_q;

  // pick any due completion, so that a link completes out of order
  function automatic int pick_completion();
    int candidates [$];
    if (hold_completions[link]) return -1;
    foreach (completions[i]) begin
      if (completions[i].due_ns <= $realtime
          && !(hold_tag_valid[link] && !completions[i].is_read && completions[i].tag == hold_tag[link])
          && !(!completions[i].is_read && held_tags[link][completions[i].tag])) begin
        candidates.push_back(i);
      end
    end
    if (candidates.size() == 0) return -1;
    return candidates[random_range(0, candidates.size() - 1)];
  endfunction

  function automatic logic [127:0] completion_flit(int kind, int tag, int status, int len_m1);
    rx_hdr_t header;
    header = {random32(), random32(), random32(), random32()};
    header.kind = 2'(kind);
    header.tag = 8'(tag);
    if (kind == int'(FLIT_READ_CPL)) begin
      header.status = 2'(status);
      header.len_m1 = 3'(len_m1);
    end
    return 128'(header);
  endfunction

  function automatic logic [127:0] send_completion(int index);
    completion_t c;
    request_t r;
    c = completions[index];
    completions.delete(index);
    r = requests[c.serial];
    if (c.is_read) begin
      read_sent(c.serial, c.status, c.data);
      read_flits_left = 2 * (c.len_m1 + 1);
      read_flit_data = c.data;
      read_flit_index = 0;
      update_pending();
      return completion_flit(int'(FLIT_READ_CPL), c.tag, c.status, c.len_m1);
    end
    if (r.kind == 0) begin
      for (int b = 0; b <= r.len_m1; b++) memory_write(r.addr + 48'(32 * b), write_beat(c.serial, b));
    end else begin
      memory_write(r.addr, {224'd0, r.value});
    end
    performed(c.serial, link);
    tag_serial[c.tag] = 0;
    tags_outstanding[link]--;
    completions_sent[link]++;
    last_completion_ns[link] = $realtime;
    if (duplicate_next[link]) begin
      injection_t again;
      again = '{kind: INJECT_WRITE_COMPLETION, lane: 0, tag: c.tag, len_m1: 0, status: 0};
      injections[link].push_front(again);
      duplicate_next[link] = 0;
    end
    update_pending();
    return completion_flit(int'(FLIT_WRITE_CPL), c.tag, 0, 0);
  endfunction

  function automatic void put_flit(int index, logic [127:0] flit);
    for (int l = 0; l < LANES; l++) ring_word[index][l] = flit[32*l +: 32];
    ring_ctrl[index] = 4'b0000;
  endfunction

  function automatic void put_control(int index, logic [31:0] word);
    for (int l = 0; l < LANES; l++) ring_word[index][l] = word;
    ring_ctrl[index] = 4'b1111;
  endfunction

  // one word position on all four lanes
  function automatic void make_slot(int index);
    int picked;
    bit marker_due;
    put_control(index, LANE_IDLE);

    // send a marker when due, never inside a read completion
    // A run can hold markers back until a given time and send them every 16 word positions from then
    // on, within the spacing of 16 to 64 positions that the far end must keep.
    if (marker_due_ns[link] >= 0.0) begin
      marker_due = (slots_since_marker >= MARKER_GAP_MIN && $realtime >= marker_due_ns[link])
                || slots_since_marker >= MARKER_SPACING_LIMIT;
    end else begin
      marker_due = slots_since_marker >= marker_gap;
    end
    if (marker_due && read_flits_left == 0) begin
      put_control(index, LANE_MARKER);
      slots_since_marker = 0;
      marker_gap = random_range(MARKER_GAP_MIN, MARKER_GAP_MAX);
      return;
    end
    slots_since_marker++;

    // continue read data
    if (read_flits_left > 0) begin
      if (chance(idle_percent[link])) return;
      put_flit(index, read_flit_data[read_flit_index / 2][128*(read_flit_index % 2) +: 128]);
      read_flit_index++;
      read_flits_left--;
      update_pending();
      return;
    end

    // injected words and flits
    if (injections[link].size() > 0) begin
      injection_t inject;
      inject = injections[link].pop_front();
      case (inject.kind)
        INJECT_BAD_CONTROL: begin
          ring_word[index][inject.lane] = 32'hBAD0_C0DE;
        end
        INJECT_BAD_FLIT: begin
          put_flit(index, {random32(), random32(), random32(), random32()} & ~128'h3 | 128'(inject.status));
        end
        INJECT_MISALIGNED_MARKER: begin
          put_control(index, LANE_MARKER);
          ring_word[index][inject.lane] = LANE_IDLE;
          slots_since_marker = 0;
        end
        INJECT_WRITE_COMPLETION: begin
          put_flit(index, completion_flit(int'(FLIT_WRITE_CPL), inject.tag, 0, 0));
        end
        default: begin
          put_flit(index, completion_flit(int'(FLIT_READ_CPL), inject.tag, inject.status, inject.len_m1));
          for (int b = 0; b <= inject.len_m1; b++) begin
            read_flit_data[b] = {8{random32()}};
          end
          read_flits_left = 2 * (inject.len_m1 + 1);
          read_flit_index = 0;
        end
      endcase
      return;
    end

    // start a completion
    if (completions.size() == 0 || chance(idle_percent[link])) return;
    picked = pick_completion();
    if (picked >= 0) put_flit(index, send_completion(picked));
  endfunction

  function automatic void fill_slots(int upto);
    while (next_slot <= upto) begin
      make_slot(next_slot % RING);
      next_slot++;
    end
  endfunction

  // receive lanes
  // Each lane has its own clock at the link's rate, with its own phase and word delay. A lane with
  // its own ppm offset runs ahead of or behind the others in the slot stream, as a partner whose
  // lanes do not share one word rate would.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic lane_clock = 0;
    logic lane_reset = 1;
    logic [31:0] lane_word = LANE_IDLE;
    logic lane_control = 1;
    int edges = 0;
    int word_delay = 0;
    int reset_left = 0;

    assign rx_clk[l] = lane_clock;
    assign rx_rst[l] = lane_reset;
    assign rx_data[l] = lane_word;
    assign rx_ctrl[l] = lane_control;

    initial begin : clock
      real period;
      real start;
      real rise;
      real own_ppm;
      longint periods;
      wait (config_ready);
      own_ppm = 0.0;
      period = 2.0 / (1.0 + link_ppm[link] * 1.0e-6);
      word_delay = int'($floor(lane_delay_ns[link][l] / period));
      start = $realtime + 0.1 + lane_delay_ns[link][l] - word_delay * period;
      periods = 0;
      forever begin
        rise = start + periods * period;
        #((rise - $realtime) * 1ns);
        lane_clock = 1;
        #((core_edge_after(rise + 0.3) - $realtime) * 1ns);
        lane_clock = 0;
        periods++;

        // restart the period count when the lane's own offset changes
        if (lane_ppm[link][l] != own_ppm) begin
          own_ppm = lane_ppm[link][l];
          period = 2.0 / (1.0 + (link_ppm[link] + own_ppm) * 1.0e-6);
          start = rise;
          periods = 1;
        end
      end
    end

    // drive the lane at the falling edge, clear of the bridge's capture edge
    always @(negedge lane_clock) begin
      int slot;

      // drive the lane reset
      if (reset_left == 0 && rx_reset_request[link][l] > 0) begin
        reset_left = rx_reset_request[link][l];
        rx_reset_request[link][l] = 0;
      end
      if (reset_left > 0) begin
        lane_reset <= 1;
        reset_left--;
        rx_in_reset[link][l] = 1;
      end else begin
        lane_reset <= 0;
        rx_in_reset[link][l] = 0;
      end

      // send this lane's word of the slot
      slot = edges - word_delay;
      edges++;
      if (slot >= 0) begin
        fill_slots(slot);
        lane_word <= ring_word[slot % RING][l];
        lane_control <= ring_ctrl[slot % RING][l];
      end else begin
        lane_word <= LANE_IDLE;
        lane_control <= 1;
      end
    end
  end

endmodule
