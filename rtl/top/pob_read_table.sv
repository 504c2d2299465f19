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
  output logic         rsp_request,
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
  input  logic         stopped,
  output logic         quiet,
  input  logic         answer,
  output logic         answer_done
);

  localparam int ENTRIES = READ_TABLE_ENTRIES;
  localparam logic [1:0] FILL_STATUS = STATUS_COMPLETER_ERROR;

  typedef enum logic [1:0] {
    RD_FIRST,
    RD_BODY,
    RD_DISCARD,
    RD_FILL
  } rd_state_t;

  logic [ENTRIES-1:0]      entry_valid;
  logic [ENTRIES-1:0][7:0] entry_rtag;
  logic [ENTRIES-1:0][2:0] entry_len_m1;
  logic [ENTRIES-1:0]      entry_clk;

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
  logic                    answer_now;
  logic                    free_valid;
  logic [2:0]              free_index;
  logic                    credit;
  logic                    entry_return;
  logic                    unmatched_next;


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

  // An answer goes out while the abort holds the partition's beats back.
  assign answer_now = answer && rd_state == RD_FIRST && entry_valid != '0;

  // Offer each beat to the merge and move on when the merge takes it. A completion beat is taken from the
  // partition in the same cycle, so the offer may depend on the beat but the ready never does.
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
        if (answer_now) begin
          push_valid = 1'b1;
          push_tag = entry_rtag[answer_index];
          push_status = STATUS_ABORTED;
          push_last = 1'b1;
          if (rsp_ready) begin
            free_valid = 1'b1;
            free_index = answer_index;
          end
        end else if (rdc_valid && match_any && !hold) begin
          push_valid = 1'b1;
          push_from_rdc = 1'b1;
          push_last = (entry_len_m1[match_index] == 3'd0);
          if (accept) begin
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
        if (rdc_valid && (rdc_tag == current_rtag)) begin
          push_valid = 1'b1;
          push_from_rdc = 1'b1;
          push_last = (delivered == current_len_m1);
          if (accept) begin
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
          end
        end else if (accept) begin
          // a beat of another tag ends this response early
          unmatched_next = 1'b1;
          discard_rest_next = !rdc_last;
          state_next = RD_FILL;
        end else if (stopped && !rdc_valid) begin
          // the link left ACTIVE and the rest of this read will never come
          state_next = RD_FILL;
        end
      end

      // A completion cut by the link going down has no last beat, so stop at an empty rdc as well.
      RD_DISCARD: begin
        if ((accept && rdc_last) || (stopped && !rdc_valid)) begin
          state_next = RD_FIRST;
        end
      end

      // fill the beats the partition did not deliver
      default: begin
        if (accept && rdc_last) begin
          discard_rest_next = 1'b0;
        end
        push_valid = 1'b1;
        push_tag = current_rtag;
        push_status = stopped ? STATUS_ABORTED : FILL_STATUS;
        push_last = (delivered == current_len_m1);
        if (rsp_ready) begin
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
      end
    endcase
  end

  assign answer_done = answer && rd_state == RD_FIRST && entry_valid == '0;
  assign quiet = (rd_state == RD_FIRST);

  // Take a beat only while the merge grants this link. The ready never depends on the beat itself, which
  // would make a loop through the partition.
  always_comb begin
    case (rd_state)
      RD_FIRST: rdc_ready = rsp_ready && !hold;
      RD_BODY: rdc_ready = rsp_ready;
      RD_DISCARD: rdc_ready = 1'b1;
      default: rdc_ready = discard_rest;
    endcase
  end

  // Ask for the merge whenever a beat waits, even one that will be dropped, since only a grant lets it go.
  always_comb begin
    case (rd_state)
      RD_FIRST: rsp_request = answer_now || (rdc_valid && !hold);
      RD_BODY: rsp_request = rdc_valid;
      RD_DISCARD: rsp_request = 1'b0;
      default: rsp_request = 1'b1;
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

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    pob_icg u_entry_gate (
      .clk(clk),
      .enable(alloc_valid && free_slot == 3'(i)),
      .scan_en(scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [7:0] rtag_stored;
    logic [2:0] len_stored;

    always_ff @(posedge entry_clk[i]) begin
      rtag_stored <= alloc_rtag;
      len_stored <= alloc_len_m1;
    end

    assign entry_rtag[i] = rtag_stored;
    assign entry_len_m1[i] = len_stored;
  end

  // Filler and answer beats carry the partition data with a zero flag set.
  // The merge clears that data, once for all links.
  assign rsp_valid = push_valid;
  assign rsp_last = push_last;
  assign rsp_status = push_status;
  assign rsp_tag = push_tag;
  assign rsp_zero = !push_from_rdc;
  assign rsp_data = rdc_data;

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

  // Note a stopped, empty rdc in a response for the check that no beat follows. The check compares
  // against this flag instead of using |=>, which Icarus does not read.
  logic stopped_empty = 1'b0;

  always_ff @(posedge clk) begin
    stopped_empty <= stopped && !rdc_valid && (rd_state == RD_BODY || rd_state == RD_DISCARD);
  end

  // checks
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(alloc_valid && entry_valid == '1));
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(push_valid && push_from_rdc && rsp_ready && !accept));
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(alloc_valid && answer));
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(stopped_empty && rdc_valid));

endmodule
