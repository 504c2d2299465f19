// Register port software model

module pob_tb_software (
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

  import pob_tb_base_pkg::*;
  import pob_tb_check_pkg::*;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_LINK_ENABLE = 16'h0004;
  localparam logic [15:0] REG_LINK_ABORT = 16'h0008;
  localparam logic [15:0] REG_LINK_STATE = 16'h000C;
  localparam logic [15:0] REG_ERROR_STATUS = 16'h0010;
  localparam logic [15:0] REG_POISON = 16'h0014;
  localparam logic [15:0] REG_HOLD_COUNT = 16'h0018;
  localparam logic [31:0] ID_VALUE = 32'h504F_4231;

  localparam int STATE_DISABLED = 0;
  localparam int STATE_ACTIVE = 1;
  localparam int STATE_DOWN = 2;
  localparam int STATE_ABORTING = 3;

  function automatic logic [15:0] link_ptrs(int link);
    return 16'h0020 + 16'(16 * link);
  endfunction

  function automatic logic [15:0] link_load(int link);
    return 16'h0024 + 16'(16 * link);
  endfunction

  function automatic logic [15:0] link_latency(int link);
    return 16'h0028 + 16'(16 * link);
  endfunction

  function automatic logic [15:0] link_count(int link);
    return 16'h002C + 16'(16 * link);
  endfunction

  // next pin values, applied at the falling edge
  logic reset_q = 1;
  logic req_q = 0;
  logic write_q = 0;
  logic [15:0] addr_q = '0;
  logic [31:0] wdata_q = '0;

  always @(negedge reg_clk) begin
    reg_rst <= reset_q;
    reg_req <= req_q;
    reg_write <= write_q;
    reg_addr <= addr_q;
    reg_wdata <= wdata_q;
  end

  bit busy = 0;
  int reset_left = 0;
  int reset_cycles = 0;
  bit previous_req = 0;
  bit previous_ack = 0;
  event reset_released;
  longint unsigned accesses = 0;
  int ack_wait_limit = 3000;
  real access_start_ns = 0.0;
  logic [15:0] access_address = '0;

  // A run without a power-up register reset keeps reg_rst low from time 0.
  initial begin
    reg_rst = 0;
    wait (config_ready);
    reg_rst = (reg_reset_request > 0);
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  // register reset and handshake monitor
  always @(posedge reg_clk) begin
    if (reset_left == 0 && reg_reset_request > 0) begin
      reset_left = reg_reset_request;
      reg_reset_request = 0;
    end
    if (reset_left > 0) begin
      reset_q <= 1;
      reset_left--;
      reg_in_reset = 1;
    end else begin
      reset_q <= 0;
      reg_in_reset = 0;
      if (reg_rst) -> reset_released;
    end

    if (reg_rst) begin
      reset_cycles++;
      if (reset_cycles >= 2 && reg_ack) fail("reg_ack high during register reset");
      previous_req = 0;
      previous_ack = 0;
    end else if (reg_ack_checked) begin
      reset_cycles = 0;
      if (reg_ack && !previous_ack && !reg_req) fail("reg_ack rose without reg_req");
      if (!reg_ack && previous_ack && reg_req && previous_req) fail("reg_ack fell while reg_req was high");
      if (reg_ack && !previous_ack && core_in_reset && $realtime - core_reset_start_ns > 60.0) begin
        fail("register access completed during core reset");
      end
      previous_req = reg_req;
      previous_ack = reg_ack;
    end else begin
      reset_cycles = 0;
      previous_req = reg_req;
      previous_ack = reg_ack;
    end
  end

  // one four-phase access
  // The ok output is low when a register reset cut the access off.
  task automatic access(input bit is_write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit ok, input bit start_now = 0);
    int waited;
    ok = 0;
    read_data = '0;
    if (!start_now) begin
      while (busy) @(posedge reg_clk);
      busy = 1;
      @(posedge reg_clk);
      while (reg_in_reset || reg_rst) @(posedge reg_clk);
    end else begin
      busy = 1;
    end
    write_q <= is_write;
    addr_q <= address;
    wdata_q <= data;
    req_q <= 1;
    access_start_ns = $realtime;
    access_address = address;

    // wait for the acknowledge
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_rst) begin
        req_q <= 0;
        busy = 0;
        return;
      end
      if (reg_ack) break;
      waited++;
      if (waited > ack_wait_limit) begin
        fail($sformatf("register access to %h never acknowledged", address));
        return;
      end
    end
    read_data = reg_rdata;
    ok = 1;
    accesses++;
    req_q <= 0;

    // wait for the acknowledge to fall
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_rst || !reg_ack) break;
      waited++;
      if (waited > ack_wait_limit) begin
        fail($sformatf("reg_ack stays high after access to %h", address));
        return;
      end
    end
    busy = 0;
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    bit ok;
    access(0, address, 32'h0, data, ok);
    if (!ok) fail($sformatf("read of %h cut off", address));
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit ok;
    access(1, address, data, unused, ok);
    if (!ok) fail($sformatf("write of %h cut off", address));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input string name);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s reads %h, expected %h (mask %h)", name, data, expected, mask));
    end
  endtask

  // register reset of the given length, then an access in the first cycle after it
  task automatic reset_then_read(input int cycles, input logic [15:0] address, output logic [31:0] data);
    bit ok;
    while (busy) @(posedge reg_clk);
    reg_reset_request = cycles;
    @(reset_released);
    access(0, address, 32'h0, data, ok, 1);
    if (!ok) fail("access after register reset cut off");
  endtask

  // register reset in the middle of an access, then an access in the first cycle after it
  // The cut access may or may not have taken effect.
  task automatic reset_mid_access(input bit is_write, input logic [15:0] address, input logic [31:0] data,
                                  input int delay_cycles, input int cycles, input logic [15:0] next_address,
                                  output logic [31:0] next_data);
    logic [31:0] unused;
    logic [31:0] result;
    bit ok;
    bit next_ok;
    result = '0;
    next_ok = 0;
    fork
      access(is_write, address, data, unused, ok);
      begin
        repeat (delay_cycles + 1) @(posedge reg_clk);
        reg_reset_request = cycles;
        @(reset_released);
        while (busy) @(posedge reg_clk);
        access(0, next_address, 32'h0, result, next_ok, 1);
      end
    join
    if (!next_ok) fail("access after register reset cut off");
    next_data = result;
  endtask

  // link state field
  task automatic link_state(input int link, output int state, output bit up, output bit usable);
    logic [31:0] data;
    read(REG_LINK_STATE, data);
    state = int'(data[4*link +: 2]);
    up = data[4*link + 2];
    usable = data[4*link + 3];
  endtask

  task automatic wait_state(input int link, input int wanted, input bit need_usable, input real timeout_ns);
    int state;
    bit up;
    bit usable;
    real start;
    start = $realtime;
    forever begin
      link_state(link, state, up, usable);
      if (state == wanted && (!need_usable || usable)) break;
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("link %0d stays in state %0d (up %0d, usable %0d), waiting for %0d", link, state, up,
                       usable, wanted));
        return;
      end
    end
  endtask

  // bring links up after their partners were reset
  task automatic enable_links(input logic [3:0] mask);
    logic [31:0] enables;
    for (int n = 0; n < LINKS; n++) begin
      if (mask[n]) partner_reset_request[n] = 1;
    end
    for (int n = 0; n < LINKS; n++) begin
      while (partner_reset_request[n]) @(posedge reg_clk);
      if (mask[n]) begin
        hold_completions[n] = 0;
        lose_completions[n] = 0;
      end
    end
    read(REG_LINK_ENABLE, enables);
    write(REG_LINK_ENABLE, enables | 32'(mask));
    for (int n = 0; n < LINKS; n++) begin
      if (mask[n]) wait_state(n, STATE_ACTIVE, 1, 5000.0);
    end
  endtask

  // software takes a link down by clearing its enable bit
  task automatic disable_link(input int link);
    logic [31:0] enables;
    link_down_start(link);
    read(REG_LINK_ENABLE, enables);
    enables[link] = 0;
    write(REG_LINK_ENABLE, enables);
    wait_down(link);
  endtask

  task automatic wait_down(input int link);
    wait_state(link, STATE_DOWN, 0, 5000.0);
    link_down_end(link);
  endtask

  task automatic abort_link(input int link);
    logic [31:0] status;
    write(REG_LINK_ABORT, 32'(1) << link);
    wait_state(link, STATE_DISABLED, 0, 5000.0);
    link_abort(link);
    read(REG_ERROR_STATUS, status);
    if (!status[link]) fail($sformatf("ERROR_STATUS does not show the abort of link %0d", link));
    write(REG_ERROR_STATUS, 32'(1) << link);
  endtask

  // POISON must lie in the range that the scoreboard allows
  task automatic check_poison(input int low, input int high);
    logic [31:0] data;
    read(REG_POISON, data);
    if (int'(data[9:0]) < low || int'(data[9:0]) > high) begin
      fail($sformatf("POISON counts %0d streams, expected %0d to %0d", data[9:0], low, high));
    end
  endtask

  task automatic clear_poison_marks();
    write(REG_POISON, 32'h0);
    clear_poison();
    expect_read(REG_POISON, 32'h0, 32'h3FF, "POISON after clear");
  endtask

  task automatic error_status(output logic [31:0] data);
    read(REG_ERROR_STATUS, data);
  endtask

  task automatic clear_errors(input logic [31:0] mask);
    write(REG_ERROR_STATUS, mask);
  endtask

endmodule
