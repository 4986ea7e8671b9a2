// Core-domain side of the register bus. It takes each access from the AHB-Lite slave through the
// request synchronizer, reads or writes the register, and raises the acknowledge with the read data
// held behind it. A read of an undo-log word asks the selected slice over log_rd_* and waits for its
// answer. If the request falls before the slice has answered, the access is dropped once the answer
// comes, so a late acknowledge never meets the next access.
module pac_top_regfile
  import pac_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // handshake with the AHB-Lite slave
  input  logic access_req,
  input  logic [3:0] access_word,
  input  logic access_write,
  input  logic [10:0] access_wdata,
  output logic access_ack,
  output logic [31:0] access_rdata,
  output logic core_ready,

  // status and counts
  input  logic flush_pending,
  input  logic [SLICES-1:0] slice_drained,
  input  logic [EPOCH_WIDTH-1:0] epoch_number,
  input  logic flush_done,
  input  logic cpl_sent,

  // undo-log readback
  output logic [SLICES-1:0] log_rd_valid,
  output logic [LOG_INDEX_WIDTH-1:0] log_rd_index,
  output logic [LOG_WORD_SEL_WIDTH-1:0] log_rd_word,
  input  logic [SLICES-1:0] log_rd_done,
  input  logic [SLICES/2-1:0][LOG_DATA_WIDTH-1:0] log_rd_data
);

  logic request_seen;

  pac_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_req),
    .q     (request_seen)
  );

  // registers
  logic [31:0] flush_count;
  logic [31:0] cpl_count;
  logic [10:0] log_select;

  // The completion count can step every cycle. Its upper half steps on a carry decoded from the
  // lower half's register, because one 32-bit increment was mapped as a ripple that missed the
  // period by 64 ps after placement.
  logic cpl_low_full;

  assign cpl_low_full = &cpl_count[15:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_count <= '0;
      cpl_count <= '0;
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
      if (flush_done) begin
        flush_count <= flush_count + 1'b1;
      end
      if (cpl_sent) begin
        cpl_count[15:0] <= cpl_count[15:0] + 1'b1;
      end
      if (cpl_sent && cpl_low_full) begin
        cpl_count[31:16] <= cpl_count[31:16] + 1'b1;
      end
    end
  end

  // read data
  logic [31:0] status;
  logic [31:0] register_data;

  assign status = {8'd0, epoch_number, slice_drained, 7'd0, flush_pending};

  always_comb begin
    case (access_word)
      REG_ID[5:2]: register_data = ID_VALUE;
      REG_STATUS[5:2]: register_data = status;
      REG_FLUSH_COUNT[5:2]: register_data = flush_count;
      REG_CPL_COUNT[5:2]: register_data = cpl_count;
      REG_LOG_SEL[5:2]: register_data = {21'd0, log_select};
      default: register_data = '0;
    endcase
  end

  // access sequence
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] LOG_WAIT = 2'd1;
  localparam logic [1:0] LOG_DROP = 2'd2;
  localparam logic [1:0] ACK = 2'd3;

  logic [1:0] state;
  logic [2:0] log_slice;
  logic log_answer;

  assign log_slice = log_select[10:8];
  assign log_answer = log_rd_done[log_slice];

  // A slice does not know its own index, so address bits 8 to 6 of LOG_WORD4 are filled in here.
  logic [LOG_DATA_WIDTH-1:0] log_answer_data;

  always_comb begin
    log_answer_data = log_rd_data[log_slice[1:0]];
    if (log_rd_word == 3'd4) begin
      log_answer_data[4:2] = log_slice;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      access_ack <= 1'b0;
      log_select <= '0;
      log_rd_valid <= '0;
    end else begin
      log_rd_valid <= '0;
      case (state)
        IDLE: begin
          if (request_seen) begin
            if (access_write) begin
              log_select <= access_wdata;
              access_ack <= 1'b1;
              state <= ACK;
            end else if (access_word[3]) begin
              log_rd_valid[log_slice] <= 1'b1;
              state <= LOG_WAIT;
            end else begin
              access_ack <= 1'b1;
              state <= ACK;
            end
          end
        end
        LOG_WAIT: begin
          if (log_answer) begin
            access_ack <= request_seen;
            state <= request_seen ? ACK : IDLE;
          end else if (!request_seen) begin
            state <= LOG_DROP;
          end
        end
        LOG_DROP: begin
          if (log_answer) begin
            state <= IDLE;
          end
        end
        default: begin
          if (!request_seen) begin
            access_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // held data
  always_ff @(posedge clk) begin
    if (state == IDLE && request_seen && !access_write && !access_word[3]) begin
      access_rdata <= register_data;
    end else if (state == LOG_WAIT && log_answer) begin
      access_rdata <= log_answer_data;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && request_seen && access_word[3]) begin
      log_rd_index <= log_select[7:0];
      log_rd_word <= access_word[2:0];
    end
  end

  // access checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(state == IDLE && request_seen && access_write && access_word != REG_LOG_SEL[5:2]));
      assert (!(access_ack && state != ACK));
    end
  end

endmodule
