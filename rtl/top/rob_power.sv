module rob_power (
  input  logic        clk,
  input  logic        reset,
  input  logic        rst_n,
  input  logic        reset_sync_n,
  input  logic        test_mode,

  input  logic        slices_on,
  input  logic        pwr_vddr_good,
  output logic        pwr_vddr_en,

  input  logic [3:0]  init_done,
  input  logic [3:0]  idle,
  input  logic        distributor_quiet,
  input  logic        merge_quiet,
  input  logic [8:0]  used_slots [4],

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
  output logic [10:0] lost_amount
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
          if (slices_on && !vddr_good) begin
            vddr_en_q <= 1'b1;
            state     <= STATE_RESTORING;
          end
        end
        STATE_RESTORING: begin
          if (!vddr_good) begin
            hold_count <= 5'd0;
          end else if (hold_count == RESET_HOLD - 5'd1) begin
            slice_rst_n    <= 1'b1;
            status_clamp_q <= 1'b0;
            state          <= STATE_INITIALIZING;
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
          if (!slices_on) begin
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
    end
  end

  assign slice_reset     = !slice_rst_n;
  assign route_to_slices = state == STATE_ON;
  assign slices_accept   = (state == STATE_ON) | (state == STATE_STOPPING);
  assign stopping        = state == STATE_STOPPING;
  assign power_state     = stopping ? 2'd3 : state[1:0];

  // scan patterns load these flops, so test_mode holds the clamps open and the rail on
  assign test_mode_n = !test_mode;

  AND2x2_ASAP7_75t_R u_data_clamp_gate (
    .A (data_clamp_q),
    .B (test_mode_n),
    .Y (data_isolate)
  );

  AND2x2_ASAP7_75t_R u_status_clamp_gate (
    .A (status_clamp_q),
    .B (test_mode_n),
    .Y (status_isolate)
  );

  assign vddr_en_gated = vddr_en_q & reset_sync_n;

  OR2x2_ASAP7_75t_R u_vddr_gate (
    .A (vddr_en_gated),
    .B (test_mode),
    .Y (pwr_vddr_en)
  );

endmodule
