`timescale 1ns/1ps

module reset_xstate_tb;

  localparam real CLK_NS = 1.066667;
  localparam real CFG_CLK_NS = 10.0;
  localparam int RESET_CFG_CYCLES = 8;
  localparam int RUN_CYCLES = 300;
  localparam int SETTLE_CYCLES = 8;

  logic          clk = 1'b0;
  logic          cfg_clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          cfg_rst_n = 1'b0;

  // inputs held low
  logic [2:0]    rn_valid = '0;
  logic [91:0]   rn_slot0 = '0;
  logic [91:0]   rn_slot1 = '0;
  logic [91:0]   rn_slot2 = '0;
  logic [383:0]  rf_operand = '0;
  logic [1:0]    wk_valid = '0;
  logic [1:0]    wk_entry_valid = '0;
  logic [9:0]    wk_entry = '0;
  logic [1:0]    wk_tag_valid = '0;
  logic [13:0]   wk_tag = '0;
  logic [13:0]   wk_rob_id = '0;
  logic [1:0]    wk_fault = '0;
  logic          cfg_req = 1'b0;
  logic          cfg_we = 1'b0;
  logic [7:0]    cfg_addr = '0;
  logic [31:0]   cfg_wdata = '0;
  logic          scan_en = 1'b0;
  logic [7:0]    scan_in = '0;

  wire           rn_credit;
  wire  [2:0]    rt_valid;
  wire  [2:0]    rt_dst_valid;
  wire  [14:0]   rt_arch_dst;
  wire  [20:0]   rt_new_tag;
  wire  [20:0]   rt_freed_tag;
  wire           rt_flush;
  wire  [6:0]    rt_flush_rob_id;
  wire  [1:0]    rt_flush_cause;
  wire  [5:0]    rf_src_valid;
  wire  [41:0]   rf_src_tag;
  wire  [2:0]    res_valid;
  wire  [20:0]   res_tag;
  wire  [191:0]  res_data;
  wire  [1:0]    iss_valid;
  wire  [183:0]  iss_op;
  wire  [9:0]    iss_entry;
  wire           iss_flush;
  wire           cfg_ack;
  wire  [31:0]   cfg_rdata;
  wire  [7:0]    scan_out;

  // Ports connect by name, so that a netlist without rt_flush_cause still elaborates.
  int_issue dut (.*);

  always #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #3.1;
    forever #(CFG_CLK_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  int core_cycle = 0;
  int cfg_cycle = 0;
  int unknown = 0;
  int checked = 0;
  int flush_in_reset = 0;
  bit flush_cause = $test$plusargs("flush_cause");

  task automatic expect_known(string name, logic [7:0] value);
    if ($isunknown(value)) begin
      if (unknown < 10)
        $display("%t: %s is %b", $realtime, name, value);
      unknown++;
    end
  endtask

  // Checks start once the synchronized resets have reached the registers, and the
  // interface holds the outputs from then on.
  always @(negedge clk) begin
    core_cycle++;
    if (core_cycle > SETTLE_CYCLES) begin
      expect_known("rn_credit", rn_credit);
      expect_known("rt_valid", rt_valid);
      expect_known("rt_dst_valid", rt_dst_valid);
      expect_known("rt_flush", rt_flush);
      if (flush_cause)
        expect_known("rt_flush_cause", rt_flush_cause);
      expect_known("iss_valid", iss_valid);
      expect_known("iss_flush", iss_flush);
      expect_known("res_valid", res_valid);
      expect_known("rf_src_valid", rf_src_valid);
      expect_known("scan_out", scan_out);
      checked++;
      if (rst_n === 1'b0 && rt_flush === 1'b1)
        flush_in_reset++;
    end
  end

  always @(negedge cfg_clk) begin
    cfg_cycle++;
    if (cfg_cycle > SETTLE_CYCLES / 2) begin
      expect_known("cfg_ack", cfg_ack);
      checked++;
    end
  end

  initial begin
    repeat (RESET_CFG_CYCLES) @(posedge cfg_clk);
    #(CFG_CLK_NS / 4.0);
    cfg_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    if (checked == 0) begin
      $display("FAIL: no output was checked");
      $fatal(1);
    end
    if (flush_in_reset == 0 || rt_flush !== 1'b0) begin
      $display("FAIL: rt_flush did not follow the core reset");
      $fatal(1);
    end
    if (unknown) begin
      $display("FAIL: %0d unknown control outputs in %0d samples", unknown, checked);
      $fatal(1);
    end
    $display("PASS: control outputs known in %0d samples over %0d core and %0d cfg_clk cycles",
             checked, core_cycle, cfg_cycle);
    $finish;
  end

endmodule
