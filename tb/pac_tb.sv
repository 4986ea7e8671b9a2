// Self-checking testbench of pac_top

module pac_tb;
  import pac_ref_pkg::*;
  import pac_ahb_pkg::*;

  // Reset rules of the interface
  localparam int CORE_RESET_CLK = 16;
  localparam int CORE_RESET_HCLK = 4;
  localparam int FABRIC_RESET_HCLK = 4;
  localparam int RESET_ACT_CYCLES = 4;
  localparam int READY_CYCLES = 8;
  localparam real ASSERT_OFFSET_NS = 0.1;

  // Slice sizes that the flush and log cases aim at
  localparam int HELD_DEPTH = 64;
  localparam int LOG_DEPTH = 256;

  // Stall cycles that the epoch edge may cost on the request link
  localparam int EDGE_STALL_ONE_SLICE = 2;
  localparam int EDGE_STALL_SPREAD = 0;

  // Bounds the bench waits for before it calls a hang
  localparam int QUIET_LIMIT = 100000;
  localparam int PROGRESS_LIMIT = 6000;
  localparam int FLUSH_LIMIT = 20000;
  localparam int CONDITION_LIMIT = 3000;
  localparam int HIT_LATENCY_LIMIT = 12;

  // A flush that drains one line while new-epoch hits stream to it takes about 30
  // cycles. A drain that waited for the hits would wait for 64 held completions.
  localparam int FLUSH_AGAINST_HITS_LIMIT = 80;

  // Register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_FLUSH_COUNT = 8'h08;
  localparam logic [7:0] REG_CPL_COUNT = 8'h0c;
  localparam logic [7:0] REG_LOG_SEL = 8'h10;
  localparam logic [7:0] REG_LOG_WORD0 = 8'h20;
  localparam logic [31:0] ID_VALUE = 32'h50ac_0100;

  // Requests whose completion the bench measures
  localparam int KIND_PLAIN = 0;
  localparam int KIND_HIT = 1;
  localparam int KIND_SAME_LINE = 2;
  localparam int KIND_WATCH = 3;

  // Clocks and resets
  real clk_period_ns;
  real hclk_period_ns;
  real hclk_phase_ns;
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

  // Clocks: hclk starts at a phase that no multiple of the core period meets
  // The two halves are rounded to the picosecond apart, so the period holds on average
  real clk_high_ns;
  real clk_edge_ns;

  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 1.111;
    clk_high_ns = $floor(clk_period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(clk_period_ns - clk_high_ns);
      clk = 1;
      clk_edge_ns = $realtime;
      #(clk_high_ns);
      clk = 0;
    end
  end

  initial begin
    hclk = 0;
    hclk_period_ns = 4.0;
    hclk_phase_ns = 1.37;
    #(hclk_phase_ns);
    forever begin
      #(hclk_period_ns / 2.0);
      hclk = ~hclk;
    end
  end

  // Bench state of the core domain
  pac_random random;
  string test_name;
  longint cycle;
  int seed;

  typedef struct {
    request_t request;
    int gap;
    int kind;
    bit compare_hit;
  } source_t;

  source_t source[$];
  source_t presented;
  bit presenting;
  int gap_left;
  int tag_counter;

  logic next_req_valid;
  logic [319:0] next_req_data;
  logic next_cpl_ready;
  logic next_flush_req;

  bit flush_wanted;
  bit flush_ack_seen;
  int flush_acks;
  int reset_count;
  bit core_in_reset;
  int core_reset_edges;
  int reset_clk_remaining = CORE_RESET_CLK;
  int reset_hclk_remaining = CORE_RESET_HCLK;
  logic next_rst_n;
  int completions_since_reset;

  int cpl_ready_percent;
  int cpl_stall_every;
  int cpl_stall_min;
  int cpl_stall_max;
  int cpl_stall_left;
  int cpl_run_left;
  int cpl_ready_period;

  // Round-robin merge: completions of other slices since a waiting slice was last served.
  // The two merge levels serve a busy slice once in eight completions, and the limit
  // leaves room for a column to refill after its grant.
  localparam int FAIR_AGE = 40;
  localparam int FAIRNESS_LIMIT = 12;
  bit fairness_on;
  int fairness_worst;
  longint fair_accepted [8][logic [15:0]];
  int fair_skipped [8];

  bit measuring;
  longint stall_cycles;
  longint flush_stall_cycles;
  longint flush_cycles;
  longint last_progress;
  longint accepted_edge [logic [15:0]];
  int kind_of [logic [15:0]];
  longint completed_edge [logic [15:0]];
  int watch_latency [logic [15:0]];
  int max_hit_latency;
  int hit_count;
  longint same_line_edges[$];
  longint release_edge;
  bit ready_seen;
  longint rst_fall_hedge;
  longint rst_rise_hedge;
  logic [7:0] prev_mem_flush_req;
  logic [15:0] flush_after_tag;
  int flush_after_delay;
  bit flush_after_armed;

  // A flush raised with the transfer of a chosen request, so that request is the last of its epoch
  logic [15:0] flush_at_tag;
  bit flush_at_armed;

  // New-epoch requests taken per slice while a flush is pending
  int accepted_in_flush [8];

  // Cases of the run and the counts at the start of the current one
  string case_names[$];
  int case_accepted;
  int case_completed;
  int case_writebacks;
  int case_fills;
  int case_early_fills;

  // Write-back rule at the memory links. Each line keeps the atomics that no write-back is known to
  // include yet. A write-back includes every atomic whose completion was transferred before its first
  // beat: a miss evicts its victim only after every older atomic of the slot, and a drain reads a line
  // only after every closed-epoch atomic, while new-epoch completions stay held until flush_ack. Other
  // atomics stay on the list, which can only let a write-back pass.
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

  // Write-backs while a flush is pending, judged a few cycles after flush_ack falls
  typedef struct {
    int slice;
    logic [30:0] line;
    bit closed_epoch_data;
  } flush_writeback_t;

  flush_writeback_t flush_writebacks[$];
  bit fill_on_slot [8][256];
  longint writeback_judge_cycle = -1;
  int drain_writebacks = 0;

  // Outputs that must be low while rst_n is low: the top's own from the first clk edge, the slices'
  // memory requests from the second, since the slices take the reset through their column register
  localparam int WATCHED = 7;
  localparam int FIRST_SLICE_OUTPUT = 4;

  bit edge_checks = 0;
  int edges_in_reset = 0;
  real reset_fall_ns = 0.0;
  int high_before [WATCHED] = '{default: 0};
  string watched_name [WATCHED] = '{"req_ready", "cpl_valid", "flush_ack", "mem<i>_flush_req",
                                    "mem<i>_rd_valid", "mem<i>_wr_valid", "mem<i>_wr_last"};

  // hclk edges as the AHB master counts them, and the first one that samples hresetn high after a
  // fabric reset
  longint hclk_count = 0;
  longint fabric_release_edge = 0;
  logic hresetn_at_edge = 0;

  // Power-on reset. rst_n falls 1 ps in, so that the reset synchronizer's asynchronous clear
  // sees an edge from any start state, as the level would act in silicon.
  initial begin
    rst_n = 1;
    #0.001;
    rst_n = 0;
  end

  initial begin
    next_rst_n = 0;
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
    gap_left = -1;
    tag_counter = 0;
    flush_wanted = 0;
    flush_ack_seen = 0;
    flush_acks = 0;
    reset_count = 0;
    core_in_reset = 1;
    core_reset_edges = 0;
    completions_since_reset = 0;
    cpl_ready_percent = 100;
    cpl_stall_every = 0;
    cpl_stall_min = 0;
    cpl_stall_max = 0;
    cpl_stall_left = 0;
    cpl_run_left = 0;
    cpl_ready_period = 0;
    fairness_on = 0;
    fairness_worst = 0;
    measuring = 0;
    stall_cycles = 0;
    flush_stall_cycles = 0;
    flush_cycles = 0;
    last_progress = 0;
    max_hit_latency = 0;
    hit_count = 0;
    flush_after_armed = 0;
    release_edge = 0;
    ready_seen = 1;
    rst_fall_hedge = 0;
    rst_rise_hedge = 0;
    prev_mem_flush_req = '0;
    flush_after_tag = '0;
    flush_after_delay = 0;
    flush_at_tag = '0;
    flush_at_armed = 0;
    for (int slice = 0; slice < 8; slice++)
      accepted_in_flush[slice] = 0;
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
  // with nonblocking assignments, half a cycle away from every clock edge
  always @(negedge clk)
    if (model != null) begin
      core_step();
      if (next_rst_n && rst_n !== 1'b1) begin
        rst_n <= 1;
        rst_rise_hedge = u_ahb.edges;
      end
      req_valid <= next_req_valid;
      req_data <= next_req_data;
      cpl_ready <= next_cpl_ready;
      flush_req <= next_flush_req;
    end

  // Everything driven here is sampled at the coming edge, and every output of
  // the design is a register, so each transfer of that edge is known now.
  function automatic void core_step();
    longint coming;
    logic sampled_ready;
    logic sampled_valid;
    logic [149:0] sampled_data;
    logic sampled_ack;
    pac_expected entry;
    string problem;

    coming = cycle + 1;
    model.cycle = cycle;
    sampled_ready = req_ready;
    sampled_valid = cpl_valid;
    sampled_data = cpl_data;
    sampled_ack = flush_ack;

    // Reset bookkeeping: the release is driven here with the other inputs,
    // so a request can be offered in the first cycle after it
    if (rst_n !== 1'b1) begin
      core_reset_edges++;
      if (core_reset_edges >= RESET_ACT_CYCLES && !model.core_quiet) begin
        model.core_quiet = 1;
        model.drop_outstanding();
      end
      if (reset_clk_remaining == 0 && reset_hclk_remaining == 0 && core_reset_edges >= RESET_ACT_CYCLES) begin
        next_rst_n = 1;
        core_in_reset = 0;
        core_reset_edges = 0;
        model.core_quiet = 0;
        model.core_judged = 1;
        model.reset_all();
        flush_ack_seen = 0;
        flush_acks = 0;
        completions_since_reset = 0;
        last_progress = cycle;
        release_edge = coming;
        ready_seen = 0;
        prev_mem_flush_req = '0;
        edge_checks = 1;
        clear_writeback_rule();
      end
    end

    if (model.core_quiet && rst_n !== 1'b1) begin
      if (sampled_ready !== 1'b0 || sampled_valid !== 1'b0 || sampled_ack !== 1'b0)
        model.fail($sformatf("req_ready %b cpl_valid %b flush_ack %b while rst_n is low",
                             sampled_ready, sampled_valid, sampled_ack));
    end

    // Flush handshakes at the last edge: flush_req and the controllers'
    // acknowledges still hold the values that edge sampled
    if (model.core_judged && rst_n === 1'b1) begin
      if ($isunknown({sampled_ready, sampled_valid, sampled_ack}))
        model.fail($sformatf("req_ready %b cpl_valid %b flush_ack %b unknown",
                             sampled_ready, sampled_valid, sampled_ack));
      if (sampled_valid === 1'b1 && $isunknown(sampled_data))
        model.fail($sformatf("cpl_data %h unknown while cpl_valid is high", sampled_data));
      if (sampled_ready === 1'b1)
        ready_seen = 1;
      else if (!ready_seen && cycle >= release_edge + READY_CYCLES - 1) begin
        model.fail($sformatf("req_ready did not rise within %0d cycles after rst_n rose", READY_CYCLES));
        ready_seen = 1;
      end

      if (mem_flush_requests() != 8'h00 && mem_flush_requests() != 8'hff)
        model.fail($sformatf("mem<i>_flush_req are %b, not raised and lowered together", mem_flush_requests()));
      if (sampled_ack === 1'b1 && !flush_ack_seen) begin
        if (flush_req !== 1'b1 || model.epoch <= model.flushes_done)
          model.fail("flush_ack rose with no flush requested");
        if (prev_mem_flush_req != 8'hff || mem_flush_acknowledges() != 8'hff || mem_flush_requests() != 8'h00)
          model.fail($sformatf("flush_ack rose with mem<i>_flush_req %b then %b and mem<i>_flush_ack %b",
                               prev_mem_flush_req, mem_flush_requests(), mem_flush_acknowledges()));
        model.check(model.check_durable(-1));
        model.flush_acknowledged();
        flush_acks++;
        flush_ack_seen = 1;
      end else if (sampled_ack === 1'b0 && flush_ack_seen) begin
        if (flush_req !== 1'b0 || mem_flush_acknowledges() != 8'h00)
          model.fail($sformatf("flush_ack fell with flush_req %b and mem<i>_flush_ack %b", flush_req, mem_flush_acknowledges()));
        flush_ack_seen = 0;
        writeback_judge_cycle = cycle + 8;
      end
      prev_mem_flush_req = mem_flush_requests();

      // Memory links, ahead of the requests and completions of the same edge
      for (int slice = 0; slice < 8; slice++) begin
        if (mem_wr_valid[slice] === 1'b1 && mem_wr_last[slice] === 1'b0)
          note_writeback(slice, mem_wr_line[slice]);
        if (mem_rd_valid[slice] === 1'b1)
          fill_on_slot[slice][mem_rd_line[slice][7:0]] = 1;
      end
      if (writeback_judge_cycle >= 0 && cycle >= writeback_judge_cycle)
        judge_flush_writebacks();
    end

    // Request for the coming edge
    if (!presenting && !core_in_reset && source.size() > 0) begin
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
        note_atomic(presented.request);
        if (model.epoch > model.flushes_done)
          accepted_in_flush[slice_of(presented.request.addr)]++;
        accepted_edge[presented.request.tag] = coming;
        if (fairness_on)
          fair_accepted[slice_of(presented.request.addr)][presented.request.tag] = coming;
        if (presented.kind != KIND_PLAIN)
          kind_of[presented.request.tag] = presented.kind;
        if (flush_after_armed && presented.request.tag == flush_after_tag) begin
          flush_after_armed = 0;
          fork
            begin
              repeat (flush_after_delay) @(posedge clk);
              flush_wanted = 1;
            end
          join_none
        end
        if (flush_at_armed && presented.request.tag == flush_at_tag) begin
          flush_at_armed = 0;
          flush_wanted = 1;
        end
        presenting = 0;
        last_progress = cycle;
      end else begin
        if (measuring)
          stall_cycles++;
        if (model.epoch > model.flushes_done)
          flush_stall_cycles++;
      end
    end

    // The port takes the flush at the first edge at which it sees flush_req,
    // after any request of that same edge
    next_flush_req = flush_wanted && !core_in_reset;
    if (model.core_judged && next_flush_req && flush_req !== 1'b1) begin
      judge_flush_writebacks();
      model.flush_start();
    end
    if (model.epoch > model.flushes_done)
      flush_cycles++;

    // Completion for the coming edge
    if (cpl_ready_period > 0) begin
      next_cpl_ready = coming % cpl_ready_period == 0;
    end else if (cpl_stall_left > 0) begin
      cpl_stall_left--;
      next_cpl_ready = 0;
    end else begin
      next_cpl_ready = random.below(100) < cpl_ready_percent;
      if (cpl_stall_every > 0) begin
        cpl_run_left--;
        if (cpl_run_left <= 0) begin
          cpl_stall_left = random.range(cpl_stall_min, cpl_stall_max);
          cpl_run_left = random.range(cpl_stall_every / 2, cpl_stall_every);
        end
      end
    end
    if (model.core_judged && rst_n === 1'b1 && next_cpl_ready)
      model.note_ready();
    if (model.core_judged && rst_n === 1'b1 && sampled_valid === 1'b1 && next_cpl_ready) begin
      problem = model.complete(completion_t'(sampled_data), flush_acks, coming, entry);
      model.check(problem);
      completions_since_reset++;
      last_progress = cycle;
      if (entry != null)
        note_completed(entry.request.tag);
      if (entry != null)
        note_completion(entry.request.tag, coming);
      if (entry != null && fairness_on)
        note_fairness(slice_of(entry.request.addr), entry.request.tag, coming);
    end

    if (model.core_judged && model.outstanding_count() > 0 && cycle - last_progress > PROGRESS_LIMIT
        && model.epoch == model.flushes_done) begin
      model.fail($sformatf("no completion for %0d cycles with %0d outstanding", PROGRESS_LIMIT,
                           model.outstanding_count()));
      last_progress = cycle;
    end
    if (model.core_judged && rst_n === 1'b1 && cycle % 16 == 0)
      model.check_waits();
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

  function automatic void present(source_t item);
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

  // A slice that has waited FAIR_AGE cycles or more for a completion must be served
  // within FAIRNESS_LIMIT completions of the other slices
  function automatic void note_fairness(int served, logic [15:0] tag, longint coming);
    bit waiting;
    longint accepted [logic [15:0]];
    fair_accepted[served].delete(tag);
    fair_skipped[served] = 0;
    for (int slice = 0; slice < 8; slice++) begin
      if (slice == served)
        continue;
      waiting = 0;
      accepted = fair_accepted[slice];
      foreach (accepted[key])
        if (accepted[key] + FAIR_AGE <= coming)
          waiting = 1;
      fair_skipped[slice] = waiting ? fair_skipped[slice] + 1 : 0;
      if (fair_skipped[slice] > fairness_worst)
        fairness_worst = fair_skipped[slice];
      if (fair_skipped[slice] > FAIRNESS_LIMIT) begin
        model.fail($sformatf("slice %0d waited through %0d completions of other slices", slice, fair_skipped[slice]));
        fair_skipped[slice] = 0;
      end
    end
  endfunction

  function automatic void note_completion(logic [15:0] tag, longint coming);
    int latency;
    if (kind_of.exists(tag)) begin
      latency = int'(coming - accepted_edge[tag]);
      case (kind_of[tag])
        KIND_HIT: begin
          hit_count++;
          if (latency > max_hit_latency)
            max_hit_latency = latency;
        end
        KIND_SAME_LINE: same_line_edges.push_back(coming);
        default: begin
          completed_edge[tag] = coming;
          watch_latency[tag] = latency;
        end
      endcase
      kind_of.delete(tag);
    end
    accepted_edge.delete(tag);
  endfunction

  // Request helpers
  function automatic logic [15:0] new_tag();
    tag_counter++;
    return 16'(tag_counter * 40503) ^ 16'h5a5a;
  endfunction

  function automatic logic [39:0] atomic_addr(int slice, int slot, int line_tag, int quarter, logic [1:0] size, int word);
    int offset;
    offset = size == SIZE_32 ? 4 * (word % 4) : size == SIZE_64 ? 8 * (word % 2) : 0;
    return make_addr(slice, slot, line_tag, quarter, offset);
  endfunction

  function automatic request_t atomic(logic [1:0] opcode, logic [1:0] size, logic [39:0] addr, logic [255:0] operand = '0);
    request_t request;
    request.reserved = 4'(random.below(16));
    request.tag = new_tag();
    request.size = size;
    request.opcode = opcode;
    request.operand = operand;
    request.addr = addr;
    return request;
  endfunction

  function automatic logic [255:0] random_operand();
    return {random.wide(), random.wide()};
  endfunction

  function automatic logic [15:0] send(request_t request, int gap = 0, int kind = KIND_PLAIN, bit compare_hit = 0);
    source_t item;
    item.request = request;
    item.gap = gap;
    item.kind = kind;
    item.compare_hit = compare_hit;
    source.push_back(item);
    return request.tag;
  endfunction

  // A well-formed atomic of random opcode and size
  function automatic request_t random_atomic(int slice, int slot, int line_tag, int quarter);
    logic [1:0] opcode;
    logic [1:0] size;
    opcode = 2'(random.below(3));
    size = opcode == OP_CAS ? 2'(random.below(3)) : 2'(random.below(2));
    return atomic(opcode, size, atomic_addr(slice, slot, line_tag, quarter, size, random.below(4)), random_operand());
  endfunction

  // One malformed request of each kind in turn
  function automatic request_t malformed_request(int slice, int slot, int line_tag, int quarter, int kind);
    request_t request;
    request = random_atomic(slice, slot, line_tag, quarter);
    case (kind % 6)
      0: request.opcode = OP_RESERVED;
      1: request.size = SIZE_RESERVED;
      2: begin
        request.size = SIZE_128;
        request.opcode = OP_FETCH_ADD;
        request.addr[3:0] = 0;
      end
      3: begin
        request.size = SIZE_128;
        request.opcode = OP_SWAP;
        request.addr[3:0] = 0;
      end
      4: begin
        request.size = 2'(random.below(3));
        request.opcode = request.size == SIZE_128 ? OP_CAS : 2'(random.below(3));
        request.addr[3:0] = 4'(1 + random.below(15));
        if (request.size == SIZE_32)
          request.addr[1:0] = 2'(1 + random.below(3));
        else if (request.size == SIZE_64)
          request.addr[2:0] = 3'(1 + random.below(7));
      end
      default: begin
        request.opcode = OP_RESERVED;
        request.size = SIZE_RESERVED;
      end
    endcase
    return request;
  endfunction

  // Waiting
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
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
    @(posedge clk);
    flush_wanted = 1;
  endtask

  task automatic finish_flush(int hold = 2);
    int waited;
    int resets;
    resets = reset_count;
    waited = 0;
    while (!flush_ack_seen && waited < FLUSH_LIMIT && resets == reset_count) begin
      @(posedge clk);
      waited++;
    end
    if (resets != reset_count) begin
      flush_wanted = 0;
      return;
    end
    if (waited >= FLUSH_LIMIT)
      model.fail($sformatf("flush_ack not seen %0d cycles after flush_req", FLUSH_LIMIT));
    wait_cycles(hold);
    flush_wanted = 0;
    waited = 0;
    while (flush_ack_seen && waited < FLUSH_LIMIT && resets == reset_count) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= FLUSH_LIMIT)
      model.fail("flush_ack did not fall after flush_req fell");
  endtask

  task automatic flush(int hold = 2);
    start_flush();
    finish_flush(hold);
  endtask

  // Core reset, asserted offset_ns after the call and held for both minimum counts of edges
  task automatic core_reset(int clk_cycles = CORE_RESET_CLK, int hclk_cycles = CORE_RESET_HCLK,
                            real offset_ns = ASSERT_OFFSET_NS);
    logic [WATCHED-1:0] last_outputs;
    #(offset_ns);
    last_outputs = watched_outputs();
    for (int index = 0; index < WATCHED; index++)
      high_before[index] += last_outputs[index] === 1'b1;
    rst_n = 0;
    reset_fall_ns = $realtime;
    next_rst_n = 0;
    rst_fall_hedge = u_ahb.edges;
    reset_clk_remaining = clk_cycles;
    reset_hclk_remaining = hclk_cycles;
    if (!core_in_reset)
      reset_count++;
    core_in_reset = 1;
    core_reset_edges = 0;
    model.core_judged = 0;
    flush_wanted = 0;
    if (presenting) begin
      source.push_front(presented);
      presenting = 0;
    end
    gap_left = -1;
    @(posedge clk);
    while (rst_n !== 1'b1)
      @(posedge clk);
  endtask

  // Registers
  task automatic register_read(logic [7:0] address, output logic [31:0] data, output bit error);
    u_ahb.read(address, data, error);
  endtask

  task automatic register_write(logic [7:0] address, logic [31:0] data, output bit error);
    u_ahb.write(address, data, error);
  endtask

  task automatic expect_read(logic [7:0] address, logic [31:0] expected, logic [31:0] mask = '1, string what = "");
    logic [31:0] data;
    bit error;
    register_read(address, data, error);
    if (error)
      model.fail($sformatf("read of %s (%h) gave ERROR", what, address));
    else if ((data & mask) !== (expected & mask))
      model.fail($sformatf("read of %s (%h) gave %h, expected %h under mask %h", what, address, data, expected, mask));
  endtask

  task automatic expect_error(bit write, logic [7:0] address, logic [2:0] size = HSIZE_WORD);
    pac_ahb_transfer transfer;
    transfer = new(write, address, random.next(), size);
    u_ahb.run(transfer);
    if (!transfer.error)
      model.fail($sformatf("%s of %h with hsize %0d gave OKAY, expected ERROR", write ? "write" : "read", address, size));
  endtask

  // Ends a case: everything completes, and a last flush makes it durable
  task automatic finish_case(bit final_flush = 1);
    wait_quiet();
    if (final_flush && model.core_judged) begin
      flush();
      model.check(model.check_all_durable());
    end
    wait_cycles(8);
    judge_flush_writebacks();
    $display("%s: %0d accepted, %0d completed, %0d write-backs, %0d fills (%0d requested before the victim's last beat), %0d flushes, %0d register transfers, cycle %0d",
             test_name, model.accepted - case_accepted, model.completed - case_completed,
             model.writebacks - case_writebacks, model.fills - case_fills, model.early_fills - case_early_fills,
             flush_acks, u_ahb.transfers, cycle);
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
      limit_us = 400.0;
    #(limit_us * 1000.0);
    $display("BENCH FAIL watchdog: the run did not end within %0.0f us", limit_us);
    $finish;
  end
  // Traffic pools: few slots and lines, so requests collide on quarters, lines and slots
  int pool_slices[$];
  int pool_slots [8][$];
  int pool_tags[$];
  int malformed_percent;
  int compare_hit_percent;
  int burst_percent;

  function automatic void make_pools(int slices, int slots, int tags);
    pool_slices.delete();
    pool_tags.delete();
    for (int slice = 0; slice < 8; slice++) begin
      pool_slots[slice].delete();
      for (int slot = 0; slot < slots; slot++)
        pool_slots[slice].push_back(random.below(256));
    end
    while (pool_slices.size() < slices)
      pool_slices.push_back(random.below(8));
    for (int index = 0; index < tags; index++)
      pool_tags.push_back(random.range(1, 8'hff) << 7 | index);
  endfunction

  function automatic void send_random(int count);
    int slice;
    int slot;
    int line_tag;
    int quarter;
    int gap;
    request_t request;
    for (int index = 0; index < count; index++) begin
      slice = pool_slices[random.below(pool_slices.size())];
      slot = pool_slots[slice][random.below(pool_slots[slice].size())];
      line_tag = pool_tags[random.below(pool_tags.size())];
      quarter = random.below(4);
      if (random.chance(malformed_percent))
        request = malformed_request(slice, slot, line_tag, quarter, random.below(6));
      else
        request = random_atomic(slice, slot, line_tag, quarter);
      gap = random.chance(burst_percent) ? 0 : random.chance(70) ? random.range(1, 3) : random.range(4, 24);
      void'(send(request, gap, KIND_PLAIN, random.chance(compare_hit_percent)));
    end
  endfunction

  function automatic void memory_timing(int fill_min, int fill_max, int credit_min, int credit_max);
    model.memory.fill_latency_min = fill_min;
    model.memory.fill_latency_max = fill_max;
    model.memory.credit_latency_min = credit_min;
    model.memory.credit_latency_max = credit_max;
  endfunction

  // workload
  task automatic test_workload();
    int working_lines;
    int requests;
    int slice;
    int per_slice [8];
    int churn [8];
    int line;
    int quarter;
    longint window_start;
    longint window_end;
    real start_ns;
    real end_ns;
    request_t request;

    // Warm-up: every working line filled and dirty, with a short fill latency
    working_lines = 24;
    memory_timing(8, 8, 1, 2);
    for (int index = 0; index < working_lines; index++)
      for (slice = 0; slice < 8; slice++)
        void'(send(atomic(OP_CAS, SIZE_128, atomic_addr(slice, 7 * index + 1, 16'h100 + index, index % 4, SIZE_128, 0),
                          random_operand()), 1, KIND_PLAIN, 1));
    wait_quiet();

    // R10, R11: this window's activity gives the power per macro and the
    // current for the IR analysis.
    // Measured window: one 128-bit CAS per cycle over all slices; one in
    // sixteen of a slice's atomics misses with a dirty victim, with L = 40
    memory_timing(40, 40, 2, 4);
    requests = 2000;
    for (slice = 0; slice < 8; slice++) begin
      per_slice[slice] = 0;
      churn[slice] = 0;
    end
    for (int index = 0; index < requests + 800; index++) begin
      slice = index % 8;
      per_slice[slice]++;
      quarter = (per_slice[slice] / 3) % 4;
      if (per_slice[slice] % 16 == 0) begin
        churn[slice]++;
        request = atomic(OP_CAS, SIZE_128, atomic_addr(slice, 200 + churn[slice] % 4, 16'h4000 + churn[slice], quarter, SIZE_128, 0),
                         random_operand());
      end else begin
        line = random.below(working_lines);
        request = atomic(OP_CAS, SIZE_128, atomic_addr(slice, 7 * line + 1, 16'h100 + line, quarter, SIZE_128, 0), random_operand());
      end
      void'(send(request, 0, KIND_PLAIN, per_slice[slice] % 4 != 0));
    end

    while (source.size() == requests + 800)
      @(posedge clk);
    window_start = cycle;
    start_ns = $realtime;
    measuring = 1;
    while (source.size() > 800)
      @(posedge clk);
    measuring = 0;
    window_end = cycle;
    end_ns = $realtime;
    $display("FIGURE req_stall_cycles %0d", stall_cycles);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", end_ns);
    $display("workload window: %0d cycles, %0d requests", window_end - window_start, requests);

    // R12: a flush under the sustained workload
    wait_cycles(100);
    flush_stall_cycles = 0;
    flush();
    $display("FIGURE flush_stall_cycles %0d", flush_stall_cycles);
    $display("flush under the workload took %0d cycles", flush_cycles);
    finish_case();
  endtask

  // latency
  task automatic test_latency();
    request_t request;

    // A resident line in every slot, slot s on slice s mod 8
    memory_timing(12, 12, 1, 1);
    for (int slot = 0; slot < 256; slot++)
      void'(send(random_atomic(slot % 8, slot, 16'h20, 0), 0));
    wait_quiet();

    // An isolated hit on every slot, which covers every slice and quarter on both cycle parities.
    // A directory entry that misreads its line shows here as a miss.
    for (int slot = 0; slot < 256; slot++) begin
      request = random_atomic(slot % 8, slot, 16'h20, (slot / 8) % 4);
      void'(send(request, random.range(0, 1), KIND_HIT, random.chance(50)));
      wait_quiet();
      wait_cycles(random.range(0, 1));
    end
    $display("FIGURE hit_latency %0d", max_hit_latency);
    if (max_hit_latency > HIT_LATENCY_LIMIT)
      model.fail($sformatf("an isolated hit took %0d cycles, over %0d", max_hit_latency, HIT_LATENCY_LIMIT));
    $display("%0d isolated hits", hit_count);
    finish_case();
  endtask

  function automatic real same_line_mean();
    real mean;
    if (same_line_edges.size() < 2)
      return 99.0;
    mean = real'(same_line_edges[same_line_edges.size() - 1] - same_line_edges[0]) / real'(same_line_edges.size() - 1);
    same_line_edges.delete();
    return mean;
  endfunction

  // same_line
  task automatic test_same_line();
    real quarter_mean;
    real line_mean;
    int slice;
    int line_tag;
    request_t request;

    memory_timing(12, 12, 1, 1);
    void'(send(random_atomic(3, 40, 16'h77, 1), 0));
    wait_quiet();

    // One quarter: every atomic takes the previous result as its old value
    for (int index = 0; index < 64; index++) begin
      request = atomic(OP_FETCH_ADD, SIZE_64, atomic_addr(3, 40, 16'h77, 1, SIZE_64, 0), random_operand());
      void'(send(request, 0, KIND_SAME_LINE));
    end
    wait_quiet();
    quarter_mean = same_line_mean();

    // All quarters and sizes of one line
    for (int index = 0; index < 64; index++)
      void'(send(random_atomic(3, 40, 16'h77, random.below(4)), 0, KIND_SAME_LINE, random.chance(50)));
    wait_quiet();
    line_mean = same_line_mean();
    $display("same-line interval: %0.3f on one quarter, %0.3f over the line", quarter_mean, line_mean);
    $display("FIGURE same_line_interval %0.3f", quarter_mean > line_mean ? quarter_mean : line_mean);

    // R2: all quarter pairs, on cold lines and then warm ones
    for (int warm = 0; warm < 2; warm++)
      for (int first = 0; first < 4; first++)
        for (int second = 0; second < 4; second++) begin
          slice = (4 * first + second) % 8;
          line_tag = 16'h300 + 4 * first + second;
          void'(send(random_atomic(slice, 60 + first, line_tag, first), 0, KIND_PLAIN, random.chance(50)));
          void'(send(random_atomic(slice, 60 + first, line_tag, second), 0, KIND_PLAIN, random.chance(50)));
          void'(send(random_atomic(slice, 60 + first, line_tag, first), 0, KIND_PLAIN, random.chance(50)));
          void'(send(random_atomic(slice, 60 + first, line_tag, second), random.range(0, 3)));
          wait_quiet();
        end

    // Mixed sizes and words on one quarter, back to back
    for (int round = 0; round < 16; round++) begin
      slice = round % 8;
      for (int index = 0; index < 8; index++)
        void'(send(random_atomic(slice, 80 + round / 8, 16'h400 + round % 2, round % 4), 0, KIND_PLAIN, random.chance(50)));
      wait_quiet();
    end
    finish_case();
  endtask

  // R1: a hit on X, then a miss on Y in the same slot, at each spacing on the
  // link, with X clean after a flush or dirty
  task automatic hit_then_miss(bit dirty);
    int slice [13];
    int slot [13];
    for (int spacing = 0; spacing <= 12; spacing++) begin
      slice[spacing] = spacing % 8;
      slot[spacing] = 100 + spacing + 16 * dirty;
      void'(send(random_atomic(slice[spacing], slot[spacing], 16'h500 + spacing, random.below(4)), 0));
    end
    wait_quiet();
    if (!dirty)
      flush();
    for (int spacing = 0; spacing <= 12; spacing++) begin
      void'(send(random_atomic(slice[spacing], slot[spacing], 16'h500 + spacing, random.below(4)), 0, KIND_PLAIN, random.chance(50)));
      void'(send(random_atomic(slice[spacing], slot[spacing], 16'h600 + spacing, random.below(4)), spacing));
    end
    wait_quiet();
    for (int spacing = 0; spacing <= 12; spacing++)
      void'(send(random_atomic(slice[spacing], slot[spacing], 16'h500 + spacing, random.below(4)), 0));
    wait_quiet();
  endtask

  // random
  task automatic test_random();
    memory_timing(10, 40, 1, 6);
    hit_then_miss(0);
    hit_then_miss(1);

    make_pools(5, 4, 3);
    malformed_percent = 5;
    compare_hit_percent = 50;
    burst_percent = 70;
    send_random(700);
    finish_case();
  endtask

  // backpressure
  task automatic test_backpressure();
    model.memory.fill_gap_percent = 30;
    memory_timing(20, 60, 5, 30);
    cpl_ready_percent = 60;
    cpl_stall_every = 300;
    cpl_stall_min = 40;
    cpl_stall_max = 250;
    cpl_run_left = 100;

    make_pools(6, 4, 3);
    malformed_percent = 4;
    compare_hit_percent = 50;
    burst_percent = 80;
    send_random(400);
    wait_quiet();
    cpl_ready_percent = 100;
    cpl_stall_every = 0;

    // Round-robin merge: every slice kept busy with hits while cpl_ready
    // is high in one cycle of every 2 to 5
    model.memory.fill_gap_percent = 0;
    memory_timing(8, 8, 1, 2);
    for (int line = 0; line < 4; line++)
      for (int slice = 0; slice < 8; slice++)
        void'(send(random_atomic(slice, 150 + line, 16'he00, line), 0));
    wait_quiet();
    for (int period = 2; period <= 5; period++) begin
      cpl_ready_period = period;
      fairness_on = 1;
      for (int index = 0; index < 320; index++)
        void'(send(random_atomic(index % 8, 150 + (index / 8) % 4, 16'he00, random.below(4)), 0, KIND_PLAIN, 1));
      wait_quiet();
      fairness_on = 0;
      for (int slice = 0; slice < 8; slice++) begin
        fair_accepted[slice].delete();
        fair_skipped[slice] = 0;
      end
    end
    cpl_ready_period = 0;
    $display("round-robin merge: a waiting slice was passed over by at most %0d completions", fairness_worst);

    // Credit starvation: one read credit per slice, returned long after each
    // fill, while every slice has misses queued
    memory_timing(4, 8, 80, 120);
    for (int index = 0; index < 48; index++)
      void'(send(random_atomic(index % 8, 160 + index / 8, 16'he40 + index, random.below(4)), 0));
    finish_case();
  endtask

  // flush
  task automatic test_flush();
    logic [15:0] watch_tag;
    int line_tag;

    // R3, R12: an old-epoch miss with a long fill under new-epoch traffic
    // that fills the 64 held entries of its slice
    memory_timing(10, 10, 1, 2);
    for (int line = 0; line < 8; line++)
      void'(send(random_atomic(2, 20 + line, 16'h700 + line, line % 4), 0));
    wait_quiet();
    memory_timing(150, 150, 1, 2);
    void'(send(random_atomic(2, 60, 16'h7ff, 0), 0));
    wait_sent();
    wait_cycles(3);
    start_flush();
    for (int index = 0; index < 100; index++)
      void'(send(random_atomic(2, 20 + index % 8, 16'h700 + index % 8, random.below(4)), 0, KIND_PLAIN, random.chance(50)));
    for (int index = 0; index < 40; index++)
      void'(send(random_atomic(index % 8, 30 + index % 5, 16'h710, random.below(4)), 0));
    finish_flush();
    wait_quiet();

    // R7: new-epoch atomics to lines being drained, at each offset around the
    // drain read; every slice drains 16 lines while the stream reaches them
    memory_timing(10, 10, 1, 2);
    for (int round = 0; round < 4; round++) begin
      for (int line = 0; line < 16; line++)
        for (int slice = 0; slice < 8; slice++)
          void'(send(random_atomic(slice, 5 * line, 16'h800, random.below(4)), 0, KIND_PLAIN, 1));
      wait_quiet();
      start_flush();
      wait_cycles(3 * round);
      for (int line = 0; line < 16; line++)
        for (int slice = 0; slice < 8; slice++)
          void'(send(random_atomic(slice, 5 * line, 16'h800, random.below(4)), round % 2, KIND_PLAIN, 1));
      finish_flush();
      wait_quiet();
    end

    // Second review, case 2: slice 0 stalled behind a miss with old-epoch
    // requests queued in the top, and an old-epoch miss to slice 1 next to the marker
    memory_timing(120, 120, 1, 2);
    for (int delay = 0; delay < 4; delay++) begin
      line_tag = 16'h900 + delay;
      for (int index = 0; index < 26; index++)
        void'(send(random_atomic(0, 120 + delay, line_tag, random.below(4)), 0));
      watch_tag = send(random_atomic(1, 140 + delay, line_tag, 0), 0, KIND_WATCH);
      flush_after_tag = watch_tag;
      flush_after_delay = delay;
      flush_after_armed = 1;
      for (int index = 0; index < 16; index++)
        void'(send(random_atomic(index % 2, 120 + delay + 20 * (index % 2), line_tag, 1), 0));
      while (!flush_wanted)
        @(posedge clk);
      finish_flush();
      wait_quiet();
    end

    // Malformed requests of every kind held behind a flush on every slice,
    // among held hits; each rebuilt completion is compared whole
    memory_timing(10, 10, 1, 2);
    for (int slice = 0; slice < 8; slice++)
      void'(send(random_atomic(slice, 170, 16'hf00, slice % 4), 0));
    wait_quiet();
    memory_timing(150, 150, 1, 2);
    void'(send(random_atomic(2, 171, 16'hf01, 0), 0));
    wait_sent();
    wait_cycles(3);
    start_flush();
    for (int index = 0; index < 96; index++) begin
      if (index % 2 == 0)
        void'(send(malformed_request(index % 8, 170, 16'hf00, random.below(4), index / 16), random.range(0, 2)));
      else
        void'(send(random_atomic(index % 8, 170, 16'hf00, random.below(4)), random.range(0, 2), KIND_PLAIN, random.chance(50)));
    end
    finish_flush();
    wait_quiet();

    // A drain read against a stream of new-epoch hits to the drained line:
    // the drain goes first, so the flush does not wait for the held queue to fill
    memory_timing(10, 10, 1, 2);
    for (int round = 0; round < 4; round++) begin
      flush();
      void'(send(random_atomic(3, 180 + round, 16'hf10, 0), 0));
      wait_quiet();
      flush_cycles = 0;
      start_flush();
      for (int index = 0; index < 100; index++)
        void'(send(random_atomic(3, 180 + round, 16'hf10, random.below(4)), round % 2, KIND_PLAIN, 1));
      finish_flush();
      if (flush_cycles > FLUSH_AGAINST_HITS_LIMIT)
        model.fail($sformatf("flush against a stream of hits to the drained line took %0d cycles, over %0d",
                             flush_cycles, FLUSH_AGAINST_HITS_LIMIT));
      wait_quiet();
    end
    finish_case();
  endtask

  // Undo-log entry as read through LOG_WORD0 to LOG_WORD7
  function automatic logic [31:0] log_word(log_entry_t entry, int word, int head);
    case (word)
      0, 1, 2, 3: return entry.old_quarter[32 * word +: 32];
      4: return entry.address[31:0];
      5: return {1'b1, entry.cas_match, entry.size, entry.tag, entry.epoch, entry.address[35:32]};
      6: return {1'b1, 12'h0, entry.cas_match, entry.size, entry.tag};
      default: return {24'h0, 8'(head)};
    endcase
  endfunction

  task automatic check_log(int slice, int back, int first_word = 0, int last_word = 7);
    log_entry_t entry;
    int index;
    if (!model.log_entry(slice, back, entry)) begin
      model.fail($sformatf("bench: no known log entry %0d back in slice %0d", back, slice));
      return;
    end
    index = (model.completed_of_slice[slice] - 1 - back) & 255;
    write_ok(REG_LOG_SEL, {21'h0, 3'(slice), 8'(index)});
    for (int word = first_word; word <= last_word; word++)
      expect_read(REG_LOG_WORD0 + 8'(4 * word), log_word(entry, word, model.completed_of_slice[slice] & 255), '1,
                  $sformatf("LOG_WORD%0d of slice %0d entry %0d", word, slice, index));
  endtask

  task automatic write_ok(logic [7:0] address, logic [31:0] data);
    bit error;
    register_write(address, data, error);
    if (error)
      model.fail($sformatf("write of %h to %h gave ERROR", data, address));
  endtask

  task automatic check_counters(string when);
    expect_read(REG_CPL_COUNT, 32'(completions_since_reset), '1, {"CPL_COUNT ", when});
    expect_read(REG_FLUSH_COUNT, 32'(flush_acks), '1, {"FLUSH_COUNT ", when});
    expect_read(REG_STATUS, {8'h0, 8'(model.epoch), flush_acks > 0 ? 8'hff : 8'h00, 8'h00}, '1, {"STATUS ", when});
  endtask

  // ahb
  task automatic test_ahb();
    logic [31:0] value;
    logic [31:0] data;
    bit error;
    pac_ahb_transfer transfers[$];
    pac_ahb_transfer transfer;
    logic [7:0] unmapped[8] = '{8'h14, 8'h18, 8'h1c, 8'h40, 8'h44, 8'h80, 8'hc0, 8'hfc};

    expect_read(REG_ID, ID_VALUE, '1, "ID");
    expect_read(REG_LOG_SEL, 0, '1, "LOG_SEL after reset");
    check_counters("after reset");

    // A flush with no traffic moves the epoch and the flush count
    flush();
    check_counters("after a flush");

    // Undo-log readback of the last entries of every slice
    memory_timing(10, 10, 1, 1);
    for (int index = 0; index < 96; index++)
      void'(send(random_atomic(index % 8, 30 + index % 3, 16'ha00 + index % 2, random.below(4)), random.range(0, 2), KIND_PLAIN,
                 random.chance(50)));
    wait_quiet();
    check_counters("after traffic");
    for (int slice = 0; slice < 8; slice++)
      check_log(slice, 0, slice % 3 == 0 ? 0 : 4, 7);
    check_log(5, 1);
    check_log(5, 2, 3, 6);

    // LOG_SEL keeps what was written
    for (int round = 0; round < 4; round++) begin
      value = {21'h0, 11'(random.next())};
      write_ok(REG_LOG_SEL, round == 0 ? 32'hffff_ffff : value);
      expect_read(REG_LOG_SEL, round == 0 ? 32'h0000_07ff : value, '1, "LOG_SEL");
    end

    // ERROR responses leave the registers as they were
    for (int size = 0; size < 8; size++)
      if (size != HSIZE_WORD) begin
        expect_error(0, REG_ID, 3'(size));
        expect_error(1, REG_LOG_SEL, 3'(size));
      end
    expect_error(0, REG_ID + 8'h1);
    expect_error(0, REG_STATUS + 8'h2);
    expect_error(1, REG_LOG_SEL + 8'h3);
    foreach (unmapped[index]) begin
      expect_error(0, unmapped[index]);
      expect_error(1, unmapped[index]);
    end
    expect_error(1, REG_ID);
    expect_error(1, REG_STATUS);
    expect_error(1, REG_FLUSH_COUNT);
    expect_error(1, REG_CPL_COUNT);
    for (int word = 0; word < 8; word++)
      expect_error(1, REG_LOG_WORD0 + 8'(4 * word));
    expect_read(REG_LOG_SEL, value, '1, "LOG_SEL after ERROR responses");
    expect_read(REG_ID, ID_VALUE, '1, "ID after ERROR responses");
    check_counters("after ERROR responses");

    // Back-to-back transfers, IDLE transfers and an ERROR in the middle
    for (int index = 0; index < 12; index++) begin
      case (index % 4)
        0: transfer = new(1, REG_LOG_SEL, 32'(index));
        1: transfer = new(0, REG_LOG_SEL);
        2: transfer = new(1, REG_STATUS, 0);
        default: begin
          transfer = new(0, REG_ID);
          transfer.idle_selected = index % 8 == 3;
        end
      endcase
      transfers.push_back(transfer);
      u_ahb.queue.push_back(transfer);
    end
    while (!transfers[transfers.size() - 1].done)
      @(posedge hclk);
    foreach (transfers[index]) begin
      transfer = transfers[index];
      if (transfer.idle_selected)
        continue;
      if (transfer.address == REG_STATUS && !transfer.error)
        model.fail("back-to-back write to STATUS gave OKAY");
      if (transfer.address != REG_STATUS && transfer.error)
        model.fail($sformatf("back-to-back transfer to %h gave ERROR", transfer.address));
      if (transfer.address == REG_LOG_SEL && !transfer.write && transfer.read_data[10:0] !== 11'(index - 1))
        model.fail($sformatf("back-to-back read of LOG_SEL gave %h after writing %h", transfer.read_data, index - 1));
      if (transfer.address == REG_ID && transfer.read_data !== ID_VALUE)
        model.fail($sformatf("back-to-back read of ID gave %h", transfer.read_data));
    end

    // STATUS while the controllers hold the flush
    model.memory.flush_latency_min = 300;
    model.memory.flush_latency_max = 300;
    start_flush();
    wait_cycles(40);
    expect_read(REG_STATUS, {8'h0, 8'(model.epoch), 8'hff, 8'h01}, '1, "STATUS during a flush");
    finish_flush();
    model.memory.flush_latency_min = 4;
    model.memory.flush_latency_max = 4;
    check_counters("after the second flush");
    finish_case();
  endtask

  // slot
  task automatic test_slot();
    logic [15:0] miss_tag;
    int latency;
    int bound;

    // Second review, case 3: a miss to X on slot s amid hits to Y on slot s every two cycles
    memory_timing(40, 40, 1, 2);
    bound = 40 + 32;
    for (int round = 0; round < 4; round++) begin
      void'(send(random_atomic(5, 77 + round, 16'hb00, 0), 0));
      wait_quiet();
      for (int index = 0; index < 160; index++) begin
        if (index == 40 + 7 * round) begin
          miss_tag = send(random_atomic(5, 77 + round, 16'hb01 + round, random.below(4)), 1, KIND_WATCH);
        end else begin
          void'(send(random_atomic(5, 77 + round, 16'hb00, random.below(4)), 1, KIND_PLAIN, random.chance(50)));
        end
      end
      wait_quiet();
      if (!completed_edge.exists(miss_tag))
        model.fail("the miss amid hits on its slot did not complete");
      else begin
        latency = watch_latency[miss_tag];
        $display("miss amid same-slot hits completed after %0d cycles", latency);
        if (latency > bound)
          model.fail($sformatf("the miss amid hits on its slot took %0d cycles, over %0d", latency, bound));
      end
    end

    // R5: fills and write-backs while one quarter takes back-to-back atomics
    memory_timing(12, 30, 1, 3);
    for (int index = 0; index < 400; index++) begin
      if (index % 6 == 5)
        void'(send(random_atomic(6, 91 + index % 9, 16'hc00 + index / 9, random.below(4)), 0, KIND_PLAIN, 1));
      else
        void'(send(atomic(OP_FETCH_ADD, SIZE_64, atomic_addr(6, 90, 16'hc00, 2, SIZE_64, index % 2), random_operand()), 0));
    end
    finish_case();
  endtask

  // powerfail
  task automatic test_powerfail();
    string problem;

    // Second review, case 1, and R6: the link stops, a forced flush is acknowledged,
    // the log is read, and only then does rst_n fall
    memory_timing(10, 30, 1, 3);
    make_pools(8, 6, 2);
    malformed_percent = 2;
    compare_hit_percent = 60;
    burst_percent = 70;
    send_random(400);
    wait_quiet();
    flush();
    for (int slice = 0, checked = 0; slice < 8 && checked < 2; slice++)
      if (model.completed_of_slice[slice] > 0) begin
        check_log(slice, 0, checked == 0 ? 0 : 4, checked == 0 ? 7 : 6);
        checked++;
      end
    problem = model.check_all_durable();
    if (problem != "")
      model.fail({"after the forced flush: ", problem});
    core_reset();
    wait_cycles(2);

    // Every quarter reads back as it was before the reset
    foreach (model.dram[line])
      for (int quarter = 0; quarter < 4; quarter++)
        void'(send(atomic(OP_CAS, SIZE_128, {line, 2'(quarter), 4'h0}, random_operand()), 0, KIND_PLAIN, 1));
    wait_quiet();
    sweep_slots();
    finish_case();
  endtask

  // Every slot of every slice, in both epoch parities. Lines of tag A are
  // written and flushed from the odd epoch, and written again in the even one.
  // Lines of tag B = ~A then evict them and are written twice. The log is read
  // at two indices that set and clear every index bit. A core reset then
  // discards the B lines, and each slot must miss and return what the
  // controller holds.
  task automatic sweep_slots();
    int line_tag [2];
    string problem;
    line_tag[0] = 23'h5a_c3a5;
    line_tag[1] = ~line_tag[0] & 23'h7f_ffff;
    memory_timing(1, 2, 1, 1);
    if (model.epoch % 2 == 0)
      flush();
    for (int pass = 0; pass < 2; pass++) begin
      for (int round = 0; round < 2; round++) begin
        for (int slot = 0; slot < 256; slot++)
          for (int slice = 0; slice < 8; slice++)
            sweep_send(slice, slot, line_tag[pass]);
        wait_quiet();
        if (pass == 0 && round == 0) begin
          flush();
          model.check(model.check_all_durable());
        end
      end
    end

    // The A lines went out as dirty victims
    problem = "";
    foreach (model.quarters[key])
      if (key[35:13] == line_tag[0] && model.dram_quarter(key) !== model.quarters[key].value() && problem == "")
        problem = $sformatf("slice %0d line %h quarter %0d holds %h in its controller after its eviction, expected %h",
                            key[4:2], key[35:5], key[1:0], model.dram_quarter(key), model.quarters[key].value());
    model.check(problem);
    for (int slice = 0; slice < 8; slice++) begin
      check_log(slice, (model.completed_of_slice[slice] - 1 - 8'h55) & 255, slice % 7 == 0 ? 0 : 4, 5);
      check_log(slice, (model.completed_of_slice[slice] - 1 - 8'haa) & 255, 4, slice % 7 == 0 ? 7 : 4);
    end

    core_reset();
    wait_cycles(2);
    for (int parity = 0; parity < 2; parity++)
      for (int slot = parity; slot < 256; slot += 2)
        for (int slice = 0; slice < 8; slice++)
          sweep_send(slice, slot, line_tag[1]);
  endtask

  // A CAS is sent to match, so that every atomic of the sweep changes its quarter
  function automatic void sweep_send(int slice, int slot, int line_tag);
    request_t request;
    request = random_atomic(slice, slot, line_tag, random.below(4));
    void'(send(request, 0, KIND_PLAIN, request.opcode == OP_CAS));
  endfunction

  // Register access near a core reset, judged by the hclk edge at which its
  // address phase was sampled, counted from the edges at which rst_n fell and rose
  function automatic void check_near_core_reset(pac_ahb_transfer transfer, bit served, string what);
    longint after_fall;
    longint after_rise;
    if (transfer.aborted || !transfer.done)
      return;
    after_fall = transfer.address_edge - rst_fall_hedge;
    after_rise = transfer.address_edge - rst_rise_hedge;
    if (rst_rise_hedge <= rst_fall_hedge || after_rise <= 0) begin
      if (after_fall >= 4 && !transfer.error)
        model.fail($sformatf("%s sampled %0d hclk edges into the core reset gave OKAY", what, after_fall));
    end else if (after_rise == 1 && !transfer.error) begin
      model.fail($sformatf("%s sampled at the first hclk edge after rst_n rose gave OKAY", what));
    end else if (after_rise >= 4 && served && transfer.error) begin
      model.fail($sformatf("%s sampled %0d hclk edges after rst_n rose gave ERROR", what, after_rise));
    end
  endfunction

  task automatic access_near_reset(pac_ahb_transfer transfer, string what);
    u_ahb.run(transfer);
    check_near_core_reset(transfer, 1, what);
  endtask

  // A write retried until the core side serves it, then read back
  task automatic write_when_ready(logic [7:0] address, logic [31:0] data, int attempts, string when);
    pac_ahb_transfer transfer;
    for (int attempt = 0; attempt < attempts; attempt++) begin
      transfer = new(1, address, data);
      access_near_reset(transfer, {"write ", when});
      if (!transfer.error && !transfer.aborted)
        return;
    end
    model.fail($sformatf("write of %h still gave ERROR after %0d attempts %s", address, attempts, when));
  endtask

  // reset_core
  task automatic test_reset_core();
    pac_ahb_transfer first_write;
    pac_ahb_transfer first_read;
    pac_ahb_transfer during;
    pac_ahb_transfer after;
    logic [31:0] value;
    real release_ns;
    int length;

    memory_timing(10, 30, 1, 3);
    make_pools(8, 5, 3);
    malformed_percent = 3;
    compare_hit_percent = 50;
    burst_percent = 70;
    for (int round = 0; round < 6; round++) begin
      value = {21'h0, 11'(random.next() | 1)};
      write_when_ready(REG_LOG_SEL, value, 4, "before rst_n");
      send_random(250);
      wait_cycles(random.range(40, 200));
      if (round == 2)
        start_flush();
      length = round == 0 ? CORE_RESET_CLK : round == 3 ? 60 : random.range(CORE_RESET_CLK, 40);

      // R6: rst_n alone in mid-traffic; the bench's memory reverts to the controllers
      fork
        core_reset(length);
        if (round == 3) begin
          wait_cycles(24);
          during = new(0, REG_CPL_COUNT);
          access_near_reset(during, "CPL_COUNT read during rst_n");
        end
        begin
          // R8: a write and a read whose address phases follow the release at once
          @(negedge clk);
          while (reset_clk_remaining > 12)
            @(negedge clk);
          release_ns = clk_edge_ns + reset_clk_remaining * clk_period_ns + clk_high_ns;
          first_write = new(1, REG_LOG_SEL, value ^ 32'h5);
          first_write.not_before_ns = release_ns;
          first_read = new(0, REG_LOG_SEL);
          first_read.not_before_ns = release_ns;
          u_ahb.queue.push_back(first_write);
          u_ahb.queue.push_back(first_read);
          while (!first_read.done)
            @(posedge hclk);
        end
      join
      check_near_core_reset(first_write, 1, "LOG_SEL write after rst_n");
      check_near_core_reset(first_read, 1, "LOG_SEL read after rst_n");
      if (first_write.address_edge - rst_rise_hedge != 1)
        model.fail($sformatf("bench: the first write after rst_n was sampled at hclk edge %0d after the release",
                             first_write.address_edge - rst_rise_hedge));
      if (!first_read.error && first_read.read_data !== 32'h0)
        model.fail($sformatf("LOG_SEL read %h after rst_n, expected the reset value 0", first_read.read_data));

      // Served again from the fourth hclk edge on, with LOG_SEL cleared
      after = new(0, REG_LOG_SEL);
      access_near_reset(after, "LOG_SEL read after rst_n");
      if (!after.error && after.read_data !== 32'h0)
        model.fail($sformatf("LOG_SEL read %h after rst_n, expected the reset value 0", after.read_data));
      write_when_ready(REG_LOG_SEL, value, 8, "after rst_n");
      expect_read(REG_LOG_SEL, value, '1, "LOG_SEL after rst_n");
      wait_quiet();
      check_counters("after a core reset");
    end

    // A flush requested in the first cycle after the reset starts once the core is out of it.
    // core_reset clears flush_wanted when it asserts rst_n, so the request is raised at the first
    // falling edge after that, whatever the time at which the fork starts.
    fork
      core_reset();
      begin
        wait (rst_n === 1'b0);
        @(negedge clk);
        flush_wanted = 1;
      end
    join
    if (model.epoch != 1)
      model.fail("bench: the flush requested across rst_n was not taken in the first cycle after it");
    finish_flush();
    check_counters("after a flush from the first cycle");
    finish_case();
  endtask

  // reset_fabric
  task automatic test_reset_fabric();
    pac_ahb_transfer interrupted;
    pac_ahb_transfer first_write;
    pac_ahb_transfer first_read;
    logic [31:0] value;

    memory_timing(10, 30, 1, 3);
    make_pools(8, 5, 3);
    malformed_percent = 3;
    compare_hit_percent = 50;
    burst_percent = 70;
    send_random(500);
    for (int round = 0; round < 8; round++) begin
      interrupted = new(round % 2, round % 2 ? REG_LOG_SEL : REG_CPL_COUNT, 32'(round));
      u_ahb.queue.push_back(interrupted);
      repeat (round % 5) @(posedge hclk);
      #(clk_period_ns * (round % 3));

      // hresetn alone while the link runs; the transfer may be cut off
      u_ahb.start_reset(FABRIC_RESET_HCLK);

      // R8: a write and a read queued so that they start in the first cycle after hresetn
      value = {21'h0, 11'(random.next())};
      first_write = new(1, REG_LOG_SEL, value);
      first_read = new(0, REG_LOG_SEL);
      @(posedge hclk);
      u_ahb.queue.delete();
      u_ahb.queue.push_back(first_write);
      u_ahb.queue.push_back(first_read);
      while (!first_read.done)
        @(posedge hclk);
      if (first_write.error || first_read.error)
        model.fail("a register access in the first cycle after hresetn gave ERROR");
      else if (first_read.read_data[10:0] !== value[10:0])
        model.fail($sformatf("LOG_SEL read %h after writing %h in the first cycle after hresetn", first_read.read_data, value));
      expect_read(REG_ID, ID_VALUE, '1, "ID after hresetn");
      wait_cycles(random.range(10, 80));
    end
    wait_quiet();
    check_counters("after the fabric resets");
    log_read_cut_off();
    finish_case();
  endtask

  // A LOG_WORD read cut off by hresetn before the slice has answered. The late answer
  // must be dropped, so the next read gets its own data. The hclk edges drift across
  // the core cycles from round to round.
  task automatic log_read_cut_off();
    pac_ahb_transfer cut;
    pac_ahb_transfer first_read;
    int slices[$];
    int slice;
    int back;
    int word;

    for (int index = 0; index < 8; index++)
      if (model.completed_of_slice[index] > 0)
        slices.push_back(index);
    if (slices.size() == 0) begin
      model.fail("bench: no slice has undo-log entries to read");
      return;
    end

    for (int round = 0; round < 12; round++) begin
      slice = slices[round % slices.size()];
      back = round % 3 < model.completed_of_slice[slice] ? round % 3 : 0;
      word = round % 8;
      write_ok(REG_LOG_SEL, {21'h0, 3'(slice), 8'(model.completed_of_slice[slice] - 1 - back)});
      repeat (round % 5) @(posedge hclk);

      // The slave raises its request at the second hclk edge of the transfer,
      // and hresetn is sampled at the third
      cut = new(0, REG_LOG_WORD0 + 8'(4 * word));
      u_ahb.queue.push_back(cut);
      while (cut.started == 0 && !cut.done)
        @(posedge hclk);
      @(posedge hclk);
      u_ahb.start_reset(FABRIC_RESET_HCLK);

      first_read = new(0, REG_ID);
      u_ahb.queue.push_back(first_read);
      while (!first_read.done)
        @(posedge hclk);
      if (!cut.aborted && !cut.error)
        model.fail($sformatf("LOG_WORD%0d read cut off by hresetn ended with OKAY", word));
      if (first_read.error || first_read.aborted)
        model.fail("ID read in the first cycle after hresetn gave ERROR");
      else if (first_read.read_data !== ID_VALUE)
        model.fail($sformatf("ID read %h after a LOG_WORD%0d read was cut off by hresetn", first_read.read_data, word));
      check_log(slice, back, word, word);
    end
  endtask

  // A read retried until the core side serves it
  task automatic read_when_ready(logic [7:0] address, output logic [31:0] data, input string when);
    pac_ahb_transfer transfer;
    for (int attempt = 0; attempt < 8; attempt++) begin
      transfer = new(0, address);
      access_near_reset(transfer, {"read ", when});
      if (!transfer.error && !transfer.aborted) begin
        data = transfer.read_data;
        return;
      end
    end
    data = 'x;
    model.fail($sformatf("read of %h still gave ERROR after 8 attempts %s", address, when));
  endtask

  // reset_min
  task automatic test_reset_min();
    pac_ahb_transfer transfer;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] log_sel;
    int offsets;

    // The power-on reset of every run already applies both resets together
    // at their minimum length to whatever state the design starts in.
    memory_timing(8, 8, 1, 1);
    offsets = 28;
    log_sel = 0;
    for (int which = 0; which < 3; which++)
      for (int offset = 0; offset < offsets; offset++) begin
        case (offset % 3)
          0: transfer = new(1, REG_LOG_SEL, 32'(offset + 1));
          1: transfer = new(0, REG_CPL_COUNT);
          default: transfer = new(0, REG_ID);
        endcase
        u_ahb.queue.push_back(transfer);
        while (transfer.started == 0 && !transfer.done)
          @(posedge hclk);
        @(posedge hclk);
        #(clk_period_ns * offset);

        // Resets at their minimum length in each core cycle of the crossing
        case (which)
          0: core_reset();
          1: u_ahb.fabric_reset(FABRIC_RESET_HCLK);
          default: fork
            core_reset();
            u_ahb.fabric_reset(FABRIC_RESET_HCLK);
          join
        endcase
        while (!transfer.done)
          @(posedge hclk);
        if (which != 1)
          check_near_core_reset(transfer, 1, "access across rst_n");
        if (transfer.address == REG_ID && !transfer.error && !transfer.aborted && transfer.read_data !== ID_VALUE)
          model.fail($sformatf("ID read %h across a reset", transfer.read_data));

        // LOG_SEL is cleared by the core reset, and an interrupted write
        // never lands after it; hresetn alone leaves either value
        read_when_ready(REG_LOG_SEL, data, "after a minimum reset");
        if (which != 1 && data !== 32'h0)
          model.fail($sformatf("LOG_SEL read %h after a core reset", data));
        if (which == 1 && data !== log_sel && !(transfer.write && data === transfer.write_data))
          model.fail($sformatf("LOG_SEL read %h after hresetn, expected %h or the interrupted write's %h",
                               data, log_sel, transfer.write_data));
        log_sel = data;

        // Both domains carry traffic again
        if (offset % 7 == 0) begin
          value = {21'h0, 11'(random.next())};
          write_when_ready(REG_LOG_SEL, value, 8, "after a minimum reset");
          expect_read(REG_LOG_SEL, value, '1, "LOG_SEL after a minimum reset");
          log_sel = value;
          for (int index = 0; index < 3; index++)
            void'(send(random_atomic(random.below(8), random.below(4), 16'hd00, random.below(4)), 0, KIND_PLAIN, 1));
          wait_quiet();
        end
      end
    finish_case();
  endtask

  // Write-back rule
  function automatic void clear_writeback_rule();
    unwritten.delete();
    line_of_tag.delete();
    flush_writebacks.delete();
    foreach (fill_on_slot[slice, slot])
      fill_on_slot[slice][slot] = 0;
    writeback_judge_cycle = -1;
  endfunction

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

  // First beat of a write-back. Only a dirty line is written back, so some atomic to it must have been
  // taken since its last write-back.
  function automatic void note_writeback(int slice, logic [30:0] line_address);
    pac_line_atomics line;
    unwritten_t kept[$];
    bit closed_epoch;
    flush_writeback_t seen;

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
    foreach (fill_on_slot[slice, slot])
      fill_on_slot[slice][slot] = 0;
    writeback_judge_cycle = -1;
  endfunction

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

  // An edge at the same time as the fall of rst_n is not counted, since the design may take either value
  always @(posedge clk) begin
    int reset_edge;
    logic [WATCHED-1:0] value;
    if (rst_n !== 1'b0)
      edges_in_reset = 0;
    else if ($realtime > reset_fall_ns)
      edges_in_reset++;
    if (edge_checks && rst_n === 1'b0 && edges_in_reset > 0) begin
      reset_edge = edges_in_reset;
      #0.05;
      value = watched_outputs();
      for (int index = 0; index < WATCHED; index++)
        if (reset_edge >= (index < FIRST_SLICE_OUTPUT ? 1 : 2) && value[index] !== 1'b0)
          model.fail($sformatf("%s is %b after clk edge %0d of rst_n low, must be low from edge %0d",
                               watched_name[index], value[index], reset_edge, index < FIRST_SLICE_OUTPUT ? 1 : 2));
    end
  end

  always @(posedge hclk) begin
    hclk_count++;
    if (hresetn === 1'b1 && hresetn_at_edge !== 1'b1)
      fabric_release_edge = hclk_count;
    hresetn_at_edge = hresetn;
  end

  // Flush host: the flush is open once flush_req is high, so every request sent after the call is
  // of the new epoch
  task automatic open_flush();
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

  function automatic void flush_latency(int cycles);
    model.memory.flush_latency_min = cycles;
    model.memory.flush_latency_max = cycles;
  endfunction

  // Just after a rising edge of clk, once the bench's own edge counts have moved
  task automatic after_edge();
    @(posedge clk);
    #0.05;
  endtask

  // A CAS that fails its compare changes no data but still makes its line dirty
  function automatic request_t failing_cas(int slice, int slot, int line_tag);
    logic [39:0] addr;
    logic [127:0] old_quarter;
    addr = make_addr(slice, slot, line_tag, 0, 0);
    old_quarter = model.quarter_value(addr);
    return atomic(OP_CAS, SIZE_128, addr, {random.wide(), ~old_quarter});
  endfunction

  // evict_clean
  // Lines written and then drained by a flush are clean, so the misses that evict them must not write
  // them back again. In the last round a CAS that fails its compare makes one line dirty again.
  task automatic test_evict_clean();
    memory_timing(10, 20, 1, 3);
    for (int round = 0; round < 3; round++) begin
      for (int slice = 0; slice < 8; slice++)
        for (int slot = 0; slot < 4; slot++)
          repeat (2)
            void'(send(random_atomic(slice, 16 + slot, 16'h100 + round, random.below(4))));
      wait_quiet();
      flush();

      // A second flush finds no line of its closed epoch
      if (round == 1)
        flush();

      if (round == 2) begin
        for (int slice = 0; slice < 8; slice++)
          void'(send(failing_cas(slice, 16, 16'h100 + round)));
        wait_quiet();
      end

      // Misses to other lines of the same slots
      for (int slice = 0; slice < 8; slice++)
        for (int slot = 0; slot < 4; slot++)
          void'(send(random_atomic(slice, 16 + slot, 16'h180 + round, random.below(4))));
      wait_quiet();
    end
    finish_case();
  endtask

  // drain_epoch
  // At the second flush of each slice, line A was drained by the first flush and written again in the
  // new epoch, line B is dirty in the closed epoch, and line C is first written in the new epoch. Line D
  // is an old-epoch miss with a long fill, which holds the drain back while the new-epoch atomics to A
  // and C execute. The drain must write back B and D only.
  task automatic test_drain_epoch();
    memory_timing(10, 20, 1, 3);
    for (int slice = 0; slice < 8; slice++)
      repeat (2)
        void'(send(random_atomic(slice, 40, 16'h300, random.below(4))));
    wait_quiet();
    flush();

    for (int slice = 0; slice < 8; slice++)
      void'(send(random_atomic(slice, 41, 16'h300, random.below(4))));
    wait_quiet();

    memory_timing(150, 150, 1, 3);
    for (int slice = 0; slice < 8; slice++)
      void'(send(random_atomic(slice, 43, 16'h300, 0)));
    wait_sent();
    start_flush();
    for (int slice = 0; slice < 8; slice++) begin
      repeat (2)
        void'(send(random_atomic(slice, 40, 16'h300, random.below(4))));
      void'(send(random_atomic(slice, 42, 16'h300, random.below(4))));
    end
    finish_flush();
    memory_timing(10, 20, 1, 3);
    wait_quiet();

    // A, C and D now hold data of the epoch that this flush closes
    flush();

    // Nothing has changed since, so this drain finds nothing
    flush();
    finish_case();
  endtask

  // random_flush
  // Mixed traffic on three slots of every slice, with flushes under traffic, new-epoch hits to lines
  // being drained, failing CAS and completion stalls. The request link offers a request in a cycle
  // with a chance of 60%.
  int flush_pool_slots [8][$];
  int flush_pool_tags[$];

  function automatic void send_random_flush(int count);
    int slice;
    int slot;
    int line_tag;
    int gap;
    request_t request;
    for (int index = 0; index < count; index++) begin
      slice = random.below(8);
      slot = flush_pool_slots[slice][random.below(flush_pool_slots[slice].size())];
      line_tag = flush_pool_tags[random.below(flush_pool_tags.size())];
      if (random.chance(3))
        request = malformed_request(slice, slot, line_tag, random.below(4), random.below(6));
      else if (random.chance(10))
        request = failing_cas(slice, slot, line_tag);
      else
        request = random_atomic(slice, slot, line_tag, random.below(4));
      gap = 0;
      while (gap < 20 && random.chance(40))
        gap++;
      void'(send(request, gap));
    end
  endfunction

  task automatic test_random_flush();
    memory_timing(8, 40, 1, 4);
    for (int slice = 0; slice < 8; slice++) begin
      flush_pool_slots[slice].delete();
      for (int slot = 0; slot < 3; slot++)
        flush_pool_slots[slice].push_back(random.below(256));
    end
    flush_pool_tags.delete();
    for (int index = 0; index < 3; index++)
      flush_pool_tags.push_back(random.range(1, 16'h7fff));
    cpl_ready_percent = 85;
    for (int round = 0; round < 8; round++) begin
      send_random_flush(160);
      wait_sent();
      wait_cycles(random.range(0, 40));
      start_flush();

      // After a flush with new-epoch traffic the link runs quiet, so that no held completion is still
      // queued when the next flush starts. That case is held_order's.
      if (round % 2 == 1)
        send_random_flush(60);
      finish_flush();
      if (round % 2 == 1)
        wait_quiet();
    end
    finish_case();
  endtask

  // held_order
  // Twelve atomics to line L1 of slice 0 are held by the first flush, and an atomic to line L2 of the
  // same slot, which arrives behind them, waits for a slow fill. The second flush starts while the
  // twelve are still queued behind a stalled completion link, and the L2 atomic executes after it. Its
  // completion must still leave after those of the twelve, which executed first.
  task automatic test_held_order();
    memory_timing(10, 10, 1, 2);
    void'(send(random_atomic(0, 50, 16'h500, 0)));
    wait_quiet();

    start_flush();
    wait_cycles(2);
    cpl_ready_percent = 0;
    for (int index = 0; index < 12; index++)
      void'(send(random_atomic(0, 50, 16'h500, index % 4)));
    wait_cycles(30);
    memory_timing(200, 200, 1, 2);
    void'(send(random_atomic(0, 50, 16'h501, 0)));
    finish_flush();

    start_flush();
    wait_cycles(260);
    cpl_ready_percent = 100;
    memory_timing(10, 10, 1, 2);
    finish_flush();
    finish_case();
  endtask

  // held_wait
  // Atomics of slice 4 are held by a flush and stay queued behind a stalled completion link after its
  // flush_ack. A second flush is requested at once. If it is acknowledged while the link is still
  // stalled, a third one with a slow controller flush is opened before cpl_ready rises. The completions
  // held by the first flush must leave within the wait bound of its flush_ack all the same.
  task automatic test_held_wait();
    int waited;

    memory_timing(10, 10, 1, 2);
    for (int line = 0; line < 4; line++)
      void'(send(random_atomic(4, 90 + line, 16'h520, line)));
    wait_quiet();

    flush_latency(20);
    open_flush();
    cpl_ready_percent = 0;
    for (int index = 0; index < 24; index++)
      void'(send(random_atomic(4, 90 + index % 4, 16'h520, random.below(4)), 0, KIND_PLAIN, random.chance(50)));
    wait_sent();
    finish_flush();

    open_flush();
    waited = 0;
    while (!flush_ack_seen && waited < 300) begin
      @(posedge clk);
      waited++;
    end
    if (flush_ack_seen) begin
      finish_flush();
      flush_latency(1500);
      open_flush();
      wait_cycles(20);
    end
    $display("held_wait: flush %0d open with %0d completions outstanding when cpl_ready rises", flush_acks + 1,
             model.outstanding_count());
    cpl_ready_percent = 100;
    finish_flush();
    flush_latency(4);
    finish_case();
  endtask

  // fabric_reset_log
  // Undo-log reads cut off by hresetn at each hclk edge of the read, with the slice quiet, busy with
  // atomics, or rebuilding held completions. The access in the first hclk cycle after hresetn must get
  // its own data, never the cut read's, and the cut read ends with its own data or not at all.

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

  function automatic logic [31:0] status_value();
    logic [7:0] drained;
    drained = flush_acks > 0 ? 8'hff : 8'h00;
    return {8'h0, 8'(model.epoch), drained, 7'h0, model.epoch > model.flushes_done};
  endfunction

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

  // One round: a LOG_WORD read with hresetn sampled low from its given edge on, and an access whose
  // address phase is sampled at the first hclk edge after hresetn rises. next_kind 0 reads another word
  // of the same entry, 1 STATUS and 2 CPL_COUNT.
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
      void'(send(random_atomic(slice, 40 + random.below(6), 16'h0a1, random.below(4)), gap, KIND_PLAIN, random.chance(50)));
  endfunction

  task automatic test_fabric_reset_log();
    logic [31:0] data;
    bit error;
    int span;
    int edges;
    int slice;
    int round;

    cut_abandoned = 0;
    cut_completed = 0;
    distinct_rounds = 0;
    for (int phase = 0; phase < 3; phase++) begin
      read_edges_min[phase] = 1000;
      read_edges_max[phase] = 0;
      busy_rounds[phase] = 0;
      rounds[phase] = 0;
    end

    // Log entries on every slice, on lines that stay resident
    memory_timing(10, 10, 1, 1);
    for (int index = 0; index < 96; index++)
      void'(send(random_atomic(index % 8, 40 + (index / 8) % 6, 16'h0a1, random.below(4)), random.range(0, 1),
                 KIND_PLAIN, random.chance(50)));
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
      open_flush();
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
    finish_case();
  endtask

  // reset_edges
  // rst_n falls at several points of the clk cycle just after an edge at which chosen outputs are high:
  // a write-back between its beats, a fill request, the controllers' flush, flush_ack, a completion
  // with req_ready, a last write-back beat. The outputs are checked edge by edge while rst_n is low.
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
                 random.chance(60) ? 0 : random.range(1, 3), KIND_PLAIN, random.chance(50)));
    end
  endfunction

  task automatic test_reset_edges();
    real offsets [5] = '{0.12, 0.35, 0.62, 0.8, 0.96};
    int resets;
    int kind;
    int waited;

    for (int index = 0; index < WATCHED; index++)
      high_before[index] = 0;
    resets = reset_count;
    memory_timing(16, 40, 1, 3);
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
      core_reset(CORE_RESET_CLK, CORE_RESET_HCLK, offsets[round % 5] * clk_period_ns - 0.05);
      flush_latency(4);
      wait_sent();

      // Normal operation again: the requests left over and a few atomics on the same lines
      mixed_traffic(16);
      wait_quiet();
    end
    flush();
    model.check(model.check_all_durable());

    $display("%0d core resets, outputs high at the last edge before rst_n fell:", reset_count - resets);
    for (int index = 0; index < WATCHED; index++) begin
      $display("  %-18s %0d", watched_name[index], high_before[index]);
      if (high_before[index] == 0)
        model.fail($sformatf("bench: %s was never high when rst_n fell", watched_name[index]));
    end
    finish_case();
  endtask

  // flush_one_slice
  // Stall cycles that the epoch edge costs on the request link: requests around it all to one slice,
  // and requests spread over the slices, each against the same stream without a flush

  int worst_one_slice;
  int worst_spread;

  // One stream at one request per cycle, started on the given cycle parity. With a flush, the epoch
  // advances at the edge that transfers request edge_at of the stream.
  task automatic run_stream(request_t stream[$], int edge_at, int parity, output int stalls);
    do
      after_edge();
    while ((cycle + 1) % 2 != parity);
    foreach (stream[index])
      void'(send(stream[index], 0, KIND_PLAIN, stream[index].opcode == OP_CAS));
    if (edge_at >= 0) begin
      flush_at_tag = stream[edge_at].tag;
      flush_at_armed = 1;
    end
    stall_cycles = 0;
    measuring = 1;
    wait_sent();
    measuring = 0;
    stalls = int'(stall_cycles);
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
  // without a flush. bounded is clear where the burst's slice must drain old-epoch lines at full rate.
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

    // A long burst that runs the slice at its own rate, all of it in the new epoch, on a slice with
    // nothing of the old epoch to drain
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
    finish_case();
  endtask

  // held_rebuild
  // Held completions rebuilt from the undo log while the slice takes atomics at its own rate, with the
  // link slow, and with further flushes and misses while held completions of the one before still wait

  localparam int HELD_SLICE = 5;

  // Atomics to the held slice's resident lines: runs on one quarter, so that results are forwarded,
  // between atomics spread over the lines
  function automatic void held_traffic(int count, int gap);
    int slot;
    int quarter;
    int run;
    for (int index = 0; index < count; index += run) begin
      slot = 60 + random.below(8);
      quarter = random.below(4);
      run = random.chance(30) ? random.range(2, 4) : 1;
      for (int step = 0; step < run; step++)
        void'(send(random_atomic(HELD_SLICE, slot, 16'h3c0, quarter), gap, KIND_PLAIN, random.chance(50)));
    end
  endfunction

  // The same slots with a hit now and then followed by a miss to another line of its slot, so that a
  // parked miss can replay across the next epoch edge
  function automatic void held_traffic_with_misses(int count, int gap);
    int slot;
    for (int index = 0; index < count; index++) begin
      slot = 60 + random.below(8);
      if (random.chance(15)) begin
        void'(send(random_atomic(HELD_SLICE, slot, 16'h3c0, random.below(4)), gap, KIND_PLAIN, random.chance(50)));
        void'(send(random_atomic(HELD_SLICE, slot, 16'h3c1 + random.below(2), random.below(4)), gap, KIND_PLAIN, random.chance(50)));
      end else begin
        void'(send(random_atomic(HELD_SLICE, slot, 16'h3c0, random.below(4)), gap, KIND_PLAIN, random.chance(50)));
      end
    end
  endfunction

  // A flush that fills the held slice's held queue while its controllers take their time
  task automatic fill_held_queue(string what);
    int stalled;
    accepted_in_flush[HELD_SLICE] = 0;
    flush_stall_cycles = 0;
    open_flush();
    held_traffic(HELD_DEPTH + 40, 1);
    wait_flush_ack();
    stalled = int'(flush_stall_cycles);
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
      open_flush();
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
    finish_case();
  endtask

  // Lines that the held-queue cases hit: count lines of one tag on consecutive slots of each listed slice
  task automatic warm_lines(int first_slice, int last_slice, int first_slot, int count, int line_tag);
    for (int line = 0; line < count; line++)
      for (int slice = first_slice; slice <= last_slice; slice++)
        for (int quarter = 0; quarter < 4; quarter++)
          void'(send(random_atomic(slice, first_slot + line, line_tag, quarter), 0));
    wait_quiet();
  endtask

  // The controllers lower their acknowledges after the given time from now on. Called once they have
  // taken the flush request, so that a slow flush can still end its handshake at once.
  task automatic quick_ack_drop(int cycles);
    while (mem_flush_requests() != 8'hff)
      @(posedge clk);
    wait_cycles(1);
    flush_latency(cycles);
  endtask

  function automatic void check_held_full(string what, int first_slice, int last_slice);
    for (int slice = first_slice; slice <= last_slice; slice++)
      if (accepted_in_flush[slice] < HELD_DEPTH)
        model.fail($sformatf("bench: %s took %0d new-epoch atomics to slice %0d, too few to fill its held queue",
                             what, accepted_in_flush[slice], slice));
  endfunction

  // held_full
  // Every slice holds 64 completions at flush_ack, with a new-epoch miss whose fill came during the
  // flush and its parked followers, and requests waiting in the ingress queue and the port. The next
  // flush is raised at the first cycle the handshake allows, with requests queued to every slice.

  // Cycles with cpl_ready high from the second flush_req to its flush_ack. The marker waits for up to
  // 656 such cycles behind the held queue, and the drain of a few lines per slice follows.
  localparam int BACK_TO_BACK_FLUSH_LIMIT = 1000;

  task automatic held_full_round(int round, int ready_percent);
    longint ready_start;
    longint waited;

    cpl_ready_percent = ready_percent;
    memory_timing(10, 10, 1, 2);
    warm_lines(0, 7, 100, 8, 16'h600);

    // New-epoch miss and five followers per slice first, then the hits that fill the held queue
    // before the fill returns
    memory_timing(600, 600, 1, 2);
    flush_latency(800);
    for (int slice = 0; slice < 8; slice++)
      accepted_in_flush[slice] = 0;
    flush_stall_cycles = 0;
    open_flush();
    for (int index = 0; index < 48; index++)
      void'(send(random_atomic(index % 8, 110 + round, 16'h610 + round, index < 8 ? 0 : random.below(4)), 0));
    for (int index = 0; index < 8 * (HELD_DEPTH + 8); index++)
      void'(send(random_atomic(index % 8, 100 + (index / 8) % 8, 16'h600, random.below(4)), 0, KIND_PLAIN,
                 random.chance(50)));
    quick_ack_drop(20);
    wait_flush_ack();
    check_held_full("held_full", 0, 7);
    if (flush_stall_cycles == 0)
      model.fail("bench: held_full did not stall the request link behind the held queues");

    // Second flush at the earliest cycle, with more requests queued to every slice
    memory_timing(10, 10, 1, 2);
    for (int index = 0; index < 64; index++)
      void'(send(random_atomic(index % 8, 100 + random.below(8), 16'h600, random.below(4)), 0, KIND_PLAIN, 1));
    finish_flush(0);
    open_flush();
    ready_start = model.ready_cycles;
    waited = 0;
    while (!flush_ack_seen && waited < FLUSH_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    $display("held_full round %0d: second flush acknowledged %0d cycles after flush_req, %0d of them with cpl_ready high",
             round, waited, model.ready_cycles - ready_start);
    if (model.ready_cycles - ready_start > BACK_TO_BACK_FLUSH_LIMIT)
      model.fail($sformatf("second flush took %0d cycles with cpl_ready high, over %0d", model.ready_cycles - ready_start,
                           BACK_TO_BACK_FLUSH_LIMIT));
    finish_flush();
    wait_quiet();
    cpl_ready_percent = 100;
  endtask

  task automatic test_held_full();
    held_full_round(0, 100);
    held_full_round(1, 50);
    flush_latency(4);
    finish_case();
  endtask

  // held_replay
  // Old-epoch misses in two slots of slice 6 with the fill engine busy with the first, then the marker,
  // a new-epoch miss and enough new-epoch hits to fill the held queue. The flush must finish, and the
  // second old-epoch miss must complete ahead of the new-epoch atomics of its slot.
  localparam int REPLAY_FLUSH_LIMIT = 1500;

  task automatic test_held_replay();
    int waited;

    memory_timing(10, 10, 1, 2);
    warm_lines(6, 6, 20, 8, 16'h620);
    memory_timing(300, 300, 1, 2);
    flush_latency(4);
    void'(send(random_atomic(6, 3, 16'h630, 0), 0));
    void'(send(random_atomic(6, 9, 16'h631, 0), 0));
    void'(send(random_atomic(6, 9, 16'h631, 1), 0));
    wait_sent();
    wait_cycles(4);

    accepted_in_flush[6] = 0;
    open_flush();
    void'(send(random_atomic(6, 5, 16'h632, 0), 0));
    for (int index = 0; index < 3; index++)
      void'(send(random_atomic(6, 9, 16'h631, random.below(4)), 0));
    for (int index = 0; index < HELD_DEPTH + 8; index++)
      void'(send(random_atomic(6, 20 + index % 8, 16'h620, random.below(4)), 0, KIND_PLAIN, random.chance(50)));
    waited = 0;
    while (!flush_ack_seen && waited < REPLAY_FLUSH_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    $display("held_replay: flush acknowledged %0d cycles after flush_req", waited);
    if (!flush_ack_seen)
      model.fail($sformatf("held_replay: flush_ack not seen %0d cycles after flush_req", REPLAY_FLUSH_LIMIT));
    check_held_full("held_replay", 6, 6);
    finish_flush();
    memory_timing(10, 10, 1, 2);
    finish_case();
  endtask

  // held_stall
  // Slice 1 holds 64 completions at flush_ack and cpl_ready falls with it for 2,000 cycles. Request R to
  // slice 1 is transferred at the epoch advance of the next flush, so it is the last of that flush's
  // closed epoch and waits for a held place until cpl_ready rises. That flush_ack must find R's result
  // in the controllers, and every completion must come, in slot order.
  localparam int STALL_CYCLES = 2000;

  task automatic test_held_stall();
    request_t request;
    longint low_start;
    longint ack_cycle;

    memory_timing(10, 10, 1, 2);
    warm_lines(1, 2, 40, 8, 16'h640);
    flush_latency(300);
    accepted_in_flush[1] = 0;
    open_flush();
    for (int index = 0; index < HELD_DEPTH; index++)
      void'(send(random_atomic(1, 40 + index % 8, 16'h640, random.below(4)), 0, KIND_PLAIN, random.chance(50)));
    quick_ack_drop(20);
    wait_flush_ack();
    cpl_ready_percent = 0;
    low_start = cycle;
    check_held_full("held_stall", 1, 1);
    finish_flush(0);

    request = atomic(OP_SWAP, SIZE_64, atomic_addr(1, 40, 16'h640, 2, SIZE_64, 1), random_operand());
    flush_at_tag = send(request, 0);
    flush_at_armed = 1;
    for (int index = 0; index < 8; index++) begin
      void'(send(random_atomic(1, 40 + index % 2, 16'h640, random.below(4)), 0, KIND_PLAIN, 1));
      void'(send(random_atomic(2, 40 + index % 8, 16'h640, random.below(4)), 0, KIND_PLAIN, 1));
    end

    ack_cycle = -1;
    while (cycle < low_start + STALL_CYCLES) begin
      @(posedge clk);
      if (flush_ack_seen && ack_cycle < 0)
        ack_cycle = cycle;
    end
    cpl_ready_percent = 100;
    $display("held_stall: %0d completions outstanding when cpl_ready rose, second flush_ack %s", model.outstanding_count(),
             ack_cycle < 0 ? "after it" : $sformatf("%0d cycles into the stall", ack_cycle - low_start));
    finish_flush();
    flush_latency(4);
    finish_case();
  endtask

  // held_same_line
  // A same-line stream on slice 3 runs through a release. The stream starts at each of six offsets
  // from the flush, with one or two extra held atomics, so that the held queue empties in each issue
  // phase of the stream.
  task automatic test_held_same_line();
    memory_timing(10, 10, 1, 2);
    warm_lines(3, 3, 44, 1, 16'h650);
    for (int extra = 1; extra <= 2; extra++)
      for (int offset = 0; offset < 6; offset++) begin
        flush_latency(30);
        open_flush();
        for (int index = 0; index < extra; index++)
          void'(send(random_atomic(3, 44, 16'h650, random.below(4)), 0, KIND_PLAIN, 1));
        for (int index = 0; index < 60; index++)
          void'(send(atomic(OP_FETCH_ADD, SIZE_64, atomic_addr(3, 44, 16'h650, index % 3 == 0 ? 2 : 1, SIZE_64, index),
                            random_operand()), index == 0 ? 2 + offset : 2, KIND_PLAIN));
        finish_flush(0);
        wait_quiet();
      end
    flush_latency(4);
    finish_case();
  endtask

  // log_epoch
  // A previous-epoch replay records the epoch number in which it was accepted, and an atomic of the
  // current epoch the current number, also across the wrap from 255 to 0
  task automatic log_epoch_round(int slot);
    request_t request;

    memory_timing(200, 200, 1, 2);
    request = atomic(OP_SWAP, SIZE_64, atomic_addr(2, slot, 16'h660, 0, SIZE_64, 0), random_operand());
    void'(send(request, 0));
    wait_sent();
    wait_cycles(4);
    flush();
    wait_quiet();
    check_log(2, 0, 4, 6);
    memory_timing(10, 10, 1, 2);
    void'(send(atomic(OP_SWAP, SIZE_64, atomic_addr(2, slot + 1, 16'h660, 1, SIZE_64, 0), random_operand()), 0));
    wait_quiet();
    check_log(2, 0, 4, 6);
    check_log(2, 1, 5, 5);
  endtask

  task automatic test_log_epoch();
    flush_latency(1);
    repeat (4)
      flush(0);
    log_epoch_round(30);
    while (model.epoch < 255)
      flush(0);
    log_epoch_round(40);
    check_counters("after the epoch wrap");
    flush_latency(4);
    finish_case();
  endtask

  // powerfail_held
  // A power failure 2 cycles after flush_ack with every held queue full and cpl_ready high: the host
  // stops, ends the handshake, forces a flush and reads slice 0's whole undo log
  localparam int POWERFAIL_FILL_LATENCY = 10;

  task automatic test_powerfail_held();
    int waited;
    int holdup_limit;

    memory_timing(POWERFAIL_FILL_LATENCY, POWERFAIL_FILL_LATENCY, 1, 2);
    warm_lines(0, 7, 120, 8, 16'h670);
    for (int index = 0; index < 240; index++)
      void'(send(random_atomic(0, 120 + index % 8, 16'h670, random.below(4)), 0, KIND_PLAIN, random.chance(50)));
    wait_quiet();

    flush_latency(700);
    for (int slice = 0; slice < 8; slice++)
      accepted_in_flush[slice] = 0;
    open_flush();
    for (int index = 0; index < 8 * (HELD_DEPTH + 6); index++)
      void'(send(random_atomic(index % 8, 120 + (index / 8) % 8, 16'h670, random.below(4)), 0, KIND_PLAIN,
                 random.chance(50)));
    quick_ack_drop(4);
    wait_flush_ack();
    wait_cycles(2);
    source.delete();
    check_held_full("powerfail_held", 0, 7);

    // Forced flush
    finish_flush(0);
    open_flush();
    waited = 0;
    while (!flush_ack_seen && waited < FLUSH_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    holdup_limit = 17 * (POWERFAIL_FILL_LATENCY + 12) > 656 ? 17 * (POWERFAIL_FILL_LATENCY + 12) + 1024 : 656 + 1024;
    $display("FIGURE powerfail_held_flush_cycles %0d", waited);
    if (waited > holdup_limit)
      model.fail($sformatf("forced flush took %0d cycles, over the hold-up figure of %0d", waited, holdup_limit));
    finish_flush();
    wait_quiet();
    model.check(model.check_all_durable());

    // Every hit of slice 0 wrote the log in the order of its completions, since no replay passed a held
    // entry, so the model's order stands for the whole log
    model.log_order_valid = 1;
    for (int back = 0; back < LOG_DEPTH; back++)
      check_log(0, back, 5, 5);
    for (int back = 0; back < LOG_DEPTH; back += 32)
      check_log(0, back, 0, 4);
    finish_case(0);
  endtask

  // workload_flush
  // The workload's traffic with two flushes 3,000 cycles apart; the stall cycles of the request link
  // from each flush_req to 800 cycles after its flush_ack are reported
  task automatic workload_flush_stall(int index);
    stall_cycles = 0;
    measuring = 1;
    flush();
    wait_cycles(800);
    measuring = 0;
    $display("FIGURE flush%0d_req_stall_cycles %0d", index, stall_cycles);
  endtask

  task automatic test_workload_flush();
    int per_slice [8];
    int churn [8];
    int slice;
    int line;
    request_t request;

    memory_timing(8, 8, 1, 2);
    for (int index = 0; index < 24; index++)
      for (slice = 0; slice < 8; slice++)
        void'(send(atomic(OP_CAS, SIZE_128, atomic_addr(slice, 7 * index + 1, 16'h100 + index, index % 4, SIZE_128, 0),
                          random_operand()), 1, KIND_PLAIN, 1));
    wait_quiet();

    memory_timing(40, 40, 2, 4);
    flush_latency(250);
    for (slice = 0; slice < 8; slice++) begin
      per_slice[slice] = 0;
      churn[slice] = 0;
    end
    for (int index = 0; index < 5600; index++) begin
      slice = index % 8;
      per_slice[slice]++;
      if (per_slice[slice] % 16 == 0) begin
        churn[slice]++;
        request = atomic(OP_CAS, SIZE_128, atomic_addr(slice, 200 + churn[slice] % 4, 16'h4000 + churn[slice],
                                                      (per_slice[slice] / 3) % 4, SIZE_128, 0), random_operand());
      end else begin
        line = random.below(24);
        request = atomic(OP_CAS, SIZE_128, atomic_addr(slice, 7 * line + 1, 16'h100 + line, (per_slice[slice] / 3) % 4,
                                                      SIZE_128, 0), random_operand());
      end
      void'(send(request, 0, KIND_PLAIN, per_slice[slice] % 4 != 0));
    end
    wait_cycles(300);
    workload_flush_stall(1);
    wait_cycles(2000);
    workload_flush_stall(2);
    flush_latency(4);
    finish_case();
  endtask

  // Settings that every case starts from
  function automatic void case_defaults(string name);
    int name_hash;
    test_name = name;
    name_hash = 0;
    for (int index = 0; index < name.len(); index++)
      name_hash = name_hash * 31 + name[index];
    random = new({32'(seed), 32'(name_hash)});

    // Credits are returned from the controllers' depth at each core reset
    model.memory = new;
    if (name == "backpressure") begin
      model.memory.read_depth = 1;
      model.memory.write_depth = 2;
    end

    cpl_ready_percent = 100;
    cpl_stall_every = 0;
    cpl_stall_left = 0;
    cpl_run_left = 0;
    cpl_ready_period = 0;
    fairness_on = 0;
    malformed_percent = 0;
    compare_hit_percent = 50;
    burst_percent = 50;
    measuring = 0;
    stall_cycles = 0;
    flush_stall_cycles = 0;
    flush_cycles = 0;
    case_accepted = model.accepted;
    case_completed = model.completed;
    case_writebacks = model.writebacks;
    case_fills = model.fills;
    case_early_fills = model.early_fills;
  endfunction

  function automatic bit known_case(string name);
    case (name)
      "workload", "latency", "same_line", "random", "backpressure", "flush", "reset_core", "reset_fabric",
      "reset_min", "ahb", "slot", "powerfail", "evict_clean", "drain_epoch", "random_flush", "held_order",
      "held_wait", "fabric_reset_log", "reset_edges", "flush_one_slice", "held_rebuild", "held_full",
      "held_replay", "held_stall", "held_same_line", "log_epoch", "powerfail_held", "workload_flush":
        return 1;
      default:
        return 0;
    endcase
  endfunction

  task automatic run_case(string name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "same_line": test_same_line();
      "random": test_random();
      "backpressure": test_backpressure();
      "flush": test_flush();
      "reset_core": test_reset_core();
      "reset_fabric": test_reset_fabric();
      "reset_min": test_reset_min();
      "ahb": test_ahb();
      "slot": test_slot();
      "powerfail": test_powerfail();
      "evict_clean": test_evict_clean();
      "drain_epoch": test_drain_epoch();
      "random_flush": test_random_flush();
      "held_order": test_held_order();
      "held_wait": test_held_wait();
      "fabric_reset_log": test_fabric_reset_log();
      "reset_edges": test_reset_edges();
      "flush_one_slice": test_flush_one_slice();
      "held_rebuild": test_held_rebuild();
      "held_full": test_held_full();
      "held_replay": test_held_replay();
      "held_stall": test_held_stall();
      "held_same_line": test_held_same_line();
      "log_epoch": test_log_epoch();
      "powerfail_held": test_powerfail_held();
      "workload_flush": test_workload_flush();
    endcase
  endtask

  // A run is one case or a list of them (+test=NAME,NAME). Each case after the first starts from a core
  // reset, as the first does from the power-on reset.
  initial begin
    string test_list;
    int start;
    model = new;
    if (!$value$plusargs("test=%s", test_list))
      test_list = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("max_errors=%d", model.max_errors));
    start = 0;
    for (int index = 0; index <= test_list.len(); index++)
      if (index == test_list.len() || test_list[index] == ",") begin
        case_names.push_back(test_list.substr(start, index - 1));
        start = index + 1;
      end
    foreach (case_names[index])
      if (!known_case(case_names[index])) begin
        $display("BENCH FAIL no test named %s", case_names[index]);
        $finish;
      end
    case_defaults(case_names[0]);

    // Power-on: the register port serves accesses sampled from the fourth hclk edge after rst_n rises
    while (rst_n !== 1'b1 || hresetn !== 1'b1 || u_ahb.edges < rst_rise_hedge + 3)
      @(posedge clk);
    wait_cycles(2);
    foreach (case_names[index]) begin
      if (index > 0) begin
        case_defaults(case_names[index]);
        core_reset();
        while (u_ahb.edges < rst_rise_hedge + 3)
          @(posedge clk);
        wait_cycles(2);
      end
      run_case(case_names[index]);
    end

    $display("held completions left at most %0d cycles with cpl_ready high after their flush_ack (limit %0d); other completions waited at most %0d such cycles with no flush pending (limit %0d)",
             model.held_wait_max, pac_ref_model::HELD_WAIT_LIMIT, model.free_wait_max, pac_ref_model::FREE_WAIT_LIMIT);
    if (model.errors > 0)
      $display("BENCH FAIL %0d errors, see the first ERROR lines above", model.errors);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
