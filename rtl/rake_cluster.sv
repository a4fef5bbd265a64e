// =============================================================================
// rake_cluster.sv
// Finger cluster partition with history, fingers and sums
// =============================================================================

module rake_cluster
  import rake_pkg::*;
(
  input  logic                      clk_bb,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [1:0]                scan_in,
  output logic [1:0]                scan_out,
  input  logic [WORD_BITS-1:0]      sample_in,
  input  logic                      load_valid,
  input  logic [LOAD_ADDR_BITS-1:0] load_addr,
  input  logic [LOAD_DATA_BITS-1:0] load_data,
  output logic [CLUSTER_BITS-1:0]   sum_slot0,
  output logic [CLUSTER_BITS-1:0]   sum_slot1
);

  // Tied until scan insertion
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  logic [FINGERS_PER_CLUSTER-1:0]                  finger_enable;
  logic [FINGERS_PER_CLUSTER-1:0][4:0]             finger_offset;
  logic [FINGERS_PER_CLUSTER-1:0][WEIGHT_BITS-1:0] weight_i;
  logic [FINGERS_PER_CLUSTER-1:0][WEIGHT_BITS-1:0] weight_q;
  logic [7:0]                                      base;
  logic [7:0]                                      next_base;
  logic                                            rate;
  logic [2*CHIPS_PER_WORD-1:0]                     chip_code;

  cluster_cfg u_cfg (
    .clock         (clk_bb),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .load_valid    (load_valid),
    .load_addr     (load_addr),
    .load_data     (load_data),
    .finger_enable (finger_enable),
    .finger_offset (finger_offset),
    .weight_i      (weight_i),
    .weight_q      (weight_q),
    .base          (base),
    .next_base     (next_base),
    .rate          (rate),
    .chip_code     (chip_code)
  );

  // ---------------------------------------------------------------------------
  // History and window
  // ---------------------------------------------------------------------------

  logic [WORD_BITS-1:0]                      delayed_word;
  logic [WINDOW_CHIPS*CHIP_BITS-1:CHIP_BITS] window;

  cluster_delay u_delay (
    .clock        (clk_bb),
    .rst_n        (rst_n),
    .sample_in    (sample_in),
    .base         (base),
    .next_base    (next_base),
    .delayed_word (delayed_word)
  );

  cluster_window u_window (
    .clock        (clk_bb),
    .delayed_word (delayed_word),
    .window       (window)
  );

  // ---------------------------------------------------------------------------
  // Fingers and sums
  // ---------------------------------------------------------------------------

  logic [FINGERS_PER_CLUSTER-1:0][1:0][FINGER_BITS-1:0] real_part;

  for (genvar finger = 0; finger < FINGERS_PER_CLUSTER; finger++) begin : g_finger
    rake_finger u_finger (
      .clock     (clk_bb),
      .window    (window),
      .chip_code (chip_code),
      .enable    (finger_enable[finger]),
      .offset    (finger_offset[finger]),
      .weight_i  (weight_i[finger]),
      .weight_q  (weight_q[finger]),
      .real_part (real_part[finger])
    );
  end

  cluster_sum u_sum (
    .clock     (clk_bb),
    .rst_n     (rst_n),
    .rate      (rate),
    .real_part (real_part),
    .sum_slot0 (sum_slot0),
    .sum_slot1 (sum_slot1)
  );

endmodule
