// ============================================================================
// sde_map_bank.sv : map bank with read-modify-write pipeline
// ============================================================================

module sde_map_bank (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  output logic         sweep_done,
  input  logic         match_valid,
  input  logic [7:0]   match_address,
  input  logic [4:0]   match_pixel,
  input  logic [5:0]   match_disparity,
  input  logic         read_request,
  input  logic [7:0]   read_address,
  input  logic         read_aging,
  output logic         read_taken,
  output logic [255:0] read_data,
  output logic         stat_written,
  output logic         stat_rejected,
  output logic         stat_dropped
);

  // Ages count cycles from the event's acceptance in its partition. A match
  // read at the end of cycle a is written at the end of cycle a + 2.
  localparam int         MAP_BOUND   = 24;
  localparam logic [4:0] SPINE_AGE   = 5'd17;
  localparam logic [4:0] DROP_AGE    = 5'(MAP_BOUND - 3);
  localparam logic [7:0] STALE_PIXEL = 8'hC0;

  // Pending matches, oldest first; index 2 is the spine input
  logic [7:0] entry_address [3];
  logic [4:0] entry_pixel [3];
  logic [5:0] entry_disparity [3];
  logic [4:0] entry_age [3];

  logic       queue_valid [2];
  logic [7:0] queue_address [2];
  logic [4:0] queue_pixel [2];
  logic [5:0] queue_disparity [2];
  logic [4:0] queue_age [2];
  logic       queue_last [2];
  logic       entry_last [3];

  logic       sweeping;
  logic [7:0] sweep_address;

  logic       op1_valid;
  logic       op1_match;
  logic       op1_write;
  logic       op1_stream;
  logic [7:0] op1_address;
  logic [4:0] op1_pixel;
  logic [31:0] op1_select;
  logic       op1_same;
  logic [5:0] op1_disparity;
  logic [4:0] op1_age;

  logic       op2_valid;
  logic       op2_match;
  logic       op2_write;
  logic [7:0] op2_address;
  logic [4:0] op2_pixel;
  logic [5:0] op2_disparity;
  logic [4:0] op2_age;

  logic [255:0] read_word;
  logic         read_return;
  logic [255:0] merged_word;
  logic [255:0] memory_read;

  logic         write_due;
  logic         slot_free;
  logic         match_waiting;
  logic         issue_match;
  logic         issue_read;
  logic [1:0]   issue_index;
  logic         forward;
  logic [7:0]   issue_address;

  logic         keep [3];
  logic         drop;
  logic         overflow;

  logic [255:0] read_word_next;
  logic [7:0]   forward_base;
  logic [7:0]   forward_pixel;
  logic [7:0]   memory_pixel;
  logic [5:0]   op2_disparity_up;
  logic [5:0]   op2_disparity_down;
  logic         op2_has_up;
  logic         op2_has_down;
  logic         near;
  logic         accept;
  logic [7:0]   op2_stored;

  logic         memory_enable;
  logic         memory_write;
  logic [7:0]   memory_address;
  logic [255:0] memory_data;

  // Reset sweep, one word a cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping      <= 1'b1;
      sweep_address <= 8'd0;
    end else if (sweeping) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'd255) begin
        sweeping <= 1'b0;
      end
    end
  end

  assign sweep_done = !sweeping;

  // Candidates in age order
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      entry_address[i]   = queue_address[i];
      entry_pixel[i]     = queue_pixel[i];
      entry_disparity[i] = queue_disparity[i];
      entry_age[i]       = queue_age[i];
    end
    entry_address[2]   = match_address;
    entry_pixel[2]     = match_pixel;
    entry_disparity[2] = match_disparity;
    entry_age[2]       = SPINE_AGE;
  end

  // The write of an operation read two cycles ago owns this cycle's access
  assign write_due     = op2_valid && op2_write;
  assign slot_free     = !sweeping && !write_due;
  assign match_waiting = queue_valid[0] || match_valid;
  assign issue_match   = slot_free && match_waiting;
  assign issue_read    = slot_free && !match_waiting && read_request && !(op1_valid && op1_stream);
  assign issue_index   = queue_valid[0] ? 2'd0 : 2'd2;

  // A queued match in its last cycle that does not issue can no longer be
  // written by MAP_BOUND and is dropped. The oldest entry issues first.
  assign keep[0] = queue_valid[0] && !slot_free && !queue_last[0];
  assign keep[1] = queue_valid[1] && !queue_last[1];
  assign keep[2] = match_valid && !(slot_free && !queue_valid[0]);

  assign overflow = keep[0] && keep[1] && keep[2];

  // Entries arrive in different cycles, so at most one is in its last cycle,
  // and an overflow keeps every entry: one drop a cycle at most.
  assign drop = overflow
             || (queue_valid[0] && !slot_free && queue_last[0])
             || (queue_valid[1] && queue_last[1]);

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      entry_last[i] = entry_age[i] + 5'd1 >= DROP_AGE;
    end
  end

  // Queue update: the kept entries move up, one cycle older
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid[0] <= 1'b0;
      queue_valid[1] <= 1'b0;
    end else begin
      queue_valid[0] <= keep[0] || keep[1] || keep[2];
      queue_valid[1] <= (keep[0] && (keep[1] || keep[2])) || (keep[1] && keep[2]);
    end
  end

  always_ff @(posedge clk) begin
    if (keep[0]) begin
      queue_address[0]   <= entry_address[0];
      queue_pixel[0]     <= entry_pixel[0];
      queue_disparity[0] <= entry_disparity[0];
      queue_age[0]       <= entry_age[0] + 5'd1;
      queue_last[0]      <= entry_last[0];
    end else if (keep[1]) begin
      queue_address[0]   <= entry_address[1];
      queue_pixel[0]     <= entry_pixel[1];
      queue_disparity[0] <= entry_disparity[1];
      queue_age[0]       <= entry_age[1] + 5'd1;
      queue_last[0]      <= entry_last[1];
    end else begin
      queue_address[0]   <= entry_address[2];
      queue_pixel[0]     <= entry_pixel[2];
      queue_disparity[0] <= entry_disparity[2];
      queue_age[0]       <= entry_age[2] + 5'd1;
      queue_last[0]      <= entry_last[2];
    end
    if (keep[0] && keep[1]) begin
      queue_address[1]   <= entry_address[1];
      queue_pixel[1]     <= entry_pixel[1];
      queue_disparity[1] <= entry_disparity[1];
      queue_age[1]       <= entry_age[1] + 5'd1;
      queue_last[1]      <= entry_last[1];
    end else begin
      queue_address[1]   <= entry_address[2];
      queue_pixel[1]     <= entry_pixel[2];
      queue_disparity[1] <= entry_disparity[2];
      queue_age[1]       <= entry_age[2] + 5'd1;
      queue_last[1]      <= entry_last[2];
    end
  end

  // Read stage
  always_ff @(posedge clk) begin
    if (rst) begin
      op1_valid <= 1'b0;
    end else begin
      op1_valid <= issue_match || issue_read;
    end
  end

  always_ff @(posedge clk) begin
    op1_match     <= issue_match;
    op1_write     <= issue_match || read_aging;
    op1_stream    <= !issue_match;
    op1_pixel     <= entry_pixel[issue_index];
    op1_select    <= 32'd1 << entry_pixel[issue_index];
    op1_same      <= entry_pixel[issue_index] == op1_pixel;
    op1_disparity <= entry_disparity[issue_index];
    op1_age       <= entry_age[issue_index] + 5'd1;
    op1_address   <= issue_address;
  end

  // Read data stage. An operation read right behind a read-modify-write of
  // the same word takes the merged word, since its own read came before that
  // write. The flag is registered with the read so that it drives the wide
  // mux straight from a flop.
  assign issue_address = issue_match ? entry_address[issue_index] : read_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      forward <= 1'b0;
    end else begin
      forward <= (issue_match || issue_read) && op1_valid && op1_write && (issue_address == op1_address);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      op2_valid <= 1'b0;
    end else begin
      op2_valid <= op1_valid;
    end
  end

  always_ff @(posedge clk) begin
    op2_match     <= op1_match;
    op2_write     <= op1_write;
    op2_address   <= op1_address;
    op2_pixel     <= op1_pixel;
    op2_disparity <= op1_disparity;
    op2_age       <= op1_age + 5'd1;
    read_word     <= read_word_next;
  end

  // Stored pixel of the operation in the read stage. With forwarding it is
  // rebuilt from the merge stage, so that the wide merge stays off this path.
  assign read_word_next = forward ? merged_word : memory_read;

  always_comb begin
    forward_base = 8'd0;
    memory_pixel = 8'd0;
    for (int k = 0; k < 32; k++) begin
      forward_base = forward_base | (read_word[8*k +: 8] & {8{op1_select[k]}});
      memory_pixel = memory_pixel | (memory_read[8*k +: 8] & {8{op1_select[k]}});
    end
  end

  always_comb begin
    if (!op2_match) begin
      forward_pixel = {forward_base[7] || forward_base[6], forward_base[7] || !forward_base[6], forward_base[5:0]};
    end else if (accept && op1_same) begin
      forward_pixel = {2'd0, op2_disparity};
    end else begin
      forward_pixel = forward_base;
    end
  end

  always_ff @(posedge clk) begin
    if (forward) begin
      op2_stored <= forward_pixel;
    end else begin
      op2_stored <= memory_pixel;
    end
  end

  // Map rule: write when the stored pixel is stale or within one disparity.
  // The neighbours of the new disparity are registered with it.
  always_ff @(posedge clk) begin
    op2_disparity_up    <= op1_disparity + 6'd1;
    op2_disparity_down  <= op1_disparity - 6'd1;
    op2_has_up          <= op1_disparity != 6'd63;
    op2_has_down        <= op1_disparity != 6'd0;
  end

  assign near           = (op2_stored[5:0] == op2_disparity)
                       || ((op2_stored[5:0] == op2_disparity_up) && op2_has_up)
                       || ((op2_stored[5:0] == op2_disparity_down) && op2_has_down);
  assign accept         = (op2_stored[7:6] == 2'd3) || near;

  // Merge: one pixel for a match, every age for an aging read
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      if (op2_match) begin
        if (accept && (5'(k) == op2_pixel)) begin
          merged_word[8*k +: 8] = {2'd0, op2_disparity};
        end else begin
          merged_word[8*k +: 8] = read_word[8*k +: 8];
        end
      end else begin
        merged_word[8*k + 7]  = read_word[8*k + 7] || read_word[8*k + 6];
        merged_word[8*k + 6]  = read_word[8*k + 7] || !read_word[8*k + 6];
        merged_word[8*k +: 6] = read_word[8*k +: 6];
      end
    end
  end

  // Every map write of a match lands by MAP_BOUND cycles after acceptance
  match_in_bound: assert property (@(posedge clk) disable iff (rst) !(op2_valid && op2_match) || (int'(op2_age) + 1 <= MAP_BOUND));

  // Statistics
  always_ff @(posedge clk) begin
    if (rst) begin
      stat_written  <= 1'b0;
      stat_rejected <= 1'b0;
      stat_dropped  <= 1'b0;
    end else begin
      stat_written  <= op2_valid && op2_match && accept;
      stat_rejected <= op2_valid && op2_match && !accept;
      stat_dropped  <= drop;
    end
  end

  // Read-out interface; the word is zero outside the cycle of its return
  assign read_taken = op1_valid && op1_stream;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_return <= 1'b0;
    end else begin
      read_return <= read_taken;
    end
  end

  assign read_data = read_word & {256{read_return}};

  // Macro port
  assign memory_enable = !rst && (sweeping || write_due || issue_match || issue_read);
  assign memory_write  = sweeping || write_due;

  always_comb begin
    if (sweeping) begin
      memory_address = sweep_address;
    end else if (write_due) begin
      memory_address = op2_address;
    end else begin
      memory_address = issue_address;
    end
  end

  always_comb begin
    if (sweeping) begin
      memory_data = {32{STALE_PIXEL}};
    end else begin
      memory_data = merged_word;
    end
  end

  sde_sram_256x256 u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (memory_enable),
    .we      (memory_write),
    .addr    (memory_address),
    .wdata   (memory_data),
    .rdata   (memory_read)
  );

endmodule
