// Read-completion buffer

module pob_link_rdc (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic         read_start,
  input  logic [1:0]   read_len_m1,

  input  logic         beat_write,
  input  logic [255:0] beat_data,
  input  logic [7:0]   beat_tag,
  input  logic [1:0]   beat_status,
  input  logic         beat_last,

  output logic         rdc_valid,
  input  logic         rdc_ready,
  output logic         rdc_last,
  output logic [7:0]   rdc_tag,
  output logic [1:0]   rdc_status,
  output logic [255:0] rdc_data,

  output logic         drop
);

  // The output register holds the eighth beat.
  localparam int ENTRIES = pob_pkg::RDC_BEATS - 1;
  localparam int PTR_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);
  localparam logic [PTR_BITS-1:0] LAST = PTR_BITS'(ENTRIES - 1);

  logic [PTR_BITS-1:0]   write_ptr;
  logic [ENTRIES-1:0]    read_select;
  logic [COUNT_BITS-1:0] count;
  logic                  out_load;
  logic                  room;
  logic                  keep;
  logic                  store;

  assign out_load = (count != '0) & (~rdc_valid | rdc_ready);

  // Take a read whole or drop it whole, deciding at its header from the
  // beats held then. No other beat arrives before its last one, so a kept
  // read always finds room. rdc_ready is left out because it arrives late.
  assign room = ({1'b0, count} + (COUNT_BITS+1)'(rdc_valid) + (COUNT_BITS+1)'(read_len_m1)) < (COUNT_BITS+1)'(pob_pkg::RDC_BEATS);

  always_ff @(posedge core_clk) begin
    if (read_start) begin
      keep <= room;
    end
  end

  assign store = beat_write & keep;

  // move the pointers
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_ptr <= '0;
      read_select <= ENTRIES'(1);
      count <= '0;
    end else begin
      if (store) begin
        write_ptr <= (write_ptr == LAST) ? '0 : write_ptr + 1'b1;
      end
      if (out_load) begin
        read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
      end
      count <= count + COUNT_BITS'(store) - COUNT_BITS'(out_load);
    end
  end

  // store the beats
  logic [266:0] entry [ENTRIES];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic entry_clk;
    logic [266:0] stored;

    pob_icg u_gate (
      .clk(core_clk),
      .enable(store & (write_ptr == PTR_BITS'(e))),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {beat_last, beat_status, beat_tag, beat_data};
    end

    assign entry[e] = stored;
  end

  // Select the head with a one-hot pointer, which keeps the decode out of
  // the wide output mux.
  logic [266:0] head;

  always_comb begin
    head = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      head = head | (entry[e] & {267{read_select[e]}});
    end
  end

  // present the head beat
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      rdc_valid <= 1'b0;
    end else if (out_load) begin
      rdc_valid <= 1'b1;
    end else if (rdc_ready) begin
      rdc_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (out_load) begin
      {rdc_last, rdc_status, rdc_tag, rdc_data} <= head;
    end
  end

  // flag a read dropped for want of room
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      drop <= 1'b0;
    end else begin
      drop <= read_start & ~room;
    end
  end

endmodule
