// Every input combination of the kit's scan flop with its scan enable held, against the shift-mode exception.
`timescale 1ns / 1ps
module scan_flop_tb;
  logic clk = 0;
  logic d;
  logic scd;
  logic sce;
  logic reset_b = 1;
  wire q;
  int checked = 0;
  int failed = 0;

  sg13g2_sdfrbpq_1 u_flop (.Q(q), .CLK(clk), .D(d), .RESET_B(reset_b), .SCD(scd), .SCE(sce));

  initial begin
    sce = `SCAN_ENABLE;
    for (int previous = 0; previous < 2; previous++) begin
      for (int pattern = 0; pattern < 4; pattern++) begin
        // Load a known state through the scan input, then clock once with every D and SCD.
        {d, scd} = {1'b0, previous[0]};
        sce = 1'b1;
        #5 clk = 1;
        #5 clk = 0;
        sce = `SCAN_ENABLE;
        {d, scd} = pattern[1:0];
        #5 clk = 1;
        #1;
        checked++;
        if (q !== scd) begin
          failed++;
          $display("MISMATCH previous %0d D %b SCD %b SCE %b: Q %b", previous, d, scd, sce, q);
        end
        #4 clk = 0;
      end
    end
    if (failed == 0) $display("PASS: Q followed SCD and ignored D in %0d cases", checked);
    else $display("FAIL: %0d of %0d cases", failed, checked);
    $finish;
  end
endmodule
