// Skid buffer

module pob_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             push;
  logic             out_free;
  logic             load_out;
  logic             load_skid;
  logic             out_clk;
  logic             skid_clk;

  // accept while the skid entry is empty
  assign in_ready = !skid_valid;
  assign push = in_valid && in_ready;
  assign out_free = !out_valid || out_ready;

  // move the skid entry first, then the new beat
  assign load_out = out_free && (skid_valid || push);
  assign load_skid = push && !out_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid || push;
      end
      skid_valid <= !out_free && (skid_valid || push);
    end
  end

  // data registers
  pob_icg u_out_gate (
    .clk(clk),
    .enable(load_out),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  pob_icg u_skid_gate (
    .clk(clk),
    .enable(load_skid),
    .scan_en(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
