// Scan shift through every chain of the mcr netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  mcr dut (
    .clk(clk),
    .rst_n(1'b1),
    .in_tvalid(1'b0),
    .in_tready(),
    .in_tdata(512'b0),
    .in_tlast(1'b0),
    .in_tuser(25'b0),
    .eg_tvalid(),
    .eg_tready(1'b0),
    .eg_tdata(),
    .eg_tkeep(),
    .eg_tlast(),
    .eg_tuser(),
    .punt_valid(),
    .punt_ready(1'b0),
    .punt_data(),
    .punt_last(),
    .punt_first(),
    .apb_pclk(apb_pclk),
    .apb_presetn(1'b1),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(16'b0),
    .apb_pwdata(32'b0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks at 10 ns, in phase
  always #5 clk = ~clk;
  always #5 apb_pclk = ~apb_pclk;

  // Chain lengths come from the flow's chain list
  int length [CHAINS];
  int cycles;
  bit sent [CHAINS][2 * MAX_LENGTH + 16];
  int compared [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  int failed_chains;
  logic [31:0] state [CHAINS];

  // Pattern source: one xorshift generator a chain, seeded apart
  function automatic bit next_bit(int chain);
    logic [31:0] x = state[chain];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    state[chain] = x;
    return x[0];
  endfunction

  initial begin
    int longest = 0;
    int value;
    bit expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1 || value > MAX_LENGTH) begin
        $display("FAIL scan_shift: no usable length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (length[chain] > longest) longest = length[chain];
      state[chain] = 32'h1234_5678 + 32'h9e37_79b9 * (chain + 1);
      compared[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end
    cycles = 2 * longest + 8;

    // Drive scan_in at the falling edge, read scan_out before the next
    // rising edge. After n rising edges scan_out holds bit n - length,
    // inverted once for every SDFHx1 stage.
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (n >= length[chain]) begin
          expected = sent[chain][n - length[chain]] ^ bit'(length[chain] % 2);
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) first_wrong[chain] = n;
          end
        end
        sent[chain][n] = next_bit(chain);
        scan_in[chain] = sent[chain][n];
      end
    end

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] != 0 || compared[chain] < length[chain]) failed_chains++;
      $display("chain %0d: %0d stages, %0d bits compared, %0d wrong%s", chain, length[chain],
               compared[chain], wrong[chain],
               first_wrong[chain] < 0 ? "" : $sformatf(", first at cycle %0d", first_wrong[chain]));
    end
    if (failed_chains == 0)
      $display("PASS scan_shift: %0d chains shifted %0d cycles, every bit at scan_out after its chain length", CHAINS, cycles);
    else
      $display("FAIL scan_shift: %0d of %0d chains lose or misplace bits", failed_chains, CHAINS);
    $finish;
  end

endmodule
