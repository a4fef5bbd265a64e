// =============================================================================
// cluster_delay.sv
// Sample history ring delaying words by the base
// =============================================================================

module cluster_delay
  import rake_pkg::*;
(
  input  logic                 clock,
  input  logic                 rst_n,
  input  logic [WORD_BITS-1:0] sample_in,
  input  logic [7:0]           base,
  input  logic [7:0]           next_base,
  output logic [WORD_BITS-1:0] delayed_word
);

  localparam int BANKS     = 3;
  localparam int BANK_BITS = WORD_BITS / BANKS;

  // ---------------------------------------------------------------------------
  // Sample register
  // ---------------------------------------------------------------------------

  logic [WORD_BITS-1:0] sample_word;

  always_ff @(posedge clock) begin
    sample_word <= sample_in;
  end

  // ---------------------------------------------------------------------------
  // History ring
  // ---------------------------------------------------------------------------

  logic [7:0]           write_pointer;
  logic [7:0]           read_row;
  logic                 read_enable;
  logic [WORD_BITS-1:0] history_data;

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 8'd1;
    end
  end

  // A base of 0 would read the row under write, so the lag-0 register serves
  // it and the read port stays off.
  assign read_enable = (next_base != 8'd0);
  assign read_row    = write_pointer - next_base;

  // Three banks of 32 bits
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    rake_sram_2p256x32 u_history (
      .clock        (clock),
      .write_enable (1'b1),
      .write_row    (write_pointer),
      .write_data   (sample_word[bank*BANK_BITS +: BANK_BITS]),
      .read_enable  (read_enable),
      .read_row     (read_row),
      .read_data    (history_data[bank*BANK_BITS +: BANK_BITS])
    );
  end

  // ---------------------------------------------------------------------------
  // Read and lag-0 registers
  // ---------------------------------------------------------------------------

  // Keep read_word on the macro outputs with no logic in between, since the
  // macro access time leaves little of the cycle.
  logic [WORD_BITS-1:0] read_word;
  logic [WORD_BITS-1:0] lag_word;
  logic [WORD_BITS-1:0] lag_word_aligned;

  always_ff @(posedge clock) begin
    read_word        <= history_data;
    lag_word         <= sample_word;
    lag_word_aligned <= lag_word;
  end

  assign delayed_word = (base == 8'd0) ? lag_word_aligned : read_word;

endmodule
