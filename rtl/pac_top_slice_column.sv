// Beside each column of two slices, the spine's request beats, the flush release and the undo-log read
// controls are registered before they reach the slices' pins, and the slices' drained and readback
// outputs are registered before they travel along the spine. The spine wires then run a whole cycle
// from register to register. The request fields load only for a request to one of the two slices.
module pac_top_slice_column
  import pac_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // spine side, index 0 is the north slice and 1 the south slice
  input  logic [1:0] beat_valid,
  input  logic [1:0] beat_mark,
  input  logic [LINE_WIDTH-1:0] beat_line,
  input  logic [WORD_WIDTH-1:0] beat_word,
  input  logic [1:0] beat_opcode,
  input  logic [1:0] beat_size,
  input  logic [REQ_TAG_WIDTH-1:0] beat_tag,
  input  logic [OPERAND_WIDTH-1:0] beat_operand,
  input  logic beat_bad,
  input  logic release_held,
  input  logic [1:0] log_rd_valid,
  input  logic [LOG_INDEX_WIDTH-1:0] log_rd_index,
  input  logic [LOG_WORD_SEL_WIDTH-1:0] log_rd_word,
  output logic [1:0] drained,
  output logic [1:0] log_rd_done,
  output logic [LOG_DATA_WIDTH-1:0] log_rd_data,

  // slice side
  output logic [1:0] slice_in_valid,
  input  logic [1:0] slice_in_ready,
  output logic [1:0] slice_in_mark,
  output logic [LINE_WIDTH-1:0] slice_in_line,
  output logic [WORD_WIDTH-1:0] slice_in_word,
  output logic [1:0] slice_in_opcode,
  output logic [1:0] slice_in_size,
  output logic [REQ_TAG_WIDTH-1:0] slice_in_tag,
  output logic [OPERAND_WIDTH-1:0] slice_in_operand,
  output logic slice_in_bad,
  output logic slice_release_held,
  output logic [1:0] slice_log_rd_valid,
  output logic [LOG_INDEX_WIDTH-1:0] slice_log_rd_index,
  output logic [LOG_WORD_SEL_WIDTH-1:0] slice_log_rd_word,
  input  logic [1:0] slice_drained,
  input  logic [1:0] slice_log_rd_done,
  input  logic [1:0][LOG_DATA_WIDTH-1:0] slice_log_rd_data
);

  // control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_in_valid <= '0;
      slice_in_mark <= '0;
      slice_release_held <= 1'b0;
      slice_log_rd_valid <= '0;
      drained <= '0;
      log_rd_done <= '0;
    end else begin
      slice_in_valid <= beat_valid;
      slice_in_mark <= beat_mark & beat_valid;
      slice_release_held <= release_held;
      slice_log_rd_valid <= log_rd_valid;
      drained <= slice_drained;
      log_rd_done <= slice_log_rd_done;
    end
  end

  // request fields
  logic request_clk;

  pac_clock_gate u_request_gate (
    .clk      (clk),
    .enable   (|(beat_valid & ~beat_mark)),
    .scan_en  (scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    slice_in_line <= beat_line;
    slice_in_word <= beat_word;
    slice_in_opcode <= beat_opcode;
    slice_in_size <= beat_size;
    slice_in_tag <= beat_tag;
    slice_in_operand <= beat_operand;
    slice_in_bad <= beat_bad;
  end

  // undo-log readback, one slice at a time
  logic log_request_clk;
  logic log_answer_clk;

  pac_clock_gate u_log_request_gate (
    .clk      (clk),
    .enable   (|log_rd_valid),
    .scan_en  (scan_en),
    .gated_clk(log_request_clk)
  );

  always_ff @(posedge log_request_clk) begin
    slice_log_rd_index <= log_rd_index;
    slice_log_rd_word <= log_rd_word;
  end

  pac_clock_gate u_log_answer_gate (
    .clk      (clk),
    .enable   (|slice_log_rd_done),
    .scan_en  (scan_en),
    .gated_clk(log_answer_clk)
  );

  always_ff @(posedge log_answer_clk) begin
    log_rd_data <= slice_log_rd_done[1] ? slice_log_rd_data[1] : slice_log_rd_data[0];
  end

  // The slice counts on two free entries when in_ready is high. A beat here was sent on a copy of
  // in_ready two cycles old, so no third beat in a row may follow that copy.
  bit checks_on = 1'b0;
  logic [1:0] ready_seen;
  logic [1:0] ready_seen_before;
  logic [1:0] valid_seen;
  logic [1:0] valid_seen_before;

  always @(posedge clk) begin
    checks_on <= checks_on || rst_n === 1'b0;
    ready_seen <= slice_in_ready;
    ready_seen_before <= ready_seen;
    valid_seen <= slice_in_valid;
    valid_seen_before <= valid_seen;
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      for (int side = 0; side < 2; side++) begin
        assert (!slice_in_valid[side] || (ready_seen_before[side] && !(valid_seen[side] && valid_seen_before[side])));
      end
      assert (!(log_rd_valid[0] && log_rd_valid[1]));
      assert (!(slice_log_rd_done[0] && slice_log_rd_done[1]));
    end
  end

endmodule
