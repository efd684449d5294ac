module fakeregfile_128x64 (
  input  wire          rclk,
  input  wire          ren_in,
  input  wire [6:0]   raddr_in,
  output reg  [63:0]  rdata_out,
  input  wire          wclk,
  input  wire          wen_in,
  input  wire [6:0]   waddr_in,
  input  wire [63:0]  wdata_in,
  input  wire [63:0]  wmask_in
);

  reg [63:0] mem [0:127];

  // read before write: a read and a write of one word on one edge return the old word
  always @(posedge rclk) begin
    if (ren_in) begin
      // testbench stuck cells
`ifdef ROB_TB_STUCK_CELLS
      rdata_out <= 64'(rob_tb_pkg::read_stuck(rob_tb_pkg::stuck_128x64, int'(raddr_in), 64'(mem[raddr_in])));
`else
      rdata_out <= mem[raddr_in];
`endif
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
