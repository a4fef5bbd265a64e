// =============================================================================
// rake_agc.sv
// Windowed saturation count and ADC gain register
// =============================================================================

module rake_agc
  import rake_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [WORD_BITS-1:0] sample_word,
  input  logic                 agc_enable,
  input  logic [12:0]          saturated_threshold,
  input  logic [12:0]          low_threshold,
  input  logic [GAIN_BITS-1:0] manual_gain,
  input  logic                 gain_hold,
  output logic [GAIN_BITS-1:0] adc_gain,
  output logic                 saturation_event
);

  localparam int VALUES_PER_WORD = 2 * CHIPS_PER_WORD;
  localparam int WORD_COUNT_BITS = 5;
  localparam int COUNT_BITS      = 13;
  localparam int WINDOW_BITS     = 8;

  localparam logic [COMPONENT_BITS-1:0] FULL_SCALE_HIGH = {1'b0, {(COMPONENT_BITS-1){1'b1}}};
  localparam logic [COMPONENT_BITS-1:0] FULL_SCALE_LOW  = {1'b1, {(COMPONENT_BITS-1){1'b0}}};
  localparam logic [GAIN_BITS-1:0]      GAIN_RESET      = GAIN_BITS'(32);

  // ---------------------------------------------------------------------------
  // Window position
  // ---------------------------------------------------------------------------

  // Window 0 starts with the word at adc_sample in the first cycle out of
  // reset, which is in sample_word one cycle later. The count therefore
  // starts one below zero.
  logic [WINDOW_BITS-1:0] window_cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_cycle <= '1;
    end else begin
      window_cycle <= window_cycle + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Counts of one word
  // ---------------------------------------------------------------------------

  logic [WORD_COUNT_BITS-1:0] saturated_in_word;
  logic [WORD_COUNT_BITS-1:0] low_in_word;

  always_comb begin
    logic [COMPONENT_BITS-1:0] value;
    logic                      is_saturated;
    logic                      is_low;
    saturated_in_word = '0;
    low_in_word       = '0;
    for (int v = 0; v < VALUES_PER_WORD; v++) begin
      value             = sample_word[COMPONENT_BITS*v +: COMPONENT_BITS];
      is_saturated      = value == FULL_SCALE_HIGH || value == FULL_SCALE_LOW;
      is_low            = signed'(value) >= -1 && signed'(value) <= 1;
      saturated_in_word = saturated_in_word + WORD_COUNT_BITS'(is_saturated);
      low_in_word       = low_in_word + WORD_COUNT_BITS'(is_low);
    end
  end

  logic [WORD_COUNT_BITS-1:0] saturated_cycle;
  logic [WORD_COUNT_BITS-1:0] low_cycle;
  logic                       cycle_first;
  logic                       cycle_last;

  always_ff @(posedge clk) begin
    saturated_cycle <= saturated_in_word;
    low_cycle       <= low_in_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_first <= 1'b0;
      cycle_last  <= 1'b0;
    end else begin
      cycle_first <= window_cycle == '0;
      cycle_last  <= window_cycle == WINDOW_BITS'(AGC_WINDOW - 1);
    end
  end

  // ---------------------------------------------------------------------------
  // Window totals
  // ---------------------------------------------------------------------------

  logic [COUNT_BITS-1:0] saturated_total;
  logic [COUNT_BITS-1:0] low_total;
  logic                  window_open;
  logic                  window_end;

  always_ff @(posedge clk) begin
    if (cycle_first) begin
      saturated_total <= COUNT_BITS'(saturated_cycle);
      low_total       <= COUNT_BITS'(low_cycle);
    end else begin
      saturated_total <= saturated_total + COUNT_BITS'(saturated_cycle);
      low_total       <= low_total + COUNT_BITS'(low_cycle);
    end
  end

  // The word before window 0 ends no window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      window_end  <= 1'b0;
    end else begin
      window_open <= window_open || cycle_first;
      window_end  <= cycle_last && window_open;
    end
  end

  // ---------------------------------------------------------------------------
  // Gain
  // ---------------------------------------------------------------------------

  logic too_many_saturated;
  logic too_many_low;
  logic lower_gain;
  logic raise_gain;

  assign too_many_saturated = saturated_total > saturated_threshold;
  assign too_many_low       = low_total > low_threshold;
  assign lower_gain         = window_end && too_many_saturated && adc_gain != '0;
  assign raise_gain         = window_end && !too_many_saturated && too_many_low && adc_gain != '1;

  // Reported whether or not the gain can move
  assign saturation_event = window_end && too_many_saturated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_gain <= GAIN_RESET;
    end else if (!gain_hold) begin
      if (!agc_enable) begin
        adc_gain <= manual_gain;
      end else if (lower_gain) begin
        adc_gain <= adc_gain - 1'b1;
      end else if (raise_gain) begin
        adc_gain <= adc_gain + 1'b1;
      end
    end
  end

endmodule
