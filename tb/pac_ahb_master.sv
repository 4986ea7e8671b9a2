// AHB-Lite master model for the register port

package pac_ahb_pkg;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_WORD = 3'b010;

  class pac_ahb_transfer;
    bit write;
    logic [7:0] address;
    logic [2:0] size = HSIZE_WORD;
    logic [31:0] write_data;
    logic [31:0] read_data;
    bit error;
    bit aborted;
    bit done;
    int idle_before;
    bit idle_selected;
    longint started;
    longint finished;
    longint address_edge;
    real not_before_ns;

    function new(bit write, logic [7:0] address, logic [31:0] write_data = 0, logic [2:0] size = HSIZE_WORD);
      this.write = write;
      this.address = address;
      this.write_data = write_data;
      this.size = size;
    endfunction
  endclass

endpackage

module pac_ahb_master #(
  parameter int POWER_ON_RESET = 4
) (
  input  logic        hclk,
  output logic        hresetn,
  output logic        hsel,
  output logic [7:0]  haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic        hresp,
  input  logic [31:0] hrdata
);
  import pac_ref_pkg::*;
  import pac_ahb_pkg::*;

  localparam int WAIT_LIMIT = 400;

  pac_ahb_transfer queue[$];
  pac_ahb_transfer address_phase;
  pac_ahb_transfer data_phase;
  longint cycle;
  longint edges;
  real edge_time;
  real edge_period;
  int reset_remaining = POWER_ON_RESET;
  int idle_count;
  int wait_count;
  bit error_first;
  bit judged;
  int transfers;
  int error_responses;

  logic next_hresetn;
  logic next_hsel;
  logic [7:0] next_haddr;
  logic [1:0] next_htrans;
  logic next_hwrite;
  logic [2:0] next_hsize;
  logic [31:0] next_hwdata;

  initial begin
    hresetn = 0;
    hsel = 0;
    haddr = '0;
    htrans = HTRANS_IDLE;
    hwrite = 0;
    hsize = HSIZE_WORD;
    hwdata = '0;
    next_hresetn = 0;
    next_hsel = 0;
    next_haddr = '0;
    next_htrans = HTRANS_IDLE;
    next_hwrite = 0;
    next_hsize = HSIZE_WORD;
    next_hwdata = '0;
    address_phase = null;
    data_phase = null;
    cycle = 0;
    edges = 0;
    edge_time = 0;
    edge_period = 4.0;
    idle_count = 0;
    wait_count = 0;
    error_first = 0;
    judged = 0;
    transfers = 0;
    error_responses = 0;
  end

  // Fabric reset held for the given number of rising edges of hclk. A
  // transfer queued before it ends starts in the cycle of the release.
  function automatic void start_reset(int cycles);
    reset_remaining = cycles;
  endfunction

  task automatic fabric_reset(int cycles);
    start_reset(cycles);
    @(posedge hclk);
    while (hresetn !== 1'b1)
      @(posedge hclk);
  endtask

  always @(posedge hclk) begin
    edges++;
    if (edges > 1)
      edge_period = $realtime - edge_time;
    edge_time = $realtime;
    if (hresetn !== 1'b1 && reset_remaining > 0)
      reset_remaining--;
  end

  task automatic run(pac_ahb_transfer transfer);
    queue.push_back(transfer);
    wait (transfer.done);
  endtask

  task automatic read(logic [7:0] address, output logic [31:0] data, output bit error);
    pac_ahb_transfer transfer;
    transfer = new(0, address);
    run(transfer);
    data = transfer.read_data;
    error = transfer.error;
  endtask

  task automatic write(logic [7:0] address, logic [31:0] data, output bit error);
    pac_ahb_transfer transfer;
    transfer = new(1, address, data);
    run(transfer);
    error = transfer.error;
  endtask

  function automatic void abort(ref pac_ahb_transfer transfer);
    if (transfer != null) begin
      transfer.aborted = 1;
      transfer.done = 1;
      transfer.finished = cycle;
      transfer = null;
    end
  endfunction

  // Sample at the falling edge and drive the bus there for the coming rising
  // edge. hreadyout is a register, so whether that edge completes the data
  // phase and takes the driven address phase is known now.
  always @(negedge hclk) begin
    cycle++;
    next_hresetn = reset_remaining == 0;
    next_hwdata = data_phase != null && data_phase.write ? data_phase.write_data : hwdata;
    if (hresetn !== 1'b1) begin
      abort(address_phase);
      abort(data_phase);
      error_first = 0;
      wait_count = 0;
      if (edges > 0 && hready !== 1'b1)
        model.fail($sformatf("ahb_hreadyout is %b during hresetn", hready));
      judged = 1;
    end else if (judged) begin
      bus_step();
    end
    drive_step();
    hresetn <= next_hresetn;
    hsel <= next_hsel;
    haddr <= next_haddr;
    htrans <= next_htrans;
    hwrite <= next_hwrite;
    hsize <= next_hsize;
    hwdata <= next_hwdata;
  end

  // The data phase at the coming edge
  function automatic void bus_step();
    if ($isunknown({hready, hresp})) begin
      model.fail($sformatf("ahb_hreadyout %b ahb_hresp %b unknown", hready, hresp));
      return;
    end
    if (data_phase == null) begin
      if (!hready || hresp)
        model.fail($sformatf("ahb_hreadyout %b ahb_hresp %b with no transfer in its data phase", hready, hresp));
    end else if (!hready) begin
      wait_count++;
      if (wait_count > WAIT_LIMIT)
        model.fail($sformatf("AHB transfer to %h held in wait states for %0d cycles", data_phase.address, WAIT_LIMIT));
      if (error_first && !hresp)
        model.fail("ahb_hresp fell between the two cycles of an ERROR response");
      error_first = hresp;
    end else begin
      if (hresp && !error_first)
        model.fail($sformatf("one-cycle ERROR response to %h", data_phase.address));
      if (data_phase.idle_selected && (hresp || wait_count > 0))
        model.fail("an IDLE transfer was not given a zero-wait OKAY response");
      if (!hresp && error_first)
        model.fail($sformatf("ERROR response to %h ended with OKAY", data_phase.address));
      data_phase.error = hresp;
      data_phase.read_data = hrdata;
      if (!data_phase.write && !hresp && $isunknown(hrdata))
        model.fail($sformatf("ahb_hrdata %h unknown on a read of %h", hrdata, data_phase.address));
      data_phase.done = 1;
      data_phase.finished = cycle;
      transfers++;
      error_responses += hresp;
      data_phase = null;
      error_first = 0;
      wait_count = 0;
    end
  endfunction

  // The address phase at the coming edge. A transfer with not_before_ns has
  // its address phase sampled at the first edge after that time.
  function automatic void drive_step();
    if (!next_hresetn)
      abort(address_phase);
    // Nested rather than one condition: Verilator 5.046 drops the null test from the joined form
    // and then overwrites a transfer held in its address phase.
    if (address_phase != null) begin
    end else if (queue.size() > 0 && next_hresetn
        && edge_time + edge_period > queue[0].not_before_ns) begin
      if (idle_count < queue[0].idle_before) begin
        idle_count++;
      end else begin
        address_phase = queue.pop_front();
        address_phase.started = cycle;
        idle_count = 0;
      end
    end
    if (address_phase != null) begin
      next_hsel = 1;
      next_htrans = address_phase.idle_selected ? HTRANS_IDLE : HTRANS_NONSEQ;
      next_haddr = address_phase.address;
      next_hwrite = address_phase.write;
      next_hsize = address_phase.size;
      if (hready === 1'b1) begin
        address_phase.address_edge = edges + 1;
        data_phase = address_phase;
        address_phase = null;
      end
    end else begin
      next_hsel = 0;
      next_htrans = HTRANS_IDLE;
    end
  endfunction

endmodule
