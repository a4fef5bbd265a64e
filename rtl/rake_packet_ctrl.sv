// =============================================================================
// rake_packet_ctrl.sv
// Packet sequence, region enables and clk_bb registers
// =============================================================================

module rake_packet_ctrl
  import rake_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       quiesce,

  input  logic                       mac_start,
  input  logic                       mac_stop,
  input  logic [4:0]                 mac_link_id,
  input  logic                       mac_rate,

  input  logic [23:0]                code12,
  input  logic [11:0]                code6,
  input  logic [3:0]                 combine_shift,
  input  logic [3:0]                 soft_shift,
  output logic [4:0]                 packet_link,
  output logic                       packet_rate,
  output logic [23:0]                packet_code12,
  output logic [11:0]                packet_code6,
  output logic [3:0]                 packet_combine_shift,
  output logic [3:0]                 packet_soft_shift,

  output logic                       load_start,
  input  logic                       load_active,
  input  logic [7:0]                 lmax,
  input  logic [CLUSTERS-1:0]        cluster_active,
  input  logic [PROFILE_FINGERS-1:0] finger_flags,

  output logic                       combine_valid,
  output logic [6:0]                 enable_next,
  output logic                       gain_hold,
  output logic [GAIN_BITS-1:0]       manual_gain,
  input  logic [GAIN_BITS-1:0]       adc_gain,

  output logic                       capture_begin,
  input  logic                       capture_active,
  input  logic                       capture_done,
  output logic                       capture_request,
  input  logic                       capture_acknowledge,
  input  logic [31:0]                capture_read_data,

  output logic                       table_go,
  input  logic [31:0]                table_read_data,

  input  logic                       bb_request,
  input  logic                       bb_write,
  input  logic [AXI_ADDR_BITS-1:2]   bb_address,
  input  logic [GAIN_BITS-1:0]       bb_write_data,
  input  logic                       bb_write_strobe,
  output logic                       bb_acknowledge,
  output logic [AXI_DATA_BITS-1:0]   bb_read_data,
  output logic                       bb_error,
  input  logic                       saturation_event,
  output logic [4:0]                 status_events
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int REGION_CAPTURE = 4;
  localparam int REGION_DETECT  = 5;
  localparam int REGION_TABLES  = 6;

  // Cycles from a word in sample_word to its cluster sums at the combiner
  localparam int SUM_DELAY = 8;

  localparam logic [8:0] LEAD_COUNT  = 9'(START_LEAD - 2);
  localparam logic [8:0] RISE_COUNT  = 9'(SUM_DELAY - 1);
  localparam logic [8:0] DRAIN_COUNT = 9'(DRAIN_MARGIN - 2);
  localparam logic [8:0] FALL_COUNT  = 9'(DRAIN_MARGIN - SUM_DELAY - 1);

  localparam logic [10:0] WORD_STATUS       = 11'h002;
  localparam logic [10:0] WORD_AGC_GAIN     = 11'h008;
  localparam logic [10:0] WORD_FINGER_FLAGS = 11'h009;
  localparam logic [10:0] WORD_CAPTURE      = 11'h00A;

  localparam logic [GAIN_BITS-1:0] GAIN_RESET = GAIN_BITS'(32);

  // ---------------------------------------------------------------------------
  // MAC port registers
  // ---------------------------------------------------------------------------

  logic       start_q;
  logic       stop_q;
  logic [4:0] link_q;
  logic       rate_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      stop_q  <= 1'b0;
      link_q  <= '0;
      rate_q  <= 1'b0;
    end else begin
      start_q <= mac_start;
      stop_q  <= mac_stop;
      link_q  <= mac_link_id;
      rate_q  <= mac_rate;
    end
  end

  // ---------------------------------------------------------------------------
  // Packet state
  // ---------------------------------------------------------------------------

  // The state runs one cycle behind the MAC pins, so IDLE in cycle c + 1
  // means that the controller was idle in cycle c, when start_q was at the
  // pins. LEAD lasts until the first word W(s+32) reaches sample_word, RUN
  // covers the words of the packet and DRAIN the pipeline after the stop.
  typedef enum logic [1:0] {
    IDLE,
    LEAD,
    RUN,
    DRAIN
  } packet_state_t;

  packet_state_t state;
  logic [8:0]    lead_count;
  logic [8:0]    drain_count;
  logic          rise_pending;

  logic busy;
  logic accept;
  logic stop_accept;
  logic lead_end;
  logic drain_end;
  logic rise_now;
  logic fall_now;
  logic packet_active;

  assign busy          = state != IDLE;
  assign accept        = start_q && !busy && !quiesce;
  assign stop_accept   = stop_q && state == RUN && !quiesce;
  assign lead_end      = state == LEAD && lead_count == '0;
  assign drain_end     = state == DRAIN && drain_count == '0;
  assign rise_now      = rise_pending && lead_count == '0;
  assign fall_now      = state == DRAIN && drain_count == FALL_COUNT;
  assign packet_active = accept || (busy && !drain_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      unique case (state)
        IDLE: begin
          if (accept) begin
            state <= LEAD;
          end
        end
        LEAD: begin
          if (lead_end) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (stop_accept) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drain_end) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // lead_count first counts down to the first word W(s+32) in sample_word,
  // then the delay of its sums to the combiner plus Lmax.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_count   <= '0;
      rise_pending <= 1'b0;
    end else begin
      if (accept) begin
        lead_count <= LEAD_COUNT;
      end else if (lead_end) begin
        lead_count <= 9'(lmax) + RISE_COUNT;
      end else if (lead_count != '0) begin
        lead_count <= lead_count - 9'd1;
      end
      if (lead_end) begin
        rise_pending <= 1'b1;
      end else if (rise_now) begin
        rise_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= '0;
    end else begin
      if (stop_accept) begin
        drain_count <= 9'(lmax) + DRAIN_COUNT;
      end else if (drain_count != '0) begin
        drain_count <= drain_count - 9'd1;
      end
    end
  end

  // Valid from reference word s + 32 + Lmax to p + Lmax, at the combiner
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      combine_valid <= 1'b0;
    end else begin
      if (fall_now) begin
        combine_valid <= 1'b0;
      end else if (rise_now) begin
        combine_valid <= 1'b1;
      end
    end
  end

  assign gain_hold = packet_active;

  // ---------------------------------------------------------------------------
  // Packet settings
  // ---------------------------------------------------------------------------

  // The register settings follow the register port while idle and freeze at
  // an accepted start, which keeps the values of cycle s. Link and rate come
  // from the pin registers, which hold the values of cycle s in cycle s + 1.
  // The state register still shows DRAIN in the first idle cycle, so the
  // settings follow in the cycle of drain_end too, for a start in that cycle.
  logic settings_follow;

  assign settings_follow = (!busy || drain_end) && !accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_link <= '0;
      packet_rate <= 1'b0;
    end else if (accept) begin
      packet_link <= link_q;
      packet_rate <= rate_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_code12        <= '0;
      packet_code6         <= '0;
      packet_combine_shift <= '0;
      packet_soft_shift    <= '0;
    end else if (settings_follow) begin
      packet_code12        <= code12;
      packet_code6         <= code6;
      packet_combine_shift <= combine_shift;
      packet_soft_shift    <= soft_shift;
    end
  end

  // ---------------------------------------------------------------------------
  // Packet-start load
  // ---------------------------------------------------------------------------

  // The load owns the tables from the accepting cycle until the profile unit
  // reports its end.
  logic loading;
  logic load_end;
  logic table_hold;

  assign load_end   = loading && !load_start && !load_active;
  assign table_hold = accept || loading;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_start <= 1'b0;
      loading    <= 1'b0;
    end else begin
      load_start <= accept;
      if (accept) begin
        loading <= 1'b1;
      end else if (load_end) begin
        loading <= 1'b0;
      end
    end
  end

  logic [PROFILE_FINGERS-1:0] flagged_entries;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flagged_entries <= '0;
    end else if (load_end) begin
      flagged_entries <= finger_flags;
    end
  end

  // ---------------------------------------------------------------------------
  // Capture control
  // ---------------------------------------------------------------------------

  // A capture is in progress from the accepted start until row 255 is
  // written, which is the cycle before capture_done.
  logic capture_armed;
  logic capture_waiting;
  logic capture_busy;
  logic capture_taken;
  logic arm_write;

  assign capture_busy  = capture_waiting || capture_begin || capture_active;
  assign capture_taken = accept && capture_armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_armed   <= 1'b0;
      capture_waiting <= 1'b0;
      capture_begin   <= 1'b0;
    end else begin
      capture_begin <= lead_end && capture_waiting;
      if (capture_taken) begin
        capture_armed <= 1'b0;
      end else if (arm_write && !capture_busy) begin
        capture_armed <= 1'b1;
      end
      if (capture_taken) begin
        capture_waiting <= 1'b1;
      end else if (lead_end) begin
        capture_waiting <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register decode
  // ---------------------------------------------------------------------------

  logic        status_hit;
  logic        gain_hit;
  logic        flags_hit;
  logic        arm_hit;
  logic        register_hit;
  logic        table_hit;
  logic        capture_hit;
  logic        capture_read;

  assign status_hit   = bb_address == WORD_STATUS;
  assign gain_hit     = bb_address == WORD_AGC_GAIN;
  assign flags_hit    = bb_address == WORD_FINGER_FLAGS;
  assign arm_hit      = bb_address == WORD_CAPTURE;
  assign register_hit = status_hit || gain_hit || flags_hit || arm_hit;
  assign table_hit    = bb_address[12:11] == 2'b01 || bb_address[12:10] == 3'b001;
  assign capture_hit  = bb_address[12] && bb_address[11:10] != 2'b11;

  // A capture read goes to the buffer only while no capture is in progress
  assign capture_read = capture_hit && !bb_write && !capture_busy && !capture_taken;

  logic [31:0] register_word;

  always_comb begin
    register_word = '0;
    if (status_hit) begin
      register_word[4:0] = status_events;
      register_word[8]   = packet_active;
      register_word[9]   = capture_armed;
      register_word[10]  = capture_busy;
    end
    if (gain_hit) begin
      register_word[GAIN_BITS-1:0] = adc_gain;
    end
    if (flags_hit) begin
      register_word[PROFILE_FINGERS-1:0] = flagged_entries;
    end
    if (arm_hit) begin
      register_word[0] = capture_armed;
    end
  end

  // ---------------------------------------------------------------------------
  // Register handshake
  // ---------------------------------------------------------------------------

  // A table access is a single command to the tables, issued with table_go
  // and timed here. A write commits at the edge that raises bb_acknowledge,
  // so a clk_bb quiesce that the register port sees before the acknowledge
  // always means the write did not happen. TABLE_OPEN waits one cycle for
  // the tables clock, and READ_MACRO and READ_PIN follow the read data to
  // the pin register.
  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_TABLE_OPEN,
    ACCESS_TABLE,
    ACCESS_READ_MACRO,
    ACCESS_READ_PIN,
    ACCESS_CAPTURE,
    ACCESS_ANSWER
  } access_state_t;

  access_state_t access_state;

  // A new access also waits for the capture handshake to be back at idle
  logic access_start;
  logic register_write;
  logic table_access;

  assign access_start   = access_state == ACCESS_IDLE && bb_request && !quiesce
                          && !capture_acknowledge;
  assign register_write = access_start && register_hit && bb_write && bb_write_strobe;
  assign arm_write      = register_write && arm_hit && bb_write_data[0];
  assign table_go       = access_state == ACCESS_TABLE && bb_request && !table_hold && !quiesce;
  assign table_access   = access_state == ACCESS_TABLE_OPEN
                          || access_state == ACCESS_TABLE
                          || access_state == ACCESS_READ_MACRO
                          || access_state == ACCESS_READ_PIN;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state    <= ACCESS_IDLE;
      capture_request <= 1'b0;
      bb_acknowledge  <= 1'b0;
      bb_read_data    <= '0;
      bb_error        <= 1'b0;
    end else begin
      unique case (access_state)
        ACCESS_IDLE: begin
          if (access_start) begin
            if (table_hit) begin
              access_state <= ACCESS_TABLE_OPEN;
            end else if (capture_read) begin
              access_state    <= ACCESS_CAPTURE;
              capture_request <= 1'b1;
            end else begin
              access_state   <= ACCESS_ANSWER;
              bb_acknowledge <= 1'b1;
              bb_read_data   <= register_word;
              bb_error       <= !register_hit;
            end
          end
        end
        ACCESS_TABLE_OPEN: begin
          access_state <= ACCESS_TABLE;
        end
        ACCESS_TABLE: begin
          if (!bb_request) begin
            access_state <= ACCESS_IDLE;
          end else if (table_go && bb_write) begin
            access_state   <= ACCESS_ANSWER;
            bb_acknowledge <= 1'b1;
            bb_error       <= 1'b0;
          end else if (table_go) begin
            access_state <= ACCESS_READ_MACRO;
          end
        end
        ACCESS_READ_MACRO: begin
          access_state <= ACCESS_READ_PIN;
        end
        ACCESS_READ_PIN: begin
          access_state   <= ACCESS_ANSWER;
          bb_acknowledge <= 1'b1;
          bb_read_data   <= table_read_data;
          bb_error       <= 1'b0;
        end
        ACCESS_CAPTURE: begin
          if (capture_acknowledge) begin
            access_state    <= ACCESS_ANSWER;
            capture_request <= 1'b0;
            bb_acknowledge  <= 1'b1;
            bb_read_data    <= capture_read_data;
            bb_error        <= 1'b0;
          end
        end
        ACCESS_ANSWER: begin
          if (!bb_request) begin
            access_state   <= ACCESS_IDLE;
            bb_acknowledge <= 1'b0;
          end
        end
        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Region enables
  // ---------------------------------------------------------------------------

  // The capture region stays open in the cycle of capture_done, so that the
  // pulse is back at 0 when its clock stops.
  logic [6:0] region_open;

  for (genvar cluster = 0; cluster < CLUSTERS; cluster++) begin : g_cluster_region
    assign region_open[cluster] = packet_active && (table_hold || cluster_active[cluster]);
  end

  assign region_open[REGION_CAPTURE] = capture_busy || capture_done
                                       || capture_request || capture_acknowledge;
  assign region_open[REGION_DETECT]  = packet_active;
  assign region_open[REGION_TABLES]  = table_hold || table_access;

  assign enable_next = quiesce ? '0 : region_open;

  // ---------------------------------------------------------------------------
  // STATUS and AGC_GAIN
  // ---------------------------------------------------------------------------

  logic [4:0] status_set;
  logic [4:0] status_clear;

  assign status_set[0] = start_q && busy && !quiesce;
  assign status_set[1] = stop_q && state != RUN && !quiesce;
  assign status_set[2] = load_end && |finger_flags;
  assign status_set[3] = capture_done;
  assign status_set[4] = saturation_event;

  assign status_clear = (register_write && status_hit) ? bb_write_data[4:0] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_events <= '0;
    end else begin
      status_events <= (status_events & ~status_clear) | status_set;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      manual_gain <= GAIN_RESET;
    end else if (register_write && gain_hit) begin
      manual_gain <= bb_write_data[GAIN_BITS-1:0];
    end
  end

endmodule
