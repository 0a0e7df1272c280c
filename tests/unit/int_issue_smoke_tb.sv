module int_issue_smoke_tb;
  import int_issue_pkg::*;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  always #0.533333 clk = ~clk;
  always #5.0 cfg_clk = ~cfg_clk;

  logic [2:0]   rn_valid = '0;
  logic [91:0]  rn_slot0 = '0;
  logic [91:0]  rn_slot1 = '0;
  logic [91:0]  rn_slot2 = '0;
  logic         rn_credit;
  logic [2:0]   rt_valid;
  logic [2:0]   rt_dst_valid;
  logic [14:0]  rt_arch_dst;
  logic [20:0]  rt_new_tag;
  logic [20:0]  rt_freed_tag;
  logic         rt_flush;
  logic [6:0]   rt_flush_rob_id;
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
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [7:0]   scan_out;

  int_issue dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .rn_valid        (rn_valid),
    .rn_slot0        (rn_slot0),
    .rn_slot1        (rn_slot1),
    .rn_slot2        (rn_slot2),
    .rn_credit       (rn_credit),
    .rt_valid        (rt_valid),
    .rt_dst_valid    (rt_dst_valid),
    .rt_arch_dst     (rt_arch_dst),
    .rt_new_tag      (rt_new_tag),
    .rt_freed_tag    (rt_freed_tag),
    .rt_flush        (rt_flush),
    .rt_flush_rob_id (rt_flush_rob_id),
    .rf_src_valid    (rf_src_valid),
    .rf_src_tag      (rf_src_tag),
    .rf_operand      (rf_operand),
    .res_valid       (res_valid),
    .res_tag         (res_tag),
    .res_data        (res_data),
    .iss_valid       (iss_valid),
    .iss_op          (iss_op),
    .iss_entry       (iss_entry),
    .iss_flush       (iss_flush),
    .wk_valid        (2'b00),
    .wk_entry_valid  (2'b00),
    .wk_entry        (10'd0),
    .wk_tag_valid    (2'b00),
    .wk_tag          (14'd0),
    .wk_rob_id       (14'd0),
    .wk_fault        (2'b00),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  int errors = 0;
  int cycle = 0;
  int sent_cycle = -1;
  int result_cycle = -1;
  int retire_cycle = -1;
  int credits = 0;
  logic [63:0] register_file [TAGS];

  function automatic logic [63:0] initial_value(input int tag);
    return 64'h0123_4567_0000_0000 + 64'(tag) * 64'h1_0001;
  endfunction

  function automatic logic [91:0] operation(input logic [5:0] opcode, input int rob_id, input int dst,
                                            input int arch, input int freed, input int src1,
                                            input int src2, input logic use_imm, input int imm);
    logic [91:0] slot;
    slot = '0;
    slot[ROB_ID_LSB +: ROB_ID_BITS] = 7'(rob_id);
    slot[DST_VALID_BIT] = 1'b1;
    slot[DST_TAG_LSB +: TAG_BITS] = 7'(dst);
    slot[ARCH_DST_LSB +: ARCH_DST_BITS] = 5'(arch);
    slot[FREED_TAG_LSB +: TAG_BITS] = 7'(freed);
    slot[OPCODE_LSB +: OPCODE_BITS] = opcode;
    slot[SRC1_VALID_BIT] = 1'b1;
    slot[SRC1_TAG_LSB +: TAG_BITS] = 7'(src1);
    slot[SRC2_VALID_BIT] = !use_imm;
    slot[SRC2_TAG_LSB +: TAG_BITS] = 7'(src2);
    slot[USE_IMM_BIT] = use_imm;
    slot[IMM_LSB +: IMM_BITS] = 29'(imm);
    return slot;
  endfunction

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("cycle %0d: %s", cycle, message);
    end
  endtask

  // south register file: writes at the end of W, answers one cycle after the request
  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int lane = 0; lane < 3; lane++) begin
      if (res_valid[lane])
        register_file[res_tag[7*lane +: 7]] = res_data[64*lane +: 64];
    end
    for (int source = 0; source < 6; source++)
      rf_operand[64*source +: 64] <= register_file[rf_src_tag[7*source +: 7]];
  end

  // outputs that must stay quiet through reset and the four cycles after it
  task automatic check_quiet(input string phase);
    check(rt_flush && iss_flush, {phase, ": flush low"});
    check(rt_flush_rob_id == '0, {phase, ": rt_flush_rob_id not zero"});
    check(!rn_credit && rt_valid == '0 && res_valid == '0, {phase, ": north or result output active"});
    check(rf_src_valid == '0 && iss_valid == '0, {phase, ": south request or issue active"});
  endtask

  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] value);
    @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    do @(posedge cfg_clk); while (!cfg_ack);
    value = cfg_rdata;
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    do @(posedge cfg_clk); while (cfg_ack);
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    register_access(1'b0, address, '0, value);
    check(value == expected, $sformatf("%s read %0d, expected %0d", name, value, expected));
  endtask

  always @(negedge clk) begin
    if (rn_credit)
      credits++;
    if (iss_valid != '0)
      check(1'b0, "issue with an empty out-of-order queue");
  end

  initial begin
    logic [63:0] expected;
    logic [31:0] value;
    for (int tag = 0; tag < TAGS; tag++)
      register_file[tag] = initial_value(tag);

    // reset
    repeat (10) @(negedge clk);
    check_quiet("reset");
    rst_n = 1'b1;
    repeat (40) @(posedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge clk);
    check(!rt_flush, "flush still high after the core reset");
    check(scan_out == '0, "scan_out not tied low");

    // one group: two independent adds and an add on the first result
    @(negedge clk);
    rn_valid = 3'b111;
    rn_slot0 = operation(OP_ADD, 0, 40, 1, 70, 1, 0, 1'b1, -3);
    rn_slot1 = operation(OP_ADD, 1, 41, 2, 71, 40, 2, 1'b0, 0);
    rn_slot2 = operation(OP_XOR, 2, 42, 3, 72, 3, 4, 1'b0, 0);
    sent_cycle = cycle;
    @(negedge clk);
    rn_valid = '0;

    while (res_valid == '0 && cycle < sent_cycle + 20)
      @(negedge clk);
    result_cycle = cycle;
    check(result_cycle - sent_cycle == 6, $sformatf("group on res_ %0d cycles after rn_", result_cycle - sent_cycle));
    check(res_valid == 3'b111, "not every lane wrote a result");
    check(res_tag == {7'd42, 7'd41, 7'd40}, "result tags");
    expected = initial_value(1) - 64'd3;
    check(res_data[63:0] == expected, $sformatf("lane 0 result %h, expected %h", res_data[63:0], expected));
    expected = expected + initial_value(2);
    check(res_data[127:64] == expected, $sformatf("lane 1 result %h, expected %h", res_data[127:64], expected));
    expected = initial_value(3) ^ initial_value(4);
    check(res_data[191:128] == expected, $sformatf("lane 2 result %h, expected %h", res_data[191:128], expected));

    while (rt_valid == '0 && cycle < sent_cycle + 30)
      @(negedge clk);
    retire_cycle = cycle;
    check(rt_valid == 3'b111 && rt_dst_valid == 3'b111, "group did not retire in one cycle");
    check(rt_arch_dst == {5'd3, 5'd2, 5'd1}, "retired architectural destinations");
    check(rt_new_tag == {7'd42, 7'd41, 7'd40}, "retired tags");
    check(rt_freed_tag == {7'd72, 7'd71, 7'd70}, "freed tags");
    check(credits == 1, $sformatf("%0d row credits returned, expected 1", credits));

    // register port
    read_expect(8'h08, 32'd3, "LANE_OPS");
    read_expect(8'h0C, 32'd0, "QUEUE_INSERTS");
    read_expect(8'h10, 32'd0, "ISSUES");
    read_expect(8'h14, 32'd3, "RETIRED");
    read_expect(8'h18, 32'd0, "FLUSHES");
    register_access(1'b0, 8'h04, '0, value);
    check(value > 32'd100, $sformatf("CYCLES read %0d", value));
    register_access(1'b1, 8'h14, 32'd1000, value);
    check(value == '0, "write returned read data");
    read_expect(8'h14, 32'd1000, "RETIRED after write");
    register_access(1'b1, 8'h00, 32'hffff_ffff, value);
    read_expect(8'h00, 32'd1, "CONTROL");
    read_expect(8'h40, 32'd0, "unmapped address");

    $display("group sent in cycle %0d, on res_ in %0d, retired in %0d", sent_cycle, result_cycle, retire_cycle);
    if (errors == 0)
      $display("SMOKE PASS");
    else
      $display("SMOKE FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #20000;
    $display("SMOKE FAIL: time-out");
    $finish;
  end

endmodule
