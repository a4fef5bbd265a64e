// =============================================================================
// cluster_sum.sv
// Finger combining into the two cluster slots
// =============================================================================

module cluster_sum
  import rake_pkg::*;
(
  input  logic                                                 clock,
  input  logic                                                 rst_n,
  input  logic                                                 rate,
  input  logic [FINGERS_PER_CLUSTER-1:0][1:0][FINGER_BITS-1:0] real_part,
  output logic [CLUSTER_BITS-1:0]                              sum_slot0,
  output logic [CLUSTER_BITS-1:0]                              sum_slot1
);

  // Rate steering before the adders
  logic signed [FINGER_BITS-1:0]  first_half      [FINGERS_PER_CLUSTER];
  logic signed [FINGER_BITS-1:0]  second_to_slot0 [FINGERS_PER_CLUSTER];
  logic signed [FINGER_BITS-1:0]  second_to_slot1 [FINGERS_PER_CLUSTER];
  logic signed [CLUSTER_BITS-1:0] slot0_total;
  logic signed [CLUSTER_BITS-1:0] slot1_total;

  for (genvar finger = 0; finger < FINGERS_PER_CLUSTER; finger++) begin : g_finger
    assign first_half[finger]      = real_part[finger][0];
    assign second_to_slot0[finger] = rate ? '0 : real_part[finger][1];
    assign second_to_slot1[finger] = rate ? real_part[finger][1] : '0;
  end

  always_comb begin
    slot0_total = '0;
    slot1_total = '0;
    for (int finger = 0; finger < FINGERS_PER_CLUSTER; finger++) begin
      slot0_total += CLUSTER_BITS'(first_half[finger]);
      slot0_total += CLUSTER_BITS'(second_to_slot0[finger]);
      slot1_total += CLUSTER_BITS'(second_to_slot1[finger]);
    end
  end

  // Slot registers
  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      sum_slot0 <= '0;
      sum_slot1 <= '0;
    end else begin
      sum_slot0 <= slot0_total;
      sum_slot1 <= slot1_total;
    end
  end

endmodule
