// The slice's six SRAMs and one cell
module pac_slice(clk);
  input clk;
  fakeram_256x64 \u_undo_log.u_meta.u_ram  (.clk(clk));
  fakeram_256x128 \u_undo_log.u_value.u_ram  (.clk(clk));
  fakeram_256x128 \u_write_buffer.g_quarter[0].u_sram.u_ram  (.clk(clk));
  fakeram_256x128 \u_write_buffer.g_quarter[1].u_sram.u_ram  (.clk(clk));
  fakeram_256x128 \u_write_buffer.g_quarter[2].u_sram.u_ram  (.clk(clk));
  fakeram_256x128 \u_write_buffer.g_quarter[3].u_sram.u_ram  (.clk(clk));
  BUFx2_ASAP7_75t_R u_buffer (.A(clk), .Y());
endmodule
