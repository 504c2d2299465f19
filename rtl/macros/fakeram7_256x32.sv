// fakeram7_256x32 behavioural model

module fakeram7_256x32 (
  output logic [32-1:0] rd_out,
  input  logic [7:0]    addr_in,
  input  logic          we_in,
  input  logic [32-1:0] wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [32-1:0] mem [256];
  logic [32-1:0] fault;

  // Flip the top bit of every read whose stored word has +fakeram7_256x32_bad_low in bits [8:0], so
  // that a testbench can inject a parity error by the data it writes, without reaching into the design.
  int bad_low = -1;

  initial begin
    void'($value$plusargs("fakeram7_256x32_bad_low=%d", bad_low));
  end

  assign fault = (int'(mem[addr_in][8:0]) == bad_low) ? {1'b1, 31'h0} : '0;

  // read returns the word from before a write to the same address
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in] ^ fault;
    end
  end

endmodule
