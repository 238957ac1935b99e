// Four-state check: no control output is unknown once reset has acted
`timescale 1ns/1ps
module mcr_xcheck_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         apb_pclk = 1'b0;
  logic         apb_presetn = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [15:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         in_tvalid = 1'b0;
  logic         in_tready;
  logic [511:0] in_tdata = '0;
  logic         in_tlast = 1'b0;
  logic [24:0]  in_tuser = '0;
  logic         eg_tvalid;
  logic         eg_tready = 1'b1;
  logic [511:0] eg_tdata;
  logic [63:0]  eg_tkeep;
  logic         eg_tlast;
  logic [56:0]  eg_tuser;
  logic         punt_valid;
  logic         punt_ready = 1'b1;
  logic [63:0]  punt_data;
  logic         punt_last;
  logic         punt_first;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  int unsigned  errors = 0;

  // $isunknown of a concatenation reads 1 in Icarus 13 even without an X
  function automatic bit unknown(input logic [1023:0] value);
    return (^value) === 1'bx;
  endfunction
  bit           apply_reset = 1'b1;

  always #0.4465 clk = ~clk;
  always #2.0 apb_pclk = ~apb_pclk;

  mcr dut (.*);

  // Control outputs, checked on every core and APB edge after reset
  task automatic check_core();
    if (unknown({in_tready, eg_tvalid, punt_valid})) begin
      errors++;
      $display("X on a core handshake output at %0t: in_tready=%b eg_tvalid=%b punt_valid=%b",
               $time, in_tready, eg_tvalid, punt_valid);
    end
    if (eg_tvalid === 1'b1 && unknown({eg_tlast, eg_tuser, eg_tkeep})) begin
      errors++;
      $display("X on egress control at %0t", $time);
    end
    if (punt_valid === 1'b1 && unknown({punt_first, punt_last})) begin
      errors++;
      $display("X on punt framing at %0t", $time);
    end
  endtask

  task automatic apb_read(input logic [15:0] address);
    @(posedge apb_pclk);
    apb_psel <= 1'b1;
    apb_paddr <= address;
    apb_pwrite <= 1'b0;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    do @(negedge apb_pclk); while (apb_pready !== 1'b1 && !unknown(apb_pready));
    if (unknown({apb_pready, apb_pslverr})) begin
      errors++;
      $display("X on APB completion at %0t: pready=%b pslverr=%b", $time, apb_pready, apb_pslverr);
    end
    @(posedge apb_pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  initial begin
    bit checking = 1'b0;
    if ($test$plusargs("no_reset"))
      apply_reset = 1'b0;
    rst_n = apply_reset ? 1'b0 : 1'b1;
    apb_presetn = apply_reset ? 1'b0 : 1'b1;
    repeat (40) @(posedge clk);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    repeat (8) @(posedge apb_pclk);
    fork
      begin
        repeat (400) begin
          @(negedge clk);
          check_core();
        end
      end
      begin
        apb_read(16'h002C);
        apb_read(16'h0028);
        apb_read(16'h0000);
        if (unknown({apb_pready, apb_pslverr})) begin
          errors++;
          $display("X on APB outputs at %0t", $time);
        end
      end
    join
    if (errors == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL: %0d unknown control outputs", errors);
    $finish;
  end

endmodule
