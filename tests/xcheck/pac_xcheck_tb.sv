// Four-state check: no control output of pac_top is unknown once both resets have acted
`timescale 1ns/1ps
module pac_xcheck_tb;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic scan_en = 1'b0;
  int   errors = 0;

  always #0.5555 clk = ~clk;
  always #2.0 hclk = ~hclk;

  // Idle inputs, all driven to known values. The link is held back (cpl_ready low), so a
  // control register that only a ready would clear keeps an unknown value and shows here.
  logic [319:0] req_data = '0;
  logic [255:0] fill_data = '0;
  logic [34:0]  scan_in = '0;
  logic         credit = 1'b0;

  // Control outputs under test
  logic        req_ready;
  logic        cpl_valid;
  logic        flush_ack;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [7:0]  rd_valid;
  logic [7:0]  wr_valid;
  logic [7:0]  wr_last;
  logic [7:0]  mem_flush_req;

  pac_top dut (
    .clk(clk), .rst_n(rst_n),
    .req_valid(1'b0), .req_ready(req_ready), .req_data(req_data),
    .cpl_valid(cpl_valid), .cpl_ready(1'b0), .cpl_data(),
    .flush_req(1'b0), .flush_ack(flush_ack),
    .mem0_rd_valid(rd_valid[0]), .mem0_rd_line(), .mem0_rd_credit(credit), .mem0_fill_valid(1'b0), .mem0_fill_data(fill_data),
    .mem0_wr_valid(wr_valid[0]), .mem0_wr_line(), .mem0_wr_data(), .mem0_wr_last(wr_last[0]), .mem0_wr_credit(credit),
    .mem0_flush_req(mem_flush_req[0]), .mem0_flush_ack(1'b0),
    .mem1_rd_valid(rd_valid[1]), .mem1_rd_line(), .mem1_rd_credit(credit), .mem1_fill_valid(1'b0), .mem1_fill_data(fill_data),
    .mem1_wr_valid(wr_valid[1]), .mem1_wr_line(), .mem1_wr_data(), .mem1_wr_last(wr_last[1]), .mem1_wr_credit(credit),
    .mem1_flush_req(mem_flush_req[1]), .mem1_flush_ack(1'b0),
    .mem2_rd_valid(rd_valid[2]), .mem2_rd_line(), .mem2_rd_credit(credit), .mem2_fill_valid(1'b0), .mem2_fill_data(fill_data),
    .mem2_wr_valid(wr_valid[2]), .mem2_wr_line(), .mem2_wr_data(), .mem2_wr_last(wr_last[2]), .mem2_wr_credit(credit),
    .mem2_flush_req(mem_flush_req[2]), .mem2_flush_ack(1'b0),
    .mem3_rd_valid(rd_valid[3]), .mem3_rd_line(), .mem3_rd_credit(credit), .mem3_fill_valid(1'b0), .mem3_fill_data(fill_data),
    .mem3_wr_valid(wr_valid[3]), .mem3_wr_line(), .mem3_wr_data(), .mem3_wr_last(wr_last[3]), .mem3_wr_credit(credit),
    .mem3_flush_req(mem_flush_req[3]), .mem3_flush_ack(1'b0),
    .mem4_rd_valid(rd_valid[4]), .mem4_rd_line(), .mem4_rd_credit(credit), .mem4_fill_valid(1'b0), .mem4_fill_data(fill_data),
    .mem4_wr_valid(wr_valid[4]), .mem4_wr_line(), .mem4_wr_data(), .mem4_wr_last(wr_last[4]), .mem4_wr_credit(credit),
    .mem4_flush_req(mem_flush_req[4]), .mem4_flush_ack(1'b0),
    .mem5_rd_valid(rd_valid[5]), .mem5_rd_line(), .mem5_rd_credit(credit), .mem5_fill_valid(1'b0), .mem5_fill_data(fill_data),
    .mem5_wr_valid(wr_valid[5]), .mem5_wr_line(), .mem5_wr_data(), .mem5_wr_last(wr_last[5]), .mem5_wr_credit(credit),
    .mem5_flush_req(mem_flush_req[5]), .mem5_flush_ack(1'b0),
    .mem6_rd_valid(rd_valid[6]), .mem6_rd_line(), .mem6_rd_credit(credit), .mem6_fill_valid(1'b0), .mem6_fill_data(fill_data),
    .mem6_wr_valid(wr_valid[6]), .mem6_wr_line(), .mem6_wr_data(), .mem6_wr_last(wr_last[6]), .mem6_wr_credit(credit),
    .mem6_flush_req(mem_flush_req[6]), .mem6_flush_ack(1'b0),
    .mem7_rd_valid(rd_valid[7]), .mem7_rd_line(), .mem7_rd_credit(credit), .mem7_fill_valid(1'b0), .mem7_fill_data(fill_data),
    .mem7_wr_valid(wr_valid[7]), .mem7_wr_line(), .mem7_wr_data(), .mem7_wr_last(wr_last[7]), .mem7_wr_credit(credit),
    .mem7_flush_req(mem_flush_req[7]), .mem7_flush_ack(1'b0),
    .hclk(hclk), .hresetn(hresetn),
    .ahb_hsel(1'b0), .ahb_haddr(8'h00), .ahb_htrans(2'b00), .ahb_hwrite(1'b0), .ahb_hsize(3'b010),
    .ahb_hwdata(32'h0), .ahb_hready(1'b1), .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp), .ahb_hrdata(),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out()
  );

  logic [37:0] control;
  assign control = {req_ready, cpl_valid, flush_ack, ahb_hreadyout, ahb_hresp, rd_valid, wr_valid, wr_last, mem_flush_req};

  // Resets at their minimum lengths, then 200 core cycles of idle checking
  initial begin
    repeat (16) @(posedge clk);
    repeat (4) @(posedge hclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (16) @(posedge clk);
    repeat (200) begin
      @(negedge clk);
      if ($isunknown(control)) begin
        errors++;
        if (errors <= 10) $display("XCHECK unknown control output at %0t: %b", $time, control);
      end
    end
    if (errors == 0) $display("XCHECK PASS");
    else $error("XCHECK FAIL: %0d cycles with an unknown control output", errors);
    $finish;
  end

endmodule
