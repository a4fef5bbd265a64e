// =============================================================================
// faial_rake_tb.sv
// Self-checking bench of the Faial-RAKE top level
// =============================================================================

`timescale 1ns / 1ps

module faial_rake_tb;

  import rake_pkg::*;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [12:0] ADDRESS_ID            = 13'h000;
  localparam logic [12:0] ADDRESS_CONTROL       = 13'h004;
  localparam logic [12:0] ADDRESS_STATUS        = 13'h008;
  localparam logic [12:0] ADDRESS_IRQ_ENABLE    = 13'h00C;
  localparam logic [12:0] ADDRESS_CODE12        = 13'h010;
  localparam logic [12:0] ADDRESS_CODE6         = 13'h014;
  localparam logic [12:0] ADDRESS_SCALE         = 13'h018;
  localparam logic [12:0] ADDRESS_AGC_THRESHOLD = 13'h01C;
  localparam logic [12:0] ADDRESS_AGC_GAIN      = 13'h020;
  localparam logic [12:0] ADDRESS_FINGER_FLAGS  = 13'h024;
  localparam logic [12:0] ADDRESS_CAPTURE       = 13'h028;
  localparam logic [12:0] TAP_BASE              = 13'h0400;
  localparam logic [12:0] PROFILE_BASE          = 13'h0800;
  localparam logic [12:0] CAPTURE_BASE          = 13'h1000;
  localparam logic [12:0] CAPTURE_BANK_STRIDE   = 13'h0400;

  localparam int STATUS_STOP_IGNORED    = 1;
  localparam int STATUS_FINGER_DISABLED = 2;
  localparam int STATUS_SATURATION      = 4;
  localparam int STATUS_PACKET_ACTIVE   = 8;
  localparam int STATUS_CAPTURE_ARMED   = 9;

  localparam logic [31:0] AGC_THRESHOLD_RESET = 32'h1000_0040;
  localparam logic [5:0]  AGC_GAIN_RESET      = 6'd32;
  localparam logic [31:0] STATUS_W1C_BITS     = 32'h0000_000F;

  localparam int TAP_ENTRIES       = LINKS * DFE_TAPS;
  localparam int PROFILE_ENTRIES   = LINKS * PROFILE_FINGERS;
  localparam int TABLE_ENTRIES     = TAP_ENTRIES + PROFILE_ENTRIES;
  localparam int ENTRIES_PER_GROUP = PROFILE_FINGERS / CLUSTERS;

  localparam logic [1:0] RESPONSE_NONE = 2'b11;

  // ---------------------------------------------------------------------------
  // Packet and reset timing
  // ---------------------------------------------------------------------------

  localparam int LOAD_CYCLES      = 28;
  localparam int FIRST_DECISION   = START_LEAD + PIPELINE_DEPTH;
  localparam int RESET_LOW_CYCLES = 4;
  localparam int RESET_QUIET_EDGE = 3;
  localparam int RESET_ACT_EDGE   = 5;
  localparam int RESET_END_EDGE   = 5;
  localparam int GAIN_LATENCY_MAX = 8;
  localparam int GAIN_STEP_CYCLES = 4;

  // ---------------------------------------------------------------------------
  // Scan clock
  // ---------------------------------------------------------------------------

  // Register port inputs change in the high phase, reset pins in the low
  // phase, and outputs are read 10 ns before the next rising edge.
  localparam real SCAN_PERIOD_NS = 40.0;
  localparam real SCAN_DRIVE_NS  = 10.0;
  localparam real SCAN_PIN_NS    = 25.0;
  localparam real SCAN_SAMPLE_NS = 30.0;

  // ---------------------------------------------------------------------------
  // Bench limits
  // ---------------------------------------------------------------------------

  localparam int CASE_CYCLES_MAX  = 1 << 16;
  localparam int CASE_SETUP_MAX   = 4096;
  localparam int CASE_WINDOWS_MAX = 64;
  localparam int AXI_TIMEOUT      = 400;
  localparam int WATCHDOG_CYCLES  = 300000;
  localparam int ERRORS_SHOWN     = 60;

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

  faial_rake dut (
    .clk_bb        (clk_bb),
    .clk_cfg       (clk_cfg),
    .scan_clk      (scan_clk),
    .rst_bb_n      (rst_bb_n),
    .rst_cfg_n     (rst_cfg_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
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
  // Run state
  // ---------------------------------------------------------------------------

  real     period_ns      = 8.333;
  realtime drive_offset   = 2.0;
  realtime sample_offset  = 6.0;
  realtime cfg_sample_wait = 12.0;
  string   test_name      = "workload";
  int      seed           = 1;
  bit      clocks_started = 0;
  bit      monitor_on     = 0;
  int      cycle          = 0;
  int      error_count    = 0;
  int      random_state   = 1;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // clk_cfg toggles in the same step as each clk_bb rising edge, so that its
  // rising edges coincide with every second one of clk_bb.
  initial begin : clock_source
    clk_bb  = 1'b0;
    clk_cfg = 1'b0;
    wait (clocks_started);
    forever begin
      #(period_ns / 2.0);
      cycle   = cycle + 1;
      clk_cfg = !clk_cfg;
      clk_bb  = 1'b1;
      #(period_ns / 2.0);
      clk_bb  = 1'b0;
    end
  end

  // scan_clk runs in the capture-mode run only
  bit      scan_clock_on  = 0;
  int      scan_cycle     = 0;
  realtime scan_edge_time = 0.0;

  initial begin : scan_clock_source
    scan_clk = 1'b0;
    wait (scan_clock_on);
    forever begin
      #(SCAN_PERIOD_NS / 2.0);
      scan_cycle     = scan_cycle + 1;
      scan_edge_time = $realtime;
      scan_clk       = 1'b1;
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b0;
    end
  end

  task automatic next_cycle();
    @(posedge clk_bb);
    #(drive_offset);
  endtask

  task automatic wait_cycle(input int target);
    while (cycle < target) next_cycle();
  endtask

  task automatic cfg_next();
    @(posedge clk_cfg);
    #(drive_offset);
  endtask

  task automatic cfg_idle(input int count);
    repeat (count) cfg_next();
  endtask

  // Waits for the first clk_cfg cycle that starts at or after clk_bb cycle target
  task automatic wait_cfg_cycle(input int target);
    do cfg_next(); while (cycle < target);
  endtask

  // Waits until offset after a rising edge of scan_clk, in this period while
  // that point is still ahead, else in the next
  task automatic scan_at(input real offset);
    if (scan_cycle > 0 && $realtime - scan_edge_time < offset) begin
      #(offset - ($realtime - scan_edge_time));
    end else begin
      @(posedge scan_clk);
      #(offset);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= ERRORS_SHOWN) $display("ERROR cycle %0d: %s", cycle, message);
    else if (error_count == ERRORS_SHOWN + 1) $display("ERROR cycle %0d: further errors are counted only", cycle);
  endfunction

  function automatic void check_word(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    if (seen !== wanted) fail($sformatf("%s read %h, expected %h", what, seen, wanted));
  endfunction

  function automatic string fec_text(input logic [15:0] value);
    return $sformatf("valid %b bit %b soft %0d/%0d", value[15:14], value[13:12],
                     $signed(value[11:6]), $signed(value[5:0]));
  endfunction

  function automatic string response_text(input logic [1:0] response);
    case (response)
      2'b00:   return "OKAY";
      2'b10:   return "SLVERR";
      2'b11:   return "no response";
      default: return $sformatf("%b", response);
    endcase
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed in test %s", error_count, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] next_random();
    random_state = random_state + 32'h9E37_79B9;
    return mix(random_state);
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic logic [WORD_BITS-1:0] random_word(input int number);
    logic [WORD_BITS-1:0] word;
    for (int part = 0; part < WORD_BITS / 32; part++)
      word[32*part +: 32] = mix(number * 3 + part + 32'h5bd1_e995);
    return word;
  endfunction

  // ---------------------------------------------------------------------------
  // clk_bb driver
  // ---------------------------------------------------------------------------

  localparam int ADC_ZERO     = 0;
  localparam int ADC_RANDOM   = 1;
  localparam int ADC_CONSTANT = 2;

  // Scheduled requests, each {rate, link, stop, start}
  logic [7:0] mac_request [int];

  int                   adc_change_cycle [$];
  int                   adc_change_mode  [$];
  logic [WORD_BITS-1:0] adc_change_word  [$];
  int                   adc_mode = ADC_ZERO;
  logic [WORD_BITS-1:0] adc_word = '0;

  int play_from_queue  [$];
  int play_until_queue [$];
  int play_base_queue  [$];
  int play_from  = -1;
  int play_until = -1;
  int play_base  = 0;

  int bb_reset_from  = -1;
  int bb_reset_until = -1;
  int bb_reset_act   = -1;
  int bb_reset_end   = -1;
  int cfg_reset_from  = -1;
  int cfg_reset_quiet = -1;
  int cfg_reset_until = -1;
  int cfg_reset_act   = -1;
  int cfg_reset_end   = -1;

  // The capture-mode run drives both reset pins on scan_clk
  bit reset_pins_direct = 0;

  logic [103:0] case_stimulus [0:CASE_CYCLES_MAX-1];

  task automatic drive_cycle();
    logic [103:0] line;
    logic [7:0]   request;
    int           now;
    now = cycle;
    while (adc_change_cycle.size() > 0 && adc_change_cycle[0] <= now) begin
      void'(adc_change_cycle.pop_front());
      adc_mode = adc_change_mode.pop_front();
      adc_word = adc_change_word.pop_front();
    end
    while (play_from_queue.size() > 0 && play_from_queue[0] <= now) begin
      play_from  = play_from_queue.pop_front();
      play_until = play_until_queue.pop_front();
      play_base  = play_base_queue.pop_front();
    end
    if (!reset_pins_direct) begin
      rst_bb_n  = !(now >= bb_reset_from && now < bb_reset_until);
      rst_cfg_n = !(now >= cfg_reset_from && now < cfg_reset_until);
    end
    if (now >= play_from && now < play_until) begin
      line = case_stimulus[now - play_base];
    end else begin
      case (adc_mode)
        ADC_RANDOM:   line[95:0] = random_word(now);
        ADC_CONSTANT: line[95:0] = adc_word;
        default:      line[95:0] = '0;
      endcase
      // Link and rate wander outside accepted starts, where they must not matter
      line[97:96]  = 2'b00;
      line[103:98] = mix(now + 32'h00c0_ffee) & 6'h3F;
    end
    if (mac_request.exists(now)) begin
      request = mac_request[now];
      mac_request.delete(now);
      line[96] = line[96] | request[0];
      line[97] = line[97] | request[1];
      if (request[0]) line[103:98] = request[7:2];
    end
    mac_rate    = line[103];
    mac_link_id = line[102:98];
    mac_stop    = line[97];
    mac_start   = line[96];
    adc_sample  = line[95:0];
  endtask

  initial begin : clk_bb_driver
    wait (clocks_started);
    forever begin
      next_cycle();
      drive_cycle();
    end
  end

  // Every schedule is for a later cycle, so the driver never races the caller
  function automatic void request_mac(input int at, input bit start, input bit stop,
                                      input bit rate6, input logic [4:0] link);
    if (at <= cycle) fail($sformatf("bench: request for cycle %0d scheduled late", at));
    mac_request[at] = {rate6, link, stop, start};
  endfunction

  function automatic void set_adc(input int at, input int mode, input logic [WORD_BITS-1:0] word);
    if (at <= cycle) fail($sformatf("bench: sample change for cycle %0d scheduled late", at));
    adc_change_cycle.push_back(at);
    adc_change_mode.push_back(mode);
    adc_change_word.push_back(word);
  endfunction

  function automatic void schedule_play(input int from, input int to, input int base);
    if (from <= cycle) fail($sformatf("bench: stimulus from cycle %0d scheduled late", from));
    play_from_queue.push_back(from);
    play_until_queue.push_back(to);
    play_base_queue.push_back(base);
  endfunction

  // rst_bb_n low in cycles [from, to)
  function automatic void schedule_bb_reset(input int from, input int to);
    if (from <= cycle) fail($sformatf("bench: clk_bb reset at cycle %0d scheduled late", from));
    bb_reset_from  = from;
    bb_reset_until = to;
    bb_reset_act   = from + RESET_ACT_EDGE;
    bb_reset_end   = to + RESET_END_EDGE;
  endfunction

  // clk_cfg rises at odd clk_bb edges, where the pin is sampled
  function automatic int next_cfg_edge(input int edge_number);
    return edge_number + (edge_number % 2 == 0 ? 1 : 0);
  endfunction

  function automatic void schedule_cfg_reset(input int from, input int to);
    if (from <= cycle) fail($sformatf("bench: clk_cfg reset at cycle %0d scheduled late", from));
    cfg_reset_from  = from;
    cfg_reset_until = to;
    cfg_reset_quiet = next_cfg_edge(from + 1) + 2 * (RESET_QUIET_EDGE - 1);
    cfg_reset_act   = next_cfg_edge(from + 1) + 2 * (RESET_ACT_EDGE - 1);
    cfg_reset_end   = next_cfg_edge(to + 1) + 2 * (RESET_END_EDGE - 1);
  endfunction

  // ---------------------------------------------------------------------------
  // Output monitor
  // ---------------------------------------------------------------------------

  logic [15:0] fec_expect [int];
  logic [1:0]  fec_seen   [int];
  int          fec_mismatches = 0;
  int          gain_change_cycle [$];
  logic [5:0]  gain_change_value [$];
  logic [5:0]  gain_last = '0;

  // cfg_irq is recorded at every clk_bb sample point
  int irq_change_cycle [$];
  bit irq_change_value [$];
  bit irq_last = 1'b0;

  // Writers and readers in flight, for stray responses
  bit axi_write_open  = 0;
  bit axi_read_open   = 0;
  int axi_grace_until = -1;

  task automatic monitor_clk_bb();
    logic [15:0] observed;
    logic [15:0] wanted;
    observed = {fec_valid, fec_bit, fec_soft};
    if ($isunknown({observed, adc_gain})) begin
      fail($sformatf("unknown value at fec %b or adc_gain %b", observed, adc_gain));
      return;
    end
    if (fec_valid == 2'b10)
      fail($sformatf("fec_valid 10 is no legal slot pattern (%s)", fec_text(observed)));
    for (int slot = 0; slot < 2; slot++)
      if (!fec_valid[slot] && (fec_bit[slot] || fec_soft[SOFT_BITS*slot +: SOFT_BITS] != '0))
        fail($sformatf("slot %0d not valid but carries %s", slot, fec_text(observed)));
    if (fec_valid != 2'b00) fec_seen[cycle] = fec_valid;
    if (fec_expect.exists(cycle)) begin
      wanted = fec_expect[cycle];
      fec_expect.delete(cycle);
      if (observed !== wanted) begin
        fec_mismatches++;
        fail($sformatf("fec outputs %s, expected %s", fec_text(observed), fec_text(wanted)));
      end
    end
    if (cycle >= bb_reset_act && cycle < bb_reset_end) begin
      if (fec_valid != 2'b00) fail($sformatf("fec_valid %b inside the clk_bb reset", fec_valid));
      if (adc_gain != AGC_GAIN_RESET) fail($sformatf("adc_gain %0d inside the clk_bb reset", adc_gain));
    end
    if (adc_gain != gain_last) begin
      gain_change_cycle.push_back(cycle);
      gain_change_value.push_back(adc_gain);
      gain_last = adc_gain;
    end
    if ((cfg_irq === 1'b1) != irq_last) begin
      irq_change_cycle.push_back(cycle);
      irq_change_value.push_back(cfg_irq === 1'b1);
      irq_last = (cfg_irq === 1'b1);
    end
  endtask

  task automatic monitor_clk_cfg();
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, cfg_irq})) begin
      fail("unknown value at a register port handshake or cfg_irq");
      return;
    end
    if (cycle >= cfg_reset_quiet && cycle < cfg_reset_end && (s_axi_awready || s_axi_wready || s_axi_arready))
      fail($sformatf("ready %b%b%b from the third edge of the clk_cfg reset until it ends",
                     s_axi_awready, s_axi_wready, s_axi_arready));
    if (cycle > cfg_reset_act && cycle < cfg_reset_end) begin
      if (s_axi_bvalid || s_axi_rvalid) fail("response inside the clk_cfg reset");
      if (cfg_irq) fail("cfg_irq high inside the clk_cfg reset");
    end
    if (s_axi_bvalid && !axi_write_open && cycle > axi_grace_until) fail("bvalid with no write outstanding");
    if (s_axi_rvalid && !axi_read_open && cycle > axi_grace_until) fail("rvalid with no read outstanding");
  endtask

  // The clk_cfg sample point falls in the second clk_bb cycle of a clk_cfg cycle
  initial begin : monitor
    wait (clocks_started);
    forever begin
      @(posedge clk_bb);
      #(sample_offset);
      if (monitor_on) begin
        monitor_clk_bb();
        if (cycle % 2 == 0) monitor_clk_cfg();
      end
    end
  end

  function automatic void expect_fec(input int at, input logic [15:0] value);
    if (at <= cycle) fail($sformatf("bench: expectation for cycle %0d set late", at));
    fec_expect[at] = value;
  endfunction

  function automatic void expect_quiet(input int from, input int to);
    for (int at = from; at < to; at++)
      if (!fec_expect.exists(at)) expect_fec(at, 16'h0000);
  endfunction

  function automatic void forget_expectations(input int from, input int to);
    for (int at = from; at < to; at++)
      if (fec_expect.exists(at)) fec_expect.delete(at);
  endfunction

  function automatic int decisions_between(input int from, input int to);
    int count;
    count = 0;
    for (int at = from; at < to; at++)
      if (fec_seen.exists(at)) count += fec_seen[at][0] + fec_seen[at][1];
    return count;
  endfunction

  function automatic int first_decision_between(input int from, input int to);
    for (int at = from; at < to; at++)
      if (fec_seen.exists(at)) return at;
    return -1;
  endfunction

  function automatic int last_decision_between(input int from, input int to);
    for (int at = to - 1; at >= from; at--)
      if (fec_seen.exists(at)) return at;
    return -1;
  endfunction

  // adc_gain in the cycle before cycle at, from the changes recorded since reset
  function automatic int gain_before(input int at);
    int value;
    value = gain_change_value[0];
    foreach (gain_change_cycle[index])
      if (gain_change_cycle[index] < at) value = gain_change_value[index];
    return value;
  endfunction

  function automatic bit gain_changed_between(input int from, input int to);
    foreach (gain_change_cycle[index])
      if (gain_change_cycle[index] >= from && gain_change_cycle[index] < to) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit irq_at(input int at);
    bit value;
    value = irq_change_value[0];
    foreach (irq_change_cycle[index])
      if (irq_change_cycle[index] <= at) value = irq_change_value[index];
    return value;
  endfunction

  // First cycle in [from, to) with cfg_irq at value, or -1
  function automatic int irq_first(input bit value, input int from, input int to);
    for (int at = from; at < to; at++)
      if (irq_at(at) == value) return at;
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Shadows of the tables and clk_cfg registers
  // ---------------------------------------------------------------------------

  logic [31:0] table_shadow [0:TABLE_ENTRIES-1];
  bit          table_known  [0:TABLE_ENTRIES-1];
  logic [31:0] register_shadow [0:15];

  function automatic int table_index(input logic [12:0] address);
    if (address >= TAP_BASE && address < PROFILE_BASE) return (address - TAP_BASE) >> 2;
    if (address >= PROFILE_BASE && address < CAPTURE_BASE) return TAP_ENTRIES + ((address - PROFILE_BASE) >> 2);
    return -1;
  endfunction

  function automatic logic [12:0] table_address(input int index);
    if (index < TAP_ENTRIES) return TAP_BASE + 13'(4 * index);
    return PROFILE_BASE + 13'(4 * (index - TAP_ENTRIES));
  endfunction

  function automatic int tap_index(input int link, input int tap);
    return DFE_TAPS * link + tap - 1;
  endfunction

  function automatic int profile_index(input int link, input int entry);
    return TAP_ENTRIES + PROFILE_FINGERS * link + entry;
  endfunction

  function automatic logic [31:0] register_mask(input int index);
    case (index)
      1:       return 32'h0000_0001;
      3:       return 32'h0000_001F;
      4:       return 32'h00FF_FFFF;
      5:       return 32'h0000_0FFF;
      6:       return 32'h0000_0F0F;
      7:       return 32'h1FFF_1FFF;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] register_reset(input int index);
    case (index)
      0:       return DEVICE_ID;
      7:       return AGC_THRESHOLD_RESET;
      8:       return 32'(AGC_GAIN_RESET);
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic bit is_cfg_register(input int index);
    return index == 1 || (index >= 3 && index <= 7);
  endfunction

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] data,
                                              input logic [3:0] strobe);
    logic [31:0] merged;
    merged = old_value;
    for (int lane = 0; lane < 4; lane++)
      if (strobe[lane]) merged[8*lane +: 8] = data[8*lane +: 8];
    return merged;
  endfunction

  function automatic void cfg_registers_reset();
    for (int index = 0; index < 16; index++) register_shadow[index] = register_reset(index);
  endfunction

  function automatic void shadow_write(input logic [12:0] address, input logic [31:0] data,
                                       input logic [3:0] strobe);
    int index;
    index = table_index(address);
    if (index >= 0) begin
      table_shadow[index] = merge_bytes(table_shadow[index], data, strobe);
      if (strobe != 4'hF && !table_known[index]) table_known[index] = 1'b0;
      else table_known[index] = 1'b1;
    end else if (address < 13'h030 && is_cfg_register(address[5:2])) begin
      register_shadow[address[5:2]] = merge_bytes(register_shadow[address[5:2]], data, strobe)
                                      & register_mask(address[5:2]);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Register port master
  // ---------------------------------------------------------------------------

  int axi_cycles       = 0;
  int axi_backpressure = 0;
  int port_data_lag    = 0;

  // Accesses are served by one process, so that the handshake code is
  // compiled once. Callers post a request and wait until it is served.
  localparam int PORT_WRITE       = 0;
  localparam int PORT_READ        = 1;
  localparam int PORT_BOTH        = 2;
  localparam int PORT_WRITE_CHECK = 3;
  localparam int PORT_READ_CHECK  = 4;
  localparam int PORT_READ_ERROR  = 5;
  localparam int PORT_READ_FIRST  = 6;
  localparam int PORT_WRITE_FIRST = 7;

  int          port_posted = 0;
  int          port_served = 0;
  int          port_kind   = PORT_WRITE;
  bit          port_align  = 0;
  logic [1:0]  port_wanted_response;
  logic [31:0] port_wanted_data;
  logic [31:0] port_wanted_mask;
  string       port_what;
  logic [12:0] port_write_address;
  logic [31:0] port_write_data;
  logic [3:0]  port_write_strobe;
  logic [12:0] port_read_address;
  logic [1:0]  port_write_response;
  bit          port_write_answered;
  logic [1:0]  port_read_response;
  logic [31:0] port_read_data;
  bit          port_read_answered;

  // A master that holds its request through a clk_cfg reset, until the
  // drive point at or after port_release, or with none until it is served
  bit port_hold = 0;
  int port_release = -1;

  // Runs from a clk_cfg drive point to the drive point after the response
  // handshake. A master in reset drops its request and takes no response.
  task automatic serve_write();
    bit         address_done;
    bit         data_done;
    bit         holding;
    logic [1:0] held_response;
    int         waited;
    int         held;
    int         offered;
    address_done        = 0;
    data_done           = 0;
    holding             = 0;
    held_response       = 2'b00;
    waited              = 0;
    held                = 0;
    port_write_answered = 0;
    port_write_response = RESPONSE_NONE;
    offered = 0;
    s_axi_awaddr   = port_write_address;
    s_axi_awvalid  = (port_data_lag <= 0);
    s_axi_wdata    = port_write_data;
    s_axi_wstrb    = port_write_strobe;
    s_axi_wvalid   = (port_data_lag >= 0);
    s_axi_bready   = (axi_backpressure == 0);
    axi_write_open = 1'b1;
    forever begin
      #(cfg_sample_wait);
      if (!rst_cfg_n && !port_hold) begin
        s_axi_awvalid   = 1'b0;
        s_axi_wvalid    = 1'b0;
        axi_grace_until = cycle + 24;
        cfg_next();
        break;
      end
      if (s_axi_bvalid && !(address_done && data_done))
        fail($sformatf("bvalid before both write handshakes at %h", port_write_address));
      if (s_axi_bvalid && !s_axi_bready) begin
        if (holding && s_axi_bresp !== held_response) fail("bresp changed while bready was low");
        holding       = 1'b1;
        held_response = s_axi_bresp;
        held++;
      end
      if (holding && !s_axi_bvalid) fail("bvalid dropped before bready");
      if (s_axi_bvalid && s_axi_bready && address_done && data_done) begin
        port_write_answered = 1'b1;
        port_write_response = s_axi_bresp;
      end
      if (s_axi_awvalid && s_axi_awready) address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready) data_done = 1'b1;
      cfg_next();
      offered++;
      if (!address_done && offered >= -port_data_lag) s_axi_awvalid = 1'b1;
      if (!data_done && offered >= port_data_lag) s_axi_wvalid = 1'b1;
      if (address_done) s_axi_awvalid = 1'b0;
      if (data_done) s_axi_wvalid = 1'b0;
      if (held >= axi_backpressure) s_axi_bready = 1'b1;
      if (port_write_answered) break;
      if (port_release >= 0 && cycle >= port_release) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        break;
      end
      waited++;
      if (waited >= AXI_TIMEOUT) begin
        fail($sformatf("write to %h has no response after %0d clk_cfg cycles", port_write_address, waited));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        break;
      end
    end
    s_axi_bready   = 1'b1;
    axi_write_open = 1'b0;
  endtask

  task automatic serve_read();
    bit          address_done;
    bit          holding;
    logic [33:0] held_value;
    int          waited;
    int          held;
    address_done       = 0;
    holding            = 0;
    held_value         = '0;
    waited             = 0;
    held               = 0;
    port_read_answered = 0;
    port_read_response = RESPONSE_NONE;
    port_read_data     = '0;
    s_axi_araddr  = port_read_address;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = (axi_backpressure == 0);
    axi_read_open = 1'b1;
    forever begin
      #(cfg_sample_wait);
      if (!rst_cfg_n && !port_hold) begin
        s_axi_arvalid   = 1'b0;
        axi_grace_until = cycle + 24;
        cfg_next();
        break;
      end
      if (s_axi_rvalid && !address_done) fail($sformatf("rvalid before the read handshake at %h", port_read_address));
      if (s_axi_rvalid && !s_axi_rready) begin
        if (holding && {s_axi_rresp, s_axi_rdata} !== held_value) fail("read response changed while rready was low");
        holding    = 1'b1;
        held_value = {s_axi_rresp, s_axi_rdata};
        held++;
      end
      if (holding && !s_axi_rvalid) fail("rvalid dropped before rready");
      if (s_axi_rvalid && s_axi_rready && address_done) begin
        port_read_answered = 1'b1;
        port_read_response = s_axi_rresp;
        port_read_data     = s_axi_rdata;
      end
      if (s_axi_arvalid && s_axi_arready) address_done = 1'b1;
      cfg_next();
      if (address_done) s_axi_arvalid = 1'b0;
      if (held >= axi_backpressure) s_axi_rready = 1'b1;
      if (port_read_answered) break;
      if (port_release >= 0 && cycle >= port_release) begin
        s_axi_arvalid = 1'b0;
        break;
      end
      waited++;
      if (waited >= AXI_TIMEOUT) begin
        fail($sformatf("read of %h has no response after %0d clk_cfg cycles", port_read_address, waited));
        s_axi_arvalid = 1'b0;
        break;
      end
    end
    s_axi_rready  = 1'b1;
    axi_read_open = 1'b0;
  endtask

  task automatic check_port_result();
    case (port_kind)
      PORT_WRITE_CHECK: begin
        if (port_write_response !== port_wanted_response)
          fail($sformatf("write of %h to %h with strobes %b answered %s, expected %s", port_write_data,
                         port_write_address, port_write_strobe, response_text(port_write_response),
                         response_text(port_wanted_response)));
        if (port_write_response == RESP_OKAY) shadow_write(port_write_address, port_write_data, port_write_strobe);
      end
      PORT_READ_CHECK: begin
        if (port_read_response !== RESP_OKAY)
          fail($sformatf("%s: read of %h answered %s, expected OKAY", port_what, port_read_address,
                         response_text(port_read_response)));
        else if ((port_read_data & port_wanted_mask) !== (port_wanted_data & port_wanted_mask))
          fail($sformatf("%s at %h read %h, expected %h under mask %h", port_what, port_read_address,
                         port_read_data, port_wanted_data, port_wanted_mask));
      end
      PORT_READ_ERROR: begin
        if (port_read_response !== RESP_SLVERR)
          fail($sformatf("%s: read of %h answered %s, expected SLVERR", port_what, port_read_address,
                         response_text(port_read_response)));
      end
      default: ;
    endcase
  endtask

  initial begin : register_port
    int issued;
    forever begin
      wait (port_posted > port_served);
      if (port_align) cfg_next();
      issued = cycle;
      case (port_kind)
        PORT_WRITE, PORT_WRITE_CHECK: serve_write();
        PORT_READ, PORT_READ_CHECK, PORT_READ_ERROR: serve_read();
        PORT_READ_FIRST: fork
          serve_read();
          begin
            cfg_idle(2);
            serve_write();
          end
        join
        PORT_WRITE_FIRST: fork
          serve_write();
          begin
            cfg_idle(2);
            serve_read();
          end
        join
        default: fork
          serve_write();
          serve_read();
        join
      endcase
      check_port_result();
      axi_cycles  = cycle - issued;
      port_served = port_served + 1;
    end
  end

  // Returns at the clk_cfg drive point after the response. Aligned, the
  // request starts at the caller's own drive point, else at the next one.
  task automatic port_access(input int kind, input bit align);
    int ticket;
    port_kind   = kind;
    port_align  = align;
    port_posted = port_posted + 1;
    ticket      = port_posted;
    wait (port_served == ticket);
  endtask

  task automatic axi_write_aligned(input logic [12:0] address, input logic [31:0] data,
                                   input logic [3:0] strobe, output logic [1:0] response,
                                   output bit answered);
    port_write_address = address;
    port_write_data    = data;
    port_write_strobe  = strobe;
    port_access(PORT_WRITE, 1'b0);
    response = port_write_response;
    answered = port_write_answered;
  endtask

  task automatic axi_read_aligned(input logic [12:0] address, output logic [31:0] data,
                                  output logic [1:0] response, output bit answered);
    port_read_address = address;
    port_access(PORT_READ, 1'b0);
    data     = port_read_data;
    response = port_read_response;
    answered = port_read_answered;
  endtask

  task automatic axi_write(input logic [12:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [1:0] response);
    port_write_address = address;
    port_write_data    = data;
    port_write_strobe  = strobe;
    port_access(PORT_WRITE, 1'b1);
    response = port_write_response;
  endtask

  task automatic axi_read(input logic [12:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    port_read_address = address;
    port_access(PORT_READ, 1'b1);
    data     = port_read_data;
    response = port_read_response;
  endtask

  task automatic write_expect(input logic [12:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, input logic [1:0] wanted);
    port_write_address   = address;
    port_write_data      = data;
    port_write_strobe    = strobe;
    port_wanted_response = wanted;
    port_access(PORT_WRITE_CHECK, 1'b1);
  endtask

  task automatic write_register(input logic [12:0] address, input logic [31:0] data);
    write_expect(address, data, 4'hF, RESP_OKAY);
  endtask

  task automatic read_expect(input logic [12:0] address, input logic [31:0] wanted,
                             input logic [31:0] mask, input string what);
    port_read_address = address;
    port_wanted_data  = wanted;
    port_wanted_mask  = mask;
    port_what         = what;
    port_access(PORT_READ_CHECK, 1'b1);
  endtask

  task automatic read_register(input logic [12:0] address, output logic [31:0] data);
    read_expect(address, 32'h0, 32'h0, "register");
    data = port_read_data;
  endtask

  task automatic read_error(input logic [12:0] address, input string what);
    port_read_address = address;
    port_what         = what;
    port_access(PORT_READ_ERROR, 1'b1);
  endtask

  task automatic check_table_entry(input int index);
    read_expect(table_address(index), table_shadow[index], table_known[index] ? 32'hFFFF_FFFF : 32'h0,
                $sformatf("table entry %0d", index));
  endtask

  task automatic check_cfg_registers(input string when);
    for (int index = 0; index < 8; index++)
      if (index == 0 || is_cfg_register(index))
        read_expect(13'(4 * index), register_shadow[index], 32'hFFFF_FFFF, {"clk_cfg register ", when});
  endtask

  task automatic check_status(input logic [31:0] wanted, input logic [31:0] mask, input string what);
    read_expect(ADDRESS_STATUS, wanted, mask, {"STATUS ", what});
  endtask

  // Samples cfg_irq at the next clk_cfg sample point
  task automatic check_irq(input bit wanted, input string what);
    cfg_next();
    #(cfg_sample_wait);
    if (cfg_irq !== wanted) fail($sformatf("cfg_irq %b, expected %b (%s)", cfg_irq, wanted, what));
    cfg_next();
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task automatic reset_both(input int length);
    int from;
    from = cycle + 2;
    from = from + (from % 2 == 0 ? 1 : 0);
    schedule_bb_reset(from, from + length);
    schedule_cfg_reset(from, from + length);
    wait_cycle((bb_reset_end > cfg_reset_end ? bb_reset_end : cfg_reset_end) + 2);
    cfg_registers_reset();
  endtask

  // ---------------------------------------------------------------------------
  // Specification helpers
  // ---------------------------------------------------------------------------

  // Base-delay rule of the packet-start load on the shadow profile
  task automatic base_rule(input int link, output logic [15:0] flags, output int lmax,
                           output logic [3:0] active, output logic [15:0] enabled);
    logic [31:0] word;
    bit          candidate [0:15];
    int          total     [0:15];
    int          best;
    int          base;
    int          entry;
    flags   = '0;
    lmax    = 0;
    active  = '0;
    enabled = '0;
    for (int group = 0; group < CLUSTERS; group++) begin
      best = -1;
      for (int finger = 0; finger < FINGERS_PER_CLUSTER; finger++) begin
        entry            = ENTRIES_PER_GROUP * group + finger;
        word             = table_shadow[profile_index(link, entry)];
        candidate[entry] = 1'b0;
        if (!word[31]) continue;
        if (word[27:24] > 4'd11) begin
          flags[entry] = 1'b1;
          continue;
        end
        candidate[entry] = 1'b1;
        total[entry]     = CHIPS_PER_WORD * word[23:16] + word[27:24];
        if (best < 0 || total[entry] < total[best]) best = entry;
      end
      if (best < 0) continue;
      base = table_shadow[profile_index(link, best)][23:16];
      for (int finger = 0; finger < FINGERS_PER_CLUSTER; finger++) begin
        entry = ENTRIES_PER_GROUP * group + finger;
        if (!candidate[entry]) continue;
        if (total[entry] - CHIPS_PER_WORD * base > MAX_OFFSET) begin
          flags[entry] = 1'b1;
        end else begin
          active[group]  = 1'b1;
          enabled[entry] = 1'b1;
          word = table_shadow[profile_index(link, entry)];
          if (word[23:16] > lmax) lmax = word[23:16];
        end
      end
    end
  endtask

  function automatic bit link_known(input int link);
    for (int entry = 0; entry < PROFILE_FINGERS; entry++)
      if (!table_known[profile_index(link, entry)]) return 1'b0;
    for (int tap = 1; tap <= DFE_TAPS; tap++)
      if (!table_known[tap_index(link, tap)]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic int code_value(input logic [1:0] code);
    if (code == 2'b01) return 1;
    if (code == 2'b11) return -1;
    return 0;
  endfunction

  // Chip index of the words that the random sample mode drives
  function automatic int chip_component(input int index, input bit quadrature);
    logic [7:0] chip;
    chip = random_word(index / CHIPS_PER_WORD)[8 * (index % CHIPS_PER_WORD) +: 8];
    return quadrature ? int'($signed(chip[7:4])) : int'($signed(chip[3:0]));
  endfunction

  function automatic int saturate(input int value, input int low, input int high);
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  // Despreading, combining and scaling of reference word n for a link;
  // a link with no enabled finger gives Z = 0 whatever the samples.
  task automatic scaled_word(input int link, input logic [15:0] enabled, input bit rate6,
                             input int reference, output int scaled [0:1]);
    logic [31:0] entry_word;
    int          combined [0:1];
    int          half_i;
    int          half_q;
    int          first;
    int          code;
    int          sums [0:1];
    combined[0] = 0;
    combined[1] = 0;
    for (int entry = 0; entry < PROFILE_FINGERS; entry++) begin
      if (!enabled[entry]) continue;
      entry_word = table_shadow[profile_index(link, entry)];
      first      = CHIPS_PER_WORD * reference - (CHIPS_PER_WORD * entry_word[23:16] + entry_word[27:24]);
      for (int half = 0; half < 2; half++) begin
        half_i = 0;
        half_q = 0;
        for (int position = 0; position < 6; position++) begin
          if (rate6) code = code_value(register_shadow[5][2 * position +: 2]);
          else code = code_value(register_shadow[4][2 * (position + 6 * half) +: 2]);
          half_i += code * chip_component(first + position + 6 * half, 1'b0);
          half_q += code * chip_component(first + position + 6 * half, 1'b1);
        end
        sums[half] = half_i * $signed(entry_word[7:0]) + half_q * $signed(entry_word[15:8]);
      end
      if (rate6) begin
        combined[0] += sums[0];
        combined[1] += sums[1];
      end else begin
        combined[0] += sums[0] + sums[1];
      end
    end
    for (int slot = 0; slot < 2; slot++)
      scaled[slot] = saturate(combined[slot] >>> register_shadow[6][3:0], -32768, 32767);
  endtask

  // Decisions of one packet by the datapath rules, on the shadow tables and
  // registers as they stand at its start
  task automatic packet_model(input int start, input int stop, input bit rate6, input int link);
    int          taps [1:8];
    int          decided [$];
    int          scaled [0:1];
    int          metric;
    int          shift;
    int          words;
    int          lmax;
    int          symbol;
    logic [15:0] flags;
    logic [15:0] enabled;
    logic [3:0]  active;
    logic [15:0] value;
    base_rule(link, flags, lmax, active, enabled);
    shift = register_shadow[6][11:8];
    for (int tap = 1; tap <= DFE_TAPS; tap++)
      taps[tap] = $signed(table_shadow[tap_index(link, tap)][15:0]);
    words  = stop - start - START_LEAD + 1;
    symbol = 0;
    for (int word = 0; word < words; word++) begin
      scaled_word(link, enabled, rate6, start + START_LEAD + lmax + word, scaled);
      value = rate6 ? 16'hC000 : 16'h4000;
      for (int slot = 0; slot < (rate6 ? 2 : 1); slot++) begin
        metric = scaled[slot];
        for (int tap = 1; tap <= DFE_TAPS; tap++)
          if (symbol - tap >= 0) metric -= taps[tap] * decided[symbol - tap];
        decided.push_back(metric >= 0 ? 1 : -1);
        value[12 + slot] = (metric >= 0);
        value[6 * slot +: 6] = 6'(saturate(metric >>> shift, -32, 31));
        if (slot == 1 && symbol >= 3 && shift <= 3 && (metric >>> shift) == saturate(metric >>> shift, -32, 31))
          fine_soft_count[{decided[symbol - 1] > 0, decided[symbol - 2] > 0, decided[symbol - 3] > 0}]++;
        symbol++;
      end
      expect_fec(start + FIRST_DECISION + lmax + word, value);
    end
    packet_model_lmax = lmax;
  endtask

  // Unclipped slot 1 soft values under a soft_shift of 3 or less, by the
  // three decisions before them
  int fine_soft_count [0:7] = '{default: 0};

  // Expectations of packets are set by one process, compiled once
  int packet_model_lmax = 0;
  int silent_posted = 0;
  int silent_served = 0;
  int silent_start;
  int silent_stop;
  bit silent_rate6;
  int silent_link;
  bit silent_requests;

  initial begin : silent_expectations
    forever begin
      wait (silent_posted > silent_served);
      if (silent_requests) begin
        request_mac(silent_start, 1'b1, 1'b0, silent_rate6, 5'(silent_link));
        request_mac(silent_stop, 1'b0, 1'b1, ~silent_rate6, 5'(silent_link ^ 1));
      end
      packet_model(silent_start, silent_stop, silent_rate6, silent_link);
      if (silent_requests) expect_quiet(silent_start + 1, silent_stop + PIPELINE_DEPTH + packet_model_lmax + 20);
      silent_served = silent_served + 1;
    end
  end

  task automatic silent_access(input int start, input int stop, input bit rate6, input int link, input bit requests);
    int ticket;
    silent_start    = start;
    silent_stop     = stop;
    silent_rate6    = rate6;
    silent_link     = link;
    silent_requests = requests;
    silent_posted   = silent_posted + 1;
    ticket          = silent_posted;
    wait (silent_served == ticket);
  endtask

  task automatic expect_silent_packet(input int start, input int stop, input bit rate6, input int link);
    silent_access(start, stop, rate6, link, 1'b0);
  endtask

  // One silent packet with its decisions and quiet fec outputs around it
  task automatic silent_packet(input int start, input int stop, input bit rate6, input int link);
    silent_access(start, stop, rate6, link, 1'b1);
  endtask

  // Entries that a load reads, one bit each
  function automatic logic [31:0] loaded_entries();
    logic [31:0] mask = '0;
    for (int entry = 0; entry < PROFILE_FINGERS; entry++)
      mask[entry] = (entry % ENTRIES_PER_GROUP) < FINGERS_PER_CLUSTER;
    return mask;
  endfunction

  // Profile entries are disabled, or enabled with a fine offset above 11 and so flagged
  task automatic prepare_silent_link(input int link, input logic [15:0] flagged);
    logic [31:0] word;
    for (int entry = 0; entry < PROFILE_FINGERS; entry++) begin
      word = next_random();
      if (flagged[entry] && (entry % ENTRIES_PER_GROUP) < FINGERS_PER_CLUSTER)
        word = {1'b1, word[30:28], 4'(12 + entry % 4), word[23:0]};
      else
        word[31] = 1'b0;
      write_register(table_address(profile_index(link, entry)), word);
    end
    for (int tap = 1; tap <= DFE_TAPS; tap++) begin
      word = next_random();
      word[15:0] = 16'(random_range(-400, 400));
      write_register(table_address(tap_index(link, tap)), word);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------

  logic [31:0] case_params   [0:7];
  logic [47:0] case_setup    [0:CASE_SETUP_MAX-1];
  logic [15:0] case_expected [0:CASE_CYCLES_MAX-1];
  logic [43:0] case_windows  [0:CASE_WINDOWS_MAX-1];
  int          case_window_count = 0;
  string       case_name   = "";
  int          case_writes = 0;
  int          case_cycles = 0;

  // Packets that the specification predicts from the stimulus
  int          packet_start   [$];
  int          packet_stop    [$];
  bit          packet_rate6   [$];
  int          packet_link    [$];
  int          packet_lmax    [$];
  logic [15:0] packet_flags   [$];
  logic [3:0]  packet_active  [$];
  bit          predicted_start_ignored;
  bit          predicted_stop_ignored;
  bit          predicted_finger_disabled;
  bit          predicted_busy_at_end;
  int          predicted_decisions;

  task automatic load_case(input string name);
    string folder;
    case_name = name;
    folder    = {"tests/cases/", name, "/"};
    for (int line = 0; line < 8; line++) case_params[line] = 32'hFFFF_FFFF;
    $readmemh({folder, "params.hex"}, case_params);
    case_writes = case_params[0];
    case_cycles = case_params[1];
    if (case_writes > CASE_SETUP_MAX || case_cycles > CASE_CYCLES_MAX || case_cycles <= 0) begin
      fail($sformatf("case %s: %0d writes and %0d cycles exceed the bench", name, case_writes, case_cycles));
      finish_run();
    end
    if (case_writes > 0) $readmemh({folder, "setup.hex"}, case_setup);
    $readmemh({folder, "stimulus.hex"}, case_stimulus);
    $readmemh({folder, "expected.hex"}, case_expected);

    // Params line 6 counts the AGC windows of a case that lists them
    case_window_count = case_params[6] == 32'hFFFF_FFFF ? 0 : case_params[6];
    if (case_window_count > CASE_WINDOWS_MAX || case_window_count * AGC_WINDOW > case_cycles) begin
      fail($sformatf("case %s: %0d windows exceed the bench or the stimulus", name, case_window_count));
      finish_run();
    end
    if (case_window_count > 0) $readmemh({folder, "windows.hex"}, case_windows);
    $display("case %s: %0d setup writes, %0d cycles", name, case_writes, case_cycles);
  endtask

  // Links that a start names but the setup does not fill are cleared first
  task automatic prepare_case_tables();
    bit named   [0:LINKS-1];
    bit covered [0:TABLE_ENTRIES-1];
    int index;
    foreach (named[link]) named[link] = 1'b0;
    foreach (covered[entry]) covered[entry] = 1'b0;
    for (int line = 0; line < case_cycles; line++)
      if (case_stimulus[line][96]) named[case_stimulus[line][102:98]] = 1'b1;
    for (int line = 0; line < case_writes; line++) begin
      index = table_index(case_setup[line][44:32]);
      if (index >= 0) covered[index] = 1'b1;
    end
    for (int link = 0; link < LINKS; link++) begin
      if (!named[link]) continue;
      for (int entry = 0; entry < PROFILE_FINGERS; entry++)
        if (!covered[profile_index(link, entry)]) write_register(table_address(profile_index(link, entry)), 32'h0);
      for (int tap = 1; tap <= DFE_TAPS; tap++)
        if (!covered[tap_index(link, tap)]) write_register(table_address(tap_index(link, tap)), 32'h0);
    end
  endtask

  task automatic apply_setup();
    for (int line = 0; line < case_writes; line++) begin
      if (case_setup[line][47:45] != 3'b000)
        fail($sformatf("case %s: setup address %h is outside the port", case_name, case_setup[line][47:32]));
      write_register(case_setup[line][44:32], case_setup[line][31:0]);
    end
  endtask

  // Packet controller rules of "Start, words and stop" and "Requests that meet"
  task automatic predict_packets();
    int          state;
    int          idle_from;
    int          lmax;
    int          last;
    logic [15:0] flags;
    logic [15:0] enabled;
    logic [3:0]  active;
    bit          start;
    bit          stop;
    packet_start.delete();
    packet_stop.delete();
    packet_rate6.delete();
    packet_link.delete();
    packet_lmax.delete();
    packet_flags.delete();
    packet_active.delete();
    predicted_start_ignored   = 0;
    predicted_stop_ignored    = 0;
    predicted_finger_disabled = 0;
    predicted_decisions       = 0;
    state     = 0;
    idle_from = 0;
    for (int line = 0; line < case_cycles; line++) begin
      start = case_stimulus[line][96];
      stop  = case_stimulus[line][97];
      if (state == 2 && line >= idle_from) state = 0;
      if (state == 0) begin
        if (start) begin
          if (!link_known(case_stimulus[line][102:98]))
            fail($sformatf("bench: link %0d of case %s is not known", case_stimulus[line][102:98], case_name));
          base_rule(case_stimulus[line][102:98], flags, lmax, active, enabled);
          packet_start.push_back(line);
          packet_stop.push_back(-1);
          packet_rate6.push_back(case_stimulus[line][103]);
          packet_link.push_back(case_stimulus[line][102:98]);
          packet_lmax.push_back(lmax);
          packet_flags.push_back(flags);
          packet_active.push_back(active);
          if (flags != '0) predicted_finger_disabled = 1;
          if (stop) predicted_stop_ignored = 1;
          state = 1;
        end else if (stop) begin
          predicted_stop_ignored = 1;
        end
      end else if (state == 1) begin
        if (stop && line >= packet_start[$] + START_LEAD) begin
          packet_stop[packet_stop.size() - 1] = line;
          idle_from = line + packet_lmax[$] + DRAIN_MARGIN;
          state     = 2;
        end else if (stop) begin
          predicted_stop_ignored = 1;
        end
        if (start) predicted_start_ignored = 1;
      end else begin
        if (start) predicted_start_ignored = 1;
        if (stop) predicted_stop_ignored = 1;
      end
    end
    predicted_busy_at_end = (state == 1) || (state == 2 && idle_from >= case_cycles);
    foreach (packet_start[index]) begin
      last = packet_stop[index] >= 0 ? packet_stop[index] + PIPELINE_DEPTH + packet_lmax[index] : case_cycles - 1;
      if (last > case_cycles - 1) last = case_cycles - 1;
      if (last >= packet_start[index] + FIRST_DECISION + packet_lmax[index])
        predicted_decisions += (last - packet_start[index] - FIRST_DECISION - packet_lmax[index] + 1)
                               * (packet_rate6[index] ? 2 : 1);
    end
  endtask

  function automatic logic [1:0] predicted_valid(input int line);
    int first;
    int last;
    foreach (packet_start[index]) begin
      first = packet_start[index] + FIRST_DECISION + packet_lmax[index];
      last  = packet_stop[index] >= 0 ? packet_stop[index] + PIPELINE_DEPTH + packet_lmax[index] : case_cycles;
      if (line >= first && line <= last) return packet_rate6[index] ? 2'b11 : 2'b01;
    end
    return 2'b00;
  endfunction

  // The case files must agree with the specification's timing and base rule
  task automatic check_case_files();
    int shown;
    shown = 0;
    if (packet_start.size() == 0) begin
      fail($sformatf("case %s: no accepted mac_start", case_name));
      return;
    end
    if (case_params[2] != packet_lmax[0])
      fail($sformatf("case %s: params give Lmax %0d, the base rule gives %0d", case_name, case_params[2], packet_lmax[0]));
    if (case_params[3] != packet_start[0])
      fail($sformatf("case %s: params give mac_start at %0d, the stimulus at %0d", case_name, case_params[3], packet_start[0]));
    if (case_params[4] != predicted_decisions)
      fail($sformatf("case %s: params give %0d decisions, the specification %0d", case_name, case_params[4], predicted_decisions));
    if (predicted_decisions > 0 && case_params[5] != packet_start[0] + FIRST_DECISION + packet_lmax[0])
      fail($sformatf("case %s: params give the first decision at %0d, the specification at s + 47 + Lmax = %0d",
                     case_name, case_params[5], packet_start[0] + FIRST_DECISION + packet_lmax[0]));
    for (int line = 0; line < case_cycles; line++)
      if (case_expected[line][15:14] != predicted_valid(line) && shown < 5) begin
        shown++;
        fail($sformatf("case %s line %0d: expected.hex gives fec_valid %b, the specification %b",
                       case_name, line, case_expected[line][15:14], predicted_valid(line)));
      end
  endtask

  int case_base = 0;

  // From the first cycle of line 0, drive the stimulus and expect every line
  task automatic start_case(input int base);
    case_base = base;
    schedule_play(base, base + case_cycles, base);
    for (int line = 0; line < case_cycles; line++) expect_fec(base + line, case_expected[line]);
  endtask

  task automatic case_set_up_body(input string name);
    load_case(name);
    prepare_case_tables();
    apply_setup();
    predict_packets();
    check_case_files();
  endtask

  bit busy_port = 0;

  // Reads FINGER_FLAGS after each load, and with busy_port polls the tables
  // and registers for the rest of the case.
  task automatic case_port_agent();
    int          next_packet;
    int          poll;
    int          deadline;
    bit          sticky;
    next_packet = 0;
    poll        = 0;
    sticky      = 0;
    while (cycle < case_base + case_cycles) begin
      if (next_packet < packet_start.size() && cycle >= case_base + packet_start[next_packet] + LOAD_CYCLES + 1) begin
        sticky   = sticky | (packet_flags[next_packet] != '0);
        deadline = next_packet + 1 < packet_start.size() ? case_base + packet_start[next_packet + 1] : case_base + case_cycles + 1000;
        if (cycle + 24 < deadline) begin
          read_expect(ADDRESS_FINGER_FLAGS, 32'(packet_flags[next_packet]), 32'hFFFF_FFFF,
                      $sformatf("FINGER_FLAGS after load %0d of %s", next_packet, case_name));
          check_status(32'(sticky) << STATUS_FINGER_DISABLED, 32'h1 << STATUS_FINGER_DISABLED,
                       $sformatf("after load %0d of %s", next_packet, case_name));
        end
        next_packet++;
      end else if (busy_port) begin
        case (poll % 4)
          0: check_table_entry(profile_index(packet_link[poll / 4 % packet_link.size()], poll / 4 % PROFILE_FINGERS));
          1: check_table_entry(tap_index(packet_link[poll / 4 % packet_link.size()], 1 + poll / 4 % DFE_TAPS));
          2: read_expect(ADDRESS_ID, DEVICE_ID, 32'hFFFF_FFFF, "ID");
          default: read_expect(13'(4 * (3 + poll / 4 % 5)), register_shadow[3 + poll / 4 % 5], 32'hFFFF_FFFF, "register");
        endcase
        poll++;
        cfg_idle(2);
      end else begin
        cfg_next();
      end
    end
  endtask

  task automatic finish_case_checks();
    wait_cycle(case_base + case_cycles + 2);
    if (decisions_between(case_base, case_base + case_cycles) != predicted_decisions)
      fail($sformatf("case %s: %0d decisions seen, %0d expected", case_name,
                     decisions_between(case_base, case_base + case_cycles), predicted_decisions));
    if (predicted_decisions > 0 && first_decision_between(case_base, case_base + case_cycles) != case_base + case_params[5])
      fail($sformatf("case %s: first valid decision in case cycle %0d, expected %0d", case_name,
                     first_decision_between(case_base, case_base + case_cycles) - case_base, case_params[5]));
    check_status({predicted_busy_at_end, 5'b0, predicted_finger_disabled, predicted_stop_ignored, predicted_start_ignored},
                 (32'(!predicted_busy_at_end || packet_stop[$] < 0) << STATUS_PACKET_ACTIVE) | 32'h7,
                 $sformatf("after case %s", case_name));
    $display("case %s: %0d packets, %0d decisions, fec mismatches so far %0d", case_name,
             packet_start.size(), predicted_decisions, fec_mismatches);
  endtask

  // Cases are loaded and played by one process, so that this code is
  // compiled once. Callers post a request and wait until it is served.
  int    case_posted  = 0;
  int    case_served  = 0;
  bit    case_play    = 0;
  string case_request = "";

  initial begin : case_player
    forever begin
      wait (case_posted > case_served);
      case_set_up_body(case_request);
      if (case_play) begin
        cfg_next();
        start_case(cycle + 4);
        case_port_agent();
        finish_case_checks();
      end
      case_served = case_served + 1;
    end
  end

  task automatic case_access(input string name, input bit play);
    int ticket;
    case_request = name;
    case_play    = play;
    case_posted  = case_posted + 1;
    ticket       = case_posted;
    wait (case_served == ticket);
  endtask

  task automatic load_and_set_up(input string name);
    case_access(name, 1'b0);
  endtask

  task automatic play_case(input string name);
    case_access(name, 1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Test workload
  // ---------------------------------------------------------------------------

  task automatic test_workload();
    int chosen;
    int first;
    int last;
    int decisions;
    int seen_first;
    int seen_last;
    busy_port = 1;
    play_case("workload");
    busy_port = 0;

    chosen = -1;
    foreach (packet_start[index])
      if (packet_rate6[index] && packet_stop[index] >= 0)
        if (chosen < 0 || packet_stop[index] - packet_start[index] > packet_stop[chosen] - packet_start[chosen])
          chosen = index;
    if (chosen < 0) begin
      fail("workload: no complete 6-chip packet");
      return;
    end
    first      = case_base + packet_start[chosen] + FIRST_DECISION + packet_lmax[chosen];
    last       = case_base + packet_stop[chosen] + PIPELINE_DEPTH + packet_lmax[chosen];
    seen_first = first_decision_between(first - PIPELINE_DEPTH, last + PIPELINE_DEPTH);
    seen_last  = last_decision_between(first - PIPELINE_DEPTH, last + PIPELINE_DEPTH);
    if (seen_first < 0) begin
      fail("workload: the 6-chip packet gave no decision");
      return;
    end
    decisions = decisions_between(seen_first, seen_last + 1);
    $display("FIGURE decisions_per_cycle %0.4f", real'(decisions) / real'(seen_last - seen_first + 1));
    seen_first = first_decision_between(case_base + packet_start[0], case_base + case_cycles);
    $display("FIGURE latency_cycles %0d", seen_first - (case_base + packet_start[0] + START_LEAD) - packet_lmax[0]);
    $display("COVER R5 first valid decision at s + 47 + Lmax = case cycle %0d", case_params[5]);
    $display("COVER R1 look-ahead taps in the 6-chip mode, every decision compared");
  endtask

  // ---------------------------------------------------------------------------
  // Tests of single cases
  // ---------------------------------------------------------------------------

  task automatic test_delays();
    play_case("delays");
    $display("COVER R4 coarse delays 0, 1, 254 and 255 with every decision compared");
    $display("COVER R5 first valid decision of each profile at s + 47 + Lmax");
  endtask

  task automatic test_review();
    play_case("rate12");
    $display("COVER R1 look-ahead taps in the 12-chip mode, every decision compared");
    $display("COVER R5 first valid decision at s + 47 + Lmax = case cycle %0d", case_params[5]);
    reset_both(12);
    play_case("review_r1");
    $display("COVER R1 look-ahead taps, both rates, all eight taps");
    reset_both(12);
    play_case("review_r2");
    $display("COVER R2 closed clusters in a second packet, every decision compared");
    reset_both(12);
    play_case("review_r9");
    $display("COVER R9 base rule, flags %h read back from FINGER_FLAGS", packet_flags[0]);
  endtask

  // ---------------------------------------------------------------------------
  // Test profiles
  // ---------------------------------------------------------------------------

  // A group is closed, or has fingers around a random base: some beyond the
  // 23-chip window and some with a fine offset above 11, which are flagged.
  // With all_used, every group is open and every entry is enabled in its window.
  task automatic random_profile(input int link, input int largest_base, input int tap_limit, input bit all_used);
    logic [31:0] word;
    int          base;
    int          total;
    for (int group = 0; group < CLUSTERS; group++) begin
      base = random_range(0, largest_base);
      for (int finger = 0; finger < ENTRIES_PER_GROUP; finger++) begin
        word  = next_random();
        total = CHIPS_PER_WORD * base + random_range(0, all_used ? MAX_OFFSET : MAX_OFFSET + 6);
        word[23:16] = 8'(total / CHIPS_PER_WORD);
        word[27:24] = 4'(total % CHIPS_PER_WORD);
        if (!all_used && random_range(0, 9) == 0) word[27:24] = 4'(random_range(12, 15));
        word[31] = all_used || ((random_range(0, 3) != 0) && (group != link % CLUSTERS));
        write_register(table_address(profile_index(link, ENTRIES_PER_GROUP * group + finger)), word);
      end
    end
    for (int tap = 1; tap <= DFE_TAPS; tap++) begin
      word = next_random();
      word[15:0] = 16'(random_range(-tap_limit, tap_limit) >>> random_range(0, 4));
      write_register(table_address(tap_index(link, tap)), word);
    end
  endtask

  task automatic test_profiles();
    int          start;
    int          stop;
    int          link;
    logic [15:0] flags;
    logic [15:0] enabled;
    logic [3:0]  active;
    int          lmax;
    bit          rate6;
    bit          fine_soft;
    bit          carried;
    int          soft_shift;
    int          combine_shift;
    logic [11:0] code6;
    logic [31:0] scale;
    logic [1:0]  response;
    bit          answered;
    set_adc(cycle + 2, ADC_RANDOM, '0);
    for (int packet = 0; packet < 14; packet++) begin
      link = (7 * packet + 2) % LINKS;
      rate6 = packet % 2;

      // Even profiles after the first take the settings written during the
      // packet before, and the others have theirs written just before s.
      carried = packet % 2 == 0 && packet > 0;

      // Profiles 1, 5, 9 and 13, all 6-chip, keep u small so that its low
      // bits reach fec_soft under soft_shift 0 to 3. Every finger is used,
      // and over the four profiles each chip takes each of the four codes.
      fine_soft = packet % 4 == 1;
      if (fine_soft) begin
        soft_shift    = packet / 4;
        combine_shift = 8 - soft_shift;
        random_profile(link, 20, 8 << soft_shift, 1'b1);
        for (int chip = 0; chip < 6; chip++) code6[2 * chip +: 2] = 2'(chip + soft_shift);
      end else if (carried) begin
        soft_shift    = register_shadow[6][11:8];
        combine_shift = register_shadow[6][3:0];
        random_profile(link, 20, 6000, 1'b0);
      end else begin
        soft_shift    = random_range(2, 12);
        combine_shift = random_range(0, 6);
        random_profile(link, packet % 4 == 3 ? 250 : 20, 6000, 1'b0);
        code6 = 12'(next_random());
      end
      if (!carried) begin
        write_register(ADDRESS_CODE12, next_random());
        write_register(ADDRESS_CODE6, 32'(code6));
        write_register(ADDRESS_SCALE, {20'b0, 4'(soft_shift), 4'b0, 4'(combine_shift)});
      end
      base_rule(link, flags, lmax, active, enabled);
      start = cycle + 2;
      stop  = start + START_LEAD + (fine_soft ? 47 : random_range(0, 50));
      silent_packet(start, stop, rate6, link);

      // Settings offered from cycle s + 1 belong to the next packet. Both
      // shifts differ from this packet's own.
      wait_cfg_cycle(start + 1);
      scale = {20'b0, 4'(soft_shift == 12 ? 2 : soft_shift + 1), 4'b0,
               4'((combine_shift + 1 + random_range(0, 5)) % 7)};
      axi_write_aligned(ADDRESS_SCALE, scale, 4'hF, response, answered);
      if (response !== RESP_OKAY) fail($sformatf("SCALE write after mac_start answered %s", response_text(response)));
      shadow_write(ADDRESS_SCALE, scale, 4'hF);
      write_register(ADDRESS_CODE6, next_random());
      write_register(ADDRESS_CODE12, next_random());
      wait_cycle(start + LOAD_CYCLES + 2);
      read_expect(ADDRESS_FINGER_FLAGS, 32'(flags), 32'hFFFF_FFFF, $sformatf("FINGER_FLAGS of profile %0d", packet));
      wait_cycle(stop + lmax + DRAIN_MARGIN);
      $display("profile %0d: link %0d, rate %0d, clusters %b, Lmax %0d, flags %h, %0d words, SCALE %0d/%0d", packet,
               link, rate6 ? 6 : 12, active, lmax, flags, stop - start - START_LEAD + 1, combine_shift, soft_shift);
    end
    foreach (fine_soft_count[pattern]) begin
      $display("profiles: %0d unclipped slot 1 soft values under soft_shift 0 to 3 follow decisions %b",
               fine_soft_count[pattern], 3'(pattern));
      if (fine_soft_count[pattern] < 4)
        fail($sformatf("bench: too few unclipped slot 1 soft values follow decisions %b", 3'(pattern)));
    end
    $display("COVER R9 base rule on random profiles, flags read back, every decision compared");
    $display("COVER R2 closed clusters in random profiles, packets one after another");
  endtask

  // ---------------------------------------------------------------------------
  // Test requests
  // ---------------------------------------------------------------------------

  localparam int SILENT_LINK = 9;

  task automatic status_and_clear(input logic [3:0] wanted, input string what);
    check_status(32'(wanted), STATUS_W1C_BITS, what);
    write_register(ADDRESS_STATUS, 32'h0000_000F);
    check_status(32'h0, STATUS_W1C_BITS, {what, ", after clearing"});
  endtask

  // Settings written during a packet, next packet at p + Lmax + 18
  localparam int          SETTINGS_LINK      = 21;
  localparam int          SETTINGS_WORDS     = 40;
  localparam logic [31:0] SETTINGS_CODE12    = 32'h00DF_577D;
  localparam logic [31:0] SETTINGS_CODE6     = 32'h0000_0D77;
  localparam logic [31:0] SETTINGS_SCALE     = 32'h0000_0701;
  localparam logic [31:0] CHANGED_SCALE      = 32'h0000_0404;
  localparam logic [31:0] EVERY_CHIP_NEGATED = 32'h00AA_AAAA;

  // Packet A starts in cycle s with the register at its old value, the new
  // value is written from s + 3, and packet B starts in the first idle cycle
  // p + Lmax + 18 on the same link.
  task automatic setting_for_next_packet(input logic [12:0] address, input logic [31:0] changed,
                                         input bit rate6, input string name);
    logic [15:0] stale [int];
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [15:0] flags;
    logic [15:0] enabled;
    logic [3:0]  active;
    int          lmax;
    int          start;
    int          stop;
    int          next_start;
    int          next_stop;
    int          first_decision;
    int          last_decision;
    int          differing;
    int          mismatches;
    base_rule(SETTINGS_LINK, flags, lmax, active, enabled);
    start          = cycle + 8;
    stop           = start + START_LEAD + SETTINGS_WORDS - 1;
    next_start     = stop + lmax + DRAIN_MARGIN;
    next_stop      = next_start + START_LEAD + SETTINGS_WORDS - 1;
    first_decision = next_start + FIRST_DECISION + lmax;
    last_decision  = next_stop + PIPELINE_DEPTH + lmax;
    mismatches     = fec_mismatches;
    silent_packet(start, stop, rate6, SETTINGS_LINK);

    wait_cfg_cycle(start + 3);
    old_value = register_shadow[address[5:2]];
    write_register(address, changed);
    new_value = register_shadow[address[5:2]];
    if (cycle >= stop) fail($sformatf("bench: %s write answered in cycle %0d, after packet A", name, cycle));

    // Packet B is also predicted under the old value, only to show that the
    // two predictions part in many decisions.
    register_shadow[address[5:2]] = old_value;
    expect_silent_packet(next_start, next_stop, rate6, SETTINGS_LINK);
    for (int at = first_decision; at <= last_decision; at++) stale[at] = fec_expect[at];
    forget_expectations(first_decision, last_decision + 1);

    register_shadow[address[5:2]] = new_value;
    silent_packet(next_start, next_stop, rate6, SETTINGS_LINK);
    differing = 0;
    foreach (stale[at])
      if (stale[at][13:12] != fec_expect[at][13:12]) differing++;
    if (differing < SETTINGS_WORDS / 4)
      fail($sformatf("bench: only %0d of %0d words of packet B decide otherwise under the old %s",
                     differing, SETTINGS_WORDS, name));

    // start_ignored, stop_ignored and packet_active
    wait_cycle(next_stop + lmax + DRAIN_MARGIN + 2);
    check_status(32'h0, 32'h0000_0103, {"after packet B with ", name, " changed"});
    $display("requests: %s changed in packet A, packet B at p + Lmax + 18 with Lmax %0d", name, lmax);
    $display("requests: %0d of %0d words of packet B decide otherwise under the old %s, %0d fec mismatches",
             differing, SETTINGS_WORDS, name, fec_mismatches - mismatches);
  endtask

  // Every chip of both codes is +1 or -1, so negating them all turns most
  // decisions. The second SCALE shifts Z down by three more bits, so that the
  // taps weigh as much as Z, and keeps most soft values off their limits.
  task automatic settings_for_next_packet();
    set_adc(cycle + 2, ADC_RANDOM, '0);
    random_profile(SETTINGS_LINK, 20, 600, 1'b1);
    write_register(ADDRESS_CODE12, SETTINGS_CODE12);
    write_register(ADDRESS_CODE6, SETTINGS_CODE6);
    write_register(ADDRESS_SCALE, SETTINGS_SCALE);

    setting_for_next_packet(ADDRESS_CODE12, SETTINGS_CODE12 ^ EVERY_CHIP_NEGATED, 1'b0, "CODE12");
    setting_for_next_packet(ADDRESS_CODE6, SETTINGS_CODE6 ^ EVERY_CHIP_NEGATED, 1'b1, "CODE6");
    setting_for_next_packet(ADDRESS_SCALE, CHANGED_SCALE, 1'b1, "SCALE");
  endtask

  task automatic test_requests();
    int start;
    int stop;
    int second;
    play_case("requests");
    reset_both(12);

    write_register(ADDRESS_SCALE, 32'h0000_0303);
    prepare_silent_link(SILENT_LINK, 16'h0000);
    expect_quiet(cycle + 2, cycle + 40);

    // Stop while idle and the interrupt enables
    stop = cycle + 6;
    request_mac(stop, 1'b0, 1'b1, 1'b0, 5'(SILENT_LINK));
    wait_cycle(stop + 4);
    check_status(32'h2, 32'h0000_070F, "after a stop while idle");
    check_irq(1'b0, "stop_ignored with no enable");
    write_register(ADDRESS_IRQ_ENABLE, 32'h2);
    check_irq(1'b1, "stop_ignored enabled");
    write_register(ADDRESS_IRQ_ENABLE, 32'hD);
    check_irq(1'b0, "stop_ignored with other enables");
    write_register(ADDRESS_IRQ_ENABLE, 32'h3);
    write_register(ADDRESS_STATUS, 32'h1);
    check_status(32'h2, STATUS_W1C_BITS, "after clearing the other bit");
    check_irq(1'b1, "stop_ignored still set");
    write_register(ADDRESS_STATUS, 32'h2);
    check_status(32'h0, STATUS_W1C_BITS, "after clearing stop_ignored");
    check_irq(1'b0, "nothing set");

    // Start while loading, with another rate, and packet_active
    start = cycle + 8;
    stop  = start + 40;
    silent_packet(start, stop, 1'b0, SILENT_LINK);
    request_mac(start + 3, 1'b1, 1'b0, 1'b1, 5'(SILENT_LINK + 1));
    wait_cycle(start + 6);
    check_status(32'h0000_0101, 32'h0000_010F, "during a packet after a start while loading");
    check_irq(1'b1, "start_ignored enabled");
    wait_cycle(stop + DRAIN_MARGIN + 2);
    check_status(32'h0000_0001, 32'h0000_070F, "after the packet");
    status_and_clear(4'b0001, "start while loading");

    // Stop before s + 32, the last word alone, drain and a start exactly at idle
    start  = cycle + 8;
    stop   = start + START_LEAD;
    second = stop + DRAIN_MARGIN;
    request_mac(start, 1'b1, 1'b0, 1'b0, 5'(SILENT_LINK));
    request_mac(stop - 1, 1'b0, 1'b1, 1'b0, 5'(SILENT_LINK));
    request_mac(stop, 1'b0, 1'b1, 1'b0, 5'(SILENT_LINK));
    request_mac(stop + 3, 1'b0, 1'b1, 1'b0, 5'(SILENT_LINK));
    request_mac(second - 1, 1'b1, 1'b0, 1'b0, 5'(SILENT_LINK));
    expect_silent_packet(start, stop, 1'b0, SILENT_LINK);
    expect_quiet(start + 1, second + FIRST_DECISION);
    silent_packet(second, second + START_LEAD + 35, 1'b1, SILENT_LINK);
    // Start and stop together while active: the stop wins
    request_mac(second + START_LEAD + 35, 1'b1, 1'b1, 1'b0, 5'(SILENT_LINK));
    wait_cycle(second + START_LEAD + 35 + DRAIN_MARGIN + 4);
    $display("COVER R5 first decision at s + 47 exactly, after a start at exactly p + Lmax + 18");
    status_and_clear(4'b0011, "stop before s + 32, stop and start while draining, start and stop while active");

    // Start and stop together while idle: the start wins
    start = cycle + 8;
    stop  = start + START_LEAD + 20;
    silent_packet(start, stop, 1'b1, SILENT_LINK);
    request_mac(start, 1'b1, 1'b1, 1'b1, 5'(SILENT_LINK));
    wait_cycle(stop + DRAIN_MARGIN + 4);
    status_and_clear(4'b0010, "start and stop together while idle");
    check_irq(1'b0, "all cleared");
    $display("COVER R2 second packet with cleared history, every decision compared");

    settings_for_next_packet();
    $display("COVER S1 CODE12, CODE6 and SCALE written in a packet apply to one started at exactly p + Lmax + 18");
  endtask

  // ---------------------------------------------------------------------------
  // Test reset_bb
  // ---------------------------------------------------------------------------

  // A clk_bb access issued inside a minimum clk_bb reset is answered with SLVERR
  task automatic access_in_bb_reset(input bit write, input logic [12:0] address, input logic [31:0] data,
                                    input string what);
    logic [31:0] value;
    logic [1:0]  response;
    bit          answered;
    int          from;
    from = cycle + 3;
    schedule_bb_reset(from, from + RESET_LOW_CYCLES);
    expect_quiet(from + RESET_ACT_EDGE, bb_reset_end + 4);
    wait_cfg_cycle(bb_reset_act);
    if (write) axi_write_aligned(address, data, 4'hF, response, answered);
    else axi_read_aligned(address, value, response, answered);
    if (response !== RESP_SLVERR)
      fail($sformatf("%s issued inside the clk_bb reset answered %s, expected SLVERR", what, response_text(response)));
    wait_cycle(bb_reset_end + 2);
  endtask

  task automatic test_reset_bb();
    int          chosen;
    int          first;
    int          last;
    int          reset_at;
    int          replay_base;
    int          start;
    int          stop;
    logic [31:0] word;
    load_and_set_up("review_r2");
    write_register(ADDRESS_IRQ_ENABLE, 32'hF);
    write_register(ADDRESS_AGC_GAIN, 32'd5);
    cfg_next();
    start_case(cycle + 4);

    // The packet with a closed cluster, reset in the middle of its decisions
    chosen = 0;
    foreach (packet_active[index])
      if (packet_active[index] != 4'hF && packet_stop[index] >= 0) begin
        chosen = index;
        break;
      end
    first    = case_base + packet_start[chosen] + FIRST_DECISION + packet_lmax[chosen];
    last     = case_base + packet_stop[chosen] + PIPELINE_DEPTH + packet_lmax[chosen];
    reset_at = (first + last) / 2;
    $display("reset_bb: packet %0d with clusters %b, reset at cycle %0d between decisions %0d and %0d",
             chosen, packet_active[chosen], reset_at, first, last);

    // clk_bb registers away from their reset values
    wait_cycle(case_base + packet_start[chosen] + 2);
    request_mac(cycle + 8, 1'b1, 1'b0, 1'b0, 5'd0);
    write_register(ADDRESS_CAPTURE, 32'h1);
    wait_cycle(case_base + packet_start[chosen] + 20);
    check_status(32'h0000_0301, 32'h0000_0301, "before the clk_bb reset");
    read_expect(ADDRESS_AGC_GAIN, 32'd5, 32'h3F, "AGC_GAIN before the clk_bb reset");

    // Reset, then replay the case so that its first mac_start falls in the
    // first cycle after the reset. Its earlier lines only fill the history
    // and are not all driven.
    wait_cycle(reset_at - 4);
    schedule_bb_reset(reset_at, reset_at + RESET_LOW_CYCLES);
    replay_base = bb_reset_end - packet_start[0];
    forget_expectations(reset_at + 3, case_base + case_cycles + 1);
    expect_quiet(reset_at + RESET_ACT_EDGE, replay_base + case_cycles);
    schedule_play(reset_at + 1, replay_base + case_cycles, replay_base);
    for (int line = 0; line < case_cycles; line++)
      if (replay_base + line >= reset_at + RESET_ACT_EDGE) expect_fec(replay_base + line, case_expected[line]);
    wait_cfg_cycle(bb_reset_act);
    begin
      logic [1:0] response;
      bit         answered;
      axi_read_aligned(table_address(profile_index(packet_link[0], 0)), word, response, answered);
      if (response !== RESP_SLVERR)
        fail($sformatf("table read inside the clk_bb reset answered %s, expected SLVERR", response_text(response)));
    end
    wait_cfg_cycle(bb_reset_end);
    begin
      logic [1:0] response;
      bit         answered;
      axi_read_aligned(ADDRESS_AGC_GAIN, word, response, answered);
      if (response !== RESP_OKAY || word[5:0] !== AGC_GAIN_RESET)
        fail($sformatf("AGC_GAIN read in the first cycle after the clk_bb reset answered %s with %h",
                       response_text(response), word));
    end
    check_status(32'h0, 32'h0000_0608 | 32'(!predicted_start_ignored) | (32'(!predicted_stop_ignored) << 1)
                 | (32'(!predicted_finger_disabled) << 2), "after the clk_bb reset");
    read_expect(ADDRESS_CAPTURE, 32'h0, 32'hFFFF_FFFF, "CAPTURE after the clk_bb reset");
    check_cfg_registers("after the clk_bb reset");
    for (int entry = 0; entry < PROFILE_FINGERS; entry++) check_table_entry(profile_index(packet_link[0], entry));
    case_base = replay_base;
    wait_cycle(replay_base + case_cycles + 2);
    if (decisions_between(replay_base + packet_start[0], replay_base + case_cycles) != predicted_decisions)
      fail($sformatf("replay after the clk_bb reset gave %0d decisions, expected %0d",
                     decisions_between(replay_base + packet_start[0], replay_base + case_cycles), predicted_decisions));
    $display("COVER R7 rst_bb_n mid-packet with clusters %b closed, mac_start accepted in the first cycle after it",
             ~packet_active[chosen]);

    // Flags of a load, then a reset with STATUS read inside
    prepare_silent_link(SILENT_LINK, 16'h8421);
    start = cycle + 8;
    stop  = start + START_LEAD + 4;
    silent_packet(start, stop, 1'b0, SILENT_LINK);
    wait_cycle(stop + DRAIN_MARGIN + 2);
    read_expect(ADDRESS_FINGER_FLAGS, 32'h8421 & loaded_entries(), 32'hFFFF_FFFF, "FINGER_FLAGS of a silent link");
    check_status(32'h4, 32'h0000_070F, "after a load with flags");
    $display("COVER R9 rule 1 flags on a link with no enabled finger, Lmax 0");
    access_in_bb_reset(1'b0, ADDRESS_STATUS, 32'h0, "STATUS read");
    read_expect(ADDRESS_FINGER_FLAGS, 32'h0, 32'hFFFF_FFFF, "FINGER_FLAGS after the clk_bb reset");
    check_status(32'h0, 32'h0000_070F, "after the second clk_bb reset");

    // Writes inside a reset have no effect
    word = table_shadow[tap_index(SILENT_LINK, 1)] ^ 32'h5A5A_0F0F;
    access_in_bb_reset(1'b1, table_address(tap_index(SILENT_LINK, 1)), word, "tap write");
    check_table_entry(tap_index(SILENT_LINK, 1));
    access_in_bb_reset(1'b1, ADDRESS_CAPTURE, 32'h1, "CAPTURE write");
    read_expect(ADDRESS_CAPTURE, 32'h0, 32'hFFFF_FFFF, "CAPTURE after an arm inside the clk_bb reset");
    access_in_bb_reset(1'b1, ADDRESS_AGC_GAIN, 32'd9, "AGC_GAIN write");
    read_expect(ADDRESS_AGC_GAIN, 32'(AGC_GAIN_RESET), 32'h3F, "AGC_GAIN after a write inside the clk_bb reset");
    access_in_bb_reset(1'b0, CAPTURE_BASE + 13'h404, 32'h0, "capture read");
    check_cfg_registers("after four clk_bb resets");
  endtask

  // ---------------------------------------------------------------------------
  // Test reset_cfg
  // ---------------------------------------------------------------------------

  task automatic test_reset_cfg();
    int          chosen;
    int          first;
    int          last;
    int          reset_at;
    logic [31:0] data;
    logic [1:0]  response;
    bit          answered;
    bit          write;
    bit          in_table;
    bit          served;
    int          index;
    logic [12:0] address;
    logic [31:0] value;
    load_and_set_up("delays");
    write_register(ADDRESS_IRQ_ENABLE, 32'hF);
    write_register(ADDRESS_CONTROL, 32'h1);
    cfg_next();
    start_case(cycle + 4);

    chosen   = packet_start.size() - 1;
    first    = case_base + packet_start[chosen] + FIRST_DECISION + packet_lmax[chosen];
    last     = case_base + packet_stop[chosen] + PIPELINE_DEPTH + packet_lmax[chosen];
    reset_at = (first + last) / 2;
    reset_at = reset_at + (reset_at % 2 == 0 ? 1 : 0);
    request_mac(reset_at - 40, 1'b1, 1'b0, 1'b1, 5'd0);
    predicted_start_ignored = 1'b1;
    wait_cycle(reset_at - 30);
    check_status(32'h0000_0101, 32'h0000_0101, "before the clk_cfg reset");
    check_irq(1'b1, "start_ignored before the clk_cfg reset");

    // A table read in flight when the pin falls gets no response
    wait_cycle(reset_at - 6);
    schedule_cfg_reset(reset_at, reset_at + 2 * RESET_LOW_CYCLES);
    wait_cfg_cycle(reset_at - 2);
    axi_read_aligned(table_address(profile_index(packet_link[chosen], 3)), data, response, answered);
    wait_cfg_cycle(cfg_reset_end);
    axi_read_aligned(ADDRESS_ID, data, response, answered);
    if (response !== RESP_OKAY || data !== DEVICE_ID)
      fail($sformatf("ID read in the first cycle after the clk_cfg reset answered %s with %h",
                     response_text(response), data));
    cfg_registers_reset();
    check_cfg_registers("after the clk_cfg reset");
    check_irq(1'b0, "IRQ_ENABLE back at reset");
    check_status(32'h0000_0001, 32'h0000_0001, "after the clk_cfg reset");
    for (int entry = 0; entry < PROFILE_FINGERS; entry++) check_table_entry(profile_index(packet_link[chosen], entry));
    finish_case_checks();

    // Requests offered while the port is quiesced and held through the
    // reset. Dropped at the reset end they start nothing and get no
    // response, and held on they are served once after it.
    for (int pass = 0; pass < 16; pass++) begin
      write    = pass % 2 == 0;
      in_table = pass / 2 % 2;
      served   = pass / 4 % 2;
      index    = profile_index(packet_link[chosen], pass);
      address  = in_table ? table_address(index) : ADDRESS_CODE12;
      value    = in_table ? ~table_shadow[index] : {8'h00, 8'hC0, 8'(pass), 8'h5E};
      write_register(ADDRESS_CODE12, 32'h00AB_CDEF);

      schedule_cfg_reset(cycle + 3, cycle + 3 + 2 * RESET_LOW_CYCLES + 2 * (pass / 8));
      wait_cfg_cycle(cfg_reset_quiet + 2 * (pass / 8));
      port_hold    = 1'b1;
      port_release = served ? -1 : cfg_reset_end;
      if (write) axi_write_aligned(address, value, 4'hF, response, answered);
      else axi_read_aligned(address, data, response, answered);
      port_hold    = 1'b0;
      port_release = -1;
      cfg_registers_reset();

      if (!served && answered)
        fail($sformatf("pass %0d: request to %h dropped at the clk_cfg reset end was answered %s", pass, address,
                       response_text(response)));
      if (served && (!answered || response !== RESP_OKAY))
        fail($sformatf("pass %0d: request to %h held through the clk_cfg reset answered %s", pass, address,
                       response_text(answered ? response : RESPONSE_NONE)));
      if (served && write) shadow_write(address, value, 4'hF);
      if (served && !write && data !== (in_table ? table_shadow[index] : register_shadow[4]))
        fail($sformatf("pass %0d: read of %h held through the clk_cfg reset gave %h", pass, address, data));
      cfg_idle(8);
      check_table_entry(index);
      check_cfg_registers($sformatf("after a request held through the clk_cfg reset, pass %0d", pass));
    end
    $display("reset_cfg: 16 requests held through a clk_cfg reset from its third and fourth edges");
  endtask

  // ---------------------------------------------------------------------------
  // Test reset_both
  // ---------------------------------------------------------------------------

  task automatic reset_values_check(input string when);
    check_cfg_registers(when);
    check_status(32'h0, 32'h0000_070F, when);
    read_expect(ADDRESS_AGC_GAIN, 32'(AGC_GAIN_RESET), 32'hFFFF_FFFF, {"AGC_GAIN ", when});
    read_expect(ADDRESS_FINGER_FLAGS, 32'h0, 32'hFFFF_FFFF, {"FINGER_FLAGS ", when});
    read_expect(ADDRESS_CAPTURE, 32'h0, 32'hFFFF_FFFF, {"CAPTURE ", when});
    check_irq(1'b0, when);
  endtask

  // One table access with a reset pin falling a given clk_bb cycle after it is issued
  task automatic access_under_reset(input bit write, input bit cfg_domain, input int offset, input int pass);
    int          index;
    int          issued;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [1:0]  response;
    bit          answered;
    index     = (pass * 37 + (write ? 0 : 300)) % TABLE_ENTRIES;
    old_value = table_shadow[index];
    new_value = {8'hC3, 8'(pass), 16'(index)} ^ 32'h0F00_0000;
    cfg_next();
    issued    = cycle + 2;
    if (cfg_domain) schedule_cfg_reset(issued + offset, issued + offset + 2 * RESET_LOW_CYCLES);
    else schedule_bb_reset(issued + offset, issued + offset + RESET_LOW_CYCLES);
    cfg_next();
    if (write) axi_write_aligned(table_address(index), new_value, 4'hF, response, answered);
    else axi_read_aligned(table_address(index), data, response, answered);
    if (!cfg_domain && !answered) fail($sformatf("pass %0d: access with a clk_bb reset got no response", pass));
    if (!write && answered && response == RESP_OKAY && data !== old_value)
      fail($sformatf("pass %0d: read of entry %0d under reset answered OKAY with %h, expected %h", pass, index, data, old_value));
    wait_cycle((cfg_domain ? cfg_reset_end : bb_reset_end) + 2);
    if (cfg_domain) cfg_registers_reset();
    read_register(table_address(index), data);
    if (write) begin
      if (answered && response == RESP_OKAY && data !== new_value)
        fail($sformatf("pass %0d: write answered OKAY but entry %0d holds %h, expected %h", pass, index, data, new_value));
      else if (answered && response != RESP_OKAY && data !== old_value)
        fail($sformatf("pass %0d: write answered %s but entry %0d changed to %h from %h", pass,
                       response_text(response), index, data, old_value));
      else if (data !== old_value && data !== new_value)
        fail($sformatf("pass %0d: entry %0d holds %h, neither the old %h nor the new %h", pass, index, data,
                       old_value, new_value));
      table_shadow[index] = data;
    end else if (data !== old_value) begin
      fail($sformatf("pass %0d: a read under reset changed entry %0d to %h", pass, index, data));
    end
  endtask

  task automatic test_reset_both();
    int          chosen;
    int          reset_at;
    int          duration;
    int          pass;
    logic [1:0]  response;
    bit          answered;
    logic [31:0] data;
    random_state = seed;
    load_and_set_up("workload");
    cfg_next();
    start_case(cycle + 4);

    // Both pins at a random point of a packet
    chosen   = random_range(0, packet_start.size() - 1);
    reset_at = case_base + random_range(packet_start[chosen] + 1,
                                        (packet_stop[chosen] >= 0 ? packet_stop[chosen] : case_cycles - 40)
                                        + packet_lmax[chosen] + DRAIN_MARGIN - 1);
    reset_at = reset_at + (reset_at % 2 == 0 ? 1 : 0);
    $display("reset_both: seed %0d, both resets at case cycle %0d", seed, reset_at - case_base);
    wait_cycle(reset_at - 4);
    schedule_bb_reset(reset_at, reset_at + RESET_LOW_CYCLES);
    schedule_cfg_reset(reset_at, reset_at + 2 * RESET_LOW_CYCLES);
    schedule_play(reset_at + 1, reset_at + 1, 0);
    forget_expectations(reset_at + 3, case_base + case_cycles + 1);
    expect_quiet(reset_at + RESET_ACT_EDGE, cfg_reset_end + 200);
    wait_cfg_cycle(cfg_reset_end);
    cfg_registers_reset();
    reset_values_check("after both resets");
    wait_cycle(case_base + case_cycles);
    play_case("workload");

    // Accesses in flight: measure one, then fall a reset pin in each of its cycles
    for (int index = 0; index < TABLE_ENTRIES; index++)
      write_register(table_address(index), {8'h5A, 8'(index * 7), 16'(index)});
    cfg_next();
    axi_write_aligned(table_address(0), table_shadow[0], 4'hF, response, answered);
    duration = axi_cycles;
    axi_read_aligned(table_address(0), data, response, answered);
    if (axi_cycles > duration) duration = axi_cycles;
    $display("reset_both: a table access takes %0d clk_bb cycles", duration);
    pass = 0;
    for (int write = 1; write >= 0; write--)
      for (int domain = 0; domain < 2; domain++)
        for (int offset = 0; offset <= duration + 1; offset++) begin
          access_under_reset(write[0], domain[0], offset, pass);
          pass++;
        end
    for (int index = 0; index < TABLE_ENTRIES; index++) check_table_entry(index);
    reset_values_check("after the passes");
    $display("reset_both: %0d passes of an access in flight, tables read back", pass);
  endtask

  // ---------------------------------------------------------------------------
  // Test registers
  // ---------------------------------------------------------------------------

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] previous;
    logic [1:0]  response;
    logic [1:0]  read_response;
    bit          answered;
    bit          read_answered;
    int          duration;
    int          stop;
    int          issued;
    bit          result [0:31];
    int          index;

    // Reset values
    for (int offset = 0; offset < 11; offset++)
      read_expect(13'(4 * offset), register_reset(offset), 32'hFFFF_FFFF, "reset value");
    check_irq(1'b0, "after reset");

    // Access types
    for (int offset = 0; offset < 8; offset++) begin
      if (!is_cfg_register(offset)) continue;
      write_register(13'(4 * offset), 32'hFFFF_FFFF);
      read_expect(13'(4 * offset), register_mask(offset), 32'hFFFF_FFFF, "all ones written");
      write_register(13'(4 * offset), 32'hA5C3_965A);
      read_expect(13'(4 * offset), 32'hA5C3_965A & register_mask(offset), 32'hFFFF_FFFF, "pattern written");
      write_register(13'(4 * offset), 32'h0);
      read_expect(13'(4 * offset), 32'h0, 32'hFFFF_FFFF, "zero written");
    end
    write_register(ADDRESS_ID, 32'h0);
    read_expect(ADDRESS_ID, DEVICE_ID, 32'hFFFF_FFFF, "ID after a write");
    write_register(ADDRESS_FINGER_FLAGS, 32'hFFFF_FFFF);
    read_expect(ADDRESS_FINGER_FLAGS, 32'h0, 32'hFFFF_FFFF, "FINGER_FLAGS after a write");
    write_register(ADDRESS_STATUS, 32'hFFFF_FFFF);
    read_expect(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after writing ones");
    write_register(ADDRESS_CAPTURE, 32'hFFFF_FFFE);
    read_expect(ADDRESS_CAPTURE, 32'h0, 32'hFFFF_FFFF, "CAPTURE after writing 0 to arm");
    write_register(ADDRESS_AGC_GAIN, 32'hFFFF_FFC5);
    read_expect(ADDRESS_AGC_GAIN, 32'h05, 32'hFFFF_FFFF, "AGC_GAIN manual");
    if (adc_gain !== 6'd5) fail($sformatf("adc_gain %0d after a manual gain of 5", adc_gain));
    write_register(ADDRESS_AGC_GAIN, 32'h3F);
    read_expect(ADDRESS_AGC_GAIN, 32'h3F, 32'hFFFF_FFFF, "AGC_GAIN manual");
    if (adc_gain !== 6'd63) fail($sformatf("adc_gain %0d after a manual gain of 63", adc_gain));

    // Byte strobes and ignored address bits
    write_register(ADDRESS_CODE12, 32'h0);
    for (int lane = 0; lane < 4; lane++) begin
      write_expect(ADDRESS_CODE12, 32'hDDCC_BBAA ^ (32'h1111_1111 << lane), 4'(1 << lane), RESP_OKAY);
      read_expect(ADDRESS_CODE12, register_shadow[4], 32'hFFFF_FFFF, "CODE12 after one byte");
    end

    // Each lane alone over an old value of every bit inverted, both ways
    for (int offset = 0; offset < 8; offset++) begin
      if (!is_cfg_register(offset)) continue;
      write_register(13'(4 * offset), 32'hA5C3_965A);
      for (int pass = 0; pass < 2; pass++)
        for (int lane = 0; lane < 4; lane++) begin
          write_expect(13'(4 * offset), pass == 0 ? 32'h5A3C_69A5 : 32'hA5C3_965A, 4'(1 << lane), RESP_OKAY);
          read_expect(13'(4 * offset), register_shadow[offset], 32'hFFFF_FFFF,
                      $sformatf("register after a write of lane %0d alone", lane));
        end
    end
    for (int kind = 0; kind < 2; kind++) begin
      index = kind == 0 ? tap_index(29, 1) : profile_index(29, 1);
      write_register(table_address(index), 32'hA5C3_965A);
      for (int pass = 0; pass < 2; pass++)
        for (int lane = 0; lane < 4; lane++) begin
          write_expect(table_address(index), pass == 0 ? 32'h5A3C_69A5 : 32'hA5C3_965A, 4'(1 << lane), RESP_OKAY);
          check_table_entry(index);
        end
    end
    write_register(ADDRESS_CONTROL, 32'h0);
    write_register(ADDRESS_IRQ_ENABLE, 32'h0);
    write_expect(ADDRESS_AGC_THRESHOLD, 32'h1234_5678, 4'b0110, RESP_OKAY);
    read_expect(ADDRESS_AGC_THRESHOLD, register_shadow[7], 32'hFFFF_FFFF, "AGC_THRESHOLD after two bytes");
    write_expect(ADDRESS_SCALE, 32'h0000_0E0B, 4'b0010, RESP_OKAY);
    read_expect(ADDRESS_SCALE, register_shadow[6], 32'hFFFF_FFFF, "SCALE after byte 1");
    write_expect(ADDRESS_CODE6 | 13'h3, 32'h0000_0ABC, 4'hF, RESP_OKAY);
    read_expect(ADDRESS_CODE6 | 13'h1, 32'h0000_0ABC, 32'hFFFF_FFFF, "CODE6 at an unaligned address");
    write_expect(ADDRESS_CAPTURE, 32'h1, 4'b0010, RESP_OKAY);
    read_expect(ADDRESS_CAPTURE, 32'h0, 32'hFFFF_FFFF, "CAPTURE after an arm in another byte");
    write_expect(ADDRESS_AGC_GAIN, 32'h0000_0011, 4'b0000, RESP_OKAY);
    read_expect(ADDRESS_AGC_GAIN, 32'h3F, 32'hFFFF_FFFF, "AGC_GAIN after a write with no strobe");

    // Unmapped addresses and the capture region
    for (int position = 0; position < 7; position++) begin
      logic [12:0] address;
      case (position)
        0: address = 13'h030;
        1: address = 13'h034;
        2: address = 13'h200;
        3: address = 13'h3FC;
        4: address = 13'h1C00;
        5: address = 13'h1E48;
        default: address = 13'h1FFC;
      endcase
      write_expect(address, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
      read_error(address, "unmapped address");
    end
    for (int bank = 0; bank < 3; bank++) begin
      logic [12:0] address;
      address = CAPTURE_BASE + CAPTURE_BANK_STRIDE * bank + 13'(4 * (bank * 85 + 3));
      read_register(address, previous);
      write_expect(address, ~previous, 4'hF, RESP_SLVERR);
      read_expect(address, previous, 32'hFFFF_FFFF, "capture row after a write");
    end

    // Tables with no packet running
    for (int entry = 0; entry < PROFILE_FINGERS; entry++)
      write_register(table_address(profile_index(3, entry)), next_random());
    for (int tap = 1; tap <= DFE_TAPS; tap++)
      write_register(table_address(tap_index(3, tap)), next_random());
    for (int entry = 0; entry < PROFILE_FINGERS; entry++) check_table_entry(profile_index(3, entry));
    for (int tap = 1; tap <= DFE_TAPS; tap++) check_table_entry(tap_index(3, tap));
    for (int count = 0; count < 64; count++) begin
      index = random_range(0, TABLE_ENTRIES - 1);
      write_register(table_address(index), next_random());
      check_table_entry(index);
    end
    for (int lane = 0; lane < 4; lane++) begin
      index = tap_index(30, 1 + lane);
      write_expect(table_address(index), 32'h0, 4'hF, RESP_OKAY);
      write_expect(table_address(index), 32'hFFFF_FFFF, 4'(1 << lane), RESP_OKAY);
      check_table_entry(index);
    end
    $display("COVER R3 tables written and read back with no packet running");

    // Accesses back to back, in the cycle right after the last completes
    cfg_next();
    index = profile_index(17, 5);
    axi_write_aligned(table_address(index), 32'hCAFE_0001, 4'hF, response, answered);
    axi_read_aligned(table_address(index), data, read_response, read_answered);
    if (response !== RESP_OKAY || read_response !== RESP_OKAY || data !== 32'hCAFE_0001)
      fail($sformatf("read right after a table write answered %s with %h", response_text(read_response), data));
    shadow_write(table_address(index), 32'hCAFE_0001, 4'hF);
    axi_write_aligned(table_address(index + 1), 32'hCAFE_0002, 4'hF, response, answered);
    axi_write_aligned(ADDRESS_CODE12, 32'h0012_3456, 4'hF, response, answered);
    axi_read_aligned(ADDRESS_CODE12, data, read_response, read_answered);
    if (data !== 32'h0012_3456) fail($sformatf("CODE12 read right after a write gave %h", data));
    shadow_write(table_address(index + 1), 32'hCAFE_0002, 4'hF);
    shadow_write(ADDRESS_CODE12, 32'h0012_3456, 4'hF);
    axi_read_aligned(table_address(index + 1), data, read_response, read_answered);
    if (data !== 32'hCAFE_0002) fail($sformatf("table read right after two writes gave %h", data));
    axi_read_aligned(table_address(index), data, read_response, read_answered);
    if (data !== 32'hCAFE_0001) fail($sformatf("table read right after a read gave %h", data));

    // A write and a read offered together: the write is served first
    cfg_next();
    index = tap_index(21, 4);
    port_write_address = table_address(index);
    port_write_data    = 32'h7E57_0021;
    port_write_strobe  = 4'hF;
    port_read_address  = table_address(index);
    port_access(PORT_BOTH, 1'b0);
    if (port_write_response !== RESP_OKAY || port_read_response !== RESP_OKAY || port_read_data !== 32'h7E57_0021)
      fail($sformatf("read offered with a write gave %h (%s), expected the new %h",
                     port_read_data, response_text(port_read_response), 32'h7E57_0021));
    shadow_write(table_address(index), 32'h7E57_0021, 4'hF);

    // Address and data apart
    for (int lag = -2; lag <= 3; lag++) begin
      port_data_lag = lag;
      index = profile_index(lag + 20, 7);
      write_register(table_address(index), {16'hDA7A, 8'(lag), 8'(index)});
      write_register(ADDRESS_CODE6, 32'(index));
      port_data_lag = 0;
      check_table_entry(index);
      read_expect(ADDRESS_CODE6, 32'(index), 32'hFFFF_FFFF, "CODE6 written with address and data apart");
    end

    // A read and a write that overlap are both served, one at a time
    for (int order = 0; order < 2; order++) begin
      logic [31:0] old_value;
      index     = tap_index(22 + order, 2);
      old_value = 32'h0DD0_0000 | order;
      write_register(table_address(index), old_value);
      shadow_write(table_address(index), old_value, 4'hF);
      port_write_address = table_address(index);
      port_write_data    = 32'h0FF5_E700 | order;
      port_write_strobe  = 4'hF;
      port_read_address  = table_address(index);
      port_access(order == 0 ? PORT_READ_FIRST : PORT_WRITE_FIRST, 1'b1);
      if (port_write_response !== RESP_OKAY || port_read_response !== RESP_OKAY
          || (port_read_data !== old_value && port_read_data !== port_write_data))
        fail($sformatf("overlapping read and write answered %s and %s, read %h, entry was %h, written %h",
                       response_text(port_read_response), response_text(port_write_response),
                       port_read_data, old_value, port_write_data));
      shadow_write(table_address(index), port_write_data, 4'hF);
      check_table_entry(index);
    end

    // A write offered while a register read waits for rready must wait for
    // the read. The CODE12 write before them leaves its data in the port, and
    // the read register must not take it.
    write_register(ADDRESS_CODE6, 32'h0000_0123);
    write_register(ADDRESS_CODE12, 32'h00A5_5A3C);
    axi_backpressure   = 3;
    port_write_address = ADDRESS_SCALE;
    port_write_data    = 32'h0000_0704;
    port_write_strobe  = 4'hF;
    port_read_address  = ADDRESS_CODE6;
    port_access(PORT_READ_FIRST, 1'b1);
    axi_backpressure   = 0;
    if (port_write_response !== RESP_OKAY || port_read_response !== RESP_OKAY || port_read_data !== 32'h0000_0123)
      fail($sformatf("CODE6 read with a SCALE write waiting answered %s with %h, the write %s",
                     response_text(port_read_response), port_read_data, response_text(port_write_response)));
    shadow_write(ADDRESS_SCALE, 32'h0000_0704, 4'hF);
    read_expect(ADDRESS_CODE6, register_shadow[5], 32'hFFFF_FFFF, "CODE6 after a write waited for its read");
    read_expect(ADDRESS_CODE12, register_shadow[4], 32'hFFFF_FFFF, "CODE12 after a write waited for a read");
    read_expect(ADDRESS_SCALE, register_shadow[6], 32'hFFFF_FFFF, "SCALE written after a read");

    // Responses held by the master
    axi_backpressure = 3;
    write_register(table_address(index), 32'h0BAC_4B17);
    check_table_entry(index);
    read_expect(ADDRESS_ID, DEVICE_ID, 32'hFFFF_FFFF, "ID under backpressure");
    axi_backpressure = 0;

    // W1C, with a stop in each cycle of the clearing write
    write_register(ADDRESS_IRQ_ENABLE, 32'h2);
    stop = cycle + 4;
    request_mac(stop, 1'b0, 1'b1, 1'b0, 5'd0);
    wait_cycle(stop + 4);
    check_status(32'h2, 32'h0000_070F, "after a stop while idle");
    write_expect(ADDRESS_STATUS, 32'h2, 4'b0010, RESP_OKAY);
    check_status(32'h2, STATUS_W1C_BITS, "after a W1C in the wrong byte");
    write_register(ADDRESS_STATUS, 32'h0);
    check_status(32'h2, STATUS_W1C_BITS, "after writing 0");
    cfg_next();
    axi_write_aligned(ADDRESS_STATUS, 32'h2, 4'hF, response, answered);
    duration = axi_cycles > 28 ? 28 : axi_cycles;
    for (int offset = 0; offset <= duration + 2; offset++) begin
      stop = cycle + 3;
      request_mac(stop, 1'b0, 1'b1, 1'b0, 5'd0);
      wait_cycle(stop + 3);
      check_status(32'h2, 32'h2, "before a clearing write");
      issued = cycle + 2;
      request_mac(issued + offset, 1'b0, 1'b1, 1'b0, 5'd0);
      cfg_next();
      axi_write_aligned(ADDRESS_STATUS, 32'h2, 4'hF, response, answered);
      wait_cycle(issued + offset + 4);
      read_register(ADDRESS_STATUS, data);
      result[offset] = data[STATUS_STOP_IGNORED];
    end
    begin
      string pattern;
      pattern = "";
      for (int offset = 0; offset <= duration + 2; offset++) pattern = {pattern, result[offset] ? "1" : "0"};
      $display("registers: stop_ignored after a stop 0 to %0d cycles into its clearing write: %s", duration + 2, pattern);
    end
    for (int offset = 1; offset <= duration + 2; offset++)
      if (result[offset] < result[offset - 1])
        fail($sformatf("stop_ignored after a stop %0d cycles into its clearing write is 0, after %0d cycles 1",
                       offset, offset - 1));
    if (result[duration + 2] !== 1'b1) fail("a stop after the clearing write was lost");
    write_register(ADDRESS_STATUS, 32'hF);
    check_status(32'h0, STATUS_W1C_BITS, "after the W1C sweep");
    check_irq(1'b0, "STATUS cleared");

    // Arm with the right byte
    write_expect(ADDRESS_CAPTURE, 32'h1, 4'b0001, RESP_OKAY);
    read_expect(ADDRESS_CAPTURE, 32'h1, 32'hFFFF_FFFF, "CAPTURE armed");
    check_status(32'h1 << STATUS_CAPTURE_ARMED, 32'h0000_070F, "armed");
  endtask

  // ---------------------------------------------------------------------------
  // Test capture
  // ---------------------------------------------------------------------------

  localparam int CAPTURE_LINK = 5;

  task automatic test_capture();
    int                   start;
    int                   stop;
    int                   captured;
    logic [WORD_BITS-1:0] word;
    write_register(ADDRESS_SCALE, 32'h0000_0200);
    write_register(ADDRESS_IRQ_ENABLE, 32'h8);
    prepare_silent_link(CAPTURE_LINK, 16'h0000);
    set_adc(cycle + 2, ADC_RANDOM, '0);

    // Armed during a packet, an ignored start does not begin the capture
    start = cycle + 6;
    stop  = start + START_LEAD + 30;
    silent_packet(start, stop, 1'b0, CAPTURE_LINK);
    wait_cycle(start + 2);
    write_register(ADDRESS_CAPTURE, 32'h1);
    request_mac(cycle + 4, 1'b1, 1'b0, 1'b0, 5'(CAPTURE_LINK));
    wait_cycle(cycle + 10);
    check_status(32'h0000_0301, 32'h0000_070F, "armed, with an ignored start");
    read_expect(ADDRESS_CAPTURE, 32'h1, 32'hFFFF_FFFF, "CAPTURE armed");
    wait_cycle(stop + DRAIN_MARGIN + 2);
    write_register(ADDRESS_STATUS, 32'h1);

    // The capture starts at the next accepted start and outlives a short packet
    captured = cycle + 6;
    stop     = captured + START_LEAD + 8;
    silent_packet(captured, stop, 1'b1, CAPTURE_LINK);
    wait_cycle(captured + 10);
    check_status(32'h0000_0500, 32'h0000_070F, "while capturing");
    read_error(CAPTURE_BASE, "capture row 0 during the capture");
    read_expect(ADDRESS_CAPTURE, 32'h0, 32'hFFFF_FFFF, "CAPTURE once started");
    wait_cycle(stop + DRAIN_MARGIN + 4);
    check_status(32'h0000_0400, 32'h0000_070F, "capturing after the short packet");
    read_error(CAPTURE_BASE + CAPTURE_BANK_STRIDE + 13'h100, "capture bank 1 after the short packet");
    write_register(ADDRESS_CAPTURE, 32'h1);

    // A packet during the capture
    start = cycle + 8;
    stop  = start + START_LEAD + 60;
    silent_packet(start, stop, 1'b0, CAPTURE_LINK);
    wait_cycle(captured + 200);
    read_error(CAPTURE_BASE + 2 * CAPTURE_BANK_STRIDE + 13'h3FC, "capture bank 2 during the capture");
    wait_cycle(captured + START_LEAD + CAPTURE_WORDS - 12);
    read_error(CAPTURE_BASE + 13'h3FC, "capture row 255 just before it is written");
    wait_cycle(captured + START_LEAD + CAPTURE_WORDS + 8);
    if (stop + DRAIN_MARGIN > cycle) wait_cycle(stop + DRAIN_MARGIN + 2);
    check_status(32'h0000_0008, 32'h0000_070F, "after the capture");
    read_expect(ADDRESS_CAPTURE, 32'h0, 32'hFFFF_FFFF, "CAPTURE after an arm during the capture");
    check_irq(1'b1, "capture_done enabled");

    for (int row = 0; row < CAPTURE_WORDS; row++) begin
      word = random_word(captured + START_LEAD + row);
      for (int bank = 0; bank < 3; bank++)
        read_expect(CAPTURE_BASE + CAPTURE_BANK_STRIDE * bank + 13'(4 * row), word[32*bank +: 32],
                    32'hFFFF_FFFF, $sformatf("capture bank %0d row %0d", bank, row));
    end
    write_register(ADDRESS_STATUS, 32'h8);
    check_status(32'h0, 32'h0000_070F, "after clearing capture_done");
    check_irq(1'b0, "capture_done cleared");

    // No arm, no capture
    start = cycle + 8;
    stop  = start + START_LEAD + 10;
    silent_packet(start, stop, 1'b1, CAPTURE_LINK);
    wait_cycle(stop + DRAIN_MARGIN + 2);
    check_status(32'h0, 32'h0000_070F, "after a packet with no arm");
    for (int row = 0; row < 4; row++)
      read_expect(CAPTURE_BASE + 13'(4 * row), random_word(captured + START_LEAD + row) & 32'hFFFF_FFFF,
                  32'hFFFF_FFFF, "capture row kept");
    $display("COVER R3 capture region read with the capture running and after it");
  endtask

  // ---------------------------------------------------------------------------
  // Test agc
  // ---------------------------------------------------------------------------

  function automatic logic [WORD_BITS-1:0] chips_word(input logic [7:0] first, input logic [7:0] second,
                                                      input logic [7:0] third, input logic [7:0] fourth,
                                                      input logic [7:0] rest);
    logic [WORD_BITS-1:0] word;
    for (int chip = 0; chip < CHIPS_PER_WORD; chip++) word[8*chip +: 8] = rest;
    word[7:0]   = first;
    word[15:8]  = second;
    word[23:16] = third;
    word[31:24] = fourth;
    return word;
  endfunction

  int agc_phase  = -1;
  int agc_origin = 0;

  function automatic int clamp_gain(input int value);
    if (value < 0) return 0;
    if (value > 63) return 63;
    return value;
  endfunction

  // Over whole windows of one pattern, the gain moves by step at each window
  // end and nowhere else. The first move seen fixes the window phase.
  task automatic agc_windows(input int windows, input int step, input string what);
    int from;
    int value;
    int end_cycle;
    int wanted_cycle [$];
    int wanted_value [$];
    int seen_cycle   [$];
    int seen_value   [$];
    from  = cycle;
    value = gain_before(from);
    wait_cycle(cycle + windows * AGC_WINDOW);
    foreach (gain_change_cycle[index])
      if (gain_change_cycle[index] >= from && gain_change_cycle[index] < cycle) begin
        seen_cycle.push_back(gain_change_cycle[index]);
        seen_value.push_back(gain_change_value[index]);
      end
    if (agc_phase < 0 && step != 0 && seen_cycle.size() > 0) begin
      agc_phase = (seen_cycle[0] - agc_origin) % AGC_WINDOW;
      $display("agc: the gain moves %0d cycles after a window ends", agc_phase);
      if (agc_phase > GAIN_LATENCY_MAX)
        fail($sformatf("gain moved %0d cycles after the end of a window that began at the reset end", agc_phase));
    end
    if (agc_phase >= 0) begin
      end_cycle = agc_origin + agc_phase + AGC_WINDOW * ((from - agc_origin - agc_phase + AGC_WINDOW - 1) / AGC_WINDOW);
      for (; end_cycle < cycle; end_cycle += AGC_WINDOW)
        if (clamp_gain(value + step) != value) begin
          value = clamp_gain(value + step);
          wanted_cycle.push_back(end_cycle);
          wanted_value.push_back(value);
        end
    end
    if (seen_cycle.size() != wanted_cycle.size())
      fail($sformatf("%s: gain moved %0d times in %0d windows, expected %0d", what, seen_cycle.size(), windows,
                     wanted_cycle.size()));
    foreach (seen_cycle[index])
      if (index < wanted_cycle.size() && (seen_cycle[index] != wanted_cycle[index] || seen_value[index] != wanted_value[index]))
        fail($sformatf("%s: gain became %0d in cycle %0d, expected %0d in cycle %0d", what, seen_value[index],
                       seen_cycle[index], wanted_value[index], wanted_cycle[index]));
  endtask

  // A new pattern first fills one whole window, unchecked
  task automatic agc_pattern(input logic [WORD_BITS-1:0] word);
    set_adc(cycle + 2, ADC_CONSTANT, word);
    wait_cycle(cycle + AGC_WINDOW + 2);
  endtask

  task automatic manual_gain(input int value);
    write_register(ADDRESS_CONTROL, 32'h0);
    write_register(ADDRESS_AGC_GAIN, value);
    wait_cycle(cycle + GAIN_LATENCY_MAX);
    if (adc_gain !== 6'(value)) fail($sformatf("adc_gain %0d after a manual gain of %0d", adc_gain, value));
    read_expect(ADDRESS_AGC_GAIN, value, 32'hFFFF_FFFF, "AGC_GAIN manual");
  endtask

  task automatic test_agc();
    localparam logic [7:0] NEUTRAL   = 8'h33;
    localparam logic [7:0] HIGH_I    = 8'h37;
    localparam logic [7:0] LOW_I     = 8'h38;
    localparam logic [7:0] SMALL_I   = 8'h30;
    localparam logic [7:0] SMALL_Q   = 8'hF3;
    localparam logic [7:0] SATURATED = 8'h87;
    int start;
    int stop;
    int next_end;
    agc_origin = bb_reset_end;
    set_adc(cycle + 2, ADC_CONSTANT, chips_word(NEUTRAL, NEUTRAL, NEUTRAL, NEUTRAL, NEUTRAL));
    write_register(ADDRESS_SCALE, 32'h0000_0300);
    prepare_silent_link(SILENT_LINK, 16'h0000);

    // Manual gain, and no AGC while disabled
    manual_gain(10);
    manual_gain(50);
    set_adc(cycle + 2, ADC_CONSTANT, chips_word(SATURATED, SATURATED, SATURATED, SATURATED, SATURATED));
    agc_windows(2, 0, "saturated with the AGC disabled");

    // Exceeding is strictly more than the threshold
    agc_pattern(chips_word(HIGH_I, NEUTRAL, NEUTRAL, NEUTRAL, NEUTRAL));
    write_register(ADDRESS_AGC_THRESHOLD, {16'd256, 16'd256});
    write_register(ADDRESS_CONTROL, 32'h1);
    agc_windows(3, 0, "256 saturated values at threshold 256");
    write_register(ADDRESS_AGC_THRESHOLD, {16'd256, 16'd255});
    agc_windows(4, -1, "256 saturated values at threshold 255");

    // Saturated before low
    write_register(ADDRESS_AGC_THRESHOLD, {16'd255, 16'd255});
    agc_pattern(chips_word(HIGH_I, LOW_I, SMALL_I, SMALL_Q, NEUTRAL));
    agc_windows(3, -1, "512 saturated and 512 low values at thresholds 255");
    write_register(ADDRESS_AGC_THRESHOLD, {16'd512, 16'd0});
    agc_pattern(chips_word(SMALL_I, SMALL_Q, NEUTRAL, NEUTRAL, NEUTRAL));
    agc_windows(2, 0, "512 low values at threshold 512");
    write_register(ADDRESS_AGC_THRESHOLD, {16'd511, 16'd0});
    agc_windows(3, 1, "512 low values at threshold 511");

    // Every lane counts: 24 values a cycle against a threshold of 6143
    manual_gain(32);
    write_register(ADDRESS_CONTROL, 32'h1);
    for (int value = -8; value <= 7; value++) begin
      if (!(value >= -1 && value <= 1) && value != -8 && value != 7 && value != 2 && value != -2
          && value != 6 && value != -7) continue;
      if (value >= -1 && value <= 1) write_register(ADDRESS_AGC_THRESHOLD, {16'd6143, 16'd8191});
      else if (value == -8 || value == 7) write_register(ADDRESS_AGC_THRESHOLD, {16'd8191, 16'd6143});
      else write_register(ADDRESS_AGC_THRESHOLD, 32'h0);
      agc_pattern({CHIPS_PER_WORD{{4'(value), 4'(value)}}});
      agc_windows(2, (value >= -1 && value <= 1) ? 1 : (value == -8 || value == 7) ? -1 : 0,
                  $sformatf("all values %0d", value));
    end

    // Limits
    manual_gain(1);
    write_register(ADDRESS_AGC_THRESHOLD, AGC_THRESHOLD_RESET);
    agc_pattern(chips_word(SATURATED, SATURATED, SATURATED, SATURATED, SATURATED));
    write_register(ADDRESS_CONTROL, 32'h1);
    agc_windows(3, -1, "saturated down to 0");
    manual_gain(62);
    agc_pattern('0);
    write_register(ADDRESS_CONTROL, 32'h1);
    agc_windows(3, 1, "low up to 63");

    // Held through a packet that starts three cycles before a window end
    agc_pattern(chips_word(SATURATED, SATURATED, SATURATED, SATURATED, SATURATED));
    next_end = agc_origin + agc_phase + AGC_WINDOW * ((cycle + 40 - agc_origin) / AGC_WINDOW + 1);
    start    = next_end - 3;
    stop     = start + START_LEAD + AGC_WINDOW + 40;
    silent_packet(start, stop, 1'b0, SILENT_LINK);
    wait_cycle(stop + DRAIN_MARGIN + AGC_WINDOW + 4);
    if (gain_changed_between(start + 3, stop + DRAIN_MARGIN))
      fail("adc_gain changed between s + 3 and p + Lmax + 17");
    foreach (gain_change_cycle[index])
      if (gain_change_cycle[index] >= stop + DRAIN_MARGIN && gain_change_cycle[index] < cycle
          && (gain_change_cycle[index] - agc_origin) % AGC_WINDOW != agc_phase)
        fail($sformatf("gain changed at cycle %0d after the packet, off the window ends", gain_change_cycle[index]));
    if (!gain_changed_between(stop + DRAIN_MARGIN, cycle)) fail("the AGC did not resume after the packet");

    // A manual gain written during a packet applies once idle
    manual_gain(40);
    set_adc(cycle + 2, ADC_RANDOM, '0);
    start = cycle + 6;
    stop  = start + START_LEAD + 30;
    silent_packet(start, stop, 1'b1, SILENT_LINK);
    wait_cycle(start + 10);
    write_register(ADDRESS_AGC_GAIN, 32'd20);
    wait_cycle(stop + DRAIN_MARGIN + GAIN_LATENCY_MAX);
    if (gain_changed_between(start + 3, stop + DRAIN_MARGIN)) fail("a manual gain applied during a packet");
    if (adc_gain !== 6'd20) fail($sformatf("adc_gain %0d once idle, expected the manual 20", adc_gain));
    read_expect(ADDRESS_AGC_GAIN, 32'd20, 32'hFFFF_FFFF, "AGC_GAIN once idle");
  endtask

  // ---------------------------------------------------------------------------
  // Test agc, saturation flag
  // ---------------------------------------------------------------------------

  // cfg_irq is a clk_cfg output, so it may follow STATUS up to one clk_cfg
  // cycle late, seen at a clk_bb sample point
  localparam int IRQ_LAG_MAX = 3;

  localparam logic [31:0] STATUS_SATURATION_BIT = 32'h1 << STATUS_SATURATION;

  localparam logic [7:0] ONE_SATURATED_CHIP = 8'h37;
  localparam logic [7:0] TWO_SATURATED_CHIP = 8'h87;
  localparam logic [7:0] NEUTRAL_CHIP       = 8'h33;

  // First cycle of window 0 after the last clk_bb reset
  int window_origin = 0;

  function automatic int window_first(input int window);
    return window_origin + AGC_WINDOW * window;
  endfunction

  // Cycle in which the flag and gain step of a window are first seen
  function automatic int window_step(input int window);
    return window_first(window) + AGC_WINDOW - 1 + GAIN_STEP_CYCLES;
  endfunction

  // First window that starts lead cycles from now or later
  function automatic int next_window(input int lead);
    return (cycle + lead - window_origin + AGC_WINDOW - 1) / AGC_WINDOW;
  endfunction

  // A word with count saturated values, 0 to 24, and no low one
  function automatic logic [WORD_BITS-1:0] saturated_word(input int count);
    logic [WORD_BITS-1:0] word;
    for (int chip = 0; chip < CHIPS_PER_WORD; chip++)
      if (chip < count / 2) word[8*chip +: 8] = TWO_SATURATED_CHIP;
      else if (chip == count / 2 && count % 2 == 1) word[8*chip +: 8] = ONE_SATURATED_CHIP;
      else word[8*chip +: 8] = NEUTRAL_CHIP;
    return word;
  endfunction

  // Clears STATUS.saturation and gives the first cycle from which cfg_irq
  // must show the flag clear
  task automatic clear_saturation(output int settled);
    write_register(ADDRESS_STATUS, STATUS_SATURATION_BIT);
    settled = cycle + IRQ_LAG_MAX + 1;
  endtask

  // From cycle from, with the flag clear and IRQ_ENABLE[4] set, a window
  // sets the flag at its step or never, and moves the gain there to gain or
  // leaves it. cfg_irq follows the flag. Ends with STATUS read back.
  task automatic check_window(input int window, input bit flag, input int gain, input int from,
                              input string what);
    int step;
    int rise;
    step = window_step(window);
    if (step - from < 8) fail($sformatf("bench: %s checked from cycle %0d, too near its step %0d", what, from, step));
    wait_cycle(step + IRQ_LAG_MAX + 2);
    if (gain_changed_between(from, step))
      fail($sformatf("%s: adc_gain moved before the step of the window", what));
    if (gain_before(step + 1) != gain)
      fail($sformatf("%s: adc_gain %0d in the step cycle %0d, expected %0d", what, gain_before(step + 1), step, gain));
    if (gain_changed_between(step + 1, cycle))
      fail($sformatf("%s: adc_gain moved after the step cycle %0d", what, step));
    rise = irq_first(1'b1, from, cycle);
    if (flag) begin
      if (rise < step || rise > step + IRQ_LAG_MAX)
        fail($sformatf("%s: cfg_irq rose in cycle %0d, expected from the step cycle %0d within %0d cycles",
                       what, rise, step, IRQ_LAG_MAX));
      else if (irq_first(1'b0, rise, cycle) >= 0)
        fail($sformatf("%s: cfg_irq fell after it rose in cycle %0d", what, rise));
    end else if (rise >= 0) begin
      fail($sformatf("%s: cfg_irq high in cycle %0d with no enabled flag", what, rise));
    end
    check_status(32'(flag) << STATUS_SATURATION, STATUS_SATURATION_BIT, what);
  endtask

  // Saturated values in every cycle of one window, none after it
  function automatic void one_window(input int window, input int count);
    set_adc(window_first(window), ADC_CONSTANT, saturated_word(count));
    set_adc(window_first(window + 1), ADC_CONSTANT, saturated_word(0));
  endfunction

  function automatic int gain_now();
    return gain_before(cycle + 1);
  endfunction

  // A clearing write raced against a set, one window for each issue cycle,
  // from a clear that ends before the step to one issued after it. Writes
  // are issued a clk_cfg cycle apart, and parity puts the steps on even or
  // odd clk_bb cycles, so one of both sweeps clears in the step cycle
  // itself. A flag left clear must have been seen set at cfg_irq, else the
  // clear won. A set of one cycle may not reach a cfg_irq that lags by more
  // than one cycle, so such a sweep lets its first cleared run go unseen.
  task automatic race_sweep(input int parity, input int duration, output bit checked);
    int          from;
    int          window;
    int          step;
    int          settled;
    int          issued;
    int          issue_cycle [0:63];
    int          step_cycle  [0:63];
    int          rise;
    int          lag;
    int          offsets;
    bit          kept [0:63];
    bit          seen [0:63];
    string       pattern;
    logic [1:0]  response;
    bit          answered;
    logic [31:0] data;
    from = cycle + 3;
    if ((from + RESET_LOW_CYCLES + RESET_END_EDGE + AGC_WINDOW - 1 + GAIN_STEP_CYCLES) % 2 != parity) from++;
    schedule_bb_reset(from, from + RESET_LOW_CYCLES);
    window_origin = bb_reset_end;
    offsets = (duration + 8) / 2 + 1;
    if (offsets > 64) offsets = 64;
    lag     = -1;
    pattern = "";
    window  = 1;
    for (int offset = 0; offset < offsets; offset++) begin
      step = window_step(window);
      wait_cycle(step - AGC_WINDOW + IRQ_LAG_MAX + 2);
      clear_saturation(settled);
      wait_cfg_cycle(step - duration - 4 + 2 * offset);
      issued              = cycle;
      issue_cycle[offset] = issued;
      step_cycle[offset]  = step;
      axi_write_aligned(ADDRESS_STATUS, STATUS_SATURATION_BIT, 4'hF, response, answered);
      if (response !== RESP_OKAY) fail($sformatf("STATUS clear racing a set answered %s", response_text(response)));
      wait_cycle(step + IRQ_LAG_MAX + 2);
      read_register(ADDRESS_STATUS, data);
      kept[offset] = data[STATUS_SATURATION];
      rise = irq_first(1'b1, settled, cycle);
      seen[offset] = rise >= step;
      if (rise >= 0 && rise < step)
        fail($sformatf("cfg_irq rose in cycle %0d, before the step cycle %0d", rise, step));
      if (offset == 0) lag = rise - step;
      pattern = {pattern, kept[offset] ? "1" : "0"};
      window++;
    end
    $display("saturation: steps on %s cycles, cfg_irq %0d cycles after a step, flag after clears issued at step %0d to step + %0d: %s",
             parity ? "odd" : "even", lag, issue_cycle[0] - step_cycle[0], issued - step, pattern);
    if (lag < 0 || lag > IRQ_LAG_MAX) fail($sformatf("cfg_irq rose %0d cycles after a step", lag));
    if (!kept[0]) fail("a clear that ended before the step left the flag clear");
    if (kept[offsets - 1]) fail("a clear issued after the step left the flag set");
    for (int offset = 1; offset < offsets; offset++)
      if (kept[offset] && !kept[offset - 1]) fail("the flag is kept by a later clear and lost by an earlier one");
    checked = lag <= 1;
    for (int offset = 1; offset < offsets; offset++)
      if (!kept[offset] && !seen[offset] && (checked || !kept[offset - 1]))
        fail($sformatf("a clear issued in cycle %0d won over the set in its step cycle %0d", issue_cycle[offset],
                       step_cycle[offset]));
  endtask

  // The windows file agrees with the stimulus and AGC_THRESHOLD.saturated
  task automatic check_window_file();
    int         count;
    logic [3:0] value;
    for (int window = 0; window < case_window_count; window++) begin
      count = 0;
      for (int line = AGC_WINDOW * window; line < AGC_WINDOW * (window + 1); line++)
        for (int part = 0; part < 2 * CHIPS_PER_WORD; part++) begin
          value = case_stimulus[line][4 * part +: 4];
          if (value == 4'h7 || value == 4'h8) count++;
        end
      if (count != case_windows[window][31:16])
        fail($sformatf("case %s window %0d: windows.hex gives %0d saturated values, the stimulus %0d", case_name,
                       window, case_windows[window][31:16], count));
      if (case_windows[window][40] != (count > register_shadow[7][12:0]))
        fail($sformatf("case %s window %0d: windows.hex gives flag %0d for %0d saturated values at threshold %0d",
                       case_name, window, case_windows[window][40], count, register_shadow[7][12:0]));
    end
  endtask

  task automatic test_saturation();
    int          window;
    int          settled;
    int          start;
    int          stop;
    int          from;
    int          gain;
    int          duration;
    int          wanted_cycle [$];
    int          wanted_value [$];
    int          seen_cycle   [$];
    int          seen_value   [$];
    bit          checked_even;
    bit          checked_odd;
    logic [1:0]  response;
    bit          answered;

    // Random samples of the test before leave a flag that is cleared once
    // the quiet windows begin
    window_origin = bb_reset_end;
    window = next_window(4);
    set_adc(window_first(window), ADC_CONSTANT, saturated_word(0));
    write_register(ADDRESS_SCALE, 32'h0000_0300);
    prepare_silent_link(SILENT_LINK, 16'h0000);
    write_register(ADDRESS_AGC_THRESHOLD, {16'd8191, 16'd255});

    // IRQ_ENABLE[4] with byte strobes
    write_register(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF);
    read_expect(ADDRESS_IRQ_ENABLE, 32'h1F, 32'hFFFF_FFFF, "IRQ_ENABLE after all ones");
    write_expect(ADDRESS_IRQ_ENABLE, 32'h0, 4'b1110, RESP_OKAY);
    read_expect(ADDRESS_IRQ_ENABLE, 32'h1F, 32'hFFFF_FFFF, "IRQ_ENABLE after zeros outside byte 0");
    write_expect(ADDRESS_IRQ_ENABLE, 32'hFFFF_FF0F, 4'b0001, RESP_OKAY);
    read_expect(ADDRESS_IRQ_ENABLE, 32'h0F, 32'hFFFF_FFFF, "IRQ_ENABLE after 0F in byte 0");
    write_expect(ADDRESS_IRQ_ENABLE, 32'h0000_0010, 4'b0001, RESP_OKAY);
    read_expect(ADDRESS_IRQ_ENABLE, 32'h10, 32'hFFFF_FFFF, "IRQ_ENABLE after 10 in byte 0");
    wait_cycle(window_first(window) + GAIN_STEP_CYCLES + 1);
    clear_saturation(settled);

    // Over the threshold with the AGC enabled, no packet since the reset
    write_register(ADDRESS_CONTROL, 32'h1);
    for (int pass = 0; pass < 2; pass++) begin
      gain   = gain_now();
      window = next_window(8);
      one_window(window, 1);
      check_window(window, 1'b1, gain - 1, settled,
                   $sformatf("256 saturated values at threshold 255, AGC enabled, pass %0d", pass));
      clear_saturation(settled);
    end

    // With the AGC disabled at a manual gain of 20, and at a gain of 0
    manual_gain(20);
    settled = cycle;
    window  = next_window(8);
    one_window(window, 1);
    check_window(window, 1'b1, 20, settled, "256 saturated values at threshold 255, AGC disabled");
    clear_saturation(settled);
    manual_gain(0);
    settled = cycle;
    for (int enable = 1; enable >= 0; enable--) begin
      write_register(ADDRESS_CONTROL, 32'(enable));
      window = next_window(8);
      one_window(window, 1);
      check_window(window, 1'b1, 0, settled, $sformatf("saturated at gain 0, agc_enable %0d", enable));
      clear_saturation(settled);
    end

    // At the threshold nothing is set, the full count of 6144 included
    manual_gain(20);
    settled = cycle;
    write_register(ADDRESS_CONTROL, 32'h1);
    write_register(ADDRESS_AGC_THRESHOLD, {16'd8191, 16'd256});
    window = next_window(8);
    set_adc(window_first(window), ADC_CONSTANT, saturated_word(1));
    set_adc(window_first(window + 1), ADC_CONSTANT, saturated_word(24));
    one_window(window + 2, 24);
    check_window(window, 1'b0, 20, settled, "256 saturated values at threshold 256");
    write_register(ADDRESS_AGC_THRESHOLD, {16'd8191, 16'd6144});
    check_window(window + 1, 1'b0, 20, settled, "6144 saturated values at threshold 6144");
    write_register(ADDRESS_AGC_THRESHOLD, {16'd8191, 16'd6143});
    check_window(window + 2, 1'b1, 19, settled, "6144 saturated values at threshold 6143");

    // Only a 1 in bit 4 of byte 0 clears the flag
    write_register(ADDRESS_STATUS, 32'h0000_000F);
    check_status(STATUS_SATURATION_BIT, STATUS_SATURATION_BIT, "after writing 1 to STATUS[3:0]");
    write_register(ADDRESS_STATUS, 32'h0);
    check_status(STATUS_SATURATION_BIT, STATUS_SATURATION_BIT, "after writing 0");
    write_register(ADDRESS_STATUS, ~STATUS_SATURATION_BIT);
    check_status(STATUS_SATURATION_BIT, STATUS_SATURATION_BIT, "after writing 1 to every other bit");
    write_expect(ADDRESS_STATUS, 32'hFFFF_FFFF, 4'b1110, RESP_OKAY);
    check_status(STATUS_SATURATION_BIT, STATUS_SATURATION_BIT, "after writing ones outside byte 0");

    // cfg_irq follows IRQ_ENABLE[4]
    check_irq(1'b1, "flag set, IRQ_ENABLE[4]");
    write_register(ADDRESS_IRQ_ENABLE, 32'h0);
    check_irq(1'b0, "flag set, no enable");
    write_register(ADDRESS_IRQ_ENABLE, 32'h0F);
    check_irq(1'b0, "flag set, the other enables");
    write_register(ADDRESS_IRQ_ENABLE, 32'h1F);
    check_irq(1'b1, "flag set, every enable");
    write_register(ADDRESS_IRQ_ENABLE, 32'h10);
    check_irq(1'b1, "flag set, IRQ_ENABLE[4] again");
    write_expect(ADDRESS_STATUS, STATUS_SATURATION_BIT, 4'b0001, RESP_OKAY);
    settled = cycle + IRQ_LAG_MAX + 1;
    check_status(32'h0, STATUS_SATURATION_BIT, "after writing 1 to bit 4 in byte 0");
    check_irq(1'b0, "flag cleared");

    // Between packets, with the regions closed after one
    write_register(ADDRESS_AGC_THRESHOLD, {16'd8191, 16'd255});
    start  = cycle + 8;
    stop   = start + START_LEAD + 20;
    window = next_window(stop - cycle + DRAIN_MARGIN + 16);
    one_window(window, 1);
    silent_packet(start, stop, 1'b0, SILENT_LINK);
    wait_cycle(stop + DRAIN_MARGIN + 2);
    gain = gain_now();
    check_window(window, 1'b1, gain - 1, settled, "after a packet, with the regions closed");
    clear_saturation(settled);

    // While a packet holds the gain
    gain   = gain_now();
    window = next_window(50);
    start  = window_step(window) - 40;
    stop   = start + START_LEAD + 30;
    one_window(window, 1);
    silent_packet(start, stop, 1'b1, SILENT_LINK);
    check_window(window, 1'b1, gain, settled, "while a packet holds the gain");
    wait_cycle(stop + DRAIN_MARGIN + 2);

    // The clk_bb reset alone clears the flag and restarts the windows at its
    // end. Saturated samples run into it at threshold 0, so that a window
    // that ended right after the reset would set the flag early.
    write_register(ADDRESS_AGC_THRESHOLD, {16'd8191, 16'd0});
    window = next_window(4);
    set_adc(window_first(window), ADC_CONSTANT, saturated_word(24));
    wait_cycle(window_first(window) + 24);
    check_irq(1'b1, "flag set before the clk_bb reset");
    from = cycle + 3;
    schedule_bb_reset(from, from + RESET_LOW_CYCLES);
    window_origin = bb_reset_end;
    set_adc(window_first(1), ADC_CONSTANT, saturated_word(0));
    wait_cfg_cycle(bb_reset_end);
    check_status(32'h0, STATUS_SATURATION_BIT, "after the clk_bb reset");
    read_expect(ADDRESS_IRQ_ENABLE, 32'h10, 32'hFFFF_FFFF, "IRQ_ENABLE after the clk_bb reset");
    check_window(0, 1'b1, AGC_GAIN_RESET - 1, bb_reset_act + IRQ_LAG_MAX + 1, "first window after the clk_bb reset");

    // The clk_cfg reset alone clears IRQ_ENABLE[4] and lowers cfg_irq
    check_irq(1'b1, "flag set before the clk_cfg reset");
    schedule_cfg_reset(cycle + 3, cycle + 3 + 2 * RESET_LOW_CYCLES);
    wait_cfg_cycle(cfg_reset_end);
    cfg_registers_reset();
    if (irq_first(1'b1, cfg_reset_act + IRQ_LAG_MAX + 1, cycle) >= 0)
      fail("cfg_irq high after the fifth edge of the clk_cfg reset");
    check_cfg_registers("after the clk_cfg reset");
    check_irq(1'b0, "IRQ_ENABLE back at reset");
    check_status(STATUS_SATURATION_BIT, STATUS_SATURATION_BIT, "after the clk_cfg reset");
    write_register(ADDRESS_IRQ_ENABLE, 32'h10);
    check_irq(1'b1, "IRQ_ENABLE[4] written again after the clk_cfg reset");

    // Set and clear in the same cycle: the set wins
    write_register(ADDRESS_AGC_THRESHOLD, {16'd8191, 16'd255});
    set_adc(cycle + 2, ADC_CONSTANT, saturated_word(1));
    cfg_next();
    axi_write_aligned(ADDRESS_STATUS, STATUS_SATURATION_BIT, 4'hF, response, answered);
    duration = axi_cycles;
    race_sweep(0, duration, checked_even);
    race_sweep(1, duration, checked_odd);
    if (!checked_even && !checked_odd) fail("cfg_irq lags by more than one cycle, so no clear in a step cycle was checked");
    $display("COVER saturation flag kept over a clear in its set cycle, STATUS writes of %0d clk_bb cycles", duration);

    // The model's case, with line 0 in the first cycle of window 0: counts
    // below, equal to and above the threshold, and a packet that holds the gain
    set_adc(cycle + 2, ADC_CONSTANT, '0);
    load_and_set_up("saturation");
    check_window_file();
    write_register(ADDRESS_IRQ_ENABLE, 32'h10);
    from = cycle + 4;
    schedule_bb_reset(from, from + RESET_LOW_CYCLES);
    window_origin = bb_reset_end;
    start_case(bb_reset_end);
    settled = bb_reset_act + IRQ_LAG_MAX + 1;
    gain    = int'(AGC_GAIN_RESET);
    for (window = 0; window < case_window_count; window++) begin
      check_window(window, case_windows[window][40], case_windows[window][37:32], settled,
                   $sformatf("case %s window %0d", case_name, window));
      clear_saturation(settled);
      if (case_windows[window][37:32] != gain) begin
        wanted_cycle.push_back(window_step(window));
        wanted_value.push_back(case_windows[window][37:32]);
        gain = case_windows[window][37:32];
      end
    end
    foreach (gain_change_cycle[index])
      if (gain_change_cycle[index] >= window_origin && gain_change_cycle[index] <= window_step(case_window_count - 1)) begin
        seen_cycle.push_back(gain_change_cycle[index]);
        seen_value.push_back(gain_change_value[index]);
      end
    if (seen_cycle != wanted_cycle || seen_value != wanted_value)
      fail($sformatf("case %s: %0d gain steps seen, %0d expected, or in other cycles", case_name, seen_cycle.size(),
                     wanted_cycle.size()));
    finish_case_checks();
    $display("saturation: case %s, %0d windows and %0d gain steps checked", case_name, case_window_count,
             wanted_cycle.size());
  endtask

  // ---------------------------------------------------------------------------
  // Test capture_mode
  // ---------------------------------------------------------------------------

  localparam logic [31:0] CAPTURE_MODE_CODE12  = 32'h00C3_5A96;
  localparam logic [31:0] CAPTURE_MODE_PROFILE = 32'h8B0C_1D2E;
  localparam logic [31:0] CAPTURE_MODE_TAP     = 32'h7E81_FF3C;

  logic [GAIN_BITS-1:0] answer_gain   = '0;
  int                   answer_cycles = 0;

  // One register port access on scan_clk, offered from the caller's time.
  // answer_cycles counts the rising edges until the response is seen, and
  // answer_gain keeps adc_gain from that cycle.
  task automatic scan_access(input bit write, input logic [12:0] address, input logic [31:0] data,
                             output logic [1:0] response, output logic [31:0] read_data);
    bit address_done;
    bit data_done;
    bit answered;
    address_done  = 1'b0;
    data_done     = !write;
    answered      = 1'b0;
    response      = RESPONSE_NONE;
    read_data     = '0;
    answer_cycles = 0;
    if (write) begin
      s_axi_awaddr   = address;
      s_axi_wdata    = data;
      s_axi_wstrb    = 4'hF;
      s_axi_awvalid  = 1'b1;
      s_axi_wvalid   = 1'b1;
      axi_write_open = 1'b1;
    end else begin
      s_axi_araddr  = address;
      s_axi_arvalid = 1'b1;
      axi_read_open = 1'b1;
    end
    for (int waited = 0; waited < AXI_TIMEOUT && !answered; waited++) begin
      scan_at(SCAN_SAMPLE_NS);
      if (write ? s_axi_bvalid : s_axi_rvalid) begin
        if (!(address_done && data_done))
          fail($sformatf("response before the address handshake of the access to %h", address));
        answered      = 1'b1;
        answer_cycles = waited;
        response      = write ? s_axi_bresp : s_axi_rresp;
        read_data     = s_axi_rdata;
        answer_gain   = adc_gain;
      end
      if (s_axi_awvalid && s_axi_awready) address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready) data_done = 1'b1;
      if (s_axi_arvalid && s_axi_arready) address_done = 1'b1;
      scan_at(SCAN_DRIVE_NS);
      if (address_done) begin
        s_axi_awvalid = 1'b0;
        s_axi_arvalid = 1'b0;
      end
      if (data_done) s_axi_wvalid = 1'b0;
    end
    if (!answered && write) fail($sformatf("write to %h has no response after %0d scan_clk cycles", address, AXI_TIMEOUT));
    if (!answered && !write) fail($sformatf("read of %h has no response after %0d scan_clk cycles", address, AXI_TIMEOUT));
    s_axi_awvalid  = 1'b0;
    s_axi_wvalid   = 1'b0;
    s_axi_arvalid  = 1'b0;
    axi_write_open = 1'b0;
    axi_read_open  = 1'b0;
  endtask

  task automatic scan_write(input logic [12:0] address, input logic [31:0] data, input logic [1:0] wanted,
                            input string what);
    logic [1:0]  response;
    logic [31:0] unused;
    scan_access(1'b1, address, data, response, unused);
    if (response !== wanted)
      fail($sformatf("%s: write of %h to %h answered %s, expected %s", what, data, address,
                     response_text(response), response_text(wanted)));
  endtask

  task automatic scan_read(input logic [12:0] address, input logic [31:0] wanted, input logic [1:0] wanted_response,
                           input string what);
    logic [1:0]  response;
    logic [31:0] data;
    scan_access(1'b0, address, '0, response, data);
    if (response !== wanted_response)
      fail($sformatf("%s: read of %h answered %s, expected %s", what, address, response_text(response),
                     response_text(wanted_response)));
    else if (response == RESP_OKAY && data !== wanted)
      fail($sformatf("%s: read of %h gave %h, expected %h", what, address, data, wanted));
  endtask

  // An access offered as a pin rises is served like the same access later
  function automatic void check_answer_cycles(input int seen, input int steady, input string what);
    if (seen != steady)
      fail($sformatf("%s answered after %0d scan_clk edges, %0d in steady operation", what, seen, steady));
  endfunction

  // Reset pins change in the low phase of scan_clk
  task automatic scan_pins(input bit bb_level, input bit cfg_level);
    scan_at(SCAN_PIN_NS);
    rst_bb_n  = bb_level;
    rst_cfg_n = cfg_level;
  endtask

  function automatic void check_port_closed(input string what);
    if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, cfg_irq} !== 6'b0)
      fail($sformatf("%s: awready %b wready %b arready %b bvalid %b rvalid %b cfg_irq %b, expected all 0", what,
                     s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, cfg_irq));
  endfunction

  function automatic void check_bb_outputs(input logic [GAIN_BITS-1:0] gain, input string what);
    if (adc_gain !== gain) fail($sformatf("%s: adc_gain %0d, expected %0d", what, adc_gain, gain));
    if ({fec_valid, fec_bit, fec_soft} !== '0)
      fail($sformatf("%s: fec outputs %s, expected 0", what, fec_text({fec_valid, fec_bit, fec_soft})));
  endfunction

  task automatic test_capture_mode();
    logic [12:0] profile_address;
    logic [12:0] tap_address;
    logic [1:0]  response;
    logic [31:0] data;
    int          first_write_cycles;
    int          gain_read_cycles;
    int          code_read_cycles;
    int          released;
    int          gain;
    profile_address = table_address(profile_index(SILENT_LINK, 5));
    tap_address     = table_address(tap_index(SILENT_LINK, 2));

    // test_mode rises with both pins low, and the functional clocks keep running
    reset_pins_direct = 1'b1;
    rst_bb_n          = 1'b0;
    rst_cfg_n         = 1'b0;
    test_mode         = 1'b1;
    scan_en           = 1'b0;
    scan_clock_on     = 1'b1;
    repeat (4) begin
      scan_at(SCAN_SAMPLE_NS);
      check_port_closed("both reset pins low");
      check_bb_outputs(AGC_GAIN_RESET, "both reset pins low");
    end

    // Both domains serve an access offered as the pins rise
    scan_pins(1'b1, 1'b1);
    scan_access(1'b1, ADDRESS_AGC_GAIN, 32'd13, response, data);
    if (response !== RESP_OKAY)
      fail($sformatf("AGC_GAIN write offered as both pins rise answered %s", response_text(response)));
    else if (answer_gain !== 6'd13)
      fail($sformatf("adc_gain %0d in the cycle that answers the AGC_GAIN write, expected 13", answer_gain));
    first_write_cycles = answer_cycles;

    // Registers and tables on scan_clk
    scan_read(ADDRESS_ID, DEVICE_ID, RESP_OKAY, "ID");
    scan_write(ADDRESS_CODE12, CAPTURE_MODE_CODE12, RESP_OKAY, "CODE12");
    scan_write(ADDRESS_IRQ_ENABLE, 32'hF, RESP_OKAY, "IRQ_ENABLE");
    scan_write(profile_address, CAPTURE_MODE_PROFILE, RESP_OKAY, "profile entry");
    scan_write(tap_address, CAPTURE_MODE_TAP, RESP_OKAY, "tap entry");
    scan_write(ADDRESS_CAPTURE, 32'h1, RESP_OKAY, "CAPTURE arm");
    scan_read(ADDRESS_CODE12, CAPTURE_MODE_CODE12 & register_mask(4), RESP_OKAY, "CODE12");
    code_read_cycles = answer_cycles;
    scan_read(ADDRESS_IRQ_ENABLE, 32'hF, RESP_OKAY, "IRQ_ENABLE");
    scan_read(profile_address, CAPTURE_MODE_PROFILE, RESP_OKAY, "profile entry");
    scan_read(tap_address, CAPTURE_MODE_TAP, RESP_OKAY, "tap entry");
    scan_read(ADDRESS_STATUS, 32'h1 << STATUS_CAPTURE_ARMED, RESP_OKAY, "STATUS armed");
    scan_read(ADDRESS_AGC_GAIN, 32'd13, RESP_OKAY, "AGC_GAIN");
    gain_read_cycles = answer_cycles;
    scan_write(ADDRESS_AGC_GAIN, 32'd13, RESP_OKAY, "AGC_GAIN again");
    check_answer_cycles(first_write_cycles, answer_cycles, "the AGC_GAIN write offered as both pins rose");

    // rst_bb_n alone resets the clk_bb domain before the next edge, and
    // clk_bb accesses issued meanwhile fail with no effect
    scan_pins(1'b0, 1'b1);
    scan_at(SCAN_SAMPLE_NS);
    check_bb_outputs(AGC_GAIN_RESET, "rst_bb_n low, before the next scan_clk edge");
    scan_read(ADDRESS_AGC_GAIN, 32'h0, RESP_SLVERR, "AGC_GAIN with rst_bb_n low");
    scan_write(profile_address, ~CAPTURE_MODE_PROFILE, RESP_SLVERR, "profile entry with rst_bb_n low");
    scan_write(ADDRESS_CAPTURE, 32'h1, RESP_SLVERR, "CAPTURE arm with rst_bb_n low");
    scan_read(ADDRESS_CODE12, CAPTURE_MODE_CODE12 & register_mask(4), RESP_OKAY, "CODE12 with rst_bb_n low");
    check_bb_outputs(AGC_GAIN_RESET, "rst_bb_n low");
    scan_pins(1'b1, 1'b1);
    scan_read(ADDRESS_AGC_GAIN, 32'(AGC_GAIN_RESET), RESP_OKAY, "AGC_GAIN offered as rst_bb_n rises");
    check_answer_cycles(answer_cycles, gain_read_cycles, "the AGC_GAIN read offered as rst_bb_n rose");
    scan_read(ADDRESS_STATUS, 32'h0, RESP_OKAY, "STATUS after rst_bb_n");
    scan_read(ADDRESS_CAPTURE, 32'h0, RESP_OKAY, "CAPTURE after rst_bb_n");
    scan_read(ADDRESS_FINGER_FLAGS, 32'h0, RESP_OKAY, "FINGER_FLAGS after rst_bb_n");
    scan_read(profile_address, CAPTURE_MODE_PROFILE, RESP_OKAY, "profile entry after rst_bb_n");
    scan_read(ADDRESS_IRQ_ENABLE, 32'hF, RESP_OKAY, "IRQ_ENABLE after rst_bb_n");

    // rst_cfg_n alone, falling during a table read, closes the port at once
    // and leaves the clk_bb domain running
    scan_write(ADDRESS_AGC_GAIN, 32'd21, RESP_OKAY, "AGC_GAIN before rst_cfg_n");
    s_axi_araddr  = tap_address;
    s_axi_arvalid = 1'b1;
    axi_read_open = 1'b1;
    for (int waited = 0; waited < AXI_TIMEOUT && !s_axi_arready; waited++) scan_at(SCAN_SAMPLE_NS);
    if (!s_axi_arready) fail("the tap read before rst_cfg_n is never taken");
    scan_at(SCAN_DRIVE_NS);
    s_axi_arvalid = 1'b0;
    repeat (2) scan_at(SCAN_DRIVE_NS);
    scan_pins(1'b1, 1'b0);
    scan_at(SCAN_SAMPLE_NS);
    check_port_closed("rst_cfg_n low, before the next scan_clk edge");
    repeat (4) begin
      scan_at(SCAN_SAMPLE_NS);
      check_port_closed("rst_cfg_n low");
      check_bb_outputs(6'd21, "rst_cfg_n low");
    end
    axi_read_open = 1'b0;
    scan_pins(1'b1, 1'b1);
    scan_read(ADDRESS_CODE12, 32'h0, RESP_OKAY, "CODE12 offered as rst_cfg_n rises");
    check_answer_cycles(answer_cycles, code_read_cycles, "the CODE12 read offered as rst_cfg_n rose");
    scan_read(ADDRESS_IRQ_ENABLE, 32'h0, RESP_OKAY, "IRQ_ENABLE after rst_cfg_n");
    scan_read(ADDRESS_AGC_THRESHOLD, AGC_THRESHOLD_RESET, RESP_OKAY, "AGC_THRESHOLD after rst_cfg_n");
    scan_read(tap_address, CAPTURE_MODE_TAP, RESP_OKAY, "tap entry after rst_cfg_n");
    scan_read(ADDRESS_AGC_GAIN, 32'd21, RESP_OKAY, "AGC_GAIN after rst_cfg_n");
    check_bb_outputs(6'd21, "after rst_cfg_n");

    // With all samples 0 the AGC raises the gain at the end of each window,
    // and the first window starts in the cycle in which rst_bb_n rises
    scan_write(ADDRESS_CONTROL, 32'h1, RESP_OKAY, "CONTROL agc_enable");
    scan_pins(1'b0, 1'b1);
    scan_pins(1'b1, 1'b1);
    released = scan_cycle;
    for (int offset = 0; offset < 2 * AGC_WINDOW + GAIN_STEP_CYCLES + 8; offset++) begin
      scan_at(SCAN_SAMPLE_NS);
      gain = int'(AGC_GAIN_RESET);
      if (scan_cycle - released + 1 >= GAIN_STEP_CYCLES) gain += (scan_cycle - released + 1 - GAIN_STEP_CYCLES) / AGC_WINDOW;
      if (adc_gain !== gain || {fec_valid, fec_bit, fec_soft} !== '0) begin
        check_bb_outputs(gain, $sformatf("scan_clk cycle %0d after rst_bb_n rose", scan_cycle - released));
        break;
      end
    end
    $display("capture_mode: %0d scan_clk cycles with test_mode 1 and scan_en 0, register reads answered after %0d edges",
             scan_cycle, code_read_cycles);
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin : main
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    drive_offset    = period_ns / 4.0;
    sample_offset   = period_ns * 3.0 / 4.0;
    cfg_sample_wait = period_ns * 3.0 / 2.0;

    rst_bb_n      = 1'b0;
    rst_cfg_n     = 1'b0;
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
    s_axi_bready  = 1'b1;
    s_axi_araddr  = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b1;
    foreach (table_known[index]) table_known[index] = 1'b0;
    foreach (table_shadow[index]) table_shadow[index] = '0;
    cfg_registers_reset();
    random_state = seed * 7919 + 17;

    bb_reset_from  = 0;
    bb_reset_until = 12;
    bb_reset_act   = bb_reset_from + RESET_ACT_EDGE;
    bb_reset_end   = bb_reset_until + RESET_END_EDGE;
    cfg_reset_from  = 0;
    cfg_reset_until = 12;
    cfg_reset_quiet = next_cfg_edge(1) + 2 * (RESET_QUIET_EDGE - 1);
    cfg_reset_act   = next_cfg_edge(1) + 2 * (RESET_ACT_EDGE - 1);
    cfg_reset_end   = next_cfg_edge(13) + 2 * (RESET_END_EDGE - 1);
    clocks_started  = 1'b1;
    $display("test %s, clk_bb period %0.3f ns", test_name, period_ns);
    wait_cycle(cfg_reset_end + 2);
    gain_last  = adc_gain;
    gain_change_cycle.push_back(cycle);
    gain_change_value.push_back(adc_gain);
    irq_last = (cfg_irq === 1'b1);
    irq_change_cycle.push_back(cycle);
    irq_change_value.push_back(irq_last);
    monitor_on = 1'b1;
    expect_quiet(cycle + 1, cycle + 8);

    case (test_name)
      "workload":     test_workload();
      "delays":       test_delays();
      "review":       test_review();
      "requests":     test_requests();
      "reset_bb":     test_reset_bb();
      "reset_cfg":    test_reset_cfg();
      "reset_both":   test_reset_both();
      "registers":    test_registers();
      "capture":      test_capture();
      "agc": begin
        test_agc();
        reset_both(12);
        test_saturation();
      end
      "profiles":     test_profiles();
      "capture_mode": test_capture_mode();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycle(cycle + 8);
    foreach (fec_expect[at])
      if (at < cycle) fail($sformatf("bench: expectation for cycle %0d never checked", at));
    finish_run();
  end

  initial begin : watchdog
    wait (clocks_started);
    repeat (WATCHDOG_CYCLES) @(posedge clk_bb);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, WATCHDOG_CYCLES));
    finish_run();
  end

endmodule
