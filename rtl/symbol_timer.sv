// ============================================================================
// symbol_timer.sv
// Symbol timer loaded and checked by sync_in
// ============================================================================

module symbol_timer
  import card_pkg::*;
(
  input  logic        core_clk,
  input  logic        frame_rst,
  input  logic        sync_in,            // registered at the pin by the core clock
  output logic [11:0] timer_phase,
  output logic [11:0] timer_phase_next,   // the phase after timer_phase, registered
  output logic        timer_loaded,
  output logic        sync_seen,
  output logic        sync_error_pulse,
  output logic [31:0] sync_errors
);

  localparam logic [11:0] LAST_PHASE = 12'(SYMBOL_CYCLES - 1);

  // The timer runs from the frame reset on, so that the antenna link stays
  // framed (and muted) until the first sync_in pulse loads it. A pulse is on
  // phase when it arrives in the cycle with the last phase.
  // timer_phase_next counts beside timer_phase, one phase ahead, so that the
  // framer's phase match compares two registers (check below).
  always_ff @(posedge core_clk or posedge frame_rst) begin
    if (frame_rst)                          timer_phase_next <= 12'd1 % 12'(SYMBOL_CYCLES);
    else if (sync_in)                       timer_phase_next <= 12'd1 % 12'(SYMBOL_CYCLES);
    else if (timer_phase_next == LAST_PHASE) timer_phase_next <= '0;
    else                                    timer_phase_next <= timer_phase_next + 12'd1;
  end

  always_ff @(posedge core_clk or posedge frame_rst) begin
    if (frame_rst) begin
      timer_phase      <= '0;
      timer_loaded     <= 1'b0;
      sync_seen        <= 1'b0;
      sync_error_pulse <= 1'b0;
      sync_errors      <= '0;
    end else begin
      sync_seen        <= sync_in;
      sync_error_pulse <= 1'b0;

      if (sync_in) begin
        timer_phase  <= '0;
        timer_loaded <= 1'b1;
        if (timer_loaded && timer_phase != LAST_PHASE) begin
          sync_error_pulse <= 1'b1;
          sync_errors      <= sync_errors + 32'd1;
        end
      end else if (timer_phase == LAST_PHASE) begin
        timer_phase <= '0;
      end else begin
        timer_phase <= timer_phase + 12'd1;
      end
    end
  end

`ifndef SYNTHESIS
  always @(posedge core_clk) begin
    if (timer_phase_next != (timer_phase == LAST_PHASE ? '0 : timer_phase + 12'd1))
      $error("symbol_timer: timer_phase_next %0d with timer_phase %0d", timer_phase_next, timer_phase);
  end
`endif

endmodule
