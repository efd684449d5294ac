module rob_slice_init (
  input  logic       clk,
  input  logic       rst_n,
  output logic       init_active,
  output logic [6:0] init_address,
  output logic       init_done
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active  <= 1'b1;
      init_address <= '0;
      init_done    <= 1'b0;
    end else if (init_active) begin
      init_address <= init_address + 7'd1;
      if (init_address == 7'd127) begin
        init_active <= 1'b0;
        init_done   <= 1'b1;
      end
    end
  end

endmodule
