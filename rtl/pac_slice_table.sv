// In-flight table: atomics that were accepted but could not issue, kept with their whole request.
// Entries of one write-buffer slot leave in arrival order. Each entry records which older entries share its
// slot, and it may replay once all of them have left and either its line is present or it may start a fill.
// The hit bit of every entry on a slot is recomputed when a fill lands there.
module pac_slice_table
  import pac_pkg::*;
#(
  parameter int FWD_DEPTH = FWD_DEPTH_DEFAULT
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     port_rst_n,
  input  logic                     scan_en,
  input  logic                     current_epoch,
  input  logic                     engine_free,
  input  logic                     held_full,

  input  logic [SLOT_WIDTH-1:0]    head_slot,
  output logic [FWD_DEPTH-1:0]     same_slot,
  output logic                     full,
  output logic                     old_busy,

  input  logic                     allocate,
  input  logic [FWD_DEPTH-1:0]     allocate_older,
  input  logic                     allocate_hit,
  input  logic                     allocate_owner,
  input  logic                     allocate_epoch,
  input  logic [LINE_WIDTH-1:0]    allocate_line,
  input  logic [WORD_WIDTH-1:0]    allocate_word,
  input  logic [1:0]               allocate_opcode,
  input  logic [1:0]               allocate_size,
  input  logic [REQ_TAG_WIDTH-1:0] allocate_tag,
  input  logic [OPERAND_WIDTH-1:0] allocate_operand,

  input  logic                     release_entry,
  input  logic                     own_entry,
  input  logic [FWD_DEPTH-1:0]     entry_select,

  input  logic                     fill_update,
  input  logic [SLOT_WIDTH-1:0]    fill_slot,
  input  logic [TAG_WIDTH-1:0]     fill_tag,

  output logic                     pick_found,
  output logic [FWD_DEPTH-1:0]     pick,
  output logic [SLOT_WIDTH-1:0]    pick_slot,
  output logic [1:0]               pick_quarter,
  output logic                     pick_hit,
  output logic                     pick_epoch,

  output logic [LINE_WIDTH-1:0]    read_line,
  output logic [WORD_WIDTH-1:0]    read_word,
  output logic [1:0]               read_opcode,
  output logic [1:0]               read_size,
  output logic [REQ_TAG_WIDTH-1:0] read_tag,
  output logic [OPERAND_WIDTH-1:0] read_operand
);

  logic [FWD_DEPTH-1:0]     valid;
  logic [FWD_DEPTH-1:0]     hit;
  logic [FWD_DEPTH-1:0]     owner;
  logic [FWD_DEPTH-1:0]     epoch;
  logic [FWD_DEPTH-1:0]     older [FWD_DEPTH];
  logic [FWD_DEPTH-1:0]     blocked;
  logic [FWD_DEPTH-1:0]     eligible;
  logic [FWD_DEPTH-1:0]     allocate_select;

  logic [LINE_WIDTH-1:0]    entry_line    [FWD_DEPTH];
  logic [WORD_WIDTH-1:0]    entry_word    [FWD_DEPTH];
  logic [1:0]               entry_opcode  [FWD_DEPTH];
  logic [1:0]               entry_size    [FWD_DEPTH];
  logic [REQ_TAG_WIDTH-1:0] entry_tag     [FWD_DEPTH];
  logic [OPERAND_WIDTH-1:0] entry_operand [FWD_DEPTH];

  // lowest free entry
  always_comb begin
    allocate_select = '0;
    for (int index = FWD_DEPTH - 1; index >= 0; index--) begin
      if (!valid[index]) begin
        allocate_select = '0;
        allocate_select[index] = 1'b1;
      end
    end
  end

  assign full = &valid;
  assign old_busy = |(valid & (epoch ^ {FWD_DEPTH{current_epoch}}));

  for (genvar index = 0; index < FWD_DEPTH; index++) begin : g_entry
    logic entry_clk;
    logic fill_here;

    assign fill_here = fill_update && (entry_line[index][SLOT_WIDTH-1:0] == fill_slot);
    assign same_slot[index] = valid[index] && (entry_line[index][SLOT_WIDTH-1:0] == head_slot);
    assign blocked[index] = |(older[index] & valid);
    // An atomic of the open epoch cannot issue while the held queue is full, and must not hold up the
    // replays of the closed epoch that the flush waits for.
    assign eligible[index] = valid[index] && !blocked[index]
                          && (hit[index] ? !(held_full && (epoch[index] == current_epoch)) : (!owner[index] && engine_free));

    // request payload, written once when the entry is allocated
    pac_clock_gate u_gate (
      .clk      (clk),
      .enable   (allocate && allocate_select[index]),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    logic [LINE_WIDTH-1:0]    line;
    logic [WORD_WIDTH-1:0]    word;
    logic [1:0]               opcode;
    logic [1:0]               size;
    logic [REQ_TAG_WIDTH-1:0] tag;
    logic [OPERAND_WIDTH-1:0] operand;
    logic                     request_epoch;

    always_ff @(posedge entry_clk) begin
      line <= allocate_line;
      word <= allocate_word;
      opcode <= allocate_opcode;
      size <= allocate_size;
      tag <= allocate_tag;
      operand <= allocate_operand;
      request_epoch <= allocate_epoch;
    end

    assign entry_line[index] = line;
    assign entry_word[index] = word;
    assign entry_opcode[index] = opcode;
    assign entry_size[index] = size;
    assign entry_tag[index] = tag;
    assign entry_operand[index] = operand;
    assign epoch[index] = request_epoch;

    // entry state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[index] <= 1'b0;
        owner[index] <= 1'b0;
      end else if (allocate && allocate_select[index]) begin
        valid[index] <= 1'b1;
        owner[index] <= allocate_owner;
      end else begin
        if (release_entry && entry_select[index]) begin
          valid[index] <= 1'b0;
        end
        if (own_entry && entry_select[index]) begin
          owner[index] <= 1'b1;
        end else if (fill_update) begin
          owner[index] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (allocate && allocate_select[index]) begin
        hit[index] <= allocate_hit;
      end else if (fill_here) begin
        hit[index] <= (entry_line[index][LINE_WIDTH-1:SLOT_WIDTH] == fill_tag);
      end
    end

    // older entries of the same slot; a reallocated entry is younger than every other
    always_ff @(posedge clk) begin
      for (int other = 0; other < FWD_DEPTH; other++) begin
        if (allocate && allocate_select[index]) begin
          older[index][other] <= allocate_older[other];
        end else if (allocate && allocate_select[other]) begin
          older[index][other] <= 1'b0;
        end
      end
    end
  end

  // replay choice: lowest eligible entry
  always_comb begin
    pick = '0;
    for (int index = FWD_DEPTH - 1; index >= 0; index--) begin
      if (eligible[index]) begin
        pick = '0;
        pick[index] = 1'b1;
      end
    end
  end

  assign pick_found = |eligible;

  always_comb begin
    pick_slot = '0;
    pick_quarter = '0;
    pick_hit = 1'b0;
    pick_epoch = 1'b0;
    for (int index = 0; index < FWD_DEPTH; index++) begin
      if (pick[index]) begin
        pick_slot = pick_slot | entry_line[index][SLOT_WIDTH-1:0];
        pick_quarter = pick_quarter | entry_word[index][3:2];
        pick_hit = pick_hit | hit[index];
        pick_epoch = pick_epoch | epoch[index];
      end
    end
  end

  // payload of the selected entry
  always_comb begin
    read_line = '0;
    read_word = '0;
    read_opcode = '0;
    read_size = '0;
    read_tag = '0;
    read_operand = '0;
    for (int index = 0; index < FWD_DEPTH; index++) begin
      if (entry_select[index]) begin
        read_line = read_line | entry_line[index];
        read_word = read_word | entry_word[index];
        read_opcode = read_opcode | entry_opcode[index];
        read_size = read_size | entry_size[index];
        read_tag = read_tag | entry_tag[index];
        read_operand = read_operand | entry_operand[index];
      end
    end
  end

  // Checks start after the first reset, which reaches the slice a few cycles after power-on
  bit checks_on = 1'b0;
  always @(posedge clk) checks_on <= checks_on || port_rst_n === 1'b0;

  allocate_not_full : assert property (@(posedge clk) disable iff (port_rst_n !== 1'b1 || !checks_on) !allocate || !full);

endmodule
