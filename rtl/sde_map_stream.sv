// ============================================================================
// sde_map_stream.sv : raster map read-out and aging frames
// ============================================================================

module sde_map_stream (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          run,
  input  logic          stream_enable,
  input  logic [7:0]    age_period,
  output logic [9:0]    read_request,
  output logic [7:0]    read_address,
  output logic          read_aging,
  input  logic [9:0]    read_taken,
  input  logic [2559:0] read_data,
  output logic          map_valid,
  input  logic          map_ready,
  output logic [127:0]  map_data,
  output logic          map_last,
  output logic          stat_frame
);

  localparam int BUFFER_WORDS = 2;

  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_READ,
    FRAME_DRAIN
  } frame_state_t;

  frame_state_t frame_state;

  logic [7:0]  row;
  logic [1:0]  part;
  logic [5:0]  part_row;
  logic [3:0]  strip;
  logic        aging;
  logic [7:0]  frames_since_aging;
  logic        aging_next;

  logic [3:0]  bank_sum;
  logic [3:0]  bank;
  logic        request_valid;
  logic        taken;
  logic        request_last;
  logic [3:0]  request_bank;
  logic        issue;
  logic        last_word;
  logic        frame_start;

  logic        return_valid;
  logic        return_last;
  (* keep *) logic [255:0] west_word;
  (* keep *) logic [255:0] east_word;
  logic [255:0] return_word;

  logic [1:0]  credits_used;
  logic        word_done;

  logic [255:0] buffer_word_0;
  logic [255:0] buffer_word_1;
  logic         buffer_last_0;
  logic         buffer_last_1;
  logic [1:0]   buffer_clock;
  logic [1:0]   buffer_load;
  logic [255:0] head_word;
  logic         head_last;
  logic [1:0]   buffer_count;
  logic         write_slot;
  logic         read_slot;
  logic         beat_half;

  logic         output_load;
  logic         have_data;
  logic [1:0]   credits_add;
  logic [1:0]   count_add;
  logic         beat_clock;
  logic         beat_taken;
  logic         frame_done;
  logic         frame_ended;

  // Bank of the next word: (strip + row / 60) mod 10
  assign bank_sum = strip + 4'(part);
  assign bank     = (bank_sum >= 4'd10) ? bank_sum - 4'd10 : bank_sum;

  assign last_word   = (row == 8'd239) && (strip == 4'd9);
  assign taken       = (read_taken & read_request) != 10'd0;
  assign issue       = (frame_state == FRAME_READ) && (!request_valid || taken)
                    && (credits_used < 2'(BUFFER_WORDS));
  assign beat_taken  = map_valid && map_ready;
  assign frame_done  = beat_taken && map_last;
  assign frame_start = run && stream_enable
                    && ((frame_state == FRAME_IDLE) || ((frame_state == FRAME_DRAIN) && frame_ended));
  assign aging_next  = (age_period != 8'd0) && (frames_since_aging >= age_period - 8'd1);

  // Frame sequence; a frame that is stopped ends only after its last beat
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_state        <= FRAME_IDLE;
      frames_since_aging <= 8'd0;
      aging              <= 1'b0;
    end else if (frame_start) begin
      frame_state <= FRAME_READ;
      aging       <= aging_next;
      if (aging_next) begin
        frames_since_aging <= 8'd0;
      end else if (frames_since_aging != 8'd255) begin
        frames_since_aging <= frames_since_aging + 8'd1;
      end
    end else if ((frame_state == FRAME_READ) && issue && last_word) begin
      frame_state <= FRAME_DRAIN;
    end else if ((frame_state == FRAME_DRAIN) && frame_ended) begin
      frame_state <= FRAME_IDLE;
    end
  end

  // Raster position of the next word
  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      row      <= 8'd0;
      part     <= 2'd0;
      part_row <= 6'd0;
      strip    <= 4'd0;
    end else if (issue) begin
      if (strip == 4'd9) begin
        strip <= 4'd0;
        row   <= row + 8'd1;
        if (part_row == 6'd59) begin
          part_row <= 6'd0;
          part     <= part + 2'd1;
        end else begin
          part_row <= part_row + 6'd1;
        end
      end else begin
        strip <= strip + 4'd1;
      end
    end
  end

  // Word request to one bank, held until the bank takes it
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else if (issue) begin
      request_valid <= 1'b1;
    end else if (taken) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      request_bank <= bank;
      request_last <= last_word;
      read_address <= row;
      read_aging   <= aging;
    end
  end

  always_comb begin
    read_request = 10'd0;
    if (request_valid) begin
      read_request[request_bank] = 1'b1;
    end
  end

  // Returned word, one cycle after the bank took the request
  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= taken;
    end
  end

  always_ff @(posedge clk) begin
    return_last <= request_last;
  end

  // Returned word. A bank drives zeros except in the cycle in which it
  // returns a word, so an OR selects it. Each bank channel ORs its own five
  // banks, so that one word, not five, leaves the channel. The two channel
  // words are kept as nets, since synthesis would otherwise mix banks of both
  // channels in one gate and send every bank's word across the middle columns.
  always_comb begin
    west_word = 256'd0;
    east_word = 256'd0;
    for (int k = 0; k < 5; k++) begin
      west_word = west_word | read_data[256*k +: 256];
      east_word = east_word | read_data[256*(k + 5) +: 256];
    end
  end

  assign return_word = west_word | east_word;

  // Credits: words requested and not yet streamed never exceed the buffer
  assign have_data   = buffer_count != 2'd0;
  assign word_done   = have_data && beat_half;
  assign credits_add = credits_used + 2'(issue);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits_used <= 2'd0;
    end else if (output_load) begin
      credits_used <= credits_add - 2'(word_done);
    end else begin
      credits_used <= credits_add;
    end
  end

  // Word buffer, two entries behind clock gates
  assign buffer_load[0] = return_valid && !write_slot;
  assign buffer_load[1] = return_valid && write_slot;

  sde_clock_gate u_buffer_gate_0 (
    .clk         (clk),
    .enable      (buffer_load[0]),
    .test_enable (scan_en),
    .gated_clk   (buffer_clock[0])
  );

  sde_clock_gate u_buffer_gate_1 (
    .clk         (clk),
    .enable      (buffer_load[1]),
    .test_enable (scan_en),
    .gated_clk   (buffer_clock[1])
  );

  always_ff @(posedge buffer_clock[0]) begin
    buffer_word_0 <= return_word;
    buffer_last_0 <= return_last;
  end

  always_ff @(posedge buffer_clock[1]) begin
    buffer_word_1 <= return_word;
    buffer_last_1 <= return_last;
  end

  assign head_word = read_slot ? buffer_word_1 : buffer_word_0;
  assign head_last = read_slot ? buffer_last_1 : buffer_last_0;

  assign count_add = buffer_count + 2'(return_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 1'b0;
    end else if (return_valid) begin
      write_slot <= !write_slot;
    end
  end

  // Output side. map_ready must act in the cycle it is seen, so every
  // register below has its next value ready for either outcome, and the beat
  // register loads through a clock gate.
  assign output_load = !map_valid || map_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot    <= 1'b0;
      beat_half    <= 1'b0;
      buffer_count <= 2'd0;
      map_valid    <= 1'b0;
      map_last     <= 1'b0;
    end else if (output_load) begin
      read_slot    <= read_slot ^ word_done;
      beat_half    <= beat_half ^ have_data;
      buffer_count <= count_add - 2'(word_done);
      map_valid    <= have_data;
      map_last     <= word_done && head_last;
    end else begin
      buffer_count <= count_add;
    end
  end

  sde_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    if (beat_half) begin
      map_data <= head_word[255:128];
    end else begin
      map_data <= head_word[127:0];
    end
  end

  // Frame end, one cycle late, opens the next frame
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_ended <= 1'b0;
    end else begin
      frame_ended <= frame_done;
    end
  end

  assign stat_frame = frame_done;

endmodule
