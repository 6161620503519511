module tcpa_pe_config
  import tcpa_pkg::*;
(
  input  logic config_clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic cfg_write,
  input  logic [5:0] cfg_addr,
  input  logic [31:0] cfg_data,
  output logic [INSTR_DEPTH-1:0] instr_select,
  output logic [NUM_REGS-1:0] preload_write,
  output logic active,
  output logic [4:0] narrow_shift,
  output logic [3:0] pe_reads,
  output logic [3:0][3:0] link_select,
  output logic [15:0] loop_reload0,
  output logic [15:0] loop_reload1
);

  logic pe_ctrl_clk;
  logic link_sel_clk;
  logic loop_clk;
  logic pe_ctrl_select;
  logic link_sel_select;
  logic loop_select;

  // address decode
  for (genvar index = 0; index < INSTR_DEPTH; index++) begin : g_instr_select
    assign instr_select[index] = cfg_addr == (CFG_INSTR_BASE + 6'(index));
  end

  for (genvar index = 0; index < NUM_REGS; index++) begin : g_preload
    assign preload_write[index] = cfg_write && (cfg_addr == (CFG_PRELOAD_BASE + 6'(index)));
  end

  assign pe_ctrl_select = cfg_addr == CFG_PE_CTRL;
  assign link_sel_select = cfg_addr == CFG_LINK_SEL;
  assign loop_select = cfg_addr == CFG_LOOP;

  // PE_CTRL
  tcpa_clock_gate u_pe_ctrl_gate (
    .clk(config_clk),
    .enable(pe_ctrl_select),
    .test_enable(scan_en),
    .gated_clk(pe_ctrl_clk)
  );

  always_ff @(posedge pe_ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      narrow_shift <= 5'd0;
      pe_reads <= 4'd0;
    end else begin
      active <= cfg_data[PE_CTRL_ACTIVE_BIT];
      narrow_shift <= cfg_data[PE_CTRL_SHIFT_MSB:PE_CTRL_SHIFT_LSB];
      pe_reads <= cfg_data[PE_CTRL_PE_READS_MSB:PE_CTRL_PE_READS_LSB];
    end
  end

  // LINK_SEL
  tcpa_clock_gate u_link_sel_gate (
    .clk(config_clk),
    .enable(link_sel_select),
    .test_enable(scan_en),
    .gated_clk(link_sel_clk)
  );

  always_ff @(posedge link_sel_clk or negedge rst_n) begin
    if (!rst_n) begin
      link_select <= '0;
    end else begin
      link_select <= cfg_data[15:0];
    end
  end

  // LOOP
  tcpa_clock_gate u_loop_gate (
    .clk(config_clk),
    .enable(loop_select),
    .test_enable(scan_en),
    .gated_clk(loop_clk)
  );

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_reload0 <= 16'd0;
      loop_reload1 <= 16'd0;
    end else begin
      loop_reload0 <= cfg_data[15:0];
      loop_reload1 <= cfg_data[31:16];
    end
  end

endmodule
