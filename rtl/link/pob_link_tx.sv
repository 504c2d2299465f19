// Flit packer and transmit FIFO

module pob_link_tx (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic         iss_hdr_valid,
  input  logic [127:0] iss_hdr,
  input  logic         iss_data_valid,
  input  logic [255:0] iss_data,
  output logic         credit,
  output logic         active,

  input  logic         tx_clk,
  input  logic         tx_rst,
  output logic         tx_valid,
  output logic         tx_head,
  output logic [127:0] tx_data
);

  localparam int ROWS = pob_pkg::TX_ROWS;
  localparam int INDEX_BITS = $clog2(ROWS);
  localparam int CODE_BITS = INDEX_BITS + 1;

  // capture the transmit reset
  logic reset_pin;

  always_ff @(posedge tx_clk) begin
    reset_pin <= tx_rst;
  end

  // hand resets over between the halves
  logic write_flag;
  logic write_ack;
  logic write_active;
  logic write_clear;
  logic read_flag;
  logic read_ack;
  logic read_active;
  logic read_clear;

  pob_fifo_reset u_write_reset (
    .clk(core_clk),
    .own_reset(core_reset),
    .far_reset(reset_pin),
    .far_flag(read_flag),
    .far_ack(read_ack),
    .flag(write_flag),
    .ack(write_ack),
    .active(write_active),
    .clear(write_clear)
  );

  pob_fifo_reset u_read_reset (
    .clk(tx_clk),
    .own_reset(reset_pin),
    .far_reset(core_reset),
    .far_flag(write_flag),
    .far_ack(write_ack),
    .flag(read_flag),
    .ack(read_ack),
    .active(read_active),
    .clear(read_clear)
  );

  assign active = write_active;

  // accept the issue row
  logic row_offered;
  logic opens_write;
  logic wait_header;
  logic accept_hdr;
  logic accept_data;
  logic row_write;

  assign row_offered = iss_hdr_valid | iss_data_valid;
  assign opens_write = iss_hdr_valid & (iss_hdr[1:0] == pob_pkg::KIND_WRITE);
  assign accept_hdr = write_active & iss_hdr_valid;
  assign accept_data = write_active & iss_data_valid & (~wait_header | opens_write);
  assign row_write = accept_hdr | accept_data;

  // Data beats that follow a reset belong to a write whose header was lost,
  // so they are dropped until the next write header.
  always_ff @(posedge core_clk) begin
    if (~write_active) begin
      wait_header <= 1'b1;
    end else if (accept_hdr & opens_write) begin
      wait_header <= 1'b0;
    end
  end

  // step the write pointer
  logic [INDEX_BITS-1:0] write_addr;
  logic                  write_lap;
  logic [CODE_BITS-1:0]  write_code;

  pob_gray_ptr #(.DEPTH(ROWS)) u_write_ptr (
    .clk(core_clk),
    .clear(write_clear),
    .step(row_write),
    .addr(write_addr),
    .lap(write_lap),
    .code(write_code)
  );

  // store the rows
  logic [127:0]    hdr_row [ROWS];
  logic [255:0]    data_row [ROWS];
  logic [ROWS-1:0] hdr_valid_row;
  logic [ROWS-1:0] data_valid_row;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic         selected;
    logic         hdr_clk;
    logic         data_clk;
    logic [127:0] hdr_stored;
    logic [255:0] data_stored;

    assign selected = write_addr == INDEX_BITS'(r);

    pob_icg u_hdr_gate (
      .clk(core_clk),
      .enable(accept_hdr & selected),
      .scan_en(scan_en),
      .gated_clk(hdr_clk)
    );

    pob_icg u_data_gate (
      .clk(core_clk),
      .enable(accept_data & selected),
      .scan_en(scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge hdr_clk) begin
      hdr_stored <= iss_hdr;
    end

    always_ff @(posedge data_clk) begin
      data_stored <= iss_data;
    end

    assign hdr_row[r] = hdr_stored;
    assign data_row[r] = data_stored;

    always_ff @(posedge core_clk) begin
      if (row_write & selected) begin
        hdr_valid_row[r] <= accept_hdr;
        data_valid_row[r] <= accept_data;
      end
    end
  end

  // bring the read pointer to the core side
  logic [CODE_BITS-1:0]  read_code;
  logic [CODE_BITS-1:0]  read_code_seen;
  logic [INDEX_BITS-1:0] read_addr_decoded;
  logic                  read_lap_decoded;
  logic [INDEX_BITS-1:0] read_addr_now;
  logic                  read_lap_now;

  pob_sync #(.WIDTH(CODE_BITS)) u_read_code_sync (
    .clk(core_clk),
    .d(read_code),
    .q(read_code_seen)
  );

  pob_gray_decode #(.DEPTH(ROWS)) u_read_code_decode (
    .code(read_code_seen),
    .addr(read_addr_decoded),
    .lap(read_lap_decoded)
  );

  always_ff @(posedge core_clk) begin
    read_addr_now <= read_addr_decoded;
    read_lap_now <= read_lap_decoded;
  end

  // count rows owed to the top
  logic [INDEX_BITS-1:0] credited_addr;
  logic                  credited_lap;
  logic                  row_freed;
  logic                  row_dropped;
  logic [INDEX_BITS:0]   rows_owed;
  logic [INDEX_BITS:0]   rows_discarded;
  logic [INDEX_BITS:0]   pending;

  assign row_freed = write_active & ((read_addr_now != credited_addr) | (read_lap_now != credited_lap));
  assign row_dropped = row_offered & ~row_write;

  assign rows_owed = (write_lap == credited_lap)
    ? {1'b0, write_addr} - {1'b0, credited_addr}
    : {1'b0, write_addr} + (INDEX_BITS + 1)'(ROWS) - {1'b0, credited_addr};
  assign rows_discarded = write_clear ? rows_owed : '0;

  // The tx side frees at most one row per tx cycle, and tx_clk is slower
  // than core_clk, so the read pointer seen here moves one row at a time.
  // Core reset resets the credit count in the top, so rows held at that
  // moment are marked as credited instead of paid back.
  always_ff @(posedge core_clk) begin
    if (write_clear) begin
      credited_addr <= '0;
      credited_lap <= 1'b0;
    end else if (core_reset) begin
      credited_addr <= write_addr;
      credited_lap <= write_lap;
    end else if (write_active) begin
      credited_addr <= read_addr_now;
      credited_lap <= read_lap_now;
    end
  end

  // pay one credit per cycle
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      pending <= '0;
      credit <= 1'b0;
    end else begin
      pending <= pending + (INDEX_BITS + 1)'(row_freed) + (INDEX_BITS + 1)'(row_dropped) + rows_discarded - (INDEX_BITS + 1)'(pending != '0);
      credit <= pending != '0;
    end
  end

  // bring the write pointer to the tx side
  logic [CODE_BITS-1:0]  write_code_seen;
  logic [INDEX_BITS-1:0] write_addr_decoded;
  logic                  write_lap_decoded;
  logic [INDEX_BITS-1:0] write_addr_seen;
  logic                  write_lap_seen;

  pob_sync #(.WIDTH(CODE_BITS)) u_write_code_sync (
    .clk(tx_clk),
    .d(write_code),
    .q(write_code_seen)
  );

  pob_gray_decode #(.DEPTH(ROWS)) u_write_code_decode (
    .code(write_code_seen),
    .addr(write_addr_decoded),
    .lap(write_lap_decoded)
  );

  always_ff @(posedge tx_clk) begin
    write_addr_seen <= write_addr_decoded;
    write_lap_seen <= write_lap_decoded;
  end

  // step the read pointer
  localparam logic [1:0] SLOT_HEADER = 2'd0;
  localparam logic [1:0] SLOT_LOW = 2'd1;
  localparam logic [1:0] SLOT_HIGH = 2'd2;

  logic [INDEX_BITS-1:0] read_addr;
  logic [ROWS-1:0]       read_row;
  logic [127:0]          head_hdr;
  logic [255:0]          head_data;
  logic                  read_lap;
  logic [1:0]            slot;
  logic                  row_has_hdr;
  logic                  row_has_data;
  logic                  send;
  logic                  send_header;
  logic                  send_high;
  logic                  row_done;

  assign row_has_hdr = |(hdr_valid_row & read_row);
  assign row_has_data = |(data_valid_row & read_row);
  assign send = read_active & ((write_addr_seen != read_addr) | (write_lap_seen != read_lap));
  assign send_header = (slot == SLOT_HEADER) & row_has_hdr;
  assign send_high = slot == SLOT_HIGH;
  assign row_done = send & ((send_header & ~row_has_data) | send_high);

  pob_gray_ptr #(.DEPTH(ROWS)) u_read_ptr (
    .clk(tx_clk),
    .clear(read_clear),
    .step(row_done),
    .addr(read_addr),
    .lap(read_lap),
    .code(read_code)
  );

  // Select the read row with a one-hot register. The binary address would
  // fan out to every bit of the 16-row output mux.
  always_ff @(posedge tx_clk) begin
    if (read_clear) begin
      read_row <= ROWS'(1);
    end else if (row_done) begin
      read_row <= {read_row[ROWS-2:0], read_row[ROWS-1]};
    end
  end

  always_comb begin
    head_hdr = '0;
    head_data = '0;
    for (int r = 0; r < ROWS; r++) begin
      head_hdr = head_hdr | (hdr_row[r] & {128{read_row[r]}});
      head_data = head_data | (data_row[r] & {256{read_row[r]}});
    end
  end

  // step through the slots of the row
  always_ff @(posedge tx_clk) begin
    if (read_clear) begin
      slot <= SLOT_HEADER;
    end else if (send) begin
      if (send_header) begin
        slot <= row_has_data ? SLOT_LOW : SLOT_HEADER;
      end else if (send_high) begin
        slot <= SLOT_HEADER;
      end else begin
        slot <= SLOT_HIGH;
      end
    end
  end

  // register the flit at the pins
  always_ff @(posedge tx_clk) begin
    tx_valid <= send;
    tx_head <= send & send_header;
  end

  always_ff @(posedge tx_clk) begin
    if (send) begin
      if (send_header) begin
        tx_data <= head_hdr;
      end else if (send_high) begin
        tx_data <= head_data[255:128];
      end else begin
        tx_data <= head_data[127:0];
      end
    end
  end

endmodule
