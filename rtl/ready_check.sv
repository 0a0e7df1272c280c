module ready_check
  import int_issue_pkg::*;
#(
  parameter int QUEUE_DEPTH = 24
) (
  input  logic                                clk,
  input  logic                                core_reset,
  input  logic                                flush,
  input  logic                                scan_en,

  // head group
  input  logic                                head_valid,
  input  logic [2:0]                          head_slot_valid,
  input  logic [2:0][91:0]                    head_slot,
  input  logic [2:0][1:0]                     source_ready,
  input  logic                                lane_disable,
  input  logic [$clog2(QUEUE_DEPTH + 1)-1:0]  free_count,

  // lane stages, lane k carries slot k
  input  logic [2:0]                          r_write,
  input  logic [2:0]                          r_run_x2,
  input  logic [2:0][6:0]                     r_dst_tag,
  input  logic [2:0]                          x1_write,
  input  logic [2:0]                          x1_run_x2,
  input  logic [2:0][6:0]                     x1_dst_tag,
  input  logic [2:0]                          x2_valid,
  input  logic [2:0]                          x2_write,
  input  logic [2:0][6:0]                     x2_dst_tag,

  // accept and route per slot
  output logic                                head_accept,
  output logic [2:0]                          accept_x1,
  output logic [2:0]                          accept_x2,
  output logic [2:0]                          accept_queue,
  output logic [2:0]                          accept_hold,
  output logic [2:0][1:0][7:0]                select_r,
  output logic [2:0][1:0][6:0]                select_x1,
  output logic [2:0][1:0][6:0]                select_x2,

  output logic [1:0]                          lane_op_count
);

  // select bit positions: 0..2 are the X1 results and 3..5 the X2 results of lanes 0..2
  localparam int PICK_RF = 6;
  localparam int PICK_IMM = 7;
  localparam int PICK_CARRIED = 6;
  localparam int ENTRIES_PER_GROUP = 3;
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  logic [2:0][1:0][6:0] source_tag;
  logic [2:0][1:0]      source_valid;
  logic [2:0][1:0]      source_needed;
  logic [2:0]           slot_writes;
  logic [2:0][6:0]      slot_dst_tag;
  logic [2:0]           eligible;

  logic [2:0][1:0][2:0] from_r;
  logic [2:0][1:0][2:0] from_x1;
  logic [2:0][1:0][2:0] from_x2;
  logic [2:0][1:0][2:0] from_group;
  logic [2:0][1:0]      in_lanes;

  logic [2:0][1:0]      ready_x1;
  logic [2:0][1:0]      ready_x2;
  logic [2:0]           go_x1;
  logic [2:0]           go_x2;
  logic [2:0]           go_lane;
  logic [2:0]           go_queue;
  logic [2:0]           go_hold;
  logic [1:0]           queue_count;

  logic [1:0]           claimed_by_r;
  logic                 entries_free;

  // head fields
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      source_valid[k][0] = head_slot[k][SRC1_VALID_BIT];
      source_valid[k][1] = head_slot[k][SRC2_VALID_BIT];
      source_tag[k][0] = head_slot[k][SRC1_TAG_LSB +: TAG_BITS];
      source_tag[k][1] = head_slot[k][SRC2_TAG_LSB +: TAG_BITS];
      source_needed[k][0] = source_valid[k][0];
      source_needed[k][1] = source_valid[k][1] && !head_slot[k][USE_IMM_BIT];
      slot_writes[k] = head_slot_valid[k] && head_slot[k][DST_VALID_BIT];
      slot_dst_tag[k] = head_slot[k][DST_TAG_LSB +: TAG_BITS];
      eligible[k] = head_slot_valid[k] && !lane_disable && is_lane_op(head_slot[k][OPCODE_LSB +: OPCODE_BITS]);
    end
  end

  // tag compares against lane producers
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      for (int s = 0; s < 2; s++) begin
        for (int j = 0; j < 3; j++) begin
          from_r[k][s][j] = r_write[j] && (r_dst_tag[j] == source_tag[k][s]);
          from_x1[k][s][j] = x1_write[j] && (x1_dst_tag[j] == source_tag[k][s]);
          from_x2[k][s][j] = x2_write[j] && (x2_dst_tag[j] == source_tag[k][s]);
          from_group[k][s][j] = (j < k) && slot_writes[j] && (slot_dst_tag[j] == source_tag[k][s]);
        end
        in_lanes[k][s] = |{from_r[k][s], from_x1[k][s], from_x2[k][s], from_group[k][s]};
      end
    end
  end

  // stage choice
  // a source produced in the same group is never ready for X1, so go_x1 needs no other
  // slot's decision and go_x2 waits only for go_x1 of the older slots
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      for (int s = 0; s < 2; s++) begin
        ready_x1[k][s] = !source_needed[k][s]
                         || (!(|from_group[k][s])
                             && (source_ready[k][s] || |(from_r[k][s] & ~r_run_x2)
                                 || |from_x1[k][s] || |from_x2[k][s]));
      end
      go_x1[k] = eligible[k] && (&ready_x1[k]);
    end
    for (int k = 0; k < 3; k++) begin
      for (int s = 0; s < 2; s++) begin
        ready_x2[k][s] = ready_x1[k][s] || |(from_r[k][s] & r_run_x2) || |(from_group[k][s] & go_x1);
      end
      go_x2[k] = eligible[k] && !(&ready_x1[k]) && (&ready_x2[k]);
      go_lane[k] = go_x1[k] || go_x2[k];
      go_queue[k] = head_slot_valid[k] && !go_lane[k];
    end
  end

  // queue hold: a source still coming from a lane producer in R, X1 or this group
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      go_hold[k] = 1'b0;
      for (int s = 0; s < 2; s++) begin
        go_hold[k] |= source_valid[k][s]
                      && (|from_r[k][s] || |from_x1[k][s] || |(from_group[k][s] & go_lane));
      end
      go_hold[k] &= go_queue[k];
    end
  end

  // operand selects
  // these come from the tag compares alone and the lanes drop them for slots that do not
  // execute, so the scoreboard read and the stage choice drive only the route bits
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      for (int s = 0; s < 2; s++) begin
        for (int j = 0; j < 3; j++) begin
          select_r[k][s][j] = source_needed[k][s] && from_x1[k][s][j] && !x1_run_x2[j];
          select_r[k][s][3 + j] = source_needed[k][s] && from_x2[k][s][j];
          select_x1[k][s][j] = source_needed[k][s] && from_r[k][s][j] && !r_run_x2[j];
          select_x1[k][s][3 + j] = source_needed[k][s] && from_x1[k][s][j] && x1_run_x2[j];
          select_x2[k][s][j] = source_needed[k][s] && from_group[k][s][j];
          select_x2[k][s][3 + j] = source_needed[k][s] && from_r[k][s][j] && r_run_x2[j];
        end
        select_r[k][s][PICK_RF] = source_needed[k][s] && !in_lanes[k][s];
        select_r[k][s][PICK_IMM] = (s == 1) && head_slot[k][USE_IMM_BIT];
        select_x1[k][s][PICK_CARRIED] = !(|select_x1[k][s][5:0]);
        select_x2[k][s][PICK_CARRIED] = !(|select_x2[k][s][5:0]);
      end
    end
  end

  // head accept
  // keep this to the free count compare and head_valid, because it sets the front
  // queue's read address and enable for the next edge
  assign entries_free = free_count >= COUNT_BITS'(claimed_by_r) + COUNT_BITS'(ENTRIES_PER_GROUP);
  assign head_accept = head_valid && entries_free;

  assign accept_x1 = {3{head_accept}} & go_x1;
  assign accept_x2 = {3{head_accept}} & go_x2;
  assign accept_queue = {3{head_accept}} & go_queue;
  assign accept_hold = {3{head_accept}} & go_hold;

  // entries claimed by the group in R
  assign queue_count = 2'(go_queue[0]) + 2'(go_queue[1]) + 2'(go_queue[2]);

  always_ff @(posedge clk) begin
    if (core_reset || flush) begin
      claimed_by_r <= '0;
    end else if (head_accept) begin
      claimed_by_r <= queue_count;
    end else begin
      claimed_by_r <= '0;
    end
  end

  assign lane_op_count = 2'(x2_valid[0]) + 2'(x2_valid[1]) + 2'(x2_valid[2]);

  // tags in flight are unique, and a tag with its scoreboard bit set has left the lanes
  for (genvar k = 0; k < 3; k++) begin : slot_check
    for (genvar s = 0; s < 2; s++) begin : source_check
      assert property (@(posedge clk) disable iff (core_reset || flush || scan_en)
        !(head_valid && head_slot_valid[k] && source_valid[k][s])
        || $countones({from_r[k][s], from_x1[k][s], from_x2[k][s], from_group[k][s]}) <= 1);
      assert property (@(posedge clk) disable iff (core_reset || flush || scan_en)
        !(head_valid && head_slot_valid[k] && source_valid[k][s] && source_ready[k][s])
        || !in_lanes[k][s]);
    end
  end

endmodule
