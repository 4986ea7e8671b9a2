// DRAM controller model for one slice's memory links

module pac_mem_ctrl #(
  parameter int SLICE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rd_valid,
  input  logic [30:0]  rd_line,
  output logic         rd_credit,
  output logic         fill_valid,
  output logic [255:0] fill_data,
  input  logic         wr_valid,
  input  logic [30:0]  wr_line,
  input  logic [255:0] wr_data,
  input  logic         wr_last,
  output logic         wr_credit,
  input  logic         flush_req,
  output logic         flush_ack
);
  import pac_ref_pkg::*;

  typedef struct {
    logic [30:0] line;
    longint due;
  } fill_t;

  pac_random random;
  longint cycle;
  bit in_reset;

  // Credits
  int read_held;
  int write_held;
  int read_depth;
  int write_depth;
  longint read_credit_due[$];
  longint write_credit_due[$];

  // Fills
  fill_t fills[$];
  int fill_beat;
  logic [511:0] fill_line_data;
  logic [30:0] fill_line;

  // Write-back beats
  bit write_second;
  logic [30:0] write_line;
  logic [255:0] write_low;

  // Flush handshake
  bit flush_seen;
  longint flush_ack_due;
  longint flush_drop_due;

  // Next values of the outputs
  logic next_rd_credit;
  logic next_wr_credit;
  logic next_fill_valid;
  logic [255:0] next_fill_data;
  logic next_flush_ack;

  initial begin
    rd_credit = 0;
    wr_credit = 0;
    fill_valid = 0;
    fill_data = '0;
    flush_ack = 0;
    next_rd_credit = 0;
    next_wr_credit = 0;
    next_fill_valid = 0;
    next_fill_data = '0;
    next_flush_ack = 0;
    cycle = 0;
    in_reset = 1;
    random = new(64'h6d656d00 + SLICE);
    clear();
  end

  function automatic void clear();
    read_held = 0;
    write_held = 0;
    read_credit_due.delete();
    write_credit_due.delete();
    fills.delete();
    fill_beat = 0;
    write_second = 0;
    flush_seen = 0;
    flush_ack_due = -1;
    flush_drop_due = -1;
    next_rd_credit = 0;
    next_wr_credit = 0;
    next_fill_valid = 0;
    next_flush_ack = 0;
  endfunction

  function automatic longint later(int low, int high);
    return cycle + random.range(low, high);
  endfunction

  function automatic bit judged(logic value, string name);
    if ($isunknown(value)) begin
      model.fail($sformatf("slice %0d: %s is unknown", SLICE, name));
      return 0;
    end
    return value;
  endfunction

  // Sample at the falling edge and drive the next outputs there
  always @(negedge clk) begin
    cycle++;
    if (model != null && !rst_n) begin
      if (!in_reset)
        clear();
      in_reset = 1;
      if (model.core_quiet) begin
        if (rd_valid !== 1'b0 || wr_valid !== 1'b0)
          model.fail($sformatf("slice %0d: memory request while the core is in reset (rd_valid %b wr_valid %b)",
                               SLICE, rd_valid, wr_valid));
        if (flush_req !== 1'b0)
          model.fail($sformatf("slice %0d: mem_flush_req is %b while the core is in reset", SLICE, flush_req));
      end
    end else if (model != null) begin
      if (in_reset) begin
        in_reset = 0;
        read_depth = model.memory.read_depth;
        write_depth = model.memory.write_depth;
        for (int credit = 0; credit < read_depth; credit++)
          read_credit_due.push_back(cycle + model.memory.credit_start + credit);
        for (int credit = 0; credit < write_depth; credit++)
          write_credit_due.push_back(cycle + model.memory.credit_start + credit);
      end
      if (model.core_judged)
        step();
    end
    rd_credit <= next_rd_credit;
    wr_credit <= next_wr_credit;
    fill_valid <= next_fill_valid;
    fill_data <= next_fill_data;
    flush_ack <= next_flush_ack;
  end

  function automatic void step();
    // Credits taken by the slice in the coming edge
    if (judged(rd_valid, "mem_rd_valid")) begin
      if ($isunknown(rd_line))
        model.fail($sformatf("slice %0d: mem_rd_line is unknown", SLICE));
      if (read_held <= 0)
        model.fail($sformatf("slice %0d: fill request for line %h without a read credit", SLICE, rd_line));
      if (fills.size() > 0 || fill_beat != 0)
        model.fail($sformatf("slice %0d: fill request for line %h while another fill is outstanding", SLICE, rd_line));
      read_held--;

      // R4: the line that this fill replaces must be in the controller
      // before any atomic on the new line completes
      model.check(model.check_refill(SLICE, rd_line));
      fills.push_back('{line: rd_line, due: later(model.memory.fill_latency_min, model.memory.fill_latency_max)});
    end

    if (judged(wr_valid, "mem_wr_valid")) begin
      if ($isunknown({wr_line, wr_last}) || $isunknown(wr_data))
        model.fail($sformatf("slice %0d: write-back beat with unknown line, data or last", SLICE));
      if (write_held <= 0)
        model.fail($sformatf("slice %0d: write-back beat without a write credit", SLICE));
      write_held--;
      write_credit_due.push_back(later(model.memory.credit_latency_min, model.memory.credit_latency_max));
      if (!write_second) begin
        if (wr_last)
          model.fail($sformatf("slice %0d: write-back of line %h starts with mem_wr_last", SLICE, wr_line));
        write_line = wr_line;
        write_low = wr_data;
        write_second = 1;
      end else begin
        if (!wr_last)
          model.fail($sformatf("slice %0d: second write-back beat of line %h without mem_wr_last", SLICE, write_line));
        if (wr_line != write_line)
          model.fail($sformatf("slice %0d: write-back beats name lines %h and %h", SLICE, write_line, wr_line));
        model.check(model.commit_writeback(SLICE, write_line, {wr_data, write_low}));
        write_second = 0;
      end
    end

    // Flush handshake
    if (judged(flush_req, "mem_flush_req") && !flush_seen) begin
      if (flush_ack || flush_drop_due >= 0)
        model.fail($sformatf("slice %0d: mem_flush_req rose before mem_flush_ack fell", SLICE));
      flush_seen = 1;
      model.check(model.check_durable(SLICE));
      flush_ack_due = later(model.memory.flush_latency_min, model.memory.flush_latency_max);
    end else if (!flush_req && flush_seen) begin
      if (!flush_ack)
        model.fail($sformatf("slice %0d: mem_flush_req fell before mem_flush_ack rose", SLICE));
      flush_seen = 0;
      flush_drop_due = later(model.memory.flush_latency_min, model.memory.flush_latency_max);
    end
    next_flush_ack = flush_ack;
    if (flush_ack_due >= 0 && cycle >= flush_ack_due) begin
      next_flush_ack = 1;
      flush_ack_due = -1;
    end
    if (flush_drop_due >= 0 && cycle >= flush_drop_due) begin
      next_flush_ack = 0;
      flush_drop_due = -1;
    end

    // Fill beats, two per line in request order, with idle cycles between
    // them when the test asks for it
    next_fill_valid = 0;
    if (fill_beat == 1) begin
      if (!random.chance(model.memory.fill_gap_percent)) begin
        next_fill_valid = 1;
        next_fill_data = fill_line_data[511:256];
        fill_beat = 0;
        model.fill_delivered(SLICE, fill_line);
        read_credit_due.push_back(later(model.memory.credit_latency_min, model.memory.credit_latency_max));
      end
    end else if (fills.size() > 0 && cycle >= fills[0].due) begin
      fill_line = fills[0].line;
      fill_line_data = model.dram_line(SLICE, fills[0].line);
      if (write_second && write_line == fills[0].line)
        fill_line_data[255:0] = write_low;
      void'(fills.pop_front());
      next_fill_valid = 1;
      next_fill_data = fill_line_data[255:0];
      fill_beat = 1;
    end

    // One credit of each kind per cycle
    next_rd_credit = 0;
    if (read_credit_due.size() > 0 && take_due(read_credit_due)) begin
      next_rd_credit = 1;
      read_held++;
      if (read_held > read_depth)
        model.fail($sformatf("slice %0d: controller model over-returned read credits", SLICE));
    end
    next_wr_credit = 0;
    if (write_credit_due.size() > 0 && take_due(write_credit_due)) begin
      next_wr_credit = 1;
      write_held++;
    end
  endfunction

  // Removes the earliest entry if it is due
  function automatic bit take_due(ref longint due[$]);
    int earliest;
    earliest = 0;
    foreach (due[index])
      if (due[index] < due[earliest])
        earliest = index;
    if (due[earliest] > cycle)
      return 0;
    due.delete(earliest);
    return 1;
  endfunction

endmodule
