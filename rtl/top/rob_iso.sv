module rob_iso (
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_sync_n,
  input  logic        test_mode,
  input  logic        data_clamp_next,
  input  logic        status_clamp_next,

  input  logic        slice_in_credit,
  input  logic        slice_out_valid,
  input  logic [95:0] slice_out_hdr,
  input  logic        slice_init_done,
  input  logic        slice_idle,
  input  logic [8:0]  slice_used_slots,
  input  logic [1:0]  slice_drop_late,
  input  logic [1:0]  slice_drop_dup,
  input  logic [1:0]  slice_drop_full,
  input  logic [1:0]  slice_drop_flush,
  input  logic        slice_mbist_done,
  input  logic        slice_mbist_fail,
  input  logic [3:0]  slice_scan_out,

  output logic        in_credit,
  output logic        out_valid,
  output logic [95:0] out_hdr,
  output logic        init_done,
  output logic        idle,
  output logic [8:0]  used_slots,
  output logic [1:0]  drop_late,
  output logic [1:0]  drop_dup,
  output logic [1:0]  drop_full,
  output logic [1:0]  drop_flush,
  output logic        mbist_done,
  output logic        mbist_fail,
  output logic [3:0]  scan_out
);

  localparam int DATA_BITS = 120;

  logic                 data_clamp_q;
  logic                 status_clamp_q;
  logic                 credit_clamp_q;
  logic                 test_mode_n;
  logic                 data_isolate;
  logic                 status_isolate;
  logic                 credit_isolate;
  logic                 data_pass;
  logic                 status_pass;
  logic                 credit_pass;
  logic [DATA_BITS-1:0] data_in;
  logic [DATA_BITS-1:0] data_out;
  logic [1:0]           status_in;
  logic [1:0]           status_out;

  // clamp registers
  // Every slice has its own, placed beside its pins, so that a closing edge does not cross the top. keep stops
  // synthesis from merging the four slices' copies, which load the same value.
  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      data_clamp_q   <= 1'b1;
      status_clamp_q <= 1'b1;
      credit_clamp_q <= 1'b1;
    end else begin
      data_clamp_q   <= data_clamp_next;
      status_clamp_q <= status_clamp_next;
      credit_clamp_q <= data_clamp_next;
    end
  end

  // Scan patterns load the clamp registers, so test_mode holds the clamps open. The reset synchronizer's
  // output closes them with rst_n, without a clock edge.
  assign test_mode_n = !test_mode;

  AND2x2_ASAP7_75t_R u_data_clamp_gate (
    .A (data_clamp_q | !reset_sync_n),
    .B (test_mode_n),
    .Y (data_isolate)
  );

  AND2x2_ASAP7_75t_R u_status_clamp_gate (
    .A (status_clamp_q | !reset_sync_n),
    .B (test_mode_n),
    .Y (status_isolate)
  );

  AND2x2_ASAP7_75t_R u_credit_clamp_gate (
    .A (credit_clamp_q | !reset_sync_n),
    .B (test_mode_n),
    .Y (credit_isolate)
  );

  // every slice output clamps to 0, its inactive value
  assign data_pass   = !data_isolate;
  assign status_pass = !status_isolate;
  assign credit_pass = !credit_isolate;

  assign data_in = {slice_out_valid, slice_out_hdr, slice_used_slots, slice_drop_late, slice_drop_dup,
                    slice_drop_full, slice_drop_flush, slice_mbist_done, slice_mbist_fail, slice_scan_out};

  assign status_in = {slice_init_done, slice_idle};

  // data clamp
  for (genvar i = 0; i < DATA_BITS; i++) begin : g_data
    AND2x2_ASAP7_75t_R u_clamp (
      .A (data_in[i]),
      .B (data_pass),
      .Y (data_out[i])
    );
  end

  // status clamp
  for (genvar i = 0; i < 2; i++) begin : g_status
    AND2x2_ASAP7_75t_R u_clamp (
      .A (status_in[i]),
      .B (status_pass),
      .Y (status_out[i])
    );
  end

  // credit clamp, in the strip south of the slice
  for (genvar i = 0; i < 1; i++) begin : g_credit
    AND2x2_ASAP7_75t_R u_clamp (
      .A (slice_in_credit),
      .B (credit_pass),
      .Y (in_credit)
    );
  end

  assign {out_valid, out_hdr, used_slots, drop_late, drop_dup, drop_full, drop_flush, mbist_done, mbist_fail,
          scan_out} = data_out;

  assign {init_done, idle} = status_out;

  // The constraints leave the reset synchronizer's paths through the clamp gates untimed, because its output
  // rises only at the edge that also sets the clamp registers, while core reset is still high. A random
  // power-up state is no reset, so the check waits for the first one.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && reset_sync_n && reset) begin
      assert (data_clamp_q && status_clamp_q && credit_clamp_q)
        else $error("core reset released with a clamp register clear");
    end
  end

endmodule
