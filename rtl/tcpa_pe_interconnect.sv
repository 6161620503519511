module tcpa_pe_interconnect
  import tcpa_pkg::*;
(
  input  logic wrapper_clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic clear,
  input  logic active,
  input  logic advance,
  input  logic [3:0] pe_reads,
  input  logic [3:0][3:0] link_select,
  input  logic [3:0][15:0] fifo_in_data,
  input  logic [3:0] fifo_in_valid,
  output logic [3:0] fifo_in_ready,
  output logic [3:0][15:0] link_out_data,
  output logic [3:0] link_out_valid,
  input  logic [3:0] link_out_ready,
  input  logic [3:0] pe_take,
  input  logic [3:0] e_out_write,
  input  logic [15:0] alu_result,
  output logic [3:0][15:0] fifo_head,
  output logic [3:0] fifo_available,
  output logic e_wait
);

  logic [3:0][3:0] select_output;
  logic [3:0][3:0] select_route;
  logic [3:0] is_route;
  logic [3:0][1:0] route_fifo;
  logic [3:0] has_consumer;
  logic [3:0] ready_enable;

  logic [3:0] fifo_not_empty;
  logic [3:0] fifo_pop;
  logic [3:0] pe_taken;
  logic [3:0] pe_done;
  logic [3:0] routes_done;

  logic [3:0] link_blocked;
  logic [3:0] link_can_load;
  logic [3:0] link_load;
  logic [3:0] link_taken;
  logic [3:0] link_taken_next;
  logic [3:0] route_take;

  logic [3:0] port_clear;
  logic [1:0] e_out_port;
  logic out_clk;
  logic out_valid;
  logic [1:0] out_port;
  logic [15:0] out_data;
  logic out_leave;
  logic [3:0] out_send;
  logic out_accept;
  logic out_pending;
  logic out_write;
  logic out_done;

  // select decode
  for (genvar link = 0; link < 4; link++) begin : g_select
    for (genvar port = 0; port < 4; port++) begin : g_port
      assign select_output[link][port] = link_select[link] == (LINK_SEL_O0 + 4'(port));
      assign select_route[link][port] = link_select[link] == (LINK_SEL_ROUTE_NORTH + 4'(port));
    end

    assign is_route[link] = |select_route[link];
    assign route_fifo[link] = link_select[link][1:0] - 2'd1;
  end

  for (genvar fifo = 0; fifo < 4; fifo++) begin : g_consumer
    assign has_consumer[fifo] = pe_reads[fifo]
                              | select_route[DIR_NORTH][fifo]
                              | select_route[DIR_EAST][fifo]
                              | select_route[DIR_SOUTH][fifo]
                              | select_route[DIR_WEST][fifo];
  end

  // output register
  assign link_blocked = link_out_valid & ~link_out_ready;
  assign link_can_load = ~link_blocked;

  for (genvar port = 0; port < 4; port++) begin : g_port_clear
    assign port_clear[port] = (~select_output[DIR_NORTH][port] | link_can_load[DIR_NORTH])
                            & (~select_output[DIR_EAST][port] | link_can_load[DIR_EAST])
                            & (~select_output[DIR_SOUTH][port] | link_can_load[DIR_SOUTH])
                            & (~select_output[DIR_WEST][port] | link_can_load[DIR_WEST]);
  end

  // a word for an output that no link selects leaves at once and is dropped
  assign out_leave = out_valid & port_clear[out_port];
  assign out_send = {4{out_leave}} & (4'd1 << out_port);
  assign out_accept = ~out_valid | out_leave;

  assign e_out_port = {e_out_write[3] | e_out_write[2], e_out_write[3] | e_out_write[1]};
  assign out_pending = (|e_out_write) & ~out_done;
  assign out_write = out_pending & out_accept;
  assign e_wait = out_pending & ~out_accept;

  always_ff @(posedge wrapper_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (clear) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_write | (out_valid & ~out_leave);
    end
  end

  tcpa_clock_gate u_out_gate (
    .clk(wrapper_clk),
    .enable(out_write),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_port <= e_out_port;
    out_data <= alu_result;
  end

  // out_done is set when the output write happens while decode holds the pipeline,
  // so the write is not repeated before the pipeline advances
  always_ff @(posedge wrapper_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_done <= 1'b0;
    end else if (clear || advance) begin
      out_done <= 1'b0;
    end else if (out_write) begin
      out_done <= 1'b1;
    end
  end

  // route-through takes
  for (genvar link = 0; link < 4; link++) begin : g_take
    assign route_take[link] = is_route[link]
                            & fifo_not_empty[route_fifo[link]]
                            & ~link_taken[link]
                            & ~link_blocked[link];
    assign link_load[link] = route_take[link] | (|(select_output[link] & out_send));
  end

  // pop when every consumer has taken the head
  for (genvar fifo = 0; fifo < 4; fifo++) begin : g_pop
    assign pe_done[fifo] = ~pe_reads[fifo] | pe_taken[fifo] | pe_take[fifo];
    assign routes_done[fifo] = (~select_route[DIR_NORTH][fifo] | link_taken[DIR_NORTH] | route_take[DIR_NORTH])
                             & (~select_route[DIR_EAST][fifo] | link_taken[DIR_EAST] | route_take[DIR_EAST])
                             & (~select_route[DIR_SOUTH][fifo] | link_taken[DIR_SOUTH] | route_take[DIR_SOUTH])
                             & (~select_route[DIR_WEST][fifo] | link_taken[DIR_WEST] | route_take[DIR_WEST]);
    assign fifo_pop[fifo] = fifo_not_empty[fifo] & pe_done[fifo] & routes_done[fifo];
  end

  assign fifo_available = fifo_not_empty & ~pe_taken;

  // taken bits
  for (genvar link = 0; link < 4; link++) begin : g_taken
    assign link_taken_next[link] = is_route[link]
                                 & ~fifo_pop[route_fifo[link]]
                                 & (link_taken[link] | route_take[link]);
  end

  always_ff @(posedge wrapper_clk or negedge rst_n) begin
    if (!rst_n) begin
      pe_taken <= 4'd0;
      link_taken <= 4'd0;
    end else if (clear) begin
      pe_taken <= 4'd0;
      link_taken <= 4'd0;
    end else begin
      pe_taken <= ~fifo_pop & (pe_taken | (pe_take & pe_reads));
      link_taken <= link_taken_next;
    end
  end

  // input fifos
  assign ready_enable = {4{active}} & has_consumer;

  for (genvar fifo = 0; fifo < 4; fifo++) begin : g_fifo
    tcpa_pe_fifo u_fifo (
      .clk(wrapper_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .clear(clear),
      .ready_enable(ready_enable[fifo]),
      .push_valid(fifo_in_valid[fifo]),
      .push_data(fifo_in_data[fifo]),
      .pop(fifo_pop[fifo]),
      .ready(fifo_in_ready[fifo]),
      .not_empty(fifo_not_empty[fifo]),
      .head(fifo_head[fifo])
    );
  end

  // link registers
  always_ff @(posedge wrapper_clk or negedge rst_n) begin
    if (!rst_n) begin
      link_out_valid <= 4'd0;
    end else if (clear) begin
      link_out_valid <= 4'd0;
    end else begin
      link_out_valid <= link_load | (link_out_valid & ~link_out_ready);
    end
  end

  for (genvar link = 0; link < 4; link++) begin : g_link
    logic link_clk;
    logic [15:0] word;

    tcpa_clock_gate u_gate (
      .clk(wrapper_clk),
      .enable(link_load[link]),
      .test_enable(scan_en),
      .gated_clk(link_clk)
    );

    always_ff @(posedge link_clk) begin
      word <= is_route[link] ? fifo_head[route_fifo[link]] : out_data;
    end

    assign link_out_data[link] = word;
  end

endmodule
