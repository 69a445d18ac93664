// ============================================================================
// frontend_model.sv
// Antenna link receiver of the front-end card
// ============================================================================

`timescale 1ps/1ps

module frontend_model
  import card_pkg::*;
  import tb_pkg::*;
(
  input  logic        ant_clk,
  input  logic [15:0] ant_data,
  input  logic        serializer_reset
);

  // The receiver window is an assumption: every data edge must lie at least
  // this far from every forwarded clock edge at the pins.
  localparam longint WINDOW_PS = 500;

  AntennaFrame frames [$];
  int          window_errors;
  longint      first_window_error = -1;
  int          reset_edges;
  int          lane_errors;
  int          idle_errors;
  int          relocks;
  bit          locked;

  // ---------------------------------------------------------------- centring
  // The card's serializer reset is asynchronous, so a data edge at the
  // instant it rises can fall anywhere in the bit. Such an edge is counted
  // apart and not judged, because that reset cuts the frame in flight and
  // the link starts again from the idle pattern. The reset reaches the pins
  // only after the rise is seen here.
  longint last_clock_edge = -1_000_000;
  longint last_data_edge  = -1_000_000;
  longint last_reset_rise = -1;

  always @(posedge serializer_reset) last_reset_rise = $time;

  always @(ant_data) begin
    last_data_edge = $time;
    if ($time - last_clock_edge < WINDOW_PS && $time > 0) begin
      if ($time == last_reset_rise) begin
        reset_edges++;
      end else begin
        window_errors++;
        if (first_window_error < 0) first_window_error = $time;
      end
    end
  end

  // ---------------------------------------------------------------- bit lock
  logic [3:0]  history [16];
  longint      edge_time [4];
  longint      bit_count;
  int          idle_run [4];
  int          rotation;
  int          garbage_run;

  initial begin
    foreach (history[i]) history[i] = '0;
    foreach (idle_run[i]) idle_run[i] = 0;
    bit_count     = 0;
    locked        = 1'b0;
    window_errors = 0;
    reset_edges   = 0;
    lane_errors   = 0;
    idle_errors   = 0;
    relocks       = 0;
    garbage_run   = 0;
  end

  function automatic bit all_lanes(logic [3:0] nibble);
    foreach (history[i]) if (history[i] != nibble) return 1'b0;
    return 1'b1;
  endfunction

  always @(ant_clk) begin
    if ($time - last_data_edge < WINDOW_PS && $time > 0 && last_data_edge != last_reset_rise) begin
      window_errors++;
      if (first_window_error < 0) first_window_error = $time;
    end
    last_clock_edge = $time;

    for (int lane = 0; lane < 16; lane++) history[lane] = {history[lane][2:0], ant_data[lane]};
    edge_time[bit_count % 4] = $time;
    bit_count++;

    if (!locked) begin
      automatic int r = int'(bit_count % 4);
      if (all_lanes(4'b1100)) idle_run[r]++;
      else                    idle_run[r] = 0;
      if (idle_run[r] >= 16) begin
        locked      = 1'b1;
        rotation    = r;
        garbage_run = 0;
        relocks++;
      end
    end else if (bit_count % 4 == rotation) begin
      logic [63:0] word;
      for (int lane = 0; lane < 16; lane++) word[4 * lane +: 4] = history[lane];
      // the first bit of this word was sampled three edges ago, half a UI
      // after it started at the pins
      take_word(word, edge_time[bit_count % 4] - LINK_UI_PS / 2);
    end
  end

  // ---------------------------------------------------------------- framing
  AntennaFrame current;
  int          word_index = -1;
  logic [31:0] crc;

  task automatic take_word(logic [63:0] word, longint start_time);
    if (word_index < 0) begin
      if (word == ANT_MARKER) begin
        current = new();
        current.marker_time = start_time;
        current.payload     = new[PAYLOAD_WORDS];
        word_index  = 1;
        crc         = CRC_INIT;
        garbage_run = 0;
      end else if (word != ANT_IDLE) begin
        int markers = 0;
        for (int lane = 0; lane < 16; lane++) if (word[4 * lane +: 4] == 4'b0101) markers++;
        if (markers > 0) lane_errors++;
        idle_errors++;
        if (frames.size() > 0) frames[$].idle_ok = 1'b0;
        garbage_run++;
        if (garbage_run >= 4) begin
          locked = 1'b0;
          foreach (idle_run[i]) idle_run[i] = 0;
        end
      end
      return;
    end

    if (word_index == HEADER_WORD) begin
      current.symbol    = int'(word[63:48]);
      current.flags     = int'(word[47:32]);
      current.header_ok = (word[31:0] == 0) && (word[47:34] == 0);
    end else if (word_index < CRC_WORD) begin
      current.payload[word_index - PAYLOAD_FIRST] = word;
    end

    if (word_index < CRC_WORD) begin
      crc = crc32_bits(crc, word, 64);
      word_index++;
    end else begin
      current.crc_ok = (word[63:32] == 0) && (word[31:0] == crc);
      frames.push_back(current);
      word_index = -1;
    end
  endtask

endmodule
