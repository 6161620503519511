module tcpa_pe_datapath
  import tcpa_pkg::*;
(
  input  logic clk,
  input  logic pipe_clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic clear,
  input  logic advance,
  // the branch slot is resolved in fetch and is not needed here
  /* verilator lint_off UNUSEDSIGNAL */
  input  instr_t d_instr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic d_valid,
  input  logic [3:0][15:0] fifo_head,
  input  logic [NUM_REGS-1:0] preload_write,
  input  logic [15:0] preload_data,
  input  logic [4:0] narrow_shift,
  output logic [15:0] alu_result,
  output logic [3:0] e_out_write
);

  logic [NUM_REGS-1:0][15:0] register_words;
  logic [15:0] register_write_data;

  logic [15:0] e_operand_a;
  logic [15:0] e_operand_b;
  logic [15:0] e_mul_a;
  logic [15:0] e_mul_b;
  logic [2:0] e_alu_op;
  logic [2:0] e_dst_reg;
  logic e_reg_write;
  logic e_mac_enable;
  logic e_mac_restart;
  logic a_mac_enable;
  logic a_mac_restart;
  logic w_load;
  logic [3:0] shift_amount;

  logic [23:0] product_low;
  logic [23:0] product_high;
  logic [23:0] product_low_next;
  logic [23:0] product_high_next;
  logic [31:0] acc;
  logic [31:0] acc_base;
  logic [31:0] acc_sum;
  logic [15:0] accn;
  logic [15:0] accn_next;

  logic product_clk;
  logic acc_clk;
  logic accn_clk;
  logic product_enable;
  logic acc_enable;
  logic accn_enable;

  // register read with bypass from E
  function automatic logic [15:0] read_register(input logic [2:0] index);
    if (e_reg_write && (e_dst_reg == index)) begin
      return alu_result;
    end
    return register_words[index];
  endfunction

  function automatic logic [15:0] read_source(input logic [3:0] source);
    if (!source[3]) begin
      return read_register(source[2:0]);
    end
    if (!source[2]) begin
      return fifo_head[source[1:0]];
    end
    if (source[1:0] == 2'd0) begin
      return accn;
    end
    return 16'd0;
  endfunction

  // D to E operands
  always_ff @(posedge pipe_clk) begin
    e_operand_a <= read_source(d_instr.alu_a);
    e_operand_b <= d_instr.imm ? {12'd0, d_instr.alu_b} : read_source(d_instr.alu_b);
    e_mul_a <= read_source(d_instr.mac_src);
    e_mul_b <= read_register(d_instr.mac_reg);
    e_alu_op <= d_instr.alu_op;
    e_dst_reg <= d_instr.alu_dst[2:0];
  end

  // stage flags
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      e_reg_write <= 1'b0;
      e_out_write <= 4'd0;
      e_mac_enable <= 1'b0;
      e_mac_restart <= 1'b0;
      a_mac_enable <= 1'b0;
      a_mac_restart <= 1'b0;
      w_load <= 1'b0;
    end else if (clear) begin
      e_reg_write <= 1'b0;
      e_out_write <= 4'd0;
      e_mac_enable <= 1'b0;
      e_mac_restart <= 1'b0;
      a_mac_enable <= 1'b0;
      a_mac_restart <= 1'b0;
      w_load <= 1'b0;
    end else begin
      e_reg_write <= d_valid && !d_instr.alu_dst[3];
      e_out_write <= (d_valid && (d_instr.alu_dst[3:2] == DST_O0[3:2])) ? 4'd1 << d_instr.alu_dst[1:0] : 4'd0;
      e_mac_enable <= d_valid && ((d_instr.mac_op == MAC_MUL) || (d_instr.mac_op == MAC_MAC));
      e_mac_restart <= d_instr.mac_op == MAC_MUL;
      a_mac_enable <= e_mac_enable;
      a_mac_restart <= e_mac_restart;
      w_load <= a_mac_enable;
    end
  end

  // alu
  assign shift_amount = e_operand_b[3:0];

  always_comb begin
    case (e_alu_op)
      ALU_ADD: alu_result = e_operand_a + e_operand_b;
      ALU_SUB: alu_result = e_operand_a - e_operand_b;
      ALU_AND: alu_result = e_operand_a & e_operand_b;
      ALU_OR: alu_result = e_operand_a | e_operand_b;
      ALU_XOR: alu_result = e_operand_a ^ e_operand_b;
      ALU_ASR: alu_result = $signed(e_operand_a) >>> shift_amount;
      ALU_SHL: alu_result = e_operand_a << shift_amount;
      default: alu_result = e_operand_a;
    endcase
  end

  // register file
  assign register_write_data = (|preload_write) ? preload_data : alu_result;

  for (genvar index = 0; index < NUM_REGS; index++) begin : g_register
    logic word_clk;
    logic word_enable;
    logic [15:0] word;

    assign word_enable = (advance && e_reg_write && (e_dst_reg == 3'(index))) || preload_write[index];

    // rooted on clk rather than the pipeline clock, so preload writes land while
    // the array is stopped
    tcpa_clock_gate u_gate (
      .clk(clk),
      .enable(word_enable),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= register_write_data;
    end

    assign register_words[index] = word;
  end

  // multiply in E
  // the product is kept as two partial products, by the low (unsigned) and high
  // (signed) byte of the register operand, and A adds both. one 16x16 multiplier
  // with its final carry chain leaves too little slack at the slow corner
  assign product_low_next = $signed(e_mul_a) * $signed({1'b0, e_mul_b[7:0]});
  assign product_high_next = $signed(e_mul_a) * $signed(e_mul_b[15:8]);

  assign product_enable = e_mac_enable || clear;

  tcpa_clock_gate u_product_gate (
    .clk(pipe_clk),
    .enable(product_enable),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_low <= clear ? 24'd0 : product_low_next;
    product_high <= clear ? 24'd0 : product_high_next;
  end

  // accumulate in A
  assign acc_base = a_mac_restart ? 32'd0 : acc;
  assign acc_sum = acc_base + {{8{product_low[23]}}, product_low} + {product_high, 8'd0};

  assign acc_enable = a_mac_enable || clear;

  tcpa_clock_gate u_acc_gate (
    .clk(pipe_clk),
    .enable(acc_enable),
    .test_enable(scan_en),
    .gated_clk(acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc <= clear ? 32'd0 : acc_sum;
  end

  // narrow in W
  tcpa_pe_narrow u_narrow (
    .acc(acc),
    .shift(narrow_shift),
    .result(accn_next)
  );

  assign accn_enable = w_load || clear;

  tcpa_clock_gate u_accn_gate (
    .clk(pipe_clk),
    .enable(accn_enable),
    .test_enable(scan_en),
    .gated_clk(accn_clk)
  );

  always_ff @(posedge accn_clk) begin
    accn <= clear ? 16'd0 : accn_next;
  end

endmodule
