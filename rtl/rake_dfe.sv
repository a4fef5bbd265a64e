// =============================================================================
// rake_dfe.sv
// Eight-tap decision-feedback equalizer with look-ahead candidates
// =============================================================================

module rake_dfe
  import rake_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic [SCALED_BITS-1:0]     scaled_slot0,
  input  logic [SCALED_BITS-1:0]     scaled_slot1,
  input  logic                       scaled_valid,
  input  logic                       rate,
  input  logic [3:0]                 soft_shift,
  input  logic                       tap_load,
  input  logic [2:0]                 tap_index,
  input  logic [TAP_BITS-1:0]        tap_value,
  output logic [1:0]                 fec_valid,
  output logic [1:0]                 fec_bit,
  output logic [2*SOFT_BITS-1:0]     fec_soft
);

  localparam int PAIR_BITS     = TAP_BITS + 1;
  localparam int TRIPLE_BITS   = TAP_BITS + 2;
  localparam int HISTORY_DEPTH = DFE_TAPS - 3;

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  // Adding this and carry() subtracts the coefficient times +1 for decision 1
  // or -1 for decision 0, and nothing for the decision of an invalid symbol.
  function automatic logic [METRIC_BITS-1:0] feedback(
    input logic [METRIC_BITS-1:0] coefficient,
    input logic                   decision,
    input logic                   valid
  );
    if (!valid) begin
      return '0;
    end
    return decision ? ~coefficient : coefficient;
  endfunction

  function automatic logic [METRIC_BITS-1:0] carry(
    input logic decision,
    input logic valid
  );
    return METRIC_BITS'(decision && valid);
  endfunction

  // Carries of a 3:2 compressor, one place up
  function automatic logic [METRIC_BITS-1:0] compress_carry(
    input logic [METRIC_BITS-1:0] first,
    input logic [METRIC_BITS-1:0] second,
    input logic [METRIC_BITS-1:0] third
  );
    return ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // sat6(metric >>> shift)
  function automatic logic [SOFT_BITS-1:0] soft_value(
    input logic signed [METRIC_BITS-1:0] metric,
    input logic        [3:0]             shift
  );
    logic signed [METRIC_BITS-1:0]           shifted;
    logic        [METRIC_BITS-1:SOFT_BITS-1] upper;
    shifted = metric >>> shift;
    upper   = shifted[METRIC_BITS-1:SOFT_BITS-1];
    if (&upper || !(|upper)) begin
      return shifted[SOFT_BITS-1:0];
    end
    return {upper[METRIC_BITS-1], {(SOFT_BITS-1){!upper[METRIC_BITS-1]}}};
  endfunction

  // ---------------------------------------------------------------------------
  // Tap registers
  // ---------------------------------------------------------------------------

  logic tap_clock;

  // The gate takes tap_load as its enable, so tap_load must come straight
  // from a flop.
  rake_clock_gate u_tap_gate (
    .clk_in      (clk),
    .enable      (tap_load),
    .test_enable (test_mode),
    .clk_out     (tap_clock)
  );

  logic signed [TAP_BITS-1:0]    taps      [1:DFE_TAPS];
  logic signed [TAP_BITS-1:0]    taps_next [1:DFE_TAPS];
  logic signed [PAIR_BITS-1:0]   pair_sum;
  logic signed [PAIR_BITS-1:0]   pair_difference;
  logic signed [TRIPLE_BITS-1:0] triple_sum [4];

  // Next tap values
  always_comb begin
    for (int i = 1; i <= DFE_TAPS; i++) begin
      taps_next[i] = (tap_index == 3'(i - 1)) ? signed'(tap_value) : taps[i];
    end
  end

  // The tap sums are formed from the next tap values so that they change at
  // the same gated edge as the taps. triple_sum[k] negates b2 when k[1] is 0
  // and b3 when k[0] is 0.
  always_ff @(posedge tap_clock) begin
    for (int i = 1; i <= DFE_TAPS; i++) begin
      taps[i] <= taps_next[i];
    end
    pair_sum        <= PAIR_BITS'(taps_next[1]) + PAIR_BITS'(taps_next[2]);
    pair_difference <= PAIR_BITS'(taps_next[1]) - PAIR_BITS'(taps_next[2]);
    triple_sum[0]   <= TRIPLE_BITS'(taps_next[1]) - TRIPLE_BITS'(taps_next[2]) - TRIPLE_BITS'(taps_next[3]);
    triple_sum[1]   <= TRIPLE_BITS'(taps_next[1]) - TRIPLE_BITS'(taps_next[2]) + TRIPLE_BITS'(taps_next[3]);
    triple_sum[2]   <= TRIPLE_BITS'(taps_next[1]) + TRIPLE_BITS'(taps_next[2]) - TRIPLE_BITS'(taps_next[3]);
    triple_sum[3]   <= TRIPLE_BITS'(taps_next[1]) + TRIPLE_BITS'(taps_next[2]) + TRIPLE_BITS'(taps_next[3]);
  end

  // Taps at metric width
  logic [METRIC_BITS-1:0] coefficient [1:DFE_TAPS];

  always_comb begin
    for (int i = 1; i <= DFE_TAPS; i++) begin
      coefficient[i] = METRIC_BITS'(taps[i]);
    end
  end

  // ---------------------------------------------------------------------------
  // Pipeline registers
  // ---------------------------------------------------------------------------

  // decision holds the newest pair, slot 1 in bit 1, or the newest 12-chip
  // symbol in bit 0. History entry 0 is the next older symbol.
  logic                     packet_rate;
  logic [METRIC_BITS-1:0]   partial_slot0;
  logic [METRIC_BITS-1:0]   partial_slot1;
  logic                     partial_valid;
  // The candidates are packed arrays. Written all at once, an unpacked
  // array becomes a memory in synthesis, whose wide ports give the
  // registers names that no longer follow the candidate index.
  logic [3:0][METRIC_BITS-1:0] candidate_slot0;
  logic [7:0][METRIC_BITS-1:0] candidate_slot1;
  logic                     candidate_valid;
  logic [1:0]               decision;
  logic                     decision_valid;
  logic [METRIC_BITS-1:0]   metric_slot0;
  logic [METRIC_BITS-1:0]   metric_slot1;
  logic [HISTORY_DEPTH-1:0] history_decision;
  logic [HISTORY_DEPTH-1:0] history_valid;

  // Local copy of the static rate, so that its wide fan-out starts here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_rate <= 1'b0;
    end else begin
      packet_rate <= rate;
    end
  end

  // Valid pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid   <= 1'b0;
      candidate_valid <= 1'b0;
      decision_valid  <= 1'b0;
    end else begin
      partial_valid   <= scaled_valid;
      candidate_valid <= partial_valid;
      decision_valid  <= candidate_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1, taps on decisions two or more cycles old
  // ---------------------------------------------------------------------------

  // Decision of tap i at bit i
  logic [DFE_TAPS:3]      early_decision0;
  logic [DFE_TAPS:3]      early_valid0;
  logic [DFE_TAPS:6]      early_decision1;
  logic [DFE_TAPS:6]      early_valid1;
  logic [METRIC_BITS-1:0] early_sum0;
  logic [METRIC_BITS-1:0] early_sum1;

  always_comb begin
    if (packet_rate) begin
      early_decision0 = {history_decision[1:0], decision[0], decision[1], 2'b00};
      early_valid0    = {history_valid[1:0], {2{decision_valid}}, 2'b00};
    end else begin
      early_decision0 = {history_decision, decision[0]};
      early_valid0    = {history_valid, decision_valid};
    end
    early_decision1 = {history_decision[0], decision[0], decision[1]};
    early_valid1    = {history_valid[0], {2{decision_valid}}};
  end

  // Partial sums
  always_comb begin
    early_sum0 = METRIC_BITS'(signed'(scaled_slot0));
    for (int i = 3; i <= DFE_TAPS; i++) begin
      early_sum0 = early_sum0
                 + feedback(coefficient[i], early_decision0[i], early_valid0[i])
                 + carry(early_decision0[i], early_valid0[i]);
    end
    early_sum1 = METRIC_BITS'(signed'(scaled_slot1));
    for (int i = 6; i <= DFE_TAPS; i++) begin
      early_sum1 = early_sum1
                 + feedback(coefficient[i], early_decision1[i], early_valid1[i])
                 + carry(early_decision1[i], early_valid1[i]);
    end
  end

  always_ff @(posedge clk) begin
    partial_slot0 <= early_sum0;
    partial_slot1 <= early_sum1;
  end

  // ---------------------------------------------------------------------------
  // Stage 2, taps of pair m-2 and candidates
  // ---------------------------------------------------------------------------

  logic [METRIC_BITS-1:0] middle_coefficient;
  logic                   middle_decision;
  logic                   outer_valid;
  logic [METRIC_BITS-1:0] middle_term0;
  logic [METRIC_BITS-1:0] outer_term0;
  logic [METRIC_BITS-1:0] middle_term1;
  logic [METRIC_BITS-1:0] outer_term1;
  logic [METRIC_BITS-1:0] known_sum0;
  logic [METRIC_BITS-1:0] known_carry0;
  logic [METRIC_BITS-1:0] known_sum1;
  logic [METRIC_BITS-1:0] known_carry1;

  // Taps of pair m-2 in carry-save form, shared by the candidates
  always_comb begin
    middle_coefficient = packet_rate ? coefficient[3] : coefficient[2];
    middle_decision    = packet_rate ? decision[1] : decision[0];
    outer_valid        = decision_valid && packet_rate;
    middle_term0       = feedback(middle_coefficient, middle_decision, decision_valid);
    outer_term0        = feedback(coefficient[4], decision[0], outer_valid);
    middle_term1       = feedback(coefficient[4], decision[1], decision_valid);
    outer_term1        = feedback(coefficient[5], decision[0], decision_valid);
    known_sum0         = partial_slot0 ^ middle_term0 ^ outer_term0;
    known_carry0       = compress_carry(partial_slot0, middle_term0, outer_term0)
                       | carry(middle_decision, decision_valid);
    known_sum1         = partial_slot1 ^ middle_term1 ^ outer_term1;
    known_carry1       = compress_carry(partial_slot1, middle_term1, outer_term1)
                       | carry(decision[1], decision_valid);
  end

  // Candidate j of slot 0 assumes d(2m-1) = j[1] and d(2m-2) = j[0], or
  // d(m-1) = j[0] in the 12-chip mode. Candidate j of slot 1 assumes d(2m) =
  // j[2], d(2m-1) = j[1] and d(2m-2) = j[0]. An invalid pair m-1 leaves only
  // tap 1 of slot 1.
  logic [METRIC_BITS-1:0] guess_coefficient0 [4];
  logic                   guess_decision0    [4];
  logic [METRIC_BITS-1:0] guess_coefficient1 [8];
  logic [METRIC_BITS-1:0] candidate_next0    [4];
  logic [METRIC_BITS-1:0] candidate_next1    [8];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (!packet_rate) begin
        guess_coefficient0[j] = coefficient[1];
        guess_decision0[j]    = j[0];
      end else if (j[1] == j[0]) begin
        guess_coefficient0[j] = METRIC_BITS'(pair_sum);
        guess_decision0[j]    = j[1];
      end else begin
        guess_coefficient0[j] = METRIC_BITS'(pair_difference);
        guess_decision0[j]    = j[1];
      end
      candidate_next0[j] = known_sum0
                         + known_carry0
                         + carry(decision[0], outer_valid)
                         + feedback(guess_coefficient0[j], guess_decision0[j], candidate_valid)
                         + carry(guess_decision0[j], candidate_valid);
    end
    for (int j = 0; j < 8; j++) begin
      if (candidate_valid) begin
        guess_coefficient1[j] = METRIC_BITS'(triple_sum[{j[1] == j[2], j[0] == j[2]}]);
      end else begin
        guess_coefficient1[j] = coefficient[1];
      end
      candidate_next1[j] = known_sum1
                         + known_carry1
                         + carry(decision[0], decision_valid)
                         + feedback(guess_coefficient1[j], j[2], 1'b1)
                         + carry(j[2], 1'b1);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      candidate_slot0[j] <= candidate_next0[j];
    end
    for (int j = 0; j < 8; j++) begin
      candidate_slot1[j] <= candidate_next1[j];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3, decision loop
  // ---------------------------------------------------------------------------

  // Selection and sign only. The nested selects pass equal candidates
  // through when an invalid pair has left unknown decisions in simulation.
  logic [METRIC_BITS-1:0] metric0;
  logic [METRIC_BITS-1:0] metric1_plus;
  logic [METRIC_BITS-1:0] metric1_minus;
  logic [METRIC_BITS-1:0] metric1;
  logic [1:0]             decision_next;

  always_comb begin
    metric0          = decision[1]
                     ? (decision[0] ? candidate_slot0[3] : candidate_slot0[2])
                     : (decision[0] ? candidate_slot0[1] : candidate_slot0[0]);
    decision_next[0] = !metric0[METRIC_BITS-1];
    metric1_plus     = decision[1]
                     ? (decision[0] ? candidate_slot1[7] : candidate_slot1[6])
                     : (decision[0] ? candidate_slot1[5] : candidate_slot1[4]);
    metric1_minus    = decision[1]
                     ? (decision[0] ? candidate_slot1[3] : candidate_slot1[2])
                     : (decision[0] ? candidate_slot1[1] : candidate_slot1[0]);
    metric1          = decision_next[0] ? metric1_plus : metric1_minus;
    decision_next[1] = !metric1[METRIC_BITS-1];
  end

  always_ff @(posedge clk) begin
    decision     <= decision_next;
    metric_slot0 <= metric0;
    metric_slot1 <= metric1;
  end

  // History shift by a pair or a symbol
  always_ff @(posedge clk) begin
    history_decision[0] <= packet_rate ? decision[1] : decision[0];
    history_decision[1] <= packet_rate ? decision[0] : history_decision[0];
    for (int i = 2; i < HISTORY_DEPTH; i++) begin
      history_decision[i] <= history_decision[i-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid <= '0;
    end else begin
      history_valid[0] <= decision_valid;
      history_valid[1] <= packet_rate ? decision_valid : history_valid[0];
      for (int i = 2; i < HISTORY_DEPTH; i++) begin
        history_valid[i] <= history_valid[i-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 4, FEC outputs
  // ---------------------------------------------------------------------------

  // Invalid slots read 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fec_valid <= '0;
      fec_bit   <= '0;
      fec_soft  <= '0;
    end else begin
      fec_valid[0]                      <= decision_valid;
      fec_valid[1]                      <= decision_valid && packet_rate;
      fec_bit[0]                        <= decision_valid && decision[0];
      fec_bit[1]                        <= decision_valid && packet_rate && decision[1];
      fec_soft[SOFT_BITS-1:0]           <= decision_valid ? soft_value(metric_slot0, soft_shift) : '0;
      fec_soft[2*SOFT_BITS-1:SOFT_BITS] <= (decision_valid && packet_rate) ? soft_value(metric_slot1, soft_shift) : '0;
    end
  end

endmodule
