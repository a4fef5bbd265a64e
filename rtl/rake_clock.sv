// =============================================================================
// rake_clock.sv
// Clock roots and regional clk_bb gates
// =============================================================================

module rake_clock (
  input  logic       clk_bb,
  input  logic       clk_cfg,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       rst_n,
  input  logic [6:0] enable_next,
  output logic       clk_bb_root,
  output logic       clk_cfg_root,
  output logic [6:0] clk_region
);

  // ---------------------------------------------------------------------------
  // Roots
  // ---------------------------------------------------------------------------

  rake_clock_mux u_bb_mux (
    .functional_clock (clk_bb),
    .scan_clock       (scan_clk),
    .test_mode        (test_mode),
    .clk_out          (clk_bb_root)
  );

  rake_clock_mux u_cfg_mux (
    .functional_clock (clk_cfg),
    .scan_clock       (scan_clk),
    .test_mode        (test_mode),
    .clk_out          (clk_cfg_root)
  );

  // ---------------------------------------------------------------------------
  // Regional gates
  // ---------------------------------------------------------------------------

  // Each enable flop drives its gate directly and is placed beside it, so
  // that the latch sees a short path from a single clk_bb_root flop.
  logic [6:0] region_enable;

  for (genvar region = 0; region < 7; region++) begin : g_region

    always_ff @(posedge clk_bb_root or negedge rst_n) begin
      if (!rst_n) begin
        region_enable[region] <= 1'b0;
      end else begin
        region_enable[region] <= enable_next[region];
      end
    end

    rake_clock_gate u_gate (
      .clk_in      (clk_bb_root),
      .enable      (region_enable[region]),
      .test_enable (test_mode),
      .clk_out     (clk_region[region])
    );

  end

endmodule
