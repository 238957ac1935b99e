// Reset synchronizer with an early output for port handshake flops
module mcr_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset_port,
  output logic reset
);

  // The scan library has no asynchronous-reset flop, so the port reset is
  // sampled like data. Port flops enter reset one edge before the rest of
  // the domain and leave it no earlier.
  logic stage1_q;
  logic stage2_q;
  logic stage3_q;

  always_ff @(posedge clk) begin
    stage1_q <= reset_n_async;
    stage2_q <= stage1_q;
    stage3_q <= stage2_q;
  end

  assign reset_port = ~stage2_q | ~stage3_q;
  assign reset      = ~stage3_q;

endmodule
