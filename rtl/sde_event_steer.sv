// ============================================================================
// sde_event_steer.sv : event steering to the four partitions
// ============================================================================

module sde_event_steer (
  input  logic        clk,
  input  logic        rst,
  input  logic        event_valid,
  input  logic        event_time_only,
  input  logic [8:0]  event_x,
  input  logic [7:0]  event_y,
  input  logic [15:0] event_ts,
  input  logic        event_polarity,
  input  logic [1:0]  event_orientation,
  output logic [3:0]  part_valid,
  output logic [3:0]  part_store_only,
  output logic [23:0] part_row,
  output logic [27:0] part_event
);

  localparam logic [5:0] ROW_BELOW_BORDER = 6'd0;
  localparam logic [5:0] ROW_ABOVE_BORDER = 6'd61;
  localparam logic [5:0] ROW_TIME_ONLY    = 6'd63;

  logic [1:0] owner;
  logic [7:0] owner_base;
  logic [5:0] local_row;
  logic       first_row;
  logic       last_row;

  logic [3:0] next_valid;
  logic [3:0] next_store_only;
  logic [5:0] next_row [4];

  // Owner partition and local row
  always_comb begin
    if (event_y >= 8'd180) begin
      owner = 2'd3;
    end else if (event_y >= 8'd120) begin
      owner = 2'd2;
    end else if (event_y >= 8'd60) begin
      owner = 2'd1;
    end else begin
      owner = 2'd0;
    end
  end

  assign owner_base = 8'(owner) * 8'd60;
  assign local_row  = 6'(event_y - owner_base + 8'd1);
  assign first_row  = (event_y == owner_base);
  assign last_row   = (event_y == owner_base + 8'd59);

  // Owner entry and border copies
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      next_valid[p]      = 1'b0;
      next_store_only[p] = 1'b0;
      next_row[p]        = local_row;
      if (event_time_only) begin
        next_valid[p] = event_valid;
        next_row[p]   = ROW_TIME_ONLY;
      end else if (int'(owner) == p) begin
        next_valid[p] = event_valid;
      end else if (first_row && (int'(owner) == p + 1)) begin
        next_valid[p]      = event_valid;
        next_store_only[p] = 1'b1;
        next_row[p]        = ROW_ABOVE_BORDER;
      end else if (last_row && (int'(owner) + 1 == p)) begin
        next_valid[p]      = event_valid;
        next_store_only[p] = 1'b1;
        next_row[p]        = ROW_BELOW_BORDER;
      end
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      part_valid <= 4'd0;
    end else begin
      part_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    part_store_only <= next_store_only;
    for (int p = 0; p < 4; p++) begin
      part_row[6*p +: 6] <= next_row[p];
    end
    if (event_time_only) begin
      part_event <= {9'd0, event_ts, 3'd0};
    end else begin
      part_event <= {event_x, event_ts, event_polarity, event_orientation};
    end
  end

endmodule
