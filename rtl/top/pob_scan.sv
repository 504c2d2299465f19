// Scan engine of one link

module pob_scan (
  input  logic       clk,
  input  logic       rst,

  // completion at the partition port
  input  logic       cpl_valid,
  input  logic [7:0] cpl_tag,
  output logic       cpl_accepted,
  output logic [7:0] cpl_accepted_tag,
  output logic       cpl_error,

  // tag publication, stage 4
  input  logic       publish_valid,
  input  logic [7:0] publish_tag,

  // fences of the hold-queue head and next entry
  input  logic       head_fence_valid,
  input  logic [7:0] head_fence,
  input  logic       next_fence_valid,
  input  logic [7:0] next_fence,
  output logic       head_passed,
  output logic       next_passed,

  // abort
  input  logic       abort_retire,
  input  logic [7:0] walk_tag,
  output logic       walk_done,

  output logic [7:0] retire_ptr,
  output logic [7:0] issue_ptr
);

endmodule
