// Outstanding-read table

module pob_read_table
  import pob_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // allocation at release
  input  logic         alloc_valid,
  input  logic [7:0]   alloc_rtag,
  input  logic [2:0]   alloc_len_m1,

  // read completions from the partition
  input  logic         rdc_valid,
  output logic         rdc_ready,
  input  logic         rdc_last,
  input  logic [7:0]   rdc_tag,
  input  logic [1:0]   rdc_status,
  input  logic [255:0] rdc_data,

  // responses toward the merge
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic         rsp_last,
  output logic [7:0]   rsp_tag,
  output logic [1:0]   rsp_status,
  output logic         rsp_zero,
  output logic [255:0] rsp_data,

  // returns to the ordering core
  output logic         read_credit_return,
  output logic         read_entry_return,
  output logic         unmatched,

  // abort hold and answers
  input  logic         hold,
  output logic         quiet,
  input  logic         answer,
  output logic         answer_done
);

  localparam int ENTRIES = READ_TABLE_ENTRIES;
  localparam int BEAT_BITS = 1 + 2 + 8 + 1 + 256;
  localparam logic [1:0] FILL_STATUS = STATUS_COMPLETER_ERROR;

  typedef enum logic [1:0] {
    RD_FIRST,
    RD_BODY,
    RD_DISCARD,
    RD_FILL
  } rd_state_t;

  logic [ENTRIES-1:0]      entry_valid;
  logic [7:0]              entry_rtag [ENTRIES];
  logic [2:0]              entry_len_m1 [ENTRIES];

  rd_state_t               rd_state;
  rd_state_t               state_next;
  logic [2:0]              current;
  logic [2:0]              current_next;
  logic [2:0]              delivered;
  logic [2:0]              delivered_next;
  logic                    discard_rest;
  logic                    discard_rest_next;

  logic                    accept;
  logic [ENTRIES-1:0]      match;
  logic                    match_any;
  logic [2:0]              match_index;
  logic [2:0]              free_slot;
  logic [2:0]              answer_index;
  logic [7:0]              current_rtag;
  logic [2:0]              current_len_m1;
  logic [1:0]              rdc_fab_status;

  logic                    push_valid;
  logic                    push_last;
  logic [7:0]              push_tag;
  logic [1:0]              push_status;
  logic                    push_from_rdc;
  logic                    free_valid;
  logic [2:0]              free_index;
  logic                    credit;
  logic                    entry_return;
  logic                    unmatched_next;

  logic                    stage_ready;
  logic [BEAT_BITS-1:0]    push_beat;
  logic [BEAT_BITS-1:0]    rsp_beat;

  assign accept = rdc_valid && rdc_ready;
  assign current_rtag = entry_rtag[current];
  assign current_len_m1 = entry_len_m1[current];
  assign rdc_fab_status = (rdc_status != 2'd0) ? STATUS_COMPLETER_ERROR : STATUS_OKAY;

  // look up the tag of a first beat
  always_comb begin
    match = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      match[i] = entry_valid[i] && (entry_rtag[i] == rdc_tag);
    end
  end

  assign match_any = |match;

  always_comb begin
    match_index = '0;
    free_slot = '0;
    answer_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (match[i]) begin
        match_index = 3'(i);
      end
      if (!entry_valid[i]) begin
        free_slot = 3'(i);
      end
      if (entry_valid[i]) begin
        answer_index = 3'(i);
      end
    end
  end

  // completion beats, filler beats and abort answers
  always_comb begin
    state_next = rd_state;
    current_next = current;
    delivered_next = delivered;
    discard_rest_next = discard_rest;
    push_valid = 1'b0;
    push_last = 1'b0;
    push_tag = rdc_tag;
    push_status = rdc_fab_status;
    push_from_rdc = 1'b0;
    free_valid = 1'b0;
    free_index = current;
    credit = 1'b0;
    entry_return = 1'b0;
    unmatched_next = 1'b0;

    case (rd_state)
      RD_FIRST: begin
        if (accept && match_any) begin
          push_valid = 1'b1;
          push_from_rdc = 1'b1;
          push_last = (entry_len_m1[match_index] == 3'd0);
          credit = 1'b1;
          if (entry_len_m1[match_index] == 3'd0) begin
            free_valid = 1'b1;
            free_index = match_index;
            entry_return = 1'b1;
            if (rdc_last) begin
              state_next = RD_FIRST;
            end else begin
              state_next = RD_DISCARD;
            end
          end else begin
            current_next = match_index;
            delivered_next = 3'd1;
            discard_rest_next = 1'b0;
            if (rdc_last) begin
              state_next = RD_FILL;
            end else begin
              state_next = RD_BODY;
            end
          end
        end else if (accept) begin
          unmatched_next = 1'b1;
          if (rdc_last) begin
            state_next = RD_FIRST;
          end else begin
            state_next = RD_DISCARD;
          end
        end
      end

      RD_BODY: begin
        if (accept && (rdc_tag == current_rtag)) begin
          push_valid = 1'b1;
          push_from_rdc = 1'b1;
          push_last = (delivered == current_len_m1);
          credit = 1'b1;
          delivered_next = delivered + 3'd1;
          if (delivered == current_len_m1) begin
            free_valid = 1'b1;
            entry_return = 1'b1;
            if (rdc_last) begin
              state_next = RD_FIRST;
            end else begin
              state_next = RD_DISCARD;
            end
          end else if (rdc_last) begin
            discard_rest_next = 1'b0;
            state_next = RD_FILL;
          end
        end else if (accept) begin
          // a beat of another tag ends this response early
          unmatched_next = 1'b1;
          discard_rest_next = !rdc_last;
          state_next = RD_FILL;
        end
      end

      RD_DISCARD: begin
        if (accept && rdc_last) begin
          state_next = RD_FIRST;
        end
      end

      default: begin
        if (accept && rdc_last) begin
          discard_rest_next = 1'b0;
        end
      end
    endcase

    // fill the beats the partition did not deliver
    if (rd_state == RD_FILL && stage_ready) begin
      push_valid = 1'b1;
      push_tag = current_rtag;
      push_status = FILL_STATUS;
      push_last = (delivered == current_len_m1);
      delivered_next = delivered + 3'd1;
      credit = 1'b1;
      if (delivered == current_len_m1) begin
        free_valid = 1'b1;
        entry_return = 1'b1;
        if (discard_rest_next) begin
          state_next = RD_DISCARD;
        end else begin
          state_next = RD_FIRST;
        end
      end
    end

    // answer every outstanding read once the link is aborted
    if (answer && rd_state == RD_FIRST && stage_ready && entry_valid != '0) begin
      push_valid = 1'b1;
      push_tag = entry_rtag[answer_index];
      push_status = STATUS_ABORTED;
      push_last = 1'b1;
      free_valid = 1'b1;
      free_index = answer_index;
    end
  end

  assign answer_done = answer && rd_state == RD_FIRST && entry_valid == '0;
  assign quiet = (rd_state == RD_FIRST);

  // Take a beat only where it has room. The ready never depends on the beat
  // itself, which would make a loop through the partition.
  always_comb begin
    case (rd_state)
      RD_FIRST: rdc_ready = stage_ready && !hold;
      RD_BODY: rdc_ready = stage_ready;
      RD_DISCARD: rdc_ready = 1'b1;
      default: rdc_ready = discard_rest;
    endcase
  end

  // table and sequence registers
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      rd_state <= RD_FIRST;
      current <= '0;
      delivered <= '0;
      discard_rest <= 1'b0;
      read_credit_return <= 1'b0;
      read_entry_return <= 1'b0;
      unmatched <= 1'b0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (free_valid && free_index == 3'(i)) begin
          entry_valid[i] <= 1'b0;
        end
        if (alloc_valid && free_slot == 3'(i)) begin
          entry_valid[i] <= 1'b1;
        end
      end
      rd_state <= state_next;
      current <= current_next;
      delivered <= delivered_next;
      discard_rest <= discard_rest_next;
      read_credit_return <= credit;
      read_entry_return <= entry_return;
      unmatched <= unmatched_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (alloc_valid && free_slot == 3'(i)) begin
        entry_rtag[i] <= alloc_rtag;
        entry_len_m1[i] <= alloc_len_m1;
      end
    end
  end

  // Filler and answer beats carry the partition data with a zero flag set.
  // The merge clears that data, once for all links.
  assign push_beat = {push_last, push_status, push_tag, !push_from_rdc, rdc_data};

  pob_stage #(
    .WIDTH(BEAT_BITS)
  ) u_out (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(push_valid),
    .in_ready(stage_ready),
    .in_data(push_beat),
    .out_valid(rsp_valid),
    .out_ready(rsp_ready),
    .out_data(rsp_beat)
  );

  assign rsp_last = rsp_beat[BEAT_BITS-1];
  assign rsp_status = rsp_beat[BEAT_BITS-2 -: 2];
  assign rsp_tag = rsp_beat[BEAT_BITS-4 -: 8];
  assign rsp_zero = rsp_beat[256];
  assign rsp_data = rsp_beat[255:0];

  // checks
  assert property (@(posedge clk) disable iff (rst) !(alloc_valid && entry_valid == '1));
  assert property (@(posedge clk) disable iff (rst) !(push_from_rdc && !stage_ready));
  assert property (@(posedge clk) disable iff (rst) !(alloc_valid && answer));

endmodule
