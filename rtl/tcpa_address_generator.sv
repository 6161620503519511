module tcpa_address_generator (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       restart,
  input  logic       step,
  input  logic [6:0] base,
  input  logic [6:0] stride0,
  input  logic [6:0] stride1,
  input  logic [6:0] count0,
  input  logic [6:0] count1,
  output logic [6:0] address,
  output logic       last
);

  logic [6:0] inner;
  logic [6:0] outer;
  logic [6:0] row_address;
  logic       inner_end;
  logic       outer_end;

  assign inner_end = inner == count0;
  assign outer_end = outer == count1;
  assign last = inner_end & outer_end;

  // sums wrap modulo 128 by their width
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inner <= 7'd0;
      outer <= 7'd0;
      row_address <= 7'd0;
      address <= 7'd0;
    end else if (restart) begin
      inner <= 7'd0;
      outer <= 7'd0;
      row_address <= base;
      address <= base;
    end else if (step) begin
      if (!inner_end) begin
        inner <= inner + 7'd1;
        address <= address + stride0;
      end else if (!outer_end) begin
        inner <= 7'd0;
        outer <= outer + 7'd1;
        row_address <= row_address + stride1;
        address <= row_address + stride1;
      end else begin
        inner <= 7'd0;
        outer <= 7'd0;
        row_address <= base;
        address <= base;
      end
    end
  end

endmodule
