// =============================================================================
// rake_finger.sv
// One rake finger, fine select to weighted real part
// =============================================================================

module rake_finger
  import rake_pkg::*;
(
  input  logic                                      clock,
  input  logic [WINDOW_CHIPS*CHIP_BITS-1:CHIP_BITS] window,
  input  logic [2*CHIPS_PER_WORD-1:0]               chip_code,
  input  logic                                      enable,
  input  logic [4:0]                                offset,
  input  logic signed [WEIGHT_BITS-1:0]             weight_i,
  input  logic signed [WEIGHT_BITS-1:0]             weight_q,
  output logic [1:0][FINGER_BITS-1:0]               real_part
);

  localparam int HALF_CHIPS = CHIPS_PER_WORD / 2;
  localparam int TERM_BITS  = COMPONENT_BITS + 1;

  localparam logic [1:0] CODE_PLUS  = 2'b01;
  localparam logic [1:0] CODE_MINUS = 2'b11;

  // ---------------------------------------------------------------------------
  // Fine select
  // ---------------------------------------------------------------------------

  // Shift the window up by the offset, one offset bit per level, so that all
  // 24 choices share one shifter. The top word then holds window chips
  // 24 - w to 35 - w. Chip 0, which no offset up to 23 reaches, enters as 0.
  logic [WINDOW_CHIPS*CHIP_BITS-1:0] shifted_window;
  logic [WORD_BITS-1:0]              finger_chips;

  always_comb begin
    shifted_window = {window, {CHIP_BITS{1'b0}}};
    foreach (offset[level]) begin
      if (offset[level]) begin
        shifted_window = shifted_window << (CHIP_BITS << level);
      end
    end
  end

  always_ff @(posedge clock) begin
    finger_chips <= shifted_window[WINDOW_CHIPS*CHIP_BITS-1 -: WORD_BITS];
  end

  // ---------------------------------------------------------------------------
  // Despreading
  // ---------------------------------------------------------------------------

  // Chip times its code
  function automatic logic signed [TERM_BITS-1:0] chip_term(
    input logic signed [COMPONENT_BITS-1:0] value,
    input logic [1:0]                       code
  );
    case (code)
      CODE_PLUS:  chip_term = TERM_BITS'(value);
      CODE_MINUS: chip_term = -TERM_BITS'(value);
      default:    chip_term = '0;
    endcase
  endfunction

  logic signed [HALF_SUM_BITS-1:0] next_half_i [2];
  logic signed [HALF_SUM_BITS-1:0] next_half_q [2];
  logic signed [HALF_SUM_BITS-1:0] half_sum_i  [2];
  logic signed [HALF_SUM_BITS-1:0] half_sum_q  [2];

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      next_half_i[half] = '0;
      next_half_q[half] = '0;
    end
    for (int chip = 0; chip < CHIPS_PER_WORD; chip++) begin
      next_half_i[chip/HALF_CHIPS] += HALF_SUM_BITS'(chip_term(
        finger_chips[chip*CHIP_BITS +: COMPONENT_BITS],
        chip_code[2*chip +: 2]));
      next_half_q[chip/HALF_CHIPS] += HALF_SUM_BITS'(chip_term(
        finger_chips[chip*CHIP_BITS+COMPONENT_BITS +: COMPONENT_BITS],
        chip_code[2*chip +: 2]));
    end
  end

  always_ff @(posedge clock) begin
    for (int half = 0; half < 2; half++) begin
      half_sum_i[half] <= next_half_i[half];
      half_sum_q[half] <= next_half_q[half];
    end
  end

  // ---------------------------------------------------------------------------
  // Weighting
  // ---------------------------------------------------------------------------

  logic signed [PRODUCT_BITS-1:0] product_i [2];
  logic signed [PRODUCT_BITS-1:0] product_q [2];

  always_ff @(posedge clock) begin
    for (int half = 0; half < 2; half++) begin
      product_i[half] <= PRODUCT_BITS'(half_sum_i[half]) * PRODUCT_BITS'(weight_i);
      product_q[half] <= PRODUCT_BITS'(half_sum_q[half]) * PRODUCT_BITS'(weight_q);
    end
  end

  // ---------------------------------------------------------------------------
  // Real part
  // ---------------------------------------------------------------------------

  always_ff @(posedge clock) begin
    for (int half = 0; half < 2; half++) begin
      if (enable) begin
        real_part[half] <= FINGER_BITS'(product_i[half]) + FINGER_BITS'(product_q[half]);
      end else begin
        real_part[half] <= '0;
      end
    end
  end

endmodule
