# ==============================================================================
# tb.patch
# Saturation flag tests over the release 1.2 bench
# ==============================================================================

diff --git a/tb/faial_rake_tb.sv b/tb/faial_rake_tb.sv
index 946eb6b..05ba332 100644
--- a/tb/faial_rake_tb.sv
+++ b/tb/faial_rake_tb.sv
@@ -31,6 +31,7 @@ module faial_rake_tb;
 
   localparam int STATUS_STOP_IGNORED    = 1;
   localparam int STATUS_FINGER_DISABLED = 2;
+  localparam int STATUS_SATURATION      = 4;
   localparam int STATUS_PACKET_ACTIVE   = 8;
   localparam int STATUS_CAPTURE_ARMED   = 9;
 
@@ -73,11 +74,12 @@ module faial_rake_tb;
   // Bench limits
   // ---------------------------------------------------------------------------
 
-  localparam int CASE_CYCLES_MAX = 1 << 16;
-  localparam int CASE_SETUP_MAX  = 4096;
-  localparam int AXI_TIMEOUT     = 400;
-  localparam int WATCHDOG_CYCLES = 300000;
-  localparam int ERRORS_SHOWN    = 60;
+  localparam int CASE_CYCLES_MAX  = 1 << 16;
+  localparam int CASE_SETUP_MAX   = 4096;
+  localparam int CASE_WINDOWS_MAX = 64;
+  localparam int AXI_TIMEOUT      = 400;
+  localparam int WATCHDOG_CYCLES  = 300000;
+  localparam int ERRORS_SHOWN     = 60;
 
   // ---------------------------------------------------------------------------
   // Design under test
@@ -466,6 +468,11 @@ module faial_rake_tb;
   logic [5:0]  gain_change_value [$];
   logic [5:0]  gain_last = '0;
 
+  // cfg_irq is recorded at every clk_bb sample point
+  int irq_change_cycle [$];
+  bit irq_change_value [$];
+  bit irq_last = 1'b0;
+
   // Writers and readers in flight, for stray responses
   bit axi_write_open  = 0;
   bit axi_read_open   = 0;
@@ -502,6 +509,11 @@ module faial_rake_tb;
       gain_change_value.push_back(adc_gain);
       gain_last = adc_gain;
     end
