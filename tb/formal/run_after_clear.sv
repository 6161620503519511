// Register block with every input free after one cycle of reset. The property: after a core reset the
// spine's run stays low until the spine's clear has been high in an earlier cycle. valid_reset_equiv.sv
// takes it as an assumption on the lane reader's run and clear.
module run_after_clear (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,
  input  logic [11:2] req_address,
  input  logic        req_write,
  input  logic [31:0] req_wdata,
  input  logic        block_active,
  input  logic        frame_error_set,
  input  logic [11:0] status_halt,
  input  logic        input_stall,
  input  logic        result_stall
);
  logic            ack;
  logic [31:0]     ack_rdata;
  logic            ack_error;
  logic            core_up;
  logic            ctl_run;
  logic            ctl_clear;
  logic            spine_run;
  logic            spine_clear;
  logic            cfg_valid;
  logic [11:0]     cfg_pe;
  logic [5:0]      cfg_addr;
  logic [31:0]     cfg_data;
  logic [39:0]     xbar_select;
  logic [7:0][6:0] ag_base;
  logic [7:0][6:0] ag_stride0;
  logic [7:0][6:0] ag_stride1;
  logic [7:0][6:0] ag_count0;
  logic [7:0][6:0] ag_count1;

  tcpa_regs dut (.*);

  logic started = 1'b0;
  logic cleared;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cleared <= 1'b0;
    end else if (spine_clear) begin
      cleared <= 1'b1;
    end
  end

  always_comb begin
    if (!started) assume (!rst_n);
  end

  always_comb begin
    if (started) assert (!spine_run || cleared);
  end
endmodule
