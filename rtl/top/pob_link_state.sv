// Link state and abort

module pob_link_state
  import pob_pkg::*;
(
  input  logic       clk,
  input  logic       rst,

  // partition status and register writes
  input  logic       sts_up,
  input  logic       enable_write,
  input  logic       enable_value,
  input  logic       abort_start,

  output logic [1:0] state,
  output logic       link_up,
  output logic       link_usable,
  output logic       cfg_enable,

  // ordering core
  input  logic [7:0] retire_ptr,
  input  logic [7:0] issue_ptr,
  input  logic [7:0] alloc_ptr,
  output logic [7:0] walk_tag,
  input  logic       walk_done,
  input  logic       walk_stall,
  output logic       poison_set_valid,
  output logic [8:0] poison_set_stream,
  output logic       abort_retire,

  // tracker walk port
  output logic       walk_read_valid,
  input  logic       walk_read_ready,
  input  logic       walk_result_valid,
  input  logic [8:0] walk_result_stream,
  input  logic       walk_result_error,
  input  logic       tracker_idle,

  // read table
  output logic       hold,
  output logic       rdc_stopped,
  input  logic       table_quiet,
  output logic       answer,
  input  logic       answer_done,
  output logic       link_aborted
);

  localparam logic [1:0] LINK_DISABLED = 2'd0;
  localparam logic [1:0] LINK_ACTIVE = 2'd1;
  localparam logic [1:0] LINK_DOWN = 2'd2;
  localparam logic [1:0] LINK_ABORTING = 2'd3;

  typedef enum logic [2:0] {
    STEP_SETTLE,
    STEP_WALK,
    STEP_DRAIN,
    STEP_SWEEP,
    STEP_RETIRE,
    STEP_ANSWER
  } abort_step_t;

  logic [1:0]  state_next;
  logic        active_next;
  logic        was_up;
  abort_step_t step;
  logic [7:0]  walk_end;
  logic        walk_error_seen;
  logic [8:0]  sweep_stream;
  logic        walk_finished;
  logic        abort_finished;
  logic [1:0]  disabled_delay;

  assign walk_finished = (walk_tag == walk_end);
  assign abort_finished = (step == STEP_ANSWER) && answer_done;

  // next link state
  always_comb begin
    state_next = state;
    case (state)
      LINK_DISABLED: begin
        if (enable_write && enable_value) begin
          state_next = LINK_ACTIVE;
        end
      end
      LINK_ACTIVE: begin
        if ((enable_write && !enable_value) || (was_up && !sts_up)) begin
          state_next = LINK_DOWN;
        end
      end
      LINK_DOWN: begin
        if (abort_start) begin
          state_next = LINK_ABORTING;
        end
      end
      default: begin
        if (abort_finished) begin
          state_next = LINK_DISABLED;
        end
      end
    endcase
  end

  assign active_next = (state_next == LINK_ACTIVE);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= LINK_DISABLED;
      was_up <= 1'b0;
      link_up <= 1'b0;
      link_usable <= 1'b0;
      cfg_enable <= 1'b0;
    end else begin
      state <= state_next;
      was_up <= active_next && (was_up || sts_up);
      link_up <= sts_up;
      link_usable <= active_next && sts_up;
      cfg_enable <= active_next;
    end
  end

  // The partition registers cfg_enable and can still write a read beat in the cycle after it falls,
  // which shows on rdc two cycles later. Report rdc as stopped only from then, so that an empty rdc
  // means that no beat of this link can follow.
  always_ff @(posedge clk) begin
    if (rst) begin
      disabled_delay <= '0;
    end else begin
      disabled_delay <= {disabled_delay[0], !cfg_enable};
    end
  end

  assign rdc_stopped = disabled_delay[1] && !cfg_enable;

  // walk the outstanding tags, then retire them and answer the reads
  assign hold = (state == LINK_ABORTING);
  assign walk_read_valid = (state == LINK_ABORTING) && (step == STEP_WALK) && !walk_finished && !walk_stall && !walk_done;
  assign answer = (state == LINK_ABORTING) && (step == STEP_ANSWER);

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= STEP_SETTLE;
      walk_tag <= '0;
      walk_end <= '0;
      walk_error_seen <= 1'b0;
      sweep_stream <= '0;
      poison_set_valid <= 1'b0;
      poison_set_stream <= '0;
      abort_retire <= 1'b0;
      link_aborted <= 1'b0;
    end else begin
      poison_set_valid <= 1'b0;
      abort_retire <= 1'b0;
      link_aborted <= abort_finished;

      if (state != LINK_ABORTING) begin
        step <= STEP_SETTLE;
        walk_error_seen <= 1'b0;
      end else begin
        case (step)
          // let a response under way finish, and wait for open lookups and tags
          STEP_SETTLE: begin
            if (tracker_idle && table_quiet && alloc_ptr == issue_ptr) begin
              walk_tag <= retire_ptr;
              walk_end <= issue_ptr;
              step <= STEP_WALK;
            end
          end

          STEP_WALK: begin
            if (walk_finished) begin
              step <= STEP_DRAIN;
            end else if (!walk_stall && (walk_done || walk_read_ready)) begin
              walk_tag <= walk_tag + 8'd1;
            end
          end

          // Mark every stream after a parity error, because the lost one is unknown.
          STEP_DRAIN: begin
            if (tracker_idle && !walk_result_valid) begin
              sweep_stream <= '0;
              if (walk_error_seen) begin
                step <= STEP_SWEEP;
              end else begin
                step <= STEP_RETIRE;
              end
            end
          end

          STEP_SWEEP: begin
            poison_set_valid <= 1'b1;
            poison_set_stream <= sweep_stream;
            sweep_stream <= sweep_stream + 9'd1;
            if (sweep_stream == 9'h1FF) begin
              step <= STEP_RETIRE;
            end
          end

          // no load return may meet or follow the retire pulse
          STEP_RETIRE: begin
            if (!poison_set_valid && tracker_idle) begin
              abort_retire <= 1'b1;
              step <= STEP_ANSWER;
            end
          end

          default: begin
          end
        endcase

        // mark the stream of every incomplete tag
        if (walk_result_valid && !walk_result_error) begin
          poison_set_valid <= 1'b1;
          poison_set_stream <= walk_result_stream;
        end
        if (walk_result_valid && walk_result_error) begin
          walk_error_seen <= 1'b1;
        end
      end
    end
  end

endmodule
