// ============================================================================
// adapt_path.sv
// Capture, FFT, correlator and LMS engine sequencing
// ============================================================================

module adapt_path
  import card_pkg::*;
(
  // orx domain, from obs_rx
  input  logic               orx_clk,
  input  logic               orx_rst,
  input  logic               obs_up,
  input  logic               orx_frame_start,
  input  logic [2:0]         orx_antenna,
  input  logic               orx_dpd_retrain,
  input  logic [15:0]        orx_symbol,
  input  logic               orx_sample_valid,
  input  logic [10:0]        orx_sample_index,
  input  logic [15:0]        orx_sample_i,
  input  logic [15:0]        orx_sample_q,
  input  logic               orx_frame_end,
  input  logic               orx_frame_good,

  // dsp domain
  input  logic               dsp_clk,
  input  logic               dsp_rst,
  input  logic               dsp_card_rst,       // full-card reset on dsp_clk
  output logic               dsp_ready,          // low from dsp_rst until the reload ends
  input  logic               lms_enable,
  input  logic [2:0]         mu,
  input  logic [2:0]         delay_mu,
  input  logic [31:0]        p_threshold,
  input  logic               calibrate,
  output logic               calibrating,

  // reference history
  output logic [2:0]         ref_rd_antenna,
  output logic [2:0]         ref_rd_slot_ahead,
  output logic [9:0]         ref_rd_subcarrier_ahead,
  input  logic [31:0]        ref_rd_data,
  input  logic [15:0]        ref_slot_tag [5],
  input  logic [4:0]         ref_slot_valid,

  // registers
  input  logic [8:0]         table_rd_addr,
  output logic [31:0]        table_rd_data,
  output logic [17:0]        table_rd_q,
  output logic [31:0]        updates [8],
  output logic [15:0]        corr_alarm [8],
  output logic [7:0]         delay_alarm,
  output logic [31:0]        discards,
  output logic [31:0]        captures [8],
  output logic [31:0]        obs_power [8],

  // core domain, into the fold
  input  logic               core_clk,
  input  logic               frame_rst,
  output logic               corr_wr_en,
  output logic [6:0]         corr_addr,
  output logic [6:0]         corr_addr_ahead,
  output logic [35:0]        corr_data,
  output logic               corr_update,
  output logic               corr_busy
);

  localparam int INDEX_BITS   = $clog2(FFT_POINTS);
  localparam int LOOKUP_CYCLE = 2 * FFT_POINTS + 64;     // t_cs - t0
  localparam int RECHECK      = SUBCARRIERS + 8;         // recheck - t_cs
  localparam int COUNT_BITS   = $clog2(LOOKUP_CYCLE + 1);
  localparam int SLOTS        = 5;

  // ==========================================================================
  // Capture
  // ==========================================================================

  logic                  desc_valid;
  logic                  desc_half;
  logic [2:0]            desc_antenna;
  logic [15:0]           desc_symbol;
  logic                  desc_clean;
  logic                  capture_half;
  logic [INDEX_BITS-1:0] capture_index;
  logic [31:0]           capture_data;

  obs_capture capture (
    .orx_clk,
    .orx_rst,
    .obs_up,
    .orx_frame_start,
    .orx_antenna,
    .orx_dpd_retrain,
    .orx_symbol,
    .orx_sample_valid,
    .orx_sample_index,
    .orx_sample_i,
    .orx_sample_q,
    .orx_frame_end,
    .orx_frame_good,
    .dsp_clk,
    .dsp_rst,
    .desc_valid,
    .desc_half,
    .desc_antenna,
    .desc_symbol,
    .desc_clean,
    .rd_half  (capture_half),
    .rd_index (capture_index),
    .rd_data  (capture_data)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  // Stage A holds a capture from t0 (descriptor taken) through its FFT to
  // t_cs, stage B from t_cs through the correlation to the engine start.
  // A clean descriptor comes at most once per frame, and every frame is
  // longer than stage A, so stage A is always free when one arrives.
  logic                  a_busy;
  logic [COUNT_BITS-1:0] a_count;
  logic [2:0]            a_antenna;
  logic [15:0]           a_symbol;
  logic                  b_busy;
  logic [9:0]            b_count;
  logic [2:0]            b_antenna;
  logic [15:0]           b_symbol;
  logic [2:0]            b_slot;

  logic                  engine_busy;

  logic                  take;
  logic                  lookup;
  logic                  lookup_hit;
  logic [SLOTS-1:0]      match_next;
  logic [2:0]            match_slot_next;
  logic [2:0]            match_slot;
  logic                  recheck;
  logic                  recheck_good;
  logic                  correlate;
  logic                  discard_descriptor;
  logic                  discard_lookup;
  logic                  discard_recheck;
  logic [1:0]            discard_count;

  assign take    = desc_valid && dsp_ready && desc_clean && !a_busy;
  assign recheck = b_busy && b_count == 10'(RECHECK);

  // The tag compares are registered, so the lookup and the recheck judge the
  // slots as they stood one cycle before their decision cycle. The lookup
  // itself is registered from the cycle before it (check below), and so are
  // its match and slot, so that the correlation start judges registers only.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) match_next[s] = ref_slot_valid[s] && ref_slot_tag[s] == a_symbol;
    match_slot_next = '0;
    for (int s = SLOTS - 1; s >= 0; s--) if (match_next[s]) match_slot_next = 3'(s);
  end

  always_ff @(posedge dsp_clk or posedge dsp_rst) begin
    if (dsp_rst) begin
      lookup     <= 1'b0;
      lookup_hit <= 1'b0;
    end else begin
      lookup     <= a_busy && a_count == COUNT_BITS'(LOOKUP_CYCLE - 1);
      lookup_hit <= a_busy && a_count == COUNT_BITS'(LOOKUP_CYCLE - 1) && match_next != '0;
    end
  end

  always_ff @(posedge dsp_clk) begin
    match_slot   <= match_slot_next;
    recheck_good <= ref_slot_valid[b_slot] && ref_slot_tag[b_slot] == b_symbol;
  end

  assign correlate          = lookup_hit && !engine_busy;
  assign discard_descriptor = desc_valid && dsp_ready && !take;
  assign discard_lookup     = lookup && !correlate;
  assign discard_recheck    = recheck && !recheck_good;

  always_ff @(posedge dsp_clk or posedge dsp_rst) begin
    if (dsp_rst) begin
      a_busy        <= 1'b0;
      a_count       <= '0;
      b_busy        <= 1'b0;
      b_count       <= '0;
      discard_count <= '0;
      discards      <= '0;
    end else begin
      if (take) begin
        a_busy  <= 1'b1;
        a_count <= COUNT_BITS'(1);
      end else if (lookup) begin
        a_busy  <= 1'b0;
      end else if (a_busy) begin
        a_count <= a_count + 1'b1;
      end

      if (correlate) begin
        b_busy  <= 1'b1;
        b_count <= 10'd1;
      end else if (recheck) begin
        b_busy  <= 1'b0;
      end else if (b_busy) begin
        b_count <= b_count + 10'd1;
      end

      discard_count <= 2'(discard_descriptor) + 2'(discard_lookup) + 2'(discard_recheck);
      discards      <= discards + 32'(discard_count);
    end
  end

  always_ff @(posedge dsp_clk) begin
    if (take) begin
      capture_half <= desc_half;
      a_antenna    <= desc_antenna;
      a_symbol     <= desc_symbol;
    end
    if (correlate) begin
      b_antenna <= a_antenna;
      b_symbol  <= a_symbol;
      b_slot    <= match_slot;
    end
  end

  // ==========================================================================
  // FFT
  // ==========================================================================

  // Capture sample i is addressed at t0 + 1 + i and enters the FFT two
  // cycles later, through the RAM output and one fabric register.
  logic                  fft_read;
  logic                  fft_fetched;
  logic                  fft_in_valid;
  logic signed [15:0]    fft_in_i;
  logic signed [15:0]    fft_in_q;
  logic                  fft_out_valid;
  logic [INDEX_BITS-1:0] fft_out_bin;
  logic signed [17:0]    fft_out_i;
  logic signed [17:0]    fft_out_q;

  assign fft_read      = a_busy && a_count <= COUNT_BITS'(FFT_POINTS);
  assign capture_index = INDEX_BITS'(a_count - 1'b1);

  always_ff @(posedge dsp_clk or posedge dsp_rst) begin
    if (dsp_rst) begin
      fft_fetched  <= 1'b0;
      fft_in_valid <= 1'b0;
    end else begin
      fft_fetched  <= fft_read;
      fft_in_valid <= fft_fetched;
    end
  end

  always_ff @(posedge dsp_clk) begin
    fft_in_i <= capture_data[31:16];
    fft_in_q <= capture_data[15:0];
  end

  obs_fft fft (
    .clk       (dsp_clk),
    .rst       (dsp_rst),
    .in_valid  (fft_in_valid),
    .in_i      (fft_in_i),
    .in_q      (fft_in_q),
    .out_valid (fft_out_valid),
    .out_bin   (fft_out_bin),
    .out_i     (fft_out_i),
    .out_q     (fft_out_q)
  );

  // ==========================================================================
  // Correlator
  // ==========================================================================

  logic [3:0]         sum_addr;
  logic signed [40:0] sum_c_i;
  logic signed [40:0] sum_c_q;
  logic        [41:0] sum_q;
  logic        [37:0] sum_p;
  logic               power_valid;
  logic [2:0]         power_antenna;
  // OBS_POWER drops the low 14 bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic        [45:0] power_total;
  /* verilator lint_on UNUSEDSIGNAL */

  correlator correlation (
    .clk            (dsp_clk),
    .rst            (dsp_rst),
    .bin_valid      (fft_out_valid),
    .bin_index      (fft_out_bin),
    .bin_i          (fft_out_i),
    .bin_q          (fft_out_q),
    .lookup         (lookup),
    .start          (correlate),
    .antenna        (a_antenna),
    .slot           (match_slot),
    .ref_antenna    (ref_rd_antenna),
    .ref_slot_ahead       (ref_rd_slot_ahead),
    .ref_subcarrier_ahead (ref_rd_subcarrier_ahead),
    .ref_data       (ref_rd_data),
    .sum_addr,
    .sum_c_i,
    .sum_c_q,
    .sum_q,
    .sum_p,
    .power_valid,
    .power_antenna,
    .power_total
  );

  // ==========================================================================
  // Capture statistics
  // ==========================================================================

  // A clean capture counts at t0 whether or not it is correlated. The power
  // is that of every correlated capture, also one that the recheck discards,
  // because Q does not depend on the reference.
  always_ff @(posedge dsp_clk or posedge dsp_rst) begin
    if (dsp_rst) begin
      for (int a = 0; a < 8; a++) begin
        captures[a]  <= '0;
        obs_power[a] <= '0;
      end
    end else begin
      if (desc_valid && dsp_ready && desc_clean) captures[desc_antenna] <= captures[desc_antenna] + 32'd1;
      if (power_valid) obs_power[power_antenna] <= power_total[45:14];
    end
  end

  // ==========================================================================
  // LMS engine
  // ==========================================================================

  logic        corr_out_valid;
  logic [7:0]  corr_out_addr;
  logic [35:0] corr_out_data;
  logic        corr_out_last;
  logic        reload_valid;
  logic [7:0]  reload_addr;
  logic [35:0] reload_data;

  // ALARM[6] is taken from the OR of the CORR_ALARM bits in reg_bus
  /* verilator lint_off PINCONNECTEMPTY */
  lms_engine engine (
    .clk            (dsp_clk),
    .rst            (dsp_rst),
    .card_rst       (dsp_card_rst),
    .lms_enable,
    .mu,
    .delay_mu,
    .p_threshold,
    .calibrate,
    .calibrating,
    .start_next     (recheck && recheck_good),
    .antenna_next   (b_antenna),
    .busy           (engine_busy),
    .sum_addr,
    .sum_c_i,
    .sum_c_q,
    .sum_q,
    .sum_p,
    .corr_out_valid,
    .corr_out_addr,
    .corr_out_data,
    .corr_out_last,
    .reload_valid,
    .reload_addr,
    .reload_data,
    .table_rd_addr,
    .table_rd_data,
    .table_rd_q,
    .updates,
    .corr_alarm,
    .delay_alarm,
    .alarm_event    ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

`ifndef SYNTHESIS
  // The lookup registered from the cycle before comes in the lookup cycle.
  always_ff @(posedge dsp_clk) begin
    if (lookup != (a_busy && a_count == COUNT_BITS'(LOOKUP_CYCLE)))
      $error("adapt_path: registered lookup %0d, stage A count %0d busy %0d", lookup, a_count, a_busy);
  end
`endif

  // ==========================================================================
  // Correction link
  // ==========================================================================

  corr_link link (
    .dsp_clk,
    .dsp_rst,
    .dsp_card_rst,
    .corr_out_valid,
    .corr_out_addr,
    .corr_out_data,
    .corr_out_last,
    .reload_valid,
    .reload_addr,
    .reload_data,
    .reload_done    (dsp_ready),
    .core_clk,
    .frame_rst,
    .corr_wr_en,
    .corr_addr,
    .corr_addr_ahead,
    .corr_data,
    .corr_update,
    .corr_busy
  );

endmodule
