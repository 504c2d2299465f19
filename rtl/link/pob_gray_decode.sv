// Pointer code decoder

module pob_gray_decode #(
  parameter int DEPTH = 16
) (
  input  logic [$clog2(DEPTH):0]   code,
  output logic [$clog2(DEPTH)-1:0] addr,
  output logic                     lap
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int CODE_BITS = INDEX_BITS + 1;
  localparam logic [INDEX_BITS-1:0] OFFSET = INDEX_BITS'((1 << INDEX_BITS) - DEPTH);

  logic [CODE_BITS-1:0] value;

  // convert Gray to binary
  always_comb begin
    value[CODE_BITS-1] = code[CODE_BITS-1];
    for (int i = CODE_BITS - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ code[i];
    end
  end

  // remove the window offset of the first lap
  assign lap = value[CODE_BITS-1];
  assign addr = lap ? value[INDEX_BITS-1:0] : value[INDEX_BITS-1:0] - OFFSET;

endmodule
