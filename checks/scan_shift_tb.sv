`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 10.0;
  localparam int MAX_CYCLES = 8192;

  logic          clk = 1'b0;
  logic          cfg_clk = 1'b0;
  logic          scan_en = 1'b1;
  logic [7:0]    scan_in = '0;
  wire  [7:0]    scan_out;

  // functional inputs held low
  logic          rst_n = 1'b0;
  logic          cfg_rst_n = 1'b0;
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

  // Ports connect by name, so that a netlist without rt_flush_cause still elaborates.
  int_issue dut (.*);

  // In shift the tester drives both clocks from one source.
  always #(PERIOD_NS / 2.0) begin
    clk = ~clk;
    cfg_clk = ~cfg_clk;
  end

  int length [CHAINS];
  int inverted [CHAINS];
  int measured [CHAINS];
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];

  string chain_file;
  int file;
  int chain;
  int flops;
  int inversion;
  int longest;
  int fill;
  int walk;
  int cycles;
  int cycle;
  int errors;
  int wrong;
  int seed;
  logic expected;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("FAIL: no +chains=FILE");
      $fatal(1);
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $display("FAIL: cannot open %s", chain_file);
      $fatal(1);
    end
    for (int k = 0; k < CHAINS; k++)
      length[k] = 0;
    while ($fscanf(file, "%d %d %d\n", chain, flops, inversion) == 3) begin
      if (chain < 0 || chain >= CHAINS) begin
        $display("FAIL: chain %0d in %s", chain, chain_file);
        $fatal(1);
      end
      length[chain] = flops;
      inverted[chain] = inversion;
    end
    $fclose(file);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] == 0) begin
        $display("FAIL: no length for chain %0d in %s", k, chain_file);
        $fatal(1);
      end
      if (length[k] > longest)
        longest = length[k];
    end

    // zeros to flush the unknown start, one walking one, then random bits
    fill = longest + 16;
    walk = fill + longest + 16;
    cycles = walk + longest + 16;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $fatal(1);
    end
    void'($urandom(seed));
    for (cycle = 0; cycle < cycles; cycle++) begin
      if (cycle == fill)
        sent[cycle] = '1;
      else if (cycle < walk)
        sent[cycle] = '0;
      else
        sent[cycle] = $urandom;
    end

    // drive at the falling edge, sample there before the next bit goes in
    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      scan_in = sent[cycle];
    end
    @(negedge clk);

    errors = 0;
    for (int k = 0; k < CHAINS; k++) begin
      measured[k] = -1;
      for (cycle = fill + 1; cycle < walk; cycle++) begin
        if (seen[cycle][k] !== seen[fill][k]) begin
          measured[k] = cycle - fill;
          break;
        end
      end
      wrong = 0;
      if (length[k] > 0) begin
        for (cycle = length[k]; cycle < cycles; cycle++) begin
          expected = sent[cycle - length[k]][k] ^ inverted[k][0];
          if (seen[cycle][k] !== expected) begin
            if (wrong < 3)
              $display("chain %0d: cycle %0d scan_out %b, expected %b", k, cycle, seen[cycle][k], expected);
            wrong++;
          end
        end
      end
      $display("chain %0d: %4d flops traced, %4d measured, inverted %0d, %0d bits wrong",
               k, length[k], measured[k], inverted[k], wrong);
      if (length[k] < 0 || measured[k] != length[k] || wrong > 0)
        errors++;
    end
    if (errors) begin
      $display("FAIL: %0d of %0d chains do not shift", errors, CHAINS);
      $fatal(1);
    end
    $display("PASS: %0d chains shift %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule
