// ============================================================================
// bank_bound_check.sv : map bank under the grant's per-bank rule
// ============================================================================

module bank_bound_check #(
  parameter bit GRANT_RULE = 1'b1,
  parameter int BANK_WAIT  = 2
) (
  input logic         clk,
  input logic         match_valid,
  input logic [7:0]   match_address,
  input logic [4:0]   match_pixel,
  input logic [5:0]   match_disparity,
  input logic         read_request,
  input logic [7:0]   read_address,
  input logic         read_aging
);

  logic       rst;
  logic       started;
  logic       sweep_done;
  logic       read_taken;
  logic       stat_written;
  logic       stat_rejected;
  logic       stat_dropped;
  logic [2:0] backlog;
  logic [2:0] remaining;

  initial started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign rst = !started;

  sde_map_bank dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .sweep_done      (sweep_done),
    .match_valid     (match_valid),
    .match_address   (match_address),
    .match_pixel     (match_pixel),
    .match_disparity (match_disparity),
    .read_request    (read_request),
    .read_address    (read_address),
    .read_aging      (read_aging),
    .read_taken      (read_taken),
    .read_data       (),
    .stat_written    (stat_written),
    .stat_rejected   (stat_rejected),
    .stat_dropped    (stat_dropped)
  );

  // Matches arrive as the grant lets them: two cycles of backlog a match,
  // none while one would wait more than BANK_WAIT cycles, none during the
  // sweep
  assign remaining = (backlog == 3'd0) ? 3'd0 : backlog - 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      backlog <= 3'd0;
    end else if (match_valid) begin
      backlog <= (remaining > 3'd5) ? 3'd7 : remaining + 3'd2;
    end else begin
      backlog <= remaining;
    end
  end

  always_comb begin
    if (started) begin
      assume (!match_valid || (sweep_done && (remaining <= 3'(BANK_WAIT) || !GRANT_RULE)));
      assert (!stat_dropped);
    end else begin
      assume (!match_valid);
    end
  end

endmodule
