`timescale 1ns/1ps

module tcpa_tb;

  // register map
  localparam logic [11:0] HSTATUS = 12'h000;
  localparam logic [11:0] CTRL = 12'h010;
  localparam logic [11:0] STATUS = 12'h014;
  localparam logic [11:0] PE_MASK = 12'h018;
  localparam logic [11:0] STREAM_STALLS = 12'h01C;
  localparam logic [11:0] XBAR_SEL0 = 12'h020;
  localparam logic [11:0] XBAR_SEL1 = 12'h024;
  localparam logic [11:0] AG_BASE = 12'h040;
  localparam logic [11:0] AG_COUNT = 12'h044;
  localparam logic [11:0] CONFIG_WINDOW = 12'h800;
  localparam logic [11:0] PE_CTRL = CONFIG_WINDOW + 12'h0A0;
  localparam logic [11:0] LINK_SEL = CONFIG_WINDOW + 12'h0A4;

  // ahb encodings
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] BUSY = 2'd1;
  localparam logic [1:0] NONSEQ = 2'd2;
  localparam logic [1:0] SEQ = 2'd3;
  localparam logic [2:0] WORD = 3'd2;

  // halt in place: add zero+zero to nowhere, jump to itself
  localparam logic [31:0] HALT = 32'h0DDC_0060;

  localparam int UNLIMITED = 32'h7fff_ffff;
  localparam real DRIVE_DELAY = 1.0;
  localparam int FILE_WORDS = 16384;

  // clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  real clk_period = 7.407;
  real hclk_period = 10.0;

  // dut ports
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = WORD;
  logic ahb_hready;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  tcpa_top dut (
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .s_axis_tdata(s_axis_tdata),
    .m_axis_tdata(m_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .hclk(hclk),
    .hresetn(hresetn),
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name = "";
  bit checks_on = 1'b0;
  int cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 7.407;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // hclk is asynchronous to clk, so it starts at an unrelated phase
  initial begin
    #3.1;
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  always @(negedge clk)
    cycle <= cycle + 1;

  bit failed = 1'b0;

  // the calling process runs on to the end of the time step, so the pass line checks the flag
  task automatic fail(input string message);
    $display("BENCH FAIL %s (cycle %0d, %0t)", message, cycle, $time);
    failed = 1'b1;
    $finish;
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
  endtask

  // generated input traffic

  function automatic logic [63:0] hub_data(input int beat);
    logic [63:0] value;
    value = 64'(beat) * 64'h9E37_79B9_7F4A_7C15 + 64'h0123_4567_89AB_CDEF;
    value = value ^ (value >> 29);
    value = value * 64'hBF58_476D_1CE4_E5B9;
    value = value ^ (value >> 32);
    return value;
  endfunction

  // buffer word of an input lane, lanes 2 and 3 on odd beats
  function automatic logic [31:0] lane_word(input int lane, input int block, input int word);
    logic [63:0] beat;
    if (lane < 0)
      return 32'h0;
    beat = hub_data(block * 256 + 2 * word + lane / 2);
    return (lane % 2 == 0) ? beat[31:0] : beat[63:32];
  endfunction

  // input stream

  logic [67:0] in_words [0:FILE_WORDS-1];
  bit in_generated = 1'b0;
  int in_total = 0;
  int in_next = 0;
  int in_accepted = 0;
  int in_gaps = 0;
  int in_stop_at = UNLIMITED;
  int in_tlast_cycle = 0;
  int in_cycle [0:FILE_WORDS-1];
  int in_first_after_start = -1;
  bit in_watch_start = 1'b0;
  logic [31:0] in_random = 32'h1234_5678;

  function automatic logic [31:0] lfsr(input logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      if (in_accepted < FILE_WORDS)
        in_cycle[in_accepted] = cycle;
      if (s_axis_tlast)
        in_tlast_cycle = cycle;
      if (in_watch_start) begin
        in_first_after_start = in_next;
        in_watch_start = 1'b0;
      end
      in_accepted = in_accepted + 1;
      in_next = in_next + 1;
    end
    if (checks_on && !rst_n && s_axis_tready !== 1'b0)
      fail("s_axis_tready is not 0 while the core domain is in reset");

    in_random = lfsr(in_random);
    if (s_axis_tvalid && s_axis_tready !== 1'b1 && in_next < in_total) begin
      // a beat once offered stays offered
    end else if (in_next < in_total && in_next < in_stop_at && !(in_gaps != 0 && in_random[2:0] < 3'(in_gaps))) begin
      s_axis_tvalid <= 1'b1;
      if (in_generated) begin
        s_axis_tdata <= hub_data(in_next);
        s_axis_tlast <= (in_next % 256) == 255;
      end else begin
        s_axis_tdata <= in_words[in_next][63:0];
        s_axis_tlast <= in_words[in_next][64];
      end
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tlast <= 1'b0;
    end
  end

  // result stream

  localparam int OUT_NONE = 0;
  localparam int OUT_CASE = 1;
  localparam int OUT_GENERATED = 2;

  logic [67:0] expected_words [0:FILE_WORDS-1];
  int out_mode = OUT_NONE;
  int out_total = 0;
  int out_count = 0;
  int out_gaps = 0;
  bit out_hold = 1'b0;
  int out_beat = 0;
  int out_blocks = 0;
  int out_hub_block = 0;
  int out_first_cycle = 0;
  int out_cycle [0:FILE_WORDS-1];
  int lane_source [0:3];
  bit out_held = 1'b0;
  logic [64:0] out_held_beat = '0;
  logic [31:0] out_random = 32'h8765_4321;

  // With ag_mode set, buffers run their own address patterns and a block number counts result blocks
  // from the start of the configuration. Write k of a result buffer holds the k-th read of its source
  // lane, counted across input blocks.
  bit ag_mode = 1'b0;
  int ag_reads = 128;
  int ag_first_block = 0;
  int ag_read_order [0:3][0:255];
  int ag_write_index [0:3][0:127];

  // Processing element programs of the array run: a setup part in the low instruction words, then a
  // six-word loop at the top of the memory that turns every input word x into
  //   y = narrow(x * r3 + (x + r1) * r6) + t + ((t >>> r4) op r5), with t = (x + r1) ^ r2
  int instr_depth = 18;
  logic [31:0] program_word [0:11][0:23];
  logic [15:0] sweep_preload [0:7];
  logic [15:0] sweep_register [0:11][0:7];
  int sweep_shift [0:11];
  int sweep_op [0:11];
  int sweep_chain [0:3][0:11];
  int sweep_length [0:3];

  function automatic logic [31:0] instruction(input int imm, input int alu_op, input int a, input int b,
                                              input int destination, input int mac_op, input int mac_source,
                                              input int mac_register, input int branch, input int target);
    return {1'(imm), 3'(alu_op), 4'(a), 4'(b), 4'(destination), 2'(mac_op), 4'(mac_source), 3'(mac_register),
            2'(branch), 5'(target)};
  endfunction

  function automatic logic [15:0] alu(input int op, input logic [15:0] a, input logic [15:0] b);
    case (op)
      0: return a + b;
      1: return a - b;
      2: return a & b;
      3: return a | b;
      4: return a ^ b;
      5: return $signed(a) >>> b[3:0];
      6: return a << b[3:0];
      default: return a;
    endcase
  endfunction

  function automatic logic [15:0] narrow(input logic [31:0] acc, input int shift);
    logic signed [32:0] sum;
    sum = $signed({acc[31], acc});
    if (shift > 0)
      sum = sum + (33'sd1 <<< (shift - 1));
    sum = sum >>> shift;
    if (sum > 33'sd32767)
      return 16'h7FFF;
    if (sum < -33'sd32768)
      return 16'h8000;
    return sum[15:0];
  endfunction

  function automatic logic [15:0] sweep_word(input int pe, input logic [15:0] x);
    logic [15:0] sum;
    logic [15:0] value;
    logic signed [31:0] acc;
    sum = x + sweep_register[pe][1];
    acc = $signed(x) * $signed(sweep_register[pe][3]) + $signed(sum) * $signed(sweep_register[pe][6]);
    value = sum ^ sweep_register[pe][2];
    value = value + alu(sweep_op[pe], alu(5, value, sweep_register[pe][4]), sweep_register[pe][5]);
    return narrow(acc, sweep_shift[pe]) + value;
  endfunction

  function automatic logic [15:0] sweep_lane(input int lane, input logic [15:0] x);
    logic [15:0] value;
    value = x;
    for (int i = 0; i < sweep_length[lane]; i++)
      value = sweep_word(sweep_chain[lane][i], value);
    return value;
  endfunction

  function automatic logic [31:0] result_word(input int lane, input int block, input int word);
    int source;
    int position;
    logic [31:0] value;
    source = lane_source[lane];
    if (!ag_mode || source < 0) begin
      value = lane_word(source, block, word);
      if (source >= 0 && sweep_length[lane] > 0)
        value = {sweep_lane(lane, value[31:16]), sweep_lane(lane, value[15:0])};
      return value;
    end
    position = block * 128 + ag_write_index[lane][word];
    return lane_word(source, ag_first_block + position / ag_reads, ag_read_order[source][position % ag_reads]);
  endfunction

  function automatic logic [64:0] generated_result(input int block, input int beat);
    int word;
    word = beat / 2;
    if (beat % 2 == 0)
      return {beat == 255, result_word(1, block, word), result_word(0, block, word)};
    return {beat == 255, result_word(3, block, word), result_word(2, block, word)};
  endfunction

  always @(posedge clk) begin : result_monitor
    logic [64:0] expected;
    if (checks_on && !rst_n) begin
      if (m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid is not 0 while the core domain is in reset");
      out_held = 1'b0;
      out_beat = 0;
      out_hub_block = -1;
    end

    // an offered beat must stay offered, unchanged, until it is taken
    if (checks_on && rst_n && out_held) begin
      if (m_axis_tvalid !== 1'b1)
        fail("m_axis_tvalid fell before the beat was accepted");
      else if ({m_axis_tlast, m_axis_tdata} !== out_held_beat)
        fail("m_axis beat changed before it was accepted");
    end
    out_held = checks_on && rst_n && m_axis_tvalid === 1'b1 && !m_axis_tready;
    out_held_beat = {m_axis_tlast, m_axis_tdata};

    if (checks_on && rst_n && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      if (out_count < FILE_WORDS)
        out_cycle[out_count] = cycle;
      if (out_beat == 0)
        out_first_cycle = cycle;
      case (out_mode)
        OUT_CASE: begin
          if (out_count >= out_total)
            fail($sformatf("result beat %0d beyond the %0d expected", out_count, out_total));
          expected = expected_words[out_count][64:0];
          if ({m_axis_tlast, m_axis_tdata} !== expected)
            fail($sformatf("result beat %0d: got tlast %b tdata %016h, expected tlast %b tdata %016h",
                           out_count, m_axis_tlast, m_axis_tdata, expected[64], expected[63:0]));
        end
        OUT_GENERATED: begin
          if (out_hub_block < 0)
            fail($sformatf("result beat %0d arrived before any whole input block", out_count));
          expected = generated_result(out_hub_block, out_beat);
          if ({m_axis_tlast, m_axis_tdata} !== expected)
            fail($sformatf("result block %0d (source block %0d) beat %0d: got tlast %b tdata %016h, expected tlast %b tdata %016h",
                           out_blocks, out_hub_block, out_beat, m_axis_tlast, m_axis_tdata, expected[64], expected[63:0]));
        end
        default:
          fail($sformatf("unexpected result beat %016h", m_axis_tdata));
      endcase
      out_count = out_count + 1;
      out_beat = out_beat + 1;
      if (out_beat == 256) begin
        out_beat = 0;
        out_blocks = out_blocks + 1;
        out_hub_block = out_hub_block + 1;
      end
    end

    out_random = lfsr(out_random);
    m_axis_tready <= !out_hold && !(out_gaps != 0 && out_random[2:0] < 3'(out_gaps));
  end

  // stream stall reference

  // The core carries out each access at an edge inside the crossing, which the ports do not show, so
  // each field is known as a range. The low end counts only the edges that follow the last clear for
  // certain, the high end every edge that may.
  localparam int STALL_LIMIT = 32'hFFFF;
  int stall_low [0:1] = '{0, 0};
  int stall_high [0:1] = '{0, 0};
  int stall_total [0:1] = '{0, 0};
  int counted_edges = 0;
  int core_edges = 0;

  function automatic int stall_step(input int value);
    return (value < STALL_LIMIT) ? value + 1 : STALL_LIMIT;
  endfunction

  // nothing counts until the third edge after rst_n rises, behind the reset synchronizer
  always @(posedge clk or negedge rst_n) begin : stall_monitor
    logic stalled [0:1];
    if (!rst_n) begin
      core_edges = 0;
      stall_low = '{0, 0};
      stall_high = '{0, 0};
    end else begin
      if (core_edges < 3)
        core_edges = core_edges + 1;
      stalled[0] = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b0;
      stalled[1] = m_axis_tvalid === 1'b1 && m_axis_tready === 1'b0;
      if (core_edges == 3) begin
        counted_edges = counted_edges + 1;
        for (int f = 0; f < 2; f++)
          if (stalled[f]) begin
            stall_total[f] = stall_total[f] + 1;
            stall_low[f] = stall_step(stall_low[f]);
            stall_high[f] = stall_step(stall_high[f]);
          end
      end
    end
  end

  // ahb master, with the bus multiplexer of the other slaves

  logic bus_dp_ours = 1'b0;
  logic bus_other_ready = 1'b1;
  assign ahb_hready = bus_dp_ours ? ahb_hreadyout : bus_other_ready;

  localparam int XFER_MAX = 16;
  logic xfer_sel [0:XFER_MAX-1];
  logic [1:0] xfer_trans [0:XFER_MAX-1];
  logic xfer_write [0:XFER_MAX-1];
  logic [2:0] xfer_size [0:XFER_MAX-1];
  logic [11:0] xfer_addr [0:XFER_MAX-1];
  logic [31:0] xfer_wdata [0:XFER_MAX-1];
  int xfer_other_waits [0:XFER_MAX-1];
  logic xfer_error [0:XFER_MAX-1];
  logic [31:0] xfer_rdata [0:XFER_MAX-1];
  int xfer_waits [0:XFER_MAX-1];
  int xfer_count = 0;
  bit master_keeps_running = 1'b0;

  task automatic xfer_add(input logic sel, input logic [1:0] trans, input logic write, input logic [2:0] size,
                          input logic [11:0] addr, input logic [31:0] wdata, input int other_waits);
    xfer_sel[xfer_count] = sel;
    xfer_trans[xfer_count] = trans;
    xfer_write[xfer_count] = write;
    xfer_size[xfer_count] = size;
    xfer_addr[xfer_count] = addr;
    xfer_wdata[xfer_count] = wdata;
    xfer_other_waits[xfer_count] = other_waits;
    xfer_error[xfer_count] = 1'b0;
    xfer_rdata[xfer_count] = '0;
    xfer_waits[xfer_count] = 0;
    xfer_count = xfer_count + 1;
  endtask

  task automatic bus_idle;
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
  endtask

  task automatic bus_address(input int index);
    ahb_hsel = xfer_sel[index];
    ahb_htrans = xfer_trans[index];
    ahb_hwrite = xfer_write[index];
    ahb_hsize = xfer_size[index];
    ahb_haddr = xfer_addr[index];
  endtask

  // Runs the transfer list pipelined. With aligned set the caller stands on an hclk edge and the first
  // address phase goes out in this cycle. Returns cut when an ahb reset is seen. The reset ends the
  // sequence unless master_keeps_running is set, for a master that is not reset with the slave.
  // Outputs are sampled at the edge and inputs change DRIVE_DELAY after it, so that no flop of the
  // design can take a new value at the edge it was driven on.
  task automatic xfer_run(input bit aligned, output bit cut);
    int next;
    int data_phase;
    bit data_valid;
    int address_phase;
    bit address_valid;
    int waits;
    int other_left;
    bit ready;
    cut = 1'b0;
    if (!aligned)
      @(posedge hclk);
    #(DRIVE_DELAY);
    bus_address(0);
    address_phase = 0;
    address_valid = 1'b1;
    data_phase = 0;
    data_valid = 1'b0;
    next = 1;
    waits = 0;
    other_left = 0;
    while (data_valid || address_valid) begin
      @(posedge hclk);
      if (!hresetn) begin
        cut = 1'b1;
        if (!master_keeps_running) begin
          #(DRIVE_DELAY);
          bus_idle();
          bus_dp_ours = 1'b0;
          bus_other_ready = 1'b1;
          return;
        end
      end
      ready = ahb_hready === 1'b1;
      if (ready && data_valid) begin
        xfer_error[data_phase] = bus_dp_ours ? ahb_hresp : 1'b0;
        xfer_rdata[data_phase] = ahb_hrdata;
        xfer_waits[data_phase] = waits;
      end
      #(DRIVE_DELAY);
      if (ready) begin
        data_valid = address_valid;
        data_phase = address_phase;
        waits = 0;
        if (address_valid) begin
          bus_dp_ours = xfer_sel[address_phase];
          ahb_hwdata = xfer_wdata[address_phase];
          other_left = xfer_sel[address_phase] ? 0 : xfer_other_waits[address_phase];
          bus_other_ready = other_left == 0;
        end else begin
          bus_dp_ours = 1'b0;
          bus_other_ready = 1'b1;
        end
        if (next < xfer_count) begin
          bus_address(next);
          address_phase = next;
          address_valid = 1'b1;
          next = next + 1;
        end else begin
          bus_idle();
          address_valid = 1'b0;
        end
      end else begin
        waits = waits + 1;
        if (waits > 400)
          fail($sformatf("ahb transfer to %03h held more than 400 cycles", xfer_addr[data_phase]));
        if (!bus_dp_ours) begin
          other_left = other_left - 1;
          bus_other_ready = other_left <= 0;
        end
      end
    end
  endtask

  // ERROR is two cycles: hreadyout low with hresp high, then both high
  logic ahb_error_first = 1'b0;
  always @(posedge hclk) begin
    if (checks_on && hresetn && bus_dp_ours) begin
      if (ahb_error_first && !(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1))
        fail("ERROR response did not finish in its second cycle");
      if (!ahb_error_first && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1)
        fail("ERROR response without its first cycle");
      ahb_error_first = ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1;
    end else begin
      ahb_error_first = 1'b0;
    end
  end

  task automatic ahb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic error, output logic [31:0] rdata);
    bit cut;
    xfer_count = 0;
    xfer_add(1'b1, NONSEQ, write, WORD, addr, wdata, 0);
    xfer_run(1'b0, cut);
    if (cut)
      fail($sformatf("ahb access to %03h cut by a reset", addr));
    error = xfer_error[0];
    rdata = xfer_rdata[0];
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    logic error;
    logic [31:0] rdata;
    ahb_access(1'b1, addr, data, error, rdata);
    if (error)
      fail($sformatf("write of %08h to %03h answered ERROR", data, addr));
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    logic error;
    ahb_access(1'b0, addr, '0, error, data);
    if (error)
      fail($sformatf("read of %03h answered ERROR", addr));
  endtask

  task automatic ahb_check(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    ahb_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read of %03h gave %08h, expected %08h under mask %08h", addr, data, expected, mask));
  endtask

  task automatic ahb_write_error(input logic [11:0] addr, input logic [31:0] data);
    logic error;
    logic [31:0] rdata;
    ahb_access(1'b1, addr, data, error, rdata);
    if (!error)
      fail($sformatf("write of %08h to %03h answered OKAY, expected ERROR", data, addr));
  endtask

  task automatic ahb_read_error(input logic [11:0] addr);
    logic error;
    logic [31:0] rdata;
    ahb_access(1'b0, addr, '0, error, rdata);
    if (!error)
      fail($sformatf("read of %03h answered OKAY, expected ERROR", addr));
  endtask

  task automatic wait_core_ready;
    logic [31:0] data;
    int tries;
    tries = 0;
    data = '0;
    while (data[0] !== 1'b1) begin
      ahb_read(HSTATUS, data);
      tries = tries + 1;
      if (tries > 50)
        fail("HSTATUS never showed the core domain out of reset");
    end
  endtask

  task automatic stalls_compare(input string what, input logic [31:0] data, input int low_input, input int low_result);
    int value;
    int low;
    string field;
    for (int f = 0; f < 2; f++) begin
      value = int'(data[16 * f +: 16]);
      if (f == 0) begin
        field = "input_stalls";
        low = low_input;
      end else begin
        field = "result_stalls";
        low = low_result;
      end
      if (value < low || value > stall_high[f])
        fail($sformatf("%s: STREAM_STALLS %s is %0d, expected %0d to %0d", what, field, value, low,
                       stall_high[f]));
    end
  endtask

  task automatic stalls_check(input string what, output logic [31:0] data);
    int low [0:1];
    low[0] = stall_low[0];
    low[1] = stall_low[1];
    ahb_read(STREAM_STALLS, data);
    stalls_compare(what, data, low[0], low[1]);
  endtask

  task automatic stalls_clear(input logic [31:0] data);
    stall_high = '{0, 0};
    ahb_write(STREAM_STALLS, data);
    stall_low = '{0, 0};
  endtask

  // common steps

  task automatic wait_in_accepted(input int count);
    int limit;
    limit = cycle + 4 * (count - in_accepted) + 4000;
    while (in_accepted < count) begin
      @(negedge clk);
      if (cycle > limit)
        fail($sformatf("input stream stuck at %0d accepted beats, waiting for %0d", in_accepted, count));
    end
  endtask

  task automatic wait_out_count(input int count);
    int limit;
    limit = cycle + 4 * (count - out_count) + 4000;
    while (out_count < count) begin
      @(negedge clk);
      if (cycle > limit)
        fail($sformatf("result stream stuck at %0d beats, waiting for %0d", out_count, count));
    end
  endtask

  // returns once the input stream has taken nothing for 200 cycles
  task automatic settle_input;
    int last;
    last = -1;
    while (in_accepted != last) begin
      last = in_accepted;
      clk_cycles(200);
    end
  endtask

  task automatic power_up;
    checks_on = 1'b0;
    // Both resets are released for three cycles and then asserted, so that every reset net falls
    // once. A net that starts low in simulation never triggers its flops' asynchronous reset, and
    // flops behind a closed clock gate would keep their initial values.
    rst_n = 1'b1;
    hresetn = 1'b1;
    clk_cycles(3);
    repeat (3) @(posedge hclk);
    rst_n = 1'b0;
    hresetn = 1'b0;
    in_total = 0;
    in_next = 0;
    in_accepted = 0;
    in_stop_at = UNLIMITED;
    out_mode = OUT_NONE;
    out_count = 0;
    out_beat = 0;
    out_blocks = 0;
    clk_cycles(20);
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    clk_cycles(4);
    checks_on = 1'b1;
    wait_core_ready();
  endtask

  task automatic set_lanes(input int lane0, input int lane1, input int lane2, input int lane3);
    lane_source[0] = lane0;
    lane_source[1] = lane1;
    lane_source[2] = lane2;
    lane_source[3] = lane3;
  endtask

  // input lane n straight to result lane n
  task automatic configure_pass_through;
    ahb_write(XBAR_SEL0, 32'h76FF_FFFF);
    ahb_write(XBAR_SEL1, 32'h0000_0098);
    set_lanes(0, 1, 2, 3);
  endtask

  task automatic start_array;
    in_watch_start = 1'b1;
    ahb_write(CTRL, 32'h1);
  endtask

  // first whole hub block that the array receives after a start
  function automatic int resync_block(input int first_beat);
    return (first_beat % 256 == 0) ? first_beat / 256 : first_beat / 256 + 1;
  endfunction

  // cases from tests/cases

  logic [63:0] script_words [0:FILE_WORDS-1];

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name, output int inputs, output int results);
    string folder;
    folder = {"tests/cases/", name, "/"};
    if (!file_exists({folder, "script.hex"}) || !file_exists({folder, "input.hex"}) ||
        !file_exists({folder, "expected.hex"}))
      fail($sformatf("case %s is missing from tests/cases", name));
    for (int i = 0; i < FILE_WORDS; i++) begin
      script_words[i] = {4'hF, 60'h0};
      in_words[i] = {3'b111, 65'h0};
      expected_words[i] = {3'b111, 65'h0};
    end
    $readmemh({folder, "script.hex"}, script_words);
    $readmemh({folder, "input.hex"}, in_words);
    $readmemh({folder, "expected.hex"}, expected_words);
    inputs = 0;
    while (inputs < FILE_WORDS && in_words[inputs][67:65] == 3'b000)
      inputs = inputs + 1;
    results = 0;
    while (results < FILE_WORDS && expected_words[results][67:65] == 3'b000)
      results = results + 1;
    if (inputs == FILE_WORDS || results == FILE_WORDS)
      fail($sformatf("case %s: a beat list has no end marker", name));
  endtask

  task automatic run_script(input string name);
    int pc;
    logic [3:0] op;
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] value;
    pc = 0;
    forever begin
      if (pc >= FILE_WORDS)
        fail($sformatf("case %s: script has no end", name));
      op = script_words[pc][63:60];
      addr = script_words[pc][43:32];
      data = script_words[pc][31:0];
      case (op)
        4'd0: ahb_write(addr, data);
        4'd1: begin
          mask = script_words[pc + 1][31:0];
          ahb_read(addr, value);
          if ((value & mask) !== (data & mask))
            fail($sformatf("case %s script line %0d: read of %03h gave %08h, expected %08h under mask %08h",
                           name, pc + 1, addr, value, data, mask));
          pc = pc + 1;
        end
        4'd2: wait_in_accepted(data);
        4'd3: wait_out_count(data);
        4'd4: clk_cycles(data);
        4'd5: ahb_write_error(addr, data);
        4'd6: ahb_read_error(addr);
        4'd15: return;
        default: fail($sformatf("case %s script line %0d: unknown operation %0d", name, pc + 1, op));
      endcase
      pc = pc + 1;
    end
  endtask

  task automatic run_case(input string name, input int valid_gaps, input int ready_gaps, input bit measure);
    int inputs;
    int results;
    int window_start;
    int window_end;
    int in_window;
    int out_window;
    int window_cycles;
    real in_rate;
    real out_rate;
    load_case(name, inputs, results);
    power_up();
    in_generated = 1'b0;
    in_gaps = valid_gaps;
    in_total = inputs;
    out_mode = OUT_CASE;
    out_total = results;
    out_gaps = ready_gaps;
    run_script(name);

    // no new input once the script has ended
    in_stop_at = in_next + 1;
    wait_out_count(results);
    clk_cycles(300);
    if (out_count != results)
      fail($sformatf("case %s: %0d result beats, expected %0d", name, out_count, results));
    $display("case %s: %0d input beats accepted, %0d result beats matched", name, in_accepted, out_count);

    if (measure) begin
      // steady state: from the first result beat to the last input beat, both streams busy
      if (results == 0 || inputs == 0)
        fail("workload has no traffic to measure");
      window_start = out_cycle[0];
      window_end = in_cycle[in_accepted - 1];
      window_cycles = window_end - window_start + 1;
      if (window_cycles < 512)
        fail($sformatf("workload steady-state window is only %0d cycles", window_cycles));
      in_window = 0;
      for (int i = 0; i < in_accepted; i++)
        if (in_cycle[i] >= window_start && in_cycle[i] <= window_end)
          in_window = in_window + 1;
      out_window = 0;
      for (int i = 0; i < out_count; i++)
        if (out_cycle[i] >= window_start && out_cycle[i] <= window_end)
          out_window = out_window + 1;
      in_rate = real'(in_window) / real'(window_cycles);
      out_rate = real'(out_window) / real'(window_cycles);
      // A beat carries two complex samples of two channels, four lane words, and every lane word passes
      // the three taps of its channel's chain, one MAC each, so a beat stands for 12 MACs.
      $display("FIGURE macs_per_cycle %0.3f", 12.0 * ((in_rate < out_rate) ? in_rate : out_rate));
      $display("FIGURE in_beats_per_cycle %0.3f", in_rate);
      $display("FIGURE out_beats_per_cycle %0.3f", out_rate);
      $display("FIGURE cycles %0d", window_cycles);
      $display("FIGURE window_start_ns %0.1f", (window_start + 0.5) * clk_period);
      $display("FIGURE window_end_ns %0.1f", (window_end + 1.5) * clk_period);
    end
  endtask

  // crossbar: every source to every destination, and the path latencies

  logic [3:0] xbar_select [0:9];
  logic [15:0] link_select [0:11];
  logic [15:0] link_written [0:11];
  bit route_seen [0:9][0:9];
  bit route_path [0:9][0:9];
  int latency [0:16];

  localparam int NORTH = 0;
  localparam int EAST = 1;
  localparam int SOUTH = 2;
  localparam int WEST = 3;
  localparam logic [15:0] SPINE_LOOP = 16'h0060;
  bit loop_program [0:11];
  bit halt_written [0:11];

  task automatic selects(input int d0, input int d1, input int d2, input int d3, input int d4,
                         input int d5, input int d6, input int d7, input int d8, input int d9);
    xbar_select[0] = 4'(d0);
    xbar_select[1] = 4'(d1);
    xbar_select[2] = 4'(d2);
    xbar_select[3] = 4'(d3);
    xbar_select[4] = 4'(d4);
    xbar_select[5] = 4'(d5);
    xbar_select[6] = 4'(d6);
    xbar_select[7] = 4'(d7);
    xbar_select[8] = 4'(d8);
    xbar_select[9] = 4'(d9);
  endtask

  // Tiles 0 to 5 are l0, l1, l2, r0, r1, r2 and crossbar ports 0 to 5; PE 2t+1 faces the spine.
  // A spine PE whose destination is selected turns its spine FIFO straight back out (east link from
  // the east FIFO) unless the configuration routes it otherwise.
  task automatic crossbar_config(input int index);
    for (int p = 0; p < 12; p++)
      link_select[p] = '0;
    case (index)
      // latency paths from input lane 0 to result lane 0
      0: selects(15, 15, 15, 15, 15, 15, 6, 15, 15, 15);
      1: selects(15, 6, 15, 15, 15, 15, 1, 15, 15, 15);
      2: begin
        selects(15, 6, 15, 15, 15, 15, 1, 15, 15, 15);
        link_select[3] = 16'h6080;
        link_select[2] = 16'h0060;
      end
      3: begin
        selects(15, 6, 15, 15, 15, 15, 1, 15, 15, 15);
        link_select[3] = 16'h0056;
        link_select[5] = 16'h0700;
      end
      4: selects(15, 6, 15, 15, 1, 15, 4, 15, 15, 15);

      // chains through all six spine PEs: three paths that together use every pair of PEs, each run
      // both ways, so that every PE reaches every other; the last PE feeds one result lane
      5: selects(6, 0, 5, 4, 2, 1, 3, 6, 6, 6);
      6: selects(1, 5, 4, 7, 3, 2, 6, 0, 7, 7);
      7: selects(2, 8, 1, 0, 5, 3, 7, 7, 4, 8);
      8: selects(3, 2, 0, 5, 9, 4, 8, 8, 8, 1);
      9: selects(4, 3, 6, 2, 1, 0, 5, 9, 9, 9);
      10: selects(5, 4, 3, 1, 0, 7, 9, 2, 6, 6);

      // spine PEs looped onto themselves, fed and drained through their neighbours
      11: begin
        selects(7, 1, 2, 9, 4, 5, 0, 3, 15, 15);
        for (int side = 0; side < 2; side++) begin
          link_select[6 * side + 1] = 16'h0086;
          link_select[6 * side + 3] = 16'h0076;
          link_select[6 * side + 5] = 16'h6070;
          link_select[6 * side + 4] = 16'h0600;
          link_select[6 * side + 2] = 16'h0500;
          link_select[6 * side + 0] = 16'h0050;
        end
      end
      12: begin
        selects(0, 7, 9, 3, 6, 9, 1, 5, 2, 4);
        for (int side = 0; side < 2; side++) begin
          link_select[6 * side + 3] = 16'h0680;
          link_select[6 * side + 1] = 16'h6050;
          link_select[6 * side + 0] = 16'h0006;
          link_select[6 * side + 2] = 16'h0070;
        end
      end

      // the remaining lane to PE and PE to result routes
      13: selects(8, 6, 7, 15, 15, 8, 2, 1, 0, 5);
      14: selects(9, 9, 15, 15, 7, 15, 4, 15, 1, 0);
      15: selects(15, 15, 8, 6, 8, 15, 15, 4, 3, 2);
      default: selects(15, 15, 15, 8, 15, 6, 15, 15, 5, 3);
    endcase
    for (int p = 0; p < 12; p++)
      loop_program[p] = 1'b0;
    for (int t = 0; t < 6; t++)
      if (xbar_select[t] < 10 && link_select[2 * t + 1] == 16'h0) begin
        link_select[2 * t + 1] = SPINE_LOOP;

        // from the first chains on, the loop-back is a two-word program moving the FIFO head to an
        // output register, a different one for each configuration and tile
        if (index >= 5) begin
          loop_program[2 * t + 1] = 1'b1;
          link_select[2 * t + 1] = 16'(1 + (index + t) % 4) << 4 * EAST;
        end
      end
  endtask

  // Follows a result lane back through the crossbar and the link selects to its input lane,
  // marking the crossbar routes on the way. Returns -1 for a lane left at none.
  function automatic int trace_lane(input int lane);
    int destination;
    int source;
    int pe;
    int direction;
    int code;
    int fifo;
    int steps;
    for (int s = 0; s < 10; s++)
      for (int d = 0; d < 10; d++)
        route_path[s][d] = 1'b0;
    destination = 6 + lane;
    source = int'(xbar_select[destination]);
    if (source > 9)
      return -1;
    steps = 0;
    forever begin
      route_path[source][destination] = 1'b1;
      if (source >= 6)
        return source - 6;
      pe = 2 * source + 1;
      direction = EAST;
      forever begin
        steps = steps + 1;
        if (steps > 40)
          return -2;
        code = int'(link_select[pe][4 * direction +: 4]);
        if (loop_program[pe] && code >= 1 && code <= 4)
          code = 5 + EAST;
        if (code < 5 || code > 8)
          return -2;
        fifo = code - 5;
        if (fifo == EAST && pe % 2 == 1) begin
          destination = pe / 2;
          source = int'(xbar_select[destination]);
          if (source > 9)
            return -2;
          break;
        end
        case (fifo)
          EAST: begin
            pe = pe + 1;
            direction = WEST;
          end
          WEST: begin
            if (pe % 2 == 0)
              return -2;
            pe = pe - 1;
            direction = EAST;
          end
          NORTH: begin
            if ((pe / 2) % 3 == 2)
              return -2;
            pe = pe + 2;
            direction = SOUTH;
          end
          default: begin
            if ((pe / 2) % 3 == 0)
              return -2;
            pe = pe - 2;
            direction = NORTH;
          end
        endcase
      end
    end
  endfunction

  logic [11:0] crossbar_halted = '0;

  task automatic load_crossbar_config(input int index);
    logic [31:0] select_low;
    logic [11:0] active;
    logic [11:0] programs;
    logic [11:0] halts;
    int lane;
    crossbar_config(index);
    select_low = '0;
    for (int d = 0; d < 8; d++)
      select_low[4 * d +: 4] = xbar_select[d];
    ahb_write(XBAR_SEL0, select_low);
    ahb_write(XBAR_SEL1, {24'h0, xbar_select[9], xbar_select[8]});
    active = '0;
    programs = '0;
    halts = '0;
    for (int p = 0; p < 12; p++) begin
      active[p] = link_select[p] != 16'h0;
      programs[p] = loop_program[p];
      halts[p] = active[p] && !loop_program[p] && !halt_written[p];
    end
    if (halts != '0) begin
      ahb_write(PE_MASK, {20'h0, halts});
      ahb_write(CONFIG_WINDOW, HALT);
    end
    for (int p = 0; p < 12; p++) begin
      if (halts[p])
        halt_written[p] = 1'b1;
      if (programs[p]) begin
        ahb_write(PE_MASK, 32'(1) << p);
        ahb_write(CONFIG_WINDOW, instruction(0, 7, 9, 0, 7 + int'(link_select[p][7:4]), 0, 0, 0, 0, 0));
        ahb_write(CONFIG_WINDOW + 12'h004, instruction(0, 7, 9, 0, 7 + int'(link_select[p][7:4]), 0, 0, 0, 3, 0));
        halt_written[p] = 1'b0;
      end
      if (active[p] && link_select[p] != link_written[p]) begin
        ahb_write(PE_MASK, 32'(1) << p);
        ahb_write(LINK_SEL, {16'h0, link_select[p]});
        link_written[p] = link_select[p];
      end
    end
    if ((active & ~programs) != '0) begin
      ahb_write(PE_MASK, {20'h0, active & ~programs});
      ahb_write(PE_CTRL, 32'h1);
    end
    if (programs != '0) begin
      ahb_write(PE_MASK, {20'h0, programs});
      ahb_write(PE_CTRL, 32'h0002_0001);
    end
    if (active != 12'hFFF) begin
      ahb_write(PE_MASK, {20'h0, ~active});
      ahb_write(PE_CTRL, 32'h0);
    end
    crossbar_halted = active & ~programs;
    for (int m = 0; m < 4; m++) begin
      lane = trace_lane(m);
      if (lane == -2)
        fail($sformatf("crossbar configuration %0d: result lane %0d has no path to an input lane", index, m));
      lane_source[m] = lane;
    end
  endtask

  task automatic test_crossbar;
    int path_delay [0:4];
    int lane;
    int spine;
    int in_tile;
    int across;
    int spine_wide;
    int covered;
    power_up();
    in_generated = 1'b1;
    out_mode = OUT_GENERATED;
    out_hub_block = 0;
    for (int p = 0; p < 12; p++)
      link_written[p] = 16'hFFFF;
    for (int s = 0; s < 10; s++)
      for (int d = 0; d < 10; d++)
        route_seen[s][d] = 1'b0;

    // a PE that only routes halts at once and leaves the work to its wrapper
    ahb_write(PE_MASK, 32'hFFF);
    ahb_write(CONFIG_WINDOW, HALT);
    for (int p = 0; p < 12; p++)
      halt_written[p] = 1'b1;

    for (int index = 0; index <= 16; index++) begin
      ahb_write(CTRL, 32'h0);
      load_crossbar_config(index);
      start_array();
      ahb_check(STATUS, {4'h0, crossbar_halted, 16'h0001}, 32'h0FFF_0007);
      if (index < 5) begin
        in_total = in_total + 256;
        wait_out_count(out_count + 256);
        latency[index] = out_first_cycle - in_tlast_cycle;
      end else begin
        // three blocks with the result stream held until the array has backed up to the input,
        // so that every FIFO and stage on the paths fills
        in_total = in_total + 768;
        out_hold = 1'b1;
        settle_input();
        out_hold = 1'b0;
        wait_out_count(out_count + 768);
      end

      // routes count once the whole block behind them has matched
      for (int m = 0; m < 4; m++) begin
        lane = trace_lane(m);
        if (lane >= 0)
          for (int s = 0; s < 10; s++)
            for (int d = 0; d < 10; d++)
              if (route_path[s][d])
                route_seen[s][d] = 1'b1;
      end
      ahb_check(STATUS, 32'h1, 32'h0000_0007);
    end

    covered = 0;
    for (int s = 0; s < 10; s++)
      for (int d = 0; d < 10; d++)
        if (route_seen[s][d])
          covered = covered + 1;
        else
          $display("route from source %0d to destination %0d not covered", s, d);
    $display("crossbar routes covered %0d of 100", covered);
    if (covered != 100)
      fail("not every crossbar source reached every destination");

    // Latency is the time from the accepted tlast of the block to its first result beat, which waits for
    // the block's last lane word, so the difference between two routings is the extra path of that word.
    //   0: lane 0 to result 0 straight
    //   1: through the spine FIFO of l1 and back out by route-through: one spine traverse (link register,
    //      source stage, destination stage, FIFO) plus one route-through (FIFO to link register)
    //   2: as 1, then l1 PE1 to PE0 and back inside the tile: two neighbour hops, two route-throughs
    //   3: as 1, then l1 PE1 to l2 PE1 and back across the tile edges: two neighbour hops, two route-throughs
    //   4: as 1, then across the spine to r1 and back out: one more spine traverse and route-through
    // A route-through and a neighbour hop are each at least one edge, since FIFO and link register are
    // both registers. A difference of 4 in 2 and 3 therefore makes both exactly one edge.
    $display("latency from tlast to first result beat: %0d %0d %0d %0d %0d",
             latency[0], latency[1], latency[2], latency[3], latency[4]);
    in_tile = latency[2] - latency[1];
    across = latency[3] - latency[1];
    if (in_tile != 4)
      fail($sformatf("two neighbour hops inside a tile with their route-throughs took %0d cycles, expected 4", in_tile));
    if (across != 4)
      fail($sformatf("two neighbour hops across tile edges with their route-throughs took %0d cycles, expected 4", across));
    spine = latency[1] - latency[0] - 1;
    spine_wide = latency[4] - latency[1] - 1;
    $display("LATENCY neighbour_in_tile %0d", in_tile / 2 - 1);
    $display("LATENCY neighbour_across_tiles %0d", across / 2 - 1);
    $display("LATENCY spine_l1_back %0d", spine);
    $display("LATENCY spine_l1_to_r1 %0d", spine_wide);
    if (spine > 4 || spine_wide > 4)
      fail($sformatf("spine traverse took %0d and %0d cycles, bound 4", spine, spine_wide));
    // The buffer path begins at the SRAM pins, which the ports do not show. The probe testbench times
    // it in the idle run, from the read address at the macro to the write into the PE FIFO.

    if (file_exists("tests/cases/crossbar/script.hex"))
      run_case("crossbar", 1, 1, 1'b0);
  endtask

  // address generators

  function automatic int generator_address(input int base, input int stride0, input int stride1,
                                           input int count0, input int count1, input int access);
    int i;
    int j;
    i = access % (count0 + 1);
    j = (access / (count0 + 1)) % (count1 + 1);
    return (base + i * stride0 + j * stride1) % 128;
  endfunction

  // address patterns: 0 odd strides, 1 two loop levels, 2 half the words per input block,
  // 3 every word read twice with one result lane left at none
  task automatic load_generators(input int pattern);
    int base;
    int stride0;
    int stride1;
    int count0;
    int count1;
    int address;
    bit written [0:127];
    for (int buffer = 0; buffer < 8; buffer++) begin
      int n;
      n = buffer % 4;
      stride1 = 0;
      count1 = 0;
      count0 = 127;
      case (pattern)
        0: begin
          base = (buffer < 4) ? 3 * n + 1 : 5 * n;
          stride0 = (buffer < 4) ? 2 * n + 1 : 4 * n + 3;
        end
        1: begin
          base = (buffer < 4) ? n : n + 1;
          stride0 = (buffer < 4) ? 16 : 1;
          stride1 = (buffer < 4) ? 1 : 64;
          count0 = (buffer < 4) ? 7 : 63;
          count1 = (buffer < 4) ? 15 : 1;
        end
        2: begin
          base = (buffer < 4) ? 2 * n + 1 : 9;
          stride0 = (buffer < 4) ? 2 : 2 * n + 7;
          count0 = (buffer < 4) ? 63 : 127;
        end
        default: begin
          base = (buffer < 4) ? 2 * n : 0;
          stride0 = (buffer < 4) ? 1 : 127;
          count1 = (buffer < 4) ? 1 : 0;
        end
      endcase
      ahb_write(AG_BASE + 12'(8 * buffer), 32'(base | stride0 << 8 | stride1 << 16));
      ahb_write(AG_COUNT + 12'(8 * buffer), 32'(count0 | count1 << 8));
      if (buffer < 4) begin
        ag_reads = (count0 + 1) * (count1 + 1);
        for (int k = 0; k < ag_reads; k++)
          ag_read_order[n][k] = generator_address(base, stride0, stride1, count0, count1, k);
      end else begin
        for (int w = 0; w < 128; w++)
          written[w] = 1'b0;
        for (int k = 0; k < 128; k++) begin
          address = generator_address(base, stride0, stride1, count0, count1, k);
          if (written[address])
            fail($sformatf("pattern %0d: result buffer %0d writes word %0d twice", pattern, n, address));
          written[address] = 1'b1;
          ag_write_index[n][address] = k;
        end
      end
    end
  endtask

  task automatic test_buffers;
    int input_blocks;
    logic [31:0] select_low;
    power_up();
    in_generated = 1'b1;
    out_mode = OUT_GENERATED;
    out_gaps = 2;
    in_gaps = 1;
    ag_mode = 1'b1;
    for (int pattern = 0; pattern < 4; pattern++) begin
      ahb_write(CTRL, 32'h0);
      load_generators(pattern);
      for (int m = 0; m < 4; m++)
        lane_source[m] = (pattern == 3 && m == 3) ? -1 : (m + pattern) % 4;
      select_low = 32'hFFFF_FFFF;
      for (int m = 0; m < 2; m++)
        select_low[4 * (6 + m) +: 4] = (lane_source[m] < 0) ? 4'hF : 4'(6 + lane_source[m]);
      ahb_write(XBAR_SEL0, select_low);
      ahb_write(XBAR_SEL1, {24'h0, (lane_source[3] < 0) ? 4'hF : 4'(6 + lane_source[3]), 4'(6 + lane_source[2])});
      ag_first_block = in_total / 256;
      out_hub_block = 0;
      start_array();
      // two result blocks take 256 reads of each lane
      input_blocks = 256 / ag_reads;
      in_total = in_total + 256 * input_blocks;
      wait_out_count(out_count + 512);
      clk_cycles(50);
      ahb_check(STATUS, 32'h1, 32'h7);
    end
    clk_cycles(300);
    if (out_count != 4 * 512)
      fail($sformatf("%0d result beats, expected %0d", out_count, 4 * 512));
  endtask

  // processing element programs

  // setup words: immediates, both loop counters, the zero source and every ALU operation
  task automatic setup_instruction(input int pe, input int slot);
    case (slot)
      0: program_word[pe][slot] = instruction(1, 0, 1, 5, 1, 0, 0, 0, 0, 0);
      1: program_word[pe][slot] = instruction(0, 1, 2, 1, 2, 0, 0, 0, 0, 0);
      2: program_word[pe][slot] = instruction(1, 3, 3, 9, 3, 0, 0, 0, 1, 0);
      3: program_word[pe][slot] = instruction(1, 2, 4, 7, 4, 0, 0, 0, 0, 0);
      4: program_word[pe][slot] = instruction(1, 6, 5, 1, 5, 0, 0, 0, 0, 0);
      5: program_word[pe][slot] = instruction(1, 0, 7, 3, 7, 0, 0, 0, 2, 5);
      6: program_word[pe][slot] = instruction(1, 5, 6, 2, 6, 0, 0, 0, 0, 0);
      7: program_word[pe][slot] = instruction(0, 1, 7, 14, 0, 0, 0, 0, 0, 0);
      8: program_word[pe][slot] = instruction(0, 4, 5, 0, 5, 0, 0, 0, 0, 0);
      9: program_word[pe][slot] = instruction(0, 3, 1, 7, 1, 0, 0, 0, 0, 0);
      10: program_word[pe][slot] = instruction(0, 7, 6, 0, 2, 0, 0, 0, 0, 0);
      11: program_word[pe][slot] = instruction(1, 4, 6, 15, 6, 0, 0, 0, 0, 0);
      default: program_word[pe][slot] = instruction(0, 0, 1 + slot % 7, 1 + (slot + 3) % 7, 1 + slot % 7, 0, 0, 0, 0, 0);
    endcase
  endtask

  // runs the setup words of one PE from its preload, as the PE does after a start
  task automatic sweep_setup(input int pe, input int reload0, input int reload1);
    int pc;
    int counter0;
    int counter1;
    logic [31:0] word;
    logic [15:0] a;
    logic [15:0] b;
    for (int r = 0; r < 8; r++)
      sweep_register[pe][r] = sweep_preload[r];
    counter0 = reload0;
    counter1 = reload1;
    pc = 0;
    while (pc < instr_depth - 6) begin
      word = program_word[pe][pc];
      a = (word[27:24] < 8) ? sweep_register[pe][word[26:24]] : 16'h0;
      b = word[31] ? {12'h0, word[23:20]} : (word[23:20] < 8) ? sweep_register[pe][word[22:20]] : 16'h0;
      if (word[19:16] < 8)
        sweep_register[pe][word[18:16]] = alu(int'(word[30:28]), a, b);
      if (word[6:5] == 2'd1 && counter0 != 0) begin
        counter0 = counter0 - 1;
        pc = int'(word[4:0]);
      end else if (word[6:5] == 2'd2 && counter1 != 0) begin
        counter1 = counter1 - 1;
        pc = int'(word[4:0]);
      end else begin
        if (word[6:5] == 2'd1)
          counter0 = reload0;
        if (word[6:5] == 2'd2)
          counter1 = reload1;
        pc = pc + 1;
      end
    end
  endtask

  // loop of one PE, reading one FIFO (0 north to 3 west) and writing one output register
  task automatic sweep_program(input int pe, input int fifo, input int output_register);
    int body;
    body = instr_depth - 6;
    for (int slot = 0; slot < body; slot++)
      setup_instruction(pe, slot);
    program_word[pe][body] = instruction(0, 0, 8 + fifo, 1, 0, 1, 8 + fifo, 3, 0, 0);
    program_word[pe][body + 1] = instruction(0, 4, 0, 2, 0, 2, 0, 6, 0, 0);
    program_word[pe][body + 2] = instruction(0, 5, 0, 4, 7, 0, 0, 0, 0, 0);
    program_word[pe][body + 3] = instruction(0, sweep_op[pe], 7, 5, 7, 0, 0, 0, 0, 0);
    program_word[pe][body + 4] = instruction(0, 0, 0, 7, 0, 0, 0, 0, 0, 0);
    program_word[pe][body + 5] = instruction(0, 0, 12, 0, 8 + output_register, 0, 0, 0, 3, body);
  endtask

  task automatic set_sweep_preloads;
    sweep_preload[0] = 16'h0000;
    sweep_preload[1] = 16'h1357;
    sweep_preload[2] = 16'hC0DE;
    sweep_preload[3] = 16'h0F0F;
    sweep_preload[4] = 16'h00F5;
    sweep_preload[5] = 16'h8421;
    sweep_preload[6] = 16'hA5A3;
    sweep_preload[7] = 16'h7FF0;
  endtask

  // Every PE runs the program with its own loop in at least four of the six plans, reading and writing
  // links in all four directions and every output register.
  logic [11:0] sweep_halted = '0;

  task automatic load_sweep(input int plan);
    int fifo [0:11];
    int output_register [0:11];
    logic [15:0] links [0:11];
    bit active [0:11];
    bit reads [0:11];
    int reload0;
    int reload1;
    logic [31:0] select_low;
    set_sweep_preloads();
    for (int pe = 0; pe < 12; pe++) begin
      sweep_op[pe] = 1 + pe % 3;
      sweep_shift[pe] = (7 * pe + 2 + 4 * plan) % 19;
      output_register[pe] = (pe + plan) % 4;
    end
    for (int m = 0; m < 4; m++)
      sweep_length[m] = 0;

    for (int pe = 0; pe < 12; pe++) begin
      active[pe] = 1'b1;
      reads[pe] = 1'b1;
    end

    // east and west: through PE1 and PE0 of every tile in turn, PE1 passing the result on to the spine
    if (plan % 3 == 0) begin
      for (int t = 0; t < 6; t++) begin
        fifo[2 * t + 1] = EAST;
        links[2 * t + 1] = 16'(1 + output_register[2 * t + 1]) << 4 * WEST | 16'h0080;
        fifo[2 * t] = EAST;
        links[2 * t] = 16'(1 + output_register[2 * t]) << 4 * EAST;
        sweep_chain[0][2 * t] = 2 * t + 1;
        sweep_chain[0][2 * t + 1] = 2 * t;
      end
      sweep_length[0] = 12;
      selects(6, 0, 1, 2, 3, 4, 5, 6, 15, 15);
      set_lanes(0, 0, -1, -1);
    end else if (plan == 5) begin
      // Spine again, from r0 on. Each PE1 turns its spine input round through PE0, which only routes,
      // and reads it back from its west FIFO. The input lane feeds r0 faster than its loop reads, so
      // that west FIFO holds two words with its head in either entry.
      for (int step = 0; step < 6; step++) begin
        int t;
        t = (step + 3) % 6;
        fifo[2 * t + 1] = WEST;
        links[2 * t + 1] = 16'(1 + output_register[2 * t + 1]) << 4 * EAST | 16'h6000;
        fifo[2 * t] = EAST;
        links[2 * t] = 16'h0060;
        reads[2 * t] = 1'b0;
        sweep_chain[0][step] = 2 * t + 1;
      end
      sweep_length[0] = 6;
      selects(5, 0, 1, 6, 3, 4, 2, 6, 9, 15);
      set_lanes(0, 0, 3, -1);
    end else if (plan % 3 == 2) begin
      // spine: the PE1s in a chain through the crossbar, writing their results to the spine link
      for (int t = 0; t < 6; t++) begin
        fifo[2 * t + 1] = EAST;
        links[2 * t + 1] = 16'(1 + output_register[2 * t + 1]) << 4 * EAST;
        active[2 * t] = 1'b0;
        sweep_chain[0][t] = 2 * t + 1;
      end
      sweep_length[0] = 6;
      selects(6, 0, 1, 2, 3, 4, 5, 6, 9, 15);
      set_lanes(0, 0, 3, -1);
    end else begin
      // north and south: up the PE1s of a column, down its PE0s, out through the bottom PE1
      for (int side = 0; side < 2; side++) begin
        fifo[6 * side + 1] = EAST;
        links[6 * side + 1] = 16'(1 + output_register[6 * side + 1]) << 4 * NORTH | 16'h0080;
        fifo[6 * side + 3] = SOUTH;
        links[6 * side + 3] = 16'(1 + output_register[6 * side + 3]) << 4 * NORTH;
        fifo[6 * side + 5] = SOUTH;
        links[6 * side + 5] = 16'(1 + output_register[6 * side + 5]) << 4 * WEST;
        fifo[6 * side + 4] = EAST;
        links[6 * side + 4] = 16'(1 + output_register[6 * side + 4]) << 4 * SOUTH;
        fifo[6 * side + 2] = NORTH;
        links[6 * side + 2] = 16'(1 + output_register[6 * side + 2]) << 4 * SOUTH;
        fifo[6 * side + 0] = NORTH;
        links[6 * side + 0] = 16'(1 + output_register[6 * side + 0]) << 4 * EAST;
        sweep_length[side] = 6;
        sweep_chain[side][0] = 6 * side + 1;
        sweep_chain[side][1] = 6 * side + 3;
        sweep_chain[side][2] = 6 * side + 5;
        sweep_chain[side][3] = 6 * side + 4;
        sweep_chain[side][4] = 6 * side + 2;
        sweep_chain[side][5] = 6 * side + 0;
      end

      // Two input FIFOs get a second consumer, a route-through to the spine: the middle PE1 of one
      // column (result lane 2) and the middle PE0 of the other, through its PE1 (result lane 3).
      begin
        int first;
        int second;
        first = plan % 2;
        second = 1 - first;
        links[6 * first + 3] = links[6 * first + 3] | 16'h0070;
        links[6 * second + 2] = links[6 * second + 2] | 16'h0050;
        links[6 * second + 3] = links[6 * second + 3] | 16'h0080;
        sweep_length[2] = 1;
        sweep_chain[2][0] = 6 * first + 1;
        sweep_length[3] = 4;
        for (int i = 0; i < 4; i++)
          sweep_chain[3][i] = sweep_chain[second][i];
        selects(6, 15, 15, 7, 15, 15, 0, 3, 3 * first + 1, 3 * second + 1);
        set_lanes(0, 1, first, second);
      end
    end

    // Links left over stay at none or select an output register that the program never writes, so
    // they must stay empty; most lead to a FIFO without a consumer, where a wrong load would block
    // the PE.
    for (int pe = 0; pe < 12; pe++)
      for (int direction = 0; direction < 4; direction++)
        if (links[pe][4 * direction +: 4] == 4'h0 && (pe + plan + direction) % 3 != 0)
          links[pe][4 * direction +: 4] = 4'(1 + (output_register[pe] + 1 + (pe + plan + direction) % 3) % 4);

    select_low = '0;
    for (int d = 0; d < 8; d++)
      select_low[4 * d +: 4] = xbar_select[d];
    ahb_write(XBAR_SEL0, select_low);
    ahb_write(XBAR_SEL1, {24'h0, xbar_select[9], xbar_select[8]});

    // Setup words and preloads are shared, the loop differs by PE. The preloads go in first, so that an
    // instruction write that also lands in a register spoils the results.
    ahb_write(PE_MASK, 32'hFFF);
    for (int r = 0; r < 8; r++)
      ahb_write(CONFIG_WINDOW + 12'h080 + 12'(4 * r), {16'h0, sweep_preload[r]});
    for (int slot = 0; slot < instr_depth - 6; slot++) begin
      setup_instruction(0, slot);
      ahb_write(CONFIG_WINDOW + 12'(4 * slot), program_word[0][slot]);
    end
    for (int pe = 0; pe < 12; pe++) begin
      reload0 = 2 + pe % 3;
      reload1 = 33 + pe;
      sweep_program(pe, fifo[pe], output_register[pe]);
      sweep_setup(pe, reload0, reload1);
      ahb_write(PE_MASK, 32'(1) << pe);
      for (int slot = instr_depth - 6; slot < instr_depth; slot++)
        ahb_write(CONFIG_WINDOW + 12'(4 * slot), program_word[pe][slot]);
      ahb_write(PE_CTRL, 32'(active[pe] | sweep_shift[pe] << 8 | reads[pe] << (16 + fifo[pe])));
      ahb_write(LINK_SEL, {16'h0, links[pe]});
      ahb_write(CONFIG_WINDOW + 12'h0A8, 32'(reload0 | reload1 << 16));
    end

    // routing-only PEs halt at once
    sweep_halted = '0;
    if (plan == 5) begin
      ahb_write(PE_MASK, 32'h555);
      ahb_write(CONFIG_WINDOW, HALT);
      sweep_halted = 12'h555;
    end
  endtask

  // Short programs whose halt bits count the words that crossed a link, since a PE that waits for one
  // word more than arrives never halts. The PEs of a group share one program and link select.
  logic [11:0] probe_mask [0:3];
  logic [31:0] probe_program [0:3][0:3];
  int probe_length [0:3];
  logic [15:0] probe_links [0:3];
  logic [3:0] probe_reads [0:3];
  logic [31:0] probe_loop [0:3];

  function automatic logic [31:0] probe_send(input int output_register);
    return instruction(1, 0, 13, 5, 8 + output_register, 0, 0, 0, 0, 0);
  endfunction

  function automatic logic [31:0] probe_take(input int fifo, input int destination);
    return instruction(0, 7, 8 + fifo, 0, destination, 0, 0, 0, 0, 0);
  endfunction

  // twenty idle cycles with loop0 on itself, for a reload of 19
  function automatic logic [31:0] probe_idle;
    return instruction(0, 0, 13, 13, 12, 0, 0, 0, 1, 0);
  endfunction

  // word 0 repeated by loop0
  function automatic logic [31:0] probe_repeat(input logic [31:0] word);
    return {word[31:7], 2'd1, 5'd0};
  endfunction

  task automatic probe_set(input int group, input logic [11:0] mask, input int length, input logic [31:0] word0,
                           input logic [31:0] word1, input logic [31:0] word2, input logic [31:0] word3,
                           input logic [15:0] links, input logic [3:0] reads);
    probe_mask[group] = mask;
    probe_program[group][0] = word0;
    probe_program[group][1] = word1;
    probe_program[group][2] = word2;
    probe_program[group][3] = word3;
    probe_length[group] = length;

    // the last word jumps to itself
    probe_program[group][length - 1][6:0] = {2'd3, 5'(length - 1)};
    probe_links[group] = links;
    probe_reads[group] = reads;
    probe_loop[group] = 32'd19;
  endtask

  task automatic probe_load;
    ahb_write(CTRL, 32'h0);
    for (int group = 0; group < 4; group++) begin
      if (probe_mask[group] == '0)
        continue;
      ahb_write(PE_MASK, {20'h0, probe_mask[group]});
      for (int slot = 0; slot < probe_length[group]; slot++)
        ahb_write(CONFIG_WINDOW + 12'(4 * slot), probe_program[group][slot]);
      ahb_write(PE_CTRL, 32'(1 | probe_reads[group] << 16));
      ahb_write(LINK_SEL, {16'h0, probe_links[group]});
      ahb_write(CONFIG_WINDOW + 12'h0A8, probe_loop[group]);
    end
  endtask

  task automatic probe_check(input string what, input logic [11:0] expected);
    logic [31:0] status;
    ahb_read(STATUS, status);
    if (status[27:16] !== expected)
      fail($sformatf("%s: STATUS.halt %03h, expected %03h", what, status[27:16], expected));
  endtask

  task automatic probe_round(input string what, input logic [11:0] expected);
    probe_load();
    ahb_write(CTRL, 32'h1);
    clk_cycles(80);
    probe_check(what, expected);
  endtask

  // Two PEs of one tile that run the same program on mirrored traffic halt in the same cycle. The
  // array is stopped after a growing delay, which freezes every PE, until all have halted, and the
  // halt bits of each tile must agree at every stop.
  task automatic probe_race(input string what, input int step);
    logic [31:0] status;
    int delay;
    delay = 0;
    forever begin
      ahb_write(CTRL, 32'h1);
      clk_cycles(delay);
      ahb_write(CTRL, 32'h0);
      ahb_read(STATUS, status);
      for (int t = 0; t < 6; t++)
        if (status[16 + 2 * t] !== status[17 + 2 * t])
          fail($sformatf("%s: STATUS.halt %03h after a stop at %0d cycles, the PEs of tile %0d differ",
                         what, status[27:16], delay, t));
      if (status[27:16] === 12'hFFF)
        return;
      if (delay > 200)
        fail($sformatf("%s: STATUS.halt still %03h after %0d cycles", what, status[27:16], delay));
      delay = delay + step;
    end
  endtask

  task automatic test_probes;
    logic [31:0] send;
    logic [31:0] idle;
    logic [31:0] take_east;
    ahb_write(CTRL, 32'h0);
    ahb_write(XBAR_SEL0, 32'hFFFF_FFFF);
    ahb_write(XBAR_SEL1, 32'hFF);
    send = probe_send(0);
    idle = probe_idle();
    take_east = probe_take(EAST, 12);
    probe_mask[2] = '0;
    probe_mask[3] = '0;

    // a word sent to the neighbour and turned back by its route-through
    probe_set(0, 12'h555, 2, send, take_east, 0, 0, 16'h0010, 4'b0010);
    probe_set(1, 12'hAAA, 1, HALT, 0, 0, 0, 16'h8000, 4'b0000);
    probe_round("PE1 west FIFO routed back west", 12'hFFF);
    probe_set(1, 12'hAAA, 2, send, probe_take(WEST, 12), 0, 0, 16'h1000, 4'b1000);
    probe_set(0, 12'h555, 1, HALT, 0, 0, 0, 16'h0060, 4'b0000);
    probe_round("PE0 east FIFO routed back east", 12'hFFF);

    // PE0 reads the FIFO that it routes back long after its route-through took the word, so PE1 gets
    // exactly one copy
    probe_set(0, 12'h555, 2, idle, take_east, 0, 0, 16'h0060, 4'b0010);
    probe_round("PE0 east FIFO routed back and read late", 12'hFFF);
    probe_set(1, 12'hAAA, 3, send, probe_take(WEST, 12), probe_take(WEST, 12), 0, 16'h1000, 4'b1000);
    probe_round("PE1 waiting for a second copy of a word routed back", 12'h555);

    // A FIFO routed to a link that takes one word and no more (the array edge, or a FIFO without
    // consumer), and read late by its PE. The route takes only the first word, so the head pops once
    // and the PE can take two words but never a third.
    probe_set(1, 12'hAAA, 3, send, send, send, 0, 16'h1000, 4'b0000);
    for (int link = 0; link < 4; link++) begin
      if (link == EAST)
        continue;
      probe_set(0, 12'h555, 3, idle, take_east, take_east, 0, 16'h6 << 4 * link, 4'b0010);
      probe_round($sformatf("PE0 taking two words of its east FIFO, also routed to link %0d", link), 12'hFFF);
      probe_set(0, 12'h555, 4, idle, take_east, take_east, take_east, 16'h6 << 4 * link, 4'b0010);
      probe_round($sformatf("PE0 taking three words of its east FIFO, also routed to link %0d", link), 12'hAAA);
    end

    // the same for the north FIFO of row 0 and the outer edge, fed by row 1
    probe_set(0, 12'h041, 4, idle, probe_take(NORTH, 12), probe_take(NORTH, 12), 0, 16'h5000, 4'b0001);
    probe_set(1, 12'h104, 3, send, send, send, 0, 16'h0100, 4'b0000);
    probe_set(2, 12'hEBA, 1, HALT, 0, 0, 0, 16'h0000, 4'b0000);
    probe_round("row 0 PE0 taking two words of its north FIFO, also routed to the outer edge", 12'hFFF);
    probe_set(0, 12'h041, 4, idle, probe_take(NORTH, 12), probe_take(NORTH, 12), probe_take(NORTH, 12),
              16'h5000, 4'b0001);
    probe_round("row 0 PE0 taking three words of its north FIFO, also routed to the outer edge", 12'hFBE);
    probe_mask[2] = '0;

    // A link that selects an output register loads from the output stage alone. The link toward the
    // array edge or toward a FIFO without consumer takes the first word and the output stage the
    // second, so every PE halts.
    probe_set(0, 12'h555, 2, probe_send(3), probe_send(3), 0, 0, 16'h4040, 4'b0000);
    probe_set(1, 12'hAAA, 2, probe_take(WEST, 11), probe_send(3), 0, 0, 16'h0400, 4'b1000);
    probe_round("two writes to an output register held at the edge", 12'hFFF);

    // The middle row's PE1s write o2 to their north and south links, and every PE0 waits on its west
    // FIFO, which the array edge never feeds.
    probe_set(0, 12'h555, 1, probe_take(WEST, 12), 0, 0, 0, 16'h0000, 4'b1000);
    probe_set(1, 12'h208, 2, probe_send(2), probe_send(2), 0, 0, 16'h0303, 4'b0000);
    probe_set(2, 12'h820, 2, probe_take(SOUTH, 12), probe_take(SOUTH, 12), 0, 0, 16'h0000, 4'b0100);
    probe_set(3, 12'h082, 2, probe_take(NORTH, 12), probe_take(NORTH, 12), 0, 0, 16'h0000, 4'b0001);
    probe_round("PE1 o2 to the north and south links, PE0 reading the outer edge", 12'hAAA);

    // middle row PE1 routing its south FIFO north
    probe_set(1, 12'h082, 2, send, send, 0, 0, 16'h0001, 4'b0000);
    probe_set(2, 12'h208, 1, HALT, 0, 0, 0, 16'h0007, 4'b0000);
    probe_set(3, 12'h820, 2, probe_take(SOUTH, 12), probe_take(SOUTH, 12), 0, 0, 16'h0000, 4'b0100);
    probe_round("PE1 south FIFO routed north", 12'hAAA);

    // A FIFO that PE1 reads and also routes to a link that stops after a few words, so the PE gets
    // only a few more than the route and none of the 21 programs ends. Spine pairs in the crossbar
    // loop a route back into the east FIFO of the sending PE1, which has no consumer.
    ahb_write(CTRL, 32'h0);
    ahb_write(XBAR_SEL0, 32'hFF45_2301);
    probe_set(0, 12'h555, 1, HALT, 0, 0, 0, 16'h0000, 4'b0000);
    probe_set(1, 12'h888, 2, probe_repeat(send), send, 0, 0, 16'h0010, 4'b0000);
    probe_set(2, 12'h222, 2, probe_repeat(take_east), take_east, 0, 0, 16'h0060, 4'b0010);
    probe_mask[3] = '0;
    probe_round("PE1 east FIFO read and routed back to the spine", 12'h555);
    ahb_write(CTRL, 32'h0);
    ahb_write(XBAR_SEL0, 32'hFFFF_FFFF);

    // the same for a row 0 PE1 north FIFO routed west into PE0
    probe_set(0, 12'hD75, 1, HALT, 0, 0, 0, 16'h0000, 4'b0000);
    probe_set(1, 12'h208, 2, probe_repeat(send), send, 0, 0, 16'h0100, 4'b0000);
    probe_set(2, 12'h082, 2, probe_repeat(probe_take(NORTH, 12)), probe_take(NORTH, 12), 0, 0, 16'h5000,
              4'b0001);
    probe_round("row 0 PE1 north FIFO read and routed west", 12'hD75);

    // loop0 run twice under loop1, so its second pass starts from the reload value
    probe_set(0, 12'hFFF, 3, idle, instruction(0, 0, 13, 13, 12, 0, 0, 0, 2, 0), HALT, 0, 16'h0000, 4'b0000);
    probe_mask[1] = '0;
    probe_mask[2] = '0;
    probe_loop[0] = 32'h0001_0200;
    probe_load();
    ahb_write(CTRL, 32'h1);
    clk_cycles(750);
    probe_check("two passes of a 513-cycle loop0, early", 12'h000);
    clk_cycles(500);
    probe_check("two passes of a 513-cycle loop0", 12'hFFF);

    // Halt timing: an idle loop one cycle longer in each tile, so that the six halts cover
    // consecutive cycles.
    probe_set(0, 12'hFFF, 2, idle, HALT, 0, 0, 16'h0000, 4'b0000);
    probe_load();
    for (int t = 0; t < 6; t++) begin
      ahb_write(PE_MASK, 32'(3) << 2 * t);
      ahb_write(CONFIG_WINDOW + 12'h0A8, 32'(8 + t));
    end
    probe_race("idle loop then halt", 2);

    // north FIFO read back to back, fed by the row above
    probe_set(0, 12'h0C3, 2, probe_repeat(probe_take(NORTH, 12)), HALT, 0, 0, 16'h0000, 4'b0001);
    probe_set(1, 12'h30C, 2, probe_repeat(send), HALT, 0, 0, 16'h0100, 4'b0000);
    probe_set(2, 12'hC30, 1, HALT, 0, 0, 0, 16'h0000, 4'b0000);
    probe_load();
    probe_race("north FIFO read at full rate", 4);
  endtask

  task automatic test_array;
    power_up();
    in_generated = 1'b1;
    out_mode = OUT_GENERATED;
    out_hub_block = 0;
    in_gaps = 1;
    out_gaps = 1;
    if (!$value$plusargs("instr_depth=%d", instr_depth))
      instr_depth = 18;
    for (int plan = 0; plan < 6; plan++) begin
      ahb_write(CTRL, 32'h0);
      load_sweep(plan);
      start_array();
      in_total = in_total + 256;
      wait_out_count(out_count + 256);
      clk_cycles(20);
      ahb_check(STATUS, {4'h0, sweep_halted, 16'h0001}, 32'h0FFF_0007);
    end
    for (int m = 0; m < 4; m++)
      sweep_length[m] = 0;

    // A halted PE reports halt only once its pipeline has drained, which it cannot while its last
    // output write waits on a link that never accepts: the outer edge for PE0, and for PE1 a PE0
    // FIFO that has no consumer. The link register and the output stage take the first two words.
    ahb_write(CTRL, 32'h0);
    ahb_write(PE_MASK, 32'hFFF);
    ahb_write(CONFIG_WINDOW, instruction(1, 0, 13, 1, 8, 0, 0, 0, 0, 0));
    ahb_write(CONFIG_WINDOW + 12'h004, instruction(1, 0, 13, 2, 8, 0, 0, 0, 0, 0));
    ahb_write(CONFIG_WINDOW + 12'h008, instruction(1, 0, 13, 3, 8, 0, 0, 0, 3, 2));
    ahb_write(PE_CTRL, 32'h1);
    ahb_write(LINK_SEL, 32'h1000);
    ahb_write(CTRL, 32'h1);
    clk_cycles(20);
    ahb_check(STATUS, 32'h0000_0001, 32'h0FFF_0007);
    ahb_write(CTRL, 32'h0);
    ahb_write(LINK_SEL, 32'h0);
    ahb_write(CTRL, 32'h1);
    clk_cycles(20);
    ahb_check(STATUS, 32'h0FFF_0001, 32'h0FFF_0007);
    test_probes();
  endtask

  // idle PEs

  // PEs 1, 2, 4, 5, 6 and 8 stay inactive. Lane 0 passes the loops of l1 PE1 and r1 PE1 over the spine,
  // lane 1 those of r2 PE1 and r2 PE0, lane 2 the route-through of r0 PE1, and lane 3 goes straight.
  // l0 PE0 sends three words toward the west FIFO of the inactive l0 PE1. The link register and the
  // output stage take two, so the third stalls it for good unless that FIFO takes a word.
  localparam logic [11:0] IDLE_PES = 12'h176;
  localparam logic [11:0] IDLE_SWEEP_PES = 12'hE08;

  // read by the probe testbench, which counts gated clock edges while the kernel runs
  bit idle_window = 1'b0;
  logic [11:0] idle_pes = '0;

  task automatic load_idle_kernel;
    int chain [0:3];
    int pe;
    int output_register;
    int reload0;
    int reload1;
    logic [15:0] links;
    logic [31:0] select_low;
    logic [31:0] send;
    chain = '{3, 9, 11, 10};
    set_sweep_preloads();
    for (int m = 0; m < 4; m++)
      sweep_length[m] = 0;
    sweep_length[0] = 2;
    sweep_chain[0][0] = 3;
    sweep_chain[0][1] = 9;
    sweep_length[1] = 2;
    sweep_chain[1][0] = 11;
    sweep_chain[1][1] = 10;
    selects(15, 6, 15, 8, 1, 7, 4, 5, 3, 9);
    set_lanes(0, 1, 2, 3);

    select_low = '0;
    for (int d = 0; d < 8; d++)
      select_low[4 * d +: 4] = xbar_select[d];
    ahb_write(XBAR_SEL0, select_low);
    ahb_write(XBAR_SEL1, {24'h0, xbar_select[9], xbar_select[8]});

    ahb_write(PE_MASK, {20'h0, IDLE_PES});
    ahb_write(PE_CTRL, 32'h0);

    // sweep loops
    ahb_write(PE_MASK, {20'h0, IDLE_SWEEP_PES});
    for (int r = 0; r < 8; r++)
      ahb_write(CONFIG_WINDOW + 12'h080 + 12'(4 * r), {16'h0, sweep_preload[r]});
    for (int slot = 0; slot < instr_depth - 6; slot++) begin
      setup_instruction(0, slot);
      ahb_write(CONFIG_WINDOW + 12'(4 * slot), program_word[0][slot]);
    end
    for (int i = 0; i < 4; i++) begin
      pe = chain[i];
      sweep_op[pe] = 1 + pe % 3;
      sweep_shift[pe] = (5 * pe + 3) % 19;
      output_register = pe % 4;
      reload0 = 2 + pe % 3;
      reload1 = 33 + pe;
      // r2 PE1 hands its words to PE0 and routes PE0's results on to the spine
      if (pe == 11)
        links = 16'(1 + output_register) << 4 * WEST | 16'h0080;
      else
        links = 16'(1 + output_register) << 4 * EAST;
      sweep_program(pe, EAST, output_register);
      sweep_setup(pe, reload0, reload1);
      ahb_write(PE_MASK, 32'(1) << pe);
      for (int slot = instr_depth - 6; slot < instr_depth; slot++)
        ahb_write(CONFIG_WINDOW + 12'(4 * slot), program_word[pe][slot]);
      ahb_write(PE_CTRL, 32'(1 | sweep_shift[pe] << 8 | 1 << (16 + EAST)));
      ahb_write(LINK_SEL, {16'h0, links});
      ahb_write(CONFIG_WINDOW + 12'h0A8, 32'(reload0 | reload1 << 16));
    end

    // route-through, its program still the halt of the first kernel
    ahb_write(PE_MASK, 32'h080);
    ahb_write(PE_CTRL, 32'h1);
    ahb_write(LINK_SEL, 32'h0060);

    // sender
    send = probe_send(0);
    ahb_write(PE_MASK, 32'h001);
    ahb_write(CONFIG_WINDOW, send);
    ahb_write(CONFIG_WINDOW + 12'h004, send);
    ahb_write(CONFIG_WINDOW + 12'h008, {send[31:7], 2'd3, 5'd2});
    ahb_write(PE_CTRL, 32'h1);
    ahb_write(LINK_SEL, 32'h0010);
  endtask

  task automatic test_idle;
    int start_cycle;
    power_up();
    in_generated = 1'b1;
    out_mode = OUT_GENERATED;
    out_hub_block = 0;

    // The first kernel has every PE active, halted and reading all four FIFOs, which raises every
    // ready. Only the start clear of the second kernel can lower them in the PEs it leaves inactive.
    ahb_write(XBAR_SEL0, 32'hFFFF_FFFF);
    ahb_write(XBAR_SEL1, 32'hFF);
    ahb_write(PE_MASK, 32'hFFF);
    ahb_write(CONFIG_WINDOW, HALT);
    ahb_write(PE_CTRL, 32'h000F_0001);
    ahb_write(LINK_SEL, 32'h0);
    ahb_write(CTRL, 32'h1);
    clk_cycles(20);
    ahb_write(CTRL, 32'h0);
    ahb_check(STATUS, 32'h0FFF_0000, 32'h0FFF_0007);

    load_idle_kernel();
    idle_pes = IDLE_PES;
    idle_window = 1'b1;
    start_cycle = cycle;
    start_array();
    in_total = 256;
    wait_out_count(256);
    clk_cycles(20);

    // only the route-through halts: the sender waits on its third word
    ahb_check(STATUS, 32'h0080_0001, 32'h0FFF_0007);
    ahb_write(CTRL, 32'h0);
    idle_window = 1'b0;
    $display("idle run: PEs %03h inactive, one block in %0d cycles from start to stop", IDLE_PES,
             cycle - start_cycle);
    clk_cycles(50);
    if (out_count != 256)
      fail($sformatf("%0d result beats, expected one block", out_count));
  endtask

  // stream stall counters

  // returns once both streams have been refused at each of the last 64 edges
  task automatic wait_both_stalled;
    int run;
    int last [0:1];
    int limit;
    run = 0;
    limit = cycle + 20000;
    while (run < 64) begin
      last[0] = stall_total[0];
      last[1] = stall_total[1];
      @(negedge clk);
      run = (stall_total[0] != last[0] && stall_total[1] != last[1]) ? run + 1 : 0;
      if (cycle > limit)
        fail("the two streams were never refused together for 64 edges");
    end
  endtask

  task automatic test_stream_stalls;
    logic [31:0] stalls;
    int start_total [0:1];
    int start_edges;
    int limit;
    int input_delta;
    int result_delta;
    power_up();
    in_generated = 1'b1;
    in_gaps = 0;
    out_gaps = 0;
    out_mode = OUT_GENERATED;
    out_hub_block = 0;

    // result stream not ready, nothing offered on either stream
    out_hold = 1'b1;
    clk_cycles(100);
    stalls_check("idle", stalls);

    // a block offered while stopped and its results held for 300 edges
    configure_pass_through();
    in_total = 256;
    clk_cycles(40);
    start_array();
    wait_in_accepted(256);
    limit = cycle + 2000;
    while (m_axis_tvalid !== 1'b1) begin
      @(negedge clk);
      if (cycle > limit)
        fail("no result beat offered after one block");
    end
    repeat (300) @(negedge clk);
    out_hold = 1'b0;
    wait_out_count(256);
    clk_cycles(20);
    stalls_check("one block held", stalls);
    $display("STREAM_STALLS after one held block: input %0d, result %0d", stalls[15:0], stalls[31:16]);
    if (stall_low[0] != stall_high[0] || stall_low[1] != stall_high[1] || stalls[31:16] < 16'd300)
      fail("the held block did not give an exact count");

    // clear in a quiet cycle
    stalls_clear(32'hFFFF_FFFF);
    stalls_check("cleared", stalls);

    // Results held and the input backed up behind them, both refused at every edge. A read
    // is taken while counting, then both fields run into the limit and stay there.
    out_hold = 1'b1;
    in_total = in_total + 8 * 256;
    wait_both_stalled();
    stalls_check("while counting", stalls);
    limit = cycle + 70000;
    while (stall_low[0] < STALL_LIMIT || stall_low[1] < STALL_LIMIT) begin
      clk_cycles(1000);
      if (cycle > limit)
        fail("stall counts never reached the limit");
    end
    clk_cycles(100);
    stalls_check("saturated", stalls);
    clk_cycles(100);
    stalls_check("saturated, 100 edges on", stalls);

    // The clear meets a counted edge in both fields, which are refused at every edge of its
    // transfer. Whatever that edge is, the two fields then differ by exactly the difference of
    // the edges counted since just before the transfer.
    start_total[0] = stall_total[0];
    start_total[1] = stall_total[1];
    start_edges = counted_edges;
    stalls_clear(32'h0);
    repeat (20) @(negedge clk);
    if (stall_total[0] - start_total[0] != counted_edges - start_edges ||
        stall_total[1] - start_total[1] != counted_edges - start_edges)
      fail("the streams were not refused at every edge of the clear");
    out_hold = 1'b0;
    wait_out_count(9 * 256);
    wait_in_accepted(9 * 256);
    clk_cycles(50);
    stalls_check("clear at a counted edge", stalls);
    input_delta = stall_total[0] - start_total[0];
    result_delta = stall_total[1] - start_total[1];
    $display("STREAM_STALLS after a clear at a counted edge: input %0d, result %0d (%0d and %0d counted from just before the clear)",
             stalls[15:0], stalls[31:16], input_delta, result_delta);
    if (int'(stalls[15:0]) - int'(stalls[31:16]) != input_delta - result_delta)
      fail($sformatf("after a clear at a counted edge the fields differ by %0d, expected %0d",
                     int'(stalls[15:0]) - int'(stalls[31:16]), input_delta - result_delta));
  endtask

  // resets

  // core reset cut into a write and into a read at the given delay
  task automatic cut_core_access(input real delay);
    bit cut;

    ahb_write(PE_MASK, 32'h0F0);
    xfer_count = 0;
    xfer_add(1'b1, NONSEQ, 1'b1, WORD, PE_MASK, 32'h30C, 0);
    fork
      xfer_run(1'b0, cut);
      begin
        #(delay);
        rst_n = 1'b0;
        clk_cycles(12);
        #(DRIVE_DELAY);
        rst_n = 1'b1;
      end
    join
    wait_core_ready();
    ahb_check(PE_MASK, 32'h0, 32'hFFF);
    ahb_check(CTRL, 32'h0, 32'h1);

    ahb_write(AG_BASE + 8 * 3, 32'h0003_0201);
    xfer_count = 0;
    xfer_add(1'b1, NONSEQ, 1'b0, WORD, AG_BASE + 8 * 3, '0, 0);
    fork
      xfer_run(1'b0, cut);
      begin
        #(delay);
        rst_n = 1'b0;
        clk_cycles(12);
        #(DRIVE_DELAY);
        rst_n = 1'b1;
      end
    join
    if (!xfer_error[0] && (xfer_rdata[0] & 32'h007F_7F7F) != 32'h0003_0201)
      fail($sformatf("read cut by a core reset at %0.1f ns answered OKAY with %08h", delay, xfer_rdata[0]));
    wait_core_ready();
    ahb_check(AG_BASE + 8 * 3, 32'h0000_0100, 32'h007F_7F7F);
    ahb_write(PE_MASK, 32'h00A);
    ahb_check(PE_MASK, 32'h00A, 32'hFFF);
  endtask

  task automatic check_reset_values;
    logic [31:0] stalls;
    ahb_check(CTRL, 32'h0, 32'h1);
    ahb_check(STATUS, 32'h0, 32'h0FFF_0007);
    ahb_check(PE_MASK, 32'h0, 32'hFFF);
    ahb_check(XBAR_SEL0, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    ahb_check(XBAR_SEL1, 32'hFF, 32'hFF);
    for (int b = 0; b < 8; b++) begin
      ahb_check(AG_BASE + 12'(8 * b), 32'h0000_0100, 32'h007F_7F7F);
      ahb_check(AG_COUNT + 12'(8 * b), 32'h0000_007F, 32'h0000_7F7F);
    end
    stalls_check("reset value", stalls);
  endtask

  task automatic test_reset_core;
    logic error;
    logic [31:0] status;
    logic [31:0] stalls;
    int accepted_at_reset;
    int blocks_before;
    int resync;
    power_up();
    in_generated = 1'b1;
    in_total = UNLIMITED;
    out_mode = OUT_GENERATED;
    out_hub_block = 0;
    out_gaps = 1;
    configure_pass_through();
    start_array();

    // reset in mid-block, beat 137 of the second block, with the hub still sending
    wait_in_accepted(256 + 137);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    accepted_at_reset = in_accepted;
    hclk_cycles(4);
    ahb_check(HSTATUS, 32'h0, 32'h1);
    ahb_read_error(CTRL);
    ahb_write_error(PE_MASK, 32'h123);
    ahb_read_error(XBAR_SEL0);
    ahb_write_error(CONFIG_WINDOW, HALT);
    ahb_read_error(STREAM_STALLS);
    ahb_write_error(STREAM_STALLS, 32'h0);
    clk_cycles(10);
    if (in_accepted != accepted_at_reset)
      fail("input beats were accepted while the core domain was in reset");

    // release, with an access in the first hclk cycle after it; a beat is offered throughout
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    @(posedge hclk);
    xfer_count = 0;
    xfer_add(1'b1, NONSEQ, 1'b1, WORD, PE_MASK, 32'h5A5, 0);
    begin
      bit cut;
      xfer_run(1'b1, cut);
    end
    error = xfer_error[0];
    wait_core_ready();
    ahb_check(PE_MASK, error ? 32'h0 : 32'h5A5, 32'hFFF);
    ahb_write(PE_MASK, 32'h0);
    check_reset_values();
    if (in_accepted != accepted_at_reset)
      fail("input beats were accepted while the array was stopped after a core reset");

    // the next whole block after the reset must come out bit for bit, in channel order
    blocks_before = out_blocks;
    configure_pass_through();
    start_array();
    wait_in_accepted(accepted_at_reset + 1);
    resync = resync_block(in_first_after_start);
    out_hub_block = resync;
    $display("core reset at input beat %0d; first beat after start %0d; results resume at input block %0d",
             accepted_at_reset, in_first_after_start, resync);
    wait_out_count(out_count + 512);
    if (out_blocks - blocks_before < 2)
      fail("fewer than two whole result blocks after the core reset");
    ahb_read(STATUS, status);
    if (status[2] !== ((in_first_after_start % 256) != 0))
      fail($sformatf("STATUS.frame_error is %b after restarting at hub beat %0d", status[2], in_first_after_start % 256));
    ahb_write(STATUS, 32'h4);
    ahb_check(STATUS, 32'h1, 32'h7);

    // second reset in mid-traffic, with STREAM_STALLS read in the first hclk cycle after it
    clk_cycles(200);
    stalls_check("before the second core reset", stalls);
    $display("STREAM_STALLS before the second core reset: input %0d, result %0d", stalls[15:0], stalls[31:16]);
    if (stalls[31:16] == 16'h0)
      fail("no result stalls before the second core reset");
    #(clk_period * 0.3);
    rst_n = 1'b0;
    clk_cycles(10);
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    @(posedge hclk);
    xfer_count = 0;
    xfer_add(1'b1, NONSEQ, 1'b0, WORD, STREAM_STALLS, '0, 0);
    begin
      bit cut;
      xfer_run(1'b1, cut);
    end
    if (!xfer_error[0])
      fail("STREAM_STALLS read in the first cycle after a core reset answered OKAY before HSTATUS[0] rose");
    wait_core_ready();
    stalls_check("after the second core reset", stalls);
    $display("STREAM_STALLS after the second core reset: input %0d, result %0d", stalls[15:0], stalls[31:16]);

    // step the reset across the cycles of a write and of a read
    ahb_write(CTRL, 32'h0);
    for (int step = 0; step < 48; step++)
      cut_core_access(2.9 * step);
  endtask

  task automatic cut_ahb_access(input real delay);
    logic [31:0] data;
    bit cut;
    ahb_write(PE_MASK, 32'h0F0);
    xfer_count = 0;
    xfer_add(1'b1, NONSEQ, 1'b1, WORD, PE_MASK, 32'h30C, 0);
    fork
      xfer_run(1'b0, cut);
      begin
        #(delay);
        hresetn = 1'b0;
        hclk_cycles(4);
        #(DRIVE_DELAY);
        hresetn = 1'b1;
      end
    join
    hclk_cycles(2);
    ahb_read(PE_MASK, data);
    if (data[11:0] != 12'h0F0 && data[11:0] != 12'h30C)
      fail($sformatf("PE_MASK is %03h after an ahb reset at %0.1f ns into its write", data[11:0], delay));
    if (!cut && !xfer_error[0] && data[11:0] != 12'h30C)
      fail($sformatf("write completed before the ahb reset at %0.1f ns but PE_MASK is %03h", delay, data[11:0]));
    ahb_check(CTRL, 32'h1, 32'h1);
    ahb_check(XBAR_SEL0, 32'h76FF_FFFF, 32'hFFFF_FFFF);
    ahb_check(XBAR_SEL1, 32'h98, 32'hFF);

    // a read cut by the reset must not leave its data for the next read
    xfer_count = 0;
    xfer_add(1'b1, NONSEQ, 1'b0, WORD, XBAR_SEL0, '0, 0);
    fork
      xfer_run(1'b0, cut);
      begin
        #(delay);
        hresetn = 1'b0;
        hclk_cycles(4);
        #(DRIVE_DELAY);
        hresetn = 1'b1;
      end
    join
    if (!cut && (xfer_error[0] || xfer_rdata[0] != 32'h76FF_FFFF))
      fail($sformatf("read completed before the ahb reset at %0.1f ns with %08h", delay, xfer_rdata[0]));
    hclk_cycles(2);
    ahb_check(CTRL, 32'h1, 32'h1);
    ahb_write(PE_MASK, 32'h00A);
    ahb_check(PE_MASK, 32'h00A, 32'hFFF);
  endtask

  // An ahb reset alone at delay ns from the edge where the slave raises req for a PE_MASK write or
  // read, while a write to a second register waits in its address phase. The master is not reset, so
  // the bus takes that address phase at the first edge with ahb_hreadyout at 1, and the slave must
  // ignore it. The second register is XBAR_SEL0 while stopped and CTRL while running.
  task automatic cut_waiting_access(input bit read, input bit running, input real delay);
    logic [11:0] target;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] mask;
    logic [31:0] data;
    string target_name;
    string array_state;
    string access;
    string what;
    bit cut;

    if (running) begin
      target = CTRL;
      target_name = "CTRL";
      array_state = "running";
      old_value = 32'h1;
      new_value = 32'h1;
      mask = 32'h1;
    end else begin
      target = XBAR_SEL0;
      target_name = "XBAR_SEL0";
      array_state = "stopped";
      old_value = 32'hA5F4_A1F0;
      new_value = 32'h1111_1111;
      mask = 32'hFFFF_FFFF;
    end
    access = "write";
    if (read)
      access = "read";
    what = $sformatf("an ahb reset %0.1f ns from req of a PE_MASK %s, with a %s write waiting and the array %s",
                     delay, access, target_name, array_state);

    // PE_MASK goes last, so that the crossing holds write data that the second register must never take
    ahb_write(target, old_value);
    ahb_write(PE_MASK, 32'h0F0);
    xfer_count = 0;
    xfer_add(1'b1, NONSEQ, !read, WORD, PE_MASK, read ? 32'h0 : 32'h63A, 0);
    xfer_add(1'b1, NONSEQ, 1'b1, WORD, target, new_value, 0);

    // Eight idle cycles let the acknowledge of the last access clear, so that req rises at the second
    // edge after a write is taken and at the first after a read.
    hclk_cycles(8);
    master_keeps_running = 1'b1;
    fork
      xfer_run(1'b1, cut);
      begin
        #(hclk_period * (read ? 2 : 3) + delay);
        hresetn = 1'b0;
        hclk_cycles(4);
        #(DRIVE_DELAY);
        hresetn = 1'b1;
      end
    join
    master_keeps_running = 1'b0;
    hclk_cycles(2);
    wait_core_ready();

    ahb_read(PE_MASK, data);
    if (data[11:0] != 12'h0F0 && (read || data[11:0] != 12'h63A))
      fail($sformatf("PE_MASK is %03h after %s", data[11:0], what));
    ahb_read(target, data);
    if ((data & mask) !== (old_value & mask))
      fail($sformatf("%s is %08h after %s, expected %08h", target_name, data, what, old_value));
    ahb_read(STATUS, data);
    if (data[1:0] !== {1'b0, running})
      fail($sformatf("STATUS is %08h after %s, so the array is no longer %s", data, what, array_state));
  endtask

  // every delay misses the hclk edges by at least 0.1 ns
  task automatic sweep_waiting_access(input bit running);
    for (int step = 0; step < 67; step++) begin
      cut_waiting_access(1'b0, running, -4.9 + 0.5 * step);
      cut_waiting_access(1'b1, running, -4.9 + 0.5 * step);
    end
  endtask

  task automatic test_reset_ahb;
    logic error;
    logic [31:0] data;
    bit cut;
    int results_before;
    int stalls_before [0:1];
    int low [0:1];
    power_up();

    // ahb reset alone across a core access with the next transfer waiting, array stopped
    sweep_waiting_access(1'b0);

    in_generated = 1'b1;
    in_total = UNLIMITED;
    out_mode = OUT_GENERATED;
    out_hub_block = 0;
    out_gaps = 1;
    configure_pass_through();
    start_array();
    ahb_write(PE_MASK, 32'h0F0);
    wait_in_accepted(256 + 137);

    // ahb reset in mid-traffic; a write offered during it must not land
    @(posedge hclk);
    #(hclk_period * 0.4);
    hresetn = 1'b0;
    results_before = out_count;
    @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_hsel = 1'b1;
    ahb_htrans = NONSEQ;
    ahb_hwrite = 1'b1;
    ahb_hsize = WORD;
    ahb_haddr = PE_MASK;
    @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_hwdata = 32'hFFF;
    ahb_haddr = CTRL;
    @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_hwdata = 32'h0;
    bus_idle();
    clk_cycles(400);
    if (out_count - results_before < 200)
      fail("result stream did not keep running while the ahb domain was in reset");

    // release, with a write in the first cycle after it
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;

    // the slave's reset synchronizer releases it at the second hclk edge after hresetn rises,
    // so the first cycle after its reset is the one that ends at the third edge
    hclk_cycles(2);
    xfer_count = 0;
    xfer_add(1'b1, NONSEQ, 1'b1, WORD, PE_MASK, 32'h5A5, 0);
    xfer_run(1'b1, cut);
    error = xfer_error[0];
    hclk_cycles(2);
    ahb_read(PE_MASK, data);
    if (!error && data[11:0] != 12'h5A5)
      fail($sformatf("write in the first cycle after the ahb reset answered OKAY, but PE_MASK is %03h", data[11:0]));
    if (error && data[11:0] != 12'h0F0)
      fail($sformatf("write in the first cycle after the ahb reset answered ERROR, but PE_MASK is %03h", data[11:0]));
    ahb_check(CTRL, 32'h1, 32'h1);
    ahb_check(XBAR_SEL0, 32'h76FF_FFFF, 32'hFFFF_FFFF);
    ahb_check(HSTATUS, 32'h1, 32'h1);

    // second reset in mid-traffic, with STREAM_STALLS read in the first cycle after it; both fields
    // must take in the stalls of the reset
    stalls_check("before the second ahb reset", data);
    @(posedge hclk);
    #(hclk_period * 0.4);
    hresetn = 1'b0;
    stalls_before[0] = stall_total[0];
    stalls_before[1] = stall_total[1];
    clk_cycles(200);
    if (stall_total[0] == stalls_before[0] || stall_total[1] == stalls_before[1])
      fail("a stream was never refused during the ahb reset");
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    hclk_cycles(2);
    low[0] = stall_low[0];
    low[1] = stall_low[1];
    xfer_count = 0;
    xfer_add(1'b1, NONSEQ, 1'b0, WORD, STREAM_STALLS, '0, 0);
    xfer_run(1'b1, cut);
    if (xfer_error[0])
      fail("STREAM_STALLS read in the first cycle after an ahb reset answered ERROR");
    stalls_compare("first read after the ahb reset", xfer_rdata[0], low[0], low[1]);
    $display("STREAM_STALLS after the ahb reset: input %0d, result %0d", xfer_rdata[0][15:0], xfer_rdata[0][31:16]);

    // step the reset across the cycles of a write and of a read, with the streams running
    for (int step = 0; step < 48; step++)
      cut_ahb_access(2.9 * step);

    // ahb reset alone with the next transfer waiting, array running
    sweep_waiting_access(1'b1);
    ahb_check(STATUS, 32'h1, 32'h7);
    results_before = out_count;
    wait_out_count(results_before + 512);
  endtask

  // ahb slave

  task automatic expect_sequence_ok(input string what);
    for (int i = 0; i < xfer_count; i++)
      if (xfer_error[i])
        fail($sformatf("%s: transfer %0d to %03h answered ERROR", what, i, xfer_addr[i]));
  endtask

  task automatic test_ahb;
    logic [31:0] data;
    bit cut;
    int low [0:1];
    power_up();
    in_generated = 1'b1;
    out_mode = OUT_GENERATED;
    out_hub_block = 0;

    // reset values, and HSTATUS without wait states
    check_reset_values();
    xfer_count = 0;
    xfer_add(1'b1, NONSEQ, 1'b0, WORD, HSTATUS, '0, 0);
    xfer_run(1'b0, cut);
    if (xfer_error[0] || xfer_rdata[0][0] !== 1'b1 || xfer_waits[0] != 0)
      fail($sformatf("HSTATUS read: error %b data %08h after %0d wait states", xfer_error[0], xfer_rdata[0], xfer_waits[0]));

    // register write and read back
    ahb_write(PE_MASK, 32'hFFFF_FFFF);
    ahb_check(PE_MASK, 32'hFFF, 32'hFFF);
    ahb_write(PE_MASK, 32'h0000_0A5C);
    ahb_check(PE_MASK, 32'hA5C, 32'hFFF);
    ahb_write(XBAR_SEL0, 32'h1234_5678);
    ahb_check(XBAR_SEL0, 32'h1234_5678, 32'hFFFF_FFFF);
    ahb_write(XBAR_SEL1, 32'h0000_00A9);
    ahb_check(XBAR_SEL1, 32'hA9, 32'hFF);
    for (int b = 0; b < 8; b++) begin
      ahb_write(AG_BASE + 12'(8 * b), 32'h007F_7F7F ^ (32'h0011_2233 * b));
      ahb_write(AG_COUNT + 12'(8 * b), 32'h0000_7F7F ^ (32'h0000_1357 * b));
    end
    for (int b = 0; b < 8; b++) begin
      ahb_check(AG_BASE + 12'(8 * b), 32'h007F_7F7F ^ (32'h0011_2233 * b), 32'h007F_7F7F);
      ahb_check(AG_COUNT + 12'(8 * b), 32'h0000_7F7F ^ (32'h0000_1357 * b), 32'h0000_7F7F);
    end

    // ERROR cases, none of which may change a register
    ahb_write(PE_MASK, 32'h0000_0123);
    xfer_count = 0;
    xfer_add(1'b1, NONSEQ, 1'b1, 3'd0, PE_MASK, 32'h0000_0FFF, 0);
    xfer_add(1'b1, NONSEQ, 1'b1, 3'd1, PE_MASK, 32'h0000_0FFF, 0);
    xfer_add(1'b1, NONSEQ, 1'b1, 3'd3, PE_MASK, 32'h0000_0FFF, 0);
    xfer_add(1'b1, NONSEQ, 1'b0, 3'd1, PE_MASK, '0, 0);
    xfer_add(1'b1, NONSEQ, 1'b1, WORD, PE_MASK + 12'd1, 32'h0000_0FFF, 0);
    xfer_add(1'b1, NONSEQ, 1'b1, WORD, PE_MASK + 12'd2, 32'h0000_0FFF, 0);
    xfer_add(1'b1, NONSEQ, 1'b0, WORD, PE_MASK + 12'd3, '0, 0);
    xfer_add(1'b1, NONSEQ, 1'b1, WORD, CONFIG_WINDOW + 12'd2, HALT, 0);
    xfer_add(1'b1, NONSEQ, 1'b0, WORD, CONFIG_WINDOW, '0, 0);
    xfer_add(1'b1, NONSEQ, 1'b0, WORD, CONFIG_WINDOW + 12'h0FC, '0, 0);
    xfer_add(1'b1, NONSEQ, 1'b1, WORD, HSTATUS, 32'h0, 0);
    xfer_run(1'b0, cut);
    for (int i = 0; i < xfer_count; i++)
      if (!xfer_error[i])
        fail($sformatf("error case %0d (address %03h, size %0d, write %b) answered OKAY", i, xfer_addr[i],
                       xfer_size[i], xfer_write[i]));
    ahb_check(PE_MASK, 32'h123, 32'hFFF);
    ahb_check(HSTATUS, 32'h1, 32'h1);

    // unmapped addresses
    for (int i = 0; i < 12; i++) begin
      logic [11:0] hole;
      case (i)
        0: hole = 12'h004;
        1: hole = 12'h008;
        2: hole = 12'h00C;
        3: hole = 12'h030;
        4: hole = 12'h028;
        5: hole = 12'h03C;
        6: hole = 12'h080;
        7: hole = 12'h100;
        8: hole = 12'h400;
        9: hole = 12'h7FC;
        10: hole = 12'h900;
        default: hole = 12'hFFC;
      endcase
      ahb_read_error(hole);
      ahb_write_error(hole, 32'hFFFF_FFFF);
    end
    ahb_check(PE_MASK, 32'h123, 32'hFFF);

    // STREAM_STALLS: a beat offered while stopped, then transfers that must end with ERROR and
    // leave the count
    in_total = 1;
    clk_cycles(30);
    stalls_check("one beat refused while stopped", data);
    low[0] = stall_low[0];
    low[1] = stall_low[1];
    xfer_count = 0;
    xfer_add(1'b1, NONSEQ, 1'b1, 3'd0, STREAM_STALLS, 32'h0, 0);
    xfer_add(1'b1, NONSEQ, 1'b1, 3'd1, STREAM_STALLS, 32'h0, 0);
    xfer_add(1'b1, NONSEQ, 1'b1, WORD, STREAM_STALLS + 12'd1, 32'h0, 0);
    xfer_add(1'b1, NONSEQ, 1'b1, WORD, STREAM_STALLS + 12'd2, 32'h0, 0);
    xfer_add(1'b1, NONSEQ, 1'b0, WORD, STREAM_STALLS + 12'd3, '0, 0);
    xfer_add(1'b1, NONSEQ, 1'b0, 3'd3, STREAM_STALLS, '0, 0);
    xfer_add(1'b1, NONSEQ, 1'b0, WORD, STREAM_STALLS, '0, 0);
    xfer_run(1'b0, cut);
    for (int i = 0; i < xfer_count - 1; i++)
      if (!xfer_error[i])
        fail($sformatf("STREAM_STALLS error case %0d (address %03h, size %0d) answered OKAY", i, xfer_addr[i],
                       xfer_size[i]));
    if (xfer_error[xfer_count - 1])
      fail("STREAM_STALLS read after the error cases answered ERROR");
    stalls_compare("after the error cases", xfer_rdata[xfer_count - 1], low[0], low[1]);
    if (xfer_rdata[xfer_count - 1][15:0] == 16'h0)
      fail("STREAM_STALLS counted no refused input beat");
    stalls_clear(32'h89AB_CDEF);
    stalls_check("cleared", data);

    // INCR4 of register writes, then read back as a burst with a BUSY inside
    xfer_count = 0;
    xfer_add(1'b1, NONSEQ, 1'b1, WORD, AG_BASE, 32'h0005_0403, 0);
    xfer_add(1'b1, SEQ, 1'b1, WORD, AG_COUNT, 32'h0000_0706, 0);
    xfer_add(1'b1, SEQ, 1'b1, WORD, AG_BASE + 12'd8, 32'h000B_0A09, 0);
    xfer_add(1'b1, SEQ, 1'b1, WORD, AG_COUNT + 12'd8, 32'h0000_0D0C, 0);
    xfer_run(1'b0, cut);
    expect_sequence_ok("INCR4 write");
    xfer_count = 0;
    xfer_add(1'b1, NONSEQ, 1'b0, WORD, AG_BASE, '0, 0);
    xfer_add(1'b1, SEQ, 1'b0, WORD, AG_COUNT, '0, 0);
    xfer_add(1'b1, BUSY, 1'b0, WORD, AG_BASE + 12'd8, '0, 0);
    xfer_add(1'b1, SEQ, 1'b0, WORD, AG_BASE + 12'd8, '0, 0);
    xfer_add(1'b1, SEQ, 1'b0, WORD, AG_COUNT + 12'd8, '0, 0);
    xfer_run(1'b0, cut);
    expect_sequence_ok("INCR4 read");
    if (xfer_waits[2] != 0)
      fail("BUSY transfer got wait states");
    if (xfer_rdata[0] != 32'h0005_0403 || xfer_rdata[1] != 32'h0000_0706 || xfer_rdata[3] != 32'h000B_0A09 ||
        xfer_rdata[4] != 32'h0000_0D0C)
      fail($sformatf("INCR4 read back %08h %08h %08h %08h", xfer_rdata[0], xfer_rdata[1], xfer_rdata[3], xfer_rdata[4]));

    // back to back: write then read of one register, and two writes then two reads
    xfer_count = 0;
    xfer_add(1'b1, NONSEQ, 1'b1, WORD, PE_MASK, 32'h0000_0456, 0);
    xfer_add(1'b1, NONSEQ, 1'b0, WORD, PE_MASK, '0, 0);
    xfer_add(1'b1, NONSEQ, 1'b1, WORD, XBAR_SEL1, 32'h0000_0021, 0);
    xfer_add(1'b1, NONSEQ, 1'b1, WORD, PE_MASK, 32'h0000_0789, 0);
    xfer_add(1'b1, NONSEQ, 1'b0, WORD, XBAR_SEL1, '0, 0);
    xfer_add(1'b1, NONSEQ, 1'b0, WORD, PE_MASK, '0, 0);
    xfer_add(1'b1, NONSEQ, 1'b0, WORD, HSTATUS, '0, 0);
    xfer_add(1'b1, NONSEQ, 1'b0, WORD, PE_MASK, '0, 0);
    xfer_run(1'b0, cut);
    expect_sequence_ok("back-to-back");
    if (xfer_rdata[1][11:0] != 12'h456 || xfer_rdata[4][7:0] != 8'h21 || xfer_rdata[5][11:0] != 12'h789 ||
        xfer_rdata[6][0] !== 1'b1 || xfer_rdata[7][11:0] != 12'h789)
      fail($sformatf("back-to-back reads gave %08h %08h %08h %08h %08h", xfer_rdata[1], xfer_rdata[4],
                     xfer_rdata[5], xfer_rdata[6], xfer_rdata[7]));

    // other slaves: their wait states hold hready low under our address phase, and their
    // transfers, which carry our addresses, must be ignored
    xfer_count = 0;
    xfer_add(1'b0, NONSEQ, 1'b1, WORD, PE_MASK, 32'h0000_0BAD, 3);
    xfer_add(1'b1, NONSEQ, 1'b1, WORD, PE_MASK, 32'h0000_00A5, 0);
    xfer_add(1'b0, NONSEQ, 1'b0, WORD, PE_MASK, '0, 2);
    xfer_add(1'b1, NONSEQ, 1'b0, WORD, PE_MASK, '0, 0);
    xfer_add(1'b0, NONSEQ, 1'b1, WORD, PE_MASK, 32'h0000_0EEE, 5);
    xfer_add(1'b1, NONSEQ, 1'b0, WORD, HSTATUS, '0, 0);
    xfer_add(1'b0, NONSEQ, 1'b1, WORD, CTRL, 32'h0000_0001, 1);
    xfer_add(1'b1, NONSEQ, 1'b0, WORD, PE_MASK, '0, 0);
    xfer_run(1'b0, cut);
    expect_sequence_ok("other slaves");
    if (xfer_rdata[3][11:0] != 12'h0A5 || xfer_rdata[5][0] !== 1'b1 || xfer_rdata[7][11:0] != 12'h0A5)
      fail($sformatf("reads between other slaves' transfers gave %08h %08h %08h", xfer_rdata[3], xfer_rdata[5],
                     xfer_rdata[7]));
    ahb_check(CTRL, 32'h0, 32'h1);

    // IDLE and BUSY to this slave: zero-wait OKAY, no effect
    xfer_count = 0;
    xfer_add(1'b1, IDLE, 1'b1, WORD, PE_MASK, 32'h0000_0FFF, 0);
    xfer_add(1'b1, BUSY, 1'b1, WORD, PE_MASK, 32'h0000_0FFF, 0);
    xfer_add(1'b1, IDLE, 1'b1, WORD, CTRL, 32'h0000_0001, 0);
    xfer_add(1'b1, IDLE, 1'b0, 3'd0, 12'h003, '0, 0);
    xfer_run(1'b0, cut);
    for (int i = 0; i < xfer_count; i++)
      if (xfer_error[i] || xfer_waits[i] != 0)
        fail($sformatf("IDLE or BUSY transfer %0d: error %b after %0d wait states", i, xfer_error[i], xfer_waits[i]));
    ahb_check(PE_MASK, 32'h0A5, 32'hFFF);
    ahb_check(CTRL, 32'h0, 32'h1);

    // configuration is refused while the array runs
    for (int b = 0; b < 8; b++) begin
      ahb_write(AG_BASE + 12'(8 * b), 32'h0000_0100);
      ahb_write(AG_COUNT + 12'(8 * b), 32'h0000_007F);
    end
    configure_pass_through();
    ahb_write(PE_MASK, 32'h0000_0FFF);
    ahb_write(PE_CTRL, 32'h0);
    start_array();
    ahb_check(CTRL, 32'h1, 32'h1);
    ahb_check(STATUS, 32'h1, 32'h7);
    ahb_write_error(XBAR_SEL0, 32'h0);
    ahb_write_error(XBAR_SEL1, 32'h0);
    ahb_write_error(AG_BASE + 12'h018, 32'h0);
    ahb_write_error(AG_COUNT + 12'h030, 32'h0);
    ahb_write_error(CONFIG_WINDOW, HALT);
    ahb_write_error(PE_CTRL, 32'h1);
    stalls_clear(32'h0);
    stalls_check("cleared while running", data);
    ahb_check(XBAR_SEL0, 32'h76FF_FFFF, 32'hFFFF_FFFF);
    ahb_check(XBAR_SEL1, 32'h98, 32'hFF);
    ahb_write(PE_MASK, 32'h0000_0321);
    ahb_check(PE_MASK, 32'h321, 32'hFFF);

    // a start waits for the result block in progress; configuration is refused meanwhile
    in_total = 512;
    wait_out_count(20);
    out_hold = 1'b1;
    clk_cycles(20);
    ahb_write(CTRL, 32'h0);
    ahb_check(STATUS, 32'h0, 32'h3);
    ahb_write(CTRL, 32'h1);
    ahb_check(STATUS, 32'h2, 32'h3);
    ahb_write_error(XBAR_SEL0, 32'h0);
    ahb_write_error(CONFIG_WINDOW + 12'h0A4, 32'h0);
    out_hold = 1'b0;
    wait_out_count(256);
    clk_cycles(20);
    ahb_check(STATUS, 32'h1, 32'h3);
    ahb_check(XBAR_SEL0, 32'h76FF_FFFF, 32'hFFFF_FFFF);
    ahb_write(CTRL, 32'h0);
    ahb_check(STATUS, 32'h0, 32'h3);
    ahb_write(XBAR_SEL0, 32'hFFFF_FFFF);
    ahb_check(XBAR_SEL0, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    clk_cycles(600);
    if (out_count != 256)
      fail($sformatf("%0d result beats after the held block, expected exactly one block", out_count));
  endtask

  // watchdog and run selection

  initial begin
    #1_000_000;
    $display("BENCH FAIL watchdog: run %s still going after 1 ms", test_name);
    $finish;
  end

  initial begin
    for (int m = 0; m < 4; m++) begin
      lane_source[m] = m;
      sweep_length[m] = 0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (test_name == "workload")
      run_case("workload", 0, 0, 1'b1);
    else if (test_name == "crossbar")
      test_crossbar();
    else if (test_name == "array")
      test_array();
    else if (test_name == "buffers")
      test_buffers();
    else if (test_name == "reset_core")
      test_reset_core();
    else if (test_name == "reset_ahb")
      test_reset_ahb();
    else if (test_name == "ahb")
      test_ahb();
    else if (test_name == "stalls") begin
      run_case("stalls", 3, 3, 1'b0);
      test_stream_stalls();
    end
    else if (test_name == "startstop")
      run_case("startstop", 0, 0, 1'b0);
    else if (test_name == "isa")
      run_case("isa", 0, 2, 1'b0);
    else if (test_name == "framing")
      run_case("framing", 2, 0, 1'b0);
    else if (test_name == "idle")
      test_idle();
    else
      fail($sformatf("unknown run \"%s\"; give +test=NAME", test_name));
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
