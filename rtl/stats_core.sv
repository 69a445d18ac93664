// ============================================================================
// stats_core.sv
// Sent power, saturation, frame counts and sent snapshot
// ============================================================================

module stats_core
  import card_pkg::*;
(
  // core domain
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        frame_rst,
  input  logic        ant_valid,
  input  logic [11:0] ant_index,
  input  logic [63:0] ant_word,
  input  logic [1:0]  ant_saturated,      // [1] antenna 2j, [0] antenna 2j+1
  input  logic        frame_header,       // pulse per antenna frame header
  input  logic        frame_mute,         // mute flag, with frame_header
  input  logic [15:0] frame_symbol,       // symbol number of the frame on the air
  input  logic [3:0]  stat_symbols,       // k, static copy
  input  logic        stat_symbols_valid,
  output logic [31:0] saturated [ANTENNAS],
  output logic [31:0] symbols_sent,
  output logic [31:0] symbols_muted,

  // ctrl domain
  input  logic        ctrl_clk,
  input  logic        cfg_rst,
  input  logic        snapshot_arm,       // pulse
  input  logic [2:0]  snapshot_antenna,
  output logic        sent_held,
  output logic [15:0] sent_symbol,
  input  logic [6:0]  power_rd_addr,      // 16a + s
  output logic [31:0] power_rd_data,      // 3 cycles after the address
  input  logic [9:0]  sent_rd_addr,       // sample k
  output logic [31:0] sent_rd_data        // 3 cycles after the address
);

  localparam int SUM_BITS    = 37;               // 50 samples of at most 2^31
  localparam int TOTAL_BITS  = SUM_BITS + 15;    // 2^15 symbols
  localparam int SAMPLE_BITS = $clog2(SUBCARRIERS);
  localparam int FLIP_DELAY  = 8;
  localparam int ARM_SETTLE  = 8;

  localparam logic [11:0] LAST_WORD = 12'(PAYLOAD_WORDS - 1);

  // Period restart on either core reset. Both are flop outputs.
  logic period_rst;

  assign period_rst = core_rst | frame_rst;

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic        in_valid;
  logic [11:0] in_index;
  logic [63:0] in_word;
  logic [1:0]  in_saturated;

  always_ff @(posedge core_clk or posedge period_rst) begin
    if (period_rst) in_valid <= 1'b0;
    else            in_valid <= ant_valid;
  end

  // The subband compares are taken on ant_index into the input register, so
  // that the decode stage only encodes their results. in_above[s] is set when
  // the subcarrier lies in subband s or above.
  logic [SUBBANDS-1:1] in_above;
  logic                in_last;

  always_ff @(posedge core_clk) begin
    in_index     <= ant_index;
    in_word      <= ant_word;
    in_saturated <= ant_saturated;
    in_last      <= 1'b0;
    for (int s = 0; s < SUBBANDS; s++)
      if (ant_index[11:2] == 10'((s + 1) * SUBBAND_WIDTH - 1)) in_last <= 1'b1;
    for (int s = 1; s < SUBBANDS; s++)
      in_above[s] <= ant_index[11:2] >= 10'(s * SUBBAND_WIDTH);
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [ANTENNAS-1:0] saturated_hit;

  always_ff @(posedge core_clk or posedge period_rst) begin
    if (period_rst) begin
      saturated_hit <= '0;
      symbols_sent  <= '0;
      symbols_muted <= '0;
      for (int a = 0; a < ANTENNAS; a++) saturated[a] <= '0;
    end else begin
      for (int a = 0; a < ANTENNAS; a++)
        saturated_hit[a] <= in_valid && in_index[1:0] == 2'(a / 2) && in_saturated[1 - a % 2];
      for (int a = 0; a < ANTENNAS; a++)
        if (saturated_hit[a]) saturated[a] <= saturated[a] + 32'd1;
      if (frame_header && !frame_mute) symbols_sent  <= symbols_sent + 32'd1;
      if (frame_header && frame_mute)  symbols_muted <= symbols_muted + 32'd1;
    end
  end

  // ==========================================================================
  // Sample power
  // ==========================================================================

  // decode: subband and last subcarrier of the subband
  logic [3:0]  decode_subband;
  logic        decode_last;
  logic        decode_valid;
  logic [1:0]  decode_pair;
  logic        decode_first_word;
  logic        decode_last_word;

  // in_above is a thermometer code, so bit k of its count is the parity of
  // its entries at the multiples of 2^k
  logic [3:0] above_count;

  always_comb begin
    above_count = '0;
    for (int s = 1; s < SUBBANDS; s++)
      for (int k = 0; k < 4; k++)
        if (s % (1 << k) == 0) above_count[k] = above_count[k] ^ in_above[s];
  end

  always_ff @(posedge core_clk or posedge period_rst) begin
    if (period_rst) decode_valid <= 1'b0;
    else            decode_valid <= in_valid;
  end

  always_ff @(posedge core_clk) begin
    decode_pair       <= in_index[1:0];
    decode_first_word <= in_index == 12'd0;
    decode_last_word  <= in_index == LAST_WORD;
    decode_last       <= in_last;
    decode_subband    <= above_count;
  end

  // A word continues the sum of its pair only when the previous word of that
  // pair was of the same subband and did not end it. Otherwise the sum
  // restarts, so a sum never spans two subbands when the release moves the
  // read position. The decision is taken here, a stage ahead of the sums,
  // against the word in the square stage or the subband seen last per pair.
  logic       square_valid;
  logic [1:0] square_pair;
  logic [3:0] square_subband;
  logic       square_last;
  logic       square_first_word;
  logic       square_last_word;
  logic       square_continues;
  logic [3:0] seen_subband [4];
  logic       seen_last    [4];

  always_ff @(posedge core_clk or posedge period_rst) begin
    if (period_rst) begin
      square_valid <= 1'b0;
      for (int j = 0; j < 4; j++) begin
        seen_subband[j] <= '0;
        seen_last[j]    <= 1'b0;
      end
    end else begin
      square_valid <= decode_valid;
      if (square_valid) begin
        seen_subband[square_pair] <= square_subband;
        seen_last[square_pair]    <= square_last;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    square_pair       <= decode_pair;
    square_subband    <= decode_subband;
    square_last       <= decode_last;
    square_first_word <= decode_first_word;
    square_last_word  <= decode_last_word;
    if (square_valid && square_pair == decode_pair)
      square_continues <= square_subband == decode_subband && !square_last;
    else
      square_continues <= seen_subband[decode_pair] == decode_subband && !seen_last[decode_pair];
  end

  // squares, product two cycles after in_word, in step with square_*
  logic signed [31:0] square [4];

  for (genvar part = 0; part < 4; part++) begin : squares
    dsp_mult #(.A_WIDTH(16), .B_WIDTH(16)) multiplier (
      .clk            (core_clk),
      .a              (in_word[63 - 16 * part -: 16]),
      .b              (in_word[63 - 16 * part -: 16]),
      .product        (square[part])
    );
  end

  // I^2 + Q^2 of antennas 2j and 2j+1
  logic        power_valid;
  logic [1:0]  power_pair;
  logic [3:0]  power_subband;
  logic        power_last;
  logic        power_first_word;
  logic        power_last_word;
  logic [31:0] power_even;
  logic [31:0] power_odd;

  always_ff @(posedge core_clk or posedge period_rst) begin
    if (period_rst) power_valid <= 1'b0;
    else            power_valid <= square_valid;
  end

  always_ff @(posedge core_clk) begin
    power_pair       <= square_pair;
    power_subband    <= square_subband;
    power_last       <= square_last;
    power_first_word <= square_first_word;
    power_last_word  <= square_last_word;
    power_even       <= 32'(square[0]) + 32'(square[1]);
    power_odd        <= 32'(square[2]) + 32'(square[3]);
  end

  // ==========================================================================
  // Period
  // ==========================================================================

  // A period starts at payload word 0 once k has been copied, latches k and
  // ends with the last payload word of its 2^k-th frame. The frames still to
  // come are counted down, so the last frame is a compare with zero.
  logic        running;
  logic [3:0]  period_k;
  logic [14:0] frames_left;
  logic        period_first;
  logic        period_last;
  logic        period_end;

  assign period_last = frames_left == '0;
  assign period_end  = power_valid && power_last_word && running && period_last;

  always_ff @(posedge core_clk or posedge period_rst) begin
    if (period_rst) begin
      running      <= 1'b0;
      period_k     <= '0;
      frames_left  <= '0;
      period_first <= 1'b1;
    end else if (power_valid) begin
      if (!running && power_first_word && stat_symbols_valid) begin
        running      <= 1'b1;
        period_k     <= stat_symbols;
        frames_left  <= 15'((1 << stat_symbols) - 1);
        period_first <= 1'b1;
      end else if (running && power_last_word) begin
        running      <= !period_last;
        frames_left  <= frames_left - 15'd1;
        period_first <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Subband sums
  // ==========================================================================

  // One pair of sums per pair j. The base of each sum is chosen a cycle
  // ahead and forwarded when the power stage is updating the same pair.
  logic [SUM_BITS-1:0] sum_even [4];
  logic [SUM_BITS-1:0] sum_odd  [4];
  logic [SUM_BITS-1:0] base_even;
  logic [SUM_BITS-1:0] base_odd;
  logic [SUM_BITS-1:0] next_even;
  logic [SUM_BITS-1:0] next_odd;
  logic                forward;

  assign next_even = base_even + SUM_BITS'(power_even);
  assign next_odd  = base_odd  + SUM_BITS'(power_odd);
  assign forward   = power_valid && power_pair == square_pair;

  always_ff @(posedge core_clk) begin
    if (!square_continues) begin
      base_even <= '0;
      base_odd  <= '0;
    end else if (forward) begin
      base_even <= next_even;
      base_odd  <= next_odd;
    end else begin
      base_even <= sum_even[square_pair];
      base_odd  <= sum_odd[square_pair];
    end
  end

  always_ff @(posedge core_clk or posedge period_rst) begin
    if (period_rst) begin
      for (int j = 0; j < 4; j++) begin
        sum_even[j] <= '0;
        sum_odd[j]  <= '0;
      end
    end else if (power_valid) begin
      sum_even[power_pair] <= power_last ? '0 : next_even;
      sum_odd[power_pair]  <= power_last ? '0 : next_odd;
    end
  end

  // ==========================================================================
  // Flush into the accumulator and result RAMs
  // ==========================================================================

  // Every flush reads its accumulator entry, adds and writes it back, or at
  // the period's last frame shifts the total into the result bank. An entry
  // is flushed once per subband, at least 4 x SUBBAND_WIDTH cycles apart,
  // so the read never overtakes the write 4 cycles later.
  logic                flush_valid;
  logic [5:0]          flush_entry;          // {subband, pair}
  logic                flush_first;
  logic                flush_last;
  logic [3:0]          flush_k;
  logic [SUM_BITS-1:0] flush_even;
  logic [SUM_BITS-1:0] flush_odd;

  always_ff @(posedge core_clk or posedge period_rst) begin
    if (period_rst) flush_valid <= 1'b0;
    else            flush_valid <= power_valid && power_last && running;
  end

  always_ff @(posedge core_clk) begin
    flush_entry <= {power_subband, power_pair};
    flush_first <= period_first;
    flush_last  <= period_last;
    flush_k     <= period_k;
    flush_even  <= next_even;
    flush_odd   <= next_odd;
  end

  // Accumulator RAM, {even, odd} per entry, never cleared. It is kept in
  // LUT RAM because a DP16KD output (4.3 ns clock to output, no output
  // register in the yosys mapping) leaves no time for the route at 170 MHz.
  (* ram_style = "distributed" *)
  logic [2*TOTAL_BITS-1:0] accumulator_ram [64];
  logic [2*TOTAL_BITS-1:0] accumulator_read;
  logic [2*TOTAL_BITS-1:0] accumulator_held;
  logic                    accumulator_write;
  logic [5:0]              accumulator_entry;
  logic [2*TOTAL_BITS-1:0] accumulator_data;

  always_ff @(posedge core_clk) begin
    if (accumulator_write) accumulator_ram[accumulator_entry] <= accumulator_data;
    accumulator_read <= accumulator_ram[flush_entry];
    accumulator_held <= accumulator_read;
  end

  // flush pipeline: read, hold, add, shift by 4s, shift by 1s
  logic                flush_valid_stage [1:4];
  logic [5:0]          flush_entry_stage [1:4];
  logic                flush_first_stage [1:2];
  logic                flush_last_stage  [1:4];
  logic [3:0]          flush_k_stage     [1:3];
  logic [SUM_BITS-1:0] flush_even_stage  [1:2];
  logic [SUM_BITS-1:0] flush_odd_stage   [1:2];

  always_ff @(posedge core_clk or posedge period_rst) begin
    if (period_rst) begin
      for (int s = 1; s <= 4; s++) flush_valid_stage[s] <= 1'b0;
    end else begin
      flush_valid_stage[1] <= flush_valid;
      for (int s = 2; s <= 4; s++) flush_valid_stage[s] <= flush_valid_stage[s - 1];
    end
  end

  always_ff @(posedge core_clk) begin
    flush_entry_stage[1] <= flush_entry;
    flush_first_stage[1] <= flush_first;
    flush_last_stage[1]  <= flush_last;
    flush_k_stage[1]     <= flush_k;
    flush_even_stage[1]  <= flush_even;
    flush_odd_stage[1]   <= flush_odd;
    flush_first_stage[2] <= flush_first_stage[1];
    flush_even_stage[2]  <= flush_even_stage[1];
    flush_odd_stage[2]   <= flush_odd_stage[1];
    for (int s = 2; s <= 4; s++) begin
      flush_entry_stage[s] <= flush_entry_stage[s - 1];
      flush_last_stage[s]  <= flush_last_stage[s - 1];
    end
    for (int s = 2; s <= 3; s++) flush_k_stage[s] <= flush_k_stage[s - 1];
  end

  // total, in step with flush_*_stage[3]
  logic [TOTAL_BITS-1:0] total_even;
  logic [TOTAL_BITS-1:0] total_odd;

  always_ff @(posedge core_clk) begin
    total_even <= (flush_first_stage[2] ? '0 : accumulator_held[2*TOTAL_BITS-1:TOTAL_BITS])
                  + TOTAL_BITS'(flush_even_stage[2]);
    total_odd  <= (flush_first_stage[2] ? '0 : accumulator_held[TOTAL_BITS-1:0])
                  + TOTAL_BITS'(flush_odd_stage[2]);
  end

  assign accumulator_write = flush_valid_stage[3] && !flush_last_stage[3];
  assign accumulator_entry = flush_entry_stage[3];
  assign accumulator_data  = {total_even, total_odd};

  // shift right by k + 6 in two steps, in step with flush_*_stage[4] and then
  // with the result write
  logic [TOTAL_BITS-1:0] coarse_even;
  logic [TOTAL_BITS-1:0] coarse_odd;
  logic [1:0]            fine_k;
  logic [31:0]           result_even;
  logic [31:0]           result_odd;
  logic                  result_write;
  logic [5:0]            result_entry;

  always_ff @(posedge core_clk) begin
    coarse_even <= total_even >> (6 + 4 * flush_k_stage[3][3:2]);
    coarse_odd  <= total_odd  >> (6 + 4 * flush_k_stage[3][3:2]);
    fine_k       <= flush_k_stage[3][1:0];
    result_even  <= 32'(coarse_even >> fine_k);
    result_odd   <= 32'(coarse_odd  >> fine_k);
    result_entry <= flush_entry_stage[4];
  end

  always_ff @(posedge core_clk or posedge period_rst) begin
    if (period_rst) result_write <= 1'b0;
    else            result_write <= flush_valid_stage[4] && flush_last_stage[4];
  end

  // ==========================================================================
  // Result banks
  // ==========================================================================

  // ctrl reads the published bank while core writes the other one. The
  // pointer flips FLIP_DELAY cycles after the last flush of a period, after
  // its last result write. power_ready rises FLIP_DELAY cycles later again,
  // so that ctrl, which synchronizes the two bits separately, sees the new
  // pointer before the first period after a reset reads as valid.
  logic                  published_bank;
  logic                  power_ready;
  logic [FLIP_DELAY-1:0] flip_delay;
  logic [FLIP_DELAY-1:0] ready_delay;

  always_ff @(posedge core_clk or posedge period_rst) begin
    if (period_rst) begin
      flip_delay  <= '0;
      ready_delay <= '0;
      power_ready <= 1'b0;
    end else begin
      flip_delay  <= {flip_delay[FLIP_DELAY-2:0], period_end};
      ready_delay <= {ready_delay[FLIP_DELAY-2:0], flip_delay[FLIP_DELAY-1]};
      if (ready_delay[FLIP_DELAY-1]) power_ready <= 1'b1;
    end
  end

  // The pointer survives a core reset, so ctrl never reads a bank that core
  // is writing.
  always_ff @(posedge core_clk or posedge frame_rst) begin
    if (frame_rst)                     published_bank <= 1'b0;
    else if (flip_delay[FLIP_DELAY-1]) published_bank <= !published_bank;
  end

  logic [63:0] result_ram [128];

  always_ff @(posedge core_clk) begin
    if (result_write) result_ram[{!published_bank, result_entry}] <= {result_even, result_odd};
  end

  logic        bank_ctrl;
  logic        ready_ctrl;
  logic [63:0] power_read;
  logic [63:0] power_read_held;
  logic        power_read_odd   [1:2];
  logic        power_read_ready [1:2];

  sync_bit bank_sync  (.clk(ctrl_clk), .rst(cfg_rst), .d(published_bank), .q(bank_ctrl));
  sync_bit ready_sync (.clk(ctrl_clk), .rst(cfg_rst), .d(power_ready),    .q(ready_ctrl));

  // The RAM output is registered once before the select, because the
  // DP16KD clock-to-output alone takes 4.3 ns.
  always_ff @(posedge ctrl_clk) begin
    power_read          <= result_ram[{bank_ctrl, power_rd_addr[3:0], power_rd_addr[6:5]}];
    power_read_held     <= power_read;
    power_read_odd[1]   <= power_rd_addr[4];
    power_read_odd[2]   <= power_read_odd[1];
    power_read_ready[1] <= ready_ctrl;
    power_read_ready[2] <= power_read_ready[1];
    power_rd_data       <= !power_read_ready[2] ? '0
                           : power_read_odd[2] ? power_read_held[31:0] : power_read_held[63:32];
  end

  // ==========================================================================
  // Sent snapshot
  // ==========================================================================

  // arming, ctrl to core. The antenna is copied in ctrl with the arm and
  // stays stable until the next arm, long after core has taken it.
  logic [2:0] arm_antenna;
  logic       core_arm;

  always_ff @(posedge ctrl_clk or posedge cfg_rst) begin
    if (cfg_rst)           arm_antenna <= '0;
    else if (snapshot_arm) arm_antenna <= snapshot_antenna;
  end

  // The arm and the snapshot state are kept through a core reset, which
  // only abandons a capture in progress.
  pulse_sync arm_sync (
    .src_clk   (ctrl_clk),
    .src_rst   (cfg_rst),
    .src_pulse (snapshot_arm),
    .dst_clk   (core_clk),
    .dst_rst   (frame_rst),
    .dst_pulse (core_arm)
  );

  logic        capture_armed;
  logic        capture_done;
  logic [2:0]  capture_antenna;
  logic        capture_running;
  logic [11:0] capture_next;
  logic [15:0] capture_symbol;
  logic        capture_start;
  logic        capture_take;
  logic        capture_final;
  logic [11:0] capture_final_word;

  assign capture_start      = capture_armed && in_valid && in_index == 12'd0;
  assign capture_take       = capture_start || (capture_running && in_valid && in_index == capture_next);
  assign capture_final_word = 12'(4 * (SUBCARRIERS - 1)) + 12'(capture_antenna[2:1]);
  assign capture_final      = capture_take && in_index == capture_final_word;

  always_ff @(posedge core_clk or posedge frame_rst) begin
    if (frame_rst) begin
      capture_armed   <= 1'b0;
      capture_done    <= 1'b0;
      capture_antenna <= '0;
    end else if (core_arm) begin
      capture_armed   <= 1'b1;
      capture_done    <= 1'b0;
      capture_antenna <= arm_antenna;
    end else if (capture_final) begin
      capture_armed <= 1'b0;
      capture_done  <= 1'b1;
    end
  end

  // A word out of sequence abandons the capture until the next payload word 0.
  always_ff @(posedge core_clk or posedge period_rst) begin
    if (period_rst) begin
      capture_running <= 1'b0;
      capture_next      <= '0;
    end else if (core_arm || capture_final) begin
      capture_running <= 1'b0;
    end else if (capture_take) begin
      capture_running <= 1'b1;
      capture_next      <= in_index + 12'd1;
    end else if (capture_running && in_valid) begin
      capture_running <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (capture_final) capture_symbol <= frame_symbol;
  end

  logic                   sent_write;
  logic [SAMPLE_BITS-1:0] sent_write_sample;
  logic [31:0]            sent_write_data;
  logic [31:0]            sent_ram [SUBCARRIERS];

  always_ff @(posedge core_clk or posedge period_rst) begin
    if (period_rst) sent_write <= 1'b0;
    else            sent_write <= capture_take && !core_arm && in_index[1:0] == capture_antenna[2:1];
  end

  always_ff @(posedge core_clk) begin
    sent_write_sample <= SAMPLE_BITS'(in_index[11:2]);
    sent_write_data   <= capture_antenna[0] ? in_word[31:0] : in_word[63:32];
    if (sent_write) sent_ram[sent_write_sample] <= sent_write_data;
  end

  // held, core to ctrl. An arm clears the held bit at once. The done bit is
  // then ignored for ARM_SETTLE ctrl cycles, by which time core has taken
  // the arm and its cleared done bit has come through the synchronizer. It
  // cannot rise again sooner than one frame later.
  logic                          done_ctrl;
  logic                          sent_waiting;
  logic [$clog2(ARM_SETTLE)-1:0] settle_count;

  sync_bit done_sync (.clk(ctrl_clk), .rst(cfg_rst), .d(capture_done), .q(done_ctrl));

  always_ff @(posedge ctrl_clk or posedge cfg_rst) begin
    if (cfg_rst) begin
      sent_held    <= 1'b0;
      sent_waiting <= 1'b0;
      settle_count <= '0;
      sent_symbol  <= '0;
    end else if (snapshot_arm) begin
      sent_held    <= 1'b0;
      sent_waiting <= 1'b1;
      settle_count <= '1;
    end else if (settle_count != '0) begin
      settle_count <= settle_count - 1'b1;
    end else if (sent_waiting && done_ctrl) begin
      sent_held    <= 1'b1;
      sent_waiting <= 1'b0;
      sent_symbol  <= capture_symbol;
    end
  end

  // snapshot read, zero while not held
  logic [31:0] sent_read;
  logic [31:0] sent_read_data;
  logic        sent_read_held [1:2];

  always_ff @(posedge ctrl_clk) begin
    sent_read         <= sent_ram[SAMPLE_BITS'(sent_rd_addr)];
    sent_read_data    <= sent_read;
    sent_read_held[1] <= sent_held && sent_rd_addr < 10'(SUBCARRIERS);
    sent_read_held[2] <= sent_read_held[1];
    sent_rd_data      <= sent_read_held[2] ? sent_read_data : '0;
  end

endmodule
