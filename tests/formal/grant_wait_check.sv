// ============================================================================
// grant_wait_check.sv : wait bound of the acceptance grant
// ============================================================================

module grant_wait_check #(
  parameter int BOUND = 10
) (
  input logic        clk,
  input logic        run,
  input logic [3:0]  acc_req,
  input logic [39:0] acc_strips
);

  logic       rst;
  logic       started;
  logic [3:0] acc_gnt;
  logic [3:0] grant_prev;
  logic [3:0] waiting;
  logic [3:0] wait_count [4];

  initial started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign rst = !started;

  sde_accept_grant dut (
    .clk        (clk),
    .rst        (rst),
    .run        (run),
    .acc_req    (acc_req),
    .acc_strips (acc_strips),
    .acc_gnt    (acc_gnt)
  );

  // Requests and strips are free in every cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_prev <= 4'd0;
    end else begin
      grant_prev <= acc_gnt;
    end
  end

  assign waiting = acc_req & ~acc_gnt & ~grant_prev;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (rst || !run || !waiting[p]) begin
        wait_count[p] <= 4'd0;
      end else if (wait_count[p] != 4'd15) begin
        wait_count[p] <= wait_count[p] + 4'd1;
      end
    end
  end

  always_comb begin
    if (started) begin
      for (int p = 0; p < 4; p++) begin
        assert (wait_count[p] <= BOUND);
      end
    end
  end

endmodule
