// Fabric requester and response sink

module pob_tb_fabric (
  input  logic         core_clk,
  output logic         core_rst,
  output logic         req_valid,
  input  logic         req_ready,
  output logic         req_last,
  output logic [127:0] req_hdr,
  output logic [255:0] req_data,
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic         rsp_last,
  input  logic [7:0]   rsp_tag,
  input  logic [1:0]   rsp_status,
  input  logic [255:0] rsp_data
);

  timeunit 1ns;
  timeprecision 1ps;

  import pob_pkg::*;
  import pob_tb_base_pkg::*;
  import pob_tb_check_pkg::*;

  // request on offer
  bit active = 0;
  bit offered = 0;
  int unsigned serial = 0;
  int kind = 0;
  int len_m1 = 0;
  int stream = 0;
  int rtag = 0;
  int beats = 0;
  int beat = 0;
  int wrong_last = 0;
  logic [47:0] address = '0;
  logic [31:0] value = '0;
  fab_hdr_t header = '0;

  logic [47:0] last_write_address [STREAMS];
  bit last_write_valid [STREAMS] = '{default: 0};

  // next pin values
  // Pins change at the falling edge so that they never race the bridge's own clock tree.
  logic reset_q = 1;
  logic valid_q = 0;
  logic last_q = 0;
  logic [127:0] hdr_q = '0;
  logic [255:0] data_q = '0;
  logic rsp_ready_q = 0;

  int reset_left = 0;
  int reset_cycles = 0;
  int since_reset = 0;
  bit ready_seen = 0;
  bit releasing = 0;

  initial begin
    core_rst = 1;
    req_valid = 0;
    req_last = 0;
    req_hdr = '0;
    req_data = '0;
    rsp_ready = 0;
  end

  function automatic void start(int new_kind, int new_stream, int new_len_m1, int new_wrong_last);
    kind = new_kind;
    stream = new_stream % STREAMS;
    len_m1 = new_len_m1;
    wrong_last = new_wrong_last;
    rtag = 0;
    if (kind == 2) begin
      rtag = allocate_rtag();
      if (rtag < 0) return;
    end
    serial = new_serial();
    value = 0;
    case (kind)
      0: address = request_address(MARK_WRITE, serial);
      1: begin
        address = request_address(MARK_FLAG, serial);
        value = flag_value(serial);
      end
      2: address = last_write_valid[stream] ? last_write_address[stream] : request_address(MARK_OTHER, serial);
      default: address = request_address(MARK_OTHER, serial);
    endcase
    beats = (kind == 0 || kind == 3) ? len_m1 + 1 : 1;
    beat = 0;
    offered = 0;
    header = '0;
    header.kind = 2'(kind);
    header.len_m1 = 3'(len_m1);
    header.stream = 9'(stream);
    header.rtag = 8'(rtag);
    header.addr = address;
    header.value = value;

    // fields that the request kind does not use, to check that the bridge ignores them
    if (junk_fields) begin
      logic [31:0] junk;
      junk = mix32(serial ^ 32'h00BE_EF00);
      if (kind != 2) header.rtag = junk[7:0];
      if (kind != 1) header.value = junk;
      if (kind == 1) header.len_m1 = junk[10:8];
      header.reserved = {junk[25:0]};
    end
    active = 1;
  endfunction

  function automatic void start_random();
    int pick;
    int new_stream;
    pick = random_range(0, 999);
    new_stream = stream_base + stream_stride * random_range(0, stream_count - 1);
    if (pick < flag_per_mille) begin
      start(1, new_stream, 0, 0);
    end else if (pick < flag_per_mille + read_per_mille && reads_outstanding < reads_outstanding_max) begin
      start(2, new_stream, random_range(read_len_min, read_len_max), 0);
    end else begin
      start(0, new_stream, random_range(write_len_min, write_len_max), 0);
    end
    if (!active) start(0, new_stream, random_range(write_len_min, write_len_max), 0);
  endfunction

  function automatic bit beat_last(int index);
    case (wrong_last)
      1: return index == beats - 1 || index == beats - 2;
      2: return 0;
      default: return index == beats - 1;
    endcase
  endfunction

  // offer the next transfer
  function automatic void drive_next();
    if (!active) begin
      if (directed_queue.size() > 0) begin
        directed_t d;
        d = directed_queue[0];
        start(d.kind, d.stream, d.len_m1, d.wrong_last);
        if (active) begin
          void'(directed_queue.pop_front());
          if (d.keep) directed_serials.push_back(serial);
        end
      end else if (random_traffic && chance(offer_percent)) begin
        start_random();
      end
    end
    if (active && !offered && (chance(gap_percent) || beat == hold_at_beat)) begin
      valid_q <= 0;
    end else if (active) begin
      offered = 1;
      valid_q <= 1;
      hdr_q <= header;
      data_q <= (kind == 0) ? write_beat(serial, beat) : {8{mix32(serial ^ 32'h00DA_7A00)}};
      last_q <= beat_last(beat);
    end else begin
      valid_q <= 0;
      last_q <= 0;
    end
    fabric_idle = !active && directed_queue.size() == 0 && !random_traffic;
  endfunction

  function automatic void take_transfer();
    accepted_transfers++;
    if (core_cycle >= measure_start_cycle && core_cycle < measure_end_cycle) measured_transfers++;
    if (beat == 0) begin
      accept(serial, kind, len_m1, stream, address, value, rtag);
      if (kind == 0) begin
        last_write_address[stream] = address;
        last_write_valid[stream] = 1;
      end
    end
    beat++;
    offered = 0;
    if (beat == beats) active = 0;
  endfunction

  always @(posedge core_clk) begin
    core_cycle++;

    // drive the core reset
    if (reset_left == 0 && core_reset_request > 0) begin
      reset_left = core_reset_request;
      core_reset_request = 0;
    end
    releasing = 0;
    if (reset_left > 0) begin
      reset_q <= 1;
      reset_left--;
      core_in_reset = 1;
    end else begin
      if (core_rst) releasing = 1;
      reset_q <= 0;
      core_in_reset = 0;
    end

    // check and take this edge's handshakes
    if (core_rst) begin
      if (reset_cycles == 0) begin
        core_reset();
        active = 0;
        last_write_valid = '{default: 0};
      end
      reset_cycles++;
      since_reset = 0;
      ready_seen = 0;
      last_ready_delay = -1;
      if (reset_cycles > 5 && req_ready) fail("fab_req_ready high during core reset");
      if (reset_cycles > 5 && rsp_valid) fail("fab_rsp_valid high during core reset");
    end else begin
      reset_cycles = 0;
      since_reset++;
      if (req_ready && !ready_seen) begin
        ready_seen = 1;
        last_ready_delay = since_reset;
        if (since_reset <= 256) fail($sformatf("fab_req_ready high %0d cycles after core reset", since_reset));
      end
      if (req_valid && req_ready) take_transfer();
      if (rsp_valid && rsp_ready) begin
        response_beat(int'(rsp_tag), int'(rsp_status), rsp_last, rsp_data);
        if (response_beats_allowed > 0) response_beats_allowed--;
        if (core_cycle >= measure_start_cycle && core_cycle < measure_end_cycle) measured_response_beats++;
      end
    end

    // offer the next cycle
    if (!core_rst || releasing) begin
      drive_next();
      rsp_ready_q <= chance(response_ready_percent) || response_beats_allowed > 0;
    end else begin
      valid_q <= 0;
      last_q <= 0;
      rsp_ready_q <= 0;
      fabric_idle = !active && directed_queue.size() == 0 && !random_traffic;
    end
  end

  always @(negedge core_clk) begin
    core_rst <= reset_q;
    req_valid <= valid_q;
    req_last <= last_q;
    req_hdr <= hdr_q;
    req_data <= data_q;
    rsp_ready <= rsp_ready_q;
  end

endmodule
