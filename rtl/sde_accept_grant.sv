// ============================================================================
// sde_accept_grant.sv : round-robin acceptance grant for the partitions
// ============================================================================

module sde_accept_grant (
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  input  logic [3:0]  acc_req,
  input  logic [39:0] acc_strips,
  output logic [3:0]  acc_gnt
);

  logic [9:0] request_banks [4];
  logic [9:0] granted_banks;
  logic [9:0] pick_banks;
  logic [3:0] acc_gnt_prev;
  logic [3:0] waiting;
  logic [3:0] bank_free;
  logic [1:0] next_first;
  logic [3:0] rotated;
  logic [3:0] pick_rotated;
  logic [3:0] pick;
  logic       grant_now;

  // Bank k holds strip s of partition p when k = (s + p) mod 10, so a
  // partition's strips turn into banks by a fixed rotation
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 10; k++) begin
        request_banks[p][k] = acc_strips[10*p + (k + 10 - p) % 10];
      end
    end
  end

  // A partition takes one slot in three cycles, and a bank one match in two.
  // A request counts once its partition's last grant is two cycles old. When
  // the first such request in round-robin order meets the banks of the last
  // cycle's grant, nobody is granted, so that no request can be passed over
  // for ever.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      waiting[p]   = acc_req[p] & ~acc_gnt[p] & ~acc_gnt_prev[p];
      bank_free[p] = (request_banks[p] & granted_banks) == 10'd0;
    end
  end

  // Requests rotated so that bit 0 is the partition after the last grant
  always_comb begin
    case (next_first)
      2'd0:    rotated = waiting;
      2'd1:    rotated = {waiting[0], waiting[3:1]};
      2'd2:    rotated = {waiting[1:0], waiting[3:2]};
      default: rotated = {waiting[2:0], waiting[3]};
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

  always_comb begin
    pick_banks = 10'd0;
    for (int p = 0; p < 4; p++) begin
      if (pick[p]) begin
        pick_banks = request_banks[p];
      end
    end
  end

  assign grant_now = run && ((pick & bank_free) != 4'd0);

  // One grant a cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      acc_gnt       <= 4'd0;
      acc_gnt_prev  <= 4'd0;
      granted_banks <= 10'd0;
    end else begin
      acc_gnt_prev <= acc_gnt;
      if (grant_now) begin
        acc_gnt       <= pick;
        granted_banks <= pick_banks;
      end else begin
        acc_gnt       <= 4'd0;
        granted_banks <= 10'd0;
      end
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

  // Grant rules of the partition port
  logic [3:0] acc_req_prev;
  logic [3:0] acc_gnt_prev_2;

  always_ff @(posedge clk) begin
    acc_req_prev <= acc_req;
    acc_gnt_prev_2 <= acc_gnt_prev;
  end

  one_grant_a_cycle: assert property (@(posedge clk) disable iff (rst) $onehot0(acc_gnt));
  grant_after_request: assert property (@(posedge clk) disable iff (rst) (acc_gnt & ~acc_req_prev) == 4'd0);
  partition_grants_apart: assert property (@(posedge clk) disable iff (rst) (acc_gnt & (acc_gnt_prev | acc_gnt_prev_2)) == 4'd0);

endmodule
