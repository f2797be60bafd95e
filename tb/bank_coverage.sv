// Coherent bank coverage of the RTL, bound into the bench for make check-banks
module bank_coverage;

  localparam int PARTITIONS = 8;
  localparam int BANKS = 4;
  localparam int WRITTEN = 0;
  localparam int LANE_READ = 1;
  localparam int FOLD_READ = 2;
  localparam string KIND_NAME[3] = '{"written", "read by the lanes", "read by the fold"};

  // Addresses seen per kind, partition and bank, in the program under way and in the whole run
  bit [63:0] program_seen[3][PARTITIONS][BANKS];
  bit [63:0] run_seen[3][PARTITIONS][BANKS];
  int programs_reported = 0;

  function automatic void mark(int kind, int p, int b, logic [5:0] address);
    program_seen[kind][p][b][address] = 1'b1;
  endfunction

  // Bank ports
  // The lane and fold read registers load on the same edge as the read enables, so at the
  // edge at which a bank samples its read enable they tell the two kinds of read apart.
  for (genvar p = 0; p < PARTITIONS; p++) begin : partitions
    for (genvar b = 0; b < BANKS; b++) begin : banks
      always @(posedge ndola_tb.dut.partitions[p].partition.coherent.clk) begin
        if (ndola_tb.dut.partitions[p].partition.coherent.banks[b].bank.write_enable === 1'b1)
          mark(WRITTEN, p, b, ndola_tb.dut.partitions[p].partition.coherent.banks[b].bank.write_address);
        if (ndola_tb.dut.partitions[p].partition.coherent.banks[b].bank.read_enable === 1'b1) begin
          if (ndola_tb.dut.partitions[p].partition.coherent.fold_read === 1'b1)
            mark(FOLD_READ, p, b, ndola_tb.dut.partitions[p].partition.coherent.banks[b].bank.read_address);
          else
            mark(LANE_READ, p, b, ndola_tb.dut.partitions[p].partition.coherent.banks[b].bank.read_address);
        end
      end
    end
  end

  // One line per kind, and one per partition that missed an address. Bit a of a mask is
  // address a, which is word a mod 4 of slot a / 4.
  function automatic int report(string scope, bit [63:0] seen[3][PARTITIONS][BANKS]);
    int missing = 0;
    for (int kind = 0; kind < 3; kind++) begin
      int banks_full = 0;
      int addresses = 0;
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int b = 0; b < BANKS; b++) begin
          addresses += $countones(seen[kind][p][b]);
          if (&seen[kind][p][b]) banks_full++;
        end
      end
      missing += PARTITIONS * BANKS * 64 - addresses;
      $display("bench: coherent banks %s, %s: %0d of %0d addresses, every address of %0d of %0d banks",
               scope, KIND_NAME[kind], addresses, PARTITIONS * BANKS * 64, banks_full, PARTITIONS * BANKS);
      for (int p = 0; p < PARTITIONS; p++) begin
        bit [63:0] masks[BANKS] = seen[kind][p];
        if (&masks[0] && &masks[1] && &masks[2] && &masks[3]) continue;
        if (masks[0] == masks[1] && masks[0] == masks[2] && masks[0] == masks[3])
          $display("bench:   partition %0d, every bank: addresses %h", p, masks[0]);
        else
          $display("bench:   partition %0d, banks 0 to 3: addresses %h %h %h %h", p, masks[0], masks[1], masks[2], masks[3]);
      end
    end
    return missing;
  endfunction

  function automatic void close_program();
    string name = programs_reported < ndola_tb.programs.size() ? ndola_tb.programs[programs_reported] : "?";
    void'(report($sformatf("in program %s", name), program_seen));
    for (int kind = 0; kind < 3; kind++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int b = 0; b < BANKS; b++) begin
          run_seen[kind][p][b] |= program_seen[kind][p][b];
          program_seen[kind][p][b] = '0;
        end
      end
    end
    programs_reported++;
  endfunction

  always @(ndola_tb.programs_run) begin
    while (programs_reported < ndola_tb.programs_run) close_program();
  end

  // The bench's own verdict is printed by then, so a miss prints a verdict of its own.
  final begin
    int missing;
    while (programs_reported < ndola_tb.programs_run) close_program();
    missing = report($sformatf("over %0d programs", programs_reported), run_seen);
    if (missing == 0) $display("BANK COVERAGE PASS");
    else $display("BANK COVERAGE FAIL: %0d bank addresses never exercised", missing);
  end

endmodule

bind ndola_tb bank_coverage coverage ();
