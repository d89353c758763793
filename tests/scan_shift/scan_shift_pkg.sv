// ============================================================================
// scan_shift_pkg.sv : chain reports and shift patterns
// ============================================================================

package scan_shift_pkg;

  typedef struct {
    string name;
    int    length;
    int    inversions;
  } chain_t;

  // Chains of a stitching report, by the bit of their scan input
  function automatic int read_report(input string path, ref chain_t chains[int]);
    int    file;
    int    count;
    int    index;
    int    lockups;
    string line;
    string in_port;
    string out_port;
    string trees;
    chain_t chain;

    file = $fopen(path, "r");
    if (file == 0) begin
      return -1;
    end
    count = 0;
    while ($fgets(line, file) > 0) begin
      // The header row has no number in the length column
      if ($sscanf(line, "%s %s %s %d %d %d %s", chain.name, in_port, out_port,
                  chain.length, lockups, chain.inversions, trees) != 7) begin
        continue;
      end
      if ($sscanf(in_port, "scan_in[%d]", index) != 1) begin
        continue;
      end
      chains[index] = chain;
      count++;
    end
    $fclose(file);
    return count;
  endfunction

  // A chain's pattern, a xorshift stream seeded by the chain
  function automatic void make_pattern(input int chain, ref logic bits[]);
    logic [31:0] state;

    state = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);
    foreach (bits[position]) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      bits[position] = state[0];
    end
  endfunction

endpackage
