module tcpa_pe
  import tcpa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic cfg_write,
  input  logic [5:0] cfg_addr,
  input  logic [31:0] cfg_data,
  input  logic run,
  input  logic clear,
  output logic [3:0][15:0] link_out_data,
  output logic [3:0] link_out_valid,
  input  logic [3:0] link_out_ready,
  input  logic [3:0][15:0] fifo_in_data,
  input  logic [3:0] fifo_in_valid,
  output logic [3:0] fifo_in_ready,
  output logic halted
);

  logic wrapper_clk;
  logic pipe_clk;
  logic config_clk;
  logic pipe_enable;
  logic advance;
  logic wrapper_enable;
  logic [3:0] pe_take;

  logic [INSTR_DEPTH-1:0] instr_select;
  logic [NUM_REGS-1:0] preload_write;
  logic active;
  logic [4:0] narrow_shift;
  logic [3:0] pe_reads;
  logic [3:0][3:0] link_select;
  logic [15:0] loop_reload0;
  logic [15:0] loop_reload1;

  instr_t d_instr;
  logic d_valid;
  logic [3:0] d_fifo_names;
  logic [3:0] fifo_available;
  logic [3:0][15:0] fifo_head;
  logic e_wait;
  logic [3:0] e_out_write;
  logic [15:0] alu_result;

  // coarse clock gates
  assign wrapper_enable = (active && run) || clear;

  tcpa_clock_gate u_wrapper_gate (
    .clk(clk),
    .enable(wrapper_enable),
    .test_enable(scan_en),
    .gated_clk(wrapper_clk)
  );

  tcpa_clock_gate u_pipeline_gate (
    .clk(clk),
    .enable(pipe_enable),
    .test_enable(scan_en),
    .gated_clk(pipe_clk)
  );

  tcpa_clock_gate u_config_gate (
    .clk(clk),
    .enable(cfg_write),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  tcpa_pe_config u_config (
    .config_clk(config_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .instr_select(instr_select),
    .preload_write(preload_write),
    .active(active),
    .narrow_shift(narrow_shift),
    .pe_reads(pe_reads),
    .link_select(link_select),
    .loop_reload0(loop_reload0),
    .loop_reload1(loop_reload1)
  );

  tcpa_pe_control u_control (
    .pipe_clk(pipe_clk),
    .config_clk(config_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .run(run),
    .clear(clear),
    .active(active),
    .instr_select(instr_select),
    .cfg_data(cfg_data),
    .loop_reload0(loop_reload0),
    .loop_reload1(loop_reload1),
    .fifo_available(fifo_available),
    .e_wait(e_wait),
    .d_instr(d_instr),
    .d_valid(d_valid),
    .d_fifo_names(d_fifo_names),
    .advance(advance),
    .pipe_enable(pipe_enable),
    .halted_drained(halted)
  );

  tcpa_pe_datapath u_datapath (
    .clk(clk),
    .pipe_clk(pipe_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(clear),
    .advance(advance),
    .d_instr(d_instr),
    .d_valid(d_valid),
    .fifo_head(fifo_head),
    .preload_write(preload_write),
    .preload_data(cfg_data[15:0]),
    .narrow_shift(narrow_shift),
    .alu_result(alu_result),
    .e_out_write(e_out_write)
  );

  assign pe_take = d_fifo_names & {4{advance}};

  tcpa_pe_interconnect u_interconnect (
    .wrapper_clk(wrapper_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(clear),
    .active(active),
    .advance(advance),
    .pe_reads(pe_reads),
    .link_select(link_select),
    .fifo_in_data(fifo_in_data),
    .fifo_in_valid(fifo_in_valid),
    .fifo_in_ready(fifo_in_ready),
    .link_out_data(link_out_data),
    .link_out_valid(link_out_valid),
    .link_out_ready(link_out_ready),
    .pe_take(pe_take),
    .e_out_write(e_out_write),
    .alu_result(alu_result),
    .fifo_head(fifo_head),
    .fifo_available(fifo_available),
    .e_wait(e_wait)
  );

endmodule
