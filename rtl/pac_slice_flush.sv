// Flush epoch, drain request and drained report of the slice.
module pac_slice_flush
  import pac_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   port_rst_n,

  input  logic                   mark_accepted,
  input  logic                   take_marker,
  input  logic                   release_held,
  input  logic                   old_busy,
  input  logic                   scan_found,
  input  logic                   engine_idle,

  output logic [EPOCH_WIDTH-1:0] epoch_count,
  output logic                   current_epoch,
  output logic                   pending,
  output logic                   drain_request,
  output logic                   drained
);

  logic       draining;
  logic [1:0] settle;
  logic       drain_done;

  assign drain_done = draining && !take_marker && (settle == '0) && !old_busy && !scan_found && engine_idle;

  // The directory scan is registered, so it reflects the new epoch two cycles after the marker.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_count <= '0;
      pending <= 1'b0;
      draining <= 1'b0;
      settle <= '0;
    end else begin
      if (take_marker) begin
        epoch_count <= epoch_count + 1'b1;
        pending <= 1'b1;
        draining <= 1'b1;
        settle <= 2'd2;
      end else begin
        if (release_held) begin
          pending <= 1'b0;
        end
        if (settle != '0) begin
          settle <= settle - 1'b1;
        end
        if (drain_done) begin
          draining <= 1'b0;
        end
      end
    end
  end

  // drained falls as the marker enters the ingress queue and rises when the epoch it closes is drained
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      drained <= 1'b0;
    end else if (mark_accepted) begin
      drained <= 1'b0;
    end else if (drain_done) begin
      drained <= 1'b1;
    end
  end

  assign current_epoch = epoch_count[0];
  assign drain_request = draining && (settle == '0) && !old_busy && scan_found;

  // Checks start after the first reset, which reaches the slice a few cycles after power-on
  bit checks_on = 1'b0;
  always @(posedge clk) checks_on <= checks_on || port_rst_n === 1'b0;

  release_after_drain : assert property (@(posedge clk) disable iff (port_rst_n !== 1'b1 || !checks_on) !release_held || (pending && drained));

endmodule
