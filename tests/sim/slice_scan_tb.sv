`timescale 1ns / 1ps

module slice_scan_tb;

  logic       core_clk = 0;
  logic [3:0] scan_in;
  wire  [3:0] scan_out;
  logic       done;

  always #5 core_clk = !core_clk;

  rob_slice dut (
    .core_clk    (core_clk),
    .slice_rst_n (1'b0),
    .in_valid    (1'b0),
    .in_op       (1'b0),
    .in_hdr      (96'd0),
    .in_local    (9'd0),
    .in_init_seq (16'd0),
    .in_credit   (),
    .out_valid   (),
    .out_hdr     (),
    .out_credit  (1'b0),
    .init_done   (),
    .idle        (),
    .used_slots  (),
    .drop_late   (),
    .drop_dup    (),
    .drop_full   (),
    .drop_flush  (),
    .mbist_run   (1'b0),
    .mbist_done  (),
    .mbist_fail  (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_driver #(.CHAINS(4)) u_driver (
    .clk      (core_clk),
    .scan_out (scan_out),
    .scan_in  (scan_in),
    .done     (done)
  );

  initial begin
    int errors;
    wait (done);
    errors = 0;
    for (int chain = 0; chain < 4; chain++) begin
      errors += u_driver.errors[chain];
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
