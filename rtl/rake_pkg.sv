// =============================================================================
// rake_pkg.sv
// Shared sizes and formats of Faial-RAKE
// =============================================================================

package rake_pkg;

  // ---------------------------------------------------------------------------
  // Array size
  // ---------------------------------------------------------------------------

  localparam int FINGERS_PER_CLUSTER = 3;
  localparam int CLUSTERS            = 4;
  localparam int PROFILE_FINGERS     = 16;
  localparam int LINKS               = 32;
  localparam int DFE_TAPS            = 8;

  // ---------------------------------------------------------------------------
  // Sample word
  // ---------------------------------------------------------------------------

  localparam int CHIPS_PER_WORD = 12;
  localparam int CHIP_BITS      = 8;
  localparam int COMPONENT_BITS = 4;
  localparam int WORD_BITS      = CHIPS_PER_WORD * CHIP_BITS;
  localparam int WINDOW_CHIPS   = 3 * CHIPS_PER_WORD;
  localparam int MAX_OFFSET     = 23;

  // ---------------------------------------------------------------------------
  // Datapath widths
  // ---------------------------------------------------------------------------

  localparam int WEIGHT_BITS   = 8;
  localparam int HALF_SUM_BITS = 7;
  localparam int PRODUCT_BITS  = 15;
  localparam int FINGER_BITS   = 16;
  localparam int CLUSTER_BITS  = 18;
  localparam int COMBINED_BITS = 20;
  localparam int SCALED_BITS   = 16;
  localparam int TAP_BITS      = 16;
  localparam int METRIC_BITS   = 20;
  localparam int SOFT_BITS     = 6;
  localparam int GAIN_BITS     = 6;

  // ---------------------------------------------------------------------------
  // Load bus into a cluster
  // ---------------------------------------------------------------------------

  localparam int LOAD_ADDR_BITS = 3;
  localparam int LOAD_DATA_BITS = 24;

  localparam logic [2:0] LOAD_MODE   = 3'd4;
  localparam logic [2:0] LOAD_CODE12 = 3'd5;
  localparam logic [2:0] LOAD_CODE6  = 3'd6;

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  localparam int AXI_ADDR_BITS = 13;
  localparam int AXI_DATA_BITS = 32;

  localparam logic [31:0] DEVICE_ID = 32'h5241_4B45;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // ---------------------------------------------------------------------------
  // Packet timing
  // ---------------------------------------------------------------------------

  localparam int START_LEAD      = 32;
  localparam int PIPELINE_DEPTH  = 15;
  localparam int DRAIN_MARGIN    = 18;
  localparam int CAPTURE_WORDS   = 256;
  localparam int AGC_WINDOW      = 256;

endpackage
