// fakeram7_256x34 behavioural model

module fakeram7_256x34 (
  output logic [34-1:0] rd_out,
  input  logic [7:0]    addr_in,
  input  logic          we_in,
  input  logic [34-1:0] wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [34-1:0] mem [256];
  logic [34-1:0] fault;

  // Take the address whose reads return a flipped top bit from +fakeram7_256x34_bad_addr, so that a
  // testbench can inject a parity error without reaching into the design. Every read there is bad.
  int bad_addr = -1;

  initial begin
    void'($value$plusargs("fakeram7_256x34_bad_addr=%d", bad_addr));
  end

  assign fault = (int'(addr_in) == bad_addr) ? {1'b1, 33'h0} : '0;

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
