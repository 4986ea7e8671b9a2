// Write buffer data: one 256x128 SRAM per quarter line; even cycles read, odd cycles write.
module pac_slice_write_buffer
  import pac_pkg::*;
(
  input  logic                       clk,
  input  logic                       even,

  input  logic                       read,
  input  logic [SLOT_WIDTH-1:0]      read_slot,
  input  logic [1:0]                 read_quarter,

  input  logic                       skip,
  input  logic                       engine_write,
  input  logic [SLOT_WIDTH-1:0]      engine_slot,
  input  logic [LINE_DATA_WIDTH-1:0] fill_data,

  input  logic                       write,
  input  logic [SLOT_WIDTH-1:0]      write_slot,
  input  logic [1:0]                 write_quarter,
  input  logic [QUARTER_WIDTH-1:0]   write_data,

  output logic [QUARTER_WIDTH-1:0]   read_data [4]
);

  logic [SLOT_WIDTH-1:0] address;

  // A skipped even cycle belongs to the fill and drain engine and uses all four macros at once.
  assign address = !even ? write_slot : (skip ? engine_slot : read_slot);

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
    logic                     quarter_read;
    logic                     quarter_write;
    logic [QUARTER_WIDTH-1:0] quarter_data;

    assign quarter_read = even && (skip ? !engine_write : (read && (read_quarter == 2'(quarter))));
    assign quarter_write = even ? (skip && engine_write) : (write && (write_quarter == 2'(quarter)));
    assign quarter_data = even ? fill_data[QUARTER_WIDTH*quarter +: QUARTER_WIDTH] : write_data;

    pac_sram_256x128 u_sram (
      .clk       (clk),
      .read      (quarter_read),
      .write     (quarter_write),
      .address   (address),
      .write_data(quarter_data),
      .read_data (read_data[quarter])
    );
  end

endmodule
