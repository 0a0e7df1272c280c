module int_issue
  import int_issue_pkg::*;
#(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic          clk,
  input  logic          rst_n,

  // north: rename bus
  input  logic [2:0]    rn_valid,
  input  logic [91:0]   rn_slot0,
  input  logic [91:0]   rn_slot1,
  input  logic [91:0]   rn_slot2,
  output logic          rn_credit,

  // north: retirement
  output logic [2:0]    rt_valid,
  output logic [2:0]    rt_dst_valid,
  output logic [14:0]   rt_arch_dst,
  output logic [20:0]   rt_new_tag,
  output logic [20:0]   rt_freed_tag,
  output logic          rt_flush,
  output logic [6:0]    rt_flush_rob_id,
  output logic [1:0]    rt_flush_cause,

  // south: operand request and return
  output logic [5:0]    rf_src_valid,
  output logic [41:0]   rf_src_tag,
  input  logic [383:0]  rf_operand,

  // south: lane results
  output logic [2:0]    res_valid,
  output logic [20:0]   res_tag,
  output logic [191:0]  res_data,

  // south: issue
  output logic [1:0]    iss_valid,
  output logic [183:0]  iss_op,
  output logic [9:0]    iss_entry,
  output logic          iss_flush,

  // south: completion
  input  logic [1:0]    wk_valid,
  input  logic [1:0]    wk_entry_valid,
  input  logic [9:0]    wk_entry,
  input  logic [1:0]    wk_tag_valid,
  input  logic [13:0]   wk_tag,
  input  logic [13:0]   wk_rob_id,
  input  logic [1:0]    wk_fault,

  // west: register port
  input  logic          cfg_clk,
  input  logic          cfg_rst_n,
  input  logic          cfg_req,
  input  logic          cfg_we,
  input  logic [7:0]    cfg_addr,
  input  logic [31:0]   cfg_wdata,
  output logic          cfg_ack,
  output logic [31:0]   cfg_rdata,

  // west: scan
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  localparam int FREE_BITS = $clog2(QUEUE_DEPTH + 1);

  logic                        core_reset_n;
  logic                        core_reset;
  logic                        cfg_reset_n;
  logic                        cfg_reset;

  logic                        flush_now;
  logic                        flush;
  logic                        flush_recent;
  logic [ROB_ID_BITS-1:0]      rob_head;

  logic [2:0]                  n_valid;
  logic [2:0][SLOT_BITS-1:0]   n_slot;
  logic                        row_freed;

  logic                        head_valid;
  logic [2:0]                  head_slot_valid;
  logic [2:0][SLOT_BITS-1:0]   head_slot;
  logic [2:0][1:0]             source_ready;
  logic                        lane_disable;

  logic                        head_accept;
  logic [2:0]                  accept_x1;
  logic [2:0]                  accept_x2;
  logic [2:0]                  accept_queue;
  logic [2:0]                  accept_hold;
  logic [2:0][1:0][7:0]        select_r;
  logic [2:0][1:0][6:0]        select_x1;
  logic [2:0][1:0][6:0]        select_x2;

  logic [2:0]                  r_write;
  logic [2:0]                  r_run_x2;
  logic [2:0][TAG_BITS-1:0]    r_dst_tag;
  logic [2:0]                  x1_write;
  logic [2:0]                  x1_run_x2;
  logic [2:0][TAG_BITS-1:0]    x1_dst_tag;
  logic [2:0]                  x2_valid;
  logic [2:0]                  x2_write;
  logic [2:0][TAG_BITS-1:0]    x2_dst_tag;
  logic [2:0][2:0][XLEN-1:0]   x1_copies;
  logic [2:0][2:0][XLEN-1:0]   x2_copies;
  logic [2:0][XLEN-1:0]        lane_result;

  logic [2:0]                  insert_valid;
  logic [3*SLOT_BITS-1:0]      insert_slot;
  logic [2:0]                  insert_hold;
  logic [5:0]                  queue_free;
  logic                        queue_empty;

  logic [2:0]                  lane_done_valid;
  logic [2:0][ROB_ID_BITS-1:0] lane_done_rob_id;
  logic [2:0]                  lane_done_fault;

  logic [1:0]                  lane_op_count;
  logic [1:0]                  inserted_count;
  logic [1:0]                  issued_count;
  logic [1:0]                  retired_count;
  logic                        flush_taken;

  logic                        wk_accept;
  logic [1:0]                  wk_done_valid;
  logic [1:0]                  wk_wake_valid;
  logic [1:0]                  wk_set_valid;
  logic [9:0]                  wk_entry_q;
  logic [1:0][TAG_BITS-1:0]    wk_tag_q;
  logic [1:0][ROB_ID_BITS-1:0] wk_rob_id_q;
  logic [1:0]                  wk_fault_q;

  // reset synchronizers
  synchronizer core_reset_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (rst_n),
    .q     (core_reset_n)
  );

  assign core_reset = !core_reset_n;

  synchronizer cfg_reset_sync (
    .clk   (cfg_clk),
    .reset (1'b0),
    .d     (cfg_rst_n),
    .q     (cfg_reset_n)
  );

  assign cfg_reset = !cfg_reset_n;

  // completion register
  // Completions in a flush cycle and the one after belong to squashed work.
  assign wk_accept = !(flush_recent || core_reset);

  always_ff @(posedge clk) begin
    wk_done_valid <= wk_valid & {2{wk_accept}};
    wk_wake_valid <= wk_valid & wk_entry_valid & {2{wk_accept}};
    wk_set_valid <= wk_valid & wk_tag_valid & {2{wk_accept}};
  end

  always_ff @(posedge clk) begin
    wk_entry_q <= wk_entry;
    wk_tag_q <= wk_tag;
    wk_rob_id_q <= wk_rob_id;
    wk_fault_q <= wk_fault;
  end

  // north input
  rename_input u_rename_input (
    .clk          (clk),
    .core_reset   (core_reset),
    .flush        (flush),
    .flush_now    (flush_now),
    .flush_recent (flush_recent),
    .rn_valid     (rn_valid),
    .rn_slot0     (rn_slot0),
    .rn_slot1     (rn_slot1),
    .rn_slot2     (rn_slot2),
    .rn_credit    (rn_credit),
    .row_freed    (row_freed),
    .n_valid      (n_valid),
    .n_slot       (n_slot)
  );

  front_queue u_front_queue (
    .clk             (clk),
    .core_reset      (core_reset),
    .flush           (flush),
    .scan_en         (scan_en),
    .n_valid         (n_valid),
    .n_slot          (n_slot),
    .head_accept     (head_accept),
    .head_valid      (head_valid),
    .head_slot_valid (head_slot_valid),
    .head_slot       (head_slot),
    .rf_src_valid    (rf_src_valid),
    .rf_src_tag      (rf_src_tag),
    .row_freed       (row_freed)
  );

  // head ready check
  scoreboard u_scoreboard (
    .clk            (clk),
    .core_reset     (core_reset),
    .flush          (flush),
    .n_valid        (n_valid),
    .n_slot         (n_slot),
    .lane_set_valid (x2_write),
    .lane_set_tag   (x2_dst_tag),
    .wake_tag_valid (wk_set_valid),
    .wake_tag       (wk_tag_q),
    .head_slot      (head_slot),
    .source_ready   (source_ready)
  );

  ready_check #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_ready_check (
    .clk             (clk),
    .core_reset      (core_reset),
    .flush           (flush),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_slot_valid (head_slot_valid),
    .head_slot       (head_slot),
    .source_ready    (source_ready),
    .lane_disable    (lane_disable),
    .free_count      (queue_free[FREE_BITS-1:0]),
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

  // lanes, slot k in lane k
  // Every lane has its own copies of the six lane results, indexed producer first.
  for (genvar k = 0; k < 3; k++) begin : lane_slot
    logic [2:0][XLEN-1:0] x1_results;
    logic [2:0][XLEN-1:0] x2_results;

    for (genvar producer = 0; producer < 3; producer++) begin : copy
      assign x1_results[producer] = x1_copies[producer][k];
      assign x2_results[producer] = x2_copies[producer][k];
    end

    lane #(
      .LANE (k)
    ) u_lane (
      .clk             (clk),
      .core_reset      (core_reset),
      .flush           (flush),
      .flush_now       (flush_now),
      .scan_en         (scan_en),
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
      .rf_operand      (rf_operand[2*XLEN*k +: 2*XLEN]),
      .x1_results      (x1_results),
      .x2_results      (x2_results),
      .x1_copies       (x1_copies[k]),
      .x2_copies       (x2_copies[k]),
      .x2_result       (lane_result[k]),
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
      .insert_slot     (insert_slot[SLOT_BITS*k +: SLOT_BITS]),
      .insert_hold     (insert_hold[k]),
      .res_valid       (res_valid[k]),
      .res_tag         (res_tag[TAG_BITS*k +: TAG_BITS]),
      .done_valid      (lane_done_valid[k]),
      .done_rob_id     (lane_done_rob_id[k]),
      .done_fault      (lane_done_fault[k])
    );
  end

  assign res_data = lane_result;

  // out-of-order queue
  issue_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_issue_queue (
    .clk            (clk),
    .core_reset     (core_reset),
    .flush          (flush),
    .flush_now      (flush_now),
    .scan_en        (scan_en),
    .insert_valid   (insert_valid),
    .insert_slot    (insert_slot),
    .insert_hold    (insert_hold),
    .wake_valid     (wk_wake_valid),
    .wake_entry     (wk_entry_q),
    .free_count     (queue_free),
    .iss_valid      (iss_valid),
    .iss_op         (iss_op),
    .iss_entry      (iss_entry),
    .inserted_count (inserted_count),
    .issued_count   (issued_count),
    .queue_empty    (queue_empty)
  );

  assign iss_flush = flush;

  // retirement
  reorder_buffer u_reorder_buffer (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .n_valid          (n_valid),
    .n_slot           (n_slot),
    .lane_done_valid  (lane_done_valid),
    .lane_done_rob_id (lane_done_rob_id),
    .lane_done_fault  (lane_done_fault),
    .wk_done_valid    (wk_done_valid),
    .wk_done_rob_id   (wk_rob_id_q),
    .wk_done_fault    (wk_fault_q),
    .flush_now        (flush_now),
    .flush            (flush),
    .flush_recent     (flush_recent),
    .rt_valid         (rt_valid),
    .rt_dst_valid     (rt_dst_valid),
    .rt_arch_dst      (rt_arch_dst),
    .rt_new_tag       (rt_new_tag),
    .rt_freed_tag     (rt_freed_tag),
    .rt_flush_rob_id  (rt_flush_rob_id),
    .rt_flush_cause   (rt_flush_cause),
    .rob_head         (rob_head),
    .retired_count    (retired_count),
    .flush_taken      (flush_taken)
  );

  assign rt_flush = flush;

  // register port
  register_port u_register_port (
    .cfg_clk       (cfg_clk),
    .cfg_reset     (cfg_reset),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .lane_disable  (lane_disable),
    .lane_ops      (lane_op_count),
    .queue_inserts (inserted_count),
    .issues        (issued_count),
    .retired       (retired_count),
    .flush_taken   (flush_taken)
  );

  // scan chains are stitched in layout
  assign scan_out = '0;

  // A queue entry belongs to an operation older than the head group, so the
  // queue is empty when the head group holds the oldest unretired operation.
  logic head_holds_oldest;

  assign head_holds_oldest = (head_slot_valid[0] && (head_slot[0][ROB_ID_LSB +: ROB_ID_BITS] == rob_head))
                             || (head_slot_valid[1] && (head_slot[1][ROB_ID_LSB +: ROB_ID_BITS] == rob_head))
                             || (head_slot_valid[2] && (head_slot[2][ROB_ID_LSB +: ROB_ID_BITS] == rob_head));

  oldest_in_head_queue_empty: assert property (
    @(posedge clk) disable iff (flush || core_reset || scan_en) !head_holds_oldest || queue_empty
  );

endmodule
