// Scan shift stimulus and check for every chain of one level.
`timescale 1ns/1ps
module scan_shift #(
  parameter int    CHAINS = 8,
  parameter string LEVEL  = "cmp_partition"
) (
  output logic              scan_clk,
  output logic              scan_mode,
  output logic              scan_en,
  output logic              rst_n,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // SCAN CLOCK AND RESET TIMING (ns)
  localparam real HALF_PERIOD = 5.0;   // scan_clk at 100 MHz
  localparam real SAMPLE_TIME = 4.0;   // into the low phase
  localparam real RESET_TIME  = 60.0;  // ring_rst_n minimum, the longest of the three

  // CHAIN TABLE FROM THE NETLIST
  int          length [CHAINS];
  bit          invert [CHAINS];
  int          random_bits [CHAINS];
  bit          stream [CHAINS][$];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  int          unknowns [CHAINS];
  int          first_error [CHAINS];
  logic        first_got [CHAINS];
  int          total_cycles;
  int          table_errors;
  int          seed;
  int          chain_count;
  int          random_length;
  bit          random_length_given;
  logic [63:0] lfsr;

  function automatic bit next_random();
    lfsr = {lfsr[62:0], lfsr[63] ^ lfsr[62] ^ lfsr[60] ^ lfsr[59]};
    return lfsr[0];
  endfunction

  // PATTERN
  // Each chain gets a walking one, then zeros until the one has passed the
  // whole chain, then a random stream. Its output is checked from the first
  // bit shifted in until the stream has come out, so a wrong length, a
  // stuck bit or a lost inversion all show as mismatches.
  task automatic build_streams();
    bit pattern [$];
    bit value;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern.delete();
      if (length[chain] > 0) begin
        pattern.push_back(1'b1);
        for (int bit_index = 1; bit_index < length[chain]; bit_index++) begin
          pattern.push_back(1'b0);
        end
        for (int bit_index = 0; bit_index < random_bits[chain]; bit_index++) begin
          value = next_random();
          pattern.push_back(value);
        end
      end
      stream[chain] = pattern;

      // The pattern is built in a local queue and copied, because the
      // 5.046 release of Verilator pushed onto the wrong element of the
      // queue array when CHAINS was 10. The size check stays.
      if (stream[chain].size() != ((length[chain] > 0) ? length[chain] + random_bits[chain] : 0)) begin
        $display("FAIL %s chain %0d: pattern of %0d bits built, %0d wanted", LEVEL, chain,
                 stream[chain].size(), length[chain] + random_bits[chain]);
        table_errors++;
      end
      if (length[chain] + stream[chain].size() > total_cycles) begin
        total_cycles = length[chain] + stream[chain].size();
      end
    end
  endtask

  // PLUSARGS
  task automatic read_table();
    string name;
    int    value;
    table_errors = 0;
    if (!$value$plusargs("chains=%d", chain_count) || chain_count != CHAINS) begin
      $display("FAIL %s: the chain table gives %0d chains, the level has %0d", LEVEL, chain_count, CHAINS);
      table_errors++;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_length_given = $value$plusargs("random_bits=%d", random_length);
    lfsr = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed);
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      length[chain] = 0;
      if (!$value$plusargs(name, length[chain]) || length[chain] <= 0) begin
        length[chain] = 0;
      end
      name = $sformatf("invert%0d=%%d", chain);
      value = 0;
      if (!$value$plusargs(name, value)) begin
        $display("FAIL %s chain %0d: no inversion in the chain table", LEVEL, chain);
        table_errors++;
      end
      invert[chain] = value[0];
      random_bits[chain] = random_length_given ? random_length : length[chain];
    end
  endtask

  // SHIFT
  initial begin
    scan_clk  = 1'b0;
    scan_mode = 1'b1;
    scan_en   = 1'b0;
    rst_n     = 1'b0;
    scan_in   = '0;
    total_cycles = 0;
    read_table();
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain]    = 0;
      mismatches[chain]  = 0;
      unknowns[chain]    = 0;
      first_error[chain] = -1;
    end
    build_streams();

    // Every reset is held low together for the longest minimum time, with
    // scan_mode set and scan_clk running, so the synchronous resets see
    // edges. It is released in the low phase and shifting starts two
    // cycles later.
    for (int cycle = 0; cycle < int'(RESET_TIME / (2.0 * HALF_PERIOD)); cycle++) begin
      #(HALF_PERIOD) scan_clk = 1'b1;
      #(HALF_PERIOD) scan_clk = 1'b0;
    end
    rst_n = 1'b1;
    repeat (2) begin
      #(HALF_PERIOD) scan_clk = 1'b1;
      #(HALF_PERIOD) scan_clk = 1'b0;
    end
    scan_en = 1'b1;

    // Before rising edge n, scan_in carries bit n of the stream and scan_out
    // shows bit n minus the chain length, inverted when the chain has an odd
    // number of inversions.
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = (cycle < stream[chain].size()) ? stream[chain][cycle] : 1'b0;
      end
      #(SAMPLE_TIME);
      for (int chain = 0; chain < CHAINS; chain++) begin
        check_bit(chain, cycle - length[chain]);
      end
      #(HALF_PERIOD - SAMPLE_TIME) scan_clk = 1'b1;
      #(HALF_PERIOD) scan_clk = 1'b0;
    end

    report();
    $finish;
  end

  task automatic check_bit(int chain, int index);
    logic expected;
    if (length[chain] == 0 || index < 0 || index >= stream[chain].size()) begin
      return;
    end
    expected = stream[chain][index] ^ invert[chain];
    compared[chain]++;
    if ($isunknown(scan_out[chain])) begin
      unknowns[chain]++;
    end
    if (scan_out[chain] !== expected) begin
      mismatches[chain]++;
      if (first_error[chain] < 0) begin
        first_error[chain] = index;
        first_got[chain]   = scan_out[chain];
      end
    end
  endtask

  // RESULT
  task automatic report();
    int passed;
    int failed;
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > 0 && compared[chain] > 0 && compared[chain] == stream[chain].size() && mismatches[chain] == 0) begin
        $display("PASS %s chain %0d: %0d flops, %0d bits out of %0d shift cycles", LEVEL, chain,
                 length[chain], compared[chain], total_cycles);
        passed++;
      end else if (length[chain] == 0) begin
        $display("FAIL %s chain %0d: not run, no length in the chain table", LEVEL, chain);
        failed++;
      end else begin
        $display("FAIL %s chain %0d: %0d flops, %0d of %0d bits wrong, %0d unknown, first at bit %0d (got %b)",
                 LEVEL, chain, length[chain], mismatches[chain], compared[chain], unknowns[chain],
                 first_error[chain], first_got[chain]);
        failed++;
      end
    end
    $display("%s scan_shift: %0d passed, %0d failed", LEVEL, passed, failed + table_errors);
  endtask

endmodule
