`timescale 1ns/1ps
// AXI4-Stream source standing in for one LDPC encoder port.
module top_encoder (
  input  logic        clk,
  output logic [31:0] tdata,
  output logic        tvalid,
  output logic        tlast,
  output logic [1:0]  tdest,
  input  logic        tready
);

  longint unsigned cycle = 0;        // rising edges of clk seen so far
  int unsigned timeout_cycles = 2000;
  bit hung = 1'b0;

  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    tdata = '0;
    tvalid = 1'b0;
    tlast = 1'b0;
    tdest = '0;
  end

  // REQUESTS FROM THE TESTS
  int unsigned     requested = 0;
  int unsigned     served = 0;
  logic [31:0]     request_data;
  logic [1:0]      request_dest;
  bit              request_last;
  longint unsigned result_cycle;
  bit              busy = 1'b0;

  // Presents one beat and returns the cycle number of the edge that takes it, 0 if none does.
  task automatic send(input logic [31:0] data, input logic [1:0] dest, input bit last,
                      output longint unsigned accepted);
    int unsigned ticket;
    wait (!busy);
    busy = 1'b1;
    request_data = data;
    request_dest = dest;
    request_last = last;
    requested++;
    ticket = requested;
    // Every call site is inlined, and a wait on its own ticket would add a trigger that the simulator
    // evaluates at every event of the run. Waiting on served alone keeps one trigger for them all.
    while (served != ticket)
      @(served);
    accepted = result_cycle;
    busy = 1'b0;
  endtask

  // Inputs change on the falling edge and tready, a flop output, is read there too, so the bench never
  // races the rising edge at which the device samples.
  initial forever begin
    int unsigned waited;
    @(negedge clk);
    if (requested == served) begin
      tvalid = 1'b0;
      tlast = 1'b0;
      continue;
    end
    tdata = request_data;
    tdest = request_dest;
    tlast = request_last;
    tvalid = 1'b1;
    waited = 0;
    while (tready !== 1'b1 && waited < timeout_cycles) begin
      @(negedge clk);
      waited++;
    end
    if (tready !== 1'b1) begin
      hung = 1'b1;
      result_cycle = 0;
      tvalid = 1'b0;
      tlast = 1'b0;
      served++;
      continue;
    end
    result_cycle = cycle;
    @(posedge clk);
    served++;
  end

endmodule
