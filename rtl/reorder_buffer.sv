module reorder_buffer
  import int_issue_pkg::*;
(
  input  logic                        clk,
  input  logic                        core_reset,
  input  logic                        scan_en,

  input  logic [2:0]                  n_valid,
  input  logic [2:0][SLOT_BITS-1:0]   n_slot,

  input  logic [2:0]                  lane_done_valid,
  input  logic [2:0][ROB_ID_BITS-1:0] lane_done_rob_id,
  input  logic [2:0]                  lane_done_fault,

  input  logic [1:0]                  wk_done_valid,
  input  logic [1:0][ROB_ID_BITS-1:0] wk_done_rob_id,
  input  logic [1:0]                  wk_done_fault,

  output logic                        flush_now,
  output logic                        flush,
  output logic                        flush_recent,

  output logic [2:0]                  rt_valid,
  output logic [2:0]                  rt_dst_valid,
  output logic [14:0]                 rt_arch_dst,
  output logic [20:0]                 rt_new_tag,
  output logic [20:0]                 rt_freed_tag,
  output logic [ROB_ID_BITS-1:0]      rt_flush_rob_id,
  output logic [1:0]                  rt_flush_cause,

  output logic [ROB_ID_BITS-1:0]      rob_head,
  output logic [1:0]                  retired_count,
  output logic                        flush_taken
);

  logic                                 blocked;
  logic [ROB_ENTRIES-1:0]               allocated;
  logic [ROB_ENTRIES-1:0]               done;
  logic [ROB_ENTRIES-1:0]               fault;
  logic [ROB_ENTRIES-1:0]               branch_entry;
  logic [ROB_ENTRIES-1:0]               allocate;
  logic [ROB_ENTRIES-1:0]               complete;
  logic [ROB_ENTRIES-1:0]               complete_fault;
  logic [ROB_ENTRIES-1:0]               retired;

  logic [2:0][ROB_ID_BITS-1:0]          slot_rob_id;
  logic [2:0][HALF_BITS-1:0]            slot_record;
  logic [3:0]                           write_enable;
  logic [3:0][4:0]                      write_row;
  logic [3:0][HALF_BITS-1:0]            write_record;
  logic [3:0][ROB_ID_BITS-1:0]          head_option;
  logic [3:0][3:0][4:0]                 option_row;
  logic [3:0][3:0]                      option_enable;
  logic [3:0]                           take_option;
  logic [3:0]                           read_enable;
  logic [3:0][4:0]                      read_row;
  logic [3:0][HALF_BITS-1:0]            read_record;
  logic [3:0]                           record_read;

  logic [2:0][ROB_ID_BITS-1:0]          entry;
  logic [2:0][HALF_BITS-1:0]            record;
  logic [2:0]                           ready;
  logic [2:0]                           faulted;
  logic [2:0]                           branch;
  logic [2:0]                           in_order;
  logic [2:0]                           retire;
  logic [2:0]                           flush_at;
  logic [ROB_ID_BITS-1:0]               flush_rob_id;
  logic [ROB_ID_BITS-1:0]               head_next;

  logic [1:0]                           reset_hold;
  logic                                 flush_previous;

  assign blocked = flush || core_reset;

  for (genvar slot = 0; slot < 3; slot++) begin : slot_field
    assign slot_rob_id[slot] = n_slot[slot][ROB_ID_LSB +: ROB_ID_BITS];
    assign slot_record[slot] = n_slot[slot][HALF_BITS-1:0];
  end

  // read addresses for each possible retire count
  // The four next heads are formed from the head register, so the retire
  // decision only picks one of them on its way to the macro pins. Banks below
  // the head's bank read the next row, and the bank before it is idle.
  for (genvar option = 0; option < 4; option++) begin : next_head
    logic [3:0] wrap;
    logic [1:0] skip;

    assign head_option[option] = rob_head + ROB_ID_BITS'(option);
    assign wrap = (4'd1 << head_option[option][1:0]) - 4'd1;
    assign skip = head_option[option][1:0] - 2'd1;

    for (genvar bank = 0; bank < 4; bank++) begin : bank_read
      assign option_row[option][bank] = head_option[option][6:2] + 5'(wrap[bank]);
      assign option_enable[option][bank] = (2'(bank) != skip)
                                           && !(write_enable[bank] && (write_row[bank] == option_row[option][bank]));
    end
  end

  assign take_option[0] = !retire[0];
  assign take_option[1] = retire[0] && !retire[1];
  assign take_option[2] = retire[1] && !retire[2];
  assign take_option[3] = retire[2];

  for (genvar bank = 0; bank < 4; bank++) begin : bank_memory
    logic [2:0] take;

    // record write at q, bank by rob_id[1:0]
    for (genvar slot = 0; slot < 3; slot++) begin : match
      assign take[slot] = n_valid[slot] && (slot_rob_id[slot][1:0] == 2'(bank));
    end

    assign write_enable[bank] = |take;
    assign write_row[bank] = ({5{take[0]}} & slot_rob_id[0][6:2])
                             | ({5{take[1]}} & slot_rob_id[1][6:2])
                             | ({5{take[2]}} & slot_rob_id[2][6:2]);
    assign write_record[bank] = ({HALF_BITS{take[0]}} & slot_record[0])
                                | ({HALF_BITS{take[1]}} & slot_record[1])
                                | ({HALF_BITS{take[2]}} & slot_record[2]);

    // record read for the three entries from the next head
    // A bank whose row is written at the same edge is not read, and its
    // entry waits a cycle to retire.
    assign read_row[bank] = ({5{take_option[0]}} & option_row[0][bank])
                            | ({5{take_option[1]}} & option_row[1][bank])
                            | ({5{take_option[2]}} & option_row[2][bank])
                            | ({5{take_option[3]}} & option_row[3][bank]);
    assign read_enable[bank] = !core_reset
                               && |{take_option[0] && option_enable[0][bank],
                                    take_option[1] && option_enable[1][bank],
                                    take_option[2] && option_enable[2][bank],
                                    take_option[3] && option_enable[3][bank]};

    sram_32x46 memory (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (read_enable[bank]),
      .read_address  (read_row[bank]),
      .read_data     (read_record[bank]),
      .write_enable  (write_enable[bank]),
      .write_address (write_row[bank]),
      .write_data    (write_record[bank]),
      .write_mask    ({HALF_BITS{1'b1}})
    );
  end

  always_ff @(posedge clk) begin
    record_read <= read_enable;
  end

  // entry state
  always_comb begin
    allocate = '0;
    complete = '0;
    complete_fault = '0;
    for (int slot = 0; slot < 3; slot++) begin
      if (n_valid[slot])
        allocate[slot_rob_id[slot]] = 1'b1;
    end
    for (int lane = 0; lane < 3; lane++) begin
      if (lane_done_valid[lane]) begin
        complete[lane_done_rob_id[lane]] = 1'b1;
        complete_fault[lane_done_rob_id[lane]] = lane_done_fault[lane];
      end
    end
    for (int port = 0; port < 2; port++) begin
      if (wk_done_valid[port]) begin
        complete[wk_done_rob_id[port]] = 1'b1;
        complete_fault[wk_done_rob_id[port]] = wk_done_fault[port];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (blocked)
      allocated <= '0;
    else
      allocated <= (allocated & ~retired) | allocate;
  end

  // branch flags beside the done bits
  // The retire decision reads them instead of the record's opcode, so the
  // macros' read data stays out of the loop back to their read address.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      if (n_valid[slot])
        branch_entry[slot_rob_id[slot]] <= is_branch(n_slot[slot][OPCODE_LSB +: OPCODE_BITS]);
    end
  end

  // a write clears the entry, so a late completion of its former owner is lost
  always_ff @(posedge clk) begin
    for (int index = 0; index < ROB_ENTRIES; index++) begin
      if (allocate[index]) begin
        done[index] <= 1'b0;
        fault[index] <= 1'b0;
      end else if (complete[index]) begin
        done[index] <= 1'b1;
        fault[index] <= complete_fault[index];
      end
    end
  end

  // retirement, in order from the head
  // Stop at a fault: a mispredicted branch retires, any other fault does not.
  assign in_order[0] = !blocked;
  assign in_order[1] = in_order[0] && ready[0] && !faulted[0];
  assign in_order[2] = in_order[1] && ready[1] && !faulted[1];

  for (genvar slot = 0; slot < 3; slot++) begin : retirement
    assign entry[slot] = rob_head + ROB_ID_BITS'(slot);
    assign record[slot] = read_record[entry[slot][1:0]];
    assign ready[slot] = allocated[entry[slot]] && done[entry[slot]] && record_read[entry[slot][1:0]];
    assign faulted[slot] = fault[entry[slot]];
    assign branch[slot] = branch_entry[entry[slot]];
    assign retire[slot] = in_order[slot] && ready[slot] && (!faulted[slot] || branch[slot]);
    assign flush_at[slot] = in_order[slot] && ready[slot] && faulted[slot];
  end

  always_comb begin
    retired = '0;
    flush_rob_id = '0;
    for (int slot = 0; slot < 3; slot++) begin
      if (retire[slot])
        retired[entry[slot]] = 1'b1;
      if (flush_at[slot])
        flush_rob_id = flush_rob_id | (entry[slot] + ROB_ID_BITS'(branch[slot]));
    end
  end

  assign flush_now = |flush_at;
  assign flush_taken = flush_now;
  assign retired_count = 2'(retire[0]) + 2'(retire[1]) + 2'(retire[2]);

  // head pointer
  always_comb begin
    if (core_reset)
      head_next = '0;
    else if (retire[2])
      head_next = rob_head + ROB_ID_BITS'(3);
    else if (retire[1])
      head_next = rob_head + ROB_ID_BITS'(2);
    else if (retire[0])
      head_next = rob_head + ROB_ID_BITS'(1);
    else
      head_next = rob_head;
  end

  always_ff @(posedge clk) begin
    rob_head <= head_next;
  end

  // flush
  // The flush is also held through the core reset and the four cycles after
  // it, so that neighbours leaving reset a few cycles apart all see one.
  always_ff @(posedge clk) begin
    if (core_reset)
      reset_hold <= 2'd3;
    else if (reset_hold != '0)
      reset_hold <= reset_hold - 2'd1;
  end

  always_ff @(posedge clk) begin
    flush <= flush_now || core_reset || (reset_hold != '0);
    flush_previous <= flush;
  end

  assign flush_recent = flush || flush_previous;

  // retirement port
  always_ff @(posedge clk) begin
    if (core_reset)
      rt_valid <= '0;
    else
      rt_valid <= retire;
  end

  for (genvar slot = 0; slot < 3; slot++) begin : retirement_port
    always_ff @(posedge clk) begin
      if (core_reset)
        rt_dst_valid[slot] <= 1'b0;
      else
        rt_dst_valid[slot] <= retire[slot] && record[slot][DST_VALID_BIT];
    end

    always_ff @(posedge clk) begin
      rt_arch_dst[ARCH_DST_BITS*slot +: ARCH_DST_BITS] <= record[slot][ARCH_DST_LSB +: ARCH_DST_BITS];
      rt_new_tag[TAG_BITS*slot +: TAG_BITS] <= record[slot][DST_TAG_LSB +: TAG_BITS];
      rt_freed_tag[TAG_BITS*slot +: TAG_BITS] <= record[slot][FREED_TAG_LSB +: TAG_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset || (reset_hold != '0))
      rt_flush_rob_id <= '0;
    else if (flush_now)
      rt_flush_rob_id <= flush_rob_id;
  end

  // flush cause, registered with flush
  always_ff @(posedge clk) begin
    if (core_reset || (reset_hold != '0))
      rt_flush_cause <= FLUSH_RESET;
    else if (|(flush_at & branch))
      rt_flush_cause <= FLUSH_MISPREDICT;
    else if (flush_now)
      rt_flush_cause <= FLUSH_FAULT;
    else
      rt_flush_cause <= FLUSH_NONE;
  end

endmodule
