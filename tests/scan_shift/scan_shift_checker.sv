// ============================================================================
// scan_shift_checker.sv : shifts a pattern through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_checker
  import scan_shift_pkg::*;
#(
  parameter int  CHAINS           = 4,
  parameter int  PARTITIONS       = 0,
  parameter int  PARTITION_CHAINS = 4,
  parameter int  PATTERN_BITS     = 128,
  parameter real PERIOD_NS        = 10.0
) (
  output logic              clock,
  output logic              filled,
  output logic              done,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int THROUGH = PARTITIONS * PARTITION_CHAINS;

  chain_t own[int];
  chain_t partition[int];
  chain_t expected[CHAINS];
  logic   pattern[CHAINS][];
  int     mismatches[CHAINS];
  int     first_mismatch[CHAINS];

  // --------------------------------------------------------------------------
  // Expected chains
  // --------------------------------------------------------------------------
  // Chain 4p+k of a level runs through chain k of partition p, so its length
  // and inversions come from the partition's report.
  function automatic bit load_chains();
    string path;
    bit    complete;

    if (!$value$plusargs("scan_report=%s", path) || read_report(path, own) < 0) begin
      $error("scan shift: no chain report (+scan_report=%s)", path);
      return 0;
    end
    if (THROUGH > 0) begin
      if (!$value$plusargs("partition_report=%s", path) || read_report(path, partition) < 0) begin
        $error("scan shift: no partition chain report (+partition_report=%s)", path);
        return 0;
      end
    end

    complete = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain < THROUGH && partition.exists(chain % PARTITION_CHAINS)) begin
        expected[chain] = partition[chain % PARTITION_CHAINS];
        expected[chain].name = $sformatf("%0d (partition %0d chain %s)", chain,
                                         chain / PARTITION_CHAINS, expected[chain].name);
      end else if (chain >= THROUGH && own.exists(chain)) begin
        expected[chain] = own[chain];
      end else begin
        $error("scan shift: chain %0d is missing from the reports", chain);
        complete = 0;
      end
    end
    return complete;
  endfunction

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  // A bit driven before edge n leaves the last flop of a chain of length L
  // after edge n + L - 1, and is sampled in the low phase that follows.
  // The first PATTERN_BITS bits are compared. The stream goes on behind them,
  // so that every flop holds fresh known data to the end of the run.
  initial begin
    int longest;
    int position;
    int failed;

    clock   = 1'b0;
    filled  = 1'b0;
    done    = 1'b0;
    scan_in = '0;
    if (!load_chains()) begin
      $finish;
    end

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (expected[chain].length > longest) ? expected[chain].length : longest;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[longest + PATTERN_BITS];
      make_pattern(chain, pattern[chain]);
      mismatches[chain]     = 0;
      first_mismatch[chain] = -1;
    end

    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      filled = (cycle >= longest);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD_NS / 2.0);
      clock = 1'b1;
      #(PERIOD_NS / 2.0);
      clock = 1'b0;

      for (int chain = 0; chain < CHAINS; chain++) begin
        position = cycle - expected[chain].length + 1;
        if (position >= 0 && position < PATTERN_BITS) begin
          if (scan_out[chain] !== (pattern[chain][position] ^ expected[chain].inversions[0])) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = position;
            end
            mismatches[chain]++;
          end
        end
      end
    end

    // Other checkers on this clock give their verdicts first
    #(PERIOD_NS / 4.0);
    done = 1'b1;
    #(PERIOD_NS / 4.0);

    // Verdict
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("PASS chain %s: %0d flops, %0d bits returned after %0d shifts, %s",
                 expected[chain].name, expected[chain].length, PATTERN_BITS,
                 expected[chain].length,
                 expected[chain].inversions[0] ? "inverted" : "not inverted");
      end else begin
        $display("FAIL chain %s: %0d flops, %0d of %0d bits wrong, first at bit %0d",
                 expected[chain].name, expected[chain].length, mismatches[chain],
                 PATTERN_BITS, first_mismatch[chain]);
        failed++;
      end
    end
    if (failed > 0) begin
      $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
    end else begin
      $display("scan shift: all %0d chains passed", CHAINS);
    end
    $finish;
  end

endmodule
