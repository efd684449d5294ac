`timescale 1ns / 1ps

module isolation_tb;

  localparam real CORE_HALF = 0.5555;
  localparam real APB_HALF = 5.0;
  localparam int  ORDERED_PEERS = 8;
  localparam int  BYPASS_FIRST = 100;
  localparam int  BYPASS_PEERS = 4;
  localparam int  PEERS = 2048;

  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_PEER_INDEX = 12'h010;
  localparam logic [11:0] REG_PEER_DATA = 12'h014;
  localparam logic [11:0] REG_ORDERED_OFF = 12'h070;

  logic        core_clk = 0;
  logic        apb_clk = 0;
  logic        rst_n;
  logic        apb_rst_n;
  logic        trst_n;
  logic        arr_valid = 0;
  logic [95:0] arr_hdr = '0;
  wire         arr_ready;
  wire         rel0_valid;
  wire  [95:0] rel0_hdr;
  wire         rel1_valid;
  wire  [95:0] rel1_hdr;
  logic        apb_psel = 0;
  logic        apb_penable = 0;
  logic        apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         tdo;
  wire         pwr_vddr_en;
  logic        pwr_vddr_good = 0;
  wire  [19:0] scan_out;

  always #(CORE_HALF) core_clk = !core_clk;
  always #(APB_HALF) apb_clk = !apb_clk;

  rob_top dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .arr_valid     (arr_valid),
    .arr_hdr       (arr_hdr),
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
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .tck           (1'b0),
    .trst_n        (trst_n),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (tdo),
    .pwr_vddr_en   (pwr_vddr_en),
    .pwr_vddr_good (pwr_vddr_good),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  // regulator: good 200 ns after the request rises, low 50 ns after it falls
  // Each change of the request cancels the ones before it, so that a glitch of the request from a random
  // start does not leave good high with the request low.
  int request_changes = 0;
  int rise_token = 0;
  int fall_token = 0;

  always @(pwr_vddr_en) begin
    request_changes++;
    if (pwr_vddr_en === 1'b1) begin
      rise_token <= #200 request_changes;
    end else begin
      fall_token <= #50 request_changes;
    end
  end

  always @(rise_token) begin
    if (rise_token == request_changes && pwr_vddr_en === 1'b1) begin
      pwr_vddr_good = 1'b1;
    end
  end

  always @(fall_token) begin
    if (fall_token == request_changes) begin
      pwr_vddr_good = 1'b0;
    end
  end

  // every slice output is unknown while VDDR is requested off or not yet good
  wire rail_off = pwr_vddr_en !== 1'b1 || pwr_vddr_good !== 1'b1;

  `define RELEASE_OUTPUTS(slice) \
    release dut.slice.in_credit; \
    release dut.slice.out_valid; \
    release dut.slice.out_hdr; \
    release dut.slice.init_done; \
    release dut.slice.idle; \
    release dut.slice.used_slots; \
    release dut.slice.drop_late; \
    release dut.slice.drop_dup; \
    release dut.slice.drop_full; \
    release dut.slice.drop_flush; \
    release dut.slice.mbist_done; \
    release dut.slice.mbist_fail; \
    release dut.slice.scan_out;

  `define FORCE_X(slice) \
    force dut.slice.in_credit = 'x; \
    force dut.slice.out_valid = 'x; \
    force dut.slice.out_hdr = 'x; \
    force dut.slice.init_done = 'x; \
    force dut.slice.idle = 'x; \
    force dut.slice.used_slots = 'x; \
    force dut.slice.drop_late = 'x; \
    force dut.slice.drop_dup = 'x; \
    force dut.slice.drop_full = 'x; \
    force dut.slice.drop_flush = 'x; \
    force dut.slice.mbist_done = 'x; \
    force dut.slice.mbist_fail = 'x; \
    force dut.slice.scan_out = 'x;

  bit watching = 0;
  int rail_off_events = 0;

  always @(rail_off) begin
    if (rail_off) begin
      if (watching) begin
        rail_off_events++;
      end
      `FORCE_X(u_slice0)
      `FORCE_X(u_slice1)
      `FORCE_X(u_slice2)
      `FORCE_X(u_slice3)
    end else begin
      `RELEASE_OUTPUTS(u_slice0)
      `RELEASE_OUTPUTS(u_slice1)
      `RELEASE_OUTPUTS(u_slice2)
      `RELEASE_OUTPUTS(u_slice3)
    end
  end

  // results
  int errors = 0;
  int x_errors = 0;

  task automatic fail(input string message);
    if (errors < 20) begin
      $display("FAIL %s at %0.3f ns", message, $realtime);
    end
    errors++;
  endtask

  // no unknown at any top output once reset has settled
  always @(negedge core_clk) begin
    if (watching) begin
      // each signal is tested alone because iverilog's $isunknown can report a known concatenation as unknown
      if ($isunknown(arr_ready) || $isunknown(rel0_valid) || $isunknown(rel0_hdr) || $isunknown(rel1_valid) ||
          $isunknown(rel1_hdr) || $isunknown(pwr_vddr_en) || $isunknown(scan_out)) begin
        if (x_errors < 10) begin
          $display("FAIL unknown at a core output at %0.3f ns: arr_ready %b rel0_valid %b rel1_valid %b pwr_vddr_en %b",
                   $realtime, arr_ready, rel0_valid, rel1_valid, pwr_vddr_en);
          $display("     rel0_hdr %h rel1_hdr %h scan_out %h", rel0_hdr, rel1_hdr, scan_out);
        end
        x_errors++;
      end
    end
  end

  // a run that has gone unknown stops early instead of running into the watchdog
  always @(negedge core_clk) begin
    if (x_errors > 2000) begin
      $display("FAIL %0d unknown samples, the run stops at %0.1f ns", x_errors, $realtime);
      $display("ISOLATION FAIL");
      $finish;
    end
  end

  always @(negedge apb_clk) begin
    if (watching && ($isunknown(apb_prdata) || $isunknown(apb_pready) || $isunknown(apb_pslverr) || $isunknown(tdo))) begin
      if (x_errors < 10) begin
        $display("FAIL unknown at an APB or TAP output at %0.3f ns: prdata %h pready %b pslverr %b tdo %b",
                 $realtime, apb_prdata, apb_pready, apb_pslverr, tdo);
      end
      x_errors++;
    end
  end

  // release order: every peer sends its sequence numbers in order, so each must leave in order
  logic [15:0] next_release [PEERS];
  int          released = 0;
  int          released_while_off = 0;
  int          released_ordered_after = 0;
  bit          after_power_up = 0;

  initial begin
    for (int peer = 0; peer < PEERS; peer++) begin
      next_release[peer] = 16'd0;
    end
  end

  task automatic take_release(input logic [95:0] hdr);
    int peer;
    peer = hdr[90:80];
    if (hdr[79:64] !== next_release[peer] || hdr[63:0] !== match_bits(peer, hdr[79:64])) begin
      fail($sformatf("peer %0d released sequence %0d, expected %0d", peer, hdr[79:64], next_release[peer]));
    end
    next_release[peer] = hdr[79:64] + 16'd1;
    released++;
    if (rail_off) begin
      released_while_off++;
    end
    if (after_power_up && peer < ORDERED_PEERS) begin
      released_ordered_after++;
    end
  endtask

  always @(posedge core_clk) begin
    if (watching) begin
      if (rel0_valid === 1'b1) begin
        take_release(rel0_hdr);
      end
      if (rel1_valid === 1'b1) begin
        take_release(rel1_hdr);
      end
    end
  end

  // arrival
  function automatic logic [63:0] match_bits(input int peer, input logic [15:0] seq);
    return {16'hA5C3, 5'd0, 11'(peer), 16'h0F0F, seq};
  endfunction

  logic [95:0] send_queue [$];
  logic [15:0] next_send [PEERS];
  int          sent = 0;

  initial begin
    for (int peer = 0; peer < PEERS; peer++) begin
      next_send[peer] = 16'd0;
    end
  end

  function automatic logic [95:0] header(input int peer, input logic [15:0] seq);
    return {5'd0, 11'(peer), seq, match_bits(peer, seq)};
  endfunction

  function automatic void queue_next(input int peer);
    send_queue.push_back(header(peer, next_send[peer]));
    next_send[peer]++;
  endfunction

  // two headers of one peer, the later sequence first, so only a slice releases them in order
  function automatic void queue_swapped(input int peer);
    send_queue.push_back(header(peer, next_send[peer] + 16'd1));
    send_queue.push_back(header(peer, next_send[peer]));
    next_send[peer] += 16'd2;
  endfunction

  always @(posedge core_clk) begin
    if (arr_valid && arr_ready === 1'b1) begin
      sent++;
      arr_valid <= 1'b0;
    end
    if ((!arr_valid || arr_ready === 1'b1) && send_queue.size() > 0) begin
      arr_valid <= 1'b1;
      arr_hdr   <= send_queue.pop_front();
    end
  end

  // bypass traffic never stops
  bit bypass_running = 0;
  int bypass_turn = 0;

  always @(posedge core_clk) begin
    if (bypass_running && send_queue.size() < 4) begin
      queue_next(BYPASS_FIRST + bypass_turn);
      bypass_turn = (bypass_turn + 1) % BYPASS_PEERS;
    end
  end

  // apb master
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    int waited;
    @(negedge apb_clk);
    apb_psel = 1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_clk);
    apb_penable = 1;
    waited = 0;
    while (apb_pready !== 1'b1 && waited < 2000) begin
      @(negedge apb_clk);
      waited++;
    end
    read_data = apb_prdata;
    if (apb_pready !== 1'b1) begin
      fail($sformatf("APB access to %h never ended", address));
    end else if (apb_pslverr !== 1'b0) begin
      fail($sformatf("APB access to %h ended with pslverr %b", address, apb_pslverr));
    end
    @(negedge apb_clk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_transfer(1, address, data, unused);
  endtask

  task automatic wait_status(input logic [31:0] value, input logic [31:0] mask, input int limit, input string what);
    logic [31:0] status;
    int tries;
    tries = 0;
    forever begin
      apb_transfer(0, REG_STATUS, 32'd0, status);
      if ((status & mask) === (value & mask)) begin
        $display("%s: STATUS %h at %0.1f ns", what, status, $realtime);
        break;
      end
      tries++;
      if (tries > limit) begin
        fail($sformatf("%s: STATUS reads %h", what, status));
        break;
      end
    end
  endtask

  task automatic map_ordered_peers();
    for (int peer = 0; peer < ORDERED_PEERS; peer++) begin
      logic [27:0] entry;
      entry = {next_send[peer], 9'(peer / 4), 2'(peer % 4), 1'b1};
      apb_write(REG_PEER_INDEX, 32'(peer));
      apb_write(REG_PEER_DATA, 32'(entry));
    end
  endtask

  task automatic ordered_burst();
    for (int peer = 0; peer < ORDERED_PEERS; peer++) begin
      queue_swapped(peer);
      queue_next(peer);
    end
  endtask

  task automatic drain(input int limit, input string what);
    int waited;
    waited = 0;
    while ((send_queue.size() > 0 || arr_valid || released != sent) && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (released != sent) begin
      fail($sformatf("%s: %0d headers accepted, %0d released", what, sent, released));
    end
  endtask

  initial begin
    logic [31:0] value;

    // resets at their minimum lengths, asserted by an edge so that asynchronous resets act
    rst_n = 0;
    apb_rst_n = 0;
    trst_n = 0;
    #100.0;
    trst_n = 1;
    apb_rst_n = 1;
    #100.0;
    @(negedge core_clk);
    rst_n = 1;
    repeat (10) @(negedge core_clk);
    watching = 1;

    // peer table clear, then the slices into service
    wait (arr_ready === 1'b1);
    $display("arrival ready at %0.1f ns", $realtime);
    apb_write(REG_CTRL, 32'h1);
    wait_status(32'h7, 32'h7, 400, "power-up");
    map_ordered_peers();

    // ordered and bypass traffic through the slices
    bypass_running = 1;
    repeat (4) begin
      ordered_burst();
      repeat (40) @(negedge core_clk);
    end
    repeat (200) @(negedge core_clk);
    $display("before power-down: %0d sent, %0d released", sent, released);

    // rail off mid-traffic: ordered traffic stops, bypass traffic runs on
    apb_write(REG_CTRL, 32'h0);
    wait_status(32'h0, 32'h23, 400, "power-down");
    wait (pwr_vddr_good === 1'b0);
    $display("rail off at %0.1f ns", $realtime);
    value = released;
    repeat (1500) @(negedge core_clk);
    if (released - value < 750) begin
      fail($sformatf("only %0d bypass headers released in 1500 cycles with the rail off", released - value));
    end
    $display("rail off: %0d headers released in 1500 cycles", released - value);

    // rail on again, entries rewritten, ordered traffic resumes through the slices
    apb_write(REG_CTRL, 32'h1);
    wait_status(32'h7, 32'h7, 400, "power-up again");
    map_ordered_peers();
    after_power_up = 1;
    repeat (4) begin
      ordered_burst();
      repeat (40) @(negedge core_clk);
    end
    repeat (200) @(negedge core_clk);
    bypass_running = 0;
    drain(4000, "final drain");
    apb_transfer(0, REG_ORDERED_OFF, 32'd0, value);

    $display("%0d headers sent, %0d released, %0d while the rail was off, %0d ordered after power-up",
             sent, released, released_while_off, released_ordered_after);
    $display("ORDERED_OFF %0d, rail switched off %0d times after reset, %0d unknown samples", value, rail_off_events,
             x_errors);
    if (released_ordered_after != 4 * 3 * ORDERED_PEERS) begin
      fail($sformatf("%0d ordered headers released after power-up, expected %0d", released_ordered_after,
                     4 * 3 * ORDERED_PEERS));
    end
    if (released_while_off == 0) begin
      fail("nothing was released while the rail was off");
    end
    if (errors == 0 && x_errors == 0) begin
      $display("ISOLATION PASS");
    end else begin
      $display("ISOLATION FAIL");
    end
    $finish;
  end

  initial begin
    #60000.0;
    $display("FAIL watchdog at %0.1f ns", $realtime);
    $display("ISOLATION FAIL");
    $finish;
  end

endmodule
