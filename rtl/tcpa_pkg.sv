package tcpa_pkg;

  // every block imports the whole package and uses only part of it, so unused
  // constants are expected here
  /* verilator lint_off UNUSEDPARAM */

  // array sizes
  localparam int INSTR_DEPTH = 18;
  localparam int PC_WIDTH = $clog2(INSTR_DEPTH);
  localparam int DATA_WIDTH = 16;
  localparam int ACC_WIDTH = 32;
  localparam int NUM_REGS = 8;
  localparam int NUM_DIRS = 4;
  localparam int FIFO_DEPTH = 2;

  // link directions
  localparam int DIR_NORTH = 0;
  localparam int DIR_EAST = 1;
  localparam int DIR_SOUTH = 2;
  localparam int DIR_WEST = 3;

  // instruction word
  typedef struct packed {
    logic imm;
    logic [2:0] alu_op;
    logic [3:0] alu_a;
    logic [3:0] alu_b;
    logic [3:0] alu_dst;
    logic [1:0] mac_op;
    logic [3:0] mac_src;
    logic [2:0] mac_reg;
    logic [1:0] br_op;
    logic [4:0] br_target;
  } instr_t;

  // alu operations
  localparam logic [2:0] ALU_ADD = 3'd0;
  localparam logic [2:0] ALU_SUB = 3'd1;
  localparam logic [2:0] ALU_AND = 3'd2;
  localparam logic [2:0] ALU_OR = 3'd3;
  localparam logic [2:0] ALU_XOR = 3'd4;
  localparam logic [2:0] ALU_ASR = 3'd5;
  localparam logic [2:0] ALU_SHL = 3'd6;
  localparam logic [2:0] ALU_MOV = 3'd7;

  // operand sources
  localparam logic [3:0] SRC_R0 = 4'd0;
  localparam logic [3:0] SRC_R7 = 4'd7;
  localparam logic [3:0] SRC_FIFO_NORTH = 4'd8;
  localparam logic [3:0] SRC_FIFO_EAST = 4'd9;
  localparam logic [3:0] SRC_FIFO_SOUTH = 4'd10;
  localparam logic [3:0] SRC_FIFO_WEST = 4'd11;
  localparam logic [3:0] SRC_ACCN = 4'd12;
  localparam logic [3:0] SRC_ZERO = 4'd13;

  // alu destinations
  localparam logic [3:0] DST_R0 = 4'd0;
  localparam logic [3:0] DST_R7 = 4'd7;
  localparam logic [3:0] DST_O0 = 4'd8;
  localparam logic [3:0] DST_O3 = 4'd11;
  localparam logic [3:0] DST_NONE = 4'd12;

  // mac operations
  localparam logic [1:0] MAC_NOP = 2'd0;
  localparam logic [1:0] MAC_MUL = 2'd1;
  localparam logic [1:0] MAC_MAC = 2'd2;
  localparam logic [1:0] MAC_RESERVED = 2'd3;

  // branch operations
  localparam logic [1:0] BR_NEXT = 2'd0;
  localparam logic [1:0] BR_LOOP0 = 2'd1;
  localparam logic [1:0] BR_LOOP1 = 2'd2;
  localparam logic [1:0] BR_JUMP = 2'd3;

  // link selects
  localparam logic [3:0] LINK_SEL_NONE = 4'd0;
  localparam logic [3:0] LINK_SEL_O0 = 4'd1;
  localparam logic [3:0] LINK_SEL_O3 = 4'd4;
  localparam logic [3:0] LINK_SEL_ROUTE_NORTH = 4'd5;
  localparam logic [3:0] LINK_SEL_ROUTE_EAST = 4'd6;
  localparam logic [3:0] LINK_SEL_ROUTE_SOUTH = 4'd7;
  localparam logic [3:0] LINK_SEL_ROUTE_WEST = 4'd8;

  // configuration addresses
  localparam logic [5:0] CFG_INSTR_BASE = 6'h00;
  localparam logic [5:0] CFG_PRELOAD_BASE = 6'h20;
  localparam logic [5:0] CFG_PE_CTRL = 6'h28;
  localparam logic [5:0] CFG_LINK_SEL = 6'h29;
  localparam logic [5:0] CFG_LOOP = 6'h2A;

  // PE_CTRL fields
  localparam int PE_CTRL_ACTIVE_BIT = 0;
  localparam int PE_CTRL_SHIFT_MSB = 12;
  localparam int PE_CTRL_SHIFT_LSB = 8;
  localparam int PE_CTRL_PE_READS_MSB = 19;
  localparam int PE_CTRL_PE_READS_LSB = 16;

  /* verilator lint_on UNUSEDPARAM */

endpackage
