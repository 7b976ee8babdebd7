// ============================================================================
// fourstate_tb.sv : unknown-state reset check of the top level
// ============================================================================

`timescale 1ns/1ps

module fourstate_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CLK_PERIOD      = 1.111;
  localparam real RING_PERIOD     = 10.0;
  localparam int  CORE_RESET      = 40;    // clk cycles, covers four ring_clk cycles
  localparam int  RING_RESET      = 8;     // ring_clk cycles, covers eight clk cycles
  localparam int  CORE_CHECKS     = 600;
  localparam int  RING_CHECKS     = 200;
  localparam int  WATCHDOG_NS     = 20000;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;

  logic         fill_tvalid = 1'b0;
  logic         fill_tready;
  logic [255:0] fill_tdata = '0;
  logic         fill_tlast = 1'b0;
  logic [15:0]  fill_tuser = '0;
  logic         res_tvalid;
  logic         res_tready = 1'b1;
  logic [63:0]  res_tdata;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  flamenco_fm dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .fill_tvalid    (fill_tvalid),
    .fill_tready    (fill_tready),
    .fill_tdata     (fill_tdata),
    .fill_tlast     (fill_tlast),
    .fill_tuser     (fill_tuser),
    .res_tvalid     (res_tvalid),
    .res_tready     (res_tready),
    .res_tdata      (res_tdata),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Output checks
  // ==========================================================================

  int  errors = 0;
  int  core_checks = 0;
  int  ring_checks = 0;
  bit  core_released = 1'b0;
  bit  ring_released = 1'b0;

  task automatic report(input string message, input logic [63:0] value);
    errors++;
    if (errors <= 20)
      $display("FOURSTATE: %s at %0.3f ns (value %0h)", message, $realtime, value);
  endtask

  // Outputs are sampled half a cycle after the edge that drives them. Inputs
  // stay idle, so a valid that rises is an error as well.
  always @(negedge clk) begin
    if (core_released) begin
      core_checks++;
      if ($isunknown(fill_tready))
        report("fill_tready unknown", fill_tready);
      if ($isunknown(res_tvalid))
        report("res_tvalid unknown", res_tvalid);
      else if (res_tvalid) begin
        report("res_tvalid high with idle inputs", res_tvalid);
        if ($isunknown(res_tdata))
          report("res_tdata unknown", res_tdata);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_released) begin
      ring_checks++;
      if ($isunknown(ring_out_valid))
        report("ring_out_valid unknown", ring_out_valid);
      else if (ring_out_valid) begin
        report("ring_out_valid high with idle inputs", ring_out_valid);
        if ($isunknown(ring_out_data))
          report("ring_out_data unknown", ring_out_data);
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    fork
      begin
        repeat (CORE_RESET) @(posedge clk);
        #(CLK_PERIOD / 4) rst_n = 1'b1;
        core_released = 1'b1;
      end
      begin
        repeat (RING_RESET) @(posedge ring_clk);
        #(RING_PERIOD / 4) ring_rst_n = 1'b1;
        ring_released = 1'b1;
      end
    join

    wait (core_checks >= CORE_CHECKS && ring_checks >= RING_CHECKS);

    $display("FOURSTATE: %0d clk and %0d ring_clk cycles checked, %0d errors",
             core_checks, ring_checks, errors);
    if (errors == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL");
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("FOURSTATE FAIL: watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
