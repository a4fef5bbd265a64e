// =============================================================================
// cluster_cfg.sv
// Load bus capture and cluster configuration registers
// =============================================================================

module cluster_cfg
  import rake_pkg::*;
(
  input  logic                                            clock,
  input  logic                                            rst_n,
  input  logic                                            test_mode,
  input  logic                                            load_valid,
  input  logic [LOAD_ADDR_BITS-1:0]                       load_addr,
  input  logic [LOAD_DATA_BITS-1:0]                       load_data,
  output logic [FINGERS_PER_CLUSTER-1:0]                  finger_enable,
  output logic [FINGERS_PER_CLUSTER-1:0][4:0]             finger_offset,
  output logic [FINGERS_PER_CLUSTER-1:0][WEIGHT_BITS-1:0] weight_i,
  output logic [FINGERS_PER_CLUSTER-1:0][WEIGHT_BITS-1:0] weight_q,
  output logic [7:0]                                      base,
  output logic [7:0]                                      next_base,
  output logic                                            rate,
  output logic [2*CHIPS_PER_WORD-1:0]                     chip_code
);

  // ---------------------------------------------------------------------------
  // Load bus registers
  // ---------------------------------------------------------------------------

  logic                      captured_valid;
  logic [LOAD_ADDR_BITS-1:0] captured_addr;
  logic [LOAD_DATA_BITS-1:0] captured_data;

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      captured_valid <= 1'b0;
    end else begin
      captured_valid <= load_valid;
    end
  end

  always_ff @(posedge clock) begin
    captured_addr <= load_addr;
    captured_data <= load_data;
  end

  // ---------------------------------------------------------------------------
  // Configuration clock
  // ---------------------------------------------------------------------------

  // The gate passes only the edge after a load word, so the registers below
  // decode the address alone.
  logic config_clock;

  rake_clock_gate u_config_gate (
    .clk_in      (clock),
    .enable      (captured_valid),
    .test_enable (test_mode),
    .clk_out     (config_clock)
  );

  // ---------------------------------------------------------------------------
  // Finger registers
  // ---------------------------------------------------------------------------

  for (genvar finger = 0; finger < FINGERS_PER_CLUSTER; finger++) begin : g_finger
    always_ff @(posedge config_clock or negedge rst_n) begin
      if (!rst_n) begin
        weight_i[finger]      <= '0;
        weight_q[finger]      <= '0;
        finger_offset[finger] <= '0;
        finger_enable[finger] <= 1'b0;
      end else if (captured_addr == LOAD_ADDR_BITS'(finger)) begin
        weight_i[finger]      <= captured_data[7:0];
        weight_q[finger]      <= captured_data[15:8];
        finger_offset[finger] <= captured_data[20:16];
        finger_enable[finger] <= captured_data[21];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Mode and code registers
  // ---------------------------------------------------------------------------

  logic [2*CHIPS_PER_WORD-1:0] code12;
  logic [CHIPS_PER_WORD-1:0]   code6;

  always_ff @(posedge config_clock or negedge rst_n) begin
    if (!rst_n) begin
      base <= '0;
      rate <= 1'b0;
    end else if (captured_addr == LOAD_MODE) begin
      base <= captured_data[7:0];
      rate <= captured_data[8];
    end
  end

  always_ff @(posedge config_clock or negedge rst_n) begin
    if (!rst_n) begin
      code12 <= '0;
    end else if (captured_addr == LOAD_CODE12) begin
      code12 <= captured_data[2*CHIPS_PER_WORD-1:0];
    end
  end

  always_ff @(posedge config_clock or negedge rst_n) begin
    if (!rst_n) begin
      code6 <= '0;
    end else if (captured_addr == LOAD_CODE6) begin
      code6 <= captured_data[CHIPS_PER_WORD-1:0];
    end
  end

  // Forward a mode word to the history read one edge before it is written,
  // so that a base loaded in cycle t - 2 already steers the read at edge t.
  // That read fetches the oldest window word for reference word t.
  assign next_base = (captured_valid && (captured_addr == LOAD_MODE)) ? captured_data[7:0] : base;

  // Code per chip
  assign chip_code = rate ? {code6, code6} : code12;

endmodule
