module tcpa_result_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        clear,
  input  logic [6:0]  base,
  input  logic [6:0]  stride0,
  input  logic [6:0]  stride1,
  input  logic [6:0]  count0,
  input  logic [6:0]  count1,
  input  logic [15:0] lane_data,
  input  logic        lane_valid,
  output logic        lane_ready,
  input  logic [3:0]  half_state,
  output logic [1:0]  fill_start,
  output logic [1:0]  fill_done,
  output logic        write_enable,
  output logic [7:0]  write_address,
  output logic [31:0] write_data
);

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;

  logic        write_half;
  logic        phase;
  logic [15:0] i_word;
  logic        take;
  logic        pair;
  logic        claim;
  logic [6:0]  address;
  logic        last;

  // lane words alternate I then Q, and the pair is written when Q arrives
  assign lane_ready = half_state[2*write_half+:2] == EMPTY || half_state[2*write_half+:2] == FILLING;
  assign take = run & lane_valid & lane_ready;
  assign pair = take & phase;
  assign claim = pair & (half_state[2*write_half+:2] == EMPTY);
  assign fill_start = {claim & write_half, claim & ~write_half};
  assign fill_done = {pair & last & write_half, pair & last & ~write_half};

  tcpa_address_generator u_address_generator (
    .clk(clk),
    .rst_n(rst_n),
    .restart(clear),
    .step(pair),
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
      write_half <= 1'b0;
      phase <= 1'b0;
    end else if (clear) begin
      write_half <= 1'b0;
      phase <= 1'b0;
    end else if (take) begin
      write_half <= write_half ^ (pair & last);
      phase <= ~phase;
    end
  end

  always_ff @(posedge clk) begin
    if (take && !phase) begin
      i_word <= lane_data;
    end
  end

  // write registers at the SRAM pins; the half is marked full as its last word is loaded here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_address <= 8'd0;
    end else if (clear) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= pair;
      if (pair) begin
        write_address <= {write_half, address};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair) begin
      write_data <= {lane_data, i_word};
    end
  end

endmodule
