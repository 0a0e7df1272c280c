module scoreboard
  import int_issue_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 flush,

  // allocation at N
  input  logic [2:0]           n_valid,
  input  logic [2:0][91:0]     n_slot,

  // lane results leaving X2
  input  logic [2:0]           lane_set_valid,
  input  logic [2:0][6:0]      lane_set_tag,

  // registered completions
  input  logic [1:0]           wake_tag_valid,
  input  logic [1:0][6:0]      wake_tag,

  // reads at H
  input  logic [2:0][91:0]     head_slot,
  output logic [2:0][1:0]      source_ready
);

  logic [TAGS-1:0] ready;
  logic [TAGS-1:0] clear_hit;
  logic [TAGS-1:0] set_hit;

  // clears at N
  always_comb begin
    clear_hit = '0;
    for (int k = 0; k < 3; k++) begin
      if (n_valid[k] && n_slot[k][DST_VALID_BIT]) begin
        clear_hit[n_slot[k][DST_TAG_LSB +: TAG_BITS]] = 1'b1;
      end
    end
  end

  // sets from lanes and completions
  always_comb begin
    set_hit = '0;
    for (int k = 0; k < 3; k++) begin
      if (lane_set_valid[k]) begin
        set_hit[lane_set_tag[k]] = 1'b1;
      end
    end
    for (int k = 0; k < 2; k++) begin
      if (wake_tag_valid[k]) begin
        set_hit[wake_tag[k]] = 1'b1;
      end
    end
  end

  // a clear beats a set on the same tag because the new allocation is younger
  always_ff @(posedge clk) begin
    if (core_reset || flush) begin
      ready <= '1;
    end else begin
      ready <= (ready | set_hit) & ~clear_hit;
    end
  end

  // head source reads
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      source_ready[k][0] = ready[head_slot[k][SRC1_TAG_LSB +: TAG_BITS]];
      source_ready[k][1] = ready[head_slot[k][SRC2_TAG_LSB +: TAG_BITS]];
    end
  end

endmodule
