// ============================================================================
// frame_sync.sv
// Marker tracking, framing and link loss
// ============================================================================

module frame_sync #(
  parameter int         LANES         = 12,
  parameter int         FRAME_WORDS   = 4000,
  parameter int         IDLE_FIRST    = 3203,
  parameter int         LOSS_NIBBLES  = 4
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           hold,
  input  logic                           frame_enable,
  input  logic [LANES-1:0]               word_idle,
  input  logic [LANES-1:0]               word_marker,
  input  logic                           word_first,
  input  logic                           skew_error,
  output logic                           restart,
  output logic                           realign_pulse,
  output logic                           positioned,
  output logic                           framed,
  output logic                           marker_pulse,
  output logic [$clog2(FRAME_WORDS)-1:0] position
);

  localparam int POSITION_BITS = $clog2(FRAME_WORDS);
  localparam int BAD_BITS      = $clog2(LOSS_NIBBLES);

  localparam logic [POSITION_BITS-1:0] LAST_POSITION = POSITION_BITS'(FRAME_WORDS - 1);
  localparam logic [POSITION_BITS-1:0] IDLE_POSITION = POSITION_BITS'(IDLE_FIRST);
  localparam logic [BAD_BITS-1:0]      BAD_LIMIT     = BAD_BITS'(LOSS_NIBBLES - 1);

  localparam int PAIRS        = LANES / 2;
  localparam int GROUPS       = (PAIRS + 2) / 3;
  localparam int MARKER_PARTS = (LANES + 3) / 4;

  logic             marker_slot;
  logic             idle_slot;
  logic             idle_ahead;
  logic             marker_expected;
  logic             idle_expected;
  logic [LANES-1:0] armed;
  logic             failure;
  logic             cleared;
  logic             hold_last;

  // Next state before a failure
  // Every framing register takes its next value from a kept net that leaves
  // the failure out, and a failure or hold (cleared) then forces its cleared
  // value with one LUT. marker_expected, idle_expected
  // and each lane's armed are the slot checks of the next word, so that a
  // word is judged from registers alone. Synthesis otherwise maps the whole
  // decision for area, up to eight LUTs deep on the full device.
  (* keep *) logic                     positioned_ahead;
  (* keep *) logic                     framed_ahead;
  (* keep *) logic                     pulse_ahead;
  (* keep *) logic [POSITION_BITS-1:0] position_ahead;
  (* keep *) logic                     marker_slot_ahead;
  (* keep *) logic                     idle_slot_ahead;
  (* keep *) logic                     marker_check_ahead;
  (* keep *) logic                     idle_check_ahead;
  (* keep *) logic [LANES-1:0]         armed_ahead;

  assign idle_ahead         = position != LAST_POSITION && position >= IDLE_POSITION - 1'b1;
  assign positioned_ahead   = word_first || positioned;
  assign framed_ahead       = framed || (!word_first && positioned && marker_slot && frame_enable);
  assign pulse_ahead        = !word_first && positioned && marker_slot && (framed || frame_enable);
  assign position_ahead     = word_first ? POSITION_BITS'(1) :
                              !positioned ? position :
                              position == LAST_POSITION ? '0 : position + 1'b1;
  assign marker_slot_ahead  = word_first ? 1'b0 : positioned ? position == LAST_POSITION : marker_slot;
  assign idle_slot_ahead    = word_first ? 1'b0 : positioned ? idle_ahead : idle_slot;
  assign marker_check_ahead = !word_first && positioned && position == LAST_POSITION;
  assign idle_check_ahead   = !word_first && positioned && idle_ahead;

  // --------------------------------------------------------------------------
  // Lock loss at idle positions
  // --------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [BAD_BITS-1:0] bad_run;
    logic                bad;

    assign bad                = !word_idle[lane];
    assign armed_ahead[lane]  = idle_check_ahead && (idle_slot ? bad && bad_run == BAD_LIMIT - 1'b1
                                                               : bad_run == BAD_LIMIT);

    always_ff @(posedge clk or posedge rst) begin
      if (rst)              bad_run <= '0;
      else if (!positioned) bad_run <= '0;
      else if (idle_slot)   bad_run <= bad ? bad_run + 1'b1 : '0;
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
      if (armed[lane] != (positioned && idle_slot && bad_run == BAD_LIMIT))
        $error("frame_sync: lane %0d armed %b, positioned %b idle_slot %b bad_run %0d",
               lane, armed[lane], positioned, idle_slot, bad_run);
    end
