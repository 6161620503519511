`timescale 1ns/10ps

module capture_tb;

  localparam real PERIOD = 40.0;

  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg scan_en = 1'b1;

  `include "dut.vh"

  reg [INPUT_BITS - 1:0] input_words [0:PATTERNS - 1];
  reg [SRAM_WIDTH - 1:0] sram_words [0:PATTERNS * SRAM_WORDS];
`ifdef NETLIST
  reg [CHAINS - 1:0] shift_words [0:PATTERNS * SHIFT - 1];
  reg [FLOPS - 1:0] states [0:PATTERNS - 1];
  reg [FLOPS - 1:0] sampled;
`else
  reg [SLOTS - 1:0] states [0:PATTERNS - 1];
  reg [SLOTS - 1:0] state;
  reg [SLOTS - 1:0] result;
`endif

  string data;
  string output_file;
  integer output_handle;
  integer first;
  integer last;
  integer pattern;
  integer cycles;
  integer same_cycle;
  integer load_mismatches;
  integer protocol_errors;
  integer flop;

`ifdef NETLIST
  `include "netlist.vh"
`else
  `include "rtl.vh"
`endif

  // protocol: one clk pulse, then one hclk pulse in a later test cycle
  integer clk_pulses = 0;
  integer hclk_pulses = 0;
  integer clk_cycle = -1;
  integer hclk_cycle = -1;
  reg capturing = 1'b0;

  function integer test_cycle;
    test_cycle = $rtoi($realtime / PERIOD);
  endfunction

  always @(posedge clk) begin
    if (!scan_en) begin
      clk_pulses = clk_pulses + 1;
      clk_cycle = test_cycle();
      if (hclk_cycle == clk_cycle) begin
        $display("capture: clk and hclk rise in the same test cycle %0d", clk_cycle);
        protocol_errors = protocol_errors + 1;
      end
    end
  end

  always @(posedge hclk) begin
    if (!scan_en) begin
      hclk_pulses = hclk_pulses + 1;
      hclk_cycle = test_cycle();
      if (clk_cycle == hclk_cycle) begin
        $display("capture: clk and hclk rise in the same test cycle %0d", hclk_cycle);
        protocol_errors = protocol_errors + 1;
      end
    end
  end

  always @(negedge scan_en) begin
    capturing = 1'b1;
    clk_pulses = 0;
    hclk_pulses = 0;
  end

  always @(posedge scan_en) begin
    if (capturing && (clk_pulses != 1 || hclk_pulses != HCLK_PULSES)) begin
      $display("capture: pattern %0d took %0d clk and %0d hclk capture pulses", pattern, clk_pulses,
               hclk_pulses);
      protocol_errors = protocol_errors + 1;
    end
    capturing = 1'b0;
  end

  // one test cycle with the given clocks
  task tick(input pulse_clk, input pulse_hclk);
    begin
      #(PERIOD / 2);
      clk = pulse_clk;
      hclk = pulse_hclk;
      #(PERIOD / 2);
      clk = 1'b0;
      hclk = 1'b0;
      cycles = cycles + 1;
    end
  endtask

`ifdef NETLIST
  // scan_out is read at the start of each cycle, before its shift edge
  task shift(input integer next, input integer unload);
    integer position;
    begin
      if (unload >= 0)
        $fwrite(output_handle, "%0d ", unload);
      for (position = 0; position < SHIFT; position = position + 1) begin
        if (unload >= 0)
          $fwrite(output_handle, "%b", scan_out);
        #(PERIOD / 4);
        scan_en = 1'b1;
        scan_in = next >= 0 ? shift_words[next * SHIFT + position] : '0;
        #(PERIOD / 4);
        clk = 1'b1;
        hclk = HCLK_PULSES != 0;
        #(PERIOD / 2);
        clk = 1'b0;
        hclk = 1'b0;
        cycles = cycles + 1;
      end
      if (unload >= 0)
        $fwrite(output_handle, "\n");
    end
  endtask
`endif

  // the inputs and SRAM contents go in while clk is low, ahead of the capture edge
  task capture(input integer index);
    begin
      #(PERIOD / 4);
      scan_en = 1'b0;
      inputs = input_words[index];
      load_sram(index);
`ifndef NETLIST
      state = states[index];
      deposit_state;
`endif
      #(PERIOD / 4);
      clk = 1'b1;
      hclk = same_cycle != 0 && HCLK_PULSES != 0;
      #(PERIOD / 2);
      clk = 1'b0;
      hclk = 1'b0;
      cycles = cycles + 1;
      if (HCLK_PULSES != 0 && same_cycle == 0)
        tick(1'b0, 1'b1);
    end
  endtask

  initial begin
    if (!$value$plusargs("data=%s", data) || !$value$plusargs("output=%s", output_file) ||
        !$value$plusargs("first=%d", first) || !$value$plusargs("last=%d", last)) begin
      $display("capture: missing plusargs");
      $finish;
    end
    same_cycle = $test$plusargs("same_cycle");
`ifdef NETLIST
    $readmemh({data, "/shift.hex"}, shift_words);
    $readmemh({data, "/states.hex"}, states);
`else
    $readmemh({data, "/rtl_states.hex"}, states);
`endif
    $readmemh({data, "/inputs.hex"}, input_words);
    $readmemh({data, "/sram.hex"}, sram_words);
    output_handle = $fopen(output_file, "w");
    cycles = 0;
    load_mismatches = 0;
    protocol_errors = 0;
    pattern = first;

`ifdef NETLIST
    shift(first, -1);
    for (pattern = first; pattern <= last; pattern = pattern + 1) begin
      sample_state;
      for (flop = 0; flop < FLOPS; flop = flop + 1) begin
        if (sampled[flop] !== states[pattern][flop]) begin
          if (load_mismatches == 0)
            $display("capture: pattern %0d first load mismatch at flop %0d, %b loaded, %b expected", pattern,
                     flop, sampled[flop], states[pattern][flop]);
          load_mismatches = load_mismatches + 1;
        end
      end
      capture(pattern);

      // the run is void after a protocol error, so it ends once the pulse counts are checked too
      if (protocol_errors != 0) begin
        #(PERIOD / 4);
        scan_en = 1'b1;
        break;
      end
      shift(pattern < PATTERNS - 1 ? pattern + 1 : -1, pattern);
    end
    $display("capture: netlist patterns %0d to %0d, %0d test cycles, %0d load mismatches, %0d protocol errors, %0s",
             first, last, cycles, load_mismatches, protocol_errors,
             load_mismatches == 0 && protocol_errors == 0 ? "pass" : "FAIL");
`else
    // a cycle with scan_en high and no clock stands in for the shift
    for (pattern = first; pattern <= last; pattern = pattern + 1) begin
      #(PERIOD / 4);
      scan_en = 1'b1;
      #(PERIOD * 3 / 4);
      cycles = cycles + 1;
      capture(pattern);
      read_state;
      $fwrite(output_handle, "%0d %b\n", pattern, result);
    end
    #(PERIOD / 4);
    scan_en = 1'b1;
    $display("capture: rtl patterns %0d to %0d, %0d test cycles, %0d protocol errors, %0s", first, last, cycles,
             protocol_errors, protocol_errors == 0 ? "pass" : "FAIL");
`endif
    $fclose(output_handle);
    $finish;
  end

endmodule
