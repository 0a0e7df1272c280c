module rename_input
  import int_issue_pkg::*;
(
  input  logic                      clk,
  input  logic                      core_reset,
  input  logic                      flush,
  input  logic                      flush_now,
  input  logic                      flush_recent,

  input  logic [2:0]                rn_valid,
  input  logic [SLOT_BITS-1:0]      rn_slot0,
  input  logic [SLOT_BITS-1:0]      rn_slot1,
  input  logic [SLOT_BITS-1:0]      rn_slot2,
  output logic                      rn_credit,

  input  logic                      row_freed,

  output logic [2:0]                n_valid,
  output logic [2:0][SLOT_BITS-1:0] n_slot
);

  // n register
  always_ff @(posedge clk) begin
    if (core_reset || flush_recent)
      n_valid <= '0;
    else
      n_valid <= rn_valid;
  end

  always_ff @(posedge clk) begin
    n_slot[0] <= rn_slot0;
    n_slot[1] <= rn_slot1;
    n_slot[2] <= rn_slot2;
  end

  // row credit
  // The north sets its count to 32 while rt_flush is high, so a row freed in
  // the cycle before the flush or in the flush cycle returns no credit.
  always_ff @(posedge clk) begin
    if (core_reset || flush_now || flush)
      rn_credit <= 1'b0;
    else
      rn_credit <= row_freed;
  end

endmodule
