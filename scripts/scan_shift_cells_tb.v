`timescale 1ns/1ps

// Scan flop and lockup latch models, one of each named by FLOP and LATCH
module scan_shift_cells_tb;

  reg clk = 1'b0;
  reg d = 1'b0;
  reg si = 1'b0;
  reg se = 1'b0;
  reg latch_d = 1'b0;
  wire qn;
  wire q;
  integer errors = 0;
  integer step;

  `FLOP flop (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(qn));
  `LATCH latch (.CLK(clk), .D(latch_d), .Q(q));

  task expect_value(input actual, input expected, input [8*24-1:0] what);
    if (actual !== expected) begin
      errors = errors + 1;
      $display("FAIL %0s: %b, expected %b (d %b si %b se %b)", what, actual, expected, d, si, se);
    end
  endtask

  initial begin
    // scan flop: QN takes the inverse of SI with SE high, of D with SE low, at the rising edge only
    for (step = 0; step < 8; step = step + 1) begin
      {se, si, d} = step[2:0];
      #1 clk = 1'b1;
      #1 expect_value(qn, se ? !si : !d, "QN after the edge");
      d = !d;
      si = !si;
      #1 expect_value(qn, se ? si : d, "QN held while high");
      clk = 1'b0;
      #1 expect_value(qn, se ? si : d, "QN held while low");
    end

    // a flop left with an unknown scan enable must not pretend to shift
    se = 1'bx;
    si = 1'b0;
    d = 1'b1;
    #1 clk = 1'b1;
    #1 expect_value(qn, 1'bx, "QN with SE unknown");
    clk = 1'b0;

    // lockup latch: transparent while CLK is low, holding while high
    #1 latch_d = 1'b1;
    #1 expect_value(q, 1'b1, "Q open");
    latch_d = 1'b0;
    #1 expect_value(q, 1'b0, "Q open");
    clk = 1'b1;
    #1 latch_d = 1'b1;
    #1 expect_value(q, 1'b0, "Q closed");
    clk = 1'b0;
    #1 expect_value(q, 1'b1, "Q reopened");

    if (errors == 0)
      $display("CELLS PASS");
    else
      $display("CELLS FAIL");
    $finish;
  end

endmodule
