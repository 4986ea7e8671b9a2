// Beside each column, the completions of its north and south slice are merged into a two-entry buffer
// whose head drives the column's bus along the spine. The slices' out_ready are registers, so a slice
// is granted for the next cycle only if the buffer will have room whatever the output stage does. An
// empty buffer grants both slices, one free entry grants one of them in round-robin order.
module pac_top_cpl_column
  import pac_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // north and south slice of the column
  input  logic north_valid,
  output logic north_ready,
  input  logic [CPL_WIDTH-1:0] north_data,
  input  logic south_valid,
  output logic south_ready,
  input  logic [CPL_WIDTH-1:0] south_data,

  // column bus to the output stage
  output logic column_valid,
  input  logic column_ready,
  output logic [CPL_WIDTH-1:0] column_data
);

  logic head_valid;
  logic tail_valid;
  logic [CPL_WIDTH-1:0] head_data;
  logic [CPL_WIDTH-1:0] tail_data;
  logic prefer_south;

  // arrivals, ordered when both come at once
  logic north_arrive;
  logic south_arrive;
  logic both_arrive;
  logic any_arrive;
  logic first_south;
  logic [CPL_WIDTH-1:0] first_data;
  logic [CPL_WIDTH-1:0] second_data;

  assign north_arrive = north_valid && north_ready;
  assign south_arrive = south_valid && south_ready;
  assign both_arrive = north_arrive && south_arrive;
  assign any_arrive = north_arrive || south_arrive;
  assign first_south = both_arrive ? prefer_south : south_arrive;
  assign first_data = first_south ? south_data : north_data;
  assign second_data = first_south ? north_data : south_data;

  // entries left after the pop
  logic pop;
  logic [1:0] remaining;
  logic [1:0] filled_next;

  assign pop = head_valid && column_ready;
  assign remaining = {1'b0, head_valid} + {1'b0, tail_valid} - {1'b0, pop};
  assign filled_next = remaining + {1'b0, north_arrive} + {1'b0, south_arrive};

  // An empty buffer takes the first arrival into the head and a second into the tail. With one
  // entry left, the tail moves up on a pop and an arrival goes into the tail.
  logic head_clk;
  logic tail_clk;

  pac_clock_gate u_head_gate (
    .clk      (clk),
    .enable   ((remaining == 2'd0 && any_arrive) || (remaining == 2'd1 && pop)),
    .scan_en  (scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= remaining == 2'd0 ? first_data : tail_data;
  end

  pac_clock_gate u_tail_gate (
    .clk      (clk),
    .enable   ((remaining == 2'd0 && both_arrive) || (remaining == 2'd1 && any_arrive)),
    .scan_en  (scan_en),
    .gated_clk(tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_data <= remaining == 2'd0 ? second_data : first_data;
  end

  // grants for the next cycle
  logic north_waiting;
  logic south_waiting;
  logic grant_south;

  assign north_waiting = north_valid && !north_arrive;
  assign south_waiting = south_valid && !south_arrive;
  assign grant_south = north_waiting == south_waiting ? prefer_south : south_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      north_ready <= 1'b0;
      south_ready <= 1'b0;
      prefer_south <= 1'b0;
    end else begin
      head_valid <= filled_next != 2'd0;
      tail_valid <= filled_next == 2'd2;
      north_ready <= filled_next == 2'd0 || (filled_next == 2'd1 && !grant_south);
      south_ready <= filled_next == 2'd0 || (filled_next == 2'd1 && grant_south);
      if (any_arrive && !both_arrive) begin
        prefer_south <= north_arrive;
      end
    end
  end

  assign column_valid = head_valid;
  assign column_data = head_data;

  // Checks start after the first reset, which reaches the column a few cycles after power-on
  bit checks_on = 1'b0;
  always @(posedge clk) checks_on <= checks_on || rst_n === 1'b0;

  // no completion is dropped
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!tail_valid || head_valid);
      assert ({1'b0, remaining} + {2'b0, north_arrive} + {2'b0, south_arrive} <= 3'd2);
    end
  end

endmodule
