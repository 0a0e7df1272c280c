module issue_queue
  import int_issue_pkg::*;
#(
  parameter int QUEUE_DEPTH = 24
) (
  input  logic          clk,
  input  logic          core_reset,
  input  logic          flush,
  input  logic          flush_now,
  input  logic          scan_en,

  // insert at R
  input  logic [2:0]    insert_valid,
  input  logic [275:0]  insert_slot,
  input  logic [2:0]    insert_hold,

  // completion of long operations
  input  logic [1:0]    wake_valid,
  input  logic [9:0]    wake_entry,

  output logic [5:0]    free_count,

  // issue registers
  output logic [1:0]    iss_valid,
  output logic [183:0]  iss_op,
  output logic [9:0]    iss_entry,

  // events
  output logic [1:0]    inserted_count,
  output logic [1:0]    issued_count,
  output logic          queue_empty
);

  localparam int AGE_BITS = QUEUE_DEPTH * (QUEUE_DEPTH - 1) / 2;

  if (QUEUE_DEPTH < 16 || QUEUE_DEPTH > 32) begin : depth_check
    $error("issue_queue: QUEUE_DEPTH must lie between 16 and 32");
  end

  // counts as thermometer codes: bit 0 at least one, bit 1 at least two, bit 2 at least three
  function automatic logic [2:0] count_add(input logic [2:0] a, input logic [2:0] b);
    count_add[0] = a[0] | b[0];
    count_add[1] = a[1] | b[1] | (a[0] & b[0]);
    count_add[2] = a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]);
  endfunction

  function automatic logic [2:0] count_saturated(input logic [31:0] bits);
    logic [2:0] partial [32];
    for (int j = 0; j < 32; j++)
      partial[j] = {2'b00, bits[j]};
    for (int width = 16; width > 0; width = width / 2)
      for (int j = 0; j < width; j++)
        partial[j] = count_add(partial[2 * j], partial[2 * j + 1]);
    return partial[0];
  endfunction

  // bit (a, b) with a > b is set when entry b is older than entry a
  function automatic int age_index(input int younger, input int older);
    return younger * (younger - 1) / 2 + older;
  endfunction

  logic                    queue_clear;

  logic [91:0]             slot_data [3];
  logic [2:0]              insert_count;
  logic [91:0]             rank_data [3];
  logic [2:0]              rank_hold;
  logic [2:0]              rank_single;

  logic [QUEUE_DEPTH-1:0]  entry_valid;
  logic [QUEUE_DEPTH-1:0]  entry_issued;
  logic [QUEUE_DEPTH-1:0]  entry_single;
  logic [QUEUE_DEPTH-1:0]  hold_current;
  logic [QUEUE_DEPTH-1:0]  hold_following;
  logic [91:0]             entry_payload [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] depend;
  logic [AGE_BITS-1:0]     age;

  logic [2:0]              free_below [QUEUE_DEPTH];
  logic [2:0]              entry_rank [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]  allocate [3];
  logic [QUEUE_DEPTH-1:0]  entry_write;
  logic [91:0]             write_data [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]  write_single;
  logic [QUEUE_DEPTH-1:0]  slot_producer [3];
  logic [2:0]              slot_group [3];
  logic [QUEUE_DEPTH-1:0]  queue_producer [3];
  logic [2:0]              group_producer [3];
  logic [QUEUE_DEPTH-1:0]  rank_row [3];
  logic [2:0]              rank_blocked;

  logic [QUEUE_DEPTH-1:0]  ready;
  logic [QUEUE_DEPTH-1:0]  ready_next;
  logic [QUEUE_DEPTH-1:0]  older [QUEUE_DEPTH];
  logic [2:0]              older_ready [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]  grant [2];
  logic [QUEUE_DEPTH-1:0]  wake_port_hit [2];
  logic [QUEUE_DEPTH-1:0]  wake_hit;
  logic [QUEUE_DEPTH-1:0]  column_clear;
  logic [QUEUE_DEPTH-1:0]  depend_next [QUEUE_DEPTH];

  logic [91:0]             issue_data [2];
  logic [4:0]              issue_entry [2];
  logic [1:0]              single_granted;
  logic [5:0]              free_count_base;
  logic [5:0]              free_count_one;
  logic [5:0]              free_count_two;

  assign queue_clear = core_reset | flush;

  // insert slots in rank order
  // Rank r is the r-th valid slot of the group, and it is written into the free entry that has
  // r free entries below it. The rank selects depend on insert_valid only, so they settle
  // before the allocation.
  always_comb begin
    for (int k = 0; k < 3; k++)
      slot_data[k] = insert_slot[92 * k +: 92];

    insert_count[0] = |insert_valid;
    insert_count[1] = (insert_valid[0] & insert_valid[1]) | (insert_valid[0] & insert_valid[2]) | (insert_valid[1] & insert_valid[2]);
    insert_count[2] = &insert_valid;

    if (insert_valid[0]) begin
      rank_data[0] = slot_data[0];
      rank_hold[0] = insert_hold[0];
    end else if (insert_valid[1]) begin
      rank_data[0] = slot_data[1];
      rank_hold[0] = insert_hold[1];
    end else begin
      rank_data[0] = slot_data[2];
      rank_hold[0] = insert_hold[2];
    end

    if (insert_valid[0] & insert_valid[1]) begin
      rank_data[1] = slot_data[1];
      rank_hold[1] = insert_hold[1];
    end else begin
      rank_data[1] = slot_data[2];
      rank_hold[1] = insert_hold[2];
    end

    rank_data[2] = slot_data[2];
    rank_hold[2] = insert_hold[2];

    for (int r = 0; r < 3; r++)
      rank_single[r] = is_lane_op(rank_data[r][OPCODE_LSB +: OPCODE_BITS]);
  end

  // allocation: lowest free entries
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++)
      free_below[i] = (i == 0) ? 3'b000 : {2'b00, ~entry_valid[i - 1]};
    for (int distance = 1; distance < QUEUE_DEPTH; distance = distance * 2)
      for (int i = QUEUE_DEPTH - 1; i >= distance; i--)
        free_below[i] = count_add(free_below[i], free_below[i - distance]);

    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      entry_rank[i][0] = ~free_below[i][0];
      entry_rank[i][1] = free_below[i][0] & ~free_below[i][1];
      entry_rank[i][2] = free_below[i][1] & ~free_below[i][2];
      for (int r = 0; r < 3; r++)
        allocate[r][i] = ~entry_valid[i] & entry_rank[i][r] & insert_count[r];
      entry_write[i] = allocate[0][i] | allocate[1][i] | allocate[2][i];
    end
  end

  // write data
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      write_data[i] = ({92{allocate[0][i]}} & rank_data[0]) | ({92{allocate[1][i]}} & rank_data[1]) | ({92{allocate[2][i]}} & rank_data[2]);
      write_single[i] = |({allocate[2][i], allocate[1][i], allocate[0][i]} & rank_single);
    end
  end

  // producers of each slot
  // A tag is compared only here, against the queue and the older slots of the group. The
  // compare works on the slots and is steered to the ranks afterwards, so that it does not
  // wait for insert_valid.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic src1_valid;
      logic src2_valid;
      logic [TAG_BITS-1:0] src1_tag;
      logic [TAG_BITS-1:0] src2_tag;
      src1_valid = slot_data[k][SRC1_VALID_BIT];
      src2_valid = slot_data[k][SRC2_VALID_BIT];
      src1_tag = slot_data[k][SRC1_TAG_LSB +: TAG_BITS];
      src2_tag = slot_data[k][SRC2_TAG_LSB +: TAG_BITS];

      for (int j = 0; j < QUEUE_DEPTH; j++) begin
        logic [TAG_BITS-1:0] dst_tag;
        dst_tag = entry_payload[j][DST_TAG_LSB +: TAG_BITS];
        slot_producer[k][j] = entry_valid[j] & entry_payload[j][DST_VALID_BIT] & ((src1_valid & (dst_tag == src1_tag)) | (src2_valid & (dst_tag == src2_tag)));
      end

      slot_group[k] = '0;
      for (int m = 0; m < k; m++) begin
        logic [TAG_BITS-1:0] group_tag;
        group_tag = slot_data[m][DST_TAG_LSB +: TAG_BITS];
        slot_group[k][m] = slot_data[m][DST_VALID_BIT] & ((src1_valid & (group_tag == src1_tag)) | (src2_valid & (group_tag == src2_tag)));
      end
    end
  end

  // producers of each rank
  always_comb begin
    if (insert_valid[0])
      queue_producer[0] = slot_producer[0];
    else if (insert_valid[1])
      queue_producer[0] = slot_producer[1];
    else
      queue_producer[0] = slot_producer[2];

    if (insert_valid[0] & insert_valid[1])
      queue_producer[1] = slot_producer[1];
    else
      queue_producer[1] = slot_producer[2];

    queue_producer[2] = slot_producer[2];

    group_producer[0] = '0;
    group_producer[1] = '0;
    group_producer[2] = '0;
    if (!insert_valid[0])
      group_producer[1][0] = slot_group[2][1];
    else if (insert_valid[1])
      group_producer[1][0] = slot_group[1][0];
    else
      group_producer[1][0] = slot_group[2][0];
    group_producer[2][0] = slot_group[2][0];
    group_producer[2][1] = slot_group[2][1];

    for (int r = 0; r < 3; r++) begin
      rank_row[r] = queue_producer[r];
      for (int older_rank = 0; older_rank < r; older_rank++)
        rank_row[r] = rank_row[r] | (allocate[older_rank] & {QUEUE_DEPTH{group_producer[r][older_rank]}});
      rank_blocked[r] = rank_hold[r] | (|group_producer[r]) | (|(queue_producer[r] & ~column_clear));
    end
  end

  // age order
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      for (int j = 0; j < QUEUE_DEPTH; j++) begin
        if (j < i)
          older[i][j] = age[age_index(i, j)];
        else if (j > i)
          older[i][j] = ~age[age_index(j, i)];
        else
          older[i][j] = 1'b0;
      end
    end
  end

  // two-oldest select
  // Each entry counts the ready entries older than itself, saturated at two, so both grants
  // come from one level of logic and the second grant does not wait for the first.
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      older_ready[i] = count_saturated(32'(ready & older[i]));
      grant[0][i] = ready[i] & ~older_ready[i][0];
      grant[1][i] = ready[i] & older_ready[i][0] & ~older_ready[i][1];
    end
  end

  // column clear
  always_comb begin
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      wake_port_hit[0][j] = wake_valid[0] & (wake_entry[4:0] == 5'(j));
      wake_port_hit[1][j] = wake_valid[1] & (wake_entry[9:5] == 5'(j));
      wake_hit[j] = wake_port_hit[0][j] | wake_port_hit[1][j];
      column_clear[j] = (ready[j] & ~older_ready[j][1] & entry_single[j]) | wake_hit[j];
    end
  end

  // dependency matrix
  // Rows are not cleared on flush. A free entry's row is never read and is loaded again on
  // insert, and a freed column is already clear in every row.
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      logic [QUEUE_DEPTH-1:0] new_row;
      new_row = ({QUEUE_DEPTH{allocate[0][i]}} & rank_row[0]) | ({QUEUE_DEPTH{allocate[1][i]}} & rank_row[1]) | ({QUEUE_DEPTH{allocate[2][i]}} & rank_row[2]);
      depend_next[i] = (entry_valid[i] ? depend[i] : new_row) & ~column_clear;
      depend_next[i][i] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++)
      depend[i] <= depend_next[i];
  end

  // ready register
  // Ready is formed from the next state of each entry and registered, so that the select starts
  // at a flop and the dependency row OR closes the loop instead of opening the issue paths. A new
  // entry takes its ready bit from its rank, without the row OR.
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (entry_valid[i])
        ready_next[i] = ~entry_issued[i] & ~grant[0][i] & ~grant[1][i] & ~hold_following[i] & ~|depend_next[i];
      else
        ready_next[i] = entry_write[i] & ~|(entry_rank[i] & rank_blocked);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_clear)
      ready <= '0;
    else
      ready <= ready_next;
  end

  // age matrix
  always_ff @(posedge clk) begin
    for (int a = 1; a < QUEUE_DEPTH; a++)
      for (int b = 0; b < a; b++)
        age[age_index(a, b)] <= entry_write[a] | (~entry_write[b] & age[age_index(a, b)]);
  end

  // entry state
  always_ff @(posedge clk) begin
    if (queue_clear)
      entry_valid <= '0;
    else
      entry_valid <= entry_write | (entry_valid & ~column_clear);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (entry_write[i]) begin
        entry_issued[i] <= 1'b0;
        hold_current[i] <= |(entry_rank[i] & rank_hold);
        hold_following[i] <= |(entry_rank[i] & rank_hold);
      end else begin
        entry_issued[i] <= entry_issued[i] | grant[0][i] | grant[1][i];
        hold_current[i] <= hold_following[i];
        hold_following[i] <= 1'b0;
      end
    end
  end

  // payload
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : payload_bank
    logic entry_clock;
    logic [91:0] payload;
    logic single;

    clock_gate payload_gate (
      .clk         (clk),
      .enable      (entry_write[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      payload <= write_data[i];
      single <= write_single[i];
    end

    assign entry_payload[i] = payload;
    assign entry_single[i] = single;
  end

  // issue registers
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      issue_data[s] = '0;
      issue_entry[s] = '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        issue_data[s] = issue_data[s] | ({92{grant[s][i]}} & entry_payload[i]);
        issue_entry[s] = issue_entry[s] | ({5{grant[s][i]}} & 5'(i));
      end
    end
  end

  always_ff @(posedge clk) begin
    iss_valid[0] <= |grant[0] & ~flush_now & ~queue_clear;
    iss_valid[1] <= |grant[1] & ~flush_now & ~queue_clear;
    iss_op <= {issue_data[1], issue_data[0]};
    iss_entry <= {issue_entry[1], issue_entry[0]};
  end

  // free count
  // The sums are formed before the grants are known, so that only a select follows them.
  always_comb begin
    free_count_base = free_count + 6'(wake_valid[0]) + 6'(wake_valid[1]) - 6'(insert_valid[0]) - 6'(insert_valid[1]) - 6'(insert_valid[2]);
    free_count_one = free_count_base + 6'd1;
    free_count_two = free_count_base + 6'd2;
    single_granted[0] = |(grant[0] & entry_single);
    single_granted[1] = |(grant[1] & entry_single);
  end

  always_ff @(posedge clk) begin
    if (queue_clear)
      free_count <= 6'(QUEUE_DEPTH);
    else if (single_granted[0] & single_granted[1])
      free_count <= free_count_two;
    else if (single_granted[0] | single_granted[1])
      free_count <= free_count_one;
    else
      free_count <= free_count_base;
  end

  // events
  always_comb begin
    inserted_count = queue_clear ? 2'd0 : 2'(insert_valid[0]) + 2'(insert_valid[1]) + 2'(insert_valid[2]);
    issued_count = {iss_valid[1], iss_valid[0] ^ iss_valid[1]};
    queue_empty = ~|entry_valid;
  end

  // assertions
  insert_has_room: assert property (@(posedge clk) disable iff (core_reset || scan_en)
    $countones(insert_valid) <= free_count);

  free_count_follows_valid: assert property (@(posedge clk) disable iff (core_reset || scan_en)
    free_count == 6'(QUEUE_DEPTH - $countones(entry_valid)));

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : ready_state_check
    ready_follows_state: assert property (@(posedge clk) disable iff (core_reset || scan_en)
      ready[i] == (entry_valid[i] & ~entry_issued[i] & ~hold_current[i] & ~|depend[i]));
  end

  grant_first_one_hot: assert property (@(posedge clk) disable iff (core_reset || scan_en)
    (grant[0] & (grant[0] - 1'b1)) == '0);

  grant_second_one_hot: assert property (@(posedge clk) disable iff (core_reset || scan_en)
    (grant[1] & (grant[1] - 1'b1)) == '0);

  grant_distinct: assert property (@(posedge clk) disable iff (core_reset || scan_en)
    (grant[0] & grant[1]) == '0);

  grant_in_age_order: assert property (@(posedge clk) disable iff (core_reset || scan_en)
    (grant[1] == '0) || (grant[0] != '0));

  wake_distinct: assert property (@(posedge clk) disable iff (core_reset || scan_en)
    (wake_valid != 2'b11) || (wake_entry[4:0] != wake_entry[9:5]));

  insert_allocated: assert property (@(posedge clk) disable iff (core_reset || scan_en)
    $countones(entry_write) == $countones(insert_valid));

  for (genvar k = 0; k < 2; k++) begin : wake_check
    wake_names_issued_entry: assert property (@(posedge clk) disable iff (core_reset || scan_en)
      !wake_valid[k] || ((wake_port_hit[k] & entry_valid & entry_issued & ~entry_single) != '0));
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : row_check
    freed_column_clear: assert property (@(posedge clk) disable iff (core_reset || scan_en)
      !entry_valid[i] || ((depend[i] & ~entry_valid) == '0));
  end

endmodule
