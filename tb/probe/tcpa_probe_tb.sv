`timescale 1ns/1ps

module tcpa_probe_tb;

  localparam int PES = 12;
  localparam int GATES = 48;
  localparam int WRAPPER = 0;
  localparam int PIPELINE = 1;
  localparam int LANES = 3;
  localparam int WORDS = 1024;
  localparam int PATH_BOUND = 6;

  tcpa_tb bench ();

  wire clk = bench.clk;
  wire [PES*GATES-1:0] gate_clock;
  wire [PES*4-1:0] fifo_ready;
  wire [5:0] tile_run;
  wire [5:0] tile_clear;
  wire [LANES-1:0] sram_clock;
  wire [LANES-1:0] sram_read;
  wire [LANES*8-1:0] sram_address;
  wire [LANES*32-1:0] sram_data;
  wire [LANES*2-1:0] entry_clock;
  wire [LANES*16-1:0] entry_data;
  wire [LANES-1:0] entry_ready;
  wire [LANES-1:0] lane_phase;
  wire [LANES-1:0] source_valid;
  wire [LANES-1:0] source_spare;
  wire [LANES-1:0] source_ready;
  wire [LANES-1:0] destination_valid;
  wire [LANES-1:0] destination_spare;
  wire [LANES-1:0] destination_ready;
  string gate_names [0:GATES-1];

  `include "probe_paths.svh"

  int errors = 0;
  int edge_count = 0;

  task automatic error(input string message);
    $display("probe FAIL %s", message);
    errors = errors + 1;
  endtask

  // window

  // A gated edge follows the tile's run and clear flops of the cycle before, and those follow the
  // tile's ports one cycle earlier, so the window counts an edge by the ports two cycles back. The
  // start clear, which opens every gate once, stays outside.
  logic run_port = 1'b0;
  logic clear_port = 1'b0;
  logic counting;
  int window_cycles = 0;
  logic [PES*4-1:0] ready_before = '0;

  assign counting = bench.idle_window && run_port && !clear_port;

  // the window's span, for a power run over the kernel alone
  realtime window_start = 0.0;
  realtime window_end = 0.0;
  always @(posedge clk)
    if (counting) begin
      if (window_start == 0.0)
        window_start = $realtime;
      window_end = $realtime;
    end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (counting)
      window_cycles <= window_cycles + 1;
    if (bench.idle_window && (|tile_clear))
      ready_before <= fifo_ready;
    run_port <= &tile_run;
    clear_port <= |tile_clear;
  end

  // gated clock edges and ready
  int gate_edges [0:PES*GATES-1];
  int ready_high [0:PES-1];

  for (genvar k = 0; k < PES * GATES; k++) begin : g_gate
    initial gate_edges[k] = 0;
    always @(posedge gate_clock[k])
      if (counting)
        gate_edges[k] = gate_edges[k] + 1;
  end

  initial
    for (int pe = 0; pe < PES; pe++)
      ready_high[pe] = 0;

  always @(posedge clk)
    if (counting)
      for (int pe = 0; pe < PES; pe++)
        if (fifo_ready[4*pe +: 4] !== 4'b0000)
          ready_high[pe] = ready_high[pe] + 1;

  // buffer path

  // A lane word's count runs from the read of its SRAM word at the macro to its write into the FIFO and
  // leaves out every edge at which an earlier lane word still holds its stage or the next stage is
  // full. The reader's phase flop turns with every half it sends, a source stage word moves at an edge
  // where the destination stage is ready, and the entry clocks give the FIFO writes.
  int read_edge [0:LANES-1][0:WORDS-1];
  logic [7:0] read_address [0:LANES-1][0:WORDS-1];
  logic [31:0] read_word [0:LANES-1][0:WORDS-1];
  int write_edge [0:LANES-1][0:2*WORDS-1];
  int path_edges [0:LANES-1][0:2*WORDS-1];
  int queue_edges [0:LANES-1][0:2*WORDS-1];
  int full_edges [0:LANES-1][0:2*WORDS-1];
  int reads [0:LANES-1];
  int writes [0:LANES-1];
  int sends [0:LANES-1];
  int moves [0:LANES-1];
  int judged [0:LANES-1];
  int late [0:LANES-1];
  bit read_pending [0:LANES-1];
  bit tracked [0:LANES-1];

  initial
    for (int lane = 0; lane < LANES; lane++) begin
      reads[lane] = 0;
      writes[lane] = 0;
      sends[lane] = 0;
      moves[lane] = 0;
      judged[lane] = 0;
      late[lane] = 0;
      read_pending[lane] = 1'b0;
      tracked[lane] = 1'b1;
    end

  task automatic fifo_write(input int lane);
    int word;
    logic [15:0] expected;
    word = writes[lane] / 2;
    if (word >= reads[lane] || word >= WORDS) begin
      error($sformatf("lane %0d: FIFO write %0d ahead of its SRAM read", lane, writes[lane]));
    end else begin
      expected = (writes[lane] % 2 == 0) ? read_word[lane][word][15:0] : read_word[lane][word][31:16];
      if (entry_data[16*lane +: 16] !== expected)
        error($sformatf("lane %0d: FIFO write %0d took %04h, the read of address %0d gave %04h", lane,
                        writes[lane], entry_data[16*lane +: 16], read_address[lane][word], expected));
      write_edge[lane][writes[lane]] = edge_count;
    end
    writes[lane] = writes[lane] + 1;
  endtask

  task automatic lose(input int lane, input int edge_index, input string reason);
    error($sformatf("lane %0d: %s at edge %0d, the words are no longer placed", lane, reason, edge_index));
    tracked[lane] = 1'b0;
  endtask

  task automatic place(input int lane, input int half, input bit behind, input logic ready);
    if (behind)
      queue_edges[lane][half] += 1;
    else if (ready !== 1'b1)
      full_edges[lane][half] += 1;
    else
      path_edges[lane][half] += 1;
  endtask

  task automatic judge(input int lane, input int half);
    int total;
    total = write_edge[lane][half] - read_edge[lane][half/2];
    if (path_edges[lane][half] + queue_edges[lane][half] + full_edges[lane][half] != total)
      error($sformatf("lane %0d, lane word %0d: %0d edges placed of %0d", lane, half,
                      path_edges[lane][half] + queue_edges[lane][half] + full_edges[lane][half], total));
    if (path_edges[lane][half] > PATH_BOUND) begin
      late[lane] += 1;
      if (late[lane] <= 3)
        $display("probe lane %0d, lane word %0d (%s of address %0d): read at edge %0d, written at edge %0d, %0d edges counted, %0d behind earlier ones, %0d at a full stage",
                 lane, half, half % 2 ? "Q" : "I", read_address[lane][half/2], read_edge[lane][half/2],
                 write_edge[lane][half], path_edges[lane][half], queue_edges[lane][half], full_edges[lane][half]);
    end
  endtask

  function automatic int occupancy(input logic valid, input logic spare);
    return int'(valid) + int'(spare);
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic phase_before;
    logic source_valid_before;
    logic source_spare_before;
    logic source_ready_before;
    logic destination_valid_before;
    logic destination_spare_before;
    logic destination_ready_before;
    logic entry_ready_before;
    int writes_before = 0;
    bit opened = 1'b0;
    bit run_edge = 1'b0;

    always @(posedge sram_clock[lane])
      if (bench.idle_window && sram_read[lane] === 1'b1) begin
        if (reads[lane] >= WORDS)
          error($sformatf("lane %0d: more than %0d reads", lane, WORDS));
        else begin
          read_edge[lane][reads[lane]] = edge_count;
          read_address[lane][reads[lane]] = sram_address[8*lane +: 8];
        end
        read_pending[lane] = 1'b1;
      end

    always @(posedge clk)
      run_edge <= counting;

    // Words are placed half a cycle after each edge, once its flops, entry clocks and the macro's
    // read data have settled.
    always @(negedge clk) begin
      int edge_index;
      bit sent;
      bit moved;
      int written;
      edge_index = edge_count - 1;

      // empty path when the window opens
      if (bench.idle_window && !opened) begin
        if (lane_phase[lane] !== 1'b0 || {source_valid[lane], source_spare[lane]} !== 2'b00
            || {destination_valid[lane], destination_spare[lane]} !== 2'b00 || reads[lane] != 0 || writes[lane] != 0)
          lose(lane, edge_index, "a path not empty before the start");
        opened = 1'b1;
      end else if (bench.idle_window && tracked[lane]) begin
        // words in flight before this edge
        for (int half = judged[lane]; half < 2 * reads[lane] && half < 2 * WORDS; half++)
          if (edge_index == read_edge[lane][half/2] + 1)
            path_edges[lane][half] += 1;
          else if (sends[lane] <= half)
            place(lane, half, sends[lane] < half, source_ready_before);
          else if (moves[lane] <= half)
            place(lane, half, moves[lane] < half, destination_ready_before);
          else
            place(lane, half, writes_before < half, entry_ready_before);

        // handshakes of this edge, held against the stage occupancies
        sent = lane_phase[lane] !== phase_before;
        moved = run_edge && source_valid_before && destination_ready_before;
        written = writes[lane] - writes_before;
        // $isunknown misreads a concatenation of bit selects in Icarus, so the reduction is used
        if ((^{lane_phase[lane], source_valid[lane], source_spare[lane], source_ready[lane], destination_valid[lane],
               destination_spare[lane], destination_ready[lane], entry_ready[lane]}) === 1'bx)
          lose(lane, edge_index, "an unknown stage flop");
        else if (!run_edge && (judged[lane] < 2 * reads[lane] || sent || written != 0))
          lose(lane, edge_index, "a word in flight while the array is stopped");
        else if (occupancy(source_valid[lane], source_spare[lane])
                 - occupancy(source_valid_before, source_spare_before) != int'(sent) - int'(moved)
                 || occupancy(destination_valid[lane], destination_spare[lane])
                 - occupancy(destination_valid_before, destination_spare_before) != int'(moved) - written)
          lose(lane, edge_index, "stage occupancies that disagree with the handshakes");
        sends[lane] += sent;
        moves[lane] += moved;

        while (tracked[lane] && judged[lane] < writes[lane] && judged[lane] < 2 * reads[lane] && judged[lane] < 2 * WORDS) begin
          judge(lane, judged[lane]);
          judged[lane] += 1;
        end
      end

      // the macro's output holds the read data from the edge on
      if (read_pending[lane]) begin
        if (reads[lane] < WORDS)
          read_word[lane][reads[lane]] = sram_data[32*lane +: 32];
        reads[lane] = reads[lane] + 1;
        read_pending[lane] = 1'b0;
      end

      phase_before = lane_phase[lane];
      source_valid_before = source_valid[lane];
      source_spare_before = source_spare[lane];
      source_ready_before = source_ready[lane];
      destination_valid_before = destination_valid[lane];
      destination_spare_before = destination_spare[lane];
      destination_ready_before = destination_ready[lane];
      entry_ready_before = entry_ready[lane];
      writes_before = writes[lane];
    end

    always @(posedge entry_clock[2*lane])
      if (bench.idle_window)
        fifo_write(lane);

    always @(posedge entry_clock[2*lane+1])
      if (bench.idle_window)
        fifo_write(lane);
  end

  // report when the bench closes the window
  function automatic string pe_name(input int pe);
    string tile;
    case (pe / 2)
      0: tile = "l0";
      1: tile = "l1";
      2: tile = "l2";
      3: tile = "r0";
      4: tile = "r1";
      default: tile = "r2";
    endcase
    return $sformatf("%s PE%0d", tile, pe % 2);
  endfunction

  int worst_latency [0:LANES-1];

  always @(negedge bench.idle_window) begin
    int total;
    int idle_count;
    int busy_count;
    string toggled;
    idle_count = 0;
    busy_count = 0;
    if (window_cycles < 1000)
      error($sformatf("window of %0d cycles, too short to judge", window_cycles));
    for (int pe = 0; pe < PES; pe++) begin
      total = 0;
      toggled = "";
      for (int gate = 0; gate < GATES; gate++) begin
        total = total + gate_edges[GATES * pe + gate];
        if (gate_edges[GATES * pe + gate] != 0 && toggled.len() < 120)
          toggled = {toggled, " ", gate_names[gate]};
      end
      $display("probe %s %s: wrapper %0d, pipeline %0d, all %0d gates %0d edges; ready %b before the start, high in %0d of %0d cycles",
               pe_name(pe), bench.idle_pes[pe] ? "idle" : "busy", gate_edges[GATES * pe + WRAPPER],
               gate_edges[GATES * pe + PIPELINE], GATES, total, ready_before[4*pe +: 4], ready_high[pe],
               window_cycles);
      if (bench.idle_pes[pe]) begin
        idle_count = idle_count + 1;
        if (total != 0)
          error($sformatf("idle %s: %0d gated clock edges:%s", pe_name(pe), total, toggled));
        if (ready_high[pe] != 0)
          error($sformatf("idle %s: ready high in %0d cycles", pe_name(pe), ready_high[pe]));
      end else begin
        busy_count = busy_count + 1;
        if (gate_edges[GATES * pe + WRAPPER] == 0 || gate_edges[GATES * pe + PIPELINE] == 0)
          error($sformatf("busy %s: wrapper or pipeline clock never toggled", pe_name(pe)));
      end
    end
    if (idle_count == 0 || busy_count == 0)
      error($sformatf("%0d idle and %0d busy PEs, both kinds are needed", idle_count, busy_count));

    for (int lane = 0; lane < LANES; lane++) begin
      int worst;
      int worst_half;
      int least_total;
      int most_total;
      int queued;
      int queued_edges;
      int stalled;
      int stalled_edges;
      worst = -1;
      worst_half = -1;
      least_total = -1;
      most_total = -1;
      queued = 0;
      queued_edges = 0;
      stalled = 0;
      stalled_edges = 0;
      for (int half = 0; half < judged[lane]; half++) begin
        total = write_edge[lane][half] - read_edge[lane][half/2];
        if (path_edges[lane][half] > worst) begin
          worst = path_edges[lane][half];
          worst_half = half;
        end
        if (least_total < 0 || total < least_total)
          least_total = total;
        if (total > most_total)
          most_total = total;
        queued += queue_edges[lane][half] != 0;
        queued_edges += queue_edges[lane][half];
        stalled += full_edges[lane][half] != 0;
        stalled_edges += full_edges[lane][half];
      end
      worst_latency[lane] = worst;
      $display("probe lane %0d: %0d SRAM reads, %0d FIFO writes; %0d lane words judged, %0d excluded as still in flight; buffer path at most %0d edges (lane word %0d); read to FIFO write %0d to %0d edges, with %0d lane words %0d edges behind earlier ones and %0d lane words %0d edges at a full stage",
               lane, reads[lane], writes[lane], judged[lane], 2 * reads[lane] - judged[lane], worst, worst_half,
               least_total, most_total, queued, queued_edges, stalled, stalled_edges);
      if (reads[lane] == 0 || writes[lane] != 2 * reads[lane])
        error($sformatf("lane %0d: %0d FIFO writes for %0d reads", lane, writes[lane], reads[lane]));
      if (judged[lane] == 0)
        error($sformatf("lane %0d: no lane word judged", lane));
      if (late[lane] != 0)
        error($sformatf("lane %0d: %0d lane words above the buffer path bound of %0d edges", lane, late[lane], PATH_BOUND));
    end
    $display("probe window: %0.1f ns to %0.1f ns", window_start, window_end);
    $display("probe: %0d idle and %0d busy PEs over %0d cycles, buffer path %0d %0d %0d, %0d errors, %s",
             idle_count, busy_count, window_cycles, worst_latency[0], worst_latency[1], worst_latency[2], errors,
             errors == 0 ? "pass" : "FAIL");
  end

endmodule
