module tcpa_skid #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             run,
  input  logic             clear,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready
);

  logic [WIDTH-1:0] spare_data;
  logic             spare_valid;
  logic             push;
  logic             pop;
  logic             out_load;
  logic             spare_load;
  logic             out_valid_next;
  logic             spare_valid_next;

  assign push = run & in_valid & in_ready;
  assign pop = run & out_valid & out_ready;

  // head and spare entry
  always_comb begin
    out_load = 1'b0;
    spare_load = 1'b0;
    out_valid_next = out_valid;
    spare_valid_next = spare_valid;
    if (pop) begin
      if (spare_valid) begin
        out_load = 1'b1;
        spare_load = push;
        spare_valid_next = push;
      end else begin
        out_load = push;
        out_valid_next = push;
      end
    end else if (push) begin
      if (out_valid) begin
        spare_load = 1'b1;
        spare_valid_next = 1'b1;
      end else begin
        out_load = 1'b1;
        out_valid_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else if (clear) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b1;
    end else if (run) begin
      out_valid <= out_valid_next;
      spare_valid <= spare_valid_next;
      in_ready <= ~spare_valid_next;
    end
  end

  // the head takes the spare word ahead of a new one
  always_ff @(posedge clk) begin
    if (out_load) begin
      if (spare_valid) begin
        out_data <= spare_data;
      end else begin
        out_data <= in_data;
      end
    end
    if (spare_load) begin
      spare_data <= in_data;
    end
  end

endmodule
