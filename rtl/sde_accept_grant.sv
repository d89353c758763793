// ============================================================================
// sde_accept_grant.sv : round-robin acceptance grant for the partitions
// ============================================================================

module sde_accept_grant (
  input  logic       clk,
  input  logic       rst,
  input  logic       run,
  input  logic [3:0] acc_req,
  output logic [3:0] acc_gnt
);

  logic [1:0] next_first;
  logic [3:0] rotated;
  logic [3:0] pick_rotated;
  logic [3:0] pick;
  logic       grant_now;

  // Request vector rotated so that bit 0 is the partition after the last grant
  always_comb begin
    case (next_first)
      2'd0:    rotated = acc_req;
      2'd1:    rotated = {acc_req[0], acc_req[3:1]};
      2'd2:    rotated = {acc_req[1:0], acc_req[3:2]};
      default: rotated = {acc_req[2:0], acc_req[3]};
    endcase
  end

  always_comb begin
    pick_rotated = 4'd0;
    if (rotated[0]) begin
      pick_rotated[0] = 1'b1;
    end else if (rotated[1]) begin
      pick_rotated[1] = 1'b1;
    end else if (rotated[2]) begin
      pick_rotated[2] = 1'b1;
    end else if (rotated[3]) begin
      pick_rotated[3] = 1'b1;
    end
  end

  always_comb begin
    case (next_first)
      2'd0:    pick = pick_rotated;
      2'd1:    pick = {pick_rotated[2:0], pick_rotated[3]};
      2'd2:    pick = {pick_rotated[1:0], pick_rotated[3:2]};
      default: pick = {pick_rotated[0], pick_rotated[3:1]};
    endcase
  end

  // A grant cycle is always followed by a cycle without one
  assign grant_now = run && (acc_gnt == 4'd0) && (acc_req != 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_gnt <= 4'd0;
    end else if (grant_now) begin
      acc_gnt <= pick;
    end else begin
      acc_gnt <= 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_first <= 2'd0;
    end else if (grant_now) begin
      for (int i = 0; i < 4; i++) begin
        if (pick[i]) begin
          next_first <= 2'(i + 1);
        end
      end
    end
  end

endmodule
