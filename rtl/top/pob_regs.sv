// Register block

module pob_regs
  import pob_pkg::*;
(
  // register port, reg_clk domain
  input  logic                         reg_clk,
  input  logic                         reg_rst,
  input  logic                         reg_req,
  output logic                         reg_ack,
  input  logic                         reg_write,
  input  logic [15:0]                  reg_addr,
  input  logic [31:0]                  reg_wdata,
  output logic [31:0]                  reg_rdata,

  // core domain
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  // link status
  input  logic [NUM_LINKS-1:0][1:0]    link_state,
  input  logic [NUM_LINKS-1:0]         link_up,
  input  logic [NUM_LINKS-1:0]         link_usable,
  input  logic [NUM_LINKS-1:0][31:0]   link_status_word,
  output logic [1:0]                   status_select,

  // error pulses
  input  logic [NUM_LINKS-1:0]         link_aborted,
  input  logic [NUM_LINKS-1:0]         cpl_error,
  input  logic [NUM_LINKS-1:0]         receive_error,
  input  logic                         request_error,
  input  logic [NUM_LINKS-1:0]         unmatched,
  input  logic                         fence_parity_error,
  input  logic [NUM_LINKS-1:0]         tracker_parity_error,
  input  logic                         poison_drop,

  // ordering core status
  input  logic [9:0]                   poison_count,
  input  logic [7:0]                   hold_count,

  // control pulses
  output logic                         enable_write,
  output logic [NUM_LINKS-1:0]         enable_value,
  output logic [NUM_LINKS-1:0]         abort_start,
  output logic                         poison_clear
);

  localparam logic [31:0] ID_VALUE = 32'h504F_4231;
  localparam logic [1:0] LINK_ACTIVE = 2'd1;
  localparam logic [1:0] LINK_DOWN = 2'd2;
  localparam logic [1:0] LINK_ABORTING = 2'd3;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_ACK
  } port_state_t;

  // reg_clk side
  port_state_t port_state;
  logic        port_req;
  logic        hold_write;
  logic [15:0] hold_addr;
  logic [16:0] hold_wdata;
  logic        done_seen;
  logic        core_rst_seen;
  logic        port_reset;
  logic        port_start;

  // core side
  logic        req_seen;
  logic        reg_rst_seen;
  logic        busy;
  logic [1:0]  step;
  logic        done;
  logic        access_start;
  logic        access_write;
  logic [15:0] access_addr;
  logic [16:0] access_wdata;
  logic [31:0] read_hold;
  logic        hold_clk;
  logic        access_clk;
  logic        read_clk;

  logic        sel_id;
  logic        sel_enable;
  logic        sel_abort;
  logic        sel_state;
  logic        sel_error;
  logic        sel_poison;
  logic        sel_hold;
  logic        sel_link;
  logic        read_id;
  logic        read_enable;
  logic        read_state;
  logic        read_error;
  logic        read_poison;
  logic        read_hold_count;
  logic        read_link;
  logic [1:0]  read_link_index;
  logic        write_now;

  logic [16:0] error_status;
  logic [16:0] error_set;
  logic [16:0] error_clear;
  logic [NUM_LINKS-1:0] down_mask;
  logic [NUM_LINKS-1:0] abort_request;
  logic [NUM_LINKS-1:0] abort_pick;
  logic        abort_running;
  logic [NUM_LINKS-1:0] enable_bits;
  logic [31:0] state_bits;
  logic [31:0] read_value;

  // handshake toward the core domain
  pob_sync u_done_sync (
    .clk(reg_clk),
    .d(done),
    .q(done_seen)
  );

  pob_sync u_core_rst_sync (
    .clk(reg_clk),
    .d(rst),
    .q(core_rst_seen)
  );

  // either reset clears the reg_clk side
  assign port_reset = reg_rst || core_rst_seen;
  assign port_start = (port_state == PORT_IDLE) && reg_req && !done_seen;

  always_ff @(posedge reg_clk) begin
    if (port_reset) begin
      port_state <= PORT_IDLE;
      port_req <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (port_start) begin
            port_req <= 1'b1;
            port_state <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (done_seen) begin
            reg_rdata <= read_hold;
            reg_ack <= 1'b1;
            port_req <= 1'b0;
            port_state <= PORT_ACK;
          end
        end
        default: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // hold the request fields while the core domain samples them
  pob_icg u_hold_gate (
    .clk(reg_clk),
    .enable(port_start && !port_reset),
    .scan_en(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write <= reg_write;
    hold_addr <= reg_addr;
    hold_wdata <= reg_wdata[16:0];
  end

  // core side of the handshake
  pob_sync u_req_sync (
    .clk(clk),
    .d(port_req),
    .q(req_seen)
  );

  // Register reg_rst on its own clock before it crosses, so that the crossing
  // starts at a flip-flop and not at the port's 3.5 ns budget.
  logic reg_rst_flag;

  always_ff @(posedge reg_clk) begin
    reg_rst_flag <= reg_rst;
  end

  pob_sync u_reg_rst_sync (
    .clk(clk),
    .d(reg_rst_flag),
    .q(reg_rst_seen)
  );

  assign access_start = req_seen && !reg_rst_seen && !busy && !done;

  // Leave core reset with done set, so that a request that was already up, or random, when the
  // reset came is not performed. The access starts only after the request has been seen low.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      step <= '0;
      done <= 1'b1;
    end else begin
      if (access_start) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        step <= step + 2'd1;
        if (step == 2'd3) begin
          busy <= 1'b0;
        end
      end
      if (busy && step == 2'd3) begin
        done <= req_seen && !reg_rst_seen;
      end else if (!req_seen || reg_rst_seen) begin
        done <= 1'b0;
      end
    end
  end

  pob_icg u_access_gate (
    .clk(clk),
    .enable(access_start),
    .scan_en(scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= hold_write;
    access_addr <= hold_addr;
    access_wdata <= hold_wdata;
  end

  // decode the address
  assign sel_id = (access_addr == 16'h0000);
  assign sel_enable = (access_addr == 16'h0004);
  assign sel_abort = (access_addr == 16'h0008);
  assign sel_state = (access_addr == 16'h000C);
  assign sel_error = (access_addr == 16'h0010);
  assign sel_poison = (access_addr == 16'h0014);
  assign sel_hold = (access_addr == 16'h0018);
  assign sel_link = (access_addr[15:7] == 9'd0) && (access_addr[6:4] >= 3'd2) && (access_addr[6:4] <= 3'd5) && (access_addr[1:0] == 2'd0);

  // step 0 performs a write and selects the read source
  assign write_now = busy && (step == 2'd0) && access_write;

  for (genvar n = 0; n < NUM_LINKS; n++) begin : gen_link_bits
    assign down_mask[n] = (link_state[n] == LINK_DOWN);
    assign enable_bits[n] = (link_state[n] == LINK_ACTIVE);
    assign state_bits[4*n +: 4] = {link_usable[n], link_up[n], link_state[n]};
  end

  for (genvar n = NUM_LINKS; n < 8; n++) begin : gen_state_pad
    assign state_bits[4*n +: 4] = 4'd0;
  end

  // allow one abort at a time and keep its marks while it runs
  assign abort_running = (link_state[0] == LINK_ABORTING) || (link_state[1] == LINK_ABORTING) || (link_state[2] == LINK_ABORTING) || (link_state[3] == LINK_ABORTING);
  assign abort_request = abort_running ? '0 : (access_wdata[NUM_LINKS-1:0] & down_mask);
  assign abort_pick = abort_request & (~abort_request + 1'b1);

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_write <= 1'b0;
      enable_value <= '0;
      abort_start <= '0;
      poison_clear <= 1'b0;
      status_select <= '0;
      read_id <= 1'b0;
      read_enable <= 1'b0;
      read_state <= 1'b0;
      read_error <= 1'b0;
      read_poison <= 1'b0;
      read_hold_count <= 1'b0;
      read_link <= 1'b0;
      read_link_index <= '0;
    end else begin
      enable_write <= write_now && sel_enable;
      enable_value <= access_wdata[NUM_LINKS-1:0];
      abort_start <= (write_now && sel_abort) ? abort_pick : '0;
      poison_clear <= write_now && sel_poison && !abort_running;
      if (busy && step == 2'd0) begin
        status_select <= access_addr[3:2];
        read_id <= sel_id;
        read_enable <= sel_enable;
        read_state <= sel_state;
        read_error <= sel_error;
        read_poison <= sel_poison;
        read_hold_count <= sel_hold;
        read_link <= sel_link;
        read_link_index <= access_addr[5:4] - 2'd2;
      end
    end
  end

  // hold sticky errors, a set beating a clear in the same cycle
  assign error_set = {poison_drop, |tracker_parity_error, fence_parity_error, |unmatched, request_error, receive_error, cpl_error, link_aborted};
  assign error_clear = (write_now && sel_error) ? access_wdata[16:0] : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_status <= '0;
    end else begin
      error_status <= (error_status & ~error_clear) | error_set;
    end
  end

  // step 2 captures the read value, after the slices have answered
  always_comb begin
    read_value = '0;
    if (read_id) begin
      read_value = ID_VALUE;
    end
    if (read_enable) begin
      read_value = {28'd0, enable_bits};
    end
    if (read_state) begin
      read_value = state_bits;
    end
    if (read_error) begin
      read_value = {15'd0, error_status};
    end
    if (read_poison) begin
      read_value = {22'd0, poison_count};
    end
    if (read_hold_count) begin
      read_value = {24'd0, hold_count};
    end
    if (read_link) begin
      read_value = link_status_word[read_link_index];
    end
  end

  pob_icg u_read_gate (
    .clk(clk),
    .enable(busy && step == 2'd2),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_hold <= read_value;
  end

endmodule
