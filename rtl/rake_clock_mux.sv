// =============================================================================
// rake_clock_mux.sv
// Functional or scan clock select at a tree root
// =============================================================================

module rake_clock_mux (
  input  logic functional_clock,
  input  logic scan_clock,
  input  logic test_mode,
  output logic clk_out
);

  sg13g2_mux2_2 u_mux (
    .A0 (functional_clock),
    .A1 (scan_clock),
    .S  (test_mode),
    .X  (clk_out)
  );

endmodule
