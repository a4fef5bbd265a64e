// =============================================================================
// rake_sram_sp512x32.sv
// Single-port 512 x 32 SRAM macro wrapper
// =============================================================================

module rake_sram_sp512x32 (
  input  logic        clock,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [8:0]  row,
  input  logic [31:0] write_data,
  input  logic [31:0] write_mask,
  output logic [31:0] read_data
);

  // A write leaves A_REN low, so that read_data keeps the last row read
  // instead of showing the written word.
  logic read_enable;

  assign read_enable = !write_enable;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clock),
    .A_MEN       (enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (row),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

endmodule
