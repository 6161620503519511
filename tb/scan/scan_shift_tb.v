`timescale 1ns/10ps

module scan_shift_tb;

  localparam real PERIOD = 40.0;
  localparam MARGIN = 256;
  localparam MAX_CYCLES = 8192;

  reg clk = 1'b0;
  reg hclk = 1'b0;

  `include "dut.vh"

  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) hclk = ~hclk;

  reg [31:0] setup [0:2 * CHAINS - 1];
  reg [CHAINS - 1:0] history [0:MAX_CYCLES - 1];
  reg [31:0] lfsr [0:CHAINS - 1];
  integer length [0:CHAINS - 1];
  integer compared [0:CHAINS - 1];
  integer mismatches [0:CHAINS - 1];
  reg [1023:0] chains_file;
  integer cycles;
  integer cycle;
  integer chain;
  integer entry;
  integer position;
  integer failed;
  reg expected;

  initial begin
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $display("scan shift: no +chains file");
      $finish;
    end
    for (entry = 0; entry < 2 * CHAINS; entry = entry + 1)
      setup[entry] = 32'hxxxxxxxx;
    $readmemh(chains_file, setup);

    cycles = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (^setup[2 * chain] === 1'bx || ^setup[2 * chain + 1] === 1'bx) begin
        $display("scan shift: chain %0d missing from %0s", chain, chains_file);
        $finish;
      end
      length[chain] = setup[2 * chain];
      if (length[chain] + MARGIN > cycles)
        cycles = length[chain] + MARGIN;
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    if (cycles > MAX_CYCLES) begin
      $display("scan shift: %0d cycles exceed the history of %0d", cycles, MAX_CYCLES);
      $finish;
    end

    // one bit a chain before each rising edge, scan_out read after the falling edge
    scan_in = '0;
    #(PERIOD / 4);
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        lfsr[chain] = {lfsr[chain][30:0], 1'b0} ^ (lfsr[chain][31] ? 32'h0040_0007 : 32'h0);
        scan_in[chain] = lfsr[chain][0];
      end
      history[cycle] = scan_in;

      @(posedge clk);
      @(negedge clk);
      #(PERIOD / 4);

      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        position = cycle + 1 - length[chain];
        if (position >= 0) begin
          expected = history[position][chain] ^ setup[2 * chain + 1][0];
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0)
              $display("scan shift: chain %0d first mismatch at cycle %0d, scan_out %b, expected %b",
                       chain, cycle, scan_out[chain], expected);
            mismatches[chain] = mismatches[chain] + 1;
          end
        end
      end
    end

    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d: length %0d, %0d bits compared, %0d mismatches, %0s", chain, length[chain],
               compared[chain], mismatches[chain], mismatches[chain] == 0 ? "pass" : "FAIL");
      if (mismatches[chain] != 0 || compared[chain] < MARGIN)
        failed = failed + 1;
    end
    $display("scan shift: %0d cycles at %0.1f ns, %0s", cycles, PERIOD, failed == 0 ? "pass" : "FAIL");
    $finish;
  end

endmodule
