module rob_reset (
  input  logic core_clk,
  input  logic rst_n,
  output logic reset_sync_n,
  output logic core_reset
);

  rob_sync u_sync (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .async_in (1'b1),
    .sync_out (reset_sync_n)
  );

  // a flop at the root of the reset tree, so synthesis buffers it like any other net
  always_ff @(posedge core_clk) begin
    core_reset <= !reset_sync_n;
  end

endmodule
