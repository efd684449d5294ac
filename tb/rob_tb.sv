module rob_tb;

  import rob_tb_pkg::*;

  localparam real APB_PERIOD = 10.0;
  localparam real TCK_PERIOD = 40.0;
  localparam real CORE_RESET_NS = 200.0;
  localparam real APB_RESET_NS = 100.0;
  localparam real TAP_RESET_NS = 100.0;
  localparam int TABLE_CLEAR_CYCLES = 2048;

  localparam int KIND_NORMAL = 0;
  localparam int KIND_BURST = 1;
  localparam int KIND_RATE = 2;

  localparam int LANES_READY = 0;
  localparam int LANES_STOPPED = 1;
  localparam int LANES_RANDOM = 2;

  // clocks
  real core_period = 1.111;
  logic core_clk = 0;
  bit core_clk_hold = 0;
  logic apb_clk = 0;
  logic tck = 0;
  bit tck_running = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.111;
    end
    // core_clk_hold stops the clock low
    forever begin
      #(core_period / 2.0);
      if (!core_clk_hold || core_clk) begin
        core_clk = ~core_clk;
      end
    end
  end

  initial begin
    #1.3;
    forever begin
      #(APB_PERIOD / 2.0);
      apb_clk = ~apb_clk;
    end
  end

  always begin
    if (tck_running) begin
      #(TCK_PERIOD / 2.0);
      tck = 1;
      #(TCK_PERIOD / 2.0);
      tck = 0;
    end else begin
      @(posedge tck_running);
    end
  end

  // design ports
  logic rst_n = 0;
  logic arr_valid = 0;
  logic [95:0] arr_hdr = '0;
  logic arr_ready;
  logic rel0_valid;
  logic [95:0] rel0_hdr;
  logic rel0_ready = 0;
  logic rel1_valid;
  logic [95:0] rel1_hdr;
  logic rel1_ready = 0;
  logic apb_rst_n = 0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic trst_n = 0;
  logic tms = 1;
  logic tdi = 0;
  logic tdo;
  logic pwr_vddr_en;
  logic pwr_vddr_good;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  int regulator_rise_ns = 300;
  int regulator_fall_ns = 400;
  logic rail_force_low = 0;

  rob_top dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .arr_valid     (arr_valid),
    .arr_hdr       (arr_hdr),
    .arr_ready     (arr_ready),
    .rel0_valid    (rel0_valid),
    .rel0_hdr      (rel0_hdr),
    .rel0_ready    (rel0_ready),
    .rel1_valid    (rel1_valid),
    .rel1_hdr      (rel1_hdr),
    .rel1_ready    (rel1_ready),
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
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .pwr_vddr_en   (pwr_vddr_en),
    .pwr_vddr_good (pwr_vddr_good),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  rob_tb_regulator u_regulator (
    .enable    (pwr_vddr_en),
    .force_low (rail_force_low),
    .rise_ns   (regulator_rise_ns),
    .fall_ns   (regulator_fall_ns),
    .good      (pwr_vddr_good)
  );

  // bench state
  rob_scoreboard model = new;
  string test_name = "";
  int seed = 1;
  int errors = 0;
  int shown = 0;
  real deadline_ns = 100000.0;
  bit monitor_on = 0;
  longint cycle = 0;
  longint core_edges = 0;

  function automatic void fail(string text);
    errors++;
    if (shown < 40) begin
      $display("ERROR at %0.1f ns: %s", $realtime, text);
      shown++;
    end
  endfunction

  initial begin
    forever begin
      #1000;
      if ($realtime > deadline_ns) begin
        $display("ERROR watchdog: %s still running at %0.1f ns", test_name, $realtime);
        $display("BENCH FAIL watchdog");
        $finish;
      end
      if (errors + model.errors > 200) begin
        $display("BENCH FAIL too many errors");
        $finish;
      end
    end
  end

  // arrival driver and release monitor, both on the falling edge
  logic [95:0] send_header[$];
  int send_kind[$];
  int send_idle[$];
  int arr_kind = KIND_NORMAL;
  bit arr_taken = 0;
  bit arrival_hold = 0;
  int arrival_gap_pct = 0;
  int queued_for[PEERS] = '{default: 0};
  longint valid_cycles = 0;
  longint accepted_cycles = 0;
  longint rate_valid = 0;
  longint rate_accepted = 0;
  int burst_stalls = 0;
  longint last_accept_cycle = 0;
  longint last_release_cycle = 0;
  int lane_mode = LANES_STOPPED;
  int lane_ready_pct = 50;
  int out_peak = 0;
  bit track_latency = 0;
  longint accept_cycle_of[logic [63:0]];
  int latency_last = 0;
  bit rel_waiting[2] = '{0, 0};
  logic [95:0] rel_held[2] = '{'0, '0};
  bit core_reset_held = 0;
  int apb_reset_edges = 0;
  bit directed_mode = 0;
  logic [15:0] file_expect[int][$];
  longint released_at[logic [26:0]];
  longint released_tag[logic [31:0]];
  bit log_accepts = 0;
  int refused_run = 0;
  int refused_longest = 0;
  longint accepted_at[int][$];
  bit track_edges = 0;
  longint accept_edge_of[logic [63:0]];

  always @(posedge apb_clk) begin
    apb_reset_edges <= apb_rst_n ? 0 : apb_reset_edges + 1;
    if (monitor_on && !apb_rst_n && apb_reset_edges >= 2 && apb_pready === 1'b1) begin
      fail("apb_pready high during apb_rst_n");
    end
  end

  always @(negedge rst_n) begin
    if (monitor_on) begin
      model.core_reset();
      model.maybe_mode = 1;
    end
    rel_waiting = '{0, 0};
  end

  // The port valids fall with rst_n itself, ahead of any core_clk edge, so a header waiting on a lane
  // is never taken by an edge that comes while rst_n is low.
  always @(negedge rst_n) begin
    if (monitor_on) begin
      #(core_period / 8.0);
      if (rst_n === 1'b0 && arr_ready === 1'b1) begin
        fail("arr_ready still high just after rst_n was asserted");
      end
      if (rst_n === 1'b0 && (rel0_valid === 1'b1 || rel1_valid === 1'b1)) begin
        fail($sformatf("release valid still high just after rst_n was asserted (rel0 %b, rel1 %b)", rel0_valid, rel1_valid));
      end
    end
  end

  always @(posedge rst_n) begin
    if (monitor_on) begin
      model.purge_maybe();
      model.maybe_mode = 0;
    end
  end

  function automatic void note_release(logic [95:0] hdr, int lane);
    int peer;
    peer = int'(hdr[90:80]);
    if (track_latency && accept_cycle_of.exists(hdr[63:0])) begin
      latency_last = int'(cycle - accept_cycle_of[hdr[63:0]]);
      accept_cycle_of.delete(hdr[63:0]);
    end
    if (directed_mode) begin
      released_at[{hdr[90:80], hdr[79:64]}] = cycle;
      released_tag[hdr[31:0]] = cycle;
    end
    if (directed_mode && file_expect.exists(peer)) begin
      if (file_expect[peer].size() == 0) begin
        fail($sformatf("peer %0d released seq %0d, which the case file does not list", peer, hdr[79:64]));
      end else begin
        if (file_expect[peer][0] != hdr[79:64]) begin
          fail($sformatf("peer %0d released seq %0d where the case file expects %0d", peer, hdr[79:64], file_expect[peer][0]));
        end
        void'(file_expect[peer].pop_front());
      end
    end
    void'(model.release_seen(hdr, lane, cycle));
    last_release_cycle = cycle;
  endfunction

  function automatic int route_of_arrival(input logic [95:0] hdr);
    logic [27:0] entry;
    entry = model.table_entry[hdr[90:80]];
    return entry[0] && model.in_service ? int'(entry[2:1]) : ROUTE_BYPASS;
  endfunction

  function automatic longint accepted_between(input int route, input longint first, input longint last);
    longint count;
    count = 0;
    if (accepted_at.exists(route)) begin
      foreach (accepted_at[route][index]) begin
        if (accepted_at[route][index] >= first && accepted_at[route][index] <= last) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  always @(negedge core_clk) begin
    int released;
    int route0;
    int route1;
    cycle++;

    // next header once the last one was taken, after its own idle cycles
    if (arr_taken || !arr_valid) begin
      arr_taken = 0;
      if (send_header.size() > 0 && send_idle[0] > 0) begin
        send_idle[0]--;
        arr_valid = 0;
      end else if (send_header.size() > 0 && !arrival_hold && (arrival_gap_pct == 0 || $urandom_range(99) >= arrival_gap_pct)) begin
        arr_hdr = send_header.pop_front();
        arr_kind = send_kind.pop_front();
        void'(send_idle.pop_front());
        arr_valid = 1;
      end else begin
        arr_valid = 0;
      end
    end

    // lane readiness
    if (lane_mode == LANES_READY) begin
      rel0_ready = 1;
      rel1_ready = 1;
    end else if (lane_mode == LANES_STOPPED) begin
      rel0_ready = 0;
      rel1_ready = 0;
    end else begin
      rel0_ready = $urandom_range(99) < lane_ready_pct;
      rel1_ready = $urandom_range(99) < lane_ready_pct;
    end

    if (monitor_on) begin
      // arr_ready and both release valids stay low for as long as rst_n is asserted
      if (!rst_n && core_reset_held) begin
        if (arr_ready === 1'b1) begin
          fail("arr_ready high during rst_n");
        end
        if (rel0_valid === 1'b1 || rel1_valid === 1'b1) begin
          fail("release valid high during rst_n");
        end
      end

      // held until taken
      if (rst_n && rel_waiting[0] && (rel0_valid !== 1'b1 || rel0_hdr !== rel_held[0])) begin
        fail("rel0 dropped or changed its header before the handshake");
      end
      if (rst_n && rel_waiting[1] && (rel1_valid !== 1'b1 || rel1_hdr !== rel_held[1])) begin
        fail("rel1 dropped or changed its header before the handshake");
      end
      rel_waiting[0] = rst_n && rel0_valid === 1'b1 && !rel0_ready;
      rel_waiting[1] = rst_n && rel1_valid === 1'b1 && !rel1_ready;
      rel_held[0] = rel0_hdr;
      rel_held[1] = rel1_hdr;
      core_reset_held = !rst_n;

      // one source never drives both lanes
      if (rel0_valid === 1'b1 && rel1_valid === 1'b1) begin
        route0 = model.route_of(rel0_hdr[63:0]);
        route1 = model.route_of(rel1_hdr[63:0]);
        if (route0 >= 0 && route0 == route1 && route0 != ROUTE_UNSURE) begin
          fail($sformatf("source %0d has headers on both lanes (peers %0d and %0d)", route0, rel0_hdr[90:80], rel1_hdr[90:80]));
        end
      end

      // arrival handshake on the coming edge
      refused_run = arr_valid && arr_ready !== 1'b1 ? refused_run + 1 : 0;
      if (refused_run > refused_longest) begin
        refused_longest = refused_run;
      end
      if (arr_valid) begin
        valid_cycles++;
        if (arr_kind == KIND_RATE) begin
          rate_valid++;
        end
      end
      if (arr_valid && arr_ready === 1'b1) begin
        arr_taken = 1;
        accepted_cycles++;
        if (arr_kind == KIND_RATE) begin
          rate_accepted++;
        end
        queued_for[arr_hdr[90:80]]--;
        if (track_latency) begin
          accept_cycle_of[arr_hdr[63:0]] = cycle;
        end
        if (log_accepts) begin
          accepted_at[route_of_arrival(arr_hdr)].push_back(cycle);
        end
        if (track_edges) begin
          accept_edge_of[arr_hdr[63:0]] = core_edges + 1;
        end
        model.accept(arr_hdr, cycle);
        last_accept_cycle = cycle;
      end else if (arr_valid && arr_kind == KIND_BURST) begin
        burst_stalls++;
      end

      // release handshakes on the coming edge
      released = 0;
      if (rel0_valid === 1'b1 && rel0_ready) begin
        note_release(rel0_hdr, 0);
        released++;
      end
      if (rel1_valid === 1'b1 && rel1_ready) begin
        note_release(rel1_hdr, 1);
        released++;
      end
      if (released > out_peak) begin
        out_peak = released;
      end
    end
  end

  // clock helpers
  task automatic cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic apb_cycles(input int count);
    repeat (count) @(negedge apb_clk);
  endtask

  // APB master
  bit apb_abort = 0;
  bit apb_busy = 0;
  real apb_end_ns = 0.0;
  longint apb_start_edge = 0;

  always @(negedge apb_rst_n) begin
    apb_abort = 1;
  end

  always @(posedge apb_rst_n) begin
    apb_abort = 0;
  end

  // at_once starts the setup phase in the current cycle; the caller stands on a falling edge
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data, input bit at_once,
                              output logic [31:0] read_data, output bit error, output bit ended);
    int waited;
    read_data = '0;
    error = 0;
    ended = 0;
    if (apb_busy) begin
      fail("bench started two APB transfers at once");
    end
    apb_busy = 1;
    if (!at_once) begin
      @(negedge apb_clk);
    end
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_start_edge = core_edges;
    @(negedge apb_clk);
    apb_penable = 1;
    waited = 0;
    forever begin
      #(APB_PERIOD / 2.0 - 0.2);
      if (apb_abort) begin
        break;
      end
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        ended = 1;
        break;
      end
      waited++;
      if (waited > 3000) begin
        fail($sformatf("APB %s of %h never ended", write ? "write" : "read", address));
        break;
      end
      @(negedge apb_clk);
    end
    apb_end_ns = $realtime;
    @(negedge apb_clk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_busy = 0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit ended;
    apb_transfer(1, address, data, 0, unused, error, ended);
    if (!ended || error) begin
      fail($sformatf("APB write of %h to %h: ended %0d, pslverr %0d", data, address, ended, error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit ended;
    apb_transfer(0, address, 0, 0, data, error, ended);
    if (!ended || error) begin
      fail($sformatf("APB read of %h: ended %0d, pslverr %0d", address, ended, error));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, data, value, mask));
    end
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address, input logic [31:0] data, input string what);
    logic [31:0] read_data;
    bit error;
    bit ended;
    apb_transfer(write, address, data, 0, read_data, error, ended);
    if (!ended || !error) begin
      fail($sformatf("%s: %s of %h ended %0d with pslverr %0d, expected an error", what, write ? "write" : "read", address, ended, error));
    end
  endtask

  // TAP master: tms and tdi change on the falling edge, tdo is taken on the rising edge
  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idle(input int count);
    bit unused;
    repeat (count) tap_step(0, 0, unused);
  endtask

  task automatic tap_reset_by_tms();
    bit unused;
    repeat (5) tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic tap_shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    bit unused;
    tap_step(1, 0, unused);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    for (int index = 0; index < 4; index++) begin
      tap_step(index == 3, instruction[index], captured[index]);
    end
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  task automatic tap_shift_dr(input int bits, input logic [63:0] data_in, output logic [63:0] data_out);
    bit unused;
    data_out = '0;
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    for (int index = 0; index < bits; index++) begin
      tap_step(index == bits - 1, data_in[index], data_out[index]);
    end
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  // the same scans with a stop in Pause after bit pause_at - 1
  task automatic tap_shift_paused(input bit instruction, input int bits, input int pause_at, input logic [63:0] data_in,
                                  output logic [63:0] data_out);
    bit unused;
    data_out = '0;
    tap_step(1, 0, unused);
    if (instruction) begin
      tap_step(1, 0, unused);
    end
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    for (int index = 0; index < bits; index++) begin
      tap_step(index == bits - 1 || index == pause_at - 1, data_in[index], data_out[index]);
      if (index == pause_at - 1 && index != bits - 1) begin
        tap_step(0, 0, unused);
        tap_step(0, 0, unused);
        tap_step(1, 0, unused);
        tap_step(0, 0, unused);
      end
    end
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  task automatic tap_load(input logic [3:0] instruction);
    logic [3:0] captured;
    tap_shift_ir(instruction, captured);
    if (captured !== 4'b0001) begin
      fail($sformatf("IR captured %b, expected 0001", captured));
    end
  endtask

  task automatic tap_expect_idcode(input string what);
    logic [63:0] data;
    tap_shift_dr(32, 64'h0, data);
    if (data[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("%s: IDCODE reads %h", what, data[31:0]));
    end
  endtask

  // a bypass register delays tdi by one bit and captures 0
  task automatic tap_expect_bypass(input string what);
    logic [63:0] data;
    logic [7:0] pattern;
    pattern = 8'($urandom);
    tap_shift_dr(9, {56'h0, pattern}, data);
    if (data[0] !== 1'b0 || data[8:1] !== pattern) begin
      fail($sformatf("%s: bypass register returned %b for %b", what, data[8:0], pattern));
    end
  endtask

  // traffic
  int unsigned tag_next = 1;
  logic [15:0] peer_next[PEERS];
  logic [15:0] plan[int][$];
  int mixer_peers[$];

  function automatic void send(input int peer, input logic [15:0] seq, input int kind, input int idle = 0);
    logic [63:0] match;
    match = {$urandom, tag_next};
    tag_next++;
    send_header.push_back(make_header(peer[10:0], seq, match, 5'($urandom)));
    send_kind.push_back(kind);
    send_idle.push_back(idle);
    queued_for[peer]++;
  endfunction

  function automatic void plan_block(input int peer, input int length, input int style, input bit extras);
    logic [15:0] base;
    logic [15:0] seqs[$];
    base = peer_next[peer];
    peer_next[peer] = base + 16'(length);
    if (style == 1) begin
      for (int index = 1; index < length; index++) begin
        seqs.push_back(base + 16'(index));
      end
      seqs.push_back(base);
    end else if (style == 2 && length >= 3) begin
      seqs.push_back(base + 16'd2);
      seqs.push_back(base + 16'd1);
      for (int index = 3; index < length; index++) begin
        seqs.push_back(base + 16'(index));
      end
      seqs.push_back(base);
    end else if (style == 3) begin
      for (int index = 0; index < length; index++) begin
        seqs.push_back(base + 16'(index));
      end
      for (int index = length - 1; index > 0; index--) begin
        int other;
        logic [15:0] keep;
        other = $urandom_range(index);
        keep = seqs[index];
        seqs[index] = seqs[other];
        seqs[other] = keep;
      end
    end else begin
      for (int index = 0; index < length; index++) begin
        seqs.push_back(base + 16'(index));
      end
    end
    foreach (seqs[index]) begin
      plan[peer].push_back(seqs[index]);
      if (extras && $urandom_range(99) < 8) begin
        plan[peer].push_back(seqs[$urandom_range(index)]);
      end
      if (extras && $urandom_range(99) < 4) begin
        plan[peer].push_back(base - 16'($urandom_range(40, 1)));
      end
    end
  endfunction

  function automatic int planned(input int peer);
    if (!plan.exists(peer)) begin
      return 0;
    end
    return plan[peer].size();
  endfunction

  function automatic void send_planned(input int peer, input int kind);
    send(peer, plan[peer].pop_front(), kind);
  endfunction

  // unit bring-up
  task automatic wait_arrival_ready(input int limit, output int waited);
    waited = 0;
    while (arr_ready !== 1'b1 && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (arr_ready !== 1'b1) begin
      fail($sformatf("arr_ready still low %0d cycles after reset", limit));
    end
  endtask

  task automatic start_unit(input bit slices_on);
    int waited;
    rst_n = 0;
    apb_rst_n = 0;
    trst_n = 0;
    tck_running = 1;
    #(CORE_RESET_NS + 23.0);
    monitor_on = 1;
    model.core_reset();
    trst_n = 1;
    apb_rst_n = 1;
    @(negedge core_clk);
    rst_n = 1;
    tap_idle(1);
    wait_arrival_ready(TABLE_CLEAR_CYCLES + 400, waited);
    apb_expect(REG_STATUS, 32'h10, 32'h3F, "after reset");
    if (slices_on) begin
      power_up();
    end
  endtask

  task automatic wait_status(input logic [31:0] value, input logic [31:0] mask, input int limit_ns, input string what);
    logic [31:0] data;
    real start;
    start = $realtime;
    forever begin
      apb_read(REG_STATUS, data);
      if ((data & mask) == (value & mask)) begin
        break;
      end
      if ($realtime - start > real'(limit_ns)) begin
        fail($sformatf("%s: STATUS reads %h, waiting for %h under mask %h", what, data, value, mask));
        break;
      end
    end
  endtask

  task automatic power_up();
    apb_write(REG_CTRL, 32'h1);
    wait_status(32'h7, 32'h7, 20000, "power-up");
    model.in_service = 1;
  endtask

  task automatic power_down();
    apb_write(REG_CTRL, 32'h0);
    model.power_off();
    wait_status(32'h0, 32'h23, 40000, "power-down");
  endtask

  task automatic configure_peer(input int peer, input bit ordered, input int slice, input int local_index, input logic [15:0] init_seq);
    logic [27:0] value;
    int waited;
    waited = 0;
    while (queued_for[peer] != 0 && waited < 20000) begin
      cycles(1);
      waited++;
    end
    if (queued_for[peer] != 0) begin
      fail($sformatf("peer %0d still has headers to send before its rewrite", peer));
    end
    value = peer_entry(ordered, slice, local_index, init_seq);
    apb_write(REG_PEER_INDEX, 32'(peer));
    apb_write(REG_PEER_DATA, 32'(value));
    model.peer_write(peer, value);
    peer_next[peer] = init_seq;
  endtask

  // wait until every header has been sent and every expected release seen
  task automatic quiesce(input string where, input int limit);
    int waited;
    int quiet;
    waited = 0;
    while ((send_header.size() > 0 || arr_valid) && waited < limit) begin
      cycles(1);
      waited++;
    end
    quiet = 0;
    while (waited < limit && quiet < 40) begin
      cycles(1);
      waited++;
      if (model.pending() == 0 && cycle - last_release_cycle > 2) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    if (waited >= limit) begin
      fail($sformatf("%s: traffic did not settle in %0d cycles (%0d headers queued, %0d releases owed)",
                     where, limit, send_header.size(), model.pending()));
      model.report_missing(where);
      model.mark_all_maybe();
      model.purge_maybe();
      file_expect.delete();
    end
  endtask

  // late and duplicate counts of one slice; their split is open for copies of a tail being drained
  task automatic check_drops(input int slice, input longint late, input longint duplicate, input longint either,
                             input longint full, input longint flush, input string where);
    logic [31:0] counts[4];
    for (int which = 0; which < 4; which++) begin
      apb_read(12'h030 + 12'(which * 16 + slice * 4), counts[which]);
    end
    if (longint'(counts[0]) < late || longint'(counts[0]) > late + either ||
        longint'(counts[0]) + longint'(counts[1]) != late + duplicate + either) begin
      fail($sformatf("%s: DROP_LATE%0d and DROP_DUP%0d read %0d and %0d, expected %0d and %0d with %0d either way",
                     where, slice, slice, counts[0], counts[1], late, duplicate, either));
    end
    if (counts[2] !== 32'(full)) begin
      fail($sformatf("%s: DROP_FULL%0d reads %0d, expected %0d", where, slice, counts[2], full));
    end
    if (counts[3] !== 32'(flush)) begin
      fail($sformatf("%s: DROP_FLUSH%0d reads %0d, expected %0d", where, slice, counts[3], flush));
    end
    for (int which = 0; which < 4; which++) begin
      if (counts[which] != 0) begin
        apb_write(12'h030 + 12'(which * 16 + slice * 4), $urandom);
      end
    end
    model.drop_late[slice] = 0;
    model.drop_dup[slice] = 0;
    model.drop_late_or_dup[slice] = 0;
    model.drop_full[slice] = 0;
    model.drop_flush[slice] = 0;
  endtask

  task automatic check_counters(input string where);
    logic [31:0] data;
    for (int slice = 0; slice < SLICES; slice++) begin
      check_drops(slice, model.drop_late[slice], model.drop_dup[slice], model.drop_late_or_dup[slice],
                  model.drop_full[slice], model.drop_flush[slice], where);
      if (model.in_service) begin
        apb_read(REG_USED_SLOTS + 12'(slice * 4), data);
        if (data !== 32'(model.used[slice])) begin
          fail($sformatf("%s: USED_SLOTS%0d reads %0d, expected %0d", where, slice, data, model.used[slice]));
        end
      end
    end
    apb_read(REG_ORDERED_OFF, data);
    if (data !== 32'(model.ordered_off)) begin
      fail($sformatf("%s: ORDERED_OFF reads %0d, expected %0d", where, data, model.ordered_off));
    end
    if (data != 0) begin
      apb_write(REG_ORDERED_OFF, 0);
    end
    apb_read(REG_LOST, data);
    if (data !== 32'(model.lost)) begin
      fail($sformatf("%s: LOST reads %0d, expected %0d", where, data, model.lost));
    end
    if (data != 0) begin
      apb_write(REG_LOST, 0);
    end
    model.clear_counters();
  endtask

  // At a quiet point after a rail fault, every header accepted for the slices has been released, counted in
  // a DROP register or counted in LOST, exactly once. The model knows which headers the slices still owed at
  // the fault, which it had buffered and which drops it expects. A header that the fault met before its
  // slice had judged it is in LOST instead of its DROP register, so each DROP register may read less than the
  // model expects, by as much as LOST then reads more. Headers of the window around the fault edge that went
  // to the slices have no expected outcome, and by_kind is cleared where the model cannot order a drop and
  // the fault.
  task automatic check_fault(input string where, input int window_missing, input bit by_kind);
    logic [31:0] counts[4];
    logic [31:0] data;
    longint dropped;
    longint owed;
    dropped = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int which = 0; which < 4; which++) begin
        apb_read(12'h030 + 12'(which * 16 + slice * 4), counts[which]);
        dropped += longint'(counts[which]);
      end
      if (by_kind && window_missing == 0 &&
          (longint'(counts[0]) + longint'(counts[1]) >
             model.drop_late[slice] + model.drop_dup[slice] + model.drop_late_or_dup[slice] ||
           longint'(counts[2]) > model.drop_full[slice] || longint'(counts[3]) > model.drop_flush[slice])) begin
        fail($sformatf("%s: slice %0d counts late %0d, duplicate %0d, full %0d and flush %0d, more than the %0d, %0d (%0d either way), %0d and %0d expected",
                       where, slice, counts[0], counts[1], counts[2], counts[3], model.drop_late[slice],
                       model.drop_dup[slice], model.drop_late_or_dup[slice], model.drop_full[slice], model.drop_flush[slice]));
      end
      for (int which = 0; which < 4; which++) begin
        if (counts[which] != 0) begin
          apb_write(12'h030 + 12'(which * 16 + slice * 4), 0);
        end
      end
    end
    apb_read(REG_ORDERED_OFF, data);
    if (data !== 32'(model.ordered_off)) begin
      fail($sformatf("%s: ORDERED_OFF reads %0d, expected %0d", where, data, model.ordered_off));
    end
    if (data != 0) begin
      apb_write(REG_ORDERED_OFF, 0);
    end
    owed = model.fault_owed() + longint'(window_missing) + model.predicted_drops() + model.lost;
    apb_read(REG_LOST, data);
    $display("INFO %s: LOST %0d and %0d drops for %0d never released, %0d buffered, %0d of the window and %0d drops expected",
             where, data, dropped, model.fault_missing(), model.fault_chained, window_missing, model.predicted_drops());
    if (longint'(data) + dropped != owed) begin
      fail($sformatf("%s: LOST reads %0d and the DROP registers %0d, where the slices owed %0d (%0d never released, %0d buffered, %0d of the window around the fault, %0d drops expected, %0d from a stop)",
                     where, data, dropped, owed, model.fault_missing(), model.fault_chained, window_missing,
                     model.predicted_drops(), model.lost));
    end
    if (data != 0) begin
      apb_write(REG_LOST, 0);
    end
    model.clear_counters();
    model.fault_chained = 0;
  endtask

  task automatic settle_and_check(input string where);
    logic [31:0] data;
    int polls;
    lane_mode = LANES_READY;
    quiesce(where, 60000);
    if (model.in_service) begin
      // a walk or a flush releases nothing, so it can keep a slice busy for a few hundred cycles after the
      // last release; idle is polled for about 1,800 cycles
      polls = 0;
      do begin
        apb_read(REG_STATUS, data);
        polls++;
      end while (!data[3] && polls < 20);
      if (!data[3]) begin
        fail($sformatf("%s: STATUS reads %h, still not idle", where, data));
      end else if (polls > 1) begin
        $display("INFO %s: idle at STATUS read %0d", where, polls);
      end
    end
    check_counters(where);
  endtask

  // a run can hold several tests, each from its own core reset, and only the last one ends it
  string test_part = "";
  int tests_after = 0;
  longint accepted_before = 0;
  longint released_before = 0;

  task automatic finish_run(input int least_accepted);
    int total;
    if (model.accepted_total - accepted_before < least_accepted) begin
      fail($sformatf("%s accepted only %0d headers, expected at least %0d", test_part,
                     model.accepted_total - accepted_before, least_accepted));
    end
    if (least_accepted > 0 && model.released_total == released_before) begin
      fail($sformatf("%s released nothing", test_part));
    end
    total = errors + model.errors;
    $display("INFO %s: %0d headers accepted (%0d ordered, %0d bypass), %0d released, %0d cycles",
             test_part, model.accepted_total, model.ordered_accepted, model.bypass_accepted, model.released_total, cycle);
    if (tests_after > 0) begin
      accepted_before = model.accepted_total;
      released_before = model.released_total;
      return;
    end
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, total);
    end
    $finish;
  endtask

  // peak workload: arrivals every cycle, mostly early headers, long chains draining
  task automatic test_workload();
    int stream_peer[16];
    int spare_peer[16];
    int stream;
    int peer;
    int style;
    int total;
    real rate;
    deadline_ns = 200000.0;
    start_unit(1);
    for (int index = 0; index < 32; index++) begin
      configure_peer(64 + index, 1, index % 4, (index / 4) * 13 + index % 4, 16'($urandom));
    end
    for (stream = 0; stream < 16; stream++) begin
      stream_peer[stream] = 64 + stream;
      spare_peer[stream] = 80 + stream;
    end
    lane_mode = LANES_READY;
    cycles(20);

    total = 16000;
    stream = 0;
    for (int count = 0; count < total; count++) begin
      if (count % 10 == 9) begin
        peer = 1600 + int'($urandom_range(15));
        send(peer, peer_next[peer], KIND_NORMAL);
        peer_next[peer]++;
        continue;
      end
      stream = (stream + 1) % 16;
      peer = stream_peer[stream];
      if (planned(peer) == 0) begin
        stream_peer[stream] = spare_peer[stream];
        spare_peer[stream] = peer;
        peer = stream_peer[stream];
        style = int'($urandom_range(99));
        plan_block(peer, int'($urandom_range(32, 12)), style < 50 ? 1 : style < 85 ? 2 : 0, 0);
      end
      send_planned(peer, KIND_NORMAL);
    end

    valid_cycles = 0;
    accepted_cycles = 0;
    out_peak = 0;
    while (send_header.size() > 0 || arr_valid) begin
      cycles(1);
    end
    rate = 100.0 * real'(accepted_cycles) / real'(valid_cycles);
    $display("INFO workload: %0d headers in %0d cycles with arr_valid high, %0d early", accepted_cycles, valid_cycles, model.early_total);
    settle_and_check("workload");
    $display("FIGURE in_rate_pct %0.2f", rate);
    $display("FIGURE out_peak %0d", out_peak);
    $display("FIGURE cycles %0d", cycle);
    if (rate < 99.0) begin
      fail($sformatf("arrival rate %0.2f%% under full load, the specification asks for 99", rate));
    end
    if (out_peak < 2) begin
      fail("never released two headers in one cycle");
    end
    finish_run(total);
  endtask

  // in-order header to an empty chain, unloaded, lanes ready
  task automatic test_latency();
    int peer;
    int worst;
    logic [15:0] init_seq;
    deadline_ns = 80000.0;
    start_unit(1);
    lane_mode = LANES_READY;
    track_latency = 1;
    worst = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int bank = 0; bank < 4; bank++) begin
        peer = 300 + slice * 4 + bank;
        init_seq = 16'($urandom);
        configure_peer(peer, 1, slice, 100 + slice * 8 + bank, init_seq);
        for (int index = 0; index < 2; index++) begin
          cycles(30);
          latency_last = -1;
          send(peer, init_seq + 16'(index), KIND_NORMAL);
          quiesce("latency", 2000);
          if (latency_last < 0) begin
            fail($sformatf("no latency measured for slice %0d", slice));
          end
          $display("INFO latency slice %0d bank %0d entry %s: %0d cycles", slice, bank, index ? "valid" : "new", latency_last);
          if (latency_last > worst) begin
            worst = latency_last;
          end
        end
      end
    end
    cycles(30);
    latency_last = -1;
    send(1700, 0, KIND_NORMAL);
    quiesce("bypass latency", 2000);
    $display("INFO latency bypass: %0d cycles", latency_last);
    $display("FIGURE inorder_latency_cycles %0d", worst);
    if (worst > 11) begin
      fail($sformatf("in-order latency %0d cycles, limit 11", worst));
    end
    if (worst != 9) begin
      $display("NOTE in-order latency is %0d cycles where the interface gives 9", worst);
    end
    track_latency = 0;
    settle_and_check("latency");
    finish_run(33);
  endtask

  // cases written by model/rob_model.py
  logic [63:0] case_words[0:16383];

  // The case file knows which copies were of a tail being drained, so it can be exact where the
  // scoreboard leaves the late and duplicate split open. The two must still agree on the sum.
  task automatic check_slice(input int slice, input int used, input logic [31:0] counts, input int open_split,
                             input string where);
    logic [31:0] data;
    longint late;
    longint duplicate;
    longint either;
    late = longint'(counts[31:24]);
    duplicate = longint'(counts[23:16]);
    either = longint'(open_split);
    if (model.drop_full[slice] != longint'(counts[15:8]) || model.drop_flush[slice] != longint'(counts[7:0])) begin
      fail($sformatf("%s: bench model counts full %0d and flush %0d in slice %0d, case file %0d and %0d",
                     where, model.drop_full[slice], model.drop_flush[slice], slice, counts[15:8], counts[7:0]));
    end
    if (model.drop_late[slice] + model.drop_dup[slice] + model.drop_late_or_dup[slice] != late + duplicate + either ||
        model.drop_late[slice] > late + either || model.drop_dup[slice] > duplicate + either ||
        late > model.drop_late[slice] + model.drop_late_or_dup[slice] ||
        duplicate > model.drop_dup[slice] + model.drop_late_or_dup[slice]) begin
      fail($sformatf("%s: bench model counts late %0d, duplicate %0d and %0d either way in slice %0d, case file %0d, %0d and %0d",
                     where, model.drop_late[slice], model.drop_dup[slice], model.drop_late_or_dup[slice], slice,
                     late, duplicate, either));
    end
    check_drops(slice, late, duplicate, either, longint'(counts[15:8]), longint'(counts[7:0]), where);
    if (model.used[slice] != used) begin
      fail($sformatf("%s: bench model holds %0d slots in slice %0d, case file %0d", where, model.used[slice], slice, used));
    end
    apb_read(REG_USED_SLOTS + 12'(slice * 4), data);
    if (data !== 32'(used)) begin
      fail($sformatf("%s: USED_SLOTS%0d reads %0d, expected %0d", where, slice, data, used));
    end
  endtask

  task automatic test_directed();
    logic [63:0] word;
    int kind;
    int first;
    int second;
    logic [31:0] third;
    string where;
    real rate;
    longint gap;
    logic [26:0] gap_from;
    int cases;
    int open_split[SLICES] = '{default: 0};
    deadline_ns = 300000.0;
    for (int index = 0; index < 16384; index++) begin
      case_words[index] = '0;
    end
    $readmemh("tests/cases/directed.mem", case_words);
    start_unit(1);
    model.exact_slots = 1;
    directed_mode = 1;
    lane_mode = LANES_READY;
    where = "directed";
    cases = 0;
    for (int index = 0; index < 16384; index++) begin
      word = case_words[index];
      kind = int'(word[63:60]);
      first = int'(word[59:48]);
      second = int'(word[47:32]);
      third = word[31:0];
      if (kind == 15 || kind == 0) begin
        break;
      end
      case (kind)
        1: configure_peer(first, third[0], int'(third[2:1]), int'(third[11:3]), third[27:12]);
        2: send(first, 16'(second), int'(third[1:0]));
        3: begin
          quiesce(where, 20000);
          foreach (file_expect[peer]) begin
            if (file_expect[peer].size() != 0) begin
              fail($sformatf("%s: peer %0d never released seq %0d listed in the case file", where, peer, file_expect[peer][0]));
              file_expect[peer].delete();
            end
          end
        end
        4: begin
          lane_mode = int'(third[1:0]);
          lane_ready_pct = int'(third[15:8]);
        end
        5: file_expect[first].push_back(16'(second));
        6: begin
          check_slice(first, second, third, open_split[first], where);
          open_split[first] = 0;
        end
        7: begin
          where = $sformatf("case %0d", third);
          cases++;
          burst_stalls = 0;
          rate_valid = 0;
          rate_accepted = 0;
          $display("INFO %s", where);
        end
        8: cycles(int'(third));
        9: begin
          if (burst_stalls != 0) begin
            fail($sformatf("%s: arr_ready dropped %0d times inside a back-to-back burst", where, burst_stalls));
          end
          if (rate_valid > 0) begin
            rate = 100.0 * real'(rate_accepted) / real'(rate_valid);
            $display("INFO %s: %0d headers accepted in %0d cycles (%0.1f%%)", where, rate_accepted, rate_valid, rate);
            if (rate < real'(third)) begin
              fail($sformatf("%s: arrival rate %0.1f%%, expected at least %0d%%", where, rate, third));
            end
          end
        end
        10: open_split[first] = int'(third);
        11: begin
          if (!released_at.exists({11'(first), 16'(second)}) || !released_at.exists(gap_from)) begin
            fail($sformatf("%s: peer %0d seq %0d or peer %0d seq %0d was not released", where,
                           gap_from[26:16], gap_from[15:0], first, second));
          end else begin
            gap = released_at[{11'(first), 16'(second)}] - released_at[gap_from];
            $display("INFO %s: peer %0d seq %0d left %0d cycles after peer %0d seq %0d", where, first, second, gap,
                     gap_from[26:16], gap_from[15:0]);
            if (gap > longint'(third)) begin
              fail($sformatf("%s: peer %0d seq %0d left %0d cycles after peer %0d seq %0d, expected at most %0d",
                             where, first, second, gap, gap_from[26:16], gap_from[15:0], third));
            end
          end
        end
        12: gap_from = {11'(first), 16'(second)};
        13: begin
          quiesce(where, 20000);
          regulator_rise_ns = 40;
          regulator_fall_ns = 40;
          power_down();
          if (model.lost != longint'(third)) begin
            fail($sformatf("%s: the bench model loses %0d headers at the stop, the case file %0d", where, model.lost, third));
          end
          apb_expect(REG_LOST, third, '1, $sformatf("%s: LOST after the stop", where));
          apb_write(REG_LOST, 0);
          model.lost = 0;
        end
        14: begin
          power_up();
          regulator_rise_ns = 300;
          regulator_fall_ns = 400;
        end
        default: fail($sformatf("case file word %0d has kind %0d", index, kind));
      endcase
    end
    if (cases < 10) begin
      fail($sformatf("the case file held only %0d cases", cases));
    end
    directed_mode = 0;
    settle_and_check("directed");
    finish_run(2000);
  endtask

  // random traffic, independent lane readiness and peer rewrites
  int ordered_set[$];
  int unordered_set[$];
  int location_owner[PEERS];

  function automatic void clear_owners();
    for (int location = 0; location < PEERS; location++) begin
      location_owner[location] = -1;
    end
  endfunction

  task automatic map_peers(input int count, input int first_peer, input int stride);
    int peer;
    int local_index;
    ordered_set.delete();
    for (int index = 0; index < count; index++) begin
      peer = (first_peer + index * stride) % PEERS;
      do begin
        local_index = int'($urandom_range(LOCALS - 1));
      end while (location_owner[(index % 4) * LOCALS + local_index] >= 0);
      location_owner[(index % 4) * LOCALS + local_index] = peer;
      configure_peer(peer, 1, index % 4, local_index, 16'($urandom));
      ordered_set.push_back(peer);
    end
  endtask

  function automatic void random_traffic(input int count, input int unordered_pct, input bit extras);
    int peer;
    for (int index = 0; index < count; index++) begin
      if (ordered_set.size() == 0 || int'($urandom_range(99)) < unordered_pct) begin
        peer = unordered_set[$urandom_range(unordered_set.size() - 1)];
        send(peer, peer_next[peer], KIND_NORMAL);
        peer_next[peer]++;
      end else begin
        peer = ordered_set[$urandom_range(ordered_set.size() - 1)];
        if (planned(peer) == 0) begin
          plan_block(peer, int'($urandom_range(12, 1)), int'($urandom_range(3)), extras);
        end
        send_planned(peer, KIND_NORMAL);
      end
    end
  endfunction

  // takes a peer out of the traffic, rewrites it, and puts it back
  task automatic rewrite_peer(input int peer, input bit ordered);
    int slice;
    int local_index;
    int found;
    found = -1;
    foreach (ordered_set[index]) begin
      if (ordered_set[index] == peer) begin
        found = index;
      end
    end
    if (found >= 0) begin
      ordered_set.delete(found);
    end
    if (plan.exists(peer)) begin
      plan[peer].delete();
    end
    for (int location = 0; location < PEERS; location++) begin
      if (location_owner[location] == peer) begin
        location_owner[location] = -1;
      end
    end
    slice = int'($urandom_range(3));
    do begin
      local_index = int'($urandom_range(LOCALS - 1));
    end while (location_owner[slice * LOCALS + local_index] >= 0);
    if (ordered) begin
      location_owner[slice * LOCALS + local_index] = peer;
    end
    configure_peer(peer, ordered, slice, local_index, 16'($urandom));
    if (ordered) begin
      ordered_set.push_back(peer);
    end
  endtask

  task automatic test_random();
    int lane_pct[8] = '{100, 60, 30, 90, 10, 75, 50, 100};
    int gap_pct[8] = '{0, 10, 30, 0, 50, 0, 20, 0};
    logic [31:0] data;
    int action;
    deadline_ns = 200000.0;
    start_unit(1);
    clear_owners();
    map_peers(24, 128, 61);
    for (int index = 0; index < 12; index++) begin
      unordered_set.push_back(1900 + index);
    end
    for (int phase = 0; phase < 8; phase++) begin
      lane_mode = LANES_RANDOM;
      lane_ready_pct = lane_pct[phase];
      arrival_gap_pct = gap_pct[phase];
      for (int step = 0; step < 200; step++) begin
        if (send_header.size() < 32) begin
          random_traffic(32, 12, 1);
        end
        cycles(8);
        if (step % 50 == 25) begin
          action = int'($urandom_range(3));
          if (action == 0) begin
            apb_expect(REG_STATUS, 32'h7, 32'h7, "STATUS under traffic");
          end else if (action == 1) begin
            rewrite_peer(ordered_set[$urandom_range(ordered_set.size() - 1)], $urandom_range(3) != 0);
          end else if (action == 2) begin
            apb_read(REG_USED_SLOTS + 12'($urandom_range(3) * 4), data);
          end else if (ordered_set.size() < 28) begin
            rewrite_peer(int'($urandom_range(1023, 512)), 1);
          end
        end
      end
      $display("INFO random phase %0d: lanes ready %0d%%, %0d accepted, %0d released so far", phase, lane_ready_pct,
               model.accepted_total, model.released_total);
    end
    arrival_gap_pct = 0;
    settle_and_check("random");
    finish_run(5000);
  endtask

  // register map, peer table and the peer-write hazards
  task automatic test_peers();
    logic [27:0] value;
    logic [31:0] data;
    int peers[$];
    logic [11:0] invalid[7] = '{12'h018, 12'h01C, 12'h078, 12'h07C, 12'h080, 12'h100, 12'hFFC};
    deadline_ns = 150000.0;
    start_unit(0);
    clear_owners();

    // register map
    apb_expect(REG_ID, ID_VALUE, '1, "ID");
    apb_expect_error(1, REG_ID, 32'h0, "write to ID");
    apb_expect(REG_ID, ID_VALUE, '1, "ID after a write");
    apb_write(REG_STATUS, '1);
    apb_expect_error(1, REG_MBIST, '1, "write to MBIST");
    apb_expect_error(1, REG_USED_SLOTS + 12'h8, '1, "write to USED_SLOTS2");
    apb_expect(REG_STATUS, 32'h10, '1, "STATUS after writes");
    foreach (invalid[index]) begin
      apb_expect_error(0, invalid[index], 0, "read of an unused offset");
      apb_expect_error(1, invalid[index], '1, "write to an unused offset");
    end
    apb_write(REG_CTRL, 32'hFFFF_FFFE);
    apb_expect(REG_CTRL, 32'h0, '1, "CTRL reserved bits");
    apb_write(REG_PEER_INDEX, 32'hFFFF_FFFF);
    apb_expect(REG_PEER_INDEX, 32'h7FF, '1, "PEER_INDEX width");
    apb_write(REG_PEER_DATA, 32'hFFFF_FFFF);
    apb_expect(REG_PEER_DATA, 32'h0FFF_FFFF, '1, "PEER_DATA width");
    model.peer_write(2047, 28'hFFF_FFFF);
    apb_write(REG_PEER_DATA, 32'h0);
    model.peer_write(2047, 28'h0);
    apb_expect(REG_PEER_INDEX, 32'h7FF, '1, "PEER_INDEX after a PEER_DATA write");

    // table contents, slices out of service
    for (int index = 0; index < 40; index++) begin
      int peer;
      peer = int'($urandom_range(2046));
      peers.push_back(peer);
      value = 28'($urandom);
      apb_write(REG_PEER_INDEX, 32'(peer));
      apb_write(REG_PEER_DATA, {4'hF, value});
      model.peer_write(peer, value);
    end
    foreach (peers[index]) begin
      apb_write(REG_PEER_INDEX, 32'(peers[index]));
      apb_expect(REG_PEER_DATA, 32'(model.table_entry[peers[index]]), '1, "peer table read-back");
      apb_write(REG_PEER_DATA, 32'h0);
      model.peer_write(peers[index], 28'h0);
    end

    // unmapping a peer with a two-entry chain touches nothing else
    power_up();
    lane_mode = LANES_READY;
    configure_peer(7, 1, 1, 5, 16'd100);
    configure_peer(300, 1, 0, 0, 16'd200);
    configure_peer(8, 1, 2, 6, 16'd50);
    configure_peer(9, 1, 1, 4, 16'd70);
    location_owner[0 * LOCALS + 0] = 300;
    location_owner[2 * LOCALS + 6] = 8;
    location_owner[1 * LOCALS + 4] = 9;
    location_owner[2 * LOCALS + 9] = 400;
    location_owner[3 * LOCALS + 17] = 401;
    send(7, 16'd100, KIND_NORMAL);
    send(7, 16'd102, KIND_NORMAL);
    send(7, 16'd103, KIND_NORMAL);
    send(300, 16'd200, KIND_NORMAL);
    send(300, 16'd201, KIND_NORMAL);
    send(300, 16'd203, KIND_NORMAL);
    for (int seq = 50; seq < 56; seq++) begin
      send(8, 16'(seq), KIND_NORMAL);
    end
    send(8, 16'd57, KIND_NORMAL);
    send(9, 16'd70, KIND_NORMAL);
    send(9, 16'd71, KIND_NORMAL);
    quiesce("before unmap", 4000);
    check_counters("before unmap");
    configure_peer(7, 0, 0, 0, 16'd0);
    if (model.used[1] != 0 || model.drop_flush[1] != 2) begin
      fail("bench model disagrees on the unmap");
    end
    check_counters("after unmap");
    send(300, 16'd202, KIND_NORMAL);
    send(8, 16'd56, KIND_NORMAL);
    send(9, 16'd72, KIND_NORMAL);
    send(7, 16'd101, KIND_NORMAL);
    send(7, 16'd104, KIND_NORMAL);
    settle_and_check("after unmap traffic");

    // swapping two live peers under traffic
    map_peers(12, 900, 5);
    unordered_set.delete();
    for (int index = 0; index < 6; index++) begin
      unordered_set.push_back(1800 + index);
    end
    configure_peer(400, 1, 2, 9, 16'd1000);
    configure_peer(401, 1, 3, 17, 16'd2000);
    lane_mode = LANES_RANDOM;
    lane_ready_pct = 70;
    for (int seq = 1000; seq < 1010; seq++) begin
      send(400, 16'(seq), KIND_NORMAL);
    end
    for (int seq = 1011; seq < 1015; seq++) begin
      send(400, 16'(seq), KIND_NORMAL);
    end
    for (int seq = 2000; seq < 2006; seq++) begin
      send(401, 16'(seq), KIND_NORMAL);
    end
    for (int seq = 2007; seq < 2010; seq++) begin
      send(401, 16'(seq), KIND_NORMAL);
    end
    random_traffic(300, 20, 0);
    configure_peer(400, 1, 3, 17, 16'd5000);
    configure_peer(401, 1, 2, 9, 16'd6000);
    random_traffic(200, 20, 0);
    for (int seq = 5001; seq < 5005; seq++) begin
      send(400, 16'(seq), KIND_NORMAL);
    end
    send(400, 16'd5000, KIND_NORMAL);
    for (int seq = 6000; seq < 6008; seq++) begin
      send(401, 16'(seq), KIND_NORMAL);
    end
    random_traffic(200, 20, 0);
    settle_and_check("after the swap");

    held_reset_order();
    settle_and_check("held peer resets");
    finish_run(700);
  endtask

  function automatic int free_local(input int slice, input int peer);
    int local_index;
    local_index = 300;
    while (location_owner[slice * LOCALS + local_index] >= 0) begin
      local_index++;
    end
    location_owner[slice * LOCALS + local_index] = peer;
    return local_index;
  endfunction

  // A peer reset that waits for its peer's drain keeps the new epoch's first header behind it, whichever
  // input-queue place it takes. Ops of a second peer, held behind that peer's own queued drain, fill the
  // places below it. The new initial sequence lies behind the drained peer's expected sequence, so a
  // header judged against the old entry would be dropped as late.
  task automatic held_reset_order();
    int drained;
    int other;
    int drained_local;
    logic [15:0] first_seq;
    logic [15:0] other_seq;
    logic [15:0] next_init;
    directed_mode = 1;
    for (int slice = 0; slice < SLICES; slice++) begin
      drained = 1400 + slice * 2;
      other = drained + 1;
      drained_local = free_local(slice, drained);
      configure_peer(drained, 1, slice, drained_local, 16'($urandom));
      configure_peer(other, 1, slice, free_local(slice, other), 16'($urandom));
      for (int place = 0; place < 7; place++) begin
        lane_mode = LANES_READY;
        first_seq = peer_next[drained];
        other_seq = peer_next[other];
        for (int offset = 1; offset <= 30; offset++) begin
          send(drained, first_seq + 16'(offset), KIND_NORMAL);
        end
        send(other, other_seq + 16'd1, KIND_NORMAL);
        quiesce("held reset, chains", 4000);

        lane_mode = LANES_STOPPED;
        send(drained, first_seq, KIND_NORMAL);
        send(other, other_seq, KIND_NORMAL);
        cycles(30);
        for (int index = 0; index < place; index++) begin
          send(other, other_seq + 16'(index + 1), KIND_NORMAL);
        end
        peer_next[other] = other_seq + 16'(place > 1 ? place + 1 : 2);
        cycles(20);
        next_init = first_seq - 16'd1000;
        configure_peer(drained, 1, slice, drained_local, next_init);
        send(drained, next_init, KIND_NORMAL);
        peer_next[drained] = next_init + 16'd1;
        cycles(20);
        if (released_at.exists({11'(drained), first_seq + 16'd30})) begin
          fail($sformatf("slice %0d place %0d: the drain ended before the peer reset arrived", slice, place));
        end
        lane_mode = LANES_READY;
        quiesce($sformatf("held reset, slice %0d place %0d", slice, place), 4000);
      end
    end
    directed_mode = 0;
  endtask

  // rail control
  always @(posedge pwr_vddr_en) begin
    if (monitor_on && test_mode == 0 && pwr_vddr_good === 1'b1) begin
      fail("pwr_vddr_en rose while pwr_vddr_good was still high");
    end
  end

  function automatic void send_in_order(input int peer, input int count);
    for (int index = 0; index < count; index++) begin
      send(peer, peer_next[peer], KIND_NORMAL);
      peer_next[peer]++;
    end
  endfunction

  task automatic rewrite_all(input int first_peer, input int count, input int first_local);
    for (int index = 0; index < count; index++) begin
      configure_peer(first_peer + index, 1, index % 4, first_local + index, 16'($urandom));
    end
  endtask

  function automatic void ordered_blocks(input int first_peer, input int count, input int blocks);
    for (int block = 0; block < blocks; block++) begin
      for (int index = 0; index < count; index++) begin
        plan_block(first_peer + index, int'($urandom_range(10, 2)), int'($urandom_range(3)), 0);
        while (planned(first_peer + index) > 0) begin
          send_planned(first_peer + index, KIND_NORMAL);
        end
        send_in_order(1950 + index % 8, 2);
      end
    end
  endfunction

  // The simulator builds a task into every place that calls it, so the long tasks that the rail and reset
  // cases call many times run in one process of their own, which each call starts and waits for.
  localparam int CALL_APB = 0;
  localparam int CALL_STATUS = 1;
  localparam int CALL_COUNTERS = 2;
  localparam int CALL_QUIESCE = 3;
  localparam int CALL_PEER = 4;
  localparam int CALL_POWER_UP = 5;
  localparam int CALL_POWER_DOWN = 6;
  localparam int CALL_FAULT = 7;

  int call_kind;
  string call_where;
  int call_number;
  int call_slice;
  int call_local;
  bit call_write;
  bit call_at_once;
  logic [11:0] call_address;
  logic [31:0] call_data;
  logic [31:0] call_mask;
  logic [31:0] call_read;
  bit call_error;
  bit call_ended;
  bit call_busy = 0;
  event call_start;

  always begin
    @(call_start);
    case (call_kind)
      CALL_APB: apb_transfer(call_write, call_address, call_data, call_at_once, call_read, call_error, call_ended);
      CALL_STATUS: wait_status(call_data, call_mask, call_number, call_where);
      CALL_COUNTERS: check_counters(call_where);
      CALL_QUIESCE: quiesce(call_where, call_number);
      CALL_PEER: configure_peer(call_number, call_write, call_slice, call_local, call_data[15:0]);
      CALL_POWER_UP: power_up();
      CALL_FAULT: check_fault(call_where, call_number, call_write);
      default: power_down();
    endcase
    call_busy = 0;
  end

  task automatic call(input int kind, input string where);
    call_kind = kind;
    call_where = where;
    call_busy = 1;
    ->call_start;
    wait (!call_busy);
  endtask

  task automatic reg_transfer(input bit write, input logic [11:0] address, input logic [31:0] data, input bit at_once,
                              output logic [31:0] read_data, output bit error, output bit ended);
    call_write = write;
    call_address = address;
    call_data = data;
    call_at_once = at_once;
    call(CALL_APB, "");
    read_data = call_read;
    error = call_error;
    ended = call_ended;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input string what);
    logic [31:0] unused;
    bit error;
    bit ended;
    reg_transfer(1, address, data, 0, unused, error, ended);
    if (!ended || error) begin
      fail($sformatf("%s: write of %h to %h ended %0d with pslverr %0d", what, data, address, ended, error));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit ended;
    reg_transfer(0, address, 0, 0, data, error, ended);
    if (!ended || error) begin
      fail($sformatf("read of %h: ended %0d, pslverr %0d", address, ended, error));
    end
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, data, value, mask));
    end
  endtask

  task automatic status_wait(input logic [31:0] value, input logic [31:0] mask, input string what);
    call_data = value;
    call_mask = mask;
    call_number = 30000;
    call(CALL_STATUS, what);
  endtask

  task automatic traffic_settle(input string where);
    call_number = 8000;
    call(CALL_QUIESCE, where);
  endtask

  task automatic fault_counters(input string where, input int window_missing, input bit by_kind);
    call_number = window_missing;
    call_write = by_kind;
    call(CALL_FAULT, where);
  endtask

  // rail faults
  // pwr_vddr_good reaches the sequencer through two synchronizer edges, and it acts at the third
  localparam int FAULT_EDGES = 3;

  real core_rise_ns = 0.0;
  longint vddr_en_fell_at = -1;
  longint vddr_en_rose_at = -1;
  int vddr_en_falls = 0;
  int vddr_en_rises = 0;
  string rail_case = "";

  always @(posedge core_clk) begin
    core_edges++;
    core_rise_ns = $realtime;
  end

  always @(negedge pwr_vddr_en) begin
    vddr_en_fell_at = core_edges;
    vddr_en_falls++;
  end

  always @(posedge pwr_vddr_en) begin
    vddr_en_rose_at = core_edges;
    vddr_en_rises++;
  end

  // pwr_vddr_good falls with the rail requested, just after a falling edge of core_clk
  task automatic rail_fail(input string where, output bit seen);
    longint first;
    @(negedge core_clk);
    if (pwr_vddr_en !== 1'b1) begin
      fail($sformatf("%s: the rail fault was injected with pwr_vddr_en low", where));
    end
    first = core_edges;
    vddr_en_fell_at = -1;
    rail_force_low = 1;
    repeat (FAULT_EDGES) @(posedge core_clk);
    @(negedge core_clk);
    seen = pwr_vddr_en === 1'b0 && vddr_en_fell_at >= 0;
    if (!seen) begin
      fail($sformatf("%s: pwr_vddr_en still high %0d core_clk edges after pwr_vddr_good fell", where, FAULT_EDGES));
    end else begin
      $display("INFO %s: pwr_vddr_en fell at edge %0d after pwr_vddr_good", where, vddr_en_fell_at - first);
    end
    model.rail_fault();
  endtask

  // the regulator's good stays low until the rail it models has gone
  task automatic rail_recover();
    #(real'(regulator_fall_ns) + 10.0);
    rail_force_low = 0;
  endtask

  task automatic wait_good(input bit level, input int limit_ns, input string where);
    real start;
    start = $realtime;
    while (pwr_vddr_good !== level && $realtime - start < real'(limit_ns)) begin
      cycles(1);
    end
    if (pwr_vddr_good !== level) begin
      fail($sformatf("%s: pwr_vddr_good not %0d after %0d ns", where, level, limit_ns));
    end
  endtask

  // the sequencer stays off while RAIL_FAULT is set, whatever SLICES_ON says
  task automatic expect_held_off(input int count, input logic [31:0] status, input string where);
    int rises;
    rises = vddr_en_rises;
    cycles(count);
    if (vddr_en_rises != rises || pwr_vddr_en !== 1'b0) begin
      fail($sformatf("%s: pwr_vddr_en rose", where));
    end
    reg_expect(REG_STATUS, status, '1, where);
  endtask

  task automatic map_rail_peers(input int first_peer);
    for (int slice = 0; slice < SLICES; slice++) begin
      call_number = first_peer + slice;
      call_write = 1;
      call_slice = slice;
      call_local = 100 + first_peer % 16 + slice;
      call_data = $urandom;
      call(CALL_PEER, "");
    end
  endtask

  task automatic bring_up_after_fault(input string where);
    reg_write(REG_STATUS, 32'h40, where);
    status_wait(32'h7, 32'h47, where);
    model.in_service = 1;
  endtask

  // Slice 1 drains a chain of 40 behind held lanes, so the merge queue of slice 1 is full and the slice
  // stops with headers in its output queue and release pipeline. Resends of the drained peer wait for the
  // drain in the input queue, and the distributor holds more, which stops every arrival. Slices 0 and 2
  // keep chains, and slice 3 and the bypass have headers in the merge. The rail then fails, in on or, after
  // SLICES_ON is cleared, in stopping. LOST must count every header that slice 1 still held.
  //
  // With held_resets, seven resends and a peer-reset op of the drained peer fill the input queue of slice 1
  // (the reset waits for the drain), and a peer write for another peer of slice 1 leaves its reset op held
  // in the distributor. Neither op is a header, so neither is in LOST.
  localparam int STALL_ON = 0;
  localparam int STALL_STOPPING = 1;
  localparam int STALL_HELD_RESETS = 2;

  localparam int INPUT_PLACES = 8;

  task automatic rail_fault_stalled(input int mode);
    int first_peer;
    int held;
    int other;
    logic [15:0] base;
    logic [31:0] used[SLICES];
    logic [31:0] data;
    logic [31:0] drain_tag;
    logic [31:0] head_tag;
    int low;
    int lost_window;
    int missing;
    int delivered;
    int resends;
    bit seen;
    string where;
    where = mode == STALL_STOPPING ? "rail fault in stopping" :
            mode == STALL_HELD_RESETS ? "rail fault with peer resets held" : "rail fault in on";
    first_peer = mode == STALL_STOPPING ? 1510 : mode == STALL_HELD_RESETS ? 1550 : 1500;
    held = first_peer + 1;
    other = first_peer + 4;
    map_rail_peers(first_peer);
    if (mode == STALL_HELD_RESETS) begin
      call_number = other;
      call_write = 1;
      call_slice = 1;
      call_local = 120;
      call_data = $urandom;
      call(CALL_PEER, "");
    end

    // chains
    lane_mode = LANES_READY;
    base = peer_next[held];
    drain_tag = tag_next;
    for (int offset = 1; offset <= 40; offset++) begin
      send(held, base + 16'(offset), KIND_NORMAL);
    end
    for (int offset = 2; offset <= 4; offset++) begin
      send(first_peer, peer_next[first_peer] + 16'(offset), KIND_NORMAL);
    end
    send(first_peer + 2, peer_next[first_peer + 2] + 16'd5, KIND_NORMAL);
    send(first_peer + 3, peer_next[first_peer + 3] + 16'd7, KIND_NORMAL);
    send(first_peer + 3, peer_next[first_peer + 3] + 16'd8, KIND_NORMAL);
    traffic_settle($sformatf("%s, chains", where));

    // the stall
    lane_mode = LANES_STOPPED;
    directed_mode = 1;
    for (int index = 0; index < 4; index++) begin
      send_in_order(1950 + index, 1);
    end
    send_in_order(first_peer + 3, 3);
    head_tag = tag_next;
    send(held, base, KIND_NORMAL);
    peer_next[held] = base + 16'd41;
    cycles(150);
    model.window_begin();
    resends = mode == STALL_HELD_RESETS ? INPUT_PLACES - 1 : 16;
    for (int offset = 1; offset <= resends; offset++) begin
      send(held, base + 16'(offset), KIND_NORMAL);
    end
    if (mode == STALL_HELD_RESETS) begin
      cycles(40);
      if (arr_ready !== 1'b1) begin
        fail($sformatf("%s: %0d resends stopped the arrivals", where, resends));
      end
      call_number = held;
      call_write = 0;
      call_slice = 0;
      call_local = 0;
      call_data = 0;
      call(CALL_PEER, "");
      cycles(20);
      if (arr_ready !== 1'b1) begin
        fail($sformatf("%s: the reset op of the drained peer stopped the arrivals", where));
      end
    end else begin
      low = 0;
      for (int waited = 0; waited < 3000 && low < 40; waited++) begin
        cycles(1);
        low = arr_ready === 1'b1 ? 0 : low + 1;
      end
      if (low < 40) begin
        fail($sformatf("%s: the resends of the drained peer did not stop the arrivals", where));
      end
    end
    if (mode == STALL_STOPPING) begin
      reg_write(REG_CTRL, 32'h0, where);
      reg_expect(REG_STATUS, 32'h33, 32'h73, $sformatf("%s: stopping behind the held drain", where));
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      reg_read(REG_USED_SLOTS + 12'(slice * 4), used[slice]);
    end
    if (used[0] !== 32'(model.used[0]) || used[2] !== 32'(model.used[2]) || used[3] !== 32'(model.used[3]) ||
        used[1] < 32'd2 || used[1] > 32'd41) begin
      fail($sformatf("%s: USED_SLOTS read %0d %0d %0d %0d before the fault", where, used[0], used[1], used[2], used[3]));
    end

    // the fault; the reset op of the second peer write waits in the distributor, which stops the arrivals
    if (mode == STALL_HELD_RESETS) begin
      call_number = other;
      call_write = 1;
      call_slice = 2;
      call_local = 121;
      call_data = $urandom;
      call(CALL_PEER, "");
      for (int index = 0; index < 3; index++) begin
        send_in_order(1954 + index, 1);
      end
      low = 0;
      for (int waited = 0; waited < 2000 && low < 30; waited++) begin
        cycles(1);
        low = arr_ready === 1'b1 ? 0 : low + 1;
      end
      if (low < 30) begin
        fail($sformatf("%s: the reset op for slice 1 did not stop the arrivals", where));
      end
    end
    rail_fail(where, seen);
    cycles(10);
    model.fault_window = 0;
    if (!seen) begin
      directed_mode = 0;
      rail_recover();
      return;
    end
    reg_expect(REG_STATUS, 32'h50, '1, $sformatf("%s: STATUS after the fault", where));
    reg_expect(REG_CTRL, mode == STALL_STOPPING ? 32'h0 : 32'h1, '1, $sformatf("%s: CTRL after the fault", where));

    // bits 5:0 ignore writes, and RAIL_FAULT ignores a 0
    if (mode != STALL_HELD_RESETS) begin
      reg_write(REG_STATUS, 32'hFFFF_FFBF, where);
    end
    rail_recover();
    if (mode != STALL_HELD_RESETS) begin
      expect_held_off(1000, 32'h50, $sformatf("%s: off while RAIL_FAULT is set", where));
    end

    // the bypass goes on, and so do ordered headers, which now count in ORDERED_OFF
    for (int index = 0; index < 6; index++) begin
      send_in_order(1954 + index % 4, 1);
      send_in_order(first_peer + 3, 1);
    end
    map_rail_peers(first_peer);
    reg_write(REG_STATUS, 32'h40, where);
    if (mode == STALL_STOPPING) begin
      expect_held_off(600, 32'h10, $sformatf("%s: off with RAIL_FAULT cleared and SLICES_ON low", where));
      reg_write(REG_CTRL, 32'h1, where);
    end

    // restoring ends only once the merge has passed on what it took from the slices
    wait_good(1, 20000, where);
    cycles(300);
    reg_expect(REG_STATUS, 32'h11, '1, $sformatf("%s: restoring while the merge holds slice headers", where));
    lane_mode = LANES_READY;
    status_wait(32'h7, 32'h47, $sformatf("%s: back on", where));
    model.in_service = 1;
    traffic_settle(where);

    // what the slices held
    reg_read(REG_ORDERED_OFF, data);
    lost_window = model.window_check(longint'(data));
    delivered = 0;
    for (int offset = 0; offset <= 40; offset++) begin
      if (released_tag.exists(offset == 0 ? head_tag : drain_tag + 32'(offset - 1))) begin
        if (delivered != offset) begin
          fail($sformatf("%s: seq %0d of the drain left after a gap", where, base + 16'(offset)));
        end
        delivered++;
      end
    end
    missing = model.fault_missing();
    if (missing != 41 - delivered) begin
      fail($sformatf("%s: %0d headers owed by the slices were lost, %0d of them outside the stalled drain",
                     where, missing, missing - (41 - delivered)));
    end
    $display("INFO %s: of the drain of 41, %0d left through the merge, %0d were still in the chain and %0d in the output queue or release pipeline",
             where, delivered, int'(used[1]) - 1, (41 - delivered) - (int'(used[1]) - 1));
    $display("INFO %s: %0d resends were in slice 1 or held for it", where, lost_window);
    if (delivered < 5) begin
      fail($sformatf("%s: only %0d headers of the drain left, where the merge queue of slice 1 held 5", where, delivered));
    end
    if (41 - delivered <= int'(used[1]) - 1) begin
      fail($sformatf("%s: the output queue and release pipeline of slice 1 held nothing at the fault", where));
    end
    if (mode == STALL_HELD_RESETS ? lost_window != resends : lost_window < 9) begin
      fail($sformatf("%s: %0d resends were in slice 1 or held for it", where, lost_window));
    end
    fault_counters(where, lost_window, 1);
    model.purge_maybe();
    directed_mode = 0;

    // ordered traffic again, with the rewritten entries
    if (mode != STALL_HELD_RESETS) begin
      ordered_blocks(first_peer, 4, 2);
      traffic_settle($sformatf("%s, traffic after", where));
    end
  endtask

  // The slices clear their tables for 128 cycles after the reset hold, with the data clamp still closed.
  // Ordered headers go to the bypass meanwhile, and nothing is sent to the slices.
  task automatic rail_fault_initializing();
    bit seen;
    string where;
    where = "rail fault in initializing";
    call(CALL_POWER_DOWN, where);
    call(CALL_COUNTERS, where);
    map_rail_peers(1520);
    wait_good(0, 2000, where);
    lane_mode = LANES_RANDOM;
    lane_ready_pct = 70;
    for (int index = 0; index < 80; index++) begin
      send_in_order(index % 2 ? 1520 + index % 8 / 2 : 1950 + index % 8, 1);
    end
    reg_write(REG_CTRL, 32'h1, where);
    wait_good(1, 5000, where);
    cycles(45);
    rail_fail(where, seen);
    if (!seen) begin
      rail_recover();
      return;
    end
    reg_expect(REG_STATUS, 32'h50, '1, $sformatf("%s: STATUS after the fault", where));
    rail_recover();
    for (int index = 0; index < 80; index++) begin
      send_in_order(index % 2 ? 1520 + index % 8 / 2 : 1950 + index % 8, 1);
    end
    traffic_settle(where);
    call(CALL_COUNTERS, where);
    map_rail_peers(1520);
    bring_up_after_fault(where);
    ordered_blocks(1520, 4, 2);
    traffic_settle($sformatf("%s, traffic after", where));
  endtask

  // After a fault the sequencer waits in restoring until the merge has passed on what it took from the
  // slices. A low pwr_vddr_good in restoring, in the reset hold or in that wait, only starts the hold again:
  // no fault, and the rail stays requested.
  task automatic rail_low_in_restoring();
    int falls;
    bit seen;
    string where;
    where = "pwr_vddr_good low in restoring";
    map_rail_peers(1530);
    lane_mode = LANES_STOPPED;
    for (int index = 0; index < 16; index++) begin
      send_in_order(1530 + index % 4, 1);
    end
    for (int index = 0; index < 4; index++) begin
      send_in_order(1950 + index, 1);
    end
    cycles(80);
    rail_fail(where, seen);
    if (!seen) begin
      rail_recover();
      return;
    end
    reg_expect(REG_STATUS, 32'h50, '1, $sformatf("%s: STATUS after the fault", where));
    rail_recover();
    map_rail_peers(1530);
    regulator_rise_ns = 600;
    falls = vddr_en_falls;
    reg_write(REG_STATUS, 32'h40, where);
    wait_good(1, 5000, where);
    cycles(8);
    rail_force_low = 1;
    #(60.0);
    rail_force_low = 0;
    cycles(200);
    reg_expect(REG_STATUS, 32'h11, '1, $sformatf("%s: restoring while the merge holds slice headers", where));
    rail_force_low = 1;
    #(60.0);
    rail_force_low = 0;
    cycles(40);
    reg_expect(REG_STATUS, 32'h11, '1, $sformatf("%s: restoring after pwr_vddr_good fell again", where));
    if (vddr_en_falls != falls) begin
      fail($sformatf("%s: pwr_vddr_en fell", where));
    end
    lane_mode = LANES_READY;
    status_wait(32'h7, 32'h47, where);
    model.in_service = 1;
    regulator_rise_ns = 300;
    traffic_settle(where);
    fault_counters(where, 0, 1);
    model.purge_maybe();
    ordered_blocks(1530, 4, 2);
    traffic_settle($sformatf("%s, traffic after", where));
  endtask

  // Low pulses of pwr_vddr_good with in-order traffic of every slice in flight behind held lanes. A pulse is
  // either missed, and nothing changes, or seen, and then it is a rail fault like any other. The last one
  // lasts three cycles, so it must be seen.
  task automatic rail_pulses();
    real width[5] = '{0.3, 0.3, 1.112, 1.112, 3.336};
    real phase[5] = '{0.1, 0.4, 0.2, 0.45, 0.3};
    int falls;
    longint start;
    bit seen;
    string where;
    map_rail_peers(1540);
    for (int pulse = 0; pulse < 5; pulse++) begin
      where = $sformatf("pulse of %0.3f ns, %0.2f ns after a falling edge", width[pulse], phase[pulse]);
      lane_mode = LANES_STOPPED;
      for (int index = 0; index < 48; index++) begin
        send_in_order(1540 + index % 4, 1);
      end
      for (int index = 0; index < 24; index++) begin
        send_in_order(1950 + index % 8, 1);
      end
      while (send_header.size() > 0 && send_kind.size() > 0) begin
        cycles(1);
      end
      cycles(40);
      falls = vddr_en_falls;
      @(negedge core_clk);
      start = core_edges;
      #(phase[pulse]);
      rail_force_low = 1;
      #(width[pulse]);
      rail_force_low = 0;
      cycles(FAULT_EDGES + 2);
      seen = vddr_en_falls != falls;
      $display("INFO %s: %0s", where, seen ? "seen" : "missed");
      if (!seen && width[pulse] > 2.0 * core_period) begin
        fail($sformatf("%s: a low of more than a core_clk cycle was missed", where));
      end
      lane_mode = LANES_RANDOM;
      lane_ready_pct = 60;
      if (!seen) begin
        reg_expect(REG_STATUS, 32'h03, 32'h63, $sformatf("%s, missed", where));
        traffic_settle($sformatf("%s, missed", where));
        continue;
      end
      if (vddr_en_fell_at - start > FAULT_EDGES) begin
        fail($sformatf("%s: pwr_vddr_en fell %0d edges after the pulse began", where, vddr_en_fell_at - start));
      end
      model.rail_fault();
      reg_expect(REG_STATUS, 32'h50, '1, $sformatf("%s: STATUS after the fault", where));
      traffic_settle(where);
      fault_counters(where, 0, 1);
      model.purge_maybe();
      rail_recover();
      map_rail_peers(1540);
      bring_up_after_fault(where);
    end
    traffic_settle("pulses");
  endtask

  // LOST takes a fault's count at the second edge after the fault edge
  localparam int LOST_CLEAR_EDGES = 2;

  // apb_clk edges this close to a reference phase reach core_clk at the same edge as the reference, because
  // neither phase nor its half-period neighbour comes near a core_clk edge
  localparam real PHASE_MARGIN = 0.04;

  // A write of 1 to RAIL_FAULT in the cycle of a fault leaves it set. An APB request reaches the registers
  // at a fixed core_clk edge after an apb_clk falling edge of a given phase to core_clk. That edge is found
  // from a CTRL write in off, where SLICES_ON raises pwr_vddr_en at the edge after the one that writes it,
  // and faults are then placed one edge before, at and one edge after STATUS writes of the same phase.
  task automatic rail_clear_race();
    real reference_phase;
    real phase;
    longint request_edge;
    longint first;
    logic [31:0] data;
    bit error;
    bit ended;
    bit seen_same;
    int offset;
    int waited;
    longint amount;
    longint expected;
    longint lost_kept;
    string where;
    where = "RAIL_FAULT clear against a fault";
    call(CALL_POWER_DOWN, where);
    call(CALL_COUNTERS, where);
    wait_good(0, 2000, where);

    // a phase that keeps apb_clk edges away from core_clk edges
    do begin
      @(negedge apb_clk);
      reference_phase = $realtime - core_rise_ns;
    end while (reference_phase < 0.05 || reference_phase > 0.25);
    first = core_edges;
    vddr_en_rose_at = -1;
    reg_transfer(1, REG_CTRL, 32'h1, 1, data, error, ended);
    while (vddr_en_rose_at < 0 && core_edges - first < 2000) begin
      cycles(1);
    end
    request_edge = vddr_en_rose_at - 1 - first;
    $display("INFO %s: a request at phase %0.3f ns acts at core_clk edge %0d", where, reference_phase, request_edge);
    if (!ended || error || vddr_en_rose_at < 0) begin
      fail($sformatf("%s: CTRL write ended %0d, pslverr %0d, pwr_vddr_en did not rise", where, ended, error));
    end
    status_wait(32'h7, 32'h47, where);
    model.in_service = 1;

    seen_same = 0;
    for (int attempt = -1; attempt <= 1; attempt++) begin
      waited = 0;
      do begin
        @(negedge apb_clk);
        phase = $realtime - core_rise_ns;
        waited++;
      end while ((phase > reference_phase + 0.002 || phase < reference_phase - 0.002) && waited < 2000);
      first = core_edges;
      vddr_en_fell_at = -1;
      fork
        reg_transfer(1, REG_STATUS, 32'h40, 1, data, error, ended);
        begin
          while (core_edges < first + request_edge + longint'(attempt) - FAULT_EDGES) begin
            @(negedge core_clk);
          end
          rail_force_low = 1;
        end
      join
      while (vddr_en_fell_at < 0 && core_edges - first < 2000) begin
        cycles(1);
      end
      model.rail_fault();
      offset = int'(vddr_en_fell_at - first - request_edge);
      reg_read(REG_STATUS, data);
      $display("INFO %s: fault %0d edges after the clear, RAIL_FAULT %0d", where, offset, data[6]);
      if (waited >= 2000 || !ended || error || vddr_en_fell_at < 0) begin
        fail($sformatf("%s: the race was not set up (%0d apb_clk edges, ended %0d, pslverr %0d)", where, waited, ended, error));
      end
      if (offset == 0) begin
        seen_same = 1;
      end
      if (data[6] !== (offset >= 0)) begin
        fail($sformatf("%s: fault at edge %0d of a clear, RAIL_FAULT reads %0d", where, offset, data[6]));
      end
      rail_recover();
      if (data[6]) begin
        bring_up_after_fault(where);
      end else begin
        status_wait(32'h7, 32'h47, where);
        model.in_service = 1;
      end
    end
    if (!seen_same) begin
      fail($sformatf("%s: no fault fell in the cycle of a clear", where));
    end
    call(CALL_COUNTERS, where);

    // A write to LOST that acts at the edge that adds a fault's count keeps the count, one that acts an edge
    // earlier comes before it, and one an edge later clears it. Each fault loses a chain of another length,
    // and LOST still holds the count of the fault before, so a clear that is lost shows too.
    where = "LOST clear against its increment";
    seen_same = 0;
    call_number = 1597;
    call_write = 1;
    call_slice = 2;
    call_local = 230;
    call_data = 16'd700;
    call(CALL_PEER, "");
    lost_kept = 0;
    for (int edges = LOST_CLEAR_EDGES - 1; edges <= LOST_CLEAR_EDGES + 1; edges++) begin
      lane_mode = LANES_READY;
      for (int offset = 0; offset < edges; offset++) begin
        send(1597, 16'd702 + 16'(offset * 2), KIND_NORMAL);
      end
      traffic_settle(where);
      amount = model.chained();
      waited = 0;
      do begin
        @(negedge apb_clk);
        phase = $realtime - core_rise_ns;
        waited++;
      end while ((phase > reference_phase + PHASE_MARGIN || phase < reference_phase - PHASE_MARGIN) && waited < 2000);
      first = core_edges;
      vddr_en_fell_at = -1;
      fork
        reg_transfer(1, REG_LOST, 32'hFFFF_FFFF, 1, data, error, ended);
        begin
          while (core_edges < first + request_edge - longint'(edges) - FAULT_EDGES) begin
            @(negedge core_clk);
          end
          rail_force_low = 1;
        end
      join
      while (vddr_en_fell_at < 0 && core_edges - first < 2000) begin
        cycles(1);
      end
      model.rail_fault();
      offset = int'(first + request_edge - vddr_en_fell_at);
      cycles(10);
      reg_read(REG_LOST, data);
      expected = offset <= LOST_CLEAR_EDGES ? longint'(amount) : 0;
      $display("INFO %s: clear %0d edges after the fault edge, LOST %0d with %0d before and %0d lost", where,
               offset, data, lost_kept, amount);
      if (waited >= 2000 || !ended || error || vddr_en_fell_at < 0) begin
        fail($sformatf("%s: the race was not set up (%0d apb_clk edges, ended %0d, pslverr %0d)", where, waited, ended, error));
      end
      if (offset == LOST_CLEAR_EDGES) begin
        seen_same = 1;
      end
      if (longint'(data) != expected) begin
        fail($sformatf("%s: a clear %0d edges after the fault edge leaves LOST at %0d, expected %0d (%0d before, %0d lost)",
                       where, offset, data, expected, lost_kept, amount));
      end
      lost_kept = longint'(data);
      model.fault_chained = 0;
      model.purge_maybe();
      rail_recover();
      bring_up_after_fault(where);
    end
    if (!seen_same) begin
      fail($sformatf("%s: no clear fell in the cycle of the increment", where));
    end
    model.lost = lost_kept;
    call(CALL_COUNTERS, where);
  endtask

  // Four headers back to back, each for another slice: one in order, one late, a copy of the tail of a
  // chain and one for a slice whose slots are all taken. The rail then fails at a sweep of edges, so that
  // each header meets the fault edge in every stage from the arrival register to its release or drop. A
  // header whose lookup comes after the fault edge goes to the bypass. One that the distributor loads onto a
  // slice's bus at the fault edge, or that a slice still holds, is counted in LOST. One that its slice has
  // released or dropped is not.
  localparam int ROLE_IN_ORDER = 0;
  localparam int ROLE_LATE = 1;
  localparam int ROLE_DUPLICATE = 2;
  localparam int ROLE_FULL = 3;
  localparam int ROLES = 4;

  // handshake at edge 0, lookup at 1, distributor register at 2
  localparam int BUS_EDGE = 2;
  localparam int SEND_STEP = 2;
  localparam int SWEEP_STEPS = 13;

  localparam int STAGE_BYPASS = 0;
  localparam int STAGE_LOST = 1;
  localparam int STAGE_DONE = 2;

  function automatic string stage_name(input int stage);
    if (stage == STAGE_BYPASS) begin
      return "in the bypass";
    end else if (stage == STAGE_LOST) begin
      return "in LOST";
    end
    return "released or dropped";
  endfunction

  task automatic rail_fault_send();
    int role_peer[ROLES][SLICES];
    int slice_of[ROLES];
    logic [63:0] tag[ROLES];
    int stage[ROLES][24];
    longint drop_total[16];
    int register_of[ROLES];
    int chain_length;
    int peer;
    int to_slices;
    int lost_roles;
    int missing;
    int offset;
    bit full;
    longint lost_total;
    logic [15:0] start;
    logic [31:0] data;
    string where;
    regulator_rise_ns = 40;
    regulator_fall_ns = 40;
    for (int role = 0; role < ROLES; role++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        role_peer[role][slice] = 1560 + role * 4 + slice;
        call_number = role_peer[role][slice];
        call_write = 1;
        call_slice = slice;
        call_local = 200 + role;
        call_data = $urandom;
        call(CALL_PEER, "");
      end
      for (int index = 0; index < 24; index++) begin
        stage[role][index] = -1;
      end
    end
    for (int index = 0; index < 16; index++) begin
      drop_total[index] = 0;
    end
    lost_total = 0;
    model.exact_slots = 1;
    track_edges = 1;

    for (int step = 1; step < SWEEP_STEPS; step++) begin
      where = $sformatf("rail fault %0d steps after four sends", step);

      // the role of each slice moves on at every step
      for (int role = 0; role < ROLES; role++) begin
        slice_of[role] = (role + step) % SLICES;
      end
      register_of[ROLE_IN_ORDER] = -1;
      register_of[ROLE_LATE] = slice_of[ROLE_LATE];
      register_of[ROLE_DUPLICATE] = 4 + slice_of[ROLE_DUPLICATE];
      register_of[ROLE_FULL] = 8 + slice_of[ROLE_FULL];
      lane_mode = LANES_READY;
      chain_length = 1 + step % 3;
      peer = role_peer[ROLE_DUPLICATE][slice_of[ROLE_DUPLICATE]];
      start = model.table_entry[peer][27:12];
      for (int index = 2; index <= chain_length + 1; index++) begin
        send(peer, start + 16'(index), KIND_NORMAL);
      end
      // the last header meets the fault in its arrival register or before it in the first steps, and goes to
      // the bypass whatever its slice holds
      full = step > ROLE_FULL + 1;
      peer = role_peer[ROLE_FULL][slice_of[ROLE_FULL]];
      start = model.table_entry[peer][27:12];
      for (int index = 2; full && index <= SLOTS; index++) begin
        send(peer, start + 16'(index), KIND_NORMAL);
      end
      traffic_settle($sformatf("%s, chains", where));
      if (full && model.used[slice_of[ROLE_FULL]] != SLOTS) begin
        fail($sformatf("%s: the bench left %0d slots of slice %0d in use", where, model.used[slice_of[ROLE_FULL]],
                       slice_of[ROLE_FULL]));
      end

      // the four sends and the fault
      model.window_begin();
      vddr_en_fell_at = -1;
      for (int index = 0; index <= SEND_STEP + ROLES || index <= step + FAULT_EDGES; index++) begin
        @(negedge core_clk);
        #0.1;
        if (index == SEND_STEP) begin
          for (int role = 0; role < ROLES; role++) begin
            peer = role_peer[role][slice_of[role]];
            start = model.table_entry[peer][27:12];
            case (role)
              ROLE_IN_ORDER: send(peer, start, KIND_NORMAL);
              ROLE_LATE: send(peer, start - 16'd20000, KIND_NORMAL);
              ROLE_DUPLICATE: send(peer, start + 16'(chain_length + 1), KIND_NORMAL);
              default: send(peer, start + 16'd400, KIND_NORMAL);
            endcase
            tag[role] = send_header[send_header.size() - 1][63:0];
          end
        end
        if (index == step) begin
          if (pwr_vddr_en !== 1'b1) begin
            fail($sformatf("%s: the rail fault was injected with pwr_vddr_en low", where));
          end
          rail_force_low = 1;
        end
      end
      while (send_header.size() > 0 || arr_valid) begin
        cycles(1);
      end
      cycles(4);
      model.fault_window = 0;
      if (vddr_en_fell_at < 0) begin
        fail($sformatf("%s: the fault was not seen", where));
        rail_force_low = 0;
        break;
      end
      model.rail_fault();
      traffic_settle(where);

      // the split between slices and bypass, and what became of each header sent to a slice
      reg_read(REG_ORDERED_OFF, data);
      to_slices = ROLES - int'(longint'(data) - model.ordered_off);
      missing = model.window_check(longint'(data));
      lost_roles = 0;
      for (int role = 0; role < ROLES; role++) begin
        int result;
        offset = int'(vddr_en_fell_at - accept_edge_of[tag[role]]);
        if (role >= to_slices) begin
          result = STAGE_BYPASS;
        end else if (role == ROLE_IN_ORDER) begin
          result = model.unsure_released.exists(tag[role]) ? STAGE_DONE : STAGE_LOST;
        end else begin
          longint delta;
          reg_read(12'h030 + 12'(register_of[role] * 4), data);
          delta = longint'(data) - drop_total[register_of[role]];
          drop_total[register_of[role]] = longint'(data);
          if (delta != 0 && delta != 1) begin
            fail($sformatf("%s: the drop register of role %0d in slice %0d grew by %0d", where, role, slice_of[role], delta));
          end
          if (model.unsure_released.exists(tag[role])) begin
            fail($sformatf("%s: the header of role %0d for slice %0d was released", where, role, slice_of[role]));
          end
          result = delta == 1 ? STAGE_DONE : STAGE_LOST;
        end
        if (result == STAGE_LOST) begin
          lost_roles++;
        end
        if (offset >= -4 && offset < 20) begin
          stage[role][offset + 4] = result;
        end
        $display("INFO %s: role %0d in slice %0d met the fault edge %0d edges after its handshake: %s", where, role,
                 slice_of[role], offset, stage_name(result));
      end
      if (missing != to_slices - (to_slices > 0 && model.unsure_released.exists(tag[ROLE_IN_ORDER]) ? 1 : 0)) begin
        fail($sformatf("%s: %0d headers of the window never left, of %0d sent to the slices", where, missing, to_slices));
      end
      reg_read(REG_LOST, data);
      if (longint'(data) - lost_total != model.fault_chained + longint'(lost_roles)) begin
        fail($sformatf("%s: LOST grew by %0d, expected %0d buffered and %0d of the four headers", where,
                       longint'(data) - lost_total, model.fault_chained, lost_roles));
      end
      lost_total = longint'(data);
      model.fault_chained = 0;
      model.purge_maybe();
      rail_recover();
      bring_up_after_fault(where);
    end

    // each header went to the bypass while its lookup was still to come, was in LOST from the edge that loaded
    // it onto a bus, and left its slice once released or dropped
    for (int role = 0; role < ROLES; role++) begin
      int last;
      last = STAGE_BYPASS;
      for (int index = 0; index < 24; index++) begin
        offset = index - 4;
        if (stage[role][index] < 0) begin
          continue;
        end
        if (offset < BUS_EDGE && stage[role][index] != STAGE_BYPASS ||
            offset == BUS_EDGE && stage[role][index] != STAGE_LOST || stage[role][index] < last) begin
          fail($sformatf("role %0d: a fault edge %0d edges after the handshake left the header %s", role, offset,
                         stage_name(stage[role][index])));
        end
        last = stage[role][index];
      end
      if (stage[role][BUS_EDGE + 4] != STAGE_LOST || last != STAGE_DONE) begin
        fail($sformatf("role %0d: the sweep did not reach the bus register and the release or drop", role));
      end
    end
    for (int index = 0; index < 16; index++) begin
      reg_read(12'h030 + 12'(index * 4), data);
      if (longint'(data) != drop_total[index]) begin
        fail($sformatf("rail fault sweep: DROP register %0d reads %0d, expected %0d", index, data, drop_total[index]));
      end
      if (data != 0) begin
        reg_write(12'h030 + 12'(index * 4), 0, "rail fault sweep");
      end
    end
    if (lost_total != 0) begin
      reg_write(REG_LOST, 0, "rail fault sweep");
    end
    model.exact_slots = 0;
    track_edges = 0;
    accept_edge_of.delete();
    regulator_rise_ns = 300;
    regulator_fall_ns = 400;
    call(CALL_COUNTERS, "rail fault sweep");
  endtask

  // A peer reset frees a chain of six without releasing it, and DROP_FLUSH counts each header. A rail fault
  // at the edge that puts the reset op on the bus, or at any edge of the flush, leaves each header in
  // DROP_FLUSH or in LOST, and the peer-reset op in neither. The access starts where arr_ready falls, a fixed
  // number of edges after the APB write begins at a given phase, which a reset without a fault shows.
  localparam int FLUSH_CHAIN = 6;
  localparam int FLUSH_EDGES = 15;

  // From the edge after the bus register until the flush starts the reset op waits in the slice, and a fault
  // there finds the whole chain, so the sweep takes the bus edge and then goes on from the ninth edge, the
  // last before the first header is flushed.
  localparam int FLUSH_FIRST = 9;
  localparam int FLUSH_ORDER[FLUSH_CHAIN] = '{3, 7, 5, 2, 6, 4};

  longint arr_ready_fell_at = -1;

  always @(negedge arr_ready) begin
    arr_ready_fell_at = core_edges;
  end

  task automatic rail_fault_flush();
    int flush_peer[SLICES];
    int flushed[FLUSH_EDGES + 1];
    int slice;
    int peer;
    int access_edges;
    int target;
    int attempts;
    int edges;
    int last;
    int waited;
    real phase;
    longint start_edge;
    logic [15:0] start;
    logic [27:0] value;
    logic [31:0] data;
    logic [31:0] lost;
    bit error;
    bit ended;
    bit partial;
    string where;
    regulator_rise_ns = 40;
    regulator_fall_ns = 40;
    for (slice = 0; slice < SLICES; slice++) begin
      flush_peer[slice] = 1580 + slice;
      call_number = flush_peer[slice];
      call_write = 1;
      call_slice = slice;
      call_local = 210;
      call_data = $urandom;
      call(CALL_PEER, "");
    end
    for (int index = 0; index <= FLUSH_EDGES; index++) begin
      flushed[index] = -1;
    end
    access_edges = 0;
    target = 0;
    attempts = 0;
    while (target <= FLUSH_EDGES && attempts < FLUSH_EDGES) begin
      where = target == 0 ? "peer reset with a chain" : $sformatf("rail fault %0d edges into a peer reset", target);
      slice = attempts % SLICES;
      peer = flush_peer[slice];
      start = model.table_entry[peer][27:12];
      lane_mode = LANES_READY;
      foreach (FLUSH_ORDER[index]) begin
        send(peer, start + 16'(FLUSH_ORDER[index]), KIND_NORMAL);
      end
      traffic_settle($sformatf("%s, chain", where));
      reg_write(REG_PEER_INDEX, 32'(peer), where);

      // the same location with a new initial sequence, so one reset op goes out; the write starts at a phase
      // of apb_clk that keeps its crossings away from core_clk edges
      value = peer_entry(1, slice, 210, start + 16'd1000);
      if (target < FAULT_EDGES) begin
        waited = 0;
        do begin
          @(negedge apb_clk);
          phase = $realtime - core_rise_ns;
          waited++;
        end while ((phase < 0.15 || phase > 0.45) && waited < 2000);
      end
      start_edge = core_edges;
      arr_ready_fell_at = -1;
      vddr_en_fell_at = -1;
      fork
        begin
          reg_transfer(1, REG_PEER_DATA, 32'(value), target < FAULT_EDGES, data, error, ended);
          model.peer_write(peer, value);
          peer_next[peer] = start + 16'd1000;
        end
        if (target > 0) begin
          // a fault that the access must not see first is placed from the calibration, a later one from
          // the edge at which arr_ready falls
          if (target < FAULT_EDGES) begin
            while (core_edges < start_edge + access_edges + target - FAULT_EDGES) begin
              @(negedge core_clk);
            end
          end else begin
            while ((arr_ready_fell_at < 0 || core_edges < arr_ready_fell_at + target - FAULT_EDGES) &&
                   core_edges - start_edge < 2000) begin
              @(negedge core_clk);
            end
          end
          rail_force_low = 1;
          while (vddr_en_fell_at < 0 && core_edges - start_edge < 2000) begin
            cycles(1);
          end
          model.rail_fault();
        end
      join
      if (!ended || error) begin
        fail($sformatf("%s: the peer write ended %0d with pslverr %0d", where, ended, error));
      end
      if (arr_ready_fell_at < 0) begin
        fail($sformatf("%s: arr_ready did not fall for the peer-table access", where));
        break;
      end
      traffic_settle(where);

      // each header of the chain once, in DROP_FLUSH or in LOST
      reg_read(12'h060 + 12'(slice * 4), data);
      reg_read(REG_LOST, lost);
      edges = int'(vddr_en_fell_at - arr_ready_fell_at);
      $display("INFO %s: the fault came %0d edges after arr_ready fell, DROP_FLUSH%0d %0d, LOST %0d", where,
               vddr_en_fell_at < 0 ? 0 : edges, slice, data, lost);
      if (target == 0) begin
        access_edges = int'(arr_ready_fell_at - start_edge);
        if (data != FLUSH_CHAIN || lost != 0) begin
          fail($sformatf("%s: DROP_FLUSH%0d reads %0d and LOST %0d, expected %0d and 0", where, slice, data, lost, FLUSH_CHAIN));
        end
        target = BUS_EDGE;
      end else begin
        if (vddr_en_fell_at < 0) begin
          fail($sformatf("%s: the fault was not seen", where));
        end else if (data + lost != FLUSH_CHAIN) begin
          fail($sformatf("%s: DROP_FLUSH%0d reads %0d and LOST %0d, where the chain held %0d", where, slice, data, lost,
                         FLUSH_CHAIN));
        end
        if (edges >= 1 && edges <= FLUSH_EDGES) begin
          flushed[edges] = int'(data);
        end
        if (edges == target) begin
          target = target == BUS_EDGE ? FLUSH_FIRST : target + 1;
        end else begin
          access_edges += target - edges;
        end
      end
      if (data != 0) begin
        reg_write(12'h060 + 12'(slice * 4), 0, where);
      end
      if (lost != 0) begin
        reg_write(REG_LOST, 0, where);
      end
      model.clear_counters();
      model.fault_chained = 0;
      model.purge_maybe();
      if (vddr_en_fell_at >= 0) begin
        rail_recover();
        bring_up_after_fault(where);
      end
      attempts++;
    end

    // the reset op that the fault edge puts on the bus is dropped, and the flush counts more headers the later
    // the fault comes
    partial = 0;
    last = 0;
    for (int index = BUS_EDGE; index <= FLUSH_EDGES; index++) begin
      if (index > BUS_EDGE && index < FLUSH_FIRST) begin
        continue;
      end
      if (flushed[index] < 0) begin
        fail($sformatf("peer reset: no fault came %0d edges into the access", index));
      end else if (index == BUS_EDGE && flushed[index] != 0 || flushed[index] < last) begin
        fail($sformatf("peer reset: a fault %0d edges into the access left %0d headers in DROP_FLUSH", index, flushed[index]));
      end
      partial |= flushed[index] > 0 && flushed[index] < FLUSH_CHAIN;
      last = flushed[index];
    end
    if (!partial || flushed[FLUSH_EDGES] != FLUSH_CHAIN) begin
      fail("peer reset: the faults did not cover the flush from its start to its end");
    end
    regulator_rise_ns = 300;
    regulator_fall_ns = 400;
    call(CALL_COUNTERS, "peer resets against rail faults");
  endtask

  // A stop ends a fixed number of edges after the CTRL write that clears SLICES_ON while the slices are idle,
  // which a stop without a fault shows. A fault is then placed at the edge that ends a stop started at the same
  // phase. It is seen, since the sequencer is still stopping before that edge, and the chains left in the
  // slices are counted in LOST once.
  task automatic rail_fault_at_stop();
    real reference_phase;
    real phase;
    longint first;
    longint stop_edge;
    longint expected;
    int waited;
    int offset;
    logic [15:0] start;
    logic [31:0] data;
    bit error;
    bit ended;
    string where;
    regulator_rise_ns = 40;
    regulator_fall_ns = 40;
    for (int slice = 0; slice < SLICES; slice++) begin
      call_number = 1590 + slice;
      call_write = 1;
      call_slice = slice;
      call_local = 225;
      call_data = $urandom;
      call(CALL_PEER, "");
    end
    do begin
      @(negedge apb_clk);
      reference_phase = $realtime - core_rise_ns;
    end while (reference_phase < 0.05 || reference_phase > 0.25);
    stop_edge = 0;
    for (int attempt = 0; attempt < 2; attempt++) begin
      where = attempt == 0 ? "stop with chains" : "rail fault at the end of a stop";

      // chains of two to five headers
      lane_mode = LANES_READY;
      for (int slice = 0; slice < SLICES; slice++) begin
        start = model.table_entry[1590 + slice][27:12];
        for (int index = 0; index < slice + 2; index++) begin
          send(1590 + slice, start + 16'(2 * index + 2), KIND_NORMAL);
        end
      end
      traffic_settle($sformatf("%s, chains", where));
      expected = model.chained();

      waited = 0;
      do begin
        @(negedge apb_clk);
        phase = $realtime - core_rise_ns;
        waited++;
      end while ((phase > reference_phase + PHASE_MARGIN || phase < reference_phase - PHASE_MARGIN) && waited < 2000);
      first = core_edges;
      vddr_en_fell_at = -1;
      fork
        reg_transfer(1, REG_CTRL, 32'h0, 1, data, error, ended);
        if (attempt > 0) begin
          while (core_edges < first + stop_edge - FAULT_EDGES) begin
            @(negedge core_clk);
          end
          rail_force_low = 1;
        end
      join
      while (vddr_en_fell_at < 0 && core_edges - first < 2000) begin
        cycles(1);
      end
      if (attempt == 0) begin
        stop_edge = vddr_en_fell_at - first;
      end
      offset = int'(vddr_en_fell_at - first - stop_edge);
      reg_read(REG_STATUS, data);
      $display("INFO %s: pwr_vddr_en fell %0d edges after the CTRL write, RAIL_FAULT %0d", where, vddr_en_fell_at - first,
               data[6]);
      if (waited >= 2000 || !ended || error || vddr_en_fell_at < 0) begin
        fail($sformatf("%s: the stop was not set up (%0d apb_clk edges, ended %0d, pslverr %0d)", where, waited, ended, error));
      end
      if (offset != 0 || data[6] !== (attempt > 0)) begin
        fail($sformatf("%s: pwr_vddr_en fell %0d edges from the end of the stop with RAIL_FAULT %0d", where, offset, data[6]));
      end

      // counted once
      if (attempt > 0) begin
        model.rail_fault();
        expected = model.fault_chained;
      end else begin
        model.power_off();
      end
      cycles(10);
      reg_read(REG_LOST, data);
      if (longint'(data) != expected) begin
        fail($sformatf("%s: LOST reads %0d, where the slices held %0d headers in chains", where, data, expected));
      end
      if (data != 0) begin
        reg_write(REG_LOST, 0, where);
      end
      model.lost = 0;
      model.fault_chained = 0;
      model.purge_maybe();
      rail_recover();
      if (attempt > 0) begin
        reg_write(REG_STATUS, 32'h40, where);
      end
      reg_write(REG_CTRL, 32'h1, where);
      status_wait(32'h7, 32'h47, where);
      model.in_service = 1;
    end
    regulator_rise_ns = 300;
    regulator_fall_ns = 400;
    call(CALL_COUNTERS, "rail faults at the end of a stop");
  endtask

  // one case alone with +rail=NAME, else all in turn
  task automatic rail_cases(input string only);
    if (only == "" || only == "on") begin
      rail_fault_stalled(STALL_ON);
    end
    if (only == "" || only == "stopping") begin
      rail_fault_stalled(STALL_STOPPING);
    end
    if (only == "" || only == "held_resets") begin
      rail_fault_stalled(STALL_HELD_RESETS);
    end
    if (only == "" || only == "send") begin
      rail_fault_send();
    end
    if (only == "" || only == "flush") begin
      rail_fault_flush();
    end
    if (only == "" || only == "stop_edge") begin
      rail_fault_at_stop();
    end
    if (only == "" || only == "initializing") begin
      rail_fault_initializing();
    end
    if (only == "" || only == "restoring") begin
      rail_low_in_restoring();
    end
    if (only == "" || only == "pulses") begin
      rail_pulses();
    end
    if (only == "" || only == "race") begin
      rail_clear_race();
    end
  endtask

  task automatic test_power();
    logic [31:0] data;
    bit seen_restoring;
    bit seen_initializing;
    real start;
    deadline_ns = 400000.0;
    if ($value$plusargs("rail=%s", rail_case)) begin
      start_unit(1);
    end else begin
      test_power_cycles();
    end
    rail_cases(rail_case);
    settle_and_check("rail faults");
    finish_run(rail_case == "" ? 2000 : 0);
  endtask

  task automatic test_power_cycles();
    int chain_lengths[SLICES] = '{1, 2, 5, 9};
    logic [31:0] data;
    bit seen_restoring;
    bit seen_initializing;
    real start;
    regulator_rise_ns = 600;
    regulator_fall_ns = 400;
    start_unit(1);
    lane_mode = LANES_READY;
    for (int slice = 0; slice < SLICES; slice++) begin
      configure_peer(500 + slice, 1, slice, 20 + slice, 16'($urandom));
      configure_peer(504 + slice, 1, slice, 40 + slice, 16'($urandom));
    end

    // chains of several lengths that the rail cycle will lose, the longer ones built by walks
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int index = 0; index < chain_lengths[slice]; index++) begin
        send(500 + slice, peer_next[500 + slice] + 16'(slice < 2 ? index + 1 : chain_lengths[slice] - index), KIND_NORMAL);
      end
      send_in_order(504 + slice, 10);
      send_in_order(1950 + slice, 10);
    end
    quiesce("before power-down", 10000);
    check_counters("before power-down");

    // slices-on cleared with ordered traffic running and both lanes held
    lane_mode = LANES_STOPPED;
    for (int index = 0; index < 80; index++) begin
      send_in_order(504 + index % 4, 1);
      send_in_order(1950 + index % 8, 1);
    end
    cycles(12);
    model.unsure_begin();
    apb_write(REG_CTRL, 32'h0);
    model.power_off();
    cycles(300);
    apb_expect(REG_STATUS, 32'h20, 32'h20, "slices stopping while the lanes are held");
    lane_mode = LANES_RANDOM;
    lane_ready_pct = 60;
    wait_status(32'h0, 32'h23, 40000, "power-down under traffic");
    if (pwr_vddr_en !== 1'b0) begin
      fail("pwr_vddr_en still high with the slices off");
    end
    quiesce("after power-down", 20000);
    apb_read(REG_ORDERED_OFF, data);
    model.unsure_check(longint'(data));
    check_counters("after power-down");

    // slices off: everything goes through the bypass, and peers are rewritten
    for (int index = 0; index < 200; index++) begin
      send_in_order(500 + index % 8, 1);
      send_in_order(1950 + index % 8, 1);
    end
    rewrite_all(500, 4, 20);
    rewrite_all(504, 4, 40);
    settle_and_check("slices off");

    // back on with bypass traffic running and peer writes on the way
    regulator_rise_ns = 1500;
    lane_mode = LANES_RANDOM;
    lane_ready_pct = 80;
    send_in_order(1950, 600);
    send_in_order(1951, 600);
    apb_write(REG_CTRL, 32'h1);
    seen_restoring = 0;
    seen_initializing = 0;
    start = $realtime;
    forever begin
      apb_read(REG_STATUS, data);
      if (data[1:0] == 2'd3) begin
        break;
      end
      if (data[1:0] == 2'd1 && !seen_restoring) begin
        seen_restoring = 1;
        configure_peer(504, 1, 0, 40, 16'($urandom));
      end
      if (data[1:0] == 2'd2 && !seen_initializing) begin
        seen_initializing = 1;
        configure_peer(505, 1, 1, 41, 16'($urandom));
      end
      if ($realtime - start > 30000.0) begin
        fail($sformatf("power-up stuck, STATUS %h", data));
        break;
      end
    end
    if (!seen_restoring) begin
      fail("no STATUS read saw the restoring state");
    end
    $display("INFO peer writes during power-up: restoring %0d, initializing %0d", seen_restoring, seen_initializing);
    wait_status(32'h7, 32'h7, 20000, "power-up");
    model.in_service = 1;
    rewrite_all(500, 8, 60);
    ordered_blocks(500, 8, 6);
    settle_and_check("after power-up");

    // off and straight back on while the rail is still good
    regulator_rise_ns = 300;
    regulator_fall_ns = 4000;
    power_down();
    if (pwr_vddr_good !== 1'b1) begin
      fail("the rail dropped before the quick return, so the case was not exercised");
    end
    send_in_order(1952, 300);
    apb_write(REG_CTRL, 32'h1);
    wait_status(32'h7, 32'h7, 30000, "return to service with the rail still good");
    model.in_service = 1;
    regulator_fall_ns = 400;
    rewrite_all(500, 8, 80);
    ordered_blocks(500, 8, 4);
    settle_and_check("after the quick return");
  endtask

  // MBIST through the TAP, and the TAP with tck parked at power-up
  task automatic wait_mbist_apb(input int limit_ns, output logic [31:0] data);
    real start;
    start = $realtime;
    forever begin
      apb_read(REG_MBIST, data);
      if (data[1]) begin
        break;
      end
      if ($realtime - start > real'(limit_ns)) begin
        fail($sformatf("MBIST not done after %0d ns, register %h", limit_ns, data));
        break;
      end
      apb_cycles(50);
    end
  endtask

  task automatic expect_arrival_refused(input int count, input string what);
    for (int index = 0; index < count; index++) begin
      @(negedge core_clk);
      if (arr_ready === 1'b1) begin
        fail($sformatf("%s: arr_ready high", what));
        break;
      end
    end
  endtask

  task automatic pulse_core_reset();
    rst_n = 0;
    #(CORE_RESET_NS);
    rst_n = 1;
  endtask

  // MBIST_RUN takes effect at the tck edge that ends the scan, so the core sees the request a fixed
  // number of core_clk edges later. One bypass header is offered offset edges after that tck edge,
  // and the edges from the offer to arr_ready falling tell which stage held it when the run started:
  // 3 the arrival register, 4 the peer table stage, 5 the distributor.
  task automatic mbist_start_race(input int offset, output int stage);
    int waited;
    pulse_core_reset();
    wait_arrival_ready(TABLE_CLEAR_CYCLES + 400, waited);
    lane_mode = LANES_READY;
    tap_load(IR_BYPASS);
    tap_load(IR_MBIST_RUN);
    repeat (offset) @(posedge core_clk);
    send(1994, 16'(offset), KIND_NORMAL);
    stage = 0;
    while (arr_ready === 1'b1 && stage < 40) begin
      @(negedge core_clk);
      stage++;
    end
    $display("INFO MBIST start: header offered %0d edges before arr_ready fell", stage);
    quiesce($sformatf("header offered %0d edges before arr_ready fell at the MBIST start", stage), 400);
  endtask

  // a run started with MBIST_RUN and followed through MBIST_STATUS until done
  task automatic mbist_status_run(output logic [63:0] status);
    int polls;
    tap_load(IR_BYPASS);
    tap_load(IR_MBIST_RUN);
    tap_load(IR_MBIST_STATUS);
    polls = 0;
    forever begin
      tap_shift_dr(13, 64'h0, status);
      if (status[1]) begin
        break;
      end
      polls++;
      if (polls > 200) begin
        fail($sformatf("MBIST_STATUS never showed done, last %h", status[12:0]));
        break;
      end
      tap_idle(20);
    end
  endtask

  // The caller sets the stuck cell, which a model applies in every instance of its macro type, because
  // the models cannot tell their instances apart. It is freed once done is seen, before any traffic.
  task automatic mbist_stuck_run(input string what, input logic [12:0] expected);
    logic [63:0] status;
    int waited;
    pulse_core_reset();
    wait_arrival_ready(TABLE_CLEAR_CYCLES + 400, waited);
    call(CALL_POWER_UP, what);
    mbist_status_run(status);
    stuck_32x46.active = 0;
    stuck_2048x39.active = 0;
    stuck_128x64.active = 0;
    if (status[12:0] !== expected) begin
      fail($sformatf("MBIST with %s: MBIST_STATUS reads %h, expected %h", what, status[12:0], expected));
    end
    reg_expect(REG_MBIST, 32'(expected), 32'h1FFF, $sformatf("MBIST register after a run with %s", what));
  endtask

  task automatic test_tap_mbist();
    logic [31:0] data;
    logic [63:0] status;
    logic [39:0] seen_stage;
    int stage;
    int waited;
    bit error;
    bit ended;
    deadline_ns = 360000.0;

    // power-up with tck parked at 0
    tck_running = 0;
    tck = 0;
    tms = 1;
    // A simulation model of an asynchronous reset acts on the falling edge
    // only, so a trst_n that is low from time zero never reaches a TAP flop
    // while tck is parked, and the flop keeps its random start value. In the
    // silicon the reset is level-sensitive. The pin's power-up is modelled as
    // a fall at 0.5 ns; tck still never moves before the first scan.
    trst_n = 1;
    #0.5;
    trst_n = 0;
    #(TAP_RESET_NS + 6.5);
    trst_n = 1;
    #(CORE_RESET_NS);
    monitor_on = 1;
    model.core_reset();
    apb_rst_n = 1;
    @(negedge core_clk);
    rst_n = 1;
    wait_arrival_ready(TABLE_CLEAR_CYCLES + 400, waited);
    apb_expect(REG_MBIST, 32'h0, '1, "MBIST after power-up with tck parked");
    send_in_order(1990, 20);
    lane_mode = LANES_READY;
    quiesce("tck parked", 4000);
    apb_expect(REG_MBIST, 32'h0, '1, "MBIST later with tck parked");

    // instructions
    tck_running = 1;
    tap_idle(1);
    tap_expect_idcode("first scan after trst_n with tck parked");
    tap_load(IR_BYPASS);
    tap_expect_bypass("BYPASS");
    tap_load(IR_IDCODE);
    tap_expect_idcode("IDCODE");
    tap_load(IR_EXTEST);
    tap_expect_bypass("EXTEST");
    tap_load(IR_SAMPLE);
    tap_expect_bypass("SAMPLE/PRELOAD");
    tap_load(4'b0101);
    tap_expect_bypass("unlisted code");
    tap_load(IR_MBIST_STATUS);
    tap_shift_dr(13, 64'h0, status);
    if (status[12:0] !== 13'h0) begin
      fail($sformatf("MBIST_STATUS before any run reads %h", status[12:0]));
    end
    tap_shift_paused(1, 4, 2, {60'h0, IR_IDCODE}, status);
    if (status[3:0] !== 4'b0001) begin
      fail($sformatf("IR captured %b in a scan through Pause-IR", status[3:0]));
    end
    tap_shift_paused(0, 32, 13, 64'h0, status);
    if (status[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE reads %h in a scan through Pause-DR", status[31:0]));
    end
    tap_reset_by_tms();
    tap_expect_idcode("after a reset by TMS");

    // run with the slices in service, instruction left loaded
    power_up();
    tap_load(IR_MBIST_RUN);
    apb_read(REG_MBIST, data);
    if (!data[0]) begin
      cycles(200);
      apb_read(REG_MBIST, data);
    end
    if (!data[0]) begin
      fail($sformatf("MBIST not started after MBIST_RUN, register %h", data));
    end
    send(1991, 16'd0, KIND_NORMAL);
    expect_arrival_refused(500, "during MBIST");
    apb_write(REG_PEER_INDEX, 32'd5);
    apb_expect_error(0, REG_PEER_DATA, 0, "PEER_DATA read during MBIST");
    apb_expect_error(1, REG_PEER_DATA, 32'h1, "PEER_DATA write during MBIST");
    wait_mbist_apb(80000, data);
    if (data[12:0] !== 13'h0003) begin
      fail($sformatf("MBIST with the slices in service ends with %h, expected 0003", data[12:0]));
    end
    expect_arrival_refused(200, "after MBIST before rst_n");

    // core reset with MBIST_RUN still current: no second run, the table reads zero
    pulse_core_reset();
    wait_arrival_ready(TABLE_CLEAR_CYCLES + 400, waited);
    cycles(3000);
    apb_expect(REG_MBIST, 32'h0, '1, "MBIST after rst_n with MBIST_RUN loaded");
    for (int index = 0; index < 16; index++) begin
      int peer;
      peer = index == 0 ? 0 : index == 1 ? 2047 : int'($urandom_range(2047));
      apb_write(REG_PEER_INDEX, 32'(peer));
      apb_expect(REG_PEER_DATA, 32'h0, '1, "peer table after MBIST and rst_n");
    end
    quiesce("after MBIST", 4000);

    // second run through MBIST_STATUS, slices out of service
    mbist_status_run(status);
    if (status[12:0] !== 13'h1E03) begin
      fail($sformatf("MBIST with the slices off ends with %h, expected 1E03", status[12:0]));
    end
    apb_expect(REG_MBIST, 32'h1E03, 32'h1FFF, "MBIST register after the second run");

    // a rail fault while the slices run their march ends the run with every slice not run
    pulse_core_reset();
    wait_arrival_ready(TABLE_CLEAR_CYCLES + 400, waited);
    call(CALL_POWER_UP, "MBIST with a rail fault");
    tap_load(IR_BYPASS);
    tap_load(IR_MBIST_RUN);
    waited = 0;
    do begin
      reg_read(REG_MBIST, data);
      waited++;
    end while (!data[0] && waited < 50);
    cycles(100);
    rail_fail("rail fault during MBIST", error);
    waited = 0;
    do begin
      apb_cycles(50);
      reg_read(REG_MBIST, data);
      waited++;
    end while (!data[1] && waited < 200);
    if (data[12:0] !== 13'h1E03) begin
      fail($sformatf("MBIST with a rail fault in the slices' march ends with %h, expected 1E03", data[12:0]));
    end
    reg_expect(REG_STATUS, 32'h50, '1, "STATUS after a rail fault during MBIST");
    reg_expect(REG_LOST, 32'h0, '1, "LOST after a rail fault during MBIST, with no header accepted");
    rail_recover();

    // stuck cells, slices in service: the top's macros set bit 4, the slices' set bits 8:5
    stuck_32x46 = '{1, 17, 40, 1'b1};
    mbist_stuck_run("a bypass cell stuck at 1", 13'h0017);
    stuck_32x46 = '{1, 6, 3, 1'b0};
    mbist_stuck_run("a bypass cell stuck at 0", 13'h0017);
    stuck_128x64 = '{1, 93, 61, 1'b1};
    mbist_stuck_run("a slice cell stuck at 1", 13'h01E7);

    // a rail fault after the slices have reported a fail masks it, and the top's march still finds its own
    pulse_core_reset();
    wait_arrival_ready(TABLE_CLEAR_CYCLES + 400, waited);
    call(CALL_POWER_UP, "MBIST with stuck cells and a late rail fault");
    stuck_2048x39 = '{1, 40, 7, 1'b1};
    stuck_128x64 = '{1, 5, 0, 1'b0};
    tap_load(IR_BYPASS);
    tap_load(IR_MBIST_RUN);
    waited = 0;
    do begin
      reg_read(REG_MBIST, data);
      waited++;
    end while (!data[0] && waited < 50);
    cycles(3000);
    rail_fail("rail fault after the slices' march", error);
    waited = 0;
    do begin
      apb_cycles(50);
      reg_read(REG_MBIST, data);
      waited++;
    end while (!data[1] && waited < 200);
    stuck_2048x39.active = 0;
    stuck_128x64.active = 0;
    if (data[12:0] !== 13'h1E17) begin
      fail($sformatf("MBIST with stuck cells and a late rail fault ends with %h, expected 1E17", data[12:0]));
    end
    tap_load(IR_MBIST_STATUS);
    tap_shift_dr(13, 64'h0, status);
    if (status[12:0] !== 13'h1E17) begin
      fail($sformatf("MBIST_STATUS after stuck cells and a late rail fault reads %h, expected 1E17", status[12:0]));
    end
    reg_expect(REG_STATUS, 32'h50, '1, "STATUS after a late rail fault during MBIST");
    rail_recover();

    // headers accepted up to the MBIST start leave before the bypass macros are tested
    seen_stage = 0;
    for (int offset = 0; offset < 4; offset++) begin
      mbist_start_race(offset, stage);
      seen_stage[stage] = 1'b1;
    end
    if (!seen_stage[4]) begin
      fail($sformatf("no header was in the peer table stage at the MBIST start (stages seen %b)", seen_stage));
    end

    // trst_n stops a run, and the unit still refuses arrivals until rst_n
    pulse_core_reset();
    wait_arrival_ready(TABLE_CLEAR_CYCLES + 400, waited);
    tap_load(IR_BYPASS);
    tap_load(IR_MBIST_RUN);
    cycles(300);
    apb_expect(REG_MBIST, 32'h1, 32'h1, "MBIST started again");
    trst_n = 0;
    #(TAP_RESET_NS);
    trst_n = 1;
    tap_idle(1);
    tap_expect_idcode("first scan after trst_n stopped MBIST");
    send(1992, 16'd0, KIND_NORMAL);
    expect_arrival_refused(3000, "after trst_n stopped MBIST");
    pulse_core_reset();
    wait_arrival_ready(TABLE_CLEAR_CYCLES + 400, waited);
    apb_expect(REG_MBIST, 32'h0, '1, "MBIST after the final rst_n");
    send_in_order(1993, 20);
    quiesce("after MBIST stop", 4000);
    check_counters("tap_mbist");
    finish_run(40);
  endtask

  // resets alone, together, at minimum length and across the clock crossings
  bit tap_abort = 0;

  always @(negedge trst_n) begin
    tap_abort = 1;
  end

  task automatic tap_step_guarded(input bit tms_value, input bit tdi_value, output bit tdo_value);
    tap_step(tap_abort ? 1'b1 : tms_value, tdi_value, tdo_value);
  endtask

  task automatic tap_scan_guarded(input logic [3:0] instruction);
    bit unused;
    tap_step_guarded(1, 0, unused);
    tap_step_guarded(1, 0, unused);
    tap_step_guarded(0, 0, unused);
    tap_step_guarded(0, 0, unused);
    for (int index = 0; index < 4; index++) begin
      tap_step_guarded(index == 3, instruction[index], unused);
    end
    tap_step_guarded(1, 0, unused);
    tap_step_guarded(0, 0, unused);
  endtask

  // after trst_n the TAP must sit in Test-Logic-Reset with IDCODE selected
  task automatic tap_after_reset(input string what);
    bit unused;
    tap_abort = 0;
    tap_step(0, 0, unused);
    tap_expect_idcode(what);
  endtask

  task automatic bring_up_traffic();
    power_up();
    clear_owners();
    map_peers(8, 700, 3);
    unordered_set.delete();
    for (int index = 0; index < 8; index++) begin
      unordered_set.push_back(1980 + index);
    end
  endtask

  task automatic test_resets();
    logic [31:0] data;
    bit error;
    bit ended;
    int waited;
    real asserted_ns;
    real released_ns;
    real transfer_start_ns;
    real transfer_end_ns;
    logic [31:0] value;
    deadline_ns = 300000.0;
    start_unit(1);
    bring_up_traffic();
    tap_load(IR_BYPASS);

    // rst_n alone, mid-traffic, with an APB write crossing
    lane_mode = LANES_RANDOM;
    lane_ready_pct = 70;
    random_traffic(600, 15, 1);
    cycles(int'($urandom_range(400, 150)));
    fork
      begin
        apb_transfer(1, REG_PEER_INDEX, 32'h155, 0, data, error, ended);
        transfer_end_ns = apb_end_ns;
      end
      begin
        apb_cycles(int'($urandom_range(4, 2)));
        rst_n = 0;
        asserted_ns = $realtime;
        #(CORE_RESET_NS);
        rst_n = 1;
        released_ns = $realtime;
      end
    join
    if (!ended) begin
      fail("APB write in flight at rst_n never ended");
    end
    if (ended && !error && transfer_end_ns > asserted_ns + 2.0 * APB_PERIOD) begin
      fail("APB write ended without an error during rst_n");
    end
    waited = 0;
    while (arr_ready !== 1'b1 && waited < TABLE_CLEAR_CYCLES + 400) begin
      cycles(1);
      waited++;
    end
    if (waited < TABLE_CLEAR_CYCLES) begin
      fail($sformatf("arr_ready rose %0d cycles after rst_n, before the peer table was cleared", waited));
    end
    $display("INFO arr_ready rose %0d cycles after rst_n", waited);
    apb_expect(REG_CTRL, 32'h0, '1, "CTRL after rst_n");
    apb_expect(REG_PEER_INDEX, 32'h0, '1, "PEER_INDEX after rst_n");
    apb_expect(REG_STATUS, 32'h10, 32'h3F, "STATUS after rst_n");
    tap_expect_bypass("TAP kept BYPASS through rst_n");
    quiesce("after rst_n mid-traffic", 20000);
    check_counters("after rst_n mid-traffic");

    // rst_n between clock edges while both lanes hold a header; the second source waits behind the
    // first on lane 0, so a third is needed to fill lane 1
    bring_up_traffic();
    lane_mode = LANES_STOPPED;
    send(unordered_set[0], 16'd0, KIND_NORMAL);
    send_in_order(ordered_set[0], 1);
    send_in_order(ordered_set[1], 1);
    waited = 0;
    while (!(rel0_valid === 1'b1 && rel1_valid === 1'b1) && waited < 200) begin
      cycles(1);
      waited++;
    end
    if (rel0_valid !== 1'b1 || rel1_valid !== 1'b1) begin
      fail("two headers of different sources did not wait on both lanes");
    end
    #(core_period / 4.0);
    pulse_core_reset();
    lane_mode = LANES_READY;
    wait_arrival_ready(TABLE_CLEAR_CYCLES + 400, waited);
    quiesce("after rst_n with both lanes waiting", 20000);
    check_counters("after rst_n with both lanes waiting");

    // An APB write during rst_n fails and does nothing. After the release, a write whose setup phase is
    // sampled at the first apb_clk edge fails the same way, one at the second may, and later ones complete.
    for (int release_edge = 1; release_edge <= 3; release_edge++) begin
      @(negedge apb_clk);
      rst_n = 0;
      asserted_ns = $realtime;
      apb_cycles(4);
      apb_transfer(1, REG_CTRL, 32'h1, 1, data, error, ended);
      if (!ended || !error) begin
        fail($sformatf("CTRL write during rst_n: ended %0d, pslverr %0d", ended, error));
      end
      while ($realtime - asserted_ns < CORE_RESET_NS - 0.01) begin
        @(negedge apb_clk);
      end
      rst_n = 1;
      apb_cycles(release_edge - 1);
      value = 32'(16'h40 + release_edge);
      apb_transfer(1, REG_PEER_INDEX, value, 1, data, error, ended);
      apb_read(REG_PEER_INDEX, data);
      if (!ended || (error ? data !== 32'h0 : data !== value) || (release_edge == 1 && !error) || (release_edge == 3 && error)) begin
        fail($sformatf("PEER_INDEX write sampled at apb_clk edge %0d after rst_n: ended %0d, pslverr %0d, then reads %h",
                       release_edge, ended, error, data));
      end
      $display("INFO APB write sampled at apb_clk edge %0d after rst_n: pslverr %0d", release_edge, error);
      apb_expect(REG_CTRL, 32'h0, '1, "CTRL written during rst_n");
    end

    // the peer table refuses PEER_DATA while it is being cleared
    apb_expect(REG_STATUS, 32'h0, 32'h10, "STATUS while the peer table is cleared");
    apb_write(REG_PEER_INDEX, 32'd77);
    apb_expect_error(1, REG_PEER_DATA, 32'h1, "PEER_DATA write while the peer table is cleared");
    apb_expect_error(0, REG_PEER_DATA, 32'h0, "PEER_DATA read while the peer table is cleared");
    if (arr_ready === 1'b1) begin
      fail("arr_ready high while the peer table is cleared");
    end
    wait_arrival_ready(TABLE_CLEAR_CYCLES + 400, waited);
    apb_expect(REG_PEER_DATA, 32'h0, '1, "PEER_DATA written while the peer table was cleared");

    // apb_rst_n alone, mid-traffic, with a write crossing; the first read after returns its own register
    bring_up_traffic();
    apb_write(REG_PEER_INDEX, 32'h0AA);
    lane_mode = LANES_RANDOM;
    random_traffic(500, 15, 1);
    cycles(200);
    fork
      apb_transfer(1, REG_PEER_INDEX, 32'h2AA, 0, data, error, ended);
      begin
        apb_cycles(int'($urandom_range(5, 2)));
        apb_rst_n = 0;
        #(APB_RESET_NS);
        apb_rst_n = 1;
      end
    join
    apb_transfer(0, REG_CTRL, 0, 1, data, error, ended);
    if (!ended || error || data !== 32'h1) begin
      fail($sformatf("CTRL read in the first cycle after apb_rst_n: %h, pslverr %0d", data, error));
    end
    apb_read(REG_PEER_INDEX, data);
    if (data !== 32'h0AA && data !== 32'h2AA) begin
      fail($sformatf("PEER_INDEX reads %h after apb_rst_n", data));
    end
    quiesce("after apb_rst_n mid-traffic", 20000);
    check_counters("after apb_rst_n mid-traffic");

    // trst_n alone, mid-traffic, in the middle of an instruction scan
    random_traffic(300, 15, 1);
    fork
      tap_scan_guarded(IR_MBIST_RUN);
      begin
        #(real'($urandom_range(300, 60)));
        trst_n = 0;
        #(TAP_RESET_NS);
        trst_n = 1;
      end
    join
    tap_after_reset("first scan after trst_n mid-traffic");
    apb_expect(REG_MBIST, 32'h0, '1, "MBIST after trst_n cut the MBIST_RUN scan");
    quiesce("after trst_n mid-traffic", 20000);

    // all three together at minimum length, from a random state
    random_traffic(500, 15, 1);
    cycles(int'($urandom_range(300, 50)));
    fork
      apb_transfer(1, REG_PEER_INDEX, 32'h3C3, 0, data, error, ended);
      tap_scan_guarded(IR_IDCODE);
      begin
        apb_cycles(int'($urandom_range(3, 1)));
        #(real'($urandom_range(40)) / 10.0);
        rst_n = 0;
        apb_rst_n = 0;
        trst_n = 0;
        fork
          begin
            #(APB_RESET_NS);
            apb_rst_n = 1;
          end
          begin
            #(TAP_RESET_NS);
            trst_n = 1;
          end
          begin
            #(CORE_RESET_NS);
            rst_n = 1;
          end
        join
      end
    join
    tap_after_reset("first scan after all three resets");
    apb_read(REG_ID, data);
    wait_arrival_ready(TABLE_CLEAR_CYCLES + 400, waited);
    apb_expect(REG_PEER_INDEX, 32'h0, '1, "PEER_INDEX after all three resets");
    quiesce("after all three resets", 20000);
    check_counters("after all three resets");

    // a transfer whose apb_pready is already high when rst_n asserts ends with its own response
    fork
      apb_transfer(0, REG_ID, 0, 0, data, error, ended);
      begin
        @(posedge apb_pready);
        #0.1;
        pulse_core_reset();
      end
    join
    if (!ended || error || data !== ID_VALUE) begin
      fail($sformatf("ID read answered as rst_n asserted: ended %0d, pslverr %0d, %h", ended, error, data));
    end
    apb_cycles(2);

    // rst_n at minimum length in each cycle of an APB write crossing
    for (int offset = 0; offset < 16; offset++) begin
      value = 32'(offset + 1);
      fork
        begin
          apb_transfer(1, REG_PEER_INDEX, value, 0, data, error, ended);
          transfer_end_ns = apb_end_ns;
        end
        begin
          @(negedge apb_clk);
          transfer_start_ns = $realtime;
          #(real'(offset) * 5.0 + real'($urandom_range(49)) / 10.0);
          rst_n = 0;
          asserted_ns = $realtime;
          #(CORE_RESET_NS);
          rst_n = 1;
          released_ns = $realtime;
        end
      join

      // a transfer sampled in the first two apb_clk edges after the release may still end with apb_pslverr
      apb_cycles(2);
      apb_read(REG_PEER_INDEX, data);
      if (!ended) begin
        fail($sformatf("offset %0d: APB write never ended", offset));
      end else if (error ? data !== 32'h0 :
                   transfer_end_ns < asserted_ns + 2.0 * APB_PERIOD ? data !== 32'h0 :
                   transfer_end_ns > released_ns ? data !== value : 1'b1) begin
        fail($sformatf("offset %0d: PEER_INDEX write from %0.1f ns ended at %0.1f ns with pslverr %0d around rst_n (%0.1f to %0.1f ns), then reads %h",
                       offset, transfer_start_ns, transfer_end_ns, error, asserted_ns, released_ns, data));
      end
    end
    wait_arrival_ready(TABLE_CLEAR_CYCLES + 400, waited);

    // apb_rst_n at minimum length in each cycle of an APB read crossing
    apb_write(REG_PEER_INDEX, 32'h5A5);
    for (int offset = 0; offset < 16; offset++) begin
      fork
        apb_transfer(0, REG_ID, 0, 0, data, error, ended);
        begin
          @(negedge apb_clk);
          #(real'(offset) * 5.0 + real'($urandom_range(49)) / 10.0);
          apb_rst_n = 0;
          #(APB_RESET_NS);
          apb_rst_n = 1;
        end
      join
      if (ended && (error || data !== ID_VALUE)) begin
        fail($sformatf("offset %0d: read cut by apb_rst_n returned %h, pslverr %0d", offset, data, error));
      end
      apb_expect(REG_PEER_INDEX, 32'h5A5, '1, $sformatf("offset %0d: first read after apb_rst_n", offset));
    end

    // trst_n at minimum length in each cycle of an instruction scan
    for (int offset = 0; offset < 12; offset++) begin
      fork
        tap_scan_guarded(IR_BYPASS);
        begin
          @(negedge tck);
          #(real'(offset) * TCK_PERIOD + real'($urandom_range(39)));
          trst_n = 0;
          #(TAP_RESET_NS);
          trst_n = 1;
        end
      join
      tap_after_reset($sformatf("offset %0d: first scan after trst_n", offset));
    end

    // rst_n in every power state, with core_clk stopped and running
    for (int state = 0; state < 5; state++) begin
      for (int stopped = 0; stopped < 2; stopped++) begin
        reach_power_state(state, stopped);
        reset_in_state(stopped, $sformatf("rst_n in power state %0d, core_clk %s", state, stopped ? "stopped" : "running"));
      end
    end

    // the unit still works
    bring_up_traffic();
    lane_mode = LANES_RANDOM;
    random_traffic(600, 15, 1);
    settle_and_check("resets");
    finish_run(1000);
  endtask

  // 0 off (after a rail fault when asked), 1 restoring, 2 initializing, 3 on, 4 stopping
  task automatic reach_power_state(input int state, input bit after_fault);
    bit seen;
    regulator_rise_ns = state == 1 ? 3000 : 300;
    wait_good(0, 2000, "before a power state");
    if (state == 0 && !after_fault) begin
      return;
    end
    if (state == 0 || state >= 3) begin
      call(CALL_POWER_UP, "before rst_n");
    end else begin
      reg_write(REG_CTRL, 32'h1, "before rst_n");
    end
    if (state >= 3) begin
      clear_owners();
      map_peers(4, 700 + state * 10, 1);
      lane_mode = state == 3 ? LANES_RANDOM : LANES_STOPPED;
      random_traffic(300, state == 3 ? 15 : 0, state == 3);
      cycles(200);
    end
    case (state)
      0: begin
        call_number = 720;
        call_write = 1;
        call_slice = 2;
        call_local = 50;
        call_data = 16'd3000;
        call(CALL_PEER, "");
        lane_mode = LANES_READY;
        send(720, 16'd3002, KIND_NORMAL);
        send(720, 16'd3005, KIND_NORMAL);
        send(720, 16'd3003, KIND_NORMAL);
        traffic_settle("chain before a rail fault");
        rail_fail("rail fault before rst_n", seen);
        reg_expect(REG_STATUS, 32'h50, '1, "STATUS after a rail fault, before rst_n");
        fault_counters("rail fault before rst_n", 0, 1);
        model.purge_maybe();
      end
      1: begin
        reg_expect(REG_STATUS, 32'h11, 32'h73, "restoring before rst_n");
      end
      2: begin
        wait_good(1, 5000, "initializing before rst_n");
        cycles(40);
      end
      4: begin
        reg_write(REG_CTRL, 32'h0, "stopping before rst_n");
        reg_expect(REG_STATUS, 32'h33, 32'h73, "stopping before rst_n");
      end
      default: begin
      end
    endcase
  endtask

  // Which clamp is closed cannot be seen at the ports while the slices' outputs are defined, so this checks
  // what the ports show: the rail request and the release valids fall with rst_n itself, with or without
  // core_clk, and the unit answers its first APB access after the reset.
  task automatic reset_in_state(input bit clock_stopped, input string where);
    logic [31:0] data;
    bit error;
    bit ended;
    real asserted_ns;
    int waited;
    @(negedge core_clk);
    if (clock_stopped) begin
      core_clk_hold = 1;
      #(core_period + 5.0);
    end else begin
      #(core_period / 4.0);
    end
    rst_n = 0;
    asserted_ns = $realtime;
    #0.1;
    if (pwr_vddr_en !== 1'b0 || rel0_valid === 1'b1 || rel1_valid === 1'b1 || arr_ready === 1'b1) begin
      fail($sformatf("%s: pwr_vddr_en %b, rel0_valid %b, rel1_valid %b, arr_ready %b just after rst_n", where,
                     pwr_vddr_en, rel0_valid, rel1_valid, arr_ready));
    end
    if (clock_stopped) begin
      #(CORE_RESET_NS / 2.0);
      if (pwr_vddr_en !== 1'b0 || rel0_valid === 1'b1 || rel1_valid === 1'b1 || arr_ready === 1'b1) begin
        fail($sformatf("%s: an output rose while core_clk was stopped", where));
      end
      core_clk_hold = 0;
    end
    while ($realtime - asserted_ns < CORE_RESET_NS) begin
      @(negedge apb_clk);
    end
    rst_n = 1;

    // sampled at the first apb_clk edge after the release, so it ends with apb_pslverr
    reg_transfer(0, REG_ID, 0, 1, data, error, ended);
    if (!ended || !error || data !== 32'h0) begin
      fail($sformatf("%s: ID read in the first cycle after rst_n returned %h, pslverr %0d", where, data, error));
    end
    reg_expect(REG_STATUS, 32'h0, '1, $sformatf("%s: STATUS after rst_n", where));
    reg_expect(REG_CTRL, 32'h0, '1, $sformatf("%s: CTRL after rst_n", where));
    if (pwr_vddr_en !== 1'b0) begin
      fail($sformatf("%s: pwr_vddr_en high after rst_n", where));
    end
    rail_force_low = 0;
    regulator_rise_ns = 300;
    wait_arrival_ready(TABLE_CLEAR_CYCLES + 400, waited);
    lane_mode = LANES_READY;
    traffic_settle(where);
  endtask

  // L5 and the FIFO reset fixes: apb_rst_n while a peer write waits behind held lanes
  task automatic block_slice_zero(input int peer);
    int low;
    lane_mode = LANES_STOPPED;
    send_in_order(peer, 120);
    low = 0;
    for (int waited = 0; waited < 3000 && low < 30; waited++) begin
      cycles(1);
      low = arr_ready === 1'b1 ? 0 : low + 1;
    end
    if (low < 30) begin
      fail("held lanes did not stop the arrivals");
    end
  endtask

  task automatic test_apb_resets();
    logic [31:0] data;
    logic [31:0] read_data;
    bit error;
    bit ended;
    bit read_error;
    bit read_ended;
    logic [27:0] old_value;
    logic [27:0] new_value;
    int filler;
    int target;
    int resets;
    real delta;
    deadline_ns = 300000.0;
    start_unit(1);
    filler = 600;
    target = 601;
    configure_peer(filler, 1, 0, 3, 16'($urandom));
    configure_peer(target, 1, 0, 7, 16'($urandom));

    for (int iteration = 0; iteration < 26; iteration++) begin
      block_slice_zero(filler);
      apb_write(REG_PEER_INDEX, 32'(target));
      old_value = model.table_entry[target];
      new_value = peer_entry(1, 0, 7, 16'($urandom));
      resets = iteration >= 10 && iteration < 13 ? 2 : 1;
      fork
        apb_transfer(1, REG_PEER_DATA, 32'(new_value), 0, data, error, ended);
        begin
          @(negedge apb_clk);
          if (iteration < 13) begin
            #(real'(iteration % 10) * APB_PERIOD + real'($urandom_range(99)) / 10.0);
          end else begin
            apb_cycles(20);
            lane_mode = LANES_READY;
            #(real'(iteration - 13) * APB_PERIOD + real'($urandom_range(99)) / 10.0);
          end
          repeat (resets) begin
            apb_rst_n = 0;
            #(APB_RESET_NS);
            apb_rst_n = 1;
            apb_cycles(int'($urandom_range(3)));
          end
        end
      join

      // the first read must answer for itself, whatever became of the write
      @(negedge apb_clk);
      fork
        apb_transfer(0, REG_STATUS, 0, 1, read_data, read_error, read_ended);
        begin
          apb_cycles(int'($urandom_range(60, 20)));
          lane_mode = LANES_READY;
        end
      join
      if (!read_ended || read_error || (read_data & 32'h37) !== 32'h17) begin
        fail($sformatf("iteration %0d: first STATUS read after apb_rst_n returned %h, pslverr %0d", iteration, read_data, read_error));
      end
      quiesce($sformatf("iteration %0d", iteration), 20000);
      apb_read(REG_PEER_INDEX, data);
      if (data !== 32'(target)) begin
        fail($sformatf("iteration %0d: PEER_INDEX reads %h", iteration, data));
      end
      apb_read(REG_PEER_DATA, data);
      if (data === 32'(new_value)) begin
        model.peer_write(target, new_value);
      end else if (data !== 32'(old_value)) begin
        fail($sformatf("iteration %0d: PEER_DATA reads %h, neither old %h nor new %h", iteration, data, old_value, new_value));
      end
    end
    send_in_order(target, 0);
    peer_next[target] = model.table_entry[target][27:12];
    configure_peer(target, 1, 0, 7, model.table_entry[target][27:12]);
    send_in_order(target, 20);
    settle_and_check("after the APB reset sweep");

    // apb_rst_n just before an apb_clk edge with old writes in the FIFO: nothing runs twice
    configure_peer(610, 1, 1, 33, 16'd500);
    for (int iteration = 0; iteration < 8; iteration++) begin
      logic [15:0] base;
      base = 16'(1000 * (iteration + 1));
      configure_peer(610, 1, 1, 33, base);
      for (int index = 0; index < iteration; index++) begin
        apb_write(REG_PEER_INDEX, 32'(16'h100 + index));
      end
      send(610, base, KIND_NORMAL);
      send(610, base + 16'd2, KIND_NORMAL);
      quiesce("before the edge reset", 4000);
      delta = iteration % 4 == 0 ? 0.05 : iteration % 4 == 1 ? 0.3 : iteration % 4 == 2 ? 1.0 : 2.5;
      @(posedge apb_clk);
      #(APB_PERIOD - delta);
      apb_rst_n = 0;
      #(APB_RESET_NS);
      apb_rst_n = 1;
      apb_expect(REG_PEER_INDEX, iteration == 0 ? 32'd610 : 32'(16'h100 + iteration - 1), '1, "PEER_INDEX after the edge reset");
      cycles(200);
      send(610, base + 16'd1, KIND_NORMAL);
      settle_and_check($sformatf("edge reset %0d", iteration));
    end
    finish_run(2000);
  endtask


  // one ordered peer in blocks of 32, each block's in-order header last
  task automatic test_blocks();
    int peer;
    real rate;
    deadline_ns = 100000.0;
    start_unit(1);
    peer = 1200;
    configure_peer(peer, 1, 2, 77, 16'($urandom));
    lane_mode = LANES_READY;
    cycles(20);
    rate_valid = 0;
    rate_accepted = 0;
    for (int block = 0; block < 20; block++) begin
      plan_block(peer, 32, 1, 0);
      while (planned(peer) > 0) begin
        send_planned(peer, KIND_RATE);
      end
    end
    while (send_header.size() > 0 || arr_valid) begin
      cycles(1);
    end
    rate = 100.0 * real'(rate_accepted) / real'(rate_valid);
    $display("INFO blocks: %0d headers accepted in %0d cycles with arr_valid high", rate_accepted, rate_valid);
    settle_and_check("blocks");

    false_match_behind_drain();
    settle_and_check("false match behind a drain");
    $display("FIGURE block_rate_pct %0.2f", rate);
    finish_run(640);
  endtask

  // A false head tag match hands a peer over while the drain before it is still writing back, and an
  // append during that pass takes the head tag. The pass stops at the head with nothing drained, and its
  // write-back must set the head tag from the head again. With a stale tag a later in-order header of the
  // peer would wake the release engine once more, and the next one would wait for that pass. Behind drains
  // of one to four headers, in every slice.
  task automatic false_match_behind_drain();
    int first;
    int second;
    longint gap;
    logic [15:0] base;
    logic [15:0] other;
    directed_mode = 1;
    for (int slice = 0; slice < SLICES; slice++) begin
      first = 1220 + slice * 2;
      second = first + 1;
      configure_peer(first, 1, slice, 90, 16'($urandom));
      configure_peer(second, 1, slice, 91, 16'($urandom));
      for (int length = 1; length <= 4; length++) begin
        base = peer_next[first];
        other = peer_next[second];
        for (int offset = 1; offset <= length; offset++) begin
          send(first, base + 16'(offset), KIND_NORMAL);
        end
        send(second, other + 16'd65, KIND_NORMAL);
        send(second, other + 16'd66, KIND_NORMAL);
        quiesce("false match behind a drain, chains", 4000);
        send(first, base, KIND_NORMAL);
        send(second, other, KIND_NORMAL);
        send(second, other + 16'd67, KIND_NORMAL);
        for (int offset = 1; offset <= 64; offset++) begin
          send(second, other + 16'(offset), KIND_NORMAL);
        end
        peer_next[first] = base + 16'(length + 1);
        peer_next[second] = other + 16'd68;
        quiesce($sformatf("false match behind a drain of %0d, slice %0d", length, slice), 4000);
        for (int offset = 3; offset <= 64; offset++) begin
          gap = released_at[{11'(second), other + 16'(offset)}] - released_at[{11'(second), other + 16'(offset - 1)}];
          if (gap > 2) begin
            fail($sformatf("slice %0d: in-order seq %0d left %0d cycles after the one before it, behind a drain of %0d",
                           slice, other + 16'(offset), gap, length));
          end
        end
      end
    end
    directed_mode = 0;
  endtask

  // in-order headers for slices 1 to 3 and bypass headers, one of each in turn
  function automatic void other_traffic(input int count);
    for (int index = 0; index < count; index++) begin
      if (index % 4 == 3) begin
        send(1960 + (index / 4) % 4, peer_next[1960 + (index / 4) % 4], KIND_RATE);
        peer_next[1960 + (index / 4) % 4]++;
      end else begin
        send(1241 + index % 4, peer_next[1241 + index % 4], KIND_RATE);
        peer_next[1241 + index % 4]++;
      end
    end
  endfunction

  // Four drains fill each slice's release queue, so an in-order header that would hand its peer over as
  // well is cancelled and leaves only after the first drain has written back. All slices at once, with the
  // waiting peer in each bank in turn.
  task automatic release_queue_full();
    int peer;
    int waiting;
    logic [15:0] seq;
    directed_mode = 1;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int role = 0; role < 8; role++) begin
        configure_peer(1300 + slice * 8 + role, 1, slice, 200 + role, 16'($urandom));
      end
    end
    lane_mode = LANES_READY;
    for (int bank = 0; bank < 4; bank++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int offset = 1; offset <= 60; offset++) begin
          send(1300 + slice * 8, peer_next[1300 + slice * 8] + 16'(offset), KIND_NORMAL);
        end
        for (int role = 1; role < 4; role++) begin
          send(1300 + slice * 8 + role, peer_next[1300 + slice * 8 + role] + 16'd1, KIND_NORMAL);
        end
        send(1300 + slice * 8 + 4 + bank, peer_next[1300 + slice * 8 + 4 + bank] + 16'd1, KIND_NORMAL);
      end
      quiesce("release queue, chains", 4000);
      for (int role = 0; role < 5; role++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          peer = 1300 + slice * 8 + (role < 4 ? role : 4 + bank);
          send(peer, peer_next[peer], KIND_NORMAL);
          peer_next[peer] = peer_next[peer] + 16'(role == 0 ? 61 : 2);
        end
      end
      quiesce($sformatf("release queue full, bank %0d", bank), 4000);
      for (int slice = 0; slice < SLICES; slice++) begin
        waiting = 1300 + slice * 8 + 4 + bank;
        seq = peer_next[1300 + slice * 8] - 16'd1;
        if (!released_at.exists({11'(waiting), peer_next[waiting] - 16'd2}) ||
            !released_at.exists({11'(1300 + slice * 8), seq}) ||
            released_at[{11'(waiting), peer_next[waiting] - 16'd2}] < released_at[{11'(1300 + slice * 8), seq}]) begin
          fail($sformatf("slice %0d bank %0d: the in-order header did not wait for a release queue place", slice, bank));
        end
      end
    end
    directed_mode = 0;
  endtask

  // Walks between appends of another peer. Each walk queues two record writes beside an append, so the
  // record write queue grows by one with every walk, and the later walks start behind several queued
  // writes and must wait for all of them.
  task automatic walk_behind_writes();
    int walker;
    int appender;
    logic [15:0] base;
    logic [15:0] other;
    for (int slice = 0; slice < SLICES; slice++) begin
      walker = 1350 + slice * 2;
      appender = walker + 1;
      configure_peer(walker, 1, slice, 120, 16'($urandom));
      configure_peer(appender, 1, slice, 121, 16'($urandom));
      base = peer_next[walker];
      other = peer_next[appender];
      send(walker, base + 16'd1, KIND_NORMAL);
      send(walker, base + 16'd10, KIND_NORMAL);
      send(appender, other + 16'd1, KIND_NORMAL);
      quiesce("walks behind writes, chains", 4000);
      for (int index = 0; index < 8; index++) begin
        send(walker, base + 16'(9 - index), KIND_NORMAL);
        for (int count = 0; count < 15; count++) begin
          send(appender, other + 16'(2 + index * 15 + count), KIND_NORMAL);
        end
      end
      quiesce($sformatf("walks behind writes, slice %0d", slice), 4000);
      send(walker, base, KIND_NORMAL);
      send(appender, other, KIND_NORMAL);
      peer_next[walker] = base + 16'd11;
      peer_next[appender] = other + 16'd122;
      quiesce("walks behind writes, drains", 4000);
    end
  endtask

  // An op held for its owner or for the insertion engine costs no issue cycle, so another peer of the
  // same slice keeps appending at full rate beside it. The held op takes each input-queue place in turn,
  // above resends that wait for a drain of their own. Slices 0 and 2 hold an op for its owner's drain,
  // slices 1 and 3 a walk for the busy engine.
  task automatic held_op_rate();
    int first;
    bit engine;
    logic [15:0] base[5];
    real rate;
    for (int slice = 0; slice < SLICES; slice++) begin
      first = 1360 + slice * 8;
      engine = slice % 2 == 1;
      for (int role = 0; role < 5; role++) begin
        configure_peer(first + role, 1, slice, 130 + role, 16'($urandom));
      end
      for (int place = 0; place < 8; place++) begin
        lane_mode = LANES_READY;
        for (int role = 0; role < 5; role++) begin
          base[role] = peer_next[first + role];
        end
        for (int offset = 1; offset <= 20; offset++) begin
          send(first, base[0] + 16'(offset), KIND_NORMAL);
        end
        for (int offset = 1; offset <= (engine ? 90 : 60); offset++) begin
          send(first + (engine ? 2 : 1), base[engine ? 2 : 1] + 16'(offset), KIND_NORMAL);
        end
        if (engine) begin
          send(first + 2, base[2] + 16'd92, KIND_NORMAL);
          send(first + 3, base[3] + 16'd1, KIND_NORMAL);
          send(first + 3, base[3] + 16'd3, KIND_NORMAL);
        end
        send(first + 4, base[4] + 16'd1, KIND_NORMAL);
        quiesce("held op rate, chains", 4000);

        // the first peer's drain waits for the lanes while its resends fill the lower places
        lane_mode = LANES_STOPPED;
        send(first, base[0], KIND_NORMAL);
        if (engine) begin
          cycles(30);
          send(first + 2, base[2] + 16'd91, KIND_NORMAL);
          cycles(3);
        end else begin
          send(first + 1, base[1], KIND_NORMAL);
          cycles(30);
        end
        for (int index = 0; index < place; index++) begin
          send(first, base[0] + 16'(index + 1), KIND_NORMAL);
        end
        if (engine) begin
          send(first + 3, base[3] + 16'd2, KIND_NORMAL);
        end else begin
          send(first + 1, base[1] + 16'd1, KIND_NORMAL);
        end
        cycles(10);
        lane_mode = LANES_READY;
        cycles(30);

        rate_valid = 0;
        rate_accepted = 0;
        for (int offset = 2; offset <= 31; offset++) begin
          send(first + 4, base[4] + 16'(offset), KIND_RATE);
        end
        while (send_header.size() > 0 || arr_valid) begin
          cycles(1);
        end
        rate = 100.0 * real'(rate_accepted) / real'(rate_valid);
        if (rate < 95.0) begin
          fail($sformatf("slice %0d: appends beside an op held in place %0d went at %0.1f%%", slice, place, rate));
        end
        if (engine) begin
          send(first + 2, base[2], KIND_NORMAL);
          send(first + 3, base[3], KIND_NORMAL);
          peer_next[first + 2] = base[2] + 16'd93;
          peer_next[first + 3] = base[3] + 16'd4;
        end else begin
          peer_next[first + 1] = base[1] + 16'd61;
        end
        send(first + 4, base[4], KIND_NORMAL);
        peer_next[first] = base[0] + 16'd21;
        peer_next[first + 4] = base[4] + 16'd32;
        quiesce($sformatf("held op rate, slice %0d place %0d", slice, place), 4000);
      end
    end
  endtask

  // Slice 0 drains a chain of 200 while the resends of that peer wait for its write-back and fill the
  // slice's input queue, so it returns no credit. The other slices and the bypass offer a header in
  // every cycle meanwhile.
  task automatic test_held_slice();
    int held;
    logic [15:0] base;
    longint first;
    longint last;
    longint window;
    real others;
    real bypass;
    deadline_ns = 200000.0;
    start_unit(1);
    held = 1240;
    base = 16'($urandom);
    configure_peer(held, 1, 0, 40, base);
    for (int slice = 1; slice < SLICES; slice++) begin
      configure_peer(held + slice, 1, slice, 40 + slice, 16'($urandom));
    end
    lane_mode = LANES_READY;
    cycles(20);

    // every slice free
    rate_valid = 0;
    rate_accepted = 0;
    other_traffic(400);
    quiesce("held slice, no stall", 4000);
    $display("INFO held slice: with no slice stalled, %0d headers accepted in %0d cycles", rate_accepted, rate_valid);
    if (rate_accepted != rate_valid) begin
      fail($sformatf("other slices and bypass alone took %0d headers in %0d cycles", rate_accepted, rate_valid));
    end

    // slice 0 stalled
    for (int offset = 1; offset <= 200; offset++) begin
      send(held, base + 16'(offset), KIND_NORMAL);
    end
    quiesce("held slice, chain built", 4000);
    directed_mode = 1;
    log_accepts = 1;
    refused_longest = 0;
    send(held, base, KIND_NORMAL);
    for (int offset = 1; offset <= 12; offset++) begin
      send(held, base + 16'(offset), KIND_NORMAL);
    end
    other_traffic(600);
    quiesce("held slice, stalled", 8000);
    directed_mode = 0;
    log_accepts = 0;

    if (!released_at.exists({11'(held), base}) || !released_at.exists({11'(held), base + 16'd200})) begin
      fail("the drain of slice 0 was not seen on the lanes");
      first = 0;
      last = 0;
    end else begin
      first = released_at[{11'(held), base}];
      last = released_at[{11'(held), base + 16'd200}];
    end
    window = last - first + 1;
    others = 100.0 * real'(accepted_between(1, first, last) + accepted_between(2, first, last) +
                           accepted_between(3, first, last)) / real'(window);
    bypass = 100.0 * real'(accepted_between(ROUTE_BYPASS, first, last)) / real'(window);
    $display("INFO held slice: slice 0 drained from cycle %0d to %0d; other slices took %0d headers and the bypass %0d",
             first, last, accepted_between(1, first, last) + accepted_between(2, first, last) +
             accepted_between(3, first, last), accepted_between(ROUTE_BYPASS, first, last));
    if (refused_longest < 100) begin
      fail($sformatf("arrivals stopped for at most %0d cycles, so slice 0 never ran out of credits", refused_longest));
    end
    settle_and_check("held slice");

    release_queue_full();
    walk_behind_writes();
    held_op_rate();
    settle_and_check("slice stalls");
    $display("FIGURE held_slice_stall_cycles %0d", refused_longest);
    $display("FIGURE held_slice_other_rate_pct %0.2f", others);
    $display("FIGURE held_slice_bypass_rate_pct %0.2f", bypass);
    finish_run(1213);
  endtask

  // Early-buffer limit. A chain peer fills 254 or 255 slots of its slice, the unit stays idle for the gap and
  // one early header follows, then one more with every slot in use.
  localparam int SLOT_NEW_CHAIN = 0;
  localparam int SLOT_APPEND = 1;
  localparam int SLOT_WALK = 2;
  localparam int SLOT_PEER = 1400;
  localparam int SLOT_HOLE = 128;

  logic [31:0] full_seen[SLICES];
  int slot_cases = 0;
  int slot_misses = 0;

  function automatic string slot_op_name(input int op);
    if (op == SLOT_NEW_CHAIN) begin
      return "new chain";
    end else if (op == SLOT_APPEND) begin
      return "append";
    end
    return "walk";
  endfunction

  function automatic logic [15:0] model_expected(input int peer);
    int location;
    location = model.location_of(model.table_entry[peer]);
    return model.entry_valid[location] ? model.entry_expected[location] : model.table_entry[peer][27:12];
  endfunction

  // An early header takes its slots in its loop cycle, a few cycles after the handshake, and the walk that
  // may follow changes no count.
  task automatic wait_sent();
    while (send_header.size() > 0 || arr_valid) begin
      cycles(1);
    end
    cycles(30);
  endtask

  task automatic wait_released(input int limit);
    int waited;
    int quiet;
    wait_sent();
    waited = 0;
    quiet = 0;
    while (waited < limit && quiet < 40) begin
      cycles(1);
      waited++;
      if (model.pending() == 0 && cycle - last_release_cycle > 2) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  // Reads USED_SLOTS and DROP_FULL of each slice of the case and notes what differs. DROP_FULL is left
  // unread where dropped is negative, and its growth is then counted at the next read.
  task automatic read_slot_state(input string step, input bit [SLICES-1:0] slices, input int used,
                                 input int dropped, inout string missed[SLICES]);
    logic [31:0] slots;
    logic [31:0] full;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (!slices[slice]) begin
        continue;
      end
      apb_read(REG_USED_SLOTS + 12'(slice * 4), slots);
      full = full_seen[slice];
      if (dropped >= 0) begin
        apb_read(REG_DROP_FULL + 12'(slice * 4), full);
      end
      if (slots !== 32'(used) || (dropped >= 0 && full - full_seen[slice] !== 32'(dropped))) begin
        missed[slice] = $sformatf("%s, %s USED_SLOTS %0d", missed[slice], step, slots);
        if (dropped >= 0) begin
          missed[slice] = $sformatf("%s and DROP_FULL +%0d, expected %0d and +%0d", missed[slice],
                                    full - full_seen[slice], used, dropped);
        end else begin
          missed[slice] = $sformatf("%s, expected %0d", missed[slice], used);
        end
      end
      if (model.used[slice] != used) begin
        fail($sformatf("%s: the bench model holds %0d slots in slice %0d, the case %0d", step, model.used[slice],
                       slice, used));
      end
      full_seen[slice] = full;
    end
  endtask

  task automatic slot_limit_case(input int used_before, input int op, input int gap, input int spacing,
                                 input bit [SLICES-1:0] slices);
    int peer;
    int count;
    int dropped;
    int after_op;
    logic [15:0] base[SLICES];
    int tail[SLICES];
    string missed[SLICES];
    string where;
    string text;
    bit any_missed;
    where = $sformatf("%s at %0d used slots after %0d idle cycles", slot_op_name(op), used_before, gap);
    if (spacing > 1) begin
      where = $sformatf("%s, filled at one header every %0d cycles", where, spacing);
    end
    lane_mode = LANES_READY;
    burst_stalls = 0;
    dropped = op == SLOT_NEW_CHAIN && used_before == SLOTS - 1;
    after_op = dropped ? used_before : used_before + (op == SLOT_NEW_CHAIN ? 2 : 1);

    // fill, gap and op, one slice after the other
    for (int slice = 0; slice < SLICES; slice++) begin
      missed[slice] = "";
      if (!slices[slice]) begin
        continue;
      end
      peer = SLOT_PEER + slice * 4;
      base[slice] = peer_next[peer];
      count = 0;
      for (int offset = 1; count < used_before - 1; offset++) begin
        if (op == SLOT_WALK && (offset == SLOT_HOLE || offset == SLOT_HOLE + 2)) begin
          continue;
        end
        send(peer, base[slice] + 16'(offset), KIND_BURST, spacing - 1);
        tail[slice] = offset;
        count++;
      end
      if (op == SLOT_NEW_CHAIN) begin
        send(peer + 1, peer_next[peer + 1] + 16'd1, KIND_BURST, gap);
      end else if (op == SLOT_APPEND) begin
        tail[slice]++;
        send(peer, base[slice] + 16'(tail[slice]), KIND_BURST, gap);
      end else begin
        send(peer, base[slice] + 16'(SLOT_HOLE), KIND_BURST, gap);
      end
    end
    wait_sent();
    if (burst_stalls != 0) begin
      fail($sformatf("%s: arr_ready fell %0d times in the fill or the op", where, burst_stalls));
    end
    read_slot_state("after the op", slices, after_op, dropped, missed);

    // every slot in use, then one more of the same kind
    if (after_op < SLOTS) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (slices[slice]) begin
          tail[slice]++;
          send(SLOT_PEER + slice * 4, base[slice] + 16'(tail[slice]), KIND_NORMAL);
        end
      end
      wait_sent();
      read_slot_state("after one more append", slices, SLOTS, -1, missed);
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      peer = SLOT_PEER + slice * 4;
      if (!slices[slice]) begin
        continue;
      end else if (op == SLOT_NEW_CHAIN) begin
        send(peer + 2, peer_next[peer + 2] + 16'd1, KIND_NORMAL);
      end else if (op == SLOT_APPEND) begin
        send(peer, base[slice] + 16'(tail[slice] + 1), KIND_NORMAL);
      end else begin
        send(peer, base[slice] + 16'(SLOT_HOLE + 2), KIND_NORMAL);
      end
    end
    wait_sent();
    read_slot_state("at the limit", slices, SLOTS, 1, missed);

    // release in sequence order once the missing headers arrive
    for (int slice = 0; slice < SLICES; slice++) begin
      peer = SLOT_PEER + slice * 4;
      if (slices[slice] && missed[slice] == "") begin
        send(peer, base[slice], KIND_NORMAL);
        if (op == SLOT_NEW_CHAIN) begin
          send(peer + 1, peer_next[peer + 1], KIND_NORMAL);
          send(peer + 2, peer_next[peer + 2], KIND_NORMAL);
        end
      end
    end
    wait_released(3000);
    if (op == SLOT_WALK) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (slices[slice] && missed[slice] == "") begin
          send(SLOT_PEER + slice * 4, base[slice] + 16'(SLOT_HOLE + 2), KIND_NORMAL);
        end
      end
      wait_released(3000);
    end

    // A slice that missed keeps headers, which a rewrite of its peers flushes. Its later failures are
    // counted with the first.
    any_missed = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (!slices[slice]) begin
        continue;
      end
      slot_cases++;
      if (model.owed_by(slice) > 0) begin
        missed[slice] = $sformatf("%s, %0d headers never released", missed[slice], model.owed_by(slice));
      end
      if (missed[slice] != "") begin
        text = $sformatf("%s, slice %0d: %s", where, slice, missed[slice].substr(2, missed[slice].len() - 1));
        fail(text);
        if (shown >= 40) begin
          $display("INFO missed: %s", text);
        end
        model.excuse_slice(slice);
        slot_misses++;
        any_missed = 1;
      end
      for (int role = 0; role < 3; role++) begin
        peer = SLOT_PEER + slice * 4 + role;
        if (missed[slice] != "") begin
          configure_peer(peer, 1, slice, 60 + role, 16'($urandom));
        end
        peer_next[peer] = model_expected(peer);
      end
    end
    if (any_missed) begin
      wait_slices_idle(where);
    end
  endtask

  // A flush frees one slot a cycle, so a slice can stay busy for about 260 cycles after a peer reset.
  task automatic wait_slices_idle(input string where);
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      apb_read(REG_STATUS, data);
      polls++;
    end while (!data[3] && polls < 20);
    if (!data[3]) begin
      fail($sformatf("%s: STATUS reads %h, still not idle", where, data));
    end
  endtask

  // Each case runs in one slice, which moves on every two gaps and with each op, so that every slice meets
  // every op at both counts and gaps of both parities. +every_slice runs each case in all four slices.
  task automatic test_free_slots();
    bit every;
    int variant;
    bit [SLICES-1:0] slices;
    every = $test$plusargs("every_slice");
    deadline_ns = $realtime + (every ? 600000.0 : 200000.0);
    start_unit(1);
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int role = 0; role < 3; role++) begin
        configure_peer(SLOT_PEER + slice * 4 + role, 1, slice, 60 + role, 16'($urandom));
      end
      full_seen[slice] = '0;
    end
    model.exact_slots = 1;
    cycles(20);
    for (int used = SLOTS - 2; used < SLOTS; used++) begin
      for (int op = SLOT_NEW_CHAIN; op <= SLOT_WALK; op++) begin
        for (variant = 0; variant < 11; variant++) begin
          slices = every ? '1 : SLICES'(1 << ((variant / 2 + op + used) % SLICES));
          slot_limit_case(used, op, variant < 9 ? variant : 150, variant < 10 ? 1 : 3, slices);
        end
      end
    end
    model.exact_slots = 0;
    $display("INFO free slots: %0d of %0d cases missed", slot_misses, slot_cases);
    settle_and_check("free slots");
    finish_run(every ? 60000 : 15000);
  endtask

  // Slot offers near the limit. Every free slot must be offered to the bank loop in the cycle after it is
  // known. A burst at one header per cycle of appends and new chains on distinct peers takes six slots, with
  // six to nine free, so no header may be dropped. Then two drains of one-header chains free slots 0 to 7
  // cycles apart with three free, a release engine free of one beside the write-back free of the other's
  // reserved slot, and a slice that has lost a slot on the way drops a header too early at the limit.
  localparam int OFFER_PEER = 1440;
  localparam int OFFER_PEERS = 7;

  int offer_tail = 0;
  string offer_missed[SLICES];

  function automatic void offer_append(input int kind);
    offer_tail++;
    send(OFFER_PEER, peer_next[OFFER_PEER] + 16'(offer_tail), kind);
  endfunction

  function automatic void offer_release(input int peer, input int length, input int idle = 0);
    send(peer, peer_next[peer], KIND_NORMAL, idle);
    peer_next[peer] = peer_next[peer] + 16'(length);
  endfunction

  // appends to peers 1 and 2, new chains of peers 3 and 4
  task automatic offer_burst(input int slice, input int free, input bit chain_first);
    int used;
    used = SLOTS - free;
    for (int index = 1; index <= 2; index++) begin
      send(OFFER_PEER + index, peer_next[OFFER_PEER + index] + 16'd1, KIND_NORMAL);
    end
    wait_sent();
    for (int index = 1; index <= 2; index++) begin
      if (chain_first) begin
        send(OFFER_PEER + 2 + index, peer_next[OFFER_PEER + 2 + index] + 16'd1, KIND_BURST);
      end
      send(OFFER_PEER + index, peer_next[OFFER_PEER + index] + 16'd2, KIND_BURST);
      if (!chain_first) begin
        send(OFFER_PEER + 2 + index, peer_next[OFFER_PEER + 2 + index] + 16'd1, KIND_BURST);
      end
    end
    wait_sent();
    if (burst_stalls != 0) begin
      fail($sformatf("slot offers with %0d free: arr_ready fell %0d times in the burst", free, burst_stalls));
      burst_stalls = 0;
    end
    read_slot_state($sformatf("burst with %0d free", free), SLICES'(1 << slice), used + 6, 0, offer_missed);
    for (int index = 1; index <= 2; index++) begin
      offer_release(OFFER_PEER + index, 3);
      offer_release(OFFER_PEER + 2 + index, 2);
    end
    wait_released(1000);
  endtask

  task automatic test_slot_offers();
    int slice;
    int first;
    int second;
    deadline_ns = $realtime + 60000.0;
    start_unit(1);
    slice = 2;
    first = OFFER_PEER + 5;
    second = OFFER_PEER + 6;
    for (int index = 0; index < OFFER_PEERS; index++) begin
      configure_peer(OFFER_PEER + index, 1, slice, 100 + index, 16'($urandom));
    end
    foreach (offer_missed[index]) begin
      offer_missed[index] = "";
    end
    full_seen[slice] = '0;
    model.exact_slots = 1;
    lane_mode = LANES_READY;
    burst_stalls = 0;
    cycles(20);

    // 243 slots in the filler chain, one more after each pair of bursts
    offer_tail = 0;
    while (offer_tail < SLOTS - 14) begin
      offer_append(KIND_BURST);
    end
    wait_sent();
    for (int free = 9; free >= 6; free--) begin
      offer_burst(slice, free, 0);
      offer_burst(slice, free, 1);
      offer_append(KIND_NORMAL);
      wait_sent();
    end

    // two one-header chains and three free slots, then both drains at every lag and in both cycle parities
    send(first, peer_next[first] + 16'd1, KIND_NORMAL);
    send(second, peer_next[second] + 16'd1, KIND_NORMAL);
    offer_append(KIND_NORMAL);
    offer_append(KIND_NORMAL);
    wait_sent();
    for (int lag = 0; lag < 16; lag++) begin
      offer_release(first, 2, lag / 8);
      offer_release(second, 2, lag % 8);
      wait_released(1000);
      send(first, peer_next[first] + 16'd1, KIND_NORMAL);
      send(second, peer_next[second] + 16'd1, KIND_NORMAL);
      wait_sent();
    end
    read_slot_state("after the drains", SLICES'(1 << slice), SLOTS - 3, 0, offer_missed);

    // up to the limit, then one more
    repeat (4) begin
      offer_append(KIND_NORMAL);
      wait_sent();
    end
    read_slot_state("at the limit", SLICES'(1 << slice), SLOTS, 1, offer_missed);
    if (offer_missed[slice] != "") begin
      fail($sformatf("slot offers, slice %0d: %s", slice, offer_missed[slice].substr(2, offer_missed[slice].len() - 1)));
    end

    offer_release(OFFER_PEER, 0);
    offer_release(first, 0);
    offer_release(second, 0);
    wait_released(2000);
    model.exact_slots = 0;
    for (int index = 0; index < OFFER_PEERS; index++) begin
      peer_next[OFFER_PEER + index] = model_expected(OFFER_PEER + index);
    end
    settle_and_check("slot offers");
    finish_run(300);
  endtask

  initial begin
    string parts[$];
    int first;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "directed";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int peer = 0; peer < PEERS; peer++) begin
      peer_next[peer] = '0;
    end
    $display("INFO test %s seed %0d core_clk period %0.3f ns", test_name, seed, core_period);

    // tests named with commas between them run one after the other
    first = 0;
    for (int index = 0; index <= test_name.len(); index++) begin
      if (index == test_name.len() || test_name[index] == ",") begin
        parts.push_back(test_name.substr(first, index - 1));
        first = index + 1;
      end
    end
    foreach (parts[index]) begin
      test_part = parts[index];
      tests_after = parts.size() - 1 - index;
      case (test_part)
        "workload": test_workload();
        "latency": test_latency();
        "directed": test_directed();
        "random": test_random();
        "peers": test_peers();
        "power": test_power();
        "tap_mbist": test_tap_mbist();
        "resets": test_resets();
        "apb_resets": test_apb_resets();
        "blocks": test_blocks();
        "held_slice": test_held_slice();
        "free_slots": test_free_slots();
        "slot_offers": test_slot_offers();
        default: begin
          tests_after = 0;
          fail($sformatf("unknown test %s", test_part));
          finish_run(0);
        end
      endcase
    end
  end

endmodule
