// ============================================================================
// sde_accept_grant.sv : round-robin acceptance grant for the partitions
// ============================================================================

module sde_accept_grant #(
  parameter int BANK_WAIT = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  input  logic [3:0]  acc_req,
  input  logic [39:0] acc_strips,
  output logic [3:0]  acc_gnt
);

  logic [9:0] request_banks [4];
  logic [2:0] bank_backlog [10];
  logic [2:0] bank_remaining [10];
  logic [9:0] bank_full;
  logic [9:0] pick_banks;
  logic [3:0] acc_gnt_prev;
  logic [3:0] acc_gnt_prev_2;
  logic [3:0] waiting;
  logic [3:0] repeat_request;
  logic       repeat_free;
  logic       turn_due;
  logic       take_repeat;
  logic       take_first;
  logic [3:0] grant_pick;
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

  // A partition takes one slot in three cycles. A request counts once its
  // partition's last grant is two cycles old, and waits while one of its
  // banks is full.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      waiting[p]   = acc_req[p] & ~acc_gnt[p] & ~acc_gnt_prev[p];
      bank_free[p] = (request_banks[p] & bank_full) == 10'd0;
    end
  end

  // Bank backlog in cycles, as seen by a match granted now. A match takes
  // two cycles of its bank, and a bank is full while its backlog would make
  // the match wait more than BANK_WAIT cycles. Two waits cover the cycles
  // that two partitions sharing one bank lose to scrub slots in step, and
  // the bank still writes every match by MAP_BOUND.
  always_comb begin
    for (int k = 0; k < 10; k++) begin
      bank_remaining[k] = (bank_backlog[k] == 3'd0) ? 3'd0 : bank_backlog[k] - 3'd1;
      bank_full[k]      = bank_remaining[k] > 3'(BANK_WAIT);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 10; k++) begin
      if (rst) begin
        bank_backlog[k] <= 3'd0;
      end else if (grant_now && pick_banks[k]) begin
        bank_backlog[k] <= bank_remaining[k] + 3'd2;
      end else begin
        bank_backlog[k] <= bank_remaining[k];
      end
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
      if (grant_pick[p]) begin
        pick_banks = request_banks[p];
      end
    end
  end

  // A partition that was granted three cycles ago and still requests has a
  // backlog, and a grant in any later cycle costs it a cycle for good. It
  // goes ahead of the round robin. When the first request in turn finds a
  // bank full, nobody is granted. After either, the next grant goes in
  // turn, so that every request is granted within three cycles a grant in
  // turn.
  assign repeat_request = waiting & acc_gnt_prev_2;
  assign repeat_free    = (repeat_request & bank_free) != 4'd0;
  assign take_repeat    = run && !turn_due && repeat_free;
  assign take_first     = run && !take_repeat && ((pick & bank_free) != 4'd0);
  assign grant_now      = take_repeat || take_first;
  assign grant_pick     = take_repeat ? repeat_request : pick;

  // One grant a cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      acc_gnt        <= 4'd0;
      acc_gnt_prev   <= 4'd0;
      acc_gnt_prev_2 <= 4'd0;
      turn_due       <= 1'b0;
    end else begin
      acc_gnt_prev   <= acc_gnt;
      acc_gnt_prev_2 <= acc_gnt_prev;
      if (take_first) begin
        turn_due <= 1'b0;
      end else if (take_repeat || (run && pick != 4'd0)) begin
        turn_due <= 1'b1;
      end
      if (grant_now) begin
        acc_gnt <= grant_pick;
      end else begin
        acc_gnt <= 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_first <= 2'd0;
    end else if (take_first) begin
      for (int i = 0; i < 4; i++) begin
        if (pick[i]) begin
          next_first <= 2'(i + 1);
        end
      end
    end
  end

  // Grant rules of the partition port, and the longest wait of a request
  localparam logic [3:0] WAIT_BOUND = 4'd10;

  logic [3:0]  acc_req_prev;
  logic [15:0] wait_length;
  logic        waits_bounded;

  always_ff @(posedge clk) begin
    acc_req_prev <= acc_req;
    for (int p = 0; p < 4; p++) begin
      if (rst || !run || !waiting[p] || acc_gnt[p]) begin
        wait_length[4*p +: 4] <= 4'd0;
      end else if (wait_length[4*p +: 4] != 4'd15) begin
        wait_length[4*p +: 4] <= wait_length[4*p +: 4] + 4'd1;
      end
    end
  end

  always_comb begin
    waits_bounded = 1'b1;
    for (int p = 0; p < 4; p++) begin
      if (wait_length[4*p +: 4] > WAIT_BOUND) begin
        waits_bounded = 1'b0;
      end
    end
  end

  one_grant_a_cycle: assert property (@(posedge clk) disable iff (rst) (acc_gnt & (acc_gnt - 4'd1)) == 4'd0);
  grant_after_request: assert property (@(posedge clk) disable iff (rst) (acc_gnt & ~acc_req_prev) == 4'd0);
  partition_grants_apart: assert property (@(posedge clk) disable iff (rst) (acc_gnt & (acc_gnt_prev | acc_gnt_prev_2)) == 4'd0);
  request_wait_bounded: assert property (@(posedge clk) disable iff (rst) waits_bounded);

endmodule
