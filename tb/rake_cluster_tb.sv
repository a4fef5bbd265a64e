// =============================================================================
// rake_cluster_tb.sv
// Self-checking bench of the finger-cluster partition
// =============================================================================

`timescale 1ns / 1ps

module rake_cluster_tb;

  import rake_pkg::*;

  // ---------------------------------------------------------------------------
  // Bench limits
  // ---------------------------------------------------------------------------

  localparam int CASE_CYCLES_MAX = 4096;
  localparam int CASE_LOADS_MAX  = 64;
  localparam int LOAD_LEAD       = 2;
  localparam int RESET_CYCLES    = 4;
  localparam int WATCHDOG_CYCLES = 100000;
  localparam int ERRORS_SHOWN    = 60;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic                      clk_bb;
  logic                      rst_n;
  logic                      test_mode;
  logic                      scan_en;
  logic [1:0]                scan_in;
  logic [1:0]                scan_out;
  logic [WORD_BITS-1:0]      sample_in;
  logic                      load_valid;
  logic [LOAD_ADDR_BITS-1:0] load_addr;
  logic [LOAD_DATA_BITS-1:0] load_data;
  logic [CLUSTER_BITS-1:0]   sum_slot0;
  logic [CLUSTER_BITS-1:0]   sum_slot1;

  rake_cluster dut (
    .clk_bb     (clk_bb),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .sample_in  (sample_in),
    .load_valid (load_valid),
    .load_addr  (load_addr),
    .load_data  (load_data),
    .sum_slot0  (sum_slot0),
    .sum_slot1  (sum_slot1)
  );

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------

  real     period_ns      = 8.333;
  realtime drive_offset   = 2.0;
  realtime sample_offset  = 6.0;
  string   test_name      = "workload";
  bit      clocks_started = 0;
  bit      monitor_on     = 0;
  int      cycle          = 0;
  int      error_count    = 0;
  int      compared       = 0;

  // ---------------------------------------------------------------------------
  // Clock
  // ---------------------------------------------------------------------------

  initial begin : clock_source
    clk_bb = 1'b0;
    wait (clocks_started);
    forever begin
      #(period_ns / 2.0);
      cycle  = cycle + 1;
      clk_bb = 1'b1;
      #(period_ns / 2.0);
      clk_bb = 1'b0;
    end
  end

  task automatic next_cycle();
    @(posedge clk_bb);
    #(drive_offset);
  endtask

  task automatic wait_cycle(input int target);
    while (cycle < target) next_cycle();
  endtask

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= ERRORS_SHOWN) $display("ERROR cycle %0d: %s", cycle, message);
    else if (error_count == ERRORS_SHOWN + 1) $display("ERROR cycle %0d: further errors are counted only", cycle);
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
  // Driver
  // ---------------------------------------------------------------------------

  // Scheduled inputs by cycle; absent cycles drive zeros
  logic [27:0]          load_plan   [int];
  logic [WORD_BITS-1:0] sample_plan [int];
  int                   reset_from  = -1;
  int                   reset_to    = -1;

  task automatic drive_cycle();
    logic [27:0] word;

    // The simulator may evaluate both arms of a ?: and creates a missing
    // entry on any read, filled with the start value, so reads stay in ifs.
    if (load_plan.exists(cycle)) word = load_plan[cycle];
    else word = 28'h0;
    rst_n      = !(cycle >= reset_from && cycle < reset_to);
    load_valid = word[27];
    load_addr  = word[26:24];
    load_data  = word[23:0];
    if (sample_plan.exists(cycle)) sample_in = sample_plan[cycle];
    else sample_in = '0;
    if (load_plan.exists(cycle)) load_plan.delete(cycle);
    if (sample_plan.exists(cycle)) sample_plan.delete(cycle);
  endtask

  initial begin : driver
    wait (clocks_started);
    forever begin
      next_cycle();
      drive_cycle();
    end
  end

  function automatic void schedule_load(input int at, input logic [2:0] address, input logic [23:0] data);
    if (at <= cycle) fail($sformatf("bench: load word for cycle %0d scheduled late", at));
    load_plan[at] = {1'b1, address, data};
  endfunction

  function automatic void schedule_reset(input int from, input int to);
    if (from <= cycle) fail($sformatf("bench: reset at cycle %0d scheduled late", from));
    reset_from = from;
    reset_to   = to;
  endfunction

  // ---------------------------------------------------------------------------
  // Monitor
  // ---------------------------------------------------------------------------

  logic [35:0] sum_expect [int];

  task automatic monitor_cycle();
    logic [35:0] wanted;
    if ($isunknown({sum_slot1, sum_slot0})) begin
      fail($sformatf("unknown sum %h %h", sum_slot1, sum_slot0));
      return;
    end
    if (!sum_expect.exists(cycle)) return;
    wanted = sum_expect[cycle];
    sum_expect.delete(cycle);
    compared++;
    if ({sum_slot1, sum_slot0} !== wanted)
      fail($sformatf("sums %0d, %0d, expected %0d, %0d", $signed(sum_slot0), $signed(sum_slot1),
                     $signed(wanted[17:0]), $signed(wanted[35:18])));
  endtask

  initial begin : monitor
    wait (clocks_started);
    forever begin
      @(posedge clk_bb);
      #(sample_offset);
      if (monitor_on) monitor_cycle();
    end
  end

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------

  logic [31:0]          case_params   [0:3];
  logic [27:0]          case_loads    [0:CASE_LOADS_MAX-1];
  logic [WORD_BITS-1:0] case_stimulus [0:CASE_CYCLES_MAX-1];
  logic [39:0]          case_expected [0:CASE_CYCLES_MAX-1];
  string                case_name  = "";
  int                   case_words = 0;
  int                   case_cycles = 0;
  int                   case_checked = 0;

  task automatic load_case(input string name);
    string folder;
    case_name = name;
    folder    = {"tests/cases/", name, "/"};
    $readmemh({folder, "params.hex"}, case_params);
    case_words  = case_params[0];
    case_cycles = case_params[1];
    if (case_words > CASE_LOADS_MAX || case_cycles > CASE_CYCLES_MAX || case_cycles <= 0) begin
      fail($sformatf("case %s: %0d load words and %0d cycles exceed the bench", name, case_words, case_cycles));
      finish_run();
    end
    $readmemh({folder, "load.hex"}, case_loads);
    $readmemh({folder, "stimulus.hex"}, case_stimulus);
    $readmemh({folder, "expected.hex"}, case_expected);
  endtask

  // Load words end two cycles before stimulus line 0, whose cycle is base
  task automatic play_case(input string name, input int first_load, output int base);
    load_case(name);
    base         = first_load + case_words - 1 + LOAD_LEAD;
    case_checked = 0;
    for (int word = 0; word < case_words; word++)
      schedule_load(first_load + word, case_loads[word][26:24], case_loads[word][23:0]);
    for (int line = 0; line < case_cycles; line++) begin
      sample_plan[base + line] = case_stimulus[line];
      if (case_expected[line][36]) begin
        sum_expect[base + line] = case_expected[line][35:0];
        case_checked++;
      end
    end
    $display("case %s: %0d load words from cycle %0d, %0d cycles from cycle %0d, %0d compared",
             name, case_words, first_load, case_cycles, base, case_checked);
  endtask

  task automatic finish_case(input int base, input int previous);
    wait_cycle(base + case_cycles + 1);
    if (compared - previous != case_checked)
      fail($sformatf("case %s: %0d of %0d lines compared", case_name, compared - previous, case_checked));
  endtask

  task automatic reset_and_play(input string name);
    int base;
    int previous;
    schedule_reset(cycle + 2, cycle + 2 + RESET_CYCLES);
    wait_cycle(reset_to);
    previous = compared;
    play_case(name, cycle + 1, base);
    finish_case(base, previous);
  endtask

  // ---------------------------------------------------------------------------
  // Sums of the datapath rules, for configurations the bench draws itself
  // ---------------------------------------------------------------------------

  logic [WORD_BITS-1:0] sample_log  [int];
  logic [23:0]          config_word [0:7];
  int                   random_state = 12345;

  function automatic logic [31:0] next_random();
    logic [31:0] x;
    random_state = random_state + 32'h9E37_79B9;
    x = random_state;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic int code_value(input logic [1:0] code);
    if (code == 2'b01) return 1;
    if (code == 2'b11) return -1;
    return 0;
  endfunction

  function automatic int component(input int index, input bit quadrature);
    logic [7:0] chip;
    chip = '0;
    if (sample_log.exists(index / CHIPS_PER_WORD))
      chip = sample_log[index / CHIPS_PER_WORD][8 * (index % CHIPS_PER_WORD) +: 8];
    return quadrature ? int'($signed(chip[7:4])) : int'($signed(chip[3:0]));
  endfunction

  function automatic logic [35:0] reference_sums(input int reference);
    int sums [0:1];
    int half_i;
    int half_q;
    int first;
    int code;
    int chip;
    bit rate6;
    rate6   = config_word[LOAD_MODE][8];
    sums[0] = 0;
    sums[1] = 0;
    for (int finger = 0; finger < FINGERS_PER_CLUSTER; finger++) begin
      if (!config_word[finger][21]) continue;
      first = CHIPS_PER_WORD * (reference - config_word[LOAD_MODE][7:0]) - config_word[finger][20:16];
      for (int half = 0; half < 2; half++) begin
        half_i = 0;
        half_q = 0;
        for (int position = 0; position < 6; position++) begin
          if (rate6) code = code_value(config_word[LOAD_CODE6][2 * position +: 2]);
          else code = code_value(config_word[LOAD_CODE12][2 * (position + 6 * half) +: 2]);
          chip    = first + position + 6 * half;
          half_i += code * component(chip, 1'b0);
          half_q += code * component(chip, 1'b1);
        end
        sums[half] += half_i * $signed(config_word[finger][7:0]) + half_q * $signed(config_word[finger][15:8]);
      end
    end
    if (!rate6) begin
      sums[0] = sums[0] + sums[1];
      sums[1] = 0;
    end
    return {18'(sums[1]), 18'(sums[0])};
  endfunction

  // Each configuration is loaded while random words stream, then its sums
  // are compared for every reference word with no load word from two
  // cycles before it until its sums leave.
  task automatic random_configurations(input int count, input int largest_base);
    localparam int SETTLE = 2;
    localparam int DEPTH  = 8;
    int          stream_from;
    int          load_from;
    int          check_from;
    int          check_to;
    int          base;
    int          previous;
    int          checked;
    logic [31:0] word;
    logic [23:0] words [0:7];
    stream_from = cycle + 2;
    load_from   = stream_from + 2;
    previous    = compared;
    checked     = 0;
    for (int address = 0; address < 8; address++) config_word[address] = '0;
    for (int number = 0; number < count; number++) begin
      for (int address = 0; address < 8; address++) begin
        word = next_random();
        if (address < 4) word = {10'b0, word[21] | (number % 3 == 0), 5'(word[20:16] % (MAX_OFFSET + 1)), word[15:0]};
        if (address == LOAD_MODE) word = {23'b0, word[8], 8'(word[7:0] % (largest_base + 1))};
        words[address] = word[23:0];
      end
      for (int address = 0; address < 8; address++) begin
        schedule_load(load_from + address, 3'(address), words[address]);
        if (address != 7 && !(address < 4 && address >= FINGERS_PER_CLUSTER)) config_word[address] = words[address];
      end
      base       = config_word[LOAD_MODE][7:0];
      check_from = load_from + 7 + SETTLE;
      if (check_from < stream_from + base + 2) check_from = stream_from + base + 2;
      check_to   = load_from + 8 + 40;
      for (int at = load_from; at < check_to + DEPTH + 8; at++) begin
        sample_plan[at] = {next_random(), next_random(), next_random()};
        sample_log[at]  = sample_plan[at];
      end
      for (int reference = check_from; reference < check_to; reference++) begin
        sum_expect[reference + DEPTH] = reference_sums(reference);
        checked++;
      end
      load_from = check_to + DEPTH + 7;
    end
    wait_cycle(load_from + 8);
    if (compared - previous != checked)
      fail($sformatf("random configurations: %0d of %0d lines compared", compared - previous, checked));
    $display("random configurations: %0d, %0d lines compared", count, checked);
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  task automatic test_workload();
    reset_and_play("cluster_workload");
    reset_and_play("cluster_reload");
    schedule_reset(cycle + 2, cycle + 2 + RESET_CYCLES);
    wait_cycle(reset_to);
    random_configurations(16, 30);
  endtask

  task automatic test_delays();
    reset_and_play("cluster_delay0");
    reset_and_play("cluster_delay1");
    reset_and_play("cluster_delay254");
    reset_and_play("cluster_delay255");
    random_configurations(12, 255);
    $display("COVER R4 partition bases 0, 1, 254 and 255 with every filled line compared");
  endtask

  // Before the reset every address holds a word unlike the case's, so that a
  // load word lost in the first cycle after the reset shows in the sums.
  task automatic test_reset();
    int base;
    int previous;
    int reset_at;
    int poison_at;
    reset_and_play("cluster_workload");
    play_case("cluster_workload", cycle + 1, base);
    reset_at  = base + case_cycles / 2;
    poison_at = reset_at - 12;
    wait_cycle(poison_at - 2);
    for (int at = poison_at; at < base + case_cycles; at++) begin
      if (sum_expect.exists(at)) sum_expect.delete(at);
      if (at > reset_at && sample_plan.exists(at)) sample_plan.delete(at);
    end
    for (int address = 0; address < 8; address++)
      schedule_load(poison_at + address, 3'(address), 24'h2A_5A5A ^ 24'(address * 24'h01_1111));
    schedule_reset(reset_at, reset_at + RESET_CYCLES);
    wait_cycle(poison_at);
    previous = compared;
    play_case("cluster_workload", reset_at + RESET_CYCLES, base);
    finish_case(base, previous);
    $display("COVER R7 rst_n mid-stream, a load in the first cycle after it, sums compared again");
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin : main
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    drive_offset  = period_ns / 4.0;
    sample_offset = period_ns * 3.0 / 4.0;
    rst_n      = 1'b0;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    sample_in  = '0;
    load_valid = 1'b0;
    load_addr  = '0;
    load_data  = '0;
    reset_from = 0;
    reset_to   = 8;
    clocks_started = 1'b1;
    $display("test %s, clk_bb period %0.3f ns", test_name, period_ns);
    wait_cycle(reset_to + 1);
    monitor_on = 1'b1;

    case (test_name)
      "workload": test_workload();
      "delays":   test_delays();
      "reset":    test_reset();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    foreach (sum_expect[at])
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
