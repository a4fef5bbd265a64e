// =============================================================================
// reset_four_state_tb.sv
// Unknown-state check after reset with closed regions
// =============================================================================

`timescale 1ns / 1ps

module reset_four_state_tb;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int WORD_BITS     = 96;
  localparam int GAIN_BITS     = 6;
  localparam int SOFT_BITS     = 6;
  localparam int AXI_ADDR_BITS = 13;
  localparam int AXI_DATA_BITS = 32;
  localparam int CLUSTER_BITS  = 18;
  localparam int REGIONS       = 7;
  localparam int SLOTS         = 64;

  // ---------------------------------------------------------------------------
  // Timing
  // ---------------------------------------------------------------------------

  // clk_bb runs 4.167 ns low and 4.166 ns high, so that its period is exactly
  // 8.333 ns at the 1 ps resolution.
  localparam real BB_LOW         = 4.167;
  localparam real BB_HIGH        = 4.166;
  localparam real PIN_DELAY      = 1.0;
  localparam int  RESET_CYCLES   = 4;
  localparam int  RESET_ACT_EDGE = 5;
  localparam int  RESET_END_EDGE = 5;
  localparam int  SETTLE_CYCLES  = 2;
  localparam int  WATCH_CYCLES   = 40;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic        clk_bb;
  logic        clk_cfg;
  logic        scan_clk;
  logic        rst_bb_n;
  logic        rst_cfg_n;
  logic        test_mode;
  logic        scan_en;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  logic [WORD_BITS-1:0]   adc_sample;
  logic [GAIN_BITS-1:0]   adc_gain;
  logic                   mac_start;
  logic                   mac_stop;
  logic [4:0]             mac_link_id;
  logic                   mac_rate;
  logic [1:0]             fec_valid;
  logic [1:0]             fec_bit;
  logic [2*SOFT_BITS-1:0] fec_soft;

  logic [AXI_ADDR_BITS-1:0] s_axi_awaddr;
  logic                     s_axi_awvalid;
  logic                     s_axi_awready;
  logic [AXI_DATA_BITS-1:0] s_axi_wdata;
  logic [3:0]               s_axi_wstrb;
  logic                     s_axi_wvalid;
  logic                     s_axi_wready;
  logic [1:0]               s_axi_bresp;
  logic                     s_axi_bvalid;
  logic                     s_axi_bready;
  logic [AXI_ADDR_BITS-1:0] s_axi_araddr;
  logic                     s_axi_arvalid;
  logic                     s_axi_arready;
  logic [AXI_DATA_BITS-1:0] s_axi_rdata;
  logic [1:0]               s_axi_rresp;
  logic                     s_axi_rvalid;
  logic                     s_axi_rready;
  logic                     cfg_irq;

  // A synthesized top may predate the scan ports that the flow adds later
  faial_rake dut (
    .clk_bb        (clk_bb),
    .clk_cfg       (clk_cfg),
    .scan_clk      (scan_clk),
    .rst_bb_n      (rst_bb_n),
    .rst_cfg_n     (rst_cfg_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
`ifndef WITHOUT_SCAN_IN
    .scan_in       (scan_in),
`endif
`ifndef WITHOUT_SCAN_OUT
    .scan_out      (scan_out),
