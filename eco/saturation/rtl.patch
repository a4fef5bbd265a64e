# ==============================================================================
# rtl.patch
# STATUS saturation flag over the release 1.2 RTL
# ==============================================================================

diff --git a/rtl/faial_rake.sv b/rtl/faial_rake.sv
index 17a8398..0d37152 100644
--- a/rtl/faial_rake.sv
+++ b/rtl/faial_rake.sv
@@ -102,6 +102,7 @@ module faial_rake
   logic [12:0]          low_threshold;
   logic [GAIN_BITS-1:0] manual_gain;
   logic                 gain_hold;
+  logic                 saturation_event;
 
   rake_sample_in u_sample_in (
     .clk         (clk_bb_root),
@@ -118,7 +119,8 @@ module faial_rake
     .low_threshold       (low_threshold),
     .manual_gain         (manual_gain),
     .gain_hold           (gain_hold),
-    .adc_gain            (adc_gain)
+    .adc_gain            (adc_gain),
+    .saturation_event    (saturation_event)
   );
 
   // ---------------------------------------------------------------------------
@@ -137,7 +139,7 @@ module faial_rake
   logic [11:0]              code6;
   logic [3:0]               combine_shift;
   logic [3:0]               soft_shift;
-  logic [3:0]               status_events;
+  logic [4:0]               status_events;
 
   rake_axi u_axi (
     .clk                 (clk_cfg_root),
@@ -250,6 +252,7 @@ module faial_rake
     .bb_acknowledge       (bb_acknowledge),
     .bb_read_data         (bb_read_data),
     .bb_error             (bb_error),
+    .saturation_event     (saturation_event),
     .status_events        (status_events)
   );
 
diff --git a/rtl/rake_agc.sv b/rtl/rake_agc.sv
index 2e25505..8ef12b9 100644
--- a/rtl/rake_agc.sv
+++ b/rtl/rake_agc.sv
@@ -14,7 +14,8 @@ module rake_agc
   input  logic [12:0]          low_threshold,
   input  logic [GAIN_BITS-1:0] manual_gain,
   input  logic                 gain_hold,
-  output logic [GAIN_BITS-1:0] adc_gain
+  output logic [GAIN_BITS-1:0] adc_gain,
+  output logic                 saturation_event
 );
 
   localparam int VALUES_PER_WORD = 2 * CHIPS_PER_WORD;
@@ -129,6 +130,9 @@ module rake_agc
   assign lower_gain         = window_end && too_many_saturated && adc_gain != '0;
   assign raise_gain         = window_end && !too_many_saturated && too_many_low && adc_gain != '1;
 
+  // Reported whether or not the gain can move
+  assign saturation_event = window_end && too_many_saturated;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       adc_gain <= GAIN_RESET;
diff --git a/rtl/rake_axi.sv b/rtl/rake_axi.sv
index 9917e07..f0c6e8a 100644
--- a/rtl/rake_axi.sv
+++ b/rtl/rake_axi.sv
@@ -46,7 +46,7 @@ module rake_axi
   output logic [3:0]               soft_shift,
   output logic [12:0]              saturated_threshold,
   output logic [12:0]              low_threshold,
-  input  logic [3:0]               status_events
+  input  logic [4:0]               status_events
 );
 
   // ---------------------------------------------------------------------------
@@ -285,7 +285,7 @@ module rake_axi
 
   // Strobed bytes are merged into the read view of the addressed word, so
   // that every field takes its new value from the same bit positions.
-  logic [3:0]  irq_enable;
+  logic [4:0]  irq_enable;
   logic        register_write;
   logic [28:0] strobe_mask;
   logic [28:0] written_word;
@@ -312,7 +312,7 @@ module rake_axi
           agc_enable <= written_word[0];
         end
         WORD_IRQ_ENABLE: begin
-          irq_enable <= written_word[3:0];
+          irq_enable <= written_word[4:0];
         end
         WORD_CODE12: begin
           code12 <= written_word[23:0];
@@ -340,7 +340,7 @@ module rake_axi
       unique case (word)
         WORD_ID:            register_word = DEVICE_ID;
         WORD_CONTROL:       register_word[0] = agc_enable;
-        WORD_IRQ_ENABLE:    register_word[3:0] = irq_enable;
+        WORD_IRQ_ENABLE:    register_word[4:0] = irq_enable;
         WORD_CODE12:        register_word[23:0] = code12;
         WORD_CODE6:         register_word[11:0] = code6;
         WORD_SCALE: begin
diff --git a/rtl/rake_packet_ctrl.sv b/rtl/rake_packet_ctrl.sv
index 84f9fbe..f490883 100644
--- a/rtl/rake_packet_ctrl.sv
+++ b/rtl/rake_packet_ctrl.sv
@@ -56,7 +56,8 @@ module rake_packet_ctrl
   output logic                       bb_acknowledge,
   output logic [AXI_DATA_BITS-1:0]   bb_read_data,
   output logic                       bb_error,
-  output logic [3:0]                 status_events
+  input  logic                       saturation_event,
+  output logic [4:0]                 status_events
 );
 
   // ---------------------------------------------------------------------------
@@ -360,7 +361,7 @@ module rake_packet_ctrl
   always_comb begin
     register_word = '0;
     if (status_hit) begin
-      register_word[3:0] = status_events;
+      register_word[4:0] = status_events;
       register_word[8]   = packet_active;
       register_word[9]   = capture_armed;
       register_word[10]  = capture_busy;
@@ -505,15 +506,16 @@ module rake_packet_ctrl
   // STATUS and AGC_GAIN
   // ---------------------------------------------------------------------------
 
-  logic [3:0] status_set;
-  logic [3:0] status_clear;
+  logic [4:0] status_set;
+  logic [4:0] status_clear;
 
   assign status_set[0] = start_q && busy && !quiesce;
   assign status_set[1] = stop_q && state != RUN && !quiesce;
   assign status_set[2] = load_end && |finger_flags;
   assign status_set[3] = capture_done;
+  assign status_set[4] = saturation_event;
 
-  assign status_clear = (register_write && status_hit) ? bb_write_data[3:0] : '0;
+  assign status_clear = (register_write && status_hit) ? bb_write_data[4:0] : '0;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
