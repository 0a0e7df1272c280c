package int_issue_model;
  import int_issue_pkg::*;

  // bench conventions carried in the ext field
  localparam int EXT_FAULT_BIT = 0;
  localparam int EXT_SLOW_BIT = 1;

  // rt_flush_cause codes
  localparam logic [1:0] CAUSE_NONE = 2'b00;
  localparam logic [1:0] CAUSE_MISPREDICT = 2'b01;
  localparam logic [1:0] CAUSE_FAULT = 2'b10;
  localparam logic [1:0] CAUSE_RESET = 2'b11;

  typedef struct {
    logic [91:0] slot;
    int          position;
    int          serial;
    logic [63:0] operand_a;
    logic [63:0] operand_b;
    logic [63:0] value;
    logic [63:0] address;
    bit          taken;
    bit          mispredict;
    bit          fault;
  } prediction_t;

  function automatic logic [63:0] mix64(input logic [63:0] x);
    logic [63:0] z;
    z = x + 64'h9e37_79b9_7f4a_7c15;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  // memory seen by LOAD: a fixed function of the byte address
  function automatic logic [63:0] memory_word(input logic [63:0] address);
    return mix64(address ^ 64'h5a5a_0000_1234_0000);
  endfunction

  function automatic logic [63:0] initial_value(input int tag);
    return mix64(64'(tag) + 64'h0000_0100_0000_0000);
  endfunction

  function automatic logic [5:0] opcode_of(input logic [91:0] slot);
    return slot[OPCODE_LSB +: OPCODE_BITS];
  endfunction

  function automatic logic [63:0] immediate_of(input logic [91:0] slot);
    return {{35{slot[IMM_LSB + IMM_BITS - 1]}}, slot[IMM_LSB +: IMM_BITS]};
  endfunction

  function automatic int latency_of(input logic [5:0] opcode);
    case (opcode)
      OP_LOAD: return 4;
      OP_STORE: return 2;
      OP_MUL: return 3;
      default: return 1;
    endcase
  endfunction

  // head accept of the revision under test
`ifdef REVISION_B
  localparam int ACCEPT_FREE = 5;
`else
  localparam int ACCEPT_FREE = 3;
`endif
  localparam int OLDEST_FREE = 3;

  // free entries less those claimed by the group in R
  function automatic bit head_accepts(input int free, input int claimed, input bit holds_oldest);
    return free - claimed >= ACCEPT_FREE || (holds_oldest && free - claimed >= OLDEST_FREE);
  endfunction

  function automatic bit writes_register(input logic [5:0] opcode);
    return !is_branch(opcode) && opcode != OP_STORE;
  endfunction

  function automatic bit branch_taken(input logic [5:0] opcode, input logic [63:0] a,
                                      input logic [63:0] b);
    case (opcode)
      OP_BEQ: return a == b;
      OP_BNE: return a != b;
      OP_BLT: return $signed(a) < $signed(b);
      OP_BGE: return $signed(a) >= $signed(b);
      OP_BLTU: return a < b;
      default: return a >= b;
    endcase
  endfunction

  // one operation from its two source values, as the opcode table defines it
  function automatic prediction_t evaluate(input logic [91:0] slot, input logic [63:0] source1,
                                           input logic [63:0] source2);
    prediction_t p;
    logic [5:0] opcode;
    logic [5:0] amount;
    opcode = opcode_of(slot);
    p = '{default: '0};
    p.slot = slot;
    p.operand_a = slot[SRC1_VALID_BIT] ? source1 : 64'd0;
    if (slot[USE_IMM_BIT])
      p.operand_b = immediate_of(slot);
    else
      p.operand_b = slot[SRC2_VALID_BIT] ? source2 : 64'd0;
    amount = p.operand_b[5:0];
    case (opcode)
      OP_ADD: p.value = p.operand_a + p.operand_b;
      OP_SUB: p.value = p.operand_a - p.operand_b;
      OP_AND: p.value = p.operand_a & p.operand_b;
      OP_OR: p.value = p.operand_a | p.operand_b;
      OP_XOR: p.value = p.operand_a ^ p.operand_b;
      OP_SLL: p.value = p.operand_a << amount;
      OP_SRL: p.value = p.operand_a >> amount;
      OP_SRA: p.value = $unsigned($signed(p.operand_a) >>> amount);
      OP_SLT: p.value = {63'd0, $signed(p.operand_a) < $signed(p.operand_b)};
      OP_SLTU: p.value = {63'd0, p.operand_a < p.operand_b};
      OP_LOAD: begin
        p.address = p.operand_a + immediate_of(slot);
        p.value = memory_word(p.address);
        p.fault = slot[EXT_LSB + EXT_FAULT_BIT];
      end
      OP_STORE: p.address = p.operand_a + immediate_of(slot);
      OP_MUL: p.value = p.operand_a * p.operand_b;
      default: p.value = 64'd0;
    endcase
    if (is_branch(opcode)) begin
      p.taken = branch_taken(opcode, p.operand_a, p.operand_b);
      p.mispredict = p.taken != slot[PRED_TAKEN_BIT];
    end
    return p;
  endfunction

  // Reference model of the partition's results. Values are kept per physical tag and
  // computed in program order as the north renames. A squashed producer needs no undo,
  // because its tag is never read again before it is allocated anew.
  class issue_model;
    logic [63:0]  tag_value[TAGS];
    prediction_t  window[$];
    int unsigned  retired_total;
    int unsigned  flushes_total;
    bit           branch_flush_due;
    logic [6:0]   branch_flush_rob_id;

    function new();
      for (int t = 0; t < TAGS; t++)
        tag_value[t] = initial_value(t);
      retired_total = 0;
      flushes_total = 0;
      branch_flush_due = 1'b0;
      branch_flush_rob_id = '0;
    endfunction

    function void seed(input int tag, input logic [63:0] value);
      tag_value[tag] = value;
    endfunction

    // the result an operation would give with the current source values
    function prediction_t peek(input logic [91:0] slot);
      return evaluate(slot, tag_value[slot[SRC1_TAG_LSB +: TAG_BITS]],
                      tag_value[slot[SRC2_TAG_LSB +: TAG_BITS]]);
    endfunction

    // a renamed operation in program order
    function prediction_t rename(input logic [91:0] slot, input int position, input int serial);
      prediction_t p;
      p = peek(slot);
      p.position = position;
      p.serial = serial;
      if (slot[DST_VALID_BIT])
        tag_value[slot[DST_TAG_LSB +: TAG_BITS]] = p.value;
      window.push_back(p);
      return p;
    endfunction

    function int pending();
      return window.size();
    endfunction

    // a flush that the oldest unretired operation, or the branch just retired, must take
    function bit flush_expected(output logic [6:0] flush_rob_id, output logic [1:0] cause);
      flush_rob_id = '0;
      cause = CAUSE_NONE;
      if (branch_flush_due) begin
        flush_rob_id = branch_flush_rob_id;
        cause = CAUSE_MISPREDICT;
        return 1'b1;
      end
      if (window.size() != 0 && window[0].fault) begin
        flush_rob_id = window[0].slot[6:0];
        cause = CAUSE_FAULT;
        return 1'b1;
      end
      return 1'b0;
    endfunction

    // one retirement slot against the oldest operation; returns an empty string when it matches
    function string retire(input bit dst_valid, input logic [4:0] arch_dst,
                           input logic [6:0] new_tag, input logic [6:0] freed_tag,
                           output prediction_t retired);
      prediction_t p;
      logic [91:0] s;
      retired = '{default: '0};
      if (branch_flush_due)
        return $sformatf("retirement after the mispredicted branch rob_id %0d, before its flush",
                         branch_flush_rob_id - 7'd1);
      if (window.size() == 0)
        return "retirement with nothing outstanding";
      p = window[0];
      s = p.slot;
      if (p.fault)
        return $sformatf("rob_id %0d retired, but it faulted and must flush unretired", s[6:0]);
      if (dst_valid != s[DST_VALID_BIT])
        return $sformatf("rob_id %0d dst_valid %0d, expected %0d", s[6:0], dst_valid,
                         s[DST_VALID_BIT]);
      if (dst_valid && (arch_dst != s[ARCH_DST_LSB +: ARCH_DST_BITS] ||
                        new_tag != s[DST_TAG_LSB +: TAG_BITS] ||
                        freed_tag != s[FREED_TAG_LSB +: TAG_BITS]))
        return $sformatf("rob_id %0d retired arch %0d new %0d freed %0d, expected %0d %0d %0d",
                         s[6:0], arch_dst, new_tag, freed_tag,
                         s[ARCH_DST_LSB +: ARCH_DST_BITS], s[DST_TAG_LSB +: TAG_BITS],
                         s[FREED_TAG_LSB +: TAG_BITS]);
      void'(window.pop_front());
      retired_total++;
      if (p.mispredict) begin
        branch_flush_due = 1'b1;
        branch_flush_rob_id = s[6:0] + 7'd1;
      end
      retired = p;
      return "";
    endfunction

    // a flush at retirement; every operation left in the window is squashed
    function string flush(input logic [6:0] flush_rob_id, input logic [1:0] cause);
      logic [6:0] expected;
      logic [1:0] expected_cause;
      if (!flush_expected(expected, expected_cause))
        return $sformatf("flush at rob_id %0d, none expected (%0d outstanding, head rob_id %0d)",
                         flush_rob_id, window.size(),
                         window.size() != 0 ? window[0].slot[6:0] : 7'd0);
      if (flush_rob_id != expected)
        return $sformatf("flush at rob_id %0d, expected %0d", flush_rob_id, expected);
      if (cause !== expected_cause)
        return $sformatf("flush at rob_id %0d with cause %b, expected %b", flush_rob_id, cause,
                         expected_cause);
      flushes_total++;
      branch_flush_due = 1'b0;
      window.delete();
      return "";
    endfunction

    // a core reset squashes everything, with no flush counted
    function void squash_all();
      branch_flush_due = 1'b0;
      window.delete();
    endfunction
  endclass

endpackage
