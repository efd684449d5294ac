module rob_slice_out (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        loop_push,
  input  logic [95:0] loop_hdr,
  input  logic        engine_push,
  input  logic [95:0] engine_hdr,

  input  logic        out_credit,
  output logic        out_valid,
  output logic [95:0] out_hdr,

  output logic [2:0]  queue_count,
  output logic [2:0]  credits,
  output logic        idle
);

  localparam int DEPTH = 4;
  localparam logic [2:0] CREDITS = 3'd5;

  logic [95:0] queue_hdr [DEPTH];
  logic [1:0]  read_pointer;
  logic [1:0]  write_pointer;
  logic        credit_in;
  logic        send;
  logic        from_queue;
  logic        first_valid;
  logic        second_valid;
  logic [95:0] first_hdr;
  logic [2:0]  pushes;
  logic        enqueue_first;
  logic        enqueue_second;

  // a loop release goes ahead of the release engine
  assign first_valid  = loop_push | engine_push;
  assign second_valid = loop_push & engine_push;
  assign first_hdr    = loop_push ? loop_hdr : engine_hdr;
  assign pushes       = 3'(loop_push) + 3'(engine_push);

  assign from_queue     = queue_count != 3'd0;
  assign send           = (credits != 3'd0) & (from_queue | first_valid);
  assign enqueue_first  = first_valid & (from_queue | ~send);
  assign enqueue_second = second_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in     <= 1'b0;
      credits       <= CREDITS;
      read_pointer  <= '0;
      write_pointer <= '0;
      queue_count   <= '0;
      out_valid     <= 1'b0;
    end else begin
      credit_in     <= out_credit;
      credits       <= credits - 3'(send) + 3'(credit_in);
      read_pointer  <= read_pointer + 2'(send & from_queue);
      write_pointer <= write_pointer + 2'(enqueue_first) + 2'(enqueue_second);
      queue_count   <= queue_count + pushes - 3'(send);
      out_valid     <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (enqueue_first) begin
      queue_hdr[write_pointer] <= first_hdr;
    end
    if (enqueue_second) begin
      queue_hdr[write_pointer + 2'(enqueue_first)] <= engine_hdr;
    end
    if (send) begin
      out_hdr <= from_queue ? queue_hdr[read_pointer] : first_hdr;
    end
  end

  assign idle = ~from_queue & (credits == CREDITS);

  // a random power-up state is no reset, so the checks wait for the first one
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (queue_count <= 3'(DEPTH))
        else $error("output queue overflow");
      assert (credits <= CREDITS)
        else $error("more output credits than merge places");
    end
  end

endmodule
