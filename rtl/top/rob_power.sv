module rob_power (
  input  logic        clk,
  input  logic        reset,
  input  logic        rst_n,
  input  logic        reset_sync_n,
  input  logic        test_mode,

  input  logic        slices_on,
  input  logic        rail_fault_clear,
  input  logic        pwr_vddr_good,
  output logic        pwr_vddr_en,

  input  logic [3:0]  init_done,
  input  logic [3:0]  idle,
  input  logic        distributor_quiet,
  input  logic        merge_quiet,

  input  logic [3:0]  bus_valid,
  input  logic        bus_op,
  input  logic [1:0]  held_headers,
  input  logic [3:0]  out_valid,
  input  logic [1:0]  drop_late [4],
  input  logic [1:0]  drop_dup [4],
  input  logic [1:0]  drop_full [4],
  input  logic [1:0]  drop_flush [4],

  output logic        slice_rst_n,
  output logic        slice_reset,
  output logic        data_clamp_next,
  output logic        status_clamp_next,
  output logic        route_to_slices,
  output logic        slices_accept,

  output logic [1:0]  power_state,
  output logic        stopping,
  output logic        all_init_done,
  output logic        all_idle,
  output logic        lost_valid,
  output logic [10:0] lost_amount,
  output logic        rail_fault,
  output logic        fault_seen
);

  localparam logic [2:0] STATE_OFF          = 3'd0;
  localparam logic [2:0] STATE_RESTORING    = 3'd1;
  localparam logic [2:0] STATE_INITIALIZING = 3'd2;
  localparam logic [2:0] STATE_ON           = 3'd3;
  localparam logic [2:0] STATE_STOPPING     = 3'd4;

  // slices stay in reset this many cycles after the rail is good
  localparam logic [4:0] RESET_HOLD = 5'd16;

  // the off sequence needs the unit empty for this many cycles, to cover status flops one stage behind
  localparam logic [2:0] QUIET_HOLD = 3'd4;

  logic        vddr_good;
  logic [2:0]  state;
  logic [2:0]  state_next;
  logic [4:0]  hold_count;
  logic [4:0]  hold_count_next;
  logic [2:0]  quiet_count;
  logic [2:0]  quiet_count_next;
  logic        vddr_en_q;
  logic        vddr_en_next;
  logic        slice_rst_next;
  logic        vddr_en_gated;
  logic        unit_quiet;
  logic        fault;
  logic        slices_wanted;

  logic [8:0]  slice_headers [4];
  logic [2:0]  bus_headers;
  logic [10:0] headers_total;
  logic        slice_rst_q;
  logic        slices_closed;
  logic        lost_pending;
  logic [10:0] lost_copy;

  rob_sync u_good_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (pwr_vddr_good),
    .sync_out (vddr_good)
  );

  // slice status registers
  always_ff @(posedge clk) begin
    all_init_done <= &init_done;
    all_idle      <= &idle;
  end

  assign unit_quiet = all_idle & distributor_quiet & merge_quiet;

  // a low rail in initializing, on or stopping is a fault; a fault blocks the next bring-up until cleared
  assign fault         = !vddr_good & (state >= STATE_INITIALIZING);
  assign slices_wanted = slices_on & !rail_fault;

  always_ff @(posedge clk) begin
    if (reset) begin
      rail_fault <= 1'b0;
      fault_seen <= 1'b0;
    end else begin
      fault_seen <= fault;
      if (fault) begin
        rail_fault <= 1'b1;
      end else if (rail_fault_clear) begin
        rail_fault <= 1'b0;
      end
    end
  end

  // sequencer: SLICES_ON is acted on in off and on only, and a stop once begun ends in off
  always_comb begin
    state_next       = state;
    hold_count_next  = hold_count;
    quiet_count_next = quiet_count;
    vddr_en_next     = vddr_en_q;
    slice_rst_next   = slice_rst_n;

    case (state)
      STATE_OFF: begin
        hold_count_next = 5'd0;
        if (slices_wanted && !vddr_good) begin
          vddr_en_next = 1'b1;
          state_next   = STATE_RESTORING;
        end
      end
      STATE_RESTORING: begin
        if (!vddr_good) begin
          hold_count_next = 5'd0;
        end else if (hold_count == RESET_HOLD - 5'd1) begin
          // the merge keeps its slice queues over a fault, and they must be empty before a slice sends again
          if (merge_quiet) begin
            slice_rst_next = 1'b1;
            state_next     = STATE_INITIALIZING;
          end
        end else begin
          hold_count_next = hold_count + 5'd1;
        end
      end
      STATE_INITIALIZING: begin
        if (all_init_done) begin
          state_next = STATE_ON;
        end
      end
      STATE_ON: begin
        quiet_count_next = 3'd0;
        if (!slices_wanted) begin
          state_next = STATE_STOPPING;
        end
      end
      default: begin
        if (!unit_quiet) begin
          quiet_count_next = 3'd0;
        end else if (quiet_count != QUIET_HOLD) begin
          quiet_count_next = quiet_count + 3'd1;
        end else begin
          slice_rst_next = 1'b0;
          vddr_en_next   = 1'b0;
          state_next     = STATE_OFF;
        end
      end
    endcase

    if (fault) begin
      slice_rst_next = 1'b0;
      vddr_en_next   = 1'b0;
      state_next     = STATE_OFF;
    end

    if (reset) begin
      state_next       = STATE_OFF;
      hold_count_next  = 5'd0;
      quiet_count_next = 3'd0;
      vddr_en_next     = 1'b0;
      slice_rst_next   = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    state       <= state_next;
    hold_count  <= hold_count_next;
    quiet_count <= quiet_count_next;
    vddr_en_q   <= vddr_en_next;
    slice_rst_n <= slice_rst_next;
  end

  // The clamp registers sit beside each slice and load these values. The data clamp is open in on and
  // stopping, the status clamp from initializing on.
  assign data_clamp_next   = !((state_next == STATE_ON) | (state_next == STATE_STOPPING));
  assign status_clamp_next = (state_next == STATE_OFF) | (state_next == STATE_RESTORING);

  assign slice_reset     = !slice_rst_n;
  assign route_to_slices = state == STATE_ON;
  assign slices_accept   = (state == STATE_ON) | (state == STATE_STOPPING);
  assign stopping        = state == STATE_STOPPING;
  assign power_state     = stopping ? 2'd3 : state[1:0];

  // headers inside each slice
  // The counts take the clamped outputs of their own cycle, so a release in the last cycle before the clamps
  // close is counted once, and the closed clamps read 0.
  for (genvar s = 0; s < 4; s++) begin : g_headers
    always_ff @(posedge clk) begin
      if (reset || slice_reset) begin
        slice_headers[s] <= 9'd0;
      end else begin
        slice_headers[s] <= slice_headers[s] + 9'(bus_valid[s] & !bus_op) - 9'(out_valid[s])
                          - 9'(drop_late[s]) - 9'(drop_dup[s]) - 9'(drop_full[s]) - 9'(drop_flush[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && !slice_reset) begin
      for (int s = 0; s < 4; s++) begin
        assert (10'(slice_headers[s]) + 10'(bus_valid[s] & !bus_op) >= 10'(out_valid[s]) + 10'(drop_late[s])
                + 10'(drop_dup[s]) + 10'(drop_full[s]) + 10'(drop_flush[s]))
          else $error("slice %0d released or dropped more headers than it was sent", s);
      end
    end
  end

  // the header ops loaded into the bus registers at the closing edge reach no slice count
  always_comb begin
    bus_headers = 3'd0;
    for (int s = 0; s < 4; s++) begin
      bus_headers = bus_headers + 3'(bus_valid[s] & !bus_op);
    end
    headers_total = 11'(held_headers) + 11'(bus_headers);
    for (int s = 0; s < 4; s++) begin
      headers_total = headers_total + 11'(slice_headers[s]);
    end
  end

  // LOST copies the headers of the first cycle of slice reset, then adds them at the next edge
  assign slices_closed = slice_rst_q & !slice_rst_n;

  always_ff @(posedge clk) begin
    if (reset) begin
      slice_rst_q  <= 1'b0;
      lost_pending <= 1'b0;
    end else begin
      slice_rst_q  <= slice_rst_n;
      lost_pending <= slices_closed;
    end
  end

  always_ff @(posedge clk) begin
    if (slices_closed) begin
      lost_copy <= headers_total;
    end
  end

  assign lost_valid  = lost_pending;
  assign lost_amount = lost_copy;

  // test_mode holds the rail on, and the reset synchronizer drops the request with rst_n
  assign vddr_en_gated = vddr_en_q & reset_sync_n;

  OR2x2_ASAP7_75t_R u_vddr_gate (
    .A (vddr_en_gated),
    .B (test_mode),
    .Y (pwr_vddr_en)
  );

endmodule
