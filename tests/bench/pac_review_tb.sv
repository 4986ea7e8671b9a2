// Bench of the release 1.1 review cases C1, C2, C3, C7 and C8 at the ports of pac_top

module pac_review_tb;
  import pac_ref_pkg::*;
  import pac_ahb_pkg::*;

  // Reset lengths of the interface
  localparam int CORE_RESET_CLK = 16;
  localparam int CORE_RESET_HCLK = 4;
  localparam int FABRIC_RESET_HCLK = 4;
  localparam int READY_CYCLES = 8;

  // Bounds the bench waits for before it calls a hang
  localparam int QUIET_LIMIT = 20000;
  localparam int FLUSH_LIMIT = 20000;
  localparam int PROGRESS_LIMIT = 4000;
  localparam int CONDITION_LIMIT = 3000;

  // Slice sizes that the cases aim at
  localparam int HELD_DEPTH = 64;
  localparam int LOG_DEPTH = 256;

  // Stall cycles that the epoch edge may cost
  localparam int EDGE_STALL_ONE_SLICE = 2;
  localparam int EDGE_STALL_SPREAD = 0;

  // Register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_FLUSH_COUNT = 8'h08;
  localparam logic [7:0] REG_CPL_COUNT = 8'h0c;
  localparam logic [7:0] REG_LOG_SEL = 8'h10;
  localparam logic [7:0] REG_LOG_WORD0 = 8'h20;
  localparam logic [31:0] ID_VALUE = 32'h50ac_0100;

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

  assign ahb_hready = ahb_hreadyout;

  // Clocks; hclk starts at a phase that no multiple of the core period meets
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

  initial begin
    hclk = 0;
    #(0.83);
    forever begin
      #(2.0);
      hclk = ~hclk;
    end
  end

  // Core side of the bench
  pac_random random;
  string test_name;
  longint cycle;
  longint hclk_count;
  longint fabric_release_edge;
  logic hresetn_at_edge;

  typedef struct {
    request_t request;
    int gap;
    bit compare_hit;
  } item_t;

  item_t source[$];
  item_t presented;
  bit presenting;
  int gap_left;
  int tag_counter;

  logic next_req_valid;
  logic [319:0] next_req_data;
  logic next_cpl_ready;
  logic next_flush_req;

  // Core reset state; the power-on reset counts like any other
  bit in_reset;
  bit release_now;
  int reset_clk_left;
  int reset_hclk_left;
  longint release_edge;
  bit ready_seen;
  int core_resets;

  // Flush host
  bit flush_wanted;
  bit flush_ack_seen;
  int flush_acks;
  logic [15:0] flush_at_tag;
  bit flush_at_armed;
  logic [7:0] last_mem_flush_req;

  // Completion link
  int cpl_ready_period;
  int completions_since_reset;
  longint last_progress;

  // Link counts
  bit counting_stalls;
  int stall_cycles;
  int accepted_in_flush [8];
  int stalled_in_flush;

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
    hclk_count = 0;
    fabric_release_edge = 0;
    hresetn_at_edge = 0;
    presenting = 0;
    gap_left = -1;
    tag_counter = 0;
    in_reset = 1;
    release_now = 0;
    reset_clk_left = CORE_RESET_CLK;
    reset_hclk_left = CORE_RESET_HCLK;
    release_edge = 0;
    ready_seen = 1;
    core_resets = 0;
    flush_wanted = 0;
    flush_ack_seen = 0;
    flush_acks = 0;
    flush_at_tag = '0;
    flush_at_armed = 0;
    last_mem_flush_req = '0;
    cpl_ready_period = 0;
    completions_since_reset = 0;
    last_progress = 0;
    counting_stalls = 0;
    stall_cycles = 0;
    stalled_in_flush = 0;
    for (int slice = 0; slice < 8; slice++)
      accepted_in_flush[slice] = 0;
  end

  always @(posedge clk) begin
    cycle++;
    if (rst_n !== 1'b1 && reset_clk_left > 0)
      reset_clk_left--;
  end

  // hclk edges are counted as the AHB master counts them, and the first one that samples
  // hresetn high after a fabric reset is kept
  always @(posedge hclk) begin
    hclk_count++;
    if (rst_n !== 1'b1 && reset_hclk_left > 0)
      reset_hclk_left--;
    if (hresetn === 1'b1 && hresetn_at_edge !== 1'b1)
      fabric_release_edge = hclk_count;
    hresetn_at_edge = hresetn;
  end

  // Sample at the falling edge of clk and drive the next inputs there, half a cycle from every
  // rising edge. Every output is a register, so each transfer of the coming edge is known now.
  always @(negedge clk)
    if (model != null) begin
      host_step();
      if (release_now)
        rst_n <= 1'b1;
      release_now = 0;
      req_valid <= next_req_valid;
      req_data <= next_req_data;
      cpl_ready <= next_cpl_ready;
      flush_req <= next_flush_req;
    end

  function automatic void host_step();
    longint coming;
    logic sampled_ready;
    logic sampled_valid;
    logic [149:0] sampled_data;
    logic sampled_ack;
    pac_expected entry;

    coming = cycle + 1;
    model.cycle = cycle;
    sampled_ready = req_ready;
    sampled_valid = cpl_valid;
    sampled_data = cpl_data;
    sampled_ack = flush_ack;

    // Release after both minimum counts, driven with the inputs of the first cycle
    if (in_reset && rst_n !== 1'b1 && reset_clk_left == 0 && reset_hclk_left == 0) begin
      release_now = 1;
      in_reset = 0;
      model.core_judged = 1;
      model.reset_all();
      flush_ack_seen = 0;
      flush_acks = 0;
      completions_since_reset = 0;
      last_progress = cycle;
      release_edge = coming;
      ready_seen = 0;
      last_mem_flush_req = '0;
    end

    // Outputs and the flush handshake at the last edge
    if (model.core_judged && rst_n === 1'b1) begin
      if ($isunknown({sampled_ready, sampled_valid, sampled_ack}))
        model.fail($sformatf("req_ready %b cpl_valid %b flush_ack %b unknown", sampled_ready, sampled_valid, sampled_ack));
      if (sampled_valid === 1'b1 && $isunknown(sampled_data))
        model.fail($sformatf("cpl_data %h unknown while cpl_valid is high", sampled_data));
      if (sampled_ready === 1'b1) begin
        ready_seen = 1;
      end else if (!ready_seen && cycle >= release_edge + READY_CYCLES - 1) begin
        model.fail($sformatf("req_ready did not rise within %0d cycles after rst_n rose", READY_CYCLES));
        ready_seen = 1;
      end

      if (mem_flush_requests() != 8'h00 && mem_flush_requests() != 8'hff)
        model.fail($sformatf("mem<i>_flush_req are %b, not raised and lowered together", mem_flush_requests()));
      if (sampled_ack === 1'b1 && !flush_ack_seen) begin
        if (flush_req !== 1'b1 || model.epoch <= model.flushes_done)
          model.fail("flush_ack rose with no flush requested");
        if (last_mem_flush_req != 8'hff || mem_flush_acknowledges() != 8'hff || mem_flush_requests() != 8'h00)
          model.fail($sformatf("flush_ack rose with mem<i>_flush_req %b then %b and mem<i>_flush_ack %b",
                               last_mem_flush_req, mem_flush_requests(), mem_flush_acknowledges()));
        model.check(model.check_durable(-1));
        model.flush_acknowledged();
        flush_acks++;
        flush_ack_seen = 1;
      end else if (sampled_ack === 1'b0 && flush_ack_seen) begin
        if (flush_req !== 1'b0 || mem_flush_acknowledges() != 8'h00)
          model.fail($sformatf("flush_ack fell with flush_req %b and mem<i>_flush_ack %b", flush_req, mem_flush_acknowledges()));
        flush_ack_seen = 0;
      end
      last_mem_flush_req = mem_flush_requests();
    end

    // Request for the coming edge
    if (!presenting && !in_reset && source.size() > 0) begin
      if (gap_left < 0)
        gap_left = source[0].gap;
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        present(source.pop_front());
        gap_left = -1;
      end
    end
    next_req_valid = presenting;
    if (presenting)
      next_req_data = presented.request;
    if (presenting && model.core_judged && rst_n === 1'b1) begin
      if (sampled_ready === 1'b1) begin
        model.check(model.accept(presented.request, coming));
        if (model.epoch > model.flushes_done)
          accepted_in_flush[slice_of(presented.request.addr)]++;
        if (flush_at_armed && presented.request.tag == flush_at_tag) begin
          flush_at_armed = 0;
          flush_wanted = 1;
        end
        presenting = 0;
        last_progress = cycle;
      end else begin
        if (counting_stalls)
          stall_cycles++;
        if (model.epoch > model.flushes_done)
          stalled_in_flush++;
      end
    end

    // The epoch advances at the first edge that samples flush_req, after the request of that edge
    next_flush_req = flush_wanted && !in_reset;
    if (model.core_judged && rst_n === 1'b1 && next_flush_req && flush_req !== 1'b1)
      model.flush_start();

    // Completion for the coming edge
    next_cpl_ready = cpl_ready_period == 0 || coming % cpl_ready_period == 0;
    if (model.core_judged && rst_n === 1'b1 && sampled_valid === 1'b1 && next_cpl_ready) begin
      model.check(model.complete(completion_t'(sampled_data), flush_acks, coming, entry));
      completions_since_reset++;
      last_progress = cycle;
    end

    if (model.core_judged && model.outstanding_count() > 0 && cycle - last_progress > PROGRESS_LIMIT
        && model.epoch == model.flushes_done) begin
      model.fail($sformatf("no completion for %0d cycles with %0d outstanding", PROGRESS_LIMIT, model.outstanding_count()));
      last_progress = cycle;
    end
  endfunction

  function automatic logic [7:0] mem_flush_requests();
    logic [7:0] value;
    for (int slice = 0; slice < 8; slice++)
      value[slice] = mem_flush_req[slice];
    return value;
  endfunction

  function automatic logic [7:0] mem_flush_acknowledges();
    logic [7:0] value;
    for (int slice = 0; slice < 8; slice++)
      value[slice] = mem_flush_ack[slice];
    return value;
  endfunction

  // A CAS with compare_hit takes the quarter's value at its transfer as its compare value
  function automatic void present(item_t item);
    logic [127:0] quarter;
    logic [127:0] old_value;
    if (item.compare_hit && !is_malformed(item.request)) begin
      quarter = model.quarter_value(item.request.addr);
      old_value = (quarter & field_mask(item.request.addr, item.request.size))
                  >> field_shift(item.request.addr, item.request.size);
      item.request.operand[127:0] = (item.request.operand[127:0] & ~size_mask(item.request.size)) | old_value;
    end
    presented = item;
    presenting = 1;
  endfunction

  // Requests
  function automatic logic [15:0] new_tag();
    tag_counter++;
    return 16'(tag_counter * 26317) ^ 16'h3c96;
  endfunction

  function automatic request_t atomic(logic [1:0] opcode, logic [1:0] size, logic [39:0] addr);
    request_t request;
    request.reserved = 4'(random.below(16));
    request.tag = new_tag();
    request.size = size;
    request.opcode = opcode;
    request.operand = {random.wide(), random.wide()};
    request.addr = addr;
    return request;
  endfunction

  function automatic request_t random_atomic(int slice, int slot, int line_tag, int quarter);
    logic [1:0] opcode;
    logic [1:0] size;
    int offset;
    opcode = 2'(random.below(3));
    size = opcode == OP_CAS ? 2'(random.below(3)) : 2'(random.below(2));
    offset = size == SIZE_32 ? 4 * random.below(4) : size == SIZE_64 ? 8 * random.below(2) : 0;
    return atomic(opcode, size, make_addr(slice, slot, line_tag, quarter, offset));
  endfunction

  function automatic logic [15:0] send(request_t request, int gap = 0, bit compare_hit = 0);
    item_t item;
    item.request = request;
    item.gap = gap;
    item.compare_hit = compare_hit;
    source.push_back(item);
    return request.tag;
  endfunction

  function automatic void memory_timing(int fill_min, int fill_max, int credit_min, int credit_max);
    model.memory.fill_latency_min = fill_min;
    model.memory.fill_latency_max = fill_max;
    model.memory.credit_latency_min = credit_min;
    model.memory.credit_latency_max = credit_max;
  endfunction

  function automatic void flush_latency(int cycles);
    model.memory.flush_latency_min = cycles;
    model.memory.flush_latency_max = cycles;
  endfunction

  // Waiting
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Just after a rising edge of clk, once the bench's own edge counts have moved
  task automatic after_edge();
    @(posedge clk);
    #0.05;
  endtask

  task automatic wait_sent(int limit = QUIET_LIMIT);
    int waited;
    waited = 0;
    while ((source.size() > 0 || presenting) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      model.fail($sformatf("%0d requests still waiting for req_ready after %0d cycles", source.size() + presenting, limit));
  endtask

  task automatic wait_quiet(int limit = QUIET_LIMIT);
    int waited;
    wait_sent(limit);
    waited = 0;
    while (model.outstanding_count() > 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      model.fail($sformatf("%0d requests still without completion after %0d cycles", model.outstanding_count(), limit));
    wait_cycles(4);
  endtask

  // Flush host
  task automatic start_flush();
    while (flush_ack_seen || flush_wanted)
      @(posedge clk);
    flush_wanted = 1;
    while (flush_req !== 1'b1)
      @(posedge clk);
  endtask

  task automatic wait_flush_ack();
    int waited;
    waited = 0;
    while (!flush_ack_seen && waited < FLUSH_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= FLUSH_LIMIT)
      model.fail($sformatf("flush_ack not seen %0d cycles after flush_req", FLUSH_LIMIT));
  endtask

  task automatic finish_flush(int hold = 2);
    int waited;
    wait_flush_ack();
    wait_cycles(hold);
    flush_wanted = 0;
    waited = 0;
    while (flush_ack_seen && waited < FLUSH_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= FLUSH_LIMIT)
      model.fail("flush_ack did not fall after flush_req fell");
  endtask

  task automatic flush();
    start_flush();
    finish_flush();
  endtask

  // Registers
  function automatic logic [31:0] status_value();
    logic [7:0] drained;
    drained = flush_acks > 0 ? 8'hff : 8'h00;
    return {8'h0, 8'(model.epoch), drained, 7'h0, model.epoch > model.flushes_done};
  endfunction

  task automatic write_ok(logic [7:0] address, logic [31:0] data);
    bit error;
    u_ahb.write(address, data, error);
    if (error)
      model.fail($sformatf("write of %h to %h gave ERROR", data, address));
  endtask

  // Undo-log entry as LOG_WORD0 to LOG_WORD7 give it
  function automatic logic [31:0] log_word(log_entry_t entry, int word, int head);
    case (word)
      0, 1, 2, 3: return entry.old_quarter[32 * word +: 32];
      4: return entry.address[31:0];
      5: return {1'b1, entry.cas_match, entry.size, entry.tag, entry.epoch, entry.address[35:32]};
      6: return {1'b1, 12'h0, entry.cas_match, entry.size, entry.tag};
      default: return {24'h0, 8'(head)};
    endcase
  endfunction

  // Ends the run
  task automatic finish_run();
    wait_quiet();
    wait_cycles(8);
    $display("%s: %0d accepted, %0d completed, %0d write-backs, %0d fills, %0d flushes, %0d register transfers, cycle %0d",
             test_name, model.accepted, model.completed, model.writebacks, model.fills, flush_acks, u_ahb.transfers, cycle);
    if (model.errors > 0)
      $display("BENCH FAIL %0d errors, see the first ERROR lines above", model.errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  always @(posedge clk)
    if (model != null && model.errors >= model.max_errors) begin
      $display("BENCH FAIL %0d errors", model.errors);
      $finish;
    end

  // Watchdog
  initial begin
    real limit_us;
    if (!$value$plusargs("limit_us=%f", limit_us))
      limit_us = 20.0;
    #(limit_us * 1000.0);
    $display("BENCH FAIL watchdog: the run did not end within %0.0f us", limit_us);
    $finish;
  end

  // fabric_reset_log: undo-log reads cut off by hresetn (C1, C2)

  typedef struct {
    int slice;
    int index;
    int head;
    log_entry_t entry;
  } known_entry_t;

  // Entries a few atomics behind the head, which the traffic of one phase does not reach again
  known_entry_t known [8][6];
  int read_edges_min [3];
  int read_edges_max [3];
  int cut_abandoned;
  int cut_completed;
  int distinct_rounds;
  int busy_rounds [3];
  int rounds [3];

  initial begin
    cut_abandoned = 0;
    cut_completed = 0;
    distinct_rounds = 0;
    for (int phase = 0; phase < 3; phase++) begin
      read_edges_min[phase] = 1000;
      read_edges_max[phase] = 0;
      busy_rounds[phase] = 0;
      rounds[phase] = 0;
    end
  end

  task automatic take_known_entries(string phase);
    for (int slice = 0; slice < 8; slice++)
      for (int back = 0; back < 6; back++) begin
        known[slice][back].slice = slice;
        known[slice][back].index = (model.completed_of_slice[slice] - 1 - back) & (LOG_DEPTH - 1);
        known[slice][back].head = model.completed_of_slice[slice] & (LOG_DEPTH - 1);
        if (!model.log_entry(slice, back, known[slice][back].entry))
          model.fail($sformatf("bench: no known log entry %0d back in slice %0d before phase %s", back, slice, phase));
      end
  endtask

  // Data-phase edges of an uninterrupted read, from its address edge to the edge that ends it
  task automatic timed_read(logic [7:0] address, int phase, output logic [31:0] data, output bit error, output int edges);
    pac_ahb_transfer transfer;
    transfer = new(0, address);
    u_ahb.run(transfer);
    edges = int'(u_ahb.edges + 1 - transfer.address_edge);
    data = transfer.read_data;
    error = transfer.error || transfer.aborted;
    if (edges < read_edges_min[phase])
      read_edges_min[phase] = edges;
    if (edges > read_edges_max[phase])
      read_edges_max[phase] = edges;
  endtask

  // One round: a LOG_WORD read with hresetn sampled low from its given edge on, and an access
  // whose address phase is sampled at the first hclk edge after hresetn rises.
  // next_kind 0 reads another word of the same entry, 1 STATUS and 2 CPL_COUNT.
  task automatic cut_log_read(known_entry_t known_entry, int word, int cut_edge, int next_kind, bit head_stable, int phase,
                              string what);
    pac_ahb_transfer cut;
    pac_ahb_transfer next;
    logic [31:0] abandoned;
    logic [31:0] stale;
    logic [31:0] expected;
    logic [31:0] data;
    logic [7:0] next_address;
    string next_name;
    longint target;
    int next_word;
    int edges;
    bit error;

    write_ok(REG_LOG_SEL, {21'h0, 3'(known_entry.slice), 8'(known_entry.index)});
    abandoned = log_word(known_entry.entry, word, known_entry.head);

    // The access after the reset
    case (next_kind)
      0: begin
        next_word = -1;
        for (int step = 1; step < 8 && next_word < 0; step++) begin
          int candidate;
          candidate = (word + step) % 8;
          if ((candidate != 7 || head_stable)
              && log_word(known_entry.entry, candidate, known_entry.head) !== abandoned)
            next_word = candidate;
        end
        if (next_word < 0)
          next_word = (word + 1) % 7;
        next_address = REG_LOG_WORD0 + 8'(4 * next_word);
        expected = log_word(known_entry.entry, next_word, known_entry.head);
        next_name = $sformatf("LOG_WORD%0d", next_word);
      end
      1: begin
        next_address = REG_STATUS;
        expected = status_value();
        next_name = "STATUS";
      end
      default: begin
        next_address = REG_CPL_COUNT;
        expected = 32'(completions_since_reset);
        next_name = "CPL_COUNT";
      end
    endcase
    if (expected !== abandoned)
      distinct_rounds++;

    // The register file fills in the slice bits of every LOG_WORD4 answer, a stale one too
    stale = abandoned;
    if (next_address == REG_LOG_WORD0 + 8'h10)
      stale[4:2] = 3'(known_entry.slice);

    // The cut read, and hresetn at its minimum length from the chosen edge of it
    cut = new(0, REG_LOG_WORD0 + 8'(4 * word));
    u_ahb.queue.push_back(cut);
    do begin
      @(posedge hclk);
      #0.2;
    end while (cut.started == 0 && !cut.done);
    target = cut.address_edge + cut_edge - 1;
    while (u_ahb.edges < target) begin
      @(posedge hclk);
      #0.2;
    end
    u_ahb.start_reset(FABRIC_RESET_HCLK);
    rounds[phase]++;
    if (model.outstanding_count() > 0)
      busy_rounds[phase]++;
    next = new(0, next_address);
    u_ahb.queue.push_back(next);
    while (!next.done)
      @(posedge hclk);

    if (next.address_edge != fabric_release_edge)
      model.fail($sformatf("bench: %s after hresetn was sampled at hclk edge %0d, not at %0d, the first after the release",
                           next_name, next.address_edge, fabric_release_edge));
    if (next.aborted)
      model.fail($sformatf("%s, %s read at the first hclk edge after hresetn was cut off", what, next_name));
    else if (next.error)
      model.fail($sformatf("%s, %s read at the first hclk edge after hresetn gave ERROR", what, next_name));
    else if (next.read_data !== expected && (next.read_data === abandoned || next.read_data === stale))
      model.fail($sformatf("%s, %s read at the first hclk edge after hresetn returned %h, the data of the LOG_WORD%0d read that hresetn cut off at its edge %0d, expected %h",
                           what, next_name, next.read_data, word, cut_edge, expected));
    else if (next.read_data !== expected)
      model.fail($sformatf("%s, %s read at the first hclk edge after hresetn returned %h, expected %h",
                           what, next_name, next.read_data, expected));

    // The cut read either ended before the reset with its own data or was abandoned
    if (cut.aborted) begin
      cut_abandoned++;
    end else begin
      cut_completed++;
      if (cut.error)
        model.fail($sformatf("%s, LOG_WORD%0d read ended with ERROR next to hresetn", what, word));
      else if (cut.read_data !== abandoned)
        model.fail($sformatf("%s, LOG_WORD%0d read ended next to hresetn with %h, expected %h", what, word, cut.read_data, abandoned));
    end

    // The same word again, uninterrupted
    timed_read(REG_LOG_WORD0 + 8'(4 * word), phase, data, error, edges);
    if (error)
      model.fail($sformatf("%s, repeated LOG_WORD%0d read gave ERROR", what, word));
    else if (data !== abandoned)
      model.fail($sformatf("%s, repeated LOG_WORD%0d read gave %h, expected %h", what, word, data, abandoned));
  endtask

  // Atomics to the six resident lines of one slice, which keep its pipeline and undo log busy
  function automatic void slice_traffic(int slice, int count, int gap);
    for (int index = 0; index < count; index++)
      void'(send(random_atomic(slice, 40 + random.below(6), 16'h0a1, random.below(4)), gap, random.chance(50)));
  endfunction

  task automatic test_fabric_reset_log();
    logic [31:0] data;
    bit error;
    int span;
    int edges;
    int slice;
    int round;

    // Log entries on every slice, on lines that stay resident
    memory_timing(10, 10, 1, 1);
    for (int index = 0; index < 96; index++)
      void'(send(random_atomic(index % 8, 40 + (index / 8) % 6, 16'h0a1, random.below(4)), random.range(0, 1),
                 random.chance(50)));
    wait_quiet();
    take_known_entries("quiet");

    // The longest uninterrupted read gives the edges to cut at
    span = 0;
    for (int index = 0; index < 4; index++) begin
      write_ok(REG_LOG_SEL, {21'h0, 3'(index), 8'(known[index][0].index)});
      timed_read(REG_LOG_WORD0 + 8'(4 * index), 0, data, error, edges);
      if (error || data !== log_word(known[index][0].entry, index, known[index][0].head))
        model.fail($sformatf("LOG_WORD%0d of slice %0d read %h with error %b", index, index, data, error));
      if (edges > span)
        span = edges;
    end
    span++;

    // Quiet link: every edge of the read, with each kind of access after it
    round = 0;
    for (int cut_edge = 1; cut_edge <= span; cut_edge++)
      for (int next_kind = 0; next_kind < 3; next_kind++) begin
        slice = round % 8;
        cut_log_read(known[slice][round % 6], (round * 3) % 8, cut_edge, next_kind, 1, 0,
                     $sformatf("quiet link, slice %0d, edge %0d", slice, cut_edge));
        round++;
      end

    // The selected slice busy with atomics while it answers
    for (int cut_edge = 1; cut_edge <= span; cut_edge++) begin
      slice = (cut_edge * 3) % 8;
      slice_traffic(slice, 24, cut_edge % 3);
      cut_log_read(known[slice][cut_edge % 6], (cut_edge * 5) % 7, cut_edge, cut_edge % 2, 0, 1,
                   $sformatf("slice %0d busy, edge %0d", slice, cut_edge));
      wait_sent();
    end
    wait_quiet();
    take_known_entries("rebuild");

    // The selected slice rebuilding held completions after a flush, with new atomics behind them.
    // cpl_ready is high in one cycle of three, so the rebuild lasts through two rounds.
    for (int cut_edge = 1; cut_edge <= span; cut_edge += 2) begin
      slice = (cut_edge * 5) % 8;
      flush_latency(150);
      accepted_in_flush[slice] = 0;
      start_flush();
      slice_traffic(slice, HELD_DEPTH + 16, 0);
      write_ok(REG_LOG_SEL, {21'h0, 3'(slice), 8'(known[slice][0].index)});
      wait_flush_ack();
      if (accepted_in_flush[slice] < HELD_DEPTH / 2)
        model.fail($sformatf("bench: only %0d atomics reached slice %0d while its flush was pending", accepted_in_flush[slice], slice));
      flush_latency(20);
      cpl_ready_period = 3;
      slice_traffic(slice, 24, 1);
      for (int round = 0; round < 2 && cut_edge + round <= span; round++)
        cut_log_read(known[slice][(cut_edge + round) % 6], (cut_edge * 3 + round) % 7, cut_edge + round, round, 0, 2,
                     $sformatf("slice %0d rebuilding, edge %0d", slice, cut_edge + round));
      finish_flush();
      cpl_ready_period = 0;
      wait_quiet();
    end
    flush_latency(4);

    $display("LOG_WORD reads took %0d to %0d hclk edges on a quiet link, %0d to %0d with the slice busy, %0d to %0d while it rebuilt held completions",
             read_edges_min[0], read_edges_max[0], read_edges_min[1], read_edges_max[1], read_edges_min[2], read_edges_max[2]);
    $display("%0d cut reads abandoned, %0d ended before the reset; %0d of the accesses after it expected other data than the cut read",
             cut_abandoned, cut_completed, distinct_rounds);
    $display("completions still outstanding when hresetn fell: %0d of %0d rounds with the slice busy, %0d of %0d while it rebuilt",
             busy_rounds[1], rounds[1], busy_rounds[2], rounds[2]);
    if (cut_abandoned == 0)
      model.fail("bench: no LOG_WORD read was cut off by hresetn");
    finish_run();
  endtask

  // reset_edges: outputs edge by edge while rst_n is low (C3)

  localparam int WATCHED = 7;
  localparam int FIRST_SLICE_OUTPUT = 4;

  bit edge_checks;
  int edges_in_reset;
  int high_before [WATCHED];
  string watched_name [WATCHED] = '{"req_ready", "cpl_valid", "flush_ack", "mem<i>_flush_req",
                                    "mem<i>_rd_valid", "mem<i>_wr_valid", "mem<i>_wr_last"};

  initial begin
    edge_checks = 0;
    edges_in_reset = 0;
    for (int index = 0; index < WATCHED; index++)
      high_before[index] = 0;
  end

  // Each watched output after the last edge; the slices' ones OR over the eight links
  function automatic logic [WATCHED-1:0] watched_outputs();
    logic [WATCHED-1:0] value;
    value = '0;
    value[0] = req_ready;
    value[1] = cpl_valid;
    value[2] = flush_ack;
    for (int slice = 0; slice < 8; slice++) begin
      value[3] = value[3] | mem_flush_req[slice];
      value[4] = value[4] | mem_rd_valid[slice];
      value[5] = value[5] | mem_wr_valid[slice];
      value[6] = value[6] | mem_wr_last[slice];
    end
    return value;
  endfunction

  // Edge-by-edge check while rst_n is low: the top's outputs from the first edge, the slices'
  // memory requests from the second
  always @(posedge clk) begin
    if (rst_n === 1'b0)
      edges_in_reset++;
    else
      edges_in_reset = 0;
    if (edge_checks && rst_n === 1'b0) begin
      int reset_edge;
      logic [WATCHED-1:0] value;
      reset_edge = edges_in_reset;
      #0.05;
      value = watched_outputs();
      for (int index = 0; index < WATCHED; index++)
        if (reset_edge >= (index < FIRST_SLICE_OUTPUT ? 1 : 2) && value[index] !== 1'b0)
          model.fail($sformatf("%s is %b after clk edge %0d of rst_n low, must be low from edge %0d",
                               watched_name[index], value[index], reset_edge, index < FIRST_SLICE_OUTPUT ? 1 : 2));
    end
  end

  // Core reset dropped offset_ns after a rising edge of clk, held for both minimum counts
  task automatic core_reset_at(real offset_ns);
    logic [WATCHED-1:0] last_outputs;
    last_outputs = watched_outputs();
    #(offset_ns - 0.05);
    rst_n = 1'b0;
    in_reset = 1;
    core_resets++;
    reset_clk_left = CORE_RESET_CLK;
    reset_hclk_left = CORE_RESET_HCLK;
    model.core_judged = 0;
    model.drop_outstanding();
    flush_wanted = 0;
    if (presenting) begin
      source.push_front(presented);
      presenting = 0;
    end
    gap_left = -1;
    for (int index = 0; index < WATCHED; index++)
      high_before[index] += last_outputs[index] === 1'b1;
    while (rst_n !== 1'b1)
      @(posedge clk);
  endtask

  function automatic bit moment_reached(int kind);
    logic [WATCHED-1:0] value;
    value = watched_outputs();
    case (kind)
      0: return value[5] && !value[6];
      1: return value[4];
      2: return value[3];
      3: return value[2];
      4: return value[1] && value[0];
      5: return value[6];
      default: return 1;
    endcase
  endfunction

  // Random traffic over few slots and lines per slice, so misses evict dirty lines
  function automatic void mixed_traffic(int count);
    int slice;
    for (int index = 0; index < count; index++) begin
      slice = random.below(8);
      void'(send(random_atomic(slice, 70 + random.below(3), 16'h1c0 + random.below(3), random.below(4)),
                 random.chance(60) ? 0 : random.range(1, 3), random.chance(50)));
    end
  endfunction

  task automatic test_reset_edges();
    real offsets [5] = '{0.12, 0.35, 0.62, 0.8, 0.96};
    int kind;
    int waited;

    memory_timing(16, 40, 1, 3);
    edge_checks = 1;
    for (int round = 0; round < 10; round++) begin
      kind = round % 7;
      mixed_traffic(80);
      wait_cycles(random.range(20, 60));
      if (kind == 2 || kind == 3) begin
        flush_latency(kind == 2 ? 80 : 20);
        if (!flush_ack_seen && !flush_wanted)
          flush_wanted = 1;
      end

      // Drop rst_n just after an edge at which the chosen outputs are high
      waited = 0;
      do begin
        after_edge();
        waited++;
      end while (!moment_reached(kind) && waited < CONDITION_LIMIT);
      if (waited >= CONDITION_LIMIT)
        model.fail($sformatf("bench: round %0d did not reach its reset moment %0d", round, kind));
      core_reset_at(offsets[round % 5] * clk_period_ns);
      flush_latency(4);
      wait_sent();

      // Normal operation again: the requests left over and a few atomics on the same lines
      mixed_traffic(16);
      wait_quiet();
    end
    edge_checks = 0;
    flush();
    model.check(model.check_all_durable());

    $display("%0d core resets, outputs high at the last edge before rst_n fell:", core_resets);
    for (int index = 0; index < WATCHED; index++) begin
      $display("  %-18s %0d", watched_name[index], high_before[index]);
      if (high_before[index] == 0)
        model.fail($sformatf("bench: %s was never high when rst_n fell", watched_name[index]));
    end
    finish_run();
  endtask

  // flush_one_slice: link stalls at the epoch edge (C7)

  int worst_one_slice;
  int worst_spread;

  // One stream at one request per cycle, started on the given cycle parity. With a flush, the
  // epoch advances at the edge that transfers request edge_at of the stream.
  task automatic run_stream(request_t stream[$], int edge_at, int parity, output int stalls);
    do
      after_edge();
    while ((cycle + 1) % 2 != parity);
    foreach (stream[index])
      void'(send(stream[index], 0, stream[index].opcode == OP_CAS));
    if (edge_at >= 0) begin
      flush_at_tag = stream[edge_at].tag;
      flush_at_armed = 1;
    end
    stall_cycles = 0;
    counting_stalls = 1;
    wait_sent();
    counting_stalls = 0;
    stalls = stall_cycles;
    if (edge_at >= 0)
      finish_flush();
    wait_quiet();
  endtask

  // Requests spread over the slices other than skip, then a burst to one slice, then spread again
  function automatic void build_stream(int skip, int lead, int burst_slice, int burst, int trail, ref request_t stream[$]);
    int slice;
    stream.delete();
    slice = 0;
    for (int index = 0; index < lead + burst + trail; index++) begin
      if (index >= lead && index < lead + burst) begin
        stream.push_back(random_atomic(burst_slice, 10 + random.below(4), 16'h2a0, random.below(4)));
      end else begin
        slice = (slice + 1) % 8;
        if (slice == skip)
          slice = (slice + 1) % 8;
        stream.push_back(random_atomic(slice, 10 + random.below(4), 16'h2a0, random.below(4)));
      end
    end
  endfunction

  // The stream with the epoch edge after request position of its burst, against the same stream
  // without a flush; bounded is clear where the burst's slice must drain old-epoch lines at full rate
  task automatic one_slice_case(int slice, int burst, int position, int parity, bit clean, bit bounded);
    request_t stream[$];
    int base;
    int stalls;
    int extra;
    int lead;

    lead = 12;
    build_stream(slice, lead, slice, burst, 12, stream);
    run_stream(stream, -1, parity, base);
    if (clean)
      flush();
    build_stream(slice, lead, slice, burst, 12, stream);
    run_stream(stream, lead - 1 + position, parity, stalls);
    extra = stalls - base;
    $display("one slice: burst of %0d to slice %0d, epoch edge after request %0d of it, parity %0d: %0d stall cycles, %0d without the flush",
             burst, slice, position, parity, stalls, base);
    if (!bounded) begin
      $display("  not bounded: the slice drains old-epoch lines while the burst runs it at full rate");
      return;
    end
    if (extra > worst_one_slice)
      worst_one_slice = extra;
    if (extra > EDGE_STALL_ONE_SLICE)
      model.fail($sformatf("the epoch edge after request %0d of a burst of %0d to slice %0d cost %0d stall cycles (%0d against %0d), over %0d",
                           position, burst, slice, extra, stalls, base, EDGE_STALL_ONE_SLICE));
  endtask

  task automatic test_flush_one_slice();
    request_t stream[$];
    int stalls;

    // Four resident lines on every slice, so every request hits
    memory_timing(8, 8, 1, 1);
    for (int line = 0; line < 4; line++)
      for (int slice = 0; slice < 8; slice++)
        void'(send(random_atomic(slice, 10 + line, 16'h2a0, line), 0));
    wait_quiet();
    flush();

    // Requests around the epoch edge all to one slice: short bursts with the edge at every place
    worst_one_slice = 0;
    for (int burst = 2; burst <= 4; burst++)
      for (int position = 0; position <= burst; position++)
        one_slice_case(burst == 3 ? 2 : 5, burst, position, (burst + position) % 2, 0, 1);

    // A long burst that runs the slice at its own rate, all of it in the new epoch, on a slice
    // with nothing of the old epoch to drain
    for (int parity = 0; parity < 2; parity++)
      one_slice_case(6, 12, 0, parity, 1, 1);

    // The same with old-epoch lines of that slice to drain, which takes issue slots from the burst
    one_slice_case(6, 12, 4, 0, 0, 0);

    // Requests spread over every slice
    worst_spread = 0;
    for (int edge_at = 12; edge_at < 20; edge_at++) begin
      build_stream(-1, 32, 0, 0, 0, stream);
      run_stream(stream, edge_at, edge_at % 2, stalls);
      if (stalls > worst_spread)
        worst_spread = stalls;
      if (stalls > EDGE_STALL_SPREAD)
        model.fail($sformatf("the epoch edge in a stream spread over the slices cost %0d stall cycles (edge after request %0d)",
                             stalls, edge_at));
    end
    $display("stall cycles that the epoch edge cost: at most %0d for requests to one slice, at most %0d for spread requests",
             worst_one_slice, worst_spread);
    finish_run();
  endtask

  // held_rebuild: held completions rebuilt under traffic (C8)

  localparam int HELD_SLICE = 5;

  // Atomics to the held slice's resident lines: runs on one quarter, so that results are
  // forwarded, between atomics spread over the lines
  function automatic void held_traffic(int count, int gap);
    int slot;
    int quarter;
    int run;
    for (int index = 0; index < count; index += run) begin
      slot = 60 + random.below(8);
      quarter = random.below(4);
      run = random.chance(30) ? random.range(2, 4) : 1;
      for (int step = 0; step < run; step++)
        void'(send(random_atomic(HELD_SLICE, slot, 16'h3c0, quarter), gap, random.chance(50)));
    end
  endfunction

  // The same slots with a hit now and then followed by a miss to another line of its slot, so
  // that a parked miss can replay across the next epoch edge
  function automatic void held_traffic_with_misses(int count, int gap);
    int slot;
    for (int index = 0; index < count; index++) begin
      slot = 60 + random.below(8);
      if (random.chance(15)) begin
        void'(send(random_atomic(HELD_SLICE, slot, 16'h3c0, random.below(4)), gap, random.chance(50)));
        void'(send(random_atomic(HELD_SLICE, slot, 16'h3c1 + random.below(2), random.below(4)), gap, random.chance(50)));
      end else begin
        void'(send(random_atomic(HELD_SLICE, slot, 16'h3c0, random.below(4)), gap, random.chance(50)));
      end
    end
  endfunction

  // A flush that fills the held slice's held queue while its controllers take their time
  task automatic fill_held_queue(string what);
    int stalled;
    accepted_in_flush[HELD_SLICE] = 0;
    stalled_in_flush = 0;
    start_flush();
    held_traffic(HELD_DEPTH + 40, 1);
    wait_flush_ack();
    stalled = stalled_in_flush;
    $display("%s: %0d atomics of the new epoch reached slice %0d before flush_ack, the link stalled for %0d cycles",
             what, accepted_in_flush[HELD_SLICE], HELD_SLICE, stalled);
    if (accepted_in_flush[HELD_SLICE] < HELD_DEPTH || stalled == 0)
      model.fail($sformatf("bench: %s did not fill the held queue of slice %0d", what, HELD_SLICE));
  endtask

  task automatic test_held_rebuild();
    memory_timing(10, 10, 1, 1);

    // Eight resident lines
    for (int line = 0; line < 8; line++)
      for (int quarter = 0; quarter < 4; quarter++)
        void'(send(random_atomic(HELD_SLICE, 60 + line, 16'h3c0, quarter), 1));
    wait_quiet();

    // Held queue full, then atomics at the slice's own rate while the held completions are rebuilt
    flush_latency(300);
    fill_held_queue("first flush");
    held_traffic(200, 0);
    finish_flush();
    wait_quiet();

    // The same with cpl_ready high in one cycle of three, so the rebuild falls behind
    fill_held_queue("second flush");
    cpl_ready_period = 3;
    held_traffic(150, 0);
    finish_flush();
    wait_sent();
    cpl_ready_period = 0;
    wait_quiet();

    // Two further flushes while held completions of the one before still wait, with misses
    fill_held_queue("third flush");
    flush_latency(20);
    memory_timing(40, 40, 1, 1);
    cpl_ready_period = 4;
    held_traffic_with_misses(100, 0);
    finish_flush();
    for (int round = 0; round < 2; round++) begin
      start_flush();
      $display("flush %0d started with %0d completions of slice %0d still to come", flush_acks + 1,
               model.outstanding_count(), HELD_SLICE);
      held_traffic_with_misses(60, 0);
      finish_flush();
    end
    wait_sent();
    cpl_ready_period = 0;
    wait_quiet();

    flush_latency(4);
    flush();
    model.check(model.check_all_durable());
    finish_run();
  endtask

  initial begin
    int seed;
    int name_hash;
    model = new;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "fabric_reset_log";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("max_errors=%d", model.max_errors));
    name_hash = 0;
    for (int index = 0; index < test_name.len(); index++)
      name_hash = name_hash * 31 + test_name[index];
    random = new({32'(seed), 32'(name_hash)});
    if (test_name == "reset_edges")
      edge_checks = 1;

    // The register port serves accesses sampled from the fourth hclk edge after rst_n rises
    while (rst_n !== 1'b1 || hresetn !== 1'b1)
      @(posedge clk);
    repeat (4) @(posedge hclk);
    wait_cycles(2);
    case (test_name)
      "fabric_reset_log": test_fabric_reset_log();
      "reset_edges": test_reset_edges();
      "flush_one_slice": test_flush_one_slice();
      "held_rebuild": test_held_rebuild();
      default: begin
        $display("BENCH FAIL no test named %s", test_name);
        $finish;
      end
    endcase
  end

endmodule
