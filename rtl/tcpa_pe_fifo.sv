module tcpa_pe_fifo (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic clear,
  input  logic ready_enable,
  input  logic push_valid,
  input  logic [15:0] push_data,
  input  logic pop,
  output logic ready,
  output logic not_empty,
  output logic [15:0] head
);

  logic [1:0] count;
  logic [1:0] count_next;
  logic read_pointer;
  logic write_pointer;
  logic push;
  logic [1:0][15:0] entry_data;

  assign push = push_valid & ready;

  // entries
  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic entry_clk;
    logic entry_enable;
    logic [15:0] word;

    assign entry_enable = push && (write_pointer == index[0]);

    tcpa_clock_gate u_gate (
      .clk(clk),
      .enable(entry_enable),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= push_data;
    end

    assign entry_data[index] = word;
  end

  assign head = entry_data[read_pointer];
  assign not_empty = count != 2'd0;

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end
    if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  // pointers and ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      ready <= 1'b0;
    end else if (clear) begin
      count <= 2'd0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      ready <= 1'b0;
    end else begin
      count <= count_next;
      read_pointer <= read_pointer ^ pop;
      write_pointer <= write_pointer ^ push;
      ready <= ready_enable && (count_next != 2'd2);
    end
  end

endmodule
