// Proof harness for the crossbar select's two-cycle paths (constraints/tcpa_top.func.sdc, "crossbar
// select"). The register block runs with every input free, from one cycle of reset. The property: the
// select never changes while the spine runs in the cycle after the change, so that no crossbar
// register loads through the select lines on the first edge after a write (a crossbar stage loads only
// under run, or constants under clear). tb/formal/select_settles.sby proves it by k-induction.
module select_settles (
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

  logic [39:0] select_before;
  logic        started = 1'b0;

  always_ff @(posedge clk) begin
    select_before <= xbar_select;
    started <= 1'b1;
  end

  // the first cycle is in reset
  always_comb begin
    if (!started) assume (!rst_n);
  end

  // after it, a changed select finds the spine stopped
  always_comb begin
    if (started && rst_n) assert (!(spine_run && xbar_select != select_before));
  end
endmodule
