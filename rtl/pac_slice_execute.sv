// Read, execute and write stages of an atomic. The old quarter comes from the write buffer or, for
// back-to-back atomics to one quarter, from the result of the previous atomic. The operands are spread over
// the 32-bit lanes at issue, so execute is one lane-wise add or compare and a lane select. The undo log is
// written in execute and the quarter one cycle later.
module pac_slice_execute
  import pac_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       even,
  input  logic                       current_epoch,
  input  logic [EPOCH_WIDTH-1:0]     epoch_count,

  input  logic                       issue,
  input  logic                       issue_bad,
  input  logic [LINE_WIDTH-1:0]      issue_line,
  input  logic [WORD_WIDTH-1:0]      issue_word,
  input  logic [1:0]                 issue_opcode,
  input  logic [1:0]                 issue_size,
  input  logic [REQ_TAG_WIDTH-1:0]   issue_tag,
  input  logic [OPERAND_WIDTH-1:0]   issue_operand,
  input  logic                       issue_epoch,
  input  logic                       issue_held,
  input  logic                       issue_forward,

  output logic                       stage_atomic,
  output logic [SLOT_WIDTH-1:0]      stage_slot,
  output logic [1:0]                 stage_quarter,
  output logic                       old_busy,

  input  logic [QUARTER_WIDTH-1:0]   buffer_data [4],
  output logic                       buffer_write,
  output logic [SLOT_WIDTH-1:0]      buffer_write_slot,
  output logic [1:0]                 buffer_write_quarter,
  output logic [QUARTER_WIDTH-1:0]   buffer_write_data,

  input  logic [LOG_INDEX_WIDTH-1:0] log_pointer,
  output logic                       log_write,
  output logic [QUARTER_WIDTH-1:0]   log_write_data,
  output logic [63:0]                log_write_meta,

  output logic                       complete,
  output logic                       complete_held,
  output logic                       complete_bad,
  output logic [CPL_WIDTH-1:0]       complete_data,
  output logic [REQ_TAG_WIDTH-1:0]   complete_tag,
  output logic [1:0]                 complete_size,
  output logic [1:0]                 complete_lane,
  output logic                       complete_match,
  output logic [LOG_INDEX_WIDTH-1:0] complete_log_index
);

  // stage one: read and execute
  logic                       first_valid;
  logic                       first_bad;
  logic [LINE_WIDTH-1:0]      first_line;
  logic [WORD_WIDTH-1:0]      first_word;
  logic [1:0]                 first_opcode;
  logic [1:0]                 first_size;
  logic [REQ_TAG_WIDTH-1:0]   first_tag;
  logic                       first_epoch;
  logic                       first_held;
  logic                       first_forward;
  logic [QUARTER_WIDTH-1:0]   first_value;
  logic [QUARTER_WIDTH-1:0]   first_swap;
  logic [3:0]                 first_lanes;
  logic                       first_clk;

  // stage two: write and complete
  logic                       second_valid;
  logic                       second_bad;
  logic [SLOT_WIDTH-1:0]      second_slot;
  logic [1:0]                 second_quarter;
  logic [1:0]                 second_lane;
  logic [1:0]                 second_size;
  logic [REQ_TAG_WIDTH-1:0]   second_tag;
  logic [QUARTER_WIDTH-1:0]   second_result;
  logic                       second_match;
  logic                       second_held;
  logic [LOG_INDEX_WIDTH-1:0] second_log_index;
  logic                       second_clk;

  logic [QUARTER_WIDTH-1:0]   old_value;
  logic                       old_clk;

  logic [QUARTER_WIDTH-1:0]   spread_value;
  logic [QUARTER_WIDTH-1:0]   spread_swap;
  logic [3:0]                 spread_lanes;

  // operand lanes at issue
  always_comb begin
    case (issue_size)
      SIZE_32: begin
        spread_value = {4{issue_operand[31:0]}};
        spread_swap = {4{issue_operand[159:128]}};
        spread_lanes = 4'b0001 << issue_word[1:0];
      end
      SIZE_64: begin
        spread_value = {2{issue_operand[63:0]}};
        spread_swap = {2{issue_operand[191:128]}};
        spread_lanes = issue_word[1] ? 4'b1100 : 4'b0011;
      end
      default: begin
        spread_value = issue_operand[127:0];
        spread_swap = issue_operand[255:128];
        spread_lanes = 4'b1111;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end else if (even) begin
      first_valid <= issue;
    end
  end

  pac_clock_gate u_first_gate (
    .clk      (clk),
    .enable   (even && issue),
    .scan_en  (scan_en),
    .gated_clk(first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_bad <= issue_bad;
    first_line <= issue_line;
    first_word <= issue_word;
    first_opcode <= issue_opcode;
    first_size <= issue_size;
    first_tag <= issue_tag;
    first_epoch <= issue_epoch;
    first_held <= issue_held;
    first_forward <= issue_forward;
    first_value <= spread_value;
    first_swap <= spread_swap;
    first_lanes <= spread_lanes;
  end

  assign stage_atomic = first_valid && !first_bad;
  assign stage_slot = first_line[SLOT_WIDTH-1:0];
  assign stage_quarter = first_word[3:2];

  // read stage: old quarter from the write buffer or from the previous result
  pac_clock_gate u_old_gate (
    .clk      (clk),
    .enable   (!even && stage_atomic),
    .scan_en  (scan_en),
    .gated_clk(old_clk)
  );

  always_ff @(posedge old_clk) begin
    old_value <= first_forward ? second_result : buffer_data[first_word[3:2]];
  end

  // execute stage
  logic [31:0]              old_lane  [4];
  logic [31:0]              sum_lane  [4];
  logic [31:0]              new_lane  [4];
  logic [3:0]               equal_lane;
  // bit 32 of each sum is the spare bit and is not read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [64:0]              sum_low;
  logic [64:0]              sum_high;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                     carry_across;
  logic                     compare_match;
  logic [QUARTER_WIDTH-1:0] result;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      old_lane[lane] = old_value[32*lane +: 32];
      equal_lane[lane] = (old_value[32*lane +: 32] == first_value[32*lane +: 32]);
    end
  end

  // Two 64-bit adders, each with a spare bit between its 32-bit lanes. The spare bit of the old value is one
  // for a 64-bit operand, so it passes the carry on, and zero otherwise, so it stops the carry.
  assign carry_across = (first_size == SIZE_64);
  assign sum_low = {old_lane[1], carry_across, old_lane[0]} + {first_value[63:32], 1'b0, first_value[31:0]};
  assign sum_high = {old_lane[3], carry_across, old_lane[2]} + {first_value[127:96], 1'b0, first_value[95:64]};
  assign sum_lane[0] = sum_low[31:0];
  assign sum_lane[1] = sum_low[64:33];
  assign sum_lane[2] = sum_high[31:0];
  assign sum_lane[3] = sum_high[64:33];

  assign compare_match = &(equal_lane | ~first_lanes);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      new_lane[lane] = old_lane[lane];
      if (first_lanes[lane]) begin
        case (first_opcode)
          OP_FETCH_ADD: new_lane[lane] = sum_lane[lane];
          OP_SWAP: new_lane[lane] = first_value[32*lane +: 32];
          default: new_lane[lane] = compare_match ? first_swap[32*lane +: 32] : old_lane[lane];
        endcase
      end
    end
  end

  assign result = {new_lane[3], new_lane[2], new_lane[1], new_lane[0]};

  // undo log entry, written for every well-formed atomic
  logic [EPOCH_WIDTH-1:0] first_epoch_number;
  logic                   first_cas_match;

  assign first_epoch_number = (first_epoch == epoch_count[0]) ? epoch_count : epoch_count - 1'b1;
  assign first_cas_match = !first_bad && (first_opcode == OP_CAS) && compare_match;

  assign log_write = even && stage_atomic;
  assign log_write_data = old_value;
  assign log_write_meta = {1'b1, first_cas_match, first_size, first_tag, first_epoch_number,
                           first_line, {SLICE_SEL_WIDTH{1'b0}}, first_word[3:2]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
    end else if (even) begin
      second_valid <= first_valid;
    end
  end

  pac_clock_gate u_second_gate (
    .clk      (clk),
    .enable   (even && first_valid),
    .scan_en  (scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_bad <= first_bad;
    second_slot <= first_line[SLOT_WIDTH-1:0];
    second_quarter <= first_word[3:2];
    second_lane <= first_word[1:0];
    second_size <= first_size;
    second_tag <= first_tag;
    second_result <= result;
    second_match <= first_cas_match;
    second_held <= first_held;
    second_log_index <= log_pointer;
  end

  // write stage
  assign buffer_write = !even && second_valid && !second_bad;
  assign buffer_write_slot = second_slot;
  assign buffer_write_quarter = second_quarter;
  assign buffer_write_data = second_result;

  // completion: old value zero-extended from the operand size
  logic [QUARTER_WIDTH-1:0] returned;

  always_comb begin
    case (second_size)
      SIZE_32: returned = {96'b0, old_value[32*second_lane +: 32]};
      SIZE_64: returned = {64'b0, old_value[64*second_lane[1] +: 64]};
      default: returned = old_value;
    endcase
    if (second_bad) begin
      returned = '0;
    end
  end

  assign complete = !even && second_valid;
  assign complete_held = second_held;
  assign complete_bad = second_bad;
  assign complete_data = {second_match, second_size, second_bad ? STATUS_UR : STATUS_SC, second_tag, returned};
  assign complete_tag = second_tag;
  assign complete_size = second_size;
  assign complete_lane = second_lane;
  assign complete_match = second_match;
  assign complete_log_index = second_log_index;

  // An atomic of the closed epoch counts until its dirty mark shows in the registered directory scan.
  assign old_busy = stage_atomic && (first_epoch != current_epoch);

endmodule
