`timescale 1ns / 1ps
`include "probes.svh"

module top_scan_tb;

  logic        core_clk = 0;
  logic        apb_clk = 0;
  logic        tck = 0;
  logic        rst_n = 0;
  logic        trst_n = 0;
  logic        pwr_vddr_good = 0;
  wire         pwr_vddr_en;
  logic [19:0] scan_in;
  wire  [19:0] scan_out;
  logic        done;
  int          rail_errors = 0;
  int          clamp_errors = 0;

  // shift runs core_clk and apb_clk together at 10 ns
  always #5 core_clk = !core_clk;
  always #5 apb_clk = !apb_clk;

  rob_top dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .arr_valid     (1'b0),
    .arr_hdr       (96'd0),
    .arr_ready     (),
    .rel0_valid    (),
    .rel0_hdr      (),
    .rel0_ready    (1'b0),
    .rel1_valid    (),
    .rel1_hdr      (),
    .rel1_ready    (1'b0),
    .apb_clk       (apb_clk),
    .apb_rst_n     (1'b0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (),
    .pwr_vddr_en   (pwr_vddr_en),
    .pwr_vddr_good (pwr_vddr_good),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_driver #(.CHAINS(20)) u_driver (
    .clk      (core_clk),
    .scan_out (scan_out),
    .scan_in  (scan_in),
    .done     (done)
  );

  // regulator: good 100 ns after the request rises, low 20 ns after it falls
  always @(pwr_vddr_en) begin
    if (pwr_vddr_en === 1'b1) begin
      pwr_vddr_good <= #100 1'b1;
    end else begin
      pwr_vddr_good <= #20 1'b0;
    end
  end

  initial begin
    #30 trst_n = 1;
    rst_n = 1;
  end

  // the rail request and both clamp enables are watched on every edge of the shift
  always @(negedge core_clk) begin
    if ($realtime > 150.0) begin
      if (pwr_vddr_en !== 1'b1 || pwr_vddr_good !== 1'b1) begin
        if (rail_errors < 3) begin
          $display("FAIL rail at %0t ns: pwr_vddr_en %b, pwr_vddr_good %b", $time, pwr_vddr_en, pwr_vddr_good);
        end
        rail_errors++;
      end
      if (`DATA_CLAMP !== 1'b0 || `STATUS_CLAMP !== 1'b0) begin
        if (clamp_errors < 3) begin
          $display("FAIL clamps at %0t ns: data clamp enable %b, status clamp enable %b", $time, `DATA_CLAMP,
                   `STATUS_CLAMP);
        end
        clamp_errors++;
      end
    end
  end

  initial begin
    int errors;
    wait (done);
    errors = rail_errors + clamp_errors;
    for (int chain = 0; chain < 20; chain++) begin
      errors += u_driver.errors[chain];
      if (u_driver.lengths[chain] == 0) begin
        errors++;
      end
    end
    if (rail_errors == 0 && clamp_errors == 0) begin
      $display("rail held and clamps open for %0d cycles", u_driver.cycle - 1);
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
