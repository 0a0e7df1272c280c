`timescale 1ns / 1ps

module int_issue_tb;
  import int_issue_pkg::*;
  import int_issue_model::*;

  localparam logic [63:0] POISON = 64'hdead_beef_0bad_f00d;
  localparam int ADDR_CONTROL = 8'h00;
  localparam int ADDR_CYCLES = 8'h04;
  localparam int ADDR_LANE_OPS = 8'h08;
  localparam int ADDR_QUEUE_INSERTS = 8'h0c;
  localparam int ADDR_ISSUES = 8'h10;
  localparam int ADDR_RETIRED = 8'h14;
  localparam int ADDR_FLUSHES = 8'h18;

  // clocks
  real period_ns = 1.066667;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.1;
    forever #5.0 cfg_clk = ~cfg_clk;
  end

  // partition ports
  logic [2:0]   rn_valid;
  logic [91:0]  rn_slot0;
  logic [91:0]  rn_slot1;
  logic [91:0]  rn_slot2;
  logic         rn_credit;
  logic [2:0]   rt_valid;
  logic [2:0]   rt_dst_valid;
  logic [14:0]  rt_arch_dst;
  logic [20:0]  rt_new_tag;
  logic [20:0]  rt_freed_tag;
  logic         rt_flush;
  logic [6:0]   rt_flush_rob_id;
  logic [1:0]   rt_flush_cause;
  logic [5:0]   rf_src_valid;
  logic [41:0]  rf_src_tag;
  logic [383:0] rf_operand = '0;
  logic [2:0]   res_valid;
  logic [20:0]  res_tag;
  logic [191:0] res_data;
  logic [1:0]   iss_valid;
  logic [183:0] iss_op;
  logic [9:0]   iss_entry;
  logic         iss_flush;
  logic [1:0]   wk_valid = '0;
  logic [1:0]   wk_entry_valid = '0;
  logic [9:0]   wk_entry = '0;
  logic [1:0]   wk_tag_valid = '0;
  logic [13:0]  wk_tag = '0;
  logic [13:0]  wk_rob_id = '0;
  logic [1:0]   wk_fault = '0;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  int_issue dut (.*);

  // template marks for directed measurements
  localparam int MARK_LATENCY = 1;
  localparam int MARK_CHAIN = 2;
  localparam int MARK_CHAIN_A = 3;
  localparam int MARK_CHAIN_B = 4;
  localparam int MARK_OUTSTANDING = 5;
  localparam int MARK_PROBE = 6;

  // run control
  string test_name = "workload";
  int seed = 1;
  int max_cycles = 20000;
  int cycle = 0;
  int errors = 0;
  issue_model model = new();

  function automatic void fail(input string message);
    errors++;
    if (errors <= 25)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors == 25)
      $display("further failures not printed");
    if (errors == 200)
      finish_test();
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'($urandom % 100) < percent;
  endfunction

  // script templates for the north
  typedef struct {
    logic [5:0]  opcode;
    int          dst;
    int          src1;
    int          src2;
    bit          use_imm;
    logic [28:0] imm;
    bit          mispredict;
    bit          fault;
    bit          slow;
    bit          last;
    int          gap;
    int          expect_lane;
    int          mark;
  } template_t;

  // operation bookkeeping, one record per renamed operation
  typedef struct {
    prediction_t p;
    template_t source;
    int sent_cycle;
    int write_count;
    int write_cycle;
    int issue_count;
    int issue_cycle;
    int issue_entry;
    int complete_cycle;
    int expect_lane;
    int mark;
    bit ready_at_send;
    bit squashed;
    bit retired;
  } op_state_t;

  op_state_t ops[$];
  int rob_owner[ROB_ENTRIES];
  int tag_owner[TAGS];

  template_t script[$];

  // event totals seen at the ports, never reset
  longint total_retired = 0;
  longint total_flushes = 0;
  longint total_issues = 0;
  longint total_lane_retired = 0;
  longint total_sent = 0;

  // reset tracking
  int reset_fall_cycle = 0;
  int reset_rise_cycle = -1;
  bit reset_window = 1'b1;
  bit lane_disable_state = 1'b0;
  bit lanes_off = 1'b0;
  int lanes_on_from = 0;
  int lanes_off_from = -1;
  int newest_ready_issue = -1;
  int newest_ready_issue_cycle = -1;

  // north neighbour
  bit north_rst = 1'b1;
  int spec_map[32];
  int commit_map[32];
  int free_list[$];
  int credits = 32;
  int outstanding = 0;
  logic [6:0] next_rob = '0;
  bit candidate_valid = 1'b0;
  int candidate_size = 0;
  logic [91:0] candidate_slot[3];
  int candidate_seq[3];
  logic [2:0] north_valid = '0;
  bit random_mode = 1'b0;
  int recent_dst[$];
  int min_credits = 32;
  int max_outstanding = 0;
  int reused_tags = 0;
  int restart_tags[$];
  int architectural_registers = 0;
  int no_dst_retired[3] = '{0, 0, 0};
  logic [6:0] flush_log_rob[$];
  logic [1:0] flush_log_cause[$];
  int resent_total = 0;

  // random mix, percent
  int mix_load = 12;
  int mix_mul = 8;
  int mix_store = 5;
  int mix_branch = 10;
  int mix_mispredict = 15;
  int mix_fault = 4;
  int mix_slow = 2;
  int mix_dependent = 55;
  int mix_gap = 8;

  assign rn_valid = (rt_flush === 1'b0) ? north_valid : 3'b000;

  // south neighbour
  typedef struct {
    int          seq;
    logic [6:0]  rob;
    logic [4:0]  entry;
    bit          multi;
    bit          tag_valid;
    logic [6:0]  tag;
    logic [63:0] value;
    bit          fault;
    int          due;
  } south_op_t;

  south_op_t south_pending[$];
  south_op_t wk_driven[$];
  logic [63:0] regfile[TAGS];
  logic [63:0] bypass_value[TAGS];
  int bypass_from[TAGS];
  bit bypass_valid[TAGS];
  bit entry_held[32];
  int latency_mode = 0;
  int slow_cycles = 60;
  int report_after_flush = 50;
  bit iss_flush_last = 1'b0;
  int reports_in_flush_cycle = 0;
  int reports_after_flush_cycle = 0;
  int south_deferred = 0;
  int south_backlog = 0;
  int south_backlog_max = 0;

  // measurement windows
  bit measure = 1'b0;
  int measure_cycles = 0;
  int measure_results = 0;
  int measure_retired = 0;
  int measure_issued = 0;
  int measure_head_idle = 0;
  int latency_sent = -1;
  int latency_result = -1;
  int latency_retired = -1;
  int latency_flush = -1;
  bit shifting = 1'b0;
  int last_progress = 0;
  int marked_seq = -1;
  int trace_from = -1;
  int trace_to = -1;
  int chain_issue_cycle[$];
  int chain_issue_mark[$];
  int probe_seq[$];

  // groups followed through H
  localparam int QUEUE_DEPTH = 16;

  typedef struct {
    int first;
    int size;
    int sent;
    int arrive;
    int leave;
    int claims;
    int free_on_arrival;
    int claimed_on_arrival;
    bit oldest_on_arrival;
    int stalls;
    bit reported;
  } head_group_t;

  bit follow_head = 1'b0;
  head_group_t followed[$];
  int followed_next = 0;
  int followed_leave = -10;
  int followed_claims = 0;
  int entry_taken_from[$];
  int entry_freed_from[$];
  int accept_decisions = 0;

  // north

  function automatic void north_init();
    architectural_registers = 32;
    for (int r = 0; r < 32; r++) begin
      spec_map[r] = r;
      commit_map[r] = r;
    end
    free_list.delete();
    for (int t = 32; t < TAGS; t++)
      free_list.push_back(t);
    credits = 32;
    outstanding = 0;
    next_rob = '0;
    candidate_valid = 1'b0;
    recent_dst.delete();
  endfunction

  // the north starts from its own reset with tags 0 to 31 as the architectural state
  function automatic void north_release();
    for (int t = 0; t < 32; t++)
      model.seed(t, regfile[t]);
    squash_window();
    model.squash_all();
    north_init();
    north_rst = 1'b0;
  endfunction

  function automatic int pick_source();
    if (recent_dst.size() != 0 && chance(mix_dependent))
      return recent_dst[random_range(0, recent_dst.size() - 1)];
    return random_range(0, 31);
  endfunction

  function automatic template_t blank_template();
    template_t t;
    t = '{default: '0};
    t.dst = -1;
    t.src1 = -1;
    t.src2 = -1;
    return t;
  endfunction

  function automatic template_t random_template();
    template_t t;
    int roll;
    logic [5:0] lane_ops[10];
    lane_ops = '{OP_ADD, OP_SUB, OP_AND, OP_OR, OP_XOR, OP_SLL, OP_SRL, OP_SRA, OP_SLT, OP_SLTU};
    t = blank_template();
    t.imm = 29'($urandom);
    roll = random_range(0, 99);
    t.src1 = pick_source();
    if (roll < mix_load) begin
      t.opcode = OP_LOAD;
      t.dst = random_range(0, 31);
      t.use_imm = 1'b1;
      t.fault = chance(mix_fault);
      t.slow = chance(mix_slow);
    end else if (roll < mix_load + mix_mul) begin
      t.opcode = OP_MUL;
      t.dst = random_range(0, 31);
      t.src2 = pick_source();
      t.slow = chance(mix_slow);
    end else if (roll < mix_load + mix_mul + mix_store) begin
      t.opcode = OP_STORE;
      t.src2 = pick_source();
      t.use_imm = 1'b1;
    end else if (roll < mix_load + mix_mul + mix_store + mix_branch) begin
      t.opcode = 6'(OP_BEQ + random_range(0, 5));
      t.use_imm = chance(30);
      if (!t.use_imm)
        t.src2 = pick_source();
      if (chance(30))
        t.imm = 29'(random_range(-4, 4));
      t.mispredict = chance(mix_mispredict);
    end else begin
      t.opcode = lane_ops[random_range(0, 9)];
      t.dst = random_range(0, 31);
      if (chance(35))
        t.use_imm = 1'b1;
      else
        t.src2 = pick_source();
      if (chance(10))
        t.src1 = -1;
    end
    return t;
  endfunction

  function automatic void random_group();
    int size;
    size = chance(70) ? 3 : random_range(1, 2);
    for (int k = 0; k < size; k++) begin
      template_t t;
      t = random_template();
      t.last = (k == size - 1);
      if (k == 0 && chance(mix_gap))
        t.gap = random_range(1, 4);
      script.push_back(t);
      if (t.dst >= 0) begin
        recent_dst.push_back(t.dst);
        if (recent_dst.size() > 6)
          void'(recent_dst.pop_front());
      end
    end
  endfunction

  function automatic logic [91:0] build_slot(input template_t t);
    logic [91:0] s;
    prediction_t p;
    int tag;
    s = {$urandom, $urandom, $urandom};
    s[ROB_ID_LSB +: ROB_ID_BITS] = next_rob;
    s[OPCODE_LSB +: OPCODE_BITS] = t.opcode;
    s[EXT_LSB + EXT_FAULT_BIT] = t.fault;
    s[EXT_LSB + EXT_SLOW_BIT] = t.slow;
    s[SRC1_VALID_BIT] = t.src1 >= 0;
    if (t.src1 >= 0)
      s[SRC1_TAG_LSB +: TAG_BITS] = 7'(spec_map[t.src1]);
    s[SRC2_VALID_BIT] = t.src2 >= 0;
    if (t.src2 >= 0)
      s[SRC2_TAG_LSB +: TAG_BITS] = 7'(spec_map[t.src2]);
    s[USE_IMM_BIT] = t.use_imm;
    s[IMM_LSB +: IMM_BITS] = t.imm;
    s[DST_VALID_BIT] = t.dst >= 0;
    if (t.dst >= 0) begin
      tag = free_list.pop_front();
      if (restart_tags.size() != 0) begin
        foreach (restart_tags[i])
          if (restart_tags[i] == tag)
            reused_tags++;
        restart_tags.delete();
      end
      s[DST_TAG_LSB +: TAG_BITS] = 7'(tag);
      s[ARCH_DST_LSB +: ARCH_DST_BITS] = 5'(t.dst);
      s[FREED_TAG_LSB +: TAG_BITS] = 7'(spec_map[t.dst]);
      spec_map[t.dst] = tag;
    end
    if (is_branch(t.opcode)) begin
      p = model.peek(s);
      s[PRED_TAKEN_BIT] = p.taken ^ t.mispredict;
    end
    next_rob++;
    return s;
  endfunction

  function automatic void north_generate();
    int size;
    int dsts;
    if (north_rst || candidate_valid)
      return;
    if (script.size() == 0 && random_mode)
      random_group();
    if (script.size() == 0)
      return;
    size = 0;
    dsts = 0;
    do begin
      if (script[size].dst >= 0)
        dsts++;
      size++;
    end while (!script[size - 1].last && size < 3 && size < script.size());
    if (script[0].gap > 0) begin
      script[0].gap--;
      return;
    end
    if (outstanding + size > ROB_ENTRIES || dsts > free_list.size())
      return;
    for (int k = 0; k < size; k++) begin
      template_t t;
      op_state_t r;
      int seq;
      t = script.pop_front();
      seq = ops.size();
      candidate_slot[k] = build_slot(t);
      r = '{default: 0};
      r.p = model.rename(candidate_slot[k], k, seq);
      r.sent_cycle = -1;
      r.write_cycle = -1;
      r.issue_cycle = -1;
      r.issue_entry = -1;
      r.complete_cycle = -1;
      r.expect_lane = t.expect_lane;
      r.mark = t.mark;
      r.source = t;
      if (t.mark == MARK_OUTSTANDING)
        marked_seq = seq;
      if (t.mark == MARK_PROBE)
        probe_seq.push_back(seq);
      ops.push_back(r);
      candidate_seq[k] = seq;
    end
    candidate_valid = 1'b1;
    candidate_size = size;
  endfunction

  // a source whose producer has retired is marked ready in the scoreboard
  function automatic bit source_retired(input bit valid, input logic [6:0] tag);
    if (!valid || tag_owner[tag] < 0)
      return 1'b1;
    return ops[tag_owner[tag]].retired;
  endfunction

  function automatic void north_sent(input int now);
    logic [2:0] expected;
    expected = candidate_size == 3 ? 3'b111 : candidate_size == 2 ? 3'b011 : 3'b001;
    if (!candidate_valid || rn_valid != expected) begin
      fail($sformatf("bench north drove rn_valid %b without a matching group", rn_valid));
      return;
    end
    for (int k = 0; k < candidate_size; k++) begin
      int seq;
      logic [91:0] s;
      seq = candidate_seq[k];
      s = ops[seq].p.slot;
      ops[seq].sent_cycle = now;
      ops[seq].ready_at_send = source_retired(s[SRC1_VALID_BIT], s[SRC1_TAG_LSB +: TAG_BITS]) &&
                               source_retired(s[SRC2_VALID_BIT], s[SRC2_TAG_LSB +: TAG_BITS]);
      if (rob_owner[s[6:0]] >= 0)
        fail($sformatf("bench north reused rob_id %0d while in flight", s[6:0]));
      rob_owner[s[6:0]] = seq;
      if (s[DST_VALID_BIT]) begin
        tag_owner[s[DST_TAG_LSB +: TAG_BITS]] = seq;
        regfile[s[DST_TAG_LSB +: TAG_BITS]] = POISON ^ 64'(seq);
        bypass_valid[s[DST_TAG_LSB +: TAG_BITS]] = 1'b0;
      end
      if (ops[seq].mark == MARK_LATENCY && latency_sent < 0)
        latency_sent = now;
    end
    follow_sent(now);
    credits--;
    if (credits < min_credits)
      min_credits = credits;
    outstanding += candidate_size;
    if (outstanding > max_outstanding)
      max_outstanding = outstanding;
    total_sent += candidate_size;
    candidate_valid = 1'b0;
  endfunction

  // every unretired operation, sent or not, is squashed
  function automatic void squash_window();
    restart_tags.delete();
    for (int i = model.window.size() - 1; i >= 0; i--) begin
      int seq;
      logic [91:0] s;
      seq = model.window[i].serial;
      s = ops[seq].p.slot;
      ops[seq].squashed = 1'b1;
      if (rob_owner[s[6:0]] == seq)
        rob_owner[s[6:0]] = -1;
      if (s[DST_VALID_BIT])
        restart_tags.push_back(int'(s[DST_TAG_LSB +: TAG_BITS]));
    end
  endfunction

  // a flush restores the committed map and hands the squashed tags out first
  function automatic void north_restart(input logic [6:0] rob_id);
    int order[$];
    bit used[TAGS];
    order = restart_tags;
    foreach (used[t])
      used[t] = 1'b0;
    foreach (commit_map[r])
      used[commit_map[r]] = 1'b1;
    foreach (order[i])
      used[order[i]] = 1'b1;
    foreach (free_list[i])
      if (!used[free_list[i]]) begin
        order.push_back(free_list[i]);
        used[free_list[i]] = 1'b1;
      end
    free_list = order;
    if (free_list.size() != TAGS - 32)
      fail($sformatf("bench free list holds %0d tags after a flush", free_list.size()));
    spec_map = commit_map;
    credits = 32;
    outstanding = 0;
    next_rob = rob_id;
    candidate_valid = 1'b0;
    recent_dst.delete();
  endfunction

  // with nothing in flight every tag is either committed or free, exactly once
  function automatic void check_north_state();
    int tags[$];
    tags = free_list;
    if (tags.size() != TAGS - 32)
      fail($sformatf("free list holds %0d tags with nothing in flight", tags.size()));
    for (int r = 0; r < architectural_registers; r++)
      tags.push_back(commit_map[r]);
    tags.sort();
    foreach (tags[i])
      if (i > 0 && tags[i] == tags[i - 1])
        fail($sformatf("tag %0d held twice by the committed map and the free list", tags[i]));
  endfunction

  // south

  function automatic logic [63:0] south_operand(input logic [6:0] tag, input int now);
    if (bypass_valid[tag] && bypass_from[tag] <= now)
      return bypass_value[tag];
    return regfile[tag];
  endfunction

  function automatic void south_issue(input int now);
    int seq_of[2];
    for (int k = 0; k < 2; k++) begin
      logic [91:0] op;
      logic [6:0] rob;
      logic [4:0] entry;
      prediction_t p;
      south_op_t q;
      int seq;
      int latency;
      seq_of[k] = -1;
      if (!iss_valid[k])
        continue;
      op = iss_op[92 * k +: 92];
      rob = op[6:0];
      entry = iss_entry[5 * k +: 5];
      total_issues++;
      if (measure)
        measure_issued++;
      seq = rob_owner[rob];
      if (seq < 0) begin
        fail($sformatf("iss_ slot %0d carries rob_id %0d, which is not in flight", k, rob));
        continue;
      end
      seq_of[k] = seq;
      if (op !== ops[seq].p.slot)
        fail($sformatf("iss_ slot %0d rob_id %0d payload %h, sent %h", k, rob, op,
                       ops[seq].p.slot));
      if (ops[seq].issue_count != 0 || ops[seq].write_count != 0)
        fail($sformatf("rob_id %0d issued after it was already executed", rob));
      if (ops[seq].expect_lane == 1)
        fail($sformatf("rob_id %0d issued on iss_, but its operands were ready for a lane", rob));
      // with every source retired before rename, a lane operation runs in a lane and the
      // queue issues such operations oldest first
      if (ops[seq].ready_at_send) begin
        if (is_lane_op(opcode_of(op)) && lanes_off_from < lanes_on_from &&
            lanes_on_from < ops[seq].sent_cycle)
          fail($sformatf("rob_id %0d issued on iss_, but its sources were ready before rename",
                         rob));
        if (newest_ready_issue > seq && newest_ready_issue_cycle < now)
          fail($sformatf("rob_id %0d issued after a younger operation that became ready no earlier",
                         rob));
        if (seq > newest_ready_issue) begin
          newest_ready_issue = seq;
          newest_ready_issue_cycle = now;
        end
      end
      ops[seq].issue_count++;
      ops[seq].issue_cycle = now;
      ops[seq].issue_entry = entry;
      if (ops[seq].mark >= MARK_CHAIN && ops[seq].mark <= MARK_CHAIN_B) begin
        chain_issue_cycle.push_back(now);
        chain_issue_mark.push_back(ops[seq].mark);
      end
      q.seq = seq;
      q.rob = rob;
      q.entry = entry;
      q.multi = !is_lane_op(opcode_of(op));
      if (q.multi) begin
        if (entry_held[entry])
          fail($sformatf("iss_ slot %0d names queue entry %0d, held by an incomplete operation",
                         k, entry));
        entry_held[entry] = 1'b1;
      end
      p = evaluate(op, south_operand(op[SRC1_TAG_LSB +: TAG_BITS], now),
                   south_operand(op[SRC2_TAG_LSB +: TAG_BITS], now));
      q.tag_valid = op[DST_VALID_BIT] && writes_register(opcode_of(op));
      q.tag = op[DST_TAG_LSB +: TAG_BITS];
      q.value = p.value;
      q.fault = p.fault || p.mispredict;
      if (q.tag_valid && p.value !== ops[seq].p.value)
        fail($sformatf("rob_id %0d issued on iss_ computes %h from operands %h %h, expected %h from %h %h",
                       rob, p.value, p.operand_a, p.operand_b, ops[seq].p.value,
                       ops[seq].p.operand_a, ops[seq].p.operand_b));
      if (is_branch(opcode_of(op)) && p.mispredict != ops[seq].p.mispredict)
        fail($sformatf("branch rob_id %0d issued on iss_ resolves from operands %h %h, expected %h %h",
                       rob, p.operand_a, p.operand_b, ops[seq].p.operand_a,
                       ops[seq].p.operand_b));
      latency = latency_of(opcode_of(op));
      if (latency_mode == 1)
        latency++;
      else if (latency_mode == 2)
        latency += chance(40) ? random_range(1, 3) : 0;
      if (op[EXT_LSB + EXT_SLOW_BIT])
        latency += slow_cycles;
      q.due = now + latency;
      south_pending.push_back(q);
      if (follow_head && !q.multi)
        entry_freed_from.push_back(now);
      if (!q.multi && q.tag_valid) begin
        bypass_value[q.tag] = q.value;
        bypass_from[q.tag] = now + 1;
        bypass_valid[q.tag] = 1'b1;
      end
    end
    if (iss_valid == 2'b11 && seq_of[0] >= 0 && seq_of[1] >= 0 && seq_of[0] > seq_of[1])
      fail("iss_ slot 0 is younger than slot 1");
  endfunction

  // completions on wk_ in this cycle write the register file at its end
  function automatic void south_complete(input int now);
    bit in_flush;
    bit after_flush;
    in_flush = iss_flush === 1'b1;
    after_flush = !in_flush && iss_flush_last;
    foreach (wk_driven[i]) begin
      south_op_t q;
      q = wk_driven[i];
      if (q.tag_valid) begin
        regfile[q.tag] = q.value;
        bypass_valid[q.tag] = 1'b0;
      end
      if (q.multi)
        entry_held[q.entry] = 1'b0;
      if (follow_head && q.multi && !in_flush && !after_flush)
        entry_freed_from.push_back(now + 2);
      if (in_flush || after_flush) begin
        if (in_flush && !iss_flush_last)
          reports_in_flush_cycle++;
        else if (after_flush)
          reports_after_flush_cycle++;
      end else if (!ops[q.seq].squashed) begin
        ops[q.seq].complete_cycle = now;
      end
    end
    wk_driven.delete();
  endfunction

  // squashed work is dropped; a few completions may still go out in the next cycle
  function automatic void south_flush(input int now);
    if (iss_flush !== 1'b1) begin
      iss_flush_last = 1'b0;
      return;
    end
    if (!iss_flush_last) begin
      if (chance(report_after_flush)) begin
        south_op_t kept[$];
        for (int k = 0; k < 2 && south_pending.size() != 0; k++) begin
          int best;
          best = 0;
          foreach (south_pending[i])
            if (south_pending[i].due < south_pending[best].due)
              best = i;
          kept.push_back(south_pending[best]);
          kept[k].due = now + 1;
          south_pending.delete(best);
        end
        south_pending = kept;
      end else begin
        south_pending.delete();
      end
    end else begin
      south_pending.delete();
    end
    iss_flush_last = 1'b1;
    foreach (entry_held[e])
      entry_held[e] = 1'b0;
    foreach (bypass_valid[t])
      bypass_valid[t] = 1'b0;
  endfunction

  function automatic void south_schedule(input int now);
    logic [1:0] valid;
    logic [1:0] entry_valid;
    logic [9:0] entry;
    logic [1:0] tag_valid;
    logic [13:0] tag;
    logic [13:0] rob;
    logic [1:0] fault;
    valid = '0;
    entry_valid = '0;
    entry = 10'($urandom);
    tag_valid = '0;
    tag = 14'($urandom);
    rob = 14'($urandom);
    fault = '0;
    for (int k = 0; k < 2; k++) begin
      int best;
      best = -1;
      foreach (south_pending[i])
        if (south_pending[i].due <= now + 1 &&
            (best < 0 || south_pending[i].due < south_pending[best].due))
          best = i;
      if (best < 0)
        break;
      if (south_pending[best].due < now + 1)
        south_deferred++;
      wk_driven.push_back(south_pending[best]);
      valid[k] = 1'b1;
      entry_valid[k] = south_pending[best].multi;
      entry[5 * k +: 5] = south_pending[best].entry;
      tag_valid[k] = south_pending[best].tag_valid;
      tag[7 * k +: 7] = south_pending[best].tag;
      rob[7 * k +: 7] = south_pending[best].rob;
      fault[k] = south_pending[best].fault;
      south_pending.delete(best);
    end
    south_backlog = 0;
    foreach (south_pending[i])
      if (south_pending[i].due <= now + 1)
        south_backlog++;
    if (south_backlog > south_backlog_max)
      south_backlog_max = south_backlog;
    wk_valid <= valid;
    wk_entry_valid <= entry_valid;
    wk_entry <= entry;
    wk_tag_valid <= tag_valid;
    wk_tag <= tag;
    wk_rob_id <= rob;
    wk_fault <= fault;
  endfunction

  // answers reflect every write made in the request cycle
  function automatic void south_answer();
    logic [383:0] operand;
    for (int i = 0; i < 6; i++) begin
      if (rf_src_valid[i])
        operand[64 * i +: 64] = regfile[rf_src_tag[7 * i +: 7]];
      else
        operand[64 * i +: 64] = {$urandom, $urandom};
    end
    rf_operand <= operand;
  endfunction

  // head accept

  // entries taken in a cycle, as the free count and the claimed count show them
  function automatic int entries_taken(input int now);
    int taken;
    taken = 0;
    foreach (entry_taken_from[i])
      if (entry_taken_from[i] <= now)
        taken++;
    foreach (entry_freed_from[i])
      if (entry_freed_from[i] <= now)
        taken--;
    return taken;
  endfunction

  // the rf_ request that a group makes in every cycle at H
  function automatic void group_request(input head_group_t g, output logic [5:0] valid,
                                        output logic [41:0] tag);
    valid = '0;
    tag = '0;
    for (int k = 0; k < g.size; k++) begin
      logic [91:0] s;
      s = ops[g.first + k].p.slot;
      valid[2 * k] = s[SRC1_VALID_BIT];
      valid[2 * k + 1] = s[SRC2_VALID_BIT];
      if (s[SRC1_VALID_BIT])
        tag[14 * k +: 7] = s[SRC1_TAG_LSB +: TAG_BITS];
      if (s[SRC2_VALID_BIT])
        tag[14 * k + 7 +: 7] = s[SRC2_TAG_LSB +: TAG_BITS];
    end
  endfunction

  function automatic bit requests_group(input head_group_t g);
    logic [5:0] valid;
    logic [41:0] tag;
    group_request(g, valid, tag);
    if (rf_src_valid !== valid)
      return 1'b0;
    for (int i = 0; i < 6; i++)
      if (valid[i] && rf_src_tag[7 * i +: 7] !== tag[7 * i +: 7])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit same_request(input head_group_t a, input head_group_t b);
    logic [5:0] valid_a;
    logic [5:0] valid_b;
    logic [41:0] tag_a;
    logic [41:0] tag_b;
    group_request(a, valid_a, tag_a);
    group_request(b, valid_b, tag_b);
    return valid_a == valid_b && tag_a == tag_b;
  endfunction

  function automatic bit has_sources(input head_group_t g);
    logic [5:0] valid;
    logic [41:0] tag;
    group_request(g, valid, tag);
    return valid != 0;
  endfunction

  function automatic bit holds_oldest(input head_group_t g);
    int oldest;
    if (model.window.size() == 0)
      return 1'b0;
    oldest = model.window[0].serial;
    return oldest >= g.first && oldest < g.first + g.size;
  endfunction

  function automatic void follow_clear();
    followed_next = followed.size();
    followed_leave = -10;
    followed_claims = 0;
    entry_taken_from.delete();
    entry_freed_from.delete();
  endfunction

  // only from a drained partition, so that every queue entry is one that is followed
  function automatic void follow_start();
    followed.delete();
    follow_clear();
    follow_head = 1'b1;
  endfunction

  function automatic void follow_sent(input int now);
    head_group_t g;
    if (!follow_head)
      return;
    g = '{default: 0};
    g.first = candidate_seq[0];
    g.size = candidate_size;
    g.sent = now;
    g.arrive = -1;
    g.leave = -1;
    followed.push_back(g);
  endfunction

  // A group enters H two cycles after rn_, or in the cycle after the group ahead leaves. It
  // leaves when the free count less the entries claimed by the group in R reaches the
  // revision's threshold, or revision A's when the group holds the reorder head.
  function automatic void follow_step(input int now);
    head_group_t g;
    int index;
    int arrive;
    int free;
    int claimed;
    bit oldest;
    if (!follow_head)
      return;

    // a flush or core reset clears the queue at the end of the cycle and squashes every group
    if (rt_flush !== 1'b0) begin
      follow_clear();
      return;
    end

    if (followed_leave == now - 1 && followed_next > 0) begin
      head_group_t left;
      bit next_here;
      left = followed[followed_next - 1];
      next_here = followed_next < followed.size() && followed[followed_next].sent + 2 <= now;
      if (has_sources(left) && requests_group(left) && !left.reported &&
          !(next_here && same_request(left, followed[followed_next])))
        fail($sformatf("rob_id %0d: its group was to leave H in cycle %0d, but the rf_ pins still carry its sources",
                       ops[left.first].p.slot[6:0], left.leave));
    end

    if (followed_next >= followed.size())
      return;
    index = followed_next;
    g = followed[index];
    arrive = g.sent + 2 > followed_leave + 1 ? g.sent + 2 : followed_leave + 1;
    if (now < arrive)
      return;
    free = QUEUE_DEPTH - entries_taken(now);
    claimed = followed_leave == now - 1 ? followed_claims : 0;
    oldest = holds_oldest(g);
    if (g.arrive < 0) begin
      g.arrive = now;
      g.free_on_arrival = free;
      g.claimed_on_arrival = claimed;
      g.oldest_on_arrival = oldest;
    end
    if (has_sources(g) && !requests_group(g) && !g.reported) begin
      fail($sformatf("rob_id %0d: the rf_ pins do not carry the sources of its group, at H since cycle %0d with %0d free and %0d claimed",
                     ops[g.first].p.slot[6:0], g.arrive, free, claimed));
      g.reported = 1'b1;
    end
    accept_decisions++;
    if (head_accepts(free, claimed, oldest)) begin
      g.leave = now;
      g.claims = 0;
      for (int k = 0; k < g.size; k++)
        if (!is_lane_op(opcode_of(ops[g.first + k].p.slot)) || lane_disable_state)
          g.claims++;
      for (int k = 0; k < g.claims; k++)
        entry_taken_from.push_back(now + 2);
      followed_leave = now;
      followed_claims = g.claims;
      followed_next++;
    end else begin
      g.stalls++;
    end
    followed[index] = g;
  endfunction

  // every followed group left H, and its lane results are on res_ four cycles later
  function automatic void follow_check();
    foreach (followed[i]) begin
      head_group_t g;
      g = followed[i];
      if (ops[g.first].squashed)
        continue;
      if (g.leave < 0) begin
        fail($sformatf("rob_id %0d: its group never left H", ops[g.first].p.slot[6:0]));
        continue;
      end
      for (int k = 0; k < g.size; k++)
        if (ops[g.first + k].write_count != 0 && ops[g.first + k].write_cycle != g.leave + 4) begin
          fail($sformatf("rob_id %0d on res_ in cycle %0d, but its group left H in cycle %0d",
                         ops[g.first + k].p.slot[6:0], ops[g.first + k].write_cycle, g.leave));
          break;
        end
    end
  endfunction

  // checks

  function automatic bit reset_hold(input int now);
    return now >= reset_fall_cycle + 4 && (reset_rise_cycle < 0 || now <= reset_rise_cycle + 5);
  endfunction

  function automatic void check_ports(input int now);
    if ($isunknown({rt_valid, rt_flush, iss_valid, iss_flush, res_valid, rn_credit,
                    rf_src_valid}))
      fail("control output unknown after reset");
    if (iss_flush !== rt_flush)
      fail($sformatf("iss_flush %b differs from rt_flush %b", iss_flush, rt_flush));
    if (rn_credit && rt_flush)
      fail("rn_credit high together with rt_flush");
    if (iss_valid != 0 && iss_flush)
      fail("iss_valid high together with iss_flush");
    if (!(rt_valid inside {3'b000, 3'b001, 3'b011, 3'b111}))
      fail($sformatf("rt_valid %b is not a thermometer code", rt_valid));
    if (reset_hold(now)) begin
      if (rt_flush !== 1'b1 || iss_flush !== 1'b1 || rt_flush_rob_id !== 7'd0 ||
          rn_credit !== 1'b0 || rt_valid !== 3'b000 || res_valid !== 3'b000 ||
          rf_src_valid !== 6'b0 || iss_valid !== 2'b00)
        fail($sformatf("outputs not held during core reset: rt_flush %b iss_flush %b rob_id %0d credit %b rt_valid %b res_valid %b rf_src_valid %b iss_valid %b",
                       rt_flush, iss_flush, rt_flush_rob_id, rn_credit, rt_valid, res_valid,
                       rf_src_valid, iss_valid));
    end
    if (reset_rise_cycle >= 0 && now == reset_rise_cycle + 8 && rt_flush)
      fail("rt_flush still high eight cycles after the core reset was released");

    // flush cause
    if (rt_flush === 1'b0 && rt_flush_cause !== CAUSE_NONE)
      fail($sformatf("rt_flush_cause %b while rt_flush is low", rt_flush_cause));
    if (reset_hold(now) && rt_flush_cause !== CAUSE_RESET)
      fail($sformatf("rt_flush_cause %b during the core reset, expected %b", rt_flush_cause,
                     CAUSE_RESET));
    if (rt_flush === 1'b1 && reset_window && reset_rise_cycle >= 0 && now > reset_rise_cycle &&
        rt_flush_cause !== CAUSE_RESET)
      fail($sformatf("rt_flush_cause %b after the core reset, expected %b", rt_flush_cause,
                     CAUSE_RESET));
    if ($isunknown(rt_flush_cause))
      fail("rt_flush_cause unknown after reset");
  endfunction

  function automatic void check_results(input int now);
    for (int k = 0; k < 3; k++) begin
      logic [6:0] tag;
      logic [63:0] data;
      int seq;
      if (!res_valid[k])
        continue;
      tag = res_tag[7 * k +: 7];
      data = res_data[64 * k +: 64];
      if (measure)
        measure_results++;
      if (lanes_off)
        fail($sformatf("res_ lane %0d writes tag %0d while lane_disable is set", k, tag));
      seq = tag_owner[tag];
      if (seq < 0) begin
        fail($sformatf("res_ lane %0d writes tag %0d, which no operation produces", k, tag));
        continue;
      end
      if (ops[seq].squashed || ops[seq].retired)
        fail($sformatf("res_ lane %0d writes tag %0d of rob_id %0d after it was %s", k, tag,
                       ops[seq].p.slot[6:0], ops[seq].squashed ? "squashed" : "retired"));
      else if (!is_lane_op(opcode_of(ops[seq].p.slot)))
        fail($sformatf("res_ lane %0d writes tag %0d of south-class rob_id %0d", k, tag,
                       ops[seq].p.slot[6:0]));
      else if (ops[seq].p.position != k)
        fail($sformatf("res_ lane %0d carries rob_id %0d of slot %0d", k,
                       ops[seq].p.slot[6:0], ops[seq].p.position));
      else if (ops[seq].write_count != 0 || ops[seq].issue_count != 0)
        fail($sformatf("res_ lane %0d executes rob_id %0d a second time", k,
                       ops[seq].p.slot[6:0]));
      else if (data !== ops[seq].p.value)
        fail($sformatf("res_ lane %0d tag %0d rob_id %0d data %h, expected %h (operands %h %h)",
                       k, tag, ops[seq].p.slot[6:0], data, ops[seq].p.value,
                       ops[seq].p.operand_a, ops[seq].p.operand_b));
      if (ops[seq].expect_lane == 2)
        fail($sformatf("rob_id %0d executed in a lane, but its source cannot be ready there",
                       ops[seq].p.slot[6:0]));
      ops[seq].write_count++;
      ops[seq].write_cycle = now;
      if (ops[seq].mark == MARK_LATENCY && latency_result < 0)
        latency_result = now;
      regfile[tag] = data;
      bypass_valid[tag] = 1'b0;
    end
  endfunction

  function automatic void check_retirement(input int now);
    for (int k = 0; k < 3; k++) begin
      prediction_t p;
      string message;
      int seq;
      logic [6:0] rob;
      if (!rt_valid[k])
        continue;
      message = model.retire(rt_dst_valid[k], rt_arch_dst[5 * k +: 5], rt_new_tag[7 * k +: 7],
                             rt_freed_tag[7 * k +: 7], p);
      if (message != "") begin
        fail($sformatf("rt_ slot %0d: %s", k, message));
        continue;
      end
      seq = p.serial;
      rob = p.slot[6:0];
      if (ops[seq].mark == MARK_LATENCY && latency_retired < 0)
        latency_retired = now;
      if (ops[seq].sent_cycle < 0)
        fail($sformatf("rob_id %0d retired before it was sent", rob));
      if (ops[seq].issue_count != 0) begin
        if (ops[seq].complete_cycle < 0 || ops[seq].complete_cycle >= now)
          fail($sformatf("rob_id %0d retired before its completion on wk_", rob));
      end else begin
        if (!is_lane_op(opcode_of(p.slot)))
          fail($sformatf("south-class rob_id %0d retired without being issued", rob));
        else if (p.slot[DST_VALID_BIT] && ops[seq].write_count == 0)
          fail($sformatf("rob_id %0d retired without its result on res_", rob));
        total_lane_retired++;
      end
      ops[seq].retired = 1'b1;
      if (rob_owner[rob] == seq)
        rob_owner[rob] = -1;
      total_retired++;
      if (measure)
        measure_retired++;
      last_progress = now;
      if (!rt_dst_valid[k])
        no_dst_retired[k]++;
      if (!north_rst) begin
        outstanding--;
        if (rt_dst_valid[k]) begin
          commit_map[rt_arch_dst[5 * k +: 5]] = int'(rt_new_tag[7 * k +: 7]);
          free_list.push_back(int'(rt_freed_tag[7 * k +: 7]));
        end
      end
    end
  endfunction

  function automatic void take_flush(input int now);
    template_t again[$];
    if (rt_flush !== 1'b1)
      return;
    if (latency_sent >= 0 && latency_flush < 0 && !reset_window)
      latency_flush = now;
    last_progress = now;
    squash_window();
    if (!reset_window) begin
      string message;
      if (rt_flush_cause === CAUSE_FAULT)
        foreach (model.window[i]) begin
          template_t t;
          t = ops[model.window[i].serial].source;
          t.gap = 0;
          if (i == 0)
            t.fault = 1'b0;
          again.push_back(t);
        end
      message = model.flush(rt_flush_rob_id, rt_flush_cause);
      if (message != "")
        fail(message);
      total_flushes++;
      flush_log_rob.push_back(rt_flush_rob_id);
      flush_log_cause.push_back(rt_flush_cause);
      counter_ref[2].known = 1'b0;
      counter_ref[3].known = 1'b0;
    end
    model.squash_all();
    if (!north_rst) begin
      north_restart(rt_flush_rob_id);
      for (int i = again.size() - 1; i >= 0; i--)
        script.push_front(again[i]);
      resent_total += again.size();
    end
  endfunction

  function automatic string describe(input logic [91:0] s);
    return $sformatf("rob %0d op %h dst %0d:%0d src %0d:%0d %0d:%0d imm %0d:%h", s[6:0],
                     opcode_of(s), s[DST_VALID_BIT], s[DST_TAG_LSB +: TAG_BITS],
                     s[SRC1_VALID_BIT], s[SRC1_TAG_LSB +: TAG_BITS], s[SRC2_VALID_BIT],
                     s[SRC2_TAG_LSB +: TAG_BITS], s[USE_IMM_BIT], s[IMM_LSB +: IMM_BITS]);
  endfunction

  // port activity of one cycle, for +trace=FIRST:LAST
  function automatic void trace(input int now);
    string line;
    line = $sformatf("%0d:", now);
    if (rt_flush)
      line = {line, $sformatf(" FLUSH %0d", rt_flush_rob_id)};
    for (int k = 0; k < 3; k++)
      if (rn_valid[k])
        line = {line, $sformatf(" RN[%0d] %s;", k, describe(k == 0 ? rn_slot0 :
                                                             k == 1 ? rn_slot1 : rn_slot2))};
    for (int k = 0; k < 3; k++)
      if (rt_valid[k])
        line = {line, $sformatf(" RT[%0d] dst %0d arch %0d new %0d;", k, rt_dst_valid[k],
                                rt_arch_dst[5 * k +: 5], rt_new_tag[7 * k +: 7])};
    for (int k = 0; k < 3; k++)
      if (res_valid[k])
        line = {line, $sformatf(" RES[%0d] %0d=%h;", k, res_tag[7 * k +: 7],
                                res_data[64 * k +: 64])};
    for (int k = 0; k < 2; k++)
      if (iss_valid[k])
        line = {line, $sformatf(" ISS[%0d] e%0d %s;", k, iss_entry[5 * k +: 5],
                                describe(iss_op[92 * k +: 92]))};
    for (int k = 0; k < 2; k++)
      if (wk_valid[k])
        line = {line, $sformatf(" WK[%0d] e%0d:%0d tag %0d:%0d rob %0d fault %0d;", k,
                                wk_entry[5 * k +: 5], wk_entry_valid[k], wk_tag[7 * k +: 7],
                                wk_tag_valid[k], wk_rob_id[7 * k +: 7], wk_fault[k])};
    for (int i = 0; i < 6; i++)
      if (rf_src_valid[i])
        line = {line, $sformatf(" RF%0d %0d", i, rf_src_tag[7 * i +: 7])};
    if (rn_credit)
      line = {line, " CREDIT"};
    $display("%s", line);
  endfunction

  // one step per core cycle; the order follows the interface's write and read rules

  always @(posedge clk) begin
    int now;
    now = cycle;
    if (now >= trace_from && now <= trace_to)
      trace(now);
    if (now >= 4 && !shifting) begin
      check_ports(now);
      if (reset_window && reset_rise_cycle >= 0 && now > reset_rise_cycle + 1 && !rt_flush)
        reset_window = 1'b0;
      south_issue(now);
      check_results(now);
      south_complete(now);
      check_retirement(now);
      if (rn_credit) begin
        credits++;
        if (credits > 32)
          fail("rn_credit returned more credits than groups sent");
      end
      if (rn_valid != 0)
        north_sent(now);
      take_flush(now);
      follow_step(now);
      south_flush(now);
      south_schedule(now);
      south_answer();
      if (measure) begin
        measure_cycles++;
        if (rf_src_valid == 0)
          measure_head_idle++;
      end
    end
    if (shifting) begin
      wk_valid <= '0;
      last_progress = now;
    end
    if (rt_flush !== 1'b0 || north_rst)
      north_valid <= '0;
    else begin
      north_generate();
      north_valid <= (candidate_valid && credits > 0) ?
                     (candidate_size == 3 ? 3'b111 : candidate_size == 2 ? 3'b011 : 3'b001) :
                     3'b000;
    end
    rn_slot0 <= shifting ? 92'({$urandom, $urandom, $urandom}) : candidate_slot[0];
    rn_slot1 <= shifting ? 92'({$urandom, $urandom, $urandom}) : candidate_slot[1];
    rn_slot2 <= shifting ? 92'({$urandom, $urandom, $urandom}) : candidate_slot[2];
    if (model.pending() == 0)
      last_progress = now;
    if (now - last_progress > 800 + slow_cycles) begin
      fail($sformatf("no retirement for %0d cycles with %0d operations outstanding",
                     now - last_progress, model.pending()));
      finish_test();
    end
    if (now > max_cycles) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
      finish_test();
    end
    cycle <= cycle + 1;
  end

  // register port master

  typedef struct {
    bit          we;
    logic [7:0]  addr;
    logic [31:0] data;
    int          check;
    logic [31:0] expect_a;
    logic [31:0] expect_b;
  } register_request_t;

  localparam int CHECK_NONE = 0;
  localparam int CHECK_EXACT = 1;
  localparam int CHECK_COUNTER = 2;
  localparam int CHECK_EITHER = 3;
  localparam int CHECK_PROMPT = 4;

  typedef struct {
    logic [31:0] base;
    longint      events_low;
    longint      events_high;
    bit          known;
  } counter_reference_t;

  register_request_t register_queue[$];
  counter_reference_t counter_ref[7];
  int register_started = 0;
  int register_done = 0;
  int register_aborted = 0;
  logic [31:0] register_data;
  realtime register_request_time;
  int register_request_cycle;
  int register_capture_cycle;

  function automatic longint counter_events(input int index);
    case (index)
      1: return longint'(cycle);
      2: return total_lane_retired;
      3: return total_issues;
      4: return total_issues;
      5: return total_retired;
      default: return total_flushes;
    endcase
  endfunction

  // counters cleared by the core reset; CYCLES starts within a few cycles of the release
  function automatic void counters_cleared(input int rise);
    for (int i = 1; i < 7; i++) begin
      counter_ref[i].base = '0;
      counter_ref[i].events_low = counter_events(i);
      counter_ref[i].events_high = counter_events(i);
      counter_ref[i].known = 1'b1;
    end
    counter_ref[1].events_low = longint'(rise + 1);
    counter_ref[1].events_high = longint'(rise + 8);
  endfunction

  function automatic bit quiet(input longint sent_before);
    return model.pending() == 0 && sent_before == total_sent && !candidate_valid &&
           script.size() == 0 && !random_mode;
  endfunction

  task automatic register_access(input register_request_t request);
    longint events_request[7];
    longint events_ack[7];
    longint sent_request;
    int waited;
    int index;
    logic [31:0] data;
    for (int i = 1; i < 7; i++)
      events_request[i] = counter_events(i);
    sent_request = total_sent;
    cfg_req = 1'b1;
    cfg_we = request.we;
    cfg_addr = request.addr;
    cfg_wdata = request.data;
    register_started++;
    register_request_time = $realtime;
    register_request_cycle = cycle;
    if (request.we && request.addr == ADDR_CONTROL && !request.data[0])
      lanes_off = 1'b0;
    if (request.we && request.addr == ADDR_CONTROL && request.data[0])
      lanes_off_from = cycle;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (waited == 1)
        register_capture_cycle = cycle;
      if (cfg_rst_n !== 1'b1) begin
        cfg_req = 1'b0;
        register_aborted++;
        register_done++;
        return;
      end
      if (waited > 300) begin
        fail($sformatf("register port: no acknowledge for address %h", request.addr));
        finish_test();
      end
    end while (cfg_ack !== 1'b1);
    data = cfg_rdata;
    register_data = data;
    for (int i = 1; i < 7; i++)
      events_ack[i] = counter_events(i);
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    index = request.addr[7:2];
    if (request.we) begin
      if (data !== 32'd0)
        fail($sformatf("cfg_rdata %h after a write, expected zero", data));
      if (index == 0) begin
        lane_disable_state = request.data[0];
        if (request.data[0])
          lanes_off = 1'b1;
        else
          lanes_on_from = cycle;
      end else if (index < 7) begin
        counter_ref[index].base = request.data;
        counter_ref[index].events_low = events_request[index];
        counter_ref[index].events_high = events_ack[index];
        counter_ref[index].known = (index != 2 && index != 3) || quiet(sent_request);
      end
    end else begin
      case (request.check)
        CHECK_EXACT:
          if (data !== request.expect_a)
            fail($sformatf("register %h read %h, expected %h", request.addr, data,
                           request.expect_a));
        CHECK_EITHER:
          if (data !== request.expect_a && data !== request.expect_b)
            fail($sformatf("register %h read %h across a core reset, expected %h or %h",
                           request.addr, data, request.expect_a, request.expect_b));
        // the access is made once, as the request crosses, and not again before the acknowledge
        CHECK_PROMPT: begin
          logic [31:0] low;
          logic [31:0] span;
          low = counter_ref[index].base + 32'(longint'(register_capture_cycle) -
                                              counter_ref[index].events_high);
          span = 32'(6 + counter_ref[index].events_high - counter_ref[index].events_low);
          if (index != 1 || !counter_ref[index].known)
            fail("prompt register check needs CYCLES counted from the core reset");
          else if (data - low > span)
            fail($sformatf("CYCLES read %0d, expected %0d to %0d for an access as the request crosses",
                           data, low, low + span));
        end
        CHECK_COUNTER:
          if (index == 0) begin
            if (data !== {31'd0, lane_disable_state})
              fail($sformatf("CONTROL read %h, expected %h", data, lane_disable_state));
          end else if (index >= 7) begin
            if (data !== 32'd0)
              fail($sformatf("unused address %h read %h", request.addr, data));
          end else if (counter_ref[index].known &&
                       ((index != 2 && index != 3) || quiet(sent_request))) begin
            logic [31:0] low;
            logic [31:0] span;
            logic [31:0] offset;
            low = counter_ref[index].base + 32'(events_request[index] -
                                                counter_ref[index].events_high);
            span = 32'(events_ack[index] - events_request[index] +
                       counter_ref[index].events_high - counter_ref[index].events_low);
            offset = data - low;
            if (offset > span)
              fail($sformatf("counter %h read %0d, expected %0d to %0d", request.addr, data, low,
                             low + span));
          end
        default: ;
      endcase
    end
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (cfg_rst_n !== 1'b1)
        break;
      if (waited > 300) begin
        fail("register port: acknowledge stays high");
        finish_test();
      end
    end while (cfg_ack !== 1'b0);
    register_done++;
  endtask

  // the master drives on the falling edge, half a period ahead of the sampling edge
  initial begin : register_master
    forever begin
      @(negedge cfg_clk);
      if (cfg_rst_n !== 1'b1)
        cfg_req = 1'b0;
      else if (register_queue.size() != 0)
        register_access(register_queue.pop_front());
    end
  end

  // the acknowledged read data must not move
  assert property (@(posedge cfg_clk) disable iff (cfg_rst_n !== 1'b1 || scan_en)
                   (cfg_ack === 1'b1 && $past(cfg_ack) === 1'b1) |-> $stable(cfg_rdata))
  else $error("cfg_rdata changed while cfg_ack was high");

  // sequencing helpers

  function automatic void register_write(input logic [7:0] addr, input logic [31:0] data);
    register_request_t r;
    r = '{we: 1'b1, addr: addr, data: data, check: CHECK_NONE, expect_a: '0, expect_b: '0};
    register_queue.push_back(r);
  endfunction

  function automatic void register_read(input logic [7:0] addr, input int check = CHECK_COUNTER,
                                        input logic [31:0] expect_a = '0,
                                        input logic [31:0] expect_b = '0);
    register_request_t r;
    r = '{we: 1'b0, addr: addr, data: '0, check: check, expect_a: expect_a, expect_b: expect_b};
    register_queue.push_back(r);
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_registers();
    int waited;
    waited = 0;
    while (register_queue.size() != 0 || register_done != register_started) begin
      @(negedge clk);
      waited++;
      if (waited > 20000) begin
        fail("register accesses did not finish");
        finish_test();
      end
    end
  endtask

  task automatic wait_drained(input int limit = 6000);
    int waited;
    random_mode = 1'b0;
    waited = 0;
    while (script.size() != 0 || candidate_valid || model.pending() != 0 ||
           south_pending.size() != 0 || wk_driven.size() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain: %0d templates, %0d outstanding", script.size(),
                       model.pending()));
        finish_test();
      end
    end
    wait_cycles(8);
    if (!north_rst && credits != 32)
      fail($sformatf("%0d row credits held by the north after the partition drained", credits));
    if (!north_rst)
      check_north_state();
    if (!north_rst)
      for (int r = 0; r < architectural_registers; r++)
        if (regfile[commit_map[r]] !== model.tag_value[commit_map[r]])
          fail($sformatf("architectural register %0d (tag %0d) holds %h, expected %h", r,
                         commit_map[r], regfile[commit_map[r]], model.tag_value[commit_map[r]]));
  endtask

  task automatic read_all_counters();
    for (int a = 0; a <= 8'h1c; a += 4)
      register_read(8'(a));
    register_read(8'hfc);
    wait_registers();
  endtask

  task automatic core_reset_assert();
    @(negedge clk);
    rst_n = 1'b0;
    reset_fall_cycle = cycle;
    reset_rise_cycle = -1;
    reset_window = 1'b1;
    lane_disable_state = 1'b0;
    lanes_off = 1'b0;
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    rst_n = 1'b1;
    reset_rise_cycle = cycle;
    lanes_on_from = cycle;
    lanes_off_from = -1;
    counters_cleared(cycle);
  endtask

  // north release relative to the partition's, which ends two cycles after rst_n rises
  task automatic release_north(input int offset);
    int target;
    target = reset_rise_cycle + 2 + offset;
    while (cycle < target)
      @(negedge clk);
    north_release();
  endtask

  task automatic power_on();
    foreach (rob_owner[i])
      rob_owner[i] = -1;
    foreach (tag_owner[t])
      tag_owner[t] = -1;
    for (int t = 0; t < TAGS; t++) begin
      regfile[t] = t < 32 ? initial_value(t) : POISON;
      bypass_valid[t] = 1'b0;
      bypass_from[t] = 0;
    end
    foreach (entry_held[e])
      entry_held[e] = 1'b0;
    north_init();
    counters_cleared(0);
    wait_cycles(60);
    cfg_rst_n = 1'b1;
    core_reset_release();
    release_north(0);
    while (rt_flush !== 1'b0)
      @(negedge clk);
    wait_cycles(2);
  endtask

  function automatic void finish_test();
    $display("south completions deferred %0d, largest backlog %0d", south_deferred,
             south_backlog_max);
    if (test_name == "random")
      $display("FIGURE south_completion_backlog_max %0d", south_backlog_max);
    $display("FIGURE cycles %0d", cycle);
    $display("retired %0d, flushes %0d, issued %0d, sent %0d", total_retired, total_flushes,
             total_issues, total_sent);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
    $finish;
  endfunction

  // template builders
  function automatic template_t alu(input logic [5:0] opcode, input int dst, input int src1,
                                    input int src2);
    template_t t;
    t = blank_template();
    t.opcode = opcode;
    t.dst = dst;
    t.src1 = src1;
    t.src2 = src2;
    t.imm = 29'($urandom);
    return t;
  endfunction

  function automatic template_t alu_imm(input logic [5:0] opcode, input int dst, input int src1,
                                        input logic [28:0] imm);
    template_t t;
    t = alu(opcode, dst, src1, -1);
    t.use_imm = 1'b1;
    t.imm = imm;
    return t;
  endfunction

  function automatic template_t load(input int dst, input int src1, input bit slow = 1'b0,
                                     input bit fault = 1'b0);
    template_t t;
    t = alu_imm(OP_LOAD, dst, src1, 29'($urandom));
    t.slow = slow;
    t.fault = fault;
    return t;
  endfunction

  function automatic template_t mul(input int dst, input int src1, input int src2,
                                    input bit slow = 1'b0);
    template_t t;
    t = alu(OP_MUL, dst, src1, src2);
    t.slow = slow;
    return t;
  endfunction

  function automatic template_t branch(input logic [5:0] opcode, input int src1, input int src2,
                                       input bit mispredict);
    template_t t;
    t = alu(opcode, -1, src1, src2);
    t.mispredict = mispredict;
    return t;
  endfunction

  function automatic void push_group(input template_t a, input template_t b = blank_template(),
                                     input template_t c = blank_template(), input int size = 3,
                                     input int gap = 0);
    template_t g[3];
    g = '{a, b, c};
    for (int k = 0; k < size; k++) begin
      g[k].last = (k == size - 1);
      g[k].gap = (k == 0) ? gap : 0;
      script.push_back(g[k]);
    end
  endfunction

  // registers 0 to 7 are only read in directed sequences, 8 to 31 rotate as destinations
  int fresh_next = 8;

  function automatic int fresh();
    fresh_next = (fresh_next >= 31) ? 8 : fresh_next + 1;
    return fresh_next;
  endfunction

  function automatic int base_reg();
    return random_range(0, 7);
  endfunction

  function automatic logic [5:0] alu_opcode(input int index);
    logic [5:0] choice[6];
    choice = '{OP_ADD, OP_SUB, OP_XOR, OP_ADD, OP_OR, OP_SUB};
    return choice[index % 6];
  endfunction

  function automatic template_t filler();
    template_t t;
    t = alu(alu_opcode(random_range(0, 5)), fresh(), base_reg(), base_reg());
    return t;
  endfunction

  function automatic void push_independent(input int groups, input int expect_lane = 0);
    for (int g = 0; g < groups; g++) begin
      template_t a;
      template_t b;
      template_t c;
      a = filler();
      b = filler();
      c = filler();
      a.expect_lane = expect_lane;
      b.expect_lane = expect_lane;
      c.expect_lane = expect_lane;
      push_group(a, b, c);
    end
  endfunction

  // a slow load with dependent multiplies fills the issue queue and stalls the head
  function automatic void push_blockade(input int groups);
    int loaded;
    loaded = fresh();
    push_group(load(loaded, base_reg(), 1'b1), .size(1));
    for (int g = 0; g < groups; g++)
      push_group(mul(fresh(), loaded, base_reg()), mul(fresh(), base_reg(), loaded),
                 mul(fresh(), loaded, loaded));
  endfunction

  // correctly predicted branches fill rows and reorder entries without using tags
  function automatic void push_branches(input int groups, input int size = 1);
    for (int g = 0; g < groups; g++)
      push_group(branch(OP_BEQ, base_reg(), base_reg(), 1'b0),
                 branch(OP_BGEU, base_reg(), base_reg(), 1'b0),
                 branch(OP_BNE, base_reg(), base_reg(), 1'b0), size);
  endfunction

  function automatic template_t probe(input template_t t);
    template_t marked;
    marked = t;
    marked.mark = MARK_PROBE;
    return marked;
  endfunction

  function automatic template_t store(input int src1, input int src2);
    template_t t;
    t = alu(OP_STORE, -1, src1, src2);
    t.use_imm = 1'b1;
    return t;
  endfunction

  // correctly predicted branches until the next operation takes the given rob_id
  task automatic pad_to_rob(input logic [6:0] rob);
    int count;
    wait_drained();
    count = int'(7'(rob - next_rob));
    while (count >= 3) begin
      push_branches(1, 3);
      count -= 3;
    end
    if (count > 0)
      push_branches(1, count);
  endtask

  task automatic set_lane_disable(input bit value);
    register_write(ADDR_CONTROL, {31'd0, value});
    register_read(ADDR_CONTROL, CHECK_EXACT, {31'd0, value});
    wait_registers();
  endtask

  // tests

  task automatic measure_latency(output int latency);
    wait_drained();
    latency_sent = -1;
    latency_result = -1;
    begin
      template_t a;
      template_t b;
      template_t c;
      a = filler();
      b = filler();
      c = filler();
      a.mark = MARK_LATENCY;
      b.mark = MARK_LATENCY;
      c.mark = MARK_LATENCY;
      push_group(a, b, c);
    end
    wait_drained();
    for (int i = ops.size() - 3; i < ops.size(); i++)
      ops[i].mark = 0;
    latency = latency_result - latency_sent;
  endtask

  // a lane operation is done at the end of X2 and retires in W, so it is on rt_ one cycle after
  // res_; a mispredicted branch in a lane is on rt_ with its flush in that cycle
  task automatic check_lane_retirement();
    for (int kind = 0; kind < 2; kind++) begin
      template_t t;
      wait_drained();
      latency_sent = -1;
      latency_retired = -1;
      latency_flush = -1;
      if (kind == 0)
        t = filler();
      else
        t = branch(OP_BNE, base_reg(), base_reg(), 1'b1);
      t.mark = MARK_LATENCY;
      t.expect_lane = 1;
      push_group(t, .size(1));
      wait_drained();
      ops[ops.size() - 1].mark = 0;
      if (latency_retired - latency_sent != 7)
        fail($sformatf("a lane operation sent alone on rn_ in cycle %0d retired on rt_ in cycle %0d, expected %0d",
                       latency_sent, latency_retired, latency_sent + 7));
      if (kind == 1 && latency_flush - latency_sent != 7)
        fail($sformatf("a mispredicted lane branch sent alone on rn_ in cycle %0d flushed in cycle %0d, expected %0d",
                       latency_sent, latency_flush, latency_sent + 7));
    end
  endtask

  task automatic start_window(input int settle);
    wait_cycles(settle);
    measure_cycles = 0;
    measure_results = 0;
    measure_retired = 0;
    measure_issued = 0;
    measure_head_idle = 0;
    measure = 1'b1;
  endtask

  task automatic test_workload();
    int latency;
    int worst;
    real lane_rate;
    real retire_rate;
    real issue_rate;
    real stream_rate[2][2];

    // a read of CYCLES, counted from the core reset, made as the request crosses
    wait_cycles(60);
    register_read(ADDR_CYCLES, CHECK_PROMPT);
    wait_registers();

    // empty front queue to res_
    worst = 0;
    for (int i = 0; i < 3; i++) begin
      measure_latency(latency);
      if (latency > worst)
        worst = latency;
    end
    check_lane_retirement();

    // independent lane operations, three per group
    push_independent(700, 1);
    start_window(120);
    wait_cycles(400);
    measure = 1'b0;
    lane_rate = real'(measure_results) / real'(measure_cycles);
    retire_rate = real'(measure_retired) / real'(measure_cycles);
    wait_drained();

    // issue saturation: with lane_disable set through the register port every single-cycle
    // operation goes through the queue, and ready operands leave the two issue slots as the limit
    set_lane_disable(1'b1);
    push_independent(700, 2);
    start_window(120);
    wait_cycles(400);
    measure = 1'b0;
    issue_rate = real'(measure_issued) / real'(measure_cycles);
    $display("head idle cycles while the queue limited issue: %0d of %0d", measure_head_idle,
             measure_cycles);
    wait_drained();
    set_lane_disable(1'b0);

    // Independent multiplies, then loads, hold their entries to completion. Each stream is
    // measured at the stated latency and one cycle more, and must still be queued at the end.
    for (int kind = 0; kind < 2; kind++)
      for (int mode = 0; mode < 2; mode++) begin
        real rate;
        string name;
        string latency_label;
        name = kind == 0 ? "multiply" : "load";
        latency_label = mode == 0 ? "L" : "L+1";
        latency_mode = mode;
        for (int g = 0; g < 330; g++)
          if (kind == 0)
            push_group(mul(fresh(), base_reg(), base_reg()), mul(fresh(), base_reg(), base_reg()),
                       mul(fresh(), base_reg(), base_reg()));
          else
            push_group(load(fresh(), base_reg()), load(fresh(), base_reg()),
                       load(fresh(), base_reg()));
        start_window(80);
        wait_cycles(400);
        measure = 1'b0;
        if (script.size() == 0)
          fail($sformatf("the %s stream ran out before its window closed", name));
        rate = real'(measure_issued) / real'(measure_cycles);
        $display("%s stream issue rate at %s: %0.3f, head idle in %0d of %0d cycles", name,
                 latency_label, rate, measure_head_idle, measure_cycles);
        stream_rate[kind][mode] = rate;
        wait_drained();
      end
    latency_mode = 0;

    // counters are exact before the first flush
    read_all_counters();

    // mixed traffic for activity
    random_mode = 1'b1;
    for (int i = 0; i < 4; i++) begin
      wait_cycles(500);
      register_read(ADDR_RETIRED);
      register_read(ADDR_ISSUES);
    end
    wait_drained();
    read_all_counters();

    // the stated throughput and latency are checked here as well
    if (lane_rate < 3.0 || retire_rate < 3.0 || issue_rate < 2.0 || worst > 11)
      fail($sformatf("workload below the stated rates: lane %0.3f, retire %0.3f, issue %0.3f, latency %0d",
                     lane_rate, retire_rate, issue_rate, worst));
    $display("FIGURE lane_ops_per_cycle %0.3f", lane_rate);
    $display("FIGURE retire_ops_per_cycle %0.3f", retire_rate);
    $display("FIGURE issue_ops_per_cycle %0.3f", issue_rate);
    $display("FIGURE empty_queue_latency_cycles %0d", worst);
    $display("FIGURE multiply_stream_issue_per_cycle %0.3f", stream_rate[0][0]);
    $display("FIGURE load_stream_issue_per_cycle %0.3f", stream_rate[1][0]);
  endtask

  // case lists keep the loops short for the simulator, which unrolls constant loops
  typedef struct {
    int distance;
    int stage;
    int producer;
    int consumer;
    int operand;
    int kind;
  } case_t;

  case_t cases[$];

  // producer and consumer 0 to 4 groups apart, producer in X1 or X2, every lane pair and operand
  function automatic void list_bypass_cases();
    cases.delete();
    for (int distance = 0; distance <= 4; distance++)
      for (int stage = 1; stage <= 2; stage++)
        for (int p = 0; p < 3; p++)
          for (int c = 0; c < 3; c++)
            for (int operand = 1; operand <= 2; operand++)
              if (distance != 0 || c > p)
                cases.push_back('{distance, stage, p, c, operand, 0});
  endfunction

  function automatic void push_bypass_case(input case_t bypass, input int index);
    template_t g[6][3];
    int first;
    int produced;
    int p;
    int c;
    p = bypass.producer;
    c = bypass.consumer;
    for (int i = 0; i < 6; i++)
      for (int k = 0; k < 3; k++)
        g[i][k] = filler();
    first = (bypass.stage == 2 && p == 0) ? 1 : 0;
    produced = fresh();
    if (bypass.stage == 1) begin
      g[first][p] = alu(alu_opcode(index), produced, base_reg(), base_reg());
    end else if (p > 0) begin
      int feeder;
      feeder = fresh();
      g[first][p - 1] = alu(OP_XOR, feeder, base_reg(), base_reg());
      g[first][p] = alu(alu_opcode(index), produced, feeder, base_reg());
    end else begin
      int feeder;
      int second;
      feeder = fresh();
      second = fresh();
      g[0][0] = alu(OP_XOR, feeder, base_reg(), base_reg());
      g[0][1] = alu(OP_SUB, second, base_reg(), feeder);
      g[first][0] = alu(alu_opcode(index), produced, second, base_reg());
    end
    g[first + bypass.distance][c] = alu(alu_opcode(index + 1), fresh(),
                                        bypass.operand == 1 ? produced : base_reg(),
                                        bypass.operand == 2 ? produced : base_reg());
    for (int i = 0; i <= first + bypass.distance; i++)
      for (int k = 0; k < 3; k++)
        g[i][k].expect_lane = 1;
    if (bypass.distance == 0 && bypass.stage == 2)
      g[first][c].expect_lane = 2;
    for (int i = 0; i <= first + bypass.distance; i++)
      push_group(g[i][0], g[i][1], g[i][2]);
  endfunction

  function automatic void push_bypass_cases();
    list_bypass_cases();
    foreach (cases[i])
      push_bypass_case(cases[i], i);
  endfunction

  task automatic test_bypass();
    push_bypass_cases();
    wait_drained();
    read_all_counters();
    // The same table is read back from a full front queue. Tags limit the operations in
    // flight to 96, so single branches take the first rows.
    slow_cycles = 100;
    min_credits = 32;
    push_blockade(11);
    push_branches(14);
    push_bypass_cases();
    wait_drained();
    read_all_counters();
    if (min_credits > 0)
      fail("the front queue never filled behind the blockade");
  endtask

  // LOAD and MUL producers with uses 0 to 4 groups later, lane and queue consumers
  function automatic void push_queue_case(input case_t producer_case, input int index);
    template_t g[5][3];
    int produced;
    int operand;
    int p;
    int c;
    p = producer_case.producer;
    c = producer_case.consumer;
    for (int i = 0; i < 5; i++)
      for (int k = 0; k < 3; k++)
        g[i][k] = filler();
    produced = fresh();
    g[0][p] = producer_case.kind == 0 ? load(produced, base_reg()) :
                                        mul(produced, base_reg(), base_reg());
    operand = 1 + index % 2;
    if (index % 3 == 2)
      g[producer_case.distance][c] = mul(fresh(), operand == 1 ? produced : base_reg(),
                                         operand == 2 ? produced : base_reg());
    else
      g[producer_case.distance][c] = alu(alu_opcode(index), fresh(),
                                         operand == 1 ? produced : base_reg(),
                                         operand == 2 ? produced : base_reg());
    for (int i = 0; i <= producer_case.distance; i++)
      push_group(g[i][0], g[i][1], g[i][2]);
  endfunction

  function automatic void push_queue_producer_cases();
    cases.delete();
    for (int kind = 0; kind < 2; kind++)
      for (int distance = 0; distance <= 4; distance++)
        for (int p = 0; p < 3; p++)
          for (int c = 0; c < 3; c++)
            if (distance != 0 || c > p)
              cases.push_back('{distance, 0, p, c, 0, kind});
    foreach (cases[i])
      push_queue_case(cases[i], i);
  endfunction

  function automatic void check_chain(input int mark, input string label);
    int previous;
    int gaps;
    int count;
    previous = -1;
    gaps = 0;
    count = 0;
    foreach (chain_issue_cycle[i])
      if (chain_issue_mark[i] == mark) begin
        if (previous >= 0 && chain_issue_cycle[i] != previous + 1)
          gaps++;
        previous = chain_issue_cycle[i];
        count++;
      end
    $display("%s: %0d dependent issues, %0d not back to back", label, count, gaps);
    if (count < 20 || gaps != 0)
      fail($sformatf("%s: %0d of %0d dependent queue issues not back to back", label, gaps,
                     count));
  endfunction

  task automatic test_queue();
    int chain;
    int chain_b;
    for (int mode = 0; mode < 3; mode++) begin
      latency_mode = mode;
      push_queue_producer_cases();
      wait_drained();
    end
    latency_mode = 0;
    read_all_counters();

    // one chain of single-cycle operations through the queue
    set_lane_disable(1'b1);
    chain = fresh();
    chain_issue_cycle.delete();
    chain_issue_mark.delete();
    for (int g = 0; g < 20; g++) begin
      template_t a;
      template_t b;
      template_t c;
      a = alu(OP_ADD, chain, chain, base_reg());
      b = alu(OP_XOR, chain, base_reg(), chain);
      c = alu(OP_SUB, chain, chain, base_reg());
      a.mark = MARK_CHAIN;
      b.mark = MARK_CHAIN;
      c.mark = MARK_CHAIN;
      push_group(a, b, c);
    end
    wait_drained();
    check_chain(MARK_CHAIN, "one queue chain");

    // two chains side by side issue two per cycle
    chain = 8;
    chain_b = 9;
    chain_issue_cycle.delete();
    chain_issue_mark.delete();
    for (int g = 0; g < 40; g++) begin
      template_t a;
      template_t b;
      a = alu(OP_ADD, chain, chain, base_reg());
      b = alu(OP_SUB, chain_b, base_reg(), chain_b);
      a.mark = MARK_CHAIN_A;
      b.mark = MARK_CHAIN_B;
      push_group(a, b, .size(2));
    end
    wait_drained();
    check_chain(MARK_CHAIN_A, "first of two queue chains");
    check_chain(MARK_CHAIN_B, "second of two queue chains");
    set_lane_disable(1'b0);

    test_completion_collision();
    test_insert_meets_select();
    test_select_pairs();

    // queue chains behind a load, and multiply and load chains
    for (int mode = 0; mode < 2; mode++) begin
      latency_mode = mode;
      chain = fresh();
      push_group(load(chain, base_reg()), alu(OP_ADD, chain, chain, base_reg()),
                 alu(OP_SLL, chain, chain, base_reg()));
      for (int g = 0; g < 6; g++)
        push_group(alu(OP_ADD, chain, chain, base_reg()), mul(chain, chain, base_reg()),
                   alu(OP_XOR, chain, base_reg(), chain));
      for (int g = 0; g < 6; g++)
        push_group(load(chain, chain), mul(chain, base_reg(), chain), load(chain, chain));
      wait_drained();
    end
    latency_mode = 0;
    read_all_counters();
  endtask

  // Two multiplies issued in cycle c and two single-cycle operations issued in c+2 all fall due
  // in c+3, and wk_ has two slots.
  task automatic test_completion_collision();
    int deferred_before;
    int backlog_before;
    set_lane_disable(1'b1);
    latency_mode = 0;
    wait_drained();
    probe_seq.delete();
    deferred_before = south_deferred;
    backlog_before = south_backlog_max;
    south_backlog_max = 0;
    push_group(probe(mul(fresh(), base_reg(), base_reg())),
               probe(mul(fresh(), base_reg(), base_reg())), .size(2));
    push_group(mul(fresh(), base_reg(), base_reg()), mul(fresh(), base_reg(), base_reg()),
               .size(2));
    push_group(probe(alu(OP_ADD, fresh(), base_reg(), base_reg())),
               probe(alu(OP_XOR, fresh(), base_reg(), base_reg())), .size(2));
    wait_drained();
    set_lane_disable(1'b0);
    if (probe_seq.size() != 4 || ops[probe_seq[0]].issue_cycle != ops[probe_seq[1]].issue_cycle ||
        ops[probe_seq[2]].issue_cycle != ops[probe_seq[3]].issue_cycle ||
        ops[probe_seq[2]].issue_cycle != ops[probe_seq[0]].issue_cycle + 2)
      fail("completion collision case did not issue two multiplies in cycle c and two single-cycle operations in c+2");
    $display("completion collision: %0d completions deferred, backlog %0d",
             south_deferred - deferred_before, south_backlog_max);
    if (south_deferred == deferred_before)
      fail("completion collision case deferred no completion");
    if (backlog_before > south_backlog_max)
      south_backlog_max = backlog_before;
  endtask

  // Queue-bound operations, which nothing frees, are sent in groups of three from the first.
  // Where that would start a group above entry QUEUE_DEPTH - ACCEPT_FREE, the groups of three
  // are formed from the last, because such a group would wait at H for entries.
  function automatic void push_queue_fill(input template_t order[$]);
    int size;
    size = 3;
    if ((order.size() - 1) / 3 * 3 > QUEUE_DEPTH - ACCEPT_FREE && order.size() % 3 != 0)
      size = order.size() % 3;
    while (order.size() != 0) begin
      template_t g[3];
      if (size > order.size())
        size = order.size();
      for (int i = 0; i < size; i++)
        g[i] = order.pop_front();
      push_group(g[0], g[1], g[2], size);
      size = 3;
    end
  endfunction

  // An operation written into the queue in the cycle in which its single-cycle producer in
  // entry k is selected must be ready in the next cycle.
  //
  // The consumer's group is at H while the producer's group is in R, so k waiting entries
  // reach entry QUEUE_DEPTH - 1 - ACCEPT_FREE at most. The two entries above take
  // QUEUE_DEPTH - 2 - ACCEPT_FREE waiting entries, a ready operation alone for the higher one,
  // and a group of a ready operation, one that depends on it and the producer, which depends
  // on the second. The ready operations free their entries one cycle apart, so the consumer's
  // group is accepted as the second is selected and is written as the producer is selected.
  task automatic test_insert_meets_select();
    int late;
    int staggered;
    set_lane_disable(1'b1);
    slow_cycles = 40;
    late = 0;
    staggered = 0;
    cases.delete();
    for (int k = 0; k <= 12; k++)
      cases.push_back('{k, 0, 0, 0, 0, 0});
    foreach (cases[c]) begin
      template_t fill[$];
      int k;
      int waiting;
      int loaded;
      int produced;
      int consumer;
      k = cases[c].distance;
      waiting = k <= QUEUE_DEPTH - 1 - ACCEPT_FREE ? k : QUEUE_DEPTH - 2 - ACCEPT_FREE;
      wait_drained();
      follow_start();
      probe_seq.delete();
      loaded = fresh();
      if (waiting > 0)
        fill.push_back(load(loaded, base_reg(), 1'b1));
      for (int i = 1; i < waiting; i++)
        fill.push_back(mul(fresh(), loaded, base_reg()));
      push_queue_fill(fill);
      produced = fresh();
      if (waiting == k) begin
        push_group(probe(alu(OP_ADD, produced, base_reg(), base_reg())), .size(1));
      end else begin
        int first;
        int second;
        staggered++;
        if (k - waiting == 3)
          push_group(alu(OP_XOR, fresh(), base_reg(), base_reg()), .size(1));
        first = fresh();
        second = fresh();
        push_group(alu(OP_ADD, first, base_reg(), base_reg()),
                   alu(OP_OR, second, first, base_reg()),
                   probe(alu(OP_ADD, produced, second, base_reg())));
      end
      push_group(probe(alu(OP_SUB, fresh(), produced, base_reg())), .size(1));
      wait_drained();
      follow_check();
      follow_head = 1'b0;
      consumer = -1;
      foreach (followed[i])
        if (probe_seq.size() == 2 && followed[i].first == probe_seq[1])
          consumer = i;
      if (probe_seq.size() != 2 ||
          ops[probe_seq[1]].issue_cycle != ops[probe_seq[0]].issue_cycle + 1) begin
        late++;
        fail($sformatf("consumer written as its producer in entry %0d was selected did not issue in the next cycle",
                       k));
      end else if (ops[probe_seq[0]].issue_entry != k) begin
        fail($sformatf("insert meets select case for entry %0d: the producer issued from entry %0d",
                       k, ops[probe_seq[0]].issue_entry));
      end else if (consumer < 0 || followed[consumer].leave != ops[probe_seq[0]].issue_cycle - 2) begin
        fail($sformatf("insert meets select case for entry %0d: the consumer was written in cycle %0d, its producer selected in cycle %0d",
                       k, consumer < 0 ? -1 : followed[consumer].leave + 1,
                       ops[probe_seq[0]].issue_cycle - 1));
      end
    end
    set_lane_disable(1'b0);
    $display("insert meets select: 13 entry positions, %0d through a staggered fill, %0d late",
             staggered, late);
  endtask

  // Entries a and b wake in one cycle with no other entry ready, so both issue together and
  // entry a takes slot 0.
  task automatic test_select_pairs();
    int pairs;
    int split;
    slow_cycles = 24;
    pairs = 0;
    split = 0;
    cases.delete();
    for (int a = 2; a < 12; a++)
      for (int b = a + 1; b <= 12; b++)
        cases.push_back('{0, 0, a, b, 0, 0});
    foreach (cases[c]) begin
      template_t order[$];
      int loaded;
      int product;
      int a;
      int b;
      a = cases[c].producer;
      b = cases[c].consumer;
      wait_drained();
      probe_seq.delete();
      loaded = fresh();
      product = fresh();
      order.push_back(load(loaded, base_reg(), 1'b1));
      order.push_back(mul(product, base_reg(), base_reg()));
      for (int e = 2; e <= b; e++)
        if (e == a || e == b)
          order.push_back(probe(alu(e == a ? OP_ADD : OP_XOR, fresh(), product, base_reg())));
        else
          order.push_back(mul(fresh(), loaded, base_reg()));
      push_queue_fill(order);
      wait_drained();
      pairs++;
      if (probe_seq.size() != 2 ||
          ops[probe_seq[0]].issue_cycle != ops[probe_seq[1]].issue_cycle) begin
        split++;
        fail($sformatf("queue entries %0d and %0d woke together but issued in cycles %0d and %0d",
                       a, b, ops[probe_seq[0]].issue_cycle, ops[probe_seq[1]].issue_cycle));
      end else if (ops[probe_seq[0]].issue_entry != a || ops[probe_seq[1]].issue_entry != b) begin
        fail($sformatf("select pair case for entries %0d and %0d issued from entries %0d and %0d",
                       a, b, ops[probe_seq[0]].issue_entry, ops[probe_seq[1]].issue_entry));
      end
    end
    $display("select pairs: %0d pairs of entries, %0d not issued together", pairs, split);
  endtask

  // Branches and stores retire with rt_dst_valid low in every slot and leave the north's
  // committed map and free list as they were.
  task automatic test_no_destination();
    int committed[32];
    int free_before[$];
    int slots_before[3];
    wait_drained();
    committed = commit_map;
    free_before = free_list;
    slots_before = no_dst_retired;
    cases.delete();
    for (int g = 0; g < 24; g++)
      cases.push_back('{g % 4, 0, 0, 0, 0, 0});
    foreach (cases[g])
      case (cases[g].distance)
        0: push_group(store(base_reg(), base_reg()), branch(OP_BEQ, base_reg(), base_reg(), 1'b0),
                      store(base_reg(), base_reg()));
        1: push_group(branch(OP_BNE, base_reg(), base_reg(), 1'b0), store(base_reg(), base_reg()),
                      branch(OP_BLT, base_reg(), base_reg(), 1'b0));
        2: push_group(store(base_reg(), base_reg()), store(base_reg(), base_reg()),
                      store(base_reg(), base_reg()));
        default: push_branches(1, 3);
      endcase
    wait_drained();
    if (commit_map != committed)
      fail("retiring branches and stores changed the committed map");
    if (free_list != free_before)
      fail("retiring branches and stores changed the free list");
    for (int k = 0; k < 3; k++)
      if (no_dst_retired[k] == slots_before[k])
        fail($sformatf("no operation without a destination retired in rt_ slot %0d", k));
    $display("operations without a destination retired per slot: %0d %0d %0d",
             no_dst_retired[0] - slots_before[0], no_dst_retired[1] - slots_before[1],
             no_dst_retired[2] - slots_before[2]);
  endtask

  task automatic test_capacity();
    int latency;
    // issue queue and front queue full
    slow_cycles = 120;
    min_credits = 32;
    push_blockade(11);
    push_branches(40);
    push_independent(10);
    wait_drained();
    if (min_credits > 0)
      fail("the front queue did not fill");

    // reorder buffer full behind a slow load
    slow_cycles = 220;
    max_outstanding = 0;
    push_group(load(fresh(), base_reg(), 1'b1), .size(1));
    for (int g = 0; g < 42; g++)
      push_group(filler(), branch(OP_BLT, base_reg(), base_reg(), 1'b0),
                 branch(OP_BGE, base_reg(), base_reg(), 1'b0));
    push_branches(1);
    push_independent(20);
    while (max_outstanding < ROB_ENTRIES || model.pending() < ROB_ENTRIES) begin
      @(negedge clk);
      if (cycle > max_cycles - 100)
        break;
    end
    while (model.pending() == ROB_ENTRIES)
      @(negedge clk);
    start_window(2);
    wait_cycles(36);
    measure = 1'b0;
    $display("full reorder buffer drains %0d operations in %0d cycles", measure_retired,
             measure_cycles);
    if (measure_retired < 3 * measure_cycles)
      fail($sformatf("a full reorder buffer retired %0d operations in %0d cycles",
                     measure_retired, measure_cycles));
    wait_drained();
    if (max_outstanding != ROB_ENTRIES)
      fail($sformatf("the reorder buffer reached %0d operations, not %0d", max_outstanding,
                     ROB_ENTRIES));

    // one-cycle head stalls while the north streams, through the queue
    set_lane_disable(1'b1);
    push_independent(200, 2);
    start_window(60);
    wait_cycles(200);
    measure = 1'b0;
    $display("queue-limited stream: %0d issues in %0d cycles, head idle %0d", measure_issued,
             measure_cycles, measure_head_idle);
    if (measure_issued < 2 * measure_cycles)
      fail($sformatf("queue-limited stream issued %0d in %0d cycles", measure_issued,
                     measure_cycles));
    wait_drained();

    // entries that wait a few cycles for a multiply, among ready ones
    for (int g = 0; g < 120; g++) begin
      int product;
      product = 8 + g % 4;
      push_group(mul(product, base_reg(), base_reg()), filler(), filler());
      push_group(mul(fresh(), product, base_reg()), filler(), filler());
    end
    start_window(40);
    wait_cycles(100);
    measure = 1'b0;
    $display("mixed readiness: %0d issues in %0d cycles", measure_issued, measure_cycles);
    if (measure_issued < 2 * measure_cycles)
      fail($sformatf("a queue with waiting and ready entries issued %0d in %0d cycles",
                     measure_issued, measure_cycles));
    wait_drained();

    // ready branches stream past entries that wait for a slow load
    slow_cycles = 200;
    begin
      int loaded;
      loaded = fresh();
      push_group(load(loaded, base_reg(), 1'b1), mul(fresh(), loaded, base_reg()),
                 mul(fresh(), base_reg(), loaded));
      push_group(mul(fresh(), loaded, loaded), mul(fresh(), loaded, base_reg()),
                 mul(fresh(), base_reg(), loaded));
    end
    push_branches(38, 3);
    start_window(24);
    wait_cycles(30);
    measure = 1'b0;
    $display("stream past waiting entries: %0d issues in %0d cycles", measure_issued,
             measure_cycles);
    if (measure_issued < 2 * measure_cycles)
      fail($sformatf("ready operations issued %0d in %0d cycles past waiting entries",
                     measure_issued, measure_cycles));
    wait_drained();
    set_lane_disable(1'b0);

    test_no_destination();

    // empty again
    measure_latency(latency);
    $display("latency into an empty front queue after the stalls: %0d", latency);
    read_all_counters();
  endtask

  typedef struct {
    int kind;
    int position;
    int tail;
    int mode;
  } flush_case_t;

  flush_case_t flush_cases[$];

  // a flushing operation followed by a stream that fills every stage
  task automatic push_flush_case(input int kind, input int position, input int tail);
    template_t g[3];
    int loaded;
    for (int k = 0; k < 3; k++)
      g[k] = filler();
    case (kind)
      0: g[position] = branch(OP_BNE, base_reg(), base_reg(), 1'b1);
      1: begin
        loaded = fresh();
        push_group(load(loaded, base_reg()), .size(1));
        g[position] = branch(OP_BLTU, loaded, base_reg(), 1'b1);
      end
      2: g[position] = load(fresh(), base_reg(), 1'b0, 1'b1);
      default: g[position] = load(fresh(), base_reg(), 1'b1, 1'b1);
    endcase
    push_group(g[0], g[1], g[2]);
    for (int i = 0; i < tail; i++) begin
      int r;
      r = fresh();
      push_group(load(r, base_reg()), mul(fresh(), r, base_reg()), alu(OP_ADD, fresh(), r, base_reg()));
    end
  endtask

  task automatic test_flush();
    slow_cycles = 30;
    flush_cases.delete();
    for (int mode = 0; mode < 3; mode++)
      for (int kind = 0; kind < 4; kind++)
        for (int tail = 0; tail < 9; tail++)
          flush_cases.push_back('{kind, (tail + kind) % 3, tail, mode});
    foreach (flush_cases[i]) begin
      latency_mode = flush_cases[i].mode;
      push_flush_case(flush_cases[i].kind, flush_cases[i].position, flush_cases[i].tail);
      push_independent(2);
      if (flush_cases[i].tail % 3 == 0)
        wait_drained();
    end
    wait_drained();
    latency_mode = 0;

    // flush behind a full issue queue and front queue
    slow_cycles = 100;
    push_blockade(11);
    push_group(branch(OP_BEQ, base_reg(), base_reg(), 1'b1), filler(), filler());
    push_independent(40);
    wait_drained();

    // flush right after a flush
    for (int i = 0; i < 6; i++) begin
      push_group(filler(), branch(OP_BGE, base_reg(), base_reg(), 1'b1), filler());
      push_group(branch(OP_BLT, base_reg(), base_reg(), 1'b1), filler(), .size(2));
    end
    push_independent(4);
    wait_drained();

    test_south_branch();
    test_flush_cause();

    // random flushes
    mix_mispredict = 40;
    mix_fault = 15;
    random_mode = 1'b1;
    wait_cycles(1500);
    wait_drained();
    read_all_counters();
    $display("completions in the flush cycle %0d, in the cycle after %0d, tags reused at once %0d",
             reports_in_flush_cycle, reports_after_flush_cycle, reused_tags);
    if (reports_in_flush_cycle == 0 || reports_after_flush_cycle == 0 || reused_tags == 0)
      fail("flush cases did not reach completions in cycles F and F+1 with tags reused");
  endtask

  // a slow load still outstanding in the south when the core reset comes
  task automatic start_outstanding_load();
    int waited;
    slow_cycles = 400;
    for (int attempt = 0; attempt < 6; attempt++) begin
      template_t t;
      t = load(fresh(), base_reg(), 1'b1);
      t.mark = MARK_OUTSTANDING;
      marked_seq = -1;
      push_group(t, .size(1));
      waited = 0;
      while ((marked_seq < 0 || (ops[marked_seq].issue_count == 0 &&
                                 !ops[marked_seq].squashed)) && waited < 400) begin
        @(negedge clk);
        waited++;
      end
      if (marked_seq >= 0 && ops[marked_seq].issue_count != 0)
        break;
    end
    if (marked_seq < 0 || ops[marked_seq].issue_count == 0)
      fail("no slow load was outstanding in the south at the core reset");
    wait_cycles(random_range(2, 12));
  endtask

  task automatic test_core_reset();
    int offsets[4];
    offsets = '{-1, 1, 2, 99};
    for (int i = 0; i < 4; i++) begin
      random_mode = 1'b1;
      register_write(ADDR_CONTROL, 32'd1);
      wait_registers();
      start_outstanding_load();
      core_reset_assert();
      if (offsets[i] != 99) begin
        north_rst = 1'b1;
        random_mode = 1'b0;
        script.delete();
      end
      // a request made during the reset waits for its end
      if (i % 2 == 0)
        register_read(ADDR_CONTROL, CHECK_EXACT, 32'd0);
      wait_cycles(60);
      core_reset_release();
      // and one made in the first register-port cycle after it
      if (i % 2 == 1)
        register_read(ADDR_CONTROL, CHECK_EXACT, 32'd0);
      register_read(ADDR_RETIRED);
      register_read(ADDR_CYCLES);
      if (offsets[i] != 99)
        release_north(offsets[i]);
      slow_cycles = 60;
      random_mode = 1'b1;
      wait_registers();
      wait_cycles(200);
      wait_drained();
      register_read(ADDR_RETIRED);
      register_read(ADDR_FLUSHES);
      register_read(ADDR_ISSUES);
      wait_registers();
    end
    test_shift_then_reset();
  endtask

  // mode shift in mid-traffic with the assertions on: both clocks at 100 MHz, scan_en high and
  // scan_in moving while the head waits behind a full queue and the idle rename slots change,
  // then both resets with their clocks running and traffic again
  task automatic test_shift_then_reset();
    real functional_period;
    for (int round = 0; round < 2; round++) begin
      random_mode = 1'b1;
      wait_cycles(random_range(200, 400));
      wait_drained();
      // the last group waits at H with nothing behind it, so the head register's next load
      // would come from the N register
      slow_cycles = 400;
      push_blockade((QUEUE_DEPTH - 1 - ACCEPT_FREE) / 3 + 2);
      wait_cycles(40);
      north_rst = 1'b1;
      script.delete();
      shifting = 1'b1;
      functional_period = period_ns;
      @(negedge clk);
      period_ns = 10.0;
      scan_en = 1'b1;
      repeat (300) begin
        @(negedge clk);
        scan_in = 8'($urandom);
      end
      core_reset_assert();
      cfg_rst_n = 1'b0;
      wait_cycles(4);
      scan_en = 1'b0;
      scan_in = '0;
      period_ns = functional_period;
      wait_cycles(60);
      shifting = 1'b0;
      cfg_rst_n = 1'b1;
      core_reset_release();
      register_read(ADDR_CONTROL, CHECK_EXACT, 32'd0);
      release_north(0);
      slow_cycles = 60;
      random_mode = 1'b1;
      wait_cycles(300);
      wait_drained();
      read_all_counters();
    end
  endtask

  // A branch that waits for a queue-bound producer is executed by the south, which reports a
  // misprediction as a fault on wk_.
  task automatic test_south_branch();
    logic [5:0] opcodes[4];
    int cases;
    opcodes = '{OP_BLTU, OP_BNE, OP_BGE, OP_BEQ};
    cases = 0;
    flush_cases.delete();
    for (int mode = 0; mode < 2; mode++)
      for (int kind = 0; kind < 2; kind++)
        for (int position = 0; position < 3; position++)
          for (int mispredict = 0; mispredict < 2; mispredict++)
            flush_cases.push_back('{kind, position, mispredict, mode});
    foreach (flush_cases[i]) begin
      template_t g[3];
      int produced;
      int flushes_before;
      int seq;
      int kind;
      int position;
      int mispredict;
      kind = flush_cases[i].kind;
      position = flush_cases[i].position;
      mispredict = flush_cases[i].tail;
      latency_mode = flush_cases[i].mode;
      wait_drained();
      probe_seq.delete();
      flushes_before = flush_log_rob.size();
      produced = fresh();
      push_group(kind == 0 ? load(produced, base_reg()) :
                             mul(produced, base_reg(), base_reg()), .size(1));
      for (int k = 0; k < 3; k++)
        g[k] = filler();
      g[position] = probe(branch(opcodes[(position + kind) % 4], produced, base_reg(),
                                 mispredict[0]));
      push_group(g[0], g[1], g[2]);
      push_independent(3);
      wait_drained();
      if (probe_seq.size() != 1) begin
        fail("south branch case lost its branch");
        continue;
      end
      seq = probe_seq[0];
      if (ops[seq].issue_count != 1 || !ops[seq].retired)
        fail($sformatf("branch rob_id %0d: issued %0d times on iss_, retired %0d",
                       ops[seq].p.slot[6:0], ops[seq].issue_count, ops[seq].retired));
      if (mispredict != 0) begin
        if (flush_log_rob.size() != flushes_before + 1 ||
            flush_log_rob[flushes_before] != ops[seq].p.slot[6:0] + 7'd1 ||
            flush_log_cause[flushes_before] != CAUSE_MISPREDICT)
          fail($sformatf("mispredicted south branch rob_id %0d took no misprediction flush at rob_id %0d",
                         ops[seq].p.slot[6:0], ops[seq].p.slot[6:0] + 7'd1));
        else if (seq + 1 < ops.size() && !ops[seq + 1].squashed)
          fail($sformatf("operation after the mispredicted south branch rob_id %0d survived",
                         ops[seq].p.slot[6:0]));
      end else if (flush_log_rob.size() != flushes_before) begin
        fail($sformatf("correctly predicted south branch rob_id %0d took a flush",
                       ops[seq].p.slot[6:0]));
      end
      cases++;
    end
    latency_mode = 0;
    $display("south branches: %0d cases, issued on iss_ and retired", cases);
  endtask

  // The same restart rob_id from a mispredicted branch and from a faulting operation behind a
  // correct branch, told apart by the cause.
  task automatic test_flush_cause();
    int flushes_before;
    template_t faulting;

    pad_to_rob(7'd10);
    flushes_before = flush_log_rob.size();
    push_group(branch(OP_BEQ, base_reg(), base_reg(), 1'b1), filler(), filler());
    wait_drained();
    if (flush_log_rob.size() != flushes_before + 1 || flush_log_rob[flushes_before] != 7'd11 ||
        flush_log_cause[flushes_before] != CAUSE_MISPREDICT)
      fail("mispredicted branch at rob_id 10 did not flush at rob_id 11 as a misprediction");

    pad_to_rob(7'd10);
    probe_seq.delete();
    flushes_before = flush_log_rob.size();
    faulting = probe(load(fresh(), base_reg(), 1'b0, 1'b1));
    push_group(branch(OP_BNE, base_reg(), base_reg(), 1'b0), faulting, filler());
    wait_drained();
    if (flush_log_rob.size() != flushes_before + 1 || flush_log_rob[flushes_before] != 7'd11 ||
        flush_log_cause[flushes_before] != CAUSE_FAULT)
      fail("faulting load at rob_id 11 did not flush at rob_id 11 as a fault");
    if (probe_seq.size() != 2 || !ops[probe_seq[0]].squashed || !ops[probe_seq[1]].retired ||
        ops[probe_seq[1]].p.slot[6:0] != 7'd11)
      fail("the north did not send the faulting load again at rob_id 11");
    $display("flush causes at rob_id 11: misprediction and fault");
  endtask

  task automatic test_register_sweep();
    for (int step = 0; step < 24; step++) begin
      int started;
      realtime offset;
      register_write(ADDR_RETIRED, 32'ha5c3_5a3c);
      wait_registers();
      started = register_started;
      register_read(ADDR_RETIRED, CHECK_EITHER, 32'ha5c3_5a3c, 32'd0);
      while (register_started == started)
        @(posedge clk);
      offset = 4.3 * step;
      #(offset);
      core_reset_assert();
      wait_cycles(45);
      core_reset_release();
      wait_registers();
      while (rt_flush !== 1'b0)
        @(negedge clk);
      wait_cycles(4);
    end
    push_independent(10);
    wait_drained();
    read_all_counters();
  endtask

  task automatic test_cfg_reset();
    random_mode = 1'b1;
    for (int step = 0; step < 10; step++) begin
      int started;
      bit value;
      wait_cycles(60);
      started = register_started;
      register_read(ADDR_RETIRED);
      while (register_started == started)
        @(posedge clk);
      #(7.7 * step);
      cfg_rst_n = 1'b0;
      #(22.0 + 3.0 * step);
      // the first access starts in the first register-port cycle after the reset
      value = step % 2;
      register_write(ADDR_CONTROL, {31'd0, value});
      register_read(ADDR_CONTROL, CHECK_EXACT, {31'd0, value});
      register_read(ADDR_RETIRED);
      register_read(ADDR_FLUSHES);
      cfg_rst_n = 1'b1;
      wait_registers();
    end
    set_lane_disable(1'b0);
    wait_drained();
    read_all_counters();
    if (register_aborted == 0)
      fail("no register access met a register-port reset");
  endtask

  task automatic test_random();
    for (int phase = 0; phase < 4; phase++) begin
      random_mode = 1'b1;
      wait_cycles(300);
      register_read(ADDR_RETIRED);
      register_read(ADDR_CYCLES);
      set_lane_disable(phase % 2 == 0);
      wait_cycles(300);
      register_read(ADDR_ISSUES);
      register_read(ADDR_FLUSHES);
      register_write(8'h1c, 32'hffff_ffff);
      register_read(8'h1c);
      if (phase == 1) begin
        register_write(ADDR_ISSUES, 32'h7fbf_fe00);
        register_write(ADDR_FLUSHES, 32'hfffb_ffff);
        register_write(ADDR_CYCLES, 32'hbfff_fc00);
      end
      if (phase == 2) begin
        register_write(ADDR_RETIRED, 32'hffff_fff0);
        wait_registers();
      end
    end
    set_lane_disable(1'b0);
    wait_drained();
    read_all_counters();

    // counters written while idle are exact again through flush-free traffic
    register_write(ADDR_LANE_OPS, 32'h7fff_fff0);
    register_write(ADDR_QUEUE_INSERTS, 32'hffff_fffc);
    wait_registers();
    push_independent(20);
    push_blockade(4);
    push_independent(10);
    wait_drained();
    read_all_counters();
  endtask

  // registers 0 to 7 in turn, so that groups sent back to back request different sources
  int source_next = 0;

  function automatic int source_reg();
    source_next = (source_next + 1) % 8;
    return source_next;
  endfunction

  // Entries taken by a slow load and multiplies that wait for it, in groups sent three cycles
  // apart so that each meets an empty R stage. The last group holds three, which lets revision B
  // reach 14 taken entries.
  function automatic int push_taken(input int count, input int first_gap);
    template_t fill[$];
    int loaded;
    int size;
    int gap;
    loaded = fresh();
    fill.push_back(load(loaded, source_reg(), 1'b1));
    while (fill.size() < count)
      fill.push_back(mul(fresh(), loaded, source_reg()));
    size = count % 3 == 0 ? 3 : count % 3;
    gap = first_gap;
    while (fill.size() != 0) begin
      template_t g[3];
      for (int k = 0; k < size; k++)
        g[k] = fill.pop_front();
      push_group(g[0], g[1], g[2], size, gap);
      size = 3;
      gap = 2;
    end
    return loaded;
  endfunction

  function automatic void push_head_probe(input int gap);
    template_t g[3];
    logic [5:0] opcodes[3];
    opcodes = '{OP_ADD, OP_XOR, OP_SUB};
    for (int k = 0; k < 3; k++) begin
      g[k] = probe(alu(opcodes[k], fresh(), source_reg(), source_reg()));
      g[k].expect_lane = 1;
    end
    push_group(g[0], g[1], g[2], 3, gap);
  endfunction

  function automatic int followed_probe();
    foreach (followed[i])
      if (probe_seq.size() != 0 && followed[i].first == probe_seq[0])
        return i;
    return -1;
  endfunction

  // cycles that the probe group spent at H, from its lane results on res_
  function automatic int probe_waited(input int index);
    if (index < 0 || ops[probe_seq[0]].write_count == 0)
      return -1;
    return ops[probe_seq[0]].write_cycle - 4 - followed[index].arrive;
  endfunction

  localparam int AFTER_DRAIN = 0;
  localparam int AFTER_FLUSH = 1;
  localparam int AFTER_RESET = 2;

  // the partition drained, right after a flush, or right after a core reset, with the north
  // sending from the first cycle in which the partition takes rn_
  task automatic accept_prelude(input int origin);
    int flushes_before;
    wait_drained();
    follow_start();
    probe_seq.delete();
    if (origin == AFTER_DRAIN) begin
      push_independent(3, 1);
      return;
    end
    // queue entries taken behind a branch, which the flush or the core reset must free
    begin
      int loaded;
      loaded = fresh();
      push_group(branch(OP_BNE, source_reg(), source_reg(), origin == AFTER_FLUSH),
                 filler(), filler());
      push_group(load(loaded, source_reg(), 1'b1), mul(fresh(), loaded, source_reg()),
                 mul(fresh(), loaded, source_reg()));
      push_group(mul(fresh(), loaded, source_reg()), mul(fresh(), source_reg(), loaded),
                 mul(fresh(), loaded, source_reg()));
    end
    if (origin == AFTER_FLUSH) begin
      flushes_before = flush_log_rob.size();
      while (flush_log_rob.size() == flushes_before)
        @(negedge clk);
      return;
    end
    wait_cycles(12);
    core_reset_assert();
    north_rst = 1'b1;
    script.delete();
    wait_cycles(60);
    core_reset_release();
  endtask

  task automatic accept_release(input int origin);
    if (origin == AFTER_RESET)
      release_north(0);
  endtask

  // The probe group meets the given number of free entries after those claimed by the group in
  // R, with its queue-bound operations older, so it never holds the reorder head.
  task automatic accept_case(input int origin, input int free, input bit claimed,
                             output int waited);
    int loaded;
    int index;
    accept_prelude(origin);
    loaded = push_taken(QUEUE_DEPTH - free - (claimed ? 3 : 0), origin == AFTER_DRAIN ? 2 : 0);
    if (claimed)
      push_group(mul(fresh(), loaded, source_reg()), mul(fresh(), source_reg(), loaded),
                 mul(fresh(), loaded, source_reg()), 3, 2);
    push_head_probe(claimed ? 0 : 2);
    accept_release(origin);

    // the register port is reset once the probe group is at H, and used in its first cycle after
    if (origin == AFTER_DRAIN && free == 3 && !claimed) begin
      while (followed_probe() < 0 || followed[followed_probe()].arrive < 0)
        @(negedge clk);
      cfg_rst_n = 1'b0;
      #(25.0);
      register_read(ADDR_CONTROL, CHECK_EXACT, 32'd0);
      cfg_rst_n = 1'b1;
      wait_registers();
    end

    wait_drained();
    follow_check();
    index = followed_probe();
    waited = probe_waited(index);
    if (waited < 0) begin
      fail("head accept case lost its probe group");
      return;
    end
    if (followed[index].free_on_arrival - followed[index].claimed_on_arrival != free ||
        followed[index].claimed_on_arrival != (claimed ? 3 : 0) ||
        followed[index].oldest_on_arrival)
      fail($sformatf("head accept case for %0d free entries met %0d free, %0d claimed, reorder head %0d",
                     free, followed[index].free_on_arrival, followed[index].claimed_on_arrival,
                     followed[index].oldest_on_arrival));
    if ((waited == 0) != (free >= ACCEPT_FREE))
      fail($sformatf("the head group with %0d free entries after %0d claimed waited %0d cycles",
                     free, claimed ? 3 : 0, waited));
  endtask

  // the probe group holds the reorder head when it reaches H, or reaches H just before
  task automatic oldest_case(input int origin, input int gap, output bit oldest);
    int index;
    accept_prelude(origin);
    if (origin == AFTER_DRAIN)
      push_group(mul(fresh(), source_reg(), source_reg()), .size(1), .gap(2));
    push_head_probe(origin == AFTER_DRAIN ? gap : 0);
    accept_release(origin);
    wait_drained();
    follow_check();
    index = followed_probe();
    oldest = 1'b0;
    if (probe_waited(index) < 0) begin
      fail("head accept case lost its probe group");
      return;
    end
    oldest = followed[index].oldest_on_arrival;
    if (probe_waited(index) != 0)
      fail($sformatf("head group %s reorder head waited %0d cycles with %0d free entries",
                     oldest ? "holding the" : "behind the", probe_waited(index),
                     followed[index].free_on_arrival));
    if (origin != AFTER_DRAIN && !oldest)
      fail("the first group after a flush or core reset did not hold the reorder head");
  endtask

  task automatic test_head_accept();
    string names[3];
    int with_oldest;
    int without_oldest;
    names = '{"mid-traffic", "after a flush", "after a core reset"};
    slow_cycles = 30;
    with_oldest = 0;
    without_oldest = 0;

    // three to five free entries, and two, with and without a group in R claiming three
    cases.delete();
    for (int origin = 0; origin < 3; origin++)
      for (int free = 2; free <= 5; free++)
        for (int claimed = 0; claimed < 2; claimed++)
          cases.push_back('{free, 0, origin, claimed, 0, 0});
    foreach (cases[i]) begin
      int waited;
      accept_case(cases[i].producer, cases[i].distance, cases[i].consumer[0], waited);
      $display("head accept %s: %0d free after %0d claimed, waited %0d cycles",
               names[cases[i].producer], cases[i].distance, cases[i].consumer * 3, waited);
    end

    // the probe group reaches H as the multiply ahead of it retires, before and after
    for (int gap = 0; gap <= 12; gap++) begin
      bit oldest;
      oldest_case(AFTER_DRAIN, gap, oldest);
      if (oldest)
        with_oldest++;
      else
        without_oldest++;
    end
    if (with_oldest == 0 || without_oldest == 0)
      fail($sformatf("the reorder head sweep met the head group holding it %0d times and not %0d times",
                     with_oldest, without_oldest));
    for (int origin = 1; origin < 3; origin++) begin
      bit oldest;
      oldest_case(origin, 0, oldest);
    end
    wait_drained();
    follow_head = 1'b0;
    $display("head accept: threshold %0d, %0d decisions followed, the group behind a multiply held the reorder head on %0d of %0d arrivals",
             ACCEPT_FREE, accept_decisions, with_oldest, with_oldest + without_oldest);
    read_all_counters();
  endtask

  initial begin
    int latency;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("latency=%d", latency_mode));
    void'($urandom(seed));
    if ($value$plusargs("trace=%d", trace_from))
      trace_to = trace_from + 40;
    void'($value$plusargs("trace_to=%d", trace_to));
    case (test_name)
      "workload": max_cycles = 16000;
      "bypass": max_cycles = 8000;
      "queue": max_cycles = 12000;
      "capacity": max_cycles = 8000;
      "flush": max_cycles = 12000;
      "core_reset": max_cycles = 12000;
      "register_sweep": max_cycles = 12000;
      "cfg_reset": max_cycles = 12000;
      default: max_cycles = 12000;
    endcase
    power_on();
    case (test_name)
      "workload": test_workload();
      "bypass": test_bypass();
      "queue": test_queue();
      "capacity": test_capacity();
      "flush": test_flush();
      "core_reset": test_core_reset();
      "register_sweep": test_register_sweep();
      "cfg_reset": test_cfg_reset();
      "random": test_random();
      "head_accept": test_head_accept();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_drained();
    finish_test();
  end

endmodule
