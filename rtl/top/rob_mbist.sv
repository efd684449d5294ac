module rob_mbist (
  input  logic         clk,
  input  logic         reset,
  input  logic         rst_n,
  input  logic         trst_n,

  input  logic         tap_request,
  input  logic         slices_in_service,
  input  logic         top_quiet,
  input  logic         rail_fault_event,

  output logic         started,
  output logic         done,
  output logic [12:0]  status,

  output logic [3:0]   slice_run,
  input  logic [3:0]   slice_done,
  input  logic [3:0]   slice_fail,

  output logic         mbist_enable,
  output logic         table_read,
  output logic         table_write,
  output logic         bypass_read,
  output logic         bypass_write,
  output logic [10:0]  mbist_address,
  output logic         mbist_data,
  input  logic [38:0]  table_read_data,
  input  logic [137:0] bypass_read_data
);

  localparam logic [2:0] PHASE_IDLE   = 3'd0;
  localparam logic [2:0] PHASE_DRAIN  = 3'd1;
  localparam logic [2:0] PHASE_BYPASS = 3'd2;
  localparam logic [2:0] PHASE_TABLE  = 3'd3;
  localparam logic [2:0] PHASE_SLICES = 3'd4;
  localparam logic [2:0] PHASE_END    = 3'd5;

  logic        request;
  logic        tap_running;
  logic        stop;
  logic        request_previous;
  logic        start;
  logic [2:0]  phase;
  logic [2:0]  element;
  logic [10:0] address;
  logic        write_step;
  logic [10:0] last_address;
  logic        descending;
  logic        has_read;
  logic        has_write;
  logic        read_value;
  logic        write_value;
  logic        issue_read;
  logic        issue_write;
  logic        element_end;
  logic        target_end;
  logic        marching;
  logic        read_expected;
  logic        compare_valid;
  logic        compare_table;
  logic        compare_expected;
  logic        top_fail;
  logic [3:0]  slice_fail_q;
  logic [3:0]  slice_done_q;
  logic [3:0]  not_run;

  rob_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (tap_request),
    .sync_out (request)
  );

  // the run continues when the request falls, and only a tap reset or a core reset stops it
  rob_sync u_tap_reset_sync (
    .clk      (clk),
    .rst_n    (trst_n),
    .async_in (1'b1),
    .sync_out (tap_running)
  );

  // trst_n clears the synchronizer without a core_clk edge, so its output is registered before the run logic reads it
  always_ff @(posedge clk) begin
    stop <= !tap_running;
  end

  // a request still loaded in the tap after a core reset must not start a run, so the previous value resets to 1
  always_ff @(posedge clk) begin
    if (reset) begin
      request_previous <= 1'b1;
    end else begin
      request_previous <= request;
    end
  end

  assign start = request & !request_previous & !stop;

  always_ff @(posedge clk) begin
    slice_done_q <= slice_done;
  end

  // a slice clears its fail flag once its run request falls, so each result is kept from its done edge
  for (genvar s = 0; s < 4; s++) begin : g_slice_fail
    always_ff @(posedge clk) begin
      if (start) begin
        slice_fail_q[s] <= 1'b0;
      end else if (slice_run[s] && slice_done[s]) begin
        slice_fail_q[s] <= slice_fail[s];
      end
    end
  end

  // march c-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign marching     = (phase == PHASE_BYPASS) | (phase == PHASE_TABLE);
  assign last_address = (phase == PHASE_TABLE) ? 11'd2047 : 11'd31;
  assign descending   = (element == 3'd3) | (element == 3'd4);
  assign has_read     = element != 3'd0;
  assign has_write    = element != 3'd5;
  assign read_value   = (element == 3'd2) | (element == 3'd4);
  assign write_value  = (element == 3'd1) | (element == 3'd3);
  assign issue_read   = marching & has_read & !write_step;
  assign issue_write  = marching & has_write & (write_step | !has_read);
  assign element_end  = descending ? (address == 11'd0) : (address == last_address);
  assign target_end   = (element == 3'd5) & element_end & issue_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase        <= PHASE_IDLE;
      started      <= 1'b0;
      done         <= 1'b0;
      slice_run    <= 4'd0;
      not_run      <= 4'd0;
      mbist_enable <= 1'b0;
      element      <= 3'd0;
      address      <= 11'd0;
      write_step   <= 1'b0;
    end else if (start) begin
      phase     <= PHASE_DRAIN;
      started   <= 1'b1;
      done      <= 1'b0;
      slice_run <= 4'd0;
      not_run   <= slices_in_service ? 4'd0 : 4'hF;
    end else if (stop) begin
      phase     <= (phase == PHASE_IDLE) ? PHASE_IDLE : PHASE_END;
      slice_run <= 4'd0;
    end else begin
      case (phase)
        PHASE_DRAIN: begin
          if (top_quiet) begin
            phase        <= PHASE_BYPASS;
            mbist_enable <= 1'b1;
            slice_run    <= ~not_run;
            element      <= 3'd0;
            address      <= 11'd0;
            write_step   <= 1'b0;
          end
        end
        PHASE_BYPASS, PHASE_TABLE: begin
          if (issue_read && has_write) begin
            write_step <= 1'b1;
          end else begin
            write_step <= 1'b0;
            if (target_end) begin
              phase   <= (phase == PHASE_BYPASS) ? PHASE_TABLE : PHASE_SLICES;
              element <= 3'd0;
              address <= 11'd0;
            end else if (element_end) begin
              element <= element + 3'd1;
              address <= ((element == 3'd2) || (element == 3'd3)) ? last_address : 11'd0;
            end else if (descending) begin
              address <= address - 11'd1;
            end else begin
              address <= address + 11'd1;
            end
          end
        end
        PHASE_SLICES: begin
          if (!compare_valid && ((slice_done_q | not_run) == 4'hF)) begin
            phase     <= PHASE_END;
            done      <= 1'b1;
            slice_run <= 4'd0;
          end
        end
        default: begin
        end
      endcase
    end

    // a rail fault ends the slices' part of a run that has started and not yet reached done
    if (!reset && rail_fault_event && started && !done) begin
      not_run   <= 4'hF;
      slice_run <= 4'd0;
    end
  end

  // macro ports from flops
  always_ff @(posedge clk) begin
    if (reset) begin
      table_read   <= 1'b0;
      table_write  <= 1'b0;
      bypass_read  <= 1'b0;
      bypass_write <= 1'b0;
    end else begin
      table_read   <= issue_read & (phase == PHASE_TABLE) & !stop;
      table_write  <= issue_write & (phase == PHASE_TABLE) & !stop;
      bypass_read  <= issue_read & (phase == PHASE_BYPASS) & !stop;
      bypass_write <= issue_write & (phase == PHASE_BYPASS) & !stop;
    end
  end

  always_ff @(posedge clk) begin
    mbist_address <= address;
    mbist_data    <= write_value;
    read_expected <= read_value;
  end

  // compare one cycle after the macro read
  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= table_read | bypass_read;
    end
  end

  always_ff @(posedge clk) begin
    compare_table    <= table_read;
    compare_expected <= read_expected;
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      top_fail <= 1'b0;
    end else if (compare_valid && compare_table && (table_read_data != {39{compare_expected}})) begin
      top_fail <= 1'b1;
    end else if (compare_valid && !compare_table && (bypass_read_data != {138{compare_expected}})) begin
      top_fail <= 1'b1;
    end
  end

  assign status = {not_run, done ? slice_fail_q & ~not_run : 4'd0, top_fail, 1'b0, done & (top_fail | |(slice_fail_q & ~not_run)), done, started};

endmodule
