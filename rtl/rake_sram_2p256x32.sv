// =============================================================================
// rake_sram_2p256x32.sv
// 256x32 SRAM with one write and one read port
// =============================================================================

module rake_sram_2p256x32 (
  input  logic        clock,
  input  logic        write_enable,
  input  logic [7:0]  write_row,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_row,
  output logic [31:0] read_data
);

  logic [31:0] unused_write_port_data;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clock),
    .A_MEN       (write_enable),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (write_row),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (unused_write_port_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clock),
    .B_MEN       (read_enable),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (read_row),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (read_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // ---------------------------------------------------------------------------
  // Port collision check
  // ---------------------------------------------------------------------------

  // Keep the rows of the two ports apart, since the macro leaves a read of
  // the row under write undefined.
  row_collision : assert property (
    @(posedge clock) !(write_enable && read_enable && (write_row == read_row))
  );

endmodule
