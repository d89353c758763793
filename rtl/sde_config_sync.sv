// ============================================================================
// sde_config_sync.sv : configuration transfer from fabric to core clock
// ============================================================================

module sde_config_sync (
  // Fabric side
  input  logic        clk_fab,
  input  logic        rst_fab,
  input  logic        rst_core_at_fab,
  input  logic        commit,
  input  logic [3:0]  fab_time_shift,
  input  logic [7:0]  fab_ratio,
  input  logic [13:0] fab_min_score,
  input  logic        fab_stream_enable,
  input  logic [7:0]  fab_age_period,
  output logic        cfg_busy,
  output logic        status_run,
  output logic        status_set,

  // Core side
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        rst_fab_at_core,
  input  logic        sweep_done,
  output logic        cfg_run,
  output logic        cfg_set,
  output logic [3:0]  cfg_time_shift0,
  output logic [13:0] cfg_min_score0,
  output logic [7:0]  cfg_ratio0,
  output logic [3:0]  cfg_time_shift1,
  output logic [13:0] cfg_min_score1,
  output logic [7:0]  cfg_ratio1,
  output logic        stream_enable,
  output logic [7:0]  age_period
);

  localparam int          CONFIG_HOLD        = 20;
  localparam logic [3:0]  TIME_SHIFT_DEFAULT = 4'd6;
  localparam logic [7:0]  RATIO_DEFAULT      = 8'h18;
  localparam logic [13:0] MIN_SCORE_DEFAULT  = 14'd128;

  logic        fab_side_rst;
  logic        core_side_rst;

  logic        config_request;
  logic        config_ack_sync;
  logic        config_reload;
  logic        config_start;
  logic [25:0] config_word;

  logic        control_request;
  logic        control_ack_sync;
  logic        control_resend;
  logic        control_start;
  logic [8:0]  control_word;

  logic        config_request_sync;
  logic        config_seen;
  logic        config_ack;
  logic        config_load;
  logic        switch_pending;
  logic [4:0]  hold_count;
  logic        loaded;

  logic        control_request_sync;
  logic        control_seen;

  // Either reset clears the handshakes on both sides
  assign fab_side_rst  = rst_fab || rst_core_at_fab;
  assign core_side_rst = rst_core || rst_fab_at_core;

  // ==========================================================================
  // Fabric side
  // ==========================================================================

  sde_sync #(
    .WIDTH (4)
  ) u_fab_sync (
    .clk (clk_fab),
    .d   ({config_ack, control_seen, cfg_run, cfg_set}),
    .q   ({config_ack_sync, control_ack_sync, status_run, status_set})
  );

  // Configuration: a reload follows every reset, a commit while busy is ignored
  assign config_start = !fab_side_rst && (config_request == config_ack_sync) && (config_reload || commit);

  always_ff @(posedge clk_fab) begin
    if (fab_side_rst) begin
      config_request <= 1'b0;
      config_reload  <= 1'b1;
    end else if (config_start) begin
      config_request <= !config_request;
      config_reload  <= 1'b0;
    end
  end

  // The word changes only while no transfer is open, so the core side
  // samples it without a synchronizer.
  always_ff @(posedge clk_fab) begin
    if (config_start) begin
      config_word <= {fab_time_shift, fab_ratio, fab_min_score};
    end
  end

  assign cfg_busy = fab_side_rst || config_reload || (config_request != config_ack_sync);

  // Stream control follows the register whenever it differs
  assign control_start = !fab_side_rst && (control_request == control_ack_sync)
                      && (control_resend || (control_word != {fab_age_period, fab_stream_enable}));

  always_ff @(posedge clk_fab) begin
    if (fab_side_rst) begin
      control_request <= 1'b0;
      control_resend  <= 1'b1;
    end else if (control_start) begin
      control_request <= !control_request;
      control_resend  <= 1'b0;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (control_start) begin
      control_word <= {fab_age_period, fab_stream_enable};
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  sde_sync #(
    .WIDTH (2)
  ) u_core_sync (
    .clk (clk_core),
    .d   ({config_request, control_request}),
    .q   ({config_request_sync, control_request_sync})
  );

  // Load into the set not in force, switch a cycle later, then hold
  assign config_load = !core_side_rst && (config_request_sync != config_seen)
                    && !switch_pending && (hold_count == 5'd0);

  always_ff @(posedge clk_core) begin
    if (core_side_rst) begin
      config_seen <= 1'b0;
    end else if (config_load) begin
      config_seen <= config_request_sync;
    end
  end

  // Switch and hold survive a fabric reset, so a set in use is never
  // reloaded within CONFIG_HOLD cycles of the switch away from it.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      switch_pending <= 1'b0;
      hold_count     <= 5'd0;
      cfg_set        <= 1'b0;
      loaded         <= 1'b0;
    end else if (switch_pending) begin
      switch_pending <= 1'b0;
      hold_count     <= 5'(CONFIG_HOLD);
      cfg_set        <= !cfg_set;
      loaded         <= 1'b1;
    end else begin
      switch_pending <= config_load;
      if (hold_count != 5'd0) begin
        hold_count <= hold_count - 5'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_side_rst) begin
      config_ack <= 1'b0;
    end else if (hold_count == 5'd1) begin
      config_ack <= config_seen;
    end
  end

  // Shadow sets
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      cfg_time_shift0 <= TIME_SHIFT_DEFAULT;
      cfg_ratio0      <= RATIO_DEFAULT;
      cfg_min_score0  <= MIN_SCORE_DEFAULT;
      cfg_time_shift1 <= TIME_SHIFT_DEFAULT;
      cfg_ratio1      <= RATIO_DEFAULT;
      cfg_min_score1  <= MIN_SCORE_DEFAULT;
    end else if (config_load && cfg_set) begin
      {cfg_time_shift0, cfg_ratio0, cfg_min_score0} <= config_word;
    end else if (config_load) begin
      {cfg_time_shift1, cfg_ratio1, cfg_min_score1} <= config_word;
    end
  end

  // Run once the map is swept and the first set has loaded
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      cfg_run <= 1'b0;
    end else if (sweep_done && loaded) begin
      cfg_run <= 1'b1;
    end
  end

  // Stream control
  always_ff @(posedge clk_core) begin
    if (core_side_rst) begin
      control_seen <= 1'b0;
    end else if (control_request_sync != control_seen) begin
      control_seen <= control_request_sync;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      stream_enable <= 1'b1;
      age_period    <= 8'd1;
    end else if (!core_side_rst && (control_request_sync != control_seen)) begin
      {age_period, stream_enable} <= control_word;
    end
  end

endmodule
