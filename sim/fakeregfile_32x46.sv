module fakeregfile_32x46 (
  rdata_out,
  raddr_in,
  ren_in,
  wdata_in,
  waddr_in,
  wen_in,
  wmask_in,
  rclk,
  wclk
);

  output reg  [45:0] rdata_out;
  input  wire [4:0]  raddr_in;
  input  wire        ren_in;
  input  wire [45:0] wdata_in;
  input  wire [4:0]  waddr_in;
  input  wire        wen_in;
  input  wire [45:0] wmask_in;
  input  wire        rclk;
  input  wire        wclk;

  reg [45:0] mem [0:31];

  integer row;

  // write
  always @(posedge wclk) begin
    if ((^wen_in === 1'bx) || (wen_in && (^waddr_in === 1'bx))) begin
      for (row = 0; row < 32; row = row + 1)
        mem[row] <= {46{1'bx}};
    end else if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // read
  // The write port is sampled at the read edge, so a row written at that
  // edge reads as unknown when both ports share one clock.
  always @(posedge rclk) begin
    if (ren_in !== 1'b1)
      rdata_out <= {46{1'bx}};
    else if ((wen_in !== 1'b0) && (waddr_in === raddr_in || ^waddr_in === 1'bx))
      rdata_out <= {46{1'bx}};
    else
      rdata_out <= mem[raddr_in];
  end

endmodule
