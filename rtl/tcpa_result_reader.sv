module tcpa_result_reader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run,
  input  logic         clear,
  input  logic [15:0]  result_select,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,
  output logic         block_active,
  output logic [3:0]   read_enable,
  output logic [31:0]  read_address,
  input  logic [127:0] read_data,
  output logic [15:0]  half_state,
  input  logic [7:0]   fill_start,
  input  logic [7:0]   fill_done
);

  localparam logic [1:0] FULL = 2'd2;
  localparam logic [2:0] CREDITS = 3'd5;

  logic [3:0]   used;
  logic [3:0]   used_q;
  logic [3:0]   read_used;
  logic         all_full;
  logic         reading;
  logic         read_half;
  logic [7:0]   beat;
  logic         start_block;
  logic         issue;
  logic         end_block;
  logic [3:0]   beat_reads;
  logic [7:0]   drain_start;
  logic [7:0]   drain_done;
  logic [2:0]   credits;
  logic         left_q;

  logic         request_valid;
  logic         request_odd;
  logic         request_last;
  logic [3:0]   sram_read;
  logic         sram_valid;
  logic         sram_odd;
  logic         sram_last;
  logic [3:0]   data_read;
  logic         data_valid;
  logic         data_odd;
  logic         data_last;
  logic [127:0] data_q;
  logic [31:0]  beat_low;
  logic [31:0]  beat_high;

  logic [64:0]  queue [4];
  logic [1:0]   queue_head;
  logic [1:0]   queue_tail;
  logic [2:0]   queue_count;
  logic         leave;
  logic         out_load;
  logic         from_queue;
  logic         queue_push;

  // a buffer whose destination selects none is unused and sends zeros
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      used[n] = result_select[4*n+:4] <= 4'd9;
    end
  end

  always_comb begin
    all_full = 1'b1;
    for (int n = 0; n < 4; n++) begin
      if (used[n] && half_state[4*n+2*read_half+:2] != FULL) begin
        all_full = 1'b0;
      end
    end
  end

  // block sequencing; a block in progress runs on after stop, a new one needs run
  assign start_block = ~reading & run & (|used) & all_full & (credits - {2'd0, left_q} < CREDITS);
  assign issue = (reading | start_block) & (credits - {2'd0, left_q} < CREDITS);
  assign read_used = reading ? used_q : used;
  assign end_block = issue & (beat == 8'd255);
  assign beat_reads = beat[0] ? {read_used[3:2], 2'b00} : {2'b00, read_used[1:0]};

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      drain_start[2*n+:2] = {start_block & used[n] & read_half, start_block & used[n] & ~read_half};
      drain_done[2*n+:2] = {end_block & read_used[n] & read_half, end_block & read_used[n] & ~read_half};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_half <= 1'b0;
      beat <= 8'd0;
      used_q <= 4'd0;
    end else if (clear) begin
      reading <= 1'b0;
      read_half <= 1'b0;
      beat <= 8'd0;
      used_q <= 4'd0;
    end else if (issue) begin
      reading <= ~end_block;
      read_half <= read_half ^ end_block;
      beat <= beat + 8'd1;
      if (start_block) begin
        used_q <= used;
      end
    end
  end

  // the packers wait on the present state, so the look-ahead output stays open
  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar n = 0; n < 4; n++) begin : g_half
    tcpa_half_state u_half_state (
      .clk(clk),
      .rst_n(rst_n),
      .clear(clear),
      .fill_start(fill_start[2*n+:2]),
      .fill_done(fill_done[2*n+:2]),
      .fill_drop(2'b00),
      .drain_start(drain_start[2*n+:2]),
      .drain_done(drain_done[2*n+:2]),
      .state(half_state[4*n+:4]),
      .state_next()
    );
  end
  /* verilator lint_on PINCONNECTEMPTY */

  // read pipeline: even beats read rbuf0 and rbuf1, odd beats rbuf2 and rbuf3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 4'd0;
      read_address <= 32'd0;
      request_valid <= 1'b0;
      request_odd <= 1'b0;
      request_last <= 1'b0;
      sram_read <= 4'd0;
      sram_valid <= 1'b0;
      sram_odd <= 1'b0;
      sram_last <= 1'b0;
      data_read <= 4'd0;
      data_valid <= 1'b0;
      data_odd <= 1'b0;
      data_last <= 1'b0;
    end else if (clear) begin
      read_enable <= 4'd0;
      request_valid <= 1'b0;
      sram_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_enable <= issue ? beat_reads : 4'd0;
      if (issue) begin
        read_address <= {4{read_half, beat[7:1]}};
      end
      request_valid <= issue;
      request_odd <= beat[0];
      request_last <= end_block;
      sram_read <= read_enable;
      sram_valid <= request_valid;
      sram_odd <= request_odd;
      sram_last <= request_last;
      data_read <= sram_read;
      data_valid <= sram_valid;
      data_odd <= sram_odd;
      data_last <= sram_last;
    end
  end

  // read-data registers: nothing between the macro outputs and these flops
  always_ff @(posedge clk) begin
    data_q <= read_data;
  end

  // beat assembly; a buffer that was not read gives zeros
  always_comb begin
    if (data_odd) begin
      beat_low = data_q[64+:32] & {32{data_read[2]}};
      beat_high = data_q[96+:32] & {32{data_read[3]}};
    end else begin
      beat_low = data_q[0+:32] & {32{data_read[0]}};
      beat_high = data_q[32+:32] & {32{data_read[1]}};
    end
  end

  // output skid: the port flops plus a queue that holds every credited beat
  assign leave = m_axis_tvalid & m_axis_tready;
  assign out_load = ~m_axis_tvalid | leave;
  assign from_queue = queue_count != 3'd0;
  assign queue_push = data_valid & ~(out_load & ~from_queue);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
      credits <= 3'd0;
      left_q <= 1'b0;
    end else if (clear) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
      credits <= 3'd0;
      left_q <= 1'b0;
    end else begin
      if (out_load) begin
        if (from_queue) begin
          m_axis_tvalid <= 1'b1;
          m_axis_tlast <= queue[queue_head][64];
        end else begin
          m_axis_tvalid <= data_valid;
          m_axis_tlast <= data_last & data_valid;
        end
      end
      queue_head <= queue_head + {1'b0, out_load & from_queue};
      queue_tail <= queue_tail + {1'b0, queue_push};
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, out_load & from_queue};
      credits <= credits + {2'd0, issue} - {2'd0, left_q};
      left_q <= leave;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      if (from_queue) begin
        m_axis_tdata <= queue[queue_head][63:0];
      end else begin
        m_axis_tdata <= {beat_high, beat_low};
      end
    end
    // The tail slot is written on every arriving beat, not only on a push, so that m_axis_tready
    // stays out of the queue's write enable. The credits keep the tail slot free whenever a beat arrives.
    if (data_valid) begin
      queue[queue_tail] <= {data_last, beat_high, beat_low};
    end
  end

  assign block_active = reading | (credits != 3'd0);

endmodule
