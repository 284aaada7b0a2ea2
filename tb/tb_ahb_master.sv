// ============================================================================
// tb_ahb_master.sv : AHB-Lite master for single transfers
// ============================================================================
`timescale 1ns/1ps
module tb_ahb_master
  import conv_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // Inputs are driven this long after the rising edge
  localparam real DRIVE_DELAY = 0.2;

  int wait_limit;
  int last_cycles;

  // ---------------------------------------------------------------------------
  // Bus values at each rising edge
  // ---------------------------------------------------------------------------
  logic        ready_at_edge;
  logic        resp_at_edge;
  logic [31:0] rdata_at_edge;
  bit          reset_seen;

  always @(posedge hclk) begin
    ready_at_edge <= hreadyout;
    resp_at_edge  <= hresp;
    rdata_at_edge <= hrdata;
  end

  always @(negedge hresetn)
    reset_seen = 1;

  initial begin
    wait_limit    = 4000;
    last_cycles   = 0;
    reset_seen    = 0;
    ready_at_edge = 1;
    resp_at_edge  = 0;
    rdata_at_edge = '0;
    go_idle();
    hwdata = '0;
  end

  function automatic void go_idle();
    hsel   = 0;
    haddr  = '0;
    htrans = IDLE;
    hwrite = 0;
    hsize  = 3'd2;
    hburst = 3'd0;
    hprot  = 4'b0011;
  endfunction

  // ---------------------------------------------------------------------------
  // One transfer
  // ---------------------------------------------------------------------------
  // Starts the address phase at once, so a caller that releases hresetn
  // between edges gets its address phase in the first cycle after it. A
  // fall of hresetn at any time ends the transfer as ABORTED, as it would
  // reset the master.
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                          input logic [2:0] size, output logic [31:0] read_data, output int status);
    int waited;
    bit error_first;
    read_data  = '0;
    reset_seen = !hresetn;
    if (reset_seen) begin
      status = AHB_ABORTED;
      return;
    end

    hsel   = 1;
    haddr  = address;
    htrans = NONSEQ;
    hwrite = write;
    hsize  = size;
    waited = 0;
    do begin
      @(posedge hclk);
      #(DRIVE_DELAY);
      if (reset_seen) begin
        go_idle();
        status = AHB_ABORTED;
        return;
      end
      waited++;
      if (waited > wait_limit)
        fail($sformatf("AHB address phase at %h never completes (HREADY low)", address));
    end while (!ready_at_edge);

    go_idle();
    if (write)
      hwdata = data;
    waited      = 0;
    error_first = 0;
    do begin
      @(posedge hclk);
      #(DRIVE_DELAY);
      if (reset_seen) begin
        status = AHB_ABORTED;
        return;
      end
      waited++;
      if (waited > wait_limit)
        fail($sformatf("AHB %s at %h never completes", write ? "write" : "read", address));
      if (error_first && !(ready_at_edge && resp_at_edge))
        fail($sformatf("AHB ERROR response at %h not completed in its second cycle", address));
      if (ready_at_edge && resp_at_edge && !error_first)
        fail($sformatf("AHB ERROR response at %h without its first cycle (HREADY low)", address));
      error_first = !ready_at_edge && resp_at_edge;
    end while (!ready_at_edge);

    last_cycles = waited;
    status      = resp_at_edge ? AHB_ERROR : AHB_OKAY;
    read_data = rdata_at_edge;
  endtask

  // IDLE or BUSY with HSEL high must get a zero-wait OKAY
  task automatic idle_beat(input logic [1:0] kind, input logic [15:0] address);
    hsel   = 1;
    haddr  = address;
    htrans = kind;
    hwrite = 1;
    @(posedge hclk);
    #(DRIVE_DELAY);
    go_idle();
    @(posedge hclk);
    #(DRIVE_DELAY);
    if (!ready_at_edge || resp_at_edge)
      fail($sformatf("HTRANS %b at %h did not get a zero-wait OKAY", kind, address));
  endtask

endmodule
