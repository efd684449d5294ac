module rob_insert (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [8:0]  start_local,
  input  logic [15:0] start_seq,
  input  logic [4:0]  start_flags,
  input  logic [7:0]  start_head,
  input  logic [7:0]  start_slot,
  input  logic [4:0]  pending_writes,
  input  logic        write_done,

  output logic        busy,
  output logic [8:0]  owner_local,

  output logic        read_enable,
  output logic [6:0]  read_address,
  input  logic [63:0] read_data,

  output logic        write_request,
  output logic [7:0]  write_slot,
  output logic [31:0] write_record,
  output logic        write_next_only,
  input  logic        write_accept,

  output logic        wb_request,
  output logic        wb_dup,
  output logic        wb_head_insert,
  output logic [7:0]  wb_slot,
  output logic [5:0]  wb_tag,
  input  logic        wb_grant,
  input  logic        wb_done
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_WRITES,
    WALK,
    WRITE_NEW,
    WRITE_PREVIOUS,
    WRITE_BACK,
    WAIT_LOOP
  } state_t;

  state_t      state;
  logic [15:0] seq;
  logic [4:0]  flags;
  logic [7:0]  new_slot;
  logic [4:0]  writes_ahead;
  logic [7:0]  current;
  logic        in_flight;
  logic [7:0]  previous;
  logic        previous_valid;
  logic        duplicate;

  logic [31:0] record;
  logic [15:0] record_seq;
  logic [7:0]  record_next;
  logic        equal;
  logic        after;
  logic [8:0]  peer_local;
  logic        record_unused;

  assign busy        = state != IDLE;
  assign owner_local = peer_local;

  // record of the slot read last edge
  assign record      = current[0] ? read_data[63:32] : read_data[31:0];
  assign record_seq  = record[15:0];
  assign record_next = record[23:16];
  assign equal       = record_seq == seq;
  assign after       = ~equal & (16'(record_seq - seq) < 16'd32768);

  // the engine writes its own flags, so only seq and next are read
  assign record_unused = ^{record[31:24], read_data[31:24], read_data[63:56]};

  // each read follows next from the previous read data
  assign read_enable  = state == WALK;
  assign read_address = in_flight ? record_next[7:1] : current[7:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      in_flight      <= 1'b0;
      previous_valid <= 1'b0;
      duplicate      <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= WAIT_WRITES;
          end
        end

        WAIT_WRITES: begin
          previous_valid <= 1'b0;
          duplicate      <= 1'b0;
          in_flight      <= 1'b0;
          if (writes_ahead == 5'd0) begin
            state <= WALK;
          end
        end

        WALK: begin
          in_flight <= 1'b1;
          if (in_flight) begin
            if (equal) begin
              duplicate <= 1'b1;
              in_flight <= 1'b0;
              state     <= WRITE_BACK;
            end else if (after) begin
              in_flight <= 1'b0;
              state     <= WRITE_NEW;
            end else begin
              previous_valid <= 1'b1;
            end
          end
        end

        WRITE_NEW: begin
          if (write_accept && previous_valid) begin
            state <= WRITE_PREVIOUS;
          end else if (write_accept) begin
            state <= WRITE_BACK;
          end
        end

        WRITE_PREVIOUS: begin
          if (write_accept) begin
            state <= WRITE_BACK;
          end
        end

        WRITE_BACK: begin
          if (wb_grant) begin
            state <= WAIT_LOOP;
          end
        end

        WAIT_LOOP: begin
          if (wb_done) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      peer_local       <= start_local;
      seq              <= start_seq;
      flags            <= start_flags;
      new_slot         <= start_slot;
      current          <= start_head;
      writes_ahead     <= pending_writes - 5'(write_done);
    end else if (writes_ahead != 5'd0 && write_done) begin
      writes_ahead <= writes_ahead - 5'd1;
    end

    if (state == WALK && in_flight && !equal && !after) begin
      previous <= current;
      current  <= record_next;
    end
  end

  // record writes: the new slot, then the link of its predecessor
  assign write_request   = (state == WRITE_NEW) | (state == WRITE_PREVIOUS);
  assign write_slot      = state == WRITE_NEW ? new_slot : previous;
  assign write_record    = state == WRITE_NEW ? {3'b000, flags, current, seq} : {8'h00, new_slot, 16'h0000};
  assign write_next_only = state == WRITE_PREVIOUS;

  // write-back
  assign wb_request     = state == WRITE_BACK;
  assign wb_dup         = duplicate;
  assign wb_head_insert = ~previous_valid;
  assign wb_slot        = new_slot;
  assign wb_tag         = seq[5:0];

endmodule
