module rob_apb (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        core_clk,
  input  logic        core_reset,
  output logic        request_valid,
  output logic        request_write,
  output logic [9:0]  request_word,
  output logic [31:0] request_wdata,
  input  logic        response_valid,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  // crossing states, Gray coded so that each step changes one bit
  localparam logic [1:0] LINK_RUN  = 2'b00;
  localparam logic [1:0] LINK_STOP = 2'b01;
  localparam logic [1:0] LINK_ZERO = 2'b11;
  localparam logic [1:0] LINK_WAIT = 2'b10;

  localparam logic [1:0] BUS_IDLE    = 2'd0;
  localparam logic [1:0] BUS_WAIT    = 2'd1;
  localparam logic [1:0] BUS_RESPOND = 2'd2;
  localparam logic [1:0] BUS_DONE    = 2'd3;

  // reset views on both sides
  logic apb_reset_sync_n;
  logic core_reset_at_apb_n;
  logic apb_reset_at_core_n;
  logic apb_reset;
  logic core_reset_at_apb;
  logic apb_reset_at_core;

  rob_sync u_apb_reset_sync (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .async_in (1'b1),
    .sync_out (apb_reset_sync_n)
  );

  rob_sync u_core_reset_at_apb (
    .clk      (apb_clk),
    .rst_n    (rst_n),
    .async_in (1'b1),
    .sync_out (core_reset_at_apb_n)
  );

  rob_sync u_apb_reset_at_core (
    .clk      (core_clk),
    .rst_n    (apb_rst_n),
    .async_in (1'b1),
    .sync_out (apb_reset_at_core_n)
  );

  always_ff @(posedge apb_clk) begin
    apb_reset <= !apb_reset_sync_n;
  end

  // The other domain's reset clears these copies without a clock edge, and nothing else here is reset with it.
  // Each copy is registered before any logic reads it, so that no flop can take a mix of old and new state.
  always_ff @(posedge apb_clk) begin
    core_reset_at_apb <= !core_reset_at_apb_n;
  end

  always_ff @(posedge core_clk) begin
    apb_reset_at_core <= !apb_reset_at_core_n;
  end

  // apb side pointers and link state
  logic [1:0]  apb_link;
  logic [1:0]  core_link_at_apb;
  logic        apb_reason;
  logic        apb_active;
  logic [1:0]  request_write_binary;
  logic [1:0]  request_write_gray;
  logic [1:0]  request_read_gray_at_apb;
  logic [1:0]  response_read_binary;
  logic [1:0]  response_read_gray;
  logic [1:0]  response_write_gray_at_apb;
  logic [43:0] request_storage [2];
  logic        request_full;
  logic        response_empty_at_apb;
  logic        request_push;
  logic        response_pop;

  // core side pointers and link state
  logic [1:0]  core_link;
  logic [1:0]  apb_link_at_core;
  logic        core_reason;
  logic        core_active;
  logic [1:0]  request_read_binary;
  logic [1:0]  request_read_gray;
  logic [1:0]  request_write_gray_at_core;
  logic [1:0]  response_write_binary;
  logic [1:0]  response_write_gray;
  logic [1:0]  response_read_gray_at_core;
  logic [33:0] response_storage [2];
  logic        request_empty_at_core;
  logic        response_full;
  logic        request_pop;
  logic        response_push;

  rob_sync #(.WIDTH(2)) u_core_link_at_apb (
    .clk      (apb_clk),
    .rst_n    (1'b1),
    .async_in (core_link),
    .sync_out (core_link_at_apb)
  );

  rob_sync #(.WIDTH(2)) u_apb_link_at_core (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (apb_link),
    .sync_out (apb_link_at_core)
  );

  rob_sync #(.WIDTH(2)) u_request_read_at_apb (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .async_in (request_read_gray),
    .sync_out (request_read_gray_at_apb)
  );

  rob_sync #(.WIDTH(2)) u_response_write_at_apb (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .async_in (response_write_gray),
    .sync_out (response_write_gray_at_apb)
  );

  rob_sync #(.WIDTH(2)) u_request_write_at_core (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .async_in (request_write_gray),
    .sync_out (request_write_gray_at_core)
  );

  rob_sync #(.WIDTH(2)) u_response_read_at_core (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .async_in (response_read_gray),
    .sync_out (response_read_gray_at_core)
  );

  // Either reset stops both sides. A side zeroes its own pointers only after it sees the other side stopped,
  // and runs again only after it sees the other side zeroed, so neither side ever reads a pointer mid-reset.
  assign apb_reason = apb_reset | core_reset_at_apb;

  // the link flops take their reset from the reason, so both state machines start defined
  always_ff @(posedge apb_clk) begin
    if (apb_reason) begin
      apb_link <= LINK_STOP;
    end else begin
      case (apb_link)
        LINK_RUN: begin
          if (core_link_at_apb == LINK_STOP || core_link_at_apb == LINK_ZERO) begin
            apb_link <= LINK_STOP;
          end
        end
        LINK_STOP: begin
          if (core_link_at_apb == LINK_STOP || core_link_at_apb == LINK_ZERO) begin
            apb_link <= LINK_ZERO;
          end
        end
        LINK_ZERO: begin
          if (core_link_at_apb == LINK_ZERO || core_link_at_apb == LINK_WAIT) begin
            apb_link <= LINK_WAIT;
          end
        end
        LINK_WAIT: begin
          if (core_link_at_apb != LINK_ZERO) begin
            apb_link <= LINK_RUN;
          end
        end
        default: begin
          apb_link <= LINK_STOP;
        end
      endcase
    end
  end

  assign apb_active = (apb_link == LINK_RUN) & !apb_reason & (core_link_at_apb == LINK_RUN || core_link_at_apb == LINK_WAIT);

  assign core_reason = core_reset | apb_reset_at_core;

  // the link flops take their reset from the reason, so both state machines start defined
  always_ff @(posedge core_clk) begin
    if (core_reason) begin
      core_link <= LINK_STOP;
    end else begin
      case (core_link)
        LINK_RUN: begin
          if (apb_link_at_core == LINK_STOP || apb_link_at_core == LINK_ZERO) begin
            core_link <= LINK_STOP;
          end
        end
        LINK_STOP: begin
          if (apb_link_at_core == LINK_STOP || apb_link_at_core == LINK_ZERO) begin
            core_link <= LINK_ZERO;
          end
        end
        LINK_ZERO: begin
          if (apb_link_at_core == LINK_ZERO || apb_link_at_core == LINK_WAIT) begin
            core_link <= LINK_WAIT;
          end
        end
        LINK_WAIT: begin
          if (apb_link_at_core != LINK_ZERO) begin
            core_link <= LINK_RUN;
          end
        end
        default: begin
          core_link <= LINK_STOP;
        end
      endcase
    end
  end

  assign core_active = (core_link == LINK_RUN) & !core_reason & (apb_link_at_core == LINK_RUN || apb_link_at_core == LINK_WAIT);

  // apb side pointers, each flag on its own side
  assign request_full          = request_write_gray == ~request_read_gray_at_apb;
  assign response_empty_at_apb = response_read_gray == response_write_gray_at_apb;

  always_ff @(posedge apb_clk) begin
    if (apb_link == LINK_STOP && (core_link_at_apb == LINK_STOP || core_link_at_apb == LINK_ZERO)) begin
      request_write_binary <= 2'd0;
      request_write_gray   <= 2'd0;
      response_read_binary <= 2'd0;
      response_read_gray   <= 2'd0;
    end else begin
      if (request_push) begin
        request_write_binary <= request_write_binary + 2'd1;
        request_write_gray   <= (request_write_binary + 2'd1) ^ ((request_write_binary + 2'd1) >> 1);
      end
      if (response_pop) begin
        response_read_binary <= response_read_binary + 2'd1;
        response_read_gray   <= (response_read_binary + 2'd1) ^ ((response_read_binary + 2'd1) >> 1);
      end
    end
  end

  // core side pointers
  assign request_empty_at_core = request_read_gray == request_write_gray_at_core;
  assign response_full         = response_write_gray == ~response_read_gray_at_core;

  always_ff @(posedge core_clk) begin
    if (core_link == LINK_STOP && (apb_link_at_core == LINK_STOP || apb_link_at_core == LINK_ZERO)) begin
      request_read_binary   <= 2'd0;
      request_read_gray     <= 2'd0;
      response_write_binary <= 2'd0;
      response_write_gray   <= 2'd0;
    end else begin
      if (request_pop) begin
        request_read_binary <= request_read_binary + 2'd1;
        request_read_gray   <= (request_read_binary + 2'd1) ^ ((request_read_binary + 2'd1) >> 1);
      end
      if (response_push) begin
        response_write_binary <= response_write_binary + 2'd1;
        response_write_gray   <= (response_write_binary + 2'd1) ^ ((response_write_binary + 2'd1) >> 1);
      end
    end
  end

  // apb pins
  logic        bus_select;
  logic        bus_enable;
  logic        bus_write;
  logic [9:0]  bus_word;
  logic [31:0] bus_wdata;
  logic [1:0]  bus_state;
  logic        epoch;
  logic        apb_reset_previous;
  logic        pready_q;
  logic [33:0] response_head;
  logic        unused_byte_address;

  assign unused_byte_address = ^apb_paddr[1:0];

  always_ff @(posedge apb_clk) begin
    bus_select <= apb_psel;
    bus_enable <= apb_penable;
    bus_write  <= apb_pwrite;
    bus_word   <= apb_paddr[11:2];
    bus_wdata  <= apb_pwdata;
  end

  // epoch flips at the start of every apb reset and survives it
  always_ff @(posedge apb_clk) begin
    apb_reset_previous <= apb_reset;
    if (core_reset_at_apb) begin
      epoch <= 1'b0;
    end else if (apb_reset && !apb_reset_previous) begin
      epoch <= !epoch;
    end
  end

  assign response_head = response_storage[response_read_binary[0]];

  assign request_push = (bus_state == BUS_IDLE) & bus_select & bus_enable & apb_active & !request_full;
  assign response_pop = (bus_state == BUS_WAIT) & apb_active & !response_empty_at_apb;

  always_ff @(posedge apb_clk) begin
    if (request_push) begin
      request_storage[request_write_binary[0]] <= {epoch, bus_write, bus_word, bus_wdata};
    end
  end

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      bus_state   <= BUS_IDLE;
      pready_q    <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end else begin
      case (bus_state)
        BUS_IDLE: begin
          if (bus_select && bus_enable && core_reset_at_apb) begin
            bus_state   <= BUS_RESPOND;
            pready_q    <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= 32'd0;
          end else if (request_push) begin
            bus_state <= BUS_WAIT;
          end
        end
        BUS_WAIT: begin
          if (core_reset_at_apb) begin
            bus_state   <= BUS_RESPOND;
            pready_q    <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= 32'd0;
          end else if (response_pop && response_head[33] == epoch) begin
            bus_state   <= BUS_RESPOND;
            pready_q    <= 1'b1;
            apb_pslverr <= response_head[32];
            apb_prdata  <= response_head[31:0];
          end
        end
        BUS_RESPOND: begin
          bus_state <= BUS_DONE;
          pready_q  <= 1'b0;
        end
        default: begin
          if (!bus_enable) begin
            bus_state <= BUS_IDLE;
          end
        end
      endcase
    end
  end

  assign apb_pready = pready_q & apb_reset_sync_n;

  // core side access
  logic [43:0] request_head;
  logic        busy;
  logic        abandoned;
  logic        request_epoch;

  assign request_head = request_storage[request_read_binary[0]];
  assign request_pop  = core_active & !busy & !request_empty_at_core;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= request_pop;
    end
  end

  always_ff @(posedge core_clk) begin
    if (request_pop) begin
      request_epoch <= request_head[43];
      request_write <= request_head[42];
      request_word  <= request_head[41:32];
      request_wdata <= request_head[31:0];
    end
  end

  // an access cut off by an apb reset still completes, but its response is never pushed
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      busy      <= 1'b0;
      abandoned <= 1'b0;
    end else if (request_pop) begin
      busy      <= 1'b1;
      abandoned <= 1'b0;
    end else if (busy && response_valid) begin
      busy      <= 1'b0;
      abandoned <= 1'b0;
    end else if (busy && !core_active) begin
      abandoned <= 1'b1;
    end
  end

  assign response_push = busy & response_valid & !abandoned & core_active & !response_full;

  always_ff @(posedge core_clk) begin
    if (response_push) begin
      response_storage[response_write_binary[0]] <= {request_epoch, response_error, response_rdata};
    end
  end

endmodule
