// =============================================================================
// faial_rake.sv
// Top level of the Faial-RAKE receiver
// =============================================================================

module faial_rake
  import rake_pkg::*;
(
  input  logic                     clk_bb,
  input  logic                     clk_cfg,
  input  logic                     scan_clk,
  input  logic                     rst_bb_n,
  input  logic                     rst_cfg_n,
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [11:0]              scan_in,
  output logic [11:0]              scan_out,

  input  logic [WORD_BITS-1:0]     adc_sample,
  output logic [GAIN_BITS-1:0]     adc_gain,

  input  logic                     mac_start,
  input  logic                     mac_stop,
  input  logic [4:0]               mac_link_id,
  input  logic                     mac_rate,
  output logic [1:0]               fec_valid,
  output logic [1:0]               fec_bit,
  output logic [2*SOFT_BITS-1:0]   fec_soft,

  input  logic [AXI_ADDR_BITS-1:0] s_axi_awaddr,
  input  logic                     s_axi_awvalid,
  output logic                     s_axi_awready,
  input  logic [AXI_DATA_BITS-1:0] s_axi_wdata,
  input  logic [3:0]               s_axi_wstrb,
  input  logic                     s_axi_wvalid,
  output logic                     s_axi_wready,
  output logic [1:0]               s_axi_bresp,
  output logic                     s_axi_bvalid,
  input  logic                     s_axi_bready,
  input  logic [AXI_ADDR_BITS-1:0] s_axi_araddr,
  input  logic                     s_axi_arvalid,
  output logic                     s_axi_arready,
  output logic [AXI_DATA_BITS-1:0] s_axi_rdata,
  output logic [1:0]               s_axi_rresp,
  output logic                     s_axi_rvalid,
  input  logic                     s_axi_rready,
  output logic                     cfg_irq
);

  localparam int REGION_CAPTURE = 4;
  localparam int REGION_DETECT  = 5;
  localparam int REGION_TABLES  = 6;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic       clk_bb_root;
  logic       clk_cfg_root;
  logic [6:0] clk_region;
  logic [6:0] enable_next;
  logic       quiesce_bb;
  logic       reset_bb_n;
  logic       quiesce_cfg;
  logic       reset_cfg_n;

  rake_clock u_clock (
    .clk_bb       (clk_bb),
    .clk_cfg      (clk_cfg),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .rst_n        (reset_bb_n),
    .enable_next  (enable_next),
    .clk_bb_root  (clk_bb_root),
    .clk_cfg_root (clk_cfg_root),
    .clk_region   (clk_region)
  );

  rake_reset_sync u_reset_bb (
    .clock       (clk_bb_root),
    .reset_pin_n (rst_bb_n),
    .test_mode   (test_mode),
    .quiesce     (quiesce_bb),
    .reset_n     (reset_bb_n)
  );

  rake_reset_sync u_reset_cfg (
    .clock       (clk_cfg_root),
    .reset_pin_n (rst_cfg_n),
    .test_mode   (test_mode),
    .quiesce     (quiesce_cfg),
    .reset_n     (reset_cfg_n)
  );

  // ---------------------------------------------------------------------------
  // Sample input and gain
  // ---------------------------------------------------------------------------

  logic [WORD_BITS-1:0] sample_word;
  logic                 agc_enable;
  logic [12:0]          saturated_threshold;
  logic [12:0]          low_threshold;
  logic [GAIN_BITS-1:0] manual_gain;
  logic                 gain_hold;
  logic                 saturation_event;

  rake_sample_in u_sample_in (
    .clk         (clk_bb_root),
    .adc_sample  (adc_sample),
    .sample_word (sample_word)
  );

  rake_agc u_agc (
    .clk                 (clk_bb_root),
    .rst_n               (reset_bb_n),
    .sample_word         (sample_word),
    .agc_enable          (agc_enable),
    .saturated_threshold (saturated_threshold),
    .low_threshold       (low_threshold),
    .manual_gain         (manual_gain),
    .gain_hold           (gain_hold),
    .adc_gain            (adc_gain),
    .saturation_event    (saturation_event)
  );

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  logic                     bb_request;
  logic                     bb_write;
  logic [AXI_ADDR_BITS-1:0] bb_address;
  logic [AXI_DATA_BITS-1:0] bb_write_data;
  logic [3:0]               bb_write_strobe;
  logic                     bb_acknowledge;
  logic [AXI_DATA_BITS-1:0] bb_read_data;
  logic                     bb_error;
  logic [23:0]              code12;
  logic [11:0]              code6;
  logic [3:0]               combine_shift;
  logic [3:0]               soft_shift;
  logic [4:0]               status_events;

  rake_axi u_axi (
    .clk                 (clk_cfg_root),
    .rst_n               (reset_cfg_n),
    .quiesce             (quiesce_cfg),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .cfg_irq             (cfg_irq),
    .bb_request          (bb_request),
    .bb_write            (bb_write),
    .bb_address          (bb_address),
    .bb_write_data       (bb_write_data),
    .bb_write_strobe     (bb_write_strobe),
    .bb_acknowledge      (bb_acknowledge),
    .bb_read_data        (bb_read_data),
    .bb_error            (bb_error),
    .bb_in_reset         (quiesce_bb),
    .agc_enable          (agc_enable),
    .code12              (code12),
    .code6               (code6),
    .combine_shift       (combine_shift),
    .soft_shift          (soft_shift),
    .saturated_threshold (saturated_threshold),
    .low_threshold       (low_threshold),
    .status_events       (status_events)
  );

  // ---------------------------------------------------------------------------
  // Packet controller
  // ---------------------------------------------------------------------------

  logic [4:0]                 packet_link;
  logic                       packet_rate;
  logic [23:0]                packet_code12;
  logic [11:0]                packet_code6;
  logic [3:0]                 packet_combine_shift;
  logic [3:0]                 packet_soft_shift;
  logic                       load_start;
  logic                       load_active;
  logic [7:0]                 lmax;
  logic [CLUSTERS-1:0]        cluster_active;
  logic [PROFILE_FINGERS-1:0] finger_flags;
  logic                       combine_valid;
  logic                       capture_begin;
  logic                       capture_active;
  logic                       capture_done;
  logic                       capture_request;
  logic                       capture_acknowledge;
  logic [31:0]                capture_read_data;
  logic                       table_go;
  logic [31:0]                table_read_data;

  // Every clk_bb register field lies in bits [5:0] of byte 0
  rake_packet_ctrl u_packet_ctrl (
    .clk                  (clk_bb_root),
    .rst_n                (reset_bb_n),
    .quiesce              (quiesce_bb),
    .mac_start            (mac_start),
    .mac_stop             (mac_stop),
    .mac_link_id          (mac_link_id),
    .mac_rate             (mac_rate),
    .code12               (code12),
    .code6                (code6),
    .combine_shift        (combine_shift),
    .soft_shift           (soft_shift),
    .packet_link          (packet_link),
    .packet_rate          (packet_rate),
    .packet_code12        (packet_code12),
    .packet_code6         (packet_code6),
    .packet_combine_shift (packet_combine_shift),
    .packet_soft_shift    (packet_soft_shift),
    .load_start           (load_start),
    .load_active          (load_active),
    .lmax                 (lmax),
    .cluster_active       (cluster_active),
    .finger_flags         (finger_flags),
    .combine_valid        (combine_valid),
    .enable_next          (enable_next),
    .gain_hold            (gain_hold),
    .manual_gain          (manual_gain),
    .adc_gain             (adc_gain),
    .capture_begin        (capture_begin),
    .capture_active       (capture_active),
    .capture_done         (capture_done),
    .capture_request      (capture_request),
    .capture_acknowledge  (capture_acknowledge),
    .capture_read_data    (capture_read_data),
    .table_go             (table_go),
    .table_read_data      (table_read_data),
    .bb_request           (bb_request),
    .bb_write             (bb_write),
    .bb_address           (bb_address[AXI_ADDR_BITS-1:2]),
    .bb_write_data        (bb_write_data[GAIN_BITS-1:0]),
    .bb_write_strobe      (bb_write_strobe[0]),
    .bb_acknowledge       (bb_acknowledge),
    .bb_read_data         (bb_read_data),
    .bb_error             (bb_error),
    .saturation_event     (saturation_event),
    .status_events        (status_events)
  );

  // ---------------------------------------------------------------------------
  // Capture buffer
  // ---------------------------------------------------------------------------

  rake_capture u_capture (
    .clk                (clk_region[REGION_CAPTURE]),
    .rst_n              (reset_bb_n),
    .quiesce            (quiesce_bb),
    .sample_word        (sample_word),
    .capture_begin      (capture_begin),
    .capture_active     (capture_active),
    .capture_done       (capture_done),
    .access_request     (capture_request),
    .access_bank        (bb_address[11:10]),
    .access_row         (bb_address[9:2]),
    .access_acknowledge (capture_acknowledge),
    .access_read_data   (capture_read_data)
  );

  // ---------------------------------------------------------------------------
  // Link profile tables
  // ---------------------------------------------------------------------------

  logic [CLUSTERS-1:0]                     load_valid;
  logic [CLUSTERS-1:0][LOAD_ADDR_BITS-1:0] load_addr;
  logic [CLUSTERS-1:0][LOAD_DATA_BITS-1:0] load_data;
  logic                                    tap_load;
  logic [2:0]                              tap_index;
  logic [TAP_BITS-1:0]                     tap_value;
  logic                                    mask_load;

  // Bit 11 of the address tells the profile table from the tap table
  rake_profile u_profile (
    .clk                (clk_region[REGION_TABLES]),
    .rst_n              (reset_bb_n),
    .quiesce            (quiesce_bb),
    .load_start         (load_start),
    .packet_link        (packet_link),
    .packet_rate        (packet_rate),
    .packet_code12      (packet_code12),
    .packet_code6       (packet_code6),
    .load_active        (load_active),
    .lmax               (lmax),
    .cluster_active     (cluster_active),
    .finger_flags       (finger_flags),
    .load_valid         (load_valid),
    .load_addr          (load_addr),
    .load_data          (load_data),
    .tap_load           (tap_load),
    .tap_index          (tap_index),
    .tap_value          (tap_value),
    .mask_load          (mask_load),
    .table_go           (table_go),
    .table_write        (bb_write),
    .table_select       (bb_address[11]),
    .table_row          (bb_address[10:2]),
    .table_write_data   (bb_write_data),
    .table_write_strobe (bb_write_strobe),
    .table_read_data    (table_read_data)
  );

  // ---------------------------------------------------------------------------
  // Finger clusters
  // ---------------------------------------------------------------------------

  logic [CLUSTERS*CLUSTER_BITS-1:0] cluster_slot0;
  logic [CLUSTERS*CLUSTER_BITS-1:0] cluster_slot1;

  rake_cluster u_cluster0 (
    .clk_bb     (clk_region[0]),
    .rst_n      (reset_bb_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4]),
    .sample_in  (sample_word),
    .load_valid (load_valid[0]),
    .load_addr  (load_addr[0]),
    .load_data  (load_data[0]),
    .sum_slot0  (cluster_slot0[0*CLUSTER_BITS +: CLUSTER_BITS]),
    .sum_slot1  (cluster_slot1[0*CLUSTER_BITS +: CLUSTER_BITS])
  );

  rake_cluster u_cluster1 (
    .clk_bb     (clk_region[1]),
    .rst_n      (reset_bb_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6]),
    .sample_in  (sample_word),
    .load_valid (load_valid[1]),
    .load_addr  (load_addr[1]),
    .load_data  (load_data[1]),
    .sum_slot0  (cluster_slot0[1*CLUSTER_BITS +: CLUSTER_BITS]),
    .sum_slot1  (cluster_slot1[1*CLUSTER_BITS +: CLUSTER_BITS])
  );

  rake_cluster u_cluster2 (
    .clk_bb     (clk_region[2]),
    .rst_n      (reset_bb_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:8]),
    .scan_out   (scan_out[9:8]),
    .sample_in  (sample_word),
    .load_valid (load_valid[2]),
    .load_addr  (load_addr[2]),
    .load_data  (load_data[2]),
    .sum_slot0  (cluster_slot0[2*CLUSTER_BITS +: CLUSTER_BITS]),
    .sum_slot1  (cluster_slot1[2*CLUSTER_BITS +: CLUSTER_BITS])
  );

  rake_cluster u_cluster3 (
    .clk_bb     (clk_region[3]),
    .rst_n      (reset_bb_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:10]),
    .scan_out   (scan_out[11:10]),
    .sample_in  (sample_word),
    .load_valid (load_valid[3]),
    .load_addr  (load_addr[3]),
    .load_data  (load_data[3]),
    .sum_slot0  (cluster_slot0[3*CLUSTER_BITS +: CLUSTER_BITS]),
    .sum_slot1  (cluster_slot1[3*CLUSTER_BITS +: CLUSTER_BITS])
  );

  // Scan insertion replaces this tie and stitches the four top chains
  assign scan_out[3:0] = '0;

  // ---------------------------------------------------------------------------
  // Combiner and equalizer
  // ---------------------------------------------------------------------------

  logic [SCALED_BITS-1:0] scaled_slot0;
  logic [SCALED_BITS-1:0] scaled_slot1;
  logic                   scaled_valid;

  rake_combiner u_combiner (
    .clk           (clk_region[REGION_DETECT]),
    .rst_n         (reset_bb_n),
    .cluster_slot0 (cluster_slot0),
    .cluster_slot1 (cluster_slot1),
    .valid_in      (combine_valid),
    .mask_load     (mask_load),
    .mask_value    (cluster_active),
    .combine_shift (packet_combine_shift),
    .scaled_slot0  (scaled_slot0),
    .scaled_slot1  (scaled_slot1),
    .scaled_valid  (scaled_valid)
  );

  rake_dfe u_dfe (
    .clk          (clk_region[REGION_DETECT]),
    .rst_n        (reset_bb_n),
    .test_mode    (test_mode),
    .scaled_slot0 (scaled_slot0),
    .scaled_slot1 (scaled_slot1),
    .scaled_valid (scaled_valid),
    .rate         (packet_rate),
    .soft_shift   (packet_soft_shift),
    .tap_load     (tap_load),
    .tap_index    (tap_index),
    .tap_value    (tap_value),
    .fec_valid    (fec_valid),
    .fec_bit      (fec_bit),
    .fec_soft     (fec_soft)
  );

endmodule
