`timescale 1ns/1ps
// AHB-Lite master of the testbench, one transfer at a time.
module top_ahb_master (
  input  logic        hclk,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  int unsigned timeout_cycles = 4000;
  int unsigned protocol_errors = 0;
  int unsigned hangs = 0;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  // REQUESTS FROM THE TESTS
  // Calls hand their transfer to one process, so the transfer code is not copied into every call site.
  int unsigned requested = 0;
  int unsigned served = 0;
  bit          request_write;
  logic [15:0] request_address;
  logic [2:0]  request_size;
  logic [31:0] request_wdata;
  logic [31:0] result_rdata;
  bit          result_error;
  bit          busy = 1'b0;

  task automatic access(input bit write, input logic [15:0] address, input logic [2:0] size,
                        input logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    int unsigned ticket;
    wait (!busy);
    busy = 1'b1;
    request_write = write;
    request_address = address;
    request_size = size;
    request_wdata = wdata;
    requested++;
    ticket = requested;
    // Every call site is inlined, and a wait on its own ticket would add a trigger that the simulator
    // evaluates at every event of the run. Waiting on served alone keeps one trigger for them all.
    while (served != ticket)
      @(served);
    rdata = result_rdata;
    error = result_error;
    busy = 1'b0;
  endtask

  // TRANSFER
  // Outputs change on the falling edge of hclk, and hready, hresp and hrdata are read there, half a cycle
  // before the rising edge that completes the cycle.
  initial forever begin
    int unsigned waited;
    bit first_error_cycle;
    bit hung;
    @(negedge hclk);
    if (requested == served)
      continue;

    // address phase
    hsel = 1'b1;
    haddr = request_address;
    htrans = 2'b10;
    hwrite = request_write;
    hsize = request_size;
    waited = 0;
    while (hready !== 1'b1 && waited < timeout_cycles) begin
      @(negedge hclk);
      waited++;
    end
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = request_write ? request_wdata : 32'h0;

    // data phase
    first_error_cycle = 1'b0;
    hung = 1'b0;
    waited = 0;
    forever begin
      if (hready === 1'b1)
        break;
      if (hresp === 1'b1)
        first_error_cycle = 1'b1;
      else if (first_error_cycle) begin
        $display("ERROR: AHB %h, hresp fell during an ERROR response", request_address);
        protocol_errors++;
      end
      if (waited >= timeout_cycles) begin
        $display("ERROR: AHB access to %h gets no response after %0d hclk cycles", request_address, waited);
        hangs++;
        hung = 1'b1;
        break;
      end
      @(negedge hclk);
      waited++;
    end
    result_rdata = hung ? 'x : hrdata;
    result_error = hung || (hresp === 1'b1);
    if (!hung && result_error && !first_error_cycle) begin
      $display("ERROR: AHB %h, ERROR response without its first cycle", request_address);
      protocol_errors++;
    end
    if (!hung && !result_error && first_error_cycle) begin
      $display("ERROR: AHB %h, ERROR response ends with OKAY", request_address);
      protocol_errors++;
    end
    @(posedge hclk);
    served++;
  end

endmodule
