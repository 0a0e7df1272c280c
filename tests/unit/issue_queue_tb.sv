module issue_queue_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import int_issue_pkg::*;

  parameter int QUEUE_DEPTH = 24;

  logic          clk;
  logic          core_reset;
  logic          flush;
  logic          flush_now;
  logic          scan_en;
  logic [2:0]    insert_valid;
  logic [275:0]  insert_slot;
  logic [2:0]    insert_hold;
  logic [1:0]    wake_valid;
  logic [9:0]    wake_entry;
  logic [5:0]    free_count;
  logic [1:0]    iss_valid;
  logic [183:0]  iss_op;
  logic [9:0]    iss_entry;
  logic [1:0]    inserted_count;
  logic [1:0]    issued_count;
  logic          queue_empty;

  issue_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) dut (
    .clk            (clk),
    .core_reset     (core_reset),
    .flush          (flush),
    .flush_now      (flush_now),
    .scan_en        (scan_en),
    .insert_valid   (insert_valid),
    .insert_slot    (insert_slot),
    .insert_hold    (insert_hold),
    .wake_valid     (wake_valid),
    .wake_entry     (wake_entry),
    .free_count     (free_count),
    .iss_valid      (iss_valid),
    .iss_op         (iss_op),
    .iss_entry      (iss_entry),
    .inserted_count (inserted_count),
    .issued_count   (issued_count),
    .queue_empty    (queue_empty)
  );

  initial begin
    clk = 1'b0;
    forever
      #5 clk = ~clk;
  end

  int cycle;
  int errors = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20)
      $fatal(1, "too many errors");
  endtask

  // reference model, one record per queue entry
  // Readiness is judged from the cycle in which each producer released its dependents, not from
  // a dependency matrix. A release cycle of -1 means not yet, -2 means no producer.
  bit          model_valid [QUEUE_DEPTH];
  bit          model_issued [QUEUE_DEPTH];
  bit          model_single [QUEUE_DEPTH];
  int          model_seq [QUEUE_DEPTH];
  int          model_selectable [QUEUE_DEPTH];
  int          model_producer [QUEUE_DEPTH][2];
  logic [91:0] model_op [QUEUE_DEPTH];
  int          model_release [QUEUE_DEPTH][2];
  int          released_seq [4];
  int          released_count;
  int          next_seq = 0;

  int          pending_entry [$];
  int          pending_ready [$];

  bit          expect_valid [2];
  logic [91:0] expect_op [2];
  int          expect_entry [2];
  int          expect_free = QUEUE_DEPTH;

  int          issue_cycle [128];
  int          issue_slot [128];
  int          issue_entry [128];

  int          total_issues = 0;
  int          total_inserts = 0;
  int          total_wakes = 0;
  int          total_flushes = 0;
  int          full_cycles = 0;
  int          dual_issue_cycles = 0;

  function automatic int latency_of(input logic [5:0] opcode);
    case (opcode)
      OP_LOAD: return 4;
      OP_STORE: return 2;
      OP_MUL: return 3;
      default: return 1;
    endcase
  endfunction

  function automatic int model_free();
    int count = 0;
    for (int e = 0; e < QUEUE_DEPTH; e++)
      if (!model_valid[e])
        count++;
    return count;
  endfunction

  function automatic bit producer_released(input int e, input int src);
    return (model_release[e][src] != -1) && (model_release[e][src] < cycle);
  endfunction

  task automatic release_producer(input int seq);
    for (int e = 0; e < QUEUE_DEPTH; e++)
      for (int src = 0; src < 2; src++)
        if (model_valid[e] && model_producer[e][src] == seq && model_release[e][src] == -1)
          model_release[e][src] = cycle;
    released_seq[released_count] = seq;
    released_count++;
  endtask

  function automatic bit model_ready(input int e);
    return model_valid[e] && !model_issued[e] && (cycle >= model_selectable[e]) && producer_released(e, 0) && producer_released(e, 1);
  endfunction

  task automatic check_outputs();
    for (int s = 0; s < 2; s++) begin
      if (iss_valid[s] !== expect_valid[s])
        fail($sformatf("iss_valid[%0d] is %b, expected %b", s, iss_valid[s], expect_valid[s]));
      else if (expect_valid[s]) begin
        if (iss_op[92 * s +: 92] !== expect_op[s])
          fail($sformatf("iss_op slot %0d is %h, expected %h", s, iss_op[92 * s +: 92], expect_op[s]));
        if (iss_entry[5 * s +: 5] !== 5'(expect_entry[s]))
          fail($sformatf("iss_entry slot %0d is %0d, expected %0d", s, iss_entry[5 * s +: 5], expect_entry[s]));
      end
      if (iss_valid[s] === 1'b1) begin
        int rob;
        rob = int'(iss_op[92 * s +: 7]);
        issue_cycle[rob] = cycle;
        issue_slot[rob] = s;
        issue_entry[rob] = int'(iss_entry[5 * s +: 5]);
        total_issues++;
      end
    end
    if (iss_valid === 2'b11)
      dual_issue_cycles++;
    if (issued_count !== 2'(int'(iss_valid[0]) + int'(iss_valid[1])))
      fail($sformatf("issued_count is %0d with iss_valid %b", issued_count, iss_valid));
    if (free_count !== 6'(expect_free))
      fail($sformatf("free_count is %0d, expected %0d", free_count, expect_free));
    if (queue_empty !== (expect_free == QUEUE_DEPTH))
      fail($sformatf("queue_empty is %b with %0d entries free", queue_empty, expect_free));
    if (expect_free == 0)
      full_cycles++;
  endtask

  task automatic model_step();
    int selected [2];
    int slot_entry [3];
    int slot_seq [3];
    int slot_producer [3][2];
    int rank;
    bit clear_all;

    clear_all = core_reset || flush;
    released_count = 0;

    // two oldest ready
    for (int pick = 0; pick < 2; pick++) begin
      selected[pick] = -1;
      for (int e = 0; e < QUEUE_DEPTH; e++)
        if (model_ready(e) && !(pick == 1 && e == selected[0]))
          if (selected[pick] < 0 || model_seq[e] < model_seq[selected[pick]])
            selected[pick] = e;
    end

    for (int s = 0; s < 2; s++) begin
      expect_valid[s] = (selected[s] >= 0) && !flush_now && !clear_all;
      if (selected[s] >= 0) begin
        expect_op[s] = model_op[selected[s]];
        expect_entry[s] = selected[s];
      end
    end

    // entries and producers of the inserted slots
    rank = 0;
    for (int k = 0; k < 3; k++) begin
      slot_entry[k] = -1;
      if (insert_valid[k]) begin
        int seen;
        seen = 0;
        for (int e = 0; e < QUEUE_DEPTH && slot_entry[k] < 0; e++)
          if (!model_valid[e]) begin
            if (seen == rank)
              slot_entry[k] = e;
            seen++;
          end
        if (slot_entry[k] < 0)
          fail($sformatf("insert slot %0d finds no free entry", k));
        slot_seq[k] = next_seq + rank;
        rank++;
      end
    end

    for (int k = 0; k < 3; k++) begin
      logic [91:0] op;
      op = insert_slot[92 * k +: 92];
      for (int src = 0; src < 2; src++) begin
        bit src_valid;
        logic [6:0] src_tag;
        int match_count;
        src_valid = (src == 0) ? op[SRC1_VALID_BIT] : op[SRC2_VALID_BIT];
        src_tag = (src == 0) ? op[SRC1_TAG_LSB +: 7] : op[SRC2_TAG_LSB +: 7];
        slot_producer[k][src] = -1;
        match_count = 0;
        if (insert_valid[k] && src_valid) begin
          for (int e = 0; e < QUEUE_DEPTH; e++)
            if (model_valid[e] && model_op[e][DST_VALID_BIT] && model_op[e][DST_TAG_LSB +: 7] == src_tag) begin
              slot_producer[k][src] = model_seq[e];
              match_count++;
            end
          for (int m = 0; m < k; m++) begin
            logic [91:0] older;
            older = insert_slot[92 * m +: 92];
            if (insert_valid[m] && older[DST_VALID_BIT] && older[DST_TAG_LSB +: 7] == src_tag) begin
              slot_producer[k][src] = slot_seq[m];
              match_count++;
            end
          end
        end
        if (match_count > 1)
          fail($sformatf("testbench drove tag %0d with %0d producers in flight", src_tag, match_count));
      end
    end

    if (inserted_count !== (clear_all ? 2'd0 : 2'(rank)))
      fail($sformatf("inserted_count is %0d with insert_valid %b", inserted_count, insert_valid));

    // selects
    for (int s = 0; s < 2; s++) begin
      int e;
      e = selected[s];
      if (e >= 0) begin
        if (model_single[e]) begin
          model_valid[e] = 1'b0;
          release_producer(model_seq[e]);
        end else begin
          model_issued[e] = 1'b1;
          if (expect_valid[s]) begin
            pending_entry.push_back(e);
            pending_ready.push_back(cycle + 2 + latency_of(model_op[e][OPCODE_LSB +: 6]));
          end
        end
      end
    end

    // wakes
    for (int w = 0; w < 2; w++) begin
      if (wake_valid[w]) begin
        int e;
        e = int'(wake_entry[5 * w +: 5]);
        if (!(e < QUEUE_DEPTH && model_valid[e] && model_issued[e] && !model_single[e]))
          fail($sformatf("testbench woke entry %0d that holds no issued long operation", e));
        else begin
          model_valid[e] = 1'b0;
          release_producer(model_seq[e]);
          total_wakes++;
        end
      end
    end

    // inserts
    for (int k = 0; k < 3; k++) begin
      if (insert_valid[k] && slot_entry[k] >= 0) begin
        int e;
        logic [91:0] op;
        e = slot_entry[k];
        op = insert_slot[92 * k +: 92];
        model_valid[e] = 1'b1;
        model_issued[e] = 1'b0;
        model_single[e] = is_lane_op(op[OPCODE_LSB +: 6]);
        model_seq[e] = slot_seq[k];
        model_selectable[e] = cycle + (insert_hold[k] ? 3 : 1);
        for (int src = 0; src < 2; src++) begin
          model_producer[e][src] = slot_producer[k][src];
          model_release[e][src] = (slot_producer[k][src] < 0) ? -2 : -1;
          for (int r = 0; r < released_count; r++)
            if (released_seq[r] == slot_producer[k][src])
              model_release[e][src] = cycle;
        end
        model_op[e] = op;
        if (!clear_all)
          total_inserts++;
      end
    end
    next_seq += rank;

    if (clear_all) begin
      for (int e = 0; e < QUEUE_DEPTH; e++)
        model_valid[e] = 1'b0;
      pending_entry.delete();
      pending_ready.delete();
      if (flush && !core_reset)
        total_flushes++;
    end

    expect_free = model_free();
  endtask

  always @(negedge clk) begin
    if (cycle > 0) begin
      check_outputs();
      model_step();
    end
  end

  // stimulus, driven just after each rising edge
  task automatic idle_inputs();
    insert_valid = '0;
    insert_slot = '0;
    insert_hold = '0;
    wake_valid = '0;
    wake_entry = '0;
    flush_now = 1'b0;
    flush = 1'b0;
  endtask

  task automatic next_cycle();
    @(posedge clk);
    #1;
    idle_inputs();
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      next_cycle();
  endtask

  function automatic logic [91:0] make_op(input int rob, input logic [5:0] opcode, input int dst, input int src1, input int src2);
    logic [91:0] op;
    op = '0;
    op[ROB_ID_LSB +: 7] = 7'(rob);
    op[OPCODE_LSB +: 6] = opcode;
    op[DST_VALID_BIT] = (dst >= 0);
    op[DST_TAG_LSB +: 7] = (dst >= 0) ? 7'(dst) : 7'(rob);
    op[SRC1_VALID_BIT] = (src1 >= 0);
    op[SRC1_TAG_LSB +: 7] = (src1 >= 0) ? 7'(src1) : 7'($urandom);
    op[SRC2_VALID_BIT] = (src2 >= 0);
    op[SRC2_TAG_LSB +: 7] = (src2 >= 0) ? 7'(src2) : 7'($urandom);
    op[EXT_LSB +: 12] = 12'($urandom);
    op[IMM_LSB +: 29] = 29'($urandom);
    return op;
  endfunction

  task automatic drive_insert(input int slot, input logic [91:0] op, input bit hold);
    insert_valid[slot] = 1'b1;
    insert_slot[92 * slot +: 92] = op;
    insert_hold[slot] = hold;
  endtask

  task automatic drive_wake(input int port, input int entry);
    wake_valid[port] = 1'b1;
    wake_entry[5 * port +: 5] = 5'(entry);
    for (int p = 0; p < pending_entry.size(); p++)
      if (pending_entry[p] == entry) begin
        pending_entry.delete(p);
        pending_ready.delete(p);
        break;
      end
  endtask

  task automatic expect_issue(input int rob, input int at_cycle, input int slot);
    if (issue_cycle[rob] < 0)
      fail($sformatf("rob %0d never issued, expected in cycle %0d", rob, at_cycle));
    else if (issue_cycle[rob] != at_cycle || issue_slot[rob] != slot)
      fail($sformatf("rob %0d issued in cycle %0d slot %0d, expected cycle %0d slot %0d", rob, issue_cycle[rob], issue_slot[rob], at_cycle, slot));
  endtask

  task automatic expect_no_issue(input int rob);
    if (issue_cycle[rob] >= 0)
      fail($sformatf("rob %0d issued in cycle %0d, expected never", rob, issue_cycle[rob]));
  endtask

  task automatic start_test(input string name);
    $display("cycle %0d: %s", cycle, name);
    flush = 1'b1;
    next_cycle();
    next_cycle();
    for (int rob = 0; rob < 128; rob++) begin
      issue_cycle[rob] = -1;
      issue_slot[rob] = -1;
      issue_entry[rob] = -1;
    end
  endtask

  // directed cases
  task automatic test_independent();
    int r;
    start_test("independent operations");
    r = cycle;
    drive_insert(0, make_op(1, OP_ADD, 10, -1, -1), 1'b0);
    drive_insert(1, make_op(2, OP_XOR, 11, -1, -1), 1'b0);
    drive_insert(2, make_op(3, OP_LOAD, 12, -1, -1), 1'b0);
    next_cycle();
    if (free_count !== 6'(QUEUE_DEPTH - 3))
      fail("free count after three inserts");
    wait_cycles(4);
    expect_issue(1, r + 2, 0);
    expect_issue(2, r + 2, 1);
    expect_issue(3, r + 3, 0);
    drive_wake(0, issue_entry[3]);
    next_cycle();
    next_cycle();
    if (queue_empty !== 1'b1)
      fail("queue not empty after the wake");
  endtask

  task automatic test_back_to_back();
    int r;
    start_test("dependent single-cycle operations back to back");
    r = cycle;
    drive_insert(0, make_op(1, OP_ADD, 20, -1, -1), 1'b0);
    drive_insert(1, make_op(2, OP_SUB, 21, 5, 20), 1'b0);
    drive_insert(2, make_op(3, OP_SLL, 22, 21, -1), 1'b0);
    next_cycle();
    drive_insert(0, make_op(4, OP_OR, 23, 22, -1), 1'b0);
    drive_insert(2, make_op(5, OP_AND, 24, 23, 21), 1'b0);
    next_cycle();
    wait_cycles(6);
    expect_issue(1, r + 2, 0);
    expect_issue(2, r + 3, 0);
    expect_issue(3, r + 4, 0);
    expect_issue(4, r + 5, 0);
    expect_issue(5, r + 6, 0);
  endtask

  // the producer is selected in the cycle its consumer is inserted, on the same column
  task automatic test_insert_meets_select();
    int r;
    start_test("insert and select-clear on one column");
    r = cycle;
    drive_insert(0, make_op(1, OP_ADD, 30, -1, -1), 1'b0);
    next_cycle();
    drive_insert(0, make_op(2, OP_ADD, 31, 30, 30), 1'b0);
    next_cycle();
    wait_cycles(4);
    expect_issue(1, r + 2, 0);
    expect_issue(2, r + 3, 0);
  endtask

  task automatic test_long_wake();
    int r;
    int w;
    start_test("long operation wakes its dependents on wake");
    r = cycle;
    drive_insert(0, make_op(1, OP_LOAD, 40, -1, -1), 1'b0);
    drive_insert(1, make_op(2, OP_ADD, 41, 40, -1), 1'b0);
    drive_insert(2, make_op(3, OP_MUL, 42, 40, 41), 1'b0);
    next_cycle();
    wait_cycles(8);
    expect_issue(1, r + 2, 0);
    expect_no_issue(2);
    if (free_count !== 6'(QUEUE_DEPTH - 3))
      fail("issued long operation must keep its entry");
    w = cycle;
    drive_wake(1, issue_entry[1]);
    next_cycle();
    if (free_count !== 6'(QUEUE_DEPTH - 2))
      fail("wake must free the entry at the end of its cycle");
    wait_cycles(4);
    expect_issue(2, w + 2, 0);
    expect_issue(3, w + 3, 0);
    drive_wake(0, issue_entry[3]);
    next_cycle();
  endtask

  // a consumer inserted in the cycle of its producer's wake gets no dependency bit
  task automatic test_insert_meets_wake();
    int r;
    int w;
    start_test("insert and wake on one column");
    r = cycle;
    drive_insert(0, make_op(1, OP_LOAD, 50, -1, -1), 1'b0);
    drive_insert(1, make_op(2, OP_MUL, 51, -1, -1), 1'b0);
    next_cycle();
    wait_cycles(7);
    expect_issue(1, r + 2, 0);
    expect_issue(2, r + 2, 1);
    drive_insert(0, make_op(3, OP_ADD, 52, 51, -1), 1'b0);
    next_cycle();
    w = cycle;
    drive_wake(0, issue_entry[1]);
    drive_wake(1, issue_entry[2]);
    drive_insert(1, make_op(4, OP_ADD, 53, 50, -1), 1'b0);
    drive_insert(2, make_op(5, OP_SUB, 54, 51, 50), 1'b0);
    next_cycle();
    wait_cycles(4);
    expect_issue(3, w + 2, 0);
    expect_issue(4, w + 2, 1);
    expect_issue(5, w + 3, 0);
  endtask

  task automatic test_hold();
    int r;
    start_test("hold");
    r = cycle;
    drive_insert(0, make_op(1, OP_ADD, 60, 3, -1), 1'b1);
    drive_insert(1, make_op(2, OP_ADD, 61, -1, -1), 1'b0);
    drive_insert(2, make_op(3, OP_STORE, -1, 4, 5), 1'b1);
    next_cycle();
    wait_cycles(6);
    expect_issue(2, r + 2, 0);
    expect_issue(1, r + 4, 0);
    expect_issue(3, r + 4, 1);
    drive_wake(0, issue_entry[3]);
    next_cycle();
  endtask

  // fill the queue behind a load, drain it, and refill freed entries out of index order
  task automatic test_full_queue();
    int r;
    int w;
    int rob;
    start_test("full queue");
    r = cycle;
    drive_insert(0, make_op(0, OP_LOAD, 70, -1, -1), 1'b0);
    next_cycle();
    rob = 1;
    while (free_count != 0) begin
      for (int k = 0; k < 3; k++)
        if (k < int'(free_count)) begin
          drive_insert(k, make_op(rob, (rob % 2 == 1) ? OP_ADD : OP_MUL, -1, 70, -1), 1'b0);
          rob++;
        end
      next_cycle();
    end
    if (rob != QUEUE_DEPTH)
      fail($sformatf("queue filled with %0d operations", rob));
    wait_cycles(5);
    if (free_count !== 6'd0 || queue_empty !== 1'b0)
      fail("queue must stay full");
    w = cycle;
    drive_wake(0, issue_entry[0]);
    next_cycle();
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 2; k++)
        if (k < int'(free_count) && rob < 120) begin
          drive_insert(k, make_op(rob, OP_ADD, -1, -1, -1), 1'b0);
          rob++;
        end
      next_cycle();
    end
    wait_cycles(QUEUE_DEPTH);
    for (int k = 1; k < QUEUE_DEPTH; k++)
      expect_issue(k, w + 1 + (k + 1) / 2, (k + 1) % 2);
    for (int k = 1; k < QUEUE_DEPTH; k++)
      if (k % 2 == 0)
        drive_wake(0, issue_entry[k]);
      else begin
        next_cycle();
      end
    next_cycle();
    wait_cycles(6);
  endtask

  task automatic test_flush();
    int r;
    start_test("flush");
    r = cycle;
    drive_insert(0, make_op(1, OP_LOAD, 80, -1, -1), 1'b0);
    drive_insert(1, make_op(2, OP_ADD, 81, 80, -1), 1'b0);
    drive_insert(2, make_op(3, OP_ADD, 82, -1, -1), 1'b0);
    next_cycle();
    drive_insert(0, make_op(4, OP_ADD, 83, -1, -1), 1'b0);
    drive_insert(1, make_op(5, OP_ADD, 84, -1, -1), 1'b0);
    drive_insert(2, make_op(6, OP_ADD, 85, -1, -1), 1'b0);
    next_cycle();
    drive_insert(0, make_op(7, OP_ADD, 86, -1, -1), 1'b0);
    drive_insert(1, make_op(8, OP_ADD, 87, -1, -1), 1'b0);
    flush_now = 1'b1;
    next_cycle();
    drive_insert(0, make_op(9, OP_ADD, 88, -1, -1), 1'b0);
    flush = 1'b1;
    next_cycle();
    next_cycle();
    next_cycle();
    expect_issue(1, r + 2, 0);
    expect_issue(3, r + 2, 1);
    for (int rob = 4; rob <= 9; rob++)
      expect_no_issue(rob);
    expect_no_issue(2);
    if (free_count !== 6'(QUEUE_DEPTH) || queue_empty !== 1'b1)
      fail("queue not empty after flush");
    r = cycle;
    drive_insert(0, make_op(10, OP_ADD, 80, 81, 82), 1'b0);
    next_cycle();
    wait_cycles(3);
    expect_issue(10, r + 2, 0);
  endtask

  task automatic test_reset();
    start_test("core reset with a full pipeline");
    for (int k = 0; k < 3; k++)
      drive_insert(k, make_op(k + 1, OP_LOAD, 90 + k, -1, -1), 1'b0);
    next_cycle();
    for (int k = 0; k < 3; k++)
      drive_insert(k, make_op(k + 4, OP_ADD, 93 + k, 90 + k, -1), 1'b0);
    next_cycle();
    core_reset = 1'b1;
    flush = 1'b1;
    next_cycle();
    core_reset = 1'b1;
    flush = 1'b1;
    next_cycle();
    core_reset = 1'b0;
    repeat (4) begin
      flush = 1'b1;
      next_cycle();
    end
    next_cycle();
    if (free_count !== 6'(QUEUE_DEPTH) || queue_empty !== 1'b1 || iss_valid !== 2'b00)
      fail("queue not empty after core reset");
  endtask

  // random traffic against the model
  logic [6:0] busy [$];
  logic [6:0] group_tags [$];
  logic [6:0] recent_tags [$];

  task automatic test_random(input int cycles);
    int flush_at;
    int reset_left;
    int flush_left;
    int quiet_until;
    int load;
    flush_at = -1;
    recent_tags.delete();
    reset_left = 0;
    flush_left = 0;
    quiet_until = 0;
    start_test($sformatf("random traffic, %0d cycles", cycles));
    for (int c = 0; c < cycles; c++) begin
      if (c % 2000 == 0)
        load = $urandom_range(3, 10);

      if (reset_left > 0) begin
        core_reset = 1'b1;
        flush = 1'b1;
        reset_left--;
        if (reset_left == 0)
          flush_left = 4;
        quiet_until = cycle + 2;
        next_cycle();
        core_reset = 1'b0;
        continue;
      end
      if (flush_left > 0) begin
        flush = 1'b1;
        flush_left--;
        quiet_until = cycle + 2;
      end
      if (cycle == flush_at) begin
        flush = 1'b1;
        quiet_until = cycle + 2;
      end
      if (flush_at < cycle && flush_left == 0 && $urandom_range(0, 399) == 0) begin
        flush_now = 1'b1;
        flush_at = cycle + 1;
      end
      if ($urandom_range(0, 4999) == 0)
        reset_left = $urandom_range(1, 3);

      // inserts within the free count
      begin
        int room;
        int slots;
        room = model_free();
        busy.delete();
        group_tags.delete();
        for (int e = 0; e < QUEUE_DEPTH; e++)
          if (model_valid[e] && model_op[e][DST_VALID_BIT])
            busy.push_back(model_op[e][DST_TAG_LSB +: 7]);
        for (int k = 0; k < 3; k++) begin
          if (room > 0 && $urandom_range(0, 9) < load) begin
            logic [5:0] opcode;
            logic [91:0] op;
            int dst;
            int src [2];
            case ($urandom_range(0, 9))
              0, 1, 2: opcode = OP_ADD;
              3: opcode = OP_SLT;
              4: opcode = 6'($urandom_range(16, 21));
              5, 6: opcode = OP_LOAD;
              7: opcode = OP_STORE;
              8: opcode = OP_MUL;
              default: opcode = 6'($urandom_range(0, 9));
            endcase
            dst = -1;
            if (!is_branch(opcode) && opcode != OP_STORE) begin
              logic [6:0] tag;
              bit clash;
              do begin
                tag = 7'($urandom);
                clash = 1'b0;
                foreach (busy[b])
                  if (busy[b] == tag)
                    clash = 1'b1;
                foreach (group_tags[b])
                  if (group_tags[b] == tag)
                    clash = 1'b1;
              end while (clash);
              dst = int'(tag);
            end
            for (int s = 0; s < 2; s++) begin
              int choice;
              choice = $urandom_range(0, 9);
              src[s] = -1;
              if (choice < 4 && busy.size() > 0)
                src[s] = int'(busy[$urandom_range(0, busy.size() - 1)]);
              else if (choice < 6 && group_tags.size() > 0)
                src[s] = int'(group_tags[$urandom_range(0, group_tags.size() - 1)]);
              else if (choice < 7 && recent_tags.size() > 0)
                src[s] = int'(recent_tags[$urandom_range(0, recent_tags.size() - 1)]);
              else if (choice < 8)
                src[s] = $urandom_range(0, 127);
            end
            op = make_op($urandom_range(0, 127), opcode, dst, src[0], src[1]);
            drive_insert(k, op, $urandom_range(0, 4) == 0);
            if (dst >= 0) begin
              group_tags.push_back(7'(dst));
              recent_tags.push_back(7'(dst));
              if (recent_tags.size() > 16)
                void'(recent_tags.pop_front());
            end
            room--;
          end
        end
      end

      // completions of long operations, none in a flush cycle or the one after
      if (cycle > quiet_until && !flush) begin
        int port;
        port = 0;
        for (int p = 0; p < pending_entry.size() && port < 2; p++)
          if (pending_ready[p] <= cycle && $urandom_range(0, 2) != 0) begin
            wake_valid[port] = 1'b1;
            wake_entry[5 * port +: 5] = 5'(pending_entry[p]);
            pending_entry.delete(p);
            pending_ready.delete(p);
            p--;
            port++;
          end
      end

      next_cycle();
    end
    flush = 1'b1;
    next_cycle();
    next_cycle();
  endtask

  initial begin
    int random_cycles;
    int seed;
    if (!$value$plusargs("cycles=%d", random_cycles))
      random_cycles = 50000;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    cycle = 0;
    idle_inputs();
    scan_en = 1'b0;
    core_reset = 1'b1;
    flush = 1'b1;
    repeat (3)
      @(posedge clk);
    #1;
    core_reset = 1'b0;
    wait_cycles(4);

    test_independent();
    test_back_to_back();
    test_insert_meets_select();
    test_long_wake();
    test_insert_meets_wake();
    test_hold();
    test_full_queue();
    test_flush();
    test_reset();
    test_random(random_cycles);

    $display("QUEUE_DEPTH %0d: %0d cycles, %0d inserts, %0d issues, %0d wakes, %0d flushes, %0d dual-issue cycles, %0d full cycles",
             QUEUE_DEPTH, cycle, total_inserts, total_issues, total_wakes, total_flushes, dual_issue_cycles, full_cycles);
    if (errors != 0)
      $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

endmodule
