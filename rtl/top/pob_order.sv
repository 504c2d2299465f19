// Ordering core

module pob_order
  import pob_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // fabric request
  input  logic                       fab_req_valid,
  output logic                       fab_req_ready,
  input  logic                       fab_req_last,
  input  logic [127:0]               fab_req_hdr,
  input  logic [255:0]               fab_req_data,

  // write completions at the partition ports
  input  logic [NUM_LINKS-1:0]       cpl_valid,
  input  logic [NUM_LINKS-1:0][7:0]  cpl_tag,
  output logic [NUM_LINKS-1:0]       cpl_accepted,
  output logic [NUM_LINKS-1:0][7:0]  cpl_accepted_tag,
  output logic [NUM_LINKS-1:0]       cpl_error,

  // link state and returns from the slices
  input  logic [NUM_LINKS-1:0]       link_usable,
  input  logic [NUM_LINKS-1:0]       tx_credit_return,
  input  logic [NUM_LINKS-1:0]       read_credit_return,
  input  logic [NUM_LINKS-1:0]       read_entry_return,
  input  logic [NUM_LINKS-1:0]       load_return_valid,
  input  logic [NUM_LINKS-1:0][3:0]  load_return_beats,
  input  logic [NUM_LINKS-1:0]       abort_retire,

  // abort walk
  input  logic [NUM_LINKS-1:0][7:0]  walk_tag,
  output logic [NUM_LINKS-1:0]       walk_done,

  // poison marks
  input  logic                       poison_set_valid,
  input  logic [8:0]                 poison_set_stream,
  input  logic                       poison_clear,
  output logic [9:0]                 poison_count,

  // broadcast issue bus, stage 4
  output logic [NUM_LINKS-1:0]       bus_hdr_link,
  output logic [127:0]               bus_hdr,
  output logic [NUM_LINKS-1:0]       bus_rel_link,
  output logic [127:0]               bus_rel_hdr,
  output logic [NUM_LINKS-1:0]       bus_data_link,
  output logic [255:0]               bus_data,

  // tracker writes, stage 4
  output logic [NUM_LINKS-1:0]       track_valid,
  output logic [NUM_LINKS-1:0][7:0]  track_tag,
  output logic [NUM_LINKS-1:0][31:0] track_data,

  // outstanding-read allocation at release
  output logic [NUM_LINKS-1:0]       read_alloc_valid,
  output logic [7:0]                 read_alloc_rtag,
  output logic [2:0]                 read_alloc_len_m1,

  // error responses for reads of poisoned streams
  output logic                       err_rsp_valid,
  input  logic                       err_rsp_ready,
  output logic [7:0]                 err_rsp_tag,

  // status
  output logic [NUM_LINKS-1:0][7:0]  retire_ptr,
  output logic [NUM_LINKS-1:0][7:0]  issue_ptr,
  output logic [NUM_LINKS-1:0][7:0]  alloc_ptr,
  output logic [NUM_LINKS-1:0][11:0] load_beats,
  output logic [7:0]                 hold_count,
  output logic                       request_error,
  output logic                       fence_parity_error,
  output logic                       poison_drop
);

endmodule
