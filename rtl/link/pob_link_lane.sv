// Lane receiver and elastic buffer

module pob_link_lane #(
  parameter int EB_DEPTH = 16
) (
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic [31:0] rx_data,
  input  logic        rx_ctrl,

  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,

  input  logic        pop,
  output logic        head_valid,
  output logic        head_control,
  output logic [31:0] head_word,
  output logic        active
);

  localparam int INDEX_BITS = $clog2(EB_DEPTH);
  localparam int CODE_BITS = INDEX_BITS + 1;

  // capture at the pins
  logic [31:0] data_pin;
  logic        ctrl_pin;
  logic        reset_pin;

  always_ff @(posedge rx_clk) begin
    data_pin <= rx_data;
    ctrl_pin <= rx_ctrl;
    reset_pin <= rx_rst;
  end

  // classify the word
  logic        is_idle;
  logic        is_marker;
  logic [31:0] entry_word;
  logic        entry_control;
  logic        write_request;

  assign is_idle = ctrl_pin & (data_pin == pob_pkg::LANE_IDLE);
  assign is_marker = ctrl_pin & (data_pin == pob_pkg::LANE_MARKER);

  // A control entry carries its kind in bit 0 of the word: 0 for a marker,
  // 1 for any control word that is neither idle nor marker.
  always_ff @(posedge rx_clk) begin
    entry_word <= ctrl_pin ? {31'd0, ~is_marker} : data_pin;
    entry_control <= ctrl_pin;
    write_request <= ~reset_pin & ~is_idle;
  end

  // hand resets over between the halves
  logic write_flag;
  logic write_ack;
  logic write_active;
  logic write_clear;
  logic read_flag;
  logic read_ack;
  logic read_active;
  logic read_clear;

  pob_fifo_reset u_write_reset (
    .clk(rx_clk),
    .own_reset(reset_pin),
    .far_reset(core_reset),
    .far_flag(read_flag),
    .far_ack(read_ack),
    .flag(write_flag),
    .ack(write_ack),
    .active(write_active),
    .clear(write_clear)
  );

  pob_fifo_reset u_read_reset (
    .clk(core_clk),
    .own_reset(core_reset),
    .far_reset(reset_pin),
    .far_flag(write_flag),
    .far_ack(write_ack),
    .flag(read_flag),
    .ack(read_ack),
    .active(read_active),
    .clear(read_clear)
  );

  assign active = read_active;

  // step the write pointer
  logic [INDEX_BITS-1:0] write_addr;
  logic                  write_lap;
  logic [CODE_BITS-1:0]  write_code;
  logic                  write_enable;

  pob_gray_ptr #(.DEPTH(EB_DEPTH)) u_write_ptr (
    .clk(rx_clk),
    .clear(write_clear),
    .step(write_enable),
    .addr(write_addr),
    .lap(write_lap),
    .code(write_code)
  );

  // bring the read pointer to the lane side
  logic [CODE_BITS-1:0]  read_code;
  logic [CODE_BITS-1:0]  read_code_seen;
  logic [INDEX_BITS-1:0] read_addr_decoded;
  logic                  read_lap_decoded;
  logic [INDEX_BITS-1:0] read_addr_seen;
  logic                  read_lap_seen;
  logic                  full;

  pob_sync #(.WIDTH(CODE_BITS)) u_read_code_sync (
    .clk(rx_clk),
    .d(read_code),
    .q(read_code_seen)
  );

  pob_gray_decode #(.DEPTH(EB_DEPTH)) u_read_code_decode (
    .code(read_code_seen),
    .addr(read_addr_decoded),
    .lap(read_lap_decoded)
  );

  always_ff @(posedge rx_clk) begin
    read_addr_seen <= read_addr_decoded;
    read_lap_seen <= read_lap_decoded;
  end

  // drop the word when full
  assign full = (write_addr == read_addr_seen) & (write_lap != read_lap_seen);
  assign write_enable = write_request & write_active & ~full;

  // store the entries
  logic [32:0] entry [EB_DEPTH];

  for (genvar e = 0; e < EB_DEPTH; e++) begin : g_entry
    logic entry_clk;
    logic [32:0] stored;

    pob_icg u_gate (
      .clk(rx_clk),
      .enable(write_enable & (write_addr == INDEX_BITS'(e))),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {entry_control, entry_word};
    end

    assign entry[e] = stored;
  end

  // step the read pointer
  logic [INDEX_BITS-1:0] read_addr;
  logic [CODE_BITS-1:0]  write_code_seen;
  logic                  not_empty;
  logic                  load;

  pob_sync #(.WIDTH(CODE_BITS)) u_write_code_sync (
    .clk(core_clk),
    .d(write_code),
    .q(write_code_seen)
  );

  assign not_empty = write_code_seen != read_code;
  assign load = read_active & not_empty & (~head_valid | pop);

  pob_gray_ptr #(.DEPTH(EB_DEPTH)) u_read_ptr (
    .clk(core_clk),
    .clear(read_clear),
    .step(load),
    .addr(read_addr),
    .lap(),
    .code(read_code)
  );

  // load the head register
  always_ff @(posedge core_clk) begin
    if (~read_active) begin
      head_valid <= 1'b0;
    end else if (load) begin
      head_valid <= 1'b1;
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      {head_control, head_word} <= entry[read_addr];
    end
  end

endmodule
