// Link allocation counters

module pob_alloc
  import pob_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  // fabric lane, write header at stage 2
  input  logic [NUM_LINKS-1:0]       write_take,
  input  logic [3:0]                 write_beats,

  // release lane, stage 2
  input  logic [NUM_LINKS-1:0]       release_take,
  input  logic                       release_flag,
  input  logic [2:0]                 release_beats,

  // data-only beats in stage 2 that a release can share
  input  logic [NUM_LINKS-1:0]       share_link,

  // returns
  input  logic [NUM_LINKS-1:0]       tx_credit_return,
  input  logic [NUM_LINKS-1:0]       read_credit_return,
  input  logic [NUM_LINKS-1:0]       read_entry_return,
  input  logic [NUM_LINKS-1:0]       load_return_valid,
  input  logic [NUM_LINKS-1:0][3:0]  load_return_beats,
  input  logic [NUM_LINKS-1:0]       tracker_busy,
  input  logic [NUM_LINKS-1:0]       abort_retire,
  input  logic [NUM_LINKS-1:0][7:0]  retire_ptr,

  output logic [NUM_LINKS-1:0][7:0]  alloc_ptr,
  output logic [NUM_LINKS-1:0]       tag_free,
  output logic [NUM_LINKS-1:0]       tag_spare,
  output logic [NUM_LINKS-1:0][4:0]  rows,
  output logic [NUM_LINKS-1:0][3:0]  read_credits,
  output logic [NUM_LINKS-1:0][3:0]  read_entries,
  output logic [NUM_LINKS-1:0][11:0] load,
  output logic [NUM_LINKS*(NUM_LINKS-1)/2-1:0] cheaper
);

  logic [NUM_LINKS-1:0]       tag_take;
  logic [NUM_LINKS-1:0]       read_take;
  logic [NUM_LINKS-1:0][4:0]  rows_base;
  logic [NUM_LINKS-1:0][4:0]  rows_next;
  logic [NUM_LINKS-1:0][3:0]  credits_next;
  logic [NUM_LINKS-1:0][3:0]  entries_next;
  logic [NUM_LINKS-1:0][11:0] load_base;
  logic [NUM_LINKS-1:0][11:0] load_next;
  logic [NUM_LINKS-1:0][7:0]  in_flight;
  logic [NUM_LINKS-1:0][12:0] cost;
  logic [NUM_LINKS*(NUM_LINKS-1)/2-1:0] cheaper_next;

  // Returns are added to every candidate first and the late take signals only select, to keep
  // the link choice off the adders.
  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      tag_take[l] = write_take[l] || (release_take[l] && release_flag);
      read_take[l] = release_take[l] && !release_flag;

      rows_base[l] = rows[l] + 5'(tx_credit_return[l]);
      if (write_take[l]) begin
        rows_next[l] = rows_base[l] - 5'(write_beats);
      end else if (release_take[l] && !share_link[l]) begin
        rows_next[l] = rows_base[l] - 5'd1;
      end else begin
        rows_next[l] = rows_base[l];
      end

      credits_next[l] = read_credits[l] + 4'(read_credit_return[l]);
      entries_next[l] = read_entries[l] + 4'(read_entry_return[l]);
      if (read_take[l]) begin
        credits_next[l] = credits_next[l] - 4'(release_beats);
        entries_next[l] = entries_next[l] - 4'd1;
      end

      load_base[l] = load[l] - (load_return_valid[l] ? 12'(load_return_beats[l]) : 12'd0);
      if (write_take[l]) begin
        load_next[l] = load_base[l] + 12'(write_beats);
      end else begin
        load_next[l] = load_base[l];
      end
    end
  end

  // The free-tag flag is registered against the R of this cycle, one cycle old when it is used.
  // R only moves forward, so the flag can only be late, never wrong. A link whose tracker is busy
  // takes no tag, which bounds the tracker's lookup queue.
  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      in_flight[l] = alloc_ptr[l] - retire_ptr[l];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_free <= '1;
    end else begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        tag_free[l] <= !tracker_busy[l] && (tag_take[l] ? (in_flight[l] < 8'hFE) : (in_flight[l] != 8'hFF));
      end
    end
  end

  // Flag room for two more tags, one for a take in the cycle of a release decision and one for
  // the released flag a cycle later.
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_spare <= '1;
    end else begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        tag_spare[l] <= tag_take[l] ? (in_flight[l] < 8'hFD) : (in_flight[l] < 8'hFE);
      end
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        alloc_ptr[l] <= '0;
        rows[l] <= 5'(TX_ROWS);
        read_credits[l] <= 4'(RDC_BEATS);
        read_entries[l] <= 4'(READ_TABLE_ENTRIES);
        load[l] <= '0;
      end
    end else begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        if (tag_take[l]) begin
          alloc_ptr[l] <= alloc_ptr[l] + 8'd1;
        end
        rows[l] <= rows_next[l];
        if (abort_retire[l]) begin
          read_credits[l] <= 4'(RDC_BEATS);
          read_entries[l] <= 4'(READ_TABLE_ENTRIES);
          load[l] <= '0;
        end else begin
          read_credits[l] <= credits_next[l];
          read_entries[l] <= entries_next[l];
          load[l] <= load_next[l];
        end
      end
    end
  end

  // The link choice weighs each row in use twice against an outstanding beat, so that a link whose FIFO
  // backs up loses new writes before it runs out of rows. Only the order of each pair of costs is
  // registered, a cycle behind the counters, which keeps the adders and compares off the choice.
  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      cost[l] = {1'b0, load[l]} + {7'd0, 5'(TX_ROWS) - rows[l], 1'b0};
    end
    for (int i = 0; i < NUM_LINKS; i++) begin
      for (int j = i + 1; j < NUM_LINKS; j++) begin
        cheaper_next[i * (2 * NUM_LINKS - i - 1) / 2 + j - i - 1] = cost[i] <= cost[j];
      end
    end
  end

  // equal costs after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      cheaper <= '1;
    end else begin
      cheaper <= cheaper_next;
    end
  end

  // Arm the checks once rst has been high at two edges in a row. Its first two
  // values come from the random start of the retiming stages, and the flags get
  // initial values so that they do not start random as well.
  logic reset_last = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_last <= rst;
    if (rst && reset_last) begin
      reset_seen <= 1'b1;
    end
  end

  // check the allocation side against underflow and the fixed sizes
  for (genvar l = 0; l < NUM_LINKS; l++) begin : g_check
    assert property (@(posedge clk) disable iff (rst || !reset_seen) !(write_take[l] && release_take[l]));
    assert property (@(posedge clk) disable iff (rst || !reset_seen) !(write_take[l]) || (rows[l] >= 5'(write_beats)));
    assert property (@(posedge clk) disable iff (rst || !reset_seen) !release_take[l] || share_link[l] || rows[l] >= 5'd1);
    assert property (@(posedge clk) disable iff (rst || !reset_seen) !read_take[l] || (read_credits[l] >= 4'(release_beats) && read_entries[l] != 4'd0));
    assert property (@(posedge clk) disable iff (rst || !reset_seen) rows[l] <= 5'(TX_ROWS));
    assert property (@(posedge clk) disable iff (rst || !reset_seen) read_credits[l] <= 4'(RDC_BEATS));
    assert property (@(posedge clk) disable iff (rst || !reset_seen) read_entries[l] <= 4'(READ_TABLE_ENTRIES));
    assert property (@(posedge clk) disable iff (rst || !reset_seen) !(load_return_valid[l]) || (load[l] >= 12'(load_return_beats[l])));
  end

endmodule
