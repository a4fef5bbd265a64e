// =============================================================================
// cluster_window.sv
// Three-word chip window over the delayed words
// =============================================================================

module cluster_window
  import rake_pkg::*;
(
  input  logic                                      clock,
  input  logic [WORD_BITS-1:0]                      delayed_word,
  output logic [WINDOW_CHIPS*CHIP_BITS-1:CHIP_BITS] window
);

  // Keep chips 1 to 11 of the oldest word only, since offset 23 starts at
  // window chip 1. Window chip c stays in bits 8c + 7 to 8c.
  logic [WORD_BITS-1:0]         previous_word;
  logic [WORD_BITS-1:CHIP_BITS] oldest_word;

  always_ff @(posedge clock) begin
    previous_word <= delayed_word;
    oldest_word   <= previous_word[WORD_BITS-1:CHIP_BITS];
  end

  assign window = {delayed_word, previous_word, oldest_word};

endmodule
