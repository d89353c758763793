// ============================================================================
// sde_event_fifo.sv : two-clock event FIFO with registered head
// ============================================================================

module sde_event_fifo (
  input  logic        clk_link,
  input  logic        link_rst,
  input  logic        in_valid,
  input  logic        in_store_only,
  input  logic [5:0]  in_row,
  input  logic [27:0] in_event,
  output logic        stat_full,
  output logic        stat_reset,

  input  logic        clk_core,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        pop,
  output logic        busy,
  output logic        head_valid,
  output logic        head_owner,
  output logic        head_time,
  output logic [34:0] head_entry,
  output logic        next_valid,
  output logic        next_owner,
  output logic [8:0]  next_col
);

  // --------------------------------------------------------------------------
  // Reset handshake
  // --------------------------------------------------------------------------

  // Neither pointer is cleared until the other side is seen in reset, so
  // the running side never sees its Gray code jump. Each side publishes a
  // registered copy of its reset, and that flag is up for one link cycle
  // (write side) or six core cycles (read side) before the pointer clears,
  // so that the other side sees the flag first. While it sees the other
  // side's flag, the write side takes the FIFO as not full and the read side
  // takes it as empty.
  //
  // The longest chain under a core reset is 3 Tl into the link domain, 1 Tl
  // for the link flag, 3 Tc into the core, 1 Tc to clear the read pointer
  // and 3 Tl for the cleared pointer to reach the link domain, in all
  // 7 Tl + 4 Tc = 22.2 ns (Tc = 0.694 ns, Tl = 2.778 ns, three cycles for a
  // two-flop synchronizer). Under a link reset the chain is
  // 4 Tl + 7 Tc = 16.0 ns. A reset must therefore last at least 22.2 ns,
  // which the 50 ns minimum reset length covers.
  logic       link_flag;
  logic       core_flag;
  logic       core_flag_link;
  logic       link_flag_core;
  logic       link_flag_late;
  logic [5:0] core_reset_history;
  logic       write_clear;
  logic       read_clear;
  logic       held;

  always_ff @(posedge clk_link) begin
    link_flag <= link_rst;
  end

  always_ff @(posedge clk_core) begin
    core_flag <= core_rst;
    link_flag_late <= link_flag_core;
  end

  // The last six cycles of the read side's reset, a shift register rather
  // than a counter so that it needs no reset of its own
  always_ff @(posedge clk_core) begin
    core_reset_history <= {core_reset_history[4:0], core_rst};
  end

  sde_sync u_core_flag_sync (
    .clk (clk_link),
    .d   (core_flag),
    .q   (core_flag_link)
  );

  sde_sync u_link_flag_sync (
    .clk (clk_core),
    .d   (link_flag),
    .q   (link_flag_core)
  );

  assign write_clear = link_rst & link_flag & core_flag_link;
  assign read_clear = core_rst & link_flag_core & (&core_reset_history);
  assign held = core_rst | link_flag_core | link_flag_late;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  logic [5:0] write_bin;
  logic [5:0] write_bin_next;
  logic [5:0] write_gray;
  logic [5:0] read_gray;
  logic [5:0] read_gray_link;
  logic       full;
  logic       write_enable;

  sde_sync #(.WIDTH(6)) u_read_pointer_sync (
    .clk (clk_link),
    .d   (read_gray),
    .q   (read_gray_link)
  );

  assign full = ~core_flag_link & (write_gray == {~read_gray_link[5:4], read_gray_link[3:0]});
  assign write_enable = in_valid & ~link_rst & ~full;
  assign write_bin_next = write_bin + 6'd1;

  always_ff @(posedge clk_link) begin
    if (write_clear) begin
      write_bin <= 6'd0;
      write_gray <= 6'd0;
    end else if (write_enable) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // Drop counts
  always_ff @(posedge clk_link) begin
    stat_full <= in_valid & ~link_rst & full;
    stat_reset <= in_valid & link_rst;
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  logic [45:0] read_word;
  logic        read_enable;
  logic [5:0]  read_bin;

  sde_regfile_32x46 u_storage (
    .wclk    (clk_link),
    .scan_en (scan_en),
    .wen     (write_enable),
    .waddr   (write_bin[4:0]),
    .wdata   ({11'd0, in_store_only, in_row, in_event}),
    .rclk    (clk_core),
    .ren     (read_enable),
    .raddr   (read_bin[4:0]),
    .rdata   (read_word)
  );

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  logic [5:0] read_bin_next;
  logic [5:0] write_gray_core;
  logic       empty;
  logic       in_flight;
  logic [1:0] fill;

  sde_sync #(.WIDTH(6)) u_write_pointer_sync (
    .clk (clk_core),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  assign empty = read_gray == write_gray_core;
  assign fill = 2'(head_valid) + 2'(next_valid) + 2'(in_flight);
  assign read_enable = ~held & ~empty & (fill < 2'd2);
  assign read_bin_next = read_bin + 6'd1;

  always_ff @(posedge clk_core) begin
    if (read_clear) begin
      read_bin <= 6'd0;
      read_gray <= 6'd0;
    end else if (read_enable) begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  always_ff @(posedge clk_core) begin
    if (held) begin
      in_flight <= 1'b0;
    end else begin
      in_flight <= read_enable;
    end
  end

  // --------------------------------------------------------------------------
  // Head and next registers
  // --------------------------------------------------------------------------

  logic [34:0] read_entry;
  logic        read_time;
  logic        read_owner;
  logic        load_head;
  logic        load_next;
  logic        head_from_next;
  logic        head_clock;
  logic        next_clock;
  logic [34:0] next_entry;
  logic        next_time;

  assign read_entry = read_word[34:0];
  assign read_time = read_entry[33:28] == 6'd63;
  assign read_owner = ~read_entry[34] & ~read_time;

  assign head_from_next = pop & next_valid;
  assign load_head = head_from_next | (in_flight & (pop | ~head_valid));
  assign load_next = in_flight & (pop ? next_valid : head_valid);

  always_ff @(posedge clk_core) begin
    if (held) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      head_valid <= load_head | (head_valid & ~pop);
      next_valid <= load_next | (next_valid & ~pop);
    end
  end

  sde_clock_gate u_head_gate (
    .clk         (clk_core),
    .enable      (load_head),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  // A loading head takes the next entry whenever there is one, so the
  // select needs no pop
  always_ff @(posedge head_clock) begin
    if (next_valid) begin
      head_entry <= next_entry;
      head_owner <= next_owner;
      head_time <= next_time;
    end else begin
      head_entry <= read_entry;
      head_owner <= read_owner;
      head_time <= read_time;
    end
  end

  sde_clock_gate u_next_gate (
    .clk         (clk_core),
    .enable      (load_next),
    .test_enable (scan_en),
    .gated_clk   (next_clock)
  );

  always_ff @(posedge next_clock) begin
    next_entry <= read_entry;
    next_owner <= read_owner;
    next_time <= read_time;
  end

  assign next_col = next_entry[27:19];

  assign busy = ~held & (~empty | head_valid | in_flight);

endmodule
