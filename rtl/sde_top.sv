// ============================================================================
// sde_top.sv : Piapiac-SDE event-stereo depth engine top level
// ============================================================================

module sde_top (
  // Clocks and resets
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_evl,
  input  logic         rst_evl_n,
  input  logic         clk_evr,
  input  logic         rst_evr_n,
  input  logic         clk_fab,
  input  logic         rst_fab_n,

  // Event links
  input  logic         evl_valid,
  input  logic [31:0]  evl_data,
  input  logic         evr_valid,
  input  logic [31:0]  evr_data,

  // AHB-Lite subordinate
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // Map stream
  output logic         map_valid,
  input  logic         map_ready,
  output logic [127:0] map_data,
  output logic         map_last,

  // Test
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // Clocks
  logic core_clock;
  logic evl_clock;
  logic evr_clock;
  logic fab_clock;

  // Resets, active high
  logic rst_core;
  logic rst_evl;
  logic rst_evr;
  logic rst_fab;
  logic rst_fab_at_core;
  logic rst_fab_at_evl;
  logic rst_fab_at_evr;
  logic rst_core_at_fab;

  // Decoded and steered events
  logic        evl_event_valid;
  logic        evl_event_time_only;
  logic [8:0]  evl_event_x;
  logic [7:0]  evl_event_y;
  logic [15:0] evl_event_ts;
  logic        evl_event_polarity;
  logic [1:0]  evl_event_orientation;
  logic        evl_stat_dropped;
  logic        evl_stat_notime;
  logic [3:0]  evl_part_valid;
  logic [3:0]  evl_part_store_only;
  logic [23:0] evl_part_row;
  logic [27:0] evl_part_event;

  logic        evr_event_valid;
  logic        evr_event_time_only;
  logic [8:0]  evr_event_x;
  logic [7:0]  evr_event_y;
  logic [15:0] evr_event_ts;
  logic        evr_event_polarity;
  logic [1:0]  evr_event_orientation;
  logic        evr_stat_dropped;
  logic        evr_stat_notime;
  logic [3:0]  evr_part_valid;
  logic [3:0]  evr_part_store_only;
  logic [23:0] evr_part_row;
  logic [27:0] evr_part_event;

  // Configuration
  logic        cfg_run;
  logic        cfg_set;
  logic [3:0]  cfg_time_shift0;
  logic [13:0] cfg_min_score0;
  logic [7:0]  cfg_ratio0;
  logic [3:0]  cfg_time_shift1;
  logic [13:0] cfg_min_score1;
  logic [7:0]  cfg_ratio1;
  logic        stream_enable;
  logic [7:0]  age_period;

  logic        fab_stream_enable;
  logic [7:0]  fab_age_period;
  logic [3:0]  fab_time_shift;
  logic [7:0]  fab_ratio;
  logic [13:0] fab_min_score;
  logic        commit;
  logic        cfg_busy;
  logic        status_run;
  logic        status_set;

  // Partition outputs
  logic [3:0]  acc_req;
  logic [39:0] acc_strips;
  logic [3:0]  acc_gnt;
  logic [3:0]  match_valid;
  logic [23:0] match_row;
  logic [35:0] match_col;
  logic [23:0] match_disparity;
  logic [3:0]  stat_busy;
  logic [3:0]  stat_evl_full;
  logic [3:0]  stat_evl_reset;
  logic [3:0]  stat_evr_full;
  logic [3:0]  stat_evr_reset;

  // Map
  logic [9:0]    bank_valid;
  logic [7:0]    bank_address;
  logic [4:0]    bank_pixel;
  logic [5:0]    bank_disparity;
  logic [3:0]    stat_matches;
  logic [1:0]    stat_collisions;
  logic [9:0]    sweep_done;
  logic [9:0]    read_request;
  logic [7:0]    read_address;
  logic          read_aging;
  logic [9:0]    read_taken;
  logic [2559:0] read_data;
  logic [9:0]    stat_written;
  logic [9:0]    stat_rejected;
  logic [9:0]    stat_dropped;
  logic          stat_frame;

  // Counters
  logic [3:0]   written_count;
  logic [3:0]   rejected_count;
  logic [3:0]   dropped_count;
  logic [63:0]  core_step;
  logic [9:0]   evl_step;
  logic [9:0]   evr_step;
  logic         snap_request;
  logic [2:0]   snap_done;
  logic [511:0] snapshot_core;
  logic [319:0] snapshot_evl;
  logic [319:0] snapshot_evr;

  function automatic logic [3:0] count_ones(input logic [9:0] bits);
    count_ones = 4'd0;
    for (int k = 0; k < 10; k++) begin
      count_ones = count_ones + 4'(bits[k]);
    end
  endfunction

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  sde_clock_mux u_core_clock_mux (
    .clk_func (clk_core),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (core_clock)
  );

  sde_clock_mux u_evl_clock_mux (
    .clk_func (clk_evl),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (evl_clock)
  );

  sde_clock_mux u_evr_clock_mux (
    .clk_func (clk_evr),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (evr_clock)
  );

  sde_clock_mux u_fab_clock_mux (
    .clk_func (clk_fab),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (fab_clock)
  );

  sde_reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_core_reset_sync (
    .clk       (core_clock),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst       (rst_core)
  );

  sde_reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_evl_reset_sync (
    .clk       (evl_clock),
    .rst_n     (rst_evl_n),
    .test_mode (test_mode),
    .rst       (rst_evl)
  );

  sde_reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_evr_reset_sync (
    .clk       (evr_clock),
    .rst_n     (rst_evr_n),
    .test_mode (test_mode),
    .rst       (rst_evr)
  );

  // The bus reset is already released in step with clk_fab
  assign rst_fab = !rst_fab_n;

  // The other clocks take the bus reset from a clk_fab register, so that the
  // crossing starts at a flop and not behind the port's 1.25 ns input delay.
  logic rst_fab_n_q;

  always_ff @(posedge fab_clock) begin
    rst_fab_n_q <= rst_fab_n;
  end

  // Resets that enter another clock pass its synchronizer both ways
  sde_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_fab_reset_at_core (
    .clk       (core_clock),
    .rst_n     (rst_fab_n_q),
    .test_mode (test_mode),
    .rst       (rst_fab_at_core)
  );

  sde_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_fab_reset_at_evl (
    .clk       (evl_clock),
    .rst_n     (rst_fab_n_q),
    .test_mode (test_mode),
    .rst       (rst_fab_at_evl)
  );

  sde_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_fab_reset_at_evr (
    .clk       (evr_clock),
    .rst_n     (rst_fab_n_q),
    .test_mode (test_mode),
    .rst       (rst_fab_at_evr)
  );

  sde_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_core_reset_at_fab (
    .clk       (fab_clock),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst       (rst_core_at_fab)
  );

  // ==========================================================================
  // Event links
  // ==========================================================================

  sde_link_decoder u_evl_decoder (
    .clk               (evl_clock),
    .rst               (rst_evl),
    .word_valid        (evl_valid),
    .word_data         (evl_data),
    .event_valid       (evl_event_valid),
    .event_time_only   (evl_event_time_only),
    .event_x           (evl_event_x),
    .event_y           (evl_event_y),
    .event_ts          (evl_event_ts),
    .event_polarity    (evl_event_polarity),
    .event_orientation (evl_event_orientation),
    .stat_dropped      (evl_stat_dropped),
    .stat_notime       (evl_stat_notime)
  );

  sde_event_steer u_evl_steer (
    .clk               (evl_clock),
    .rst               (rst_evl),
    .event_valid       (evl_event_valid),
    .event_time_only   (evl_event_time_only),
    .event_x           (evl_event_x),
    .event_y           (evl_event_y),
    .event_ts          (evl_event_ts),
    .event_polarity    (evl_event_polarity),
    .event_orientation (evl_event_orientation),
    .part_valid        (evl_part_valid),
    .part_store_only   (evl_part_store_only),
    .part_row          (evl_part_row),
    .part_event        (evl_part_event)
  );

  sde_link_decoder u_evr_decoder (
    .clk               (evr_clock),
    .rst               (rst_evr),
    .word_valid        (evr_valid),
    .word_data         (evr_data),
    .event_valid       (evr_event_valid),
    .event_time_only   (evr_event_time_only),
    .event_x           (evr_event_x),
    .event_y           (evr_event_y),
    .event_ts          (evr_event_ts),
    .event_polarity    (evr_event_polarity),
    .event_orientation (evr_event_orientation),
    .stat_dropped      (evr_stat_dropped),
    .stat_notime       (evr_stat_notime)
  );

  sde_event_steer u_evr_steer (
    .clk               (evr_clock),
    .rst               (rst_evr),
    .event_valid       (evr_event_valid),
    .event_time_only   (evr_event_time_only),
    .event_x           (evr_event_x),
    .event_y           (evr_event_y),
    .event_ts          (evr_event_ts),
    .event_polarity    (evr_event_polarity),
    .event_orientation (evr_event_orientation),
    .part_valid        (evr_part_valid),
    .part_store_only   (evr_part_store_only),
    .part_row          (evr_part_row),
    .part_event        (evr_part_event)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  sde_partition u_partition_0 (
    .clk_core             (core_clock),
    .clk_evl              (evl_clock),
    .clk_evr              (evr_clock),
    .rst_core_n           (rst_core_n),
    .rst_evl_n            (rst_evl_n),
    .rst_evr_n            (rst_evr_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[3:0]),
    .scan_out             (scan_out[3:0]),
    .evl_valid            (evl_part_valid[0]),
    .evl_store_only       (evl_part_store_only[0]),
    .evl_row              (evl_part_row[5:0]),
    .evl_event            (evl_part_event),
    .evr_valid            (evr_part_valid[0]),
    .evr_store_only       (evr_part_store_only[0]),
    .evr_row              (evr_part_row[5:0]),
    .evr_event            (evr_part_event),
    .cfg_run              (cfg_run),
    .cfg_set              (cfg_set),
    .cfg_time_shift0      (cfg_time_shift0),
    .cfg_min_score0       (cfg_min_score0),
    .cfg_ratio0           (cfg_ratio0),
    .cfg_time_shift1      (cfg_time_shift1),
    .cfg_min_score1       (cfg_min_score1),
    .cfg_ratio1           (cfg_ratio1),
    .acc_req              (acc_req[0]),
    .acc_strips           (acc_strips[9:0]),
    .acc_gnt              (acc_gnt[0]),
    .match_valid          (match_valid[0]),
    .match_row            (match_row[5:0]),
    .match_col            (match_col[8:0]),
    .match_disparity      (match_disparity[5:0]),
    .stat_busy            (stat_busy[0]),
    .stat_evl_full        (stat_evl_full[0]),
    .stat_evl_reset       (stat_evl_reset[0]),
    .stat_evr_full        (stat_evr_full[0]),
    .stat_evr_reset       (stat_evr_reset[0])
  );

  sde_partition u_partition_1 (
    .clk_core             (core_clock),
    .clk_evl              (evl_clock),
    .clk_evr              (evr_clock),
    .rst_core_n           (rst_core_n),
    .rst_evl_n            (rst_evl_n),
    .rst_evr_n            (rst_evr_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[7:4]),
    .scan_out             (scan_out[7:4]),
    .evl_valid            (evl_part_valid[1]),
    .evl_store_only       (evl_part_store_only[1]),
    .evl_row              (evl_part_row[11:6]),
    .evl_event            (evl_part_event),
    .evr_valid            (evr_part_valid[1]),
    .evr_store_only       (evr_part_store_only[1]),
    .evr_row              (evr_part_row[11:6]),
    .evr_event            (evr_part_event),
    .cfg_run              (cfg_run),
    .cfg_set              (cfg_set),
    .cfg_time_shift0      (cfg_time_shift0),
    .cfg_min_score0       (cfg_min_score0),
    .cfg_ratio0           (cfg_ratio0),
    .cfg_time_shift1      (cfg_time_shift1),
    .cfg_min_score1       (cfg_min_score1),
    .cfg_ratio1           (cfg_ratio1),
    .acc_req              (acc_req[1]),
    .acc_strips           (acc_strips[19:10]),
    .acc_gnt              (acc_gnt[1]),
    .match_valid          (match_valid[1]),
    .match_row            (match_row[11:6]),
    .match_col            (match_col[17:9]),
    .match_disparity      (match_disparity[11:6]),
    .stat_busy            (stat_busy[1]),
    .stat_evl_full        (stat_evl_full[1]),
    .stat_evl_reset       (stat_evl_reset[1]),
    .stat_evr_full        (stat_evr_full[1]),
    .stat_evr_reset       (stat_evr_reset[1])
  );

  sde_partition u_partition_2 (
    .clk_core             (core_clock),
    .clk_evl              (evl_clock),
    .clk_evr              (evr_clock),
    .rst_core_n           (rst_core_n),
    .rst_evl_n            (rst_evl_n),
    .rst_evr_n            (rst_evr_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[11:8]),
    .scan_out             (scan_out[11:8]),
    .evl_valid            (evl_part_valid[2]),
    .evl_store_only       (evl_part_store_only[2]),
    .evl_row              (evl_part_row[17:12]),
    .evl_event            (evl_part_event),
    .evr_valid            (evr_part_valid[2]),
    .evr_store_only       (evr_part_store_only[2]),
    .evr_row              (evr_part_row[17:12]),
    .evr_event            (evr_part_event),
    .cfg_run              (cfg_run),
    .cfg_set              (cfg_set),
    .cfg_time_shift0      (cfg_time_shift0),
    .cfg_min_score0       (cfg_min_score0),
    .cfg_ratio0           (cfg_ratio0),
    .cfg_time_shift1      (cfg_time_shift1),
    .cfg_min_score1       (cfg_min_score1),
    .cfg_ratio1           (cfg_ratio1),
    .acc_req              (acc_req[2]),
    .acc_strips           (acc_strips[29:20]),
    .acc_gnt              (acc_gnt[2]),
    .match_valid          (match_valid[2]),
    .match_row            (match_row[17:12]),
    .match_col            (match_col[26:18]),
    .match_disparity      (match_disparity[17:12]),
    .stat_busy            (stat_busy[2]),
    .stat_evl_full        (stat_evl_full[2]),
    .stat_evl_reset       (stat_evl_reset[2]),
    .stat_evr_full        (stat_evr_full[2]),
    .stat_evr_reset       (stat_evr_reset[2])
  );

  sde_partition u_partition_3 (
    .clk_core             (core_clock),
    .clk_evl              (evl_clock),
    .clk_evr              (evr_clock),
    .rst_core_n           (rst_core_n),
    .rst_evl_n            (rst_evl_n),
    .rst_evr_n            (rst_evr_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[15:12]),
    .scan_out             (scan_out[15:12]),
    .evl_valid            (evl_part_valid[3]),
    .evl_store_only       (evl_part_store_only[3]),
    .evl_row              (evl_part_row[23:18]),
    .evl_event            (evl_part_event),
    .evr_valid            (evr_part_valid[3]),
    .evr_store_only       (evr_part_store_only[3]),
    .evr_row              (evr_part_row[23:18]),
    .evr_event            (evr_part_event),
    .cfg_run              (cfg_run),
    .cfg_set              (cfg_set),
    .cfg_time_shift0      (cfg_time_shift0),
    .cfg_min_score0       (cfg_min_score0),
    .cfg_ratio0           (cfg_ratio0),
    .cfg_time_shift1      (cfg_time_shift1),
    .cfg_min_score1       (cfg_min_score1),
    .cfg_ratio1           (cfg_ratio1),
    .acc_req              (acc_req[3]),
    .acc_strips           (acc_strips[39:30]),
    .acc_gnt              (acc_gnt[3]),
    .match_valid          (match_valid[3]),
    .match_row            (match_row[23:18]),
    .match_col            (match_col[35:27]),
    .match_disparity      (match_disparity[23:18]),
    .stat_busy            (stat_busy[3]),
    .stat_evl_full        (stat_evl_full[3]),
    .stat_evl_reset       (stat_evl_reset[3]),
    .stat_evr_full        (stat_evr_full[3]),
    .stat_evr_reset       (stat_evr_reset[3])
  );

  // The top's own chains are stitched in the layout
  assign scan_out[19:16] = 4'd0;

  sde_accept_grant u_accept_grant (
    .clk        (core_clock),
    .rst        (rst_core),
    .run        (cfg_run),
    .acc_req    (acc_req),
    .acc_strips (acc_strips),
    .acc_gnt    (acc_gnt)
  );

  // ==========================================================================
  // Map
  // ==========================================================================

  sde_map_update u_map_update (
    .clk             (core_clock),
    .rst             (rst_core),
    .match_valid     (match_valid),
    .match_row       (match_row),
    .match_col       (match_col),
    .match_disparity (match_disparity),
    .bank_valid      (bank_valid),
    .bank_address    (bank_address),
    .bank_pixel      (bank_pixel),
    .bank_disparity  (bank_disparity),
    .stat_matches    (stat_matches),
    .stat_collisions (stat_collisions)
  );

  for (genvar k = 0; k < 10; k++) begin : g_bank
    sde_map_bank u_bank (
      .clk             (core_clock),
      .rst             (rst_core),
      .scan_en         (scan_en),
      .sweep_done      (sweep_done[k]),
      .match_valid     (bank_valid[k]),
      .match_address   (bank_address),
      .match_pixel     (bank_pixel),
      .match_disparity (bank_disparity),
      .read_request    (read_request[k]),
      .read_address    (read_address),
      .read_aging      (read_aging),
      .read_taken      (read_taken[k]),
      .read_data       (read_data[256*k +: 256]),
      .stat_written    (stat_written[k]),
      .stat_rejected   (stat_rejected[k]),
      .stat_dropped    (stat_dropped[k])
    );
  end

  sde_map_stream u_map_stream (
    .clk           (core_clock),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .run           (cfg_run),
    .stream_enable (stream_enable),
    .age_period    (age_period),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_aging    (read_aging),
    .read_taken    (read_taken),
    .read_data     (read_data),
    .map_valid     (map_valid),
    .map_ready     (map_ready),
    .map_data      (map_data),
    .map_last      (map_last),
    .stat_frame    (stat_frame)
  );

  // ==========================================================================
  // Registers and configuration
  // ==========================================================================

  sde_ahb_regs u_ahb_regs (
    .clk                (fab_clock),
    .rst                (rst_fab),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .ctrl_stream_enable (fab_stream_enable),
    .ctrl_age_period    (fab_age_period),
    .cfg_time_shift     (fab_time_shift),
    .cfg_ratio          (fab_ratio),
    .cfg_min_score      (fab_min_score),
    .commit             (commit),
    .cfg_busy           (cfg_busy),
    .status_run         (status_run),
    .status_set         (status_set),
    .snap_request       (snap_request),
    .snap_done          (snap_done),
    .snapshot_core      (snapshot_core),
    .snapshot_evl       (snapshot_evl),
    .snapshot_evr       (snapshot_evr)
  );

  sde_config_sync u_config_sync (
    .clk_fab           (fab_clock),
    .rst_fab           (rst_fab),
    .rst_core_at_fab   (rst_core_at_fab),
    .commit            (commit),
    .fab_time_shift    (fab_time_shift),
    .fab_ratio         (fab_ratio),
    .fab_min_score     (fab_min_score),
    .fab_stream_enable (fab_stream_enable),
    .fab_age_period    (fab_age_period),
    .cfg_busy          (cfg_busy),
    .status_run        (status_run),
    .status_set        (status_set),
    .clk_core          (core_clock),
    .rst_core          (rst_core),
    .rst_fab_at_core   (rst_fab_at_core),
    .sweep_done        (&sweep_done),
    .cfg_run           (cfg_run),
    .cfg_set           (cfg_set),
    .cfg_time_shift0   (cfg_time_shift0),
    .cfg_min_score0    (cfg_min_score0),
    .cfg_ratio0        (cfg_ratio0),
    .cfg_time_shift1   (cfg_time_shift1),
    .cfg_min_score1    (cfg_min_score1),
    .cfg_ratio1        (cfg_ratio1),
    .stream_enable     (stream_enable),
    .age_period        (age_period)
  );

  // ==========================================================================
  // Counters
  // ==========================================================================

  // Map statistics of the ten banks, added up one cycle before counting
  always_ff @(posedge core_clock) begin
    if (rst_core) begin
      written_count  <= 4'd0;
      rejected_count <= 4'd0;
      dropped_count  <= 4'd0;
    end else begin
      written_count  <= count_ones(stat_written);
      rejected_count <= count_ones(stat_rejected);
      dropped_count  <= count_ones(stat_dropped) + 4'(stat_collisions);
    end
  end

  always_comb begin
    core_step = '0;
    for (int p = 0; p < 4; p++) begin
      core_step[4*(3*p)]     = acc_gnt[p];
      core_step[4*(3*p + 1)] = stat_busy[p];
      core_step[4*(3*p + 2)] = stat_matches[p];
    end
    core_step[4*12 +: 4] = written_count;
    core_step[4*13 +: 4] = rejected_count;
    core_step[4*14 +: 4] = dropped_count;
    core_step[4*15]      = stat_frame;
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      evl_step[2*p]     = stat_evl_full[p];
      evl_step[2*p + 1] = stat_evl_reset[p];
      evr_step[2*p]     = stat_evr_full[p];
      evr_step[2*p + 1] = stat_evr_reset[p];
    end
    evl_step[8] = evl_stat_dropped;
    evl_step[9] = evl_stat_notime;
    evr_step[8] = evr_stat_dropped;
    evr_step[9] = evr_stat_notime;
  end

  sde_counter_snapshot #(
    .COUNT      (16),
    .STEP_WIDTH (4)
  ) u_core_counters (
    .clk          (core_clock),
    .rst          (rst_core),
    .rst_fab      (rst_fab_at_core),
    .scan_en      (scan_en),
    .step         (core_step),
    .snap_request (snap_request),
    .snap_done    (snap_done[0]),
    .snapshot     (snapshot_core)
  );

  sde_counter_snapshot #(
    .COUNT      (10),
    .STEP_WIDTH (1)
  ) u_evl_counters (
    .clk          (evl_clock),
    .rst          (rst_evl),
    .rst_fab      (rst_fab_at_evl),
    .scan_en      (scan_en),
    .step         (evl_step),
    .snap_request (snap_request),
    .snap_done    (snap_done[1]),
    .snapshot     (snapshot_evl)
  );

  sde_counter_snapshot #(
    .COUNT      (10),
    .STEP_WIDTH (1)
  ) u_evr_counters (
    .clk          (evr_clock),
    .rst          (rst_evr),
    .rst_fab      (rst_fab_at_evr),
    .scan_en      (scan_en),
    .step         (evr_step),
    .snap_request (snap_request),
    .snap_done    (snap_done[2]),
    .snapshot     (snapshot_evr)
  );

endmodule
