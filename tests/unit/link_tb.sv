// Link partition smoke test

`timescale 1ns/1fs

module link_tb #(
  parameter int EB_DEPTH = 16
);

  localparam real CORE_HALF = 0.588;
  localparam real TX_HALF = 1.0;
  localparam real CORE_PERIOD = 2.0 * CORE_HALF;
  localparam real TX_PERIOD = 2.0 * TX_HALF;
  localparam int MARKER_GAP = 48;
  localparam int RING = 256;

  // symbols of the far-end transmitter
  localparam int SYM_IDLE = 0;
  localparam int SYM_MARKER = 1;
  localparam int SYM_FLIT = 2;
  localparam int SYM_MISALIGN = 3;
  localparam int SYM_BAD_CONTROL = 4;
  localparam int SYM_UNKNOWN = 5;
  localparam int SYM_UNKNOWN_IDLE = 6;

  localparam logic [31:0] UNKNOWN_WORD = 32'h1234_5678;

  localparam int EXPECT_NONE = 0;
  localparam int EXPECT_CPL = 1;
  localparam int EXPECT_BEAT = 2;

  typedef struct packed {
    logic [7:0]   tag;
    logic [1:0]   status;
    logic         last;
    logic [255:0] data;
  } beat_t;

  typedef struct {
    int           kind;
    logic [127:0] flit;
    int           expect_kind;
    logic [7:0]   tag;
    beat_t        beat;
    bit           continues;
    bit [3:0]     control_lanes;
  } symbol_t;

  typedef struct {
    logic [7:0] tag;
    bit         lossy;
    int         position;
  } cpl_expect_t;

  typedef struct {
    beat_t beat;
    bit    lossy;
  } beat_expect_t;

  typedef struct {
    bit           head;
    logic [127:0] data;
    bit           lossy;
    real          issued;
  } flit_expect_t;

  typedef struct {
    bit           hdr_valid;
    logic [127:0] hdr;
    bit           data_valid;
    logic [255:0] data;
  } row_t;

  // clocks and pins
  logic         core_clk = 1'b0;
  logic         core_rst = 1'b1;
  logic [3:0]   rx_clk = '0;
  logic [3:0]   rx_rst = '1;
  logic [31:0]  rx_data [4];
  logic [3:0]   rx_ctrl = '1;
  logic         tx_clk = 1'b0;
  logic         tx_rst = 1'b1;
  logic         tx_valid;
  logic         tx_head;
  logic [127:0] tx_data;
  logic         scan_clk = 1'b0;
  logic [3:0]   scan_out;
  logic         iss_hdr_valid = 1'b0;
  logic [127:0] iss_hdr = '0;
  logic         iss_data_valid = 1'b0;
  logic [255:0] iss_data = '0;
  logic         cpl_valid;
  logic [7:0]   cpl_tag;
  logic         rdc_valid;
  logic         rdc_ready = 1'b1;
  logic         rdc_last;
  logic [7:0]   rdc_tag;
  logic [1:0]   rdc_status;
  logic [255:0] rdc_data;
  logic         sts_up;
  logic         sts_tx_credit;
  logic [2:0]   sts_error;
  logic         cfg_enable = 1'b0;

  localparam int EB_CODE_BITS = $clog2(EB_DEPTH) + 1;

  pob_link #(.EB_DEPTH(EB_DEPTH)) dut (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .rx_clk_0(rx_clk[0]),
    .rx_rst_0(rx_rst[0]),
    .rx_data_0(rx_data[0]),
    .rx_ctrl_0(rx_ctrl[0]),
    .rx_clk_1(rx_clk[1]),
    .rx_rst_1(rx_rst[1]),
    .rx_data_1(rx_data[1]),
    .rx_ctrl_1(rx_ctrl[1]),
    .rx_clk_2(rx_clk[2]),
    .rx_rst_2(rx_rst[2]),
    .rx_data_2(rx_data[2]),
    .rx_ctrl_2(rx_ctrl[2]),
    .rx_clk_3(rx_clk[3]),
    .rx_rst_3(rx_rst[3]),
    .rx_data_3(rx_data[3]),
    .rx_ctrl_3(rx_ctrl[3]),
    .tx_clk(tx_clk),
    .tx_rst(tx_rst),
    .tx_valid(tx_valid),
    .tx_head(tx_head),
    .tx_data(tx_data),
    .scan_clk(scan_clk),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out),
    .iss_hdr_valid(iss_hdr_valid),
    .iss_hdr(iss_hdr),
    .iss_data_valid(iss_data_valid),
    .iss_data(iss_data),
    .cpl_valid(cpl_valid),
    .cpl_tag(cpl_tag),
    .rdc_valid(rdc_valid),
    .rdc_ready(rdc_ready),
    .rdc_last(rdc_last),
    .rdc_tag(rdc_tag),
    .rdc_status(rdc_status),
    .rdc_data(rdc_data),
    .sts_up(sts_up),
    .sts_tx_credit(sts_tx_credit),
    .sts_error(sts_error),
    .cfg_enable(cfg_enable)
  );

  // bookkeeping
  int errors = 0;
  real lane_half;
  real lane_phase [4] = '{0.5, 2.85, 6.5, 4.6};

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("  ERROR at %0.3f ns: %s", $realtime, text);
    end
  endtask

  // clocks
  always #(CORE_HALF) core_clk = ~core_clk;
  always #5.0 scan_clk = ~scan_clk;

  initial begin
    #0.3;
    forever begin
      tx_clk = 1'b1;
      #(TX_HALF);
      tx_clk = 1'b0;
      #(TX_HALF);
    end
  end

  // far-end stream, one symbol per word position on all four lanes
  symbol_t stream [RING];
  real word_time [4][RING];
  int filled = 0;
  int last_marker = 0;
  bit inside_completion = 1'b0;
  int lane_position [4] = '{-1, -1, -1, -1};
  int rx_reset_cycles [4] = '{0, 0, 0, 0};
  int silent_lane = -1;
  symbol_t rx_pending [$];
  int unknown_position = -1;
  bit rx_lossy = 1'b0;
  cpl_expect_t cpl_expected [$];
  beat_expect_t beat_expected [$];

  // Markers go only between completions, at most MARKER_GAP plus eight
  // positions apart.
  function automatic void fill_to(int position);
    symbol_t symbol;
    while (filled <= position) begin
      symbol.kind = SYM_IDLE;
      symbol.expect_kind = EXPECT_NONE;
      symbol.flit = '0;
      symbol.tag = '0;
      symbol.beat = '0;
      symbol.continues = 1'b0;
      symbol.control_lanes = '0;
      if (filled - last_marker >= MARKER_GAP && !inside_completion) begin
        symbol.kind = SYM_MARKER;
        last_marker = filled;
      end else if (rx_pending.size() != 0 && ($urandom % 4) != 0) begin
        symbol = rx_pending.pop_front();
        inside_completion = symbol.continues;
        if (symbol.kind inside {SYM_UNKNOWN, SYM_UNKNOWN_IDLE}) unknown_position = filled;
      end
      if (symbol.expect_kind == EXPECT_CPL) begin
        cpl_expected.push_back('{tag: symbol.tag, lossy: rx_lossy, position: filled});
      end else if (symbol.expect_kind == EXPECT_BEAT) begin
        beat_expected.push_back('{beat: symbol.beat, lossy: rx_lossy});
      end
      stream[filled % RING] = symbol;
      filled++;
    end
  endfunction

  function automatic void drive_word(int lane, symbol_t symbol);
    case (symbol.kind)
      SYM_IDLE: begin
        rx_ctrl[lane] = 1'b1;
        rx_data[lane] = pob_pkg::LANE_IDLE;
      end
      SYM_MARKER: begin
        rx_ctrl[lane] = 1'b1;
        rx_data[lane] = pob_pkg::LANE_MARKER;
      end
      SYM_MISALIGN: begin
        rx_ctrl[lane] = lane != 2;
        rx_data[lane] = (lane != 2) ? pob_pkg::LANE_MARKER : 32'h1234_5678;
      end
      SYM_BAD_CONTROL: begin
        rx_ctrl[lane] = lane == 1;
        rx_data[lane] = (lane == 1) ? 32'h0000_0055 : symbol.flit[32*lane +: 32];
      end
      SYM_UNKNOWN: begin
        rx_ctrl[lane] = symbol.control_lanes[lane];
        rx_data[lane] = symbol.control_lanes[lane] ? UNKNOWN_WORD : symbol.flit[32*lane +: 32];
      end
      SYM_UNKNOWN_IDLE: begin
        rx_ctrl[lane] = 1'b1;
        rx_data[lane] = symbol.control_lanes[lane] ? UNKNOWN_WORD : pob_pkg::LANE_IDLE;
      end
      default: begin
        rx_ctrl[lane] = 1'b0;
        rx_data[lane] = symbol.flit[32*lane +: 32];
      end
    endcase
  endfunction

  // lane clocks share the far-end rate, each with its own phase
  for (genvar lane = 0; lane < 4; lane++) begin : g_far
    initial begin
      int ppm;
      if (!$value$plusargs("ppm=%d", ppm)) begin
        ppm = 300;
      end
      lane_half = 1.0 / (1.0 + 1.0e-6 * ppm);
      rx_data[lane] = pob_pkg::LANE_IDLE;
      #(lane_phase[lane]);
      forever begin
        rx_clk[lane] = 1'b1;
        #(lane_half);
        rx_clk[lane] = 1'b0;
        lane_position[lane]++;
        fill_to(lane_position[lane]);
        drive_word(lane, stream[lane_position[lane] % RING]);
        if (lane == silent_lane) begin
          rx_ctrl[lane] = 1'b1;
          rx_data[lane] = pob_pkg::LANE_IDLE;
        end
        word_time[lane][lane_position[lane] % RING] = $realtime + lane_half;
        if (rx_reset_cycles[lane] > 0) begin
          rx_rst[lane] = 1'b1;
          rx_reset_cycles[lane]--;
        end else begin
          rx_rst[lane] = 1'b0;
        end
        #(lane_half);
      end
    end
  end

  // queue completions at the far end
  int write_tag = 0;
  int read_tag = 0;

  task automatic send_write_cpl();
    symbol_t symbol;
    symbol.kind = SYM_FLIT;
    symbol.flit = {$urandom, $urandom, $urandom, $urandom};
    symbol.flit[1:0] = pob_pkg::FLIT_WRITE_CPL;
    symbol.flit[9:2] = 8'(write_tag);
    symbol.expect_kind = EXPECT_CPL;
    symbol.tag = 8'(write_tag);
    symbol.beat = '0;
    symbol.continues = 1'b0;
    rx_pending.push_back(symbol);
    write_tag++;
  endtask

  // A read that is to be dropped whole gets no expected beats, and its tag is
  // watched on rdc.
  bit tag_dropped [256] = '{default: 1'b0};

  task automatic send_read_cpl(int len_m1, bit dropped = 1'b0);
    symbol_t symbol;
    logic [1:0] status;
    status = 2'($urandom % 2);
    symbol.kind = SYM_FLIT;
    symbol.flit = {$urandom, $urandom, $urandom, $urandom};
    symbol.flit[1:0] = pob_pkg::FLIT_READ_CPL;
    symbol.flit[9:2] = 8'(read_tag);
    symbol.flit[11:10] = status;
    symbol.flit[14:12] = 3'(len_m1);
    symbol.expect_kind = EXPECT_NONE;
    symbol.tag = '0;
    symbol.beat = '0;
    symbol.continues = 1'b1;
    rx_pending.push_back(symbol);
    for (int beat = 0; beat <= len_m1; beat++) begin
      logic [255:0] data;
      data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      symbol.flit = data[127:0];
      symbol.expect_kind = EXPECT_NONE;
      rx_pending.push_back(symbol);
      symbol.flit = data[255:128];
      symbol.expect_kind = dropped ? EXPECT_NONE : EXPECT_BEAT;
      symbol.beat = '{tag: 8'(read_tag), status: status, last: beat == len_m1, data: data};
      symbol.continues = beat != len_m1;
      rx_pending.push_back(symbol);
    end
    tag_dropped[8'(read_tag)] = dropped;
    read_tag++;
  endtask

  // a read completion that stops after its first beat
  task automatic send_short_read_cpl();
    symbol_t symbol;
    logic [255:0] data;
    symbol.kind = SYM_FLIT;
    symbol.flit = {$urandom, $urandom, $urandom, $urandom};
    symbol.flit[1:0] = pob_pkg::FLIT_READ_CPL;
    symbol.flit[9:2] = 8'(read_tag);
    symbol.flit[11:10] = 2'd0;
    symbol.flit[14:12] = 3'd1;
    symbol.expect_kind = EXPECT_NONE;
    symbol.tag = '0;
    symbol.beat = '0;
    symbol.continues = 1'b1;
    rx_pending.push_back(symbol);
    data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    symbol.flit = data[127:0];
    rx_pending.push_back(symbol);
    symbol.flit = data[255:128];
    symbol.expect_kind = EXPECT_BEAT;
    symbol.beat = '{tag: 8'(read_tag), status: 2'd0, last: 1'b0, data: data};
    symbol.continues = 1'b0;
    rx_pending.push_back(symbol);
    tag_dropped[8'(read_tag)] = 1'b0;
    read_tag++;
  endtask

  task automatic send_special(int kind, logic [1:0] flit_type);
    symbol_t symbol;
    symbol.kind = kind;
    symbol.flit = {$urandom, $urandom, $urandom, $urandom};
    symbol.flit[1:0] = flit_type;
    symbol.expect_kind = EXPECT_NONE;
    symbol.tag = '0;
    symbol.beat = '0;
    symbol.continues = 1'b0;
    rx_pending.push_back(symbol);
  endtask

  // receive traffic
  bit rx_traffic = 1'b0;

  initial begin
    forever begin
      #(4.0 + ($urandom % 20));
      if (rx_traffic && rx_pending.size() < 16) begin
        if (($urandom % 4) == 0) begin
          send_read_cpl($urandom % 4);
        end else begin
          send_write_cpl();
        end
      end
    end
  end

  // check write completions
  int cpl_matched = 0;
  int cpl_lost = 0;
  real cpl_latency_min = 1.0e9;
  real cpl_latency_max = 0.0;

  always @(posedge core_clk) begin
    if (cpl_valid) begin
      while (cpl_expected.size() != 0 && cpl_expected[0].tag != cpl_tag && cpl_expected[0].lossy) begin
        void'(cpl_expected.pop_front());
        cpl_lost++;
      end
      if (cpl_expected.size() == 0 || cpl_expected[0].tag != cpl_tag) begin
        fail($sformatf("write completion tag %0d not expected", cpl_tag));
      end else begin
        real latest;
        real latency;
        latest = 0.0;
        for (int lane = 0; lane < 4; lane++) begin
          if (word_time[lane][cpl_expected[0].position % RING] > latest) begin
            latest = word_time[lane][cpl_expected[0].position % RING];
          end
        end
        latency = $realtime - CORE_PERIOD - latest;
        if (!cpl_expected[0].lossy) begin
          if (latency < cpl_latency_min) cpl_latency_min = latency;
          if (latency > cpl_latency_max) cpl_latency_max = latency;
        end
        void'(cpl_expected.pop_front());
        cpl_matched++;
      end
    end
  end

  // check read beats
  int beat_matched = 0;
  int beat_lost = 0;
  bit rdc_hold = 1'b0;

  always @(negedge core_clk) begin
    rdc_ready <= ~rdc_hold & (($urandom % 10) < 7);
  end

  always @(posedge core_clk) begin
    if (rdc_valid & rdc_ready) begin
      beat_t got;
      got = '{tag: rdc_tag, status: rdc_status, last: rdc_last, data: rdc_data};
      while (beat_expected.size() != 0 && beat_expected[0].beat != got && beat_expected[0].lossy) begin
        void'(beat_expected.pop_front());
        beat_lost++;
      end
      if (beat_expected.size() == 0 || beat_expected[0].beat != got) begin
        fail($sformatf("read beat tag %0d last %0d not expected", rdc_tag, rdc_last));
      end else begin
        void'(beat_expected.pop_front());
        beat_matched++;
      end
    end
  end

  // no beat of a dropped read on rdc
  always @(posedge core_clk) begin
    if (rdc_valid && tag_dropped[rdc_tag]) begin
      fail($sformatf("beat of read tag %0d offered on rdc (last %0d), the read should have been dropped whole",
                     rdc_tag, rdc_last));
      tag_dropped[rdc_tag] = 1'b0;
    end
  end

  // count falls of sts_up
  int up_falls = 0;
  logic up_previous = 1'b0;
  real up_rise_time = 0.0;

  always @(posedge core_clk) begin
    if (up_previous && !sts_up) up_falls++;
    if (!up_previous && sts_up) up_rise_time = $realtime;
    up_previous = sts_up;
  end

  // count error pulses
  int error_count [3] = '{0, 0, 0};

  always @(posedge core_clk) begin
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      if (sts_error[bit_index]) begin
        error_count[bit_index]++;
      end
    end
  end

  row_t row_queue [$];
  flit_expect_t flit_expected [$];

  // issue side: the top's view of credits
  int credits = pob_pkg::TX_ROWS;
  int credit_count = 0;
  int rows_issued = 0;
  int rows_written_off = 0;
  logic core_rst_previous = 1'b1;

  // Like the top, forget the rows held at a core reset.
  always @(posedge core_clk) begin
    if (core_rst && !core_rst_previous) begin
      rows_written_off = rows_issued - credit_count;
    end
    core_rst_previous = core_rst;
    if (core_rst) begin
      credits = pob_pkg::TX_ROWS;
    end else if (sts_tx_credit) begin
      credits++;
      credit_count++;
      if (credits > pob_pkg::TX_ROWS) begin
        fail("more credits returned than rows issued");
      end
    end
  end

  bit tx_traffic = 1'b0;
  bit tx_lossy = 1'b0;
  bit probe_row = 1'b0;
  bit probe_data = 1'b0;
  int link_tag = 0;
  int header_between_beats = 0;

  function automatic logic [127:0] make_header(logic [1:0] kind, int len_m1);
    pob_pkg::link_hdr_t header;
    header.reserved = '0;
    header.value = $urandom;
    header.addr = {16'($urandom), $urandom};
    header.rtag = 8'($urandom);
    header.link_tag = 8'(link_tag);
    header.stream = 9'($urandom);
    header.len_m1 = 3'(len_m1);
    header.kind = kind;
    link_tag++;
    return header;
  endfunction

  function automatic logic [255:0] make_beat();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // plan one request and reserve its rows
  function automatic void plan_request();
    int choice;
    int beats;
    row_t row;
    choice = $urandom % 10;
    if (choice < 6) begin
      int release_beat;
      beats = 1 + ($urandom % 8);
      if (credits < beats) return;
      release_beat = (beats > 1 && ($urandom % 3) == 0) ? 1 + ($urandom % (beats - 1)) : 0;
      for (int beat = 0; beat < beats; beat++) begin
        row.hdr_valid = beat == 0 || beat == release_beat;
        row.hdr = (beat == 0) ? make_header(pob_pkg::KIND_WRITE, beats - 1)
                              : make_header(($urandom % 2) ? pob_pkg::KIND_FLAG : pob_pkg::KIND_READ, 0);
        row.data_valid = 1'b1;
        row.data = make_beat();
        row_queue.push_back(row);
      end
      if (release_beat != 0) header_between_beats++;
      credits -= beats;
    end else begin
      if (credits < 1) return;
      row.hdr_valid = 1'b1;
      row.hdr = make_header((choice < 8) ? pob_pkg::KIND_FLAG : pob_pkg::KIND_READ, 0);
      row.data_valid = 1'b0;
      row.data = '0;
      row_queue.push_back(row);
      credits -= 1;
    end
  endfunction

  function automatic void expect_row(row_t row);
    if (row.hdr_valid) flit_expected.push_back('{head: 1'b1, data: row.hdr, lossy: tx_lossy, issued: $realtime + CORE_HALF});
    if (row.data_valid) begin
      flit_expected.push_back('{head: 1'b0, data: row.data[127:0], lossy: tx_lossy, issued: $realtime + CORE_HALF});
      flit_expected.push_back('{head: 1'b0, data: row.data[255:128], lossy: tx_lossy, issued: $realtime + CORE_HALF});
    end
  endfunction

  // The partition leaves its own retimed reset two cycles after core_rst
  // falls, and the top offers nothing before then.
  int core_quiet = 0;

  always @(negedge core_clk) begin
    row_t row;
    iss_hdr_valid <= 1'b0;
    iss_data_valid <= 1'b0;
    if (core_rst) begin
      row_queue.delete();
      core_quiet = 2;
    end else if (core_quiet > 0) begin
      core_quiet--;
    end else if (probe_data) begin
      // a data beat alone, as if the tail of a write whose header was lost
      probe_data = 1'b0;
      if (credits > 0) begin
        row.hdr_valid = 1'b0;
        row.hdr = '0;
        row.data_valid = 1'b1;
        row.data = make_beat();
        credits -= 1;
        iss_data_valid <= 1'b1;
        iss_data <= row.data;
        tx_lossy = 1'b1;
        expect_row(row);
        tx_lossy = 1'b0;
        rows_issued++;
      end
    end else if (probe_row) begin
      // a flag header alone, offered in a cycle picked by the test
      probe_row = 1'b0;
      if (credits > 0) begin
        row.hdr_valid = 1'b1;
        row.hdr = make_header(pob_pkg::KIND_FLAG, 0);
        row.data_valid = 1'b0;
        row.data = '0;
        credits -= 1;
        iss_hdr_valid <= 1'b1;
        iss_hdr <= row.hdr;
        expect_row(row);
        rows_issued++;
      end
    end else begin
      if (row_queue.size() == 0 && tx_traffic) begin
        plan_request();
      end
      if (row_queue.size() != 0) begin
        row = row_queue.pop_front();
        iss_hdr_valid <= row.hdr_valid;
        iss_hdr <= row.hdr;
        iss_data_valid <= row.data_valid;
        iss_data <= row.data;
        expect_row(row);
        rows_issued++;
      end
    end
  end

  // check transmit flits
  int flit_matched = 0;
  int flit_lost = 0;
  bit expect_header = 1'b0;
  real tx_latency_min = 1.0e9;
  real tx_latency_max = 0.0;

  always @(posedge tx_clk) begin
    if (dut.u_tx.read_clear) begin
      expect_header = 1'b1;
    end
    if (tx_valid) begin
      if (expect_header && !tx_head) begin
        fail("first flit after a reset is not a header");
      end
      expect_header = 1'b0;
      while (flit_expected.size() != 0 && flit_expected[0].lossy &&
             (flit_expected[0].head != tx_head || flit_expected[0].data != tx_data)) begin
        void'(flit_expected.pop_front());
        flit_lost++;
      end
      if (flit_expected.size() == 0 || flit_expected[0].head != tx_head || flit_expected[0].data != tx_data) begin
        fail($sformatf("transmit flit head %0d data %h not expected", tx_head, tx_data[31:0]));
      end else begin
        void'(flit_expected.pop_front());
        flit_matched++;
      end
    end
  end

  // check that every pointer moves one bit at a time while the far half runs
  for (genvar lane = 0; lane < 4; lane++) begin : g_pointer_check
    logic [EB_CODE_BITS-1:0] write_code_previous;
    logic [EB_CODE_BITS-1:0] read_code_previous;

    always @(posedge rx_clk[lane]) begin
      if ($countones(dut.g_lane[lane].u_lane.write_code ^ write_code_previous) > 1 &&
          dut.g_lane[lane].u_lane.u_read_reset.active) begin
        fail($sformatf("lane %0d write pointer jumps while the core half runs", lane));
      end
      write_code_previous = dut.g_lane[lane].u_lane.write_code;
    end

    always @(posedge core_clk) begin
      if ($countones(dut.g_lane[lane].u_lane.read_code ^ read_code_previous) > 1 &&
          dut.g_lane[lane].u_lane.u_write_reset.active) begin
        fail($sformatf("lane %0d read pointer jumps while the lane half runs", lane));
      end
      read_code_previous = dut.g_lane[lane].u_lane.read_code;
    end

    // never more words in flight than entries
    always @(posedge core_clk) begin
      int written;
      int read;
      int held;
      if (dut.g_lane[lane].u_lane.write_active && dut.g_lane[lane].u_lane.read_active) begin
        written = dut.g_lane[lane].u_lane.write_lap * EB_DEPTH + dut.g_lane[lane].u_lane.write_addr;
        read = dut.g_lane[lane].u_lane.u_read_ptr.lap * EB_DEPTH + dut.g_lane[lane].u_lane.read_addr;
        held = (written - read + 2 * EB_DEPTH) % (2 * EB_DEPTH);
        if (held > EB_DEPTH) begin
          fail($sformatf("lane %0d buffer holds %0d words", lane, held));
        end
      end
    end
  end

  logic [4:0] tx_write_code_previous;
  logic [4:0] tx_read_code_previous;

  always @(posedge core_clk) begin
    if ($countones(dut.u_tx.write_code ^ tx_write_code_previous) > 1 && dut.u_tx.u_read_reset.active) begin
      fail("transmit write pointer jumps while the tx half runs");
    end
    tx_write_code_previous = dut.u_tx.write_code;
  end

  always @(posedge tx_clk) begin
    if ($countones(dut.u_tx.read_code ^ tx_read_code_previous) > 1 && dut.u_tx.u_write_reset.active) begin
      fail("transmit read pointer jumps while the core half runs");
    end
    tx_read_code_previous = dut.u_tx.read_code;
  end

  // check that the transmit FIFO never holds more rows than it has
  always @(posedge core_clk) begin
    int written;
    int read;
    int held;
    if (dut.u_tx.write_active && dut.u_tx.read_active) begin
      written = dut.u_tx.write_lap * pob_pkg::TX_ROWS + dut.u_tx.write_addr;
      read = dut.u_tx.read_lap * pob_pkg::TX_ROWS + dut.u_tx.read_addr;
      held = (written - read + 2 * pob_pkg::TX_ROWS) % (2 * pob_pkg::TX_ROWS);
      if (held > pob_pkg::TX_ROWS) begin
        fail($sformatf("transmit FIFO holds %0d rows", held));
      end
    end
  end

  // record reset handshake events
  real lane_write_clear;
  real lane_read_clear;
  real lane_write_run;
  real lane_read_run;
  real tx_write_clear;
  real tx_read_clear;
  real tx_write_run;
  real tx_read_run;
  logic lane_write_active_previous;
  logic lane_read_active_previous;
  logic tx_write_active_previous;
  logic tx_read_active_previous;

  always @(posedge rx_clk[1]) begin
    if (dut.g_lane[1].u_lane.write_clear) lane_write_clear = $realtime;
    if (dut.g_lane[1].u_lane.write_active && !lane_write_active_previous) lane_write_run = $realtime;
    lane_write_active_previous = dut.g_lane[1].u_lane.write_active;
  end

  always @(posedge core_clk) begin
    if (dut.g_lane[1].u_lane.read_clear) lane_read_clear = $realtime;
    if (dut.g_lane[1].u_lane.read_active && !lane_read_active_previous) lane_read_run = $realtime;
    lane_read_active_previous = dut.g_lane[1].u_lane.read_active;
    if (dut.u_tx.write_clear) tx_write_clear = $realtime;
    if (dut.u_tx.write_active && !tx_write_active_previous) tx_write_run = $realtime;
    tx_write_active_previous = dut.u_tx.write_active;
  end

  always @(posedge tx_clk) begin
    if (dut.u_tx.read_clear) tx_read_clear = $realtime;
    if (dut.u_tx.read_active && !tx_read_active_previous) tx_read_run = $realtime;
    tx_read_active_previous = dut.u_tx.read_active;
  end

  function automatic string cycles(real delta);
    return $sformatf("%5.1f ns (%4.1f core, %4.1f lane or tx cycles)", delta, delta / CORE_PERIOD, delta / TX_PERIOD);
  endfunction

  // stimulus and checks
  task automatic wait_up(string what);
    real start;
    start = $realtime;
    while (!sts_up) begin
      @(posedge core_clk);
      if ($realtime - start > 3000.0) begin
        fail($sformatf("link not up %0s", what));
        return;
      end
    end
    $display("  link up %0s (waited %0.1f ns)", what, $realtime - start);
  endtask

  task automatic drain(string what);
    real start;
    start = $realtime;
    while (rx_pending.size() != 0 || row_queue.size() != 0) begin
      @(posedge core_clk);
    end
    #300;
    if (cpl_expected.size() != 0 || beat_expected.size() != 0 || flit_expected.size() != 0) begin
      int strict;
      strict = 0;
      foreach (cpl_expected[i]) if (!cpl_expected[i].lossy) strict++;
      foreach (beat_expected[i]) if (!beat_expected[i].lossy) strict++;
      foreach (flit_expected[i]) if (!flit_expected[i].lossy) strict++;
      if (strict != 0) begin
        fail($sformatf("%0d items never arrived after %0s", strict, what));
      end
      cpl_lost += cpl_expected.size();
      beat_lost += beat_expected.size();
      flit_lost += flit_expected.size();
      cpl_expected.delete();
      beat_expected.delete();
      flit_expected.delete();
    end
    if (credits != pob_pkg::TX_ROWS) begin
      fail($sformatf("%0d of %0d credits back after %0s", credits, pob_pkg::TX_ROWS, what));
    end
    $display("  drained after %0s: %0d completions, %0d beats, %0d flits matched, credits %0d",
             what, cpl_matched, beat_matched, flit_matched, credits);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // receive error cases
  localparam int READ_BUFFER_BEATS = 8;

  task automatic wait_sent();
    while (rx_pending.size() != 0) @(posedge core_clk);
    #200;
  endtask

  // Fill the stalled buffer with whole reads, send a read that does not fit,
  // then a write completion and a read that fills the room left.
  task automatic read_overflow(input int filler [$], input int dropped_beats, input int after_beats);
    int errors_before [3];
    int beats_before;
    int held;
    held = 0;
    foreach (filler[i]) held += filler[i];
    $display("  %0d beats held, a read of %0d beats against %0d free, then %0d beats",
             held, dropped_beats, READ_BUFFER_BEATS - held, after_beats);
    errors_before = error_count;
    beats_before = beat_matched;
    rdc_hold = 1'b1;
    core_cycles(4);
    foreach (filler[i]) send_read_cpl(filler[i] - 1);
    send_read_cpl(dropped_beats - 1, 1'b1);
    send_write_cpl();
    if (after_beats > 0) send_read_cpl(after_beats - 1);
    wait_sent();
    if (error_count[2] - errors_before[2] != 1) begin
      fail($sformatf("sts_error[2] high in %0d cycles for one read that did not fit, expected 1",
                     error_count[2] - errors_before[2]));
    end
    if (error_count[0] != errors_before[0] || error_count[1] != errors_before[1]) begin
      fail("sts_error[0] or [1] pulsed for a read that did not fit");
    end
    if (!sts_up) fail("link lost alignment on a read that did not fit");
    rdc_hold = 1'b0;
    drain($sformatf("a %0d-beat read against %0d free", dropped_beats, READ_BUFFER_BEATS - held));
    if (beat_matched - beats_before != held + after_beats) begin
      fail($sformatf("%0d beats delivered around the dropped read, expected %0d", beat_matched - beats_before,
                     held + after_beats));
    end
  endtask

  function automatic int next_marker(int position);
    for (int scan = position + 1; scan < filled && scan < position + RING; scan++) begin
      if (stream[scan % RING].kind == SYM_MARKER) return scan;
    end
    return -1;
  endfunction

  // An unknown control word on the lanes of a mask, with data on the others,
  // or with idle words on the others (an idle position with corrupted lanes).
  // It must give one receive error, and the link must align again on the next
  // marker.
  task automatic unknown_control(input bit [3:0] lanes, input bit idle_others = 1'b0);
    symbol_t symbol;
    int errors_before [3];
    int falls_before;
    int first;
    int second;
    real first_time;
    real second_time;
    real start;
    $display("  control word %h on lanes %b, %s on the others", UNKNOWN_WORD, lanes, idle_others ? "idles" : "data");
    send_write_cpl();
    wait_sent();
    errors_before = error_count;
    falls_before = up_falls;

    // send the word
    symbol.kind = idle_others ? SYM_UNKNOWN_IDLE : SYM_UNKNOWN;
    symbol.flit = {$urandom, $urandom, $urandom, $urandom};
    symbol.flit[1:0] = pob_pkg::FLIT_WRITE_CPL;
    symbol.expect_kind = EXPECT_NONE;
    symbol.tag = '0;
    symbol.beat = '0;
    symbol.continues = 1'b0;
    symbol.control_lanes = lanes;
    unknown_position = -1;
    rx_pending.push_back(symbol);
    while (unknown_position < 0) @(posedge core_clk);

    // wait for alignment lost and found again
    start = $realtime;
    while (up_falls == falls_before && $realtime - start < 1000.0) @(posedge core_clk);
    if (up_falls == falls_before) fail($sformatf("sts_up stays high after the control word on lanes %b", lanes));
    wait_up($sformatf("after the control word on lanes %b", lanes));
    @(negedge core_clk);
    if (error_count[1] - errors_before[1] != 1) begin
      fail($sformatf("sts_error[1] high in %0d cycles for the control word on lanes %b, expected 1",
                     error_count[1] - errors_before[1], lanes));
    end
    if (error_count[0] != errors_before[0]) begin
      fail($sformatf("sts_error[0] high in %0d cycles for the control word on lanes %b, expected none",
                     error_count[0] - errors_before[0], lanes));
    end
    if (error_count[2] != errors_before[2]) fail("sts_error[2] pulsed for a control word");

    // check that sts_up rose between the first and second marker after the word
    first = next_marker(unknown_position);
    second = -1;
    start = $realtime;
    while (first >= 0 && $realtime - start < 1000.0) begin
      second = next_marker(first);
      if (second >= 0 && lane_position[0] > second && lane_position[1] > second && lane_position[2] > second
          && lane_position[3] > second) break;
      @(posedge core_clk);
    end
    first_time = 0.0;
    second_time = 0.0;
    for (int lane = 0; lane < 4; lane++) begin
      if (first >= 0 && word_time[lane][first % RING] > first_time) first_time = word_time[lane][first % RING];
      if (second >= 0 && (lane == 0 || word_time[lane][second % RING] < second_time)) begin
        second_time = word_time[lane][second % RING];
      end
    end
    if (first < 0 || second < 0 || up_rise_time < first_time || up_rise_time > second_time) begin
      fail($sformatf("sts_up rose at %0.1f ns, the next marker was at the pins at %0.1f ns and the one after at %0.1f ns",
                     up_rise_time, first_time, second_time));
    end else begin
      $display("  sts_up rose %0.1f ns after the next marker, %0.1f ns before the one after", up_rise_time - first_time,
               second_time - up_rise_time);
    end

    // the realigned link decodes completions
    send_write_cpl();
    send_read_cpl(1);
    drain($sformatf("the control word on lanes %b", lanes));
  endtask

  task automatic receive_errors();
    $display("unknown control words");
    unknown_control(4'b1111);
    unknown_control(4'b0001);
    unknown_control(4'b0100);
    unknown_control(4'b1000);
    for (int lane = 0; lane < 4; lane++) begin
      unknown_control(4'b0001 << lane, 1'b1);
    end
    $display("read completions that find the read buffer too full");
    read_overflow({4, 1}, 4, 3);
    read_overflow({4, 4}, 1, 0);
    read_overflow({4, 3}, 2, 1);
    read_overflow({2, 2, 2}, 3, 2);
    read_overflow({1, 1, 1, 1, 1, 1, 1, 1}, 4, 0);
    read_overflow({3, 4}, 4, 1);
  endtask

  // test sequence
  initial begin
    int errors_before [3];
    int beats_before;
    real start;
    int falls_before;

    $display("link_tb: lane period %0.6f ns, skew %0.2f ns", 2.0 * lane_half, 6.0);

    // reset everything
    $display("reset all domains");
    repeat (20) @(negedge core_clk);
    core_rst = 1'b0;
    tx_rst = 1'b0;
    rx_rst = '0;
    #50;
    cfg_enable = 1'b1;
    wait_up("after power-up reset");

    // receive error cases alone
    if ($test$plusargs("receive_errors")) begin
      receive_errors();
      $display("error pulses %0d %0d %0d", error_count[0], error_count[1], error_count[2]);
      if (errors != 0) begin
        $fatal(1, "FAIL: %0d errors", errors);
      end
      $display("PASS");
      $finish;
      @(posedge core_clk);
    end

    // latency of one row and one completion on a quiet link
    $display("measure latencies on a quiet link");
    core_cycles(4);
    probe_row = 1'b1;
    #60;
    send_write_cpl();
    #60;
    drain("latency probes");

    // mixed traffic
    $display("mixed traffic on both directions");
    rx_traffic = 1'b1;
    tx_traffic = 1'b1;
    #3000;
    rx_traffic = 1'b0;
    tx_traffic = 1'b0;
    drain("mixed traffic");
    if (header_between_beats == 0) fail("no header was issued between two beats");
    $display("  %0d rows issued, %0d with a header between two beats of a write", rows_issued, header_between_beats);

    // alignment lost
    $display("marker on three lanes only");
    rx_traffic = 1'b1;
    rx_lossy = 1'b1;
    errors_before = error_count;
    #200;
    send_special(SYM_MISALIGN, 2'd0);
    #400;
    if (error_count[0] - errors_before[0] != 1) fail($sformatf("%0d alignment errors, expected 1", error_count[0] - errors_before[0]));
    wait_up("after realignment");
    #200;
    rx_lossy = 1'b0;
    rx_traffic = 1'b0;
    drain("realignment");

    // bad control word, which loses alignment, then a bad flit type once aligned
    $display("bad control word and bad flit type");
    errors_before = error_count;
    rx_lossy = 1'b1;
    send_special(SYM_BAD_CONTROL, pob_pkg::FLIT_WRITE_CPL);
    #200;
    wait_up("after the bad control word");
    rx_lossy = 1'b0;
    send_special(SYM_FLIT, 2'd3);
    send_write_cpl();
    #200;
    if (error_count[1] - errors_before[1] != 2) fail($sformatf("%0d bad-flit errors, expected 2", error_count[1] - errors_before[1]));
    if (error_count[0] != errors_before[0]) fail("bad control word counted as alignment lost");
    if (!sts_up) fail("link went down on a bad flit");
    drain("bad flits");

    // a marker ends a completion cut short by the far end
    $display("read completion cut short by a marker");
    errors_before = error_count;
    send_short_read_cpl();
    send_special(SYM_MARKER, 2'd0);
    send_write_cpl();
    #200;
    if (error_count[1] - errors_before[1] != 1) fail($sformatf("%0d bad-flit errors, expected 1", error_count[1] - errors_before[1]));
    drain("short read completion");

    // read buffer overflow
    $display("read completions against a stalled port");
    errors_before = error_count;
    beats_before = beat_matched;
    rdc_hold = 1'b1;
    send_read_cpl(3);
    send_read_cpl(3);
    send_read_cpl(3, 1'b1);
    #400;
    rdc_hold = 1'b0;
    #200;
    if (error_count[2] - errors_before[2] != 1) fail($sformatf("%0d reads dropped, expected 1", error_count[2] - errors_before[2]));
    if (beat_matched - beats_before != 8) fail($sformatf("%0d beats delivered, expected 8", beat_matched - beats_before));
    drain("read buffer overflow");

    // link disabled and enabled again
    $display("cfg_enable low for a while, with a slipped marker");
    rx_traffic = 1'b1;
    rx_lossy = 1'b1;
    #100;
    cfg_enable = 1'b0;
    #20;
    if (sts_up) fail("link stays up with cfg_enable low");
    errors_before = error_count;
    send_special(SYM_MISALIGN, 2'd0);
    #300;
    if (error_count[0] != errors_before[0]) fail("alignment checked while cfg_enable is low");
    cfg_enable = 1'b1;
    wait_up("after cfg_enable rose");
    #200;
    rx_lossy = 1'b0;
    rx_traffic = 1'b0;
    drain("cfg_enable low");

    // lane reset alone
    $display("rx_rst_1 alone, minimum length, in mid-traffic");
    rx_traffic = 1'b1;
    tx_traffic = 1'b1;
    rx_lossy = 1'b1;
    #300;
    rx_reset_cycles[1] = 8;
    @(posedge rx_rst[1]);
    start = $realtime;
    falls_before = up_falls;
    @(negedge rx_rst[1]);
    $display("  reset edges %0.1f to %0.1f ns", start, $realtime);
    begin
      real released;
      released = $realtime;
      wait_up("after rx_rst_1");
      if (up_falls == falls_before) fail("sts_up stays high through rx_rst_1");
      $display("  lane half clears  %s after the reset rose", cycles(lane_write_clear - start));
      $display("  core half clears  %s after the reset rose", cycles(lane_read_clear - start));
      $display("  lane half runs    %s after the reset fell", cycles(lane_write_run - released));
      $display("  core half runs    %s after the reset fell", cycles(lane_read_run - released));
    end
    #300;
    rx_lossy = 1'b0;
    #1000;
    rx_traffic = 1'b0;
    tx_traffic = 1'b0;
    drain("rx_rst_1");

    // transmit reset alone
    $display("tx_rst alone, minimum length, with the FIFO full");
    rx_traffic = 1'b1;
    tx_traffic = 1'b1;
    #300;
    tx_lossy = 1'b1;
    #400;
    @(negedge tx_clk);
    tx_rst = 1'b1;
    start = $realtime;
    falls_before = up_falls;
    repeat (8) @(negedge tx_clk);
    tx_rst = 1'b0;
    begin
      real released;
      released = $realtime;
      tx_traffic = 1'b0;
      @(negedge core_clk);
      probe_row = 1'b1;
      wait (row_queue.size() == 0);
      while (!sts_up) @(posedge core_clk);
      if (up_falls == falls_before) fail("sts_up stays high through tx_rst");
      $display("  core half clears  %s after the reset rose", cycles(tx_write_clear - start));
      $display("  tx half clears    %s after the reset rose", cycles(tx_read_clear - start));
      $display("  core half runs    %s after the reset fell", cycles(tx_write_run - released));
      $display("  tx half runs      %s after the reset fell", cycles(tx_read_run - released));
    end
    #100;
    tx_lossy = 1'b0;
    rx_traffic = 1'b0;
    drain("tx_rst");

    // a stray data beat after a transmit reset must be dropped
    $display("data beat without a header after tx_rst");
    @(negedge tx_clk);
    tx_rst = 1'b1;
    repeat (8) @(negedge tx_clk);
    tx_rst = 1'b0;
    while (!dut.u_tx.write_active) @(negedge core_clk);
    probe_data = 1'b1;
    @(negedge core_clk);
    @(negedge core_clk);
    probe_row = 1'b1;
    #100;
    tx_traffic = 1'b1;
    #1000;
    rx_traffic = 1'b0;
    tx_traffic = 1'b0;
    drain("stray data beat");

    // core reset alone
    $display("core_rst alone, minimum length, in mid-traffic");
    rx_traffic = 1'b1;
    tx_traffic = 1'b1;
    #300;
    tx_lossy = 1'b1;
    rx_lossy = 1'b1;
    #400;
    @(negedge core_clk);
    core_rst = 1'b1;
    start = $realtime;
    repeat (16) @(negedge core_clk);
    core_rst = 1'b0;
    begin
      real released;
      released = $realtime;
      tx_traffic = 1'b0;
      // the partition leaves its own retimed reset two cycles later
      repeat (2) @(negedge core_clk);
      probe_row = 1'b1;
      while (!sts_up) @(posedge core_clk);
      $display("  core half clears  %s after the reset rose (transmit)", cycles(tx_write_clear - start));
      $display("  tx half clears    %s after the reset rose", cycles(tx_read_clear - start));
      $display("  core half runs    %s after the reset fell (transmit)", cycles(tx_write_run - released));
      $display("  tx half runs      %s after the reset fell", cycles(tx_read_run - released));
      $display("  lane half clears  %s after the reset rose", cycles(lane_write_clear - start));
      $display("  core half clears  %s after the reset rose (lane)", cycles(lane_read_clear - start));
      $display("  lane half runs    %s after the reset fell", cycles(lane_write_run - released));
      $display("  core half runs    %s after the reset fell (lane)", cycles(lane_read_run - released));
    end
    #300;
    tx_lossy = 1'b0;
    rx_lossy = 1'b0;
    tx_traffic = 1'b1;
    #1000;
    rx_traffic = 1'b0;
    tx_traffic = 1'b0;
    drain("core_rst");

    // a lane that stops while the others run
    $display("lane 3 silent while the other lanes carry data");
    errors_before = error_count;
    rx_traffic = 1'b1;
    rx_lossy = 1'b1;
    #200;
    repeat (40) send_write_cpl();
    #20;
    silent_lane = 3;
    #300;
    silent_lane = -1;
    wait_up("after the silent lane");
    if (error_count[0] - errors_before[0] != 1) fail($sformatf("%0d alignment errors, expected 1", error_count[0] - errors_before[0]));
    #300;
    rx_lossy = 1'b0;
    #500;
    rx_traffic = 1'b0;
    drain("silent lane");

    // resets shorter than the minimum, and a reset right after the last one
    $display("short resets and a lane reset again as soon as the lane runs");
    rx_traffic = 1'b1;
    tx_traffic = 1'b1;
    rx_lossy = 1'b1;
    tx_lossy = 1'b1;
    #300;
    rx_reset_cycles[2] = 3;
    #200;
    @(negedge core_clk);
    core_rst = 1'b1;
    repeat (4) @(negedge core_clk);
    core_rst = 1'b0;
    #300;
    @(negedge tx_clk);
    tx_rst = 1'b1;
    repeat (3) @(negedge tx_clk);
    tx_rst = 1'b0;
    #300;
    for (int round = 0; round < 4; round++) begin
      rx_reset_cycles[0] = 8;
      @(posedge rx_rst[0]);
      @(negedge rx_rst[0]);
      while (!dut.g_lane[0].u_lane.write_active) @(posedge rx_clk[0]);
      repeat (round) @(posedge rx_clk[0]);
      rx_reset_cycles[0] = 8;
      @(posedge rx_rst[0]);
      @(negedge rx_rst[0]);
      #200;
    end
    for (int round = 0; round < 4; round++) begin
      @(negedge core_clk);
      core_rst = 1'b1;
      repeat (16) @(negedge core_clk);
      core_rst = 1'b0;
      while (!dut.u_tx.write_active) @(negedge core_clk);
      repeat (round) @(negedge core_clk);
      core_rst = 1'b1;
      repeat (16) @(negedge core_clk);
      core_rst = 1'b0;
      #200;
    end
    tx_traffic = 1'b0;
    #200;
    wait_up("after the short and repeated resets");
    #300;
    rx_lossy = 1'b0;
    tx_lossy = 1'b0;
    tx_traffic = 1'b1;
    #1000;
    rx_traffic = 1'b0;
    tx_traffic = 1'b0;
    drain("short and repeated resets");

    // random resets
    $display("lane and transmit resets at random times in mid-traffic");
    rx_traffic = 1'b1;
    tx_traffic = 1'b1;
    rx_lossy = 1'b1;
    tx_lossy = 1'b1;
    #300;
    for (int round = 0; round < 10; round++) begin
      int lane;
      #(100.0 + 0.001 * ($urandom % 300000));
      lane = $urandom % 5;
      if (lane < 4) begin
        $display("  rx_rst_%0d at %0.3f ns", lane, $realtime);
        rx_reset_cycles[lane] = 8;
      end else begin
        $display("  tx_rst at %0.3f ns", $realtime);
        @(negedge tx_clk);
        tx_rst = 1'b1;
        repeat (8) @(negedge tx_clk);
        tx_rst = 1'b0;
      end
    end
    tx_traffic = 1'b0;
    #200;
    wait_up("after the random resets");
    #300;
    rx_lossy = 1'b0;
    tx_lossy = 1'b0;
    tx_traffic = 1'b1;
    #1000;
    rx_traffic = 1'b0;
    tx_traffic = 1'b0;
    drain("random resets");

    // summary
    $display("write completion latency %0.2f to %0.2f ns (%0.1f to %0.1f core cycles) from the last lane word",
             cpl_latency_min, cpl_latency_max, cpl_latency_min / CORE_PERIOD, cpl_latency_max / CORE_PERIOD);
    $display("completions %0d matched, %0d lost in loss windows; beats %0d matched, %0d lost; flits %0d matched, %0d lost",
             cpl_matched, cpl_lost, beat_matched, beat_lost, flit_matched, flit_lost);
    $display("credits %0d returned and %0d written off at core reset for %0d rows issued; error pulses %0d %0d %0d",
             credit_count, rows_written_off, rows_issued, error_count[0], error_count[1], error_count[2]);
    if (credit_count + rows_written_off != rows_issued) fail("credits differ from the rows issued");
    if (error_count[0] != 2 || error_count[1] != 3 || error_count[2] != 1) fail("error pulses differ from the injected errors");
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

  // time the first flit of a row on a quiet link
  always @(posedge tx_clk) begin
    if (tx_valid && tx_head && flit_expected.size() != 0 && !tx_lossy && rows_issued == 1) begin
      real latency;
      latency = $realtime - TX_PERIOD - flit_expected[0].issued;
      $display("  row at the issue port to tx_valid: %s", cycles(latency));
    end
  end

  initial begin
    #100000;
    $fatal(1, "FAIL: watchdog");
  end

endmodule
