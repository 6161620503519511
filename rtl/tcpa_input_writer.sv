module tcpa_input_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run,
  input  logic         clear,
  input  logic [63:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,
  output logic         frame_error,
  output logic [3:0]   write_enable,
  output logic [31:0]  write_address,
  output logic [127:0] write_data,
  output logic [15:0]  half_state,
  input  logic [7:0]   drain_start,
  input  logic [7:0]   drain_done
);

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;

  logic [7:0]  beat;
  logic        discarding;
  logic        write_half;
  logic        accept;
  logic        write_beat;
  logic        block_end;
  logic        block_error;
  logic        claim;
  logic        drop;
  logic        write_half_next;
  logic [15:0] half_state_next;
  logic        writable_next;

  logic [63:0] data_q;
  logic [7:0]  address_q;
  logic        even_q;
  logic        odd_q;

  // beat decode
  assign accept = s_axis_tvalid & s_axis_tready;
  assign write_beat = accept & ~discarding & (beat == 8'd255 ? s_axis_tlast : ~s_axis_tlast);
  assign block_end = write_beat & (beat == 8'd255);
  assign block_error = accept & ~discarding & (beat == 8'd255 ? ~s_axis_tlast : s_axis_tlast);
  assign claim = write_beat & (beat == 8'd0);
  assign drop = block_error & (beat != 8'd0);
  assign write_half_next = write_half ^ block_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= 8'd0;
      discarding <= 1'b0;
      write_half <= 1'b0;
    end else if (clear) begin
      beat <= 8'd0;
      discarding <= 1'b0;
      write_half <= 1'b0;
    end else if (accept) begin
      write_half <= write_half_next;
      if (discarding) begin
        discarding <= ~s_axis_tlast;
      end else if (block_error) begin
        beat <= 8'd0;
        discarding <= beat == 8'd255;
      end else begin
        beat <= beat + 8'd1;
      end
    end
  end

  // half states, shared with the lane readers
  for (genvar n = 0; n < 4; n++) begin : g_half
    tcpa_half_state u_half_state (
      .clk(clk),
      .rst_n(rst_n),
      .clear(clear),
      .fill_start({claim & write_half, claim & ~write_half}),
      .fill_done({block_end & write_half, block_end & ~write_half}),
      .fill_drop({drop & write_half, drop & ~write_half}),
      .drain_start(drain_start[2*n+:2]),
      .drain_done(drain_done[2*n+:2]),
      .state(half_state[4*n+:4]),
      .state_next(half_state_next[4*n+:4])
    );
  end

  // ready for the next edge, so a release at this edge is seen at once
  always_comb begin
    writable_next = 1'b1;
    for (int n = 0; n < 4; n++) begin
      if (half_state_next[4*n+2*write_half_next+:2] != EMPTY && half_state_next[4*n+2*write_half_next+:2] != FILLING) begin
        writable_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      s_axis_tready <= run & ~clear & writable_next;
      frame_error <= block_error & ~clear;
    end
  end

  // write registers at the SRAM pins
  // A half is marked full when its last word is loaded here, one edge before the macro takes it. A reader
  // sees the state one edge later and its read reaches the macro one edge after that, so the two never meet.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_q <= 1'b0;
      odd_q <= 1'b0;
      address_q <= 8'd0;
    end else if (clear) begin
      even_q <= 1'b0;
      odd_q <= 1'b0;
    end else begin
      even_q <= write_beat & ~beat[0];
      odd_q <= write_beat & beat[0];
      if (write_beat) begin
        address_q <= {write_half, beat[7:1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_beat) begin
      data_q <= s_axis_tdata;
    end
  end

  assign write_enable = {odd_q, odd_q, even_q, even_q};
  assign write_address = {4{address_q}};
  assign write_data = {data_q, data_q};

endmodule
