// ============================================================================
// sde_row_store.sv : per-row event lists of both cameras
// ============================================================================

module sde_row_store #(
  parameter int ROW_DEPTH = 16
) (
  input  logic                    clk_core,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic                    slot_start,
  input  logic                    slot_match,
  input  logic                    slot_insert,
  input  logic                    slot_scrub,
  input  logic                    slot_update_time,
  input  logic                    slot_right,
  input  logic [5:0]              slot_row,
  input  logic [8:0]              slot_col,
  input  logic [15:0]             slot_ts,
  input  logic                    slot_polarity,
  input  logic [1:0]              slot_orientation,
  input  logic                    slot_set,
  input  logic [3:0]              slot_time_shift,
  output logic                    sweep_done,

  output logic                    row_valid,
  output logic                    row_first,
  output logic                    row_side,
  output logic                    row_last,
  output logic [ROW_DEPTH*29-1:0] row_slots,
  output logic                    event_right,
  output logic [8:0]              event_col,
  output logic [15:0]             event_ts,
  output logic                    event_polarity,
  output logic [1:0]              event_orientation,
  output logic                    event_set,
  output logic [5:0]              event_row,
  output logic [3:0]              time_shift
);

  // Slots 0 to LOW_SLOTS-1 of a row are in a camera's first macro, the rest
  // in its second. Each macro word holds at most eight slots.
  localparam int LOW_SLOTS = ROW_DEPTH / 2;
  localparam int HIGH_SLOTS = ROW_DEPTH - LOW_SLOTS;
  localparam int POINTER_BITS = $clog2(ROW_DEPTH);
  localparam int LOCAL_ROWS = 62;
  localparam int GROUP_ROWS = 16;
  localparam int GROUPS = (LOCAL_ROWS + GROUP_ROWS - 1) / GROUP_ROWS;

  // --------------------------------------------------------------------------
  // Slot phases
  // --------------------------------------------------------------------------

  logic match_p0;
  logic match_p1;
  logic match_p2;
  logic insert_p0;
  logic insert_p1;
  logic insert_p2;
  logic scrub_p0;
  logic scrub_p1;
  logic scrub_p2;

  assign match_p0 = slot_start & slot_match;
  assign insert_p0 = slot_start & slot_insert;
  assign scrub_p0 = slot_start & slot_scrub;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      match_p1 <= 1'b0;
      match_p2 <= 1'b0;
      insert_p1 <= 1'b0;
      insert_p2 <= 1'b0;
      scrub_p1 <= 1'b0;
      scrub_p2 <= 1'b0;
    end else begin
      match_p1 <= match_p0;
      match_p2 <= match_p1;
      insert_p1 <= insert_p0;
      insert_p2 <= insert_p1;
      scrub_p1 <= scrub_p0;
      scrub_p2 <= scrub_p1;
    end
  end

  // --------------------------------------------------------------------------
  // Reset sweep
  // --------------------------------------------------------------------------

  logic       sweep_active;
  logic [5:0] sweep_address;
  logic       sweeping;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      sweep_active <= 1'b1;
      sweep_address <= 6'd0;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + 6'd1;
      sweep_active <= sweep_address != 6'd63;
    end
  end

  // The sweep also writes word 0 throughout reset, so that no macro pin
  // follows the asynchronous assertion of the reset
  assign sweeping = sweep_active;
  assign sweep_done = ~sweep_active;

  // --------------------------------------------------------------------------
  // Write pointers
  // --------------------------------------------------------------------------

  logic [POINTER_BITS-1:0] pointer [2][LOCAL_ROWS];
  logic [POINTER_BITS-1:0] lookup;
  logic                    insert_right;
  logic [5:0]              insert_row;
  logic [POINTER_BITS-1:0] insert_pointer;
  logic [POINTER_BITS-1:0] insert_pointer_next;
  logic                    insert_high;
  logic [POINTER_BITS-1:0] insert_field;
  logic [HIGH_SLOTS-1:0]   insert_select;

  assign lookup = (slot_row < 6'(LOCAL_ROWS)) ? pointer[slot_right][slot_row] : '0;

  // The insert reads both macros of its camera at E1, so that no macro
  // select waits for the pointer lookup. The lookup is registered at E1,
  // its step at E2, and the pointer takes the step at E3, in time for the
  // lookup of a slot that starts there.
  always_ff @(posedge clk_core) begin
    if (insert_p0) begin
      insert_pointer <= lookup;
      insert_right <= slot_right;
      insert_row <= slot_row;
    end
  end

  always_ff @(posedge clk_core) begin
    if (insert_p1) begin
      insert_pointer_next <= (insert_pointer == POINTER_BITS'(ROW_DEPTH - 1)) ? '0 : insert_pointer + 1'b1;
    end
  end
  assign insert_high = insert_pointer >= POINTER_BITS'(LOW_SLOTS);
  assign insert_field = insert_high ? insert_pointer - POINTER_BITS'(LOW_SLOTS) : insert_pointer;

  // One clock gate serves 16 rows of a camera. It opens for the pointer step
  // after an insert and throughout reset.
  for (genvar camera = 0; camera < 2; camera++) begin : camera_gen
    for (genvar group = 0; group < GROUPS; group++) begin : group_gen
      localparam int FIRST = GROUP_ROWS * group;
      localparam int LAST = (FIRST + GROUP_ROWS < LOCAL_ROWS) ? FIRST + GROUP_ROWS - 1 : LOCAL_ROWS - 1;

      logic step;
      logic group_clock;

      assign step = insert_p2 & (insert_right == 1'(camera)) & (insert_row[5:4] == 2'(group));

      sde_clock_gate u_pointer_gate (
        .clk         (clk_core),
        .enable      (step | rst),
        .test_enable (scan_en),
        .gated_clk   (group_clock)
      );

      for (genvar row = FIRST; row <= LAST; row++) begin : row_gen
        logic [POINTER_BITS-1:0] value;

        always_ff @(posedge group_clock) begin
          if (rst) begin
            value <= '0;
          end else if (insert_row == 6'(row)) begin
            value <= insert_pointer_next;
          end
        end

        assign pointer[camera][row] = value;
      end
    end
  end

  // Field of the new slot, one-hot, for the write at E3
  always_ff @(posedge clk_core) begin
    for (int field = 0; field < HIGH_SLOTS; field++) begin
      insert_select[field] <= insert_p1 & (insert_field == POINTER_BITS'(field));
    end
  end

  // --------------------------------------------------------------------------
  // Newest time and scrub row
  // --------------------------------------------------------------------------

  logic [15:0] newest;
  logic        newest_clock;
  logic [5:0]  scrub_row;

  sde_clock_gate u_newest_gate (
    .clk         (clk_core),
    .enable      ((slot_start & slot_update_time) | rst),
    .test_enable (scan_en),
    .gated_clk   (newest_clock)
  );

  always_ff @(posedge newest_clock) begin
    if (rst) begin
      newest <= 16'd0;
    end else begin
      newest <= slot_ts;
    end
  end

  // The row steps at the write edge, after the write address has been used
  always_ff @(posedge clk_core) begin
    if (rst) begin
      scrub_row <= 6'd0;
    end else if (scrub_p2) begin
      scrub_row <= (scrub_row == 6'(LOCAL_ROWS - 1)) ? 6'd0 : scrub_row + 6'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  // Macro 2c + h holds half h of camera c (0 left, 1 right)
  logic [255:0] read_data [4];
  logic [5:0]   row_above;
  logic [5:0]   row_below;
  logic [28:0]  new_slot;

  assign row_above = slot_row - 6'd1;
  assign row_below = slot_row + 6'd1;
  assign new_slot = {1'b1, slot_orientation, slot_polarity, slot_ts, slot_col};

  for (genvar macro = 0; macro < 4; macro++) begin : macro_gen
    localparam bit CAMERA = 1'(macro / 2);
    localparam bit HIGH = 1'(macro % 2);
    localparam int FIELDS = HIGH ? HIGH_SLOTS : LOW_SLOTS;

    logic              other;
    logic              own;
    logic              read_above;
    logic              read_middle;
    logic              read_below;
    logic              insert_read;
    logic              insert_write;
    logic              scrub_access;
    logic              scrub_write;
    logic              ce;
    logic              we;
    logic [5:0]        address;
    logic [255:0]      write_data;
    logic [FIELDS-1:0] clear;

    assign other = slot_right != CAMERA;
    assign own = ~other;
    assign read_above = match_p0 & other;
    assign read_middle = match_p1 & other;
    assign read_below = match_p2 & other;
    assign insert_read = insert_p0 & own;
    assign insert_write = insert_p2 & (insert_right == CAMERA) & (insert_high == HIGH);
    assign scrub_access = scrub_p0 | scrub_p2;
    assign scrub_write = scrub_p2;

    // Access, one kind at a time
    assign ce = sweeping | read_above | read_middle | read_below | insert_read | insert_write | scrub_access;
    assign we = sweeping | insert_write | scrub_write;
    assign address = ({6{sweeping}} & sweep_address)
                   | ({6{scrub_access}} & scrub_row)
                   | ({6{read_above}} & row_above)
                   | ({6{read_middle | insert_read | insert_write}} & slot_row)
                   | ({6{read_below}} & row_below);

    // Scrub clears, one per slot of the row read at E1
    // A slot is cleared from 24,576 ticks of age, not 16,384: an event may lag
    // the newest time by up to 8,192 ticks, and it must already score every
    // cleared slot at 0, so that the scrub never changes a match.
    for (genvar field = 0; field < FIELDS; field++) begin : clear_gen
      logic [15:0] age;

      assign age = newest - read_data[macro][29*field+9 +: 16];

      always_ff @(posedge clk_core) begin
        clear[field] <= scrub_p1 & (age[15:13] == 3'b011);
      end
    end

    // Each field takes the new slot, or the slot as read with the valid bit
    // that the scrub clears. The sweep writes zeros.
    for (genvar field = 0; field < FIELDS; field++) begin : write_gen
      logic        keep;
      logic [28:0] kept;

      assign keep = ~sweeping & ~insert_select[field];
      assign kept = {read_data[macro][29*field+28] & ~clear[field], read_data[macro][29*field +: 28]};
      assign write_data[29*field +: 29] = ({29{insert_select[field]}} & new_slot) | ({29{keep}} & kept);
    end

    if (29 * FIELDS < 256) begin : spare_gen
      assign write_data[255:29*FIELDS] = '0;
    end

    sde_sram_64x256 u_sram (
      .clk     (clk_core),
      .scan_en (scan_en),
      .ce      (ce),
      .we      (we),
      .addr    (address),
      .wdata   (write_data),
      .rdata   (read_data[macro])
    );
  end

  // --------------------------------------------------------------------------
  // Candidate rows
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (rst) begin
      row_valid <= 1'b0;
      row_first <= 1'b0;
      row_side <= 1'b0;
      row_last <= 1'b0;
    end else begin
      row_valid <= match_p0 | match_p1 | match_p2;
      row_first <= match_p0;
      row_side <= match_p0 | match_p2;
      row_last <= match_p2;
    end
  end

  logic event_clock;

  sde_clock_gate u_event_gate (
    .clk         (clk_core),
    .enable      (match_p0),
    .test_enable (scan_en),
    .gated_clk   (event_clock)
  );

  always_ff @(posedge event_clock) begin
    event_right <= slot_right;
    event_col <= slot_col;
    event_ts <= slot_ts;
    event_polarity <= slot_polarity;
    event_orientation <= slot_orientation;
    event_set <= slot_set;
    event_row <= slot_row;
    time_shift <= slot_time_shift;
  end

  // A left event reads the right camera's macros, and a right event the left
  logic [255:0] candidate_low;
  logic [255:0] candidate_high;

  assign candidate_low = event_right ? read_data[0] : read_data[2];
  assign candidate_high = event_right ? read_data[1] : read_data[3];

  for (genvar slot = 0; slot < ROW_DEPTH; slot++) begin : slot_gen
    if (slot < LOW_SLOTS) begin : low_gen
      assign row_slots[29*slot +: 29] = candidate_low[29*slot +: 29];
    end else begin : high_gen
      assign row_slots[29*slot +: 29] = candidate_high[29*(slot-LOW_SLOTS) +: 29];
    end
  end

endmodule
