// Clock gate around the ASAP7 ICG
module mcr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic clk_gated
);

  // Reset opens the gate so that gated flops see a synchronous reset. Gates
  // whose flops have no reset tie it to 0: the reset net crosses the die,
  // and on a gate's enable it is timed against the gate's early clock
  // (-118 ps at SS after clock tree 3).
  logic open_gate;

  assign open_gate = enable | reset;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (open_gate),
    .SE   (test_enable),
    .GCLK (clk_gated)
  );

endmodule
