// ============================================================================
// weight_path.sv
// Layer broadcast, eight weighting units, gather and reference write
// ============================================================================

module weight_path
  import card_pkg::*;
(
  // core domain
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        frame_rst,
  input  logic        rel_valid,
  input  logic [11:0] rel_index,
  input  logic [47:0] rel_word,
  input  logic [63:0] sent_word,          // framer output, into the reference history
  input  logic [15:0] sent_symbol,
  input  logic        sent_muted,
  output logic        ant_valid,
  output logic [11:0] ant_index,
  output logic [63:0] ant_word,
  output logic [1:0]  ant_saturated,      // with ant_word, [1] antenna 2j, [0] antenna 2j+1
  output logic        ant_bank,
  output logic        ant_bank_ahead,     // two cycles ahead of ant_word
  output logic        banks_valid,

  // correction updates from the adaptation path, core domain
  input  logic        corr_wr_en,
  input  logic [6:0]  corr_addr,          // 16a + s
  input  logic [6:0]  corr_addr_ahead,    // corr_addr of the next cycle
  input  logic [35:0] corr_data,          // [35:18] I, [17:0] Q, Q2.16
  input  logic        corr_update,        // pulse after a batch of writes
  input  logic        corr_busy,          // batch being written

  // host weight store, ctrl domain
  input  logic        ctrl_clk,
  input  logic        ctrl_rst,
  input  logic        cfg_rst,            // full-card reset, ctrl domain
  input  logic        host_wr_en,
  input  logic [9:0]  host_addr,          // 128a + 16l + s
  input  logic [31:0] host_wr_data,       // [31:16] I, [15:0] Q, Q2.14
  output logic        host_wr_refused,    // same cycle as host_wr_en
  input  logic        host_rd_en,
  output logic [31:0] host_rd_data,       // valid 2 cycles after host_rd_en
  input  logic        commit_req,         // ctrl pulse
  output logic        commit_pending,
  output logic        fold_pending,
  output logic        swap_pending,
  output logic        committed_set,

  // reference history read, dsp domain
  input  logic        dsp_clk,
  input  logic        dsp_rst,
  input  logic [2:0]  ref_rd_antenna,
  input  logic [2:0]  ref_rd_slot_ahead,
  input  logic [9:0]  ref_rd_subcarrier_ahead,
  output logic [31:0] ref_rd_data,        // valid 3 cycles after the address
  output logic [15:0] ref_slot_tag [5],   // dsp domain, stable while valid
  output logic [4:0]  ref_slot_valid
);

  localparam int PAIRS          = ANTENNAS / 2;
  localparam int SUBBAND_WORDS  = 4 * SUBBAND_WIDTH;
  localparam int LEAD_STAGES    = 3;    // chain registers ahead of unit 0
  localparam int PAIR_STAGES    = 3;    // broadcast chain, pair to pair
  localparam int GATHER_STAGES  = 2;    // gather chain, pair to pair
  localparam int UNIT_LATENCY   = 10;   // weight_unit input to sample_first
  localparam int CHAIN_LENGTH   = LEAD_STAGES + (PAIRS - 1) * PAIR_STAGES + 1;
  localparam int GATHER_LENGTH  = (PAIRS - 1) * GATHER_STAGES + 1;
  localparam int WRITE_DELAY    = CHAIN_LENGTH;

  // Word 0 of a subcarrier passes the port and head registers (2), the chain
  // up to unit 0, three more words and the unit, the gather load (2), the
  // gather chain and the output stages, in WEIGHT_LATENCY cycles in all.
  localparam int OUTPUT_STAGES  = WEIGHT_LATENCY - 2 - LEAD_STAGES - 3 - UNIT_LATENCY - 2
                                  - (PAIRS - 1) * GATHER_STAGES;
  localparam int SIDE_STAGES    = WEIGHT_LATENCY - 2;

  if (OUTPUT_STAGES < 2) begin : latency_check
    $error("weight_path: pipeline exceeds WEIGHT_LATENCY");
  end

  // ---------------------------------------------------------------- port register
  logic        in_valid;
  logic [11:0] in_index;
  logic [47:0] in_word;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) in_valid <= 1'b0;
    else          in_valid <= rel_valid;
  end

  always_ff @(posedge core_clk) begin
    in_index <= rel_index;
    in_word  <= rel_word;
  end

  // ---------------------------------------------------------------- head
  // The bank is chosen once per symbol, when payload word 0 enters, and rides
  // with every word of that symbol from here on.
  logic        payload_start;
  logic        symbol_bank;
  logic        symbol_ready;
  logic        head_valid;
  logic [11:0] head_index;
  logic [47:0] head_word;
  logic        head_bank;
  logic        head_ready;
  logic [3:0]  head_subband;
  logic [$clog2(SUBBAND_WORDS)-1:0] head_subband_word;

  // Decoded a cycle ahead from the release port, which equals
  // in_valid && in_index == 0, so that the swap decision in the fold starts
  // from a register.
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) payload_start <= 1'b0;
    else          payload_start <= rel_valid && rel_index == 12'd0;
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      head_valid <= 1'b0;
      head_bank  <= 1'b0;
      head_ready <= 1'b0;
    end else begin
      head_valid <= in_valid;
      if (payload_start) begin
        head_bank  <= symbol_bank;
        head_ready <= symbol_ready;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    head_index <= in_index;
    head_word  <= in_word;
    if (payload_start) begin
      head_subband      <= '0;
      head_subband_word <= '0;
    end else if (in_valid) begin
      if (head_subband_word == ($bits(head_subband_word))'(SUBBAND_WORDS - 1)) begin
        head_subband      <= head_subband + 4'd1;
        head_subband_word <= '0;
      end else begin
        head_subband_word <= head_subband_word + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- fold
  logic        commit_request;
  logic        commit_ack;
  logic        fold_rd_set;
  logic [9:0]  fold_rd_addr;
  logic [31:0] fold_rd_data;
  logic        fold_wr_en;
  logic [9:0]  fold_wr_entry;
  logic        fold_wr_bank;
  logic [35:0] fold_wr_data;
  logic        core_fold_pending;
  logic        core_swap_pending;
  logic        folded_banks_valid;

  weight_fold #(.WRITE_DELAY(WRITE_DELAY)) fold (
    .core_clk,
    .core_rst,
    .frame_rst,
    .commit_request,
    .committed_set,
    .commit_ack,
    .corr_wr_en,
    .corr_addr,
    .corr_addr_ahead,
    .corr_data,
    .corr_update,
    .corr_busy,
    .host_rd_set     (fold_rd_set),
    .host_rd_addr    (fold_rd_addr),
    .host_rd_data    (fold_rd_data),
    .weight_wr_en    (fold_wr_en),
    .weight_wr_entry (fold_wr_entry),
    .weight_wr_bank  (fold_wr_bank),
    .weight_wr_data  (fold_wr_data),
    .word_valid      (in_valid),
    .payload_start,
    .symbol_bank,
    .symbol_ready,
    .fold_pending    (core_fold_pending),
    .swap_pending    (core_swap_pending),
    .banks_valid     (folded_banks_valid)
  );

  // A full-card reset leaves set 0 committed, which may hold a half-written
  // staging set, so the banks count as valid only after a host commit.
  logic host_committed;
  logic host_committed_core;

  sync_bit host_committed_sync (.clk(core_clk), .rst(core_rst), .d(host_committed), .q(host_committed_core));

  // The banks become the host's at the first swap after host_committed is
  // seen. That swap is the acknowledged fold's own or a later one, because a
  // fold takes over 1,000 cycles and the acknowledge returns in about 15.
  logic swap_pending_last;
  logic committed_swap;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      swap_pending_last <= 1'b0;
      committed_swap    <= 1'b0;
    end else begin
      swap_pending_last <= core_swap_pending;
      if (!host_committed_core)                         committed_swap <= 1'b0;
      else if (swap_pending_last && !core_swap_pending) committed_swap <= 1'b1;
    end
  end

  assign banks_valid = folded_banks_valid && committed_swap;

  // ---------------------------------------------------------------- host weights
  host_weight_store store (
    .ctrl_clk,
    .ctrl_rst,
    .cfg_rst,
    .host_wr_en,
    .host_addr,
    .host_wr_data,
    .host_wr_refused,
    .host_rd_en,
    .host_rd_data,
    .commit_req,
    .commit_pending,
    .committed_set,
    .host_committed,
    .commit_request,
    .commit_ack,
    .core_clk,
    .core_rd_set     (fold_rd_set),
    .core_rd_addr    (fold_rd_addr),
    .core_rd_data    (fold_rd_data)
  );

  sync_bit fold_pending_sync (.clk(ctrl_clk), .rst(ctrl_rst), .d(core_fold_pending), .q(fold_pending));
  sync_bit swap_pending_sync (.clk(ctrl_clk), .rst(ctrl_rst), .d(core_swap_pending), .q(swap_pending));

  // ---------------------------------------------------------------- broadcast chain
  // Layer words and weight writes travel along the units. Every unit taps its
  // own chain stage, the odd unit of a pair one cycle after the even one and
  // the next pair PAIR_STAGES cycles later. A tree is not used because yosys
  // merges equal registers, which would leave one register driving all units.
  logic        chain_valid    [CHAIN_LENGTH];
  logic [1:0]  chain_pair     [CHAIN_LENGTH];
  logic [3:0]  chain_subband  [CHAIN_LENGTH];
  logic        chain_bank     [CHAIN_LENGTH];
  logic [47:0] chain_word     [CHAIN_LENGTH];
  logic        chain_wr_en    [CHAIN_LENGTH];
  logic [9:0]  chain_wr_entry [CHAIN_LENGTH];
  logic        chain_wr_bank  [CHAIN_LENGTH];
  logic [35:0] chain_wr_data  [CHAIN_LENGTH];

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      for (int s = 0; s < CHAIN_LENGTH; s++) begin
        chain_valid[s] <= 1'b0;
        chain_wr_en[s] <= 1'b0;
      end
    end else begin
      chain_valid[0] <= head_valid;
      chain_wr_en[0] <= fold_wr_en;
      for (int s = 1; s < CHAIN_LENGTH; s++) begin
        chain_valid[s] <= chain_valid[s - 1];
        chain_wr_en[s] <= chain_wr_en[s - 1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    chain_pair[0]     <= head_index[1:0];
    chain_subband[0]  <= head_subband;
    chain_bank[0]     <= head_bank;
    chain_word[0]     <= head_word;
    chain_wr_entry[0] <= fold_wr_entry;
    chain_wr_bank[0]  <= fold_wr_bank;
    chain_wr_data[0]  <= fold_wr_data;
    for (int s = 1; s < CHAIN_LENGTH; s++) begin
      chain_pair[s]     <= chain_pair[s - 1];
      chain_subband[s]  <= chain_subband[s - 1];
      chain_bank[s]     <= chain_bank[s - 1];
      chain_word[s]     <= chain_word[s - 1];
      chain_wr_entry[s] <= chain_wr_entry[s - 1];
      chain_wr_bank[s]  <= chain_wr_bank[s - 1];
      chain_wr_data[s]  <= chain_wr_data[s - 1];
    end
  end

  // ---------------------------------------------------------------- weighting units
  logic [31:0]         sample       [ANTENNAS];
  logic [ANTENNAS-1:0] sample_saturated;
  logic [ANTENNAS-1:0] sample_first;

  for (genvar a = 0; a < ANTENNAS; a++) begin : units
    localparam int TAP = LEAD_STAGES - 1 + (a / 2) * PAIR_STAGES + a % 2;

    weight_unit unit (
      .core_clk,
      .core_rst,
      .layer_valid      (chain_valid[TAP]),
      .layer_pair       (chain_pair[TAP]),
      .layer_subband    (chain_subband[TAP]),
      .layer_bank       (chain_bank[TAP]),
      .layer_word       (chain_word[TAP]),
      .weight_wr_en     (chain_wr_en[TAP] && chain_wr_entry[TAP][9:7] == 3'(a)),
      .weight_wr_odd    (chain_wr_entry[TAP][4]),
      .weight_wr_addr   ({chain_wr_bank[TAP], chain_wr_entry[TAP][3:0], chain_wr_entry[TAP][6:5]}),
      .weight_wr_data   (chain_wr_data[TAP]),
      .sample           (sample[a]),
      .sample_saturated (sample_saturated[a]),
      .sample_first     (sample_first[a])
    );
  end

  // ---------------------------------------------------------------- gather chain
  // Pair p loads its word into position p of the gather chain in the first
  // cycle that both of its samples are valid. Pair p runs PAIR_STAGES cycles
  // behind pair p-1 and its word has one gather hop less to travel, so with
  // GATHER_STAGES one less than PAIR_STAGES, word p of every subcarrier
  // reaches the end of the chain exactly p cycles after word 0.
  // The saturation flags of the two samples ride beside each word.
  logic [63:0] gather           [GATHER_LENGTH];
  logic [1:0]  gather_saturated [GATHER_LENGTH];

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < GATHER_LENGTH; s++) begin
      if (s % GATHER_STAGES == 0 && sample_first[2 * (s / GATHER_STAGES) + 1]) begin
        gather[s]           <= {sample[2 * (s / GATHER_STAGES)], sample[2 * (s / GATHER_STAGES) + 1]};
        gather_saturated[s] <= {sample_saturated[2 * (s / GATHER_STAGES)],
                                sample_saturated[2 * (s / GATHER_STAGES) + 1]};
      end else if (s > 0) begin
        gather[s]           <= gather[s - 1];
        gather_saturated[s] <= gather_saturated[s - 1];
      end
    end
  end

  // ---------------------------------------------------------------- sideband
  logic        side_valid [SIDE_STAGES];
  logic [11:0] side_index [SIDE_STAGES];
  logic        side_bank  [SIDE_STAGES];
  logic        side_ready [SIDE_STAGES];

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      for (int s = 0; s < SIDE_STAGES; s++) side_valid[s] <= 1'b0;
    end else begin
      side_valid[0] <= head_valid;
      for (int s = 1; s < SIDE_STAGES; s++) side_valid[s] <= side_valid[s - 1];
    end
  end

  always_ff @(posedge core_clk) begin
    side_index[0] <= head_index;
    side_bank[0]  <= head_bank;
    side_ready[0] <= head_ready;
    for (int s = 1; s < SIDE_STAGES; s++) begin
      side_index[s] <= side_index[s - 1];
      side_bank[s]  <= side_bank[s - 1];
      side_ready[s] <= side_ready[s - 1];
    end
  end

  assign ant_valid = side_valid[SIDE_STAGES - 1];
  assign ant_index = side_index[SIDE_STAGES - 1];
  assign ant_bank  = side_bank[SIDE_STAGES - 1];

  // The antenna header is staged two cycles before payload word 0 leaves, so
  // its bank flag (ant_valid && ant_index == 0 && ant_bank of that word) is
  // taken from the sideband three stages before the output.
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) ant_bank_ahead <= 1'b0;
    else          ant_bank_ahead <= side_valid[SIDE_STAGES - 4] && side_index[SIDE_STAGES - 4] == '0
                                    && side_bank[SIDE_STAGES - 4];
  end

  // ---------------------------------------------------------------- output stages
  // A symbol that started on stale banks leaves as zeros.
  logic [63:0] output_word      [OUTPUT_STAGES - 1];
  logic [1:0]  output_saturated [OUTPUT_STAGES - 1];

  always_ff @(posedge core_clk) begin
    output_word[0]      <= gather[GATHER_LENGTH - 1];
    output_saturated[0] <= gather_saturated[GATHER_LENGTH - 1];
    for (int s = 1; s < OUTPUT_STAGES - 1; s++) begin
      output_word[s]      <= output_word[s - 1];
      output_saturated[s] <= output_saturated[s - 1];
    end
    ant_word      <= side_ready[SIDE_STAGES - 2] ? output_word[OUTPUT_STAGES - 2] : '0;
    ant_saturated <= side_ready[SIDE_STAGES - 2] ? output_saturated[OUTPUT_STAGES - 2] : '0;
  end

  // ---------------------------------------------------------------- reference history
  ref_history history (
    .core_clk,
    .frame_rst,
    .sent_word,
    .sent_symbol,
    .sent_muted,
    .dsp_clk,
    .dsp_rst,
    .rd_antenna    (ref_rd_antenna),
    .rd_slot_ahead       (ref_rd_slot_ahead),
    .rd_subcarrier_ahead (ref_rd_subcarrier_ahead),
    .rd_data       (ref_rd_data),
    .slot_tag      (ref_slot_tag),
    .slot_valid    (ref_slot_valid)
  );

endmodule
