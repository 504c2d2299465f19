// One-step pointer counter without its clear

module pob_gray_ptr #(
  parameter int DEPTH = 16
) (
  input  logic                     clk,
  input  logic                     clear,
  input  logic                     step,
  output logic [$clog2(DEPTH)-1:0] addr,
  output logic                     lap,
  output logic [$clog2(DEPTH):0]   code
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int CODE_BITS = INDEX_BITS + 1;

  // The pointer runs over 2*DEPTH positions, the middle 2*DEPTH codes of a
  // reflected Gray code. The ends of that window differ only in the top bit,
  // so the wrap is one step too. DEPTH must be even.
  localparam logic [CODE_BITS-1:0] OFFSET = CODE_BITS'((1 << INDEX_BITS) - DEPTH);
  localparam logic [INDEX_BITS-1:0] LAST = INDEX_BITS'(DEPTH - 1);

  logic [INDEX_BITS-1:0] addr_next;
  logic                  lap_next;
  logic [CODE_BITS-1:0]  value_next;
  logic [CODE_BITS-1:0]  code_next;

  // advance within the lap or wrap
  assign addr_next = (addr == LAST) ? '0 : addr + 1'b1;
  assign lap_next = lap ^ (addr == LAST);

  // encode the next position
  assign value_next = lap_next ? {1'b1, addr_next} : {1'b0, addr_next} + OFFSET;
  assign code_next = value_next ^ (value_next >> 1);

  always_ff @(posedge clk) begin
    if (step) begin
      addr <= addr_next;
      lap <= lap_next;
      code <= code_next;
    end
  end

endmodule
