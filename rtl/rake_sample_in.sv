// =============================================================================
// rake_sample_in.sv
// Input register bank for the ADC sample word
// =============================================================================

module rake_sample_in
  import rake_pkg::*;
(
  input  logic                 clk,
  input  logic [WORD_BITS-1:0] adc_sample,
  output logic [WORD_BITS-1:0] sample_word
);

  always_ff @(posedge clk) begin
    sample_word <= adc_sample;
  end

endmodule
