// ============================================================================
// sde_event_arbiter.sv : slot arbiter between the two event FIFOs
// ============================================================================

module sde_event_arbiter (
  input  logic        clk_core,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        run,
  input  logic        grant,
  input  logic        cfg_set,
  input  logic [3:0]  cfg_time_shift0,
  input  logic [3:0]  cfg_time_shift1,
  output logic        acc_req,
  output logic [9:0]  acc_strips,

  input  logic        left_head_valid,
  input  logic        left_head_owner,
  input  logic        left_head_time,
  input  logic [34:0] left_head_entry,
  input  logic        left_next_valid,
  input  logic        left_next_owner,
  input  logic [8:0]  left_next_col,
  output logic        left_pop,

  input  logic        right_head_valid,
  input  logic        right_head_owner,
  input  logic        right_head_time,
  input  logic [34:0] right_head_entry,
  input  logic        right_next_valid,
  input  logic        right_next_owner,
  input  logic [8:0]  right_next_col,
  output logic        right_pop,

  output logic        slot_start,
  output logic        slot_match,
  output logic        slot_insert,
  output logic        slot_scrub,
  output logic        slot_update_time,
  output logic        slot_right,
  output logic [5:0]  slot_row,
  output logic [8:0]  slot_col,
  output logic [15:0] slot_ts,
  output logic        slot_polarity,
  output logic [1:0]  slot_orientation,
  output logic        slot_set,
  output logic [3:0]  slot_time_shift
);

  logic       request_prev;
  logic       request_source;
  logic       request_source_1;
  logic       request_source_2;
  logic [1:0] slot_age;
  logic [3:0] scrub_count;
  logic       turn;

  // --------------------------------------------------------------------------
  // Acceptances still possible
  // --------------------------------------------------------------------------

  // grant is acc_gnt one cycle late, so it starts the owner slot at the next
  // edge. The top grants one partition at most once in three cycles. A
  // request of the last cycle can still bring an acceptance two edges ahead,
  // unless a grant came now, and the request of this cycle one three edges
  // ahead.
  logic accept_in_two;
  logic accept_in_three;

  assign accept_in_two = request_prev & ~grant;
  assign accept_in_three = acc_req;

  // --------------------------------------------------------------------------
  // Slot choice
  // --------------------------------------------------------------------------

  // Head kinds
  logic left_owner;
  logic right_owner;
  logic scrub_due;
  logic left_free_kind;
  logic right_free_kind;

  assign left_owner = left_head_valid & left_head_owner;
  assign right_owner = right_head_valid & right_head_owner;
  assign scrub_due = scrub_count == 4'd15;
  assign left_free_kind = left_head_valid & (left_head_time | (~left_head_owner & ~scrub_due));
  assign right_free_kind = right_head_valid & (right_head_time | (~right_head_owner & ~scrub_due));

  // Granted owner event; a FIFO reset between grant and acceptance leaves
  // the slot empty
  logic grant_right;
  logic take_left_owner;
  logic take_right_owner;

  assign grant_right = request_source_2;
  assign take_left_owner = grant & ~grant_right & left_owner;
  assign take_right_owner = grant & grant_right & right_owner;

  // Round robin between the heads
  logic pick_left;
  logic pick_right;

  assign pick_right = right_head_valid & (turn | ~left_head_valid);
  assign pick_left = left_head_valid & ~pick_right;

  // Slots without a grant
  logic slot_free;
  logic slot_open;
  logic take_left_free;
  logic take_right_free;
  logic start_time;
  logic start_scrub;

  assign slot_free = slot_age == 2'd2;
  assign slot_open = run & slot_free & ~grant & ~accept_in_two & ~accept_in_three;
  assign take_left_free = slot_open & pick_left & left_free_kind;
  assign take_right_free = slot_open & pick_right & right_free_kind;
  assign start_time = slot_open & (pick_right ? right_head_time : pick_left & left_head_time);
  assign start_scrub = slot_open & ~take_left_free & ~take_right_free;

  logic grant_take;
  logic take_entry;
  logic take_right;
  logic start_any;
  logic counted_slot;

  assign grant_take = take_left_owner | take_right_owner;
  assign left_pop = take_left_owner | take_left_free;
  assign right_pop = take_right_owner | take_right_free;
  assign take_entry = left_pop | right_pop;
  assign take_right = grant ? grant_right : pick_right;
  assign start_any = take_entry | start_scrub;
  assign counted_slot = take_entry & ~start_time;

  // --------------------------------------------------------------------------
  // Request
  // --------------------------------------------------------------------------

  // The request looks at the heads as they will be after the next edge, so
  // that a second owner event can follow the one that leaves now, three
  // cycles apart. The three outcomes are worked out beside each other and
  // chosen by the pops, which come late. The request stays up while the
  // owner head waits: a grant comes at least three cycles after the last
  // one, and no free slot starts while a request can be granted, so the
  // slot is always free when the grant comes.
  logic left_next_owner_valid;
  logic right_next_owner_valid;
  logic request_stay;
  logic request_left_gone;
  logic request_right_gone;
  logic source_stay;
  logic source_left_gone;
  logic source_right_gone;
  logic view_owner;
  logic view_right;
  logic scrub_room;
  logic request;
  logic [9:0] left_head_strips;
  logic [9:0] right_head_strips;
  logic [9:0] left_next_strips;
  logic [9:0] right_next_strips;
  logic [9:0] view_strips;

  assign left_next_owner_valid = left_next_valid & left_next_owner;
  assign right_next_owner_valid = right_next_valid & right_next_owner;

  assign source_stay = pick_right;
  assign request_stay = pick_right ? right_owner : left_owner;

  // The left entry leaves, so the right head comes first
  assign source_left_gone = right_head_valid;
  assign request_left_gone = right_head_valid ? right_owner : left_next_owner_valid;

  // The right entry leaves, so the left head comes first
  assign source_right_gone = ~left_head_valid;
  assign request_right_gone = left_head_valid ? left_owner : right_next_owner_valid;

  // Map strips that the match can write: a left event writes its own
  // column, a right event its column plus up to 63
  function automatic logic [9:0] left_strips(logic [8:0] col);
    return 10'd1 << col[8:5];
  endfunction

  function automatic logic [9:0] right_strips(logic [8:0] col);
    logic [9:0] first;
    first = 10'd1 << col[8:5];
    return first | (first << 1) | ((col[4:0] != 5'd0) ? first << 2 : 10'd0);
  endfunction

  assign left_head_strips = left_strips(left_head_entry[27:19]);
  assign right_head_strips = right_strips(right_head_entry[27:19]);
  assign left_next_strips = left_strips(left_next_col);
  assign right_next_strips = right_strips(right_next_col);

  always_comb begin
    if (left_pop) begin
      view_owner = request_left_gone;
      view_right = source_left_gone;
      view_strips = right_head_valid ? right_head_strips : left_next_strips;
    end else if (right_pop) begin
      view_owner = request_right_gone;
      view_right = source_right_gone;
      view_strips = left_head_valid ? left_head_strips : right_next_strips;
    end else begin
      view_owner = request_stay;
      view_right = source_stay;
      view_strips = pick_right ? right_head_strips : left_head_strips;
    end
  end

  // No request that would make a 16th slot without a scrub
  always_comb begin
    if (start_scrub | start_time) begin
      scrub_room = 1'b1;
    end else if (counted_slot) begin
      scrub_room = scrub_count < 4'd14;
    end else begin
      scrub_room = ~scrub_due;
    end
  end

  assign request = run & view_owner & scrub_room;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (rst) begin
      acc_req <= 1'b0;
      acc_strips <= 10'd0;
      request_prev <= 1'b0;
      slot_age <= 2'd2;
      scrub_count <= 4'd0;
      turn <= 1'b0;
    end else begin
      acc_req <= request;
      acc_strips <= request ? view_strips : 10'd0;
      request_prev <= acc_req;
      if (start_scrub | start_time) begin
        scrub_count <= 4'd0;
      end else if (counted_slot) begin
        scrub_count <= scrub_count + 4'd1;
      end
      if (take_entry) begin
        turn <= ~take_right;
      end
      if (start_any) begin
        slot_age <= 2'd0;
      end else if (!slot_free) begin
        slot_age <= slot_age + 2'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    request_source <= view_right;
    request_source_1 <= request_source;
    request_source_2 <= request_source_1;
  end

  // --------------------------------------------------------------------------
  // Slot registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (rst) begin
      slot_start <= 1'b0;
      slot_match <= 1'b0;
      slot_insert <= 1'b0;
      slot_scrub <= 1'b0;
      slot_update_time <= 1'b0;
    end else begin
      slot_start <= start_any;
      slot_match <= grant_take;
      slot_insert <= counted_slot;
      slot_scrub <= start_scrub | start_time;
      slot_update_time <= take_entry;
    end
  end

  logic [34:0] take_entry_fields;
  logic        slot_clock;

  assign take_entry_fields = take_right ? right_head_entry : left_head_entry;

  sde_clock_gate u_slot_gate (
    .clk         (clk_core),
    .enable      (take_entry),
    .test_enable (scan_en),
    .gated_clk   (slot_clock)
  );

  // Entry {store_only, row, col, ts, polarity, orientation}, tagged with the
  // configuration set in force
  always_ff @(posedge slot_clock) begin
    slot_right <= take_right;
    slot_row <= take_entry_fields[33:28];
    slot_col <= take_entry_fields[27:19];
    slot_ts <= take_entry_fields[18:3];
    slot_polarity <= take_entry_fields[2];
    slot_orientation <= take_entry_fields[1:0];
    slot_set <= cfg_set;
    slot_time_shift <= cfg_set ? cfg_time_shift1 : cfg_time_shift0;
  end

  // --------------------------------------------------------------------------
  // Grant protocol checks
  // --------------------------------------------------------------------------

  logic request_prev_2;
  logic grant_prev;
  logic grant_prev_2;

  always_ff @(posedge clk_core) begin
    request_prev_2 <= request_prev;
    grant_prev <= grant;
    grant_prev_2 <= grant_prev;
  end

  grant_after_request: assert property (@(posedge clk_core) disable iff (rst) !grant || request_prev_2);
  grant_on_free_slot: assert property (@(posedge clk_core) disable iff (rst) !grant || slot_free);
  grants_slot_apart: assert property (@(posedge clk_core) disable iff (rst) !grant || (!grant_prev && !grant_prev_2));

endmodule
