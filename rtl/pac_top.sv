// Top level of the persistent atomic completer, with its eight slices and the spine logic
module pac_top
  import pac_pkg::*;
(
  // west edge
  input  logic clk,
  input  logic rst_n,
  input  logic req_valid,
  output logic req_ready,
  // Bits 319 to 316 of the request are reserved and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [REQ_WIDTH-1:0] req_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic cpl_valid,
  input  logic cpl_ready,
  output logic [CPL_WIDTH-1:0] cpl_data,
  input  logic flush_req,
  output logic flush_ack,

  // memory controller 0, north edge
  output logic mem0_rd_valid,
  output logic [LINE_WIDTH-1:0] mem0_rd_line,
  input  logic mem0_rd_credit,
  input  logic mem0_fill_valid,
  input  logic [BEAT_WIDTH-1:0] mem0_fill_data,
  output logic mem0_wr_valid,
  output logic [LINE_WIDTH-1:0] mem0_wr_line,
  output logic [BEAT_WIDTH-1:0] mem0_wr_data,
  output logic mem0_wr_last,
  input  logic mem0_wr_credit,
  output logic mem0_flush_req,
  input  logic mem0_flush_ack,

  // memory controller 1, north edge
  output logic mem1_rd_valid,
  output logic [LINE_WIDTH-1:0] mem1_rd_line,
  input  logic mem1_rd_credit,
  input  logic mem1_fill_valid,
  input  logic [BEAT_WIDTH-1:0] mem1_fill_data,
  output logic mem1_wr_valid,
  output logic [LINE_WIDTH-1:0] mem1_wr_line,
  output logic [BEAT_WIDTH-1:0] mem1_wr_data,
  output logic mem1_wr_last,
  input  logic mem1_wr_credit,
  output logic mem1_flush_req,
  input  logic mem1_flush_ack,

  // memory controller 2, north edge
  output logic mem2_rd_valid,
  output logic [LINE_WIDTH-1:0] mem2_rd_line,
  input  logic mem2_rd_credit,
  input  logic mem2_fill_valid,
  input  logic [BEAT_WIDTH-1:0] mem2_fill_data,
  output logic mem2_wr_valid,
  output logic [LINE_WIDTH-1:0] mem2_wr_line,
  output logic [BEAT_WIDTH-1:0] mem2_wr_data,
  output logic mem2_wr_last,
  input  logic mem2_wr_credit,
  output logic mem2_flush_req,
  input  logic mem2_flush_ack,

  // memory controller 3, north edge
  output logic mem3_rd_valid,
  output logic [LINE_WIDTH-1:0] mem3_rd_line,
  input  logic mem3_rd_credit,
  input  logic mem3_fill_valid,
  input  logic [BEAT_WIDTH-1:0] mem3_fill_data,
  output logic mem3_wr_valid,
  output logic [LINE_WIDTH-1:0] mem3_wr_line,
  output logic [BEAT_WIDTH-1:0] mem3_wr_data,
  output logic mem3_wr_last,
  input  logic mem3_wr_credit,
  output logic mem3_flush_req,
  input  logic mem3_flush_ack,

  // memory controller 4, south edge
  output logic mem4_rd_valid,
  output logic [LINE_WIDTH-1:0] mem4_rd_line,
  input  logic mem4_rd_credit,
  input  logic mem4_fill_valid,
  input  logic [BEAT_WIDTH-1:0] mem4_fill_data,
  output logic mem4_wr_valid,
  output logic [LINE_WIDTH-1:0] mem4_wr_line,
  output logic [BEAT_WIDTH-1:0] mem4_wr_data,
  output logic mem4_wr_last,
  input  logic mem4_wr_credit,
  output logic mem4_flush_req,
  input  logic mem4_flush_ack,

  // memory controller 5, south edge
  output logic mem5_rd_valid,
  output logic [LINE_WIDTH-1:0] mem5_rd_line,
  input  logic mem5_rd_credit,
  input  logic mem5_fill_valid,
  input  logic [BEAT_WIDTH-1:0] mem5_fill_data,
  output logic mem5_wr_valid,
  output logic [LINE_WIDTH-1:0] mem5_wr_line,
  output logic [BEAT_WIDTH-1:0] mem5_wr_data,
  output logic mem5_wr_last,
  input  logic mem5_wr_credit,
  output logic mem5_flush_req,
  input  logic mem5_flush_ack,

  // memory controller 6, south edge
  output logic mem6_rd_valid,
  output logic [LINE_WIDTH-1:0] mem6_rd_line,
  input  logic mem6_rd_credit,
  input  logic mem6_fill_valid,
  input  logic [BEAT_WIDTH-1:0] mem6_fill_data,
  output logic mem6_wr_valid,
  output logic [LINE_WIDTH-1:0] mem6_wr_line,
  output logic [BEAT_WIDTH-1:0] mem6_wr_data,
  output logic mem6_wr_last,
  input  logic mem6_wr_credit,
  output logic mem6_flush_req,
  input  logic mem6_flush_ack,

  // memory controller 7, south edge
  output logic mem7_rd_valid,
  output logic [LINE_WIDTH-1:0] mem7_rd_line,
  input  logic mem7_rd_credit,
  input  logic mem7_fill_valid,
  input  logic [BEAT_WIDTH-1:0] mem7_fill_data,
  output logic mem7_wr_valid,
  output logic [LINE_WIDTH-1:0] mem7_wr_line,
  output logic [BEAT_WIDTH-1:0] mem7_wr_data,
  output logic mem7_wr_last,
  input  logic mem7_wr_credit,
  output logic mem7_flush_req,
  input  logic mem7_flush_ack,

  // east edge
  input  logic hclk,
  input  logic hresetn,
  input  logic ahb_hsel,
  input  logic [7:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  // LOG_SEL is the only writable register and has 11 bits.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,
  input  logic scan_en,
  // Chains 32 to 34 are stitched in the layout flow, so the RTL reads only the slices' chains.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [34:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [34:0] scan_out
);

  // resets
  logic core_rst_n;
  logic [SLICES/2-1:0] slice_rst_n;

  pac_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .rst_sync_n (core_rst_n)
  );

  // One register per column drives the reset pins of its north and south slice.
  always_ff @(posedge clk) begin
    slice_rst_n <= {(SLICES/2){core_rst_n}};
  end

  // spine bus from the request port to the column registers
  logic [SLICES-1:0] beat_valid;
  logic [SLICES-1:0] beat_mark;
  logic [LINE_WIDTH-1:0] beat_line;
  logic [WORD_WIDTH-1:0] beat_word;
  logic [1:0] beat_opcode;
  logic [1:0] beat_size;
  logic [REQ_TAG_WIDTH-1:0] beat_tag;
  logic [OPERAND_WIDTH-1:0] beat_operand;
  logic beat_bad;
  logic [SLICES-1:0] slice_in_ready;
  logic [SLICES-1:0] slice_out_valid;
  logic [SLICES-1:0] slice_out_ready;
  logic [SLICES-1:0][CPL_WIDTH-1:0] slice_out_data;
  logic [SLICES-1:0] drained;
  logic slice_release;
  logic [SLICES-1:0] log_rd_valid;
  logic [LOG_INDEX_WIDTH-1:0] log_rd_index;
  logic [LOG_WORD_SEL_WIDTH-1:0] log_rd_word;
  logic [SLICES-1:0] log_rd_done;
  logic [SLICES/2-1:0][LOG_DATA_WIDTH-1:0] log_rd_data;

  // slice pins, driven and taken by the column registers
  logic [SLICES-1:0] slice_in_valid;
  logic [SLICES-1:0] slice_in_mark;
  logic [SLICES/2-1:0][LINE_WIDTH-1:0] slice_in_line;
  logic [SLICES/2-1:0][WORD_WIDTH-1:0] slice_in_word;
  logic [SLICES/2-1:0][1:0] slice_in_opcode;
  logic [SLICES/2-1:0][1:0] slice_in_size;
  logic [SLICES/2-1:0][REQ_TAG_WIDTH-1:0] slice_in_tag;
  logic [SLICES/2-1:0][OPERAND_WIDTH-1:0] slice_in_operand;
  logic [SLICES/2-1:0] slice_in_bad;
  logic [SLICES/2-1:0] slice_release_held;
  logic [SLICES-1:0] slice_log_rd_valid;
  logic [SLICES/2-1:0][LOG_INDEX_WIDTH-1:0] slice_log_rd_index;
  logic [SLICES/2-1:0][LOG_WORD_SEL_WIDTH-1:0] slice_log_rd_word;
  logic [SLICES-1:0] slice_drained;
  logic [SLICES-1:0] slice_log_rd_done;
  logic [SLICES-1:0][LOG_DATA_WIDTH-1:0] slice_log_rd_data;

  // request port
  logic flush_start;
  logic [SLICES-1:0] marker_pending;

  pac_top_req_port u_req_port (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_data         (req_data[REQ_TAG_LSB+REQ_TAG_WIDTH-1:0]),
    .flush_start      (flush_start),
    .marker_pending   (marker_pending),
    .slice_in_valid   (beat_valid),
    .slice_in_ready   (slice_in_ready),
    .slice_in_mark    (beat_mark),
    .slice_in_line    (beat_line),
    .slice_in_word    (beat_word),
    .slice_in_opcode  (beat_opcode),
    .slice_in_size    (beat_size),
    .slice_in_tag     (beat_tag),
    .slice_in_operand (beat_operand),
    .slice_in_bad     (beat_bad)
  );

  // flush sequencer
  logic [SLICES-1:0] mem_flush_req;
  logic [SLICES-1:0] mem_flush_ack;
  logic flush_pending;
  logic [EPOCH_WIDTH-1:0] epoch_number;

  pac_top_flush_seq u_flush_seq (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .flush_req      (flush_req),
    .flush_ack      (flush_ack),
    .flush_start    (flush_start),
    .marker_pending (marker_pending),
    .slice_drained  (drained),
    .slice_release  (slice_release),
    .mem_flush_req  (mem_flush_req),
    .mem_flush_ack  (mem_flush_ack),
    .flush_pending  (flush_pending),
    .epoch_number   (epoch_number)
  );

  assign mem0_flush_req = mem_flush_req[0];
  assign mem1_flush_req = mem_flush_req[1];
  assign mem2_flush_req = mem_flush_req[2];
  assign mem3_flush_req = mem_flush_req[3];
  assign mem4_flush_req = mem_flush_req[4];
  assign mem5_flush_req = mem_flush_req[5];
  assign mem6_flush_req = mem_flush_req[6];
  assign mem7_flush_req = mem_flush_req[7];
  assign mem_flush_ack = {mem7_flush_ack, mem6_flush_ack, mem5_flush_ack, mem4_flush_ack, mem3_flush_ack, mem2_flush_ack, mem1_flush_ack, mem0_flush_ack};

  // column registers, slices i and i+4 share column i
  for (genvar column = 0; column < SLICES / 2; column++) begin : gen_slice_column
    pac_top_slice_column u_slice_column (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .scan_en            (scan_en),
      .beat_valid         ({beat_valid[column + SLICES / 2], beat_valid[column]}),
      .beat_mark          ({beat_mark[column + SLICES / 2], beat_mark[column]}),
      .beat_line          (beat_line),
      .beat_word          (beat_word),
      .beat_opcode        (beat_opcode),
      .beat_size          (beat_size),
      .beat_tag           (beat_tag),
      .beat_operand       (beat_operand),
      .beat_bad           (beat_bad),
      .release_held       (slice_release),
      .log_rd_valid       ({log_rd_valid[column + SLICES / 2], log_rd_valid[column]}),
      .log_rd_index       (log_rd_index),
      .log_rd_word        (log_rd_word),
      .drained            ({drained[column + SLICES / 2], drained[column]}),
      .log_rd_done        ({log_rd_done[column + SLICES / 2], log_rd_done[column]}),
      .log_rd_data        (log_rd_data[column]),
      .slice_in_valid     ({slice_in_valid[column + SLICES / 2], slice_in_valid[column]}),
      .slice_in_ready     ({slice_in_ready[column + SLICES / 2], slice_in_ready[column]}),
      .slice_in_mark      ({slice_in_mark[column + SLICES / 2], slice_in_mark[column]}),
      .slice_in_line      (slice_in_line[column]),
      .slice_in_word      (slice_in_word[column]),
      .slice_in_opcode    (slice_in_opcode[column]),
      .slice_in_size      (slice_in_size[column]),
      .slice_in_tag       (slice_in_tag[column]),
      .slice_in_operand   (slice_in_operand[column]),
      .slice_in_bad       (slice_in_bad[column]),
      .slice_release_held (slice_release_held[column]),
      .slice_log_rd_valid ({slice_log_rd_valid[column + SLICES / 2], slice_log_rd_valid[column]}),
      .slice_log_rd_index (slice_log_rd_index[column]),
      .slice_log_rd_word  (slice_log_rd_word[column]),
      .slice_drained      ({slice_drained[column + SLICES / 2], slice_drained[column]}),
      .slice_log_rd_done  ({slice_log_rd_done[column + SLICES / 2], slice_log_rd_done[column]}),
      .slice_log_rd_data  ({slice_log_rd_data[column + SLICES / 2], slice_log_rd_data[column]})
    );
  end

  // completion merge, slices i and i+4 share column i
  logic [SLICES/2-1:0] column_valid;
  logic [SLICES/2-1:0] column_ready;
  logic [SLICES/2-1:0][CPL_WIDTH-1:0] column_data;
  logic cpl_sent;

  for (genvar column = 0; column < SLICES / 2; column++) begin : gen_column
    pac_top_cpl_column u_cpl_column (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .north_valid  (slice_out_valid[column]),
      .north_ready  (slice_out_ready[column]),
      .north_data   (slice_out_data[column]),
      .south_valid  (slice_out_valid[column + SLICES / 2]),
      .south_ready  (slice_out_ready[column + SLICES / 2]),
      .south_data   (slice_out_data[column + SLICES / 2]),
      .column_valid (column_valid[column]),
      .column_ready (column_ready[column]),
      .column_data  (column_data[column])
    );
  end

  pac_top_cpl_output u_cpl_output (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .column_valid (column_valid),
    .column_ready (column_ready),
    .column_data  (column_data),
    .cpl_valid    (cpl_valid),
    .cpl_ready    (cpl_ready),
    .cpl_data     (cpl_data),
    .cpl_sent     (cpl_sent)
  );

  // register bus
  logic access_req;
  logic [3:0] access_word;
  logic access_write;
  logic [10:0] access_wdata;
  logic access_ack;
  logic [31:0] access_rdata;
  logic core_ready;

  pac_top_ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata[10:0]),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .access_req    (access_req),
    .access_word   (access_word),
    .access_write  (access_write),
    .access_wdata  (access_wdata),
    .access_ack    (access_ack),
    .access_rdata  (access_rdata),
    .core_ready    (core_ready)
  );

  pac_top_regfile u_regfile (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .access_req    (access_req),
    .access_word   (access_word),
    .access_write  (access_write),
    .access_wdata  (access_wdata),
    .access_ack    (access_ack),
    .access_rdata  (access_rdata),
    .core_ready    (core_ready),
    .flush_pending (flush_pending),
    .slice_drained (drained),
    .epoch_number  (epoch_number),
    .flush_done    (slice_release),
    .cpl_sent      (cpl_sent),
    .log_rd_valid  (log_rd_valid),
    .log_rd_index  (log_rd_index),
    .log_rd_word   (log_rd_word),
    .log_rd_done   (log_rd_done),
    .log_rd_data   (log_rd_data)
  );

  // slices
  pac_slice u_slice0 (
    .clk            (clk),
    .rst_n          (slice_rst_n[0]),
    .in_valid       (slice_in_valid[0]),
    .in_ready       (slice_in_ready[0]),
    .in_mark        (slice_in_mark[0]),
    .in_line        (slice_in_line[0]),
    .in_word        (slice_in_word[0]),
    .in_opcode      (slice_in_opcode[0]),
    .in_size        (slice_in_size[0]),
    .in_tag         (slice_in_tag[0]),
    .in_operand     (slice_in_operand[0]),
    .in_bad         (slice_in_bad[0]),
    .out_valid      (slice_out_valid[0]),
    .out_ready      (slice_out_ready[0]),
    .out_data       (slice_out_data[0]),
    .drained        (slice_drained[0]),
    .release_held   (slice_release_held[0]),
    .log_rd_valid   (slice_log_rd_valid[0]),
    .log_rd_index   (slice_log_rd_index[0]),
    .log_rd_word    (slice_log_rd_word[0]),
    .log_rd_done    (slice_log_rd_done[0]),
    .log_rd_data    (slice_log_rd_data[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .mem_rd_valid   (mem0_rd_valid),
    .mem_rd_line    (mem0_rd_line),
    .mem_rd_credit  (mem0_rd_credit),
    .mem_fill_valid (mem0_fill_valid),
    .mem_fill_data  (mem0_fill_data),
    .mem_wr_valid   (mem0_wr_valid),
    .mem_wr_line    (mem0_wr_line),
    .mem_wr_data    (mem0_wr_data),
    .mem_wr_last    (mem0_wr_last),
    .mem_wr_credit  (mem0_wr_credit)
  );

  pac_slice u_slice1 (
    .clk            (clk),
    .rst_n          (slice_rst_n[1]),
    .in_valid       (slice_in_valid[1]),
    .in_ready       (slice_in_ready[1]),
    .in_mark        (slice_in_mark[1]),
    .in_line        (slice_in_line[1]),
    .in_word        (slice_in_word[1]),
    .in_opcode      (slice_in_opcode[1]),
    .in_size        (slice_in_size[1]),
    .in_tag         (slice_in_tag[1]),
    .in_operand     (slice_in_operand[1]),
    .in_bad         (slice_in_bad[1]),
    .out_valid      (slice_out_valid[1]),
    .out_ready      (slice_out_ready[1]),
    .out_data       (slice_out_data[1]),
    .drained        (slice_drained[1]),
    .release_held   (slice_release_held[1]),
    .log_rd_valid   (slice_log_rd_valid[1]),
    .log_rd_index   (slice_log_rd_index[1]),
    .log_rd_word    (slice_log_rd_word[1]),
    .log_rd_done    (slice_log_rd_done[1]),
    .log_rd_data    (slice_log_rd_data[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .mem_rd_valid   (mem1_rd_valid),
    .mem_rd_line    (mem1_rd_line),
    .mem_rd_credit  (mem1_rd_credit),
    .mem_fill_valid (mem1_fill_valid),
    .mem_fill_data  (mem1_fill_data),
    .mem_wr_valid   (mem1_wr_valid),
    .mem_wr_line    (mem1_wr_line),
    .mem_wr_data    (mem1_wr_data),
    .mem_wr_last    (mem1_wr_last),
    .mem_wr_credit  (mem1_wr_credit)
  );

  pac_slice u_slice2 (
    .clk            (clk),
    .rst_n          (slice_rst_n[2]),
    .in_valid       (slice_in_valid[2]),
    .in_ready       (slice_in_ready[2]),
    .in_mark        (slice_in_mark[2]),
    .in_line        (slice_in_line[2]),
    .in_word        (slice_in_word[2]),
    .in_opcode      (slice_in_opcode[2]),
    .in_size        (slice_in_size[2]),
    .in_tag         (slice_in_tag[2]),
    .in_operand     (slice_in_operand[2]),
    .in_bad         (slice_in_bad[2]),
    .out_valid      (slice_out_valid[2]),
    .out_ready      (slice_out_ready[2]),
    .out_data       (slice_out_data[2]),
    .drained        (slice_drained[2]),
    .release_held   (slice_release_held[2]),
    .log_rd_valid   (slice_log_rd_valid[2]),
    .log_rd_index   (slice_log_rd_index[2]),
    .log_rd_word    (slice_log_rd_word[2]),
    .log_rd_done    (slice_log_rd_done[2]),
    .log_rd_data    (slice_log_rd_data[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .mem_rd_valid   (mem2_rd_valid),
    .mem_rd_line    (mem2_rd_line),
    .mem_rd_credit  (mem2_rd_credit),
    .mem_fill_valid (mem2_fill_valid),
    .mem_fill_data  (mem2_fill_data),
    .mem_wr_valid   (mem2_wr_valid),
    .mem_wr_line    (mem2_wr_line),
    .mem_wr_data    (mem2_wr_data),
    .mem_wr_last    (mem2_wr_last),
    .mem_wr_credit  (mem2_wr_credit)
  );

  pac_slice u_slice3 (
    .clk            (clk),
    .rst_n          (slice_rst_n[3]),
    .in_valid       (slice_in_valid[3]),
    .in_ready       (slice_in_ready[3]),
    .in_mark        (slice_in_mark[3]),
    .in_line        (slice_in_line[3]),
    .in_word        (slice_in_word[3]),
    .in_opcode      (slice_in_opcode[3]),
    .in_size        (slice_in_size[3]),
    .in_tag         (slice_in_tag[3]),
    .in_operand     (slice_in_operand[3]),
    .in_bad         (slice_in_bad[3]),
    .out_valid      (slice_out_valid[3]),
    .out_ready      (slice_out_ready[3]),
    .out_data       (slice_out_data[3]),
    .drained        (slice_drained[3]),
    .release_held   (slice_release_held[3]),
    .log_rd_valid   (slice_log_rd_valid[3]),
    .log_rd_index   (slice_log_rd_index[3]),
    .log_rd_word    (slice_log_rd_word[3]),
    .log_rd_done    (slice_log_rd_done[3]),
    .log_rd_data    (slice_log_rd_data[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .mem_rd_valid   (mem3_rd_valid),
    .mem_rd_line    (mem3_rd_line),
    .mem_rd_credit  (mem3_rd_credit),
    .mem_fill_valid (mem3_fill_valid),
    .mem_fill_data  (mem3_fill_data),
    .mem_wr_valid   (mem3_wr_valid),
    .mem_wr_line    (mem3_wr_line),
    .mem_wr_data    (mem3_wr_data),
    .mem_wr_last    (mem3_wr_last),
    .mem_wr_credit  (mem3_wr_credit)
  );

  pac_slice u_slice4 (
    .clk            (clk),
    .rst_n          (slice_rst_n[0]),
    .in_valid       (slice_in_valid[4]),
    .in_ready       (slice_in_ready[4]),
    .in_mark        (slice_in_mark[4]),
    .in_line        (slice_in_line[0]),
    .in_word        (slice_in_word[0]),
    .in_opcode      (slice_in_opcode[0]),
    .in_size        (slice_in_size[0]),
    .in_tag         (slice_in_tag[0]),
    .in_operand     (slice_in_operand[0]),
    .in_bad         (slice_in_bad[0]),
    .out_valid      (slice_out_valid[4]),
    .out_ready      (slice_out_ready[4]),
    .out_data       (slice_out_data[4]),
    .drained        (slice_drained[4]),
    .release_held   (slice_release_held[0]),
    .log_rd_valid   (slice_log_rd_valid[4]),
    .log_rd_index   (slice_log_rd_index[0]),
    .log_rd_word    (slice_log_rd_word[0]),
    .log_rd_done    (slice_log_rd_done[4]),
    .log_rd_data    (slice_log_rd_data[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16]),
    .mem_rd_valid   (mem4_rd_valid),
    .mem_rd_line    (mem4_rd_line),
    .mem_rd_credit  (mem4_rd_credit),
    .mem_fill_valid (mem4_fill_valid),
    .mem_fill_data  (mem4_fill_data),
    .mem_wr_valid   (mem4_wr_valid),
    .mem_wr_line    (mem4_wr_line),
    .mem_wr_data    (mem4_wr_data),
    .mem_wr_last    (mem4_wr_last),
    .mem_wr_credit  (mem4_wr_credit)
  );

  pac_slice u_slice5 (
    .clk            (clk),
    .rst_n          (slice_rst_n[1]),
    .in_valid       (slice_in_valid[5]),
    .in_ready       (slice_in_ready[5]),
    .in_mark        (slice_in_mark[5]),
    .in_line        (slice_in_line[1]),
    .in_word        (slice_in_word[1]),
    .in_opcode      (slice_in_opcode[1]),
    .in_size        (slice_in_size[1]),
    .in_tag         (slice_in_tag[1]),
    .in_operand     (slice_in_operand[1]),
    .in_bad         (slice_in_bad[1]),
    .out_valid      (slice_out_valid[5]),
    .out_ready      (slice_out_ready[5]),
    .out_data       (slice_out_data[5]),
    .drained        (slice_drained[5]),
    .release_held   (slice_release_held[1]),
    .log_rd_valid   (slice_log_rd_valid[5]),
    .log_rd_index   (slice_log_rd_index[1]),
    .log_rd_word    (slice_log_rd_word[1]),
    .log_rd_done    (slice_log_rd_done[5]),
    .log_rd_data    (slice_log_rd_data[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20]),
    .mem_rd_valid   (mem5_rd_valid),
    .mem_rd_line    (mem5_rd_line),
    .mem_rd_credit  (mem5_rd_credit),
    .mem_fill_valid (mem5_fill_valid),
    .mem_fill_data  (mem5_fill_data),
    .mem_wr_valid   (mem5_wr_valid),
    .mem_wr_line    (mem5_wr_line),
    .mem_wr_data    (mem5_wr_data),
    .mem_wr_last    (mem5_wr_last),
    .mem_wr_credit  (mem5_wr_credit)
  );

  pac_slice u_slice6 (
    .clk            (clk),
    .rst_n          (slice_rst_n[2]),
    .in_valid       (slice_in_valid[6]),
    .in_ready       (slice_in_ready[6]),
    .in_mark        (slice_in_mark[6]),
    .in_line        (slice_in_line[2]),
    .in_word        (slice_in_word[2]),
    .in_opcode      (slice_in_opcode[2]),
    .in_size        (slice_in_size[2]),
    .in_tag         (slice_in_tag[2]),
    .in_operand     (slice_in_operand[2]),
    .in_bad         (slice_in_bad[2]),
    .out_valid      (slice_out_valid[6]),
    .out_ready      (slice_out_ready[6]),
    .out_data       (slice_out_data[6]),
    .drained        (slice_drained[6]),
    .release_held   (slice_release_held[2]),
    .log_rd_valid   (slice_log_rd_valid[6]),
    .log_rd_index   (slice_log_rd_index[2]),
    .log_rd_word    (slice_log_rd_word[2]),
    .log_rd_done    (slice_log_rd_done[6]),
    .log_rd_data    (slice_log_rd_data[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24]),
    .mem_rd_valid   (mem6_rd_valid),
    .mem_rd_line    (mem6_rd_line),
    .mem_rd_credit  (mem6_rd_credit),
    .mem_fill_valid (mem6_fill_valid),
    .mem_fill_data  (mem6_fill_data),
    .mem_wr_valid   (mem6_wr_valid),
    .mem_wr_line    (mem6_wr_line),
    .mem_wr_data    (mem6_wr_data),
    .mem_wr_last    (mem6_wr_last),
    .mem_wr_credit  (mem6_wr_credit)
  );

  pac_slice u_slice7 (
    .clk            (clk),
    .rst_n          (slice_rst_n[3]),
    .in_valid       (slice_in_valid[7]),
    .in_ready       (slice_in_ready[7]),
    .in_mark        (slice_in_mark[7]),
    .in_line        (slice_in_line[3]),
    .in_word        (slice_in_word[3]),
    .in_opcode      (slice_in_opcode[3]),
    .in_size        (slice_in_size[3]),
    .in_tag         (slice_in_tag[3]),
    .in_operand     (slice_in_operand[3]),
    .in_bad         (slice_in_bad[3]),
    .out_valid      (slice_out_valid[7]),
    .out_ready      (slice_out_ready[7]),
    .out_data       (slice_out_data[7]),
    .drained        (slice_drained[7]),
    .release_held   (slice_release_held[3]),
    .log_rd_valid   (slice_log_rd_valid[7]),
    .log_rd_index   (slice_log_rd_index[3]),
    .log_rd_word    (slice_log_rd_word[3]),
    .log_rd_done    (slice_log_rd_done[7]),
    .log_rd_data    (slice_log_rd_data[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28]),
    .mem_rd_valid   (mem7_rd_valid),
    .mem_rd_line    (mem7_rd_line),
    .mem_rd_credit  (mem7_rd_credit),
    .mem_fill_valid (mem7_fill_valid),
    .mem_fill_data  (mem7_fill_data),
    .mem_wr_valid   (mem7_wr_valid),
    .mem_wr_line    (mem7_wr_line),
    .mem_wr_data    (mem7_wr_data),
    .mem_wr_last    (mem7_wr_last),
    .mem_wr_credit  (mem7_wr_credit)
  );

  // The top's own chains 32 to 34 are stitched in the layout flow.
  assign scan_out[34:32] = 3'b000;

endmodule
