package int_issue_pkg;

  // rename slot, low half (the retirement record)
  localparam int SLOT_BITS = 92;
  localparam int HALF_BITS = 46;
  localparam int ROB_ID_LSB = 0;
  localparam int ROB_ID_BITS = 7;
  localparam int DST_VALID_BIT = 7;
  localparam int DST_TAG_LSB = 8;
  localparam int ARCH_DST_LSB = 15;
  localparam int ARCH_DST_BITS = 5;
  localparam int FREED_TAG_LSB = 20;
  localparam int OPCODE_LSB = 27;
  localparam int OPCODE_BITS = 6;
  localparam int PRED_TAKEN_BIT = 33;
  localparam int EXT_LSB = 34;
  localparam int EXT_BITS = 12;

  // rename slot, high half
  localparam int SRC1_VALID_BIT = 46;
  localparam int SRC1_TAG_LSB = 47;
  localparam int SRC2_VALID_BIT = 54;
  localparam int SRC2_TAG_LSB = 55;
  localparam int USE_IMM_BIT = 62;
  localparam int IMM_LSB = 63;
  localparam int IMM_BITS = 29;

  localparam int TAG_BITS = 7;
  localparam int TAGS = 128;
  localparam int ROB_ENTRIES = 128;
  localparam int ENTRY_BITS = 5;
  localparam int XLEN = 64;

  // rt_flush_cause
  localparam logic [1:0] FLUSH_NONE = 2'b00;
  localparam logic [1:0] FLUSH_MISPREDICT = 2'b01;
  localparam logic [1:0] FLUSH_FAULT = 2'b10;
  localparam logic [1:0] FLUSH_RESET = 2'b11;

  // lane class
  localparam logic [5:0] OP_ADD = 6'h00;
  localparam logic [5:0] OP_SUB = 6'h01;
  localparam logic [5:0] OP_AND = 6'h02;
  localparam logic [5:0] OP_OR = 6'h03;
  localparam logic [5:0] OP_XOR = 6'h04;
  localparam logic [5:0] OP_SLL = 6'h05;
  localparam logic [5:0] OP_SRL = 6'h06;
  localparam logic [5:0] OP_SRA = 6'h07;
  localparam logic [5:0] OP_SLT = 6'h08;
  localparam logic [5:0] OP_SLTU = 6'h09;
  localparam logic [5:0] OP_BEQ = 6'h10;
  localparam logic [5:0] OP_BNE = 6'h11;
  localparam logic [5:0] OP_BLT = 6'h12;
  localparam logic [5:0] OP_BGE = 6'h13;
  localparam logic [5:0] OP_BLTU = 6'h14;
  localparam logic [5:0] OP_BGEU = 6'h15;

  // south class
  localparam logic [5:0] OP_LOAD = 6'h20;
  localparam logic [5:0] OP_STORE = 6'h21;
  localparam logic [5:0] OP_MUL = 6'h22;

  function automatic logic is_lane_op(input logic [5:0] opcode);
    is_lane_op = (opcode <= OP_SLTU) || ((opcode >= OP_BEQ) && (opcode <= OP_BGEU));
  endfunction

  function automatic logic is_branch(input logic [5:0] opcode);
    is_branch = (opcode >= OP_BEQ) && (opcode <= OP_BGEU);
  endfunction

endpackage
