module rob_top (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        arr_valid,
  input  logic [95:0] arr_hdr,
  output logic        arr_ready,

  output logic        rel0_valid,
  output logic [95:0] rel0_hdr,
  input  logic        rel0_ready,
  output logic        rel1_valid,
  output logic [95:0] rel1_hdr,
  input  logic        rel1_ready,

  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic        pwr_vddr_en,
  input  logic        pwr_vddr_good,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  logic        mutant_arr_ready;
  logic        mutant_rel0_valid;
  logic [95:0] mutant_rel0_hdr;
  logic        mutant_rel1_valid;
  logic [95:0] mutant_rel1_hdr;
  logic [31:0] mutant_apb_prdata;
  logic        mutant_apb_pready;
  logic        mutant_apb_pslverr;
  logic        mutant_tdo;
  logic        mutant_pwr_vddr_en;
  logic [19:0] mutant_scan_out;

  // the bench sees only the unchanged copy
  ref_rob_top u_ref (.*);

  mutant_rob_top u_mutant (
    .*,
    .arr_ready   (mutant_arr_ready),
    .rel0_valid  (mutant_rel0_valid),
    .rel0_hdr    (mutant_rel0_hdr),
    .rel1_valid  (mutant_rel1_valid),
    .rel1_hdr    (mutant_rel1_hdr),
    .apb_prdata  (mutant_apb_prdata),
    .apb_pready  (mutant_apb_pready),
    .apb_pslverr (mutant_apb_pslverr),
    .tdo         (mutant_tdo),
    .pwr_vddr_en (mutant_pwr_vddr_en),
    .scan_out    (mutant_scan_out)
  );

  // compare from the end of the first core and APB resets on, and tdo from the end of the first TAP reset
  bit     core_released = 0;
  bit     apb_released = 0;
  bit     tap_released = 0;
  bit     armed = 0;
  longint comparisons = 0;
  longint mismatches = 0;
  real    first_mismatch = -1.0;

  always @(posedge rst_n) core_released = 1;
  always @(posedge apb_rst_n) apb_released = 1;
  always @(posedge trst_n) tap_released = 1;

  always @(posedge core_clk) begin
    if (core_released && apb_released && rst_n) armed = 1;
  end

  task automatic compare_port(input string edge_name, input string port, input logic [95:0] reference,
                              input logic [95:0] mutant);
    if (reference === mutant) return;
    mismatches++;
    if (first_mismatch < 0) first_mismatch = $realtime;
    if (mismatches <= 20) begin
      $display("COMPARE mismatch at %0.3f ns (%s): %s reference %0h mutant %0h", $realtime, edge_name, port, reference,
               mutant);
    end
  endtask

  task automatic compare_ports(input string edge_name);
    if (!armed) return;
    comparisons++;
    compare_port(edge_name, "arr_ready", arr_ready, mutant_arr_ready);
    compare_port(edge_name, "rel0_valid", rel0_valid, mutant_rel0_valid);
    compare_port(edge_name, "rel0_hdr", rel0_hdr, mutant_rel0_hdr);
    compare_port(edge_name, "rel1_valid", rel1_valid, mutant_rel1_valid);
    compare_port(edge_name, "rel1_hdr", rel1_hdr, mutant_rel1_hdr);
    compare_port(edge_name, "apb_prdata", apb_prdata, mutant_apb_prdata);
    compare_port(edge_name, "apb_pready", apb_pready, mutant_apb_pready);
    compare_port(edge_name, "apb_pslverr", apb_pslverr, mutant_apb_pslverr);
    if (tap_released) compare_port(edge_name, "tdo", tdo, mutant_tdo);
    compare_port(edge_name, "pwr_vddr_en", pwr_vddr_en, mutant_pwr_vddr_en);
    compare_port(edge_name, "scan_out", scan_out, mutant_scan_out);
  endtask

  always @(posedge core_clk) compare_ports("core_clk rise");
  always @(negedge core_clk) compare_ports("core_clk fall");
  always @(posedge apb_clk) compare_ports("apb_clk rise");
  always @(negedge apb_clk) compare_ports("apb_clk fall");
  always @(posedge tck) compare_ports("tck rise");
  always @(negedge tck) compare_ports("tck fall");

  // internal signals named with --watch, counted in core_clk cycles
  `include "watch.svh"

  final begin
    $display("COMPARE %0d port comparisons, %0d mismatches, first at %0.3f ns", comparisons, mismatches,
             first_mismatch);
  end

endmodule
