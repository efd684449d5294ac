// a second MBIST start, timed so that slice 2 samples its run request low in the last drain cycle of the first
// run and high in the next, the one case in which start stuck at 0 keeps mbist_done high through a start
module mbist_restart_tb;
  import rob_tb_pkg::*;

  logic core_clk = 0, apb_clk = 0, tck = 0;
  logic rst_n = 0, apb_rst_n = 0, trst_n = 0, tms = 1, tdi = 0;
  logic arr_valid = 0, rel0_ready = 1, rel1_ready = 1;
  logic [95:0] arr_hdr = '0;
  logic apb_psel = 0, apb_penable = 0, apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic scan_en = 0, test_mode = 0;
  logic [19:0] scan_in = '0;
  wire arr_ready, rel0_valid, rel1_valid, apb_pready, apb_pslverr, tdo, pwr_vddr_en, pwr_vddr_good;
  wire [95:0] rel0_hdr, rel1_hdr;
  wire [31:0] apb_prdata;
  wire [19:0] scan_out;
  int errors = 0;

  always #0.5555 core_clk = ~core_clk;
  initial begin #1.3; forever #5 apb_clk = ~apb_clk; end

  rob_top dut (.*);
  rob_tb_regulator u_regulator (.enable(pwr_vddr_en), .force_low(1'b0), .rise_ns(300), .fall_ns(400), .good(pwr_vddr_good));

  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data);
    @(negedge apb_clk);
    apb_psel = 1; apb_penable = 0; apb_pwrite = write; apb_paddr = address; apb_pwdata = data;
    @(negedge apb_clk);
    apb_penable = 1;
    forever begin
      #4.8;
      if (apb_pready === 1'b1) break;
      @(negedge apb_clk);
    end
    read_data = apb_prdata;
    @(negedge apb_clk);
    apb_psel = 0; apb_penable = 0;
  endtask

  // tck is driven here step by step: tms is set while tck is low, and the state moves on the rising edge
  task automatic tap_rise(input bit tms_value, input bit tdi_value, output bit tdo_value);
    tms = tms_value; tdi = tdi_value;
    #20 tck = 1; tdo_value = tdo;
    #20 tck = 0;
  endtask

  // from Run-Test/Idle or Update-IR to Update-IR, leaving tck low after the falling edge that loads the instruction
  task automatic ir_to_update(input logic [3:0] instruction, input bit from_idle);
    bit unused;
    tap_rise(1, 0, unused);
    tap_rise(1, 0, unused);
    tap_rise(0, 0, unused);
    tap_rise(0, 0, unused);
    for (int i = 0; i < 4; i++) tap_rise(i == 3, instruction[i], unused);
    tap_rise(1, 0, unused);
  endtask

  task automatic dr_scan(input int bits, output logic [63:0] data_out);
    bit unused;
    data_out = '0;
    tap_rise(1, 0, unused);
    tap_rise(0, 0, unused);
    tap_rise(0, 0, unused);
    for (int i = 0; i < bits; i++) tap_rise(i == bits - 1, 0, data_out[i]);
    tap_rise(1, 0, unused);
    tap_rise(0, 0, unused);
  endtask

  task automatic attempt(input int address_trigger, input bit stuck, output bit excited);
    logic [31:0] data;
    logic [63:0] status;
    bit unused;
    longint differ;
    rst_n = 0;
    #200;
    @(negedge core_clk) rst_n = 1;
    wait (arr_ready === 1'b1);
    apb(1, REG_CTRL, 32'h1, data);
    do apb(0, REG_STATUS, 0, data); while ((data & 32'h7) != 32'h7);
    stuck_128x64 = '{stuck, 93, 61, 1'b1};

    // BYPASS, then MBIST_RUN: the first start
    ir_to_update(IR_BYPASS, 1);
    ir_to_update(IR_MBIST_RUN, 0);
    // BYPASS drops the request, and MBIST_RUN waits in Update-IR for the rising edge that raises it again
    ir_to_update(IR_BYPASS, 0);
    ir_to_update(IR_MBIST_RUN, 0);
    if (dut.u_ref.u_slice2.u_mbist.sequencing !== 1'b1) begin
      $display("RESTART slice 2 no longer runs when the second start is ready");
      errors++;
    end
    if (dut.u_ref.u_slice2.u_mbist.element == 3'd5 && dut.u_ref.u_slice2.u_mbist.address >= 7'(address_trigger)) begin
      $display("RESTART slice 2 is past the trigger address when the second start is ready");
      errors++;
    end
    forever begin
      @(posedge core_clk);
      #0.1;
      if (dut.u_ref.u_slice2.u_mbist.element == 3'd5 && dut.u_ref.u_slice2.u_mbist.address == 7'(address_trigger)) break;
    end
    #0.1 tms = 0;
    tck = 1;
    #20 tck = 0;

    // follow both copies until the run is done
    differ = 0;
    repeat (2000) begin
      @(posedge core_clk);
      if (dut.u_ref.u_slice2.mbist_done !== dut.u_mutant.u_slice2.mbist_done) differ++;
    end
    excited = differ != 0;
    do begin
      repeat (50) @(negedge apb_clk);
      apb(0, REG_MBIST, 0, data);
    end while (!data[1]);
    ir_to_update(IR_MBIST_STATUS, 1);
    tap_rise(0, 0, unused);
    dr_scan(13, status);
    $display("RESTART trigger at address %0d, stuck cell %0d: slice 2 mbist_done differed in %0d of the next 2000 cycles, MBIST register %h, MBIST_STATUS %h",
             address_trigger, stuck, differ, data[12:0], status[12:0]);
    stuck_128x64.active = 0;
    ir_to_update(IR_BYPASS, 1);
    tap_rise(0, 0, unused);
  endtask

  initial begin
    bit excited;
    int hits;
    #100;
    apb_rst_n = 1;
    trst_n = 1;
    hits = 0;
    for (int stuck = 0; stuck < 2; stuck++) begin
      for (int trigger = 118; trigger <= 127; trigger++) begin
        attempt(trigger, stuck, excited);
        hits += excited;
      end
    end
    $display("RESTART %0d attempts excited the mutant, %0d harness errors", hits, errors);
    $finish;
  end
endmodule
