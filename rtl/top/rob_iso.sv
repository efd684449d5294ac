module rob_iso (
  input  logic        data_isolate,
  input  logic        status_isolate,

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

  localparam int DATA_BITS = 121;

  logic                 data_pass;
  logic                 status_pass;
  logic [DATA_BITS-1:0] data_in;
  logic [DATA_BITS-1:0] data_out;
  logic [1:0]           status_in;
  logic [1:0]           status_out;

  // every slice output clamps to 0, its inactive value
  assign data_pass   = !data_isolate;
  assign status_pass = !status_isolate;

  assign data_in = {slice_in_credit, slice_out_valid, slice_out_hdr, slice_used_slots, slice_drop_late,
                    slice_drop_dup, slice_drop_full, slice_drop_flush, slice_mbist_done, slice_mbist_fail,
                    slice_scan_out};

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

  assign {in_credit, out_valid, out_hdr, used_slots, drop_late, drop_dup, drop_full, drop_flush, mbist_done,
          mbist_fail, scan_out} = data_out;

  assign {init_done, idle} = status_out;

endmodule
