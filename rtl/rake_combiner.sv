// =============================================================================
// rake_combiner.sv
// Masked cluster sum and scaling to the DFE input
// =============================================================================

module rake_combiner
  import rake_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [CLUSTERS*CLUSTER_BITS-1:0] cluster_slot0,
  input  logic [CLUSTERS*CLUSTER_BITS-1:0] cluster_slot1,
  input  logic                             valid_in,
  input  logic                             mask_load,
  input  logic [CLUSTERS-1:0]              mask_value,
  input  logic [3:0]                       combine_shift,
  output logic [SCALED_BITS-1:0]           scaled_slot0,
  output logic [SCALED_BITS-1:0]           scaled_slot1,
  output logic                             scaled_valid
);

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  // Sum over the clusters whose mask bit is set
  function automatic logic [COMBINED_BITS-1:0] masked_sum(
    input logic [CLUSTERS*CLUSTER_BITS-1:0] sums,
    input logic [CLUSTERS-1:0]              mask
  );
    logic [COMBINED_BITS-1:0] total;
    logic [COMBINED_BITS-1:0] operand;
    total = '0;
    for (int c = 0; c < CLUSTERS; c++) begin
      operand = COMBINED_BITS'(signed'(sums[c*CLUSTER_BITS +: CLUSTER_BITS]));
      total   = total + (mask[c] ? operand : '0);
    end
    return total;
  endfunction

  // sat16(combined >>> shift)
  function automatic logic [SCALED_BITS-1:0] scale(
    input logic signed [COMBINED_BITS-1:0] combined,
    input logic        [3:0]               shift
  );
    logic signed [COMBINED_BITS-1:0]             shifted;
    logic        [COMBINED_BITS-1:SCALED_BITS-1] upper;
    shifted = combined >>> shift;
    upper   = shifted[COMBINED_BITS-1:SCALED_BITS-1];
    if (&upper || !(|upper)) begin
      return shifted[SCALED_BITS-1:0];
    end
    return {upper[COMBINED_BITS-1], {(SCALED_BITS-1){!upper[COMBINED_BITS-1]}}};
  endfunction

  // ---------------------------------------------------------------------------
  // Cluster mask
  // ---------------------------------------------------------------------------

  logic [CLUSTERS-1:0] cluster_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cluster_mask <= '0;
    end else if (mask_load) begin
      cluster_mask <= mask_value;
    end
  end

  // ---------------------------------------------------------------------------
  // Combined sum Y
  // ---------------------------------------------------------------------------

  logic [COMBINED_BITS-1:0] combined_slot0;
  logic [COMBINED_BITS-1:0] combined_slot1;
  logic                     combined_valid;

  always_ff @(posedge clk) begin
    combined_slot0 <= masked_sum(cluster_slot0, cluster_mask);
    combined_slot1 <= masked_sum(cluster_slot1, cluster_mask);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      combined_valid <= 1'b0;
    end else begin
      combined_valid <= valid_in;
    end
  end

  // ---------------------------------------------------------------------------
  // Scaled value Z
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    scaled_slot0 <= scale(combined_slot0, combine_shift);
    scaled_slot1 <= scale(combined_slot1, combine_shift);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= combined_valid;
    end
  end

endmodule
