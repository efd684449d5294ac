module rob_peer_table (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,

  input  logic        head_valid,
  input  logic [95:0] head_hdr,
  output logic        head_take,
  input  logic        arrival_quiet,
  output logic        accept_enable,
  input  logic        room,
  input  logic        mbist_started,

  input  logic        request_valid,
  input  logic        request_write,
  input  logic [10:0] request_index,
  input  logic [27:0] request_data,
  output logic        request_done,
  output logic [27:0] request_entry,

  output logic        lookup_valid,
  output logic [1:0]  lookup_kind,
  output logic [95:0] lookup_hdr,
  output logic [27:0] lookup_entry,
  output logic [11:0] lookup_new,

  output logic        cleared,
  output logic        idle,

  input  logic        mbist_enable,
  input  logic        mbist_read,
  input  logic        mbist_write,
  input  logic [10:0] mbist_address,
  input  logic        mbist_data,
  output logic [38:0] mbist_read_data
);

  localparam logic [1:0] KIND_HEADER    = 2'd0;
  localparam logic [1:0] KIND_READ      = 2'd1;
  localparam logic [1:0] KIND_RESET_OLD = 2'd2;
  localparam logic [1:0] KIND_RESET_NEW = 2'd3;

  localparam logic [1:0] OP_IDLE   = 2'd0;
  localparam logic [1:0] OP_SECOND = 2'd1;
  localparam logic [1:0] OP_WAIT   = 2'd2;
  localparam logic [1:0] OP_END    = 2'd3;

  logic        clearing;
  logic [10:0] clear_index;
  logic [1:0]  op_state;
  logic        op_first;
  logic        op_second;
  logic        op_final;
  logic        table_enable;
  logic        table_write;
  logic [10:0] table_address;
  logic [38:0] table_write_data;
  logic [38:0] read_data;

  // port users
  assign head_take = head_valid & room & !clearing & !mbist_enable;
  assign op_first  = request_valid & (op_state == OP_IDLE) & arrival_quiet & room & !clearing & !mbist_enable;
  assign op_second = (op_state == OP_SECOND) & room;

  assign accept_enable = !reset & !clearing & !request_valid & !mbist_started;

  // table port
  assign table_enable     = clearing | head_take | op_first | op_second;
  assign table_write      = clearing | op_second;
  assign table_address    = clearing ? clear_index : (head_valid ? head_hdr[90:80] : request_index);
  assign table_write_data = clearing ? 39'd0 : {11'd0, request_data};

  rob_sram_2048x39 u_table (
    .clk           (clk),
    .test_mode     (test_mode),
    .enable        (table_enable),
    .write         (table_write),
    .address       (table_address),
    .write_data    (table_write_data),
    .read_data     (read_data),
    .mbist_enable  (mbist_enable),
    .mbist_read    (mbist_read),
    .mbist_write   (mbist_write),
    .mbist_address (mbist_address),
    .mbist_data    (mbist_data)
  );

  assign mbist_read_data = read_data;

  // clear after core reset
  always_ff @(posedge clk) begin
    if (reset) begin
      clearing    <= 1'b1;
      clear_index <= 11'd0;
    end else if (clearing) begin
      clear_index <= clear_index + 11'd1;
      if (clear_index == 11'd2047) begin
        clearing <= 1'b0;
      end
    end
  end

  assign cleared = !clearing;

  // apb access sequence
  assign op_final = lookup_valid & ((lookup_kind == KIND_READ) | (lookup_kind == KIND_RESET_NEW));

  always_ff @(posedge clk) begin
    if (reset) begin
      op_state     <= OP_IDLE;
      request_done <= 1'b0;
    end else begin
      request_done <= 1'b0;
      case (op_state)
        OP_IDLE: begin
          if (op_first) begin
            op_state <= request_write ? OP_SECOND : OP_WAIT;
          end
        end
        OP_SECOND: begin
          if (op_second) begin
            op_state <= OP_WAIT;
          end
        end
        OP_WAIT: begin
          if (op_final) begin
            op_state     <= OP_END;
            request_done <= 1'b1;
          end
        end
        default: begin
          if (!request_valid) begin
            op_state <= OP_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (op_final) begin
      request_entry <= read_data[27:0];
    end
  end

  // lookup stage
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= head_take | op_first | op_second;
    end
  end

  always_ff @(posedge clk) begin
    lookup_hdr <= head_hdr;
    if (head_take) begin
      lookup_kind <= KIND_HEADER;
    end else if (op_second) begin
      lookup_kind <= KIND_RESET_NEW;
    end else if (request_write) begin
      lookup_kind <= KIND_RESET_OLD;
    end else begin
      lookup_kind <= KIND_READ;
    end
  end

  assign lookup_entry = read_data[27:0];
  assign lookup_new   = request_data[11:0];

  assign idle = (op_state == OP_IDLE) & !lookup_valid;

endmodule
