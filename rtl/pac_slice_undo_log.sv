// Undo log: a circular log of 256 old quarter values with their address, epoch and request, written in even
// cycles. Odd cycles read it back, for the register file's readback first and for held completions otherwise.
module pac_slice_undo_log
  import pac_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          port_rst_n,
  input  logic                          even,

  input  logic                          write,
  input  logic [QUARTER_WIDTH-1:0]      write_data,
  input  logic [63:0]                   write_meta,
  output logic [LOG_INDEX_WIDTH-1:0]    pointer,

  input  logic                          rebuild_request,
  input  logic [LOG_INDEX_WIDTH-1:0]    rebuild_index,
  output logic                          rebuild_grant,
  output logic [QUARTER_WIDTH-1:0]      old_data,

  input  logic                          log_rd_valid,
  input  logic [LOG_INDEX_WIDTH-1:0]    log_rd_index,
  input  logic [LOG_WORD_SEL_WIDTH-1:0] log_rd_word,
  output logic                          log_rd_done,
  output logic [LOG_DATA_WIDTH-1:0]     log_rd_data
);

  logic                          readback_pending;
  logic                          readback_reading;
  logic [LOG_INDEX_WIDTH-1:0]    readback_index;
  logic [LOG_WORD_SEL_WIDTH-1:0] readback_word;
  logic                          value_read;
  logic                          meta_read;
  logic [LOG_INDEX_WIDTH-1:0]    read_index;
  logic [LOG_INDEX_WIDTH-1:0]    address;
  logic [63:0]                   meta_data;
  logic [LOG_DATA_WIDTH-1:0]     selected;

  // head pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (write) begin
      pointer <= pointer + 1'b1;
    end
  end

  // read port arbitration in odd cycles
  assign rebuild_grant = !even && rebuild_request && !readback_pending;
  assign value_read = !even && (readback_pending || rebuild_request);
  assign meta_read = !even && readback_pending;
  assign read_index = readback_pending ? readback_index : rebuild_index;
  assign address = even ? pointer : read_index;

  pac_sram_256x128 u_value (
    .clk       (clk),
    .read      (value_read),
    .write     (write),
    .address   (address),
    .write_data(write_data),
    .read_data (old_data)
  );

  pac_sram_256x64 u_meta (
    .clk       (clk),
    .read      (meta_read),
    .write     (write),
    .address   (address),
    .write_data(write_meta),
    .read_data (meta_data)
  );

  // register file readback
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readback_pending <= 1'b0;
      readback_reading <= 1'b0;
    end else begin
      if (log_rd_valid) begin
        readback_pending <= 1'b1;
      end else if (meta_read) begin
        readback_pending <= 1'b0;
      end
      readback_reading <= meta_read;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      log_rd_done <= 1'b0;
    end else begin
      log_rd_done <= readback_reading;
    end
  end

  always_ff @(posedge clk) begin
    if (log_rd_valid) begin
      readback_index <= log_rd_index;
      readback_word <= log_rd_word;
    end
  end

  always_comb begin
    case (readback_word)
      3'd0: selected = old_data[31:0];
      3'd1: selected = old_data[63:32];
      3'd2: selected = old_data[95:64];
      3'd3: selected = old_data[127:96];
      3'd4: selected = meta_data[31:0];
      3'd5: selected = meta_data[63:32];
      3'd6: selected = {meta_data[LOG_META_VALID_BIT], 12'b0, meta_data[LOG_META_MATCH_BIT:LOG_META_TAG_LSB]};
      default: selected = {24'b0, pointer};
    endcase
  end

  always_ff @(posedge clk) begin
    if (readback_reading) begin
      log_rd_data <= selected;
    end
  end

  // Checks start after the first reset, which reaches the slice a few cycles after power-on
  bit checks_on = 1'b0;
  always @(posedge clk) checks_on <= checks_on || port_rst_n === 1'b0;

  // writes in even cycles, reads in odd cycles
  write_even : assert property (@(posedge clk) disable iff (port_rst_n !== 1'b1 || !checks_on) !write || even);
  one_readback : assert property (@(posedge clk) disable iff (port_rst_n !== 1'b1 || !checks_on) !log_rd_valid || !readback_pending);

endmodule
