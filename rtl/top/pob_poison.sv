// Poisoned-stream marks

module pob_poison (
  input  logic       clk,
  input  logic       rst,
  input  logic       set_valid,
  input  logic [8:0] set_stream,
  input  logic       clear,
  input  logic [8:0] query_stream,
  output logic       query_hit,
  output logic [9:0] count
);

endmodule
