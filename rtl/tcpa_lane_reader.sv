module tcpa_lane_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        clear,
  input  logic [6:0]  base,
  input  logic [6:0]  stride0,
  input  logic [6:0]  stride1,
  input  logic [6:0]  count0,
  input  logic [6:0]  count1,
  input  logic [3:0]  half_state,
  output logic [1:0]  drain_start,
  output logic [1:0]  drain_done,
  output logic        read_enable,
  output logic [7:0]  read_address,
  input  logic [31:0] read_data,
  output logic [15:0] lane_data,
  output logic        lane_valid,
  input  logic        lane_ready
);

  localparam logic [1:0] FULL = 2'd2;
  // Two words of credit cover the read latency. The other two let this lane end its block a few cycles
  // ahead of a slower lane, which the result reader waits for, without stalling the input stream.
  localparam int WORDS = 4;

  logic        read_half;
  logic        in_block;
  logic        half_full;
  logic        issue;
  logic [6:0]  address;
  logic        last;

  logic        sram_valid;
  logic        data_valid;
  logic [31:0] data_q;

  logic [31:0] word [WORDS];
  logic [1:0]  word_head;
  logic [1:0]  word_tail;
  logic [2:0]  word_count;
  logic        phase;
  logic [2:0]  credits;

  logic [31:0] head_word;
  logic        sent;
  logic        pop;

  // claim a full half, release it with the last read
  assign half_full = half_state[2*read_half+:2] == FULL;
  assign issue = run & (in_block | half_full) & (credits - {2'd0, pop} < 3'(WORDS));
  assign drain_start = {issue & ~in_block & read_half, issue & ~in_block & ~read_half};
  assign drain_done = {issue & last & read_half, issue & last & ~read_half};

  tcpa_address_generator u_address_generator (
    .clk(clk),
    .rst_n(rst_n),
    .restart(clear),
    .step(issue),
    .base(base),
    .stride0(stride0),
    .stride1(stride1),
    .count0(count0),
    .count1(count1),
    .address(address),
    .last(last)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_half <= 1'b0;
      in_block <= 1'b0;
    end else if (clear) begin
      read_half <= 1'b0;
      in_block <= 1'b0;
    end else if (issue) begin
      read_half <= read_half ^ last;
      in_block <= ~last;
    end
  end

  // read pipeline; these stages complete even while stopped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_address <= 8'd0;
      sram_valid <= 1'b0;
      data_valid <= 1'b0;
    end else if (clear) begin
      read_enable <= 1'b0;
      sram_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_enable <= issue;
      if (issue) begin
        read_address <= {read_half, address};
      end
      sram_valid <= read_enable;
      data_valid <= sram_valid;
    end
  end

  // read-data register: nothing between the macro output and this flop
  always_ff @(posedge clk) begin
    data_q <= read_data;
  end

  // the word in the read-data register lasts one cycle, so it always moves into the word buffer
  assign head_word = word_count == 3'd0 ? data_q : word[word_head];
  assign lane_valid = word_count != 3'd0 || data_valid;
  assign lane_data = phase ? head_word[31:16] : head_word[15:0];
  assign sent = run & lane_valid & lane_ready;
  assign pop = sent & phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_head <= 2'd0;
      word_tail <= 2'd0;
      word_count <= 3'd0;
      phase <= 1'b0;
      credits <= 3'd0;
    end else if (clear) begin
      word_head <= 2'd0;
      word_tail <= 2'd0;
      word_count <= 3'd0;
      phase <= 1'b0;
      credits <= 3'd0;
    end else begin
      word_tail <= word_tail + {1'b0, data_valid};
      word_head <= word_head + {1'b0, pop};
      word_count <= word_count + {2'd0, data_valid} - {2'd0, pop};
      phase <= phase ^ sent;
      credits <= credits + {2'd0, issue} - {2'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      word[word_tail] <= data_q;
    end
  end

endmodule
