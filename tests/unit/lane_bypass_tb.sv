module lane_bypass_tb;
  import int_issue_pkg::*;

  localparam int QUEUE_DEPTH = 24;
  localparam int CONSTANT_TAGS = 16;
  localparam int LIVE_TAGS = 24;
  localparam int OPS = 1 << 16;
  localparam int NEVER = 32'h7fff_ffff;
  localparam int RANDOM_CYCLES = 30000;
  localparam int FLUSH_INTERVAL = 1500;

  localparam int KIND_READY = 0;
  localparam int KIND_LANE = 1;
  localparam int KIND_QUEUE = 2;

  localparam int STAGE_X1 = 1;
  localparam int STAGE_X2 = 2;
  localparam int STAGE_QUEUE = 3;

  typedef struct packed {
    logic [2:0]       valid;
    logic [2:0][31:0] id;
  } group_t;

  logic clk = 1'b0;
  always #5 clk = !clk;

  // stimulus
  logic                  core_reset = 1'b1;
  logic                  flush = 1'b0;
  logic                  flush_now = 1'b0;
  logic                  lane_disable = 1'b0;
  logic [2:0]            n_valid = '0;
  logic [2:0][91:0]      n_slot = '0;
  logic                  head_valid = 1'b0;
  logic [2:0]            head_slot_valid = '0;
  logic [2:0][91:0]      head_slot = '0;
  logic [4:0]            free_count = 5'(QUEUE_DEPTH);
  logic [1:0]            wake_tag_valid = '0;
  logic [1:0][6:0]       wake_tag = '0;
  logic [5:0][63:0]      rf_operand = '0;

  // device
  logic [2:0][1:0]       source_ready;
  logic                  head_accept;
  logic [2:0]            accept_x1;
  logic [2:0]            accept_x2;
  logic [2:0]            accept_queue;
  logic [2:0]            accept_hold;
  logic [2:0][1:0][7:0]  select_r;
  logic [2:0][1:0][6:0]  select_x1;
  logic [2:0][1:0][6:0]  select_x2;
  logic [1:0]            lane_op_count;
  logic [2:0][63:0]      x1_results;
  logic [2:0][63:0]      x2_results;
  logic [2:0]            r_write;
  logic [2:0]            r_run_x2;
  logic [2:0][6:0]       r_dst_tag;
  logic [2:0]            x1_write;
  logic [2:0]            x1_run_x2;
  logic [2:0][6:0]       x1_dst_tag;
  logic [2:0]            x2_valid;
  logic [2:0]            x2_write;
  logic [2:0][6:0]       x2_dst_tag;
  logic [2:0]            insert_valid;
  logic [2:0][91:0]      insert_slot;
  logic [2:0]            insert_hold;
  logic [2:0]            res_valid;
  logic [2:0][6:0]       res_tag;
  logic [2:0]            done_valid;
  logic [2:0][6:0]       done_rob_id;
  logic [2:0]            done_fault;

  scoreboard board (
    .clk            (clk),
    .core_reset     (core_reset),
    .flush          (flush),
    .n_valid        (n_valid),
    .n_slot         (n_slot),
    .lane_set_valid (x2_write),
    .lane_set_tag   (x2_dst_tag),
    .wake_tag_valid (wake_tag_valid),
    .wake_tag       (wake_tag),
    .head_slot      (head_slot),
    .source_ready   (source_ready)
  );

  ready_check #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) check (
    .clk             (clk),
    .core_reset      (core_reset),
    .flush           (flush),
    .head_valid      (head_valid),
    .head_slot_valid (head_slot_valid),
    .head_slot       (head_slot),
    .source_ready    (source_ready),
    .lane_disable    (lane_disable),
    .free_count      (free_count),
    .r_write         (r_write),
    .r_run_x2        (r_run_x2),
    .r_dst_tag       (r_dst_tag),
    .x1_write        (x1_write),
    .x1_run_x2       (x1_run_x2),
    .x1_dst_tag      (x1_dst_tag),
    .x2_valid        (x2_valid),
    .x2_write        (x2_write),
    .x2_dst_tag      (x2_dst_tag),
    .head_accept     (head_accept),
    .accept_x1       (accept_x1),
    .accept_x2       (accept_x2),
    .accept_queue    (accept_queue),
    .accept_hold     (accept_hold),
    .select_r        (select_r),
    .select_x1       (select_x1),
    .select_x2       (select_x2),
    .lane_op_count   (lane_op_count)
  );

  for (genvar k = 0; k < 3; k++) begin : lanes
    lane lane (
      .clk             (clk),
      .core_reset      (core_reset),
      .flush           (flush),
      .flush_now       (flush_now),
      .scan_en         (1'b0),
      .head_valid      (head_valid),
      .head_slot_valid (head_slot_valid[k]),
      .head_slot       (head_slot[k]),
      .accept_x1       (accept_x1[k]),
      .accept_x2       (accept_x2[k]),
      .accept_queue    (accept_queue[k]),
      .accept_hold     (accept_hold[k]),
      .select_r        (select_r[k]),
      .select_x1       (select_x1[k]),
      .select_x2       (select_x2[k]),
      .rf_operand      (rf_operand[2*k +: 2]),
      .x1_results      (x1_results),
      .x2_results      (x2_results),
      .x1_result       (x1_results[k]),
      .x2_result       (x2_results[k]),
      .r_write         (r_write[k]),
      .r_run_x2        (r_run_x2[k]),
      .r_dst_tag       (r_dst_tag[k]),
      .x1_write        (x1_write[k]),
      .x1_run_x2       (x1_run_x2[k]),
      .x1_dst_tag      (x1_dst_tag[k]),
      .x2_valid        (x2_valid[k]),
      .x2_write        (x2_write[k]),
      .x2_dst_tag      (x2_dst_tag[k]),
      .insert_valid    (insert_valid[k]),
      .insert_slot     (insert_slot[k]),
      .insert_hold     (insert_hold[k]),
      .res_valid       (res_valid[k]),
      .res_tag         (res_tag[k]),
      .done_valid      (done_valid[k]),
      .done_rob_id     (done_rob_id[k]),
      .done_fault      (done_fault[k])
    );
  end

  // operations, indexed by build order
  logic [91:0]     op_slot [OPS];
  logic [63:0]     op_result [OPS];
  logic            op_fault [OPS];
  logic [1:0][63:0] op_source_value [OPS];
  int              op_expect_stage [OPS];
  int              next_op = 0;
  logic [6:0]      next_rob_id = '0;

  // program-order values and producers of every tag
  logic [63:0]     golden_value [128];
  int              readers [128];
  int              producer_kind [128];
  int              producer_accept [128];
  logic            producer_x2 [128];
  int              scoreboard_visible [128];

  // south register file
  logic [63:0]     rf_value [128];
  logic            rf_written [128];
  int              rf_write_cycle [128];

  int              free_tags [$];
  int              live_tags [$];
  int              retiring_tags [$];
  group_t          pending_groups [$];

  // out-of-order queue and south stand-in
  int              queue_op [$];
  int              queue_ready_cycle [$];
  int              completion_op [$];
  int              completion_cycle [$];
  int              occupancy = 0;
  int              reserved_entries = 0;

  // pipeline records by accept cycle
  logic            accept_seen [8];
  int              accept_cycle [8];
  group_t          accept_group [8];
  logic [2:0]      accept_lane [8];
  logic [2:0]      accept_insert [8];
  logic [2:0]      accept_held [8];

  group_t          n_group = '0;
  group_t          h_group = '0;
  int              cycle = 0;
  int              errors = 0;
  int              last_accept = 0;
  int              flush_cycle = NEVER;
  int              directed_checked = 0;
  int              lane_ops_seen = 0;
  int              queue_ops_seen = 0;
  int              stalls_seen = 0;
  logic            random_phase = 1'b0;
  logic            generate_stop = 1'b0;
  logic            scoreboard_test = 1'b0;
  int              reset_tail = 0;
  int              flushes_seen = 0;

  int              cover_r [3][2][8];
  int              cover_x1 [3][2][7];
  int              cover_x2 [3][2][7];

  function automatic logic [63:0] sign_extend(input logic [28:0] imm);
    return {{35{imm[28]}}, imm};
  endfunction

  // reference alu, written from the opcode table
  function automatic logic [64:0] reference_alu(input logic [5:0] opcode,
                                                input logic [63:0] a,
                                                input logic [63:0] b);
    logic [63:0] result;
    logic taken;
    result = '0;
    taken = 1'b0;
    case (opcode)
      OP_ADD: result = a + b;
      OP_SUB: result = a - b;
      OP_AND: result = a & b;
      OP_OR: result = a | b;
      OP_XOR: result = a ^ b;
      OP_SLL: result = a << b[5:0];
      OP_SRL: result = a >> b[5:0];
      OP_SRA: result = $unsigned($signed(a) >>> b[5:0]);
      OP_SLT: result = {63'b0, $signed(a) < $signed(b)};
      OP_SLTU: result = {63'b0, a < b};
      OP_BEQ: taken = a == b;
      OP_BNE: taken = a != b;
      OP_BLT: taken = $signed(a) < $signed(b);
      OP_BGE: taken = $signed(a) >= $signed(b);
      OP_BLTU: taken = a < b;
      OP_BGEU: taken = a >= b;
      OP_LOAD: result = {a[31:0] + b[31:0], a[63:32] ^ 32'h9e37_79b9};
      OP_MUL: result = a * b;
      default: result = '0;
    endcase
    return {taken, result};
  endfunction

  function automatic int south_latency(input logic [5:0] opcode);
    case (opcode)
      OP_LOAD: return 4 + int'($urandom_range(1));
      OP_STORE: return 2 + int'($urandom_range(1));
      OP_MUL: return 3 + int'($urandom_range(1));
      default: return 1 + int'($urandom_range(1));
    endcase
  endfunction

  function automatic int take_tag();
    int tag;
    tag = free_tags.pop_front();
    rf_written[tag] = 1'b0;
    rf_value[tag] = 64'hbad0_0000_0000_0000 | 64'(tag);
    return tag;
  endfunction

  // build one operation in program order; dst < 0 means no destination
  function automatic int build_op(input logic [5:0] opcode, input int dst,
                                  input int source1, input int source2,
                                  input logic use_imm, input logic [28:0] imm,
                                  input logic pred_taken, input int expect_stage);
    int id;
    logic [63:0] a;
    logic [63:0] b;
    logic [64:0] outcome;
    logic [91:0] slot;
    id = next_op % OPS;
    next_op++;
    a = (source1 >= 0) ? golden_value[source1] : '0;
    b = use_imm ? sign_extend(imm) : ((source2 >= 0) ? golden_value[source2] : '0);
    outcome = reference_alu(opcode, a, b);
    slot = '0;
    slot[ROB_ID_LSB +: ROB_ID_BITS] = next_rob_id;
    slot[DST_VALID_BIT] = dst >= 0;
    slot[DST_TAG_LSB +: TAG_BITS] = (dst >= 0) ? 7'(dst) : 7'($urandom);
    slot[ARCH_DST_LSB +: ARCH_DST_BITS] = 5'($urandom);
    slot[FREED_TAG_LSB +: TAG_BITS] = 7'($urandom);
    slot[OPCODE_LSB +: OPCODE_BITS] = opcode;
    slot[PRED_TAKEN_BIT] = pred_taken;
    slot[EXT_LSB +: EXT_BITS] = 12'($urandom);
    slot[SRC1_VALID_BIT] = source1 >= 0;
    slot[SRC1_TAG_LSB +: TAG_BITS] = (source1 >= 0) ? 7'(source1) : 7'($urandom);
    slot[SRC2_VALID_BIT] = source2 >= 0;
    slot[SRC2_TAG_LSB +: TAG_BITS] = (source2 >= 0) ? 7'(source2) : 7'($urandom);
    slot[USE_IMM_BIT] = use_imm;
    slot[IMM_LSB +: IMM_BITS] = imm;
    next_rob_id++;
    op_slot[id] = slot;
    op_result[id] = outcome[63:0];
    op_fault[id] = is_branch(opcode) && (outcome[64] != pred_taken);
    op_source_value[id][0] = a;
    op_source_value[id][1] = (source2 >= 0) ? golden_value[source2] : '0;
    op_expect_stage[id] = expect_stage;
    if (source1 >= CONSTANT_TAGS) readers[source1]++;
    if (source2 >= CONSTANT_TAGS) readers[source2]++;
    if (dst >= 0) begin
      golden_value[dst] = outcome[63:0];
      live_tags.push_back(dst);
      if (live_tags.size() > LIVE_TAGS) begin
        retiring_tags.push_back(live_tags.pop_front());
      end
    end
    return id;
  endfunction

  function automatic void release_sources(input int id);
    if (op_slot[id][SRC1_VALID_BIT] && op_slot[id][SRC1_TAG_LSB +: TAG_BITS] >= CONSTANT_TAGS) begin
      readers[op_slot[id][SRC1_TAG_LSB +: TAG_BITS]]--;
    end
    if (op_slot[id][SRC2_VALID_BIT] && op_slot[id][SRC2_TAG_LSB +: TAG_BITS] >= CONSTANT_TAGS) begin
      readers[op_slot[id][SRC2_TAG_LSB +: TAG_BITS]]--;
    end
  endfunction

  function automatic group_t make_group(input int count, input int id0, input int id1, input int id2);
    group_t group;
    group.valid = (count == 0) ? 3'b000 : (count == 1) ? 3'b001 : (count == 2) ? 3'b011 : 3'b111;
    group.id[0] = id0;
    group.id[1] = id1;
    group.id[2] = id2;
    return group;
  endfunction

  function automatic int constant_tag();
    return int'($urandom_range(CONSTANT_TAGS - 1));
  endfunction

  function automatic int independent_op();
    return build_op(OP_XOR, take_tag(), constant_tag(), constant_tag(), 1'b0, '0, 1'b0, 0);
  endfunction

  function automatic void queue_bubbles(input int count);
    for (int i = 0; i < count; i++) begin
      pending_groups.push_back('0);
    end
  endfunction

  // one producer and one consumer at a distance, as in the bypass case table; operand 2
  // names the producer in both sources and sets use_imm, so source 2 must be ignored
  function automatic void build_bypass_case(input int producer_lane, input logic producer_late,
                                            input int consumer_lane, input int distance,
                                            input int operand);
    int ids [3];
    int producer_tag;
    int feeder_tag;
    int expect_stage;
    int source1;
    int source2;
    queue_bubbles(5);

    // feeders that push the producer into X2
    if (producer_late && producer_lane == 0) begin
      ids[0] = build_op(OP_ADD, take_tag(), constant_tag(), -1, 1'b1, 29'($urandom), 1'b0, STAGE_X1);
      feeder_tag = live_tags[live_tags.size() - 1];
      ids[1] = build_op(OP_SUB, take_tag(), feeder_tag, constant_tag(), 1'b0, '0, 1'b0, STAGE_X2);
      feeder_tag = live_tags[live_tags.size() - 1];
      pending_groups.push_back(make_group(2, ids[0], ids[1], 0));
    end

    for (int k = 0; k < 3; k++) begin
      ids[k] = 0;
    end
    for (int k = 0; k < 3; k++) begin
      if (k == producer_lane) begin
        if (producer_late) begin
          ids[k] = build_op(OP_ADD, take_tag(), feeder_tag, constant_tag(), 1'b0, '0, 1'b0, STAGE_X2);
        end else begin
          ids[k] = build_op(OP_ADD, take_tag(), constant_tag(), constant_tag(), 1'b0, '0, 1'b0, STAGE_X1);
        end
        producer_tag = live_tags[live_tags.size() - 1];
      end else if (distance == 0 && k == consumer_lane) begin
        source1 = (operand != 1) ? producer_tag : constant_tag();
        source2 = (operand != 0) ? producer_tag : constant_tag();
        expect_stage = producer_late ? STAGE_QUEUE : STAGE_X2;
        ids[k] = build_op(OP_SUB, take_tag(), source1, source2, operand == 2, 29'($urandom), 1'b0,
                          expect_stage);
      end else if (producer_late && producer_lane != 0 && k == 0) begin
        ids[k] = build_op(OP_ADD, take_tag(), constant_tag(), -1, 1'b1, 29'($urandom), 1'b0, STAGE_X1);
        feeder_tag = live_tags[live_tags.size() - 1];
      end else begin
        ids[k] = independent_op();
      end
    end
    pending_groups.push_back(make_group(3, ids[0], ids[1], ids[2]));
    if (distance == 0) begin
      return;
    end

    for (int d = 1; d < distance; d++) begin
      pending_groups.push_back(make_group(3, independent_op(), independent_op(), independent_op()));
    end

    for (int k = 0; k < 3; k++) begin
      if (k == consumer_lane) begin
        source1 = (operand != 1) ? producer_tag : constant_tag();
        source2 = (operand != 0) ? producer_tag : constant_tag();
        expect_stage = (distance == 1 && producer_late) ? STAGE_X2 : STAGE_X1;
        ids[k] = build_op(OP_SUB, take_tag(), source1, source2, operand == 2, 29'($urandom), 1'b0,
                          expect_stage);
      end else begin
        ids[k] = independent_op();
      end
    end
    pending_groups.push_back(make_group(3, ids[0], ids[1], ids[2]));
  endfunction

  // one lane opcode on one constant against every other, in X1 and in X2
  function automatic void build_alu_case(input logic [5:0] opcode, input int i);
    int copy_tag;
    int ids [3];
    logic writes;
    writes = !is_branch(opcode);
    for (int j = 0; j < CONSTANT_TAGS; j += 3) begin
      for (int k = 0; k < 3; k++) begin
        ids[k] = build_op(opcode, writes ? take_tag() : -1, i, (j + k) % CONSTANT_TAGS, 1'b0, '0,
                          1'(k), STAGE_X1);
      end
      pending_groups.push_back(make_group(3, ids[0], ids[1], ids[2]));
    end
    ids[0] = build_op(OP_ADD, take_tag(), i, -1, 1'b1, '0, 1'b0, STAGE_X1);
    copy_tag = live_tags[live_tags.size() - 1];
    ids[1] = build_op(opcode, writes ? take_tag() : -1, copy_tag, constant_tag(), 1'b0, '0, 1'b1, STAGE_X2);
    ids[2] = build_op(opcode, writes ? take_tag() : -1, constant_tag(), copy_tag, 1'b0, '0, 1'b0, STAGE_X2);
    pending_groups.push_back(make_group(3, ids[0], ids[1], ids[2]));
    ids[0] = build_op(opcode, writes ? take_tag() : -1, i, -1, 1'b1, 29'($urandom), 1'b1, STAGE_X1);
    ids[1] = build_op(opcode, writes ? take_tag() : -1, i, -1, 1'b1, 29'(i * 4 + 1), 1'b0, STAGE_X1);
    ids[2] = build_op(opcode, writes ? take_tag() : -1, i, constant_tag(), 1'b1, 29'h1000_0000 | 29'(i),
                      1'b1, STAGE_X1);
    pending_groups.push_back(make_group(3, ids[0], ids[1], ids[2]));
  endfunction

  function automatic int pick_source();
    int size;
    int back;
    if (live_tags.size() == 0 || $urandom_range(9) < 2) begin
      return constant_tag();
    end
    size = live_tags.size();
    if ($urandom_range(1) == 1) begin
      back = int'($urandom_range((size < 6) ? size - 1 : 5));
    end else begin
      back = int'($urandom_range(size - 1));
    end
    return live_tags[size - 1 - back];
  endfunction

  function automatic group_t random_group();
    int count;
    int ids [3];
    logic [5:0] opcode;
    int dst;
    int source1;
    int source2;
    logic use_imm;
    if ($urandom_range(9) == 0) begin
      return '0;
    end
    count = 1 + int'($urandom_range(2));
    for (int k = 0; k < 3; k++) begin
      ids[k] = 0;
    end
    for (int k = 0; k < count; k++) begin
      if ($urandom_range(3) == 0) begin
        case ($urandom_range(2))
          0: opcode = OP_LOAD;
          1: opcode = OP_STORE;
          default: opcode = OP_MUL;
        endcase
      end else begin
        opcode = 6'($urandom_range(9));
        if ($urandom_range(4) == 0) begin
          opcode = OP_BEQ + 6'($urandom_range(5));
        end
      end
      source1 = ($urandom_range(9) == 0) ? -1 : pick_source();
      source2 = ($urandom_range(5) == 0) ? -1 : pick_source();
      use_imm = $urandom_range(3) == 0;
      dst = -1;
      if (!is_branch(opcode) && opcode != OP_STORE && $urandom_range(9) != 0 && free_tags.size() > 0) begin
        dst = take_tag();
      end
      ids[k] = build_op(opcode, dst, source1, source2, use_imm, 29'($urandom), 1'($urandom), 0);
    end
    return make_group(count, ids[0], ids[1], ids[2]);
  endfunction

  // stage at which a source is ready for a group at H in cycle now
  function automatic int source_stage(input int tag, input int now);
    int distance;
    case (producer_kind[tag])
      KIND_LANE: begin
        distance = now - producer_accept[tag];
        if (distance >= 2) return STAGE_X1;
        if (distance == 1) return producer_x2[tag] ? STAGE_X2 : STAGE_X1;
        return producer_x2[tag] ? STAGE_QUEUE : STAGE_X2;
      end
      KIND_QUEUE: return (now >= scoreboard_visible[tag]) ? STAGE_X1 : STAGE_QUEUE;
      default: return STAGE_X1;
    endcase
  endfunction

  function automatic void error(input string message);
    errors++;
    if (errors <= 20) begin
      $display("error: cycle %0d: %s", cycle, message);
    end
  endfunction

  // reference decision at accept
  task automatic check_accept(input int now);
    logic [2:0] lane_expected;
    logic [2:0] late_expected;
    logic [2:0] queue_expected;
    logic [2:0] hold_expected;
    for (int k = 0; k < 3; k++) begin
      int id;
      int stage;
      logic hold;
      logic [91:0] slot;
      lane_expected[k] = 1'b0;
      late_expected[k] = 1'b0;
      queue_expected[k] = 1'b0;
      hold_expected[k] = 1'b0;
      if (!h_group.valid[k]) continue;
      id = h_group.id[k];
      slot = op_slot[id];
      stage = STAGE_X1;
      hold = 1'b0;
      for (int s = 0; s < 2; s++) begin
        logic valid;
        logic needed;
        int tag;
        int source;
        valid = (s == 0) ? slot[SRC1_VALID_BIT] : slot[SRC2_VALID_BIT];
        tag = (s == 0) ? slot[SRC1_TAG_LSB +: TAG_BITS] : slot[SRC2_TAG_LSB +: TAG_BITS];
        needed = valid && !(s == 1 && slot[USE_IMM_BIT]);
        if (!valid) continue;
        if (producer_kind[tag] == KIND_LANE && now - producer_accept[tag] <= 2) hold = 1'b1;
        source = source_stage(tag, now);
        if (needed && source > stage) stage = source;
      end
      if (!is_lane_op(slot[OPCODE_LSB +: OPCODE_BITS]) || lane_disable) stage = STAGE_QUEUE;
      lane_expected[k] = stage != STAGE_QUEUE;
      late_expected[k] = stage == STAGE_X2;
      queue_expected[k] = stage == STAGE_QUEUE;
      hold_expected[k] = queue_expected[k] && hold;
      if (op_expect_stage[id] != 0 && op_expect_stage[id] != stage) begin
        error($sformatf("directed op %0d slot %0d: table stage %0d, reference stage %0d",
                        id, k, op_expect_stage[id], stage));
      end
      if (op_expect_stage[id] != 0) directed_checked++;
      if (slot[DST_VALID_BIT]) begin
        producer_kind[slot[DST_TAG_LSB +: TAG_BITS]] = lane_expected[k] ? KIND_LANE : KIND_QUEUE;
        producer_accept[slot[DST_TAG_LSB +: TAG_BITS]] = now;
        producer_x2[slot[DST_TAG_LSB +: TAG_BITS]] = late_expected[k];
        scoreboard_visible[slot[DST_TAG_LSB +: TAG_BITS]] = NEVER;
      end
    end
    if (accept_x1 != (lane_expected & ~late_expected) || accept_x2 != late_expected
        || accept_queue != queue_expected || accept_hold != hold_expected) begin
      error($sformatf("route x1 %b x2 %b queue %b hold %b, expected %b %b %b %b",
                      accept_x1, accept_x2, accept_queue, accept_hold,
                      lane_expected & ~late_expected, late_expected, queue_expected, hold_expected));
    end
    for (int k = 0; k < 3; k++) begin
      for (int s = 0; s < 2; s++) begin
        for (int j = 0; j < 8; j++) begin
          if (select_r[k][s][j] && lane_expected[k]) cover_r[k][s][j]++;
        end
        for (int j = 0; j < 6; j++) begin
          if (select_x1[k][s][j] && lane_expected[k]) cover_x1[k][s][j]++;
          if (select_x2[k][s][j] && late_expected[k]) cover_x2[k][s][j]++;
        end
      end
    end
    accept_seen[now & 7] = 1'b1;
    accept_cycle[now & 7] = now;
    accept_group[now & 7] = h_group;
    accept_lane[now & 7] = lane_expected;
    accept_insert[now & 7] = queue_expected;
    accept_held[now & 7] = hold_expected;
  endtask

  function automatic logic recorded(input int at);
    return at >= 0 && accept_seen[at & 7] && accept_cycle[at & 7] == at;
  endfunction

  // results at W, lane ops in X2, inserts at R
  task automatic check_pipeline(input int now);
    logic [2:0] lanes_in_x2;
    lanes_in_x2 = recorded(now - 3) ? accept_lane[(now - 3) & 7] : 3'b000;
    if (32'(lane_op_count) != $countones(lanes_in_x2)) begin
      error($sformatf("lane_op_count %0d, expected %0d", lane_op_count, $countones(lanes_in_x2)));
    end
    for (int k = 0; k < 3; k++) begin
      logic expect_done;
      int id;
      logic [91:0] slot;
      expect_done = recorded(now - 4) && accept_lane[(now - 4) & 7][k];
      id = accept_group[(now - 4) & 7].id[k];
      slot = op_slot[id];
      if (now == flush_cycle || now == flush_cycle + 1) begin
        if (res_valid[k]) error($sformatf("lane %0d res_valid in a flush cycle", k));
        if (now == flush_cycle + 1 && done_valid[k]) error("done_valid after flush");
        continue;
      end
      if (done_valid[k] != expect_done) begin
        error($sformatf("lane %0d done_valid %b, expected %b", k, done_valid[k], expect_done));
        continue;
      end
      if (!expect_done) begin
        if (res_valid[k]) error($sformatf("lane %0d res_valid without an operation", k));
        continue;
      end
      lane_ops_seen++;
      if (done_rob_id[k] != slot[ROB_ID_LSB +: ROB_ID_BITS] || done_fault[k] != op_fault[id]) begin
        error($sformatf("lane %0d rob_id %0d fault %b, expected %0d %b", k, done_rob_id[k],
                        done_fault[k], slot[ROB_ID_LSB +: ROB_ID_BITS], op_fault[id]));
      end
      if (res_valid[k] != slot[DST_VALID_BIT]) begin
        error($sformatf("lane %0d res_valid %b, expected %b", k, res_valid[k], slot[DST_VALID_BIT]));
      end else if (res_valid[k] && (res_tag[k] != slot[DST_TAG_LSB +: TAG_BITS] || x2_results[k] != op_result[id])) begin
        error($sformatf("lane %0d op %0d opcode %02h tag %0d data %h, expected tag %0d data %h",
                        k, id, slot[OPCODE_LSB +: OPCODE_BITS], res_tag[k], x2_results[k],
                        slot[DST_TAG_LSB +: TAG_BITS], op_result[id]));
      end
    end
    for (int k = 0; k < 3; k++) begin
      logic expect_insert;
      int id;
      expect_insert = recorded(now - 1) && accept_insert[(now - 1) & 7][k];
      id = accept_group[(now - 1) & 7].id[k];
      if (insert_valid[k] != expect_insert) begin
        error($sformatf("slot %0d insert_valid %b, expected %b", k, insert_valid[k], expect_insert));
      end else if (expect_insert) begin
        if (insert_slot[k] != op_slot[id] || insert_hold[k] != accept_held[(now - 1) & 7][k]) begin
          error($sformatf("slot %0d insert payload or hold differs", k));
        end
      end
    end
  endtask

  // south stand-in: in-flight values, hold honoured, two issues a cycle
  task automatic run_south(input int now);
    int issued;
    issued = 0;
    for (int i = 0; i < queue_op.size() && issued < 2; i++) begin
      int id;
      logic [91:0] slot;
      logic waiting;
      int latency;
      int done_at;
      int done_count;
      id = queue_op[i];
      slot = op_slot[id];
      if (now < queue_ready_cycle[i]) continue;
      waiting = 1'b0;
      for (int s = 0; s < 2; s++) begin
        logic valid;
        int tag;
        valid = (s == 0) ? slot[SRC1_VALID_BIT] : slot[SRC2_VALID_BIT];
        tag = (s == 0) ? slot[SRC1_TAG_LSB +: TAG_BITS] : slot[SRC2_TAG_LSB +: TAG_BITS];
        if (!valid) continue;
        if (tag >= CONSTANT_TAGS && !(rf_written[tag] && rf_write_cycle[tag] < now)) begin
          if (producer_kind[tag] == KIND_QUEUE) begin
            waiting = 1'b1;
          end else begin
            error($sformatf("queue op %0d issued before the lane result of tag %0d", id, tag));
          end
        end
      end
      if (waiting) continue;
      for (int s = 0; s < 2; s++) begin
        logic valid;
        int tag;
        valid = (s == 0) ? slot[SRC1_VALID_BIT] : slot[SRC2_VALID_BIT];
        tag = (s == 0) ? slot[SRC1_TAG_LSB +: TAG_BITS] : slot[SRC2_TAG_LSB +: TAG_BITS];
        if (valid && rf_value[tag] != op_source_value[id][s]) begin
          error($sformatf("queue op %0d source %0d reads %h, expected %h", id, s, rf_value[tag],
                          op_source_value[id][s]));
        end
      end
      release_sources(id);
      latency = south_latency(slot[OPCODE_LSB +: OPCODE_BITS]);
      done_at = now + latency;
      do begin
        done_count = 0;
        foreach (completion_cycle[c]) begin
          if (completion_cycle[c] == done_at) done_count++;
        end
        if (done_count >= 2) done_at++;
      end while (done_count >= 2);
      completion_op.push_back(id);
      completion_cycle.push_back(done_at);
      if (is_lane_op(slot[OPCODE_LSB +: OPCODE_BITS])) occupancy--;
      queue_op.delete(i);
      queue_ready_cycle.delete(i);
      i--;
      issued++;
    end
  endtask

  task automatic apply_flush();
    pending_groups.delete();
    queue_op.delete();
    queue_ready_cycle.delete();
    completion_op.delete();
    completion_cycle.delete();
    occupancy = 0;
    for (int i = 0; i < 8; i++) begin
      accept_seen[i] = 1'b0;
    end
    free_tags.delete();
    live_tags.delete();
    retiring_tags.delete();
    for (int tag = CONSTANT_TAGS; tag < 128; tag++) begin
      readers[tag] = 0;
      producer_kind[tag] = KIND_READY;
      if (rf_written[tag] && live_tags.size() < LIVE_TAGS) begin
        live_tags.push_back(tag);
      end else begin
        free_tags.push_back(tag);
      end
    end
  endtask

  // one model step per clock edge; device outputs are sampled before the edge
  always @(posedge clk) begin
    int now;
    logic [2:0] claimed;
    logic accept_expected;
    now = cycle;

    if (!core_reset) begin
      claimed = 3'($countones(insert_valid));
      accept_expected = head_valid && (int'(free_count) - int'(claimed) >= 3);
      if (head_accept != accept_expected) begin
        error($sformatf("head_accept %b, expected %b", head_accept, accept_expected));
      end
      if (head_valid && !head_accept) stalls_seen++;
      if (head_valid && head_accept && now != flush_cycle) begin
        check_accept(now);
        last_accept = now;
      end
      check_pipeline(now);
      queue_ops_seen += $countones(insert_valid);
    end

    // register file writes in this cycle
    for (int k = 0; k < 3; k++) begin
      if (res_valid[k]) begin
        rf_value[res_tag[k]] = x2_results[k];
        rf_written[res_tag[k]] = 1'b1;
        rf_write_cycle[res_tag[k]] = now;
      end
    end
    if (!scoreboard_test) wake_tag_valid <= '0;
    for (int c = 0, w = 0; c < completion_op.size(); c++) begin
      if (completion_cycle[c] == now) begin
        int id;
        id = completion_op[c];
        if (op_slot[id][DST_VALID_BIT]) begin
          rf_value[op_slot[id][DST_TAG_LSB +: TAG_BITS]] = op_result[id];
          rf_written[op_slot[id][DST_TAG_LSB +: TAG_BITS]] = 1'b1;
          rf_write_cycle[op_slot[id][DST_TAG_LSB +: TAG_BITS]] = now;
          scoreboard_visible[op_slot[id][DST_TAG_LSB +: TAG_BITS]] = now + 2;
          wake_tag_valid[w] <= 1'b1;
          wake_tag[w] <= op_slot[id][DST_TAG_LSB +: TAG_BITS];
          w++;
        end
        if (!is_lane_op(op_slot[id][OPCODE_LSB +: OPCODE_BITS])) occupancy--;
        completion_op.delete(c);
        completion_cycle.delete(c);
        c--;
      end
    end

    // lane ops leaving W release their sources
    for (int k = 0; k < 3; k++) begin
      if (recorded(now - 4) && accept_lane[(now - 4) & 7][k]) begin
        release_sources(accept_group[(now - 4) & 7].id[k]);
      end
    end

    if (!core_reset) begin
      run_south(now);
      for (int k = 0; k < 3; k++) begin
        if (insert_valid[k] && now != flush_cycle) begin
          queue_op.push_back(accept_group[(now - 1) & 7].id[k]);
          queue_ready_cycle.push_back(now + (insert_hold[k] ? 4 : 2));
          occupancy++;
        end
      end
      if (occupancy > QUEUE_DEPTH) begin
        error($sformatf("queue overflow: %0d entries", occupancy));
      end
    end

    // answer the head's requests of this cycle
    for (int k = 0; k < 3; k++) begin
      for (int s = 0; s < 2; s++) begin
        int tag;
        tag = (s == 0) ? head_slot[k][SRC1_TAG_LSB +: TAG_BITS] : head_slot[k][SRC2_TAG_LSB +: TAG_BITS];
        rf_operand[2 * k + s] <= rf_written[tag] ? rf_value[tag] : (64'hdead_0000_0000_0000 | 64'(tag));
      end
    end

    // tags whose readers are gone go back to the free list
    for (int i = 0; i < retiring_tags.size(); i++) begin
      if (readers[retiring_tags[i]] == 0 && rf_written[retiring_tags[i]]) begin
        free_tags.push_back(retiring_tags[i]);
        retiring_tags.delete(i);
        i--;
      end
    end

    // flush sequence: flush_now in F-1, flush in F
    flush_now <= random_phase && (now + 1) % FLUSH_INTERVAL == FLUSH_INTERVAL - 1;
    // flush stays high through a core reset and four cycles after it
    if (core_reset) begin
      flush <= 1'b1;
      reset_tail = 4;
    end else if (reset_tail > 0) begin
      flush <= 1'b1;
      reset_tail--;
    end else if (!scoreboard_test) begin
      flush <= flush_now;
    end
    if (flush_now) flush_cycle = now + 1;
    if (flush) begin
      apply_flush();
      flushes_seen++;
    end

    // front end: N register, then H
    if (core_reset || flush) begin
      h_group = '0;
      n_group = '0;
    end else if (!h_group.valid[0] || head_accept) begin
      h_group = n_group;
      n_group = '0;
      if (now != flush_cycle + 1 && !generate_stop) begin
        if (pending_groups.size() > 0) begin
          n_group = pending_groups.pop_front();
        end else if (random_phase && free_tags.size() >= 3) begin
          n_group = random_group();
        end
      end
    end
    if (!scoreboard_test) begin
      head_valid <= h_group.valid[0];
      head_slot_valid <= h_group.valid;
      n_valid <= n_group.valid;
      for (int k = 0; k < 3; k++) begin
        head_slot[k] <= h_group.valid[k] ? op_slot[h_group.id[k]] : {92{1'b1}};
        n_slot[k] <= n_group.valid[k] ? op_slot[n_group.id[k]] : '0;
      end
    end

    // queue room, with entries held elsewhere now and then
    if (random_phase && now % 97 == 0) begin
      reserved_entries = int'($urandom_range(QUEUE_DEPTH - 3));
    end
    if (reserved_entries > QUEUE_DEPTH - occupancy) reserved_entries = QUEUE_DEPTH - occupancy;
    if (reserved_entries < 0) reserved_entries = 0;
    free_count <= 5'(QUEUE_DEPTH - occupancy - reserved_entries);

    if (random_phase && now % 211 == 0) begin
      lane_disable <= $urandom_range(3) == 0;
    end

    if (now > 100000) begin
      $fatal(1, "lane_bypass_tb: FAIL, watchdog at cycle %0d with %0d errors", now, errors);
    end
    if (!core_reset && h_group.valid[0] && now - last_accept > 200) begin
      error("head stalled for 200 cycles");
      $fatal(1, "lane_bypass_tb: deadlock");
    end

    cycle <= cycle + 1;
  end

  // requests that meet on one scoreboard bit
  task automatic scoreboard_step(input logic clear, input logic set, input logic flush_request,
                                 input int tag, input logic expect_ready);
    n_valid = {2'b00, clear};
    n_slot[0] = '0;
    n_slot[0][DST_VALID_BIT] = 1'b1;
    n_slot[0][DST_TAG_LSB +: TAG_BITS] = 7'(tag);
    wake_tag_valid = {1'b0, set};
    wake_tag[0] = 7'(tag);
    flush = flush_request;
    @(negedge clk);
    n_valid = '0;
    wake_tag_valid = '0;
    flush = 1'b0;
    head_slot[0][SRC1_TAG_LSB +: TAG_BITS] = 7'(tag);
    #1;
    if (source_ready[0][0] != expect_ready) begin
      error($sformatf("scoreboard tag %0d reads %b, expected %b", tag, source_ready[0][0], expect_ready));
    end
  endtask

  task automatic check_scoreboard_requests();
    scoreboard_test = 1'b1;
    scoreboard_step(1'b1, 1'b1, 1'b0, 100, 1'b0);
    scoreboard_step(1'b0, 1'b1, 1'b0, 100, 1'b1);
    scoreboard_step(1'b1, 1'b0, 1'b0, 101, 1'b0);
    scoreboard_step(1'b0, 1'b0, 1'b0, 101, 1'b0);
    scoreboard_step(1'b1, 1'b0, 1'b1, 101, 1'b1);
    scoreboard_step(1'b1, 1'b0, 1'b0, 102, 1'b0);
    scoreboard_step(1'b0, 1'b1, 1'b0, 102, 1'b1);
    scoreboard_test = 1'b0;
  endtask

  initial begin
    logic [63:0] constants [CONSTANT_TAGS];
    logic [5:0] lane_opcodes [16];
    lane_opcodes = '{OP_ADD, OP_SUB, OP_AND, OP_OR, OP_XOR, OP_SLL, OP_SRL, OP_SRA, OP_SLT, OP_SLTU,
                     OP_BEQ, OP_BNE, OP_BLT, OP_BGE, OP_BLTU, OP_BGEU};
    constants = '{64'h0, 64'h1, 64'h2, 64'hffff_ffff_ffff_ffff, 64'hffff_ffff_ffff_fffe,
                  64'h8000_0000_0000_0000, 64'h7fff_ffff_ffff_ffff, 64'd63, 64'd64, 64'd32,
                  64'h0000_0000_ffff_ffff, 64'hffff_ffff_0000_0000, 64'h5555_5555_5555_5555,
                  64'haaaa_aaaa_aaaa_aaaa, 64'h0123_4567_89ab_cdef, 64'hfedc_ba98_7654_3210};
    for (int tag = 0; tag < 128; tag++) begin
      golden_value[tag] = (tag < CONSTANT_TAGS) ? constants[tag] : '0;
      rf_value[tag] = golden_value[tag];
      rf_written[tag] = tag < CONSTANT_TAGS;
      rf_write_cycle[tag] = -1;
      readers[tag] = 0;
      producer_kind[tag] = KIND_READY;
      producer_accept[tag] = 0;
      producer_x2[tag] = 1'b0;
      scoreboard_visible[tag] = 0;
      if (tag >= CONSTANT_TAGS) free_tags.push_back(tag);
    end
    for (int i = 0; i < 8; i++) begin
      accept_seen[i] = 1'b0;
    end
    foreach (cover_r[k, s, j]) cover_r[k][s][j] = 0;
    foreach (cover_x1[k, s, j]) cover_x1[k][s][j] = 0;
    foreach (cover_x2[k, s, j]) cover_x2[k][s][j] = 0;

    repeat (6) @(posedge clk);
    @(negedge clk);
    core_reset = 1'b0;
    repeat (6) @(negedge clk);
    check_scoreboard_requests();

    // bypass case table: producer lane and stage, consumer lane, distance, operand
    for (int p = 0; p < 3; p++) begin
      for (int late = 0; late < 2; late++) begin
        for (int c = 0; c < 3; c++) begin
          for (int d = 0; d <= 5; d++) begin
            for (int operand = 0; operand < 3; operand++) begin
              if (d == 0 && c <= p) continue;
              wait (free_tags.size() >= 24);
              build_bypass_case(p, 1'(late), c, d, operand);
            end
          end
        end
      end
    end
    wait (pending_groups.size() == 0);
    $display("lane_bypass_tb: bypass table done at cycle %0d, %0d directed checks", cycle, directed_checked);

    queue_bubbles(8);
    for (int o = 0; o < 16; o++) begin
      for (int i = 0; i < CONSTANT_TAGS; i++) begin
        wait (free_tags.size() >= 30);
        build_alu_case(lane_opcodes[o], i);
      end
    end
    wait (pending_groups.size() == 0);
    $display("lane_bypass_tb: alu cases done at cycle %0d", cycle);

    @(negedge clk);
    random_phase = 1'b1;
    repeat (RANDOM_CYCLES / 2) @(negedge clk);

    // core reset in mid-traffic
    core_reset = 1'b1;
    repeat (5) @(negedge clk);
    core_reset = 1'b0;
    repeat (RANDOM_CYCLES / 2) @(negedge clk);
    random_phase = 1'b0;
    generate_stop = 1'b1;
    repeat (400) @(negedge clk);

    for (int k = 0; k < 3; k++) begin
      for (int s = 0; s < 2; s++) begin
        for (int j = 0; j < 8; j++) begin
          if (cover_r[k][s][j] == 0 && !(j == 7 && s == 0)) error($sformatf("select at R slot %0d source %0d input %0d never used", k, s, j));
        end
        for (int j = 0; j < 6; j++) begin
          if (cover_x1[k][s][j] == 0) error($sformatf("select at X1 slot %0d source %0d input %0d never used", k, s, j));
          if (cover_x2[k][s][j] == 0 && !(j < 3 && j >= k)) error($sformatf("select at X2 slot %0d source %0d input %0d never used", k, s, j));
        end
      end
    end

    $display("lane_bypass_tb: %0d cycles, %0d ops, %0d lane results, %0d queue inserts, %0d head stalls, %0d flush cycles, %0d directed checks",
             cycle, next_op, lane_ops_seen, queue_ops_seen, stalls_seen, flushes_seen, directed_checked);
    if (errors != 0) begin
      $fatal(1, "lane_bypass_tb: FAIL, %0d errors", errors);
    end
    $display("lane_bypass_tb: PASS");
    $finish;
  end

endmodule
