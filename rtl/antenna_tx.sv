// ============================================================================
// antenna_tx.sv
// Antenna link framer
// ============================================================================

module antenna_tx
  import card_pkg::*;
(
  input  logic        core_clk,
  input  logic        frame_rst,
  input  logic        core_rst,
  input  logic [11:0] timer_phase,
  input  logic [11:0] timer_phase_next,   // the phase after timer_phase, registered
  input  logic        timer_loaded,
  input  logic        sync_seen,          // pulse, a sync_in pulse was checked
  input  logic [11:0] release_offset,
  input  logic        ant_valid,
  input  logic [11:0] ant_index,
  input  logic [63:0] ant_word,
  input  logic        ant_bank,
  input  logic        ant_bank_ahead,     // header bank flag, two cycles before word 0
  input  logic        layer_up,
  input  logic        banks_valid,
  output logic [63:0] tx_word,
  output logic [15:0] symbol_count,
  output logic        muted,
  output logic        frame_header        // pulse with the header word, muted is its flag
);

  localparam logic [11:0] LAST_WORD  = 12'(SYMBOL_CYCLES - 1);
  localparam logic [11:0] LAST_PHASE = 12'(SYMBOL_CYCLES - 1);
  localparam int          LOAD_LEAD  = TX_MARKER_LEAD - 2;
  localparam logic [12:0] LOAD_PHASE_DEFAULT =
    13'((int'(RELEASE_OFFSET_DEFAULT) + LOAD_LEAD) % SYMBOL_CYCLES);
  localparam logic [5:0]  LAYER_UP_NEEDED = 6'(TX_MARKER_LEAD);

  // --------------------------------------------------------------------------
  // Mute causes
  // --------------------------------------------------------------------------

  // core_rst is asserted asynchronously to this domain
  logic core_in_reset;

  sync_bit #(.RESET_VALUE(1'b1)) core_reset_sync (
    .clk (core_clk),
    .rst (frame_rst),
    .d   (core_rst),
    .q   (core_in_reset)
  );

  // Banks stale: held until banks_valid and the next checked sync_in pulse
  logic core_hold;

  always_ff @(posedge core_clk or posedge frame_rst) begin
    if (frame_rst)                          core_hold <= 1'b1;
    else if (core_in_reset || !banks_valid) core_hold <= 1'b1;
    else if (sync_seen)                     core_hold <= 1'b0;
  end

  // Payload word 0 is read LOAD_LEAD cycles before the marker is loaded, so a
  // frame is clean when layer_up has been high since one cycle before that
  // read. The spare cycle covers a registered layer_up.
  logic [5:0] layer_up_cycles;

  always_ff @(posedge core_clk or posedge frame_rst) begin
    if (frame_rst)                               layer_up_cycles <= '0;
    else if (!layer_up)                          layer_up_cycles <= '0;
    else if (layer_up_cycles != LAYER_UP_NEEDED) layer_up_cycles <= layer_up_cycles + 6'd1;
  end

  logic mute_now;

  assign mute_now = !timer_loaded || core_hold || core_in_reset || !banks_valid
                    || !layer_up || layer_up_cycles != LAYER_UP_NEEDED;

  // --------------------------------------------------------------------------
  // Marker phase
  // --------------------------------------------------------------------------

  // A new offset is taken only between frames. The sum is brought below
  // SYMBOL_CYCLES by one subtraction per cycle, which never matches a phase
  // on the way.
  logic [11:0] offset_active;
  logic [12:0] load_phase;
  logic [12:0] load_phase_next;
  logic        offset_taken;
  logic        load_changing;
  logic        busy;

  assign offset_taken  = !busy && release_offset != offset_active;
  assign load_changing = offset_taken || load_phase >= 13'(SYMBOL_CYCLES);

  always_comb begin
    if (offset_taken)
      load_phase_next = {1'b0, release_offset} + 13'(LOAD_LEAD);
    else if (load_phase >= 13'(SYMBOL_CYCLES))
      load_phase_next = load_phase - 13'(SYMBOL_CYCLES);
    else
      load_phase_next = load_phase;
  end

  // The phase match is registered one cycle early against the timer's next
  // phase. A checked sync_in pulse puts the timer at phase 0 in the cycle of
  // sync_seen, so that cycle matches on load phase 0 alone. Neither match is
  // armed in the cycle after load_phase changed, because it was made against
  // the old value.
  logic [11:0] phase_plus_one;
  logic        match_ready;
  logic        zero_ready;
  logic        start;
  logic [11:0] busy_count;

  assign phase_plus_one = timer_phase_next;

  always_ff @(posedge core_clk or posedge frame_rst) begin
    if (frame_rst) begin
      offset_active <= RELEASE_OFFSET_DEFAULT;
      load_phase    <= LOAD_PHASE_DEFAULT;
      match_ready   <= 1'b0;
      zero_ready    <= 1'b0;
    end else begin
      if (offset_taken) offset_active <= release_offset;
      load_phase  <= load_phase_next;
      match_ready <= {1'b0, phase_plus_one} == load_phase && !load_changing;
      zero_ready  <= load_phase == '0 && !load_changing;
    end
  end

  assign start = !busy && (sync_seen ? zero_ready : match_ready);

  // Frame window
  // The frame is counted here from start to its CRC word a second time, so
  // that the offset logic beside the timer never waits on the output side.
  always_ff @(posedge core_clk or posedge frame_rst) begin
    if (frame_rst) begin
      busy       <= 1'b0;
      busy_count <= '0;
    end else if (start) begin
      busy       <= 1'b1;
      busy_count <= 12'(CRC_WORD - 1);
    end else if (busy_count != '0) begin
      busy_count <= busy_count - 12'd1;
    end else begin
      busy       <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Frame
  // --------------------------------------------------------------------------

  // Start at the output side
  // The timer side sits with the layer release at the left of the device and
  // the output registers at the right. The start inputs therefore cross in a
  // cycle of their own, as register copies with no logic, and the output side
  // decides the start again from them, two cycles after the timer side. The
  // marker is formed at the output gate, and on_marker loads every frame
  // register with its state after the marker. The weighting pipeline holds
  // the payload a cycle longer to match.
  logic pipe_sync;
  logic pipe_zero;
  logic pipe_match;
  logic start_sync;
  logic start_zero;
  logic start_match;
  logic start_busy;
  logic on_marker;
  logic crc_enable;

  always_ff @(posedge core_clk or posedge frame_rst) begin
    if (frame_rst) begin
      pipe_sync   <= 1'b0;
      pipe_zero   <= 1'b0;
      pipe_match  <= 1'b0;
      start_sync  <= 1'b0;
      start_zero  <= 1'b0;
      start_match <= 1'b0;
      start_busy  <= 1'b0;
    end else begin
      pipe_sync   <= sync_seen;
      pipe_zero   <= zero_ready;
      pipe_match  <= match_ready;
      start_sync  <= pipe_sync;
      start_zero  <= pipe_zero;
      start_match <= pipe_match;
      start_busy  <= on_marker || crc_enable;
    end
  end

  assign on_marker = !start_busy && (start_sync ? start_zero : start_match);

  // Header fields as they were in the start cycle
  logic        marker_mute;
  logic        marker_bank;
  logic [15:0] symbol_next;
  logic [63:0] header;

  always_ff @(posedge core_clk or posedge frame_rst) begin
    if (frame_rst) begin
      marker_mute <= 1'b1;
      marker_bank <= 1'b0;
    end else begin
      marker_mute <= mute_now;
      marker_bank <= ant_bank_ahead;
    end
  end

  assign header = {symbol_next, 14'd0, marker_bank, marker_mute, 32'd0};

  logic [63:0] tx_register;
  logic [63:0] staged_word;
  logic        frame_muted;
  logic        mute_flag;
  logic [11:0] expected_index;
  logic [11:0] word;
  logic [11:0] word_next;
  logic        on_header;
  logic        loading_payload;
  logic        payload_open;
  logic        on_last_payload;
  logic        on_crc;
  logic        word_taken;
  logic        word_passed;

  // Position flags
  // Flags are registered one word ahead so that the 64-bit paths see
  // registers only. word still holds its idle count, at least CRC_WORD, in
  // the marker cycle, so on_marker stands for word 0 and enters each flag
  // after its compare. payload_open sees core_in_reset one cycle late, which
  // is harmless because ant_valid is cleared by core_rst itself.
  assign word_next = on_marker ? 12'd1 : word == LAST_WORD ? LAST_WORD : word + 12'd1;
  assign mute_flag = on_marker ? marker_mute : frame_muted;

  always_ff @(posedge core_clk or posedge frame_rst) begin
    if (frame_rst) begin
      on_header       <= 1'b0;
      loading_payload <= 1'b0;
      payload_open    <= 1'b0;
      on_last_payload <= 1'b0;
      on_crc          <= 1'b0;
      crc_enable      <= 1'b0;
    end else begin
      on_header       <= on_marker;
      loading_payload <= on_marker || word < 12'(CRC_WORD - 2);
      payload_open    <= (on_marker || word < 12'(CRC_WORD - 2)) && !mute_flag && !core_in_reset;
      on_last_payload <= word == 12'(CRC_WORD - 2);
      on_crc          <= word == 12'(CRC_WORD - 1);
      crc_enable      <= on_marker || word < 12'(CRC_WORD - 1);
    end
  end

  // Payload check
  // ant_index is compared two bits per LUT into kept nets, so that synthesis
  // does not chain the compare behind the other terms of the decision.
  (* keep *) logic [5:0] index_equal;
  (* keep *) logic [1:0] take_parts;
  logic                  take_word;

  always_comb begin
    for (int pair = 0; pair < 6; pair++)
      index_equal[pair] = ant_index[2*pair +: 2] == expected_index[2*pair +: 2];
  end

  assign take_parts[0] = &index_equal[3:0];
  assign take_parts[1] = &index_equal[5:4] && ant_valid && payload_open;
  assign take_word     = &take_parts;

  // Word sequence
  // The header is loaded in the marker cycle from the fields registered in
  // the start cycle. Weighting gives the bank flag two cycles before word 0
  // for this. The words after it are staged one cycle ahead in staged_word,
  // which is zero while payload is loaded. A payload word is loaded whole and
  // zeroed after its register by word_passed, because its check is too deep
  // to sit in front of 64 bits.
  always_ff @(posedge core_clk or posedge frame_rst) begin
    if (frame_rst) begin
      word           <= LAST_WORD;
      expected_index <= '0;
      tx_register    <= ANT_IDLE;
      staged_word    <= ANT_IDLE;
      word_taken     <= 1'b0;
      word_passed    <= 1'b1;
      frame_muted    <= 1'b1;
      symbol_count   <= 16'hFFFF;
      symbol_next    <= '0;
    end else begin
      word        <= word_next;
      word_taken  <= take_word;
      word_passed <= take_word || !loading_payload;

      if (on_marker) begin
        expected_index <= '0;
        tx_register    <= header;
        staged_word    <= '0;
        frame_muted    <= marker_mute;
        symbol_count   <= symbol_next;
        symbol_next    <= symbol_next + 16'd1;
      end else begin
        expected_index <= expected_index + 12'd1;
        tx_register    <= loading_payload ? ant_word : staged_word;
        if (on_last_payload) staged_word <= ANT_IDLE;
      end
    end
  end

  // muted and symbol_count change with the header word, a cycle after the
  // marker. muted is read through a synchronizer, so it must come from a
  // register.
  assign muted        = frame_muted;
  assign frame_header = on_header;

  // --------------------------------------------------------------------------
  // CRC
  // --------------------------------------------------------------------------

  // CRC-32 over one 64-bit word as a constant XOR matrix over {crc, data}.
  // The bit-serial form unrolled 64 times leaves a deep chain that synthesis
  // does not rebalance.
  function automatic logic [31:0] crc32_word64(input logic [31:0] crc_in, input logic [63:0] data);
    logic [31:0] value;
    value = crc_in;
    for (int i = 63; i >= 0; i--) value = crc32_step(value, data[i]);
    return value;
  endfunction

  // row j in [96j+95:96j], flat because Icarus takes no packed-array parameter
  function automatic logic [32*96-1:0] crc_matrix();
    logic [32*96-1:0] matrix;
    logic [95:0]      unit;
    logic [31:0]      column;
    matrix = '0;
    for (int k = 0; k < 96; k++) begin
      unit   = 96'd1 << k;
      column = crc32_word64(unit[95:64], unit[63:0]);
      for (int j = 0; j < 32; j++) matrix[96*j + k] = column[j];
    end
    return matrix;
  endfunction

  localparam logic [32*96-1:0] CRC_MATRIX = crc_matrix();

  // The data part of the matrix is applied a cycle early, to ant_word and to
  // the header, whose low half is always zero. The header term is kept only
  // in the marker cycle, because every other word that is not taken is zero.
  // The CRC register then sees its own state and one selected term. Every
  // row is reduced four bits at a time into kept nets. Synthesis still shares
  // terms between rows and deepens some trees, but by one LUT less than
  // without them.
  logic [31:0] crc;
  logic [31:0] payload_term;
  logic [31:0] header_term;

  // Marker copies at the CRC
  // on_marker's one LUT sits among the frame registers, and a route from it
  // to the CRC register's enable and back crossed the device. The CRC
  // register and the header term therefore take the marker from registers of
  // their own, each formed a cycle ahead from the start copies like an output
  // gate lane, and each with its own busy term so that synthesis cannot merge
  // them. Both equal on_marker in every cycle, which the alignment checks
  // assert.
  logic crc_marker;
  logic term_marker;

  always_ff @(posedge core_clk or posedge frame_rst) begin
    if (frame_rst) begin
      crc_marker  <= 1'b0;
      term_marker <= 1'b0;
    end else begin
      crc_marker  <= !(crc_marker || crc_enable) && (pipe_sync ? pipe_zero : pipe_match);
      term_marker <= !(term_marker || crc_enable) && (pipe_sync ? pipe_zero : pipe_match);
    end
  end

  (* keep *) logic [15:0] payload_parity [32];
  (* keep *) logic [3:0]  payload_partial [32];
  (* keep *) logic [7:0]  header_parity [32];
  (* keep *) logic [7:0]  crc_parity [32];
  (* keep *) logic [1:0]  crc_partial [32];
  (* keep *) logic [31:0] crc_term;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      for (int nibble = 0; nibble < 16; nibble++)
        payload_parity[j][nibble] = ^(ant_word[4*nibble +: 4] & CRC_MATRIX[96*j + 4*nibble +: 4]);
      for (int group = 0; group < 4; group++)
        payload_partial[j][group] = ^payload_parity[j][4*group +: 4];
      for (int nibble = 0; nibble < 8; nibble++) begin
        header_parity[j][nibble] = ^(header[32 + 4*nibble +: 4] & CRC_MATRIX[96*j + 32 + 4*nibble +: 4]);
        crc_parity[j][nibble]    = ^(crc[4*nibble +: 4] & CRC_MATRIX[96*j + 64 + 4*nibble +: 4]);
      end
      for (int group = 0; group < 2; group++)
        crc_partial[j][group] = ^crc_parity[j][4*group +: 4];
      crc_term[j] = word_taken ? payload_term[j] : header_term[j];
    end
  end

  always_ff @(posedge core_clk) begin
    for (int j = 0; j < 32; j++) begin
      payload_term[j] <= ^payload_partial[j];
      header_term[j]  <= term_marker && ^header_parity[j];
    end
  end

  always_ff @(posedge core_clk or posedge frame_rst) begin
    if (frame_rst) begin
      crc <= CRC_INIT;
    end else if (crc_marker) begin
      crc <= CRC_INIT;
    end else if (crc_enable) begin
      for (int j = 0; j < 32; j++) crc[j] <= ^crc_partial[j] ^ crc_term[j];
    end
  end

  // Output gate
  // on_marker selects every bit of tx_word, and its one LUT is placed among
  // the frame registers, far from the output cells. Each lane therefore has
  // its own register of the same decision, taken a cycle ahead from the start
  // copies. A lane's busy term uses its own register, which equals on_marker,
  // so that synthesis cannot merge the sixteen copies.
  localparam int GATE_LANES = 16;

  logic [GATE_LANES-1:0] gate_marker;
  logic [63:0]           gate_data;

  always_ff @(posedge core_clk or posedge frame_rst) begin
    if (frame_rst) begin
      gate_marker <= '0;
    end else begin
      for (int lane = 0; lane < GATE_LANES; lane++)
        gate_marker[lane] <= !(gate_marker[lane] || crc_enable) && (pipe_sync ? pipe_zero : pipe_match);
    end
  end

  assign gate_data = (tx_register & {64{word_passed}}) | {32'd0, on_crc ? crc : 32'd0};

  for (genvar lane = 0; lane < GATE_LANES; lane++) begin : gate
    assign tx_word[4*lane +: 4] = gate_marker[lane] ? ANT_MARKER[4*lane +: 4] : gate_data[4*lane +: 4];
  end

  // --------------------------------------------------------------------------
  // Alignment checks
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // A timer reload, an offset change or a core reset inside a frame shifts
  // or stops the payload, so that frame is not checked. frame_disturbed is
  // set by frame_rst, which also keeps the check off during that reset.
  // The release moves its read position up to 16 cycles after the framer
  // takes a new offset, and only at a subcarrier boundary, so the frame in
  // which that happens is not checked either: the first frame at the new
  // offset for a value taken between frames, and the frame that starts at
  // the old offset for a value taken in a start cycle.
  logic [11:0] phase_expected;
  logic        frame_disturbed;
  logic        offset_fresh;
  logic        start_before;
  logic        start_before_2;

  always_ff @(posedge core_clk or posedge frame_rst) begin
    if (frame_rst) begin
      phase_expected  <= '0;
      frame_disturbed <= 1'b1;
      offset_fresh    <= 1'b0;
      start_before    <= 1'b0;
      start_before_2  <= 1'b0;
    end else begin
      phase_expected <= timer_phase == LAST_PHASE ? '0 : timer_phase + 12'd1;
      start_before   <= start;
      start_before_2 <= start_before;
      if (start)             offset_fresh <= 1'b0;
      else if (offset_taken) offset_fresh <= 1'b1;
      if (start)
        frame_disturbed <= offset_fresh || offset_taken;
      else if (timer_phase != phase_expected || release_offset != offset_active || core_rst)
        frame_disturbed <= 1'b1;
    end
  end

  always @(posedge core_clk) begin
    // Every copy of the start decision
    assert (on_marker == start_before_2)
      else $error("antenna_tx: marker cycle %b, start two cycles before %b", on_marker, start_before_2);
    assert (gate_marker == {GATE_LANES{on_marker}})
      else $error("antenna_tx: output gate %h, marker cycle %b", gate_marker, on_marker);
    assert (crc_marker == on_marker && term_marker == on_marker)
      else $error("antenna_tx: CRC marker %b, header term marker %b, marker cycle %b",
                  crc_marker, term_marker, on_marker);

    if (!start && !frame_muted && !frame_disturbed && !core_rst && loading_payload)
      assert (ant_valid && ant_index == expected_index)
        else $error("antenna_tx: payload word %0d expected, ant_valid %b ant_index %0d",
                    expected_index, ant_valid, ant_index);

    if (on_header && !frame_disturbed && !core_rst)
      assert (tx_register[33] == (ant_valid && ant_index == '0 && ant_bank))
        else $error("antenna_tx: header bank flag %b, ant_valid %b ant_index %0d ant_bank %b",
                    tx_register[33], ant_valid, ant_index, ant_bank);
  end
`endif

endmodule
