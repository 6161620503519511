module tcpa_pe_control
  import tcpa_pkg::*;
(
  input  logic pipe_clk,
  input  logic config_clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic run,
  input  logic clear,
  input  logic active,
  input  logic [INSTR_DEPTH-1:0] instr_select,
  input  logic [31:0] cfg_data,
  input  logic [15:0] loop_reload0,
  input  logic [15:0] loop_reload1,
  input  logic [3:0] fifo_available,
  input  logic e_wait,
  output instr_t d_instr,
  output logic d_valid,
  output logic [3:0] d_fifo_names,
  output logic advance,
  output logic pipe_enable,
  output logic halted_drained
);

  logic [INSTR_DEPTH-1:0][31:0] instr_words;
  logic [PC_WIDTH-1:0] pc;
  logic [PC_WIDTH-1:0] pc_next;
  logic [PC_WIDTH-1:0] pc_plus_one;
  logic [15:0] loop_counter0;
  logic [15:0] loop_counter1;
  logic [15:0] loop_counter0_next;
  logic [15:0] loop_counter1_next;
  logic halted;
  logic e_valid;
  logic a_valid;
  logic w_valid;
  instr_t fetch_instr;
  logic [3:0] fetch_fifo_names;
  logic [1:0] branch_op;
  logic taken;
  logic halt_now;
  logic d_wait;
  logic stall;

  // instruction memory
  for (genvar index = 0; index < INSTR_DEPTH; index++) begin : g_instr
    logic word_clk;
    logic [31:0] word;

    tcpa_clock_gate u_gate (
      .clk(config_clk),
      .enable(instr_select[index]),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= cfg_data;
    end

    assign instr_words[index] = word;
  end

  assign fetch_instr = instr_t'(instr_words[pc]);

  // fifo predecode
  // a MAC slot reads mac_src only for mul and mac, so a nop or reserved MAC naming
  // a FIFO neither waits for it nor takes its head
  for (genvar fifo = 0; fifo < NUM_DIRS; fifo++) begin : g_names
    localparam logic [3:0] FifoSource = SRC_FIFO_NORTH + 4'(fifo);

    assign fetch_fifo_names[fifo] = (fetch_instr.alu_a == FifoSource)
                                  || (!fetch_instr.imm && (fetch_instr.alu_b == FifoSource))
                                  || (fetch_instr.mac_op[1] != fetch_instr.mac_op[0]
                                   && (fetch_instr.mac_src == FifoSource));
  end

  // branch resolution
  assign pc_plus_one = (pc == PC_WIDTH'(INSTR_DEPTH - 1)) ? '0 : pc + 1'b1;

  assign branch_op = fetch_instr.br_op;

  always_comb begin
    taken = 1'b0;
    loop_counter0_next = loop_counter0;
    loop_counter1_next = loop_counter1;
    case (branch_op)
      BR_LOOP0: begin
        taken = loop_counter0 != 16'd0;
        loop_counter0_next = taken ? loop_counter0 - 16'd1 : loop_reload0;
      end
      BR_LOOP1: begin
        taken = loop_counter1 != 16'd0;
        loop_counter1_next = taken ? loop_counter1 - 16'd1 : loop_reload1;
      end
      BR_JUMP: begin
        taken = 1'b1;
      end
      default: begin
        taken = 1'b0;
      end
    endcase
  end

  assign halt_now = taken
                 && ((fetch_instr.br_target >= 5'(INSTR_DEPTH))
                  || ((fetch_instr.br_op == BR_JUMP) && (fetch_instr.br_target == 5'(pc))));
  assign pc_next = taken ? fetch_instr.br_target[PC_WIDTH-1:0] : pc_plus_one;

  // stall
  assign d_wait = |(d_fifo_names & ~fifo_available);
  assign stall = d_wait | e_wait;
  assign advance = active & run & ~stall;
  assign pipe_enable = advance | clear;

  // fetch and stage valids
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      pc <= '0;
      loop_counter0 <= 16'd0;
      loop_counter1 <= 16'd0;
      halted <= 1'b0;
      d_valid <= 1'b0;
      d_fifo_names <= 4'd0;
      e_valid <= 1'b0;
      a_valid <= 1'b0;
      w_valid <= 1'b0;
    end else if (clear) begin
      pc <= '0;
      loop_counter0 <= loop_reload0;
      loop_counter1 <= loop_reload1;
      halted <= 1'b0;
      d_valid <= 1'b0;
      d_fifo_names <= 4'd0;
      e_valid <= 1'b0;
      a_valid <= 1'b0;
      w_valid <= 1'b0;
    end else begin
      if (!halted) begin
        pc <= pc_next;
        loop_counter0 <= loop_counter0_next;
        loop_counter1 <= loop_counter1_next;
        halted <= halt_now;
      end
      d_valid <= !halted;
      d_fifo_names <= halted ? 4'd0 : fetch_fifo_names;
      e_valid <= d_valid;
      a_valid <= e_valid;
      w_valid <= a_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    d_instr <= fetch_instr;
  end

  assign halted_drained = halted & ~d_valid & ~e_valid & ~a_valid & ~w_valid;

endmodule
