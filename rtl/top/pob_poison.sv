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

  logic [511:0] marks;
  logic         set_new;
  logic         counted;

  // A set in the cycle of a clear survives it and is counted alone.
  assign set_new = set_valid && (clear || !marks[set_stream]);

  always_ff @(posedge clk) begin
    if (rst) begin
      marks <= '0;
    end else begin
      for (int s = 0; s < 512; s++) begin
        marks[s] <= (marks[s] && !clear) || (set_valid && set_stream == 9'(s));
      end
    end
  end

  // The count follows the marks one cycle later, to keep the 512-way lookup and the adder in separate cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      counted <= 1'b0;
      count <= '0;
    end else begin
      counted <= set_new;
      count <= (clear ? 10'd0 : count) + 10'(counted && !clear);
    end
  end

  assign query_hit = marks[query_stream];

endmodule
