// Cells that Yosys read_liberty leaves out

// Clock gate: latch open while CLK is low, output gated by the latch
module ICGx1_ASAP7_75t_L (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg open_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      open_latch = ENA | SE;

  assign GCLK = CLK & open_latch;
endmodule
