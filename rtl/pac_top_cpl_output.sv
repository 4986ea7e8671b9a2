// The four column buses meet at the west edge, where a round-robin arbiter fills the completion
// link's output register. Each column has a waiting register here, and its column_ready is a register
// that stays high while that waiting register will be empty, so a column is never stopped by a ready
// that crossed the spine in the same cycle. A column that arrives while the output register is free
// and wins arbitration goes straight into it.
module pac_top_cpl_output
  import pac_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // column buses
  input  logic [SLICES/2-1:0] column_valid,
  output logic [SLICES/2-1:0] column_ready,
  input  logic [SLICES/2-1:0][CPL_WIDTH-1:0] column_data,

  // completion link
  output logic cpl_valid,
  input  logic cpl_ready,
  output logic [CPL_WIDTH-1:0] cpl_data,
  output logic cpl_sent
);

  localparam int COLUMNS = SLICES / 2;
  localparam int INDEX_WIDTH = 2;

  logic [COLUMNS-1:0] wait_valid;
  logic [COLUMNS-1:0][CPL_WIDTH-1:0] wait_data;

  // candidates, waiting ones first within a column
  logic [COLUMNS-1:0] arrive;
  logic [COLUMNS-1:0] candidate;
  logic [COLUMNS-1:0][CPL_WIDTH-1:0] candidate_data;

  assign arrive = column_valid & column_ready;
  assign candidate = wait_valid | arrive;

  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      candidate_data[column] = wait_valid[column] ? wait_data[column] : column_data[column];
    end
  end

  // Round robin after the last column served. The choice does not depend on cpl_ready, which
  // arrives late and only enables the load, so the 150-bit select is settled before it.
  logic [INDEX_WIDTH-1:0] last_served;
  logic [COLUMNS-1:0] choice;
  logic [INDEX_WIDTH-1:0] choice_index;

  always_comb begin
    choice = '0;
    choice_index = last_served;
    for (int step = 1; step <= COLUMNS; step++) begin
      logic [INDEX_WIDTH-1:0] probe;
      probe = last_served + INDEX_WIDTH'(step);
      if (candidate[probe] && choice == '0) begin
        choice[probe] = 1'b1;
        choice_index = probe;
      end
    end
  end

  logic [CPL_WIDTH-1:0] chosen_data;

  always_comb begin
    chosen_data = '0;
    for (int column = 0; column < COLUMNS; column++) begin
      chosen_data = chosen_data | ({CPL_WIDTH{choice[column]}} & candidate_data[column]);
    end
  end

  logic output_free;
  logic [COLUMNS-1:0] grant;

  assign output_free = !cpl_valid || cpl_ready;
  assign grant = choice & {COLUMNS{output_free}};

  // state
  logic [COLUMNS-1:0] wait_valid_next;

  assign wait_valid_next = candidate & ~grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_valid <= '0;
      column_ready <= '0;
      cpl_valid <= 1'b0;
      last_served <= '0;
    end else begin
      wait_valid <= wait_valid_next;
      column_ready <= ~wait_valid_next;
      cpl_valid <= (cpl_valid && !cpl_ready) || grant != '0;
      if (grant != '0) begin
        last_served <= choice_index;
      end
    end
  end

  // An arrival is copied even when it goes straight out, since the copy is then never marked valid.
  for (genvar column = 0; column < COLUMNS; column++) begin : gen_wait
    logic wait_clk;

    pac_clock_gate u_wait_gate (
      .clk      (clk),
      .enable   (arrive[column]),
      .scan_en  (scan_en),
      .gated_clk(wait_clk)
    );

    always_ff @(posedge wait_clk) begin
      wait_data[column] <= column_data[column];
    end
  end

  always_ff @(posedge clk) begin
    if (grant != '0) begin
      cpl_data <= chosen_data;
    end
  end

  assign cpl_sent = cpl_valid && cpl_ready;

  // a column never arrives while its waiting register is full
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((wait_valid & arrive) == '0);
    end
  end

endmodule
