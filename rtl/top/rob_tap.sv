module rob_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic        mbist_request,
  input  logic        mbist_started,
  input  logic        mbist_done,
  input  logic [12:2] mbist_status
);

  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0] SELECT_DR        = 4'd2;
  localparam logic [3:0] CAPTURE_DR       = 4'd3;
  localparam logic [3:0] SHIFT_DR         = 4'd4;
  localparam logic [3:0] EXIT1_DR         = 4'd5;
  localparam logic [3:0] PAUSE_DR         = 4'd6;
  localparam logic [3:0] EXIT2_DR         = 4'd7;
  localparam logic [3:0] UPDATE_DR        = 4'd8;
  localparam logic [3:0] SELECT_IR        = 4'd9;
  localparam logic [3:0] CAPTURE_IR       = 4'd10;
  localparam logic [3:0] SHIFT_IR         = 4'd11;
  localparam logic [3:0] EXIT1_IR         = 4'd12;
  localparam logic [3:0] PAUSE_IR         = 4'd13;
  localparam logic [3:0] EXIT2_IR         = 4'd14;
  localparam logic [3:0] UPDATE_IR        = 4'd15;

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_RUN    = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  localparam logic [31:0] IDCODE_VALUE = 32'h1D2B_0001;

  logic [3:0]  state;
  logic [3:0]  next_state;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [31:0] dr_shift;
  logic        started_sync;
  logic        done_sync;
  logic [12:0] status_capture;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  // state, instruction and request reset asynchronously, so the tap is defined at power-up without tck
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // instruction shift
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // instruction update on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_request <= 1'b0;
    end else begin
      mbist_request <= instruction == IR_MBIST_RUN;
    end
  end

  // mbist status is held stable in the core domain once done is set, so it is captured behind the synchronized done
  rob_sync #(.WIDTH(2)) u_status_sync (
    .clk      (tck),
    .rst_n    (trst_n),
    .async_in ({mbist_done, mbist_started}),
    .sync_out ({done_sync, started_sync})
  );

  assign status_capture = {done_sync ? mbist_status[12:2] : 11'd0, done_sync, started_sync};

  // data registers
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:       dr_shift <= IDCODE_VALUE;
        IR_MBIST_STATUS: dr_shift <= {19'd0, status_capture};
        default:         dr_shift <= 32'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE:       dr_shift <= {tdi, dr_shift[31:1]};
        IR_MBIST_STATUS: dr_shift <= {19'd0, tdi, dr_shift[12:1]};
        default:         dr_shift <= {31'd0, tdi};
      endcase
    end
  end

  // tdo launches on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
