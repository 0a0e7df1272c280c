module register_port (
  input  logic        cfg_clk,
  input  logic        cfg_reset,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  output logic        lane_disable,

  input  logic [1:0]  lane_ops,
  input  logic [1:0]  queue_inserts,
  input  logic [1:0]  issues,
  input  logic [1:0]  retired,
  input  logic        flush_taken
);

  localparam int COUNTERS = 6;

  logic                        request;
  logic                        request_write;
  logic [5:0]                  request_word;
  logic [31:0]                 request_data;
  logic                        acknowledge;
  logic                        acknowledge_seen;
  logic                        start;
  logic                        request_seen;
  logic                        access;
  logic [31:0]                 read_value;
  logic [31:0]                 read_data;
  logic                        write_control;
  logic [COUNTERS-1:0]         write_counter;
  logic [COUNTERS-1:0][1:0]    increment;
  logic [COUNTERS-1:0][31:0]   counter;

  // cfg_clk side
  // The acknowledge synchronizer resets to busy, so that after a
  // register-port reset no request starts before the core's acknowledge is
  // seen low.
  synchronizer #(.WIDTH(1), .RESET_VALUE(1'b1)) acknowledge_sync (
    .clk   (cfg_clk),
    .reset (cfg_reset),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  assign start = cfg_req && !request && !cfg_ack && !acknowledge_seen;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset)
      request <= 1'b0;
    else if (start)
      request <= 1'b1;
    else if (acknowledge_seen)
      request <= 1'b0;
  end

  always_ff @(posedge cfg_clk) begin
    if (start) begin
      request_write <= cfg_we;
      request_word <= cfg_addr[7:2];
      request_data <= cfg_wdata;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset)
      cfg_ack <= 1'b0;
    else if (request && acknowledge_seen)
      cfg_ack <= 1'b1;
    else if (!cfg_req)
      cfg_ack <= 1'b0;
  end

  always_ff @(posedge cfg_clk) begin
    if (request && acknowledge_seen)
      cfg_rdata <= read_data;
  end

  // clk side
  synchronizer #(.WIDTH(1)) request_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (request),
    .q     (request_seen)
  );

  assign access = request_seen && !acknowledge && !core_reset;

  always_ff @(posedge clk) begin
    acknowledge <= request_seen && !core_reset;
  end

  assign write_control = access && request_write && (request_word == 6'd0);

  always_comb begin
    for (int index = 0; index < COUNTERS; index++)
      write_counter[index] = access && request_write && (request_word == 6'(index + 1));
  end

  // control
  always_ff @(posedge clk) begin
    if (core_reset)
      lane_disable <= 1'b0;
    else if (write_control)
      lane_disable <= request_data[0];
  end

  // event counts, registered at the west end
  always_ff @(posedge clk) begin
    if (core_reset)
      increment <= '0;
    else
      increment <= {{1'b0, flush_taken}, retired, issues, queue_inserts, lane_ops, 2'd1};
  end

  // counters
  // CYCLES counts every cycle and is not gated. A register write takes the
  // place of that cycle's count.
  for (genvar index = 0; index < COUNTERS; index++) begin : count
    logic        counter_clock;
    logic [31:0] value;

    if (index == 0) begin : free_running
      assign counter_clock = clk;
    end else begin : gated
      clock_gate gate (
        .clk         (clk),
        .enable      (core_reset || write_counter[index] || (increment[index] != '0)),
        .test_enable (scan_en),
        .gated_clk   (counter_clock)
      );
    end

    always_ff @(posedge counter_clock) begin
      if (core_reset)
        value <= '0;
      else if (write_counter[index])
        value <= request_data;
      else
        value <= value + 32'(increment[index]);
    end

    assign counter[index] = value;
  end

  // read
  always_comb begin
    read_value = '0;
    if (request_word == 6'd0)
      read_value = {31'd0, lane_disable};
    for (int index = 0; index < COUNTERS; index++) begin
      if (request_word == 6'(index + 1))
        read_value = counter[index];
    end
  end

  // never reset, so that a read which meets a core reset returns one whole value
  always_ff @(posedge clk) begin
    if (access)
      read_data <= request_write ? '0 : read_value;
  end

  // read data holds while the cfg_clk side may sample it
  read_data_stable: assert property (
    @(posedge clk) disable iff (core_reset || scan_en) !$past(acknowledge) || $stable(read_data)
  );

endmodule
