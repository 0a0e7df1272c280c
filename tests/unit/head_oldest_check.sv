module head_oldest_check #(
  parameter int QUEUE_DEPTH = 16
) (
  input logic                   clk,
  input logic                   core_reset,
  input logic                   flush,
  input logic                   scan_en,
  input logic [2:0]             head_slot_valid,
  input logic [2:0][91:0]       head_slot,
  input logic [6:0]             rob_head,
  input logic [QUEUE_DEPTH-1:0] entry_valid,
  input logic [5:0]             free_count,
  input logic [1:0]             claimed
);

  logic holds_oldest;
  int cycles_checked = 0;

  always_comb begin
    holds_oldest = 1'b0;
    for (int k = 0; k < 3; k++)
      if (head_slot_valid[k] && head_slot[k][6:0] == rob_head)
        holds_oldest = 1'b1;
  end

  // the cycles in which revision B's reorder head term could let the head group through
  queue_empty_at_oldest: assert property (@(posedge clk) disable iff (core_reset || flush || scan_en)
    holds_oldest |-> (entry_valid == '0 && free_count == 6'(QUEUE_DEPTH) && claimed == '0))
  else $error("head group holds rob_id %0d with %0d queue entries valid, free count %0d, %0d claimed",
              rob_head, $countones(entry_valid), free_count, claimed);

  always @(posedge clk)
    if (!core_reset && !flush && !scan_en && holds_oldest)
      cycles_checked++;

  final $display("head_oldest_check: %0d cycles with the reorder head in the head group", cycles_checked);

endmodule

bind int_issue head_oldest_check #(
  .QUEUE_DEPTH (QUEUE_DEPTH)
) head_oldest (
  .clk             (clk),
  .core_reset      (core_reset),
  .flush           (flush),
  .scan_en         (scan_en),
  .head_slot_valid (head_slot_valid),
  .head_slot       (head_slot),
  .rob_head        (rob_head),
  .entry_valid     (u_issue_queue.entry_valid),
  .free_count      (queue_free),
  .claimed         (u_ready_check.claimed_by_r)
);
