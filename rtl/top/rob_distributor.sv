module rob_distributor (
  input  logic        clk,
  input  logic        reset,
  input  logic        slice_reset,
  input  logic        route_to_slices,
  input  logic        slices_accept,

  input  logic        lookup_valid,
  input  logic [1:0]  lookup_kind,
  input  logic [95:0] lookup_hdr,
  input  logic [27:0] lookup_entry,
  input  logic [11:0] lookup_new,
  output logic        room,

  output logic [3:0]  bus_valid,
  output logic        bus_op,
  output logic [95:0] bus_hdr,
  output logic [8:0]  bus_local,
  output logic [15:0] bus_init_seq,
  input  logic [3:0]  in_credit,

  output logic        bypass_valid,
  output logic [95:0] bypass_hdr,
  input  logic        bypass_room,

  output logic        ordered_off,
  output logic        slices_quiet,
  output logic        empty
);

  localparam int DEPTH = 4;
  localparam int WIDTH = 122;

  localparam logic [1:0] KIND_HEADER    = 2'd0;
  localparam logic [1:0] KIND_RESET_OLD = 2'd2;
  localparam logic [1:0] KIND_RESET_NEW = 2'd3;

  logic             entry_ordered;
  logic [1:0]       entry_slice;
  logic [8:0]       entry_local;
  logic [15:0]      entry_init_seq;
  logic             new_ordered;
  logic [1:0]       new_slice;
  logic [8:0]       new_local;
  logic             same_location;
  logic             is_header;
  logic             use_new;
  logic             wants_slice;
  logic             target_valid;
  logic [1:0]       target_slice;
  logic [WIDTH-1:0] item;

  logic [WIDTH-1:0] queue_entry [4][DEPTH];
  logic [2:0]       queue_count [4];
  logic [1:0]       write_pointer [4];
  logic [1:0]       read_pointer [4];
  logic [WIDTH-1:0] queue_head [4];
  logic [3:0]       credit_count [4];

  logic [3:0]       waiting;
  logic [3:0]       credit_ok;
  logic [3:0]       sendable;
  logic [3:0]       pick;
  logic [3:0]       direct;
  logic [3:0]       push;
  logic [3:0]       pop;
  logic [3:0]       send;
  logic             send_queue;
  logic [1:0]       round_robin;
  logic [WIDTH-1:0] picked_head;
  logic [WIDTH-1:0] bus_next;
  logic [3:0]       queue_room;

  // entry decode
  assign entry_ordered  = lookup_entry[0];
  assign entry_slice    = lookup_entry[2:1];
  assign entry_local    = lookup_entry[11:3];
  assign entry_init_seq = lookup_entry[27:12];
  assign new_ordered    = lookup_new[0];
  assign new_slice      = lookup_new[2:1];
  assign new_local      = lookup_new[11:3];

  assign same_location = entry_ordered & (entry_slice == new_slice) & (entry_local == new_local);
  assign is_header     = lookup_kind == KIND_HEADER;
  assign use_new       = lookup_kind == KIND_RESET_NEW;

  always_comb begin
    case (lookup_kind)
      KIND_HEADER:    wants_slice = entry_ordered;
      KIND_RESET_OLD: wants_slice = entry_ordered;
      KIND_RESET_NEW: wants_slice = new_ordered & !same_location;
      default:        wants_slice = 1'b0;
    endcase
  end

  assign target_valid = lookup_valid & route_to_slices & wants_slice;
  assign target_slice = use_new ? new_slice : entry_slice;
  assign item         = {!is_header, lookup_hdr, use_new ? new_local : entry_local, entry_init_seq};

  // queue heads and credits
  for (genvar s = 0; s < 4; s++) begin : g_state
    assign queue_head[s] = queue_entry[s][read_pointer[s]];
    assign waiting[s]    = queue_count[s] != 3'd0;
    assign credit_ok[s]  = credit_count[s] != 4'd0;
    assign sendable[s]   = waiting[s] & credit_ok[s] & slices_accept;
    assign queue_room[s] = queue_count[s] <= 3'(DEPTH - 2);
  end

  // round robin over the waiting queues
  always_comb begin
    logic       found;
    logic [1:0] index;
    pick  = 4'd0;
    found = 1'b0;
    for (int k = 0; k < 4; k++) begin
      index = round_robin + 2'(k);
      if (!found && sendable[index]) begin
        pick[index] = 1'b1;
        found       = 1'b1;
      end
    end
  end

  assign send_queue = |sendable;

  // a new op goes straight onto the bus only when no queue is sending and its own queue is empty
  for (genvar s = 0; s < 4; s++) begin : g_route
    assign direct[s] = !send_queue & slices_accept & target_valid & (target_slice == 2'(s)) & credit_ok[s] & !waiting[s];
    assign push[s]   = target_valid & (target_slice == 2'(s)) & !direct[s];
    assign pop[s]    = pick[s];
    assign send[s]   = pop[s] | direct[s];
  end

  always_comb begin
    picked_head = '0;
    for (int s = 0; s < 4; s++) begin
      if (pick[s]) begin
        picked_head = picked_head | queue_head[s];
      end
    end
  end

  assign bus_next = send_queue ? picked_head : item;

  // queues
  for (genvar s = 0; s < 4; s++) begin : g_queue
    always_ff @(posedge clk) begin
      if (reset || slice_reset) begin
        queue_count[s]   <= 3'd0;
        write_pointer[s] <= 2'd0;
        read_pointer[s]  <= 2'd0;
      end else begin
        queue_count[s] <= queue_count[s] + 3'(push[s]) - 3'(pop[s]);
        if (push[s]) begin
          write_pointer[s] <= write_pointer[s] + 2'd1;
        end
        if (pop[s]) begin
          read_pointer[s] <= read_pointer[s] + 2'd1;
        end
      end
    end

    // the free entry at the write pointer takes every cycle's item, so the push decision stays off the data enables
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      always_ff @(posedge clk) begin
        if ((write_pointer[s] == 2'(i)) && (queue_count[s] != 3'(DEPTH))) begin
          queue_entry[s][i] <= item;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset || slice_reset) begin
        credit_count[s] <= 4'd8;
      end else begin
        credit_count[s] <= credit_count[s] - 4'(send[s]) + 4'(in_credit[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      round_robin <= 2'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (pick[s]) begin
          round_robin <= 2'(s + 1);
        end
      end
    end
  end

  // header bus to the slices
  always_ff @(posedge clk) begin
    if (reset || slice_reset) begin
      bus_valid <= 4'd0;
    end else begin
      bus_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    bus_op       <= bus_next[WIDTH-1];
    bus_hdr      <= bus_next[120:25];
    bus_local    <= bus_next[24:16];
    bus_init_seq <= bus_next[15:0];
  end

  // bypass input register
  always_ff @(posedge clk) begin
    if (reset) begin
      bypass_valid <= 1'b0;
      ordered_off  <= 1'b0;
    end else begin
      bypass_valid <= lookup_valid & is_header & !(entry_ordered & route_to_slices);
      ordered_off  <= lookup_valid & is_header & entry_ordered & !route_to_slices;
    end
  end

  always_ff @(posedge clk) begin
    bypass_hdr <= lookup_hdr;
  end

  // status
  assign room = (&queue_room) & bypass_room;

  always_comb begin
    slices_quiet = bus_valid == 4'd0;
    empty        = (bus_valid == 4'd0) & !bypass_valid;
    for (int s = 0; s < 4; s++) begin
      slices_quiet = slices_quiet & !waiting[s] & (credit_count[s] == 4'd8);
      empty        = empty & !waiting[s];
    end
  end

endmodule
