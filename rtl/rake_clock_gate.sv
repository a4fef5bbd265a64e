// =============================================================================
// rake_clock_gate.sv
// Latch-based clock gate with scan test enable
// =============================================================================

module rake_clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic test_enable,
  output logic clk_out
);

  logic gated_clock;

  sg13g2_slgcp_1 u_gate (
    .CLK  (clk_in),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clock)
  );

  sg13g2_buf_16 u_driver (
    .A (gated_clock),
    .X (clk_out)
  );

endmodule