+    if ((cfg_irq === 1'b1) != irq_last) begin
+      irq_change_cycle.push_back(cycle);
+      irq_change_value.push_back(cfg_irq === 1'b1);
+      irq_last = (cfg_irq === 1'b1);
+    end
   endtask
 
   task automatic monitor_clk_cfg();
@@ -583,6 +595,21 @@ module faial_rake_tb;
     return 1'b0;
   endfunction
 
+  function automatic bit irq_at(input int at);
+    bit value;
+    value = irq_change_value[0];
+    foreach (irq_change_cycle[index])
+      if (irq_change_cycle[index] <= at) value = irq_change_value[index];
+    return value;
+  endfunction
+
+  // First cycle in [from, to) with cfg_irq at value, or -1
+  function automatic int irq_first(input bit value, input int from, input int to);
+    for (int at = from; at < to; at++)
+      if (irq_at(at) == value) return at;
+    return -1;
+  endfunction
+
   // ---------------------------------------------------------------------------
   // Shadows of the tables and clk_cfg registers
   // ---------------------------------------------------------------------------
@@ -613,7 +640,7 @@ module faial_rake_tb;
   function automatic logic [31:0] register_mask(input int index);
     case (index)
       1:       return 32'h0000_0001;
-      3:       return 32'h0000_000F;
+      3:       return 32'h0000_001F;
       4:       return 32'h00FF_FFFF;
       5:       return 32'h0000_0FFF;
       6:       return 32'h0000_0F0F;
@@ -1252,6 +1279,8 @@ module faial_rake_tb;
   logic [31:0] case_params   [0:7];
   logic [47:0] case_setup    [0:CASE_SETUP_MAX-1];
   logic [15:0] case_expected [0:CASE_CYCLES_MAX-1];
+  logic [43:0] case_windows  [0:CASE_WINDOWS_MAX-1];
+  int          case_window_count = 0;
   string       case_name   = "";
   int          case_writes = 0;
   int          case_cycles = 0;
@@ -1285,6 +1314,14 @@ module faial_rake_tb;
     if (case_writes > 0) $readmemh({folder, "setup.hex"}, case_setup);
     $readmemh({folder, "stimulus.hex"}, case_stimulus);
     $readmemh({folder, "expected.hex"}, case_expected);
+
+    // Params line 6 counts the AGC windows of a case that lists them
+    case_window_count = case_params[6] == 32'hFFFF_FFFF ? 0 : case_params[6];
+    if (case_window_count > CASE_WINDOWS_MAX || case_window_count * AGC_WINDOW > case_cycles) begin
+      fail($sformatf("case %s: %0d windows exceed the bench or the stimulus", name, case_window_count));
+      finish_run();
+    end
+    if (case_window_count > 0) $readmemh({folder, "windows.hex"}, case_windows);
     $display("case %s: %0d setup writes, %0d cycles", name, case_writes, case_cycles);
   endtask
 
@@ -2630,6 +2667,385 @@ module faial_rake_tb;
     read_expect(ADDRESS_AGC_GAIN, 32'd20, 32'hFFFF_FFFF, "AGC_GAIN once idle");
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Test agc, saturation flag
+  // ---------------------------------------------------------------------------
+
+  // cfg_irq is a clk_cfg output, so it may follow STATUS up to one clk_cfg
+  // cycle late, seen at a clk_bb sample point
+  localparam int IRQ_LAG_MAX = 3;
+
+  localparam logic [31:0] STATUS_SATURATION_BIT = 32'h1 << STATUS_SATURATION;
+
+  localparam logic [7:0] ONE_SATURATED_CHIP = 8'h37;
+  localparam logic [7:0] TWO_SATURATED_CHIP = 8'h87;
+  localparam logic [7:0] NEUTRAL_CHIP       = 8'h33;
+
+  // First cycle of window 0 after the last clk_bb reset
+  int window_origin = 0;
+
+  function automatic int window_first(input int window);
+    return window_origin + AGC_WINDOW * window;
+  endfunction
+
+  // Cycle in which the flag and gain step of a window are first seen
+  function automatic int window_step(input int window);
+    return window_first(window) + AGC_WINDOW - 1 + GAIN_STEP_CYCLES;
+  endfunction
+
+  // First window that starts lead cycles from now or later
+  function automatic int next_window(input int lead);
+    return (cycle + lead - window_origin + AGC_WINDOW - 1) / AGC_WINDOW;
+  endfunction
+
+  // A word with count saturated values, 0 to 24, and no low one
+  function automatic logic [WORD_BITS-1:0] saturated_word(input int count);
+    logic [WORD_BITS-1:0] word;
+    for (int chip = 0; chip < CHIPS_PER_WORD; chip++)
+      if (chip < count / 2) word[8*chip +: 8] = TWO_SATURATED_CHIP;
+      else if (chip == count / 2 && count % 2 == 1) word[8*chip +: 8] = ONE_SATURATED_CHIP;
+      else word[8*chip +: 8] = NEUTRAL_CHIP;
+    return word;
+  endfunction
+
+  // Clears STATUS.saturation and gives the first cycle from which cfg_irq
+  // must show the flag clear
+  task automatic clear_saturation(output int settled);
+    write_register(ADDRESS_STATUS, STATUS_SATURATION_BIT);
+    settled = cycle + IRQ_LAG_MAX + 1;
+  endtask
+
+  // From cycle from, with the flag clear and IRQ_ENABLE[4] set, a window
+  // sets the flag at its step or never, and moves the gain there to gain or
+  // leaves it. cfg_irq follows the flag. Ends with STATUS read back.
+  task automatic check_window(input int window, input bit flag, input int gain, input int from,
+                              input string what);
+    int step;
+    int rise;
+    step = window_step(window);
+    if (step - from < 8) fail($sformatf("bench: %s checked from cycle %0d, too near its step %0d", what, from, step));
+    wait_cycle(step + IRQ_LAG_MAX + 2);
+    if (gain_changed_between(from, step))
+      fail($sformatf("%s: adc_gain moved before the step of the window", what));
+    if (gain_before(step + 1) != gain)
+      fail($sformatf("%s: adc_gain %0d in the step cycle %0d, expected %0d", what, gain_before(step + 1), step, gain));
+    if (gain_changed_between(step + 1, cycle))
+      fail($sformatf("%s: adc_gain moved after the step cycle %0d", what, step));
+    rise = irq_first(1'b1, from, cycle);
+    if (flag) begin
+      if (rise < step || rise > step + IRQ_LAG_MAX)
+        fail($sformatf("%s: cfg_irq rose in cycle %0d, expected from the step cycle %0d within %0d cycles",
+                       what, rise, step, IRQ_LAG_MAX));
+      else if (irq_first(1'b0, rise, cycle) >= 0)
+        fail($sformatf("%s: cfg_irq fell after it rose in cycle %0d", what, rise));
+    end else if (rise >= 0) begin
+      fail($sformatf("%s: cfg_irq high in cycle %0d with no enabled flag", what, rise));
+    end
+    check_status(32'(flag) << STATUS_SATURATION, STATUS_SATURATION_BIT, what);
+  endtask
+
+  // Saturated values in every cycle of one window, none after it
+  function automatic void one_window(input int window, input int count);
+    set_adc(window_first(window), ADC_CONSTANT, saturated_word(count));
+    set_adc(window_first(window + 1), ADC_CONSTANT, saturated_word(0));
+  endfunction
+
+  function automatic int gain_now();
+    return gain_before(cycle + 1);
+  endfunction
+
+  // A clearing write raced against a set, one window for each issue cycle,
+  // from a clear that ends before the step to one issued after it. Writes
+  // are issued a clk_cfg cycle apart, and parity puts the steps on even or
+  // odd clk_bb cycles, so one of both sweeps clears in the step cycle
+  // itself. A flag left clear must have been seen set at cfg_irq, else the
+  // clear won. A set of one cycle may not reach a cfg_irq that lags by more
+  // than one cycle, so such a sweep lets its first cleared run go unseen.
+  task automatic race_sweep(input int parity, input int duration, output bit checked);
+    int          from;
+    int          window;
+    int          step;
+    int          settled;
+    int          issued;
+    int          issue_cycle [0:63];
+    int          step_cycle  [0:63];
+    int          rise;
+    int          lag;
+    int          offsets;
+    bit          kept [0:63];
+    bit          seen [0:63];
+    string       pattern;
+    logic [1:0]  response;
+    bit          answered;
+    logic [31:0] data;
+    from = cycle + 3;
+    if ((from + RESET_LOW_CYCLES + RESET_END_EDGE + AGC_WINDOW - 1 + GAIN_STEP_CYCLES) % 2 != parity) from++;
+    schedule_bb_reset(from, from + RESET_LOW_CYCLES);
+    window_origin = bb_reset_end;
+    offsets = (duration + 8) / 2 + 1;
+    if (offsets > 64) offsets = 64;
+    lag     = -1;
+    pattern = "";
+    window  = 1;
+    for (int offset = 0; offset < offsets; offset++) begin
+      step = window_step(window);
+      wait_cycle(step - AGC_WINDOW + IRQ_LAG_MAX + 2);
+      clear_saturation(settled);
+      wait_cfg_cycle(step - duration - 4 + 2 * offset);
+      issued              = cycle;
+      issue_cycle[offset] = issued;
+      step_cycle[offset]  = step;
+      axi_write_aligned(ADDRESS_STATUS, STATUS_SATURATION_BIT, 4'hF, response, answered);
+      if (response !== RESP_OKAY) fail($sformatf("STATUS clear racing a set answered %s", response_text(response)));
+      wait_cycle(step + IRQ_LAG_MAX + 2);
+      read_register(ADDRESS_STATUS, data);
+      kept[offset] = data[STATUS_SATURATION];
+      rise = irq_first(1'b1, settled, cycle);
+      seen[offset] = rise >= step;
+      if (rise >= 0 && rise < step)
+        fail($sformatf("cfg_irq rose in cycle %0d, before the step cycle %0d", rise, step));
+      if (offset == 0) lag = rise - step;
+      pattern = {pattern, kept[offset] ? "1" : "0"};
+      window++;
+    end
+    $display("saturation: steps on %s cycles, cfg_irq %0d cycles after a step, flag after clears issued at step %0d to step + %0d: %s",
+             parity ? "odd" : "even", lag, issue_cycle[0] - step_cycle[0], issued - step, pattern);
+    if (lag < 0 || lag > IRQ_LAG_MAX) fail($sformatf("cfg_irq rose %0d cycles after a step", lag));
+    if (!kept[0]) fail("a clear that ended before the step left the flag clear");
+    if (kept[offsets - 1]) fail("a clear issued after the step left the flag set");
+    for (int offset = 1; offset < offsets; offset++)
+      if (kept[offset] && !kept[offset - 1]) fail("the flag is kept by a later clear and lost by an earlier one");
+    checked = lag <= 1;
+    for (int offset = 1; offset < offsets; offset++)
+      if (!kept[offset] && !seen[offset] && (checked || !kept[offset - 1]))
+        fail($sformatf("a clear issued in cycle %0d won over the set in its step cycle %0d", issue_cycle[offset],
+                       step_cycle[offset]));
+  endtask
+
+  // The windows file agrees with the stimulus and AGC_THRESHOLD.saturated
+  task automatic check_window_file();
+    int         count;
+    logic [3:0] value;
+    for (int window = 0; window < case_window_count; window++) begin
+      count = 0;
+      for (int line = AGC_WINDOW * window; line < AGC_WINDOW * (window + 1); line++)
+        for (int part = 0; part < 2 * CHIPS_PER_WORD; part++) begin
+          value = case_stimulus[line][4 * part +: 4];
+          if (value == 4'h7 || value == 4'h8) count++;
+        end
+      if (count != case_windows[window][31:16])
+        fail($sformatf("case %s window %0d: windows.hex gives %0d saturated values, the stimulus %0d", case_name,
+                       window, case_windows[window][31:16], count));
+      if (case_windows[window][40] != (count > register_shadow[7][12:0]))
+        fail($sformatf("case %s window %0d: windows.hex gives flag %0d for %0d saturated values at threshold %0d",
+                       case_name, window, case_windows[window][40], count, register_shadow[7][12:0]));
+    end
+  endtask
+
+  task automatic test_saturation();
+    int          window;
+    int          settled;
+    int          start;
+    int          stop;
+    int          from;
+    int          gain;
+    int          duration;
+    int          wanted_cycle [$];
+    int          wanted_value [$];
+    int          seen_cycle   [$];
+    int          seen_value   [$];
+    bit          checked_even;
+    bit          checked_odd;
+    logic [1:0]  response;
+    bit          answered;
+
+    // Random samples of the test before leave a flag that is cleared once
+    // the quiet windows begin
+    window_origin = bb_reset_end;
+    window = next_window(4);
+    set_adc(window_first(window), ADC_CONSTANT, saturated_word(0));
+    write_register(ADDRESS_SCALE, 32'h0000_0300);
+    prepare_silent_link(SILENT_LINK, 16'h0000);
+    write_register(ADDRESS_AGC_THRESHOLD, {16'd8191, 16'd255});
+
+    // IRQ_ENABLE[4] with byte strobes
+    write_register(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF);
+    read_expect(ADDRESS_IRQ_ENABLE, 32'h1F, 32'hFFFF_FFFF, "IRQ_ENABLE after all ones");
+    write_expect(ADDRESS_IRQ_ENABLE, 32'h0, 4'b1110, RESP_OKAY);
+    read_expect(ADDRESS_IRQ_ENABLE, 32'h1F, 32'hFFFF_FFFF, "IRQ_ENABLE after zeros outside byte 0");
+    write_expect(ADDRESS_IRQ_ENABLE, 32'hFFFF_FF0F, 4'b0001, RESP_OKAY);
+    read_expect(ADDRESS_IRQ_ENABLE, 32'h0F, 32'hFFFF_FFFF, "IRQ_ENABLE after 0F in byte 0");
+    write_expect(ADDRESS_IRQ_ENABLE, 32'h0000_0010, 4'b0001, RESP_OKAY);
+    read_expect(ADDRESS_IRQ_ENABLE, 32'h10, 32'hFFFF_FFFF, "IRQ_ENABLE after 10 in byte 0");
+    wait_cycle(window_first(window) + GAIN_STEP_CYCLES + 1);
+    clear_saturation(settled);
+
+    // Over the threshold with the AGC enabled, no packet since the reset
+    write_register(ADDRESS_CONTROL, 32'h1);
+    for (int pass = 0; pass < 2; pass++) begin
+      gain   = gain_now();
+      window = next_window(8);
+      one_window(window, 1);
+      check_window(window, 1'b1, gain - 1, settled,
+                   $sformatf("256 saturated values at threshold 255, AGC enabled, pass %0d", pass));
+      clear_saturation(settled);
+    end
+
+    // With the AGC disabled at a manual gain of 20, and at a gain of 0
+    manual_gain(20);
+    settled = cycle;
+    window  = next_window(8);
+    one_window(window, 1);
+    check_window(window, 1'b1, 20, settled, "256 saturated values at threshold 255, AGC disabled");
+    clear_saturation(settled);
+    manual_gain(0);
+    settled = cycle;
+    for (int enable = 1; enable >= 0; enable--) begin
+      write_register(ADDRESS_CONTROL, 32'(enable));
+      window = next_window(8);
+      one_window(window, 1);
+      check_window(window, 1'b1, 0, settled, $sformatf("saturated at gain 0, agc_enable %0d", enable));
+      clear_saturation(settled);
+    end
+
+    // At the threshold nothing is set, the full count of 6144 included
+    manual_gain(20);
+    settled = cycle;
+    write_register(ADDRESS_CONTROL, 32'h1);
+    write_register(ADDRESS_AGC_THRESHOLD, {16'd8191, 16'd256});
+    window = next_window(8);
+    set_adc(window_first(window), ADC_CONSTANT, saturated_word(1));
+    set_adc(window_first(window + 1), ADC_CONSTANT, saturated_word(24));
+    one_window(window + 2, 24);
+    check_window(window, 1'b0, 20, settled, "256 saturated values at threshold 256");
+    write_register(ADDRESS_AGC_THRESHOLD, {16'd8191, 16'd6144});
+    check_window(window + 1, 1'b0, 20, settled, "6144 saturated values at threshold 6144");
+    write_register(ADDRESS_AGC_THRESHOLD, {16'd8191, 16'd6143});
+    check_window(window + 2, 1'b1, 19, settled, "6144 saturated values at threshold 6143");
+
+    // Only a 1 in bit 4 of byte 0 clears the flag
+    write_register(ADDRESS_STATUS, 32'h0000_000F);
+    check_status(STATUS_SATURATION_BIT, STATUS_SATURATION_BIT, "after writing 1 to STATUS[3:0]");
+    write_register(ADDRESS_STATUS, 32'h0);
+    check_status(STATUS_SATURATION_BIT, STATUS_SATURATION_BIT, "after writing 0");
+    write_register(ADDRESS_STATUS, ~STATUS_SATURATION_BIT);
+    check_status(STATUS_SATURATION_BIT, STATUS_SATURATION_BIT, "after writing 1 to every other bit");
+    write_expect(ADDRESS_STATUS, 32'hFFFF_FFFF, 4'b1110, RESP_OKAY);
+    check_status(STATUS_SATURATION_BIT, STATUS_SATURATION_BIT, "after writing ones outside byte 0");
+
+    // cfg_irq follows IRQ_ENABLE[4]
+    check_irq(1'b1, "flag set, IRQ_ENABLE[4]");
+    write_register(ADDRESS_IRQ_ENABLE, 32'h0);
+    check_irq(1'b0, "flag set, no enable");
+    write_register(ADDRESS_IRQ_ENABLE, 32'h0F);
+    check_irq(1'b0, "flag set, the other enables");
+    write_register(ADDRESS_IRQ_ENABLE, 32'h1F);
+    check_irq(1'b1, "flag set, every enable");
+    write_register(ADDRESS_IRQ_ENABLE, 32'h10);
+    check_irq(1'b1, "flag set, IRQ_ENABLE[4] again");
+    write_expect(ADDRESS_STATUS, STATUS_SATURATION_BIT, 4'b0001, RESP_OKAY);
+    settled = cycle + IRQ_LAG_MAX + 1;
+    check_status(32'h0, STATUS_SATURATION_BIT, "after writing 1 to bit 4 in byte 0");
+    check_irq(1'b0, "flag cleared");
+
+    // Between packets, with the regions closed after one
+    write_register(ADDRESS_AGC_THRESHOLD, {16'd8191, 16'd255});
+    start  = cycle + 8;
+    stop   = start + START_LEAD + 20;
+    window = next_window(stop - cycle + DRAIN_MARGIN + 16);
+    one_window(window, 1);
+    silent_packet(start, stop, 1'b0, SILENT_LINK);
+    wait_cycle(stop + DRAIN_MARGIN + 2);
+    gain = gain_now();
+    check_window(window, 1'b1, gain - 1, settled, "after a packet, with the regions closed");
+    clear_saturation(settled);
+
+    // While a packet holds the gain
+    gain   = gain_now();
+    window = next_window(50);
+    start  = window_step(window) - 40;
+    stop   = start + START_LEAD + 30;
+    one_window(window, 1);
+    silent_packet(start, stop, 1'b1, SILENT_LINK);
+    check_window(window, 1'b1, gain, settled, "while a packet holds the gain");
+    wait_cycle(stop + DRAIN_MARGIN + 2);
+
+    // The clk_bb reset alone clears the flag and restarts the windows at its
+    // end. Saturated samples run into it at threshold 0, so that a window
+    // that ended right after the reset would set the flag early.
+    write_register(ADDRESS_AGC_THRESHOLD, {16'd8191, 16'd0});
+    window = next_window(4);
+    set_adc(window_first(window), ADC_CONSTANT, saturated_word(24));
+    wait_cycle(window_first(window) + 24);
+    check_irq(1'b1, "flag set before the clk_bb reset");
+    from = cycle + 3;
+    schedule_bb_reset(from, from + RESET_LOW_CYCLES);
+    window_origin = bb_reset_end;
+    set_adc(window_first(1), ADC_CONSTANT, saturated_word(0));
+    wait_cfg_cycle(bb_reset_end);
+    check_status(32'h0, STATUS_SATURATION_BIT, "after the clk_bb reset");
+    read_expect(ADDRESS_IRQ_ENABLE, 32'h10, 32'hFFFF_FFFF, "IRQ_ENABLE after the clk_bb reset");
+    check_window(0, 1'b1, AGC_GAIN_RESET - 1, bb_reset_act + IRQ_LAG_MAX + 1, "first window after the clk_bb reset");
+
+    // The clk_cfg reset alone clears IRQ_ENABLE[4] and lowers cfg_irq
+    check_irq(1'b1, "flag set before the clk_cfg reset");
+    schedule_cfg_reset(cycle + 3, cycle + 3 + 2 * RESET_LOW_CYCLES);
+    wait_cfg_cycle(cfg_reset_end);
+    cfg_registers_reset();
+    if (irq_first(1'b1, cfg_reset_act + IRQ_LAG_MAX + 1, cycle) >= 0)
+      fail("cfg_irq high after the fifth edge of the clk_cfg reset");
+    check_cfg_registers("after the clk_cfg reset");
+    check_irq(1'b0, "IRQ_ENABLE back at reset");
+    check_status(STATUS_SATURATION_BIT, STATUS_SATURATION_BIT, "after the clk_cfg reset");
+    write_register(ADDRESS_IRQ_ENABLE, 32'h10);
+    check_irq(1'b1, "IRQ_ENABLE[4] written again after the clk_cfg reset");
+
+    // Set and clear in the same cycle: the set wins
+    write_register(ADDRESS_AGC_THRESHOLD, {16'd8191, 16'd255});
+    set_adc(cycle + 2, ADC_CONSTANT, saturated_word(1));
+    cfg_next();
+    axi_write_aligned(ADDRESS_STATUS, STATUS_SATURATION_BIT, 4'hF, response, answered);
+    duration = axi_cycles;
+    race_sweep(0, duration, checked_even);
+    race_sweep(1, duration, checked_odd);
+    if (!checked_even && !checked_odd) fail("cfg_irq lags by more than one cycle, so no clear in a step cycle was checked");
+    $display("COVER saturation flag kept over a clear in its set cycle, STATUS writes of %0d clk_bb cycles", duration);
+
+    // The model's case, with line 0 in the first cycle of window 0: counts
+    // below, equal to and above the threshold, and a packet that holds the gain
+    set_adc(cycle + 2, ADC_CONSTANT, '0);
+    load_and_set_up("saturation");
+    check_window_file();
+    write_register(ADDRESS_IRQ_ENABLE, 32'h10);
+    from = cycle + 4;
+    schedule_bb_reset(from, from + RESET_LOW_CYCLES);
+    window_origin = bb_reset_end;
+    start_case(bb_reset_end);
+    settled = bb_reset_act + IRQ_LAG_MAX + 1;
+    gain    = int'(AGC_GAIN_RESET);
+    for (window = 0; window < case_window_count; window++) begin
+      check_window(window, case_windows[window][40], case_windows[window][37:32], settled,
+                   $sformatf("case %s window %0d", case_name, window));
+      clear_saturation(settled);
+      if (case_windows[window][37:32] != gain) begin
+        wanted_cycle.push_back(window_step(window));
+        wanted_value.push_back(case_windows[window][37:32]);
+        gain = case_windows[window][37:32];
+      end
+    end
+    foreach (gain_change_cycle[index])
+      if (gain_change_cycle[index] >= window_origin && gain_change_cycle[index] <= window_step(case_window_count - 1)) begin
+        seen_cycle.push_back(gain_change_cycle[index]);
+        seen_value.push_back(gain_change_value[index]);
+      end
+    if (seen_cycle != wanted_cycle || seen_value != wanted_value)
+      fail($sformatf("case %s: %0d gain steps seen, %0d expected, or in other cycles", case_name, seen_cycle.size(),
+                     wanted_cycle.size()));
+    finish_case_checks();
+    $display("saturation: case %s, %0d windows and %0d gain steps checked", case_name, case_window_count,
+             wanted_cycle.size());
+  endtask
+
   // ---------------------------------------------------------------------------
   // Test capture_mode
   // ---------------------------------------------------------------------------
@@ -2915,6 +3331,9 @@ module faial_rake_tb;
     gain_last  = adc_gain;
     gain_change_cycle.push_back(cycle);
     gain_change_value.push_back(adc_gain);
+    irq_last = (cfg_irq === 1'b1);
+    irq_change_cycle.push_back(cycle);
+    irq_change_value.push_back(irq_last);
     monitor_on = 1'b1;
     expect_quiet(cycle + 1, cycle + 8);
 
@@ -2928,7 +3347,11 @@ module faial_rake_tb;
       "reset_both":   test_reset_both();
       "registers":    test_registers();
       "capture":      test_capture();
-      "agc":          test_agc();
+      "agc": begin
+        test_agc();
+        reset_both(12);
+        test_saturation();
+      end
       "profiles":     test_profiles();
       "capture_mode": test_capture_mode();
       default:        fail($sformatf("unknown test %s", test_name));
