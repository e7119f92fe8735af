// ============================================================================
// scan_shift_tb.sv - scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns / 10ps

module scan_shift_tb;

  logic        clk       = 1'b0;
  logic        clk_csr   = 1'b0;
  logic        scan_en   = 1'b1;
  logic        test_mode = 1'b1;
  logic [15:0] scan_in   = '0;
  wire  [15:0] scan_out;

  integer cycles;
  integer seed;
  integer log;
  integer core_cycle = 0;
  integer csr_cycle  = 0;
  logic   core_done  = 1'b0;
  logic   csr_done   = 1'b0;

  `include "scan_shift_dut.svh"

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Both clocks run at the 10 ns shift period, clk_csr a quarter period late
  always #5 clk = ~clk;

  initial begin
    #2.5;
    forever #5 clk_csr = ~clk_csr;
  end

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  // Each line holds the bits applied before one rising edge and scan_out
  // after it. Chain 0 is the rightmost bit.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_shift: no +cycles given");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    log = $fopen("scan_shift.log", "w");
    scan_in = $random(seed);
  end

  always @(negedge clk) begin
    if (!core_done) begin
      $fdisplay(log, "clk %0d %b %b", core_cycle, scan_in[14:0], scan_out[14:0]);
      scan_in[14:0] <= $random(seed);
      core_cycle <= core_cycle + 1;
      core_done  <= core_cycle + 1 == cycles;
    end
  end

  always @(negedge clk_csr) begin
    if (!csr_done) begin
      $fdisplay(log, "clk_csr %0d %b %b", csr_cycle, scan_in[15], scan_out[15]);
      scan_in[15] <= $random(seed);
      csr_cycle <= csr_cycle + 1;
      csr_done  <= csr_cycle + 1 == cycles;
    end
  end

  always @(posedge core_done or posedge csr_done) begin
    if (core_done && csr_done) begin
      $fdisplay(log, "done %0d", cycles);
      $fclose(log);
      $finish;
    end
  end

endmodule
