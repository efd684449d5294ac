module rob_link_write (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        loop_write,
  input  logic [7:0]  loop_slot,
  input  logic [31:0] loop_record,

  input  logic        engine_write,
  input  logic [7:0]  engine_slot,
  input  logic [31:0] engine_record,
  input  logic        engine_next_only,
  output logic        engine_accept,

  output logic [3:0]  queue_count,
  output logic        loop_room,
  output logic [4:0]  pending_writes,
  output logic        write_done,

  output logic        write_enable,
  output logic [6:0]  write_address,
  output logic [63:0] write_data,
  output logic [63:0] write_mask,
  output logic [7:0]  write_slot
);

  localparam int DEPTH = 8;

  logic [7:0]  queue_slot [DEPTH];
  logic [31:0] queue_record [DEPTH];
  logic        queue_next_only [DEPTH];
  logic [2:0]  read_pointer;
  logic [2:0]  write_pointer;
  logic        pop;
  logic [3:0]  count_after_loop;
  logic [4:0]  enqueued_total;
  logic [4:0]  written_total;

  logic        port_valid;
  logic [7:0]  port_slot;
  logic [31:0] port_record;
  logic        port_lower_next;
  logic        port_lower_rest;
  logic        port_upper_next;
  logic        port_upper_rest;

  // the loop write always has a place, engines take what is left
  assign count_after_loop = queue_count + 4'(loop_write);
  assign engine_accept    = engine_write & (count_after_loop < 4'(DEPTH));
  assign pop              = queue_count != 4'd0;

  // a loop write decided now enters after the loop write and engine write of this edge
  assign loop_room = count_after_loop + 4'(engine_accept) < 4'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer   <= '0;
      write_pointer  <= '0;
      queue_count    <= '0;
      enqueued_total <= '0;
      written_total  <= '0;
      port_valid     <= 1'b0;
    end else begin
      read_pointer   <= read_pointer + 3'(pop);
      write_pointer  <= write_pointer + 3'(loop_write) + 3'(engine_accept);
      queue_count    <= count_after_loop + 4'(engine_accept) - 4'(pop);
      enqueued_total <= enqueued_total + 5'(loop_write) + 5'(engine_accept);
      written_total  <= written_total + 5'(port_valid);
      port_valid     <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (loop_write) begin
      queue_slot[write_pointer]      <= loop_slot;
      queue_record[write_pointer]    <= loop_record;
      queue_next_only[write_pointer] <= 1'b0;
    end
    if (engine_accept) begin
      queue_slot[write_pointer + 3'(loop_write)]      <= engine_slot;
      queue_record[write_pointer + 3'(loop_write)]    <= engine_record;
      queue_next_only[write_pointer + 3'(loop_write)] <= engine_next_only;
    end
  end

  // write port of every record copy, with the mask kept as four flops (one per half and field group)
  // so the macro pins see flops
  always_ff @(posedge clk) begin
    port_slot       <= queue_slot[read_pointer];
    port_record     <= queue_record[read_pointer];
    port_lower_next <= ~queue_slot[read_pointer][0];
    port_lower_rest <= ~queue_slot[read_pointer][0] & ~queue_next_only[read_pointer];
    port_upper_next <= queue_slot[read_pointer][0];
    port_upper_rest <= queue_slot[read_pointer][0] & ~queue_next_only[read_pointer];
  end

  assign write_enable  = port_valid;
  assign write_address = port_slot[7:1];
  assign write_data    = {port_record, port_record};
  assign write_mask    = {{8{port_upper_rest}}, {8{port_upper_next}}, {16{port_upper_rest}},
                          {8{port_lower_rest}}, {8{port_lower_next}}, {16{port_lower_rest}}};
  assign write_slot    = port_slot;

  // writes queued and not yet in the copies, for engines starting on a peer
  assign pending_writes = enqueued_total - written_total;
  assign write_done     = port_valid;

endmodule
