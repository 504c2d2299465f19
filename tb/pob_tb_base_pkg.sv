// Testbench shared state

package pob_tb_base_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import pob_pkg::*;

  localparam int LINKS = 4;
  localparam int LANES = 4;
  localparam int STREAMS = 512;

  // address marks, so that a partner can tell which request a header belongs to
  localparam logic [3:0] MARK_WRITE = 4'h1;
  localparam logic [3:0] MARK_FLAG = 4'h2;
  localparam logic [3:0] MARK_OTHER = 4'h3;

  // run state
  string test_name = "";
  bit failed = 0;
  bit config_ready = 0;
  real core_period_ns = 1.176;
  longint core_half_ps = 588;
  longint unsigned core_cycle = 0;
  real progress_ns = 0.0;
  real watchdog_ns = 100000.0;

  // Falling edges of the slower clocks are placed on a core clock edge, because every distinct
  // event time costs a full evaluation of the design; only rising edges carry the clocks' phases.
  function automatic real core_edge_after(real time_ns);
    longint edges;
    edges = longint'($ceil(time_ns * 1000.0 / real'(core_half_ps)));
    return real'(edges * core_half_ps) / 1000.0;
  endfunction

  // failure and progress reports
  function automatic void fail(string text);
    if (!failed) begin
      failed = 1;
      $display("%10.1f ns ERROR %s", $realtime, text);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("%10.1f ns %s: %s", $realtime, test_name, text);
  endfunction

  function automatic void mark_progress();
    progress_ns = $realtime;
  endfunction

  // random numbers
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic void random_seed(int unsigned value);
    random_state = (value == 0) ? 32'h2545_F491 : value;
    repeat (8) void'(random32());
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  function automatic real random_real(real low, real high);
    return low + (high - low) * real'(random32() % 1000001) / 1000000.0;
  endfunction

  // data patterns
  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [255:0] write_beat(int unsigned serial, int beat);
    logic [255:0] value;
    for (int w = 0; w < 8; w++) begin
      value[32*w +: 32] = mix32(serial * 64 + beat * 8 + w + 32'h0100_0000);
    end
    return value;
  endfunction

  function automatic logic [255:0] fill_beat(logic [47:0] address);
    logic [255:0] value;
    for (int w = 0; w < 8; w++) begin
      value[32*w +: 32] = mix32(address[36:5] * 8 + w + 32'h5A00_0000);
    end
    return value;
  endfunction

  function automatic logic [31:0] flag_value(int unsigned serial);
    return mix32(serial ^ 32'hF1A6_0000);
  endfunction

  function automatic logic [47:0] request_address(logic [3:0] mark, int unsigned serial);
    return {mark, serial[27:0], 16'h0000};
  endfunction

  // consumer memory, shared by the four partners, one entry per 32-byte beat
  logic [255:0] memory [longint unsigned];

  function automatic logic [255:0] memory_read(logic [47:0] address);
    longint unsigned key;
    key = longint'({16'h0, address} >> 5);
    if (memory.exists(key)) return memory[key];
    return fill_beat(address);
  endfunction

  function automatic void memory_write(logic [47:0] address, logic [255:0] value);
    memory[longint'({16'h0, address} >> 5)] = value;
  endfunction

  // fabric traffic knobs
  typedef struct {
    int kind;
    int stream;
    int len_m1;
    int wrong_last;
    bit keep;
  } directed_t;

  directed_t directed_queue [$];
  int unsigned directed_serials [$];
  bit random_traffic = 0;
  int offer_percent = 100;
  int gap_percent = 0;
  int hold_at_beat = -1;
  int flag_per_mille = 0;
  int read_per_mille = 0;
  int write_len_min = 0;
  int write_len_max = 7;
  int read_len_min = 0;
  int read_len_max = 3;
  int stream_base = 0;
  int stream_count = 64;
  int stream_stride = 1;
  int reads_outstanding_max = 32;
  bit junk_fields = 0;
  int response_ready_percent = 100;

  // fabric measurements
  longint unsigned measure_start_cycle = 0;
  longint unsigned measure_end_cycle = 0;
  longint unsigned measured_transfers = 0;
  longint unsigned measured_response_beats = 0;
  longint unsigned accepted_transfers = 0;
  longint unsigned accepted_requests = 0;
  longint unsigned response_beats = 0;
  bit fabric_idle = 1;
  int reads_outstanding = 0;
  int last_ready_delay = -1;

  // reset requests (cycles of the reset's own clock), taken by the domain's driver
  int core_reset_request = 0;
  int reg_reset_request = 0;
  int tx_reset_request [LINKS] = '{default: 0};
  int rx_reset_request [LINKS][LANES] = '{default: '{default: 0}};
  bit core_in_reset = 1;
  bit reg_in_reset = 1;
  bit tx_in_reset [LINKS] = '{default: 1};
  bit rx_in_reset [LINKS][LANES] = '{default: '{default: 1}};
  real core_reset_start_ns = 0.0;

  // link partner knobs
  real link_ppm [LINKS] = '{default: 0.0};
  real lane_ppm [LINKS][LANES] = '{default: '{default: 0.0}};
  real lane_delay_ns [LINKS][LANES] = '{default: '{default: 0.0}};
  real tx_phase_ns [LINKS] = '{default: 0.0};
  real write_latency_min_ns [LINKS] = '{default: 80.0};
  real write_latency_max_ns [LINKS] = '{default: 120.0};
  real read_latency_min_ns [LINKS] = '{default: 80.0};
  real read_latency_max_ns [LINKS] = '{default: 120.0};
  real flag_latency_extra_ns [LINKS] = '{default: 0.0};
  bit hold_completions [LINKS] = '{default: 0};
  bit lose_completions [LINKS] = '{default: 0};
  bit hold_tag_valid [LINKS] = '{default: 0};
  int hold_tag [LINKS] = '{default: 0};
  bit [255:0] held_tags [LINKS] = '{default: '0};
  int idle_percent [LINKS] = '{default: 0};
  int read_error_next [LINKS] = '{default: 0};
  bit duplicate_next [LINKS] = '{default: 0};
  bit partner_reset_request [LINKS] = '{default: 0};

  // injections on the receive lanes
  localparam int INJECT_BAD_CONTROL = 1;
  localparam int INJECT_BAD_FLIT = 2;
  localparam int INJECT_MISALIGNED_MARKER = 3;
  localparam int INJECT_WRITE_COMPLETION = 4;
  localparam int INJECT_READ_COMPLETION = 5;

  typedef struct {
    int kind;
    int lane;
    int tag;
    int len_m1;
    int status;
  } injection_t;

  injection_t injections [LINKS][$];

  // partner observations
  longint unsigned completions_sent [LINKS] = '{default: 0};
  longint unsigned tagged_headers [LINKS] = '{default: 0};
  longint unsigned headers_inside_write [LINKS] = '{default: 0};
  int tags_outstanding [LINKS] = '{default: 0};
  int last_tag [LINKS] = '{default: -1};
  int completions_pending [LINKS] = '{default: 0};
  int open_write_flits [LINKS] = '{default: -1};
  int read_flits_sending [LINKS] = '{default: 0};
  real last_completion_ns [LINKS] = '{default: 0.0};

  // response beats that the fabric takes even while response_ready_percent holds its ready low
  int response_beats_allowed = 0;

  // register port checks, off until a core reset alone has brought the port out of its power-up state
  bit reg_ack_checked = 1;

  // time from which a partner sends markers at the shortest spacing, -1 for its own spacing
  real marker_due_ns [LINKS] = '{default: -1.0};

endpackage
