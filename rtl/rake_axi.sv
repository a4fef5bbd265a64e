// =============================================================================
// rake_axi.sv
// AXI4-Lite register port on clk_cfg
// =============================================================================

module rake_axi
  import rake_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     quiesce,

  input  logic [AXI_ADDR_BITS-1:0] s_axi_awaddr,
  input  logic                     s_axi_awvalid,
  output logic                     s_axi_awready,
  input  logic [AXI_DATA_BITS-1:0] s_axi_wdata,
  input  logic [3:0]               s_axi_wstrb,
  input  logic                     s_axi_wvalid,
  output logic                     s_axi_wready,
  output logic [1:0]               s_axi_bresp,
  output logic                     s_axi_bvalid,
  input  logic                     s_axi_bready,
  input  logic [AXI_ADDR_BITS-1:0] s_axi_araddr,
  input  logic                     s_axi_arvalid,
  output logic                     s_axi_arready,
  output logic [AXI_DATA_BITS-1:0] s_axi_rdata,
  output logic [1:0]               s_axi_rresp,
  output logic                     s_axi_rvalid,
  input  logic                     s_axi_rready,
  output logic                     cfg_irq,

  output logic                     bb_request,
  output logic                     bb_write,
  output logic [AXI_ADDR_BITS-1:0] bb_address,
  output logic [AXI_DATA_BITS-1:0] bb_write_data,
  output logic [3:0]               bb_write_strobe,
  input  logic                     bb_acknowledge,
  input  logic [AXI_DATA_BITS-1:0] bb_read_data,
  input  logic                     bb_error,
  input  logic                     bb_in_reset,

  output logic                     agc_enable,
  output logic [23:0]              code12,
  output logic [11:0]              code6,
  output logic [3:0]               combine_shift,
  output logic [3:0]               soft_shift,
  output logic [12:0]              saturated_threshold,
  output logic [12:0]              low_threshold,
  input  logic [4:0]               status_events
);

  // ---------------------------------------------------------------------------
  // Register words
  // ---------------------------------------------------------------------------

  localparam logic [3:0] WORD_ID            = 4'd0;
  localparam logic [3:0] WORD_CONTROL       = 4'd1;
  localparam logic [3:0] WORD_STATUS        = 4'd2;
  localparam logic [3:0] WORD_IRQ_ENABLE    = 4'd3;
  localparam logic [3:0] WORD_CODE12        = 4'd4;
  localparam logic [3:0] WORD_CODE6         = 4'd5;
  localparam logic [3:0] WORD_SCALE         = 4'd6;
  localparam logic [3:0] WORD_AGC_THRESHOLD = 4'd7;
  localparam logic [3:0] WORD_AGC_GAIN      = 4'd8;
  localparam logic [3:0] WORD_FINGER_FLAGS  = 4'd9;
  localparam logic [3:0] WORD_CAPTURE       = 4'd10;
  localparam logic [3:0] WORD_LAST          = 4'd11;

  localparam logic [12:0] SATURATED_RESET = 13'd64;
  localparam logic [12:0] LOW_RESET       = 13'd4096;

  // ---------------------------------------------------------------------------
  // Access state
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ADDRESS,
    READ_ADDRESS,
    REMOTE_ACCESS,
    WRITE_RESPONSE,
    READ_RESPONSE
  } access_state_t;

  access_state_t state;

  logic [12:2] address;
  logic        write_access;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        request;
  logic        error;
  logic [31:0] read_data;

  logic write_offered;
  logic start_write;
  logic start_read;
  logic write_taken;
  logic read_taken;

  assign write_offered = s_axi_awvalid && s_axi_wvalid;
  assign start_write   = state == IDLE && !quiesce && write_offered;
  assign start_read    = state == IDLE && !quiesce && !write_offered && s_axi_arvalid;

  assign s_axi_awready = state == WRITE_ADDRESS && !quiesce;
  assign s_axi_wready  = state == WRITE_ADDRESS && !quiesce;
  assign s_axi_arready = state == READ_ADDRESS && !quiesce;

  assign write_taken = s_axi_awready && s_axi_awvalid && s_axi_wvalid;
  assign read_taken  = s_axi_arready && s_axi_arvalid;

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  logic [3:0] word;
  logic       register_space;
  logic       remote_register;
  logic       table_space;
  logic       capture_space;
  logic       remote;
  logic       local_error;

  assign word            = address[5:2];
  assign register_space  = address[12:6] == '0 && word <= WORD_LAST;
  assign remote_register = word == WORD_STATUS
                           || word == WORD_AGC_GAIN
                           || word == WORD_FINGER_FLAGS
                           || word == WORD_CAPTURE;
  assign table_space     = address[12:11] == 2'b01 || address[12:10] == 3'b001;
  assign capture_space   = address[12] && address[11:10] != 2'b11;
  assign remote          = (register_space && remote_register)
                           || table_space
                           || (capture_space && !write_access);
  assign local_error     = !register_space && !remote;

  // ---------------------------------------------------------------------------
  // Handshake toward clk_bb
  // ---------------------------------------------------------------------------

  logic remote_done;
  logic remote_failed;
  logic request_allowed;
  logic reset_seen;

  // clk_bb flops are sampled directly, since the clk_cfg edges coincide with
  // clk_bb edges and these paths are timed as synchronous. An acknowledge
  // seen together with bb_in_reset still completes the access normally.
  assign request_allowed = !request && !bb_acknowledge;
  assign remote_done     = request && bb_acknowledge;
  assign remote_failed   = !remote_done && (reset_seen || bb_in_reset);

  // bb_in_reset is remembered from the cycle in which the access is issued,
  // so that an access issued inside a short clk_bb reset still fails
  // without sending a request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b0;
    end else if (start_write || start_read) begin
      reset_seen <= bb_in_reset;
    end else begin
      reset_seen <= reset_seen || bb_in_reset;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencing
  // ---------------------------------------------------------------------------

  logic local_done;
  logic remote_end;
  logic respond;

  assign local_done = (write_taken || read_taken) && !remote;
  assign remote_end = state == REMOTE_ACCESS && !quiesce && (remote_done || remote_failed);
  assign respond    = local_done || remote_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      unique case (state)
        IDLE: begin
          if (start_write) begin
            state <= WRITE_ADDRESS;
          end else if (start_read) begin
            state <= READ_ADDRESS;
          end
        end
        WRITE_ADDRESS: begin
          if (write_taken && remote) begin
            state <= REMOTE_ACCESS;
          end else if (write_taken) begin
            state <= WRITE_RESPONSE;
          end
        end
        READ_ADDRESS: begin
          if (read_taken && remote) begin
            state <= REMOTE_ACCESS;
          end else if (read_taken) begin
            state <= READ_RESPONSE;
          end
        end
        REMOTE_ACCESS: begin
          if (remote_end && write_access) begin
            state <= WRITE_RESPONSE;
          end else if (remote_end) begin
            state <= READ_RESPONSE;
          end
        end
        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            state <= IDLE;
          end
        end
        READ_RESPONSE: begin
          if (s_axi_rready) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (remote_end) begin
      request <= 1'b0;
    end else if (state == REMOTE_ACCESS && !quiesce && request_allowed) begin
      request <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Access payload
  // ---------------------------------------------------------------------------

  logic [31:0] register_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address      <= '0;
      write_access <= 1'b0;
      write_data   <= '0;
      write_strobe <= '0;
      error        <= 1'b0;
      read_data    <= '0;
    end else begin
      if (start_write) begin
        address      <= s_axi_awaddr[12:2];
        write_access <= 1'b1;
        write_data   <= s_axi_wdata;
        write_strobe <= s_axi_wstrb;
      end else if (start_read) begin
        address      <= s_axi_araddr[12:2];
        write_access <= 1'b0;
      end
      if (respond) begin
        error     <= local_done ? local_error : (!remote_done || bb_error);
        read_data <= remote_done ? bb_read_data : register_word;
      end
    end
  end

  assign s_axi_bvalid = state == WRITE_RESPONSE;
  assign s_axi_rvalid = state == READ_RESPONSE;
  assign s_axi_bresp  = error ? RESP_SLVERR : RESP_OKAY;
  assign s_axi_rresp  = error ? RESP_SLVERR : RESP_OKAY;
  assign s_axi_rdata  = read_data;

  // The request drops at the first quiesce edge, ahead of the clk_cfg reset.
  assign bb_request      = request && !quiesce;
  assign bb_write        = write_access;
  assign bb_address      = {address, 2'b00};
  assign bb_write_data   = write_data;
  assign bb_write_strobe = write_strobe;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  // Strobed bytes are merged into the read view of the addressed word, so
  // that every field takes its new value from the same bit positions.
  logic [4:0]  irq_enable;
  logic        register_write;
  logic [28:0] strobe_mask;
  logic [28:0] written_word;

  assign register_write = write_taken && register_space && !remote;
  assign strobe_mask    = {{5{write_strobe[3]}}, {8{write_strobe[2]}},
                           {8{write_strobe[1]}}, {8{write_strobe[0]}}};
  assign written_word   = (register_word[28:0] & ~strobe_mask)
                          | (write_data[28:0] & strobe_mask);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      agc_enable          <= 1'b0;
      irq_enable          <= '0;
      code12              <= '0;
      code6               <= '0;
      combine_shift       <= '0;
      soft_shift          <= '0;
      saturated_threshold <= SATURATED_RESET;
      low_threshold       <= LOW_RESET;
    end else if (register_write) begin
      unique case (word)
        WORD_CONTROL: begin
          agc_enable <= written_word[0];
        end
        WORD_IRQ_ENABLE: begin
          irq_enable <= written_word[4:0];
        end
        WORD_CODE12: begin
          code12 <= written_word[23:0];
        end
        WORD_CODE6: begin
          code6 <= written_word[11:0];
        end
        WORD_SCALE: begin
          combine_shift <= written_word[3:0];
          soft_shift    <= written_word[11:8];
        end
        WORD_AGC_THRESHOLD: begin
          saturated_threshold <= written_word[12:0];
          low_threshold       <= written_word[28:16];
        end
        default: begin
        end
      endcase
    end
  end

  always_comb begin
    register_word = '0;
    if (register_space) begin
      unique case (word)
        WORD_ID:            register_word = DEVICE_ID;
        WORD_CONTROL:       register_word[0] = agc_enable;
        WORD_IRQ_ENABLE:    register_word[4:0] = irq_enable;
        WORD_CODE12:        register_word[23:0] = code12;
        WORD_CODE6:         register_word[11:0] = code6;
        WORD_SCALE: begin
          register_word[3:0]  = combine_shift;
          register_word[11:8] = soft_shift;
        end
        WORD_AGC_THRESHOLD: begin
          register_word[12:0]  = saturated_threshold;
          register_word[28:16] = low_threshold;
        end
        default: begin
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Interrupt
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_irq <= 1'b0;
    end else begin
      cfg_irq <= |(status_events & irq_enable);
    end
  end

endmodule
