module lane
  import int_issue_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic              clk,
  input  logic              core_reset,
  input  logic              flush,
  input  logic              flush_now,
  input  logic              scan_en,

  // head slot and its route
  input  logic              head_valid,
  input  logic              head_slot_valid,
  input  logic [91:0]       head_slot,
  input  logic              accept_x1,
  input  logic              accept_x2,
  input  logic              accept_queue,
  input  logic              accept_hold,
  input  logic [1:0][7:0]   select_r,
  input  logic [1:0][6:0]   select_x1,
  input  logic [1:0][6:0]   select_x2,

  // operands and the six lane results, each lane reading its own copies
  input  logic [1:0][63:0]  rf_operand,
  input  logic [2:0][63:0]  x1_results,
  input  logic [2:0][63:0]  x2_results,
  output logic [2:0][63:0]  x1_copies,
  output logic [2:0][63:0]  x2_copies,
  output logic [63:0]       x2_result,

  // stages for the ready check and the scoreboard
  output logic              r_write,
  output logic              r_run_x2,
  output logic [6:0]        r_dst_tag,
  output logic              x1_write,
  output logic              x1_run_x2,
  output logic [6:0]        x1_dst_tag,
  output logic              x2_valid,
  output logic              x2_write,
  output logic [6:0]        x2_dst_tag,

  // out-of-order queue insert at R
  output logic              insert_valid,
  output logic [91:0]       insert_slot,
  output logic              insert_hold,

  // W
  output logic              res_valid,
  output logic [6:0]        res_tag,
  output logic              done_valid,
  output logic [6:0]        done_rob_id,
  output logic              done_fault
);

  localparam int PICK_RF = 6;
  localparam int PICK_IMM = 7;
  localparam int PICK_CARRIED = 6;

  function automatic logic [XLEN-1:0] reverse(input logic [XLEN-1:0] value);
    for (int i = 0; i < XLEN; i++) begin
      reverse[i] = value[XLEN-1-i];
    end
  endfunction

  // alu controls, decoded a stage ahead so that no opcode decode sits in front of the adder
  localparam int RESULT_SUM = 0;
  localparam int RESULT_AND = 1;
  localparam int RESULT_OR = 2;
  localparam int RESULT_XOR = 3;
  localparam int RESULT_LEFT = 4;
  localparam int RESULT_RIGHT = 5;
  localparam int RESULT_LESS = 6;
  localparam int RESULT_LESS_UNSIGNED = 7;

  localparam int TAKEN_EQUAL = 0;
  localparam int TAKEN_NOT_EQUAL = 1;
  localparam int TAKEN_LESS = 2;
  localparam int TAKEN_NOT_LESS = 3;
  localparam int TAKEN_LESS_UNSIGNED = 4;
  localparam int TAKEN_NOT_LESS_UNSIGNED = 5;

  typedef struct packed {
    logic       subtract;
    logic       shift_left;
    logic       shift_arithmetic;
    logic [7:0] result;
    logic [5:0] taken;
  } alu_control_t;

  function automatic alu_control_t decode(input logic [5:0] opcode);
    decode = '0;
    decode.subtract = opcode != OP_ADD;
    decode.shift_left = opcode == OP_SLL;
    decode.shift_arithmetic = opcode == OP_SRA;
    case (opcode)
      OP_ADD, OP_SUB: decode.result[RESULT_SUM] = 1'b1;
      OP_AND: decode.result[RESULT_AND] = 1'b1;
      OP_OR: decode.result[RESULT_OR] = 1'b1;
      OP_XOR: decode.result[RESULT_XOR] = 1'b1;
      OP_SLL: decode.result[RESULT_LEFT] = 1'b1;
      OP_SRL, OP_SRA: decode.result[RESULT_RIGHT] = 1'b1;
      OP_SLT: decode.result[RESULT_LESS] = 1'b1;
      OP_SLTU: decode.result[RESULT_LESS_UNSIGNED] = 1'b1;
      OP_BEQ: decode.taken[TAKEN_EQUAL] = 1'b1;
      OP_BNE: decode.taken[TAKEN_NOT_EQUAL] = 1'b1;
      OP_BLT: decode.taken[TAKEN_LESS] = 1'b1;
      OP_BGE: decode.taken[TAKEN_NOT_LESS] = 1'b1;
      OP_BLTU: decode.taken[TAKEN_LESS_UNSIGNED] = 1'b1;
      OP_BGEU: decode.taken[TAKEN_NOT_LESS_UNSIGNED] = 1'b1;
      default: ;
    endcase
  endfunction

  // alu: {branch taken, result}
  function automatic logic [XLEN:0] execute(input alu_control_t control,
                                            input logic [XLEN-1:0] a,
                                            input logic [XLEN-1:0] b);
    logic [XLEN+1:0] sum;
    logic            less;
    logic            less_unsigned;
    logic            equal;
    logic            fill;
    logic [XLEN-1:0] shift_source;
    logic [XLEN-1:0] shifted;
    logic [XLEN-1:0] result;
    logic [5:0]      outcome;

    // the carry-in rides in a low bit so that the add stays one two-input adder
    sum = {1'b0, a, 1'b1} + {1'b0, b ^ {XLEN{control.subtract}}, control.subtract};
    less_unsigned = !sum[XLEN+1];
    less = (a[XLEN-1] == b[XLEN-1]) ? sum[XLEN] : a[XLEN-1];
    equal = a == b;

    // one right shifter, with the operand reversed for a left shift
    fill = control.shift_arithmetic && a[XLEN-1];
    shift_source = control.shift_left ? reverse(a) : a;
    shifted = XLEN'($signed({fill, shift_source}) >>> b[5:0]);

    result = ({XLEN{control.result[RESULT_SUM]}} & sum[XLEN:1])
             | ({XLEN{control.result[RESULT_AND]}} & (a & b))
             | ({XLEN{control.result[RESULT_OR]}} & (a | b))
             | ({XLEN{control.result[RESULT_XOR]}} & (a ^ b))
             | ({XLEN{control.result[RESULT_LEFT]}} & reverse(shifted))
             | ({XLEN{control.result[RESULT_RIGHT]}} & shifted)
             | XLEN'(control.result[RESULT_LESS] && less)
             | XLEN'(control.result[RESULT_LESS_UNSIGNED] && less_unsigned);

    outcome[TAKEN_EQUAL] = equal;
    outcome[TAKEN_NOT_EQUAL] = !equal;
    outcome[TAKEN_LESS] = less;
    outcome[TAKEN_NOT_LESS] = !less;
    outcome[TAKEN_LESS_UNSIGNED] = less_unsigned;
    outcome[TAKEN_NOT_LESS_UNSIGNED] = !less_unsigned;

    execute = {|(control.taken & outcome), result};
  endfunction

  logic [5:0][XLEN-1:0] lane_results;
  assign lane_results = {x2_results, x1_results};

  // R stage
  logic                  r_lane;
  logic                  r_insert;
  logic                  r_hold;
  logic [1:0][7:0]       r_select_r;
  logic [1:0][7:0]       r_pick;
  logic [1:0][6:0]       r_select_x1;
  logic [1:0][6:0]       r_select_x2;
  logic [91:0]           r_slot;
  logic                  r_slot_clock;
  logic [XLEN-1:0]       r_imm;
  logic [1:0][XLEN-1:0]  r_bypass;
  logic [1:0][XLEN-1:0]  r_operand;
  logic                  r_branch_x1;

  always_ff @(posedge clk) begin
    if (core_reset || flush) begin
      r_lane <= 1'b0;
      r_insert <= 1'b0;
    end else begin
      r_lane <= accept_x1 || accept_x2;
      r_insert <= accept_queue;
    end
  end

  always_ff @(posedge clk) begin
    r_run_x2 <= accept_x2;
    r_hold <= accept_hold;
    r_select_r <= select_r;
    r_select_x1 <= select_x1;
    r_select_x2 <= select_x2;
  end

  // selects apply only to a slot that executes in this lane
  assign r_pick[0] = r_select_r[0] & {8{r_lane}};
  assign r_pick[1] = r_select_r[1] & {8{r_lane}};

  clock_gate r_slot_gate (
    .clk         (clk),
    .enable      (head_valid && head_slot_valid),
    .test_enable (scan_en),
    .gated_clk   (r_slot_clock)
  );

  always_ff @(posedge r_slot_clock) begin
    r_slot <= head_slot;
  end

  assign r_write = r_lane && r_slot[DST_VALID_BIT];
  assign r_dst_tag = r_slot[DST_TAG_LSB +: TAG_BITS];
  assign r_imm = XLEN'($signed(r_slot[IMM_LSB +: IMM_BITS]));

  assign insert_valid = r_insert;
  assign insert_slot = r_slot;
  assign insert_hold = r_hold;

  assign r_branch_x1 = r_lane && !r_run_x2 && is_branch(r_slot[OPCODE_LSB +: OPCODE_BITS]);

  // operand select at R
  // rf_operand arrives late in the cycle, so the lane results and the immediate are
  // merged first and the return joins at the last gate
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      r_bypass[s] = {XLEN{r_pick[s][PICK_IMM]}} & r_imm;
      for (int j = 0; j < 6; j++) begin
        r_bypass[s] |= {XLEN{r_pick[s][j]}} & lane_results[j];
      end
      r_operand[s] = r_bypass[s] | ({XLEN{r_pick[s][PICK_RF]}} & rf_operand[s]);
    end
  end

  // X1 stage
  logic                  x1_lane;
  alu_control_t          x1_control;
  logic                  x1_branch;
  logic [6:0]            x1_rob_id;
  logic                  x1_pred_taken;
  logic [1:0][6:0]       x1_select_x1;
  logic [1:0][6:0]       x1_select_x2;
  logic [1:0][XLEN-1:0]  x1_operand;
  logic [1:0][XLEN-1:0]  x1_source;
  logic [XLEN-1:0]       x1_value;

  always_ff @(posedge clk) begin
    if (core_reset || flush) begin
      x1_lane <= 1'b0;
      x1_write <= 1'b0;
    end else begin
      x1_lane <= r_lane;
      x1_write <= r_write;
    end
  end

  // operand registers face the rf_operand port and are not clock gated
  always_ff @(posedge clk) begin
    x1_operand <= r_operand;
    x1_run_x2 <= r_run_x2;
    x1_dst_tag <= r_dst_tag;
    x1_control <= decode(r_slot[OPCODE_LSB +: OPCODE_BITS]);
    x1_branch <= is_branch(r_slot[OPCODE_LSB +: OPCODE_BITS]);
    x1_rob_id <= r_slot[ROB_ID_LSB +: ROB_ID_BITS];
    x1_pred_taken <= r_slot[PRED_TAKEN_BIT];
    for (int s = 0; s < 2; s++) begin
      x1_select_x1[s] <= r_select_x1[s] & {7{r_lane}};
      x1_select_x2[s] <= (r_select_x2[s] & {7{r_lane && r_run_x2}}) | {r_branch_x1, 6'b0};
    end
  end

  // operand select and alu in X1
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      x1_source[s] = {XLEN{x1_select_x1[s][PICK_CARRIED]}} & x1_operand[s];
      for (int j = 0; j < 6; j++) begin
        x1_source[s] |= {XLEN{x1_select_x1[s][j]}} & lane_results[j];
      end
    end
  end

  // branches resolve in X2, so the taken bit is dropped here
  assign x1_value = XLEN'(execute(x1_control, x1_source[0], x1_source[1]));

  // X2 stage
  logic                  x2_run_x2;
  alu_control_t          x2_control;
  logic                  x2_branch;
  logic [6:0]            x2_rob_id;
  logic                  x2_pred_taken;
  logic [1:0][6:0]       x2_select_x2;
  logic                  x1_result_clock;
  logic [1:0][XLEN-1:0]  x2_operand;
  logic                  x2_operand_clock;
  logic [1:0][XLEN-1:0]  x2_source;
  logic [XLEN:0]         x2_outcome;
  logic [XLEN-1:0]       x2_value;
  logic                  x2_result_clock;

  always_ff @(posedge clk) begin
    if (core_reset || flush) begin
      x2_valid <= 1'b0;
      x2_write <= 1'b0;
    end else begin
      x2_valid <= x1_lane;
      x2_write <= x1_write;
    end
  end

  always_ff @(posedge clk) begin
    x2_run_x2 <= x1_run_x2;
    x2_dst_tag <= x1_dst_tag;
    x2_control <= x1_control;
    x2_branch <= x1_branch;
    x2_rob_id <= x1_rob_id;
    x2_pred_taken <= x1_pred_taken;
    x2_select_x2 <= x1_select_x2;
  end

  clock_gate x1_result_gate (
    .clk         (clk),
    .enable      (x1_lane && !x1_run_x2),
    .test_enable (scan_en),
    .gated_clk   (x1_result_clock)
  );

  // A branch executed in X1 carries its operands into X2 and resolves there, which keeps
  // the taken compare out of the X1 bypass loop.
  clock_gate x2_operand_gate (
    .clk         (clk),
    .enable      (x1_lane && (x1_run_x2 || x1_branch)),
    .test_enable (scan_en),
    .gated_clk   (x2_operand_clock)
  );

  always_ff @(posedge x2_operand_clock) begin
    x2_operand <= x1_source;
  end

  // operand select and alu in X2
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      x2_source[s] = {XLEN{x2_select_x2[s][PICK_CARRIED]}} & x2_operand[s];
      for (int j = 0; j < 6; j++) begin
        x2_source[s] |= {XLEN{x2_select_x2[s][j]}} & lane_results[j];
      end
    end
  end

  assign x2_outcome = execute(x2_control, x2_source[0], x2_source[1]);
  assign x2_value = x2_run_x2 ? x2_outcome[XLEN-1:0] : x1_results[LANE];

  // the reorder entry is marked done, and a mispredicted branch faulted, at the end of X2
  assign done_valid = x2_valid;
  assign done_rob_id = x2_rob_id;
  assign done_fault = x2_branch && (x2_outcome[XLEN] != x2_pred_taken);

  // W: port registers, not clock gated
  always_ff @(posedge clk) begin
    if (core_reset || flush) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= x2_write && !flush_now;
    end
  end

  always_ff @(posedge clk) begin
    x2_result <= x2_value;
    res_tag <= x2_dst_tag;
  end

  // result copies, one for the selects of each lane
  // Each result bit feeds the R, X1 and X2 selects of all three lanes. A register for each
  // consuming lane keeps every net inside one lane, and the port register drives only the
  // port. The keep attribute stops synthesis from merging the copies back into one register.
  clock_gate x2_result_gate (
    .clk         (clk),
    .enable      (x2_write),
    .test_enable (scan_en),
    .gated_clk   (x2_result_clock)
  );

  for (genvar consumer = 0; consumer < 3; consumer++) begin : for_lane
    logic [XLEN-1:0] x1_copy;
    logic [XLEN-1:0] x2_copy;

    (* keep *)
    always_ff @(posedge x1_result_clock) begin
      x1_copy <= x1_value;
    end

    (* keep *)
    always_ff @(posedge x2_result_clock) begin
      x2_copy <= x2_value;
    end

    assign x1_copies[consumer] = x1_copy;
    assign x2_copies[consumer] = x2_copy;
  end

  // select codes are one-hot for the operations that use them
  for (genvar s = 0; s < 2; s++) begin : select_check
    assert property (@(posedge clk) disable iff (core_reset || flush || scan_en)
      $countones(r_pick[s]) <= 1);
    assert property (@(posedge clk) disable iff (core_reset || flush || scan_en)
      !x1_lane || $countones(x1_select_x1[s]) == 1);
    assert property (@(posedge clk) disable iff (core_reset || flush || scan_en)
      !(x2_valid && x2_run_x2) || $countones(x2_select_x2[s]) == 1);
  end

endmodule
