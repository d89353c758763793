// ============================================================================
// sde_link_decoder.sv : event link word decoder
// ============================================================================

module sde_link_decoder (
  input  logic        clk,
  input  logic        rst,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  output logic        event_valid,
  output logic        event_time_only,
  output logic [8:0]  event_x,
  output logic [7:0]  event_y,
  output logic [15:0] event_ts,
  output logic        event_polarity,
  output logic [1:0]  event_orientation,
  output logic        stat_dropped,
  output logic        stat_notime
);

  localparam logic [1:0] KIND_EVENT = 2'b00;
  localparam logic [1:0] KIND_TIME  = 2'b01;

  logic        input_valid;
  logic [31:0] input_data;
  logic [5:0]  time_high;
  logic        time_known;

  logic        is_event;
  logic        is_time;
  logic        is_bad_kind;
  logic        in_image;
  logic        accept_event;

  // Input register
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= word_data;
  end

  // Word kinds
  assign is_event     = input_valid && (input_data[31:30] == KIND_EVENT);
  assign is_time      = input_valid && (input_data[31:30] == KIND_TIME);
  assign is_bad_kind  = input_valid && input_data[31];
  assign in_image     = (input_data[26:18] <= 9'd319) && (input_data[17:10] <= 8'd239);
  assign accept_event = is_event && in_image && time_known;

  // Time-high bits
  always_ff @(posedge clk) begin
    if (rst) begin
      time_known <= 1'b0;
    end else if (is_time) begin
      time_known <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (is_time) begin
      time_high <= input_data[5:0];
    end
  end

  // Decoded event
  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid     <= 1'b0;
      event_time_only <= 1'b0;
      stat_dropped    <= 1'b0;
      stat_notime     <= 1'b0;
    end else begin
      event_valid     <= accept_event || is_time;
      event_time_only <= is_time;
      stat_dropped    <= is_bad_kind || (is_event && !in_image);
      stat_notime     <= is_event && in_image && !time_known;
    end
  end

  always_ff @(posedge clk) begin
    event_x           <= input_data[26:18];
    event_y           <= input_data[17:10];
    event_polarity    <= input_data[29];
    event_orientation <= input_data[28:27];
    if (is_time) begin
      event_ts <= {input_data[5:0], 10'd0};
    end else begin
      event_ts <= {time_high, input_data[9:0]};
    end
  end

endmodule
