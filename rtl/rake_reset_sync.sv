// =============================================================================
// rake_reset_sync.sv
// Reset synchronizer with early quiesce and test bypass
// =============================================================================

module rake_reset_sync (
  input  logic clock,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic quiesce,
  output logic reset_n
);

  // Assertion is synchronous too, so that requests, memory enables and gate
  // enables stop at a clock edge two cycles before the registers reset.
  logic [1:0] sync_stage;
  logic [2:0] delay_stage;
  logic       quiesce_q;

  always_ff @(posedge clock) begin
    sync_stage  <= {sync_stage[0], reset_pin_n};
    delay_stage <= {delay_stage[1:0], sync_stage[1]};
    quiesce_q   <= !(sync_stage[1] && delay_stage[1]);
  end

  // Shift mode takes the pin itself, so that scan shift never resets a flop
  assign reset_n = test_mode ? reset_pin_n  : delay_stage[2];
  assign quiesce = test_mode ? !reset_pin_n : quiesce_q;

endmodule
