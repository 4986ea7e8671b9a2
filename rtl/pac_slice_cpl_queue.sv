// Completions leave the slice through a three-deep output queue whose head drives the completion port.
// While a flush is open, completions of the new epoch are held as compact entries and rebuilt from the undo
// log's old value once the flush completes; later completions of that epoch queue behind them to keep their
// order. Issue takes no marker until the queue is empty, so every held entry belongs to the current epoch. Issue reserves room in one queue or the other, so no completion is ever dropped.
module pac_slice_cpl_queue
  import pac_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       port_rst_n,
  input  logic                       scan_en,
  input  logic                       even,
  input  logic                       pending,

  input  logic                       reserve_out,
  input  logic                       reserve_held,
  output logic                       out_space,
  output logic                       held_space,
  output logic                       held_busy,

  input  logic                       complete,
  input  logic                       complete_held,
  input  logic                       complete_bad,
  input  logic [CPL_WIDTH-1:0]       complete_data,
  input  logic [REQ_TAG_WIDTH-1:0]   complete_tag,
  input  logic [1:0]                 complete_size,
  input  logic [1:0]                 complete_lane,
  input  logic                       complete_match,
  input  logic [LOG_INDEX_WIDTH-1:0] complete_log_index,

  output logic                       rebuild_request,
  output logic [LOG_INDEX_WIDTH-1:0] rebuild_index,
  input  logic                       rebuild_grant,
  input  logic [QUARTER_WIDTH-1:0]   log_data,

  output logic                       out_valid,
  input  logic                       out_ready,
  output logic [CPL_WIDTH-1:0]       out_data
);

  localparam int HELD_POINTER_WIDTH = $clog2(HELD_DEPTH);
  localparam int OUT_DEPTH = 3;

  // held entries
  logic [REQ_TAG_WIDTH-1:0]      held_tag       [HELD_DEPTH];
  logic [1:0]                    held_size      [HELD_DEPTH];
  logic [1:0]                    held_lane      [HELD_DEPTH];
  logic                          held_match     [HELD_DEPTH];
  logic [LOG_INDEX_WIDTH-1:0]    held_log_index [HELD_DEPTH];
  logic                          held_bad       [HELD_DEPTH];

  logic [HELD_POINTER_WIDTH-1:0] held_head;
  logic [HELD_POINTER_WIDTH-1:0] held_tail;
  logic [HELD_POINTER_WIDTH:0]   held_count;
  logic [HELD_POINTER_WIDTH:0]   held_used;
  logic                          held_push;
  logic                          held_pop;
  logic                          direct_push;

  assign held_push = complete && complete_held;
  assign direct_push = complete && !complete_held;

  for (genvar index = 0; index < HELD_DEPTH; index++) begin : g_held
    logic entry_clk;

    pac_clock_gate u_gate (
      .clk      (clk),
      .enable   (held_push && (held_tail == HELD_POINTER_WIDTH'(index))),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    logic [REQ_TAG_WIDTH-1:0]   tag;
    logic [1:0]                 size;
    logic [1:0]                 lane;
    logic                       match;
    logic [LOG_INDEX_WIDTH-1:0] log_index;
    logic                       bad;

    always_ff @(posedge entry_clk) begin
      tag <= complete_tag;
      size <= complete_size;
      lane <= complete_lane;
      match <= complete_match;
      log_index <= complete_log_index;
      bad <= complete_bad;
    end

    assign held_tag[index] = tag;
    assign held_size[index] = size;
    assign held_lane[index] = lane;
    assign held_match[index] = match;
    assign held_log_index[index] = log_index;
    assign held_bad[index] = bad;
  end

  // held queue pointers; held_used also counts the room reserved by atomics still in the pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_head <= '0;
      held_tail <= '0;
      held_count <= '0;
      held_used <= '0;
    end else begin
      if (held_push) begin
        held_tail <= held_tail + 1'b1;
      end
      if (held_pop) begin
        held_head <= held_head + 1'b1;
      end
      held_count <= held_count + (HELD_POINTER_WIDTH + 1)'(held_push) - (HELD_POINTER_WIDTH + 1)'(held_pop);
      held_used <= held_used + (HELD_POINTER_WIDTH + 1)'(reserve_held) - (HELD_POINTER_WIDTH + 1)'(held_pop);
    end
  end

  assign held_space = (held_used != (HELD_POINTER_WIDTH + 1)'(HELD_DEPTH));

  // rebuild: head entry registered in an even cycle, log read in the odd cycle, completion formed after it
  logic                       head_loaded;
  logic [REQ_TAG_WIDTH-1:0]   head_tag;
  logic [1:0]                 head_size;
  logic [1:0]                 head_lane;
  logic                       head_match;
  logic [LOG_INDEX_WIDTH-1:0] head_log_index;
  logic                       head_bad;
  logic                       rebuilding;
  logic [REQ_TAG_WIDTH-1:0]   rebuild_tag;
  logic [1:0]                 rebuild_size;
  logic [1:0]                 rebuild_lane;
  logic                       rebuild_match;
  logic                       rebuild_bad;
  logic [QUARTER_WIDTH-1:0]   rebuild_value;
  logic [CPL_WIDTH-1:0]       rebuild_data;
  logic [2:0]                 out_used;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_loaded <= 1'b0;
    end else if (even) begin
      head_loaded <= (held_count != '0);
    end else begin
      head_loaded <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (even) begin
      head_tag <= held_tag[held_head];
      head_size <= held_size[held_head];
      head_lane <= held_lane[held_head];
      head_match <= held_match[held_head];
      head_log_index <= held_log_index[held_head];
      head_bad <= held_bad[held_head];
    end
  end

  // held entries wait for the open flush to complete
  assign rebuild_request = head_loaded && !pending && (out_used != 3'(OUT_DEPTH));
  assign rebuild_index = head_log_index;
  assign held_pop = rebuild_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rebuilding <= 1'b0;
    end else begin
      rebuilding <= held_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (held_pop) begin
      rebuild_tag <= head_tag;
      rebuild_size <= head_size;
      rebuild_lane <= head_lane;
      rebuild_match <= head_match;
      rebuild_bad <= head_bad;
    end
  end

  always_comb begin
    case (rebuild_size)
      SIZE_32: rebuild_value = {96'b0, log_data[32*rebuild_lane +: 32]};
      SIZE_64: rebuild_value = {64'b0, log_data[64*rebuild_lane[1] +: 64]};
      default: rebuild_value = log_data;
    endcase
    if (rebuild_bad) begin
      rebuild_value = '0;
    end
  end

  // a malformed request has no log entry and returns zero
  assign rebuild_data = {rebuild_match, rebuild_size, rebuild_bad ? STATUS_UR : STATUS_SC, rebuild_tag, rebuild_value};

  // later completions of the same epoch stay behind the held ones
  assign held_busy = pending || (held_used != '0) || rebuilding;

  // output queue: head register and two entries behind it
  logic                 push;
  logic [CPL_WIDTH-1:0] push_data;
  logic                 pop;
  logic                 spare_valid [2];
  logic [CPL_WIDTH-1:0] spare_data  [2];
  logic                 spare_read;
  logic                 spare_write;
  logic                 spare_take;
  logic                 spare_put;
  logic                 head_take;
  logic                 head_clk;
  logic                 spare_clk   [2];

  assign push = direct_push || rebuilding;
  assign push_data = rebuilding ? rebuild_data : complete_data;
  assign pop = out_valid && out_ready;
  assign head_take = (!out_valid || pop) && (spare_valid[spare_read] || push);
  assign spare_take = (!out_valid || pop) && spare_valid[spare_read];
  assign spare_put = push && !(head_take && !spare_valid[spare_read]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid[0] <= 1'b0;
      spare_valid[1] <= 1'b0;
      spare_read <= 1'b0;
      spare_write <= 1'b0;
      out_used <= '0;
    end else begin
      if (spare_take) begin
        spare_valid[spare_read] <= 1'b0;
        spare_read <= !spare_read;
      end
      if (spare_put) begin
        spare_valid[spare_write] <= 1'b1;
        spare_write <= !spare_write;
      end
      out_used <= out_used + 3'(reserve_out) + 3'(held_pop) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      out_valid <= 1'b0;
    end else if (head_take) begin
      out_valid <= 1'b1;
    end else if (pop) begin
      out_valid <= 1'b0;
    end
  end

  pac_clock_gate u_head_gate (
    .clk      (clk),
    .enable   (head_take),
    .scan_en  (scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= spare_valid[spare_read] ? spare_data[spare_read] : push_data;
  end

  for (genvar index = 0; index < 2; index++) begin : g_spare
    logic [CPL_WIDTH-1:0] data;

    pac_clock_gate u_gate (
      .clk      (clk),
      .enable   (spare_put && (spare_write == 1'(index))),
      .scan_en  (scan_en),
      .gated_clk(spare_clk[index])
    );

    always_ff @(posedge spare_clk[index]) begin
      data <= push_data;
    end

    assign spare_data[index] = data;
  end

  assign out_space = (out_used != 3'(OUT_DEPTH));

  // Checks start after the first reset, which reaches the slice a few cycles after power-on
  bit checks_on = 1'b0;
  always @(posedge clk) checks_on <= checks_on || port_rst_n === 1'b0;

  // one producer per cycle and never beyond the reserved room
  one_push : assert property (@(posedge clk) disable iff (port_rst_n !== 1'b1 || !checks_on) !(direct_push && rebuilding));
  out_room : assert property (@(posedge clk) disable iff (port_rst_n !== 1'b1 || !checks_on) out_used <= 3'(OUT_DEPTH));
  held_room : assert property (@(posedge clk) disable iff (port_rst_n !== 1'b1 || !checks_on) !held_push || (held_count != (HELD_POINTER_WIDTH + 1)'(HELD_DEPTH)));

endmodule
