// Hold-queue register-file wrapper

module pob_ram_128x64 (
  input  logic        clk,
  input  logic        read,
  input  logic [6:0]  read_addr,
  output logic [63:0] rdata,
  input  logic        write,
  input  logic [6:0]  write_addr,
  input  logic [63:0] wdata
);

  fakeregfile_128x64 u_ram (
    .rclk(clk),
    .ren_in(read),
    .raddr_in(read_addr),
    .rdata_out(rdata),
    .wclk(clk),
    .wen_in(write),
    .waddr_in(write_addr),
    .wdata_in(wdata),
    .wmask_in({64{1'b1}})
  );

endmodule
