// ============================================================================
// scan_shift_tb.sv : random pattern through every scan chain
// ============================================================================

module scan_shift_tb #(
  parameter int CHAINS = 2,
  parameter int CYCLES = 256
);

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [63:0]       pattern = 64'h9e37_79b9_7f4a_7c15;
  string             trace;
  int                file;

  // scan_dut ties the controls to shift (scan_en and scan_mode at 1, both
  // resets inactive) and runs every clock port from clk.
  scan_dut u_dut (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Each cycle: new scan_in bits 1 unit after the falling edge, scan_out
  // sampled 1 unit before the rising edge. A chain of N flops then shows at
  // sample t the bit driven in cycle t - N.
  initial begin
    if (!$value$plusargs("trace=%s", trace)) begin
      $display("scan_shift_tb: no +trace=FILE");
      $fatal(1);
    end
    file = $fopen(trace, "w");
    if (file == 0) begin
      $display("scan_shift_tb: cannot write %s", trace);
      $fatal(1);
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1;
      pattern = pattern ^ (pattern << 13);
      pattern = pattern ^ (pattern >> 7);
      pattern = pattern ^ (pattern << 17);
      scan_in = pattern[CHAINS-1:0];
      #3;
      $fdisplay(file, "%b %b", scan_in, scan_out);
      #1;
      clk = 1'b1;
      #5;
      clk = 1'b0;
    end

    $fclose(file);
    $finish;
  end

endmodule