`endif
  end

  // --------------------------------------------------------------------------
  // Failure
  // --------------------------------------------------------------------------

  // Built in kept nets of four inputs at most. cleared is failure || hold,
  // taken from a copy of the first group with hold in it.
  (* keep *) logic [PAIRS-1:0]        lost_pair;
  (* keep *) logic [GROUPS-1:0]       lost_group;
  (* keep *) logic                    lost_or_hold;
  (* keep *) logic [MARKER_PARTS-1:0] marker_part;
  (* keep *) logic                    want_marker;
  (* keep *) logic                    marker_missing;
  (* keep *) logic                    marker_extra;

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++)
      lost_pair[pair] = (armed[2*pair] && !word_idle[2*pair]) || (armed[2*pair+1] && !word_idle[2*pair+1]);
    for (int group = 0; group < GROUPS; group++) begin
      lost_group[group] = 1'b0;
      for (int pair = 3 * group; pair < 3 * group + 3 && pair < PAIRS; pair++)
        lost_group[group] = lost_group[group] || lost_pair[pair];
    end
    lost_or_hold = hold;
    for (int pair = 0; pair < 3 && pair < PAIRS; pair++)
      lost_or_hold = lost_or_hold || lost_pair[pair];
    for (int part = 0; part < MARKER_PARTS; part++) begin
      marker_part[part] = 1'b1;
      for (int lane = 4 * part; lane < 4 * part + 4 && lane < LANES; lane++)
        marker_part[part] = marker_part[part] && word_marker[lane];
    end
  end

  assign want_marker    = word_first || marker_expected;
  assign marker_missing = want_marker && !(&marker_part);
  assign marker_extra   = idle_expected && &marker_part;
  assign failure        = |lost_group || marker_missing || marker_extra;

  always_comb begin
    cleared = lost_or_hold || marker_missing || marker_extra;
    for (int group = 1; group < GROUPS; group++) cleared = cleared || lost_group[group];
  end

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------

  // marker_slot and idle_slot are decoded from the next position and held in
  // registers, so the position compare stays off the lock-loss path.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      positioned      <= 1'b0;
      framed          <= 1'b0;
      position        <= '0;
      marker_slot     <= 1'b1;
      idle_slot       <= 1'b0;
      marker_expected <= 1'b0;
      idle_expected   <= 1'b0;
      armed           <= '0;
      marker_pulse    <= 1'b0;
      realign_pulse   <= 1'b0;
      hold_last       <= 1'b0;
      restart         <= 1'b0;
    end else begin
      hold_last     <= hold;
      // restart fans out to every lane of the aligner, so it is registered
      restart       <= cleared;
      realign_pulse <= failure || skew_error || (hold && !hold_last);

      // A marker on time while the buffer is not ready leaves the link
      // positioned, and the next one frames it.
      positioned      <= !cleared && positioned_ahead;
      framed          <= !cleared && framed_ahead;
      marker_pulse    <= !cleared && pulse_ahead;
      position        <= cleared ? '0 : position_ahead;
      marker_slot     <= cleared || marker_slot_ahead;
      idle_slot       <= !cleared && idle_slot_ahead;
      marker_expected <= !cleared && marker_check_ahead;
      idle_expected   <= !cleared && idle_check_ahead;
      armed           <= cleared ? '0 : armed_ahead;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (marker_slot != (position == '0) || idle_slot != (position >= IDLE_POSITION))
      $error("frame_sync: slot decode differs from position %0d", position);
    if (marker_expected != (positioned && marker_slot) || idle_expected != (positioned && idle_slot))
      $error("frame_sync: expected slots %b %b, positioned %b marker_slot %b idle_slot %b",
             marker_expected, idle_expected, positioned, marker_slot, idle_slot);
    if (failure != ((word_first && !(&word_marker)) || (positioned && marker_slot && !(&word_marker))
                    || (positioned && idle_slot && &word_marker) || |(armed & ~word_idle))
        || cleared != (failure || hold))
      $error("frame_sync: failure %b cleared %b against the word flags", failure, cleared);
  end
`endif

endmodule
