// Logic that the rail protection ECO adds to the routed top of release 1.0.
// Each module is synthesized alone and stitched in by flow/eco/rail_eco.tcl,
// which connects its ports to the nets and pins named in flow/eco/rail_map.tcl.
// Inputs ending in _n are the QN outputs of the top's scan flops, and inputs
// ending in _next are the release's next-state nets, ahead of the flop's D pin.
// The clamp inputs are the nets at the clamp gates, behind their hold buffers.

module eco_power (
  input  wire        vddr_good_n,
  input  wire [2:0]  state_n,
  input  wire [4:0]  hold_count_n,
  input  wire        merge_quiet,
  input  wire        reset,
  input  wire        slice_reset,
  input  wire        data_clamp,
  input  wire        status_clamp,
  input  wire        status_clamp_n,
  input  wire        reset_sync_n,
  input  wire        slices_on,
  input  wire        rail_fault_n,
  input  wire        fault_seen_n,
  input  wire        fault_counted_n,
  input  wire        rail_fault_clear,
  input  wire [10:0] used_total_q_n,
  input  wire [5:0]  dropped_q_n,

  input  wire [2:0]  state_next,
  input  wire        vddr_en_next,
  input  wire        slice_rst_next,
  input  wire        data_clamp_next,
  input  wire        status_clamp_next,
  input  wire        lost_valid_next,
  input  wire [10:0] lost_amount_next,

  input  wire [35:0] used_slots,
  input  wire [15:0] credit_count_n,
  input  wire [1:0]  hold_valid_n,

  output wire [2:0]  state_d,
  output wire        vddr_en_d,
  output wire        slice_rst_d,
  output wire        data_clamp_d,
  output wire        status_clamp_d,
  output wire        lost_valid_d,
  output wire [10:0] lost_amount_d,
  output wire        rail_fault_d,
  output wire        fault_seen_d,
  output wire        fault_counted_d,
  output wire [10:0] used_total_d,
  output wire [5:0]  dropped_d,
  output wire        slices_wanted,
  output wire        data_clamp_hold,
  output wire        status_clamp_hold
);

  // a low rail in initializing, on or stopping
  wire fault = vddr_good_n & ~(state_n[2] & state_n[1]);

  // restoring holds at the end of its count while the merge still drains
  wire restoring = ~state_n[0] & state_n[1] & state_n[2];
  wire hold_end  = ~hold_count_n[0] & ~hold_count_n[1] & ~hold_count_n[2] & ~hold_count_n[3] & hold_count_n[4];
  wire wait_merge = restoring & ~vddr_good_n & hold_end & ~merge_quiet & ~reset;

  assign state_d        = fault ? 3'b000 : (wait_merge ? 3'b001 : state_next);
  assign vddr_en_d      = vddr_en_next & ~fault;
  assign slice_rst_d    = ~fault & (wait_merge ? ~slice_reset : slice_rst_next);
  assign data_clamp_d   = data_clamp_next | fault;
  assign status_clamp_d = fault | (wait_merge ? ~status_clamp_n : status_clamp_next);

  assign fault_seen_d = fault & ~reset;
  assign rail_fault_d = ~reset & (fault | (~rail_fault_n & ~rail_fault_clear));

  // LOST at a fault: used slots, ops not yet credited and held ops, copied a cycle after the fault and summed
  // at the next
  reg [5:0] dropped;
  integer s;
  always @* begin
    dropped = {5'd0, ~hold_valid_n[0]} + {5'd0, ~hold_valid_n[1]};
    for (s = 0; s < 4; s = s + 1) begin
      dropped = dropped + {2'd0, 4'd8 - ~credit_count_n[4 * s +: 4]};
    end
  end

  assign used_total_d    = {2'd0, used_slots[8:0]} + {2'd0, used_slots[17:9]} + {2'd0, used_slots[26:18]}
                         + {2'd0, used_slots[35:27]};
  assign dropped_d       = dropped;
  assign fault_counted_d = ~fault_seen_n & ~reset;

  wire lost_load = ~fault_counted_n & ~reset;

  assign lost_valid_d  = lost_valid_next | lost_load;
  assign lost_amount_d = lost_load ? ~used_total_q_n + {5'd0, ~dropped_q_n} : lost_amount_next;

  assign slices_wanted     = slices_on & rail_fault_n;
  assign data_clamp_hold   = data_clamp | ~reset_sync_n;
  assign status_clamp_hold = status_clamp | ~reset_sync_n;

endmodule

module eco_regs (
  input  wire       request_valid,
  input  wire       request_write,
  input  wire [9:0] request_word,
  input  wire       request_wdata6,
  input  wire       peer_done,
  input  wire       reset,
  input  wire       rail_fault_n,
  input  wire       response_error_next,
  input  wire       response_rdata6_next,
  output wire       response_error_d,
  output wire       response_rdata6_d,
  output wire       rail_fault_clear
);

  // STATUS accepts writes, and its bit 6 reads RAIL_FAULT
  wire status = request_word == 10'd2;

  assign response_error_d  = response_error_next & ~(request_valid & status & request_write);
  assign response_rdata6_d = response_rdata6_next
                           | (~reset & request_valid & status & ~request_write & ~peer_done & ~rail_fault_n);
  assign rail_fault_clear  = request_valid & status & request_write & request_wdata6;

endmodule

module eco_mbist (
  input  wire fault_seen_n,
  input  wire reset,
  input  wire started_n,
  input  wire done_n,
  input  wire not_run_next,
  input  wire slice_run_next,
  output wire not_run_d,
  output wire slice_run_d
);

  // the not-run and run registers each stand for all four slices
  wire end_slices = ~fault_seen_n & ~reset & ~started_n & done_n;

  assign not_run_d   = not_run_next | end_slices;
  assign slice_run_d = slice_run_next & ~end_slices;

endmodule
