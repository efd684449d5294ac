module rob_sram_32x46 (
  input  logic        clk,
  input  logic        test_mode,

  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data,
  input  logic [45:0] write_mask,

  input  logic        mbist_enable,
  input  logic        mbist_read,
  input  logic        mbist_write,
  input  logic [4:0]  mbist_address,
  input  logic        mbist_data
);

  logic        port_read;
  logic [4:0]  port_read_address;
  logic        port_write;
  logic [4:0]  port_write_address;
  logic [45:0] port_write_data;
  logic [45:0] port_write_mask;
  logic        read_clk;
  logic        write_clk;

  // mbist mux
  assign port_read          = mbist_enable ? mbist_read : read_enable;
  assign port_read_address  = mbist_enable ? mbist_address : read_address;
  assign port_write         = mbist_enable ? mbist_write : write_enable;
  assign port_write_address = mbist_enable ? mbist_address : write_address;
  assign port_write_data    = mbist_enable ? {46{mbist_data}} : write_data;
  assign port_write_mask    = mbist_enable ? {46{1'b1}} : write_mask;

  // the macro charges energy on every clock edge, so each port clock runs only when used
  rob_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (port_read),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  rob_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (port_write),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  fakeregfile_32x46 u_macro (
    .rclk      (read_clk),
    .ren_in    (port_read),
    .raddr_in  (port_read_address),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (port_write),
    .waddr_in  (port_write_address),
    .wdata_in  (port_write_data),
    .wmask_in  (port_write_mask)
  );

endmodule
