module tcpa_xbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run,
  input  logic         clear,
  input  logic [39:0]  select,
  input  logic [159:0] src_data,
  input  logic [9:0]   src_valid,
  output logic [9:0]   src_ready,
  output logic [159:0] dst_data,
  output logic [9:0]   dst_valid,
  input  logic [9:0]   dst_ready
);

  localparam int PORTS = 10;

  logic [159:0] source_data;
  logic [9:0]   source_valid;
  logic [9:0]   source_go;
  logic [159:0] dest_in_data;
  logic [9:0]   dest_in_valid;
  logic [9:0]   dest_in_ready;

  // source stages
  for (genvar s = 0; s < PORTS; s++) begin : g_source
    tcpa_skid #(.WIDTH(16)) u_stage (
      .clk(clk),
      .rst_n(rst_n),
      .run(run),
      .clear(clear),
      .in_data(src_data[16*s+:16]),
      .in_valid(src_valid[s]),
      .in_ready(src_ready[s]),
      .out_data(source_data[16*s+:16]),
      .out_valid(source_valid[s]),
      .out_ready(source_go[s])
    );
  end

  // broadcast ready from the registered destination readies
  always_comb begin
    for (int s = 0; s < PORTS; s++) begin
      source_go[s] = 1'b1;
      for (int d = 0; d < PORTS; d++) begin
        if (select[4*d+:4] == 4'(s) && !dest_in_ready[d]) begin
          source_go[s] = 1'b0;
        end
      end
    end
  end

  // select mux, the only logic between source and destination flops
  always_comb begin
    for (int d = 0; d < PORTS; d++) begin
      dest_in_data[16*d+:16] = 16'd0;
      dest_in_valid[d] = 1'b0;
      for (int s = 0; s < PORTS; s++) begin
        if (select[4*d+:4] == 4'(s)) begin
          dest_in_data[16*d+:16] = source_data[16*s+:16];
          dest_in_valid[d] = source_valid[s] & source_go[s];
        end
      end
    end
  end

  // destination stages
  for (genvar d = 0; d < PORTS; d++) begin : g_destination
    tcpa_skid #(.WIDTH(16)) u_stage (
      .clk(clk),
      .rst_n(rst_n),
      .run(run),
      .clear(clear),
      .in_data(dest_in_data[16*d+:16]),
      .in_valid(dest_in_valid[d]),
      .in_ready(dest_in_ready[d]),
      .out_data(dst_data[16*d+:16]),
      .out_valid(dst_valid[d]),
      .out_ready(dst_ready[d])
    );
  end

endmodule
