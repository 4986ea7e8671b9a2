// AHB-Lite slave on hclk for the core-domain register file. It decodes each transfer itself, answers a
// bad size, an unmapped address, a write to a read-only register or an access while the core is in
// reset with a two-cycle ERROR, and passes every other access to the core by a four-phase level
// handshake. The word, write flag and write data are held while the request is high.
module pac_top_ahb_slave
  import pac_pkg::*;
(
  input  logic hclk,
  input  logic hresetn,

  // AHB-Lite
  input  logic ahb_hsel,
  input  logic [7:0] ahb_haddr,
  // IDLE and BUSY both get a zero-wait OKAY, so only bit 1 is decoded.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0] ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [10:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // handshake with the core domain
  output logic access_req,
  output logic [3:0] access_word,
  output logic access_write,
  output logic [10:0] access_wdata,
  input  logic access_ack,
  input  logic [31:0] access_rdata,
  input  logic core_ready
);

  // Neither synchronizer is cleared by hresetn, so the first access after hresetn sees the
  // core's true state and waits for an acknowledge left over from an access that the reset cut off.
  logic ack_seen;
  logic core_ready_seen;

  pac_sync u_ack_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (access_ack),
    .q     (ack_seen)
  );

  pac_sync u_core_ready_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (core_ready_seen)
  );

  // address phase decode
  logic [5:0] word;
  logic mapped;
  logic transfer_error;
  logic sample;

  assign word = ahb_haddr[7:2];
  assign mapped = word <= REG_LOG_SEL[7:2] || (word >= REG_LOG_WORD0[7:2] && word <= REG_LOG_WORD0[7:2] + 6'd7);
  assign transfer_error = ahb_hsize != 3'b010 || ahb_haddr[1:0] != 2'b00 || !mapped || (ahb_hwrite && word != REG_LOG_SEL[7:2]);
  assign sample = ahb_hsel && ahb_htrans[1] && ahb_hready;

  // The two response flops encode the state: ready and OKAY is idle, not ready and OKAY waits for the
  // core, and hresp high is the first or second cycle of an ERROR.
  logic waiting;
  logic error_first;

  assign waiting = !ahb_hreadyout && !ahb_hresp;
  assign error_first = !ahb_hreadyout && ahb_hresp;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      access_req <= 1'b0;
    end else if (ahb_hreadyout) begin
      ahb_hresp <= sample && (transfer_error || !core_ready_seen);
      ahb_hreadyout <= !sample;
    end else if (error_first) begin
      ahb_hreadyout <= 1'b1;
    end else if (access_req && ack_seen) begin
      access_req <= 1'b0;
      ahb_hreadyout <= 1'b1;
    end else if (!core_ready_seen) begin
      access_req <= 1'b0;
      ahb_hresp <= 1'b1;
    end else if (!access_req && !ack_seen) begin
      access_req <= 1'b1;
    end
  end

  // held words
  always_ff @(posedge hclk) begin
    if (ahb_hreadyout && sample) begin
      access_word <= word[3:0];
      access_write <= ahb_hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (waiting && !access_req && !ack_seen) begin
      access_wdata <= ahb_hwdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (waiting && access_req && ack_seen) begin
      ahb_hrdata <= access_rdata;
    end
  end

  // protocol checks
  always_ff @(posedge hclk) begin
    if (hresetn) begin
      assert (!access_req || waiting);
    end
  end

endmodule
