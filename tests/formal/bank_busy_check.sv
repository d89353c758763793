// ============================================================================
// bank_busy_check.sv : two backlogged partitions keep one bank busy
// ============================================================================

module bank_busy_check #(
  parameter int FIRST         = 0,
  parameter int SECOND        = 1,
  parameter int BANK          = 0,
  parameter int BANK_WAIT     = 2,
  parameter int WARM_UP       = 24
) (
  input logic       clk,
  input logic       backlog_start,
  input logic [1:0] first_source_choice,
  input logic [1:0] second_source_choice,
  input logic [3:0] first_traffic,
  input logic [3:0] second_traffic,
  input logic [4:0] first_head_offset,
  input logic [4:0] first_next_offset,
  input logic [4:0] second_head_offset,
  input logic [4:0] second_next_offset
);

  logic        rst;
  logic        started;
  logic        backlogged;
  logic [1:0]  source [2];
  logic [5:0]  age;
  logic [3:0]  acc_req;
  logic [39:0] acc_strips;
  logic [3:0]  acc_gnt;
  logic [3:0]  grant_q;
  logic        request [2];
  logic [9:0]  strips [2];

  initial started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign rst = !started;

  // Free traffic of any kind until the backlog starts, then endless owner
  // events from the left link (source 0), the right link (1) or both (2),
  // with both links in use
  always_ff @(posedge clk) begin
    if (rst) begin
      backlogged <= 1'b0;
    end else if (backlog_start) begin
      backlogged <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!backlogged) begin
      source[0] <= first_source_choice;
      source[1] <= second_source_choice;
    end
  end

  always_comb begin
    if (started) begin
      assume (source[0] != 2'd3 && source[1] != 2'd3);
      assume (source[0] != source[1] || source[0] == 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !backlogged) begin
      age <= 6'd0;
    end else if (age != 6'd63) begin
      age <= age + 6'd1;
    end
  end

  sde_accept_grant #(
    .BANK_WAIT (BANK_WAIT)
  ) grant (
    .clk        (clk),
    .rst        (rst),
    .run        (1'b1),
    .acc_req    (acc_req),
    .acc_strips (acc_strips),
    .acc_gnt    (acc_gnt)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_q <= 4'd0;
    end else begin
      grant_q <= acc_gnt;
    end
  end

  // Matches start in the bank's strip of the partition, (BANK - p) mod 10
  localparam int PARTITION [2] = '{FIRST, SECOND};

  for (genvar i = 0; i < 2; i++) begin : partition
    localparam logic [3:0] STRIP = 4'((BANK + 10 - PARTITION[i]) % 10);

    logic [3:0] traffic;
    logic [8:0] head_col;
    logic [8:0] next_col;
    logic       left_valid;
    logic       right_valid;
    logic       left_owner;
    logic       right_owner;
    logic       left_time;
    logic       right_time;

    assign traffic     = (i == 0) ? first_traffic : second_traffic;
    assign head_col    = {STRIP, (i == 0) ? first_head_offset : second_head_offset};
    assign next_col    = {STRIP, (i == 0) ? first_next_offset : second_next_offset};
    assign left_valid  = backlogged ? (source[i] != 2'd1) : traffic[0];
    assign right_valid = backlogged ? (source[i] != 2'd0) : traffic[1];
    assign left_owner  = backlogged || traffic[2];
    assign right_owner = backlogged || traffic[3];
    assign left_time   = !backlogged && !traffic[2] && traffic[3];
    assign right_time  = !backlogged && !traffic[3] && traffic[2];

    sde_event_arbiter arbiter (
      .clk_core         (clk),
      .rst              (rst),
      .scan_en          (1'b0),
      .run              (started),
      .grant            (grant_q[PARTITION[i]]),
      .cfg_set          (1'b0),
      .cfg_time_shift0  (4'd0),
      .cfg_time_shift1  (4'd0),
      .acc_req          (request[i]),
      .acc_strips       (strips[i]),
      .left_head_valid  (left_valid),
      .left_head_owner  (left_owner),
      .left_head_time   (left_time),
      .left_head_entry  ({7'd0, head_col, 19'd0}),
      .left_next_valid  (left_valid),
      .left_next_owner  (left_owner),
      .left_next_col    (next_col),
      .left_pop         (),
      .right_head_valid (right_valid),
      .right_head_owner (right_owner),
      .right_head_time  (right_time),
      .right_head_entry ({7'd0, head_col, 19'd0}),
      .right_next_valid (right_valid),
      .right_next_owner (right_owner),
      .right_next_col   (next_col),
      .right_pop        (),
      .slot_start       (),
      .slot_match       (),
      .slot_insert      (),
      .slot_scrub       (),
      .slot_update_time (),
      .slot_right       (),
      .slot_row         (),
      .slot_col         (),
      .slot_ts          (),
      .slot_polarity    (),
      .slot_orientation (),
      .slot_set         (),
      .slot_time_shift  ()
    );
  end

  always_comb begin
    acc_req    = 4'd0;
    acc_strips = 40'd0;
    acc_req[FIRST]              = request[0];
    acc_req[SECOND]             = request[1];
    acc_strips[10*FIRST +: 10]  = strips[0];
    acc_strips[10*SECOND +: 10] = strips[1];
  end

  // Bank occupancy from the ports: a grant in cycle t takes two cycles of
  // every bank that the request of cycle t-1 named
  logic [39:0] strips_prev;
  logic        bank_granted;
  logic [2:0]  backlog;
  logic [2:0]  remaining;

  always_ff @(posedge clk) begin
    strips_prev <= acc_strips;
  end

  always_comb begin
    bank_granted = 1'b0;
    for (int p = 0; p < 4; p++) begin
      if (acc_gnt[p] && strips_prev[10*p + (BANK + 10 - p) % 10]) begin
        bank_granted = 1'b1;
      end
    end
  end

  assign remaining = (backlog == 3'd0) ? 3'd0 : backlog - 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      backlog <= 3'd0;
    end else if (bank_granted) begin
      backlog <= (remaining > 3'd5) ? 3'd7 : remaining + 3'd2;
    end else begin
      backlog <= remaining;
    end
  end

  // WARM_UP cycles into the backlog, the bank has a granted match in every
  // cycle
  always_comb begin
    if (started && backlogged && age >= 6'(WARM_UP)) begin
      assert (backlog != 3'd0);
    end
  end

endmodule
