module front_queue
  import int_issue_pkg::*;
(
  input  logic                      clk,
  input  logic                      core_reset,
  input  logic                      flush,
  input  logic                      scan_en,

  input  logic [2:0]                n_valid,
  input  logic [2:0][SLOT_BITS-1:0] n_slot,

  input  logic                      head_accept,
  output logic                      head_valid,
  output logic [2:0]                head_slot_valid,
  output logic [2:0][SLOT_BITS-1:0] head_slot,

  output logic [5:0]                rf_src_valid,
  output logic [41:0]               rf_src_tag,

  output logic                      row_freed
);

  logic                      clear;
  logic                      group_arrives;
  logic                      head_load;
  logic                      advance;
  logic                      bypass;
  logic                      forward;
  logic                      enqueue;

  logic [4:0]                tail_row;
  logic [4:0]                queued_rows;
  logic                      rows_queued;
  logic [31:0][2:1]          row_slot_valid;

  logic                      prefetch_valid;
  logic                      prefetch_forwarded;
  logic [4:0]                prefetch_row;
  logic [4:0]                next_row;
  logic [2:0]                prefetch_slot_valid;
  logic [2:0][SLOT_BITS-1:0] forward_slot;
  logic [2:0][SLOT_BITS-1:0] read_slot;
  logic [2:0][SLOT_BITS-1:0] prefetch_slot;

  logic                      read_enable;
  logic [4:0]                read_row;

  logic [2:0]                load_slot_valid;
  logic [2:0][SLOT_BITS-1:0] load_slot;

  logic                      forward_clock;
  logic                      head_clock;

  assign clear = flush || core_reset;
  assign group_arrives = n_valid[0];
  assign rows_queued = (queued_rows != '0);
  assign next_row = prefetch_row + 5'd1;

  // movement
  // The prefetch row is the one that enters H next. It is either the macro
  // output, read again every cycle it waits, or the forward register.
  assign head_load = !head_valid || head_accept;
  assign advance = head_load && prefetch_valid;
  assign bypass = head_load && !prefetch_valid && group_arrives;
  assign forward = group_arrives && (advance ? !rows_queued : (!prefetch_valid && !head_load));
  assign enqueue = group_arrives && !bypass && !forward;
  assign row_freed = advance || bypass;

  // read port, the head's tight path
  assign read_enable = advance ? rows_queued : (prefetch_valid && !prefetch_forwarded);
  assign read_row = advance ? next_row : prefetch_row;

  // macros, bank per slot, low and high half
  for (genvar slot = 0; slot < 3; slot++) begin : bank
    for (genvar half = 0; half < 2; half++) begin : part
      sram_32x46 memory (
        .clk           (clk),
        .scan_en       (scan_en),
        .read_enable   (read_enable),
        .read_address  (read_row),
        .read_data     (read_slot[slot][HALF_BITS*half +: HALF_BITS]),
        .write_enable  (group_arrives),
        .write_address (tail_row),
        .write_data    (n_slot[slot][HALF_BITS*half +: HALF_BITS]),
        .write_mask    ({HALF_BITS{1'b1}})
      );
    end
  end

  // pointers
  // Every group that does not bypass takes the tail row. A forwarded group is
  // written as well, and its row is not read.
  always_ff @(posedge clk) begin
    if (clear) begin
      tail_row <= '0;
      prefetch_row <= '0;
      queued_rows <= '0;
    end else begin
      if (group_arrives && !bypass)
        tail_row <= tail_row + 5'd1;
      if (advance)
        prefetch_row <= next_row;
      if (enqueue && !(advance && rows_queued))
        queued_rows <= queued_rows + 5'd1;
      else if (!enqueue && advance && rows_queued)
        queued_rows <= queued_rows - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (group_arrives)
      row_slot_valid[tail_row] <= n_valid[2:1];
  end

  // prefetch
  always_ff @(posedge clk) begin
    if (clear) begin
      prefetch_valid <= 1'b0;
      prefetch_forwarded <= 1'b0;
    end else if (advance) begin
      prefetch_valid <= rows_queued || group_arrives;
      prefetch_forwarded <= forward;
    end else if (forward) begin
      prefetch_valid <= 1'b1;
      prefetch_forwarded <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (forward)
      prefetch_slot_valid <= n_valid;
    else if (advance)
      prefetch_slot_valid <= {row_slot_valid[next_row], 1'b1};
  end

  clock_gate forward_gate (
    .clk         (clk),
    .enable      (forward),
    .test_enable (scan_en),
    .gated_clk   (forward_clock)
  );

  always_ff @(posedge forward_clock) begin
    forward_slot <= n_slot;
  end

  assign prefetch_slot = prefetch_forwarded ? forward_slot : read_slot;

  // head register
  assign load_slot_valid = prefetch_valid ? prefetch_slot_valid : n_valid;
  assign load_slot = prefetch_valid ? prefetch_slot : n_slot;

  always_ff @(posedge clk) begin
    if (clear)
      head_slot_valid <= '0;
    else if (head_load)
      head_slot_valid <= load_slot_valid;
  end

  assign head_valid = head_slot_valid[0];

  clock_gate head_gate (
    .clk         (clk),
    .enable      (row_freed),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_slot <= load_slot;
  end

  // operand request, loaded with the head register
  for (genvar slot = 0; slot < 3; slot++) begin : request
    always_ff @(posedge clk) begin
      if (clear) begin
        rf_src_valid[2*slot +: 2] <= '0;
      end else if (head_load) begin
        rf_src_valid[2*slot] <= load_slot_valid[slot] && load_slot[slot][SRC1_VALID_BIT];
        rf_src_valid[2*slot+1] <= load_slot_valid[slot] && load_slot[slot][SRC2_VALID_BIT];
      end
    end

    always_ff @(posedge clk) begin
      if (row_freed) begin
        rf_src_tag[14*slot +: TAG_BITS] <= load_slot[slot][SRC1_TAG_LSB +: TAG_BITS];
        rf_src_tag[14*slot+7 +: TAG_BITS] <= load_slot[slot][SRC2_TAG_LSB +: TAG_BITS];
      end
    end
  end

endmodule
