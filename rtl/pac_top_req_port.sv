// The west-edge port register takes each request, checks that it is well formed and decodes its slice
// from address bits 8 to 6, then offers it on the spine bus to the column register of that slice. A
// skid register behind it keeps req_ready a register output. When a flush starts, every slice gets a
// marker beat that goes behind the old-epoch requests still held here for that slice and ahead of any
// new-epoch one.
module pac_top_req_port
  import pac_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // request link
  input  logic req_valid,
  output logic req_ready,
  input  logic [REQ_TAG_LSB+REQ_TAG_WIDTH-1:0] req_data,

  // flush sequencer
  input  logic flush_start,
  output logic [SLICES-1:0] marker_pending,

  // spine bus to the slices
  output logic [SLICES-1:0] slice_in_valid,
  input  logic [SLICES-1:0] slice_in_ready,
  output logic [SLICES-1:0] slice_in_mark,
  output logic [LINE_WIDTH-1:0] slice_in_line,
  output logic [WORD_WIDTH-1:0] slice_in_word,
  output logic [1:0] slice_in_opcode,
  output logic [1:0] slice_in_size,
  output logic [REQ_TAG_WIDTH-1:0] slice_in_tag,
  output logic [OPERAND_WIDTH-1:0] slice_in_operand,
  output logic slice_in_bad
);

  // request fields
  logic [ADDR_WIDTH-1:0] address;
  logic [1:0] opcode;
  logic [1:0] size;
  logic misaligned;
  logic malformed;
  logic [SLICES-1:0] target;

  assign address = req_data[REQ_ADDR_LSB +: ADDR_WIDTH];
  assign opcode = req_data[REQ_OPCODE_LSB +: 2];
  assign size = req_data[REQ_SIZE_LSB +: 2];

  always_comb begin
    case (size)
      SIZE_32: misaligned = address[1:0] != 2'b00;
      SIZE_64: misaligned = address[2:0] != 3'b000;
      default: misaligned = address[3:0] != 4'b0000;
    endcase
  end

  assign malformed = opcode == OP_RESERVED || size == SIZE_RESERVED || (size == SIZE_128 && opcode != OP_CAS) || misaligned;

  always_comb begin
    target = '0;
    target[address[8:6]] = 1'b1;
  end

  // epoch parity, flipped when a flush starts
  logic epoch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= 1'b0;
    end else if (flush_start) begin
      epoch <= ~epoch;
    end
  end

  // port register
  logic port_valid;
  logic port_epoch;
  logic [SLICES-1:0] port_target;
  logic [LINE_WIDTH-1:0] port_line;
  logic [WORD_WIDTH-1:0] port_word;
  logic [1:0] port_opcode;
  logic [1:0] port_size;
  logic [REQ_TAG_WIDTH-1:0] port_tag;
  logic [OPERAND_WIDTH-1:0] port_operand;
  logic port_bad;

  // skid register
  logic skid_valid;
  logic skid_epoch;
  logic [SLICES-1:0] skid_target;
  logic [LINE_WIDTH-1:0] skid_line;
  logic [WORD_WIDTH-1:0] skid_word;
  logic [1:0] skid_opcode;
  logic [1:0] skid_size;
  logic [REQ_TAG_WIDTH-1:0] skid_tag;
  logic [OPERAND_WIDTH-1:0] skid_operand;
  logic skid_bad;

  // old-epoch requests still held, per slice
  logic port_old;
  logic skid_old;
  logic [SLICES-1:0] held_old;

  assign port_old = port_epoch != epoch;
  assign skid_old = skid_epoch != epoch;
  assign held_old = ({SLICES{port_valid && port_old}} & port_target) | ({SLICES{skid_valid && skid_old}} & skid_target);

  // A slice raises in_ready only with two entries free, and a beat reaches it a cycle after it leaves
  // here, through its column register. The port sends on a copy of in_ready that is a cycle late, so
  // that copy covers the beats sent in the two cycles before, and a third beat in a row has to wait
  // for a fresh copy. The copy keeps the slices' in_ready wires off the port register's load enable.
  logic [SLICES-1:0] slice_ready;
  logic [SLICES-1:0] sent_last;
  logic [SLICES-1:0] sent_before;
  logic [SLICES-1:0] slice_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_ready <= '0;
      sent_last <= '0;
      sent_before <= '0;
    end else begin
      slice_ready <= slice_in_ready;
      sent_last <= slice_in_valid;
      sent_before <= sent_last;
    end
  end

  assign slice_open = slice_ready & ~(sent_last & sent_before);

  // offers on the spine
  logic [SLICES-1:0] request_offer;
  logic [SLICES-1:0] marker_offer;
  logic port_go;

  assign request_offer = {SLICES{port_valid}} & port_target & ~(marker_pending & {SLICES{!port_old}});
  assign marker_offer = marker_pending & ~held_old;
  assign slice_in_valid = (request_offer | marker_offer) & slice_open;
  assign slice_in_mark = marker_offer;
  assign port_go = |(request_offer & slice_open);

  assign slice_in_line = port_line;
  assign slice_in_word = port_word;
  assign slice_in_opcode = port_opcode;
  assign slice_in_size = port_size;
  assign slice_in_tag = port_tag;
  assign slice_in_operand = port_operand;
  assign slice_in_bad = port_bad;

  // marker state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_pending <= '0;
    end else if (flush_start) begin
      marker_pending <= '1;
    end else begin
      marker_pending <= marker_pending & ~(marker_offer & slice_open);
    end
  end

  // port and skid control
  logic accept;
  logic port_free;
  logic port_load;
  logic port_from_skid;
  logic skid_load;
  logic skid_valid_next;

  assign accept = req_valid && req_ready;
  assign port_free = !port_valid || port_go;
  assign port_from_skid = skid_valid;
  assign port_load = port_free && (skid_valid || accept);
  assign skid_load = accept && !port_free;
  assign skid_valid_next = skid_valid ? !port_free : skid_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      port_valid <= port_load || !port_free;
      skid_valid <= skid_valid_next;
      req_ready <= !skid_valid_next;
    end
  end

  logic port_clk;
  logic skid_clk;

  pac_clock_gate u_port_gate (
    .clk      (clk),
    .enable   (port_load),
    .scan_en  (scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (port_from_skid) begin
      port_epoch <= skid_epoch;
      port_target <= skid_target;
      port_line <= skid_line;
      port_word <= skid_word;
      port_opcode <= skid_opcode;
      port_size <= skid_size;
      port_tag <= skid_tag;
      port_operand <= skid_operand;
      port_bad <= skid_bad;
    end else begin
      port_epoch <= epoch;
      port_target <= target;
      port_line <= address[ADDR_WIDTH-1:9];
      port_word <= address[5:2];
      port_opcode <= opcode;
      port_size <= size;
      port_tag <= req_data[REQ_TAG_LSB +: REQ_TAG_WIDTH];
      port_operand <= req_data[REQ_OPERAND_LSB +: OPERAND_WIDTH];
      port_bad <= malformed;
    end
  end

  pac_clock_gate u_skid_gate (
    .clk      (clk),
    .enable   (skid_load),
    .scan_en  (scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_epoch <= epoch;
    skid_target <= target;
    skid_line <= address[ADDR_WIDTH-1:9];
    skid_word <= address[5:2];
    skid_opcode <= opcode;
    skid_size <= size;
    skid_tag <= req_data[REQ_TAG_LSB +: REQ_TAG_WIDTH];
    skid_operand <= req_data[REQ_OPERAND_LSB +: OPERAND_WIDTH];
    skid_bad <= malformed;
  end

  // ordering checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((request_offer & marker_offer) == '0);
      assert (!(port_valid && !port_old && |(port_target & marker_pending & slice_in_valid & ~slice_in_mark)));
      assert (!(flush_start && marker_pending != '0));
      assert (!(skid_valid && accept));
    end
  end

endmodule
