// Write buffer directory: tag, valid, dirty and dirty epoch of each of the 256 slots, held in flip-flops.
// One read port serves the ingress head in odd cycles and the fill and drain engine in even cycles. Every
// write lands at the end of an even cycle, so a lookup made in an odd cycle still holds in the next even
// cycle. A scan finds the lowest slot that holds data of the closed epoch for the flush drain.
module pac_slice_directory
  import pac_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,
  input  logic                  scan_en,
  input  logic                  current_epoch,

  input  logic [SLOTS-1:0]      read_select,
  output logic [TAG_WIDTH-1:0]  read_tag,
  output logic                  read_valid,
  output logic                  read_dirty,
  output logic                  read_dirty_old,

  input  logic                  fill_write,
  input  logic [SLOT_WIDTH-1:0] fill_slot,
  input  logic [TAG_WIDTH-1:0]  fill_tag,

  input  logic                  mark_dirty,
  input  logic [SLOT_WIDTH-1:0] mark_slot,
  input  logic                  mark_epoch,

  input  logic                  writeback_done,
  input  logic [SLOT_WIDTH-1:0] writeback_slot,
  input  logic                  writeback_keep,

  output logic                  scan_found,
  output logic [SLOT_WIDTH-1:0] scan_slot
);

  logic [TAG_WIDTH-1:0] tag [SLOTS];
  logic [SLOTS-1:0]     valid;
  logic [SLOTS-1:0]     dirty;
  logic [SLOTS-1:0]     epoch;
  logic [SLOTS-1:0]     dirty_old;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic tag_clk;
    logic fill_here;
    logic mark_here;
    logic writeback_here;

    assign fill_here = fill_write && (fill_slot == SLOT_WIDTH'(slot));
    assign mark_here = mark_dirty && (mark_slot == SLOT_WIDTH'(slot));
    assign writeback_here = writeback_done && (writeback_slot == SLOT_WIDTH'(slot));

    // tag, written by a fill only
    pac_clock_gate u_gate (
      .clk      (clk),
      .enable   (fill_here),
      .scan_en  (scan_en),
      .gated_clk(tag_clk)
    );

    logic [TAG_WIDTH-1:0] line_tag;

    always_ff @(posedge tag_clk) begin
      line_tag <= fill_tag;
    end

    assign tag[slot] = line_tag;

    // state bits
    // A line keeps the oldest epoch of its unwritten data, and a write-back that saw a later write
    // leaves the line dirty in the current epoch. Slot order puts every atomic of the closed epoch ahead
    // of the open epoch's atomics to the same line, so a dirty line never moves to an older epoch.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[slot] <= 1'b0;
        dirty[slot] <= 1'b0;
        epoch[slot] <= 1'b0;
      end else if (fill_here) begin
        valid[slot] <= 1'b1;
        dirty[slot] <= 1'b0;
      end else if (writeback_here) begin
        dirty[slot] <= writeback_keep;
        epoch[slot] <= current_epoch;
      end else if (mark_here) begin
        dirty[slot] <= 1'b1;
        if (!dirty[slot]) begin
          epoch[slot] <= mark_epoch;
        end
      end
    end

    assign dirty_old[slot] = dirty[slot] && (epoch[slot] != current_epoch);
  end

  // read port, addressed by a registered one-hot select
  always_comb begin
    read_tag = '0;
    read_valid = 1'b0;
    read_dirty = 1'b0;
    read_dirty_old = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      read_tag = read_tag | (tag[slot] & {TAG_WIDTH{read_select[slot]}});
      read_valid = read_valid | (valid[slot] && read_select[slot]);
      read_dirty = read_dirty | (dirty[slot] && read_select[slot]);
      read_dirty_old = read_dirty_old | (dirty_old[slot] && read_select[slot]);
    end
  end

  // lowest slot with closed-epoch data, by a balanced tree
  logic                  tree_found [2*SLOTS-1];
  logic [SLOT_WIDTH-1:0] tree_slot  [2*SLOTS-1];

  always_comb begin
    for (int leaf = 0; leaf < SLOTS; leaf++) begin
      tree_found[SLOTS-1+leaf] = dirty_old[leaf];
      tree_slot[SLOTS-1+leaf] = SLOT_WIDTH'(leaf);
    end
    for (int node = SLOTS-2; node >= 0; node--) begin
      tree_found[node] = tree_found[2*node+1] || tree_found[2*node+2];
      tree_slot[node] = tree_found[2*node+1] ? tree_slot[2*node+1] : tree_slot[2*node+2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_found <= 1'b0;
    end else begin
      scan_found <= tree_found[0];
    end
  end

  always_ff @(posedge clk) begin
    scan_slot <= tree_slot[0];
  end

  // Checks start after the first reset, which reaches the slice a few cycles after power-on
  bit checks_on = 1'b0;
  always @(posedge clk) checks_on <= checks_on || port_rst_n === 1'b0;

  // a fill and a dirty mark never meet on one slot: the fill takes a skipped issue slot
  fill_alone : assert property (@(posedge clk) disable iff (port_rst_n !== 1'b1 || !checks_on)
    !(fill_write && mark_dirty && (fill_slot == mark_slot)));

endmodule
