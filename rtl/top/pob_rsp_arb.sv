// Response arbiter

module pob_rsp_arb #(
  parameter int INPUTS = 2
) (
  input  logic              clk,
  input  logic              rst,

  input  logic [INPUTS-1:0] in_request,
  input  logic [INPUTS-1:0] in_valid,
  input  logic [INPUTS-1:0] in_last,
  output logic [INPUTS-1:0] grant,

  output logic              out_valid,
  input  logic              out_ready
);

  logic [INPUTS-1:0] owner;
  logic              locked;
  logic [INPUTS-1:0] priority_mask;
  logic [INPUTS-1:0] pick_mask;
  logic [INPUTS-1:0] pick;
  logic              found;
  logic              fire;
  logic              fire_last;

  // The grant is held in a register to keep the ready short on its way down
  // the tree. Choosing a new owner costs a cycle when the node is idle.
  assign grant = owner;
  assign out_valid = |(owner & in_valid);
  assign fire = out_valid && out_ready;
  assign fire_last = |(owner & in_last);

  // pick the first request above the last owner, then wrap around
  assign pick_mask = (fire && fire_last) ? ~((owner << 1) - 1'b1) : priority_mask;

  always_comb begin
    pick = '0;
    found = 1'b0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < INPUTS; i++) begin
        if (!found && in_request[i] && (pass == 1 || pick_mask[i])) begin
          pick[i] = 1'b1;
          found = 1'b1;
        end
      end
    end
  end

  // keep the owner until its last beat
  always_ff @(posedge clk) begin
    if (rst) begin
      owner <= '0;
      locked <= 1'b0;
      priority_mask <= '1;
    end else if (fire) begin
      locked <= !fire_last;
      if (fire_last) begin
        owner <= pick;
        priority_mask <= pick_mask;
      end
    end else if (!locked && !out_valid) begin
      owner <= pick;
    end
  end

endmodule
