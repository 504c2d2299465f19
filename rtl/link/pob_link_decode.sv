// Completion decode

module pob_link_decode (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         enable,

  input  logic         flit_valid,
  input  logic         control_error,
  input  logic         marker,
  input  logic [127:0] flit,

  output logic         cpl_valid,
  output logic [7:0]   cpl_tag,

  output logic         read_start,
  output logic [1:0]   read_len_m1,

  output logic         beat_write,
  output logic [255:0] beat_data,
  output logic [7:0]   beat_tag,
  output logic [1:0]   beat_status,
  output logic         beat_last,

  output logic         receive_error
);

  pob_pkg::rx_hdr_t header;
  logic         take;
  logic         in_data;
  logic         second_half;
  logic [1:0]   beats_left;
  logic [127:0] low_half;
  logic         is_write_cpl;
  logic         is_read_cpl;

  assign header = pob_pkg::rx_hdr_t'(flit);
  assign take = enable & flit_valid;

  // decode a header flit
  assign is_write_cpl = header.kind == pob_pkg::FLIT_WRITE_CPL;
  assign is_read_cpl = (header.kind == pob_pkg::FLIT_READ_CPL) & ~header.len_m1[2];

  // announce a read header
  assign read_start = take & ~in_data & is_read_cpl;
  assign read_len_m1 = header.len_m1[1:0];

  // assemble read beats from flit pairs
  assign beat_write = take & in_data & second_half;
  assign beat_data = {flit, low_half};
  assign beat_last = beats_left == 2'd0;

  // Markers stand only between completions, so a marker also restores the
  // framing after a lost or damaged flit. An unknown control word needs no
  // term here, because deskew drops alignment and with it the enable.
  always_ff @(posedge core_clk) begin
    if (core_reset | ~enable | marker) begin
      in_data <= 1'b0;
      second_half <= 1'b0;
    end else if (take & ~in_data) begin
      in_data <= is_read_cpl;
      second_half <= 1'b0;
    end else if (take) begin
      second_half <= ~second_half;
      if (second_half & beat_last) begin
        in_data <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_start) begin
      beats_left <= header.len_m1[1:0];
      beat_tag <= header.tag;
      beat_status <= header.status;
    end else if (beat_write) begin
      beats_left <= beats_left - 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take & in_data & ~second_half) begin
      low_half <= flit;
    end
  end

  // register the write completion
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      cpl_valid <= 1'b0;
    end else begin
      cpl_valid <= take & ~in_data & is_write_cpl;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take & ~in_data & is_write_cpl) begin
      cpl_tag <= header.tag;
    end
  end

  // Flag a bad flit or an unknown control word. The control word's pulse
  // comes after deskew has left alignment, so the enable does not gate it.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      receive_error <= 1'b0;
    end else begin
      receive_error <= control_error | (enable & ((marker & in_data) | (flit_valid & ~in_data & ~is_write_cpl & ~is_read_cpl)));
    end
  end

endmodule
