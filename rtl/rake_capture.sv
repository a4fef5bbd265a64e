// =============================================================================
// rake_capture.sv
// Preamble capture buffer of three SRAM banks
// =============================================================================

module rake_capture
  import rake_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 quiesce,
  input  logic [WORD_BITS-1:0] sample_word,
  input  logic                 capture_begin,
  output logic                 capture_active,
  output logic                 capture_done,
  input  logic                 access_request,
  input  logic [1:0]           access_bank,
  input  logic [7:0]           access_row,
  output logic                 access_acknowledge,
  output logic [31:0]          access_read_data
);

  localparam int BANKS = 3;

  // ---------------------------------------------------------------------------
  // Capture rows
  // ---------------------------------------------------------------------------

  // The row counter is 0 whenever no capture is active, so that the first
  // word goes to row 0 in the cycle of capture_begin itself.
  logic [7:0] capture_row;
  logic       capture_write;
  logic       last_row;

  assign capture_write = capture_begin || capture_active;
  assign last_row      = capture_row == 8'(CAPTURE_WORDS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_row    <= '0;
      capture_active <= 1'b0;
      capture_done   <= 1'b0;
    end else begin
      capture_done <= capture_active && last_row;
      if (capture_write) begin
        capture_row <= capture_row + 8'd1;
      end
      if (capture_active) begin
        capture_active <= !last_row;
      end else begin
        capture_active <= capture_begin;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read handshake
  // ---------------------------------------------------------------------------

  logic       access_taken;
  logic       read_issue;
  logic [1:0] read_bank;
  logic       read_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_taken       <= 1'b0;
      read_issue         <= 1'b0;
      read_bank          <= '0;
      read_done          <= 1'b0;
      access_acknowledge <= 1'b0;
    end else begin
      access_taken <= access_request && (access_taken || !quiesce);
      read_issue   <= access_request && !access_taken && !quiesce;
      read_done    <= read_issue;
      if (access_request && !access_taken) begin
        read_bank <= access_bank;
      end
      access_acknowledge <= access_request
                            && (access_acknowledge || (read_done && !quiesce));
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  logic [7:0]  memory_row;
  logic [31:0] macro_data [BANKS];
  logic [31:0] pin_data   [BANKS];

  assign memory_row = capture_write ? capture_row : access_row;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank

    logic memory_enable;

    assign memory_enable = !quiesce
                           && (capture_write || (read_issue && read_bank == 2'(bank)));

    rake_sram_sp256x32 u_sram (
      .clock        (clk),
      .enable       (memory_enable),
      .write_enable (capture_write),
      .row          (memory_row),
      .write_data   (sample_word[32*bank+:32]),
      .write_mask   ('1),
      .read_data    (macro_data[bank])
    );

    // The macro output is valid about 5.3 ns after the clock at the slow
    // corner, so it goes straight into a register beside the macro.
    always_ff @(posedge clk) begin
      pin_data[bank] <= macro_data[bank];
    end

  end

  always_comb begin
    case (read_bank)
      2'd0:    access_read_data = pin_data[0];
      2'd1:    access_read_data = pin_data[1];
      default: access_read_data = pin_data[2];
    endcase
  end

endmodule
