// One slice of the persistent atomic completer: it executes the atomics of its address interleave against
// a 256-line write buffer and returns each completion once the result is in the persistence domain.
// Requests queue at ingress, issue every second cycle against the directory and the in-flight table, and
// run through read, execute (with the undo log write) and write; misses and the flush drain use the
// fill and drain engine in skipped issue slots.
module pac_slice
  import pac_pkg::*;
#(
  parameter int FWD_DEPTH = FWD_DEPTH_DEFAULT
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          in_valid,
  output logic                          in_ready,
  input  logic                          in_mark,
  input  logic [LINE_WIDTH-1:0]         in_line,
  input  logic [WORD_WIDTH-1:0]         in_word,
  input  logic [1:0]                    in_opcode,
  input  logic [1:0]                    in_size,
  input  logic [REQ_TAG_WIDTH-1:0]      in_tag,
  input  logic [OPERAND_WIDTH-1:0]      in_operand,
  input  logic                          in_bad,

  output logic                          out_valid,
  input  logic                          out_ready,
  output logic [CPL_WIDTH-1:0]          out_data,

  output logic                          drained,
  input  logic                          release_held,

  input  logic                          log_rd_valid,
  input  logic [LOG_INDEX_WIDTH-1:0]    log_rd_index,
  input  logic [LOG_WORD_SEL_WIDTH-1:0] log_rd_word,
  output logic                          log_rd_done,
  output logic [LOG_DATA_WIDTH-1:0]     log_rd_data,

  output logic                          mem_rd_valid,
  output logic [LINE_WIDTH-1:0]         mem_rd_line,
  input  logic                          mem_rd_credit,
  input  logic                          mem_fill_valid,
  input  logic [BEAT_WIDTH-1:0]         mem_fill_data,
  output logic                          mem_wr_valid,
  output logic [LINE_WIDTH-1:0]         mem_wr_line,
  output logic [BEAT_WIDTH-1:0]         mem_wr_data,
  output logic                          mem_wr_last,
  input  logic                          mem_wr_credit,

  input  logic                          scan_en,
  // Scan inputs are connected when the flow stitches the chains.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICE_SCAN_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_SCAN_CHAINS-1:0]  scan_out
);

  // scan chains are stitched after placement
  assign scan_out = '0;

  // Reset. The top's rst_n reaches about 2,000 flops here, so we register it once and reset the slice from
  // that register. The port registers also see rst_n itself, so the ports stay quiet while either is low,
  // and the assertions wait for both, so they stay quiet before the first reset has acted.
  logic reset_n;
  logic port_reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign port_reset_n = rst_n && reset_n;

  // ingress head
  logic                     head_valid;
  logic                     head_mark;
  logic                     head_bad;
  logic [LINE_WIDTH-1:0]    head_line;
  logic [WORD_WIDTH-1:0]    head_word;
  logic [1:0]               head_opcode;
  logic [1:0]               head_size;
  logic [REQ_TAG_WIDTH-1:0] head_tag;
  logic [OPERAND_WIDTH-1:0] head_operand;
  logic                     head_pop;
  logic [SLOT_WIDTH-1:0]    next_head_slot;

  // in-flight table
  logic [FWD_DEPTH-1:0]     same_slot;
  logic                     table_full;
  logic                     table_old_busy;
  logic                     allocate;
  logic [FWD_DEPTH-1:0]     allocate_older;
  logic                     allocate_hit;
  logic                     allocate_owner;
  logic                     allocate_epoch;
  logic                     release_entry;
  logic                     own_entry;
  logic [FWD_DEPTH-1:0]     entry_select;
  logic                     pick_found;
  logic [FWD_DEPTH-1:0]     pick;
  logic [SLOT_WIDTH-1:0]    pick_slot;
  logic [1:0]               pick_quarter;
  logic                     pick_hit;
  logic                     pick_epoch;
  logic [LINE_WIDTH-1:0]    entry_line;
  logic [WORD_WIDTH-1:0]    entry_word;
  logic [1:0]               entry_opcode;
  logic [1:0]               entry_size;
  logic [REQ_TAG_WIDTH-1:0] entry_tag;
  logic [OPERAND_WIDTH-1:0] entry_operand;

  // directory
  logic [SLOTS-1:0]         directory_select;
  logic [TAG_WIDTH-1:0]     directory_tag;
  logic                     directory_valid;
  logic                     directory_dirty;
  logic                     directory_dirty_old;
  logic                     mark_dirty;
  logic [SLOT_WIDTH-1:0]    mark_slot;
  logic                     mark_epoch;
  logic                     scan_found;
  logic [SLOT_WIDTH-1:0]    scan_slot;

  // fill and drain engine
  logic                       engine_idle;
  logic                       engine_free;
  logic [SLOT_WIDTH-1:0]      engine_slot;
  logic                       engine_wants_skip;
  logic                       engine_write;
  logic                       skip;
  logic                       miss_start;
  logic [LINE_WIDTH-1:0]      miss_line;
  logic                       engine_slot_written;
  logic [LINE_DATA_WIDTH-1:0] fill_data;
  logic                       fill_update;
  logic [TAG_WIDTH-1:0]       fill_tag;
  logic                       writeback_done;
  logic                       writeback_keep;

  // flush
  logic [EPOCH_WIDTH-1:0]   epoch_count;
  logic                     current_epoch;
  logic                     pending;
  logic                     drain_request;
  logic                     take_marker;
  logic                     mark_accepted;
  logic                     old_busy;
  logic                     execute_old_busy;

  // issue and pipeline
  logic                     even;
  logic                     issue;
  logic                     issue_bad;
  logic [LINE_WIDTH-1:0]    issue_line;
  logic [WORD_WIDTH-1:0]    issue_word;
  logic [1:0]               issue_opcode;
  logic [1:0]               issue_size;
  logic [REQ_TAG_WIDTH-1:0] issue_tag;
  logic [OPERAND_WIDTH-1:0] issue_operand;
  logic                     issue_epoch;
  logic                     issue_held;
  logic                     issue_forward;
  logic                     stage_atomic;
  logic [SLOT_WIDTH-1:0]    stage_slot;
  logic [1:0]               stage_quarter;

  // write buffer
  logic                     buffer_read;
  logic [SLOT_WIDTH-1:0]    buffer_slot;
  logic [1:0]               buffer_quarter;
  logic                     buffer_write;
  logic [SLOT_WIDTH-1:0]    buffer_write_slot;
  logic [1:0]               buffer_write_quarter;
  logic [QUARTER_WIDTH-1:0] buffer_write_data;
  logic [QUARTER_WIDTH-1:0] buffer_data [4];

  // undo log and completions
  logic [LOG_INDEX_WIDTH-1:0] log_pointer;
  logic                       log_write;
  logic [QUARTER_WIDTH-1:0]   log_write_data;
  logic [63:0]                log_write_meta;
  logic                       rebuild_request;
  logic [LOG_INDEX_WIDTH-1:0] rebuild_index;
  logic                       rebuild_grant;
  logic [QUARTER_WIDTH-1:0]   log_old_data;
  logic                       reserve_out;
  logic                       reserve_held;
  logic                       out_space;
  logic                       held_space;
  logic                       held_busy;
  logic                       complete;
  logic                       complete_held;
  logic                       complete_bad;
  logic [CPL_WIDTH-1:0]       complete_data;
  logic [REQ_TAG_WIDTH-1:0]   complete_tag;
  logic [1:0]                 complete_size;
  logic [1:0]                 complete_lane;
  logic                       complete_match;
  logic [LOG_INDEX_WIDTH-1:0] complete_log_index;

  assign old_busy = table_old_busy || execute_old_busy;

  pac_slice_ingress u_ingress (
    .clk         (clk),
    .rst_n       (reset_n),
    .port_rst_n  (port_reset_n),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_mark     (in_mark),
    .in_line     (in_line),
    .in_word     (in_word),
    .in_opcode   (in_opcode),
    .in_size     (in_size),
    .in_tag      (in_tag),
    .in_operand  (in_operand),
    .in_bad      (in_bad),
    .pop         (head_pop),
    .mark_accepted(mark_accepted),
    .next_head_slot(next_head_slot),
    .head_valid  (head_valid),
    .head_mark   (head_mark),
    .head_bad    (head_bad),
    .head_line   (head_line),
    .head_word   (head_word),
    .head_opcode (head_opcode),
    .head_size   (head_size),
    .head_tag    (head_tag),
    .head_operand(head_operand)
  );

  pac_slice_table #(
    .FWD_DEPTH(FWD_DEPTH)
  ) u_table (
    .clk             (clk),
    .rst_n           (reset_n),
    .port_rst_n      (port_reset_n),
    .scan_en         (scan_en),
    .current_epoch   (current_epoch),
    .engine_free     (engine_free),
    .held_full       (!held_space),
    .head_slot       (head_line[SLOT_WIDTH-1:0]),
    .same_slot       (same_slot),
    .full            (table_full),
    .old_busy        (table_old_busy),
    .allocate        (allocate),
    .allocate_older  (allocate_older),
    .allocate_hit    (allocate_hit),
    .allocate_owner  (allocate_owner),
    .allocate_epoch  (allocate_epoch),
    .allocate_line   (head_line),
    .allocate_word   (head_word),
    .allocate_opcode (head_opcode),
    .allocate_size   (head_size),
    .allocate_tag    (head_tag),
    .allocate_operand(head_operand),
    .release_entry   (release_entry),
    .own_entry       (own_entry),
    .entry_select    (entry_select),
    .fill_update     (fill_update),
    .fill_slot       (engine_slot),
    .fill_tag        (fill_tag),
    .pick_found      (pick_found),
    .pick            (pick),
    .pick_slot       (pick_slot),
    .pick_quarter    (pick_quarter),
    .pick_hit        (pick_hit),
    .pick_epoch      (pick_epoch),
    .read_line       (entry_line),
    .read_word       (entry_word),
    .read_opcode     (entry_opcode),
    .read_size       (entry_size),
    .read_tag        (entry_tag),
    .read_operand    (entry_operand)
  );

  pac_slice_directory u_directory (
    .clk           (clk),
    .rst_n         (reset_n),
    .port_rst_n    (port_reset_n),
    .scan_en       (scan_en),
    .current_epoch (current_epoch),
    .read_select   (directory_select),
    .read_tag      (directory_tag),
    .read_valid    (directory_valid),
    .read_dirty    (directory_dirty),
    .read_dirty_old(directory_dirty_old),
    .fill_write    (fill_update),
    .fill_slot     (engine_slot),
    .fill_tag      (fill_tag),
    .mark_dirty    (mark_dirty),
    .mark_slot     (mark_slot),
    .mark_epoch    (mark_epoch),
    .writeback_done(writeback_done),
    .writeback_slot(engine_slot),
    .writeback_keep(writeback_keep),
    .scan_found    (scan_found),
    .scan_slot     (scan_slot)
  );

  pac_slice_issue #(
    .FWD_DEPTH(FWD_DEPTH)
  ) u_issue (
    .clk                (clk),
    .rst_n              (reset_n),
    .port_rst_n         (port_reset_n),
    .even               (even),
    .head_valid         (head_valid),
    .next_head_slot     (next_head_slot),
    .head_mark          (head_mark),
    .head_bad           (head_bad),
    .head_line          (head_line),
    .head_word          (head_word),
    .head_opcode        (head_opcode),
    .head_size          (head_size),
    .head_tag           (head_tag),
    .head_operand       (head_operand),
    .head_pop           (head_pop),
    .same_slot          (same_slot),
    .table_full         (table_full),
    .pick_found         (pick_found),
    .pick               (pick),
    .pick_slot          (pick_slot),
    .pick_quarter       (pick_quarter),
    .pick_hit           (pick_hit),
    .pick_epoch         (pick_epoch),
    .entry_line         (entry_line),
    .entry_word         (entry_word),
    .entry_opcode       (entry_opcode),
    .entry_size         (entry_size),
    .entry_tag          (entry_tag),
    .entry_operand      (entry_operand),
    .allocate           (allocate),
    .allocate_older     (allocate_older),
    .allocate_hit       (allocate_hit),
    .allocate_owner     (allocate_owner),
    .allocate_epoch     (allocate_epoch),
    .release_entry      (release_entry),
    .own_entry          (own_entry),
    .entry_select       (entry_select),
    .directory_select   (directory_select),
    .directory_tag      (directory_tag),
    .directory_valid    (directory_valid),
    .mark_dirty         (mark_dirty),
    .mark_slot          (mark_slot),
    .mark_epoch         (mark_epoch),
    .engine_free        (engine_free),
    .engine_wants_skip  (engine_wants_skip),
    .engine_slot        (engine_slot),
    .skip               (skip),
    .miss_start         (miss_start),
    .miss_line          (miss_line),
    .engine_slot_written(engine_slot_written),
    .current_epoch      (current_epoch),
    .pending            (pending),
    .take_marker        (take_marker),
    .out_space          (out_space),
    .held_space         (held_space),
    .held_busy          (held_busy),
    .reserve_out        (reserve_out),
    .reserve_held       (reserve_held),
    .stage_atomic       (stage_atomic),
    .stage_slot         (stage_slot),
    .stage_quarter      (stage_quarter),
    .buffer_read        (buffer_read),
    .buffer_slot        (buffer_slot),
    .buffer_quarter     (buffer_quarter),
    .issue              (issue),
    .issue_bad          (issue_bad),
    .issue_line         (issue_line),
    .issue_word         (issue_word),
    .issue_opcode       (issue_opcode),
    .issue_size         (issue_size),
    .issue_tag          (issue_tag),
    .issue_operand      (issue_operand),
    .issue_epoch        (issue_epoch),
    .issue_held         (issue_held),
    .issue_forward      (issue_forward)
  );

  pac_slice_execute u_execute (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .even                (even),
    .current_epoch       (current_epoch),
    .epoch_count         (epoch_count),
    .issue               (issue),
    .issue_bad           (issue_bad),
    .issue_line          (issue_line),
    .issue_word          (issue_word),
    .issue_opcode        (issue_opcode),
    .issue_size          (issue_size),
    .issue_tag           (issue_tag),
    .issue_operand       (issue_operand),
    .issue_epoch         (issue_epoch),
    .issue_held          (issue_held),
    .issue_forward       (issue_forward),
    .stage_atomic        (stage_atomic),
    .stage_slot          (stage_slot),
    .stage_quarter       (stage_quarter),
    .old_busy            (execute_old_busy),
    .buffer_data         (buffer_data),
    .buffer_write        (buffer_write),
    .buffer_write_slot   (buffer_write_slot),
    .buffer_write_quarter(buffer_write_quarter),
    .buffer_write_data   (buffer_write_data),
    .log_pointer         (log_pointer),
    .log_write           (log_write),
    .log_write_data      (log_write_data),
    .log_write_meta      (log_write_meta),
    .complete            (complete),
    .complete_held       (complete_held),
    .complete_bad        (complete_bad),
    .complete_data       (complete_data),
    .complete_tag        (complete_tag),
    .complete_size       (complete_size),
    .complete_lane       (complete_lane),
    .complete_match      (complete_match),
    .complete_log_index  (complete_log_index)
  );

  pac_slice_write_buffer u_write_buffer (
    .clk          (clk),
    .even         (even),
    .read         (buffer_read),
    .read_slot    (buffer_slot),
    .read_quarter (buffer_quarter),
    .skip         (skip),
    .engine_write (engine_write),
    .engine_slot  (engine_slot),
    .fill_data    (fill_data),
    .write        (buffer_write),
    .write_slot   (buffer_write_slot),
    .write_quarter(buffer_write_quarter),
    .write_data   (buffer_write_data),
    .read_data    (buffer_data)
  );

  pac_slice_filldrain u_filldrain (
    .clk             (clk),
    .rst_n           (reset_n),
    .port_rst_n      (port_reset_n),
    .scan_en         (scan_en),
    .even            (even),
    .miss_start      (miss_start),
    .miss_line       (miss_line),
    .drain_request   (drain_request),
    .drain_slot      (scan_slot),
    .engine_idle     (engine_idle),
    .engine_free     (engine_free),
    .engine_slot     (engine_slot),
    .lookup_tag      (directory_tag),
    .lookup_valid    (directory_valid),
    .lookup_dirty    (directory_dirty),
    .lookup_dirty_old(directory_dirty_old),
    .wants_skip      (engine_wants_skip),
    .engine_write    (engine_write),
    .skip            (skip),
    .slot_written    (engine_slot_written),
    .buffer_data     (buffer_data),
    .fill_data       (fill_data),
    .fill_update     (fill_update),
    .fill_tag        (fill_tag),
    .writeback_done  (writeback_done),
    .writeback_keep  (writeback_keep),
    .mem_rd_valid    (mem_rd_valid),
    .mem_rd_line     (mem_rd_line),
    .mem_rd_credit   (mem_rd_credit),
    .mem_fill_valid  (mem_fill_valid),
    .mem_fill_data   (mem_fill_data),
    .mem_wr_valid    (mem_wr_valid),
    .mem_wr_line     (mem_wr_line),
    .mem_wr_data     (mem_wr_data),
    .mem_wr_last     (mem_wr_last),
    .mem_wr_credit   (mem_wr_credit)
  );

  pac_slice_flush u_flush (
    .clk          (clk),
    .rst_n        (reset_n),
    .port_rst_n   (port_reset_n),
    .mark_accepted(mark_accepted),
    .take_marker  (take_marker),
    .release_held (release_held),
    .old_busy     (old_busy),
    .scan_found   (scan_found),
    .engine_idle  (engine_idle),
    .epoch_count  (epoch_count),
    .current_epoch(current_epoch),
    .pending      (pending),
    .drain_request(drain_request),
    .drained      (drained)
  );

  pac_slice_undo_log u_undo_log (
    .clk            (clk),
    .rst_n          (reset_n),
    .port_rst_n     (port_reset_n),
    .even           (even),
    .write          (log_write),
    .write_data     (log_write_data),
    .write_meta     (log_write_meta),
    .pointer        (log_pointer),
    .rebuild_request(rebuild_request),
    .rebuild_index  (rebuild_index),
    .rebuild_grant  (rebuild_grant),
    .old_data       (log_old_data),
    .log_rd_valid   (log_rd_valid),
    .log_rd_index   (log_rd_index),
    .log_rd_word    (log_rd_word),
    .log_rd_done    (log_rd_done),
    .log_rd_data    (log_rd_data)
  );

  pac_slice_cpl_queue u_cpl_queue (
    .clk               (clk),
    .rst_n             (reset_n),
    .port_rst_n        (port_reset_n),
    .scan_en           (scan_en),
    .even              (even),
    .pending           (pending),
    .reserve_out       (reserve_out),
    .reserve_held      (reserve_held),
    .out_space         (out_space),
    .held_space        (held_space),
    .held_busy         (held_busy),
    .complete          (complete),
    .complete_held     (complete_held),
    .complete_bad      (complete_bad),
    .complete_data     (complete_data),
    .complete_tag      (complete_tag),
    .complete_size     (complete_size),
    .complete_lane     (complete_lane),
    .complete_match    (complete_match),
    .complete_log_index(complete_log_index),
    .rebuild_request   (rebuild_request),
    .rebuild_index     (rebuild_index),
    .rebuild_grant     (rebuild_grant),
    .log_data          (log_old_data),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_data          (out_data)
  );

  // Held entries read their old value back from the undo log at release. Between an entry's own log write
  // and its rebuild the log takes at most the 63 held atomics queued behind it and the previous-epoch
  // replays of the in-flight table, so the entry is never overwritten.
  localparam int LOG_WRITES_BEHIND_HELD = HELD_DEPTH - 1 + FWD_DEPTH;

  bit          log_checks_on = 1'b0;
  int unsigned log_writes = 0;
  int unsigned held_written [HELD_DEPTH];
  bit          held_malformed [HELD_DEPTH];
  int unsigned held_pushes = 0;
  int unsigned held_pops = 0;
  int unsigned writes_since;

  always @(posedge clk) begin
    log_checks_on <= log_checks_on || port_reset_n === 1'b0;
    if (reset_n !== 1'b1) begin
      held_pushes <= 0;
      held_pops <= 0;
    end else begin
      if (log_write) begin
        log_writes <= log_writes + 1;
      end
      if (complete && complete_held) begin
        writes_since = 32'(LOG_INDEX_WIDTH'(log_pointer - complete_log_index - 1'b1));
        held_written[held_pushes % HELD_DEPTH] <= log_writes - writes_since;
        held_malformed[held_pushes % HELD_DEPTH] <= complete_bad;
        held_pushes <= held_pushes + 1;
      end
      if (rebuild_grant) begin
        held_pops <= held_pops + 1;
      end
    end
  end

  held_log_kept : assert property (@(posedge clk) disable iff (port_reset_n !== 1'b1 || !log_checks_on)
    !rebuild_grant || held_malformed[held_pops % HELD_DEPTH]
    || (log_writes - held_written[held_pops % HELD_DEPTH] <= LOG_WRITES_BEHIND_HELD));

endmodule
