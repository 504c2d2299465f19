// Reset handshake of one FIFO half

module pob_fifo_reset (
  input  logic clk,
  input  logic own_reset,
  input  logic far_reset,
  input  logic far_flag,
  input  logic far_ack,
  output logic flag,
  output logic ack,
  output logic active,
  output logic clear
);

  typedef enum logic [2:0] {
    RUN = 3'd0,
    HOLD = 3'd1,
    SETTLE_FIRST = 3'd2,
    SETTLE_SECOND = 3'd3,
    CLEAR = 3'd4
  } state_t;

  state_t state;
  state_t state_next;
  logic far_reset_seen;
  logic far_flag_seen;
  logic far_ack_seen;
  logic in_reset;
  logic leave;

  // synchronize the far half
  pob_sync #(.WIDTH(3)) u_sync (
    .clk(clk),
    .d({far_reset, far_flag, far_ack}),
    .q({far_reset_seen, far_flag_seen, far_ack_seen})
  );

  assign in_reset = own_reset | far_reset_seen;
  assign active = (state == RUN) & ~in_reset;

  // Leave only once the far half has dropped both its flag and its ack.
  // A late ack from the last reset would otherwise clear the pointer while
  // the far half runs.
  assign leave = ~in_reset & ~far_flag_seen & ~far_ack_seen;

  // step the handshake
  // A reset seen in CLEAR starts the handshake again, so that a half which starts up in SETTLE_FIRST,
  // SETTLE_SECOND or CLEAR still passes HOLD and clears its pointer.
  always_comb begin
    case (state)
      RUN: state_next = in_reset ? HOLD : RUN;
      HOLD: state_next = far_ack_seen ? SETTLE_FIRST : HOLD;
      SETTLE_FIRST: state_next = SETTLE_SECOND;
      SETTLE_SECOND: state_next = CLEAR;
      CLEAR: state_next = in_reset ? HOLD : (leave ? RUN : CLEAR);
      default: state_next = HOLD;
    endcase
  end

  assign clear = (state == HOLD) & far_ack_seen;

  // Keep the flag up for two cycles after the pointer clear, so the far half
  // sees the cleared pointer through its synchronizer before the flag falls.
  always_ff @(posedge clk) begin
    state <= state_next;
    flag <= in_reset | (state_next == HOLD) | (state_next == SETTLE_FIRST) | (state_next == SETTLE_SECOND);
    ack <= far_flag_seen & ~active;
  end

endmodule
