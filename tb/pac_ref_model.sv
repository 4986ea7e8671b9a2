// Reference model of the persistent atomic completer at its ports

package pac_ref_pkg;

  localparam int SLICES = 8;

  localparam logic [1:0] OP_FETCH_ADD = 2'd0;
  localparam logic [1:0] OP_SWAP = 2'd1;
  localparam logic [1:0] OP_CAS = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  localparam logic [1:0] SIZE_32 = 2'd0;
  localparam logic [1:0] SIZE_64 = 2'd1;
  localparam logic [1:0] SIZE_128 = 2'd2;
  localparam logic [1:0] SIZE_RESERVED = 2'd3;

  localparam logic [2:0] STATUS_SC = 3'b000;
  localparam logic [2:0] STATUS_UR = 3'b001;

  typedef struct packed {
    logic [3:0] reserved;
    logic [15:0] tag;
    logic [1:0] size;
    logic [1:0] opcode;
    logic [255:0] operand;
    logic [39:0] addr;
  } request_t;

  typedef struct packed {
    logic cas_match;
    logic [1:0] size;
    logic [2:0] status;
    logic [15:0] tag;
    logic [127:0] data;
  } completion_t;

  // Address fields
  function automatic logic [2:0] slice_of(logic [39:0] addr);
    return addr[8:6];
  endfunction

  function automatic logic [7:0] slot_of(logic [39:0] addr);
    return addr[16:9];
  endfunction

  function automatic logic [35:0] quarter_of(logic [39:0] addr);
    return addr[39:4];
  endfunction

  function automatic logic [33:0] line_of(logic [39:0] addr);
    return addr[39:6];
  endfunction

  function automatic logic [39:0] make_addr(int slice, int slot, int line_tag, int quarter, int offset);
    logic [39:0] addr;
    addr = '0;
    addr[39:17] = line_tag[22:0];
    addr[16:9] = slot[7:0];
    addr[8:6] = slice[2:0];
    addr[5:4] = quarter[1:0];
    addr[3:0] = offset[3:0];
    return addr;
  endfunction

  function automatic bit is_malformed(request_t request);
    if (request.opcode == OP_RESERVED || request.size == SIZE_RESERVED)
      return 1;
    if (request.size == SIZE_128 && request.opcode != OP_CAS)
      return 1;
    case (request.size)
      SIZE_32: return request.addr[1:0] != 2'b00;
      SIZE_64: return request.addr[2:0] != 3'b000;
      default: return request.addr[3:0] != 4'b0000;
    endcase
  endfunction

  // Field of a quarter that an atomic works on
  function automatic logic [127:0] field_mask(logic [39:0] addr, logic [1:0] size);
    case (size)
      SIZE_32: return 128'hffff_ffff << (32 * addr[3:2]);
      SIZE_64: return {64'h0, 64'hffff_ffff_ffff_ffff} << (64 * addr[3]);
      default: return '1;
    endcase
  endfunction

  function automatic int field_shift(logic [39:0] addr, logic [1:0] size);
    case (size)
      SIZE_32: return 32 * addr[3:2];
      SIZE_64: return 64 * addr[3];
      default: return 0;
    endcase
  endfunction

  function automatic logic [127:0] size_mask(logic [1:0] size);
    return size == SIZE_32 ? 128'hffff_ffff : size == SIZE_64 ? {64'h0, {64{1'b1}}} : '1;
  endfunction

  // Content that a controller holds for a line nobody has written
  function automatic logic [511:0] dram_pattern(logic [33:0] line);
    logic [511:0] data;
    logic [63:0] mix;
    for (int word = 0; word < 8; word++) begin
      mix = {27'h5a3, line, 3'(word)} * 64'h9e37_79b9_7f4a_7c15;
      mix = (mix ^ (mix >> 29)) * 64'hbf58_476d_1ce4_e5b9;
      mix = mix ^ (mix >> 32);
      data[64 * word +: 64] = mix;
    end
    return data;
  endfunction

  // Deterministic generator, the same in every simulator
  class pac_random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h2545_f491_4f6c_dd1d;
      if (state == 0)
        state = 64'h1;
      void'(next());
    endfunction

    function logic [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function int below(int bound);
      logic [63:0] value;
      if (bound <= 1)
        return 0;
      value = next();
      return int'(value[62:31] % bound);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [127:0] wide();
      return {next(), next()};
    endfunction
  endclass

  // History of one quarter: every value it took since the controllers last
  // held it alone. Index 0 of the history is the controller's content.
  class pac_quarter;
    logic [127:0] states[$];
    int base;
    int committed;
    int completed;
    int flush_need;

    function new(logic [127:0] initial_value);
      states.push_back(initial_value);
      base = 0;
      committed = 0;
      completed = -1;
      flush_need = -1;
    endfunction

    function int last();
      return base + states.size() - 1;
    endfunction

    function logic [127:0] value();
      return states[states.size() - 1];
    endfunction

    function logic [127:0] state(int index);
      return states[index - base];
    endfunction

    // First index at or after from whose state equals value, else -1
    function int find(logic [127:0] data, int from);
      for (int index = (from < base ? base : from); index <= last(); index++)
        if (states[index - base] === data)
          return index;
      return -1;
    endfunction

    function void drop_before(int index);
      while (base < index && states.size() > 1) begin
        void'(states.pop_front());
        base++;
      end
    endfunction
  endclass

  // What the bench expects of one accepted request
  class pac_expected;
    request_t request;
    completion_t completion;
    bit well_formed;
    int epoch;
    bit held;
    bit held_wait_reported;
    bit free_wait_reported;
    longint accepted_cycle;
    longint free_ready_at_accept;
    int state_index;
    logic [127:0] old_quarter;
  endclass

  // One undo-log entry as the bench predicts it
  typedef struct {
    logic [127:0] old_quarter;
    logic [35:0] address;
    logic [7:0] epoch;
    logic [15:0] tag;
    logic [1:0] size;
    logic cas_match;
  } log_entry_t;

  // Controller behaviour, set by each test
  class pac_mem_settings;
    int read_depth = 4;
    int write_depth = 8;
    int fill_latency_min = 12;
    int fill_latency_max = 12;
    int credit_latency_min = 1;
    int credit_latency_max = 1;
    int credit_start = 8;
    int flush_latency_min = 4;
    int flush_latency_max = 4;
    int fill_gap_percent = 0;
  endclass

  class pac_ref_model;
    // A new-epoch request transferred before flush_ack rises completes within HELD_WAIT_LIMIT cycles with
    // cpl_ready high after that flush_ack or, for a miss, after the last fill beat of its line, whichever
    // is later. No completion waits FREE_WAIT_LIMIT such cycles while no flush is pending. The in-flight
    // table replays its lowest eligible entry, so under a stream of misses to other slots a parked miss
    // can wait thousands of cycles (3,244 in the powerfail sweep), and the limit is set above that.
    localparam int HELD_WAIT_LIMIT = 700;
    localparam int FREE_WAIT_LIMIT = 4000;

    pac_mem_settings memory = new;
    longint cycle;
    bit core_judged;
    bit core_quiet;
    int max_errors = 10;

    logic [511:0] dram [logic [33:0]];
    pac_quarter quarters [logic [35:0]];
    pac_expected outstanding [logic [15:0]];
    logic [15:0] slot_order [2048][$];
    logic [33:0] resident [2048];
    bit resident_valid [2048];
    logic [33:0] victim_line [2048];
    bit victim_valid [2048];
    int early_fills;
    logic [35:0] need_list[$];

    int epoch;
    int flushes_done;
    int accepted;

    // Completion waits, counted in cycles with cpl_ready high
    longint ready_cycles;
    longint free_ready_cycles;
    longint ready_at_ack [int];

    // Last fill beat of each line, and fills requested but not yet delivered
    longint fill_done_cycle [logic [33:0]];
    longint ready_at_fill [logic [33:0]];
    bit fill_pending [logic [33:0]];
    int held_wait_max;
    int free_wait_max;
    int completed;
    int completed_of_slice [SLICES];
    int writebacks;
    int fills;
    int errors;

    log_entry_t log_order [SLICES][$];
    bit log_order_valid;

    function new();
      reset_all();
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= max_errors)
        $display("ERROR cycle %0d: %s", cycle, text);
    endfunction

    function void check(string problem);
      if (problem != "")
        fail(problem);
    endfunction

    // Controllers' content
    function logic [511:0] dram_line(int slice, logic [30:0] line);
      logic [33:0] key;
      key = {line, 3'(slice)};
      if (!dram.exists(key))
        return dram_pattern(key);
      return dram[key];
    endfunction

    function logic [127:0] dram_quarter(logic [35:0] quarter);
      logic [511:0] data;
      data = dram_line(quarter[4:2], quarter[35:5]);
      return data[128 * quarter[1:0] +: 128];
    endfunction

    function pac_quarter quarter(logic [35:0] key);
      if (!quarters.exists(key))
        quarters[key] = new(dram_quarter(key));
      return quarters[key];
    endfunction

    // Core reset: the write buffer is lost and the bench restarts from the controllers
    function void reset_all();
      quarters.delete();
      outstanding.delete();
      foreach (slot_order[index]) begin
        slot_order[index].delete();
        resident_valid[index] = 0;
        victim_valid[index] = 0;
      end
      need_list.delete();
      ready_at_ack.delete();
      fill_done_cycle.delete();
      ready_at_fill.delete();
      fill_pending.delete();
      epoch = 0;
      flushes_done = 0;
      for (int slice = 0; slice < SLICES; slice++) begin
        log_order[slice].delete();
        completed_of_slice[slice] = 0;
      end
      log_order_valid = 1;
    endfunction

    // A request taken on the link, with the epoch that the port stamps on it
    function string accept(request_t request, longint cycle);
      pac_expected entry;
      pac_quarter history;
      logic [127:0] old_quarter;
      logic [127:0] new_quarter;
      logic [127:0] mask;
      logic [127:0] old_value;
      logic [127:0] operand_low;
      logic [127:0] operand_high;
      logic [127:0] result;
      int shift;

      if (outstanding.exists(request.tag))
        return $sformatf("bench reused tag %h while it was outstanding", request.tag);
      entry = new;
      entry.request = request;
      entry.epoch = epoch;
      entry.held = epoch > flushes_done;
      entry.held_wait_reported = 0;
      entry.free_wait_reported = 0;
      entry.accepted_cycle = cycle;
      entry.free_ready_at_accept = free_ready_cycles;
      entry.well_formed = !is_malformed(request);
      entry.completion.tag = request.tag;
      entry.completion.size = request.size;
      entry.state_index = -1;
      accepted++;
      if (epoch > flushes_done)
        log_order_valid = 0;

      if (!entry.well_formed) begin
        entry.completion.status = STATUS_UR;
        entry.completion.data = '0;
        entry.completion.cas_match = 0;
        outstanding[request.tag] = entry;
        return "";
      end

      history = quarter(quarter_of(request.addr));
      old_quarter = history.value();
      mask = field_mask(request.addr, request.size);
      shift = field_shift(request.addr, request.size);
      old_value = (old_quarter & mask) >> shift;
      operand_low = request.operand[127:0] & size_mask(request.size);
      operand_high = request.operand[255:128] & size_mask(request.size);

      case (request.opcode)
        OP_FETCH_ADD: result = (old_value + operand_low) & size_mask(request.size);
        OP_SWAP: result = operand_low;
        default: result = old_value == operand_low ? operand_high : old_value;
      endcase
      new_quarter = (old_quarter & ~mask) | ((result << shift) & mask);
      history.states.push_back(new_quarter);

      entry.state_index = history.last();
      entry.old_quarter = old_quarter;
      entry.completion.status = STATUS_SC;
      entry.completion.data = old_value;
      entry.completion.cas_match = request.opcode == OP_CAS && old_value == operand_low;
      outstanding[request.tag] = entry;
      slot_order[{slice_of(request.addr), slot_of(request.addr)}].push_back(request.tag);
      return "";
    endfunction

    // A completion taken on the link; flush_acks counts rises of flush_ack so far
    function string complete(completion_t completion, int flush_acks, longint cycle, output pac_expected entry);
      pac_quarter history;
      log_entry_t logged;
      string problem;

      entry = null;
      if (!outstanding.exists(completion.tag))
        return $sformatf("completion with tag %h, which is not outstanding", completion.tag);
      entry = outstanding[completion.tag];
      outstanding.delete(completion.tag);
      completed++;
      if (entry.well_formed)
        check(check_slot_order(entry));
      check(check_wait(entry, 1));

      if (flush_acks < entry.epoch)
        return $sformatf("tag %h of epoch %0d completed while the flush that opened its epoch was pending",
                         completion.tag, entry.epoch);
      if (completion !== entry.completion)
        return $sformatf("tag %h addr %h op %0d size %0d: completion data %h tag %h status %b size %0d cas %b, expected data %h status %b size %0d cas %b",
                         completion.tag, entry.request.addr, entry.request.opcode, entry.request.size,
                         completion.data, completion.tag, completion.status, completion.size, completion.cas_match,
                         entry.completion.data, entry.completion.status, entry.completion.size, entry.completion.cas_match);
      if (!entry.well_formed)
        return "";

      history = quarter(quarter_of(entry.request.addr));
      if (entry.state_index > history.completed)
        history.completed = entry.state_index;
      problem = check_victim(entry.request.addr);
      if (problem != "")
        return problem;

      completed_of_slice[slice_of(entry.request.addr)]++;
      logged.old_quarter = entry.old_quarter;
      logged.address = quarter_of(entry.request.addr);
      logged.epoch = 8'(entry.epoch);
      logged.tag = entry.request.tag;
      logged.size = entry.request.size;
      logged.cas_match = entry.completion.cas_match;
      log_order[slice_of(entry.request.addr)].push_back(logged);
      if (log_order[slice_of(entry.request.addr)].size() > 256)
        void'(log_order[slice_of(entry.request.addr)].pop_front());
      return "";
    endfunction

    // Atomics of one slot execute in arrival order, so well-formed atomics of one slice and slot complete
    // in the order in which the slice took them, whatever their epochs. The tag leaves its slot's list here
    // even when it is out of order, so that one fault is reported once.
    function string check_slot_order(pac_expected entry);
      logic [10:0] slot_key;
      int position;
      logic [15:0] oldest;
      slot_key = {slice_of(entry.request.addr), slot_of(entry.request.addr)};
      position = -1;
      for (int index = 0; index < slot_order[slot_key].size() && position < 0; index++)
        if (slot_order[slot_key][index] == entry.request.tag)
          position = index;
      if (position < 0)
        return $sformatf("bench: tag %h is missing from the order of slice %0d slot %0d", entry.request.tag,
                         slot_key[10:8], slot_key[7:0]);
      oldest = slot_order[slot_key][0];
      slot_order[slot_key].delete(position);
      if (position == 0)
        return "";
      return $sformatf("tag %h (epoch %0d) on slice %0d slot %0d completed ahead of %0d older atomics of its slot, the oldest tag %h (epoch %0d)",
                       entry.request.tag, entry.epoch, slot_key[10:8], slot_key[7:0], position, oldest,
                       outstanding.exists(oldest) ? outstanding[oldest].epoch : -1);
    endfunction

    // An edge at which cpl_ready is high
    function void note_ready();
      ready_cycles++;
      if (epoch == flushes_done)
        free_ready_cycles++;
    endfunction

    // The last beat of a fill
    function void fill_delivered(int slice, logic [30:0] line);
      logic [33:0] key;
      key = {line, 3'(slice)};
      fill_pending.delete(key);
      fill_done_cycle[key] = cycle;
      ready_at_fill[key] = ready_cycles;
    endfunction

    // Cycles with cpl_ready high since the flush that holds the entry was acknowledged or since its
    // line's fill, whichever is later, -1 while it is not held, the flush is pending or the fill is
    // still to come
    function longint held_wait(pac_expected entry);
      logic [33:0] key;
      longint start;
      if (!entry.held || flushes_done < entry.epoch || !ready_at_ack.exists(entry.epoch))
        return -1;
      start = ready_at_ack[entry.epoch];
      if (entry.well_formed) begin
        key = line_of(entry.request.addr);
        if (fill_pending.exists(key))
          return -1;
        if (fill_done_cycle.exists(key) && fill_done_cycle[key] >= entry.accepted_cycle && ready_at_fill[key] > start)
          start = ready_at_fill[key];
      end
      return ready_cycles - start;
    endfunction

    function longint free_wait(pac_expected entry);
      return free_ready_cycles - entry.free_ready_at_accept;
    endfunction

    // The wait bounds, for a completion that leaves now or one still outstanding
    function string check_wait(pac_expected entry, bit leaving);
      longint held;
      longint free;
      held = held_wait(entry);
      free = free_wait(entry);
      if (leaving) begin
        if (held > held_wait_max)
          held_wait_max = int'(held);
        if (free > free_wait_max)
          free_wait_max = int'(free);
      end
      if (held > HELD_WAIT_LIMIT && !entry.held_wait_reported) begin
        entry.held_wait_reported = 1;
        return $sformatf("tag %h of epoch %0d, held by flush %0d, %s %0d cycles with cpl_ready high after that flush_ack, over %0d",
                         entry.request.tag, entry.epoch, entry.epoch, leaving ? "left after" : "still waits after",
                         held, HELD_WAIT_LIMIT);
      end
      if (free > FREE_WAIT_LIMIT && !entry.free_wait_reported) begin
        entry.free_wait_reported = 1;
        return $sformatf("tag %h of epoch %0d %s %0d cycles with cpl_ready high and no flush pending, over %0d",
                         entry.request.tag, entry.epoch, leaving ? "completed after" : "still waits after", free,
                         FREE_WAIT_LIMIT);
      end
      return "";
    endfunction

    function void check_waits();
      foreach (outstanding[tag])
        check(check_wait(outstanding[tag], 0));
    endfunction

    function int outstanding_count();
      return outstanding.size();
    endfunction

    // Requests lost by a core reset in mid-traffic
    function void drop_outstanding();
      outstanding.delete();
      foreach (slot_order[index])
        slot_order[index].delete();
    endfunction

    // A write-back line whose last beat was sent: each quarter must hold a
    // state of its history no older than the one the controller held before
    function string commit_writeback(int slice, logic [30:0] line, logic [511:0] data);
      logic [35:0] key;
      pac_quarter history;
      int index;
      string problem;

      problem = "";
      writebacks++;
      for (int part = 0; part < 4; part++) begin
        key = {line, 3'(slice), 2'(part)};
        history = quarter(key);
        index = history.find(data[128 * part +: 128], history.committed);
        if (index < 0 && problem == "")
          problem = $sformatf("slice %0d line %h quarter %0d written back as %h, which is no state of it since %h (state %0d of %0d)",
                              slice, line, part, data[128 * part +: 128], history.state(history.committed),
                              history.committed, history.last());
        else if (index >= 0) begin
          history.committed = index;
          history.drop_before(index);
        end
      end
      dram[{line, 3'(slice)}] = data;
      return problem;
    endfunction

    // Whether the controller holds every completed state of a line
    function bit line_durable(logic [33:0] line);
      logic [35:0] key;
      for (int part = 0; part < 4; part++) begin
        key = {line, 2'(part)};
        if (quarters.exists(key) && quarters[key].completed >= 0
            && quarters[key].find(dram_quarter(key), quarters[key].completed) < 0)
          return 0;
      end
      return 1;
    endfunction

    // A fill request. The line it replaces in its slot may still be on its way
    // to the controller, but must be there before any atomic on another line of
    // the slot completes, since that atomic ran on the refilled slot.
    function string check_refill(int slice, logic [30:0] line);
      logic [10:0] slot_key;
      logic [33:0] victim;

      fills++;
      fill_pending[{line, 3'(slice)}] = 1;
      slot_key = {3'(slice), line[7:0]};
      if (victim_valid[slot_key] && !line_durable(victim_line[slot_key]))
        return $sformatf("slice %0d slot %0d refilled again with line %h before line %h was written back",
                         slice, line[7:0], line, victim_line[slot_key][33:3]);
      victim_valid[slot_key] = 0;
      if (resident_valid[slot_key] && resident[slot_key] != {line, 3'(slice)}) begin
        victim = resident[slot_key];
        if (!line_durable(victim)) begin
          victim_valid[slot_key] = 1;
          victim_line[slot_key] = victim;
          early_fills++;
        end
      end
      resident[slot_key] = {line, 3'(slice)};
      resident_valid[slot_key] = 1;
      return "";
    endfunction

    function string check_victim(logic [39:0] addr);
      logic [10:0] slot_key;
      slot_key = {slice_of(addr), slot_of(addr)};
      if (!victim_valid[slot_key] || line_of(addr) == victim_line[slot_key])
        return "";
      victim_valid[slot_key] = 0;
      if (!line_durable(victim_line[slot_key]))
        return $sformatf("slice %0d slot %0d: an atomic on line %h completed before the victim line %h was written back",
                         slice_of(addr), slot_of(addr), line_of(addr), victim_line[slot_key]);
      return "";
    endfunction

    // The port takes the flush: every accepted atomic so far is old epoch
    function void flush_start();
      need_list.delete();
      foreach (quarters[key]) begin
        if (quarters[key].last() > 0) begin
          quarters[key].flush_need = quarters[key].last();
          need_list.push_back(key);
        end
      end
      epoch++;
    endfunction

    // Every old-epoch state of the slice's quarters (all slices for -1) is in the controllers
    function string check_durable(int slice);
      pac_quarter history;
      logic [127:0] held;
      foreach (need_list[position]) begin
        if (slice < 0 || need_list[position][4:2] == slice) begin
          history = quarters[need_list[position]];
          held = dram_quarter(need_list[position]);
          if (history.find(held, history.flush_need) < 0)
            return $sformatf("slice %0d line %h quarter %0d holds %h in its controller, not state %0d (%h) or later",
                             need_list[position][4:2], need_list[position][35:5], need_list[position][1:0], held,
                             history.flush_need, history.state(history.flush_need));
        end
      end
      return "";
    endfunction

    function void flush_acknowledged();
      flushes_done++;
      ready_at_ack[flushes_done] = ready_cycles;
      foreach (need_list[position])
        quarters[need_list[position]].flush_need = -1;
      need_list.delete();
    endfunction

    // Every quarter the bench has touched holds its latest state in the controllers
    function string check_all_durable();
      logic [127:0] held;
      foreach (quarters[key]) begin
        held = dram_quarter(key);
        if (held !== quarters[key].value())
          return $sformatf("slice %0d line %h quarter %0d holds %h in its controller, expected %h after %0d atomics",
                           key[4:2], key[35:5], key[1:0], held, quarters[key].value(), quarters[key].last());
      end
      return "";
    endfunction

    // Expected value of a quarter now
    function logic [127:0] quarter_value(logic [39:0] addr);
      return quarter(quarter_of(addr)).value();
    endfunction

    // Undo-log entry: the one written by the position-th atomic of the slice
    // counted back from the newest
    function bit log_entry(int slice, int back, output log_entry_t entry);
      int size;
      size = log_order[slice].size();
      if (!log_order_valid || back >= size)
        return 0;
      entry = log_order[slice][size - 1 - back];
      return 1;
    endfunction
  endclass

  // The one model that the bench and its controller models share
  pac_ref_model model;

endpackage
