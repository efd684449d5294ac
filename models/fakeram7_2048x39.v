module fakeram7_2048x39 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [10:0] addr_in,
  input  wire [38:0] wd_in,
  output reg  [38:0] rd_out
);

  reg [38:0] mem [0:2047];

  // a write also returns the old word
  always @(posedge clk) begin
    if (ce_in) begin
      // testbench stuck cells
`ifdef ROB_TB_STUCK_CELLS
      rd_out <= 39'(rob_tb_pkg::read_stuck(rob_tb_pkg::stuck_2048x39, int'(addr_in), 64'(mem[addr_in])));
`else
      rd_out <= mem[addr_in];
`endif
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
