// The flush sequencer runs one global persistent flush at a time. It starts the new epoch at the
// request port, waits until every slice has taken its marker and reported the old epoch drained, then
// has the eight memory controllers write their queues through before it acknowledges the host and
// releases the completions that the slices held.
module pac_top_flush_seq
  import pac_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // host handshake
  input  logic flush_req,
  output logic flush_ack,

  // request port and slices
  output logic flush_start,
  input  logic [SLICES-1:0] marker_pending,
  input  logic [SLICES-1:0] slice_drained,
  output logic slice_release,

  // memory controllers
  output logic [SLICES-1:0] mem_flush_req,
  input  logic [SLICES-1:0] mem_flush_ack,

  // status
  output logic flush_pending,
  output logic [EPOCH_WIDTH-1:0] epoch_number
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] DRAIN = 2'd1;
  localparam logic [1:0] MEMORY = 2'd2;
  localparam logic [1:0] DONE = 2'd3;

  logic [1:0] state;
  logic [SLICES-1:0] drained_low_seen;
  logic all_drained;
  logic all_acked;
  logic none_acked;

  assign flush_start = state == IDLE && flush_req;
  assign flush_pending = state == DRAIN || state == MEMORY;

  // A slice's drained output still shows the previous epoch until the slice takes the marker, so a
  // slice counts only once drained has been seen low after its marker was sent.
  assign all_drained = &(~marker_pending & drained_low_seen & slice_drained);
  // The acknowledges come from the north and south edges, so they are registered before use.
  logic [SLICES-1:0] mem_acked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_acked <= '0;
    end else begin
      mem_acked <= mem_flush_ack;
    end
  end

  assign all_acked = &mem_acked;
  assign none_acked = mem_acked == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      drained_low_seen <= '0;
      flush_ack <= 1'b0;
      slice_release <= 1'b0;
      mem_flush_req <= '0;
      epoch_number <= '0;
    end else begin
      slice_release <= 1'b0;
      case (state)
        IDLE: begin
          drained_low_seen <= '0;
          if (flush_req) begin
            epoch_number <= epoch_number + 1'b1;
            state <= DRAIN;
          end
        end
        DRAIN: begin
          drained_low_seen <= drained_low_seen | (~marker_pending & ~slice_drained);
          if (all_drained) begin
            mem_flush_req <= '1;
            state <= MEMORY;
          end
        end
        MEMORY: begin
          if (all_acked) begin
            mem_flush_req <= '0;
            flush_ack <= 1'b1;
            slice_release <= 1'b1;
            state <= DONE;
          end
        end
        default: begin
          if (!flush_req && none_acked) begin
            flush_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // flush_ack rises only with every slice drained and every controller acknowledged
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(state == DRAIN && all_drained && marker_pending != '0));
      assert (!(state == MEMORY && all_acked) || (&slice_drained && marker_pending == '0));
      assert (!(state == MEMORY && all_acked) || mem_flush_req == '1);
      assert (!flush_ack || state == DONE);
    end
  end

endmodule
