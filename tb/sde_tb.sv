// ============================================================================
// sde_tb.sv : self-checking testbench of sde_top
// ============================================================================

`timescale 1ns/1fs

package sde_tb_pkg;

  import sde_model_pkg::*;

  // ==========================================================================
  // Registers, counters and constants
  // ==========================================================================

  localparam bit [11:0] REG_ID        = 12'h000;
  localparam bit [11:0] REG_CTRL      = 12'h004;
  localparam bit [11:0] REG_MATCH_CFG = 12'h008;
  localparam bit [11:0] REG_MIN_SCORE = 12'h00C;
  localparam bit [11:0] REG_COMMIT    = 12'h010;
  localparam bit [11:0] REG_STATUS    = 12'h014;
  localparam bit [11:0] REG_SNAP      = 12'h018;

  localparam bit [31:0] ID_VALUE        = 32'h5DE0_0001;
  localparam bit [31:0] CTRL_RESET      = 32'h0000_0101;
  localparam bit [31:0] MATCH_CFG_RESET = 32'h0000_1806;
  localparam bit [31:0] MIN_SCORE_RESET = 32'h0000_0080;
  localparam bit [31:0] CTRL_RUN        = 32'h0000_0001;

  localparam int STATUS_CFG_BUSY  = 0;
  localparam int STATUS_RUN       = 1;
  localparam int STATUS_SNAP_BUSY = 2;
  localparam int STATUS_SET       = 3;

  localparam int COUNTERS           = 36;
  localparam int CNT_ACCEPTED       = 0;
  localparam int CNT_BUSY           = 1;
  localparam int CNT_MATCHES        = 2;
  localparam int CNT_EVL_FULL       = 3;
  localparam int CNT_EVL_RESET      = 4;
  localparam int CNT_EVR_FULL       = 5;
  localparam int CNT_EVR_RESET      = 6;
  localparam int CNT_LINK_L_DROPPED = 28;
  localparam int CNT_LINK_L_NOTIME  = 29;
  localparam int CNT_LINK_R_DROPPED = 30;
  localparam int CNT_LINK_R_NOTIME  = 31;
  localparam int CNT_MAP_WRITTEN    = 32;
  localparam int CNT_MAP_REJECTED   = 33;
  localparam int CNT_MAP_DROPPED    = 34;
  localparam int CNT_FRAMES         = 35;

  localparam int READY_STALL  = 0;
  localparam int READY_ON     = 1;
  localparam int READY_TOGGLE = 2;

  localparam real LINK_PERIOD_NS = 1000.0 / 360.0;
  localparam real FAB_PERIOD_NS  = 2.5;
  localparam real RESET_NS       = 50.0;
  localparam int  FAB_RESET_CYCLES = 16;
  localparam int  STEP_CYCLES    = 512;

  // V rows: five candidates 70 columns apart, one right event per candidate
  localparam int  V_COLUMNS      = 5;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct {
    int        gap;
    bit [31:0] word;
    int        tag;
    bit        feed;
  } link_item_t;

  typedef struct {
    int       camera;
    int       x;
    int       y;
    int       ts;
    bit       polarity;
    bit [1:0] orientation;
  } planned_t;

  typedef struct {
    config_t c;
    bit      optional;
    string   name;
  } segment_t;

  typedef struct {
    int        offset;
    bit [31:0] word;
    int        ts;
  } timed_word_t;

  // ==========================================================================
  // Plan helpers
  // ==========================================================================

  function automatic int pc(int p, int kind);
    return 7 * p + kind;
  endfunction

  function automatic bit [11:0] counter_address(int index);
    int a;
    if (index < 28) begin
      a = 'h100 + 'h20 * (index / 7) + 4 * (index % 7);
    end else begin
      a = 'h180 + 4 * (index - 28);
    end
    return a[11:0];
  endfunction

  function automatic int image_row(int p, int local_row);
    return OWNED_ROWS * p + local_row - 1;
  endfunction

  function automatic planned_t plan_event(int camera, int x, int y, int ts, bit polarity = 1'b0,
                                          bit [1:0] orientation = 2'd0);
    planned_t e;
    e.camera      = camera;
    e.x           = x;
    e.y           = y;
    e.ts          = ts;
    e.polarity    = polarity;
    e.orientation = orientation;
    return e;
  endfunction

  function automatic event_t to_event(planned_t p);
    event_t e;
    e.right       = (p.camera == RIGHT);
    e.col         = p.x[8:0];
    e.ts          = p.ts[15:0];
    e.polarity    = p.polarity;
    e.orientation = p.orientation;
    return e;
  endfunction

  // Pixel write as one number: row, column and disparity
  function automatic int code_of(int y, int x, int disparity);
    return (y * MAP_COLS + x) * 64 + disparity;
  endfunction

  function automatic int v_column(int k);
    return 10 + 70 * k;
  endfunction

  // Right event that matches the left candidate at column c with disparity d
  function automatic planned_t v_event(int c, int y, int ts, int d);
    return plan_event(RIGHT, c - ((d > c) ? c : d), y, ts, 1'b1);
  endfunction

  // Left template events sit at columns 60, 180 and 300 of odd local rows,
  // right ones at 10, 130 and 250; candidates of one group never reach another.
  function automatic planned_t template_event(int camera, int p, int index, int ts = 800);
    int r;
    int g;
    r = 1 + 2 * (index / 3);
    g = index % 3;
    if (camera == LEFT) begin
      return plan_event(LEFT, 60 + 120 * g, image_row(p, r), ts);
    end
    return plan_event(RIGHT, 10 + 120 * g, image_row(p, r), ts);
  endfunction

  // One right candidate 10 columns left of a left event, dt 100
  function automatic planned_t single_event(int p, int index);
    return plan_event(LEFT, 100, image_row(p, 1 + 2 * index), 800);
  endfunction

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // Everything that the helpers below change lives here, so that they are
  // compiled once as methods and not expanded at every call.
  class sde_bench;

    sde_model     model;
    bit [31:0]    plan_state;
    int           errors;
    link_item_t   link_queue [CAMERAS][$];
    int           link_gap [CAMERAS];
    bit [5:0]     plan_time_high [CAMERAS];
    int unsigned  words_sent [CAMERAS];
    bit [31:0]    idle_word [CAMERAS];
    realtime      tag_time [int];
    logic [127:0] frame_buffer [FRAME_BEATS];
    logic [127:0] last_frame [FRAME_BEATS];
    bit [31:0]    snap [COUNTERS];
    segment_t     segments [$];
    timed_word_t  step_words [CAMERAS][$];
    int           step_last [CAMERAS];
    int           pair_slot;
    int           v_slot [PARTITIONS];
    int           w_slot [PARTITIONS];
    int           spread_slot [MAP_ROWS];
    real          worst_cycles_per_event;
    int           worst_lost_events;
    bit           cycles_measured;
    bit           lost_measured;

    function new();
      plan_state       = 32'h2545_F491;
      errors           = 0;
      idle_word[LEFT]  = 32'h1357_9BDF;
      idle_word[RIGHT] = 32'h2468_ACE0;
      link_gap[LEFT]   = 0;
      link_gap[RIGHT]  = 0;
      words_sent[LEFT]  = 0;
      words_sent[RIGHT] = 0;
      pair_slot = 0;
      for (int p = 0; p < PARTITIONS; p++) begin
        v_slot[p] = 0;
        w_slot[p] = 0;
      end
      foreach (spread_slot[y]) spread_slot[y] = 0;
      cycles_measured = 1'b0;
      lost_measured   = 1'b0;
    endfunction

    // Each rate measurement is printed, and the figures are the worst of the
    // simulation, so that one figure covers the grant used alone and shared
    function void cycles_figure(string label, real cycles_per_event);
      $display("%s: %0.3f core cycles per event while backlogged", label, cycles_per_event);
      if (!cycles_measured || cycles_per_event > worst_cycles_per_event) begin
        worst_cycles_per_event = cycles_per_event;
      end
      cycles_measured = 1'b1;
    endfunction

    function void lost_figure(string label, int lost_events);
      $display("%s: %0d burst events lost", label, lost_events);
      if (!lost_measured || lost_events > worst_lost_events) begin
        worst_lost_events = lost_events;
      end
      lost_measured = 1'b1;
    endfunction

    function void print_figures();
      if (cycles_measured) $display("FIGURE core_cycles_per_event %0.3f", worst_cycles_per_event);
      if (lost_measured) $display("FIGURE burst_lost_events %0d", worst_lost_events);
    endfunction

    function void store_beat(int index, logic [127:0] data);
      frame_buffer[index] = data;
    endfunction

    function void frame_done();
      last_frame = frame_buffer;
    endfunction

    function bit [31:0] next_random();
      plan_state ^= plan_state << 13;
      plan_state ^= plan_state >> 17;
      plan_state ^= plan_state << 5;
      return plan_state;
    endfunction

    function int random_range(int low, int high);
      return low + int'(next_random() % (high - low + 1));
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 40) begin
        $display("ERROR %0.3f ns: %s", $realtime, text);
      end
    endfunction

    function void check(bit ok, string text);
      if (!ok) begin
        fail(text);
      end
    endfunction

    // Drives one link cycle; the model sees each word as it is driven
    function void link_step(int camera, output logic valid, output logic [31:0] data);
      link_item_t   item;
      word_result_t result;
      idle_word[camera] ^= idle_word[camera] << 13;
      idle_word[camera] ^= idle_word[camera] >> 17;
      idle_word[camera] ^= idle_word[camera] << 5;
      valid = 1'b0;
      data  = idle_word[camera];
      if (link_queue[camera].size() != 0) begin
        if (link_queue[camera][0].gap > 0) begin
          link_queue[camera][0].gap--;
        end else begin
          item  = link_queue[camera].pop_front();
          valid = 1'b1;
          data  = item.word;
          words_sent[camera]++;
          if (item.tag >= 0) begin
            tag_time[item.tag] = $realtime;
          end
          if (item.feed) begin
            result = model.link_word(camera, item.word);
          end
        end
      end
    endfunction

    function void push_word(int camera, bit [31:0] word, int gap = 0, int tag = -1, bit feed = 1'b1);
      link_item_t item;
      item.gap  = gap + link_gap[camera];
      item.word = word;
      item.tag  = tag;
      item.feed = feed;
      link_gap[camera] = 0;
      link_queue[camera].push_back(item);
    endfunction

    function void push_time(int camera, int time_high, int gap = 0);
      plan_time_high[camera] = time_high[5:0];
      push_word(camera, time_word(time_high), gap);
    endfunction

    function void push_event(int camera, int x, int y, int ts, bit polarity = 1'b0,
                             bit [1:0] orientation = 2'd0, int gap = 0, int tag = -1,
                             bit feed = 1'b1);
      bit [15:0] t;
      t = ts[15:0];
      if (t[15:10] != plan_time_high[camera]) begin
        fail($sformatf("plan: event at ts %0d outside time-high %0d", ts, plan_time_high[camera]));
      end
      push_word(camera, event_word(x, y, int'(t[9:0]), polarity, orientation), gap, tag, feed);
    endfunction

    function int link_backlog(int camera);
      int total;
      total = link_gap[camera];
      foreach (link_queue[camera][i]) begin
        total += link_queue[camera][i].gap + 1;
      end
      return total;
    endfunction

    function void flush_links();
      link_queue[LEFT].delete();
      link_queue[RIGHT].delete();
      link_gap[LEFT]  = 0;
      link_gap[RIGHT] = 0;
    endfunction

    function void push_planned(planned_t e, int gap = 0, int tag = -1, bit feed = 1'b1);
      push_event(e.camera, e.x, e.y, e.ts, e.polarity, e.orientation, gap, tag, feed);
    endfunction

    // Map pixel an event writes if kept: -1 when the model drops it
    function int predicted_code(planned_t e, config_t c);
      decision_t d;
      d = model.peek_event(e.y, to_event(e), c);
      if (!d.kept) begin
        return -1;
      end
      return (e.y * MAP_COLS + int'(d.map_col)) * 64 + int'(d.best_bin);
    endfunction

    // Order check: both extreme interleavings of the queued words must give the same map
    function void check_order_free(string label);
      sde_model a;
      sde_model b;
      word_result_t r;
      int differences;
      a = new();
      b = new();
      a.copy_from(model);
      b.copy_from(model);
      foreach (link_queue[LEFT][i]) begin
        if (link_queue[LEFT][i].feed) r = a.link_word(LEFT, link_queue[LEFT][i].word);
      end
      foreach (link_queue[RIGHT][i]) begin
        if (link_queue[RIGHT][i].feed) r = a.link_word(RIGHT, link_queue[RIGHT][i].word);
      end
      foreach (link_queue[RIGHT][i]) begin
        if (link_queue[RIGHT][i].feed) r = b.link_word(RIGHT, link_queue[RIGHT][i].word);
      end
      foreach (link_queue[LEFT][i]) begin
        if (link_queue[LEFT][i].feed) r = b.link_word(LEFT, link_queue[LEFT][i].word);
      end
      differences = 0;
      for (int y = 0; y < MAP_ROWS; y++) begin
        for (int x = 0; x < MAP_COLS; x++) begin
          if (a.map[y][x] != b.map[y][x]) differences++;
        end
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        if (a.match_count[p] != b.match_count[p]) differences++;
      end
      if (a.map_written != b.map_written || a.map_rejected != b.map_rejected) differences++;
      if (differences != 0) begin
        fail($sformatf("plan: %s depends on the order of the two links (%0d differences)", label, differences));
      end
    endfunction

    function bit [7:0] frame_pixel(int y, int x);
      return last_frame[y * ROW_BEATS + x / BEAT_PIXELS][8 * (x % BEAT_PIXELS) +: 8];
    endfunction

    function int compare_frame(string label, int skip_y = -1, int skip_rows = 0, int skip_x0 = 0,
                               int skip_x1 = -1);
      int mismatches;
      bit [7:0] got;
      mismatches = 0;
      for (int y = 0; y < MAP_ROWS; y++) begin
        for (int x = 0; x < MAP_COLS; x++) begin
          if (y >= skip_y && y < skip_y + skip_rows && x >= skip_x0 && x <= skip_x1) continue;
          got = frame_pixel(y, x);
          if (got != model.map[y][x]) begin
            mismatches++;
            if (mismatches <= 8) begin
              fail($sformatf("%s: pixel row %0d col %0d is 0x%02h, model 0x%02h", label, y, x, got,
                             model.map[y][x]));
            end
          end
        end
      end
      if (mismatches > 8) begin
        fail($sformatf("%s: %0d pixels differ from the model", label, mismatches));
      end
      return mismatches;
    endfunction

    function void check_counter(int index, int unsigned expected, string label);
      check(snap[index] == expected, $sformatf("%s: counter 0x%03h is %0d, expected %0d", label,
                                               counter_address(index), snap[index], expected));
    endfunction

    // Core, link and map counters against the model; FIFO drops expected 0 unless told
    function void check_model_counters(string label, bit fifo_drops_zero = 1'b1);
      for (int p = 0; p < PARTITIONS; p++) begin
        check_counter(pc(p, CNT_ACCEPTED), model.accepted[p], $sformatf("%s ACCEPTED[%0d]", label, p));
        check_counter(pc(p, CNT_MATCHES), model.match_count[p], $sformatf("%s MATCHES[%0d]", label, p));
        check(snap[pc(p, CNT_BUSY)] >= snap[pc(p, CNT_ACCEPTED)],
              $sformatf("%s: BUSY[%0d] %0d below ACCEPTED %0d", label, p, snap[pc(p, CNT_BUSY)],
                        snap[pc(p, CNT_ACCEPTED)]));
        if (fifo_drops_zero) begin
          check_counter(pc(p, CNT_EVL_FULL), 0, $sformatf("%s EVL_FULL[%0d]", label, p));
          check_counter(pc(p, CNT_EVR_FULL), 0, $sformatf("%s EVR_FULL[%0d]", label, p));
          check_counter(pc(p, CNT_EVL_RESET), 0, $sformatf("%s EVL_RESET[%0d]", label, p));
          check_counter(pc(p, CNT_EVR_RESET), 0, $sformatf("%s EVR_RESET[%0d]", label, p));
        end
      end
      check_counter(CNT_LINK_L_DROPPED, model.link_dropped[LEFT], {label, " LINK_L_DROPPED"});
      check_counter(CNT_LINK_L_NOTIME, model.link_notime[LEFT], {label, " LINK_L_NOTIME"});
      check_counter(CNT_LINK_R_DROPPED, model.link_dropped[RIGHT], {label, " LINK_R_DROPPED"});
      check_counter(CNT_LINK_R_NOTIME, model.link_notime[RIGHT], {label, " LINK_R_NOTIME"});
      check_counter(CNT_MAP_WRITTEN, model.map_written, {label, " MAP_WRITTEN"});
      check_counter(CNT_MAP_REJECTED, model.map_rejected, {label, " MAP_REJECTED"});
      check_counter(CNT_MAP_DROPPED, 0, {label, " MAP_DROPPED"});
    endfunction

    // FRAMES moves while the stream runs, so it is held to the frames seen around the snapshot
    function void check_frames(int unsigned first, int unsigned last, string label);
      check(snap[CNT_FRAMES] >= first && snap[CNT_FRAMES] <= last,
            $sformatf("%s: FRAMES %0d outside %0d to %0d", label, snap[CNT_FRAMES], first, last));
    endfunction

    // Traffic blocks keep their events apart: rows of one kind are two rows
    // apart, and the two cameras' events of one row differ in polarity.

    // Left events at unique pixels behind a wall of right candidates
    function void push_wall(int camera, int x, int y, int ts, int copies, bit polarity, int gap = 0);
      for (int i = 0; i < copies; i++) begin
        push_event(camera, x, y, ts, polarity, 2'd0, gap);
      end
    endfunction

    // Template of three bins (1 candidate at dt 50, 2 at dt 200, 2 at dt 600)
    // whose winner and keep test differ between the sets used for the
    // configuration runs. Left events see right candidates to their left.
    function void push_template_cands(int event_camera, int x, int y, int ts, bit polarity = 1'b0,
                                      int gap = 0);
      int cand_camera;
      int sign;
      cand_camera = (event_camera == LEFT) ? RIGHT : LEFT;
      sign        = (event_camera == LEFT) ? -1 : 1;
      push_event(cand_camera, x + sign * 10, y, ts - 50, polarity, 2'd0, gap);
      push_event(cand_camera, x + sign * 30, y, ts - 200, polarity, 2'd0, gap);
      push_event(cand_camera, x + sign * 30, y, ts - 200, polarity, 2'd0, gap);
      push_event(cand_camera, x + sign * 50, y, ts - 600, polarity, 2'd0, gap);
      push_event(cand_camera, x + sign * 50, y, ts - 600, polarity, 2'd0, gap);
    endfunction

    // Observed outcome of an event from the pixels it can write: its own column
    // for a left event, the 64 columns to the right of it for a right event
    function int observed_code(planned_t e);
      bit [7:0] pixel;
      int       found;
      int       code;
      found = 0;
      code  = -1;
      for (int k = 0; k < BINS; k++) begin
        int x;
        x = (e.camera == LEFT) ? e.x : e.x + k;
        if (e.camera == LEFT && k > 0) break;
        if (x >= MAP_COLS) break;
        pixel = frame_pixel(e.y, x);
        if (pixel != STALE_PIXEL) begin
          found++;
          code = code_of(e.y, x, int'(pixel[5:0]));
          if (pixel[7:6] != 2'd0) code = -2;
        end
      end
      if (found > 1) begin
        return -2;
      end
      return code;
    endfunction

    // Walks observed outcomes through the configuration segments in order.
    // Optional segments may be skipped, and every event must fit one segment.
    function void classify(planned_t events [$], string label);
      int stage;
      int visits [$];
      int code;
      int next;
      bit placed;
      stage = 0;
      visits.delete();
      foreach (segments[i]) visits.push_back(0);
      foreach (events[i]) begin
        code   = observed_code(events[i]);
        placed = 1'b0;
        next   = stage;
        while (next < segments.size()) begin
          if (predicted_code(events[i], segments[next].c) == code) begin
            placed = 1'b1;
            break;
          end
          if (next > stage && !segments[next].optional) break;
          next++;
          if (next < segments.size() && next > stage + 1 && !segments[next - 1].optional) break;
        end
        if (!placed) begin
          fail($sformatf("%s: event %0d (row %0d col %0d) outcome %0d fits no set in order after %s", label, i,
                         events[i].y, events[i].x, code, segments[stage].name));
          continue;
        end
        stage = next;
        visits[stage]++;
        void'(model.image_event(events[i].y, to_event(events[i]), segments[stage].c));
      end
      foreach (segments[i]) begin
        if (!segments[i].optional && visits[i] == 0) begin
          fail($sformatf("%s: no event ran with set %s", label, segments[i].name));
        end
      end
      begin
        string text;
        text = "";
        foreach (segments[i]) text = {text, $sformatf(" %s %0d", segments[i].name, visits[i])};
        $display("%s: events per set:%s", label, text);
      end
    endfunction

    function void add_segment(config_t c, bit optional, string name);
      segment_t s;
      s.c        = c;
      s.optional = optional;
      s.name     = name;
      segments.push_back(s);
    endfunction

    // Events that may have been lost: each is present with its model outcome or absent
    function void infer_present(planned_t events [$], string label, output bit present [$], output int count);
      int code;
      int want;
      bit [7:0] pixel;
      count = 0;
      present.delete();
      foreach (events[i]) begin
        want  = predicted_code(events[i], model.cfg);
        code  = observed_code(events[i]);
        if (want < 0) begin
          fail($sformatf("plan: %s event %0d would not match", label, i));
          present.push_back(1'b0);
        end else if (code == want) begin
          present.push_back(1'b1);
          count++;
          void'(model.image_event(events[i].y, to_event(events[i]), model.cfg));
        end else if (code == -1) begin
          present.push_back(1'b0);
        end else begin
          pixel = frame_pixel(events[i].y, events[i].x);
          fail($sformatf("%s: event %0d row %0d col %0d has outcome %0d (pixel 0x%02h), expected %0d or none",
                         label, i, events[i].y, events[i].x, code, pixel, want));
          present.push_back(1'b0);
        end
      end
    endfunction

    function void at_offset(int camera, int offset, planned_t e);
      timed_word_t t;
      t.offset = offset;
      t.word   = event_word(e.x, e.y, e.ts % 1024, e.polarity, e.orientation);
      t.ts     = e.ts;
      step_words[camera].push_back(t);
    endfunction

    // One time-high word on each link every STEP_CYCLES link cycles, then the step's words
    function void flush_step(int time_high, bit first);
      timed_word_t sorted [$];
      int          previous;
      for (int camera = 0; camera < CAMERAS; camera++) begin
        sorted = step_words[camera];
        sorted.sort() with (item.offset);
        push_time(camera, time_high, first ? 0 : STEP_CYCLES - 1 - step_last[camera]);
        previous = 0;
        foreach (sorted[i]) begin
          if (sorted[i].offset <= previous || sorted[i].offset >= STEP_CYCLES) begin
            fail($sformatf("plan: two words at link cycle %0d of a step", sorted[i].offset));
          end
          if ((sorted[i].ts >> 10) % 64 != time_high) begin
            fail($sformatf("plan: timestamp %0d sent in time-high step %0d", sorted[i].ts, time_high));
          end
          push_word(camera, sorted[i].word, sorted[i].offset - previous - 1);
          previous = sorted[i].offset;
        end
        step_last[camera] = previous;
        step_words[camera].delete();
      end
    endfunction

    // Slots in partitions 1 and 2: 30 rows of four regions 80 columns wide
    function void next_pair_slot(output int y, output int region);
      int p;
      int r;
      p = 1 + pair_slot / 120;
      r = (pair_slot % 120) / 4;
      region = pair_slot % 4;
      y = image_row(p, 1 + 2 * r);
      pair_slot++;
      if (pair_slot > 240) fail("plan: out of pair slots");
    endfunction

    // Right candidate first with the later timestamp, left event later (pol 0)
    function void right_first(int cand_ts, int event_ts, int d, output planned_t cand,
                              output planned_t ev);
      int y;
      int region;
      next_pair_slot(y, region);
      cand = plan_event(RIGHT, 80 * region + 10, y, cand_ts, 1'b0);
      ev   = plan_event(LEFT, 80 * region + 10 + d, y, event_ts, 1'b0);
    endfunction

    // Left candidate first, right event later (pol 1)
    function void left_first(int cand_ts, int event_ts, int d, output planned_t cand,
                             output planned_t ev);
      int y;
      int region;
      next_pair_slot(y, region);
      cand = plan_event(LEFT, 80 * region + 70, y, cand_ts, 1'b1);
      ev   = plan_event(RIGHT, 80 * region + 70 - d, y, event_ts, 1'b1);
    endfunction

    function void expect_outcome(planned_t e, config_t c, int disparity, string label);
      decision_t d;
      d = model.peek_event(e.y, to_event(e), c);
      if (disparity < 0) begin
        check(!d.kept, {"plan: ", label, " would match"});
      end else begin
        check(d.kept && int'(d.best_bin) == disparity,
              $sformatf("plan: %s gives kept %0d disparity %0d, intended %0d", label, d.kept, d.best_bin,
                        disparity));
      end
    endfunction

    function void push_template(planned_t e, int gap = 0);
      push_template_cands(e.camera, e.x, e.y, e.ts, e.polarity, gap);
    endfunction

    function void push_single_cand(planned_t e, int gap = 0);
      push_event(RIGHT, e.x - 10, e.y, e.ts - 100, e.polarity, 2'd0, gap);
    endfunction

    // Words to partition 1 sent only well inside the reset, so each is counted
    function void push_during_reset(int camera, int gap, int count, int pass);
      for (int i = 0; i < count; i++) begin
        push_event(camera, 20 + 10 * i + pass, image_row(1, 51 + 2 * camera), 900, 1'b0, 2'd0, (i == 0) ? gap : 0, -1,
                   1'b0);
      end
    endfunction

    function planned_t next_v(int p, int ts);
      int r;
      int k;
      r = 1 + 4 * (v_slot[p] / V_COLUMNS);
      k = v_slot[p] % V_COLUMNS;
      v_slot[p]++;
      if (r > 57) fail("plan: out of V slots");
      return v_event(v_column(k), image_row(p, r), ts, 5 + (11 * v_slot[p]) % 50);
    endfunction

    function planned_t next_w(int p, int ts);
      int r;
      int x;
      r = 3 + 4 * (w_slot[p] / 63);
      x = 101 + w_slot[p] % 63;
      w_slot[p]++;
      if (r > 59) fail("plan: out of W slots");
      return plan_event(LEFT, x, image_row(p, r), ts);
    endfunction

    // Pixel at column 160 of row y takes a sequence of disparities from walls
    // of either polarity; a wall of three copies outweighs one of one copy.
    function void push_rule_wall(int y, int disparity, bit polarity, int copies);
      push_wall(RIGHT, 160 - disparity, y, 100, copies, polarity, 1);
    endfunction

    function void push_rule_event(int y, bit polarity, int disparity, string label);
      planned_t e;
      e = plan_event(LEFT, 160, y, 120, polarity);
      expect_outcome(e, model.cfg, disparity, label);
      push_planned(e, 2);
    endfunction


    // Local row of an image row in its owner partition
    function int local_row(int y);
      return y - OWNED_ROWS * (y / OWNED_ROWS) + 1;
    endfunction

    // Junk entries (all ones where a column, timestamp or orientation can
    // hold them) that turn the row's write pointer back to slot 0 after at
    // least one full turn, so that each later insert overwrites a used slot.
    // Called with the link queues empty, since it reads the model's pointer.
    function void push_junk(int camera, int y, int time_high);
      int count;
      count = ROW_DEPTH + (ROW_DEPTH - model.pointer[y / OWNED_ROWS][camera][local_row(y)]) % ROW_DEPTH;
      for (int i = 0; i < count; i++) begin
        push_event(camera, 319, y, 1024 * time_high + 1023, 1'b1, 2'd3, 1);
      end
    endfunction

    // Plan check: a candidate sits in the slot the test names
    function void expect_slot(int camera, int y, int slot, int x, bit polarity, string label);
      slot_t s;
      s = model.store[y / OWNED_ROWS][camera][local_row(y)][slot];
      check(s.valid && int'(s.col) == x && s.polarity == polarity,
            $sformatf("plan: %s is not in slot %0d of row %0d", label, slot, y));
    endfunction

    // Event of the other camera that sees a candidate at column x with disparity d
    function planned_t probe_at(int candidate_camera, int x, int d, int y, int ts, bit polarity);
      if (candidate_camera == RIGHT) begin
        return plan_event(LEFT, x + d, y, ts, polarity);
      end
      return plan_event(RIGHT, x - d, y, ts, polarity);
    endfunction

    // Spread layout: left events on rows 5 to 14 of a partition and right
    // events on rows 35 to 44, beside candidates 64 columns apart. The first
    // 315 left events of a row each write a pixel of their own, and each right
    // event writes its candidate's pixel one disparity above the event before.
    function planned_t spread_event(int camera, int p, int index, int ts);
      int y;
      int slot;
      if (camera == LEFT) begin
        y = OWNED_ROWS * p + 5 + index % 10;
      end else begin
        y = OWNED_ROWS * p + 35 + index % 10;
      end
      slot = spread_slot[y] % (5 * 63);
      spread_slot[y]++;
      if (camera == LEFT) begin
        return plan_event(LEFT, 64 * (slot / 63) + 1 + slot % 63, y, ts);
      end
      return plan_event(RIGHT, 64 * (slot / 63) + 62 - slot % 63, y, ts);
    endfunction

    function void push_spread_candidates(int p);
      for (int r = 0; r < 10; r++) begin
        for (int w = 0; w < 5; w++) begin
          push_event(RIGHT, 64 * w, OWNED_ROWS * p + 5 + r, 50, 1'b0, 2'd0, 1);
          push_event(LEFT, 64 * w + 63, OWNED_ROWS * p + 35 + r, 50, 1'b0, 2'd0, 1);
        end
      end
    endfunction

    // Event at a random column, time, polarity and orientation
    function planned_t random_event(int camera, int y);
      int x;
      int ts;
      int polarity;
      int orientation;
      x           = random_range(0, MAP_COLS - 1);
      ts          = random_range(0, 1023);
      polarity    = random_range(0, 1);
      orientation = random_range(0, 3);
      return plan_event(camera, x, y, ts, polarity[0], orientation[1:0]);
    endfunction

    function int random_row(int p, int first, int last);
      return OWNED_ROWS * p + random_range(first, last);
    endfunction

    // Random event on rows first to last of partition p, in map strip s
    function planned_t strip_event(int camera, int p, int s, int first, int last);
      planned_t e;
      e   = random_event(camera, random_row(p, first, last));
      e.x = 32 * s + random_range(0, 31);
      return e;
    endfunction

    // Counters of a pass against the events sent: every owner event accepted
    // in its partition, no FIFO drop and no map drop. Returns the events lost.
    function int check_shared_pass(string label, bit [31:0] earlier [COUNTERS], int sent [PARTITIONS]);
      int    accepted;
      int    evl_full;
      int    evr_full;
      int    total;
      int    lost;
      int    map_dropped;
      string evl_text;
      string evr_text;
      total    = 0;
      lost     = 0;
      evl_text = "";
      evr_text = "";
      for (int p = 0; p < PARTITIONS; p++) begin
        accepted = int'(snap[pc(p, CNT_ACCEPTED)] - earlier[pc(p, CNT_ACCEPTED)]);
        evl_full = int'(snap[pc(p, CNT_EVL_FULL)] - earlier[pc(p, CNT_EVL_FULL)]);
        evr_full = int'(snap[pc(p, CNT_EVR_FULL)] - earlier[pc(p, CNT_EVR_FULL)]);
        total += sent[p];
        lost  += sent[p] - accepted;
        evl_text = {evl_text, $sformatf(" %0d", evl_full)};
        evr_text = {evr_text, $sformatf(" %0d", evr_full)};
        if (accepted != sent[p] || evl_full != 0 || evr_full != 0) begin
          fail($sformatf("%s: partition %0d accepted %0d of %0d events, EVL_FULL +%0d, EVR_FULL +%0d", label, p,
                         accepted, sent[p], evl_full, evr_full));
        end
      end
      map_dropped = int'(snap[CNT_MAP_DROPPED] - earlier[CNT_MAP_DROPPED]);
      $display("%s: %0d of %0d events accepted, EVL_FULL rise by partition%s, EVR_FULL%s, MAP_DROPPED +%0d", label,
               total - lost, total, evl_text, evr_text, map_dropped);
      check(map_dropped == 0, $sformatf("%s: MAP_DROPPED rose by %0d", label, map_dropped));
      return lost;
    endfunction
  endclass

endpackage

module sde_tb;

  import sde_model_pkg::*;
  import sde_tb_pkg::*;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk_core;
  logic         clk_evl;
  logic         clk_evr;
  logic         clk_fab;
  logic         scan_clk;
  logic         rst_core_n;
  logic         rst_evl_n;
  logic         rst_evr_n;
  logic         rst_fab_n;
  logic         evl_valid;
  logic [31:0]  evl_data;
  logic         evr_valid;
  logic [31:0]  evr_data;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         map_valid;
  logic         map_ready;
  logic [127:0] map_data;
  logic         map_last;
  logic         scan_en;
  logic         test_mode;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  sde_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_evl       (clk_evl),
    .rst_evl_n     (rst_evl_n),
    .clk_evr       (clk_evr),
    .rst_evr_n     (rst_evr_n),
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .evl_valid     (evl_valid),
    .evl_data      (evl_data),
    .evr_valid     (evr_valid),
    .evr_data      (evr_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .map_valid     (map_valid),
    .map_ready     (map_ready),
    .map_data      (map_data),
    .map_last      (map_last),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  sde_model    model;
  sde_bench    bench;
  string       test_name;
  bit          start_runs;
  real         period_ns;
  realtime     core_high;
  realtime     core_low;
  realtime     link_high [CAMERAS];
  realtime     link_low [CAMERAS];
  realtime     link_stretch [CAMERAS];
  longint      start_core_fs;
  longint      start_link_fs;
  bit          clocks_on;
  bit          finished;

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      bench.print_figures();
      if (bench.errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors in %s", bench.errors, test_name);
      end
      $finish;
    end
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Link and core clocks start at unrelated phases and drift against each other
  initial begin
    clk_core = 1'b0;
    wait (clocks_on);
    #0.05;
    forever begin
      clk_core = 1'b1;
      #(core_high);
      clk_core = 1'b0;
      #(core_low);
    end
  end

  initial begin
    clk_evl = 1'b0;
    wait (clocks_on);
    #0.414;
    forever begin
      clk_evl = 1'b1;
      #(link_high[LEFT]);
      clk_evl = 1'b0;
      #(link_low[LEFT] + link_stretch[LEFT]);
      link_stretch[LEFT] = 0.0;
    end
  end

  initial begin
    clk_evr = 1'b0;
    wait (clocks_on);
    #1.953;
    forever begin
      clk_evr = 1'b1;
      #(link_high[RIGHT]);
      clk_evr = 1'b0;
      #(link_low[RIGHT] + link_stretch[RIGHT]);
      link_stretch[RIGHT] = 0.0;
    end
  end

  initial begin
    clk_fab = 1'b0;
    wait (clocks_on);
    #0.892;
    forever begin
      clk_fab = 1'b1;
      #1.25;
      clk_fab = 1'b0;
      #1.25;
    end
  end

  realtime core_rise;

  always @(posedge clk_core) begin
    core_rise = $realtime;
  end

  function automatic longint femtoseconds(realtime t);
    return longint'(t * 1.0e6);
  endfunction

  // High phase rounded down, so that the period stays whole femtoseconds
  function automatic void set_core_period(longint period_fs);
    core_high = (period_fs / 2) / 1.0e6;
    core_low  = (period_fs - period_fs / 2) / 1.0e6;
  endfunction

  function automatic void set_link_period(int camera, longint period_fs);
    link_high[camera] = (period_fs / 2) / 1.0e6;
    link_low[camera]  = (period_fs - period_fs / 2) / 1.0e6;
  endfunction

  function automatic longint fs_modulo(longint value, longint period);
    return ((value % period) + period) % period;
  endfunction

  // Stretches one low phase of each link clock, so that clk_evl next rises
  // left_offset_fs after a rising edge of clk_core and clk_evr right_delay_fs
  // (modulo its period) after clk_evl. No edge comes early, so no clock runs
  // faster than its period.
  task automatic align_links(longint left_offset_fs, longint right_delay_fs);
    longint core_fs;
    longint period_fs;
    longint next_fs;
    longint left_rise_fs;
    longint stretch_fs;
    core_fs = femtoseconds(core_high + core_low);

    @(posedge clk_evl);
    period_fs    = femtoseconds(link_high[LEFT] + link_low[LEFT]);
    next_fs      = femtoseconds($realtime) + period_fs;
    stretch_fs   = fs_modulo(left_offset_fs - (next_fs - femtoseconds(core_rise)), core_fs);
    left_rise_fs = next_fs + stretch_fs;
    link_stretch[LEFT] = stretch_fs / 1.0e6;

    @(posedge clk_evr);
    period_fs  = femtoseconds(link_high[RIGHT] + link_low[RIGHT]);
    next_fs    = femtoseconds($realtime) + period_fs;
    stretch_fs = fs_modulo(left_rise_fs + right_delay_fs - next_fs, period_fs);
    link_stretch[RIGHT] = stretch_fs / 1.0e6;

    // Words queued after this go out after both stretched edges
    repeat (3) @(posedge clk_evl);
  endtask

  initial begin
    scan_clk  = 1'b0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;
  end

  // scan_clk at 100 MHz, started and stopped low
  bit scan_clock_on;
  bit scan_idle;

  initial begin
    scan_clock_on = 1'b0;
    scan_idle     = 1'b1;
    forever begin
      wait (scan_clock_on);
      scan_idle = 1'b0;
      scan_clk  = 1'b1;
      #5.0;
      scan_clk = 1'b0;
      #5.0;
      scan_idle = !scan_clock_on;
    end
  end

  task automatic scan_start();
    scan_clock_on = 1'b1;
  endtask

  task automatic scan_stop();
    scan_clock_on = 1'b0;
    wait (scan_idle);
  endtask

  task automatic scan_cycles(int n);
    repeat (n) @(posedge scan_clk);
  endtask

  // In test mode the design runs on scan_clk, so the bus, link and stream
  // drivers follow it there
  bit   on_scan;
  logic bus_clk;
  logic stream_clk;
  logic left_link_clk;
  logic right_link_clk;

  assign bus_clk        = on_scan ? scan_clk : clk_fab;
  assign stream_clk     = on_scan ? scan_clk : clk_core;
  assign left_link_clk  = on_scan ? scan_clk : clk_evl;
  assign right_link_clk = on_scan ? scan_clk : clk_evr;

  task automatic core_cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic fab_cycles(int n);
    repeat (n) @(negedge bus_clk);
  endtask

  // ==========================================================================
  // Event links
  // ==========================================================================

  always @(negedge left_link_clk) begin
    logic        valid;
    logic [31:0] data;
    if (bench != null && model != null) begin
      bench.link_step(LEFT, valid, data);
      evl_valid = valid;
      evl_data  = data;
    end
  end

  always @(negedge right_link_clk) begin
    logic        valid;
    logic [31:0] data;
    if (bench != null && model != null) begin
      bench.link_step(RIGHT, valid, data);
      evr_valid = valid;
      evr_data  = data;
    end
  end

  task automatic wait_links_idle();
    while (bench.link_queue[LEFT].size() != 0 || bench.link_queue[RIGHT].size() != 0) begin
      @(posedge clk_core);
    end
  endtask

  // Long enough for a full FIFO backlog, the pipeline and the map write
  task automatic settle(int cycles = 400);
    wait_links_idle();
    core_cycles(cycles);
  endtask

  // Link cycles to wait after a rising reset so that a word is sampled 2 link cycles later
  function automatic int first_word_gap(int camera);
    logic level;
    level = (camera == LEFT) ? clk_evl : clk_evr;
    return level ? 2 : 1;
  endfunction

  // ==========================================================================
  // Planned events
  // ==========================================================================

  // ==========================================================================
  // Map stream
  // ==========================================================================

  int           beat_index;
  int unsigned  frames_since_reset;
  int           ready_mode;
  bit [31:0]    ready_state;
  bit           stream_hold_check;
  bit           stream_forbidden;
  bit           held_valid;
  logic [127:0] held_data;
  logic         held_last;
  bit           stream_frozen;
  logic         frozen_valid;
  logic [127:0] frozen_data;
  logic         frozen_last;

  // With no clock on the core (test mode and scan_clk at rest), no beat is
  // taken and the port holds, whatever map_ready does
  always @(negedge clk_core) begin
    if (bench != null && model != null && stream_frozen) begin
      if (map_valid !== frozen_valid || map_data !== frozen_data || map_last !== frozen_last) begin
        bench.fail("the map stream moved in test mode with scan_clk at rest");
      end
      map_ready = (ready_mode == READY_ON);
    end
  end

  always @(negedge stream_clk) begin
    bit ready;
    if (bench != null && model != null && !stream_frozen) begin
      if (stream_forbidden && map_valid === 1'b1) begin
        bench.fail("map_valid is 1 before cfg_run can be 1");
      end
      if (held_valid && stream_hold_check) begin
        if (map_valid !== 1'b1) begin
          bench.fail("map_valid withdrawn before its beat was taken");
        end else if (map_data !== held_data || map_last !== held_last) begin
          bench.fail("map_data or map_last changed while map_ready was 0");
        end
      end
      ready_state ^= ready_state << 13;
      ready_state ^= ready_state >> 17;
      ready_state ^= ready_state << 5;
      case (ready_mode)
        READY_ON:     ready = 1'b1;
        READY_TOGGLE: ready = ready_state[7];
        default:      ready = 1'b0;
      endcase
      map_ready  = ready;
      held_valid = (map_valid === 1'b1) && !ready;
      held_data  = map_data;
      held_last  = map_last;
      if (map_valid === 1'b1 && ready) begin
        bench.store_beat(beat_index, map_data);
        if (map_last === 1'b1) begin
          if (beat_index != FRAME_BEATS - 1) begin
            bench.fail($sformatf("map_last on beat %0d of a frame", beat_index));
          end else begin
            bench.frame_done();
            frames_since_reset++;
          end
          beat_index = 0;
        end else if (beat_index == FRAME_BEATS - 1) begin
          bench.fail("no map_last on the last beat of a frame");
          beat_index = 0;
        end else begin
          beat_index++;
        end
      end
    end
  end

  // Cut the frame in progress at a core reset
  function automatic void stream_restart();
    beat_index         = 0;
    frames_since_reset = 0;
    held_valid         = 1'b0;
  endfunction

  task automatic wait_frames(int unsigned count, string label);
    realtime limit;
    limit = $realtime + 60000.0;
    while (frames_since_reset < count) begin
      @(posedge clk_core);
      if ($realtime > limit) begin
        bench.fail($sformatf("%s: no complete frame from the map stream", label));
        return;
      end
    end
  endtask

  // A frame that starts after this call: the one in progress is not used
  task automatic capture_frame(string label);
    int unsigned start;
    start = frames_since_reset;
    wait_frames(start + 2, label);
  endtask

  // ==========================================================================
  // AHB-Lite manager
  // ==========================================================================

  typedef struct {
    bit        write;
    bit        select;
    bit [11:0] address;
    bit [2:0]  size;
    bit [31:0] wdata;
    bit [31:0] rdata;
    int        idle;
  } ahb_op_t;

  ahb_op_t ahb_ops [$];
  bit      ahb_release_first;
  bit      fab_was_released;

  function automatic void ahb_idle_bus();
    ahb_hsel   = 1'b0;
    ahb_haddr  = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
  endfunction

  function automatic void op_write(bit [11:0] address, bit [31:0] data, bit [2:0] size = 3'd2, int idle = 0,
                                   bit select = 1'b1);
    ahb_op_t op;
    op.write   = 1'b1;
    op.select  = select;
    op.address = address;
    op.size    = size;
    op.wdata   = data;
    op.rdata   = '0;
    op.idle    = idle;
    ahb_ops.push_back(op);
  endfunction

  function automatic void op_read(bit [11:0] address, bit [2:0] size = 3'd2, int idle = 0);
    ahb_op_t op;
    op.write   = 1'b0;
    op.select  = 1'b1;
    op.address = address;
    op.size    = size;
    op.wdata   = '0;
    op.rdata   = '0;
    op.idle    = idle;
    ahb_ops.push_back(op);
  endfunction

  // Runs ahb_ops pipelined: address phase of one op with the data phase of the one before
  task automatic ahb_run();
    int issued;
    int data_op;
    int total;
    issued  = 0;
    data_op = -1;
    total   = ahb_ops.size();
    while (issued < total || data_op >= 0) begin
      @(negedge bus_clk);
      if (ahb_release_first) begin
        rst_fab_n         = 1'b1;
        ahb_release_first = 1'b0;
      end
      if (data_op >= 0) begin
        if (ahb_ops[data_op].select) begin
          if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
            bench.fail($sformatf("AHB data phase at 0x%03h: hreadyout %b hresp %b", ahb_ops[data_op].address,
                           ahb_hreadyout, ahb_hresp));
          end
          if (!ahb_ops[data_op].write) begin
            ahb_ops[data_op].rdata = ahb_hrdata;
          end
        end
        ahb_hwdata = ahb_ops[data_op].write ? ahb_ops[data_op].wdata : bench.idle_word[LEFT];
        data_op    = -1;
      end else begin
        ahb_hwdata = bench.idle_word[RIGHT];
      end
      if (issued < total && ahb_ops[issued].idle == 0) begin
        ahb_hsel   = ahb_ops[issued].select;
        ahb_haddr  = ahb_ops[issued].address;
        ahb_htrans = 2'b10;
        ahb_hwrite = ahb_ops[issued].write;
        ahb_hsize  = ahb_ops[issued].size;
        data_op    = issued;
        issued++;
      end else begin
        if (issued < total) ahb_ops[issued].idle--;
        ahb_idle_bus();
      end
    end
  endtask

  task automatic ahb_write(bit [11:0] address, bit [31:0] data, bit [2:0] size = 3'd2);
    ahb_ops.delete();
    op_write(address, data, size);
    ahb_run();
  endtask

  task automatic ahb_read(bit [11:0] address, output bit [31:0] data);
    ahb_ops.delete();
    op_read(address);
    ahb_run();
    data = ahb_ops[0].rdata;
  endtask

  task automatic ahb_expect(bit [11:0] address, bit [31:0] expected, string label);
    bit [31:0] data;
    ahb_read(address, data);
    bench.check(data == expected, $sformatf("%s: read 0x%03h gives 0x%08h, expected 0x%08h", label, address, data,
                                      expected));
  endtask

  // Every data phase outside reset is OKAY with no wait state
  always @(posedge bus_clk) begin
    fab_was_released <= rst_fab_n;
  end

  always @(negedge bus_clk) begin
    if (bench != null && model != null && fab_was_released && rst_fab_n) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        bench.fail($sformatf("ahb_hreadyout %b ahb_hresp %b outside reset", ahb_hreadyout, ahb_hresp));
      end
    end
  end

  // ==========================================================================
  // Status, configuration and snapshots
  // ==========================================================================

  bit [31:0] status_value;

  task automatic read_status();
    ahb_read(REG_STATUS, status_value);
  endtask

  task automatic wait_status_clear(int bit_index, string label, int limit_cycles = 4000);
    read_status();
    for (int i = 0; i < limit_cycles && status_value[bit_index]; i++) begin
      read_status();
    end
    bench.check(!status_value[bit_index], $sformatf("%s: STATUS bit %0d stays 1", label, bit_index));
  endtask

  task automatic write_config(config_t c);
    ahb_ops.delete();
    op_write(REG_MATCH_CFG, match_cfg_word(c));
    op_write(REG_MIN_SCORE, min_score_word(c));
    ahb_run();
  endtask

  // COMMIT, then CFG_BUSY must rise and stay for the hold; returns STATUS.SET afterwards
  task automatic commit_config(string label, output bit set_after);
    realtime start;
    ahb_ops.delete();
    op_write(REG_COMMIT, 32'h1);
    op_read(REG_STATUS, 3'd2, 2);
    ahb_run();
    start = $realtime;
    bench.check(ahb_ops[1].rdata[STATUS_CFG_BUSY], $sformatf("%s: CFG_BUSY not set after COMMIT", label));
    wait_status_clear(STATUS_CFG_BUSY, label);
    bench.check($realtime - start >= 20.0 * (core_high + core_low),
          $sformatf("%s: CFG_BUSY cleared %0.1f ns after COMMIT, within CONFIG_HOLD", label,
                    $realtime - start));
    set_after = status_value[STATUS_SET];
  endtask

  task automatic apply_config(config_t c, string label);
    bit set_before;
    bit set_after;
    read_status();
    set_before = status_value[STATUS_SET];
    write_config(c);
    commit_config(label, set_after);
    bench.check(set_after != set_before, $sformatf("%s: STATUS.SET did not change", label));
    model.cfg = c;
  endtask

  task automatic take_snapshot(string label);
    ahb_ops.delete();
    op_write(REG_SNAP, 32'h1);
    op_read(REG_STATUS, 3'd2, 2);
    ahb_run();
    bench.check(ahb_ops[1].rdata[STATUS_SNAP_BUSY], $sformatf("%s: SNAP_BUSY not set after SNAP", label));
    wait_status_clear(STATUS_SNAP_BUSY, label);
    read_counters();
  endtask

  task automatic read_counters();
    ahb_ops.delete();
    for (int i = 0; i < COUNTERS; i++) begin
      op_read(counter_address(i));
    end
    ahb_run();
    for (int i = 0; i < COUNTERS; i++) begin
      bench.snap[i] = ahb_ops[i].rdata;
    end
  endtask

  task automatic snapshot_and_check(string label);
    int unsigned frames;
    frames = frames_since_reset;
    take_snapshot(label);
    bench.check_model_counters(label);
    bench.check_frames(frames, frames_since_reset, label);
  endtask

  // ==========================================================================
  // Resets and start-up
  // ==========================================================================

  realtime core_release_time;

  // Reset values of every register, read in the first cycles after rst_fab_n rises
  task automatic check_reset_registers(string label, bit release_now, bit snapshots_cleared = 1'b1);
    ahb_ops.delete();
    op_read(REG_ID);
    op_read(REG_CTRL);
    op_read(REG_MATCH_CFG);
    op_read(REG_MIN_SCORE);
    op_read(REG_COMMIT);
    op_read(REG_SNAP);
    op_read(REG_STATUS);
    for (int i = 0; i < COUNTERS; i++) begin
      op_read(counter_address(i));
    end
    ahb_release_first = release_now;
    ahb_run();
    bench.check(ahb_ops[0].rdata == ID_VALUE, $sformatf("%s: ID 0x%08h", label, ahb_ops[0].rdata));
    bench.check(ahb_ops[1].rdata == CTRL_RESET, $sformatf("%s: CTRL reset value 0x%08h", label, ahb_ops[1].rdata));
    bench.check(ahb_ops[2].rdata == MATCH_CFG_RESET, $sformatf("%s: MATCH_CFG reset value 0x%08h", label,
                                                         ahb_ops[2].rdata));
    bench.check(ahb_ops[3].rdata == MIN_SCORE_RESET, $sformatf("%s: MIN_SCORE reset value 0x%08h", label,
                                                         ahb_ops[3].rdata));
    bench.check(ahb_ops[4].rdata == 0, $sformatf("%s: COMMIT reads 0x%08h", label, ahb_ops[4].rdata));
    bench.check(ahb_ops[5].rdata == 0, $sformatf("%s: SNAP reads 0x%08h", label, ahb_ops[5].rdata));
    bench.check(ahb_ops[6].rdata[31:4] == 0 && !ahb_ops[6].rdata[STATUS_SNAP_BUSY],
          $sformatf("%s: STATUS after reset 0x%08h", label, ahb_ops[6].rdata));
    for (int i = 0; i < COUNTERS && snapshots_cleared; i++) begin
      bench.check(ahb_ops[7 + i].rdata == 0, $sformatf("%s: snapshot 0x%03h is 0x%08h after reset", label,
                                                 counter_address(i), ahb_ops[7 + i].rdata));
    end
  endtask

  // RUN must rise only after the map sweep
  task automatic wait_run(string label);
    realtime limit;
    limit = $realtime + 20000.0;
    read_status();
    while (!status_value[STATUS_RUN] && $realtime < limit) begin
      read_status();
    end
    bench.check(status_value[STATUS_RUN], {label, ": STATUS.RUN never rises"});
    bench.check($realtime - core_release_time >= 256.0 * (core_high + core_low),
          $sformatf("%s: RUN seen %0.1f ns after the core release, before the map sweep", label,
                    $realtime - core_release_time));
  endtask

  task automatic forbid_stream(int cycles);
    stream_forbidden = 1'b1;
    repeat (cycles) @(posedge stream_clk);
    stream_forbidden = 1'b0;
  endtask

  function automatic void new_model();
    model       = new();
    bench.model = model;
  endfunction

  // Core side of a release: model, stream monitor and the sweep window
  function automatic void core_released();
    core_release_time = $realtime;
    stream_restart();
    model.reset_core();
  endfunction

  task automatic start_up(config_t c, bit [31:0] ctrl_value = CTRL_RUN);
    stream_hold_check = 1'b0;
    held_valid = 1'b0;
    rst_core_n = 1'b0;
    rst_evl_n  = 1'b0;
    rst_evr_n  = 1'b0;
    rst_fab_n  = 1'b0;
    evl_valid  = 1'b0;
    evr_valid  = 1'b0;
    evl_data   = '0;
    evr_data   = '0;
    ahb_hready = 1'b1;
    ahb_hwdata = '0;
    ahb_idle_bus();
    ready_mode = READY_STALL;
    map_ready  = 1'b0;
    new_model();
    model.cfg  = c;
    #60;

    // Registers first, so that the reload after the core release loads them
    fab_cycles(1);
    check_reset_registers("start-up", 1'b1);
    ahb_ops.delete();
    op_write(REG_CTRL, ctrl_value);
    op_write(REG_MATCH_CFG, match_cfg_word(c));
    op_write(REG_MIN_SCORE, min_score_word(c));
    ahb_run();

    @(posedge clk_evl);
    #0.7;
    $asserton;
    rst_core_n = 1'b1;
    core_released();
    rst_evl_n = 1'b1;
    #0.9;
    rst_evr_n = 1'b1;
    fork
      forbid_stream(256);
    join_none
    wait_run("start-up");
    wait_status_clear(STATUS_CFG_BUSY, "start-up");
    stream_hold_check = 1'b1;
    ready_mode = READY_ON;
    bench.push_time(LEFT, 0);
    bench.push_time(RIGHT, 0);
    settle(40);
  endtask

  // ==========================================================================
  // Shared layouts
  // ==========================================================================

  task automatic note(string text);
    $display("%0.1f ns: %s", $realtime, text);
  endtask

  // Stream stop at the end of the frame in progress
  task automatic wait_mid_frame();
    while (beat_index < 400 || beat_index > 4000) begin
      @(posedge clk_core);
    end
  endtask

  task automatic check_stream_stopped(string label);
    int unsigned frames;
    frames = frames_since_reset;
    for (int i = 0; i < 1500; i++) begin
      @(negedge clk_core);
      if (map_valid === 1'b1) begin
        bench.fail($sformatf("%s: map_valid after the stream was stopped", label));
        break;
      end
    end
    bench.check(frames_since_reset == frames && beat_index == 0, {label, ": beats after the stop"});
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  localparam int BACKLOG_WORDS = 48;

  // Snapshot of the burst. Words driven 40 ns before the SNAP write have
  // passed the decoder and steering by the time the core copies its counters.
  task automatic rate_snapshot(string label, output realtime snap_time);
    #40;
    ahb_ops.delete();
    op_write(REG_SNAP, 32'h1);
    ahb_run();
    snap_time = $realtime;
    wait_status_clear(STATUS_SNAP_BUSY, label);
    read_counters();
  endtask

  task automatic burst_snapshot(int unsigned burst_start, output int unsigned arrived, output realtime snap_time);
    arrived = bench.words_sent[LEFT] + bench.words_sent[RIGHT] - burst_start;
    rate_snapshot("workload rate snapshot", snap_time);
  endtask

  task automatic run_workload();
    config_t     c;
    int          n;
    int          burst_events;
    int          present;
    int unsigned accepted_before;
    int unsigned full_before;
    int unsigned accepted_delta;
    int unsigned busy_delta;
    int unsigned left_start;
    int unsigned burst_start;
    int unsigned busy_first;
    int unsigned accepted_first;
    int unsigned first_arrived;
    int unsigned second_arrived;
    realtime     first_snap_time;
    realtime     second_snap_time;
    real         window_cycles;
    real         cycles_per_event;
    c = default_config();
    start_up(c);

    // Walls for the burst rows of partition 1 and the warm-up rows of partition 0,
    // left candidates for right events in partition 2
    for (int b = 0; b < 24; b++) bench.push_wall(RIGHT, 2, image_row(1, 3 + 2 * b), 40, 2, 1'b0, 1);
    for (int b = 0; b < 6; b++) bench.push_wall(RIGHT, 200, image_row(0, 3 + 2 * b), 60, 2, 1'b0, 1);
    n = 0;
    for (int r = 1; r < OWNED_ROWS; r += 2) begin
      for (int k = 0; k < V_COLUMNS; k++) begin
        bench.push_event(LEFT, v_column(k), image_row(2, r), 100 + 5 * n, 1'b1, 2'd0, 1);
        n++;
      end
    end
    bench.check_order_free("workload candidates");
    settle(300);

    // Both cameras, matches flowing in partitions 0 and 2
    n = 0;
    for (int b = 0; b < 6; b++) begin
      for (int x = 201; x <= 225; x++) begin
        bench.push_event(LEFT, x, image_row(0, 3 + 2 * b), 200 + n, 1'b0);
        n++;
      end
    end
    n = 0;
    for (int r = 1; r < OWNED_ROWS; r += 2) begin
      for (int k = 0; k < V_COLUMNS; k++) begin
        bench.push_planned(v_event(v_column(k), image_row(2, r), 100 + 5 * n + n % 50, 5 + (7 * n) % 56));
        n++;
      end
    end
    bench.check_order_free("workload warm-up");
    settle(400);
    take_snapshot("workload before the burst");
    bench.check_model_counters("workload before the burst");
    accepted_before = bench.snap[pc(1, CNT_ACCEPTED)];
    full_before     = bench.snap[pc(1, CNT_EVL_FULL)];

    // Full-rate burst from the left sensor into partition 1. For its first
    // BACKLOG_WORDS link cycles the right sensor also sends at full rate into
    // rows 53 to 57 of the same partition, where no candidate waits, so that
    // both FIFOs back up. The partition's own rate is then taken between two
    // snapshots while entries are still waiting.
    left_start  = bench.words_sent[LEFT];
    burst_start = bench.words_sent[LEFT] + bench.words_sent[RIGHT];
    burst_events = 0;
    for (int b = 0; b < 24; b++) begin
      for (int x = 3; x <= 65; x++) begin
        bench.push_event(LEFT, x, image_row(1, 3 + 2 * b), 300 + burst_events * 700 / 1512, 1'b0);
        burst_events++;
      end
    end
    for (int i = 0; i < BACKLOG_WORDS; i++) begin
      bench.push_event(RIGHT, 10 + 19 * (i % 16), image_row(1, 53 + 2 * (i / 16)), 300 + i, 1'b1);
    end
    note($sformatf("burst of %0d left and %0d right events into partition 1", burst_events, BACKLOG_WORDS));
    bench.check_order_free("workload burst");

    // Rate window while the FIFOs hold a backlog
    while (bench.words_sent[LEFT] < left_start + 32) @(posedge clk_core);
    burst_snapshot(burst_start, first_arrived, first_snap_time);
    busy_first     = bench.snap[pc(1, CNT_BUSY)];
    accepted_first = bench.snap[pc(1, CNT_ACCEPTED)];
    while (bench.words_sent[LEFT] < left_start + 110) @(posedge clk_core);
    burst_snapshot(burst_start, second_arrived, second_snap_time);
    busy_delta     = bench.snap[pc(1, CNT_BUSY)] - busy_first;
    accepted_delta = bench.snap[pc(1, CNT_ACCEPTED)] - accepted_first;
    window_cycles  = (second_snap_time - first_snap_time) / (core_high + core_low);
    cycles_per_event = (accepted_delta == 0) ? 0.0 : real'(busy_delta) / real'(accepted_delta);
    bench.cycles_figure("workload", cycles_per_event);
    note($sformatf("workload: %0d waiting cycles for %0d accepted events in a window of %0.1f cycles", busy_delta,
                   accepted_delta, window_cycles));
    bench.check(int'(first_arrived) - int'(accepted_first - accepted_before) >= 4 &&
                int'(second_arrived) - int'(bench.snap[pc(1, CNT_ACCEPTED)] - accepted_before) >= 4,
                $sformatf("workload: the FIFOs ran dry in the rate window (%0d and %0d arrived, %0d and %0d accepted)",
                          first_arrived, second_arrived, accepted_first - accepted_before,
                          bench.snap[pc(1, CNT_ACCEPTED)] - accepted_before));
    bench.check(real'(busy_delta) >= window_cycles - 4.0,
                $sformatf("workload: stat_busy was 1 for %0d of %0.1f cycles with entries waiting", busy_delta,
                          window_cycles));
    bench.check(cycles_per_event <= 4.0, $sformatf("workload: %0.3f core cycles per event", cycles_per_event));
    bench.check(cycles_per_event >= 3.0, $sformatf("workload: %0.3f core cycles per event, below SLOT_CYCLES",
                                                   cycles_per_event));

    // Whole burst
    settle(400);
    take_snapshot("workload after the burst");
    accepted_delta = bench.snap[pc(1, CNT_ACCEPTED)] - accepted_before;
    bench.check(accepted_delta == burst_events + BACKLOG_WORDS,
                $sformatf("workload: ACCEPTED rose by %0d for %0d burst events", accepted_delta,
                          burst_events + BACKLOG_WORDS));
    bench.check(bench.snap[pc(1, CNT_EVL_FULL)] == full_before && bench.snap[pc(1, CNT_EVR_FULL)] == 0,
                "workload: burst events dropped at a full FIFO");
    bench.check_model_counters("workload after the burst");
    $display("FIGURE map_dropped_matches %0d", bench.snap[CNT_MAP_DROPPED]);

    // Map and the testbench's own count of burst events
    capture_frame("workload");
    present = 0;
    n = 0;
    for (int b = 0; b < 24; b++) begin
      for (int x = 3; x <= 65; x++) begin
        if (bench.frame_pixel(image_row(1, 3 + 2 * b), x) == {2'b00, 6'(x - 2)}) present++;
        n++;
      end
    end
    bench.lost_figure("workload", burst_events - present);
    bench.check(present == burst_events, $sformatf("workload: %0d of %0d left burst events in the map", present,
                                                   burst_events));
    void'(bench.compare_frame("workload"));
  endtask

  // ==========================================================================
  // Run: border
  // ==========================================================================

  task automatic run_border();
    config_t c;
    int      borders [3];
    planned_t crossing [$];
    bit [7:0] pixel;
    int      p;
    c = make_config(6, 64, 8'h18);
    start_up(c);
    borders = '{60, 120, 180};

    // Words that the decoders drop, and a time-high word with reserved bits set
    for (int camera = 0; camera < CAMERAS; camera++) begin
      bench.push_word(camera, 32'h8000_0000, 1);
      bench.push_word(camera, 32'hC123_4567, 1);
      bench.push_word(camera, event_word(320, 10, 5, 1'b0, 2'd0), 1);
      bench.push_word(camera, event_word(10, 240, 5, 1'b0, 2'd0), 1);
      bench.push_word(camera, event_word(511, 255, 5, 1'b1, 2'd3), 1);
      bench.push_word(camera, 32'h7FFF_FFC0, 1);
    end
    settle(60);

    // Right events on both sides of each border and on the image edges
    foreach (borders[i]) begin
      bench.push_event(RIGHT, 100, borders[i] - 1, 100, 1'b0, 2'd0, 2);
      bench.push_event(RIGHT, 200, borders[i], 100, 1'b0, 2'd0, 2);
      bench.push_event(RIGHT, 130, borders[i], 100, 1'b0, 2'd0, 2);
    end
    bench.push_event(RIGHT, 100, 0, 100, 1'b0, 2'd0, 2);
    bench.push_event(RIGHT, 100, 239, 100, 1'b0, 2'd0, 2);

    // Twenty events in one row: round-robin replacement keeps the last sixteen
    for (int i = 0; i < 4; i++) bench.push_event(RIGHT, 100, 20, 100, 1'b0, 2'd0, 2);
    for (int i = 0; i < 16; i++) bench.push_event(RIGHT, 110, 20, 100, 1'b0, 2'd1, 2);
    settle(200);

    // Left events that need the border copies, and ones that must not see them
    foreach (borders[i]) begin
      bench.push_event(LEFT, 110, borders[i], 120, 1'b0, 2'd0, 2);
      bench.push_event(LEFT, 215, borders[i] - 1, 120, 1'b0, 2'd0, 2);
      bench.push_event(LEFT, 110, borders[i] + 1, 120, 1'b0, 2'd0, 2);
      bench.push_event(LEFT, 215, borders[i] - 2, 120, 1'b0, 2'd0, 2);
      bench.push_event(LEFT, 140, borders[i], 120, 1'b0, 2'd0, 2);
    end
    bench.push_event(LEFT, 110, 0, 120, 1'b0, 2'd0, 2);
    bench.push_event(LEFT, 110, 239, 120, 1'b0, 2'd0, 2);
    bench.expect_outcome(plan_event(LEFT, 125, 20, 120), c, 15, "left event after twenty right inserts");
    bench.push_event(LEFT, 125, 20, 120, 1'b0, 2'd0, 2);
    for (int i = 0; i < 4; i++) bench.push_event(LEFT, 130, 24, 100, 1'b0, 2'd0, 2);
    for (int i = 0; i < 16; i++) bench.push_event(LEFT, 120, 24, 100, 1'b0, 2'd1, 2);
    settle(200);

    // Right events that find the left border copies
    bench.expect_outcome(plan_event(RIGHT, 105, 24, 120), c, 15, "right event after twenty left inserts");
    bench.push_event(RIGHT, 105, 24, 120, 1'b0, 2'd0, 2);
    foreach (borders[i]) begin
      bench.push_event(RIGHT, 50, borders[i] - 1, 140, 1'b0, 2'd0, 2);
      bench.push_event(RIGHT, 180, borders[i], 140, 1'b0, 2'd0, 2);
    end
    settle(200);

    // Crossing pairs sent together: each partition may or may not see the other's copy
    foreach (borders[i]) begin
      crossing.push_back(plan_event(LEFT, 310, borders[i] - 1, 300));
      crossing.push_back(plan_event(RIGHT, 300, borders[i], 300));
      bench.push_planned(crossing[2 * i], 20, -1, 1'b0);
      bench.push_planned(crossing[2 * i + 1], 20, -1, 1'b0);
    end
    settle(300);

    capture_frame("border");
    foreach (borders[i]) begin
      for (int k = 0; k < 2; k++) begin
        pixel = bench.frame_pixel(borders[i] - 1 + k, 310);
        bench.check(pixel == STALE_PIXEL || pixel == 8'h0A,
              $sformatf("border: crossing pair at row %0d gives pixel 0x%02h", borders[i] - 1 + k, pixel));
        model.image_event_unmatched(crossing[2 * i + k].y, to_event(crossing[2 * i + k]));
        if (pixel == 8'h0A) begin
          p = (borders[i] - 1 + k) / OWNED_ROWS;
          model.map[borders[i] - 1 + k][310] = 8'h0A;
          model.match_count[p]++;
          model.map_written++;
        end
      end
    end
    void'(bench.compare_frame("border"));
    snapshot_and_check("border");

    slot_sweep(1);
    pointer_check(2);
    capture_frame("border slot sweep");
    void'(bench.compare_frame("border slot sweep"));
    snapshot_and_check("border slot sweep");
  endtask

  // ==========================================================================
  // Single candidates in every slot
  // ==========================================================================

  // Every partition tests every slot of both cameras. Right candidates sit in
  // local rows 2, 6, 10 and 14, left ones in rows 30, 34, 38 and 42, four
  // tested slots a row: two polarities in two column regions 129 columns
  // apart, so that a probe sees one candidate alone. Probes run from
  // d = -1 to 64 in the candidate's row and at four disparities from the rows
  // beside it, each once just under min_score and once at it.
  localparam int SWEEP_MIN = 85;
  localparam int SWEEP_TS  = 200;

  function automatic int sweep_row(int p, int camera, int group);
    return image_row(p, 4 * group + ((camera == RIGHT) ? 2 : 30));
  endfunction

  function automatic int sweep_column(int p, int camera, int group, int tested);
    return 64 + (5 * group + 7 * p + 3 * camera) % 16 + 129 * (tested % 2) + 2 * (tested / 2);
  endfunction

  // Two inserts in a row of every row and camera, A at the older slot and B
  // at the next, then a probe that sees A alone. Rows alternate in polarity
  // so that a probe never sees the rows beside its own.
  task automatic pointer_check(int time_high);
    int       ts;
    bit       polarity;
    planned_t probe;
    ts = 1024 * time_high + 300;
    bench.push_time(LEFT, time_high);
    bench.push_time(RIGHT, time_high);

    // Right A at column 100 and B at 200, then left probes at 105
    for (int y = 0; y < MAP_ROWS; y++) begin
      bench.push_event(RIGHT, 100, y, ts, y % 2);
      bench.push_event(RIGHT, 200, y, ts, y % 2);
    end
    settle(100);
    for (int y = 0; y < MAP_ROWS; y++) begin
      probe = plan_event(LEFT, 105, y, ts, y % 2);
      bench.expect_outcome(probe, model.cfg, 5, "pointer check left probe");
      bench.push_planned(probe);
    end

    // Left A at column 30 and B at 300, of the other polarity, then right probes at 25
    for (int y = 0; y < MAP_ROWS; y++) begin
      polarity = (y + 1) % 2;
      bench.push_event(LEFT, 30, y, ts, polarity);
      bench.push_event(LEFT, 300, y, ts, polarity);
    end
    settle(100);
    for (int y = 0; y < MAP_ROWS; y++) begin
      probe = plan_event(RIGHT, 25, y, ts, (y + 1) % 2);
      bench.expect_outcome(probe, model.cfg, 5, "pointer check right probe");
      bench.push_planned(probe);
    end
    settle(100);
  endtask

  task automatic slot_sweep(int time_high);
    config_t  s;
    int       base;
    int       y;
    int       x;
    int       dt;
    int       want;
    int       sent [CAMERAS];
    int       offsets [3];
    bit       polarity;
    planned_t probe;
    s       = make_config(0, SWEEP_MIN, 8'h10);
    base    = 1024 * time_high;
    offsets = '{0, -1, 1};
    apply_config(s, "slot sweep set");
    bench.push_time(LEFT, time_high);
    bench.push_time(RIGHT, time_high);
    settle(20);

    // Junk first, so that every tested slot is overwritten
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int camera = 0; camera < CAMERAS; camera++) begin
        for (int g = 0; g < 4; g++) bench.push_junk(camera, sweep_row(p, camera, g), time_high);
      end
    end
    settle(100);

    // Tested candidates in slots g, g+4, g+8 and g+12, fillers far to the right
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int camera = 0; camera < CAMERAS; camera++) begin
        for (int g = 0; g < 4; g++) begin
          y = sweep_row(p, camera, g);
          for (int k = 0; k < ROW_DEPTH; k++) begin
            if (k % 4 == g) begin
              bench.push_event(camera, sweep_column(p, camera, g, k / 4), y, base + SWEEP_TS, k / 8, 2'd0, 1);
            end else begin
              bench.push_event(camera, 300 + k, y, base + SWEEP_TS, k % 2, 2'd0, 1);
            end
          end
        end
      end
    end
    settle(100);

    // Probes. The two links visit the partitions two apart, so that no
    // partition gets more than one link's rate.
    sent = '{0, 0};
    for (int q = 0; q < PARTITIONS; q++) begin
      for (int camera = 0; camera < CAMERAS; camera++) begin
        int p;
        p = (camera == RIGHT) ? q : (q + 2) % PARTITIONS;
        for (int g = 0; g < 4; g++) begin
          y = sweep_row(p, camera, g);
          for (int m = 0; m < 4; m++) begin
            x        = sweep_column(p, camera, g, m);
            polarity = m / 2;
            bench.expect_slot(camera, y, g + 4 * m, x, polarity, "sweep candidate");
            for (int o = 0; o < 3; o++) begin
              for (int d = -1; d <= BINS; d++) begin
                if (o != 0 && d % 21 != 0) continue;
                // A score of 255 - dt, halved beside the row: 84 or 85 against min_score 85
                for (int keep = 0; keep < 2; keep++) begin
                  dt    = (o == 0) ? 171 - keep : 86 - keep;
                  probe = bench.probe_at(camera, x, d, y + offsets[o], base + SWEEP_TS + dt, polarity);
                  want  = (keep == 1 && d >= 0 && d < BINS) ? d : -1;
                  bench.expect_outcome(probe, s, want, $sformatf("sweep slot %0d d %0d", g + 4 * m, d));
                  bench.push_planned(probe, (sent[probe.camera] % 3 == 2) ? 1 : 0);
                  sent[probe.camera]++;
                end
              end
            end
          end
        end
      end
    end
    note($sformatf("slot sweep: %0d left and %0d right probes", sent[LEFT], sent[RIGHT]));
    settle(600);
  endtask

  // ==========================================================================
  // Run: pairs
  // ==========================================================================

  task automatic run_pairs();
    config_t  w1;
    config_t  w2;
    config_t  main_set;
    config_t  wide;
    planned_t cand;
    planned_t ev;
    planned_t later [int][$];
    int       later_offset [int][$];
    planned_t due [$];
    int       due_offset [$];
    planned_t boundary [2];
    int       base;
    int       dt;
    int       d;
    int       gap;
    w1       = make_config(7, 0, 8'h10);
    w2       = make_config(7, 0, 8'h20);
    main_set = make_config(7, 64, 8'h18);
    wide     = make_config(15, 64, 8'h18);
    start_up(w1);
    bench.pair_slot = 0;

    // Directed winner cases in partition 3, local rows 41 to 51
    bench.push_event(RIGHT, 50, 222, 500, 1'b0, 2'd0, 2);
    bench.push_event(RIGHT, 20, 222, 500, 1'b0, 2'd0, 2);
    bench.push_event(RIGHT, 50, 224, 500, 1'b0, 2'd0, 2);
    bench.push_event(RIGHT, 20, 224, 628, 1'b0, 2'd0, 2);
    bench.push_event(RIGHT, 50, 226, 500, 1'b0, 2'd0, 2);
    bench.push_event(RIGHT, 49, 226, 500, 1'b0, 2'd0, 2);
    bench.push_wall(RIGHT, 40, 228, 500, 4, 1'b0, 2);
    bench.push_wall(RIGHT, 39, 228, 500, 3, 1'b0, 2);
    bench.push_wall(RIGHT, 15, 228, 500, 1, 1'b0, 2);
    bench.push_wall(RIGHT, 41, 230, 500, 3, 1'b0, 2);
    bench.push_wall(RIGHT, 40, 230, 500, 4, 1'b0, 2);
    bench.push_wall(RIGHT, 10, 230, 500, 1, 1'b0, 2);
    settle(200);
    bench.expect_outcome(plan_event(LEFT, 60, 220, 500), w1, -1, "event with no candidate");
    bench.expect_outcome(plan_event(LEFT, 60, 222, 500), w1, -1, "two equal peaks");
    bench.expect_outcome(plan_event(LEFT, 60, 224, 500), w1, 10, "peaks of 255 and 254");
    bench.expect_outcome(plan_event(LEFT, 60, 226, 500), w1, 10, "equal neighbour bins");
    bench.expect_outcome(plan_event(LEFT, 60, 228, 500), w2, 20, "runner-up beside the best bin");
    bench.expect_outcome(plan_event(LEFT, 60, 230, 500), w2, 20, "runner-up below the best bin");
    for (int y = 220; y <= 226; y += 2) bench.push_event(LEFT, 60, y, 500, 1'b0, 2'd0, 2);
    settle(200);
    apply_config(w2, "pairs ratio 2.0");
    bench.push_event(LEFT, 60, 228, 500, 1'b0, 2'd0, 2);
    bench.push_event(LEFT, 60, 230, 500, 1'b0, 2'd0, 2);
    settle(200);
    apply_config(main_set, "pairs main set");

    // Time walk: 64 time-high steps and one more, partition 0 quiet between
    for (int k = 0; k <= 64; k++) begin
      base = (k % 64) * 1024;

      // Pairs due at this step
      if (later.exists(k)) begin
        due = later[k];
        due_offset = later_offset[k];
        foreach (due[i]) bench.at_offset(due[i].camera, due_offset[i], due[i]);
      end

      // A right-first pair, the right event 1 to 300 ticks later than its partner
      dt = (k == 0) ? 1 : bench.random_range(1, 300);
      d  = (k == 0) ? 10 : bench.random_range(1, 60);
      bench.right_first(base + 200 + dt, base + 200, d, cand, ev);
      bench.at_offset(RIGHT, 10, cand);
      bench.at_offset(LEFT, 60, ev);

      // A left-first pair
      dt = bench.random_range(1, 300);
      d  = bench.random_range(1, 60);
      bench.left_first(base + 400 + dt, base + 400, d, cand, ev);
      bench.at_offset(LEFT, 12, cand);
      bench.at_offset(RIGHT, 62, ev);

      // Pairs 15 steps long, one across the wrap
      if (k == 3 || k == 20 || k == 40 || k == 49) begin
        bench.right_first(base + 600, ((k + 15) % 64) * 1024 + 550, 20, cand, ev);
        bench.at_offset(RIGHT, 100, cand);
        later[k + 15].push_back(ev);
        later_offset[k + 15].push_back(100);
      end

      // In step, 20,000 ticks apart at time shift 7
      if (k == 1) begin
        bench.right_first(base + 100, base + 100 + 20000, 25, cand, ev);
        bench.at_offset(RIGHT, 110, cand);
        later[20].push_back(ev);
        later_offset[20].push_back(110);
      end

      // 16,383 and 16,384 ticks: the first entries of partition 3 after the step-18 word
      if (k == 2) begin
        boundary[0] = plan_event(RIGHT, 40, image_row(3, 1), base + 500);
        boundary[1] = plan_event(RIGHT, 40, image_row(3, 3), base + 500);
        bench.at_offset(RIGHT, 120, boundary[0]);
        bench.at_offset(RIGHT, 122, boundary[1]);
      end
      if (k == 18) begin
        bench.at_offset(LEFT, 20, plan_event(LEFT, 52, image_row(3, 1), 2548 + 16383));
        bench.at_offset(LEFT, 22, plan_event(LEFT, 52, image_row(3, 3), 2548 + 16384));
      end

      // Across the wrap
      if (k == 63) begin
        bench.right_first(65512, 5, 12, cand, ev);
        bench.at_offset(RIGHT, 130, cand);
        later[64].push_back(ev);
        later_offset[64].push_back(130);
        bench.left_first(65530, 10, 33, cand, ev);
        bench.at_offset(LEFT, 132, cand);
        later[64].push_back(ev);
        later_offset[64].push_back(132);
      end

      // Quiet partition 0: a slot a whole wrap old, and a fresh pair beside it
      if (k == 0) bench.at_offset(RIGHT, 140, plan_event(RIGHT, 100, 30, 1000));
      if (k == 64) begin
        bench.at_offset(LEFT, 150, plan_event(LEFT, 110, 30, 1010));
        bench.at_offset(RIGHT, 160, plan_event(RIGHT, 100, 40, 1003));
        bench.at_offset(LEFT, 210, plan_event(LEFT, 110, 40, 1013));
      end
      bench.flush_step(k % 64, k == 0);
      while (bench.link_backlog(LEFT) > 300 || bench.link_backlog(RIGHT) > 300) @(posedge clk_core);
    end
    settle(600);
    bench.check(model.map[30][110] == STALE_PIXEL && model.map[40][110] == 8'h0A,
          "plan: the model does not expect the quiet-partition outcome");
    bench.check(model.map[image_row(3, 1)][52] == 8'h0C && model.map[image_row(3, 3)][52] == STALE_PIXEL,
          "plan: the model does not expect the 16,383 and 16,384 outcomes");

    // Right link reset: its time runs 15 to 20 steps ahead of the left link's
    rst_evr_n = 1'b0;
    model.reset_link(RIGHT);
    #(RESET_NS);
    rst_evr_n = 1'b1;
    gap = first_word_gap(RIGHT);
    bench.push_time(RIGHT, 15, gap);
    bench.push_event(RIGHT, 100, image_row(3, 54), 15 * 1024 + 300, 1'b0, 2'd0, 2);
    bench.push_time(RIGHT, 16, STEP_CYCLES - 4);
    bench.push_event(RIGHT, 100, image_row(3, 56), 16 * 1024 + 500, 1'b0, 2'd0, 2);
    bench.push_event(RIGHT, 100, image_row(3, 58), 16 * 1024 + 500, 1'b0, 2'd0, 2);
    bench.push_time(RIGHT, 17, STEP_CYCLES - 7);
    bench.push_time(RIGHT, 18, STEP_CYCLES - 1);
    bench.push_time(RIGHT, 19, STEP_CYCLES - 1);
    bench.push_time(RIGHT, 20, STEP_CYCLES - 1);
    bench.push_event(RIGHT, 100, image_row(3, 60), 20 * 1024 + 300, 1'b0, 2'd0, 2);
    settle(200);
    bench.expect_outcome(plan_event(LEFT, 110, image_row(3, 54), 700), main_set, 10, "14,960 ticks at shift 7");
    bench.expect_outcome(plan_event(LEFT, 110, image_row(3, 60), 780), main_set, -1, "20,000 ticks at shift 7");
    bench.push_event(LEFT, 110, image_row(3, 54), 700, 1'b0, 2'd0, 2);
    bench.push_event(LEFT, 110, image_row(3, 60), 780, 1'b0, 2'd0, 2);
    settle(200);
    apply_config(wide, "pairs time shift 15");
    bench.expect_outcome(plan_event(LEFT, 110, image_row(3, 56), 501), wide, 10, "16,383 ticks at shift 15");
    bench.expect_outcome(plan_event(LEFT, 110, image_row(3, 58), 500), wide, -1, "16,384 ticks at shift 15");
    bench.push_event(LEFT, 110, image_row(3, 56), 501, 1'b0, 2'd0, 2);
    bench.push_event(LEFT, 110, image_row(3, 58), 500, 1'b0, 2'd0, 2);
    settle(300);

    capture_frame("pairs");
    void'(bench.compare_frame("pairs"));
    snapshot_and_check("pairs");

    tree_cases(22);
    shift_zero_cases(23);
    capture_frame("pairs tree and shift 0 cases");
    void'(bench.compare_frame("pairs tree and shift 0 cases"));
    snapshot_and_check("pairs tree and shift 0 cases");
  endtask

  // ==========================================================================
  // Runner-up cases across the comparison tree
  // ==========================================================================

  // A case row holds the best bin S1, neighbours just below and above it if
  // asked, and a runner-up S2 k bins below the best (above for a negative
  // k). Left probes at 64 columns move the best bin through every position of
  // the tree. At ratio 17/16 a best of floor(17 S2 / 16) is rejected and one
  // more is kept, so that a runner-up one count too small, or a neighbour
  // taken for the runner-up, turns the decision.
  typedef struct {
    int k;
    int runner;
    bit low;
    bit high;
    bit tie;
  } tree_case_t;

  localparam int TREE_COLUMN = 100;
  localparam int TREE_TS     = 600;

  // Right candidates worth value in the bin of column x, each scoring at most 255
  function automatic void push_bin(int x, int y, int value, int ts);
    int left_over;
    int score;
    left_over = value;
    while (left_over > 0) begin
      score = (left_over > 255) ? 255 : left_over;
      bench.push_event(RIGHT, x, y, ts - (255 - score), 1'b0, 2'd0, 1);
      left_over -= score;
    end
  endfunction

  task automatic tree_cases(int time_high);
    config_t    c;
    tree_case_t cases [18];
    int         ts;
    int         y;
    int         w;
    int         best;
    int         low_value;
    planned_t   probe;
    c     = make_config(0, 1, 8'h11);
    ts    = 1024 * time_high + TREE_TS;
    cases = '{
      '{2, 204, 1, 0, 0}, '{3, 150, 1, 0, 0}, '{4, 233, 1, 1, 0}, '{5, 117, 1, 0, 0}, '{9, 179, 1, 1, 0},
      '{17, 90, 1, 0, 0}, '{33, 222, 1, 1, 0}, '{-2, 204, 0, 1, 0}, '{-3, 150, 0, 1, 0}, '{-4, 233, 1, 1, 0},
      '{-5, 117, 0, 1, 0}, '{-9, 179, 1, 1, 0}, '{-17, 90, 0, 1, 0}, '{-33, 222, 1, 1, 0}, '{7, 100, 0, 1, 1},
      '{-7, 60, 1, 1, 1}, '{6, 960, 1, 0, 0}, '{-6, 960, 1, 0, 0}
    };
    apply_config(c, "pairs tree set");
    bench.push_time(LEFT, time_high);
    bench.push_time(RIGHT, time_high);

    // Candidates: bins b1, b1 - 1, b1 + 1 and b1 - k sit at columns 100, 101, 99 and 100 + k
    foreach (cases[i]) begin
      for (int keep = 0; keep < 2; keep++) begin
        w         = 2 * i + keep;
        y         = image_row(w % PARTITIONS, 5 + 2 * (w / PARTITIONS));
        best      = 17 * cases[i].runner / 16 + keep;
        low_value = cases[i].runner + (best - cases[i].runner) / 2;
        push_bin(TREE_COLUMN, y, best, ts);
        push_bin(TREE_COLUMN + cases[i].k, y, cases[i].runner, ts);
        if (cases[i].low) push_bin(TREE_COLUMN + 1, y, low_value, ts);
        if (cases[i].high) push_bin(TREE_COLUMN - 1, y, cases[i].tie ? best : best - 1, ts);
      end
    end
    settle(100);

    // Probes, with the intended outcome checked wherever every bin is in the window
    foreach (cases[i]) begin
      for (int keep = 0; keep < 2; keep++) begin
        w = 2 * i + keep;
        y = image_row(w % PARTITIONS, 5 + 2 * (w / PARTITIONS));
        for (int b = 0; b < BINS; b++) begin
          probe = plan_event(LEFT, TREE_COLUMN + b, y, ts);
          if (b - cases[i].k >= 0 && b - cases[i].k < BINS && b >= 1 && b < BINS - 1) begin
            bench.expect_outcome(probe, c, keep ? b : -1, $sformatf("tree case %0d best bin %0d", w, b));
          end
          bench.push_planned(probe);
        end
      end
    end
    settle(300);
  endtask

  // ==========================================================================
  // Time limit at time shift 0
  // ==========================================================================

  // At time shift 0 a candidate dt ticks from the event scores 255 - dt up
  // to 254 ticks and 0 from 255 ticks (specification, section 3.4). Pairs
  // 254 and 255 ticks apart mark that edge. Pairs 8,192 and 8,300 ticks
  // apart set bit 13 of the shifted difference with bits 12 to 8 clear, and
  // must score 0 like any difference of 256 or more: one with the event
  // newer than its candidate and one with it older. The right link runs
  // eight time-high steps ahead of the left one, one step every STEP_CYCLES
  // link cycles. The older event of the last pair lags its partition's
  // newest time by exactly 8,192 ticks, the most that the scrub allows
  // (specification, section 3.3).
  task automatic shift_zero_cases(int time_high);
    config_t  c;
    planned_t cand [5];
    planned_t ev [5];
    int       want [5];
    string    label [5];
    int       base;
    int       ahead;
    c     = make_config(0, 1, 8'h10);
    base  = 1024 * time_high;
    ahead = 1024 * (time_high + 8);
    apply_config(c, "pairs shift 0 set");
    bench.push_time(LEFT, time_high, STEP_CYCLES - 1);
    bench.push_time(RIGHT, time_high, STEP_CYCLES - 1);

    // Left candidates, all in the left link's step
    bench.left_first(base + 700, base + 700 + 254, 20, cand[0], ev[0]);
    bench.left_first(base + 710, base + 710 + 255, 21, cand[1], ev[1]);
    bench.left_first(base + 300, ahead + 300, 12, cand[2], ev[2]);
    bench.left_first(base + 310, ahead + 418, 14, cand[3], ev[3]);
    want  = '{20, -1, -1, -1, -1};
    label = '{"254 ticks at shift 0", "255 ticks at shift 0", "8,192 ticks at shift 0, event newer",
              "8,300 ticks at shift 0, event newer", "8,192 ticks at shift 0, event older"};
    for (int i = 0; i < 4; i++) bench.push_planned(cand[i], 2);
    settle(100);
    for (int i = 0; i < 2; i++) begin
      bench.expect_outcome(ev[i], c, want[i], label[i]);
      bench.push_planned(ev[i], 2);
    end
    settle(100);

    // The right link steps ahead, then its candidate of the last pair
    for (int t = time_high + 1; t <= time_high + 8; t++) bench.push_time(RIGHT, t, STEP_CYCLES - 1);
    bench.right_first(ahead + 500, base + 500, 16, cand[4], ev[4]);
    bench.push_planned(cand[4], 2);
    settle(100);
    for (int i = 2; i < 5; i++) begin
      bench.expect_outcome(ev[i], c, want[i], label[i]);
      bench.push_planned(ev[i], 2);
    end
    settle(300);
  endtask

  // ==========================================================================
  // Template slots
  // ==========================================================================

  // ==========================================================================
  // Run: config
  // ==========================================================================

  task automatic run_config();
    config_t  set_a;
    config_t  set_b;
    config_t  set_c;
    planned_t left_events [$];
    planned_t right_events [$];
    planned_t singles [$];
    bit       set_0;
    bit       set_1;
    bit       set_2;
    int       start_words;
    realtime  start;
    set_a = make_config(8, 300, 16);
    set_b = make_config(0, 100, 24);
    set_c = make_config(4, 200, 17);
    start_up(default_config());
    apply_config(set_a, "config set A");
    read_status();
    set_0 = status_value[STATUS_SET];

    // Candidates: left events in partition 0, right events in partition 2
    for (int i = 0; i < 90; i++) begin
      left_events.push_back(template_event(LEFT, 0, i));
      right_events.push_back(template_event(RIGHT, 2, i));
      bench.push_template(left_events[i]);
      bench.push_template(right_events[i]);
    end
    for (int i = 0; i < 10; i++) begin
      singles.push_back(single_event(1, i));
      singles.push_back(single_event(3, i));
      bench.push_single_cand(singles[2 * i]);
      bench.push_single_cand(singles[2 * i + 1]);
    end
    bench.check_order_free("config candidates");
    settle(500);

    // Set A holds: a single candidate of 255 stays under its min_score
    for (int i = 0; i < 10; i++) begin
      bench.expect_outcome(singles[2 * i], set_a, -1, "single candidate under set A");
      bench.push_planned(singles[2 * i], 2);
    end
    settle(200);
    write_config(set_b);

    // Full traffic with two transfers in it
    start_words = bench.words_sent[LEFT];
    foreach (left_events[i]) bench.push_planned(left_events[i], 0, -1, 1'b0);
    foreach (right_events[i]) bench.push_planned(right_events[i], 0, -1, 1'b0);
    while (bench.words_sent[LEFT] < start_words + 20) @(posedge clk_core);
    ahb_ops.delete();
    op_write(REG_COMMIT, 32'h1);
    op_write(REG_MATCH_CFG, match_cfg_word(set_c));
    op_write(REG_MIN_SCORE, min_score_word(set_c));
    op_read(REG_STATUS);
    ahb_run();
    start = $realtime;
    bench.check(ahb_ops[3].rdata[STATUS_CFG_BUSY], "config: CFG_BUSY not set after the first COMMIT");
    wait_status_clear(STATUS_CFG_BUSY, "config first transfer");
    set_1 = status_value[STATUS_SET];
    ahb_ops.delete();
    op_write(REG_COMMIT, 32'h1);
    op_read(REG_STATUS, 3'd2, 2);
    ahb_run();
    bench.check(ahb_ops[1].rdata[STATUS_CFG_BUSY], "config: CFG_BUSY not set after the second COMMIT");
    wait_status_clear(STATUS_CFG_BUSY, "config second transfer");
    set_2 = status_value[STATUS_SET];
    note($sformatf("config: both transfers done %0.1f ns after the first COMMIT", $realtime - start));
    bench.check(bench.link_queue[LEFT].size() != 0 && bench.link_queue[RIGHT].size() != 0,
          "plan: the traffic ended before the second transfer");
    bench.check(set_1 != set_0 && set_2 == set_0, $sformatf("config: STATUS.SET went %b, %b, %b", set_0, set_1, set_2));
    settle(400);

    // Set C holds at the end
    model.cfg = set_c;
    for (int i = 0; i < 10; i++) begin
      bench.expect_outcome(singles[2 * i + 1], set_c, 10, "single candidate under set C");
      bench.push_planned(singles[2 * i + 1], 2);
    end
    settle(300);

    capture_frame("config");
    bench.segments.delete();
    bench.add_segment(set_a, 1'b0, "A");
    bench.add_segment(set_b, 1'b0, "B");
    bench.add_segment(set_c, 1'b0, "C");
    bench.classify(left_events, "config partition 0");
    bench.classify(right_events, "config partition 2");
    void'(bench.compare_frame("config"));
    snapshot_and_check("config");
  endtask

  // ==========================================================================
  // Run: reset_core
  // ==========================================================================

  int unsigned expected_evl_reset [PARTITIONS];
  int unsigned expected_evr_reset [PARTITIONS];
  int unsigned expected_full [CAMERAS][PARTITIONS];

  localparam int FIFO_BURST = 40;
  localparam int FIFO_DEPTH = 34;

  // Every row of both cameras in every partition filled, the right camera at
  // column 150 with polarity 1 and the left at 150 with polarity 0, so that no
  // fill event matches another. Whatever row a macro reads last, its read
  // data then holds sixteen valid slots. The links feed partitions two apart.
  task automatic fill_stores(int ts);
    int n;
    n = 0;
    for (int i = 0; i < ROW_DEPTH; i++) begin
      for (int y = 0; y < MAP_ROWS; y++) begin
        bench.push_event(RIGHT, 150, y, ts, 1'b1, 2'd0, (n % 3 == 2) ? 1 : 0);
        bench.push_event(LEFT, 150, (y + MAP_ROWS / 2) % MAP_ROWS, ts, 1'b0, 2'd0, (n % 3 == 2) ? 1 : 0);
        n++;
      end
    end
  endtask

  // Events that would see any slot left behind by the sweep after a core
  // reset: left probes over every column and polarity in local row 40, right
  // ones in local row 44
  task automatic push_leftover_probes(config_t c, string label);
    planned_t probe;
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int k = 0; k < 5; k++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          probe = plan_event(LEFT, 63 + 64 * k, image_row(p, 40), 300, polarity);
          bench.expect_outcome(probe, c, -1, {label, " leftover probe"});
          bench.push_planned(probe, 1);
          probe = plan_event(RIGHT, 64 * k, image_row(p, 44), 300, polarity);
          bench.expect_outcome(probe, c, -1, {label, " leftover probe"});
          bench.push_planned(probe, 1);
        end
      end
    end
  endtask

  task automatic run_reset_core();
    config_t set_a;
    config_t set_c;
    set_a = make_config(8, 300, 16);
    set_c = make_config(4, 200, 17);
    start_up(default_config());
    apply_config(set_a, "reset_core set A");
    for (int p = 0; p < PARTITIONS; p++) begin
      expected_evl_reset[p]   = 0;
      expected_evr_reset[p]   = 0;
      expected_full[LEFT][p]  = 0;
      expected_full[RIGHT][p] = 0;
    end
    write_config(set_c);
    core_reset_pass(0, set_c);
    core_reset_pass(1, set_c);
    core_cut_sweep(set_a, set_c);
  endtask

  // Core counters of a snapshot: all as before the reset, or all cleared
  function automatic bit core_snapshot_consistent(int unsigned earlier [COUNTERS]);
    bit all_before;
    bit all_zero;
    int core [$];
    all_before = 1'b1;
    all_zero   = 1'b1;
    for (int p = 0; p < PARTITIONS; p++) begin
      core.push_back(pc(p, CNT_ACCEPTED));
      core.push_back(pc(p, CNT_MATCHES));
    end
    core.push_back(CNT_MAP_WRITTEN);
    core.push_back(CNT_MAP_REJECTED);
    core.push_back(CNT_MAP_DROPPED);
    foreach (core[i]) begin
      if (bench.snap[core[i]] != earlier[core[i]]) all_before = 1'b0;
      if (bench.snap[core[i]] != 0) all_zero = 1'b0;
    end
    return all_before || all_zero;
  endfunction

  // SNAP and COMMIT, and a left event driven into partition 2, then
  // rst_core_n at its minimum length in each core cycle until the later of
  // the two acknowledgements and the event's FIFO crossing have passed.
  // The sets alternate, so the reloaded set shows in a single candidate.
  task automatic core_cut_sweep(config_t set_a, config_t set_c);
    int          config_span;
    int          snap_span;
    int          last;
    string       label;
    config_t     registers;
    planned_t    first_left;
    planned_t    single;
    int unsigned earlier [COUNTERS];
    int unsigned reset_before [CAMERAS][PARTITIONS];
    transfer_spans(config_span, snap_span);
    wait_status_clear(STATUS_CFG_BUSY, "reset_core sweep");
    last = int'($ceil(((config_span > snap_span) ? config_span : snap_span) * FAB_PERIOD_NS / (core_high + core_low)));
    last = (last > 40) ? last : 40;
    note($sformatf("reset_core sweep over %0d core cycles", last + 1));
    take_snapshot("reset_core sweep");
    for (int d = 0; d <= last && d < 80; d++) begin
      label     = $sformatf("reset_core cut %0d", d);
      registers = (d % 2 == 0) ? set_a : set_c;
      for (int p = 0; p < PARTITIONS; p++) begin
        reset_before[LEFT][p]  = bench.snap[pc(p, CNT_EVL_RESET)];
        reset_before[RIGHT][p] = bench.snap[pc(p, CNT_EVR_RESET)];
      end
      for (int i = 0; i < COUNTERS; i++) earlier[i] = bench.snap[i];
      write_config(registers);
      ahb_ops.delete();
      op_write(REG_SNAP, 32'h1);
      op_write(REG_COMMIT, 32'h1);
      bench.push_event(LEFT, 30, image_row(2, 31), 300, 1'b0, 2'd0, 0, -1, 1'b0);
      ahb_run();
      repeat (d) @(posedge clk_core);
      #0.2;

      rst_core_n = 1'b0;
      stream_hold_check = 1'b0;
      bench.push_during_reset(LEFT, 4, 1, 0);
      bench.push_during_reset(RIGHT, 4, 1, 0);
      fork
        begin
          #(RESET_NS);
          rst_core_n = 1'b1;
          core_released();
          model.cfg  = registers;
          first_left = plan_event(LEFT, 200, image_row(3, 11), 300);
          bench.push_planned(first_left, first_word_gap(LEFT));
          forbid_stream(256);
        end
      join
      stream_hold_check = 1'b1;
      wait_status_clear(STATUS_SNAP_BUSY, label);
      read_counters();
      bench.check(core_snapshot_consistent(earlier),
                  {label, ": core counters of a snapshot cut by the reset are neither the old values nor 0"});
      wait_run(label);
      wait_status_clear(STATUS_CFG_BUSY, label);
      ahb_expect(REG_MATCH_CFG, match_cfg_word(registers), label);

      // First-cycle event stored, reloaded set in force, no entry left over
      bench.push_planned(plan_event(RIGHT, 185, first_left.y, 320), 2);
      single = single_event(1, 10);
      bench.push_single_cand(single, 1);
      settle(60);
      bench.expect_outcome(single, registers, (registers == set_c) ? 10 : -1, {label, " single candidate"});
      bench.push_planned(single, 1);
      settle(150);
      take_snapshot(label);
      bench.check_model_counters(label, 1'b0);
      for (int p = 0; p < PARTITIONS; p++) begin
        int left_rise;
        int right_rise;
        left_rise  = int'(bench.snap[pc(p, CNT_EVL_RESET)] - reset_before[LEFT][p]);
        right_rise = int'(bench.snap[pc(p, CNT_EVR_RESET)] - reset_before[RIGHT][p]);
        bench.check(left_rise == ((p == 1) ? 1 : 0) || (p == 2 && left_rise == 1),
                    $sformatf("%s: EVL_RESET[%0d] rose by %0d", label, p, left_rise));
        bench.check(right_rise == ((p == 1) ? 1 : 0), $sformatf("%s: EVR_RESET[%0d] rose by %0d", label, p, right_rise));
        bench.check_counter(pc(p, CNT_EVL_FULL), expected_full[LEFT][p], $sformatf("%s EVL_FULL[%0d]", label, p));
        bench.check_counter(pc(p, CNT_EVR_FULL), expected_full[RIGHT][p], $sformatf("%s EVR_FULL[%0d]", label, p));
      end
    end
  endtask

  task automatic core_reset_pass(int pass, config_t registers);
    planned_t    first_left;
    planned_t    first_right;
    planned_t    template_left [$];
    planned_t    singles [$];
    int unsigned evl_reset_before [PARTITIONS];
    int unsigned evr_reset_before [PARTITIONS];
    int unsigned frames_before;
    realtime     assert_time;
    bit [31:0]   data;
    string       label;
    int          n;
    int          burst_camera;
    int          burst_accepted;
    label        = $sformatf("reset_core pass %0d", pass);
    burst_camera = (pass == 0) ? LEFT : RIGHT;

    // Full row stores, so that the sweep after the reset meets full read data
    if (pass == 1) begin
      fill_stores(300);
      settle(400);
    end

    // Walls in partition 0, left candidates in partition 2
    for (int b = 0; b < 2; b++) bench.push_wall(RIGHT, 100, image_row(0, 3 + 2 * b), 100, 2, 1'b0, 1);
    for (int r = 1; r < 20; r += 2) begin
      for (int k = 0; k < V_COLUMNS; k++) bench.push_event(LEFT, v_column(k), image_row(2, r), 200, 1'b1, 2'd0, 1);
    end
    settle(200);
    take_snapshot({label, " before"});
    for (int p = 0; p < PARTITIONS; p++) begin
      evl_reset_before[p] = bench.snap[pc(p, CNT_EVL_RESET)];
      evr_reset_before[p] = bench.snap[pc(p, CNT_EVR_RESET)];
    end

    // Traffic that runs into the reset
    n = 0;
    for (int b = 0; b < 2; b++) begin
      for (int x = 101; x < 151; x++) begin
        bench.push_event(LEFT, x, image_row(0, 3 + 2 * b), 150 + n, 1'b0);
        n++;
      end
    end
    n = 0;
    for (int r = 1; r < 20; r += 2) begin
      for (int k = 0; k < V_COLUMNS; k++) begin
        bench.push_planned(v_event(v_column(k), image_row(2, r), 220, 5 + n));
        n++;
      end
    end
    while (bench.link_queue[LEFT].size() > 30) @(posedge clk_core);
    ready_mode = READY_STALL;
    core_cycles(3);
    if (pass == 0) begin
      ahb_write(REG_COMMIT, 32'h1);
      fab_cycles(2);
    end
    #(0.23 + 0.31 * pass);

    // Reset of exactly the minimum length
    rst_core_n = 1'b0;
    assert_time = $realtime;
    stream_hold_check = 1'b0;
    bench.flush_links();
    bench.push_during_reset(LEFT, 4, 8, pass);
    bench.push_during_reset(RIGHT, 4, 8, pass);
    expected_evl_reset[1] += 8;
    expected_evr_reset[1] += 8;
    fork
      begin
        #(RESET_NS);
        rst_core_n = 1'b1;
        core_released();
        model.cfg = registers;
        first_left  = plan_event(LEFT, 200, image_row(3, 11), 300);
        first_right = plan_event(RIGHT, 100, image_row(3, 21), 300);
        bench.push_planned(first_left, first_word_gap(LEFT));
        bench.push_planned(first_right, first_word_gap(RIGHT));

        // A burst into partition 0 that fills a FIFO well before cfg_run, which
        // then stays full with its link idle. The read side fills the head and
        // next registers early in the burst, and nothing leaves the FIFO
        // before cfg_run, so exactly FIFO_DEPTH words are kept and the rest are
        // counted as full.
        for (int i = 0; i < FIFO_BURST; i++) begin
          bench.push_event(burst_camera, 10 + 7 * i, image_row(0, (pass == 0) ? 55 : 51), 300, pass, 2'd0,
                           (i == 0) ? 8 : 0, -1, 1'b0);
        end
        fork
          forbid_stream(256);
          begin
            core_cycles(80);
            read_status();
            bench.check(!status_value[STATUS_RUN], {label, ": STATUS.RUN is 1 before the sweeps end"});
          end
        join
      end
      begin
        #12;
        read_status();
        bench.check(!status_value[STATUS_RUN], {label, ": STATUS.RUN is 1 during the core reset"});
        if (pass == 0) begin
          ahb_write(REG_SNAP, 32'h1);
          #20;
          read_status();
          bench.check(status_value[STATUS_SNAP_BUSY], {label, ": SNAP_BUSY cleared while the core is in reset"});
        end
      end
    join
    core_cycles(20);
    stream_hold_check = 1'b1;
    ready_mode = READY_ON;
    core_cycles(60);
    if (pass == 0) begin
      wait_status_clear(STATUS_SNAP_BUSY, label);
      read_counters();
      for (int p = 0; p < PARTITIONS; p++) bench.check_counter(pc(p, CNT_ACCEPTED), 0, {label, " snapshot in reset"});
      bench.check_counter(CNT_MAP_WRITTEN, 0, {label, " snapshot in reset"});
      bench.check_counter(CNT_FRAMES, 0, {label, " snapshot in reset"});
    end
    wait_run(label);
    wait_status_clear(STATUS_CFG_BUSY, label);
    ahb_expect(REG_MATCH_CFG, match_cfg_word(registers), label);
    ahb_expect(REG_MIN_SCORE, min_score_word(registers), label);

    // The first-cycle events were stored: each finds its partner
    bench.push_planned(plan_event(RIGHT, 185, first_left.y, 320), 2);
    bench.push_planned(plan_event(LEFT, 110, first_right.y, 320), 2);
    push_leftover_probes(registers, label);

    // The reloaded set is the registers', not the reset values
    for (int i = 0; i < 6; i++) begin
      template_left.push_back(template_event(LEFT, 1, i));
      bench.push_template(template_left[i], 1);
      singles.push_back(single_event(1, 10 + i));
      bench.push_single_cand(singles[i], 1);
    end
    settle(200);
    for (int i = 0; i < 6; i++) begin
      bench.expect_outcome(template_left[i], registers, 30, "template under the reloaded set");
      bench.expect_outcome(singles[i], registers, 10, "single candidate under the reloaded set");
      bench.push_planned(template_left[i], 1);
      bench.push_planned(singles[i], 1);
    end
    settle(300);

    if (pass == 1) begin
      capture_frame(label);
      void'(bench.compare_frame(label));
    end
    frames_before = frames_since_reset;
    take_snapshot(label);
    burst_accepted = int'(bench.snap[pc(0, CNT_ACCEPTED)]) - int'(model.accepted[0]);
    bench.check(burst_accepted == FIFO_DEPTH,
                $sformatf("%s: %0d of %0d burst words accepted before cfg_run, FIFO of %0d", label, burst_accepted,
                          FIFO_BURST, FIFO_DEPTH));
    note($sformatf("%s: %0d of %0d burst words accepted", label, burst_accepted, FIFO_BURST));
    model.accepted[0] += burst_accepted;
    expected_full[burst_camera][0] += FIFO_BURST - burst_accepted;
    bench.check_model_counters(label, 1'b0);
    bench.check_frames(frames_before, frames_since_reset, label);
    for (int p = 0; p < PARTITIONS; p++) begin
      bench.check_counter(pc(p, CNT_EVL_FULL), expected_full[LEFT][p], $sformatf("%s EVL_FULL[%0d]", label, p));
      bench.check_counter(pc(p, CNT_EVR_FULL), expected_full[RIGHT][p], $sformatf("%s EVR_FULL[%0d]", label, p));
    end
    bench.check(bench.snap[pc(1, CNT_EVL_RESET)] - evl_reset_before[1] == 8,
          $sformatf("%s: EVL_RESET[1] rose by %0d for 8 words inside the reset", label,
                    bench.snap[pc(1, CNT_EVL_RESET)] - evl_reset_before[1]));
    bench.check(bench.snap[pc(1, CNT_EVR_RESET)] - evr_reset_before[1] == 8,
          $sformatf("%s: EVR_RESET[1] rose by %0d for 8 words inside the reset", label,
                    bench.snap[pc(1, CNT_EVR_RESET)] - evr_reset_before[1]));
    bench.check(bench.snap[pc(0, CNT_EVL_RESET)] - evl_reset_before[0] <= 10 && bench.snap[pc(3, CNT_EVL_RESET)] == 0 &&
          bench.snap[pc(2, CNT_EVR_RESET)] - evr_reset_before[2] <= 10 && bench.snap[pc(3, CNT_EVR_RESET)] == 0,
          {label, ": reset drops counted for words sent before the reset"});
  endtask

  // ==========================================================================
  // Run: reset_fab
  // ==========================================================================

  task automatic run_reset_fab();
    config_t  set_x;
    config_t  set_y;
    config_t  set_d;
    planned_t events [PARTITIONS][$];
    int       delays [4];
    bit       drained_early;
    set_x  = make_config(0, 100, 24);
    set_y  = make_config(4, 200, 17);
    set_d  = default_config();
    delays = '{0, 1, 3, 6};
    start_up(set_d);
    apply_config(set_x, "reset_fab set X");

    // Template candidates: left events in partitions 0 and 1, right events in 2 and 3
    for (int i = 0; i < 90; i++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        events[p].push_back(template_event((p < 2) ? LEFT : RIGHT, p, i));
        bench.push_template(events[p][i]);
      end
    end
    bench.check_order_free("reset_fab candidates");
    settle(600);

    // The read-out waits mid-frame, so no frame starts while AGE_PERIOD is at its reset value
    ready_mode = READY_STALL;
    for (int i = 0; i < 90; i++) begin
      bench.push_planned(events[0][i], 3, -1, 1'b0);
      bench.push_planned(events[1][i], 3, -1, 1'b0);
      bench.push_planned(events[2][i], 3, -1, 1'b0);
      bench.push_planned(events[3][i], 3, -1, 1'b0);
    end
    bench.segments.delete();
    bench.add_segment(set_x, 1'b0, "X");
    core_cycles(100);
    for (int pass = 0; pass < 4; pass++) begin
      fab_reset_pass(pass, delays[pass], set_x, set_y);
      bench.add_segment(set_y, 1'b1, $sformatf("Y%0d", pass));
      bench.add_segment(set_d, 1'b0, $sformatf("reset values %0d", pass));
      bench.add_segment(set_x, 1'b0, $sformatf("X%0d", pass + 1));
    end
    drained_early = bench.link_queue[LEFT].size() == 0 || bench.link_queue[RIGHT].size() == 0;
    bench.check(!drained_early, "plan: the traffic ended before the last fab reset pass");
    settle(500);
    ready_mode = READY_ON;
    capture_frame("reset_fab");
    for (int p = 0; p < PARTITIONS; p++) bench.classify(events[p], $sformatf("reset_fab partition %0d", p));
    void'(bench.compare_frame("reset_fab"));
    snapshot_and_check("reset_fab");
    fab_cut_sweep(set_x, set_y, set_d);
  endtask

  // Cycles from a COMMIT (and a SNAP in the cycle before it) to the
  // acknowledgement of each, as STATUS shows them in clk_fab
  task automatic transfer_spans(output int config_span, output int snap_span);
    ahb_ops.delete();
    op_write(REG_SNAP, 32'h1);
    op_write(REG_COMMIT, 32'h1);
    for (int i = 0; i < 48; i++) op_read(REG_STATUS);
    ahb_run();
    config_span = -1;
    snap_span   = -1;
    for (int i = 0; i < 48; i++) begin
      if (config_span < 0 && !ahb_ops[2 + i].rdata[STATUS_CFG_BUSY]) config_span = i + 1;
      if (snap_span < 0 && !ahb_ops[2 + i].rdata[STATUS_SNAP_BUSY]) snap_span = i + 2;
    end
    bench.check(config_span > 0 && snap_span > 0, "transfer spans: a transfer did not finish in 48 clk_fab cycles");
    note($sformatf("COMMIT acknowledged after %0d clk_fab cycles, SNAP after %0d", config_span, snap_span));
  endtask

  // SNAP and COMMIT in consecutive cycles, then rst_fab_n at its minimum
  // length in each clk_fab cycle up to the later acknowledgement
  task automatic fab_cut_sweep(config_t set_x, config_t set_y, config_t set_d);
    int        config_span;
    int        snap_span;
    int        last;
    string     label;
    planned_t  probe;
    ready_mode = READY_STALL;
    transfer_spans(config_span, snap_span);
    last = (config_span > snap_span) ? config_span : snap_span;
    for (int d = 0; d <= last && d < 48; d++) begin
      label = $sformatf("reset_fab cut %0d", d);
      write_config(set_y);
      ahb_ops.delete();
      op_write(REG_SNAP, 32'h1);
      op_write(REG_COMMIT, 32'h1);
      ahb_run();
      repeat (d) @(negedge clk_fab);
      rst_fab_n = 1'b0;

      // A write in the reset must not be taken
      repeat (FAB_RESET_CYCLES - 3) @(posedge clk_fab);
      @(negedge clk_fab);
      ahb_hsel   = 1'b1;
      ahb_haddr  = REG_CTRL;
      ahb_htrans = 2'b10;
      ahb_hwrite = 1'b1;
      ahb_hsize  = 3'd2;
      @(negedge clk_fab);
      ahb_hwdata = 32'h0000_0200;
      ahb_idle_bus();
      repeat (2) @(posedge clk_fab);
      check_reset_registers(label, 1'b1);
      ahb_write(REG_CTRL, CTRL_RUN);

      // Reload of the reset values, then a new transfer of set X
      wait_status_clear(STATUS_CFG_BUSY, label);
      fab_cycles(60);
      model.cfg = set_d;
      probe = template_event(LEFT, 0, 2 * d);
      bench.expect_outcome(probe, set_d, -1, {label, " probe under the reset values"});
      bench.push_planned(probe, 1);
      settle(150);
      write_config(set_x);
      ahb_write(REG_COMMIT, 32'h1);
      wait_status_clear(STATUS_CFG_BUSY, label);
      model.cfg = set_x;
      probe = template_event(LEFT, 1, 2 * d + 1);
      bench.expect_outcome(probe, set_x, 10, {label, " probe under set X"});
      bench.push_planned(probe, 1);
      settle(150);
      take_snapshot(label);
      bench.check_model_counters(label);
    end
    ready_mode = READY_ON;
  endtask

  task automatic fab_reset_pass(int pass, int delay, config_t set_x, config_t set_y);
    string     label;
    bit [31:0] data;
    label = $sformatf("reset_fab pass %0d", pass);

    // A transfer of set Y cut by the reset after a few cycles
    write_config(set_y);
    ahb_write(REG_COMMIT, 32'h1);
    fab_cycles(delay);
    @(negedge clk_fab);
    rst_fab_n = 1'b0;
    repeat (FAB_RESET_CYCLES) @(posedge clk_fab);

    // Access in the first cycle after the release
    ahb_ops.delete();
    case (pass)
      0: begin
        op_write(REG_CTRL, CTRL_RUN);
        op_read(REG_ID);
      end
      1: begin
        op_read(REG_MIN_SCORE);
        op_write(REG_CTRL, CTRL_RUN);
      end
      2: begin
        op_write(REG_CTRL, CTRL_RUN);
        op_read(REG_CTRL);
      end
      default: begin
        op_read(REG_CTRL);
        op_write(REG_CTRL, CTRL_RUN);
      end
    endcase
    ahb_release_first = 1'b1;
    ahb_run();
    case (pass)
      0: bench.check(ahb_ops[1].rdata == ID_VALUE, $sformatf("%s: ID 0x%08h", label, ahb_ops[1].rdata));
      1: bench.check(ahb_ops[0].rdata == MIN_SCORE_RESET, $sformatf("%s: MIN_SCORE 0x%08h in the first cycle", label,
                                                              ahb_ops[0].rdata));
      2: bench.check(ahb_ops[1].rdata == CTRL_RUN, $sformatf("%s: CTRL 0x%08h after a first-cycle write", label,
                                                       ahb_ops[1].rdata));
      default: bench.check(ahb_ops[0].rdata == CTRL_RESET, $sformatf("%s: CTRL 0x%08h in the first cycle", label,
                                                               ahb_ops[0].rdata));
    endcase
    ahb_expect(REG_MATCH_CFG, MATCH_CFG_RESET, label);
    ahb_expect(REG_MIN_SCORE, MIN_SCORE_RESET, label);
    ahb_expect(REG_CTRL, CTRL_RUN, label);
    ahb_expect(counter_address(pc(0, CNT_ACCEPTED)), 0, {label, " snapshot"});
    ahb_expect(REG_SNAP, 0, label);

    // Reload of the reset values, then set X again
    wait_status_clear(STATUS_CFG_BUSY, label);
    fab_cycles(60);
    write_config(set_x);
    ahb_write(REG_COMMIT, 32'h1);
    wait_status_clear(STATUS_CFG_BUSY, label);
    fab_cycles(30);
  endtask

  // ==========================================================================
  // Run: reset_link
  // ==========================================================================

  // Each partition: V rows at local 1, 5, ..., 57 and W rows at 3, 7, ..., 59

  planned_t lossy_events [$];
  int       lossy_window [$];
  realtime  window_assert [6];

  task automatic run_reset_link();
    bit       present [$];
    int       extra;
    int       resets;
    int unsigned frames;
    int       partitions [6];
    int       first_lost;
    int       count;
    start_up(default_config());
    partitions = '{1, 1, 1, 2, 3, 0};
    for (int p = 0; p < PARTITIONS; p++) begin
      bench.v_slot[p] = 0;
      bench.w_slot[p] = 0;
      for (int r = 3; r < OWNED_ROWS; r += 4) bench.push_wall(RIGHT, 100, image_row(p, r), 100, 2, 1'b0, 0);
      for (int r = 1; r < OWNED_ROWS; r += 4) begin
        for (int k = 0; k < V_COLUMNS; k++) bench.push_event(LEFT, v_column(k), image_row(p, r), 150, 1'b1, 2'd0, 0);
      end
    end
    bench.check_order_free("reset_link candidates");
    settle(600);

    lossy_events.delete();
    lossy_window.delete();
    for (int w = 0; w < 6; w++) begin
      link_reset_window(w, partitions[w]);
    end
    settle(400);

    capture_frame("reset_link");
    bench.infer_present(lossy_events, "reset_link", present, count);
    for (int w = 0; w < 6; w++) begin
      first_lost = -1;
      foreach (lossy_events[i]) begin
        if (lossy_window[i] != w) continue;
        if (!present[i] && first_lost < 0) first_lost = i;
        if (present[i] && first_lost >= 0) begin
          bench.fail($sformatf("reset_link window %0d: event %0d accepted after event %0d was lost", w, i, first_lost));
        end
        if (present[i] && (!bench.tag_time.exists(i) || bench.tag_time[i] > window_assert[w])) begin
          bench.fail($sformatf("reset_link window %0d: event %0d driven after the reset asserted was accepted", w, i));
        end
      end
    end
    note($sformatf("reset_link: %0d of %0d events near the resets were accepted", count, lossy_events.size()));
    void'(bench.compare_frame("reset_link"));

    // ACCEPTED counts grants, and a grant whose FIFO was reset before the
    // acceptance leaves its slot empty: at most one such grant per reset
    frames = frames_since_reset;
    take_snapshot("reset_link");
    for (int p = 0; p < PARTITIONS; p++) begin
      extra = int'(bench.snap[pc(p, CNT_ACCEPTED)]) - int'(model.accepted[p]);
      resets = (p == 1) ? 3 : 1;
      bench.check(extra >= 0 && extra <= resets, $sformatf("reset_link: ACCEPTED[%0d] is %0d for %0d accepted events", p,
                                                     bench.snap[pc(p, CNT_ACCEPTED)], model.accepted[p]));
      if (extra > 0) begin
        note($sformatf("reset_link: %0d grants in partition %0d met a FIFO reset", extra, p));
        model.accepted[p] += extra;
      end
    end
    bench.check_model_counters("reset_link");
    bench.check_frames(frames, frames_since_reset, "reset_link");

    scrub_edge(LEFT, 1);
    scrub_edge(RIGHT, 2);
    capture_frame("reset_link scrub edge");
    void'(bench.compare_frame("reset_link scrub edge"));
    snapshot_and_check("reset_link scrub edge");

    link_cut_sweep(LEFT, 3, 2);
    link_cut_sweep(RIGHT, 0, 2);
    capture_frame("reset_link cuts");
    void'(bench.compare_frame("reset_link cuts"));
  endtask

  localparam int  LINK_CUT_CYCLES = 12;
  localparam bit [31:0] DROPPED_WORD = 32'h8000_0000;

  // An event of one camera with its candidate, then a SNAP and the link
  // reset at its minimum length in each link cycle from the event's drive
  // until well after its FIFO has passed it to the core. The event must be
  // matched or lost, and once an earlier cut lets it through, every later
  // one must too.
  task automatic link_cut_sweep(int camera, int p, int time_high);
    int          other;
    int          extra;
    int          matches_rise;
    int          reset_rise;
    int          reset_index;
    int unsigned dropped_before;
    int unsigned reset_before;
    bit          delivered;
    bit          seen_delivered;
    string       label;
    planned_t    e;
    other          = 1 - camera;
    reset_index    = (camera == LEFT) ? CNT_EVL_RESET : CNT_EVR_RESET;
    seen_delivered = 1'b0;
    for (int d = 0; d <= LINK_CUT_CYCLES; d++) begin
      label = $sformatf("reset_link %s cut %0d", (camera == LEFT) ? "left" : "right", d);
      e = (camera == LEFT) ? plan_event(LEFT, 260, image_row(p, 2 + 4 * d), 1024 * time_high + 500)
                           : plan_event(RIGHT, 250, image_row(p, 2 + 4 * d), 1024 * time_high + 500);
      bench.push_event(other, (camera == LEFT) ? 250 : 260, e.y, 1024 * time_high + 490, 1'b0, 2'd0, 1);
      bench.push_word(camera, DROPPED_WORD, 1);
      bench.push_word(camera, DROPPED_WORD);
      settle(60);
      bench.check(bench.predicted_code(e, model.cfg) >= 0, {"plan: ", label, " event would not match"});
      take_snapshot(label);
      bench.check_model_counters(label, 1'b0);
      dropped_before = bench.snap[(camera == LEFT) ? CNT_LINK_L_DROPPED : CNT_LINK_R_DROPPED];
      reset_before   = bench.snap[pc(p, reset_index)];

      // Event and SNAP, then the reset d link cycles after the event's drive
      bench.push_planned(e, 0, -1, 1'b0);
      if (camera == LEFT) @(negedge clk_evl); else @(negedge clk_evr);
      fork
        ahb_write(REG_SNAP, 32'h1);
      join_none
      repeat (d) begin
        if (camera == LEFT) @(posedge clk_evl); else @(posedge clk_evr);
      end
      #0.9;
      if (camera == LEFT) rst_evl_n = 1'b0; else rst_evr_n = 1'b0;
      model.reset_link(camera);
      bench.push_word(camera, DROPPED_WORD, 4, -1, 1'b0);
      #(RESET_NS);
      bench.link_queue[camera].delete();
      bench.link_gap[camera] = 0;
      if (camera == LEFT) rst_evl_n = 1'b1; else rst_evr_n = 1'b1;

      // Dropped word in the first link cycle after the release, then the time
      bench.push_word(camera, DROPPED_WORD, first_word_gap(camera));
      bench.push_time(camera, time_high);
      wait_status_clear(STATUS_SNAP_BUSY, label);
      read_counters();
      begin
        int unsigned value;
        value = bench.snap[(camera == LEFT) ? CNT_LINK_L_DROPPED : CNT_LINK_R_DROPPED];
        bench.check(value == dropped_before || value <= 1,
                    $sformatf("%s: dropped-word snapshot %0d cut by the reset, %0d before it", label, value,
                              dropped_before));
      end
      settle(100);

      // Outcome of the event
      take_snapshot(label);
      matches_rise = int'(bench.snap[pc(p, CNT_MATCHES)]) - int'(model.match_count[p]);
      reset_rise   = int'(bench.snap[pc(p, reset_index)]) - int'(reset_before);
      delivered    = (matches_rise == 1);
      bench.check(matches_rise == 0 || matches_rise == 1, $sformatf("%s: MATCHES rose by %0d", label, matches_rise));
      bench.check(reset_rise == 0 || (reset_rise == 1 && !delivered),
                  $sformatf("%s: reset drop count rose by %0d, event delivered %0d", label, reset_rise, delivered));
      bench.check(delivered || !seen_delivered, {label, ": event lost after an earlier cut delivered it"});
      seen_delivered |= delivered;
      if (delivered) void'(model.image_event(e.y, to_event(e), model.cfg));
      extra = int'(bench.snap[pc(p, CNT_ACCEPTED)]) - int'(model.accepted[p]);
      bench.check(extra == 0 || extra == 1, $sformatf("%s: ACCEPTED[%0d] %0d for %0d", label, p,
                                                      bench.snap[pc(p, CNT_ACCEPTED)], model.accepted[p]));
      if (extra > 0) model.accepted[p] += extra;
      bench.check_model_counters(label, 1'b0);
      note($sformatf("%s: event %s", label, delivered ? "matched" : "lost"));
    end
  endtask

  // ==========================================================================
  // Scrub window edge
  // ==========================================================================

  // Sixteen slots of one camera in local row 20 of every partition, all at
  // timestamp T = 1024 time_high + 1023. The other link, reset so that its
  // time may jump, sends time-high time_high + 24 (newest 23,553 ticks after T)
  // and then an entry at T + 24,576 to every partition, whose low ten bits are
  // all ones. After an idle spell in which the scrub visits every row, each
  // slot must be clear. The other link is reset again, returns to time_high
  // and sends probes over every column at T, which must find nothing.
  task automatic link_reset_pulse(int camera);
    if (camera == LEFT) rst_evl_n = 1'b0; else rst_evr_n = 1'b0;
    model.reset_link(camera);
    #(RESET_NS);
    if (camera == LEFT) rst_evl_n = 1'b1; else rst_evr_n = 1'b1;
  endtask

  task automatic scrub_edge(int camera, int time_high);
    int       other;
    int       ts;
    planned_t probe;
    other = 1 - camera;
    ts    = 1024 * time_high + 1023;
    settle(20);
    bench.push_time(camera, time_high, STEP_CYCLES);
    bench.push_time(other, time_high, STEP_CYCLES);
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int k = 0; k < ROW_DEPTH; k++) bench.push_event(camera, 10 + 19 * k, image_row(p, 20), ts, k % 2, 2'd0, 1);
    end
    settle(100);

    // Newest time 24,576 ticks after the slots
    link_reset_pulse(other);
    bench.push_time(other, time_high + 24, first_word_gap(other));
    for (int p = 0; p < PARTITIONS; p++) bench.push_event(other, 5, image_row(p, 58), ts + 24576, 1'b0, 2'd0, 1);
    settle(400);
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int k = 0; k < ROW_DEPTH; k++) begin
        bench.check(!model.store[p][camera][20][k].valid, "plan: the model keeps a slot at the scrub edge");
      end
    end

    // Probes over every column and both polarities
    link_reset_pulse(other);
    bench.push_time(other, time_high, first_word_gap(other));
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int j = 0; j < 5; j++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          probe = (other == LEFT) ? plan_event(LEFT, 63 + 64 * j, image_row(p, 20), ts, polarity)
                                  : plan_event(RIGHT, 64 * j, image_row(p, 20), ts, polarity);
          bench.expect_outcome(probe, model.cfg, -1, "scrub edge probe");
          bench.push_planned(probe, 1);
        end
      end
    end
    settle(200);
  endtask

  // One link reset at a phase of its clock while both cameras feed one partition
  task automatic link_reset_window(int w, int p);
    int        camera;
    int        other;
    realtime   phase;
    realtime   assert_time;
    int        gap;
    string     label;
    planned_t  e;
    int        first;
    camera = (w < 3) ? LEFT : RIGHT;
    other  = 1 - camera;
    phase  = 0.3 + 0.9 * (w % 3);
    label  = $sformatf("reset_link window %0d", w);

    // Lossy camera at full rate, the other one at half rate into the same partition
    first = lossy_events.size();
    for (int i = 0; i < 44; i++) begin
      e = (camera == LEFT) ? bench.next_w(p, 300) : bench.next_v(p, 200);
      lossy_events.push_back(e);
      lossy_window.push_back(w);
      bench.push_planned(e, 0, first + i, 1'b0);
    end
    for (int i = 0; i < 20; i++) begin
      bench.push_planned((other == LEFT) ? bench.next_w(p, 300) : bench.next_v(p, 200), 1);
    end
    while (bench.link_queue[camera].size() > 18) @(posedge clk_core);
    if (camera == LEFT) @(posedge clk_evl); else @(posedge clk_evr);
    #(phase);
    if (camera == LEFT) rst_evl_n = 1'b0; else rst_evr_n = 1'b0;
    assert_time = $realtime;
    window_assert[w] = assert_time;
    model.reset_link(camera);
    fork
      begin
        #(RESET_NS);
        bench.link_queue[camera].delete();
        bench.link_gap[camera] = 0;
        if (camera == LEFT) rst_evl_n = 1'b1; else rst_evr_n = 1'b1;
        gap = first_word_gap(camera);
        if (w % 3 == 1) begin
          e = (camera == LEFT) ? bench.next_w(p, 300) : bench.next_v(p, 200);
          bench.push_planned(e, gap);
          e = (camera == LEFT) ? bench.next_w(p, 300) : bench.next_v(p, 200);
          bench.push_planned(e);
          bench.push_time(camera, 0);
        end else begin
          bench.push_time(camera, 0, gap);
        end
        for (int i = 0; i < 10; i++) begin
          bench.push_planned((camera == LEFT) ? bench.next_w(p, 300) : bench.next_v(p, 200));
        end
      end
      begin
        if (w == 0) begin
          #8;
          ahb_write(REG_SNAP, 32'h1);
          #22;
          read_status();
          bench.check(status_value[STATUS_SNAP_BUSY], {label, ": SNAP_BUSY cleared while the left link is in reset"});
        end
      end
    join
    if (w == 0) begin
      wait_status_clear(STATUS_SNAP_BUSY, label);
      read_counters();
      bench.check_counter(CNT_LINK_L_DROPPED, 0, {label, " snapshot"});
      bench.check_counter(CNT_LINK_L_NOTIME, 0, {label, " snapshot"});
      for (int q = 0; q < PARTITIONS; q++) begin
        bench.check_counter(pc(q, CNT_EVL_FULL), 0, {label, " snapshot"});
        bench.check_counter(pc(q, CNT_EVL_RESET), 0, {label, " snapshot"});
      end
    end
    settle(400);
  endtask
  // ==========================================================================
  // Run: reset_all
  // ==========================================================================

  task automatic run_reset_all();
    start_up(default_config());
    for (int pass = 0; pass < 3; pass++) begin
      random_traffic(pass);
      all_reset(pass);
      normal_traffic(pass, pass == 2);
    end
  endtask

  // Words of every kind, random register writes and a random read-out stall
  task automatic random_traffic(int pass);
    bit [31:0] word;
    int        kind;
    for (int camera = 0; camera < CAMERAS; camera++) begin
      for (int i = 0; i < 300; i++) begin
        kind = bench.random_range(0, 19);
        if (kind < 13) begin
          word = event_word(bench.random_range(0, 330), bench.random_range(0, 245), bench.random_range(0, 1023), bench.next_random() % 2,
                            2'(bench.next_random()));
        end else if (kind < 15) begin
          word = time_word(bench.random_range(0, 63));
        end else begin
          word = bench.next_random();
        end
        bench.push_word(camera, word, bench.random_range(0, 2), -1, 1'b0);
      end
    end
    ready_mode = READY_TOGGLE;
    for (int i = 0; i < 24; i++) begin
      case (bench.random_range(0, 5))
        0: ahb_write(REG_CTRL, bench.next_random() | 32'h1);
        1: ahb_write(REG_MATCH_CFG, bench.next_random());
        2: ahb_write(REG_MIN_SCORE, bench.next_random());
        3: ahb_write(REG_COMMIT, 32'h1);
        4: ahb_write(REG_SNAP, 32'h1);
        default: fab_cycles(bench.random_range(1, 30));
      endcase
      fab_cycles(bench.random_range(0, 20));
    end
  endtask

  // All four resets at once, each for exactly its minimum length
  task automatic all_reset(int pass);
    string label;
    label = $sformatf("reset_all pass %0d", pass);
    case (pass)
      0: begin
        ahb_write(REG_COMMIT, 32'h1);
        fab_cycles(1);
      end
      1: begin
        ahb_write(REG_SNAP, 32'h1);
        fab_cycles(3);
      end
      default: ahb_write(REG_COMMIT, 32'h1);
    endcase
    @(negedge clk_fab);
    rst_fab_n  = 1'b0;
    rst_core_n = 1'b0;
    rst_evl_n  = 1'b0;
    rst_evr_n  = 1'b0;
    stream_hold_check = 1'b0;
    ready_mode = READY_STALL;
    bench.flush_links();
    new_model();
    fork
      begin
        repeat (FAB_RESET_CYCLES) @(posedge clk_fab);
        check_reset_registers(label, 1'b1);
        ahb_write(REG_CTRL, CTRL_RUN);
      end
      begin
        #(RESET_NS);
        rst_core_n = 1'b1;
        rst_evl_n  = 1'b1;
        rst_evr_n  = 1'b1;
        core_released();
        bench.push_time(LEFT, 0, first_word_gap(LEFT));
        bench.push_time(RIGHT, 0, first_word_gap(RIGHT));
        forbid_stream(256);
      end
    join
    stream_hold_check = 1'b1;
    ready_mode = READY_ON;
    wait_run(label);
    wait_status_clear(STATUS_CFG_BUSY, label);
  endtask

  // Matches in partitions 0 and 2 and the reset-value set in force
  task automatic normal_traffic(int pass, bit check_map);
    string    label;
    planned_t template_left [$];
    planned_t singles [$];
    int       n;
    label = $sformatf("reset_all pass %0d", pass);
    bench.push_wall(RIGHT, 100, image_row(0, 9), 100, 2, 1'b0, 1);
    for (int k = 0; k < V_COLUMNS; k++) bench.push_event(LEFT, v_column(k), image_row(2, 9), 200, 1'b1, 2'd0, 1);
    for (int i = 0; i < 3; i++) begin
      template_left.push_back(template_event(LEFT, 3, i));
      bench.push_template(template_left[i], 1);
      singles.push_back(single_event(3, 10 + i));
      bench.push_single_cand(singles[i], 1);
    end
    settle(200);
    n = 0;
    for (int x = 101; x < 141; x++) begin
      bench.push_event(LEFT, x, image_row(0, 9), 120 + n, 1'b0);
      n++;
    end
    for (int k = 0; k < V_COLUMNS; k++) bench.push_planned(v_event(v_column(k), image_row(2, 9), 210, 7 + 3 * k));
    for (int i = 0; i < 3; i++) begin
      bench.expect_outcome(template_left[i], default_config(), -1, "template under the reset values");
      bench.expect_outcome(singles[i], default_config(), 10, "single candidate under the reset values");
      bench.push_planned(template_left[i], 1);
      bench.push_planned(singles[i], 1);
    end
    settle(300);
    if (check_map) begin
      capture_frame(label);
      void'(bench.compare_frame(label));
    end
    snapshot_and_check(label);
  endtask

  // ==========================================================================
  // Run: collide
  // ==========================================================================

  int droppable_y [$];
  int droppable_x [$];

  // Matches of several partitions on one bank, every one at its own pixel
  task automatic collide_phase(int parts, int bank, int base_row);
    int start [PARTITIONS];
    int strip;
    int n;
    string label;
    label = $sformatf("collide %0d partitions on bank %0d", parts, bank);
    for (int p = 0; p < parts; p++) begin
      strip    = (bank - p + 10) % 10;
      start[p] = 32 * strip;
      bench.push_wall(RIGHT, start[p] - 1, image_row(p, base_row), 100, 2, 1'b0);
      for (int j = 0; j < 8; j++) begin
        for (int i = 0; i < 4; i++) begin
          bench.push_event(LEFT, start[p] + 4 + 8 * i, image_row(p, base_row + 2 + 2 * j), 100 + 250 * i, 1'b1);
        end
      end
    end
    bench.check_order_free({label, " candidates"});
    settle(300);
    for (int idx = 0; idx < 32; idx++) begin
      for (int q = 0; q < parts; q++) begin
        int p;
        p = q;
        bench.push_event(LEFT, start[p] + idx, image_row(p, base_row), 100 + idx, 1'b0);
        droppable_y.push_back(image_row(p, base_row));
        droppable_x.push_back(start[p] + idx);
        p = (q + 1) % parts;
        bench.push_event(RIGHT, start[p] + 2, image_row(p, base_row + 2 + 2 * (idx / 4)), 100 + 250 * (idx % 4) + idx % 8,
                   1'b1);
        droppable_y.push_back(image_row(p, base_row + 2 + 2 * (idx / 4)));
        droppable_x.push_back(start[p] + 4 + 8 * (idx % 4));
      end
    end
    bench.check_order_free(label);
    settle(500);
  endtask

  task automatic run_collide();
    config_t     c;
    int unsigned dropped_before;
    int          dropped;
    int          n;
    c = make_config(0, 128, 8'h18);
    start_up(c);
    droppable_y.delete();
    droppable_x.delete();
    collide_phase(3, 5, 3);
    collide_phase(4, 7, 35);
    take_snapshot("collide after three and four partitions");
    dropped_before = bench.snap[CNT_MAP_DROPPED];
    $display("collide: %0d matches dropped at MAP_BOUND with three and four partitions", dropped_before);
    bench.check(dropped_before == 0, $sformatf("collide: %0d matches dropped with three and four partitions on one bank",
                                              dropped_before));

    // Two partitions on bank 1: row 30 strip 1, then row 90 strip 0. Left
    // events write columns 32 to 47 (1 to 15), right events 50 and 58 (20 and 28).
    bench.push_wall(RIGHT, 31, 29, 100, 2, 1'b0);
    bench.push_wall(RIGHT, 31, 31, 100, 2, 1'b0);
    bench.push_wall(LEFT, 50, 29, 300, 2, 1'b1);
    bench.push_wall(LEFT, 58, 31, 550, 2, 1'b1);
    bench.push_wall(RIGHT, 0, 89, 100, 2, 1'b0);
    bench.push_wall(RIGHT, 0, 91, 100, 2, 1'b0);
    bench.push_wall(LEFT, 20, 89, 300, 2, 1'b1);
    bench.push_wall(LEFT, 28, 91, 550, 2, 1'b1);
    bench.check_order_free("collide bank 1 candidates");
    settle(300);
    for (n = 0; n < 88; n++) begin
      bench.push_event(LEFT, 32 + n % 16, 30, 100 + n % 40, 1'b0, 2'd0, (n % 8 == 7) ? 1 : 0);
      bench.push_event(RIGHT, 30, 30, ((n % 2) ? 550 : 300) + n % 10, 1'b1, 2'd0, (n % 8 == 7) ? 1 : 0);
    end
    for (n = 0; n < 56; n++) begin
      bench.push_event(LEFT, 1 + n % 15, 90, 100 + n % 40, 1'b0, 2'd0, (n % 4 == 3) ? 1 : 0);
      bench.push_event(RIGHT, 5, 90, ((n % 2) ? 550 : 300) + n % 10, 1'b1, 2'd0, (n % 4 == 3) ? 1 : 0);
    end
    bench.check_order_free("collide bank 1");
    settle(500);
    take_snapshot("collide after bank 1");
    bench.check(bench.snap[CNT_MAP_DROPPED] == dropped_before,
          $sformatf("collide: %0d matches dropped on bank 1 with two partitions", bench.snap[CNT_MAP_DROPPED] - dropped_before));

    // Dropped matches leave their own pixel stale, and the count must agree
    capture_frame("collide");
    dropped = 0;
    foreach (droppable_y[i]) begin
      if (bench.frame_pixel(droppable_y[i], droppable_x[i]) == STALE_PIXEL && model.map[droppable_y[i]][droppable_x[i]] != STALE_PIXEL) begin
        dropped++;
        model.map[droppable_y[i]][droppable_x[i]] = STALE_PIXEL;
        model.map_written--;
      end
    end
    bench.check(dropped == int'(bench.snap[CNT_MAP_DROPPED]),
          $sformatf("collide: %0d stale pixels for %0d counted drops", dropped, bench.snap[CNT_MAP_DROPPED]));
    void'(bench.compare_frame("collide"));
    for (int p = 0; p < PARTITIONS; p++) begin
      bench.check_counter(pc(p, CNT_MATCHES), model.match_count[p], $sformatf("collide MATCHES[%0d]", p));
      bench.check_counter(pc(p, CNT_ACCEPTED), model.accepted[p], $sformatf("collide ACCEPTED[%0d]", p));
      bench.check_counter(pc(p, CNT_EVL_FULL), 0, $sformatf("collide EVL_FULL[%0d]", p));
      bench.check_counter(pc(p, CNT_EVR_FULL), 0, $sformatf("collide EVR_FULL[%0d]", p));
    end
    bench.check_counter(CNT_MAP_WRITTEN, model.map_written, "collide MAP_WRITTEN");
    bench.check_counter(CNT_MAP_REJECTED, model.map_rejected, "collide MAP_REJECTED");

    collide_aging(2, bench.snap[CNT_MAP_DROPPED]);
  endtask

  // Partitions 0 and 1 on every bank in turn while an aging frame streams the
  // rows of partitions 2 and 3. Both links run at full rate, so the grants
  // come two cycles apart, and the read-out's aging reads and write-backs
  // fall between matches, which then wait in the bank's queue. When the
  // window opens the rows of partitions 0 and 1 have been aged in this frame,
  // so the model ages its map there, once.
  localparam int COLLIDE_EVENTS = 24;

  task automatic collide_aging(int time_high, int unsigned dropped_before);
    config_t c;
    int      ts;
    int      strip;
    int      h;
    c  = make_config(0, 128, 8'h10);
    ts = 1024 * time_high + 100;
    apply_config(c, "collide aging set");
    bench.push_time(LEFT, time_high);
    bench.push_time(RIGHT, time_high);

    // Bank k: right walls at the strip's first column in partition 0 rows
    // 11+2k and 12+2k, and eight left candidates 30 ticks apart in partition 1
    // rows 11+4k to 14+4k. Neighbouring rows differ in polarity.
    for (int k = 0; k < 10; k++) begin
      strip = k;
      for (h = 0; h < 2; h++) bench.push_wall(RIGHT, 32 * strip, image_row(0, 11 + 2 * k + h), ts, 2, h, 1);
      strip = (k + 9) % 10;
      for (h = 0; h < 4; h++) begin
        for (int j = 0; j < 8; j++) begin
          bench.push_event(LEFT, 32 * strip + j, image_row(1, 11 + 4 * k + h), ts + 30 * j, h % 2, 2'd0, 1);
        end
      end
    end
    settle(200);

    // Every frame ages from here. Two frames take matches.
    stop_stream(0, "collide aging stop");
    start_stream(1);
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) wait_frames(frames_since_reset + 1, "collide aging");
      while (beat_index < 120 * ROW_BEATS) @(negedge clk_core);
      model.age_map();

      // Left events of partition 0 and right events of partition 1, bank by
      // bank. Each link sends a word every second or third link cycle in its
      // own pattern, so that the two move against each other and some matches
      // meet two cycles apart, right after an aging read.
      for (int k = 0; k < 10; k++) begin
        for (int i = 0; i < COLLIDE_EVENTS; i++) begin
          h = i % 2;
          bench.push_event(LEFT, 32 * k + 1 + i / 2, image_row(0, 11 + 2 * k + h), ts, h, 2'd0,
                           (i % (3 + pass) == 2 - pass) ? 2 : 1);
          h = i % 4;
          strip = (k + 9) % 10;
          bench.expect_outcome(plan_event(RIGHT, 32 * strip, image_row(1, 11 + 4 * k + h), ts + 30 * (i / 4), h % 2),
                               c, i / 4, "collide aging right event");
          bench.push_event(RIGHT, 32 * strip, image_row(1, 11 + 4 * k + h), ts + 30 * (i / 4), h % 2, 2'd0,
                           (i % (4 - pass) == 3 - 3 * pass) ? 2 : 1);
        end
        wait_links_idle();
      end
      core_cycles(40);
      bench.check(beat_index >= 120 * ROW_BEATS, "plan: the aging window closed before the last match");
    end

    // The next frame shows the matches, then ages them
    wait_frames(frames_since_reset + 1, "collide aging");
    watch_frames(1, 1, "collide aging");
    stop_stream(1, "collide aging final stop");
    take_snapshot("collide aging");
    bench.check_counter(CNT_MAP_DROPPED, dropped_before, "collide aging MAP_DROPPED");
    bench.check_counter(CNT_MAP_WRITTEN, model.map_written, "collide aging MAP_WRITTEN");
    bench.check_counter(CNT_MAP_REJECTED, model.map_rejected, "collide aging MAP_REJECTED");
    for (int q = 0; q < PARTITIONS; q++) begin
      bench.check_counter(pc(q, CNT_MATCHES), model.match_count[q], $sformatf("collide aging MATCHES[%0d]", q));
      bench.check_counter(pc(q, CNT_ACCEPTED), model.accepted[q], $sformatf("collide aging ACCEPTED[%0d]", q));
    end
  endtask

  // ==========================================================================
  // Run: overflow
  // ==========================================================================

  task automatic run_overflow();
    planned_t    left_events [$];
    bit          present [$];
    int          rows [4];
    int          right_sent;
    int          present_left;
    int          lost_left;
    int          right_accepted;
    int unsigned accepted_before;
    int unsigned matches_before;
    int unsigned evl_full_before;
    int unsigned evr_full_before;
    start_up(default_config());
    rows = '{11, 21, 31, 41};
    foreach (rows[i]) bench.push_wall(RIGHT, 100, image_row(2, rows[i]), 100, 2, 1'b0, 1);
    settle(200);
    take_snapshot("overflow before");
    accepted_before = bench.snap[pc(2, CNT_ACCEPTED)];
    matches_before  = bench.snap[pc(2, CNT_MATCHES)];
    evl_full_before = bench.snap[pc(2, CNT_EVL_FULL)];
    evr_full_before = bench.snap[pc(2, CNT_EVR_FULL)];

    // Both links at full rate into partition 2; right events find no candidate
    foreach (rows[i]) begin
      for (int x = 101; x <= 163; x++) begin
        left_events.push_back(plan_event(LEFT, x, image_row(2, rows[i]), 150 + left_events.size() % 600));
      end
    end
    foreach (left_events[i]) bench.push_planned(left_events[i], 0, -1, 1'b0);
    right_sent = left_events.size();
    for (int i = 0; i < right_sent; i++) begin
      bench.push_event(RIGHT, (13 * i) % 320, image_row(2, 51 + 2 * (i % 5)), 150 + i % 600, 1'b1, 2'd0, 0, -1, 1'b0);
    end
    settle(600);
    take_snapshot("overflow after");

    capture_frame("overflow");
    bench.infer_present(left_events, "overflow", present, present_left);
    lost_left      = left_events.size() - present_left;
    right_accepted = int'(bench.snap[pc(2, CNT_ACCEPTED)] - accepted_before) - present_left;
    $display("overflow: ACCEPTED +%0d, MATCHES +%0d, EVL_FULL +%0d, EVR_FULL +%0d, MAP_WRITTEN %0d, MAP_DROPPED %0d",
             bench.snap[pc(2, CNT_ACCEPTED)] - accepted_before, bench.snap[pc(2, CNT_MATCHES)] - matches_before,
             bench.snap[pc(2, CNT_EVL_FULL)] - evl_full_before, bench.snap[pc(2, CNT_EVR_FULL)] - evr_full_before,
             bench.snap[CNT_MAP_WRITTEN], bench.snap[CNT_MAP_DROPPED]);
    model.accepted[2] += right_accepted;
    $display("overflow: left %0d of %0d accepted, right %0d of %0d accepted", present_left, left_events.size(),
             right_accepted, right_sent);
    bench.check(lost_left > 0 && right_accepted < right_sent, "overflow: the FIFOs did not overflow");
    bench.check(bench.snap[pc(2, CNT_EVL_FULL)] - evl_full_before == lost_left,
          $sformatf("overflow: EVL_FULL rose by %0d for %0d lost left events", bench.snap[pc(2, CNT_EVL_FULL)] - evl_full_before,
                    lost_left));
    bench.check(int'(bench.snap[pc(2, CNT_EVR_FULL)] - evr_full_before) == right_sent - right_accepted,
          $sformatf("overflow: EVR_FULL rose by %0d for %0d lost right events", bench.snap[pc(2, CNT_EVR_FULL)] - evr_full_before,
                    right_sent - right_accepted));
    bench.check(bench.snap[pc(2, CNT_MATCHES)] - matches_before == present_left, "overflow: MATCHES differs from the map");
    void'(bench.compare_frame("overflow"));

    // Normal traffic afterwards, in partition 2 and beside it
    bench.push_wall(RIGHT, 200, image_row(2, 1), 100, 2, 1'b0, 1);
    bench.push_wall(RIGHT, 100, image_row(3, 5), 100, 2, 1'b0, 1);
    for (int k = 0; k < V_COLUMNS; k++) bench.push_event(LEFT, v_column(k), image_row(3, 9), 200, 1'b1, 2'd0, 1);
    settle(200);
    for (int x = 201; x < 241; x++) bench.push_event(LEFT, x, image_row(2, 1), 300, 1'b0);
    for (int x = 101; x < 141; x++) bench.push_event(LEFT, x, image_row(3, 5), 300, 1'b0);
    for (int k = 0; k < V_COLUMNS; k++) bench.push_planned(v_event(v_column(k), image_row(3, 9), 210, 9 + 4 * k));
    settle(400);
    capture_frame("overflow recovery");
    void'(bench.compare_frame("overflow recovery"));
    take_snapshot("overflow recovery");
    bench.check_model_counters("overflow recovery", 1'b0);
    bench.check(bench.snap[pc(2, CNT_EVL_FULL)] - evl_full_before == lost_left, "overflow: EVL_FULL rose after the overflow");

    // The heads take turns, so equal bursts lose about as many on each side
    bench.check(lost_left - (right_sent - right_accepted) <= OVERFLOW_SKEW &&
                (right_sent - right_accepted) - lost_left <= OVERFLOW_SKEW,
                $sformatf("overflow: %0d left and %0d right words lost from equal bursts", lost_left,
                          right_sent - right_accepted));
    overflow_pair(0);
  endtask

  // Equal bursts from both links into one partition, finding no candidate.
  // Every word is accepted or counted, and the two FIFOs lose about as many.
  localparam int OVERFLOW_SKEW = 8;

  task automatic overflow_pair(int p);
    int          accepted;
    int          lost [CAMERAS];
    int unsigned accepted_before;
    int unsigned full_before [CAMERAS];
    string       label;
    label = $sformatf("overflow partition %0d", p);
    take_snapshot({label, " before"});
    accepted_before    = bench.snap[pc(p, CNT_ACCEPTED)];
    full_before[LEFT]  = bench.snap[pc(p, CNT_EVL_FULL)];
    full_before[RIGHT] = bench.snap[pc(p, CNT_EVR_FULL)];
    for (int i = 0; i < 4 * 63; i++) begin
      bench.push_event(LEFT, 101 + i % 63, image_row(p, 11 + 2 * (i / 63)), 500, 1'b0, 2'd0, 0, -1, 1'b0);
      bench.push_event(RIGHT, 101 + i % 63, image_row(p, 31 + 2 * (i / 63)), 500, 1'b1, 2'd0, 0, -1, 1'b0);
    end
    settle(600);
    take_snapshot(label);
    accepted    = int'(bench.snap[pc(p, CNT_ACCEPTED)] - accepted_before);
    lost[LEFT]  = int'(bench.snap[pc(p, CNT_EVL_FULL)] - full_before[LEFT]);
    lost[RIGHT] = int'(bench.snap[pc(p, CNT_EVR_FULL)] - full_before[RIGHT]);
    $display("%s: %0d accepted, %0d left and %0d right lost", label, accepted, lost[LEFT], lost[RIGHT]);
    bench.check(lost[LEFT] > 0 && lost[RIGHT] > 0, {"plan: ", label, " did not overflow"});
    bench.check(accepted + lost[LEFT] + lost[RIGHT] == 8 * 63,
                $sformatf("%s: %0d accepted and %0d lost of %0d words", label, accepted, lost[LEFT] + lost[RIGHT], 8 * 63));
    bench.check(lost[LEFT] - lost[RIGHT] <= OVERFLOW_SKEW && lost[RIGHT] - lost[LEFT] <= OVERFLOW_SKEW,
                $sformatf("%s: %0d left and %0d right words lost from equal bursts", label, lost[LEFT], lost[RIGHT]));
    model.accepted[p] += accepted;
    bench.check_counter(pc(p, CNT_MATCHES), model.match_count[p], {label, " MATCHES"});
    bench.check_counter(pc(p, CNT_ACCEPTED), model.accepted[p], {label, " ACCEPTED"});
  endtask

  // ==========================================================================
  // Runs: shared_four, shared_two and shared_bank
  // ==========================================================================

  localparam int SPREAD_EVENTS      = 1200;
  localparam int PAIR_EVENTS        = 3000;
  localparam int RATE_EVENTS        = 1000;
  localparam int PAIR_CANDIDATES    = 3;
  localparam int BANK_PASSES        = 3;
  localparam int BANK_EVENTS        = 2400;
  localparam int BANK_RATE_EVENTS   = 600;
  localparam int BANK_BACKLOG_WORDS = 24;
  localparam int BANK_WINDOW        = 400;

  // Link clocks of exactly four core periods, clk_evr slower by slow_fs
  task automatic shared_clocks(string label, longint slow_fs);
    longint core_fs;
    core_fs = longint'($ceil(period_ns * 1.0e6 - 0.001));
    set_core_period(core_fs);
    set_link_period(LEFT, 4 * core_fs);
    set_link_period(RIGHT, 4 * core_fs + slow_fs);
    core_cycles(4);
    $display("%s: clk_core %0.3f ps, clk_evl %0.3f ps, clk_evr %0.3f ps", label, core_fs / 1000.0,
             4 * core_fs / 1000.0, (4 * core_fs + slow_fs) / 1000.0);
  endtask

  task automatic restore_clocks();
    set_core_period(start_core_fs);
    set_link_period(LEFT, start_link_fs);
    set_link_period(RIGHT, start_link_fs);
  endtask

  // Phase k: clk_evl rises (2k + 1)/16 of a core period after clk_core, and
  // clk_evr k/8 of a link period after clk_evl
  task automatic shared_phase(string label, int phase);
    longint core_fs;
    longint left_offset_fs;
    longint right_delay_fs;
    core_fs        = femtoseconds(core_high + core_low);
    left_offset_fs = core_fs * (2 * phase + 1) / 16;
    right_delay_fs = femtoseconds(link_high[LEFT] + link_low[LEFT]) * phase / 8;
    align_links(left_offset_fs, right_delay_fs);
    $display("%s: phase %0d, clk_evl rises %0.1f ps after clk_core, clk_evr %0.1f ps after clk_evl", label, phase,
             left_offset_fs / 1000.0, right_delay_fs / 1000.0);
  endtask

  function automatic void count_sent(planned_t events [$], ref int sent [PARTITIONS]);
    foreach (events[i]) sent[events[i].y / OWNED_ROWS]++;
  endfunction

  // One time-high word on each link, then both event lists at full rate
  task automatic shared_pass(string label, planned_t left_events [$], planned_t right_events [$], int phase,
                             longint slow_fs, bit measure_lost = 1'b0);
    int        sent [PARTITIONS];
    int        lost;
    bit [31:0] earlier [COUNTERS];
    sent = '{default: 0};
    count_sent(left_events, sent);
    count_sent(right_events, sent);
    settle(100);
    take_snapshot({label, " before"});
    earlier = bench.snap;
    shared_clocks(label, slow_fs);
    shared_phase(label, phase);
    bench.push_time(LEFT, 0);
    bench.push_time(RIGHT, 0);
    foreach (left_events[i]) bench.push_planned(left_events[i]);
    foreach (right_events[i]) bench.push_planned(right_events[i]);
    bench.check_order_free(label);
    settle(400);
    take_snapshot(label);
    lost = bench.check_shared_pass(label, earlier, sent);
    if (measure_lost) bench.lost_figure(label, lost);
  endtask

  // Rate of a backlogged partition p while others share the grant. The left
  // link sends a full-rate burst into p, and the right link its first
  // backlog events into p as well, so that both FIFOs back up, and its
  // other events elsewhere. The rate is taken between two snapshots, window
  // left link cycles apart, once the right link has left p, while at least
  // four events still wait. BUSY may exceed four cycles an event by
  // slack_cycles.
  task automatic shared_rate(string label, int p, planned_t left_events [$], planned_t right_events [$],
                             int backlog = BACKLOG_WORDS, int window = 60, int slack_cycles = 0);
    int          sent [PARTITIONS];
    bit [31:0]   earlier [COUNTERS];
    int unsigned left_start;
    int unsigned right_start;
    int unsigned right_in;
    int unsigned window_start [2];
    int unsigned arrived [2];
    int unsigned accepted [2];
    int unsigned busy [2];
    realtime     snap_time [2];
    int unsigned busy_delta;
    int unsigned accepted_delta;
    real         window_cycles;
    real         cycles_per_event;
    sent = '{default: 0};
    count_sent(left_events, sent);
    count_sent(right_events, sent);
    settle(100);
    take_snapshot({label, " before"});
    earlier = bench.snap;
    shared_clocks(label, 0);
    shared_phase(label, 0);
    bench.push_time(LEFT, 0);
    bench.push_time(RIGHT, 0);
    wait_links_idle();
    left_start  = bench.words_sent[LEFT];
    right_start = bench.words_sent[RIGHT];
    foreach (left_events[i]) bench.push_planned(left_events[i]);
    foreach (right_events[i]) bench.push_planned(right_events[i]);
    bench.check_order_free(label);

    // Rate window. By default it is shorter than the workload's, because the
    // right link's backlog has to drain into p while p also shares the grant.
    window_start = '{backlog + 4, backlog + 4 + window};
    for (int i = 0; i < 2; i++) begin
      while (bench.words_sent[LEFT] < left_start + window_start[i]) @(posedge clk_core);
      right_in    = bench.words_sent[RIGHT] - right_start;
      arrived[i]  = bench.words_sent[LEFT] - left_start + ((right_in < backlog) ? right_in : backlog);
      rate_snapshot({label, " rate snapshot"}, snap_time[i]);
      busy[i]     = bench.snap[pc(p, CNT_BUSY)];
      accepted[i] = bench.snap[pc(p, CNT_ACCEPTED)] - earlier[pc(p, CNT_ACCEPTED)];
    end
    busy_delta       = busy[1] - busy[0];
    accepted_delta   = accepted[1] - accepted[0];
    window_cycles    = (snap_time[1] - snap_time[0]) / (core_high + core_low);
    cycles_per_event = (accepted_delta == 0) ? 0.0 : real'(busy_delta) / real'(accepted_delta);
    note($sformatf("%s: %0d waiting cycles for %0d accepted events in partition %0d in a window of %0.1f cycles",
                   label, busy_delta, accepted_delta, p, window_cycles));
    bench.check(int'(arrived[0]) - int'(accepted[0]) >= 4 && int'(arrived[1]) - int'(accepted[1]) >= 4,
                $sformatf("%s: the FIFOs ran dry in the rate window (%0d and %0d arrived, %0d and %0d accepted)",
                          label, arrived[0], arrived[1], accepted[0], accepted[1]));
    bench.check(real'(busy_delta) >= window_cycles - 4.0,
                $sformatf("%s: stat_busy was 1 for %0d of %0.1f cycles with entries waiting", label, busy_delta,
                          window_cycles));
    bench.check(busy_delta <= 4 * accepted_delta + slack_cycles,
                $sformatf("%s: %0.3f core cycles per event", label, cycles_per_event));
    bench.check(cycles_per_event >= 3.0, $sformatf("%s: %0.3f core cycles per event, below SLOT_CYCLES", label,
                                                   cycles_per_event));
    bench.cycles_figure(label, cycles_per_event);

    // Whole burst
    settle(400);
    take_snapshot(label);
    bench.lost_figure(label, bench.check_shared_pass(label, earlier, sent));
  endtask

  // Both links spread over the four partitions: the left link's k-th event
  // goes to partition k mod 4 and the right link's to (k + 2) mod 4, so that
  // each partition takes an owner event every eight core cycles
  task automatic run_shared_four();
    planned_t left_events [$];
    planned_t right_events [$];
    int       phases [10];
    longint   slow_fs [10];
    shared_clocks("shared_four", 0);
    start_up(default_config());
    for (int p = 0; p < PARTITIONS; p++) bench.push_spread_candidates(p);
    bench.check_order_free("shared_four candidates");
    settle(300);
    snapshot_and_check("shared_four candidates");

    // Eight phases, then two passes with clk_evr slower
    phases  = '{0, 1, 2, 3, 4, 5, 6, 7, 2, 5};
    slow_fs = '{0, 0, 0, 0, 0, 0, 0, 0, 1500, 3000};
    foreach (phases[pass]) begin
      left_events.delete();
      right_events.delete();
      for (int k = 0; k < SPREAD_EVENTS; k++) begin
        left_events.push_back(bench.spread_event(LEFT, k % 4, k / 4, 100 + k / 2));
        right_events.push_back(bench.spread_event(RIGHT, (k + 2) % 4, k / 4, 100 + k / 2));
      end
      shared_pass($sformatf("shared_four pass %0d", pass), left_events, right_events, phases[pass], slow_fs[pass]);
    end

    // Backlog in partition 0, right link spread over partitions 1 to 3
    left_events.delete();
    right_events.delete();
    for (int k = 0; k < RATE_EVENTS; k++) begin
      left_events.push_back(bench.spread_event(LEFT, 0, k, 100 + k / 2));
      right_events.push_back(bench.spread_event(RIGHT, (k < BACKLOG_WORDS) ? 0 : 1 + k % 3, k, 100 + k / 2));
    end
    shared_rate("shared_four rate", 0, left_events, right_events);

    capture_frame("shared_four");
    void'(bench.compare_frame("shared_four"));
    snapshot_and_check("shared_four");
    restore_clocks();
  endtask

  // Both links at full rate into two partitions, at random columns, times,
  // polarities and orientations. Random candidates of the other camera wait
  // in each partition first, so that some of the events match.
  task automatic run_shared_two();
    planned_t left_events [$];
    planned_t right_events [$];
    int       pairs [4][2];
    int       phases [4];
    longint   slow_fs [4];
    int       left_partition;
    int       right_partition;
    shared_clocks("shared_two", 0);
    start_up(default_config());

    // Pairs across the block and side by side, the last with clk_evr slower
    pairs   = '{'{0, 2}, '{1, 3}, '{1, 0}, '{2, 3}};
    phases  = '{0, 2, 4, 6};
    slow_fs = '{0, 0, 0, 3000};
    foreach (phases[pass]) begin
      left_partition  = pairs[pass][0];
      right_partition = pairs[pass][1];
      for (int r = 1; r <= 58; r++) begin
        for (int c = 0; c < PAIR_CANDIDATES; c++) begin
          bench.push_planned(bench.random_event(RIGHT, OWNED_ROWS * left_partition + r), 1);
          bench.push_planned(bench.random_event(LEFT, OWNED_ROWS * right_partition + r), 1);
        end
      end
      settle(300);
      left_events.delete();
      right_events.delete();
      for (int k = 0; k < PAIR_EVENTS; k++) begin
        left_events.push_back(bench.random_event(LEFT, bench.random_row(left_partition, 1, 58)));
        right_events.push_back(bench.random_event(RIGHT, bench.random_row(right_partition, 1, 58)));
      end
      shared_pass($sformatf("shared_two pass %0d, partitions %0d and %0d", pass, left_partition, right_partition),
                  left_events, right_events, phases[pass], slow_fs[pass]);
    end

    // Backlog in partition 1. The right link's events there stay on rows
    // 45 to 58, away from the left burst's rows, so that the two links'
    // order cannot change a match.
    left_events.delete();
    right_events.delete();
    for (int k = 0; k < RATE_EVENTS; k++) begin
      left_events.push_back(bench.random_event(LEFT, bench.random_row(1, 1, 40)));
      if (k < BACKLOG_WORDS) begin
        right_events.push_back(bench.random_event(RIGHT, bench.random_row(1, 45, 58)));
      end else begin
        right_events.push_back(bench.random_event(RIGHT, bench.random_row(2, 1, 58)));
      end
    end
    shared_rate("shared_two rate", 1, left_events, right_events);

    capture_frame("shared_two");
    void'(bench.compare_frame("shared_two"));
    snapshot_and_check("shared_two");
    restore_clocks();
  endtask

  // Both links at full rate into two partitions with every acceptance request
  // on one map bank k: the left link into partition pl at strip (k - pl) mod 10
  // and the right link into partition pr at strip (k - pr) mod 10, on local
  // rows 2 to 59, so that no event has a border copy. The candidates of the
  // other camera keep to the same rows and strips.
  task automatic run_shared_bank();
    planned_t left_events [$];
    planned_t right_events [$];
    int       passes [BANK_PASSES][4];
    int       bank;
    int       left_partition;
    int       right_partition;
    int       left_strip;
    int       right_strip;
    string    label;
    shared_clocks("shared_bank", 0);
    start_up(default_config());

    // Bank, left partition, right partition and link phase
    passes = '{'{0, 1, 0, 0}, '{3, 0, 3, 3}, '{7, 2, 3, 6}};
    foreach (passes[pass]) begin
      bank            = passes[pass][0];
      left_partition  = passes[pass][1];
      right_partition = passes[pass][2];
      left_strip      = (bank - left_partition + 10) % 10;
      right_strip     = (bank - right_partition + 10) % 10;
      label = $sformatf("shared_bank pass %0d, bank %0d, partitions %0d and %0d", pass, bank, left_partition,
                        right_partition);

      // Candidates
      for (int r = 1; r <= 58; r++) begin
        for (int c = 0; c < PAIR_CANDIDATES; c++) begin
          bench.push_planned(bench.strip_event(RIGHT, left_partition, left_strip, r, r), 1);
          bench.push_planned(bench.strip_event(LEFT, right_partition, right_strip, r, r), 1);
        end
      end
      settle(300);

      // Bursts
      left_events.delete();
      right_events.delete();
      for (int i = 0; i < BANK_EVENTS; i++) begin
        left_events.push_back(bench.strip_event(LEFT, left_partition, left_strip, 1, 58));
        right_events.push_back(bench.strip_event(RIGHT, right_partition, right_strip, 1, 58));
      end
      shared_pass(label, left_events, right_events, passes[pass][3], 0, 1'b1);
    end

    // Backlog in the left partition of pass 1, with the right link's first
    // events there on rows 45 to 58, away from the left burst's rows. The
    // saturated bank never lets that backlog drain, so it is kept small
    // enough to fit in the left FIFO alone once the right FIFO has emptied.
    bank            = passes[1][0];
    left_partition  = passes[1][1];
    right_partition = passes[1][2];
    left_strip      = (bank - left_partition + 10) % 10;
    right_strip     = (bank - right_partition + 10) % 10;
    left_events.delete();
    right_events.delete();
    for (int i = 0; i < BANK_RATE_EVENTS; i++) begin
      left_events.push_back(bench.strip_event(LEFT, left_partition, left_strip, 1, 40));
      if (i < BANK_BACKLOG_WORDS) begin
        right_events.push_back(bench.strip_event(RIGHT, left_partition, left_strip, 45, 58));
      end else begin
        right_events.push_back(bench.strip_event(RIGHT, right_partition, right_strip, 1, 58));
      end
    end

    // The bank leaves the backlogged partition exactly four cycles an event,
    // so the check allows the two window edges to cut off one acceptance each.
    shared_rate("shared_bank rate", left_partition, left_events, right_events, BANK_BACKLOG_WORDS, BANK_WINDOW, 8);

    capture_frame("shared_bank");
    void'(bench.compare_frame("shared_bank"));
    snapshot_and_check("shared_bank");
    restore_clocks();
  endtask

  // ==========================================================================
  // Run: map_rule
  // ==========================================================================

  // Frames of a running stream, each compared and then aged as the model says
  task automatic watch_frames(int count, int age_period, string label, int skip_y = -1);
    int unsigned f;
    for (int i = 0; i < count; i++) begin
      wait_frames(frames_since_reset + 1, label);
      f = frames_since_reset - 1;
      void'(bench.compare_frame($sformatf("%s frame %0d", label, f), skip_y, 2, 0, 63));
      if (age_period != 0 && (f + 1) % age_period == 0) begin
        model.age_map();
      end
    end
  endtask

  task automatic set_stream(int age_period, bit enable);
    ahb_write(REG_CTRL, {16'd0, age_period[7:0], 7'd0, enable});
  endtask

  // Stops at the end of the frame in progress, which is watched too
  task automatic stop_stream(int age_period, string label);
    wait_mid_frame();
    set_stream(age_period, 1'b0);
    watch_frames(1, age_period, label);
    check_stream_stopped(label);
  endtask

  task automatic start_stream(int age_period);
    set_stream(age_period, 1'b0);
    core_cycles(100);
    set_stream(age_period, 1'b1);
  endtask

  task automatic run_map_rule();
    int       rule_rows [7];
    bit [7:0] pixel;
    int       window_x [4];
    int       window_y [4];
    start_up(default_config());
    rule_rows = '{10, 14, 18, 22, 26, 30, 34};

    // Fresh pixels, within one, refused
    bench.push_rule_wall(10, 10, 1'b0, 1);
    bench.push_rule_wall(10, 11, 1'b1, 1);
    bench.push_rule_wall(14, 10, 1'b0, 1);
    bench.push_rule_wall(14, 9, 1'b1, 1);
    bench.push_rule_wall(18, 30, 1'b0, 1);
    bench.push_rule_wall(18, 5, 1'b1, 1);
    bench.push_rule_wall(22, 30, 1'b0, 1);
    bench.push_rule_wall(22, 5, 1'b1, 1);
    bench.push_rule_wall(26, 40, 1'b0, 1);
    bench.push_rule_wall(26, 42, 1'b1, 1);
    bench.push_rule_wall(30, 63, 1'b0, 1);
    bench.push_rule_wall(30, 62, 1'b1, 1);
    bench.push_rule_wall(34, 0, 1'b0, 1);
    bench.push_rule_wall(34, 1, 1'b1, 1);
    settle(200);
    bench.push_rule_event(10, 1'b0, 10, "A first");
    bench.push_rule_event(14, 1'b0, 10, "B first");
    bench.push_rule_event(18, 1'b0, 30, "C first");
    bench.push_rule_event(22, 1'b0, 30, "D first");
    bench.push_rule_event(26, 1'b0, 40, "E first");
    bench.push_rule_event(30, 1'b0, 63, "G first");
    bench.push_rule_event(34, 1'b0, 0, "H first");
    settle(200);
    bench.push_rule_event(10, 1'b1, 11, "A within one");
    bench.push_rule_event(14, 1'b1, 9, "B within one");
    bench.push_rule_event(26, 1'b1, 42, "E two apart");
    bench.push_rule_event(30, 1'b1, 62, "G within one");
    bench.push_rule_event(34, 1'b1, 1, "H within one");
    settle(200);
    bench.push_rule_wall(10, 20, 1'b0, 3);
    settle(100);
    bench.push_rule_event(10, 1'b0, 20, "A refused");
    settle(300);
    bench.check(model.map[10][160] == 8'h0B && model.map[26][160] == 8'h28 && model.map[34][160] == 8'h01,
          "plan: the model does not expect the update-rule outcomes");
    capture_frame("map_rule rule");
    void'(bench.compare_frame("map_rule rule"));

    // Aging every second frame, the first of them under back-pressure
    stop_stream(0, "map_rule stop");
    start_stream(2);
    ready_mode = READY_TOGGLE;
    watch_frames(1, 2, "map_rule aging 2");
    ready_mode = READY_ON;
    watch_frames(1, 2, "map_rule aging 2");
    stop_stream(2, "map_rule aging 2 stop");

    // Refused while aged but not stale
    bench.push_rule_event(22, 1'b1, 5, "D refused while young");
    bench.push_rule_wall(26, 45, 1'b0, 3);
    settle(100);
    bench.push_rule_event(26, 1'b0, 45, "E refused while young");
    settle(300);

    // Aging every frame until the written pixels are stale
    start_stream(1);
    watch_frames(2, 1, "map_rule aging 1");
    stop_stream(1, "map_rule aging 1 stop");
    bench.push_rule_event(18, 1'b1, 5, "C stale");
    bench.push_rule_wall(22, 20, 1'b0, 3);
    bench.push_rule_wall(10, 50, 1'b1, 3);
    for (int i = 0; i < 4; i++) begin
      window_y[i] = 100 + i / 3;
      window_x[i] = 5 + 15 * (i % 3);
      bench.push_wall(RIGHT, 0, window_y[i], 100, 1, 1'b0, 1);
    end
    settle(100);
    bench.push_rule_event(22, 1'b0, 20, "D stale");
    bench.push_rule_event(10, 1'b1, 50, "A stale");
    settle(300);

    // Matches while an aging frame waits at row 100
    start_stream(1);
    while (beat_index < 100 * ROW_BEATS) @(negedge clk_core);
    ready_mode = READY_STALL;
    for (int i = 0; i < 4; i++) bench.push_event(LEFT, window_x[i], window_y[i], 120, 1'b0, 2'd0, 2);
    settle(300);
    ready_mode = READY_ON;
    watch_frames(1, 1, "map_rule window", 100);
    wait_frames(frames_since_reset + 1, "map_rule window");
    for (int i = 0; i < 4; i++) begin
      pixel = bench.frame_pixel(window_y[i], window_x[i]);
      bench.check(pixel[5:0] == 6'(window_x[i]) && pixel[7:6] <= 2'd1,
            $sformatf("map_rule: match at row %0d col %0d during the aging frame gives 0x%02h", window_y[i],
                      window_x[i], pixel));
      model.map[window_y[i]][window_x[i]] = pixel;
    end
    void'(bench.compare_frame($sformatf("map_rule frame %0d", frames_since_reset - 1)));
    model.age_map();
    stop_stream(1, "map_rule final stop");
    take_snapshot("map_rule");
    bench.check_model_counters("map_rule");
    bench.check_counter(CNT_FRAMES, frames_since_reset, "map_rule FRAMES");
  endtask

  // ==========================================================================
  // Run: ahb
  // ==========================================================================

  task automatic expect_rw(bit [11:0] address, bit [31:0] written, bit [31:0] expected, string label);
    ahb_write(address, written);
    ahb_expect(address, expected, label);
  endtask

  task automatic run_ahb();
    config_t     set_x;
    config_t     set_y;
    bit [31:0]   data;
    bit [31:0]   earlier [COUNTERS];
    bit          set_before;
    bit          set_after;
    int          unmapped [15];
    int unsigned matches_before;
    start_up(default_config());
    set_x = make_config(8, 100, 24);
    set_y = make_config(0, 200, 24);

    // Read and write fields, unused bits read 0
    expect_rw(REG_CTRL, 32'hFFFF_FFFF, 32'h0000_FF01, "CTRL ones");
    expect_rw(REG_CTRL, 32'h5A5A_A5A4, 32'h0000_A500, "CTRL pattern");
    expect_rw(REG_CTRL, CTRL_RUN, CTRL_RUN, "CTRL");
    expect_rw(REG_MATCH_CFG, 32'hFFFF_FFFF, 32'h0000_FF0F, "MATCH_CFG ones");
    expect_rw(REG_MATCH_CFG, 32'h1234_5678, 32'h0000_5608, "MATCH_CFG pattern");
    expect_rw(REG_MIN_SCORE, 32'hFFFF_FFFF, 32'h0000_3FFF, "MIN_SCORE ones");
    expect_rw(REG_MIN_SCORE, 32'hA5A5_A5A5, 32'h0000_25A5, "MIN_SCORE pattern");
    expect_rw(REG_ID, 32'h0, ID_VALUE, "ID is read-only");
    ahb_expect(REG_COMMIT, 0, "COMMIT reads 0");
    ahb_expect(REG_SNAP, 0, "SNAP reads 0");
    read_status();
    data = status_value;
    bench.check(data[STATUS_RUN] && !data[STATUS_CFG_BUSY] && !data[STATUS_SNAP_BUSY] && data[31:4] == 0,
          $sformatf("STATUS 0x%08h while idle", data));
    expect_rw(REG_STATUS, 32'hFFFF_FFFF, data, "STATUS is read-only");

    // Byte and halfword writes, with junk on the other lanes
    ahb_write(REG_CTRL, CTRL_RUN);
    ahb_write(12'h005, 32'hAB00_37CD, 3'd0);
    ahb_expect(REG_CTRL, 32'h0000_3701, "CTRL byte 1");
    ahb_write(12'h004, 32'hFFFF_FF00, 3'd0);
    ahb_expect(REG_CTRL, 32'h0000_3700, "CTRL byte 0");
    ahb_write(12'h006, 32'hFFFF_FFFF, 3'd1);
    ahb_expect(REG_CTRL, 32'h0000_3700, "CTRL upper halfword");
    ahb_write(REG_MATCH_CFG, MATCH_CFG_RESET);
    ahb_write(12'h008, 32'hFFFF_2107, 3'd1);
    ahb_expect(REG_MATCH_CFG, 32'h0000_2107, "MATCH_CFG lower halfword");
    ahb_write(12'h00A, 32'hFFFF_0000, 3'd1);
    ahb_expect(REG_MATCH_CFG, 32'h0000_2107, "MATCH_CFG upper halfword");
    ahb_write(12'h009, 32'h0000_1800, 3'd0);
    ahb_expect(REG_MATCH_CFG, 32'h0000_1807, "MATCH_CFG byte 1");
    ahb_write(REG_MIN_SCORE, MIN_SCORE_RESET);
    ahb_write(12'h00D, 32'h5A5A_FF5A, 3'd0);
    ahb_expect(REG_MIN_SCORE, 32'h0000_3F80, "MIN_SCORE byte 1");
    ahb_write(12'h00E, 32'hFFFF_FFFF, 3'd0);
    ahb_expect(REG_MIN_SCORE, 32'h0000_3F80, "MIN_SCORE byte 2");
    ahb_ops.delete();
    op_read(12'h005, 3'd0);
    op_read(12'h00A, 3'd1);
    ahb_run();
    bench.check(ahb_ops[0].rdata == 32'h0000_3700 && ahb_ops[1].rdata == 32'h0000_1807,
          $sformatf("byte and halfword reads give 0x%08h and 0x%08h", ahb_ops[0].rdata, ahb_ops[1].rdata));

    // Byte 1 of COMMIT holds no COMMIT bit, even with lane 0 at 1
    ahb_write(REG_CTRL, CTRL_RUN);
    ahb_write(REG_MATCH_CFG, MATCH_CFG_RESET);
    ahb_write(REG_MIN_SCORE, MIN_SCORE_RESET);
    read_status();
    set_before = status_value[STATUS_SET];
    ahb_write(12'h011, 32'h0000_0101, 3'd0);
    ahb_write(12'h019, 32'h0000_0101, 3'd0);
    fab_cycles(20);
    read_status();
    bench.check(status_value[STATUS_SET] == set_before && !status_value[STATUS_CFG_BUSY] &&
          !status_value[STATUS_SNAP_BUSY], "a write of COMMIT or SNAP byte 1 started a transfer");
    ahb_ops.delete();
    op_write(12'h010, 32'hFFFF_FF01, 3'd0);
    op_read(REG_STATUS, 3'd2, 2);
    ahb_run();
    bench.check(ahb_ops[1].rdata[STATUS_CFG_BUSY], "byte COMMIT did not set CFG_BUSY");
    wait_status_clear(STATUS_CFG_BUSY, "byte COMMIT");
    bench.check(status_value[STATUS_SET] != set_before, "byte COMMIT did not switch the set");

    // Unmapped addresses read 0 and ignore writes, including aliases of the registers
    unmapped = '{'h01C, 'h020, 'h040, 'h0FC, 'h11C, 'h13C, 'h15C, 'h17C, 'h1A0, 'h1FC, 'h200, 'h404, 'h408, 'h80C,
                 'hFFC};
    foreach (unmapped[i]) ahb_write(unmapped[i][11:0], 32'hFFFF_FFFF);
    ahb_write(12'h410, 32'h1);
    ahb_write(12'h418, 32'h1);
    foreach (unmapped[i]) ahb_expect(unmapped[i][11:0], 0, "unmapped address");
    ahb_expect(REG_CTRL, CTRL_RUN, "CTRL after unmapped writes");
    ahb_expect(REG_MATCH_CFG, MATCH_CFG_RESET, "MATCH_CFG after unmapped writes");
    ahb_expect(REG_MIN_SCORE, MIN_SCORE_RESET, "MIN_SCORE after unmapped writes");
    read_status();
    bench.check(!status_value[STATUS_CFG_BUSY] && !status_value[STATUS_SNAP_BUSY], "an unmapped write started a transfer");

    // Back-to-back transfers, a read straight after a write to the same register
    ahb_ops.delete();
    op_write(REG_CTRL, 32'h0000_0301);
    op_read(REG_CTRL);
    op_write(REG_MATCH_CFG, 32'h0000_1507);
    op_write(REG_MIN_SCORE, 32'h0000_0155);
    op_read(REG_MATCH_CFG);
    op_read(REG_MIN_SCORE);
    op_read(REG_ID);
    op_write(REG_CTRL, CTRL_RUN);
    op_read(REG_CTRL);
    op_write(REG_MIN_SCORE, MIN_SCORE_RESET);
    op_write(REG_MATCH_CFG, MATCH_CFG_RESET);
    op_read(REG_MIN_SCORE);
    ahb_run();
    bench.check(ahb_ops[1].rdata == 32'h0000_0301, $sformatf("read after write of CTRL gives 0x%08h", ahb_ops[1].rdata));
    bench.check(ahb_ops[4].rdata == 32'h0000_1507 && ahb_ops[5].rdata == 32'h0000_0155 && ahb_ops[6].rdata == ID_VALUE,
          "back-to-back reads");
    bench.check(ahb_ops[8].rdata == CTRL_RUN && ahb_ops[11].rdata == MIN_SCORE_RESET, "back-to-back read after write");
    ahb_expect(REG_MATCH_CFG, MATCH_CFG_RESET, "MATCH_CFG after back-to-back writes");

    // SNAP: the snapshot holds until the next SNAP
    bench.push_wall(RIGHT, 100, image_row(1, 5), 100, 1, 1'b0, 1);
    bench.push_wall(RIGHT, 100, image_row(1, 9), 100, 1, 1'b0, 1);
    settle(100);
    for (int x = 110; x < 116; x++) bench.push_event(LEFT, x, image_row(1, 5), 200, 1'b0, 2'd0, 1);
    settle(200);
    snapshot_and_check("ahb first snapshot");
    earlier = bench.snap;
    for (int x = 116; x < 122; x++) bench.push_event(LEFT, x, image_row(1, 5), 200, 1'b0, 2'd0, 1);
    settle(200);
    read_counters();
    for (int i = 0; i < COUNTERS; i++) begin
      bench.check(bench.snap[i] == earlier[i], $sformatf("counter 0x%03h changed without a SNAP", counter_address(i)));
    end
    ahb_write(counter_address(pc(1, CNT_ACCEPTED)), 32'h0);
    ahb_expect(counter_address(pc(1, CNT_ACCEPTED)), earlier[pc(1, CNT_ACCEPTED)], "counter is read-only");
    snapshot_and_check("ahb second snapshot");

    // Transfers held in the address phase by another subordinate
    for (int x = 122; x < 126; x++) bench.push_event(LEFT, x, image_row(1, 5), 200, 1'b0, 2'd0, 1);
    settle(200);
    ahb_stalled_transfers();

    // A COMMIT while CFG_BUSY is 1 is ignored: set X stays, then set Y on a later COMMIT
    read_status();
    set_before = status_value[STATUS_SET];
    write_config(set_x);
    ahb_ops.delete();
    op_write(REG_COMMIT, 32'h1);
    op_write(REG_MATCH_CFG, match_cfg_word(set_y));
    op_write(REG_MIN_SCORE, min_score_word(set_y));
    op_write(REG_COMMIT, 32'h1);
    op_read(REG_STATUS);
    ahb_run();
    bench.check(ahb_ops[4].rdata[STATUS_CFG_BUSY], "ahb: CFG_BUSY not set after COMMIT");
    wait_status_clear(STATUS_CFG_BUSY, "ahb COMMIT while busy");
    fab_cycles(40);
    read_status();
    bench.check(status_value[STATUS_SET] != set_before, "ahb: the set did not switch once");
    model.cfg = set_x;
    ahb_expect(REG_MATCH_CFG, match_cfg_word(set_y), "MATCH_CFG keeps the value written while busy");
    for (int x = 110; x < 116; x++) begin
      bench.expect_outcome(plan_event(LEFT, x, image_row(1, 9), 200), set_x, x - 100, "ahb event under set X");
      bench.push_event(LEFT, x, image_row(1, 9), 200, 1'b0, 2'd0, 1);
    end
    settle(200);
    matches_before = model.match_count[1];
    apply_config(set_y, "ahb set Y");
    for (int x = 116; x < 122; x++) begin
      bench.expect_outcome(plan_event(LEFT, x, image_row(1, 9), 200), set_y, -1, "ahb event under set Y");
      bench.push_event(LEFT, x, image_row(1, 9), 200, 1'b0, 2'd0, 1);
    end
    settle(200);
    bench.check(model.match_count[1] == matches_before, "plan: set Y should keep none");
    snapshot_and_check("ahb after the transfers");

    // SNAP while SNAP_BUSY is 1 is ignored and harmless
    ahb_ops.delete();
    op_write(REG_SNAP, 32'h1);
    op_write(REG_SNAP, 32'h1);
    ahb_run();
    wait_status_clear(STATUS_SNAP_BUSY, "ahb double SNAP");
    read_counters();
    bench.check_model_counters("ahb double SNAP");

    test_mode_freeze();
    capture_frame("ahb test mode");
    void'(bench.compare_frame("ahb test mode"));
    snapshot_and_check("ahb test mode");
  endtask

  // ==========================================================================
  // Test mode
  // ==========================================================================

  // test_mode moves only while every clock is low, so that no clock mux
  // makes an edge of its own
  task automatic set_test_mode(bit value);
    while (clk_core || clk_evl || clk_evr || clk_fab || scan_clk) #0.01;
    test_mode = value;
  endtask

  // In test mode every functional clock is scan_clk. With scan_clk at rest
  // nothing is clocked: an AHB-Lite write, link words and map_ready are not
  // taken, and the map stream holds.
  task automatic test_mode_freeze();
    settle(100);
    ready_mode = READY_STALL;
    core_cycles(4);
    set_test_mode(1'b1);
    frozen_valid  = map_valid;
    frozen_data   = map_data;
    frozen_last   = map_last;
    stream_frozen = 1'b1;
    ready_mode    = READY_ON;
    ahb_write(REG_CTRL, 32'h0000_0300);
    bench.push_event(LEFT, 130, image_row(1, 5), 200, 1'b0, 2'd0, 0, -1, 1'b0);
    bench.push_event(RIGHT, 100, image_row(1, 5), 200, 1'b0, 2'd0, 0, -1, 1'b0);
    bench.push_word(LEFT, 32'hC000_0000, 0, -1, 1'b0);
    bench.push_word(RIGHT, 32'hC000_0000, 0, -1, 1'b0);
    wait_links_idle();
    core_cycles(20);

    // map_ready falls before the clocks return, so that no beat goes uncounted
    ready_mode = READY_STALL;
    core_cycles(2);
    set_test_mode(1'b0);
    stream_frozen = 1'b0;
    ready_mode    = READY_ON;
    ahb_expect(REG_CTRL, CTRL_RUN, "CTRL after a write in test mode with scan_clk at rest");
  endtask

  // Another subordinate stretches its data phase (hready 0, junk on hwdata)
  // while our transfer waits in its address phase.
  task automatic stalled_transfer(bit write, bit [11:0] address, bit [31:0] wdata, int stall,
                                  output bit [31:0] rdata);
    @(negedge clk_fab);
    ahb_hsel   = 1'b0;
    ahb_haddr  = REG_CTRL;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize  = 3'd2;
    ahb_hready = 1'b1;
    @(negedge clk_fab);
    ahb_hwdata = 32'hFFFF_FFFF;
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hready = 1'b0;
    repeat (stall - 1) @(negedge clk_fab);
    @(negedge clk_fab);
    ahb_hready = 1'b1;
    @(negedge clk_fab);
    ahb_hwdata = wdata;
    rdata      = ahb_hrdata;
    ahb_idle_bus();
    @(negedge clk_fab);
    ahb_hwdata = 32'hFFFF_FFFF;
  endtask

  task automatic ahb_stalled_transfers();
    bit [31:0] data;
    bit [31:0] kept [COUNTERS];
    bit        set_before;
    stalled_transfer(1'b1, REG_MIN_SCORE, 32'h0000_0123, 3, data);
    stalled_transfer(1'b0, REG_MIN_SCORE, 32'h0, 2, data);
    bench.check(data == 32'h0000_0123, $sformatf("read after a stalled address phase gives 0x%08h", data));
    ahb_expect(REG_MIN_SCORE, 32'h0000_0123, "write held in its address phase while hready was 0");
    ahb_expect(REG_CTRL, CTRL_RUN, "write to another subordinate");
    ahb_write(REG_MIN_SCORE, MIN_SCORE_RESET);

    // Taken early, these would see the all-ones hwdata and start a transfer
    read_status();
    set_before = status_value[STATUS_SET];
    kept = bench.snap;
    stalled_transfer(1'b1, REG_COMMIT, 32'h0, 3, data);
    stalled_transfer(1'b1, REG_SNAP, 32'h0, 3, data);
    fab_cycles(40);
    read_status();
    bench.check(status_value[STATUS_SET] == set_before && !status_value[STATUS_CFG_BUSY],
          "a COMMIT of 0 held while hready was 0 started a transfer");
    read_counters();
    for (int i = 0; i < COUNTERS; i++) begin
      bench.check(bench.snap[i] == kept[i], $sformatf("a SNAP of 0 held while hready was 0 changed counter 0x%03h",
                                          counter_address(i)));
    end
  endtask

  // ==========================================================================
  // Run: test_mode
  // ==========================================================================

  // Left events at columns 101 to 100 + count of row y, each matching a wall
  // of right candidates at column 100
  task automatic push_wall_events(int y, int count, int ts, int gap = 1);
    for (int x = 101; x <= 100 + count; x++) bench.push_event(LEFT, x, y, ts, 1'b0, 2'd0, gap);
  endtask

  function automatic int stream_position();
    return frames_since_reset * FRAME_BEATS + beat_index;
  endfunction

  task automatic run_test_mode();
    int      position;
    realtime entry_time;
    if (run_index == 0) start_up(default_config());
    ahb_write(REG_CTRL, CTRL_RUN);
    ready_mode = READY_ON;

    // Matches before test mode
    for (int r = 21; r <= 25; r += 2) bench.push_wall(RIGHT, 100, image_row(3, r), 100, 2, 1'b0, 1);
    settle(200);
    push_wall_events(image_row(3, 21), 6, 150);
    settle(200);

    // Test mode with the reset pins released: the design runs on scan_clk
    set_test_mode(1'b1);
    on_scan = 1'b1;
    scan_start();
    position = stream_position();
    scan_cycles(40);
    bench.check(stream_position() > position, "test_mode: the map stream did not move on scan_clk");

    // Pins asserted in test mode leave every domain running. Dropped words
    // and events are taken on scan_clk while the pins are low.
    rst_core_n = 1'b0;
    #3.1;
    rst_evl_n = 1'b0;
    #2.3;
    rst_evr_n = 1'b0;
    bench.push_word(LEFT, 32'hA000_0000, 1);
    bench.push_word(RIGHT, 32'hB000_0000, 1);
    push_wall_events(image_row(3, 23), 4, 160);
    wait_links_idle();
    scan_cycles(80);
    read_status();
    bench.check(status_value[STATUS_RUN], "test_mode: STATUS.RUN fell with the reset pins asserted in test mode");

    // No scan_clk edge between the release of the pins and the end of test
    // mode, so that a synchronizer stage set by a pin in test mode would
    // still hold the reset when the functional clocks return
    scan_stop();
    rst_core_n = 1'b1;
    rst_evl_n  = 1'b1;
    rst_evr_n  = 1'b1;
    #1.0;
    set_test_mode(1'b0);
    on_scan = 1'b0;
    read_status();
    bench.check(status_value[STATUS_RUN], "test_mode: STATUS.RUN is 0 after a reset pin pulsed in test mode");

    // State as scan_clk left it: map, counters, stream position and link time
    core_cycles(40);
    push_wall_events(image_row(3, 25), 4, 170);
    settle(300);
    capture_frame("test_mode after pins pulsed in test mode");
    void'(bench.compare_frame("test_mode after pins pulsed in test mode"));
    snapshot_and_check("test_mode after pins pulsed in test mode");

    // Pins asserted before test mode: the domains are in reset
    rst_core_n = 1'b0;
    rst_evl_n  = 1'b0;
    rst_evr_n  = 1'b0;
    stream_hold_check = 1'b0;
    ready_mode = READY_STALL;
    bench.flush_links();
    core_cycles(2);
    stream_forbidden = 1'b1;
    #(RESET_NS + 10.0);
    stream_forbidden = 1'b0;

    // Test mode masks the synchronizer outputs, so every domain leaves reset
    // with the pins still low and runs its start-up on scan_clk
    set_test_mode(1'b1);
    on_scan = 1'b1;
    core_released();
    model.reset_link(LEFT);
    model.reset_link(RIGHT);
    entry_time = $realtime;
    scan_start();
    fork
      forbid_stream(256);
    join_none
    read_status();
    for (int i = 0; i < 400 && !status_value[STATUS_RUN]; i++) read_status();
    bench.check(status_value[STATUS_RUN], "test_mode: STATUS.RUN never rises with the reset pins held in test mode");
    bench.check($realtime - entry_time >= 2560.0,
                $sformatf("test_mode: RUN seen %0.1f ns after test mode began, before the map sweep",
                          $realtime - entry_time));
    wait_status_clear(STATUS_CFG_BUSY, "test_mode start-up");
    stream_hold_check = 1'b1;
    ready_mode = READY_ON;
    bench.push_time(LEFT, 0);
    bench.push_time(RIGHT, 0);
    bench.push_word(LEFT, 32'hA000_0000, 1);
    bench.push_word(RIGHT, 32'hB000_0000, 1);
    bench.push_wall(RIGHT, 100, image_row(2, 21), 100, 2, 1'b0, 1);
    wait_links_idle();
    scan_cycles(40);
    push_wall_events(image_row(2, 21), 4, 150);
    wait_links_idle();
    scan_cycles(80);
    snapshot_and_check("test_mode with the reset pins held");

    // rst_fab_n still clears the registers, in step with scan_clk. The
    // snapshots are held in the counting domains, whose copy of rst_fab_n
    // test mode masks, so they are not read here.
    ahb_write(REG_CTRL, 32'h0000_0301);
    write_config(make_config(3, 77, 8'h21));
    @(negedge bus_clk);
    rst_fab_n = 1'b0;
    repeat (FAB_RESET_CYCLES) @(posedge scan_clk);
    check_reset_registers("test_mode fab reset", 1'b1, 1'b0);
    ahb_write(REG_CTRL, CTRL_RUN);

    // Out of test mode with the pins still low: reset at once, so no domain
    // makes its snapshot copy and the stream stops
    scan_stop();
    ready_mode = READY_STALL;
    stream_hold_check = 1'b0;
    set_test_mode(1'b0);
    on_scan = 1'b0;
    core_cycles(2);
    stream_forbidden = 1'b1;
    ahb_write(REG_SNAP, 32'h1);
    fab_cycles(16);
    read_status();
    bench.check(!status_value[STATUS_RUN], "test_mode: STATUS.RUN is 1 after test mode ended with rst_core_n low");
    bench.check(status_value[STATUS_SNAP_BUSY], "test_mode: SNAP finished after test mode ended with the pins low");

    // A full reset restores functional operation
    @(negedge clk_fab);
    rst_fab_n = 1'b0;
    new_model();
    fork
      begin
        repeat (FAB_RESET_CYCLES) @(posedge clk_fab);
        check_reset_registers("test_mode full reset", 1'b1);
        ahb_write(REG_CTRL, CTRL_RUN);
      end
      begin
        #(RESET_NS);
        stream_forbidden = 1'b0;
        rst_core_n = 1'b1;
        rst_evl_n  = 1'b1;
        rst_evr_n  = 1'b1;
        core_released();
        bench.push_time(LEFT, 0, first_word_gap(LEFT));
        bench.push_time(RIGHT, 0, first_word_gap(RIGHT));
        forbid_stream(256);
      end
    join
    stream_hold_check = 1'b1;
    ready_mode = READY_ON;
    wait_run("test_mode full reset");
    wait_status_clear(STATUS_CFG_BUSY, "test_mode full reset");
    bench.push_wall(RIGHT, 100, image_row(0, 21), 100, 2, 1'b0, 1);
    settle(200);
    push_wall_events(image_row(0, 21), 6, 150);
    settle(300);
    capture_frame("test_mode after the full reset");
    void'(bench.compare_frame("test_mode after the full reset"));
    snapshot_and_check("test_mode after the full reset");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  string run_list [$];
  int    run_index;

  function automatic void split_runs(string text);
    int first;
    first = 0;
    run_list.delete();
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == "+") begin
        run_list.push_back(text.substr(first, i - 1));
        first = i + 1;
      end
    end
  endfunction

  function automatic bit selected(string name);
    foreach (run_list[i]) begin
      if (run_list[i] == name) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic take_turn(string name);
    while (run_list[run_index] != name) @(posedge clk_fab);
  endtask

  task automatic end_turn();
    run_index++;
    if (run_index == run_list.size()) finish_run();
  endtask

  initial begin
    real    core_period;
    longint core_fs;
    longint link_fs;
    bench      = new();
    finished   = 1'b0;
    ready_state = 32'h8F3C_1D27;
    beat_index = 0;
    frames_since_reset = 0;
    ready_mode = READY_STALL;
    stream_hold_check = 1'b0;
    stream_forbidden  = 1'b0;
    stream_frozen     = 1'b0;
    held_valid = 1'b0;
    ahb_release_first = 1'b0;
    fab_was_released  = 1'b0;
    model = null;
    rst_core_n = 1'b0;
    rst_evl_n  = 1'b0;
    rst_evr_n  = 1'b0;
    rst_fab_n  = 1'b0;
    evl_valid  = 1'b0;
    evr_valid  = 1'b0;
    evl_data   = '0;
    evr_data   = '0;
    map_ready  = 1'b0;
    ahb_hready = 1'b1;
    ahb_hwdata = '0;
    ahb_idle_bus();

    // The design's assertions wait for the first reset, since a random start
    // state may hold any pipeline contents until then
    $assertoff;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    split_runs(test_name);
    run_index = 0;
    on_scan   = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.6944;

    // Whole femtoseconds, rounded up so that no clock runs faster than its period
    core_period = selected("workload") ? period_ns * 1.0002 : period_ns;
    core_fs     = longint'($ceil(core_period * 1.0e6 - 0.001));
    link_fs     = longint'($ceil(LINK_PERIOD_NS * 1.0e6 - 0.001));
    start_core_fs = core_fs;
    start_link_fs = link_fs;
    set_core_period(core_fs);
    set_link_period(LEFT, link_fs);
    set_link_period(RIGHT, link_fs);
    $display("run %s: clk_core %0.3f ps, clk_evl and clk_evr %0.3f ps, clk_fab 2500 ps", test_name, core_fs / 1000.0,
             link_fs / 1000.0);
    clocks_on = 1'b1;

    if (model_self_check() != 0) begin
      bench.fail("reference model fails its worked cases");
    end

    start_runs = 1'b1;
  end

  // One process a run, so each compiles apart. A plusarg such as
  // +test=ahb+test_mode runs several in turn, each from the state that the
  // one before left.
  initial begin
    wait (start_runs);
    if (selected("workload")) begin
      take_turn("workload");
      run_workload();
      end_turn();
    end
  end

  initial begin
    wait (start_runs);
    if (selected("border")) begin
      take_turn("border");
      run_border();
      end_turn();
    end
  end

  initial begin
    wait (start_runs);
    if (selected("pairs")) begin
      take_turn("pairs");
      run_pairs();
      end_turn();
    end
  end

  initial begin
    wait (start_runs);
    if (selected("config")) begin
      take_turn("config");
      run_config();
      end_turn();
    end
  end

  initial begin
    wait (start_runs);
    if (selected("reset_core")) begin
      take_turn("reset_core");
      run_reset_core();
      end_turn();
    end
  end

  initial begin
    wait (start_runs);
    if (selected("reset_fab")) begin
      take_turn("reset_fab");
      run_reset_fab();
      end_turn();
    end
  end

  initial begin
    wait (start_runs);
    if (selected("reset_link")) begin
      take_turn("reset_link");
      run_reset_link();
      end_turn();
    end
  end

  initial begin
    wait (start_runs);
    if (selected("reset_all")) begin
      take_turn("reset_all");
      run_reset_all();
      end_turn();
    end
  end

  initial begin
    wait (start_runs);
    if (selected("collide")) begin
      take_turn("collide");
      run_collide();
      end_turn();
    end
  end

  initial begin
    wait (start_runs);
    if (selected("overflow")) begin
      take_turn("overflow");
      run_overflow();
      end_turn();
    end
  end

  initial begin
    wait (start_runs);
    if (selected("map_rule")) begin
      take_turn("map_rule");
      run_map_rule();
      end_turn();
    end
  end

  initial begin
    wait (start_runs);
    if (selected("ahb")) begin
      take_turn("ahb");
      run_ahb();
      end_turn();
    end
  end

  initial begin
    wait (start_runs);
    if (selected("test_mode")) begin
      take_turn("test_mode");
      run_test_mode();
      end_turn();
    end
  end

  initial begin
    wait (start_runs);
    if (selected("shared_four")) begin
      take_turn("shared_four");
      run_shared_four();
      end_turn();
    end
  end

  initial begin
    wait (start_runs);
    if (selected("shared_two")) begin
      take_turn("shared_two");
      run_shared_two();
      end_turn();
    end
  end

  initial begin
    wait (start_runs);
    if (selected("shared_bank")) begin
      take_turn("shared_bank");
      run_shared_bank();
      end_turn();
    end
  end

  initial begin
    wait (start_runs);
    foreach (run_list[i]) begin
      if (!(run_list[i] inside {"workload", "border", "pairs", "config", "reset_core", "reset_fab", "reset_link", "reset_all", "collide", "overflow", "map_rule", "ahb", "test_mode", "shared_four", "shared_two", "shared_bank"})) begin
        bench.fail({"unknown test ", run_list[i]});
        finish_run();
      end
    end
  end

  // Watchdog and error limit
  initial begin
    wait (clocks_on);
    #400000;
    bench.fail("watchdog: the run did not finish");
    finish_run();
  end

  always @(posedge clk_fab) begin
    if (bench.errors > 150) begin
      finish_run();
    end
  end

endmodule
