// Released-flag table

module pob_relflag
  import pob_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  // entry made when a flag is released, with its link and tag
  input  logic                      insert_valid,
  input  logic [8:0]                insert_stream,
  input  logic [1:0]                insert_link,
  input  logic [7:0]                insert_tag,

  // frees
  input  logic [NUM_LINKS-1:0]      cpl_accepted,
  input  logic [NUM_LINKS-1:0][7:0] cpl_accepted_tag,
  input  logic [NUM_LINKS-1:0]      abort_free,

  // lookup for the hold-queue head
  input  logic [8:0]                query_stream,
  output logic                      query_hit,
  output logic [3:0]                used
);

endmodule
