// =============================================================================
// scan_shift_tb.sv
// Shift-mode bench for every scan chain of a netlist
// =============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int CHAINS = 2;
  parameter int CYCLES = 16;

  localparam realtime SCAN_PERIOD = 40.0;

  logic              scan_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stream [CYCLES];

  // ---------------------------------------------------------------------------
  // Design in shift mode
  // ---------------------------------------------------------------------------

  // clk_bb and clk_cfg stay low, since the roots' muxes select scan_clk and
  // the partition's clk_bb is a regional gate's output at the top
`ifdef SCAN_TOP
  faial_rake u_dut (
    .clk_bb        (1'b0),
    .clk_cfg       (1'b0),
    .scan_clk      (scan_clk),
    .rst_bb_n      (1'b1),
    .rst_cfg_n     (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .adc_sample    ('0),
    .adc_gain      (),
    .mac_start     (1'b0),
    .mac_stop      (1'b0),
    .mac_link_id   ('0),
    .mac_rate      (1'b0),
    .fec_valid     (),
    .fec_bit       (),
    .fec_soft      (),
    .s_axi_awaddr  ('0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  ('0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .cfg_irq       ()
  );
`else
  rake_cluster u_dut (
    .clk_bb     (scan_clk),
    .rst_n      (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .sample_in  ('0),
    .load_valid (1'b0),
    .load_addr  ('0),
    .load_data  ('0),
    .sum_slot0  (),
    .sum_slot1  ()
  );
`endif

  // ---------------------------------------------------------------------------
  // Scan clock
  // ---------------------------------------------------------------------------

  initial begin
    scan_clk = 1'b0;
    forever #(SCAN_PERIOD / 2) scan_clk = !scan_clk;
  end

  // ---------------------------------------------------------------------------
  // Stream in, chain outputs out
  // ---------------------------------------------------------------------------

  // Each cycle drives the stream's word at the falling edge and records
  // scan_out a quarter period later, before the rising edge shifts
  initial begin
    string stream_file;
    string observed_file;
    int    observed;

    if (!$value$plusargs("stream=%s", stream_file) || !$value$plusargs("observed=%s", observed_file)) begin
      $fatal(1, "scan_shift_tb needs +stream= and +observed=");
    end
    $readmemb(stream_file, stream);
    observed = $fopen(observed_file, "w");
    if (observed == 0) begin
      $fatal(1, "cannot write %s", observed_file);
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stream[cycle];
      #(SCAN_PERIOD / 4);
      $fdisplay(observed, "%b", scan_out);
      @(negedge scan_clk);
    end

    $fclose(observed);
    $finish;
  end

endmodule
