// Fill and drain engine: one line move at a time between the write buffer and the DRAM controller.
// A miss job writes back a dirty victim, fetches the new line and writes it into all four quarters in a
// skipped issue slot, after the victim's last beat has gone. A write-back job of the flush drain writes back
// one line of the closed epoch and leaves the line dirty if an atomic wrote it after the victim read.
module pac_slice_filldrain
  import pac_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       port_rst_n,
  input  logic                       scan_en,
  input  logic                       even,

  input  logic                       miss_start,
  input  logic [LINE_WIDTH-1:0]      miss_line,
  input  logic                       drain_request,
  input  logic [SLOT_WIDTH-1:0]      drain_slot,
  output logic                       engine_idle,
  output logic                       engine_free,
  output logic [SLOT_WIDTH-1:0]      engine_slot,

  input  logic [TAG_WIDTH-1:0]       lookup_tag,
  input  logic                       lookup_valid,
  input  logic                       lookup_dirty,
  input  logic                       lookup_dirty_old,

  output logic                       wants_skip,
  output logic                       engine_write,
  input  logic                       skip,
  input  logic                       slot_written,
  input  logic [QUARTER_WIDTH-1:0]   buffer_data [4],
  output logic [LINE_DATA_WIDTH-1:0] fill_data,
  output logic                       fill_update,
  output logic [TAG_WIDTH-1:0]       fill_tag,
  output logic                       writeback_done,
  output logic                       writeback_keep,

  output logic                       mem_rd_valid,
  output logic [LINE_WIDTH-1:0]      mem_rd_line,
  input  logic                       mem_rd_credit,
  input  logic                       mem_fill_valid,
  input  logic [BEAT_WIDTH-1:0]      mem_fill_data,
  output logic                       mem_wr_valid,
  output logic [LINE_WIDTH-1:0]      mem_wr_line,
  output logic [BEAT_WIDTH-1:0]      mem_wr_data,
  output logic                       mem_wr_last,
  input  logic                       mem_wr_credit
);

  typedef enum logic [2:0] {
    IDLE,
    LOOKUP,
    VICTIM_READ,
    CAPTURE,
    SEND,
    FILL_WAIT,
    FILL_WRITE,
    WRITEBACK_FINISH
  } state_t;

  state_t                   state;
  logic                     miss_job;
  logic [LINE_WIDTH-1:0]    line;
  logic [TAG_WIDTH-1:0]     victim_tag;
  logic                     victim_pending;
  logic                     rewritten;
  logic                     beat;
  logic                     fill_requested;
  logic                     fill_asked;
  logic [1:0]               fill_beats;
  logic [CREDIT_WIDTH-1:0]  read_credits;
  logic [CREDIT_WIDTH-1:0]  write_credits;
  logic                     send_read;
  logic                     send_write;
  logic                     fill_beat;
  logic [BEAT_WIDTH-1:0]    drain_low;
  logic [BEAT_WIDTH-1:0]    drain_high;
  logic                     drain_low_clk;
  logic                     drain_high_clk;
  logic [BEAT_WIDTH-1:0]    fill_low;
  logic [BEAT_WIDTH-1:0]    fill_high;
  logic                     fill_low_clk;
  logic                     fill_high_clk;

  assign engine_idle = (state == IDLE);
  assign engine_free = engine_idle && !drain_request;
  assign engine_slot = line[SLOT_WIDTH-1:0];
  assign wants_skip = (state == VICTIM_READ) || (state == FILL_WRITE);
  assign engine_write = (state == FILL_WRITE);
  assign fill_update = skip && (state == FILL_WRITE);
  assign fill_tag = line[LINE_WIDTH-1:SLOT_WIDTH];
  assign writeback_done = even && (state == WRITEBACK_FINISH);
  assign writeback_keep = rewritten || slot_written;

  assign send_read = fill_requested && !fill_asked && (read_credits != '0);
  assign send_write = (state == SEND) && (write_credits != '0);
  assign fill_beat = mem_fill_valid && fill_asked && (fill_beats != 2'd2);

  // job sequence; a job starts and ends at the end of an even cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      victim_pending <= 1'b0;
      beat <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (even && (drain_request || miss_start)) begin
            state <= LOOKUP;
          end
        end
        LOOKUP: begin
          if (even) begin
            if (miss_job ? (lookup_valid && lookup_dirty) : lookup_dirty_old) begin
              state <= VICTIM_READ;
              victim_pending <= 1'b1;
            end else if (miss_job) begin
              state <= FILL_WAIT;
            end else begin
              state <= IDLE;
            end
          end
        end
        VICTIM_READ: begin
          if (skip) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          state <= SEND;
          beat <= 1'b0;
        end
        SEND: begin
          if (send_write) begin
            beat <= !beat;
            if (beat) begin
              victim_pending <= 1'b0;
              state <= miss_job ? FILL_WAIT : WRITEBACK_FINISH;
            end
          end
        end
        FILL_WAIT: begin
          if (fill_beats == 2'd2) begin
            state <= FILL_WRITE;
          end
        end
        FILL_WRITE: begin
          if (skip) begin
            state <= IDLE;
          end
        end
        WRITEBACK_FINISH: begin
          if (even) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // job parameters
  always_ff @(posedge clk) begin
    if (engine_idle && even && (drain_request || miss_start)) begin
      miss_job <= !drain_request;
      line <= drain_request ? {{TAG_WIDTH{1'b0}}, drain_slot} : miss_line;
    end
    if ((state == LOOKUP) && even) begin
      victim_tag <= lookup_tag;
    end
  end

  // An atomic that writes the line after the victim read keeps it dirty.
  always_ff @(posedge clk) begin
    if (skip && (state == VICTIM_READ)) begin
      rewritten <= 1'b0;
    end else if (slot_written) begin
      rewritten <= 1'b1;
    end
  end

  // Victim data. The low half drives mem_wr_data and takes the high half once beat zero has gone.
  pac_clock_gate u_drain_low_gate (
    .clk      (clk),
    .enable   ((state == CAPTURE) || (mem_wr_valid && !mem_wr_last)),
    .scan_en  (scan_en),
    .gated_clk(drain_low_clk)
  );

  pac_clock_gate u_drain_high_gate (
    .clk      (clk),
    .enable   (state == CAPTURE),
    .scan_en  (scan_en),
    .gated_clk(drain_high_clk)
  );

  always_ff @(posedge drain_low_clk) begin
    drain_low <= (state == CAPTURE) ? {buffer_data[1], buffer_data[0]} : drain_high;
  end

  always_ff @(posedge drain_high_clk) begin
    drain_high <= {buffer_data[3], buffer_data[2]};
  end

  // write-back beats
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      mem_wr_valid <= 1'b0;
      mem_wr_last <= 1'b0;
    end else begin
      mem_wr_valid <= send_write;
      mem_wr_last <= send_write && beat;
    end
  end

  assign mem_wr_data = drain_low;

  // The line addresses leave from registers of their own, away from the wide fanout of the job's line.
  always_ff @(posedge clk) begin
    if (send_write) begin
      mem_wr_line <= {victim_tag, line[SLOT_WIDTH-1:0]};
    end
    if (send_read) begin
      mem_rd_line <= line;
    end
  end

  // fill request and beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_requested <= 1'b0;
      fill_asked <= 1'b0;
      fill_beats <= 2'd0;
    end else begin
      if (engine_idle && even && miss_start && !drain_request) begin
        fill_requested <= 1'b1;
        fill_asked <= 1'b0;
        fill_beats <= 2'd0;
      end else if (fill_update) begin
        fill_requested <= 1'b0;
        fill_asked <= 1'b0;
      end else begin
        if (send_read) begin
          fill_asked <= 1'b1;
        end
        if (fill_beat) begin
          fill_beats <= fill_beats + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      mem_rd_valid <= 1'b0;
    end else begin
      mem_rd_valid <= send_read;
    end
  end

  pac_clock_gate u_fill_low_gate (
    .clk      (clk),
    .enable   (fill_beat && (fill_beats == 2'd0)),
    .scan_en  (scan_en),
    .gated_clk(fill_low_clk)
  );

  pac_clock_gate u_fill_high_gate (
    .clk      (clk),
    .enable   (fill_beat && (fill_beats == 2'd1)),
    .scan_en  (scan_en),
    .gated_clk(fill_high_clk)
  );

  always_ff @(posedge fill_low_clk) begin
    fill_low <= mem_fill_data;
  end

  always_ff @(posedge fill_high_clk) begin
    fill_high <= mem_fill_data;
  end

  assign fill_data = {fill_high, fill_low};

  // credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_credits <= '0;
      write_credits <= '0;
    end else begin
      read_credits <= read_credits + CREDIT_WIDTH'(mem_rd_credit) - CREDIT_WIDTH'(send_read);
      write_credits <= write_credits + CREDIT_WIDTH'(mem_wr_credit) - CREDIT_WIDTH'(send_write);
    end
  end

  // Checks start after the first reset, which reaches the slice a few cycles after power-on
  bit checks_on = 1'b0;
  always @(posedge clk) checks_on <= checks_on || port_rst_n === 1'b0;

  // a slot is refilled only after the victim's last write-back beat has gone
  victim_before_fill : assert property (@(posedge clk) disable iff (port_rst_n !== 1'b1 || !checks_on) !fill_update || !victim_pending);
  skip_when_asked : assert property (@(posedge clk) disable iff (port_rst_n !== 1'b1 || !checks_on) !skip || wants_skip);
  fill_expected : assert property (@(posedge clk) disable iff (port_rst_n !== 1'b1 || !checks_on) !mem_fill_valid || fill_beat);

endmodule
