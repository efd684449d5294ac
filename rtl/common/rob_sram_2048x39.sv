module rob_sram_2048x39 (
  input  logic        clk,
  input  logic        test_mode,

  input  logic        enable,
  input  logic        write,
  input  logic [10:0] address,
  input  logic [38:0] write_data,
  output logic [38:0] read_data,

  input  logic        mbist_enable,
  input  logic        mbist_read,
  input  logic        mbist_write,
  input  logic [10:0] mbist_address,
  input  logic        mbist_data
);

  logic        port_enable;
  logic        port_write;
  logic [10:0] port_address;
  logic [38:0] port_write_data;
  logic        macro_clk;

  // mbist mux
  assign port_enable     = mbist_enable ? (mbist_read | mbist_write) : enable;
  assign port_write      = mbist_enable ? mbist_write : write;
  assign port_address    = mbist_enable ? mbist_address : address;
  assign port_write_data = mbist_enable ? {39{mbist_data}} : write_data;

  // the macro charges energy on every clock edge, so its clock runs only when used
  rob_clock_gate u_gate (
    .clk         (clk),
    .enable      (port_enable),
    .test_enable (test_mode),
    .gated_clk   (macro_clk)
  );

  fakeram7_2048x39 u_macro (
    .clk     (macro_clk),
    .ce_in   (port_enable),
    .we_in   (port_write),
    .addr_in (port_address),
    .wd_in   (port_write_data),
    .rd_out  (read_data)
  );

endmodule