`endif
    .adc_sample    (adc_sample),
    .adc_gain      (adc_gain),
    .mac_start     (mac_start),
    .mac_stop      (mac_stop),
    .mac_link_id   (mac_link_id),
    .mac_rate      (mac_rate),
    .fec_valid     (fec_valid),
    .fec_bit       (fec_bit),
    .fec_soft      (fec_soft),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .cfg_irq       (cfg_irq)
  );

  // ---------------------------------------------------------------------------
  // Regional gate cells
  // ---------------------------------------------------------------------------

  // The run script writes the paths of the seven sg13g2_slgcp_1 cells of
  // u_clock, since RTL, synthesized and final netlists name them differently.
  logic [REGIONS-1:0] gate_enable;
  logic [REGIONS-1:0] gate_clock;

  `include "reset_gate_probes.svh"

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------

  typedef enum {
    BEFORE_RESET,
    WATCH,
    REPORT
  } phase_t;

  phase_t phase            = BEFORE_RESET;
  int     reset_cycles     = RESET_CYCLES;
  bit     gate_watch       = 1'b0;
  int     unknown_at_start = 0;
  int     watch_cycle      = 0;
  int     slot             = 0;
  int     failures         = 0;
  int     first_unknown    [SLOTS];
  int     gate_first_fault [REGIONS];

  // ---------------------------------------------------------------------------
  // Quiet inputs
  // ---------------------------------------------------------------------------

  // Functional mode, scan idle, no packet and no register access
  initial begin
    scan_clk      = 1'b0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    adc_sample    = '0;
    mac_start     = 1'b0;
    mac_stop      = 1'b0;
    mac_link_id   = '0;
    mac_rate      = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_araddr  = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    rst_bb_n      = 1'b1;
    rst_cfg_n     = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // clk_cfg toggles in the same step as each clk_bb rising edge, so that its
  // rising edges coincide with every second one of clk_bb.
  initial begin : clock_source
    clk_bb  = 1'b0;
    clk_cfg = 1'b0;
    forever begin
      #(BB_LOW);
      clk_cfg = !clk_cfg;
      clk_bb  = 1'b1;
      #(BB_HIGH);
      clk_bb  = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Output record
  // ---------------------------------------------------------------------------

  function automatic string bits_text(
    input logic [63:0] value,
    input int          width
  );
    string text;
    text = "";
    for (int i = width - 1; i >= 0; i--) begin
      if (value[i] === 1'b0) begin
        text = {text, "0"};
      end else if (value[i] === 1'b1) begin
        text = {text, "1"};
      end else if (value[i] === 1'bz) begin
        text = {text, "z"};
      end else begin
        text = {text, "x"};
      end
    end
    return text;
  endfunction

  // Required outputs fail on any unknown bit in the watch, data outputs only
  // print their value.
  task automatic inspect(
    input string       name,
    input logic [63:0] value,
    input int          width,
    input bit          required,
    input string       note
  );
    logic known;
    known = (^value !== 1'bx);
    if (slot >= SLOTS) begin
      $fatal(1, "more outputs than SLOTS");
    end
    if (phase == BEFORE_RESET) begin
      unknown_at_start += (required && !known);
    end else if (phase == WATCH) begin
      if (!known && first_unknown[slot] < 0) begin
        first_unknown[slot] = watch_cycle;
      end
    end else if (!required) begin
      $display("DATA   %-22s %-34s %s", name, bits_text(value, width), note);
    end else if (first_unknown[slot] < 0) begin
      $display("PASS   %-22s %-34s %s", name, bits_text(value, width), note);
    end else begin
      failures++;
      $display("FAIL   %-22s %-34s %s, unknown from cycle %0d after reset",
               name, bits_text(value, width), note, first_unknown[slot]);
    end
    slot++;
  endtask

  task automatic inspect_outputs();
    slot = 0;

    // Top
    inspect("fec_valid",     64'(fec_valid),     2,  1'b1, "control");
    inspect("fec_bit",       64'(fec_bit),       2,  1'b1, "0 while fec_valid is 0");
    inspect("fec_soft",      64'(fec_soft),      12, 1'b1, "0 while fec_valid is 0");
    inspect("adc_gain",      64'(adc_gain),      6,  1'b1, "control");
    inspect("s_axi_awready", 64'(s_axi_awready), 1,  1'b1, "control");
    inspect("s_axi_wready",  64'(s_axi_wready),  1,  1'b1, "control");
    inspect("s_axi_bvalid",  64'(s_axi_bvalid),  1,  1'b1, "control");
    inspect("s_axi_bresp",   64'(s_axi_bresp),   2,  1'b1, "control");
    inspect("s_axi_arready", 64'(s_axi_arready), 1,  1'b1, "control");
    inspect("s_axi_rvalid",  64'(s_axi_rvalid),  1,  1'b1, "control");
    inspect("s_axi_rresp",   64'(s_axi_rresp),   2,  1'b1, "control");
    inspect("cfg_irq",       64'(cfg_irq),       1,  1'b1, "control");
`ifndef WITHOUT_SCAN_OUT
    inspect("scan_out",      64'(scan_out),      12, 1'b0, "shift data, defined in the shift mode only");
`endif
    inspect("s_axi_rdata",   64'(s_axi_rdata),   32, 1'b0, "defined only with s_axi_rvalid");

    // Partition copies, whose scan_out the top only passes to its pins
    inspect("u_cluster0.sum_slot0", 64'(dut.u_cluster0.sum_slot0), CLUSTER_BITS, 1'b1, "reset at the partition pins");
    inspect("u_cluster0.sum_slot1", 64'(dut.u_cluster0.sum_slot1), CLUSTER_BITS, 1'b1, "reset at the partition pins");
    inspect("u_cluster1.sum_slot0", 64'(dut.u_cluster1.sum_slot0), CLUSTER_BITS, 1'b1, "reset at the partition pins");
    inspect("u_cluster1.sum_slot1", 64'(dut.u_cluster1.sum_slot1), CLUSTER_BITS, 1'b1, "reset at the partition pins");
    inspect("u_cluster2.sum_slot0", 64'(dut.u_cluster2.sum_slot0), CLUSTER_BITS, 1'b1, "reset at the partition pins");
    inspect("u_cluster2.sum_slot1", 64'(dut.u_cluster2.sum_slot1), CLUSTER_BITS, 1'b1, "reset at the partition pins");
    inspect("u_cluster3.sum_slot0", 64'(dut.u_cluster3.sum_slot0), CLUSTER_BITS, 1'b1, "reset at the partition pins");
    inspect("u_cluster3.sum_slot1", 64'(dut.u_cluster3.sum_slot1), CLUSTER_BITS, 1'b1, "reset at the partition pins");
    inspect("u_cluster0.scan_out",  64'(dut.u_cluster0.scan_out),  2,            1'b0, "shift data to the top's scan_out");
    inspect("u_cluster1.scan_out",  64'(dut.u_cluster1.scan_out),  2,            1'b0, "shift data to the top's scan_out");
    inspect("u_cluster2.scan_out",  64'(dut.u_cluster2.scan_out),  2,            1'b0, "shift data to the top's scan_out");
    inspect("u_cluster3.scan_out",  64'(dut.u_cluster3.scan_out),  2,            1'b0, "shift data to the top's scan_out");
  endtask

  // Sampled mid-cycle, away from both clocks' rising edges
  always @(negedge clk_bb) begin
    if (phase == WATCH) begin
      watch_cycle++;
      inspect_outputs();
    end
  end

  // ---------------------------------------------------------------------------
  // Gate record
  // ---------------------------------------------------------------------------

  // Any change of a gate's enable or clock away from 0 counts, so a glitch
  // between clock edges is seen too.
  always @(gate_watch or gate_enable or gate_clock) begin
    if (gate_watch) begin
      for (int region = 0; region < REGIONS; region++) begin
        if ((gate_enable[region] !== 1'b0 || gate_clock[region] !== 1'b0) && gate_first_fault[region] < 0) begin
          gate_first_fault[region] = int'($realtime * 1000.0);
        end
      end
    end
  end

  task automatic report_gates();
    for (int region = 0; region < REGIONS; region++) begin
      if (gate_first_fault[region] < 0) begin
        $display("PASS   region %0d gate          %-34s %s", region,
                 "closed", "enable and clock 0 throughout");
      end else begin
        failures++;
        $display("FAIL   region %0d gate          %-34s %s %0d ps", region,
                 $sformatf("enable %b clock %b", gate_enable[region], gate_clock[region]),
                 "not 0 from", gate_first_fault[region]);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // Both pins fall together just after a common rising edge and each rises
  // after reset_cycles edges of its own clock. The gates are watched from the
  // edge after the clk_bb registers reset, and the outputs from the cycle
  // after the clk_cfg reset, the later of the two, has ended.
  initial begin : run
    foreach (first_unknown[index]) begin
      first_unknown[index] = -1;
    end
    foreach (gate_first_fault[region]) begin
      gate_first_fault[region] = -1;
    end
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    $display("reset_four_state: covers review finding R7");
    $display("reset_four_state: pins low for %0d cycles, %.3f ns on rst_bb_n and %.3f ns on rst_cfg_n",
             reset_cycles, reset_cycles * (BB_LOW + BB_HIGH), 2 * reset_cycles * (BB_LOW + BB_HIGH));

    // A run whose outputs are all known before the reset proves nothing
    repeat (SETTLE_CYCLES) @(posedge clk_cfg);
    inspect_outputs();
    $display("START  %0d required outputs unknown before the reset", unknown_at_start);
    if (unknown_at_start == 0) begin
      $display("RESULT FAIL no unknown output before the reset");
      $fatal(1, "run did not start from an unknown state");
    end
    #(PIN_DELAY);
    rst_bb_n  = 1'b0;
    rst_cfg_n = 1'b0;

    fork
      begin
        repeat (reset_cycles) @(posedge clk_bb);
        #(PIN_DELAY);
        rst_bb_n = 1'b1;
      end
      begin
        repeat (reset_cycles) @(posedge clk_cfg);
        #(PIN_DELAY);
        rst_cfg_n = 1'b1;
      end
      begin
        repeat (RESET_ACT_EDGE + 1) @(posedge clk_bb);
        gate_watch = 1'b1;
      end
    join

    repeat (RESET_END_EDGE) @(posedge clk_cfg);
    phase = WATCH;
    wait (watch_cycle == WATCH_CYCLES);

    phase = REPORT;
    $display("CHECK  SIGNAL                 VALUE                              NOTE");
    inspect_outputs();
    report_gates();
    if (failures == 0) begin
      $display("RESULT PASS reset_cycles=%0d watched_cycles=%0d", reset_cycles, watch_cycle);
      $finish;
    end
    $display("RESULT FAIL reset_cycles=%0d failures=%0d", reset_cycles, failures);
    $fatal(1, "unknown or open after reset");
  end

endmodule
