// =============================================================================
// rake_profile.sv
// Link profile and tap tables with the packet-start load
// =============================================================================

module rake_profile
  import rake_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    quiesce,

  input  logic                                    load_start,
  input  logic [4:0]                              packet_link,
  input  logic                                    packet_rate,
  input  logic [23:0]                             packet_code12,
  input  logic [11:0]                             packet_code6,
  output logic                                    load_active,
  output logic [7:0]                              lmax,
  output logic [CLUSTERS-1:0]                     cluster_active,
  output logic [PROFILE_FINGERS-1:0]              finger_flags,

  output logic [CLUSTERS-1:0]                     load_valid,
  output logic [CLUSTERS-1:0][LOAD_ADDR_BITS-1:0] load_addr,
  output logic [CLUSTERS-1:0][LOAD_DATA_BITS-1:0] load_data,
  output logic                                    tap_load,
  output logic [2:0]                              tap_index,
  output logic [TAP_BITS-1:0]                     tap_value,
  output logic                                    mask_load,

  input  logic                                    table_go,
  input  logic                                    table_write,
  input  logic                                    table_select,
  input  logic [8:0]                              table_row,
  input  logic [31:0]                             table_write_data,
  input  logic [3:0]                              table_write_strobe,
  output logic [31:0]                             table_read_data
);

  // ---------------------------------------------------------------------------
  // Load schedule
  // ---------------------------------------------------------------------------

  // load_start is in cycle s + 2, and step k is cycle s + 3 + k. Entry p is
  // read at step p, is in the pin register at step p + 2 and is sent to its
  // cluster at step p + 7, once the base of its cluster is known. The last
  // entry leaves at step 22, so the last load word is on the bus in cycle
  // s + 26.
  localparam int ENTRY_STEP = 2;
  localparam int BASE_STEP  = ENTRY_STEP + PROFILE_FINGERS / CLUSTERS;
  localparam int SEND_STEP  = BASE_STEP + 1;
  localparam int LAST_STEP  = SEND_STEP + PROFILE_FINGERS - 1;
  localparam int PIPE_DEPTH = SEND_STEP - ENTRY_STEP;

  logic [4:0] load_step;
  logic [4:0] entry_step;
  logic [4:0] base_step;
  logic [4:0] send_step;
  logic       read_active;
  logic       entry_valid;
  logic       base_ready;
  logic       send_valid;
  logic       load_last;

  assign entry_step  = load_step - 5'(ENTRY_STEP);
  assign base_step   = load_step - 5'(BASE_STEP);
  assign send_step   = load_step - 5'(SEND_STEP);
  assign read_active = load_active && load_step < 5'(PROFILE_FINGERS);
  assign entry_valid = load_active && entry_step < 5'(PROFILE_FINGERS);
  assign base_ready  = load_active && base_step < 5'(PROFILE_FINGERS) && base_step[1:0] == 2'd0;
  assign send_valid  = load_active && send_step < 5'(PROFILE_FINGERS);
  assign load_last   = load_active && load_step == 5'(LAST_STEP);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_active <= 1'b0;
      load_step   <= '0;
    end else begin
      if (load_start) begin
        load_active <= 1'b1;
        load_step   <= '0;
      end else if (load_active) begin
        load_active <= !load_last;
        load_step   <= load_step + 5'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tables
  // ---------------------------------------------------------------------------

  // table_go never meets a load read, since the controller holds table
  // accesses off for the whole load.
  logic        profile_enable;
  logic        tap_enable;
  logic        write_enable;
  logic [8:0]  profile_row;
  logic [7:0]  tap_row;
  logic [31:0] write_mask;
  logic [31:0] profile_macro_data;
  logic [31:0] tap_macro_data;
  logic [31:0] profile_data;
  logic [31:0] tap_data;

  assign profile_enable = !quiesce && (read_active || (table_go && table_select));
  assign tap_enable     = !quiesce && ((read_active && !load_step[3]) || (table_go && !table_select));
  assign write_enable   = table_go && table_write;
  assign profile_row    = read_active ? {packet_link, load_step[3:0]} : table_row;
  assign tap_row        = read_active ? {packet_link, load_step[2:0]} : table_row[7:0];
  assign write_mask     = {{8{table_write_strobe[3]}}, {8{table_write_strobe[2]}},
                           {8{table_write_strobe[1]}}, {8{table_write_strobe[0]}}};

  rake_sram_sp512x32 u_profile_table (
    .clock        (clk),
    .enable       (profile_enable),
    .write_enable (write_enable),
    .row          (profile_row),
    .write_data   (table_write_data),
    .write_mask   (write_mask),
    .read_data    (profile_macro_data)
  );

  rake_sram_sp256x32 u_tap_table (
    .clock        (clk),
    .enable       (tap_enable),
    .write_enable (write_enable),
    .row          (tap_row),
    .write_data   (table_write_data),
    .write_mask   (write_mask),
    .read_data    (tap_macro_data)
  );

  // The profile read takes about 6.4 ns at the slow corner, so both outputs
  // go straight into registers beside the macros.
  always_ff @(posedge clk) begin
    profile_data <= profile_macro_data;
    tap_data     <= tap_macro_data;
  end

  assign table_read_data = table_select ? profile_data : tap_data;

  // ---------------------------------------------------------------------------
  // Taps to the DFE
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_load  <= 1'b0;
      tap_index <= '0;
    end else begin
      tap_load  <= load_active && load_step >= 5'(ENTRY_STEP - 1)
                   && load_step < 5'(ENTRY_STEP - 1 + DFE_TAPS);
      tap_index <= 3'(load_step - 5'(ENTRY_STEP - 1));
    end
  end

  assign tap_value = tap_data[TAP_BITS-1:0];

  // ---------------------------------------------------------------------------
  // Entry rules 1 and 2
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [15:0] weight;
    logic [7:0]  coarse;
    logic [3:0]  fine;
    logic        candidate;
    logic        fine_flag;
  } entry_t;

  logic [1:0] entry_finger;
  logic       entry_used;
  logic       entry_enable;
  logic       fine_legal;
  entry_t     entry;

  assign entry_finger = entry_step[1:0];
  assign entry_used   = 32'(entry_finger) < FINGERS_PER_CLUSTER;
  assign entry_enable = profile_data[31] && entry_used;
  assign fine_legal   = profile_data[27:24] <= 4'(CHIPS_PER_WORD - 1);

  assign entry.weight    = profile_data[15:0];
  assign entry.coarse    = profile_data[23:16];
  assign entry.fine      = profile_data[27:24];
  assign entry.candidate = entry_enable && fine_legal;
  assign entry.fine_flag = entry_enable && !fine_legal;

  // ---------------------------------------------------------------------------
  // Cluster base, rule 3
  // ---------------------------------------------------------------------------

  // With fine offsets of 0 to 11 the smallest total delay has the smallest
  // coarse delay, so the base is the least coarse delay of the candidates.
  logic [7:0] base_search;
  logic       base_found;
  logic       nearer;
  logic [7:0] cluster_base;

  assign nearer = entry.candidate && (!base_found || entry.coarse < base_search);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_search <= '0;
      base_found  <= 1'b0;
    end else if (entry_valid) begin
      if (entry_finger == 2'd0) begin
        base_search <= entry.coarse;
        base_found  <= entry.candidate;
      end else if (nearer) begin
        base_search <= entry.coarse;
        base_found  <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (base_ready) begin
      cluster_base <= base_search;
    end
  end

  // ---------------------------------------------------------------------------
  // Entry delay line
  // ---------------------------------------------------------------------------

  // Entries wait here until the base of their cluster is known
  entry_t entry_pipe [PIPE_DEPTH];

  always_ff @(posedge clk) begin
    entry_pipe[0] <= entry;
    for (int stage = 1; stage < PIPE_DEPTH; stage++) begin
      entry_pipe[stage] <= entry_pipe[stage-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Window offset, rule 4
  // ---------------------------------------------------------------------------

  // A candidate within one word of the base is used with an offset of fine
  // or fine + 12, and one further away is flagged.
  entry_t                    sent;
  logic [1:0]                send_finger;
  logic [1:0]                send_cluster;
  logic                      send_used;
  logic [7:0]                distance;
  logic                      near;
  logic                      finger_enable;
  logic                      finger_flag;
  logic [4:0]                finger_offset;
  logic [LOAD_DATA_BITS-1:0] finger_word;

  assign sent          = entry_pipe[PIPE_DEPTH-1];
  assign send_finger   = send_step[1:0];
  assign send_cluster  = send_step[3:2];
  assign send_used     = 32'(send_finger) < FINGERS_PER_CLUSTER;
  assign distance      = sent.coarse - cluster_base;
  assign near          = distance[7:1] == '0;
  assign finger_enable = sent.candidate && near;
  assign finger_flag   = sent.fine_flag || (sent.candidate && !near);
  assign finger_offset = distance[0] ? 5'(sent.fine) + 5'(CHIPS_PER_WORD) : 5'(sent.fine);
  assign finger_word   = {2'b00, finger_enable, finger_offset, sent.weight};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finger_flags   <= '0;
      cluster_active <= '0;
      lmax           <= '0;
      mask_load      <= 1'b0;
    end else begin
      if (send_valid && send_used) begin
        finger_flags[send_step[3:0]] <= finger_flag;
      end
      if (load_start) begin
        cluster_active <= '0;
      end else if (send_valid && finger_enable) begin
        cluster_active[send_cluster] <= 1'b1;
      end
      if (load_start) begin
        lmax <= '0;
      end else if (send_valid && finger_enable && sent.coarse > lmax) begin
        lmax <= sent.coarse;
      end
      mask_load <= load_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Cluster load buses
  // ---------------------------------------------------------------------------

  // Both codes go to every cluster first, then each cluster takes its mode
  // word and its fingers.
  logic code6_now;

  assign code6_now = load_active && load_step == '0;

  for (genvar cluster = 0; cluster < CLUSTERS; cluster++) begin : g_bus

    logic mode_now;
    logic finger_now;

    assign mode_now   = base_ready && base_step[3:2] == 2'(cluster);
    assign finger_now = send_valid && send_used && send_cluster == 2'(cluster);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        load_valid[cluster] <= 1'b0;
      end else begin
        load_valid[cluster] <= load_start || code6_now || mode_now || finger_now;
      end
    end

    always_ff @(posedge clk) begin
      if (load_start) begin
        load_addr[cluster] <= LOAD_CODE12;
        load_data[cluster] <= LOAD_DATA_BITS'(packet_code12);
      end else if (code6_now) begin
        load_addr[cluster] <= LOAD_CODE6;
        load_data[cluster] <= LOAD_DATA_BITS'(packet_code6);
      end else if (mode_now) begin
        load_addr[cluster] <= LOAD_MODE;
        load_data[cluster] <= LOAD_DATA_BITS'({packet_rate, base_search});
      end else if (finger_now) begin
        load_addr[cluster] <= LOAD_ADDR_BITS'(send_finger);
        load_data[cluster] <= finger_word;
      end
    end

  end

endmodule
