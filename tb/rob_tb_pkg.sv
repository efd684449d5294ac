package rob_tb_pkg;

  localparam int PEERS = 2048;
  localparam int SLICES = 4;
  localparam int LOCALS = 512;
  localparam int SLOTS = 256;

  localparam int ROUTE_BYPASS = 4;
  localparam int ROUTE_UNSURE = 5;
  localparam int ROUTES = 6;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_MBIST = 12'h00C;
  localparam logic [11:0] REG_PEER_INDEX = 12'h010;
  localparam logic [11:0] REG_PEER_DATA = 12'h014;
  localparam logic [11:0] REG_USED_SLOTS = 12'h020;
  localparam logic [11:0] REG_DROP_LATE = 12'h030;
  localparam logic [11:0] REG_DROP_DUP = 12'h040;
  localparam logic [11:0] REG_DROP_FULL = 12'h050;
  localparam logic [11:0] REG_DROP_FLUSH = 12'h060;
  localparam logic [11:0] REG_ORDERED_OFF = 12'h070;
  localparam logic [11:0] REG_LOST = 12'h074;

  localparam logic [31:0] ID_VALUE = 32'h524F_4201;
  localparam logic [31:0] IDCODE_VALUE = 32'h1D2B_0001;

  localparam logic [3:0] IR_EXTEST = 4'b0000;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SAMPLE = 4'b0010;
  localparam logic [3:0] IR_MBIST_RUN = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  function automatic logic [95:0] make_header(logic [10:0] peer, logic [15:0] seq, logic [63:0] match, logic [4:0] flags);
    return {flags, peer, seq, match};
  endfunction

  function automatic logic [27:0] peer_entry(bit ordered, int slice, int local_index, logic [15:0] init_seq);
    logic [27:0] value;
    value[0] = ordered;
    value[2:1] = slice[1:0];
    value[11:3] = local_index[8:0];
    value[27:12] = init_seq;
    return value;
  endfunction

  typedef struct {
    logic [95:0] hdr;
    int route;
    bit maybe;
    longint accepted;
    int location;
    bit faulted;
  } expect_t;

  typedef logic [63:0] tag_queue_t[$];
  typedef logic [95:0] header_queue_t[$];

  // stuck cells in the macro models
  // The bench build defines ROB_TB_STUCK_CELLS, and each macro model then passes its read word through
  // read_stuck with the stuck cell of its own type, so a fault is injected without reaching into the design.
  typedef struct {
    bit active;
    int word;
    int position;
    bit value;
  } stuck_cell_t;

  stuck_cell_t stuck_32x46 = '{0, 0, 0, 0};
  stuck_cell_t stuck_2048x39 = '{0, 0, 0, 0};
  stuck_cell_t stuck_128x64 = '{0, 0, 0, 0};

  function automatic logic [63:0] read_stuck(stuck_cell_t stuck, int word, logic [63:0] data);
    if (stuck.active && word == stuck.word) begin
      data[stuck.position] = stuck.value;
    end
    return data;
  endfunction

  // Transaction-level view of the unit: what each accepted header becomes, and
  // in which order each (peer, source) pair must release its headers.
  class rob_scoreboard;

    logic [27:0] table_entry[PEERS];
    bit in_service;
    bit route_unsure;
    bit exact_slots;
    bit maybe_mode;
    int outstanding;

    bit entry_valid[PEERS];
    logic [15:0] entry_expected[PEERS];
    header_queue_t chain[PEERS];
    int used[SLICES];

    longint drop_late[SLICES];
    longint drop_dup[SLICES];
    longint drop_full[SLICES];
    longint drop_flush[SLICES];
    longint drop_late_or_dup[SLICES];
    longint ordered_off;
    longint lost;

    // The entry's expected sequence moves only when a drain writes back, and a
    // header that the model releases at once may still sit at the tail of the
    // unit's chain, so a copy of a header that has not yet left can be dropped
    // as a duplicate rather than as late. Keyed by location and sequence.
    longint recent_release[int];

    expect_t book[logic [63:0]];
    tag_queue_t order[PEERS * ROUTES];

    logic [63:0] unsure_tag[$];
    int unsure_peer[$];
    longint unsure_released[logic [63:0]];

    // Around a rail fault the distributor's cut between slices and bypass is not
    // seen at the ports, and a slice's headers may be lost with the rail.
    bit fault_window;
    logic [63:0] window_tag[$];
    int window_peer[$];
    logic [63:0] fault_tag[$];
    longint fault_chained;

    longint release_serial;
    longint accepted_total;
    longint released_total;
    longint ordered_accepted;
    longint bypass_accepted;
    longint early_total;
    int errors;
    int shown;

    function new();
      clear_all();
      exact_slots = 0;
      maybe_mode = 0;
      fault_window = 0;
      fault_chained = 0;
      outstanding = 0;
      errors = 0;
      shown = 0;
      release_serial = 0;
      accepted_total = 0;
      released_total = 0;
      ordered_accepted = 0;
      bypass_accepted = 0;
      early_total = 0;
    endfunction

    function void fail(string text);
      errors++;
      if (shown < 40) begin
        $display("ERROR scoreboard: %s", text);
        shown++;
      end
    endfunction

    function void clear_all();
      for (int peer = 0; peer < PEERS; peer++) begin
        table_entry[peer] = '0;
      end
      in_service = 0;
      route_unsure = 0;
      clear_slices();
      clear_counters();
    endfunction

    function void clear_slices();
      for (int location = 0; location < PEERS; location++) begin
        entry_valid[location] = 0;
        entry_expected[location] = '0;
        chain[location].delete();
      end
      recent_release.delete();
      for (int slice = 0; slice < SLICES; slice++) begin
        used[slice] = 0;
      end
    endfunction

    function void clear_counters();
      for (int slice = 0; slice < SLICES; slice++) begin
        drop_late[slice] = 0;
        drop_dup[slice] = 0;
        drop_full[slice] = 0;
        drop_flush[slice] = 0;
        drop_late_or_dup[slice] = 0;
      end
      ordered_off = 0;
      lost = 0;
    endfunction

    function int location_of(logic [27:0] value);
      return int'(value[2:1]) * LOCALS + int'(value[11:3]);
    endfunction

    function void expect_release(logic [95:0] hdr, int route, longint cycle, int location = -1, bit maybe = 0);
      expect_t item;
      int peer;
      peer = int'(hdr[90:80]);
      if (book.exists(hdr[63:0])) begin
        fail($sformatf("bench reused match tag %h", hdr[63:0]));
      end
      item.hdr = hdr;
      item.route = route;
      item.maybe = maybe_mode | maybe;
      item.accepted = cycle;
      item.location = location;
      item.faulted = 0;
      if (location >= 0) begin
        recent_release[location * 65536 + int'(hdr[79:64])] = 0;
      end
      if (!item.maybe) begin
        outstanding++;
      end
      book[hdr[63:0]] = item;
      order[peer * ROUTES + route].push_back(hdr[63:0]);
    endfunction

    // arrival handshake
    function void accept(logic [95:0] hdr, longint cycle);
      int peer;
      logic [27:0] entry;
      peer = int'(hdr[90:80]);
      entry = table_entry[peer];
      accepted_total++;
      if (entry[0] && fault_window) begin
        ordered_accepted++;
        window_tag.push_back(hdr[63:0]);
        window_peer.push_back(peer);
        expect_release(hdr, ROUTE_UNSURE, cycle, -1, 1);
      end else if (entry[0] && in_service && route_unsure) begin
        ordered_accepted++;
        unsure_tag.push_back(hdr[63:0]);
        unsure_peer.push_back(peer);
        expect_release(hdr, ROUTE_UNSURE, cycle);
      end else if (entry[0] && in_service) begin
        ordered_accepted++;
        slice_header(hdr, entry, cycle);
      end else begin
        bypass_accepted++;
        if (entry[0]) begin
          ordered_off++;
        end
        expect_release(hdr, ROUTE_BYPASS, cycle);
      end
    endfunction

    function logic [15:0] distance(logic [15:0] seq, logic [15:0] expected);
      return seq - expected;
    endfunction

    function void slice_header(logic [95:0] hdr, logic [27:0] entry, longint cycle);
      int slice;
      int location;
      logic [15:0] seq;
      logic [15:0] expected;
      logic [15:0] d;
      int position;
      bit duplicate;
      int need;
      int free;

      slice = int'(entry[2:1]);
      location = location_of(entry);
      seq = hdr[79:64];
      expected = entry_valid[location] ? entry_expected[location] : entry[27:12];
      entry_valid[location] = 1;
      entry_expected[location] = expected;
      d = distance(seq, expected);

      // in order
      if (d == 0) begin
        bit had_chain;
        had_chain = chain[location].size() > 0;
        expect_release(hdr, slice, cycle, location);
        expected = expected + 16'd1;
        while (chain[location].size() > 0 && chain[location][0][79:64] == expected) begin
          expect_release(chain[location].pop_front(), slice, cycle, location);
          used[slice]--;
          expected = expected + 16'd1;
        end
        if (had_chain && chain[location].size() == 0) begin
          used[slice]--;
        end
        entry_expected[location] = expected;
        return;
      end

      // late
      if (d[15]) begin
        if (recent_release.exists(location * 65536 + int'(seq)) &&
            (recent_release[location * 65536 + int'(seq)] == 0 || cycle <= recent_release[location * 65536 + int'(seq)] + 16)) begin
          drop_late_or_dup[slice]++;
        end else begin
          drop_late[slice]++;
        end
        return;
      end

      // early
      early_total++;
      position = chain[location].size();
      duplicate = 0;
      for (int index = 0; index < chain[location].size(); index++) begin
        logic [15:0] held;
        held = distance(chain[location][index][79:64], expected);
        if (held == d) begin
          duplicate = 1;
          break;
        end
        if (held > d) begin
          position = index;
          break;
        end
      end
      need = chain[location].size() == 0 ? 2 : 1;
      free = SLOTS - used[slice];
      if (free < need + (exact_slots ? 0 : 24)) begin
        if (!exact_slots) begin
          fail($sformatf("bench traffic came within reach of the slot limit in slice %0d (used %0d)", slice, used[slice]));
        end else if (duplicate) begin
          fail($sformatf("directed case leaves the outcome open (slice %0d used %0d, duplicate %0d)", slice, used[slice], duplicate));
        end
      end
      if (duplicate) begin
        drop_dup[slice]++;
        return;
      end
      if (free < need) begin
        drop_full[slice]++;
        return;
      end
      used[slice] += need;
      chain[location].insert(position, hdr);
    endfunction

    function void reset_location(int location);
      int slice;
      slice = location / LOCALS;
      drop_flush[slice] += chain[location].size();
      if (chain[location].size() > 0) begin
        used[slice] -= chain[location].size() + 1;
      end
      chain[location].delete();
      entry_valid[location] = 0;
    endfunction

    // PEER_DATA write, applied once the bench knows it has taken effect
    function void peer_write(int peer, logic [27:0] value);
      logic [27:0] old;
      old = table_entry[peer];
      table_entry[peer] = value;
      if (!in_service) begin
        return;
      end
      if (old[0]) begin
        reset_location(location_of(old));
      end
      if (value[0] && (!old[0] || location_of(old) != location_of(value))) begin
        reset_location(location_of(value));
      end
    endfunction

    function int pending();
      return outstanding;
    endfunction

    function int maybe_count();
      int count;
      count = 0;
      foreach (book[tag]) begin
        if (book[tag].maybe) begin
          count++;
        end
      end
      return count;
    endfunction

    function void mark_all_maybe();
      foreach (book[tag]) begin
        book[tag].maybe = 1;
      end
      outstanding = 0;
    endfunction

    function int owed_by(int route);
      int count;
      count = 0;
      foreach (book[tag]) begin
        if (book[tag].route == route && !book[tag].maybe) begin
          count++;
        end
      end
      return count;
    endfunction

    // a slice that has already failed a check owes nothing more
    function void excuse_slice(int slice);
      foreach (book[tag]) begin
        if (book[tag].route == slice && !book[tag].maybe) begin
          book[tag].maybe = 1;
          outstanding--;
        end
      end
    endfunction

    function void purge_maybe();
      logic [63:0] tags[$];
      foreach (book[tag]) begin
        if (book[tag].maybe) begin
          tags.push_back(tag);
        end
      end
      foreach (tags[index]) begin
        remove_tag(tags[index]);
      end
    endfunction

    function void remove_tag(logic [63:0] tag);
      int key;
      key = int'(book[tag].hdr[90:80]) * ROUTES + book[tag].route;
      for (int index = 0; index < order[key].size(); index++) begin
        if (order[key][index] == tag) begin
          order[key].delete(index);
          break;
        end
      end
      if (!book[tag].maybe) begin
        outstanding--;
      end
      book.delete(tag);
    endfunction

    // core reset: everything in flight may be lost, and the unit forgets all state
    function void core_reset();
      mark_all_maybe();
      clear_all();
    endfunction

    function longint chained();
      longint count;
      count = 0;
      for (int location = 0; location < PEERS; location++) begin
        count += chain[location].size();
      end
      return count;
    endfunction

    // a stop waits for idle slices, so LOST gets exactly the buffered headers
    function void power_off();
      lost += chained();
      clear_slices();
      in_service = 0;
    endfunction

    function void window_begin();
      window_tag.delete();
      window_peer.delete();
      unsure_released.delete();
      fault_window = 1;
    endfunction

    // rail fault seen: every header still owed by a slice may be lost from here on, and so are the
    // buffered ones
    function void rail_fault();
      fault_tag.delete();
      foreach (book[tag]) begin
        if (book[tag].route < SLICES && !book[tag].maybe) begin
          book[tag].maybe = 1;
          book[tag].faulted = 1;
          outstanding--;
          fault_tag.push_back(tag);
        end
      end
      fault_chained = chained();
      clear_slices();
      in_service = 0;
    endfunction

    // what the slices should have been holding at the fault, with the drops that the model predicts
    // since the counters were last cleared; LOST and the DROP registers together must account for it
    function longint fault_owed();
      return longint'(fault_missing()) + fault_chained;
    endfunction

    function longint predicted_drops();
      longint total;
      total = 0;
      for (int slice = 0; slice < SLICES; slice++) begin
        total += drop_late[slice] + drop_dup[slice] + drop_late_or_dup[slice] + drop_full[slice] + drop_flush[slice];
      end
      return total;
    endfunction

    // headers owed by a slice at the fault that never left
    function int fault_missing();
      int count;
      count = 0;
      foreach (fault_tag[index]) begin
        if (book.exists(fault_tag[index])) begin
          count++;
        end
      end
      return count;
    endfunction

    // The window splits at the fault edge into a prefix sent to the slices, which
    // may be lost, and a suffix sent to the bypass, which is not. ORDERED_OFF
    // gives the split. Returns the prefix headers that never left.
    function int window_check(longint counted_off);
      int total;
      int to_slices;
      int missing;
      longint sure_off;
      total = window_tag.size();
      sure_off = ordered_off;
      to_slices = total - int'(counted_off - sure_off);
      fault_window = 0;
      if (to_slices < 0 || to_slices > total) begin
        fail($sformatf("ORDERED_OFF %0d does not fit the %0d ordered headers around the rail fault (%0d sure)",
                       counted_off, total, sure_off));
        return 0;
      end
      missing = 0;
      for (int index = 0; index < total; index++) begin
        if (!unsure_released.exists(window_tag[index])) begin
          if (index >= to_slices) begin
            fail($sformatf("header %0d of the rail fault window went to the bypass and was never released", index));
          end else begin
            missing++;
          end
        end
      end
      for (int part = 0; part < 2; part++) begin
        longint last[int];
        for (int index = part ? to_slices : 0; index < (part ? total : to_slices); index++) begin
          int peer;
          peer = window_peer[index];
          if (!unsure_released.exists(window_tag[index])) begin
            continue;
          end
          if (last.exists(peer) && unsure_released[window_tag[index]] < last[peer]) begin
            fail($sformatf("peer %0d left out of order around the rail fault", peer));
          end
          last[peer] = unsure_released[window_tag[index]];
        end
      end
      $display("INFO rail fault window: %0d ordered headers, %0d went to the slices and %0d of them were lost",
               total, to_slices, missing);
      ordered_off = counted_off;
      return missing;
    endfunction

    // release handshake; returns the source, or -1
    function int release_seen(logic [95:0] hdr, int lane, longint cycle);
      logic [63:0] tag;
      int key;
      int route;
      int found;
      tag = hdr[63:0];
      release_serial++;
      released_total++;
      if (book.exists(tag) && book[tag].location >= 0) begin
        recent_release[book[tag].location * 65536 + int'(hdr[79:64])] = cycle;
      end
      if (!book.exists(tag)) begin
        fail($sformatf("cycle %0d lane %0d released an unexpected header %h (peer %0d seq %0d)",
                       cycle, lane, hdr, hdr[90:80], hdr[79:64]));
        return -1;
      end
      if (book[tag].hdr !== hdr) begin
        fail($sformatf("cycle %0d lane %0d header %h was accepted as %h", cycle, lane, hdr, book[tag].hdr));
      end
      route = book[tag].route;
      key = int'(book[tag].hdr[90:80]) * ROUTES + route;
      if (route == ROUTE_UNSURE) begin
        unsure_released[tag] = release_serial;
        remove_tag(tag);
        return route;
      end
      found = -1;
      for (int index = 0; index < order[key].size(); index++) begin
        if (order[key][index] == tag) begin
          found = index;
          break;
        end
      end
      for (int index = 0; index < found; index++) begin
        logic [63:0] ahead;
        ahead = order[key][index];
        if (!book[ahead].maybe) begin
          fail($sformatf("cycle %0d lane %0d peer %0d seq %0d left ahead of seq %0d (source %0d)",
                         cycle, lane, hdr[90:80], hdr[79:64], book[ahead].hdr[79:64], route));
          outstanding--;
        end else if (book[ahead].faulted) begin
          // a slice releases one peer in order, so a rail fault takes the end of its sequence, never a header
          // ahead of one that left
          fail($sformatf("cycle %0d lane %0d peer %0d seq %0d left after the rail fault had taken seq %0d ahead of it",
                         cycle, lane, hdr[90:80], hdr[79:64], book[ahead].hdr[79:64]));
        end
        book.delete(ahead);
      end
      for (int index = 0; index <= found; index++) begin
        void'(order[key].pop_front());
      end
      if (!book[tag].maybe) begin
        outstanding--;
      end
      book.delete(tag);
      return route;
    endfunction

    function int route_of(logic [63:0] tag);
      if (book.exists(tag)) begin
        return book[tag].route;
      end
      return -1;
    endfunction

    // headers still owed at the end of a test step
    function void report_missing(string where);
      int count;
      count = 0;
      foreach (book[tag]) begin
        if (!book[tag].maybe) begin
          if (count < 8) begin
            fail($sformatf("%s: peer %0d seq %0d (source %0d, owed since cycle %0d) was never released",
                           where, book[tag].hdr[90:80], book[tag].hdr[79:64], book[tag].route, book[tag].accepted));
          end else begin
            errors++;
          end
          count++;
        end
      end
    endfunction

    function void unsure_begin();
      unsure_tag.delete();
      unsure_peer.delete();
      unsure_released.delete();
      route_unsure = 1;
    endfunction

    // The slices stop at one point in the arrival stream, so the headers of the
    // window split into a prefix sent to the slices and a suffix sent to the
    // bypass. ORDERED_OFF tells where the split was, and each part must have
    // kept its own order.
    function void unsure_check(longint counted_off);
      int total;
      int to_slices;
      longint sure_off;
      total = unsure_tag.size();
      sure_off = ordered_off;
      to_slices = total - int'(counted_off - sure_off);
      if (to_slices < 0 || to_slices > total) begin
        fail($sformatf("ORDERED_OFF %0d does not fit the %0d headers around the slices-on clear (%0d sure)",
                       counted_off, total, sure_off));
        return;
      end
      $display("INFO slices-on clear: %0d headers in the window, %0d went to the slices", total, to_slices);
      for (int index = 0; index < total; index++) begin
        if (!unsure_released.exists(unsure_tag[index])) begin
          fail($sformatf("header %0d of the slices-on clear window was never released", index));
        end
      end
      for (int part = 0; part < 2; part++) begin
        longint last[int];
        for (int index = part ? to_slices : 0; index < (part ? total : to_slices); index++) begin
          int peer;
          peer = unsure_peer[index];
          if (!unsure_released.exists(unsure_tag[index])) begin
            continue;
          end
          if (last.exists(peer) && unsure_released[unsure_tag[index]] < last[peer]) begin
            fail($sformatf("peer %0d left out of order around the slices-on clear", peer));
          end
          last[peer] = unsure_released[unsure_tag[index]];
        end
      end
      ordered_off = counted_off;
      route_unsure = 0;
    endfunction

  endclass

endpackage
