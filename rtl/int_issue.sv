module int_issue
  import int_issue_pkg::*;
#(
  parameter int QUEUE_DEPTH = 24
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

endmodule
