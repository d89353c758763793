// ============================================================================
// sde_counter_snapshot.sv : event counters of one clock with snapshot copy
// ============================================================================

module sde_counter_snapshot #(
  parameter int COUNT      = 16,
  parameter int STEP_WIDTH = 1
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     rst_fab,
  input  logic                     scan_en,
  input  logic [COUNT*STEP_WIDTH-1:0] step,
  input  logic                     snap_request,
  output logic                     snap_done,
  output logic [COUNT*32-1:0]      snapshot
);

  logic [COUNT*STEP_WIDTH-1:0] step_q;
  logic [31:0]                 counter [COUNT];
  logic                        request_sync;
  logic                        copy;
  logic                        snapshot_load;
  logic                        snapshot_clock;

  // Step register, then count
  always_ff @(posedge clk) begin
    if (rst) begin
      step_q <= '0;
    end else begin
      step_q <= step;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNT; i++) begin
      if (rst) begin
        counter[i] <= 32'd0;
      end else begin
        counter[i] <= counter[i] + 32'(step_q[STEP_WIDTH*i +: STEP_WIDTH]);
      end
    end
  end

  // Snapshot request from the register clock
  sde_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (snap_request),
    .q   (request_sync)
  );

  // A request seen while this domain is in reset is served after the
  // reset ends. The register-side reset returns the handshake to zero.
  assign copy = !rst_fab && !rst && (request_sync != snap_done);

  always_ff @(posedge clk) begin
    if (rst_fab) begin
      snap_done <= 1'b0;
    end else if (copy) begin
      snap_done <= request_sync;
    end
  end

  // Snapshot registers, cleared by the register-side reset
  assign snapshot_load = copy || rst_fab;

  sde_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_load),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    for (int i = 0; i < COUNT; i++) begin
      if (rst_fab) begin
        snapshot[32*i +: 32] <= 32'd0;
      end else begin
        snapshot[32*i +: 32] <= counter[i];
      end
    end
  end

endmodule
