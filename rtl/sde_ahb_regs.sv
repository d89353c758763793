// ============================================================================
// sde_ahb_regs.sv : AHB-Lite register file and counter read
// ============================================================================

module sde_ahb_regs (
  input  logic         clk,
  input  logic         rst,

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

  // Control and configuration
  output logic         ctrl_stream_enable,
  output logic [7:0]   ctrl_age_period,
  output logic [3:0]   cfg_time_shift,
  output logic [7:0]   cfg_ratio,
  output logic [13:0]  cfg_min_score,
  output logic         commit,
  input  logic         cfg_busy,
  input  logic         status_run,
  input  logic         status_set,

  // Counter snapshots, stable while no snapshot is open
  output logic         snap_request,
  input  logic [2:0]   snap_done,
  input  logic [511:0] snapshot_core,
  input  logic [319:0] snapshot_evl,
  input  logic [319:0] snapshot_evr
);

  localparam logic [31:0] ID_VALUE = 32'h5DE0_0001;

  localparam logic [9:0] WORD_ID        = 10'h000;
  localparam logic [9:0] WORD_CTRL      = 10'h001;
  localparam logic [9:0] WORD_MATCH_CFG = 10'h002;
  localparam logic [9:0] WORD_MIN_SCORE = 10'h003;
  localparam logic [9:0] WORD_COMMIT    = 10'h004;
  localparam logic [9:0] WORD_STATUS    = 10'h005;
  localparam logic [9:0] WORD_SNAP      = 10'h006;
  localparam logic [9:0] WORD_COUNTERS  = 10'h040;
  localparam logic [9:0] WORD_LINK_MAP  = 10'h060;

  logic        take;
  logic        write_pending;
  logic [9:0]  write_word;
  logic [3:0]  write_strobe;
  logic [3:0]  strobe;
  logic [31:0] write_mask;

  logic [31:0] ctrl_value;
  logic [31:0] match_cfg_value;
  logic [31:0] min_score_value;
  logic [31:0] ctrl_next;
  logic [31:0] match_cfg_next;
  logic [31:0] min_score_next;
  logic        write_ctrl;
  logic        write_match_cfg;
  logic        write_min_score;

  logic        commit_now;
  logic        snap_now;
  logic        snap_pulse;
  logic [2:0]  snap_done_sync;
  logic        snap_busy;
  logic        cfg_busy_view;
  logic        snap_busy_view;

  logic [9:0]  read_word;
  logic [31:0] read_value;
  logic [31:0] counter_value;
  logic [2:0]  counter_slot;
  logic [1:0]  counter_part;

  // Address phase
  assign take = ahb_hsel && ahb_hready && ahb_htrans[1];

  always_comb begin
    case (ahb_hsize)
      3'd0:    strobe = 4'b0001 << ahb_haddr[1:0];
      3'd1:    strobe = ahb_haddr[1] ? 4'b1100 : 4'b0011;
      default: strobe = 4'b1111;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= take && ahb_hwrite;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      write_word   <= ahb_haddr[11:2];
      write_strobe <= strobe;
    end
  end

  // Data phase: byte lanes of a write
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_mask[8*b +: 8] = {8{write_strobe[b]}};
    end
  end

  assign ctrl_value      = {16'd0, ctrl_age_period, 7'd0, ctrl_stream_enable};
  assign match_cfg_value = {16'd0, cfg_ratio, 4'd0, cfg_time_shift};
  assign min_score_value = {18'd0, cfg_min_score};

  assign ctrl_next      = (ctrl_value & ~write_mask) | (ahb_hwdata & write_mask);
  assign match_cfg_next = (match_cfg_value & ~write_mask) | (ahb_hwdata & write_mask);
  assign min_score_next = (min_score_value & ~write_mask) | (ahb_hwdata & write_mask);

  assign write_ctrl      = write_pending && (write_word == WORD_CTRL);
  assign write_match_cfg = write_pending && (write_word == WORD_MATCH_CFG);
  assign write_min_score = write_pending && (write_word == WORD_MIN_SCORE);
  assign commit_now      = write_pending && (write_word == WORD_COMMIT) && write_strobe[0] && ahb_hwdata[0];
  assign snap_now        = write_pending && (write_word == WORD_SNAP) && write_strobe[0] && ahb_hwdata[0];

  // Registers
  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_stream_enable <= 1'b1;
      ctrl_age_period    <= 8'd1;
    end else if (write_ctrl) begin
      ctrl_stream_enable <= ctrl_next[0];
      ctrl_age_period    <= ctrl_next[15:8];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_time_shift <= 4'd6;
      cfg_ratio      <= 8'h18;
    end else if (write_match_cfg) begin
      cfg_time_shift <= match_cfg_next[3:0];
      cfg_ratio      <= match_cfg_next[15:8];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_min_score <= 14'd128;
    end else if (write_min_score) begin
      cfg_min_score <= min_score_next[13:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      commit     <= 1'b0;
      snap_pulse <= 1'b0;
    end else begin
      commit     <= commit_now;
      snap_pulse <= snap_now;
    end
  end

  // Snapshot handshake, one toggle for the three counter clocks
  sde_sync #(
    .WIDTH (3)
  ) u_snap_sync (
    .clk (clk),
    .d   (snap_done),
    .q   (snap_done_sync)
  );

  assign snap_busy = (snap_done_sync != {3{snap_request}});

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_request <= 1'b0;
    end else if (snap_pulse && !snap_busy) begin
      snap_request <= !snap_request;
    end
  end

  // A status read right behind a commit or snap write shows it busy
  assign cfg_busy_view  = cfg_busy || commit || commit_now;
  assign snap_busy_view = snap_busy || snap_pulse || snap_now;

  // Counter read
  assign read_word    = ahb_haddr[11:2];
  assign counter_part = read_word[4:3];
  assign counter_slot = read_word[2:0];

  always_comb begin
    counter_value = 32'd0;
    if (read_word[9:5] == WORD_COUNTERS[9:5]) begin
      case (counter_slot)
        3'd0:    counter_value = snapshot_core[32*(3*counter_part)     +: 32];
        3'd1:    counter_value = snapshot_core[32*(3*counter_part + 1) +: 32];
        3'd2:    counter_value = snapshot_core[32*(3*counter_part + 2) +: 32];
        3'd3:    counter_value = snapshot_evl[32*(2*counter_part)      +: 32];
        3'd4:    counter_value = snapshot_evl[32*(2*counter_part + 1)  +: 32];
        3'd5:    counter_value = snapshot_evr[32*(2*counter_part)      +: 32];
        3'd6:    counter_value = snapshot_evr[32*(2*counter_part + 1)  +: 32];
        default: counter_value = 32'd0;
      endcase
    end else if (read_word[9:3] == WORD_LINK_MAP[9:3]) begin
      case (counter_slot)
        3'd0:    counter_value = snapshot_evl[32*8 +: 32];
        3'd1:    counter_value = snapshot_evl[32*9 +: 32];
        3'd2:    counter_value = snapshot_evr[32*8 +: 32];
        3'd3:    counter_value = snapshot_evr[32*9 +: 32];
        default: counter_value = snapshot_core[32*(12 + int'(counter_slot[1:0])) +: 32];
      endcase
    end
  end

  // Register read; a write in its data phase is forwarded to the read behind it
  always_comb begin
    read_value = 32'd0;
    case (read_word)
      WORD_ID:        read_value = ID_VALUE;
      WORD_CTRL:      read_value = write_ctrl ? (ctrl_next & 32'h0000_FF01) : ctrl_value;
      WORD_MATCH_CFG: read_value = write_match_cfg ? (match_cfg_next & 32'h0000_FF0F) : match_cfg_value;
      WORD_MIN_SCORE: read_value = write_min_score ? (min_score_next & 32'h0000_3FFF) : min_score_value;
      WORD_STATUS:    read_value = {28'd0, status_set, snap_busy_view, status_run, cfg_busy_view};
      default:        read_value = counter_value;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ahb_hrdata <= 32'd0;
    end else if (take && !ahb_hwrite) begin
      ahb_hrdata <= read_value;
    end
  end

  // Zero wait states, always OKAY
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp     = 1'b0;

endmodule
