// ============================================================================
// sde_model_pkg.sv : reference model of Piapiac-SDE
// ============================================================================

package sde_model_pkg;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int PARTITIONS    = 4;
  localparam int CAMERAS       = 2;
  localparam int LEFT          = 0;
  localparam int RIGHT         = 1;
  localparam int ROW_DEPTH     = 16;
  localparam int LOCAL_ROWS    = 62;
  localparam int OWNED_ROWS    = 60;
  localparam int TIME_ROW      = 63;
  localparam int BINS          = 64;
  localparam int AGE_LIMIT     = 16384;
  localparam int MAP_ROWS      = 240;
  localparam int MAP_COLS      = 320;
  localparam int BEAT_PIXELS   = 16;
  localparam int ROW_BEATS     = MAP_COLS / BEAT_PIXELS;
  localparam int FRAME_BEATS   = MAP_ROWS * ROW_BEATS;
  localparam bit [7:0] STALE_PIXEL = 8'hC0;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct packed {
    bit        valid;
    bit [1:0]  orientation;
    bit        polarity;
    bit [15:0] ts;
    bit [8:0]  col;
  } slot_t;

  typedef struct packed {
    bit [3:0]  time_shift;
    bit [13:0] min_score;
    bit [7:0]  ratio;
  } config_t;

  typedef struct packed {
    bit        right;
    bit [8:0]  col;
    bit [15:0] ts;
    bit        polarity;
    bit [1:0]  orientation;
  } event_t;

  typedef struct packed {
    bit [5:0]  best_bin;
    bit [13:0] best_sum;
    bit [13:0] second_sum;
    bit        kept;
    bit [9:0]  map_col;
  } decision_t;

  typedef enum int {
    WORD_EVENT,
    WORD_TIME,
    WORD_DROPPED,
    WORD_NOTIME
  } word_kind_t;

  typedef struct packed {
    word_kind_t kind;
    bit [1:0]   partition;
    bit [5:0]   local_row;
    bit [7:0]   image_row;
    event_t     ev;
    bit         matched;
    bit [9:0]   map_col;
    bit [5:0]   disparity;
    bit         written;
  } word_result_t;

  // ==========================================================================
  // Configuration helpers
  // ==========================================================================

  function automatic config_t make_config(int time_shift, int min_score, int ratio);
    config_t c;
    c.time_shift = time_shift[3:0];
    c.min_score  = min_score[13:0];
    c.ratio      = ratio[7:0];
    return c;
  endfunction

  function automatic config_t default_config();
    return make_config(6, 128, 8'h18);
  endfunction

  function automatic bit [31:0] match_cfg_word(config_t c);
    return {16'd0, c.ratio, 4'd0, c.time_shift};
  endfunction

  function automatic bit [31:0] min_score_word(config_t c);
    return {18'd0, c.min_score};
  endfunction

  // ==========================================================================
  // Scoring and decision
  // ==========================================================================

  function automatic int time_difference(bit [15:0] a, bit [15:0] b);
    bit signed [15:0] diff;
    int               wide;
    diff = a - b;
    wide = int'(diff);
    return (wide < 0) ? -wide : wide;
  endfunction

  function automatic int base_score(bit [15:0] event_ts, bit [15:0] cand_ts, bit [3:0] time_shift);
    int dt;
    int shifted;
    dt = time_difference(event_ts, cand_ts);
    if (dt >= AGE_LIMIT) begin
      return 0;
    end
    shifted = dt >> time_shift;
    return 255 - ((shifted > 255) ? 255 : shifted);
  endfunction

  function automatic int candidate_score(event_t e, slot_t c, bit side, bit [3:0] time_shift);
    int s;
    s = base_score(e.ts, c.ts, time_shift);
    if (c.orientation != e.orientation) begin
      s = s >> 1;
    end
    if (side) begin
      s = s >> 1;
    end
    return s;
  endfunction

  function automatic int disparity_of(event_t e, slot_t c);
    if (e.right) begin
      return int'(c.col) - int'(e.col);
    end
    return int'(e.col) - int'(c.col);
  endfunction

  // Winner, runner-up outside the best bin's neighbours, and the keep test
  function automatic decision_t decide(int sums [BINS], config_t c, event_t e);
    decision_t d;
    int        best;
    int        best_bin;
    int        second;
    int        column;
    best     = sums[0];
    best_bin = 0;
    for (int b = 1; b < BINS; b++) begin
      if (sums[b] > best) begin
        best     = sums[b];
        best_bin = b;
      end
    end
    second = 0;
    for (int b = 0; b < BINS; b++) begin
      if ((b < best_bin - 1 || b > best_bin + 1) && sums[b] > second) begin
        second = sums[b];
      end
    end
    column       = e.right ? int'(e.col) + best_bin : int'(e.col);
    d.best_bin   = best_bin[5:0];
    d.best_sum   = best[13:0];
    d.second_sum = second[13:0];
    d.map_col    = column[9:0];
    d.kept       = best > 0 && best >= int'(c.min_score) &&
                   16 * best > int'(c.ratio) * second && column <= MAP_COLS - 1;
    return d;
  endfunction

  function automatic bit [31:0] event_word(int x, int y, int ts_low, bit polarity, bit [1:0] orientation);
    return {2'b00, polarity, orientation, x[8:0], y[7:0], ts_low[9:0]};
  endfunction

  function automatic bit [31:0] time_word(int time_high);
    return {2'b01, 24'd0, time_high[5:0]};
  endfunction

  // ==========================================================================
  // Block model
  // ==========================================================================

  class sde_model;

    slot_t       store [PARTITIONS][CAMERAS][LOCAL_ROWS][ROW_DEPTH];
    int          pointer [PARTITIONS][CAMERAS][LOCAL_ROWS];
    bit [15:0]   newest [PARTITIONS];
    bit [7:0]    map [MAP_ROWS][MAP_COLS];
    config_t     cfg;
    bit          time_known [CAMERAS];
    bit [5:0]    time_high [CAMERAS];

    int unsigned accepted [PARTITIONS];
    int unsigned match_count [PARTITIONS];
    int unsigned link_dropped [CAMERAS];
    int unsigned link_notime [CAMERAS];
    int unsigned map_written;
    int unsigned map_rejected;

    function new();
      cfg = default_config();
      reset_core();
      reset_link(LEFT);
      reset_link(RIGHT);
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    function void reset_core();
      for (int p = 0; p < PARTITIONS; p++) begin
        newest[p]   = '0;
        accepted[p] = 0;
        match_count[p] = 0;
        for (int c = 0; c < CAMERAS; c++) begin
          for (int r = 0; r < LOCAL_ROWS; r++) begin
            pointer[p][c][r] = 0;
            for (int s = 0; s < ROW_DEPTH; s++) begin
              store[p][c][r][s] = '0;
            end
          end
        end
      end
      for (int y = 0; y < MAP_ROWS; y++) begin
        for (int x = 0; x < MAP_COLS; x++) begin
          map[y][x] = STALE_PIXEL;
        end
      end
      map_written  = 0;
      map_rejected = 0;
    endfunction

    function void reset_link(int camera);
      time_known[camera]   = 1'b0;
      time_high[camera]    = '0;
      link_dropped[camera] = 0;
      link_notime[camera]  = 0;
    endfunction

    function void copy_from(sde_model other);
      store        = other.store;
      pointer      = other.pointer;
      newest       = other.newest;
      map          = other.map;
      cfg          = other.cfg;
      time_known   = other.time_known;
      time_high    = other.time_high;
      accepted     = other.accepted;
      match_count  = other.match_count;
      link_dropped = other.link_dropped;
      link_notime  = other.link_notime;
      map_written  = other.map_written;
      map_rejected = other.map_rejected;
    endfunction

    // ------------------------------------------------------------------------
    // Row store
    // ------------------------------------------------------------------------

    function decision_t evaluate(int p, int row, event_t e, config_t c);
      int    sums [BINS];
      int    other;
      int    d;
      slot_t cand;
      other = e.right ? LEFT : RIGHT;
      for (int b = 0; b < BINS; b++) begin
        sums[b] = 0;
      end
      for (int dr = -1; dr <= 1; dr++) begin
        for (int s = 0; s < ROW_DEPTH; s++) begin
          cand = store[p][other][row + dr][s];
          if (cand.valid && cand.polarity == e.polarity) begin
            d = disparity_of(e, cand);
            if (d >= 0 && d < BINS) begin
              sums[d] += candidate_score(e, cand, dr != 0, c.time_shift);
            end
          end
        end
      end
      return decide(sums, c, e);
    endfunction

    function void insert(int p, int row, event_t e);
      int camera;
      camera = e.right ? RIGHT : LEFT;
      store[p][camera][row][pointer[p][camera][row]] = {1'b1, e.orientation, e.polarity, e.ts, e.col};
      pointer[p][camera][row] = (pointer[p][camera][row] + 1) % ROW_DEPTH;
    endfunction

    // The scrub is applied at once, to every slot 24,576 to 32,767 ticks
    // older than the newest time. While no event lags the newest time by more
    // than 8,192 ticks, such a slot scores 0 anyway.
    function void advance_time(int p, bit [15:0] ts);
      bit [15:0] age;
      newest[p] = ts;
      for (int c = 0; c < CAMERAS; c++) begin
        for (int r = 0; r < LOCAL_ROWS; r++) begin
          for (int s = 0; s < ROW_DEPTH; s++) begin
            if (store[p][c][r][s].valid) begin
              age = ts - store[p][c][r][s].ts;
              if (age[15:13] == 3'b011) begin
                store[p][c][r][s].valid = 1'b0;
              end
            end
          end
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Map
    // ------------------------------------------------------------------------

    function bit update_map(int y, int x, int disparity);
      bit [7:0] pixel;
      int       difference;
      pixel      = map[y][x];
      difference = int'(pixel[5:0]) - disparity;
      if (difference < 0) begin
        difference = -difference;
      end
      if (pixel[7:6] == 2'd3 || difference <= 1) begin
        map[y][x] = {2'b00, disparity[5:0]};
        map_written++;
        return 1'b1;
      end
      map_rejected++;
      return 1'b0;
    endfunction

    function void age_map();
      for (int y = 0; y < MAP_ROWS; y++) begin
        for (int x = 0; x < MAP_COLS; x++) begin
          if (map[y][x][7:6] != 2'd3) begin
            map[y][x][7:6] = map[y][x][7:6] + 2'd1;
          end
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    function word_result_t owner_event(int p, int row, event_t e, config_t c);
      word_result_t r;
      decision_t    d;
      int           image_row;
      d         = evaluate(p, row, e, c);
      image_row = OWNED_ROWS * p + row - 1;
      insert(p, row, e);
      advance_time(p, e.ts);
      accepted[p]++;
      r           = '0;
      r.kind      = WORD_EVENT;
      r.partition = p[1:0];
      r.local_row = row[5:0];
      r.image_row = image_row[7:0];
      r.ev        = e;
      r.matched   = d.kept;
      r.map_col   = d.map_col;
      r.disparity = d.best_bin;
      if (d.kept) begin
        match_count[p]++;
        r.written = update_map(image_row, int'(d.map_col), int'(d.best_bin));
      end
      return r;
    endfunction

    function void store_only(int p, int row, event_t e);
      insert(p, row, e);
      advance_time(p, e.ts);
    endfunction

    function void time_only(int p, bit [15:0] ts);
      advance_time(p, ts);
    endfunction

    // Owner entry and border copies of one decoded event
    function word_result_t image_event(int y, event_t e, config_t c);
      word_result_t r;
      int           p;
      p = y / OWNED_ROWS;
      r = owner_event(p, y - OWNED_ROWS * p + 1, e, c);
      if (y == OWNED_ROWS * p && p > 0) begin
        store_only(p - 1, LOCAL_ROWS - 1, e);
      end
      if (y == OWNED_ROWS * p + OWNED_ROWS - 1 && p < PARTITIONS - 1) begin
        store_only(p + 1, 0, e);
      end
      return r;
    endfunction

    // Owner and copies inserted without a match, for outcomes decided elsewhere
    function void image_event_unmatched(int y, event_t e);
      int p;
      int row;
      p   = y / OWNED_ROWS;
      row = y - OWNED_ROWS * p + 1;
      insert(p, row, e);
      advance_time(p, e.ts);
      accepted[p]++;
      if (y == OWNED_ROWS * p && p > 0) begin
        store_only(p - 1, LOCAL_ROWS - 1, e);
      end
      if (y == OWNED_ROWS * p + OWNED_ROWS - 1 && p < PARTITIONS - 1) begin
        store_only(p + 1, 0, e);
      end
    endfunction

    function decision_t peek_event(int y, event_t e, config_t c);
      int p;
      p = y / OWNED_ROWS;
      return evaluate(p, y - OWNED_ROWS * p + 1, e, c);
    endfunction

    // ------------------------------------------------------------------------
    // Link decoder
    // ------------------------------------------------------------------------

    // An event beyond the image is counted as dropped before the time rule
    function word_result_t decode_word(int camera, bit [31:0] word, output event_t e, output int y);
      word_result_t r;
      int           x;
      r = '0;
      e = '0;
      y = 0;
      case (word[31:30])
        2'b01: begin
          time_high[camera]  = word[5:0];
          time_known[camera] = 1'b1;
          r.kind = WORD_TIME;
        end
        2'b00: begin
          x = int'(word[26:18]);
          y = int'(word[17:10]);
          if (x > MAP_COLS - 1 || y > MAP_ROWS - 1) begin
            link_dropped[camera]++;
            r.kind = WORD_DROPPED;
          end else if (!time_known[camera]) begin
            link_notime[camera]++;
            r.kind = WORD_NOTIME;
          end else begin
            e.right       = (camera == RIGHT);
            e.col         = word[26:18];
            e.ts          = {time_high[camera], word[9:0]};
            e.polarity    = word[29];
            e.orientation = word[28:27];
            r.kind        = WORD_EVENT;
          end
        end
        default: begin
          link_dropped[camera]++;
          r.kind = WORD_DROPPED;
        end
      endcase
      return r;
    endfunction

    function word_result_t link_word_with(int camera, bit [31:0] word, config_t c);
      word_result_t r;
      event_t       e;
      int           y;
      r = decode_word(camera, word, e, y);
      if (r.kind == WORD_TIME) begin
        for (int p = 0; p < PARTITIONS; p++) begin
          time_only(p, {time_high[camera], 10'd0});
        end
      end else if (r.kind == WORD_EVENT) begin
        r = image_event(y, e, c);
      end
      return r;
    endfunction

    function word_result_t link_word(int camera, bit [31:0] word);
      return link_word_with(camera, word, cfg);
    endfunction

  endclass

  // ==========================================================================
  // Worked cases
  // ==========================================================================

  // Returns the number of worked cases that the model gets wrong
  function automatic int model_self_check();
    sde_model     m;
    int           sums [BINS];
    decision_t    d;
    event_t       e;
    word_result_t r;
    config_t      c;
    int           failures;
    failures = 0;
    e        = '0;

    // Right event at 1001 stored before its left partner at 1000
    m = new();
    r = m.link_word(RIGHT, time_word(0));
    r = m.link_word(LEFT, time_word(0));
    r = m.link_word(RIGHT, event_word(100, 30, 1001, 1'b0, 2'd0));
    r = m.link_word(LEFT, event_word(110, 30, 1000, 1'b0, 2'd0));
    if (!r.matched || r.disparity != 6'd10 || m.map[30][110] != 8'h0A) failures++;
    d = m.peek_event(30, '{right: 1'b0, col: 9'd110, ts: 16'd1000, polarity: 1'b0, orientation: 2'd0}, m.cfg);
    if (d.best_sum != 14'd255) failures++;

    // Runner-up beside the best bin at ratio 2.0
    for (int b = 0; b < BINS; b++) sums[b] = 0;
    sums[20] = 4000;
    sums[21] = 3000;
    sums[45] = 1000;
    c = make_config(6, 128, 8'h20);
    d = decide(sums, c, e);
    if (!d.kept || d.best_bin != 6'd20 || d.second_sum != 14'd1000) failures++;

    // No candidate at min_score 0
    for (int b = 0; b < BINS; b++) sums[b] = 0;
    c = make_config(6, 0, 8'h10);
    d = decide(sums, c, e);
    if (d.kept) failures++;

    // Two equal peaks at ratio 1.0, lowest index wins
    sums[10] = 500;
    sums[40] = 500;
    d = decide(sums, c, e);
    if (d.kept || d.best_bin != 6'd10) failures++;
    sums[40] = 499;
    d = decide(sums, c, e);
    if (!d.kept) failures++;

    // Age limit at every time shift
    if (base_score(16'd20000, 16'd0, 4'd7) != 0) failures++;
    if (base_score(16'd0, 16'd16384, 4'd15) != 0) failures++;
    if (base_score(16'd16383, 16'd0, 4'd15) != 255) failures++;
    if (base_score(16'd5, 16'd65532, 4'd0) != 246) failures++;

    // Scrub window edges
    m = new();
    m.insert(0, 5, '{right: 1'b1, col: 9'd10, ts: 16'd1000, polarity: 1'b0, orientation: 2'd0});
    m.insert(0, 5, '{right: 1'b1, col: 9'd11, ts: 16'd1001, polarity: 1'b0, orientation: 2'd0});
    m.advance_time(0, 16'd25576);
    if (m.store[0][RIGHT][5][0].valid || !m.store[0][RIGHT][5][1].valid) failures++;
    m.advance_time(0, 16'd33769);
    if (!m.store[0][RIGHT][5][1].valid) failures++;

    // Map rule
    m = new();
    if (!m.update_map(5, 5, 20)) failures++;
    if (!m.update_map(5, 5, 21)) failures++;
    if (m.update_map(5, 5, 30)) failures++;
    if (m.map[5][5] != 8'h15) failures++;
    return failures;
  endfunction

endpackage
