// ============================================================================
// correlator.sv
// Subband sums of y conj(Z), |Z|^2 and |y|^2
// ============================================================================

module correlator
  import card_pkg::*;
(
  input  logic                          clk,            // dsp_clk
  input  logic                          rst,            // dsp_rst

  // bins from obs_fft
  input  logic                          bin_valid,
  input  logic [$clog2(FFT_POINTS)-1:0] bin_index,
  input  logic signed [17:0]            bin_i,
  input  logic signed [17:0]            bin_q,

  // run; lookup is the one cycle in which start may come, given whether
  // or not it comes, so that the history address does not wait for start
  input  logic                          lookup,
  input  logic                          start,
  input  logic [2:0]                    antenna,
  input  logic [2:0]                    slot,

  // reference history, address one cycle ahead, data four cycles after it
  output logic [2:0]                    ref_antenna,
  output logic [2:0]                    ref_slot_ahead,
  output logic [9:0]                    ref_subcarrier_ahead,
  input  logic [31:0]                   ref_data,

  // sums of one subband, data one cycle after the address
  input  logic [3:0]                    sum_addr,
  output logic signed [40:0]            sum_c_i,
  output logic signed [40:0]            sum_c_q,
  output logic        [41:0]            sum_q,
  output logic        [37:0]            sum_p,

  // Q over all subbands of the run, with the antenna of the run
  output logic                          power_valid,
  output logic [2:0]                    power_antenna,
  output logic        [45:0]            power_total
);

  localparam int BIN_BITS  = $clog2(FFT_POINTS);
  localparam int WORD_BITS = $clog2(SUBBAND_WIDTH);

  localparam logic [BIN_BITS-1:0] FIRST_BIN = BIN_BITS'(FFT_POINTS - SUBCARRIERS / 2);

  // pipeline stages after the read address: 3 data, 5 products, 6 terms,
  // 7 low halves, 8 high halves
  localparam int TERM_STAGE = 6;

  // ==========================================================================
  // Bin buffer
  // ==========================================================================

  logic [35:0] bin_ram [FFT_POINTS];
  logic [35:0] bin_read;
  logic [35:0] bin_held;
  logic [35:0] bin_word;

  always_ff @(posedge clk) begin
    if (bin_valid) bin_ram[bin_index] <= {bin_i, bin_q};
  end

  // ==========================================================================
  // Read sequence
  // ==========================================================================

  // Subcarrier k is read k + 1 cycles after start. The history address is
  // given a cycle ahead, so that it is registered beside each antenna's RAMs.
  // The first address follows lookup rather than start: a lookup comes only
  // while no run is in progress, so a lookup that does not start a run reads
  // a history word that nothing takes. This keeps the engine's busy decision
  // out of the history address (checks below).
  logic                 running;
  logic [2:0]           ref_slot;
  logic [9:0]           subcarrier;
  logic [BIN_BITS-1:0]  bin;
  logic [WORD_BITS-1:0] subband_word;
  logic [3:0]           subband;
  logic                 subband_end;

  assign subband_end = subband_word == WORD_BITS'(SUBBAND_WIDTH - 1);

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                                                running <= 1'b0;
    else if (start)                                         running <= 1'b1;
    else if (running && subcarrier == 10'(SUBCARRIERS - 1)) running <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      subcarrier   <= '0;
      bin          <= FIRST_BIN;
      subband_word <= '0;
      subband      <= '0;
      ref_antenna  <= antenna;
      ref_slot     <= slot;
    end else if (running) begin
      subcarrier   <= subcarrier + 10'd1;
      bin          <= (subcarrier == 10'(SUBCARRIERS / 2 - 1)) ? BIN_BITS'(1) : bin + 1'b1;
      subband_word <= subband_end ? '0 : subband_word + 1'b1;
      if (subband_end) subband <= subband + 4'd1;
    end
  end

  assign ref_slot_ahead       = lookup ? slot : ref_slot;
  assign ref_subcarrier_ahead = lookup ? '0 : subcarrier + 10'd1;

  always_ff @(posedge clk) begin
    bin_read <= bin_ram[bin];
    bin_held <= bin_read;
    bin_word <= bin_held;
  end

  // stage flags, stage 0 is the read cycle
  logic [TERM_STAGE+2:1] stage_valid;
  logic                  stage_first [1:TERM_STAGE+2];
  logic                  stage_last  [1:TERM_STAGE+2];
  logic [3:0]            stage_subband [1:TERM_STAGE+2];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) stage_valid <= '0;
    else     stage_valid <= {stage_valid[TERM_STAGE+1:1], running};
  end

  always_ff @(posedge clk) begin
    stage_first[1]   <= subband_word == '0;
    stage_last[1]    <= subband_end;
    stage_subband[1] <= subband;
    for (int s = 2; s <= TERM_STAGE + 2; s++) begin
      stage_first[s]   <= stage_first[s - 1];
      stage_last[s]    <= stage_last[s - 1];
      stage_subband[s] <= stage_subband[s - 1];
    end
  end

  // ==========================================================================
  // Products
  // ==========================================================================

  logic signed [15:0] y_i;
  logic signed [15:0] y_q;
  logic signed [17:0] z_i;
  logic signed [17:0] z_q;

  assign y_i = ref_data[31:16];
  assign y_q = ref_data[15:0];
  assign z_i = bin_word[35:18];
  assign z_q = bin_word[17:0];

  logic signed [33:0] product_ii;
  logic signed [33:0] product_qq;
  logic signed [33:0] product_qi;
  logic signed [33:0] product_iq;
  // the top bit of a square only repeats its zero sign
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] power_zi;
  logic signed [35:0] power_zq;
  logic signed [31:0] power_yi;
  logic signed [31:0] power_yq;
  /* verilator lint_on UNUSEDSIGNAL */

  dsp_mult #(.A_WIDTH(16), .B_WIDTH(18)) multiply_ii (
    .clk, .a(y_i), .b(z_i), .product(product_ii)
  );
  dsp_mult #(.A_WIDTH(16), .B_WIDTH(18)) multiply_qq (
    .clk, .a(y_q), .b(z_q), .product(product_qq)
  );
  dsp_mult #(.A_WIDTH(16), .B_WIDTH(18)) multiply_qi (
    .clk, .a(y_q), .b(z_i), .product(product_qi)
  );
  dsp_mult #(.A_WIDTH(16), .B_WIDTH(18)) multiply_iq (
    .clk, .a(y_i), .b(z_q), .product(product_iq)
  );
  dsp_mult #(.A_WIDTH(18), .B_WIDTH(18)) multiply_zi (
    .clk, .a(z_i), .b(z_i), .product(power_zi)
  );
  dsp_mult #(.A_WIDTH(18), .B_WIDTH(18)) multiply_zq (
    .clk, .a(z_q), .b(z_q), .product(power_zq)
  );
  dsp_mult #(.A_WIDTH(16), .B_WIDTH(16)) multiply_yi (
    .clk, .a(y_i), .b(y_i), .product(power_yi)
  );
  dsp_mult #(.A_WIDTH(16), .B_WIDTH(16)) multiply_yq (
    .clk, .a(y_q), .b(y_q), .product(power_yq)
  );

  // ==========================================================================
  // Terms
  // ==========================================================================

  logic signed [40:0] term_c_i;
  logic signed [40:0] term_c_q;
  logic        [41:0] term_q;
  logic        [37:0] term_p;

  always_ff @(posedge clk) begin
    term_c_i <= 41'(product_ii) + 41'(product_qq);
    term_c_q <= 41'(product_qi) - 41'(product_iq);
    term_q   <= 42'(unsigned'(power_zi[34:0])) + 42'(unsigned'(power_zq[34:0]));
    term_p   <= 38'(unsigned'(power_yi[30:0])) + 38'(unsigned'(power_yq[30:0]));
  end

  // ==========================================================================
  // Accumulators
  // ==========================================================================

  // Each sum is split into a low half and a high half one stage later, with
  // the carry of the low half registered between them, so neither feedback
  // path carries more than 21 bits.
  logic [40:0] total_c_i;
  logic [40:0] total_c_q;
  logic [41:0] total_q;
  logic [37:0] total_p;

  split_accumulator #(.WIDTH(41)) accumulate_c_i (
    .clk, .first(stage_first[TERM_STAGE]), .term(term_c_i), .total(total_c_i)
  );
  split_accumulator #(.WIDTH(41)) accumulate_c_q (
    .clk, .first(stage_first[TERM_STAGE]), .term(term_c_q), .total(total_c_q)
  );
  split_accumulator #(.WIDTH(42)) accumulate_q (
    .clk, .first(stage_first[TERM_STAGE]), .term(term_q), .total(total_q)
  );
  split_accumulator #(.WIDTH(38)) accumulate_p (
    .clk, .first(stage_first[TERM_STAGE]), .term(term_p), .total(total_p)
  );

  // ==========================================================================
  // Sum store
  // ==========================================================================

  logic [161:0] sum_ram [SUBBANDS];
  logic [161:0] sum_word;
  logic         sum_write;
  logic [3:0]   sum_subband;

  assign sum_write   = stage_valid[TERM_STAGE + 2] && stage_last[TERM_STAGE + 2];
  assign sum_subband = stage_subband[TERM_STAGE + 2];

  always_ff @(posedge clk) begin
    if (sum_write) sum_ram[sum_subband] <= {total_c_i, total_c_q, total_q, total_p};
    sum_word <= sum_ram[sum_addr];
  end

  // observed power of the run
  always_ff @(posedge clk or posedge rst) begin
    if (rst) power_valid <= 1'b0;
    else     power_valid <= sum_write && sum_subband == 4'(SUBBANDS - 1);
  end

  always_ff @(posedge clk) begin
    if (sum_write) power_total <= (sum_subband == '0 ? '0 : power_total) + 46'(total_q);
    if (sum_write && sum_subband == 4'(SUBBANDS - 1)) power_antenna <= ref_antenna;
  end

  assign sum_c_i = sum_word[161:121];
  assign sum_c_q = sum_word[120:80];
  assign sum_q   = sum_word[79:38];
  assign sum_p   = sum_word[37:0];

  // ---------------------------------------------------------------- checks
  // The first history address is set on lookup: start comes only with it,
  // and neither comes while a run is in progress.
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (start && !lookup)
      $error("correlator: start without lookup");
    if (lookup && running)
      $error("correlator: lookup during a run");
  end
`endif

endmodule

// ============================================================================
// Split accumulator
// ============================================================================

// term enters at stage n, total leaves at stage n + 2 holding the sum up to
// and including that term. first restarts the sum at its term.
module split_accumulator #(
  parameter int WIDTH = 42
) (
  input  logic             clk,
  input  logic             first,
  input  logic [WIDTH-1:0] term,
  output logic [WIDTH-1:0] total
);

  localparam int LOW  = WIDTH / 2;
  localparam int HIGH = WIDTH - LOW;

  logic [LOW-1:0]  low;
  logic            carry;
  logic [HIGH-1:0] term_high;
  logic            first_high;
  logic [HIGH-1:0] high;
  logic [LOW-1:0]  low_held;

  always_ff @(posedge clk) begin
    {carry, low} <= {1'b0, first ? '0 : low} + {1'b0, term[LOW-1:0]};
    term_high    <= term[WIDTH-1:LOW];
    first_high   <= first;
    high         <= (first_high ? '0 : high) + term_high + HIGH'(carry);
    low_held     <= low;
  end

  assign total = {high, low_held};

endmodule
