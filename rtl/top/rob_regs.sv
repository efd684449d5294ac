module rob_regs (
  input  logic        clk,
  input  logic        reset,

  input  logic        request_valid,
  input  logic        request_write,
  input  logic [9:0]  request_word,
  input  logic [31:0] request_wdata,
  output logic        response_valid,
  output logic [31:0] response_rdata,
  output logic        response_error,

  output logic        peer_request_valid,
  output logic        peer_request_write,
  output logic [10:0] peer_index,
  output logic [27:0] peer_data,
  input  logic        peer_done,
  input  logic [27:0] peer_entry,
  input  logic        table_cleared,
  input  logic        mbist_started,

  output logic        slices_on,
  input  logic [1:0]  power_state,
  input  logic        stopping,
  input  logic        all_init_done,
  input  logic        all_idle,
  input  logic        rail_fault,
  output logic        rail_fault_clear,
  input  logic [12:0] mbist_status,

  input  logic [8:0]  used_slots [4],
  input  logic [1:0]  drop_late [4],
  input  logic [1:0]  drop_dup [4],
  input  logic [1:0]  drop_full [4],
  input  logic [1:0]  drop_flush [4],
  input  logic        ordered_off,
  input  logic        lost_valid,
  input  logic [10:0] lost_amount,

  output logic [8:0]  used_slots_q [4]
);

  localparam logic [31:0] ID_VALUE = 32'h524F_4201;

  localparam logic [9:0] WORD_ID          = 10'd0;
  localparam logic [9:0] WORD_CTRL        = 10'd1;
  localparam logic [9:0] WORD_STATUS      = 10'd2;
  localparam logic [9:0] WORD_MBIST       = 10'd3;
  localparam logic [9:0] WORD_PEER_INDEX  = 10'd4;
  localparam logic [9:0] WORD_PEER_DATA   = 10'd5;
  localparam logic [9:0] WORD_USED_SLOTS  = 10'd8;
  localparam logic [9:0] WORD_FIRST_COUNT = 10'd12;

  // counters 0 to 15 are drop counts (kind * 4 + slice), 16 is ORDERED_OFF and 17 LOST, at word 12 + index
  localparam int COUNTERS = 18;

  logic [31:0] counter [COUNTERS];
  logic [10:0] increment [COUNTERS];
  logic [COUNTERS-1:0] clear;
  logic [1:0]  drop_q [16];
  logic        ordered_off_q;
  logic        unused_wdata;

  assign unused_wdata = ^request_wdata[31:28];

  // slice status registers
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      used_slots_q[s]   <= used_slots[s];
      drop_q[s]         <= drop_late[s];
      drop_q[4 + s]     <= drop_dup[s];
      drop_q[8 + s]     <= drop_full[s];
      drop_q[12 + s]    <= drop_flush[s];
    end
    ordered_off_q <= ordered_off;
  end

  // access decode
  logic        word_counter;
  logic [4:0]  counter_index;
  logic        known;
  logic        writable;
  logic        peer_access;
  logic        refused;
  logic [31:0] read_value;

  assign word_counter  = (request_word >= WORD_FIRST_COUNT) & (request_word < WORD_FIRST_COUNT + 10'(COUNTERS));
  assign counter_index = 5'(request_word - WORD_FIRST_COUNT);
  assign peer_access   = request_word == WORD_PEER_DATA;

  always_comb begin
    known      = 1'b1;
    writable   = 1'b0;
    read_value = 32'd0;
    case (request_word)
      WORD_ID: begin
        read_value = ID_VALUE;
      end
      WORD_CTRL: begin
        writable   = 1'b1;
        read_value = {31'd0, slices_on};
      end
      WORD_STATUS: begin
        writable   = 1'b1;
        read_value = {25'd0, rail_fault, stopping, table_cleared, all_idle, all_init_done, power_state};
      end
      WORD_MBIST: begin
        read_value = {19'd0, mbist_status};
      end
      WORD_PEER_INDEX: begin
        writable   = 1'b1;
        read_value = {21'd0, peer_index};
      end
      WORD_PEER_DATA: begin
        writable = 1'b1;
      end
      WORD_USED_SLOTS, WORD_USED_SLOTS + 10'd1, WORD_USED_SLOTS + 10'd2, WORD_USED_SLOTS + 10'd3: begin
        read_value = {23'd0, used_slots_q[request_word[1:0]]};
      end
      default: begin
        if (word_counter) begin
          writable   = 1'b1;
          read_value = counter[counter_index];
        end else begin
          known = 1'b0;
        end
      end
    endcase
  end

  assign refused = !known | (request_write & !writable) | (peer_access & (!table_cleared | mbist_started));

  // STATUS ignores writes but to RAIL_FAULT, which a 1 clears
  assign rail_fault_clear = request_valid & request_write & (request_word == WORD_STATUS) & request_wdata[6];

  // access engine
  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid     <= 1'b0;
      response_error     <= 1'b0;
      response_rdata     <= 32'd0;
      peer_request_valid <= 1'b0;
      slices_on          <= 1'b0;
      peer_index         <= 11'd0;
    end else begin
      response_valid <= 1'b0;
      if (request_valid) begin
        if (peer_access && !refused) begin
          peer_request_valid <= 1'b1;
        end else begin
          response_valid <= 1'b1;
          response_error <= refused;
          response_rdata <= (request_write || refused) ? 32'd0 : read_value;
        end
        if (request_write && !refused && request_word == WORD_CTRL) begin
          slices_on <= request_wdata[0];
        end
        if (request_write && !refused && request_word == WORD_PEER_INDEX) begin
          peer_index <= request_wdata[10:0];
        end
      end
      if (peer_done) begin
        peer_request_valid <= 1'b0;
        response_valid     <= 1'b1;
        response_error     <= 1'b0;
        response_rdata     <= peer_request_write ? 32'd0 : {4'd0, peer_entry};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      peer_request_write <= request_write;
      peer_data          <= request_wdata[27:0];
    end
  end

  // counters: a clear and an increment in one cycle leave the increment
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      increment[i] = 11'(drop_q[i]);
    end
    increment[16] = 11'(ordered_off_q);
    increment[17] = lost_valid ? lost_amount : 11'd0;
    for (int i = 0; i < COUNTERS; i++) begin
      clear[i] = request_valid & request_write & !refused & word_counter & (counter_index == 5'(i));
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (reset) begin
        counter[i] <= 32'd0;
      end else if (clear[i]) begin
        counter[i] <= 32'(increment[i]);
      end else begin
        counter[i] <= counter[i] + 32'(increment[i]);
      end
    end
  end

endmodule
