`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CORE_HALF = 0.5555;
  localparam real APB_HALF = 5.0;
  localparam int  SETTLE_CYCLES = 10;
  localparam int  WATCH_CYCLES = 2600;

  logic        core_clk = 0;
  logic        apb_clk = 0;
  logic        rst_n = 0;
  logic        apb_rst_n = 0;
  logic        trst_n;
  logic        apb_psel = 0;
  logic        apb_penable = 0;
  logic [11:0] apb_paddr = 12'h008;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         arr_ready;
  wire         rel0_valid;
  wire         rel1_valid;
  wire  [95:0] rel0_hdr;
  wire  [95:0] rel1_hdr;
  wire         tdo;
  wire         pwr_vddr_en;
  wire  [19:0] scan_out;
  bit          watching = 0;
  bit          tap_watching = 0;
  int          errors = 0;
  int          checked = 0;

  always #(CORE_HALF) core_clk = !core_clk;
  always #(APB_HALF) apb_clk = !apb_clk;

  // tck is never toggled: the TAP must come out of trst_n alone
  rob_top dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .arr_valid     (1'b0),
    .arr_hdr       (96'd0),
    .arr_ready     (arr_ready),
    .rel0_valid    (rel0_valid),
    .rel0_hdr      (rel0_hdr),
    .rel0_ready    (1'b1),
    .rel1_valid    (rel1_valid),
    .rel1_hdr      (rel1_hdr),
    .rel1_ready    (1'b1),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (1'b0),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .tck           (1'b0),
    .trst_n        (trst_n),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (tdo),
    .pwr_vddr_en   (pwr_vddr_en),
    .pwr_vddr_good (1'b0),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  task automatic expect_known(input logic value, input string name);
    if ($isunknown(value)) begin
      if (errors < 10) begin
        $display("FAIL %s is %b at %0.3f ns", name, value, $realtime);
      end
      errors++;
    end
  endtask

  // core outputs
  always @(negedge core_clk) begin
    if (watching) begin
      expect_known(arr_ready, "arr_ready");
      expect_known(rel0_valid, "rel0_valid");
      expect_known(rel1_valid, "rel1_valid");
      expect_known(pwr_vddr_en, "pwr_vddr_en");
      checked++;
    end
  end

  // apb outputs
  always @(negedge apb_clk) begin
    if (watching) begin
      expect_known(apb_pready, "apb_pready");
      expect_known(apb_pslverr, "apb_pslverr");
      if (apb_pready === 1'b1 && $isunknown(apb_prdata)) begin
        $display("FAIL apb_prdata is %h as the read ends", apb_prdata);
        errors++;
      end
    end
  end

  always @(tdo) begin
    if (tap_watching) begin
      expect_known(tdo, "tdo");
    end
  end

  initial begin
    int waited;

    // resets at their minimum lengths; the planted fault leaves trst_n high from the start
    trst_n = $test$plusargs("skip_trst") ? 1'b1 : 1'b0;
    #100.0;
    trst_n = 1;
    apb_rst_n = 1;
    #100.0;
    @(negedge core_clk);
    rst_n = 1;
    tap_watching = 1;
    expect_known(tdo, "tdo");

    repeat (SETTLE_CYCLES) @(negedge core_clk);
    watching = 1;

    // one STATUS read while the peer table clears
    @(negedge apb_clk);
    apb_psel = 1;
    @(negedge apb_clk);
    apb_penable = 1;
    waited = 0;
    while (apb_pready !== 1'b1 && waited < 200) begin
      @(negedge apb_clk);
      waited++;
    end
    if (apb_pready !== 1'b1) begin
      $display("FAIL the STATUS read did not end in %0d apb_clk cycles", waited);
      errors++;
    end else begin
      $display("STATUS read %h after %0d apb_clk cycles, pslverr %b", apb_prdata, waited, apb_pslverr);
    end
    @(negedge apb_clk);
    apb_psel = 0;
    apb_penable = 0;

    while (checked < WATCH_CYCLES) begin
      @(negedge core_clk);
    end
    $display("arr_ready %b, rel0_valid %b, rel1_valid %b, pwr_vddr_en %b, apb_pready %b, apb_pslverr %b, tdo %b",
             arr_ready, rel0_valid, rel1_valid, pwr_vddr_en, apb_pready, apb_pslverr, tdo);
    $display("%0d core_clk cycles watched after reset", checked);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
