module tcpa_tile (
  input  logic clk,
  input  logic rst_n,
  output logic [31:0] north_out_data,
  output logic [1:0] north_out_valid,
  input  logic [1:0] north_out_ready,
  input  logic [31:0] north_in_data,
  input  logic [1:0] north_in_valid,
  output logic [1:0] north_in_ready,
  output logic [31:0] south_out_data,
  output logic [1:0] south_out_valid,
  input  logic [1:0] south_out_ready,
  input  logic [31:0] south_in_data,
  input  logic [1:0] south_in_valid,
  output logic [1:0] south_in_ready,
  output logic [15:0] outer_out_data,
  output logic outer_out_valid,
  input  logic outer_out_ready,
  input  logic [15:0] outer_in_data,
  input  logic outer_in_valid,
  output logic outer_in_ready,
  output logic [15:0] spine_out_data,
  output logic spine_out_valid,
  input  logic spine_out_ready,
  input  logic [15:0] spine_in_data,
  input  logic spine_in_valid,
  output logic spine_in_ready,
  input  logic cfg_valid,
  input  logic [1:0] cfg_pe,
  input  logic [5:0] cfg_addr,
  input  logic [31:0] cfg_data,
  input  logic ctl_run,
  input  logic ctl_clear,
  output logic [1:0] status_halt,
  input  logic scan_en,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out
);

  import tcpa_pkg::*;

  logic cfg_valid_q;
  logic [1:0] cfg_pe_q;
  logic [5:0] cfg_addr_q;
  logic [31:0] cfg_data_q;
  logic run_q;
  logic clear_q;
  logic [1:0] halted;
  logic [1:0] cfg_write;

  logic [3:0][15:0] pe0_out_data;
  logic [3:0] pe0_out_valid;
  logic [3:0] pe0_out_ready;
  logic [3:0][15:0] pe0_in_data;
  logic [3:0] pe0_in_valid;
  logic [3:0] pe0_in_ready;
  logic [3:0][15:0] pe1_out_data;
  logic [3:0] pe1_out_valid;
  logic [3:0] pe1_out_ready;
  logic [3:0][15:0] pe1_in_data;
  logic [3:0] pe1_in_valid;
  logic [3:0] pe1_in_ready;

  // input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid_q <= 1'b0;
      run_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
      run_q <= ctl_run;
      clear_q <= ctl_clear;
    end
  end

  always_ff @(posedge clk) begin
    cfg_pe_q <= cfg_pe;
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
  end

  assign cfg_write = {2{cfg_valid_q}} & cfg_pe_q;

  // PE 0 links
  assign north_out_data[15:0] = pe0_out_data[DIR_NORTH];
  assign north_out_valid[0] = pe0_out_valid[DIR_NORTH];
  assign pe0_out_ready[DIR_NORTH] = north_out_ready[0];
  assign pe0_in_data[DIR_NORTH] = north_in_data[15:0];
  assign pe0_in_valid[DIR_NORTH] = north_in_valid[0];
  assign north_in_ready[0] = pe0_in_ready[DIR_NORTH];

  assign south_out_data[15:0] = pe0_out_data[DIR_SOUTH];
  assign south_out_valid[0] = pe0_out_valid[DIR_SOUTH];
  assign pe0_out_ready[DIR_SOUTH] = south_out_ready[0];
  assign pe0_in_data[DIR_SOUTH] = south_in_data[15:0];
  assign pe0_in_valid[DIR_SOUTH] = south_in_valid[0];
  assign south_in_ready[0] = pe0_in_ready[DIR_SOUTH];

  assign outer_out_data = pe0_out_data[DIR_WEST];
  assign outer_out_valid = pe0_out_valid[DIR_WEST];
  assign pe0_out_ready[DIR_WEST] = outer_out_ready;
  assign pe0_in_data[DIR_WEST] = outer_in_data;
  assign pe0_in_valid[DIR_WEST] = outer_in_valid;
  assign outer_in_ready = pe0_in_ready[DIR_WEST];

  // PE 1 links
  assign north_out_data[31:16] = pe1_out_data[DIR_NORTH];
  assign north_out_valid[1] = pe1_out_valid[DIR_NORTH];
  assign pe1_out_ready[DIR_NORTH] = north_out_ready[1];
  assign pe1_in_data[DIR_NORTH] = north_in_data[31:16];
  assign pe1_in_valid[DIR_NORTH] = north_in_valid[1];
  assign north_in_ready[1] = pe1_in_ready[DIR_NORTH];

  assign south_out_data[31:16] = pe1_out_data[DIR_SOUTH];
  assign south_out_valid[1] = pe1_out_valid[DIR_SOUTH];
  assign pe1_out_ready[DIR_SOUTH] = south_out_ready[1];
  assign pe1_in_data[DIR_SOUTH] = south_in_data[31:16];
  assign pe1_in_valid[DIR_SOUTH] = south_in_valid[1];
  assign south_in_ready[1] = pe1_in_ready[DIR_SOUTH];

  assign spine_out_data = pe1_out_data[DIR_EAST];
  assign spine_out_valid = pe1_out_valid[DIR_EAST];
  assign pe1_out_ready[DIR_EAST] = spine_out_ready;
  assign pe1_in_data[DIR_EAST] = spine_in_data;
  assign pe1_in_valid[DIR_EAST] = spine_in_valid;
  assign spine_in_ready = pe1_in_ready[DIR_EAST];

  // PE 0 east to PE 1 west
  assign pe1_in_data[DIR_WEST] = pe0_out_data[DIR_EAST];
  assign pe1_in_valid[DIR_WEST] = pe0_out_valid[DIR_EAST];
  assign pe0_out_ready[DIR_EAST] = pe1_in_ready[DIR_WEST];

  assign pe0_in_data[DIR_EAST] = pe1_out_data[DIR_WEST];
  assign pe0_in_valid[DIR_EAST] = pe1_out_valid[DIR_WEST];
  assign pe1_out_ready[DIR_WEST] = pe0_in_ready[DIR_EAST];

  tcpa_pe u_pe0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_write(cfg_write[0]),
    .cfg_addr(cfg_addr_q),
    .cfg_data(cfg_data_q),
    .run(run_q),
    .clear(clear_q),
    .link_out_data(pe0_out_data),
    .link_out_valid(pe0_out_valid),
    .link_out_ready(pe0_out_ready),
    .fifo_in_data(pe0_in_data),
    .fifo_in_valid(pe0_in_valid),
    .fifo_in_ready(pe0_in_ready),
    .halted(halted[0])
  );

  tcpa_pe u_pe1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_write(cfg_write[1]),
    .cfg_addr(cfg_addr_q),
    .cfg_data(cfg_data_q),
    .run(run_q),
    .clear(clear_q),
    .link_out_data(pe1_out_data),
    .link_out_valid(pe1_out_valid),
    .link_out_ready(pe1_out_ready),
    .fifo_in_data(pe1_in_data),
    .fifo_in_valid(pe1_in_valid),
    .fifo_in_ready(pe1_in_ready),
    .halted(halted[1])
  );

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_halt <= 2'b00;
    end else begin
      status_halt <= halted;
    end
  end

  // scan chains are stitched after synthesis, so the chain ends are left open here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] scan_in_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_in_unused = scan_in;
  assign scan_out = 2'b00;

endmodule
