// Issue control of the slice. Atomics issue only in even cycles, so quarter reads fall on even cycles and the
// writes three cycles later on odd ones. In each odd cycle we choose the next candidate (a parked replay first,
// else the ingress head), look the head up in the directory and the in-flight table, and register the result.
// The even cycle then only combines registered flags: issue, park, start a fill, take a flush marker, or wait.
module pac_slice_issue
  import pac_pkg::*;
#(
  parameter int FWD_DEPTH = FWD_DEPTH_DEFAULT
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     port_rst_n,
  output logic                     even,

  input  logic                     head_valid,
  input  logic [SLOT_WIDTH-1:0]    next_head_slot,
  input  logic                     head_mark,
  input  logic                     head_bad,
  input  logic [LINE_WIDTH-1:0]    head_line,
  input  logic [WORD_WIDTH-1:0]    head_word,
  input  logic [1:0]               head_opcode,
  input  logic [1:0]               head_size,
  input  logic [REQ_TAG_WIDTH-1:0] head_tag,
  input  logic [OPERAND_WIDTH-1:0] head_operand,
  output logic                     head_pop,

  input  logic [FWD_DEPTH-1:0]     same_slot,
  input  logic                     table_full,
  input  logic                     pick_found,
  input  logic [FWD_DEPTH-1:0]     pick,
  input  logic [SLOT_WIDTH-1:0]    pick_slot,
  input  logic [1:0]               pick_quarter,
  input  logic                     pick_hit,
  input  logic                     pick_epoch,
  input  logic [LINE_WIDTH-1:0]    entry_line,
  input  logic [WORD_WIDTH-1:0]    entry_word,
  input  logic [1:0]               entry_opcode,
  input  logic [1:0]               entry_size,
  input  logic [REQ_TAG_WIDTH-1:0] entry_tag,
  input  logic [OPERAND_WIDTH-1:0] entry_operand,
  output logic                     allocate,
  output logic [FWD_DEPTH-1:0]     allocate_older,
  output logic                     allocate_hit,
  output logic                     allocate_owner,
  output logic                     allocate_epoch,
  output logic                     release_entry,
  output logic                     own_entry,
  output logic [FWD_DEPTH-1:0]     entry_select,

  output logic [SLOTS-1:0]         directory_select,
  input  logic [TAG_WIDTH-1:0]     directory_tag,
  input  logic                     directory_valid,
  output logic                     mark_dirty,
  output logic [SLOT_WIDTH-1:0]    mark_slot,
  output logic                     mark_epoch,

  input  logic                     engine_free,
  input  logic                     engine_wants_skip,
  input  logic [SLOT_WIDTH-1:0]    engine_slot,
  output logic                     skip,
  output logic                     miss_start,
  output logic [LINE_WIDTH-1:0]    miss_line,
  output logic                     engine_slot_written,

  input  logic                     current_epoch,
  input  logic                     pending,
  output logic                     take_marker,

  input  logic                     out_space,
  input  logic                     held_space,
  input  logic                     held_busy,
  output logic                     reserve_out,
  output logic                     reserve_held,

  input  logic                     stage_atomic,
  input  logic [SLOT_WIDTH-1:0]    stage_slot,
  input  logic [1:0]               stage_quarter,

  output logic                     buffer_read,
  output logic [SLOT_WIDTH-1:0]    buffer_slot,
  output logic [1:0]               buffer_quarter,

  output logic                     issue,
  output logic                     issue_bad,
  output logic [LINE_WIDTH-1:0]    issue_line,
  output logic [WORD_WIDTH-1:0]    issue_word,
  output logic [1:0]               issue_opcode,
  output logic [1:0]               issue_size,
  output logic [REQ_TAG_WIDTH-1:0] issue_tag,
  output logic [OPERAND_WIDTH-1:0] issue_operand,
  output logic                     issue_epoch,
  output logic                     issue_held,
  output logic                     issue_forward
);

  logic                     phase;
  logic                     candidate_valid;
  logic                     candidate_replay;
  logic [FWD_DEPTH-1:0]     candidate_select;
  logic [SLOT_WIDTH-1:0]    candidate_slot;
  logic [1:0]               candidate_quarter;
  logic                     candidate_blocked;
  logic                     candidate_mark;
  logic                     candidate_bad;
  logic                     candidate_epoch;
  logic [FWD_DEPTH-1:0]     candidate_same_slot;
  logic                     skip_next;
  logic                     candidate_pick_hit;
  logic [TAG_WIDTH-1:0]     candidate_directory_tag;
  logic                     candidate_directory_valid;
  logic                     candidate_hit;

  logic                     decide;
  logic                     atomic;
  logic                     engine_hold;
  logic                     held_bound;
  logic                     credit;
  logic                     issue_hit;
  logic                     park;
  logic                     park_owner;

  // cycle parity
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  assign even = !phase;

  // Directory port: engine in even cycles, ingress head in odd cycles. The select is decoded a cycle
  // early, so the read is only the wide AND-OR.
  logic [SLOT_WIDTH-1:0] directory_slot;

  assign directory_slot = even ? next_head_slot : engine_slot;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      directory_select[slot] <= (directory_slot == SLOT_WIDTH'(slot));
    end
  end

  // The engine may take an even cycle only when the atomic issued two cycles before is not on its slot,
  // because that atomic still writes the slot in the next odd cycle.
  assign skip_next = engine_wants_skip && !(stage_atomic && (stage_slot == engine_slot));

  // candidate for the next even cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      skip <= 1'b0;
    end else begin
      candidate_valid <= !even && (pick_found || head_valid);
      skip <= !even && skip_next;
    end
  end

  always_ff @(posedge clk) begin
    candidate_replay <= pick_found;
    candidate_select <= pick;
    candidate_slot <= pick_found ? pick_slot : head_line[SLOT_WIDTH-1:0];
    candidate_quarter <= pick_found ? pick_quarter : head_word[3:2];
    candidate_pick_hit <= pick_hit;
    candidate_directory_tag <= directory_tag;
    candidate_directory_valid <= directory_valid;
    candidate_blocked <= !pick_found && (|same_slot);
    candidate_mark <= !pick_found && head_mark;
    candidate_bad <= !pick_found && head_bad;
    candidate_epoch <= pick_found ? pick_epoch : current_epoch;
    candidate_same_slot <= same_slot;
  end

  // The tag compare of the head is left to the even cycle, which keeps the directory read alone in the odd cycle.
  assign candidate_hit = candidate_replay ? candidate_pick_hit
                       : (candidate_directory_valid && (candidate_directory_tag == head_line[LINE_WIDTH-1:SLOT_WIDTH]));

  // decision in the even cycle
  assign decide = even && candidate_valid && !skip;
  assign atomic = !candidate_mark && !candidate_bad;
  assign engine_hold = engine_wants_skip && (candidate_slot == engine_slot);
  assign held_bound = (candidate_epoch == current_epoch) && (pending || held_busy);
  assign credit = held_bound ? held_space : out_space;

  assign issue_hit = decide && atomic && candidate_hit && !candidate_blocked && !engine_hold && credit;
  assign issue_bad = decide && candidate_bad && credit;
  // A marker waits at the head until the last flush's held completions have all left. The held queue then
  // only ever holds completions of the current epoch, and none of an older epoch can be passed by a
  // replay of its slot.
  assign take_marker = decide && candidate_mark && !held_busy;
  assign park = decide && atomic && !candidate_replay && (!candidate_hit || candidate_blocked) && !table_full;
  assign park_owner = !candidate_hit && !candidate_blocked && engine_free;
  assign own_entry = decide && atomic && candidate_replay && !candidate_hit && engine_free;

  assign issue = issue_hit || issue_bad;
  assign head_pop = ((issue || park) && !candidate_replay) || take_marker;
  assign release_entry = issue_hit && candidate_replay;
  assign entry_select = candidate_select;

  assign allocate = park;
  assign allocate_older = candidate_same_slot;
  assign allocate_hit = candidate_hit;
  assign allocate_owner = park_owner;
  assign allocate_epoch = current_epoch;

  assign mark_dirty = issue_hit;
  assign mark_slot = candidate_slot;
  assign mark_epoch = candidate_epoch;

  assign miss_start = (park && park_owner) || own_entry;
  assign miss_line = candidate_replay ? entry_line : head_line;
  assign engine_slot_written = issue_hit && (candidate_slot == engine_slot);

  assign reserve_out = issue && !held_bound;
  assign reserve_held = issue && held_bound;

  // speculative quarter read for the candidate
  assign buffer_read = even && candidate_valid && !skip && atomic;
  assign buffer_slot = candidate_slot;
  assign buffer_quarter = candidate_quarter;

  // request to the execute pipeline
  assign issue_line = candidate_replay ? entry_line : head_line;
  assign issue_word = candidate_replay ? entry_word : head_word;
  assign issue_opcode = candidate_replay ? entry_opcode : head_opcode;
  assign issue_size = candidate_replay ? entry_size : head_size;
  assign issue_tag = candidate_replay ? entry_tag : head_tag;
  assign issue_operand = candidate_replay ? entry_operand : head_operand;
  assign issue_epoch = candidate_epoch;
  assign issue_held = held_bound;
  assign issue_forward = stage_atomic && (stage_slot == candidate_slot) && (stage_quarter == candidate_quarter);

  // Checks start after the first reset, which reaches the slice a few cycles after power-on
  bit checks_on = 1'b0;
  always @(posedge clk) checks_on <= checks_on || port_rst_n === 1'b0;

  // The engine reads or fills a slot only while no atomic of that slot is between issue and write.
  // A drain write-back therefore sees every earlier write, and only later matches keep the line dirty.
  slot_quiet : assert property (@(posedge clk) disable iff (port_rst_n !== 1'b1 || !checks_on) !(skip && stage_atomic && (stage_slot == engine_slot)));

  // only one flush is open at a time, and it starts with an empty held queue
  one_flush : assert property (@(posedge clk) disable iff (port_rst_n !== 1'b1 || !checks_on) !take_marker || !pending);
  held_empty_at_marker : assert property (@(posedge clk) disable iff (port_rst_n !== 1'b1 || !checks_on) !take_marker || !held_busy);

endmodule
