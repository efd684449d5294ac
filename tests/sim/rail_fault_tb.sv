`timescale 1ns / 100fs
`include "probes.svh"

module rail_fault_tb;

  localparam real APB_HALF = 5.0;
  localparam int  ORDERED_PEERS = 8;
  localparam int  BYPASS_FIRST = 100;
  localparam int  BYPASS_PEERS = 4;
  localparam int  PEERS = 2048;
  localparam int  SEQUENCES = 4096;

  // regulator: good 200 ns after the request rises and low 50 ns after it falls
  localparam real RAIL_RISE_NS = 200.0;
  localparam real RAIL_FALL_NS = 50.0;
  localparam real GLITCH_NS = 40.0;

  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_PEER_INDEX = 12'h010;
  localparam logic [11:0] REG_PEER_DATA = 12'h014;
  localparam logic [11:0] REG_ORDERED_OFF = 12'h070;
  localparam logic [11:0] REG_LOST = 12'h074;

  localparam logic [31:0] STATUS_ON = 32'h7;
  localparam logic [31:0] STATUS_STOPPING = 32'h20;
  localparam logic [31:0] STATUS_RAIL_FAULT = 32'h40;

  // figures from the script
  real core_period;
  real pin_ns;
  real clamp_ns;
  real reset_path_ns;
  real aperture_ns;
  real bound_ns;
  int  phase_count;
  real phases [8];
  bit  run_power_cycle;
  bit  run_reset_case;

  initial begin
    if (!$value$plusargs("core_period_ns=%f", core_period) || !$value$plusargs("pin_ns=%f", pin_ns) ||
        !$value$plusargs("clamp_ns=%f", clamp_ns) || !$value$plusargs("reset_path_ns=%f", reset_path_ns) ||
        !$value$plusargs("aperture_ns=%f", aperture_ns) || !$value$plusargs("phases=%d", phase_count)) begin
      $display("FAIL the bench was started without its figures");
      $display("RAIL FAULT FAIL");
      $finish;
    end
    for (int index = 0; index < phase_count; index++) begin
      real phase;
      if (!$value$plusargs($sformatf("phase%0d=%%f", index), phase)) begin
        $display("FAIL no phase %0d given", index);
        $finish;
      end
      phases[index] = phase;
    end
    run_power_cycle = $test$plusargs("power_cycle");
    run_reset_case = $test$plusargs("reset_case");
    bound_ns = pin_ns + 3.0 * core_period + clamp_ns;
    $display("detection bound %0.3f ns = %0.3f pin + 3 x %0.3f + %0.3f clamp path", bound_ns, pin_ns, core_period,
             clamp_ns);
    $display("VDDR held %0.3f ns after pwr_vddr_en falls", reset_path_ns);
  end

  // clocks; core_clk stops and starts only while low
  logic core_clk_free = 0;
  bit   clock_running = 1;
  wire  core_clk = core_clk_free & clock_running;
  logic apb_clk = 0;

  initial begin
    #0.001;
    forever #(core_period / 2.0) core_clk_free = !core_clk_free;
  end

  always #(APB_HALF) apb_clk = !apb_clk;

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
  logic        lanes_ready = 1;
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

  rob_top dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .arr_valid     (arr_valid),
    .arr_hdr       (arr_hdr),
    .arr_ready     (arr_ready),
    .rel0_valid    (rel0_valid),
    .rel0_hdr      (rel0_hdr),
    .rel0_ready    (lanes_ready),
    .rel1_valid    (rel1_valid),
    .rel1_hdr      (rel1_hdr),
    .rel1_ready    (lanes_ready),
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

  wire         data_isolate = `DATA_ISOLATE;
  wire         status_isolate = `STATUS_ISOLATE;
  wire [491:0] clamp_outputs;
  `include "clamp_outputs.svh"
  wire [3:0]   slice_rst_n = {dut.u_slice3.slice_rst_n, dut.u_slice2.slice_rst_n, dut.u_slice1.slice_rst_n,
                              dut.u_slice0.slice_rst_n};
  wire [3:0]   slice_init_done = {dut.u_slice3.init_done, dut.u_slice2.init_done, dut.u_slice1.init_done,
                                  dut.u_slice0.init_done};

  // results
  int errors = 0;
  int x_errors = 0;
  bit watching = 0;

  task automatic fail(input string message);
    if (errors < 40) begin
      $display("FAIL %s at %0.3f ns", message, $realtime);
    end
    errors++;
  endtask

  // rail
  // rail_lost stands for VDDR out of range: every slice output is unknown, and the slices' flops and
  // memories come back holding random values. The regulator drops good on its own in a fault case.
  bit  rail_lost = 0;
  bit  fault_active = 0;
  int  request_changes = 0;
  int  rise_token = 0;
  int  fall_token = 0;
  int  hold_token = 0;
  int  scrambles = 0;

  always @(pwr_vddr_en) begin
    request_changes++;
    if (pwr_vddr_en === 1'b1) begin
      rise_token <= #(RAIL_RISE_NS) request_changes;
    end else begin
      fault_active = 0;
      hold_token <= #(reset_path_ns) request_changes;
      fall_token <= #(RAIL_FALL_NS) request_changes;
    end
  end

  always @(rise_token) begin
    if (rise_token == request_changes && pwr_vddr_en === 1'b1 && !fault_active) begin
      rail_lost = 0;
      pwr_vddr_good = 1;
    end
  end

  always @(hold_token) begin
    if (hold_token == request_changes) begin
      rail_lost = 1;
    end
  end

  always @(fall_token) begin
    if (fall_token == request_changes) begin
      pwr_vddr_good = 0;
    end
  end

  function automatic bit in_slice(input string scope);
    return scope.len() > 25 && scope.substr(0, 24) == "rail_fault_tb.dut.u_slice";
  endfunction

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

  int rail_losses = 0;

  always @(rail_lost) begin
    if (rail_lost) begin
      if (watching) begin
        rail_losses++;
      end
      `FORCE_X(u_slice0)
      `FORCE_X(u_slice1)
      `FORCE_X(u_slice2)
      `FORCE_X(u_slice3)
    end else begin
      scrambles++;
      `RELEASE_OUTPUTS(u_slice0)
      `RELEASE_OUTPUTS(u_slice1)
      `RELEASE_OUTPUTS(u_slice2)
      `RELEASE_OUTPUTS(u_slice3)
    end
  end

  // no unknown passes a clamp or reaches a top output
  // A change is judged 1 ps later, so that the order of events inside one time step is not taken for a fault.
  task automatic report_unknown(input string where);
    if (x_errors < 10) begin
      $display("FAIL unknown %s at %0.3f ns: clamps %b/%b, arr_ready %b rel0_valid %b rel1_valid %b pwr_vddr_en %b",
               where, $realtime, data_isolate, status_isolate, arr_ready, rel0_valid, rel1_valid, pwr_vddr_en);
      $display("     rel0_hdr %h rel1_hdr %h scan_out %h", rel0_hdr, rel1_hdr, scan_out);
    end
    x_errors++;
  endtask

  function automatic bit clamps_unknown();
    return (^clamp_outputs) === 1'bx;
  endfunction

  // each signal alone, because iverilog's $isunknown can report a known concatenation as unknown
  function automatic bit core_outputs_unknown();
    return $isunknown(arr_ready) || $isunknown(rel0_valid) || $isunknown(rel0_hdr) || $isunknown(rel1_valid) ||
           $isunknown(rel1_hdr) || $isunknown(pwr_vddr_en) || $isunknown(scan_out);
  endfunction

  function automatic bit apb_outputs_unknown();
    return $isunknown(apb_prdata) || $isunknown(apb_pready) || $isunknown(apb_pslverr) || $isunknown(tdo);
  endfunction

  always @(clamp_outputs) begin
    if (watching && clamps_unknown()) begin
      #0.001;
      if (clamps_unknown()) begin
        report_unknown("after a clamp");
      end
    end
  end

  always @(arr_ready, rel0_valid, rel0_hdr, rel1_valid, rel1_hdr, pwr_vddr_en, scan_out) begin
    if (watching && core_outputs_unknown()) begin
      #0.001;
      if (core_outputs_unknown()) begin
        report_unknown("at a core output");
      end
    end
  end

  always @(negedge core_clk) begin
    if (watching && (clamps_unknown() || core_outputs_unknown())) begin
      report_unknown("sampled at a clamp or core output");
    end
  end

  always @(negedge apb_clk) begin
    if (watching && apb_outputs_unknown()) begin
      report_unknown("at an APB or TAP output");
    end
  end

  // a run that has gone unknown stops early instead of running into the watchdog
  always @(negedge apb_clk) begin
    if (x_errors > 200) begin
      $display("FAIL %0d unknown samples, the run stops at %0.1f ns", x_errors, $realtime);
      $display("RAIL FAULT FAIL");
      $finish;
    end
  end

  // slices reinitialize before isolation releases
  // The status clamp may open only after slice_rst_n has been low for 16 cycles with the rail good, and the data
  // clamp only after every slice has raised init_done since its reset ended. Both are sampled on the falling edge.
  int good_reset_cycles = 0;
  int init_step [4];

  always @(negedge core_clk) begin
    if (rail_lost || pwr_vddr_good !== 1'b1) begin
      good_reset_cycles = 0;
    end else if (slice_rst_n === 4'b0000) begin
      good_reset_cycles++;
    end
    for (int s = 0; s < 4; s++) begin
      if (slice_rst_n[s] !== 1'b1) begin
        init_step[s] = 0;
      end else if (init_step[s] == 0) begin
        init_step[s] = 1;
      end else if (init_step[s] == 1 && slice_init_done[s] === 1'b0) begin
        init_step[s] = 2;
      end else if (init_step[s] == 2 && slice_init_done[s] === 1'b1) begin
        init_step[s] = 3;
      end
    end
  end

  int status_openings = 0;
  int data_openings = 0;

  always @(negedge status_isolate) begin
    if (watching) begin
      #0.001;
      status_openings++;
      if (rail_lost || pwr_vddr_good !== 1'b1 || slice_rst_n !== 4'b1111 || good_reset_cycles < 16) begin
        fail($sformatf("status clamp opened with rail lost %b, good %b, slice_rst_n %b, %0d good cycles of reset",
                       rail_lost, pwr_vddr_good, slice_rst_n, good_reset_cycles));
      end
    end
  end

  always @(negedge data_isolate) begin
    if (watching) begin
      #0.001;
      data_openings++;
      if (rail_lost || status_isolate !== 1'b0 || init_step[0] != 3 || init_step[1] != 3 || init_step[2] != 3 ||
          init_step[3] != 3) begin
        fail($sformatf("data clamp opened with rail lost %b, status clamp %b, init steps %0d %0d %0d %0d", rail_lost,
                       status_isolate, init_step[0], init_step[1], init_step[2], init_step[3]));
      end
    end
  end

  // the fault edge
  real fault_started = -1.0;
  real clamps_closed_at = -1.0;

  always @(data_isolate, status_isolate, fault_started) begin
    if (fault_started >= 0.0 && clamps_closed_at < 0.0 && data_isolate === 1'b1 && status_isolate === 1'b1) begin
      clamps_closed_at = $realtime;
    end
  end

  // the rail request must stay low from a fault until software clears RAIL_FAULT
  bit request_held_low = 0;

  always @(posedge pwr_vddr_en) begin
    if (request_held_low) begin
      fail("pwr_vddr_en rose before RAIL_FAULT was cleared");
    end
  end

  // release order
  // Bypass peers lose nothing and leave in order. An ordered peer leaves in order while its entry is in force.
  // From a fault until its entry is written again, each of its headers may come out at most once, from the bypass
  // or the merge in any order, or be lost.
  logic [15:0] next_release [PEERS];
  bit          strict [ORDERED_PEERS];
  bit          released_seen [ORDERED_PEERS * SEQUENCES];
  int          released = 0;
  int          released_bypass = 0;
  int          released_ordered = 0;
  int          released_while_lost = 0;

  initial begin
    for (int peer = 0; peer < PEERS; peer++) begin
      next_release[peer] = 16'd0;
    end
    for (int peer = 0; peer < ORDERED_PEERS; peer++) begin
      strict[peer] = 1;
    end
  end

  function automatic logic [63:0] match_bits(input int peer, input logic [15:0] seq);
    return {16'hA5C3, 5'd0, 11'(peer), 16'h0F0F, seq};
  endfunction

  logic [15:0] next_send [PEERS];

  task automatic take_release(input logic [95:0] hdr);
    int peer;
    int seq;
    peer = hdr[90:80];
    seq = hdr[79:64];
    released++;
    if (rail_lost) begin
      released_while_lost++;
    end
    if (hdr[63:0] !== match_bits(peer, hdr[79:64])) begin
      fail($sformatf("peer %0d released sequence %0d with match bits %h", peer, seq, hdr[63:0]));
    end
    if (peer < ORDERED_PEERS) begin
      released_ordered++;
      if (seq >= SEQUENCES || seq >= next_send[peer] || released_seen[peer * SEQUENCES + seq]) begin
        fail($sformatf("peer %0d released sequence %0d, never sent or released before", peer, seq));
      end else begin
        released_seen[peer * SEQUENCES + seq] = 1;
      end
      if (strict[peer]) begin
        if (hdr[79:64] !== next_release[peer]) begin
          fail($sformatf("peer %0d released sequence %0d, expected %0d", peer, seq, next_release[peer]));
        end
        next_release[peer] = hdr[79:64] + 16'd1;
      end
    end else begin
      released_bypass++;
      if (hdr[79:64] !== next_release[peer]) begin
        fail($sformatf("bypass peer %0d released sequence %0d, expected %0d", peer, seq, next_release[peer]));
      end
      next_release[peer] = hdr[79:64] + 16'd1;
    end
  endtask

  always @(posedge core_clk) begin
    if (watching && lanes_ready) begin
      if (rel0_valid === 1'b1) begin
        take_release(rel0_hdr);
      end
      if (rel1_valid === 1'b1) begin
        take_release(rel1_hdr);
      end
    end
  end

  // arrival
  logic [95:0] send_queue [$];
  int          sent = 0;
  int          sent_bypass = 0;
  int          sent_ordered = 0;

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

  // two headers of one peer, the later sequence first, so that the slice buffers one
  function automatic void queue_swapped(input int peer);
    send_queue.push_back(header(peer, next_send[peer] + 16'd1));
    send_queue.push_back(header(peer, next_send[peer]));
    next_send[peer] += 16'd2;
  endfunction

  always @(posedge core_clk) begin
    if (arr_valid && arr_ready === 1'b1) begin
      sent++;
      if (arr_hdr[90:80] < ORDERED_PEERS) begin
        sent_ordered++;
      end else begin
        sent_bypass++;
      end
      arr_valid <= 1'b0;
    end
    if ((!arr_valid || arr_ready === 1'b1) && send_queue.size() > 0) begin
      arr_valid <= 1'b1;
      arr_hdr   <= send_queue.pop_front();
    end
  end

  // bypass traffic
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
      fail($sformatf("APB %s of %h ended with pslverr %b", write ? "write" : "read", address, apb_pslverr));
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

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_transfer(0, address, 32'd0, data);
  endtask

  task automatic wait_status(input logic [31:0] value, input logic [31:0] mask, input int limit, input string what,
                             output logic [31:0] status);
    int tries;
    tries = 0;
    forever begin
      apb_read(REG_STATUS, status);
      if ((status & mask) === (value & mask)) begin
        break;
      end
      tries++;
      if (tries > limit) begin
        fail($sformatf("%s: STATUS reads %h", what, status));
        break;
      end
    end
  endtask

  task automatic bring_up(input string what);
    logic [31:0] status;
    wait_status(STATUS_ON, 32'h67, 100, what, status);
    $display("%s: STATUS %h at %0.1f ns", what, status, $realtime);
  endtask

  // entries are written with the next sequence to be sent, so every ordered peer starts afresh
  task automatic map_ordered_peers();
    for (int peer = 0; peer < ORDERED_PEERS; peer++) begin
      logic [27:0] entry;
      entry = {next_send[peer], 9'(peer / 4), 2'(peer % 4), 1'b1};
      apb_write(REG_PEER_INDEX, 32'(peer));
      apb_write(REG_PEER_DATA, 32'(entry));
      next_release[peer] = next_send[peer];
      strict[peer] = 1;
    end
  endtask

  task automatic ordered_burst();
    for (int peer = 0; peer < ORDERED_PEERS; peer++) begin
      queue_swapped(peer);
      queue_next(peer);
    end
  endtask

  task automatic ordered_traffic(input int bursts);
    repeat (bursts) begin
      ordered_burst();
      repeat (30) @(negedge core_clk);
    end
  endtask

  task automatic drain(input int limit, input string what);
    int waited;
    waited = 0;
    while ((send_queue.size() > 0 || arr_valid || released_bypass != sent_bypass) && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (send_queue.size() > 0 || arr_valid || released_bypass != sent_bypass) begin
      fail($sformatf("%s: %0d bypass headers accepted, %0d released", what, sent_bypass, released_bypass));
    end
  endtask

  task automatic bypass_flow(input int cycles, input string what);
    int earlier;
    earlier = released_bypass;
    repeat (cycles) @(negedge core_clk);
    if (released_bypass - earlier < cycles / 2) begin
      fail($sformatf("%s: %0d bypass headers released in %0d cycles", what, released_bypass - earlier, cycles));
    end
    $display("%s: %0d bypass headers released in %0d cycles", what, released_bypass - earlier, cycles);
  endtask

  // fault injection
  // The regulator lowers good at the fault's start. The pin reaches the synchronizer pin_ns later, with the
  // phase to the next core_clk edge that the case asks for. A phase inside the aperture resolves to the old
  // value, so the change is applied just after that edge. The slice outputs go unknown exactly bound_ns after
  // the start, and both clamps must have closed by then: the netlist has no delays, so the clamp-enable path
  // that the bound counts is the margin between the closing edge and the unknown.
  real fault_margin;
  real fault_detection;

  task automatic rail_fault(input real phase, input bit recovers);
    real edge_time;
    real start;
    bit  closed_before;
    @(posedge core_clk);
    edge_time = $realtime + 3.0 * core_period;
    start = edge_time - phase - pin_ns;
    #(start - $realtime);
    for (int peer = 0; peer < ORDERED_PEERS; peer++) begin
      strict[peer] = 0;
    end
    clamps_closed_at = -1.0;
    closed_before = data_isolate === 1'b1 && status_isolate === 1'b1;
    fault_active = 1;
    fault_started = $realtime;
    #(pin_ns);
    if (phase <= aperture_ns) begin
      @(posedge core_clk);
      #0.001;
    end
    pwr_vddr_good = 0;
    #(fault_started + bound_ns - $realtime);
    if (data_isolate !== 1'b1 || status_isolate !== 1'b1) begin
      fail($sformatf("clamps %b/%b when the rail left its range %0.3f ns after good fell", data_isolate,
                     status_isolate, bound_ns));
    end
    rail_lost = 1;
    fault_detection = clamps_closed_at < 0.0 || closed_before ? -1.0 : clamps_closed_at - fault_started;
    fault_margin = clamps_closed_at < 0.0 ? -1.0 : fault_started + bound_ns - clamps_closed_at;
    fault_started = -1.0;
    if (fault_detection > pin_ns + 3.0 * core_period + aperture_ns + 0.001) begin
      fail($sformatf("clamps closed %0.3f ns after good fell, later than the pin bound and three cycles",
                     fault_detection));
    end
    if (recovers) begin
      #(GLITCH_NS);
      fault_active = 0;
      rail_lost = 0;
      pwr_vddr_good = 1;
    end
  endtask

  task automatic expect_fault(input string what);
    logic [31:0] status;
    request_held_low = 1;
    wait_status(STATUS_RAIL_FAULT, STATUS_RAIL_FAULT | 32'h3, 40, what, status);
    if (status[6] !== 1'b1 || status[1:0] !== 2'd0 || pwr_vddr_en !== 1'b0) begin
      fail($sformatf("%s: STATUS %h, pwr_vddr_en %b after the fault", what, status, pwr_vddr_en));
    end
  endtask

  task automatic clear_fault(input string what);
    logic [31:0] status;
    apb_read(REG_STATUS, status);
    if (status[6] !== 1'b1) begin
      fail($sformatf("%s: RAIL_FAULT reads 0 before it was cleared", what));
    end
    request_held_low = 0;
    apb_write(REG_STATUS, STATUS_RAIL_FAULT);
    apb_read(REG_STATUS, status);
    if (status[6] !== 1'b0) begin
      fail($sformatf("%s: STATUS %h after RAIL_FAULT was cleared", what, status));
    end
  endtask

  int case_errors;
  int case_sent;
  int case_released;

  task automatic case_start();
    case_errors = errors + x_errors;
    case_sent = sent_ordered;
    case_released = released_ordered;
  endtask

  task automatic case_end(input string state, input real phase);
    logic [31:0] lost;
    logic [31:0] ordered_off;
    string timing;
    apb_read(REG_LOST, lost);
    apb_write(REG_LOST, 32'd0);
    apb_read(REG_ORDERED_OFF, ordered_off);
    apb_write(REG_ORDERED_OFF, 32'd0);
    if (state == "restoring" && lost !== 32'd0) begin
      fail($sformatf("LOST %0d after a low good in restoring, which is no fault", lost));
    end
    if (fault_detection < 0.0) begin
      timing = "clamps already closed";
    end else begin
      timing = $sformatf("clamps closed %0.3f ns after good fell, %0.3f ns before the bound", fault_detection,
                         fault_margin);
    end
    $display("case %s phase %0.3f: %s; LOST %0d ORDERED_OFF %0d, ordered accepted %0d released %0d; %s", state,
             phase, timing, lost, ordered_off, sent_ordered - case_sent, released_ordered - case_released,
             errors + x_errors == case_errors ? "pass" : "FAIL");
  endtask

  // the four states, at one phase; each case leaves the sequencer where the next one needs it
  task automatic fault_cases(input real phase);
    logic [31:0] status;

    // stopping, held there by the lanes
    case_start();
    bypass_running = 1;
    ordered_traffic(2);
    lanes_ready = 0;
    ordered_burst();
    repeat (20) @(negedge core_clk);
    apb_write(REG_CTRL, 32'h0);
    wait_status(STATUS_STOPPING, STATUS_STOPPING, 40, "stop", status);
    rail_fault(phase, 0);
    repeat (30) @(negedge core_clk);
    lanes_ready = 1;
    expect_fault("fault in stopping");
    bypass_flow(100, "after the fault in stopping");
    case_end("stopping", phase);
    clear_fault("fault in stopping");
    repeat (100) @(negedge core_clk);
    if (pwr_vddr_en !== 1'b0) begin
      fail("the rail was requested after a fault in stopping with SLICES_ON clear");
    end
    apb_write(REG_CTRL, 32'h1);

    // initializing, in the bring-up that the write has started
    case_start();
    wait (slice_rst_n === 4'b1111);
    repeat (40) @(negedge core_clk);
    rail_fault(phase, 0);
    expect_fault("fault in initializing");
    bypass_flow(100, "after the fault in initializing");
    case_end("initializing", phase);
    clear_fault("fault in initializing");

    // restoring: good drops for a while after it rose, which only restarts the reset hold
    case_start();
    wait (pwr_vddr_good === 1'b1);
    repeat (4) @(negedge core_clk);
    rail_fault(phase, 1);
    bring_up("after the low good in restoring");
    case_end("restoring", phase);
    map_ordered_peers();
    ordered_traffic(2);

    // on, with the lanes held from before the fault until the rail is good again, so that restoring must wait
    // for the merge to drain the headers that it took from the slices
    case_start();
    lanes_ready = 0;
    ordered_burst();
    repeat (20) @(negedge core_clk);
    rail_fault(phase, 0);
    expect_fault("fault in on");
    clear_fault("fault in on");
    wait (pwr_vddr_good === 1'b1);
    repeat (40) @(negedge core_clk);
    if (slice_rst_n !== 4'b0000) begin
      fail("restoring ended while the lanes held the merge's slice queues");
    end
    lanes_ready = 1;
    bypass_flow(300, "after the fault in on");
    case_end("on", phase);
    bring_up("after the fault in on");
    map_ordered_peers();
    ordered_traffic(2);
  endtask

  // release 1.0's power cycle under traffic
  task automatic power_cycle();
    logic [31:0] status;
    case_start();
    ordered_traffic(3);
    repeat (100) @(negedge core_clk);
    apb_write(REG_CTRL, 32'h0);
    wait_status(32'h0, 32'h23, 100, "power-down", status);
    wait (pwr_vddr_good === 1'b0);
    bypass_flow(600, "rail off");
    apb_write(REG_CTRL, 32'h1);
    bring_up("power-up again");
    map_ordered_peers();
    ordered_traffic(3);
    repeat (100) @(negedge core_clk);
    $display("case power_cycle phase 0.000: rail switched off by CTRL; ordered accepted %0d released %0d; %s",
             sent_ordered - case_sent, released_ordered - case_released,
             errors + x_errors == case_errors ? "pass" : "FAIL");
  endtask

  // rst_n with core_clk stopped: both clamps close and the rail request falls without a clock edge
  task automatic reset_case();
    case_start();
    bypass_running = 0;
    drain(4000, "before the reset");
    repeat (100) @(negedge core_clk);
    @(negedge core_clk_free);
    clock_running = 0;
    #5.0;
    rst_n = 0;
    #0.001;
    if (data_isolate !== 1'b1 || status_isolate !== 1'b1 || pwr_vddr_en !== 1'b0) begin
      fail($sformatf("rst_n with core_clk stopped: clamps %b/%b, pwr_vddr_en %b", data_isolate, status_isolate,
                     pwr_vddr_en));
    end
    if (arr_ready !== 1'b0 || rel0_valid !== 1'b0 || rel1_valid !== 1'b0) begin
      fail($sformatf("rst_n with core_clk stopped: arr_ready %b rel0_valid %b rel1_valid %b", arr_ready,
                     rel0_valid, rel1_valid));
    end
    #100.0;
    if (!rail_lost || data_isolate !== 1'b1 || status_isolate !== 1'b1) begin
      fail($sformatf("rst_n with core_clk stopped, 100 ns on: rail lost %b, clamps %b/%b", rail_lost, data_isolate,
                     status_isolate));
    end
    @(negedge core_clk_free);
    clock_running = 1;
    #200.0;
    @(negedge core_clk);
    rst_n = 1;
    for (int peer = 0; peer < ORDERED_PEERS; peer++) begin
      next_release[peer] = next_send[peer];
    end
    wait (arr_ready === 1'b1);
    $display("arrival ready again at %0.1f ns", $realtime);
    apb_write(REG_CTRL, 32'h1);
    bring_up("power-up after the reset");
    map_ordered_peers();
    bypass_running = 1;
    ordered_traffic(3);
    repeat (100) @(negedge core_clk);
    $display("case reset_clock_stopped phase 0.000: clamps closed and rail request low with rst_n; %s",
             errors + x_errors == case_errors ? "pass" : "FAIL");
  endtask

  initial begin
    logic [31:0] value;

    // resets at their minimum lengths, with the rail off
    rst_n = 0;
    apb_rst_n = 0;
    trst_n = 0;
    #0.0001;
    rail_lost = 1;
    #100.0;
    trst_n = 1;
    apb_rst_n = 1;
    #100.0;
    @(negedge core_clk);
    rst_n = 1;
    repeat (10) @(negedge core_clk);
    watching = 1;

    wait (arr_ready === 1'b1);
    $display("arrival ready at %0.1f ns", $realtime);
    apb_write(REG_CTRL, 32'h1);
    bring_up("power-up");
    map_ordered_peers();
    bypass_running = 1;
    ordered_traffic(2);

    if (run_power_cycle) begin
      power_cycle();
    end
    for (int index = 0; index < phase_count; index++) begin
      fault_cases(phases[index]);
    end
    if (run_reset_case) begin
      reset_case();
    end

    repeat (200) @(negedge core_clk);
    bypass_running = 0;
    drain(4000, "final drain");
    repeat (100) @(negedge core_clk);

    $display("%0d headers sent, %0d released, %0d while the rail was lost; bypass %0d of %0d; ordered %0d of %0d",
             sent, released, released_while_lost, released_bypass, sent_bypass, released_ordered, sent_ordered);
    $display("rail lost %0d times, status clamp opened %0d times, data clamp %0d times, %0d unknown samples",
             rail_losses, status_openings, data_openings, x_errors);
    if (errors == 0 && x_errors == 0) begin
      $display("RAIL FAULT PASS");
    end else begin
      $display("RAIL FAULT FAIL");
    end
    $finish;
  end

  initial begin
    #100000.0;
    $display("FAIL watchdog at %0.1f ns", $realtime);
    $display("RAIL FAULT FAIL");
    $finish;
  end

endmodule
