// Scan shift of a pseudo-random sequence through every chain of a gate-level netlist.
`timescale 1ns/1ps
module scan_shift_tb;

  parameter int CHAINS = 4;

  // SHIFT CLOCK
  logic shift_clock;

  initial shift_clock = 1'b0;

  always #5 shift_clock = !shift_clock;

  // DEVICE
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_dut dut (
    .shift_clock (shift_clock),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CHAIN TABLE
  // One line a chain, written by the chain trace: number, scan flops, and 1
  // where the chain inverts its data.
  int chain_length [CHAINS];
  bit chain_inverted [CHAINS];
  bit chain_listed [CHAINS];
  int longest;

  task automatic read_table();
    string path;
    int    table_file;
    int    fields;
    int    number;
    int    length;
    int    inverted;
    int    lines;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN FAIL no chain table given (+chains=FILE)");
    end
    table_file = $fopen(path, "r");
    if (table_file == 0) begin
      $fatal(1, "SCAN FAIL cannot open %0s", path);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_listed[chain] = 1'b0;
    end
    lines = 0;
    while (!$feof(table_file)) begin
      fields = $fscanf(table_file, "%d %d %d\n", number, length, inverted);
      if (fields == -1) begin
        break;
      end
      lines++;
      if (fields != 3 || number < 0 || number >= CHAINS || length < 1 || inverted > 1 || chain_listed[number]) begin
        $fatal(1, "SCAN FAIL %0s line %0d is not a new chain of %0d", path, lines, CHAINS);
      end
      chain_listed[number] = 1'b1;
      chain_length[number] = length;
      chain_inverted[number] = inverted[0];
    end
    $fclose(table_file);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!chain_listed[chain]) begin
        $fatal(1, "SCAN FAIL chain %0d missing from %0s", chain, path);
      end
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end
  endtask

  // SHIFT AND COMPARE
  // Each chain gets its own random bits, so that two chains swapped at their
  // ports cannot pass. The bit driven before edge k leaves a chain of L flops
  // after edge k + L - 1 and is sampled at the falling edge that follows.
  logic [CHAINS-1:0] stimulus [];
  logic [CHAINS-1:0] random_bits;
  logic [CHAINS-1:0] sent_bits;
  int                errors [CHAINS];
  int                sequence_length;
  int                cycles;
  int                failed;

  initial begin
    read_table();
    sequence_length = 2 * longest + 32;
    cycles = sequence_length + longest;
    stimulus = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        random_bits[chain] = 1'($urandom_range(1, 0));
      end
      stimulus[cycle] = random_bits;
    end
    $display("SCAN %0d chains, longest %0d, %0d bits a chain, %0d shift cycles", CHAINS, longest,
             sequence_length, cycles);

    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      @(posedge shift_clock);
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        logic expected;

        bit_index = cycle + 1 - chain_length[chain];
        if (bit_index < 0 || bit_index >= sequence_length) begin
          continue;
        end
        sent_bits = stimulus[bit_index];
        expected = sent_bits[chain] ^ chain_inverted[chain];
        if (scan_out[chain] !== expected) begin
          if (errors[chain] < 3) begin
            $display("SCAN MISMATCH chain %0d bit %0d at %0t: got %b, expected %b", chain, bit_index, $time,
                     scan_out[chain], expected);
          end
          errors[chain]++;
        end
      end
      if (cycle % 1000 == 999) begin
        $display("SCAN cycle %0d of %0d", cycle + 1, cycles);
      end
    end

    // RESULT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d %0s %0d errors in %0d bits", chain, chain_length[chain],
               chain_inverted[chain] ? "inverting" : "non-inverting", errors[chain], sequence_length);
      if (errors[chain] != 0) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
