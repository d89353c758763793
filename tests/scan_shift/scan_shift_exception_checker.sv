// ============================================================================
// scan_shift_exception_checker.sv : asserts the shift-mode hold exceptions
// ============================================================================

`timescale 1ns/1ps

module scan_shift_exception_checker
  import scan_shift_exception_list::*;
#(
  parameter int LISTED = 8
) (
  input logic clock,
  input logic filled,
  input logic done
);

  scan_shift_exception_probes u_probes ();

  typedef bit [ENDPOINTS-1:0] mask_t;

  logic [ENDPOINTS-1:0] data_before;
  logic [ENDPOINTS-1:0] scan_before;
  mask_t                differed;
  bit                   filled_before;
  int                   edges;
  int                   filled_edges;
  int                   wrong_loads [ENDPOINTS];
  int                   first_wrong [ENDPOINTS];
  int                   known_seconds [FIRST_STAGES+1];
  int                   unknown_behind [BEHIND+1];
  int                   disabled [ENABLES+1];
  int                   unsettled [SETTLED+1];

  initial begin
    edges         = 0;
    filled_edges  = 0;
    differed      = '0;
    filled_before = 1'b0;
    foreach (wrong_loads[index]) begin
      wrong_loads[index] = 0;
      first_wrong[index] = -1;
    end
    foreach (known_seconds[index]) known_seconds[index] = 0;
    foreach (unknown_behind[index]) unknown_behind[index] = 0;
    foreach (disabled[index]) disabled[index] = 0;
    foreach (unsettled[index]) unsettled[index] = 0;
  end

  // --------------------------------------------------------------------------
  // Before each edge
  // --------------------------------------------------------------------------
  // Every flop output in the simulation lags its clock by 10 ps, so the values
  // read at the test clock's edge are those that the flops load. D is read
  // until every endpoint has seen it differ from SI once.
  always @(posedge clock) begin
    logic [ENABLES:0] test_enable;
    logic [SETTLED:0] settled_pin;

    if (differed != '1) begin
      data_before = u_probes.data();
    end
    scan_before   = u_probes.scan_data();
    filled_before = filled;
    edges++;

    // An edge tells SI from D when both are known and differ
    differed |= mask_t'(data_before ^ scan_before);

    // Clock gates behind second stages
    test_enable = u_probes.test_enable();
    for (int index = 0; index < ENABLES; index++) begin
      if (test_enable[index] !== 1'b1) disabled[index]++;
    end

    // Other pins behind second stages, once every chain holds known data
    if (filled) begin
      filled_edges++;
      settled_pin = u_probes.settled_pin();
      for (int index = 0; index < SETTLED; index++) begin
        if ($isunknown(settled_pin[index])) unsettled[index]++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // After each edge
  // --------------------------------------------------------------------------
  always @(negedge clock) begin
    logic [ENDPOINTS-1:0]  state_n;
    logic [FIRST_STAGES:0] second_state_n;
    logic [BEHIND:0]       behind_state_n;

    if (edges > 0) begin
      // A scan flop that loaded SI shows its complement on QN
      state_n = u_probes.state_n();
      if (state_n !== ~scan_before) begin
        for (int index = 0; index < ENDPOINTS; index++) begin
          if (state_n[index] !== ~scan_before[index]) begin
            if (wrong_loads[index] == 0) first_wrong[index] = edges;
            wrong_loads[index]++;
          end
        end
      end

      // Once the chains have filled, an unknown value can only come from a
      // first stage, so each second stage must be unknown and no scan flop
      // behind it may be
      if (filled_before) begin
        second_state_n = u_probes.second_state_n();
        for (int index = 0; index < FIRST_STAGES; index++) begin
          if (!$isunknown(second_state_n[index])) known_seconds[index]++;
        end
        behind_state_n = u_probes.behind_state_n();
        if ($isunknown(behind_state_n)) begin
          for (int index = 0; index < BEHIND; index++) begin
            if ($isunknown(behind_state_n[index])) unknown_behind[index]++;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------
  // Each check lists its first few failing cells
  function automatic int report(input string check, input string name, input int count,
                                input string what, input int failures);
    if (count > 0 && failures < LISTED) begin
      $display("  %s: %s %s at %0d edges", check, name, what, count);
    end
    return failures + (count > 0);
  endfunction

  initial begin
    int failed;
    int wrong;
    int blind;

    @(posedge done);
    failed = 0;

    // Excepted scan flops
    for (int group = 0; group < GROUPS; group++) begin
      int size;

      size  = 0;
      wrong = 0;
      blind = 0;
      for (int index = 0; index < ENDPOINTS; index++) begin
        if (GROUP_OF[index] != group) continue;
        size++;
        if ((wrong_loads[index] > 0 || !differed[index]) && wrong + blind < LISTED) begin
          $display("  %s: %0d loads other than SI (first at edge %0d), D %s from SI", ENDPOINT_NAME[index],
                   wrong_loads[index], first_wrong[index], differed[index] ? "differed" : "never differed");
        end
        wrong += (wrong_loads[index] > 0);
        blind += !differed[index];
      end
      if (size > 0 && wrong == 0 && blind == 0) begin
        $display("PASS exception %s: %0d scan flops loaded SI at all %0d edges, each with D apart from SI at one edge or more",
                 GROUP_NAME[group], size, edges);
      end else begin
        $display("FAIL exception %s: %0d scan flops, %0d loaded other than SI, %0d never had D apart from SI",
                 GROUP_NAME[group], size, wrong, blind);
        failed++;
      end
    end

    // Synchronizer first stages
    wrong = 0;
    for (int index = 0; index < FIRST_STAGES; index++) begin
      wrong = report("first stage", STAGE_NAME[index], known_seconds[index], "has a known second stage", wrong);
    end
    if (wrong == 0 && filled_edges > 0) begin
      $display("PASS first stages: %0d held unknown, each second stage unknown at all %0d edges after the chains filled",
               FIRST_STAGES, filled_edges);
    end else begin
      $display("FAIL first stages: %0d held unknown, %0d second stages known, %0d edges after the chains filled",
               FIRST_STAGES, wrong, filled_edges);
      failed++;
    end

    wrong = 0;
    for (int index = 0; index < BEHIND; index++) begin
      wrong = report("behind second stages", BEHIND_NAME[index], unknown_behind[index], "unknown", wrong);
    end
    for (int index = 0; index < SETTLED; index++) begin
      wrong = report("behind second stages", SETTLED_NAME[index], unsettled[index], "unknown", wrong);
    end
    for (int index = 0; index < ENABLES; index++) begin
      wrong = report("behind second stages", ENABLE_NAME[index], disabled[index], "not 1", wrong);
    end
    if (wrong == 0 && filled_edges > 0) begin
      $display("PASS behind second stages: %0d scan flops and %0d other pins known at all %0d edges after the chains filled, %0d clock gates with the test enable at 1 at all %0d edges",
               BEHIND, SETTLED, filled_edges, ENABLES, edges);
    end else begin
      $display("FAIL behind second stages: %0d failing among %0d scan flops, %0d other pins and %0d clock gates",
               wrong, BEHIND, SETTLED, ENABLES);
      failed++;
    end

    if (failed > 0) begin
      $error("shift exceptions: %0d checks failed", failed);
    end else begin
      $display("shift exceptions: all checks passed");
    end
  end

endmodule
