// Single-port 256x64 SRAM wrapper; read data is valid the cycle after a read
module pac_sram_256x64 (
  input  logic         clk,
  input  logic         read,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [63:0]  write_data,
  output logic [63:0]  read_data
);

  fakeram_256x64 u_ram (
    .clk    (clk),
    .ce_in  (read | write),
    .we_in  (write),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

  // The single port takes a read or a write in a cycle, never both. The case equality keeps the check
  // quiet while the enables are still unknown before reset.
  one_access : assert property (@(posedge clk) !(read === 1'b1 && write === 1'b1));

endmodule
