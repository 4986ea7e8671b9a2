// Second testbench of pac_top: the write-back rule at the memory links, and completion order across two flushes

module pac_extra_tb;
  import pac_ref_pkg::*;

  // Reset rules of the interface
  localparam int CORE_RESET_CLK = 16;
  localparam int CORE_RESET_HCLK = 4;

  // Bounds the bench waits for before it calls a hang
  localparam int QUIET_LIMIT = 20000;
  localparam int FLUSH_LIMIT = 20000;

  // Clocks and resets
  real clk_period_ns;
  real clk_high_ns;
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;

  // Request, completion and flush links
  logic req_valid;
  logic req_ready;
  logic [319:0] req_data;
  logic cpl_valid;
  logic cpl_ready;
  logic [149:0] cpl_data;
  logic flush_req;
  logic flush_ack;

  // Memory links
  logic mem_rd_valid [8];
  logic [30:0] mem_rd_line [8];
  logic mem_rd_credit [8];
  logic mem_fill_valid [8];
  logic [255:0] mem_fill_data [8];
  logic mem_wr_valid [8];
  logic [30:0] mem_wr_line [8];
  logic [255:0] mem_wr_data [8];
  logic mem_wr_last [8];
  logic mem_wr_credit [8];
  logic mem_flush_req [8];
  logic mem_flush_ack [8];

  // Register port and scan
  logic ahb_hsel;
  logic [7:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic scan_en;
  logic [34:0] scan_in;
  logic [34:0] scan_out;

  pac_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .flush_req(flush_req),
    .flush_ack(flush_ack),
    .mem0_rd_valid(mem_rd_valid[0]),
    .mem0_rd_line(mem_rd_line[0]),
    .mem0_rd_credit(mem_rd_credit[0]),
    .mem0_fill_valid(mem_fill_valid[0]),
    .mem0_fill_data(mem_fill_data[0]),
    .mem0_wr_valid(mem_wr_valid[0]),
    .mem0_wr_line(mem_wr_line[0]),
    .mem0_wr_data(mem_wr_data[0]),
    .mem0_wr_last(mem_wr_last[0]),
    .mem0_wr_credit(mem_wr_credit[0]),
    .mem0_flush_req(mem_flush_req[0]),
    .mem0_flush_ack(mem_flush_ack[0]),
    .mem1_rd_valid(mem_rd_valid[1]),
    .mem1_rd_line(mem_rd_line[1]),
    .mem1_rd_credit(mem_rd_credit[1]),
    .mem1_fill_valid(mem_fill_valid[1]),
    .mem1_fill_data(mem_fill_data[1]),
    .mem1_wr_valid(mem_wr_valid[1]),
    .mem1_wr_line(mem_wr_line[1]),
    .mem1_wr_data(mem_wr_data[1]),
    .mem1_wr_last(mem_wr_last[1]),
    .mem1_wr_credit(mem_wr_credit[1]),
    .mem1_flush_req(mem_flush_req[1]),
    .mem1_flush_ack(mem_flush_ack[1]),
    .mem2_rd_valid(mem_rd_valid[2]),
    .mem2_rd_line(mem_rd_line[2]),
    .mem2_rd_credit(mem_rd_credit[2]),
    .mem2_fill_valid(mem_fill_valid[2]),
    .mem2_fill_data(mem_fill_data[2]),
    .mem2_wr_valid(mem_wr_valid[2]),
    .mem2_wr_line(mem_wr_line[2]),
    .mem2_wr_data(mem_wr_data[2]),
    .mem2_wr_last(mem_wr_last[2]),
    .mem2_wr_credit(mem_wr_credit[2]),
    .mem2_flush_req(mem_flush_req[2]),
    .mem2_flush_ack(mem_flush_ack[2]),
    .mem3_rd_valid(mem_rd_valid[3]),
    .mem3_rd_line(mem_rd_line[3]),
    .mem3_rd_credit(mem_rd_credit[3]),
    .mem3_fill_valid(mem_fill_valid[3]),
    .mem3_fill_data(mem_fill_data[3]),
    .mem3_wr_valid(mem_wr_valid[3]),
    .mem3_wr_line(mem_wr_line[3]),
    .mem3_wr_data(mem_wr_data[3]),
    .mem3_wr_last(mem_wr_last[3]),
    .mem3_wr_credit(mem_wr_credit[3]),
    .mem3_flush_req(mem_flush_req[3]),
    .mem3_flush_ack(mem_flush_ack[3]),
    .mem4_rd_valid(mem_rd_valid[4]),
    .mem4_rd_line(mem_rd_line[4]),
    .mem4_rd_credit(mem_rd_credit[4]),
    .mem4_fill_valid(mem_fill_valid[4]),
    .mem4_fill_data(mem_fill_data[4]),
    .mem4_wr_valid(mem_wr_valid[4]),
    .mem4_wr_line(mem_wr_line[4]),
    .mem4_wr_data(mem_wr_data[4]),
    .mem4_wr_last(mem_wr_last[4]),
    .mem4_wr_credit(mem_wr_credit[4]),
    .mem4_flush_req(mem_flush_req[4]),
    .mem4_flush_ack(mem_flush_ack[4]),
    .mem5_rd_valid(mem_rd_valid[5]),
    .mem5_rd_line(mem_rd_line[5]),
    .mem5_rd_credit(mem_rd_credit[5]),
    .mem5_fill_valid(mem_fill_valid[5]),
    .mem5_fill_data(mem_fill_data[5]),
    .mem5_wr_valid(mem_wr_valid[5]),
    .mem5_wr_line(mem_wr_line[5]),
    .mem5_wr_data(mem_wr_data[5]),
    .mem5_wr_last(mem_wr_last[5]),
    .mem5_wr_credit(mem_wr_credit[5]),
    .mem5_flush_req(mem_flush_req[5]),
    .mem5_flush_ack(mem_flush_ack[5]),
    .mem6_rd_valid(mem_rd_valid[6]),
    .mem6_rd_line(mem_rd_line[6]),
    .mem6_rd_credit(mem_rd_credit[6]),
    .mem6_fill_valid(mem_fill_valid[6]),
    .mem6_fill_data(mem_fill_data[6]),
    .mem6_wr_valid(mem_wr_valid[6]),
    .mem6_wr_line(mem_wr_line[6]),
    .mem6_wr_data(mem_wr_data[6]),
    .mem6_wr_last(mem_wr_last[6]),
    .mem6_wr_credit(mem_wr_credit[6]),
    .mem6_flush_req(mem_flush_req[6]),
    .mem6_flush_ack(mem_flush_ack[6]),
    .mem7_rd_valid(mem_rd_valid[7]),
    .mem7_rd_line(mem_rd_line[7]),
    .mem7_rd_credit(mem_rd_credit[7]),
    .mem7_fill_valid(mem_fill_valid[7]),
    .mem7_fill_data(mem_fill_data[7]),
    .mem7_wr_valid(mem_wr_valid[7]),
    .mem7_wr_line(mem_wr_line[7]),
    .mem7_wr_data(mem_wr_data[7]),
    .mem7_wr_last(mem_wr_last[7]),
    .mem7_wr_credit(mem_wr_credit[7]),
    .mem7_flush_req(mem_flush_req[7]),
    .mem7_flush_ack(mem_flush_ack[7]),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  for (genvar slice = 0; slice < 8; slice++) begin : gen_memory
    pac_mem_ctrl #(
      .SLICE(slice)
    ) u_memory (
      .clk(clk),
      .rst_n(rst_n),
      .rd_valid(mem_rd_valid[slice]),
      .rd_line(mem_rd_line[slice]),
      .rd_credit(mem_rd_credit[slice]),
      .fill_valid(mem_fill_valid[slice]),
      .fill_data(mem_fill_data[slice]),
      .wr_valid(mem_wr_valid[slice]),
      .wr_line(mem_wr_line[slice]),
      .wr_data(mem_wr_data[slice]),
      .wr_last(mem_wr_last[slice]),
      .wr_credit(mem_wr_credit[slice]),
      .flush_req(mem_flush_req[slice]),
      .flush_ack(mem_flush_ack[slice])
    );
  end

  pac_ahb_master u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hready(ahb_hreadyout),
    .hresp(ahb_hresp),
    .hrdata(ahb_hrdata)
  );

  // A single slave, so the bus ready is its own
  assign ahb_hready = ahb_hreadyout;

  // Clocks
  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 1.111;
    clk_high_ns = $floor(clk_period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(clk_period_ns - clk_high_ns);
      clk = 1;
      #(clk_high_ns);
      clk = 0;
    end
  end

  // hclk starts at a phase that no multiple of the core period meets
  initial begin
    hclk = 0;
    #1.37;
    forever begin
      #2.0;
      hclk = ~hclk;
    end
  end

  // Bench state of the core domain
  pac_random random;
  string test_name;
  int seed;
  longint cycle;

  request_t source[$];
  request_t presented;
  bit presenting;
  int tag_counter;
  int gap_percent;
  int cpl_ready_percent;

  logic next_req_valid;
  logic [319:0] next_req_data;
  logic next_cpl_ready;
  logic next_flush_req;

  bit flush_wanted;
  bit flush_ack_seen;
  int flush_acks;
  bit reset_done;
  int reset_clk_remaining;
  int reset_hclk_remaining;

  // Atomics of a line that no write-back is known to include yet. A write-back includes every atomic
  // whose completion was transferred before its first beat: a miss evicts its victim only after
  // every older atomic of the slot, and a drain reads a line only after every closed-epoch atomic,
  // while new-epoch completions stay held until flush_ack. Other atomics stay on the list, which
  // can only let a write-back pass.
  typedef struct {
    logic [15:0] tag;
    int epoch;
    bit completed;
  } unwritten_t;

  class pac_line_atomics;
    unwritten_t atomics[$];
  endclass

  pac_line_atomics unwritten [logic [33:0]];
  logic [33:0] line_of_tag [logic [15:0]];

  // Write-backs while a flush is pending, judged when it ends
  typedef struct {
    int slice;
    logic [30:0] line;
    bit closed_epoch_data;
  } flush_writeback_t;

  flush_writeback_t flush_writebacks[$];
  bit fill_on_slot [8][256];
  int writebacks_seen;
  int drain_writebacks;

  // Power-on reset. rst_n falls 1 ps in, so that the reset synchronizer sees an edge.
  initial begin
    rst_n = 1;
    #0.001;
    rst_n = 0;
  end

  initial begin
    req_valid = 0;
    req_data = '0;
    cpl_ready = 0;
    flush_req = 0;
    scan_en = 0;
    scan_in = '0;
    next_req_valid = 0;
    next_req_data = '0;
    next_cpl_ready = 0;
    next_flush_req = 0;
    cycle = 0;
    presenting = 0;
    tag_counter = 0;
    gap_percent = 0;
    cpl_ready_percent = 100;
    flush_wanted = 0;
    flush_ack_seen = 0;
    flush_acks = 0;
    reset_done = 0;
    reset_clk_remaining = CORE_RESET_CLK;
    reset_hclk_remaining = CORE_RESET_HCLK;
    writebacks_seen = 0;
    drain_writebacks = 0;
  end

  always @(posedge clk) begin
    cycle++;
    if (rst_n !== 1'b1 && reset_clk_remaining > 0)
      reset_clk_remaining--;
  end

  always @(posedge hclk)
    if (rst_n !== 1'b1 && reset_hclk_remaining > 0)
      reset_hclk_remaining--;

  // Core domain: sample at the falling edge and drive the next inputs there
  always @(negedge clk)
    if (model != null) begin
      core_step();
      if (reset_done && rst_n !== 1'b1)
        rst_n <= 1;
      req_valid <= next_req_valid;
      req_data <= next_req_data;
      cpl_ready <= next_cpl_ready;
      flush_req <= next_flush_req;
    end

  // Every output of the design is a register, so each transfer of the coming edge is known now
  function automatic void core_step();
    longint coming;
    pac_expected entry;

    coming = cycle + 1;
    model.cycle = cycle;

    // Power-on reset, released once both minimum counts of edges have passed
    if (rst_n !== 1'b1) begin
      if (reset_clk_remaining == 0 && reset_hclk_remaining == 0) begin
        reset_done = 1;
        model.core_judged = 1;
      end
      return;
    end
    if ($isunknown({req_ready, cpl_valid, flush_ack}))
      model.fail($sformatf("req_ready %b cpl_valid %b flush_ack %b unknown", req_ready, cpl_valid, flush_ack));

    // Flush acknowledge
    if (flush_ack === 1'b1 && !flush_ack_seen) begin
      if (flush_req !== 1'b1 || model.epoch <= model.flushes_done)
        model.fail("flush_ack rose with no flush requested");
      model.check(model.check_durable(-1));
      model.flush_acknowledged();
      flush_acks++;
      flush_ack_seen = 1;
    end else if (flush_ack === 1'b0 && flush_ack_seen) begin
      flush_ack_seen = 0;
    end

    // Memory links, ahead of the requests and completions of the same edge
    for (int slice = 0; slice < 8; slice++) begin
      if (mem_wr_valid[slice] === 1'b1 && mem_wr_last[slice] === 1'b0)
        note_writeback(slice, mem_wr_line[slice]);
      if (mem_rd_valid[slice] === 1'b1)
        fill_on_slot[slice][mem_rd_line[slice][7:0]] = 1;
    end

    // Request for the coming edge
    if (!presenting && source.size() > 0 && !random.chance(gap_percent)) begin
      presented = source.pop_front();
      presenting = 1;
    end
    next_req_valid = presenting;
    if (presenting)
      next_req_data = presented;
    if (presenting && req_ready === 1'b1) begin
      model.check(model.accept(presented, coming));
      note_atomic(presented);
      presenting = 0;
    end

    // The port takes the flush at the first edge at which it sees flush_req, after that edge's request
    next_flush_req = flush_wanted;
    if (next_flush_req && flush_req !== 1'b1) begin
      model.flush_start();
      flush_writebacks.delete();
      foreach (fill_on_slot[slice, slot])
        fill_on_slot[slice][slot] = 0;
    end

    // Completion for the coming edge
    next_cpl_ready = random.below(100) < cpl_ready_percent;
    if (cpl_valid === 1'b1 && next_cpl_ready) begin
      model.check(model.complete(completion_t'(cpl_data), flush_acks, coming, entry));
      if (entry != null)
        note_completed(entry.request.tag);
    end
  endfunction

  // Write-back rule
  function automatic pac_line_atomics atomics_of(logic [33:0] key);
    if (!unwritten.exists(key))
      unwritten[key] = new;
    return unwritten[key];
  endfunction

  // The key {slice line, slice} is address bits 39 to 6
  function automatic void note_atomic(request_t request);
    pac_line_atomics line;
    unwritten_t atomic;
    if (is_malformed(request))
      return;
    line = atomics_of(line_of(request.addr));
    atomic.tag = request.tag;
    atomic.epoch = model.epoch;
    atomic.completed = 0;
    line.atomics.push_back(atomic);
    line_of_tag[request.tag] = line_of(request.addr);
  endfunction

  function automatic void note_completed(logic [15:0] tag);
    pac_line_atomics line;
    if (!line_of_tag.exists(tag))
      return;
    line = unwritten[line_of_tag[tag]];
    foreach (line.atomics[index])
      if (line.atomics[index].tag == tag && !line.atomics[index].completed) begin
        line.atomics[index].completed = 1;
        break;
      end
    line_of_tag.delete(tag);
  endfunction

  // First beat of a write-back. Only a dirty line is written back, so some atomic to it must have
  // been taken since its last write-back.
  function automatic void note_writeback(int slice, logic [30:0] line_address);
    pac_line_atomics line;
    unwritten_t kept[$];
    bit closed_epoch;
    flush_writeback_t seen;

    writebacks_seen++;
    line = atomics_of({line_address, 3'(slice)});
    if (line.atomics.size() == 0)
      model.fail($sformatf("slice %0d line %h written back with no atomic to it since its last write-back",
                           slice, line_address));
    closed_epoch = 0;
    foreach (line.atomics[index]) begin
      if (line.atomics[index].epoch < model.epoch)
        closed_epoch = 1;
      if (!line.atomics[index].completed)
        kept.push_back(line.atomics[index]);
    end
    line.atomics = kept;
    if (model.epoch > model.flushes_done) begin
      seen.slice = slice;
      seen.line = line_address;
      seen.closed_epoch_data = closed_epoch;
      flush_writebacks.push_back(seen);
    end
  endfunction

  // A write-back during a flush with no fill request on its slot is one of the drain, which may take
  // only a line that holds data of the closed epoch
  function automatic void judge_flush_writebacks();
    foreach (flush_writebacks[index]) begin
      if (fill_on_slot[flush_writebacks[index].slice][flush_writebacks[index].line[7:0]])
        continue;
      drain_writebacks++;
      if (!flush_writebacks[index].closed_epoch_data)
        model.fail($sformatf("slice %0d line %h written back by the flush drain with no data of the closed epoch",
                             flush_writebacks[index].slice, flush_writebacks[index].line));
    end
    flush_writebacks.delete();
  endfunction

  // Request helpers
  function automatic logic [15:0] new_tag();
    tag_counter++;
    return 16'(tag_counter * 40503) ^ 16'h3c3c;
  endfunction

  function automatic request_t atomic(logic [1:0] opcode, logic [1:0] size, logic [39:0] addr, logic [255:0] operand);
    request_t request;
    request.reserved = 4'(random.below(16));
    request.tag = new_tag();
    request.size = size;
    request.opcode = opcode;
    request.operand = operand;
    request.addr = addr;
    return request;
  endfunction

  // A well-formed atomic of random opcode and size
  function automatic request_t random_atomic(int slice, int slot, int line_tag, int quarter);
    logic [1:0] opcode;
    logic [1:0] size;
    int offset;
    opcode = 2'(random.below(3));
    size = opcode == OP_CAS ? 2'(random.below(3)) : 2'(random.below(2));
    offset = size == SIZE_32 ? 4 * random.below(4) : size == SIZE_64 ? 8 * random.below(2) : 0;
    return atomic(opcode, size, make_addr(slice, slot, line_tag, quarter, offset),
                  {random.wide(), random.wide()});
  endfunction

  // A CAS that fails its compare changes no data but still makes its line dirty
  function automatic request_t failing_cas(int slice, int slot, int line_tag);
    logic [39:0] addr;
    logic [127:0] old_quarter;
    addr = make_addr(slice, slot, line_tag, 0, 0);
    old_quarter = model.quarter_value(addr);
    return atomic(OP_CAS, SIZE_128, addr, {random.wide(), ~old_quarter});
  endfunction

  function automatic request_t malformed(int slice, int slot, int line_tag);
    request_t request;
    request = random_atomic(slice, slot, line_tag, random.below(4));
    request.opcode = OP_RESERVED;
    return request;
  endfunction

  function automatic void send(request_t request);
    source.push_back(request);
  endfunction

  // Waiting
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_sent();
    int waited;
    waited = 0;
    while ((source.size() > 0 || presenting) && waited < QUIET_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= QUIET_LIMIT)
      model.fail($sformatf("%0d requests still waiting for req_ready after %0d cycles", source.size() + presenting,
                           QUIET_LIMIT));
  endtask

  task automatic wait_quiet();
    int waited;
    wait_sent();
    waited = 0;
    while (model.outstanding_count() > 0 && waited < QUIET_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= QUIET_LIMIT)
      model.fail($sformatf("%0d requests without completion after %0d cycles", model.outstanding_count(), QUIET_LIMIT));
    wait_cycles(8);
  endtask

  // Flush host
  task automatic start_flush();
    @(posedge clk);
    flush_wanted = 1;
  endtask

  task automatic finish_flush();
    int waited;
    waited = 0;
    while (!flush_ack_seen && waited < FLUSH_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= FLUSH_LIMIT)
      model.fail($sformatf("flush_ack not seen %0d cycles after flush_req", FLUSH_LIMIT));
    wait_cycles(2);
    flush_wanted = 0;
    waited = 0;
    while (flush_ack_seen && waited < FLUSH_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= FLUSH_LIMIT)
      model.fail("flush_ack did not fall after flush_req fell");
    wait_cycles(8);
    judge_flush_writebacks();
  endtask

  task automatic flush();
    start_flush();
    finish_flush();
  endtask

  // Ends the run: everything completes, and a last flush makes it durable
  task automatic finish_run();
    wait_quiet();
    flush();
    model.check(model.check_all_durable());
    wait_cycles(8);
    $display("%s: %0d accepted, %0d completed, %0d write-backs (%0d by the flush drain), %0d fills, %0d flushes, cycle %0d",
             test_name, model.accepted, model.completed, writebacks_seen, drain_writebacks, model.fills, flush_acks, cycle);
    if (model.errors > 0)
      $display("BENCH FAIL %0d errors, see the first ERROR lines above", model.errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // Stops the run early once errors pile up
  always @(posedge clk)
    if (model != null && model.errors >= model.max_errors) begin
      $display("BENCH FAIL %0d errors", model.errors);
      $finish;
    end

  // Watchdog
  initial begin
    real limit_us;
    if (!$value$plusargs("limit_us=%f", limit_us))
      limit_us = 200.0;
    #(limit_us * 1000.0);
    $display("BENCH FAIL watchdog: the run did not end within %0.0f us", limit_us);
    $finish;
  end

  function automatic void memory_timing(int fill_min, int fill_max, int credit_min, int credit_max);
    model.memory.fill_latency_min = fill_min;
    model.memory.fill_latency_max = fill_max;
    model.memory.credit_latency_min = credit_min;
    model.memory.credit_latency_max = credit_max;
  endfunction

  // evict_clean
  // Lines written and then drained by a flush are clean, so the misses that evict them must not
  // write them back again. In the last round a CAS that fails its compare makes one line dirty again.
  task automatic test_evict_clean();
    memory_timing(10, 20, 1, 3);
    for (int round = 0; round < 3; round++) begin
      for (int slice = 0; slice < 8; slice++)
        for (int slot = 0; slot < 4; slot++)
          repeat (2)
            send(random_atomic(slice, 16 + slot, 16'h100 + round, random.below(4)));
      wait_quiet();
      flush();

      // A second flush finds no line of its closed epoch
      if (round == 1)
        flush();

      if (round == 2) begin
        for (int slice = 0; slice < 8; slice++)
          send(failing_cas(slice, 16, 16'h100 + round));
        wait_quiet();
      end

      // Misses to other lines of the same slots
      for (int slice = 0; slice < 8; slice++)
        for (int slot = 0; slot < 4; slot++)
          send(random_atomic(slice, 16 + slot, 16'h180 + round, random.below(4)));
      wait_quiet();
    end
    finish_run();
  endtask

  // drain_epoch
  // At the second flush of each slice, line A was drained by the first flush and written again in
  // the new epoch, line B is dirty in the closed epoch, and line C is first written in the new epoch.
  // Line D is an old-epoch miss with a long fill, which holds the drain back while the new-epoch
  // atomics to A and C execute. The drain must write back B and D only.
  task automatic test_drain_epoch();
    memory_timing(10, 20, 1, 3);
    for (int slice = 0; slice < 8; slice++)
      repeat (2)
        send(random_atomic(slice, 40, 16'h300, random.below(4)));
    wait_quiet();
    flush();

    for (int slice = 0; slice < 8; slice++)
      send(random_atomic(slice, 41, 16'h300, random.below(4)));
    wait_quiet();

    memory_timing(150, 150, 1, 3);
    for (int slice = 0; slice < 8; slice++)
      send(random_atomic(slice, 43, 16'h300, 0));
    wait_sent();
    start_flush();
    for (int slice = 0; slice < 8; slice++) begin
      repeat (2)
        send(random_atomic(slice, 40, 16'h300, random.below(4)));
      send(random_atomic(slice, 42, 16'h300, random.below(4)));
    end
    finish_flush();
    memory_timing(10, 20, 1, 3);
    wait_quiet();

    // A, C and D now hold data of the epoch that this flush closes
    flush();

    // Nothing has changed since, so this drain finds nothing
    flush();
    finish_run();
  endtask

  // random
  // Mixed traffic on a few slots per slice, with flushes under traffic, new-epoch hits to lines
  // being drained and completion stalls, so that the write-back rule is held in every case
  int pool_slots [8][$];
  int pool_tags[$];

  function automatic void send_random(int count);
    int slice;
    int slot;
    int line_tag;
    for (int index = 0; index < count; index++) begin
      slice = random.below(8);
      slot = pool_slots[slice][random.below(pool_slots[slice].size())];
      line_tag = pool_tags[random.below(pool_tags.size())];
      if (random.chance(3))
        send(malformed(slice, slot, line_tag));
      else if (random.chance(10))
        send(failing_cas(slice, slot, line_tag));
      else
        send(random_atomic(slice, slot, line_tag, random.below(4)));
    end
  endfunction

  task automatic test_random();
    memory_timing(8, 40, 1, 4);
    for (int slice = 0; slice < 8; slice++)
      for (int slot = 0; slot < 3; slot++)
        pool_slots[slice].push_back(random.below(256));
    for (int index = 0; index < 3; index++)
      pool_tags.push_back(random.range(1, 16'h7fff));
    gap_percent = 40;
    cpl_ready_percent = 85;
    for (int round = 0; round < 8; round++) begin
      send_random(160);
      wait_sent();
      wait_cycles(random.range(0, 40));
      start_flush();

      // After a flush with new-epoch traffic the link runs quiet, so that no held completion is
      // still queued when the next flush starts. That case is the held_order run's.
      if (round % 2 == 1)
        send_random(60);
      finish_flush();
      if (round % 2 == 1)
        wait_quiet();
    end
    finish_run();
  endtask

  // held_order
  // Twelve atomics to line L1 of slice 0 are held by the first flush, and an atomic to line L2 of
  // the same slot, which arrives behind them, waits for a slow fill. The second flush starts while
  // the twelve are still queued behind a stalled completion link, and the L2 atomic executes after
  // it. Its completion must still leave after those of the twelve, which executed first.
  task automatic test_held_order();
    memory_timing(10, 10, 1, 2);
    send(random_atomic(0, 50, 16'h500, 0));
    wait_quiet();

    start_flush();
    wait_cycles(2);
    cpl_ready_percent = 0;
    for (int index = 0; index < 12; index++)
      send(random_atomic(0, 50, 16'h500, index % 4));
    wait_cycles(30);
    memory_timing(200, 200, 1, 2);
    send(random_atomic(0, 50, 16'h501, 0));
    finish_flush();

    start_flush();
    wait_cycles(260);
    cpl_ready_percent = 100;
    memory_timing(10, 10, 1, 2);
    finish_flush();
    finish_run();
  endtask

  initial begin
    int name_hash;
    model = new;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "evict_clean";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    name_hash = 0;
    for (int index = 0; index < test_name.len(); index++)
      name_hash = name_hash * 31 + test_name[index];
    random = new({32'(seed), 32'(name_hash)});

    while (rst_n !== 1'b1 || hresetn !== 1'b1)
      @(posedge clk);
    wait_cycles(8);
    case (test_name)
      "evict_clean": test_evict_clean();
      "drain_epoch": test_drain_epoch();
      "random": test_random();
      "held_order": test_held_order();
      default: begin
        $display("BENCH FAIL no test named %s", test_name);
        $finish;
      end
    endcase
  end

endmodule
