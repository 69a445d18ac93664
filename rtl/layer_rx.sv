// ============================================================================
// layer_rx.sv
// Layer link alignment, framing, CRC and release
// ============================================================================

module layer_rx
  import card_pkg::*;
(
  // lrx domain
  input  logic        lrx_clk,
  input  logic        lrx_rst,
  input  logic [47:0] lrx_nibbles,        // lane n in [4n+3:4n], earliest bit in 4n+3
  output logic [11:0] lrx_lanes_locked,
  output logic [31:0] lrx_crc_errors,
  output logic [31:0] lrx_realigns,
  output logic        lrx_crc_error_pulse,

  // core domain
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic [11:0] timer_phase,
  input  logic        timer_loaded,
  input  logic [11:0] release_offset,
  output logic        rel_valid,
  output logic [11:0] rel_index,
  output logic [47:0] rel_word,
  output logic        layer_up,
  output logic        layer_clock_present,
  output logic [11:0] arrival_phase,
  output logic        arrival_alarm_pulse,
  output logic        loss_pulse,
  output logic [31:0] absent_words,
  output logic [31:0] arrival_errors
);

  localparam int BUFFER_DEPTH  = 512;
  localparam int ADDRESS_BITS  = $clog2(BUFFER_DEPTH);
  localparam int SPAN_BITS     = $clog2((PAYLOAD_WORDS - 1) / BUFFER_DEPTH + 2);
  localparam int INDEX_BITS    = ADDRESS_BITS + SPAN_BITS;
  localparam int TAG_BITS      = 2 + SPAN_BITS;
  localparam int POSITION_BITS = $clog2(SYMBOL_CYCLES);
  localparam int BUFFER_WIDTH  = 48 + TAG_BITS;
  localparam int STOP_CYCLES   = 16;
  localparam int GROUP_WORDS   = 4;
  localparam int LOOKAHEAD     = GROUP_WORDS - 1;

  localparam logic [TAG_BITS-1:0] TAG_EMPTY = {2'b00, {SPAN_BITS{1'b1}}};

  localparam logic [POSITION_BITS-1:0] HEADER_POSITION  = POSITION_BITS'(HEADER_WORD);
  localparam logic [POSITION_BITS-1:0] PAYLOAD_POSITION = POSITION_BITS'(PAYLOAD_FIRST);
  localparam logic [POSITION_BITS-1:0] CRC_POSITION     = POSITION_BITS'(CRC_WORD);
  localparam logic [11:0] SYMBOL_LENGTH    = 12'(SYMBOL_CYCLES);
  localparam logic [11:0] PAYLOAD_LENGTH   = 12'(PAYLOAD_WORDS);

  // ==========================================================================
  // lrx domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Alignment and framing
  // --------------------------------------------------------------------------

  logic [47:0] word;
  logic [11:0] word_idle;
  logic [11:0] word_marker;
  logic        word_first;
  logic        skew_error;
  logic        restart;
  logic        realign_pulse;
  logic        positioned;
  logic        framed;
  logic        marker_pulse;
  logic [POSITION_BITS-1:0] position;
  logic        relink_request;
  logic        sweeping;

  link_align #(
    .LANES         (12),
    .IDLE_NIBBLE   (LAYER_IDLE[3:0]),
    .MARKER_NIBBLE (LAYER_MARKER[3:0])
  ) align (
    .clk         (lrx_clk),
    .rst         (lrx_rst),
    .restart     (restart),
    .nibbles     (lrx_nibbles),
    .locked      (lrx_lanes_locked),
    .word        (word),
    .word_idle   (word_idle),
    .word_marker (word_marker),
    .word_first  (word_first),
    .skew_error  (skew_error)
  );

  frame_sync #(
    .LANES       (12),
    .FRAME_WORDS (SYMBOL_CYCLES),
    .IDLE_FIRST  (CRC_WORD + 1)
  ) framing (
    .clk           (lrx_clk),
    .rst           (lrx_rst),
    .hold          (relink_request),
    .frame_enable  (!sweeping),
    .word_idle     (word_idle),
    .word_marker   (word_marker),
    .word_first    (word_first),
    .skew_error    (skew_error),
    .restart       (restart),
    .realign_pulse (realign_pulse),
    .positioned    (positioned),
    .framed        (framed),
    .marker_pulse  (marker_pulse),
    .position      (position)
  );

  // --------------------------------------------------------------------------
  // CRC and counters
  // --------------------------------------------------------------------------

  // The CRC runs one word behind the framing, so that the position compares
  // and the XOR trees do not share a cycle, and the error count takes the
  // registered pulse, because it sits by the register bus. Only the error
  // count sees the two extra cycles.
  logic [47:0] crc_data;
  logic        crc_start;
  logic        crc_enable;
  logic        crc_at_end;
  logic [31:0] crc;
  logic        crc_bad;

  always_ff @(posedge lrx_clk or posedge lrx_rst) begin
    if (lrx_rst) begin
      crc_start  <= 1'b0;
      crc_enable <= 1'b0;
      crc_at_end <= 1'b0;
    end else begin
      crc_start  <= positioned && position == HEADER_POSITION;
      crc_enable <= positioned && position > HEADER_POSITION && position < CRC_POSITION;
      crc_at_end <= positioned && position == CRC_POSITION;
    end
  end

  always_ff @(posedge lrx_clk) crc_data <= word;

  crc32_word #(.WIDTH(48)) crc_check (
    .clk    (lrx_clk),
    .rst    (lrx_rst),
    .start  (crc_start),
    .enable (crc_enable),
    .data   (crc_data),
    .crc    (crc)
  );

  assign crc_bad = crc_at_end && crc_data[31:0] != crc;

  always_ff @(posedge lrx_clk or posedge lrx_rst) begin
    if (lrx_rst) begin
      lrx_crc_error_pulse <= 1'b0;
      lrx_crc_errors      <= '0;
      lrx_realigns        <= '0;
    end else begin
      lrx_crc_error_pulse <= crc_bad;
      if (lrx_crc_error_pulse) lrx_crc_errors <= lrx_crc_errors + 32'd1;
      if (realign_pulse)       lrx_realigns   <= lrx_realigns + 32'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Buffer write
  // --------------------------------------------------------------------------

  // Every restart writes TAG_EMPTY over the whole buffer, so no word of an
  // earlier link can match a later frame. The sweep takes BUFFER_DEPTH words,
  // which is less than the 64 idle words and the whole frame that framing
  // needs, and frame_enable holds framing off until it ends in any case.
  logic [ADDRESS_BITS-1:0] sweep_address;

  always_ff @(posedge lrx_clk or posedge lrx_rst) begin
    if (lrx_rst) begin
      sweeping      <= 1'b1;
      sweep_address <= '0;
    end else if (restart) begin
      sweeping      <= 1'b1;
      sweep_address <= '0;
    end else if (sweeping) begin
      sweep_address <= sweep_address + 1'b1;
      if (&sweep_address) sweeping <= 1'b0;
    end
  end

  logic [1:0]              frame_count;
  logic [INDEX_BITS-1:0]   payload_index;
  logic                    payload_slot;
  logic                    write_enable;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [BUFFER_WIDTH-1:0] write_data;

  assign payload_index = INDEX_BITS'(position) - INDEX_BITS'(PAYLOAD_FIRST);
  assign payload_slot  = framed && position >= PAYLOAD_POSITION && position < CRC_POSITION;

  always_ff @(posedge lrx_clk or posedge lrx_rst) begin
    if (lrx_rst) begin
      frame_count  <= '0;
      write_enable <= 1'b0;
    end else begin
      if (marker_pulse) frame_count <= frame_count + 2'd1;
      write_enable <= sweeping || payload_slot;
    end
  end

  always_ff @(posedge lrx_clk) begin
    if (sweeping) begin
      write_address <= sweep_address;
      write_data    <= {TAG_EMPTY, 48'd0};
    end else begin
      write_address <= payload_index[ADDRESS_BITS-1:0];
      write_data    <= {frame_count, payload_index[ADDRESS_BITS +: SPAN_BITS], word};
    end
  end

  // --------------------------------------------------------------------------
  // Crossing sources
  // --------------------------------------------------------------------------

  // The toggle moves two cycles after framed rises, so the core never sees a
  // marker of a link it does not yet see as framed.
  logic       marker_delayed;
  logic       marker_toggle;
  logic [1:0] export_id;

  always_ff @(posedge lrx_clk or posedge lrx_rst) begin
    if (lrx_rst) begin
      marker_delayed <= 1'b0;
      marker_toggle  <= 1'b0;
      export_id      <= '0;
    end else begin
      marker_delayed <= marker_pulse;
      if (marker_delayed) begin
        marker_toggle <= !marker_toggle;
        export_id     <= frame_count;
      end
    end
  end

  // Runs through lrx_rst, so a reset alone never reads as a stopped clock.
  // The initial value stands in for the reset.
  /* verilator lint_off PROCASSINIT */
  logic [2:0] heartbeat = '0;

  always_ff @(posedge lrx_clk) begin
    heartbeat <= heartbeat + 3'd1;
  end
  /* verilator lint_on PROCASSINIT */

  // ==========================================================================
  // Crossing
  // ==========================================================================

  logic framed_core;
  logic toggle_core;
  logic heartbeat_core;
  logic clock_lost;

  sync_bit framed_sync (
    .clk (core_clk), .rst (core_rst), .d (framed), .q (framed_core)
  );

  sync_bit marker_sync (
    .clk (core_clk), .rst (core_rst), .d (marker_toggle), .q (toggle_core)
  );

  sync_bit heartbeat_sync (
    .clk (core_clk), .rst (core_rst), .d (heartbeat[2]), .q (heartbeat_core)
  );

  sync_bit relink_sync (
    .clk (lrx_clk), .rst (lrx_rst), .d (clock_lost), .q (relink_request)
  );

  // ==========================================================================
  // core domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Clock watch and link state
  // --------------------------------------------------------------------------

  logic [4:0] silent;
  logic       heartbeat_last;
  logic       heartbeat_moved;
  logic       stopping;
  logic       link_ok;
  logic       link_ok_last;

  assign heartbeat_moved = heartbeat_core != heartbeat_last;
  assign stopping        = layer_clock_present && !heartbeat_moved && silent == 5'(STOP_CYCLES - 1);
  assign link_ok         = framed_core && layer_clock_present && !clock_lost;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      heartbeat_last      <= 1'b0;
      silent              <= 5'(STOP_CYCLES);
      layer_clock_present <= 1'b0;
    end else begin
      heartbeat_last <= heartbeat_core;
      if (heartbeat_moved) begin
        silent              <= '0;
        layer_clock_present <= 1'b1;
      end else if (stopping) begin
        silent              <= 5'(STOP_CYCLES);
        layer_clock_present <= 1'b0;
      end else if (silent != 5'(STOP_CYCLES)) begin
        silent <= silent + 5'd1;
      end
    end
  end

  // A stopped clock leaves framed frozen high, so the core asks lrx to
  // realign and trusts framed again only after it has been seen low.
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      clock_lost   <= 1'b0;
      link_ok_last <= 1'b0;
      loss_pulse   <= 1'b0;
    end else begin
      if (stopping)                                  clock_lost <= 1'b1;
      else if (layer_clock_present && !framed_core)  clock_lost <= 1'b0;
      link_ok_last <= link_ok;
      loss_pulse   <= link_ok_last && !link_ok;
    end
  end

  // --------------------------------------------------------------------------
  // Marker arrival
  // --------------------------------------------------------------------------

  // The synchronizer shows the lrx value three cycles after core_rst, and
  // the edge seen then is not a marker. An lrx reset also flips the toggle,
  // so an edge counts only if framed stays high for three more cycles.
  logic [1:0]  settle;
  logic        toggle_last;
  logic        marker_edge;
  logic [2:0]  confirm;
  logic        arrival;
  logic [1:0]  arrival_id;

  assign marker_edge = settle == 2'd3 && toggle_core != toggle_last;
  assign arrival     = confirm[2] && link_ok;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      settle      <= '0;
      toggle_last <= 1'b0;
      confirm     <= '0;
      arrival_id  <= '0;
    end else begin
      if (settle != 2'd3) settle <= settle + 2'd1;
      toggle_last <= toggle_core;
      confirm     <= {confirm[1:0], marker_edge} & {3{framed_core}};
      // export_id has been stable since the toggle moved
      if (marker_edge) arrival_id <= export_id;
    end
  end

  // --------------------------------------------------------------------------
  // Timer and offset
  // --------------------------------------------------------------------------

  logic [11:0] phase_q;
  logic        loaded_q;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      phase_q  <= '0;
      loaded_q <= 1'b0;
    end else begin
      phase_q  <= timer_phase;
      loaded_q <= timer_loaded;
    end
  end

  function automatic int reduce_stages();
    int stages;
    stages = 0;
    for (int k = 0; k < 12; k++)
      if ((SYMBOL_CYCLES << k) < 4096) stages = k + 1;
    return stages;
  endfunction

  function automatic logic [11:0] minus_mod(input logic [11:0] value, input int amount);
    return value >= 12'(amount) ? value - 12'(amount) : value + 12'(SYMBOL_CYCLES - amount);
  endfunction

  localparam int REDUCE_STAGES = reduce_stages();

  localparam int SETTLE_CYCLES = REDUCE_STAGES + 3;

  logic [11:0] offset_stage [REDUCE_STAGES+1];
  logic [11:0] offset;
  logic [11:0] base_offset;
  logic [11:0] read_base;
  logic [11:0] read_wrap;
  logic [3:0]  settle_count;
  logic        offset_ready;
  logic        base_step;
  logic        base_moved;

  assign offset_ready = settle_count == 4'(SETTLE_CYCLES);

  // A new base is taken only after a read of the last word of a subcarrier,
  // so the subcarrier being read leaves whole. The low bits of the next index
  // ignore the wrap because SYMBOL_CYCLES is a multiple of GROUP_WORDS.
  if (SYMBOL_CYCLES % GROUP_WORDS != 0) begin : group_check
    $error("layer_rx: SYMBOL_CYCLES is not a multiple of GROUP_WORDS");
  end

  assign base_step = !offset_ready || 2'(phase_q[1:0] - read_base[1:0]) == 2'(GROUP_WORDS - 1);

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      for (int i = 0; i <= REDUCE_STAGES; i++) offset_stage[i] <= '0;
      base_offset  <= '0;
      base_moved   <= 1'b0;
      read_base    <= '0;
      read_wrap    <= '0;
      settle_count <= '0;
    end else begin
      // release_offset mod SYMBOL_CYCLES, one subtraction of SYMBOL_CYCLES x 2^k per stage
      offset_stage[0] <= release_offset;
      for (int i = 0; i < REDUCE_STAGES; i++) begin
        if (offset_stage[i] >= 12'(SYMBOL_CYCLES << (REDUCE_STAGES - 1 - i)))
          offset_stage[i+1] <= offset_stage[i] - 12'(SYMBOL_CYCLES << (REDUCE_STAGES - 1 - i));
        else
          offset_stage[i+1] <= offset_stage[i];
      end
      // phase_q lags timer_phase by one cycle, and the RAM is read LOOKAHEAD
      // words ahead of the release
      if (base_step) begin
        base_offset <= offset;
        read_base   <= minus_mod(offset, 1 + LOOKAHEAD);
        read_wrap   <= SYMBOL_LENGTH - minus_mod(offset, 1 + LOOKAHEAD);
      end
      base_moved <= offset_ready && base_step && offset != base_offset;
      // nothing is released until the pipeline holds the offset after core_rst
      if (!offset_ready) settle_count <= settle_count + 4'd1;
    end
  end

  assign offset = offset_stage[REDUCE_STAGES];

  // --------------------------------------------------------------------------
  // Arrival phase and window
  // --------------------------------------------------------------------------

  logic        lead_check;
  logic        lead_ready;
  logic        lead_sorted;
  logic [12:0] lead_raw;
  logic [11:0] lead;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      arrival_phase       <= '0;
      lead_check          <= 1'b0;
      lead_ready          <= 1'b0;
      lead_sorted         <= 1'b0;
      lead_raw            <= '0;
      lead                <= '0;
      arrival_alarm_pulse <= 1'b0;
      arrival_errors      <= '0;
    end else begin
      if (arrival) arrival_phase <= timer_phase;
      lead_check  <= arrival && timer_loaded && offset_ready;
      lead_ready  <= lead_check;
      lead_sorted <= lead_ready;
      if (lead_check) lead_raw <= {1'b0, offset} - {1'b0, arrival_phase};
      if (lead_ready) lead <= lead_raw[12] ? lead_raw[11:0] + SYMBOL_LENGTH : lead_raw[11:0];

      arrival_alarm_pulse <= 1'b0;
      if (lead_sorted && (lead < 12'(LEAD_MIN) || lead > 12'(LEAD_MAX))) begin
        arrival_alarm_pulse <= 1'b1;
        arrival_errors      <= arrival_errors + 32'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Release
  // --------------------------------------------------------------------------

  // read index from the timer alone, LOOKAHEAD words ahead of the release
  logic [12:0] read_diff;
  logic [11:0] read_sum;
  logic        read_loaded;
  logic        read_first;
  logic        read_rebase;
  logic [11:0] read_index;
  logic        read_valid;

  assign read_index = read_diff[12] ? read_sum : read_diff[11:0];
  assign read_valid = read_loaded && read_index < PAYLOAD_LENGTH;

  // read_first marks word 0 and read_rebase the first word read at a new
  // offset, both in the cycle that reads them
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      read_diff   <= '0;
      read_sum    <= '0;
      read_loaded <= 1'b0;
      read_first  <= 1'b0;
      read_rebase <= 1'b0;
    end else begin
      read_diff   <= {1'b0, phase_q} - {1'b0, read_base};
      read_sum    <= phase_q + read_wrap;
      read_loaded <= loaded_q && offset_ready;
      read_first  <= phase_q == read_base;
      read_rebase <= base_moved;
    end
  end

  // frame state
  logic       start_now;
  logic       pending;
  logic [1:0] pending_id;
  logic       frame_ok;
  logic [1:0] frame_id;

  assign start_now = read_loaded && read_first;

  // The read of word 0 starts the frame, so layer_up rises at timer phase
  // release_offset - 1 and the first frame released after a relink is whole.
  // A new offset ends the frame in release from the first word read at the
  // new base, because the jump could read some of its words twice or skip
  // them. A start in that same cycle reads its whole frame at the new base,
  // so it takes priority.
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      pending    <= 1'b0;
      pending_id <= '0;
      frame_ok   <= 1'b0;
      frame_id   <= '0;
      layer_up   <= 1'b0;
    end else if (!link_ok) begin
      pending    <= 1'b0;
      frame_ok   <= 1'b0;
      layer_up   <= 1'b0;
    end else begin
      if (read_rebase) frame_ok <= 1'b0;
      if (arrival) begin
        pending    <= 1'b1;
        pending_id <= arrival_id;
      end
      if (start_now) begin
        pending  <= 1'b0;
        frame_ok <= pending || arrival;
        frame_id <= arrival ? arrival_id : pending_id;
        if (pending || arrival) layer_up <= 1'b1;
      end
    end
  end

  // RAM read
  logic [BUFFER_WIDTH-1:0] read_data;
  logic [BUFFER_WIDTH-1:0] read_q;
  logic [11:0]             index_2;
  logic [11:0]             index_3;
  logic                    valid_2;
  logic                    valid_3;
  logic                    jump_3;
  logic                    frame_ok_3;
  logic [1:0]              frame_id_3;

  release_buffer #(
    .WIDTH (BUFFER_WIDTH),
    .DEPTH (BUFFER_DEPTH)
  ) buffer (
    .write_clk     (lrx_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_clk      (core_clk),
    .read_address  (read_index[ADDRESS_BITS-1:0]),
    .read_data     (read_data)
  );

  always_ff @(posedge core_clk) begin
    read_q <= read_data;
  end

  // frame_ok and frame_id belong to the word in index_2, so the tag check
  // takes them one cycle later
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      index_2    <= '0;
      index_3    <= '0;
      valid_2    <= 1'b0;
      valid_3    <= 1'b0;
      jump_3     <= 1'b1;
      frame_ok_3 <= 1'b0;
      frame_id_3 <= '0;
    end else begin
      index_2    <= read_index;
      valid_2    <= read_valid;
      index_3    <= index_2;
      valid_3    <= valid_2;
      jump_3     <= index_2 != index_3 + 12'd1;
      frame_ok_3 <= frame_ok;
      frame_id_3 <= frame_id;
    end
  end

  // --------------------------------------------------------------------------
  // Subcarrier decision
  // --------------------------------------------------------------------------

  // Every antenna word of subcarrier k is weighted from payload words 4k to
  // 4k+3, so a cut inside a subcarrier would send a mix of real and zero
  // samples. The four words therefore leave whole or as zero, on one decision
  // taken when the last of them is read. Reading LOOKAHEAD words early costs
  // three cycles of write-to-read margin, which leaves about four at a lead
  // of 2, the smallest that is taken.
  //
  // The decision travels with the words in delay_keep. It is taken only when
  // each of the last three words follows the word before it, so the words of
  // a subcarrier cut by a jump of the read index are never decided and leave
  // as zero, and the words on either side of the jump never share a decision.
  //
  // The words of a subcarrier not read whole also leave with rel_valid low,
  // as decided in delay_whole. The weighting restarts its sum only on word 0
  // and forms a sample on every valid word 3, so a valid word 3 after a jump
  // would send the previous subcarrier again at the new index, and words 0
  // to 2 before a jump would be sent with no sample formed for them.
  logic                 word_match;
  logic                 group_last;
  logic                 group_whole;
  logic                 group_ok;
  logic                 decide;
  logic                 present;
  logic                 read_whole;
  logic                 whole;
  logic [47:0]          delay_word  [1:LOOKAHEAD];
  logic [11:0]          delay_index [1:LOOKAHEAD];
  logic [LOOKAHEAD:1]   delay_valid;
  logic [LOOKAHEAD:1]   delay_match;
  logic [LOOKAHEAD-1:1] delay_jump;
  logic [LOOKAHEAD:1]   delay_keep;
  logic [LOOKAHEAD:1]   delay_whole;

  assign word_match  = valid_3 && frame_ok_3
                       && read_q[48 +: TAG_BITS] == {frame_id_3, index_3[ADDRESS_BITS +: SPAN_BITS]};
  assign group_last  = index_3[1:0] == 2'(LOOKAHEAD);
  assign group_whole = !jump_3 && delay_jump == '0;
  assign decide      = group_last && group_whole;
  assign group_ok    = word_match && &delay_match && link_ok;
  assign present     = decide ? group_ok : delay_keep[LOOKAHEAD];
  assign read_whole  = valid_3 && &delay_valid;
  assign whole       = decide ? read_whole : delay_whole[LOOKAHEAD];

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      delay_valid <= '0;
      delay_match <= '0;
      delay_jump  <= '0;
      delay_keep  <= '0;
      delay_whole <= '0;
    end else begin
      delay_valid <= {delay_valid[LOOKAHEAD-1:1], valid_3};
      delay_match <= {delay_match[LOOKAHEAD-1:1], word_match};
      delay_jump  <= {delay_jump[LOOKAHEAD-2:1], jump_3};
      delay_keep  <= decide ? {LOOKAHEAD{group_ok}} : {delay_keep[LOOKAHEAD-1:1], 1'b0};
      delay_whole <= decide ? {LOOKAHEAD{read_whole}} : {delay_whole[LOOKAHEAD-1:1], 1'b0};
    end
  end

  always_ff @(posedge core_clk) begin
    delay_word[1]  <= read_q[47:0];
    delay_index[1] <= index_3;
    for (int stage = 2; stage <= LOOKAHEAD; stage++) begin
      delay_word[stage]  <= delay_word[stage-1];
      delay_index[stage] <= delay_index[stage-1];
    end
  end

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------

  // The count lags its word by one cycle, so the decision logic does not
  // reach the counter, which is placed beside the register bus.
  logic absent_step;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      rel_valid    <= 1'b0;
      rel_index    <= '0;
      rel_word     <= '0;
      absent_step  <= 1'b0;
      absent_words <= '0;
    end else begin
      rel_valid   <= delay_valid[LOOKAHEAD] && whole;
      rel_index   <= delay_valid[LOOKAHEAD] ? delay_index[LOOKAHEAD] : '0;
      rel_word    <= present ? delay_word[LOOKAHEAD] : '0;
      absent_step <= delay_valid[LOOKAHEAD] && layer_up && link_ok && !present;
      if (absent_step) absent_words <= absent_words + 32'd1;
    end
  end

endmodule
