// ============================================================================
// scan_shift_driver.sv
// Shift clock, chain patterns and scan-out checks
// ============================================================================

module scan_shift_driver #(
  parameter int CHAINS = 8
) (
  output logic              shift_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam time PERIOD = 10ns;

  int unsigned length    [CHAINS];
  bit          inversion [CHAINS];
  int unsigned compared  [CHAINS];
  int unsigned mismatches[CHAINS];
  logic [CHAINS-1:0] sent[];
  int unsigned cycles;
  int unsigned longest;
  int unsigned seed;
  int unsigned failed;

  // Chain table
  initial begin
    string path;
    int file;
    int chain;
    int unsigned chain_length;
    int unsigned chain_inversion;
    int rows;
    string line;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_shift: no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift: cannot open %s", path);
    end
    rows = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() <= 1 || line[0] == "#") continue;
      if ($sscanf(line, "%d %d %d", chain, chain_length, chain_inversion) != 3) begin
        $fatal(1, "scan_shift: unparsed line in %s: %s", path, line);
      end
      if (chain < 0 || chain >= CHAINS) begin
        $fatal(1, "scan_shift: chain %0d out of range in %s", chain, path);
      end
      length[chain] = chain_length;
      inversion[chain] = chain_inversion[0];
      rows++;
    end
    $fclose(file);
    if (rows != CHAINS) begin
      $fatal(1, "scan_shift: %0d chains in %s, %0d expected", rows, path, CHAINS);
    end
  end

  // Shift clock
  initial begin
    shift_clk = 1'b0;
    forever #(PERIOD / 2) shift_clk = ~shift_clk;
  end

  // xorshift32, so that a run repeats exactly for a given seed
  function automatic int unsigned next_random(int unsigned value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // Load and unload
  initial begin
    scan_in = '0;
    #1;
    if (!$value$plusargs("seed=%d", seed)) seed = 32'h2545_f491;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) $fatal(1, "scan_shift: chain %0d has length 0", chain);
      if (length[chain] > longest) longest = length[chain];
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    // Every chain is loaded with a full pattern and then unloaded while the
    // next one goes in, so the longest chain sets the run.
    cycles = 2 * longest + 16;
    sent = new[cycles];

    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = sent[cycle - length[chain]][chain] ^ inversion[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 4) begin
              $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b",
                       chain, cycle, scan_out[chain], expected);
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        seed = next_random(seed);
        sent[cycle][chain] = seed[16];
      end
      scan_in = sent[cycle];
    end

    // Results
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d length %0d inversion %0d compared %0d mismatches %0d",
               chain, length[chain], inversion[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < length[chain]) failed++;
    end
    if (failed != 0) begin
      $fatal(1, "scan_shift: FAIL, %0d of %0d chains differ", failed, CHAINS);
    end
    $display("scan_shift: PASS, %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  end

endmodule
