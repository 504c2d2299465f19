// Hold queue

module pob_holdq
  import pob_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  // entry written at stage 3
  input  logic                      push_valid,
  input  hold_entry_t               push_entry,
  output logic                      almost_full,
  output logic [7:0]                count,

  // head and next entry
  output logic                      head_valid,
  output hold_entry_t               head_entry,
  output logic                      head_passed,
  output logic                      next_valid,
  output hold_entry_t               next_entry,
  input  logic                      pop,

  // fences to the scan engines and their decisions
  output logic [NUM_LINKS-1:0]      head_fence_valid,
  output logic [NUM_LINKS-1:0][7:0] head_fence,
  output logic [NUM_LINKS-1:0]      next_fence_valid,
  output logic [NUM_LINKS-1:0][7:0] next_fence,
  input  logic [NUM_LINKS-1:0]      scan_head_passed,
  input  logic [NUM_LINKS-1:0]      scan_next_passed
);

endmodule
