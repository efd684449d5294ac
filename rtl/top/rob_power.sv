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
  input  logic [8:0]  used_slots [4],
  input  logic [3:0][3:0] credit_count,
  input  logic [1:0]  held_count,

  output logic        slice_rst_n,
  output logic        slice_reset,
  output logic        data_isolate,
  output logic        status_isolate,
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
  logic [4:0]  hold_count;
  logic [2:0]  quiet_count;
  logic        vddr_en_q;
  logic        data_clamp_q;
  logic        status_clamp_q;
  logic        test_mode_n;
  logic        vddr_en_gated;
  logic        unit_quiet;
  logic [10:0] used_total;
  logic        fault;
  logic        fault_counted;
  logic        slices_wanted;
  logic [5:0]  dropped_ops;
  logic [5:0]  dropped_q;
  logic [10:0] used_total_q;
  logic        data_clamp_hold;
  logic        status_clamp_hold;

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

  always_comb begin
    used_total = 11'd0;
    for (int s = 0; s < 4; s++) begin
      used_total = used_total + 11'(used_slots[s]);
    end
  end

  // ops sent to a slice and not yet credited, and ops held for one, are lost with slice reset
  always_comb begin
    dropped_ops = 6'(held_count);
    for (int s = 0; s < 4; s++) begin
      dropped_ops = dropped_ops + 6'(4'(4'd8 - credit_count[s]));
    end
  end

  // a low rail in initializing, on or stopping is a fault; a fault blocks the next bring-up until cleared
  assign fault         = !vddr_good & (state >= STATE_INITIALIZING);
  assign slices_wanted = slices_on & !rail_fault;

  // The counts are copied at the edge after the fault, before slice reset clears the credit counts, and
  // summed into LOST at the next edge.
  always_ff @(posedge clk) begin
    used_total_q <= used_total;
    dropped_q    <= dropped_ops;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rail_fault    <= 1'b0;
      fault_seen    <= 1'b0;
      fault_counted <= 1'b0;
    end else begin
      fault_seen    <= fault;
      fault_counted <= fault_seen;
      if (fault) begin
        rail_fault <= 1'b1;
      end else if (rail_fault_clear) begin
        rail_fault <= 1'b0;
      end
    end
  end

  // sequencer: SLICES_ON is acted on in off and on only, and a stop once begun ends in off
  always_ff @(posedge clk) begin
    if (reset) begin
      state          <= STATE_OFF;
      vddr_en_q      <= 1'b0;
      slice_rst_n    <= 1'b0;
      data_clamp_q   <= 1'b1;
      status_clamp_q <= 1'b1;
      hold_count     <= 5'd0;
      quiet_count    <= 3'd0;
      lost_valid     <= 1'b0;
      lost_amount    <= 11'd0;
    end else begin
      lost_valid <= 1'b0;
      case (state)
        STATE_OFF: begin
          hold_count <= 5'd0;
          if (slices_wanted && !vddr_good) begin
            vddr_en_q <= 1'b1;
            state     <= STATE_RESTORING;
          end
        end
        STATE_RESTORING: begin
          if (!vddr_good) begin
            hold_count <= 5'd0;
          end else if (hold_count == RESET_HOLD - 5'd1) begin
            // the merge keeps its slice queues over a fault, and they must be empty before a slice sends again
            if (merge_quiet) begin
              slice_rst_n    <= 1'b1;
              status_clamp_q <= 1'b0;
              state          <= STATE_INITIALIZING;
            end
          end else begin
            hold_count <= hold_count + 5'd1;
          end
        end
        STATE_INITIALIZING: begin
          if (all_init_done) begin
            data_clamp_q <= 1'b0;
            state        <= STATE_ON;
          end
        end
        STATE_ON: begin
          quiet_count <= 3'd0;
          if (!slices_wanted) begin
            state <= STATE_STOPPING;
          end
        end
        default: begin
          if (!unit_quiet) begin
            quiet_count <= 3'd0;
          end else if (quiet_count != QUIET_HOLD) begin
            quiet_count <= quiet_count + 3'd1;
          end else begin
            lost_valid     <= 1'b1;
            lost_amount    <= used_total;
            data_clamp_q   <= 1'b1;
            status_clamp_q <= 1'b1;
            slice_rst_n    <= 1'b0;
            vddr_en_q      <= 1'b0;
            state          <= STATE_OFF;
          end
        end
      endcase

      // rail fault
      if (fault) begin
        vddr_en_q      <= 1'b0;
        slice_rst_n    <= 1'b0;
        data_clamp_q   <= 1'b1;
        status_clamp_q <= 1'b1;
        state          <= STATE_OFF;
      end

      // the used-slot copies held the cycle before the fault was seen when they were summed
      if (fault_counted) begin
        lost_valid  <= 1'b1;
        lost_amount <= used_total_q + 11'(dropped_q);
      end
    end
  end

  assign slice_reset     = !slice_rst_n;
  assign route_to_slices = state == STATE_ON;
  assign slices_accept   = (state == STATE_ON) | (state == STATE_STOPPING);
  assign stopping        = state == STATE_STOPPING;
  assign power_state     = stopping ? 2'd3 : state[1:0];

  // scan patterns load these flops, so test_mode holds the clamps open and the rail on
  // The clamps also close with the reset synchronizer's output, which falls with rst_n without a clock edge.
  assign test_mode_n       = !test_mode;
  assign data_clamp_hold   = data_clamp_q | !reset_sync_n;
  assign status_clamp_hold = status_clamp_q | !reset_sync_n;

  AND2x2_ASAP7_75t_R u_data_clamp_gate (
    .A (data_clamp_hold),
    .B (test_mode_n),
    .Y (data_isolate)
  );

  AND2x2_ASAP7_75t_R u_status_clamp_gate (
    .A (status_clamp_hold),
    .B (test_mode_n),
    .Y (status_isolate)
  );

  assign vddr_en_gated = vddr_en_q & reset_sync_n;

  // The constraints leave the reset synchronizer's paths through the clamp gates untimed, because its output
  // rises only at the edge that also sets both clamp registers, while core reset is still high. A random
  // power-up state is no reset, so the check waits for the first one.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && reset_sync_n && reset) begin
      assert (data_clamp_q && status_clamp_q)
        else $error("core reset released with a clamp register clear");
    end
  end

  OR2x2_ASAP7_75t_R u_vddr_gate (
    .A (vddr_en_gated),
    .B (test_mode),
    .Y (pwr_vddr_en)
  );

endmodule
