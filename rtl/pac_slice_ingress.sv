// Ingress queue of the slice: four requests in arrival order, with a registered ready.
module pac_slice_ingress
  import pac_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     port_rst_n,
  input  logic                     scan_en,

  input  logic                     in_valid,
  output logic                     in_ready,
  input  logic                     in_mark,
  input  logic [LINE_WIDTH-1:0]    in_line,
  input  logic [WORD_WIDTH-1:0]    in_word,
  input  logic [1:0]               in_opcode,
  input  logic [1:0]               in_size,
  input  logic [REQ_TAG_WIDTH-1:0] in_tag,
  input  logic [OPERAND_WIDTH-1:0] in_operand,
  input  logic                     in_bad,

  input  logic                     pop,
  output logic                     mark_accepted,
  output logic [SLOT_WIDTH-1:0]    next_head_slot,
  output logic                     head_valid,
  output logic                     head_mark,
  output logic                     head_bad,
  output logic [LINE_WIDTH-1:0]    head_line,
  output logic [WORD_WIDTH-1:0]    head_word,
  output logic [1:0]               head_opcode,
  output logic [1:0]               head_size,
  output logic [REQ_TAG_WIDTH-1:0] head_tag,
  output logic [OPERAND_WIDTH-1:0] head_operand
);

  localparam int DEPTH = INGRESS_DEPTH;
  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [POINTER_WIDTH-1:0] head_pointer;
  logic [POINTER_WIDTH-1:0] tail_pointer;
  logic [POINTER_WIDTH:0]   count;
  logic [POINTER_WIDTH:0]   count_next;
  logic                     push;
  logic                     pop_taken;

  logic                     entry_mark    [DEPTH];
  logic                     entry_bad     [DEPTH];
  logic [LINE_WIDTH-1:0]    entry_line    [DEPTH];
  logic [WORD_WIDTH-1:0]    entry_word    [DEPTH];
  logic [1:0]               entry_opcode  [DEPTH];
  logic [1:0]               entry_size    [DEPTH];
  logic [REQ_TAG_WIDTH-1:0] entry_tag     [DEPTH];
  logic [OPERAND_WIDTH-1:0] entry_operand [DEPTH];

  assign push = in_valid && port_rst_n;
  assign mark_accepted = push && in_mark;
  assign pop_taken = pop && head_valid;
  assign count_next = count + POINTER_WIDTH'(push) - POINTER_WIDTH'(pop_taken);

  // pointers and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_pointer <= '0;
      tail_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail_pointer <= tail_pointer + 1'b1;
      end
      if (pop_taken) begin
        head_pointer <= head_pointer + 1'b1;
      end
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= (count_next <= (POINTER_WIDTH + 1)'(DEPTH - 2));
    end
  end

  // entry storage, one gated clock per entry
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;

    pac_clock_gate u_gate (
      .clk      (clk),
      .enable   (push && (tail_pointer == POINTER_WIDTH'(index))),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    logic                     mark;
    logic                     bad;
    logic [LINE_WIDTH-1:0]    line;
    logic [WORD_WIDTH-1:0]    word;
    logic [1:0]               opcode;
    logic [1:0]               size;
    logic [REQ_TAG_WIDTH-1:0] tag;
    logic [OPERAND_WIDTH-1:0] operand;

    always_ff @(posedge entry_clk) begin
      mark <= in_mark;
      // The other fields of a marker beat are not driven, so its bad flag is cleared here.
      bad <= in_bad && !in_mark;
      line <= in_line;
      word <= in_word;
      opcode <= in_opcode;
      size <= in_size;
      tag <= in_tag;
      operand <= in_operand;
    end

    assign entry_mark[index] = mark;
    assign entry_bad[index] = bad;
    assign entry_line[index] = line;
    assign entry_word[index] = word;
    assign entry_opcode[index] = opcode;
    assign entry_size[index] = size;
    assign entry_tag[index] = tag;
    assign entry_operand[index] = operand;
  end

  // head of the queue
  assign head_valid = (count != '0);
  assign head_mark = entry_mark[head_pointer];
  assign head_bad = entry_bad[head_pointer];
  assign head_line = entry_line[head_pointer];
  assign head_word = entry_word[head_pointer];
  assign head_opcode = entry_opcode[head_pointer];
  assign head_size = entry_size[head_pointer];
  assign head_tag = entry_tag[head_pointer];
  assign head_operand = entry_operand[head_pointer];

  // slot of the head in the next cycle, for a registered directory address
  logic [POINTER_WIDTH-1:0] second_pointer;

  assign second_pointer = head_pointer + 1'b1;

  always_comb begin
    if (count > (POINTER_WIDTH + 1)'(1)) begin
      next_head_slot = pop_taken ? entry_line[second_pointer][SLOT_WIDTH-1:0] : head_line[SLOT_WIDTH-1:0];
    end else if (count == (POINTER_WIDTH + 1)'(1)) begin
      next_head_slot = pop_taken ? in_line[SLOT_WIDTH-1:0] : head_line[SLOT_WIDTH-1:0];
    end else begin
      next_head_slot = in_line[SLOT_WIDTH-1:0];
    end
  end

  // Checks start after the first reset, which reaches the slice a few cycles after power-on
  bit checks_on = 1'b0;
  always @(posedge clk) checks_on <= checks_on || port_rst_n === 1'b0;

  // the top sends only while in_ready was high
  no_overflow : assert property (@(posedge clk) disable iff (port_rst_n !== 1'b1 || !checks_on) !in_valid || (count != (POINTER_WIDTH + 1)'(DEPTH)));

endmodule
