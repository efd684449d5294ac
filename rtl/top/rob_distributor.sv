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

  output logic [1:0]  held_headers,

  output logic        ordered_off,
  output logic        slices_quiet,
  output logic        empty
);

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

  logic [1:0]       hold_valid;
  logic [1:0][1:0]       hold_slice;
  logic [1:0][WIDTH-1:0] hold_item;
  logic             hold_older;
  logic [3:0]       held_for;
  logic [3:0][3:0] credit_count;
  logic [3:0]       credit_ok;

  logic [1:0]       hold_ready;
  logic [1:0]       hold_send;
  logic             send_held;
  logic             push;
  logic             push_place;
  logic [3:0]       direct;
  logic [3:0]       send;
  logic [WIDTH-1:0] bus_next;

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

  // credits
  for (genvar s = 0; s < 4; s++) begin : g_credit
    assign credit_ok[s] = credit_count[s] != 4'd0;

    always_ff @(posedge clk) begin
      if (reset || slice_reset) begin
        credit_count[s] <= 4'd8;
      end else begin
        credit_count[s] <= credit_count[s] - 4'(send[s]) + 4'(in_credit[s]);
      end
    end
  end

  // held ops
  // Two places are enough because room admits an op only while both are empty, so at most the op in the
  // lookup stage and the one taken with it can be held. A held op keeps the order of its own slice.
  always_comb begin
    held_for = 4'd0;
    for (int h = 0; h < 2; h++) begin
      if (hold_valid[h]) begin
        held_for[hold_slice[h]] = 1'b1;
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_ready
    assign hold_ready[h] = hold_valid[h] & credit_ok[hold_slice[h]] & slices_accept
                         & !(hold_valid[1-h] & (hold_slice[1-h] == hold_slice[h]) & (hold_older == 1'(1-h)));
  end

  assign hold_send[0] = hold_ready[0] & !(hold_ready[1] & hold_older);
  assign hold_send[1] = hold_ready[1] & !(hold_ready[0] & !hold_older);
  assign send_held    = |hold_ready;

  // a new op goes straight onto the bus when the bus is free and nothing is held for its slice
  for (genvar s = 0; s < 4; s++) begin : g_route
    assign direct[s] = !send_held & slices_accept & target_valid & (target_slice == 2'(s)) & credit_ok[s] & !held_for[s];
    assign send[s]   = direct[s] | (hold_send[0] & (hold_slice[0] == 2'(s))) | (hold_send[1] & (hold_slice[1] == 2'(s)));
  end

  assign push       = target_valid & !(|direct);
  assign push_place = hold_valid[0];

  always_ff @(posedge clk) begin
    if (reset || slice_reset) begin
      hold_valid <= 2'd0;
      hold_older <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (push && push_place == 1'(h)) begin
          hold_valid[h] <= 1'b1;
        end else if (hold_send[h]) begin
          hold_valid[h] <= 1'b0;
        end
      end
      if (push) begin
        hold_older <= (hold_valid[!push_place] & !hold_send[!push_place]) ? !push_place : push_place;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (push && push_place == 1'(h)) begin
        hold_slice[h] <= target_slice;
        hold_item[h]  <= item;
      end
    end
  end

  assign bus_next = hold_send[1] ? hold_item[1] : (hold_send[0] ? hold_item[0] : item);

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
  assign held_headers = 2'(hold_valid[0] & !hold_item[0][WIDTH-1]) + 2'(hold_valid[1] & !hold_item[1][WIDTH-1]);
  assign room         = (hold_valid == 2'd0) & bypass_room;
  assign empty = (bus_valid == 4'd0) & (hold_valid == 2'd0) & !bypass_valid;

  always_comb begin
    slices_quiet = (bus_valid == 4'd0) & (hold_valid == 2'd0);
    for (int s = 0; s < 4; s++) begin
      slices_quiet = slices_quiet & (credit_count[s] == 4'd8);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(push && (hold_valid == 2'b11)))
        else $error("distributor op held with both places full");
    end
  end

endmodule
